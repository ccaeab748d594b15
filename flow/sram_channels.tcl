# The registers at each SRAM's pins are placed in its channel before global placement and fixed
# there for it, so that no read-data net or address copy is left to the placer's estimate. They
# are set free again after global placement, so that later steps can legalise resized cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS AT THE PINS

proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master findMTerm D] ne "NULL" && [$master findMTerm Q] ne "NULL"
        && [$master findMTerm CLK] ne "NULL"}
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Capture registers take their D input straight from a read-data pin. Input registers drive
# pins of one macro and nothing else but the next scan input.
set captures [dict create]
set inputs [dict create]
foreach macro $macros {
  dict set captures [$macro getName] {}
  dict set inputs [$macro getName] {}
}
foreach macro $macros {
  set name [$macro getName]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst ne $macro && [[$load getMTerm] getName] eq "D" && [is_register $inst]} {
          dict lappend captures $name [list $inst [lindex [pin_centre $iterm] 0]]
        }
      }
    }
  }
}

# READ MULTIPLEXERS

# Read data that meets no register at the pin feeds a multiplexer first, often one shared with the
# facing macro. Only the cells on the read-data nets are held: a cell of one macro's pin goes to the
# first row beside it, and a cell on the nets of both facing macros midway between their pins. The
# registers behind them stay free, because holding them in the channel (place-6) drew the statistics
# accumulators after them and left a 0.74 ns path from the squarer.
set mux_first [dict create]
set mux_shared {}
set mux_pins [dict create]
set mux_macros [dict create]
foreach macro $macros {
  dict set mux_first [$macro getName] {}
}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    set loads {}
    set captured 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || [$load isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {![is_register $inst]} {
        lappend loads $inst
      } elseif {[[$load getMTerm] getName] eq "D"} {
        set captured 1
      }
    }
    if {$captured} {
      continue
    }
    foreach inst $loads {
      dict lappend mux_pins $inst [pin_centre $iterm]
      dict lappend mux_macros $inst [$macro getName]
    }
  }
}

dict for {inst pins} $mux_pins {
  set xsum 0
  set ysum 0
  foreach pin $pins {
    lassign $pin x y
    set xsum [expr {$xsum + $x}]
    set ysum [expr {$ysum + $y}]
  }
  set x [expr {round(double($xsum) / [llength $pins])}]
  set y [expr {round(double($ysum) / [llength $pins])}]
  set owners [lsort -unique [dict get $mux_macros $inst]]
  if {[llength $owners] == 1} {
    dict lappend mux_first [lindex $owners 0] [list $inst $x]
  } else {
    lappend mux_shared [list $inst $x $y]
  }
}

set taken [dict create]
dict for {inst pins} $mux_pins {
  dict set taken [$inst getName] 1
}
foreach macro $macros {
  set name [$macro getName]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver ""
    set pins {}
    set alone 1
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set mterm [[$other getMTerm] getName]
      if {[$other isOutputSignal]} {
        set driver $inst
      } elseif {$inst eq $macro} {
        lappend pins [lindex [pin_centre $other] 0]
      } elseif {$mterm ne "SCD"} {
        set alone 0
      }
    }
    if {$driver eq "" || !$alone || [$net getBTerms] ne "" || ![is_register $driver]} {
      continue
    }
    if {[dict exists $taken [$driver getName]]} {
      continue
    }
    dict set taken [$driver getName] 1
    set sum 0
    foreach x $pins {
      set sum [expr {$sum + $x}]
    }
    dict lappend inputs $name [list $driver [expr {round(double($sum) / [llength $pins])}]]
  }
}

# FREE SITES

# Each row keeps the intervals that macros, their keep-outs and fixed cells already hold.
namespace eval sram_channel {
  variable rows {}
  variable held {}
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  lappend ::sram_channel::rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$site getWidth] [$row getOrient]]
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::sram_channel::held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::sram_channel::held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_intervals {ylow yhigh} {
  set free {}
  foreach row $::sram_channel::rows {
    lassign $row lx ly ux uy site orient
    if {$ly == $ylow && $uy == $yhigh} {
      lappend free [list $lx $ux $site $orient]
    }
  }
  set busy {}
  foreach box $::sram_channel::held {
    lassign $box lx ly ux uy
    if {$ly < $yhigh && $uy > $ylow} {
      lappend busy [list $lx $ux]
    }
  }
  list $free [lsort -integer -index 0 $busy]
}

