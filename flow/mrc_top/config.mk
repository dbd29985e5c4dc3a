export PLATFORM = ihp-sg13g2
export DESIGN_NAME = mrc_top
export DESIGN_NICKNAME = mrc_top

export TOP_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export TOP_FLOW := $(TOP_HOME)/flow/mrc_top
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PART_VIEWS ?= $(TOP_HOME)/build/mrc_part/abstract

# design
export VERILOG_FILES = $(sort $(wildcard $(TOP_HOME)/rtl/*.v))
export SDC_FILE ?= $(TOP_FLOW)/flow.sdc
export TOP_SDC := $(SDC_FILE)
export SDC_SCAN_FREE = 1

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
                         $(PART_VIEWS)/mrc_part.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
                        $(PART_VIEWS)/mrc_part_slow.lib
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(PART_VIEWS)/mrc_part_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export PART_GDS ?= $(TOP_HOME)/build/mrc_part/results/6_final.gds
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds $(PART_GDS)
export LOAD_ADDITIONAL_FILES = 0

# estimates with the technology LEF's cut resistance
export LAYER_PARASITICS_FILE = $(TOP_HOME)/flow/layer_rc.tcl

# floorplan: four partitions in a row along the north edge above the top's band
PART_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PART_VIEWS)/mrc_part.lef 2>/dev/null)
export PART_WIDTH = $(word 1,$(PART_SIZE))
export PART_HEIGHT = $(word 2,$(PART_SIZE))
export TOP_CHANNEL = 30.24
# The rows keep two Metal1 pitches inside the north and south edges, so that the outer rails and
# the via stacks on them stay within the outline. On rows from the edge, the stacks and the
# TopMetal1 straps over them reached 0.63 um past it. The band and the north margin each grow by
# about the inset, so that the rails next to the partitions keep a row's distance from them, since
# the grid put no vias on rails 2.94 um and 0.82 um from the partitions' edges.
export TOP_ROW_INSET = 0.84
export TOP_BAND = 167.16
export TOP_NORTH_MARGIN = 12.16
export TOP_WIDTH := $(shell awk 'BEGIN { w = 4 * $(PART_WIDTH) + 3 * $(TOP_CHANNEL); n = int(w / 0.48); if (n * 0.48 < w - 1e-6) n++; printf "%.2f", n * 0.48 }')
export TOP_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(TOP_BAND) + $(PART_HEIGHT) + $(TOP_NORTH_MARGIN) }')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 0 $(TOP_ROW_INSET) $(TOP_WIDTH) $(shell awk 'BEGIN { printf "%.2f", $(TOP_HEIGHT) - $(TOP_ROW_INSET) }')
export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export PDN_TCL = $(TOP_FLOW)/grid.tcl
export POST_PDN_TCL = $(TOP_FLOW)/grid_done.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
# Port buffers stay as placed by later repairs, and the smallest buffer took 0.49 ns to drive
# cfg_data into the band, so every port gets the SDC's driving cell.
export BUFFER_PORTS_ARGS = -buffer_cell sg13g2_buf_4
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# clock tree and repair
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.1
# Sign-off takes 12% more wire capacitance at the slow corner than the flow's extraction, which
# weighs most on the long wires along the band, so repairs keep a margin.
export SETUP_SLACK_MARGIN = 0.15
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# routing
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/antennas.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
