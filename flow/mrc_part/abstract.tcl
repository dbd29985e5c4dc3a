set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(ABSTRACT_CORNER)
set stage $::env(ABSTRACT_STAGE)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# one corner only, so that every arc is this corner's
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$macros.lib
}
read_db $::env(ABSTRACT_DB)

# constraints without driving cells; the tree is built from stage 4 on
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(ABSTRACT_SDC)
source $platform/setRC.tcl
# each corner's view on that corner's extraction
if {[string index $stage 0] >= 5} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The model holds the clock latency inside the block, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mrc_part_$corner $::env(ABSTRACT_DIR)/mrc_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/mrc_part.lef
}
