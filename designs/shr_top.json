{
  "top": "shr_top",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/rf_128x64.sv",
    "rtl/rf_32x46.sv",
    "rtl/cg_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/lane_classify.sv",
    "rtl/lane_depth.sv",
    "rtl/lane_emit.sv",
    "rtl/lane_fields.sv",
    "rtl/lane_ingress.sv",
    "rtl/lane_lookup.sv",
    "rtl/lane_queue.sv",
    "rtl/lane_stack.sv",
    "rtl/lane_string.sv",
    "rtl/bank_append.sv",
    "rtl/bank_drain.sv",
    "rtl/bank_ingress.sv",
    "rtl/shr_lane.sv",
    "rtl/reset_pipe.sv",
    "rtl/gated_fifo.sv",
    "rtl/west_bay.sv",
    "rtl/xbar_input_fifo.sv",
    "rtl/xbar_arbiter.sv",
    "rtl/xbar.sv",
    "rtl/east_bay.sv",
    "rtl/ahb_regs.sv",
    "rtl/cmd_bridge.sv",
    "rtl/status_bridge.sv",
    "rtl/shr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "shr_tb",
    "files": [
      "tb/shr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=parse",
      "+test=backpressure",
      "+test=schema",
      "+test=reset",
      "+test=rate",
      "+test=registers",
      "+test=registers_live",
      "+test=latency"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/shr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "shr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/shr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tokens_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
