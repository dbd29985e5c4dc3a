include tools/checks.mk

# inputs, by default the flows' own results; point them elsewhere to check a copy
CHECK_OUT ?= build/checks
CHECK_PART ?= build/mrc_part
CHECK_PART_RESULTS ?= $(CHECK_PART)/results
CHECK_PART_LOGS ?= $(CHECK_PART)/logs
CHECK_TOP_RESULTS ?= build/mrc_top/results/ihp-sg13g2/mrc_top/base
CHECK_TOP_LOGS ?= build/mrc_top/logs/ihp-sg13g2/mrc_top/base
CHECK_PART_NETLIST ?= $(CHECK_PART_RESULTS)/6_final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_PART_DEF ?= $(CHECK_PART_RESULTS)/6_final.def
CHECK_TOP_DEF ?= $(CHECK_TOP_RESULTS)/6_final.def
CHECK_PART_FLOORPLAN ?= $(CHECK_PART_RESULTS)/2_floorplan.odb
CHECK_IR_PART ?= build/signoff/mrc_part/ir
CHECK_IR_TOP ?= build/signoff/mrc_top/ir

# the per-corner extraction of the same databases
EXTRACT_PART_RESULTS ?= $(CHECK_PART_RESULTS)
EXTRACT_TOP_RESULTS ?= $(CHECK_TOP_RESULTS)
include flow/extract.mk

