# RELEASE 1.2.1 SOURCES
# The saturating error counters are patches applied after release 1.1's, by kind (RTL,
# model, bench) and by name within a kind, to a copy under build/metal/src that builds on
# its own with its own build folder, as release 1.1's copy does.
METAL_DIR     := build/metal
METAL_SRC     := $(METAL_DIR)/src
METAL_NETLIST := $(METAL_DIR)/synth/$(ECO_TOP).v

metal_patches = $(sort $(wildcard metal/rtl/*.patch)) $(sort $(wildcard metal/model/*.patch)) \
  $(sort $(wildcard metal/tb/*.patch))
metal_inputs = $(eco_inputs) $(metal_patches) eco/copy_sources.sh

.PHONY: metal-src metal-design metal-design-check metal-synth metal-sim metal-model metal-gate-rules

$(METAL_DIR)/src.stamp: stamp-force
	@mkdir -p $(@D) && sha256sum $(metal_inputs) > $@.$$$$ && \
	  if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

$(METAL_SRC)/patches.txt: $(METAL_DIR)/src.stamp
	eco/copy_sources.sh $(METAL_SRC) $(eco_patches) $(metal_patches)

metal-src: $(METAL_SRC)/patches.txt

# DESIGN DESCRIPTION
# metal/design.json is generated from the copy's design.json and committed; the check
# fails when it is stale, and must fail on a copy with one bench run dropped.
metal-design: $(METAL_SRC)/patches.txt
	$(PYTHON) eco/design_json.py --copy $(METAL_SRC) --out metal/design.json

metal-design-check: $(METAL_SRC)/patches.txt
	$(PYTHON) eco/design_json.py --copy $(METAL_SRC) --out metal/design.json --check
	@mkdir -p $(METAL_DIR)/test
	$(PYTHON) -c "import json, sys; d = json.load(open('metal/design.json')); d['bench']['plusargs'].pop(); \
	  open(sys.argv[1], 'w').write(json.dumps(d, indent=2) + '\n')" $(METAL_DIR)/test/design_stale.json
	! $(PYTHON) eco/design_json.py --copy $(METAL_SRC) --out $(METAL_DIR)/test/design_stale.json --check
	@echo "METAL DESIGN CHECK PASS: metal/design.json is current and a stale copy is refused"

# RUNS IN THE COPY
metal-sim metal-model metal-gate-rules: metal-%: $(METAL_SRC)/patches.txt
	$(MAKE) -C $(METAL_SRC) $*

# SYNTHESIS
# The 1.2.1 RTL synthesized: sign-off's equivalence check proves the patched layout
# against it. The netlist and its reports stand beside the copy.
$(METAL_NETLIST): $(METAL_SRC)/patches.txt stamp-force
	$(MAKE) -C $(METAL_SRC) build/synth/$(ECO_TOP).v
	@mkdir -p $(@D)
	@for file in $(eco_synth_files); do \
	  cmp -s $(METAL_SRC)/build/synth/$$file $(@D)/$$file || cp $(METAL_SRC)/build/synth/$$file $(@D)/$$file; \
	done

metal-synth: $(METAL_NETLIST)

# UNIT TEST
# The error counters of the 1.2.1 control_regs alone, preset a few counts
# below the top, which no bench run can reach through the ports. The copy
# with the 1.2.1 patch taken back wraps as release 1.2 does and must fail,
# and a run that ends without the test's own verdict must count as not run.
METAL_UNIT_DIR := $(METAL_DIR)/unit
metal_unit_mutants := $(sort $(wildcard tests/cases/metal_mutants/*.patch))
metal_unit_wrapping := $(METAL_UNIT_DIR)/test/wrapping

.PHONY: metal-unit metal-unit-mutants metal-unit-mutants-test

metal-unit: $(METAL_SRC)/patches.txt
	metal/unit/unit_test.sh $(UNIT_SIM_RUN) $(METAL_SRC) $(METAL_UNIT_DIR)/run
	rm -rf $(metal_unit_wrapping) && mkdir -p $(metal_unit_wrapping)/src
	cp -r $(METAL_SRC)/rtl $(metal_unit_wrapping)/src/
	patch -R -p1 -d $(metal_unit_wrapping)/src --batch --fuzz=0 --no-backup-if-mismatch < metal/rtl/control_regs.patch
	status=0; metal/unit/unit_test.sh $(UNIT_SIM_RUN) $(metal_unit_wrapping)/src $(metal_unit_wrapping)/run \
	  > $(metal_unit_wrapping).log 2>&1 || status=$$?; cat $(metal_unit_wrapping).log; test $$status -eq 1
	status=0; metal/unit/unit_test.sh true $(METAL_SRC) $(METAL_UNIT_DIR)/test/no_verdict \
	  > $(METAL_UNIT_DIR)/test/no_verdict.log 2>&1 || status=$$?; test $$status -eq 2
	@echo "METAL UNIT PASS: the 1.2.1 counters pass, wrapping ones fail and a run without verdict is refused"

# Each mutant changes one new line of control_regs and must fail the unit
# test. The self-test adds a mutant that changes nothing the test can see,
# which must be reported as a survivor.
metal-unit-mutants: $(METAL_SRC)/patches.txt
	metal/unit/unit_mutants.sh $(UNIT_SIM_RUN) $(METAL_SRC) $(METAL_UNIT_DIR)/mutants $(metal_unit_mutants)

metal-unit-mutants-test: $(METAL_SRC)/patches.txt
	@mkdir -p $(METAL_UNIT_DIR)/test
	! metal/unit/unit_mutants.sh $(UNIT_SIM_RUN) $(METAL_SRC) $(METAL_UNIT_DIR)/test/mutants $(metal_unit_mutants) \
	  tests/cases/metal_mutants_selftest/equivalent.patch > $(METAL_UNIT_DIR)/test/mutants.log 2>&1
	grep -q -x "equivalent: SURVIVED, the unit test passed" $(METAL_UNIT_DIR)/test/mutants.log
	test "$$(grep -c "SURVIVED" $(METAL_UNIT_DIR)/test/mutants.log)" -eq 1
	grep -q "^UNIT MUTANTS FAIL: 1 of [0-9]* mutants survived: equivalent$$" $(METAL_UNIT_DIR)/test/mutants.log
	@echo "METAL UNIT MUTANTS CHECK PASS: the equivalent mutant was reported as the only survivor"

# AXI RESET CASE
# The bench's tests of a refused write cut by a one-edge AXI reset must fail on a
# copy without the request mend, where the core counts the write twice, and for
# that reason: a build or timing fault of the test must not pass for it.
METAL_UNMENDED := $(METAL_DIR)/unmended
metal_reset_tests := axi_reset_scale axi_reset_window

.PHONY: metal-reset-unmended

metal-reset-unmended: $(METAL_SRC)/patches.txt
	eco/copy_sources.sh $(METAL_UNMENDED)/src $(eco_patches) $(filter-out metal/rtl/axi_lite_slave.patch,$(metal_patches))
	$(MAKE) -C $(METAL_UNMENDED)/src build/sim/obj/bench
	rm -rf $(METAL_UNMENDED)/runs
	for test in $(metal_reset_tests); do \
	  status=0; $(PYTHON) scripts/run_bench.py --binary $(METAL_UNMENDED)/src/build/sim/obj/bench \
	    --design $(METAL_UNMENDED)/src/design.json --logs $(METAL_UNMENDED)/runs --plusargs +test=$$test || status=$$?; \
	  test $$status -eq 1 || exit 1; \
	  grep -q "CONFIG_ERRORS grew by 2 " $(METAL_UNMENDED)/runs/*$$test.log || exit 1; \
	done
	@echo "METAL RESET CASE PASS: both tests fail without the request mend, with the write counted twice"
