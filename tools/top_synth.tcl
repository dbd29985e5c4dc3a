set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(SYNTH_THREADS)

# slow corner, macros last: the reciprocal tables, then the partition's abstract
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(PART_VIEWS)/mrc_part_slow.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# scan flops, lockup latches and delay cells come from the layout flow
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# registers pair by name with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design, with the hardened partition as an instance of its abstract
read_rtl -top mrc_top -blackbox mrc_part {*}[split $::env(SYNTH_SOURCES)]
link_design mrc_top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The adders of the partial sums and power partials came out as ripple chains of 30 cells, which no
# repair after routing can rebuild, so the top is built at high effort for speed; it takes about a
# minute and the band has room for the area.
synthesize -effort high -goal speed -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage
write_netlist $::env(SYNTH_NETLIST)
