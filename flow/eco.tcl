# One round of repair on the routed database with extracted parasitics, as a stage of its own
# between routing and the final report. It reads ECO_INPUT (a database stem in the results folder,
# 5_route_eco_input by default, which the Makefile keeps as the router's output), with the
# parasitics that flow/extract.tcl wrote from it, and writes ECO_OUTPUT (5_route by default).
set stem [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route_eco_input"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_route"}]
set last_round [expr {$output eq "5_route"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stem.odb 5_route.sdc

# PARASITICS
# Each corner reads the extraction with its own capacitance margin (flow/extract.tcl).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
}

# CONSTRAINTS
# Read after the parasitics, so that the port budgets count from the mean arrival on them. Read
# before them (route-5), the budgets' reference register came 0.06 ns after the mean at the fast
# corner, and this session passed a hold miss at scan_in[1] that sign-off read.
set ::clock_tree_built 1
source $::env(DEFLICKER_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# STATE BEFORE
source [file join [file dirname [info script]] eco_steps.tcl]
set block [ord::get_db_block]
eco_snapshot before

# REPAIR
# The clock tree is left as routed. repair_clock_nets put sg13g2_buf_1 cells on the trunk's leaf
# nets and broke the balance (run eco-2).
remove_fillers
global_route -start_incremental

# CLOCK HEADS
# The last round leaves the heads as they are, since nothing measures its clock edits before
# sign-off.
if {$last_round} {
  set ::eco_clock_nets {}
  puts "ECO clock: heads left as routed"
} else {
  source [file join [file dirname [info script]] eco_clock.tcl]
}


# A register that the tree builder hung on a long net of the tree's middle level had 213 ps of
# slew at its clock pin at typical (route-5), where sign-off allows 150. Each register or gate
# whose clock pin is over 0.17 ns at slow (about 137 ps at typical) gets a buffer beside it.
set dbu [$block getDbUnitsPerMicron]
set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > 0.17} {
    lappend clock_pins $pin
  }
}

# A leaf buffer of the tree that drives such a pin is made one size stronger instead, up to
# sg13g2_buf_16. flow/clock_balance.tcl makes the free-running trees' leaves sg13g2_buf_4, and in
# rev2-6 one of them drove 255 fF at 0.415 ns of slew. The buffers beside its pins each added
# 0.37 ns at slow, and the arrivals spread by 0.601 ns.
set leaf_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set resized_leaves {}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1 && [string match clkbuf_* [get_full_name [$driver instance]]]} {
    set leaf [get_cells -of_objects $driver]
    set leaf_name [get_full_name $leaf]
    if {[lsearch -exact $resized_leaves $leaf_name] >= 0} {
      continue
    }
    set master [get_property $leaf ref_name]
    if {[dict exists $leaf_sizes $master]} {
      set stronger [dict get $leaf_sizes $master]
      puts [format "ECO: clock pin %s, slew %.3f ns, leaf %s from %s to %s" [get_full_name $pin] \
        $slew $leaf_name $master $stronger]
      replace_cell $leaf $stronger
      lappend resized_leaves $leaf_name
      continue
    }
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  puts [format "ECO: clock pin %s, slew %.3f ns, buffered" [get_full_name $pin] $slew]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_pin_buffer -net_name clk_pin_net
}

# MEASURED DRIVERS
# repair_design keeps slow edges at SRAM pins on the extracted load: an sg13g2_buf_1 drove 127 fF
# into u_stats.u_mem_s1 A_DIN[15] at 1.23 ns, where the SRAM allows 0.595, and SRAM outputs drove
# up to 104 fF against their 64 (route-7). So before it runs, each net with a pin over its slew or
# capacitance limit gets a stronger driver. A buffer is resized to sg13g2_buf_8, or to buf_16 if it
# is one already. Any other driver, an SRAM output too, gets an sg13g2_buf_8 beside its pin that
# takes all its loads.
set_max_transition 1.5 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 3
set violations [sta::redirect_string_end]
set drivers {}
foreach line [split $violations "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "ECO: pin $name not found"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1 && [llength [get_property $driver clocks]] == 0 &&
      [lsearch -exact $drivers [get_full_name $driver]] < 0} {
    lappend drivers [get_full_name $driver]
  }
}

