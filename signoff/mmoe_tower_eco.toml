include = "signoff/mmoe_tower.limits.toml"
name = "mmoe_tower_eco"
design = "eco/design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco/synth/mmoe_tower.v"
def = "build/eco/flow/eco_final.def"
gds = "build/eco/flow/eco_final.gds"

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

# RELEASE 1.0 DATABASE
# Each listed cell is a gate of a replaced cone, swept by the import once its loads had
# moved to the new cone (the import's eco_removed_cells.txt). Fill is not listed, because
# placement does not count it: the ECO removes it and fills the rows again.
[frozen]
start = "build/flow/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO removes the old gates of the 33 registers whose cones it replaces (read data and response of the control registers), and no other start cell"
except = [
  "_057220_", "_057222_", "_058883_", "_058891_", "_058897_", "_058900_", "_058910_", "_058936_", "_058937_",
  "_058938_", "_058939_", "_058940_", "_058941_", "_058943_", "_059481_", "_059607_", "_060501_", "_060503_",
  "_060504_", "_060505_", "_060515_", "_060585_", "_060681_", "_066570_", "_066622_", "_066623_", "_066624_",
  "_066625_", "_066627_", "_066628_", "_066629_", "_066630_", "_066631_", "_066632_", "_066714_", "_066715_",
  "_066716_", "_066717_", "_066718_", "_066719_", "_066720_", "_066721_", "_066722_", "_066723_", "_066724_",
  "_066725_", "_066727_", "_066728_", "_066729_", "_066730_", "_066731_", "_066733_", "_066734_", "_066735_",
  "_066736_", "_066737_", "_066738_", "_066739_", "_066748_", "_066749_", "_066750_", "_066751_", "_066752_",
  "_066753_", "_066754_", "_066755_", "_066756_", "_066757_", "_066758_", "_066759_", "_066760_", "_066761_",
  "_066762_", "_066763_", "_066764_", "_066765_", "_066766_", "_066767_", "_066768_", "_066769_", "_066772_",
  "_066773_", "_066774_", "_066775_", "_066776_", "_066777_", "_066778_", "_066779_", "_066780_", "_066781_",
  "_066782_", "_066783_", "_066784_", "_066785_", "_066786_", "_066787_", "_066788_", "_068435_", "_068436_",
  "_073780_", "_073781_", "_073782_", "_073783_", "_073784_", "_073785_", "_073786_", "_073787_", "_073788_",
  "_074270_", "_074271_", "_074272_", "_074424_", "_074425_", "_074426_", "_074427_", "_074428_", "_074429_",
  "_074430_", "_074431_", "_074432_", "_074433_", "_074434_", "_074435_", "_074436_", "_074437_", "_074438_",
  "_074439_", "_074440_", "_074441_", "_074442_", "_074443_", "_074444_", "_074445_", "_074446_", "_074447_",
  "_074448_", "_074449_", "_074450_", "_074451_", "_074452_", "_074453_", "_074454_", "_074455_", "_074456_",
  "_074457_", "_074458_", "_074459_", "_074460_", "_074461_", "_074462_", "_074463_", "_074464_", "_074465_",
  "_074466_", "_074467_", "_074468_", "_074469_", "_074470_", "_074471_", "_074472_", "_074473_", "_074474_",
  "_074475_", "_074476_", "_074477_", "_074478_", "_074479_", "_074480_", "_074481_", "_074482_", "_074483_",
  "_074484_", "_074485_", "_074486_", "_074487_", "_074488_", "_074489_", "_074490_", "_074491_", "_074492_",
  "_074493_", "_074494_", "_074495_", "_074496_", "_074497_", "_074498_", "_074499_", "_074500_", "_074501_",
  "_074502_", "_074503_", "_074504_", "_074505_", "_074506_", "_074507_", "_074508_", "_074509_", "_074510_",
  "_074511_", "_074512_", "_074513_", "_074514_", "_074515_", "_074516_", "_074517_", "_074518_", "_074519_",
  "_074520_", "_074521_", "_074522_", "_074523_", "_074524_", "_074525_", "_074526_", "_074527_", "_074528_",
  "_074529_", "_074530_", "_074531_", "_074532_", "_074533_", "_074534_", "_074535_", "_074536_", "_074537_",
  "_074538_", "_074539_", "_074540_", "_074541_", "_074542_", "_074543_", "_074544_", "_074545_", "_074546_",
  "_074547_", "_074548_", "_074549_", "_074550_", "_074551_", "_074552_", "_074553_", "_074554_", "_074555_",
  "_074556_", "_074557_", "_074558_", "_074559_", "_074560_", "_074561_", "_074562_", "_074563_", "_074564_",
  "_074565_", "_074566_", "_074567_", "_074568_", "_074569_", "_074570_", "_074571_", "_074572_", "_074573_",
  "_074574_", "_074575_", "_074576_", "_074577_", "_074578_", "_074579_", "_074580_", "_074581_", "_074582_",
  "_074583_", "_074584_", "_074585_", "_074586_", "_074587_", "_074588_", "_074589_", "_074590_", "_074591_",
  "_074592_", "_074593_", "_074594_", "_074595_", "_074596_", "_074597_", "_074598_", "_074599_", "_074600_",
  "_074601_", "_074602_", "_074603_", "_074604_", "_074605_", "_074606_", "_074607_", "_074608_", "_074609_",
  "_074610_", "_074611_", "_074612_", "_074613_", "_074614_", "_074615_", "_074616_", "_074617_", "_074618_",
  "_074619_", "_074620_", "_074621_", "_074622_", "_074623_", "_074624_", "_074625_", "_074626_", "_074627_",
  "_074628_", "_074629_", "_074630_", "_074631_", "_074632_", "_074633_", "_074634_", "_074635_", "_074636_",
  "_074637_", "_074638_", "_074639_", "_074640_", "_074641_", "_074642_", "_075166_", "_075207_", "_075535_",
  "_079088_", "_079089_", "_079303_", "_079304_", "_079305_", "_079306_", "_079307_", "_079308_", "_079309_",
  "_079310_", "_079311_", "_079312_", "_079313_", "_079314_", "_079315_", "_079316_", "_079317_", "_079318_",
  "_079319_", "_079320_", "_079321_", "_079322_", "_079323_", "_079324_", "_079325_", "_079326_", "_079327_",
  "_079328_", "_079329_", "_079330_", "_079331_", "_079332_", "_079333_", "_079334_", "_079335_", "_079336_",
  "_079337_", "_079338_", "_079339_", "_079340_", "_079341_", "_079342_", "_079343_", "_079344_", "_079345_",
  "_079346_", "_079347_", "_079348_", "_079349_", "_079350_", "_079351_", "_079352_", "_079353_", "_079354_",
  "_079355_", "_079356_", "_079357_", "_079358_", "_079359_", "_079360_", "_079361_", "_079362_", "_079363_",
  "_079364_", "_079365_", "_079366_", "_079567_", "_079568_", "_079569_", "_079570_", "_079804_", "_079805_",
  "_079806_", "_079807_", "_079808_", "_079837_", "_079838_", "_079839_", "_079840_", "_079841_", "_079842_",
  "_079843_", "rebuffer576", "rebuffer761", "rebuffer764", "rebuffer766", "rebuffer775", "rebuffer777", "rebuffer782",
  "rebuffer784", "rebuffer787", "rebuffer804", "rebuffer807", "rebuffer809", "rebuffer816", "rebuffer818",
  "rebuffer820", "rebuffer821", "rebuffer925", "rebuffer957", "rebuffer1040", "rebuffer1104", "rebuffer1597",
  "rebuffer1744", "rebuffer1818", "rebuffer2001", "rebuffer2002", "rebuffer2016", "rebuffer2017", "rebuffer2018",
  "rebuffer2019", "rebuffer2021", "rebuffer2022", "rebuffer2023", "rebuffer2024", "rebuffer2713", "rebuffer3015",
  "rebuffer3016", "rebuffer3017", "rebuffer3018", "rebuffer3019", "rebuffer3020", "rebuffer3021", "rebuffer3022",
  "rebuffer3023", "rebuffer3024", "rebuffer3025", "rebuffer3026", "rebuffer3027", "rebuffer3028", "rebuffer3029",
  "rebuffer3031", "rebuffer3032", "rebuffer3033", "rebuffer3034", "rebuffer3035", "rebuffer3039", "rebuffer3040",
  "rebuffer3041", "rebuffer3042", "rebuffer3054", "rebuffer3083", "rebuffer3087", "rebuffer3088", "rebuffer4352",
  "rebuffer4939", "rebuffer7754",
]

# ECO SIZE
# The stage copies whole fan-in cones, so the patch is the new logic and the
# rebuilt cones of the changed registers. Synthesis of the patched RTL adds 294
# cells (46,273 against 45,979), and the cones of the 33 read data and response
# registers hold 554 gates in the synthesized netlist of release 1.0. The
# estimate is 850 cells, and the goal allows twice that.
[[goal]]
figure = "cells_added"
max = 1700

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
