{
  "top": "cwl_lane",
  "files": [
    "rtl/cwl_pkg.sv",
    "rtl/cwl_booth_encoder.sv",
    "rtl/cwl_booth_mac.sv",
    "rtl/cwl_clock_gate.sv",
    "rtl/cwl_compressor_3to2.sv",
    "rtl/cwl_compressor_4to2.sv",
    "rtl/cwl_horizontal_interp.sv",
    "rtl/cwl_lane.sv",
    "rtl/cwl_prefix_adder.sv",
    "rtl/cwl_regfile_64x64.sv",
    "rtl/cwl_reorder.sv",
    "rtl/cwl_row_sender.sv",
    "rtl/cwl_vertical_interp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/plan.rst",
  "model": "model/cwl_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_query_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "cwl_tb",
    "files": [
      "rtl/cwl_bank.sv",
      "rtl/cwl_fifo.sv",
      "rtl/cwl_fill_ingress.sv",
      "rtl/cwl_gather.sv",
      "rtl/cwl_query_ingress.sv",
      "rtl/cwl_query_unit.sv",
      "rtl/cwl_request_buffer.sv",
      "rtl/cwl_return_path.sv",
      "rtl/cwl_scheduler.sv",
      "rtl/cwl_scheduler_position.sv",
      "rtl/cwl_sram_256x128.sv",
      "rtl/cwl_sync.sv",
      "rtl/cwl_tap_extract.sv",
      "rtl/cwl_top.sv",
      "rtl/cwl_window_merge.sv",
      "tb/cwl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=pan",
      "+test=config",
      "+test=backpressure",
      "+test=fill_read",
      "+test=extreme",
      "+test=timing",
      "+test=reset_mid +then=scan_mid",
      "+test=reset_min",
      "+test=credits",
      "+test=random +seed=1"
    ],
    "instance": "dut.u_lane0"
  },
  "macros": [
    "fakeregfile_64x64"
  ],
  "flow": {
    "config": "flow/cwl_lane/config.mk",
    "sdc": [
      "constraints/cwl_lane.sdc"
    ]
  }
}
