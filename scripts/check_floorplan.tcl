read_db $::env(RESULTS_DIR)/3_4_place_resized.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc verdict {item problems} {
  upvar failures failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $item"
    foreach problem [lrange $problems 0 19] {
      puts "     $problem"
    }
    if {[llength $problems] > 20} {
      puts "     ... [llength $problems] in all"
    }
  } else {
    puts "pass $item"
  }
}

proc um {value} {
  upvar dbu dbu
  return [format %.2f [expr {$value / $dbu}]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# OUTLINE AND UTILIZATION

set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set cut [expr {$::env(FLOORPLAN_NORTH_CUT) / 100.0}]
set nominal_height [[odb::dbDoubleProperty_find $block nominal_core_height] getValue]
set aspect [expr {$core_width / $nominal_height}]
set problems {}
if {abs($aspect / $::env(FLOORPLAN_ASPECT_RATIO) - 1.0) > 0.01} {
  lappend problems [format "nominal aspect ratio %.3f" $aspect]
}
if {$core_height > (1.0 - $cut) * $nominal_height + 0.01} {
  lappend problems [format "core height %.2f um, at most %.2f after the north cut" $core_height [expr {(1.0 - $cut) * $nominal_height}]]
}
verdict [format "outline %.1f x %.1f um, nominal aspect ratio %.3f" $core_width $core_height $aspect] $problems

set cell_area 0.0
set macro_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set limit [expr {$::env(FLOORPLAN_UTILIZATION) / (1.0 - $cut)}]
set problems {}
if {$utilization > $limit} {
  lappend problems [format "%.1f%% exceeds %.1f%%" $utilization $limit]
}
verdict [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), limit %.1f%%" \
  $utilization $cell_area $macro_area $core_area $limit] $problems

# Free row area and cell area of the west, centre and east regions, split at the SRAM keep-outs.
set west_edge 0
set east_edge [$core xMax]
foreach inst $macros {
  if {[string match u_stats.* [$inst getName]]} {
    set west_edge [expr {max($west_edge, [[$inst getBBox] xMax] + 20 * $dbu)}]
  } elseif {[string match u_params.* [$inst getName]]} {
    set east_edge [expr {min($east_edge, [[$inst getBBox] xMin] - 20 * $dbu)}]
  }
}
set bounds [list west [$core xMin] $west_edge centre $west_edge $east_edge east $east_edge [$core xMax]]
foreach {region low high} $bounds {
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min($high, [$box xMax]) - max($low, [$box xMin])}]
    if {$width > 0} {
      set free [expr {$free + $width * [$box dy] / $dbu / $dbu}]
    }
  }
  set used 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x >= $low && $x < $high} {
      set used [expr {$used + [$box getDX] * [$box getDY] / $dbu / $dbu}]
    }
  }
  puts [format "Floorplan check: %-6s region, rows %8.0f um2, cells %7.0f um2, density %4.1f%%" \
    $region $free $used [expr {100.0 * $used / max($free, 1.0)}]]
}

# MACRO PLACEMENT

# Planned orientation of each SRAM. The upper SRAM of a facing pair is R0, the lower one MX.
set planned {
  u_stats.u_mem_s0.u_macro R0 u_stats.u_mem_s2.u_macro MX
  u_stats.u_mem_s1.u_macro R0 u_stats.u_mem_s3.u_macro MX
  u_outlier.u_mem_ring.u_macro R0
  u_params.u_bank_e0.u_macro R0 u_params.u_bank_e1.u_macro R0
  u_params.u_bank_o0.u_macro MX u_params.u_bank_o1.u_macro MX
  u_params.u_bank_e2.u_macro R0 u_params.u_bank_e3.u_macro R0
  u_params.u_bank_o2.u_macro MX
}
set problems {}
dict for {name orient} $planned {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$name missing"
  } elseif {[$inst getOrient] ne $orient} {
    lappend problems "$name is [$inst getOrient], planned $orient"
  }
}
if {[llength $macros] != [dict size $planned]} {
  lappend problems "[llength $macros] macros, planned [dict size $planned]"
}
verdict "SRAM orientations as planned" $problems

