{
  "top": "mmoe_tower",
  "files": [
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/mac_lane.sv",
    "build/metal/src/rtl/requantizer.sv",
    "build/metal/src/rtl/expert_group.sv",
    "build/metal/src/rtl/softmax_task.sv",
    "build/metal/src/rtl/gate_softmax.sv",
    "build/metal/src/rtl/task_reducer.sv",
    "build/metal/src/rtl/sram_1rw_256x128.sv",
    "build/metal/src/rtl/sram_1rw_64x256.sv",
    "build/metal/src/rtl/sram_1r1w_128x64.sv",
    "build/metal/src/rtl/sample_intake.sv",
    "build/metal/src/rtl/sequencer.sv",
    "build/metal/src/rtl/weight_store.sv",
    "build/metal/src/rtl/task_output.sv",
    "build/metal/src/rtl/axi_lite_slave.sv",
    "build/metal/src/rtl/control_regs.sv",
    "build/metal/src/rtl/mmoe_tower.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mmoe_tower_tb",
    "files": [
      "build/metal/src/tb/tower_if.sv",
      "build/metal/src/tb/mmoe_ref_pkg.sv",
      "build/metal/src/tb/tower_bench_pkg.sv",
      "build/metal/src/tb/tower_tests_pkg.sv",
      "build/metal/src/tb/tower_port_checker.sv",
      "build/metal/src/tb/mmoe_tower_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=stalls +seed=1",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=config",
      "+test=buffers",
      "+test=saturation",
      "+test=axi_reset_scale",
      "+test=axi_reset_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/mmoe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mmoe_tower.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 576
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
