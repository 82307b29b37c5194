module tme_wildcard
  import tme_pkg::*;
#(
  parameter int SCRUB_INTERVAL = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // postings
  input  logic                         insert_valid,
  input  logic [KEY_WIDTH-1:0]         insert_key,
  input  logic                         insert_src_any,
  input  logic                         insert_tag_any,
  input  logic [SET_WIDTH-1:0]         insert_set,
  input  logic [SEQ_WIDTH-1:0]         insert_seq,
  input  logic [DESC_WIDTH-1:0]        insert_desc,
  output logic                         insert_credit,

  // lookups
  input  logic                         lookup_valid,
  input  logic [KEY_WIDTH-1:0]         lookup_key,
  input  logic [SET_WIDTH-1:0]         lookup_set,
  output logic                         result_valid,
  output logic                         result_hit0,
  output logic                         result_way0,
  output logic [SEQ_WIDTH-1:0]         result_seq0,
  output logic                         result_hit1,
  output logic                         result_way1,
  output logic [SEQ_WIDTH-1:0]         result_seq1,
  output logic                         lookup_fault,

  // descriptor read and consume
  input  logic                         read_valid,
  input  logic [SET_WIDTH-1:0]         read_set,
  input  logic                         read_way,
  output logic [DESC_WIDTH-1:0]        read_desc,
  input  logic                         consume_valid,
  input  logic [SET_WIDTH-1:0]         consume_set,
  input  logic                         consume_way,

  // error injection
  input  logic                         inject_valid,
  input  logic [SET_WIDTH-1:0]         inject_set,
  input  logic                         inject_way,
  input  logic [ENTRY_WIDTH-1:0]       inject_mask,

  // aging, flush and returns
  input  logic [SEQ_WIDTH-1:0]         now_seq,
  output logic                         flush_request,
  input  logic                         flush_valid,
  output logic                         flush_done,
  output logic                         return_valid,
  input  logic                         return_ready,
  output logic [SET_WIDTH-1:0]         return_set,
  output logic [DESC_COOKIE_WIDTH-1:0] return_cookie,
  output logic [3:0]                   return_status,
  output logic [SEQ_WIDTH-1:0]         return_seq,
  output logic                         ecc_corrected,

  // a cycle without a lookup, asked of the top for a waiting write
  output logic                         lookup_hold
);

  localparam int WORD_WIDTH = 2 * ENTRY_WIDTH;
  localparam int SCRUB_WIDTH = $clog2(SCRUB_INTERVAL);

  // kinds of entry-word reads
  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_DRAIN = 2'd1;
  localparam logic [1:0] KIND_INJECT = 2'd2;
  localparam logic [1:0] KIND_SCRUB = 2'd3;

  // valid bits and key signatures
  logic [SETS-1:0][1:0]      valid_bits;
  logic [SETS-1:0][1:0][7:0] signature;

  // write-through buffer of recently used entry words
  logic [1:0]                      buffer_valid;
  logic [1:0]                      buffer_dirty;
  logic [1:0][SET_WIDTH-1:0]       buffer_set;
  logic [1:0][WORD_WIDTH-1:0]      buffer_word;
  logic                            buffer_lru;
  logic                            buffer_victim;
  logic                            buffer_full_dirty;

  // flush walk and returns
  logic                   flushing;
  logic                   flush_clear;
  logic [SET_WIDTH-1:0]   walk_set;
  logic                   walk_way;
  logic                   walk_request;
  logic                   walk_grant;
  logic                   walk_check;
  logic                   queue_empty;
  logic                   cookie_request;
  logic                   cookie_read;

  // queue
  logic [1:0]                 search_pending;
  logic [INSERT_QUEUE_DEPTH-1:0][1:0] search_slot_hit;
  logic [1:0][SEQ_WIDTH-1:0]  search_seq;
  logic [1:0]                 drain_pending;
  logic [1:0]                 check_pending;
  logic                       read_query_hit;
  logic [DESC_WIDTH-1:0]      read_query_desc;
  logic                       head_valid;
  logic                       queue_backlog;
  logic [2:0]                 head_slot;
  logic [SET_WIDTH-1:0]       head_set;
  logic                       head_way;
  logic [ENTRY_WIDTH-1:0]     head_code;
  logic                       head_done;
  logic [SET_WIDTH-1:0]       head_same_set;
  logic                       head_same_way;
  logic [SET_WIDTH-1:0]       head_next_set;
  logic                       head_next_way;
  logic                       head_advance;
  logic                       head_other_valid;
  logic                       desc_head_valid;
  logic [SET_WIDTH-1:0]       desc_head_set;
  logic                       desc_head_way;
  logic [DESC_WIDTH-1:0]      desc_head_desc;
  logic                       desc_write;
  logic                       read_pending;
  logic [SET_WIDTH-1:0]       read_pending_set;
  logic                       read_pending_way;
  logic                       read_from_cache;
  logic                       memory_read;
  logic                       cache_valid;
  logic [SET_WIDTH-1:0]       cache_set;
  logic                       cache_way;
  logic [DESC_WIDTH-1:0]      cache_desc;
  logic                       cache_hit;
  logic                       cache_fill;
  logic                       cache_clear;

  // memories
  logic                   entry_enable;
  logic                   entry_write;
  logic [SET_WIDTH-1:0]   entry_address;
  logic [WORD_WIDTH-1:0]  entry_write_data;
  logic [WORD_WIDTH-1:0]  entry_read_data;
  logic                   desc_low_enable;
  logic                   desc_high_enable;
  logic [6:0]             desc_address;
  logic [63:0]            desc_low_read_data;
  logic [63:0]            desc_high_read_data;

  // entry-word read pipeline
  logic                   read_issue;
  logic [1:0]             read_kind;
  logic [SET_WIDTH-1:0]   read_word_set;
  logic                   check_modify;
  logic [SET_WIDTH-1:0]   dirty_set;

  logic                   w2_valid;
  logic [1:0]             w2_kind;
  logic [SET_WIDTH-1:0]   w2_set;
  logic                   w2_stale;
  logic                   w3_valid;
  logic [1:0]             w3_kind;
  logic [SET_WIDTH-1:0]   w3_set;
  logic                   w3_stale;
  logic [WORD_WIDTH-1:0]  w3_raw;
  logic                   w4_valid;
  logic [1:0]             w4_kind;
  logic [SET_WIDTH-1:0]   w4_set;
  logic                   w4_stale;
  logic [WORD_WIDTH-1:0]  w4_word;
  logic [1:0]             w4_single;
  logic [1:0]             w4_double;
  logic [1:0]             w4_bits;

  // insert allocation
  logic [1:0]                  insert_free;
  logic                        insert_way;
  logic [ENTRY_DATA_WIDTH-1:0] insert_data;
  logic [ENTRY_WIDTH-1:0]      insert_code;
  logic [7:0]                  insert_context_part;
  logic [7:0]                  insert_tag_part;
  logic [7:0]                  insert_signature;

  // the same choice is made in every set, so the bit writes need no select of the set's valid bits
  logic [SETS-1:0][1:0] set_free;
  logic [SETS-1:0][1:0] set_allocate;

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < 2; way++) begin
        set_free[set][way] = !valid_bits[set][way]
                             || (consume_valid && consume_set == set[SET_WIDTH-1:0] && consume_way == way[0]);
      end
      set_allocate[set][0] = insert_valid && insert_set == set[SET_WIDTH-1:0] && set_free[set][0];
      set_allocate[set][1] = insert_valid && insert_set == set[SET_WIDTH-1:0] && !set_free[set][0];
    end
    insert_free = set_free[insert_set];
  end

  assign insert_way = !insert_free[0];
  assign insert_data = {insert_seq, insert_tag_any, insert_src_any, insert_key};
  assign insert_signature = insert_context_part ^ (insert_tag_any ? 8'd0 : insert_tag_part);

  tme_wildcard_signature u_insert_signature (
    .key          (insert_key),
    .context_part (insert_context_part),
    .tag_part     (insert_tag_part)
  );

  tme_secded_enc u_insert_encoder (
    .data (insert_data),
    .code (insert_code)
  );

  // valid bits, all cleared at the end of a flush
  always_ff @(posedge clk) begin
    if (!rst_n || flush_clear) begin
      valid_bits <= '0;
    end else begin
      if (consume_valid) begin
        valid_bits[consume_set][consume_way] <= 1'b0;
      end
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < 2; way++) begin
          if (set_allocate[set][way]) begin
            valid_bits[set][way] <= 1'b1;
          end
        end
      end
    end
  end

  // key signatures, one clock gate a way
  for (genvar set = 0; set < SETS; set++) begin : g_signature_set
    for (genvar way = 0; way < 2; way++) begin : g_signature_way
      logic       signature_clk;
      logic [7:0] signature_q;

      tme_clock_gate u_gate (
        .clk         (clk),
        .enable      (set_allocate[set][way]),
        .test_enable (scan_en),
        .gated_clk   (signature_clk)
      );

      always_ff @(posedge signature_clk) begin
        signature_q <= insert_signature;
      end

      assign signature[set][way] = signature_q;
    end
  end

  // lookup stage 0: valid bits and signatures of the set
  logic [1:0]   lookup_bits;
  logic [1:0]   lookup_need;
  logic [7:0]   lookup_context_part;
  logic [7:0]   lookup_tag_part;

  tme_wildcard_signature u_lookup_signature (
    .key          (lookup_key),
    .context_part (lookup_context_part),
    .tag_part     (lookup_tag_part)
  );

  always_comb begin
    lookup_bits = valid_bits[lookup_set];
    for (int way = 0; way < 2; way++) begin
      lookup_need[way] = lookup_bits[way]
                         && (signature[lookup_set][way] == (lookup_context_part ^ lookup_tag_part)
                             || signature[lookup_set][way] == lookup_context_part);
    end
  end

  logic                   s1_valid;
  logic [KEY_WIDTH-1:0]   s1_key;
  logic [SET_WIDTH-1:0]   s1_set;
  logic [1:0]             s1_bits;
  logic [1:0]             s1_need;
  logic                   s1_consume_valid;
  logic [SET_WIDTH-1:0]   s1_consume_set;
  logic                   s1_consume_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_consume_valid <= 1'b0;
    end else begin
      s1_valid <= lookup_valid;
      s1_consume_valid <= consume_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_key <= lookup_key;
    s1_set <= lookup_set;
    s1_bits <= lookup_bits;
    s1_need <= lookup_need;
    s1_consume_set <= consume_set;
    s1_consume_way <= consume_way;
  end

  // lookup stage 1: queue, buffer, and the read decision
  logic [1:0]                 s1_cleared;
  logic [1:0]                 s1_live;
  logic [1:0]                 lookup_resident_entry;
  logic                       lookup_resident;
  logic                       lookup_entry;
  logic [1:0][1:0]            buffer_hit;
  logic [1:0]                 buffer_live;
  logic [1:0][SEQ_WIDTH-1:0]  early_seq;
  logic [1:0]                 late;
  logic                       lookup_read;

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer_entry
    for (genvar way = 0; way < 2; way++) begin : g_buffer_way
      tme_wildcard_match u_match (
        .entry (buffer_word[entry][way*ENTRY_WIDTH +: ENTRY_DATA_WIDTH]),
        .key   (s1_key),
        .match (buffer_hit[entry][way])
      );
    end
  end

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      s1_cleared[way] = s1_consume_valid && s1_consume_set == s1_set && s1_consume_way == way[0];
    end
    s1_live = s1_bits & ~s1_cleared;
    for (int entry = 0; entry < 2; entry++) begin
      lookup_resident_entry[entry] = buffer_valid[entry] && buffer_set[entry] == s1_set;
    end
    lookup_resident = |lookup_resident_entry;
    lookup_entry = lookup_resident_entry[1];
    for (int way = 0; way < 2; way++) begin
      buffer_live[way] = lookup_resident && s1_live[way];
      if (search_pending[way]) begin
        early_seq[way] = search_seq[way];
      end else begin
        early_seq[way] = buffer_word[lookup_entry][way*ENTRY_WIDTH + WILDCARD_SEQ_LSB +: SEQ_WIDTH];
      end
      late[way] = !search_pending[way] && !lookup_resident && s1_need[way] && !s1_cleared[way];
    end
    lookup_read = s1_valid && (|late);
  end

  // lookup stages 2 to 4 carry the key and the early results
  logic                       s2_valid;
  logic                       s3_valid;
  logic                       s4_valid;
  logic [KEY_WIDTH-1:0]       s2_key;
  logic [KEY_WIDTH-1:0]       s3_key;
  logic [KEY_WIDTH-1:0]       s4_key;
  logic [1:0]                 s2_early_hit;
  logic [1:0]                 s3_early_hit;
  logic [1:0]                 s4_early_hit;
  logic [1:0][SEQ_WIDTH-1:0]  s2_early_seq;
  logic [1:0][1:0]            s2_buffer_hit;
  logic [1:0]                 s2_buffer_live;
  logic                       s2_buffer_entry;
  logic [1:0]                 s2_search_pending;
  logic [INSERT_QUEUE_DEPTH-1:0][1:0] s2_search_slot_hit;
  logic [1:0]                 s2_search_hit;
  logic [1:0][SEQ_WIDTH-1:0]  s3_early_seq;
  logic [1:0][SEQ_WIDTH-1:0]  s4_early_seq;
  logic [1:0]                 s2_late;
  logic [1:0]                 s3_late;
  logic [1:0]                 s4_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s2_late <= '0;
      s3_late <= '0;
      s4_late <= '0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s2_late <= s1_valid ? late : 2'b00;
      s3_late <= s2_late;
      s4_late <= s3_late;
    end
  end

  always_ff @(posedge clk) begin
    s2_key <= s1_key;
    s3_key <= s2_key;
    s4_key <= s3_key;
    s2_buffer_hit <= buffer_hit;
    s2_buffer_live <= buffer_live;
    s2_buffer_entry <= lookup_entry;
    s2_search_pending <= search_pending;
    s2_search_slot_hit <= search_slot_hit;
    s3_early_hit <= s2_early_hit;
    s4_early_hit <= s3_early_hit;
    s2_early_seq <= early_seq;
    s3_early_seq <= s2_early_seq;
    s4_early_seq <= s3_early_seq;
  end

  // the key compares of stage 1, of the buffer and of each queue slot, are registered before
  // their select, which takes the stage 1 state registered beside them, so stage 2 gives the
  // same early result one cycle later
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      s2_search_hit[way] = 1'b0;
      for (int slot = 0; slot < INSERT_QUEUE_DEPTH; slot++) begin
        s2_search_hit[way] = s2_search_hit[way] | s2_search_slot_hit[slot][way];
      end
      s2_early_hit[way] = s2_search_pending[way] ? s2_search_hit[way]
                                                 : s2_buffer_live[way] && s2_buffer_hit[s2_buffer_entry][way];
    end
  end

  // entry-word read pipeline, shared by lookups, drains, injection, the scrubber and the flush walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
      w3_valid <= 1'b0;
      w4_valid <= 1'b0;
    end else begin
      w2_valid <= read_issue;
      w3_valid <= w2_valid;
      w4_valid <= w3_valid;
    end
  end

  // a word read before a change to its set may no longer be written back or buffered; each source
  // of a change is compared on its own, so the compares do not wait for the port's grant
  logic w2_changed;
  logic w3_changed;
  logic read_changed;

  always_ff @(posedge clk) begin
    w2_kind <= read_kind;
    w2_set <= read_word_set;
    w2_stale <= read_changed;
    w3_kind <= w2_kind;
    w3_set <= w2_set;
    w3_stale <= w2_stale || w2_changed;
    w3_raw <= entry_read_data;
    w4_kind <= w3_kind;
    w4_set <= w3_set;
    w4_stale <= w3_stale || w3_changed;
    for (int way = 0; way < 2; way++) begin
      w4_bits[way] <= valid_bits[w3_set][way]
                      && !(consume_valid && consume_set == w3_set && consume_way == way[0]);
    end
  end

  // single-bit correction of both ways
  for (genvar way = 0; way < 2; way++) begin : g_decode
    logic [ENTRY_DATA_WIDTH-1:0] corrected;
    logic                        single_error;
    logic                        double_error;
    logic [7:0]                  syndrome;
    logic                        check_bit_error;

    tme_secded_dec u_decoder (
      .code         (w3_raw[way*ENTRY_WIDTH +: ENTRY_WIDTH]),
      .data         (corrected),
      .single_error (single_error),
      .double_error (double_error),
      .syndrome     (syndrome)
    );

    // a syndrome of weight one names a check bit
    assign check_bit_error = single_error && ((syndrome & (syndrome - 8'd1)) == 8'd0);

    // an injection's read keeps the codeword as stored, so that its mask lands on the stored bits
    // and every other error of the word stays for a lookup or the scrubber to correct and count
    always_ff @(posedge clk) begin
      if (w3_kind == KIND_INJECT) begin
        w4_word[way*ENTRY_WIDTH +: ENTRY_WIDTH] <= w3_raw[way*ENTRY_WIDTH +: ENTRY_WIDTH];
      end else begin
        w4_word[way*ENTRY_WIDTH +: ENTRY_WIDTH] <= {
          w3_raw[way*ENTRY_WIDTH + ENTRY_DATA_WIDTH +: 8] ^ (check_bit_error ? syndrome : 8'd0),
          corrected
        };
      end
      w4_single[way] <= single_error;
      w4_double[way] <= double_error;
    end
  end

  // lookup stage 4: compare the words read from the memory
  logic [1:0]                 word_hit;
  logic [1:0]                 s4_hit;
  logic [1:0][SEQ_WIDTH-1:0]  s4_seq;

  for (genvar way = 0; way < 2; way++) begin : g_word_match
    tme_wildcard_match u_match (
      .entry (w4_word[way*ENTRY_WIDTH +: ENTRY_DATA_WIDTH]),
      .key   (s4_key),
      .match (word_hit[way])
    );

    assign s4_hit[way] = s4_late[way] ? word_hit[way] && !w4_double[way] : s4_early_hit[way];
    assign s4_seq[way] = s4_late[way] ? w4_word[way*ENTRY_WIDTH + WILDCARD_SEQ_LSB +: SEQ_WIDTH]
                                      : s4_early_seq[way];
  end

  // lookup stages 5 and 6: oldest first
  logic                       s5_valid;
  logic [1:0]                 s5_hit;
  logic [1:0][SEQ_WIDTH-1:0]  s5_seq;
  logic [SEQ_WIDTH-1:0]       s5_difference;
  logic                       s6_valid;
  logic [1:0]                 s6_hit;
  logic [1:0][SEQ_WIDTH-1:0]  s6_seq;
  logic                       s6_first;

  assign s5_difference = s5_seq[0] - s5_seq[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      result_valid <= 1'b0;
      s5_hit <= '0;
      s6_hit <= '0;
      s6_first <= 1'b0;
      result_hit0 <= 1'b0;
      result_hit1 <= 1'b0;
      result_way0 <= 1'b0;
      result_way1 <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_hit <= s4_valid ? s4_hit : 2'b00;
      s6_valid <= s5_valid;
      s6_hit <= s5_hit;
      s6_first <= !s5_hit[0] || (s5_hit[1] && !s5_difference[SEQ_WIDTH-1]);
      result_valid <= s6_valid;
      result_hit0 <= |s6_hit;
      result_hit1 <= &s6_hit;
      result_way0 <= s6_first;
      result_way1 <= !s6_first;
    end
  end

  always_ff @(posedge clk) begin
    s5_seq <= s4_seq;
    s6_seq <= s5_seq;
    result_seq0 <= s6_seq[s6_first];
    result_seq1 <= s6_seq[!s6_first];
  end

  // word checks: correction, double-bit errors and aging
  logic [1:0]             check_bits;
  logic [1:0]             relevant;
  logic                   fresh;
  logic [1:0]             singles;
  logic [1:0]             doubles;
  logic [1:0]             aged;
  logic [1:0]             check_resident_entry;
  logic                   check_resident;
  logic                   check_allocate;
  logic                   check_mark_dirty;
  logic                   check_counts;
  logic                   check_kept;

  always_comb begin
    check_bits = w4_bits;
    relevant = check_bits & ~check_pending;
    fresh = w4_valid && !w4_stale;
    singles = w4_single & relevant;
    doubles = w4_double & relevant;
    for (int way = 0; way < 2; way++) begin
      logic [SEQ_WIDTH-1:0] age;
      age = now_seq - w4_word[way*ENTRY_WIDTH + WILDCARD_SEQ_LSB +: SEQ_WIDTH];
      aged[way] = relevant[way] && !w4_double[way] && (|age[SEQ_WIDTH-1:AGE_LIMIT_LOG2]);
    end
    for (int entry = 0; entry < 2; entry++) begin
      check_resident_entry[entry] = buffer_valid[entry] && buffer_set[entry] == w4_set;
    end
    check_resident = |check_resident_entry;
  end

  assign check_counts = fresh && w4_kind != KIND_INJECT && doubles == 2'b00;

  // an aged entry or a double-bit error stays stored and asks for a flush; a lookup that read a
  // double-bit error also reports it with its result
  logic broken_found;
  logic aged_found;
  logic s4_fault;
  logic s5_fault;
  logic s6_fault;

  assign broken_found = fresh && w4_kind != KIND_INJECT && doubles != 2'b00;
  assign aged_found = fresh && w4_kind == KIND_SCRUB && aged != 2'b00;
  assign s4_fault = s4_valid && s4_late != 2'b00 && broken_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
      s5_fault <= 1'b0;
      s6_fault <= 1'b0;
      lookup_fault <= 1'b0;
    end else begin
      if (flush_valid) begin
        flush_request <= 1'b0;
      end else if ((broken_found || aged_found) && !flushing) begin
        flush_request <= 1'b1;
      end
      s5_fault <= s4_fault;
      s6_fault <= s5_fault;
      lookup_fault <= s6_fault;
    end
  end

  // entry-word port: lookups first, then writes, then background reads
  typedef enum logic [1:0] {
    RMW_IDLE,
    RMW_WAIT
  } rmw_state_t;

  rmw_state_t             rmw_state;
  logic [1:0]             rmw_wait_kind;
  logic [2:0]             rmw_slot;
  logic                   inject_pending;
  logic [SET_WIDTH-1:0]   inject_pending_set;
  logic                   inject_pending_way;
  logic [ENTRY_WIDTH-1:0] inject_pending_mask;
  logic [WORD_WIDTH-1:0]  inject_word_mask;

  logic                   head_preserve;
  logic [1:0]             head_resident_entry;
  logic                   head_resident;
  logic [1:0]             inject_resident_entry;
  logic                   inject_resident;

  logic                   write_request;
  logic [SET_WIDTH-1:0]   write_set;
  logic [WORD_WIDTH-1:0]  write_word;
  logic                   write_is_drain;
  logic                   write_broken;
  logic                   write_grant;
  logic                   background_read_request;
  logic [1:0]             background_read_kind;
  logic [SET_WIDTH-1:0]   background_read_set;
  logic                   background_read_grant;
  logic                   dirty_request;
  logic                   dirty_entry;
  logic                   dirty_grant;
  logic                   writeback_first;
  logic                   writeback_held;
  logic                   check_holds_port;
  logic                   scrub_request;
  logic [SET_WIDTH-1:0]   scrub_set;
  logic                   scrub_grant;
  logic                   scan_request;
  logic [SET_WIDTH-1:0]   scan_set;
  logic                   scan_grant;
  logic                   rmw_word_ready;

  // the valid bit of the head's other way is taken a cycle late: a way that became valid since is
  // still queued, so drain_pending covers it, and one that became free only costs a read; a head
  // just pushed is held for that cycle by the queue
  always_ff @(posedge clk) begin
    head_other_valid <= head_advance ? valid_bits[head_next_set][!head_next_way]
                                     : valid_bits[head_same_set][!head_same_way];
  end

  always_comb begin
    head_preserve = head_other_valid && !drain_pending[!head_way];
    for (int entry = 0; entry < 2; entry++) begin
      head_resident_entry[entry] = buffer_valid[entry] && buffer_set[entry] == head_set;
      inject_resident_entry[entry] = buffer_valid[entry] && buffer_set[entry] == inject_pending_set;
    end
    head_resident = |head_resident_entry;
    inject_resident = |inject_resident_entry;
    inject_word_mask = inject_pending_way ? {inject_pending_mask, {ENTRY_WIDTH{1'b0}}}
                                          : {{ENTRY_WIDTH{1'b0}}, inject_pending_mask};
  end

  // the read for this operation has reached the check stage
  assign rmw_word_ready = rmw_state == RMW_WAIT && w4_valid && w4_kind == rmw_wait_kind;

  always_comb begin
    write_request = 1'b0;
    write_set = head_set;
    write_word = '0;
    write_is_drain = 1'b0;
    write_broken = 1'b0;
    background_read_request = 1'b0;
    background_read_kind = KIND_DRAIN;
    background_read_set = head_set;
    if (rmw_state == RMW_IDLE) begin
      if (inject_pending) begin
        write_set = inject_pending_set;
        background_read_set = inject_pending_set;
        background_read_kind = KIND_INJECT;
        if (inject_resident) begin
          write_request = 1'b1;
          write_word = buffer_word[inject_resident_entry[1]] ^ inject_word_mask;
        end else begin
          background_read_request = 1'b1;
        end
      end else if (head_valid) begin
        if (head_resident || !head_preserve) begin
          write_request = 1'b1;
          write_is_drain = 1'b1;
          write_word = head_resident ? buffer_word[head_resident_entry[1]] : '0;
          // the way is written with constant selects, because a variable one is re-emitted for the
          // mutant runs as a select with a negative base, which the simulator reads as zero
          if (head_way) begin
            write_word[ENTRY_WIDTH +: ENTRY_WIDTH] = head_code;
          end else begin
            write_word[0 +: ENTRY_WIDTH] = head_code;
          end
        end else begin
          background_read_request = 1'b1;
        end
      end
    end else if (rmw_word_ready && fresh) begin
      if (rmw_wait_kind == KIND_INJECT) begin
        write_request = 1'b1;
        write_set = inject_pending_set;
        write_word = w4_word ^ inject_word_mask;
      end else if (head_valid && head_slot == rmw_slot) begin
        write_request = 1'b1;
        write_is_drain = 1'b1;
        write_broken = doubles != 2'b00;
        write_word = w4_word;
        if (head_way) begin
          write_word[ENTRY_WIDTH +: ENTRY_WIDTH] = head_code;
        end else begin
          write_word[0 +: ENTRY_WIDTH] = head_code;
        end
      end
    end
  end

  always_comb begin
    dirty_request = |(buffer_valid & buffer_dirty);
    dirty_entry = !(buffer_valid[0] && buffer_dirty[0]);
  end

  // a word at the check stage with a single-bit error keeps writes off the port for that cycle, so
  // that its correction can reach the buffer; the read-modify-write unit's own write of that word
  // holds the correction already
  assign check_holds_port = fresh && w4_kind != KIND_INJECT && (w4_single & w4_bits) != 2'b00
                            && !(rmw_state != RMW_IDLE && write_request);
  // a write-back goes ahead of other writes while both buffered words wait, since no lookup word can
  // enter the buffer then, and in the cycle that its lookup hold frees
  assign writeback_first = dirty_request && (buffer_full_dirty || writeback_held);
  assign write_grant = write_request && !lookup_read && !check_holds_port && !writeback_first;
  assign dirty_grant = dirty_request && !lookup_read && (!write_request || writeback_first) && !check_holds_port;
  assign background_read_grant = background_read_request && !lookup_read && !write_request && !dirty_request;
  // the flush walk takes the scrubber's place
  assign scan_request = flushing ? walk_request : scrub_request;
  assign scan_set = flushing ? walk_set : scrub_set;
  assign scan_grant = scan_request && !lookup_read && !write_request && !dirty_request
                      && !background_read_request;
  assign scrub_grant = scan_grant && !flushing;
  assign walk_grant = scan_grant && flushing;
  assign head_done = write_grant && write_is_drain;

  assign entry_enable = lookup_read || write_request || dirty_request || background_read_request
                        || scan_request;
  assign entry_write = write_grant || dirty_grant;
  assign read_issue = lookup_read || background_read_grant || scan_grant;

  always_comb begin
    if (lookup_read) begin
      entry_address = s1_set;
      read_kind = KIND_LOOKUP;
    end else if (write_request && !writeback_first) begin
      entry_address = write_set;
      read_kind = KIND_LOOKUP;
    end else if (dirty_request) begin
      entry_address = dirty_set;
      read_kind = KIND_LOOKUP;
    end else if (background_read_request) begin
      entry_address = background_read_set;
      read_kind = background_read_kind;
    end else begin
      entry_address = scan_set;
      read_kind = KIND_SCRUB;
    end
    read_word_set = entry_address;
    entry_write_data = (write_request && !writeback_first) ? write_word : buffer_word[dirty_entry];
  end

  // check-stage actions on the buffer happen only in a cycle without a word write, and never evict
  // a corrected word that waits for its write-back
  assign check_allocate = check_counts && !entry_write && !check_resident && !buffer_full_dirty
                          && (w4_kind == KIND_LOOKUP || w4_kind == KIND_DRAIN || singles != 2'b00);
  assign check_mark_dirty = check_counts && !entry_write && check_resident && singles != 2'b00;

  assign check_modify = check_allocate || check_mark_dirty;

  // a correction counts once it is kept for the memory, in the buffer or by the read-modify-write
  // unit's write; one that finds both entries waiting for their write-backs stays stored for a
  // later read to correct and count
  assign check_kept = check_modify || (write_grant && rmw_state != RMW_IDLE);
  assign dirty_set = buffer_set[dirty_entry];

  // changes that make a word in the read pipeline stale
  always_comb begin
    w2_changed = (write_grant && write_set == w2_set) || (dirty_grant && dirty_set == w2_set)
                 || (check_modify && w4_set == w2_set);
    w3_changed = (write_grant && write_set == w3_set) || (dirty_grant && dirty_set == w3_set)
                 || (check_modify && w4_set == w3_set);
    if (lookup_read) begin
      read_changed = check_modify && w4_set == s1_set;
    end else if (background_read_request) begin
      read_changed = check_modify && w4_set == background_read_set;
    end else begin
      read_changed = check_modify && w4_set == scan_set;
    end
  end

  // read-modify-write sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_state <= RMW_IDLE;
      rmw_wait_kind <= KIND_DRAIN;
      rmw_slot <= '0;
      inject_pending <= 1'b0;
    end else begin
      case (rmw_state)
        RMW_IDLE: begin
          if (background_read_grant) begin
            rmw_state <= RMW_WAIT;
            rmw_wait_kind <= background_read_kind;
            rmw_slot <= head_slot;
          end
        end
        default: begin
          if (rmw_word_ready) begin
            rmw_state <= RMW_IDLE;
          end
        end
      endcase
      if (write_grant && !write_is_drain) begin
        inject_pending <= 1'b0;
      end else if (inject_valid && !inject_pending) begin
        inject_pending <= 1'b1;
      end
    end
  end

  logic inject_load;
  logic inject_clk;

  assign inject_load = inject_valid && !inject_pending;

  tme_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (inject_load),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    inject_pending_set <= inject_set;
    inject_pending_way <= inject_way;
    inject_pending_mask <= inject_mask;
  end

  // buffer updates, one per cycle; an entry that waits for its write-back is never the victim
  assign buffer_full_dirty = &(buffer_valid & buffer_dirty);

  always_comb begin
    if (!buffer_valid[0]) begin
      buffer_victim = 1'b0;
    end else if (!buffer_valid[1]) begin
      buffer_victim = 1'b1;
    end else if (buffer_dirty[buffer_lru] && !buffer_dirty[!buffer_lru]) begin
      buffer_victim = !buffer_lru;
    end else begin
      buffer_victim = buffer_lru;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_dirty <= '0;
      buffer_lru <= 1'b0;
    end else if (write_grant && write_is_drain) begin
      if (head_resident && rmw_state == RMW_IDLE) begin
        buffer_dirty[head_resident_entry[1]] <= 1'b0;
        buffer_lru <= !head_resident_entry[1];
      end else if (!write_broken && !buffer_full_dirty) begin
        buffer_valid[buffer_victim] <= 1'b1;
        buffer_dirty[buffer_victim] <= 1'b0;
        buffer_lru <= !buffer_victim;
      end
    end else if (write_grant) begin
      if (inject_resident_entry[0]) begin
        buffer_valid[0] <= 1'b0;
      end
      if (inject_resident_entry[1]) begin
        buffer_valid[1] <= 1'b0;
      end
    end else if (dirty_grant) begin
      buffer_dirty[dirty_entry] <= 1'b0;
    end else if (check_allocate) begin
      buffer_valid[buffer_victim] <= 1'b1;
      buffer_dirty[buffer_victim] <= singles != 2'b00;
      buffer_lru <= !buffer_victim;
    end else if (check_mark_dirty) begin
      buffer_dirty[check_resident_entry[1]] <= 1'b1;
    end else if (s1_valid && lookup_resident) begin
      buffer_lru <= !lookup_entry;
    end
  end

  // buffer entries, one clock gate an entry; a drain into a resident entry writes its set again
  // with the same value, so the set and the word share one enable; a word that holds a double-bit
  // error in a valid way is written to the memory but kept out of the buffer, where it would match
  logic                  buffer_drain;
  logic                  buffer_drain_entry;
  logic [1:0]            buffer_load;
  logic [SET_WIDTH-1:0]  buffer_set_next;
  logic [WORD_WIDTH-1:0] buffer_word_next;

  logic                  drain_resident;

  assign drain_resident = head_resident && rmw_state == RMW_IDLE;
  assign buffer_drain = write_grant && write_is_drain && !write_broken && (drain_resident || !buffer_full_dirty);
  assign buffer_drain_entry = drain_resident ? head_resident_entry[1] : buffer_victim;
  assign buffer_set_next = buffer_drain ? write_set : w4_set;
  assign buffer_word_next = buffer_drain ? write_word : w4_word;

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer_data
    logic                  buffer_clk;
    logic [SET_WIDTH-1:0]  buffer_set_q;
    logic [WORD_WIDTH-1:0] buffer_word_q;

    assign buffer_load[entry] = (buffer_drain && buffer_drain_entry == entry[0])
                                || (check_allocate && buffer_victim == entry[0]);

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_set_q <= buffer_set_next;
      buffer_word_q <= buffer_word_next;
    end

    assign buffer_set[entry] = buffer_set_q;
    assign buffer_word[entry] = buffer_word_q;
  end

  // patrol scrubber
  logic [SCRUB_WIDTH-1:0] scrub_timer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_timer <= '0;
      scrub_request <= 1'b0;
      scrub_set <= '0;
    end else if (scrub_grant) begin
      scrub_request <= 1'b0;
      scrub_set <= scrub_set + 1'b1;
    end else if (!scrub_request) begin
      scrub_timer <= scrub_timer + 1'b1;
      scrub_request <= scrub_timer == SCRUB_WIDTH'(SCRUB_INTERVAL - 1);
    end
  end

  // lookup hold. Once a write-back or an injection has waited for the port in 8 cycles running, or
  // the queue's head posting has waited 8 cycles for its entry word while three or more postings
  // wait for theirs, or 32 cycles alone, the table asks the top for a cycle without a lookup, then
  // for every fourth cycle until it is idle: no posting's entry word to write, no write-back, no
  // injection and no read-modify-write under way. A shorter wait costs no posting rate, since the
  // queue and its credits take the postings, so the holds start only once the queue falls behind.
  // The top keeps hdr_ready at 0 for one cycle after each hold, and stage 1 is then empty 4 cycles
  // after it. Holds fall on one phase of a count from reset; the banks leave reset two cycles after
  // the table (the top's partition reset register and their own), so the count starts at 2 and the
  // table's holds fall in the banks' hold cycles, where one cycle without a header serves both. A
  // posting beside a stored entry and an injection need a read and then a write: while the queue's
  // head is such a posting, or an injection waits, or a read-modify-write is under way, the table
  // also asks for the cycle after the banks' hold cycle, so that one word's write takes the first
  // freed cycle and the next one's read the second. A write-back refused while the holds run goes
  // first from then until it is granted
  localparam int REFUSALS = 8;
  localparam int HEAD_WAIT = 8;
  localparam int LONE_WAIT = 32;
  logic       refused;
  logic       writeback_refused;
  logic       hold_start;
  logic       hold_active;
  logic       hold_two;
  logic       table_idle;
  logic [2:0] refused_count;
  logic [4:0] head_wait;
  logic [1:0] hold_phase;

  assign writeback_refused = dirty_request && !dirty_grant;
  assign refused = writeback_refused || (write_request && !write_grant)
                   || (background_read_request && !background_read_grant);
  assign hold_start = (refused && (writeback_refused || inject_pending) && refused_count == 3'(REFUSALS - 1))
                      || (queue_backlog && head_wait >= 5'(HEAD_WAIT - 1)) || head_wait == 5'(LONE_WAIT - 1);
  assign hold_two = (head_valid && head_preserve) || inject_pending || rmw_state != RMW_IDLE;
  assign table_idle = !head_valid && !dirty_request && !inject_pending && rmw_state == RMW_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_count <= 3'd0;
      head_wait <= 5'd0;
      hold_active <= 1'b0;
      hold_phase <= 2'd2;
      writeback_held <= 1'b0;
      lookup_hold <= 1'b0;
    end else begin
      if (!refused) begin
        refused_count <= 3'd0;
      end else if (!hold_start) begin
        refused_count <= refused_count + 3'd1;
      end
      if (!head_valid || head_done) begin
        head_wait <= 5'd0;
      end else if (head_wait != 5'(LONE_WAIT - 1)) begin
        head_wait <= head_wait + 5'd1;
      end
      if (hold_start) begin
        hold_active <= 1'b1;
      end else if (table_idle) begin
        hold_active <= 1'b0;
      end
      if (dirty_grant) begin
        writeback_held <= 1'b0;
      end else if (writeback_refused && (hold_start || hold_active)) begin
        writeback_held <= 1'b1;
      end
      hold_phase <= hold_phase + 2'd1;
      lookup_hold <= (hold_start || hold_active) && (hold_phase == 2'd3 || (hold_phase == 2'd0 && hold_two));
    end
  end

  // corrected-error pulses, one per way
  logic extra_corrected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
      extra_corrected <= 1'b0;
    end else begin
      ecc_corrected <= (check_counts && check_kept && singles != 2'b00) || extra_corrected;
      extra_corrected <= check_counts && check_kept && (&singles);
    end
  end

  // no lookup runs during a flush and the walk reads one word at a time, so every correction that
  // the flush meets is kept and counted
  assert property (@(posedge clk) disable iff (!rst_n) !(flushing && check_counts && singles != 2'b00 && !check_kept));

  // flush walk and returns
  logic                   walk_double;
  logic                   walk_aged;
  logic [SEQ_WIDTH-1:0]   walk_seq;

  assign walk_check = w4_valid && w4_kind == KIND_SCRUB;
  assign walk_double = walk_way ? w4_double[1] : w4_double[0];
  assign walk_aged = walk_way ? aged[1] : aged[0];
  assign walk_seq = walk_way ? w4_word[ENTRY_WIDTH + WILDCARD_SEQ_LSB +: SEQ_WIDTH]
                             : w4_word[WILDCARD_SEQ_LSB +: SEQ_WIDTH];

  tme_wildcard_return u_return (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flush_valid    (flush_valid),
    .queue_empty    (queue_empty),
    .flushing       (flushing),
    .clear          (flush_clear),
    .flush_done     (flush_done),
    .walk_set       (walk_set),
    .walk_way       (walk_way),
    .walk_valid     (valid_bits[walk_set][walk_way]),
    .read_request   (walk_request),
    .read_grant     (walk_grant),
    .check_valid    (walk_check),
    .check_double   (walk_double),
    .check_aged     (walk_aged),
    .check_seq      (walk_seq),
    .cookie_request (cookie_request),
    .cookie_read    (cookie_read),
    .cookie_data    (desc_high_read_data[DESC_COOKIE_LSB-64 +: DESC_COOKIE_WIDTH]),
    .return_valid   (return_valid),
    .return_ready   (return_ready),
    .return_set     (return_set),
    .return_cookie  (return_cookie),
    .return_status  (return_status),
    .return_seq     (return_seq)
  );

  // pending-insert queue
  tme_wildcard_queue u_queue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .push_valid           (insert_valid),
    .push_set             (insert_set),
    .push_way             (insert_way),
    .push_code            (insert_code),
    .push_desc            (insert_desc),
    .kill_valid           (consume_valid),
    .kill_set             (consume_set),
    .kill_way             (consume_way),
    .search_key           (s1_key),
    .search_set           (s1_set),
    .search_pending       (search_pending),
    .search_slot_hit      (search_slot_hit),
    .search_seq           (search_seq),
    .drain_query_set      (head_set),
    .drain_query_pending  (drain_pending),
    .check_query_set      (w4_set),
    .check_query_pending  (check_pending),
    .read_query_set       (read_pending_set),
    .read_query_way       (read_pending_way),
    .read_query_hit       (read_query_hit),
    .read_query_desc      (read_query_desc),
    .empty                (queue_empty),
    .backlog              (queue_backlog),
    .head_valid           (head_valid),
    .head_slot            (head_slot),
    .head_set             (head_set),
    .head_way             (head_way),
    .head_code            (head_code),
    .head_done            (head_done),
    .same_slot_set        (head_same_set),
    .same_slot_way        (head_same_way),
    .next_slot_set        (head_next_set),
    .next_slot_way        (head_next_way),
    .head_advance         (head_advance),
    .desc_head_valid      (desc_head_valid),
    .desc_head_set        (desc_head_set),
    .desc_head_way        (desc_head_way),
    .desc_head_desc       (desc_head_desc),
    .desc_head_done       (desc_write),
    .credit               (insert_credit)
  );

  // descriptor port: header reads first, then the return cookie, then queued writes
  // the final select reads the candidate of every header, often the same posting again, so the
  // last descriptor read is kept and such repeats leave the port to the queued writes
  assign cache_hit = cache_valid && cache_set == read_set && cache_way == read_way;
  assign memory_read = read_valid && !cache_hit;

  // read_way is decided late in the final select, so the port is set up for both ways and
  // read_way picks one at the memory pins
  logic [1:0]      memory_read_way;
  logic [1:0]      cookie_read_way;
  logic [1:0]      desc_write_way;
  logic [1:0][6:0] desc_address_way;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      memory_read_way[way] = read_valid && !(cache_valid && cache_set == read_set && cache_way == way[0]);
      cookie_read_way[way] = cookie_request && !memory_read_way[way];
      desc_write_way[way] = !memory_read_way[way] && !cookie_read_way[way] && desc_head_valid;
      if (memory_read_way[way]) begin
        desc_address_way[way] = {read_set, way[0]};
      end else if (cookie_read_way[way]) begin
        desc_address_way[way] = {walk_set, walk_way};
      end else begin
        desc_address_way[way] = {desc_head_set, desc_head_way};
      end
    end
  end

  // the two sides agree while read_valid is low, whatever read_way is then
  assign cookie_read = read_way ? cookie_read_way[1] : cookie_read_way[0];
  assign desc_write = read_way ? desc_write_way[1] : desc_write_way[0];
  assign desc_address = read_way ? desc_address_way[1] : desc_address_way[0];
  assign desc_low_enable = read_way ? memory_read_way[1] || desc_write_way[1] : memory_read_way[0] || desc_write_way[0];
  assign desc_high_enable = read_way ? memory_read_way[1] || cookie_read_way[1] || desc_write_way[1]
                                     : memory_read_way[0] || cookie_read_way[0] || desc_write_way[0];

  // a descriptor still queued is taken from the queue in the cycle after the read; it cannot be
  // written in between, since the read holds the descriptor port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_from_cache <= 1'b0;
    end else begin
      read_pending <= memory_read;
      read_from_cache <= read_valid && cache_hit;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_set <= read_set;
    read_pending_way <= read_way;
  end

  always_comb begin
    if (read_from_cache) begin
      read_desc = cache_desc;
    end else if (read_pending && read_query_hit) begin
      read_desc = read_query_desc;
    end else begin
      read_desc = {desc_high_read_data, desc_low_read_data};
    end
  end

  // a new posting in the cached set clears the copy, and one in the set just read stops its fill,
  // since the header that read it may have consumed it in this cycle; a fill also waits while a
  // read of the cached set may be taking the copy, judged without read_way, which comes late
  assign cache_clear = insert_valid && insert_set == cache_set;
  assign cache_fill = read_pending && !(read_valid && cache_valid && cache_set == read_set)
                      && !(insert_valid && insert_set == read_pending_set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= 1'b0;
    end else if (cache_fill) begin
      cache_valid <= 1'b1;
    end else if (cache_clear) begin
      cache_valid <= 1'b0;
    end
  end

  logic cache_clk;

  tme_clock_gate u_cache_gate (
    .clk         (clk),
    .enable      (cache_fill),
    .test_enable (scan_en),
    .gated_clk   (cache_clk)
  );

  always_ff @(posedge cache_clk) begin
    cache_set <= read_pending_set;
    cache_way <= read_pending_way;
    cache_desc <= read_desc;
  end

  // memories
  tme_sram_64x256 u_entries (
    .clk        (clk),
    .enable     (entry_enable),
    .write      (entry_write),
    .address    (entry_address),
    .write_data (entry_write_data),
    .read_data  (entry_read_data)
  );

  tme_sram_128x64 u_desc_low (
    .clk        (clk),
    .enable     (desc_low_enable),
    .write      (desc_write),
    .address    (desc_address),
    .write_data (desc_head_desc[63:0]),
    .read_data  (desc_low_read_data)
  );

  tme_sram_128x64 u_desc_high (
    .clk        (clk),
    .enable     (desc_high_enable),
    .write      (desc_write),
    .address    (desc_address),
    .write_data (desc_head_desc[127:64]),
    .read_data  (desc_high_read_data)
  );

endmodule
