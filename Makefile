include tools/tools.mk

PART = build/mrc_part
PART_RESULTS = $(PART)/results
PART_HASH = $(PART)/hash
PART_FLOW = flow/mrc_part
PART_SDC = constraints/mrc_part.func.sdc
LANES ?=
TOP_ONLY = mrc_top mrc_align_ctrl mrc_ref_bcast mrc_combine mrc_out_merge mrc_cfg mrc_reset_sync mrc_sram_1p256x16
PART_SOURCES ?= $(filter-out $(TOP_ONLY:%=rtl/%.v),$(sort $(wildcard rtl/*.v)))
PART_NETLIST = $(PART)/synth/mrc_part.v
ABSTRACT_STAGE ?= 6_final
PART_WIDTH ?= 1270.56

PART_ORFS = $(ORFS) $(PART_FLOW_TOOL) DESIGN_CONFIG=$(CURDIR)/$(PART_FLOW)/config.mk \
  RESULTS_DIR=$(CURDIR)/$(PART_RESULTS) LOG_DIR=$(CURDIR)/$(PART)/logs \
  REPORTS_DIR=$(CURDIR)/$(PART)/reports OBJECTS_DIR=$(CURDIR)/$(PART)/objects PART_WIDTH=$(PART_WIDTH)

PART_SETTINGS = $(PART_FLOW)/config.mk $(PART_SDC) flow/layer_rc.tcl tools/tools.mk tools/part_opt_config.tcl
FLOORPLAN_HOOKS = $(addprefix $(PART_FLOW)/,tracks.tcl fastroute.tcl scan_swap.tcl macros.tcl pins.tcl rows.tcl grid.tcl)

# A stage runs only when the content of its inputs differs from the last run:
# $(call stage,name,input files,commands,settings that are no files)
# A dry run (make -n) records no hash.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

define stage
	@mkdir -p $(PART_HASH)
	@$(if $(DRY_RUN),echo "$(1): $(3)"; exit 0;) sum=$$( (echo $(2) $(4) '$(strip $(3))'; cat $(2)) | sha256sum | cut -c1-64); \
	if [ "$$sum" = "$$(cat $(PART_HASH)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(PART_HASH)/$(1) && $(3) && echo $$sum > $(PART_HASH)/$(1); \
	fi
endef

.PHONY: synth-part floorplan-part place-part cts-part route-part final-part abstract-part

synth-part:
	$(call stage,synth,$(PART_SOURCES) $(SYNTH_SCRIPT) $(PART_SDC) tools/tools.mk,\
	  $(MAKE) --no-print-directory part-netlist PART_SOURCES="$(PART_SOURCES)" LANES=$(LANES),LANES=$(LANES))

.PHONY: part-netlist
part-netlist:
	$(call synthesize,mrc_part,$(PART_SOURCES),$(PART_SDC),$(PART_NETLIST),$(if $(LANES),LANES=$(LANES)))

floorplan-part: synth-part
	$(call stage,floorplan,$(PART_NETLIST) $(PART_SETTINGS) $(FLOORPLAN_HOOKS),\
	  $(PART_ORFS) do-yosys do-1_synth do-floorplan,PART_WIDTH=$(PART_WIDTH))

place-part: floorplan-part
	$(call stage,place,$(PART_RESULTS)/2_floorplan.odb $(PART_SETTINGS) $(PART_FLOW)/global_place.tcl $(PART_FLOW)/read_registers.tcl $(PART_FLOW)/scan_stitch.tcl $(PART_FLOW)/detail_place.tcl,\
	  $(PART_ORFS) do-place)

cts-part: place-part
	$(call stage,cts,$(PART_RESULTS)/3_place.odb $(PART_SETTINGS) $(PART_FLOW)/cts_pre.tcl $(PART_FLOW)/cts_post.tcl,\
	  $(PART_ORFS) do-cts)

route-part: cts-part
	$(call stage,route,$(PART_RESULTS)/4_cts.odb $(PART_SETTINGS) $(PART_FLOW)/fastroute.tcl,\
	  $(PART_ORFS) do-route)

# ECO rounds on the routed database, timed with sign-off's extraction, one corner a session; the
# result takes the place of the routed database for the final stage. The timing view counts the paths
# from the gated prefetch registers into the lane's weight and the power squares about 0.1 ns worse than
# the timer does, and its minimum period binds at the top, so setup is repaired to 0.15 ns.
# The routing stage's sum is an input too, since that stage writes 5_route.odb again even where its
# result is unchanged.
PART_ECO_ROUNDS ?= 1
PART_ECO_MARGINS = ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.03
eco-part: route-part
	$(call stage,eco,$(PART_HASH)/route $(PART_RESULTS)/5_3_fillcell.odb $(PART_SETTINGS) $(PART_FLOW)/eco.tcl scripts/extract.tcl scripts/spef_opens.py,\
	  $(MAKE) --no-print-directory part-eco,$(PART_ECO_ROUNDS) $(PART_ECO_MARGINS))

.PHONY: eco-part part-eco part-eco-step
part-eco:
	cp $(PART_RESULTS)/5_3_fillcell.odb $(PART_RESULTS)/5_4_eco_0.odb
	for round in $$(seq 1 $(PART_ECO_ROUNDS)); do \
	  $(MAKE) --no-print-directory part-eco-step FROM=$$((2 * round - 2)) TO=$$((2 * round - 1)) CORNER=slow || exit 1; \
	  $(MAKE) --no-print-directory part-eco-step FROM=$$((2 * round - 1)) TO=$$((2 * round)) CORNER=fast || exit 1; \
	done
	cp $(PART_RESULTS)/5_4_eco_$$((2 * $(PART_ECO_ROUNDS))).odb $(PART_RESULTS)/5_4_eco.odb
	cp $(PART_RESULTS)/5_4_eco.odb $(PART_RESULTS)/5_route.odb
	cp $(PART)/reports/5_4_eco_$$((2 * $(PART_ECO_ROUNDS)))_drc.rpt $(PART)/reports/5_route_drc.rpt

part-eco-step:
	mkdir -p $(PART)/eco_$(FROM)
	$(call top_write_def,$(PART_RESULTS)/5_4_eco_$(FROM).odb,$(PART)/eco_$(FROM)/layout.def)
	$(call extract_level,$(PART)/eco_$(FROM)/layout.def,$(PART)/eco_$(FROM),$(EXTRACT_PART_LEFS))
	python3 scripts/spef_opens.py $(PART)/eco_$(FROM)/slow.spef > $(PART)/eco_$(FROM)/opens.txt
	$(PART_ORFS) run RUN_SCRIPT=$(abspath $(PART_FLOW)/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_$(TO) CORNERS=$(CORNER) \
	  ECO_FROM=5_4_eco_$(FROM) ECO_TO=5_4_eco_$(TO) ECO_SDC=$(abspath $(PART_SDC)) \
	  ECO_SPEF_DIR=$(abspath $(PART)/eco_$(FROM)) $(PART_ECO_MARGINS) > /dev/null
	sed -n '/^== eco/,/^worst slack min/p' $(PART)/logs/5_4_eco_$(TO).log

final-part: eco-part
	$(call stage,final,$(PART_RESULTS)/5_route.odb $(PART_SETTINGS),\
	  $(PART_ORFS) do-final do-gds)

# Abstract of the partition: the LEF, and one Liberty per corner, each corner
# in a session of its own, from the constraints without their driving cells.
ABSTRACT = $(PART)/abstract
abstract-part:
	$(call stage,abstract,$(PART_RESULTS)/$(ABSTRACT_STAGE).odb $(PART_SDC) $(PART_FLOW)/abstract.tcl scripts/extract.tcl,\
	  $(MAKE) --no-print-directory part-abstract ABSTRACT_STAGE=$(ABSTRACT_STAGE),$(ABSTRACT_STAGE))

.PHONY: part-abstract
part-abstract:
	mkdir -p $(ABSTRACT)
	$(call extract_level,$(PART_RESULTS)/$(ABSTRACT_STAGE).def,$(PART)/spef,$(EXTRACT_PART_LEFS))
	grep -v set_driving_cell $(PART_SDC) > $(ABSTRACT)/mrc_part.abstract.sdc
	for corner in slow typ fast; do \
	  ABSTRACT_DB=$(PART_RESULTS)/$(ABSTRACT_STAGE).odb ABSTRACT_SDC=$(ABSTRACT)/mrc_part.abstract.sdc \
	  ABSTRACT_DIR=$(ABSTRACT) ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=$(ABSTRACT_STAGE) SDC_SCAN_FREE=1 \
	  ABSTRACT_SPEF=$(PART)/spef/$$corner.spef \
	  $(PNR_SESSION) $(PART_FLOW)/abstract.tcl > $(ABSTRACT)/$$corner.log 2>&1 || exit 1; \
	done

# Timing, area and cell counts of one stage in one mode, on extracted wires
# once the design is routed.
REPORT_STAGE ?= 3_place
REPORT_MODE ?= func
.PHONY: report-part
report-part:
	mkdir -p $(PART)/reports
	REPORT_DB=$(PART_RESULTS)/$(REPORT_STAGE).odb REPORT_SDC=constraints/mrc_part.$(REPORT_MODE).sdc \
	REPORT_TREE=$(if $(filter 2_% 3_%,$(REPORT_STAGE)),0,1) \
	REPORT_PARASITICS=$(if $(filter 5_% 6_%,$(REPORT_STAGE)),extract,placement) \
	  $(PNR_SESSION) $(PART_FLOW)/report.tcl > $(PART)/reports/part_$(REPORT_STAGE)_$(REPORT_MODE).txt

# picture of the finished partition for the floorplan page, drawn like the top's below
.PHONY: picture-part
picture-part:
	PICTURE_GDS=$(PART_RESULTS)/6_final.gds PICTURE_DEF=$(PART_RESULTS)/6_final.def \
	  PICTURE_PNG=doc/pictures/mrc_part.png PICTURE_WIDTH=1200 PICTURE_SCALE_BAR=100 $(PYTHON_EXE) flow/picture_gds.py

# delay of a repeated wire in the top's band, for the port budgets
.PHONY: wire-delay
wire-delay:
	mkdir -p $(PART)/wire
	for layer in Metal3 Metal5; do \
	  WIRE_CELL=sg13g2_buf_8 WIRE_STEP=500 WIRE_LAYER=$$layer WIRE_DIR=$(PART)/wire \
	    openroad -no_init -exit $(PART_FLOW)/wire_delay.tcl | grep 'wire delay'; \
	done

# directed benches of the alignment unit, the partition's lanes and weight store, and the top's units
.PHONY: unit
unit:
	sh tests/unit/align/run.sh build/unit/align
	sh tests/unit/lane/run.sh build/unit/lane
	sh tests/unit/top/run.sh build/unit/top

-include flow/mrc_top/top.mk
-include flow/checks.mk
-include flow/handoff.mk

# Every level from the sources to GDS, the whole sign-off of each level, and the project's own checks
# on the layouts, with the strict antenna check beside the sign-off runs. A failed sign-off run stops
# nothing, so that every check reports, and the target fails at the end.
.PHONY: signoff signoff-runs
signoff:
	$(MAKE) --no-print-directory final-part abstract-part final-top
	status=0; \
	$(MAKE) --no-print-directory -j2 --output-sync=target --keep-going signoff-runs antenna-strict || status=1; \
	$(MAKE) --no-print-directory --keep-going signoff-extra-top checks-own checks-own-bad check-floorplan-top check-floorplan-bad || status=1; \
	test $$status -eq 0

# the partition first, since the top's levels check reads its run
signoff-runs:
	status=0; \
	signoff run signoff/mrc_part.toml --out build/signoff/mrc_part || status=1; \
	signoff run signoff/mrc_top.toml --out build/signoff/mrc_top || status=1; \
	test $$status -eq 0

# The kit's extra DRC rules on the strip. signoff/mrc_top.toml leaves them out, as a release does above
# 10,000 cells; a copy of it in build/ turns them on, and drc runs alone on it. Each partition is then a
# black box judged by the partition's own run under build/signoff, which must have passed: without it
# the check streams the partitions whole, the kit's SRAMs inside them included, and runs for hours.
.PHONY: signoff-extra-top
signoff-extra-top:
	grep -q '"verdict": "PASS"' build/signoff/mrc_part/report.json
	mkdir -p build/extra
	sed 's/^extra_rules = false/extra_rules = true/' signoff/mrc_top.toml > build/extra/mrc_top.toml
	grep -q '^extra_rules = true$$' build/extra/mrc_top.toml
	signoff run build/extra/mrc_top.toml --only drc -j 6 --out build/signoff/mrc_top_extra

# The layout picture of the README, from the finished top's GDS with the partitions merged. Cells,
# macros, outlines and pins come from the GDS and the clock wires from the DEF, and the supply grid
# is left out. The band's centre is drawn again below, magnified.
PICTURE_DETAIL ?= 2000 0 3173 200
.PHONY: picture
picture:
	PICTURE_GDS=$(TOP_RESULTS)/6_final.gds PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_PNG=doc/pictures/mrc_top.png \
	  PICTURE_WIDTH=1200 PICTURE_DETAIL="$(PICTURE_DETAIL)" PICTURE_SCALE_BAR=500 $(PYTHON_EXE) flow/picture_gds.py
