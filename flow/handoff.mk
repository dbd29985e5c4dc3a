# finished layouts, and the extraction of each level at each corner
HANDOFF ?= build/handoff
HANDOFF_PART_RESULTS ?= $(PART_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_PART_SPEF_DIR ?= $(PART)/spef
HANDOFF_TOP_SPEF_DIR ?= $(TOP_WORK)/spef
HANDOFF_CORNERS = slow typ fast
HANDOFF_PART_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF_PART_SPEF_DIR)/%.spef)
HANDOFF_TOP_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF_TOP_SPEF_DIR)/%.spef)
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_PART_RESULTS) $(HANDOFF_TOP_RESULTS),$(addprefix $(level)/6_final.,odb def gds)) \
  $(HANDOFF_PART_SPEFS) $(HANDOFF_TOP_SPEFS)

# the flows' own extraction, from their final DEF
$(PART)/spef/slow.spef $(PART)/spef/typ.spef $(PART)/spef/fast.spef &: $(PART_RESULTS)/6_final.def
	$(MAKE) --no-print-directory extract-part

$(TOP_WORK)/spef/slow.spef $(TOP_WORK)/spef/typ.spef $(TOP_WORK)/spef/fast.spef &: $(TOP_RESULTS)/6_final.def
	$(MAKE) --no-print-directory extract-top

HANDOFF_THREADS ?= 4
HANDOFF_PNR = env -u SDC_SCAN_FREE $(PNR) -threads $(HANDOFF_THREADS) -exit -no_init
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CHECKS = $(HANDOFF)/checks
HANDOFF_BAD ?= build/handoff_bad

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,gds/mrc_top.gds gds/mrc_part.gds lef/mrc_top.lef lef/mrc_part.lef \
  verilog/mrc_top.v verilog/mrc_part.v pins/north.txt pins/south.txt flat/table.txt) \
  $(foreach level,mrc_top mrc_part,$(HANDOFF_CORNERS:%=$(HANDOFF)/lib/$(level)_%.lib) \
    $(HANDOFF_CORNERS:%=$(HANDOFF)/spef/$(level)_%.spef) $(HANDOFF)/sdc/$(level).func.sdc $(HANDOFF)/sdc/$(level).shift.sdc)

# Every view anew from the finished layouts, then every check, then the manifest with each check's
# verdict, which fails where a check failed. The inputs' sums are taken first, so that a layout
# rewritten during the build fails the manifest.
.PHONY: handoff handoff-views handoff-checks
handoff: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS)
	sha256sum $(HANDOFF_INPUTS) > $(HANDOFF_LOGS)/inputs.sha256
	$(MAKE) --no-print-directory handoff-views
	-$(MAKE) --no-print-directory --keep-going handoff-checks
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_LOGS)/inputs.sha256 $(HANDOFF_CHECK_NAMES)

handoff-views: $(HANDOFF_VIEWS)

# a session of the layout program: $(call handoff_session,log,settings)
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(2) $(HANDOFF_PNR) flow/mrc_top/abstract.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  && grep -q '^ABSTRACT DONE' $(HANDOFF_LOGS)/$(1).log || { tail -20 $(HANDOFF_LOGS)/$(1).log; rm -f $@; exit 1; }
endef

