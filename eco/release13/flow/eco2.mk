# Release 1.2: a functional ECO on the finished partition and strip of release 1.1. The RTL and bench
# changes are the patches of release 1.1 and those of release 1.2 in eco/, applied in that order to a
# copy of the sources. The partition's change is its new netlist taken on by its final database of
# release 1.1; the strip's is a gate on the combiner's read issue, inserted on its final database of
# release 1.1. Both then run their level's timing rounds, finish and GDS.
ECO2 = build/eco2
ECO2_SOURCES = $(ECO2)/src
ECO2_PART = $(ECO2)/mrc_part
ECO2_START = $(ECO2)/start
ECO2_PATCHES = $(ECO1_PATCHES) eco/mrc_power_fix.patch eco/bench2.patch
ECO2_PART_SOURCES = $(PART_SOURCES:rtl/%=$(ECO2_SOURCES)/rtl/%)
ECO2_TOP = $(ECO2)/mrc_top
ECO2_TOP_RESULTS = $(ECO2_TOP)/results/ihp-sg13g2/mrc_top/base

# a stage of the ECO, redone when the content of its inputs differs from its last run:
# $(call eco2_stage,name,input files,commands)
define eco2_stage
	@mkdir -p $(ECO2)/hash
	@$(if $(DRY_RUN),echo "eco2 $(1): $(3)"; exit 0;) sum=$$( (echo $(2) '$(strip $(3))'; cat $(2)) | sha256sum | cut -c1-64); \
	if [ "$$sum" = "$$(cat $(ECO2)/hash/$(1) 2>/dev/null)" ]; then \
	  echo "eco2 $(1): inputs unchanged"; \
	else \
	  rm -f $(ECO2)/hash/$(1) && $(3) && echo $$sum > $(ECO2)/hash/$(1); \
	fi
endef

ECO2_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(PART_FLOW)/config.mk \
  RESULTS_DIR=$(CURDIR)/$(ECO2_PART)/results LOG_DIR=$(CURDIR)/$(ECO2_PART)/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO2_PART)/reports OBJECTS_DIR=$(CURDIR)/$(ECO2_PART)/objects PART_WIDTH=$(PART_WIDTH)

.PHONY: eco2 eco2-sources eco2-part-sources eco2-synth eco2-netlist eco2-start eco2-edit eco2-timing eco2-final \
  eco2-abstract eco2-top eco2-top-synth eco2-top-start eco2-top-edit eco2-top-timing eco2-top-final
eco2: eco2-abstract eco2-top

# patched copy of the sources, with the bench cases generated again from the patched generator
eco2-sources:
	$(call eco2_stage,sources,$(ECO2_PATCHES) $(ECO1_COPIED),$(MAKE) --no-print-directory eco2-part-sources)

eco2-part-sources:
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)/tests
	cp -a rtl tb model $(ECO2_SOURCES)/
	cp -a tests/cases $(ECO2_SOURCES)/tests/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SOURCES) < $$patch || exit 1; done
	cd $(ECO2_SOURCES) && python3 model/gen_cases.py > /dev/null
	cd $(ECO2_SOURCES) && for file in $(patsubst tests/cases/%,%,$(filter tests/cases/%,$(ECO1_COPIED))); do \
	  cmp -s tests/cases/$$file $(CURDIR)/tests/cases/$$file || echo "eco2: bench case file $$file generated anew"; \
	done

# the patched RTL, synthesized as release 1.0's, then given release 1.1's scan chains
eco2-synth: eco2-sources
	$(call eco2_stage,synth,$(ECO2_PART_SOURCES) $(SYNTH_SCRIPT) $(PART_SDC) tools/tools.mk,\
	  $(MAKE) --no-print-directory eco2-part-netlist)

.PHONY: eco2-part-netlist
eco2-part-netlist:
	$(call synthesize,mrc_part,$(ECO2_PART_SOURCES),$(PART_SDC),$(ECO2_PART)/synth/mrc_part.v,)

