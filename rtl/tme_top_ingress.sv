module tme_top_ingress
  import tme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,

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
  output logic                    post_open_next,

  output logic                    post_stage_valid,
  output logic [KEY_WIDTH-1:0]    post_stage_key,
  output logic                    post_stage_src_any,
  output logic                    post_stage_tag_any,
  output logic [DESC_WIDTH-1:0]   post_stage_desc,
  output logic [SEQ_WIDTH-1:0]    post_stage_seq,
  output logic [7:0]              post_stage_crc,
  output logic                    post_stage_wild,
  output logic [SET_WIDTH-1:0]    post_stage_wild_set,
  output logic [UNX_COUNT_WIDTH-1:0] post_stage_unx_count,
  output logic                    hdr_stage_valid,
  output logic [KEY_WIDTH-1:0]    hdr_stage_key,
  output logic [LENGTH_WIDTH-1:0] hdr_stage_length,
  output logic [MSG_ID_WIDTH-1:0] hdr_stage_msg_id,
  output logic [7:0]              hdr_stage_crc,
  output logic [SET_WIDTH-1:0]    hdr_stage_wild_set,

  output logic [SEQ_WIDTH-1:0]    now_seq
);

  // wildcard set, a fold of the context
  function automatic logic [SET_WIDTH-1:0] wild_set(input logic [CONTEXT_WIDTH-1:0] context_field);
    return context_field[15:10] ^ context_field[9:4] ^ {context_field[3:0], 2'b00};
  endfunction

  logic       post_ready_q;
  logic       hdr_ready_q;
  logic       post_allowed_q;
  logic       post_accept;
  logic       hdr_accept;
  logic [7:0] hdr_crc;

  // the ready and the accept of a port take the same register, so the neighbour and the port
  // register agree at every edge; an apb reset closes the readies through cfg_valid, never through
  // a gate. The raw core reset drops the readies at once, since it clears the port registers anyway
  assign post_ready = post_ready_q & port_rst_n;
  assign hdr_ready = hdr_ready_q & port_rst_n;

  assign post_accept = post_valid & post_ready_q;
  assign hdr_accept = hdr_valid & hdr_ready_q;

  assign post_open = post_ready_q;
  assign hdr_open = hdr_ready_q;
  assign post_open_next = post_allowed_q;

  // registered readies, postings at most every other cycle; the posting conditions are registered
  // where they are formed, so the ready register at the port has one gate in front, and every
  // count that admits a posting allows for one more in the cycle after
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_allowed_q <= 1'b0;
      post_ready_q <= 1'b0;
      hdr_ready_q <= 1'b0;
    end else begin
      post_allowed_q <= post_allowed;
      post_ready_q <= post_allowed_q & ~post_accept;
      hdr_ready_q <= hdr_allowed;
    end
  end

  // sequence counter; it steps at the end of the cycle in which the posting is in its port
  // register, so there it still holds the posting's own number, and the next posting, two cycles
  // later at the earliest, finds it stepped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_seq <= '0;
    end else if (post_stage_valid) begin
      now_seq <= now_seq + 1'b1;
    end
  end

  assign post_stage_seq = now_seq;

  // header hash ahead of its port register; the lookup sits far from the header pins, so the
  // cycle after the register carries only the wire and the set-state select
  tme_top_hash u_hdr_hash (
    .key (hdr_data[KEY_WIDTH-1:0]),
    .crc (hdr_crc)
  );

  // port registers; the data are taken in every cycle and qualified by the valid bits, and only
  // the header hash, the wildcard bits and the context fold are formed ahead of them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_stage_valid <= 1'b0;
      hdr_stage_valid <= 1'b0;
    end else begin
      post_stage_valid <= post_accept;
      hdr_stage_valid <= hdr_accept;
    end
  end

  always_ff @(posedge clk) begin
    post_stage_key <= post_data[KEY_WIDTH-1:0];
    post_stage_src_any <= post_data[POST_SRC_ANY];
    post_stage_tag_any <= post_data[POST_TAG_ANY];
    post_stage_wild <= post_data[POST_SRC_ANY] | post_data[POST_TAG_ANY];
    post_stage_wild_set <= wild_set(post_data[CONTEXT_LSB +: CONTEXT_WIDTH]);
    post_stage_unx_count <= post_data[POST_UNX_COUNT_LSB +: UNX_COUNT_WIDTH];
    post_stage_desc <= post_data[POST_DESC_LSB +: DESC_WIDTH];
    hdr_stage_key <= hdr_data[KEY_WIDTH-1:0];
    hdr_stage_crc <= hdr_crc;
    hdr_stage_wild_set <= wild_set(hdr_data[CONTEXT_LSB +: CONTEXT_WIDTH]);
    hdr_stage_length <= hdr_data[HDR_LENGTH_LSB +: LENGTH_WIDTH];
    hdr_stage_msg_id <= hdr_data[HDR_MSG_ID_LSB +: MSG_ID_WIDTH];
  end

  // posting hash behind its port register
  tme_top_hash u_post_hash (
    .key (post_stage_key),
    .crc (post_stage_crc)
  );

endmodule
