# HAND-OFF VIEWS

HANDOFF_DIR     ?= build/handoff
# A speed grade names its files after itself and keeps the block's cell name
HANDOFF_TOP     ?= $(FLOW_DESIGN)
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_THREADS ?= 4
HANDOFF_CLOCKS  ?= clk axi_clk
HANDOFF_MODES   ?= func shift
HANDOFF_CORNERS ?= ss ff
HANDOFF_MACROS  ?= fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
HANDOFF_EDGES   ?= west:M4:sample_in_* east:M4:task_out_* north:M5:*
HANDOFF_TIMER   ?= openroad -exit -no_init -no_splash
HANDOFF_READER  ?= sta -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

handoff_name = $(HANDOFF_DIR)/$(FLOW_DESIGN)
handoff_cases = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
handoff_sdc_files = $(foreach case,$(handoff_cases),$(handoff_name)_$(case).sdc)
handoff_files = $(addprefix $(handoff_name),.gds .lef .v .spef .scan.def) \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_name)_$(corner).lib) $(handoff_sdc_files) $(HANDOFF_DIR)/views.txt
handoff_inputs = $(HANDOFF_RESULTS)/8_final.odb $(FLOW_DIR)/lib/handoff.tcl $(FLOW_DIR)/lib/common.tcl \
  $(flow_design_settings)
handoff_env = FLOW_DESIGN_DIR=$(flow_design_dir) FLOW_RESULTS=$(HANDOFF_RESULTS) \
  FLOW_SDC=$(HANDOFF_DIR)/logs/views.sdc FLOW_THREADS=$(HANDOFF_THREADS)

# Mode and corner of a stem such as func_ss
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# The final stage writes these beside its database
$(FLOW_RESULTS)/8_final.v $(FLOW_RESULTS)/8_final.spef: $(FLOW_RESULTS)/8_final.odb ;

# COPIES
$(handoff_name).gds: $(HANDOFF_RESULTS)/8_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(handoff_name).v: $(HANDOFF_RESULTS)/8_final.v
	@mkdir -p $(@D)
	cp $< $@

# One extraction serves both corners, as in the final stage's own timing
$(handoff_name).spef: $(HANDOFF_RESULTS)/8_final.spef
	@mkdir -p $(@D)
	cp $< $@

# SCAN CHAINS
# The order in which the final netlist shifts, for the chip's test patterns
$(handoff_name).scan.def: $(handoff_name).v scripts/scan_def.py scripts/scan_sim.py
	$(PYTHON) scripts/scan_def.py write --netlist $< --description $@ --design $(HANDOFF_TOP) --source $(notdir $<)

# CONSTRAINTS
# The project's constraints source sign-off's helper for their port budgets. Each mode
# and corner is written out as plain SDC by a session that has read them, with every
# port delay resolved to a number. The session also keeps the slacks it saw, which the
# check compares with those of the plain file.
$(handoff_sdc_files): $(handoff_name)_%.sdc: $(HANDOFF_RESULTS)/8_final.v $(HANDOFF_RESULTS)/8_final.spef \
    $(FLOW_DIR)/lib/handoff_sdc.tcl $(FLOW_DIR)/lib/handoff_slacks.tcl $(FLOW_DIR)/lib/common.tcl \
    $(flow_design_settings) $(foreach mode,$(HANDOFF_MODES),constraints/$(FLOW_DESIGN).$(mode).sdc)
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off constraints $*"
	@HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_SDC=constraints/$(FLOW_DESIGN).$(call handoff_mode,$*).sdc HANDOFF_OUTPUT=$@ \
	  HANDOFF_SLACKS=$(HANDOFF_DIR)/logs/$*.project.slacks $(handoff_env) \
	  $(HANDOFF_TIMER) $(FLOW_DIR)/lib/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$*.log 2>&1 \
	  || (tail -n 20 $(HANDOFF_DIR)/logs/sdc_$*.log; rm -f $@; exit 1)

# VIEWS
# The timing views are written without the port driving cell, since the timing model
# would count its delay on the clock port into every arc.
$(HANDOFF_DIR)/logs/views.sdc: constraints/$(FLOW_DESIGN).func.sdc
	@mkdir -p $(@D)
	sed -E '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "set_driving_cell left in $@"; rm -f $@; exit 1; fi

$(handoff_name).lef: $(handoff_inputs)
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off view lef"
	@HANDOFF_VIEW=lef HANDOFF_OUTPUT=$@ $(handoff_env) $(PNR) $(FLOW_DIR)/lib/handoff.tcl > $(HANDOFF_DIR)/logs/lef.log 2>&1 \
	  || (tail -n 20 $(HANDOFF_DIR)/logs/lef.log; rm -f $@; exit 1)

