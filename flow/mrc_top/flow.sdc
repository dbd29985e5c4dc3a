source $::env(TOP_HOME)/constraints/mrc_top.func.sdc

# The flow leaves scan_en free so that shift paths get hold repair, but holds test_mode at 0:
# its reset bypass joins rst_n to the ports combinationally, a path that only scan test uses.
set_case_analysis 0 [get_ports test_mode]

# scan_en is left free for hold repair of the shift paths, but its setup at the functional period
# is none of the flow's business: the shift mode's 20 ns period times it at sign-off
set_false_path -setup -from [get_ports scan_en]

# likewise the scan outputs, which the functional mode never reads
set_false_path -setup -to [get_ports {scan_out[*]}]
