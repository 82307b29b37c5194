module tme_bank_unit_tb;

  localparam int WAYS = 8;
  localparam int LATENCY = 5;
  localparam int CREDITS = 8;
  localparam int WRITE_ONLY_CREDIT_CYCLES = 9;
  localparam int SIGNATURE_WIDTH = 3;
  localparam logic [45:0] AGE_LIMIT = 46'd1 << 44;

  logic         clk;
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
  logic         rsp_lookup_fault;
  logic         rsp_lookup_hold;
  logic [2:0]   rsp_lookup_way;
  logic [45:0]  rsp_lookup_seq;
  logic [127:0] rsp_lookup_desc;
  logic         rsp_insert_credit;
  logic         rsp_return_valid;
  logic         rsp_return_ready;
  logic [5:0]   rsp_return_set;
  logic [31:0]  rsp_return_cookie;
  logic [3:0]   rsp_return_status;
  logic [45:0]  rsp_return_seq;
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
    .rsp_lookup_fault  (rsp_lookup_fault),
    .rsp_lookup_hold   (rsp_lookup_hold),
    .rsp_lookup_way    (rsp_lookup_way),
    .rsp_lookup_seq    (rsp_lookup_seq),
    .rsp_lookup_desc   (rsp_lookup_desc),
    .rsp_insert_credit (rsp_insert_credit),
    .rsp_return_valid  (rsp_return_valid),
    .rsp_return_ready  (rsp_return_ready),
    .rsp_return_set    (rsp_return_set),
    .rsp_return_cookie (rsp_return_cookie),
    .rsp_return_status (rsp_return_status),
    .rsp_return_seq    (rsp_return_seq),
    .rsp_ecc_corrected (rsp_ecc_corrected),
    .rsp_flush_request (rsp_flush_request),
    .rsp_flush_done    (rsp_flush_done)
  );

  // clock
  int period_ps;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%d", period_ps)) begin
      period_ps = 1;
    end
    period_ps = period_ps * 1000;
    forever begin
      #(period_ps / 2 * 1ps);
      clk = !clk;
    end
  end

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reference: one record per stored posting
  typedef struct {
    bit           held;
    bit           broken;
    logic [71:0]  key;
    logic [5:0]   set;
    logic [2:0]   way;
    logic [45:0]  seq;
    logic [127:0] desc;
    longint       order;
  } entry_type;

  typedef struct {
    int           due;
    bit           hit;
    logic [2:0]   way;
    logic [45:0]  seq;
    logic [127:0] desc;
    logic [5:0]   set;
    bit           fault;
  } expect_type;

  typedef struct {
    logic [5:0]   set;
    logic [2:0]   way;
    int           ready;
  } held_type;

  typedef struct {
    logic [5:0]   set;
    logic [31:0]  cookie;
    logic [45:0]  seq;
    logic [3:0]   status;
  } return_type;

  // flush state: the returns expected in their order, and the cycles of its events
  bit         flushing;
  bit         flush_seen;
  bit         request_allowed;
  int         flush_edge;
  int         done_edge;
  int         last_return_edge;
  int         faults;
  int         flushes;

  entry_type  entries[$];
  expect_type expected[$];
  held_type   held_list[$];
  int         set_count[64];
  bit [WAYS-1:0] way_used[64];
  longint     order_counter;
  logic [45:0] seq_counter;
  int         credits;
  int         min_credits;
  int         errors;
  int         lookups;
  int         hits;
  int         inserts;
  int         commits;
  int         releases;
  int         corrected;
  int         returned;
  int         blocked;
  int         pending_hits;
  bit         return_stall;
  int         hold_delay;

  // requests of the next cycle
  bit           next_insert;
  logic [71:0]  next_insert_key;
  logic [5:0]   next_insert_set;
  logic [127:0] next_insert_desc;
  bit           next_lookup;
  logic [71:0]  next_lookup_key;
  logic [5:0]   next_lookup_set;
  bit           next_commit;
  logic [5:0]   next_commit_set;
  logic [2:0]   next_commit_way;
  bit           next_release;
  logic [5:0]   next_release_set;
  logic [2:0]   next_release_way;
  bit           next_inject;
  bit           next_flush;
  logic [5:0]   next_inject_set;
  logic [2:0]   next_inject_way;
  logic [127:0] next_inject_mask;
  logic [45:0]  now_seq;
  bit           now_override;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic logic [5:0] set_of(input logic [71:0] key);
    return key[5:0] ^ key[37:32] ^ key[61:56];
  endfunction

  function automatic logic [2:0] way_of(input logic [71:0] key);
    for (int i = 0; i < entries.size(); i++) begin
      if (entries[i].key == key) begin
        return entries[i].way;
      end
    end
    return 3'd0;
  endfunction

  function automatic int find_entry(input logic [5:0] set, input logic [2:0] way);
    for (int i = 0; i < entries.size(); i++) begin
      if (entries[i].set == set && entries[i].way == way) begin
        return i;
      end
    end
    return -1;
  endfunction

  // reference order inside one cycle: commit, insert, lookup, then release; a commit frees its
  // way for an insert of the same cycle, and its entry is held, so no lookup can take it
  task automatic model_cycle();
    if (next_commit) begin
      int i;
      i = find_entry(next_commit_set, next_commit_way);
      if (i < 0 || !entries[i].held) begin
        fail("bench committed an entry that is not held");
      end else begin
        entries.delete(i);
        way_used[next_commit_set][next_commit_way] = 1'b0;
        set_count[next_commit_set]--;
        commits++;
      end
    end
    if (next_insert) begin
      entry_type entry;
      int way;
      way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!way_used[next_insert_set][w]) begin
          way = w;
        end
      end
      if (way < 0 || credits == 0) begin
        fail("bench inserted into a full set or without credit");
      end
      entry.held = 1'b0;
      entry.broken = 1'b0;
      entry.key = next_insert_key;
      entry.set = next_insert_set;
      entry.way = 3'(way);
      entry.seq = seq_counter;
      entry.desc = next_insert_desc;
      entry.order = order_counter;
      entries.push_back(entry);
      way_used[next_insert_set][way] = 1'b1;
      set_count[next_insert_set]++;
      credits--;
      if (credits < min_credits) begin
        min_credits = credits;
      end
      inserts++;
    end
    if (next_lookup) begin
      expect_type item;
      int best;
      best = -1;
      item.fault = 1'b0;
      for (int i = 0; i < entries.size(); i++) begin
        if (entries[i].set == next_lookup_set && entries[i].key == next_lookup_key && !entries[i].held && !entries[i].broken) begin
          if (best < 0 || entries[i].order < entries[best].order) begin
            best = i;
          end
        end
        if (entries[i].set == next_lookup_set && entries[i].broken && !entries[i].held
            && key_fold(entries[i].key) == key_fold(next_lookup_key)) begin
          item.fault = 1'b1;
        end
      end
      item.due = 0;
      item.set = next_lookup_set;
      item.hit = best >= 0;
      item.way = 3'd0;
      item.seq = 46'd0;
      item.desc = 128'd0;
      if (best >= 0) begin
        entries[best].held = 1'b1;
        item.way = entries[best].way;
        item.seq = entries[best].seq;
        item.desc = entries[best].desc;
      end
      expected.push_back(item);
      lookups++;
    end
    if (next_release) begin
      int i;
      i = find_entry(next_release_set, next_release_way);
      if (i < 0 || !entries[i].held) begin
        fail("bench released an entry that is not held");
      end else begin
        entries[i].held = 1'b0;
        releases++;
      end
    end
  endtask

  // the bank's lookup holds, one bit a cycle, newest in bit 0, sampled mid-cycle
  logic [4:0] hold_history = '0;

  always @(negedge clk) begin
    hold_history <= {hold_history[3:0], rst_n && rsp_lookup_hold === 1'b1};
  end

  // drive one cycle, and more while a hold defers a lookup. The simulators order this bench's
  // drives at the clock edge a cycle apart, so a lookup waits in both cycles that may be the
  // fourth after a hold.
  task automatic step();
    bit deferred;
    deferred = next_lookup && (hold_history[3] || hold_history[4]);
    next_lookup = next_lookup && !deferred;
    drive_cycle();
    while (deferred) begin
      deferred = hold_history[3] || hold_history[4];
      next_lookup = !deferred;
      drive_cycle();
    end
  endtask

  task automatic drive_cycle();
    model_cycle();
    req_insert_valid <= next_insert;
    req_insert_key <= next_insert_key;
    req_insert_set <= next_insert_set;
    req_insert_seq <= seq_counter;
    req_insert_desc <= next_insert_desc;
    req_lookup_valid <= next_lookup;
    req_lookup_key <= next_lookup_key;
    req_lookup_set <= next_lookup_set;
    req_commit_valid <= next_commit;
    req_commit_set <= next_commit_set;
    req_commit_way <= next_commit_way;
    req_release_valid <= next_release;
    req_release_set <= next_release_set;
    req_release_way <= next_release_way;
    req_inject_valid <= next_inject;
    req_inject_set <= next_inject_set;
    req_inject_way <= next_inject_way;
    req_inject_mask <= next_inject_mask;
    req_now_seq <= now_override ? now_seq : seq_counter;
    req_flush_valid <= next_flush;
    if (next_insert) begin
      seq_counter = seq_counter + 46'd1;
      order_counter++;
    end
    next_insert = 1'b0;
    next_lookup = 1'b0;
    next_commit = 1'b0;
    next_release = 1'b0;
    next_inject = 1'b0;
    next_flush = 1'b0;
    @(posedge clk);
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++) begin
      step();
    end
  endtask

  task automatic insert(input logic [71:0] key);
    next_insert = 1'b1;
    next_insert_key = key;
    next_insert_set = set_of(key);
    next_insert_desc = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic lookup(input logic [71:0] key);
    next_lookup = 1'b1;
    next_lookup_key = key;
    next_lookup_set = set_of(key);
  endtask

  task automatic commit(input logic [5:0] set, input logic [2:0] way);
    next_commit = 1'b1;
    next_commit_set = set;
    next_commit_way = way;
  endtask

  task automatic release_entry(input logic [5:0] set, input logic [2:0] way);
    next_release = 1'b1;
    next_release_set = set;
    next_release_way = way;
  endtask

  task automatic inject(input logic [5:0] set, input logic [2:0] way, input logic [127:0] mask);
    next_inject = 1'b1;
    next_inject_set = set;
    next_inject_way = way;
    next_inject_mask = mask;
  endtask

  // commit or release the entries that responses reported held
  task automatic settle_held(input bit release_them);
    while (held_list.size() > 0 || expected.size() > 0) begin
      if (held_list.size() > 0 && held_list[0].ready <= cycle) begin
        if (release_them) begin
          release_entry(held_list[0].set, held_list[0].way);
        end else begin
          commit(held_list[0].set, held_list[0].way);
        end
        void'(held_list.pop_front());
      end
      step();
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((credits != CREDITS || expected.size() != 0) && waited < limit) begin
      step();
      waited++;
    end
    if (credits != CREDITS) begin
      fail($sformatf("pending-insert queue did not drain, %0d credits", credits));
    end
  endtask

  // key of a given set, with an index that makes it unique
  function automatic logic [71:0] key_in(input logic [5:0] set, input int index);
    logic [71:0] key;
    key = {16'(index * 7 + 1), 24'(index * 13 + 3), 32'(index)};
    key[5:0] = set ^ key[37:32] ^ key[61:56];
    return key;
  endfunction

  // every output is 0 from the second edge of a reset on, as the local reset register delays it
  int reset_edges = 0;

  always @(posedge clk) begin
    if (reset_edges >= 2 && {rsp_lookup_valid, rsp_lookup_hit, rsp_lookup_fault, rsp_lookup_way, rsp_lookup_seq,
        rsp_lookup_desc, rsp_insert_credit, rsp_return_valid, rsp_return_set, rsp_return_cookie, rsp_return_status,
        rsp_return_seq, rsp_ecc_corrected, rsp_flush_request, rsp_flush_done, scan_out} !== '0) begin
      fail("output not cleared in reset");
    end
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  // response checks; a lookup sampled at the port is due LATENCY edges later
  int due_cycles[$];
  int return_cycles[$];
  return_type returns_expected[$];

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({rsp_lookup_valid, rsp_insert_credit, rsp_return_valid, rsp_ecc_corrected, rsp_flush_request,
          rsp_flush_done, scan_out})) begin
        fail("control output unknown");
      end
      if (rsp_lookup_valid && $isunknown({rsp_lookup_hit, rsp_lookup_fault, rsp_lookup_way, rsp_lookup_seq, rsp_lookup_desc})) begin
        fail("lookup response unknown");
      end
      if (!rsp_lookup_valid && rsp_lookup_fault) begin
        fail("fault without a lookup response");
      end
      if (req_lookup_valid) begin
        due_cycles.push_back(cycle + LATENCY);
      end
      if (rsp_lookup_valid) begin
        if (expected.size() == 0) begin
          fail("response without lookup");
        end else begin
          expect_type item;
          item = expected.pop_front();
          item.due = (due_cycles.size() > 0) ? due_cycles.pop_front() : -1;
          if (item.due != cycle) begin
            fail($sformatf("response in cycle %0d, due %0d", cycle, item.due));
          end
          if (rsp_lookup_fault !== item.fault) begin
            fail($sformatf("set %0d fault %b, expected %b", item.set, rsp_lookup_fault, item.fault));
          end
          if (rsp_lookup_fault && !rsp_flush_request) begin
            fail("fault without a flush request in its cycle");
          end
          if (rsp_lookup_fault) begin
            faults++;
          end
          if (rsp_lookup_hit !== item.hit) begin
            fail($sformatf("set %0d hit %b, expected %b", item.set, rsp_lookup_hit, item.hit));
          end else if (item.hit) begin
            if (rsp_lookup_way !== item.way || rsp_lookup_seq !== item.seq || rsp_lookup_desc !== item.desc) begin
              fail($sformatf("set %0d way %0d seq %0d, expected way %0d seq %0d (desc match %b)", item.set,
                             rsp_lookup_way, rsp_lookup_seq, item.way, item.seq, rsp_lookup_desc === item.desc));
            end
            begin
              held_type held;
              held.set = item.set;
              held.way = item.way;
              held.ready = cycle + 1 + int'($urandom_range(3, 0)) + hold_delay;
              held_list.push_back(held);
            end
            hits++;
          end
        end
      end else if (due_cycles.size() != 0 && due_cycles[0] <= cycle) begin
        fail("response missing");
        void'(expected.pop_front());
        void'(due_cycles.pop_front());
      end
      if (rsp_insert_credit) begin
        credits++;
      end
      if (rsp_ecc_corrected) begin
        corrected++;
      end

      // flush: the request falls two cycles after the flush, nothing raises it without a cause,
      // and every return comes in set and way order with its status and sequence number
      if (req_flush_valid) begin
        flush_edge = cycle;
        flush_seen = 1'b1;
      end
      if (rsp_flush_request && !request_allowed) begin
        fail("flush request without an aged or broken entry");
        request_allowed = 1'b1;
      end
      if (rsp_flush_request && flush_seen && cycle >= flush_edge + 2) begin
        fail("flush request still raised after the flush");
      end
      if (rsp_flush_done) begin
        if (!flushing || done_edge >= 0) begin
          fail("flush done without a flush");
        end
        done_edge = cycle;
      end
      if (rsp_return_valid && rsp_return_ready) begin
        if (!flushing || done_edge >= 0) begin
          fail($sformatf("return outside a flush: set %0d cookie %h status %0d", rsp_return_set, rsp_return_cookie, rsp_return_status));
        end else if (returns_expected.size() == 0) begin
          fail($sformatf("return beyond the stored entries: set %0d cookie %h status %0d", rsp_return_set, rsp_return_cookie,
                         rsp_return_status));
        end else begin
          return_type item;
          item = returns_expected.pop_front();
          if (rsp_return_set !== item.set || rsp_return_cookie !== item.cookie || rsp_return_seq !== item.seq
              || rsp_return_status !== item.status) begin
            fail($sformatf("return set %0d cookie %h seq %0d status %0d, expected set %0d cookie %h seq %0d status %0d",
                           rsp_return_set, rsp_return_cookie, rsp_return_seq, rsp_return_status, item.set, item.cookie,
                           item.seq, item.status));
          end
        end
        if (credits != CREDITS) begin
          fail($sformatf("return while %0d insert credits are out", CREDITS - credits));
        end
        last_return_edge = cycle;
        return_cycles.push_back(cycle);
        returned++;
      end
      rsp_return_ready <= return_stall ? 1'($urandom_range(1, 0)) : 1'b1;
    end
  end

  // an uncorrectable error in a stored entry: it never matches until a flush returns it
  task automatic break_entry(input logic [5:0] set, input logic [2:0] way);
    int i;
    i = find_entry(set, way);
    if (i < 0) begin
      fail("bench breaks no entry");
    end else begin
      entries[i].broken = 1'b1;
      request_allowed = 1'b1;
    end
  endtask

  task automatic wait_request(input int limit, input string what);
    int waited;
    waited = 0;
    while (!rsp_flush_request && waited < limit) begin
      step();
      waited++;
    end
    if (!rsp_flush_request) begin
      fail($sformatf("no flush request %0d cycles after %s", limit, what));
    end
  endtask

  // no flush request for a while
  task automatic expect_quiet(input int count, input string what);
    for (int i = 0; i < count; i++) begin
      if (rsp_flush_request) begin
        fail($sformatf("flush request for %s", what));
        break;
      end
      step();
    end
  endtask

  // flush: every stored entry comes back in set and way order, with status 5 when broken, else 4
  // when aged against the current counter, else 3; afterwards the bank is empty
  task automatic flush(input int limit);
    logic [45:0] now;
    int waited;
    int order[$];
    now = now_override ? now_seq : seq_counter;
    returns_expected.delete();
    for (int i = 0; i < entries.size(); i++) begin
      order.push_back(i);
    end
    order.sort() with ({entries[item].set, entries[item].way});
    foreach (order[k]) begin
      return_type item;
      entry_type entry;
      entry = entries[order[k]];
      item.set = entry.set;
      item.cookie = entry.desc[127:96];
      if (entry.broken) begin
        item.status = 4'd5;
        item.seq = 46'd0;
      end else begin
        item.status = (46'(now - entry.seq) >= AGE_LIMIT) ? 4'd4 : 4'd3;
        item.seq = entry.seq;
      end
      returns_expected.push_back(item);
    end
    held_list.delete();
    done_edge = -1;
    last_return_edge = -1;
    flushing = 1'b1;
    next_flush = 1'b1;
    step();
    waited = 0;
    while (done_edge < 0 && waited < limit) begin
      step();
      waited++;
    end
    step();
    if (done_edge < 0) begin
      fail($sformatf("flush not done after %0d cycles", limit));
    end else if (done_edge <= last_return_edge) begin
      fail("flush done before its last return");
    end
    if (returns_expected.size() != 0) begin
      fail($sformatf("flush ended with %0d returns missing", returns_expected.size()));
    end
    if (credits != CREDITS) begin
      fail("flush ended with insert credits out");
    end
    returns_expected.delete();
    entries.delete();
    for (int s = 0; s < 64; s++) begin
      set_count[s] = 0;
      way_used[s] = '0;
    end
    flushing = 1'b0;
    flush_seen = 1'b0;
    request_allowed = 1'b0;
    flushes++;
  endtask

  // basic insert, lookup, oldest select, queue hits, commit, release
  task automatic test_basic();
    logic [71:0] key;
    logic [5:0]  set;
    set = 6'd9;
    key = key_in(set, 1);

    // miss on an empty set, then a hit from the queue in the next cycle
    lookup(key);
    step();
    insert(key);
    step();
    lookup(key);
    step();
    idle(8);
    settle_held(1'b0);

    // same-cycle insert and lookup
    insert(key);
    lookup(key);
    step();
    idle(8);
    settle_held(1'b0);

    // eight ways of one key, taken oldest first with some released and taken again
    for (int i = 0; i < WAYS; i++) begin
      insert(key);
      step();
    end
    idle(30);
    for (int i = 0; i < 3; i++) begin
      lookup(key);
      step();
    end
    idle(8);
    settle_held(1'b1);
    for (int i = 0; i < 5; i++) begin
      lookup(key);
      step();
    end
    idle(8);
    settle_held(1'b0);

    // freed low ways refilled, so way order and age order differ
    for (int i = 0; i < 4; i++) begin
      insert(key);
      step();
    end
    for (int i = 0; i < 8; i++) begin
      lookup(key);
      step();
    end
    idle(8);
    settle_held(1'b0);

    // other keys in the same set are skipped, held entries skipped
    insert(key_in(set, 2));
    step();
    insert(key);
    step();
    insert(key_in(set, 3));
    step();
    insert(key);
    step();
    lookup(key);
    step();
    lookup(key);
    step();
    lookup(key);
    step();
    lookup(key_in(set, 3));
    step();
    lookup(key_in(set, 2));
    step();
    lookup(key_in(set, 2));
    step();
    idle(8);
    settle_held(1'b0);
    wait_drained(200);
  endtask

  // a lookup every cycle, an insert every fourth cycle
  task automatic test_throughput();
    logic [5:0] busy_set;
    int start_inserts;
    int start_lookups;
    int start_cycle;
    busy_set = 6'd21;
    start_inserts = inserts;
    start_lookups = lookups;
    start_cycle = cycle;
    min_credits = credits;
    for (int t = 0; t < 1200; t++) begin
      int pick;
      pick = $urandom_range(9, 0);
      if (pick < 6) begin
        lookup(key_in(busy_set, $urandom_range(3, 0)));
      end else begin
        logic [5:0] other;
        other = 6'($urandom_range(63, 0));
        lookup(key_in(other, $urandom_range(3, 0)));
      end
      if (t % 4 == 0) begin
        logic [5:0] target;
        target = (t % 8 == 0) ? busy_set : 6'($urandom_range(63, 0));

        // set 41 is kept empty for the error test
        if (target == 6'd41) begin
          target = 6'd42;
        end
        if (credits == 0) begin
          blocked++;
        end else if (set_count[target] < WAYS) begin
          insert(key_in(target, $urandom_range(3, 0)));
        end
      end
      if (held_list.size() > 0 && held_list[0].ready <= cycle) begin
        commit(held_list[0].set, held_list[0].way);
        void'(held_list.pop_front());
      end
      step();
    end
    $display("throughput: %0d cycles, %0d lookups, %0d inserts, fewest credits %0d, inserts blocked %0d",
             cycle - start_cycle, lookups - start_lookups, inserts - start_inserts, min_credits, blocked);
    if (blocked != 0 || min_credits < 2) begin
      fail("pending-insert queue does not keep up with an insert every fourth cycle");
    end
    idle(8);
    settle_held(1'b0);
    wait_drained(200);
  endtask

  // key signature as the bank folds it, to pick keys that no signature spares a tag read
  function automatic logic [SIGNATURE_WIDTH-1:0] key_fold(input logic [71:0] key);
    logic [SIGNATURE_WIDTH-1:0] fold;
    fold = '0;
    for (int i = 0; i < 72; i++) begin
      fold[i % SIGNATURE_WIDTH] = fold[i % SIGNATURE_WIDTH] ^ key[i];
    end
    return fold;
  endfunction

  // two sets hold four entries each that no lookup matches; lookups on other keys whose
  // signatures equal a stored one go to one of them or alternate between the two every cycle,
  // while inserts to the other sets arrive every fourth cycle and must all be taken
  task automatic test_two_sets(input int hot);
    logic [5:0]  sets[2];
    logic [71:0] stored[2][4];
    logic [71:0] probes[2][8];
    logic [71:0] posted[$];
    int          found;
    int          start_inserts;
    int          start_cycle;
    int          rate;
    int          target;
    int          per_set[64];
    bit          fits;

    // the two least filled sets
    sets[0] = 6'd0;
    sets[1] = 6'd1;
    for (int s = 0; s < 64; s++) begin
      if (s != 41 && set_count[s] < set_count[sets[0]]) begin
        sets[0] = 6'(s);
      end
    end
    for (int s = 0; s < 64; s++) begin
      if (s != 41 && 6'(s) != sets[0] && (sets[1] == sets[0] || set_count[s] < set_count[sets[1]])) begin
        sets[1] = 6'(s);
      end
    end
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        stored[h][k] = key_in(sets[h], 100 + k);
        insert(stored[h][k]);
        step();
      end
    end
    wait_drained(200);

    for (int h = 0; h < 2; h++) begin
      found = 0;
      for (int index = 200; found < 8; index++) begin
        fits = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (key_fold(stored[h][k]) == key_fold(key_in(sets[h], index))) begin
            fits = 1'b1;
          end
        end
        if (fits) begin
          probes[h][found] = key_in(sets[h], index);
          found++;
        end
      end
    end

    foreach (per_set[s]) begin
      per_set[s] = 0;
    end
    start_inserts = inserts;
    start_cycle = cycle;
    min_credits = credits;
    blocked = 0;
    target = 0;
    for (int t = 0; t < 400; t++) begin
      lookup(probes[t % hot][(t / hot) % 8]);
      if (t % 4 == 0) begin
        // at most two new entries in each other set
        while (6'(target) == sets[0] || 6'(target) == sets[1] || target == 41 || per_set[target] >= 2
               || set_count[target] >= WAYS - 1) begin
          target = (target + 1) % 64;
        end
        if (credits == 0) begin
          blocked++;
        end else begin
          posted.push_back(key_in(6'(target), 300 + per_set[target]));
          insert(posted[$]);
          per_set[target]++;
          target = (target + 1) % 64;
        end
      end
      step();
    end
    rate = (inserts - start_inserts) * 1000 / (cycle - start_cycle);
    $display("two sets: lookups on %0d of sets %0d and %0d, %0d inserts per 1000 cycles, fewest credits %0d, inserts blocked %0d",
             hot, sets[0], sets[1], rate, min_credits, blocked);
    if (blocked != 0 || min_credits < 2) begin
      fail($sformatf("two sets: %0d inserts per 1000 cycles while lookups go to %0d occupied sets, expected 250", rate, hot));
    end
    idle(8);
    wait_drained(400);

    // every insert was stored, and the stored entries are still there
    foreach (posted[i]) begin
      lookup(posted[i]);
      step();
    end
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        lookup(stored[h][k]);
        step();
      end
    end
    idle(8);
    settle_held(1'b0);
    wait_drained(200);
  endtask

  // single-bit errors corrected in line and written back; double-bit errors never match, give a
  // fault to a lookup that compares them, ask for a flush and come back with status 5
  task automatic test_ecc();
    logic [71:0] key_a;
    logic [71:0] key_b;
    logic [71:0] key_c;
    logic [5:0]  set;
    logic [2:0]  way_a;
    logic [2:0]  way_b;
    logic [2:0]  way_c;
    int count_before;
    int returned_before;
    int faults_before;
    set = 6'd40;
    key_a = key_in(set, 11);
    key_b = key_in(set, 12);
    insert(key_a);
    step();
    insert(key_b);
    step();
    wait_drained(100);

    way_a = way_of(key_a);
    way_b = way_of(key_b);

    // key bit: the stored key still hits, the key as read does not, nor a key one bit off the
    // key as read (bits 10 and 13 keep the signature) in a bit that the syndrome does not name
    count_before = corrected;
    inject(set, way_a, 128'd1 << 10);
    idle(20);
    lookup(key_a ^ (72'd1 << 10));
    step();
    lookup(key_a ^ (72'd1 << 10) ^ (72'd1 << 13));
    step();
    lookup(key_a);
    step();
    idle(8);
    settle_held(1'b1);
    idle(40);
    if (corrected != count_before + 1) begin
      fail($sformatf("single-bit error in a key: %0d corrections, expected 1", corrected - count_before));
    end

    // a second bit is a single error only if the first was written back
    count_before = corrected;
    returned_before = returned;
    inject(set, way_a, 128'd1 << 80);
    idle(20);
    lookup(key_a);
    step();
    idle(8);
    settle_held(1'b1);
    idle(40);
    if (corrected != count_before + 1 || returned != returned_before) begin
      fail("single-bit error was not written back");
    end

    // key bit 63 named by the syndrome; bits 6 and 21 lie inside its column and keep the
    // signature (fold modulo 3), so only the single-difference check rejects this key
    count_before = corrected;
    inject(set, way_a, 128'd1 << 63);
    idle(20);
    lookup(key_a ^ (72'd1 << 6) ^ (72'd1 << 21));
    step();
    lookup(key_a);
    step();
    idle(8);
    settle_held(1'b1);
    idle(40);
    if (corrected != count_before + 1) begin
      fail("single-bit error in key bit 63 was not corrected once");
    end

    // check bit, found by the scrubber alone
    count_before = corrected;
    inject(set, way_b, 128'd1 << 125);
    idle(1500);
    if (corrected != count_before + 1) begin
      fail("scrubber did not correct a check-bit error");
    end

    // double-bit error outside the key: the key still compares equal as read, yet it misses, and
    // the lookup reports the fault with the flush request in the same cycle. An older entry of
    // the same key in another word still hits beside the fault.
    key_c = key_in(set, 15);
    insert(key_c);
    step();
    insert(key_c);
    step();
    wait_drained(100);
    way_c = 3'd0;
    for (int i = 0; i < entries.size(); i++) begin
      if (entries[i].key == key_c && entries[i].way > way_c) begin
        way_c = entries[i].way;
      end
    end
    faults_before = faults;
    break_entry(set, way_c);
    inject(set, way_c, (128'd1 << 80) | (128'd1 << 125));
    idle(12);
    lookup(key_c);
    step();
    lookup(key_c);
    step();
    idle(8);
    if (faults != faults_before + 2) begin
      fail($sformatf("double-bit error: %0d faults, expected 2", faults - faults_before));
    end
    settle_held(1'b1);
    idle(20);

    // the flush returns the broken entry with status 5 and the others with status 3, and then
    // nothing matches
    flush(4000);
    lookup(key_a);
    step();
    lookup(key_c);
    step();
    idle(8);

    // double-bit error found by the scrubber alone, and a held entry that is not scrubbed until
    // it is released
    key_a = key_in(set, 16);
    key_b = key_in(set, 17);
    insert(key_a);
    step();
    insert(key_b);
    step();
    wait_drained(100);
    way_a = way_of(key_a);
    way_b = way_of(key_b);
    lookup(key_a);
    step();
    idle(8);
    break_entry(set, way_a);
    inject(set, way_a, (128'd1 << 10) | (128'd1 << 100));
    expect_quiet(1500, "a held entry with a double-bit error");
    settle_held(1'b1);
    wait_request(1500, "a released entry with a double-bit error");
    lookup(key_a);
    step();
    idle(8);
    break_entry(set, way_b);
    inject(set, way_b, (128'd1 << 3) | (128'd1 << 70));
    idle(20);
    flush(4000);

    // both ways of one word broken, found by the scrubber: both come back with status 5
    set = 6'd41;
    key_a = key_in(set, 13);
    key_b = key_in(set, 14);
    insert(key_a);
    step();
    insert(key_b);
    step();
    wait_drained(100);
    way_a = way_of(key_a);
    way_b = way_of(key_b);
    if (way_a[2:1] != way_b[2:1]) begin
      fail("bench expected both entries in one word");
    end
    break_entry(set, way_a);
    break_entry(set, way_b);
    inject(set, way_a, (128'd1 << 0) | (128'd1 << 127));
    idle(8);
    inject(set, way_b, (128'd1 << 50) | (128'd1 << 51));
    step();
    wait_request(1500, "two double-bit errors in one word");
    lookup(key_a);
    step();
    lookup(key_b);
    step();
    idle(8);
    return_stall = 1'b1;
    flush(4000);
    return_stall = 1'b0;
    wait_drained(100);
  endtask

  // aging: an entry 2^44 postings old asks for a flush and still matches until the flush, a held
  // one only once it is released; the flush returns every posting with its sequence number and
  // status, and nothing matches afterwards
  task automatic test_aging();
    logic [5:0] set;
    logic [45:0] first;
    logic [45:0] saved_seq;
    logic [71:0] keys[4];
    saved_seq = seq_counter;
    set = 6'd50;
    reset_bank();
    seq_counter = 46'h3fff_ffff_fff0;
    first = seq_counter;
    now_override = 1'b1;
    now_seq = seq_counter;
    for (int i = 0; i < 4; i++) begin
      keys[i] = key_in(set, 20 + i);
      insert_waiting(keys[i]);
      now_seq = seq_counter;
    end
    for (int i = 0; i < 8; i++) begin
      insert_waiting(key_in(6'(i * 8), 30 + i));
    end
    wait_drained(100);

    // one short of the limit: no request
    now_seq = first + AGE_LIMIT - 46'd1;
    expect_quiet(1200, "an entry one short of the limit");

    // the first entry is due, but held: no request until its release
    lookup(keys[0]);
    step();
    idle(8);
    now_seq = first + AGE_LIMIT;
    expect_quiet(1200, "a held aged entry");
    request_allowed = 1'b1;
    settle_held(1'b1);
    wait_request(1500, "an aged entry");

    // the aged entry still matches, and the request stays raised
    lookup(keys[0]);
    step();
    lookup(keys[2]);
    step();
    idle(8);
    settle_held(1'b1);
    lookup(keys[0]);
    step();
    idle(8);
    if (!rsp_flush_request) begin
      fail("flush request fell before the flush");
    end

    // the flush returns the held aged entry with status 4 and the rest with 3
    now_seq = first + AGE_LIMIT + 46'd1;
    return_stall = 1'b1;
    flush(4000);
    return_stall = 1'b0;
    for (int i = 0; i < 4; i++) begin
      lookup(keys[i]);
      step();
    end
    idle(8);

    // the empty bank stores again
    insert(keys[1]);
    step();
    lookup(keys[1]);
    step();
    idle(8);
    settle_held(1'b0);
    wait_drained(100);
    now_override = 1'b0;
    seq_counter = saved_seq;
    reset_bank();
  endtask

  // a flush while entries are held and inserts are still queued: the queue is written first, its
  // credits come back before the first return, and held and queued entries are returned too
  task automatic test_flush_pending();
    logic [71:0] key;
    key = key_in(6'd12, 700);

    // an empty bank: the flush is done with no return
    reset_bank();
    flush(1000);
    $display("flush: empty bank done %0d cycles after the request", done_edge - flush_edge);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 6; i++) begin
        insert(key);
        step();
      end
      for (int i = 0; i < 8; i++) begin
        insert_waiting(key_in(6'(20 + i), 710 + i));
      end
      wait_drained(200);

      // four held, one of them twice over by lookups in a row
      for (int i = 0; i < 4; i++) begin
        lookup(key);
        step();
      end
      idle(8);
      held_list.delete();

      // a burst of inserts into the first sets that the walk visits, the last ones presented just
      // ahead of the flush
      for (int i = 0; i < 8 && credits > 0; i++) begin
        insert(key_in(6'(7 - i), 720 + i + round * 8));
        step();
      end
      idle(round);
      return_stall = round == 2;
      flush(4000);
      return_stall = 1'b0;
      lookup(key);
      step();
      lookup(key_in(6'd7, 720 + round * 8));
      step();
      idle(8);
    end
    insert(key);
    step();
    lookup(key);
    step();
    idle(8);
    settle_held(1'b0);
    wait_drained(100);
  endtask

  // a full bank: every way of every set is returned in order, some held, a few aged and broken,
  // with the return port stalled at random
  task automatic test_flush_full();
    logic [45:0] saved_seq;
    int start;
    saved_seq = seq_counter;
    reset_bank();
    now_override = 1'b1;
    now_seq = seq_counter;
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        insert_waiting(key_in(6'(s), 800 + w));
        now_seq = seq_counter;
      end
    end
    wait_drained(400);
    for (int s = 0; s < 64; s += 9) begin
      lookup(key_in(6'(s), 803));
      step();
    end
    idle(8);
    held_list.delete();
    break_entry(6'd17, 3'd5);
    inject(6'd17, 3'd5, (128'd1 << 7) | (128'd1 << 9));
    idle(12);

    // an aged entry with an uncorrectable error comes back with status 5
    break_entry(6'd0, 3'd1);
    inject(6'd0, 3'd1, (128'd1 << 40) | (128'd1 << 41));
    idle(12);
    now_seq = saved_seq + AGE_LIMIT + 46'd2;
    return_stall = 1'b1;
    start = cycle;
    flush(12000);
    $display("flush: %0d returns of a full bank in %0d cycles", WAYS * 64, cycle - start);
    return_stall = 1'b0;
    now_override = 1'b0;
    lookup(key_in(6'd63, 807));
    step();
    idle(8);
    reset_bank();
  endtask

  // reset in mid-traffic clears every table; requests in the first cycle after reset are served
  task automatic test_reset();
    logic [71:0] key;
    int drain_start;
    key = key_in(6'd30, 5);
    for (int t = 0; t < 40; t++) begin
      if (t % 3 == 0 && credits > 0 && set_count[6'd30] < WAYS) begin
        insert(key);
      end
      if (t % 2 == 1) begin
        lookup(key);
      end
      step();
    end
    rst_n <= 1'b0;
    repeat (20) @(posedge clk);
    entries.delete();
    expected.delete();
    due_cycles.delete();
    held_list.delete();
    returns_expected.delete();
    for (int s = 0; s < 64; s++) begin
      set_count[s] = 0;
      way_used[s] = '0;
    end
    credits = CREDITS;
    rst_n <= 1'b1;

    // first cycle after reset: a lookup that must miss and an insert
    lookup(key);
    insert(key);
    step();
    lookup(key);
    step();
    idle(8);
    settle_held(1'b0);
    wait_drained(100);

    // the bank is empty again: an insert into a free word is written without a read
    insert(key_in(6'd5, 70));
    step();
    drain_start = cycle;
    while (credits != CREDITS && cycle < drain_start + 50) begin
      step();
    end
    $display("reset: credit of an insert into a free word back after %0d cycles", cycle - drain_start);
    if (cycle - drain_start > WRITE_ONLY_CREDIT_CYCLES) begin
      fail("insert into a free word was not written without a read");
    end
    lookup(key_in(6'd5, 70));
    step();
    idle(8);
    settle_held(1'b0);
  endtask

  // a queue slot must stay while a lookup in flight still reads it: the lookup arrives as the
  // posting is written, and a new posting may take the freed slot right behind it
  task automatic test_pin();
    for (int trial = 0; trial < 24; trial++) begin
      logic [71:0] key;
      logic [71:0] other;
      // the second posting goes to another empty set, so it takes the same way number
      key = key_in(6'(40 + trial % 12), 80);
      other = key_in(6'(52 + trial % 12), 81);
      insert(key);
      step();
      idle(1 + trial % 6);
      lookup(key);
      step();
      idle(trial / 6);
      insert(other);
      step();
      idle(10);
      lookup(other);
      step();
      idle(8);
      settle_held(1'b0);
      wait_drained(100);
    end
  endtask

  // one key looked up every cycle while postings of that key arrive every fourth cycle
  task automatic test_same_key();
    logic [71:0] key;
    int start_inserts;
    key = key_in(6'd33, 40);

    // entries stay held for a while, as they do in the final select's pool
    hold_delay = 20;
    start_inserts = inserts;
    min_credits = credits;
    blocked = 0;
    for (int t = 0; t < 800; t++) begin
      lookup(key);
      if (t % 4 == 0) begin
        if (credits == 0 || set_count[6'd33] >= WAYS) begin
          blocked++;
        end else begin
          insert(key);
        end
      end
      if (held_list.size() > 0 && held_list[0].ready <= cycle) begin
        commit(held_list[0].set, held_list[0].way);
        void'(held_list.pop_front());
      end
      step();
    end
    hold_delay = 0;
    $display("same key: %0d inserts, fewest credits %0d, inserts blocked %0d", inserts - start_inserts, min_credits, blocked);
    if (blocked != 0 || min_credits < 2) begin
      fail("pending-insert queue does not keep up with a same-key stream");
    end
    idle(8);
    settle_held(1'b0);
    wait_drained(200);
  endtask

  // an entry consumed while its tag is still queued: the queue must drop it
  task automatic test_cancel();
    logic [71:0] key_x;
    logic [71:0] key_y;
    logic [5:0]  target;
    target = 6'd60;
    key_x = key_in(target, 31);
    key_y = key_in(target, 32);

    // one entry in each set first, so the burst below needs read-modify-write
    for (int i = 0; i < 8; i++) begin
      insert(key_in(6'(52 + i), 30));
      step();
    end
    wait_drained(200);

    // seven slow inserts, then the one that is consumed before it is written
    for (int i = 0; i < 7; i++) begin
      insert(key_in(6'(52 + i), 33));
      step();
    end
    insert(key_x);
    lookup(key_x);
    step();
    while (held_list.size() == 0) begin
      step();
    end
    commit(held_list[0].set, held_list[0].way);
    void'(held_list.pop_front());
    step();
    while (credits == 0) begin
      step();
    end
    insert(key_y);
    step();
    for (int i = 0; i < 30; i++) begin
      lookup((i % 2 == 0) ? key_x : key_y);
      step();
    end
    idle(8);
    settle_held(1'b0);
    wait_drained(200);
  endtask

  // a commit frees its way for an insert of the same cycle, also in a full set, and a lookup of
  // that cycle finds the new posting in the freed way
  task automatic test_commit_insert();
    logic [5:0]  set;
    logic [71:0] key;
    logic [71:0] other;
    set = 6'd44;
    key = key_in(set, 90);
    other = key_in(set, 91);
    for (int i = 0; i < WAYS; i++) begin
      insert(key);
      step();
    end
    wait_drained(200);
    lookup(key);
    step();
    while (held_list.size() == 0 || held_list[0].ready > cycle) begin
      step();
    end
    commit(held_list[0].set, held_list[0].way);
    void'(held_list.pop_front());
    insert(other);
    lookup(other);
    step();
    lookup(other);
    step();
    for (int i = 0; i < WAYS - 1; i++) begin
      lookup(key);
      step();
    end
    idle(8);
    settle_held(1'b0);
    wait_drained(200);
  endtask

  // lookups of an aged entry around the scrubber's visit of its word, whose other way has a
  // corrected error that makes the scrubber write the word back: the aged entry keeps matching
  // whether the lookup lands before, in or after the visit, and the request is raised once it is
  // free
  task automatic test_race();
    logic [45:0] saved_seq;
    saved_seq = seq_counter;
    reset_bank();
    now_override = 1'b1;
    for (int trial = 0; trial < 16; trial++) begin
      logic [5:0]  set;
      logic [71:0] aged_key;
      logic [71:0] other_key;
      logic [45:0] aged_seq;
      set = 6'(8 + trial);
      aged_key = key_in(set, 60);
      other_key = key_in(set, 61);
      now_seq = seq_counter;
      aged_seq = seq_counter;
      insert(aged_key);
      step();
      now_seq = seq_counter;
      insert(other_key);
      step();
      now_seq = seq_counter;
      wait_drained(100);
      inject(set, way_of(other_key), 128'd1 << 10);
      idle(12);

      // the first entry is exactly at the limit
      now_seq = aged_seq + AGE_LIMIT;
      request_allowed = 1'b1;
      lookup(other_key);
      step();
      idle(1 + trial % 8);
      lookup(aged_key);
      step();
      idle(8);
      settle_held(1'b1);
      wait_request(1500, "an aged entry beside lookups");
      lookup(aged_key);
      step();
      idle(8);
      settle_held(1'b1);
      if (trial % 4 == 3) begin
        flush(4000);
      end
    end
    now_override = 1'b0;
    seq_counter = saved_seq;
    reset_bank();
  endtask

  // random traffic against the reference
  task automatic test_random(input int count);
    for (int t = 0; t < count; t++) begin
      logic [5:0] set;
      set = 6'($urandom_range(3, 0) * 16 + 3);
      if ($urandom_range(2, 0) == 0) begin
        lookup(key_in(set, $urandom_range(2, 0)));
      end
      if ($urandom_range(2, 0) == 0 && credits > 0) begin
        logic [5:0] target;
        target = 6'($urandom_range(3, 0) * 16 + 3);
        if (set_count[target] < WAYS) begin
          insert(key_in(target, $urandom_range(2, 0)));
        end
      end
      if (held_list.size() > 0 && held_list[0].ready <= cycle) begin
        if ($urandom_range(3, 0) == 0) begin
          release_entry(held_list[0].set, held_list[0].way);
        end else begin
          commit(held_list[0].set, held_list[0].way);
        end
        void'(held_list.pop_front());
      end
      step();
    end
    idle(8);
    settle_held(1'b0);
    wait_drained(200);
  endtask


  // reset of the bank alone, with the reference emptied
  task automatic reset_bank();
    rst_n <= 1'b0;
    req_lookup_valid <= 1'b0;
    req_insert_valid <= 1'b0;
    req_commit_valid <= 1'b0;
    req_release_valid <= 1'b0;
    req_inject_valid <= 1'b0;
    req_flush_valid <= 1'b0;
    repeat (20) @(posedge clk);
    entries.delete();
    expected.delete();
    due_cycles.delete();
    held_list.delete();
    returns_expected.delete();
    for (int s = 0; s < 64; s++) begin
      set_count[s] = 0;
      way_used[s] = '0;
    end
    credits = CREDITS;
    flushing = 1'b0;
    flush_seen = 1'b0;
    request_allowed = 1'b0;
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  task automatic insert_waiting(input logic [71:0] key);
    while (credits == 0) begin
      step();
    end
    insert(key);
    step();
  endtask

  // hsiao columns of the entry's data bits, in the encoder's order
  function automatic logic [7:0] column_of(input int bit_index);
    int count;
    count = 0;
    for (int weight = 3; weight <= 7; weight = weight + 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(8'(value)) == weight) begin
          if (count == bit_index) begin
            return 8'(value);
          end
          count++;
        end
      end
    end
    return 8'd0;
  endfunction

  // a full set; a single-bit error in a key bit of each way in turn, looked up by the stored key
  task automatic test_key_errors();
    logic [5:0]  set;
    logic [71:0] keys[WAYS];
    int count_before;
    reset_bank();
    set = 6'd45;
    for (int w = 0; w < WAYS; w++) begin
      keys[w] = key_in(set, 400 + w);
      insert_waiting(keys[w]);
    end
    wait_drained(200);
    for (int w = 0; w < WAYS; w++) begin
      for (int trial = 0; trial < 3; trial++) begin
        int key_bit;
        key_bit = (w * 9 + trial * 29 + 5) % 72;
        count_before = corrected;
        inject(set, way_of(keys[w]), 128'd1 << key_bit);
        idle(12);
        lookup(keys[w]);
        step();
        idle(8);
        settle_held(1'b1);
        idle(30);
        if (corrected != count_before + 1) begin
          fail($sformatf("key bit %0d of way %0d: %0d corrections, expected 1", key_bit, w, corrected - count_before));
        end
      end
    end
  endtask

  // a single-bit error in every sequence-number bit, corrected in the response
  task automatic test_seq_errors();
    logic [5:0]  set;
    logic [71:0] keys[WAYS];
    int count_before;
    reset_bank();
    set = 6'd46;
    for (int w = 0; w < WAYS; w++) begin
      keys[w] = key_in(set, 420 + w);
      insert_waiting(keys[w]);
    end
    wait_drained(200);
    for (int b = 0; b < 46; b++) begin
      count_before = corrected;
      inject(set, way_of(keys[b % WAYS]), 128'd1 << (72 + b));
      idle(12);
      lookup(keys[b % WAYS]);
      step();
      idle(8);
      settle_held(1'b1);
      idle(30);
      if (corrected != count_before + 1) begin
        fail($sformatf("sequence bit %0d: %0d corrections, expected 1", b, corrected - count_before));
      end
    end
  endtask

  // single-bit errors in both ways of one word are written back together and give two pulses
  task automatic test_word_errors();
    logic [5:0]  set;
    logic [71:0] keys[4];
    int count_before;
    reset_bank();
    set = 6'd47;
    for (int w = 0; w < 4; w++) begin
      keys[w] = key_in(set, 440 + w);
      insert_waiting(keys[w]);
    end
    wait_drained(200);
    for (int word = 0; word < 2; word++) begin
      for (int trial = 0; trial < 2; trial++) begin
        count_before = corrected;
        inject(set, way_of(keys[2 * word]), 128'd1 << (90 + trial));
        idle(10);
        inject(set, way_of(keys[2 * word + 1]), 128'd1 << (20 + 60 * trial));
        idle(10);
        lookup(keys[2 * word + trial]);
        step();
        idle(8);
        settle_held(1'b1);
        idle(40);
        if (corrected != count_before + 2) begin
          fail($sformatf("two errors in word %0d: %0d corrections, expected 2", word, corrected - count_before));
        end
      end
    end
  endtask

  // lookups of the four words of a set, each with a single-bit error, close together: every word
  // is written back, so a second bit in each way is again a single error; the scrubber can only
  // hide a lost write-back
  task automatic test_ecc_pair();
    logic [5:0]  set;
    logic [71:0] keys[WAYS];
    int count_before;
    for (int trial = 0; trial < 8; trial++) begin
      reset_bank();
      set = 6'(56 + trial);
      for (int w = 0; w < WAYS; w++) begin
        keys[w] = key_in(set, 480 + w);
        insert_waiting(keys[w]);
      end
      wait_drained(200);
      count_before = corrected;
      for (int round = 0; round < 2; round++) begin
        for (int word = 0; word < 4; word++) begin
          inject(set, way_of(keys[2 * word + trial % 2]), 128'd1 << (90 + 2 * word + round));
          idle(12);
        end
        for (int word = 0; word < 4; word++) begin
          lookup(keys[2 * word + trial % 2]);
          step();
          idle(word == 0 ? trial % 4 : 0);
        end
        idle(8);
        settle_held(1'b1);
        idle(60);
      end
      if (corrected != count_before + 8) begin
        fail($sformatf("four words with errors: %0d corrections, expected 8", corrected - count_before));
      end
    end
    reset_bank();
  endtask

  // reset while hits are in flight: the response registers are cleared
  task automatic test_reset_outputs();
    logic [71:0] key;
    key = key_in(6'd48, 460);
    for (int offset = 0; offset < 8; offset++) begin
      reset_bank();
      for (int i = 0; i < WAYS; i++) begin
        insert_waiting(key);
      end
      wait_drained(200);
      for (int t = 0; t <= offset; t++) begin
        lookup(key);
        step();
      end
      rst_n <= 1'b0;
      req_lookup_valid <= 1'b0;
      repeat (12) @(posedge clk);
    end
    reset_bank();
  endtask


  // aging at the limit: each sequence number agrees with the counter above one bit, differs in
  // it and is random below it, and lies in the counter's 2^44 block or the one before, so the
  // borrow of the low 44 bits decides. While the entries are written the counter is held at the
  // end of their block, where none of them is aged.
  task automatic test_age_borrow();
    logic [45:0] saved_seq;
    logic [45:0] start;
    saved_seq = seq_counter;
    start = {$urandom, $urandom};
    for (int round = 0; round < 4; round++) begin
      logic [45:0] now;
      logic [1:0]  high;
      logic [45:0] seqs[176];
      logic [71:0] keys[176];
      now = start;
      if (round >= 2) begin
        now[43:0] = ~start[43:0];
      end
      high = now[45:44] - 2'(round % 2);
      reset_bank();
      for (int i = 0; i < 176; i++) begin
        logic [43:0] below;
        int top;
        top = i / 4;
        below = {$urandom, $urandom};
        if (top < 43) begin
          below = below & ((44'd1 << top) - 44'd1);
        end
        seqs[i] = {high, now[43:0]};
        seqs[i][top] = !now[top];
        seqs[i] = seqs[i] ^ {2'b00, below};
        keys[i] = key_in(6'(top), 540 + i);
      end
      now_override = 1'b1;
      now_seq = {high, 44'hfff_ffff_ffff};
      for (int i = 0; i < 176; i++) begin
        while (credits == 0) begin
          step();
        end
        seq_counter = seqs[i];
        insert(keys[i]);
        step();
      end
      wait_drained(200);
      now_seq = now;
      request_allowed = 1'b1;
      wait_request(3000, "entries past the limit");
      flush(6000);
    end
    now_override = 1'b0;
    seq_counter = saved_seq;
    reset_bank();
  endtask

  // a key two bits off the stored key, in bits 0 and 1 of one byte, against a word whose errors
  // make the syndrome the union of those two columns: it is no single difference and must miss
  task automatic test_key_pairs();
    logic [5:0]  set;
    logic [71:0] keys[WAYS];
    set = 6'd49;
    for (int w = 0; w < WAYS; w++) begin
      keys[w] = key_in(set, 520 + w);
    end
    for (int w = 0; w < WAYS; w++) begin
      for (int g = 0; g < 9; g++) begin
        logic [71:0]  probe;
        logic [127:0] mask;
        logic [7:0]   check;
        int low;
        low = 8 * g;
        reset_bank();
        for (int i = 0; i < WAYS; i++) begin
          insert_waiting(keys[i]);
        end
        wait_drained(200);
        probe = keys[w] ^ (72'd1 << (low + 3)) ^ (72'd1 << (low + 6));
        check = column_of(low + 3) ^ column_of(low + 6) ^ column_of(low) ^ column_of(low + 1)
                ^ (column_of(low) | column_of(low + 1));
        mask = (128'd1 << (low + 3)) | (128'd1 << (low + 6)) | (128'd1 << low) | (128'd1 << (low + 1));
        mask[127:120] = check;

        // an even syndrome is an uncorrectable error, which the probe, of an equal signature, meets
        if ($countones(column_of(low) | column_of(low + 1)) % 2 == 0) begin
          break_entry(set, 3'(w));
        end
        inject(set, 3'(w), mask);
        idle(12);
        lookup(probe);
        step();
        idle(8);
      end
    end
    reset_bank();
  endtask


  // the scrubber finds an aged entry while a lookup of another way of its set selects. The set is
  // filled again from reset for every try, so the scrubber's visit falls in the same cycle each
  // time; a first try without the lookup finds that cycle from the request.
  task automatic invalidate_try(input bit calibrate, input int aged_way, input int lookup_way, input int offset, inout int request_delay);
    logic [5:0]  set;
    logic [71:0] keys[WAYS];
    logic [45:0] first;
    int start;
    set = 6'd50;
    reset_bank();
    first = {$urandom, $urandom};
    now_override = 1'b1;
    now_seq = first + (46'd1 << 43) + 46'd8;
    for (int w = 0; w < WAYS; w++) begin
      keys[w] = key_in(set, 600 + w);
      seq_counter = (w == aged_way) ? first : first + (46'd1 << 43) + 46'(w);
      insert_waiting(keys[w]);
    end
    wait_drained(200);
    now_seq = first + AGE_LIMIT;
    request_allowed = 1'b1;
    start = cycle;
    if (!calibrate) begin
      while (cycle < start + request_delay + offset) begin
        step();
      end
      lookup(keys[lookup_way]);
      step();
      idle(8);
      settle_held(1'b1);
    end
    wait_request(1000, "an aged entry");
    if (calibrate) begin
      request_delay = cycle - start;
      $display("invalidate: aged way %0d asked for a flush %0d cycles after the counter moved", aged_way, request_delay);
    end
    flush(2000);
    now_override = 1'b0;
  endtask

  task automatic test_invalidate();
    logic [45:0] saved_seq;
    saved_seq = seq_counter;
    for (int aged_way = 0; aged_way < 2; aged_way++) begin
      int request_delay;
      invalidate_try(1'b1, aged_way, 0, 0, request_delay);
      for (int lookup_way = 0; lookup_way < WAYS; lookup_way++) begin
        if (lookup_way != aged_way && (aged_way == 0 || lookup_way == 0)) begin
          for (int offset = -12; offset <= 0; offset++) begin
            invalidate_try(1'b0, aged_way, lookup_way, offset, request_delay);
          end
        end
      end
    end
    seq_counter = saved_seq;
    reset_bank();
  endtask


  // an injection whose read loses the tag sram to a lookup while an insert waits: the injection
  // must wait for its read and still land
  task automatic test_inject_conflict();
    logic [71:0] target;
    logic [71:0] reader;
    int count_before;
    target = key_in(6'd51, 640);
    reader = key_in(6'd52, 641);
    for (int lookup_delay = 0; lookup_delay < 6; lookup_delay++) begin
      for (int insert_delay = 0; insert_delay < 6; insert_delay++) begin
        reset_bank();
        insert_waiting(target);
        insert_waiting(reader);
        wait_drained(200);
        count_before = corrected;
        for (int t = 0; t < 8; t++) begin
          if (t == 0) begin
            inject(6'd51, 3'd0, 128'd1 << 100);
          end
          if (t == lookup_delay) begin
            lookup(reader);
          end
          if (t == insert_delay) begin
            insert(key_in(6'd53, 642 + t));
          end
          step();
        end
        idle(20);
        lookup(target);
        step();
        idle(8);
        settle_held(1'b1);
        idle(30);
        if (corrected != count_before + 1) begin
          fail($sformatf("injection beside a lookup %0d and an insert %0d cycles later: %0d corrections, expected 1",
                         lookup_delay, insert_delay, corrected - count_before));
        end
      end
    end
    reset_bank();
  endtask


  // one word holds an aged entry in way 0 and an entry with a double-bit error in way 1, and a
  // lookup of the aged entry lands around the scrubber's visit: the aged entry still matches, and
  // the flush returns both with their own status, the aged one also while it is held
  task automatic status_try(input bit calibrate, input int offset, inout int request_delay);
    logic [5:0]  set;
    logic [71:0] aged_key;
    logic [71:0] key;
    logic [45:0] first;
    int start;
    set = 6'd54;
    reset_bank();
    first = {$urandom, $urandom};
    now_override = 1'b1;
    now_seq = first + (46'd1 << 43) + 46'd8;
    seq_counter = first;
    aged_key = key_in(set, 660);
    insert_waiting(aged_key);
    key = key_in(set, 661);
    seq_counter = first + (46'd1 << 43);
    insert_waiting(key);
    wait_drained(200);
    break_entry(set, 3'd1);
    inject(set, 3'd1, (128'd1 << 90) | (128'd1 << 91));
    idle(12);
    now_seq = first + AGE_LIMIT;
    start = cycle;
    if (!calibrate) begin
      while (cycle < start + request_delay + offset) begin
        step();
      end
      lookup(aged_key);
      step();
      idle(8);
    end
    wait_request(1000, "an aged entry beside a broken one");
    if (calibrate) begin
      request_delay = cycle - start;
      $display("status: flush request %0d cycles after the counter moved", request_delay);
    end
    if (offset % 2 == 0) begin
      settle_held(1'b1);
    end
    flush(2000);
    now_override = 1'b0;
  endtask

  task automatic test_status();
    logic [45:0] saved_seq;
    int request_delay;
    saved_seq = seq_counter;
    status_try(1'b1, 0, request_delay);
    for (int offset = -14; offset <= -4; offset++) begin
      status_try(1'b0, offset, request_delay);
    end
    seq_counter = saved_seq;
    reset_bank();
  endtask

  // watchdog
  initial begin
    #(250us);
    $error("BENCH FAIL watchdog");
    $finish;
  end

  string test;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    errors = 0;
    credits = CREDITS;
    min_credits = CREDITS;
    seq_counter = 46'd0;
    order_counter = 0;
    now_seq = 46'd0;
    now_override = 1'b0;
    return_stall = 1'b0;
    hold_delay = 0;
    flushing = 1'b0;
    flush_seen = 1'b0;
    request_allowed = 1'b0;
    flush_edge = 0;
    done_edge = -1;
    last_return_edge = -1;
    faults = 0;
    flushes = 0;
    for (int s = 0; s < 64; s++) begin
      set_count[s] = 0;
      way_used[s] = '0;
    end
    next_insert = 1'b0;
    next_lookup = 1'b0;
    next_commit = 1'b0;
    next_release = 1'b0;
    next_inject = 1'b0;
    next_flush = 1'b0;
    next_insert_key = '0;
    next_insert_set = '0;
    next_insert_desc = '0;
    next_lookup_key = '0;
    next_lookup_set = '0;
    next_commit_set = '0;
    next_commit_way = '0;
    next_release_set = '0;
    next_release_way = '0;
    next_inject_set = '0;
    next_inject_way = '0;
    next_inject_mask = '0;
    rsp_return_ready = 1'b1;
    rst_n = 1'b0;
    req_lookup_valid = 1'b0;
    req_insert_valid = 1'b0;
    req_commit_valid = 1'b0;
    req_release_valid = 1'b0;
    req_inject_valid = 1'b0;
    req_flush_valid = 1'b0;
    req_now_seq = '0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (test == "all" || test == "basic") begin
      test_basic();
    end
    if (test == "all" || test == "same_key") begin
      test_same_key();
    end
    if (test == "all" || test == "cancel") begin
      test_cancel();
    end
    if (test == "all" || test == "commit_insert") begin
      test_commit_insert();
    end
    if (test == "all" || test == "throughput") begin
      test_throughput();
    end
    if (test == "all" || test == "two_sets") begin
      test_two_sets(2);
      test_two_sets(1);
    end
    if (test == "all" || test == "random") begin
      test_random(3000);
    end
    if (test == "all" || test == "ecc") begin
      test_ecc();
    end
    if (test == "all" || test == "aging") begin
      test_aging();
    end
    if (test == "all" || test == "flush_pending") begin
      test_flush_pending();
    end
    if (test == "all" || test == "flush_full") begin
      test_flush_full();
    end
    if (test == "all" || test == "reset") begin
      test_reset();
    end
    if (test == "all" || test == "pin") begin
      test_pin();
    end
    if (test == "all" || test == "race") begin
      test_race();
    end
    if (test == "all" || test == "key_errors") begin
      test_key_errors();
    end
    if (test == "all" || test == "seq_errors") begin
      test_seq_errors();
    end
    if (test == "all" || test == "word_errors") begin
      test_word_errors();
    end
    if (test == "all" || test == "ecc_pair") begin
      test_ecc_pair();
    end
    if (test == "all" || test == "reset_outputs") begin
      test_reset_outputs();
    end
    if (test == "all" || test == "age_borrow") begin
      test_age_borrow();
    end
    if (test == "all" || test == "key_pairs") begin
      test_key_pairs();
    end
    if (test == "all" || test == "invalidate") begin
      test_invalidate();
    end
    if (test == "all" || test == "inject_conflict") begin
      test_inject_conflict();
    end
    if (test == "all" || test == "status") begin
      test_status();
    end
    idle(20);
    $display("bank unit: %0d lookups, %0d hits, %0d inserts, %0d commits, %0d releases, %0d corrected, %0d faults, %0d flushes, %0d returned, %0d errors",
             lookups, hits, inserts, commits, releases, corrected, faults, flushes, returned, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
