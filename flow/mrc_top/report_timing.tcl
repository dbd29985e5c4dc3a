# timing of a saved step at both corners, with wires estimated from placement or global routes
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STEP).odb $::env(REPORT_STEP).sdc
if {[env_var_equals REPORT_ROUTED 1]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "== check_setup"
check_setup -verbose
puts "== worst"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
  puts "== corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
puts "== paths"
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 3
report_checks -path_delay max -scenes slow -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -digits 3