eco2-netlist: eco2-synth eco2-start
	$(call eco2_stage,netlist,$(ECO2_PART)/synth/mrc_part.v $(ECO2_START)/mrc_part.v scripts/eco_scan_netlist.py,\
	  python3 scripts/eco_scan_netlist.py $(ECO2_START)/mrc_part.v $(ECO2_PART)/synth/mrc_part.v \
	    $(ECO2_PART)/synth/mrc_part_scan.v $(ECO2_PART)/synth/scan_report.txt eco2_)

# release 1.1's final layouts, the start of the ECO and of its frozen checks
eco2-start: eco1
	mkdir -p $(ECO2_START) $(ECO2_PART)/results
	cmp -s $(ECO1_PART)/results/6_final.def $(ECO2_START)/mrc_part.def || cp $(ECO1_PART)/results/6_final.def $(ECO2_START)/mrc_part.def
	cmp -s $(ECO1_PART)/results/6_final.v $(ECO2_START)/mrc_part.v || cp $(ECO1_PART)/results/6_final.v $(ECO2_START)/mrc_part.v
	cmp -s $(ECO1_TOP_RESULTS)/6_final.def $(ECO2_START)/mrc_top.def || cp $(ECO1_TOP_RESULTS)/6_final.def $(ECO2_START)/mrc_top.def
	cmp -s $(ECO1_TOP_RESULTS)/6_final.v $(ECO2_START)/mrc_top.v || cp $(ECO1_TOP_RESULTS)/6_final.v $(ECO2_START)/mrc_top.v
	for file in odb sdc; do \
	  cmp -s $(ECO1_PART)/results/6_final.$$file $(ECO2_PART)/results/6_0_release.$$file \
	    || cp $(ECO1_PART)/results/6_final.$$file $(ECO2_PART)/results/6_0_release.$$file; \
	done
	cmp -s $(ECO1_PART)/results/1_2_yosys.sdc $(ECO2_PART)/results/1_2_yosys.sdc \
	  || cp $(ECO1_PART)/results/1_2_yosys.sdc $(ECO2_PART)/results/1_2_yosys.sdc

# the netlist change, placed and routed with every cell of release 1.1 in its place
eco2-edit: eco2-netlist
	$(call eco2_stage,edit,$(ECO2_PART)/results/6_0_release.odb $(ECO2_PART)/synth/mrc_part_scan.v $(PART_SETTINGS) \
	  $(PART_FLOW)/eco2.tcl tools/eco_netlist.tcl,\
	  $(ECO2_ORFS) run RUN_SCRIPT=$(abspath $(PART_FLOW)/eco2.tcl) RUN_LOG_NAME_STEM=6_1_eco2 CORNERS=slow \
	    ECO_FROM=6_0_release ECO_TO=6_1_eco2 ECO_NETLIST=$(abspath $(ECO2_PART)/synth/mrc_part_scan.v) \
	    ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) > /dev/null \
	  && grep '^eco2:' $(ECO2_PART)/logs/6_1_eco2.log)

# release 1.0's timing rounds on the per-corner extraction, which start from the routed change
eco2-timing: eco2-edit
	$(call eco2_stage,timing,$(ECO2_PART)/results/6_1_eco2.odb $(PART_SETTINGS) $(PART_FLOW)/eco.tcl scripts/extract.tcl scripts/spef_opens.py,\
	  cp $(ECO2_PART)/results/6_1_eco2.odb $(ECO2_PART)/results/5_3_fillcell.odb \
	  && cp $(ECO2_PART)/results/6_0_release.sdc $(ECO2_PART)/results/5_route.sdc \
	  && $(MAKE) --no-print-directory part-eco PART=$(ECO2_PART))

# finish and GDS as in release 1.0
eco2-final: eco2-timing
	$(call eco2_stage,final,$(ECO2_PART)/results/5_route.odb $(PART_SETTINGS),\
	  $(ECO2_ORFS) do-final do-gds)

