# ECO SOURCES
# The change is a set of patches to the release sources. They are applied to
# a copy under build/eco/src, which builds on its own with its own build folder.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_TOP := mmoe_tower
ECO_NETLIST := $(ECO_DIR)/synth/$(ECO_TOP).v

# Patches apply by kind (RTL, model, bench) and by name within a kind
eco_patches = $(sort $(wildcard eco/rtl/*.patch)) $(sort $(wildcard eco/model/*.patch)) \
  $(sort $(wildcard eco/tb/*.patch))
eco_copied := rtl tb model scripts tests tools constraints flow eco design.json Makefile
eco_inputs = $(shell find $(eco_copied) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' \
  ! -path eco/design.json | LC_ALL=C sort)

.PHONY: eco-src eco-src-test eco-design eco-design-check eco-sim eco-lanes eco-xcheck eco-gate-rules eco-model eco-synth eco-equiv-synth

# The temporary file has the shell's process number, so that two make runs
# that hash at once do not take each other's file.
$(ECO_DIR)/src.stamp: stamp-force
	@mkdir -p $(@D) && sha256sum $(eco_inputs) > $@.$$$$ && \
	  if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

$(ECO_SRC)/patches.txt: $(ECO_DIR)/src.stamp
	eco/copy_sources.sh $(ECO_SRC) $(eco_patches)

eco-src: $(ECO_SRC)/patches.txt

# DESIGN DESCRIPTION
# eco/design.json is generated from the copy's design.json by eco/design_json.py
# and committed. The check fails when it is stale, and must fail on a copy with
# one bench run dropped.
eco-design: $(ECO_SRC)/patches.txt
	$(PYTHON) eco/design_json.py --copy $(ECO_SRC) --out eco/design.json

eco-design-check: $(ECO_SRC)/patches.txt
	$(PYTHON) eco/design_json.py --copy $(ECO_SRC) --out eco/design.json --check
	@mkdir -p $(ECO_DIR)/test
	$(PYTHON) -c "import json, sys; d = json.load(open('eco/design.json')); d['bench']['plusargs'].pop(); \
	  open(sys.argv[1], 'w').write(json.dumps(d, indent=2) + '\n')" $(ECO_DIR)/test/design_stale.json
	! $(PYTHON) eco/design_json.py --copy $(ECO_SRC) --out $(ECO_DIR)/test/design_stale.json --check
	@echo "ECO DESIGN CHECK PASS: eco/design.json is current and a stale copy is refused"

# COPY CHECK
# The copy must refuse a patch with a changed context line and one whose
# hunks land only with an offset, and the release RTL must stay as it was.
eco_test_dir := $(ECO_DIR)/test

eco-src-test: $(ECO_SRC)/patches.txt
	rm -rf $(eco_test_dir) && mkdir -p $(eco_test_dir)
	find rtl -type f | LC_ALL=C sort | xargs sha256sum > $(eco_test_dir)/rtl_before.txt
	sed '0,/^ /s/^ .*/ changed context/' eco/rtl/requantizer.patch > $(eco_test_dir)/context.patch
	perl -pe 's/^@@ -(\d+),(\d+) \+(\d+),(\d+) @@/"@@ -".($$1+3).",$$2 +".($$3+3).",$$4 @@"/e' \
	  eco/rtl/requantizer.patch > $(eco_test_dir)/offset.patch
	! eco/copy_sources.sh $(eco_test_dir)/context $(filter-out eco/rtl/requantizer.patch,$(eco_patches)) \
	  $(eco_test_dir)/context.patch > $(eco_test_dir)/context.log 2>&1
	grep -q "does not apply" $(eco_test_dir)/context.log
	! eco/copy_sources.sh $(eco_test_dir)/offset $(filter-out eco/rtl/requantizer.patch,$(eco_patches)) \
	  $(eco_test_dir)/offset.patch > $(eco_test_dir)/offset.log 2>&1
	grep -q "offset or fuzz" $(eco_test_dir)/offset.log
	test ! -e $(eco_test_dir)/context && test ! -e $(eco_test_dir)/offset
	find rtl -type f | LC_ALL=C sort | xargs sha256sum | cmp -s - $(eco_test_dir)/rtl_before.txt
	@echo "ECO COPY CHECK PASS: both broken patches refused, release RTL unchanged"

# RUNS IN THE COPY
# The reset value checker of the copy is the one that the generator writes for
# the patched RTL, so the gate rule build also fails when the patch is stale.
eco-sim eco-lanes eco-xcheck eco-gate-rules eco-model: eco-%: $(ECO_SRC)/patches.txt
	$(MAKE) -C $(ECO_SRC) $*

eco-equiv-synth: $(ECO_SRC)/patches.txt
	$(MAKE) -C $(ECO_SRC) equiv-synth

# The patched netlist and its reports stand beside the copy, rewritten only
# when their content changes.
eco_synth_files := $(ECO_TOP).v $(ECO_TOP).sdc results.txt registers.tsv

$(ECO_NETLIST): $(ECO_SRC)/patches.txt stamp-force
	$(MAKE) -C $(ECO_SRC) build/synth/$(ECO_TOP).v
	@mkdir -p $(@D)
	@for file in $(eco_synth_files); do \
	  cmp -s $(ECO_SRC)/build/synth/$$file $(@D)/$$file || cp $(ECO_SRC)/build/synth/$$file $(@D)/$$file; \
	done

eco-synth: $(ECO_NETLIST)
	$(MAKE) -C $(ECO_SRC) synth
