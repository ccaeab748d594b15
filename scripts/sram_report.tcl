# Usage: openroad -exit -no_init scripts/sram_report.tcl with ODB set, and SPEF for extracted
# parasitics (else placement estimates). Prints each SRAM's worst read-data load at the slow
# corner and the count of its read-data nets that drive a buffer, and exits 1 when a pin is over
# its capacitance limit, a read-data net is buffered or a figure is missing.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {64x64 256x32 512x64} {
  read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ODB)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "SRAM outputs: parasitics from $::env(SPEF)"
} else {
  source flow/rc.tcl
  estimate_parasitics -placement
  puts "SRAM outputs: placement estimates of parasitics"
}

# The kit's SRAM models give their outputs a 64 fF limit at the slow corner.
set limit 0.064
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set macros 0

# WORST READ-DATA NET OF EACH MACRO
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set worst_cap -1
  set worst_pin ""
  set worst_length 0
  set buffered 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[regexp {^sg13g2_(buf|dlygate)} [[[$load getInst] getMaster] getName]]} {
        incr buffered
        break
      }
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name [get_nets -of_objects $pin]]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      puts "SRAM outputs: no capacitance for [get_full_name $pin]"
      exit 1
    }
    set cap [expr {$high ne "" ? $high : $low}]
    set box [$net getTermBBox]
    set length [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
    if {$cap > $worst_cap} {
      set worst_cap $cap
      set worst_pin [[$iterm getMTerm] getName]
      set worst_length $length
    }
  }
  if {$worst_pin eq ""} {
    puts "SRAM outputs: [$inst getName] has no connected read-data pin"
    exit 1
  }
  # A buffer on a read-data net hides a long route from the load figure, so it fails too.
  set verdict [expr {$worst_cap > $limit || $buffered > 0 ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %-32s %-11s %6.2f fF  %7.1f um half-perimeter  %2d buffered" $verdict [$inst getName] \
    $worst_pin [expr {$worst_cap * 1000}] $worst_length $buffered]
}
if {$macros == 0} {
  puts "SRAM outputs: no SRAM macro in the design"
  exit 1
}
exit [expr {$failures > 0}]
