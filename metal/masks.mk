# MASK LIST
# Release 1.2.1 changes M1 to M3, V1 and V2 of the 1.2 layout and nothing else. The list
# compares the two GDS layer by layer and fails on any base layer or cell placement that
# differs. Both GDS are read as they stand, so a missing file fails the run.
METAL_MASK_REFERENCE ?= build/spare/flow/spare_final.gds
METAL_MASK_CANDIDATE ?= build/metal/flow/metal_final.gds
METAL_MASK_OUT       ?= build/metal/handoff/mmoe_tower.masks.txt
METAL_MASK_LAYERS    ?= M1 M2 M3 V1 V2
METAL_MASK_WORK      := build/metal/masks

# The DEF that each GDS was streamed from names the regions' layer
mask_list_args = --tech $(flow_platform)/KLayout/asap7.lyt --tech-lef $(flow_platform)/lef/asap7_tech_1x_201209.lef \
  --threads $(BUILD_THREADS)

.PHONY: metal-mask-list metal-mask-list-test

metal-mask-list:
	$(KLAYOUT_PYTHON) scripts/mask_list.py --reference $(METAL_MASK_REFERENCE) --candidate $(METAL_MASK_CANDIDATE) \
	  --reference-def $(METAL_MASK_REFERENCE:.gds=.def) --candidate-def $(METAL_MASK_CANDIDATE:.gds=.def) \
	  --may-change $(METAL_MASK_LAYERS) --out $(METAL_MASK_OUT) $(mask_list_args)

# Small GDS pairs written at run time: a metal change passes, base-layer and placement
# changes and unreadable or unmapped files fail
metal-mask-list-test:
	$(KLAYOUT_PYTHON) scripts/test_mask_list.py --work $(METAL_MASK_WORK)/test -- $(mask_list_args)
