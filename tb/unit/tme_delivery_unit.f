rtl/tme_pkg.sv
rtl/tme_sram_64x256.sv
models/fakeram7_64x256.v
models/asap7_clock_gates.v
rtl/tme_clock_gate.sv
rtl/tme_delivery_staging.sv
rtl/tme_delivery_queue.sv
rtl/tme_delivery_engine.sv
rtl/tme_delivery_aligner.sv
rtl/tme_delivery_notify.sv
rtl/tme_delivery.sv
tb/unit/tme_delivery_unit_tb.sv
