# METAL FIX ON THE 1.2 LAYOUT
# Release 1.2.1 is the final 1.2 database with the saturating error counter fix wired to its
# spare cells on M1 to M3. Each step saves its result, and a stamp of its inputs' content
# decides when it runs again.

METAL              := mmoe_tower_metal
METAL_CONFIG       := signoff/$(METAL).toml
METAL_RESULTS      := $(METAL_DIR)/flow
METAL_START        := $(SPARE_RESULTS)/spare_final
METAL_THREADS      := 8
METAL_SIGNOFF_JOBS ?= 4
METAL_SIGNOFF      = signoff run $(METAL_CONFIG) -j $(METAL_SIGNOFF_JOBS)
METAL_SIGNOFF_DIR  := build/signoff/$(METAL)
METAL_SIGNOFF_RUNS := $(METAL_DIR)/signoff_runs
METAL_CHECKS       := $(METAL_DIR)/checks
METAL_PLAN         := $(METAL_RESULTS)/plan
# Counters held by a gate at each D pin: FRAMING_ERRORS's enable is the carry-in of its
# increment, so a detect tree ahead of it lies on the carry chain and missed setup by 219 ps
# (run metal-09)
METAL_HOLD_AT_D    := FRAMING_ERRORS
# Bits 3 to 8 and 16 to 31 are held instead by cuts of the increment nearer the D pins
# (runs metal-13 to metal-18). _017618_, the carry into bit 3, arrives late enough that
# "hold" leaves its paths +94.6 ps with the fix's wires at zero length; _026067_, the carry
# into bit 16, is gated by the detect of bits 31:16 alone, and its driver's side stands for
# the enable and bits 15:0 all ones in "hold" (@carry), so that bits 15:0 need no detect tree
# and their QN nets no branch. Bits 0 to 2 and 9 to 15 keep their gates at the D pins.
METAL_CUTS         := FRAMING_ERRORS=_017618_,_026067_@carry
# CONFIG_ERRORS's increment already holds the all-ones detect of bits 15:0 in _027503_ (an
# OR3x1, low while they are all ones, +128 ps in 1.2), which the plan checks on every pattern:
# it stands for that half's detect tree, so bits 15:0 need no branch (run metal-18)
METAL_LOW_DETECT   := CONFIG_ERRORS=_027503_
# The AXI request falls at the first edge that samples s_axi_aresetn: the AND3 at the D pin of
# u_axi.req_valid (_079165_) takes _017524_, the AND of the port and its registered copy that
# already clears the AXI responses, in place of the registered copy alone (net643). No cell is
# added, and net643 loses only its via onto that pin.
METAL_MOVE_PIN     := _079165_/B=_017524_
# Branches that start on their net's nearest pin: on its wire, the router left line-end
# faults beside held neighbours that it could not clear (run metal-05)
METAL_PIN_TAPS     := _000711_ _000723_ _000721_ _000693_ _000685_ _000681_ _000695_
# A branch that starts on its net's longest wire: the piece nearest its spare is a 126 nm
# stub between two vias over the flop's pin, which the router could not reach (run metal-07)
METAL_LONG_TAPS    := _000677_
# The detailed route repeats only at the same thread count
METAL_ROUTE_THREADS := 4

metal_env = FLOW_DESIGN_DIR=$(flow_design_dir) FLOW_RESULTS=$(METAL_RESULTS) FLOW_NETLIST=$(METAL_NETLIST) \
  FLOW_SDC=$(FLOW_SDC) FLOW_MODE_SDC="$(FLOW_MODE_SDC)" FLOW_THREADS=$(METAL_THREADS) FLOW_HOOK_DIR=$(FLOW_HOOK_DIR) \
  METAL_START_DB=$(METAL_START).odb METAL_START_SPEF=$(METAL_START).spef METAL_ROUTE_LIST=$(METAL_PLAN)/route.txt \
  METAL_GUARD_LIST=$(METAL_PLAN)/guard_nets.txt METAL_CROSSING_LIST=$(METAL_PLAN)/crossing_nets.txt \
  ECO_START_DB=$(METAL_START).odb ECO_START_SPEF=$(METAL_START).spef
