{
  "top": "tme_delivery",
  "files": [
    "rtl/tme_pkg.sv",
    "rtl/tme_clock_gate.sv",
    "rtl/tme_delivery.sv",
    "rtl/tme_delivery_aligner.sv",
    "rtl/tme_delivery_engine.sv",
    "rtl/tme_delivery_notify.sv",
    "rtl/tme_delivery_queue.sv",
    "rtl/tme_delivery_staging.sv",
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
    "top": "tme_delivery_tb",
    "files": [
      "tb/delivery/tme_delivery_model.sv",
      "tb/delivery/tme_delivery_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=matched",
      "+test=ring",
      "+test=length",
      "+test=order",
      "+test=staging",
      "+test=config",
      "+test=reset +verilator+rand+reset+2",
      "+test=pointer",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/tme_ref_model.svh",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/tme_delivery_func.sdc"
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
