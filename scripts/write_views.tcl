# Usage: openroad -exit -no_init scripts/write_views.tcl with ODB, SPEF, CORNER (slow, typ or
# fast) and OUT set. Each corner's timing view is written in a session of its own, because with
# several corners loaded the fast view takes the slow corner's clock-to-output delays.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/$cell_lib.lib
foreach size {64x64 256x32 512x64} {
  read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}
read_db $::env(ODB)
read_sdc constraints/func.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name deflicker_$corner $::env(OUT)/deflicker_$corner.lib

# ABSTRACT
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/deflicker.lef
}
