include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tests/proofs/proofs.mk
include tb/checks.mk
include eco/eco.mk
include eco/bench.mk
include flow/eco_signoff.mk
include flow/eco.mk
include flow/grade.mk
include flow/spare.mk
# The patched copies hold no metal/ folder
include $(wildcard metal/metal.mk)
include $(wildcard metal/checks.mk)
include $(wildcard metal/masks.mk)
include $(wildcard metal/spares.mk)
include $(if $(wildcard metal/metal.mk),flow/metal.mk)

.DEFAULT_GOAL := all
TOP := mmoe_tower
PYTHON := python3
VERILATOR := verilator
BUILD_THREADS := 4
SIGNOFF := signoff run signoff/$(TOP).toml
SIGNOFF_OPTIONS ?=

read_list = $(shell grep -s -v -E '^[[:space:]]*($$|\#|//)' $(1))
rtl_files := $(call read_list,rtl/files.f)
model_files := $(call read_list,rtl/models.f)
bench_files := $(wildcard $(call read_list,tb/bench.f))

# A stamp holds the hashes of a step's inputs and is rewritten only when
# they change, so that steps follow content and not dates.
update_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && \
  if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: paths vt-share all model sim lanes xcheck synth synth-count equiv equiv-synth scan-sim scan-sim-test early ci signoff \
  signoff-ci flow-logs clean stamp-force
.DELETE_ON_ERROR:

all: handoff eco-handoff grade-handoff spare-handoff metal-handoff

stamp-force:

# MODEL
model:
	$(PYTHON) model/test_model.py

