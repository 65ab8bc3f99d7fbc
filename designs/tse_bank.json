{
  "top": "tse_bank",
  "files": [
    "rtl/tse_pkg.sv",
    "rtl/tse_clock_gate.sv",
    "rtl/tse_sram_256x128.sv",
    "rtl/tse_bank_input.sv",
    "rtl/tse_bank_queue.sv",
    "rtl/tse_bank_arbiter.sv",
    "rtl/tse_bank_hash.sv",
    "rtl/tse_bank_store.sv",
    "rtl/tse_bank_match.sv",
    "rtl/tse_bank.sv"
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
    "top": "tse_bank_tb",
    "files": [
      "tb/tse_bank_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=bypass",
      "+test=full_rate",
      "+test=arbitration",
      "+test=writes +sram_flip=g_key[1].u_key_sram.u_macro,210,6,0",
      "+test=relocation",
      "+test=serialize",
      "+test=load",
      "+test=clear +sram_flip=u_meta_sram.u_macro,90,12,4",
      "+test=stash +sram_flip=u_meta_sram.u_macro,140,29,4",
      "+test=reset",
      "+test=random",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tse_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank.mk",
    "sdc": [
      "constraints/tse_bank.func.sdc"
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
