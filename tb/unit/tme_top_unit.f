models/fakeram7_64x256.v
models/fakeram_256x128.v
models/fakeram7_128x64.v
models/asap7_clock_gates.v
rtl/tme_pkg.sv
rtl/tme_apb_regs.sv
rtl/tme_bank.sv
rtl/tme_bank_key_compare.sv
rtl/tme_bank_lookup.sv
rtl/tme_bank_queue.sv
rtl/tme_bank_return.sv
rtl/tme_bank_rmw.sv
rtl/tme_bank_signature.sv
rtl/tme_bank_syndrome_decode.sv
rtl/tme_bank_table.sv
rtl/tme_cdc_handshake.sv
rtl/tme_clock_gate.sv
rtl/tme_delivery.sv
rtl/tme_delivery_aligner.sv
rtl/tme_delivery_engine.sv
rtl/tme_delivery_notify.sv
rtl/tme_delivery_queue.sv
rtl/tme_delivery_staging.sv
rtl/tme_secded_dec.sv
rtl/tme_secded_enc.sv
rtl/tme_sram_128x64.sv
rtl/tme_sram_256x128.sv
rtl/tme_sram_64x256.sv
rtl/tme_sync_bit.sv
rtl/tme_sync_reset.sv
rtl/tme_top.sv
rtl/tme_top_admission.sv
rtl/tme_top_flush.sv
rtl/tme_top_hash.sv
rtl/tme_top_ingress.sv
rtl/tme_top_lookup.sv
rtl/tme_top_reset.sv
rtl/tme_top_returns.sv
rtl/tme_top_select.sv
rtl/tme_top_status.sv
rtl/tme_wildcard.sv
rtl/tme_wildcard_match.sv
rtl/tme_wildcard_queue.sv
rtl/tme_wildcard_return.sv
rtl/tme_wildcard_signature.sv
tb/unit/tme_top_unit_tb.sv
