# equivalence of a level's last netlist with its RTL, proved by eqcheck
# $(call equiv_check,top,folder,database,sources,black boxes,libraries,stage hints)
# The prover refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below. Scan is held off and the scan outputs are left out.
# Datapath registers have no reset, so both designs leave them unset after the reset; the prover
# takes their power-up values as chosen after the reset, which its pass line names. The RTL reads
# two-entry tables with two-bit carrier numbers, which the reference gives as x (its findings list
# them), so an x of the reference may be whatever value serves.
# the verdict of a proof that finds the designs different
EQUIV_DIFFERENT = Verdict: NOT-EQUIVALENT

define equiv_check
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top $(1) $(foreach lib,$(6),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
	  --remove-port scan_out -o $(2)/in/ref.v --findings $(2)/in/ref.found $(4) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	EQUIV_DB=$(3) EQUIV_NETLIST=$(2)/in/net.v $(TOP_PNR_EXE) -exit -no_init $(TOP_DIR)/equiv_netlist.tcl \
	  > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files:"; \
	  $(foreach lib,$(6),echo "  - '$(lib)'";) \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 3"; \
	  echo "unset_registers: chosen_after_reset"; \
	  $(if $(7),echo "hints: ['$(7)']";) \
	  echo "budget_wall_s: 1500"; \
	  echo "threads: $(TOP_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(2)/job.yaml
	cd $(2) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -E 'Verdict' $(2)/run.log; exit $$status
endef
