TOP_DIR ?= flow/mrc_top
export TOP_HOME := $(CURDIR)
TOP_WORK ?= build/mrc_top
TOP_THREADS ?= 4
TOP_RTL ?= $(sort $(wildcard rtl/*.v))
TOP_SDC ?= $(TOP_DIR)/flow.sdc
TOP_SYNTH_SDC ?= constraints/mrc_top.func.sdc
export PART_VIEWS ?= $(abspath build/mrc_part/abstract)
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mrc_top/base
TOP_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/mrc_top/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/mrc_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

include tools/top.mk
include tools/equiv.mk

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_DIR)/config.mk) WORK_HOME=$(abspath $(TOP_WORK)) \
  SDC_FILE=$(abspath $(TOP_SDC)) NUM_CORES=$(TOP_THREADS) $(TOP_FLOW_TOOL)

# a stage is redone only when the sum of its inputs' contents changes
define top_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE synth-top floorplan-top place-top cts-top route-top final-top
FORCE:

synth-top: $(TOP_RESULTS)/1_synth.odb
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb
cts-top: $(TOP_RESULTS)/4_cts.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_RESULTS)/6_final.def

# synthesis
$(TOP_STAMPS)/synth.sum: $(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SDC) $(PART_VIEWS)/mrc_part_slow.lib tools/top.mk tools/top_synth.tcl FORCE
	$(top_sum)

$(TOP_RESULTS)/1_synth.sdc: $(TOP_RESULTS)/1_synth.odb
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sum
	$(top_synthesize)
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

# floorplan, pins, scan flops, grid
TOP_FLOORPLAN_INPUTS = $(TOP_DIR)/config.mk $(TOP_DIR)/tracks.tcl $(TOP_DIR)/fastroute.tcl \
  $(TOP_DIR)/floorplan.tcl $(TOP_DIR)/pins.tcl $(TOP_DIR)/scan_swap.tcl $(TOP_DIR)/grid.tcl $(TOP_DIR)/grid_done.tcl $(TOP_DIR)/rows.tcl \
  $(PART_VIEWS)/mrc_part.lef flow/layer_rc.tcl

$(TOP_STAMPS)/floorplan.sum: $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_FLOORPLAN_INPUTS) tools/top.mk \
  tools/top_opt_config.tcl FORCE
	$(top_sum)

$(TOP_RESULTS)/2_floorplan.sdc: $(TOP_RESULTS)/2_floorplan.odb
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	$(TOP_ORFS) do-floorplan

# placement and scan stitching
$(TOP_STAMPS)/place.sum: $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_DIR)/config.mk $(TOP_DIR)/scan_stitch.tcl $(TOP_DIR)/place_repair.tcl FORCE
	$(top_sum)

$(TOP_RESULTS)/3_place.sdc: $(TOP_RESULTS)/3_place.odb
$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sum
	$(TOP_ORFS) do-place

# clock tree and repair
$(TOP_STAMPS)/cts.sum: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_SDC) $(TOP_DIR)/config.mk $(TOP_DIR)/cts.tcl tools/top.mk FORCE
	$(top_sum)

$(TOP_RESULTS)/4_cts.sdc: $(TOP_RESULTS)/4_cts.odb
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sum
	$(TOP_ORFS) do-cts

# routing
$(TOP_STAMPS)/route.sum: $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_DIR)/config.mk $(TOP_DIR)/fastroute.tcl $(TOP_DIR)/antennas.tcl tools/top.mk tools/top_route_repair.tcl FORCE
	$(top_sum)

$(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.sum
	$(TOP_ORFS) do-route

# ECO rounds on the routed database, each timed with the parasitics of sign-off's extraction, whose
# result takes the place of the routed database for the final stage
# A second round took the worst setup from +0.013 to -0.173 ns on the sum registers, whose wires the
# incremental route drew anew, so one round is made.
TOP_ECO_ROUNDS ?= 1
# parasitics at each corner of a saved database: $(call top_extract,database,folder)
define top_extract
	mkdir -p $(2)
	$(call top_write_def,$(1),$(2)/layout.def)
	$(call extract_level,$(2)/layout.def,$(2),$(EXTRACT_TOP_LEFS))
	python3 scripts/spef_opens.py $(2)/slow.spef > $(2)/opens.txt
endef

$(TOP_STAMPS)/eco.sum: $(TOP_RESULTS)/5_3_fillcell.odb constraints/mrc_top.func.sdc $(TOP_DIR)/eco.sdc $(TOP_DIR)/config.mk $(TOP_DIR)/eco.tcl $(TOP_DIR)/top.mk \
  scripts/extract.tcl scripts/spef_opens.py FORCE
	$(top_sum)

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_STAMPS)/eco.sum
	cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_4_eco_0.odb
	for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	  $(MAKE) --no-print-directory top-eco-step FROM=$$((2 * round - 2)) TO=$$((2 * round - 1)) CORNER=slow || exit 1; \
	  $(MAKE) --no-print-directory top-eco-step FROM=$$((2 * round - 1)) TO=$$((2 * round)) CORNER=fast || exit 1; \
	done
	cp $(TOP_RESULTS)/5_4_eco_$$((2 * $(TOP_ECO_ROUNDS))).odb $@
	cp $@ $(TOP_RESULTS)/5_route.odb
	cp $(TOP_REPORTS)/5_4_eco_$$((2 * $(TOP_ECO_ROUNDS)))_drc.rpt $(TOP_REPORTS)/5_route_drc.rpt

.PHONY: eco-top top-eco-step
eco-top: $(TOP_RESULTS)/5_4_eco.odb

top-eco-step:
	$(call top_extract,$(TOP_RESULTS)/5_4_eco_$(FROM).odb,$(TOP_RESULTS)/eco_$(FROM))
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_DIR)/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_$(TO) CORNERS=$(CORNER) \
	  ECO_FROM=5_4_eco_$(FROM) ECO_TO=5_4_eco_$(TO) ECO_SDC=$(abspath $(TOP_DIR)/eco.sdc) \
	  ECO_SPEF_DIR=$(abspath $(TOP_RESULTS)/eco_$(FROM)) ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.03 > /dev/null
	sed -n '/^== eco/,/^worst slack min/p' $(TOP_LOGS)/5_4_eco_$(TO).log

# final database, GDS and DEF
$(TOP_STAMPS)/final.sum: $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.sdc $(TOP_DIR)/config.mk FORCE
	$(top_sum)

$(TOP_RESULTS)/6_final.def: $(TOP_STAMPS)/final.sum
	$(TOP_ORFS) do-final do-gds
	$(call top_write_def,$(TOP_RESULTS)/6_final.odb,$@)

# placed DEF for the early sign-off run and the floorplan check
$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_place.odb
	$(call top_write_def,$<,$@)

# floorplan and scan targets on the placed design; the bad settings must fail
TOP_CHECK_LEFS = $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(TOP_SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef $(PART_VIEWS)/mrc_part.lef
TOP_CHECK = CHECK_LEFS="$(TOP_CHECK_LEFS)" openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: check-floorplan-top check-floorplan-bad
check-floorplan-top: $(TOP_RESULTS)/3_place.def
	CHECK_DEF=$< CHECK_CONFIG=$(TOP_DIR)/config.mk $(TOP_CHECK) > $(TOP_REPORTS)/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|^floorplan check|rror' $(TOP_REPORTS)/check_floorplan.txt; test $$status -eq 0

check-floorplan-bad: $(TOP_RESULTS)/3_place.def
	CHECK_DEF=$< CHECK_CONFIG=tests/cases/floorplan_bad.mk $(TOP_CHECK) > $(TOP_REPORTS)/check_floorplan_bad.txt 2>&1; \
	  status=$$?; grep -E '^FAIL|^floorplan check' $(TOP_REPORTS)/check_floorplan_bad.txt; \
	  test $$status -ne 0 && grep -q '^FAIL  channel_setting' $(TOP_REPORTS)/check_floorplan_bad.txt \
	    && grep -q '^FAIL  routing_layers' $(TOP_REPORTS)/check_floorplan_bad.txt

# timing of the placed design at both corners
.PHONY: timing-place-top timing-final-top
timing-place-top: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_DIR)/report_timing.tcl) RUN_LOG_NAME_STEM=3_timing \
	  REPORT_STEP=3_place > /dev/null
	sed -n '/^== worst/,/^== paths/p' $(TOP_LOGS)/3_timing.log

# timing of the finished design at both corners, in each mode of the sign-off constraints
timing-final-top: $(TOP_RESULTS)/6_final.def
	for mode in func shift; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_DIR)/report_timing.tcl) RUN_LOG_NAME_STEM=6_timing_$$mode \
	    REPORT_STEP=6_final REPORT_MODE_SDC=$(abspath constraints/mrc_top.$$mode.sdc) > /dev/null || exit 1; \
	  echo "== mode $$mode"; sed -n '/^== worst/,/^== paths/p' $(TOP_LOGS)/6_timing_$$mode.log; \
	done

# equivalence of the last netlist that the flow reached with the RTL
TOP_LAST_DB = $(lastword $(wildcard $(addprefix $(TOP_RESULTS)/,2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
TOP_EQUIV_LIBS = $(shell realpath -m $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(TOP_SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib $(PART_VIEWS)/mrc_part_slow.lib)

.PHONY: equiv-top
equiv-top:
	@test -n "$(TOP_LAST_DB)" || { echo "equiv-top: no database of the top"; exit 1; }
	@echo "equiv-top: $(TOP_LAST_DB)"
	$(call equiv_check,mrc_top,$(shell realpath -m $(TOP_WORK)/equiv),$(shell realpath -m $(TOP_LAST_DB)),$(abspath $(TOP_RTL)),mrc_part,$(TOP_EQUIV_LIBS),$(shell realpath -m $(TOP_RESULTS)/synth_stages))

# flow checks on the last step that each level reached
TOP_LAST_STEP = $(basename $(notdir $(TOP_LAST_DB)))
PART_RESULTS ?= build/mrc_part/results
PART_LAST_DB = $(lastword $(wildcard $(addprefix $(PART_RESULTS)/,2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))

.PHONY: checks-top checks-part
checks-top:
	@test -n "$(TOP_LAST_STEP)" || { echo "checks-top: no database of the top"; exit 1; }
	$(if $(filter 6_final,$(TOP_LAST_STEP)),$(MAKE) --no-print-directory extract-top)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_DIR)/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks \
	  CHECK_STEP=$(TOP_LAST_STEP) CHECK_SDC=$(abspath $(TOP_SDC)) CHECK_DRC=$(abspath $(TOP_REPORTS)/5_route_drc.rpt) \
	  $(if $(filter 6_final,$(TOP_LAST_STEP)),CHECK_SPEF_DIR=$(abspath $(EXTRACT_TOP_DIR)))

checks-part:
	@test -n "$(PART_LAST_DB)" || { echo "checks-part: no database of the partition"; exit 1; }
	$(if $(filter 6_final,$(basename $(notdir $(PART_LAST_DB)))),$(MAKE) --no-print-directory extract-part)
	$(PART_ORFS) run RUN_SCRIPT=$(abspath $(TOP_DIR)/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks SDC_SCAN_FREE=1 \
	  CHECK_STEP=$(basename $(notdir $(PART_LAST_DB))) CHECK_SDC=$(abspath constraints/mrc_part.func.sdc) \
	  CHECK_DRC=$(abspath build/mrc_part/reports/5_route_drc.rpt) \
	  $(if $(filter 6_final,$(basename $(notdir $(PART_LAST_DB)))),CHECK_SPEF_DIR=$(abspath $(EXTRACT_PART_DIR)))

# equivalence of the partition's last netlist with its RTL
PART_EQUIV_LIBS = $(shell realpath -m $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(TOP_SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(TOP_SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: equiv-part
equiv-part:
	@test -n "$(PART_LAST_DB)" || { echo "equiv-part: no database of the partition"; exit 1; }
	@echo "equiv-part: $(PART_LAST_DB)"
	$(call equiv_check,mrc_part,$(shell realpath -m $(TOP_WORK)/equiv_part),$(shell realpath -m $(PART_LAST_DB)),$(abspath $(TOP_RTL)),,$(PART_EQUIV_LIBS),)

# early sign-off of each level on its placed design, else on its synthesized netlist
PART_EARLY = $(if $(wildcard $(PART_RESULTS)/3_place.odb),$(TOP_WORK)/part_3_place.def,build/mrc_part/synth/mrc_part.v)
TOP_EARLY_OUT ?= build/ci

$(TOP_WORK)/part_3_place.def: $(PART_RESULTS)/3_place.odb
	mkdir -p $(@D)
	$(call top_write_def,$<,$@)

.PHONY: early-top early-part
early-top: $(TOP_RESULTS)/3_place.def
	signoff run signoff/mrc_top.toml --early $< --out $(TOP_EARLY_OUT)/early_top

early-part: $(PART_EARLY)
	signoff run signoff/mrc_part.toml --early $< --out $(TOP_EARLY_OUT)/early_part

# continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	scripts/ci.sh
