class tme_tb_test;

  virtual tme_tb_if vif;
  tme_ref_model     model;
  tme_scoreboard    sb;
  tme_apb_driver    apb;
  tme_stream        post_q;
  tme_stream        header_q;
  tme_stream        payload_q;
  tme_sink_control  cpl_sink;
  tme_sink_control  unx_sink;
  tme_sink_control  hwr_sink;
  real              period_ns;
  int unsigned      next_msg_id;
  int unsigned      next_cookie;

  // random traffic over a small key space so that headers meet postings often
  int unsigned      traffic_wildcard_percent;
  int unsigned      traffic_zero_percent;
  int unsigned      traffic_max_length;
  int unsigned      traffic_contexts;
  int unsigned      traffic_queue;

  // the postings that the last reset pulse presented
  logic [71:0]      pulse_keys[$];
  logic [31:0]      pulse_cookies[$];

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_OVF_CLEAR = 12'h008;
  localparam logic [11:0] REG_RETURNED = 12'h00c;
  localparam logic [11:0] REG_RING_BASE_LO = 12'h010;
  localparam logic [11:0] REG_RING_BASE_HI = 12'h014;
  localparam logic [11:0] REG_RING_CTRL = 12'h018;
  localparam logic [11:0] REG_RING_RDPTR = 12'h01c;
  localparam logic [11:0] REG_RING_WRPTR = 12'h020;
  localparam logic [11:0] REG_CNT_HEADERS = 12'h030;
  localparam logic [11:0] REG_CNT_MATCHED = 12'h034;
  localparam logic [11:0] REG_CNT_UNEXPECTED = 12'h038;
  localparam logic [11:0] REG_CNT_POSTINGS = 12'h03c;
  localparam logic [11:0] REG_CNT_ECC_CORR = 12'h040;
  localparam logic [11:0] REG_CNT_ECC_UNCORR = 12'h044;
  localparam logic [11:0] REG_CNT_DISCARD = 12'h048;
  localparam logic [11:0] REG_INJ_TARGET = 12'h050;
  localparam logic [11:0] REG_INJ_BIT_A = 12'h054;
  localparam logic [11:0] REG_INJ_BIT_B = 12'h058;
  localparam logic [11:0] REG_INJ_GO = 12'h05c;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h060;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h064;

  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 200.0;

  function new(virtual tme_tb_if vif, tme_scoreboard sb, real period_ns);
    this.vif = vif;
    this.sb = sb;
    this.model = sb.model;
    this.period_ns = period_ns;
    apb = new(vif);
    post_q = new();
    header_q = new();
    payload_q = new();
    cpl_sink = new();
    unx_sink = new();
    hwr_sink = new();
    post_q.count_mode = COUNT_HOST;
    post_q.sb = sb;
    next_msg_id = 1;
    next_cookie = 1;
    traffic_wildcard_percent = 30;
    traffic_zero_percent = 10;
    traffic_max_length = 300;
    traffic_contexts = 4;
    traffic_queue = 4;
  endfunction

  task run(string test_name);
    power_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "burst": test_burst();
      "ordering": test_ordering();
      "overflow": test_overflow();
      "ecc": begin
        test_ecc();
        test_near_key();
        test_correction_sweep();
        test_wildcard_injection();
        test_key_errors();
        test_write_backs();
        test_corrector_place(3, 0, 114);
        test_buffer_places(1);
      end
      "payload": test_payload();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "resets": begin
        test_reset_core();
        test_reset_apb();
      end
      "reset_both": test_reset_both();
      "random": test_random();
      "count_commit": test_count_commit();
      "count_two_ways": test_count_two_ways();
      "count_queue_full": test_count_queue_full();
      "count_scrub": test_count_scrub();
      "count_flush_reset": test_count_flush_reset();
      "count_wildcard": test_count_wildcard();
      "count_wildcard_waiting": test_count_wildcard_waiting();
      "wildcard_rotation": test_wildcard_rotation();
      "wildcard_drain": wildcard_drain_flush();
      "wildcard_free_cycles": wildcard_free_cycles();
      "counts": test_counts();
      default: sb.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

    task step(int unsigned cycles);
      repeat (cycles) begin
        @(negedge vif.clk);
      end
    endtask

    task apb_step(int unsigned cycles);
      repeat (cycles) begin
        @(negedge vif.pclk);
      end
    endtask

    // apb
    // now: the setup phase follows the previous access at once
    task apb_write(logic [11:0] address, logic [31:0] data, bit now = 1'b0);
      logic [31:0] read_data;
      bit ok;
      bit slverr;
      apb.access(1'b1, address, data, read_data, ok, slverr, now);
      if (!ok || slverr) begin
        sb.error($sformatf("apb write to %03h: ok %0d slverr %0d", address, ok, slverr));
      end
    endtask

    task apb_read(logic [11:0] address, output logic [31:0] data);
      bit ok;
      bit slverr;
      apb.access(1'b0, address, 32'd0, data, ok, slverr);
      if (!ok || slverr) begin
        sb.error($sformatf("apb read of %03h: ok %0d slverr %0d", address, ok, slverr));
      end
    endtask

    task apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
      logic [31:0] data;
      apb_read(address, data);
      if ((data & mask) != (expected & mask)) begin
        sb.error($sformatf("%s reads %08h, expected %08h (mask %08h)", name, data, expected, mask));
      end
    endtask

    // the status bundle crosses continuously; this waits long enough for a fresh one
    task status_settle();
      apb_step(10);
    endtask

    // configuration reaches the core copy through the handshake
    task config_settle();
      apb_step(10);
      step(8);
    endtask

    task ring_program(bit enable, logic [63:0] base, int size_log2, logic [31:0] rdptr);
      apb_write(REG_RING_BASE_LO, base[31:0]);
      apb_write(REG_RING_BASE_HI, base[63:32]);
      apb_write(REG_RING_RDPTR, rdptr);
      apb_write(REG_RING_CTRL, {19'd0, 5'(size_log2), 7'd0, enable});
      model.apb_config.enable = enable;
      model.apb_config.base = {base[63:6], 6'd0};
      model.apb_config.size_log2 = 5'(size_log2);
      model.apb_config.rdptr = rdptr;
    endtask

    // only while nothing is in flight
    task ring_setup(bit enable, logic [63:0] base, int size_log2, logic [31:0] rdptr);
      ring_program(enable, base, size_log2, rdptr);
      config_settle();
      model.core_config = model.apb_config;
    endtask

    task ring_read_pointer(logic [31:0] rdptr);
      apb_write(REG_RING_RDPTR, rdptr);
      model.apb_config.rdptr = rdptr;
      config_settle();
      model.core_config = model.apb_config;
    endtask

    task wait_ready(int unsigned limit, string what);
      int unsigned waited;
      waited = 0;
      while (!(seen_post_ready && seen_hdr_ready && seen_pay_ready)) begin
        step(1);
        waited++;
        if (waited > limit) begin
          sb.error($sformatf("readies not back %0d cycles after %s", limit, what));
          return;
        end
      end
    endtask

    // both resets fall shortly after time 0, so that the design sees an edge from whatever state it starts in,
    // and are held for the specification's minimum length
    task power_up();
      #(0.3ns);
      drive_rst_n = 1'b0;
      drive_presetn = 1'b0;
      -> drive_change;
      #(RESET_MIN_NS * 1ns);
      #(0.07ns);
      drive_presetn = 1'b1;
      -> drive_change;
      drive_rst_n = 1'b1;
      -> drive_change;
      wait_ready(2000, "power-up reset");
      ring_setup(1'b1, 64'h0000_0080_0000_0000, 16, 32'd0);
    endtask

    // stimulus
    function logic [31:0] new_cookie();
      logic [31:0] cookie;
      cookie = next_cookie * 32'h9e3779b1;
      next_cookie++;
      if (cookie == 0) begin
        cookie = 32'hffff_ffff;
      end
      return cookie;
    endfunction

    function logic [63:0] buffer_address(int unsigned offset);
      logic [63:0] address;
      address = {8'h00, 24'(random_word()), 26'(random_word()), 6'd0};
      return address + 64'(offset);
    endfunction

    // the unexpected count is stamped when the posting is presented, unless the posting stream takes it as pushed
    function logic [31:0] post_push(logic [71:0] key, bit src_any, bit tag_any,
                                              logic [63:0] address, logic [31:0] buffer_length,
                                              logic [15:0] count = 16'd0);
      logic [31:0] cookie;
      int unit;
      int set;
      cookie = new_cookie();
      model.posting_place(key, src_any, tag_any, unit, set);
      if (!sb.pending_posts.exists(unit * 64 + set)) begin
        sb.pending_posts[unit * 64 + set] = 0;
      end
      sb.pending_posts[unit * 64 + set]++;
      post_q.push(posting_word(key, src_any, tag_any, address, buffer_length, cookie, count));
      return cookie;
    endfunction

    // keys drawn from the seed, and keys of a given bank set
    function logic [71:0] random_key(logic [15:0] context_base);
      return make_key(context_base + 16'(random_range(0, 255)), 24'(random_word()), random_word());
    endfunction

    function logic [71:0] key_in_set(logic [15:0] context_id, int bank, int set);
      logic [71:0] key;
      logic [31:0] tag;
      tag = random_word();
      key = make_key(context_id, 24'h1, tag);
      while (key_bank(key) != bank || key_set(key) != set) begin
        tag++;
        key = make_key(context_id, 24'h1, tag);
      end
      return key;
    endfunction

    // a header key that a posting with these wildcard bits matches only through them
    function logic [71:0] wildcard_peer(logic [71:0] key, bit src_any, bit tag_any);
      return make_key(key[71:56], src_any ? ~key[55:32] : key[55:32], tag_any ? ~key[31:0] : key[31:0]);
    endfunction

    // two distinct codeword bits, for an uncorrectable error
    task random_bit_pair(output int bit_a, output int bit_b);
      bit_a = random_range(0, 127);
      bit_b = random_range(0, 126);
      if (bit_b >= bit_a) begin
        bit_b++;
      end
    endtask

    // length_error 1: one flit more than the length gives, pay_last only on it;
    // 2: pay_last on the flit before the length's last, and no flit after it
    function int unsigned header_push(logic [71:0] key, int unsigned length, int length_error = 0);
      int unsigned msg_id;
      int unsigned flits;
      int unsigned sent;
      msg_id = next_msg_id;
      next_msg_id = (next_msg_id + 1) & 24'hffffff;
      if (next_msg_id == 0) begin
        next_msg_id = 1;
      end
      flits = flit_count(length);
      sent = flits;
      if (length_error == 1 && flits > 0) begin
        sent = flits + 1;
      end
      if (length_error == 2 && flits > 1) begin
        sent = flits - 1;
      end
      if (sent != flits) begin
        model.length_error_ids[msg_id] = sent;
      end
      header_q.push(header_word(key, length, msg_id));
      for (int unsigned i = 0; i < sent; i++) begin
        payload_q.push({i == sent - 1, message_flit(msg_id, i)});
      end
      return msg_id;
    endfunction

    function bit sources_empty();
      return post_q.pending() == 0 && header_q.pending() == 0 && payload_q.pending() == 0;
    endfunction

    task hold_sources(bit hold);
      post_q.hold = hold;
      header_q.hold = hold;
      payload_q.hold = hold;
    endtask

    // every accepted transfer has come out and nothing is left to send
    task wait_idle(int unsigned limit, string what);
      int unsigned waited;
      waited = 0;
      while (!(sources_empty() && sb.idle() && !seen_hwr_valid && !seen_cpl_valid && !seen_unx_valid)) begin
        step(1);
        waited++;
        if (waited > limit) begin
          sb.error($sformatf("%s: not drained after %0d cycles: postings %0d headers %0d flits %0d queued, %0d notifications and %0d returns outstanding, %0d flushes without their status 6 completion",
                             what, limit, post_q.pending(), header_q.pending(), payload_q.pending(),
                             sb.notify_queue.size(), model.returns.size(), model.flush_count - sb.flush_ends));
          return;
        end
      end
      step(4);
    endtask

    // generator side of the set count: the posting is stored whatever the consume timing
    // in the overflow state every posting is returned, which random traffic may take (returned_ok)
    function bit posting_safe(logic [71:0] key, bit src_any, bit tag_any, bit returned_ok = 1'b0);
      int unit;
      int set;
      int low;
      int high;
      model.posting_place(key, src_any, tag_any, unit, set);
      model.count_bounds(unit, set, sb.cycle, low, high);
      if (sb.pending_posts.exists(unit * 64 + set)) begin
        high += sb.pending_posts[unit * 64 + set];
      end
      if (model.overflow) begin
        return returned_ok;
      end
      return high < model.capacity(unit);
    endfunction

    // the host's view of the status registers against the model
    task check_status(string where);
      logic [31:0] data;
      status_settle();
      apb_expect(REG_ID, 32'h544d4501, 32'hffff_ffff, {where, ": ID"});
      apb_expect(REG_CNT_HEADERS, model.count_headers, 32'hffff_ffff, {where, ": CNT_HEADERS"});
      apb_expect(REG_CNT_MATCHED, model.count_matched, 32'hffff_ffff, {where, ": CNT_MATCHED"});
      apb_expect(REG_CNT_UNEXPECTED, model.count_unexpected, 32'hffff_ffff, {where, ": CNT_UNEXPECTED"});
      apb_expect(REG_CNT_POSTINGS, model.count_postings, 32'hffff_ffff, {where, ": CNT_POSTINGS"});
      apb_expect(REG_RETURNED, model.returned_count, 32'h0000_ffff, {where, ": RETURNED"});
      apb_expect(REG_CNT_DISCARD, model.count_discard, 32'hffff_ffff, {where, ": CNT_DISCARD"});
      apb_expect(REG_CNT_ECC_UNCORR, model.count_ecc_uncorrected, 32'hffff_ffff, {where, ": CNT_ECC_UNCORR"});
      apb_expect(REG_RING_WRPTR, model.write_pointer, 32'hffff_ffff, {where, ": RING_WRPTR"});
      apb_read(REG_STATUS, data);
      if (!data[2]) begin
        sb.error($sformatf("%s: STATUS.cfg_valid is 0", where));
      end
      if (data[0] != model.overflow) begin
        sb.error($sformatf("%s: STATUS.overflow %0d, expected %0d", where, data[0], model.overflow));
      end
      if (data[1] != model.clear_refused) begin
        sb.error($sformatf("%s: STATUS.clear_refused %0d, expected %0d", where, data[1], model.clear_refused));
      end
      if (data[4]) begin
        sb.error($sformatf("%s: STATUS.flushing is 1 with nothing in flight", where));
      end
      if (data[3] != model.ring_full_seen) begin
        sb.error($sformatf("%s: STATUS.ring_full %0d, expected %0d", where, data[3], model.ring_full_seen));
      end
    endtask

    task finish_run();
      wait_idle(20000, "end of run");
      sb.final_check();
      $display("transfers: postings %0d headers %0d flits %0d notifications %0d host writes %0d in %0d cycles",
               sb.count_post, sb.count_header, sb.count_flit, sb.count_notify, sb.count_write, sb.cycle);
      if (sb.errors > 0) begin
        $display("%0d errors", sb.errors);
        $display("BENCH FAIL");
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

    // random traffic

    function logic [71:0] traffic_key();
      return make_key(16'h0100 + 16'(random_range(0, traffic_contexts - 1)),
                      24'(random_range(1, 4)), 32'(random_range(1, 6)));
    endfunction

    task traffic_post();
      logic [71:0] key;
      bit src_any;
      bit tag_any;
      int unsigned kind;
      int unsigned length;
      key = traffic_key();
      src_any = 1'b0;
      tag_any = 1'b0;
      if (random_range(0, 99) < traffic_wildcard_percent) begin
        kind = random_range(0, 2);
        src_any = (kind != 1);
        tag_any = (kind != 0);
      end
      if (!posting_safe(key, src_any, tag_any, 1'b1)) begin
        return;
      end
      length = random_range(0, traffic_max_length + 64);
      void'(post_push(key, src_any, tag_any, buffer_address(random_range(0, 1) ? 0 : random_range(0, 63)), length));
    endtask

    task traffic_header();
      logic [71:0] key;
      int unsigned length;
      key = traffic_key();
      if (random_range(0, 9) == 0) begin
        key = make_key(16'h0200 + 16'(random_range(0, 15)), 24'(random_word()), random_word());
      end
      if (random_range(0, 99) < traffic_zero_percent) begin
        length = 0;
      end else if (random_range(0, 3) == 0) begin
        length = random_range(1, 64);
      end else begin
        length = random_range(1, traffic_max_length);
      end
      void'(header_push(key, length));
    endtask

    task random_traffic(int unsigned cycles, int unsigned post_percent, int unsigned header_percent);
      repeat (cycles) begin
        step(1);
        if (!vif.rst_n || !vif.presetn) begin
          continue;
        end
        if (post_q.pending() < traffic_queue && random_range(0, 99) < post_percent) begin
          traffic_post();
        end
        if (header_q.pending() < traffic_queue && payload_q.pending() < 4 * traffic_queue &&
            random_range(0, 99) < header_percent) begin
          traffic_header();
        end
      end
    endtask

    // expected outcome of a directed case, written from the rules rather than taken from the model
    task expect_outcome(int unsigned msg_id, logic [31:0] cookie, string name);
      if (!sb.predicted.exists(msg_id)) begin
        sb.error($sformatf("%s: message %0d was never accepted", name, msg_id));
      end else if (sb.predicted[msg_id] != cookie) begin
        sb.error($sformatf("%s: model gives cookie %08h to message %0d, the rules give %08h",
                           name, sb.predicted[msg_id], msg_id, cookie));
        model.dump();
      end
    endtask

    // releases the held posting and header sources at the given cycles
    // deferred: the posting follows an unexpected header of its key, which the fastest host counts first
    task launch(int unsigned post_at, int unsigned header_at, string name, bit deferred = 1'b0);
      longint start;
      int unsigned last;
      last = (post_at > header_at) ? post_at : header_at;
      sb.post_cycles.delete();
      sb.header_cycles.delete();
      sb.record_accepts = 1'b1;
      payload_q.hold = 1'b0;
      for (int unsigned t = 0; t <= last; t++) begin
        if (t == post_at) begin
          post_q.hold = 1'b0;
        end
        if (t == header_at) begin
          header_q.hold = 1'b0;
        end
        step(1);
      end
      wait_idle(2000, name);
      sb.record_accepts = 1'b0;
      if (sb.post_cycles.size() == 0 || sb.header_cycles.size() == 0) begin
        sb.error($sformatf("%s not exercised: nothing accepted", name));
      end else if (deferred) begin
        if (sb.post_cycles[0] - sb.header_cycles[0] <= VERDICT_CYCLES) begin
          sb.error($sformatf("%s: the posting was accepted %0d cycles after the unexpected header of its key, before the host could count it",
                             name, sb.post_cycles[0] - sb.header_cycles[0]));
        end
      end else if (sb.header_cycles[0] - sb.post_cycles[0] != longint'(header_at) - longint'(post_at)) begin
        sb.error($sformatf("%s not exercised: first posting accepted in cycle %0d, first header in cycle %0d",
                           name, sb.post_cycles[0], sb.header_cycles[0]));
      end
    endtask

    // waits until the posting (header 0) or header (1) counter reaches target
    task wait_accepted(bit header, longint target, string name);
      int unsigned waited;
      waited = 0;
      while ((header ? sb.count_header : sb.count_post) < target) begin
        step(1);
        waited++;
        if (waited > 1000) begin
          sb.error($sformatf("%s: not accepted after 1000 cycles", name));
          return;
        end
      end
    endtask

    // releases the held headers and checks that they were accepted in consecutive cycles
    task launch_headers(int unsigned count, string name);
      sb.header_cycles.delete();
      sb.record_accepts = 1'b1;
      hold_sources(1'b0);
      wait_idle(2000, name);
      sb.record_accepts = 1'b0;
      if (sb.header_cycles.size() != count) begin
        sb.error($sformatf("%s not exercised: %0d headers accepted, expected %0d", name, sb.header_cycles.size(), count));
        return;
      end
      for (int i = 1; i < count; i++) begin
        if (sb.header_cycles[i] != sb.header_cycles[i - 1] + 1) begin
          sb.error($sformatf("%s not exercised: header %0d accepted in cycle %0d, header %0d in cycle %0d",
                             name, i - 1, sb.header_cycles[i - 1], i, sb.header_cycles[i]));
        end
      end
    endtask

    task inject(int unit, int set, int way, int bit_a, int bit_b);
      apb_write(REG_INJ_TARGET, 32'(unit) | (32'(set) << 8) | (32'(way) << 16));
      apb_write(REG_INJ_BIT_A, 32'(bit_a) | 32'h100);
      apb_write(REG_INJ_BIT_B, (bit_b >= 0) ? (32'(bit_b) | 32'h100) : 32'd0);
      apb_write(REG_INJ_GO, 32'd1);
    endtask

    // flushing: the test holds a flush in progress while the clear reaches the core
    task overflow_clear(int unsigned count, bit expect_accept, string name, bit flushing = 1'b0);
      logic [31:0] status;
      apb_write(REG_OVF_CLEAR, count);
      config_settle();
      if (model.overflow_clear(count, flushing) != expect_accept) begin
        sb.error($sformatf("%s: model %s the clear, the rules %s it", name,
                           expect_accept ? "refuses" : "accepts", expect_accept ? "accept" : "refuse"));
      end
      status_settle();
      apb_read(REG_STATUS, status);
      if (expect_accept && status[0]) begin
        sb.error($sformatf("%s: OVF_CLEAR with the engine's count left STATUS.overflow set", name));
      end
      if (!expect_accept && !status[1]) begin
        sb.error($sformatf("%s: refused OVF_CLEAR did not set STATUS.clear_refused", name));
      end
      if (!expect_accept && !status[0]) begin
        sb.error($sformatf("%s: refused OVF_CLEAR left STATUS.overflow 0", name));
      end
      if (expect_accept && status[1]) begin
        sb.error($sformatf("%s: accepted OVF_CLEAR left STATUS.clear_refused set", name));
      end
    endtask

    // the overflow state after a flush, read over APB: flushing gives STATUS.flushing
    task expect_flush_status(bit flushing, string name);
      logic [31:0] status;
      status_settle();
      apb_read(REG_STATUS, status);
      if (!status[0]) begin
        sb.error($sformatf("%s: STATUS.overflow is 0 after a flush point", name));
      end
      if (status[4] != flushing) begin
        sb.error($sformatf("%s: STATUS.flushing %0d, expected %0d", name, status[4], flushing));
      end
    endtask

    // a flush ends once every unit has visited all its sets, which can be later than its last return
    task wait_flush_end(string name);
      logic [31:0] status;
      int unsigned reads;
      status = 32'h10;
      for (reads = 0; reads < 40 && status[4]; reads++) begin
        status_settle();
        apb_read(REG_STATUS, status);
      end
      if (status[4]) begin
        sb.error($sformatf("%s: STATUS.flushing still 1 after %0d reads", name, reads));
      end
    endtask

    // rule-side checks of one header and one posting
    task expect_flush_mark(int unsigned msg_id, bit flush_mark, string name);
      if (!sb.flush_marks.exists(msg_id)) begin
        sb.error($sformatf("%s: message %0d was never accepted", name, msg_id));
      end else if (sb.flush_marks[msg_id] != flush_mark) begin
        sb.error($sformatf("%s: model gives message %0d flush bit %0d, the rules give %0d", name, msg_id,
                           sb.flush_marks[msg_id], flush_mark));
      end
    endtask

    // seq is the posting's own sequence number, which a return with status 5 carries as 0
    task expect_returned(logic [31:0] cookie, longint unsigned seq, logic [3:0] status, string name);
      bit found;
      found = 1'b0;
      foreach (sb.received[i]) begin
        if (sb.received[i].cookie == cookie) begin
          found = 1'b1;
          if (sb.received[i].seq != seq || sb.received[i].return_status != status) begin
            sb.error($sformatf("%s: posting %08h returned as seq %0d status %0d, the rules give seq %0d status %0d", name,
                               cookie, sb.received[i].seq, sb.received[i].return_status, seq, status));
          end
        end
      end
      if (!found) begin
        sb.error($sformatf("%s: posting %08h (seq %0d) was not returned", name, cookie, seq));
      end
    endtask

    // headers keep hdr_ready low while a flush is held open
    task expect_headers_held(int unsigned cycles, string name);
      int unsigned offered;
      bit taken;
      offered = 0;
      taken = 1'b0;
      for (int unsigned i = 0; i < cycles && !taken; i++) begin
        step(1);
        if (vif.hdr_valid) begin
          offered++;
          taken = seen_hdr_ready;
        end
      end
      if (taken) begin
        sb.error($sformatf("%s: hdr_ready 1 during a flush", name));
      end
      if (offered == 0) begin
        sb.error($sformatf("%s not exercised: no header was presented during the flush", name));
      end
    endtask

    task irq_expect(int cause, string name);
      logic [31:0] data;
      status_settle();
      apb_read(REG_IRQ_STATUS, data);
      if (!data[cause]) begin
        sb.error($sformatf("%s: IRQ_STATUS bit %0d not set (%08h)", name, cause, data));
      end
      if (!seen_apb_irq) begin
        sb.error($sformatf("%s: apb_irq low with IRQ_STATUS %08h enabled", name, data));
      end
      apb_write(REG_IRQ_STATUS, 32'(1) << cause);
      apb_read(REG_IRQ_STATUS, data);
      if (data[cause]) begin
        sb.error($sformatf("%s: IRQ_STATUS bit %0d not cleared by writing 1", name, cause));
      end
    endtask

    // sustained traffic; match is a header lookup completed (matched or unexpected), counted as the
    // completions of matched messages plus the unexpected notifications transferred in the window.
    // Every header matches, so that no posting follows an unexpected header and each carries the host's
    // own count: three headers in four take postings stored beforehand, at most seven a set, and the
    // fourth takes the posting made 64 cycles before it.
    task test_workload();
      int unsigned headers;
      int unsigned head_start;
      int unsigned stored_needed;
      int unsigned next_stored;
      int set_count[256];
      int index;
      longint window;
      longint start;
      longint notify_start;
      longint flit_start;
      longint post_start;
      real start_ns;
      logic [71:0] stored_keys[$];
      logic [71:0] keys[$];
      logic [71:0] key;
      headers = 2000;
      void'($value$plusargs("headers=%d", headers));
      window = 1000;
      head_start = 16;
      stored_needed = headers - (headers / 4 - head_start);
      foreach (set_count[i]) begin
        set_count[i] = 0;
      end
      while (stored_keys.size() < stored_needed) begin
        key = make_key(16'(random_range(0, 16'h7fff)), 24'(random_word()), random_word());
        index = key_bank(key) * 64 + key_set(key);
        if (set_count[index] < BANK_WAYS - 1) begin
          set_count[index]++;
          stored_keys.push_back(key);
        end
      end
      while (keys.size() < headers / 4) begin
        key = make_key(16'(random_range(0, 16'h7fff)), 24'(random_word()), random_word());
        index = key_bank(key) * 64 + key_set(key);
        if (set_count[index] < BANK_WAYS) begin
          set_count[index]++;
          keys.push_back(key);
        end
      end
      foreach (stored_keys[i]) begin
        void'(post_push(stored_keys[i], 1'b0, 1'b0, buffer_address(0), 64));
      end
      wait_idle(20000, "workload postings stored beforehand");

      hold_sources(1'b1);
      post_q.gap = 4;
      foreach (keys[j]) begin
        void'(post_push(keys[j], 1'b0, 1'b0, buffer_address(0), 64));
      end
      next_stored = 0;
      for (int unsigned i = 0; i < headers; i++) begin
        if (i % 4 == 0 && i / 4 >= head_start) begin
          void'(header_push(keys[i / 4 - head_start], 64));
        end else begin
          void'(header_push(stored_keys[next_stored], 64));
          next_stored++;
        end
      end
      hold_sources(1'b0);
      step(400);
      start = sb.cycle;
      start_ns = $realtime / 1ns;
      notify_start = sb.count_notify;
      flit_start = sb.count_flit;
      post_start = sb.count_post;
      step(int'(window));
      $display("FIGURE match_permille %0d", (sb.count_notify - notify_start) * 1000 / window);
      $display("FIGURE flit_permille %0d", (sb.count_flit - flit_start) * 1000 / window);
      $display("FIGURE post_permille %0d", (sb.count_post - post_start) * 1000 / window);
      $display("FIGURE window_start_ns %0d", longint'(start_ns));
      $display("FIGURE window_end_ns %0d", longint'($realtime / 1ns));

      // one match and one flit per cycle and a posting every fourth, within a few transfers of the window
      if ((sb.count_notify - notify_start) * 1000 / window < 995 || (sb.count_flit - flit_start) * 1000 / window < 995 ||
          (sb.count_post - post_start) * 1000 / window < 245) begin
        sb.error($sformatf("workload: %0d matches, %0d flits and %0d postings in %0d cycles, below the sustained rates",
                           sb.count_notify - notify_start, sb.count_flit - flit_start, sb.count_post - post_start, window));
      end
      wait_idle(20000, "workload");
      post_q.gap = 1;
      if (model.count_unexpected != 0 || model.returned_count != 0) begin
        sb.error($sformatf("workload: %0d headers unexpected and %0d postings returned, expected none",
                           model.count_unexpected, model.returned_count));
      end
      check_status("workload");
    endtask

    // header accept to the first host write of a matched message whose flit is already staged
    task measure_latency(logic [71:0] post_key, bit src_any, bit tag_any, logic [71:0] header_key,
                                   output longint latency);
      int unsigned msg_id;
      logic [31:0] cookie;
      cookie = post_push(post_key, src_any, tag_any, buffer_address(0), 64);
      wait_idle(1000, "latency posting");
      step(50);
      header_q.hold = 1'b1;
      msg_id = header_push(header_key, 64);
      for (int waited = 0; payload_q.pending() > 0; waited++) begin
        if (waited > 2000) begin
          sb.error("latency: the staged flit was never accepted");
          break;
        end
        step(1);
      end
      step(30);
      sb.hwr_first_armed = 1'b1;
      header_q.hold = 1'b0;
      wait_idle(1000, "latency");
      expect_outcome(msg_id, cookie, "latency");
      latency = sb.hwr_first_cycle - sb.last_header_cycle;
    endtask

    task test_latency();
      longint bank_latency;
      longint wildcard_latency;
      longint worst;
      measure_latency(make_key(16'h0042, 24'h000123, 32'h0000_0777), 1'b0, 1'b0,
                      make_key(16'h0042, 24'h000123, 32'h0000_0777), bank_latency);
      measure_latency(make_key(16'h0043, 24'h000000, 32'h0000_0888), 1'b1, 1'b0,
                      make_key(16'h0043, 24'h000005, 32'h0000_0888), wildcard_latency);
      worst = (bank_latency > wildcard_latency) ? bank_latency : wildcard_latency;
      $display("latency header accept to first host write: bank match %0d, wildcard match %0d cycles (DELIVERY_OUT %0d)",
               bank_latency, wildcard_latency, DELIVERY_OUT);
      $display("FIGURE latency_cycles %0d", worst - DELIVERY_OUT);
      if (worst - DELIVERY_OUT > 12) begin
        sb.error($sformatf("latency to the delivery partition's verdict register is %0d cycles, the specification's limit is 12",
                           worst - DELIVERY_OUT));
      end
    endtask

    // headers every cycle against postings every fourth cycle; returns lookups per 1000 cycles
    task burst_window(int unsigned headers, output longint rate);
      longint notify_start;
      hold_sources(1'b0);
      step(150);
      notify_start = sb.count_notify;
      step(500);
      rate = (sb.count_notify - notify_start) * 2;
      wait_idle(10000, "burst");
      post_q.gap = 1;
    endtask

    task test_burst();
      logic [71:0] key;
      int bank;
      logic [71:0] set_keys[3];
      logic [15:0] contexts[16];
      longint rate;
      int unsigned headers;
      headers = 800;

      // headers that leave as unexpected run beside the postings, which carry the engine's count
      post_q.count_mode = COUNT_STREAM;

      // one bank set: a posting on key K every fourth cycle and a header every cycle, every fourth one on K, 16
      // headers behind its posting, and the others on other keys of the set, so that no posting follows an
      // unexpected header of its key
      key = make_key(16'h0500, 24'h000007, 32'h0000_0042);
      for (int i = 0; i < 3; i++) begin
        set_keys[i] = key_in_set(16'h0501 + 16'(i), key_bank(key), key_set(key));
      end
      hold_sources(1'b1);
      post_q.gap = 4;
      for (int unsigned i = 0; i < headers / 4; i++) begin
        void'(post_push(key, 1'b0, 1'b0, buffer_address(0), 0));
      end
      for (int unsigned i = 0; i < headers + 16; i++) begin
        void'(header_push((i % 4 == 0 && i >= 16) ? key : set_keys[i % 3], 0));
      end
      burst_window(headers, rate);
      $display("RATE same_key_permille %0d", rate);

      // any-source postings every fourth cycle over eight contexts, headers every cycle, every fourth one on the tag
      // of the posting made 16 headers before it and the others on another tag of the same context
      for (int i = 0; i < 16; i++) begin
        contexts[i] = 16'h0600 + 16'(i * 16'h0411);
      end
      hold_sources(1'b1);
      post_q.gap = 4;
      for (int unsigned i = 0; i < headers / 4; i++) begin
        void'(post_push(make_key(contexts[i % 8], 24'h0, 32'h0000_0099), 1'b1, 1'b0, buffer_address(0), 0));
      end
      for (int unsigned i = 0; i < headers + 16; i++) begin
        if (i % 4 == 0 && i >= 16) begin
          void'(header_push(make_key(contexts[(i / 4 - 4) % 8], 24'(i % 5 + 1), 32'h0000_0099), 0));
        end else begin
          void'(header_push(make_key(contexts[(i / 4) % 8], 24'(i % 5 + 1), 32'h0000_0098), 0));
        end
      end
      burst_window(headers, rate);
      $display("RATE wildcard_spread_permille %0d", rate);

      // headers of one context read one wildcard set that holds a long-lived entry; wildcard postings
      // every fourth cycle go to sixteen other contexts and are matched sixty-four cycles later
      void'(post_push(make_key(16'h0701, 24'h0, 32'h0000_7777), 1'b1, 1'b0, buffer_address(0), 0));
      wait_idle(1000, "long-lived entry");
      hold_sources(1'b1);
      post_q.gap = 4;
      for (int unsigned i = 0; i < headers / 4; i++) begin
        void'(post_push(make_key(contexts[i % 16], 24'h0, 32'h0000_00aa), 1'b1, 1'b0, buffer_address(0), 0));
      end
      for (int unsigned i = 0; i < headers; i++) begin
        if (i % 4 == 0 && i / 4 >= 16) begin
          void'(header_push(make_key(contexts[(i / 4 - 16) % 16], 24'(i % 7 + 1), 32'h0000_00aa), 0));
        end else begin
          void'(header_push(make_key(16'h0701, 24'(i % 7 + 1), 32'(i % 64 + 1)), 0));
        end
      end
      burst_window(headers, rate);
      $display("RATE wildcard_context_permille %0d", rate);
      bank = random_range(0, 3);
      burst_two_sets(bank);
      burst_hot_sets();
      burst_wildcard_sets();
      wildcard_queue_full();
      returns_under_headers();
      for (int i = 1; i < 4; i++) begin
        burst_two_sets((bank + i) % 4);
      end
      wildcard_drain_flush();
      wildcard_written_neighbour();
      burst_wildcard_two_sets();
      test_wildcard_rotation();
      wildcard_free_cycles();
      for (int i = 0; i < 4; i++) begin
        burst_one_set_blocks(i);
      end
      check_status("burst");
    endtask

    // in the overflow state every posting is returned at admission, and its return needs a cycle without a header
    // verdict; with headers offered every cycle, header admission must stop while returns wait, so that postings
    // every fourth cycle go on
    task returns_under_headers();
      logic [71:0] key;
      int unsigned returns_before;
      longint post_start;
      longint rate;
      int unsigned window;
      window = 400;
      key = random_key(16'h0c80);
      for (int i = 0; i <= BANK_WAYS; i++) begin
        void'(post_push(key, 1'b0, 1'b0, buffer_address(0), 0));
      end
      wait_idle(2000, "returns under headers: set filled");
      if (!model.overflow) begin
        sb.error("returns under headers not exercised: the overflow state is not set");
      end
      returns_before = sb.returns_seen;
      hold_sources(1'b1);
      post_q.gap = 4;
      for (int i = 0; i < 150; i++) begin
        void'(post_push(random_key(16'h0d80), 1'b0, 1'b0, buffer_address(0), 0));
      end
      for (int i = 0; i < 600; i++) begin
        void'(header_push(random_key(16'h0e80), 0));
      end
      hold_sources(1'b0);
      step(20);
      post_start = sb.count_post;
      step(window);
      rate = (sb.count_post - post_start) * 1000 / window;
      $display("returns under headers: %0d postings per 1000 cycles", rate);
      if (rate < 125) begin
        sb.error($sformatf("returns under headers: %0d postings per 1000 cycles returned while headers are offered every cycle, expected 125 or more",
                           rate));
      end
      wait_idle(8000, "returns under headers");
      post_q.gap = 1;
      overflow_clear(sb.returns_seen, 1'b1, "returns under headers: OVF_CLEAR");
      sb.host_release();
      for (int i = 0; i < BANK_WAYS; i++) begin
        void'(header_push(key, 0));
      end
      wait_idle(2000, "returns under headers: set emptied");
    endtask

    // three wildcard sets hold a tag-wildcard posting of source 0x77 each, and headers of other sources rotate
    // over their contexts, so that every lookup reads the wildcard SRAM and no queued insert is written
    // meanwhile; wildcard postings to other sets fill the pending-insert queue and are matched afterwards
    task wildcard_queue_full();
      logic [31:0] stored_cookies[3];
      logic [31:0] queued_cookies[12];
      int unsigned stored_ids[3];
      int unsigned queued_ids[12];
      logic [15:0] contexts[$];
      int low;
      int high;
      for (int k = 0; k < 64 && contexts.size() < 15; k++) begin
        model.count_bounds(WILDCARD_UNIT, wildcard_set(16'h0d00 + 16'(k << 4)), sb.cycle, low, high);
        if (high == 0) begin
          contexts.push_back(16'h0d00 + 16'(k << 4));
        end
      end
      if (contexts.size() < 15) begin
        sb.error($sformatf("wildcard queue: only %0d empty wildcard sets", contexts.size()));
        return;
      end
      for (int s = 0; s < 3; s++) begin
        stored_cookies[s] = post_push(make_key(contexts[s], 24'h77, 32'h0), 1'b0, 1'b1, buffer_address(0), 0);
      end
      wait_idle(1000, "wildcard postings read by every lookup");
      hold_sources(1'b1);
      for (int i = 0; i < 12; i++) begin
        queued_cookies[i] = post_push(make_key(contexts[3 + i], 24'h0, 32'h0000_00bb), 1'b1, 1'b0, buffer_address(0), 0);
      end
      for (int i = 0; i < 150; i++) begin
        void'(header_push(make_key(contexts[i % 3], 24'(i % 5 + 1), 32'(i + 1)), 0));
      end
      header_q.hold = 1'b0;
      payload_q.hold = 1'b0;
      step(4);
      post_q.hold = 1'b0;
      wait_idle(4000, "wildcard postings behind lookups");
      for (int s = 0; s < 3; s++) begin
        stored_ids[s] = header_push(make_key(contexts[s], 24'h77, 32'h5), 0);
      end
      for (int i = 0; i < 12; i++) begin
        queued_ids[i] = header_push(make_key(contexts[3 + i], 24'h6, 32'h0000_00bb), 0);
      end
      wait_idle(4000, "wildcard postings behind lookups matched");
      for (int s = 0; s < 3; s++) begin
        expect_outcome(stored_ids[s], stored_cookies[s], "wildcard posting read by every lookup");
      end
      for (int i = 0; i < 12; i++) begin
        expect_outcome(queued_ids[i], queued_cookies[i], "wildcard posting queued behind lookups");
      end
    endtask

    // seven wildcard sets hold a tag-wildcard posting each, and headers of other sources rotate over them every
    // cycle, so that every lookup reads the wildcard SRAM; twelve wildcard postings to other empty sets follow, 16
    // cycles after the headers start in rounds 0 to 3 and 36, 44 and 52 cycles after in rounds 4 to 6, so that the
    // wildcard unit's lookup holds, which write one queued posting every fourth cycle, leave about six in the
    // insert queue when the headers end, and these drain one a cycle. A flush then starts and must end, which needs
    // every queue slot freed. A round takes 19 wildcard postings, so the tail of the queue moves by three slots,
    // and the seven rounds start their drains at seven different slots
    task wildcard_drain_flush();
      logic [15:0] contexts[$];
      logic [31:0] cookie;
      longint unsigned seq;
      int low;
      int high;
      int mode;
      string name;
      for (int k = 0; k < 64 && contexts.size() < 19; k++) begin
        model.count_bounds(WILDCARD_UNIT, wildcard_set(16'h0b00 + 16'(k << 4)), sb.cycle, low, high);
        if (high == 0) begin
          contexts.push_back(16'h0b00 + 16'(k << 4));
        end
      end
      if (contexts.size() < 19) begin
        sb.error($sformatf("wildcard drain: only %0d empty wildcard sets", contexts.size()));
        return;
      end
      mode = post_q.count_mode;
      for (int round = 0; round < 7; round++) begin
        name = $sformatf("wildcard drain, round %0d", round);
        for (int s = 0; s < 7; s++) begin
          void'(post_push(make_key(contexts[s], 24'h77, 32'h0), 1'b0, 1'b1, buffer_address(0), 0));
        end
        wait_idle(1000, {name, ": postings read by every lookup"});
        hold_sources(1'b1);
        for (int i = 0; i < 12; i++) begin
          void'(post_push(make_key(contexts[7 + i], 24'h0, 32'h0000_00cc), 1'b1, 1'b0, buffer_address(0), 0));
        end
        for (int i = 0; i < 60; i++) begin
          void'(header_push(make_key(contexts[i % 7], 24'(i % 5 + 1), 32'(i + 1)), 0));
        end
        header_q.hold = 1'b0;
        payload_q.hold = 1'b0;
        step(round < 4 ? 16 : 36 + 8 * (round - 4));
        post_q.hold = 1'b0;
        wait_idle(2000, {name, ": postings behind lookups"});

        // a posting whose count misses the unexpected headers starts a flush at once
        seq = model.sequence_number;
        post_q.count_mode = COUNT_FIXED;
        cookie = post_push(random_key(16'h0b80), 1'b0, 1'b0, buffer_address(0), 0, 16'(model.count_unexpected) ^ 16'h0100);
        wait_idle(2000, {name, ": flush"});
        post_q.count_mode = mode;
        wait_flush_end(name);
        expect_returned(cookie, seq, CPL_RETURN_OVERFLOW, {name, ": the posting itself is returned"});
        sb.check_flush(name, 0);
        expect_flush_status(1'b0, name);
        overflow_clear(sb.returns_seen, 1'b1, {name, ": OVF_CLEAR after the flush"});
        sb.host_release();
      end
    endtask

    // postings 0 to 3 take way 0 of four sets, 4 to 7 way 1 of the same sets, and 8 a fifth set
    function logic [71:0] neighbour_key(logic [15:0] contexts[$], int index, logic [23:0] source);
      return make_key(contexts[index == 8 ? 6 : 2 + index % 4], source, 32'h0000_0e00 + 32'(index));
    endfunction

    // headers hit two wildcard postings in each of two sets but consume older bank postings, so the descriptor port
    // serves their reads while the two sets stay in the entry buffer and queued tag words are written. Wildcard
    // postings then take way 0 of two empty sets and way 1 behind them; a way-1 insert held back by lookup reads
    // finds its set evicted from the buffer and way 0 written but its slot not yet freed, and must keep that way.
    // A round queues thirteen wildcard postings, so the eight rounds start at eight different queue slots
    task wildcard_written_neighbour();
      logic [15:0] contexts[$];
      logic [71:0] bank_keys[$];
      logic [31:0] bank_cookies[$];
      int unsigned bank_ids[$];
      logic [31:0] neighbour_cookies[9];
      int unsigned neighbour_ids[9];
      logic [31:0] hot_cookies[4];
      int unsigned hot_ids[4];
      int order[9];
      int unsigned headers;
      int low;
      int high;
      string name;
      headers = 24;
      order = '{0, 1, 4, 5, 2, 3, 6, 7, 8};
      for (int k = 0; k < 64 && contexts.size() < 7; k++) begin
        model.count_bounds(WILDCARD_UNIT, wildcard_set(16'h0a00 + 16'(k << 4)), sb.cycle, low, high);
        if (high == 0) begin
          contexts.push_back(16'h0a00 + 16'(k << 4));
        end
      end
      if (contexts.size() < 7) begin
        sb.error($sformatf("written neighbour: only %0d empty wildcard sets", contexts.size()));
        return;
      end
      for (int round = 0; round < 8; round++) begin
        name = $sformatf("written neighbour, round %0d", round);
        bank_keys.delete();
        bank_cookies.delete();
        bank_ids.delete();

        // bank postings older than the wildcard postings that the same headers hit
        for (int unsigned i = 0; i < headers; i++) begin
          bank_keys.push_back(make_key(contexts[i % 2], 24'h000100 + 24'(i), 32'h0000_0f00 + 32'((i / 2) % 2)));
          bank_cookies.push_back(post_push(bank_keys[i], 1'b0, 1'b0, buffer_address(0), 0));
        end
        for (int i = 0; i < 4; i++) begin
          hot_cookies[i] = post_push(make_key(contexts[i % 2], 24'h0, 32'h0000_0f00 + 32'(i / 2)), 1'b1, 1'b0,
                                     buffer_address(0), 0);
        end
        wait_idle(2000, {name, ": postings stored"});

        hold_sources(1'b1);
        for (int unsigned i = 0; i < headers; i++) begin
          bank_ids.push_back(header_push(bank_keys[i], 0));
        end
        for (int j = 0; j < 9; j++) begin
          neighbour_cookies[order[j]] = post_push(neighbour_key(contexts, order[j], 24'h0), 1'b1, 1'b0,
                                                  buffer_address(0), 0);
        end
        header_q.hold = 1'b0;
        payload_q.hold = 1'b0;
        step(6);
        post_q.hold = 1'b0;
        wait_idle(2000, {name, ": headers"});

        for (int i = 0; i < 9; i++) begin
          neighbour_ids[i] = header_push(neighbour_key(contexts, i, 24'h000005), 0);
        end
        for (int i = 0; i < 4; i++) begin
          hot_ids[i] = header_push(make_key(contexts[i % 2], 24'h000006, 32'h0000_0f00 + 32'(i / 2)), 0);
        end
        wait_idle(2000, {name, ": postings matched"});
        for (int unsigned i = 0; i < headers; i++) begin
          expect_outcome(bank_ids[i], bank_cookies[i], {name, ": bank posting older than the wildcard hit"});
        end
        for (int i = 0; i < 9; i++) begin
          expect_outcome(neighbour_ids[i], neighbour_cookies[i], {name, ": wildcard posting beside a written way"});
        end
        for (int i = 0; i < 4; i++) begin
          expect_outcome(hot_ids[i], hot_cookies[i], {name, ": wildcard posting hit by every header"});
        end
      end
    endtask

    // two wildcard sets hold a tag-wildcard posting of source 0x77 each, and headers of other sources alternate
    // over their contexts every cycle, so that both sets stay in the entry buffer and lookups read the SRAM only
    // after an insert has taken a buffer entry; wildcard postings to other empty sets arrive every fourth cycle.
    // A posting stamped with the unexpected count is presented only while post_ready is 1, so a stall is counted
    // while postings wait
    task burst_wildcard_two_sets();
      logic [31:0] stored_cookies[2];
      int unsigned stored_ids[2];
      logic [31:0] post_cookies[$];
      int unsigned post_ids[$];
      logic [15:0] contexts[$];
      int low;
      int high;
      int unsigned postings;
      int unsigned headers;
      int unsigned window;
      int unsigned stall;
      int unsigned longest;
      longint post_start;
      longint rate;
      headers = 400;
      window = 300;
      for (int k = 0; k < 64; k++) begin
        model.count_bounds(WILDCARD_UNIT, wildcard_set(16'h0900 + 16'(k << 4)), sb.cycle, low, high);
        if (high == 0) begin
          contexts.push_back(16'h0900 + 16'(k << 4));
        end
      end
      postings = 2 * (contexts.size() - 2);
      if (postings < 80) begin
        sb.error($sformatf("wildcard two sets: only %0d empty wildcard sets", contexts.size()));
        return;
      end
      for (int s = 0; s < 2; s++) begin
        stored_cookies[s] = post_push(make_key(contexts[s], 24'h77, 32'h0), 1'b0, 1'b1, buffer_address(0), 0);
      end
      wait_idle(1000, "wildcard two sets: postings stored");
      hold_sources(1'b1);
      post_q.gap = 4;
      for (int unsigned i = 0; i < postings; i++) begin
        post_cookies.push_back(post_push(make_key(contexts[2 + i % (contexts.size() - 2)], 24'h0, 32'h0000_00ab),
                                         1'b1, 1'b0, buffer_address(0), 0));
      end
      for (int unsigned i = 0; i < headers; i++) begin
        void'(header_push(make_key(contexts[i % 2], 24'(i % 5 + 1), 32'(i % 64 + 1)), 0));
      end
      hold_sources(1'b0);
      step(20);
      post_start = sb.count_post;
      stall = 0;
      longest = 0;
      repeat (window) begin
        step(1);
        if (post_q.pending() > 0 && !seen_post_ready) begin
          stall++;
          if (stall > longest) begin
            longest = stall;
          end
        end else begin
          stall = 0;
        end
      end
      rate = (sb.count_post - post_start) * 1000 / window;
      $display("RATE wildcard_two_set_post_permille %0d", rate);
      $display("wildcard two sets: longest post_ready stall %0d cycles", longest);
      if (rate < 245) begin
        sb.error($sformatf("wildcard two sets: %0d postings per 1000 cycles while headers alternate over two wildcard sets that hold postings, expected 245 or more", rate));
      end
      if (longest > 3) begin
        sb.error($sformatf("wildcard two sets: post_ready was 0 for %0d cycles while postings waited", longest));
      end
      wait_idle(4000, "wildcard two sets: headers");
      post_q.gap = 1;

      for (int s = 0; s < 2; s++) begin
        stored_ids[s] = header_push(make_key(contexts[s], 24'h77, 32'h5), 0);
      end
      for (int unsigned i = 0; i < postings; i++) begin
        post_ids.push_back(header_push(make_key(contexts[2 + i % (contexts.size() - 2)], 24'h5, 32'h0000_00ab), 0));
      end
      wait_idle(4000, "wildcard two sets: postings matched");
      for (int s = 0; s < 2; s++) begin
        expect_outcome(stored_ids[s], stored_cookies[s], "wildcard two sets: posting read by the headers");
      end
      for (int unsigned i = 0; i < postings; i++) begin
        expect_outcome(post_ids[i], post_cookies[i], "wildcard two sets: posting stored");
      end
    endtask

    // headers rotate every cycle over three wildcard sets that hold no posting while wildcard postings
    // to other empty sets arrive every fourth cycle, two to a set; contexts 0x0c00 + 16k fold to set k ^ 3
    task burst_wildcard_sets();
      logic [31:0] post_cookies[$];
      int unsigned post_ids[$];
      logic [15:0] contexts[$];
      int low;
      int high;
      int unsigned postings;
      int unsigned headers;
      int unsigned window;
      int unsigned stall;
      int unsigned longest;
      longint post_start;
      longint rate;
      headers = 400;
      window = 300;
      for (int k = 0; k < 64; k++) begin
        model.count_bounds(WILDCARD_UNIT, wildcard_set(16'h0c00 + 16'(k << 4)), sb.cycle, low, high);
        if (high == 0) begin
          contexts.push_back(16'h0c00 + 16'(k << 4));
        end
      end
      postings = 2 * (contexts.size() - 3);
      if (postings < 80) begin
        sb.error($sformatf("wildcard sets: only %0d empty wildcard sets", contexts.size()));
      end
      hold_sources(1'b1);
      post_q.gap = 4;
      for (int unsigned i = 0; i < postings; i++) begin
        post_cookies.push_back(post_push(make_key(contexts[3 + i % (contexts.size() - 3)], 24'h0, 32'h0000_00aa), 1'b1, 1'b0,
                                         buffer_address(0), 0));
      end
      for (int unsigned i = 0; i < headers; i++) begin
        void'(header_push(make_key(contexts[i % 3], 24'(i % 5 + 1), 32'(i % 64 + 1)), 0));
      end
      hold_sources(1'b0);
      step(20);
      post_start = sb.count_post;
      stall = 0;
      longest = 0;
      repeat (window) begin
        step(1);
        if (vif.post_valid && !seen_post_ready) begin
          stall++;
          if (stall > longest) begin
            longest = stall;
          end
        end else begin
          stall = 0;
        end
      end
      rate = (sb.count_post - post_start) * 1000 / window;
      $display("RATE wildcard_three_set_post_permille %0d", rate);
      $display("wildcard sets: longest post_ready stall %0d cycles", longest);
      if (rate < 245) begin
        sb.error($sformatf("wildcard sets: %0d postings per 1000 cycles while headers rotate over three empty wildcard sets, expected 245 or more", rate));
      end
      if (longest > 3) begin
        sb.error($sformatf("wildcard sets: post_ready held a posting for %0d cycles", longest));
      end
      wait_idle(4000, "wildcard-set headers");
      post_q.gap = 1;

      // every posting was stored: headers take them oldest first
      for (int unsigned i = 0; i < postings; i++) begin
        post_ids.push_back(header_push(make_key(contexts[3 + i % (contexts.size() - 3)], 24'h5, 32'h0000_00aa), 0));
      end
      wait_idle(4000, "wildcard-set postings matched");
      for (int unsigned i = 0; i < postings; i++) begin
        expect_outcome(post_ids[i], post_cookies[i], "wildcard sets: posting stored");
      end
    endtask

    // n + 2 wildcard sets hold a tag-wildcard posting each, in way 0. A header of the first context, one of the
    // second, then one a cycle rotating over the other n contexts, 240 in all, each from another source so that
    // each misses and leaves as unexpected; from the first header, wildcard postings to empty sets arrive every
    // fourth cycle. Over more sets than the table buffers or has in flight, every header reads the memory; the
    // postings' writes must still get through at one every fourth cycle: 40 postings in the 160 cycles from the
    // 40th cycle after the first header. With beside set, each set that the postings go to already holds a
    // tag-wildcard posting of another source in way 0, so each posting of the stream needs a read and a write
    // of its word; the table's holds must free both, and the headers then take at least half of the cycles.
    // +rotation_sets=N runs one rotation alone, +rotation_beside=1 with postings beside stored entries
    task test_wildcard_rotation();
      int rotation;
      int beside;
      if ($value$plusargs("rotation_sets=%d", rotation)) begin
        beside = 0;
        void'($value$plusargs("rotation_beside=%d", beside));
        burst_wildcard_rotation(rotation, beside != 0);
      end else begin
        burst_wildcard_rotation(6);
        burst_wildcard_rotation(8);
        burst_wildcard_rotation(2, 1'b1);
        burst_wildcard_rotation(3, 1'b1);
        burst_wildcard_rotation(5, 1'b1);
        burst_wildcard_rotation(6, 1'b1);
        burst_wildcard_rotation(8, 1'b1);
      end
    endtask

    task burst_wildcard_rotation(int rotation, bit beside = 1'b0);
      logic [15:0] contexts[$];
      logic [31:0] stored_cookies[$];
      int unsigned stored_ids[$];
      logic [31:0] post_cookies[$];
      int unsigned post_ids[$];
      logic [31:0] neighbour_cookies[$];
      int unsigned neighbour_ids[$];
      int low;
      int high;
      int stored;
      int unsigned postings;
      int unsigned headers;
      int unsigned window;
      int unsigned stall;
      int unsigned longest;
      longint post_start;
      longint header_start;
      longint rate;
      string name;
      stored = 2 + rotation;
      headers = 240;
      window = 160;
      name = $sformatf("wildcard rotation over %0d sets%s", rotation, beside ? ", postings beside stored entries" : "");
      post_q.count_mode = COUNT_STREAM;
      wait_idle(2000, {name, ": start"});
      for (int k = 0; k < 64; k++) begin
        model.count_bounds(WILDCARD_UNIT, wildcard_set(16'h1100 + 16'(k << 4)), sb.cycle, low, high);
        if (high == 0) begin
          contexts.push_back(16'h1100 + 16'(k << 4));
        end
      end
      if (contexts.size() < stored + 50) begin
        sb.error($sformatf("%s: only %0d empty wildcard sets", name, contexts.size()));
        return;
      end
      postings = contexts.size() - stored;
      for (int s = 0; s < stored; s++) begin
        stored_cookies.push_back(post_push(make_key(contexts[s], 24'h000033, 32'h0), 1'b0, 1'b1, buffer_address(0), 0));
      end
      if (beside) begin
        for (int unsigned i = 0; i < postings; i++) begin
          neighbour_cookies.push_back(post_push(make_key(contexts[stored + i], 24'h000055, 32'h0), 1'b0, 1'b1,
                                                buffer_address(0), 0));
        end
      end
      wait_idle(2000, {name, ": postings stored"});
      step(100);

      hold_sources(1'b1);
      post_q.gap = 4;
      for (int unsigned i = 0; i < postings; i++) begin
        post_cookies.push_back(post_push(make_key(contexts[stored + i], 24'h000044, 32'h0), 1'b0, 1'b1,
                                         buffer_address(0), 0));
      end
      for (int unsigned i = 0; i < headers; i++) begin
        void'(header_push(make_key(contexts[i < 2 ? i : 2 + (i - 2) % rotation], 24'h000100 + 24'(i % 5),
                                   32'(i % 64 + 1)), 0));
      end
      post_start = sb.count_post;
      header_start = sb.count_header;
      hold_sources(1'b0);
      while (sb.count_header == header_start && sb.count_post == post_start) begin
        step(1);
      end
      step(39);
      post_start = sb.count_post;
      header_start = sb.count_header;
      stall = 0;
      longest = 0;
      repeat (window) begin
        step(1);
        if (post_q.pending() > 0 && !seen_post_ready) begin
          stall++;
          if (stall > longest) begin
            longest = stall;
          end
        end else begin
          stall = 0;
        end
      end
      rate = (sb.count_post - post_start) * 1000 / window;
      if (!beside) begin
        $display("RATE wildcard_rotation_%0d_post_permille %0d", rotation, rate);
      end
      $display("%s: %0d postings and %0d headers in %0d cycles from cycle 40 after the first header, longest post_ready stall %0d cycles",
               name, sb.count_post - post_start, sb.count_header - header_start, window, longest);
      if (sb.count_post - post_start < window / 4) begin
        sb.error($sformatf("%s: %0d postings in %0d cycles while headers rotate over wildcard sets that hold postings, expected %0d",
                           name, sb.count_post - post_start, window, window / 4));
      end
      if (beside) begin
        $display("RATE wildcard_rotation_beside_%0d_post_permille %0d", rotation, rate);
        $display("RATE wildcard_rotation_beside_%0d_header_permille %0d", rotation,
                 (sb.count_header - header_start) * 1000 / window);
        if (sb.count_header - header_start < window / 2) begin
          sb.error($sformatf("%s: %0d headers in %0d cycles, expected %0d or more", name, sb.count_header - header_start,
                             window, window / 2));
        end
      end
      wait_idle(4000, {name, ": headers"});
      post_q.gap = 1;

      // every posting was stored: the headers of their own sources take them
      for (int s = 0; s < stored; s++) begin
        stored_ids.push_back(header_push(make_key(contexts[s], 24'h000033, 32'h5), 0));
      end
      for (int unsigned i = 0; i < postings; i++) begin
        post_ids.push_back(header_push(make_key(contexts[stored + i], 24'h000044, 32'h5), 0));
      end
      foreach (neighbour_cookies[i]) begin
        neighbour_ids.push_back(header_push(make_key(contexts[stored + i], 24'h000055, 32'h5), 0));
      end
      wait_idle(4000, {name, ": postings matched"});
      foreach (stored_ids[s]) begin
        expect_outcome(stored_ids[s], stored_cookies[s], {name, ": stored posting"});
      end
      foreach (post_ids[i]) begin
        expect_outcome(post_ids[i], post_cookies[i], {name, ": posting of the stream"});
      end
      foreach (neighbour_ids[i]) begin
        expect_outcome(neighbour_ids[i], neighbour_cookies[i], {name, ": posting beside which the stream's went"});
      end
    endtask

    // four contexts hold a tag-wildcard posting each, in a wildcard set of its own, and three sets of each bank hold
    // four postings of those contexts from other sources. For 3000 cycles a header of length 64 and its flit are
    // offered every cycle and a posting, with a 64-byte buffer, every fourth cycle: at cycle j with j mod 16 = 4 a
    // tag-wildcard posting into one of sixteen empty wildcard sets in turn, a single word write, and otherwise a
    // bank posting into the twelve occupied bank sets in turn. At j mod 4 = 2 the header takes the oldest posting
    // offered 40 cycles or more before it; the others are of the four contexts, chosen at random, from other
    // sources and into empty bank sets, and miss. Every header's wildcard lookup is a likely hit in one of the four
    // sets, two of which the table buffers, so the table's writes find cycles that the lookups leave: the 1000
    // cycles from cycle 1000 must take 1000 headers, 1000 flits and 250 postings. Three rounds, each with its own
    // draw; +free_cycles_rounds=N sets their number
    task wildcard_free_cycles();
      int rounds;
      rounds = 3;
      void'($value$plusargs("free_cycles_rounds=%d", rounds));
      for (int round = 0; round < rounds; round++) begin
        wildcard_free_cycles_round(round);
      end
    endtask

    task wildcard_free_cycles_round(int round);
      logic [15:0] contexts[$];
      logic [15:0] others[$];
      logic [23:0] own_source;
      logic [31:0] own_cookies[$];
      int unsigned own_ids[$];
      int bank_sets[$];
      bit free_set[256];
      int free_sets[$];
      logic [71:0] stored_keys[$];
      logic [31:0] stored_cookies[$];
      int unsigned stored_ids[$];
      logic [71:0] stream_keys[$];
      logic [31:0] stream_cookies[$];
      int unsigned stream_ids[$];
      int unsigned expected_ids[$];
      logic [31:0] expected_cookies[$];
      int low;
      int high;
      int unsigned cycles;
      int unsigned window;
      int unsigned next_taken;
      int unsigned bank_turn;
      int pick;
      longint start;
      longint header_start;
      longint flit_start;
      longint post_start;
      longint headers;
      longint flits;
      longint posts;
      int flushes;
      string name;
      logic [71:0] key;
      cycles = 3000;
      window = 1000;
      own_source = 24'h000700;
      name = $sformatf("wildcard free cycles, round %0d", round);
      post_q.count_mode = COUNT_STREAM;
      wait_idle(4000, {name, ": start"});
      ring_read_pointer(model.write_pointer);

      // four contexts for the stored tag-wildcard postings and sixteen for the stream's, drawn from the contexts of
      // empty wildcard sets
      for (int k = 0; k < 64; k++) begin
        logic [15:0] context_id;
        context_id = 16'h2100 + 16'(k << 4);
        model.count_bounds(WILDCARD_UNIT, wildcard_set(context_id), sb.cycle, low, high);
        if (high == 0) begin
          others.push_back(context_id);
        end
      end
      if (others.size() < 20) begin
        sb.error($sformatf("%s: only %0d empty wildcard sets", name, others.size()));
        return;
      end
      while (contexts.size() < 20) begin
        pick = random_range(0, others.size() - 1);
        contexts.push_back(others[pick]);
        others.delete(pick);
      end
      others = contexts[4:19];
      contexts = contexts[0:3];

      // three empty sets of each bank for the stored postings; the other empty sets take the headers that miss
      for (int index = 0; index < 256; index++) begin
        model.count_bounds(index / 64, index % 64, sb.cycle, low, high);
        free_set[index] = high == 0;
      end
      for (int bank = 0; bank < 4; bank++) begin
        for (int n = 0; n < 3; n++) begin
          int set;
          set = random_range(0, 63);
          while (!free_set[bank * 64 + set]) begin
            set = (set + 1) % 64;
          end
          free_set[bank * 64 + set] = 1'b0;
          bank_sets.push_back(bank * 64 + set);
        end
      end
      foreach (free_set[index]) begin
        if (free_set[index]) begin
          free_sets.push_back(index);
        end
      end
      if (free_sets.size() < 100) begin
        sb.error($sformatf("%s: only %0d empty bank sets", name, free_sets.size()));
        return;
      end
      for (int c = 0; c < 4; c++) begin
        own_cookies.push_back(post_push(make_key(contexts[c], own_source + 24'(c), 32'h0), 1'b0, 1'b1, buffer_address(0), 64));
      end
      foreach (bank_sets[n]) begin
        for (int i = 0; i < 4; i++) begin
          key = key_in_set(contexts[(n + i) % 4], bank_sets[n] / 64, bank_sets[n] % 64);
          stored_keys.push_back(key);
          stored_cookies.push_back(post_push(key, 1'b0, 1'b0, buffer_address(0), 64));
        end
      end
      wait_idle(4000, {name, ": postings stored"});
      step(20);
      flushes = model.flush_count;

      // the streams, pushed ahead and released together
      hold_sources(1'b1);
      post_q.gap = 4;
      bank_turn = 0;
      for (int unsigned j = 0; j < cycles; j += 4) begin
        if (j % 16 == 4) begin
          key = make_key(others[(j / 16) % 16], 24'h000800 + 24'(j % 4096), 32'h0);
          stream_cookies.push_back(post_push(key, 1'b0, 1'b1, buffer_address(0), 64));
          key[31:0] = random_word();
        end else begin
          key = key_in_set(contexts[random_range(0, 3)], bank_sets[bank_turn % 12] / 64, bank_sets[bank_turn % 12] % 64);
          bank_turn++;
          stream_cookies.push_back(post_push(key, 1'b0, 1'b0, buffer_address(0), 64));
        end
        stream_keys.push_back(key);
      end
      next_taken = 0;
      for (int unsigned j = 0; j < cycles; j++) begin
        if (j % 4 == 2 && j >= 40 + 4 * next_taken) begin
          stream_ids.push_back(header_push(stream_keys[next_taken], 64));
          next_taken++;
        end else begin
          pick = random_range(0, 3);
          key = make_key(contexts[pick], 24'h000900 + 24'(random_range(0, 255)), random_word());
          while (!free_set[key_bank(key) * 64 + key_set(key)]) begin
            key[31:0] = key[31:0] + 32'd1;
          end
          void'(header_push(key, 64));
        end
      end
      start = sb.cycle;
      hold_sources(1'b0);
      while (sb.cycle < start + 1000) begin
        step(1);
      end
      header_start = sb.count_header;
      flit_start = sb.count_flit;
      post_start = sb.count_post;
      step(window);
      headers = sb.count_header - header_start;
      flits = sb.count_flit - flit_start;
      posts = sb.count_post - post_start;
      $display("RATE wildcard_free_cycles_%0d_header_permille %0d", round, headers * 1000 / window);
      $display("RATE wildcard_free_cycles_%0d_flit_permille %0d", round, flits * 1000 / window);
      $display("RATE wildcard_free_cycles_%0d_post_permille %0d", round, posts * 1000 / window);
      if (headers < window || flits < window || posts < window / 4) begin
        sb.error($sformatf("%s: %0d headers, %0d flits and %0d postings in %0d cycles, expected %0d, %0d and %0d",
                           name, headers, flits, posts, window, window, window, window / 4));
      end
      wait_idle(20000, {name, ": streams"});
      if (model.flush_count != flushes || model.overflow) begin
        sb.error($sformatf("%s: a flush or the overflow state was met", name));
      end
      post_q.gap = 1;

      // every posting that no header took is taken by its own key now
      foreach (stream_keys[i]) begin
        if (i >= next_taken) begin
          expected_ids.push_back(header_push(stream_keys[i], 64));
          expected_cookies.push_back(stream_cookies[i]);
        end
      end
      foreach (stored_keys[i]) begin
        stored_ids.push_back(header_push(stored_keys[i], 64));
      end
      for (int c = 0; c < 4; c++) begin
        own_ids.push_back(header_push(make_key(contexts[c], own_source + 24'(c), random_word()), 64));
      end
      wait_idle(8000, {name, ": postings taken"});
      foreach (expected_ids[i]) begin
        expect_outcome(expected_ids[i], expected_cookies[i], {name, ": posting of the stream"});
      end
      foreach (stored_ids[i]) begin
        expect_outcome(stored_ids[i], stored_cookies[i], {name, ": stored bank posting"});
      end
      foreach (own_ids[c]) begin
        expect_outcome(own_ids[c], own_cookies[c], {name, ": stored tag-wildcard posting"});
      end
    endtask

    function logic [2:0] key_fold(logic [71:0] key);
      logic [2:0] fold;
      fold = '0;
      for (int i = 0; i < 72; i++) begin
        fold[i % 3] = fold[i % 3] ^ key[i];
      end
      return fold;
    endfunction

    // two sets of one bank hold four postings each that no header matches; headers on other keys of those two
    // sets alternate every cycle while postings to the bank's other sets arrive every fourth cycle. The first
    // header of each set reads its second word, so the first word joins the buffered set on a later read, and
    // the postings, which take way 0 of empty sets, need the tag SRAM that those reads use
    task burst_two_sets(int bank);
      logic [71:0] stored_keys[2][4];
      logic [71:0] header_keys[2][8];
      logic [71:0] post_keys[$];
      logic [31:0] post_cookies[$];
      int unsigned post_ids[$];
      int set_count[64];
      int sets[2];
      int found[2];
      int unsigned postings;
      int unsigned headers;
      int unsigned window;
      int unsigned stall;
      int unsigned longest;
      longint post_start;
      longint rate;
      logic [71:0] key;
      bit fits;
      int first;
      logic [2:0] fold;
      logic [71:0] rotated[8];
      postings = 120;
      headers = 500;
      window = 400;

      // long-standing postings, context 0x0b00
      sets[0] = -1;
      sets[1] = -1;
      found[0] = 0;
      found[1] = 0;
      for (int unsigned tag = 1; found[0] < 4 || found[1] < 4; tag++) begin
        key = make_key(16'h0b00, 24'h1, 32'(tag));
        if (key_bank(key) != bank) begin
          continue;
        end
        if (sets[0] < 0) begin
          sets[0] = key_set(key);
        end else if (sets[1] < 0 && key_set(key) != sets[0]) begin
          sets[1] = key_set(key);
        end
        for (int s = 0; s < 2; s++) begin
          if (key_set(key) == sets[s] && found[s] < 4) begin
            stored_keys[s][found[s]] = key;
            found[s]++;
          end
        end
      end

      // header keys of context 0x0b01 in the same two sets; each folds to the same three bits as a stored key,
      // so that no key signature spares a header its tag read
      found[0] = 0;
      found[1] = 0;
      for (int unsigned tag = 1; found[0] < 8 || found[1] < 8; tag++) begin
        key = make_key(16'h0b01, 24'h2, 32'(tag));
        if (key_bank(key) != bank) begin
          continue;
        end
        for (int s = 0; s < 2; s++) begin
          fits = 1'b0;
          for (int k = 0; k < 4; k++) begin
            if (key_fold(stored_keys[s][k]) == key_fold(key)) begin
              fits = 1'b1;
            end
          end
          if (key_set(key) == sets[s] && found[s] < 8 && fits) begin
            header_keys[s][found[s]] = key;
            found[s]++;
          end
        end
      end

      // each set's headers start with one whose signature is only in word 1
      for (int s = 0; s < 2; s++) begin
        first = -1;
        for (int i = 7; i >= 0; i--) begin
          fold = key_fold(header_keys[s][i]);
          if ((fold == key_fold(stored_keys[s][2]) || fold == key_fold(stored_keys[s][3])) &&
              fold != key_fold(stored_keys[s][0]) && fold != key_fold(stored_keys[s][1])) begin
            first = i;
          end
        end
        if (first < 0) begin
          sb.error($sformatf("two sets: bank %0d set %0d has no header key that reads word 1 alone", bank, sets[s]));
          first = 0;
        end
        for (int i = 0; i < 8; i++) begin
          rotated[i] = header_keys[s][(first + i) % 8];
        end
        for (int i = 0; i < 8; i++) begin
          header_keys[s][i] = rotated[i];
        end
      end

      // postings of context 0x0b02 to the other sets of the bank, at most two a set
      foreach (set_count[i]) begin
        set_count[i] = 0;
      end
      for (int unsigned tag = 1; post_keys.size() < postings; tag++) begin
        key = make_key(16'h0b02, 24'h3, 32'(tag));
        if (key_bank(key) == bank && key_set(key) != sets[0] && key_set(key) != sets[1] && set_count[key_set(key)] < 2) begin
          set_count[key_set(key)]++;
          post_keys.push_back(key);
        end
      end

      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 4; k++) begin
          void'(post_push(stored_keys[s][k], 1'b0, 1'b0, buffer_address(0), 64));
        end
      end
      wait_idle(1000, "two-set postings");

      hold_sources(1'b1);
      post_q.gap = 4;
      for (int unsigned i = 0; i < postings; i++) begin
        post_cookies.push_back(post_push(post_keys[i], 1'b0, 1'b0, buffer_address(0), 0));
      end
      for (int unsigned i = 0; i < headers; i++) begin
        void'(header_push(header_keys[i % 2][(i / 2) % 8], 0));
      end
      hold_sources(1'b0);
      step(20);
      post_start = sb.count_post;
      stall = 0;
      longest = 0;
      repeat (window) begin
        step(1);
        if (vif.post_valid && !seen_post_ready) begin
          stall++;
          if (stall > longest) begin
            longest = stall;
          end
        end else begin
          stall = 0;
        end
      end
      rate = (sb.count_post - post_start) * 1000 / window;
      $display("RATE two_set_post_permille %0d", rate);
      $display("two sets: bank %0d sets %0d and %0d, longest post_ready stall %0d cycles", bank, sets[0], sets[1], longest);
      if (rate < 245) begin
        sb.error($sformatf("two sets: %0d postings per 1000 cycles while headers alternate between two sets, expected 245 or more", rate));
      end
      if (longest > 3) begin
        sb.error($sformatf("two sets: post_ready held a posting for %0d cycles", longest));
      end
      wait_idle(4000, "two-set headers");
      post_q.gap = 1;

      // every posting was stored: a header for each takes it
      for (int unsigned i = 0; i < postings; i++) begin
        post_ids.push_back(header_push(post_keys[i], 0));
      end
      wait_idle(4000, "two-set postings matched");
      for (int unsigned i = 0; i < postings; i++) begin
        expect_outcome(post_ids[i], post_cookies[i], "two sets: posting to another set stored");
      end
    endtask

    // the next key of a context in one bank set, with the given key signature unless any_fold. The crc-8 polynomial
    // has the factor x + 1, so a key's bit parity is that of its crc, and a set takes only the four signatures of
    // that parity
    task fold_key(logic [15:0] context_id, int bank, int set, logic [2:0] fold, bit any_fold, inout int unsigned tag,
                  output logic [71:0] key);
      int unsigned first;
      first = tag;
      do begin
        tag++;
        key = make_key(context_id, 24'h1, 32'(tag));
        if (tag - first > 100000) begin
          sb.error($sformatf("no key in set %0d of bank %0d with key signature %0d", set, bank, fold));
          return;
        end
      end while (key_bank(key) != bank || key_set(key) != set || (!any_fold && key_fold(key) != fold));
    endtask

    // headers every cycle go to one set of the bank, then to a second and then a third, while postings every fourth
    // cycle go to its other sets, four to a set, so that every other one needs a read beside a stored entry. Each
    // of the three sets holds four postings with one key signature in words 0 and 1 and two with another in word 2.
    // Its first header has the word-2 signature and the others miss with that of words 0 and 1, so those words
    // join the buffered set on a later read. Headers on three other occupied sets come first, so none of the three
    // is buffered at its start and each replaces the least recently used set, which is a different entry each time
    task burst_one_set_blocks(int bank);
      logic [71:0] block_keys[3][6];
      logic [71:0] block_headers[3][8];
      logic [71:0] first_headers[3];
      logic [71:0] lead_keys[3];
      logic [71:0] lead_headers[3];
      logic [71:0] stored_list[$];
      logic [31:0] stored_cookies[$];
      logic [71:0] post_keys[$];
      logic [31:0] post_cookies[$];
      int unsigned post_ids[$];
      int unsigned stored_ids[$];
      int used[64];
      int sets[6];
      int rates[3];
      int found;
      int unsigned tag;
      int unsigned block;
      int unsigned window;
      int unsigned postings;
      int unsigned stall;
      int unsigned longest;
      int unsigned waited;
      int lowest;
      longint header_base;
      longint post_start;
      logic [71:0] key;
      logic [15:0] context_id;
      bit wild_used;
      logic [2:0] low_signature;
      logic [2:0] high_signature;
      block = 200;
      window = 160;
      postings = 152;

      foreach (used[i]) begin
        used[i] = 0;
      end
      foreach (model.stored[i]) begin
        if (model.stored[i].unit == bank) begin
          used[model.stored[i].set]++;
        end
      end

      // a context whose wildcard set is empty, so that the headers reserve no place in the pool
      context_id = 16'h0d00;
      do begin
        context_id++;
        wild_used = 1'b0;
        foreach (model.stored[i]) begin
          if (model.stored[i].unit == WILDCARD_UNIT && model.stored[i].set == wildcard_set(context_id)) begin
            wild_used = 1'b1;
          end
        end
      end while (wild_used);

      found = 0;
      for (int set = 0; set < 64 && found < 6; set++) begin
        if (used[set] == 0) begin
          sets[found] = set;
          used[set] = 1;
          found++;
        end
      end
      if (found < 6) begin
        sb.error($sformatf("one set: only %0d empty sets in bank %0d", found, bank));
        return;
      end

      // ways 0 to 3 on one signature, ways 4 and 5 on another of the set's four; the headers on other tags miss
      tag = 0;
      for (int s = 0; s < 3; s++) begin
        fold_key(context_id, bank, sets[s], 3'd0, 1'b1, tag, block_keys[s][0]);
        low_signature = key_fold(block_keys[s][0]);
        high_signature = low_signature ^ 3'b011;
        for (int k = 1; k < 6; k++) begin
          fold_key(context_id, bank, sets[s], (k < 4) ? low_signature : high_signature, 1'b0, tag, block_keys[s][k]);
        end
        fold_key(context_id, bank, sets[s], high_signature, 1'b0, tag, first_headers[s]);
        for (int i = 0; i < 8; i++) begin
          fold_key(context_id, bank, sets[s], low_signature, 1'b0, tag, block_headers[s][i]);
        end
        fold_key(context_id, bank, sets[3 + s], 3'd0, 1'b1, tag, lead_keys[s]);
        fold_key(context_id, bank, sets[3 + s], key_fold(lead_keys[s]), 1'b0, tag, lead_headers[s]);
      end

      // four postings to each empty set left, in turn
      tag = 0;
      for (int set = 0; set < 64 && post_keys.size() < postings; set++) begin
        if (used[set] == 0) begin
          for (int k = 0; k < 4; k++) begin
            do begin
              tag++;
              key = make_key(context_id, 24'h3, 32'(tag));
            end while (key_bank(key) != bank || key_set(key) != set);
            post_keys.push_back(key);
          end
        end
      end
      if (post_keys.size() < postings) begin
        sb.error($sformatf("one set: room for only %0d postings in bank %0d", post_keys.size(), bank));
      end

      for (int s = 0; s < 3; s++) begin
        for (int k = 0; k < 6; k++) begin
          stored_list.push_back(block_keys[s][k]);
        end
        stored_list.push_back(lead_keys[s]);
      end
      foreach (stored_list[i]) begin
        stored_cookies.push_back(post_push(stored_list[i], 1'b0, 1'b0, buffer_address(0), 0));
      end
      wait_idle(1000, "one-set postings");
      // every tag written: 21 inserts, each within 9 cycles
      step(200);

      hold_sources(1'b1);
      post_q.gap = 4;
      foreach (post_keys[i]) begin
        post_cookies.push_back(post_push(post_keys[i], 1'b0, 1'b0, buffer_address(0), 0));
      end
      for (int s = 0; s < 3; s++) begin
        void'(header_push(lead_headers[s], 0));
      end
      for (int s = 0; s < 3; s++) begin
        void'(header_push(first_headers[s], 0));
        for (int unsigned i = 1; i < block; i++) begin
          void'(header_push(block_headers[s][i % 8], 0));
        end
      end
      header_base = sb.count_header + 3;
      hold_sources(1'b0);

      // a window in each set's run of headers, from its twentieth header on
      longest = 0;
      for (int s = 0; s < 3; s++) begin
        waited = 0;
        while (sb.count_header < header_base + s * block + 20 && waited < 2000) begin
          step(1);
          waited++;
        end
        if (waited >= 2000) begin
          sb.error($sformatf("one set: headers to set %0d of bank %0d not accepted", sets[s], bank));
        end
        post_start = sb.count_post;
        stall = 0;
        repeat (window) begin
          step(1);
          if (post_q.pending() > 0 && !seen_post_ready) begin
            stall++;
            if (stall > longest) begin
              longest = stall;
            end
          end else begin
            stall = 0;
          end
        end
        rates[s] = (sb.count_post - post_start) * 1000 / window;
      end
      lowest = rates[0];
      for (int s = 1; s < 3; s++) begin
        if (rates[s] < lowest) begin
          lowest = rates[s];
        end
      end
      $display("RATE one_set_post_permille %0d", lowest);
      $display("one set: bank %0d sets %0d %0d %0d, postings per 1000 cycles %0d %0d %0d, longest post_ready stall %0d cycles",
               bank, sets[0], sets[1], sets[2], rates[0], rates[1], rates[2], longest);
      for (int s = 0; s < 3; s++) begin
        if (rates[s] < 245) begin
          sb.error($sformatf("one set: %0d postings per 1000 cycles while headers go to set %0d of bank %0d, expected 245 or more",
                             rates[s], sets[s], bank));
        end
      end
      if (longest > 3) begin
        sb.error($sformatf("one set: post_ready held a posting for %0d cycles", longest));
      end
      wait_idle(4000, "one-set headers");
      post_q.gap = 1;

      // every posting was stored: a header for each takes it, and the long-standing ones go too
      foreach (post_keys[i]) begin
        post_ids.push_back(header_push(post_keys[i], 0));
      end
      foreach (stored_list[i]) begin
        stored_ids.push_back(header_push(stored_list[i], 0));
      end
      wait_idle(4000, "one-set postings matched");
      foreach (post_keys[i]) begin
        expect_outcome(post_ids[i], post_cookies[i], "one set: posting to another set stored");
      end
      foreach (stored_list[i]) begin
        expect_outcome(stored_ids[i], stored_cookies[i], "one set: long-standing posting matched");
      end
    endtask

    // four sets of one bank hold eight postings each that no header matches. Headers every cycle rotate over them,
    // each on its set's way-0 key with the tag XORed with 0x715, which keeps the crc-8 and the key signature, so
    // that every lookup reads tag SRAM 0, while postings every fourth cycle go to empty sets of the bank, where
    // they take way 0. The bank takes a cycle from the headers for each insert: the postings keep their rate, and
    // hdr_ready falls for single cycles at least four apart
    task burst_hot_sets();
      logic [71:0] stored_keys[4][8];
      logic [31:0] stored_cookies[$];
      logic [71:0] stored_list[$];
      logic [71:0] header_keys[4];
      logic [71:0] post_keys[$];
      logic [31:0] post_cookies[$];
      int unsigned post_ids[$];
      int unsigned stored_ids[$];
      int used[64];
      int sets[4];
      int found[4];
      int hot;
      int bank;
      int unsigned postings;
      int unsigned headers;
      int unsigned window;
      int unsigned stall;
      int unsigned longest;
      int unsigned closed;
      longint post_start;
      longint header_start;
      longint rate;
      longint header_rate;
      logic [71:0] key;
      logic [15:0] context_id;
      bit wild_used;
      postings = 56;
      headers = 300;
      window = 160;
      bank = random_range(0, 3);

      foreach (used[i]) begin
        used[i] = 0;
      end
      foreach (model.stored[i]) begin
        if (model.stored[i].unit == bank) begin
          used[model.stored[i].set]++;
        end
      end

      // a context whose wildcard set is empty, so that the headers reserve no place in the pool
      context_id = 16'h0c00;
      do begin
        context_id++;
        wild_used = 1'b0;
        foreach (model.stored[i]) begin
          if (model.stored[i].unit == WILDCARD_UNIT && model.stored[i].set == wildcard_set(context_id)) begin
            wild_used = 1'b1;
          end
        end
      end while (wild_used);

      // long-standing postings in four empty sets
      hot = 0;
      foreach (found[i]) begin
        found[i] = 0;
      end
      for (int unsigned tag = 1; hot < 4 || found[0] < 8 || found[1] < 8 || found[2] < 8 || found[3] < 8; tag++) begin
        int index;
        key = make_key(context_id, 24'h1, 32'(tag));
        if (key_bank(key) != bank || used[key_set(key)] != 0) begin
          continue;
        end
        index = -1;
        for (int s = 0; s < hot; s++) begin
          if (sets[s] == key_set(key)) begin
            index = s;
          end
        end
        if (index < 0 && hot < 4) begin
          index = hot;
          sets[hot] = key_set(key);
          hot++;
        end
        // the header of the set must miss
        if (index >= 0 && found[index] > 0 && key == (stored_keys[index][0] ^ 72'h715)) begin
          continue;
        end
        if (index >= 0 && found[index] < 8) begin
          stored_keys[index][found[index]] = key;
          found[index]++;
        end
      end
      for (int s = 0; s < 4; s++) begin
        header_keys[s] = stored_keys[s][0] ^ 72'h715;
        if (key_bank(header_keys[s]) != bank || key_set(header_keys[s]) != sets[s] || key_fold(header_keys[s]) != key_fold(stored_keys[s][0])) begin
          sb.error("hot sets: the header pattern changes the bank, the set or the key signature");
        end
        used[sets[s]] = 8;
      end

      // postings of another source, one to each empty set of the bank
      for (int unsigned tag = 1; post_keys.size() < postings && tag < 100000; tag++) begin
        key = make_key(context_id, 24'h3, 32'(tag));
        if (key_bank(key) == bank && used[key_set(key)] == 0) begin
          used[key_set(key)] = 1;
          post_keys.push_back(key);
        end
      end
      if (post_keys.size() < postings) begin
        sb.error($sformatf("hot sets: only %0d empty sets in bank %0d", post_keys.size(), bank));
      end

      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 8; k++) begin
          stored_cookies.push_back(post_push(stored_keys[s][k], 1'b0, 1'b0, buffer_address(0), 0));
          stored_list.push_back(stored_keys[s][k]);
        end
      end
      wait_idle(1000, "hot-set postings");

      hold_sources(1'b1);
      post_q.gap = 4;
      foreach (post_keys[i]) begin
        post_cookies.push_back(post_push(post_keys[i], 1'b0, 1'b0, buffer_address(0), 0));
      end
      for (int unsigned i = 0; i < headers; i++) begin
        void'(header_push(header_keys[i % 4], 0));
      end
      hold_sources(1'b0);
      step(60);
      post_start = sb.count_post;
      header_start = sb.count_header;
      stall = 0;
      longest = 0;
      closed = 0;
      // the fastest host presents a posting only while post_ready is 1, so a stall is post_ready at 0 with
      // postings waiting
      for (int unsigned t = 0; t < window; t++) begin
        step(1);
        if (post_q.pending() > 0 && !seen_post_ready) begin
          stall++;
          if (stall > longest) begin
            longest = stall;
          end
        end else begin
          stall = 0;
        end
        if (vif.hdr_valid && !seen_hdr_ready) begin
          closed++;
        end
      end
      rate = (sb.count_post - post_start) * 1000 / window;
      header_rate = (sb.count_header - header_start) * 1000 / window;
      $display("RATE hot_set_post_permille %0d", rate);
      $display("RATE hot_set_header_permille %0d", header_rate);
      $display("hot sets: bank %0d sets %0d %0d %0d %0d, longest post_ready stall %0d cycles, hdr_ready 0 in %0d of %0d cycles",
               bank, sets[0], sets[1], sets[2], sets[3], longest, closed, window);
      if (rate < 245) begin
        sb.error($sformatf("hot sets: %0d postings per 1000 cycles while every header reads tag SRAM 0, expected 245 or more", rate));
      end
      if (longest > 3) begin
        sb.error($sformatf("hot sets: post_ready held a posting for %0d cycles", longest));
      end
      if (header_rate < 745) begin
        sb.error($sformatf("hot sets: %0d headers per 1000 cycles, expected 745 or more", header_rate));
      end
      wait_idle(4000, "hot-set headers");
      post_q.gap = 1;

      // every posting was stored: a header for each takes it, and the long-standing ones go too
      foreach (post_keys[i]) begin
        post_ids.push_back(header_push(post_keys[i], 0));
      end
      foreach (stored_list[i]) begin
        stored_ids.push_back(header_push(stored_list[i], 0));
      end
      wait_idle(4000, "hot-set postings matched");
      foreach (post_keys[i]) begin
        expect_outcome(post_ids[i], post_cookies[i], "hot sets: posting to an empty set stored");
      end
      foreach (stored_list[i]) begin
        expect_outcome(stored_ids[i], stored_cookies[i], "hot sets: long-standing posting matched");
      end
    endtask

    // three sets of one bank hold one posting each that no header matches. Headers rotate over other keys of those
    // sets with the same key signature, so that every lookup reads tag SRAM 0 and postings to word 0 of other
    // sets wait in the pending-insert queue. A header that takes one of the three postings, and then headers
    // for the postings still queued, must find every one.
    task pending_queue_lookups(int bank);
      logic [71:0] stored_keys[3];
      logic [71:0] header_keys[3][4];
      logic [71:0] queued_keys[6];
      logic [31:0] stored_cookies[3];
      logic [31:0] queued_cookies[6];
      int unsigned stored_ids[3];
      int unsigned queued_ids[6];
      int sets[3];
      int found[3];
      int used[64];
      int count;
      logic [71:0] key;
      bit fits;

      foreach (used[i]) begin
        used[i] = 0;
      end
      count = 0;
      for (int unsigned tag = 1; count < 3; tag++) begin
        key = make_key(16'h0f00, 24'h1, 32'(tag));
        if (key_bank(key) == bank && used[key_set(key)] == 0) begin
          used[key_set(key)] = 1;
          sets[count] = key_set(key);
          stored_keys[count] = key;
          count++;
        end
      end
      foreach (found[s]) begin
        found[s] = 0;
      end
      for (int unsigned tag = 1; found[0] < 4 || found[1] < 4 || found[2] < 4; tag++) begin
        key = make_key(16'h0f01, 24'h2, 32'(tag));
        for (int s = 0; s < 3; s++) begin
          fits = key_bank(key) == bank && key_set(key) == sets[s] && key_fold(key) == key_fold(stored_keys[s]);
          if (fits && found[s] < 4) begin
            header_keys[s][found[s]] = key;
            found[s]++;
          end
        end
      end
      count = 0;
      for (int unsigned tag = 1; count < 6; tag++) begin
        key = make_key(16'h0f02, 24'h3, 32'(tag));
        if (key_bank(key) == bank && used[key_set(key)] == 0) begin
          used[key_set(key)] = 1;
          queued_keys[count] = key;
          count++;
        end
      end

      for (int s = 0; s < 3; s++) begin
        stored_cookies[s] = post_push(stored_keys[s], 1'b0, 1'b0, buffer_address(0), 0);
      end
      wait_idle(1000, "postings read by every lookup");
      hold_sources(1'b1);
      for (int i = 0; i < 6; i++) begin
        queued_cookies[i] = post_push(queued_keys[i], 1'b0, 1'b0, buffer_address(0), 0);
      end
      for (int i = 0; i < 30; i++) begin
        void'(header_push(header_keys[i % 3][(i / 3) % 4], 0));
      end
      stored_ids[0] = header_push(stored_keys[0], 0);
      for (int i = 0; i < 8; i++) begin
        void'(header_push(header_keys[i % 3][(i / 3) % 4], 0));
      end
      queued_ids[4] = header_push(queued_keys[4], 0);
      for (int i = 0; i < 30; i++) begin
        void'(header_push(header_keys[i % 3][(i / 3) % 4], 0));
      end
      for (int i = 0; i < 6; i++) begin
        if (i != 4) begin
          queued_ids[i] = header_push(queued_keys[i], 0);
        end
      end
      stored_ids[1] = header_push(stored_keys[1], 0);
      stored_ids[2] = header_push(stored_keys[2], 0);
      header_q.hold = 1'b0;
      payload_q.hold = 1'b0;
      step(4);
      post_q.hold = 1'b0;
      wait_idle(2000, "lookups of queued postings");
      for (int s = 0; s < 3; s++) begin
        expect_outcome(stored_ids[s], stored_cookies[s], "posting read by every lookup");
      end
      for (int i = 0; i < 6; i++) begin
        expect_outcome(queued_ids[i], queued_cookies[i], "posting found in the pending-insert queue");
      end
    endtask

    // sixteen sets of one bank, drawn from the seed, hold a posting in every word, so that a fifth posting to each
    // set needs a read-modify-write and the pending-insert queue fills while those postings arrive every other
    // cycle. Each is followed by its own header as soon as it is accepted, so that every lookup finds its posting
    // in the queue and holds its way while the postings behind it still wait there.
    task queue_under_holds(int bank);
      logic [71:0] stored_keys[$];
      logic [71:0] queued_keys[$];
      logic [31:0] queued_cookies[$];
      int unsigned queued_ids[$];
      int sets[$];
      int used[64];
      int set;
      foreach (used[i]) begin
        used[i] = 0;
      end
      while (sets.size() < 16) begin
        set = random_range(0, 63);
        if (used[set] == 0) begin
          used[set] = 1;
          sets.push_back(set);
        end
      end
      foreach (sets[i]) begin
        for (int word = 0; word < BANK_WAYS / 2; word++) begin
          stored_keys.push_back(key_in_set(16'h0f10, bank, sets[i]));
          void'(post_push(stored_keys[stored_keys.size() - 1], 1'b0, 1'b0, buffer_address(0), 0));
        end
        queued_keys.push_back(key_in_set(16'h0f11, bank, sets[i]));
      end
      wait_idle(2000, "a posting in every word of sixteen sets");
      foreach (queued_keys[i]) begin
        queued_cookies.push_back(post_push(queued_keys[i], 1'b0, 1'b0, buffer_address(0), 0));
        wait_accepted(1'b0, sb.count_post + 1, "posting behind read-modify-writes");
        queued_ids.push_back(header_push(queued_keys[i], 0));
      end
      wait_idle(2000, "headers for queued postings");
      foreach (queued_ids[i]) begin
        expect_outcome(queued_ids[i], queued_cookies[i], "posting in the pending-insert queue while lookups hold ways");
      end
      foreach (stored_keys[i]) begin
        void'(header_push(stored_keys[i], 0));
      end
      wait_idle(2000, "sixteen sets emptied");
    endtask

    // a posting P1 that crosses the unexpected header H1 for its key, from empty tables: P1 is made before H1's
    // notification reaches the host, so its count misses H1, whose key it matches, and a flush starts at its place.
    // P1 is returned with status 3 and its sequence number, the overflow state is set and a later header H2 for
    // the key leaves as unexpected with the flush bit. The host pairs H1 with P1, its own posting that did not
    // count H1, and H2 with the next receive for the key that it makes. After the clear a posting and a header for
    // the key match again. delay: cycles from H1 to P1; later: 0 no H2, 1 H2 right behind P1, 2 H2 after the
    // flush. extra 1: STATUS reads flushing while the flush runs; 2: after the flush P3 and P4 for the key are
    // returned around an OVF_CLEAR with the count before P3, which is refused; 3: after the flush P3 for the key
    // is returned, and the host pairs H2 with it once it holds P1 and P3
    task crossing_flush(int unsigned delay, int later, int extra, string name);
      logic [71:0] key;
      logic [31:0] cookie;
      logic [31:0] cookie_b;
      logic [31:0] status;
      longint unsigned seq;
      int unsigned first_id;
      int unsigned later_id;
      int unsigned count;
      int unsigned kind;
      bit src_any;
      bit tag_any;
      tme_posting taken;
      post_q.count_mode = COUNT_HOST;
      key = random_key(16'h0190);
      src_any = 1'b0;
      tag_any = 1'b0;
      if (random_range(0, 2) == 0) begin
        kind = random_range(0, 2);
        src_any = (kind != 1);
        tag_any = (kind != 0);
      end
      if (model.stored.size() != 0 || model.overflow) begin
        sb.error($sformatf("%s not exercised: the tables are not empty", name));
      end
      seq = model.sequence_number;
      hold_sources(1'b1);
      first_id = header_push(wildcard_peer(key, src_any, tag_any), random_range(0, 200));
      cookie = post_push(key, src_any, tag_any, buffer_address(random_range(0, 63)), 256);
      sb.post_cycles.delete();
      sb.header_cycles.delete();
      sb.record_accepts = 1'b1;
      header_q.hold = 1'b0;
      step(delay);
      post_q.hold = 1'b0;
      wait_accepted(1'b0, sb.count_post + 1, name);
      if (later == 1) begin
        later_id = header_push(key, 64);
      end
      if (extra == 1) begin
        status = 32'd0;
        for (int reads = 0; reads < 10 && !status[0]; reads++) begin
          apb_read(REG_STATUS, status);
        end
        if (!status[0] || !status[4]) begin
          sb.error($sformatf("%s: STATUS %08h when the overflow state shows first, expected overflow and flushing", name,
                             status));
        end
      end
      payload_q.hold = 1'b0;
      wait_idle(4000, name);
      wait_flush_end(name);
      if (later == 2) begin
        later_id = header_push(key, 64);
        wait_idle(2000, name);
      end
      sb.record_accepts = 1'b0;
      if (sb.post_cycles.size() != 1 || sb.header_cycles.size() == 0) begin
        sb.error($sformatf("%s not exercised: %0d postings and %0d headers accepted", name, sb.post_cycles.size(),
                           sb.header_cycles.size()));
      end else if (sb.post_cycles[0] - sb.header_cycles[0] != longint'(delay)) begin
        sb.error($sformatf("%s not exercised: header accepted in cycle %0d, posting in cycle %0d", name,
                           sb.header_cycles[0], sb.post_cycles[0]));
      end
      expect_outcome(first_id, 32'd0, {name, ": H1 leaves as unexpected"});
      expect_flush_mark(first_id, 1'b0, {name, ": H1 is ahead of the flush point"});
      expect_returned(cookie, seq, CPL_RETURN_OVERFLOW, {name, ": P1 returned by the flush"});
      if (later != 0) begin
        expect_outcome(later_id, 32'd0, {name, ": H2 leaves as unexpected"});
        expect_flush_mark(later_id, 1'b1, {name, ": H2 is behind the flush point"});
      end
      taken = sb.host_match(key);
      if (taken == null || taken.cookie != cookie) begin
        sb.error($sformatf("%s: the host pairs H1 with %08h, expected P1 %08h", name, (taken == null) ? 32'd0 : taken.cookie,
                           cookie));
      end
      sb.check_flush(name, 0);
      expect_flush_status(1'b0, name);
      apb_expect(REG_RETURNED, model.returned_count, 32'h0000_ffff, {name, ": RETURNED"});
      if (extra == 2) begin
        count = sb.returns_seen;
        cookie_b = post_push(key, src_any, tag_any, buffer_address(0), 64);
        wait_idle(2000, name);
        overflow_clear(count, 1'b0, {name, ": OVF_CLEAR that misses a return"});
        void'(post_push(key, src_any, tag_any, buffer_address(0), 64));
        wait_idle(2000, name);
      end
      if (extra == 3) begin
        seq = model.sequence_number;
        cookie_b = post_push(key, src_any, tag_any, buffer_address(0), 64);
        wait_idle(2000, name);
        expect_returned(cookie_b, seq, CPL_RETURN_OVERFLOW, {name, ": P3 made after the flush"});
        if (later != 0) begin
          taken = sb.host_match(key);
          if (taken == null || taken.cookie != cookie_b) begin
            sb.error($sformatf("%s: the host pairs H2 with %08h, expected P3 %08h", name,
                               (taken == null) ? 32'd0 : taken.cookie, cookie_b));
          end
        end
      end
      overflow_clear(sb.returns_seen, 1'b1, {name, ": OVF_CLEAR after the flush"});

      // matching as usual after the clear
      cookie = post_push(key, src_any, tag_any, buffer_address(0), 64);
      wait_idle(2000, name);
      later_id = header_push(key, 64);
      wait_idle(2000, name);
      expect_outcome(later_id, cookie, {name, ": matching after the clear"});
    endtask

    // the header H0 leaves as unexpected and P0 for its key follows one cycle later. Once H0's notification is
    // taken, and before P0 returns, the host makes P1 for the key with a count that includes H0: P1 is behind
    // the flush point and returns at admission. The host pairs H0 with P0 and posts P1's receive again after the
    // clear, where a header for the key takes it.
    task crossing_no_block();
      logic [71:0] key;
      logic [31:0] first_cookie;
      logic [31:0] second_cookie;
      longint unsigned first_seq;
      longint unsigned second_seq;
      int unsigned first_id;
      int unsigned notified;
      int unsigned msg_id;
      tme_posting taken;
      string name;
      name = "posting made while the host's own posting for the header is open";
      post_q.count_mode = COUNT_HOST;
      key = random_key(16'h01c0);
      hold_sources(1'b1);
      first_seq = model.sequence_number;
      notified = sb.host_unexpected;
      first_id = header_push(key, 0);
      first_cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      header_q.hold = 1'b0;
      step(1);
      post_q.hold = 1'b0;
      payload_q.hold = 1'b0;
      for (int waited = 0; waited < 200 && sb.host_unexpected == notified; waited++) begin
        step(1);
      end
      foreach (sb.received[i]) begin
        if (sb.received[i].cookie == first_cookie) begin
          sb.error($sformatf("%s not exercised: P0 returned before H0's notification was taken", name));
        end
      end
      second_seq = model.sequence_number;
      second_cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      wait_idle(4000, name);
      wait_flush_end(name);
      expect_outcome(first_id, 32'd0, {name, ": H0 leaves as unexpected"});
      expect_flush_mark(first_id, 1'b0, {name, ": H0 is ahead of the flush point"});
      expect_returned(first_cookie, first_seq, CPL_RETURN_OVERFLOW, {name, ": P0 returned by the flush"});
      expect_returned(second_cookie, second_seq, CPL_RETURN_OVERFLOW, {name, ": P1 returned at admission"});
      taken = sb.host_match(key);
      if (taken == null || taken.cookie != first_cookie) begin
        sb.error($sformatf("%s: the host pairs H0 with %08h, expected P0 %08h", name, (taken == null) ? 32'd0 : taken.cookie,
                           first_cookie));
      end
      overflow_clear(sb.returns_seen, 1'b1, {name, ": OVF_CLEAR after the flush"});
      second_cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      wait_idle(2000, name);
      msg_id = header_push(key, 64);
      wait_idle(2000, name);
      expect_outcome(msg_id, second_cookie, {name, ": P1's receive posted again is matched"});
    endtask

    // postings whose count misses d unexpected headers ahead of them, with counts written as pushed: a key that
    // matches the posting at the oldest of d = 16 or at the oldest of d from 2 to 15 starts a flush, a d from 1 to
    // 15 whose headers hold no matching key leaves the posting stored, and d = 17 starts a flush without a match
    task stale_window();
      logic [71:0] key;
      logic [31:0] cookie;
      longint unsigned seq;
      int unsigned missed;
      int unsigned others;
      int unsigned msg_id;
      int unsigned kind;
      bit src_any;
      bit tag_any;
      bit flush_due;
      string name;
      for (int round = 0; round < 4; round++) begin
        key = random_key(16'h01d0);
        src_any = 1'b0;
        tag_any = 1'b0;
        if (round == 1) begin
          kind = random_range(0, 2);
          src_any = (kind != 1);
          tag_any = (kind != 0);
        end
        case (round)
          0: others = UNEXPECTED_KEYS - 1;
          1: others = random_range(1, UNEXPECTED_KEYS - 2);
          2: others = random_range(1, UNEXPECTED_KEYS - 1);
          default: others = UNEXPECTED_KEYS + 1;
        endcase
        missed = (round < 2) ? others + 1 : others;
        flush_due = (round != 2);
        name = $sformatf("posting that misses %0d unexpected headers, %s", missed,
                         (round < 2) ? "the oldest on its key" : "none on its key");
        if (model.stored.size() != 0 || model.overflow) begin
          sb.error($sformatf("%s not exercised: the tables are not empty", name));
        end
        if (round < 3) begin
          void'(header_push(wildcard_peer(key, src_any, tag_any), 0));
        end
        for (int i = 0; i < others; i++) begin
          void'(header_push(random_key(16'h01e0), 0));
        end
        wait_idle(2000, name);
        seq = model.sequence_number;
        post_q.count_mode = COUNT_FIXED;
        cookie = post_push(key, src_any, tag_any, buffer_address(0), 64, 16'(model.count_unexpected) - 16'(missed));
        wait_idle(2000, name);
        post_q.count_mode = COUNT_HOST;
        if (flush_due) begin
          wait_flush_end(name);
          expect_returned(cookie, seq, CPL_RETURN_OVERFLOW, {name, ": the posting is returned by its flush"});
          expect_flush_status(1'b0, name);
          overflow_clear(sb.returns_seen, 1'b1, {name, ": OVF_CLEAR after the flush"});
          cookie = post_push(key, src_any, tag_any, buffer_address(0), 64);
          wait_idle(2000, name);
        end
        msg_id = header_push(key, 64);
        wait_idle(2000, name);
        expect_outcome(msg_id, cookie, {name, ": a later header takes the posting"});
      end
    endtask

    // an unexpected header H and unexpected headers of other keys behind it every cycle, with postings accepted
    // every other cycle from the cycle after H, so that up to four of them wait in the count check at once. Each
    // posting's count, written as pushed, misses every header of the burst ahead of it. Only the last posting, of 2
    // to 4, matches H and starts the flush, which returns it and the postings ahead of it that stayed stored.
    task check_queue_flush();
      logic [71:0] key;
      logic [31:0] cookie;
      logic [31:0] cookies[$];
      logic [15:0] count;
      longint unsigned seq;
      int unsigned kind;
      bit src_any;
      bit tag_any;
      string name;
      for (int postings = 2; postings <= 4; postings++) begin
        name = $sformatf("%0d postings in the count check, the last on the key of an unexpected header", postings);
        if (model.stored.size() != 0 || model.overflow) begin
          sb.error($sformatf("%s not exercised: the tables are not empty", name));
        end
        key = random_key(16'h2400);
        src_any = 1'b0;
        tag_any = 1'b0;
        if (random_range(0, 1) == 0) begin
          kind = random_range(0, 2);
          src_any = (kind != 1);
          tag_any = (kind != 0);
        end
        count = 16'(model.count_unexpected);
        hold_sources(1'b1);
        void'(header_push(wildcard_peer(key, src_any, tag_any), 0));
        for (int i = 0; i < 2 * postings + 2; i++) begin
          void'(header_push(random_key(16'h2000), 0));
        end
        post_q.count_mode = COUNT_FIXED;
        cookies.delete();
        for (int i = 0; i < postings - 1; i++) begin
          cookies.push_back(post_push(random_key(16'h2200), 1'b0, 1'b0, buffer_address(0), 64, count));
        end
        seq = model.sequence_number + longint'(postings - 1);
        cookie = post_push(key, src_any, tag_any, buffer_address(0), 64, count);
        launch(1, 0, name);
        post_q.count_mode = COUNT_HOST;
        if (sb.post_cycles.size() != postings) begin
          sb.error($sformatf("%s not exercised: %0d postings accepted", name, sb.post_cycles.size()));
        end
        wait_flush_end(name);
        expect_returned(cookie, seq, CPL_RETURN_OVERFLOW, {name, ": the last posting is returned by its flush"});
        foreach (cookies[i]) begin
          expect_returned(cookies[i], seq - longint'(postings - 1 - i), CPL_RETURN_OVERFLOW,
                          {name, ": a stored posting is returned by the flush"});
        end
        expect_flush_status(1'b0, name);
        overflow_clear(sb.returns_seen, 1'b1, {name, ": OVF_CLEAR after the flush"});
      end
    endtask

    // the same crossing with H1's payload held back and unexpected headers of other keys behind it, until the
    // delivery partition takes no more verdicts: P1's return cannot be sent, so the flush stays in progress.
    // hdr_ready stays 0, STATUS.flushing reads 1 and an OVF_CLEAR with the final count is refused; once the
    // payload flows the flush ends, every header accepted after P1 has the flush bit, and the clear is accepted.
    task crossing_flush_held();
      logic [71:0] key;
      logic [31:0] cookie;
      longint unsigned seq;
      int unsigned first_id;
      int unsigned filler_ids[$];
      int unsigned stalled;
      int unsigned waited;
      string name;
      name = "flush held open";
      post_q.count_mode = COUNT_HOST;
      key = random_key(16'h01a0);
      seq = model.sequence_number;
      hold_sources(1'b1);
      first_id = header_push(key, random_range(65, 300));
      for (int i = 0; i < 48; i++) begin
        filler_ids.push_back(header_push(random_key(16'h01b0), 0));
      end
      sb.post_cycles.delete();
      sb.header_cycles.delete();
      sb.record_accepts = 1'b1;
      header_q.hold = 1'b0;
      stalled = 0;
      for (waited = 0; waited < 2000 && stalled < 30; waited++) begin
        step(1);
        stalled = (vif.hdr_valid && !seen_hdr_ready) ? stalled + 1 : 0;
      end
      if (stalled < 30) begin
        sb.error($sformatf("%s not exercised: header admission never stopped behind the held payload", name));
      end
      cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      post_q.hold = 1'b0;
      wait_accepted(1'b0, sb.count_post + 1, name);
      step(200);
      expect_flush_status(1'b1, {name, ": during the flush"});
      expect_headers_held(50, name);
      overflow_clear(model.returned_count, 1'b0, {name, ": OVF_CLEAR with the final count during the flush"}, 1'b1);
      expect_flush_status(1'b1, {name, ": after the refused clear"});
      payload_q.hold = 1'b0;
      wait_idle(4000, name);
      wait_flush_end(name);
      sb.record_accepts = 1'b0;
      expect_flush_status(1'b0, {name, ": after the flush"});
      expect_outcome(first_id, 32'd0, {name, ": H1 leaves as unexpected"});
      expect_flush_mark(first_id, 1'b0, {name, ": H1 is ahead of the flush point"});
      expect_returned(cookie, seq, CPL_RETURN_OVERFLOW, {name, ": P1 returned by the flush"});
      if (sb.post_cycles.size() != 1 || sb.header_cycles.size() != filler_ids.size() + 1) begin
        sb.error($sformatf("%s: %0d postings and %0d headers accepted, expected 1 and %0d", name, sb.post_cycles.size(),
                           sb.header_cycles.size(), filler_ids.size() + 1));
      end else begin
        if (sb.header_cycles[filler_ids.size()] < sb.post_cycles[0]) begin
          sb.error($sformatf("%s not exercised: every header was accepted ahead of P1", name));
        end
        foreach (filler_ids[i]) begin
          expect_flush_mark(filler_ids[i], sb.header_cycles[i + 1] >= sb.post_cycles[0],
                            $sformatf("%s: header accepted in cycle %0d, P1 in cycle %0d", name, sb.header_cycles[i + 1],
                                      sb.post_cycles[0]));
        end
      end
      sb.check_flush(name, 0);
      overflow_clear(sb.returns_seen, 1'b1, {name, ": OVF_CLEAR after the flush"});
    endtask

    task test_ordering();
      logic [31:0] cookie;
      logic [31:0] cookie_b;
      logic [31:0] cookie_w;
      logic [31:0] data;
      logic [71:0] key;
      logic [71:0] key_b;
      logic [31:0] pool_wild[8];
      logic [31:0] pool_bank[8];
      int unsigned pool_msg[8];
      int gap_low;
      int gap_high;
      int unsigned msg_id;
      int unsigned msg_b;
      int unsigned msg_c;
      int unsigned msg_d;
      int unsigned notified;
      int errors_before;
      int banks[$];
      bit ok;
      bit slverr;

      // registers
      apb_expect(REG_ID, 32'h544d4501, 32'hffff_ffff, "ID");
      apb.access(1'b0, 12'hffc, 32'd0, data, ok, slverr);
      if (!ok || !slverr || data != 0) begin
        sb.error($sformatf("unmapped read: ok %0d pslverr %0d prdata %08h, expected pslverr 1 and prdata 0", ok, slverr, data));
      end
      apb_write(REG_IRQ_ENABLE, 32'h0000_0015);
      apb_expect(REG_IRQ_ENABLE, 32'h0000_0015, 32'h0000_001f, "IRQ_ENABLE");
      apb_write(REG_IRQ_ENABLE, 32'h0);
      apb_expect(REG_RING_BASE_LO, 32'h0000_0000, 32'hffff_ffff, "RING_BASE_LO");
      apb_expect(REG_RING_BASE_HI, 32'h0000_0080, 32'hffff_ffff, "RING_BASE_HI");
      apb_expect(REG_RING_CTRL, 32'h0000_1001, 32'h0000_1f01, "RING_CTRL");
      apb_write(REG_INJ_TARGET, 32'h0005_2a03);
      apb_write(REG_INJ_BIT_A, 32'h0000_017f);
      apb_write(REG_INJ_BIT_B, 32'h0000_0055);
      apb_expect(REG_INJ_TARGET, 32'h0005_2a03, 32'h0007_3f07, "INJ_TARGET");
      apb_expect(REG_INJ_BIT_A, 32'h0000_017f, 32'h0000_017f, "INJ_BIT_A");
      apb_expect(REG_INJ_BIT_B, 32'h0000_0055, 32'h0000_017f, "INJ_BIT_B");

      // the low six bits of the ring base read 0; the read pointer reads back
      ring_program(1'b1, 64'h0000_0080_0000_0000 | 64'h3f, 16, 32'd0);
      apb_expect(REG_RING_BASE_LO, 32'h0000_0000, 32'hffff_ffff, "RING_BASE_LO low bits");
      apb_write(REG_RING_RDPTR, 32'h0000_0000);
      apb_expect(REG_RING_RDPTR, 32'h0000_0000, 32'hffff_ffff, "RING_RDPTR");
      config_settle();

      // postings that cross an unexpected header for their key, from empty tables
      for (int unsigned d = 1; d <= 12; d++) begin
        crossing_flush(d, d % 3, d % 4, $sformatf("posting %0d cycles behind an unexpected header, %s", d,
                                                  (d % 3 == 0) ? "no later header" : (d % 3 == 1) ? "a header right behind it" :
                                                  "a header after the flush"));
      end
      crossing_no_block();
      stale_window();
      check_queue_flush();
      crossing_flush_held();

      // the remaining cases carry the engine's count of unexpected verdicts in every posting, so no flush starts
      post_q.count_mode = COUNT_STREAM;

      // wildcard posting and header in one cycle: the posting is first
      hold_sources(1'b1);
      cookie = post_push(make_key(16'h0101, 24'h0, 32'd7), 1'b1, 1'b0, buffer_address(3), 256);
      msg_id = header_push(make_key(16'h0101, 24'd3, 32'd7), 100);
      launch(0, 0, "wildcard posting and header in one cycle");
      expect_outcome(msg_id, cookie, "wildcard posting and header in one cycle");

      // the same for a tag wildcard and for both wildcards, in one cycle and one cycle apart
      for (int kind = 0; kind < 4; kind++) begin
        hold_sources(1'b1);
        cookie = post_push(make_key(16'h0150 + 16'(kind), 24'd3, 32'd0), 1'b1 && kind >= 2, 1'b1, buffer_address(0), 64);
        msg_id = header_push(make_key(16'h0150 + 16'(kind), 24'd3, 32'd9), 64);
        launch(0, kind % 2, $sformatf("%s posting %0d cycles before its header", kind >= 2 ? "any-any" : "any-tag", kind % 2));
        expect_outcome(msg_id, cookie, $sformatf("%s posting %0d cycles before its header", kind >= 2 ? "any-any" : "any-tag", kind % 2));
      end

      // a wildcard posting and its header in one cycle, d cycles after an older wildcard of the same set was
      // consumed by another header
      gap_low = 1;
      gap_high = 12;
      void'($value$plusargs("consume_gap_low=%d", gap_low));
      void'($value$plusargs("consume_gap_high=%d", gap_high));
      for (int d = gap_low; d <= gap_high; d++) begin
        logic [15:0] context_id;
        context_id = 16'h0160 + 16'(d);
        cookie_w = post_push(make_key(context_id, 24'd0, 32'd3), 1'b1, 1'b0, buffer_address(0), 64);
        wait_idle(1000, "older wildcard");
        hold_sources(1'b1);
        msg_id = header_push(make_key(context_id, 24'd4, 32'd3), 64);
        payload_q.hold = 1'b0;
        header_q.hold = 1'b0;
        step(d);
        cookie = post_push(make_key(context_id, 24'd2, 32'd0), 1'b0, 1'b1, buffer_address(0), 64);
        msg_b = header_push(make_key(context_id, 24'd2, 32'd2), 64);
        post_q.hold = 1'b0;
        wait_idle(1000, "wildcard behind a consumed wildcard");
        expect_outcome(msg_id, cookie_w, $sformatf("older wildcard consumed %0d cycles ahead", d));
        expect_outcome(msg_b, cookie, $sformatf("wildcard posting and header in one cycle, %0d cycles after a consume in its set", d));

        // the same with bank postings of one key
        key = make_key(context_id, 24'd5, 32'd5);
        cookie_b = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
        wait_idle(1000, "older bank posting");
        hold_sources(1'b1);
        msg_id = header_push(key, 64);
        payload_q.hold = 1'b0;
        header_q.hold = 1'b0;
        step(d);
        cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
        msg_b = header_push(key, 64);
        post_q.hold = 1'b0;
        wait_idle(1000, "bank posting behind a consumed one");
        expect_outcome(msg_id, cookie_b, $sformatf("older bank posting consumed %0d cycles ahead", d));
        expect_outcome(msg_b, cookie, $sformatf("bank posting and header in one cycle, %0d cycles after a consume in its set", d));
      end

      // one cycle apart
      hold_sources(1'b1);
      cookie = post_push(make_key(16'h0102, 24'h0, 32'd7), 1'b1, 1'b0, buffer_address(0), 64);
      msg_id = header_push(make_key(16'h0102, 24'd3, 32'd7), 64);
      launch(0, 1, "wildcard posting one cycle before its header");
      expect_outcome(msg_id, cookie, "wildcard posting one cycle before its header");

      // header one cycle before the wildcard posting: unexpected, and the posting waits until the host has counted
      // it, so it stays for the next header (without that wait it is the crossing case above)
      hold_sources(1'b1);
      cookie = post_push(make_key(16'h0103, 24'h0, 32'd7), 1'b1, 1'b0, buffer_address(0), 64);
      msg_id = header_push(make_key(16'h0103, 24'd3, 32'd7), 64);
      launch(1, 0, "wildcard header one cycle before its posting", 1'b1);
      expect_outcome(msg_id, 32'd0, "wildcard header one cycle before its posting");
      msg_id = header_push(make_key(16'h0103, 24'd4, 32'd7), 64);
      wait_idle(1000, "wildcard posting behind an unmatched header");
      expect_outcome(msg_id, cookie, "wildcard posting behind an unmatched header");

      // bank posting and header in one cycle, and one cycle apart
      key = make_key(16'h0111, 24'd1, 32'd1);
      hold_sources(1'b1);
      cookie = post_push(key, 1'b0, 1'b0, buffer_address(5), 64);
      msg_id = header_push(key, 64);
      launch(0, 0, "bank posting and header in one cycle");
      expect_outcome(msg_id, cookie, "bank posting and header in one cycle");
      hold_sources(1'b1);
      cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      msg_id = header_push(key, 64);
      launch(0, 1, "bank posting one cycle before its header");
      expect_outcome(msg_id, cookie, "bank posting one cycle before its header");

      // a posting for key K made while an unmatched header for K is in flight waits until the host has counted the
      // header, so it is stored
      hold_sources(1'b1);
      cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      msg_id = header_push(key, 64);
      launch(1, 0, "bank posting one cycle behind an unmatched header", 1'b1);
      expect_outcome(msg_id, 32'd0, "bank posting one cycle behind an unmatched header");
      key_b = make_key(16'h0113, 24'd1, 32'd1);
      hold_sources(1'b1);
      cookie_b = post_push(key_b, 1'b0, 1'b0, buffer_address(0), 64);
      msg_b = header_push(key_b, 64);
      launch(3, 0, "bank posting three cycles behind an unmatched header", 1'b1);
      expect_outcome(msg_b, 32'd0, "bank posting three cycles behind an unmatched header");
      msg_id = header_push(key, 64);
      msg_b = header_push(key_b, 64);
      wait_idle(1000, "postings stored behind unmatched headers");
      expect_outcome(msg_id, cookie, "first posting stored behind an unmatched header");
      expect_outcome(msg_b, cookie_b, "second posting stored behind an unmatched header");

      // a posting that crosses an unexpected header: H1 waits for its payload while P1 is accepted 20 cycles later,
      // with H1's verdict already delivered, and H2 takes P1. P1's count includes H1, so no flush starts.
      errors_before = sb.errors;
      for (int late = 1; late < 2; late++) begin
        key = make_key(16'h0114 + 16'(late), 24'd3, 32'd3);
        hold_sources(1'b1);
        msg_id = header_push(key, 128);
        notified = sb.notifications_seen;
        header_q.hold = 1'b0;
        wait_accepted(1'b1, sb.count_header + 1, "crossing header H1");
        step(late * 20);
        cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
        post_q.hold = 1'b0;
        wait_accepted(1'b0, sb.count_post + 1, "crossing posting P1");
        if (sb.last_post_cycle - sb.last_header_cycle > 2 + 20 * late) begin
          sb.error($sformatf("crossing not exercised: P1 accepted %0d cycles after H1", sb.last_post_cycle - sb.last_header_cycle));
        end
        step(20);
        msg_b = header_push(key, 64);
        wait_accepted(1'b1, sb.count_header + 1, "crossing header H2");
        step(20);
        if (sb.notifications_seen != notified || seen_unx_valid) begin
          sb.error("crossing not exercised: the notification of H1 was presented before its payload was sent");
        end
        payload_q.hold = 1'b0;
        wait_idle(1000, "crossing");
        expect_outcome(msg_id, 32'd0, "crossing: H1 ahead of P1 leaves as unexpected");
        expect_outcome(msg_b, cookie, "crossing: P1 taken by H2");
      end
      if (sb.errors == errors_before) begin
        $display("NOTE crossing: H1 unexpected, P1 taken by H2");
      end

      // two headers on one key in consecutive cycles: the second gets the next posting
      key = make_key(16'h0112, 24'd2, 32'd2);
      cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      cookie_b = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      wait_idle(1000, "two postings");
      hold_sources(1'b1);
      msg_id = header_push(key, 64);
      msg_b = header_push(key, 64);
      msg_c = header_push(key, 64);
      launch_headers(3, "headers in consecutive cycles");
      expect_outcome(msg_id, cookie, "first of consecutive headers");
      expect_outcome(msg_b, cookie_b, "second of consecutive headers");
      expect_outcome(msg_c, 32'd0, "third of consecutive headers");

      // the same with both postings still in flight
      hold_sources(1'b1);
      cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      cookie_b = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      msg_id = header_push(key, 64);
      msg_b = header_push(key, 64);
      launch(0, 1, "consecutive headers behind postings in flight");
      expect_outcome(msg_id, cookie, "first header behind postings in flight");
      expect_outcome(msg_b, cookie_b, "second header behind postings in flight");

      // wildcard older than bank: the wildcard is taken first, the bank posting by the next header
      key = make_key(16'h0121, 24'd9, 32'd9);
      cookie_w = post_push(make_key(16'h0121, 24'd0, 32'd9), 1'b1, 1'b0, buffer_address(0), 64);
      cookie_b = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      wait_idle(1000, "wildcard then bank");
      hold_sources(1'b1);
      msg_id = header_push(key, 64);
      msg_b = header_push(key, 64);
      msg_c = header_push(key, 64);
      launch_headers(3, "wildcard older than bank");
      expect_outcome(msg_id, cookie_w, "wildcard older than bank, first header");
      expect_outcome(msg_b, cookie_b, "wildcard older than bank, second header");
      expect_outcome(msg_c, 32'd0, "wildcard older than bank, third header");

      // a wildcard older than bank postings A and B: consecutive headers take the wildcard, then A, then B
      key = make_key(16'h0125, 24'd5, 32'd5);
      cookie_w = post_push(make_key(16'h0125, 24'd0, 32'd5), 1'b1, 1'b0, buffer_address(0), 64);
      cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      cookie_b = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      wait_idle(1000, "wildcard then two bank postings");
      hold_sources(1'b1);
      msg_id = header_push(key, 64);
      msg_b = header_push(key, 64);
      msg_c = header_push(key, 64);
      msg_d = header_push(key, 64);
      launch_headers(4, "wildcard older than two bank postings");
      expect_outcome(msg_id, cookie_w, "wildcard older than A and B, first header");
      expect_outcome(msg_b, cookie, "wildcard older than A and B, second header takes A");
      expect_outcome(msg_c, cookie_b, "wildcard older than A and B, third header takes B");
      expect_outcome(msg_d, 32'd0, "wildcard older than A and B, fourth header");

      // bank older than wildcard
      key = make_key(16'h0122, 24'd9, 32'd9);
      cookie_b = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      cookie_w = post_push(make_key(16'h0122, 24'd9, 32'd0), 1'b0, 1'b1, buffer_address(0), 64);
      wait_idle(1000, "bank then wildcard");
      hold_sources(1'b1);
      msg_id = header_push(key, 64);
      msg_b = header_push(key, 64);
      hold_sources(1'b0);
      wait_idle(1000, "bank older than wildcard");
      expect_outcome(msg_id, cookie_b, "bank older than wildcard, first header");
      expect_outcome(msg_b, cookie_w, "bank older than wildcard, second header");

      // wildcard older than bank, all in flight with the headers
      key = make_key(16'h0123, 24'd4, 32'd4);
      hold_sources(1'b1);
      cookie_w = post_push(make_key(16'h0123, 24'd0, 32'd0), 1'b1, 1'b1, buffer_address(0), 64);
      cookie_b = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      msg_id = header_push(key, 64);
      msg_b = header_push(key, 64);
      launch(0, 1, "wildcard and bank postings in flight");
      expect_outcome(msg_id, cookie_w, "wildcard in flight older than bank");
      expect_outcome(msg_b, cookie_b, "bank in flight after wildcard");

      // the bank candidate left in the pool is released and found again later
      key = make_key(16'h0124, 24'd4, 32'd4);
      cookie_w = post_push(make_key(16'h0124, 24'd0, 32'd4), 1'b1, 1'b0, buffer_address(0), 64);
      cookie_b = post_push(key, 1'b0, 1'b0, buffer_address(0), 64);
      wait_idle(1000, "pool postings");
      msg_id = header_push(key, 64);
      wait_idle(1000, "pool first header");
      step(200);
      msg_b = header_push(key, 64);
      wait_idle(1000, "pool second header");
      expect_outcome(msg_id, cookie_w, "pool: wildcard first");
      expect_outcome(msg_b, cookie_b, "pool: released bank posting found later");

      // eight headers back to back each leave their bank posting in the pool behind an older wildcard, so
      // the pool fills as far as admission lets it before the drain; later headers find every one
      for (int i = 0; i < 8; i++) begin
        pool_wild[i] = post_push(make_key(16'h0180 + 16'(i), 24'd0, 32'd4), 1'b1, 1'b0, buffer_address(0), 64);
      end
      for (int i = 0; i < 8; i++) begin
        pool_bank[i] = post_push(make_key(16'h0180 + 16'(i), 24'd4, 32'd4), 1'b0, 1'b0, buffer_address(0), 64);
      end
      wait_idle(2000, "pool fill postings");
      hold_sources(1'b1);
      for (int i = 0; i < 8; i++) begin
        pool_msg[i] = header_push(make_key(16'h0180 + 16'(i), 24'd4, 32'd4), 64);
      end
      hold_sources(1'b0);
      wait_idle(2000, "pool fill headers");
      for (int i = 0; i < 8; i++) begin
        expect_outcome(pool_msg[i], pool_wild[i], "pool fill: wildcard first");
        pool_msg[i] = header_push(make_key(16'h0180 + 16'(i), 24'd4, 32'd4), 64);
      end
      wait_idle(2000, "pool fill released");
      for (int i = 0; i < 8; i++) begin
        expect_outcome(pool_msg[i], pool_bank[i], "pool fill: every released bank posting found later");
      end

      // a wildcard posting written into a set whose other way holds an older posting, while a posting of
      // another set waits behind it: the older posting is kept. Two more sets are written first, so that
      // neither set is in the write-through buffer; contexts 0x0e00 + 16k fold to five wildcard sets.
      cookie_w = post_push(make_key(16'h0e00, 24'd0, 32'd1), 1'b1, 1'b0, buffer_address(0), 64);
      cookie = post_push(make_key(16'h0e10, 24'd0, 32'd1), 1'b1, 1'b0, buffer_address(0), 64);
      void'(post_push(make_key(16'h0e20, 24'd0, 32'd1), 1'b1, 1'b0, buffer_address(0), 64));
      void'(post_push(make_key(16'h0e30, 24'd0, 32'd1), 1'b1, 1'b0, buffer_address(0), 64));
      wait_idle(1000, "older wildcard postings");
      void'(post_push(make_key(16'h0e00, 24'd0, 32'd1), 1'b1, 1'b0, buffer_address(0), 64));
      cookie_b = post_push(make_key(16'h0e10, 24'd0, 32'd1), 1'b1, 1'b0, buffer_address(0), 64);
      void'(post_push(make_key(16'h0e40, 24'd0, 32'd1), 1'b1, 1'b0, buffer_address(0), 64));
      wait_idle(1000, "wildcard postings into occupied sets");
      msg_id = header_push(make_key(16'h0e00, 24'd2, 32'd1), 64);
      msg_b = header_push(make_key(16'h0e10, 24'd2, 32'd1), 64);
      msg_c = header_push(make_key(16'h0e10, 24'd2, 32'd1), 64);
      for (int k = 0; k < 5; k++) begin
        void'(header_push(make_key(16'h0e00 + 16'(k << 4), 24'd3, 32'd1), 64));
      end
      wait_idle(1000, "wildcard postings into occupied sets matched");
      expect_outcome(msg_id, cookie_w, "older wildcard of the first set kept");
      expect_outcome(msg_b, cookie, "older wildcard of the second set kept");
      expect_outcome(msg_c, cookie_b, "younger wildcard of the second set");

      // wildcard sets are shared by contexts, bank sets by keys: neither matches across them
      for (int c = 16'h0130; c < 16'h0200; c++) begin
        if (c != 16'h0131 && wildcard_set(16'(c)) == wildcard_set(16'h0131)) begin
          cookie = post_push(make_key(16'(c), 24'd0, 32'd5), 1'b1, 1'b0, buffer_address(0), 64);
          msg_id = header_push(make_key(16'h0131, 24'd1, 32'd5), 64);
          wait_idle(1000, "shared wildcard set");
          expect_outcome(msg_id, 32'd0, "other context in the same wildcard set");
          msg_id = header_push(make_key(16'(c), 24'd1, 32'd5), 64);
          wait_idle(1000, "shared wildcard set");
          expect_outcome(msg_id, cookie, "own context in a shared wildcard set");
          break;
        end
      end

      // two wildcard postings in one set: oldest first whichever bit it uses
      cookie = post_push(make_key(16'h0140, 24'd0, 32'd6), 1'b1, 1'b0, buffer_address(0), 64);
      cookie_b = post_push(make_key(16'h0140, 24'd6, 32'd0), 1'b0, 1'b1, buffer_address(0), 64);
      wait_idle(1000, "two wildcards");
      msg_id = header_push(make_key(16'h0140, 24'd6, 32'd6), 64);
      msg_b = header_push(make_key(16'h0140, 24'd6, 32'd6), 64);
      msg_c = header_push(make_key(16'h0140, 24'd7, 32'd7), 64);
      wait_idle(1000, "two wildcards");
      expect_outcome(msg_id, cookie, "older wildcard first");
      expect_outcome(msg_b, cookie_b, "younger wildcard second");
      expect_outcome(msg_c, 32'd0, "no wildcard left");

      // every bank, in an order drawn from the seed
      banks = '{0, 1, 2, 3};
      banks.shuffle();
      foreach (banks[i]) begin
        pending_queue_lookups(banks[i]);
        queue_under_holds(banks[i]);
      end

      // stress the same rules at full rate
      traffic_contexts = 2;
      random_traffic(1500, 50, 90);
      wait_idle(20000, "ordering traffic");
      check_status("ordering");
    endtask

    // every way of every bank set: the tables are filled to their limit, emptied by headers and looked up again
    // with the same keys, which must find nothing. Then every set is filled again with one key of its own, and
    // eight times a header takes its oldest posting and a new posting takes the freed way, so that each way in turn
    // is the oldest against every other way allocated before and after it; headers then empty the set. Every set
    // count goes up to the limit and down to zero twice and no posting is returned. Keys are drawn from the seed.
    task table_sweep();
      logic [71:0] keys[256][$];
      logic [71:0] set_key[256];
      bit used[logic [71:0]];
      logic [71:0] key;
      int unsigned ids[$];
      int unsigned returns_before;
      int stored_before;
      int index;
      int filled;
      filled = 0;
      foreach (set_key[i]) begin
        set_key[i] = '0;
      end
      while (filled < 256) begin
        key = make_key(16'h0a00 + 16'(random_range(0, 255)), 24'(random_word()), random_word());
        index = key_bank(key) * 64 + key_set(key);
        if (!used.exists(key)) begin
          used[key] = 1'b1;
          if (keys[index].size() < BANK_WAYS) begin
            keys[index].push_back(key);
            if (keys[index].size() == BANK_WAYS) begin
              filled++;
            end
          end else if (set_key[index] == '0) begin
            set_key[index] = key;
          end
        end
      end
      foreach (set_key[i]) begin
        if (set_key[i] == '0) begin
          set_key[i] = keys[i][0] ^ 72'h1;
          while (key_bank(set_key[i]) * 64 + key_set(set_key[i]) != i || used.exists(set_key[i])) begin
            set_key[i] = set_key[i] + 72'h2;
          end
        end
      end
      returns_before = sb.returns_seen;
      stored_before = model.stored.size();
      for (int way = 0; way < BANK_WAYS; way++) begin
        for (int i = 0; i < 256; i++) begin
          void'(post_push(keys[i][way], 1'b0, 1'b0, buffer_address(0), 0));
        end
      end
      wait_idle(20000, "table sweep: every way filled");
      for (int way = 0; way < BANK_WAYS; way++) begin
        for (int i = 0; i < 256; i++) begin
          void'(header_push(keys[i][way], 0));
        end
      end
      wait_idle(20000, "table sweep: every way consumed");
      if (model.stored.size() != stored_before) begin
        sb.error($sformatf("table sweep: model holds %0d postings after every key was looked up, %0d before",
                           model.stored.size(), stored_before));
      end

      // consumed entries keep their tag words, and no lookup may take them again
      ids.delete();
      for (int i = 0; i < 256; i++) begin
        for (int way = 0; way < BANK_WAYS; way++) begin
          ids.push_back(header_push(keys[i][way], 0));
        end
      end
      wait_idle(20000, "table sweep: consumed keys looked up again");
      foreach (ids[i]) begin
        if (sb.predicted.exists(ids[i]) && sb.predicted[ids[i]] != 32'd0) begin
          sb.error($sformatf("table sweep: model matched message %0d to cookie %08h after its posting was consumed",
                             ids[i], sb.predicted[ids[i]]));
        end
      end

      // age order: one key a set, every way the oldest in turn
      for (int way = 0; way < BANK_WAYS; way++) begin
        for (int i = 0; i < 256; i++) begin
          void'(post_push(set_key[i], 1'b0, 1'b0, buffer_address(0), 0));
        end
      end
      wait_idle(20000, "table sweep: every way filled with one key a set");
      for (int turn = 0; turn < BANK_WAYS; turn++) begin
        for (int i = 0; i < 256; i++) begin
          void'(header_push(set_key[i], 0));
        end
        wait_idle(20000, $sformatf("table sweep: oldest posting of every set taken, turn %0d", turn));
        for (int i = 0; i < 256; i++) begin
          void'(post_push(set_key[i], 1'b0, 1'b0, buffer_address(0), 0));
        end
        wait_idle(20000, $sformatf("table sweep: freed way of every set taken again, turn %0d", turn));
      end
      for (int way = 0; way < BANK_WAYS; way++) begin
        for (int i = 0; i < 256; i++) begin
          void'(header_push(set_key[i], 0));
        end
      end
      wait_idle(20000, "table sweep: every set emptied in age order");
      if (model.stored.size() != stored_before) begin
        sb.error($sformatf("table sweep: model holds %0d postings after the age order sweep, %0d before",
                           model.stored.size(), stored_before));
      end
      if (sb.returns_seen != returns_before || model.overflow) begin
        sb.error($sformatf("table sweep: %0d postings returned, overflow state %0d, expected none", sb.returns_seen - returns_before,
                           model.overflow));
      end
    endtask

    task test_overflow();
      logic [71:0] key;
      logic [31:0] cookies[$];
      logic [31:0] cookie;
      logic [31:0] cookie_w;
      int unsigned msg_id;
      logic [31:0] cookie_first;
      logic [31:0] cookie_second;
      logic [31:0] status;
      int unsigned returns_before;
      int unsigned held;
      int unit;
      int set;
      logic [15:0] context_id;
      logic [15:0] other_context;
      logic [15:0] wildcard_context;
      apb_write(REG_IRQ_ENABLE, 32'h0000_001f);
      sb.host_hold = 1'b1;
      $display("NOTE aging: not reachable in simulation");

      // a flush while the wildcard unit's pending-insert queue makes its first pass after the power-up reset, with
      // fewer wildcard postings than the queue has slots, then every bank set counted up and down
      count_flush("flush with few wildcard postings since the reset", random_range(1, INSERT_QUEUE_DEPTH - 2));
      table_sweep();

      // fill one bank set; keys and sets are drawn from the seed
      context_id = 16'h0300 + 16'(random_range(0, 255));
      other_context = context_id ^ 16'h0400;
      wildcard_context = 16'h0800 + 16'(random_range(0, 16'h07ff));
      key = make_key(context_id, 24'(random_word()), random_word());
      for (int i = 0; i < BANK_WAYS; i++) begin
        cookies.push_back(post_push(key, 1'b0, 1'b0, buffer_address(i), 128));
      end
      wait_idle(2000, "fill bank set");

      // the ninth posting is returned and sets the overflow state
      cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 128);
      wait_idle(2000, "ninth posting");
      if (!model.overflow) begin
        sb.error("overflow: model did not return the ninth posting to a full set");
      end
      irq_expect(0, "overflow entered");

      // every posting is returned in the overflow state, also one to another set
      void'(post_push(key, 1'b0, 1'b0, buffer_address(0), 128));
      void'(post_push(make_key(other_context, 24'h1, 32'h1), 1'b0, 1'b0, buffer_address(0), 128));
      void'(post_push(make_key(other_context, 24'h0, 32'h1), 1'b1, 1'b0, buffer_address(0), 128));
      wait_idle(2000, "postings in overflow state");

      // a header frees a way, the next posting is still returned so that older stored ones keep their order
      msg_id = header_push(key, 100);
      wait_idle(2000, "header in overflow state");
      expect_outcome(msg_id, cookies[0], "oldest posting of the full set");
      void'(post_push(key, 1'b0, 1'b0, buffer_address(0), 128));
      wait_idle(2000, "posting after a freed way");

      // a header with no stored match leaves as unexpected
      msg_id = header_push(make_key(other_context, 24'h1, 32'h1), 64);
      wait_idle(2000, "unexpected in overflow state");
      expect_outcome(msg_id, 32'd0, "returned postings are not matched");

      // a wrong count is refused
      overflow_clear(sb.returns_seen + 3, 1'b0, "OVF_CLEAR with a wrong count");
      void'(post_push(key, 1'b0, 1'b0, buffer_address(0), 128));
      wait_idle(2000, "posting after refused clear");

      // a returned posting whose completion is still queued counts, so the host's lower count is refused
      cpl_sink.ready_percent = 0;
      returns_before = sb.returns_seen;
      cookie_first = post_push(key, 1'b0, 1'b0, buffer_address(0), 128);
      step(100);
      if (sb.returns_seen != returns_before || !seen_cpl_valid) begin
        sb.error("queued return not exercised: the returned completion was not held back");
      end
      overflow_clear(sb.returns_seen, 1'b0, "OVF_CLEAR while a returned completion is queued");

      // the refused clear leaves the overflow state, so the next posting is returned as well
      cookie_second = post_push(key, 1'b0, 1'b0, buffer_address(0), 128);
      wait_accepted(1'b0, sb.count_post + 1, "posting after the refused clear");
      step(20);
      cpl_sink.ready_percent = 100;
      wait_idle(2000, "queued return");
      if (sb.returns_seen != returns_before + 2) begin
        sb.error($sformatf("overflow: %0d returns seen for the queued posting and the one behind the refused clear, expected 2",
                           sb.returns_seen - returns_before));
      end

      // the host's full count is accepted; while the host holds those two, a header takes only an older posting
      overflow_clear(sb.returns_seen, 1'b1, "OVF_CLEAR with the engine's count");
      held = 0;
      foreach (sb.host_held[i]) begin
        if (sb.host_held[i].cookie == cookie_first || sb.host_held[i].cookie == cookie_second) begin
          held++;
        end
      end
      if (held != 2) begin
        sb.error($sformatf("overflow: the host model holds %0d of the two returned postings, expected 2", held));
      end
      msg_id = header_push(key, 128);
      wait_idle(2000, "header while the host holds returned postings");
      expect_outcome(msg_id, cookies[1], "stored postings in order after clear");

      // the host posts its held receives again
      sb.host_release();
      cookie = post_push(key, 1'b0, 1'b0, buffer_address(9), 128);
      wait_idle(2000, "posting after clear");
      for (int i = 2; i < BANK_WAYS; i++) begin
        msg_id = header_push(key, 128);
        wait_idle(2000, "drain bank set");
        expect_outcome(msg_id, cookies[i], "stored postings in order after clear");
      end
      msg_id = header_push(key, 128);
      wait_idle(2000, "drain bank set");
      expect_outcome(msg_id, cookie, "posting stored after clear comes last");
      msg_id = header_push(key, 128);
      wait_idle(2000, "drain bank set");
      expect_outcome(msg_id, 32'd0, "bank set empty");

      // third wildcard posting to one wildcard set
      cookie = post_push(make_key(wildcard_context, 24'h0, 32'h5), 1'b1, 1'b0, buffer_address(0), 64);
      cookie_w = post_push(make_key(wildcard_context, 24'h6, 32'h0), 1'b0, 1'b1, buffer_address(0), 64);
      wait_idle(2000, "fill wildcard set");
      void'(post_push(make_key(wildcard_context, 24'h0, 32'h9), 1'b1, 1'b0, buffer_address(0), 64));
      wait_idle(2000, "third wildcard posting");
      if (!model.overflow) begin
        sb.error("overflow: model did not return the third wildcard posting");
      end
      msg_id = header_push(make_key(wildcard_context, 24'h6, 32'h5), 64);
      wait_idle(2000, "wildcard set header");
      expect_outcome(msg_id, cookie, "oldest wildcard of the full set");
      msg_id = header_push(make_key(wildcard_context, 24'h6, 32'h5), 64);
      wait_idle(2000, "wildcard set header");
      expect_outcome(msg_id, cookie_w, "second wildcard of the full set");
      msg_id = header_push(make_key(wildcard_context, 24'h1, 32'h9), 64);
      wait_idle(2000, "wildcard set header");
      expect_outcome(msg_id, 32'd0, "returned wildcard posting is not matched");
      overflow_clear(sb.returns_seen, 1'b1, "OVF_CLEAR after the wildcard set");

      // a full set, and a younger wildcard posting for the same key one cycle later: the top decides at
      // admission, so the younger one is returned too
      key = make_key(context_id ^ 16'h0040, 24'(random_word()), random_word());
      cookies.delete();
      for (int i = 0; i < BANK_WAYS; i++) begin
        cookies.push_back(post_push(key, 1'b0, 1'b0, buffer_address(0), 64));
      end
      wait_idle(2000, "fill second bank set");
      hold_sources(1'b1);
      returns_before = sb.returns_seen;
      void'(post_push(key, 1'b0, 1'b0, buffer_address(0), 64));
      void'(post_push(make_key(key[71:56], 24'h0, key[31:0]), 1'b1, 1'b0, buffer_address(0), 64));
      sb.post_cycles.delete();
      sb.record_accepts = 1'b1;
      hold_sources(1'b0);
      wait_idle(2000, "full set then younger wildcard");
      sb.record_accepts = 1'b0;
      if (sb.post_cycles.size() != 2 || !model.overflow) begin
        sb.error("overflow: full set and younger wildcard case not exercised");
      end else begin

        // post_ready may fall for a cycle after each posting, so the nearest follower is accepted
        $display("note: younger wildcard posting accepted %0d cycles after the full set's posting",
                 sb.post_cycles[1] - sb.post_cycles[0]);
        if (sb.post_cycles[1] - sb.post_cycles[0] > 2) begin
          sb.error("overflow: the younger wildcard posting was not accepted right behind the full set's posting");
        end
      end
      if (sb.returns_seen != returns_before + 2) begin
        sb.error($sformatf("overflow: %0d of the full set's posting and the younger wildcard returned, expected both",
                           sb.returns_seen - returns_before));
      end
      status_settle();
      apb_read(REG_STATUS, status);
      if (!status[0]) begin
        sb.error("overflow: STATUS.overflow is 0 after the full set and the younger wildcard");
      end
      msg_id = header_push(key, 64);
      wait_idle(2000, "header after full set and wildcard");
      expect_outcome(msg_id, cookies[0], "oldest bank posting, not the returned wildcard");
      overflow_clear(sb.returns_seen, 1'b1, "OVF_CLEAR after the younger wildcard case");
      for (int i = 1; i < BANK_WAYS; i++) begin
        msg_id = header_push(key, 64);
      end
      wait_idle(4000, "drain second bank set");

      // one set filled, emptied and filled again, so that its count passes every value twice
      unit = random_range(0, 3);
      set = random_range(0, 63);
      key = key_in_set(16'h0330, unit, set);
      for (int round = 0; round < 2; round++) begin
        cookies.delete();
        for (int i = 0; i < BANK_WAYS; i++) begin
          cookies.push_back(post_push(key, 1'b0, 1'b0, buffer_address(0), 64));
        end
        wait_idle(2000, $sformatf("fill set %0d of bank %0d", set, unit));
        returns_before = sb.returns_seen;
        void'(post_push(key, 1'b0, 1'b0, buffer_address(0), 64));
        wait_idle(2000, "ninth posting to the chosen set");
        if (sb.returns_seen != returns_before + 1) begin
          sb.error($sformatf("overflow: the ninth posting to the chosen set was not returned in round %0d", round));
        end
        overflow_clear(sb.returns_seen, 1'b1, "OVF_CLEAR after the chosen set");
        sb.host_release();
        for (int i = 0; i < BANK_WAYS; i++) begin
          msg_id = header_push(key, 64);
          wait_idle(2000, "empty the chosen set");
          expect_outcome(msg_id, cookies[i], "the chosen set in order");
        end
      end

      // with completions stopped, returned postings fill the delivery partition's verdict queue and
      // then the return queue at the top until post_ready stays low; they still leave in posting order
      for (int i = 0; i < BANK_WAYS; i++) begin
        void'(post_push(key, 1'b0, 1'b0, buffer_address(0), 64));
      end
      wait_idle(2000, "fill the chosen set again");
      cpl_sink.ready_percent = 0;
      void'(post_push(key, 1'b0, 1'b0, buffer_address(0), 64));
      for (int i = 0; i < 60; i++) begin
        void'(post_push(make_key(context_id ^ 16'h0080, 24'(i), 32'h1), 1'b0, 1'b0, buffer_address(0), 64));
      end
      step(400);
      if (post_q.pending() == 0) begin
        sb.error("return queues not exercised: every posting was accepted while completions were stopped");
      end
      cpl_sink.ready_percent = 100;
      wait_idle(4000, "returns behind stopped completions");
      overflow_clear(sb.returns_seen, 1'b1, "OVF_CLEAR after returns behind stopped completions");
      sb.host_release();
      for (int i = 0; i < BANK_WAYS; i++) begin
        void'(header_push(key, 64));
      end
      wait_idle(2000, "empty the chosen set again");
      count_flush("posting whose unexpected count differs in one bit");

      check_status("overflow");
    endtask

    // a posting whose count differs from the engine's in one bit from 5 to 15 drawn from the seed, which misses more
    // than 16 unexpected headers or counts more than the engine, with postings stored and no header in flight: the
    // flush returns it and every stored posting, and a later header gets the flush bit
    // wildcards adds that many wildcard postings on distinct wildcard sets
    task count_flush(string name, int wildcards = 0);
      logic [71:0] keys[$];
      logic [71:0] key;
      logic [31:0] cookie;
      longint unsigned seq;
      int unsigned msg_id;
      int bit_index;
      int kind;
      int stored_before;
      int mode;
      mode = post_q.count_mode;
      stored_before = model.stored.size();
      store_others(random_range(1, 10), 16'h0350, -1, -1, keys);
      for (int i = 0; i < wildcards; i++) begin
        key = make_key(16'h0380 + 16'(i), 24'(random_word()), random_word());
        kind = random_range(0, 2);
        if (posting_safe(key, kind != 1, kind != 0)) begin
          void'(post_push(key, kind != 1, kind != 0, buffer_address(0), 0));
          keys.push_back(key);
        end
      end
      wait_idle(2000, {name, ": postings stored"});
      bit_index = random_range(5, 15);
      seq = model.sequence_number;
      post_q.count_mode = COUNT_FIXED;
      cookie = post_push(random_key(16'h0360), 1'b0, 1'b0, buffer_address(0), 64,
                         16'(model.count_unexpected) ^ (16'd1 << bit_index));
      wait_idle(2000, name);
      wait_flush_end(name);
      post_q.count_mode = COUNT_HOST;
      $display("%s: bit %0d, %0d postings flushed", name, bit_index, model.flushed.size());
      expect_returned(cookie, seq, CPL_RETURN_OVERFLOW, {name, ": the posting itself is returned"});
      if (model.flushed.size() != stored_before + keys.size() + 1) begin
        sb.error($sformatf("%s: model flushed %0d postings, the rules give %0d", name, model.flushed.size(),
                           stored_before + keys.size() + 1));
      end
      sb.check_flush(name, 0);
      expect_flush_status(1'b0, name);
      msg_id = header_push(keys[0], 64);
      wait_idle(2000, name);
      expect_outcome(msg_id, 32'd0, {name, ": header after the flush point"});
      expect_flush_mark(msg_id, 1'b1, {name, ": header after the flush point"});
      overflow_clear(sb.returns_seen, 1'b1, {name, ": OVF_CLEAR after the flush"});
      sb.host_release();
      cookie = post_push(keys[0], 1'b0, 1'b0, buffer_address(0), 64);
      wait_idle(2000, name);
      msg_id = header_push(keys[0], 64);
      wait_idle(2000, name);
      expect_outcome(msg_id, cookie, {name, ": matching after the clear"});
      post_q.count_mode = mode;
    endtask

    // postings on keys drawn from the seed that the posting rule stores, outside one set
    task store_others(int count, logic [15:0] context_base, int unit, int set, output logic [71:0] keys[$]);
      logic [71:0] key;
      bit src_any;
      int other_unit;
      int other_set;
      keys.delete();
      for (int tries = 0; keys.size() < count; tries++) begin
        if (tries >= 100000 || model.overflow) begin
          sb.error($sformatf("bench: %0d of %0d postings found a set with room (overflow state %0d)", keys.size(), count,
                             model.overflow));
          break;
        end
        key = random_key(context_base);
        src_any = random_range(0, 7) == 0;
        model.posting_place(key, src_any, 1'b0, other_unit, other_set);
        if ((other_unit != unit || other_set != set) && posting_safe(key, src_any, 1'b0)) begin
          void'(post_push(key, src_any, 1'b0, buffer_address(0), 0));
          keys.push_back(key);
        end
      end
    endtask

    // an uncorrectable error in a random way of a full set. The error is injected with no header around it, and
    // a header for the set's key follows with three more behind it at once: the flush point is ahead of the first,
    // whether its lookup or the scrubber finds the error, so none of them takes a posting. With lookup 0 no header
    // follows and the scrubber finds the error while postings to other sets stream in; a posting ahead of the
    // flush point is returned by the flush and one behind it at admission, both with status 3, so the stream
    // needs no exact point. Every stored posting is returned, the broken one with status 5 and sequence number 0,
    // the others with status 3 and their sequence numbers.
    // hold_open stops completions, so that the returns cannot all be sent and the flush stays in progress:
    // STATUS reads overflow and flushing, hdr_ready stays 0 and an OVF_CLEAR with the final count is refused.
    // Headers after the point leave as unexpected with the flush bit until the clear, and matching resumes after.
    // refill consumes the set's oldest posting and stores another, so that one way was freed and taken again.
    task ecc_flush(int unit, logic [71:0] key, bit src_any, bit tag_any, bit lookup, bit hold_open, bit refill, string name);
      logic [71:0] other_keys[$];
      logic [31:0] cookies[$];
      logic [31:0] cookie;
      logic [31:0] returned;
      logic [71:0] stream_key;
      int stream_unit;
      int stream_set;
      bit observed;
      int unsigned probe_id;
      int unsigned probe_ids[$];
      int unsigned later_ids[$];
      int unsigned waited;
      int set;
      int place_unit;
      int way;
      int bit_a;
      int bit_b;
      int ways;
      model.posting_place(key, src_any, tag_any, place_unit, set);
      if (place_unit != unit) begin
        sb.error($sformatf("%s: bench: key %018h is placed in unit %0d, not %0d", name, key, place_unit, unit));
      end
      ways = model.capacity(unit);
      for (int i = 0; i < ways; i++) begin
        cookies.push_back(post_push(key, src_any, tag_any, buffer_address(0), 0));
      end
      wait_idle(2000, {name, ": set filled"});
      if (refill) begin
        probe_id = header_push(key, 0);
        wait_idle(2000, {name, ": oldest posting consumed"});
        expect_outcome(probe_id, cookies[0], {name, ": oldest posting consumed"});
        void'(post_push(key, src_any, tag_any, buffer_address(0), 0));
      end
      store_others(hold_open ? 64 : random_range(0, 12), 16'h0490, unit, set, other_keys);
      wait_idle(4000, {name, ": other postings stored"});
      if (model.overflow) begin
        sb.error($sformatf("%s not exercised: the overflow state is set before the error", name));
      end
      if (hold_open) begin
        cpl_sink.ready_percent = 0;
      end

      way = random_range(0, ways - 1);
      random_bit_pair(bit_a, bit_b);
      $display("%s: bits %0d and %0d of way %0d of set %0d of unit %0d, %0d postings stored", name, bit_a, bit_b, way, set,
               unit, model.stored.size());
      // no transfer comes between the model's flush point and the injection, and the scrubber may find the error
      // as soon as it lands
      if (lookup) begin
        model.flush_ecc(unit, set);
        inject(unit, set, way, bit_a, bit_b);
        step(100);
        for (int i = 0; i < 4; i++) begin
          probe_ids.push_back(header_push((i > 0 && other_keys.size() >= i) ? other_keys[i - 1] : key, 0));
        end
      end else begin

        // postings to other sets stream in until the flush returns one of the set's postings
        post_q.gap = 3;
        observed = 1'b0;
        fork
          begin
            for (waited = 0; waited < 8000 && !observed; waited++) begin
              if (post_q.pending() < 2) begin
                stream_key = random_key(16'h04a0);
                model.posting_place(stream_key, 1'b0, 1'b0, stream_unit, stream_set);
                if ((stream_unit != unit || stream_set != set) && posting_safe(stream_key, 1'b0, 1'b0, 1'b1)) begin
                  void'(post_push(stream_key, 1'b0, 1'b0, buffer_address(0), 0));
                end
              end
              step(1);
              foreach (sb.received[i]) begin
                if (sb.received[i].cookie == cookies[ways - 1]) begin
                  observed = 1'b1;
                end
              end
            end
          end
          begin
            step(50);
            model.flush_ecc(unit, set);
            inject(unit, set, way, bit_a, bit_b);
          end
        join
        if (!observed) begin
          sb.error($sformatf("%s: the set's posting %08h was not returned 8000 cycles after the error", name, cookies[ways - 1]));
        end
        wait_idle(4000, {name, ": postings around the flush"});
        post_q.gap = 1;
      end

      if (hold_open) begin
        step(300);
        if (model.returns.size() == 0) begin
          sb.error($sformatf("%s not exercised: every return was sent while completions were stopped", name));
        end
        expect_flush_status(1'b1, {name, ": during the flush"});
        later_ids.push_back(header_push((other_keys.size() > 0) ? other_keys[random_range(0, other_keys.size() - 1)] : key, 0));
        expect_headers_held(50, {name, ": header during the flush"});
        overflow_clear(model.returned_count, 1'b0, {name, ": OVF_CLEAR with the final count during the flush"}, 1'b1);
        apb_read(REG_RETURNED, returned);
        overflow_clear(returned[15:0], 1'b0, {name, ": OVF_CLEAR with RETURNED during the flush"}, 1'b1);
        expect_flush_status(1'b1, {name, ": after the refused clears"});
        cpl_sink.ready_percent = 100;
      end
      wait_idle(6000, {name, ": flush"});
      wait_flush_end(name);
      expect_flush_status(1'b0, {name, ": after the flush"});
      sb.check_flush(name, 1);
      foreach (probe_ids[i]) begin
        expect_outcome(probe_ids[i], 32'd0, {name, ": header behind the flush point"});
        expect_flush_mark(probe_ids[i], 1'b1, {name, ": header behind the flush point"});
      end
      apb_expect(REG_RETURNED, model.returned_count, 32'h0000_ffff, {name, ": RETURNED"});

      // headers for flushed postings leave as unexpected with the flush bit
      for (int i = 0; i < 3 && i < other_keys.size(); i++) begin
        later_ids.push_back(header_push(other_keys[i], 0));
      end
      later_ids.push_back(header_push(key, 0));
      wait_idle(2000, {name, ": headers after the flush"});
      foreach (later_ids[i]) begin
        expect_outcome(later_ids[i], 32'd0, {name, ": header after the flush point"});
        expect_flush_mark(later_ids[i], 1'b1, {name, ": header after the flush point"});
      end
      overflow_clear(sb.returns_seen, 1'b1, {name, ": OVF_CLEAR after the flush"});
      sb.host_release();

      // matching as usual afterwards
      cookie = post_push(key, src_any, tag_any, buffer_address(0), 0);
      wait_idle(2000, name);
      probe_id = header_push(key, 0);
      wait_idle(2000, name);
      expect_outcome(probe_id, cookie, {name, ": matching after the clear"});
    endtask

    // returns queued behind one another keep their own status. In the overflow state, with completions stopped,
    // postings returned at admission use up the verdict credits and fill the return queue. A flush for an
    // uncorrectable error then returns a full set while completions are taken in about one cycle of 50.
    task ecc_flush_queued(string name);
      logic [71:0] key;
      logic [71:0] other_keys[$];
      logic [31:0] cookie;
      longint unsigned seq;
      int unsigned probe_id;
      int unsigned returns_before;
      int unit;
      int set;
      int way;
      int bit_a;
      int bit_b;
      unit = random_range(0, 3);
      set = random_range(0, 63);
      key = key_in_set(16'h04b0, unit, set);
      for (int i = 0; i < BANK_WAYS; i++) begin
        void'(post_push(key, 1'b0, 1'b0, buffer_address(0), 0));
      end
      wait_idle(2000, {name, ": set filled"});
      store_others(random_range(4, 12), 16'h04c0, unit, set, other_keys);
      wait_idle(4000, {name, ": other postings stored"});
      if (model.overflow) begin
        sb.error($sformatf("%s not exercised: the overflow state is set before the set is overfilled", name));
      end

      // one more posting of the set's key finds the set full and is returned
      seq = model.sequence_number;
      cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 0);
      wait_idle(2000, {name, ": set overfilled"});
      if (!model.overflow) begin
        sb.error($sformatf("%s not exercised: the overflow state is not set", name));
      end
      expect_returned(cookie, seq, CPL_RETURN_OVERFLOW, {name, ": the posting that found the set full"});

      // completions stopped: returns at admission until the credits are used up and the queue is full
      returns_before = sb.returns_seen;
      cpl_sink.ready_percent = 0;
      for (int i = 0; i < 48; i++) begin
        void'(post_push(random_key(16'h04d0), 1'b0, 1'b0, buffer_address(0), 0));
      end
      step(400);
      if (post_q.pending() == 0) begin
        sb.error($sformatf("%s not exercised: all 48 postings were taken while completions were stopped", name));
      end
      $display("%s: %0d postings wait at the port, %0d returns received, with completions stopped", name, post_q.pending(),
               sb.returns_seen - returns_before);

      // no posting is taken between the model's flush point and the injection, since the queue is full
      way = random_range(0, BANK_WAYS - 1);
      random_bit_pair(bit_a, bit_b);
      $display("%s: bits %0d and %0d of way %0d of set %0d of unit %0d, %0d postings stored", name, bit_a, bit_b, way, set,
               unit, model.stored.size());
      model.flush_ecc(unit, set);
      inject(unit, set, way, bit_a, bit_b);
      cpl_sink.ready_percent = 2;
      wait_idle(40000, {name, ": flush with completions slowed"});
      cpl_sink.ready_percent = 100;
      wait_flush_end(name);
      expect_flush_status(1'b0, {name, ": after the flush"});
      sb.check_flush(name, 1);
      apb_expect(REG_RETURNED, model.returned_count, 32'h0000_ffff, {name, ": RETURNED"});
      overflow_clear(sb.returns_seen, 1'b1, {name, ": OVF_CLEAR after the flush"});
      sb.host_release();

      // matching as usual afterwards
      cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 0);
      wait_idle(2000, name);
      probe_id = header_push(key, 0);
      wait_idle(2000, name);
      expect_outcome(probe_id, cookie, {name, ": matching after the clear"});
    endtask

    // an uncorrectable error in every way of the set of a posting, so that the posting's own entry is broken
    // whichever way holds it; injections into free ways change nothing that is read
    task inject_set(int unit, int set, int bit_a, int bit_b);
      apb_write(REG_INJ_BIT_A, 32'(bit_a) | 32'h100);
      apb_write(REG_INJ_BIT_B, 32'(bit_b) | 32'h100);
      for (int way = 0; way < model.capacity(unit); way++) begin
        apb_write(REG_INJ_TARGET, 32'(unit) | (32'(set) << 8) | (32'(way) << 16));
        apb_write(REG_INJ_GO, 32'd1);
      end
    endtask

    // the counterexamples of the message model's variants: P0 on key A and P1 with tag_any on A's context and
    // source, or P0 and P1 filling a wildcard set behind a third posting that finds it full
    task ecc_message_cases();
      logic [71:0] key;
      logic [71:0] key_b;
      logic [31:0] first_cookie;
      logic [31:0] second_cookie;
      logic [31:0] status;
      longint unsigned seq;
      longint unsigned first_seq;
      int unsigned msg_id;
      int unsigned base_count;
      int unit;
      int set;
      int bit_a;
      int bit_b;
      string name;

      // a lookup meets P0's error: the flush point is ahead of H0, which does not take P1
      name = "uncorrectable error in the only bank posting of a key, wildcard posting behind it";
      key = random_key(16'h04c0);
      model.posting_place(key, 1'b0, 1'b0, unit, set);
      first_seq = model.sequence_number;
      first_cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 0);
      seq = model.sequence_number + 1;
      second_cookie = post_push(make_key(key[71:56], key[55:32], 32'h0), 1'b0, 1'b1, buffer_address(0), 0);
      wait_idle(2000, name);
      random_bit_pair(bit_a, bit_b);
      model.flush_ecc(unit, set);
      inject_set(unit, set, bit_a, bit_b);
      step(100);
      msg_id = header_push(key, 0);
      wait_idle(6000, name);
      wait_flush_end(name);
      expect_outcome(msg_id, 32'd0, {name, ": H0 takes nothing"});
      expect_flush_mark(msg_id, 1'b1, {name, ": H0 is behind the flush point"});
      expect_returned(first_cookie, first_seq, CPL_RETURN_ECC, {name, ": P0 returned with status 5"});
      expect_returned(second_cookie, seq, CPL_RETURN_OVERFLOW, {name, ": P1 returned with status 3"});
      sb.check_flush(name, 1);
      overflow_clear(sb.returns_seen, 1'b1, {name, ": OVF_CLEAR after the flush"});

      // the scrubber finds P0's error, and H0 follows the flush
      name = "uncorrectable error in a bank posting found by the scrubber, header after the flush";
      key = random_key(16'h04d0);
      model.posting_place(key, 1'b0, 1'b0, unit, set);
      first_seq = model.sequence_number;
      first_cookie = post_push(key, 1'b0, 1'b0, buffer_address(0), 0);
      seq = model.sequence_number + 1;
      second_cookie = post_push(make_key(key[71:56], key[55:32], 32'h0), 1'b0, 1'b1, buffer_address(0), 0);
      wait_idle(2000, name);
      random_bit_pair(bit_a, bit_b);
      model.flush_ecc(unit, set);
      inject_set(unit, set, bit_a, bit_b);
      wait_idle(8000, name);
      wait_flush_end(name);
      msg_id = header_push(key, 0);
      wait_idle(2000, name);
      expect_outcome(msg_id, 32'd0, {name, ": H0 takes nothing"});
      expect_flush_mark(msg_id, 1'b1, {name, ": H0 is behind the flush point"});
      expect_returned(first_cookie, first_seq, CPL_RETURN_ECC, {name, ": P0 returned with status 5"});
      expect_returned(second_cookie, seq, CPL_RETURN_OVERFLOW, {name, ": P1 returned with status 3"});
      expect_flush_status(1'b0, name);
      overflow_clear(sb.returns_seen, 1'b1, {name, ": OVF_CLEAR after the flush"});

      // in the overflow state of a full wildcard set the scrubber finds an error there; an OVF_CLEAR with the count
      // of the returns before it is refused during the flush, and a posting made then is returned
      name = "uncorrectable error in a full wildcard set in the overflow state";
      key = random_key(16'h04e0);
      key_b = random_key(16'h04f0);
      base_count = sb.returns_seen;
      first_cookie = post_push(make_key(key[71:56], key[55:32], 32'h0), 1'b0, 1'b1, buffer_address(0), 0);
      second_cookie = post_push(make_key(key[71:56], 24'h0, key[31:0]), 1'b1, 1'b0, buffer_address(0), 0);
      wait_idle(2000, name);
      void'(post_push(make_key(key[71:56], key[55:32], 32'h0), 1'b0, 1'b1, buffer_address(0), 0));
      wait_idle(2000, name);
      if (!model.overflow || sb.returns_seen != base_count + 1) begin
        sb.error($sformatf("%s not exercised: the third posting was not returned", name));
      end
      random_bit_pair(bit_a, bit_b);
      model.flush_ecc(WILDCARD_UNIT, wildcard_set(key[71:56]));
      inject(WILDCARD_UNIT, wildcard_set(key[71:56]), random_range(0, 1), bit_a, bit_b);
      status = 32'd0;
      for (int reads = 0; reads < 200 && !status[4]; reads++) begin
        apb_read(REG_STATUS, status);
      end
      if (!status[4]) begin
        sb.error($sformatf("%s: STATUS.flushing never read 1", name));
      end
      overflow_clear(base_count + 1, 1'b0, {name, ": OVF_CLEAR during the flush"}, 1'b1);
      void'(post_push(key_b, 1'b0, 1'b0, buffer_address(0), 0));
      wait_idle(6000, name);
      wait_flush_end(name);
      sb.check_flush(name, 1);
      if (sb.returns_seen != base_count + 4) begin
        sb.error($sformatf("%s: %0d returns, expected 4", name, sb.returns_seen - base_count));
      end
      overflow_clear(base_count + 4, 1'b1, {name, ": OVF_CLEAR after the flush"});
    endtask

    task test_ecc();
      logic [71:0] key;
      logic [31:0] cookies[$];
      logic [31:0] data;
      logic [15:0] context_id;
      int unsigned msg_id;
      int unsigned msg_b;
      int unsigned ids[$];
      int unit;
      int set;
      int way;
      int bit_a;
      int bit_b;
      int order[$];
      int unsigned corrected;
      logic [71:0] set_keys[$];
      logic [71:0] stream_keys[$];
      logic [31:0] stream_cookies[$];
      int unsigned stream_ids[$];
      int set_count[64];
      int key_bit;
      apb_write(REG_IRQ_ENABLE, 32'h0000_001f);

      // single-bit errors in every way of a full bank set, in every bank, each at its own codeword bit taken from a
      // list of all 128 in an order drawn from the seed. The set's eight postings share one key, with two any-tag
      // postings of that key among them in age order, so that the final select compares the bank entries' sequence
      // numbers with theirs. The scrubber meets the errors before any lookup, so its correction is what the headers
      // see: one header for each posting takes them oldest first.
      for (int i = 0; i < 128; i++) begin
        order.push_back(i);
      end
      for (int i = 127; i > 0; i--) begin
        bit_b = random_range(0, i);
        bit_a = order[i];
        order[i] = order[bit_b];
        order[bit_b] = bit_a;
      end
      corrected = 0;
      for (unit = 0; unit < 4; unit++) begin
        set = random_range(0, 63);
        key = key_in_set(16'h0400 + 16'(random_range(0, 255)), unit, set);
        cookies.delete();
        for (int i = 0; i < BANK_WAYS; i++) begin
          cookies.push_back(post_push(key, 1'b0, 1'b0, buffer_address(i * 7), 64));
          if (i == 3 || i == BANK_WAYS - 2) begin
            cookies.push_back(post_push(key, 1'b0, 1'b1, buffer_address(i * 5), 64));
          end
        end
        wait_idle(2000, "fill set for single-bit errors");
        apb_write(REG_INJ_BIT_B, 32'd0);
        for (way = 0; way < BANK_WAYS; way++) begin
          bit_a = order[(unit * BANK_WAYS + way) % 128];
          apb_write(REG_INJ_TARGET, 32'(unit) | (32'(set) << 8) | (32'(way) << 16));
          apb_write(REG_INJ_BIT_A, 32'(bit_a) | 32'h100);
          apb_write(REG_INJ_GO, 32'd1);
        end
        step(600);
        ids.delete();
        foreach (cookies[i]) begin
          ids.push_back(header_push(key, 64));
        end
        wait_idle(2000, "single-bit error lookups");
        foreach (cookies[i]) begin
          expect_outcome(ids[i], cookies[i], $sformatf("corrected entries of bank %0d match in order", unit));
        end
      end
      status_settle();
      apb_read(REG_CNT_ECC_CORR, data);
      if (data < 4 || data > 4 * BANK_WAYS) begin
        sb.error($sformatf("CNT_ECC_CORR %0d after %0d single-bit errors in valid entries", data, 4 * BANK_WAYS));
      end
      corrected = data;
      irq_expect(1, "ecc corrected");
      order.delete();

      // single-bit errors in both ways of a wildcard set, one of them in a check bit
      context_id = 16'h0410 + 16'(random_range(0, 255));
      cookies.delete();
      cookies.push_back(post_push(make_key(context_id, 24'h0, 32'h3), 1'b1, 1'b0, buffer_address(1), 64));
      cookies.push_back(post_push(make_key(context_id, 24'h0, 32'h3), 1'b1, 1'b0, buffer_address(2), 64));
      wait_idle(2000, "fill wildcard set");
      way = random_range(0, 1);
      inject(WILDCARD_UNIT, wildcard_set(context_id), way, random_range(0, 119), -1);
      inject(WILDCARD_UNIT, wildcard_set(context_id), 1 - way, random_range(120, 127), -1);
      step(100);
      msg_id = header_push(make_key(context_id, 24'h4, 32'h3), 64);
      wait_idle(2000, "wildcard single-bit");
      expect_outcome(msg_id, cookies[0], "corrected wildcard entries in order");
      msg_id = header_push(make_key(context_id, 24'h5, 32'h3), 64);
      wait_idle(2000, "wildcard single-bit");
      expect_outcome(msg_id, cookies[1], "corrected wildcard entries in order");
      status_settle();
      apb_read(REG_CNT_ECC_CORR, data);
      if (data <= corrected) begin
        sb.error($sformatf("CNT_ECC_CORR %0d did not grow after wildcard single-bit errors", data));
      end

      // injections land while postings are inserted into the same set
      key = random_key(16'h0420);
      model.posting_place(key, 1'b0, 1'b0, unit, set);
      cookies.delete();
      post_q.gap = 24;
      for (int i = 0; i < BANK_WAYS; i++) begin
        cookies.push_back(post_push(key, 1'b0, 1'b0, buffer_address(i * 9), 100));
      end
      for (way = 0; way < BANK_WAYS; way++) begin
        inject(unit, set, way, random_range(0, 119), -1);
      end
      wait_idle(4000, "inserts during injections");
      post_q.gap = 1;
      step(100);
      for (int i = 0; i < BANK_WAYS; i++) begin
        msg_id = header_push(key, 100);
      end
      wait_idle(4000, "lookups after inserts during injections");

      // uncorrectable errors: a bank set found by a lookup while the flush is held open, a wildcard set found by
      // a lookup, a wildcard set whose older posting was consumed, and a bank set that only the scrubber reads
      unit = random_range(0, 3);
      ecc_flush(unit, key_in_set(16'h0430, unit, random_range(0, 63)), 1'b0, 1'b0, 1'b1, 1'b1, 1'b0,
                "uncorrectable bank error found by a lookup");
      irq_expect(2, "ecc uncorrected");
      irq_expect(0, "overflow entered by the flush");
      context_id = 16'h0440 + 16'(random_range(0, 255));
      ecc_flush(WILDCARD_UNIT, make_key(context_id, 24'h0, random_word()), 1'b0, 1'b1, 1'b1, 1'b0, 1'b0,
                "uncorrectable wildcard error found by a lookup");
      context_id = 16'h0450 + 16'(random_range(0, 255));
      ecc_flush(WILDCARD_UNIT, make_key(context_id, random_word(), 32'h5), 1'b1, 1'b0, 1'b1, 1'b0, 1'b1,
                "uncorrectable wildcard error in a way consumed and taken again");
      unit = random_range(0, 3);
      ecc_flush(unit, key_in_set(16'h0460, unit, random_range(0, 63)), 1'b0, 1'b0, 1'b0, 1'b0, 1'b1,
                "uncorrectable bank error found by the scrubber");
      ecc_flush_queued("uncorrectable bank error flushed behind a full return queue");
      ecc_message_cases();

      // a single-bit error in a random key bit of a random way of a full bank set, looked up while postings to the
      // bank's other sets keep its read-modify-write unit busy, so that the scrubber cannot correct it first; each
      // of the set's keys is looked up, so one lookup meets the error whichever posting holds the way. With the
      // case below, CNT_ECC_CORR grows by one to three, also when inserts follow a write-back: an error that the
      // lookup of its own posting corrects may go uncounted, since the posting is consumed before it is written back.
      status_settle();
      apb_read(REG_CNT_ECC_CORR, data);
      corrected = data;
      post_q.count_mode = COUNT_STREAM;
      unit = random_range(0, 3);
      set = random_range(0, 63);
      set_keys.delete();
      for (int i = 0; i < BANK_WAYS; i++) begin
        set_keys.push_back(key_in_set(16'h0470, unit, set));
      end
      foreach (set_count[i]) begin
        set_count[i] = 0;
      end
      for (int unsigned tag = random_word(); stream_keys.size() < 160; tag++) begin
        key = make_key(16'h0471, 24'h1, 32'(tag));
        if (key_bank(key) == unit && key_set(key) != set && set_count[key_set(key)] < 3) begin
          set_count[key_set(key)]++;
          stream_keys.push_back(key);
        end
      end
      cookies.delete();
      for (int i = 0; i < BANK_WAYS; i++) begin
        cookies.push_back(post_push(set_keys[i], 1'b0, 1'b0, buffer_address(0), 0));
      end
      wait_idle(2000, "postings of one bank set");
      key_bit = random_range(0, 71);
      void'($value$plusargs("key_bit=%d", key_bit));
      way = random_range(0, BANK_WAYS - 1);
      $display("key-bit error: bit %0d of way %0d of set %0d of bank %0d", key_bit, way, set, unit);
      hold_sources(1'b1);
      foreach (stream_keys[i]) begin
        stream_cookies.push_back(post_push(stream_keys[i], 1'b0, 1'b0, buffer_address(0), 0));
      end
      hold_sources(1'b0);
      step(10);
      inject(unit, set, way, key_bit, -1);
      step(120);
      if (post_q.pending() == 0) begin
        sb.error("key-bit error not exercised: the postings to the bank ended before the lookup");
      end
      for (int i = 0; i < BANK_WAYS; i++) begin
        order.push_back(i);
      end
      order.shuffle();
      ids.delete();
      foreach (order[i]) begin
        ids.push_back(header_push(set_keys[order[i]], 0));
      end
      wait_idle(4000, "key-bit error lookups");
      foreach (order[i]) begin
        expect_outcome(ids[i], cookies[order[i]], "each posting of the set matched through a corrected key bit");
      end
      foreach (stream_keys[i]) begin
        stream_ids.push_back(header_push(stream_keys[i], 0));
      end
      wait_idle(4000, "bank postings matched");
      foreach (stream_keys[i]) begin
        expect_outcome(stream_ids[i], stream_cookies[i], "bank postings stored while the key-bit error waited");
      end

      // two single-bit errors in one entry of a full bank set whose keys share one key fold, a lookup of another key
      // of that fold between them, and postings to the bank's other sets meanwhile: the lookup reads every word of
      // the set and writes the first error back, so the entry holds one error when the set's headers look it up
      unit = random_range(0, 3);
      set = random_range(0, 63);
      set_keys.delete();
      set_keys.push_back(key_in_set(16'h0480, unit, set));
      while (set_keys.size() < BANK_WAYS + 1) begin
        key = key_in_set(16'h0480 + 16'(set_keys.size()), unit, set);
        if (key_fold(key) == key_fold(set_keys[0])) begin
          set_keys.push_back(key);
        end
      end
      foreach (set_count[i]) begin
        set_count[i] = 0;
      end
      stream_keys.delete();
      stream_cookies.delete();
      stream_ids.delete();
      for (int unsigned tag = random_word(); stream_keys.size() < 189; tag++) begin
        key = make_key(16'h0482, 24'h1, 32'(tag));
        if (key_bank(key) == unit && key_set(key) != set && set_count[key_set(key)] < 3) begin
          set_count[key_set(key)]++;
          stream_keys.push_back(key);
        end
      end
      cookies.delete();
      for (int i = 0; i < BANK_WAYS; i++) begin
        cookies.push_back(post_push(set_keys[i], 1'b0, 1'b0, buffer_address(0), 0));
      end
      wait_idle(2000, "postings for two single-bit errors");
      way = random_range(0, BANK_WAYS - 1);
      random_bit_pair(bit_a, bit_b);
      $display("two single-bit errors: bits %0d and %0d of way %0d of set %0d of bank %0d", bit_a, bit_b, way, set, unit);
      hold_sources(1'b1);
      foreach (stream_keys[i]) begin
        stream_cookies.push_back(post_push(stream_keys[i], 1'b0, 1'b0, buffer_address(0), 0));
      end
      hold_sources(1'b0);
      step(10);
      inject(unit, set, way, bit_a, -1);
      step(120);
      msg_b = header_push(set_keys[BANK_WAYS], 0);
      step(20);
      inject(unit, set, way, bit_b, -1);
      step(120);
      if (post_q.pending() == 0) begin
        sb.error("write-back not exercised: the postings to the bank ended before the second error");
      end
      ids.delete();
      for (int i = 0; i < BANK_WAYS; i++) begin
        ids.push_back(header_push(set_keys[i], 0));
      end
      wait_idle(4000, "lookups after two single-bit errors");
      expect_outcome(msg_b, 32'd0, "a lookup of the same key fold and another key");
      for (int i = 0; i < BANK_WAYS; i++) begin
        expect_outcome(ids[i], cookies[i], "entries written back between two single-bit errors");
      end
      foreach (stream_keys[i]) begin
        stream_ids.push_back(header_push(stream_keys[i], 0));
      end
      wait_idle(4000, "bank postings matched");
      foreach (stream_keys[i]) begin
        expect_outcome(stream_ids[i], stream_cookies[i], "bank postings stored between two single-bit errors");
      end
      status_settle();
      apb_read(REG_CNT_ECC_CORR, data);
      if (data < corrected + 1 || data > corrected + 3) begin
        sb.error($sformatf("CNT_ECC_CORR %0d after three single-bit errors in valid entries, %0d before", data, corrected));
      end

      check_status("ecc");
    endtask

    // a single-bit error in every way of several full bank sets at once, each way at a codeword bit of its own.
    // With sweep_sets=32 the errors of every bank reach every bit of both halves of its read-modify-write unit's
    // word, but at one injection every 60 cycles that takes about 70,000 cycles, beyond the bench's time. The
    // default of 8 sets per bank reaches every bit of each half in one bank, drawn from the seed. No header is
    // sent until the scrubber has passed twice after the last injection: each error is corrected and counted
    // once, and the second pass finds nothing. The postings then match.
    task test_correction_sweep();
      logic [71:0] key;
      logic [71:0] keys[$];
      logic [31:0] cookies[$];
      int unsigned ids[$];
      int free_sets[$];
      int positions[2][$];
      int targets[128][$];
      int sets_per_bank;
      int set;
      int word;
      int way;
      int entry;
      int codeword_bit;
      int injected;
      int low;
      int high;
      int pass_cycles;
      longint inject_start;
      logic [31:0] count_before;
      logic [31:0] data;
      post_q.count_mode = COUNT_STREAM;
      sets_per_bank = 8;
      void'($value$plusargs("sweep_sets=%d", sets_per_bank));

      // full sets in every bank, on empty sets drawn from the seed
      keys.delete();
      cookies.delete();
      for (int unit = 0; unit < 4; unit++) begin
        free_sets.delete();
        for (set = 0; set < 64; set++) begin
          model.count_bounds(unit, set, sb.cycle, low, high);
          if (high == 0) begin
            free_sets.push_back(set);
          end
        end
        free_sets.shuffle();
        if (free_sets.size() < sets_per_bank) begin
          sb.error($sformatf("correction sweep: bank %0d has %0d empty sets, %0d needed", unit, free_sets.size(),
                             sets_per_bank));
          return;
        end
        for (int i = 0; i < sets_per_bank; i++) begin
          for (way = 0; way < BANK_WAYS; way++) begin
            key = key_in_set(16'h0d00 + 16'(way), unit, free_sets[i]);
            keys.push_back(key);
            cookies.push_back(post_push(key, 1'b0, 1'b0, buffer_address(0), 0));
          end
        end

        // codeword bits of each half: entry e of this bank takes place e + 32 * unit in the half's order
        for (int half = 0; half < 2; half++) begin
          if (unit == 0) begin
            for (int i = 0; i < 128; i++) begin
              positions[half].push_back(i);
            end
            positions[half].shuffle();
          end
          for (int i = 0; i < sets_per_bank; i++) begin
            for (word = 0; word < BANK_WAYS / 2; word++) begin
              entry = i * (BANK_WAYS / 2) + word;
              codeword_bit = positions[half][(entry + 32 * unit) % 128];
              way = 2 * word + half;
              // INJ_TARGET fields
              targets[codeword_bit].push_back(unit | (free_sets[i] << 8) | (way << 16));
            end
          end
        end
      end
      wait_idle(20000, "correction sweep: sets filled");

      status_settle();
      apb_read(REG_CNT_ECC_CORR, count_before);
      inject_start = sb.cycle;
      injected = 0;
      for (codeword_bit = 0; codeword_bit < 128; codeword_bit++) begin
        if (targets[codeword_bit].size() == 0) begin
          continue;
        end
        apb_write(REG_INJ_BIT_A, 32'(codeword_bit) | 32'h100);
        foreach (targets[codeword_bit][i]) begin
          model.count_bounds(targets[codeword_bit][i] & 7, (targets[codeword_bit][i] >> 8) & 63, sb.cycle, low, high);
          if (low != BANK_WAYS) begin
            sb.error($sformatf("correction sweep: injection into target %05h, whose set holds %0d postings",
                               targets[codeword_bit][i], low));
          end
          apb_write(REG_INJ_TARGET, 32'(targets[codeword_bit][i]), 1'b1);
          apb_write(REG_INJ_GO, 32'd1, 1'b1);
          injected++;
        end
      end
      config_settle();
      $display("correction sweep: %0d sets per bank, %0d single-bit errors injected in %0d cycles", sets_per_bank,
               injected, sb.cycle - inject_start);

      // a visit takes 8 cycles for a word with a valid way, 1 for any other, and 2 more for a write-back
      pass_cycles = 4 * sets_per_bank * 10 + (256 - 4 * sets_per_bank) + 100;
      step(pass_cycles);
      status_settle();
      apb_read(REG_CNT_ECC_CORR, data);
      $display("correction sweep: CNT_ECC_CORR %0d before, %0d after the first pass", count_before, data);
      if (data != count_before + injected) begin
        sb.error($sformatf("correction sweep: CNT_ECC_CORR rose by %0d in the first pass, %0d errors injected",
                           data - count_before, injected));
      end
      count_before = data;
      step(pass_cycles);
      status_settle();
      apb_read(REG_CNT_ECC_CORR, data);
      if (data != count_before) begin
        sb.error($sformatf("correction sweep: CNT_ECC_CORR rose by %0d in the second pass", data - count_before));
      end
      apb_expect(REG_CNT_ECC_UNCORR, model.count_ecc_uncorrected, 32'hffff_ffff,
                 "correction sweep: no uncorrectable error");

      foreach (keys[i]) begin
        ids.push_back(header_push(keys[i], 0));
      end
      wait_idle(20000, "correction sweep: postings matched");
      foreach (keys[i]) begin
        expect_outcome(ids[i], cookies[i], "correction sweep: posting of a corrected entry");
      end
      check_status("correction sweep");
    endtask

    // columns of the entry code: every 8-bit pattern of weight 3, then 5, then 7, each in rising order, one for
    // each data bit from bit 0; a single-bit error at a data bit gives its column as the syndrome
    function logic [7:0] code_column(int data_bit);
      int count;
      count = 0;
      for (int weight = 3; weight <= 7; weight += 2) begin
        for (int value = 0; value < 256; value++) begin
          if ($countones(8'(value)) == weight) begin
            if (count == data_bit) begin
              return 8'(value);
            end
            count++;
          end
        end
      end
      return 8'd0;
    endfunction

    // four key bits, one in each of four bytes, whose inversion keeps the key's bank, set and fold, and whose
    // columns together cover exactly the column of one sequence-number bit
    task near_key_bits(logic [71:0] key, output logic [71:0] near, output int seq_bit);
      int column_bit[256];
      int bits[4];
      logic [7:0] columns_covered;
      logic [8:0] bytes;
      bit found;
      for (int value = 0; value < 256; value++) begin
        column_bit[value] = -1;
      end
      for (int b = ENTRY_SEQ_LSB; b < ENTRY_SEQ_LSB + SEQ_WIDTH; b++) begin
        column_bit[code_column(b)] = b;
      end
      found = 1'b0;
      near = key;
      seq_bit = -1;
      for (int tries = 0; tries < 200000 && !found; tries++) begin
        bytes = '0;
        columns_covered = '0;
        near = key;
        foreach (bits[i]) begin
          bits[i] = random_range(0, 71);
          bytes[bits[i] / 8] = 1'b1;
          columns_covered = columns_covered | code_column(bits[i]);
          near[bits[i]] = ~near[bits[i]];
        end
        if ($countones(bytes) == 4 && column_bit[columns_covered] >= 0 && key_bank(near) == key_bank(key) &&
            key_set(near) == key_set(key) && key_fold(near) == key_fold(key)) begin
          found = 1'b1;
          seq_bit = column_bit[columns_covered];
        end
      end
      if (!found) begin
        sb.error("bench: no key four bits off found");
      end
    endtask

    // every way of a bank set holds a posting of one key and a single-bit error in its sequence number. A header
    // whose key is four bits off, one bit in each of four bytes, in the same set and fold, must leave as
    // unexpected: the four bits' columns together cover the error's column, so a comparator that took bits in
    // several bytes for one bit would see the error name it. Postings to the bank's other sets keep its
    // read-modify-write unit busy, so that the scrubber corrects nothing before the lookup.
    task test_near_key();
      logic [71:0] key;
      logic [71:0] near;
      logic [71:0] stream_key;
      logic [71:0] stream_keys[$];
      logic [31:0] stream_cookies[$];
      logic [31:0] cookies[$];
      int unsigned stream_ids[$];
      int unsigned ids[$];
      int unsigned near_id;
      int set_count[64];
      int set;
      int seq_bit;
      post_q.count_mode = COUNT_STREAM;
      for (int unit = 0; unit < 4; unit++) begin
        set = random_range(0, 63);
        key = key_in_set(16'h0c00 + 16'(unit), unit, set);
        near_key_bits(key, near, seq_bit);
        $display("near key: bank %0d set %0d, key %018h and %018h, error at bit %0d", unit, set, key, near, seq_bit);
        cookies.delete();
        for (int i = 0; i < BANK_WAYS; i++) begin
          cookies.push_back(post_push(key, 1'b0, 1'b0, buffer_address(0), 0));
        end
        wait_idle(2000, "near key: set filled");
        foreach (set_count[i]) begin
          set_count[i] = 0;
        end
        stream_keys.delete();
        stream_cookies.delete();
        stream_ids.delete();
        for (int unsigned tag = random_word(); stream_keys.size() < 189; tag++) begin
          stream_key = make_key(16'h0c10 + 16'(unit), 24'h1, 32'(tag));
          if (key_bank(stream_key) == unit && key_set(stream_key) != set && set_count[key_set(stream_key)] < 3) begin
            set_count[key_set(stream_key)]++;
            stream_keys.push_back(stream_key);
          end
        end
        hold_sources(1'b1);
        foreach (stream_keys[i]) begin
          stream_cookies.push_back(post_push(stream_keys[i], 1'b0, 1'b0, buffer_address(0), 0));
        end
        hold_sources(1'b0);
        step(10);
        apb_write(REG_INJ_BIT_A, 32'(seq_bit) | 32'h100);
        apb_write(REG_INJ_BIT_B, 32'd0);
        for (int way = 0; way < BANK_WAYS; way++) begin
          apb_write(REG_INJ_TARGET, 32'(unit) | (32'(set) << 8) | (32'(way) << 16));
          apb_write(REG_INJ_GO, 32'd1);
        end
        step(60);
        if (post_q.pending() == 0) begin
          sb.error("near key not exercised: the postings to the bank ended before the lookup");
        end
        near_id = header_push(near, 0);
        wait_idle(4000, "near key: lookup");
        expect_outcome(near_id, 32'd0, "a key four bits off a stored key with a single-bit error");
        ids.delete();
        for (int i = 0; i < BANK_WAYS; i++) begin
          ids.push_back(header_push(key, 0));
        end
        foreach (stream_keys[i]) begin
          stream_ids.push_back(header_push(stream_keys[i], 0));
        end
        wait_idle(4000, "near key: postings matched");
        foreach (cookies[i]) begin
          expect_outcome(ids[i], cookies[i], "corrected entries of the set match in order");
        end
        foreach (stream_keys[i]) begin
          expect_outcome(stream_ids[i], stream_cookies[i], "postings to the other sets");
        end
      end
      check_status("near key");
    endtask

    // every way of an empty bank set takes a posting of its own key, and then a single-bit error in a key bit:
    // way w of bank u at key bit 8w + 18u modulo 72, so that each of the 32 key comparators sees another bit.
    // Postings to the bank's other sets keep its read-modify-write unit busy, so that nothing is corrected
    // before the lookups, and a header for each key must find its posting one bit off as read, with the
    // syndrome naming that bit.
    task test_key_errors();
      logic [71:0] keys[$];
      logic [31:0] cookies[$];
      logic [71:0] stream_key;
      logic [71:0] stream_keys[$];
      logic [31:0] stream_cookies[$];
      int unsigned stream_ids[$];
      int unsigned ids[$];
      int set_count[64];
      int set;
      int low;
      int high;
      post_q.count_mode = COUNT_STREAM;
      for (int unit = 0; unit < 4; unit++) begin
        do begin
          set = random_range(0, 63);
          model.count_bounds(unit, set, sb.cycle, low, high);
        end while (high != 0);
        keys.delete();
        cookies.delete();
        for (int way = 0; way < BANK_WAYS; way++) begin
          keys.push_back(key_in_set(16'h0c20 + 16'(way), unit, set));
          cookies.push_back(post_push(keys[way], 1'b0, 1'b0, buffer_address(0), 0));
        end
        wait_idle(2000, "key errors: set filled");
        foreach (set_count[i]) begin
          set_count[i] = 0;
        end
        stream_keys.delete();
        stream_cookies.delete();
        stream_ids.delete();
        for (int unsigned tag = random_word(); stream_keys.size() < 189; tag++) begin
          stream_key = make_key(16'h0c30 + 16'(unit), 24'h1, 32'(tag));
          if (key_bank(stream_key) == unit && key_set(stream_key) != set && set_count[key_set(stream_key)] < 3) begin
            set_count[key_set(stream_key)]++;
            stream_keys.push_back(stream_key);
          end
        end
        hold_sources(1'b1);
        foreach (stream_keys[i]) begin
          stream_cookies.push_back(post_push(stream_keys[i], 1'b0, 1'b0, buffer_address(0), 0));
        end
        hold_sources(1'b0);
        step(10);
        apb_write(REG_INJ_BIT_B, 32'd0);
        for (int way = 0; way < BANK_WAYS; way++) begin
          apb_write(REG_INJ_BIT_A, 32'((8 * way + 18 * unit) % 72) | 32'h100, 1'b1);
          apb_write(REG_INJ_TARGET, 32'(unit) | (32'(set) << 8) | (32'(way) << 16), 1'b1);
          apb_write(REG_INJ_GO, 32'd1, 1'b1);
        end
        step(60);
        if (post_q.pending() == 0) begin
          sb.error("key errors not exercised: the postings to the bank ended before the lookups");
        end
        ids.delete();
        foreach (keys[i]) begin
          ids.push_back(header_push(keys[i], 0));
        end
        foreach (stream_keys[i]) begin
          stream_ids.push_back(header_push(stream_keys[i], 0));
        end
        wait_idle(4000, "key errors: postings matched");
        foreach (keys[i]) begin
          expect_outcome(ids[i], cookies[i], $sformatf("key errors: bank %0d set %0d way %0d, key bit %0d off", unit, set, i,
                                                       (8 * i + 18 * unit) % 72));
        end
        foreach (stream_keys[i]) begin
          expect_outcome(stream_ids[i], stream_cookies[i], "key errors: postings to the other sets");
        end
      end
      check_status("key errors");
    endtask

    // five postings of a bank, each alone in an empty set, take a single-bit error in their sequence number.
    // Headers on their keys with the tag XORed with 0x715 (the same set and key signature) miss them and ask
    // for five write-backs, four back to back and the fifth once the first has started, so that every place
    // of the bank's write-back queue holds one that waits while headers to other banks follow. Postings to
    // the bank's other sets keep the read-modify-write unit busy, so that the scrubber corrects nothing
    // meanwhile. A second error in each posting, at another bit, is then a single one again, and a header
    // for each key must find its posting.
    task test_write_backs();
      logic [71:0] keys[5];
      logic [31:0] cookies[5];
      int unsigned ids[5];
      int sets[5];
      int bits[2];
      bit target[64];
      logic [71:0] stream_key;
      logic [71:0] stream_keys[$];
      logic [31:0] stream_cookies[$];
      int unsigned stream_ids[$];
      logic [71:0] other_key;
      int low;
      int high;
      post_q.count_mode = COUNT_STREAM;
      for (int unit = 0; unit < 4; unit++) begin
        foreach (target[i]) begin
          target[i] = 1'b0;
        end
        for (int i = 0; i < 5; i++) begin
          do begin
            sets[i] = random_range(0, 63);
            model.count_bounds(unit, sets[i], sb.cycle, low, high);
          end while (high != 0 || target[sets[i]]);
          target[sets[i]] = 1'b1;
          keys[i] = key_in_set(16'h0c40 + 16'(i), unit, sets[i]);
          cookies[i] = post_push(keys[i], 1'b0, 1'b0, buffer_address(0), 0);
        end
        wait_idle(2000, "write-backs: postings stored");
        bits[0] = ENTRY_SEQ_LSB + random_range(0, SEQ_WIDTH - 1);
        do begin
          bits[1] = ENTRY_SEQ_LSB + random_range(0, SEQ_WIDTH - 1);
        end while (bits[1] == bits[0]);

        stream_keys.delete();
        stream_cookies.delete();
        stream_ids.delete();
        hold_sources(1'b1);
        for (int unsigned tag = random_word(); stream_keys.size() < 340; tag++) begin
          stream_key = make_key(16'h0c50 + 16'(unit), 24'h1, 32'(tag));
          if (key_bank(stream_key) == unit && !target[key_set(stream_key)] && posting_safe(stream_key, 1'b0, 1'b0)) begin
            stream_keys.push_back(stream_key);
            stream_cookies.push_back(post_push(stream_key, 1'b0, 1'b0, buffer_address(0), 0));
          end
        end
        hold_sources(1'b0);
        step(10);

        // first errors, and the lookups that find them
        apb_write(REG_INJ_BIT_A, 32'(bits[0]) | 32'h100);
        apb_write(REG_INJ_BIT_B, 32'd0);
        for (int i = 0; i < 5; i++) begin
          apb_write(REG_INJ_TARGET, 32'(unit) | (32'(sets[i]) << 8));
          apb_write(REG_INJ_GO, 32'd1);
        end
        step(100);

        // headers of other banks pass this bank's lookup stages too, and their sets keep off the five,
        // so that a waiting write-back's set never matches a later header's by chance
        for (int i = 0; i < 30; i++) begin
          if (i < 4 || i == 12) begin
            void'(header_push(keys[(i < 4) ? i : 4] ^ 72'h715, 0));
          end else begin
            do begin
              other_key = random_key(16'h0c60);
            end while (key_bank(other_key) == unit || target[key_set(other_key)]);
            void'(header_push(other_key, 0));
          end
        end
        step(60);

        // second errors
        apb_write(REG_INJ_BIT_A, 32'(bits[1]) | 32'h100);
        for (int i = 0; i < 5; i++) begin
          apb_write(REG_INJ_TARGET, 32'(unit) | (32'(sets[i]) << 8));
          apb_write(REG_INJ_GO, 32'd1);
        end
        step(100);
        if (post_q.pending() == 0) begin
          sb.error("write-backs not exercised: the postings to the bank ended before the lookups");
        end
        for (int i = 0; i < 5; i++) begin
          ids[i] = header_push(keys[i], 0);
        end
        wait_idle(4000, "write-backs: postings matched");
        foreach (stream_keys[i]) begin
          stream_ids.push_back(header_push(stream_keys[i], 0));
        end
        wait_idle(4000, "write-backs: postings to the other sets matched");
        for (int i = 0; i < 5; i++) begin
          expect_outcome(ids[i], cookies[i], $sformatf("write-backs: bank %0d set %0d, errors at bits %0d and %0d in turn",
                                                       unit, sets[i], bits[0], bits[1]));
        end
        foreach (stream_keys[i]) begin
          expect_outcome(stream_ids[i], stream_cookies[i], "write-backs: postings to the other sets");
        end
      end
      check_status("write-backs");
    endtask

    // one single-bit error at a given codeword bit of a given half (way parity) of one bank, found by the
    // scrubber alone. With the default seed the correction sweep gives bit 114 of the even half to bank 2, so
    // bank 3's read-modify-write corrector for that data bit (sequence-number bit 42) is met here.
    task test_corrector_place(int unit, int half, int codeword_bit);
      logic [71:0] keys[2];
      logic [31:0] cookies[2];
      int unsigned ids[2];
      int set;
      int low;
      int high;
      int waited;
      logic [31:0] count_before;
      logic [31:0] data;
      string name;
      name = $sformatf("corrector place: bank %0d, half %0d, codeword bit %0d", unit, half, codeword_bit);
      post_q.count_mode = COUNT_STREAM;

      // ways 0 and 1 of an empty set
      do begin
        set = random_range(0, 63);
        model.count_bounds(unit, set, sb.cycle, low, high);
      end while (high != 0);
      for (int way = 0; way < 2; way++) begin
        keys[way] = key_in_set(16'h0e00 + 16'(way), unit, set);
        cookies[way] = post_push(keys[way], 1'b0, 1'b0, buffer_address(0), 0);
      end
      wait_idle(2000, {name, ": postings stored"});
      model.count_bounds(unit, set, sb.cycle, low, high);
      if (low != 2) begin
        sb.error($sformatf("%s: set %0d holds %0d postings, 2 expected", name, set, low));
      end

      // no header until the scrubber has counted the error
      status_settle();
      apb_read(REG_CNT_ECC_CORR, count_before);
      inject(unit, set, half, codeword_bit, -1);
      config_settle();
      waited = 0;
      do begin
        step(100);
        waited += 100;
        status_settle();
        apb_read(REG_CNT_ECC_CORR, data);
      end while (data == count_before && waited < 4000);
      if (data != count_before + 1) begin
        sb.error($sformatf("%s: CNT_ECC_CORR rose by %0d, 1 error injected", name, data - count_before));
      end
      step(300);

      for (int way = 0; way < 2; way++) begin
        ids[way] = header_push(keys[way], 0);
      end
      wait_idle(2000, {name, ": postings matched"});
      for (int way = 0; way < 2; way++) begin
        expect_outcome(ids[way], cookies[way], name);
      end
      check_status("corrector place");
    endtask

    // a single-bit error that a lookup finds in a word of the bank's lookup buffer. Lookups of way 0 of three
    // empty sets load word 0 of each set into the three buffer entries. A single-bit error at codeword bit 94 of
    // way 1 (sequence-number bit 22, 0 in every stored entry) is then injected into each set, and the lookup of
    // way 1 reads the buffered word, so it must find and count each error; a buffer bit that holds its old
    // value hides one. Postings to the bank's other sets keep the scrubber from the words meanwhile.
    task test_buffer_places(int unit);
      logic [71:0] keys[3][2];
      logic [31:0] cookies[3][2];
      int unsigned ids[3][2];
      int sets[3];
      bit target[64];
      logic [71:0] stream_key;
      logic [71:0] stream_keys[$];
      logic [31:0] stream_cookies[$];
      int unsigned stream_ids[$];
      int low;
      int high;
      logic [31:0] count_before;
      logic [31:0] data;
      post_q.count_mode = COUNT_STREAM;
      foreach (target[i]) begin
        target[i] = 1'b0;
      end
      for (int i = 0; i < 3; i++) begin
        do begin
          sets[i] = random_range(0, 63);
          model.count_bounds(unit, sets[i], sb.cycle, low, high);
        end while (high != 0 || target[sets[i]]);
        target[sets[i]] = 1'b1;
        for (int way = 0; way < 2; way++) begin
          keys[i][way] = key_in_set(16'h0e10 + 16'(way), unit, sets[i]);
          cookies[i][way] = post_push(keys[i][way], 1'b0, 1'b0, buffer_address(0), 0);
        end
      end
      wait_idle(2000, "buffer places: postings stored");
      // the queue writes the tags after the port is idle
      step(100);

      // word 0 of each set into the buffer
      for (int i = 0; i < 3; i++) begin
        ids[i][0] = header_push(keys[i][0], 0);
      end
      wait_idle(2000, "buffer places: way 0 of each set matched");
      status_settle();
      apb_read(REG_CNT_ECC_CORR, count_before);

      // one set at a time: postings to the other sets keep the read-modify-write unit busy from before the
      // injection until the lookup
      apb_write(REG_INJ_BIT_A, 32'(ENTRY_SEQ_LSB + 22) | 32'h100);
      apb_write(REG_INJ_BIT_B, 32'd0);
      for (int i = 0; i < 3; i++) begin
        hold_sources(1'b1);
        for (int unsigned tag = random_word(); stream_keys.size() < 100 * (i + 1); tag++) begin
          stream_key = make_key(16'h0e20, 24'h1, 32'(tag));
          if (key_bank(stream_key) == unit && !target[key_set(stream_key)] && posting_safe(stream_key, 1'b0, 1'b0)) begin
            stream_keys.push_back(stream_key);
            stream_cookies.push_back(post_push(stream_key, 1'b0, 1'b0, buffer_address(0), 0));
          end
        end
        hold_sources(1'b0);
        step(10);
        apb_write(REG_INJ_TARGET, 32'(unit) | (32'(sets[i]) << 8) | (32'd1 << 16));
        apb_write(REG_INJ_GO, 32'd1);
        config_settle();
        ids[i][1] = header_push(keys[i][1], 0);
        step(20);
        if (post_q.pending() == 0) begin
          sb.error("buffer places: the postings to the other sets ended before the lookup");
        end
      end
      wait_idle(4000, "buffer places: way 1 of each set matched");
      foreach (stream_keys[i]) begin
        stream_ids.push_back(header_push(stream_keys[i], 0));
      end
      wait_idle(4000, "buffer places: postings to the other sets matched");
      for (int i = 0; i < 3; i++) begin
        for (int way = 0; way < 2; way++) begin
          expect_outcome(ids[i][way], cookies[i][way], $sformatf("buffer places: bank %0d set %0d way %0d", unit, sets[i], way));
        end
      end
      foreach (stream_keys[i]) begin
        expect_outcome(stream_ids[i], stream_cookies[i], "buffer places: postings to the other sets");
      end
      status_settle();
      apb_read(REG_CNT_ECC_CORR, data);
      if (data != count_before + 3) begin
        sb.error($sformatf("buffer places: CNT_ECC_CORR rose by %0d, 3 errors in buffered words", data - count_before));
      end
      check_status("buffer places");
    endtask

    // error injection into the wildcard table. The mask goes onto the codeword as stored, so an injection into
    // the free way beside a posting whose way holds an error, or bits a and b after bit a into one way, leaves a
    // single-bit error for the scrubber to correct and count once, as in a bank, and the posting still matches.
    // The scrubber visits the sets in turn, one every 64 cycles. A first error in one set's posting, seen
    // counted, marks its visit, so that the injections into that set and into the set before it land long
    // before the scrubber's next visits, which must then correct the errors that remain.
    task test_wildcard_injection();
      logic [71:0] keys[2];
      logic [31:0] cookies[2];
      logic [31:0] count_before;
      logic [31:0] data;
      int unsigned msg_id;
      int sets[2];
      int bit_a;
      int bit_b;
      bit used;
      apb_write(REG_IRQ_ENABLE, 32'h0000_001f);
      post_q.count_mode = COUNT_HOST;

      // a tag_any posting alone in each of two empty wildcard sets takes way 0
      do begin
        sets[0] = random_range(0, 63);
        sets[1] = (sets[0] + 63) % 64;
        used = 1'b0;
        foreach (model.stored[i]) begin
          if (model.stored[i].unit == WILDCARD_UNIT && (model.stored[i].set == sets[0] || model.stored[i].set == sets[1])) begin
            used = 1'b1;
          end
        end
      end while (used);
      foreach (sets[i]) begin
        logic [5:0] high;
        high = 6'(random_range(0, 63));
        keys[i] = make_key({high, high ^ 6'(sets[i]), 4'h0}, 24'(random_word()), random_word());
        cookies[i] = post_push(keys[i], 1'b0, 1'b1, buffer_address(0), 64);
      end
      wait_idle(2000, "wildcard injections: postings");

      // the scrubber's visit of the first set
      status_settle();
      apb_read(REG_CNT_ECC_CORR, count_before);
      inject(WILDCARD_UNIT, sets[0], 0, random_range(0, 127), -1);
      data = count_before;
      for (int reads = 0; reads < 80 && data == count_before; reads++) begin
        status_settle();
        apb_read(REG_CNT_ECC_CORR, data);
      end
      if (data != count_before + 1) begin
        sb.error($sformatf("wildcard injections not exercised: CNT_ECC_CORR %0d after the scrubber's visit, %0d before",
                           data, count_before));
      end
      apb_write(REG_IRQ_STATUS, 32'h0000_0002);

      // bit a into way 0 and into the free way 1 of the first set; bit a and then bits a and b into way 0 of the
      // other
      random_bit_pair(bit_a, bit_b);
      $display("wildcard injections: sets %0d and %0d, bits %0d and %0d", sets[0], sets[1], bit_a, bit_b);
      status_settle();
      apb_read(REG_CNT_ECC_CORR, count_before);
      inject(WILDCARD_UNIT, sets[0], 0, bit_a, -1);
      inject(WILDCARD_UNIT, sets[0], 1, bit_a, -1);
      inject(WILDCARD_UNIT, sets[1], 0, bit_a, -1);
      inject(WILDCARD_UNIT, sets[1], 0, bit_a, bit_b);
      step(5000);
      status_settle();
      apb_read(REG_CNT_ECC_CORR, data);
      if (data != count_before + 2) begin
        sb.error($sformatf("wildcard injections: CNT_ECC_CORR grew by %0d, expected 2", data - count_before));
      end
      irq_expect(1, "wildcard injections");
      foreach (sets[i]) begin
        msg_id = header_push(wildcard_peer(keys[i], 1'b0, 1'b1), 64);
        wait_idle(2000, "wildcard injections: headers");
        expect_outcome(msg_id, cookies[i], i == 0 ? "injection into the free way beside an error: the posting matches"
                                                  : "bits a and b after bit a: the posting matches");
      end
      check_status("wildcard injections");
    endtask

    // corrected-error count cases

    // CNT_ECC_CORR against the model's count; a miss is listed and the case goes on from the count read
    task count_check(string name);
      logic [31:0] data;
      status_settle();
      apb_read(REG_CNT_ECC_CORR, data);
      $display("count %s: CNT_ECC_CORR %0d, model %0d", name, data, model.count_ecc_corrected);
      if (data != model.count_ecc_corrected) begin
        sb.error($sformatf("count MISS %s: CNT_ECC_CORR %0d, the counting rule gives %0d", name, data,
                           model.count_ecc_corrected));
        model.count_ecc_corrected = data;
      end
    endtask

    // an empty bank set that no earlier case used, and keys of it that share one key fold, so that a lookup of
    // any of them reads every word that holds another
    int count_sets_used[int];

    task count_set(int unit, int count, output int set, output logic [71:0] keys[$]);
      logic [71:0] key;
      int place_unit;
      int place_set;
      bit empty;
      do begin
        set = random_range(0, 63);
        empty = !count_sets_used.exists(unit * 64 + set);
        foreach (model.stored[i]) begin
          if (model.stored[i].unit == unit && model.stored[i].set == set) begin
            empty = 1'b0;
          end
        end
      end while (!empty);
      count_sets_used[unit * 64 + set] = 1;
      keys.delete();
      keys.push_back(key_in_set(16'h0a00, unit, set));
      while (keys.size() < count) begin
        key = key_in_set(16'h0a00 + 16'(keys.size()), unit, set);
        if (key_fold(key) == key_fold(keys[0])) begin
          keys.push_back(key);
        end
      end
    endtask

    // postings to the bank's other sets, released at once, which keep its read-modify-write unit busy and the
    // scrubber away from the case's errors; they are matched afterwards
    task count_stream(int unit, int set, int count, output logic [71:0] keys[$], output logic [31:0] cookies[$]);
      logic [71:0] key;
      int set_count[64];
      int other_sets;
      int limit;
      keys.delete();
      cookies.delete();
      other_sets = 0;
      foreach (set_count[i]) begin
        set_count[i] = 0;
        if (i != set && !count_sets_used.exists(unit * 64 + i)) begin
          other_sets++;
        end
      end
      limit = (count + other_sets - 1) / other_sets;
      if (limit > 4) begin
        sb.error($sformatf("bench: %0d stream postings over %0d sets of bank %0d", count, other_sets, unit));
        count = 4 * other_sets;
        limit = 4;
      end
      for (int unsigned tag = random_word(); keys.size() < count; tag++) begin
        key = make_key(16'h0a40, 24'h1, 32'(tag));
        if (key_bank(key) == unit && key_set(key) != set && !count_sets_used.exists(unit * 64 + key_set(key))
            && set_count[key_set(key)] < limit) begin
          set_count[key_set(key)]++;
          keys.push_back(key);
        end
      end
      post_q.count_mode = COUNT_STREAM;
      hold_sources(1'b1);
      foreach (keys[i]) begin
        cookies.push_back(post_push(keys[i], 1'b0, 1'b0, buffer_address(0), 0));
      end
      hold_sources(1'b0);
    endtask

    task count_stream_end(logic [71:0] keys[$], logic [31:0] cookies[$], string name);
      int unsigned ids[$];
      wait_idle(4000, {name, ": stream stored"});
      foreach (keys[i]) begin
        ids.push_back(header_push(keys[i], 0));
      end
      wait_idle(4000, {name, ": stream matched"});
      foreach (keys[i]) begin
        expect_outcome(ids[i], cookies[i], {name, ": stream posting matched"});
      end
      post_q.count_mode = COUNT_HOST;
    endtask

    // postings of the keys, one a way from way 0 up, and their single-bit errors in the ways of errors
    task count_postings(int unit, int set, logic [71:0] keys[$], int errors[$], output logic [31:0] cookies[$],
                        output logic [71:0] stream_keys[$], output logic [31:0] stream_cookies[$], input string name);
      cookies.delete();
      foreach (keys[i]) begin
        cookies.push_back(post_push(keys[i], 1'b0, 1'b0, buffer_address(0), 0));
      end
      wait_idle(2000, {name, ": postings stored"});
      count_stream(unit, set, 120, stream_keys, stream_cookies);
      step(10);
      foreach (errors[i]) begin
        inject(unit, set, errors[i], random_range(0, 127), -1);
        model.single_error(cookies[errors[i]]);
      end
      step(120);
      if (post_q.pending() == 0) begin
        sb.error($sformatf("%s not exercised: the stream to the bank ended before the lookups", name));
      end
    endtask

    // a header consumes the posting whose entry has the error, committed before the write-back
    // the count cases one after another; the waiting write-backs' case needs empty sets, and the
    // others start from the count that the model keeps
    task test_counts();
      test_count_queue_full();
      test_count_commit();
      test_count_two_ways();
      test_count_scrub();
      test_count_flush_reset();
      test_count_wildcard();
      test_count_wildcard_waiting();
    endtask

    task test_count_commit();
      logic [71:0] keys[$];
      logic [31:0] cookies[$];
      logic [71:0] stream_keys[$];
      logic [31:0] stream_cookies[$];
      int errors[$];
      int unsigned msg_id;
      int set;
      int target;
      string name;
      for (int round = 0; round < 8; round++) begin
        int unit;
        unit = round % 4;
        count_set(unit, 1 + random_range(0, 2), set, keys);
        target = random_range(0, keys.size() - 1);
        name = $sformatf("round %0d, bank %0d set %0d way %0d", round, unit, set, target);
        errors.delete();
        errors.push_back(target);
        count_postings(unit, set, keys, errors, cookies, stream_keys, stream_cookies, name);
        msg_id = header_push(keys[target], 0);
        model.error_corrected(cookies[target]);
        count_stream_end(stream_keys, stream_cookies, name);
        expect_outcome(msg_id, cookies[target], {name, ": the posting with the error matched"});
        foreach (keys[i]) begin
          if (i != target) begin
            msg_id = header_push(keys[i], 0);
            wait_idle(2000, name);
            expect_outcome(msg_id, cookies[i], {name, ": the other postings matched"});
          end
        end
        count_check({name, ", consumed"});
      end
    endtask

    // errors in both ways of one word: the header consumes one, the other is stored; one write-back counts
    // both, and a second header consumes the other
    task test_count_two_ways();
      logic [71:0] keys[$];
      logic [31:0] cookies[$];
      logic [71:0] stream_keys[$];
      logic [31:0] stream_cookies[$];
      int errors[$];
      int unsigned first_id;
      int unsigned second_id;
      int set;
      string name;
      for (int round = 0; round < 8; round++) begin
        int unit;
        unit = round % 4;
        count_set(unit, 2, set, keys);
        name = $sformatf("round %0d, bank %0d set %0d", round, unit, set);
        errors.delete();
        errors.push_back(0);
        errors.push_back(1);
        count_postings(unit, set, keys, errors, cookies, stream_keys, stream_cookies, name);
        first_id = header_push(keys[round % 2], 0);
        model.error_corrected(cookies[0]);
        model.error_corrected(cookies[1]);
        count_stream_end(stream_keys, stream_cookies, name);
        count_check({name, ", one of the two consumed"});
        second_id = header_push(keys[1 - round % 2], 0);
        wait_idle(2000, name);
        expect_outcome(first_id, cookies[round % 2], {name, ": first posting matched"});
        expect_outcome(second_id, cookies[1 - round % 2], {name, ": second posting matched"});
        count_check({name, ", both consumed"});
      end
    endtask

    // headers that miss in six other sets of one bank, each reading a word with an error, fill the write-back
    // queue; the header of way 2 of a set whose word 0 already waits then consumes its posting, and two more
    // follow, so that a place freed then is taken again. Kind 0: way 2's word is not waiting, its error is never
    // counted; kind 1: an earlier header asked for way 2's word, and the error is counted
    task test_count_queue_full();
      logic [71:0] keys[$];
      logic [31:0] cookies[$];
      logic [71:0] stream_keys[$];
      logic [31:0] stream_cookies[$];
      logic [31:0] count_before;
      logic [31:0] data;
      int errors[$];
      int unsigned ids[$];
      int unsigned msg_id;
      int set;
      int tries;
      string name;
      for (int round = 0; round < 8; round++) begin
        int unit;
        int kind;
        bit exercised;
        unit = round % 4;
        kind = round % 2;
        exercised = 1'b0;
        tries = 0;
        while (!exercised) begin
          int filler_sets[$];
          logic [71:0] filler_keys[$];
          logic [71:0] filler_miss[$];
          logic [31:0] filler_cookies[$];
          logic [71:0] one[$];
          logic [71:0] miss;
          logic [71:0] order[$];
          int filler_set;
          filler_sets.delete();
          filler_keys.delete();
          filler_miss.delete();
          for (int i = 0; i < 8; i++) begin
            count_set(unit, 2, filler_set, one);
            filler_sets.push_back(filler_set);
            filler_keys.push_back(one[0]);
            filler_miss.push_back(one[1]);
          end
          count_set(unit, 4, set, keys);
          miss = keys[3];
          keys.pop_back();
          name = $sformatf("round %0d, bank %0d set %0d, %s", round, unit, set,
                           kind == 0 ? "its word not waiting" : "its word waiting");
          filler_cookies.delete();
          foreach (filler_keys[i]) begin
            filler_cookies.push_back(post_push(filler_keys[i], 1'b0, 1'b0, buffer_address(0), 0));
          end
          cookies.delete();
          foreach (keys[i]) begin
            cookies.push_back(post_push(keys[i], 1'b0, 1'b0, buffer_address(0), 0));
          end
          wait_idle(2000, {name, ": postings stored"});
          status_settle();
          apb_read(REG_CNT_ECC_CORR, count_before);
          // one bit position for every error, so that each injection takes two writes
          apb_write(REG_INJ_BIT_A, 32'(random_range(0, 127)) | 32'h100);
          apb_write(REG_INJ_BIT_B, 32'd0);
          count_stream(unit, set, 180, stream_keys, stream_cookies);
          post_q.gap = 4;
          step(10);
          foreach (filler_sets[i]) begin
            apb_write(REG_INJ_TARGET, 32'(unit) | (32'(filler_sets[i]) << 8));
            apb_write(REG_INJ_GO, 32'd1);
            model.single_error(filler_cookies[i]);
          end
          if (kind == 0) begin
            apb_write(REG_INJ_TARGET, 32'(unit) | (32'(set) << 8));
            apb_write(REG_INJ_GO, 32'd1);
            model.single_error(cookies[0]);
          end
          apb_write(REG_INJ_TARGET, 32'(unit) | (32'(set) << 8) | (32'd2 << 16));
          apb_write(REG_INJ_GO, 32'd1);
          model.single_error(cookies[2]);
          step(100);
          if (post_q.pending() == 0) begin
            sb.error($sformatf("%s not exercised: the stream to the bank ended before the lookups", name));
          end

          // a correction before the headers is the scrubber's, which may have taken an error ahead of its
          // lookup: every error is then left to the scrubber and the round is run again
          apb_read(REG_CNT_ECC_CORR, data);
          if (data != count_before) begin
            tries++;
            $display("count %s: the scrubber corrected an error before its lookup, run again", name);
            if (tries > 6) begin
              sb.error($sformatf("%s not exercised: the scrubber met the errors first in 6 tries", name));
              break;
            end
            count_stream_end(stream_keys, stream_cookies, name);
            post_q.gap = 1;
            step(4000);
            model.errors_corrected();
            count_check({name, ", errors left to the scrubber"});
            continue;
          end
          exercised = 1'b1;

          order.delete();
          for (int i = 0; i < 5; i++) begin
            order.push_back(filler_miss[i]);
          end
          order.insert(kind == 0 ? 5 : 1, miss);
          order.push_back(keys[2]);
          order.push_back(filler_miss[5]);
          order.push_back(filler_miss[6]);
          order.push_back(filler_miss[7]);
          header_q.hold = 1'b1;
          ids.delete();
          foreach (order[i]) begin
            ids.push_back(header_push(order[i], 0));
          end
          msg_id = ids[6];
          sb.header_cycles.delete();
          sb.record_accepts = 1'b1;
          header_q.hold = 1'b0;
          wait_idle(4000, {name, ": headers"});
          sb.record_accepts = 1'b0;
          expect_outcome(msg_id, cookies[2], {name, ": the posting of way 2 matched"});
          count_stream_end(stream_keys, stream_cookies, name);
          post_q.gap = 1;
          step(4000);

          // headers held up by admission leave the queue's state open: the round is run again
          if (sb.header_cycles.size() != order.size() || sb.header_cycles[order.size() - 1] != sb.header_cycles[0] + order.size() - 1) begin
            exercised = 1'b0;
            tries++;
            $display("count %s: the headers were not accepted in consecutive cycles, run again", name);
            if (tries > 6) begin
              sb.error($sformatf("%s not exercised: headers not accepted in consecutive cycles in 6 tries", name));
              break;
            end
            model.error_lost(cookies[2]);
            model.errors_corrected();
            status_settle();
            apb_read(REG_CNT_ECC_CORR, data);
            model.count_ecc_corrected = data;
            continue;
          end
          if (kind == 0) begin
            model.error_lost(cookies[2]);
          end else begin
            model.error_corrected(cookies[2]);
          end
          model.errors_corrected();
          count_check(name);
        end
      end
    endtask

    // errors in ways 0 and 2 of a set of three postings: the header of way 2 consumes it, its lookup writes
    // word 0 back and asks for word 1 a cycle later; the scrubber then finds both words clean
    task test_count_scrub();
      logic [71:0] keys[$];
      logic [31:0] cookies[$];
      logic [71:0] stream_keys[$];
      logic [31:0] stream_cookies[$];
      int errors[$];
      int unsigned msg_id;
      int set;
      string name;
      for (int round = 0; round < 8; round++) begin
        int unit;
        unit = round % 4;
        count_set(unit, 3, set, keys);
        name = $sformatf("round %0d, bank %0d set %0d", round, unit, set);
        errors.delete();
        errors.push_back(0);
        errors.push_back(2);
        count_postings(unit, set, keys, errors, cookies, stream_keys, stream_cookies, name);
        msg_id = header_push(keys[2], 0);
        model.error_corrected(cookies[0]);
        model.error_corrected(cookies[2]);
        count_stream_end(stream_keys, stream_cookies, name);
        expect_outcome(msg_id, cookies[2], {name, ": the posting of way 2 matched"});
        count_check({name, ", after the lookup's write-backs"});
        step(1500);
        model.errors_corrected();
        count_check({name, ", after the scrubber's passes"});
        for (int i = 0; i < 2; i++) begin
          msg_id = header_push(keys[i], 0);
          wait_idle(2000, name);
          expect_outcome(msg_id, cookies[i], {name, ": the stored postings matched"});
        end
      end
    endtask

    // errors in ways 0 and 2: the header of way 2 consumes it and a posting with a wrong count right behind
    // it starts a flush, which returns the postings of ways 0 and 1 after the write-backs. Then a header
    // corrects an error and rst_n falls a few cycles later: the reset clears the count
    task test_count_flush_reset();
      logic [71:0] keys[$];
      logic [31:0] cookies[$];
      logic [71:0] stream_keys[$];
      logic [31:0] stream_cookies[$];
      logic [31:0] data;
      int errors[$];
      int unsigned msg_id;
      int set;
      string name;
      for (int round = 0; round < 4; round++) begin
        int unit;
        unit = round;
        count_set(unit, 3, set, keys);
        name = $sformatf("flush round %0d, bank %0d set %0d, %s", round, unit, set,
                         (round % 2 == 0) ? "way 2 consumed" : "header behind the flush point");
        errors.delete();
        errors.push_back(0);
        errors.push_back(2);
        count_postings(unit, set, keys, errors, cookies, stream_keys, stream_cookies, name);
        wait_idle(4000, {name, ": stream stored"});
        hold_sources(1'b1);
        msg_id = header_push(keys[2], 0);
        post_q.count_mode = COUNT_FIXED;
        void'(post_push(random_key(16'h0a60), 1'b0, 1'b0, buffer_address(0), 0, 16'(model.count_unexpected) ^ 16'h0100));
        model.errors_corrected();
        payload_q.hold = 1'b0;
        if (round % 2 == 0) begin
          header_q.hold = 1'b0;
          wait_accepted(1'b1, sb.count_header + 1, name);
          post_q.hold = 1'b0;
        end else begin
          post_q.hold = 1'b0;
          wait_accepted(1'b0, sb.count_post + 1, name);
          header_q.hold = 1'b0;
        end
        wait_idle(6000, name);
        wait_flush_end(name);
        post_q.count_mode = COUNT_HOST;
        expect_outcome(msg_id, (round % 2 == 0) ? cookies[2] : 32'd0,
                       {name, (round % 2 == 0) ? ": the posting of way 2 matched ahead of the flush point" :
                                                 ": the header behind the flush point takes nothing"});
        sb.check_flush(name, 0);
        count_check({name, ", after the flush"});
        overflow_clear(sb.returns_seen, 1'b1, {name, ": OVF_CLEAR after the flush"});
        sb.host_release();
        count_sets_used.delete();
      end

      for (int round = 0; round < 4; round++) begin
        int unit;
        unit = round;
        count_set(unit, 1, set, keys);
        name = $sformatf("reset round %0d, bank %0d set %0d", round, unit, set);
        cookies.delete();
        cookies.push_back(post_push(keys[0], 1'b0, 1'b0, buffer_address(0), 0));
        wait_idle(2000, {name, ": posting stored"});
        count_check({name, ", before the error"});
        inject(unit, set, 0, random_range(0, 127), -1);
        model.single_error(cookies[0]);
        step(120);
        msg_id = header_push(keys[0], 0);
        model.error_corrected(cookies[0]);
        step(round);
        reset_pulse(1);
        wait_ready(2000, name);
        wait_idle(4000, name);
        count_check({name, ", after rst_n"});
        count_sets_used.delete();
      end
    endtask

    // the wildcard scrubber's last visit that the case saw
    int scrub_seen_set;
    longint scrub_seen_cycle;

    // the set that the wildcard scrubber visits that many cycles from now. The scrubber takes one set every 65
    // cycles while the table is idle, as built; a wrong guess only lengthens the wait for its next visit
    function int scrub_set_ahead(int unsigned cycles);
      return int'((longint'(scrub_seen_set) + (sb.cycle + longint'(cycles) - scrub_seen_cycle) / 65) % 64);
    endfunction

    function bit wildcard_free(int set);
      foreach (model.stored[i]) begin
        if (model.stored[i].unit == WILDCARD_UNIT && model.stored[i].set == set) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function logic [15:0] wildcard_context(int set);
      logic [5:0] high;
      high = 6'(random_range(0, 63));
      return {high, high ^ 6'(set), 4'h0};
    endfunction

    // the scrubber's visit of a set with an error, seen in the count; the count is checked 300 cycles later,
    // so that a second count of an error in the set before it shows too. After headers, a visit seen at the
    // first read may have come before their lookups
    task scrub_visit(int set, bit after_headers, string name);
      logic [31:0] data;
      int reads;
      model.errors_corrected();
      data = 32'd0;
      reads = 0;
      while (reads < 80 && data < model.count_ecc_corrected) begin
        status_settle();
        apb_read(REG_CNT_ECC_CORR, data);
        reads++;
      end
      if (after_headers && reads == 1) begin
        sb.error($sformatf("%s not exercised: the scrubber passed the sets before the first count read", name));
      end
      scrub_seen_set = set;
      scrub_seen_cycle = sb.cycle - 100;
      step(300);
      count_check(name);
    endtask

    // lookups that correct an error in a stored wildcard posting next to a word write or in a full entry
    // buffer, and the scrubber's pass after them: each error counts once. A probe error in the set after the
    // case's sets shows that the scrubber has passed them, and the sets are chosen so that it comes soon after
    // the headers
    task test_count_wildcard();
      logic [71:0] bank_keys[6];
      logic [71:0] wildcard_keys[6];
      logic [31:0] bank_cookies[6];
      logic [31:0] wildcard_cookies[6];
      logic [71:0] probe_key;
      logic [71:0] insert_key;
      logic [31:0] probe_cookie;
      logic [31:0] insert_cookie;
      logic [15:0] context_id;
      logic [23:0] source;
      int unsigned ids[$];
      int unsigned start;
      int places[3][2] = '{'{0, 1}, '{2, 3}, '{0, 5}};
      int sets[6];
      int set;
      int other_set;
      string name;
      post_q.count_mode = COUNT_HOST;

      // the reset rounds before leave the overflow state set
      wait_idle(2000, "wildcard count cases");
      if (model.overflow) begin
        overflow_clear(sb.returns_seen, 1'b1, "wildcard count cases: OVF_CLEAR");
        sb.host_release();
      end

      // the scrubber's place
      set = random_range(0, 63);
      while (!wildcard_free(set)) begin
        set = (set + 1) % 64;
      end
      probe_key = make_key(wildcard_context(set), 24'(random_word()), random_word());
      probe_cookie = post_push(probe_key, 1'b0, 1'b1, buffer_address(0), 0);
      wait_idle(2000, "wildcard scrubber's place: posting stored");
      inject(WILDCARD_UNIT, set, 0, random_range(0, 119), -1);
      model.single_error(probe_cookie);
      scrub_visit(set, 1'b0, $sformatf("wildcard scrubber's place, set %0d", set));
      ids.delete();
      ids.push_back(header_push(wildcard_peer(probe_key, 1'b0, 1'b1), 0));
      wait_idle(2000, "wildcard scrubber's place");
      expect_outcome(ids[0], probe_cookie, "wildcard scrubber's place: the posting matched");

      // a header's lookup corrects way 0, and an insert into another set is accepted 6 cycles before to 6 after
      for (int offset = -6; offset <= 6; offset++) begin
        set = scrub_set_ahead(900);
        while (!wildcard_free(set) || !wildcard_free((set + 1) % 64)) begin
          set = (set + 1) % 64;
        end
        do begin
          other_set = random_range(0, 63);
        end while (other_set == set || other_set == (set + 1) % 64 || !wildcard_free(other_set));
        context_id = wildcard_context(set);
        source = 24'(random_word());
        do begin
          bank_keys[0] = make_key(context_id, source, random_word());
        end while (!posting_safe(bank_keys[0], 1'b0, 1'b0));
        wildcard_keys[0] = make_key(context_id, source, random_word());
        probe_key = make_key(wildcard_context((set + 1) % 64), 24'(random_word()), random_word());
        insert_key = make_key(wildcard_context(other_set), 24'(random_word()), random_word());
        name = $sformatf("wildcard insert round, set %0d, insert at header %s%0d", set, offset < 0 ? "-" : "+",
                         offset < 0 ? -offset : offset);
        bank_cookies[0] = post_push(bank_keys[0], 1'b0, 1'b0, buffer_address(0), 0);
        wildcard_cookies[0] = post_push(wildcard_keys[0], 1'b0, 1'b1, buffer_address(0), 0);
        probe_cookie = post_push(probe_key, 1'b0, 1'b1, buffer_address(0), 0);
        wait_idle(2000, {name, ": postings stored"});
        start = model.count_ecc_corrected;

        // errors in the set and the probe's set
        inject(WILDCARD_UNIT, set, 0, random_range(0, 119), -1);
        model.single_error(wildcard_cookies[0]);
        inject(WILDCARD_UNIT, (set + 1) % 64, 0, random_range(0, 119), -1);
        model.single_error(probe_cookie);
        step(120);
        count_check({name, ", before the header"});

        // the older bank posting wins, and the wildcard posting stays stored
        hold_sources(1'b1);
        ids.delete();
        ids.push_back(header_push(bank_keys[0], 0));
        insert_cookie = post_push(insert_key, 1'b0, 1'b1, buffer_address(0), 0);
        model.error_corrected(wildcard_cookies[0]);
        launch(6 + offset, 6, name);
        scrub_visit((set + 1) % 64, 1'b1, {name, ", after the scrubber's visit"});
        $display("count %s: CNT_ECC_CORR rose by %0d for one error and the probe", name,
                 model.count_ecc_corrected - start);

        // the postings afterwards
        ids.push_back(header_push(bank_keys[0], 0));
        ids.push_back(header_push(wildcard_peer(insert_key, 1'b0, 1'b1), 0));
        ids.push_back(header_push(wildcard_peer(probe_key, 1'b0, 1'b1), 0));
        wait_idle(2000, name);
        expect_outcome(ids[0], bank_cookies[0], {name, ": the bank posting matched"});
        expect_outcome(ids[1], wildcard_cookies[0], {name, ": the wildcard posting stayed stored"});
        expect_outcome(ids[2], insert_cookie, {name, ": the inserted posting matched"});
        expect_outcome(ids[3], probe_cookie, {name, ": the probe's posting matched"});
      end

      // six sets, two with errors, next to each other in the scrubber's order; headers in six consecutive
      // cycles take the bank postings, the sets with errors at the given places
      for (int round = 0; round < 3; round++) begin
        int error_set;
        error_set = scrub_set_ahead(1100);
        while (!wildcard_free(error_set) || !wildcard_free((error_set + 1) % 64)
               || !wildcard_free((error_set + 2) % 64)) begin
          error_set = (error_set + 1) % 64;
        end
        foreach (sets[i]) begin
          sets[i] = -1;
        end
        sets[places[round][0]] = error_set;
        sets[places[round][1]] = (error_set + 1) % 64;
        foreach (sets[i]) begin
          bit used;
          while (sets[i] < 0) begin
            set = random_range(0, 63);
            used = !wildcard_free(set) || (set - error_set + 64) % 64 < 3;
            foreach (sets[j]) begin
              used |= sets[j] == set;
            end
            if (!used) begin
              sets[i] = set;
            end
          end
        end
        name = $sformatf("wildcard buffer round %0d, errors in sets %0d and %0d, headers %0d and %0d of 6", round,
                         error_set, (error_set + 1) % 64, places[round][0] + 1, places[round][1] + 1);
        probe_key = make_key(wildcard_context((error_set + 2) % 64), 24'(random_word()), random_word());
        foreach (sets[i]) begin
          context_id = wildcard_context(sets[i]);
          source = 24'(random_word());
          do begin
            bank_keys[i] = make_key(context_id, source, random_word());
          end while (!posting_safe(bank_keys[i], 1'b0, 1'b0));
          wildcard_keys[i] = make_key(context_id, source, random_word());
        end

        // the sets with errors are written last, so that the buffer holds only their words, which the
        // injections take out of it; every lookup then reads the memory
        probe_cookie = post_push(probe_key, 1'b0, 1'b1, buffer_address(0), 0);
        foreach (sets[i]) begin
          bank_cookies[i] = post_push(bank_keys[i], 1'b0, 1'b0, buffer_address(0), 0);
        end
        foreach (sets[i]) begin
          if (i != places[round][0] && i != places[round][1]) begin
            wildcard_cookies[i] = post_push(wildcard_keys[i], 1'b0, 1'b1, buffer_address(0), 0);
          end
        end
        for (int i = 0; i < 2; i++) begin
          wildcard_cookies[places[round][i]] = post_push(wildcard_keys[places[round][i]], 1'b0, 1'b1,
                                                         buffer_address(0), 0);
        end
        wait_idle(2000, {name, ": postings stored"});
        start = model.count_ecc_corrected;

        for (int i = 0; i < 2; i++) begin
          inject(WILDCARD_UNIT, sets[places[round][i]], 0, random_range(0, 119), -1);
          model.single_error(wildcard_cookies[places[round][i]]);
        end
        inject(WILDCARD_UNIT, (error_set + 2) % 64, 0, random_range(0, 119), -1);
        model.single_error(probe_cookie);
        step(120);
        count_check({name, ", before the headers"});

        // the older bank postings win
        hold_sources(1'b1);
        ids.delete();
        foreach (sets[i]) begin
          ids.push_back(header_push(bank_keys[i], 0));
        end
        for (int i = 0; i < 2; i++) begin
          model.error_corrected(wildcard_cookies[places[round][i]]);
        end
        launch_headers(6, name);
        scrub_visit((error_set + 2) % 64, 1'b1, {name, ", after the scrubber's visit"});
        $display("count %s: CNT_ECC_CORR rose by %0d for two errors and the probe", name,
                 model.count_ecc_corrected - start);

        // the postings afterwards
        foreach (sets[i]) begin
          expect_outcome(ids[i], bank_cookies[i], {name, ": the bank posting matched"});
        end
        ids.delete();
        foreach (sets[i]) begin
          ids.push_back(header_push(bank_keys[i], 0));
        end
        ids.push_back(header_push(wildcard_peer(probe_key, 1'b0, 1'b1), 0));
        wait_idle(2000, name);
        foreach (sets[i]) begin
          expect_outcome(ids[i], wildcard_cookies[i], {name, ": the wildcard posting stayed stored"});
        end
        expect_outcome(ids[6], probe_cookie, {name, ": the probe's posting matched"});
      end
      check_status("wildcard count cases");
    endtask

    // wildcard sets hold a tag-wildcard posting each, in way 0, the first two of them a single-bit error each or
    // only the first. A header whose lookup corrects the word of the first, one on the second, then headers of
    // other sources rotating every cycle over the next two or three sets; from the first header, wildcard
    // postings to empty sets arrive every fourth cycle. The corrected words wait in the entry buffer for their
    // write-backs while the lookups of the other sets read the memory; postings are counted over 160 cycles from
    // the 40th cycle after the first header, and the count of corrected errors is read after the scrubber has
    // passed every set. +waiting_errors=N and +waiting_sets=M run one round alone
    task test_count_wildcard_waiting();
      int errors;
      int rotation;
      if ($value$plusargs("waiting_errors=%d", errors) || $value$plusargs("waiting_sets=%d", rotation)) begin
        errors = 2;
        rotation = 2;
        void'($value$plusargs("waiting_errors=%d", errors));
        void'($value$plusargs("waiting_sets=%d", rotation));
        wildcard_waiting_round(errors, rotation);
      end else begin
        wildcard_waiting_round(2, 2);
        wildcard_waiting_round(1, 3);
        wildcard_waiting_round(2, 3);
      end
    endtask

    task wildcard_waiting_round(int errors, int rotation);
      logic [15:0] contexts[$];
      logic [31:0] stored_cookies[5];
      int unsigned stored_ids[5];
      logic [31:0] post_cookies[$];
      int unsigned post_ids[$];
      int low;
      int high;
      int stored;
      int unsigned postings;
      int unsigned headers;
      int unsigned early;
      int unsigned window;
      int unsigned stall;
      int unsigned longest;
      longint first_header;
      longint post_start;
      longint header_start;
      longint rate;
      string name;
      stored = 2 + rotation;
      name = $sformatf("wildcard waiting write-backs, %0d errors, headers over %0d sets", errors, rotation);
      post_q.count_mode = COUNT_STREAM;
      wait_idle(2000, {name, ": start"});
      if (model.overflow) begin
        overflow_clear(sb.returns_seen, 1'b1, {name, ": OVF_CLEAR"});
        sb.host_release();
      end
      for (int k = 0; k < 64; k++) begin
        model.count_bounds(WILDCARD_UNIT, wildcard_set(16'h0d00 + 16'(k << 4)), sb.cycle, low, high);
        if (high == 0) begin
          contexts.push_back(16'h0d00 + 16'(k << 4));
        end
      end
      postings = contexts.size() - stored;
      if (postings < 52) begin
        sb.error($sformatf("%s: only %0d empty wildcard sets", name, contexts.size()));
        return;
      end
      headers = 4 * postings + 40;
      window = 160;
      for (int s = 0; s < stored; s++) begin
        stored_cookies[s] = post_push(make_key(contexts[s], 24'h000033, 32'h0), 1'b0, 1'b1, buffer_address(0), 0);
      end
      wait_idle(1000, {name, ": postings stored"});
      for (int s = 0; s < errors; s++) begin
        inject(WILDCARD_UNIT, wildcard_set(contexts[s]), 0, random_range(0, 119), -1);
        model.single_error(stored_cookies[s]);
      end
      step(100);
      count_check({name, ", before the headers"});

      hold_sources(1'b1);
      post_q.gap = 4;
      for (int unsigned i = 0; i < postings; i++) begin
        post_cookies.push_back(post_push(make_key(contexts[stored + i], 24'h000044, 32'h0), 1'b0, 1'b1,
                                         buffer_address(0), 0));
      end
      for (int unsigned i = 0; i < headers; i++) begin
        void'(header_push(make_key(contexts[i < 2 ? i : 2 + (i - 2) % rotation], 24'h000100 + 24'(i % 5),
                                   32'(i % 64 + 1)), 0));
      end
      post_start = sb.count_post;
      header_start = sb.count_header;
      hold_sources(1'b0);
      while (sb.count_header == header_start) begin
        step(1);
      end
      first_header = sb.cycle;
      step(28);
      early = sb.count_post - post_start;
      if (early < 8) begin
        sb.error($sformatf("%s: %0d postings accepted in the 28 cycles after the first header, expected 8", name, early));
      end
      step(12);
      post_start = sb.count_post;
      header_start = sb.count_header;
      stall = 0;
      longest = 0;
      repeat (window) begin
        step(1);
        if (post_q.pending() > 0 && !seen_post_ready) begin
          stall++;
          if (stall > longest) begin
            longest = stall;
          end
        end else begin
          stall = 0;
        end
      end
      rate = (sb.count_post - post_start) * 1000 / window;
      $display("RATE wildcard_waiting_post_permille %0d", rate);
      $display("%s: %0d postings and %0d headers in %0d cycles from cycle 40 after the first header, longest post_ready stall %0d cycles",
               name, sb.count_post - post_start, sb.count_header - header_start, window, longest);
      if (sb.count_post - post_start < window / 4) begin
        sb.error($sformatf("%s: %0d postings in %0d cycles while headers rotate over wildcard sets that hold postings, expected %0d",
                           name, sb.count_post - post_start, window, window / 4));
      end
      wait_idle(4000, {name, ": headers"});
      post_q.gap = 1;

      // the scrubber visits each set every 65 cycles while the table is idle
      step(64 * 70);
      model.errors_corrected();
      count_check({name, ", after the scrubber's pass"});

      for (int s = 0; s < stored; s++) begin
        stored_ids[s] = header_push(make_key(contexts[s], 24'h000033, 32'h5), 0);
      end
      for (int unsigned i = 0; i < postings; i++) begin
        post_ids.push_back(header_push(make_key(contexts[stored + i], 24'h000044, 32'h5), 0));
      end
      wait_idle(4000, {name, ": postings matched"});
      for (int s = 0; s < stored; s++) begin
        expect_outcome(stored_ids[s], stored_cookies[s], {name, ": stored posting"});
      end
      for (int unsigned i = 0; i < postings; i++) begin
        expect_outcome(post_ids[i], post_cookies[i], {name, ": posting of the stream"});
      end
      check_status(name);
    endtask

    task test_payload();
      int unsigned lengths[10] = '{0, 1, 63, 64, 65, 127, 128, 129, 1000, 4096};
      int unsigned offsets[4] = '{0, 1, 17, 63};
      logic [71:0] key;
      int unsigned msg_id;
      int unsigned stalls;
      int unsigned length;
      apb_write(REG_IRQ_ENABLE, 32'h0000_001f);

      // headers may overtake their postings and leave as unexpected; the postings carry the engine's count
      post_q.count_mode = COUNT_STREAM;

      // every length against aligned and misaligned buffers, flits before and after their headers
      foreach (lengths[i]) begin
        foreach (offsets[j]) begin
          key = make_key(16'h0800 + 16'(i), 24'(j), 32'h1);
          void'(post_push(key, 1'b0, 1'b0, buffer_address(offsets[j]), lengths[i] + ((i + j) % 2) * 37));
          void'(header_push(key, lengths[i]));
        end
        header_q.idle_percent = (i % 3) * 30;
        payload_q.idle_percent = ((i + 1) % 3) * 30;
      end
      wait_idle(20000, "lengths and offsets");
      header_q.idle_percent = 0;
      payload_q.idle_percent = 0;

      // truncation: the first buffer-length bytes are written
      void'(post_push(make_key(16'h0820, 24'h1, 32'h1), 1'b0, 1'b0, buffer_address(5), 100));
      void'(header_push(make_key(16'h0820, 24'h1, 32'h1), 300));
      void'(post_push(make_key(16'h0820, 24'h2, 32'h1), 1'b0, 1'b0, buffer_address(0), 0));
      void'(header_push(make_key(16'h0820, 24'h2, 32'h1), 64));
      void'(post_push(make_key(16'h0820, 24'h3, 32'h1), 1'b0, 1'b0, buffer_address(0), 64));
      void'(header_push(make_key(16'h0820, 24'h3, 32'h1), 200));
      void'(post_push(make_key(16'h0820, 24'h4, 32'h1), 1'b0, 1'b0, buffer_address(63), 129));
      void'(header_push(make_key(16'h0820, 24'h4, 32'h1), 130));
      wait_idle(4000, "truncation");

      // pay_last against the length: one flit too many, one flit short, one too many on a single flit
      void'(post_push(make_key(16'h0821, 24'h1, 32'h1), 1'b0, 1'b0, buffer_address(0), 192));
      void'(header_push(make_key(16'h0821, 24'h1, 32'h1), 192, 1));
      void'(post_push(make_key(16'h0821, 24'h2, 32'h1), 1'b0, 1'b0, buffer_address(9), 192));
      void'(header_push(make_key(16'h0821, 24'h2, 32'h1), 192, 2));
      void'(post_push(make_key(16'h0821, 24'h3, 32'h1), 1'b0, 1'b0, buffer_address(0), 64));
      void'(header_push(make_key(16'h0821, 24'h3, 32'h1), 64, 1));
      void'(post_push(make_key(16'h0821, 24'h4, 32'h1), 1'b0, 1'b0, buffer_address(0), 64));
      void'(header_push(make_key(16'h0821, 24'h4, 32'h1), 64));
      wait_idle(4000, "pay_last mismatch");
      irq_expect(4, "length error");

      // a long message whose flits arrive long before its header fills the staging memory
      key = make_key(16'h0822, 24'h1, 32'h1);
      void'(post_push(key, 1'b0, 1'b0, buffer_address(32), 200 * 64));
      wait_idle(2000, "long message posting");
      header_q.hold = 1'b1;
      void'(header_push(key, 200 * 64));
      stalls = 0;
      repeat (400) begin
        step(1);
        if (vif.pay_valid && !seen_pay_ready) begin
          stalls++;
        end
      end
      if (stalls == 0) begin
        sb.error("a 200-flit message without its header never stalled the payload port");
      end
      header_q.hold = 1'b0;
      wait_idle(4000, "long message");

      // unexpected messages into a ring of 16 lines: fill, full, zero length, wrap
      ring_setup(1'b1, 64'h0000_00a0_0000_1000, 4, 32'd0);
      foreach (lengths[i]) begin
        if (lengths[i] <= 200) begin
          void'(header_push(make_key(16'h0830, 24'(i), 32'h1), lengths[i]));
        end
      end
      void'(header_push(make_key(16'h0830, 24'h10, 32'h1), 300));
      void'(header_push(make_key(16'h0830, 24'h11, 32'h1), 0));
      void'(header_push(make_key(16'h0830, 24'h12, 32'h1), 100));
      wait_idle(4000, "ring fill");
      if (!model.ring_full_seen) begin
        sb.error("ring: the sequence did not reach a full ring");
      end
      irq_expect(3, "discard");
      ring_read_pointer(model.write_pointer - 32'd2);
      void'(header_push(make_key(16'h0830, 24'h13, 32'h1), 400));
      void'(header_push(make_key(16'h0830, 24'h14, 32'h1), 130, 1));
      void'(header_push(make_key(16'h0830, 24'h15, 32'h1), 130, 2));
      wait_idle(4000, "ring wrap");

      // a disabled ring discards payloads; a zero-length message is still written
      ring_setup(1'b0, 64'h0000_00a0_0000_1000, 4, model.write_pointer);
      void'(header_push(make_key(16'h0831, 24'h1, 32'h1), 64));
      void'(header_push(make_key(16'h0831, 24'h2, 32'h1), 0));
      void'(header_push(make_key(16'h0831, 24'h3, 32'h1), 65));
      wait_idle(4000, "ring disabled");
      ring_setup(1'b1, 64'h0000_00a0_0000_1000, 12, model.write_pointer);
      void'(header_push(make_key(16'h0831, 24'h4, 32'h1), 65));
      wait_idle(4000, "ring enabled again");
      check_status("payload");
    endtask

    task test_backpressure();
      int unsigned stalled;
      post_q.count_mode = COUNT_STREAM;
      traffic_queue = 8;
      cpl_sink.ready_percent = 50;
      unx_sink.ready_percent = 50;
      hwr_sink.ready_percent = 50;
      post_q.idle_percent = 20;
      header_q.idle_percent = 20;
      payload_q.idle_percent = 20;
      random_traffic(1200, 40, 80);

      // every output stopped at once while inputs keep coming
      cpl_sink.ready_percent = 0;
      unx_sink.ready_percent = 0;
      hwr_sink.ready_percent = 0;
      post_q.idle_percent = 0;
      header_q.idle_percent = 0;
      payload_q.idle_percent = 0;
      fork
        random_traffic(400, 50, 100);
        begin
          stalled = 0;
          repeat (400) begin
            step(1);
            if ((vif.hdr_valid && !seen_hdr_ready) || (vif.pay_valid && !seen_pay_ready)) begin
              stalled++;
            end
          end
        end
      join
      if (stalled == 0) begin
        sb.error("no input stalled while every output was stopped for 400 cycles");
      end
      cpl_sink.ready_percent = 20;
      unx_sink.ready_percent = 80;
      hwr_sink.ready_percent = 30;
      random_traffic(800, 40, 80);
      cpl_sink.ready_percent = 100;
      unx_sink.ready_percent = 100;
      hwr_sink.ready_percent = 100;
      wait_idle(20000, "backpressure");
      check_status("backpressure");
    endtask

    task test_random();
      int unsigned cycles;
      int unsigned host_stretch;
      cycles = 3000;
      void'($value$plusargs("cycles=%d", cycles));
      traffic_contexts = random_range(1, 4);
      traffic_max_length = random_range(64, 600);
      traffic_wildcard_percent = random_range(0, 60);
      traffic_queue = random_range(1, 8);
      host_stretch = random_range(0, (cycles - 1) / 1000);
      for (int unsigned done = 0; done < cycles; done += 1000) begin

        // postings carry the host's count in one stretch of 1000 cycles or more, and the flushes that this starts
        // are cleared at the quiet points; in the others they carry the engine's count
        post_q.count_mode = (done / 1000 == host_stretch || random_range(0, 2) == 0) ? COUNT_HOST : COUNT_STREAM;
        cpl_sink.ready_percent = random_range(0, 3) == 0 ? 100 : random_range(30, 100);
        unx_sink.ready_percent = random_range(0, 3) == 0 ? 100 : random_range(30, 100);
        hwr_sink.ready_percent = random_range(0, 3) == 0 ? 100 : random_range(30, 100);
        post_q.idle_percent = random_range(0, 50);
        header_q.idle_percent = random_range(0, 50);
        payload_q.idle_percent = random_range(0, 30);
        random_traffic(1000, random_range(20, 60), random_range(40, 100));
        if (random_range(0, 2) == 0) begin
          cpl_sink.ready_percent = 100;
          unx_sink.ready_percent = 100;
          hwr_sink.ready_percent = 100;
          wait_idle(20000, "random quiet point");
          ring_read_pointer(model.write_pointer - 32'(random_range(0, 16)));
          if (model.overflow) begin
            wait_flush_end("random: quiet point");
            overflow_clear(sb.returns_seen, 1'b1, "random: OVF_CLEAR at a quiet point");
          end
        end
      end
      cpl_sink.ready_percent = 100;
      unx_sink.ready_percent = 100;
      hwr_sink.ready_percent = 100;
      wait_idle(20000, "random");
      check_status("random");
    endtask


    // the host side restarts too: every input presents a fresh transfer from the first cycle after the reset
    task restart_sources();
      logic [71:0] key;
      post_q.flush();
      header_q.flush();
      payload_q.flush();
      key = make_key(16'h0900, 24'(random_word()), random_word());
      void'(post_push(key, 1'b0, 1'b0, buffer_address(random_range(0, 63)), 64));
      void'(header_push(key, 64));
      void'(header_push(make_key(16'h0901, 24'(random_word()), random_word()), 64));
    endtask

    task settle_to(realtime deadline);
      if ($realtime < deadline) begin
        #(deadline - $realtime);
      end
    endtask

    // which: 1 rst_n, 2 presetn, 3 both at once; asserted between edges at the minimum length
    task reset_pulse(int which);
      realtime start;
      longint start_cycle;
      longint transfers;
      int unsigned waited;
      int mode;

      // every input presents a transfer when the reset falls, postings with the host's count
      mode = post_q.count_mode;
      post_q.count_mode = COUNT_HOST;
      pulse_keys.delete();
      pulse_cookies.delete();
      for (int i = 0; i < 3; i++) begin
        pulse_keys.push_back(make_key(16'h0902, 24'(random_word()), random_word()));
        pulse_cookies.push_back(post_push(pulse_keys[i], 1'b0, 1'b0, buffer_address(0), 128));
        void'(header_push(make_key(16'h0903, 24'(random_word()), random_word()), 128));
      end

      // presetn alone falls while the pulse's postings are presented, so that a posting taken in the edges
      // after it is one of them, which match_pulse_postings then matches
      if (which == 2) begin
        waited = 0;
        while (!(vif.post_valid && vif.post_data[255:224] == pulse_cookies[0])) begin
          step(1);
          waited++;
          if (waited > 2000) begin
            sb.error("presetn alone: the pulse's first posting not presented after 2000 cycles");
            break;
          end
        end
      end
      step(1);
      #(period_ns * 0.23ns);
      if (!(vif.post_valid && vif.hdr_valid && vif.pay_valid)) begin
        sb.error($sformatf("reset %0d falls with inputs valid: posting %0d header %0d payload %0d, expected all",
                           which, vif.post_valid, vif.hdr_valid, vif.pay_valid));
      end
      start = $realtime;
      start_cycle = sb.cycle;
      transfers = sb.presetn_transfers;
      if (which & 2) begin
        drive_presetn = 1'b0;
        -> drive_change;
      end
      if (which & 1) begin
        drive_rst_n = 1'b0;
        -> drive_change;
      end
      step(20);

      // under presetn alone the ports take transfers at the first edges after it falls
      if (which == 2) begin
        $display("presetn alone: %0d transfers taken after it fell", sb.presetn_transfers - transfers);
        if (sb.presetn_transfers == transfers) begin
          sb.error("presetn alone: no transfer taken in the edges after it fell, the case is not exercised");
        end
      end
      if (which & 1) begin
        restart_sources();
      end
      settle_to(start + RESET_MIN_NS * 1ns);
      $display("reset %0d asserted in cycle %0d for %0.1f ns, released in cycle %0d", which, start_cycle,
               ($realtime - start) / 1ns, sb.cycle);
      if (which & 2) begin
        drive_presetn = 1'b1;
        -> drive_change;
      end
      if (which & 1) begin
        drive_rst_n = 1'b1;
        -> drive_change;
      end
      post_q.count_mode = mode;
    endtask

    // a header for each posting of the last reset pulse once it is accepted, so that a posting taken in the
    // edges after presetn fell is seen stored
    task match_pulse_postings(string name);
      int unsigned waited;
      foreach (pulse_cookies[i]) begin
        waited = 0;
        while (!sb.by_cookie.exists(pulse_cookies[i])) begin
          step(1);
          waited++;
          if (waited > 2000) begin
            sb.error($sformatf("%s: posting %08h not accepted after 2000 cycles", name, pulse_cookies[i]));
            return;
          end
        end
        void'(header_push(pulse_keys[i], 64));
      end
    endtask

    // an apb access in the first apb cycle after presetn rises
    task apb_access_after_reset(string name);
      logic [31:0] data;
      bit ok;
      bit slverr;
      apb.access(1'b1, REG_IRQ_ENABLE, 32'h0000_000a, data, ok, slverr, 1'b1);
      if (!ok || slverr) begin
        sb.error($sformatf("%s: apb write in the first cycle after presetn: ok %0d slverr %0d", name, ok, slverr));
      end
      apb_expect(REG_IRQ_ENABLE, 32'h0000_000a, 32'h0000_001f, {name, ": IRQ_ENABLE written in the first cycle after presetn"});
    endtask

    // presetn first, rst_n a little later, overlapping
    task staggered_reset();
      realtime start;
      int mode;
      mode = post_q.count_mode;
      post_q.count_mode = COUNT_HOST;
      step(1);
      #(period_ns * 0.61ns);
      start = $realtime;
      drive_presetn = 1'b0;
      -> drive_change;
      #(37.3ns);
      drive_rst_n = 1'b0;
      -> drive_change;
      step(20);
      restart_sources();
      settle_to(start + RESET_MIN_NS * 1ns);
      drive_presetn = 1'b1;
      -> drive_change;
      settle_to(start + 37.3ns + RESET_MIN_NS * 1ns);
      drive_rst_n = 1'b1;
      -> drive_change;
      post_q.count_mode = mode;
    endtask

    // a reset in each core cycle of an apb write and its transfer to the core copy
    task sweep_config_transfer(int which);
      int unsigned span;
      int unsigned stride;
      int unsigned fine_low;
      int unsigned fine_high;
      int unsigned fine_stride;
      logic [31:0] base_low;
      logic [31:0] data;
      bit ok;
      bit slverr;
      bit done;
      // the register is written 15 cycles after psel rises and the core copy follows through the handshake,
      // so cycles 14 to 41 are swept one by one for rst_n and every third one when presetn is asserted, whose
      // steps take twice as long (the ring is set up again after each)
      span = 64;
      fine_low = 14;
      fine_high = 42;
      fine_stride = (which == 1) ? 1 : 3;
      stride = 10;
      void'($value$plusargs("sweep_span=%d", span));
      void'($value$plusargs("sweep_stride=%d", stride));
      void'($value$plusargs("sweep_fine_stride=%d", fine_stride));
      for (int unsigned offset = 0; offset < span;
           offset += (offset >= fine_low && offset < fine_high) ? fine_stride : stride) begin
        wait_idle(4000, "before transfer sweep step");
        base_low = 32'h0100_0000 + (32'(offset) << 12);
        done = 1'b0;
        fork
          begin
            apb.access(1'b1, REG_RING_BASE_LO, base_low, data, ok, slverr);
            done = 1'b1;
          end
        join_none
        wait (vif.apb_psel);
        model.apb_config.base[31:0] = base_low;
        step(offset);
        #(period_ns * 0.3ns);
        if (which & 2) begin
          drive_presetn = 1'b0;
          -> drive_change;
        end
        if (which & 1) begin
          drive_rst_n = 1'b0;
          -> drive_change;
        end
        #(RESET_MIN_NS * 1ns);
        if (which & 2) begin
          drive_presetn = 1'b1;
          -> drive_change;
        end
        if (which & 1) begin
          drive_rst_n = 1'b1;
          -> drive_change;
        end
        wait (done);
        wait_ready(2000, $sformatf("reset at offset %0d of a configuration transfer", offset));

        // the core's copy must be the register file's value: the new base, or the default after presetn
        void'(header_push(make_key(16'h0a00, 24'(offset), 32'h1), 64));
        wait_idle(4000, "message after transfer sweep step");
        if (which & 2) begin
          ring_setup(1'b1, 64'h0000_00c0_0000_0000, 16, 32'd0);
        end
      end
    endtask

    // after resets in mid-traffic: a flush that the host's counts started is cleared, and traffic runs on
    task traffic_after_resets(string name);
      wait_idle(20000, name);
      if (model.overflow) begin
        wait_flush_end(name);
        overflow_clear(sb.returns_seen, 1'b1, {name, ": OVF_CLEAR"});
      end
      random_traffic(300, 40, 80);
      wait_idle(20000, name);
    endtask

    // the traffic's postings carry the engine's count and those presented across a reset the host's, since a
    // posting waits there while the readies are low
    task test_reset_core();
      post_q.count_mode = COUNT_STREAM;
      fork
        random_traffic(1000, 40, 80);
        begin
          step(300);
          reset_pulse(1);
          wait_ready(2000, "rst_n in mid-traffic");
          step(300);
          reset_pulse(1);
          wait_ready(2000, "second rst_n in mid-traffic");
        end
      join
      traffic_after_resets("traffic after rst_n");
      check_status("rst_n alone");
      sweep_config_transfer(1);
      check_status("rst_n during configuration transfers");
    endtask

    task test_reset_apb();
      if ($test$plusargs("sweep_only")) begin
        sweep_config_transfer(2);
        check_status("presetn during configuration transfers");
        return;
      end
      post_q.count_mode = COUNT_STREAM;
      fork
        random_traffic(800, 40, 80);
        begin
          step(400);
          reset_pulse(2);
          apb_access_after_reset("presetn in mid-traffic");
          match_pulse_postings("presetn in mid-traffic");
        end
      join
      traffic_after_resets("traffic after presetn");
      ring_setup(1'b1, 64'h0000_00c0_0000_0000, 16, 32'd0);
      random_traffic(400, 40, 80);
      wait_idle(20000, "traffic after ring set up again");
      check_status("presetn alone");
      sweep_config_transfer(2);
      check_status("presetn during configuration transfers");
      test_held_accesses();
    endtask

    // accesses held through presetn alone, 210 to 250 ns: the setup phase falls during the reset, or in the apb
    // cycle before presetn falls (early), and the access completes after the release and takes effect
    task held_access(bit write, logic [11:0] address, logic [31:0] data, bit early, output logic [31:0] read_data,
                     output bit slverr, input string name);
      bit ok;
      realtime start;
      realtime length;
      length = real'(random_range(210, 250)) * 1ns;
      apb_step(1);
      start = $realtime;
      if (!early) begin
        drive_presetn = 1'b0;
        -> drive_change;
        apb_step(2);
      end
      fork
        apb.access(write, address, data, read_data, ok, slverr, 1'b1);
        begin
          if (early) begin
            @(posedge vif.pclk);
            #(2ns);
            start = $realtime;
            drive_presetn = 1'b0;
            -> drive_change;
          end
          settle_to(start + length);
          drive_presetn = 1'b1;
          -> drive_change;
        end
      join
      if (!ok) begin
        sb.error($sformatf("%s: access held through presetn did not complete", name));
      end
    endtask

    task held_write(logic [11:0] address, logic [31:0] data, bit early, string name);
      logic [31:0] read_data;
      bit slverr;
      held_access(1'b1, address, data, early, read_data, slverr, name);
      if (slverr) begin
        sb.error($sformatf("%s: write held through presetn gave pslverr", name));
      end
    endtask

    // access cycles in which an INJ_GO written at once waits with apb_pready at 0
    task inj_go_waits(output int unsigned waits, input string name);
      logic [31:0] read_data;
      bit ok;
      bit slverr;
      bit done;
      waits = 0;
      done = 1'b0;
      fork
        begin
          apb.access(1'b1, REG_INJ_GO, 32'd1, read_data, ok, slverr, 1'b1);
          done = 1'b1;
        end
        while (!done) begin
          @(posedge vif.pclk);
          if (vif.apb_psel && vif.apb_penable && !seen_apb_pready) begin
            waits++;
          end
        end
      join
      if (!ok || slverr) begin
        sb.error($sformatf("%s: second INJ_GO: ok %0d slverr %0d", name, ok, slverr));
      end
    endtask

    // OVF_CLEAR with the host's count ends the overflow state that a ninth posting to a full bank set entered.
    // INJ_GO carries the target registers' defaults, whose mask is empty, so its request shows by the rule for
    // a second INJ_GO: written right behind it, that one waits with apb_pready at 0 until the first has crossed.
    // A held read returns the register's value, and its error for an unmapped address
    task test_held_accesses();
      logic [71:0] key;
      logic [31:0] status;
      int unsigned waits;
      int unit;
      int set;
      bit used;
      string name;
      post_q.count_mode = COUNT_HOST;
      wait_idle(20000, "before the held accesses");
      if (model.overflow) begin
        wait_flush_end("before the held accesses");
        overflow_clear(sb.returns_seen, 1'b1, "before the held accesses: OVF_CLEAR");
      end
      do begin
        unit = random_range(0, 3);
        set = random_range(0, 63);
        used = 1'b0;
        foreach (model.stored[i]) begin
          if (model.stored[i].unit == unit && model.stored[i].set == set) begin
            used = 1'b1;
          end
        end
      end while (used);
      key = key_in_set(16'h0b00, unit, set);
      for (int i = 0; i < BANK_WAYS; i++) begin
        void'(post_push(key, 1'b0, 1'b0, buffer_address(0), 64));
      end
      wait_idle(2000, "held accesses: bank set filled");

      for (int early = 0; early < 2; early++) begin
        name = early ? "OVF_CLEAR with its setup phase before presetn" : "OVF_CLEAR with its setup phase during presetn";
        void'(post_push(key, 1'b0, 1'b0, buffer_address(0), 64));
        wait_idle(2000, {name, ": posting to the full set"});
        if (!model.overflow) begin
          sb.error($sformatf("%s not exercised: the posting to the full set was not returned", name));
        end
        status_settle();
        apb_read(REG_STATUS, status);
        if (status[1:0] != 2'b01) begin
          sb.error($sformatf("%s: STATUS %08h before presetn, expected overflow", name, status));
        end
        held_write(REG_OVF_CLEAR, sb.returns_seen, early[0], name);
        if (!model.overflow_clear(sb.returns_seen, 1'b0)) begin
          sb.error($sformatf("%s: the model refuses the clear", name));
        end
        wait_ready(2000, name);
        config_settle();
        status_settle();
        apb_read(REG_STATUS, status);
        $display("%s: STATUS %08h after the write completed", name, status);
        if (status[1:0] != 2'b00) begin
          sb.error($sformatf("%s: STATUS %08h after the write completed, expected the overflow state cleared", name,
                             status));
        end
      end

      for (int early = 0; early < 2; early++) begin
        name = early ? "INJ_GO with its setup phase before presetn" : "INJ_GO with its setup phase during presetn";
        held_write(REG_INJ_GO, 32'd1, early[0], name);
        inj_go_waits(waits, name);
        $display("%s: a second INJ_GO waited %0d apb cycles", name, waits);
        if (waits == 0) begin
          sb.error($sformatf("%s: a second INJ_GO right behind it did not wait for its crossing", name));
        end
        wait_ready(2000, name);
      end

      // a read returns the register, and an unmapped address its error
      for (int early = 0; early < 2; early++) begin
        logic [31:0] read_data;
        bit slverr;
        name = early ? "reads with their setup phase before presetn" : "reads with their setup phase during presetn";
        held_access(1'b0, REG_ID, 32'd0, early[0], read_data, slverr, name);
        if (read_data != 32'h544d4501 || slverr) begin
          sb.error($sformatf("%s: ID reads %08h with pslverr %0d", name, read_data, slverr));
        end
        wait_ready(2000, name);
        held_access(1'b0, 12'h024, 32'd0, early[0], read_data, slverr, name);
        if (read_data != 32'd0 || !slverr) begin
          sb.error($sformatf("%s: unmapped address reads %08h with pslverr %0d", name, read_data, slverr));
        end
        wait_ready(2000, name);
      end
      ring_setup(1'b1, 64'h0000_00c0_0000_0000, 16, 32'd0);
      check_status("accesses held through presetn");
    endtask

    task test_reset_both();
      post_q.count_mode = COUNT_STREAM;
      fork
        random_traffic(1000, 40, 80);
        begin
          step(300);
          reset_pulse(3);
          apb_access_after_reset("both resets in mid-traffic");
          step(300);
          staggered_reset();
          apb_access_after_reset("staggered resets");
        end
      join
      traffic_after_resets("traffic after both resets");
      ring_setup(1'b1, 64'h0000_00c0_0000_0000, 16, 32'd0);
      check_status("both resets");
      sweep_config_transfer(3);
      check_status("both resets during configuration transfers");
    endtask

endclass
