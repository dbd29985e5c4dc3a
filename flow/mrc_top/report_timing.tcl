# timing of a saved step at both corners, with wires estimated from placement or global routes,
# or extracted once finished; REPORT_MODE_SDC times a sign-off mode in place of the flow's constraints
source $::env(SCRIPTS_DIR)/load.tcl
if {[env_var_exists_and_non_empty REPORT_MODE_SDC]} {
  # a sign-off mode holds the scan controls as its constraints say, and counts from the tree once built
  unset -nocomplain ::env(SDC_SCAN_FREE)
  set tree [expr {![string match 2_* $::env(REPORT_STEP)] && ![string match 3_* $::env(REPORT_STEP)]}]
  if {$tree} {
    set ::clock_tree_built 1
  }
  set up [string repeat ../ [expr {[llength [file split [file normalize $::env(RESULTS_DIR)]]] - 1}]]
  load_design $::env(REPORT_STEP).odb $up[string trimleft [file normalize $::env(REPORT_MODE_SDC)] /]
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
} else {
  load_design $::env(REPORT_STEP).odb $::env(REPORT_STEP).sdc
}
if {[string match 6_* $::env(REPORT_STEP)]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[env_var_equals REPORT_ROUTED 1]} {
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
