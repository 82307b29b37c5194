module tme_bank_lookup #(
  parameter int WAYS = 8,
  parameter int SIGNATURE_WIDTH = 4,
  parameter int SLOTS = 8,
  parameter int BUFFER_SETS = 3
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // lookup from the port register
  input  logic                                  lookup_valid,
  input  logic [71:0]                           lookup_key,
  input  logic [5:0]                            lookup_set,
  input  logic [SIGNATURE_WIDTH-1:0]            lookup_signature,

  // set state
  input  logic [WAYS-1:0]                       table_available,
  input  logic [WAYS-1:0]                       table_fresh,
  input  logic [WAYS-1:0][SIGNATURE_WIDTH-1:0]  table_signature,
  output logic [5:0]                            select_set,
  input  logic [WAYS*(WAYS-1)/2-1:0]            select_pairs,

  // insert presented in this cycle, and the way allocated for it, a cycle later
  input  logic                                  insert_valid,
  input  logic [5:0]                            insert_set,
  input  logic [71:0]                           insert_key,
  input  logic [WAYS-1:0]                       insert_fresh,
  input  logic [2:0]                            insert_slot,

  // pending-insert queue
  input  logic [SLOTS-1:0]                      slot_valid,
  input  logic [SLOTS-1:0]                      slot_tag_done,
  input  logic [SLOTS-1:0][5:0]                 slot_set,
  input  logic [SLOTS-1:0][2:0]                 slot_way,
  input  logic [SLOTS-1:0][71:0]                slot_key,
  input  logic [SLOTS-1:0][45:0]                slot_seq,
  input  logic [SLOTS-1:0][127:0]               slot_desc,
  input  logic [SLOTS-1:0][SIGNATURE_WIDTH-1:0] slot_signature,
  input  logic [SLOTS-1:0]                      slot_held,
  output logic [SLOTS-1:0]                      pinned,

  // hold of the lookup ahead
  output logic                                  last_hold_valid,
  output logic [5:0]                            last_hold_set,
  output logic [WAYS-1:0]                       last_hold_ways,

  // tag srams
  output logic [WAYS/2-1:0]                     tag_read,
  input  logic [WAYS/2-1:0][255:0]              tag_read_data,
  input  logic [WAYS/2-1:0]                     buffer_write,
  input  logic [5:0]                            buffer_write_set,
  input  logic [255:0]                          buffer_write_data,

  // descriptor srams
  output logic [1:0]                            desc_reserved,
  output logic [1:0]                            desc_read,
  output logic [7:0]                            desc_address,
  input  logic [1:0][127:0]                     desc_read_data,

  // error seen by a lookup
  output logic                                  ecc_valid,
  output logic [5:0]                            ecc_set,
  output logic [1:0]                            ecc_word,
  output logic                                  held_corrected,
  output logic [2:0]                            held_way,

  // response, registered at the port
  output logic                                  response_valid,
  output logic                                  response_hit,
  output logic                                  response_fault,
  output logic [2:0]                            response_way,
  output logic [45:0]                           response_seq,
  output logic [127:0]                          response_desc
);

  localparam int WORDS = WAYS / 2;
  localparam int PAIRS = WAYS * (WAYS - 1) / 2;
  localparam int BUFFER_PAIRS = BUFFER_SETS * (BUFFER_SETS - 1) / 2;

  function automatic int pair(input int i, input int j);
    return i * WAYS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  function automatic int buffer_pair(input int i, input int j);
    return i * BUFFER_SETS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // stage 1: set state, queue search, tag read
  logic [WAYS-1:0]        s1_queue_pending;
  logic [WAYS-1:0]        s1_pending_match;
  logic [WAYS-1:0]        s1_alive;
  logic [WAYS-1:0]        s1_need;
  logic [WAYS-1:0]        s1_kill;
  logic [SLOTS-1:0]       s1_reference;
  logic [SLOTS-1:0]       s1_pin;
  logic [WORDS-1:0]       s1_use_buffer;
  logic                   insert_here;

  // stage 2: decode and compare
  logic                   s2_valid;
  logic [71:0]            s2_key;
  logic [5:0]             s2_set;
  logic [WAYS-1:0]        s2_alive;
  logic [WAYS-1:0]        s2_need;
  logic [WAYS-1:0]        s2_tag_pending;
  logic [WAYS-1:0]        s2_pending_match;
  logic                   s2_insert_here;
  logic                   s2_insert_match;
  logic [WAYS-1:0]        s2_insert_ways;
  logic [SLOTS-1:0]       s2_reference;
  logic [WAYS-1:0]        s2_queued;
  logic [WORDS-1:0]       s2_read;
  logic [WORDS-1:0][3:0]  s2_word_select;
  logic [BUFFER_SETS-1:0][WORDS-1:0][3:0] s2_buffer_select;
  logic [WORDS-1:0][255:0] s2_buffer_word;
  logic [WORDS-1:0][255:0] s2_word;
  logic [WAYS-1:0][7:0]   s2_syndrome;
  logic [WAYS-1:0]        s2_equal;
  logic [WAYS-1:0]        s2_one_difference;
  logic [WAYS-1:0][7:0]   s2_difference_column;
  logic [WAYS-1:0]        s2_sram_candidate;
  logic [WAYS-1:0]        s2_kill;

  // stage 3: oldest select, descriptor read
  logic                   s3_valid;
  logic [5:0]             s3_set;
  logic [PAIRS-1:0]       s3_pairs;
  logic [WAYS-1:0][WAYS-1:0] s3_older;
  logic [WAYS-1:0]        s3_pending_match;
  logic [WAYS-1:0]        s3_sram_candidate;
  logic [WAYS-1:0][7:0]   s3_syndrome;
  logic [WAYS-1:0][7:0]   s3_residue;
  logic [WAYS-1:0]        s3_key_intact;
  logic [WAYS-1:0]        s3_error;
  logic [WAYS-1:0]        s3_fault;
  logic [WORDS-1:0]       s3_word_error;
  logic [WAYS-1:0]        s3_equal;
  logic [WAYS-1:0]        s3_one_difference;
  logic [WAYS-1:0]        s3_near;
  logic [WAYS-1:0]        s3_match;
  logic [WAYS-1:0]        s3_tag_pending;
  logic [SLOTS-1:0]       s3_reference;
  logic [WAYS-1:0]        s3_queued;
  logic [WAYS-1:0][45:0]  s3_seq;
  logic [WAYS-1:0]        s3_candidate;
  logic [WAYS-1:0]        s3_held_ahead;
  logic [WAYS-1:0]        s3_winner;
  logic                   s3_hit;
  logic [2:0]             s3_way;
  logic                   s3_from_queue;
  logic                   s3_winner_pending;
  logic [45:0]            s3_entry_seq;
  logic [7:0]             s3_entry_syndrome;

  // stage 4: descriptor and sequence number
  logic                   s4_valid;
  logic                   s4_hit;
  logic                   s4_fault;
  logic [2:0]             s4_way;
  logic [WAYS-1:0]        s4_winner;
  logic [SLOTS-1:0]       s4_reference;
  logic [45:0]            s4_seq;
  logic [7:0]             s4_syndrome;
  logic [45:0]            s4_seq_flip;
  logic                   s4_from_queue;
  logic                   s4_winner_pending;
  logic [SLOTS-1:0]       s4_slot_select;
  logic [45:0]            s4_slot_seq;
  logic [127:0]           s4_slot_desc;

  // the hold of stage 3, and its copy a cycle later, which the set state and the queue apply
  logic                   hold_valid;
  logic [5:0]             hold_set;
  logic [WAYS-1:0]        hold_ways;

  // write-through buffer of the last BUFFER_SETS sets read. Entries keep their place, and a
  // recency order between every two entries picks the one to replace. Stage 1 decides which
  // entry stage 2 reads, and registers that choice.
  logic [BUFFER_SETS-1:0][5:0]              buffer_set;
  logic [BUFFER_SETS-1:0][5:0]              buffer_next_set;
  logic [BUFFER_SETS-1:0][WORDS-1:0]        buffer_word_valid;
  logic [BUFFER_SETS-1:0][WORDS-1:0]        buffer_next_word_valid;
  logic [BUFFER_SETS-1:0][WORDS-1:0][255:0] buffer_data;
  logic [BUFFER_PAIRS-1:0]                  buffer_newer;
  logic [BUFFER_PAIRS-1:0]                  buffer_next_newer;
  logic [BUFFER_SETS-1:0]                   buffer_victim;
  logic [BUFFER_SETS-1:0]                   buffer_holds;
  logic [BUFFER_SETS-1:0]                   buffer_merge;
  logic [BUFFER_SETS-1:0]                   buffer_fill;
  logic [BUFFER_SETS-1:0]                   buffer_hit;
  logic [BUFFER_SETS-1:0]                   buffer_touch;
  logic                                     buffer_replace;

  // stage 1
  assign insert_here = insert_valid && insert_set == lookup_set;

  always_comb begin
    s1_queue_pending = '0;
    s1_pending_match = '0;
    s1_reference = '0;
    s1_pin = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_valid[k] && slot_set[k] == lookup_set) begin
        if (slot_signature[k] == lookup_signature && !slot_held[k]) begin
          s1_pin[k] = 1'b1;
        end
        if (!slot_tag_done[k]) begin
          s1_queue_pending[slot_way[k]] = 1'b1;
        end
        if (slot_key[k] == lookup_key && !slot_held[k]) begin
          s1_reference[k] = 1'b1;
          if (!slot_tag_done[k]) begin
            s1_pending_match[slot_way[k]] = 1'b1;
          end
        end
      end
    end
    if (insert_here && insert_key == lookup_key) begin
      s1_reference[insert_slot] = 1'b1;
    end
  end

  // a way allocated in the last cycle is alive before the set state shows it, and the way of
  // this cycle's insert joins in stage 2; both have their tags queued, so the sram read waits
  // for neither allocation
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      s1_alive[w] = table_available[w] || table_fresh[w];
      s1_need[w] = table_available[w] && !s1_queue_pending[w] && table_signature[w] == lookup_signature;
    end
  end

  // read only the words that may hit and are not buffered; an entry replaced at this edge is
  // not used
  always_comb begin
    for (int e = 0; e < BUFFER_SETS; e++) begin
      buffer_hit[e] = buffer_set[e] == lookup_set && !(buffer_replace && buffer_victim[e]);
    end
  end

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      s1_use_buffer[i] = 1'b0;
      for (int e = 0; e < BUFFER_SETS; e++) begin
        if (buffer_hit[e] && buffer_word_valid[e][i]) begin
          s1_use_buffer[i] = 1'b1;
        end
      end
      tag_read[i] = lookup_valid && (s1_need[2 * i] || s1_need[2 * i + 1]) && !s1_use_buffer[i];
    end
  end

  // entries that a lookup ahead has held since the set state was read: each stage drops the hold
  // of the cycle before it, from the registered copy, so no stage waits for the select of the
  // lookup ahead; a commit needs no kill, as its entry is held
  always_comb begin
    s1_kill = '0;
    s2_kill = '0;
    if (last_hold_valid && last_hold_set == lookup_set) begin
      s1_kill = s1_kill | last_hold_ways;
    end
    if (last_hold_valid && last_hold_set == s2_set) begin
      s2_kill = s2_kill | last_hold_ways;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_key <= lookup_key;
    s2_set <= lookup_set;
    s2_alive <= s1_alive & ~s1_kill & {WAYS{lookup_valid}};
    s2_need <= s1_need;
    s2_tag_pending <= s1_queue_pending;
    s2_pending_match <= s1_pending_match;
    s2_insert_here <= insert_here && lookup_valid;
    s2_insert_match <= insert_here && lookup_valid && insert_key == lookup_key;
    s2_reference <= s1_reference & {SLOTS{lookup_valid}};
    s2_read <= tag_read;
    for (int i = 0; i < WORDS; i++) begin
      s2_word_select[i] <= {4{tag_read[i]}};
    end
    for (int e = 0; e < BUFFER_SETS; e++) begin
      for (int i = 0; i < WORDS; i++) begin
        s2_buffer_select[e][i] <= {4{buffer_hit[e]}};
      end
    end
  end

  // buffered sets and word presence follow the reads a cycle late, with the data, so that the
  // sram read decision is no input of theirs. A read merges into the entry that holds its set,
  // else it replaces the least recently used entry.
  always_comb begin
    for (int e = 0; e < BUFFER_SETS; e++) begin
      buffer_victim[e] = 1'b1;
      for (int f = 0; f < BUFFER_SETS; f++) begin
        if (f < e && !buffer_newer[buffer_pair(f, e)]) begin
          buffer_victim[e] = 1'b0;
        end
        if (f > e && buffer_newer[buffer_pair(e, f)]) begin
          buffer_victim[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < BUFFER_SETS; e++) begin
      buffer_holds[e] = buffer_set[e] == s2_set;
      buffer_merge[e] = (|s2_read) && buffer_holds[e];
    end
    buffer_replace = (|s2_read) && !(|buffer_holds);
    for (int e = 0; e < BUFFER_SETS; e++) begin
      buffer_fill[e] = buffer_merge[e] || (buffer_replace && buffer_victim[e]);
      if (buffer_replace && buffer_victim[e]) begin
        buffer_next_set[e] = s2_set;
        buffer_next_word_valid[e] = s2_read;
      end else if (buffer_merge[e]) begin
        buffer_next_set[e] = buffer_set[e];
        buffer_next_word_valid[e] = buffer_word_valid[e] | s2_read;
      end else begin
        buffer_next_set[e] = buffer_set[e];
        buffer_next_word_valid[e] = buffer_word_valid[e];
      end
    end
  end

  // recency: the entry replaced is used, and the entry that the lookup of stage 1 takes is used
  // after it
  always_comb begin
    for (int e = 0; e < BUFFER_SETS; e++) begin
      buffer_touch[e] = lookup_valid && buffer_hit[e];
    end
    for (int e = 0; e < BUFFER_SETS; e++) begin
      for (int f = e + 1; f < BUFFER_SETS; f++) begin
        buffer_next_newer[buffer_pair(e, f)] = buffer_newer[buffer_pair(e, f)];
        if (buffer_replace && buffer_victim[e]) begin
          buffer_next_newer[buffer_pair(e, f)] = 1'b1;
        end
        if (buffer_replace && buffer_victim[f]) begin
          buffer_next_newer[buffer_pair(e, f)] = 1'b0;
        end
        if (buffer_touch[e]) begin
          buffer_next_newer[buffer_pair(e, f)] = 1'b1;
        end
        if (buffer_touch[f]) begin
          buffer_next_newer[buffer_pair(e, f)] = 1'b0;
        end
      end
    end
  end

  // entries start on sets 0 to BUFFER_SETS-1 with no word, so that no two entries ever hold one
  // set
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int e = 0; e < BUFFER_SETS; e++) begin
        buffer_set[e] <= 6'(e);
      end
      buffer_word_valid <= '0;
      buffer_newer <= '1;
    end else begin
      buffer_set <= buffer_next_set;
      buffer_word_valid <= buffer_next_word_valid;
      buffer_newer <= buffer_next_newer;
    end
  end

  // buffer invariants: entries hold distinct sets, one entry is the least recently used, and a
  // word that stage 2 takes from the buffer is valid in the one entry that it selects, which holds
  // its set. The check starts at the first reset, because a random start state breaks it before
  // the reset has acted; the flag exists for the check alone and drives no logic.
  bit buffer_checked = 1'b0;
  logic [WORDS-1:0] buffer_word_found;
  logic [WORDS-1:0] buffer_word_taken;
  logic             buffer_sets_distinct;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_checked <= 1'b1;
    end
  end

  always_comb begin
    buffer_sets_distinct = 1'b1;
    for (int e = 0; e < BUFFER_SETS; e++) begin
      for (int f = e + 1; f < BUFFER_SETS; f++) begin
        if (buffer_set[e] == buffer_set[f]) begin
          buffer_sets_distinct = 1'b0;
        end
      end
    end
    for (int i = 0; i < WORDS; i++) begin
      buffer_word_taken[i] = s2_valid && (s2_need[2 * i] || s2_need[2 * i + 1]) && !s2_read[i];
      buffer_word_found[i] = 1'b0;
      for (int e = 0; e < BUFFER_SETS; e++) begin
        if (s2_buffer_select[e][i][0] && buffer_holds[e] && buffer_word_valid[e][i]) begin
          buffer_word_found[i] = 1'b1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset || !buffer_checked) buffer_sets_distinct);
  assert property (@(posedge clk) disable iff (reset || !buffer_checked) $onehot(buffer_victim));
  assert property (@(posedge clk) disable iff (reset || !buffer_checked) (buffer_word_taken & ~buffer_word_found) == '0);

  // buffer data: the read-modify-write unit's word wins over read data. Each word of each entry
  // has its own clock gate, which opens when the word is written or read into the entry.
  logic [BUFFER_SETS-1:0][WORDS-1:0] buffer_write_hit;
  logic [BUFFER_SETS-1:0][WORDS-1:0] buffer_read_hit;

  always_comb begin
    for (int e = 0; e < BUFFER_SETS; e++) begin
      for (int i = 0; i < WORDS; i++) begin
        buffer_write_hit[e][i] = buffer_write[i] && buffer_write_set == buffer_next_set[e];
        buffer_read_hit[e][i] = s2_read[i] && buffer_fill[e];
      end
    end
  end

  for (genvar e = 0; e < BUFFER_SETS; e++) begin : g_buffer_entry
    for (genvar i = 0; i < WORDS; i++) begin : g_buffer_word
      logic         load;
      logic [255:0] data;
      logic         gated_clk;
      logic [255:0] data_q;

      assign load = buffer_write_hit[e][i] || buffer_read_hit[e][i];
      assign data = buffer_write_hit[e][i] ? buffer_write_data : tag_read_data[i];

      tme_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data_q <= data;
      end

      assign buffer_data[e][i] = data_q;
    end
  end

  // stage 2; the read flags and the entry selects have four copies that select the word alone,
  // a quarter each, as each select fans out to every bit
  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      for (int q = 0; q < 4; q++) begin
        s2_buffer_word[i][64 * q +: 64] = '0;
        for (int e = 0; e < BUFFER_SETS; e++) begin
          if (s2_buffer_select[e][i][q]) begin
            s2_buffer_word[i][64 * q +: 64] = s2_buffer_word[i][64 * q +: 64] | buffer_data[e][i][64 * q +: 64];
          end
        end
        s2_word[i][64 * q +: 64] = s2_word_select[i][q] ? tag_read_data[i][64 * q +: 64] : s2_buffer_word[i][64 * q +: 64];
      end
    end
  end

  // syndrome and the key compare as read, side by side; the correction is applied in stage 3
  for (genvar w = 0; w < WAYS; w++) begin : g_decode
    tme_secded_dec u_decode (
      .code         (s2_word[w / 2][128 * (w % 2) +: 128]),
      .data         (),
      .single_error (),
      .double_error (),
      .syndrome     (s2_syndrome[w])
    );

    tme_bank_key_compare u_compare (
      .stored_key        (s2_word[w / 2][128 * (w % 2) +: 72]),
      .key               (s2_key),
      .equal             (s2_equal[w]),
      .one_difference    (s2_one_difference[w]),
      .difference_column (s2_difference_column[w])
    );
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      s2_sram_candidate[w] = s2_alive[w] && s2_need[w];
    end
  end

  // an insert of the lookup's own cycle has the way that the set state allocated then
  assign s2_insert_ways = s2_insert_here ? insert_fresh : '0;

  // ways whose posting is still in the queue; the slots stay pinned while this lookup runs
  always_comb begin
    s2_queued = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (s2_reference[k]) begin
        s2_queued[slot_way[k]] = 1'b1;
      end
    end
  end

  // the age order is read a cycle early: only entries allocated later than this read
  // are missing from it, and none of them can be a candidate of this lookup
  assign select_set = s2_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // the residue is zero when the syndrome names the one key bit that differs
  always_ff @(posedge clk) begin
    s3_set <= s2_set;
    s3_pairs <= select_pairs;
    s3_pending_match <= (s2_pending_match | (s2_insert_match ? insert_fresh : '0)) & (s2_alive | s2_insert_ways) & ~s2_kill & {WAYS{s2_valid}};
    s3_sram_candidate <= s2_sram_candidate & ~s2_kill & {WAYS{s2_valid}};
    s3_syndrome <= s2_syndrome;
    s3_residue <= s2_syndrome ^ s2_difference_column;
    s3_equal <= s2_equal;
    s3_one_difference <= s2_one_difference;
    s3_near <= s2_equal | s2_one_difference;
    s3_tag_pending <= s2_tag_pending | s2_insert_ways;
    s3_reference <= s2_reference & {SLOTS{s2_valid}};
    s3_queued <= s2_queued & {WAYS{s2_valid}};
    for (int w = 0; w < WAYS; w++) begin
      s3_seq[w] <= s2_word[w / 2][128 * (w % 2) + 72 +: 46];
    end
  end

  // stage 3
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      for (int j = 0; j < WAYS; j++) begin
        if (i < j) begin
          s3_older[i][j] = s3_pairs[pair(i, j)];
        end else if (i > j) begin
          s3_older[i][j] = !s3_pairs[pair(j, i)];
        end else begin
          s3_older[i][j] = 1'b1;
        end
      end
    end
  end

  // errors named by the syndrome
  for (genvar w = 0; w < WAYS; w++) begin : g_syndrome
    tme_bank_syndrome_decode u_syndrome (
      .syndrome   (s3_syndrome[w]),
      .key_intact (s3_key_intact[w]),
      .seq_flip   ()
    );

    assign s3_error[w] = s3_sram_candidate[w] && s3_syndrome[w] != 8'd0;

    // an even syndrome other than zero is an uncorrectable error
    assign s3_fault[w] = s3_sram_candidate[w] && !s3_held_ahead[w] && s3_syndrome[w] != 8'd0 && !(^s3_syndrome[w]);
  end

  // write-back request for the first word with an error
  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      s3_word_error[i] = s3_error[2 * i] || s3_error[2 * i + 1];
    end
    ecc_valid = 1'b0;
    ecc_word = 2'd0;
    for (int i = WORDS - 1; i >= 0; i--) begin
      if (s3_word_error[i]) begin
        ecc_valid = 1'b1;
        ecc_word = 2'(i);
      end
    end
  end

  assign ecc_set = s3_set;

  // equal as read with the key intact, or one key bit differs and the syndrome names it
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      s3_match[w] = s3_pending_match[w] || (s3_sram_candidate[w] && ((s3_equal[w] && s3_key_intact[w]) || (s3_one_difference[w] && s3_residue[w] == 8'd0)));
    end
  end

  // an entry that the lookup ahead held is no candidate
  always_comb begin
    s3_held_ahead = (last_hold_valid && last_hold_set == s3_set) ? last_hold_ways : '0;
    for (int w = 0; w < WAYS; w++) begin
      s3_candidate[w] = s3_match[w] && !s3_held_ahead[w];
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      s3_winner[w] = s3_candidate[w];
      for (int j = 0; j < WAYS; j++) begin
        if (j != w && s3_candidate[j] && !s3_older[w][j]) begin
          s3_winner[w] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    s3_way = 3'd0;
    for (int w = 0; w < WAYS; w++) begin
      if (s3_winner[w]) begin
        s3_way = s3_way | 3'(w);
      end
    end
  end

  assign s3_hit = |s3_candidate;
  assign s3_from_queue = |(s3_winner & s3_queued);
  assign s3_winner_pending = |(s3_winner & s3_tag_pending);

  // sequence number and syndrome of the winner as read
  always_comb begin
    s3_entry_seq = '0;
    s3_entry_syndrome = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (s3_winner[w]) begin
        s3_entry_seq = s3_entry_seq | s3_seq[w];
        s3_entry_syndrome = s3_entry_syndrome | s3_syndrome[w];
      end
    end
  end

  // descriptor read driven by the select into the sram edge. Only a way whose key is equal or
  // one bit off as read reserves its sram, so that lookups whose signatures alone agree leave the
  // cycle to the queue's descriptor writes; the flag has its own register, apart from the match.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      desc_reserved[j] = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        if ((w / 4) == j && (s3_pending_match[w] || (s3_sram_candidate[w] && s3_near[w]))) begin
          desc_reserved[j] = 1'b1;
        end
      end
    end
  end

  assign desc_read[0] = |(s3_winner[3:0] & ~s3_queued[3:0]);
  assign desc_read[1] = |(s3_winner[7:4] & ~s3_queued[7:4]);
  assign desc_address = {s3_set, s3_way[1:0]};

  assign hold_valid = s3_hit;
  assign hold_set = s3_set;
  assign hold_ways = s3_winner;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_hold_valid <= 1'b0;
    end else begin
      last_hold_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_hold_set <= hold_set;
    last_hold_ways <= hold_ways;
  end

  // queue slots that a lookup in flight may still read. Stage 4 reads a slot that stage 3 pinned,
  // which is not written again before the next edge. Stage 1 pins by signature, a superset of
  // the key match that needs no 72-bit compare.
  assign pinned = (s1_pin & {SLOTS{lookup_valid}}) | s2_reference | s3_reference;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_hit <= 1'b0;
      s4_fault <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_hit <= s3_hit;
      s4_fault <= |s3_fault;
    end
  end

  always_ff @(posedge clk) begin
    s4_way <= s3_way;
    s4_winner <= s3_winner;
    s4_reference <= s3_reference;
    s4_seq <= s3_entry_seq;
    s4_syndrome <= s3_entry_syndrome;
    s4_from_queue <= s3_from_queue;
    s4_winner_pending <= s3_winner_pending;
  end

  // stage 4: the winner's queue slot, if it has one
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      s4_slot_select[k] = s4_reference[k] && s4_winner[slot_way[k]];
    end
  end

  always_comb begin
    s4_slot_seq = '0;
    s4_slot_desc = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (s4_slot_select[k]) begin
        s4_slot_seq = s4_slot_seq | slot_seq[k];
        s4_slot_desc = s4_slot_desc | slot_desc[k];
      end
    end
  end

  // a sequence number read with a single-bit error is corrected here
  tme_bank_syndrome_decode u_seq_syndrome (
    .syndrome   (s4_syndrome),
    .key_intact (),
    .seq_flip   (s4_seq_flip)
  );

  // the held entry was read from a tag word with a single-bit error (an odd syndrome); a lookup
  // that a reset cut short holds nothing
  assign held_corrected = s4_valid && s4_hit && !s4_winner_pending && (^s4_syndrome);
  assign held_way = s4_way;

  assign response_valid = s4_valid;
  assign response_hit = s4_hit;
  assign response_fault = s4_fault;
  assign response_way = s4_hit ? s4_way : 3'd0;

  always_comb begin
    if (!s4_hit) begin
      response_seq = '0;
    end else if (s4_winner_pending) begin
      response_seq = s4_slot_seq;
    end else begin
      response_seq = s4_seq ^ s4_seq_flip;
    end
  end

  always_comb begin
    if (!s4_hit) begin
      response_desc = '0;
    end else if (s4_from_queue) begin
      response_desc = s4_slot_desc;
    end else if (s4_way[2]) begin
      response_desc = desc_read_data[1];
    end else begin
      response_desc = desc_read_data[0];
    end
  end

endmodule
