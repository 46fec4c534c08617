# CLOCK GATE RULES AND RESET VALUES
# The rules reach inside the design, so they are bound in a build of their
# own and never in the bench that sign-off builds. The file lists and the
# reset value checker can be pointed at a patched copy of the RTL.
GATE_DIR ?= build/gates
GATE_RTL_LISTS ?= rtl/files.f rtl/models.f
GATE_RESET_VALUES ?= tb/reset_values.sv
GATE_BENCH_LIST ?= tb/bench.f
GATE_MUTANTS ?= 006 028 102 112
GATE_RULES = $(PYTHON) scripts/gate_rules.py --verilator '$(VERILATOR) $(VERILATOR_FLAGS)' \
  --reset-values $(GATE_RESET_VALUES) --bench-list $(GATE_BENCH_LIST) $(addprefix --lanes-file ,$(lanes_files))

.PHONY: reset-values gate-rules gate-rules-x mutant-kills gate-rules-test

ci: gate-rules

# $(call gate_four_state_list,LISTS,FOLDER) writes FOLDER/reset_x.f
gate_four_state_list = mkdir -p $(2) && cat $(1) > $(2)/reset_x.f && \
  printf '%s\n' $(GATE_RESET_VALUES) tb/reset_x_tb.sv >> $(2)/reset_x.f

reset-values:
	@mkdir -p $(GATE_DIR)
	$(PYTHON) scripts/reset_values.py $(addprefix --list ,$(GATE_RTL_LISTS)) --out $(GATE_RESET_VALUES) \
	  --report $(GATE_DIR)/reset_values.txt

gate-rules:
	@mkdir -p $(GATE_DIR)/current
	$(PYTHON) scripts/reset_values.py $(addprefix --list ,$(GATE_RTL_LISTS)) --out $(GATE_DIR)/current/reset_values.sv \
	  --report $(GATE_DIR)/current/reset_values.txt
	@cmp -s $(GATE_DIR)/current/reset_values.sv $(GATE_RESET_VALUES) || \
	  { diff $(GATE_RESET_VALUES) $(GATE_DIR)/current/reset_values.sv | head -n 20; \
	    echo "$(GATE_RESET_VALUES) does not match the RTL, run make reset-values"; exit 1; }
	$(GATE_RULES) --out $(GATE_DIR)/check check $(addprefix --rtl-list ,$(GATE_RTL_LISTS)) \
	  --lanes 2 --lanes 3 --power-up zeros --power-up ones --power-up random
	$(MAKE) --no-print-directory gate-rules-x

# Four-state runs from X through power-up, a core reset in mid-sample and an
# AXI reset in mid-access, with the reset values checked after each
gate-rules-x:
	@$(call gate_four_state_list,$(GATE_RTL_LISTS),$(GATE_DIR)/x)
	$(call sim_four_state,$(GATE_DIR)/x/reset_x.f,reset_x_tb,1,$(GATE_DIR)/x/reset_x.log) \
	  || (grep -m 5 "RESET VALUE\|rror" $(GATE_DIR)/x/reset_x.log; exit 1)
	@tail -n 1 $(GATE_DIR)/x/reset_x.log | grep -q "^XCHECK PASS"
	@for domain in $$(grep -o "^  // DOMAIN [0-9]*" $(GATE_RESET_VALUES) | grep -o "[0-9]*$$"); do \
	  count=$$(grep -c "^RESET VALUES checked: domain_$$domain " $(GATE_DIR)/x/reset_x.log); \
	  echo "four-state reset values domain_$$domain: checked after $$count resets"; \
	  [ $$count -ge 2 ] || { echo "domain_$$domain was not checked after a reset in operation"; exit 1; }; \
	done

# Each mutant must make a rule fire in the bound bench. Mutant 112 must also
# fail the four-state reset value check, which resets it in mid-sample.
mutant-kills:
	$(GATE_RULES) --out $(GATE_DIR)/kills kills $(foreach number,$(GATE_MUTANTS),tests/cases/mutants/mutant_$(number).patch)
	@$(call gate_four_state_list,$(GATE_DIR)/kills/mutant_112/files.f $(GATE_DIR)/kills/mutant_112/models.f,$(GATE_DIR)/kills/mutant_112)
	@if $(call sim_four_state,$(GATE_DIR)/kills/mutant_112/reset_x.f,reset_x_tb,1,$(GATE_DIR)/kills/mutant_112/reset_x.log); then \
	  echo "mutant_112: the four-state run passed"; exit 1; fi
	@grep -m 1 -o "RESET VALUE g_group\[5\].u_group.*" $(GATE_DIR)/kills/mutant_112/reset_x.log \
	  | sed 's/^/mutant_112 four-state: /' | grep . || { echo "mutant_112: the four-state run failed otherwise"; exit 1; }

# Broken copies of the RTL, each of which must fire its own rule first
gate-rules-test:
	$(GATE_RULES) --out $(GATE_DIR)/selftest selftest
	@$(call gate_four_state_list,$(GATE_DIR)/selftest/reset_term_dropped/files.f $(GATE_DIR)/selftest/reset_term_dropped/models.f,$(GATE_DIR)/selftest/reset_term_dropped)
	@if $(call sim_four_state,$(GATE_DIR)/selftest/reset_term_dropped/reset_x.f,reset_x_tb,1,$(GATE_DIR)/selftest/reset_term_dropped/reset_x.log); then \
	  echo "reset_term_dropped: the four-state run passed"; exit 1; fi
	@grep -m 1 -o "RESET VALUE u_intake.fill_slot: x.*" $(GATE_DIR)/selftest/reset_term_dropped/reset_x.log \
	  | sed 's/^/reset_term_dropped four-state: /' | grep . || { echo "reset_term_dropped: the four-state run failed otherwise"; exit 1; }
	@$(PYTHON) scripts/reset_values.py --list $(GATE_DIR)/selftest/reset_value_changed/files.f \
	  --list $(GATE_DIR)/selftest/reset_value_changed/models.f --out $(GATE_DIR)/selftest/reset_value_changed/reset_values.sv
	@if cmp -s $(GATE_DIR)/selftest/reset_value_changed/reset_values.sv $(GATE_RESET_VALUES); then \
	  echo "reset_value_changed: the generated checker did not change"; exit 1; fi
	@diff $(GATE_RESET_VALUES) $(GATE_DIR)/selftest/reset_value_changed/reset_values.sv | grep "u_control.hold" \
	  | sed 's/^/reset_value_changed generated: /' | grep . || { echo "reset_value_changed: hold did not change"; exit 1; }
