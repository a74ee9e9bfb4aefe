{
  "top": "lde_shard",
  "files": [
    "rtl/lde_pkg.sv",
    "rtl/lde_clock_gate.sv",
    "rtl/lde_dot_array.sv",
    "rtl/lde_page_buf.sv",
    "rtl/lde_query_buf.sv",
    "rtl/lde_ring_stop.sv",
    "rtl/lde_shard.sv",
    "rtl/lde_shard_ctrl.sv",
    "rtl/lde_sram_256x128.sv",
    "rtl/lde_value_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lde_engine_tb",
    "files": [
      "rtl/lde_ahb_regs.sv",
      "rtl/lde_cdc.sv",
      "rtl/lde_clock_ctrl.sv",
      "rtl/lde_clock_gate.sv",
      "rtl/lde_clock_mux.sv",
      "rtl/lde_engine.sv",
      "rtl/lde_fill_dist.sv",
      "rtl/lde_lockup_latch.sv",
      "rtl/lde_out.sv",
      "rtl/lde_reset_ctrl.sv",
      "rtl/lde_seq.sv",
      "rtl/lde_softmax.sv",
      "rtl/lde_sync.sv",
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
      "+test=backpressure +case=stream384 +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=resets +seed=4",
      "+test=orderbad"
    ],
    "instance": "dut.u_shard0"
  },
  "spec": "doc/specification.rst",
  "model": "model/lde_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lde_shard/config.mk",
    "sdc": [
      "constraints/lde_shard.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
