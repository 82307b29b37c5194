`timescale 1ns / 1ps

module tme_delivery_unit_tb;
  import tme_pkg::*;

  localparam int WATCHDOG_CYCLES = 200000;

  typedef struct {
    int          kind;
    logic [71:0] key;
    int          length;
    logic [23:0] msg_id;
    logic [63:0] address;
    logic [31:0] buffer_length;
    logic [31:0] cookie;
    logic [3:0]  status;
    logic        flush;
    int          flits_sent;
    int          seed;
    bit          ring_given;
    bit          ring_enable;
    logic [63:0] ring_base;
    int          ring_size_log2;
  } message_t;

  typedef struct {
    logic [63:0]  address;
    logic [63:0]  strobe;
    logic [511:0] data;
    logic         last;
  } beat_t;

  typedef struct {
    logic         unexpected;
    logic [127:0] data;
    int           writes_before;
  } record_t;

  logic         clk;
  logic         rst_n;
  logic         pay_valid;
  logic         pay_last;
  logic [511:0] pay_data;
  logic         pay_ready;
  logic         hwr_valid;
  logic         hwr_last;
  logic [511:0] hwr_data;
  logic [63:0]  hwr_addr;
  logic [63:0]  hwr_strb;
  logic         hwr_ready;
  logic         cpl_valid;
  logic [127:0] cpl_data;
  logic         cpl_ready;
  logic         unx_valid;
  logic [127:0] unx_data;
  logic         unx_ready;
  logic         dlv_valid;
  logic [1:0]   dlv_kind;
  logic [71:0]  dlv_key;
  logic [23:0]  dlv_length;
  logic [23:0]  dlv_msg_id;
  logic [127:0] dlv_desc;
  logic [3:0]   dlv_status;
  logic         dlv_flush;
  logic         dlv_credit;
  logic         cfg_ring_enable;
  logic [63:0]  cfg_ring_base;
  logic [4:0]   cfg_ring_size_log2;
  logic [31:0]  cfg_ring_rdptr;
  logic         cfg_valid;
  logic [31:0]  sts_ring_wrptr;
  logic         sts_discard;
  logic         sts_length_error;
  logic [3:0]   scan_out;

  tme_delivery dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (4'b0),
    .scan_out           (scan_out),
    .pay_valid          (pay_valid),
    .pay_last           (pay_last),
    .pay_data           (pay_data),
    .pay_ready          (pay_ready),
    .hwr_valid          (hwr_valid),
    .hwr_last           (hwr_last),
    .hwr_data           (hwr_data),
    .hwr_addr           (hwr_addr),
    .hwr_strb           (hwr_strb),
    .hwr_ready          (hwr_ready),
    .cpl_valid          (cpl_valid),
    .cpl_data           (cpl_data),
    .cpl_ready          (cpl_ready),
    .unx_valid          (unx_valid),
    .unx_data           (unx_data),
    .unx_ready          (unx_ready),
    .dlv_valid          (dlv_valid),
    .dlv_kind           (dlv_kind),
    .dlv_key            (dlv_key),
    .dlv_length         (dlv_length),
    .dlv_msg_id         (dlv_msg_id),
    .dlv_desc           (dlv_desc),
    .dlv_status         (dlv_status),
    .dlv_flush          (dlv_flush),
    .dlv_credit         (dlv_credit),
    .cfg_ring_enable    (cfg_ring_enable),
    .cfg_ring_base      (cfg_ring_base),
    .cfg_ring_size_log2 (cfg_ring_size_log2),
    .cfg_ring_rdptr     (cfg_ring_rdptr),
    .cfg_valid          (cfg_valid),
    .sts_ring_wrptr     (sts_ring_wrptr),
    .sts_discard        (sts_discard),
    .sts_length_error   (sts_length_error)
  );

  // bench state
  message_t messages[$];
  beat_t    expected_beats[$];
  record_t  expected_records[$];

  int unsigned random_state;
  int          errors;
  longint      cycle;
  int          stall_percent;
  int          gap_percent;
  int          order_mode;
  int          verdict_delay;
  int          stalled_cycles;
  int          fill_count;
  bit          abort;
  bit          checking;
  int          reset_cycles;
  bit          flits_hold;
  int          flits_release;

  int          credits;
  int          fewest_credits;
  int          verdicts_sent;
  int          credits_returned;
  int          flits_accepted;
  int          lasts_accepted;
  int          writes_expected;
  int          discards_seen;
  int          length_errors_seen;
  int          discards_expected;
  int          length_errors_expected;
  longint      ring_write_expected;
  longint      ring_published_expected;

  longint      verdict_cycle[$];
  longint      first_beat_cycle;
  longint      last_beat_cycle;
  int          beats_seen;
  longint      hwr_valid_rise_cycle;
  longint      flit_accept_cycle;
  logic        hwr_valid_before;

  logic         cpl_waiting;
  logic [127:0] cpl_held;
  logic         unx_waiting;
  logic [127:0] unx_held;
  logic         hwr_waiting;
  logic [639:0] hwr_held;

  int          phase_verdict_index;
  int          phase_flit_index;
  int          message_flit_end[$];
  int          phase_flit_base;
  int          phase_verdict_base;

  // clock
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $fatal(1, "watchdog");
    end
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % unsigned'(limit));
  endfunction

  function automatic logic [7:0] payload_byte(int seed, int index);
    int unsigned mix;
    mix = unsigned'(seed) * 32'h9E3779B1 + unsigned'(index) * 32'h85EBCA77;
    mix = mix ^ (mix >> 15);
    return mix[7:0];
  endfunction

  function automatic logic [511:0] flit_of(message_t message, int flit);
    logic [511:0] data;
    for (int b = 0; b < 64; b++) begin
      data[8*b +: 8] = payload_byte(message.seed, 64 * flit + b);
    end
    return data;
  endfunction

  function automatic int flits_of_length(int length);
    return (length + 63) / 64;
  endfunction

  task automatic report_error(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // reference model: host writes and records of one message, in stream order
  task automatic reference_message(message_t message);
    int     flits;
    int     delivered;
    int     written;
    bit     length_error;
    bit     has_write;
    record_t record;
    beat_t  beat;
    int     line_count;
    longint size;
    longint used;
    int     lines;
    bit          ring_enable;
    logic [63:0] ring_base;
    int          ring_size_log2;

    flits = flits_of_length(message.length);
    length_error = (message.length > 0) && (message.flits_sent != flits);
    if (length_error) begin
      length_errors_expected++;
    end
    has_write = 1'b0;
    record.data = '0;

    if (message.kind == 2) begin
      record.unexpected = 1'b0;
      record.data[31:0] = message.cookie;
      record.data[77:32] = message.key[45:0];
      record.data[83:80] = message.status;
    end else if (message.kind == 0) begin
      delivered = (message.length > int'(message.buffer_length)) ? int'(message.buffer_length) : message.length;
      if (message.flits_sent >= flits) begin
        written = delivered;
      end else begin
        written = (64 * message.flits_sent < delivered) ? 64 * message.flits_sent : delivered;
      end
      if (written > 0) begin
        has_write = 1'b1;
        line_count = (int'(message.address[5:0]) + written - 1) / 64 + 1;
        for (int j = 0; j < line_count; j++) begin
          logic [57:0] line;
          line = message.address[63:6] + 58'(j);
          beat.address = {line, 6'b0};
          beat.last = j == line_count - 1;
          for (int b = 0; b < 64; b++) begin
            int k;
            k = 64 * j + b - int'(message.address[5:0]);
            beat.strobe[b] = (k >= 0) && (k < written);
            beat.data[8*b +: 8] = beat.strobe[b] ? payload_byte(message.seed, k) : 8'h00;
          end
          expected_beats.push_back(beat);
        end
      end
      record.unexpected = 1'b0;
      record.data[31:0] = message.cookie;
      record.data[55:32] = message.msg_id;
      record.data[79:56] = 24'(written);
      if (length_error) begin
        record.data[83:80] = CPL_LENGTH_ERROR;
      end else if (message.length > int'(message.buffer_length)) begin
        record.data[83:80] = CPL_TRUNCATED;
      end else begin
        record.data[83:80] = CPL_DELIVERED;
      end
    end else begin
      record.unexpected = 1'b1;
      record.data[71:0] = message.key;
      record.data[95:72] = 24'(message.length);
      record.data[119:96] = message.msg_id;
      record.data[124] = message.flush;
      ring_enable = message.ring_given ? message.ring_enable : cfg_ring_enable;
      ring_base = message.ring_given ? message.ring_base : cfg_ring_base;
      ring_size_log2 = message.ring_given ? message.ring_size_log2 : int'(cfg_ring_size_log2);
      size = longint'(1) << ring_size_log2;
      used = (ring_write_expected - longint'(cfg_ring_rdptr)) & 64'hFFFF_FFFF;
      if (message.length == 0) begin
        record.data[123:120] = UNX_WRITTEN;
      end else if (!ring_enable) begin
        record.data[123:120] = UNX_RING_DISABLED;
        discards_expected++;
      end else if (used + flits > size) begin
        record.data[123:120] = UNX_RING_FULL;
        discards_expected++;
      end else begin
        record.data[123:120] = length_error ? UNX_LENGTH_ERROR : UNX_WRITTEN;
        lines = (message.flits_sent < flits) ? message.flits_sent : flits;
        for (int j = 0; j < lines; j++) begin
          longint line_offset;
          line_offset = (ring_write_expected + j) % size;
          beat.address = ring_base + 64'(line_offset * 64);
          beat.last = j == lines - 1;
          beat.data = flit_of(message, j);
          for (int b = 0; b < 64; b++) begin
            beat.strobe[b] = (j < flits - 1) || (64 * j + b < message.length);
          end
          for (int b = 0; b < 64; b++) begin
            if (!beat.strobe[b]) begin
              beat.data[8*b +: 8] = 8'h00;
            end
          end
          expected_beats.push_back(beat);
        end
        has_write = lines > 0;
        ring_write_expected = (ring_write_expected + flits) & 64'hFFFF_FFFF;
        ring_published_expected = ring_write_expected;
      end
    end
    if (has_write) begin
      writes_expected++;
    end
    record.writes_before = writes_expected;
    expected_records.push_back(record);
  endtask

  // message builders
  function automatic message_t make_matched(int length, logic [63:0] address, int buffer_length);
    message_t message;
    message.kind = 0;
    message.key = {next_random(), next_random(), next_random()};
    message.length = length;
    message.msg_id = 24'(next_random());
    message.address = address;
    message.buffer_length = 32'(buffer_length);
    message.cookie = next_random();
    message.status = 4'd0;
    message.flush = 1'(next_random());
    message.flits_sent = flits_of_length(length);
    message.seed = int'(next_random());
    message.ring_given = 1'b0;
    message.ring_enable = 1'b0;
    message.ring_base = '0;
    message.ring_size_log2 = 0;
    return message;
  endfunction

  // the ring configuration a message must be reserved and written under, where it is not the phase's
  function automatic message_t with_ring(message_t message, bit enable, logic [63:0] base, int size_log2);
    message.ring_given = 1'b1;
    message.ring_enable = enable;
    message.ring_base = base;
    message.ring_size_log2 = size_log2;
    return message;
  endfunction

  function automatic message_t make_unexpected(int length);
    message_t message;
    message = make_matched(length, 64'd0, 0);
    message.kind = 1;
    return message;
  endfunction

  // a return's sequence number is dlv_key[45:0]; the key's upper bits are noise that the
  // completion must not show, and so is dlv_flush on any verdict but an unexpected one
  function automatic message_t make_returned(logic [3:0] status);
    message_t message;
    message = make_matched(0, 64'd0, 0);
    message.kind = 2;
    message.msg_id = 24'd0;
    message.status = status;
    message.flits_sent = 0;
    if (status == CPL_RETURN_ECC) begin
      message.key[45:0] = '0;
    end
    return message;
  endfunction

  function automatic message_t make_returned_sequence(logic [3:0] status, logic [45:0] sequence_number);
    message_t message;
    message = make_returned(status);
    message.key[45:0] = sequence_number;
    return message;
  endfunction

  function automatic message_t make_unexpected_flush(int length, bit flush);
    message_t message;
    message = make_unexpected(length);
    message.flush = flush;
    return message;
  endfunction

  function automatic logic [63:0] random_address(bit aligned);
    logic [63:0] address;
    address = {next_random(), next_random()};
    if (aligned) begin
      address[5:0] = 6'd0;
    end
    return address;
  endfunction

  function automatic message_t make_random();
    int choice;
    int length;
    choice = random_below(100);
    length = (random_below(4) == 0) ? random_below(8) : random_below(400);
    if (choice < 55) begin
      return make_matched(length, random_address(random_below(3) == 0),
                          (random_below(5) == 0) ? random_below(400) : 1000);
    end else if (choice < 90) begin
      return make_unexpected(length);
    end else begin
      return make_returned(4'(3 + random_below(3)));
    end
  endfunction

  // drivers
  task automatic drive_idle();
    dlv_valid <= 1'b0;
    pay_valid <= 1'b0;
  endtask

  task automatic drive_verdicts();
    for (int i = 0; i < messages.size() && !abort; i++) begin
      if (order_mode == 1) begin
        while (!((flits_accepted >= phase_flit_base + message_flit_end[i]) || stalled_cycles >= 8)) begin
          @(negedge clk);
        end
        repeat (verdict_delay) @(negedge clk);
      end
      if (order_mode == 4 && i == 0) begin
        @(negedge clk);
      end
      if (order_mode == 3 && i == 0) begin
        while (!((flits_accepted >= phase_flit_base + message_flit_end[messages.size() - 1]) || stalled_cycles >= 8)) begin
          @(negedge clk);
        end
        fill_count = flits_accepted - phase_flit_base;
      end
      while (gap_percent > 0 && random_below(100) < gap_percent) begin
        @(negedge clk);
      end
      while (credits == 0 && !abort) begin
        @(negedge clk);
      end
      if (abort) begin
        break;
      end
      dlv_valid <= 1'b1;
      dlv_kind <= 2'(messages[i].kind);
      dlv_key <= messages[i].key;
      dlv_length <= 24'(messages[i].length);
      dlv_msg_id <= messages[i].msg_id;
      dlv_desc <= {messages[i].cookie, messages[i].buffer_length, messages[i].address};
      dlv_status <= messages[i].status;
      dlv_flush <= messages[i].flush;
      credits--;
      if (credits < fewest_credits) begin
        fewest_credits = credits;
      end
      verdicts_sent++;
      phase_verdict_index = i + 1;
      verdict_cycle.push_back(cycle);
      @(negedge clk);
      dlv_valid <= 1'b0;
      dlv_kind <= 2'(next_random());
      dlv_length <= 24'(next_random());
      dlv_flush <= 1'(next_random());
    end
  endtask

  task automatic drive_flits();
    for (int i = 0; i < messages.size() && !abort; i++) begin
      for (int f = 0; f < messages[i].flits_sent && !abort; f++) begin
        if (order_mode == 2) begin
          while (phase_verdict_index <= i) begin
            @(negedge clk);
          end
        end
        while (gap_percent > 0 && random_below(100) < gap_percent) begin
          @(negedge clk);
        end
        while (flits_hold && phase_flit_index >= flits_release && !abort) begin
          @(negedge clk);
        end
        pay_valid <= 1'b1;
        pay_data <= flit_of(messages[i], f);
        pay_last <= f == messages[i].flits_sent - 1;
        @(posedge clk);
        while (!(pay_ready && cfg_valid) && !abort) begin
          @(posedge clk);
        end
        @(negedge clk);
        pay_valid <= 1'b0;
        pay_last <= 1'(next_random());
        pay_data <= {16{next_random()}};
        phase_flit_index++;
      end
    end
  endtask

  // output readiness
  always @(negedge clk) begin
    if (stall_percent > 0) begin
      hwr_ready <= random_below(100) >= stall_percent;
      cpl_ready <= random_below(100) >= stall_percent;
      unx_ready <= random_below(100) >= stall_percent;
    end else begin
      hwr_ready <= 1'b1;
      cpl_ready <= 1'b1;
      unx_ready <= 1'b1;
    end
  end

  // monitors
  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= 2) begin
      if (pay_ready || hwr_valid || cpl_valid || unx_valid || dlv_credit || sts_discard || sts_length_error) begin
        report_error("output active during reset");
      end
    end
    if (rst_n && reset_cycles != 0 && pay_ready) begin
      report_error("pay_ready high in the first cycle after reset");
    end
    if (!rst_n) begin
      cpl_waiting <= 1'b0;
      unx_waiting <= 1'b0;
      hwr_waiting <= 1'b0;
      hwr_valid_before <= 1'b0;
    end
    if (rst_n) begin
      if ($isunknown({pay_ready, hwr_valid, hwr_last, hwr_strb, cpl_valid, unx_valid, dlv_credit,
                      sts_ring_wrptr, sts_discard, sts_length_error, scan_out})) begin
        report_error("control output unknown after reset");
      end
      if (pay_valid && !pay_ready) begin
        stalled_cycles <= stalled_cycles + 1;
      end else begin
        stalled_cycles <= 0;
      end
      if (pay_valid && pay_ready && cfg_valid) begin
        flits_accepted <= flits_accepted + 1;
        flit_accept_cycle <= cycle;
      end
      if (dlv_credit) begin
        credits <= credits + 1;
        credits_returned <= credits_returned + 1;
      end
      if (sts_discard) begin
        discards_seen <= discards_seen + 1;
      end
      if (sts_length_error) begin
        length_errors_seen <= length_errors_seen + 1;
      end

      // records, checked in stream order at first presentation
      if (cpl_waiting && !(cpl_valid && cpl_data == cpl_held)) begin
        report_error("completion changed while not accepted");
      end
      if (unx_waiting && !(unx_valid && unx_data == unx_held)) begin
        report_error("notification changed while not accepted");
      end
      if (cpl_valid && !cpl_waiting && checking) begin
        check_record(1'b0, cpl_data);
      end
      if (unx_valid && !unx_waiting && checking) begin
        check_record(1'b1, unx_data);
      end
      cpl_waiting <= cpl_valid && !cpl_ready;
      cpl_held <= cpl_data;
      unx_waiting <= unx_valid && !unx_ready;
      unx_held <= unx_data;

      // host writes
      if (hwr_waiting && !(hwr_valid && {hwr_data, hwr_addr, hwr_strb} == hwr_held)) begin
        report_error("host write changed while not accepted");
      end
      hwr_waiting <= hwr_valid && !hwr_ready;
      hwr_held <= {hwr_data, hwr_addr, hwr_strb};
      if (hwr_valid && !hwr_valid_before) begin
        hwr_valid_rise_cycle <= cycle;
      end
      hwr_valid_before <= hwr_valid;
      if (hwr_valid && hwr_ready && checking) begin
        check_beat();
      end
    end
  end

  task automatic check_record(logic unexpected, logic [127:0] data);
    record_t record;
    if (expected_records.size() == 0) begin
      report_error($sformatf("unexpected record %h on %s", data, unexpected ? "unx" : "cpl"));
      return;
    end
    record = expected_records.pop_front();
    if (record.unexpected != unexpected || record.data != data) begin
      report_error($sformatf("record on %s is %h, expected %h on %s",
                   unexpected ? "unx" : "cpl", data, record.data, record.unexpected ? "unx" : "cpl"));
    end
    if (lasts_accepted < record.writes_before) begin
      report_error($sformatf("record %h issued before its last host write (%0d of %0d)",
                   data, lasts_accepted, record.writes_before));
    end
  endtask

  task automatic check_beat();
    beat_t beat;
    logic [511:0] byte_mask;
    if (beats_seen == 0) begin
      first_beat_cycle = cycle;
    end
    last_beat_cycle = cycle;
    beats_seen++;
    if (hwr_last) begin
      lasts_accepted++;
    end
    if (expected_beats.size() == 0) begin
      report_error($sformatf("unexpected host write at %h", hwr_addr));
      return;
    end
    beat = expected_beats.pop_front();
    for (int b = 0; b < 64; b++) begin
      byte_mask[8*b +: 8] = {8{hwr_strb[b]}};
    end
    if (hwr_addr != beat.address || hwr_strb != beat.strobe || hwr_last != beat.last
        || (hwr_data & byte_mask) != beat.data) begin
      report_error($sformatf("host write at %h strobes %h last %0b, expected %h strobes %h last %0b%s",
                   hwr_addr, hwr_strb, hwr_last, beat.address, beat.strobe, beat.last,
                   ((hwr_data & byte_mask) != beat.data) ? " (data differs)" : ""));
    end
  endtask

  // one phase: reference, drivers, drain, end checks
  task automatic run_phase(string name);
    int timeout;
    phase_flit_base = flits_accepted;
    phase_flit_index = 0;
    phase_verdict_index = 0;
    message_flit_end = {};
    begin
      int total;
      total = 0;
      foreach (messages[i]) begin
        total += messages[i].flits_sent;
        message_flit_end.push_back(total);
      end
    end
    foreach (messages[i]) begin
      reference_message(messages[i]);
    end
    fork
      drive_verdicts();
      drive_flits();
    join
    timeout = 0;
    while ((expected_beats.size() != 0 || expected_records.size() != 0) && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (8) @(negedge clk);
    if (expected_beats.size() != 0 || expected_records.size() != 0) begin
      report_error($sformatf("phase %s: %0d host writes and %0d records missing",
                   name, expected_beats.size(), expected_records.size()));
      expected_beats = {};
      expected_records = {};
    end
    if (credits != DLV_QUEUE_DEPTH) begin
      report_error($sformatf("phase %s: %0d credits after drain", name, credits));
    end
    if (sts_ring_wrptr != 32'(ring_published_expected)) begin
      report_error($sformatf("phase %s: ring write pointer %0d, expected %0d", name, sts_ring_wrptr, ring_published_expected));
    end
    if (discards_seen != discards_expected || length_errors_seen != length_errors_expected) begin
      report_error($sformatf("phase %s: %0d discards and %0d length errors, expected %0d and %0d", name,
                   discards_seen, length_errors_seen, discards_expected, length_errors_expected));
    end
    $display("phase %s: %0d messages, %0d host writes so far, errors %0d", name, messages.size(), beats_seen, errors);
    messages = {};
  endtask

  task automatic set_ring(bit enable, logic [63:0] base, int size_log2, int read_pointer);
    cfg_ring_enable <= enable;
    cfg_ring_base <= base;
    cfg_ring_size_log2 <= 5'(size_log2);
    cfg_ring_rdptr <= 32'(read_pointer);
    repeat (4) @(negedge clk);
  endtask

  // tests
  task automatic test_basic();
    stall_percent = 0;
    gap_percent = 20;
    order_mode = 0;
    set_ring(1'b1, 64'h0000_0040_1000_0000, 6, int'(ring_write_expected));
    messages.push_back(make_matched(64, 64'h1000, 1000));
    messages.push_back(make_matched(200, 64'h2000, 1000));
    messages.push_back(make_matched(1, 64'h3000, 1000));
    messages.push_back(make_matched(100, 64'h4013, 1000));
    messages.push_back(make_matched(64, 64'h503F, 1000));
    messages.push_back(make_matched(129, 64'h6001, 1000));
    messages.push_back(make_matched(300, 64'h7020, 150));
    messages.push_back(make_matched(300, 64'h8005, 128));
    messages.push_back(make_matched(50, 64'h9000, 0));
    messages.push_back(make_matched(0, 64'hA000, 1000));
    messages.push_back(make_unexpected(0));
    messages.push_back(make_unexpected(64));
    messages.push_back(make_unexpected(130));
    messages.push_back(make_returned(CPL_RETURN_OVERFLOW));
    messages.push_back(make_matched(10, 64'hFFFF_FFFF_FFFF_FFF8, 1000));
    messages.push_back(make_returned(CPL_RETURN_AGED));
    messages.push_back(make_returned(CPL_RETURN_ECC));
    messages.push_back(make_matched(1000, 64'hB00D, 1000));
    for (int i = 0; i < 40; i++) begin
      messages.push_back(make_random());
    end
    run_phase("basic");
  endtask

  // flush marks and sequence numbers: unexpected verdicts with and without the flush mark, returns
  // with the extreme sequence numbers and every status, the end of a flush, matched verdicts driven
  // with dlv_flush = 1
  task automatic test_flush();
    stall_percent = 10;
    gap_percent = 0;
    order_mode = 0;
    set_ring(1'b1, 64'h0000_0050_2000_0000, 8, int'(ring_write_expected));
    messages.push_back(make_unexpected_flush(0, 1'b1));
    messages.push_back(make_unexpected_flush(70, 1'b1));
    messages.push_back(make_unexpected_flush(70, 1'b0));
    messages.push_back(make_returned_sequence(CPL_RETURN_OVERFLOW, 46'h3FFF_FFFF_FFFF));
    messages.push_back(make_returned_sequence(CPL_RETURN_AGED, 46'h0));
    messages.push_back(make_returned_sequence(CPL_RETURN_OVERFLOW, 46'h2AAA_AAAA_AAAA));
    messages.push_back(make_returned_sequence(CPL_RETURN_AGED, 46'h1555_5555_5555));
    messages.push_back(make_returned(CPL_RETURN_ECC));
    begin
      message_t flush_end;
      flush_end = make_returned_sequence(CPL_FLUSH_END, 46'h0);
      flush_end.cookie = '0;
      messages.push_back(flush_end);
    end
    messages.push_back(make_unexpected_flush(1, 1'b1));
    begin
      message_t matched;
      matched = make_matched(130, 64'hC000, 1000);
      matched.flush = 1'b1;
      messages.push_back(matched);
    end
    for (int i = 0; i < 12; i++) begin
      messages.push_back(make_returned_sequence(4'(3 + random_below(2)), {14'(next_random()), next_random()}));
      messages.push_back(make_unexpected_flush(random_below(200), 1'(i)));
    end
    run_phase("flush");
    stall_percent = 0;
  endtask

  task automatic test_order();
    stall_percent = 0;
    gap_percent = 0;
    set_ring(1'b1, 64'h0000_0000_2000_0000, 10, int'(ring_write_expected));
    order_mode = 1;
    for (int i = 0; i < 60; i++) begin
      messages.push_back(make_matched(64 * (1 + random_below(4)) - random_below(3), random_address(i % 2 == 0), 1000));
    end
    verdict_delay = 0;
    run_phase("payload before verdict");
    order_mode = 2;
    gap_percent = 10;
    for (int i = 0; i < 30; i++) begin
      messages.push_back(make_random());
    end
    run_phase("payload after verdict");
  endtask

  task automatic test_fill();
    stall_percent = 0;
    gap_percent = 0;
    order_mode = 3;
    set_ring(1'b1, 64'h0000_0000_2000_0000, 10, int'(ring_write_expected));
    for (int i = 0; i < 40; i++) begin
      messages.push_back(make_matched(256, random_address(1'b0), 1000));
    end
    run_phase("staging full");
    $display("staging took %0d flits before pay_ready fell", fill_count);
    if (fill_count < 128 || fill_count > 132) begin
      report_error($sformatf("staging held %0d flits", fill_count));
    end
  endtask

  task automatic test_ring();
    stall_percent = 0;
    gap_percent = 5;
    order_mode = 0;
    set_ring(1'b1, 64'h0000_0001_0000_0000, 3, int'(ring_write_expected) - 2);
    for (int i = 0; i < 6; i++) begin
      messages.push_back(make_unexpected(64 + random_below(100)));
    end
    run_phase("ring wrap and full");
    set_ring(1'b1, 64'h0000_0001_0000_0000, 3, int'(ring_write_expected));
    for (int i = 0; i < 4; i++) begin
      messages.push_back(make_unexpected(1 + random_below(120)));
    end
    messages.push_back(make_unexpected(8 * 64 + 1));
    messages.push_back(make_unexpected(0));
    run_phase("ring after host read");
    set_ring(1'b0, 64'h0000_0001_0000_0000, 3, int'(ring_write_expected));
    messages.push_back(make_unexpected(100));
    messages.push_back(make_matched(100, 64'h1234, 1000));
    messages.push_back(make_unexpected(0));
    messages.push_back(make_unexpected(64));
    run_phase("ring disabled");
  endtask

  task automatic test_length();
    message_t message;
    stall_percent = 0;
    gap_percent = 10;
    order_mode = 0;
    set_ring(1'b1, 64'h0000_0000_3000_0000, 10, int'(ring_write_expected));
    message = make_matched(300, 64'h1000, 1000);
    message.flits_sent = 2;
    messages.push_back(message);
    message = make_matched(100, 64'h2010, 1000);
    message.flits_sent = 4;
    messages.push_back(message);
    message = make_matched(64, 64'h3020, 1000);
    message.flits_sent = 1;
    messages.push_back(message);
    message = make_matched(500, 64'h4030, 100);
    message.flits_sent = 3;
    messages.push_back(message);
    message = make_matched(500, 64'h5000, 200);
    message.flits_sent = 2;
    messages.push_back(message);
    message = make_matched(10, 64'h6033, 1000);
    message.flits_sent = 3;
    messages.push_back(message);
    message = make_unexpected(300);
    message.flits_sent = 1;
    messages.push_back(message);
    message = make_unexpected(65);
    message.flits_sent = 5;
    messages.push_back(message);
    messages.push_back(make_matched(130, 64'h7001, 1000));
    run_phase("length mismatch");
    set_ring(1'b0, 64'h0000_0000_3000_0000, 10, int'(ring_write_expected));
    message = make_unexpected(200);
    message.flits_sent = 1;
    messages.push_back(message);
    messages.push_back(make_matched(70, 64'h8008, 1000));
    run_phase("length mismatch with ring disabled");
  endtask

  task automatic test_stall();
    stall_percent = 40;
    gap_percent = 30;
    order_mode = 0;
    set_ring(1'b1, 64'h0000_0000_4000_0000, 9, int'(ring_write_expected));
    for (int i = 0; i < 120; i++) begin
      messages.push_back(make_random());
    end
    run_phase("backpressure");
    stall_percent = 0;
  endtask

  task automatic test_reset();
    stall_percent = 20;
    gap_percent = 10;
    order_mode = 0;
    set_ring(1'b1, 64'h0000_0000_6000_0000, 9, int'(ring_write_expected));
    for (int i = 0; i < 80; i++) begin
      messages.push_back(make_random());
    end
    abort = 1'b0;
    checking = 1'b0;
    fork
      drive_verdicts();
      drive_flits();
      begin
        repeat (60) @(negedge clk);
        abort = 1'b1;
        rst_n <= 1'b0;
      end
    join
    dlv_valid <= 1'b0;
    pay_valid <= 1'b0;
    repeat (200) @(negedge clk);

    // the core reset clears every queue and pointer of the partition
    messages = {};
    expected_beats = {};
    expected_records = {};
    credits = DLV_QUEUE_DEPTH;
    verdicts_sent = 0;
    credits_returned = 0;
    ring_write_expected = 0;
    ring_published_expected = 0;
    lasts_accepted = 0;
    writes_expected = 0;
    discards_seen = 0;
    discards_expected = 0;
    length_errors_seen = 0;
    length_errors_expected = 0;
    abort = 1'b0;
    checking = 1'b1;
    rst_n <= 1'b1;
    $display("reset held 200 cycles in mid-traffic");

    // payload is offered from the first cycle after reset, verdicts from the second
    order_mode = 4;
    stall_percent = 0;
    gap_percent = 0;
    for (int i = 0; i < 40; i++) begin
      messages.push_back(make_random());
    end
    run_phase("after reset");
    order_mode = 0;
  endtask

  task automatic test_throughput();
    int count;
    int latency;
    stall_percent = 0;
    gap_percent = 0;
    order_mode = 1;
    verdict_delay = 8;
    set_ring(1'b1, 64'h0000_0000_5000_0000, 12, int'(ring_write_expected));

    // latency with the flit already staged
    for (int i = 0; i < 4; i++) begin
      messages.push_back(make_matched(64 - 16 * i, random_address(i < 2), 1000));
      verdict_cycle = {};
      run_phase("latency");
      latency = int'(hwr_valid_rise_cycle - verdict_cycle[0]) - 1;
      $display("verdict register to hwr_valid: %0d cycles", latency);
      if (latency != DELIVERY_OUT) begin
        report_error($sformatf("delivery latency %0d, expected %0d", latency, DELIVERY_OUT));
      end
    end

    // verdict waiting, flit passing through the staging
    order_mode = 2;
    verdict_delay = 0;
    for (int i = 0; i < 2; i++) begin
      messages.push_back(make_matched(64, random_address(i == 0), 1000));
      run_phase("pass-through");
      latency = int'(hwr_valid_rise_cycle - flit_accept_cycle);
      $display("payload accept to hwr_valid with the verdict waiting: %0d cycles", latency);
      if (latency != 6) begin
        report_error($sformatf("pass-through latency %0d, expected 6", latency));
      end
    end

    // one verdict and one flit every cycle
    order_mode = 0;
    verdict_delay = 0;
    count = 256;
    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 0; i < count; i++) begin
        if (pass == 0 || (pass == 2 && i % 2 == 0)) begin
          messages.push_back(make_matched(64, random_address(1'b1), 1000));
        end else begin
          messages.push_back(make_unexpected(64));
        end
      end
      beats_seen = 0;
      run_phase(pass == 0 ? "throughput matched" : pass == 1 ? "throughput unexpected" : "throughput mixed");
      $display("throughput: %0d host writes in %0d cycles", beats_seen, last_beat_cycle - first_beat_cycle + 1);
      if (beats_seen != count || last_beat_cycle - first_beat_cycle + 1 != count) begin
        report_error($sformatf("throughput %0d host writes in %0d cycles", beats_seen, last_beat_cycle - first_beat_cycle + 1));
      end
      set_ring(1'b1, 64'h0000_0000_5000_0000, 12, int'(ring_write_expected));
    end
  endtask

  // unexpected filler messages bring the ring write pointer to line target of a ring of 2^size_log2 lines
  task automatic ring_position(bit enable, logic [63:0] base, int size_log2, int target);
    int lines;
    set_ring(enable, base, size_log2, int'(ring_write_expected));
    lines = int'((longint'(target) - ring_write_expected) & ((longint'(1) << size_log2) - 1));
    if (lines > 0) begin
      messages.push_back(make_unexpected(64 * lines));
      run_phase("ring position");
    end
    set_ring(enable, base, size_log2, int'(ring_write_expected));
  endtask

  task automatic test_ring_change();
    localparam logic [63:0] BASE_OLD = 64'h0000_0080_0000_0000;
    localparam logic [63:0] BASE_NEW = 64'h0000_0000_7000_0000;
    int timeout;
    stall_percent = 0;
    gap_percent = 0;
    order_mode = 0;

    // reserved under the old ring, its flits arrive after the configuration changed
    ring_position(1'b1, BASE_OLD, 3, 6);
    messages.push_back(with_ring(make_unexpected(200), 1'b1, BASE_OLD, 3));
    messages.push_back(make_matched(100, 64'h1040, 1000));
    messages.push_back(with_ring(make_unexpected(100), 1'b1, BASE_NEW, 4));
    messages.push_back(with_ring(make_unexpected(0), 1'b1, BASE_NEW, 4));
    messages.push_back(with_ring(make_unexpected(130), 1'b1, BASE_NEW, 4));
    flits_hold = 1'b1;
    flits_release = 0;
    fork
      run_phase("ring changed while reserved");
      begin
        repeat (20) @(negedge clk);
        set_ring(1'b1, BASE_NEW, 4, int'(cfg_ring_rdptr));
        repeat (20) @(negedge clk);
        flits_hold = 1'b0;
      end
    join

    // reserved, part written, then cfg_valid low and the default configuration, then the rest of its flits
    ring_position(1'b1, BASE_NEW, 4, 12);
    messages.push_back(with_ring(make_unexpected(6 * 64 - 10), 1'b1, BASE_NEW, 4));
    messages.push_back(make_matched(64, 64'h2000, 1000));
    messages.push_back(with_ring(make_unexpected(100), 1'b0, 64'd0, 0));
    messages.push_back(with_ring(make_unexpected(0), 1'b0, 64'd0, 0));
    messages.push_back(make_matched(80, 64'h3010, 1000));
    flits_hold = 1'b1;
    flits_release = 2;
    fork
      run_phase("ring copy across cfg_valid low");
      begin
        @(negedge clk);
        while (phase_flit_index < 2) begin
          @(negedge clk);
        end
        repeat (4) @(negedge clk);
        cfg_valid <= 1'b0;
        repeat (30) @(negedge clk);
        cfg_ring_enable <= 1'b0;
        cfg_ring_base <= '0;
        cfg_ring_size_log2 <= '0;
        @(negedge clk);
        cfg_valid <= 1'b1;
        repeat (10) @(negedge clk);
        flits_hold = 1'b0;
      end
    join

    // a reserved message whose flits are staged completes while cfg_valid is low
    set_ring(1'b1, BASE_NEW, 4, int'(ring_write_expected));
    messages.push_back(make_unexpected(150));
    messages.push_back(make_matched(70, 64'h4008, 1000));
    stall_percent = 100;
    fork
      run_phase("reserved message with cfg_valid low");
      begin
        @(negedge clk);
        while (phase_flit_index < 5) begin
          @(negedge clk);
        end
        repeat (10) @(negedge clk);
        cfg_valid <= 1'b0;
        repeat (4) @(negedge clk);
        stall_percent = 0;
        timeout = 0;
        while (expected_records.size() != 0 && timeout < 100) begin
          @(negedge clk);
          timeout++;
        end
        if (expected_records.size() != 0) begin
          report_error("reserved messages did not complete while cfg_valid was low");
        end
        cfg_valid <= 1'b1;
      end
    join
    flits_hold = 1'b0;
  endtask

  // ring of every size from 1 to 2^20 lines, with the read pointer set so that it holds size - 2
  // lines: one line fits below the size, one fits exactly, and one more is refused as full
  task automatic test_ring_sizes();
    longint size;
    longint used;
    stall_percent = 0;
    gap_percent = 0;
    order_mode = 0;
    for (int size_log2 = 0; size_log2 <= 20; size_log2++) begin
      size = longint'(1) << size_log2;
      used = (size >= 2) ? size - 2 : 0;
      set_ring(1'b1, 64'h0000_0123_4000_0000, size_log2, int'((ring_write_expected - used) & 64'hFFFF_FFFF));
      for (int i = 0; i < 3; i++) begin
        messages.push_back(make_unexpected(1 + random_below(64)));
      end
      run_phase($sformatf("ring of 2^%0d lines", size_log2));
    end
  endtask

  // the write pointer is brought past line 2^25 by messages of 2^18 lines whose pay_last comes
  // with the first flit, since such a message still advances the pointer by its whole length
  task automatic test_ring_pointer_high();
    message_t message;
    stall_percent = 0;
    gap_percent = 0;
    order_mode = 0;
    for (int block = 0; block < 34; block++) begin
      set_ring(1'b1, 64'h0000_0200_0000_0000, 20, int'(ring_write_expected));
      for (int i = 0; i < 4; i++) begin
        message = make_unexpected((1 << 24) - 1 - random_below(63));
        message.flits_sent = 1;
        messages.push_back(message);
      end
      if (block == 33) begin
        messages.push_back(make_unexpected(100));
      end
      run_phase("ring write pointer near bit 25");
    end
    $display("ring write pointer reached %0d lines", sts_ring_wrptr);
    set_ring(1'b1, 64'h0000_0200_0000_0000, 20, int'(ring_write_expected) + 5);
    messages.push_back(make_unexpected(200));
    run_phase("ring write pointer behind the read pointer");
  endtask

  // host lines whose increment carries through every bit position of the 58-bit line number:
  // a walking zero in an all-ones line, and a run of k ones above zeros
  task automatic test_line_carry();
    logic [57:0] line;
    stall_percent = 0;
    gap_percent = 0;
    order_mode = 0;
    set_ring(1'b1, 64'h0000_0000_2000_0000, 10, int'(ring_write_expected));
    for (int bit_index = 0; bit_index < 58; bit_index++) begin
      line = ~(58'd1 << bit_index);
      messages.push_back(make_matched(128, {line, 6'd0}, 1000));
      line = (58'd1 << bit_index) - 58'd1;
      messages.push_back(make_matched(64, {line, 6'd48}, 1000));
    end
    run_phase("line carry");
  endtask

  // a message whose flits are all staged before its verdict leaves at one host write a cycle
  task automatic test_staged_rate();
    stall_percent = 0;
    gap_percent = 0;
    order_mode = 1;
    verdict_delay = 8;
    set_ring(1'b1, 64'h0000_0000_2000_0000, 10, int'(ring_write_expected));
    for (int flits = 2; flits <= 8; flits += 3) begin
      messages.push_back(make_matched(64 * flits, random_address(1'b1), 1000));
      beats_seen = 0;
      run_phase("staged message rate");
      $display("staged message of %0d flits: %0d host writes in %0d cycles", flits, beats_seen,
               last_beat_cycle - first_beat_cycle + 1);
      if (beats_seen != flits || last_beat_cycle - first_beat_cycle + 1 != flits) begin
        report_error($sformatf("staged message of %0d flits took %0d host writes in %0d cycles", flits,
                     beats_seen, last_beat_cycle - first_beat_cycle + 1));
      end
    end
    order_mode = 0;
    verdict_delay = 0;
  endtask

  // main
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    random_state = 32'h1234_5678 ^ unsigned'(seed) * 32'h9E37_79B9;
    if (random_state == 0) begin
      random_state = 1;
    end
    errors = 0;
    cycle = 0;
    credits = DLV_QUEUE_DEPTH;
    fewest_credits = DLV_QUEUE_DEPTH;
    verdicts_sent = 0;
    credits_returned = 0;
    flits_accepted = 0;
    lasts_accepted = 0;
    writes_expected = 0;
    discards_seen = 0;
    length_errors_seen = 0;
    discards_expected = 0;
    length_errors_expected = 0;
    ring_write_expected = 0;
    ring_published_expected = 0;
    beats_seen = 0;
    stalled_cycles = 0;
    stall_percent = 0;
    gap_percent = 0;
    order_mode = 0;
    verdict_delay = 0;
    fill_count = 0;
    abort = 1'b0;
    checking = 1'b1;
    reset_cycles = 0;
    flits_hold = 1'b0;
    flits_release = 0;
    cpl_waiting = 1'b0;
    unx_waiting = 1'b0;
    hwr_waiting = 1'b0;
    hwr_valid_before = 1'b0;
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_ring_enable = 1'b0;
    cfg_ring_base = '0;
    cfg_ring_size_log2 = '0;
    cfg_ring_rdptr = '0;
    dlv_valid = 1'b0;
    dlv_kind = '0;
    dlv_key = '0;
    dlv_length = '0;
    dlv_msg_id = '0;
    dlv_desc = '0;
    dlv_status = '0;
    dlv_flush = 1'b0;
    pay_valid = 1'b0;
    pay_last = 1'b0;
    pay_data = '0;
    hwr_ready = 1'b1;
    cpl_ready = 1'b1;
    unx_ready = 1'b1;
    repeat (10) @(negedge clk);
    rst_n <= 1'b1;
    cfg_valid <= 1'b1;
    repeat (4) @(negedge clk);

    if (test == "all" || test == "basic") test_basic();
    if (test == "all" || test == "flush") test_flush();
    if (test == "all" || test == "order") test_order();
    if (test == "all" || test == "fill") test_fill();
    if (test == "all" || test == "ring") test_ring();
    if (test == "all" || test == "length") test_length();
    if (test == "all" || test == "stall") test_stall();
    if (test == "all" || test == "reset") test_reset();
    if (test == "all" || test == "throughput") test_throughput();
    if (test == "all" || test == "ring_change") test_ring_change();
    if (test == "all" || test == "ring_sizes") test_ring_sizes();
    if (test == "all" || test == "ring_pointer") test_ring_pointer_high();
    if (test == "all" || test == "line_carry") test_line_carry();
    if (test == "all" || test == "staged_rate") test_staged_rate();

    $display("fewest verdict credits left: %0d", fewest_credits);
    $display("cycles %0d", cycle);
    if ((test == "all" || test == "fill") && fewest_credits != 0) begin
      report_error("the verdict queue was never filled");
    end
    if (verdicts_sent != credits_returned) begin
      report_error($sformatf("%0d verdicts sent, %0d credits returned", verdicts_sent, credits_returned));
    end
    if (scan_out != 4'b0) begin
      report_error("scan_out not tied low");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
