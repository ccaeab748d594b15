# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The SRAM array supply is joined to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# The TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip.
# Metal5 is kept to the SRAMs: a Metal5 strap over logic blocks the rail stacks of the other net
# beside it, and pdngen then fails to connect the rails between the macros (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID

# The SRAM supply pins run upright on Metal4, VDD! only in the lower 38.8 um and VDDARRAY! only
# above 45.5 um of the unflipped macro. A 16 um pitch puts a strap of each net into both bands in
# either orientation, down to the 64.4 um tall statistics SRAMs.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
