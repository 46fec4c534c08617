# LAYOUT FLOW

FLOW_DIR       ?= flow
FLOW_DESIGN    ?= mmoe_tower
FLOW_RESULTS   ?= build/flow
FLOW_NETLIST   ?= build/synth/mmoe_tower.v
FLOW_SDC       ?= constraints/mmoe_tower.func.sdc
FLOW_MODE_SDC  ?= constraints/mmoe_tower.func.sdc constraints/mmoe_tower.shift.sdc
FLOW_THREADS   ?= 8
FLOW_HOOK_DIR  ?=
FLOW_BASE_DESIGN ?=
FLOW_SDC_SOURCES ?=
PNR            ?= openroad -exit -no_init
PYTHON         ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

flow_design_dir := $(FLOW_DIR)/$(FLOW_DESIGN)
flow_env = FLOW_DESIGN_DIR=$(flow_design_dir) FLOW_RESULTS=$(FLOW_RESULTS) \
  FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_MODE_SDC="$(FLOW_MODE_SDC)" \
  FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOK_DIR=$(FLOW_HOOK_DIR)
flow_hooks = $(if $(FLOW_HOOK_DIR),$(wildcard $(FLOW_HOOK_DIR)/*.tcl))
# A design that reads another's settings hashes them too, as a flow SDC hashes the files it sources
flow_design_settings = $(flow_design_dir)/setup.tcl \
  $(if $(FLOW_BASE_DESIGN),$(sort $(wildcard $(FLOW_DIR)/$(FLOW_BASE_DESIGN)/*.tcl)))
flow_common = $(FLOW_DIR)/lib/common.tcl $(flow_design_settings) $(FLOW_SDC) $(FLOW_SDC_SOURCES) $(flow_hooks)

flow_platform = $(FLOW_HOME)/platforms/asap7
flow_lefs = $(flow_platform)/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(flow_platform)/lef/asap7sc7p5t_28_[LRS]*_1x_220121a.lef) \
  $(flow_platform)/lef/fakeram_256x128.lef $(flow_platform)/lef/fakeram7_64x256.lef \
  $(flow_platform)/lef/fakeregfile_128x64.lef
flow_cell_gds = $(wildcard $(flow_platform)/gds/asap7sc7p5t_28_[LRS]*_220121a.gds)

# STAGE INPUTS
flow_inputs_1_floorplan = $(FLOW_NETLIST) $(flow_common) $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/lib/scan.tcl \
  $(FLOW_DIR)/lib/regions.tcl \
  $(flow_design_dir)/floorplan.tcl $(flow_design_dir)/pdn.tcl
flow_inputs_2_place = $(FLOW_RESULTS)/1_floorplan.odb $(flow_common) $(FLOW_DIR)/lib/place.tcl $(FLOW_DIR)/lib/scan.tcl
flow_inputs_3_detail = $(FLOW_RESULTS)/2_place.odb $(flow_common) $(FLOW_DIR)/lib/detail.tcl
flow_inputs_4_cts = $(FLOW_RESULTS)/3_detail.odb $(flow_common) $(FLOW_DIR)/lib/cts.tcl $(FLOW_DIR)/lib/clocks.tcl \
  $(flow_design_dir)/clock.tcl
flow_inputs_5_groute = $(FLOW_RESULTS)/4_cts.odb $(flow_common) $(FLOW_DIR)/lib/groute.tcl $(FLOW_DIR)/lib/clocks.tcl \
  $(flow_design_dir)/clock.tcl
flow_inputs_6_route = $(FLOW_RESULTS)/5_groute.odb $(flow_common) $(FLOW_DIR)/lib/route.tcl
flow_inputs_7_eco = $(FLOW_RESULTS)/6_route.odb $(flow_common) $(FLOW_MODE_SDC) $(FLOW_DIR)/lib/eco.tcl \
  $(flow_design_dir)/eco.tcl
flow_inputs_8_final = $(FLOW_RESULTS)/7_eco.odb $(flow_common) $(FLOW_DIR)/lib/finish.tcl $(FLOW_DIR)/lib/clocks.tcl

flow_script_1_floorplan = floorplan
flow_script_2_place = place
flow_script_3_detail = detail
flow_script_4_cts = cts
flow_script_5_groute = groute
flow_script_6_route = route
flow_script_7_eco = eco
flow_script_8_final = finish

flow_stages = 1_floorplan 2_place 3_detail 4_cts 5_groute 6_route 7_eco 8_final

# STAMPS
# A stamp holds the hashes of its stage's inputs and is rewritten only when they
# change, so a stage is redone on new content and never on a new date alone.
.PHONY: flow-force
flow-force:

$(FLOW_RESULTS)/%.stamp: flow-force
	@mkdir -p $(@D)
	@sha256sum $(flow_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Each stamp needs the previous stage's database in place before it is hashed
$(FLOW_RESULTS)/2_place.stamp: $(FLOW_RESULTS)/1_floorplan.odb
$(FLOW_RESULTS)/3_detail.stamp: $(FLOW_RESULTS)/2_place.odb
$(FLOW_RESULTS)/4_cts.stamp: $(FLOW_RESULTS)/3_detail.odb
$(FLOW_RESULTS)/5_groute.stamp: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_RESULTS)/6_route.stamp: $(FLOW_RESULTS)/5_groute.odb $(FLOW_RESULTS)/5_groute.overflow
$(FLOW_RESULTS)/7_eco.stamp: $(FLOW_RESULTS)/6_route.odb
$(FLOW_RESULTS)/8_final.stamp: $(FLOW_RESULTS)/7_eco.odb

# STAGES
$(foreach stage,$(flow_stages),$(FLOW_RESULTS)/$(stage).odb): $(FLOW_RESULTS)/%.odb: $(FLOW_RESULTS)/%.stamp
	@mkdir -p $(FLOW_RESULTS)/logs
	@echo "layout stage $*"
	@$(flow_env) $(PNR) $(FLOW_DIR)/lib/$(flow_script_$*).tcl > $(FLOW_RESULTS)/logs/$*.log 2>&1 \
	  || (tail -n 30 $(FLOW_RESULTS)/logs/$*.log; echo "layout stage $* failed, see $(FLOW_RESULTS)/logs/$*.log"; exit 1)

# The stage writes these beside its database. The empty recipe makes make look at
# their dates again, or the GDS is streamed from the old DEF on the first call.
$(FLOW_RESULTS)/3_detail.def: $(FLOW_RESULTS)/3_detail.odb ;
$(FLOW_RESULTS)/8_final.def: $(FLOW_RESULTS)/8_final.odb ;

# Detailed routing starts only from a global route without overflow
$(FLOW_RESULTS)/5_groute.overflow: $(FLOW_RESULTS)/5_groute.odb $(FLOW_DIR)/check_overflow.py
	$(PYTHON) $(FLOW_DIR)/check_overflow.py $(FLOW_RESULTS)/logs/5_groute.log
	@touch $@

$(FLOW_RESULTS)/8_final.gds: $(FLOW_RESULTS)/8_final.def $(FLOW_DIR)/stream_gds.py
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/stream_gds.py $(FLOW_RESULTS)/8_final.def $@ \
	  --tech $(flow_platform)/KLayout/asap7.lyt $(addprefix --lef ,$(flow_lefs)) \
	  $(addprefix --cells ,$(flow_cell_gds)) > $(FLOW_RESULTS)/logs/gds.log 2>&1 \
	  || (tail -n 20 $(FLOW_RESULTS)/logs/gds.log; exit 1)

# TARGETS
.PHONY: flow-floorplan flow-place flow-cts flow-route flow-eco flow-final flow-gds flow-check flow-check-test \
  flow-picture flow-outline flow-clean

flow-floorplan: $(FLOW_RESULTS)/1_floorplan.odb
flow-place: $(FLOW_RESULTS)/3_detail.odb
flow-cts: $(FLOW_RESULTS)/4_cts.odb
flow-route: $(FLOW_RESULTS)/6_route.odb
flow-eco: $(FLOW_RESULTS)/7_eco.odb
flow-final: $(FLOW_RESULTS)/8_final.odb
flow-gds: $(FLOW_RESULTS)/8_final.gds

flow_check_args = --setup $(flow_design_dir)/setup.tcl --lef-dir $(flow_platform)/lef --netlist $(FLOW_NETLIST)

flow-check: $(FLOW_RESULTS)/3_detail.def
	$(PYTHON) $(FLOW_DIR)/check_targets.py --def $(FLOW_RESULTS)/3_detail.def $(flow_check_args) \
	  --density $(FLOW_RESULTS)/reports/3_detail.density.csv

# The check must catch a pin moved to the south edge, a turned macro, a cut chain, a plain flop,
# unbalanced chains, a clock crossing without a lockup latch and a spare flop off the chains
# with a live clock, a functional data input or a load, and let a tied spare flop through
flow-check-test: $(FLOW_RESULTS)/3_detail.def
	$(PYTHON) $(FLOW_DIR)/test_check_targets.py --def $(FLOW_RESULTS)/3_detail.def -- $(flow_check_args)

flow-picture: $(FLOW_RESULTS)/8_final.def
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/picture.py $(FLOW_RESULTS)/8_final.def doc/images/placement.png \
	  $(addprefix --lef ,$(flow_lefs))

flow-outline: $(FLOW_NETLIST)
	$(PYTHON) $(FLOW_DIR)/outline.py $(FLOW_NETLIST) $(filter-out %tech_1x_201209.lef,$(flow_lefs))

flow-clean:
	rm -rf $(FLOW_RESULTS)
