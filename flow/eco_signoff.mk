# ECO SIGN-OFF

ECO_CONFIG        := signoff/mmoe_tower_eco.toml
ECO_SIGNOFF_JOBS  ?= 4
ECO_SIGNOFF       = signoff run $(ECO_CONFIG) -j $(ECO_SIGNOFF_JOBS)
ECO_SIGNOFF_DIR   := build/signoff/mmoe_tower_eco
ECO_SIGNOFF_RUNS  := build/eco/signoff_runs
ECO_CHECKS        := build/eco/checks
ECO_HANDOFF       := build/eco/handoff
# Set here too, as rules below name it before flow/eco.mk is read
ECO_FLOW_RESULTS  ?= build/eco/flow
ECO_FINAL_STEM    ?= $(ECO_FLOW_RESULTS)/eco_final
ECO_CHAIN_REPORT  ?= $(ECO_FLOW_RESULTS)/reports/scan_chains.txt
ECO_DRC_SEEDS     ?= 1 2 3 4

.PHONY: eco-signoff eco-signoff-ci eco-checks eco-results eco-check-scan eco-check-scan-test eco-check-reset \
  eco-check-targets eco-check-targets-test eco-check-vt eco-check-paths eco-handoff eco-handoff-check eco-release-lef \
  eco-lef-pins eco-lef-pins-test eco-drc-seeds eco-drc-windows

# The sign-off command on the ECO database, then the project's own checks on it
eco-signoff: eco-flow
	$(ECO_SIGNOFF) $(SIGNOFF_OPTIONS)
	$(MAKE) eco-checks

eco-signoff-ci: $(ECO_SRC)/patches.txt
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(ECO_SIGNOFF_RUNS)/ci

eco-checks: eco-check-scan eco-check-scan-test eco-check-reset eco-check-targets eco-check-targets-test eco-check-vt eco-check-paths

# RESULTS UNDER THE RELEASE NAMES
# The hand-off and path scripts read 8_final.* from a results folder. The ECO's
# final files are linked there under those names, beside its chain report.
ECO_RESULTS := $(ECO_CHECKS)/results
eco_final_files := odb def v spef gds

eco-results: eco-flow
	@mkdir -p $(ECO_RESULTS)/reports
	@for suffix in $(eco_final_files); do \
	  test -s $(ECO_FINAL_STEM).$$suffix || { echo "FAIL: $(ECO_FINAL_STEM).$$suffix is missing"; exit 1; }; \
	  ln -sfn $(abspath $(ECO_FINAL_STEM)).$$suffix $(ECO_RESULTS)/8_final.$$suffix; \
	done
	@test -s $(ECO_CHAIN_REPORT) || { echo "FAIL: $(ECO_CHAIN_REPORT) is missing"; exit 1; }
	@ln -sfn $(abspath $(ECO_CHAIN_REPORT)) $(ECO_RESULTS)/reports/scan_chains.txt

# SCAN
eco-check-scan: eco-results
	$(PYTHON) scripts/scan_sim.py --netlist $(ECO_RESULTS)/8_final.v --simulator $(SCAN_SIM_RUN) \
	  --out $(ECO_CHECKS)/scan --chain-report $(ECO_RESULTS)/reports/scan_chains.txt

eco-check-scan-test: eco-results
	for fault in swap enable lockup; do \
	  $(PYTHON) scripts/scan_sim.py --netlist $(ECO_RESULTS)/8_final.v --simulator $(SCAN_SIM_RUN) \
	    --out $(ECO_CHECKS)/scan/$$fault --break $$fault || exit 1; \
	done

# FOUR-STATE RESET CHECK
# The patched copy's file lists name its files from its own root
$(ECO_CHECKS)/xcheck.f: $(ECO_SRC)/patches.txt
	@mkdir -p $(@D)
	sed -E 's|^([^#/[:space:]])|$(ECO_SRC)/\1|' $(ECO_SRC)/rtl/files.f $(ECO_SRC)/rtl/models.f > $@
	echo $(ECO_SRC)/tb/reset_x_tb.sv >> $@

eco-check-reset: $(ECO_CHECKS)/xcheck.f
	$(call sim_four_state,$<,reset_x_tb,1,$(ECO_CHECKS)/xcheck.log) || (tail -n 30 $(ECO_CHECKS)/xcheck.log; exit 1)
	tail -n 1 $(ECO_CHECKS)/xcheck.log | grep "^XCHECK PASS"

# FLOORPLAN AND SCAN TARGETS
eco_check_args = --setup $(flow_design_dir)/setup.tcl --lef-dir $(flow_platform)/lef --netlist $(ECO_NETLIST)

eco-check-targets: eco-results
	$(PYTHON) $(FLOW_DIR)/check_targets.py --def $(ECO_RESULTS)/8_final.def $(eco_check_args) \
	  --density $(ECO_CHECKS)/density.csv

eco-check-targets-test: eco-results
	$(PYTHON) $(FLOW_DIR)/test_check_targets.py --def $(ECO_RESULTS)/8_final.def -- $(eco_check_args)