# cell and memory models
CHECK_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_MODELS = -v $(CHECK_CELLS)/sg13g2_stdcell.v -v $(CHECK_CELLS)/sg13g2_udp.v \
  $(CHECK_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(CHECK_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CHECK_SRAMS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(CHECK_SRAMS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(CHECK_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
# sources and bench, by default this tree's; a patched copy can take their place
CHECK_RTL_DIR ?= rtl
CHECK_BENCH ?= tb/mrc_tb.sv
CHECK_RTL = $(sort $(wildcard $(CHECK_RTL_DIR)/*.v))
CHECK_TOP_RTL = $(addprefix $(CHECK_RTL_DIR)/,$(addsuffix .v,mrc_top mrc_align_ctrl mrc_ref_bcast mrc_combine mrc_out_merge \
  mrc_cfg mrc_reset_sync mrc_sram_1p256x16))
CHECK_PART_RTL = $(filter-out $(CHECK_TOP_RTL),$(CHECK_RTL))
# the clock-gate wrapper serves both levels, so the top's RTL takes it when the partitions are netlists
CHECK_GATE_WRAPPER = $(if $(wildcard $(CHECK_PART_NETLIST)),$(CHECK_RTL_DIR)/mrc_clock_gate.v)

.PHONY: checks-own checks-own-bad
checks-own: unit scan-part scan-top xcheck flat-timing scan-enable gate-sim ir-part ir-top check-partition
checks-own-bad: scan-bad xcheck-bad flat-timing-bad scan-enable-bad gate-sim-bad ir-bad check-partition-bad antenna-strict-bad

# scan shift through every chain, chain lengths from the stitch logs (a functional ECO that adds
# registers to a chain writes lines of the same form)
CHECK_PART_SCAN_LOG ?= $(CHECK_PART_LOGS)/3_3_place_gp.log
.PHONY: scan-part scan-top scan-bad
scan-part:
	mkdir -p $(CHECK_OUT)/scan
	lengths=$$(python3 scripts/scan_lengths.py $(CHECK_PART_SCAN_LOG) $(CHECK_PART_NETLIST)) && \
	$(call check_gate_sim,$(CHECK_OUT)/scan/part.log,SCAN PASS,--top mrc_scan_tb tests/scan/mrc_scan_tb.sv \
	  $(CHECK_PART_NETLIST) $(CHECK_MODELS) $$lengths)

scan-top:
	mkdir -p $(CHECK_OUT)/scan
	lengths=$$(python3 scripts/scan_lengths.py $(CHECK_PART_SCAN_LOG) $(CHECK_PART_NETLIST) \
	  $(CHECK_TOP_LOGS)/3_3_place_gp.log $(CHECK_TOP_NETLIST)) && \
	$(call check_gate_sim,$(CHECK_OUT)/scan/top.log,SCAN PASS,--top mrc_scan_tb +define+SCAN_TOP \
	  tests/scan/mrc_scan_tb.sv $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) $(CHECK_MODELS) $$lengths)

# the partition's netlist with chain 3 cut at its first flop
scan-bad:
	mkdir -p $(CHECK_OUT)/scan
	sed -f tests/cases/scan_cut.sed $(CHECK_PART_NETLIST) > $(CHECK_OUT)/scan/mrc_part_cut.v
	! cmp -s $(CHECK_PART_NETLIST) $(CHECK_OUT)/scan/mrc_part_cut.v
	lengths=$$(python3 scripts/scan_lengths.py $(CHECK_PART_SCAN_LOG) $(CHECK_OUT)/scan/mrc_part_cut.v) && \
	$(call check_gate_sim_fails,$(CHECK_OUT)/scan/cut.log,SCAN FAIL chain 3: pattern never seen,--top mrc_scan_tb \
	  tests/scan/mrc_scan_tb.sv $(CHECK_OUT)/scan/mrc_part_cut.v $(CHECK_MODELS) $$lengths)

# control outputs known after reset, on the RTL and on the netlists
.PHONY: xcheck xcheck-bad xcheck-netlist
xcheck:
	mkdir -p $(CHECK_OUT)/xcheck
	$(call check_sim,$(CHECK_OUT)/xcheck/rtl.log,XCHECK PASS,--top mrc_xcheck_tb tests/xcheck/mrc_xcheck_tb.sv \
	  $(CHECK_RTL) $(CHECK_MODELS))

# data outputs are unknown while out_valid is low, so the data check must fail
xcheck-bad:
	mkdir -p $(CHECK_OUT)/xcheck
	$(call check_sim_fails,$(CHECK_OUT)/xcheck/data.log,XCHECK unknown out_data,--top mrc_xcheck_tb +define+XCHECK_DATA \
	  tests/xcheck/mrc_xcheck_tb.sv $(CHECK_RTL) $(CHECK_MODELS))

xcheck-netlist:
	mkdir -p $(CHECK_OUT)/xcheck
	$(call check_gate_sim,$(CHECK_OUT)/xcheck/netlist.log,XCHECK PASS,--top mrc_xcheck_tb tests/xcheck/mrc_xcheck_tb.sv \
	  $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) $(CHECK_MODELS))

# Flat timing of both levels beside the partition's budgets, one mode and corner a session, on the
# per-corner extraction of the checked databases; a sign-off run's SPEF files can take these names.
CHECK_FLAT_PAIRS = func:slow func:fast shift:slow shift:fast
CHECK_PART_SPEF_SLOW ?= $(EXTRACT_PART_DIR)/slow.spef
CHECK_PART_SPEF_FAST ?= $(EXTRACT_PART_DIR)/fast.spef
CHECK_TOP_SPEF_SLOW ?= $(EXTRACT_TOP_DIR)/slow.spef
CHECK_TOP_SPEF_FAST ?= $(EXTRACT_TOP_DIR)/fast.spef
.PHONY: flat-timing flat-timing-bad
# The flows' final netlists leave out the antenna diodes, whose pins the extraction names, and the
# nets on them were timed without parasitics; flat timing reads netlists that keep them.
CHECK_FLAT_PART_NETLIST ?= $(CHECK_PART_RESULTS)/6_final_diodes.v
CHECK_FLAT_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final_diodes.v
.PHONY: flat-netlists
flat-netlists:
	mkdir -p $(CHECK_OUT)/netlist
	NETLIST_DB=$(CHECK_PART_RESULTS)/6_final.odb NETLIST_OUT=$(CHECK_FLAT_PART_NETLIST) $(CHECK_PNR) scripts/write_netlist.tcl \
	  > $(CHECK_OUT)/netlist/mrc_part.log 2>&1
	NETLIST_DB=$(CHECK_TOP_RESULTS)/6_final.odb NETLIST_OUT=$(CHECK_FLAT_TOP_NETLIST) $(CHECK_PNR) scripts/write_netlist.tcl \
	  > $(CHECK_OUT)/netlist/mrc_top.log 2>&1

# the hand-off gives its own netlists and parasitics and sets this empty
CHECK_FLAT_INPUTS ?= extract-part extract-top flat-netlists
flat-timing: $(CHECK_FLAT_INPUTS)
	mkdir -p $(CHECK_OUT)/flat
	status=0; for pair in $(CHECK_FLAT_PAIRS); do \
	  mode=$${pair%:*}; corner=$${pair#*:}; \
	  if [ $$corner = slow ]; then part_spef=$(CHECK_PART_SPEF_SLOW); top_spef=$(CHECK_TOP_SPEF_SLOW); \
	  else part_spef=$(CHECK_PART_SPEF_FAST); top_spef=$(CHECK_TOP_SPEF_FAST); fi; \
	  env -u SDC_SCAN_FREE FLAT_ROLE=part FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PART_NETLIST=$(CHECK_FLAT_PART_NETLIST) \
	    FLAT_PART_SPEF=$$part_spef FLAT_SDC=constraints/mrc_part.$$mode.sdc \
	    $(CHECK_PNR) scripts/flat_timing.tcl > $(CHECK_OUT)/flat/part_$${mode}_$$corner.txt 2>&1 || status=1; \
	  env -u SDC_SCAN_FREE FLAT_ROLE=flat FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PART_NETLIST=$(CHECK_FLAT_PART_NETLIST) \
	    FLAT_PART_SPEF=$$part_spef FLAT_TOP_NETLIST=$(CHECK_FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$$top_spef \
	    FLAT_SDC=constraints/mrc_top.$$mode.sdc \
	    $(CHECK_PNR) scripts/flat_timing.tcl > $(CHECK_OUT)/flat/flat_$${mode}_$$corner.txt 2>&1 || status=1; \
	done; \
	python3 scripts/flat_table.py $(CHECK_OUT)/flat $(CHECK_FLAT_PAIRS) > $(CHECK_OUT)/flat/table.txt || status=1; \
	grep -E '^FAIL|^note|^parasitics|^flat timing|figures;' $(CHECK_OUT)/flat/table.txt | head -50; \
	grep -h 'FLAT ERROR' $(CHECK_OUT)/flat/*_*.txt; test $$status -eq 0

# A session cut short, with a damaged line, and its flat half missing; then the parasitics of
# another database, and the slow extraction given for the fast corner.
CHECK_FLAT_BAD = tests/cases/flat_parasitics_bad
flat-timing-bad:
	mkdir -p $(CHECK_OUT)
	python3 scripts/flat_table.py tests/cases/flat_timing_bad func:slow > $(CHECK_OUT)/flat_bad.txt; \
	  status=$$?; grep '^FAIL\|^flat timing' $(CHECK_OUT)/flat_bad.txt; \
	  test $$status -ne 0 && grep -q 'unparsed line' $(CHECK_OUT)/flat_bad.txt && grep -q '^FAIL missing' $(CHECK_OUT)/flat_bad.txt
	for corner in slow fast; do \
	  env -u SDC_SCAN_FREE FLAT_ROLE=part FLAT_MODE=func FLAT_CORNER=$$corner FLAT_PART_NETLIST=$(CHECK_FLAT_BAD)/mrc_part.v \
	    FLAT_PART_SPEF=$(CHECK_FLAT_BAD)/slow.spef FLAT_SDC=constraints/mrc_part.func.sdc \
	    $(CHECK_PNR) scripts/flat_timing.tcl > $(CHECK_OUT)/flat_bad_$$corner.txt 2>&1; \
	  test $$? -ne 0 || exit 1; grep 'FLAT ERROR' $(CHECK_OUT)/flat_bad_$$corner.txt || exit 1; \
	done; \
	grep -q 'FLAT ERROR .* is extracted from /nowhere/mrc_top/results/6_final.odb' $(CHECK_OUT)/flat_bad_slow.txt \
	  && grep -q 'FLAT ERROR .* is not the extraction of the fast corner' $(CHECK_OUT)/flat_bad_fast.txt

# scan_en in the shift mode, at each level and flat across both, one corner a session: the worst
# setup and hold to the scan flops' scan enables, the clock gates' test enables and the rest
CHECK_PART_VIEWS ?= $(PART_VIEWS)
.PHONY: scan-enable scan-enable-bad
# $(call scan_enable,role,corner,shift constraints,output)
define scan_enable
	SCAN_ROLE=$(1) SCAN_CORNER=$(2) SCAN_SDC=$(3) SCAN_PART_NETLIST=$(CHECK_FLAT_PART_NETLIST) \
	  SCAN_PART_SPEF=$(if $(filter slow,$(2)),$(CHECK_PART_SPEF_SLOW),$(CHECK_PART_SPEF_FAST)) \
	  SCAN_PART_LIB=$(CHECK_PART_VIEWS)/mrc_part_$(2).lib SCAN_TOP_NETLIST=$(CHECK_FLAT_TOP_NETLIST) \
	  SCAN_TOP_SPEF=$(if $(filter slow,$(2)),$(CHECK_TOP_SPEF_SLOW),$(CHECK_TOP_SPEF_FAST)) \
	  $(CHECK_PNR) scripts/scan_enable.tcl > $(4) 2>&1
endef

scan-enable: $(CHECK_FLAT_INPUTS)
	mkdir -p $(CHECK_OUT)/scan_enable
	$(call scan_enable,part,slow,constraints/mrc_part.shift.sdc,$(CHECK_OUT)/scan_enable/part_slow.txt)
	$(call scan_enable,part,fast,constraints/mrc_part.shift.sdc,$(CHECK_OUT)/scan_enable/part_fast.txt)
	$(call scan_enable,top,slow,constraints/mrc_top.shift.sdc,$(CHECK_OUT)/scan_enable/top_slow.txt)
	$(call scan_enable,top,fast,constraints/mrc_top.shift.sdc,$(CHECK_OUT)/scan_enable/top_fast.txt)
	$(call scan_enable,flat,slow,constraints/mrc_top.shift.sdc,$(CHECK_OUT)/scan_enable/flat_slow.txt)
	$(call scan_enable,flat,fast,constraints/mrc_top.shift.sdc,$(CHECK_OUT)/scan_enable/flat_fast.txt)
	python3 scripts/scan_enable_table.py $(addprefix $(CHECK_OUT)/scan_enable/,part_slow.txt part_fast.txt \
	  top_slow.txt top_fast.txt flat_slow.txt flat_fast.txt) > $(CHECK_OUT)/scan_enable/table.txt; \
	  status=$$?; cat $(CHECK_OUT)/scan_enable/table.txt; test $$status -eq 0

# The partition's shift mode with scan_en held at 1, as release 2.0 had it, which times no path
# from scan_en; then scan_en a shift period late, which misses setup at every scan enable.
CHECK_SCAN_ENABLE_BAD = $(CHECK_OUT)/scan_enable_bad
scan-enable-bad: $(CHECK_FLAT_INPUTS)
	mkdir -p $(CHECK_SCAN_ENABLE_BAD)
	{ cat constraints/mrc_part.shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(CHECK_SCAN_ENABLE_BAD)/held.sdc
	{ cat constraints/mrc_part.shift.sdc; echo 'set_input_delay {*}$$outside -max 20.0 [get_ports scan_en]'; } \
	  > $(CHECK_SCAN_ENABLE_BAD)/late.sdc
	$(call scan_enable,part,slow,$(CHECK_SCAN_ENABLE_BAD)/held.sdc,$(CHECK_SCAN_ENABLE_BAD)/held.txt)
	$(call scan_enable,part,slow,$(CHECK_SCAN_ENABLE_BAD)/late.sdc,$(CHECK_SCAN_ENABLE_BAD)/late.txt)
	! python3 scripts/scan_enable_table.py $(CHECK_SCAN_ENABLE_BAD)/held.txt > $(CHECK_SCAN_ENABLE_BAD)/held_table.txt
	grep '^FAIL' $(CHECK_SCAN_ENABLE_BAD)/held_table.txt
	grep -q '^FAIL .*scan_en reaches no scan enable' $(CHECK_SCAN_ENABLE_BAD)/held_table.txt \
	  && grep -q '^FAIL .*no timed setup path from scan_en$$' $(CHECK_SCAN_ENABLE_BAD)/held_table.txt
	! python3 scripts/scan_enable_table.py $(CHECK_SCAN_ENABLE_BAD)/late.txt > $(CHECK_SCAN_ENABLE_BAD)/late_table.txt
	grep '^FAIL' $(CHECK_SCAN_ENABLE_BAD)/late_table.txt
	grep -q '^FAIL part slow flops setup -[0-9.]* ns at .*/SCE' $(CHECK_SCAN_ENABLE_BAD)/late_table.txt

# The workload on the routed netlists, or the RTL of a level whose netlist is missing: latency, and
# the cycle in which each partition loads the broadcast reference.
CHECK_GATE_TOP = $(if $(wildcard $(CHECK_TOP_NETLIST)),$(CHECK_TOP_NETLIST),$(CHECK_TOP_RTL) $(CHECK_GATE_WRAPPER))
CHECK_GATE_PART = $(if $(wildcard $(CHECK_PART_NETLIST)),$(CHECK_PART_NETLIST),$(CHECK_PART_RTL))
CHECK_GATE_PROBES = $(if $(wildcard $(CHECK_PART_NETLIST)),$(CHECK_PART_NETLIST),rtl:$(CHECK_LANES))
CHECK_LANES ?= 1
.PHONY: gate-sim gate-sim-bad
gate-sim:
	mkdir -p $(CHECK_OUT)/gate
	@echo "gate-sim: top from $(if $(wildcard $(CHECK_TOP_NETLIST)),$(CHECK_TOP_NETLIST),the RTL (no netlist at $(CHECK_TOP_NETLIST)))"
	@echo "gate-sim: partitions from $(if $(wildcard $(CHECK_PART_NETLIST)),$(CHECK_PART_NETLIST),the RTL (no netlist at $(CHECK_PART_NETLIST)))"
	@echo "gate-sim: cells without their timing, so no parasitics are read"
	python3 scripts/gate_probes.py $(CHECK_GATE_PROBES) > $(CHECK_OUT)/gate/probes.svh
	$(call check_gate_sim,$(CHECK_OUT)/gate/workload.log,GATE PASS,--top mrc_gate_tb -I $(CHECK_OUT)/gate \
	  tests/gate/mrc_gate_tb.sv $(CHECK_BENCH) $(CHECK_GATE_TOP) $(CHECK_GATE_PART) $(CHECK_MODELS) +test=workload)

# the top with the fourth partition's reference data one cycle late
gate-sim-bad:
	mkdir -p $(CHECK_OUT)/gate_bad
	patch -s -o - $(CHECK_RTL_DIR)/mrc_top.v tests/cases/gate_late_reference/mrc_top.patch > $(CHECK_OUT)/gate_bad/mrc_top.v
	python3 scripts/gate_probes.py $(CHECK_GATE_PROBES) > $(CHECK_OUT)/gate_bad/probes.svh
	$(call check_gate_sim_fails,$(CHECK_OUT)/gate_bad/workload.log,GATE FAIL the reference registers differ,--top mrc_gate_tb \
	  -I $(CHECK_OUT)/gate_bad tests/gate/mrc_gate_tb.sv $(CHECK_BENCH) $(CHECK_OUT)/gate_bad/mrc_top.v \
	  $(filter-out $(CHECK_RTL_DIR)/mrc_top.v,$(CHECK_TOP_RTL)) $(CHECK_GATE_WRAPPER) $(CHECK_GATE_PART) $(CHECK_MODELS) +test=workload)

# static drop and supply current after a sign-off run of each level
CHECK_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECK_SRAM_LEFS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,$(addsuffix .lef,\
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist))
CHECK_PART_LEF ?= build/mrc_part/abstract/mrc_part.lef
.PHONY: ir-part ir-top ir-bad
ir-part:
	mkdir -p $(CHECK_OUT)
	python3 scripts/ir_straps.py part $(CHECK_IR_PART) $(CHECK_PART_DEF) $(CHECK_TECH_LEF) $(CHECK_SRAM_LEFS) \
	  > $(CHECK_OUT)/ir_part.txt; status=$$?; grep -v '^PASS current' $(CHECK_OUT)/ir_part.txt; test $$status -eq 0

ir-top:
	mkdir -p $(CHECK_OUT)
	python3 scripts/ir_straps.py top $(CHECK_IR_TOP) $(CHECK_TOP_DEF) $(CHECK_TECH_LEF) $(CHECK_SRAM_LEFS) $(CHECK_PART_LEF) \
	  --with part $(CHECK_IR_PART) > $(CHECK_OUT)/ir_top.txt; status=$$?; grep -v '^PASS current' $(CHECK_OUT)/ir_top.txt; \
	  test $$status -eq 0

# a drop of 2.7% on VDD, a current file without its current column, and no files of VSS
ir-bad:
	mkdir -p $(CHECK_OUT)
	python3 scripts/ir_straps.py part tests/cases/ir_bad $(CHECK_PART_DEF) $(CHECK_TECH_LEF) $(CHECK_SRAM_LEFS) \
	  > $(CHECK_OUT)/ir_bad.txt; status=$$?; cat $(CHECK_OUT)/ir_bad.txt; test $$status -ne 0 \
	  && grep -q '^FAIL drop/VDD' $(CHECK_OUT)/ir_bad.txt && grep -q 'lacks the columns Current' $(CHECK_OUT)/ir_bad.txt \
	  && grep -q 'missing tests/cases/ir_bad/VSS' $(CHECK_OUT)/ir_bad.txt

# The partition's utilization on the basis that fixed its outline, the synthesized netlist with every
# flop at its scan twin's area and the macros over the core, and beside it, for information, the
# footprints after the floorplan, placement and the finish. Channels and the strip's aspect are the
# top's floorplan check.
CHECK_PART_UTILIZATION ?= 62
CHECK_PART_TOLERANCE ?= 1.5
CHECK_PART_SYNTH ?= $(CHECK_PART)/synth/mrc_part.v
CHECK_PART_PLACED ?= $(CHECK_PART_RESULTS)/3_place.odb
CHECK_PART_FINISHED ?= $(CHECK_PART_RESULTS)/6_final.odb
CHECK_PART_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/,$(addsuffix _slow_1p08V_125C.lib,\
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist))
define check_partition
	CHECK_DB=$(CHECK_PART_FLOORPLAN) CHECK_NETLIST=$(CHECK_PART_SYNTH) CHECK_LIBS="$(CHECK_PART_LIBS)" \
	  CHECK_UTILIZATION=$(1) CHECK_TOLERANCE=$(2) $(CHECK_PNR) scripts/check_partition.tcl > $(3) 2>&1; status=$$?; \
	CHECK_DB=$(CHECK_PART_PLACED) CHECK_STAGE=placed $(CHECK_PNR) scripts/check_partition.tcl >> $(3) 2>&1 || status=1; \
	CHECK_DB=$(CHECK_PART_FINISHED) CHECK_STAGE=finished $(CHECK_PNR) scripts/check_partition.tcl >> $(3) 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|INFO)|rror' $(3)
endef

.PHONY: check-partition check-partition-bad
check-partition:
	mkdir -p $(CHECK_OUT)
	$(call check_partition,$(CHECK_PART_UTILIZATION),$(CHECK_PART_TOLERANCE),$(CHECK_OUT)/partition.txt); \
	  test $$status -eq 0

check-partition-bad:
	mkdir -p $(CHECK_OUT)
	$(call check_partition,$(shell sed -n 's/^CHECK_PART_UTILIZATION = //p' tests/cases/partition_bad.mk),$\
	  $(shell sed -n 's/^CHECK_PART_TOLERANCE = //p' tests/cases/partition_bad.mk),$(CHECK_OUT)/partition_bad.txt); \
	  test $$status -ne 0 && grep -q '^FAIL  partition_utilization  [0-9.]*% as synthesized' $(CHECK_OUT)/partition_bad.txt

# Antenna check that counts a protection diode only where the judged layer already joins it. The
# partition's abstract carries no antenna values, so the kit's deck passes nets across its edge that
# only a higher metal joins to their diodes. It runs for about half an hour on the strip, so CI
# leaves it out.
CHECK_ANTENNA_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
CHECK_PART_GDS ?= $(CHECK_PART_RESULTS)/6_final.gds
CHECK_TOP_GDS ?= $(CHECK_TOP_RESULTS)/6_final.gds
# the deck takes a relative report path from the layout's folder, so both paths are absolute
define antenna_strict
	mkdir -p $(CHECK_OUT)/antenna
	python3 scripts/antenna_strict.py deck $(CHECK_ANTENNA_DECK) $(CHECK_OUT)/antenna/strict.drc
	klayout -b -r $(CHECK_OUT)/antenna/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
	  -rd report=$(abspath $(CHECK_OUT))/antenna/$(2).lyrdb -rd threads=2 > $(CHECK_OUT)/antenna/$(2).log 2>&1 \
	  || { tail -5 $(CHECK_OUT)/antenna/$(2).log; exit 1; }
	python3 scripts/antenna_strict.py count $(CHECK_OUT)/antenna/$(2).lyrdb
endef

.PHONY: antenna-strict antenna-strict-part antenna-strict-top antenna-strict-bad
antenna-strict: antenna-strict-part antenna-strict-top

antenna-strict-part:
	$(call antenna_strict,$(CHECK_PART_GDS),mrc_part)

antenna-strict-top:
	$(call antenna_strict,$(CHECK_TOP_GDS),mrc_top)

# a report with one marker, and one that is no marker database
antenna-strict-bad:
	! python3 scripts/antenna_strict.py count tests/cases/antenna_bad/marker.lyrdb
	! python3 scripts/antenna_strict.py count tests/cases/antenna_bad/empty.lyrdb

# clock arrivals at the registers of both levels on the finished top, on extracted wires
CHECK_ARRIVAL_LIBS_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
  $(dir $(CHECK_PART_LEF))mrc_part_slow.lib
CHECK_ARRIVAL_LIBS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
  $(dir $(CHECK_PART_LEF))mrc_part_fast.lib
.PHONY: clock-arrivals
clock-arrivals: extract-top
	mkdir -p $(CHECK_OUT)
	status=0; for corner in slow fast; do \
	  ARRIVAL_DB=$(CHECK_TOP_RESULTS)/6_final.odb ARRIVAL_SDC=constraints/mrc_top.func.sdc ARRIVAL_CORNER=$$corner \
	    ARRIVAL_LIBS="$$(if [ $$corner = slow ]; then echo $(CHECK_ARRIVAL_LIBS_slow); else echo $(CHECK_ARRIVAL_LIBS_fast); fi)" \
	    ARRIVAL_SPEF=$(EXTRACT_TOP_DIR)/$$corner.spef \
	    $(CHECK_PNR) scripts/clock_arrivals.tcl > $(CHECK_OUT)/clock_arrivals_$$corner.txt 2>&1 || status=1; \
	  grep -E '^(clock arrivals|skew|insertion|FAIL)|pin |^(top|partition)' $(CHECK_OUT)/clock_arrivals_$$corner.txt; \
	done; test $$status -eq 0
