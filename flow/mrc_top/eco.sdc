# Sign-off's functional mode with scan_en free, as the flow has it, so that the ECO rounds also
# repair the shift paths' hold, and scan_en's setup against the shift mode's budget of 5.0 ns over
# three functional periods (19.53 ns), which lie inside the 20 ns shift period that sign-off times
# it at. The stages before the ECO leave scan_en's setup alone and string its net along the band in
# small cells.
set ::env(SDC_SCAN_FREE) 1
source $::env(TOP_HOME)/constraints/mrc_top.func.sdc
unset ::env(SDC_SCAN_FREE)
set_case_analysis 0 [get_ports test_mode]
set_input_delay {*}$outside -max 5.0 [get_ports scan_en]
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]

# The partitions gate their scan outputs with scan_en, and those paths run on through the lockup
# latches into the top's segment, where they read 13 ns late at the functional period. They carry
# shift data alone, which sign-off's shift mode times.
set_false_path -setup -from [get_ports scan_en] -through [get_pins {u_part*/scan_out[*]}]

# The partition's timing views read hold at the inputs that land in registers at its pins
# (rem_data, rem_valid, scan_in) 0.11 to 0.12 ns better than flat timing of both netlists does, so
# hold into the partitions is repaired with 0.13 ns more uncertainty at their clock pins.
set_clock_uncertainty -hold 0.18 [get_pins u_part*/clk]
