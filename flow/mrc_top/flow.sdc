source $::env(TOP_HOME)/constraints/mrc_top.func.sdc

# The flow leaves scan_en free so that shift paths get hold repair, but holds test_mode at 0:
# its reset bypass joins rst_n to the ports combinationally, a path that only scan test uses.
set_case_analysis 0 [get_ports test_mode]

# scan_en is left free for hold repair of the shift paths. Its setup is repaired in the ECO rounds,
# against the shift mode's budget, and not at the functional period.
set_false_path -setup -from [get_ports scan_en]

# Long wires along the band get repeaters where their slew would pass 0.75 ns, well inside the cells'
# limit of 2.5 ns, since a slow edge over 2 mm costs far more at sign-off's wire capacitance.
set_max_transition 0.75 [current_design]
