# Usage: openroad -exit -no_init scripts/clock_report.tcl with ODB and CORNER (slow, typ or fast) set,
# and SPEF for extracted parasitics (else placement estimates). Exits 1 over the limits.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
set max_insertion 3.0
set max_skew 0.6

set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/$cell_lib.lib
foreach size {64x64 256x32 512x64} {
  read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}
read_db $::env(ODB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Insertion delay and spread are nominal arrivals. The 5% on-chip variation derate belongs to the
# timing checks, and would add a tenth of the insertion delay to the spread.
unset_timing_derate
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source flow/rc.tcl
  estimate_parasitics -placement
}

# LATENCY OVER ALL SINKS
# The report covers every register and SRAM clock pin, rising and falling.
with_output_to_variable report { report_clock_latency -clock clk -digits 3 }
set earliest {}
set latest {}
set skew 0.0
foreach line [split $report "\n"] {
  if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> low high]} {
    lappend earliest $low
    lappend latest $high
  }
  if {[regexp {^\s*([-0-9.]+)\s+skew\s*$} $line -> value]} {
    set skew [expr {max($skew, $value)}]
  }
}
if {[llength $latest] == 0} {
  puts "FAIL: no clock latency in the report"
  exit 1
}
set insertion [tcl::mathfunc::max {*}$latest]
set first [tcl::mathfunc::min {*}$earliest]

puts $report
puts [format "corner %s: insertion delay %.3f ns (limit %.1f), earliest sink %.3f ns, skew %.3f ns (limit %.1f)" \
  $corner $insertion $max_insertion $first $skew $max_skew]
set failed 0
if {$corner eq "slow" && $insertion > $max_insertion} {
  puts "FAIL: insertion delay over the limit"
  set failed 1
}
if {$skew > $max_skew} {
  puts "FAIL: skew over the limit"
  set failed 1
}
if {!$failed} {
  puts "PASS"
}
exit $failed
