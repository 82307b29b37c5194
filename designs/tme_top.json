{
  "top": "tme_top",
  "files": [
    "rtl/tme_pkg.sv",
    "rtl/tme_apb_regs.sv",
    "rtl/tme_bank.sv",
    "rtl/tme_bank_key_compare.sv",
    "rtl/tme_bank_lookup.sv",
    "rtl/tme_bank_queue.sv",
    "rtl/tme_bank_return.sv",
    "rtl/tme_bank_rmw.sv",
    "rtl/tme_bank_signature.sv",
    "rtl/tme_bank_syndrome_decode.sv",
    "rtl/tme_bank_table.sv",
    "rtl/tme_cdc_handshake.sv",
    "rtl/tme_clock_gate.sv",
    "rtl/tme_delivery.sv",
    "rtl/tme_delivery_aligner.sv",
    "rtl/tme_delivery_engine.sv",
    "rtl/tme_delivery_notify.sv",
    "rtl/tme_delivery_queue.sv",
    "rtl/tme_delivery_staging.sv",
    "rtl/tme_secded_dec.sv",
    "rtl/tme_secded_enc.sv",
    "rtl/tme_sram_128x64.sv",
    "rtl/tme_sram_256x128.sv",
    "rtl/tme_sram_64x256.sv",
    "rtl/tme_sync_bit.sv",
    "rtl/tme_sync_reset.sv",
    "rtl/tme_top.sv",
    "rtl/tme_top_admission.sv",
    "rtl/tme_top_flush.sv",
    "rtl/tme_top_hash.sv",
    "rtl/tme_top_ingress.sv",
    "rtl/tme_top_lookup.sv",
    "rtl/tme_top_reset.sv",
    "rtl/tme_top_returns.sv",
    "rtl/tme_top_select.sv",
    "rtl/tme_top_status.sv",
    "rtl/tme_wildcard.sv",
    "rtl/tme_wildcard_match.sv",
    "rtl/tme_wildcard_queue.sv",
    "rtl/tme_wildcard_return.sv",
    "rtl/tme_wildcard_signature.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tme_tb",
    "files": [
      "tb/tme_tb_pkg.sv",
      "tb/tme_tb_if.sv",
      "tb/tme_tb_sink.sv",
      "tb/tme_tb_source.sv",
      "tb/tme_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=burst",
      "+test=ordering",
      "+test=overflow",
      "+test=ecc",
      "+test=payload",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=random +seed=1",
      "+test=counts"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/tme_ref_model.svh",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x128",
    "tme_bank",
    "tme_delivery"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/tme_top_func.sdc"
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
