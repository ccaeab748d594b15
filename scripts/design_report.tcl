# Usage: openroad -exit -no_init scripts/design_report.tcl with ODB set, and SPEF for extracted
# parasitics or SPEF_DIR for a folder of deflicker_slow.spef and deflicker_fast.spef (else
# placement estimates). LIMIT_UTILIZATION is in percent, 50 by default. Exits 1
# on a failure or on a figure that is missing.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_inputs {A_ADDR A_DIN A_BM A_MEN A_WEN A_REN}

# ONE CORNER
# OpenSTA keeps a Liberty library once it is read, so each corner is analysed in its own run of
# this script, started below with CORNER set.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty $platform/lib/$cell_lib.lib
  foreach size {64x64 256x32 512x64} {
    read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
  }
  read_db $::env(ODB)

  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "parasitics from $::env(SPEF)"
  } else {
    source flow/rc.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates of parasitics"
  }

  # The port budgets refer to the propagated clock, so it is propagated before the SDC is read.
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  puts "corner $corner: $cell_lib, SRAM $sram_corner, $parasitics"

  # SRAM PINS
  set macro_names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_names [$inst getName]
    }
  }
  if {[llength $macro_names] == 0} {
    puts "corner $corner: no SRAM macro in the design"
    exit 1
  }
  set macros [get_cells $macro_names]
  set inputs {}
  array set pin_count {}
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} port
    if {$port in $sram_inputs} {
      lappend inputs $pin
      incr pin_count($port)
    }
  }
  set outputs [get_pins -of_objects $macros -filter "lib_pin_name =~ A_DOUT*"]

  # HOLD AT SRAM INPUTS
  array set worst {}
  array set violating {}
  array set timed {}
  set worst_pin ""
  foreach path [find_timing_paths -path_delay min -to $inputs -sort_by_slack \
                  -group_path_count [llength $inputs] -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} port
    incr timed($port)
    if {$slack < 0} {
      incr violating($port)
    }
    if {![info exists worst($port)] || $slack < $worst($port)} {
      set worst($port) $slack
    }
    if {$worst_pin eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin [get_full_name $pin]
    }
  }

  puts [format "  %-8s %6s %6s %9s %10s" pin inputs timed violating "worst (ns)"]
  set untimed {}
  foreach port $sram_inputs {
    if {![info exists timed($port)]} {
      incr pin_count($port) 0
      puts [format "  %-8s %6d %6d" $port $pin_count($port) 0]
      lappend untimed $port
      continue
    }
    incr violating($port) 0
    puts [format "  %-8s %6d %6d %9d %10.3f" $port $pin_count($port) $timed($port) \
      $violating($port) $worst($port)]
  }
  if {[llength $untimed]} {
    puts "corner $corner: no hold path ends at [join $untimed {, }]"
    exit 1
  }
  puts [format "corner %s: worst hold slack at SRAM inputs %.3f ns at %s" $corner $worst_slack $worst_pin]

  # SETUP FROM SRAM OUTPUTS
  if {$corner ne "slow"} {
    exit 0
  }
  set paths [find_timing_paths -path_delay max -through $outputs -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "corner $corner: no setup path starts at A_DOUT"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "corner %s: worst setup slack from A_DOUT %.3f ns at %s" $corner \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  foreach name [lsort $macro_names] {
    set paths [find_timing_paths -path_delay max -through [get_pins $name/A_DOUT*] \
                 -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts "corner $corner: no setup path starts at $name A_DOUT"
      exit 1
    }
    set path [lindex $paths 0]
    puts [format "  %-32s %7.3f ns at %s" $name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  exit 0
}

set failures {}
if {![info exists ::env(ODB)]} {
  puts "FAIL: ODB is not set"
  exit 1
}
if {![file exists $::env(ODB)]} {
  puts "FAIL: no database at $::env(ODB)"
  exit 1
}
if {[info exists ::env(SPEF)] && ![file exists $::env(SPEF)]} {
  puts "FAIL: no parasitics file (SPEF=$::env(SPEF))"
  exit 1
}
if {[info exists ::env(SPEF_DIR)]} {
  foreach corner {slow fast} {
    if {![file exists [file join $::env(SPEF_DIR) deflicker_$corner.spef]]} {
      puts "FAIL: no $corner parasitics file in $::env(SPEF_DIR)"
      exit 1
    }
  }
}
set limit [expr {[info exists ::env(LIMIT_UTILIZATION)] ? $::env(LIMIT_UTILIZATION) : 50}]
read_db $::env(ODB)
set block [ord::get_db_block]

# CELL CLASSES
# Physical-only cells are kept out of the utilization. Clock buffers drive a clock net, and the
# tree builder's dummy loads hang on one with their outputs open.
set macros {}
set macro_area 0.0
array set count {}
array set area {}
foreach class {cells fill decap tap antenna} {
  set count($class) 0
  set area($class) 0.0
}
foreach class {buffers clock_buffers dummy_loads delay_cells flip_flops clock_gates} {
  set count($class) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  switch -glob -- [$master getType]/$name {
    */sg13g2_decap_*      { set class decap }
    CORE_SPACER/*         -
    */sg13g2_fill_*       { set class fill }
    CORE_WELLTAP/*        -
    ENDCAP*               { set class tap }
    CORE_ANTENNACELL/*    -
    */sg13g2_antenna*     { set class antenna }
    default               { set class cells }
  }
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
  if {$class ne "cells"} {
    continue
  }

  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      set input [$iterm getNet]
    } else {
      set output [$iterm getNet]
    }
  }
  if {[string match sg13g2_*lgcp* $name]} {
    incr count(clock_gates)
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
    incr count(flip_flops)
  } elseif {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* $name]} {
    incr count(delay_cells)
  } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      incr count(clock_buffers)
    } elseif {$output eq "NULL" && $input ne "NULL" && [$input getSigType] eq "CLOCK"} {
      incr count(dummy_loads)
    } elseif {[string match sg13g2_buf_* $name]} {
      incr count(buffers)
    }
  }
}

