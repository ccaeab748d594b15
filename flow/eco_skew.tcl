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

set registers {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 \
                    -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  set inst [get_cells -quiet -of_objects $endpoint]
  if {[llength $inst] != 1 || [llength [get_pins -quiet -of_objects $inst -filter "name == CLK"]] != 1 ||
      [llength [get_pins -quiet -of_objects $inst -filter "name == Q"]] != 1} {
    continue
  }
  if {[lsearch -exact $registers [get_full_name $inst]] < 0} {
    lappend registers [get_full_name $inst]
  }
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set skew_buffers 0
foreach name $registers {
  set inst [get_cells $name]
  set clock_pin [get_pins -of_objects $inst -filter "name == CLK"]
  set output [get_pins -of_objects $inst -filter "name == Q"]
  set inputs [get_pins -of_objects $inst -filter "direction == input && name != CLK"]
  lassign [[sta::sta_to_db_inst $inst] getLocation] x y
  for {set count 0} {$count < $skew_limit} {incr count} {
    set setup 1e9
    set hold 1e9
    foreach pin $inputs {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    set launch [get_property $output slack_max]
    if {$setup >= $skew_margin || $hold < $skew_step + $skew_margin || $launch < $skew_step + $skew_margin} {
      break
    }
    insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_skew_buffer -net_name clk_skew_net
    incr skew_buffers
  }
  puts [format "ECO skew: %s, %d buffers, setup %.3f ns, hold %.3f ns, launch %.3f ns" \
    $name $count $setup $hold $launch]
}
puts "ECO skew: $skew_buffers clock buffers"
