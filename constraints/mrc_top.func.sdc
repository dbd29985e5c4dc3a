create_clock -name clk -period 6.5104 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# Scan controls are held at 0 in functional mode. The layout flow sets
# SDC_SCAN_FREE to leave them free, so that shift paths get hold repair too.
if {![info exists ::env(SDC_SCAN_FREE)]} {
  # scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # the reset synchronizer bypass is off in functional mode
  set_case_analysis 0 [get_ports test_mode]
  # Each partition gates its scan outputs with scan_en, so they are low in functional mode. The
  # partition's timing view keeps the arc from clk through its lockup latches, which this removes.
  set_case_analysis 0 [get_pins {u_part*/scan_out[*]}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# remote streams from the FFT block, north edge
set remote_inputs [get_ports {rem_data[*] rem_valid[*]}]
set_input_delay {*}$outside -max 2.6 $remote_inputs
set_input_delay {*}$outside -min 0.0 $remote_inputs
set_output_delay {*}$outside -max 2.6 [get_ports {rem_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {rem_ready[*]}]

# combined output stream to the framer, south edge
set_input_delay {*}$outside -max 2.9 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set output_stream [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -max 2.9 $output_stream
set_output_delay {*}$outside -min 0.0 $output_stream

# configuration stream from the framer, south edge
set config_inputs [get_ports {cfg_data[*] cfg_valid}]
set_input_delay {*}$outside -max 3.3 $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs
set_output_delay {*}$outside -max 3.3 [get_ports cfg_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_ready]

# reset and scan, west edge
set control_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 2.6 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 2.6 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
