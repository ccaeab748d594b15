# Usage: CHECK=abstract, netlist, flat or model with VIEWS set. abstract and netlist run in
# openroad with ODB, netlist also with NETLIST and SUPPLY (1 for the netlist with supply pins).
# flat runs in openroad with ODB, CORNER, MODE and SPEF (else placement estimates), and model
# then runs in sta with CORNER and MODE. Exits 1 on a mismatch.
set check $::env(CHECK)
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc finish {summary} {
  puts $summary
  if {$::failures} {
    puts "FAIL: $::failures mismatches"
    exit 1
  }
  puts PASS
  exit 0
}

# Setup and hold of each input and clock-to-output delay of each output, with every port delay
# and the clock uncertainty at zero. Untimed ports are left out.
proc port_timing {period} {
  set timing {}
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      foreach {side quantity} {max setup min hold} {
        set slack {}
        foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
          lappend slack [get_property $path slack]
        }
        if {[llength $slack]} {
          set worst [tcl::mathfunc::min {*}$slack]
          set value [expr {$quantity eq "setup" ? $period - $worst : -$worst}]
          dict set timing "[get_full_name $port] ${quantity}_$edge" $value
        }
      }
    }
  }
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set slack {}
      foreach path [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] {
        lappend slack [get_property $path slack]
      }
      if {[llength $slack]} {
        dict set timing "[get_full_name $port] delay_$edge" [expr {$period - [tcl::mathfunc::min {*}$slack]}]
      }
    }
  }
  return $timing
}

# Layer and corners in microns, from the die's lower left corner
proc box_text {layer box dx dy} {
  set scale [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  format "%s %.3f %.3f %.3f %.3f" $layer [expr {([$box xMin] - $dx) * $scale}] \
    [expr {([$box yMin] - $dy) * $scale}] [expr {([$box xMax] - $dx) * $scale}] \
    [expr {([$box yMax] - $dy) * $scale}]
}

# ABSTRACT
if {$check eq "abstract"} {
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set lef $views/deflicker.lef

  # Layers in the text
  set in [open $lef r]
  set number 0
  set in_obstruction 0
  set obstructed {}
  while {[gets $in line] >= 0} {
    incr number
    if {[string match *TopMetal2* $line]} {
      fail "$lef:$number: TopMetal2 in the abstract: [string trim $line]"
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend obstructed $layer
    }
  }
  close $in
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $obstructed} {
      fail "$lef: no obstruction on $layer"
    }
  }

  # Pins against the database
  read_lef -library $lef
  set master [[ord::get_db] findMaster deflicker]
  if {$master eq "NULL"} {
    fail "$lef: no macro deflicker"
    finish "abstract: not read"
  }
  set die [$block getDieArea]
  set dx [$die xMin]
  set dy [$die yMin]
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
  }
  set compared 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fail "pin $name missing from the abstract"
      continue
    }
    if {[$mterm getSigType] ne [$term getSigType]} {
      fail "pin $name: use [$mterm getSigType] against [$term getSigType]"
    }
    set expected {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend expected [box_text [[$box getTechLayer] getName] $box $dx $dy]
      }
    }
    set found {}
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        lappend found [box_text [[$box getTechLayer] getName] $box 0 0]
      }
    }
    if {[lsort $expected] ne [lsort $found]} {
      fail "pin $name: abstract {[lsort $found]} against database {[lsort $expected]}"
    }
    incr compared
  }
  foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
      fail "pin [$mterm getName] of the abstract is not in the database"
    }
  }
  foreach {name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
      fail "no $use pin $name"
      continue
    }
    set layers {}
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "TopMetal1"} {
      fail "supply pin $name on [lsort -unique $layers], not TopMetal1 alone"
    }
  }
  finish "abstract: $compared pins compared, obstructions on [lsort -unique $obstructed]"
}

