set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count 6

# slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Scan flops, the lockup latch and delay cells are added by the layout flow, never by synthesis.
# The clock gate is instantiated by its wrapper and stays usable.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# registers pair by name with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set sources [split $::env(SYNTH_SOURCES)]
set options {}
foreach parameter [split [string trim $::env(SYNTH_PARAMETERS)]] {
  if {$parameter ne ""} { lappend options -parameter $parameter }
}
read_rtl -top $::env(SYNTH_TOP) {*}$options {*}$sources
link_design $::env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize
report_results
report_cell_usage
write_netlist $::env(SYNTH_NETLIST)
