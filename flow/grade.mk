# SPEED GRADE 1125
# Release 1.1's function laid out afresh at 888 ps, within the outline and pins of 1.0.
# The patched sources of release 1.1 are synthesized with the grade's constraints, and
# the layout flow runs on them with the grade's settings in a results folder of its own.

GRADE             := mmoe_tower_1125
GRADE_CONFIG      := signoff/$(GRADE).toml
GRADE_DESIGN      := design_1125.json
GRADE_DIR         := build/grade
GRADE_NETLIST     := $(GRADE_DIR)/synth/mmoe_tower.v
GRADE_RESULTS     := $(GRADE_DIR)/flow
GRADE_SDC         := constraints/$(GRADE).func.sdc
GRADE_MODE_SDC    := $(GRADE_SDC) constraints/$(GRADE).shift.sdc
# The flow adds the margins of its repairs to the functional constraints
GRADE_FLOW_SDC    := $(FLOW_DIR)/$(GRADE)/flow.sdc
GRADE_SIGNOFF_JOBS ?= 4
GRADE_SIGNOFF     = signoff run $(GRADE_CONFIG) -j $(GRADE_SIGNOFF_JOBS)
GRADE_SIGNOFF_DIR := build/signoff/$(GRADE)
GRADE_SIGNOFF_RUNS := $(GRADE_DIR)/signoff_runs
GRADE_CHECKS      := $(GRADE_DIR)/checks
GRADE_HANDOFF     := $(GRADE_DIR)/handoff

.PHONY: grade-design grade-design-check grade-synth grade-floorplan grade-place grade-cts grade-groute grade-route \
  grade-flow grade-early grade-place-check grade-signoff grade-signoff-ci grade-checks grade-check-scan grade-check-scan-test \
  grade-check-reset grade-check-targets grade-check-targets-test grade-check-vt grade-check-paths grade-check-overflow \
  grade-handoff grade-handoff-check grade-release-lef grade-lef-pins grade-lef-pins-test grade-picture

# DESIGN DESCRIPTION
# Release 1.1's description with the grade's clocks and constraints. The check fails when
# the committed file is stale, and must fail on a copy with the old core period.
grade_design_args = --source eco/design.json --clock clk=0.888 --clock axi_clk=1.776 --sdc $(GRADE_SDC)

grade-design:
	$(PYTHON) scripts/grade_design.py $(grade_design_args) --out $(GRADE_DESIGN)

grade-design-check:
	$(PYTHON) scripts/grade_design.py $(grade_design_args) --out $(GRADE_DESIGN) --check
	@mkdir -p $(GRADE_DIR)/test
	sed 's/0\.888/0.941/' $(GRADE_DESIGN) > $(GRADE_DIR)/test/design_stale.json
	! $(PYTHON) scripts/grade_design.py $(grade_design_args) --out $(GRADE_DIR)/test/design_stale.json --check
	@echo "GRADE DESIGN CHECK PASS: $(GRADE_DESIGN) is current and a copy at the 1.0 period is refused"

# SYNTHESIS
# The copy's file list names its files from the copy's root
$(GRADE_DIR)/files.f: $(ECO_SRC)/patches.txt
	@mkdir -p $(@D)
	sed -E 's|^([^#/[:space:]])|$(ECO_SRC)/\1|' $(ECO_SRC)/rtl/files.f > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(GRADE_DIR)/synth.stamp: stamp-force $(GRADE_DIR)/files.f
	@$(call update_stamp,$(GRADE_DIR)/files.f $$(grep -v '^#' $(GRADE_DIR)/files.f) $(GRADE_SDC) $(SYNTH_SCRIPTS) tools/tools.mk)

$(GRADE_NETLIST): $(GRADE_DIR)/synth.stamp
	@mkdir -p $(@D)
	$(SYNTH_RUN) $(TOP) $(GRADE_DIR)/files.f $(GRADE_SDC) $(@D) > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	cp $(GRADE_SDC) $(@D)/$(TOP).sdc

grade-synth: $(GRADE_NETLIST)
	@grep -E "^(cells|registers|area|worst slack)" $(GRADE_DIR)/synth/results.txt
	$(PYTHON) scripts/vt_share.py $<