# NETLIST
if {$check eq "netlist"} {
  set supply $::env(SUPPLY)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach size {64x64 256x32 512x64} {
    read_lef $sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    read_liberty $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
  }
  # The reader warns of each cell's supply pins, which the comparison below covers.
  if {$supply} {
    suppress_message STA 201
  }
  read_verilog $::env(NETLIST)
  link_design deflicker
  set block [ord::get_db_block]

  set routed [odb::dbDatabase_create]
  odb::read_db $routed $::env(ODB)
  set routed_block [[$routed getChip] getBlock]

  # Cells and their connections
  set compared 0
  foreach inst [$routed_block getInsts] {
    set master [$inst getMaster]
    set supply_only 1
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set supply_only 0
      }
    }
    if {$supply_only && !$supply} {
      continue
    }
    set name [$inst getName]
    set read [$block findInst $name]
    if {$read eq "NULL"} {
      fail "cell $name missing from $::env(NETLIST)"
      continue
    }
    if {[[$read getMaster] getName] ne [$master getName]} {
      fail "cell $name: [[$read getMaster] getName] against [$master getName]"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set read_net [[$read findITerm [[$iterm getMTerm] getName]] getNet]
      set expected [expr {$net eq "NULL" ? "" : [$net getName]}]
      set found [expr {$read_net eq "NULL" ? "" : [$read_net getName]}]
      if {$expected ne $found} {
        fail "pin $name/[[$iterm getMTerm] getName]: net '$found' against '$expected'"
      }
    }
    incr compared
  }
  if {[llength [$block getInsts]] != $compared} {
    fail "$::env(NETLIST) has [llength [$block getInsts]] cells, the database $compared"
  }

  # Ports
  set expected {}
  foreach term [$routed_block getBTerms] {
    if {$supply || [$term getSigType] ni {POWER GROUND}} {
      lappend expected [$term getName]
    }
  }
  set found {}
  foreach term [$block getBTerms] {
    lappend found [$term getName]
  }
  if {[lsort $expected] ne [lsort $found]} {
    fail "ports of $::env(NETLIST) differ from the database's"
  }
  if {$supply && ([$block findBTerm VDD] eq "NULL" || [$block findBTerm VSS] eq "NULL")} {
    fail "$::env(NETLIST) has no VDD and VSS ports"
  }

  # Supply connections
  # The netlist reader leaves supply pins unconnected, so the connections to VDD and VSS are
  # counted in the text and held to the database's.
  if {$supply} {
    set in [open $::env(NETLIST) r]
    set text [read $in]
    close $in
    foreach name {VDD VSS} {
      set connections [regexp -all [format {\.\S+\s*\(%s\)} $name] $text]
      set expected [[$routed_block findNet $name] getITermCount]
      if {$connections != $expected} {
        fail "$::env(NETLIST): $connections pins on $name, the database $expected"
      }
    }
  }

  # Constraints of both modes, read on the netlist
  if {!$supply} {
    foreach mode {func shift} {
      read_sdc $views/$mode.sdc
    }
  }
  finish "netlist $::env(NETLIST): $compared cells and [llength $found] ports compared"
}

# FLAT TIMING
set corner $::env(CORNER)
set mode $::env(MODE)
file mkdir $views/check
set flat_file $views/check/flat_${mode}_$corner.txt
set wrapper $views/check/deflicker_model.v

