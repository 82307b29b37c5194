module tme_bank_tb;

  // figures of the bank's port document and the specification's pool of 8, typed in rather
  // than taken from the rtl package
  localparam int WAYS = 8;
  localparam int SETS = 64;
  localparam int CREDITS = 8;
  localparam int LATENCY = 5;
  localparam int POOL_DEPTH = 8;
  // Longest wait of an insert for its credit with no write-back or injection in the bank and no
  // lookup that reserves a descriptor memory. By the bank port document a tag access that lookups
  // refuse is granted within 17 cycles of its first refusal, so an insert takes at most 38 cycles
  // from its start to the next one's (a read, a capture, a write and a check), its write being
  // granted within 37, and a slot that lookups pin is freed within 17 cycles. An insert presented
  // in cycle c starts from c + 3, after at most 7 others and the last 4 cycles of a scrub step, and
  // its credit is seen 3 cycles after it is freed: 7 + 7 * 38 + 37 + 17 + 3.
  localparam int INSERT_WAIT = 330;
  localparam logic [45:0] AGE_LIMIT = 46'd1 << 44;
  localparam logic [3:0] STATUS_FLUSHED = 4'd3;
  localparam logic [3:0] STATUS_AGED = 4'd4;
  localparam logic [3:0] STATUS_ECC = 4'd5;

  bit           clk;
  logic         rst_n;
  logic         req_lookup_valid;
  logic [71:0]  req_lookup_key;
  logic [5:0]   req_lookup_set;
  logic         req_insert_valid;
  logic [71:0]  req_insert_key;
  logic [5:0]   req_insert_set;
  logic [45:0]  req_insert_seq;
  logic [127:0] req_insert_desc;
  logic         req_commit_valid;
  logic [5:0]   req_commit_set;
  logic [2:0]   req_commit_way;
  logic         req_release_valid;
  logic [5:0]   req_release_set;
  logic [2:0]   req_release_way;
  logic         req_inject_valid;
  logic [5:0]   req_inject_set;
  logic [2:0]   req_inject_way;
  logic [127:0] req_inject_mask;
  logic [45:0]  req_now_seq;
  logic         req_flush_valid;
  logic         rsp_lookup_valid;
  logic         rsp_lookup_hit;
  logic [2:0]   rsp_lookup_way;
  logic [45:0]  rsp_lookup_seq;
  logic [127:0] rsp_lookup_desc;
  logic         rsp_lookup_fault;
  logic         rsp_lookup_hold;
  logic         rsp_insert_credit;
  logic         rsp_return_valid;
  logic         rsp_return_ready;
  logic [5:0]   rsp_return_set;
  logic [31:0]  rsp_return_cookie;
  logic [45:0]  rsp_return_seq;
  logic [3:0]   rsp_return_status;
  logic         rsp_ecc_corrected;
  logic         rsp_flush_request;
  logic         rsp_flush_done;
  logic [3:0]   scan_out;

  tme_bank dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .req_lookup_valid  (req_lookup_valid),
    .req_lookup_key    (req_lookup_key),
    .req_lookup_set    (req_lookup_set),
    .req_insert_valid  (req_insert_valid),
    .req_insert_key    (req_insert_key),
    .req_insert_set    (req_insert_set),
    .req_insert_seq    (req_insert_seq),
    .req_insert_desc   (req_insert_desc),
    .req_commit_valid  (req_commit_valid),
    .req_commit_set    (req_commit_set),
    .req_commit_way    (req_commit_way),
    .req_release_valid (req_release_valid),
    .req_release_set   (req_release_set),
    .req_release_way   (req_release_way),
    .req_inject_valid  (req_inject_valid),
    .req_inject_set    (req_inject_set),
    .req_inject_way    (req_inject_way),
    .req_inject_mask   (req_inject_mask),
    .req_now_seq       (req_now_seq),
    .req_flush_valid   (req_flush_valid),
    .rsp_lookup_valid  (rsp_lookup_valid),
    .rsp_lookup_hit    (rsp_lookup_hit),
    .rsp_lookup_way    (rsp_lookup_way),
    .rsp_lookup_seq    (rsp_lookup_seq),
    .rsp_lookup_desc   (rsp_lookup_desc),
    .rsp_lookup_fault  (rsp_lookup_fault),
    .rsp_lookup_hold   (rsp_lookup_hold),
    .rsp_insert_credit (rsp_insert_credit),
    .rsp_return_valid  (rsp_return_valid),
    .rsp_return_ready  (rsp_return_ready),
    .rsp_return_set    (rsp_return_set),
    .rsp_return_cookie (rsp_return_cookie),
    .rsp_return_seq    (rsp_return_seq),
    .rsp_return_status (rsp_return_status),
    .rsp_ecc_corrected (rsp_ecc_corrected),
    .rsp_flush_request (rsp_flush_request),
    .rsp_flush_done    (rsp_flush_done)
  );

  // clock and watchdog
  real period_ns;
  int  watchdog_cycles;

  initial begin
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 1.0;
      end
    end
    watchdog_cycles = 400000;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1;
    #(period_ns * watchdog_cycles);
    $display("BENCH FAIL watchdog: no end after %0d cycles", watchdog_cycles);
    $finish;
  end

  // rising edges with rst_n low
  int reset_edges;

  // random numbers from +seed
  logic [63:0] random_state;

  function automatic logic [31:0] rnd();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(rnd() % 32'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [127:0] rnd128();
    return {rnd(), rnd(), rnd(), rnd()};
  endfunction

  // bank and set of a key: crc-8, polynomial 0x07, from key bit 71 down
  function automatic logic [7:0] crc8(input logic [71:0] key);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'd0;
    for (int i = 71; i >= 0; i--) begin
      feedback = crc[7] ^ key[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  logic [7:0] low_byte_for [256];

  function automatic void build_hash_table();
    for (int b = 0; b < 256; b++) begin
      low_byte_for[crc8(72'(b))] = 8'(b);
    end
  endfunction

  // a random key whose hash selects this bank (bank 0) and the given set
  function automatic logic [71:0] key_in(input logic [5:0] set);
    logic [71:0] key;
    logic [7:0]  partial;
    key = {rnd(), rnd(), 8'(rnd())};
    key[7:0] = 8'd0;
    partial = crc8(key);
    key[7:0] = low_byte_for[{set, 2'b00} ^ partial];
    return key;
  endfunction

  function automatic logic [5:0] set_of(input logic [71:0] key);
    logic [7:0] crc;
    crc = crc8(key);
    return crc[7:2];
  endfunction

  // key signature: bit i of the key folds into bit i mod 3
  function automatic logic [2:0] signature(input logic [71:0] key);
    logic [2:0] fold;
    fold = '0;
    for (int i = 0; i < 72; i++) begin
      fold[i % 3] ^= key[i];
    end
    return fold;
  endfunction

  // column of a key bit in the bank's hsiao code: the weight-3 patterns in ascending order, then
  // the weight-5 ones. The specification names the code but not this order, which only aims the
  // masks of the ecc run.
  function automatic logic [7:0] key_column(input int position);
    int count;
    count = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(8'(value)) == weight) begin
          if (count == position) begin
            return 8'(value);
          end
          count++;
        end
      end
    end
    return 8'd0;
  endfunction

  // reference model: entries of each set in insertion order, which is age order
  typedef struct {
    logic [71:0]  key;
    logic [45:0]  seq;
    logic [127:0] desc;
    bit           held;
    int           way;
    // 0 clean, 1 or 2 bits inverted, 3 two key bits and perhaps a check bit inverted
    int           error;
    int           error_cycle;
    int           born;
  } entry_type;

  entry_type table_entries [SETS][$];

  typedef struct {
    int           due;
    int           issued;
    logic [5:0]   set;
    logic [71:0]  key;
    bit           hit;
    logic [45:0]  seq;
    logic [127:0] desc;
    logic [2:0]   way;
    bit           fault_possible;
    bit           fault_required;
    bit           after_point;
  } expect_type;

  expect_type expected[$];

  typedef struct {
    logic [5:0]  set;
    logic [31:0] cookie;
    logic [45:0] seq;
    logic [3:0]  status;
  } return_type;

  return_type returns_due[$];

  typedef struct {
    logic [5:0]  set;
    logic [2:0]  way;
    logic [45:0] seq;
  } held_type;

  held_type pool[$];

  // commits planned by cycle, as the top's final select sends them
  held_type planned_commit [int];

  int          cycle;
  int          credits;
  int          min_credits;
  logic [45:0] seq_counter;
  logic [45:0] now_seq;
  bit          now_override;
  int          cookie_counter;
  string       test_name;
  int          seed;
  int          errors;

  // top policy for hits: percent committed at once, percent left in the pool
  int          commit_percent;
  // the top's final select commits in cycle c + 7 for a lookup of cycle c, two cycles after the
  // response; the bank takes a commit from the cycle after the response on
  int          commit_delay;
  int          pool_take_percent;
  int          ready_percent;
  bit          flush_point;
  bit          flush_active;
  int          flush_sent_cycle;
  int          last_accept_cycle;
  int          flush_count;
  bit          request_seen;
  int          request_deadline;
  int          last_single_cycle;
  int          last_fault_cycle;
  int          last_inject_cycle;
  bit          in_reset;
  bit          return_pending;
  bit          first_return_seen;
  int          single_injections;
  bit          damage_injection;
  logic [5:0]  return_set_q;
  logic [31:0] return_cookie_q;
  logic [45:0] return_seq_q;
  logic [3:0]  return_status_q;

  // counters
  int lookups;
  int hits;
  int faults;
  int inserts;
  int commits;
  int releases;
  int injections;
  int corrected_pulses;
  int returns;
  int blocked;
  int blocked_credits;
  int credit_pulses;

  // cycles of the inserts whose credits are out, oldest first; each credit is counted against the
  // oldest, which bounds the wait of every insert when credits return in order and of the oldest
  // credit otherwise
  int insert_cycles[$];
  bit wait_checked;
  int longest_wait;

  // lookup holds of the last five cycles, this one first; a lookup of a cycle 4 after a hold
  // waits a cycle, as the top's header port does
  logic [4:0]   hold_history;
  bit           lookup_deferred;

  // requests of the current cycle
  bit           next_lookup;
  logic [71:0]  next_lookup_key;
  logic [5:0]   next_lookup_set;
  bit           next_insert;
  logic [71:0]  next_insert_key;
  logic [5:0]   next_insert_set;
  logic [127:0] next_insert_desc;
  bit           next_commit;
  logic [5:0]   next_commit_set;
  logic [2:0]   next_commit_way;
  bit           next_release;
  logic [5:0]   next_release_set;
  logic [2:0]   next_release_way;
  bit           next_inject;
  logic [5:0]   next_inject_set;
  logic [2:0]   next_inject_way;
  logic [127:0] next_inject_mask;
  bit           next_flush;

  task automatic fail(input string text);
    $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, text);
    errors++;
    $finish;
  endtask

  bit verbose;

  function automatic void note(input string text);
    if (verbose) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endfunction

  // model queries
  function automatic int set_count(input logic [5:0] set);
    return table_entries[set].size();
  endfunction

  function automatic int find_seq(input logic [5:0] set, input logic [45:0] seq);
    for (int i = 0; i < table_entries[set].size(); i++) begin
      if (table_entries[set][i].seq == seq) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int find_way(input logic [5:0] set, input int way);
    for (int i = 0; i < table_entries[set].size(); i++) begin
      if (table_entries[set][i].way == way) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit is_aged(input logic [45:0] seq);
    logic [45:0] age;
    age = now_seq - seq;
    return age >= AGE_LIMIT;
  endfunction

  function automatic int total_entries();
    int total;
    total = 0;
    for (int s = 0; s < SETS; s++) begin
      total += table_entries[s].size();
    end
    return total;
  endfunction

  function automatic bit single_error_present();
    for (int s = 0; s < SETS; s++) begin
      for (int i = 0; i < table_entries[s].size(); i++) begin
        // a word with more than two inverted bits can be corrected to a wrong word
        if (table_entries[s][i].error == 1 || table_entries[s][i].error == 3) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // a cause that may raise the flush request: an aged entry not held, or a stored double error
  function automatic bit flush_cause_present();
    for (int s = 0; s < SETS; s++) begin
      for (int i = 0; i < table_entries[s].size(); i++) begin
        if (table_entries[s][i].error >= 2) begin
          return 1'b1;
        end
        if (is_aged(table_entries[s][i].seq)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // two scrubber passes and some margin: a pass takes 8 cycles for every word that holds a valid
  // way, 1 for any other word and 2 more for each write-back
  function automatic int scrub_pass();
    int words;
    words = 0;
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS / 2; w++) begin
        if (find_way(6'(s), 2 * w) >= 0 || find_way(6'(s), 2 * w + 1) >= 0) begin
          words++;
        end
      end
    end
    return 2 * ((SETS * WAYS / 2 - words) + 10 * words) + 200;
  endfunction

  // request tasks: they only fill the current cycle's requests
  function automatic logic [127:0] new_desc();
    logic [127:0] desc;
    desc = rnd128();
    cookie_counter++;
    desc[127:96] = {8'(rnd()), 24'(cookie_counter)};
    return desc;
  endfunction

  function automatic void lookup(input logic [71:0] key, input logic [5:0] set);
    next_lookup = 1'b1;
    next_lookup_key = key;
    next_lookup_set = set;
  endfunction

  function automatic void insert(input logic [71:0] key, input logic [5:0] set);
    next_insert = 1'b1;
    next_insert_key = key;
    next_insert_set = set;
    next_insert_desc = new_desc();
  endfunction

  function automatic void commit(input logic [5:0] set, input int way);
    next_commit = 1'b1;
    next_commit_set = set;
    next_commit_way = 3'(way);
  endfunction

  function automatic void release_way(input logic [5:0] set, input int way);
    next_release = 1'b1;
    next_release_set = set;
    next_release_way = 3'(way);
  endfunction

  function automatic void inject(input logic [5:0] set, input int way, input logic [127:0] mask);
    next_inject = 1'b1;
    next_inject_set = set;
    next_inject_way = 3'(way);
    next_inject_mask = mask;
  endfunction

  function automatic logic [127:0] bit_mask(input int count);
    logic [127:0] mask;
    int           position;
    mask = '0;
    while ($countones(mask) < count) begin
      position = below(128);
      mask[position] = 1'b1;
    end
    return mask;
  endfunction

  function automatic bit can_insert(input logic [5:0] set);
    return credits > 0 && set_count(set) < WAYS;
  endfunction

  // corrected-error count: every single-bit error that the bank corrects is counted once, by the
  // write-back of its word while the entry is stored, by the write-back that a lookup asks for the
  // entry that it holds, whether the entry is committed first or not, or by the flush that returns
  // it. A lookup asks for the lowest word with an error among the ways that it compares, and for
  // the word of the entry that it holds. With the four write-backs waiting, the held entry's word
  // is written back only if it is one of them, which the test states.
  bit         count_model;
  int         corrections_due;
  int         count_mark_pulses;
  int         count_mark_due;
  bit         writeback_full;
  int         writeback_waiting[$];
  bit         counted[logic [45:0]];

  function automatic bit writeback_placed(input logic [5:0] set, input int word);
    if (!writeback_full) begin
      return 1'b1;
    end
    foreach (writeback_waiting[i]) begin
      if (writeback_waiting[i] == 4 * int'(set) + word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void count_entry(input logic [5:0] set, input int index);
    if (table_entries[set][index].error == 1 && !counted.exists(table_entries[set][index].seq)) begin
      counted[table_entries[set][index].seq] = 1'b1;
      corrections_due++;
    end
  endfunction

  function automatic void count_word(input logic [5:0] set, input int word);
    for (int i = 0; i < table_entries[set].size(); i++) begin
      if (table_entries[set][i].way / 2 == word) begin
        count_entry(set, i);
      end
    end
  endfunction

  // best is the entry that the lookup holds, or -1
  function automatic void count_lookup(input logic [5:0] set, input logic [71:0] key, input int best);
    int lowest;
    lowest = -1;
    for (int i = 0; i < table_entries[set].size(); i++) begin
      if (!table_entries[set][i].held && signature(table_entries[set][i].key) == signature(key)
          && table_entries[set][i].error != 0 && (lowest < 0 || table_entries[set][i].way / 2 < lowest)) begin
        lowest = table_entries[set][i].way / 2;
      end
    end
    if (lowest >= 0 && writeback_placed(set, lowest)) begin
      count_word(set, lowest);
    end
    if (best >= 0 && table_entries[set][best].error == 1 && writeback_placed(set, table_entries[set][best].way / 2)) begin
      count_word(set, table_entries[set][best].way / 2);
    end
  endfunction

  // every stored entry, as a flush returns it or a scrubber pass visits it
  function automatic void count_stored();
    for (int s = 0; s < SETS; s++) begin
      for (int i = 0; i < table_entries[s].size(); i++) begin
        count_entry(6'(s), i);
      end
    end
  endfunction

  // apply the current cycle's requests to the model, in the bank's order within a cycle:
  // commit, insert, lookup, then release
  task automatic apply_cycle();
    if (next_commit && planned_commit.exists(cycle)) begin
      fail("bench error: a commit while the final select sends one");
    end
    if (!next_commit && planned_commit.exists(cycle)) begin
      next_commit = 1'b1;
      next_commit_set = planned_commit[cycle].set;
      next_commit_way = planned_commit[cycle].way;
    end
    if (planned_commit.exists(cycle)) begin
      planned_commit.delete(cycle);
    end

    if (next_commit) begin
      int i;
      i = find_way(next_commit_set, int'(next_commit_way));
      if (i < 0 || !table_entries[next_commit_set][i].held) begin
        fail($sformatf("bench error: commit of set %0d way %0d, which is not held", next_commit_set, next_commit_way));
      end
      table_entries[next_commit_set].delete(i);
      commits++;
    end

    if (next_insert) begin
      entry_type entry;
      if (!can_insert(next_insert_set)) begin
        fail($sformatf("bench error: insert into set %0d with %0d entries and %0d credits", next_insert_set,
                       set_count(next_insert_set), credits));
      end
      entry.key = next_insert_key;
      entry.seq = seq_counter;
      entry.desc = next_insert_desc;
      entry.held = 1'b0;
      entry.way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (find_way(next_insert_set, w) < 0) begin
          entry.way = w;
        end
      end
      entry.error = 0;
      entry.error_cycle = 0;
      entry.born = cycle;
      table_entries[next_insert_set].push_back(entry);
      insert_cycles.push_back(cycle);
      credits--;
      if (credits < min_credits) begin
        min_credits = credits;
      end
      inserts++;
    end

    lookup_deferred = next_lookup && hold_history[4];
    if (next_lookup && !lookup_deferred) begin
      expect_type item;
      int         best;
      best = -1;
      item.fault_possible = 1'b0;
      item.fault_required = 1'b0;
      for (int i = 0; i < table_entries[next_lookup_set].size(); i++) begin
        if (table_entries[next_lookup_set][i].error == 2 && !table_entries[next_lookup_set][i].held
            && signature(table_entries[next_lookup_set][i].key) == signature(next_lookup_key)) begin
          item.fault_possible = 1'b1;
          if (cycle - table_entries[next_lookup_set][i].error_cycle > 20) begin
            item.fault_required = 1'b1;
          end
        end
        // an injection still on its way may or may not be seen
        if (table_entries[next_lookup_set][i].error == 2 && cycle - table_entries[next_lookup_set][i].error_cycle <= 20) begin
          item.fault_possible = 1'b1;
        end
        if (table_entries[next_lookup_set][i].error == 3) begin
          item.fault_possible = 1'b1;
        end
        if (best < 0 && table_entries[next_lookup_set][i].key == next_lookup_key && !table_entries[next_lookup_set][i].held
            && table_entries[next_lookup_set][i].error < 2) begin
          best = i;
        end
      end
      item.due = cycle + LATENCY;
      item.issued = cycle;
      item.set = next_lookup_set;
      item.key = next_lookup_key;
      item.hit = best >= 0;
      item.seq = '0;
      item.desc = '0;
      item.way = 3'd0;
      item.after_point = flush_point;
      if (count_model) begin
        count_lookup(next_lookup_set, next_lookup_key, best);
      end
      if (best >= 0) begin
        table_entries[next_lookup_set][best].held = 1'b1;
        item.way = 3'(table_entries[next_lookup_set][best].way);
        item.seq = table_entries[next_lookup_set][best].seq;
        item.desc = table_entries[next_lookup_set][best].desc;
      end
      expected.push_back(item);
      lookups++;
    end

    if (next_release) begin
      int i;
      i = find_way(next_release_set, int'(next_release_way));
      if (i < 0 || !table_entries[next_release_set][i].held) begin
        fail($sformatf("bench error: release of set %0d way %0d, which is not held", next_release_set, next_release_way));
      end
      table_entries[next_release_set][i].held = 1'b0;
      releases++;
    end

    if (next_inject) begin
      int i;
      i = find_way(next_inject_set, int'(next_inject_way));
      if (i >= 0) begin
        if ($countones(next_inject_mask) == 1) begin
          single_injections++;
        end
        if (damage_injection) begin
          // the code corrects at most one bit, so the entry never matches its key again
          single_injections++;
          table_entries[next_inject_set][i].error = 3;
        end else begin
          table_entries[next_inject_set][i].error += $countones(next_inject_mask);
        end
        table_entries[next_inject_set][i].error_cycle = cycle;
        if (table_entries[next_inject_set][i].error > 2 && !damage_injection) begin
          fail("bench error: more than two error bits in one entry");
        end
      end
      last_inject_cycle = cycle;
      injections++;
    end

    if (next_flush) begin
      returns_due.delete();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          return_type item;
          int         i;
          i = find_way(6'(s), w);
          if (i < 0) begin
            continue;
          end
          item.set = 6'(s);
          item.cookie = table_entries[s][i].desc[127:96];
          if (table_entries[s][i].error == 3) begin
            fail("bench error: a flush of an entry with more than two inverted bits");
          end
          if (table_entries[s][i].error == 2) begin
            item.seq = '0;
            item.status = STATUS_ECC;
          end else if (is_aged(table_entries[s][i].seq)) begin
            item.seq = table_entries[s][i].seq;
            item.status = STATUS_AGED;
          end else begin
            item.seq = table_entries[s][i].seq;
            item.status = STATUS_FLUSHED;
          end
          returns_due.push_back(item);
        end
      end
      if (count_model) begin
        count_stored();
      end
      flush_active = 1'b1;
      first_return_seen = 1'b0;
      flush_sent_cycle = cycle;
      flush_count++;
    end

    // drive
    req_lookup_valid = next_lookup && !lookup_deferred;
    req_lookup_key = req_lookup_valid ? next_lookup_key : 72'(rnd128());
    req_lookup_set = req_lookup_valid ? next_lookup_set : 6'(rnd());
    req_insert_valid = next_insert;
    req_insert_key = next_insert ? next_insert_key : 72'(rnd128());
    req_insert_set = next_insert ? next_insert_set : 6'(rnd());
    req_insert_seq = next_insert ? seq_counter : 46'(rnd128());
    req_insert_desc = next_insert ? next_insert_desc : rnd128();
    req_commit_valid = next_commit;
    req_commit_set = next_commit ? next_commit_set : 6'(rnd());
    req_commit_way = next_commit ? next_commit_way : 3'(rnd());
    req_release_valid = next_release;
    req_release_set = next_release ? next_release_set : 6'(rnd());
    req_release_way = next_release ? next_release_way : 3'(rnd());
    req_inject_valid = next_inject;
    req_inject_set = next_inject ? next_inject_set : 6'(rnd());
    req_inject_way = next_inject ? next_inject_way : 3'(rnd());
    req_inject_mask = next_inject ? next_inject_mask : rnd128();
    req_flush_valid = next_flush;
    if (next_insert) begin
      seq_counter = seq_counter + 46'd1;
      if (!now_override) begin
        now_seq = seq_counter;
      end
    end
    req_now_seq = now_seq;
    rsp_return_ready = in_reset ? 1'(rnd()) : chance(ready_percent);

    next_lookup = lookup_deferred;
    next_insert = 1'b0;
    next_commit = 1'b0;
    next_release = 1'b0;
    next_inject = 1'b0;
    next_flush = 1'b0;
  endtask

  // top policy for a hit: commit at once, leave it in the pool, or commit a pool entry instead
  function automatic void decide_hit(input expect_type item, input logic [2:0] way);
    held_type taken;
    taken.set = item.set;
    taken.way = way;
    taken.seq = item.seq;
    if (item.after_point) begin
      return;
    end
    if (chance(commit_percent) || pool.size() >= POOL_DEPTH) begin
      planned_commit[item.issued + commit_delay] = taken;
    end else if (pool.size() > 0 && chance(pool_take_percent)) begin
      int p;
      p = below(pool.size());
      planned_commit[item.issued + commit_delay] = pool[p];
      pool.delete(p);
      pool.push_back(taken);
    end else begin
      pool.push_back(taken);
    end
  endfunction

  // output checks, once a cycle after the outputs have settled
  task automatic monitor();
    hold_history = {hold_history[3:0], !in_reset && rsp_lookup_hold === 1'b1};
    if (in_reset) begin
      // every output is 0 from the second edge of rst_n low on
      if (reset_edges >= 2 && ({rsp_lookup_valid, rsp_lookup_hit, rsp_lookup_way, rsp_lookup_seq, rsp_lookup_desc,
                                 rsp_lookup_fault, rsp_insert_credit, rsp_return_valid, rsp_return_set,
                                 rsp_return_cookie, rsp_return_seq, rsp_return_status, rsp_ecc_corrected,
                                 rsp_flush_request, rsp_flush_done, rsp_lookup_hold} !== '0)) begin
        fail("an output is not 0 while the bank is in reset");
      end
      return;
    end

    // lookup responses, exactly 5 cycles after the lookup
    if (expected.size() > 0 && expected[0].due < cycle) begin
      fail("a lookup response is missing");
    end
    if (rsp_lookup_valid === 1'b1) begin
      expect_type item;
      if (expected.size() == 0 || expected[0].due != cycle) begin
        fail("a lookup response without a lookup 5 cycles before");
      end
      item = expected.pop_front();
      if (rsp_lookup_fault === 1'b1) begin
        faults++;
        last_fault_cycle = cycle;
        if (!item.fault_possible) begin
          fail($sformatf("lookup of set %0d key %h reports a fault, but no unheld way of its signature has an uncorrectable error",
                         item.set, item.key));
        end
        if (rsp_flush_request !== 1'b1 && !flush_active) begin
          fail("a lookup fault without the flush request in the same cycle");
        end
      end else if (rsp_lookup_fault !== 1'b0) begin
        fail("rsp_lookup_fault is unknown");
      end else if (item.fault_required) begin
        fail($sformatf("lookup of set %0d key %h read an uncorrectable way of its signature and reports no fault",
                       item.set, item.key));
      end
      if (rsp_lookup_hit !== item.hit) begin
        fail($sformatf("lookup of set %0d key %h: hit %b, expected %b (seq %0d)", item.set, item.key, rsp_lookup_hit,
                       item.hit, item.seq));
      end
      if (rsp_lookup_way !== item.way || rsp_lookup_seq !== item.seq || rsp_lookup_desc !== item.desc) begin
        fail($sformatf("lookup of set %0d key %h (hit %b): way %0d seq %0d desc %h, expected way %0d seq %0d desc %h",
                       item.set, item.key, item.hit, rsp_lookup_way, rsp_lookup_seq, rsp_lookup_desc, item.way,
                       item.seq, item.desc));
      end
      if (item.hit) begin
        hits++;
        decide_hit(item, rsp_lookup_way);
      end
    end else if (rsp_lookup_valid === 1'b0) begin
      if (rsp_lookup_fault !== 1'b0) begin
        fail("rsp_lookup_fault is 1 without a response");
      end
    end else begin
      fail("rsp_lookup_valid is unknown");
    end

    // lookup holds, single cycles at least 4 apart
    if (rsp_lookup_hold === 1'b1) begin
      if (hold_history[3:1] != '0) begin
        fail("a lookup hold less than 4 cycles after the last one");
      end
    end else if (rsp_lookup_hold !== 1'b0) begin
      fail("rsp_lookup_hold is unknown");
    end

    // insert credits
    if (rsp_insert_credit === 1'b1) begin
      credits++;
      credit_pulses++;
      if (insert_cycles.size() > 0) begin
        void'(insert_cycles.pop_front());
      end
      if (credits > CREDITS) begin
        fail("an insert credit with no insert outstanding");
      end
      if (flush_active && first_return_seen) begin
        fail("an insert credit after the first return of a flush");
      end
    end else if (rsp_insert_credit !== 1'b0) begin
      fail("rsp_insert_credit is unknown");
    end

    if (insert_cycles.size() > 0 && cycle - insert_cycles[0] > longest_wait) begin
      longest_wait = cycle - insert_cycles[0];
    end
    if (wait_checked && insert_cycles.size() > 0 && cycle - insert_cycles[0] > INSERT_WAIT) begin
      fail($sformatf("an insert credit out for more than %0d cycles", INSERT_WAIT));
    end

    // corrected errors: at most one pulse for each single-bit error put into a stored entry
    if (single_error_present()) begin
      last_single_cycle = cycle;
    end
    if (rsp_ecc_corrected === 1'b1) begin
      corrected_pulses++;
      if (cycle - last_single_cycle > 40) begin
        fail("a corrected error reported with no single-bit error stored");
      end
      if (corrected_pulses > single_injections) begin
        fail($sformatf("%0d corrected errors reported for %0d single-bit errors put into stored entries", corrected_pulses,
                       single_injections));
      end
    end else if (rsp_ecc_corrected !== 1'b0) begin
      fail("rsp_ecc_corrected is unknown");
    end

    // flush request: rises only for a cause, stays until the flush is sent, and is 0 from the
    // second cycle after the flush until its end
    if (rsp_flush_request === 1'b1) begin
      if (!request_seen && !flush_active) begin
        if (!flush_cause_present() && cycle != last_fault_cycle) begin
          fail("flush request with no aged entry and no uncorrectable error stored");
        end
        request_seen = 1'b1;
      end
      if (flush_active && cycle >= flush_sent_cycle + 2) begin
        fail("flush request raised from the second cycle after the flush was sent");
      end
    end else if (rsp_flush_request === 1'b0) begin
      if (request_seen && !flush_active) begin
        fail("flush request fell before the flush was sent");
      end
      if (!flush_active && request_deadline != 0 && cycle > request_deadline) begin
        fail("no flush request for a stored uncorrectable or aged entry");
      end
    end else begin
      fail("rsp_flush_request is unknown");
    end

    // returns, only from a flush, in set and way order; a return stays unchanged until accepted
    if (rsp_return_valid === 1'b1) begin
      if (!flush_active) begin
        fail("a return outside a flush");
      end
      if (!first_return_seen && credits != CREDITS) begin
        fail($sformatf("the first return of a flush with %0d insert credits back of %0d", credits, CREDITS));
      end
      first_return_seen = 1'b1;
      if (return_pending && (rsp_return_set !== return_set_q || rsp_return_cookie !== return_cookie_q
                             || rsp_return_seq !== return_seq_q || rsp_return_status !== return_status_q)) begin
        fail("a return changed before it was accepted");
      end
      return_set_q = rsp_return_set;
      return_cookie_q = rsp_return_cookie;
      return_seq_q = rsp_return_seq;
      return_status_q = rsp_return_status;
      return_pending = 1'b1;
    end else if (rsp_return_valid === 1'b0) begin
      if (return_pending) begin
        fail("a return withdrawn before it was accepted");
      end
    end else begin
      fail("rsp_return_valid is unknown");
    end

    if (rsp_flush_done === 1'b1) begin
      if (!flush_active) begin
        fail("flush done with no flush in progress");
      end
      if (returns_due.size() != 0) begin
        fail($sformatf("flush done with %0d returns missing, first set %0d cookie %h", returns_due.size(),
                       returns_due[0].set, returns_due[0].cookie));
      end
      if (cycle <= last_accept_cycle) begin
        fail("flush done in the cycle of its last return");
      end
      if (rsp_return_valid === 1'b1) begin
        fail("flush done while a return is presented");
      end
      if (credits != CREDITS) begin
        fail($sformatf("flush done with %0d insert credits back of %0d", credits, CREDITS));
      end
      note($sformatf("flush done, %0d cycles after the flush", cycle - flush_sent_cycle));
      flush_active = 1'b0;
      flush_point = 1'b0;
      request_seen = 1'b0;
      request_deadline = 0;
      for (int s = 0; s < SETS; s++) begin
        table_entries[s].delete();
      end
      pool.delete();
    end else if (rsp_flush_done !== 1'b0) begin
      fail("rsp_flush_done is unknown");
    end
  endtask

  // the return handshake completes at the edge that ends the cycle
  task automatic accept_return();
    if (!in_reset && rsp_return_valid === 1'b1 && rsp_return_ready === 1'b1) begin
      if (returns_due.size() == 0) begin
        fail($sformatf("return of set %0d cookie %h, which the flush does not hold (or returned twice)", rsp_return_set,
                       rsp_return_cookie));
      end
      if (rsp_return_set !== returns_due[0].set || rsp_return_cookie !== returns_due[0].cookie
          || rsp_return_status !== returns_due[0].status || rsp_return_seq !== returns_due[0].seq) begin
        fail($sformatf("return of set %0d cookie %h status %0d seq %0d, expected set %0d cookie %h status %0d seq %0d",
                       rsp_return_set, rsp_return_cookie, rsp_return_status, rsp_return_seq, returns_due[0].set,
                       returns_due[0].cookie, returns_due[0].status, returns_due[0].seq));
      end
      void'(returns_due.pop_front());
      returns++;
      last_accept_cycle = cycle;
      return_pending = 1'b0;
    end
  endtask

  // each cycle: outputs are checked at the falling edge, the test then picks the cycle's
  // requests, and they are applied a quarter period later, well ahead of the rising edge
  bit running;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
  end

  always @(negedge clk) begin
    if (running) begin
      cycle++;
      monitor();
      #(period_ns / 4.0);
      apply_cycle();
      accept_return();
    end
  end

  task automatic step();
    @(negedge clk);
    #(period_ns / 8.0);
    while (lookup_deferred) begin
      @(negedge clk);
      #(period_ns / 8.0);
    end
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++) begin
      step();
    end
  endtask

  function automatic bit lookups_in_flight();
    return expected.size() > 0 || planned_commit.num() > 0;
  endfunction

  // wait until no lookup and no commit is in flight
  task automatic settle();
    int limit;
    limit = 0;
    while (lookups_in_flight()) begin
      step();
      limit++;
      if (limit > 50) begin
        fail("lookups did not settle");
      end
    end
  endtask

  // postings waiting for their header
  typedef struct {
    logic [71:0] key;
    logic [5:0]  set;
    int          due;
  } posted_type;

  posted_type waiting[$];

  bit requeue_released;

  // pool drain as the top does it: no header in flight, then one release a cycle; in traffic a
  // released posting waits for a later header of its key
  task automatic drain_pool();
    settle();
    while (pool.size() > 0) begin
      held_type item;
      int       i;
      item = pool.pop_front();
      i = find_way(item.set, int'(item.way));
      if (requeue_released && i >= 0) begin
        posted_type again;
        again.key = table_entries[item.set][i].key;
        again.set = item.set;
        again.due = cycle + 1 + below(100);
        waiting.push_back(again);
      end
      release_way(item.set, int'(item.way));
      step();
    end
  endtask

  // wait until every insert credit is back
  task automatic wait_credits(input int limit);
    int count;
    count = 0;
    while (credits < CREDITS) begin
      step();
      count++;
      if (count > limit) begin
        fail($sformatf("insert credits not back after %0d cycles (%0d of %0d)", limit, credits, CREDITS));
      end
    end
  endtask

  // a flush as the top runs it: stop requests at the flush point, let lookups in flight answer
  // without commits, then send the flush request and wait until the bank is done
  task automatic flush(input int ready);
    int limit;
    int saved_ready;
    flush_point = 1'b1;
    foreach (expected[i]) begin
      expected[i].after_point = 1'b1;
    end
    // commits of lookups ahead of the flush point still go out
    limit = 0;
    while (lookups_in_flight()) begin
      step();
      limit++;
      if (limit > 50) begin
        fail("lookups did not settle before the flush");
      end
    end
    pool.delete();
    idle(below(3));
    saved_ready = ready_percent;
    ready_percent = ready;
    next_flush = 1'b1;
    note($sformatf("flush of %0d entries", total_entries()));
    step();
    limit = 0;
    while (flush_active) begin
      step();
      limit++;
      if (limit > 20000) begin
        fail($sformatf("flush not done after %0d cycles, %0d returns missing", limit, returns_due.size()));
      end
    end
    if (rsp_flush_request !== 1'b0) begin
      fail("flush request raised after the flush");
    end
    ready_percent = saved_ready;
    if (credits != CREDITS) begin
      fail("insert credits missing after the flush");
    end
    // requests again from the cycle after the flush's end
    step();
  endtask

  // reset of the bank: 200 cycles or more as the specification asks of the engine's rst_n, or a
  // single edge, which clears the bank's every table, queue and state
  task automatic reset_bank(input int length);
    rst_n = 1'b0;
    in_reset = 1'b1;
    expected.delete();
    planned_commit.delete();
    pool.delete();
    returns_due.delete();
    for (int s = 0; s < SETS; s++) begin
      table_entries[s].delete();
    end
    credits = CREDITS;
    insert_cycles.delete();
    flush_active = 1'b0;
    flush_point = 1'b0;
    request_seen = 1'b0;
    request_deadline = 0;
    return_pending = 1'b0;
    idle(length);
    rst_n = 1'b1;
    in_reset = 1'b0;
    // the reset clears the write-back queue and the pulse counter: nothing is counted for it
    if (count_model) begin
      counted.delete();
      corrections_due = corrected_pulses;
    end
  endtask

  // a new key for the set, different from every key the model holds there
  function automatic logic [71:0] fresh_key(input logic [5:0] set);
    logic [71:0] key;
    bit          used;
    do begin
      key = key_in(set);
      used = 1'b0;
      for (int i = 0; i < table_entries[set].size(); i++) begin
        if (table_entries[set][i].key == key) begin
          used = 1'b1;
        end
      end
    end while (used);
    return key;
  endfunction

  // fill a set with entries of the given keys, one insert every second cycle as the top allows
  task automatic fill(input logic [5:0] set, input logic [71:0] keys[$]);
    foreach (keys[i]) begin
      while (!can_insert(set)) begin
        step();
      end
      insert(keys[i], set);
      step();
      step();
    end
  endtask

  // lookups: hits and misses on every way, oldest select, held entries, commit and release

  task automatic test_lookup();
    logic [5:0]  set;
    logic [71:0] keys[$];
    logic [71:0] same;
    logic [5:0]  set_order[$];

    for (int s = 0; s < SETS; s++) begin
      set_order.push_back(6'(s));
    end
    for (int i = SETS - 1; i > 0; i--) begin
      int         j;
      logic [5:0] swap;
      j = below(i + 1);
      swap = set_order[i];
      set_order[i] = set_order[j];
      set_order[j] = swap;
    end

    commit_percent = 100;
    for (int round = 0; round < 20; round++) begin
      // distinct keys in every way
      set = 6'(rnd());
      keys.delete();
      for (int w = 0; w < WAYS - set_count(set); w++) begin
        keys.push_back(fresh_key(set));
      end
      fill(set, keys);
      wait_credits(200);
      // misses: other keys, one key bit off, and a stored key sent to another set
      for (int i = 0; i < 8; i++) begin
        logic [71:0] key;
        int position;
        key = keys[below(keys.size())];
        position = below(72);
        key[position] ^= 1'b1;
        lookup(key, set);
        step();
      end
      lookup(keys[0], set + 6'd1);
      step();
      // hits on every way in random order, each committed or left held
      commit_percent = 50;
      pool_take_percent = 30;
      keys.shuffle();
      foreach (keys[i]) begin
        lookup(keys[i], set);
        step();
        if (chance(30)) begin
          lookup(keys[i], set);
          step();
        end
      end
      drain_pool();
      // every entry still stored is found again, then consumed
      commit_percent = 100;
      for (int i = 0; i < table_entries[set].size(); i++) begin
        lookup(table_entries[set][i].key, set);
        step();
      end
      settle();
    end

    // one key in every way of every set, twice, in random order of sets: lookups in consecutive
    // cycles take them oldest first
    for (int round = 0; round < 2 * SETS; round++) begin
      set = set_order[round % SETS];
      same = fresh_key(set);
      keys.delete();
      for (int w = set_count(set); w < WAYS; w++) begin
        keys.push_back(same);
      end
      fill(set, keys);
      // free some ways out of order and fill them again, so age and way order differ
      commit_percent = 0;
      pool_take_percent = 0;
      for (int k = 0; k < 3 + below(4); k++) begin
        lookup(same, set);
        step();
      end
      settle();
      // commit some of the held ones, release the rest
      pool.shuffle();
      while (pool.size() > 0) begin
        held_type item;
        item = pool.pop_front();
        if (chance(50)) begin
          commit(item.set, int'(item.way));
        end else begin
          release_way(item.set, int'(item.way));
        end
        step();
      end
      keys.delete();
      for (int w = set_count(set); w < WAYS; w++) begin
        keys.push_back(same);
      end
      fill(set, keys);
      if (chance(50)) begin
        wait_credits(200);
      end
      // back-to-back lookups take every entry in age order, then miss
      commit_percent = 50;
      pool_take_percent = 0;
      for (int k = 0; k < WAYS + 2; k++) begin
        lookup(same, set);
        step();
      end
      settle();
      // released entries are found again, oldest first
      drain_pool();
      commit_percent = 100;
      for (int k = 0; k < WAYS + 1; k++) begin
        lookup(same, set);
        if (chance(30)) begin
          step();
        end
        step();
      end
      settle();
    end

    // a lookup of a released entry in the cycle of its release (not seen) and in the cycles after
    for (int gap = 0; gap < 5; gap++) begin
      set = 6'(rnd());
      same = fresh_key(set);
      keys.delete();
      keys.push_back(same);
      keys.push_back(same);
      fill(set, keys);
      commit_percent = 0;
      pool_take_percent = 0;
      lookup(same, set);
      step();
      lookup(same, set);
      step();
      settle();
      release_way(pool[0].set, int'(pool[0].way));
      pool.delete(0);
      if (gap == 0) begin
        lookup(same, set);
      end
      step();
      idle(gap > 1 ? gap - 1 : 0);
      commit_percent = 100;
      lookup(same, set);
      step();
      lookup(same, set);
      step();
      settle();
      drain_pool();
      lookup(same, set);
      step();
      settle();
    end
  endtask

  // inserts through the pending-insert queue

  task automatic test_insert();
    logic [5:0]  set;
    logic [71:0] key;
    logic [71:0] keys[$];

    // an insert into an empty bank with no lookup, so neither a lookup nor the scrubber reads
    // the tag memories: its credit returns within 9 cycles; the entry is then consumed again
    for (int round = 0; round < 6; round++) begin
      int waited;
      wait_credits(200);
      set = 6'(rnd());
      key = fresh_key(set);
      insert(key, set);
      step();
      waited = 1;
      while (credits < CREDITS && waited < 30) begin
        step();
        waited++;
      end
      note($sformatf("credit of an insert into a free word back after %0d cycles", waited));
      if (waited > 9) begin
        fail($sformatf("the credit of an insert into a free word returned after %0d cycles, not within 9", waited));
      end
      lookup(key, set);
      step();
      settle();
      idle(5);
    end

    // a lookup in the cycle of its posting's insert and in each cycle after
    commit_percent = 100;
    for (int offset = 0; offset < 12; offset++) begin
      set = 6'(rnd());
      key = fresh_key(set);
      insert(key, set);
      if (offset == 0) begin
        lookup(key, set);
      end
      step();
      for (int t = 1; t <= offset; t++) begin
        if (t == offset) begin
          lookup(key, set);
        end else if (chance(50)) begin
          lookup(fresh_key(set), set);
        end
        step();
      end
      settle();
    end

    // the queue full of inserts while lookups of one set keep the tag sram busy, and lookups of
    // every queued posting; half of them committed (which cancels a queued write), half released
    for (int round = 0; round < 6; round++) begin
      logic [5:0] sets[$];
      logic [71:0] posted[$];
      wait_credits(200);
      commit_percent = 50;
      pool_take_percent = 0;
      for (int i = 0; i < CREDITS; i++) begin
        set = (round % 2 == 0) ? 6'(rnd()) : 6'(round);
        if (set_count(set) >= WAYS) begin
          set = set + 6'd7;
        end
        key = chance(20) && posted.size() > 0 ? posted[below(posted.size())] : fresh_key(set);
        if (!can_insert(set)) begin
          step();
          continue;
        end
        insert(key, set);
        sets.push_back(set);
        posted.push_back(key);
        lookup(posted[below(posted.size())], sets[below(sets.size())]);
        step();
        lookup(key, set);
        step();
      end
      settle();
      drain_pool();
      // a queued insert cancelled by a commit, then the freed way taken by a new posting
      set = 6'(rnd());
      key = fresh_key(set);
      commit_percent = 100;
      insert(key, set);
      lookup(key, set);
      step();
      idle(below(8));
      if (can_insert(set)) begin
        insert(fresh_key(set), set);
      end
      step();
      settle();
      for (int i = 0; i < table_entries[set].size(); i++) begin
        lookup(table_entries[set][i].key, set);
        step();
      end
      lookup(key, set);
      step();
      settle();
    end

    // a commit and an insert into the same set in one cycle, with the set full
    for (int round = 0; round < 6; round++) begin
      set = 6'(rnd());
      keys.delete();
      for (int w = set_count(set); w < WAYS; w++) begin
        keys.push_back(fresh_key(set));
      end
      fill(set, keys);
      if (chance(50)) begin
        wait_credits(200);
      end
      commit_percent = 0;
      pool_take_percent = 0;
      lookup(table_entries[set][below(WAYS)].key, set);
      step();
      settle();
      begin
        held_type item;
        item = pool.pop_front();
        commit(item.set, int'(item.way));
        key = fresh_key(set);
        insert(key, set);
        lookup(key, set);
        step();
      end
      settle();
      drain_pool();
      commit_percent = 100;
      for (int i = 0; i < table_entries[set].size(); i++) begin
        lookup(table_entries[set][i].key, set);
        step();
      end
      settle();
    end
    // lookups alternating over two sets, hits and misses of the same signature, while postings
    // and commits change the same sets, so the buffered copies of their words must follow
    for (int round = 0; round < 3; round++) begin
      logic [5:0] pair[2];
      pair[0] = 6'(rnd());
      pair[1] = pair[0] + 6'd1 + 6'(below(62));
      commit_percent = 60;
      pool_take_percent = 50;
      commit_delay = round == 1 ? LATENCY + 1 : LATENCY + 2;
      for (int t = 0; t < 600; t++) begin
        set = pair[t % 2];
        if (set_count(set) > 0 && chance(60)) begin
          key = table_entries[set][below(set_count(set))].key;
          lookup(chance(50) ? key : probe_key(key), set);
        end else begin
          lookup(key_in(set), set);
        end
        if (t % 4 == round && can_insert(pair[(t / 4) % 2])) begin
          set = pair[(t / 4) % 2];
          insert(chance(30) && set_count(set) > 0 ? table_entries[set][0].key : fresh_key(set), set);
        end
        if (pool.size() >= 4) begin
          step();
          drain_pool();
        end else begin
          step();
        end
      end
      settle();
      drain_pool();
      commit_delay = LATENCY + 2;
    end

    wait_credits(200);
    if (total_entries() != 0) begin
      // the rounds above consume every posting they make
      commit_percent = 100;
      for (int s = 0; s < SETS; s++) begin
        while (set_count(6'(s)) > 0) begin
          lookup(table_entries[s][0].key, 6'(s));
          step();
          settle();
        end
      end
    end

    // inserts in every cycle that a credit allows, so the queue stays full. Waiting inserts are
    // written in turn, so an insert is written once 8 inserts presented after it have their
    // credits back; a double-bit error injected into its way then stays, and a lookup of its key
    // misses with a fault.
    for (int round = 0; round < 16; round++) begin
      logic [5:0]  target_set;
      logic [71:0] target_key;
      int          target_way;
      int          older;
      int          pulses;
      int          waited;
      wait_credits(200);
      do begin
        target_set = 6'(rnd());
      end while (!can_insert(target_set));
      target_key = fresh_key(target_set);
      older = CREDITS - credits;
      pulses = credit_pulses;
      insert(target_key, target_set);
      step();
      target_way = table_entries[target_set][$].way;
      waited = 0;
      while (credit_pulses - pulses < older + 9) begin
        if (credits > 0) begin
          set = 6'(rnd());
          if (can_insert(set)) begin
            insert(fresh_key(set), set);
          end
        end
        step();
        waited++;
        if (waited > 2000) begin
          fail($sformatf("only %0d insert credits back in 2000 cycles of inserts", credit_pulses - pulses));
        end
      end
      inject(target_set, target_way, bit_mask(2));
      step();
      idle(20);
      lookup(target_key, target_set);
      step();
      settle();
    end
    flush(100);
  endtask

  // single-bit and double-bit errors through error injection

  // pick a stored entry with no error and not held
  function automatic bit pick_clean(output logic [5:0] set, output int index);
    for (int tries = 0; tries < 2000; tries++) begin
      set = 6'(rnd());
      if (set_count(set) > 0) begin
        index = below(set_count(set));
        if (table_entries[set][index].error == 0 && !table_entries[set][index].held) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic test_ecc();
    logic [5:0]  set;
    logic [71:0] keys[$];
    int          pulses;

    // every code word bit in every way: the next lookup sees the corrected key and sequence
    // number, and keys one bit off in the byte of a key error still miss; after the lookup's
    // write-back the entry is clean again
    random_fill(230, 1'b1);
    wait_credits(300);
    commit_percent = 0;
    pool_take_percent = 0;
    pulses = corrected_pulses;
    begin
      int injected;
      injected = 0;
      for (int b = 0; b < 128; b++) begin
        for (int w = 0; w < WAYS; w++) begin
          int          index;
          int          near;
          logic [71:0] key;
          // key bits in every way, the other bits in two of them
          if (b >= 72 && w != b % WAYS && w != (b + 3) % WAYS) begin
            continue;
          end
          index = -1;
          for (int tries = 0; tries < 4000 && index < 0; tries++) begin
            set = 6'(rnd());
            index = find_way(set, w);
            if (index >= 0 && (table_entries[set][index].held || table_entries[set][index].error != 0)) begin
              index = -1;
            end
          end
          if (index < 0) begin
            continue;
          end
          key = table_entries[set][index].key;
          inject(set, w, 128'd1 << b);
          injected++;
          step();
          idle(13);
          // the entry's own key first, or keys one bit off first
          if (w % 2 == 0) begin
            lookup(key, set);
            step();
          end
          if (b < 72) begin
            near = b ^ 1;
            lookup(key ^ (72'd1 << near), set);
            step();
            near = (b & ~7) + below(8);
            if (near != b && near < 72) begin
              lookup(key ^ (72'd1 << near), set);
              step();
            end
          end
          lookup(key, set);
          step();
          settle();
          drain_pool();
          idle(30);
          table_entries[set][index].error = 0;
        end
      end
      idle(scrub_pass());
      if (corrected_pulses - pulses != injected) begin
        fail($sformatf("single-bit errors at every code word bit gave %0d corrected pulses for %0d errors",
                       corrected_pulses - pulses, injected));
      end
      note($sformatf("%0d single-bit errors swept", injected));
    end

    // four lookups in a row that each find an error in another set: every write-back takes
    // effect, so a second single-bit error in the same entry later is still correctable
    begin
      logic [5:0] sets[$];
      int         indexes[$];
      for (int round = 0; round < 8; round++) begin
        sets.delete();
        indexes.delete();
        // three sets in some rounds, so the write-backs take other places of their queue; in
        // half the rounds every error is in the same word of its set
        while (sets.size() < 3 + (round / 2) % 2) begin
          int index;
          if (pick_clean(set, index) && !member(set, sets) && set[5] == round[0]
              && (round % 4 < 2 || table_entries[set][index].way / 2 == 0)) begin
            sets.push_back(set);
            indexes.push_back(index);
          end
        end
        foreach (sets[i]) begin
          inject(sets[i], table_entries[sets[i]][indexes[i]].way, bit_mask(1));
          step();
          idle(13);
        end
        foreach (sets[i]) begin
          lookup(table_entries[sets[i]][indexes[i]].key, sets[i]);
          step();
        end
        settle();
        drain_pool();
        idle(60);
        foreach (sets[i]) begin
          table_entries[sets[i]][indexes[i]].error = 0;
        end
      end
    end
    flush(100);

    for (int round = 0; round < 4; round++) begin
      set = 6'(rnd());
      keys.delete();
      for (int w = set_count(set); w < WAYS; w++) begin
        keys.push_back(chance(25) && keys.size() > 0 ? keys[0] : fresh_key(set));
      end
      fill(set, keys);
      wait_credits(200);

      // one single-bit error in every way (check bits included), found by lookups or the
      // scrubber: one pulse for each entry, and lookups see the corrected entries
      pulses = corrected_pulses;
      for (int w = 0; w < WAYS; w++) begin
        inject(set, w, bit_mask(1));
        step();
        idle(14);
      end
      idle(10);
      commit_percent = 0;
      pool_take_percent = 0;
      for (int i = 0; i < WAYS; i++) begin
        if (!table_entries[set][i].held) begin
          lookup(table_entries[set][i].key, set);
        end
        step();
        if (i % 4 == 3) begin
          drain_pool();
        end
      end
      drain_pool();
      idle(scrub_pass());
      if (corrected_pulses - pulses != WAYS) begin
        fail($sformatf("single-bit errors in %0d entries gave %0d corrected pulses", WAYS, corrected_pulses - pulses));
      end
      for (int i = 0; i < table_entries[set].size(); i++) begin
        table_entries[set][i].error = 0;
      end
      // the corrections were written back: lookups find nothing more
      pulses = corrected_pulses;
      for (int i = 0; i < WAYS; i++) begin
        lookup(table_entries[set][i].key, set);
        step();
        if (i % 4 == 3) begin
          drain_pool();
        end
      end
      drain_pool();
      idle(100);
      if (corrected_pulses != pulses) begin
        fail("a corrected error reported again after the correction was written back");
      end

      // single-bit errors in five other sets, found by lookups in consecutive cycles, more than
      // the write-backs that can wait; the scrubber corrects the rest
      begin
        logic [5:0] others[$];
        logic [71:0] other_keys[$];
        int          count;
        count = 0;
        others.delete();
        while (others.size() < 5) begin
          logic [5:0] other;
          other = 6'(rnd());
          if (other != set && !member(other, others) && set_count(other) <= WAYS - 2) begin
            others.push_back(other);
          end
        end
        foreach (others[i]) begin
          other_keys.delete();
          other_keys.push_back(fresh_key(others[i]));
          other_keys.push_back(fresh_key(others[i]));
          fill(others[i], other_keys);
        end
        wait_credits(200);
        pulses = corrected_pulses;
        foreach (others[i]) begin
          for (int k = 0; k < table_entries[others[i]].size(); k++) begin
            if (table_entries[others[i]][k].error == 0) begin
              inject(others[i], table_entries[others[i]][k].way, bit_mask(1));
              count++;
              step();
              idle(13);
            end
          end
        end
        commit_percent = 0;
        pool_take_percent = 0;
        foreach (others[i]) begin
          lookup(table_entries[others[i]][0].key, others[i]);
          step();
        end
        settle();
        drain_pool();
        idle(scrub_pass());
        if (corrected_pulses - pulses != count) begin
          fail($sformatf("%0d corrected errors reported for %0d single-bit errors", corrected_pulses - pulses, count));
        end
        foreach (others[i]) begin
          for (int k = 0; k < table_entries[others[i]].size(); k++) begin
            table_entries[others[i]][k].error = 0;
          end
        end
        commit_percent = 0;
      end

      // single-bit errors in the four words of the full set, found by the scrubber alone: a
      // visit of a word takes 8 cycles and its write-back 2 more, so the pulses come 10 apart
      begin
        int last_pulse;
        int seen;
        pulses = corrected_pulses;
        for (int w = 0; w < WAYS; w += 2) begin
          inject(set, w + below(2), bit_mask(1));
          step();
          idle(13);
        end
        seen = 0;
        last_pulse = 0;
        for (int i = 0; i < scrub_pass() && seen < WAYS / 2; i++) begin
          step();
          if (corrected_pulses - pulses > seen) begin
            seen++;
            if (seen > 1) begin
              note($sformatf("scrubber pulses %0d cycles apart", cycle - last_pulse));
              if (cycle - last_pulse > 12) begin
                fail($sformatf("scrubber corrections of consecutive words %0d cycles apart, expected 10", cycle - last_pulse));
              end
            end
            last_pulse = cycle;
          end
        end
        if (seen != WAYS / 2) begin
          fail($sformatf("the scrubber corrected %0d of %0d words", seen, WAYS / 2));
        end
        for (int i = 0; i < table_entries[set].size(); i++) begin
          table_entries[set][i].error = 0;
        end
      end

      // two single-bit errors in the two ways of one word, found by the scrubber alone
      begin
        int word;
        word = below(WAYS / 2);
        pulses = corrected_pulses;
        inject(set, 2 * word, bit_mask(1));
        step();
        idle(14);
        inject(set, 2 * word + 1, bit_mask(1));
        step();
        idle(scrub_pass());
        if (corrected_pulses - pulses != 2) begin
          fail($sformatf("the scrubber reported %0d corrected errors for the two ways of one word", corrected_pulses - pulses));
        end
        for (int i = 0; i < table_entries[set].size(); i++) begin
          table_entries[set][i].error = 0;
        end
      end

      // a single-bit error in a held entry is corrected by the scrubber as well
      begin
        held_type item;
        lookup(table_entries[set][0].key, set);
        step();
        settle();
        pulses = corrected_pulses;
        item = pool[0];
        inject(item.set, int'(item.way), bit_mask(1));
        step();
        idle(scrub_pass());
        if (corrected_pulses - pulses != 1) begin
          fail($sformatf("the scrubber reported %0d corrected errors for a held entry", corrected_pulses - pulses));
        end
        drain_pool();
        idle(100);
        if (corrected_pulses - pulses != 1) begin
          fail("a corrected error reported again after the release");
        end
        for (int i = 0; i < table_entries[set].size(); i++) begin
          table_entries[set][i].error = 0;
        end
      end

      // a double-bit error in an empty way changes nothing that is read
      begin
        logic [5:0] other;
        other = set + 6'd1 + 6'(below(60));
        if (set_count(other) == 0) begin
          inject(other, below(WAYS), bit_mask(2));
          step();
          idle(100);
          if (rsp_flush_request !== 1'b0) begin
            fail("flush request for an error in an empty way");
          end
          keys.delete();
          keys.push_back(fresh_key(other));
          keys.push_back(fresh_key(other));
          fill(other, keys);
          idle(20);
          lookup(keys[0], other);
          step();
          settle();
          idle(scrub_pass());
          if (rsp_flush_request !== 1'b0) begin
            fail("flush request after inserts into ways that held an injected error");
          end
        end
      end

      // a double-bit error in a held entry: no flush request until it is released
      if (round >= 2) begin
        held_type item;
        commit_percent = 0;
        lookup(table_entries[set][WAYS - 1].key, set);
        step();
        settle();
        item = pool[0];
        inject(item.set, int'(item.way), bit_mask(2));
        step();
        for (int i = 0; i < scrub_pass(); i++) begin
          // lookups of its key skip it and report no fault
          if (i % 100 == 50) begin
            lookup(table_entries[set][WAYS - 1].key, set);
          end
          step();
          if (rsp_flush_request !== 1'b0) begin
            fail("flush request for an uncorrectable error in a held entry");
          end
        end
        settle();
        for (int p = 0; p < pool.size(); p++) begin
          if (pool[p].way == item.way) begin
            continue;
          end
          release_way(pool[p].set, int'(pool[p].way));
          step();
        end
        pool.delete();
        pool.push_back(item);
        request_deadline = cycle + scrub_pass();
        drain_pool();
        while (rsp_flush_request !== 1'b1) begin
          step();
        end
        flush(70);
        commit_percent = 100;
        continue;
      end

      // a double-bit error in one entry: lookups of its signature report a fault, other entries
      // still match, and the flush returns it with status 5
      commit_percent = 0;
      begin
        int          victim;
        logic [71:0] victim_key;
        victim = below(table_entries[set].size());
        victim_key = table_entries[set][victim].key;
        inject(set, table_entries[set][victim].way, bit_mask(2));
        step();
        idle(30);
        if (round % 2 == 0) begin
          // found by a lookup of its key
          lookup(victim_key, set);
          step();
          idle(LATENCY + 1);
          if (rsp_flush_request !== 1'b1) begin
            fail("no flush request after a lookup met an uncorrectable error");
          end
          for (int i = 0; i < table_entries[set].size(); i++) begin
            lookup(table_entries[set][i].key, set);
            step();
          end
        end else begin
          // found by the scrubber
          request_deadline = cycle + scrub_pass();
          while (rsp_flush_request !== 1'b1) begin
            step();
          end
        end
      end
      flush(round % 2 == 0 ? 40 : 100);
      commit_percent = 100;
    end

    // an injection whose read meets lookups of the same tag memory and waiting inserts still
    // takes effect: a double-bit error in a way, while lookups of other sets read ways of the
    // same word position and inserts arrive, and then a lookup of its key misses with a fault
    random_fill(200, 1'b1);
    wait_credits(300);
    commit_percent = 100;
    for (int round = 0; round < 12; round++) begin
      int          index;
      int          word;
      logic [5:0]  victim_set;
      logic [71:0] victim_key;
      logic [5:0]  other_sets[$];
      logic [71:0] other_keys[$];
      if (!pick_clean(victim_set, index)) begin
        fail("bench error: no clean entry for an injection");
      end
      victim_key = table_entries[victim_set][index].key;
      word = table_entries[victim_set][index].way / 2;
      for (int s = 0; s < SETS && other_keys.size() < 16; s++) begin
        int k;
        k = find_way(6'(s), 2 * word + below(2));
        if (s != int'(victim_set) && k >= 0 && !table_entries[s][k].held && table_entries[s][k].error == 0) begin
          other_sets.push_back(6'(s));
          other_keys.push_back(table_entries[s][k].key);
        end
      end
      inject(victim_set, table_entries[victim_set][index].way, bit_mask(2));
      for (int i = 0; i < 16; i++) begin
        logic [5:0] insert_set;
        insert_set = 6'(rnd());
        if (insert_set != victim_set && can_insert(insert_set) && chance(60)) begin
          insert(fresh_key(insert_set), insert_set);
        end
        if (i < other_keys.size()) begin
          lookup(other_keys[i], other_sets[i]);
        end
        step();
      end
      settle();
      drain_pool();
      idle(40);
      lookup(victim_key, victim_set);
      step();
      settle();
      wait_credits(300);
    end
    flush(60);

    // two inverted key bits side by side in every byte, alone and with each one or two check
    // bits: the code corrects at most one bit, so a lookup of the entry's key misses
    commit_percent = 100;
    damage_injection = 1'b1;
    random_fill(250, 1'b1);
    wait_credits(300);
    for (int position = 0; position < 63; position++) begin
      for (int check = 0; check < 37; check++) begin
        int           index;
        logic [127:0] mask;
        if (!pick_clean(set, index)) begin
          // every entry is used: start again from an empty bank
          reset_bank(200);
          random_fill(250, 1'b1);
          wait_credits(300);
          void'(pick_clean(set, index));
        end
        // check 0 adds no check bit, 1 to 8 one, and 9 to 36 each pair of them
        mask = 128'd3 << (8 * (position / 7) + position % 7);
        if (check >= 1 && check <= 8) begin
          mask[119 + check] = 1'b1;
        end
        if (check >= 9) begin
          int pair;
          pair = check - 9;
          for (int first = 0; first < 8; first++) begin
            for (int second = first + 1; second < 8; second++) begin
              if (pair == 0) begin
                mask[120 + first] = 1'b1;
                mask[120 + second] = 1'b1;
              end
              pair--;
            end
          end
        end
        inject(set, table_entries[set][index].way, mask);
        step();
        idle(13);
        lookup(table_entries[set][index].key, set);
        step();
        settle();
      end
    end

    // the same pairs in every way, each with the check bits that both its columns hold, so the
    // syndrome is the union of the two columns: the entry still never matches. The even ways go
    // first, so no write-back that a lookup asks for changes an odd way before its own lookup.
    reset_bank(200);
    for (int s = 0; s < 63; s++) begin
      keys.delete();
      for (int w = 0; w < WAYS; w++) begin
        keys.push_back(fresh_key(6'(s)));
      end
      fill(6'(s), keys);
    end
    wait_credits(300);
    for (int half = 0; half < 2; half++) begin
      for (int round = 0; round < 63; round++) begin
        set = 6'(round);
        for (int w = half; w < WAYS; w += 2) begin
          int           position;
          int           low;
          logic [127:0] mask;
          position = (round + 8 * w) % 63;
          low = 8 * (position / 7) + position % 7;
          mask = 128'd3 << low;
          mask[127:120] = key_column(low) & key_column(low + 1);
          inject(set, w, mask);
          step();
          idle(13);
          lookup(table_entries[set][find_way(set, w)].key, set);
          step();
        end
        settle();
      end
    end
    damage_injection = 1'b0;
    reset_bank(200);

    // a single-bit error at every key bit of every odd way, looked up by the entry's own key
    // before anything else reads the word, so the match rests on that bit's column alone
    commit_percent = 0;
    pool_take_percent = 0;
    set = 6'(rnd());
    keys.delete();
    for (int w = 0; w < WAYS; w++) begin
      keys.push_back(fresh_key(set));
    end
    fill(set, keys);
    wait_credits(300);
    pulses = corrected_pulses;
    for (int w = 1; w < WAYS; w += 2) begin
      for (int b = 0; b < 72; b++) begin
        int index;
        index = find_way(set, w);
        inject(set, w, 128'd1 << b);
        step();
        idle(13);
        lookup(table_entries[set][index].key, set);
        step();
        drain_pool();
        idle(30);
        table_entries[set][index].error = 0;
      end
    end
    if (corrected_pulses - pulses != WAYS / 2 * 72) begin
      fail($sformatf("single-bit errors at every key bit of the odd ways gave %0d corrected pulses for %0d errors",
                     corrected_pulses - pulses, WAYS / 2 * 72));
    end
  endtask

  // flush: aged entries, uncorrectable errors, held entries and queued inserts

  task automatic random_fill(input int count, input bit spread);
    logic [5:0] set;
    int         placed;
    placed = 0;
    // the first four sets hold 32 entries at most
    if (!spread && count > 4 * WAYS - set_count(0) - set_count(1) - set_count(2) - set_count(3)) begin
      count = 4 * WAYS - set_count(0) - set_count(1) - set_count(2) - set_count(3);
    end
    while (placed < count) begin
      set = spread ? 6'(rnd()) : 6'(below(4));
      if (can_insert(set)) begin
        insert(chance(30) && set_count(set) > 0 ? table_entries[set][0].key : fresh_key(set), set);
        placed++;
      end
      step();
      if (credits == 0) begin
        step();
      end
    end
  endtask

  task automatic test_flush();
    logic [45:0] base;
    logic [5:0]  set;

    // a flush of an empty bank
    flush(100);

    // entries of every kind: held, queued, aged, with single and double errors
    for (int round = 0; round < 5; round++) begin
      note($sformatf("flush round %0d", round));
      random_fill(40 + below(80), round != 1);
      wait_credits(300);
      // held entries, some in the pool
      commit_percent = 0;
      pool_take_percent = 0;
      for (int i = 0; i < 12; i++) begin
        set = 6'(rnd());
        if (set_count(set) > 0) begin
          lookup(table_entries[set][below(set_count(set))].key, set);
        end
        step();
      end
      settle();
      if (round >= 2) begin
        // a single and a double error in entries whose ways are known
        for (int s = 0; s < SETS; s++) begin
          for (int i = 0; i < table_entries[s].size(); i++) begin
            if (table_entries[s][i].way >= 0 && table_entries[s][i].error == 0 && chance(40) && injections < 100 * (round + 1)) begin
              inject(6'(s), table_entries[s][i].way, bit_mask(1 + below(2)));
              step();
              idle(34);
            end
          end
        end
      end
      // postings consumed while queued are not returned
      commit_percent = 100;
      for (int i = 0; i < 3; i++) begin
        logic [71:0] key;
        set = 6'(rnd());
        if (can_insert(set)) begin
          key = fresh_key(set);
          insert(key, set);
          lookup(key, set);
        end
        step();
        step();
      end
      commit_percent = 0;
      // queued inserts at the flush point
      for (int i = 0; i < 4 + below(4); i++) begin
        set = 6'(rnd());
        if (can_insert(set)) begin
          insert(fresh_key(set), set);
        end
        step();
        step();
      end
      flush(round == 0 ? 100 : 20 + below(70));
    end

    // flush statuses of entries on both sides of the aging limit, for counters whose low bits
    // are all zero, all one or random, so the age subtraction borrows over every span
    for (int round = 0; round < 12; round++) begin
      logic [45:0] counter;
      counter = 46'(rnd128());
      if (round % 3 == 0) begin
        counter[43:0] = '0;
      end else if (round % 3 == 1) begin
        counter[43:0] = '1;
      end
      if (round == 6) begin
        counter = 46'd5;
      end
      now_override = 1'b1;
      now_seq = counter;
      seq_counter = counter - AGE_LIMIT - 46'd20;
      for (int i = 0; i < 40; i++) begin
        set = 6'(rnd());
        if (can_insert(set)) begin
          insert(fresh_key(set), set);
        end else begin
          seq_counter = seq_counter + 46'd1;
        end
        step();
        step();
      end
      // distances of random low bits on both sides of the limit, most of them aged
      for (int i = 0; i < 80; i++) begin
        logic [45:0] distance;
        distance = 46'(rnd128()) & ((46'd1 << (1 + below(43))) - 46'd1);
        seq_counter = i % 4 != 0 ? counter - AGE_LIMIT - distance : counter - AGE_LIMIT + 46'd1 + distance;
        set = 6'(rnd());
        if (can_insert(set)) begin
          insert(fresh_key(set), set);
        end
        step();
        step();
      end
      if (round == 7) begin
        // far ages too: half the range and one posting short of a full wrap
        wait_credits(200);
        seq_counter = counter - (AGE_LIMIT << 1);
        insert(fresh_key(6'd0), 6'd0);
        step();
        step();
        seq_counter = counter + 46'd1;
        insert(fresh_key(6'd1), 6'd1);
        step();
        step();
      end
      wait_credits(200);
      flush(100);
      now_override = 1'b0;
      now_seq = seq_counter;
    end

    // with no lookup, the scrubber finds an aged entry within one pass: 8 cycles for each word
    // with a valid way and 1 for any other word
    for (int round = 0; round < 3; round++) begin
      int          words;
      int          start;
      int          bound;
      logic [71:0] keys[$];
      set = 6'(rnd());
      keys.delete();
      for (int i = 0; i <= round * 2; i++) begin
        keys.push_back(fresh_key(set));
      end
      fill(set, keys);
      wait_credits(200);
      idle(below(300));
      words = (keys.size() + 1) / 2;
      bound = (SETS * WAYS / 2 - words) + 8 * words + 8 + 10;
      now_override = 1'b1;
      now_seq = table_entries[set][0].seq + AGE_LIMIT;
      start = cycle;
      request_deadline = cycle + bound;
      while (rsp_flush_request !== 1'b1) begin
        step();
      end
      note($sformatf("aged entry found %0d cycles after it aged, bound %0d", cycle - start, bound));
      flush(100);
      now_override = 1'b0;
      now_seq = seq_counter;
    end

    // aging: entries exactly at and one short of 2^44 behind the counter, across a wrap
    for (int round = 0; round < 4; round++) begin
      logic [71:0] keys[$];
      note($sformatf("aging round %0d", round));
      base = round < 2 ? 46'(rnd128()) : 46'h3fff_ffff_fff0 + 46'(below(8));
      seq_counter = base;
      now_seq = base;
      set = 6'(rnd());
      keys.delete();
      for (int i = 0; i < 3; i++) begin
        keys.push_back(fresh_key(set));
      end
      fill(set, keys);
      random_fill(10, 1'b1);
      wait_credits(300);
      // the counter one short of aging the oldest: no request while the scrubber visits all
      now_override = 1'b1;
      now_seq = base + AGE_LIMIT - 46'd1;
      for (int i = 0; i < scrub_pass(); i++) begin
        if (chance(50)) begin
          logic [5:0] probe;
          probe = 6'(rnd());
          lookup(fresh_key(probe), probe);
        end
        step();
        if (rsp_flush_request !== 1'b0) begin
          fail("flush request for an entry one posting short of aging");
        end
      end
      // one more posting ages it; a held aged entry raises no request until it is released
      if (round == 1) begin
        commit_percent = 0;
        pool_take_percent = 0;
        lookup(keys[0], set);
        step();
        settle();
        now_seq = base + AGE_LIMIT;
        for (int i = 0; i < scrub_pass(); i++) begin
          step();
          if (rsp_flush_request !== 1'b0) begin
            fail("flush request for an aged entry that is held");
          end
        end
        drain_pool();
      end
      now_seq = base + AGE_LIMIT + (round == 3 ? 46'd2 : 46'd0);
      request_deadline = cycle + scrub_pass();
      commit_percent = 100;
      while (rsp_flush_request !== 1'b1) begin
        // lookups go on and still match the aged entry until the flush point
        if (chance(20)) begin
          lookup(keys[1 + below(2)], set);
        end
        step();
      end
      // lookups after the request still match, and the aged entry stays stored
      commit_percent = 0;
      lookup(table_entries[set][0].key, set);
      step();
      flush(60);
      now_override = 1'b0;
      now_seq = seq_counter;
    end
  endtask

  // lookups rotating over occupied sets, inserts to the other sets every fourth cycle

  function automatic logic [71:0] probe_key(input logic [71:0] key);
    int position;
    // two bits 3 apart: another key with the same signature
    position = below(69);
    key[position] ^= 1'b1;
    key[position + 3] ^= 1'b1;
    return key;
  endfunction

  function automatic bit member(input logic [5:0] set, input logic [5:0] sets[$]);
    foreach (sets[i]) begin
      if (sets[i] == set) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The tag pattern 0x715 has crc-8 0 and folds to 0, so a key XORed with it keeps its bank, set
  // and signature.
  localparam logic [71:0] SAME_HASH = 72'h715;

  // kinds of hot-set run: spread (4 entries a hot set, lookups two key bits off a random entry,
  // inserts into other sets with room); way0 (8 entries a hot set, lookups on the way-0 key XORed
  // with SAME_HASH, inserts into empty sets, which take way 0); words (as way0 with all 8 entries of
  // one signature, so each lookup reads every word, and every other round inserts into the sets of
  // the round before, way 1, which needs a read)
  typedef enum {HOT_SPREAD, HOT_WAY0, HOT_WORDS} hot_kind_type;

  // a key of the set with the given signature
  function automatic logic [71:0] signed_key(input logic [5:0] set, input logic [2:0] fold);
    logic [71:0] key;
    do begin
      key = fresh_key(set);
    end while (signature(key) != fold);
    return key;
  endfunction

  // hot-set run: a lookup every cycle that the lookup port is open, rotating over count occupied
  // sets, and an insert every fourth cycle while a credit is held; the spread kind runs one window,
  // the others rounds of 50 inserts or 400 cycles, each followed by lookups that take the postings
  // of the round.
  // With every fourth cycle free of lookups, an insert that needs a read and a write gets through
  // at 125 per 1000 cycles or more, and any other at 250.
  task automatic test_hot_sets(input int count, input int window, input hot_kind_type kind = HOT_SPREAD);
    logic [5:0]  hot[$];
    logic [71:0] stored[$];
    logic [71:0] probes[$];
    logic [5:0]  used[$];
    logic [5:0]  last_used[$];
    logic [5:0]  set;
    logic [2:0]  fold;
    int          rounds;
    int          length;
    int          h;
    // figures of the inserts into empty words, and, in the words kind, of those that need a read
    int          measured[2];
    int          measured_inserts[2];
    int          measured_lookups[2];
    int          measured_tries[2];
    int          measured_blocked[2];
    int          fewest[2];

    hot.delete();
    while (hot.size() < count) begin
      set = 6'(rnd());
      if (!member(set, hot) && set_count(set) == 0) begin
        hot.push_back(set);
      end
    end
    foreach (hot[i]) begin
      logic [71:0] keys[$];
      keys.delete();
      keys.push_back(fresh_key(hot[i]));
      fold = signature(keys[0]);
      for (int k = 1; k < (kind == HOT_SPREAD ? 4 : WAYS); k++) begin
        keys.push_back(kind == HOT_WORDS ? signed_key(hot[i], fold) : fresh_key(hot[i]));
      end
      fill(hot[i], keys);
      foreach (keys[k]) begin
        stored.push_back(keys[k]);
      end
      probes.push_back(keys[0] ^ SAME_HASH);
      if (set_of(keys[0] ^ SAME_HASH) != hot[i] || signature(keys[0] ^ SAME_HASH) != signature(keys[0])) begin
        fail("bench error: the header pattern changes the set or the signature");
      end
    end
    wait_credits(300);
    wait_checked = 1'b1;
    longest_wait = 0;

    rounds = kind == HOT_SPREAD ? 1 : window / 200;
    length = kind == HOT_SPREAD ? window + 100 : 400;
    for (int p = 0; p < 2; p++) begin
      measured[p] = 0;
      measured_inserts[p] = 0;
      measured_lookups[p] = 0;
      measured_tries[p] = 0;
      measured_blocked[p] = 0;
      fewest[p] = CREDITS;
    end
    h = 0;
    last_used.delete();
    for (int round = 0; round < rounds; round++) begin
      int part;
      // words: odd rounds put a second posting into each set of the round before
      part = (kind == HOT_WORDS && round % 2 == 1) ? 1 : 0;
      used.delete();
      // a round starts with an insert and ends before the insert after its last
      while (cycle % 4 != 0) begin
        step();
      end
      for (int t = 0; t < length && (kind == HOT_SPREAD || used.size() < 50 || cycle % 4 != 0); t++) begin
        bit counted;
        int inserts_before;
        counted = kind != HOT_SPREAD || t >= 100;
        inserts_before = inserts;
        if (!hold_history[4]) begin
          if (kind == HOT_SPREAD) begin
            lookup(probe_key(stored[h * 4 + below(4)]), hot[h]);
          end else begin
            lookup(probes[h], hot[h]);
          end
          h = (h + 1) % count;
          if (counted) begin
            measured_lookups[part]++;
          end
        end
        if (cycle % 4 == 0) begin
          if (counted) begin
            measured_tries[part]++;
          end
          if (kind == HOT_SPREAD) begin
            int attempts;
            attempts = 0;
            do begin
              set = 6'(rnd());
              attempts++;
            end while ((member(set, hot) || set_count(set) >= WAYS - 2) && attempts < 200);
            if (attempts >= 200) begin
              fail("bench error: no set with room for the inserts");
            end
          end else if (part == 1) begin
            if (last_used.size() == 0) begin
              fail("bench error: no set of the round before left");
            end
            set = last_used[0];
          end else begin
            int attempts;
            attempts = 0;
            do begin
              set = 6'(rnd());
              attempts++;
            end while ((member(set, hot) || set_count(set) != 0) && attempts < 400);
            if (attempts >= 400) begin
              fail("bench error: no empty set left");
            end
          end
          if (credits > 0) begin
            insert(fresh_key(set), set);
            used.push_back(set);
            if (part == 1) begin
              void'(last_used.pop_front());
            end
          end else if (counted) begin
            measured_blocked[part]++;
          end
        end
        step();
        if (counted) begin
          measured[part]++;
          measured_inserts[part] += inserts - inserts_before;
          if (credits < fewest[part]) begin
            fewest[part] = credits;
          end
        end
      end

      // the postings of the round are taken, one lookup a cycle over the sets
      if (kind != HOT_SPREAD && (kind != HOT_WORDS || part == 1 || round == rounds - 1)) begin
        logic [5:0] taken[$];
        taken = used;
        foreach (last_used[i]) begin
          taken.push_back(last_used[i]);
        end
        settle();
        wait_credits(400);
        for (int pass = 0; pass < 2; pass++) begin
          foreach (taken[i]) begin
            if (set_count(taken[i]) > 0 && !table_entries[taken[i]][0].held) begin
              lookup(table_entries[taken[i]][0].key, taken[i]);
              step();
            end
          end
          settle();
        end
        last_used.delete();
      end else begin
        last_used = used;
      end
    end

    for (int p = 0; p < (kind == HOT_WORDS ? 2 : 1); p++) begin
      string label;
      int    rate;
      int    floor;
      label = kind == HOT_SPREAD ? "spread" : (kind == HOT_WAY0 ? "way0" : (p == 0 ? "words" : "words, read"));
      rate = measured_inserts[p] * 1000 / measured[p];
      $display("%0d hot sets (%s): lookups rotate over %0d occupied sets, %0d inserts per 1000 cycles of %0d tried, %0d blocked, fewest credits %0d, %0d lookups per 1000 cycles",
               count, label, count, rate, measured_tries[p] * 1000 / measured[p], measured_blocked[p], fewest[p],
               measured_lookups[p] * 1000 / measured[p]);
      // every insert gets through where no insert needs a read
      floor = (kind == HOT_SPREAD && count > 3) || p == 1 ? 125 : 250;
      if (rate < floor || (floor == 250 && measured_blocked[p] != 0)) begin
        fail($sformatf("lookups over %0d occupied sets let %0d inserts per 1000 cycles through, expected %0d or more", count,
                       rate, floor));
      end
    end
    $display("%0d hot sets: longest credit wait %0d cycles", count, longest_wait);
    settle();
    wait_credits(400);
    wait_checked = 1'b0;
    // every posting was stored: all are found and consumed
    commit_percent = 100;
    for (int s = 0; s < SETS; s++) begin
      while (set_count(6'(s)) > 0) begin
        lookup(table_entries[s][0].key, 6'(s));
        step();
        if (set_count(6'(s)) > 0 && table_entries[s][0].held) begin
          settle();
        end
      end
    end
    settle();
  endtask


  // one set looked up every cycle that the lookup port is open, each lookup a miss with the key
  // signature of the postings that go into the same set every eighth cycle: every lookup pins
  // their queue slots, which the bank frees only in a cycle without a lookup
  task automatic test_pinned_set();
    logic [5:0]  set;
    logic [71:0] first;
    logic [71:0] probe;
    int          start;
    int          cycles;
    do begin
      set = 6'(rnd());
    end while (set_count(set) != 0);
    first = fresh_key(set);
    probe = first ^ SAME_HASH;
    wait_checked = 1'b1;
    longest_wait = 0;
    start = cycle;
    for (int t = 0; t < 400; t++) begin
      if (!hold_history[4]) begin
        lookup(probe, set);
      end
      if (t % 8 == 0 && set_count(set) < WAYS && credits > 0) begin
        insert(set_count(set) == 0 ? first : signed_key(set, signature(first)), set);
      end
      step();
    end
    cycles = cycle - start;
    $display("pinned set: %0d inserts in %0d cycles, %0d credits out, longest credit wait %0d cycles", set_count(set), cycles,
             CREDITS - credits, longest_wait);
    if (set_count(set) != WAYS || credits != CREDITS) begin
      fail($sformatf("lookups on one set kept %0d insert credits of its postings", CREDITS - credits));
    end
    wait_checked = 1'b0;
    settle();
    commit_percent = 100;
    while (set_count(set) > 0) begin
      lookup(table_entries[set][0].key, set);
      step();
      if (set_count(set) > 0 && table_entries[set][0].held) begin
        settle();
      end
    end
    settle();
  endtask

  // with every insert written and no write-back or injection waiting the unit is idle, so the
  // holds stop after at most one more
  task automatic check_holds_stop();
    drain_pool();
    wait_credits(400);
    idle(8);
    for (int i = 0; i < 40; i++) begin
      step();
      if (rsp_lookup_hold === 1'b1) begin
        fail($sformatf("rsp_lookup_hold %0d cycles after every insert credit was back, with no write waiting", 8 + i + 1));
      end
    end
  endtask

  // sustained traffic as the top sends it

  int flush_per_mille;
  int header_percent;
  int probe_percent;
  int inject_per_mille;
  int window_start;
  int window_lookups;
  int window_inserts;

  task automatic traffic(input int length, input bit spread, input int post_every, input bit measure);
    requeue_released = 1'b1;
    for (int t = 0; t < length; t++) begin
      logic [5:0]  set;
      logic [71:0] key;

      if (measure && t == length / 2) begin
        window_start = cycle;
        window_lookups = lookups;
        window_inserts = inserts;
      end
      if (measure && t == length / 2 + 1000) begin
        $display("FIGURE lookup_permille %0d", (lookups - window_lookups) * 1000 / (cycle - window_start));
        $display("FIGURE insert_permille %0d", (inserts - window_inserts) * 1000 / (cycle - window_start));
      end

      // a drain when the pool holds four entries
      if (pool.size() >= 4) begin
        drain_pool();
      end

      // a posting every fourth cycle
      if (t % post_every == 0) begin
        set = spread ? 6'(rnd()) : 6'(below(8));
        key = chance(15) && set_count(set) > 0 ? table_entries[set][0].key : fresh_key(set);
        if (can_insert(set)) begin
          posted_type item;
          insert(key, set);
          item.key = key;
          item.set = set;
          item.due = cycle + 1 + below(spread ? 300 : 40);
          waiting.push_back(item);
        end else begin
          blocked++;
          if (credits == 0) begin
            blocked_credits++;
          end
        end
      end

      // a header every cycle: the one due for a waiting posting, else an unexpected one
      if (waiting.size() > 0 && waiting[0].due <= cycle) begin
        posted_type item;
        item = waiting.pop_front();
        lookup(item.key, item.set);
      end else if (header_percent == 100 || chance(header_percent)) begin
        set = spread ? 6'(rnd()) : 6'(below(8));
        if (chance(probe_percent) && set_count(set) > 0) begin
          lookup(probe_key(table_entries[set][below(set_count(set))].key), set);
        end else begin
          lookup(key_in(set), set);
        end
      end

      // a single-bit error now and then
      if (inject_per_mille > 0 && below(1000) < inject_per_mille && cycle - last_inject_cycle > 40 && credits == CREDITS) begin
        set = 6'(rnd());
        for (int i = 0; i < table_entries[set].size(); i++) begin
          if (table_entries[set][i].way >= 0 && table_entries[set][i].error == 0 && !table_entries[set][i].held) begin
            inject(set, table_entries[set][i].way, bit_mask(1));
            break;
          end
        end
      end
      step();

      // a flush now and then, and always for a request
      if (rsp_flush_request === 1'b1 || (flush_per_mille > 0 && below(1000) < flush_per_mille)) begin
        flush(30 + below(71));
        waiting.delete();
      end
    end
    drain_pool();
    requeue_released = 1'b0;
  endtask

  task automatic test_workload();
    commit_percent = 85;
    pool_take_percent = 40;
    ready_percent = 100;
    header_percent = 100;
    probe_percent = 0;
    blocked = 0;
    traffic(20000, 1'b1, 4, 1'b1);
    $display("workload: %0d lookups, %0d hits, %0d inserts, %0d commits, %0d releases, %0d inserts blocked (%0d for credits), fewest credits %0d",
             lookups, hits, inserts, commits, releases, blocked, blocked_credits, min_credits);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_random();
    commit_percent = 70;
    pool_take_percent = 40;
    ready_percent = 60;
    flush_per_mille = 1;
    inject_per_mille = 20;
    for (int phase = 0; phase < 6; phase++) begin
      traffic(3000, phase % 2 == 0, 2 + below(4), 1'b0);
      if (phase == 3) begin
        flush(50);
      end
    end
    flush(80);
  endtask

  task automatic test_reset();
    commit_percent = 70;
    pool_take_percent = 40;
    ready_percent = 50;
    inject_per_mille = 10;
    for (int round = 0; round < 5; round++) begin
      traffic(1500 + below(1000), round % 2 == 0, 2 + 2 * below(2), 1'b0);
      // mid traffic, with held entries, queued inserts and lookups in flight, most of them hits
      for (int i = 0; i < 6; i++) begin
        logic [5:0] set;
        set = 6'(rnd());
        if (can_insert(set)) begin
          insert(fresh_key(set), set);
        end
        if (set_count(set) > 0 && chance(80)) begin
          lookup(table_entries[set][below(set_count(set))].key, set);
        end else begin
          lookup(key_in(set), set);
        end
        step();
      end
      if (round == 2) begin
        // in the middle of a flush's returns
        ready_percent = 10;
        flush_point = 1'b1;
        foreach (expected[i]) begin
          expected[i].after_point = 1'b1;
        end
        settle();
        next_flush = 1'b1;
        step();
        idle(20 + below(300));
      end
      if (round >= 3) begin
        // only the last set holds entries: the walk ends while a return waits
        flush(100);
        for (int i = 0; i < 2; i++) begin
          if (can_insert(6'd63)) begin
            insert(fresh_key(6'd63), 6'd63);
          end
          step();
          step();
        end
        wait_credits(100);
        // in round 3 the returns are taken up to the last one, which waits while the walk ends
        ready_percent = round == 3 ? 100 : 0;
        flush_point = 1'b1;
        next_flush = 1'b1;
        step();
        while (!(rsp_return_valid === 1'b1 && (round == 4 || returns_due.size() == 1))) begin
          if (returns_due.size() == 1) begin
            ready_percent = 0;
          end
          step();
        end
        idle(below(20));
      end
      // round 3 ends with a reset of a single edge
      reset_bank(round == 3 ? 1 : 200 + below(60));
      // requests in the first cycle after the reset
      begin
        logic [5:0]  set;
        logic [71:0] key;
        set = 6'(rnd());
        key = fresh_key(set);
        insert(key, set);
        lookup(key, set);
        step();
        lookup(key, set);
        step();
        settle();
        drain_pool();
      end
      ready_percent = 50;
    end
    // a flush of an empty bank cut by a reset in the cycles around its end
    for (int k = 0; k < 10; k++) begin
      settle();
      drain_pool();
      flush(100);
      flush_point = 1'b1;
      next_flush = 1'b1;
      step();
      idle(252 + k);
      note("reset");
      reset_bank(200);
      idle(20);
    end
    for (int i = 0; i < 3; i++) begin
      logic [5:0] set;
      set = 6'(rnd());
      insert(fresh_key(set), set);
      step();
      step();
    end
    flush(100);
  endtask

  // corrected-error count cases

  // a count that differs from the rule ends the run, or with +count_all is listed and the run
  // goes on from the count seen, failing at its end
  int count_misses;

  task automatic count_miss(input string text);
    if (!$test$plusargs("count_all")) begin
      fail(text);
    end
    $display("count MISS cycle %0d (%s): %s", cycle, test_name, text);
    errors++;
    count_misses++;
    corrections_due = corrected_pulses;
  endtask

  // the last line of a run whose only failures are listed count misses
  final begin
    if (count_misses > 0 && errors == count_misses) begin
      $display("BENCH FAIL %0d count misses", count_misses);
    end
  end

  // the model's count against the pulses, once no lookup or commit is in flight
  task automatic check_count(input string where);
    settle();
    idle(60);
    $display("count %s, %s: %0d corrected, model %0d (%0d and %0d in all)", test_name, where,
             corrected_pulses - count_mark_pulses, corrections_due - count_mark_due, corrected_pulses, corrections_due);
    if (corrected_pulses != corrections_due) begin
      count_miss($sformatf("%s: %0d corrected errors reported, the counting rule gives %0d", where,
                           corrected_pulses - count_mark_pulses, corrections_due - count_mark_due));
    end
    count_mark_pulses = corrected_pulses;
    count_mark_due = corrections_due;
  endtask

  task automatic count_start();
    count_model = 1'b1;
    corrections_due = corrected_pulses;
    count_mark_pulses = corrected_pulses;
    count_mark_due = corrections_due;
    writeback_full = 1'b0;
    writeback_waiting.delete();
  endtask

  function automatic logic [71:0] key_of_fold(input logic [5:0] set, input logic [2:0] fold);
    logic [71:0] key;
    do begin
      key = fresh_key(set);
    end while (signature(key) != fold);
    return key;
  endfunction

  // an empty set filled with entries of one key signature, which take ways 0 up
  task automatic count_set(output logic [5:0] set, input int count, output logic [71:0] keys[$]);
    logic [2:0] fold;
    do begin
      set = 6'(rnd());
    end while (set_count(set) != 0);
    // the parity of a key's signature follows from its set
    fold = signature(fresh_key(set));
    keys.delete();
    for (int i = 0; i < count; i++) begin
      keys.push_back(key_of_fold(set, fold));
    end
    fill(set, keys);
    wait_credits(300);
    for (int i = 0; i < count; i++) begin
      if (table_entries[set][i].way != i) begin
        fail("bench error: a new entry of an empty set is not in the next way");
      end
    end
  endtask

  // one inverted bit, anywhere in the code word, in a stored entry
  task automatic inject_single(input logic [5:0] set, input int way);
    int index;
    index = find_way(set, way);
    if (index < 0 || table_entries[set][index].error != 0) begin
      fail("bench error: an injection into an empty way or a way with an error");
    end
    counted.delete(table_entries[set][index].seq);
    inject(set, way, bit_mask(1));
    step();
    for (int i = 0; i < 13; i++) begin
      busy_insert();
      step();
    end
  endtask

  // inserts into sets other than the case's, which keep the read-modify-write unit from the
  // scrubber while the errors are put in
  bit         busy_inserts;
  logic [5:0] busy_exclude[$];

  function automatic void busy_insert();
    logic [5:0] other;
    if (!busy_inserts) begin
      return;
    end
    other = 6'(rnd());
    if (!member(other, busy_exclude) && can_insert(other)) begin
      insert(fresh_key(other), other);
    end
  endfunction

  // an injection into a way of an empty set, which takes the read-modify-write unit ahead of a
  // waiting write-back, so that a commit presented two cycles after the response comes first
  function automatic void delay_writeback();
    logic [5:0] empty;
    do begin
      empty = 6'(rnd());
    end while (set_count(empty) != 0);
    inject(empty, below(WAYS), bit_mask(1));
  endfunction

  function automatic void clear_errors();
    for (int s = 0; s < SETS; s++) begin
      for (int i = 0; i < table_entries[s].size(); i++) begin
        table_entries[s][i].error = 0;
      end
    end
    counted.delete();
  endfunction

  task automatic watch_pulses(input int cycles, output int seen[$]);
    int previous;
    seen.delete();
    for (int i = 0; i < cycles; i++) begin
      previous = corrected_pulses;
      step();
      if (corrected_pulses != previous) begin
        seen.push_back(cycle);
      end
    end
  endtask

  // the flush sent in the current cycle, and its end
  task automatic flush_here();
    int limit;
    flush_point = 1'b1;
    next_flush = 1'b1;
    step();
    limit = 0;
    while (flush_active) begin
      step();
      limit++;
      if (limit > 20000) begin
        fail("flush not done after 20000 cycles");
      end
    end
    step();
  endtask

  // a lookup holds the entry with the error and commits it before the write-back of its word, or
  // releases it
  task automatic test_count_commit();
    count_start();
    for (int round = 0; round < 12; round++) begin
      logic [5:0]  set;
      logic [71:0] keys[$];
      int          target;
      count_set(set, 1 + below(WAYS), keys);
      target = below(keys.size());
      commit_percent = (round % 4 == 3) ? 0 : 100;
      pool_take_percent = 0;
      inject_single(set, target);
      lookup(keys[target], set);
      step();
      step();
      if (round % 4 == 1 || round % 4 == 2) begin
        delay_writeback();
      end
      settle();
      drain_pool();
      check_count($sformatf("round %0d, way %0d of %0d, %s", round, target, keys.size(),
                            round % 4 == 3 ? "released" :
                            round % 4 == 0 ? "committed, the write-back at once" : "committed, the write-back delayed"));
      clear_errors();
    end
  endtask

  // errors in both ways of one word: one lookup holds one of them, or two lookups in a row hold
  // both, and each held entry is committed; one write-back counts both
  task automatic test_count_two_ways();
    count_start();
    commit_percent = 100;
    for (int round = 0; round < 12; round++) begin
      logic [5:0]  set;
      logic [71:0] keys[$];
      int          word;
      int          first;
      int          seen[$];
      int          pulses;
      count_set(set, 2 + below(WAYS - 1), keys);
      word = below(keys.size() / 2);
      pulses = corrected_pulses;
      inject_single(set, 2 * word);
      inject_single(set, 2 * word + 1);
      pulses = corrected_pulses - pulses;
      first = 2 * word + below(2);
      lookup(keys[first], set);
      step();
      if (round % 2 == 1) begin
        lookup(keys[first ^ 1], set);
      end
      step();
      if (round % 4 < 2) begin
        delay_writeback();
      end
      watch_pulses(60, seen);
      check_count($sformatf("round %0d, word %0d, %0d held and committed, the write-back %s", round, word, 1 + round % 2,
                            round % 4 < 2 ? "delayed" : "at once"));
      // unless the scrubber corrected one way before the lookup
      if (pulses == 0 && (seen.size() != 2 || seen[1] != seen[0] + 1)) begin
        count_miss($sformatf("round %0d: the two corrections of one word pulsed in %0d cycles, not in two cycles in a row (first %0d, last %0d)",
                             round, seen.size(), seen.size() > 0 ? seen[0] : 0, seen.size() > 0 ? seen[seen.size() - 1] : 0));
      end
      clear_errors();
    end
  endtask

  // a lookup holds an entry with an error while the four write-backs wait. Lookups of other sets,
  // each missing and reading a word with an error, fill the queue, and one more follows the held
  // entry's lookup, so that a place freed then is taken again. The held entry's own lookup asks
  // for a lower word, which already waits. Kinds: 0 released, then the scrubber; 1 returned by a
  // flush; 2 committed, never counted; 3 its word waits, committed and counted.
  task automatic test_count_queue_full();
    count_start();
    for (int round = 0; round < 12; round++) begin
      int kind;
      int tries;
      bit exercised;
      kind = round % 4;
      tries = 0;
      exercised = 1'b0;
      while (!exercised) begin
        logic [5:0]  fillers[$];
        logic [71:0] filler_keys[$];
        logic [5:0]  set;
        logic [71:0] keys[$];
        logic [71:0] miss;
        logic [5:0]  order_sets[$];
        logic [71:0] order_keys[$];
        int          held_step;
        int          pulses;
        reset_bank(200);
        fillers.delete();
        filler_keys.delete();
        for (int i = 0; i < 7; i++) begin
          logic [5:0]  filler;
          logic [71:0] one[$];
          count_set(filler, 1, one);
          fillers.push_back(filler);
          filler_keys.push_back(key_of_fold(filler, signature(one[0])));
        end
        count_set(set, 3, keys);
        miss = key_of_fold(set, signature(keys[0]));
        pulses = corrected_pulses;
        busy_exclude = fillers;
        busy_exclude.push_back(set);
        busy_inserts = 1'b1;
        foreach (fillers[i]) begin
          inject_single(fillers[i], 0);
        end
        if (kind != 3) begin
          inject_single(set, 0);
        end
        inject_single(set, 2);
        busy_inserts = 1'b0;

        // lookups in consecutive cycles
        order_sets.delete();
        order_keys.delete();
        for (int i = 0; i < 5; i++) begin
          order_sets.push_back(fillers[i]);
          order_keys.push_back(filler_keys[i]);
        end
        if (kind == 3) begin
          order_sets.insert(1, set);
          order_keys.insert(1, miss);
        end else begin
          order_sets.push_back(set);
          order_keys.push_back(miss);
        end
        held_step = order_sets.size();
        order_sets.push_back(set);
        order_keys.push_back(keys[2]);
        order_sets.push_back(fillers[5]);
        order_keys.push_back(filler_keys[5]);
        order_sets.push_back(fillers[6]);
        order_keys.push_back(filler_keys[6]);
        commit_percent = (kind >= 2) ? 100 : 0;
        pool_take_percent = 0;
        if (kind == 1) begin
          flush_point = 1'b1;
        end
        foreach (order_sets[i]) begin
          if (i == held_step) begin
            writeback_full = 1'b1;
            writeback_waiting.delete();
            if (kind == 3) begin
              writeback_waiting.push_back(4 * int'(set) + 1);
            end
          end
          lookup(order_keys[i], order_sets[i]);
          step();
          writeback_full = 1'b0;
        end
        idle(3);

        // a pulse before the first write-back can end is the scrubber's, which may have taken an
        // error ahead of its lookup: the round is run again
        if (corrected_pulses != pulses) begin
          tries++;
          $display("count %s, round %0d: the scrubber corrected an error before its lookup, run again", test_name, round);
          if (tries > 8) begin
            fail("the scrubber met the errors before their lookups in 8 tries");
          end
          settle();
          continue;
        end
        exercised = 1'b1;

        settle();
        if (kind == 1) begin
          flush(100);
        end else begin
          drain_pool();
          idle(scrub_pass());
          count_stored();
        end
        check_count($sformatf("round %0d, %s", round,
                              kind == 0 ? "held entry released, then the scrubber" :
                              kind == 1 ? "held entry returned by a flush" :
                              kind == 2 ? "held entry committed, its word not waiting" :
                              "held entry committed, its word waiting"));
        clear_errors();
      end
    end
  endtask

  // a lookup corrects the entry that it holds, which is released, or committed, and the scrubber
  // then visits the word: the error is counted once. Kind 0: its word is the lowest with an
  // error; 1: a lower word has an error too, so its word is asked for a cycle later; 2: as 1, and
  // the entry is committed
  task automatic test_count_scrub();
    count_start();
    for (int round = 0; round < 12; round++) begin
      logic [5:0]  set;
      logic [71:0] keys[$];
      int          kind;
      kind = round % 3;
      count_set(set, 3, keys);
      if (kind != 0) begin
        inject_single(set, 0);
      end
      inject_single(set, 2);
      commit_percent = (kind == 2) ? 100 : 0;
      pool_take_percent = 0;
      lookup(keys[2], set);
      step();
      check_count($sformatf("round %0d, kind %0d, write-backs of the lookup", round, kind));
      drain_pool();
      idle(scrub_pass());
      count_stored();
      check_count($sformatf("round %0d, kind %0d, after a scrubber pass", round, kind));
      clear_errors();
    end
  endtask

  // a lookup corrects the entry that it holds and a flush follows at once: the write-backs run
  // before the walk, and the walk returns the entry corrected. Kind 0: the entry is held across
  // the flush and a lower word has an error; 1: its word is the lowest; 2: it is committed and the
  // flush comes in the next cycle. Then a reset in one of the cycles after such a lookup: nothing
  // is counted for it
  task automatic test_count_flush_reset();
    count_start();
    for (int round = 0; round < 9; round++) begin
      logic [5:0]  set;
      logic [71:0] keys[$];
      int          kind;
      kind = round % 3;
      count_set(set, 3, keys);
      if (kind != 1) begin
        inject_single(set, 0);
      end
      inject_single(set, 2);
      commit_percent = 100;
      pool_take_percent = 0;
      if (kind != 2) begin
        flush_point = 1'b1;
      end
      lookup(keys[2], set);
      step();
      while (expected.size() > 0 || planned_commit.num() > 0) begin
        step();
      end
      flush_here();
      check_count($sformatf("round %0d, %s", round,
                            kind == 0 ? "held across the flush, a lower word with an error" :
                            kind == 1 ? "held across the flush, its word the lowest" :
                            "committed, the flush in the next cycle"));
      clear_errors();
    end

    // the scrubber may correct the error before the lookup, which then has nothing to correct
    begin
      int exercised;
      exercised = 0;
      for (int round = 0; round < 10; round++) begin
        logic [5:0]  set;
        logic [71:0] keys[$];
        int          pulses;
        int          scrubbed;
        count_set(set, 1 + below(3), keys);
        check_count($sformatf("reset round %0d, before the error", round));
        pulses = corrected_pulses;
        inject_single(set, keys.size() - 1);
        commit_percent = round % 2 == 0 ? 100 : 0;
        lookup(keys[keys.size() - 1], set);
        step();
        idle(round);
        // a pulse before the reset is the scrubber's correction of the error, counted
        scrubbed = corrected_pulses - pulses;
        pulses = corrected_pulses;
        reset_bank(round % 3 == 0 ? 1 : 200);
        idle(100);
        if (scrubbed == 0) begin
          exercised++;
        end
        $display("count %s, reset %0d cycles after the lookup%s: %0d corrected, model 0", test_name, round + 1,
                 scrubbed != 0 ? ", error corrected by the scrubber before the reset" : "", corrected_pulses - pulses);
        if (corrected_pulses != pulses) begin
          count_miss($sformatf("a reset %0d cycles after a lookup that corrected an error: %0d corrected errors reported", round + 1,
                               corrected_pulses - pulses));
        end
        check_count($sformatf("reset round %0d, after the reset", round));
      end
      if (exercised < 5) begin
        fail($sformatf("only %0d of 10 reset rounds had a lookup correct the error", exercised));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    random_state = {32'h9e37_79b9, 32'(seed)} ^ 64'h5851_f42d_4c95_7f2d;
    for (int i = 0; i < 8; i++) begin
      void'(rnd());
    end
    build_hash_table();

    cycle = 0;
    credits = CREDITS;
    min_credits = CREDITS;
    seq_counter = 46'(rnd128());
    now_seq = seq_counter;
    now_override = 1'b0;
    cookie_counter = 0;
    errors = 0;
    requeue_released = 1'b0;
    reset_edges = 0;
    lookups = 0;
    hits = 0;
    faults = 0;
    inserts = 0;
    commits = 0;
    releases = 0;
    injections = 0;
    corrected_pulses = 0;
    returns = 0;
    blocked = 0;
    blocked_credits = 0;
    credit_pulses = 0;
    wait_checked = 1'b0;
    longest_wait = 0;
    hold_history = '0;
    lookup_deferred = 1'b0;
    flush_count = 0;
    single_injections = 0;
    first_return_seen = 1'b0;
    commit_percent = 100;
    commit_delay = LATENCY + 2;
    pool_take_percent = 0;
    ready_percent = 100;
    flush_per_mille = 0;
    inject_per_mille = 0;
    header_percent = 90;
    probe_percent = 10;
    last_single_cycle = -1000;
    last_fault_cycle = -1000;
    last_inject_cycle = -1000;
    last_accept_cycle = 0;
    request_seen = 1'b0;
    request_deadline = 0;
    flush_active = 1'b0;
    flush_point = 1'b0;
    return_pending = 1'b0;
    next_lookup = 1'b0;
    next_insert = 1'b0;
    next_commit = 1'b0;
    next_release = 1'b0;
    next_inject = 1'b0;
    next_flush = 1'b0;

    rst_n = 1'b0;
    in_reset = 1'b1;
    req_lookup_valid = 1'b0;
    req_insert_valid = 1'b0;
    req_commit_valid = 1'b0;
    req_release_valid = 1'b0;
    req_inject_valid = 1'b0;
    req_flush_valid = 1'b0;
    rsp_return_ready = 1'b0;
    req_now_seq = '0;
    running = 1'b1;
    step();
    reset_bank(200);

    case (test_name)
      "workload": test_workload();
      "lookup": test_lookup();
      "insert": test_insert();
      "ecc": test_ecc();
      "flush": test_flush();
      "two_sets": begin
        // three pairs, so the buffer starts each from another state
        for (int round = 0; round < 3; round++) begin
          test_hot_sets(2, 1000);
        end
      end
      "three_sets": test_hot_sets(3, 1000);
      // four_sets and five_sets run outside the design file, in make hot-sets
      "four_sets": test_hot_sets(4, 1000);
      "five_sets": test_hot_sets(5, 1000);
      "hot_sets": begin
        test_hot_sets(4, 1000, HOT_WAY0);
        test_hot_sets(5, 1000, HOT_WAY0);
        test_hot_sets(4, 800, HOT_WORDS);
        test_pinned_set();
        check_holds_stop();
      end
      "random": test_random();
      "reset": test_reset();
      "count_commit": test_count_commit();
      "count_two_ways": test_count_two_ways();
      "count_queue_full": test_count_queue_full();
      "count_scrub": test_count_scrub();
      "count_flush_reset": test_count_flush_reset();
      "counts": begin
        test_count_commit();
        test_count_two_ways();
        test_count_queue_full();
        test_count_scrub();
        test_count_flush_reset();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    settle();
    idle(20);
    $display("%s: %0d cycles, %0d lookups, %0d hits, %0d faults, %0d inserts, %0d commits, %0d releases, %0d injections, %0d corrected, %0d flushes, %0d returns",
             test_name, cycle, lookups, hits, faults, inserts, commits, releases, injections, corrected_pulses, flush_count,
             returns);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
