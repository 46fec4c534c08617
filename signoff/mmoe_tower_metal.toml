include = "signoff/mmoe_tower.limits.toml"
name = "mmoe_tower_metal"
design = "metal/design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/metal/synth/mmoe_tower.v"
def = "build/metal/flow/metal_final.def"
gds = "build/metal/flow/metal_final.gds"

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mmoe_tower.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmoe_tower.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement, and the ECO's new flops are swapped and stitched into the same chains"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "the interface ignores address bits 1 and 0 and both protection fields"

[[retimed]]
registers = ["u_weight_store.position*"]
reason = "synthesis merges the eight groups' copies of the lane byte position, which are equal from reset on, and at four lanes their low bits are constant"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from axi_clk to clk, open while axi_clk is low, so the crossing stands the skew between the two trees in shift"

# RELEASE 1.2 DATABASE
# The fix takes 24 spare cells of 1.2 and changes wiring on M1 to M3 and vias V1 and V2 only.
[frozen]
start = "build/spare/flow/spare_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.2.1 is a metal-only fix on the 1.2 base layers"

# METAL FIX
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch's nets: 29 new, 35 branched (the QN nets of bits 31:16 of both counters, the
# CONFIG_ERRORS detect of bits 15:0, the reset, and the AXI reset AND that the request flop
# takes), 13 cut (10 FRAMING_ERRORS D nets, two carries of its increment and the
# CONFIG_ERRORS enable), the registered AXI reset that leaves that flop, and the tie nets of
# 7 clusters
[[goal]]
figure = "nets_rerouted"
max = 85
