# MUTANT PROOFS
# Each proof sets a patched unit against the released one in a miter and runs
# SymbiYosys on it. Only a proof with every cover reached passes, and each
# control run passes only when an output comparison fails. One proof runs
# two solver processes, so keep to make -j 2.
PROOF_DIR := build/proofs
PROOF_RUN = $(PYTHON) tests/proofs/run_proof.py
proof_inputs := rtl/expert_group.sv rtl/sequencer.sv rtl/clock_gate.sv rtl/mac_lane.sv rtl/requantizer.sv \
  rtl/models/ICGx1_ASAP7_75t_R.sv $(wildcard tests/proofs/*.sv tests/proofs/*.v tests/proofs/*.py) \
  tests/proofs/proof.sby tests/proofs/proofs.mk tests/cases/proofs/control_capture_early.patch \
  tests/cases/proofs/broken_last_hold.patch tests/cases/mutants/mutant_001.patch tests/cases/mutants/mutant_028.patch \
  tests/cases/mutants/mutant_102.patch
mutant_proofs := sequencer_001 mutant_001 mutant_028 mutant_102
proof_controls := sequencer_control control_001 control_028 control_102 first_001 window_102 valid_102
proof_targets := $(addprefix mutant-proof-,$(mutant_proofs) $(proof_controls) bubbles_028)

.PHONY: mutant-proofs mutant-proof-controls $(proof_targets) mutant-assumptions mutant-assumptions-test
.PRECIOUS: $(PROOF_DIR)/%.stamp

ci: mutant-proofs mutant-assumptions mutant-assumptions-test

mutant-proofs: $(addprefix mutant-proof-,$(mutant_proofs) $(proof_controls))
mutant-proof-controls: $(addprefix mutant-proof-,$(proof_controls))
$(proof_targets): mutant-proof-%: $(PROOF_DIR)/%.pass

# The patched sequencer of mutant 1 differs only in lanes_active[5], which
# then follows mac_valid[5], and the released sequencer holds the rules that
# the group proofs assume at every group. Covers need a last beat, 64 cycles in.
proof_args_sequencer_001 := --unit sequencer --patch tests/cases/mutants/mutant_001.patch --task pdr --cover-depth 150
proof_args_sequencer_control := --unit sequencer --patch tests/cases/proofs/broken_last_hold.patch --task bmc \
  --expect counterexample

# Mutants 1 and 28 have result_valid compared in every cycle. Mutant 1 needs
# mac_first on the first beat after a gap, mutant 28 no input rule. Mutant
# 102 needs the window of three cycles after a last beat, and its own
# result_valid is left out, because the tower reads a group's results only
# while group 0 is valid.
proof_001 := --parameter MUTANT_LANES_ACTIVE=1 --parameter FIRST_RULE=1 --parameter LEMMAS=1 \
  --parameter COMPARE_VALID=1 --free-multipliers
proof_028 := --parameter LEMMAS=28 --parameter COMPARE_VALID=1 --free-multipliers
proof_102 := --parameter LEMMAS=102 --parameter LAST_WINDOW=3 --parameter COMPARE_VALID=0 --free-multipliers
mutant_028 := --patch tests/cases/mutants/mutant_028.patch --mutation INDEX_ALWAYS
mutant_102 := --patch tests/cases/mutants/mutant_102.patch --mutation CAPTURE_ON_LAST
control := --patch tests/cases/proofs/control_capture_early.patch --mutation CAPTURE_EARLY --expect counterexample --depth 40

proof_args_mutant_001 := $(proof_001)
proof_args_mutant_028 := $(mutant_028) $(proof_028)
proof_args_mutant_102 := $(mutant_102) $(proof_102)
proof_args_control_001 := $(control) $(proof_001)
proof_args_control_028 := $(control) $(proof_028)
proof_args_control_102 := $(control) $(proof_102)

# Counterexamples: mutant 1 without its rule, a window of two cycles for
# mutant 102, mutant 102's own result_valid after a short reset, and mutant
# 28's result_index while result_valid is low. The last search takes about
# ten minutes, so it stays out of mutant-proofs.
proof_args_first_001 := --parameter MUTANT_LANES_ACTIVE=1 --parameter COMPARE_VALID=1 --free-multipliers \
  --task bmc --expect counterexample
proof_args_window_102 := $(mutant_102) --parameter LAST_WINDOW=2 --parameter COMPARE_VALID=0 --free-multipliers \
  --task bmc --expect counterexample
proof_args_valid_102 := $(mutant_102) --parameter LAST_WINDOW=3 --parameter COMPARE_VALID=1 --free-multipliers \
  --task bmc --expect counterexample
proof_args_bubbles_028 := $(mutant_028) --parameter COMPARE_BUBBLES=1 --free-multipliers --task bmc \
  --expect counterexample

$(PROOF_DIR)/%.stamp: stamp-force
	@$(call update_stamp,$(proof_inputs))

$(PROOF_DIR)/%.pass: $(PROOF_DIR)/%.stamp
	rm -f $@
	$(PROOF_RUN) --name $* --out $(PROOF_DIR)/$* $(proof_args_$*) | tee $(PROOF_DIR)/$*.result
	grep -q "^PROOF PASS" $(PROOF_DIR)/$*.result
	touch $@

# BENCH WITH THE ASSUMPTIONS
# The bench of design.json with the checkers of tb/mutant_assumptions.sv bound
# into the design, built as make sim builds it, over all seven runs.
ASSUMPTION_BENCH := $(PROOF_DIR)/bench

$(ASSUMPTION_BENCH)/bench.stamp: stamp-force
	@$(call update_stamp,$(sim_inputs) tb/mutant_assumptions.sv)

$(ASSUMPTION_BENCH)/obj/bench: $(ASSUMPTION_BENCH)/bench.stamp
	rm -rf $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(TOP)_tb -Mdir $(@D) -o bench \
	  -f rtl/files.f -f rtl/models.f -f tb/bench.f tb/mutant_assumptions.sv \
	  > $(ASSUMPTION_BENCH)/build.log 2>&1 || (tail -n 30 $(ASSUMPTION_BENCH)/build.log; exit 1)

mutant-assumptions: $(ASSUMPTION_BENCH)/obj/bench
	$(PYTHON) scripts/run_bench.py --binary $< --design design.json --logs $(ASSUMPTION_BENCH)/runs

# The same bench on copies of the RTL that break one rule each must stop on
# that rule's checker: the sequencer holds group 3's mac_last after a last
# beat, drops group 1's mac_first after a gap, or group 5 loses mac_valid on
# every last beat.
broken_benches := broken_last_hold broken_first_beat broken_group_valid
broken_rule_broken_last_hold := u_mutant_beat_rules: mac_last without mac_valid
broken_rule_broken_first_beat := u_mutant_beat_rules: first beat after a gap
broken_rule_broken_group_valid := u_mutant_result_rule

$(PROOF_DIR)/%/bench.stamp: stamp-force
	@$(call update_stamp,$(sim_inputs) tb/mutant_assumptions.sv tests/cases/proofs/$*.patch)

$(PROOF_DIR)/%/obj/bench: $(PROOF_DIR)/%/bench.stamp
	rm -rf $(@D) $(PROOF_DIR)/$*/rtl
	cp -r rtl $(PROOF_DIR)/$*/rtl
	patch --batch --forward --quiet -p1 -d $(PROOF_DIR)/$* < tests/cases/proofs/$*.patch
	sed 's|^rtl/|$(PROOF_DIR)/$*/rtl/|' rtl/files.f rtl/models.f > $(PROOF_DIR)/$*/files.f
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(TOP)_tb -Mdir $(@D) -o bench \
	  -f $(PROOF_DIR)/$*/files.f -f tb/bench.f tb/mutant_assumptions.sv \
	  > $(PROOF_DIR)/$*/build.log 2>&1 || (tail -n 30 $(PROOF_DIR)/$*/build.log; exit 1)

mutant-assumptions-test: $(foreach bench,$(broken_benches),$(PROOF_DIR)/$(bench)/obj/bench)
	$(foreach bench,$(broken_benches),\
	  ! $(PYTHON) scripts/run_bench.py --binary $(PROOF_DIR)/$(bench)/obj/bench --design design.json \
	    --logs $(PROOF_DIR)/$(bench)/runs --plusargs +test=workload && \
	  grep -m 1 "MUTANT ASSUMPTION .*$(broken_rule_$(bench))" $(PROOF_DIR)/$(bench)/runs/test=workload.log &&) true
