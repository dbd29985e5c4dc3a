# programs of the project's own checks (flow/checks.mk)
CHECK_THREADS ?= 3

# the simulator, four-state, with the kit's cell models and their timing left out
CHECK_SIM = poppy sim --threads $(CHECK_THREADS)
CHECK_GATE_SIM = $(CHECK_SIM) -nospecify

# a session of the layout program on a script of plain OpenROAD commands
CHECK_PNR = laypnr -threads $(CHECK_THREADS) -exit -no_init

# The simulator exits 1 on $error; a run must also print its verdict line.
# $(call check_sim,log,pass pattern,arguments)
define check_sim
	$(CHECK_SIM) $(3) > $(1) 2>&1; status=$$?; grep -v 'warning' $(1) | tail -25; \
	  test $$status -eq 0 && grep -q '$(2)' $(1)
endef

define check_gate_sim
	$(CHECK_GATE_SIM) $(3) > $(1) 2>&1; status=$$?; grep -v 'warning' $(1) | tail -25; \
	  test $$status -eq 0 && grep -q '$(2)' $(1)
endef

# the same run must fail with the named fault
define check_sim_fails
	$(CHECK_SIM) $(3) > $(1) 2>&1; status=$$?; grep -v 'warning' $(1) | tail -12; \
	  test $$status -ne 0 && grep -q '$(2)' $(1)
endef

define check_gate_sim_fails
	$(CHECK_GATE_SIM) $(3) > $(1) 2>&1; status=$$?; grep -v 'warning' $(1) | tail -12; \
	  test $$status -ne 0 && grep -q '$(2)' $(1)
endef
