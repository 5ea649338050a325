{
  "top": "ohp_port",
  "files": [
    "rtl/cdc_sync.v",
    "rtl/rst_sync.v",
    "rtl/clk_gate.v",
    "rtl/ig_level.v",
    "rtl/ig_sink.v",
    "rtl/ig_action.v",
    "rtl/eg_level.v",
    "rtl/eg_source.v",
    "rtl/pm_queue.v",
    "rtl/reg_access.v",
    "rtl/ohp_port.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "rx_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tx_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rx_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "redshank_ohp_tb",
    "files": [
      "rtl/clk_mux.v",
      "rtl/sink_ctx_ram.v",
      "rtl/src_ctx_ram.v",
      "rtl/bwd_tbl_ram.v",
      "rtl/pm_bank_ram.v",
      "rtl/reg_if.v",
      "rtl/reg_xing.v",
      "rtl/pm_slice.v",
      "rtl/alarm_summary.v",
      "rtl/redshank_ohp.v",
      "tb/ohp_ref_pkg.sv",
      "tb/ohp_bench_pkg.sv",
      "tb/redshank_ohp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=rx_reset",
      "+test=tx_reset +bwt_window_ps=900",
      "+test=reg_reset",
      "+test=registers",
      "+test=context_loop",
      "+test=source_write",
      "+test=backward_collision",
      "+test=pm_burst",
      "+test=pm_second",
      "+test=pm_epoch",
      "+test=port_zero"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ohp_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ohp_port/setup.tcl",
    "sdc": ["constraints/ohp_port.func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
