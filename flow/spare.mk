# SPARE CELLS IN THE 1.1 LAYOUT
# Release 1.2 is the final 1.1 database with spare clusters placed in its fill space and
# their tie nets routed on M1 to M3. Each step saves a database, and a stamp of its inputs'
# content decides when it runs again.

SPARE              := mmoe_tower_spare
SPARE_CONFIG       := signoff/$(SPARE).toml
SPARE_DIR          := build/spare
SPARE_RESULTS      := $(SPARE_DIR)/flow
SPARE_START        := $(ECO_FLOW_RESULTS)/eco_final
SPARE_MIX          := $(FLOW_DIR)/spare/mix.tsv
SPARE_THREADS      := 8
SPARE_SIGNOFF_JOBS ?= 4
SPARE_SIGNOFF      = signoff run $(SPARE_CONFIG) -j $(SPARE_SIGNOFF_JOBS)
SPARE_SIGNOFF_DIR  := build/signoff/$(SPARE)
SPARE_SIGNOFF_RUNS := $(SPARE_DIR)/signoff_runs
SPARE_CHECKS       := $(SPARE_DIR)/checks
SPARE_HANDOFF      := $(SPARE_DIR)/handoff
SPARE_ACCESS_TOOL  ?= $(HANDOFF_TIMER)
# Signal nets whose neighbouring tracks near the clusters are kept from spare pins and tie
# wires, as those of the clock wires are. The input path from s_axi_aresetn read 0.53 ps
# slower than in 1.1 with cluster c20's tie wire on the track between these two nets.
SPARE_GUARD_NETS   := net3401 _017524_
# The nets of the paths that the hand-off timing views carry (port paths and the worst
# register paths of each clock), found in the 1.1 layout and guarded the same way
SPARE_GUARD_LIST   := $(SPARE_RESULTS)/plan/guard_nets.txt

spare_env = FLOW_DESIGN_DIR=$(flow_design_dir) FLOW_RESULTS=$(SPARE_RESULTS) FLOW_NETLIST=$(ECO_NETLIST) \
  FLOW_SDC=$(FLOW_SDC) FLOW_MODE_SDC="$(FLOW_MODE_SDC)" FLOW_THREADS=$(SPARE_THREADS) FLOW_HOOK_DIR=$(FLOW_HOOK_DIR) \
  SPARE_START_DB=$(SPARE_START).odb SPARE_PLAN=$(SPARE_RESULTS)/plan/spares.tsv SPARE_GUARD_LIST=$(SPARE_GUARD_LIST) \
  ECO_START_DB=$(SPARE_START).odb ECO_START_SPEF=$(SPARE_START).spef
