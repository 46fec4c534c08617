# SYNTHESIS
# $(SYNTH_RUN) TOP FILE_LIST SDC OUT_DIR [PARAMETER=VALUE ..]
SYNTH_RUN := gatesyn tools/synth.tcl
SYNTH_SCRIPTS := tools/synth.tcl

# PLACE AND ROUTE
# Takes OpenROAD's command line and Tcl.
PNR := laypnr -no_init -no_splash -exit
FLOW_HOOK_DIR := $(wildcard tools/pnr)

# SIMULATION
# $(SCAN_SIM_RUN) FILE_LIST TOP LOG, run in the folder of the file list
SCAN_SIM_RUN := tools/scan_sim.sh
# $(call sim_four_state,FILE_LIST,TOP,SEED,LOG)
sim_four_state = poppy sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# EQUIVALENCE
# $(EQUIV_RUN) NETLIST FILE_LIST OUT_DIR [SYNTHESIS_STAGES]
EQUIV_RUN := tools/eqcheck/run.sh
EQUIV_SCRIPTS := tools/eqcheck/run.sh

# INSTALLATION
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
