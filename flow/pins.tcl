# TRACKS

# The platform's tracks miss the cells' 0.48 um grid. These follow the cells and the layer pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# NOMINAL OUTLINE

# Pins are placed from the revision 1 outline, so that revision 2, which loses a strip on the north
# side, keeps every west, south and east pin and the x position of every north pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set nominal_height [[odb::dbDoubleProperty_find $block nominal_core_height] getValue]
set side_limit [expr {$core_ly + 0.92 * $nominal_height}]

proc macro_extent {pattern} {
  upvar block block dbu dbu
  set xs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  return [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]]
}

lassign [macro_extent u_stats.*] west_lx west_ux
lassign [macro_extent u_params.*] banks_lx banks_ux
set centre_x [expr {($west_ux + $banks_lx) / 2}]

# PIN LISTS

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_pins [list {*}[bus ana_tdata 32] ana_tvalid ana_tready ana_tlast ana_tuser]
set south_pins [list {*}[bus cin_tdata 32] cin_tvalid cin_tready cin_tlast cin_tuser]
set east_pins [list {*}[bus cout_tdata 32] cout_tvalid cout_tready cout_tlast cout_tuser]
set north_west_pins [list {*}[bus cfg_data 32] cfg_valid cfg_ready cfg_last rst_n scan_en {*}[bus scan_in 8]]
set north_east_pins [list {*}[bus scan_out 8] {*}[bus rsp_data 32] rsp_valid rsp_ready rsp_last]

# PINS

# West and east pins run from top to bottom, north and south pins from west to east, each list
# centred on its own point. Pitches are whole tracks (10 on Metal3, 8 on Metal4).
set side_pitch 4.2
set top_pitch 3.84

proc place_row {pins layer edge centre pitch} {
  upvar die_ux die_ux die_uy die_uy
  set start [expr {$centre + ($edge in {west east} ? 1 : -1) * ([llength $pins] - 1) * $pitch / 2}]
  set index 0
  foreach pin $pins {
    set offset [expr {$start + ($edge in {west east} ? -1 : 1) * $index * $pitch}]
    switch $edge {
      west  { set location [list 0 $offset] }
      east  { set location [list $die_ux $offset] }
      south { set location [list $offset 0] }
      north { set location [list $offset $die_uy] }
    }
    set size [expr {$edge in {west east} ? {1.0 0.2} : {0.2 1.0}}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Analysis stream alongside the statistics pairs
place_row $west_pins Metal3 west [expr {$core_ly + 0.78 * $nominal_height}] $side_pitch

# Correction stream under the bank array, corrected stream beside the correction logic
place_row $south_pins Metal4 south [expr {($banks_lx + $banks_ux) / 2}] $top_pitch
place_row $east_pins Metal3 east [expr {$core_ly + 0.14 * $nominal_height}] $side_pitch

# Clock over the centre column, configuration and scan on its west, responses on its east
place_pin -pin_name clk -layer Metal4 -location [list $centre_x $die_uy] -pin_size {0.2 1.0} -force_to_die_boundary
set count [llength $north_west_pins]
place_row $north_west_pins Metal4 north [expr {$centre_x - ($count + 1) * $top_pitch / 2}] $top_pitch
set count [llength $north_east_pins]
place_row $north_east_pins Metal4 north [expr {$centre_x + ($count + 1) * $top_pitch / 2}] $top_pitch

# No west or east pin may lie where revision 2 cuts the core.
foreach pin [concat $west_pins $east_pins] {
  set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  if {[$box yMax] / double($dbu) > $side_limit} {
    utl::error FLW 820 "Pin $pin lies in the top 8% of the core height"
  }
}
