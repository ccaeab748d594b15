source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco_input.odb 5_route.sdc

# OpenRCX orders the wires it reads, and the detailed router then refuses some of them
# (DRT-1010, run eco-1). The extraction therefore runs in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco_input.spef
