package tme_delivery_model;

  localparam int KIND_MATCHED = 0;
  localparam int KIND_UNEXPECTED = 1;
  localparam int KIND_RETURNED = 2;

  localparam int END_BY_LENGTH = 0;
  localparam int END_EARLY = 1;
  localparam int END_LATE = 2;

  localparam longint BUFFER_CAP = 64'h0000_0000_00FF_FFFF;

  typedef struct {
    int          kind;
    logic [71:0] key;
    int          length;
    logic [23:0] msg_id;
    logic [63:0] address;
    logic [31:0] buffer_length;
    logic [31:0] cookie;
    logic [3:0]  return_status;
    logic [45:0] sequence_number;
    logic        flush;
    int          ending;
    int          early_flit;
    int          extra_flits;
    int unsigned seed;
  } message_t;

  typedef struct {
    logic        valid;
    logic        enable;
    logic [63:0] base;
    int          size_log2;
    logic [31:0] read_pointer;
    logic [31:0] reserve_pointer;
  } ring_t;

  typedef struct {
    logic [63:0]  address;
    logic [63:0]  strobe;
    logic [511:0] data;
    logic         last;
    int           message;
  } beat_t;

  typedef struct {
    logic         unexpected;
    logic [127:0] data;
    int           message;
    logic         write;
    logic         discard;
    logic         length_error;
    logic         ring_lines;
    logic [31:0]  ring_end;
  } outcome_t;

  // payload words
  function automatic int unsigned mix(int unsigned value);
    int unsigned state;
    state = value ^ 32'h2545_f491;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    state = state * 32'h9e37_79b1;
    return state ^ (state >> 15);
  endfunction

  function automatic logic [511:0] flit_data(int unsigned seed, int index);
    logic [511:0] data;
    int unsigned  state;
    state = mix(seed ^ mix(index + 1));
    for (int word = 0; word < 16; word++) begin
      state = mix(state + word);
      data[32 * word +: 32] = state;
    end
    return data;
  endfunction

  function automatic int flit_need(int length);
    return (length + 63) / 64;
  endfunction

  // flits that the payload stream carries for a message
  function automatic int flits_sent(message_t m);
    if (m.kind == KIND_RETURNED) begin
      return 0;
    end
    case (m.ending)
      END_EARLY: return m.early_flit + 1;
      END_LATE:  return flit_need(m.length) + m.extra_flits;
      default:   return flit_need(m.length);
    endcase
  endfunction

  function automatic logic flit_last(message_t m, int index);
    return index == flits_sent(m) - 1;
  endfunction

  // flits whose bytes count as received, ahead of any truncation
  function automatic int flits_kept(message_t m);
    if (m.ending == END_EARLY) begin
      return m.early_flit + 1;
    end
    return flit_need(m.length);
  endfunction

  function automatic logic [63:0] strobe_range(int first, int count);
    logic [63:0] strobe;
    strobe = '0;
    for (int i = 0; i < 64; i++) begin
      if (i >= first && i < first + count) begin
        strobe[i] = 1'b1;
      end
    end
    return strobe;
  endfunction

  // matched message: bytes to the buffer, rotated by the buffer offset
  function automatic void matched_beats(message_t m, int index, int written, ref beat_t beats[$]);
    int           offset;
    int           count;
    int           last_byte;
    beat_t        beat;
    logic [511:0] previous;
    logic [511:0] current;
    offset = int'(m.address[5:0]);
    count = written == 0 ? 0 : (offset + written + 63) / 64;
    last_byte = (offset + written - 1) % 64;
    previous = '0;
    for (int b = 0; b < count; b++) begin
      current = b < flit_need(written) ? flit_data(m.seed, b) : '0;
      beat.address = {m.address[63:6] + 58'(b), 6'b0};
      beat.data = current << (8 * offset);
      if (offset != 0) begin
        beat.data = beat.data | (previous >> (8 * (64 - offset)));
      end
      beat.strobe = '1;
      if (b == 0) begin
        beat.strobe = beat.strobe & (64'hFFFF_FFFF_FFFF_FFFF << offset);
      end
      if (b == count - 1) begin
        beat.strobe = beat.strobe & (64'hFFFF_FFFF_FFFF_FFFF >> (63 - last_byte));
      end
      beat.last = b == count - 1;
      beat.message = index;
      beats.push_back(beat);
      previous = current;
    end
  endfunction

  // unexpected message: one unrotated flit a ring line
  function automatic void ring_beats(message_t m, int index, ring_t ring, ref beat_t beats[$]);
    int          lines;
    int          kept;
    logic [31:0] line;
    logic [31:0] mask;
    beat_t       beat;
    lines = flit_need(m.length);
    kept = flits_kept(m);
    mask = 32'((64'd1 << ring.size_log2) - 1);
    for (int n = 0; n < kept; n++) begin
      line = ring.reserve_pointer + 32'(n);
      beat.address = {ring.base[63:6] + 58'(line & mask), 6'b0};
      if (n == lines - 1) begin
        beat.strobe = strobe_range(0, (m.length - 1) % 64 + 1);
      end else begin
        beat.strobe = '1;
      end
      beat.data = flit_data(m.seed, n) & expand(beat.strobe);
      beat.last = n == kept - 1;
      beat.message = index;
      beats.push_back(beat);
    end
  endfunction

  function automatic logic [511:0] expand(logic [63:0] strobe);
    logic [511:0] mask;
    for (int j = 0; j < 64; j++) begin
      mask[8 * j +: 8] = {8{strobe[j]}};
    end
    return mask;
  endfunction

  // outcome of a verdict taken at the head of the queue, in verdict order
  function automatic void predict(message_t m, int index, ref ring_t ring, ref beat_t beats[$],
                                  output outcome_t outcome);
    longint      capped;
    longint      delivered;
    longint      written;
    int          lines;
    logic        error;
    logic [3:0]  status;
    logic [31:0] used;
    int          beats_before;

    outcome = '{unexpected: 1'b0, data: '0, message: index, write: 1'b0, discard: 1'b0,
                length_error: 1'b0, ring_lines: 1'b0, ring_end: '0};
    error = m.kind != KIND_RETURNED && m.ending != END_BY_LENGTH;
    outcome.length_error = error;
    beats_before = beats.size();

    case (m.kind)
      KIND_MATCHED: begin
        capped = longint'(m.buffer_length) > BUFFER_CAP ? BUFFER_CAP : longint'(m.buffer_length);
        delivered = longint'(m.length) < capped ? longint'(m.length) : capped;
        written = delivered;
        if (m.ending == END_EARLY && 64 * longint'(m.early_flit + 1) < delivered) begin
          written = 64 * longint'(m.early_flit + 1);
        end
        status = error ? 4'd2 : (longint'(m.length) > capped ? 4'd1 : 4'd0);
        matched_beats(m, index, int'(written), beats);
        outcome.data[31:0] = m.cookie;
        outcome.data[55:32] = m.msg_id;
        outcome.data[79:56] = 24'(written);
        outcome.data[83:80] = status;
      end

      KIND_UNEXPECTED: begin
        lines = flit_need(m.length);
        used = ring.reserve_pointer - ring.read_pointer;
        if (m.length == 0) begin
          status = 4'd0;
        end else if (!ring.valid || !ring.enable) begin
          status = 4'd1;
          outcome.discard = 1'b1;
        end else if (64'(used) + 64'(lines) > (64'd1 << ring.size_log2)) begin
          status = 4'd2;
          outcome.discard = 1'b1;
        end else begin
          status = error ? 4'd3 : 4'd0;
          ring_beats(m, index, ring, beats);
          ring.reserve_pointer = ring.reserve_pointer + 32'(lines);
          outcome.ring_lines = 1'b1;
          outcome.ring_end = ring.reserve_pointer;
        end
        outcome.unexpected = 1'b1;
        outcome.data[71:0] = m.key;
        outcome.data[95:72] = 24'(m.length);
        outcome.data[119:96] = m.msg_id;
        outcome.data[123:120] = status;
        outcome.data[124] = m.flush;
      end

      default: begin
        outcome.data[31:0] = m.cookie;
        outcome.data[77:32] = m.sequence_number;
        outcome.data[83:80] = m.return_status;
      end
    endcase

    outcome.write = beats.size() != beats_before;
  endfunction

endpackage
