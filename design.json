{
  "top": "tdu_top",
  "files": [
    "rtl/tdu_pkg.sv",
    "rtl/tdu_lane_header_pkg.sv",
    "rtl/tdu_ahb_slave.sv",
    "rtl/tdu_capture_out.sv",
    "rtl/tdu_cfg_master.sv",
    "rtl/tdu_clock_gate.sv",
    "rtl/tdu_core_regs.sv",
    "rtl/tdu_counter.sv",
    "rtl/tdu_lane.sv",
    "rtl/tdu_lane_align.sv",
    "rtl/tdu_lane_decode.sv",
    "rtl/tdu_lane_front.sv",
    "rtl/tdu_lane_input.sv",
    "rtl/tdu_lane_output.sv",
    "rtl/tdu_lane_parse.sv",
    "rtl/tdu_lane_record.sv",
    "rtl/tdu_merge.sv",
    "rtl/tdu_merge_fifo.sv",
    "rtl/tdu_merge_order.sv",
    "rtl/tdu_merge_output.sv",
    "rtl/tdu_merge_regs.sv",
    "rtl/tdu_regfile_128x64.sv",
    "rtl/tdu_reset_sync.sv",
    "rtl/tdu_return_stack.sv",
    "rtl/tdu_spec_window.sv",
    "rtl/tdu_sram_128x64.sv",
    "rtl/tdu_sram_256x64.sv",
    "rtl/tdu_sync.sv",
    "rtl/tdu_top.sv",
    "rtl/tdu_trace_in.sv",
    "rtl/tdu_vector_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdu_tb",
    "files": [
      "tb/tdu_tb_trace.sv",
      "tb/tdu_tb_capture.sv",
      "tb/tdu_tb_ahb.sv",
      "tb/tdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=returns",
      "+test=staggered",
      "+test=specfull",
      "+test=cancel",
      "+test=idle",
      "+test=restart",
      "+test=hold",
      "+test=vectors +next=latency",
      "+test=resets",
      "+test=registers",
      "+test=slotmap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "tdu_lane",
    "tdu_merge"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdu_top/config.mk",
    "sdc": [
      "constraints/tdu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}