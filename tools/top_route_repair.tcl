# The trunk runs 5 mm along the band, and on extracted wires the top's registers come later than
# the estimates had them against the partitions' registers, so the tree is evened out again.
repair_clock_tree -max_skew 0.1 -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Setup and hold repair on extracted wires, before the fillers, with the margins of the flow's
# settings: the long wires along the band come out slower than estimated, and slower again at
# sign-off's capacitance.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin 0.03 \
  -setup_margin 0.15 -design_args {-slew_margin 15 -cap_margin 15}
