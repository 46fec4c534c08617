include = "signoff/mmoe_tower_1125.limits.toml"
design = "design_1125.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/grade/synth/mmoe_tower.v"
def = "build/grade/flow/8_final.def"
gds = "build/grade/flow/8_final.gds"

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
sdc = ["constraints/mmoe_tower_1125.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmoe_tower_1125.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement"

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

# RELEASE 1.0 OUTLINE
# The grade is laid out afresh, so only what the chip sees of 1.0 is held
[frozen]
start = "build/flow/8_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade must drop into the slot of release 1.0 with the same outline and pins"
