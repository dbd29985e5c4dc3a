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

# The layout program splits wires at the pins that the libraries name, so each level reads
# the Liberty that its flow reads.
EXTRACT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EXTRACT_CELLS = $(EXTRACT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EXTRACT_PART_LIBS = $(EXTRACT_CELLS) $(EXTRACT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(EXTRACT_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
EXTRACT_TOP_LIBS = $(EXTRACT_CELLS) $(EXTRACT_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
  $(EXTRACT_PART_VIEWS)/mrc_part_slow.lib

# $(call extract_level,database,folder,libraries)
define extract_level
	mkdir -p $(2)
	rm -f $(2)/*.spef $(2)/extraction.txt
	EXTRACT_DB=$(1) EXTRACT_DIR=$(2) EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_TECH_LEF=$(EXTRACT_TECH_LEF) \
	  EXTRACT_LIBS="$(3)" EXTRACT_SCALES="$(EXTRACT_SCALES)" \
	  $(EXTRACT_SESSION) scripts/extract.tcl > $(2)/extract.log 2>&1; status=$$?; \
	  grep -E '^EXTRACT|RCX-0045' $(2)/extract.log; test $$status -eq 0 && grep -q '^EXTRACT DONE' $(2)/extract.log
endef

.PHONY: extract-part extract-top
extract-part:
	$(call extract_level,$(EXTRACT_PART_RESULTS)/6_final.odb,$(EXTRACT_PART_DIR),$(EXTRACT_PART_LIBS))

extract-top:
	$(call extract_level,$(EXTRACT_TOP_RESULTS)/6_final.odb,$(EXTRACT_TOP_DIR),$(EXTRACT_TOP_LIBS))
