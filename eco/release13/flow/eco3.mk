# Release 1.3: a functional ECO on the finished partition and strip of release 1.2. The RTL and bench
# changes are the patches of releases 1.1 and 1.2 and those of release 1.3 in eco/, applied in that
# order to a copy of the sources. The partition's change is its new netlist taken on by its final
# database of release 1.2; the strip's is the change of STATUS in the band, made on its final database
# of release 1.2. Both then run their level's timing rounds, finish and GDS.
ECO3 = build/eco3
ECO3_SOURCES = $(ECO3)/src
ECO3_PART = $(ECO3)/mrc_part
ECO3_START = $(ECO3)/start
ECO3_PATCHES = $(ECO2_PATCHES) eco/mrc_disable_fix.patch eco/bench3.patch
ECO3_PART_SOURCES = $(PART_SOURCES:rtl/%=$(ECO3_SOURCES)/rtl/%)
ECO3_TOP = $(ECO3)/mrc_top
ECO3_TOP_RESULTS = $(ECO3_TOP)/results/ihp-sg13g2/mrc_top/base

# the hand-off views of release 1.3, from the ECO's layouts, with release 1.0's pin orders
HANDOFF_PART_RESULTS ?= $(ECO3_PART)/results
HANDOFF_TOP_RESULTS ?= $(ECO3_TOP_RESULTS)
HANDOFF_PART_SPEF_DIR ?= $(ECO3_PART)/spef
HANDOFF_TOP_SPEF_DIR ?= $(ECO3)/spef/mrc_top
HANDOFF_REFERENCE_TOP_DEF ?= $(ECO1_START)/mrc_top.def
HANDOFF_REFERENCE_PART_DEF ?= $(ECO1_START)/mrc_part.def

# a stage of the ECO, redone when the content of its inputs differs from its last run:
# $(call eco3_stage,name,input files,commands)
define eco3_stage
	@mkdir -p $(ECO3)/hash
	@$(if $(DRY_RUN),echo "eco3 $(1): $(3)"; exit 0;) sum=$$( (echo $(2) '$(strip $(3))'; cat $(2)) | sha256sum | cut -c1-64); \
	if [ "$$sum" = "$$(cat $(ECO3)/hash/$(1) 2>/dev/null)" ]; then \
	  echo "eco3 $(1): inputs unchanged"; \
	else \
	  rm -f $(ECO3)/hash/$(1) && $(3) && echo $$sum > $(ECO3)/hash/$(1); \
	fi
endef

ECO3_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(PART_FLOW)/config.mk \
  RESULTS_DIR=$(CURDIR)/$(ECO3_PART)/results LOG_DIR=$(CURDIR)/$(ECO3_PART)/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO3_PART)/reports OBJECTS_DIR=$(CURDIR)/$(ECO3_PART)/objects PART_WIDTH=$(PART_WIDTH)

.PHONY: eco3 eco3-sources eco3-part-sources eco3-synth eco3-netlist eco3-start eco3-edit eco3-timing eco3-final \
  eco3-abstract eco3-top eco3-top-synth eco3-top-start eco3-top-edit eco3-top-timing eco3-top-final
eco3: eco3-abstract eco3-top

# patched copy of the sources, with the bench cases generated again from the patched generator
eco3-sources:
	$(call eco3_stage,sources,$(ECO3_PATCHES) $(ECO1_COPIED),$(MAKE) --no-print-directory eco3-part-sources)

eco3-part-sources:
	rm -rf $(ECO3_SOURCES)
	mkdir -p $(ECO3_SOURCES)/tests
	cp -a rtl tb model $(ECO3_SOURCES)/
	cp -a tests/cases $(ECO3_SOURCES)/tests/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SOURCES) < $$patch || exit 1; done
	cd $(ECO3_SOURCES) && python3 model/gen_cases.py > /dev/null
	cd $(ECO3_SOURCES) && for file in $(patsubst tests/cases/%,%,$(filter tests/cases/%,$(ECO1_COPIED))); do \
	  cmp -s tests/cases/$$file $(CURDIR)/tests/cases/$$file || echo "eco3: bench case file $$file generated anew"; \
	done

# the patched RTL, synthesized as release 1.0's, then given release 1.2's scan chains
eco3-synth: eco3-sources
	$(call eco3_stage,synth,$(ECO3_PART_SOURCES) $(SYNTH_SCRIPT) $(PART_SDC) tools/tools.mk,\
	  $(MAKE) --no-print-directory eco3-part-netlist)

