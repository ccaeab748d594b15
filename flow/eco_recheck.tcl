# Check of the last repair's routes on their own extraction: ECO_INPUT is the last repair's result,
# and the output is 5_route. The last repair routes again the nets of the cells it changes, and in
# route-12 one of them, a fanout buffer's net to bank E2's A_DIN[31] across the bank array, came
# back at 0.758 ns of slew where its old route had 0.433. An SRAM input or register pin over 95% of
# its slew limit at slow gets an sg13g2_buf_4 beside it, and only those nets are routed again. A
# database with no such pin is written back unchanged.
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

source [file join [file dirname [info script]] eco_steps.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_snapshot before

# PINS OVER THE LIMIT
sta::redirect_string_begin
report_check_types -max_slew -max_count 2000 -digits 4 -corner slow
set lines [sta::redirect_string_end]
set over {}
foreach line [split $lines "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit value slack] &&
      $value > 0.95 * $limit} {
    lappend over $name
  }
}
set pins {}
foreach name [lsort -unique $over] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input" ||
      [llength [get_property $pin clocks]] > 0} {
    puts "ECO recheck: $name left as it is"
    continue
  }
  puts [format "ECO recheck: %s, slew %.3f ns" $name [get_property $pin slew_max]]
  lappend pins $pin
}
puts "ECO recheck: [llength [lsort -unique $over]] pins over 95% of the slew limit,\
  [llength $pins] to buffer"

# REPAIR
if {[llength $pins] > 0} {
  remove_fillers
  global_route -start_incremental
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name recheck_buffer -net_name recheck_net
  }
  repair_timing -hold -hold_margin 0.03 -verbose
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  eco_legalise before
  set nets [eco_unroute before {}]
  puts "ECO recheck: [eco_count before], $nets nets to route again"
  eco_route $::env(REPORTS_DIR)/5_route_recheck_drc.rpt
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
