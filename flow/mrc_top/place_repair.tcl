# test_mode stands under case analysis in the flow's constraints, so the port buffering passed it by
insert_buffer -net [get_nets test_mode] -buffer_cell sg13g2_buf_4 -buffer_name test_mode_buffer

# setup repair on placement wires, so that the clock tree starts from paths that meet
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
