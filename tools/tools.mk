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
# $(UNIT_SIM_RUN) FILE_LIST TOP LOG, four-state, run from the project root
UNIT_SIM_RUN := tools/unit_sim.sh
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

# MUTANT PROOFS
# $(MUTANT_EQUIV_RUN) PATCH OUT_DIR [THREADS] [BUDGET_S] proves a netlist of
# the RTL with one mutant patched in against the unchanged RTL.
MUTANT_EQUIV_RUN := tools/eqcheck/mutant.sh
MUTANT_EQUIV_SCRIPTS := tools/eqcheck/mutant.sh tools/eqcheck/mutant_job.yaml
MUTANT_EQUIV_THREADS ?= 2
MUTANT_EQUIV_DIR ?= build/eq/mutants
mutant_patches := $(wildcard tests/cases/mutants/*.patch)

.PHONY: equiv-mutants
.PRECIOUS: $(MUTANT_EQUIV_DIR)/%.stamp
equiv-mutants: $(patsubst tests/cases/mutants/%.patch,$(MUTANT_EQUIV_DIR)/%.pass,$(mutant_patches))

$(MUTANT_EQUIV_DIR)/%.stamp: stamp-force
	@$(call update_stamp,tests/cases/mutants/$*.patch rtl/files.f $(rtl_files) $(MUTANT_EQUIV_SCRIPTS))

$(MUTANT_EQUIV_DIR)/%.pass: $(MUTANT_EQUIV_DIR)/%.stamp
	rm -f $@
	$(MUTANT_EQUIV_RUN) tests/cases/mutants/$*.patch $(MUTANT_EQUIV_DIR)/$* $(MUTANT_EQUIV_THREADS) \
	  > $(MUTANT_EQUIV_DIR)/$*.log 2>&1 || (tail -n 3 $(MUTANT_EQUIV_DIR)/$*.log; exit 1)
	touch $@