# SLVT SHARE
eco-check-vt: eco-results
	$(PYTHON) scripts/vt_share.py $(ECO_RESULTS)/8_final.v > $(ECO_CHECKS)/vt_share.txt; \
	  status=$$?; cat $(ECO_CHECKS)/vt_share.txt; exit $$status

# PATHS
# Worst paths and interface slack of the ECO netlist, on the ECO sign-off's parasitics
eco_paths_reports := $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO_CHECKS)/paths/$(mode)_$(corner).rpt))

$(ECO_CHECKS)/paths/%.rpt: eco-results $(ECO_SIGNOFF_DIR)/parasitics/SS.spef $(ECO_SIGNOFF_DIR)/parasitics/FF.spef \
    $(FLOW_DIR)/lib/paths.tcl constraints/$(FLOW_DESIGN).func.sdc constraints/$(FLOW_DESIGN).shift.sdc
	@mkdir -p $(@D)
	PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	  PATHS_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z).spef PATHS_OUTPUT=$@ \
	  FLOW_DESIGN_DIR=$(flow_design_dir) FLOW_RESULTS=$(ECO_RESULTS) FLOW_THREADS=$(BUILD_THREADS) \
	  $(HANDOFF_TIMER) $(FLOW_DIR)/lib/paths.tcl > $(ECO_CHECKS)/paths/$*.log 2>&1 \
	  || (tail -n 20 $(ECO_CHECKS)/paths/$*.log; rm -f $@; exit 1)

$(ECO_SIGNOFF_DIR)/parasitics/SS.spef $(ECO_SIGNOFF_DIR)/parasitics/FF.spef &: | $(ECO_FLOW_RESULTS)/FLOW_READY
	$(ECO_SIGNOFF) --only parasitics

eco-check-paths: $(eco_paths_reports)
	$(PYTHON) scripts/path_summary.py $^ > $(ECO_CHECKS)/paths/summary.txt; \
	  status=$$?; cat $(ECO_CHECKS)/paths/summary.txt; exit $$status

# HAND-OFF
# The release rules, with the ECO's results in place of the flow's
eco_handoff_make = $(MAKE) HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_RESULTS=$(ECO_RESULTS)

eco-handoff: eco-results
	$(eco_handoff_make) handoff

eco-handoff-check: eco-handoff eco-lef-pins
	$(eco_handoff_make) handoff-check

# PINS AGAINST RELEASE 1.0
# The abstract of 1.0 is written again from the release database, which its own rules
# build first; the abstract's rule then takes it as it stands.
ECO_RELEASE_HANDOFF := $(ECO_HANDOFF)/release_1.0
ECO_RELEASE_LEF := $(ECO_RELEASE_HANDOFF)/$(FLOW_DESIGN).lef

eco-release-lef: $(FLOW_RESULTS)/8_final.odb
	$(MAKE) -o $(FLOW_RESULTS)/8_final.odb HANDOFF_DIR=$(ECO_RELEASE_HANDOFF) $(ECO_RELEASE_LEF)

# $(call compare_lef_pins,REFERENCE,LEF,WORK_STEM): every PIN block, with its layers and
# shapes, equal and in the same order
lef_pin_blocks = sed -n '/^  PIN /,/^  END /p' $(1)
compare_lef_pins = $(call lef_pin_blocks,$(1)) > $(3).reference && $(call lef_pin_blocks,$(2)) > $(3).pins && \
  count=$$(grep -c '^  PIN ' $(3).reference) && \
  if cmp -s $(3).reference $(3).pins; then \
    echo "PASS: the $$count pins of $(2) equal those of $(1) in name, order, layer and shape"; \
  else \
    diff $(3).reference $(3).pins | head -n 12; echo "FAIL: the pins of $(2) differ from those of $(1)"; exit 1; \
  fi

eco-lef-pins: eco-handoff eco-release-lef
	@mkdir -p $(ECO_CHECKS)/lef_pins
	@$(call compare_lef_pins,$(ECO_RELEASE_LEF),$(ECO_HANDOFF)/$(FLOW_DESIGN).lef,$(ECO_CHECKS)/lef_pins/eco)

# The comparison must fail on copies of the 1.1 abstract with a pin shape moved by one
# track, a pin on another layer, a pin renamed and two pins swapped in order
eco_lef_faults := shape layer name order
eco_lef_fault_shape = perl -pe 'if (!$$done && /^\s+RECT\s/) { s/RECT\s+(\S+) (\S+) (\S+)/sprintf("RECT  %g %s %g", $$1 + 0.048, $$2, $$3 + 0.048)/e; $$done = 1 }'
eco_lef_fault_layer = perl -pe 'if (!$$done && /^\s+LAYER M5 ;/) { s/M5/M4/; $$done = 1 }'
eco_lef_fault_name = perl -pe 's/^(  (PIN|END) )clk$$/$${1}clk_core/'
eco_lef_fault_order = perl -0pe 's/(  PIN (\S+)\n.*?\n  END \2\n)(  PIN (\S+)\n.*?\n  END \4\n)/$$3$$1/s'

