set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE

# Synthesis buffers are left out of the cell area, because the floorplan removes them and repair
# puts back what it needs. The growth factor covers the clock tree, repair and hold cells.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.48
set row_height 3.78
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area * $::env(FLOORPLAN_CELL_GROWTH) + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $::env(FLOORPLAN_ASPECT_RATIO)) / $site_width) * $site_width}]
set nominal_height [expr {ceil($core_width / $::env(FLOORPLAN_ASPECT_RATIO) / $row_height) * $row_height}]

# From RTL freeze the outline is fixed, so that both revisions share it.
if {[info exists ::env(FLOORPLAN_CORE_WIDTH)] && $::env(FLOORPLAN_CORE_WIDTH) ne ""} {
  set core_width $::env(FLOORPLAN_CORE_WIDTH)
  set nominal_height $::env(FLOORPLAN_CORE_HEIGHT)
}

# Revision 2 loses a strip of the die on the north side and keeps the south-west origin.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set nominal_die_height [expr {$nominal_height + 2 * $margin_y}]
set cut [expr {ceil($::env(FLOORPLAN_NORTH_CUT) / 100.0 * $nominal_die_height / $row_height) * $row_height}]
set core_height [expr {$nominal_height - $cut}]

set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

# Pins and checks place and judge against the nominal outline, so it is kept in the database.
odb::dbDoubleProperty_create $block nominal_core_height $nominal_height

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (nominal height %.2f)" \
  $cell_area $macro_area $core_width $core_height $nominal_height]

# MACROS

# SRAM pins all sit on the bottom edge. A pair faces across a channel: the upper macro is R0,
# the lower one is flipped (MX) so that its pins are on top.
set channel 80.0
set stats_channel $::env(FLOORPLAN_STATS_CHANNEL)
set spacing 40.0
set north_gap 40.0
set pin_keepout 10.0
set keepout [expr {$spacing / 2}]

# Each SRAM is snapped down to the site and row grid, so that gaps only grow, and gets a keep-out
# that is narrower on its pin edge. The procedure returns the placed lower edge.
proc place_sram {name orient x y} {
  upvar block block dbu dbu core_lx core_lx core_ly core_ly site_width site_width row_height row_height
  upvar pin_keepout pin_keepout keepout keepout
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 810 "SRAM $name not found"
  }
  set x [expr {$core_lx + floor(($x - $core_lx) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-6) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  set pins_on_top [expr {$orient eq "MX"}]
  set left [expr {[$box xMin] - round($keepout * $dbu)}]
  set right [expr {[$box xMax] + round($keepout * $dbu)}]
  set bottom [expr {[$box yMin] - round(($pins_on_top ? $keepout : $pin_keepout) * $dbu)}]
  set top [expr {[$box yMax] + round(($pins_on_top ? $pin_keepout : $keepout) * $dbu)}]
  odb::dbBlockage_create $block $left $bottom $right $top $inst
  return $y
}

proc sram_size {name} {
  upvar block block dbu dbu
  set master [[$block findInst $name] getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# West: statistics SRAMs under the north edge, the fit ring below them. The SRAMs that hold the
# same word of the two buffers face each other (S0 and S2, S1 and S3), so that each channel holds
# that word's write data and both read multiplexers, and only the few address and enable nets of a
# buffer cross between the channels.
lassign [sram_size u_stats.u_mem_s0.u_macro] stats_width stats_height
set x [expr {$core_lx + $spacing}]
set y [place_sram u_stats.u_mem_s0.u_macro R0 $x [expr {$core_uy - $north_gap - $stats_height}]]
set y [place_sram u_stats.u_mem_s2.u_macro MX $x [expr {$y - $stats_channel - $stats_height}]]
set y [place_sram u_stats.u_mem_s1.u_macro R0 $x [expr {$y - $spacing - $stats_height}]]
set y [place_sram u_stats.u_mem_s3.u_macro MX $x [expr {$y - $stats_channel - $stats_height}]]

lassign [sram_size u_outlier.u_mem_ring.u_macro] ring_width ring_height
set ring_x [expr {$x + $stats_width - $ring_width}]
place_sram u_outlier.u_mem_ring.u_macro R0 $ring_x [expr {$y - $spacing - $ring_height}]

# East: parameter banks flush with the east edge, two columns, rows paired face to face
lassign [sram_size u_params.u_bank_e0.u_macro] bank_width bank_height
set east_column [expr {$core_ux - $bank_width}]
set west_column [expr {$east_column - $spacing - $bank_width - $site_width}]
set y [place_sram u_params.u_bank_e0.u_macro R0 $west_column [expr {$core_uy - $north_gap - $bank_height}]]
place_sram u_params.u_bank_e1.u_macro R0 $east_column $y
set y [place_sram u_params.u_bank_o0.u_macro MX $west_column [expr {$y - $channel - $bank_height}]]
place_sram u_params.u_bank_o1.u_macro MX $east_column $y
set y [place_sram u_params.u_bank_e2.u_macro R0 $west_column [expr {$y - $spacing - $bank_height}]]
place_sram u_params.u_bank_e3.u_macro R0 $east_column $y
set y [place_sram u_params.u_bank_o2.u_macro MX $west_column [expr {$y - $channel - $bank_height}]]

set centre_column [expr {$west_column - $keepout - ($x + $stats_width + $keepout)}]
puts [format "Floorplan: centre column %.1f um wide, %.1f um free under the banks" \
  $centre_column [expr {$y - $keepout - $core_ly}]]
if {$centre_column < 2 * $spacing || $y - $keepout < $core_ly} {
  utl::error FLW 811 "The SRAMs do not fit the core"
}
