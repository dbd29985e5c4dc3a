# setup repair on placement wires, so that the clock tree starts from paths that meet
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