.PHONY: eco3-part-netlist
eco3-part-netlist:
	$(call synthesize,mrc_part,$(ECO3_PART_SOURCES),$(PART_SDC),$(ECO3_PART)/synth/mrc_part.v,)

eco3-netlist: eco3-synth eco3-start
	$(call eco3_stage,netlist,$(ECO3_PART)/synth/mrc_part.v $(ECO3_START)/mrc_part.v scripts/eco_scan_netlist.py,\
	  python3 scripts/eco_scan_netlist.py $(ECO3_START)/mrc_part.v $(ECO3_PART)/synth/mrc_part.v \
	    $(ECO3_PART)/synth/mrc_part_scan.v $(ECO3_PART)/synth/scan_report.txt eco3_)

# release 1.2's final layouts, the start of the ECO and of its frozen checks
eco3-start: eco2
	mkdir -p $(ECO3_START) $(ECO3_PART)/results
	cmp -s $(ECO2_PART)/results/6_final.def $(ECO3_START)/mrc_part.def || cp $(ECO2_PART)/results/6_final.def $(ECO3_START)/mrc_part.def
	cmp -s $(ECO2_PART)/results/6_final.v $(ECO3_START)/mrc_part.v || cp $(ECO2_PART)/results/6_final.v $(ECO3_START)/mrc_part.v
	cmp -s $(ECO2_TOP_RESULTS)/6_final.def $(ECO3_START)/mrc_top.def || cp $(ECO2_TOP_RESULTS)/6_final.def $(ECO3_START)/mrc_top.def
	cmp -s $(ECO2_TOP_RESULTS)/6_final.v $(ECO3_START)/mrc_top.v || cp $(ECO2_TOP_RESULTS)/6_final.v $(ECO3_START)/mrc_top.v
	for file in odb sdc; do \
	  cmp -s $(ECO2_PART)/results/6_final.$$file $(ECO3_PART)/results/6_0_release.$$file \
	    || cp $(ECO2_PART)/results/6_final.$$file $(ECO3_PART)/results/6_0_release.$$file; \
	done
	cmp -s $(ECO2_PART)/results/1_2_yosys.sdc $(ECO3_PART)/results/1_2_yosys.sdc \
	  || cp $(ECO2_PART)/results/1_2_yosys.sdc $(ECO3_PART)/results/1_2_yosys.sdc

# the netlist change, placed and routed with every cell of release 1.2 in its place
eco3-edit: eco3-netlist
	$(call eco3_stage,edit,$(ECO3_PART)/results/6_0_release.odb $(ECO3_PART)/synth/mrc_part_scan.v $(PART_SETTINGS) \
	  $(PART_FLOW)/eco3.tcl tools/eco_netlist.tcl,\
	  $(ECO3_ORFS) run RUN_SCRIPT=$(abspath $(PART_FLOW)/eco3.tcl) RUN_LOG_NAME_STEM=6_1_eco3 CORNERS=slow \
	    ECO_FROM=6_0_release ECO_TO=6_1_eco3 ECO_NETLIST=$(abspath $(ECO3_PART)/synth/mrc_part_scan.v) \
	    ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) > /dev/null \
	  && grep '^eco3:' $(ECO3_PART)/logs/6_1_eco3.log)

# release 1.0's timing rounds on the per-corner extraction, which start from the routed change
eco3-timing: eco3-edit
	$(call eco3_stage,timing,$(ECO3_PART)/results/6_1_eco3.odb $(PART_SETTINGS) $(PART_FLOW)/eco.tcl scripts/extract.tcl scripts/spef_opens.py,\
	  cp $(ECO3_PART)/results/6_1_eco3.odb $(ECO3_PART)/results/5_3_fillcell.odb \
	  && cp $(ECO3_PART)/results/6_0_release.sdc $(ECO3_PART)/results/5_route.sdc \
	  && $(MAKE) --no-print-directory part-eco PART=$(ECO3_PART))

# finish and GDS as in release 1.0
eco3-final: eco3-timing
	$(call eco3_stage,final,$(ECO3_PART)/results/5_route.odb $(PART_SETTINGS),\
	  $(ECO3_ORFS) do-final do-gds)

# the partition's views for the top, from the ECO's final database
eco3-abstract: eco3-final eco3-synth
	$(call eco3_stage,abstract,$(ECO3_PART)/results/6_final.odb $(PART_SDC) $(PART_FLOW)/abstract.tcl scripts/extract.tcl,\
	  $(MAKE) --no-print-directory part-abstract PART=$(ECO3_PART) ABSTRACT_STAGE=6_final)

