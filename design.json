{
  "top": "tse_top",
  "files": [
    "rtl/tse_pkg.sv",
    "rtl/tse_store_pkg.sv",
    "rtl/tse_command_pkg.sv",
    "rtl/tse_clock_gate.sv",
    "rtl/tse_sram_256x128.sv",
    "rtl/tse_bank_input.sv",
    "rtl/tse_bank_queue.sv",
    "rtl/tse_bank_arbiter.sv",
    "rtl/tse_bank_hash.sv",
    "rtl/tse_bank_store.sv",
    "rtl/tse_bank_match.sv",
    "rtl/tse_bank.sv",
    "rtl/tse_axis_in.sv",
    "rtl/tse_tokenizer.sv",
    "rtl/tse_hash.sv",
    "rtl/tse_config.sv",
    "rtl/tse_issue.sv",
    "rtl/tse_result_store.sv",
    "rtl/tse_reorder.sv",
    "rtl/tse_sequencer.sv",
    "rtl/tse_axis_out.sv",
    "rtl/tse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tse_top_tb",
    "files": [
      "tb/tse_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=capacity",
      "+test=records",
      "+test=postings",
      "+test=barrier +sram_flip=u_bank1.u_store.u_meta_sram.u_macro,107,20,5",
      "+test=wrap",
      "+test=tokens",
      "+test=backpressure",
      "+test=reset",
      "+test=reload",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tse_model.py",
  "macros": [
    "fakeram_256x128",
    "tse_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/tse_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_workload_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
