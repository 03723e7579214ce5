{
  "top": "ime",
  "files": [
    "rtl/sram_128x64.v",
    "rtl/sram_64x256.v",
    "rtl/sram_256x64.v",
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/cost_column.v",
    "rtl/cost_array.v",
    "rtl/cost_select.v",
    "rtl/window_buffer.v",
    "rtl/current_buffer.v",
    "rtl/divider.v",
    "rtl/stats_estimator.v",
    "rtl/search_control.v",
    "rtl/result_queue.v",
    "rtl/crossing_slice.v",
    "rtl/crossing_entry.v",
    "rtl/stream_port.v",
    "rtl/axi_regs.v",
    "rtl/ime.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ime_tb",
    "files": [
      "tb/ime_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=two_rows",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=lambda",
      "+test=fade",
      "+test=pan_fade",
      "+test=gain_clamp",
      "+test=long_row",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ime_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Memory Architecture for Data-Intensive Image Processing",
      "Speed-Area Optimized FPGA Implementation of Full Search Block Matching"
    ]
  }
}