# UTILIZATION
set dbu [$block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $square}]
set macro_area [expr {$macro_area / $square}]
foreach class [array names area] {
  set area($class) [expr {$area($class) / $square}]
}
if {$core_area <= 0 || [llength $macros] == 0 || $count(cells) == 0} {
  puts "FAIL: no core, no macro or no standard cell in $::env(ODB)"
  exit 1
}
set utilization [expr {100.0 * ($area(cells) + $macro_area) / $core_area}]

puts "Design report for $::env(ODB)"
puts ""
puts "UTILIZATION"
puts [format "  core %.1f x %.1f um, %.0f um2" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "  %-32s %7d %10.0f um2" "SRAM macros" [llength $macros] $macro_area]
puts [format "  %-32s %7d %10.0f um2  %5.1f%% of the core" "standard cells" $count(cells) \
  $area(cells) [expr {100.0 * $area(cells) / $core_area}]]
set logic [expr {$count(cells) - $count(flip_flops) - $count(clock_gates) - $count(buffers) \
  - $count(clock_buffers) - $count(dummy_loads) - $count(delay_cells)}]
puts [format "    %-30s %7d" "logic" $logic]
puts [format "    %-30s %7d" "flip-flops" $count(flip_flops)]
puts [format "    %-30s %7d" "clock gates" $count(clock_gates)]
puts [format "    %-30s %7d" "repair buffers" $count(buffers)]
puts [format "    %-30s %7d" "clock buffers and inverters" $count(clock_buffers)]
puts [format "    %-30s %7d" "clock tree dummy loads" $count(dummy_loads)]
puts [format "    %-30s %7d" "hold and delay cells" $count(delay_cells)]
puts "  physical-only cells, not counted:"
foreach class {fill decap tap antenna} {
  puts [format "    %-30s %7d %10.0f um2" $class $count($class) $area($class)]
}
puts [format "  utilization, cells and macros over the core: %.2f%% (limit %s%%)" $utilization $limit]
if {$utilization > $limit} {
  lappend failures [format "utilization %.2f%% over %s%%" $utilization $limit]
}

# DELAY CELLS AT SRAM INPUTS
# Each SRAM input is traced back through buffers and delay cells, the chains that hold repair
# builds, and every hold or delay cell met on the way is counted once.
array set visited {}
set feeding 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} port
    if {[$iterm getIoType] ne "INPUT" || $port ni $sram_inputs} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      set delay [expr {[string match hold* [$cell getName]] || [string match sg13g2_dlygate* $master]}]
      if {!$delay && ![string match sg13g2_buf_* $master]} {
        break
      }
      if {[info exists visited([$cell getName])]} {
        break
      }
      set visited([$cell getName]) 1
      incr feeding $delay
      set net NULL
      foreach input [$cell getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND}} {
          set net [$input getNet]
        }
      }
    }
  }
}

# BOTH CORNERS
puts ""
puts "SRAM INPUT HOLD AND OUTPUT SETUP"
puts [format "  hold and delay cells in the chains to SRAM inputs: %d of %d" $feeding $count(delay_cells)]
foreach corner {slow fast} {
  set ::env(CORNER) $corner
  if {[info exists ::env(SPEF_DIR)]} {
    set ::env(SPEF) [file join $::env(SPEF_DIR) deflicker_$corner.spef]
  }
  set status [catch {exec openroad -exit -no_init -no_splash [info script] 2>@1} log]
  unset ::env(CORNER)
  puts ""
  puts $log
  if {$status} {
    lappend failures "$corner corner analysis stopped"
    continue
  }
  if {![regexp "corner $corner: worst hold slack at SRAM inputs (-?\[0-9.\]+) ns" $log -> hold]} {
    lappend failures "no hold figure at the $corner corner"
    continue
  }
  if {$hold < 0} {
    lappend failures [format "hold slack %.3f ns at SRAM inputs at the %s corner" $hold $corner]
  }
  if {$corner eq "slow" && ![regexp {worst setup slack from A_DOUT -?[0-9.]+ ns} $log]} {
    lappend failures "no setup figure from A_DOUT at the slow corner"
  }
}

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS"
