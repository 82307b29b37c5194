`timescale 1ns/1ps

module tme_wildcard_tb;
  import tme_pkg::*;

  localparam int LATENCY = 7;
  localparam int SCRUB_INTERVAL = 64;

  logic                         clk;
  logic                         rst_n;
  logic                         scan_en;
  logic                         insert_valid;
  logic [KEY_WIDTH-1:0]         insert_key;
  logic                         insert_src_any;
  logic                         insert_tag_any;
  logic [SET_WIDTH-1:0]         insert_set;
  logic [SEQ_WIDTH-1:0]         insert_seq;
  logic [DESC_WIDTH-1:0]        insert_desc;
  logic                         insert_credit;
  logic                         lookup_valid;
  logic [KEY_WIDTH-1:0]         lookup_key;
  logic [SET_WIDTH-1:0]         lookup_set;
  logic                         result_valid;
  logic                         result_hit0;
  logic                         result_way0;
  logic [SEQ_WIDTH-1:0]         result_seq0;
  logic                         result_hit1;
  logic                         result_way1;
  logic [SEQ_WIDTH-1:0]         result_seq1;
  logic                         lookup_fault;
  logic                         read_valid;
  logic [SET_WIDTH-1:0]         read_set;
  logic                         read_way;
  logic [DESC_WIDTH-1:0]        read_desc;
  logic                         consume_valid;
  logic [SET_WIDTH-1:0]         consume_set;
  logic                         consume_way;
  logic                         inject_valid;
  logic [SET_WIDTH-1:0]         inject_set;
  logic                         inject_way;
  logic [ENTRY_WIDTH-1:0]       inject_mask;
  logic [SEQ_WIDTH-1:0]         now_seq;
  logic                         flush_request;
  logic                         flush_valid;
  logic                         flush_done;
  logic                         return_valid;
  logic                         return_ready;
  logic [SET_WIDTH-1:0]         return_set;
  logic [DESC_COOKIE_WIDTH-1:0] return_cookie;
  logic [3:0]                   return_status;
  logic [SEQ_WIDTH-1:0]         return_seq;
  logic                         ecc_corrected;
  // the unit's hold asks for a cycle without a lookup; this bench's lookups do not follow it
  logic                         lookup_hold;

  tme_wildcard #(
    .SCRUB_INTERVAL (SCRUB_INTERVAL)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .insert_valid   (insert_valid),
    .insert_key     (insert_key),
    .insert_src_any (insert_src_any),
    .insert_tag_any (insert_tag_any),
    .insert_set     (insert_set),
    .insert_seq     (insert_seq),
    .insert_desc    (insert_desc),
    .insert_credit  (insert_credit),
    .lookup_valid   (lookup_valid),
    .lookup_key     (lookup_key),
    .lookup_set     (lookup_set),
    .result_valid   (result_valid),
    .result_hit0    (result_hit0),
    .result_way0    (result_way0),
    .result_seq0    (result_seq0),
    .result_hit1    (result_hit1),
    .result_way1    (result_way1),
    .result_seq1    (result_seq1),
    .lookup_fault   (lookup_fault),
    .read_valid     (read_valid),
    .read_set       (read_set),
    .read_way       (read_way),
    .read_desc      (read_desc),
    .consume_valid  (consume_valid),
    .consume_set    (consume_set),
    .consume_way    (consume_way),
    .inject_valid   (inject_valid),
    .inject_set     (inject_set),
    .inject_way     (inject_way),
    .inject_mask    (inject_mask),
    .now_seq        (now_seq),
    .flush_request  (flush_request),
    .flush_valid    (flush_valid),
    .flush_done     (flush_done),
    .return_valid   (return_valid),
    .return_ready   (return_ready),
    .return_set     (return_set),
    .return_cookie  (return_cookie),
    .return_status  (return_status),
    .return_seq     (return_seq),
    .ecc_corrected  (ecc_corrected),
    .lookup_hold    (lookup_hold)
  );

  initial clk = 1'b0;
  initial scan_en = 1'b0;
  always #0.5 clk = !clk;

  // reference table
  bit                    model_valid [SETS][2];
  logic [KEY_WIDTH-1:0]  model_key [SETS][2];
  bit                    model_src_any [SETS][2];
  bit                    model_tag_any [SETS][2];
  logic [SEQ_WIDTH-1:0]  model_seq [SETS][2];
  logic [DESC_WIDTH-1:0] model_desc [SETS][2];
  bit                    model_broken [SETS][2];
  longint                model_broken_cycle [SETS][2];

  // the codeword bit that random injections flip in each way, drawn again at each posting into the
  // way, so that injections into one way never add up to a double-bit error
  int                    inject_bit [SETS][2];

  // a double-bit injection has surely reached the memory this many cycles after it is presented;
  // before that a lookup may still find the posting
  localparam int BROKEN_SETTLE = 20;

  // lookups in flight, by cycle of issue
  typedef struct {
    longint               cycle;
    logic [SET_WIDTH-1:0] set;
    bit [1:0]             must;
    bit [1:0]             may;
    logic [SEQ_WIDTH-1:0] seq [2];
    bit                   fault_must;
    bit                   fault_may;
  } lookup_t;

  lookup_t lookups [$];

  longint cycle;
  int     errors;
  int     credits;
  logic [SEQ_WIDTH-1:0] next_seq;
  bit     consumed_seq [logic [SEQ_WIDTH-1:0]];
  int     lookups_checked;
  int     hits_seen;
  int     consumes_done;
  int     inserts_done;
  int     corrected_pulses;
  int     returns_seen;
  int     pending_hits;
  int     faults_seen;
  int     flushes_done;

  // next-cycle consume and descriptor check
  bit                    consume_next;
  logic [SET_WIDTH-1:0]  consume_next_set;
  bit                    consume_next_way;
  bit                    desc_check_next;
  logic [DESC_WIDTH-1:0] desc_expected;

  // the walks over every way of the model take a bound held in a variable, so that the simulator
  // keeps them as loops in the tasks that every cycle calls
  int table_ways;

  // flush bookkeeping: the returns still expected from the flush in progress
  typedef struct {
    logic [SET_WIDTH-1:0]         set;
    logic [DESC_COOKIE_WIDTH-1:0] cookie;
    logic [3:0]                   status;
    logic [SEQ_WIDTH-1:0]         seq;
  } return_t;

  return_t expected_returns [$];
  bit      flush_active;
  longint  flush_start;
  bit      request_allowed;
  bit      request_failed;

  string test;
  int    seed;

  function automatic logic [SET_WIDTH-1:0] set_of(logic [KEY_WIDTH-1:0] key);
    logic [15:0] context_value;
    context_value = key[CONTEXT_LSB +: CONTEXT_WIDTH];
    return context_value[15:10] ^ context_value[9:4] ^ {context_value[3:0], 2'b00};
  endfunction

  function automatic bit model_matches(int set, int way, logic [KEY_WIDTH-1:0] key);
    logic [KEY_WIDTH-1:0] stored;
    stored = model_key[set][way];
    return stored[71:56] == key[71:56]
           && (model_src_any[set][way] || stored[55:32] == key[55:32])
           && (model_tag_any[set][way] || stored[31:0] == key[31:0]);
  endfunction

  function automatic bit older(logic [SEQ_WIDTH-1:0] first, logic [SEQ_WIDTH-1:0] second);
    logic [SEQ_WIDTH-1:0] difference;
    difference = first - second;
    return difference[SEQ_WIDTH-1];
  endfunction

  function automatic bit aged_now(logic [SEQ_WIDTH-1:0] seq);
    logic [SEQ_WIDTH-1:0] age;
    age = now_seq - seq;
    return |age[SEQ_WIDTH-1:AGE_LIMIT_LOG2];
  endfunction

  function automatic bit settled_broken(int set, int way);
    return model_broken[set][way] && cycle >= model_broken_cycle[set][way] + BROKEN_SETTLE;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // small key space so that lookups find postings; the contexts of the default space all fold to
  // wildcard set 16, and mode_spread gives each context a set of its own
  bit mode_spread;

  function automatic logic [KEY_WIDTH-1:0] random_key(int contexts);
    logic [15:0] context_value;
    logic [23:0] source_value;
    logic [31:0] tag_value;
    if (mode_spread) begin
      context_value = 16'($urandom_range(0, contexts - 1)) << 4;
    end else begin
      context_value = 16'h0100 + 16'($urandom_range(0, contexts - 1)) * 16'h0410;
    end
    source_value = 24'($urandom_range(0, 3));
    tag_value = 32'h0000_1000 + 32'($urandom_range(0, 3));
    return {context_value, source_value, tag_value};
  endfunction

  task automatic idle_inputs();
    insert_valid = 1'b0;
    lookup_valid = 1'b0;
    read_valid = 1'b0;
    consume_valid = 1'b0;
    inject_valid = 1'b0;
    flush_valid = 1'b0;
  endtask

  // one posting into the model and onto the port, in the current cycle
  task automatic drive_insert(logic [KEY_WIDTH-1:0] key, bit src_any, bit tag_any);
    int set;
    int way;
    set = set_of(key);
    way = !model_valid[set][0] ? 0 : 1;
    if (model_valid[set][way]) begin
      fail("bench inserted into a full set");
    end
    insert_valid = 1'b1;
    insert_key = key;
    insert_src_any = src_any;
    insert_tag_any = tag_any;
    insert_set = 6'(set);
    insert_seq = next_seq;
    insert_desc = {$urandom, $urandom, $urandom, $urandom};
    model_valid[set][way] = 1'b1;
    model_key[set][way] = key;
    model_src_any[set][way] = src_any;
    model_tag_any[set][way] = tag_any;
    model_seq[set][way] = next_seq;
    model_desc[set][way] = insert_desc;
    model_broken[set][way] = 1'b0;
    inject_bit[set][way] = $urandom_range(0, ENTRY_WIDTH - 1);
    next_seq = next_seq + 1'b1;
    credits--;
    inserts_done++;
  endtask

  // expected result of a lookup issued now; a consume presented in this cycle is seen, since the
  // final select filters only the consumes of later cycles
  task automatic drive_lookup(logic [KEY_WIDTH-1:0] key);
    lookup_t entry;
    int set;
    set = set_of(key);
    lookup_valid = 1'b1;
    lookup_key = key;
    lookup_set = 6'(set);
    entry.cycle = cycle;
    entry.set = 6'(set);
    entry.must = '0;
    entry.may = '0;
    entry.fault_must = 1'b0;
    entry.fault_may = 1'b0;
    for (int way = 0; way < 2; way++) begin
      entry.seq[way] = model_seq[set][way];
      if (model_valid[set][way] && model_broken[set][way]) begin
        // a broken posting never matches once its error is in the memory, and a lookup that
        // matches its key then reads its word and reports the error
        entry.fault_may = 1'b1;
        if (!settled_broken(set, way)) begin
          entry.may[way] = model_matches(set, way, key);
        end else if (model_matches(set, way, key)) begin
          entry.fault_must = 1'b1;
        end
      end else if (model_valid[set][way] && model_matches(set, way, key)) begin
        entry.must[way] = 1'b1;
      end
    end
    lookups.push_back(entry);
  endtask

  // check one result against the lookup issued LATENCY cycles ago
  task automatic check_result(output bit chosen, output int chosen_way, output logic [SET_WIDTH-1:0] chosen_set);
    lookup_t entry;
    bit [1:0] reported;
    logic [SEQ_WIDTH-1:0] reported_seq [2];
    chosen = 1'b0;
    chosen_way = 0;
    chosen_set = '0;
    if (lookups.size() == 0) begin
      fail("result without a lookup");
      return;
    end
    entry = lookups.pop_front();
    if (entry.cycle + LATENCY != cycle) begin
      fail($sformatf("result of the lookup of cycle %0d came %0d cycles later", entry.cycle, cycle - entry.cycle));
    end
    lookups_checked++;
    reported = '0;
    if (result_hit0) begin
      reported[result_way0] = 1'b1;
      reported_seq[result_way0] = result_seq0;
    end
    if (result_hit1) begin
      if (!result_hit0 || result_way1 == result_way0) begin
        fail("second candidate without a distinct first");
      end
      reported[result_way1] = 1'b1;
      reported_seq[result_way1] = result_seq1;
      if (!older(result_seq0, result_seq1)) begin
        fail("candidates not oldest first");
      end
    end
    for (int way = 0; way < 2; way++) begin
      if (entry.must[way] && !reported[way]) begin
        fail($sformatf("set %0d way %0d seq %0h missed", entry.set, way, entry.seq[way]));
      end else if (reported[way] && !entry.must[way] && !entry.may[way]) begin
        fail($sformatf("set %0d way %0d reported seq %0h that does not match", entry.set, way, reported_seq[way]));
      end else if (reported[way] && reported_seq[way] != entry.seq[way]) begin
        fail($sformatf("set %0d way %0d seq %0h, expected %0h", entry.set, way, reported_seq[way], entry.seq[way]));
      end
    end
    if (reported != 2'b00) begin
      hits_seen++;
    end
    if (lookup_fault) begin
      faults_seen++;
      if (!entry.fault_may) begin
        fail($sformatf("lookup fault in set %0d, which holds no broken posting", entry.set));
      end
    end else if (entry.fault_must) begin
      fail($sformatf("no lookup fault for a broken posting in set %0d", entry.set));
    end

    // the final select consumes the oldest candidate that no header ahead has taken
    for (int index = 0; index < 2; index++) begin
      bit hit;
      bit way;
      logic [SEQ_WIDTH-1:0] seq;
      hit = index == 0 ? result_hit0 : result_hit1;
      way = index == 0 ? result_way0 : result_way1;
      seq = index == 0 ? result_seq0 : result_seq1;
      if (hit && !chosen && !consumed_seq.exists(seq)) begin
        chosen = 1'b1;
        chosen_way = int'(way);
        chosen_set = entry.set;
      end
    end
  endtask

  task automatic reset_all();
    idle_inputs();
    insert_key = '0;
    insert_src_any = 1'b0;
    insert_tag_any = 1'b0;
    insert_set = '0;
    insert_seq = '0;
    insert_desc = '0;
    lookup_key = '0;
    lookup_set = '0;
    read_set = '0;
    read_way = 1'b0;
    consume_set = '0;
    consume_way = 1'b0;
    inject_set = '0;
    inject_way = 1'b0;
    inject_mask = '0;
    return_ready = 1'b0;
    rst_n = 1'b0;
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < 2; way++) begin
        model_valid[set][way] = 1'b0;
        model_broken[set][way] = 1'b0;
        inject_bit[set][way] = 0;
      end
    end
    lookups.delete();
    credits = INSERT_QUEUE_DEPTH;
    consume_next = 1'b0;
    desc_check_next = 1'b0;
    expected_returns.delete();
    flush_active = 1'b0;
    request_allowed = 1'b0;
    now_seq = next_seq;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // one cycle of the emulated top: sample, decide, drive
  int  mode_insert_percent;
  int  mode_lookup_percent;
  int  mode_consume_percent;
  int  mode_contexts;
  int  mode_inject_percent;
  bit  mode_check_credit;
  bit  allow_inserts;
  bit  allow_lookups;
  bit                   force_insert;
  logic [KEY_WIDTH-1:0] force_insert_key;
  bit                   force_insert_src_any;
  bit                   force_insert_tag_any;
  bit                   force_lookup;
  logic [KEY_WIDTH-1:0] force_lookup_key;
  bit                   force_flush;
  bit                   force_inject;
  logic [SET_WIDTH-1:0] force_inject_set;
  bit                   force_inject_way;
  int                   force_inject_bit;
  int                   force_inject_second_bit;

  // flush request, returns and flush done, sampled once a cycle
  task automatic check_flush_outputs();
    if (flush_request && !request_allowed && !request_failed) begin
      request_failed = 1'b1;
      fail("flush request without an aged or broken posting");
    end
    if (flush_request && flush_active) begin
      fail("flush request still raised during the flush");
    end
    if (flush_done) begin
      if (!flush_active) begin
        fail("flush done without a flush in progress");
      end else if (expected_returns.size() != 0) begin
        fail($sformatf("flush done with %0d postings not returned, first set %0d cookie %h", expected_returns.size(),
                       expected_returns[0].set, expected_returns[0].cookie));
      end
      if (return_valid) begin
        fail("flush done while a return is still offered");
      end
      flush_active = 1'b0;
      flushes_done++;
      expected_returns.delete();
      for (int index = 0; index < table_ways; index++) begin
        model_valid[index / 2][index % 2] = 1'b0;
        model_broken[index / 2][index % 2] = 1'b0;
      end
    end
    return_ready = $urandom_range(0, 1) == 1;
    if (return_valid && return_ready) begin
      int found;
      returns_seen++;
      found = -1;
      foreach (expected_returns[index]) begin
        if (expected_returns[index].set == return_set && expected_returns[index].cookie == return_cookie) begin
          found = index;
        end
      end
      if (!flush_active) begin
        fail($sformatf("return of set %0d cookie %h outside a flush", return_set, return_cookie));
      end else if (found < 0) begin
        fail($sformatf("return of set %0d cookie %h matches no stored posting", return_set, return_cookie));
      end else begin
        if (return_status != expected_returns[found].status || return_seq != expected_returns[found].seq) begin
          fail($sformatf("return of set %0d cookie %h: status %0d seq %h, expected status %0d seq %h", return_set,
                         return_cookie, return_status, return_seq, expected_returns[found].status,
                         expected_returns[found].seq));
        end
        expected_returns.delete(found);
      end
    end
  endtask

  // drive flush_valid in this cycle and expect every valid posting back with its status
  task automatic start_flush();
    return_t expected;
    force_flush = 1'b0;
    if (flush_active) begin
      fail("flush requested while one is in progress");
    end
    if (lookups.size() != 0 || consume_next) begin
      fail("flush requested with headers in flight");
    end
    flush_valid = 1'b1;
    flush_active = 1'b1;
    flush_start = cycle;
    expected_returns.delete();
    for (int index = 0; index < table_ways; index++) begin
      int set;
      int way;
      set = index / 2;
      way = index % 2;
      if (model_valid[set][way]) begin
        expected.set = 6'(set);
        expected.cookie = model_desc[set][way][DESC_COOKIE_LSB +: DESC_COOKIE_WIDTH];
        if (model_broken[set][way]) begin
          expected.status = CPL_RETURN_ECC;
          expected.seq = '0;
        end else begin
          expected.status = aged_now(model_seq[set][way]) ? CPL_RETURN_AGED : CPL_RETURN_OVERFLOW;
          expected.seq = model_seq[set][way];
        end
        expected_returns.push_back(expected);
      end
    end
  endtask

  task automatic run_cycle();
    bit                    chosen;
    int                    chosen_way;
    logic [SET_WIDTH-1:0]  chosen_set;

    @(negedge clk);
    cycle++;
    idle_inputs();

    // outputs of this cycle
    if (insert_credit) begin
      credits++;
      if (credits > INSERT_QUEUE_DEPTH) begin
        fail("more credits than queue entries");
      end
    end
    if (ecc_corrected) begin
      corrected_pulses++;
    end
    if (desc_check_next) begin
      if (read_desc !== desc_expected) begin
        fail($sformatf("descriptor %h, expected %h", read_desc, desc_expected));
      end
      desc_check_next = 1'b0;
    end
    check_flush_outputs();

    // flush request, with every valid posting expected back
    if (force_flush) begin
      start_flush();
    end

    // consume decided in the previous cycle
    if (consume_next) begin
      consume_valid = 1'b1;
      consume_set = consume_next_set;
      consume_way = consume_next_way;
      model_valid[consume_next_set][consume_next_way] = 1'b0;
      consume_next = 1'b0;
      consumes_done++;
    end

    // results, with descriptor read and consume
    if (result_valid) begin
      check_result(chosen, chosen_way, chosen_set);

      // like the final select, read the candidate's descriptor before deciding
      if (chosen) begin
        read_valid = 1'b1;
        read_set = chosen_set;
        read_way = chosen_way[0];
        desc_check_next = 1'b1;
        desc_expected = model_desc[chosen_set][chosen_way];
      end
      if (chosen && $urandom_range(0, 99) < mode_consume_percent) begin
        consume_next = 1'b1;
        consume_next_set = chosen_set;
        consume_next_way = chosen_way[0];
        consumed_seq[model_seq[chosen_set][chosen_way]] = 1'b1;
      end
    end else if (lookups.size() != 0 && lookups[0].cycle + LATENCY <= cycle) begin
      fail("result missing");
      void'(lookups.pop_front());
    end

    // posting
    if (force_insert) begin
      drive_insert(force_insert_key, force_insert_src_any, force_insert_tag_any);
      force_insert = 1'b0;
      force_insert_src_any = 1'b1;
      force_insert_tag_any = 1'b0;
    end else if (allow_inserts && credits > 0 && $urandom_range(0, 99) < mode_insert_percent) begin
      logic [KEY_WIDTH-1:0] key;
      int set;
      int kind;
      key = random_key(mode_contexts);
      set = set_of(key);
      kind = $urandom_range(0, 2);
      if (!model_valid[set][0] || !model_valid[set][1]) begin
        drive_insert(key, kind != 1, kind != 0);
      end
    end

    // header lookup
    if (force_lookup || (allow_lookups && $urandom_range(0, 99) < mode_lookup_percent)) begin
      logic [KEY_WIDTH-1:0] key;
      key = force_lookup ? force_lookup_key : random_key(mode_contexts);
      force_lookup = 1'b0;
      drive_lookup(key);
    end

    // single-bit injection into a stored posting
    if (force_inject) begin
      inject_valid = 1'b1;
      inject_set = force_inject_set;
      inject_way = force_inject_way;
      inject_mask = '0;
      inject_mask[force_inject_bit] = 1'b1;
      if (force_inject_second_bit >= 0) begin
        inject_mask[force_inject_second_bit] = 1'b1;
      end
      force_inject = 1'b0;
    end else if ($urandom_range(0, 999) < mode_inject_percent) begin
      int set;
      int way;
      set = int'(set_of(random_key(mode_contexts)));
      way = $urandom_range(0, 1);
      inject_valid = 1'b1;
      inject_set = 6'(set);
      inject_way = way[0];
      inject_mask = '0;
      inject_mask[inject_bit[set][way]] = 1'b1;
    end

    now_seq = next_seq;
  endtask

  // one process runs every bench cycle, so that the cycle's checks stand once in the compiled bench
  // however many tasks step it
  int steps_requested = 0;
  int steps_done = 0;

  task automatic step();
    steps_requested++;
    wait (steps_done == steps_requested);
  endtask

  initial begin
    forever begin
      wait (steps_done != steps_requested);
      run_cycle();
      steps_done++;
    end
  end

  task automatic drain(int cycles);
    allow_inserts = 1'b0;
    allow_lookups = 1'b0;
    repeat (cycles) step();
    if (lookups.size() != 0) begin
      fail("lookups still in flight");
    end
  endtask

  // random traffic with checks of every result
  task automatic run_random(int cycles);
    mode_insert_percent = 30;
    mode_lookup_percent = 80;
    mode_consume_percent = 70;
    mode_contexts = 6;
    mode_inject_percent = 0;
    allow_inserts = 1'b1;
    allow_lookups = 1'b1;
    repeat (cycles) step();
    drain(40);
  endtask

  // a posting and a matching header in the same cycle and one cycle apart
  task automatic run_same_cycle();
    logic [KEY_WIDTH-1:0] key;
    mode_consume_percent = 0;
    allow_inserts = 1'b0;
    allow_lookups = 1'b0;
    for (int gap = 0; gap < 3; gap++) begin
      key = {16'h2A00 + 16'(gap), 24'h000005, 32'h0000_0007};
      @(negedge clk);
      cycle++;
      idle_inputs();
      drive_insert(key, 1'b1, 1'b0);
      if (gap == 0) begin
        drive_lookup(key);
      end
      now_seq = next_seq;
      repeat (gap) begin
        @(negedge clk);
        cycle++;
        idle_inputs();
        if (insert_credit) begin
          credits++;
        end
      end
      if (gap != 0) begin
        drive_lookup(key);
      end
      repeat (LATENCY) begin
        @(negedge clk);
        cycle++;
        idle_inputs();
        if (insert_credit) begin
          credits++;
        end
        if (result_valid) begin
          bit chosen;
          int chosen_way;
          logic [SET_WIDTH-1:0] chosen_set;
          check_result(chosen, chosen_way, chosen_set);
          if (!result_hit0) begin
            fail($sformatf("posting %0d cycles before its header was not found", gap));
          end
        end
      end
    end
    drain(20);
  endtask

  // a double-bit error presented now into a stored posting
  function automatic void mark_broken(int set, int way);
    if (model_valid[set][way]) begin
      model_broken[set][way] = 1'b1;
      model_broken_cycle[set][way] = cycle;
    end
  endfunction

  // a flush once every header has its result; inject_count single-bit errors go into distinct
  // stored postings while the walk runs, so that it meets words changed since their read
  int longest_flush;

  task automatic flush_all(int inject_count);
    int candidates [$];
    int budget;
    drain(LATENCY + 4);
    for (int index = 0; index < table_ways; index++) begin
      if (model_valid[index / 2][index % 2] && !model_broken[index / 2][index % 2]) begin
        candidates.push_back(index);
      end
    end
    candidates.shuffle();
    force_flush = 1'b1;
    step();
    budget = 4000;
    while (flush_active && budget > 0) begin
      if (inject_count > 0 && candidates.size() != 0 && cycle % 3 == 0) begin
        int target;
        target = candidates.pop_front();
        force_inject = 1'b1;
        force_inject_set = 6'(target / 2);
        force_inject_way = target[0];
        force_inject_bit = $urandom_range(0, ENTRY_WIDTH - 1);
        force_inject_second_bit = -1;
        inject_count--;
      end
      step();
      budget--;
    end
    if (flush_active) begin
      fail("flush not done after 4000 cycles");
      flush_active = 1'b0;
    end else if (cycle - flush_start > longest_flush) begin
      longest_flush = int'(cycle - flush_start);
    end
    step();
  endtask

  // wait for the flush request that an aged or broken posting raises
  task automatic wait_request(int limit, string reason);
    int count;
    count = 0;
    allow_inserts = 1'b0;
    allow_lookups = 1'b0;
    while (!flush_request && count < limit) begin
      step();
      count++;
    end
    if (!flush_request) begin
      fail($sformatf("no flush request for the %s after %0d cycles", reason, limit));
    end
  endtask

  // error injection into one stored posting, looked up afterwards
  task automatic inject_and_look(int set, int way, int first_bit, int second_bit);
    @(negedge clk);
    cycle++;
    idle_inputs();
    inject_valid = 1'b1;
    inject_set = 6'(set);
    inject_way = way[0];
    inject_mask = '0;
    inject_mask[first_bit] = 1'b1;
    if (second_bit >= 0) begin
      inject_mask[second_bit] = 1'b1;
      mark_broken(set, way);
    end
    repeat (10) step();
  endtask

  task automatic run_ecc();
    logic [KEY_WIDTH-1:0] key;
    logic [KEY_WIDTH-1:0] other_key;
    int set;
    int target_way;
    int corrected_before;
    mode_consume_percent = 0;
    mode_inject_percent = 0;
    allow_inserts = 1'b0;
    allow_lookups = 1'b0;

    // two postings in one set, both written to the memory
    key = {16'h3C00, 24'h000001, 32'h0000_0042};
    other_key = {16'h3C00, 24'h000002, 32'h0000_0043};
    set = set_of(key);
    @(negedge clk);
    cycle++;
    idle_inputs();
    drive_insert(key, 1'b1, 1'b0);
    now_seq = next_seq;
    @(negedge clk);
    cycle++;
    idle_inputs();
    drive_insert(other_key, 1'b0, 1'b1);
    now_seq = next_seq;
    drain(30);

    // single-bit error in way 0: found, corrected and counted once
    corrected_before = corrected_pulses;
    inject_and_look(set, 0, 17, -1);
    @(negedge clk);
    cycle++;
    idle_inputs();
    drive_lookup(key);
    drain(20);
    @(negedge clk);
    cycle++;
    idle_inputs();
    drive_lookup(key);
    drain(20);
    if (corrected_pulses != corrected_before + 1) begin
      fail($sformatf("%0d corrected pulses for one single-bit error", corrected_pulses - corrected_before));
    end

    // check-bit error in way 1
    corrected_before = corrected_pulses;
    inject_and_look(set, 1, 123, -1);
    @(negedge clk);
    cycle++;
    idle_inputs();
    drive_lookup(other_key);
    drain(20);
    if (corrected_pulses != corrected_before + 1) begin
      fail($sformatf("%0d corrected pulses for one check-bit error", corrected_pulses - corrected_before));
    end

    // double-bit error in way 1: the posting stays stored and never matches, a lookup of its key
    // reports the error, and a flush is requested; it returns with status 5 and sequence number 0
    request_allowed = 1'b1;
    inject_and_look(set, 1, 3, 90);
    drain(BROKEN_SETTLE);
    scripted(1'b0, '0, 1'b1, other_key);
    drain(20);
    if (!flush_request) begin
      fail("no flush request after a lookup found a double-bit error");
    end
    scripted(1'b0, '0, 1'b1, key);
    drain(20);
    flush_all(0);
    request_allowed = 1'b0;

    // both postings again
    scripted(1'b1, key, 1'b0, '0);
    drain(10);
    force_insert_src_any = 1'b0;
    force_insert_tag_any = 1'b1;
    scripted(1'b1, other_key, 1'b0, '0);
    drain(30);

    // the scrubber corrects an error that no lookup reads
    corrected_before = corrected_pulses;
    inject_and_look(set, 0, 60, -1);
    drain(SCRUB_INTERVAL * SETS + 100);
    if (corrected_pulses != corrected_before + 1) begin
      fail($sformatf("scrubber gave %0d corrected pulses", corrected_pulses - corrected_before));
    end

    // a posting 2^44 postings old: the scrubber asks for a flush, the posting still matches, and
    // the flush returns it with status 4; the younger one in way 1 is one short of the limit
    request_allowed = 1'b1;
    next_seq = model_seq[set][0] + (SEQ_WIDTH'(1) << AGE_LIMIT_LOG2);
    wait_request(SCRUB_INTERVAL * SETS + 100, "aged posting");
    scripted(1'b0, '0, 1'b1, key);
    drain(20);
    flush_all(0);
    request_allowed = 1'b0;

    // a double-bit error found by one header while an earlier header consumes the posting: the
    // consume wins, the later header may still see the error in the word, and the flush finds
    // nothing left to return
    request_allowed = 1'b1;
    for (int gap = 3; gap >= 0; gap--) begin
      other_key = {16'h3C00, 24'h000004, 32'h0000_0077 + 32'(gap)};
      scripted(1'b1, other_key, 1'b0, '0);
      target_way = model_valid[set][0] && model_key[set][0] == other_key ? 0 : 1;
      drain(20);
      scripted(1'b0, '0, 1'b1, other_key);
      drain(20);
      mode_consume_percent = 100;
      scripted(1'b0, '0, 1'b1, other_key);
      @(negedge clk);
      cycle++;
      idle_inputs();
      inject_valid = 1'b1;
      inject_set = 6'(set);
      inject_way = target_way[0];
      inject_mask = '0;
      inject_mask[5] = 1'b1;
      inject_mask[77] = 1'b1;
      mark_broken(set, target_way);
      repeat (gap) step();
      scripted(1'b0, '0, 1'b1, other_key);
      drain(60);
      if (model_valid[set][target_way]) begin
        fail("posting with a double-bit error not consumed by the earlier header");
      end
      mode_consume_percent = 0;
    end
    mode_consume_percent = 0;
    flush_all(0);
    request_allowed = 1'b0;
  endtask

  function automatic logic [KEY_WIDTH-1:0] key_in_set(int set, int tag);
    return {16'(set) << 4, 24'h000001, 32'(tag)};
  endfunction

  task automatic scripted(bit do_insert, logic [KEY_WIDTH-1:0] insert_key_value, bit do_lookup,
                          logic [KEY_WIDTH-1:0] lookup_key_value);
    force_insert = do_insert;
    force_insert_key = insert_key_value;
    force_lookup = do_lookup;
    force_lookup_key = lookup_key_value;
    step();
  endtask

  // a wildcard insert, a lookup of the same set and the consume of an earlier posting there meet in
  // one cycle: the header that took the earlier posting looked up gap cycles before, so at gap 8 its
  // consume lands in the cycle of the new posting and the new header; the earlier posting is either
  // still queued, in the buffer, or only in the memory after other sets pushed it out
  task automatic run_consume_insert();
    logic [KEY_WIDTH-1:0] first_key;
    logic [KEY_WIDTH-1:0] first_header;
    logic [KEY_WIDTH-1:0] second_key;
    logic [KEY_WIDTH-1:0] second_header;
    logic [KEY_WIDTH-1:0] filler_key;
    int set;
    int case_index;
    drain(40);
    reset_all();
    mode_consume_percent = 100;
    allow_inserts = 1'b0;
    allow_lookups = 1'b0;
    case_index = 0;
    for (int age = 0; age < 3; age++) begin
      for (int both = 0; both < 2; both++) begin
        for (int gap = 1; gap <= 12; gap++) begin
          set = 8 + case_index % 40;
          first_key = {16'(set) << 4, 24'h000000, 32'h0000_0003};
          first_header = {16'(set) << 4, 24'h000004, 32'h0000_0003};
          second_key = {16'(set) << 4, 24'h000002, 32'h0000_0000};
          second_header = both != 0 ? {16'(set) << 4, 24'h000002, 32'h0000_0003}
                                    : {16'(set) << 4, 24'h000002, 32'h0000_0002};
          case_index++;

          // earlier posting, any source, then left queued, buffered or pushed out of the buffer
          force_insert_src_any = 1'b1;
          force_insert_tag_any = 1'b0;
          scripted(1'b1, first_key, 1'b0, '0);
          if (age == 1) begin
            drain(10);
          end else if (age == 2) begin
            for (int index = 0; index < 3; index++) begin
              filler_key = {16'(50 + index) << 4, 24'h000001, 32'(case_index)};
              scripted(1'b1, filler_key, 1'b0, '0);
              drain(10);
              scripted(1'b0, '0, 1'b1, filler_key);
              drain(12);
            end
          end

          // the header that consumes it, then the new posting (any tag) and its header gap cycles later
          scripted(1'b0, '0, 1'b1, first_header);
          repeat (gap - 1) step();
          force_insert_src_any = 1'b0;
          force_insert_tag_any = 1'b1;
          scripted(1'b1, second_key, 1'b1, second_header);
          drain(20);
          if (model_valid[set][0] || model_valid[set][1]) begin
            fail($sformatf("age %0d gap %0d: set %0d not empty after both headers", age, gap, set));
          end
        end
      end
    end
    drain(20);
    mode_consume_percent = 0;
  endtask

  // a posting drained into a word whose other way holds an older posting that is no longer in the
  // buffer: the drain must read the word and keep that way
  task automatic run_preserve();
    logic [KEY_WIDTH-1:0] older_key;
    logic [KEY_WIDTH-1:0] younger_key;
    logic [KEY_WIDTH-1:0] filler_key;
    mode_consume_percent = 0;
    allow_inserts = 1'b0;
    allow_lookups = 1'b0;
    for (int set = 2; set < 6; set++) begin
      older_key = {16'(set) << 4, 24'h000007, 32'h0000_0021};
      younger_key = {16'(set) << 4, 24'h000008, 32'h0000_0022};
      scripted(1'b1, older_key, 1'b0, '0);
      drain(10);
      for (int index = 0; index < 3; index++) begin
        filler_key = {16'(40 + 3 * (set - 2) + index) << 4, 24'h000001, 32'(set)};
        scripted(1'b1, filler_key, 1'b0, '0);
        drain(10);
      end
      scripted(1'b1, younger_key, 1'b0, '0);
      drain(10);
      scripted(1'b0, '0, 1'b1, older_key);
      scripted(1'b0, '0, 1'b1, younger_key);
      drain(20);
    end
    drain(20);
  endtask

  // postings found while still queued: descriptor reads from the queue and consumes of queued entries
  task automatic run_pending();
    logic [KEY_WIDTH-1:0] burst_key [10];
    logic [KEY_WIDTH-1:0] thrash_key [20];
    logic [KEY_WIDTH-1:0] thrash_header [20];
    logic [KEY_WIDTH-1:0] queued_key;
    logic [KEY_WIDTH-1:0] blocker_key;
    mode_consume_percent = 100;
    allow_inserts = 1'b0;
    allow_lookups = 1'b0;

    // a descriptor read while back-to-back reads keep the descriptor writes waiting
    for (int index = 0; index < 10; index++) begin
      burst_key[index] = key_in_set(20 + index / 2, 'h700 + index);
      scripted(1'b1, burst_key[index], 1'b0, '0);
    end
    drain(20);
    queued_key = key_in_set(40, 'h900);
    for (int index = 0; index < 11; index++) begin
      if (index < 6) begin
        scripted(1'b0, '0, 1'b1, burst_key[index]);
      end else if (index == 6) begin
        scripted(1'b1, queued_key, 1'b1, burst_key[6]);
      end else if (index == 7) begin
        scripted(1'b0, '0, 1'b1, queued_key);
      end else begin
        scripted(1'b0, '0, 1'b1, burst_key[index - 1]);
      end
    end
    drain(30);

    // twenty sets whose headers hit the signature and miss the key, so every lookup reads the memory
    for (int index = 0; index < 20; index++) begin
      thrash_key[index] = key_in_set(index < 15 ? 25 + index : 26 + index, 'h100);
      thrash_header[index] = key_in_set(index < 15 ? 25 + index : 26 + index, 'h1);
      scripted(1'b1, thrash_key[index], 1'b0, '0);
    end
    blocker_key = key_in_set(53, 'h200);
    scripted(1'b1, blocker_key, 1'b0, '0);
    queued_key = key_in_set(54, 'h55);
    scripted(1'b1, queued_key, 1'b0, '0);
    drain(20);
    scripted(1'b0, '0, 1'b1, queued_key);
    drain(20);

    // the word of set 54 now holds the consumed posting; its successor stays queued behind a blocker
    for (int index = 0; index < 40; index++) begin
      bit do_insert;
      logic [KEY_WIDTH-1:0] insert_value;
      logic [KEY_WIDTH-1:0] lookup_value;
      do_insert = index == 6 || index == 7;
      insert_value = index == 6 ? key_in_set(53, 'h201) : queued_key;
      lookup_value = thrash_header[index % 20];
      if (index == 9 || index == 17 || index == 18) begin
        lookup_value = queued_key;
      end
      scripted(do_insert, insert_value, 1'b1, lookup_value);
    end
    drain(60);
  endtask

  // flushes: of an empty unit, with postings still in the pending-insert queue, with aged and
  // broken postings, and after random traffic; every return is checked for its cookie, status
  // and sequence number, and nothing matches afterwards
  task automatic run_flush();
    logic [KEY_WIDTH-1:0] first_key [8];
    logic [KEY_WIDTH-1:0] second_key [8];
    logic [KEY_WIDTH-1:0] key;
    logic [KEY_WIDTH-1:0] other_key;
    logic [KEY_WIDTH-1:0] new_key;
    int returns_before;
    mode_consume_percent = 0;
    allow_inserts = 1'b0;
    allow_lookups = 1'b0;
    force_insert_src_any = 1'b1;
    force_insert_tag_any = 1'b0;

    // empty unit: done without a return
    returns_before = returns_seen;
    flush_all(0);
    if (returns_seen != returns_before) begin
      fail("a flush of the empty unit returned postings");
    end

    // six postings written, then their neighbours in the same sets and two more in consecutive
    // cycles, most of which need a read of their word, and the flush in the cycle after the last;
    // the walk starts at set 0 and the queue drains from set 7 down, so the walk reaches set 0
    // while its insert is still queued
    for (int index = 0; index < 6; index++) begin
      first_key[index] = key_in_set(index, 'h300 + index);
      scripted(1'b1, first_key[index], 1'b0, '0);
      drain(10);
    end
    for (int index = 0; index < 8; index++) begin
      second_key[index] = key_in_set(7 - index, 'h400 + index);
      scripted(1'b1, second_key[index], 1'b0, '0);
    end
    if (credits == INSERT_QUEUE_DEPTH) begin
      fail("the pending-insert queue was empty at the flush");
    end
    force_flush = 1'b1;
    step();
    while (flush_active && cycle - flush_start < 4000) begin
      step();
    end
    if (flush_active) begin
      fail("flush with pending inserts not done");
      flush_active = 1'b0;
    end
    drain(10);

    // nothing matches after the flush, and the flushed sets take new postings
    for (int index = 0; index < 8; index++) begin
      if (index < 6) begin
        scripted(1'b0, '0, 1'b1, first_key[index]);
      end
      scripted(1'b0, '0, 1'b1, second_key[index]);
    end
    drain(20);
    new_key = key_in_set(0, 'h500);
    scripted(1'b1, new_key, 1'b1, new_key);
    drain(20);
    scripted(1'b1, key_in_set(6, 'h501), 1'b0, '0);
    drain(10);
    scripted(1'b0, '0, 1'b1, key_in_set(6, 'h501));
    drain(20);

    // aged: the scrubber asks for a flush, the posting still matches until then, and the flush
    // returns it and the older postings with status 4
    key = key_in_set(20, 'h600);
    scripted(1'b1, key, 1'b0, '0);
    drain(10);
    request_allowed = 1'b1;
    next_seq = model_seq[20][0] + (SEQ_WIDTH'(1) << AGE_LIMIT_LOG2);
    wait_request(SCRUB_INTERVAL * SETS + 100, "aged posting");
    scripted(1'b0, '0, 1'b1, key);
    drain(20);
    flush_all(0);
    request_allowed = 1'b0;

    // uncorrectable error found by a lookup: no match, a lookup fault and a flush request
    key = key_in_set(30, 'h700);
    other_key = key_in_set(30, 'h701);
    scripted(1'b1, key, 1'b0, '0);
    drain(10);
    scripted(1'b1, other_key, 1'b0, '0);
    drain(20);
    request_allowed = 1'b1;
    inject_and_look(30, 0, 3, 90);
    drain(BROKEN_SETTLE);
    if (flush_request) begin
      fail("flush request before any read of the broken word");
    end
    scripted(1'b0, '0, 1'b1, key);
    drain(20);
    if (!flush_request) begin
      fail("no flush request after a lookup found a double-bit error");
    end
    scripted(1'b0, '0, 1'b1, other_key);
    drain(20);
    flush_all(0);
    request_allowed = 1'b0;

    // uncorrectable error in the check bits found by the scrubber; the posting no longer matches
    key = key_in_set(40, 'h800);
    scripted(1'b1, key, 1'b0, '0);
    drain(20);
    request_allowed = 1'b1;
    inject_and_look(40, 0, 121, 126);
    wait_request(SCRUB_INTERVAL * SETS + 100, "double-bit error");
    drain(BROKEN_SETTLE);
    scripted(1'b0, '0, 1'b1, key);
    drain(20);
    flush_all(0);
    request_allowed = 1'b0;

    // a posting drained into a word whose other way holds a double-bit error in its check bits:
    // the word is written, but the broken posting must not come back through the buffer, whether
    // the error was injected into a buffered word or into one only in the memory; lookups of an
    // empty set run beside the drain's read and must not report its error
    for (int resident = 0; resident < 2; resident++) begin
      int set;
      set = 50 + 4 * resident;
      key = key_in_set(set, 'h900);
      other_key = key_in_set(set, 'h901);
      new_key = key_in_set(set, 'h902);
      scripted(1'b1, key, 1'b0, '0);
      drain(10);
      scripted(1'b1, other_key, 1'b0, '0);
      drain(10);
      if (resident == 0) begin
        for (int index = 0; index < 2; index++) begin
          scripted(1'b1, key_in_set(set + 1 + index, 'h910), 1'b0, '0);
          drain(10);
        end
      end
      request_allowed = 1'b1;
      inject_and_look(set, 0, 122, 124);
      drain(BROKEN_SETTLE);
      mode_consume_percent = 100;
      scripted(1'b0, '0, 1'b1, other_key);
      drain(20);
      mode_consume_percent = 0;
      if (model_valid[set][1]) begin
        fail("the posting beside the broken one was not consumed");
      end
      scripted(1'b1, new_key, 1'b1, key_in_set(63, 'h920));
      for (int index = 0; index < 12; index++) begin
        scripted(1'b0, '0, 1'b1, key_in_set(63, 'h920));
      end
      drain(20);
      scripted(1'b0, '0, 1'b1, key);
      scripted(1'b0, '0, 1'b1, new_key);
      drain(20);
      flush_all(0);
      request_allowed = 1'b0;
    end

    // a corrected single-bit error in the sequence number returns the stored number
    key = key_in_set(60, 'hA00);
    scripted(1'b1, key, 1'b0, '0);
    drain(20);
    inject_and_look(60, 0, WILDCARD_SEQ_LSB + 6, -1);
    drain(10);
    flush_all(0);

    // random traffic over more sets with fewer consumes, then a flush with single-bit errors
    // injected while it runs
    for (int round = 0; round < 2; round++) begin
      mode_insert_percent = 30;
      mode_lookup_percent = 80;
      mode_consume_percent = 20;
      mode_contexts = 64;
      mode_spread = 1'b1;
      allow_inserts = 1'b1;
      allow_lookups = 1'b1;
      repeat (1500) step();
      flush_all(round == 0 ? 0 : 12);
      allow_lookups = 1'b0;
      for (int index = 0; index < 40; index++) begin
        scripted(1'b0, '0, 1'b1, random_key(mode_contexts));
      end
      drain(20);
      mode_spread = 1'b0;
      mode_contexts = 6;
    end
  endtask

  // corrected-error pulses: each single-bit error in a stored posting gives one pulse, whichever
  // read finds it first, once the scrubber has passed over every set
  task automatic inject_bits(int set, int way, int first_bit, int second_bit);
    force_inject = 1'b1;
    force_inject_set = 6'(set);
    force_inject_way = way[0];
    force_inject_bit = first_bit;
    force_inject_second_bit = second_bit;
    step();
    drain(10);
  endtask

  task automatic expect_pulses(int pulses_before, int expected, string name);
    drain(SCRUB_INTERVAL * SETS + 200);
    if (corrected_pulses - pulses_before != expected) begin
      fail($sformatf("%s: %0d corrected pulses, expected %0d", name, corrected_pulses - pulses_before, expected));
    end
  endtask

  // postings into two sets that push every other set out of the buffer
  task automatic push_out(int first_set);
    for (int set = first_set; set < first_set + 2; set++) begin
      scripted(1'b1, key_in_set(set, 'hC00), 1'b0, '0);
      drain(10);
    end
  endtask

  task automatic run_counts();
    logic [KEY_WIDTH-1:0] key;
    int pulses_before;
    int sets [6];
    mode_consume_percent = 0;
    allow_inserts = 1'b0;
    allow_lookups = 1'b0;

    // a tag_any posting alone in its set, an error in its way and the same bit into the free way:
    // the error stays for the scrubber, which counts it, and the posting still matches
    key = key_in_set(60, 'hB00);
    force_insert_src_any = 1'b0;
    force_insert_tag_any = 1'b1;
    scripted(1'b1, key, 1'b0, '0);
    drain(20);
    pulses_before = corrected_pulses;
    inject_bits(60, 0, 33, -1);
    inject_bits(60, 1, 33, -1);
    expect_pulses(pulses_before, 1, "injection into the free way of a word with an error");
    scripted(1'b0, '0, 1'b1, key);
    drain(20);

    // bit a and then bits a and b into one way leave the single-bit error b, as in a bank
    key = key_in_set(62, 'hB10);
    scripted(1'b1, key, 1'b0, '0);
    drain(20);
    pulses_before = corrected_pulses;
    inject_bits(62, 0, 40, -1);
    inject_bits(62, 0, 40, 41);
    expect_pulses(pulses_before, 1, "bit a, then bits a and b into one way");
    scripted(1'b0, '0, 1'b1, key);
    drain(20);

    // a lookup finds an error in a word outside the buffer while a posting into an empty set is
    // written d cycles later, so that at one d the write meets the lookup's check stage
    pulses_before = corrected_pulses;
    for (int d = 0; d < 6; d++) begin
      scripted(1'b1, key_in_set(2 + d, 'h10), 1'b0, '0);
      drain(10);
      push_out(40 + 2 * d);
      inject_bits(2 + d, 0, 17, -1);
      for (int k = 0; k <= d; k++) begin
        scripted(k == d, key_in_set(20 + d, 'h12), k == 0, key_in_set(2 + d, 'h10));
      end
      drain(20);
    end
    expect_pulses(pulses_before, 6, "lookup corrections beside a posting's write");
    flush_all(0);

    // lookups in consecutive cycles, the first two reading errors, fill the buffer with two corrected
    // words that wait for their write-back; a third word read, or a posting written as the lookups
    // end, must not take the place of either
    for (int kind = 0; kind < 2; kind++) begin
      sets = kind == 0 ? '{30, 31, 32, 33, 34, 35} : '{10, 11, 12, 13, 14, 15};
      foreach (sets[i]) begin
        scripted(1'b1, key_in_set(sets[i], 'h20), 1'b0, '0);
        drain(10);
      end
      push_out(kind == 0 ? 52 : 54);
      pulses_before = corrected_pulses;
      inject_bits(sets[0], 0, 5, -1);
      inject_bits(sets[1], 0, 6, -1);
      for (int i = 0; i < 6 - kind; i++) begin
        scripted(kind == 1 && i == 0, key_in_set(56, 'h21), 1'b1, key_in_set(sets[i], 'h20));
      end
      expect_pulses(pulses_before, 2, kind == 0 ? "two corrections waiting and a third word read"
                                                 : "two corrections waiting and a posting written");
      flush_all(0);
    end
  endtask

  // R3: headers of one context every cycle, each reading the descriptor of the same candidate,
  // and postings to other sets every fourth cycle
  task automatic run_throughput();
    logic [KEY_WIDTH-1:0] resident_key;
    logic [KEY_WIDTH-1:0] header_key;
    int hot_set;
    int offered;
    int accepted;
    int stalled;
    longint start;
    mode_consume_percent = 0;
    allow_inserts = 1'b0;
    allow_lookups = 1'b0;

    // a long-lived posting that every header matches but, as an older bank posting wins, never consumes
    resident_key = {16'h5500, 24'h000000, 32'h0000_0001};
    header_key = {16'h5500, 24'h000009, 32'h0000_0001};
    hot_set = set_of(resident_key);
    @(negedge clk);
    cycle++;
    idle_inputs();
    drive_insert(resident_key, 1'b1, 1'b0);
    now_seq = next_seq;
    drain(20);

    offered = 0;
    accepted = 0;
    stalled = 0;
    start = cycle;
    for (int index = 0; index < 480; index++) begin
      @(negedge clk);
      cycle++;
      idle_inputs();
      if (insert_credit) begin
        credits++;
      end
      if (desc_check_next) begin
        if (read_desc !== desc_expected) begin
          fail($sformatf("descriptor %h, expected %h", read_desc, desc_expected));
        end
        desc_check_next = 1'b0;
      end
      if (result_valid) begin
        bit chosen;
        int chosen_way;
        logic [SET_WIDTH-1:0] chosen_set;
        check_result(chosen, chosen_way, chosen_set);
        if (chosen) begin
          read_valid = 1'b1;
          read_set = chosen_set;
          read_way = chosen_way[0];
          desc_check_next = 1'b1;
          desc_expected = model_desc[chosen_set][chosen_way];
        end
      end
      drive_lookup(header_key);
      if (index % 4 == 0) begin
        logic [KEY_WIDTH-1:0] key;
        int set;
        offered++;
        key = {16'h0000 + 16'((index / 4) % 64) * 16'h0010, 24'h000003, 32'(index)};
        set = set_of(key);
        if (set == hot_set || (model_valid[set][0] && model_valid[set][1])) begin
          offered--;
        end else if (credits > 0) begin
          drive_insert(key, 1'b1, 1'b0);
          accepted++;
        end else begin
          stalled++;
        end
      end
      now_seq = next_seq;
    end
    $display("FIGURE wildcard_post_permille %0d", accepted * 1000 / int'(cycle - start));
    $display("throughput: %0d postings offered, %0d accepted, %0d without a credit, %0d cycles", offered, accepted,
             stalled, cycle - start);
    if (hits_seen < 400) begin
      fail($sformatf("only %0d of the headers found the long-lived posting", hits_seen));
    end
    if (stalled != 0) begin
      fail("postings every fourth cycle ran out of queue credits");
    end
    drain(60);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    lookups_checked = 0;
    hits_seen = 0;
    consumes_done = 0;
    inserts_done = 0;
    corrected_pulses = 0;
    returns_seen = 0;
    pending_hits = 0;
    table_ways = 2 * SETS;
    faults_seen = 0;
    flushes_done = 0;
    longest_flush = 0;
    request_failed = 1'b0;
    force_flush = 1'b0;
    force_inject = 1'b0;
    force_inject_second_bit = -1;
    mode_spread = 1'b0;
    allow_inserts = 1'b0;
    allow_lookups = 1'b0;
    force_insert = 1'b0;
    force_insert_src_any = 1'b1;
    force_insert_tag_any = 1'b0;
    force_lookup = 1'b0;
    mode_consume_percent = 0;
    mode_inject_percent = 0;
    mode_contexts = 6;
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // sequence numbers start close to the wrap so that the oldest-first order crosses it
    next_seq = '1 - SEQ_WIDTH'(300);
    reset_all();

    case (test)
      "random": begin
        run_same_cycle();
        run_random(6000);
      end
      "inject": begin
        mode_inject_percent = 0;
        run_random(500);
        mode_insert_percent = 30;
        mode_lookup_percent = 80;
        mode_consume_percent = 60;
        mode_inject_percent = 40;
        allow_inserts = 1'b1;
        allow_lookups = 1'b1;
        repeat (6000) step();
        mode_inject_percent = 0;
        drain(60);
      end
      "ecc": begin
        run_ecc();
      end
      "pending": begin
        run_pending();
        run_consume_insert();
        run_preserve();
      end
      "throughput": begin
        run_throughput();
      end
      "counts": begin
        run_counts();
      end
      "flush": begin
        run_flush();
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    // every test ends with a flush that must return whatever is still stored
    flush_all(0);
    drain(40);
    if (credits != INSERT_QUEUE_DEPTH) begin
      fail($sformatf("%0d credits after the queue drained", credits));
    end
    $display("%s: %0d lookups checked, %0d with hits, %0d postings, %0d consumes, %0d corrected, %0d returns",
             test, lookups_checked, hits_seen, inserts_done, consumes_done, corrected_pulses, returns_seen);
    $display("%s: %0d flushes, %0d lookup faults, longest flush %0d cycles", test, flushes_done, faults_seen,
             longest_flush);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