# the partition's views for the top, from the ECO's final database
eco2-abstract: eco2-final eco2-synth
	$(call eco2_stage,abstract,$(ECO2_PART)/results/6_final.odb $(PART_SDC) $(PART_FLOW)/abstract.tcl scripts/extract.tcl,\
	  $(MAKE) --no-print-directory part-abstract PART=$(ECO2_PART) ABSTRACT_STAGE=6_final)

# The strip: release 1.1's final database takes the gate on the read issue, then runs release 1.0's
# timing rounds, finish and GDS, with the partition's views and GDS of release 1.2.
ECO2_TOP_VARS = TOP_WORK=$(ECO2_TOP) TOP_RTL="$(sort $(wildcard $(ECO2_SOURCES)/rtl/*.v))" \
  PART_VIEWS=$(abspath $(ECO2_PART)/abstract) PART_GDS=$(abspath $(ECO2_PART)/results/6_final.gds) \
  EXTRACT_PART_VIEWS=$(ECO2_PART)/abstract

eco2-top: eco2-top-final eco2-top-synth

# the patched top, synthesized as release 1.0's, for sign-off and the equivalence check; synthesis times
# the partition by its slow view, so the partition's ECO comes first
eco2-top-synth: eco2-sources eco2-abstract
	$(call eco2_stage,top-synth,$(ECO2_SOURCES)/rtl/mrc_top.v $(ECO2_PART_SOURCES) tools/top_synth.tcl $(TOP_SYNTH_SDC) \
	  $(ECO2_PART)/abstract/mrc_part_slow.lib,\
	  $(MAKE) --no-print-directory eco2-top-netlist $(ECO2_TOP_VARS))

.PHONY: eco2-top-netlist
eco2-top-netlist:
	$(top_synthesize)

eco2-top-start: eco2-start
	mkdir -p $(ECO2_TOP_RESULTS)
	for file in odb sdc; do \
	  cmp -s $(ECO1_TOP_RESULTS)/6_final.$$file $(ECO2_TOP_RESULTS)/6_0_release.$$file \
	    || cp $(ECO1_TOP_RESULTS)/6_final.$$file $(ECO2_TOP_RESULTS)/6_0_release.$$file; \
	done
	cmp -s $(ECO1_TOP_RESULTS)/1_2_yosys.sdc $(ECO2_TOP_RESULTS)/1_2_yosys.sdc \
	  || cp $(ECO1_TOP_RESULTS)/1_2_yosys.sdc $(ECO2_TOP_RESULTS)/1_2_yosys.sdc

eco2-top-edit: eco2-top-start eco2-abstract
	$(call eco2_stage,top-edit,$(ECO2_TOP_RESULTS)/6_0_release.odb $(ECO2_PART)/abstract/mrc_part.lef \
	  $(ECO2_PART)/abstract/mrc_part_slow.lib $(ECO2_PART)/abstract/mrc_part_fast.lib flow/mrc_top/config.mk \
	  flow/mrc_top/eco2.tcl,\
	  $(MAKE) --no-print-directory eco2-top-edit-run $(ECO2_TOP_VARS))

.PHONY: eco2-top-edit-run eco2-top-rounds
eco2-top-edit-run:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/mrc_top/eco2.tcl) RUN_LOG_NAME_STEM=6_1_eco2 \
	  ECO_FROM=6_0_release ECO_TO=6_1_eco2 > /dev/null
	grep '^eco2:' $(TOP_LOGS)/6_1_eco2.log

# the strip's timing rounds of release 1.0, on the partition's views of release 1.2
eco2-top-timing: eco2-top-edit
	$(call eco2_stage,top-timing,$(ECO2_TOP_RESULTS)/6_1_eco2.odb $(ECO2_PART)/abstract/mrc_part_slow.lib \
	  $(ECO2_PART)/abstract/mrc_part_fast.lib constraints/mrc_top.func.sdc flow/mrc_top/config.mk flow/mrc_top/eco.tcl \
	  scripts/extract.tcl scripts/spef_opens.py,\
	  $(MAKE) --no-print-directory eco2-top-rounds $(ECO2_TOP_VARS))

