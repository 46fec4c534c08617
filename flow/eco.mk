# FUNCTIONAL ECO ON THE 1.0 LAYOUT
# The patched netlist goes into the routed 1.0 database step by step. Each step saves a
# database, and a stamp of its inputs' content decides when it runs again.

ECO_FLOW_RESULTS ?= build/eco/flow
ECO_START_DB     ?= $(FLOW_RESULTS)/8_final.odb
ECO_START_SPEF   ?= $(FLOW_RESULTS)/8_final.spef
ECO_START_NETLIST ?= $(FLOW_RESULTS)/8_final.v
ECO_OLD_NETLIST  ?= $(FLOW_NETLIST)
ECO_NEW_NETLIST  ?= $(ECO_NETLIST)
ECO_NAMED        ?= $(wildcard eco/changed_registers.txt)
ECO_THREADS      := 8

eco_results := $(ECO_FLOW_RESULTS)
eco_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
eco_libs = $(sort $(wildcard $(eco_lib_dir)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)) \
  $(addprefix $(eco_lib_dir)/,fakeram_256x128.lib fakeram7_64x256.lib fakeregfile_128x64.lib)
eco_cones = $(PYTHON) $(FLOW_DIR)/eco_cones.py $(addprefix --lib ,$(eco_libs))

eco_env = FLOW_DESIGN_DIR=$(flow_design_dir) FLOW_RESULTS=$(eco_results) FLOW_NETLIST=$(ECO_NEW_NETLIST) \
  FLOW_SDC=$(FLOW_SDC) FLOW_MODE_SDC="$(FLOW_MODE_SDC)" FLOW_THREADS=$(ECO_THREADS) FLOW_HOOK_DIR=$(FLOW_HOOK_DIR) \
  ECO_START_DB=$(ECO_START_DB) ECO_START_SPEF=$(ECO_START_SPEF) ECO_EDITS=$(eco_results)/plan/edits.tsv
