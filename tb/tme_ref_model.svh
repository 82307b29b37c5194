class tme_ref_model;

  longint unsigned sequence_number;
  tme_posting      stored[$];
  tme_posting      consumed[$];
  bit              overflow;
  bit              flush_overflow;
  bit              clear_refused;
  bit              ring_full_seen;
  int unsigned     returned_count;
  ring_config_t    apb_config;
  ring_config_t    core_config;
  logic [31:0]     write_pointer;
  int unsigned     length_error_ids[int unsigned];
  int unsigned     undecided;

  // returns that the host has still to receive, by sequence number, and the sets whose broken entry
  // returns with status 5 and sequence number 0
  tme_posting      returns[longint unsigned];
  bit              ecc_sets[int];

  // keys of the last unexpected verdicts, newest last, and the recent unexpected headers with their cycles
  logic [71:0]     unexpected_keys[$];
  tme_message      recent_unexpected[$];

  // the last flush: its cause and the postings it returned, oldest first
  int unsigned     flush_count;
  string           flush_cause;
  tme_posting      flushed[$];

  // counters since the last core reset
  int unsigned count_headers;
  int unsigned count_matched;
  int unsigned count_unexpected;
  int unsigned count_postings;
  int unsigned count_discard;
  int unsigned count_ecc_uncorrected;
  int unsigned count_length_error;

  // corrected-error count: every single-bit error put into a stored posting is counted once, when a
  // lookup corrects it (also when its header consumes the posting before the write-back), when the
  // scrubber corrects it while the posting is stored, or when a flush returns the posting. An error
  // left to the scrubber whose posting is consumed first is not counted. Errors by cookie
  int unsigned count_ecc_corrected;
  bit          single_errors[logic [31:0]];

  function void single_error(logic [31:0] cookie);
    single_errors[cookie] = 1;
  endfunction

  function void error_corrected(logic [31:0] cookie);
    if (single_errors.exists(cookie)) begin
      single_errors.delete(cookie);
      count_ecc_corrected++;
    end
  endfunction

  function void error_lost(logic [31:0] cookie);
    single_errors.delete(cookie);
  endfunction

  // a scrubber pass over stored postings, or a flush that returns them
  function void errors_corrected();
    count_ecc_corrected += single_errors.num();
    single_errors.delete();
  endfunction

  function new();
    apb_config = RING_DEFAULT;
    core_reset();
  endfunction

  // rst_n: the core domain starts empty and takes a fresh copy of the configuration
  function void core_reset();
    sequence_number = 0;
    stored.delete();
    consumed.delete();
    overflow = 0;
    flush_overflow = 0;
    clear_refused = 0;
    ring_full_seen = 0;
    returned_count = 0;
    write_pointer = 32'd0;
    returns.delete();
    ecc_sets.delete();
    flushed.delete();
    unexpected_keys.delete();
    recent_unexpected.delete();
    count_headers = 0;
    count_matched = 0;
    count_unexpected = 0;
    count_postings = 0;
    count_discard = 0;
    count_ecc_uncorrected = 0;
    count_length_error = 0;
    count_ecc_corrected = 0;
    single_errors.delete();
    core_config = apb_config;
  endfunction

  // presetn: registers to defaults, the core takes the default copy; clear_refused is core state
  function void apb_reset();
    apb_config = RING_DEFAULT;
    core_config = RING_DEFAULT;
  endfunction

  function void dump();
    foreach (stored[i]) begin
      $display("  stored: seq %0d key %018h any %0d%0d cookie %08h unit %0d set %0d", stored[i].seq, stored[i].key,
               stored[i].src_any, stored[i].tag_any, stored[i].cookie, stored[i].unit, stored[i].set);
    end
    $display("  overflow %0d (set by a flush %0d) returned %0d unexpected verdicts %0d", overflow, flush_overflow,
             returned_count, count_unexpected);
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

  function void return_posting(tme_posting posting, logic [3:0] status);
    posting.state = STATE_RETURNED;
    posting.return_status = status;
    returned_count++;
    returns[posting.seq] = posting;
  endfunction

  // a flush at this place in the stream: every stored posting is returned and the overflow state is set
  function void flush(string cause);
    flush_count++;
    flush_cause = cause;
    flushed.delete();
    foreach (stored[i]) begin
      stored[i].flushed = 1;
      stored[i].flush_index = flush_count;
      return_posting(stored[i], CPL_RETURN_OVERFLOW);
      flushed.push_back(stored[i]);
    end
    stored.delete();
    overflow = 1;
    flush_overflow = 1;
  endfunction

  // an uncorrectable error in a way of this set that holds a posting, found before any later transfer
  function void flush_ecc(int unit, int set);
    foreach (stored[i]) begin
      if (stored[i].unit == unit && stored[i].set == set) begin
        stored[i].ecc_candidate = 1;
      end
    end
    ecc_sets[table_index(unit, set)] = 1;
    count_ecc_uncorrected++;
    flush($sformatf("uncorrectable error in set %0d of unit %0d", set, unit));
  endfunction

  function tme_posting post(logic [255:0] word, longint now);
    tme_posting posting;
    int low;
    int high;
    posting = new();
    posting.key = word[71:0];
    posting.src_any = word[72];
    posting.tag_any = word[73];
    posting.unexpected_count = word[89:74];
    posting.addr = word[191:128];
    posting.buffer_length = word[223:192];
    posting.cookie = word[255:224];
    posting_place(posting.key, posting.src_any, posting.tag_any, posting.unit, posting.set);
    posting.seq = sequence_number;
    posting.admit_cycle = now;
    sequence_number = (sequence_number + 1) & ((64'd1 << SEQ_WIDTH) - 1);
    count_postings++;
    if (overflow) begin
      return_posting(posting, CPL_RETURN_OVERFLOW);
      return posting;
    end
    count_bounds(posting.unit, posting.set, now, low, high);
    if (low >= capacity(posting.unit)) begin
      return_posting(posting, CPL_RETURN_OVERFLOW);
      overflow = 1;
      return posting;
    end
    if (high >= capacity(posting.unit)) begin
      undecided++;
    end
    posting.state = STATE_STORED;
    stored.push_back(posting);

    stale_check(posting);
    return posting;
  endfunction

  // unexpected verdicts of the headers accepted up to cycle last
  function int unsigned unexpected_until(longint last);
    int unsigned later;
    later = 0;
    foreach (recent_unexpected[i]) begin
      if (recent_unexpected[i].admit_cycle > last) begin
        later++;
      end
    end
    return count_unexpected - later;
  endfunction

  // an unexpected header accepted after cycle last that a posting word would match
  function bit unexpected_match_after(logic [255:0] word, longint last);
    tme_posting posting;
    posting = new();
    posting.key = word[71:0];
    posting.src_any = word[72];
    posting.tag_any = word[73];
    foreach (recent_unexpected[i]) begin
      if (recent_unexpected[i].admit_cycle > last && posting_matches(posting, recent_unexpected[i].key)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // d unexpected headers ahead of the posting were not in its count: up to 16 of them are compared with the
  // posting as a header would be, and more start a flush at once
  function void stale_check(tme_posting posting);
    logic [15:0] missed;
    int newest;
    missed = count_unexpected[15:0] - posting.unexpected_count;
    if (missed == 0) begin
      return;
    end
    if (missed > UNEXPECTED_KEYS) begin
      flush($sformatf("posting %08h carries unexpected count %0d, %0d unexpected verdicts ahead of it, %0d missed",
                      posting.cookie, posting.unexpected_count, count_unexpected[15:0], missed));
      return;
    end
    newest = unexpected_keys.size() - 1;
    for (int i = 0; i < int'(missed) && newest - i >= 0; i++) begin
      if (posting_matches(posting, unexpected_keys[newest - i])) begin
        flush($sformatf("posting %08h carries unexpected count %0d, %0d missed, and matches the key %018h of the %0d-th last",
                        posting.cookie, posting.unexpected_count, missed, unexpected_keys[newest - i], i + 1));
        return;
      end
    end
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

    // oldest matching posting ahead in the stream; after a flush point no header looks
    best = -1;
    foreach (stored[i]) begin
      if (!flush_overflow && posting_matches(stored[i], message.key)) begin
        if (best < 0 || stored[i].seq < stored[best].seq) begin
          best = i;
        end
      end
    end

    if (best >= 0) begin
      message.matched = 1;
      message.posting = stored[best];
      message.posting.state = STATE_CONSUMED;
      message.posting.consume_cycle = now;
      consumed.push_back(message.posting);
      stored.delete(best);
      count_matched++;
      resolve_matched(message);
    end else begin
      message.matched = 0;
      message.flush_mark = flush_overflow;
      message.ring_config = core_config;
      count_unexpected++;
      unexpected_keys.push_back(message.key);
      if (unexpected_keys.size() > UNEXPECTED_KEYS) begin
        void'(unexpected_keys.pop_front());
      end
      recent_unexpected.push_back(message);
      while (recent_unexpected.size() > 0 && now - recent_unexpected[0].admit_cycle > 64) begin
        void'(recent_unexpected.pop_front());
      end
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

  // OVF_CLEAR reached the core; 1 if accepted
  function bit overflow_clear(int unsigned host_count, bit flushing);
    if (!flushing && 16'(host_count) == 16'(returned_count)) begin
      overflow = 0;
      flush_overflow = 0;
      clear_refused = 0;
      return 1;
    end
    clear_refused = 1;
    return 0;
  endfunction

endclass
