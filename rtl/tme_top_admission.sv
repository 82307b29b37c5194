module tme_top_admission
  import tme_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // posting register
  input  logic                          post_stage_valid,
  input  logic [KEY_WIDTH-1:0]          post_stage_key,
  input  logic                          post_stage_src_any,
  input  logic                          post_stage_tag_any,
  input  logic [DESC_WIDTH-1:0]         post_stage_desc,
  input  logic [SEQ_WIDTH-1:0]          post_stage_seq,
  input  logic [7:0]                    post_stage_crc,
  input  logic                          post_stage_wild,
  input  logic [SET_WIDTH-1:0]          post_stage_wild_set,

  // bank inserts, port registers
  output logic [BANKS-1:0]              bank_insert_valid,
  output logic [KEY_WIDTH-1:0]          bank_insert_key,
  output logic [SET_WIDTH-1:0]          bank_insert_set,
  output logic [SEQ_WIDTH-1:0]          bank_insert_seq,
  output logic [DESC_WIDTH-1:0]         bank_insert_desc,
  input  logic [BANKS-1:0]              bank_insert_credit,

  // wildcard inserts
  output logic                          wild_insert_valid,
  output logic [KEY_WIDTH-1:0]          wild_insert_key,
  output logic                          wild_insert_src_any,
  output logic                          wild_insert_tag_any,
  output logic [SET_WIDTH-1:0]          wild_insert_set,
  output logic [SEQ_WIDTH-1:0]          wild_insert_seq,
  output logic [DESC_WIDTH-1:0]         wild_insert_desc,
  input  logic                          wild_insert_credit,

  // consumes from the final select
  input  logic [BANKS-1:0]              commit_valid,
  input  logic [SET_WIDTH-1:0]          commit_set,
  input  logic                          consume_valid,
  input  logic [SET_WIDTH-1:0]          consume_set,

  // entries returned by the banks and the wildcard unit, taken and later sent on
  input  logic                          unit_return_taken,
  input  logic [3:0]                    unit_return_status,
  input  logic                          return_sent,
  input  logic [2:0]                    return_sent_unit,
  input  logic [SET_WIDTH-1:0]          return_sent_set,

  // postings returned at admission
  output logic                          admit_return_valid,
  output logic [DESC_COOKIE_WIDTH-1:0]  admit_return_cookie,
  output logic [SEQ_WIDTH-1:0]          admit_return_seq,

  // flush
  input  logic                          flush_start,
  input  logic                          flushing,
  output logic                          post_store,
  output logic                          flush_overflow,

  // overflow state
  input  logic                          ovf_clear_valid,
  input  logic [15:0]                   ovf_clear_count,
  output logic                          overflow,
  output logic                          clear_refused,
  output logic [15:0]                   returned_count,

  output logic                          credit_ok,
  output logic                          post_in_flight,
  output logic [BANKS*SETS-1:0]         bank_set_used,
  output logic [SETS-1:0]               wild_set_used
);

  localparam int COUNT_WIDTH = (WAYS + 2) / 2;
  localparam int BANK_SETS = BANKS * SETS;
  localparam int GROUP_SETS = 8;
  localparam int BANK_GROUPS = BANK_SETS / GROUP_SETS;
  localparam int WILD_GROUPS = SETS / GROUP_SETS;

  logic [1:0]             post_bank;
  logic [SET_WIDTH-1:0]   post_set;
  logic [SET_WIDTH-1:0]   post_wild_set;
  logic                   post_wild;
  logic                   bank_full;
  logic                   wild_full;
  logic                   set_full;
  logic                   store;
  logic                   return_now;

  logic [COUNT_WIDTH-1:0] bank_count [BANK_SETS];
  logic [1:0]             wild_count [SETS];
  logic [BANK_SETS-1:0]   bank_set_full;
  logic [SETS-1:0]        wild_set_full;
  logic                   post_gated_clk;
  logic [BANK_GROUPS-1:0] bank_group_enable;
  logic [BANK_GROUPS-1:0] bank_group_clk;
  logic [WILD_GROUPS-1:0] wild_group_enable;
  logic [WILD_GROUPS-1:0] wild_group_clk;

  logic                   stored_valid;
  logic                   stored_wild;
  logic [7:0]             stored_index;
  logic [BANK_SETS-1:0]   bank_increment;
  logic [BANK_SETS-1:0]   bank_decrement;
  logic [SETS-1:0]        wild_increment;
  logic [SETS-1:0]        wild_decrement;
  logic [7:0]             commit_index;
  logic                   commit_any;
  logic                   return_wild;

  logic [3:0]             bank_credit [BANKS];
  logic [3:0]             wild_credit;
  logic [BANKS-1:0]       bank_credit_in;
  logic [BANKS-1:0]       bank_credit_low;

  logic [15:0]            returned_kept;
  logic [15:0]            returned_returned;
  logic [15:0]            returned_plus1;
  logic [15:0]            returned_plus2;
  logic                   clear_match;
  logic                   clear_match_kept;
  logic                   clear_match_returned;
  logic                   clear_accept;
  logic                   aged_taken;

  // sets of the posting
  assign post_bank = post_stage_crc[1:0];
  assign post_set = post_stage_crc[7:2];
  assign post_wild_set = post_stage_wild_set;
  assign post_wild = post_stage_wild;

  // admission decision
  assign bank_full = bank_set_full[{post_bank, post_set}];
  assign wild_full = wild_set_full[post_wild_set];
  assign set_full = post_wild ? wild_full : bank_full;
  assign store = post_stage_valid & ~overflow & ~set_full;
  assign return_now = post_stage_valid & ~store;
  assign post_store = store;

  // wildcard insert straight from the posting register, by a cone apart from the bank's hash
  assign wild_insert_valid = post_stage_valid & post_wild & ~overflow & ~wild_full;
  assign wild_insert_key = post_stage_key;
  assign wild_insert_src_any = post_stage_src_any;
  assign wild_insert_tag_any = post_stage_tag_any;
  assign wild_insert_set = post_wild_set;
  assign wild_insert_seq = post_stage_seq;
  assign wild_insert_desc = post_stage_desc;

  // bank insert port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_insert_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_insert_valid[b] <= store & ~post_wild & (post_bank == b[1:0]);
      end
    end
  end

  // registers that take every posting, behind one gate
  tme_clock_gate u_post_gate (
    .clk         (clk),
    .enable      (post_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (post_gated_clk)
  );

  // the cookie and sequence number are taken with every posting, so the store decision drives no
  // enable; the next posting reaches the registers after the return has been queued
  always_ff @(posedge post_gated_clk) begin
    bank_insert_key <= post_stage_key;
    bank_insert_set <= post_set;
    bank_insert_seq <= post_stage_seq;
    bank_insert_desc <= post_stage_desc;
    admit_return_cookie <= post_stage_desc[DESC_COOKIE_LSB +: DESC_COOKIE_WIDTH];
    admit_return_seq <= post_stage_seq;
    stored_wild <= post_wild;
    stored_index <= post_wild ? {2'b00, post_wild_set} : {post_bank, post_set};
  end

  // returned posting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_return_valid <= 1'b0;
    end else begin
      admit_return_valid <= return_now;
    end
  end

  // stored posting, counted one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= store;
    end
  end

  // postings not yet in the set counts
  assign post_in_flight = post_stage_valid | stored_valid;

  // a unit return frees its place when it is sent to the delivery partition, in a cycle
  // that carries no header verdict and so no commit or consume
  assign commit_any = |commit_valid;
  assign commit_index[7:6] = {commit_valid[3] | commit_valid[2], commit_valid[3] | commit_valid[1]};
  assign commit_index[5:0] = commit_set;
  assign return_wild = return_sent_unit == 3'd4;

  // set occupancy
  always_comb begin
    bank_increment = '0;
    bank_decrement = '0;
    wild_increment = '0;
    wild_decrement = '0;
    if (stored_valid && !stored_wild) begin
      bank_increment[stored_index] = 1'b1;
    end
    if (stored_valid && stored_wild) begin
      wild_increment[stored_index[5:0]] = 1'b1;
    end
    if (commit_any || (return_sent && !return_wild)) begin
      bank_decrement[commit_any ? commit_index : {return_sent_unit[1:0], return_sent_set}] = 1'b1;
    end
    if (consume_valid || (return_sent && return_wild)) begin
      wild_decrement[consume_valid ? consume_set : return_sent_set] = 1'b1;
    end
  end

  // bank set counts are twisted-ring counters: a step is a shift, a count is decoded from
  // two adjacent bits, and no adder is needed; each group of eight sets shares one clock gate
  for (genvar g = 0; g < BANK_GROUPS; g++) begin : g_bank_group
    assign bank_group_enable[g] = ~rst_n | (|bank_increment[g*GROUP_SETS +: GROUP_SETS]) | (|bank_decrement[g*GROUP_SETS +: GROUP_SETS]);

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (bank_group_clk[g])
    );

    logic [COUNT_WIDTH-1:0] count [GROUP_SETS];

    always_ff @(posedge bank_group_clk[g]) begin
      for (int j = 0; j < GROUP_SETS; j++) begin
        if (!rst_n) begin
          count[j] <= '0;
        end else if (bank_increment[g*GROUP_SETS+j] && !bank_decrement[g*GROUP_SETS+j]) begin
          count[j] <= {count[j][COUNT_WIDTH-2:0], ~count[j][COUNT_WIDTH-1]};
        end else if (!bank_increment[g*GROUP_SETS+j] && bank_decrement[g*GROUP_SETS+j]) begin
          count[j] <= {~count[j][0], count[j][COUNT_WIDTH-1:1]};
        end
      end
    end

    for (genvar j = 0; j < GROUP_SETS; j++) begin : g_set
      assign bank_count[g*GROUP_SETS+j] = count[j];
    end
  end

  for (genvar g = 0; g < WILD_GROUPS; g++) begin : g_wild_group
    assign wild_group_enable[g] = ~rst_n | (|wild_increment[g*GROUP_SETS +: GROUP_SETS]) | (|wild_decrement[g*GROUP_SETS +: GROUP_SETS]);

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (wild_group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (wild_group_clk[g])
    );

    logic [1:0] count [GROUP_SETS];

    always_ff @(posedge wild_group_clk[g]) begin
      for (int j = 0; j < GROUP_SETS; j++) begin
        if (!rst_n) begin
          count[j] <= '0;
        end else if (wild_increment[g*GROUP_SETS+j] && !wild_decrement[g*GROUP_SETS+j]) begin
          count[j] <= count[j] + 1'b1;
        end else if (!wild_increment[g*GROUP_SETS+j] && wild_decrement[g*GROUP_SETS+j]) begin
          count[j] <= count[j] - 1'b1;
        end
      end
    end

    for (genvar j = 0; j < GROUP_SETS; j++) begin : g_set
      assign wild_count[g*GROUP_SETS+j] = count[j];
    end
  end

  always_comb begin
    for (int i = 0; i < BANK_SETS; i++) begin
      // after WAYS steps the ring holds ones above bit WAYS-COUNT_WIDTH-1 and zeros below,
      // the only state with that pair of bits; zero is the only state with both ends clear
      bank_set_full[i] = bank_count[i][WAYS-COUNT_WIDTH] & ~bank_count[i][WAYS-COUNT_WIDTH-1];
      bank_set_used[i] = bank_count[i][0] | bank_count[i][COUNT_WIDTH-1];
    end
    for (int i = 0; i < SETS; i++) begin
      wild_set_full[i] = wild_count[i] == 2'd2;
      wild_set_used[i] = wild_count[i] != '0;
    end
  end

  // insert credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_credit_in <= '0;
    end else begin
      bank_credit_in <= bank_insert_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        bank_credit[b] <= 4'(INSERT_QUEUE_DEPTH);
      end else if (bank_insert_valid[b] && !bank_credit_in[b]) begin
        bank_credit[b] <= bank_credit[b] - 1'b1;
      end else if (!bank_insert_valid[b] && bank_credit_in[b]) begin
        bank_credit[b] <= bank_credit[b] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wild_credit <= 4'(INSERT_QUEUE_DEPTH);
    end else if (stored_valid && stored_wild && !wild_insert_credit) begin
      wild_credit <= wild_credit - 1'b1;
    end else if (!(stored_valid && stored_wild) && wild_insert_credit) begin
      wild_credit <= wild_credit + 1'b1;
    end
  end

  // up to three postings may take a credit before it is counted: one in the posting register or
  // just behind it, one accepted now and one that the registered ready still admits
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_credit_low[b] = bank_credit[b] < 4'd3;
    end
  end

  assign credit_ok = ~|bank_credit_low & (wild_credit >= 4'd3);

  // overflow state and its clear
  assign aged_taken = unit_return_taken & (unit_return_status == CPL_RETURN_AGED);
  assign returned_plus1 = returned_count + 16'd1;
  assign returned_plus2 = returned_count + 16'd2;

  // compares and counts are formed for both outcomes of this cycle's store decision, which then
  // only selects
  assign clear_match_kept = unit_return_taken ? ovf_clear_count == returned_plus1 : ovf_clear_count == returned_count;
  assign clear_match_returned = unit_return_taken ? ovf_clear_count == returned_plus2 : ovf_clear_count == returned_plus1;
  assign clear_match = return_now ? clear_match_returned : clear_match_kept;
  assign returned_kept = unit_return_taken ? returned_plus1 : returned_count;
  assign returned_returned = unit_return_taken ? returned_plus2 : returned_plus1;

  // a clear is refused while a flush is in progress, whatever its count
  assign clear_accept = ovf_clear_valid & clear_match & ~flushing & ~flush_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      flush_overflow <= 1'b0;
      clear_refused <= 1'b0;
      returned_count <= '0;
    end else begin
      overflow <= (overflow & ~clear_accept) | (post_stage_valid & set_full) | aged_taken | flush_start;
      flush_overflow <= (flush_overflow & ~clear_accept) | flush_start;
      if (ovf_clear_valid) begin
        clear_refused <= ~clear_accept;
      end
      returned_count <= return_now ? returned_returned : returned_kept;
    end
  end

endmodule
