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

source [file join [file dirname [info script]] eco_steps.tcl]
set block [ord::get_db_block]
eco_snapshot before
remove_fillers
global_route -start_incremental

# DELAY CELLS ON FANOUT NETS
# A delay cell that drives more than one load, and that hold repair did not add (its cells are
# named hold*), is a fanout buffer that the rounds' repair built from the delay cells: such trees
# on the statistics unit's select nets cost the solver's read register 1.22 ns of setup in
# route-11. Each becomes an sg13g2_buf_4, which fits the delay cell's sites, so nothing moves.
# A hold chain often drives two loads (an SRAM input and the next scan cell), and stays.
# Made sg13g2_buf_8 in route-11, 303 such cells grew out of their sites, the legaliser moved
# some of them up to 280 um (below bank O2, away from its pins), and the wires to them broke the
# slew and capacitance limits.
set restored 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]] ||
      [string match hold* [$inst getName]]} {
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
    replace_cell [get_cells [$inst getName]] sg13g2_buf_4
    incr restored
  }
}
puts "ECO fix: $restored delay cells with more than one load made sg13g2_buf_4"

# DRIVERS NEAR THEIR LIMITS
# Sign-off's extraction reads slews about 8% above this session's at the SRAM inputs, so a buffer
# or inverter whose pin lies within a tenth of its slew or capacitance limit at slow is made one
# size stronger.
set near {}
foreach check {-max_slew -max_capacitance} {
  sta::redirect_string_begin
  report_check_types $check -max_count 2000 -digits 4 -corner slow
  set lines [sta::redirect_string_end]
  foreach line [split $lines "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit value slack]} {
      continue
    }
    if {$value > 0.9 * $limit} {
      lappend near $name
    }
  }
}
set upsized {}
foreach name [lsort -unique $near] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    continue
  }
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $pin] != 1 || [llength [get_property $pin clocks]] > 0} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[lsearch -exact $upsized [get_full_name $cell]] >= 0 ||
      ![regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master -> kind size]} {
    continue
  }
  replace_cell $cell sg13g2_${kind}_[expr {$size * 2}]
  lappend upsized [get_full_name $cell]
}
puts "ECO fix: [llength [lsort -unique $near]] pins within a tenth of a limit,\
  [llength $upsized] drivers made one size stronger"

# SIZING
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.03 -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

eco_legalise before
set nets [eco_unroute before {}]
puts "ECO fix: [eco_count before], $nets nets to route again"
eco_route $::env(REPORTS_DIR)/5_route_fix_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