# The pin edge follows from where the signal pins sit, not from the orientation.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set above 0
  set below 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[[$iterm getBBox] yMin] > $middle} {
      incr above
    } else {
      incr below
    }
  }
  return [expr {$above > $below ? "top" : "bottom"}]
}

# True when a third macro sits between two stacked ones.
proc stacked_between {first second macros} {
  set a [$first getBBox]
  set b [$second getBBox]
  set bottom [expr {min([$a yMax], [$b yMax])}]
  set top [expr {max([$a yMin], [$b yMin])}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {$inst in [list $first $second]} continue
    if {[$box yMin] >= $bottom && [$box yMax] <= $top
        && [$box xMin] < min([$a xMax], [$b xMax]) && [$box xMax] > max([$a xMin], [$b xMin])} {
      return 1
    }
  }
  return 0
}

set problems {}
set banks {}
foreach inst $macros {
  if {[string match u_params.* [$inst getName]]} {
    lappend banks $inst
  }
}
set banks_ux [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] xMax}]]
set banks_uy [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] yMax}]]
if {[$core xMax] - $banks_ux > $dbu} {
  lappend problems "bank array ends [um [expr {[$core xMax] - $banks_ux}]] um short of the east edge"
}
set north_gap [expr {([$core yMax] - $banks_uy) / $dbu}]
if {$north_gap < 40.0 || $north_gap > 40.0 + 3.78} {
  lappend problems [format "bank array %.2f um under the north edge" $north_gap]
}
foreach inst $macros {
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  foreach other [lrange $macros [lsearch $macros $inst]+1 end] {
    set other_box [$other getBBox]
    set x_gap [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax]) / $dbu}]
    set y_gap [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax]) / $dbu}]
    if {$x_gap >= 0 && $y_gap >= 0} continue
    if {$x_gap < 0} {
      if {[stacked_between $inst $other $macros]} continue
      set lower [expr {[$box yMin] < [$other_box yMin] ? $inst : $other}]
      set upper [expr {$lower eq $inst ? $other : $inst}]
      set facing [expr {[pin_edge $lower] eq "top" && [pin_edge $upper] eq "bottom"}]
      set needed [expr {$facing ? 80.0 : 40.0}]
      if {!$facing && [pin_edge $lower] eq "top"} {
        lappend problems "[$lower getName] has its pins towards the back of [$upper getName]"
      }
      if {!$facing && [pin_edge $upper] eq "bottom"} {
        lappend problems "[$upper getName] has its pins towards the back of [$lower getName]"
      }
      if {$y_gap < $needed} {
        lappend problems [format "%s and %s %.2f um apart, %s needs %.0f" \
          [$inst getName] [$other getName] $y_gap [expr {$facing ? "a channel" : "spacing"}] $needed]
      }
    } elseif {$x_gap < 40.0} {
      lappend problems [format "%s and %s %.2f um apart side by side" [$inst getName] [$other getName] $x_gap]
    }
  }
}
verdict "bank array flush east and 40 um under the north edge, channels 80 um, spacing 40 um" $problems

# KEEP-OUTS

set problems {}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set margins [list [expr {[$box xMin] - [$area xMin]}] [expr {[$box yMin] - [$area yMin]}] \
      [expr {[$area xMax] - [$box xMax]}] [expr {[$area yMax] - [$box yMax]}]]
    if {[tcl::mathfunc::min {*}$margins] >= 10.0 * $dbu} {
      set found 1
      lappend keepouts $area
      break
    }
  }
  if {!$found} {
    lappend problems "[$inst getName] has no placement keep-out of 10 um on every side"
  }
}

