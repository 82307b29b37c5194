module tme_top_select
  import tme_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // headers in flight
  input  logic [8:1]                        stage_valid,
  input  logic [8:1]                        stage_risky,
  input  logic [KEY_WIDTH-1:0]              near_key,
  input  logic [SET_WIDTH-1:0]              near_wild_set,
  input  logic [KEY_WIDTH-1:0]              final_key,
  input  logic [1:0]                        final_bank,
  input  logic [SET_WIDTH-1:0]              final_set,
  input  logic [SET_WIDTH-1:0]              final_wild_set,
  input  logic [LENGTH_WIDTH-1:0]           final_length,
  input  logic [MSG_ID_WIDTH-1:0]           final_msg_id,
  input  logic                              hdr_open,

  // bank responses
  input  logic [BANKS-1:0]                  bank_rsp_valid,
  input  logic [BANKS-1:0]                  bank_rsp_hit,
  input  logic [BANKS-1:0][2:0]             bank_rsp_way,
  input  logic [BANKS-1:0][SEQ_WIDTH-1:0]   bank_rsp_seq,
  input  logic [BANKS-1:0][DESC_WIDTH-1:0]  bank_rsp_desc,
  input  logic [BANKS-1:0]                  bank_rsp_fault,

  // wildcard candidates
  input  logic                              wild_result_valid,
  input  logic                              wild_result_hit0,
  input  logic                              wild_result_way0,
  input  logic [SEQ_WIDTH-1:0]              wild_result_seq0,
  input  logic                              wild_result_hit1,
  input  logic                              wild_result_way1,
  input  logic [SEQ_WIDTH-1:0]              wild_result_seq1,
  input  logic                              wild_result_fault,
  output logic                              wild_read_valid,
  output logic [SET_WIDTH-1:0]              wild_read_set,
  output logic                              wild_read_way,
  output logic                              wild_consume_valid,
  output logic [SET_WIDTH-1:0]              wild_consume_set,
  output logic                              wild_consume_way,

  // commits and releases, port registers
  output logic [BANKS-1:0]                  bank_commit_valid,
  output logic [SET_WIDTH-1:0]              bank_commit_set,
  output logic [2:0]                        bank_commit_way,
  output logic [BANKS-1:0]                  bank_release_valid,
  output logic [SET_WIDTH-1:0]              bank_release_set,
  output logic [2:0]                        bank_release_way,

  // verdict of the final select
  output logic                              verdict_valid,
  output logic                              verdict_matched,
  output logic                              verdict_wild,
  output logic [KEY_WIDTH-1:0]              verdict_key,
  output logic [LENGTH_WIDTH-1:0]           verdict_length,
  output logic [MSG_ID_WIDTH-1:0]           verdict_msg_id,
  output logic [DESC_WIDTH-1:0]             verdict_desc,
  output logic                              verdict_flush,

  // flush point
  input  logic                              flush_cut,
  input  logic                              flush_overflow,
  output logic                              fault_now,

  output logic                              hdr_pool_ok
);

  // the wildcard unit itself sees a consume presented in the cycle of its lookup, and a posting
  // inserted into the freed way in that cycle is seen too, so only the consumes of the seven
  // cycles after the lookup are filtered here
  localparam int HISTORY = 5;
  localparam int POOL_COUNT_WIDTH = $clog2(POOL_DEPTH + 1);

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_WAIT,
    DRAIN_RELEASE
  } drain_state_t;

  // response register
  logic                       rsp_valid;
  logic                       rsp_hit;
  logic                       rsp_fault;
  logic [2:0]                 rsp_way;
  logic [SEQ_WIDTH-1:0]       rsp_seq;
  logic [DESC_WIDTH-1:0]      rsp_desc;

  // pool of held bank entries
  logic [POOL_DEPTH-1:0]      pool_valid;
  logic [POOL_DEPTH-1:0]      pool_new;
  logic [1:0]                 pool_bank [POOL_DEPTH];
  logic [SET_WIDTH-1:0]       pool_set [POOL_DEPTH];
  logic [2:0]                 pool_way [POOL_DEPTH];
  logic [KEY_WIDTH-1:0]       pool_key [POOL_DEPTH];
  logic [SEQ_WIDTH-1:0]       pool_seq [POOL_DEPTH];
  logic [DESC_WIDTH-1:0]      pool_desc [POOL_DEPTH];
  logic [POOL_DEPTH-1:0]      pool_older [POOL_DEPTH];
  logic [POOL_DEPTH-1:0]      pool_free_slot;
  logic [POOL_DEPTH-1:0]      pool_release_slot;
  logic [POOL_COUNT_WIDTH-1:0] pool_count;
  logic [POOL_DEPTH-1:0]      pool_load;
  logic [POOL_DEPTH-1:0]      pool_gated_clk;

  // pool candidates found one cycle ahead
  logic [POOL_DEPTH-1:0]      near_match;
  logic [POOL_DEPTH-1:0]      near_first;
  logic [POOL_DEPTH-1:0]      near_rest;
  logic [POOL_DEPTH-1:0]      near_second;
  logic [SEQ_WIDTH-1:0]       near_first_seq;
  logic [SEQ_WIDTH-1:0]       near_second_seq;
  logic [POOL_DEPTH-1:0]      first_slot;
  logic [POOL_DEPTH-1:0]      second_slot;
  logic [SEQ_WIDTH-1:0]       first_seq;
  logic [SEQ_WIDTH-1:0]       second_seq;
  logic [SEQ_WIDTH-1:0]       added_seq;
  logic                       previous_took_pool;
  logic                       previous_added;
  logic                       key_same_previous;
  logic                       wild_set_same_previous;
  logic                       removed;
  logic                       added;
  logic                       use_first;
  logic                       use_second;
  logic                       pool_hit;
  logic [POOL_DEPTH-1:0]      pool_slot;
  logic [SEQ_WIDTH-1:0]       best_seq;
  logic [DESC_WIDTH-1:0]      best_desc;
  logic [1:0]                 best_bank;
  logic [SET_WIDTH-1:0]       best_set;
  logic [2:0]                 best_way;

  // wildcard consumes not yet seen by the lookups in flight
  logic [HISTORY:1]           history_valid;
  logic [SET_WIDTH-1:0]       history_set [1:HISTORY];
  logic                       history_way [1:HISTORY];
  logic [1:0]                 near_consumed;
  logic [1:0]                 consumed_early;
  logic [1:0]                 consumed_way;
  logic                       consumed0;
  logic                       consumed1;
  logic                       wild0;
  logic                       wild1;
  logic                       wild_any;

  // decision
  logic                       header;
  logic                       cut;
  logic                       pool_older_than_wild0;
  logic                       pool_older_than_wild1;
  logic                       bank_older_than_wild0;
  logic                       bank_older_than_wild1;
  logic                       bank_side_older;
  logic                       take_wild;
  logic                       take_pool;
  logic                       take_bank;
  logic                       to_pool;

  // drain
  drain_state_t               drain_state;
  logic [3:0]                 idle_count;
  logic                       drain_start;
  logic                       pipeline_empty;
  logic                       release_now;
  logic [1:0]                 release_bank;
  logic [SET_WIDTH-1:0]       release_set;
  logic [2:0]                 release_way;
  logic [3:0]                 risky_count;
  logic [4:0]                 reserved;

  function automatic logic older(input logic [SEQ_WIDTH-1:0] first, input logic [SEQ_WIDTH-1:0] second);
    logic [SEQ_WIDTH-1:0] difference;
    difference = first - second;
    return difference[SEQ_WIDTH-1];
  endfunction

  // response register, one bank answers at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_fault <= 1'b0;
    end else begin
      rsp_valid <= |bank_rsp_valid;
      rsp_hit <= |(bank_rsp_valid & bank_rsp_hit);
      rsp_fault <= |(bank_rsp_valid & bank_rsp_fault);
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0]            way;
    logic [SEQ_WIDTH-1:0]  seq;
    logic [DESC_WIDTH-1:0] desc;
    way = '0;
    seq = '0;
    desc = '0;
    for (int b = 0; b < BANKS; b++) begin
      way = way | (bank_rsp_way[b] & {3{bank_rsp_valid[b]}});
      seq = seq | (bank_rsp_seq[b] & {SEQ_WIDTH{bank_rsp_valid[b]}});
      desc = desc | (bank_rsp_desc[b] & {DESC_WIDTH{bank_rsp_valid[b]}});
    end
    rsp_way <= way;
    rsp_seq <= seq;
    rsp_desc <= desc;
  end

  // the two oldest pool entries of the next header's key, by age order
  always_comb begin
    for (int i = 0; i < POOL_DEPTH; i++) begin
      near_match[i] = pool_valid[i] & (pool_key[i] == near_key);
    end
    for (int i = 0; i < POOL_DEPTH; i++) begin
      near_first[i] = near_match[i] & ~|(near_match & pool_older[i]);
    end
    near_rest = near_match & ~near_first;
    for (int i = 0; i < POOL_DEPTH; i++) begin
      near_second[i] = near_rest[i] & ~|(near_rest & pool_older[i]);
    end
    near_first_seq = '0;
    near_second_seq = '0;
    for (int i = 0; i < POOL_DEPTH; i++) begin
      near_first_seq = near_first_seq | (pool_seq[i] & {SEQ_WIDTH{near_first[i]}});
      near_second_seq = near_second_seq | (pool_seq[i] & {SEQ_WIDTH{near_second[i]}});
    end
  end

  // and the consumes of the headers ahead that its wildcard lookup cannot have seen
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      near_consumed[w] = wild_consume_valid & (wild_consume_set == near_wild_set) & (wild_consume_way == w[0]);
      for (int k = 1; k <= HISTORY; k++) begin
        near_consumed[w] = near_consumed[w] | (history_valid[k] & (history_set[k] == near_wild_set) & (history_way[k] == w[0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    first_slot <= near_first;
    second_slot <= near_second;
    first_seq <= near_first_seq;
    second_seq <= near_second_seq;
    consumed_early <= near_consumed;
    key_same_previous <= near_key == final_key;
    wild_set_same_previous <= near_wild_set == final_wild_set;
    added_seq <= rsp_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_took_pool <= 1'b0;
      previous_added <= 1'b0;
    end else begin
      previous_took_pool <= take_pool;
      previous_added <= to_pool;
    end
  end

  // the header ahead may have taken the oldest entry of this key or added a younger one
  assign removed = previous_took_pool & key_same_previous;
  assign added = previous_added & key_same_previous;
  assign use_first = ~removed & |first_slot;
  assign use_second = removed & |second_slot;
  assign pool_hit = use_first | use_second | added;
  assign pool_slot = use_first ? first_slot : (use_second ? second_slot : pool_new);
  assign best_seq = use_first ? first_seq : (use_second ? second_seq : added_seq);

  always_comb begin
    best_desc = '0;
    best_bank = '0;
    best_set = '0;
    best_way = '0;
    for (int i = 0; i < POOL_DEPTH; i++) begin
      best_desc = best_desc | (pool_desc[i] & {DESC_WIDTH{pool_slot[i]}});
      best_bank = best_bank | (pool_bank[i] & {2{pool_slot[i]}});
      best_set = best_set | (pool_set[i] & {SET_WIDTH{pool_slot[i]}});
      best_way = best_way | (pool_way[i] & {3{pool_slot[i]}});
    end
  end

  // wildcard candidates consumed by the headers ahead
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      consumed_way[w] = consumed_early[w] | (wild_consume_valid & wild_set_same_previous & (wild_consume_way == w[0]));
    end
  end

  assign consumed0 = consumed_way[wild_result_way0];
  assign consumed1 = consumed_way[wild_result_way1];
  assign wild0 = wild_result_hit0 & ~consumed0;
  assign wild1 = wild_result_hit1 & ~consumed1;
  assign wild_any = wild0 | wild1;

  // descriptor read for the wildcard candidate, before the decision is known; the read does not
  // wait for the consume filter, which only picks the way
  assign header = stage_valid[8];
  assign wild_read_valid = header & (wild_result_hit0 | wild_result_hit1);
  assign wild_read_set = final_wild_set;
  assign wild_read_way = wild0 ? wild_result_way0 : wild_result_way1;

  // oldest candidate; a matching pool entry is always older than the bank's response
  assign pool_older_than_wild0 = older(best_seq, wild_result_seq0);
  assign pool_older_than_wild1 = older(best_seq, wild_result_seq1);
  assign bank_older_than_wild0 = older(rsp_seq, wild_result_seq0);
  assign bank_older_than_wild1 = older(rsp_seq, wild_result_seq1);

  always_comb begin
    if (pool_hit) begin
      bank_side_older = wild0 ? pool_older_than_wild0 : pool_older_than_wild1;
    end else begin
      bank_side_older = wild0 ? bank_older_than_wild0 : bank_older_than_wild1;
    end
  end

  // from the flush point on, or for a header whose lookup found an uncorrectable error, the header
  // takes nothing and leaves its held bank entry in its bank for the flush to return
  assign fault_now = header & (rsp_fault | wild_result_fault);
  assign cut = flush_cut | fault_now;

  assign take_wild = header & ~cut & wild_any & ~((pool_hit | rsp_hit) & bank_side_older);
  assign take_pool = header & ~cut & pool_hit & ~take_wild;
  assign take_bank = header & ~cut & rsp_hit & ~pool_hit & ~take_wild;
  assign to_pool = header & ~cut & rsp_hit & ~take_bank;

  // every header gets one bank response and one wildcard result, and the pool reservation holds
  assert property (@(posedge clk) disable iff (!rst_n) rsp_valid == header);
  assert property (@(posedge clk) disable iff (!rst_n) wild_result_valid == header);
  assert property (@(posedge clk) disable iff (!rst_n) to_pool |-> |pool_free_slot);

  // commit, consume and verdict registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_commit_valid <= '0;
      wild_consume_valid <= 1'b0;
      verdict_valid <= 1'b0;
      verdict_matched <= 1'b0;
      verdict_wild <= 1'b0;
      verdict_flush <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_commit_valid[b] <= (take_pool & (best_bank == b[1:0])) | (take_bank & (final_bank == b[1:0]));
      end
      wild_consume_valid <= take_wild;
      verdict_valid <= header;
      verdict_matched <= take_wild | take_pool | take_bank;
      verdict_wild <= take_wild;
      verdict_flush <= cut | flush_overflow;
    end
  end

  // the commit target is taken in every cycle and qualified by the commit valid bits
  always_ff @(posedge clk) begin
    bank_commit_set <= pool_hit ? best_set : final_set;
    bank_commit_way <= pool_hit ? best_way : rsp_way;
    if (take_wild) begin
      wild_consume_set <= final_wild_set;
      wild_consume_way <= wild_read_way;
    end
    verdict_key <= final_key;
    verdict_length <= final_length;
    verdict_msg_id <= final_msg_id;
    verdict_desc <= take_pool ? best_desc : rsp_desc;
  end

  // consume history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-1:1], wild_consume_valid};
    end
  end

  always_ff @(posedge clk) begin
    history_set[1] <= wild_consume_set;
    history_way[1] <= wild_consume_way;
    for (int k = 2; k <= HISTORY; k++) begin
      history_set[k] <= history_set[k-1];
      history_way[k] <= history_way[k-1];
    end
  end

  // pool slots
  always_comb begin
    pool_free_slot = '0;
    for (int i = POOL_DEPTH - 1; i >= 0; i--) begin
      if (!pool_valid[i]) begin
        pool_free_slot = '0;
        pool_free_slot[i] = 1'b1;
      end
    end
    pool_release_slot = '0;
    for (int i = POOL_DEPTH - 1; i >= 0; i--) begin
      if (pool_valid[i]) begin
        pool_release_slot = '0;
        pool_release_slot[i] = 1'b1;
      end
    end
  end

  // the flush point empties the pool without releases; its entries stay held in their banks
  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL_DEPTH; i++) begin
      if (!rst_n || cut) begin
        pool_valid[i] <= 1'b0;
        pool_new[i] <= 1'b0;
      end else begin
        pool_new[i] <= to_pool & pool_free_slot[i];
        if (to_pool && pool_free_slot[i]) begin
          pool_valid[i] <= 1'b1;
        end else if ((take_pool && pool_slot[i]) || (release_now && pool_release_slot[i])) begin
          pool_valid[i] <= 1'b0;
        end
      end
    end
  end

  // a new entry is younger than every entry already in the pool; the age bits are written in
  // every cycle, which touches only the bits of the free slot that the next entry takes
  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL_DEPTH; i++) begin
      if (pool_free_slot[i]) begin
        pool_older[i] <= pool_valid;
      end else begin
        pool_older[i] <= pool_older[i] & ~pool_free_slot;
      end
    end
  end

  // each entry's fields behind a gate of their own; the free slot takes every bank hit, and only
  // a hit that goes to the pool makes it valid
  for (genvar i = 0; i < POOL_DEPTH; i++) begin : g_pool
    assign pool_load[i] = rsp_hit & pool_free_slot[i];

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (pool_load[i]),
      .test_enable (scan_en),
      .gated_clk   (pool_gated_clk[i])
    );

    logic [1:0]            bank;
    logic [SET_WIDTH-1:0]  set;
    logic [2:0]            way;
    logic [KEY_WIDTH-1:0]  key;
    logic [SEQ_WIDTH-1:0]  seq;
    logic [DESC_WIDTH-1:0] desc;

    always_ff @(posedge pool_gated_clk[i]) begin
      bank <= final_bank;
      set <= final_set;
      way <= rsp_way;
      key <= final_key;
      seq <= rsp_seq;
      desc <= rsp_desc;
    end

    assign pool_bank[i] = bank;
    assign pool_set[i] = set;
    assign pool_way[i] = way;
    assign pool_key[i] = key;
    assign pool_seq[i] = seq;
    assign pool_desc[i] = desc;
  end

  // releases to the banks
  always_comb begin
    release_bank = '0;
    release_set = '0;
    release_way = '0;
    for (int i = 0; i < POOL_DEPTH; i++) begin
      release_bank = release_bank | (pool_bank[i] & {2{pool_release_slot[i]}});
      release_set = release_set | (pool_set[i] & {SET_WIDTH{pool_release_slot[i]}});
      release_way = release_way | (pool_way[i] & {3{pool_release_slot[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_release_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_release_valid[b] <= release_now & (release_bank == b[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_release_set <= release_set;
    bank_release_way <= release_way;
  end

  // drain of the pool while no header is in flight
  always_comb begin
    pool_count = '0;
    for (int i = 0; i < POOL_DEPTH; i++) begin
      pool_count = pool_count + POOL_COUNT_WIDTH'(pool_valid[i]);
    end
    risky_count = '0;
    for (int s = 1; s <= 8; s++) begin
      risky_count = risky_count + 4'(stage_risky[s]);
    end
  end

  assign pipeline_empty = ~|stage_valid;
  assign drain_start = (drain_state == DRAIN_IDLE) & ((pool_count >= POOL_COUNT_WIDTH'(4)) | ((pool_count != '0) & (&idle_count)));
  assign release_now = (drain_state == DRAIN_RELEASE) & ~cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (stage_valid[1]) begin
      idle_count <= '0;
    end else if (!(&idle_count)) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cut) begin
      drain_state <= DRAIN_IDLE;
    end else begin
      case (drain_state)
        DRAIN_IDLE: begin
          if (drain_start) begin
            drain_state <= DRAIN_WAIT;
          end
        end
        DRAIN_WAIT: begin
          if (pool_count == '0) begin
            drain_state <= DRAIN_IDLE;
          end else if (pipeline_empty) begin
            drain_state <= DRAIN_RELEASE;
          end
        end
        default: begin
          if (pool_count == POOL_COUNT_WIDTH'(1)) begin
            drain_state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  // every risky header in flight may still add one entry; one slot stays free for a header
  // that takes an entry and leaves its own bank entry in the same cycle
  assign reserved = 5'(pool_count) + 5'(risky_count) + 5'(hdr_open) + 5'd2;
  assign hdr_pool_ok = (drain_state == DRAIN_IDLE) & ~drain_start & (reserved <= 5'(POOL_DEPTH));

endmodule
