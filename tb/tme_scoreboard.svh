class tme_scoreboard;

  tme_ref_model model;
  tme_message   notify_queue[$];
  tme_message   write_queue[$];
  longint       cycle;
  int           errors;
  int           max_errors;
  int unsigned  returns_seen;
  int unsigned  completions_seen;
  int unsigned  notifications_seen;
  int unsigned  writes_seen;
  logic [31:0]  predicted[int unsigned];
  int           pending_posts[int];

  // host side: returned postings that the host holds, and every accepted posting by cookie
  bit           host_hold;
  tme_posting   host_held[$];
  tme_posting   by_cookie[logic [31:0]];

  // the host's count of unexpected notifications accepted since the core reset, the returns it
  // received in their order of arrival, and the flush marks of the headers by message id
  int unsigned  host_unexpected;
  int unsigned  flush_ends;
  tme_posting   received[$];
  bit           flush_marks[int unsigned];

  // port activity, read by the tests
  longint       count_post;
  longint       count_header;
  longint       count_flit;
  longint       count_notify;
  longint       count_write;
  longint       last_post_cycle;
  bit           record_accepts;
  longint       post_cycles[$];
  longint       header_cycles[$];
  longint       last_header_cycle;
  bit           hwr_first_armed;
  longint       hwr_first_cycle;
  longint       presetn_transfers;

  function new(tme_ref_model model);
    this.model = model;
    errors = 0;
    max_errors = 20;
    returns_seen = 0;
    completions_seen = 0;
    notifications_seen = 0;
    writes_seen = 0;
    count_post = 0;
    count_header = 0;
    count_flit = 0;
    count_notify = 0;
    count_write = 0;
    last_post_cycle = -1;
    last_header_cycle = -1;
    hwr_first_armed = 0;
    hwr_first_cycle = -1;
    presetn_transfers = 0;
    host_hold = 0;
    host_unexpected = 0;
    flush_ends = 0;
  endfunction

  // the host has matched or posted again every returned posting it held
  function void host_release();
    host_held.delete();
  endfunction

  // a header must not take a stored posting younger than a matching posting that the host holds
  function void host_check(tme_message message, logic [31:0] cookie);
    tme_posting taken;
    if (!host_hold || !by_cookie.exists(cookie)) begin
      return;
    end
    taken = by_cookie[cookie];
    foreach (host_held[i]) begin
      if (model.posting_matches(host_held[i], message.key) && host_held[i].seq < taken.seq) begin
        error($sformatf("message %0d took cookie %08h (seq %0d) while the host holds the older returned posting %08h (seq %0d)",
                        message.msg_id, cookie, taken.seq, host_held[i].cookie, host_held[i].seq));
      end
    end
  endfunction

  function void error(string text);
    errors++;
    if (errors == 1) begin
      $display("first error in cycle %0d", cycle);
    end
    if (errors <= max_errors) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // the compiled simulation evaluates both sides of && on handles, so these tests are split
  function bit head_unexpected();
    if (notify_queue.size() == 0) begin
      return 0;
    end
    return !notify_queue[0].matched;
  endfunction

  function bit idle();
    return notify_queue.size() == 0 && write_queue.size() == 0 && model.returns.size() == 0 &&
           flush_ends == model.flush_count;
  endfunction

  function int unsigned outstanding();
    return notify_queue.size() + model.returns.size();
  endfunction

  // a core reset drops every transfer that was accepted before it
  function void core_reset();
    notify_queue.delete();
    write_queue.delete();
    returns_seen = 0;
    host_unexpected = 0;
    flush_ends = model.flush_count;
    received.delete();
    pending_posts.delete();
    host_held.delete();
    model.core_reset();
  endfunction

  // an APB reset changes the ring configuration under the unexpected messages in flight
  function void apb_reset();
    foreach (notify_queue[i]) begin
      if (!notify_queue[i].matched && !notify_queue[i].resolved) begin
        notify_queue[i].ring_ambiguous = 1;
      end
    end
    model.apb_reset();
  endfunction

  // stream inputs, posting first within a cycle
  function void on_posting(logic [255:0] word);
    tme_posting posting;
    int unsigned undecided;
    undecided = model.undecided;
    if (record_accepts) begin
      post_cycles.push_back(cycle);
    end
    posting = model.post(word, cycle);
    by_cookie[posting.cookie] = posting;
    if (pending_posts.exists(model.table_index(posting.unit, posting.set))) begin
      pending_posts[model.table_index(posting.unit, posting.set)]--;
    end
    if (model.undecided != undecided) begin
      error($sformatf("bench: posting cookie %08h admitted while its set count is undecided", posting.cookie));
    end
    if (model.flushed.size() > 0 && model.flushed[model.flushed.size() - 1] == posting) begin
      $display("cycle %0d: flush %0d: %s, %0d stored postings returned", cycle, model.flush_count, model.flush_cause,
               model.flushed.size());
    end
  endfunction

  function void on_header(logic [127:0] word);
    tme_message message;
    if (record_accepts) begin
      header_cycles.push_back(cycle);
    end
    message = model.header(word, cycle);
    predicted[message.msg_id] = message.matched ? message.posting.cookie : 32'd0;
    flush_marks[message.msg_id] = message.flush_mark;
    notify_queue.push_back(message);
    write_queue.push_back(message);
  endfunction

  function void resolve(tme_message message, bit have_beat, beat_t beat);
    logic [3:0] status;
    int lines;
    if (message.resolved) begin
      return;
    end
    if (message.ring_ambiguous) begin
      model.ring_outcome(message, message.ring_config, status, lines);
      if (!(lines > 0 && have_beat && beat.addr == message.ring_config.base + 64 * (64'(model.write_pointer) % (64'd1 << message.ring_config.size_log2)))) begin
        message.ring_config = RING_DEFAULT;
      end
    end
    model.resolve_unexpected(message, message.ring_config);
  endfunction

  function bit beat_equal(beat_t expected, beat_t observed, bit check_last);
    if (expected.addr != observed.addr || expected.strb != observed.strb) begin
      return 0;
    end
    if (check_last && expected.last != observed.last) begin
      return 0;
    end
    for (int j = 0; j < 64; j++) begin
      if (expected.strb[j] && expected.data[8*j +: 8] != observed.data[8*j +: 8]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // context for the first errors
  function void describe(tme_message message);
    if (errors > 2) begin
      return;
    end
    $display("  message %0d key %018h length %0d accepted in cycle %0d", message.msg_id, message.key, message.length,
             message.admit_cycle);
    if (message.matched) begin
      $display("  model's match: cookie %08h key %018h any %0d%0d seq %0d unit %0d set %0d accepted in cycle %0d",
               message.posting.cookie, message.posting.key, message.posting.src_any, message.posting.tag_any,
               message.posting.seq, message.posting.unit, message.posting.set, message.posting.admit_cycle);
    end
    if (message.flush_mark) begin
      $display("  model: unexpected behind flush %0d (%s)", model.flush_count, model.flush_cause);
    end
    model.dump();
  endfunction

  function string data_difference(beat_t expected, beat_t observed);
    for (int j = 0; j < 64; j++) begin
      if (expected.strb[j] && expected.data[8*j +: 8] != observed.data[8*j +: 8]) begin
        return $sformatf(" (data differs first at byte %0d: %02h, expected %02h)", j, observed.data[8*j +: 8], expected.data[8*j +: 8]);
      end
    end
    return "";
  endfunction

  function void drop_done();
    while (write_queue.size() > 0) begin
      if (!write_queue[0].writes_done) begin
        break;
      end
      void'(write_queue.pop_front());
    end
  endfunction

  function void on_write(beat_t beat);
    tme_message message;
    beat_t expected;
    writes_seen++;
    forever begin
      drop_done();
      if (write_queue.size() == 0) begin
        error($sformatf("host write to %016h with no message expecting one", beat.addr));
        return;
      end
      message = write_queue[0];
      resolve(message, 1, beat);
      if (message.beat_index >= message.beats.size()) begin
        message.writes_done = 1;
        continue;
      end
      expected = message.beats[message.beat_index];
      if (!beat_equal(expected, beat, 1'b1)) begin
        error($sformatf("message %0d beat %0d: host write addr %016h strb %016h last %0d, expected addr %016h strb %016h last %0d%s",
                        message.msg_id, message.beat_index, beat.addr, beat.strb, beat.last,
                        expected.addr, expected.strb, expected.last, data_difference(expected, beat)));
        describe(message);
      end
      message.beat_index++;
      message.last_write_cycle = cycle;
      if (message.beat_index >= message.beats.size()) begin
        message.writes_done = 1;
      end
      return;
    end
  endfunction

  // checks common to completions and notifications of a header
  function bit record_kind(tme_message message, bit matched);
    return message.matched == matched;
  endfunction

  // records are presented in verdict order on two ports that accept independently: the record taken
  // here is the first of its kind, and an earlier one of the other kind must already be presented
  function tme_message next_notification(string port, bit matched, longint valid_since,
                                         bit other_valid, longint other_since);
    tme_message message;
    int index;
    index = -1;
    for (int i = 0; i < notify_queue.size(); i++) begin
      if (record_kind(notify_queue[i], matched)) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      error($sformatf("%s with no such header outstanding (%0d outstanding)", port, notify_queue.size()));
      return null;
    end
    if (index > 1 || (index == 1 && !(other_valid && other_since <= valid_since))) begin
      error($sformatf("%s of message %0d presented in cycle %0d ahead of message %0d, which was not presented",
                      port, notify_queue[index].msg_id, valid_since, notify_queue[0].msg_id));
    end
    message = notify_queue[index];
    notify_queue.delete(index);
    return message;
  endfunction

  function void check_writes_done(tme_message message, longint valid_since, string port);
    if (message.beat_index < message.beats.size()) begin
      error($sformatf("%s of message %0d before its host writes (%0d of %0d beats seen)",
                      port, message.msg_id, message.beat_index, message.beats.size()));
    end
    if (message.beat_index > 0 && valid_since <= message.last_write_cycle) begin
      error($sformatf("%s of message %0d raised in cycle %0d, its last host write was accepted in cycle %0d",
                      port, message.msg_id, valid_since, message.last_write_cycle));
    end
    message.writes_done = 1;
    drop_done();
  endfunction

  function void on_completion(logic [127:0] word, longint valid_since, bit other_valid, longint other_since);
    logic [31:0] cookie;
    logic [23:0] msg_id;
    logic [23:0] bytes;
    logic [3:0] status;
    tme_message message;
    tme_posting posting;
    cookie = word[31:0];
    msg_id = word[55:32];
    bytes = word[79:56];
    status = word[83:80];
    completions_seen++;
    if (word[127:84] != 0) begin
      error($sformatf("completion reserved bits set: %032h", word));
    end

    // the end of a flush, behind all of its returns
    if (status == STATUS_FLUSH_END) begin
      on_flush_end(word);
      return;
    end

    // returned postings: bits 77:32 hold the sequence number, by which the host orders them
    if (status == CPL_RETURN_OVERFLOW || status == CPL_RETURN_AGED || status == CPL_RETURN_ECC) begin
      on_return(cookie, word[77:32], status);
      if (word[79:78] != 0) begin
        error($sformatf("returned posting %08h with completion bits 79:78 %0d", cookie, word[79:78]));
      end
      return;
    end

    // header completions
    message = next_notification("completion", 1'b1, valid_since, other_valid, other_since);
    if (message == null) begin
      return;
    end
    if (!message.matched) begin
      error($sformatf("completion %08h (cookie %08h status %0d) for message %0d, expected an unexpected notification",
                      msg_id, cookie, status, message.msg_id));
      return;
    end
    check_writes_done(message, valid_since, "completion");
    host_check(message, cookie);
    if (msg_id != 24'(message.msg_id) || cookie != message.posting.cookie || status != message.status) begin
      error($sformatf("completion id %0d cookie %08h status %0d, expected id %0d cookie %08h status %0d",
                      msg_id, cookie, status, message.msg_id, message.posting.cookie, message.status));
    end else if (bytes != 24'(message.bytes)) begin
      error($sformatf("completion of message %0d: %0d bytes written, expected %0d", message.msg_id, bytes, message.bytes));
    end
  endfunction

  function void on_unexpected(logic [127:0] word, longint valid_since, bit other_valid, longint other_since);
    tme_message message;
    logic [3:0] status;
    logic [3:0] status_a;
    int lines;
    beat_t none;
    status = word[123:120];
    notifications_seen++;
    host_unexpected++;
    message = next_notification("unexpected notification", 1'b0, valid_since, other_valid, other_since);
    if (message == null) begin
      return;
    end
    if (message.matched) begin
      error($sformatf("unexpected notification (id %0d status %0d) for message %0d, expected completion with cookie %08h",
                      word[119:96], status, message.msg_id, message.posting.cookie));
      return;
    end
    if (!message.resolved) begin

      // an ambiguous message with no host write took whichever configuration discards it
      if (message.ring_ambiguous) begin
        model.ring_outcome(message, message.ring_config, status_a, lines);
        if (!(lines == 0 && status == status_a)) begin
          message.ring_config = RING_DEFAULT;
        end
      end
      model.resolve_unexpected(message, message.ring_config);
    end
    check_writes_done(message, valid_since, "unexpected notification");
    if (word[127:125] != 0) begin
      error($sformatf("notification reserved bits set: %032h", word));
    end
    if (word[124] != message.flush_mark) begin
      error($sformatf("notification of message %0d has flush bit %0d, expected %0d (%s)", message.msg_id, word[124],
                      message.flush_mark, message.flush_mark ? "decided after a flush point, before OVF_CLEAR" :
                      "no flush since the last OVF_CLEAR"));
      describe(message);
    end
    if (word[71:0] != message.key || word[95:72] != 24'(message.length) || word[119:96] != 24'(message.msg_id) ||
        status != message.status) begin
      error($sformatf("notification key %018h length %0d id %0d status %0d, expected key %018h length %0d id %0d status %0d",
                      word[71:0], word[95:72], word[119:96], status,
                      message.key, message.length, message.msg_id, message.status));
    end
  endfunction

  // a return: status 3 by its sequence number; status 5 has sequence number 0 and is one of the postings of
  // a set with an uncorrectable error, once for each such set
  function void on_return(logic [31:0] cookie, logic [45:0] seq, logic [3:0] status);
    tme_posting posting;
    int index;
    returns_seen++;
    posting = null;
    if (status == CPL_RETURN_ECC) begin
      if (seq != 0) begin
        error($sformatf("return of cookie %08h with status 5 carries sequence number %0d, expected 0", cookie, seq));
      end
      foreach (model.returns[s]) begin
        if (model.returns[s].cookie == cookie) begin
          posting = model.returns[s];
        end
      end
      if (posting == null) begin
        error($sformatf("return of cookie %08h with status 5 not expected", cookie));
        return;
      end
      index = model.table_index(posting.unit, posting.set);
      if (!posting.ecc_candidate || !model.ecc_sets.exists(index)) begin
        error($sformatf("return of cookie %08h (seq %0d, set %0d of unit %0d) with status 5, no uncorrectable error there%s",
                        cookie, posting.seq, posting.set, posting.unit,
                        model.ecc_sets.exists(index) ? " that another return has not already reported" : ""));
      end
      model.ecc_sets.delete(index);
    end else if (status == CPL_RETURN_OVERFLOW) begin
      if (!model.returns.exists(seq)) begin
        error($sformatf("return of cookie %08h with sequence number %0d not expected%s", cookie, seq,
                        by_cookie.exists(cookie) ? $sformatf(" (the posting has sequence number %0d)", by_cookie[cookie].seq) : ""));
        return;
      end
      posting = model.returns[seq];
      if (posting.cookie != cookie) begin
        error($sformatf("return with sequence number %0d carries cookie %08h, expected %08h", seq, cookie, posting.cookie));
      end
    end else begin
      error($sformatf("aged return of cookie %08h not expected", cookie));
      return;
    end
    model.returns.delete(posting.seq);
    posting.return_status = status;
    received.push_back(posting);
    if (host_hold) begin
      host_held.push_back(posting);
    end
  endfunction

  // a flush's status 6 completion comes after every return of that flush and carries no posting
  function void on_flush_end(logic [127:0] word);
    int late;
    if (word[79:0] != 0) begin
      error($sformatf("completion with status 6 carries cookie %08h and sequence number %0d, expected 0", word[31:0],
                      word[77:32]));
    end
    flush_ends++;
    if (flush_ends > model.flush_count) begin
      error($sformatf("completion with status 6 number %0d, the model has %0d flushes", flush_ends, model.flush_count));
      return;
    end
    late = 0;
    foreach (model.returns[seq]) begin
      if (model.returns[seq].flushed && model.returns[seq].flush_index == flush_ends) begin
        late++;
        if (late == 1) begin
          error($sformatf("completion with status 6 of flush %0d ahead of the flush's return of %08h (seq %0d)", flush_ends,
                          model.returns[seq].cookie, seq));
        end
      end
    end
  endfunction

  // every posting of the last flush was returned; the host orders them by sequence number, oldest first, which
  // gives the order in which they were accepted
  function void check_flush(string where, int ecc_returns);
    tme_posting ordered[$];
    int status_5;
    int missing;
    status_5 = 0;
    missing = 0;
    foreach (model.flushed[i]) begin
      if (model.flushed[i].state == STATE_RETURNED && model.returns.exists(model.flushed[i].seq) &&
          model.returns[model.flushed[i].seq] == model.flushed[i]) begin
        missing++;
        if (missing <= 3) begin
          error($sformatf("%s: flushed posting %08h (seq %0d, set %0d of unit %0d) not received", where,
                          model.flushed[i].cookie, model.flushed[i].seq, model.flushed[i].set, model.flushed[i].unit));
        end
      end
    end
    if (missing > 3) begin
      error($sformatf("%s: %0d flushed postings not received", where, missing));
    end
    foreach (received[i]) begin
      if (!received[i].flushed || received[i].flush_index != model.flush_count) begin
        continue;
      end
      if (received[i].return_status == CPL_RETURN_ECC) begin
        status_5++;
      end else begin
        ordered.push_back(received[i]);
      end
    end
    ordered.sort() with (item.seq);
    for (int i = 1; i < ordered.size(); i++) begin
      if (ordered[i].admit_cycle < ordered[i - 1].admit_cycle) begin
        error($sformatf("%s: in sequence order %08h (seq %0d) comes before %08h (seq %0d), which was accepted first", where,
                        ordered[i - 1].cookie, ordered[i - 1].seq, ordered[i].cookie, ordered[i].seq));
        break;
      end
    end
    if (status_5 != ecc_returns) begin
      error($sformatf("%s: %0d returns with status 5, expected %0d", where, status_5, ecc_returns));
    end
  endfunction

  // the host matches a header that left with the flush bit against the returned postings, oldest first
  function tme_posting host_match(logic [71:0] key);
    tme_posting best;
    best = null;
    foreach (received[i]) begin
      if (!received[i].host_matched && model.posting_matches(received[i], key)) begin
        if (best == null || received[i].seq < best.seq) begin
          best = received[i];
        end
      end
    end
    if (best != null) begin
      best.host_matched = 1;
    end
    return best;
  endfunction

  function void final_check();
    if (notify_queue.size() != 0) begin
      error($sformatf("%0d headers never completed, first message %0d", notify_queue.size(), notify_queue[0].msg_id));
    end
    if (model.returns.size() != 0) begin
      longint unsigned seq;
      void'(model.returns.first(seq));
      error($sformatf("%0d returned postings never completed, first cookie %08h (seq %0d)", model.returns.size(),
                      model.returns[seq].cookie, seq));
    end
    if (model.ecc_sets.size() != 0) begin
      error("a flush after an uncorrectable error returned no posting with status 5");
    end
    if (flush_ends != model.flush_count) begin
      error($sformatf("%0d flushes ended with a status 6 completion, the model has %0d", flush_ends, model.flush_count));
    end
  endfunction

endclass