# $(call lef_pins_test,REFERENCE,LEF,WORK_DIR): each broken copy of LEF must fail the comparison
define lef_pins_test
@mkdir -p $(3)
@for fault in $(eco_lef_faults); do \
  case $$fault in \
    shape) $(eco_lef_fault_shape) ;; layer) $(eco_lef_fault_layer) ;; \
    name) $(eco_lef_fault_name) ;; order) $(eco_lef_fault_order) ;; \
  esac < $(2) > $(3)/broken_$$fault.lef; \
  if cmp -s $(2) $(3)/broken_$$fault.lef; then \
    echo "FAIL: the $$fault fault left the abstract unchanged"; exit 1; fi; \
  if ( $(call compare_lef_pins,$(1),$(3)/broken_$$fault.lef,$(3)/$$fault) ) \
      > $(3)/$$fault.log 2>&1 || ! grep -q "^FAIL: the pins" $(3)/$$fault.log; then \
    cat $(3)/$$fault.log; echo "FAIL: the $$fault fault was not caught"; exit 1; fi; \
  echo "caught $$fault: $$(diff $(3)/$$fault.reference $(3)/$$fault.pins | grep -c '^[<>]') lines differ"; \
done
@echo "LEF PIN SELF-TEST PASS: $(words $(eco_lef_faults)) broken copies caught"
endef

eco-lef-pins-test: eco-handoff eco-release-lef
	$(call lef_pins_test,$(ECO_RELEASE_LEF),$(ECO_HANDOFF)/$(FLOW_DESIGN).lef,$(ECO_CHECKS)/lef_pins)

# DRC ON OTHER WINDOWS
# The deck checks a fifth of the die's 10 um windows, drawn by the seed. Each seed
# gets its own run, and the windows that it covered are listed by column and row.
define eco_drc_windows
import glob, json, math, re, sys
import klayout.db as db
folder = sys.argv[1]
check = json.load(open(folder + "/report.json"))["checks"]["drc"]
print(f"drc {check['status']}: " + "; ".join(f"{item['name']} {item['status']}: {item['text']}" for item in check["items"]))
for note in check["notes"]:
    print(f"note: {note}")
# A window holds every cell and wire that reaches into it, whole. Its place is taken from
# the V4 and V5 cuts alone, which the grid puts everywhere and which no shape carries across.
places = []
for path in sorted(glob.glob(folder + "/drc/window*.gds"), key=lambda name: int(re.findall(r"(\d+)\.gds$$", name)[0])):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns, rows = math.ceil(die.width() / 10), math.ceil(die.height() / 10)
    width, height = die.width() / columns, die.height() / rows
    cuts = db.Box()
    for index in layout.layer_indexes():
        if (layout.get_info(index).layer, layout.get_info(index).datatype) in ((45, 0), (55, 0)):
            for shape in top.shapes(index).each():
                cuts += shape.bbox()
    if cuts.empty():
        sys.exit(f"FAIL: no V4 or V5 cut in {path}, so its place is unknown")
    center = cuts.to_dtype(layout.dbu).center()
    places.append((int(center.x // width), int(center.y // height)))
if not places:
    sys.exit(f"FAIL: no windows in {folder}/drc")
print(f"{len(places)} windows of {columns} x {rows}, each {width:.3f} x {height:.3f} um, by column and row from the south-west:")
print(" ".join(f"({column},{row})" for column, row in sorted(places)))
endef
export eco_drc_windows

eco-drc-seeds:
	@mkdir -p $(ECO_SIGNOFF_RUNS)
	@failed=0; for seed in $(ECO_DRC_SEEDS); do \
	  echo "drc with seed $$seed in $(ECO_SIGNOFF_RUNS)/drc_seed_$$seed"; \
	  $(ECO_SIGNOFF) --only drc --seed $$seed --out $(ECO_SIGNOFF_RUNS)/drc_seed_$$seed \
	    > $(ECO_SIGNOFF_RUNS)/drc_seed_$$seed.log 2>&1 || failed=1; \
	  tail -n 1 $(ECO_SIGNOFF_RUNS)/drc_seed_$$seed.log; \
	done; $(MAKE) --no-print-directory eco-drc-windows && exit $$failed

# The verdict and windows of each seed's run, from its report and window files
eco-drc-windows:
	@mkdir -p $(ECO_CHECKS)
	@rm -f $(ECO_CHECKS)/drc_seeds.txt
	@for seed in $(ECO_DRC_SEEDS); do \
	  { echo "SEED $$seed"; $(KLAYOUT_PYTHON) -c "$$eco_drc_windows" $(ECO_SIGNOFF_RUNS)/drc_seed_$$seed || exit 1; echo; } \
	    >> $(ECO_CHECKS)/drc_seeds.txt || { cat $(ECO_CHECKS)/drc_seeds.txt; exit 1; }; \
	done; cat $(ECO_CHECKS)/drc_seeds.txt
