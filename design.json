{
  "top": "cpr",
  "files": [
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sram.sv",
    "rtl/cpr_relay.sv",
    "rtl/cpr_ingress.sv",
    "rtl/cpr_pbuf.sv",
    "rtl/cpr_mask.sv",
    "rtl/cpr_blend.sv",
    "rtl/cpr_fwd.sv",
    "rtl/cpr_dequant.sv",
    "rtl/cpr_itx_1d.sv",
    "rtl/cpr_itx_row.sv",
    "rtl/cpr_itx_col.sv",
    "rtl/cpr_recon.sv",
    "rtl/cpr.sv"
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
    "top": "cpr_tb",
    "files": [
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sizes",
      "+test=b2b8",
      "+test=alternating",
      "+test=config",
      "+test=source",
      "+test=extremes",
      "+test=backpressure +seed=1",
      "+test=reset",
      "+test=withhold",
      "+test=drain"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/cpr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block64_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AV1 Bitstream and Decoding Process Specification"
    ]
  }
}