eco2-top-rounds:
	cp $(TOP_RESULTS)/6_1_eco2.odb $(TOP_RESULTS)/5_4_eco_0.odb
	cp $(TOP_RESULTS)/6_0_release.sdc $(TOP_RESULTS)/5_route.sdc
	for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	  $(MAKE) --no-print-directory top-eco-step $(ECO2_TOP_VARS) FROM=$$((2 * round - 2)) TO=$$((2 * round - 1)) CORNER=slow || exit 1; \
	  $(MAKE) --no-print-directory top-eco-step $(ECO2_TOP_VARS) FROM=$$((2 * round - 1)) TO=$$((2 * round)) CORNER=fast || exit 1; \
	done
	cp $(TOP_RESULTS)/5_4_eco_$$((2 * $(TOP_ECO_ROUNDS))).odb $(TOP_RESULTS)/5_4_eco.odb
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_REPORTS)/5_4_eco_$$((2 * $(TOP_ECO_ROUNDS)))_drc.rpt $(TOP_REPORTS)/5_route_drc.rpt

# finish, GDS with the partition of release 1.2, and the final DEF
eco2-top-final: eco2-top-timing
	$(call eco2_stage,top-final,$(ECO2_TOP_RESULTS)/5_route.odb $(ECO2_PART)/results/6_final.gds flow/mrc_top/config.mk,\
	  $(MAKE) --no-print-directory eco2-top-finish $(ECO2_TOP_VARS))

.PHONY: eco2-top-finish
eco2-top-finish:
	$(TOP_ORFS) do-final do-gds
	$(call top_write_def,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.def)

# The ECO's final netlists against the RTL of release 1.2, and release 1.1's, which must be found
# different, for both levels.
.PHONY: eco2-equiv-part eco2-equiv-bad eco2-equiv-top eco2-equiv-top-bad eco2-equiv-part-run eco2-equiv-top-run
eco2-equiv-part: eco2-sources
	$(MAKE) --no-print-directory eco2-equiv-part-run ECO2_EQUIV_DIR=$(ECO2)/equiv_part ECO2_EQUIV_DB=$(ECO2_PART)/results/6_final.odb

eco2-equiv-bad: eco2-sources
	! $(MAKE) --no-print-directory eco2-equiv-part-run ECO2_EQUIV_DIR=$(ECO2)/equiv_bad ECO2_EQUIV_DB=$(ECO2_PART)/results/6_0_release.odb
	grep -q '$(EQUIV_DIFFERENT)' $(ECO2)/equiv_bad/run.log