# LAYOUT
# The flow's own rules, pointed at the grade's netlist, settings and results
grade_flow_make = $(MAKE) --no-print-directory FLOW_DESIGN=$(GRADE) FLOW_BASE_DESIGN=$(FLOW_DESIGN) \
  FLOW_RESULTS=$(GRADE_RESULTS) FLOW_NETLIST=$(GRADE_NETLIST) FLOW_SDC=$(GRADE_FLOW_SDC) \
  FLOW_SDC_SOURCES=$(GRADE_SDC) FLOW_MODE_SDC="$(GRADE_MODE_SDC)"

$(GRADE_RESULTS)/1_floorplan.stamp: $(GRADE_NETLIST)

grade-floorplan grade-place grade-cts grade-route: grade-%: $(GRADE_NETLIST)
	$(grade_flow_make) flow-$*

grade-groute: $(GRADE_NETLIST)
	$(grade_flow_make) $(GRADE_RESULTS)/5_groute.odb

grade-flow: $(GRADE_NETLIST)
	$(grade_flow_make) flow-gds

grade-early: grade-place
	$(GRADE_SIGNOFF) --early $(GRADE_RESULTS)/3_detail.def --out $(GRADE_SIGNOFF_RUNS)/early

# The placed layout's logs and its floorplan and scan targets
grade-place-check: grade-place
	$(PYTHON) scripts/check_flow_logs.py $(GRADE_RESULTS)
	@mkdir -p $(GRADE_CHECKS)
	$(PYTHON) $(FLOW_DIR)/check_targets.py --def $(GRADE_RESULTS)/3_detail.def $(grade_check_args) \
	  --density $(GRADE_CHECKS)/place_density.csv

# The control registers, scales and shifts among them, are drawn in white
grade-picture: grade-flow
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/picture.py $(GRADE_RESULTS)/8_final.def doc/images/grade_1125.png \
	  --mark u_control. $(addprefix --lef ,$(flow_lefs))

# SIGN-OFF
# The sign-off command on the grade's layout, then the project's own checks on it. The
# sign-off's [frozen] table starts from release 1.0's final DEF, which is built here too.
grade-signoff: grade-flow $(ECO_SRC)/patches.txt $(FLOW_RESULTS)/8_final.def
	$(GRADE_SIGNOFF) $(SIGNOFF_OPTIONS)
	$(MAKE) grade-checks

grade-signoff-ci: $(ECO_SRC)/patches.txt
	$(GRADE_SIGNOFF) --only lock,design --out $(GRADE_SIGNOFF_RUNS)/ci

grade-checks: grade-check-scan grade-check-scan-test grade-check-reset grade-check-targets grade-check-targets-test \
  grade-check-vt grade-check-overflow grade-check-paths

grade-check-scan: grade-flow
	$(PYTHON) scripts/scan_sim.py --netlist $(GRADE_RESULTS)/8_final.v --simulator $(SCAN_SIM_RUN) \
	  --out $(GRADE_CHECKS)/scan --chain-report $(GRADE_RESULTS)/reports/scan_chains.txt

grade-check-scan-test: grade-flow
	for fault in swap enable lockup; do \
	  $(PYTHON) scripts/scan_sim.py --netlist $(GRADE_RESULTS)/8_final.v --simulator $(SCAN_SIM_RUN) \
	    --out $(GRADE_CHECKS)/scan/$$fault --break $$fault || exit 1; \
	done

# The grade has release 1.1's RTL, so its four-state run is that of the patched copy
grade-check-reset: eco-check-reset

grade_check_args = --setup $(flow_dir_base)/setup.tcl --setup $(FLOW_DIR)/$(GRADE)/setup.tcl \
  --lef-dir $(flow_platform)/lef --netlist $(GRADE_NETLIST)
flow_dir_base = $(FLOW_DIR)/$(FLOW_DESIGN)

grade-check-targets: grade-flow
	@mkdir -p $(GRADE_CHECKS)
	$(PYTHON) $(FLOW_DIR)/check_targets.py --def $(GRADE_RESULTS)/8_final.def $(grade_check_args) \
	  --density $(GRADE_CHECKS)/density.csv

