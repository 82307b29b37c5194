class tme_ref_model;

  longint unsigned sequence_number;
  tme_posting      stored[$];
  tme_posting      consumed[$];
  tme_posting      vanish_expected[$];
  bit              overflow;
  bit              overflow_unknown;
  bit              clear_refused;
  bit              ring_full_seen;
  int unsigned     returned_count;
  ring_config_t    apb_config;
  ring_config_t    core_config;
  logic [31:0]     write_pointer;
  int unsigned     length_error_ids[int unsigned];
  bit              ecc_pending[int];
  int unsigned     undecided;

  // counters since the last core reset
  int unsigned count_headers;
  int unsigned count_matched;
  int unsigned count_unexpected;
  int unsigned count_postings;
  int unsigned count_discard;
  int unsigned count_ecc_uncorrected;
  int unsigned count_length_error;

  function new();
    apb_config = RING_DEFAULT;
    core_reset();
  endfunction

  // rst_n: the core domain starts empty and takes a fresh copy of the configuration
  function void core_reset();
    sequence_number = 0;
    stored.delete();
    consumed.delete();
    vanish_expected.delete();
    overflow = 0;
    overflow_unknown = 0;
    clear_refused = 0;
    ring_full_seen = 0;
    returned_count = 0;
    write_pointer = 32'd0;
    ecc_pending.delete();
    count_headers = 0;
    count_matched = 0;
    count_unexpected = 0;
    count_postings = 0;
    count_discard = 0;
    count_ecc_uncorrected = 0;
    count_length_error = 0;
    core_config = apb_config;
  endfunction

  // presetn: registers to defaults, the core takes the default copy
  function void apb_reset();
    apb_config = RING_DEFAULT;
    core_config = RING_DEFAULT;
    clear_refused = 0;
  endfunction

  function void dump();
    foreach (stored[i]) begin
      $display("  stored: seq %0d key %018h any %0d%0d cookie %08h unit %0d set %0d", stored[i].seq, stored[i].key,
               stored[i].src_any, stored[i].tag_any, stored[i].cookie, stored[i].unit, stored[i].set);
    end
    $display("  overflow %0d returned %0d", overflow, returned_count);
  endfunction

  function int capacity(int unit);
    return (unit == WILDCARD_UNIT) ? WILDCARD_WAYS : BANK_WAYS;
  endfunction

  function int table_index(int unit, int set);
    return unit * 64 + set;
  endfunction

  function void posting_place(logic [71:0] key, bit src_any, bit tag_any, output int unit, output int set);
    if (src_any || tag_any) begin
      unit = WILDCARD_UNIT;
      set = wildcard_set(key[71:56]);
    end else begin
      unit = key_bank(key);
      set = key_set(key);
    end
  endfunction

  function void prune(longint now);
    while (consumed.size() > 0) begin
      if (now - consumed[0].consume_cycle < FREE_MAX) begin
        break;
      end
      void'(consumed.pop_front());
    end
  endfunction

  // bounds of the set count that the top sees when a posting is admitted in cycle now
  function void count_bounds(int unit, int set, longint now, output int low, output int high);
    low = 0;
    high = 0;
    prune(now);
    foreach (stored[i]) begin
      if (stored[i].unit == unit && stored[i].set == set) begin
        low++;
        high++;
      end
    end
    foreach (consumed[i]) begin
      if (consumed[i].unit == unit && consumed[i].set == set) begin
        if (now - consumed[i].consume_cycle < FREE_MIN) begin
          low++;
        end
        if (now - consumed[i].consume_cycle < FREE_MAX) begin
          high++;
        end
      end
    end
  endfunction

  function tme_posting post(logic [255:0] word, longint now);
    tme_posting posting;
    int low;
    int high;
    posting = new();
    posting.key = word[71:0];
    posting.src_any = word[72];
    posting.tag_any = word[73];
    posting.addr = word[191:128];
    posting.buffer_length = word[223:192];
    posting.cookie = word[255:224];
    posting_place(posting.key, posting.src_any, posting.tag_any, posting.unit, posting.set);
    posting.seq = sequence_number;
    posting.admit_cycle = now;
    sequence_number = (sequence_number + 1) & ((64'd1 << SEQ_WIDTH) - 1);
    count_postings++;
    if (overflow_unknown) begin
      undecided++;
    end
    if (overflow || overflow_unknown) begin
      posting.state = STATE_RETURNED;
      returned_count++;
      return posting;
    end
    count_bounds(posting.unit, posting.set, now, low, high);
    if (low >= capacity(posting.unit)) begin
      posting.state = STATE_RETURNED;
      returned_count++;
      overflow = 1;
    end else begin
      if (high >= capacity(posting.unit)) begin
        undecided++;
      end
      posting.state = STATE_STORED;
      stored.push_back(posting);
    end
    return posting;
  endfunction

  function bit posting_matches(tme_posting posting, logic [71:0] key);
    if (posting.key[71:56] != key[71:56]) begin
      return 0;
    end
    if (!posting.src_any && posting.key[55:32] != key[55:32]) begin
      return 0;
    end
    if (!posting.tag_any && posting.key[31:0] != key[31:0]) begin
      return 0;
    end
    return 1;
  endfunction

  function void remove_stored(tme_posting posting);
    foreach (stored[i]) begin
      if (stored[i] == posting) begin
        stored.delete(i);
        return;
      end
    end
  endfunction

  function tme_message header(logic [127:0] word, longint now);
    tme_message message;
    int best;
    int second;
    message = new();
    message.key = word[71:0];
    message.length = word[95:72];
    message.msg_id = word[119:96];
    message.admit_cycle = now;
    message.length_error = length_error_ids.exists(message.msg_id);
    message.flits_sent = message.length_error ? length_error_ids[message.msg_id] : flit_count(message.length);
    count_headers++;
    if (message.length_error) begin
      count_length_error++;
    end

    // oldest matching posting ahead in the stream
    best = -1;
    second = -1;
    foreach (stored[i]) begin
      if (posting_matches(stored[i], message.key)) begin
        if (best < 0 || stored[i].seq < stored[best].seq) begin
          second = best;
          best = i;
        end else if (second < 0 || stored[i].seq < stored[second].seq) begin
          second = i;
        end
      end
    end

    if (best >= 0) begin
      message.matched = 1;
      message.posting = stored[best];
      if (ecc_pending.exists(table_index(stored[best].unit, stored[best].set))) begin
        message.alternate_valid = 1;
        message.alternate = (second >= 0) ? stored[second] : null;
      end
      message.posting.state = STATE_CONSUMED;
      message.posting.consume_cycle = now;
      consumed.push_back(message.posting);
      stored.delete(best);
      count_matched++;
      resolve_matched(message);
    end else begin
      message.matched = 0;
      message.ring_config = core_config;
      count_unexpected++;
    end
    return message;
  endfunction

  function void resolve_matched(tme_message message);
    longint unsigned start;
    longint unsigned length;
    longint unsigned first_line;
    longint unsigned last_line;
    beat_t beat;
    start = message.posting.addr;
    length = (message.length <= message.posting.buffer_length) ? message.length : message.posting.buffer_length;

    // a pay_last before the length's last flit ends the message there
    if (message.flits_sent < flit_count(message.length) && length > 64 * message.flits_sent) begin
      length = 64 * message.flits_sent;
    end
    message.bytes = int'(length);
    message.status = message.length_error ? CPL_LENGTH_ERROR :
                     (message.length > message.posting.buffer_length) ? CPL_TRUNCATED : CPL_DELIVERED;
    message.beats.delete();
    message.beat_index = 0;
    if (length > 0) begin
      first_line = start >> 6;
      last_line = (start + length - 1) >> 6;
      for (longint unsigned line = first_line; line <= last_line; line++) begin
        beat.addr = line << 6;
        beat.strb = '0;
        beat.data = '0;
        beat.last = (line == last_line);
        for (int j = 0; j < 64; j++) begin
          longint unsigned byte_addr;
          byte_addr = (line << 6) + j;
          if (byte_addr >= start && byte_addr < start + length) begin
            beat.strb[j] = 1'b1;
            beat.data[8*j +: 8] = message_byte(message.msg_id, int'(byte_addr - start));
          end
        end
        message.beats.push_back(beat);
      end
    end
    message.resolved = 1;
  endfunction

  // status and ring lines of an unexpected message under one configuration, without side effects
  function void ring_outcome(tme_message message, ring_config_t ring, output logic [3:0] status, output int lines);
    longint unsigned used;
    longint unsigned size;
    lines = int'(flit_count(message.length));
    size = 64'd1 << ring.size_log2;
    used = 64'(write_pointer - ring.rdptr);
    if (message.length == 0) begin
      status = UNX_WRITTEN;
      lines = 0;
    end else if (!ring.enable) begin
      status = UNX_RING_DISABLED;
      lines = 0;
    end else if (used + 64'(lines) > size) begin
      status = UNX_RING_FULL;
      lines = 0;
    end else begin
      status = message.length_error ? UNX_LENGTH_ERROR : UNX_WRITTEN;
    end
  endfunction

  function void resolve_unexpected(tme_message message, ring_config_t ring);
    logic [3:0] status;
    int lines;
    longint unsigned size;
    beat_t beat;
    ring_outcome(message, ring, status, lines);
    message.status = status;
    message.bytes = 0;
    message.beats.delete();
    message.beat_index = 0;
    size = 64'd1 << ring.size_log2;
    if (status == UNX_RING_DISABLED || status == UNX_RING_FULL) begin
      count_discard++;
    end
    if (status == UNX_RING_FULL) begin
      ring_full_seen = 1;
    end
    for (int i = 0; i < lines; i++) begin
      logic [31:0] line;
      int unsigned valid_bytes;
      if (i >= int'(message.flits_sent)) begin
        break;
      end
      line = write_pointer + 32'(i);
      beat.addr = ring.base + 64 * (64'(line) % size);
      valid_bytes = (i == lines - 1 && message.length % 64 != 0) ? message.length % 64 : 64;
      beat.strb = '0;
      beat.data = '0;
      for (int j = 0; j < 64; j++) begin
        if (j < valid_bytes) begin
          beat.strb[j] = 1'b1;
          beat.data[8*j +: 8] = message_byte(message.msg_id, 64 * i + j);
        end
      end
      beat.last = (i == lines - 1 || i == int'(message.flits_sent) - 1);
      message.beats.push_back(beat);
    end
    write_pointer = write_pointer + 32'(lines);
    message.ring_config = ring;
    message.resolved = 1;
  endfunction

  // ecc: a double-bit error was injected into a way of this set, so one posting there will vanish
  function void inject_double(int unit, int set);
    ecc_pending[table_index(unit, set)] = 1;
  endfunction

  function void account_vanish(tme_posting posting);
    posting.state = STATE_VANISHED;
    ecc_pending.delete(table_index(posting.unit, posting.set));
    returned_count++;
    count_ecc_uncorrected++;
    overflow_unknown = !overflow;
  endfunction

  // a status 5 completion arrived; 1 if the cookie may vanish
  function bit vanish(logic [31:0] cookie, longint now);
    foreach (vanish_expected[i]) begin
      if (vanish_expected[i].cookie == cookie) begin
        vanish_expected.delete(i);
        return 1;
      end
    end
    foreach (stored[i]) begin
      if (stored[i].cookie == cookie && ecc_pending.exists(table_index(stored[i].unit, stored[i].set))) begin
        tme_posting posting;
        posting = stored[i];
        stored.delete(i);
        account_vanish(posting);
        posting.consume_cycle = now - FREE_MAX;
        return 1;
      end
    end

    // taken by a header whose completion is still to come: that header must get its alternate
    foreach (consumed[i]) begin
      if (consumed[i].cookie == cookie && ecc_pending.exists(table_index(consumed[i].unit, consumed[i].set))) begin
        account_vanish(consumed[i]);
        return 1;
      end
    end
    return 0;
  endfunction

  // the header's completion shows that its first candidate vanished
  function void take_alternate(tme_message message);
    if (message.posting.state != STATE_VANISHED) begin
      account_vanish(message.posting);
      vanish_expected.push_back(message.posting);
    end
    if (message.alternate != null) begin
      remove_stored(message.alternate);
      message.alternate.state = STATE_CONSUMED;
      message.posting = message.alternate;
      resolve_matched(message);
    end else begin
      message.matched = 0;
      count_matched--;
      count_unexpected++;
      message.ring_config = core_config;
    end
    message.alternate_valid = 0;
  endfunction

  // OVF_CLEAR reached the core; 1 if accepted
  function bit overflow_clear(int unsigned host_count);
    if (16'(host_count) == 16'(returned_count)) begin
      overflow = 0;
      overflow_unknown = 0;
      return 1;
    end
    clear_refused = 1;
    return 0;
  endfunction

endclass
