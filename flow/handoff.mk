# HAND-OFF VIEWS

HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CLOCKS  ?= clk axi_clk

handoff_name = $(HANDOFF_DIR)/$(FLOW_DESIGN)
handoff_files = $(addprefix $(handoff_name),.gds .lef _ss.lib _ff.lib .v .spef .func.sdc .shift.sdc)
handoff_inputs = $(FLOW_RESULTS)/8_final.odb $(FLOW_DIR)/lib/handoff.tcl $(FLOW_DIR)/lib/common.tcl \
  $(flow_design_dir)/setup.tcl
handoff_env = FLOW_DESIGN_DIR=$(flow_design_dir) FLOW_RESULTS=$(FLOW_RESULTS) \
  FLOW_SDC=$(HANDOFF_DIR)/views.sdc FLOW_THREADS=$(HANDOFF_THREADS)

# The final stage writes these beside its database
$(FLOW_RESULTS)/8_final.v $(FLOW_RESULTS)/8_final.spef: $(FLOW_RESULTS)/8_final.odb ;

# COPIES
$(handoff_name).gds: $(FLOW_RESULTS)/8_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(handoff_name).v: $(FLOW_RESULTS)/8_final.v
	@mkdir -p $(@D)
	cp $< $@

# One extraction serves both corners, as in the final stage's own timing
$(handoff_name).spef: $(FLOW_RESULTS)/8_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(handoff_name).%.sdc: constraints/$(FLOW_DESIGN).%.sdc
	@mkdir -p $(@D)
	cp $< $@

# VIEWS
# The timing views are written without the port driving cell, since the timing model
# would count its delay on the clock port into every arc.
$(HANDOFF_DIR)/views.sdc: constraints/$(FLOW_DESIGN).func.sdc
	@mkdir -p $(@D)
	sed -E '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "set_driving_cell left in $@"; rm -f $@; exit 1; fi

$(handoff_name).lef: $(handoff_inputs)
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off view lef"
	@HANDOFF_VIEW=lef HANDOFF_OUTPUT=$@ $(handoff_env) $(PNR) $(FLOW_DIR)/lib/handoff.tcl > $(HANDOFF_DIR)/logs/lef.log 2>&1 \
	  || (tail -n 20 $(HANDOFF_DIR)/logs/lef.log; rm -f $@; exit 1)

# One session for each corner
$(handoff_name)_%.lib: $(handoff_inputs) $(FLOW_RESULTS)/8_final.spef $(HANDOFF_DIR)/views.sdc
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off view $*"
	@HANDOFF_VIEW=$* HANDOFF_OUTPUT=$@ $(handoff_env) $(PNR) $(FLOW_DIR)/lib/handoff.tcl > $(HANDOFF_DIR)/logs/$*.log 2>&1 \
	  || (tail -n 20 $(HANDOFF_DIR)/logs/$*.log; rm -f $@; exit 1)

# TARGETS
.PHONY: handoff handoff-check
.NOTPARALLEL: handoff

handoff: $(handoff_files)

handoff-check: $(handoff_files) $(FLOW_DIR)/check_handoff.py
	$(PYTHON) $(FLOW_DIR)/check_handoff.py --top $(FLOW_DESIGN) --netlist $(handoff_name).v \
	  --lef $(handoff_name).lef --slow $(handoff_name)_ss.lib --fast $(handoff_name)_ff.lib \
	  $(addprefix --clock ,$(HANDOFF_CLOCKS))
