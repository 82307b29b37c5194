module tme_delivery_engine
  import tme_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    verdict_valid,
  input  logic [1:0]              verdict_kind,
  input  logic [MSG_ID_WIDTH-1:0] verdict_msg_id,
  input  logic [LENGTH_WIDTH-1:0] verdict_length,
  input  logic [LENGTH_WIDTH-1:0] verdict_delivered,
  input  logic                    verdict_truncated,
  input  logic [63:0]             verdict_address,
  input  logic [31:0]             verdict_cookie,
  input  logic [KEY_WIDTH-1:0]    verdict_key,
  input  logic                    verdict_flush,
  input  logic [SEQ_WIDTH-1:0]    verdict_sequence,
  input  logic                    verdict_ring_accept,
  input  logic [31:0]             verdict_ring_offset,
  input  logic [3:0]              verdict_status,
  output logic                    verdict_take,

  input  logic                    flit_valid,
  input  logic                    flit_last,
  output logic                    flit_take,

  input  logic [57:0]             ring_base_line,
  input  logic [31:0]             ring_mask,
  output logic                    ring_held,

  input  logic                    beat_ready,
  output logic                    beat_valid,
  output logic [5:0]              beat_offset,
  output logic [FLIT_BYTES-1:0]   beat_strobe,
  output logic [57:0]             beat_line,
  output logic                    beat_last,

  input  logic                    record_ready,
  output logic                    record_valid,
  output logic                    record_unexpected,
  output logic                    record_write,
  output logic [18:0]             record_lines,
  output logic [124:0]            record_data,

  output logic                    status_length_error
);

  localparam int COUNT_WIDTH = 19;

  // context of the message at the head
  logic                    context_valid;
  logic                    context_unexpected;
  logic                    context_returned;
  logic                    context_flush;
  logic [KEY_WIDTH-1:0]    context_key;
  logic [MSG_ID_WIDTH-1:0] context_msg_id;
  logic [LENGTH_WIDTH-1:0] context_length;
  logic [3:0]              context_status;
  logic                    context_truncated;
  logic [5:0]              context_offset;
  logic [57:0]             context_line;
  logic                    context_ring;
  logic                    context_reserved;
  logic [31:0]             context_ring_offset;
  logic [COUNT_WIDTH-1:0]  context_flits_left;
  logic [COUNT_WIDTH-1:0]  context_writes_left;
  logic [COUNT_WIDTH-1:0]  context_written;
  logic [5:0]              context_tail;
  logic                    context_first;
  logic                    context_flits_done;
  logic                    context_drain;
  logic                    context_carry;
  logic [5:0]              context_carry_end;
  logic                    context_error;
  logic [COUNT_WIDTH-1:0]  context_lines;

  // verdict decode
  logic                    is_matched;
  logic                    is_unexpected;
  logic                    is_returned;
  logic [LENGTH_WIDTH-1:0] delivered;
  logic [COUNT_WIDTH-1:0]  flits;
  logic [COUNT_WIDTH-1:0]  load_writes;

  // beat sequencing
  logic                    go;
  logic                    carry_beat;
  logic                    consume;
  logic                    expected_last;
  logic                    write_this;
  logic                    phase_end;
  logic                    error_now;
  logic                    last_write;
  logic [5:0]              tail_this;
  logic                    spill;
  logic [5:0]              end_byte;
  logic                    beat_last_flit;
  logic [5:0]              last_byte;
  logic                    end_now;
  logic                    load;
  logic [31:0]             next_ring_offset;
  logic [57:0]             next_line;
  logic                    message_clk;
  logic                    burst_load;
  logic                    burst_clk;
  logic                    count_load;
  logic                    count_clk;

  // record fields
  logic                    error_final;
  logic [COUNT_WIDTH-1:0]  writes_left_after;
  logic [COUNT_WIDTH-1:0]  written_after;
  logic [3:0]              matched_status;
  logic [3:0]              unexpected_status;
  logic [LENGTH_WIDTH-1:0] bytes_written;

  function automatic logic [FLIT_BYTES-1:0] from_byte(input logic [5:0] first);
    for (int i = 0; i < FLIT_BYTES; i++) begin
      from_byte[i] = i >= int'(first);
    end
  endfunction

  function automatic logic [FLIT_BYTES-1:0] through_byte(input logic [5:0] last);
    for (int i = 0; i < FLIT_BYTES; i++) begin
      through_byte[i] = i <= int'(last);
    end
  endfunction

  // increment with the carries formed as a prefix tree, since the next line is needed in every
  // cycle of a write burst
  function automatic logic [57:0] next_line_of(input logic [57:0] line);
    logic [57:0] ones;
    ones = line;
    for (int distance = 1; distance < 58; distance = distance * 2) begin
      for (int i = 57; i >= distance; i--) begin
        ones[i] = ones[i] & ones[i - distance];
      end
    end
    next_line_of = line ^ {ones[56:0], 1'b1};
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] flit_count(input logic [LENGTH_WIDTH-1:0] bytes);
    flit_count = {1'b0, bytes[LENGTH_WIDTH-1:6]} + {{(COUNT_WIDTH-1){1'b0}}, |bytes[5:0]};
  endfunction

  // verdict decode
  assign is_matched = verdict_kind == VERDICT_MATCHED;
  assign is_unexpected = verdict_kind == VERDICT_UNEXPECTED;
  assign is_returned = ~is_matched & ~is_unexpected;
  assign delivered = is_matched ? verdict_delivered : verdict_length;
  assign flits = flit_count(verdict_length);

  always_comb begin
    if (is_matched) begin
      load_writes = flit_count(verdict_delivered);
    end else if (is_unexpected & verdict_ring_accept) begin
      load_writes = flits;
    end else begin
      load_writes = '0;
    end
  end

  // beat sequencing
  assign go = beat_ready & record_ready;
  assign carry_beat = context_valid & go & context_carry;
  assign consume = context_valid & go & ~context_carry & ~context_flits_done & flit_valid;
  assign expected_last = context_flits_left == 19'd1;
  assign write_this = consume & ~context_drain & (context_writes_left != '0);
  assign phase_end = flit_last | expected_last;
  assign error_now = consume & ~context_drain & (flit_last ^ expected_last);
  assign last_write = write_this & ((context_writes_left == 19'd1) | phase_end);

  // a flit cut short by an early pay_last counts as full
  assign tail_this = (context_writes_left == 19'd1) ? context_tail : 6'd63;
  assign {spill, end_byte} = {1'b0, context_offset} + {1'b0, tail_this};
  assign beat_last_flit = last_write & ~spill;
  assign last_byte = carry_beat ? context_carry_end : end_byte;

  always_comb begin
    beat_strobe = {FLIT_BYTES{1'b1}};
    if (~carry_beat & context_first) begin
      beat_strobe = beat_strobe & from_byte(context_offset);
    end
    if (carry_beat | beat_last_flit) begin
      beat_strobe = beat_strobe & through_byte(last_byte);
    end
  end

  assign beat_valid = write_this | carry_beat;
  assign beat_offset = context_offset;
  assign beat_line = context_line;
  assign beat_last = carry_beat | beat_last_flit;
  assign flit_take = consume;

  assign end_now = carry_beat ? context_flits_done
                 : consume ? flit_last & ~(last_write & spill)
                 : context_valid & go & context_flits_done;
  assign load = verdict_valid & (~context_valid | end_now);
  assign verdict_take = load;

  // the ring copy stays fixed while the message in the context owns ring lines
  assign ring_held = context_valid & context_reserved;

  // next host line, wrapping inside the ring
  assign next_ring_offset = (context_ring_offset + 32'd1) & ring_mask;
  assign next_line = (context_ring & (next_ring_offset == '0)) ? ring_base_line : next_line_of(context_line);

  // context
  always_ff @(posedge clk) begin
    if (reset) begin
      context_valid <= 1'b0;
    end else if (load) begin
      context_valid <= 1'b1;
    end else if (end_now) begin
      context_valid <= 1'b0;
    end
  end

  // message fields, loaded from the verdict
  tme_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge message_clk) begin
    context_unexpected <= is_unexpected;
    context_returned <= is_returned;
    context_flush <= is_unexpected & verdict_flush;
    context_key <= is_unexpected ? verdict_key : {40'b0, verdict_cookie};
    // a return carries its sequence number in the message id and length fields, which form
    // completion bits 77:32
    context_msg_id <= is_returned ? verdict_sequence[MSG_ID_WIDTH-1:0] : verdict_msg_id;
    context_length <= is_returned ? LENGTH_WIDTH'(verdict_sequence[SEQ_WIDTH-1:MSG_ID_WIDTH]) : delivered;
    context_status <= is_matched ? 4'd0 : verdict_status;
    context_truncated <= is_matched & verdict_truncated;
    context_offset <= is_matched ? verdict_address[5:0] : 6'd0;
    context_ring <= is_unexpected;
    context_reserved <= is_unexpected & verdict_ring_accept;
    context_tail <= delivered[5:0] - 6'd1;
    context_lines <= (is_unexpected & verdict_ring_accept) ? flits : '0;
  end

  // write burst: host line, ring offset and beat counts
  assign burst_load = load | write_this;

  tme_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (burst_load),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    if (load) begin
      context_line <= is_matched ? verdict_address[63:6] : ring_base_line + {26'b0, verdict_ring_offset};
      context_ring_offset <= verdict_ring_offset;
      context_writes_left <= load_writes;
      context_written <= '0;
      context_first <= 1'b1;
    end else begin
      context_line <= next_line;
      context_ring_offset <= next_ring_offset;
      context_writes_left <= context_writes_left - 19'd1;
      context_written <= context_written + 19'd1;
      context_first <= 1'b0;
    end
  end

  // flits still expected
  assign count_load = load | (consume & ~context_drain);

  tme_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (load) begin
      context_flits_left <= is_returned ? '0 : flits;
    end else begin
      context_flits_left <= context_flits_left - 19'd1;
    end
  end

  // flit and carry state
  always_ff @(posedge clk) begin
    if (load) begin
      context_flits_done <= is_returned | (verdict_length == '0);
      context_drain <= 1'b0;
      context_carry <= 1'b0;
      context_carry_end <= 6'd0;
      context_error <= 1'b0;
    end else begin
      if (carry_beat) begin
        context_carry <= 1'b0;
      end
      if (consume & ~context_drain) begin
        context_error <= context_error | error_now;
        if (flit_last) begin
          context_flits_done <= 1'b1;
        end else if (expected_last) begin
          context_drain <= 1'b1;
        end
      end
      if (last_write & spill) begin
        context_carry <= 1'b1;
        context_carry_end <= end_byte;
      end
    end
  end

  // record of the message that ends now
  assign error_final = context_error | error_now;
  assign writes_left_after = context_writes_left - {18'b0, write_this};
  assign written_after = context_written + {18'b0, write_this};
  assign matched_status = error_final ? CPL_LENGTH_ERROR : (context_truncated ? CPL_TRUNCATED : CPL_DELIVERED);
  assign unexpected_status = (context_status != 4'd0) ? context_status : (error_final ? UNX_LENGTH_ERROR : UNX_WRITTEN);

  // after an early pay_last every written flit was full
  assign bytes_written = (writes_left_after == '0) ? context_length : {written_after[17:0], 6'b0};

  assign record_valid = end_now;
  assign record_unexpected = context_unexpected;
  assign record_write = written_after != '0;
  assign record_lines = context_lines;

  always_comb begin
    if (context_unexpected) begin
      record_data = {context_flush, unexpected_status, context_msg_id, context_length, context_key};
    end else begin
      record_data = {41'b0, context_returned ? context_status : matched_status, bytes_written, context_msg_id, context_key[31:0]};
    end
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      status_length_error <= 1'b0;
    end else begin
      status_length_error <= error_now;
    end
  end

endmodule
