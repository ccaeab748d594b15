# Balancing of the clock heads, sourced by the post-tree hook with the SDC read and the clock
# propagated. Each head (clock gate, head buffer of free-running registers, SRAM clock pin) gets
# buffers at its input until the mean arrival at its registers, or at the SRAM pin, is within
# half a buffer's delay of the latest head's. The heads are kept in the database by flow/clock_tree.tcl.

set ::clock_heads [[odb::dbStringProperty_find [ord::get_db_block] clock_heads] getValue]

set ::clock_balance_cell sg13g2_buf_1
if {![info exists ::clock_balance_rounds]} { set ::clock_balance_rounds 6 }

# Input pins of the sinks below a net: the search follows the buffers the tree builder added.
proc clock_leaf_pins {net} {
  set pins {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        # The tree builder's dummy loads are buffers with nothing on their output.
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend stack $output
        }
        continue
      }
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc clock_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 821 "clock pin $pin_name not found"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 822 "no arrival at clock pin $pin_name"
  }
  return $arrival
}

# Earliest and latest arrival at a head's sinks, in ns.
proc clock_head_range {head} {
  lassign $head pin leaf_net
  if {$leaf_net eq ""} {
    set arrival [clock_arrival $pin]
    return [list $arrival $arrival]
  }
  set net [[ord::get_db_block] findNet $leaf_net]
  set arrivals {}
  foreach sink [clock_leaf_pins $net] {
    lappend arrivals [clock_arrival $sink]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Heads are balanced on the middle of their sinks' range, which keeps the spread over all sinks
# smallest.
proc clock_head_arrival {head} {
  lassign [clock_head_range $head] earliest latest
  return [expr {($earliest + $latest) / 2}]
}

# The net that drives a head's input pin.
proc clock_head_net {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 823 "head pin $pin_name not found"
  }
  return $iterm
}

proc clock_balance_heads {} {
  set cell $::clock_balance_cell
  set rounds $::clock_balance_rounds
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step 0.15
  set added 0
  array set before {}
  array set inserted {}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    array set arrival {}
    foreach head $::clock_heads {
      set arrival([lindex $head 0]) [clock_head_arrival $head]
    }
    set values {}
    foreach name [array names arrival] {
      lappend values $arrival($name)
    }
    # The target is the latest head before any buffer went in. Chasing a head that overshoots
    # would raise every other head by a buffer a round.
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    if {$round == 1} {
      set target $latest
    }

    # The delay that one buffer gave in the last round, as the median over the heads.
    set deltas {}
    foreach name [array names inserted] {
      if {$inserted($name) > 0} {
        lappend deltas [expr {($arrival($name) - $before($name)) / $inserted($name)}]
      }
    }
    if {[llength $deltas] > 0} {
      set step [lindex [lsort -real $deltas] [expr {[llength $deltas] / 2}]]
      set step [expr {max($step, 0.03)}]
    }
    puts [format "Clock balance round %d: heads from %.3f to %.3f ns, %.3f ns a buffer" \
      $round $earliest $latest $step]
    if {$round == 1} {
      foreach head $::clock_heads {
        set name [lindex $head 0]
        lassign [clock_head_range $head] early late
        puts [format "  %-40s input %.3f ns, registers %.3f to %.3f ns" $name [clock_arrival $name] $early $late]
      }
    }
    array unset inserted
    array set inserted {}
    foreach head $::clock_heads {
      set name [lindex $head 0]
      set count [expr {int(round(($target - $arrival($name)) / $step))}]
      if {$count <= 0} {
        continue
      }
      set before($name) $arrival($name)
      set inserted($name) $count
      lassign [[clock_head_net $name] getAvgXY] found x y
      for {set i 0} {$i < $count} {incr i} {
        set iterm [clock_head_net $name]
        set net [$iterm getNet]
        insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [sta::find_pin $name] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clk_balance_buffer -net_name clk_balance_net
        incr added
      }
    }
    if {[array size inserted] == 0} {
      break
    }

    # A chain goes in at one point, and legalising spreads it; the next round measures it spread.
    detailed_placement
  }
  puts [format "Clock balance: %d buffers, latest head %.3f ns, spread %.3f ns" \
    $added $latest [expr {$latest - $earliest}]]
}

# Every net from the clock port to the heads' inputs.
proc clock_root_nets {} {
  set block [ord::get_db_block]
  array set heads {}
  foreach head $::clock_heads {
    set heads([lindex $head 0]) 1
  }
  set nets {}
  set stack [list [$block findNet clk]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {![info exists heads($name)] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend stack $output
        }
      }
    }
  }
  return $nets
}

proc clock_assign_root_rule {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule CLOCK_ROOT] eq "NULL"} {
    create_ndr -name CLOCK_ROOT \
      -width {Metal2 0.4 Metal3 0.4 Metal4 0.4 Metal5 0.4} \
      -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
  }
  # Only the trunk keeps the rule. On the distribution nets it stopped the antenna repair's
  # rerouting with a heap underflow (GRT-0183, run route-3).
  set nets {}
  foreach net [clock_root_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clk_trunk_* [[$driver getInst] getName]]} {
      lappend nets $net
    }
  }
  foreach net $nets {
    assign_ndr -ndr CLOCK_ROOT -net [$net getName]
  }
  puts "Clock root rule: [llength $nets] nets at double width and spacing"
}

# The trees of the free-running registers and the balance buffers never stop, so they use small
# buffers: with the tree builder's buf_16 and buf_4 for balance they took 2.3 of the 3.0 mW that
# the ungated tree drew at the typical corner (cts-2).
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $units}]
}

proc clock_shrink_free_trees {} {
  set block [ord::get_db_block]
  set small [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  foreach head $::clock_heads {
    lassign $head pin leaf_net
    if {![string match clk_head_* $pin]} {
      continue
    }
    set stack [list [$block findNet $leaf_net]]
    while {[llength $stack] > 0} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }
        # Only the leaf buffers, which drive registers nearby, get the small buffer. The upper
        # levels drive long wires, and small buffers there spread the arrivals.
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set leaf 1
        foreach load [$output getITerms] {
          if {[$load getIoType] eq "INPUT" && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
            set leaf 0
          }
        }
        if {$leaf} {
          # A leaf net over 250 um long keeps its buffer: with sg13g2_buf_4 the 750 um net to the
          # correction's input registers reached 157 ps of clock slew at typical (run route-4).
          if {[net_span $output] <= 250.0} {
            $inst swapMaster $small
            incr count
          }
        } else {
          lappend stack $output
        }
      }
    }
  }
  puts "Clock trees of the free-running registers: $count leaf buffers to sg13g2_buf_4"
}

# The tree builder can leave 16 loads on the root buffer of a small tree, twice the kit's fanout
# limit (route-2). Such loads are split by position among new buffers of the driver's kind.
proc clock_split_fanout {} {
  set limit $::env(CTS_CLUSTER_SIZE)
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -real -index 0 $loads]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach load $group {
        lassign $load x y name
        lappend pins [sta::find_pin $name]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength $group]
      insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -net [$net getName] \
        -load_pins $pins -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] \
        -buffer_name clk_split_buffer -net_name clk_split_net
    }
    incr split
  }
  puts "Clock fanout: $split nets split to at most $limit loads"
}

if {$::clock_balance_rounds > 0} {
  clock_split_fanout
  clock_shrink_free_trees
  clock_balance_heads
}
if {$::clock_balance_rounds > 0} { detailed_placement }
