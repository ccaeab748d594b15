# Usage: openroad -exit -no_init scripts/layout_boxes.tcl with ODB and BOXES set.
read_db $::env(ODB)
set block [ord::get_db_block]
set boxes [open $::env(BOXES) w]

set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# UNITS OF NAMED CELLS
# Synthesis flattens the design and keeps the unit's prefix only on registers, clock gates and
# SRAM wrappers. Its other cells are numbered (_123_).
array set unit {}
set frontier {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[^.]+)\.} [$inst getName] -> prefix]} {
    set unit([$inst getName]) $prefix
    lappend frontier $inst
  }
}

# UNITS OF NUMBERED CELLS
# Each numbered cell takes the most common unit among its labelled neighbours, one ring of
# neighbours at a time, so that it joins the unit of the registers it is nearest to. Nets with
# more than 32 pins (reset, scan enable, selects) would pull cells across units and are skipped.
# Buffers added by the flow pass a unit on but are drawn as other cells.
while {[llength $frontier]} {
  array unset votes
  array set votes {}
  foreach inst $frontier {
    set label $unit([$inst getName])
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
        continue
      }
      foreach neighbour_term [$net getITerms] {
        set neighbour [$neighbour_term getInst]
        if {![info exists unit([$neighbour getName])] && ![[$neighbour getMaster] isBlock]} {
          lappend votes($neighbour) $label
        }
      }
    }
  }

  set frontier {}
  foreach inst [array names votes] {
    array unset tally
    array set tally {}
    foreach label $votes($inst) {
      incr tally($label)
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 [array get tally]]]
    set unit([$inst getName]) [lindex $ranked 0]
    lappend frontier $inst
  }
}

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    puts $boxes "macro [regsub {\.u_macro$} $name {}] $corners"
    continue
  }

  # Clock tree, repair and hold buffers carry the flow's own names.
  if {[regexp {^(u_[^.]+\.|_[0-9]+_)} $name] && [info exists unit($name)]} {
    puts $boxes "cell $unit($name) $corners"
  } else {
    puts $boxes "cell other $corners"
  }
}

# SIGNAL PINS
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $boxes "pin [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $boxes
