{
  "top": "lde_engine",
  "files": [
    "rtl/lde_pkg.sv",
    "rtl/lde_ahb_regs.sv",
    "rtl/lde_cdc.sv",
    "rtl/lde_clock_ctrl.sv",
    "rtl/lde_clock_gate.sv",
    "rtl/lde_clock_mux.sv",
    "rtl/lde_dot_array.sv",
    "rtl/lde_engine.sv",
    "rtl/lde_fill_dist.sv",
    "rtl/lde_lockup_latch.sv",
    "rtl/lde_out.sv",
    "rtl/lde_page_buf.sv",
    "rtl/lde_query_buf.sv",
    "rtl/lde_reset_ctrl.sv",
    "rtl/lde_ring_stop.sv",
    "rtl/lde_seq.sv",
    "rtl/lde_shard.sv",
    "rtl/lde_shard_ctrl.sv",
    "rtl/lde_softmax.sv",
    "rtl/lde_sram_256x128.sv",
    "rtl/lde_sync.sv",
    "rtl/lde_value_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "lde_engine_tb",
    "files": [
      "tb/lde_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stream384",
      "+test=flat",
      "+test=range",
      "+test=backpressure +seed=1",
      "+test=backpressure +case=stream383 +seed=2",
      "+test=resets +seed=1",
      "+test=orderbad",
      "+test=capture",
      "+test=abort",
      "+test=scan_shift",
      "+test=fill_rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lde_model.py",
  "macros": [
    "fakeram_256x128",
    "lde_shard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lde_engine/config.mk",
    "sdc": [
      "constraints/lde_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "head_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
