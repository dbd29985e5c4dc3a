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
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# remote streams, from the top's north ports straight above
# The top's registers, which its input delay counts from, arrive up to 0.45 ns after the
# partition's, so 0.3 ns of that skew is kept in the budget.
set remote_inputs [get_ports {rem_data[*] rem_valid[*]}]
set_input_delay {*}$outside -max 3.1 $remote_inputs
set_input_delay {*}$outside -min 0.0 $remote_inputs
set_output_delay {*}$outside -max 2.8 [get_ports {rem_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {rem_ready[*]}]

# alignment credit loop
set align_inputs [get_ports {align_go align_join align_arm}]
set_input_delay {*}$outside -max 2.1 $align_inputs
set_input_delay {*}$outside -min 0.1 $align_inputs
set_input_delay {*}$outside -max 4.5 [get_ports {align_commit align_past}]
set_input_delay {*}$outside -min 0.1 [get_ports {align_commit align_past}]
set align_outputs [get_ports {align_adv align_active align_pend align_ready align_passed align_head[*]}]
set_output_delay {*}$outside -max 4.8 $align_outputs
set_output_delay {*}$outside -min 0.0 $align_outputs

# reference candidate and broadcast reference
set reference_tags [get_ports {refi_valid refi_carrier[*]}]
set_input_delay {*}$outside -max 4.5 $reference_tags
set_input_delay {*}$outside -min 0.1 $reference_tags
set_input_delay {*}$outside -max 3.0 [get_ports {refi_data[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {refi_data[*]}]
set reference_outputs [get_ports {refo_valid refo_carrier[*] refo_data[*]}]
set_output_delay {*}$outside -max 4.8 $reference_outputs
set_output_delay {*}$outside -min 0.0 $reference_outputs

# lane partial sums and power partials
set sum_outputs [get_ports {psum_* pwr_*}]
set_output_delay {*}$outside -max 4.8 $sum_outputs
set_output_delay {*}$outside -min 0.0 $sum_outputs

# configuration and status
set config_inputs [get_ports {pcfg_remote_en[*] pcfg_carrier_en[*] pcfg_rb_count[*] pcfg_ref_sel[*] pcfg_weight_shift[*]}]
set_input_delay {*}$outside -max 4.5 $config_inputs
set_input_delay {*}$outside -min 0.1 $config_inputs
set status_outputs [get_ports {pcfg_joined[*] pcfg_misaligned[*] pcfg_skipped[*]}]
set_output_delay {*}$outside -max 4.8 $status_outputs
set_output_delay {*}$outside -min 0.0 $status_outputs

# reset and scan
set_input_delay {*}$outside -max 2.8 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 1.35 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
# Scan outputs are held low by scan_en in functional mode. With scan_en free
# they leave the lockup latches half a period late, so they are given only the
# top's share of the path, its wire and setup time.
set_output_delay {*}$outside -max 1.15 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
