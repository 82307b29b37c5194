module tme_delivery_queue
  import tme_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    dlv_valid,
  input  logic [1:0]              dlv_kind,
  input  logic [KEY_WIDTH-1:0]    dlv_key,
  input  logic [LENGTH_WIDTH-1:0] dlv_length,
  input  logic [MSG_ID_WIDTH-1:0] dlv_msg_id,
  input  logic [DESC_WIDTH-1:0]   dlv_desc,
  input  logic [3:0]              dlv_status,
  input  logic                    dlv_flush,
  output logic                    dlv_credit,

  input  logic                    ring_enable,
  input  logic                    ring_change,
  input  logic [31:0]             ring_mask,
  input  logic [4:0]              ring_size_log2,
  input  logic [31:0]             ring_read_pointer,
  output logic                    status_discard,

  output logic                    head_valid,
  output logic [1:0]              head_kind,
  output logic [MSG_ID_WIDTH-1:0] head_msg_id,
  output logic [LENGTH_WIDTH-1:0] head_length,
  output logic [LENGTH_WIDTH-1:0] head_delivered,
  output logic                    head_truncated,
  output logic [63:0]             head_address,
  output logic [31:0]             head_cookie,
  output logic [KEY_WIDTH-1:0]    head_key,
  output logic                    head_flush,
  output logic [SEQ_WIDTH-1:0]    head_sequence,
  output logic                    head_ring_accept,
  output logic [31:0]             head_ring_offset,
  output logic [3:0]              head_status,
  input  logic                    head_take
);

  // entry: kind, msg_id, length, flag, info
  // info of a matched verdict: cookie [119:88], delivered length [87:64], address [63:0]
  // info of an unexpected verdict: flush [72], key [71:0]; its flag marks a message that needs ring lines
  // info of a returned posting: cookie [119:88], status [67:64], sequence number [45:0]
  localparam int INFO_WIDTH = 120;
  localparam int QUEUE_ENTRY_WIDTH = 2 + MSG_ID_WIDTH + LENGTH_WIDTH + 1 + INFO_WIDTH;
  localparam int STORAGE_DEPTH = DLV_QUEUE_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORAGE_DEPTH);

  logic                    verdict_valid;
  logic [1:0]              verdict_kind;
  logic [KEY_WIDTH-1:0]    verdict_key;
  logic [LENGTH_WIDTH-1:0] verdict_length;
  logic [MSG_ID_WIDTH-1:0] verdict_msg_id;
  logic [DESC_WIDTH-1:0]   verdict_desc;
  logic [3:0]              verdict_status;
  logic                    verdict_flush;

  logic                    is_matched;
  logic                    is_unexpected;
  logic [LENGTH_WIDTH-1:0] buffer_length;
  logic                    truncate;
  logic [LENGTH_WIDTH-1:0] delivered;
  logic [INFO_WIDTH-1:0]   verdict_info;
  logic                    verdict_flag;
  logic [QUEUE_ENTRY_WIDTH-1:0] verdict_entry;

  logic [STORAGE_DEPTH-1:0][QUEUE_ENTRY_WIDTH-1:0] entries;
  logic [QUEUE_ENTRY_WIDTH-1:0] head_entry;
  logic [QUEUE_ENTRY_WIDTH-1:0] next_entry;
  logic                         head_register_valid;
  logic [QUEUE_ENTRY_WIDTH-1:0] head_register;
  logic [INFO_WIDTH-1:0]        head_info;
  logic                         head_flag;
  logic                         head_present;
  logic                         head_needs_ring;
  logic [17:0]                  head_lines_full;
  logic                         head_lines_part;

  logic [31:0]                  ring_write_pointer;
  logic [31:0]                  ring_used;
  logic [32:0]                  ring_need;
  logic [32:0]                  ring_size;
  logic                         ring_fits;
  logic                         ring_accept;
  logic                         ring_discard;
  logic [3:0]                   ring_status;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_index;
  logic [POINTER_WIDTH:0]   count;
  logic                     stored;
  logic                     bypass;
  logic                     head_free;
  logic                     refill_from_storage;
  logic                     refill_from_verdict;
  logic                     push;
  logic                     head_load;
  logic                     head_clk;
  logic                     ring_pointer_load;
  logic                     ring_pointer_clk;

  // verdict register
  always_ff @(posedge clk) begin
    verdict_kind <= dlv_kind;
    verdict_key <= dlv_key;
    verdict_length <= dlv_length;
    verdict_msg_id <= dlv_msg_id;
    verdict_desc <= dlv_desc;
    verdict_status <= dlv_status;
    verdict_flush <= dlv_flush;
    if (reset) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= dlv_valid;
    end
  end

  // truncation
  // a message length has 24 bits, so a buffer length at or above 2^24 is clamped to 2^24 - 1
  assign is_matched = verdict_kind == VERDICT_MATCHED;
  assign is_unexpected = verdict_kind == VERDICT_UNEXPECTED;
  assign buffer_length = (|verdict_desc[DESC_LENGTH_LSB+LENGTH_WIDTH +: DESC_LENGTH_WIDTH-LENGTH_WIDTH])
                         ? {LENGTH_WIDTH{1'b1}}
                         : verdict_desc[DESC_LENGTH_LSB +: LENGTH_WIDTH];
  assign truncate = verdict_length > buffer_length;
  assign delivered = truncate ? buffer_length : verdict_length;

  // entry packing
  always_comb begin
    verdict_info = {verdict_desc[DESC_COOKIE_LSB +: DESC_COOKIE_WIDTH], delivered, verdict_desc[DESC_ADDR_LSB +: DESC_ADDR_WIDTH]};
    verdict_flag = truncate;
    if (is_unexpected) begin
      verdict_info[KEY_WIDTH-1:0] = verdict_key;
      verdict_info[KEY_WIDTH] = verdict_flush;
      verdict_flag = verdict_length != '0;
    end else if (!is_matched) begin
      verdict_info[67:64] = verdict_status;
      verdict_info[SEQ_WIDTH-1:0] = verdict_key[SEQ_WIDTH-1:0];
    end
  end

  assign verdict_entry = {verdict_kind, verdict_msg_id, verdict_length, verdict_flag, verdict_info};

  // head register in front of the storage; the verdict register passes straight to the head when both are empty
  assign stored = count != '0;
  assign bypass = ~head_register_valid;
  assign head_entry = bypass ? verdict_entry : head_register;
  assign head_present = head_register_valid | verdict_valid;

  assign head_free = ~head_register_valid | head_take;
  assign refill_from_storage = head_free & stored;
  assign refill_from_verdict = head_free & ~stored & verdict_valid & ~(bypass & head_take);
  assign push = verdict_valid & ~(bypass & head_take) & ~refill_from_verdict;

  // the pointers wrap before code 31, so that code reads entry 30 and the read is defined for every code
  assign read_index = (read_pointer > POINTER_WIDTH'(STORAGE_DEPTH - 1)) ? POINTER_WIDTH'(STORAGE_DEPTH - 1) : read_pointer;
  assign next_entry = stored ? entries[read_index] : verdict_entry;

  assign head_load = refill_from_storage | refill_from_verdict;

  tme_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_register <= next_entry;
  end

  // queue entries, one clock gate an entry
  for (genvar entry = 0; entry < STORAGE_DEPTH; entry++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = push & (write_pointer == POINTER_WIDTH'(entry));

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[entry] <= verdict_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_register_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      dlv_credit <= 1'b0;
    end else begin
      if (head_free) begin
        head_register_valid <= refill_from_storage | refill_from_verdict;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(STORAGE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (refill_from_storage) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(STORAGE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, refill_from_storage};
      dlv_credit <= head_take;
    end
  end

  // entry unpacking
  assign {head_kind, head_msg_id, head_length, head_flag, head_info} = head_entry;
  assign head_cookie = head_info[119:88];
  assign head_delivered = head_info[87:64];
  assign head_address = head_info[63:0];
  assign head_key = head_info[KEY_WIDTH-1:0];
  assign head_flush = head_info[KEY_WIDTH];
  assign head_sequence = head_info[SEQ_WIDTH-1:0];
  assign head_truncated = head_flag;
  assign head_needs_ring = (head_kind == VERDICT_UNEXPECTED) & head_flag;
  assign head_lines_full = head_length[LENGTH_WIDTH-1:6];
  assign head_lines_part = |head_length[5:0];

  // ring reservation at the head, in verdict order: a message fits when used + lines <= size,
  // checked as used + lines < 2^size_log2 or equal to it
  assign ring_used = ring_write_pointer - ring_read_pointer;
  assign ring_need = {1'b0, ring_used} + {15'b0, head_lines_full} + {32'b0, head_lines_part};
  assign ring_size = 33'd1 << ring_size_log2;
  assign ring_fits = ((ring_need & ~{1'b0, ring_mask}) == '0) | (ring_need == ring_size);
  assign ring_accept = head_needs_ring & ring_enable & ring_fits;
  assign ring_discard = head_needs_ring & ~ring_accept;
  assign ring_status = ring_discard ? (ring_enable ? UNX_RING_FULL : UNX_RING_DISABLED) : UNX_WRITTEN;

  // a verdict that needs ring lines waits while the ring copy differs from the configuration
  assign head_valid = head_present & ~(head_needs_ring & ring_change);
  assign head_ring_accept = ring_accept;
  assign head_ring_offset = ring_write_pointer & ring_mask;
  assign head_status = (head_kind == VERDICT_UNEXPECTED) ? ring_status : head_info[67:64];

  assign ring_pointer_load = reset | (head_take & ring_accept);

  tme_clock_gate u_ring_pointer_gate (
    .clk         (clk),
    .enable      (ring_pointer_load),
    .test_enable (scan_en),
    .gated_clk   (ring_pointer_clk)
  );

  always_ff @(posedge ring_pointer_clk) begin
    if (reset) begin
      ring_write_pointer <= '0;
    end else begin
      ring_write_pointer <= ring_write_pointer + {14'b0, head_lines_full} + {31'b0, head_lines_part};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_discard <= 1'b0;
    end else begin
      status_discard <= head_take & ring_discard;
    end
  end

endmodule
