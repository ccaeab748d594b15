# Usage: openroad -exit -no_init scripts/write_views.tcl with ODB and OUT set, and SPEF for
# extracted parasitics (else placement estimates). Without CORNER it writes the abstract, the
# netlists, the SPEF of each corner and the timing model's constraints. With CORNER (slow, typ or
# fast) and MODE (func or shift) it writes that timing model. Each corner's model is written in a
# session of its own, because with several corners loaded the fast model takes the slow corner's
# clock-to-output delays.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set out $::env(OUT)

if {![info exists ::env(CORNER)]} {
  read_db $::env(ODB)

  # ABSTRACT
  # Each layer that holds a shape is blocked over the whole block: Metal1 to Metal5 and the
  # TopMetal1 grid. TopMetal2 holds none and stays free for the chip.
  write_abstract_lef -bloat_occupied_layers $out/deflicker.lef

  # NETLISTS
  # Fillers, decaps and tap cells have no signal pin and are left out of the netlist without
  # supplies, as in the flow's own final netlist.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/deflicker.v
  write_verilog -include_pwr_gnd $out/deflicker_power.v

  # PARASITICS
  # The kit's extraction rules are nominal. The slow and fast corners take 1.12 and 0.88 times
  # their capacitance, as the routed-database repair does.
  if {[info exists ::env(SPEF)]} {
    file copy -force $::env(SPEF) $out/deflicker_typ.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
      set in [open $::env(SPEF) r]
      set spef [open $out/deflicker_$corner.spef w]
      set done 0
      while {[gets $in line] >= 0} {
        if {!$done && $line eq "*C_UNIT 1 PF"} {
          set line "*C_UNIT $scale PF"
          set done 1
        }
        puts $spef $line
      }
      close $in
      close $spef
      if {!$done} {
        utl::error FLW 841 "no *C_UNIT 1 PF line in $::env(SPEF)"
      }
    }
  } else {
    puts "No SPEF given: the parasitic views are not written"
  }

  # MODEL CONSTRAINTS
  # The timing model adds the delay of the clock port's driving cell to every arc, so the models
  # are written from a copy of the constraints that leaves the clock port undriven.
  file mkdir $out/model
  file copy -force constraints/func.sdc constraints/shift.sdc $out/model
  set in [open constraints/deflicker.sdc r]
  set sdc [read $in]
  close $in
  set pattern {(\nset_driving_cell [^\n]*)\[all_inputs\]\n}
  if {[regsub -all $pattern $sdc "\\1\[all_inputs -no_clocks\]\n" sdc] != 1} {
    utl::error FLW 842 "no single set_driving_cell on \[all_inputs\] in constraints/deflicker.sdc"
  }
  set model_sdc [open $out/model/deflicker.sdc w]
  puts -nonewline $model_sdc $sdc
  close $model_sdc
  exit
}

# TIMING MODEL
set corner $::env(CORNER)
set mode $::env(MODE)
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/$cell_lib.lib
foreach size {64x64 256x32 512x64} {
  read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}
read_db $::env(ODB)

read_sdc $out/model/$mode.sdc

# The output tables are indexed by the load outside the block, which would otherwise come on top
# of the constraints' own output load.
set_load 0 [all_outputs]

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source flow/rc.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The model leaves out the constraints' timing derates, so its arcs are nominal for the corner and
# take the chip's own on-chip variation.
write_timing_model -library_name deflicker_${mode}_$corner -cell_name deflicker \
  $out/deflicker_${mode}_$corner.lib
