source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_4_place_resized.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# CONSTRAINTS

# The project's SDC is read again, so that a name in it that matches nothing is seen here and not
# only in the canonical copy that the flow carries.
with_output_to_variable sdc_log {
  read_sdc $::env(SDC_FILE)
}
set problems {}
foreach line [split $sdc_log "\n"] {
  if {[string match {*not found*} $line] || [string match {*no valid objects*} $line]} {
    lappend problems [string trim $line]
  }
}
verdict "every constraint matches an object" $problems

with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    -generated_clocks -loops
}
set problems [lsearch -all -inline -not [split [string trim $setup_log] "\n"] {}]
verdict "no unconstrained endpoint, port without delay, unclocked register or loop" $problems

# MACROS

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid at ($x, $y)"
  }
  foreach other [lrange $macros [lsearch $macros $inst]+1 end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict "[llength $macros] macros fixed, inside the core, on grid and apart" $problems

# CLOCK GATES

# The gate cell is dont_use in the kit. Every gate of the scan netlist must still be there, unsized.
set netlist [open $::env(SCAN_NETLIST)]
set gates [regexp -all -inline -line {^\s*sg13g2_slgcp_1\s+(\S+)} [read $netlist]]
close $netlist
set problems {}
foreach {line name} $gates {
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL"} {
    lappend problems "$name removed"
  } elseif {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    lappend problems "$name resized to [[$inst getMaster] getName]"
  }
}
verdict "[expr {[llength $gates] / 2}] clock gates kept as sg13g2_slgcp_1" $problems

# SUPPLIES

set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
    lappend problems "[$net getName] has no block pin"
  }
}

# Standard cells are not on their rows before detailed placement, so the grid and the SRAMs are
# traced with the cells set aside. Nothing is written back.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    lappend problems "[$net getName] grid or SRAM supply pins not connected ($message)"
  }
}
verdict "every supply pin on its net, every supply net on the grid" $problems

if {$failures} {
  puts "Placement check: $failures failed"
  exit 1
}
puts "Placement check: all passed"
