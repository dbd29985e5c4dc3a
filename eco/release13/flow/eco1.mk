# Release 1.1: a functional ECO on the finished partition of release 1.0. The RTL and bench changes
# are the patches in eco/, applied to a copy of the sources; the partition's change is a scripted
# stage on its final database, and the top's database stays that of release 1.0.
ECO1 = build/eco1
ECO1_SOURCES = $(ECO1)/src
ECO1_PART = $(ECO1)/mrc_part
ECO1_START = $(ECO1)/start
ECO1_PATCHES = eco/mrc_wstore.patch eco/mrc_tb_cases.patch eco/bench.patch
ECO1_PART_SOURCES = $(PART_SOURCES:rtl/%=$(ECO1_SOURCES)/rtl/%)
ECO1_COPIED = $(sort $(wildcard rtl/*.v tb/* model/*.py tests/cases/*/*.mem))


# a stage of the ECO, redone when the content of its inputs differs from its last run:
# $(call eco1_stage,name,input files,commands)
define eco1_stage
	@mkdir -p $(ECO1)/hash
	@$(if $(DRY_RUN),echo "eco1 $(1): $(3)"; exit 0;) sum=$$( (echo $(2) '$(strip $(3))'; cat $(2)) | sha256sum | cut -c1-64); \
	if [ "$$sum" = "$$(cat $(ECO1)/hash/$(1) 2>/dev/null)" ]; then \
	  echo "eco1 $(1): inputs unchanged"; \
	else \
	  rm -f $(ECO1)/hash/$(1) && $(3) && echo $$sum > $(ECO1)/hash/$(1); \
	fi
endef

ECO1_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(PART_FLOW)/config.mk \
  RESULTS_DIR=$(CURDIR)/$(ECO1_PART)/results LOG_DIR=$(CURDIR)/$(ECO1_PART)/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO1_PART)/reports OBJECTS_DIR=$(CURDIR)/$(ECO1_PART)/objects PART_WIDTH=$(PART_WIDTH)

.PHONY: eco1 eco1-top eco1-sources eco1-synth eco1-start eco1-edit eco1-timing eco1-final eco1-abstract eco1-part-sources
eco1: eco1-abstract eco1-top

# patched copy of the sources, with the bench cases generated again from the patched generator
eco1-sources:
	$(call eco1_stage,sources,$(ECO1_PATCHES) $(ECO1_COPIED),$(MAKE) --no-print-directory eco1-part-sources)

eco1-part-sources:
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)/tests
	cp -a rtl tb model $(ECO1_SOURCES)/
	cp -a tests/cases $(ECO1_SOURCES)/tests/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SOURCES) < $$patch || exit 1; done
	cd $(ECO1_SOURCES) && python3 model/gen_cases.py > /dev/null
	cd $(ECO1_SOURCES) && for file in $(patsubst tests/cases/%,%,$(filter tests/cases/%,$(ECO1_COPIED))); do \
	  cmp -s tests/cases/$$file $(CURDIR)/tests/cases/$$file || echo "eco1: bench case file $$file generated anew"; \
	done

# the patched RTL, synthesized as release 1.0's
eco1-synth: eco1-sources
	$(call eco1_stage,synth,$(ECO1_PART_SOURCES) $(SYNTH_SCRIPT) $(PART_SDC) tools/tools.mk,\
	  $(MAKE) --no-print-directory eco1-part-netlist)

.PHONY: eco1-part-netlist
eco1-part-netlist:
	$(call synthesize,mrc_part,$(ECO1_PART_SOURCES),$(PART_SDC),$(ECO1_PART)/synth/mrc_part.v,)

# release 1.0's final layouts, the start of the ECO and of its frozen checks
eco1-start: final-part final-top
	mkdir -p $(ECO1_START) $(ECO1_PART)/results
	cmp -s $(PART_RESULTS)/6_final.def $(ECO1_START)/mrc_part.def || cp $(PART_RESULTS)/6_final.def $(ECO1_START)/mrc_part.def
	cmp -s $(TOP_RESULTS)/6_final.def $(ECO1_START)/mrc_top.def || cp $(TOP_RESULTS)/6_final.def $(ECO1_START)/mrc_top.def
	cmp -s $(TOP_RESULTS)/6_final.v $(ECO1_START)/mrc_top.v || cp $(TOP_RESULTS)/6_final.v $(ECO1_START)/mrc_top.v
	cmp -s $(PART_RESULTS)/6_final.odb $(ECO1_PART)/results/6_0_release.odb \
	  || cp $(PART_RESULTS)/6_final.odb $(ECO1_PART)/results/6_0_release.odb
	cmp -s $(PART_RESULTS)/6_final.sdc $(ECO1_PART)/results/6_0_release.sdc \
	  || cp $(PART_RESULTS)/6_final.sdc $(ECO1_PART)/results/6_0_release.sdc
	cmp -s $(PART_RESULTS)/1_2_yosys.sdc $(ECO1_PART)/results/1_2_yosys.sdc \
	  || cp $(PART_RESULTS)/1_2_yosys.sdc $(ECO1_PART)/results/1_2_yosys.sdc

