source /opt/signoff/sdc.tcl

# CLOCK

# Scan shift runs at 25 MHz, the functional clock at 120 MHz.
set shift_mode [expr {[info exists scan_enable] && $scan_enable}]
set period [expr {$shift_mode ? 40.0 : 8.333}]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN ENABLE

# func holds scan_en at 0. Scan shift leaves it free and times it with that mode's 10 ns outside.
# The flow's own copy leaves it free too, so that repair sees the shift paths' hold.
if {[info exists scan_enable] && !$scan_enable} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS

set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

if {$shift_mode} {
  set_input_delay {*}$outside -max 10.0 $inputs
  set_input_delay {*}$outside -min 0.0 $inputs
  set_output_delay {*}$outside -max 10.0 $outputs
  set_output_delay {*}$outside -min 0.0 $outputs
} else {
  # ANALYSIS STREAM

  set_input_delay {*}$outside -max 3.3 [get_ports {ana_tdata[*] ana_tvalid ana_tlast ana_tuser}]
  set_input_delay {*}$outside -min 0.0 [get_ports {ana_tdata[*] ana_tvalid ana_tlast ana_tuser}]
  set_output_delay {*}$outside -max 3.3 [get_ports ana_tready]
  set_output_delay {*}$outside -min 0.0 [get_ports ana_tready]

  # CORRECTION STREAM

  set_input_delay {*}$outside -max 4.2 [get_ports {cin_tdata[*] cin_tvalid cin_tlast cin_tuser}]
  set_input_delay {*}$outside -min 0.0 [get_ports {cin_tdata[*] cin_tvalid cin_tlast cin_tuser}]
  set_output_delay {*}$outside -max 4.2 [get_ports cin_tready]
  set_output_delay {*}$outside -min 0.0 [get_ports cin_tready]

  # CORRECTED STREAM

  set_output_delay {*}$outside -max 3.7 [get_ports {cout_tdata[*] cout_tvalid cout_tlast cout_tuser}]
  set_output_delay {*}$outside -min 0.0 [get_ports {cout_tdata[*] cout_tvalid cout_tlast cout_tuser}]
  set_input_delay {*}$outside -max 3.7 [get_ports cout_tready]
  set_input_delay {*}$outside -min 0.0 [get_ports cout_tready]

  # CONFIGURATION AND RESET

  set_input_delay {*}$outside -max 4.5 [get_ports {cfg_data[*] cfg_valid cfg_last rst_n}]
  set_input_delay {*}$outside -min 0.0 [get_ports {cfg_data[*] cfg_valid cfg_last rst_n}]
  set_output_delay {*}$outside -max 4.5 [get_ports cfg_ready]
  set_output_delay {*}$outside -min 0.0 [get_ports cfg_ready]

  # RESPONSES

  set_output_delay {*}$outside -max 4.5 [get_ports {rsp_data[*] rsp_valid rsp_last}]
  set_output_delay {*}$outside -min 0.0 [get_ports {rsp_data[*] rsp_valid rsp_last}]
  set_input_delay {*}$outside -max 4.5 [get_ports rsp_ready]
  set_input_delay {*}$outside -min 0.0 [get_ports rsp_ready]

  # SCAN PORTS

  set_input_delay {*}$outside -max 4.5 [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]

  # scan_en only moves in scan shift, and func holds it at 0. The flow's own copy,
  # with scan_en free, gives it no outside delay so that repair does not chase a
  # functional budget that scan_en never has to meet.
  set scan_en_delay [expr {[info exists scan_enable] ? 4.5 : 0.0}]
  set_input_delay {*}$outside -max $scan_en_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
  set_output_delay {*}$outside -max 4.5 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
}
