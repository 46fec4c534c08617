kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full rate, scaled from 1.0625 to 1.125 GHz
[power]
macro_mw.fakeram_256x128 = 4.24
macro_mw.fakeram7_64x256 = 3.18
macro_mw.fakeregfile_128x64 = 2.12

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.776
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets keep their 1.0 share of the period
[[timing.port]]
name = "sample_in_*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "task_out_*"
modes = ["func"]
input_ns = [0.0, 0.402]
output_ns = [0.0, 0.402]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.888]
output_ns = [0.0, 0.888]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_sample"
max = 576

[[goal]]
figure = "bench_latency_cycles"
max = 600

# Outline of release 1.0: core 201.312 x 154.980 um, die 205.632 x 159.300 um
[[goal]]
figure = "die_area_um2"
max = 32757.2