# the netlist change, placed and routed with every cell of release 1.0 in its place
eco1-edit: eco1-start
	$(call eco1_stage,edit,$(ECO1_PART)/results/6_0_release.odb $(PART_SETTINGS) $(PART_FLOW)/eco1.tcl,\
	  $(ECO1_ORFS) run RUN_SCRIPT=$(abspath $(PART_FLOW)/eco1.tcl) RUN_LOG_NAME_STEM=6_1_eco1 CORNERS=slow \
	    ECO_FROM=6_0_release ECO_TO=6_1_eco1 > /dev/null \
	  && grep '^eco1:' $(ECO1_PART)/logs/6_1_eco1.log)

# release 1.0's timing rounds on the per-corner extraction, which start from the routed change
eco1-timing: eco1-edit
	$(call eco1_stage,timing,$(ECO1_PART)/results/6_1_eco1.odb $(PART_SETTINGS) $(PART_FLOW)/eco.tcl scripts/extract.tcl scripts/spef_opens.py,\
	  cp $(ECO1_PART)/results/6_1_eco1.odb $(ECO1_PART)/results/5_3_fillcell.odb \
	  && cp $(ECO1_PART)/results/6_0_release.sdc $(ECO1_PART)/results/5_route.sdc \
	  && $(MAKE) --no-print-directory part-eco PART=$(ECO1_PART))

# finish and GDS as in release 1.0
eco1-final: eco1-timing
	$(call eco1_stage,final,$(ECO1_PART)/results/5_route.odb $(PART_SETTINGS),\
	  $(ECO1_ORFS) do-final do-gds)

# the partition's views for the top, from the ECO's final database
eco1-abstract: eco1-final eco1-synth
	$(call eco1_stage,abstract,$(ECO1_PART)/results/6_final.odb $(PART_SDC) $(PART_FLOW)/abstract.tcl scripts/extract.tcl,\
	  $(MAKE) --no-print-directory part-abstract PART=$(ECO1_PART) ABSTRACT_STAGE=6_final)

# the ECO's final netlist against the patched RTL, and release 1.0's, which must be found different
.PHONY: eco1-equiv-part eco1-equiv-bad eco1-equiv-run
eco1-equiv-part: eco1-sources
	$(MAKE) --no-print-directory eco1-equiv-run ECO1_EQUIV_DIR=$(ECO1)/equiv_part ECO1_EQUIV_DB=$(ECO1_PART)/results/6_final.odb

eco1-equiv-bad: eco1-sources
	! $(MAKE) --no-print-directory eco1-equiv-run ECO1_EQUIV_DIR=$(ECO1)/equiv_bad ECO1_EQUIV_DB=$(ECO1_PART)/results/6_0_release.odb
	grep -q '$(EQUIV_DIFFERENT)' $(ECO1)/equiv_bad/run.log