eco2-equiv-part-run:
	$(call equiv_check,mrc_part,$(shell realpath -m $(ECO2_EQUIV_DIR)),$(shell realpath -m $(ECO2_EQUIV_DB)),$(abspath $(sort $(wildcard $(ECO2_SOURCES)/rtl/*.v))),,$(PART_EQUIV_LIBS),)

ECO2_TOP_EQUIV_LIBS = $(shell realpath -m $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(TOP_SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib $(ECO2_PART)/abstract/mrc_part_slow.lib)

eco2-equiv-top: eco2-sources eco2-top-synth
	$(MAKE) --no-print-directory eco2-equiv-top-run ECO2_EQUIV_DIR=$(ECO2)/equiv_top ECO2_EQUIV_DB=$(ECO2_TOP_RESULTS)/6_final.odb

eco2-equiv-top-bad: eco2-sources eco2-top-synth
	! $(MAKE) --no-print-directory eco2-equiv-top-run ECO2_EQUIV_DIR=$(ECO2)/equiv_top_bad ECO2_EQUIV_DB=$(ECO2_TOP_RESULTS)/6_0_release.odb
	grep -q '$(EQUIV_DIFFERENT)' $(ECO2)/equiv_top_bad/run.log

eco2-equiv-top-run:
	$(call equiv_check,mrc_top,$(shell realpath -m $(ECO2_EQUIV_DIR)),$(shell realpath -m $(ECO2_EQUIV_DB)),$(abspath $(sort $(wildcard $(ECO2_SOURCES)/rtl/*.v))),mrc_part,$(ECO2_TOP_EQUIV_LIBS),$(shell realpath -m $(ECO2_TOP_RESULTS)/synth_stages))

# the project's own checks on the ECO's layouts, with release 1.0's logs of the stages that the ECO
# left as they were, and the partition's chain lengths from the ECO's netlist
ECO2_CHECKS = CHECK_OUT=$(ECO2)/checks CHECK_PART=$(ECO2_PART) CHECK_PART_LOGS=$(PART)/logs \
  CHECK_PART_SCAN_LOG=$(ECO2_PART)/synth/scan_report.txt \
  CHECK_TOP_RESULTS=$(ECO2_TOP_RESULTS) CHECK_TOP_LOGS=$(TOP_LOGS) \
  CHECK_PART_FLOORPLAN=$(PART_RESULTS)/2_floorplan.odb CHECK_PART_PLACED=$(PART_RESULTS)/3_place.odb \
  CHECK_IR_PART=build/signoff/mrc_part_eco2/ir CHECK_IR_TOP=build/signoff/mrc_top_eco2/ir \
  CHECK_PART_LEF=$(ECO2_PART)/abstract/mrc_part.lef CHECK_RTL_DIR=$(ECO2_SOURCES)/rtl \
  CHECK_BENCH=$(ECO2_SOURCES)/tb/mrc_tb.sv \
  EXTRACT_PART_DIR=$(ECO2)/spef/mrc_part EXTRACT_TOP_DIR=$(ECO2)/spef/mrc_top

.PHONY: checks-own-eco2 antenna-strict-eco2 clock-arrivals-eco2
checks-own-eco2:
	$(MAKE) --no-print-directory --keep-going checks-own $(ECO2_CHECKS)

antenna-strict-eco2:
	$(MAKE) --no-print-directory antenna-strict $(ECO2_CHECKS)

clock-arrivals-eco2:
	$(MAKE) --no-print-directory clock-arrivals $(ECO2_CHECKS)

# the ECO's layouts and their extraction, for the hand-off
$(addprefix $(ECO2_PART)/results/6_final.,odb def gds) $(addprefix $(ECO2_TOP_RESULTS)/6_final.,odb def gds) &:
	$(MAKE) --no-print-directory eco2

$(addprefix $(ECO2_PART)/spef/,slow.spef typ.spef fast.spef) &: $(ECO2_PART)/results/6_final.def
	$(MAKE) --no-print-directory eco2-abstract

$(addprefix $(ECO2)/spef/mrc_top/,slow.spef typ.spef fast.spef) &: $(ECO2_TOP_RESULTS)/6_final.def
	$(MAKE) --no-print-directory extract-top EXTRACT_TOP_RESULTS=$(ECO2_TOP_RESULTS) EXTRACT_TOP_DIR=$(ECO2)/spef/mrc_top \
	  EXTRACT_PART_VIEWS=$(ECO2_PART)/abstract

# The bench of release 1.2 on its RTL, and on release 1.1's RTL, where the tags run must fail with a
# power that still holds a dropped remote's weight.
.PHONY: eco2-bench eco2-bench-bad
eco2-bench: eco2-sources
	cd $(ECO2_SOURCES) && TB_BUILD=$(abspath $(ECO2)/bench) sh tb/run.sh

eco2-bench-bad: eco2-sources eco1-sources
	rm -rf $(ECO2)/bench_bad && mkdir -p $(ECO2)/bench_bad
	cp -a $(ECO2_SOURCES)/tb $(ECO2_SOURCES)/tests $(ECO2)/bench_bad/
	cp -a $(ECO1_SOURCES)/rtl $(ECO2)/bench_bad/
	! (cd $(ECO2)/bench_bad && RUNS=tags TB_BUILD=$(abspath $(ECO2)/bench_bad/build) sh tb/run.sh > run.txt)
	cat $(ECO2)/bench_bad/run.txt
	grep -q 'tags .*BENCH FAIL .*expected Q' $(ECO2)/bench_bad/run.txt