# One session for each corner, which also reports the clock insertion delay and the
# arcs that pass through the memories
$(handoff_name)_%.lib: $(handoff_inputs) $(HANDOFF_RESULTS)/8_final.spef $(HANDOFF_DIR)/logs/views.sdc
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off view $*"
	@HANDOFF_VIEW=$* HANDOFF_OUTPUT=$@ HANDOFF_REPORT=$(HANDOFF_DIR)/logs/views_$*.txt $(handoff_env) \
	  $(PNR) $(FLOW_DIR)/lib/handoff.tcl > $(HANDOFF_DIR)/logs/$*.log 2>&1 \
	  || (tail -n 20 $(HANDOFF_DIR)/logs/$*.log; rm -f $@; exit 1)

$(HANDOFF_DIR)/views.txt: $(foreach corner,$(HANDOFF_CORNERS),$(handoff_name)_$(corner).lib)
	cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/logs/views_$(corner).txt) > $@

# READING WITHOUT THE PROJECT
# A plain timing session reads the kit's Liberty and the hand-off netlist, parasitics
# and constraints, and nothing else of the project but the list of the kit's files.
$(HANDOFF_DIR)/check/%.slacks: $(handoff_name)_%.sdc $(handoff_name).v $(handoff_name).spef \
    $(FLOW_DIR)/lib/handoff_read.tcl $(FLOW_DIR)/lib/handoff_slacks.tcl
	@mkdir -p $(@D)
	@echo "hand-off reading $*"
	@FLOW_DESIGN_DIR=$(flow_design_dir) HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_NETLIST=$(handoff_name).v \
	  HANDOFF_SPEF=$(handoff_name).spef HANDOFF_SDC=$< HANDOFF_SLACKS=$@ \
	  $(HANDOFF_READER) $(FLOW_DIR)/lib/handoff_read.tcl > $(HANDOFF_DIR)/check/$*.log 2>&1 \
	  || (tail -n 20 $(HANDOFF_DIR)/check/$*.log; rm -f $@; exit 1)

# The layout's final DEF with the scan chains added, read back by the layout tool's DEF
# reader, which lists each chain's elements and bits in the order it read them
$(HANDOFF_DIR)/check/scan.list: $(handoff_name).scan.def $(HANDOFF_RESULTS)/8_final.def \
    $(FLOW_DIR)/lib/handoff_scan.tcl scripts/scan_def.py
	@mkdir -p $(@D)
	@echo "hand-off scan chains read back"
	@$(PYTHON) scripts/scan_def.py merge --description $< --def $(HANDOFF_RESULTS)/8_final.def \
	  --out $(HANDOFF_DIR)/check/scan_layout.def > $(HANDOFF_DIR)/check/scan.log
	@FLOW_DESIGN_DIR=$(flow_design_dir) HANDOFF_SCAN_LAYOUT=$(HANDOFF_DIR)/check/scan_layout.def \
	  HANDOFF_SCAN_LIST=$@.new $(HANDOFF_TIMER) $(FLOW_DIR)/lib/handoff_scan.tcl >> $(HANDOFF_DIR)/check/scan.log 2>&1 \
	  || (tail -n 20 $(HANDOFF_DIR)/check/scan.log; rm -f $@.new; exit 1)
	@mv $@.new $@

# PIN ACCESS
# The chip router must find an access point at every pin of four turned copies
$(HANDOFF_DIR)/check/access.log: $(handoff_name).lef $(FLOW_DIR)/lib/handoff_access.tcl
	@mkdir -p $(@D)
	@echo "hand-off pin access"
	@FLOW_DESIGN_DIR=$(flow_design_dir) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_LEF=$< \
	  $(HANDOFF_TIMER) $(FLOW_DIR)/lib/handoff_access.tcl > $@.new 2>&1 || (tail -n 20 $@.new; exit 1)
	@mv $@.new $@

# TARGETS
.PHONY: handoff handoff-check handoff-check-test scan-def-case
.NOTPARALLEL: handoff

handoff: $(handoff_files)

handoff_check_args = --top $(HANDOFF_TOP) --netlist $(handoff_name).v --lef $(handoff_name).lef \
  --slow $(handoff_name)_ss.lib --fast $(handoff_name)_ff.lib --views $(HANDOFF_DIR)/views.txt \
  --def $(HANDOFF_RESULTS)/8_final.def \
  $(foreach edge,$(HANDOFF_EDGES),--edge '$(edge)') $(addprefix --clock ,$(HANDOFF_CLOCKS))
handoff_gds_args = --top $(HANDOFF_TOP) --gds $(handoff_name).gds --lef $(handoff_name).lef \
  --tech $(flow_platform)/KLayout/asap7.lyt $(addprefix --macro ,$(HANDOFF_MACROS))
handoff_scan_args = --netlist $(handoff_name).v --description $(handoff_name).scan.def --design $(HANDOFF_TOP) \
  --source $(notdir $(handoff_name).v) --def $(HANDOFF_RESULTS)/8_final.def \
  --chain-report $(HANDOFF_RESULTS)/reports/scan_chains.txt --read-back $(HANDOFF_DIR)/check/scan.list
