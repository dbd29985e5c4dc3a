export DESIGN_NAME = mrc_part
export DESIGN_NICKNAME = mrc_part
export PLATFORM = ihp-sg13g2

PART_FLOW := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PART_ROOT := $(abspath $(PART_FLOW)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PART_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PART_ROOT)/build/mrc_part/synth/mrc_part.v
export SDC_FILE = $(PART_ROOT)/constraints/mrc_part.func.sdc
# The flow unsets SDC_FILE after placement, so the clock tree hook reads PART_SDC.
export PART_SDC = $(SDC_FILE)
export SDC_SCAN_FREE = 1

# macros at both corners
export ADDITIONAL_LEFS = $(foreach m,$(PART_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(PART_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(PART_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach m,$(PART_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(TYP_LIB_FILES)
export ADDITIONAL_GDS = $(foreach m,$(PART_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# estimates with the technology LEF's cut resistance
export LAYER_PARASITICS_FILE = $(PART_ROOT)/flow/layer_rc.tcl

# floorplan
# The width gives 62% utilization with the scan flops in and is a multiple of
# the 0.48 um site; the height follows the strip.
PART_WIDTH ?= 1270.56
export DIE_AREA = 0 0 $(PART_WIDTH) 1100
export CORE_AREA = 1.92 3.78 $(shell echo "$(PART_WIDTH) - 1.92" | bc) 1096.2
export MAKE_TRACKS = $(PART_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(PART_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PART_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(PART_FLOW)/pins.tcl
export TAPCELL_TCL = $(PART_FLOW)/rows.tcl
export PDN_TCL = $(PART_FLOW)/grid.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
# Port buffers stay as placed by later repairs, and the smallest buffer drove the top's wire from
# pwr_data with a 0.68 ns edge, so every port gets the SDC's driving cell.
export BUFFER_PORTS_ARGS = -buffer_cell sg13g2_buf_4
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PART_FLOW)/detail_place.tcl
export SCAN_CHAINS = 8

# clock tree
export PRE_CTS_TCL = $(PART_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(PART_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export HOLD_SLACK_MARGIN = 0.1
# Sign-off times the slow corner with 12% more wire capacitance than the
# flow's extraction, which took a lane product path from 0.10 ns to -0.03 ns.
export SETUP_SLACK_MARGIN = 0.15

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# reports and threads
export SKIP_REPORT_METRICS = 1
export NUM_CORES = 6
