{
  "top": "solleret_itu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/valid_pipe.sv",
    "rtl/leading_one.sv",
    "rtl/priority_select.sv",
    "rtl/dot_product.sv",
    "rtl/reciprocal.sv",
    "rtl/offset_multiply.sv",
    "rtl/plane_unit.sv",
    "rtl/box_test.sv",
    "rtl/ray_datapath.sv",
    "rtl/ray_intake.sv",
    "rtl/instance_cache.sv",
    "rtl/issue_scheduler.sv",
    "rtl/reorder_buffer.sv",
    "rtl/apb_registers.sv",
    "rtl/bus_passthrough.sv",
    "rtl/solleret_itu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "solleret_itu_tb",
    "files": [
      "models/fakeram7_64x256.sv",
      "models/fakeram7_64x28.sv",
      "tb/bench_pkg.sv",
      "tb/l1_model.sv",
      "tb/solleret_itu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hit_latency",
      "+test=conflict",
      "+test=apb",
      "+test=invalidate",
      "+test=base_barrier",
      "+test=core_reset",
      "+test=short_reset",
      "+test=apb_reset",
      "+test=special",
      "+test=random",
      "+test=stale_beat"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/itu.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