handoff_sdc_args = $(foreach case,$(handoff_cases),--case $(case) $(handoff_name)_$(case).sdc \
  $(HANDOFF_DIR)/check/$(case).log $(HANDOFF_DIR)/logs/$(case).project.slacks $(HANDOFF_DIR)/check/$(case).slacks) \
  --physical-only FILLER --physical-only DECAP --physical-only TAPCELL

handoff-check: $(handoff_files) $(foreach case,$(handoff_cases),$(HANDOFF_DIR)/check/$(case).slacks) \
    $(HANDOFF_DIR)/check/access.log $(HANDOFF_DIR)/check/scan.list $(HANDOFF_RESULTS)/8_final.def \
    $(FLOW_DIR)/check_handoff.py $(FLOW_DIR)/check_handoff_gds.py $(FLOW_DIR)/check_handoff_sdc.py
	@grep -q "^HANDOFF-ACCESS done" $(HANDOFF_DIR)/check/access.log \
	  && grep -q -E "^#macroNoAp +=  *0$$" $(HANDOFF_DIR)/check/access.log \
	  || (echo "FAIL: pin access incomplete, see $(HANDOFF_DIR)/check/access.log"; exit 1)
	@echo "PASS: the router finds an access point at every signal pin of the abstract in R0, MY, MX and R180"
	$(PYTHON) $(FLOW_DIR)/check_handoff.py $(handoff_check_args)
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/check_handoff_gds.py $(handoff_gds_args)
	$(PYTHON) $(FLOW_DIR)/check_handoff_sdc.py $(handoff_sdc_args)
	$(PYTHON) scripts/scan_def.py check $(handoff_scan_args)

# The checks must fail on copies with a port taken out of the LEF and out of each timing
# view, and on the other broken copies that the tests write
handoff-check-test: $(handoff_files) $(foreach case,$(handoff_cases),$(HANDOFF_DIR)/check/$(case).slacks) \
    $(HANDOFF_DIR)/check/scan.list $(HANDOFF_RESULTS)/8_final.def $(FLOW_DIR)/test_check_handoff.py
	$(PYTHON) $(FLOW_DIR)/test_check_handoff.py --work $(HANDOFF_DIR)/test --python $(PYTHON) \
	  --klayout-python $(KLAYOUT_PYTHON) --reader "$(HANDOFF_READER)" --read-script $(FLOW_DIR)/lib/handoff_read.tcl \
	  --design-dir $(flow_design_dir) --spef $(handoff_name).spef --timer "$(HANDOFF_TIMER)" \
	  --access-script $(FLOW_DIR)/lib/handoff_access.tcl \
	  -- $(handoff_check_args) -- $(handoff_gds_args) -- $(handoff_sdc_args)
	$(PYTHON) scripts/scan_def.py test --work $(HANDOFF_DIR)/test/scan $(handoff_scan_args)

# The scan chain description of a small netlist of two chains, one through a lockup
# latch: written as the committed one, read back by the layout tool, checked, and the
# check seen to fail on broken copies
SCAN_DEF_CASE     := tests/cases/scan_def
SCAN_DEF_CASE_DIR := build/scan_def_case
scan_def_case_args = --netlist $(SCAN_DEF_CASE)/tiny.v --description $(SCAN_DEF_CASE_DIR)/tiny.scan.def \
  --source tiny.v --def $(SCAN_DEF_CASE)/tiny.def --chain-report $(SCAN_DEF_CASE)/chains.txt \
  --read-back $(SCAN_DEF_CASE_DIR)/scan.list

scan-def-case: scripts/scan_def.py scripts/scan_sim.py $(FLOW_DIR)/lib/handoff_scan.tcl
	@mkdir -p $(SCAN_DEF_CASE_DIR)
	$(PYTHON) scripts/scan_def.py write --netlist $(SCAN_DEF_CASE)/tiny.v \
	  --description $(SCAN_DEF_CASE_DIR)/tiny.scan.def --source tiny.v
	diff $(SCAN_DEF_CASE)/tiny.scan.def $(SCAN_DEF_CASE_DIR)/tiny.scan.def
	$(PYTHON) scripts/scan_def.py merge --description $(SCAN_DEF_CASE_DIR)/tiny.scan.def --def $(SCAN_DEF_CASE)/tiny.def \
	  --out $(SCAN_DEF_CASE_DIR)/scan_layout.def
	FLOW_DESIGN_DIR=$(FLOW_DIR)/mmoe_tower HANDOFF_SCAN_LAYOUT=$(SCAN_DEF_CASE_DIR)/scan_layout.def \
	  HANDOFF_SCAN_LIST=$(SCAN_DEF_CASE_DIR)/scan.list $(HANDOFF_TIMER) $(FLOW_DIR)/lib/handoff_scan.tcl \
	  > $(SCAN_DEF_CASE_DIR)/scan.log 2>&1 || (tail -n 20 $(SCAN_DEF_CASE_DIR)/scan.log; exit 1)
	$(PYTHON) scripts/scan_def.py check $(scan_def_case_args)
	$(PYTHON) scripts/scan_def.py test --work $(SCAN_DEF_CASE_DIR)/test $(scan_def_case_args)
