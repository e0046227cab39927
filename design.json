{
  "top": "wdu",
  "files": [
    "rtl/wdu_pkg.sv",
    "rtl/wdu_sync.sv",
    "rtl/wdu_clock_gate.sv",
    "rtl/wdu_sram.sv",
    "rtl/wdu_ring_node.sv",
    "rtl/wdu_ring_bridge.sv",
    "rtl/wdu_intake.sv",
    "rtl/wdu_width_select.sv",
    "rtl/wdu_allocator.sv",
    "rtl/wdu_wave_queue.sv",
    "rtl/wdu_free_list.sv",
    "rtl/wdu_staging.sv",
    "rtl/wdu_issue.sv",
    "rtl/wdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wdu_tb",
    "files": [
      "model/fakeregfile_128x64.sv",
      "tb/wdu_model.sv",
      "tb/wdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=width",
      "+test=idle",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=short_reset",
      "+test=thresholds",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=mode3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/wdu_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wdu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
