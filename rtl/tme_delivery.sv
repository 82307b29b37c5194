module tme_delivery
  import tme_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       scan_en,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out,

  input  logic                       pay_valid,
  input  logic                       pay_last,
  input  logic [FLIT_WIDTH-1:0]      pay_data,
  output logic                       pay_ready,

  output logic                       hwr_valid,
  output logic                       hwr_last,
  output logic [FLIT_WIDTH-1:0]      hwr_data,
  output logic [HOST_ADDR_WIDTH-1:0] hwr_addr,
  output logic [FLIT_BYTES-1:0]      hwr_strb,
  input  logic                       hwr_ready,

  output logic                       cpl_valid,
  output logic [CPL_WIDTH-1:0]       cpl_data,
  input  logic                       cpl_ready,

  output logic                       unx_valid,
  output logic [UNX_WIDTH-1:0]       unx_data,
  input  logic                       unx_ready,

  input  logic                       dlv_valid,
  input  logic [1:0]                 dlv_kind,
  input  logic [KEY_WIDTH-1:0]       dlv_key,
  input  logic [LENGTH_WIDTH-1:0]    dlv_length,
  input  logic [MSG_ID_WIDTH-1:0]    dlv_msg_id,
  input  logic [DESC_WIDTH-1:0]      dlv_desc,
  input  logic [3:0]                 dlv_status,
  input  logic                       dlv_flush,
  output logic                       dlv_credit,

  input  logic                       cfg_ring_enable,
  input  logic [63:0]                cfg_ring_base,
  input  logic [4:0]                 cfg_ring_size_log2,
  input  logic [31:0]                cfg_ring_rdptr,
  input  logic                       cfg_valid,

  output logic [31:0]                sts_ring_wrptr,
  output logic                       sts_discard,
  output logic                       sts_length_error
);

  logic                    reset;

  logic                    config_valid;
  logic                    config_enable;
  logic [57:0]             config_base_line;
  logic [4:0]              config_size_log2;
  logic [31:0]             ring_read_pointer;

  logic                    ring_enable;
  logic [57:0]             ring_base_line;
  logic [4:0]              ring_size_log2;
  logic [31:0]             ring_mask;
  logic                    ring_held;
  logic                    ring_change;
  logic                    ring_clk;

  logic                    flit_valid;
  logic                    flit_last;
  logic [FLIT_WIDTH-1:0]   flit_data;
  logic                    flit_take;

  logic                    verdict_valid;
  logic [1:0]              verdict_kind;
  logic [MSG_ID_WIDTH-1:0] verdict_msg_id;
  logic [LENGTH_WIDTH-1:0] verdict_length;
  logic [LENGTH_WIDTH-1:0] verdict_delivered;
  logic                    verdict_truncated;
  logic [63:0]             verdict_address;
  logic [31:0]             verdict_cookie;
  logic [KEY_WIDTH-1:0]    verdict_key;
  logic                    verdict_flush;
  logic [SEQ_WIDTH-1:0]    verdict_sequence;
  logic                    verdict_ring_accept;
  logic [31:0]             verdict_ring_offset;
  logic [3:0]              verdict_status;
  logic                    verdict_take;

  logic                    beat_ready;
  logic                    beat_valid;
  logic [5:0]              beat_offset;
  logic [FLIT_BYTES-1:0]   beat_strobe;
  logic [57:0]             beat_line;
  logic                    beat_last;

  logic                    record_ready;
  logic                    record_valid;
  logic                    record_unexpected;
  logic                    record_write;
  logic [18:0]             record_lines;
  logic [124:0]            record_data;

  // local reset register
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // configuration registers
  always_ff @(posedge clk) begin
    config_valid <= cfg_valid;
    config_enable <= cfg_ring_enable;
    config_base_line <= cfg_ring_base[63:6];
    config_size_log2 <= cfg_ring_size_log2;
    ring_read_pointer <= cfg_ring_rdptr;
  end

  // ring copy used for reservation and ring writes
  // it follows the configuration only while no message holds reserved ring lines, so every message is
  // written with the base and size it was reserved under; a ring verdict waits while the two differ
  assign ring_change = config_valid & ({config_enable, config_base_line, config_size_log2}
                                       != {ring_enable, ring_base_line, ring_size_log2});

  tme_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (~ring_held),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring_enable <= config_enable;
    ring_base_line <= config_base_line;
    ring_size_log2 <= config_size_log2;
    for (int i = 0; i < 32; i++) begin
      ring_mask[i] <= i < int'(config_size_log2);
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  tme_delivery_staging u_staging (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .pay_valid  (pay_valid),
    .pay_last   (pay_last),
    .pay_data   (pay_data),
    .pay_ready  (pay_ready),
    .cfg_valid  (cfg_valid),
    .head_valid (flit_valid),
    .head_last  (flit_last),
    .head_data  (flit_data),
    .head_take  (flit_take)
  );

  tme_delivery_queue u_queue (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .dlv_valid         (dlv_valid),
    .dlv_kind          (dlv_kind),
    .dlv_key           (dlv_key),
    .dlv_length        (dlv_length),
    .dlv_msg_id        (dlv_msg_id),
    .dlv_desc          (dlv_desc),
    .dlv_status        (dlv_status),
    .dlv_flush         (dlv_flush),
    .dlv_credit        (dlv_credit),
    .ring_enable       (ring_enable & config_valid),
    .ring_change       (ring_change),
    .ring_mask         (ring_mask),
    .ring_size_log2    (ring_size_log2),
    .ring_read_pointer (ring_read_pointer),
    .status_discard    (sts_discard),
    .head_valid        (verdict_valid),
    .head_kind         (verdict_kind),
    .head_msg_id       (verdict_msg_id),
    .head_length       (verdict_length),
    .head_delivered    (verdict_delivered),
    .head_truncated    (verdict_truncated),
    .head_address      (verdict_address),
    .head_cookie       (verdict_cookie),
    .head_key          (verdict_key),
    .head_flush        (verdict_flush),
    .head_sequence     (verdict_sequence),
    .head_ring_accept  (verdict_ring_accept),
    .head_ring_offset  (verdict_ring_offset),
    .head_status       (verdict_status),
    .head_take         (verdict_take)
  );

  tme_delivery_engine u_engine (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .verdict_valid       (verdict_valid),
    .verdict_kind        (verdict_kind),
    .verdict_msg_id      (verdict_msg_id),
    .verdict_length      (verdict_length),
    .verdict_delivered   (verdict_delivered),
    .verdict_truncated   (verdict_truncated),
    .verdict_address     (verdict_address),
    .verdict_cookie      (verdict_cookie),
    .verdict_key         (verdict_key),
    .verdict_flush       (verdict_flush),
    .verdict_sequence    (verdict_sequence),
    .verdict_ring_accept (verdict_ring_accept),
    .verdict_ring_offset (verdict_ring_offset),
    .verdict_status      (verdict_status),
    .verdict_take        (verdict_take),
    .flit_valid          (flit_valid),
    .flit_last           (flit_last),
    .flit_take           (flit_take),
    .ring_base_line      (ring_base_line),
    .ring_mask           (ring_mask),
    .ring_held           (ring_held),
    .beat_ready          (beat_ready),
    .beat_valid          (beat_valid),
    .beat_offset         (beat_offset),
    .beat_strobe         (beat_strobe),
    .beat_line           (beat_line),
    .beat_last           (beat_last),
    .record_ready        (record_ready),
    .record_valid        (record_valid),
    .record_unexpected   (record_unexpected),
    .record_write        (record_write),
    .record_lines        (record_lines),
    .record_data         (record_data),
    .status_length_error (sts_length_error)
  );

  tme_delivery_aligner u_aligner (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .flit_data   (flit_data),
    .beat_valid  (beat_valid),
    .beat_offset (beat_offset),
    .beat_strobe (beat_strobe),
    .beat_line   (beat_line),
    .beat_last   (beat_last),
    .beat_ready  (beat_ready),
    .hwr_valid   (hwr_valid),
    .hwr_last    (hwr_last),
    .hwr_data    (hwr_data),
    .hwr_addr    (hwr_addr),
    .hwr_strb    (hwr_strb),
    .hwr_ready   (hwr_ready)
  );

  tme_delivery_notify u_notify (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .record_valid      (record_valid),
    .record_unexpected (record_unexpected),
    .record_write      (record_write),
    .record_lines      (record_lines),
    .record_data       (record_data),
    .record_ready      (record_ready),
    .hwr_valid         (hwr_valid),
    .hwr_last          (hwr_last),
    .hwr_ready         (hwr_ready),
    .cpl_valid         (cpl_valid),
    .cpl_data          (cpl_data),
    .cpl_ready         (cpl_ready),
    .unx_valid         (unx_valid),
    .unx_data          (unx_data),
    .unx_ready         (unx_ready),
    .sts_ring_wrptr    (sts_ring_wrptr)
  );

endmodule
