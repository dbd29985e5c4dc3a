# usage: RC_LEVEL=part|top RC_DB RC_SDC RC_SPEF RC_CORNER=slow|fast [RC_PART_LIB RC_PATHS]
#   (session) scripts/rc_slacks.tcl
# Prints "SLACK endpoint startpoint slack" for the worst endpoints, setup at the slow corner and
# hold at the fast one.
foreach name {RC_LEVEL RC_DB RC_SDC RC_SPEF RC_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "RC ERROR $name is not set"
    exit 1
  }
}
set level $::env(RC_LEVEL)
set corner $::env(RC_CORNER)
set count [expr {[info exists ::env(RC_PATHS)] ? $::env(RC_PATHS) : 300}]
set inputs [list $::env(RC_DB) $::env(RC_SDC) $::env(RC_SPEF)]
if {$level eq "top"} {
  lappend inputs $::env(RC_PART_LIB)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "RC ERROR missing $file"
    exit 1
  }
}

# libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/$cells.lib
if {$level eq "top"} {
  read_liberty $sram/RM_IHPSG13_1P_256x16_c2_bm_bist_$macros.lib
  read_liberty $::env(RC_PART_LIB)
} else {
  foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $sram/${macro}_$macros.lib
  }
}
read_db $::env(RC_DB)

# The constraints are read between two reads of the parasitics: port budgets count from the
# clock arrivals on the wires, and the loads that the constraints set count only from a later read.
read_spef $::env(RC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RC_SPEF)
report_parasitic_annotation

set check [expr {$corner eq "slow" ? "max" : "min"}]
puts "RC LEVEL $level CORNER $corner CHECK $check SPEF $::env(RC_SPEF)"
foreach end [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  set startpoint [get_full_name [get_property $end startpoint]]
  puts [format "SLACK %s %s %.4f" $endpoint $startpoint $slack]
}
puts [format "RC WORST %.4f" [worst_slack -$check]]
puts "SLACK_DONE"