# The strip: release 1.2's final database takes the change of STATUS, then runs release 1.0's timing
# rounds, finish and GDS, with the partition's views and GDS of release 1.3.
ECO3_TOP_VARS = TOP_WORK=$(ECO3_TOP) TOP_RTL="$(sort $(wildcard $(ECO3_SOURCES)/rtl/*.v))" \
  PART_VIEWS=$(abspath $(ECO3_PART)/abstract) PART_GDS=$(abspath $(ECO3_PART)/results/6_final.gds) \
  EXTRACT_PART_VIEWS=$(ECO3_PART)/abstract

eco3-top: eco3-top-final eco3-top-synth

# the patched top, synthesized as release 1.0's, for sign-off and the equivalence check; synthesis times
# the partition by its slow view, so the partition's ECO comes first
eco3-top-synth: eco3-sources eco3-abstract
	$(call eco3_stage,top-synth,$(ECO3_SOURCES)/rtl/mrc_top.v $(ECO3_PART_SOURCES) tools/top_synth.tcl $(TOP_SYNTH_SDC) \
	  $(ECO3_PART)/abstract/mrc_part_slow.lib,\
	  $(MAKE) --no-print-directory eco3-top-netlist $(ECO3_TOP_VARS))

.PHONY: eco3-top-netlist
eco3-top-netlist:
	$(top_synthesize)

eco3-top-start: eco3-start
	mkdir -p $(ECO3_TOP_RESULTS)
	for file in odb sdc; do \
	  cmp -s $(ECO2_TOP_RESULTS)/6_final.$$file $(ECO3_TOP_RESULTS)/6_0_release.$$file \
	    || cp $(ECO2_TOP_RESULTS)/6_final.$$file $(ECO3_TOP_RESULTS)/6_0_release.$$file; \
	done
	cmp -s $(ECO2_TOP_RESULTS)/1_2_yosys.sdc $(ECO3_TOP_RESULTS)/1_2_yosys.sdc \
	  || cp $(ECO2_TOP_RESULTS)/1_2_yosys.sdc $(ECO3_TOP_RESULTS)/1_2_yosys.sdc

eco3-top-edit: eco3-top-start eco3-abstract
	$(call eco3_stage,top-edit,$(ECO3_TOP_RESULTS)/6_0_release.odb $(ECO3_PART)/abstract/mrc_part.lef \
	  $(ECO3_PART)/abstract/mrc_part_slow.lib $(ECO3_PART)/abstract/mrc_part_fast.lib flow/mrc_top/config.mk \
	  flow/mrc_top/eco3.tcl,\
	  $(MAKE) --no-print-directory eco3-top-edit-run $(ECO3_TOP_VARS))

.PHONY: eco3-top-edit-run eco3-top-rounds
eco3-top-edit-run:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/mrc_top/eco3.tcl) RUN_LOG_NAME_STEM=6_1_eco3 \
	  ECO_FROM=6_0_release ECO_TO=6_1_eco3 > /dev/null
	grep '^eco3:' $(TOP_LOGS)/6_1_eco3.log

# the strip's timing rounds of release 1.0, on the partition's views of release 1.3
eco3-top-timing: eco3-top-edit
	$(call eco3_stage,top-timing,$(ECO3_TOP_RESULTS)/6_1_eco3.odb $(ECO3_PART)/abstract/mrc_part_slow.lib \
	  $(ECO3_PART)/abstract/mrc_part_fast.lib constraints/mrc_top.func.sdc flow/mrc_top/config.mk flow/mrc_top/eco.tcl \
	  scripts/extract.tcl scripts/spef_opens.py,\
	  $(MAKE) --no-print-directory eco3-top-rounds $(ECO3_TOP_VARS))

eco3-top-rounds:
	cp $(TOP_RESULTS)/6_1_eco3.odb $(TOP_RESULTS)/5_4_eco_0.odb
	cp $(TOP_RESULTS)/6_0_release.sdc $(TOP_RESULTS)/5_route.sdc
	for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	  $(MAKE) --no-print-directory top-eco-step $(ECO3_TOP_VARS) FROM=$$((2 * round - 2)) TO=$$((2 * round - 1)) CORNER=slow || exit 1; \
	  $(MAKE) --no-print-directory top-eco-step $(ECO3_TOP_VARS) FROM=$$((2 * round - 1)) TO=$$((2 * round)) CORNER=fast || exit 1; \
	done
	cp $(TOP_RESULTS)/5_4_eco_$$((2 * $(TOP_ECO_ROUNDS))).odb $(TOP_RESULTS)/5_4_eco.odb
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_REPORTS)/5_4_eco_$$((2 * $(TOP_ECO_ROUNDS)))_drc.rpt $(TOP_REPORTS)/5_route_drc.rpt

