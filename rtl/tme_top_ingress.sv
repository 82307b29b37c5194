module tme_top_ingress
  import tme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    port_presetn,

  input  logic                    post_valid,
  input  logic [POST_WIDTH-1:0]   post_data,
  output logic                    post_ready,
  input  logic                    hdr_valid,
  input  logic [HDR_WIDTH-1:0]    hdr_data,
  output logic                    hdr_ready,

  input  logic                    post_allowed,
  input  logic                    hdr_allowed,
  output logic                    post_open,
  output logic                    hdr_open,

  output logic                    post_stage_valid,
  output logic [KEY_WIDTH-1:0]    post_stage_key,
  output logic                    post_stage_src_any,
  output logic                    post_stage_tag_any,
  output logic [DESC_WIDTH-1:0]   post_stage_desc,
  output logic [SEQ_WIDTH-1:0]    post_stage_seq,
  output logic [7:0]              post_stage_crc,
  output logic                    hdr_stage_valid,
  output logic [KEY_WIDTH-1:0]    hdr_stage_key,
  output logic [LENGTH_WIDTH-1:0] hdr_stage_length,
  output logic [MSG_ID_WIDTH-1:0] hdr_stage_msg_id,
  output logic [7:0]              hdr_stage_crc,

  output logic [SEQ_WIDTH-1:0]    now_seq
);

  logic post_ready_q;
  logic hdr_ready_q;
  logic post_accept;
  logic hdr_accept;

  localparam int PARTS = 8;
  localparam int PART_WIDTH = KEY_WIDTH / PARTS;

  logic [PARTS-1:0][7:0] post_crc_part;
  logic [PARTS-1:0][7:0] hdr_crc_part;
  logic [PARTS-1:0][7:0] post_stage_crc_part;
  logic [PARTS-1:0][7:0] hdr_stage_crc_part;

  // readies fall as soon as either raw reset is asserted
  assign post_ready = post_ready_q & port_rst_n & port_presetn;
  assign hdr_ready = hdr_ready_q & port_rst_n & port_presetn;

  assign post_accept = post_valid & post_ready;
  assign hdr_accept = hdr_valid & hdr_ready;

  assign post_open = post_ready_q;
  assign hdr_open = hdr_ready_q;

  // registered readies, postings at most every other cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_ready_q <= 1'b0;
      hdr_ready_q <= 1'b0;
    end else begin
      post_ready_q <= post_allowed & ~post_accept;
      hdr_ready_q <= hdr_allowed;
    end
  end

  // sequence counter; it steps one cycle after the accept, which is early enough because
  // postings are at least two cycles apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_seq <= '0;
    end else if (post_stage_valid) begin
      now_seq <= now_seq + 1'b1;
    end
  end

  // the crc is linear, so each eighth of the key is hashed before the register and the
  // parts are added after it, to split the hash between two cycles
  for (genvar part = 0; part < PARTS; part++) begin : g_hash
    tme_top_hash u_post_hash (
      .key (KEY_WIDTH'(post_data[part*PART_WIDTH +: PART_WIDTH]) << (part * PART_WIDTH)),
      .crc (post_crc_part[part])
    );

    tme_top_hash u_hdr_hash (
      .key (KEY_WIDTH'(hdr_data[part*PART_WIDTH +: PART_WIDTH]) << (part * PART_WIDTH)),
      .crc (hdr_crc_part[part])
    );
  end

  always_comb begin
    post_stage_crc = '0;
    hdr_stage_crc = '0;
    for (int part = 0; part < PARTS; part++) begin
      post_stage_crc = post_stage_crc ^ post_stage_crc_part[part];
      hdr_stage_crc = hdr_stage_crc ^ hdr_stage_crc_part[part];
    end
  end

  // posting register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_stage_valid <= 1'b0;
    end else begin
      post_stage_valid <= post_accept;
    end
  end

  // data registers follow the registered ready, so the input valid drives only the valid bits
  always_ff @(posedge clk) begin
    if (post_ready_q) begin
      post_stage_crc_part <= post_crc_part;
      post_stage_key <= post_data[KEY_WIDTH-1:0];
      post_stage_src_any <= post_data[POST_SRC_ANY];
      post_stage_tag_any <= post_data[POST_TAG_ANY];
      post_stage_desc <= post_data[POST_DESC_LSB +: DESC_WIDTH];
      post_stage_seq <= now_seq;
    end
  end

  // header register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_stage_valid <= 1'b0;
    end else begin
      hdr_stage_valid <= hdr_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_ready_q) begin
      hdr_stage_crc_part <= hdr_crc_part;
      hdr_stage_key <= hdr_data[KEY_WIDTH-1:0];
      hdr_stage_length <= hdr_data[HDR_LENGTH_LSB +: LENGTH_WIDTH];
      hdr_stage_msg_id <= hdr_data[HDR_MSG_ID_LSB +: MSG_ID_WIDTH];
    end
  end

endmodule
