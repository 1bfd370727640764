{
  "top": "mcp",
  "files": [
    "rtl/mcp_pkg.sv",
    "rtl/mcp_byte_order.sv",
    "rtl/mcp_clock_buffer.sv",
    "rtl/mcp_clock_gate.sv",
    "rtl/mcp_clock_mux.sv",
    "rtl/mcp_clock_root.sv",
    "rtl/mcp_context_ram.sv",
    "rtl/mcp_delineator.sv",
    "rtl/mcp_delineator_crc.sv",
    "rtl/mcp_delineator_destuff.sv",
    "rtl/mcp_delineator_record.sv",
    "rtl/mcp_delineator_segment.sv",
    "rtl/mcp_descriptor_ram.sv",
    "rtl/mcp_deskew.sv",
    "rtl/mcp_deskew_align.sv",
    "rtl/mcp_deskew_ram.sv",
    "rtl/mcp_deskew_write.sv",
    "rtl/mcp_engine_feed.sv",
    "rtl/mcp_frame_ram.sv",
    "rtl/mcp_mgmt_config.sv",
    "rtl/mcp_mgmt_counters.sv",
    "rtl/mcp_mgmt_egress.sv",
    "rtl/mcp_mgmt_ingress.sv",
    "rtl/mcp_mgmt_port.sv",
    "rtl/mcp_order_emit.sv",
    "rtl/mcp_queue_arbiter.sv",
    "rtl/mcp_queue_free_pages.sv",
    "rtl/mcp_queue_input.sv",
    "rtl/mcp_queue_manager.sv",
    "rtl/mcp_reset.sv",
    "rtl/mcp_tap_instance.sv",
    "rtl/mcp_tap_select.sv",
    "rtl/mcp.sv",
    "rtl/macros/fakeram7_256x32.sv",
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_1g",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mcp_tb",
    "files": [
      "tb/mcp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=divsync",
      "+test=reset_rst",
      "+test=reset_ingress",
      "+test=reset_align",
      "+test=reset_frame",
      "+test=dual_tap",
      "+test=backlog",
      "+test=errors",
      "+test=backpressure",
      "+test=config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mcp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcp/setup.tcl",
    "sdc": [
      "constraints/mcp_func.sdc",
      "constraints/mcp_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}