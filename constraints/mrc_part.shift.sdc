create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift mode
# scan_en is an input of this mode like the others, timed with the mode's port budget below and
# not held by case analysis: its fall before the capture edge and its rise after it reach every
# scan flop's scan enable and every clock gate's test enable within one shift period. Capture runs
# at the shift clock, so the functional paths are timed here too, at 20 ns (Konin-MRC design
# specification, section Modes).

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, from the west edge of the strip to the far end of the east partition
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 7.2 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max 7.2 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
