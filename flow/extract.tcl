# Extraction of one repair round's input, ECO_INPUT (a database stem in the results folder,
# 5_route_eco_input by default). Writes STEM.spef with the kit's nominal rules and STEM_slow.spef
# and STEM_fast.spef with the corners' capacitance margins.
set stem [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route_eco_input"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stem.odb 5_route.sdc

# OpenRCX orders the wires it reads, and the detailed router then refuses some of them
# (DRT-1010, run eco-1). The extraction therefore runs in a session of its own.

# Each cut takes the resistance that the kit's technology LEF gives it. The platform's RC script
# sets a tenth of that for its placement estimates, which made the repair of route-5 see the
# reset path at -0.42 ns where sign-off read -1.06.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/$stem.spef
write_spef $nominal

# The kit's extraction rules are nominal. The slow corner is repaired with 1.12 times their
# capacitance and the fast corner with 0.88 times, the margins that sign-off applies to this
# kit's rules.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $nominal r]
  set out [open $::env(RESULTS_DIR)/${stem}_$corner.spef w]
  set done 0
  while {[gets $in line] >= 0} {
    if {!$done && $line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      set done 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$done} {
    utl::error FLW 831 "no *C_UNIT 1 PF line in $nominal"
  }
}
