module tme_top_lookup
  import tme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // header register
  input  logic                    hdr_stage_valid,
  input  logic [KEY_WIDTH-1:0]    hdr_stage_key,
  input  logic [LENGTH_WIDTH-1:0] hdr_stage_length,
  input  logic [MSG_ID_WIDTH-1:0] hdr_stage_msg_id,
  input  logic [7:0]              hdr_stage_crc,
  input  logic [SET_WIDTH-1:0]    hdr_stage_wild_set,

  // occupancy, for the pool reservation
  input  logic [BANKS*SETS-1:0]   bank_set_used,
  input  logic [SETS-1:0]         wild_set_used,
  input  logic                    post_in_flight,

  // bank lookups, port registers
  output logic [BANKS-1:0]        bank_lookup_valid,
  output logic [KEY_WIDTH-1:0]    bank_lookup_key,
  output logic [SET_WIDTH-1:0]    bank_lookup_set,

  // wildcard lookups
  output logic                    wild_lookup_valid,
  output logic [KEY_WIDTH-1:0]    wild_lookup_key,
  output logic [SET_WIDTH-1:0]    wild_lookup_set,

  // headers in flight
  output logic [8:1]              stage_valid,
  output logic [8:1]              stage_risky,
  output logic [KEY_WIDTH-1:0]    near_key,
  output logic [SET_WIDTH-1:0]    near_wild_set,
  output logic [KEY_WIDTH-1:0]    final_key,
  output logic [1:0]              final_bank,
  output logic [SET_WIDTH-1:0]    final_set,
  output logic [SET_WIDTH-1:0]    final_wild_set,
  output logic [LENGTH_WIDTH-1:0] final_length,
  output logic [MSG_ID_WIDTH-1:0] final_msg_id
);

  localparam int INFO_WIDTH = KEY_WIDTH + LENGTH_WIDTH + MSG_ID_WIDTH + 2 + SET_WIDTH;
  localparam int LAST_STAGE = 8;

  logic [1:0]            lookup_bank;
  logic [SET_WIDTH-1:0]  lookup_set;
  logic [SET_WIDTH-1:0]  lookup_wild_set;
  logic                  bank_used;
  logic                  wild_used;
  logic                  risky;

  logic [INFO_WIDTH-1:0] info_2;
  logic [INFO_WIDTH-1:0] info [3:LAST_STAGE];
  logic [LENGTH_WIDTH-1:0] length_2;
  logic [MSG_ID_WIDTH-1:0] msg_id_2;
  logic [1:0]            bank_2;
  logic                  header_gated_clk;

  // home bank and sets
  assign lookup_bank = hdr_stage_crc[1:0];
  assign lookup_set = hdr_stage_crc[7:2];
  assign lookup_wild_set = hdr_stage_wild_set;

  // wildcard lookup straight from the header register
  assign wild_lookup_valid = hdr_stage_valid;
  assign wild_lookup_key = hdr_stage_key;
  assign wild_lookup_set = lookup_wild_set;

  // a header can leave its bank entry in the pool only if both its sets hold postings
  assign bank_used = bank_set_used[{lookup_bank, lookup_set}];
  assign wild_used = wild_set_used[lookup_wild_set];
  assign risky = (bank_used | post_in_flight) & (wild_used | post_in_flight);

  // lookup port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_lookup_valid <= '0;
      stage_valid[2] <= 1'b0;
      stage_risky[2] <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_lookup_valid[b] <= hdr_stage_valid & (lookup_bank == b[1:0]);
      end
      stage_valid[2] <= hdr_stage_valid;
      stage_risky[2] <= hdr_stage_valid & risky;
    end
  end

  tme_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (hdr_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (header_gated_clk)
  );

  always_ff @(posedge header_gated_clk) begin
    bank_lookup_key <= hdr_stage_key;
    bank_lookup_set <= lookup_set;
    bank_2 <= lookup_bank;
    length_2 <= hdr_stage_length;
    msg_id_2 <= hdr_stage_msg_id;
  end

  assign stage_valid[1] = hdr_stage_valid;
  assign stage_risky[1] = hdr_stage_valid;
  assign info_2 = {bank_lookup_key, length_2, msg_id_2, bank_2, bank_lookup_set};

  // header information to the final select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[LAST_STAGE:3] <= '0;
      stage_risky[LAST_STAGE:3] <= '0;
    end else begin
      stage_valid[LAST_STAGE:3] <= stage_valid[LAST_STAGE-1:2];
      stage_risky[LAST_STAGE:3] <= stage_risky[LAST_STAGE-1:2];
    end
  end

  // the data move every cycle; the valid bits qualify them
  always_ff @(posedge clk) begin
    info[3] <= info_2;
    for (int s = 4; s <= LAST_STAGE; s++) begin
      info[s] <= info[s-1];
    end
  end

  assign near_key = info[LAST_STAGE-1][INFO_WIDTH-1 -: KEY_WIDTH];
  assign near_wild_set = near_key[CONTEXT_LSB+10 +: 6] ^ near_key[CONTEXT_LSB+4 +: 6] ^ {near_key[CONTEXT_LSB +: 4], 2'b00};
  assign {final_key, final_length, final_msg_id, final_bank, final_set} = info[LAST_STAGE];

  always_ff @(posedge clk) begin
    final_wild_set <= near_wild_set;
  end

endmodule
