# Last repair on the routed database, after the three rounds of flow/eco.tcl: ECO_INPUT is the
# rounds' result and the output is 5_route. It only changes cells in place, so every net keeps its
# extracted wire while the session times it.
set stem $::env(ECO_INPUT)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stem.odb 5_route.sdc

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
}
set ::clock_tree_built 1
source $::env(DEFLICKER_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# DELAY CELLS ON FANOUT NETS
# Hold repair resized fanout buffers that repair_design had put on the statistics unit's select
# nets into sg13g2_dlygate4sd3_1, which then drove up to ten loads at 1.2 ns of slew: the solver's
# read register missed setup by 1.22 ns in route-11. A delay cell with more than one load is a
# tree buffer, not a hold chain, so it becomes an sg13g2_buf_8 again, and hold repair below puts
# any delay it still needs at the pins that need it.
set restored 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 1} {
    replace_cell [get_cells [$inst getName]] sg13g2_buf_8
    incr restored
  }
}
puts "ECO fix: $restored delay cells with more than one load made sg13g2_buf_8"

# SIZING
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.03 -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# LEGALISATION
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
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

# Nets of new, resized or moved cells, and the trunk's wide-rule nets, are routed again.
array set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] &&
      [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
      [lindex $before($name) 1] eq [$inst getLocation]} {
    continue
  }
  if {[info exists before($name)]} {
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set touched([$net getName]) $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    set touched([$net getName]) $net
  }
}
foreach name [array names touched] {
  set wire [$touched($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO fix: cells added $added, resized or moved $changed, [array size touched] nets to route again"

# ROUTING
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas
if {![design_is_routed]} {
  utl::error FLW 832 "nets left unrouted after the last repair"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
