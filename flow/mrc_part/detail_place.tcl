# setup repair on the legal placement; hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
