{
  "top": "mmoe_tower",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/mac_lane.sv",
    "rtl/requantizer.sv",
    "rtl/expert_group.sv",
    "rtl/softmax_task.sv",
    "rtl/gate_softmax.sv",
    "rtl/task_reducer.sv",
    "rtl/sram_1rw_256x128.sv",
    "rtl/sram_1rw_64x256.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sample_intake.sv",
    "rtl/sequencer.sv",
    "rtl/weight_store.sv",
    "rtl/task_output.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/control_regs.sv",
    "rtl/mmoe_tower.sv"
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
      "tb/tower_if.sv",
      "tb/mmoe_ref_pkg.sv",
      "tb/tower_bench_pkg.sv",
      "tb/tower_tests_pkg.sv",
      "tb/tower_port_checker.sv",
      "tb/mmoe_tower_tb.sv"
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
      "+test=buffers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mmoe_model.py",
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
