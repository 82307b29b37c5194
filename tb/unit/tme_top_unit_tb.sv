`timescale 1ns/1ps

module tme_top_unit_tb;

  import tme_pkg::*;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         pay_valid;
  logic         pay_last;
  logic [511:0] pay_data;
  logic         pay_ready;
  logic         hdr_valid;
  logic [127:0] hdr_data;
  logic         hdr_ready;
  logic         unx_valid;
  logic [127:0] unx_data;
  logic         unx_ready;
  logic         post_valid;
  logic [255:0] post_data;
  logic         post_ready;
  logic         cpl_valid;
  logic [127:0] cpl_data;
  logic         cpl_ready;
  logic         hwr_valid;
  logic         hwr_last;
  logic [511:0] hwr_data;
  logic [63:0]  hwr_addr;
  logic [63:0]  hwr_strb;
  logic         hwr_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en;
  logic [24:0]  scan_in;
  logic [24:0]  scan_out;

  tme_top dut (.*);

  // clocks, core 1 ns and apb 10 ns, unrelated phases
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #0.37;
    forever #5 pclk = ~pclk;
  end

  // bookkeeping
  int unsigned cycle;
  int          errors;
  int          checks;

  typedef struct {
    bit          is_post;
    logic [71:0] key;
    bit          src_any;
    bit          tag_any;
    int unsigned id;
  } stream_t;

  stream_t     stream [$];
  int          got_cookie [int];
  int          got_kind [int];
  int          returned_status [int];
  int unsigned accept_cycle [$];
  int          latency_errors;
  int          got_flush [int];
  longint      returned_seq [int];
  longint      posted_seq [int];
  longint      next_seq;
  int          unx_received;
  int          headers_accepted;
  int          headers_done;
  int          count_override;
  int          flush_starts;
  int          flush_ends;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // +trace_overflow prints the overflow state and the clear requests
  bit trace_overflow;
  logic last_overflow;

  always @(posedge clk) begin
    last_overflow <= dut.sts_overflow;
    if (trace_overflow && dut.ovf_clear_valid) begin
      $display("%0t clear request %0d, returned %0d", $time, dut.ovf_clear_count, dut.sts_returned);
    end
    if (trace_overflow && last_overflow !== dut.sts_overflow) begin
      $display("%0t overflow %b", $time, dut.sts_overflow);
    end
  end

  // +trace_flush prints each flush with its cause
  bit trace_flush;
  bit last_flushing;

  always @(posedge clk) begin
    last_flushing <= dut.flushing;
    if (rst_n) begin
      flush_starts += int'(dut.flush_start);
    end
    if (trace_flush && rst_n && dut.flush_start) begin
      $display("%0t flush starts: mismatch %b request %b fault %b", $time, dut.u_flush.mismatch, dut.u_flush.request_q, dut.fault_now);
    end
    if (trace_flush && rst_n && last_flushing && !dut.flushing) begin
      $display("%0t flush ends", $time);
    end
  end

  // injections presented to a bank, and those presented during a flush
  int injections;
  int injections_in_flush;

  always @(posedge clk) begin
    if (rst_n) begin
      injections += int'(|dut.bank_inject_valid);
      injections_in_flush += int'(|dut.bank_inject_valid && dut.u_flush.state == 2'd2);
    end
  end

  // the cases must reach the pool, the forwarding and the drain
  int pool_added;
  int pool_taken;
  int pool_released;
  int forwarded;

  always @(posedge clk) begin
    if (rst_n) begin
      pool_added += int'(dut.u_select.to_pool);
      pool_taken += int'(dut.u_select.take_pool);
      pool_released += int'(|dut.bank_release_valid);
      forwarded += int'(dut.u_select.header && ((dut.wild_result_hit0 && dut.u_select.consumed0) || (dut.wild_result_hit1 && dut.u_select.consumed1)));
    end
  end

  // the host's count of unexpected notifications and the sequence numbers of the postings, both
  // from the core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      unx_received = 0;
      next_seq = 0;
      headers_accepted = 0;
      headers_done = 0;
    end else begin
      if (hdr_valid && hdr_ready) begin
        headers_accepted++;
      end
      if (cpl_valid && cpl_ready && cpl_data[83:80] < 4'd3) begin
        headers_done++;
      end
      if (unx_valid && unx_ready) begin
        unx_received++;
        headers_done++;
      end
      if (post_valid && post_ready) begin
        posted_seq[int'(post_data[255:224])] = next_seq;
        next_seq++;
      end
    end
  end

  // the stream as the ports accept it, a posting ahead of a header of the same cycle
  always @(posedge clk) begin
    stream_t entry;
    if (post_valid && post_ready) begin
      entry.is_post = 1'b1;
      entry.key = post_data[71:0];
      entry.src_any = post_data[72];
      entry.tag_any = post_data[73];
      entry.id = post_data[255:224];
      stream.push_back(entry);
    end
    if (hdr_valid && hdr_ready) begin
      entry.is_post = 1'b0;
      entry.key = hdr_data[71:0];
      entry.src_any = 1'b0;
      entry.tag_any = 1'b0;
      entry.id = hdr_data[119:96];
      stream.push_back(entry);
      accept_cycle.push_back(cycle);
    end
  end

  // header verdicts leave the top's verdict register at edge 10
  always @(posedge clk) begin
    int unsigned accepted;
    if (rst_n && dut.dlv_valid && dut.dlv_kind != VERDICT_RETURNED) begin
      accepted = accept_cycle.pop_front();
      if (cycle != accepted + 10) begin
        latency_errors++;
        $display("ERROR latency: header accepted in cycle %0d reached the verdict register in cycle %0d", accepted, cycle);
      end
    end
  end

  // completions and unexpected notifications
  always @(posedge clk) begin
    if (cpl_valid && cpl_ready) begin
      if (cpl_data[83:80] == 4'd6) begin
        flush_ends++;
        check(cpl_data[77:0] == '0, "status 6 completion with cookie and sequence number 0");
      end else if (cpl_data[83:80] >= 4'd3) begin
        returned_status[int'(cpl_data[31:0])] = int'(cpl_data[83:80]);
        returned_seq[int'(cpl_data[31:0])] = longint'(cpl_data[77:32]);
      end else begin
        got_kind[int'(cpl_data[55:32])] = 1;
        got_cookie[int'(cpl_data[55:32])] = int'(cpl_data[31:0]);
      end
    end
    if (unx_valid && unx_ready) begin
      got_kind[int'(unx_data[119:96])] = 2;
      got_flush[int'(unx_data[119:96])] = int'(unx_data[124]);
    end
  end

  function automatic bit key_match(stream_t posting, logic [71:0] key);
    return posting.key[71:56] == key[71:56]
      && (posting.src_any || posting.key[55:32] == key[55:32])
      && (posting.tag_any || posting.key[31:0] == key[31:0]);
  endfunction

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // replay of the stream: each header takes the oldest stored matching posting ahead of it
  task automatic check_stream(string name);
    bit taken [int];
    int expected;
    int errors_before;
    errors_before = errors;
    foreach (stream[i]) begin
      if (!stream[i].is_post) begin
        expected = -1;
        for (int j = 0; j < i; j++) begin
          if (stream[j].is_post && !taken.exists(j) && !returned_status.exists(int'(stream[j].id)) && key_match(stream[j], stream[i].key)) begin
            expected = j;
            break;
          end
        end
        if (!got_kind.exists(int'(stream[i].id))) begin
          check(0, $sformatf("%s: header %0d has no verdict", name, stream[i].id));
        end else if (expected < 0) begin
          check(got_kind[int'(stream[i].id)] == 2, $sformatf("%s: header %0d should be unexpected, got a match", name, stream[i].id));
        end else begin
          taken[expected] = 1'b1;
          check(got_kind[int'(stream[i].id)] == 1 && got_cookie[int'(stream[i].id)] == int'(stream[expected].id),
            $sformatf("%s: header %0d should take posting %0d, got kind %0d cookie %0d", name, stream[i].id, stream[expected].id,
              got_kind[int'(stream[i].id)], got_kind[int'(stream[i].id)] == 1 ? got_cookie[int'(stream[i].id)] : -1));
        end
      end
    end
    // every flush ends with one status 6 completion
    for (int wait_cycles = 0; dut.flushing && wait_cycles < 20000; wait_cycles++) @(negedge clk);
    settle(20);
    check(flush_ends == flush_starts, $sformatf("%s: %0d flushes started and %0d status 6 completions", name, flush_starts, flush_ends));
    flush_starts = 0;
    flush_ends = 0;
    // a return carries its posting's sequence number, 0 for an uncorrectable entry
    foreach (returned_status[cookie]) begin
      check(returned_seq[cookie] == (returned_status[cookie] == 5 ? 0 : posted_seq[cookie]),
        $sformatf("%s: posting %0d returned with sequence number %0d, accepted as %0d", name, cookie, returned_seq[cookie], posted_seq[cookie]));
    end
    $display("case %s: %0d stream entries, %0d postings returned, %0d pool entries added so far, %0d new errors",
      name, stream.size(), returned_status.size(), pool_added, errors - errors_before);
    stream.delete();
    got_kind.delete();
    got_cookie.delete();
    got_flush.delete();
    returned_status.delete();
    returned_seq.delete();
  endtask

  // keys
  function automatic logic [71:0] make_key(int context_id, int source, int tag);
    return {16'(context_id), 24'(source), 32'(tag)};
  endfunction

  function automatic logic [255:0] make_post(logic [71:0] key, bit src_any, bit tag_any, int cookie);
    logic [255:0] data;
    data = '0;
    data[71:0] = key;
    data[72] = src_any;
    data[73] = tag_any;
    data[89:74] = count_override >= 0 ? 16'(count_override) : 16'(unx_received);
    data[191:128] = 64'h1000;
    data[223:192] = 32'd4096;
    data[255:224] = 32'(cookie);
    return data;
  endfunction

  function automatic logic [127:0] make_hdr(logic [71:0] key, int msg_id);
    return {8'd0, 24'(msg_id), 24'd0, key};
  endfunction

  // core cycles for the status bundle to reach the apb registers
  localparam int STATUS_DELAY = 150;

  // drivers: values change on the falling edge, transfers happen on the rising edge
  task automatic send_post(logic [71:0] key, bit src_any, bit tag_any, int cookie);
    @(negedge clk);
    while (!post_ready) @(negedge clk);
    post_valid = 1'b1;
    post_data = make_post(key, src_any, tag_any, cookie);
    @(negedge clk);
    post_valid = 1'b0;
  endtask

  task automatic send_hdr(logic [71:0] key, int msg_id);
    @(negedge clk);
    while (!hdr_ready) @(negedge clk);
    hdr_valid = 1'b1;
    hdr_data = make_hdr(key, msg_id);
    @(negedge clk);
    hdr_valid = 1'b0;
  endtask

  task automatic send_both(logic [71:0] post_key, bit src_any, bit tag_any, int cookie, logic [71:0] hdr_key, int msg_id);
    @(negedge clk);
    while (!(post_ready && hdr_ready)) @(negedge clk);
    post_valid = 1'b1;
    post_data = make_post(post_key, src_any, tag_any, cookie);
    hdr_valid = 1'b1;
    hdr_data = make_hdr(hdr_key, msg_id);
    @(negedge clk);
    post_valid = 1'b0;
    hdr_valid = 1'b0;
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // apb
  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (!apb_pready) @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (!apb_pready) @(posedge pclk);
    data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    settle(220);
    rst_n = 1'b1;
    presetn = 1'b1;
    @(negedge clk);
    while (!(post_ready && hdr_ready)) @(negedge clk);
    stream.delete();
    accept_cycle.delete();
    returned_status.delete();
    got_kind.delete();
    got_cookie.delete();
    flush_starts = 0;
    flush_ends = 0;
    // in the four-state simulator no control signal of the top may be unknown after reset
    check(!$isunknown({post_ready, hdr_ready, pay_ready, dut.bank_lookup_valid, dut.bank_insert_valid,
      dut.bank_commit_valid, dut.bank_release_valid, dut.bank_inject_valid, dut.bank_return_ready,
      dut.wild_insert_valid, dut.wild_lookup_valid, dut.wild_read_valid, dut.wild_consume_valid,
      dut.wild_inject_valid, dut.wild_return_ready, dut.dlv_valid, dut.sts_overflow, dut.sts_clear_refused}),
      "control signals known after reset");
  endtask

  // the host waits for the end of a flush and clears the overflow state with the returned count
  task automatic host_recover(string name);
    logic [31:0] value;
    logic [31:0] returned;
    for (int wait_cycles = 0; dut.flushing && wait_cycles < 20000; wait_cycles++) @(negedge clk);
    check(!dut.flushing, $sformatf("%s: the flush ended", name));
    settle(STATUS_DELAY);
    apb_read(12'h004, value);
    check(value[4] == 1'b0, $sformatf("%s: STATUS.flushing clear after the flush (STATUS %h)", name, value));
    apb_read(12'h00C, returned);
    apb_write(12'h008, returned);
    settle(20);
    settle(STATUS_DELAY);
    apb_read(12'h004, value);
    check(value[1:0] == 2'b00, $sformatf("%s: OVF_CLEAR with the returned count accepted after the flush (STATUS %h)", name, value));
  endtask

  // bank and set of a key, by the crc-8 of the specification
  function automatic logic [7:0] key_crc(logic [71:0] key);
    logic [7:0] crc;
    crc = 8'd0;
    for (int i = 71; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ key[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // a double-bit error in every way of the set of a key
  task automatic inject_set(logic [71:0] key);
    logic [7:0] crc;
    crc = key_crc(key);
    apb_write(12'h054, 32'h100);
    apb_write(12'h058, 32'h101);
    for (int way = 0; way < 8; way++) begin
      apb_write(12'h050, {13'd0, 3'(way), 2'd0, crc[7:2], 5'd0, 1'b0, crc[1:0]});
      apb_write(12'h05C, 32'd1);
    end
  endtask

  // a posting made while an unexpected header ahead of it is still in flight carries a count
  // that is one short: the flush returns it and every stored posting, the header behind it
  // takes nothing, and the returns held back by the completion port keep the flush going
  task automatic case_stale_flush();
    logic [71:0] key;
    logic [31:0] value;
    int          flushes;
    key = make_key(200, 1, 1);
    for (int k = 0; k < 40; k++) begin
      send_post(make_key(201, k, 3), 0, 0, 1200 + k);
    end
    send_post(key, 0, 0, 1001);
    settle(10);
    cpl_ready = 1'b0;
    flushes = 0;
    fork
      send_hdr(make_key(200, 2, 2), 1100);
      begin
        @(negedge clk);
        send_post(make_key(200, 2, 2), 0, 0, 1002);
        send_hdr(key, 1101);
      end
      begin
        repeat (40) begin
          @(posedge clk);
          flushes += int'(dut.flush_start);
        end
      end
    join
    check(flushes == 1, $sformatf("stale_flush: one flush started (%0d)", flushes));
    // every unit done, and the flush held open by the returns that the completion port holds back,
    // so the returned count stays put and the clear carries exactly it
    for (int wait_cycles = 0; !(&dut.u_flush.done_seen) && wait_cycles < 4000; wait_cycles++) @(negedge clk);
    check(dut.flushing, "stale_flush: flush held by the completion port");
    settle(STATUS_DELAY);
    apb_read(12'h004, value);
    check(value[4] == 1'b1 && value[0] == 1'b1, $sformatf("STATUS.flushing and overflow during the flush (STATUS %h)", value));
    apb_read(12'h00C, value);
    check(value[15:0] == dut.sts_returned, "stale_flush: RETURNED holds the engine's count");
    apb_write(12'h008, value);
    settle(20);
    settle(STATUS_DELAY);
    apb_read(12'h004, value);
    check(value[1:0] == 2'b11, $sformatf("OVF_CLEAR refused during the flush (STATUS %h)", value));
    // an injection during the flush waits for its end
    begin
      int injections_before;
      injections_before = injections;
      apb_write(12'h050, 32'd0);
      apb_write(12'h054, 32'h100);
      apb_write(12'h058, 32'h000);
      apb_write(12'h05C, 32'd1);
      settle(50);
      check(dut.flushing && injections == injections_before, "stale_flush: injection held back while the flush runs");
      cpl_ready = 1'b1;
      // postings every other cycle, each returned at admission, do not keep the flush from its end
      for (int k = 0; k < 2000 && dut.flushing; k++) begin
        send_post(make_key(202, k, 1), 0, 0, 1300 + k);
      end
      check(!dut.flushing, "stale_flush: the flush ends while postings come every other cycle");
      host_recover("stale_flush");
      check(injections == injections_before + 1 && injections_in_flush == 0, "stale_flush: injection presented once, after the flush");
    end
    check(returned_status.exists(1001) && returned_status[1001] == 3, "stale_flush: stored posting returned with status 3");
    check(returned_status.exists(1002) && returned_status[1002] == 3, "stale_flush: stale posting returned with status 3");
    for (int k = 0; k < 40; k++) begin
      check(returned_status.exists(1200 + k) && returned_status[1200 + k] == 3, $sformatf("stale_flush: posting %0d returned", 1200 + k));
    end
    check(got_kind.exists(1100) && got_kind[1100] == 2 && got_flush[1100] == 0, "stale_flush: header ahead of the stale posting unexpected, not marked");
    check(got_kind.exists(1101) && got_kind[1101] == 2 && got_flush[1101] == 1, "stale_flush: header behind the flush point unexpected and marked");
    check(dut.u_admission.bank_set_used == '0 && dut.u_admission.wild_set_used == '0, "stale_flush: every set count back to 0");
    send_post(key, 0, 0, 1003);
    settle(4);
    send_hdr(key, 1102);
    settle(40);
    check(got_cookie.exists(1102) && got_cookie[1102] == 1003, "stale_flush: matching again after the clear");
    check_stream("stale_flush");
  endtask

  // the scrubber finds an uncorrectable entry and its bank requests a flush; the flush point lies
  // ahead of the next header, and every later header is marked until the host clears the state
  task automatic case_scrub_flush();
    logic [71:0] key;
    logic [31:0] value;
    int          seen;
    int          started;
    key = make_key(40, 6, 6);
    send_post(key, 0, 0, 501);
    send_post(make_key(41, 0, 1), 1, 0, 503);
    settle(10);
    seen = 0;
    started = 0;
    fork
      inject_set(key);
      begin
        repeat (3000) begin
          @(posedge clk);
          seen += int'(dut.flush_start && dut.u_flush.request_any);
          started += int'(dut.flush_start);
        end
      end
    join_any
    for (int wait_cycles = 0; started == 0 && wait_cycles < 3000; wait_cycles++) @(negedge clk);
    check(started > 0, "scrub_flush: a flush started");
    send_hdr(key, 60);
    settle(40);
    check(seen > 0, "scrub_flush: the flush started on a bank's request");
    host_recover("scrub_flush");
    check(returned_status.exists(501) && returned_status[501] == 5, "scrub_flush: entry with an uncorrectable error returned with status 5");
    check(returned_status.exists(503) && returned_status[503] == 3, "scrub_flush: wildcard posting returned with status 3");
    check(got_kind.exists(60) && got_kind[60] == 2 && got_flush[60] == 1, "scrub_flush: header during the flush unexpected and marked");
    send_post(key, 0, 0, 502);
    settle(10);
    send_hdr(key, 61);
    settle(40);
    check(got_cookie.exists(61) && got_cookie[61] == 502, "scrub_flush: set usable after the flush");
    settle(STATUS_DELAY);
    apb_read(12'h044, value);
    check(value == 32'd1, "scrub_flush: CNT_ECC_UNCORR counts the error return");
    check_stream("scrub_flush");
  endtask

  // key signature of a bank entry, a 3-bit fold of the key
  function automatic logic [2:0] key_signature(logic [71:0] key);
    logic [2:0] signature;
    signature = '0;
    for (int i = 0; i < 72; i++) begin
      signature[i % 3] ^= key[i];
    end
    return signature;
  endfunction

  // a header whose lookup meets the uncorrectable entry puts the flush point ahead of itself;
  // headers of another key with the entry's set and signature stream into the set, so that
  // lookups compare the entry from the cycle the error is injected, and match nothing
  task automatic case_lookup_fault();
    logic [71:0] key;
    logic [71:0] probe;
    int          faults;
    int          started;
    int          id;
    key = make_key(42, 7, 7);
    probe = key;
    for (int tag = 1000; tag < 200000; tag++) begin
      probe = make_key(42, 7, tag);
      if (key_crc(probe) == key_crc(key) && key_signature(probe) == key_signature(key)) begin
        break;
      end
    end
    check(probe != key, "lookup_fault: a second key of the same set and signature");
    send_post(key, 0, 0, 511);
    settle(10);
    faults = 0;
    started = 0;
    id = 2000;
    fork
      inject_set(key);
      begin
        while (started == 0 && id < 5000) begin
          send_hdr(probe, id);
          id++;
        end
      end
      begin
        for (int wait_cycles = 0; (started == 0 || dut.flushing) && wait_cycles < 5000; wait_cycles++) begin
          @(posedge clk);
          faults += int'(dut.u_select.fault_now);
          started += int'(dut.flush_start);
        end
      end
    join
    settle(40);
    check(faults > 0, "lookup_fault: a lookup response reported the fault");
    host_recover("lookup_fault");
    check(returned_status.exists(511) && returned_status[511] == 5, "lookup_fault: faulty entry returned with status 5");
    check_stream("lookup_fault");
  endtask

  // a posting whose count misses unexpected headers is compared with the keys of the newest ones
  // it missed, 16 at most; here the host's count is set short on purpose
  task automatic case_missed_window();
    int base;
    int starts;
    for (int t = 0; t < 20; t++) begin
      send_hdr(make_key(210, 1, t), 3000 + t);
    end
    settle(40);
    base = unx_received;
    // 16 missed headers, the posting's key matches only the 17th newest: no flush
    starts = flush_starts;
    count_override = base - 16;
    send_post(make_key(210, 1, 3), 0, 0, 3100);
    count_override = -1;
    settle(20);
    check(flush_starts == starts, "missed_window: a key beyond the last 16 missed headers starts no flush");
    send_hdr(make_key(210, 1, 3), 3020);
    settle(30);
    check(got_cookie.exists(3020) && got_cookie[3020] == 3100, "missed_window: the posting stayed stored");
    // the same count, the key of the 16th newest: flush
    count_override = base - 16;
    send_post(make_key(210, 1, 4), 0, 0, 3101);
    count_override = -1;
    settle(20);
    check(flush_starts == starts + 1, "missed_window: a key among the last 16 missed headers starts a flush");
    host_recover("missed_window");
    check(returned_status.exists(3101), "missed_window: the posting was returned");
    // 17 missed headers: flush whatever the key
    base = unx_received;
    count_override = base - 17;
    send_post(make_key(211, 0, 0), 0, 0, 3102);
    count_override = -1;
    settle(20);
    check(flush_starts == starts + 2, "missed_window: 17 missed headers start a flush");
    host_recover("missed_window");
    check(returned_status.exists(3102), "missed_window: the posting was returned");
    check_stream("missed_window");
  endtask

  // a posting 1 to 10 cycles behind an unexpected header of its key: the missed header is decided
  // in the final select, in the verdict register or already in the key history when the posting
  // is checked, and each gap starts a flush
  task automatic case_cross_gap();
    int starts;
    for (int gap = 1; gap <= 10; gap++) begin
      starts = flush_starts;
      fork
        send_hdr(make_key(230 + gap, 1, 1), 3400 + gap);
        begin
          repeat (gap) @(negedge clk);
          send_post(make_key(230 + gap, 1, 1), 0, 0, 3500 + gap);
        end
      join
      settle(20);
      check(flush_starts == starts + 1, $sformatf("cross_gap: posting %0d cycles behind an unexpected header of its key starts a flush", gap));
      host_recover("cross_gap");
      check(returned_status.exists(3500 + gap), $sformatf("cross_gap: posting %0d cycles behind returned", gap));
    end
    check_stream("cross_gap");
  endtask

  // a count that already takes in the headers still in flight ahead of the posting is exact, and
  // the posting stays stored; a count one above that is taken modulo 2^16 and starts a flush
  task automatic case_count_ahead();
    int starts;
    for (int gap = 1; gap <= 8; gap++) begin
      starts = flush_starts;
      count_override = unx_received + 1;
      send_hdr(make_key(240 + gap, 1, 1), 3600 + gap);
      repeat (gap - 1) @(negedge clk);
      while (!post_ready) @(negedge clk);
      post_valid = 1'b1;
      post_data = make_post(make_key(240 + gap, 1, 1), 0, 0, 3700 + gap);
      @(negedge clk);
      post_valid = 1'b0;
      count_override = -1;
      settle(20);
      check(flush_starts == starts, $sformatf("count_ahead: exact count %0d cycles behind its header starts no flush", gap));
      send_hdr(make_key(240 + gap, 1, 1), 3620 + gap);
      settle(30);
      check(got_cookie.exists(3620 + gap) && got_cookie[3620 + gap] == 3700 + gap, "count_ahead: the posting stayed stored");
    end
    starts = flush_starts;
    count_override = unx_received + 1;
    send_post(make_key(249, 1, 1), 0, 0, 3710);
    count_override = -1;
    settle(20);
    check(flush_starts == starts + 1, "count_ahead: a count above the headers ahead starts a flush");
    host_recover("count_ahead");
    check_stream("count_ahead");
  endtask

  // a posting that crosses an unexpected header of another key stays stored
  task automatic case_cross_other_key();
    int starts;
    starts = flush_starts;
    fork
      send_hdr(make_key(220, 1, 1), 3200);
      begin
        @(negedge clk);
        send_post(make_key(220, 1, 2), 0, 0, 3300);
      end
    join
    settle(20);
    check(flush_starts == starts, "cross_other_key: no flush");
    send_hdr(make_key(220, 1, 2), 3201);
    settle(30);
    check(got_cookie.exists(3201) && got_cookie[3201] == 3300, "cross_other_key: the posting stayed stored and matches");
    check_stream("cross_other_key");
  endtask

  // cases
  task automatic case_same_cycle();
    logic [71:0] key;
    key = make_key(1, 5, 7);
    send_both(key, 0, 0, 101, key, 1);
    send_both(make_key(2, 5, 7), 1, 0, 102, make_key(2, 9, 7), 2);
    send_both(make_key(3, 5, 7), 0, 1, 103, make_key(3, 5, 99), 3);
    // a header one cycle ahead of its posting must not see it
    fork
      send_hdr(make_key(4, 1, 1), 4);
      begin
        @(negedge clk);
        send_post(make_key(4, 1, 1), 0, 0, 104);
      end
    join
    send_hdr(make_key(4, 1, 1), 5);
    settle(40);
    check(got_kind.exists(1) && got_kind[1] == 1 && got_cookie[1] == 101, "bank posting and header in one cycle");
    check(got_kind.exists(2) && got_kind[2] == 1 && got_cookie[2] == 102, "wildcard posting and header in one cycle");
    check(got_kind.exists(4) && got_kind[4] == 2, "header ahead of its posting is unexpected");
    // the posting crossed that unexpected header, so it was flushed
    host_recover("same_cycle");
    check(returned_status.exists(104), "posting that crossed an unexpected header returned");
    check_stream("same_cycle");
  endtask

  task automatic case_back_to_back();
    logic [71:0] key;
    key = make_key(10, 3, 3);
    send_post(key, 0, 0, 201);
    send_post(key, 0, 0, 202);
    send_post(key, 0, 0, 203);
    settle(4);
    fork
      send_hdr(key, 11);
      begin
        @(negedge clk);
        send_hdr(key, 12);
      end
      begin
        @(negedge clk);
        @(negedge clk);
        send_hdr(key, 13);
      end
    join
    settle(40);
    check(got_cookie.exists(11) && got_cookie[11] == 201, "first of three back-to-back headers");
    check(got_cookie.exists(12) && got_cookie[12] == 202, "second of three back-to-back headers");
    check(got_cookie.exists(13) && got_cookie[13] == 203, "third of three back-to-back headers");
    check_stream("back_to_back");
  endtask

  task automatic case_wildcard_older();
    logic [71:0] key;
    key = make_key(20, 4, 8);
    // wildcard posting older than two bank postings: the bank entry held by the first
    // header goes to the pool and the second header takes it, not the next bank entry
    send_post(make_key(20, 0, 8), 1, 0, 301);
    send_post(key, 0, 0, 302);
    send_post(key, 0, 0, 303);
    settle(4);
    fork
      send_hdr(key, 21);
      begin
        @(negedge clk);
        send_hdr(key, 22);
      end
      begin
        @(negedge clk);
        @(negedge clk);
        send_hdr(key, 23);
      end
    join
    settle(40);
    check(got_cookie.exists(21) && got_cookie[21] == 301, "older wildcard posting wins");
    check(got_cookie.exists(22) && got_cookie[22] == 302, "held bank entry goes to the next header");
    check(got_cookie.exists(23) && got_cookie[23] == 303, "third header takes the last bank entry");
    // bank posting older than a wildcard posting
    send_post(key, 0, 0, 304);
    send_post(make_key(20, 0, 8), 1, 0, 305);
    settle(4);
    send_hdr(key, 24);
    send_hdr(key, 25);
    settle(40);
    check(got_cookie.exists(24) && got_cookie[24] == 304, "older bank posting wins");
    check(got_cookie.exists(25) && got_cookie[25] == 305, "then the wildcard posting");
    // two wildcard postings in one set, both older than a bank posting, headers back to back
    send_post(make_key(21, 0, 9), 1, 0, 306);
    send_post(make_key(21, 0, 0), 1, 1, 307);
    send_post(make_key(21, 4, 9), 0, 0, 308);
    settle(4);
    fork
      send_hdr(make_key(21, 4, 9), 26);
      begin
        @(negedge clk);
        send_hdr(make_key(21, 4, 9), 27);
      end
      begin
        @(negedge clk);
        @(negedge clk);
        send_hdr(make_key(21, 4, 9), 28);
      end
    join
    settle(60);
    check(got_cookie.exists(26) && got_cookie[26] == 306, "oldest of two wildcard postings");
    check(got_cookie.exists(27) && got_cookie[27] == 307, "second wildcard posting, first one forwarded as consumed");
    check(got_cookie.exists(28) && got_cookie[28] == 308, "bank posting from the pool last");
    check(dut.u_select.pool_valid == '0, "pool drained after the headers stop");
    check_stream("wildcard_older");
  endtask

  // a consume, an insert and a lookup of one set in one cycle: a posting and its header follow
  // the consuming header by 1 to 12 cycles, so one gap brings all three together at the wildcard
  // unit and one at the bank
  task automatic case_consume_insert();
    for (int gap = 1; gap <= 12; gap++) begin
      send_post(make_key(100 + gap, 0, 3), 1, 0, 800 + gap);
      settle(4);
      fork
        send_hdr(make_key(100 + gap, 4, 3), 800 + gap);
        begin
          repeat (gap) @(negedge clk);
          send_both(make_key(100 + gap, 2, 0), 0, 1, 820 + gap, make_key(100 + gap, 2, 2), 820 + gap);
        end
      join
      settle(30);
      check(got_cookie.exists(800 + gap) && got_cookie[800 + gap] == 800 + gap, $sformatf("wildcard consume, gap %0d: first header", gap));
      check(got_cookie.exists(820 + gap) && got_cookie[820 + gap] == 820 + gap, $sformatf("wildcard consume, gap %0d: posting and header in one cycle", gap));
      send_post(make_key(120 + gap, 5, 5), 0, 0, 840 + gap);
      settle(4);
      fork
        send_hdr(make_key(120 + gap, 5, 5), 840 + gap);
        begin
          repeat (gap) @(negedge clk);
          send_both(make_key(120 + gap, 5, 5), 0, 0, 860 + gap, make_key(120 + gap, 5, 5), 860 + gap);
        end
      join
      settle(30);
      check(got_cookie.exists(840 + gap) && got_cookie[840 + gap] == 840 + gap, $sformatf("bank commit, gap %0d: first header", gap));
      check(got_cookie.exists(860 + gap) && got_cookie[860 + gap] == 860 + gap, $sformatf("bank commit, gap %0d: posting and header in one cycle", gap));
    end
    check_stream("consume_insert");
  endtask

  // held bank entries left in the pool are released, by count and when headers stop
  task automatic case_pool_drain();
    for (int k = 0; k < 4; k++) begin
      send_post(make_key(70 + k, 0, 3), 1, 0, 700 + k);
      send_post(make_key(70 + k, 1, 3), 0, 0, 710 + k);
    end
    settle(4);
    for (int k = 0; k < 4; k++) begin
      send_hdr(make_key(70 + k, 1, 3), 80 + k);
    end
    for (int k = 0; k < 12; k++) begin
      send_hdr(make_key(79, 1, k), 90 + k);
    end
    settle(10);
    check(dut.u_select.pool_valid == '0, "four pool entries released while headers arrive");
    for (int k = 0; k < 4; k++) begin
      send_hdr(make_key(70 + k, 1, 3), 84 + k);
    end
    settle(30);
    for (int k = 0; k < 4; k++) begin
      check(got_cookie.exists(80 + k) && got_cookie[80 + k] == 700 + k, "wildcard posting first");
      check(got_cookie.exists(84 + k) && got_cookie[84 + k] == 710 + k, "released bank entry found again");
    end
    send_post(make_key(74, 0, 3), 1, 0, 704);
    send_post(make_key(74, 1, 3), 0, 0, 714);
    settle(4);
    send_hdr(make_key(74, 1, 3), 88);
    settle(40);
    check(dut.u_select.pool_valid == '0, "single pool entry released when headers stop");
    send_hdr(make_key(74, 1, 3), 89);
    settle(30);
    check(got_cookie.exists(89) && got_cookie[89] == 714, "released entry matched after an idle drain");
    check_stream("pool_drain");
  endtask

  task automatic case_overflow();
    logic [71:0] key;
    logic [31:0] value;
    logic [15:0] base;
    key = make_key(30, 1, 1);
    settle(STATUS_DELAY);
    apb_read(12'h00C, value);
    base = value[15:0];
    for (int i = 0; i < 9; i++) begin
      send_post(key, 0, 0, 400 + i);
    end
    send_post(make_key(31, 2, 2), 0, 0, 409);
    settle(30);
    check(returned_status.exists(408) && returned_status[408] == 3, "ninth posting to a full set returned");
    check(returned_status.exists(409) && returned_status[409] == 3, "next posting returned in the overflow state");
    settle(STATUS_DELAY);
    apb_read(12'h004, value);
    check(value[0] == 1'b1, $sformatf("STATUS.overflow set (STATUS %h)", value));
    settle(STATUS_DELAY);
    apb_read(12'h00C, value);
    check(value[15:0] == base + 16'd2, "RETURNED counts two postings");
    for (int i = 0; i < 8; i++) begin
      send_hdr(key, 40 + i);
    end
    settle(30);
    for (int i = 0; i < 8; i++) begin
      check(got_cookie.exists(40 + i) && got_cookie[40 + i] == 400 + i, $sformatf("header %0d takes posting %0d in order", 40 + i, 400 + i));
    end
    // refused clear: the host's count disagrees
    apb_write(12'h008, 32'(base + 16'd1));
    settle(20);
    settle(STATUS_DELAY);
    apb_read(12'h004, value);
    check(value[1:0] == 2'b11, "OVF_CLEAR with a wrong count refused");
    send_post(key, 0, 0, 410);
    settle(20);
    check(returned_status.exists(410), "posting still returned after a refused clear");
    // accepted clear
    apb_write(12'h008, 32'(base + 16'd3));
    settle(20);
    settle(STATUS_DELAY);
    apb_read(12'h004, value);
    check(value[1:0] == 2'b00, "OVF_CLEAR with the right count accepted");
    send_post(key, 0, 0, 411);
    settle(4);
    send_hdr(key, 48);
    settle(30);
    check(got_cookie.exists(48) && got_cookie[48] == 411, "posting stored after the clear");
    // a wildcard set holds two postings
    send_post(make_key(32, 0, 5), 1, 0, 412);
    send_post(make_key(32, 0, 0), 1, 1, 413);
    send_post(make_key(32, 0, 6), 1, 0, 414);
    settle(30);
    check(returned_status.exists(414) && returned_status[414] == 3, "third posting to a wildcard set returned");
    send_hdr(make_key(32, 7, 5), 49);
    send_hdr(make_key(32, 7, 6), 50);
    settle(30);
    check(got_cookie.exists(49) && got_cookie[49] == 412, "wildcard posting in order after overflow");
    check(got_cookie.exists(50) && got_cookie[50] == 413, "both wildcard postings kept");
    apb_write(12'h008, 32'(base + 16'd4));
    settle(20);
    settle(STATUS_DELAY);
    apb_read(12'h004, value);
    check(value[1:0] == 2'b00, "second OVF_CLEAR accepted");
    check_stream("overflow");
  endtask

  task automatic case_reset_gating();
    logic [71:0] key;
    key = make_key(50, 1, 2);
    send_post(key, 0, 0, 601);
    settle(4);
    // core reset between edges with both inputs valid
    @(negedge clk);
    check(post_ready && hdr_ready && pay_ready, "all readies high before the reset");
    post_valid = 1'b1;
    post_data = make_post(key, 0, 0, 602);
    hdr_valid = 1'b1;
    hdr_data = make_hdr(key, 70);
    #0.2;
    rst_n = 1'b0;
    #0.1;
    check(!post_ready && !hdr_ready && !pay_ready, "readies fall as soon as rst_n is asserted");
    @(posedge clk);
    #0.1;
    post_valid = 1'b0;
    hdr_valid = 1'b0;
    settle(200);
    rst_n = 1'b1;
    stream.delete();
    accept_cycle.delete();
    begin
      int waited;
      waited = 0;
      @(negedge clk);
      while (!dut.cfg_valid) begin
        check(!post_ready && !hdr_ready && !pay_ready, $sformatf("readies low without a configuration copy, cycle %0d after release", waited));
        waited++;
        @(negedge clk);
      end
      check(waited >= 3, "configuration copy not before the reset synchronizer releases");
      repeat (2) @(negedge clk);
      check(post_ready && hdr_ready && pay_ready, "readies high two cycles after the configuration copy");
    end
    // apb reset alone keeps the tables
    send_post(key, 0, 0, 603);
    settle(4);
    @(negedge clk);
    #0.2;
    presetn = 1'b0;
    #0.1;
    check(post_ready && hdr_ready && pay_ready, "readies not gated by the raw presetn");
    @(posedge clk);
    #0.1;
    check(post_ready && hdr_ready && pay_ready, "readies high after the first edge of presetn");
    @(posedge clk);
    #0.1;
    check(post_ready && !hdr_ready && !pay_ready, "header and payload readies low after the second edge of presetn");
    @(posedge clk);
    #0.1;
    check(!post_ready && !hdr_ready && !pay_ready, "readies low after the third edge of presetn");
    settle(200);
    presetn = 1'b1;
    @(negedge clk);
    check(!post_ready && !hdr_ready, "readies low right after presetn is released");
    while (!(post_ready && hdr_ready)) @(negedge clk);
    send_hdr(key, 71);
    settle(30);
    check(got_cookie.exists(71) && got_cookie[71] == 603, "posting kept over an apb reset");
    check_stream("reset_gating");
  endtask

  // random traffic on few keys, checked by replay; the host clears the overflow state now and then
  // each run has contexts of its own, because the replay knows only its own postings
  // a careful host makes a posting only once every header before it has its outcome, so its count
  // is never short and no flush starts; the other host posts at once and flushes often
  task automatic case_random(string name, int context_base, int count, int wildcard_percent, int header_pause_percent, int header_lead, bit careful);
    int post_id;
    int hdr_id;
    int done;
    int posted;
    int burst;
    bit post_waiting;
    posted = 0;
    post_waiting = 1'b0;
    burst = 0;
    post_id = 100000 * context_base;
    hdr_id = 100000 + 10000 * context_base;
    done = 0;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          int kind;
          kind = $urandom_range(0, 99);
          // the host stops posting once postings come back
          while (dut.sts_overflow) @(negedge clk);
          // the careful host holds its headers back and posts a burst once every header is done
          if (careful && burst == 0) begin
            post_waiting = 1'b1;
            while (headers_done != headers_accepted) @(negedge clk);
            burst = $urandom_range(1, 4);
          end
          send_post(make_key($urandom_range(context_base, context_base + 3), $urandom_range(1, 2), $urandom_range(1, 3)),
            kind < wildcard_percent / 2, kind >= wildcard_percent / 2 && kind < wildcard_percent, post_id);
          post_id++;
          posted++;
          if (burst > 0) begin
            burst--;
          end
          post_waiting = careful && burst > 0;
          if (!post_waiting) begin
            settle($urandom_range(0, 6));
          end
        end
        post_waiting = 1'b0;
        done++;
      end
      begin
        for (int i = 0; i < count; i++) begin
          // headers keep at most header_lead ahead of the postings
          while (i > posted + header_lead || post_waiting) @(negedge clk);
          send_hdr(make_key($urandom_range(context_base, context_base + 3), $urandom_range(1, 2), $urandom_range(1, 3)), hdr_id);
          hdr_id++;
          if ($urandom_range(0, 99) < header_pause_percent) begin
            settle($urandom_range(0, 5));
          end
        end
        settle(40);
        done++;
      end
      begin
        logic [31:0] value;
        logic [31:0] returned;
        while (done < 2) begin
          settle(50);
          apb_read(12'h004, value);
          if (value[0]) begin
            settle(40);
            apb_read(12'h00C, returned);
            apb_write(12'h008, returned);
          end
        end
      end
    join
    settle(60);
    check_stream(name);
  endtask

  // every header here finds a bank entry and a wildcard entry in its sets, so each one
  // reserves a pool slot; the rate is bounded by the reservation
  task automatic case_risky_rate();
    int unsigned start;
    int unsigned cycles;
    for (int k = 0; k < 48; k++) begin
      send_post(make_key(91, 1, k), 0, 0, 900 + k);
    end
    send_post(make_key(91, 0, 0), 1, 1, 999);
    settle(20);
    start = cycle;
    for (int k = 0; k < 48; k++) begin
      @(negedge clk);
      while (!hdr_ready) @(negedge clk);
      hdr_valid = 1'b1;
      hdr_data = make_hdr(make_key(91, 1, k), 201000 + k);
    end
    @(negedge clk);
    hdr_valid = 1'b0;
    cycles = cycle - start;
    $display("header rate with a bank and a wildcard entry in every header's sets: 48 headers in %0d cycles", cycles);
    check(cycles <= 96, "reservation keeps at least half the header rate");
    settle(40);
    send_hdr(make_key(91, 7, 7), 201100);
    settle(30);
    for (int k = 0; k < 48; k++) begin
      check(got_cookie.exists(201000 + k) && got_cookie[201000 + k] == 900 + k, "bank entry older than the wildcard entry");
    end
    check(got_cookie.exists(201100) && got_cookie[201100] == 999, "wildcard entry left for the last header");
    check_stream("risky_rate");
  endtask

  // ten headers in a row, each leaving its bank entry in the pool: admission holds them back
  task automatic case_pool_reservation();
    int stalls;
    for (int k = 0; k < 10; k++) begin
      send_post(make_key(16 * (16 + k), 0, 5), 1, 0, 800 + k);
      send_post(make_key(16 * (16 + k), 1, 5), 0, 0, 810 + k);
    end
    settle(4);
    stalls = 0;
    for (int k = 0; k < 10; k++) begin
      @(negedge clk);
      while (!hdr_ready) begin
        stalls++;
        @(negedge clk);
      end
      hdr_valid = 1'b1;
      hdr_data = make_hdr(make_key(16 * (16 + k), 1, 5), 300 + k);
    end
    @(negedge clk);
    hdr_valid = 1'b0;
    settle(40);
    check(stalls > 0, "headers held back while the pool could fill");
    for (int k = 0; k < 10; k++) begin
      send_hdr(make_key(16 * (16 + k), 1, 5), 310 + k);
    end
    settle(40);
    for (int k = 0; k < 10; k++) begin
      check(got_cookie.exists(300 + k) && got_cookie[300 + k] == 800 + k, "wildcard posting taken first");
      check(got_cookie.exists(310 + k) && got_cookie[310 + k] == 810 + k, "bank posting taken second");
    end
    check_stream("pool_reservation");
  endtask

  // headers that can leave nothing in the pool are taken every cycle
  task automatic case_header_rate();
    int accepted;
    int start;
    fork
      begin
        for (int i = 0; i < 300; i++) begin
          @(negedge clk);
          while (!hdr_ready) @(negedge clk);
          hdr_valid = 1'b1;
          hdr_data = make_hdr(make_key(90, 1, i), 200000 + i);
        end
        @(negedge clk);
        hdr_valid = 1'b0;
      end
      begin
        settle(20);
        accepted = 0;
        start = cycle;
        repeat (200) begin
          @(posedge clk);
          accepted += int'(hdr_valid && hdr_ready);
        end
      end
    join
    $display("header rate without postings: %0d headers in 200 cycles", accepted);
    check(accepted >= 198, "a header every cycle");
    settle(40);
    check_stream("header_rate");
  endtask

  // watchdog
  initial begin
    #2000000;
    $display("ERROR watchdog: hdr_ready %b post_ready %b flushing %b overflow %b, headers accepted %0d done %0d",
      hdr_ready, post_ready, dut.flushing, dut.sts_overflow, headers_accepted, headers_done);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    cycle = 0;
    trace_overflow = $test$plusargs("trace_overflow");
    trace_flush = $test$plusargs("trace_flush");
    injections = 0;
    injections_in_flush = 0;
    count_override = -1;
    flush_starts = 0;
    flush_ends = 0;
    pool_added = 0;
    pool_taken = 0;
    pool_released = 0;
    forwarded = 0;
    errors = 0;
    checks = 0;
    latency_errors = 0;
    pay_valid = 1'b0;
    pay_last = 1'b0;
    pay_data = '0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    post_valid = 1'b0;
    post_data = '0;
    unx_ready = 1'b1;
    cpl_ready = 1'b1;
    hwr_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    reset_all();
    case_same_cycle();
    case_back_to_back();
    case_wildcard_older();
    case_consume_insert();
    case_pool_drain();
    case_overflow();
    reset_all();
    case_stale_flush();
    case_missed_window();
    case_cross_other_key();
    case_cross_gap();
    case_count_ahead();
    case_scrub_flush();
    case_lookup_fault();
    case_reset_gating();
    reset_all();
    case_pool_reservation();
    case_header_rate();
    case_risky_rate();
    // one call site for the four random runs keeps the simulator's inlined code small
    for (int run = 0; run < 4; run++) begin
      string names [4] = '{"random_bank", "random_wild", "random_busy", "random_flush"};
      int    bases [4] = '{60, 64, 68, 72};
      int    counts [4] = '{600, 600, 1500, 600};
      int    wildcards [4] = '{10, 40, 25, 25};
      int    pauses [4] = '{25, 5, 0, 10};
      int    leads [4] = '{1000, 1000, 2, 4};
      case_random(names[run], bases[run], counts[run], wildcards[run], pauses[run], leads[run], run != 3);
    end
    check(latency_errors == 0, "every header verdict at edge 10");
    $display("pool entries added %0d, taken %0d, released %0d; wildcard candidates forwarded as consumed %0d", pool_added, pool_taken, pool_released, forwarded);
    check(pool_added > 0 && pool_taken > 0 && pool_released > 0 && forwarded > 0, "pool, drain and forwarding reached");
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