metal_common = $(spare_common) $(FLOW_DIR)/metal/common.tcl $(FLOW_DIR)/metal/settings.tcl \
  $(if $(FLOW_HOOK_DIR),$(wildcard $(FLOW_HOOK_DIR)/metal/*.tcl))
metal_lef_args = --tech-lef $(flow_platform)/lef/asap7_tech_1x_201209.lef --lef-dir $(flow_platform)/lef
metal_wire_scripts = $(FLOW_DIR)/def_wires.py $(FLOW_DIR)/metal_prepare.py $(FLOW_DIR)/metal_keepout.py \
  $(FLOW_DIR)/spare_keepout.py $(FLOW_DIR)/metal_splice.py

# STEP INPUTS
metal_inputs_plan = $(METAL_START).v $(METAL_START).def scripts/spare_fix_plan.py metal/counter_fix.json \
  $(FLOW_DIR)/metal.mk
metal_inputs_0_baseline = $(METAL_START).odb $(METAL_START).spef $(eco_common) $(FLOW_MODE_SDC) $(FLOW_DIR)/eco/baseline.tcl
metal_inputs_guard = $(METAL_START).odb $(METAL_START).spef $(metal_common) $(FLOW_SDC) $(FLOW_DIR)/metal/guard.tcl
metal_inputs_2_route = $(METAL_START).def metal/counter_fix.json $(METAL_PLAN)/guard_nets.txt \
  $(METAL_PLAN)/crossing_nets.txt $(metal_wire_scripts) $(metal_common) $(FLOW_DIR)/metal/route.tcl \
  $(FLOW_DIR)/check_overflow.py $(FLOW_DIR)/metal.mk
metal_inputs_final = $(METAL_RESULTS)/metal_2_route.def $(METAL_RESULTS)/eco_0_baseline.slack $(metal_common) \
  $(FLOW_MODE_SDC) $(FLOW_DIR)/metal/final.tcl

# STAMPS
$(METAL_RESULTS)/metal_%.stamp: eco-force
	@mkdir -p $(@D)
	@sha256sum $(metal_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(METAL_RESULTS)/metal_plan.stamp $(METAL_RESULTS)/metal_0_baseline.stamp $(METAL_RESULTS)/metal_guard.stamp \
  $(METAL_RESULTS)/metal_2_route.stamp: $(SPARE_RESULTS)/FLOW_READY
$(METAL_RESULTS)/metal_2_route.stamp: $(METAL_PLAN)/guard_nets.txt $(METAL_PLAN)/counter_fix.json
$(METAL_RESULTS)/metal_final.stamp: $(METAL_RESULTS)/metal_2_route.def $(METAL_RESULTS)/eco_0_baseline.slack

# PLAN
# The patch is the paper plan of 1.2 made again from the 1.2 final layout; the committed
# copy must be what it gives
$(METAL_PLAN)/counter_fix.json: $(METAL_RESULTS)/metal_plan.stamp
	@mkdir -p $(@D) $(METAL_RESULTS)/logs
	@echo "metal step plan"
	@$(PYTHON) scripts/spare_fix_plan.py --netlist $(METAL_START).v --def $(METAL_START).def \
	  --liberty $(flow_platform)/lib/NLDM --output $(@D)/counter_fix.rst --patch $@.new \
	  $(addprefix --hold-at-d ,$(METAL_HOLD_AT_D)) $(addprefix --cut ,$(METAL_CUTS)) \
	  $(addprefix --low-detect ,$(METAL_LOW_DETECT)) $(addprefix --move-pin ,$(METAL_MOVE_PIN)) \
	  > $(METAL_RESULTS)/logs/plan.log 2>&1 || (tail -n 20 $(METAL_RESULTS)/logs/plan.log; exit 1)
	@diff metal/counter_fix.json $@.new || (echo "FAIL: metal/counter_fix.json is not the patch of this layout"; exit 1)
	@mv $@.new $@

# Release 1.2's figures, for the report of the last step
$(METAL_RESULTS)/eco_0_baseline.slack: $(METAL_RESULTS)/metal_0_baseline.stamp
	@mkdir -p $(METAL_RESULTS)/logs
	@echo "metal step 0_baseline"
	@$(metal_env) $(PNR) $(FLOW_DIR)/eco/baseline.tcl > $(METAL_RESULTS)/logs/0_baseline.log 2>&1 \
	  || (tail -n 30 $(METAL_RESULTS)/logs/0_baseline.log; exit 1)

$(METAL_PLAN)/guard_nets.txt $(METAL_PLAN)/crossing_nets.txt &: $(METAL_RESULTS)/metal_guard.stamp
	@mkdir -p $(METAL_PLAN) $(METAL_RESULTS)/logs
	@echo "metal step guard"
	@$(metal_env) $(PNR) $(FLOW_DIR)/metal/guard.tcl > $(METAL_RESULTS)/logs/guard.log 2>&1 \
	  || (tail -n 30 $(METAL_RESULTS)/logs/guard.log; echo "metal step guard failed"; exit 1)
	@grep "^Guarded nets" $(METAL_RESULTS)/logs/guard.log

# ROUTE
# The scratch layout cuts each routed net down to the pins that its new wiring joins, the
# keep-outs guard the clock wires and the guarded nets, and only the routed wiring goes back
# into the 1.2 layout. The global route must end without overflow, and the splice stops on
# an open or a short.
$(METAL_RESULTS)/metal_2_route.def: $(METAL_RESULTS)/metal_2_route.stamp
	@mkdir -p $(METAL_RESULTS)/logs
	@echo "metal step 2_route"
	@rm -f $@
	@$(PYTHON) $(FLOW_DIR)/metal_prepare.py --def $(METAL_START).def --patch $(METAL_PLAN)/counter_fix.json \
	  $(metal_lef_args) $(addprefix --pin-tap ,$(METAL_PIN_TAPS)) \
	  $(addprefix --long-tap ,$(METAL_LONG_TAPS)) --clear-margin 1.0 --out $(METAL_PLAN)/cuts.json \
	  --boxes $(METAL_PLAN)/regions.txt --clear $(METAL_PLAN)/clear.txt --clear-spares $(METAL_PLAN)/clear_spares.txt \
	  --scratch-def $(METAL_RESULTS)/metal_1_scratch.def \
	  --route-list $(METAL_PLAN)/route.txt > $(METAL_RESULTS)/logs/2_prepare.log 2>&1 \
	  || (cat $(METAL_RESULTS)/logs/2_prepare.log; exit 1)
	@$(PYTHON) $(FLOW_DIR)/metal_keepout.py --def $(METAL_RESULTS)/metal_1_scratch.def --regions $(METAL_PLAN)/regions.txt \
	  --clear $(METAL_PLAN)/clear.txt --clear-spares $(METAL_PLAN)/clear_spares.txt --guard-list $(METAL_PLAN)/guard_nets.txt --whole-list $(METAL_PLAN)/crossing_nets.txt \
	  --route-list $(METAL_PLAN)/route.txt --out $(METAL_RESULTS)/metal_2_route.keepout \
	  > $(METAL_RESULTS)/logs/2_keepout.log 2>&1 || (cat $(METAL_RESULTS)/logs/2_keepout.log; exit 1)
	@$(metal_env) FLOW_THREADS=$(METAL_ROUTE_THREADS) $(PNR) $(FLOW_DIR)/metal/route.tcl \
	  > $(METAL_RESULTS)/logs/2_route.log 2>&1 \
	  || (tail -n 30 $(METAL_RESULTS)/logs/2_route.log; echo "metal step 2_route failed"; exit 1)
	@$(PYTHON) $(FLOW_DIR)/check_overflow.py $(METAL_RESULTS)/logs/2_route.log
	@$(PYTHON) $(FLOW_DIR)/metal_splice.py --base $(METAL_START).def --routed $(METAL_RESULTS)/metal_2_route.scratch.def \
	  --patch $(METAL_PLAN)/counter_fix.json --cuts $(METAL_PLAN)/cuts.json $(metal_lef_args) \
	  --out $@.new --report $(METAL_RESULTS)/reports/metal_2_splice.rpt
	@mv $@.new $@

$(METAL_RESULTS)/metal_final.odb: $(METAL_RESULTS)/metal_final.stamp
	@mkdir -p $(METAL_RESULTS)/logs
	@echo "metal step final"
	@$(metal_env) $(PNR) $(FLOW_DIR)/metal/final.tcl > $(METAL_RESULTS)/logs/final.log 2>&1 \
	  || (tail -n 30 $(METAL_RESULTS)/logs/final.log; echo "metal step final failed"; exit 1)

$(METAL_RESULTS)/metal_final.def $(METAL_RESULTS)/metal_final.v $(METAL_RESULTS)/metal_final.spef: \
  $(METAL_RESULTS)/metal_final.odb ;

$(METAL_RESULTS)/metal_final.gds: $(METAL_RESULTS)/metal_final.def $(FLOW_DIR)/stream_gds.py
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/stream_gds.py $(METAL_RESULTS)/metal_final.def $@ \
	  --tech $(flow_platform)/KLayout/asap7.lyt $(addprefix --lef ,$(flow_lefs)) \
	  $(addprefix --cells ,$(flow_cell_gds)) > $(METAL_RESULTS)/logs/gds.log 2>&1 \
	  || (tail -n 20 $(METAL_RESULTS)/logs/gds.log; exit 1)

# The chains are 1.2's, whose report the checks read
$(METAL_RESULTS)/reports/scan_chains.txt: $(SPARE_RESULTS)/reports/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(METAL_RESULTS)/FLOW_READY: $(METAL_RESULTS)/metal_final.gds $(METAL_RESULTS)/metal_final.v \
    $(METAL_RESULTS)/metal_final.spef $(METAL_RESULTS)/reports/scan_chains.txt
	touch $@

# TARGETS
.PHONY: metal-plan metal-route metal-final metal-flow metal-flow-clean metal-signoff metal-signoff-ci metal-checks \
  metal-results metal-check-scan metal-check-reset metal-check-targets metal-check-targets-test metal-check-vt \
  metal-check-paths metal-check-slack metal-handoff metal-handoff-check metal-lef-pins metal-picture

metal-plan: $(METAL_PLAN)/counter_fix.json
metal-route: $(METAL_RESULTS)/metal_2_route.def
metal-final: $(METAL_RESULTS)/metal_final.odb
metal-flow: $(METAL_RESULTS)/FLOW_READY

metal-flow-clean:
	rm -rf $(METAL_RESULTS)

# SIGN-OFF
metal-signoff: metal-flow $(METAL_SRC)/patches.txt $(METAL_NETLIST)
	$(METAL_SIGNOFF) $(SIGNOFF_OPTIONS)
	$(MAKE) metal-checks

metal-signoff-ci: $(METAL_SRC)/patches.txt
	$(METAL_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(METAL_SIGNOFF_RUNS)/ci

metal-checks: metal-check-scan metal-check-reset metal-check-targets metal-check-targets-test metal-check-vt \
  metal-check-paths metal-check-spares metal-check-spares-test metal-counter-case metal-counter-case-base \
  metal-unit metal-unit-mutants

# RESULTS UNDER THE RELEASE NAMES
METAL_LINKS := $(METAL_CHECKS)/results

metal-results: metal-flow
	@mkdir -p $(METAL_LINKS)/reports
	@for suffix in $(eco_final_files); do \
	  test -s $(METAL_RESULTS)/metal_final.$$suffix || { echo "FAIL: $(METAL_RESULTS)/metal_final.$$suffix is missing"; exit 1; }; \
	  ln -sfn $(abspath $(METAL_RESULTS))/metal_final.$$suffix $(METAL_LINKS)/8_final.$$suffix; \
	done
	@ln -sfn $(abspath $(METAL_RESULTS))/reports/scan_chains.txt $(METAL_LINKS)/reports/scan_chains.txt

# SCAN, RESET, TARGETS
metal-check-scan: metal-results
	$(PYTHON) scripts/scan_sim.py --netlist $(METAL_LINKS)/8_final.v --simulator $(SCAN_SIM_RUN) \
	  --out $(METAL_CHECKS)/scan --chain-report $(METAL_LINKS)/reports/scan_chains.txt

$(METAL_CHECKS)/xcheck.f: $(METAL_SRC)/patches.txt
	@mkdir -p $(@D)
	sed -E 's|^([^#/[:space:]])|$(METAL_SRC)/\1|' $(METAL_SRC)/rtl/files.f $(METAL_SRC)/rtl/models.f > $@
	echo $(METAL_SRC)/tb/reset_x_tb.sv >> $@

metal-check-reset: $(METAL_CHECKS)/xcheck.f
	$(call sim_four_state,$<,reset_x_tb,1,$(METAL_CHECKS)/xcheck.log) || (tail -n 30 $(METAL_CHECKS)/xcheck.log; exit 1)
	tail -n 1 $(METAL_CHECKS)/xcheck.log | grep "^XCHECK PASS"

metal_check_args = --setup $(flow_design_dir)/setup.tcl --lef-dir $(flow_platform)/lef --netlist $(METAL_NETLIST)

metal-check-targets: metal-results
	$(PYTHON) $(FLOW_DIR)/check_targets.py --def $(METAL_LINKS)/8_final.def $(metal_check_args) \
	  --density $(METAL_CHECKS)/density.csv

metal-check-targets-test: metal-results
	$(PYTHON) $(FLOW_DIR)/test_check_targets.py --def $(METAL_LINKS)/8_final.def -- $(metal_check_args)

metal-check-vt: metal-results
	$(PYTHON) scripts/vt_share.py $(METAL_LINKS)/8_final.v > $(METAL_CHECKS)/vt_share.txt; \
	  status=$$?; cat $(METAL_CHECKS)/vt_share.txt; exit $$status

# PATHS
# Worst paths and interface slack of 1.2.1 on its sign-off's parasitics, held to 1.2's with
# the port budgets counted from 1.2's reference registers
metal_paths_reports := $(foreach mode,func shift,$(foreach corner,ss ff,$(METAL_CHECKS)/paths/$(mode)_$(corner).rpt))
metal_pinned_reports := $(foreach mode,func shift,$(foreach corner,ss ff,$(METAL_CHECKS)/paths_pinned/$(mode)_$(corner).rpt))

metal_paths_run = PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	  PATHS_SPEF=$(METAL_SIGNOFF_DIR)/parasitics/$(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z).spef PATHS_OUTPUT=$@ \
	  FLOW_DESIGN_DIR=$(flow_design_dir) FLOW_RESULTS=$(METAL_LINKS) FLOW_THREADS=$(BUILD_THREADS) \
	  $(HANDOFF_TIMER) $(FLOW_DIR)/lib/paths.tcl > $(@D)/$*.log 2>&1 || (tail -n 20 $(@D)/$*.log; rm -f $@; exit 1)

$(METAL_CHECKS)/paths/%.rpt: metal-results $(METAL_SIGNOFF_DIR)/parasitics/SS.spef $(METAL_SIGNOFF_DIR)/parasitics/FF.spef \
    $(FLOW_DIR)/lib/paths.tcl constraints/$(FLOW_DESIGN).func.sdc constraints/$(FLOW_DESIGN).shift.sdc
	@mkdir -p $(@D)
	$(metal_paths_run)

$(METAL_CHECKS)/paths_pinned/%.rpt: $(SPARE_CHECKS)/paths/%.rpt metal-results $(METAL_SIGNOFF_DIR)/parasitics/SS.spef \
    $(METAL_SIGNOFF_DIR)/parasitics/FF.spef $(FLOW_DIR)/lib/paths.tcl constraints/$(FLOW_DESIGN).func.sdc \
    constraints/$(FLOW_DESIGN).shift.sdc
	@mkdir -p $(@D)
	PATHS_REFERENCE_FROM=$(SPARE_CHECKS)/paths/$*.rpt $(metal_paths_run)

$(METAL_SIGNOFF_DIR)/parasitics/SS.spef $(METAL_SIGNOFF_DIR)/parasitics/FF.spef &: $(METAL_RESULTS)/metal_final.def \
    | $(METAL_RESULTS)/FLOW_READY
	$(METAL_SIGNOFF) --only parasitics

metal-check-paths: $(metal_paths_reports) $(metal_pinned_reports) $(spare_paths_reports) scripts/compare_slack.py
	$(PYTHON) scripts/path_summary.py $(metal_paths_reports) > $(METAL_CHECKS)/paths/summary.txt; \
	  status=$$?; cat $(METAL_CHECKS)/paths/summary.txt; exit $$status
	$(PYTHON) scripts/compare_slack.py --same-reference --reference $(SPARE_CHECKS)/paths \
	  --candidate $(METAL_CHECKS)/paths_pinned > $(METAL_CHECKS)/paths_pinned/comparison.txt; \
	  status=$$?; cat $(METAL_CHECKS)/paths_pinned/comparison.txt; exit $$status

metal-check-slack: $(metal_paths_reports) $(spare_paths_reports) scripts/compare_slack.py
	$(PYTHON) scripts/compare_slack.py --reference $(SPARE_CHECKS)/paths --candidate $(METAL_CHECKS)/paths \
	  > $(METAL_CHECKS)/paths/comparison.txt; status=$$?; cat $(METAL_CHECKS)/paths/comparison.txt; exit $$status

# HAND-OFF
# The whole set from the 1.2.1 database, with its spare table marking the fix's cells and
# its mask list against 1.2
metal_handoff_make = $(MAKE) HANDOFF_DIR=$(METAL_HANDOFF) HANDOFF_RESULTS=$(METAL_LINKS)

metal-handoff: metal-results
	$(metal_handoff_make) handoff
	$(call metal_spare_table,$(METAL_LINKS)/8_final.def,$(METAL_HANDOFF))
	$(MAKE) metal-mask-list

metal-handoff-check: metal-handoff metal-lef-pins spare-handoff
	$(metal_handoff_make) handoff-check
	$(PYTHON) scripts/spare_table.py --def $(METAL_LINKS)/8_final.def --fix $(METAL_FIX) \
	  --check $(METAL_HANDOFF)/$(FLOW_DESIGN).spares.csv
	@if cmp -s $(SPARE_HANDOFF)/$(FLOW_DESIGN).scan.def $(METAL_HANDOFF)/$(FLOW_DESIGN).scan.def; then \
	  echo "PASS: the scan chain file equals release 1.2's"; \
	else diff $(SPARE_HANDOFF)/$(FLOW_DESIGN).scan.def $(METAL_HANDOFF)/$(FLOW_DESIGN).scan.def | head; \
	  echo "FAIL: the scan chain file differs from release 1.2's"; exit 1; fi
	$(PYTHON) $(FLOW_DIR)/compare_views.py --reference $(SPARE_HANDOFF) --candidate $(METAL_HANDOFF)

metal-lef-pins: metal-handoff eco-release-lef
	@mkdir -p $(METAL_CHECKS)/lef_pins
	@$(call compare_lef_pins,$(ECO_RELEASE_LEF),$(METAL_HANDOFF)/$(FLOW_DESIGN).lef,$(METAL_CHECKS)/lef_pins/metal)

# PICTURE
# The fix's cells and wires are drawn in white
metal-picture: metal-flow
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/picture.py $(METAL_RESULTS)/metal_final.def doc/images/metal_1.2.1.png \
	  $(addprefix --mark ,$(shell $(PYTHON) -c "import json; print(' '.join(c['instance'] for c in json.load(open('$(METAL_FIX)'))['cells']))")) \
	  $(addprefix --lef ,$(flow_lefs))
