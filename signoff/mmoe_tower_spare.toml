include = "signoff/mmoe_tower.limits.toml"
name = "mmoe_tower_spare"
design = "eco/design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco/synth/mmoe_tower.v"
def = "build/spare/flow/spare_final.def"
gds = "build/spare/flow/spare_final.gds"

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

# RELEASE 1.1 DATABASE
# Spares and their tie cells stand in fill space, inputs on the tie net of their cluster
# and outputs open, and the tie nets are wired on M1 to M3 only.
[frozen]
start = "build/eco/flow/eco_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]
except = ["spare_*"]
reason = "release 1.2 adds unconnected spare cells and their tie cells and tie nets, all named spare_*, for metal-only fixes of later releases"

# SPARE CELLS
# The plan places 66 clusters, 20 of them in u_control tiles: 1,096 spares and 66 tie cells,
# 1,162 cells in all. The goal allows twice that.
[[goal]]
figure = "cells_added"
max = 2324

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Only the tie nets, one a cluster, are wired anew
[[goal]]
figure = "nets_rerouted"
max = 66
