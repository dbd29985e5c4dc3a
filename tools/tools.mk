SYNTH = gatesyn
PNR = /usr/local/bin/laypnr
SYNTH_SCRIPT = tools/synth.tcl

# synthesis of one level: $(call synthesize,top,sources,sdc,netlist,parameters)
define synthesize
	mkdir -p $(dir $(4))
	SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_NETLIST=$(4) SYNTH_PARAMETERS="$(5)" \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(4:.v=.log) 2>&1 || (tail -30 $(4:.v=.log); exit 1)
	grep -E 'FLOW-04[0-9]' $(4:.v=.log) || true
endef

# the layout flow, run on a level's settings
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR)

# the partition's repair settings, kept in its database from the floorplan on
PART_FLOW_TOOL = PRE_FLOORPLAN_TCL=$(abspath tools/part_opt_config.tcl)

# one session of the layout program on a script of plain OpenROAD commands
PNR_SESSION = $(PNR) -threads 6 -exit

