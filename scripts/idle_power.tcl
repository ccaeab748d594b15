# Usage: openroad -exit -no_init scripts/idle_power.tcl with ODB and STAGE set.
# STAGE netlist writes NETLIST. STAGE power reads VCD under SCOPE, and SPEF when it is set.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_db $::env(ODB)
set block [ord::get_db_block]

# NETLIST

if {$::env(STAGE) eq "netlist"} {
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
  set physical [lsort -unique $physical]
  puts "physical-only masters left out: $physical"
  write_verilog -remove_cells $physical $::env(NETLIST)
  exit
}

# LIBERTY

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}

# The slow view stands in for a macro without a typical one, and the log names the file.
foreach macro [lsort -unique $macros] {
  set liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
  if {![file exists $liberty]} {
    set liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
  puts "macro liberty: [file tail $liberty]"
  read_liberty $liberty
}

# CONSTRAINTS AND PARASITICS

read_sdc constraints/func.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics: [file tail $::env(SPEF)]"
} else {
  source flow/rc.tcl
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# ACTIVITY AND POWER

read_vcd -scope $::env(SCOPE) $::env(VCD)
puts "activity annotation:"
report_activity_annotation
puts "power:"
report_power -digits 4