spare_common = $(eco_common) $(FLOW_DIR)/spare/common.tcl $(FLOW_DIR)/spare/settings.tcl \
  $(if $(FLOW_HOOK_DIR),$(wildcard $(FLOW_HOOK_DIR)/spare/*.tcl))

# PLAN
# The clusters' sites, with a margin over the sizing case's counts near the error counters
spare_plan_args = --tech-lef $(flow_platform)/lef/asap7_tech_1x_201209.lef --lef-dir $(flow_platform)/lef \
  --mix $(SPARE_MIX) --sizing-need OR4x1_ASAP7_75t_R 24 --sizing-need AND4x1_ASAP7_75t_R 24 \
  --sizing-need OR2x2_ASAP7_75t_R 6 --sizing-need AND2x2_ASAP7_75t_R 6 $(addprefix --guard-net ,$(SPARE_GUARD_NETS)) \
  --guard-list $(SPARE_GUARD_LIST)

# STEP INPUTS
spare_inputs_guard = $(SPARE_START).odb $(SPARE_START).spef $(spare_common) $(FLOW_SDC) $(FLOW_DIR)/spare/guard.tcl
spare_inputs_plan = $(SPARE_START).def $(FLOW_DIR)/spare_plan.py $(SPARE_MIX) $(FLOW_DIR)/spare.mk $(SPARE_GUARD_LIST)
spare_inputs_0_baseline = $(SPARE_START).odb $(SPARE_START).spef $(eco_common) $(FLOW_MODE_SDC) $(FLOW_DIR)/eco/baseline.tcl
spare_inputs_1_place = $(SPARE_START).odb $(SPARE_RESULTS)/plan/spares.tsv $(spare_common) $(FLOW_DIR)/spare/place.tcl
spare_inputs_2_route = $(SPARE_RESULTS)/spare_1_place.odb $(spare_common) $(FLOW_DIR)/spare/route.tcl \
  $(FLOW_DIR)/spare_splice.py $(FLOW_DIR)/spare_keepout.py $(FLOW_DIR)/spare.mk $(SPARE_GUARD_LIST)
spare_inputs_final = $(SPARE_RESULTS)/spare_2_route.def $(SPARE_RESULTS)/eco_0_baseline.slack $(spare_common) \
  $(FLOW_MODE_SDC) $(FLOW_DIR)/spare/finish.tcl $(FLOW_DIR)/lib/clocks.tcl
spare_inputs_access = $(SPARE_RESULTS)/spare_final.odb $(FLOW_DIR)/spare/access.tcl $(FLOW_DIR)/spare/settings.tcl

# STAMPS
$(SPARE_RESULTS)/spare_%.stamp: eco-force
	@mkdir -p $(@D)
	@sha256sum $(spare_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SPARE_RESULTS)/spare_guard.stamp $(SPARE_RESULTS)/spare_plan.stamp $(SPARE_RESULTS)/spare_0_baseline.stamp \
  $(SPARE_RESULTS)/spare_1_place.stamp: \
  $(ECO_FLOW_RESULTS)/FLOW_READY
$(SPARE_RESULTS)/spare_plan.stamp $(SPARE_RESULTS)/spare_2_route.stamp: $(SPARE_GUARD_LIST)
$(SPARE_RESULTS)/spare_1_place.stamp: $(SPARE_RESULTS)/plan/spares.tsv
$(SPARE_RESULTS)/spare_2_route.stamp: $(SPARE_RESULTS)/spare_1_place.odb
$(SPARE_RESULTS)/spare_final.stamp: $(SPARE_RESULTS)/spare_2_route.def $(SPARE_RESULTS)/eco_0_baseline.slack
$(SPARE_RESULTS)/spare_access.stamp: $(SPARE_RESULTS)/spare_final.odb

# STEPS
$(SPARE_GUARD_LIST): $(SPARE_RESULTS)/spare_guard.stamp
	@mkdir -p $(@D) $(SPARE_RESULTS)/logs
	@echo "spare step guard"
	@$(spare_env) $(PNR) $(FLOW_DIR)/spare/guard.tcl > $(SPARE_RESULTS)/logs/guard.log 2>&1 \
	  || (tail -n 30 $(SPARE_RESULTS)/logs/guard.log; rm -f $@; echo "spare step guard failed"; exit 1)
	@grep "^Guarded nets" $(SPARE_RESULTS)/logs/guard.log

$(SPARE_RESULTS)/plan/spares.tsv: $(SPARE_RESULTS)/spare_plan.stamp
	@mkdir -p $(@D) $(SPARE_RESULTS)/logs
	@echo "spare step plan"
	@$(PYTHON) $(FLOW_DIR)/spare_plan.py --def $(SPARE_START).def $(spare_plan_args) --out $@.new \
	  --report $(@D)/plan.rpt > $(SPARE_RESULTS)/logs/plan.log 2>&1 || (tail -n 20 $(SPARE_RESULTS)/logs/plan.log; exit 1)
	@mv $@.new $@
	@cat $(@D)/plan.rpt

# Release 1.1's final figures, for the report of the last step
$(SPARE_RESULTS)/eco_0_baseline.slack: $(SPARE_RESULTS)/spare_0_baseline.stamp
	@mkdir -p $(SPARE_RESULTS)/logs
	@echo "spare step 0_baseline"
	@$(spare_env) $(PNR) $(FLOW_DIR)/eco/baseline.tcl > $(SPARE_RESULTS)/logs/0_baseline.log 2>&1 \
	  || (tail -n 30 $(SPARE_RESULTS)/logs/0_baseline.log; exit 1)

$(SPARE_RESULTS)/spare_1_place.odb: $(SPARE_RESULTS)/spare_1_place.stamp
	@mkdir -p $(SPARE_RESULTS)/logs
	@echo "spare step 1_place"
	@$(spare_env) $(PNR) $(FLOW_DIR)/spare/place.tcl > $(SPARE_RESULTS)/logs/1_place.log 2>&1 \
	  || (tail -n 30 $(SPARE_RESULTS)/logs/1_place.log; echo "spare step 1_place failed"; exit 1)

# The scratch session routes the tie nets, and only their wiring goes back into the
# placed layout. The global route must end without overflow.
$(SPARE_RESULTS)/spare_2_route.def: $(SPARE_RESULTS)/spare_2_route.stamp $(FLOW_DIR)/check_overflow.py
	@mkdir -p $(SPARE_RESULTS)/logs
	@echo "spare step 2_route"
	@rm -f $@
	@$(PYTHON) $(FLOW_DIR)/spare_keepout.py --def $(SPARE_RESULTS)/spare_1_place.def \
	  $(addprefix --guard-net ,$(SPARE_GUARD_NETS)) --guard-list $(SPARE_GUARD_LIST) --out $(SPARE_RESULTS)/spare_2_route.keepout > $(SPARE_RESULTS)/logs/2_keepout.log 2>&1 \
	  || (cat $(SPARE_RESULTS)/logs/2_keepout.log; exit 1)
	@$(spare_env) $(PNR) $(FLOW_DIR)/spare/route.tcl > $(SPARE_RESULTS)/logs/2_route.log 2>&1 \
	  || (tail -n 30 $(SPARE_RESULTS)/logs/2_route.log; echo "spare step 2_route failed"; exit 1)
	@$(PYTHON) $(FLOW_DIR)/check_overflow.py $(SPARE_RESULTS)/logs/2_route.log
	@$(PYTHON) $(FLOW_DIR)/spare_splice.py --base $(SPARE_RESULTS)/spare_1_place.def \
	  --routed $(SPARE_RESULTS)/spare_2_route.scratch.def --out $@.new
	@mv $@.new $@

$(SPARE_RESULTS)/spare_final.odb: $(SPARE_RESULTS)/spare_final.stamp
	@mkdir -p $(SPARE_RESULTS)/logs
	@echo "spare step final"
	@$(spare_env) $(PNR) $(FLOW_DIR)/spare/finish.tcl > $(SPARE_RESULTS)/logs/final.log 2>&1 \
	  || (tail -n 30 $(SPARE_RESULTS)/logs/final.log; echo "spare step final failed"; exit 1)

$(SPARE_RESULTS)/spare_final.def $(SPARE_RESULTS)/spare_final.v $(SPARE_RESULTS)/spare_final.spef: \
  $(SPARE_RESULTS)/spare_final.odb ;

# The router's access points at every spare pin, outputs included
$(SPARE_RESULTS)/reports/spare_access.rpt: $(SPARE_RESULTS)/spare_access.stamp
	@echo "spare step access"
	@FLOW_DESIGN_DIR=$(flow_design_dir) FLOW_RESULTS=$(SPARE_RESULTS) FLOW_THREADS=$(SPARE_THREADS) \
	  $(SPARE_ACCESS_TOOL) $(FLOW_DIR)/spare/access.tcl > $(SPARE_RESULTS)/logs/access.log 2>&1 \
	  || (tail -n 30 $(SPARE_RESULTS)/logs/access.log; rm -f $@; exit 1)

$(SPARE_RESULTS)/spare_final.gds: $(SPARE_RESULTS)/spare_final.def $(FLOW_DIR)/stream_gds.py
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/stream_gds.py $(SPARE_RESULTS)/spare_final.def $@ \
	  --tech $(flow_platform)/KLayout/asap7.lyt $(addprefix --lef ,$(flow_lefs)) \
	  $(addprefix --cells ,$(flow_cell_gds)) > $(SPARE_RESULTS)/logs/gds.log 2>&1 \
	  || (tail -n 20 $(SPARE_RESULTS)/logs/gds.log; exit 1)

# The chains are 1.1's, whose report the checks read
$(SPARE_RESULTS)/reports/scan_chains.txt: $(ECO_CHAIN_REPORT)
	@mkdir -p $(@D)
	cp $< $@

$(SPARE_RESULTS)/FLOW_READY: $(SPARE_RESULTS)/spare_final.gds $(SPARE_RESULTS)/spare_final.v \
    $(SPARE_RESULTS)/spare_final.spef $(SPARE_RESULTS)/reports/spare_access.rpt $(SPARE_RESULTS)/reports/scan_chains.txt
	touch $@

# TARGETS
.PHONY: spare-plan spare-place spare-route spare-final spare-flow spare-flow-clean spare-signoff spare-signoff-ci \
  spare-checks spare-results spare-check-scan spare-check-scan-test spare-check-reset spare-check-targets \
  spare-check-targets-test spare-check-vt spare-check-paths spare-check-spares spare-check-spares-test \
  spare-check-case spare-fix-plan spare-fix-plan-test spare-handoff spare-handoff-check spare-lef-pins spare-picture \
  spare-check-slack

spare-plan: $(SPARE_RESULTS)/plan/spares.tsv
spare-place: $(SPARE_RESULTS)/spare_1_place.odb
spare-route: $(SPARE_RESULTS)/spare_2_route.def
spare-final: $(SPARE_RESULTS)/spare_final.odb
spare-flow: $(SPARE_RESULTS)/FLOW_READY

spare-flow-clean:
	rm -rf $(SPARE_RESULTS)

# SIGN-OFF
# The sign-off command on the 1.2 database, then the project's own checks on it. Its
# [frozen] table starts from the 1.1 final DEF, which spare-flow builds first.
spare-signoff: spare-flow $(ECO_SRC)/patches.txt
	$(SPARE_SIGNOFF) $(SIGNOFF_OPTIONS)
	$(MAKE) spare-checks

spare-signoff-ci: $(ECO_SRC)/patches.txt
	$(SPARE_SIGNOFF) --only lock,design --out $(SPARE_SIGNOFF_RUNS)/ci

spare-checks: spare-check-scan spare-check-scan-test spare-check-reset spare-check-targets spare-check-targets-test \
  spare-check-vt spare-check-paths spare-check-spares spare-check-spares-test spare-fix-plan spare-fix-plan-test

# RESULTS UNDER THE RELEASE NAMES
SPARE_LINKS := $(SPARE_CHECKS)/results

spare-results: spare-flow
	@mkdir -p $(SPARE_LINKS)/reports
	@for suffix in $(eco_final_files); do \
	  test -s $(SPARE_RESULTS)/spare_final.$$suffix || { echo "FAIL: $(SPARE_RESULTS)/spare_final.$$suffix is missing"; exit 1; }; \
	  ln -sfn $(abspath $(SPARE_RESULTS))/spare_final.$$suffix $(SPARE_LINKS)/8_final.$$suffix; \
	done
	@ln -sfn $(abspath $(SPARE_RESULTS))/reports/scan_chains.txt $(SPARE_LINKS)/reports/scan_chains.txt

# SCAN AND RESET
spare-check-scan: spare-results
	$(PYTHON) scripts/scan_sim.py --netlist $(SPARE_LINKS)/8_final.v --simulator $(SCAN_SIM_RUN) \
	  --out $(SPARE_CHECKS)/scan --chain-report $(SPARE_LINKS)/reports/scan_chains.txt

spare-check-scan-test: spare-results
	for fault in swap enable lockup; do \
	  $(PYTHON) scripts/scan_sim.py --netlist $(SPARE_LINKS)/8_final.v --simulator $(SCAN_SIM_RUN) \
	    --out $(SPARE_CHECKS)/scan/$$fault --break $$fault || exit 1; \
	done
	@mkdir -p $(SPARE_CHECKS)/scan/spare_clock
	sed '/ spare_c0_sdfh_0 (/s/\.CLK(spare_c0_tie)/.CLK(clk)/' $(SPARE_LINKS)/8_final.v > $(SPARE_CHECKS)/scan/spare_clock/8_final.v
	! cmp -s $(SPARE_LINKS)/8_final.v $(SPARE_CHECKS)/scan/spare_clock/8_final.v
	! $(PYTHON) scripts/scan_sim.py --netlist $(SPARE_CHECKS)/scan/spare_clock/8_final.v --simulator $(SCAN_SIM_RUN) \
	  --out $(SPARE_CHECKS)/scan/spare_clock > $(SPARE_CHECKS)/scan/spare_clock.log 2>&1
	grep -q "^SCAN SIM FAIL" $(SPARE_CHECKS)/scan/spare_clock.log
	grep -q "1 flops or latches on no chain, such as spare_c0_sdfh_0" $(SPARE_CHECKS)/scan/spare_clock.log
	@echo "SCAN SIM SPARE TEST PASS: a spare flop on a live clock is refused"

# 1.2 has release 1.1's RTL, so its four-state run is that of the patched copy
spare-check-reset: eco-check-reset

# FLOORPLAN AND SCAN TARGETS
spare-check-targets: spare-results
	$(PYTHON) $(FLOW_DIR)/check_targets.py --def $(SPARE_LINKS)/8_final.def $(eco_check_args) \
	  --density $(SPARE_CHECKS)/density.csv

spare-check-targets-test: spare-results
	$(PYTHON) $(FLOW_DIR)/test_check_targets.py --def $(SPARE_LINKS)/8_final.def -- $(eco_check_args)

spare-check-vt: spare-results
	$(PYTHON) scripts/vt_share.py $(SPARE_LINKS)/8_final.v > $(SPARE_CHECKS)/vt_share.txt; \
	  status=$$?; cat $(SPARE_CHECKS)/vt_share.txt; exit $$status

# PATHS
# Worst paths and interface slack of 1.2 on its sign-off's parasitics, held to those of 1.1
# on its own sign-off's parasitics
spare_paths_reports := $(foreach mode,func shift,$(foreach corner,ss ff,$(SPARE_CHECKS)/paths/$(mode)_$(corner).rpt))
spare_pinned_reports := $(foreach mode,func shift,$(foreach corner,ss ff,$(SPARE_CHECKS)/paths_pinned/$(mode)_$(corner).rpt))

spare_paths_run = PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	  PATHS_SPEF=$(SPARE_SIGNOFF_DIR)/parasitics/$(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z).spef PATHS_OUTPUT=$@ \
	  FLOW_DESIGN_DIR=$(flow_design_dir) FLOW_RESULTS=$(SPARE_LINKS) FLOW_THREADS=$(BUILD_THREADS) \
	  $(HANDOFF_TIMER) $(FLOW_DIR)/lib/paths.tcl > $(@D)/$*.log 2>&1 || (tail -n 20 $(@D)/$*.log; rm -f $@; exit 1)

$(SPARE_CHECKS)/paths/%.rpt: spare-results $(SPARE_SIGNOFF_DIR)/parasitics/SS.spef $(SPARE_SIGNOFF_DIR)/parasitics/FF.spef \
    $(FLOW_DIR)/lib/paths.tcl constraints/$(FLOW_DESIGN).func.sdc constraints/$(FLOW_DESIGN).shift.sdc
	@mkdir -p $(@D)
	$(spare_paths_run)

# The same with each port budget counted from the register that 1.1's constraints took
$(SPARE_CHECKS)/paths_pinned/%.rpt: $(ECO_CHECKS)/paths/%.rpt spare-results $(SPARE_SIGNOFF_DIR)/parasitics/SS.spef \
    $(SPARE_SIGNOFF_DIR)/parasitics/FF.spef $(FLOW_DIR)/lib/paths.tcl constraints/$(FLOW_DESIGN).func.sdc \
    constraints/$(FLOW_DESIGN).shift.sdc
	@mkdir -p $(@D)
	PATHS_REFERENCE_FROM=$(ECO_CHECKS)/paths/$*.rpt $(spare_paths_run)

# Extracted again when the layout changes, since the spare stage can be run again alone
$(SPARE_SIGNOFF_DIR)/parasitics/SS.spef $(SPARE_SIGNOFF_DIR)/parasitics/FF.spef &: $(SPARE_RESULTS)/spare_final.def \
    | $(SPARE_RESULTS)/FLOW_READY
	$(SPARE_SIGNOFF) --only parasitics

# The port budgets of 1.2 count from another register than 1.1's: the constraints take the
# register whose clock arrival lies nearest the mean, and that mean moved by 0.004 ps (the
# README's open items). The comparison at each layout's own register is a listed miss, run by
# spare-check-slack. The one that stands in for it holds 1.2, timed with 1.1's registers, to 1.1.
spare-check-paths: $(spare_paths_reports) $(spare_pinned_reports) $(eco_paths_reports) scripts/compare_slack.py
	$(PYTHON) scripts/path_summary.py $(spare_paths_reports) > $(SPARE_CHECKS)/paths/summary.txt; \
	  status=$$?; cat $(SPARE_CHECKS)/paths/summary.txt; exit $$status
	$(PYTHON) scripts/test_compare_slack.py --same-reference --reference $(ECO_CHECKS)/paths \
	  --candidate $(SPARE_CHECKS)/paths_pinned --work $(SPARE_CHECKS)/paths_pinned/compare_test
	$(PYTHON) scripts/compare_slack.py --same-reference --reference $(ECO_CHECKS)/paths \
	  --candidate $(SPARE_CHECKS)/paths_pinned > $(SPARE_CHECKS)/paths_pinned/comparison.txt; \
	  status=$$?; cat $(SPARE_CHECKS)/paths_pinned/comparison.txt; exit $$status

# Listed miss: fails while the reference registers differ
spare-check-slack: $(spare_paths_reports) $(eco_paths_reports) scripts/compare_slack.py
	$(PYTHON) scripts/test_compare_slack.py --reference $(ECO_CHECKS)/paths --candidate $(SPARE_CHECKS)/paths \
	  --work $(SPARE_CHECKS)/paths/compare_test
	$(PYTHON) scripts/compare_slack.py --reference $(ECO_CHECKS)/paths --candidate $(SPARE_CHECKS)/paths \
	  > $(SPARE_CHECKS)/paths/comparison.txt; status=$$?; cat $(SPARE_CHECKS)/paths/comparison.txt; exit $$status

# SPARE CELLS
spare_check_args = --lef-dir $(flow_platform)/lef --mix $(SPARE_MIX) --setup $(flow_design_dir)/setup.tcl

spare-check-spares: spare-results
	@mkdir -p $(SPARE_CHECKS)
	$(PYTHON) $(FLOW_DIR)/check_spares.py --def $(SPARE_LINKS)/8_final.def $(spare_check_args) \
	  > $(SPARE_CHECKS)/spares.txt; status=$$?; cat $(SPARE_CHECKS)/spares.txt; exit $$status

spare-check-spares-test: spare-results
	$(PYTHON) $(FLOW_DIR)/test_check_spares.py --def $(SPARE_LINKS)/8_final.def --work $(SPARE_CHECKS)/spares_test \
	  --jobs 4 -- $(spare_check_args)

# The small case of tests/cases/spare_check, which CI runs. Its few clusters need lower
# counts for the sizing case's reach.
SPARE_CASE := tests/cases/spare_check
spare_case_args = --reach-need or4=12 --reach-need and4=12 --reach-need or2=8 --reach-need and2=8

spare-check-case:
	$(PYTHON) $(FLOW_DIR)/check_spares.py --def $(SPARE_CASE)/spare_case.def $(spare_check_args) $(spare_case_args)
	$(PYTHON) $(FLOW_DIR)/test_check_spares.py --def $(SPARE_CASE)/spare_case.def --generator $(SPARE_CASE)/make_case.py \
	  --work $(SPARE_DIR)/case_test --jobs 4 -- $(spare_check_args) $(spare_case_args)

# SIZING CASE
# The paper plan of the next metal fix, from the 1.1 netlist and the 1.2 spares. The
# committed record must be what the plan gives on this layout.
spare-fix-plan: spare-flow
	@mkdir -p $(SPARE_CHECKS)
	$(PYTHON) scripts/spare_fix_plan.py --netlist $(SPARE_START).v --def $(SPARE_RESULTS)/spare_final.def \
	  --liberty $(flow_platform)/lib/NLDM --output $(SPARE_CHECKS)/spare_fix_plan.rst
	diff runs/spare_fix_plan.rst $(SPARE_CHECKS)/spare_fix_plan.rst
	@echo "PASS: runs/spare_fix_plan.rst is the plan of this layout"

spare-fix-plan-test:
	$(PYTHON) scripts/test_spare_fix_plan.py

# HAND-OFF
spare_handoff_make = $(MAKE) HANDOFF_DIR=$(SPARE_HANDOFF) HANDOFF_RESULTS=$(SPARE_LINKS)

spare-handoff: spare-results
	$(spare_handoff_make) handoff
	$(PYTHON) scripts/spare_table.py --def $(SPARE_LINKS)/8_final.def --out $(SPARE_HANDOFF)/$(FLOW_DESIGN).spares.csv

# The set is checked as 1.1's is, its pins held to 1.0's, its chains and views to 1.1's
spare-handoff-check: spare-handoff spare-lef-pins eco-handoff
	$(spare_handoff_make) handoff-check
	$(PYTHON) scripts/spare_table.py --def $(SPARE_LINKS)/8_final.def --check $(SPARE_HANDOFF)/$(FLOW_DESIGN).spares.csv
	@if cmp -s $(ECO_HANDOFF)/$(FLOW_DESIGN).scan.def $(SPARE_HANDOFF)/$(FLOW_DESIGN).scan.def; then \
	  echo "PASS: the scan chain file equals release 1.1's"; \
	else diff $(ECO_HANDOFF)/$(FLOW_DESIGN).scan.def $(SPARE_HANDOFF)/$(FLOW_DESIGN).scan.def | head; \
	  echo "FAIL: the scan chain file differs from release 1.1's"; exit 1; fi
	$(PYTHON) $(FLOW_DIR)/test_compare_views.py --candidate $(SPARE_HANDOFF) --work $(SPARE_CHECKS)/views_test
	$(PYTHON) $(FLOW_DIR)/compare_views.py --reference $(ECO_HANDOFF) --candidate $(SPARE_HANDOFF)

spare-lef-pins: spare-handoff eco-release-lef
	@mkdir -p $(SPARE_CHECKS)/lef_pins
	@$(call compare_lef_pins,$(ECO_RELEASE_LEF),$(SPARE_HANDOFF)/$(FLOW_DESIGN).lef,$(SPARE_CHECKS)/lef_pins/spare)

# PICTURE
# The spare cells are drawn in white
spare-picture: spare-flow
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/picture.py $(SPARE_RESULTS)/spare_final.def doc/images/spare_1.2.png \
	  --mark spare_ $(addprefix --lef ,$(flow_lefs))
