# Useful skew at the setup misses that the last round of the repair cannot size away, sourced by
# flow/eco.tcl. On route-8 the solver's product registers missed by 0.19 ns after sizing, with
# their clock 0.27 ns earlier than that of the operand registers that launch the paths. A
# register at such a miss gets buffers beside its clock pin, one at a time, while the hold slack
# at its inputs and the setup slack behind its output both keep a buffer's delay and a margin.
# One sg13g2_buf_2 at a clock pin took 0.07 to 0.09 ns at slow on route-7's database, and the
# clock's delays at fast are about half those at slow (route-7's insertion: 1.285 against 2.755
# ns), so 0.1 ns a buffer is allowed for at both corners.

set skew_cell sg13g2_buf_2
set skew_step 0.1
set skew_margin 0.05
set skew_limit 4

set skew_registers {}
foreach skew_path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 \
                    -endpoint_path_count 1] {
  set skew_endpoint [get_property $skew_path endpoint]
  set skew_inst [get_cells -quiet -of_objects $skew_endpoint]
  if {[llength $skew_inst] != 1 || [llength [get_pins -quiet -of_objects $skew_inst -filter "name == CLK"]] != 1 ||
      [llength [get_pins -quiet -of_objects $skew_inst -filter "name == Q"]] != 1} {
    continue
  }
  if {[lsearch -exact $skew_registers [get_full_name $skew_inst]] < 0} {
    lappend skew_registers [get_full_name $skew_inst]
  }
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set skew_buffers 0
foreach skew_name $skew_registers {
  set skew_inst [get_cells $skew_name]
  set skew_clock [get_pins -of_objects $skew_inst -filter "name == CLK"]
  set skew_output [get_pins -of_objects $skew_inst -filter "name == Q"]
  set skew_inputs [get_pins -of_objects $skew_inst -filter "direction == input && name != CLK"]
  lassign [[sta::sta_to_db_inst $skew_inst] getLocation] skew_x skew_y
  for {set skew_count 0} {$skew_count < $skew_limit} {incr skew_count} {
    set skew_setup 1e9
    set skew_hold 1e9
    foreach skew_pin $skew_inputs {
      set skew_setup [expr {min($skew_setup, [get_property $skew_pin slack_max])}]
      set skew_hold [expr {min($skew_hold, [get_property $skew_pin slack_min])}]
    }
    set skew_launch [get_property $skew_output slack_max]
    if {$skew_setup >= $skew_margin || $skew_hold < $skew_step + $skew_margin ||
        $skew_launch < $skew_step + $skew_margin} {
      break
    }
    insert_buffer -buffer_cell $skew_cell -load_pins $skew_clock \
      -location [list [expr {$skew_x / double($dbu)}] [expr {$skew_y / double($dbu)}]] \
      -buffer_name clk_skew_buffer -net_name clk_skew_net
    incr skew_buffers
  }
  puts [format "ECO skew: %s, %d buffers, setup %.3f ns, hold %.3f ns, launch %.3f ns" \
    $skew_name $skew_count $skew_setup $skew_hold $skew_launch]
}
puts "ECO skew: $skew_buffers clock buffers"