eco1-equiv-run:
	$(call equiv_check,mrc_part,$(shell realpath -m $(ECO1_EQUIV_DIR)),$(shell realpath -m $(ECO1_EQUIV_DB)),$(abspath $(sort $(wildcard $(ECO1_SOURCES)/rtl/*.v))),,$(PART_EQUIV_LIBS),)

# The strip keeps release 1.0's database, and its GDS is merged again with the changed partition.
ECO1_TOP = $(ECO1)/mrc_top
ECO1_TOP_RESULTS = $(ECO1_TOP)/results/ihp-sg13g2/mrc_top/base
eco1-top: eco1-abstract
	$(call eco1_stage,top,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(ECO1_PART)/results/6_final.gds \
	  $(ECO1_PART)/abstract/mrc_part.lef,$(MAKE) --no-print-directory eco1-top-merge TOP_WORK=$(ECO1_TOP) ECO1_TOP_FROM=$(TOP_RESULTS) \
	    PART_GDS=$(abspath $(ECO1_PART)/results/6_final.gds) PART_VIEWS=$(abspath $(ECO1_PART)/abstract))

.PHONY: eco1-top-merge
eco1-top-merge:
	mkdir -p $(TOP_RESULTS) $(TOP_LOGS)
	for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 1_2_yosys.sdc; do \
	  cp $(ECO1_TOP_FROM)/$$file $(TOP_RESULTS)/; done
	$(TOP_ORFS) do-gds

# the project's own checks on the ECO's layouts, with release 1.0's logs of the stages that the ECO
# left as they were
ECO1_CHECKS = CHECK_OUT=$(ECO1)/checks CHECK_PART=$(ECO1_PART) CHECK_PART_LOGS=$(PART)/logs \
  CHECK_TOP_RESULTS=$(ECO1_TOP_RESULTS) CHECK_TOP_LOGS=$(TOP_LOGS) \
  CHECK_PART_FLOORPLAN=$(PART_RESULTS)/2_floorplan.odb CHECK_PART_PLACED=$(PART_RESULTS)/3_place.odb \
  CHECK_IR_PART=build/signoff/mrc_part_eco1/ir CHECK_IR_TOP=build/signoff/mrc_top_eco1/ir \
  CHECK_PART_LEF=$(ECO1_PART)/abstract/mrc_part.lef CHECK_RTL_DIR=$(ECO1_SOURCES)/rtl \
  CHECK_BENCH=$(ECO1_SOURCES)/tb/mrc_tb.sv \
  EXTRACT_PART_DIR=$(ECO1)/spef/mrc_part EXTRACT_TOP_DIR=$(ECO1)/spef/mrc_top

.PHONY: checks-own-eco1 antenna-strict-eco1 clock-arrivals-eco1
checks-own-eco1:
	$(MAKE) --no-print-directory --keep-going checks-own $(ECO1_CHECKS)

antenna-strict-eco1:
	$(MAKE) --no-print-directory antenna-strict $(ECO1_CHECKS)

clock-arrivals-eco1:
	$(MAKE) --no-print-directory clock-arrivals $(ECO1_CHECKS)

# The strip's final DEF of the ECO must equal release 1.0's, which holds its placement, wires, pins
# and outline; the partition's DEF in its place must fail.
# $(call eco1_same_def,start,final,report)
define eco1_same_def
	mkdir -p $(dir $(3))
	sha256sum $(1) $(2) > $(3)
	if cmp -s $(1) $(2); then echo "PASS $(2) equals $(1)" >> $(3); else echo "FAIL $(2) differs from $(1)" >> $(3); fi
	cat $(3); grep -q '^PASS' $(3)
endef

.PHONY: check-top-unchanged check-top-unchanged-bad check-top-unchanged-run
check-top-unchanged:
	$(MAKE) --no-print-directory check-top-unchanged-run ECO1_SAME_FINAL=$(ECO1_TOP_RESULTS)/6_final.def \
	  ECO1_SAME_REPORT=$(ECO1)/checks/top_unchanged.txt

check-top-unchanged-bad:
	! $(MAKE) --no-print-directory check-top-unchanged-run ECO1_SAME_FINAL=$(ECO1_PART)/results/6_final.def \
	  ECO1_SAME_REPORT=$(ECO1)/checks/top_unchanged_bad.txt
	grep -q '^FAIL .* differs from' $(ECO1)/checks/top_unchanged_bad.txt

check-top-unchanged-run:
	$(call eco1_same_def,$(ECO1_START)/mrc_top.def,$(ECO1_SAME_FINAL),$(ECO1_SAME_REPORT))

# the ECO's layouts and their extraction, for the hand-off
$(addprefix $(ECO1_PART)/results/6_final.,odb def gds) $(addprefix $(ECO1_TOP_RESULTS)/6_final.,odb def gds) &:
	$(MAKE) --no-print-directory eco1

$(addprefix $(ECO1_PART)/spef/,slow.spef typ.spef fast.spef) &: $(ECO1_PART)/results/6_final.def
	$(MAKE) --no-print-directory eco1-abstract

$(addprefix $(ECO1)/spef/mrc_top/,slow.spef typ.spef fast.spef) &: $(ECO1_TOP_RESULTS)/6_final.def
	$(MAKE) --no-print-directory extract-top EXTRACT_TOP_RESULTS=$(ECO1_TOP_RESULTS) EXTRACT_TOP_DIR=$(ECO1)/spef/mrc_top \
	  EXTRACT_PART_VIEWS=$(ECO1_PART)/abstract
