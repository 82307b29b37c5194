`timescale 1ns / 1ps

module tme_delivery_tb;
  import tme_delivery_model::*;

  localparam longint WATCHDOG_CYCLES = 1000000;
  localparam int STALL_LIMIT = 3000;
  localparam int RESET_CYCLES = 200;
  localparam int CONFIG_SETTLE = 8;
  localparam int STAGED_FLITS = 130;
  localparam int VERDICT_CREDITS = 32;
  localparam int VERDICT_TO_CREDIT = 2;
  localparam int VERDICT_TO_WRITE = 4;
  localparam int FLIT_TO_WRITE = 6;

  localparam int PORT_HWR = 0;
  localparam int PORT_CPL = 1;
  localparam int PORT_UNX = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_HELD = 3;

  localparam int STREAM_TEST = 0;
  localparam int STREAM_VERDICT = 1;
  localparam int STREAM_FLIT = 2;
  localparam int STREAM_READY = 3;
  localparam int STREAM_NOISE = 4;

  typedef struct {
    logic [31:0] end_pointer;
    int          message;
  } pointer_t;

  // ports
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

  // run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  int unsigned streams [5];

  // traffic settings
  int percent_matched;
  int percent_unexpected;
  int percent_zero_length;
  int max_flits;
  int percent_unaligned;
  int percent_high_address;
  int percent_truncated;
  int percent_zero_buffer;
  int percent_large_buffer;
  int percent_early;
  int percent_late;
  int percent_huge;
  int percent_flush;
  int percent_verdict_first;
  int percent_payload_first;
  int longest_flit_delay;
  int verdict_gap;
  int flit_gap;
  int ready_mode [3];
  int ready_percent [3];
  int ready_run [3];
  logic ready_state [3];

  // driver controls
  bit driving;
  bit verdict_hold;
  int flit_hold_from;
  bit follow_pointer;

  // messages of the current reset period, in verdict order
  message_t messages [$];
  bit       verdict_after_flits [$];
  bit       flits_after_verdict [$];
  int       flit_delay [$];
  longint   verdict_edge [$];
  longint   last_write_edge [$];
  longint   first_beat_edge [$];
  longint   first_flit_edge [$];
  bit       presented [$];
  bit       pointer_reached [$];
  int       verdict_next;
  int       flit_message;
  int       flit_index;
  int       lowest_unpresented;

  // expectations
  ring_t       ring;
  beat_t       expected_beats [$];
  outcome_t    expected_completions [$];
  outcome_t    expected_notifications [$];
  pointer_t    expected_pointers [$];

  // observations
  longint       edge_count;
  longint       progress_edge;
  int           reset_edges;
  longint       last_credit_edge;
  int           credits;
  int           verdicts_sent;
  int           credits_returned;
  int           flits_accepted;
  int           beats_accepted;
  int           records_accepted;
  int           discards_expected;
  int           discards_seen;
  int           length_errors_expected;
  int           length_errors_seen;
  logic [31:0]  pointer_seen;
  bit           pay_taken;
  bit           hwr_pending;
  logic [640:0] hwr_held;
  bit           cpl_pending;
  logic [127:0] cpl_held;
  bit           unx_pending;
  logic [127:0] unx_held;

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // random streams
  function automatic int unsigned draw(int stream);
    int unsigned state;
    state = streams[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    streams[stream] = state;
    return state;
  endfunction

  function automatic int below(int stream, int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(draw(stream) % unsigned'(limit));
  endfunction

  function automatic bit chance(int stream, int percent);
    return below(stream, 100) < percent;
  endfunction

  function automatic logic [63:0] random64(int stream);
    return {draw(stream), draw(stream)};
  endfunction

  function automatic void fail(string text);
    $display("BENCH FAIL cycle %0d: %s", edge_count, text);
    if (expected_beats.size() != 0) begin
      $display("next host write expected: message %0d, %s", expected_beats[0].message,
               describe(expected_beats[0].message));
    end
    $finish;
  endfunction

  function automatic string describe(int index);
    message_t m;
    if (index < 0 || index >= messages.size()) begin
      return "none";
    end
    m = messages[index];
    return $sformatf("kind %0d length %0d address %h buffer %0d ending %0d early %0d extra %0d status %0d",
                     m.kind, m.length, m.address, m.buffer_length, m.ending, m.early_flit, m.extra_flits,
                     m.return_status);
  endfunction

  always @(posedge clk) begin
    if (edge_count > WATCHDOG_CYCLES) begin
      fail("watchdog");
    end
  end

  // messages
  function automatic message_t make_message(int kind);
    message_t    m;
    int          flits;
    int          pick;
    logic [63:0] wide;
    m.kind = kind;
    wide = random64(STREAM_TEST);
    m.key = {wide[7:0], random64(STREAM_TEST)};
    m.msg_id = 24'(draw(STREAM_TEST));
    m.cookie = draw(STREAM_TEST);
    m.seed = draw(STREAM_TEST);
    m.flush = 1'b0;
    m.ending = END_BY_LENGTH;
    m.early_flit = 0;
    m.extra_flits = 0;
    m.return_status = 4'd0;
    m.sequence_number = '0;
    m.length = 0;
    m.address = random64(STREAM_TEST);
    m.buffer_length = draw(STREAM_TEST);

    if (kind == KIND_RETURNED) begin
      m.return_status = 4'(3 + below(STREAM_TEST, 3));
      if (m.return_status != 4'd5) begin
        m.sequence_number = random64(STREAM_TEST) >> below(STREAM_TEST, 46);
      end
      return m;
    end

    if (kind == KIND_UNEXPECTED) begin
      m.flush = chance(STREAM_TEST, percent_flush);
    end

    if (chance(STREAM_TEST, percent_huge)) begin
      // a long message cut short by an early pay_last
      m.length = 24'hFF_FFFF - below(STREAM_TEST, 1 << below(STREAM_TEST, 24));
      m.ending = END_EARLY;
      m.early_flit = below(STREAM_TEST, 4);
    end else begin
      flits = chance(STREAM_TEST, percent_zero_length) ? 0 : 1 + below(STREAM_TEST, max_flits);
      if (flits > 0) begin
        m.length = chance(STREAM_TEST, 25) ? 64 * flits : 64 * (flits - 1) + 1 + below(STREAM_TEST, 64);
      end
      if (flits >= 2 && chance(STREAM_TEST, percent_early)) begin
        m.ending = END_EARLY;
        m.early_flit = below(STREAM_TEST, flits - 1);
      end else if (flits >= 1 && chance(STREAM_TEST, percent_late)) begin
        m.ending = END_LATE;
        m.extra_flits = 1 + below(STREAM_TEST, 3);
      end
    end

    if (kind == KIND_MATCHED) begin
      m.address[5:0] = chance(STREAM_TEST, percent_unaligned) ? 6'(below(STREAM_TEST, 64)) : 6'd0;
      if (chance(STREAM_TEST, percent_high_address)) begin
        m.address = 64'hFFFF_FFFF_FFFF_FFFF - 64'(below(STREAM_TEST, 700));
      end
      pick = below(STREAM_TEST, 100);
      if (pick < percent_zero_buffer) begin
        m.buffer_length = 32'd0;
      end else if (pick < percent_zero_buffer + percent_truncated) begin
        m.buffer_length = 32'(below(STREAM_TEST, m.length));
      end else if (pick < percent_zero_buffer + percent_truncated + percent_large_buffer) begin
        m.buffer_length = chance(STREAM_TEST, 50) ? 32'hFFFF_FFFF
                          : 32'h0100_0000 + 32'(below(STREAM_TEST, 64)) + (draw(STREAM_TEST) & 32'hFE00_0000);
      end else begin
        m.buffer_length = 32'(m.length + below(STREAM_TEST, 3) * below(STREAM_TEST, 200));
      end
    end
    return m;
  endfunction

  function automatic int pick_kind();
    int pick;
    pick = below(STREAM_TEST, 100);
    if (pick < percent_matched) begin
      return KIND_MATCHED;
    end
    if (pick < percent_matched + percent_unexpected) begin
      return KIND_UNEXPECTED;
    end
    return KIND_RETURNED;
  endfunction

  function automatic void add_message(message_t m);
    int pick;
    pick = below(STREAM_TEST, 100);
    messages.push_back(m);
    // a verdict waits for its flits only where the staging memory can hold them all
    verdict_after_flits.push_back(pick < percent_payload_first && flits_sent(m) <= 100);
    flits_after_verdict.push_back(pick >= percent_payload_first
                                  && pick < percent_payload_first + percent_verdict_first);
    flit_delay.push_back(below(STREAM_TEST, longest_flit_delay + 1));
    verdict_edge.push_back(-1);
    last_write_edge.push_back(-1);
    first_beat_edge.push_back(-1);
    first_flit_edge.push_back(-1);
    presented.push_back(1'b0);
    pointer_reached.push_back(1'b0);
  endfunction

  function automatic void add_random(int count);
    for (int i = 0; i < count; i++) begin
      add_message(make_message(pick_kind()));
    end
  endfunction

  // payload stream position
  function automatic void skip_empty();
    while (flit_message < messages.size() && flit_index == 0 && flits_sent(messages[flit_message]) == 0) begin
      flit_message++;
    end
  endfunction

  function automatic bit flits_done(int index);
    return flit_message > index || flits_sent(messages[index]) == 0;
  endfunction

  // verdict driver
  always @(negedge clk) begin
    message_t m;
    outcome_t outcome;
    int       index;
    dlv_valid = 1'b0;
    dlv_kind = 2'(draw(STREAM_NOISE));
    dlv_key = {8'(draw(STREAM_NOISE)), random64(STREAM_NOISE)};
    dlv_length = 24'(draw(STREAM_NOISE));
    dlv_msg_id = 24'(draw(STREAM_NOISE));
    dlv_desc = {random64(STREAM_NOISE), random64(STREAM_NOISE)};
    dlv_status = 4'(draw(STREAM_NOISE));
    dlv_flush = draw(STREAM_NOISE) & 1;
    if (driving && rst_n && !verdict_hold && verdict_next < messages.size() && credits > 0
        && !chance(STREAM_VERDICT, verdict_gap)) begin
      index = verdict_next;
      m = messages[index];
      if (follow_pointer) begin
        ring.read_pointer = pointer_seen;
      end
      if ((!verdict_after_flits[index] || flits_done(index)) && (!follow_pointer || fits(m))) begin
        // fields that a kind does not read keep the noise
        dlv_valid = 1'b1;
        dlv_kind = 2'(m.kind);
        case (m.kind)
          KIND_MATCHED: begin
            dlv_length = 24'(m.length);
            dlv_msg_id = m.msg_id;
            dlv_desc = {m.cookie, m.buffer_length, m.address};
          end
          KIND_UNEXPECTED: begin
            dlv_key = m.key;
            dlv_length = 24'(m.length);
            dlv_msg_id = m.msg_id;
            dlv_flush = m.flush;
          end
          default: begin
            dlv_key[45:0] = m.sequence_number;
            dlv_desc[127:96] = m.cookie;
            dlv_status = m.return_status;
          end
        endcase
        predict(m, index, ring, expected_beats, outcome);
        if (outcome.unexpected) begin
          expected_notifications.push_back(outcome);
        end else begin
          expected_completions.push_back(outcome);
        end
        if (outcome.ring_lines) begin
          expected_pointers.push_back('{end_pointer: outcome.ring_end, message: index});
        end
        discards_expected += int'(outcome.discard);
        length_errors_expected += int'(outcome.length_error);
        verdict_edge[index] = edge_count + 1;
        verdict_next++;
        verdicts_sent++;
        credits--;
        progress_edge = edge_count;
      end
    end
  end

  // the host frees ring lines as soon as their notifications are published
  always @(negedge clk) begin
    if (follow_pointer) begin
      cfg_ring_rdptr = pointer_seen;
    end
  end

  function automatic bit fits(message_t m);
    logic [31:0] used;
    if (m.kind != KIND_UNEXPECTED || !ring.valid || !ring.enable) begin
      return 1'b1;
    end
    used = ring.reserve_pointer - ring.read_pointer;
    return 64'(used) + 64'(flit_need(m.length)) <= (64'd1 << ring.size_log2);
  endfunction

  // payload driver
  always @(negedge clk) begin
    message_t m;
    bit       allowed;
    if (!pay_valid || pay_taken || !driving) begin
      pay_valid = 1'b0;
      pay_last = draw(STREAM_NOISE) & 1;
      pay_data = {random64(STREAM_NOISE), random64(STREAM_NOISE), random64(STREAM_NOISE), 320'(0)};
      skip_empty();
      if (driving && flit_message < messages.size() && flit_message < flit_hold_from) begin
        m = messages[flit_message];
        allowed = !flits_after_verdict[flit_message]
                  || (verdict_next > flit_message
                      && edge_count >= verdict_edge[flit_message] + longint'(flit_delay[flit_message]));
        if (allowed && !chance(STREAM_FLIT, flit_gap)) begin
          pay_valid = 1'b1;
          pay_last = flit_last(m, flit_index);
          pay_data = flit_data(m.seed, flit_index);
        end
      end
    end
  end

  // output readies
  always @(negedge clk) begin
    logic ready [3];
    for (int p = 0; p < 3; p++) begin
      case (ready_mode[p])
        READY_RANDOM: ready[p] = !chance(STREAM_READY, ready_percent[p]);
        READY_BURSTS: begin
          if (ready_run[p] <= 0) begin
            ready_state[p] = !ready_state[p];
            ready_run[p] = ready_state[p] ? 1 + below(STREAM_READY, 24) : 1 + below(STREAM_READY, ready_percent[p]);
          end
          ready_run[p]--;
          ready[p] = ready_state[p];
        end
        READY_HELD: ready[p] = 1'b0;
        default: ready[p] = 1'b1;
      endcase
    end
    hwr_ready = ready[PORT_HWR];
    cpl_ready = ready[PORT_CPL];
    unx_ready = ready[PORT_UNX];
  end

  // records, in verdict order across both ports
  function automatic int present(bit notification, logic [127:0] data);
    outcome_t expected;
    string    port;
    port = notification ? "notification" : "completion";
    if (notification ? expected_notifications.size() == 0 : expected_completions.size() == 0) begin
      fail($sformatf("%s %h with no verdict for it", port, data));
      return -1;
    end
    expected = notification ? expected_notifications.pop_front() : expected_completions.pop_front();
    if (data !== expected.data) begin
      fail($sformatf("%s of message %0d is %h, expected %h", port, expected.message, data, expected.data));
    end
    if (expected.write && (last_write_edge[expected.message] < 0
                           || last_write_edge[expected.message] + 2 > edge_count)) begin
      fail($sformatf("%s of message %0d presented at edge %0d, its last host write at edge %0d (%s)", port,
                     expected.message, edge_count, last_write_edge[expected.message],
                     describe(expected.message)));
    end
    if (expected.ring_lines && !pointer_reached[expected.message]) begin
      fail($sformatf("notification of message %0d presented before the ring write pointer passed it",
                     expected.message));
    end
    presented[expected.message] = 1'b1;
    return expected.message;
  endfunction

  function automatic void check_beat();
    beat_t        expected;
    logic [511:0] mask;
    if (expected_beats.size() == 0) begin
      fail($sformatf("host write to %h with no message for it", hwr_addr));
      return;
    end
    expected = expected_beats.pop_front();
    mask = expand(expected.strobe);
    if (hwr_addr !== expected.address || hwr_strb !== expected.strobe || hwr_last !== expected.last) begin
      fail($sformatf("host write of message %0d: address %h strobes %h last %b, expected %h %h %b",
                     expected.message, hwr_addr, hwr_strb, hwr_last, expected.address, expected.strobe,
                     expected.last));
    end
    if ((hwr_data & mask) !== (expected.data & mask)) begin
      fail($sformatf("host write of message %0d to %h carries wrong data", expected.message, hwr_addr));
    end
    if (expected.last) begin
      last_write_edge[expected.message] = edge_count;
    end
  endfunction

  // monitor
  always @(posedge clk) begin
    int new_completion;
    int new_notification;
    int last_message;
    edge_count++;

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 3 && (pay_ready || hwr_valid || cpl_valid || unx_valid || dlv_credit || sts_discard
                               || sts_length_error || sts_ring_wrptr != '0)) begin
        fail("an output is not cleared from the third edge of reset on");
      end
      pay_taken = 1'b0;
    end else begin
      if (reset_edges != 0 && pay_ready) begin
        fail("pay_ready is 1 in the first cycle after reset");
      end
      reset_edges = 0;

      // payload
      pay_taken = pay_valid && pay_ready && cfg_valid;
      if (pay_taken) begin
        if (flit_index == 0) begin
          first_flit_edge[flit_message] = edge_count;
        end
        flits_accepted++;
        flit_index++;
        if (flit_index == flits_sent(messages[flit_message])) begin
          flit_message++;
          flit_index = 0;
        end
        progress_edge = edge_count;
      end

      // credits and status
      if (dlv_credit) begin
        last_credit_edge = edge_count;
        credits++;
        credits_returned++;
        if (credits_returned > verdicts_sent) begin
          fail("more verdict credits returned than verdicts sent");
        end
        progress_edge = edge_count;
      end
      if (sts_discard) begin
        discards_seen++;
        if (discards_seen > discards_expected) begin
          fail("discard event with no discarded message");
        end
      end
      if (sts_length_error) begin
        length_errors_seen++;
        if (length_errors_seen > length_errors_expected) begin
          fail("length-error event with no length error");
        end
      end
      if (sts_ring_wrptr !== pointer_seen) begin
        while (expected_pointers.size() != 0 && expected_pointers[0].end_pointer != sts_ring_wrptr) begin
          pointer_reached[expected_pointers[0].message] = 1'b1;
          void'(expected_pointers.pop_front());
        end
        if (expected_pointers.size() == 0) begin
          fail($sformatf("ring write pointer moved to %h, not the end of a reserved message", sts_ring_wrptr));
        end else begin
          last_message = expected_pointers[0].message;
          pointer_reached[last_message] = 1'b1;
          if (last_write_edge[last_message] < 0 || last_write_edge[last_message] >= edge_count) begin
            fail($sformatf("ring write pointer passed message %0d before its last ring line was written",
                           last_message));
          end
          void'(expected_pointers.pop_front());
        end
        pointer_seen = sts_ring_wrptr;
      end

      // host writes
      if (hwr_valid) begin
        if (hwr_pending && {hwr_addr, hwr_strb, hwr_last, hwr_data} !== hwr_held) begin
          fail("host write changed while it waited for hwr_ready");
        end
        if (!hwr_pending && expected_beats.size() != 0 && first_beat_edge[expected_beats[0].message] < 0) begin
          first_beat_edge[expected_beats[0].message] = edge_count;
        end
        if (hwr_ready) begin
          check_beat();
          beats_accepted++;
          progress_edge = edge_count;
        end
        hwr_pending = !hwr_ready;
        hwr_held = {hwr_addr, hwr_strb, hwr_last, hwr_data};
      end else begin
        if (hwr_pending) begin
          fail("hwr_valid fell before its transfer");
        end
        if (hwr_last || hwr_strb != '0) begin
          fail("hwr_last or hwr_strb set while hwr_valid is 0");
        end
      end

      // completions and notifications
      new_completion = -1;
      new_notification = -1;
      if (cpl_valid) begin
        if (cpl_pending) begin
          if (cpl_data !== cpl_held) begin
            fail("completion changed while it waited for cpl_ready");
          end
        end else begin
          new_completion = present(1'b0, cpl_data);
        end
        cpl_pending = !cpl_ready;
        cpl_held = cpl_data;
        if (cpl_ready) begin
          records_accepted++;
          progress_edge = edge_count;
        end
      end else if (cpl_pending) begin
        fail("cpl_valid fell before its transfer");
      end
      if (unx_valid) begin
        if (unx_pending) begin
          if (unx_data !== unx_held) begin
            fail("notification changed while it waited for unx_ready");
          end
        end else begin
          new_notification = present(1'b1, unx_data);
        end
        unx_pending = !unx_ready;
        unx_held = unx_data;
        if (unx_ready) begin
          records_accepted++;
          progress_edge = edge_count;
        end
      end else if (unx_pending) begin
        fail("unx_valid fell before its transfer");
      end
      while (lowest_unpresented < presented.size() && presented[lowest_unpresented]) begin
        lowest_unpresented++;
      end
      if (new_completion >= lowest_unpresented || new_notification >= lowest_unpresented) begin
        fail($sformatf("record presented ahead of the record of message %0d", lowest_unpresented));
      end
    end
  end

  // sequencing
  function automatic void clear_period();
    messages.delete();
    verdict_after_flits.delete();
    flits_after_verdict.delete();
    flit_delay.delete();
    verdict_edge.delete();
    last_write_edge.delete();
    first_beat_edge.delete();
    first_flit_edge.delete();
    presented.delete();
    pointer_reached.delete();
    expected_beats.delete();
    expected_completions.delete();
    expected_notifications.delete();
    expected_pointers.delete();
    verdict_next = 0;
    flit_message = 0;
    flit_index = 0;
    lowest_unpresented = 0;
    credits = VERDICT_CREDITS;
    verdicts_sent = 0;
    credits_returned = 0;
    discards_expected = 0;
    discards_seen = 0;
    length_errors_expected = 0;
    length_errors_seen = 0;
    pointer_seen = '0;
    ring.reserve_pointer = '0;
    ring.valid = 1'b0;
    hwr_pending = 1'b0;
    cpl_pending = 1'b0;
    unx_pending = 1'b0;
    pay_taken = 1'b0;
    progress_edge = edge_count;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit drained();
    skip_empty();
    return verdict_next == messages.size() && flit_message == messages.size() && expected_beats.size() == 0
           && expected_completions.size() == 0 && expected_notifications.size() == 0 && !hwr_pending
           && !cpl_pending && !unx_pending;
  endfunction

  task automatic wait_drained();
    while (!drained()) begin
      @(negedge clk);
      if (edge_count - progress_edge > STALL_LIMIT) begin
        fail($sformatf("no progress: verdict %0d of %0d sent, flits of message %0d, %0d beats, %0d completions and %0d notifications outstanding",
                       verdict_next, messages.size(), flit_message, expected_beats.size(),
                       expected_completions.size(), expected_notifications.size()));
      end
    end
    cycles(40);
    if (credits_returned != verdicts_sent) begin
      fail($sformatf("%0d verdict credits returned for %0d verdicts", credits_returned, verdicts_sent));
    end
    if (discards_seen != discards_expected) begin
      fail($sformatf("%0d discard events, expected %0d", discards_seen, discards_expected));
    end
    if (length_errors_seen != length_errors_expected) begin
      fail($sformatf("%0d length-error events, expected %0d", length_errors_seen, length_errors_expected));
    end
    if (sts_ring_wrptr !== ring.reserve_pointer) begin
      fail($sformatf("ring write pointer %h, expected %h", sts_ring_wrptr, ring.reserve_pointer));
    end
  endtask

  // a core reset in mid-traffic; the next messages' flits are offered from the last cycle of the
  // reset on, and verdicts come from the second cycle after it, the first that the partition takes
  task automatic core_reset(int length, int next_messages, bit early_verdicts);
    int unexpected;
    @(negedge clk);
    verdict_hold = 1'b1;
    rst_n = 1'b0;
    driving = 1'b0;
    cfg_valid = 1'b0;
    cycles(length - 1);
    clear_period();
    unexpected = percent_unexpected;
    if (early_verdicts) begin
      percent_unexpected = 0;
    end
    add_random(next_messages);
    percent_unexpected = unexpected;
    driving = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    verdict_hold = !early_verdicts;
    cycles(2 + below(STREAM_TEST, 10));
    random_ring(90);
    verdict_hold = 1'b0;
  endtask

  // ring configuration as the core's copy presents it; the model follows at the same point
  task automatic set_ring(logic enable, logic [63:0] base, int size_log2, logic [31:0] read_pointer);
    cfg_ring_enable = enable;
    cfg_ring_base = {base[63:6], 6'(draw(STREAM_NOISE))};
    cfg_ring_size_log2 = 5'(size_log2);
    cfg_ring_rdptr = read_pointer;
    cfg_valid = 1'b1;
    ring.valid = 1'b1;
    ring.enable = enable;
    ring.base = {base[63:6], 6'b0};
    ring.size_log2 = size_log2;
    ring.read_pointer = read_pointer;
    cycles(CONFIG_SETTLE);
  endtask

  // a line number whose bits below the given one are 1 and that bit 0
  function automatic logic [57:0] ones_below(logic [63:0] value, int bit_index);
    logic [57:0] line;
    line = value[57:0];
    for (int i = 0; i < 58; i++) begin
      if (i < bit_index) begin
        line[i] = 1'b1;
      end
    end
    line[bit_index] = 1'b0;
    return line;
  endfunction

  task automatic random_ring(int percent_enable);
    logic [63:0] base;
    int          size_log2;
    longint      size;
    longint      used;
    base = random64(STREAM_TEST) & ~64'h3F;
    base = chance(STREAM_TEST, 50) ? base : base >> below(STREAM_TEST, 58);
    if (chance(STREAM_TEST, 30)) begin
      base = {ones_below(base >> 6, below(STREAM_TEST, 58)), 6'b0};
    end
    size_log2 = chance(STREAM_TEST, 25) ? below(STREAM_TEST, 21) : below(STREAM_TEST, 6);
    size = longint'(1) << size_log2;
    case (below(STREAM_TEST, 4))
      0: used = 0;
      1: used = size;
      2: used = size - longint'(below(STREAM_TEST, 4));
      default: used = longint'(draw(STREAM_TEST)) % (size + 1);
    endcase
    if (used < 0) begin
      used = 0;
    end
    set_ring(chance(STREAM_TEST, percent_enable), base, size_log2, ring.reserve_pointer - 32'(used));
  endtask

  task automatic start_period(int settle);
    cycles(settle);
    random_ring(100);
  endtask

  // traffic shapes
  function automatic void default_traffic();
    percent_matched = 60;
    percent_unexpected = 30;
    percent_zero_length = 5;
    max_flits = 6;
    percent_unaligned = 70;
    percent_high_address = 3;
    percent_truncated = 12;
    percent_zero_buffer = 3;
    percent_large_buffer = 5;
    percent_early = 6;
    percent_late = 6;
    percent_huge = 1;
    percent_flush = 40;
    percent_verdict_first = 30;
    percent_payload_first = 30;
    longest_flit_delay = 8;
    verdict_gap = 20;
    flit_gap = 20;
    for (int p = 0; p < 3; p++) begin
      ready_mode[p] = READY_RANDOM;
      ready_percent[p] = 20;
    end
  endfunction

  function automatic void random_traffic();
    max_flits = 1 + below(STREAM_TEST, 10);
    percent_verdict_first = below(STREAM_TEST, 60);
    percent_payload_first = below(STREAM_TEST, 100 - percent_verdict_first);
    longest_flit_delay = below(STREAM_TEST, 40);
    verdict_gap = chance(STREAM_TEST, 30) ? 0 : below(STREAM_TEST, 70);
    flit_gap = chance(STREAM_TEST, 30) ? 0 : below(STREAM_TEST, 70);
    random_readies();
  endfunction

  function automatic void random_readies();
    for (int p = 0; p < 3; p++) begin
      ready_mode[p] = below(STREAM_TEST, 3);
      ready_percent[p] = 1 + below(STREAM_TEST, 90);
    end
  endfunction

  function automatic void free_readies();
    for (int p = 0; p < 3; p++) begin
      ready_mode[p] = READY_ALWAYS;
    end
  endfunction

  task automatic batch(int count);
    add_random(count);
    wait_drained();
  endtask

  // tests
  task automatic test_workload();
    longint window_start;
    int     verdicts_before;
    int     flits_before;
    int     beats_before;
    int     records_before;
    longint start_edge;
    message_t m;
    default_traffic();
    free_readies();
    verdict_gap = 0;
    flit_gap = 0;
    percent_verdict_first = 0;
    percent_payload_first = 0;
    percent_flush = 30;
    set_ring(1'b1, random64(STREAM_TEST) & ~64'h3F, 20, ring.reserve_pointer);
    start_edge = edge_count;
    for (int i = 0; i < 3000; i++) begin
      m = make_message(chance(STREAM_TEST, 75) ? KIND_MATCHED : KIND_UNEXPECTED);
      m.length = 1 + below(STREAM_TEST, 64);
      m.ending = END_BY_LENGTH;
      m.address[5:0] = 6'(below(STREAM_TEST, 65 - m.length));
      m.buffer_length = 32'(m.length + below(STREAM_TEST, 64));
      add_message(m);
    end
    cycles(500);
    window_start = edge_count;
    verdicts_before = verdicts_sent;
    flits_before = flits_accepted;
    beats_before = beats_accepted;
    records_before = records_accepted;
    cycles(1000);
    $display("FIGURE verdict_permille %0d", verdicts_sent - verdicts_before);
    $display("FIGURE flit_permille %0d", flits_accepted - flits_before);
    $display("FIGURE write_permille %0d", beats_accepted - beats_before);
    $display("FIGURE record_permille %0d", records_accepted - records_before);
    if (verdicts_sent - verdicts_before < 1000 || flits_accepted - flits_before < 1000
        || beats_accepted - beats_before < 1000 || records_accepted - records_before < 1000) begin
      fail("the partition does not sustain a verdict, a flit, a host write and a record every cycle");
    end
    wait_drained();
    $display("FIGURE cycles %0d", edge_count - start_edge);
  endtask

  task automatic test_matched();
    message_t m;
    default_traffic();
    percent_matched = 100;
    percent_unexpected = 0;
    for (int phase = 0; phase < 20; phase++) begin
      random_traffic();
      percent_truncated = below(STREAM_TEST, 40);
      percent_high_address = below(STREAM_TEST, 10);
      batch(50);
    end

    // two beats across a carry into every bit of the line number: ones below the bit and random
    // above it, or ones everywhere but that bit, so that every group of the carry's and-tree decides
    free_readies();
    verdict_gap = 0;
    flit_gap = 0;
    for (int bit_index = 0; bit_index < 58; bit_index++) begin
      for (int variant = 0; variant < 3; variant++) begin
        m = make_message(KIND_MATCHED);
        m.address = {ones_below(variant == 2 ? 64'hFFFF_FFFF_FFFF_FFFF : random64(STREAM_TEST), bit_index),
                     6'(below(STREAM_TEST, 64))};
        m.length = 65 + below(STREAM_TEST, 128);
        m.ending = END_BY_LENGTH;
        m.buffer_length = 32'(m.length);
        add_message(m);
      end
    end
    wait_drained();

    // the longest message, to carry every bit of the byte count
    m = make_message(KIND_MATCHED);
    m.length = 24'hFF_FFFF - below(STREAM_TEST, 64);
    m.ending = END_BY_LENGTH;
    m.buffer_length = 32'(m.length) + 32'(below(STREAM_TEST, 2));
    add_message(m);
    wait_drained();
  endtask

  task automatic test_ring();
    default_traffic();
    percent_matched = 10;
    percent_unexpected = 90;
    for (int phase = 0; phase < 80; phase++) begin
      random_traffic();
      max_flits = 1 + below(STREAM_TEST, 5);
      random_ring(80);
      batch(4 + below(STREAM_TEST, 16));
    end
  endtask

  task automatic test_length();
    default_traffic();
    for (int phase = 0; phase < 30; phase++) begin
      random_traffic();
      percent_early = 15 + below(STREAM_TEST, 30);
      percent_late = 15 + below(STREAM_TEST, 30);
      percent_huge = below(STREAM_TEST, 20);
      percent_truncated = below(STREAM_TEST, 40);
      random_ring(90);
      if (chance(STREAM_TEST, 40)) begin
        set_ring(1'b1, ring.base, 20, ring.reserve_pointer - 32'(below(STREAM_TEST, 1024)));
      end
      batch(20);
    end
  endtask

  task automatic test_order();
    default_traffic();
    percent_matched = 40;
    percent_unexpected = 35;
    max_flits = 3;
    for (int phase = 0; phase < 18; phase++) begin
      random_traffic();
      max_flits = 1 + below(STREAM_TEST, 3);
      percent_zero_length = below(STREAM_TEST, 40);
      random_ring(90);
      // one output held back for a while, the others free or random
      ready_mode[phase % 3] = READY_HELD;
      add_random(30);
      cycles(150 + below(STREAM_TEST, 300));
      ready_mode[phase % 3] = READY_ALWAYS;
      wait_drained();
    end
  endtask

  task automatic test_staging();
    int       accepted;
    int       first;
    int       staged;
    int       run_start;
    int       run_edges;
    message_t m;
    default_traffic();
    free_readies();
    flit_gap = 0;
    verdict_gap = 0;
    percent_payload_first = 0;
    percent_verdict_first = 0;

    // flits ahead of every verdict fill the staging memory
    verdict_hold = 1'b1;
    for (int i = 0; i < 4; i++) begin
      m = make_message(KIND_MATCHED);
      m.length = 64 * 50;
      m.ending = END_BY_LENGTH;
      m.buffer_length = 32'(m.length);
      add_message(m);
    end
    accepted = flits_accepted;
    cycles(400);
    if (flits_accepted - accepted != STAGED_FLITS) begin
      fail($sformatf("%0d flits accepted ahead of their verdicts, expected %0d", flits_accepted - accepted,
                     STAGED_FLITS));
    end
    verdict_hold = 1'b0;
    wait_drained();

    // latency from a verdict to its credit and to the first host write of its staged message
    set_ring(1'b1, ring.base, 12, ring.reserve_pointer);
    for (int i = 0; i < 6; i++) begin
      m = make_message(i % 2 == 0 ? KIND_MATCHED : KIND_UNEXPECTED);
      m.length = 64 * (1 + below(STREAM_TEST, 4)) - below(STREAM_TEST, 64);
      m.ending = END_BY_LENGTH;
      m.buffer_length = 32'(m.length);
      first = messages.size();
      verdict_hold = 1'b1;
      add_message(m);
      cycles(30);
      verdict_hold = 1'b0;
      wait_drained();
      if (first_beat_edge[first] - verdict_edge[first] != 64'(VERDICT_TO_WRITE)) begin
        fail($sformatf("first host write %0d cycles after the verdict, expected %0d",
                       first_beat_edge[first] - verdict_edge[first], VERDICT_TO_WRITE));
      end
      if (last_credit_edge - verdict_edge[first] != 64'(VERDICT_TO_CREDIT)) begin
        fail($sformatf("verdict credit %0d cycles after the verdict, expected %0d",
                       last_credit_edge - verdict_edge[first], VERDICT_TO_CREDIT));
      end
    end

    // latency from a flit to its host write when the verdict waits for it
    for (int i = 0; i < 6; i++) begin
      m = make_message(i % 2 == 0 ? KIND_MATCHED : KIND_UNEXPECTED);
      m.length = 64 * (1 + below(STREAM_TEST, 4)) - below(STREAM_TEST, 64);
      m.ending = END_BY_LENGTH;
      m.buffer_length = 32'(m.length);
      first = messages.size();
      flit_hold_from = first;
      add_message(m);
      cycles(30);
      flit_hold_from = 1 << 30;
      wait_drained();
      if (first_beat_edge[first] - first_flit_edge[first] != 64'(FLIT_TO_WRITE)) begin
        fail($sformatf("first host write %0d cycles after its flit, expected %0d",
                       first_beat_edge[first] - first_flit_edge[first], FLIT_TO_WRITE));
      end
    end

    // staged messages leave as one unbroken run of beats
    for (int round = 0; round < 4; round++) begin
      set_ring(1'b1, ring.base, 16, ring.reserve_pointer);
      verdict_hold = 1'b1;
      staged = 0;
      while (staged < 100) begin
        m = make_message(chance(STREAM_TEST, 60) ? KIND_MATCHED : KIND_UNEXPECTED);
        m.length = 1 + below(STREAM_TEST, 64 * 6);
        m.ending = END_BY_LENGTH;
        m.buffer_length = 32'(m.length + below(STREAM_TEST, 100));
        add_message(m);
        staged += flit_need(m.length);
      end
      cycles(140);
      run_start = beats_accepted;
      verdict_hold = 1'b0;
      while (beats_accepted == run_start) begin
        @(negedge clk);
      end
      run_edges = 1;
      while (expected_beats.size() != 0 || verdict_next != messages.size()) begin
        @(negedge clk);
        run_edges++;
        if (beats_accepted - run_start != run_edges) begin
          fail($sformatf("host writes of staged messages broke off after %0d beats", beats_accepted - run_start));
        end
      end
      wait_drained();
    end

    // verdicts well ahead of their flits, and flits well ahead of their verdicts
    for (int phase = 0; phase < 6; phase++) begin
      random_traffic();
      percent_verdict_first = phase % 2 == 0 ? 100 : 0;
      percent_payload_first = phase % 2 == 0 ? 0 : 100;
      longest_flit_delay = 60;
      max_flits = 1 + below(STREAM_TEST, 12);
      batch(25);
    end
  endtask

  task automatic test_config();
    int          held;
    logic [63:0] base;
    default_traffic();
    for (int round = 0; round < 12; round++) begin
      random_traffic();
      max_flits = 4;
      set_ring(1'b1, random64(STREAM_TEST) & ~64'h3F, 3 + below(STREAM_TEST, 4),
               ring.reserve_pointer - 32'(below(STREAM_TEST, 4)));

      // a message holds ring lines while its flits wait
      held = messages.size();
      flit_hold_from = held;
      add_message(make_message(KIND_UNEXPECTED));
      messages[held].length = 64 + 1 + below(STREAM_TEST, 128);
      messages[held].ending = END_BY_LENGTH;
      verdict_after_flits[held] = 1'b0;
      flits_after_verdict[held] = 1'b0;
      while (verdict_next <= held) begin
        @(negedge clk);
      end
      cycles(10);

      case (round % 3)
        0: begin
          // ring disabled while lines are held: the next ring message waits for the change
          set_ring(1'b0, ring.base, ring.size_log2, ring.read_pointer);
          add_random(6);
        end
        1: begin
          // disabled, moved and enabled again while lines are held
          set_ring(1'b0, ring.base, ring.size_log2, ring.read_pointer);
          base = random64(STREAM_TEST) & ~64'h3F;
          set_ring(1'b0, base, below(STREAM_TEST, 8), ring.read_pointer);
          set_ring(1'b1, base, ring.size_log2, ring.reserve_pointer - 32'(below(STREAM_TEST, 2)));
          add_random(6);
        end
        default: begin
          // the configuration copy is lost and replaced by the default one
          cfg_valid = 1'b0;
          ring.valid = 1'b0;
          cycles(10 + below(STREAM_TEST, 20));
          set_ring(1'b0, '0, 0, '0);
          add_random(6);
        end
      endcase
      cycles(20);
      flit_hold_from = 1 << 30;
      wait_drained();

      // no configuration copy: a ring message is discarded; the next verdict starts only once its
      // flits are in, so only messages without flits follow it
      cfg_valid = 1'b0;
      ring.valid = 1'b0;
      cycles(4);
      for (int i = 0; i < 3; i++) begin
        add_message(make_message(i == 2 ? KIND_RETURNED : KIND_UNEXPECTED));
        if (i == 0) begin
          messages[messages.size() - 1].length = 1 + below(STREAM_TEST, 200);
          messages[messages.size() - 1].ending = END_BY_LENGTH;
        end else begin
          messages[messages.size() - 1].length = 0;
          messages[messages.size() - 1].ending = END_BY_LENGTH;
        end
        verdict_after_flits[messages.size() - 1] = 1'b0;
      end
      cycles(40);
      set_ring(1'b1, ring.base, ring.size_log2, ring.read_pointer);
      wait_drained();
      random_ring(70);
      batch(10);
    end
  endtask

  // unexpected messages that move the write pointer by a number of lines, with few flits
  function automatic void advance_pointer(longint lines);
    message_t m;
    longint   left;
    int       chunk;
    left = lines;
    while (left > 0) begin
      chunk = left > 64'd262143 ? 262143 : int'(left);
      m = make_message(KIND_UNEXPECTED);
      m.length = chunk == 1 ? 1 + below(STREAM_TEST, 64) : 64 * chunk - below(STREAM_TEST, 64);
      m.ending = chunk == 1 ? END_BY_LENGTH : END_EARLY;
      m.early_flit = 0;
      add_message(m);
      verdict_after_flits[messages.size() - 1] = 1'b0;
      flits_after_verdict[messages.size() - 1] = 1'b0;
      left -= longint'(chunk);
    end
  endfunction

  task automatic test_pointer();
    logic [31:0] to_wrap;
    longint   size;
    longint   target;
    message_t m;
    default_traffic();
    free_readies();
    verdict_gap = 0;
    flit_gap = 0;
    percent_verdict_first = 0;
    percent_payload_first = 0;
    percent_zero_length = 0;

    // a message across the end of the ring, at every ring size
    for (int size_log2 = 0; size_log2 <= 20; size_log2++) begin
      size = longint'(1) << size_log2;
      set_ring(1'b1, random64(STREAM_TEST) & ~64'h3F, 20, ring.reserve_pointer);
      follow_pointer = 1'b1;
      target = ((longint'(ring.reserve_pointer) / size) + 1 + longint'(below(STREAM_TEST, 3))) * size
               - longint'(1 + below(STREAM_TEST, size_log2 < 2 ? int'(size) : 4));
      advance_pointer(target - longint'(ring.reserve_pointer));
      wait_drained();
      follow_pointer = 1'b0;
      set_ring(1'b1, {ones_below(random64(STREAM_TEST), below(STREAM_TEST, 58)), 6'b0}, size_log2,
               ring.reserve_pointer);
      for (int i = 0; i < 3; i++) begin
        m = make_message(KIND_UNEXPECTED);
        m.length = 64 * (1 + below(STREAM_TEST, size_log2 < 3 ? int'(size) : 6)) - below(STREAM_TEST, 64);
        m.ending = END_BY_LENGTH;
        add_message(m);
      end
      wait_drained();
    end

    // the 32-bit pointers wrap
    set_ring(1'b1, random64(STREAM_TEST) & ~64'h3F, 20, ring.reserve_pointer);
    follow_pointer = 1'b1;
    to_wrap = '0 - ring.reserve_pointer;
    advance_pointer(longint'(to_wrap) - longint'(below(STREAM_TEST, 8)));
    percent_matched = 30;
    percent_unexpected = 60;
    max_flits = 3;
    add_random(40);
    wait_drained();
    follow_pointer = 1'b0;
    for (int phase = 0; phase < 6; phase++) begin
      random_ring(90);
      batch(10);
    end
  endtask

  task automatic test_reset();
    default_traffic();
    for (int round = 0; round < 12; round++) begin
      random_traffic();
      add_random(40);
      cycles(below(STREAM_TEST, 250));
      if (round % 3 == 2) begin
        // host writes held back, so that every stage holds a beat when the reset comes; the reset
        // is as short as the partition document allows, two edges that sample it low
        ready_mode[PORT_HWR] = READY_HELD;
        cycles(40);
        core_reset(2 + below(STREAM_TEST, 3), 10, chance(STREAM_TEST, 50));
        ready_mode[PORT_HWR] = READY_RANDOM;
      end else begin
        core_reset(RESET_CYCLES + below(STREAM_TEST, 40), 10, chance(STREAM_TEST, 50));
      end
      add_random(10);
      wait_drained();
    end
  endtask

  task automatic test_random();
    default_traffic();
    for (int phase = 0; phase < 40; phase++) begin
      random_traffic();
      percent_matched = below(STREAM_TEST, 100);
      percent_unexpected = below(STREAM_TEST, 100 - percent_matched);
      percent_early = below(STREAM_TEST, 20);
      percent_late = below(STREAM_TEST, 20);
      percent_truncated = below(STREAM_TEST, 30);
      percent_huge = below(STREAM_TEST, 5);
      percent_zero_length = below(STREAM_TEST, 20);
      random_ring(85);
      add_random(25);
      if (chance(STREAM_TEST, 25)) begin
        cycles(below(STREAM_TEST, 200));
        core_reset(RESET_CYCLES, 10, chance(STREAM_TEST, 50));
      end
      wait_drained();
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int s = 0; s < 5; s++) begin
      streams[s] = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ (32'(s) * 32'h85EB_CA6B);
      if (streams[s] == 0) begin
        streams[s] = 1;
      end
    end
    for (int i = 0; i < test_name.len(); i++) begin
      streams[STREAM_TEST] = streams[STREAM_TEST] * 31 + 32'(test_name[i]);
    end

    edge_count = 0;
    driving = 1'b0;
    verdict_hold = 1'b0;
    flit_hold_from = 1 << 30;
    follow_pointer = 1'b0;
    ring = '{valid: 1'b0, enable: 1'b0, base: '0, size_log2: 0, read_pointer: '0, reserve_pointer: '0};
    default_traffic();
    for (int p = 0; p < 3; p++) begin
      ready_run[p] = 0;
      ready_state[p] = 1'b1;
    end
    rst_n = 1'b0;
    pay_valid = 1'b0;
    cfg_valid = 1'b0;
    cfg_ring_enable = 1'b0;
    cfg_ring_base = '0;
    cfg_ring_size_log2 = '0;
    cfg_ring_rdptr = '0;
    clear_period();
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    driving = 1'b1;
    start_period(5);

    case (test_name)
      "workload": test_workload();
      "matched": test_matched();
      "ring": test_ring();
      "length": test_length();
      "order": test_order();
      "staging": test_staging();
      "config": test_config();
      "reset": test_reset();
      "pointer": test_pointer();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s seed %0d: %0d verdicts, %0d flits, %0d host writes, %0d records in %0d cycles",
             test_name, seed, verdicts_sent, flits_accepted, beats_accepted, records_accepted, edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
