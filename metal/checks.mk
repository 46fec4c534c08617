# GATE-LEVEL COUNTER CASE
# Both error counters are loaded near the top through the scan chains, take errors at the
# ports and are read back over AXI4-Lite and unloaded. The 1.2.1 netlist must stop them at
# all ones. The 1.2 netlist has no fix, and its target passes only when the case fails there
# because both counters wrap. The metal fix leaves 1.2's chains as they are.
METAL_FINAL_NETLIST ?= build/metal/flow/metal_final.v
METAL_BASE_NETLIST  ?= build/spare/flow/spare_final.v
METAL_CHAIN_REPORT  ?= build/spare/flow/reports/scan_chains.txt
# The committed patch, which the plan step holds equal to what the 1.2 layout gives
METAL_FIX_PATCH     ?= metal/counter_fix.json
METAL_GATE_DIR      ?= build/metal/gate
COUNTER_CASE_DIR    := tests/cases/counter_case

counter_case = $(PYTHON) scripts/counter_case.py --simulator $(SCAN_SIM_RUN)

.PHONY: metal-counter-case metal-counter-case-base metal-counter-case-plan metal-counter-case-test

metal-counter-case:
	$(counter_case) --netlist $(METAL_FINAL_NETLIST) --chain-report $(METAL_CHAIN_REPORT) --out $(METAL_GATE_DIR)/final

metal-counter-case-base:
	$(counter_case) --netlist $(METAL_BASE_NETLIST) --chain-report $(METAL_CHAIN_REPORT) --out $(METAL_GATE_DIR)/base \
	  --expect-wrap

# The fix patch connected in a copy of the 1.2 netlist
metal-counter-case-plan:
	$(counter_case) --netlist $(METAL_BASE_NETLIST) --patch $(METAL_FIX_PATCH) --chain-report $(METAL_CHAIN_REPORT) \
	  --out $(METAL_GATE_DIR)/plan

# SELF-TEST
# The case must pass the small saturating netlist and fail the wrapping one, and the
# wrapped-counter verdict must hold for the wrapping one only.
metal-counter-case-test:
	$(PYTHON) $(COUNTER_CASE_DIR)/make_case.py --out $(METAL_GATE_DIR)/test/case
	$(counter_case) --netlist $(METAL_GATE_DIR)/test/case/saturating.v --macros --out $(METAL_GATE_DIR)/test/saturating
	! $(counter_case) --netlist $(METAL_GATE_DIR)/test/case/wrapping.v --macros --out $(METAL_GATE_DIR)/test/wrapping \
	  > $(METAL_GATE_DIR)/test/wrapping.log 2>&1
	grep -q "^COUNTER CASE FAIL: FRAMING_ERRORS wrapped to 00000002" $(METAL_GATE_DIR)/test/wrapping.log
	$(counter_case) --netlist $(METAL_GATE_DIR)/test/case/wrapping.v --macros --out $(METAL_GATE_DIR)/test/wrapping_base \
	  --expect-wrap
	! $(counter_case) --netlist $(METAL_GATE_DIR)/test/case/saturating.v --macros --out $(METAL_GATE_DIR)/test/saturating_base \
	  --expect-wrap > $(METAL_GATE_DIR)/test/saturating_base.log 2>&1
	grep -q "^COUNTER CASE FAIL: expected both counters to wrap" $(METAL_GATE_DIR)/test/saturating_base.log
	@echo "METAL COUNTER CASE TEST PASS: the saturating case passes, the wrapping one fails as wrapped"
