# The stock step repairs slew and capacitance ahead of repair_timing, whose moves and rerouting
# leave drivers over their limits again. In route-13 an o21ai_1 between banks O2 and E2 still drove
# 300 um at 0.36 pF (limit 0.30), and the routed repair could only place its buffer 245 um away,
# below bank O2, because the cells around it are locked there. Here they can still move.

proc post_grt_violations {tag} {
  estimate_parasitics -global_routing
  set counts {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators -max_count 10000 -digits 4
    set lines [sta::redirect_string_end]
    set n 0
    foreach line [split $lines "\n"] {
      if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
        incr n
        puts "  $check $pin"
      }
    }
    lappend counts [string range $check 5 end] $n
  }
  puts "Post global route $tag: violations $counts"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# SECOND SLEW AND CAPACITANCE REPAIR
post_grt_violations before
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file \
  $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
post_grt_violations "after the second repair_design"

# SECOND TIMING REPAIR
# The repair also buffers the nets that repair_timing's moves left over the fanout limit of 8,
# which cost revision 2 0.6 ns of setup at global route (-0.034 to -0.631 ns), so timing is
# repaired again, as the stock step does after its own repair_design.
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file \
  $::env(REPORTS_DIR)/congestion_post_second_timing.rpt
post_grt_violations "after the second repair_timing"

# ANTENNAS
source [file join [file dirname [info script]] antenna.tcl]
