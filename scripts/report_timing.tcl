# Usage: openroad -exit -no_init scripts/report_timing.tcl with ODB, MODE (func or shift) and OUT set.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set mode $::env(MODE)
set out $::env(OUT)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {64x64 256x32 512x64} {
  read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_sdc constraints/$mode.sdc
source flow/rc.tcl
estimate_parasitics -placement

# WORST SLACK
set setup [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set violating [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]

# WORST ENDPOINT PER UNIT
array set unit_slack {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.5] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $endpoint .] 0]
  set slack [get_property $path slack]
  if {![info exists unit_slack($unit)] || $slack < [lindex $unit_slack($unit) 0]} {
    set unit_slack($unit) [list $slack $endpoint]
  }
}

set report [open $out w]
puts $report "mode $mode, slow corner, placement parasitics"
puts $report [format "worst setup slack %.3f ns, total negative slack %.2f ns, %d violating endpoints" \
  $setup $total $violating]
puts $report "worst endpoint per unit (slack under 0.5 ns):"
foreach unit [lsort [array names unit_slack]] {
  puts $report [format "  %-12s %7.3f  %s" $unit {*}$unit_slack($unit)]
}
close $report
