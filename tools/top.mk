# programs that build the top: gatesyn for synthesis, laypnr for the layout steps
TOP_PNR_EXE := $(shell command -v laypnr)

# laypnr's tree builder balances the top's registers against the partitions' insertion delay from
# their views, within a skew limit, and gives its wider rule only to half the levels, so that the
# nets into the partitions' clock pins keep to the tracks of the pin clusters. The flags repeat the
# cluster size that the cells' fanout limit of 8 needs. Its distance between tree cells is a
# longest distance, which at 100 um (taken as 151) gave 41 levels and 4.6 ns of insertion along the
# strip; at 1200 um with a sg13g2_buf_16 root the tree has 15 levels and 3.0 ns. After detailed
# routing, laypnr evens out the tree and repairs timing on extracted wires.
TOP_CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 1200 -repair_clock_nets -max_skew 0.1 -apply_ndr half \
  -root_buf sg13g2_buf_16
TOP_FLOW_TOOL = OPENROAD_EXE=$(TOP_PNR_EXE) CTS_ARGS="$(TOP_CTS_ARGS)" POST_DETAIL_ROUTE_TCL=$(abspath tools/top_route_repair.tcl) \
  PRE_FLOORPLAN_TCL=$(abspath tools/top_opt_config.tcl)

# the partition stays an instance, timed by its abstract's slow view
define top_synthesize
	mkdir -p $(TOP_RESULTS) $(TOP_LOGS) $(TOP_REPORTS)
	rm -rf $(TOP_RESULTS)/synth_stages
	SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SYNTH_SDC) SYNTH_NETLIST=$(TOP_RESULTS)/1_2_yosys.v \
	  SYNTH_STAGES=$(TOP_RESULTS)/synth_stages SYNTH_THREADS=$(TOP_THREADS) \
	  gatesyn tools/top_synth.tcl > $(TOP_LOGS)/1_1_synth.log 2>&1 || { tail -30 $(TOP_LOGS)/1_1_synth.log; exit 1; }
	grep -E 'FLOW-04[0-9]' $(TOP_LOGS)/1_1_synth.log || true
endef

# a DEF of a saved database, which only the layout program reads
define top_write_def
	DEF_FROM=$(1) DEF_TO=$(2) $(TOP_PNR_EXE) -exit -no_init -threads $(TOP_THREADS) $(TOP_DIR)/write_def.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef
