include tools/extract.mk

# final databases, by default the flows' own; point the results folders elsewhere to extract a copy
EXTRACT_PART_RESULTS ?= build/mrc_part/results
EXTRACT_TOP_RESULTS ?= build/mrc_top/results/ihp-sg13g2/mrc_top/base
EXTRACT_PART_VIEWS ?= $(EXTRACT_PART_RESULTS)/../abstract
EXTRACT_PART_DIR ?= build/mrc_part/spef
EXTRACT_TOP_DIR ?= build/mrc_top/spef

# rules, cut resistance and corners as sign-off takes them
EXTRACT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
EXTRACT_RULES = $(EXTRACT_PLATFORM)/rcx_patterns.rules
EXTRACT_TECH_LEF = $(EXTRACT_PLATFORM)/lef/sg13g2_tech.lef
# Sign-off extracts model 0 of the rules once and scales its capacitance, not its resistance,
# by these factors for maximum and minimum RC (the C_UNIT of its SPEF files).
EXTRACT_SCALES = slow 1.12 typ 1 fast 0.88

# Each level is read from its final DEF with the LEF views that its flow reads.
EXTRACT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
EXTRACT_CELLS = $(EXTRACT_PLATFORM)/lef/sg13g2_stdcell.lef
EXTRACT_PART_LEFS = $(EXTRACT_CELLS) $(EXTRACT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(EXTRACT_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
EXTRACT_TOP_LEFS = $(EXTRACT_CELLS) $(EXTRACT_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.lef $(EXTRACT_PART_VIEWS)/mrc_part.lef

# The extraction runs in OpenROAD, as sign-off's does: the layout program's own, with the same
# rules and cut resistance, found up to 0.11 ns of slack apart from sign-off's in the partition.
# $(call extract_level,DEF,folder,LEF views)
define extract_level
	mkdir -p $(2)
	rm -f $(2)/*.spef $(2)/extraction.txt
	EXTRACT_DEF=$(1) EXTRACT_DIR=$(2) EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_TECH_LEF=$(EXTRACT_TECH_LEF) \
	  EXTRACT_LEFS="$(3)" EXTRACT_SCALES="$(EXTRACT_SCALES)" \
	  openroad -no_splash -no_init -threads $(EXTRACT_THREADS) -exit scripts/extract.tcl > $(2)/extract.log 2>&1; status=$$?; \
	  grep -E '^EXTRACT|RCX-0045' $(2)/extract.log; test $$status -eq 0 && grep -q '^EXTRACT DONE' $(2)/extract.log
endef

.PHONY: extract-part extract-top
extract-part:
	$(call extract_level,$(EXTRACT_PART_RESULTS)/6_final.def,$(EXTRACT_PART_DIR),$(EXTRACT_PART_LEFS))

extract-top:
	$(call extract_level,$(EXTRACT_TOP_RESULTS)/6_final.def,$(EXTRACT_TOP_DIR),$(EXTRACT_TOP_LEFS))

# Correlation with a sign-off run: capacitance by layer, and the worst endpoints of the functional
# mode, setup at the slow corner and hold at the fast one, on sign-off's parasitics, on the flow's
# own SPEF and on the per-corner extraction.
RC_SIGNOFF_PART ?= build/signoff/mrc_part/parasitics
RC_SIGNOFF_TOP ?= build/signoff/mrc_top/parasitics
RC_OUT ?= build/rc
RC_COUNT ?= 20
RC_SIGNOFF_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C

# $(call rc_level,level,results,sign-off parasitics,extraction folder)
define rc_level
	python3 scripts/rc_compare.py layers $(2)/6_final.def signoff=$(3)/slow_1p08V_125C.spef \
	  flow=$(2)/6_final.spef extraction=$(4)/slow.spef > $(RC_OUT)/$(1)_layers.txt || status=1; \
	for pair in $(RC_SIGNOFF_CORNERS); do \
	  corner=$${pair%:*}; for source in signoff:$(3)/$${pair#*:}.spef flow:$(2)/6_final.spef extraction:$(4)/$$corner.spef; do \
	    env -u SDC_SCAN_FREE RC_LEVEL=$(1) RC_DB=$(2)/6_final.odb RC_SDC=constraints/mrc_$(1).func.sdc RC_SPEF=$${source#*:} \
	      RC_CORNER=$$corner RC_PART_LIB=$(EXTRACT_PART_VIEWS)/mrc_part_$$corner.lib \
	      $(EXTRACT_SESSION) scripts/rc_slacks.tcl > $(RC_OUT)/$(1)_$${corner}_$${source%%:*}.txt 2>&1 || status=1; \
	  done; \
	  python3 scripts/rc_compare.py slacks $(RC_COUNT) $(foreach source,signoff flow extraction,$(source)=$(RC_OUT)/$(1)_$${corner}_$(source).txt) \
	    > $(RC_OUT)/$(1)_$${corner}_slacks.txt || status=1; \
	done
endef

.PHONY: rc-correlation
rc-correlation: extract-part extract-top
	mkdir -p $(RC_OUT)
	status=0; \
	$(call rc_level,part,$(EXTRACT_PART_RESULTS),$(RC_SIGNOFF_PART),$(EXTRACT_PART_DIR)); \
	$(call rc_level,top,$(EXTRACT_TOP_RESULTS),$(RC_SIGNOFF_TOP),$(EXTRACT_TOP_DIR)); \
	grep -h -E '^FAIL|^worst slack|less signoff' $(RC_OUT)/*_layers.txt $(RC_OUT)/*_slacks.txt; \
	grep -h -E 'RC ERROR' $(RC_OUT)/*_*_*.txt; test $$status -eq 0