# SIMULATION
# One Verilator build serves every run of the bench. The options follow
# sign-off's build, so that both compile the same way and start from random state.
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --output-groups $(BUILD_THREADS) --output-split-cfuncs 1000 \
  -j $(BUILD_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
sim_inputs := rtl/files.f rtl/models.f tb/bench.f $(rtl_files) $(model_files) $(bench_files)

build/sim/bench.stamp: stamp-force
	@$(call update_stamp,$(sim_inputs))

build/sim/obj/bench: build/sim/bench.stamp
	rm -rf build/sim/obj
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(TOP)_tb \
	  -Mdir build/sim/obj -o bench -f rtl/files.f -f rtl/models.f -f tb/bench.f \
	  > build/sim/build.log 2>&1 || (tail -n 30 build/sim/build.log; exit 1)

sim: build/sim/obj/bench
	$(PYTHON) scripts/run_bench.py --binary $< --design design.json --logs build/sim/runs

# Lanes bench at two and three lanes per group
lanes_files := tb/tower_if.sv tb/mmoe_ref_pkg.sv tb/tower_bench_pkg.sv tb/tower_port_checker.sv tb/lanes_tb.sv
lanes_inputs := rtl/files.f rtl/models.f $(rtl_files) $(model_files) $(lanes_files)

build/sim/lanes.stamp: stamp-force
	@$(call update_stamp,$(lanes_inputs))

build/sim/lanes_%/bench: build/sim/lanes.stamp
	rm -rf $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(TOP)_lanes_tb \
	  -GLANES=$* -Mdir $(@D) -o bench -f rtl/files.f -f rtl/models.f $(lanes_files) \
	  > build/sim/lanes_$*.log 2>&1 || (tail -n 30 build/sim/lanes_$*.log; exit 1)

lanes: build/sim/lanes_2/bench build/sim/lanes_3/bench
	$(PYTHON) scripts/run_bench.py --binary build/sim/lanes_2/bench --logs build/sim/lanes_2 --plusargs +seed=1
	$(PYTHON) scripts/run_bench.py --binary build/sim/lanes_3/bench --logs build/sim/lanes_3 --plusargs +seed=1

# Four-state simulation from power-up through reset
build/sim/xcheck.f: rtl/files.f rtl/models.f
	@mkdir -p $(@D)
	cat rtl/files.f rtl/models.f > $@
	echo tb/reset_x_tb.sv >> $@

xcheck: build/sim/xcheck.f
	$(call sim_four_state,$<,reset_x_tb,1,build/sim/xcheck.log) || (tail -n 30 build/sim/xcheck.log; exit 1)
	tail -n 1 build/sim/xcheck.log | grep -q "^XCHECK PASS"

# SYNTHESIS
synth_inputs := rtl/files.f $(rtl_files) constraints/$(TOP).func.sdc $(SYNTH_SCRIPTS) tools/tools.mk

build/synth/synth.stamp: stamp-force
	@$(call update_stamp,$(synth_inputs))

build/synth/$(TOP).v: build/synth/synth.stamp
	$(SYNTH_RUN) $(TOP) rtl/files.f constraints/$(TOP).func.sdc build/synth \
	  > build/synth/synth.log 2>&1 || (tail -n 30 build/synth/synth.log; exit 1)
	cp constraints/$(TOP).func.sdc build/synth/$(TOP).sdc

synth: build/synth/$(TOP).v
	@grep -E "^(cells|registers|area|worst slack)" build/synth/results.txt
	$(PYTHON) scripts/vt_share.py $<

# Cell counts by unit, from a build that keeps the hierarchy
synth-count: build/synth/synth.stamp
	SYNTH_HIERARCHY=1 $(SYNTH_RUN) $(TOP) rtl/files.f constraints/$(TOP).func.sdc build/synth/hierarchy \
	  > build/synth/hierarchy.log 2>&1 || (tail -n 30 build/synth/hierarchy.log; exit 1)
	@grep -E "^=== |cells$$" build/synth/hierarchy/cells_by_module.txt | paste - -

# EQUIVALENCE
# The placed netlist carries the scan flops and stitched chains.
EQUIV_NETLIST ?= $(FLOW_RESULTS)/3_detail.v

$(FLOW_RESULTS)/3_detail.v: $(FLOW_RESULTS)/3_detail.odb ;

build/eq/placed.stamp: stamp-force $(EQUIV_NETLIST)
	@$(call update_stamp,$(EQUIV_NETLIST) rtl/files.f $(rtl_files) $(EQUIV_SCRIPTS))

build/eq/placed.pass: build/eq/placed.stamp build/synth/$(TOP).v
	rm -f $@
	$(EQUIV_RUN) $(EQUIV_NETLIST) rtl/files.f build/eq/placed build/synth/stages > build/eq/placed.log 2>&1 \
	  || (tail -n 20 build/eq/placed.log; exit 1)
	touch $@

build/eq/synth.stamp: stamp-force build/synth/$(TOP).v
	@$(call update_stamp,build/synth/$(TOP).v rtl/files.f $(rtl_files) $(EQUIV_SCRIPTS))

build/eq/synth.pass: build/eq/synth.stamp
	rm -f $@
	$(EQUIV_RUN) build/synth/$(TOP).v rtl/files.f build/eq/synth build/synth/stages > build/eq/synth.log 2>&1 \
	  || (tail -n 20 build/eq/synth.log; exit 1)
	touch $@

equiv: build/eq/placed.pass
equiv-synth: build/eq/synth.pass

# LAYOUT
# The flow hashes the netlist but leaves it to this file to rebuild it.
$(FLOW_RESULTS)/1_floorplan.stamp: $(FLOW_NETLIST)

flow-logs: $(FLOW_RESULTS)/3_detail.odb
	$(PYTHON) scripts/check_flow_logs.py $(FLOW_RESULTS)

# SIGN-OFF
early: $(FLOW_RESULTS)/3_detail.def
	$(SIGNOFF) --early $<

signoff-ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

# The sign-off command, then the project's own checks of what it doesn't measure
signoff: flow-gds
	$(SIGNOFF) $(SIGNOFF_OPTIONS)
	$(MAKE) scan-sim scan-sim-test xcheck flow-check flow-check-test vt-share paths

vt-share: $(FLOW_RESULTS)/8_final.v
	$(PYTHON) scripts/vt_share.py $<

ci: tools-check
	@command -v $(VERILATOR) > /dev/null || { echo "$(VERILATOR) is not installed"; exit 1; }
	@command -v signoff > /dev/null || { echo "signoff is not installed"; exit 1; }
	$(PYTHON) scripts/check_design_lists.py
	$(MAKE) signoff-ci model flow-place flow-logs equiv early flow-check flow-check-test scan-def-case
	$(MAKE) mutant-kills eco-src-test eco-design-check eco-model eco-gate-rules eco-signoff-ci
	$(MAKE) grade-design-check grade-signoff-ci grade-place-check grade-early
	$(MAKE) spare-signoff-ci spare-check-case spare-fix-plan-test
	$(MAKE) metal-design-check metal-signoff-ci metal-reset-unmended metal-unit metal-unit-mutants metal-unit-mutants-test \
	  metal-mask-list-test \
	  metal-counter-case-test metal-check-case

clean:
	rm -rf build/sim build/synth build/eq $(FLOW_RESULTS)

# SCAN
# Every chain of the routed netlist is flushed in four-state simulation
SCAN_NETLIST ?= $(FLOW_RESULTS)/8_final.v
SCAN_SIM_DIR ?= build/scan

$(FLOW_RESULTS)/8_final.v: $(FLOW_RESULTS)/8_final.odb

scan-sim: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_sim.py --netlist $(SCAN_NETLIST) --simulator $(SCAN_SIM_RUN) --out $(SCAN_SIM_DIR) \
	  --chain-report $(FLOW_RESULTS)/reports/scan_chains.txt

# The run must fail on a copy with two links swapped between chains, on one with a flop out of
# shift and on one whose lockup latch is bypassed
scan-sim-test: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_sim.py --netlist $(SCAN_NETLIST) --simulator $(SCAN_SIM_RUN) --out $(SCAN_SIM_DIR)/swap --break swap
	$(PYTHON) scripts/scan_sim.py --netlist $(SCAN_NETLIST) --simulator $(SCAN_SIM_RUN) --out $(SCAN_SIM_DIR)/enable --break enable
	$(PYTHON) scripts/scan_sim.py --netlist $(SCAN_NETLIST) --simulator $(SCAN_SIM_RUN) --out $(SCAN_SIM_DIR)/lockup --break lockup

# PATHS
# Worst paths and the slack of each interface of the final layout, on sign-off's parasitics
PATHS_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
paths_reports := $(foreach mode,func shift,$(foreach corner,ss ff,build/paths/$(mode)_$(corner).rpt))

build/paths/%.rpt: $(FLOW_RESULTS)/8_final.v $(PATHS_SPEF_DIR)/SS.spef $(PATHS_SPEF_DIR)/FF.spef flow/lib/paths.tcl constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
	@mkdir -p $(@D)
	PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	  PATHS_SPEF=$(PATHS_SPEF_DIR)/$(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z).spef PATHS_OUTPUT=$@ \
	  $(flow_env) $(HANDOFF_TIMER) flow/lib/paths.tcl > build/paths/$*.log 2>&1 || (tail -n 20 build/paths/$*.log; rm -f $@; exit 1)

# A check run alone, with no whole sign-off run before it, gets the parasitics from a run of
# the sign-off's extraction alone, which writes them where the whole run leaves them
$(PATHS_SPEF_DIR)/SS.spef $(PATHS_SPEF_DIR)/FF.spef &: | $(FLOW_RESULTS)/8_final.gds
	$(SIGNOFF) --only parasitics

paths: $(paths_reports)
	$(PYTHON) scripts/path_summary.py $^ | tee build/paths/summary.txt
