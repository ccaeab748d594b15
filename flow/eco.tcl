# Repair on the routed database with extracted parasitics, as a stage of its own between routing
# and the final report. It reads 5_route_eco_input.odb, which the Makefile keeps as the router's
# output, with the parasitics that flow/extract.tcl wrote from it, and writes 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco_input.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(DEFLICKER_SDC)

# PARASITICS
read_spef $::env(RESULTS_DIR)/5_route_eco_input.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# STATE BEFORE
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# The clock tree is left as routed. repair_clock_nets put sg13g2_buf_1 cells on the trunk's leaf
# nets and broke the balance (run eco-2).
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Only new and resized cells are legalised. Unlocked, the legaliser moved other cells by up to
# 231 um (run eco-2).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Nets of new, resized or moved cells lose their wires, so that the router connects them anew.
array set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] &&
      [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
      [lindex $before($name) 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set touched([$net getName]) $net
    }
  }
}
foreach name [array names touched] {
  set wire [$touched($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The trunk's nets with the wide rule are routed again too. Read back with their wires, they came
# out of the router shorter and open at the driver (run route-5).
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    set touched([$net getName]) $net
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [array size touched] nets to route again"

# ROUTING
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas
if {![design_is_routed]} {
  utl::error FLW 830 "nets left unrouted after the repair"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