# Global placement may still leave cells over a keep-out. Detailed placement moves them out, so
# the rows must stop at every keep-out.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach area $keepouts {
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      lappend problems "row [$row getName] runs into a keep-out"
      break
    }
  }
}
set inside 0
foreach inst $cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach area $keepouts {
    if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
      incr inside
      break
    }
  }
}
puts "Floorplan check: $inside cells still over keep-outs before detailed placement"
verdict "every SRAM has a keep-out of 10 um and no row under one" $problems

# PINS

set core_ly [expr {[$core yMin] / $dbu}]
set side_limit [expr {$core_ly + 0.92 * $nominal_height}]
set west_ux [tcl::mathfunc::max {*}[lmap inst $macros {expr {[string match u_stats.* [$inst getName]] ? [[$inst getBBox] xMax] : 0}}]]
set banks_lx [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    ana_* { set wanted west }
    cin_* { set wanted south }
    cout_* { set wanted east }
    default { set wanted north }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend problems "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$edge ne $wanted || [dict get $distances $edge] != 0} {
    lappend problems "$name is on the $edge edge, planned $wanted"
  }
  if {$edge in {west east} && [$box yMax] / $dbu > $side_limit} {
    lappend problems "$name lies in the top 8% of the core height"
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    lappend problems "$name is on $layer"
  }
  if {$name eq "clk" && ([$box xMin] < $west_ux || [$box xMax] > $banks_lx)} {
    lappend problems "clk is not over the centre column"
  }
}
verdict "signal pins on their edges and layers, none on the west or east in the top 8%" $problems

# SCAN

# Chains are traced from scan_in through buffers and flops to scan_out.
proc buffer_outputs {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[buffer_outputs [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

proc next_in_chain {net} {
  foreach load [buffer_outputs $net] {
    if {[string match *dbBTerm $load]} {
      if {[string match scan_out* [$load getName]]} {
        return $load
      }
    } elseif {[[$load getMTerm] getName] eq "SCD"} {
      return $load
    }
  }
  return NULL
}

set problems {}
set flops {}
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops [$inst getName]
  }
}
set enable_loads [buffer_outputs [[$block findBTerm scan_en] getNet]]
set enabled [lmap iterm $enable_loads {expr {[string match *dbITerm $iterm] && [[$iterm getMTerm] getName] eq "SCE" ? [[$iterm getInst] getName] : [continue]}}]
foreach flop $flops {
  set enable($flop) 0
}
foreach name $enabled {
  set enable($name) 1
}

set chained {}
set lengths {}
set units [list {*}$::env(SCAN_UNITS) other]
set last_unit 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set step [next_in_chain [$port getNet]]
  while {[string match *dbITerm $step]} {
    set inst [$step getInst]
    set name [$inst getName]
    if {[info exists seen($name)]} {
      lappend problems "chain $chain loops at $name"
      break
    }
    set seen($name) 1
    lappend chained $name
    incr length
    set unit [lsearch $units [lindex [split $name .] 0]]
    if {$unit < 0} {
      set unit [expr {[llength $units] - 1}]
    }
    if {$unit < $last_unit} {
      lappend problems "chain $chain takes $name after [lindex $units $last_unit]"
    }
    set last_unit $unit
    if {!$enable($name)} {
      lappend problems "$name has no scan enable"
    }
    set step [next_in_chain [[$inst findITerm Q] getNet]]
  }
  if {$step eq "NULL" || [$step getName] ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
set missing [expr {[llength $flops] - [llength $chained]}]
if {$missing} {
  lappend problems "$missing scan flops on no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "chains unbalanced: $lengths"
}
verdict "$::env(SCAN_CHAINS) scan chains in unit order, lengths $lengths, [llength $flops] flops" $problems

# LAYERS

set problems {}
if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  lappend problems "flow routes on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$supply && $layer ne "TopMetal1"} {
          lappend problems "supply pin [$bterm getName] on $layer"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$wire getTechLayer] getName]
      }
      if {$layer eq "TopMetal2"} {
        lappend problems "[$net getName] has a wire on TopMetal2"
        break
      }
    }
  }
}
verdict "signals on Metal2 to Metal5, supply pins on TopMetal1, nothing on TopMetal2" $problems

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
