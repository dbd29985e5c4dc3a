# A round of repair on the routed database, timed with the parasitics of
# sign-off's extraction, then routed incrementally. Sign-off times one
# corner a session, and so does each round: setup, slew and capacitance at
# the slow corner, hold at the fast one.
source $::env(SCRIPTS_DIR)/load.tcl

# sign-off's functional mode, with the scan controls held and the tree built
unset -nocomplain ::env(SDC_SCAN_FREE)
set ::clock_tree_built 1
set up [string repeat ../ [expr {[llength [file split [file normalize $::env(RESULTS_DIR)]]] - 1}]]
load_design $::env(ECO_FROM).odb $up[string trimleft [file normalize $::env(ECO_SDC)] /]
set corner $::env(CORNERS)
read_spef $::env(ECO_SPEF_DIR)/$corner.spef
set_propagated_clock [all_clocks]

proc report_eco {stage} {
  puts "== eco $stage"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 10 -format end -digits 3
  report_checks -path_delay min -group_path_count 5 -format end -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_eco "$corner before"

# Nets whose extraction left a pin apart from the rest of the net lose their wires and are
# routed again.
set reroute {}
set stream [open $::env(ECO_SPEF_DIR)/opens.txt]
foreach name [split [string trim [read $stream]] \n] {
  if {$name ne ""} {
    lappend reroute $name
  }
}
close $stream

remove_fillers
global_route -start_incremental
foreach name $reroute {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name to route again"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: net $name routed again"
}
# Slew and capacitance are repaired only where sign-off's limits are broken: repair_design on a
# routed database otherwise buffers every net that it takes for a long wire.
if {$corner eq "slow"} {
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  if {$limits > 0} {
    repair_design
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
detailed_placement
check_placement
global_route -end_incremental
report_eco "$corner repaired"

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_TO)_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
