# Usage: openroad -exit -no_init scripts/layout_boxes.tcl with ODB and BOXES set.
read_db $::env(ODB)
set block [ord::get_db_block]
set boxes [open $::env(BOXES) w]

set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $boxes "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# SIGNAL PINS
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $boxes
