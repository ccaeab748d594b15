# The project's clock structure, sourced before the tree builder (PRE_CTS_TCL).
#
# Heads: every clock gate stands at the centroid of the registers it clocks; the free-running
# registers of each unit get one head buffer at their centroid; each SRAM clock pin is a head of
# its own. The trunk runs from the north clock pin down the centre column to the core's middle
# row. The tree builder then makes only the distribution from the trunk's end to the heads and the
# leaf tree below each head (the nets in CTS_ARGS -clk_nets), so the trunk is not buffered again.
# The post-tree hook (flow/cts.tcl) balances the heads' arrivals with buffers at their inputs.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc clock_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Centroid of the instances' origins, in microns.
proc clock_centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $insts]
  return [list [clock_um [expr {$sx / $n}]] [clock_um [expr {$sy / $n}]]]
}

set clk_net [$block findNet clk]
if {$clk_net eq "NULL"} {
  utl::error FLW 820 "clock net clk not found"
}

# CLASSIFY THE CLOCK PORT'S LOADS

set gates {}
set srams {}
array set free {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  } elseif {[$master isBlock]} {
    lappend srams $iterm
  } else {
    # Free-running registers are grouped by unit; the top's own registers form group "top".
    set name [$inst getName]
    set unit [expr {[string match u_*.* $name] ? [lindex [split $name .] 0] : "top"}]
    lappend free($unit) $inst
  }
}
puts [format "Clock heads: %d gates, %d SRAM clock pins, free registers in %d groups" \
  [llength $gates] [llength $srams] [array size free]]

set ::clock_heads {}
set leaf_nets {}

# GATES AT THEIR UNITS' CENTROIDS

foreach gate $gates {
  set gclk_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks [$iterm getInst]
    }
  }
  lassign [clock_centroid $sinks] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  lappend ::clock_heads [list [$gate getName]/CLK [$gclk_net getName]]
  lappend leaf_nets [$gclk_net getName]
  puts [format "  gate %-32s %4d registers, placed at %7.1f %7.1f" [$gate getName] [llength $sinks] $x $y]
}

# HEAD BUFFERS FOR THE FREE-RUNNING REGISTERS

# The tree builder skips a net that holds a buffer the resizer added, so the heads and the trunk
# are marked as netlist cells.

foreach unit [lsort [array names free]] {
  set pins {}
  set loads {}
  foreach inst $free($unit) {
    lappend pins [$inst getName]/CLK
    lappend loads [sta::find_pin [$inst getName]/CLK]
  }
  lassign [clock_centroid $free($unit)] x y
  set name clk_head_$unit
  insert_buffer -buffer_cell sg13g2_buf_8 -net clk -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name clk_free_$unit
  # The tool can number the names it is given, so the buffer is found from its loads.
  set net [[$block findITerm [lindex $pins 0]] getNet]
  set buffer [[$net getFirstOutput] getInst]
  set name [$buffer getName]
  $buffer setSourceType NETLIST
  lappend ::clock_heads [list $name/A [$net getName]]
  lappend leaf_nets [$net getName]
  puts [format "  head %-32s %4d registers, placed at %7.1f %7.1f" $name [llength $free($unit)] $x $y]
}

foreach iterm $srams {
  lappend ::clock_heads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {}]
}

# TRUNK DOWN THE CENTRE COLUMN

set pin_x 0
set pin_y 0
foreach bterm [$clk_net getBTerms] {
  set box [$bterm getBBox]
  set pin_x [clock_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [clock_um [$box yMin]]
}
set trunk_end_y [clock_um [expr {([$core yMin] + [$core yMax]) / 2}]]
set trunk_top_y [expr {min($pin_y, [clock_um [$core yMax]]) - 4.0}]

# Three stages, the last one first: each new stage drives the one below it.
set stages 3
set loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
for {set i $stages} {$i >= 1} {incr i -1} {
  set y [expr {$trunk_top_y - ($trunk_top_y - $trunk_end_y) * ($i - 1) / ($stages - 1)}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net clk -load_pins $loads \
    -location [list $pin_x $y] -buffer_name clk_trunk_buffer_$i -net_name clk_trunk_$i
  set trunk_net [[$block findITerm [get_full_name [lindex $loads 0]]] getNet]
  if {$i == $stages} {
    set ::clock_trunk_end $trunk_net
  }
  set trunk [$trunk_net getFirstOutput]
  [$trunk getInst] setSourceType NETLIST
  set loads [sta::find_pin [[$trunk getInst] getName]/A]
  puts [format "  trunk stage %d at %7.1f %7.1f" $i $pin_x $y]
}

# Gates and head buffers now overlap their neighbours; legalise them before the tree is built.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# The post-tree balance reads the heads from the database.
odb::dbStringProperty_create $block clock_heads $::clock_heads

# THE TREE BUILDER'S NETS

set ::env(CTS_ARGS) [list -clk_nets [concat [list [$::clock_trunk_end getName]] $leaf_nets] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -macro_clustering_size 1 \
  -apply_ndr none]
puts "Tree builder: $::env(CTS_ARGS)"