eco_common = $(FLOW_DIR)/lib/common.tcl $(flow_design_dir)/setup.tcl $(FLOW_DIR)/eco/common.tcl \
  $(FLOW_DIR)/eco/settings.tcl $(FLOW_SDC) $(flow_hooks) $(if $(FLOW_HOOK_DIR),$(wildcard $(FLOW_HOOK_DIR)/eco/*.tcl))

# STEP INPUTS
eco_inputs_plan = $(ECO_OLD_NETLIST) $(ECO_NEW_NETLIST) $(ECO_START_NETLIST) $(ECO_NAMED) $(FLOW_DIR)/eco_cones.py $(FLOW_DIR)/eco_logic.py
eco_inputs_0_baseline = $(ECO_START_DB) $(ECO_START_SPEF) $(eco_common) $(FLOW_MODE_SDC) $(FLOW_DIR)/eco/baseline.tcl
eco_inputs_1_import = $(ECO_START_DB) $(eco_results)/plan/edits.tsv $(eco_common) $(FLOW_DIR)/eco/import.tcl
eco_inputs_2_scan = $(eco_results)/eco_1_import.odb $(eco_common) $(FLOW_DIR)/eco/scan.tcl $(FLOW_DIR)/lib/scan.tcl
eco_inputs_3_place = $(eco_results)/eco_2_scan.odb $(eco_common) $(FLOW_DIR)/eco/place.tcl
eco_inputs_4_repair = $(eco_results)/eco_3_place.odb $(eco_results)/eco_0_baseline.slack $(eco_common) \
  $(FLOW_MODE_SDC) $(FLOW_DIR)/eco/repair.tcl $(flow_design_dir)/eco.tcl
eco_inputs_5_route = $(eco_results)/eco_4_repair.odb $(eco_common) $(FLOW_MODE_SDC) $(FLOW_DIR)/eco/route.tcl
eco_inputs_final = $(eco_results)/eco_5_route.odb $(eco_common) $(FLOW_MODE_SDC) $(FLOW_DIR)/eco/finish.tcl \
  $(FLOW_DIR)/lib/clocks.tcl

eco_script_0_baseline = baseline
eco_script_1_import = import
eco_script_2_scan = scan
eco_script_3_place = place
eco_script_4_repair = repair
eco_script_5_route = route
eco_script_final = finish

eco_steps := 1_import 2_scan 3_place 4_repair 5_route final

# STAMPS
.PHONY: eco-force
eco-force:

$(eco_results)/eco_%.stamp: eco-force
	@mkdir -p $(@D)
	@sha256sum $(eco_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Each stamp needs the inputs it hashes in place
$(eco_results)/eco_plan.stamp: $(ECO_OLD_NETLIST) $(ECO_NEW_NETLIST) $(FLOW_RESULTS)/8_final.gds
$(eco_results)/eco_0_baseline.stamp: $(FLOW_RESULTS)/8_final.gds
$(eco_results)/eco_1_import.stamp: $(FLOW_RESULTS)/8_final.gds $(eco_results)/plan/edits.tsv
$(eco_results)/eco_2_scan.stamp: $(eco_results)/eco_1_import.odb
$(eco_results)/eco_3_place.stamp: $(eco_results)/eco_2_scan.odb
$(eco_results)/eco_4_repair.stamp: $(eco_results)/eco_3_place.odb $(eco_results)/eco_0_baseline.slack
$(eco_results)/eco_5_route.stamp: $(eco_results)/eco_4_repair.odb
$(eco_results)/eco_final.stamp: $(eco_results)/eco_5_route.odb

# PLAN
# New and changed registers by comparing the netlists, with a proof, and the edits that
# copy their cones as far as the start layout lacks their logic
$(eco_results)/plan/edits.tsv: $(eco_results)/eco_plan.stamp
	@mkdir -p $(@D) $(eco_results)/logs
	@echo "ECO step plan"
	@$(eco_cones) plan --old $(ECO_OLD_NETLIST) --new $(ECO_NEW_NETLIST) --layout $(ECO_START_NETLIST) \
	  $(if $(ECO_NAMED),--named $(ECO_NAMED)) \
	  --out $(@D) > $(eco_results)/logs/plan.log 2>&1 || (tail -n 20 $(eco_results)/logs/plan.log; exit 1)

# STEPS
$(eco_results)/eco_0_baseline.slack: $(eco_results)/eco_0_baseline.stamp
	@mkdir -p $(eco_results)/logs
	@echo "ECO step 0_baseline"
	@$(eco_env) $(PNR) $(FLOW_DIR)/eco/baseline.tcl > $(eco_results)/logs/0_baseline.log 2>&1 \
	  || (tail -n 30 $(eco_results)/logs/0_baseline.log; exit 1)

$(foreach step,$(eco_steps),$(eco_results)/eco_$(step).odb): $(eco_results)/eco_%.odb: $(eco_results)/eco_%.stamp
	@mkdir -p $(eco_results)/logs
	@echo "ECO step $*"
	@$(eco_env) $(PNR) $(FLOW_DIR)/eco/$(eco_script_$*).tcl > $(eco_results)/logs/$*.log 2>&1 \
	  || (tail -n 30 $(eco_results)/logs/$*.log; echo "ECO step $* failed, see $(eco_results)/logs/$*.log"; exit 1)
	@if [ "$*" = 1_import ]; then \
	  $(eco_cones) check --layout $(eco_results)/eco_1_import.v --new $(ECO_NEW_NETLIST) --out $(eco_results)/check \
	    > $(eco_results)/logs/1_import_check.log 2>&1 || (tail -n 20 $(eco_results)/logs/1_import_check.log; exit 1); \
	fi

$(eco_results)/eco_final.def $(eco_results)/eco_final.v $(eco_results)/eco_final.spef: $(eco_results)/eco_final.odb ;

$(eco_results)/eco_final.gds: $(eco_results)/eco_final.def $(FLOW_DIR)/stream_gds.py
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/stream_gds.py $(eco_results)/eco_final.def $@ \
	  --tech $(flow_platform)/KLayout/asap7.lyt $(addprefix --lef ,$(flow_lefs)) \
	  $(addprefix --cells ,$(flow_cell_gds)) > $(eco_results)/logs/gds.log 2>&1 \
	  || (tail -n 20 $(eco_results)/logs/gds.log; exit 1)

# The marker is touched after every complete run, for the sign-off that waits on it
$(eco_results)/FLOW_READY: $(eco_results)/eco_final.gds $(eco_results)/eco_final.v $(eco_results)/eco_final.spef
	touch $@

# The logic check must fail on an import that leaves out one changed register input
$(eco_results)/check_test/check.rpt: $(eco_results)/eco_1_import.odb
	@mkdir -p $(@D)
	awk -F'\t' '$$1 == "reconnect" && !done {done = 1; next} {print}' $(eco_results)/plan/edits.tsv > $(@D)/edits.tsv
	$(eco_env) ECO_EDITS=$(@D)/edits.tsv FLOW_RESULTS=$(@D) $(PNR) $(FLOW_DIR)/eco/import.tcl > $(@D)/import.log 2>&1
	! $(eco_cones) check --layout $(@D)/eco_1_import.v --new $(ECO_NEW_NETLIST) --out $(@D) > $(@D)/check.log 2>&1
	grep -q "Logic check: FAIL" $(@D)/check.rpt
	@echo "ECO CHECK TEST PASS: the import without one reconnection was refused"

# TARGETS
.PHONY: eco-picture eco-flow eco-plan eco-baseline eco-import eco-scan eco-place eco-repair eco-route eco-final eco-check-test eco-flow-clean

eco-plan: $(eco_results)/plan/edits.tsv
eco-baseline: $(eco_results)/eco_0_baseline.slack
eco-import: $(eco_results)/eco_1_import.odb
eco-scan: $(eco_results)/eco_2_scan.odb
eco-place: $(eco_results)/eco_3_place.odb
eco-repair: $(eco_results)/eco_4_repair.odb
eco-route: $(eco_results)/eco_5_route.odb
eco-final: $(eco_results)/eco_final.odb
eco-flow: $(eco_results)/FLOW_READY
eco-check-test: $(eco_results)/check_test/check.rpt

eco-flow-clean:
	rm -rf $(eco_results)

# PICTURE
# The ECO layout with the cells that 1.0 does not have drawn in white
eco-picture: $(eco_results)/eco_final.def
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/picture.py $(eco_results)/eco_final.def doc/images/eco_1.1.png \
	  --since $(FLOW_RESULTS)/8_final.def $(addprefix --lef ,$(flow_lefs))
