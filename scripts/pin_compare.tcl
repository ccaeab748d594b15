proc stop {message} {
  puts "ERROR $message"
  puts FAIL
  exit 1
}

# READING

proc read_block {role} {
  if {![info exists ::env($role)]} {
    stop "$role is not set"
  }
  set path $::env($role)
  if {![file isfile $path] || ![file readable $path]} {
    stop "$role database $path can't be read"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    stop "$role database $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$role database $path holds no block"
  }
  return [$chip getBlock]
}

# A terminal's edge is the one die edge that its shapes touch. Supply terminals follow the power
# grid, which revision 2 redraws, so only their presence and type are compared.
proc pin_table {block role} {
  set die [$block getDieArea]
  set pins [dict create]
  set signals 0
  foreach bterm [$block getBTerms] {
    set shapes {}
    set edges {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [expr {[$box getTechLayer] eq "NULL" ? "none" : [[$box getTechLayer] getName]}]
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] <= [$die xMin]} { lappend edges west }
        if {[$box yMin] <= [$die yMin]} { lappend edges south }
        if {[$box xMax] >= [$die xMax]} { lappend edges east }
        if {[$box yMax] >= [$die yMax]} { lappend edges north }
      }
    }
    set edges [lsort -unique $edges]
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
      set edge supply
    } elseif {![llength $shapes]} {
      set edge unplaced
    } elseif {![llength $edges]} {
      set edge interior
    } elseif {[llength $edges] > 1} {
      set edge [join $edges +]
    } else {
      set edge [lindex $edges 0]
    }
    if {$edge ne "supply"} {
      incr signals
    }
    dict set pins [$bterm getName] [dict create edge $edge type $type shapes [lsort $shapes]]
  }
  if {!$signals} {
    stop "$role database $::env($role) holds no signal pins"
  }
  return $pins
}

proc describe {shapes} {
  return [join [lmap shape $shapes {join $shape " "}] ", "]
}

proc north_order {pins} {
  set keyed {}
  dict for {name pin} $pins {
    if {[dict get $pin edge] eq "north"} {
      set xs [lmap shape [dict get $pin shapes] {lindex $shape 1}]
      lappend keyed [list [tcl::mathfunc::min {*}$xs] $name]
    }
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

proc placement {edge} {
  if {$edge in {west south east north}} {
    return "on the $edge edge"
  }
  return "not on exactly one die edge ($edge)"
}

set reference_block [read_block REFERENCE]
set revised_block [read_block REVISED]
set reference [pin_table $reference_block REFERENCE]
set revised [pin_table $revised_block REVISED]
if {[$reference_block getDbUnitsPerMicron] != [$revised_block getDbUnitsPerMicron]} {
  stop "database units differ ([$reference_block getDbUnitsPerMicron] and [$revised_block getDbUnitsPerMicron] per um)"
}

foreach role {reference revised} block [list $reference_block $revised_block] {
  set die [$block getDieArea]
  puts [format "%-9s  %s  die %d %d %d %d" $role $::env([string toupper $role]) \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
puts "coordinates in database units, [$reference_block getDbUnitsPerMicron] per um"
puts ""

# COMPARISON

set differences {}
set counts [dict create]
foreach edge {west south east north supply other} {
  dict set counts $edge [dict create compared 0 differing 0 missing 0 extra 0]
}

proc count {edge field} {
  upvar counts counts
  if {$edge ni {west south east north supply}} {
    set edge other
  }
  dict with counts $edge {
    incr $field
  }
}

dict for {name pin} $reference {
  set edge [dict get $pin edge]
  if {![dict exists $revised $name]} {
    count $edge missing
    lappend differences "$edge $name: missing in the revised design"
    continue
  }
  count $edge compared
  set other [dict get $revised $name]
  set other_edge [dict get $other edge]
  set shapes [dict get $pin shapes]
  set other_shapes [dict get $other shapes]
  set problem ""

  switch $edge {
    west - south - east {
      if {$other_edge ne $edge} {
        set problem "[placement $other_edge] in the revised design"
      } elseif {$shapes ne $other_shapes} {
        set problem "[describe $shapes] became [describe $other_shapes]"
      }
    }
    north {
      set spans [lsort [lmap shape $shapes {list [lindex $shape 0] [lindex $shape 1] [lindex $shape 3]}]]
      set other_spans [lsort [lmap shape $other_shapes {list [lindex $shape 0] [lindex $shape 1] [lindex $shape 3]}]]
      if {$other_edge ne "north"} {
        set problem "[placement $other_edge] in the revised design"
      } elseif {$spans ne $other_spans} {
        set problem "layer and x extent [describe $spans] became [describe $other_spans]"
      }
    }
    supply {
      if {[dict get $other type] ne [dict get $pin type]} {
        set problem "[dict get $pin type] became [dict get $other type]"
      }
    }
    default {
      set problem "[placement $edge] in the reference"
    }
  }

  if {$problem ne ""} {
    count $edge differing
    lappend differences "$edge $name: $problem"
  }
}

dict for {name pin} $revised {
  if {![dict exists $reference $name]} {
    count [dict get $pin edge] extra
    lappend differences "[dict get $pin edge] $name: extra in the revised design"
  }
}

# Matching x extents already keep the order of the common pins. This catches a pin that joins the
# north edge from another edge or from nowhere.
set reference_order [north_order $reference]
set revised_order [north_order $revised]
set order_problem ""
if {$reference_order ne $revised_order} {
  set length [tcl::mathfunc::max [llength $reference_order] [llength $revised_order]]
  for {set index 0} {$index < $length} {incr index} {
    set expected [lindex $reference_order $index]
    set found [lindex $revised_order $index]
    if {$expected ne $found} {
      set expected [expr {$expected eq "" ? "nothing" : $expected}]
      set found [expr {$found eq "" ? "nothing" : $found}]
      set order_problem "north pin [expr {$index + 1}] from the west is $expected in the reference and $found in the revised design"
      lappend differences "north order: $order_problem"
      break
    }
  }
}

# REPORT

puts [format "%-8s %9s %10s %8s %6s" edge compared differing missing extra]
dict for {edge row} $counts {
  dict with row {
    puts [format "%-8s %9d %10d %8d %6d" $edge $compared $differing $missing $extra]
  }
}
puts [format "north order of %d pins: %s" [llength $reference_order] [expr {$order_problem eq "" ? "same" : "differs"}]]
puts ""

if {[llength $differences]} {
  puts "[llength $differences] differences"
  foreach difference $differences {
    puts "  $difference"
  }
  puts FAIL
  exit 1
}
puts PASS
