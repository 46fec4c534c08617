# SPARE CELLS OF RELEASE 1.2.1
# The spare check and the spare table of the metal fix. Exactly the patch's cells must be
# used, and the coverage and reach of the unused spares are recorded for the next fix.
METAL_FINAL_DEF ?= build/metal/flow/metal_final.def
METAL_FIX       ?= metal/counter_fix.json
METAL_HANDOFF   ?= build/metal/handoff
METAL_SPARES    := build/metal/spares

.PHONY: metal-check-spares metal-check-spares-test metal-spare-table metal-spares-trial metal-check-case

# Each takes the DEF and the folder that it writes in
metal_check_spares = $(PYTHON) $(FLOW_DIR)/check_spares.py --def $(1) $(spare_check_args) --fix $(METAL_FIX) \
  > $(2)/spares.txt; status=$$?; cat $(2)/spares.txt; exit $$status
metal_check_spares_test = $(PYTHON) $(FLOW_DIR)/test_check_spares.py --def $(1) --work $(2)/spares_test \
  --jobs 4 -- $(spare_check_args) --fix $(METAL_FIX)
metal_spare_table = $(PYTHON) scripts/spare_table.py --def $(1) --fix $(METAL_FIX) --out $(2)/$(FLOW_DESIGN).spares.csv

metal-check-spares:
	@mkdir -p $(METAL_SPARES)
	$(call metal_check_spares,$(METAL_FINAL_DEF),$(METAL_SPARES))

metal-check-spares-test:
	$(call metal_check_spares_test,$(METAL_FINAL_DEF),$(METAL_SPARES))

metal-spare-table:
	$(call metal_spare_table,$(METAL_FINAL_DEF),$(METAL_HANDOFF))

# TRIAL LAYOUT
# The 1.2 final DEF with the patch's connections made in its NETS section alone, so that
# the targets above can run before the 1.2.1 layout exists. It has no new wiring.
METAL_TRIAL := $(METAL_SPARES)/trial

metal-spares-trial:
	$(PYTHON) $(FLOW_DIR)/spare_fix_nets.py --def $(SPARE_RESULTS)/spare_final.def --fix $(METAL_FIX) \
	  --out $(METAL_TRIAL)/metal_trial.def
	$(call metal_check_spares,$(METAL_TRIAL)/metal_trial.def,$(METAL_TRIAL))
	! $(PYTHON) $(FLOW_DIR)/check_spares.py --def $(SPARE_RESULTS)/spare_final.def $(spare_check_args) \
	  --fix $(METAL_FIX) > $(METAL_TRIAL)/spares_1.2.txt
	grep -q "of the patch is not used" $(METAL_TRIAL)/spares_1.2.txt
	$(call metal_check_spares_test,$(METAL_TRIAL)/metal_trial.def,$(METAL_TRIAL))
	$(call metal_spare_table,$(METAL_TRIAL)/metal_trial.def,$(METAL_TRIAL)/handoff)

# SMALL CASE
# The case of tests/cases/spare_check with its own small patch, which needs no build
metal_case_fix = $(SPARE_CASE)/spare_case_fix.json
metal_case_def = $(METAL_SPARES)/case/spare_case_fix.def

metal-check-case:
	@mkdir -p $(METAL_SPARES)/case/generated
	$(PYTHON) $(SPARE_CASE)/make_case.py --out $(METAL_SPARES)/case/generated
	cmp $(METAL_SPARES)/case/generated/spare_case_fix.json $(metal_case_fix)
	$(PYTHON) $(FLOW_DIR)/spare_fix_nets.py --def $(SPARE_CASE)/spare_case.def --fix $(metal_case_fix) --out $(metal_case_def)
	! $(PYTHON) $(FLOW_DIR)/spare_fix_nets.py --def $(metal_case_def) --fix $(metal_case_fix) \
	  --out $(METAL_SPARES)/case/twice.def
	$(PYTHON) $(FLOW_DIR)/check_spares.py --def $(metal_case_def) $(spare_check_args) $(spare_case_args) \
	  --fix $(metal_case_fix)
	! $(PYTHON) $(FLOW_DIR)/check_spares.py --def $(metal_case_def) $(spare_check_args) $(spare_case_args) \
	  > $(METAL_SPARES)/case/no_patch.txt
	grep -q "is used (.*), but no patch is given" $(METAL_SPARES)/case/no_patch.txt
	$(PYTHON) $(FLOW_DIR)/test_check_spares.py --def $(metal_case_def) --work $(METAL_SPARES)/case/test \
	  --jobs 4 -- $(spare_check_args) $(spare_case_args) --fix $(metal_case_fix)
	$(PYTHON) scripts/spare_table.py --def $(metal_case_def) --fix $(metal_case_fix) \
	  --out $(METAL_SPARES)/case/spare_case.spares.csv
