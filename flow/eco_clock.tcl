# Re-balance of the clock heads on the routed database, sourced by flow/eco.tcl with the extracted
# parasitics read and the constraints applied. The tree step balances the heads (clock gates, head
# buffers, SRAM clock pins) on placement estimates, but the nets from the trunk to the heads route
# round the bank array at up to three times that load: after routing, the heads' middles spread
# from 2.50 to 3.34 ns at slow (route-5), and each head still had 4 to 16 balance buffers at its
# input. Here the heads are brought to the lowest arrival that all of them can reach: a late head
# loses buffers from its chain, an early one gains some. The nets that get a new pin are listed in
# ::eco_clock_nets, so that the repair routes them again. Each round of the repair measures again
# on a fresh extraction.

set ::clock_balance_rounds 0
source $::env(DEFLICKER_BALANCE)
set ::eco_clock_nets {}

# Balance buffers in front of a head, the one that drives the head first.
proc eco_clock_chain {pin_name} {
  set chain {}
  set net [[clock_head_net $pin_name] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    if {![string match clk_balance_buffer* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# The head's sink range, its chain, and what removing the first k buffers of the chain saves
# (element k - 1), in ns.
proc eco_clock_measure {} {
  set heads {}
  foreach head $::clock_heads {
    set pin [lindex $head 0]
    lassign [clock_head_range $head] earliest latest
    set chain [eco_clock_chain $pin]
    set input [clock_arrival $pin]
    set savings {}
    foreach inst $chain {
      lappend savings [expr {$input - [clock_arrival [$inst getName]/A]}]
    }
    lappend heads [dict create pin $pin earliest $earliest latest $latest \
      middle [expr {($earliest + $latest) / 2}] chain $chain savings $savings]
  }
  return $heads
}

# The head leaves the chain's first COUNT buffers and is driven from the net in front of them.
# The edits go through the timing engine, so that its view stays whole for the repair after them.
proc eco_clock_remove {pin_name count} {
  set chain [eco_clock_chain $pin_name]
  set source [[[lindex $chain [expr {$count - 1}]] findITerm A] getNet]
  set source_name [$source getName]
  set pin [sta::find_pin $pin_name]
  set head_net [[clock_head_net $pin_name] getNet]
  disconnect_pin [$head_net getName] $pin
  connect_pin $source_name $pin
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    set output [[$inst findITerm X] getNet]
    set output_name [expr {$output eq "NULL" ? "" : [$output getName]}]
    delete_instance [$inst getName]
    if {$output_name ne ""} {
      delete_net $output_name
    }
  }
  lappend ::eco_clock_nets $source_name
}

proc eco_clock_add {pin_name count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[clock_head_net $pin_name] getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::clock_balance_cell -load_pins [sta::find_pin $pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_balance_buffer -net_name clk_balance_net
  }
}

# MEASURE

set heads [eco_clock_measure]

# The delay of one more buffer is the median over the chains' buffers. The buffer at the far
# end of a chain is left out: the slow edge of the long net in front of it makes it several
# times slower.
set delays {}
foreach head $heads {
  set previous 0.0
  foreach saving [lrange [dict get $head savings] 0 end-1] {
    lappend delays [expr {$saving - $previous}]
    set previous $saving
  }
}
set step [expr {[llength $delays] > 0 ? max([lindex [lsort -real $delays] [expr {[llength $delays] / 2}]], 0.03) : 0.1}]

# A head can be made no earlier than its middle without its chain. The latest of these is the
# lowest target that every head can reach.
set target 0.0
set target_pin ""
set first_sink 1e9
set last_sink 0.0
foreach head $heads {
  set floor [dict get $head middle]
  if {[llength [dict get $head savings]] > 0} {
    set floor [expr {$floor - [lindex [dict get $head savings] end]}]
  }
  if {$floor > $target} {
    set target $floor
    set target_pin [dict get $head pin]
  }
  set first_sink [expr {min($first_sink, [dict get $head earliest])}]
  set last_sink [expr {max($last_sink, [dict get $head latest])}]
}
puts [format "ECO clock: sinks from %.3f to %.3f ns, %.3f ns a buffer, target %.3f ns set by %s" \
  $first_sink $last_sink $step $target $target_pin]

# EDITS

set removed 0
set added 0
foreach head $heads {
  set pin [dict get $head pin]
  set middle [dict get $head middle]
  set count 0
  if {$target - $middle > $step / 2} {
    set count [expr {int(round(($target - $middle) / $step))}]
    eco_clock_add $pin $count
    incr added $count
    set predicted [expr {$middle + $count * $step}]
  } else {
    set best 0
    set best_error [expr {abs($middle - $target)}]
    set k 0
    set predicted $middle
    foreach saving [dict get $head savings] {
      incr k
      set error [expr {abs($middle - $saving - $target)}]
      if {$error < $best_error} {
        set best $k
        set best_error $error
        set predicted [expr {$middle - $saving}]
      }
    }
    if {$best > 0} {
      eco_clock_remove $pin $best
      incr removed $best
      set count [expr {-$best}]
    }
  }
  puts [format "  %-44s %2d buffers %+3d, middle %.3f -> %.3f ns (sinks %.3f to %.3f)" $pin \
    [llength [dict get $head chain]] $count $middle $predicted \
    [dict get $head earliest] [dict get $head latest]]
}
puts "ECO clock: $removed balance buffers removed, $added added"
