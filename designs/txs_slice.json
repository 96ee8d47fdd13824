{
  "top": "txs_slice",
  "files": [
    "rtl/txs_clock_gate.sv",
    "rtl/txs_sync.sv",
    "rtl/txs_reset_sync.sv",
    "rtl/txs_sram_256x128.sv",
    "rtl/txs_sram_256x32.sv",
    "rtl/txs_sram_64x256.sv",
    "rtl/txs_intake.sv",
    "rtl/txs_qp_state.sv",
    "rtl/txs_picker.sv",
    "rtl/txs_sched_pipe.sv",
    "rtl/txs_csr.sv",
    "rtl/txs_fetch.sv",
    "rtl/txs_staging.sv",
    "rtl/txs_hdr_gen.sv",
    "rtl/txs_aligner.sv",
    "rtl/txs_icrc.sv",
    "rtl/txs_egress.sv",
    "rtl/txs_mbist.sv",
    "rtl/txs_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "txs_slice_tb",
    "files": [
      "model/txs_model_pkg.sv",
      "tb/txs_bench_pkg.sv",
      "tb/txs_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=ready",
      "+test=offsets",
      "+test=burst",
      "+test=maintenance",
      "+test=throttle",
      "+test=config",
      "+test=doorbell",
      "+test=reset",
      "+test=mbist",
      "+test=sched"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txs_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txs_slice.cfg.tcl",
    "sdc": [
      "constraints/txs_slice_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