# A net that has lost its loads to a new buffer keeps its extracted load until it is routed
# again, so the repairs below leave it alone.
set held_nets {}
foreach name $drivers {
  set driver [get_pins $name]
  set net [get_nets -of_objects $driver]
  set inst [sta::sta_to_db_inst [$driver instance]]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master -> size]} {
    set target [expr {$size == 8 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    puts "ECO: driver $name resized from $master to $target"
    replace_cell [$driver instance] $target
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set iterm [$inst findITerm [get_property $driver lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  puts "ECO: driver $name ($master) buffered"
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name strong_buffer -net_name strong_net
  set_dont_touch $net
  lappend held_nets $net
}

# New buffers are sized on nets that have no parasitics until they are routed (EST-0027: wire
# load models), so repair_design takes none below sg13g2_buf_4. An sg13g2_buf_1 that it added
# drove 332 fF once routed and cost 1.7 ns on the statistics unit's partial sums (route-7).
# Delay cells are buffers to the resizer as well: with the small buffers barred, round 1 of
# route-11 built 37 fanout trees of sg13g2_dlygate4sd3_1, and the solver's read register missed
# setup by 1.22 ns behind them. They stay barred until hold repair.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set_dont_use $delay_cells

# Weak drivers on long routed nets had slews of 2 to 3.4 ns at slow (route-5): a nand3_1 took
# 1.6 ns into 145 fF on the SRAM read path, and buf_1 cells drove 300 fF on the reset's path to
# the clock gates. The repair holds slews to 1.5 ns, tighter than the library's 2.5 ns. Nets of
# new buffers have no parasitics until they are routed, so the repair sees them light: a margin
# of a fifth on capacitance, and further rounds after routing, make up for that. Sign-off's
# extraction reads slews about 8% above this session's at the SRAM inputs (u_bank_o2 A_BM[22]
# 0.598 ns against 0.554 in route-11), so slews get a margin of a tenth.
repair_design -slew_margin 10 -cap_margin 20

# Where a net runs round a macro, repair_design may find no place for a buffer on its straight
# path: o21ai_1 cells, the kit's only size, kept 3.4 ns of slew into 220 fF (route-5). Such a
# driver gets a buffer beside it that takes over all its loads. A net that repair_design has
# buffered keeps its extracted load until it is routed again, so one that drives a new cell is
# left alone.
set weak {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[get_property $pin slew_max] > 1.5 && [llength [get_property $pin clocks]] == 0} {
    lappend weak $pin
  }
}
foreach pin $weak {
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength [get_ports -quiet -of_objects $net]] > 0 || [llength $loads] == 0} {
    continue
  }
  set buffered 0
  foreach load $loads {
    if {![info exists before([[sta::sta_to_db_inst [$load instance]] getName])]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  puts [format "ECO: driver %s, slew %.3f ns, buffered" [get_full_name $pin] [get_property $pin slew_max]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name slew_buffer -net_name slew_net
}
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}

# Pin swaps and new buffers change routed nets, which this session then times on part of their
# extracted wire. On route-7's database a third round read +0.012 ns at u_solver.product[38]
# after 59 pin swaps and 8 resizes, and -0.19 ns once routed and extracted again. So the last
# round only resizes, and every net keeps its extracted wire. The earlier rounds buffer and swap
# as well, and the round after each measures the result.
if {$last_round} {
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -verbose
} else {
  repair_timing -setup -setup_margin 0.05 -verbose
}

# Buffers that repair_timing adds are resized to sg13g2_buf_4 afterwards, for the same reason as
# above. Cells on clock nets keep the size that the clock re-balance gave them: resized with the
# data buffers, its balance buffers moved the heads after they were measured.
set clock_cells_kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists before([$inst getName])] &&
      ($master eq "sg13g2_buf_1" || $master eq "sg13g2_buf_2")} {
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
      continue
    }
    set buffer_pin [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength [get_property $buffer_pin clocks]] > 0} {
      incr clock_cells_kept
      continue
    }
    replace_cell $cell sg13g2_buf_4
  }
}
puts "ECO: $clock_cells_kept new clock-net buffers left at their size"

# USEFUL SKEW
if {$last_round} {
  source [file join [file dirname [info script]] eco_skew.tcl]
}

unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.03 -verbose
foreach net $held_nets {
  unset_dont_touch $net
}
eco_legalise before
set nets [eco_unroute before $::eco_clock_nets]
puts "ECO: $nets nets to route again"
puts "ECO: [eco_count before]"
eco_route $::env(REPORTS_DIR)/${output}_drc.rpt

# The router's 5_route.sdc stays: this session's constraints hold the tighter slew limit.
orfs_write_db $::env(RESULTS_DIR)/$output.odb