# Cells go left to right from their pin, each at the first free site at or past its wish.
proc place_row {cells ylow yhigh} {
  lassign [row_intervals $ylow $yhigh] free busy
  set cursor -1
  set left {}
  foreach cell [lsort -integer -index 1 $cells] {
    lassign $cell inst wish
    set width [[$inst getMaster] getWidth]
    set x [expr {max($wish - $width / 2, $cursor)}]
    set placed 0
    foreach interval [lsort -integer -index 0 $free] {
      lassign $interval lx ux site orient
      set x [expr {max($x, $lx)}]
      set x [expr {$lx + (($x - $lx + $site - 1) / $site) * $site}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span $busy {
          lassign $span bx bux
          if {$x < $bux && $x + $width > $bx} {
            set x [expr {$lx + (($bux - $lx + $site - 1) / $site) * $site}]
            set moved 1
          }
        }
      }
      if {$x + $width <= $ux} {
        $inst setOrient $orient
        $inst setLocation $x $ylow
        $inst setPlacementStatus FIRM
        odb::dbBoolProperty_create $inst sram_channel 1
        lappend ::sram_channel::held [list $x $ylow [expr {$x + $width}] $yhigh]
        set cursor [expr {$x + $width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend left $cell
    }
  }
  return $left
}

# PLACEMENT IN THE CHANNELS

# Rows count outward from the pin edge: capture registers alternate over the first two rows, and
# input registers take the next ones. A cell that finds no site in its row goes to the next.
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_base [[$first_row getBBox] yMin]
set edge_gap [expr {round(10.0 * $dbu)}]
set total 0

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set first [expr {$row_base + (([$box yMax] + $edge_gap - $row_base + $row_height - 1) / $row_height) * $row_height}]
    set step $row_height
  } else {
    set first [expr {$row_base + (([$box yMin] - $edge_gap - $row_base) / $row_height - 1) * $row_height}]
    set step [expr {-$row_height}]
  }

  set even {}
  set odd {}
  set index 0
  foreach cell [lsort -integer -index 1 [dict get $captures $name]] {
    if {$index % 2} {
      lappend odd $cell
    } else {
      lappend even $cell
    }
    incr index
  }

  set groups [list $even $odd [dict get $inputs $name] [dict get $mux_first $name]]

  set pending {}
  set level 0
  foreach group $groups {
    if {![llength $group] && ![llength $pending]} {
      continue
    }
    set ylow [expr {$first + $level * $step}]
    set pending [place_row [concat $pending $group] $ylow [expr {$ylow + $row_height}]]
    incr level
  }
  while {[llength $pending]} {
    if {$level > 12} {
      utl::error FLW 820 "$name: [llength $pending] registers find no site in the channel"
    }
    set ylow [expr {$first + $level * $step}]
    set pending [place_row $pending $ylow [expr {$ylow + $row_height}]]
    incr level
  }

  set count [expr {[llength [dict get $captures $name]] + [llength [dict get $inputs $name]]
                   + [llength [dict get $mux_first $name]]}]
  incr total $count
  puts [format "SRAM channel: %-32s %3d capture, %3d input registers, %3d multiplexer cells, %2d rows" \
    $name [llength [dict get $captures $name]] [llength [dict get $inputs $name]] \
    [llength [dict get $mux_first $name]] $level]
}
# Shared cells take the row nearest their wish, then the rows beside it in turn.
set rows_by_level [dict create]
foreach cell $mux_shared {
  lassign $cell inst x y
  set level [expr {int(round(double($y - $row_base) / $row_height - 0.5))}]
  dict lappend rows_by_level $level [list $inst $x]
}
set shared_count 0
dict for {level cells} $rows_by_level {
  set pending $cells
  set offset 0
  while {[llength $pending]} {
    if {$offset > 12} {
      utl::error FLW 821 "[llength $pending] shared multiplexer cells find no site in the channel"
    }
    set ylow [expr {$row_base + ($level + ($offset % 2 ? ($offset + 1) / 2 : -$offset / 2)) * $row_height}]
    set pending [place_row $pending $ylow [expr {$ylow + $row_height}]]
    incr offset
  }
  incr shared_count [llength $cells]
}
incr total $shared_count
puts "SRAM channel: $shared_count multiplexer cells shared by two macros, midway between their pins"
puts "SRAM channel: $total cells fixed for global placement"
