rtl/clock_gate.sv
rtl/mac_lane.sv
rtl/requantizer.sv
rtl/expert_group.sv
rtl/softmax_task.sv
rtl/gate_softmax.sv
rtl/task_reducer.sv
rtl/sram_1rw_256x128.sv
rtl/sram_1rw_64x256.sv
rtl/sram_1r1w_128x64.sv
rtl/sample_intake.sv
rtl/sequencer.sv
rtl/weight_store.sv
rtl/task_output.sv
rtl/axi_lite_slave.sv
rtl/control_regs.sv
rtl/mmoe_tower.sv
