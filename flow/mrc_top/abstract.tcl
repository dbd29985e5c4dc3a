set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set design $::env(ABSTRACT_DESIGN)
set view $::env(ABSTRACT_VIEW)
set corner $::env(ABSTRACT_CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set memories [dict get {
  mrc_top {RM_IHPSG13_1P_256x16_c2_bm_bist}
  mrc_part {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
} $design]

# one corner only, so that every arc is this corner's
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro $memories {
  read_liberty $sram/lib/${macro}_$macros.lib
}
if {$design eq "mrc_top"} {
  read_liberty $::env(ABSTRACT_PART_LIB)
}
read_db $::env(ABSTRACT_DB)

# layout views
if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  # antenna diodes stay in, so that every node of the parasitics has its pin
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
    $::env(ABSTRACT_NETLIST)
  puts "ABSTRACT DONE $design $view"
  exit
}

# constraints as signed off, with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
source $platform/setRC.tcl
read_spef $::env(ABSTRACT_SPEF)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# scan controls as the mode holds them
report_constant [get_ports {scan_en test_mode}]

if {$view eq "sdc"} {
  write_sdc -no_timestamp $::env(ABSTRACT_WRITE_SDC)
} else {
  # The model holds the clock latency inside the block, not a source latency.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $::env(ABSTRACT_LIB)
}
puts "ABSTRACT DONE $design $view $corner"
