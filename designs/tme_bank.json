{
  "top": "tme_bank",
  "files": [
    "rtl/tme_pkg.sv",
    "rtl/tme_clock_gate.sv",
    "rtl/tme_bank.sv",
    "rtl/tme_bank_key_compare.sv",
    "rtl/tme_bank_lookup.sv",
    "rtl/tme_bank_queue.sv",
    "rtl/tme_bank_return.sv",
    "rtl/tme_bank_rmw.sv",
    "rtl/tme_bank_signature.sv",
    "rtl/tme_bank_syndrome_decode.sv",
    "rtl/tme_bank_table.sv",
    "rtl/tme_secded_dec.sv",
    "rtl/tme_secded_enc.sv",
    "rtl/tme_sram_256x128.sv",
    "rtl/tme_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tme_bank_tb",
    "files": [
      "tb/bank/tme_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lookup +seed=2",
      "+test=insert +seed=3",
      "+test=ecc +seed=4",
      "+test=flush +seed=5",
      "+test=two_sets +seed=6",
      "+test=three_sets +seed=7",
      "+test=random +seed=8",
      "+test=reset +seed=9 +verilator+rand+reset+2",
      "+test=random +seed=10",
      "+test=counts +seed=11",
      "+test=hot_sets +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/tme_ref_model.svh",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_tme_bank.tcl",
    "sdc": [
      "constraints/tme_bank_func.sdc"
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