if {$check eq "flat"} {
  set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  read_liberty $platform/lib/$cell_lib.lib
  foreach size {64x64 256x32 512x64} {
    read_liberty $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
  }
  read_db $::env(ODB)

  # The model's own constraints, read as write_views.tcl reads them
  read_sdc $views/model/$mode.sdc
  if {[info exists ::env(SPEF)]} {
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set in [open $::env(SPEF) r]
    set header [read $in 4000]
    close $in
    if {![regexp -line [format {^\*C_UNIT %s PF$} $scale] $header]} {
      fail "$::env(SPEF): no *C_UNIT $scale PF line in the header"
    }
    read_spef $::env(SPEF)
  } else {
    source flow/rc.tcl
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]
  set clock [get_clocks clk]
  set period [get_property $clock period]
  set_clock_uncertainty 0 $clock
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock [all_outputs]

  # The timing model leaves out the constraints' timing derates (5% on-chip variation), so the
  # model is held to the flat timing without them. The derates' share is printed for the record.
  set derated [port_timing $period]
  unset_timing_derate
  set timing [port_timing $period]
  set spread 0.0
  dict for {key value} $timing {
    if {[dict exists $derated $key]} {
      set spread [expr {max($spread, abs([dict get $derated $key] - $value))}]
    }
  }
  puts [format "flat %s %s: the derates move port timing by up to %.3f ns" $mode $corner $spread]

  set out [open $flat_file w]
  puts $out "period $period"
  foreach port [all_outputs] {
    puts $out [format "load %s %.6f" [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
  }
  dict for {key value} $timing {
    puts $out [format "%s %.5f" $key $value]
  }
  close $out

  # Wrapper that instantiates the model
  set directions {}
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name bit]} {
      dict lappend bits $name $bit
    }
    dict set directions $name [string tolower [$term getIoType]]
  }
  set out [open $wrapper w]
  puts $out "module deflicker_model ([join [dict keys $directions] {, }]);"
  set connections {}
  dict for {name direction} $directions {
    if {[dict exists $bits $name]} {
      set range [tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]
      puts $out "  $direction \[$range\] $name;"
    } else {
      puts $out "  $direction $name;"
    }
    lappend connections ".$name\($name\)"
  }
  puts $out "  deflicker model ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  finish "flat $mode $corner: [dict size $timing] port timings written to $flat_file"
}

# MODEL TIMING
# The model is timed without drivers, because its arcs already hold the input drivers of the
# block's own constraints. Its clock pin's arcs hold the insertion delay, which only a propagated
# clock adds.
if {$check eq "model"} {
  # Setup and hold match the flat timing to a picosecond and are held to 20 ps. A clock-to-output
  # delay through a long output wire can come out short in the model (32 ps, 1.9%, for a scan
  # output with a 0.6 ns slew at its pin), so outputs are held to 20 ps or 2%, the larger.
  set tolerance 0.020
  set relative 0.02
  set model $views/deflicker_${mode}_$corner.lib
  read_liberty $model
  read_verilog $wrapper
  link_design deflicker_model

  set in [open $flat_file r]
  set flat {}
  set loads {}
  set period ""
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    if {[regexp {^period (\S+)$} $line -> value]} {
      set period $value
    } elseif {[regexp {^load (\S+) (\S+)$} $line -> port value]} {
      dict set loads $port $value
    } elseif {[regexp {^(\S+) ((?:setup|hold|delay)_(?:rise|fall)) (\S+)$} $line -> port quantity value]} {
      dict set flat "$port $quantity" $value
    } else {
      fail "$flat_file:$number: unreadable line: $line"
    }
  }
  close $in
  if {$period eq "" || ![dict size $flat]} {
    fail "$flat_file: no period or no port timing"
    finish "model $mode $corner: not compared"
  }

  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  dict for {port load} $loads {
    set_load $load [get_ports $port]
  }
  set timing [port_timing $period]

  set worst 0.0
  set worst_key ""
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $timing]]] {
    if {![dict exists $timing $key]} {
      fail "$key: [dict get $flat $key] ns flat, no arc in $model"
      continue
    }
    if {![dict exists $flat $key]} {
      fail "$key: [dict get $timing $key] ns in $model, untimed flat"
      continue
    }
    set expected [dict get $flat $key]
    set found [dict get $timing $key]
    set difference [expr {abs($found - $expected)}]
    if {$difference > $worst} {
      set worst $difference
      set worst_key $key
    }
    set limit $tolerance
    if {[string match *delay_* $key]} {
      set limit [expr {max($tolerance, $relative * abs($expected))}]
    }
    if {$difference > $limit} {
      fail [format "%s: %.3f ns in the model, %.3f ns flat" $key $found $expected]
    }
  }
  finish [format "model %s %s: %d port timings compared, largest difference %.4f ns (%s)" \
    $mode $corner [dict size $flat] $worst $worst_key]
}

puts "FAIL: unknown CHECK $check"
exit 1