# GDS as the flow merged it
$(HANDOFF)/gds/mrc_top.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/gds/mrc_part.gds: $(HANDOFF_PART_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# parasitics of each corner
$(HANDOFF)/spef/mrc_top_%.spef: $(HANDOFF_TOP_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/spef/mrc_part_%.spef: $(HANDOFF_PART_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# LEF and netlist of each level
$(HANDOFF)/lef/mrc_part.lef $(HANDOFF)/verilog/mrc_part.v &: $(HANDOFF_PART_RESULTS)/6_final.odb flow/mrc_top/abstract.tcl
	@mkdir -p $(HANDOFF)/verilog
	$(call handoff_session,mrc_part_layout,ABSTRACT_VIEW=layout ABSTRACT_DESIGN=mrc_part ABSTRACT_CORNER=slow \
	  ABSTRACT_DB=$< ABSTRACT_LEF=$(HANDOFF)/lef/mrc_part.lef ABSTRACT_NETLIST=$(HANDOFF)/verilog/mrc_part.v)

$(HANDOFF)/lef/mrc_top.lef $(HANDOFF)/verilog/mrc_top.v &: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF)/lib/mrc_part_slow.lib flow/mrc_top/abstract.tcl
	@mkdir -p $(HANDOFF)/verilog
	$(call handoff_session,mrc_top_layout,ABSTRACT_VIEW=layout ABSTRACT_DESIGN=mrc_top ABSTRACT_CORNER=slow \
	  ABSTRACT_PART_LIB=$(HANDOFF)/lib/mrc_part_slow.lib ABSTRACT_DB=$< ABSTRACT_LEF=$(HANDOFF)/lef/mrc_top.lef \
	  ABSTRACT_NETLIST=$(HANDOFF)/verilog/mrc_top.v)

# timing models in functional mode, one corner a session, from constraints without driving cells
$(HANDOFF_LOGS)/%.func.model.sdc: constraints/%.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# Each session writes its model as the layout program gives it, into the logs, and the hand-off
# model with the derates in its delay arcs.
$(HANDOFF)/lib/mrc_part_%.lib $(HANDOFF_LOGS)/mrc_part_%.model.lib: $(HANDOFF_PART_RESULTS)/6_final.odb \
  $(HANDOFF_PART_SPEF_DIR)/%.spef $(HANDOFF_LOGS)/mrc_part.func.model.sdc flow/mrc_top/abstract.tcl
	@mkdir -p $(HANDOFF)/lib
	$(call handoff_session,mrc_part_model_$*,ABSTRACT_VIEW=model ABSTRACT_DESIGN=mrc_part ABSTRACT_CORNER=$* \
	  ABSTRACT_DB=$< ABSTRACT_SPEF=$(word 2,$^) ABSTRACT_SDC=$(word 3,$^) ABSTRACT_LIB=$(HANDOFF)/lib/mrc_part_$*.lib \
	  ABSTRACT_MODEL_LIB=$(HANDOFF_LOGS)/mrc_part_$*.model.lib)

# The strip's session times the partitions flat, from the hand-off netlists and each level's
# parasitics, since the partition's model lumps its clock input wire into the clk pin and so times
# the strip's clock tree late into the partitions.
$(HANDOFF)/lib/mrc_top_%.lib $(HANDOFF_LOGS)/mrc_top_%.model.lib: $(HANDOFF)/verilog/mrc_top.v $(HANDOFF)/verilog/mrc_part.v \
  $(HANDOFF_TOP_SPEF_DIR)/%.spef $(HANDOFF_PART_SPEF_DIR)/%.spef $(HANDOFF_LOGS)/mrc_top.func.model.sdc \
  flow/mrc_top/abstract.tcl
	@mkdir -p $(HANDOFF)/lib
	$(call handoff_session,mrc_top_model_$*,ABSTRACT_VIEW=model ABSTRACT_DESIGN=mrc_top ABSTRACT_CORNER=$* \
	  ABSTRACT_STRIP_SOURCE=flat ABSTRACT_NETLIST=$< ABSTRACT_PART_NETLIST=$(word 2,$^) ABSTRACT_SPEF=$(word 3,$^) \
	  ABSTRACT_PART_SPEF=$(word 4,$^) ABSTRACT_SDC=$(word 5,$^) \
	  ABSTRACT_LIB=$(HANDOFF)/lib/mrc_top_$*.lib ABSTRACT_MODEL_LIB=$(HANDOFF_LOGS)/mrc_top_$*.model.lib)

.SECONDARY: $(foreach level,mrc_top mrc_part,$(HANDOFF_CORNERS:%=$(HANDOFF_LOGS)/$(level)_%.model.lib))

# constraints as signed off, written out against the finished layouts at the slow corner
$(HANDOFF)/sdc/mrc_part.%.sdc: $(HANDOFF_PART_RESULTS)/6_final.odb $(HANDOFF_PART_SPEF_DIR)/slow.spef \
  constraints/mrc_part.%.sdc flow/mrc_top/abstract.tcl
	$(call handoff_session,mrc_part_sdc_$*,ABSTRACT_VIEW=sdc ABSTRACT_DESIGN=mrc_part ABSTRACT_CORNER=slow \
	  ABSTRACT_DB=$< ABSTRACT_SPEF=$(word 2,$^) ABSTRACT_SDC=$(word 3,$^) ABSTRACT_WRITE_SDC=$@)

$(HANDOFF)/sdc/mrc_top.%.sdc: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_SPEF_DIR)/slow.spef \
  constraints/mrc_top.%.sdc $(HANDOFF)/lib/mrc_part_slow.lib flow/mrc_top/abstract.tcl
	$(call handoff_session,mrc_top_sdc_$*,ABSTRACT_VIEW=sdc ABSTRACT_DESIGN=mrc_top ABSTRACT_CORNER=slow \
	  ABSTRACT_DB=$< ABSTRACT_SPEF=$(word 2,$^) ABSTRACT_SDC=$(word 3,$^) ABSTRACT_PART_LIB=$(word 4,$^) ABSTRACT_WRITE_SDC=$@)

# flat timing of both levels on the hand-off's netlists and parasitics
$(HANDOFF)/flat/table.txt: $(HANDOFF)/verilog/mrc_top.v $(HANDOFF)/verilog/mrc_part.v \
  $(addprefix $(HANDOFF)/spef/,mrc_top_slow.spef mrc_top_fast.spef mrc_part_slow.spef mrc_part_fast.spef) \
  $(wildcard constraints/*.sdc) scripts/flat_timing.tcl scripts/flat_table.py
	$(MAKE) --no-print-directory flat-timing CHECK_OUT=$(HANDOFF) CHECK_FLAT_INPUTS= \
	  CHECK_FLAT_TOP_NETLIST=$(HANDOFF)/verilog/mrc_top.v CHECK_FLAT_PART_NETLIST=$(HANDOFF)/verilog/mrc_part.v \
	  CHECK_TOP_SPEF_SLOW=$(HANDOFF)/spef/mrc_top_slow.spef CHECK_TOP_SPEF_FAST=$(HANDOFF)/spef/mrc_top_fast.spef \
	  CHECK_PART_SPEF_SLOW=$(HANDOFF)/spef/mrc_part_slow.spef CHECK_PART_SPEF_FAST=$(HANDOFF)/spef/mrc_part_fast.spef \
	  || { rm -f $@; exit 1; }

# pin orders of the north and south edges from the final DEF
$(HANDOFF)/pins/north.txt $(HANDOFF)/pins/south.txt &: $(HANDOFF_TOP_RESULTS)/6_final.def $(HANDOFF_PART_RESULTS)/6_final.def \
  scripts/pin_orders.py
	@mkdir -p $(@D)
	python3 scripts/pin_orders.py $(HANDOFF_TOP_RESULTS)/6_final.def $(HANDOFF_PART_RESULTS)/6_final.def $(@D) \
	  || { rm -f $(@D)/north.txt $(@D)/south.txt; exit 1; }

# Checks of the views, each of which writes checks/NAME.txt ending in its verdict.
HANDOFF_CHECK_NAMES = pin_orders pin_orders_reference supply_pins scan_constants gds liberty_ports constraints
.PHONY: $(HANDOFF_CHECK_NAMES:%=handoff-check-%)
handoff-checks: $(HANDOFF_CHECK_NAMES:%=handoff-check-%)

handoff-check-pin_orders: $(HANDOFF)/pins/north.txt $(HANDOFF)/pins/south.txt
	@mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/check_pin_orders.py doc/integration.rst $^ > $(HANDOFF_CHECKS)/pin_orders.txt; \
	  status=$$?; cat $(HANDOFF_CHECKS)/pin_orders.txt; test $$status -eq 0

# The pin orders must equal those of the reference layouts, the release that the views replace:
# $(call handoff_pins_reference,north file,south file,report)
HANDOFF_REFERENCE_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
HANDOFF_REFERENCE_PART_DEF ?= $(PART_RESULTS)/6_final.def
define handoff_pins_reference
	mkdir -p $(HANDOFF_LOGS)/reference_pins && \
	python3 scripts/pin_orders.py $(HANDOFF_REFERENCE_TOP_DEF) $(HANDOFF_REFERENCE_PART_DEF) $(HANDOFF_LOGS)/reference_pins \
	  || { echo "FAIL no pin orders of $(HANDOFF_REFERENCE_TOP_DEF)" > $(3); exit 1; }; \
	status=0; for pair in north:$(1) south:$(2); do \
	  edge=$${pair%%:*}; file=$${pair#*:}; \
	  if cmp -s $(HANDOFF_LOGS)/reference_pins/$$edge.txt $$file; then \
	    echo "PASS $$file equals the $$edge edge of $(HANDOFF_REFERENCE_TOP_DEF)"; \
	  else echo "FAIL $$file differs from the $$edge edge of $(HANDOFF_REFERENCE_TOP_DEF)"; status=1; fi; \
	done > $(3); \
	if [ $$status -eq 0 ]; then echo "pin orders against the reference: PASS" >> $(3); \
	else echo "pin orders against the reference: FAIL" >> $(3); fi; \
	cat $(3); test $$status -eq 0
endef

handoff-check-pin_orders_reference: $(HANDOFF)/pins/north.txt $(HANDOFF)/pins/south.txt
	@mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_pins_reference,$(HANDOFF)/pins/north.txt,$(HANDOFF)/pins/south.txt,$(HANDOFF_CHECKS)/pin_orders_reference.txt)

# Each supply pin of the strip must hold a TopMetal2 strap over the strip's whole width, a RECT
# from x 0 to the width of SIZE among the pin's TopMetal2 shapes: $(call handoff_supply_pins,LEF,report)
define handoff_supply_pins
	width=$$(awk '$$1 == "SIZE" { print $$2; exit }' $(1)); status=0; \
	for net in VDD VSS; do \
	  straps=$$(awk -v net=$$net '$$1 == "PIN" && $$2 == net { inside = 1 } $$1 == "END" && $$2 == net { inside = 0 } \
	    inside && $$1 == "LAYER" { layer = $$2 } inside && layer == "TopMetal2" && $$1 == "RECT"' $(1) \
	    | grep -cE "^ *RECT +0 [0-9.]+ $$width [0-9.]+ ;"); \
	  echo "$$net: $$straps TopMetal2 straps of $$width um in $(1)"; \
	  [ $$straps -gt 0 ] || status=1; \
	done > $(2); \
	if [ $$status -eq 0 ]; then echo "supply pins: PASS" >> $(2); else echo "supply pins: FAIL" >> $(2); fi; \
	cat $(2); test $$status -eq 0
endef

handoff-check-supply_pins: $(HANDOFF)/lef/mrc_top.lef
	@mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_supply_pins,$<,$(HANDOFF_CHECKS)/supply_pins.txt)

handoff-check-scan_constants: $(foreach level,mrc_top mrc_part,$(HANDOFF_CORNERS:%=$(HANDOFF)/lib/$(level)_%.lib))
	@mkdir -p $(HANDOFF_CHECKS)
	status=0; for corner in $(HANDOFF_CORNERS); do for level in mrc_top mrc_part; do \
	  echo "== $$level $$corner"; python3 scripts/liberty_ports.py constant $(HANDOFF)/lib/$${level}_$$corner.lib \
	    $(HANDOFF_LOGS)/$${level}_model_$$corner.log scan_en test_mode || status=1; \
	done; done > $(HANDOFF_CHECKS)/scan_constants.txt; cat $(HANDOFF_CHECKS)/scan_constants.txt; test $$status -eq 0

handoff-check-gds: $(HANDOFF)/gds/mrc_top.gds $(HANDOFF)/gds/mrc_part.gds
	@mkdir -p $(HANDOFF_CHECKS)
	$(PYTHON_EXE) scripts/check_gds.py $(HANDOFF)/gds/mrc_top.gds $(HANDOFF_TOP_RESULTS)/6_final.def \
	  $(HANDOFF_PART_RESULTS)/6_final.def > $(HANDOFF_CHECKS)/gds.txt; status=$$?; \
	$(PYTHON_EXE) scripts/check_gds.py $(HANDOFF)/gds/mrc_part.gds $(HANDOFF_PART_RESULTS)/6_final.def \
	  >> $(HANDOFF_CHECKS)/gds.txt || status=1; cat $(HANDOFF_CHECKS)/gds.txt; test $$status -eq 0

# Flat timing of the same layouts for the model check, one corner a session, each port from a zero
# delay at the clock port: the strip with both netlists, the partition alone
HANDOFF_PORTS_CORNERS = slow fast
# The limit lies between the largest difference of a model with the derates and the smallest of one
# without them (runs record "Strip Liberty with the late derate").
HANDOFF_PORTS_LIMIT = 0.02
HANDOFF_PORTS = $(HANDOFF_PORTS_CORNERS:%=$(HANDOFF_LOGS)/ports_mrc_top_%.txt) \
  $(HANDOFF_PORTS_CORNERS:%=$(HANDOFF_LOGS)/ports_mrc_part_%.txt)

$(HANDOFF_LOGS)/ports_mrc_top_%.txt: $(HANDOFF)/verilog/mrc_top.v $(HANDOFF)/verilog/mrc_part.v \
  $(HANDOFF)/spef/mrc_top_%.spef $(HANDOFF)/spef/mrc_part_%.spef $(HANDOFF_LOGS)/mrc_top.func.model.sdc scripts/liberty_ports.tcl
	PORTS_ROLE=flat PORTS_CORNER=$* PORTS_SDC=$(word 5,$^) PORTS_TOP_NETLIST=$< PORTS_PART_NETLIST=$(word 2,$^) \
	  PORTS_TOP_SPEF=$(word 3,$^) PORTS_PART_SPEF=$(word 4,$^) $(HANDOFF_PNR) scripts/liberty_ports.tcl > $@ 2>&1 \
	  || { mv $@ $@.failed; tail -5 $@.failed; exit 1; }

$(HANDOFF_LOGS)/ports_mrc_part_%.txt: $(HANDOFF)/verilog/mrc_part.v $(HANDOFF)/spef/mrc_part_%.spef \
  $(HANDOFF_LOGS)/mrc_part.func.model.sdc scripts/liberty_ports.tcl
	PORTS_ROLE=part PORTS_CORNER=$* PORTS_SDC=$(word 3,$^) PORTS_PART_NETLIST=$< PORTS_PART_SPEF=$(word 2,$^) \
	  $(HANDOFF_PNR) scripts/liberty_ports.tcl > $@ 2>&1 || { mv $@ $@.failed; tail -5 $@.failed; exit 1; }

# every model of both levels at both corners against that flat timing
handoff-check-liberty_ports: $(foreach level,mrc_top mrc_part,$(HANDOFF_PORTS_CORNERS:%=$(HANDOFF)/lib/$(level)_%.lib)) \
  $(HANDOFF_PORTS)
	@mkdir -p $(HANDOFF_CHECKS)
	status=0; for corner in $(HANDOFF_PORTS_CORNERS); do for level in mrc_top mrc_part; do \
	  python3 scripts/liberty_ports.py compare $(HANDOFF)/lib/$${level}_$$corner.lib $(HANDOFF_LOGS)/ports_$${level}_$$corner.txt \
	    --limit $(HANDOFF_PORTS_LIMIT) || status=1; echo; \
	done; done > $(HANDOFF_CHECKS)/liberty_ports.txt; cat $(HANDOFF_CHECKS)/liberty_ports.txt; \
	grep '^largest difference' $(HANDOFF_CHECKS)/liberty_ports.txt; test $$status -eq 0

# Each flow keeps a copy of the constraints that it read, 1_2_yosys.sdc, which must equal this
# tree's file: the partition's budgets, and the top's flow constraints, which read the strip's own
# at run time. A synthesis run after the finished layout replaces the copy.
# $(call handoff_constraints,file:copy ...,report)
define handoff_constraints
	status=0; for pair in $(1); do \
	  if cmp -s $${pair%%:*} $${pair#*:}; then echo "PASS $${pair#*:} equals $${pair%%:*}"; \
	  else echo "FAIL $${pair#*:} differs from $${pair%%:*}"; status=1; fi; \
	done > $(2); \
	if [ $$status -eq 0 ]; then echo "constraints: PASS" >> $(2); else echo "constraints: FAIL" >> $(2); fi; \
	cat $(2); test $$status -eq 0
endef
HANDOFF_CONSTRAINTS = constraints/mrc_part.func.sdc:$(HANDOFF_PART_RESULTS)/1_2_yosys.sdc \
  $(TOP_SDC):$(HANDOFF_TOP_RESULTS)/1_2_yosys.sdc

handoff-check-constraints:
	@mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_constraints,$(HANDOFF_CONSTRAINTS),$(HANDOFF_CHECKS)/constraints.txt)

# The checks on bad inputs, each of which must fail as named: pin orders with two pairs swapped and
# one remote pin over the wrong partition pin, the partition's LEF with its supply on TopMetal1, the
# flow's partition view written with the scan controls free, the strip's slow model as the layout
# program writes it, without the derates in its delay arcs, the partition's GDS as the strip's, and the
# top's copy of its constraints against the partition's.
.PHONY: handoff-bad handoff-pins-bad handoff-lef-bad handoff-liberty-bad handoff-ports-bad handoff-gds-bad \
  handoff-constraints-bad
handoff-bad: handoff-pins-bad handoff-lef-bad handoff-liberty-bad handoff-ports-bad handoff-gds-bad handoff-constraints-bad

handoff-pins-bad: $(HANDOFF)/pins/north.txt $(HANDOFF)/pins/south.txt
	mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/pin_orders_bad/north.sed $(HANDOFF)/pins/north.txt > $(HANDOFF_BAD)/north.txt
	sed -f tests/cases/pin_orders_bad/south.sed $(HANDOFF)/pins/south.txt > $(HANDOFF_BAD)/south.txt
	python3 scripts/check_pin_orders.py doc/integration.rst $(HANDOFF_BAD)/north.txt $(HANDOFF_BAD)/south.txt \
	  > $(HANDOFF_BAD)/pin_orders.txt; status=$$?; cat $(HANDOFF_BAD)/pin_orders.txt; test $$status -ne 0 \
	  && grep -q '^FAIL north [0-9]*: rem_ready\[5\], the notes give rem_valid\[5\]' $(HANDOFF_BAD)/pin_orders.txt \
	  && grep -q '^FAIL north [0-9]*: rem_data\[360\] stands above u_part2/rem_data\[41\]' $(HANDOFF_BAD)/pin_orders.txt \
	  && grep -q '^FAIL south [0-9]*: out_ready, the notes give out_valid' $(HANDOFF_BAD)/pin_orders.txt
	! ( $(call handoff_pins_reference,$(HANDOFF_BAD)/north.txt,$(HANDOFF_BAD)/south.txt,$(HANDOFF_BAD)/pin_orders_reference.txt) )
	grep -q '^FAIL .*north.txt differs from the north edge' $(HANDOFF_BAD)/pin_orders_reference.txt

handoff-lef-bad: $(HANDOFF)/lef/mrc_part.lef
	mkdir -p $(HANDOFF_BAD)
	! ( $(call handoff_supply_pins,$<,$(HANDOFF_BAD)/supply_pins.txt) )
	grep -q '^VDD: 0 TopMetal2 straps' $(HANDOFF_BAD)/supply_pins.txt

HANDOFF_PART_ABSTRACT ?= $(ABSTRACT)
handoff-liberty-bad:
	mkdir -p $(HANDOFF_BAD)
	python3 scripts/liberty_ports.py constant $(HANDOFF_PART_ABSTRACT)/mrc_part_slow.lib $(HANDOFF_PART_ABSTRACT)/slow.log \
	  scan_en test_mode > $(HANDOFF_BAD)/scan_constants.txt; status=$$?; cat $(HANDOFF_BAD)/scan_constants.txt; \
	  test $$status -ne 0 && grep -q '^FAIL .*pin scan_en has arcs' $(HANDOFF_BAD)/scan_constants.txt

handoff-ports-bad: $(HANDOFF_LOGS)/mrc_top_slow.model.lib $(HANDOFF_LOGS)/ports_mrc_top_slow.txt
	mkdir -p $(HANDOFF_BAD)
	python3 scripts/liberty_ports.py compare $^ --limit $(HANDOFF_PORTS_LIMIT) > $(HANDOFF_BAD)/liberty_ports.txt; \
	  status=$$?; cat $(HANDOFF_BAD)/liberty_ports.txt; test $$status -ne 0 \
	  && grep -q '^FAIL mrc_top_slow cfg_ready max: Liberty [0-9.]* ns, flat [0-9.]* ns, difference -0\.2' $(HANDOFF_BAD)/liberty_ports.txt \
	  && grep -q '^FAIL mrc_top_slow out_data\[[0-9]*\] min: .* difference +0\.' $(HANDOFF_BAD)/liberty_ports.txt

handoff-gds-bad: $(HANDOFF)/gds/mrc_part.gds
	mkdir -p $(HANDOFF_BAD)
	$(PYTHON_EXE) scripts/check_gds.py $< $(HANDOFF_TOP_RESULTS)/6_final.def $(HANDOFF_PART_RESULTS)/6_final.def \
	  > $(HANDOFF_BAD)/gds.txt; status=$$?; cat $(HANDOFF_BAD)/gds.txt; test $$status -ne 0 \
	  && grep -q '^FAIL mrc_part: 0 in the GDS, 4 placed' $(HANDOFF_BAD)/gds.txt

handoff-constraints-bad:
	mkdir -p $(HANDOFF_BAD)
	! ( $(call handoff_constraints,constraints/mrc_part.func.sdc:$(HANDOFF_TOP_RESULTS)/1_2_yosys.sdc,$(HANDOFF_BAD)/constraints.txt) )
	grep -q '^FAIL .*1_2_yosys.sdc differs from constraints/mrc_part.func.sdc' $(HANDOFF_BAD)/constraints.txt
