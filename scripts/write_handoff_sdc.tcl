set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)

# LIBRARIES AND DESIGN
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/$cell_lib.lib
foreach size {64x64 256x32 512x64} {
  read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# FLOW CONSTRAINTS
# Read as sign-off reads them: after the parasitics, with the tree marked as built, so that the
# helper propagates the clock and picks the register nearest this corner's mean clock arrival.
set clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]

# HAND-OFF FILE
# write_sdc gives the constraints as the timer holds them, so each port delay carries the reference
# pin that the helper chose. Every delay must name one and the same pin. A delay without one means
# that the helper found no clock arrivals and fell back to the bare clock.
set_cmd_units -time ns -capacitance pF
set mean [mean_clock_arrival clk]
write_sdc -no_timestamp -digits 6 $out.part
set in [open $out.part r]
set lines [split [string trimright [read $in] \n] \n]
close $in
file delete $out.part

set references {}
set delays 0
foreach line $lines {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  incr delays
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    utl::error FLW 851 "port delay without a reference pin: $line"
  }
  dict set references $pin 1
}
if {$delays == 0 || [dict size $references] != 1} {
  utl::error FLW 852 "$delays port delays with [dict size $references] reference pins, not one"
}
set reference [lindex [dict keys $references] 0]

# The banner of write_sdc is replaced by the file's own.
set banner [lsearch -exact $lines "# Created by write_sdc"]
if {$banner != 1} {
  utl::error FLW 853 "no write_sdc banner at the top of its output"
}
set sdc [open $out w]
puts $sdc "# Written by scripts/write_handoff_sdc.tcl for mode $mode at the $corner corner."
puts $sdc "# Port delays count from $reference, the register clock pin nearest"
puts $sdc [format "# this corner's mean clock arrival of %.3f ns." $mean]
puts $sdc "set_units -time ns -capacitance pF"
puts $sdc [join [lrange $lines 3 end] \n]
close $sdc
puts "Wrote $out: $delays port delays against $reference"