# finish, GDS with the partition of release 1.3, and the final DEF
eco3-top-final: eco3-top-timing
	$(call eco3_stage,top-final,$(ECO3_TOP_RESULTS)/5_route.odb $(ECO3_PART)/results/6_final.gds flow/mrc_top/config.mk,\
	  $(MAKE) --no-print-directory eco2-top-finish $(ECO3_TOP_VARS))

# Release 1.2's final DEFs, the start of this ECO, as clean checkouts of release 1.2 built them (runs
# record "Release 1.2 power ECO", section Clean checkouts and CI). A start from other databases fails;
# release 1.1's partition in place of release 1.2's must fail.
ECO3_START_SUMS = 7666e2be181aeecb587a3bb96f35aac3991f88101d909cc2491b64f2dc4b14e8:mrc_part.def \
  b3b2c99bd4d33b447eadf217d2fae7c1986c78056b537f741febf3fde3ac34c0:mrc_top.def
# $(call eco3_same_start,folder,report)
define eco3_same_start
	mkdir -p $(dir $(2)); status=0; for pair in $(ECO3_START_SUMS); do \
	  sum=$${pair%%:*}; file=$(1)/$${pair#*:}; seen=$$(sha256sum < $$file | cut -c1-64); \
	  if [ "$$seen" = "$$sum" ]; then echo "PASS $$file is release 1.2's, $$sum"; \
	  else echo "FAIL $$file is not release 1.2's: $$seen, not $$sum"; status=1; fi; \
	done > $(2); cat $(2); test $$status -eq 0
endef

.PHONY: check-eco3-start check-eco3-start-bad
check-eco3-start: eco3-start
	$(call eco3_same_start,$(ECO3_START),$(ECO3)/checks/start.txt)

check-eco3-start-bad: eco3-start
	rm -rf $(ECO3)/checks/start_bad && mkdir -p $(ECO3)/checks/start_bad
	cp $(ECO2_START)/mrc_part.def $(ECO3_START)/mrc_top.def $(ECO3)/checks/start_bad/
	! ( $(call eco3_same_start,$(ECO3)/checks/start_bad,$(ECO3)/checks/start_bad.txt) )
	grep -q '^FAIL .*mrc_part.def is not release 1.2' $(ECO3)/checks/start_bad.txt

# The ECO's final netlists against the RTL of release 1.3, and release 1.2's, which must be found
# different, for both levels.
.PHONY: eco3-equiv-part eco3-equiv-bad eco3-equiv-top eco3-equiv-top-bad eco3-equiv-part-run eco3-equiv-top-run
eco3-equiv-part: eco3-sources
	$(MAKE) --no-print-directory eco3-equiv-part-run ECO3_EQUIV_DIR=$(ECO3)/equiv_part ECO3_EQUIV_DB=$(ECO3_PART)/results/6_final.odb

eco3-equiv-bad: eco3-sources
	! $(MAKE) --no-print-directory eco3-equiv-part-run ECO3_EQUIV_DIR=$(ECO3)/equiv_bad ECO3_EQUIV_DB=$(ECO3_PART)/results/6_0_release.odb
	grep -q '$(EQUIV_DIFFERENT)' $(ECO3)/equiv_bad/run.log

eco3-equiv-part-run:
	$(call equiv_check,mrc_part,$(shell realpath -m $(ECO3_EQUIV_DIR)),$(shell realpath -m $(ECO3_EQUIV_DB)),$(abspath $(sort $(wildcard $(ECO3_SOURCES)/rtl/*.v))),,$(PART_EQUIV_LIBS),)

ECO3_TOP_EQUIV_LIBS = $(shell realpath -m $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(TOP_SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib $(ECO3_PART)/abstract/mrc_part_slow.lib)

eco3-equiv-top: eco3-sources eco3-top-synth
	$(MAKE) --no-print-directory eco3-equiv-top-run ECO3_EQUIV_DIR=$(ECO3)/equiv_top ECO3_EQUIV_DB=$(ECO3_TOP_RESULTS)/6_final.odb

eco3-equiv-top-bad: eco3-sources eco3-top-synth
	! $(MAKE) --no-print-directory eco3-equiv-top-run ECO3_EQUIV_DIR=$(ECO3)/equiv_top_bad ECO3_EQUIV_DB=$(ECO3_TOP_RESULTS)/6_0_release.odb
	grep -q '$(EQUIV_DIFFERENT)' $(ECO3)/equiv_top_bad/run.log

eco3-equiv-top-run:
	$(call equiv_check,mrc_top,$(shell realpath -m $(ECO3_EQUIV_DIR)),$(shell realpath -m $(ECO3_EQUIV_DB)),$(abspath $(sort $(wildcard $(ECO3_SOURCES)/rtl/*.v))),mrc_part,$(ECO3_TOP_EQUIV_LIBS),$(shell realpath -m $(ECO3_TOP_RESULTS)/synth_stages))

# the project's own checks on the ECO's layouts, with release 1.0's logs of the stages that the ECO
# left as they were, and the partition's chain lengths from the ECO's netlist
ECO3_CHECKS = CHECK_OUT=$(ECO3)/checks CHECK_PART=$(ECO3_PART) CHECK_PART_LOGS=$(PART)/logs \
  CHECK_PART_SCAN_LOG=$(ECO3_PART)/synth/scan_report.txt \
  CHECK_TOP_RESULTS=$(ECO3_TOP_RESULTS) CHECK_TOP_LOGS=$(TOP_LOGS) \
  CHECK_PART_FLOORPLAN=$(PART_RESULTS)/2_floorplan.odb CHECK_PART_PLACED=$(PART_RESULTS)/3_place.odb \
  CHECK_IR_PART=build/signoff/mrc_part_eco3/ir CHECK_IR_TOP=build/signoff/mrc_top_eco3/ir \
  CHECK_PART_LEF=$(ECO3_PART)/abstract/mrc_part.lef CHECK_RTL_DIR=$(ECO3_SOURCES)/rtl \
  CHECK_BENCH=$(ECO3_SOURCES)/tb/mrc_tb.sv \
  EXTRACT_PART_DIR=$(ECO3)/spef/mrc_part EXTRACT_TOP_DIR=$(ECO3)/spef/mrc_top

.PHONY: checks-own-eco3 antenna-strict-eco3 clock-arrivals-eco3
checks-own-eco3:
	$(MAKE) --no-print-directory --keep-going checks-own $(ECO3_CHECKS)

antenna-strict-eco3:
	$(MAKE) --no-print-directory antenna-strict $(ECO3_CHECKS)

clock-arrivals-eco3:
	$(MAKE) --no-print-directory clock-arrivals $(ECO3_CHECKS)

# the ECO's layouts and their extraction, for the hand-off
$(addprefix $(ECO3_PART)/results/6_final.,odb def gds) $(addprefix $(ECO3_TOP_RESULTS)/6_final.,odb def gds) &:
	$(MAKE) --no-print-directory eco3

$(addprefix $(ECO3_PART)/spef/,slow.spef typ.spef fast.spef) &: $(ECO3_PART)/results/6_final.def
	$(MAKE) --no-print-directory eco3-abstract

$(addprefix $(ECO3)/spef/mrc_top/,slow.spef typ.spef fast.spef) &: $(ECO3_TOP_RESULTS)/6_final.def
	$(MAKE) --no-print-directory extract-top EXTRACT_TOP_RESULTS=$(ECO3_TOP_RESULTS) EXTRACT_TOP_DIR=$(ECO3)/spef/mrc_top \
	  EXTRACT_PART_VIEWS=$(ECO3_PART)/abstract

# The bench of release 1.3 on its RTL, and on release 1.2's RTL, where the tags run must fail on an RB
# after a disable, whose power still holds the disabled remote's weight.
.PHONY: eco3-bench eco3-bench-bad
eco3-bench: eco3-sources
	cd $(ECO3_SOURCES) && TB_BUILD=$(abspath $(ECO3)/bench) sh tb/run.sh

eco3-bench-bad: eco3-sources eco2-sources
	rm -rf $(ECO3)/bench_bad && mkdir -p $(ECO3)/bench_bad
	cp -a $(ECO3_SOURCES)/tb $(ECO3_SOURCES)/tests $(ECO3)/bench_bad/
	cp -a $(ECO2_SOURCES)/rtl $(ECO3)/bench_bad/
	! (cd $(ECO3)/bench_bad && RUNS=tags TB_BUILD=$(abspath $(ECO3)/bench_bad/build) sh tb/run.sh > run.txt)
	cat $(ECO3)/bench_bad/run.txt
	grep -q 'tags .*BENCH FAIL .*expected Q' $(ECO3)/bench_bad/run.txt
