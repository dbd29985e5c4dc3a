set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# both corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built $::env(REPORT_TREE)
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
# A finished layout is timed on the flow's own extraction, its SPEF.
set spef [file rootname $::env(REPORT_DB)].spef
if {$::env(REPORT_PARASITICS) eq "extract" && [file exists $spef]} {
  read_spef $spef
} elseif {$::env(REPORT_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# figures
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; dict incr counts macro; continue }
  if {[string match sg13g2_fill* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name]} { dict incr counts flop
  } elseif {[string match sg13g2_dlygate* $name]} { dict incr counts delay
  } elseif {[string match sg13g2_dl* $name]} { dict incr counts latch
  } elseif {[string match sg13g2_buf* $name]} { dict incr counts buffer
  } elseif {[string match sg13g2_inv* $name]} { dict incr counts inverter
  } elseif {[string match sg13g2_slgcp* $name]} { dict incr counts gate
  } elseif {[string match sg13g2_tie* $name]} { dict incr counts tie
  } else { dict incr counts logic }
}
puts [format "FIGURE core_area_um2 %.0f" $core_area]
puts [format "FIGURE cell_area_um2 %.0f" $cell_area]
puts [format "FIGURE macro_area_um2 %.0f" $macro_area]
puts [format "FIGURE utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {kind count} $counts { puts "FIGURE cells_$kind $count" }

# timing
foreach corner {slow fast} {
  puts [format "FIGURE setup_wns_%s %.3f" $corner [worst_slack -corner $corner -max]]
  puts [format "FIGURE hold_wns_%s %.3f" $corner [worst_slack -corner $corner -min]]
}
puts [format "FIGURE setup_tns %.3f" [total_negative_slack -corner slow -max]]
report_checks -path_delay max -corner slow -group_path_count 12 -format end
report_checks -path_delay max -corner slow -path_group clk -group_path_count 6 -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# scan enable tree
set enable [get_nets -of_objects [get_ports scan_en]]
puts "scan_en port fanout [llength [get_pins -of_objects $enable -filter direction==input]]"
