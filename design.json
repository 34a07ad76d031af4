{
  "top": "wpe",
  "files": [
    "rtl/wpe_pkg.sv",
    "rtl/wpe.sv",
    "rtl/wpe_ahb_slave.sv",
    "rtl/wpe_aligner.sv",
    "rtl/wpe_best_select.sv",
    "rtl/wpe_clock_gate.sv",
    "rtl/wpe_context.sv",
    "rtl/wpe_csa.sv",
    "rtl/wpe_csa_tree.sv",
    "rtl/wpe_dispatch.sv",
    "rtl/wpe_divider.sv",
    "rtl/wpe_engine.sv",
    "rtl/wpe_engine_address.sv",
    "rtl/wpe_grant.sv",
    "rtl/wpe_limit_search.sv",
    "rtl/wpe_reg_crossing.sv",
    "rtl/wpe_regs.sv",
    "rtl/wpe_reset_sync.sv",
    "rtl/wpe_result_fifo.sv",
    "rtl/wpe_sad_tree.sv",
    "rtl/wpe_serial_mult.sv",
    "rtl/wpe_solver.sv",
    "rtl/wpe_sqrt.sv",
    "rtl/wpe_sram_256x128.sv",
    "rtl/wpe_sram_256x64.sv",
    "rtl/wpe_sram_64x256.sv",
    "rtl/wpe_stats.sv",
    "rtl/wpe_stats_hist.sv",
    "rtl/wpe_sync2.sv",
    "rtl/wpe_weight_mul.sv",
    "rtl/wpe_winbuf.sv",
    "rtl/wpe_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6734,
      "target_ns": 0.6734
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
      "sync": false
    }
  ],
  "bench": {
    "top": "wpe_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_64x256.v",
      "tb/models/ICGx2_ASAP7_75t_L.v",
      "tb/wpe_tb_pkg.sv",
      "tb/wpe_tb_ahb_master.sv",
      "tb/wpe_tb_monitor.sv",
      "tb/wpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=order",
      "+test=contexts",
      "+test=weights",
      "+test=backpressure",
      "+test=stats_small",
      "+test=stats_mid",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wpe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
