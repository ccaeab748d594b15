set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views $::env(VIEWS)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$views/deflicker_${mode}_$corner.sdc"}]
set report $::env(REPORT)
set tolerance 0.005

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Any warning while the views are read fails the check. The readers only warn of a port or net
# that the netlist does not have, and then leave its constraint or parasitics out.
proc quietly {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail $message
  }
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} {
    fail "$warnings warnings from: [string trim $script]"
  }
}

# SIGN-OFF FIGURES
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
if {[catch {open $report r} in]} {
  fail "cannot read $report"
}
set text [read $in]
close $in
set expected {}
foreach side {setup hold} {
  set key ${side}_slack_${mode}_${corner_name}_ns
  if {![regexp [format {"%s":\s*(-?[0-9.eE+-]+)} $key] $text -> value]} {
    fail "$report: no figure $key"
  }
  dict set expected $side $value
}

# VIEWS
foreach file [list $sdc $views/deflicker.v $views/deflicker_$corner.spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
quietly {
  read_liberty $platform/lib/$cell_lib.lib
  foreach size {64x64 256x32 512x64} {
    read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
  }
}
quietly {
  read_verilog $views/deflicker.v
  link_design deflicker
}
quietly {
  read_sdc $sdc
}
quietly {
  read_spef $views/deflicker_$corner.spef
}

# Sign-off times recovery, removal and clock gating checks too.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# COMPARISON
set failures 0
puts [format "%-6s %-5s %-5s %12s %12s %10s" check mode corner sign-off hand-off difference]
foreach {side limit} {setup max hold min} {
  set found [worst_slack -$limit]
  set difference [expr {round(($found - [dict get $expected $side]) * 1e6) / 1e6}]
  set verdict ""
  if {abs($difference) > $tolerance} {
    set verdict "  over 5 ps"
    incr failures
  }
  puts [format "%-6s %-5s %-5s %12.6f %12.6f %10.6f%s" $side $mode $corner [dict get $expected $side] \
    $found $difference $verdict]
}
if {$failures} {
  fail "$sdc: $failures of 2 worst slacks differ from $report by more than 5 ps"
}
puts PASS
