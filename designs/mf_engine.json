{
  "top": "mf_engine",
  "files": [
    "rtl/mf_bank_arbiter.sv",
    "rtl/mf_clock_gate.sv",
    "rtl/mf_compare.sv",
    "rtl/mf_crossbar.sv",
    "rtl/mf_engine.sv",
    "rtl/mf_fifo.sv",
    "rtl/mf_hash.sv",
    "rtl/mf_head_unit.sv",
    "rtl/mf_packer.sv",
    "rtl/mf_sram.sv",
    "rtl/mf_stager.sv",
    "rtl/mf_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mf_tb",
    "files": [
      "rtl/altmuhl_mf.sv",
      "rtl/mf_apb_regs.sv",
      "rtl/mf_cfg_cross.sv",
      "rtl/mf_distributor.sv",
      "rtl/mf_merger.sv",
      "rtl/mf_reset_sync.sv",
      "rtl/mf_skid.sv",
      "rtl/mf_status_cross.sv",
      "rtl/mf_sync.sv",
      "tb/mf_tb_protocol.sv",
      "tb/mf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=short_jobs",
      "+test=repeats",
      "+test=extremes",
      "+test=wrap",
      "+test=credit",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=conflict",
      "+test=disabled_and_cfg"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mfmodel.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/mf_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_steps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "H. Le and V. K. Prasanna, A Memory-Efficient and Modular Approach for Large-Scale String Pattern Matching",
      "Zstandard reference encoder, binary-tree match finder"
    ]
  }
}