grade-check-targets-test: grade-flow
	$(PYTHON) $(FLOW_DIR)/test_check_targets.py --def $(GRADE_RESULTS)/8_final.def -- $(grade_check_args)

grade-check-vt: grade-flow
	@mkdir -p $(GRADE_CHECKS)
	$(PYTHON) scripts/vt_share.py $(GRADE_RESULTS)/8_final.v > $(GRADE_CHECKS)/vt_share.txt; \
	  status=$$?; cat $(GRADE_CHECKS)/vt_share.txt; exit $$status

grade-check-overflow: grade-flow
	$(PYTHON) $(FLOW_DIR)/check_overflow.py $(GRADE_RESULTS)/logs/5_groute.log

# PATHS
# Worst paths and interface slack of the grade's layout, on its sign-off's parasitics
grade_paths_reports := $(foreach mode,func shift,$(foreach corner,ss ff,$(GRADE_CHECKS)/paths/$(mode)_$(corner).rpt))

$(GRADE_CHECKS)/paths/%.rpt: $(GRADE_RESULTS)/8_final.v $(GRADE_SIGNOFF_DIR)/parasitics/SS.spef \
    $(GRADE_SIGNOFF_DIR)/parasitics/FF.spef $(FLOW_DIR)/lib/paths.tcl $(GRADE_MODE_SDC)
	@mkdir -p $(@D)
	PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	  PATHS_SPEF=$(GRADE_SIGNOFF_DIR)/parasitics/$(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z).spef PATHS_OUTPUT=$@ \
	  FLOW_DESIGN_DIR=$(FLOW_DIR)/$(GRADE) FLOW_RESULTS=$(GRADE_RESULTS) FLOW_THREADS=$(BUILD_THREADS) \
	  PATHS_SDC_STEM=constraints/$(GRADE) \
	  $(HANDOFF_TIMER) $(FLOW_DIR)/lib/paths.tcl > $(GRADE_CHECKS)/paths/$*.log 2>&1 \
	  || (tail -n 20 $(GRADE_CHECKS)/paths/$*.log; rm -f $@; exit 1)

$(GRADE_SIGNOFF_DIR)/parasitics/SS.spef $(GRADE_SIGNOFF_DIR)/parasitics/FF.spef &: | grade-flow
	$(GRADE_SIGNOFF) --only parasitics

grade-check-paths: $(grade_paths_reports)
	$(PYTHON) scripts/path_summary.py $^ > $(GRADE_CHECKS)/paths/summary.txt; \
	  status=$$?; cat $(GRADE_CHECKS)/paths/summary.txt; exit $$status

# HAND-OFF
grade_handoff_make = $(grade_flow_make) HANDOFF_DIR=$(GRADE_HANDOFF) HANDOFF_RESULTS=$(GRADE_RESULTS) \
  HANDOFF_TOP=$(FLOW_DESIGN)

grade-handoff: grade-flow
	$(grade_handoff_make) handoff

grade-handoff-check: grade-handoff grade-lef-pins
	$(grade_handoff_make) handoff-check

# PINS AGAINST RELEASE 1.0
# The grade's abstract must have the pins of 1.0's, M8 and M9 supply pins among them
GRADE_RELEASE_LEF := $(GRADE_HANDOFF)/release_1.0/$(FLOW_DESIGN).lef

grade-release-lef: $(FLOW_RESULTS)/8_final.odb
	$(MAKE) -o $(FLOW_RESULTS)/8_final.odb HANDOFF_DIR=$(GRADE_HANDOFF)/release_1.0 $(GRADE_RELEASE_LEF)

grade-lef-pins: grade-handoff grade-release-lef
	@mkdir -p $(GRADE_CHECKS)/lef_pins
	@$(call compare_lef_pins,$(GRADE_RELEASE_LEF),$(GRADE_HANDOFF)/$(GRADE).lef,$(GRADE_CHECKS)/lef_pins/grade)

grade-lef-pins-test: grade-handoff grade-release-lef
	$(call lef_pins_test,$(GRADE_RELEASE_LEF),$(GRADE_HANDOFF)/$(GRADE).lef,$(GRADE_CHECKS)/lef_pins)
