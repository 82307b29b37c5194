module tme_delivery_staging
  import tme_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  pay_valid,
  input  logic                  pay_last,
  input  logic [FLIT_WIDTH-1:0] pay_data,
  output logic                  pay_ready,
  input  logic                  cfg_valid,

  output logic                  head_valid,
  output logic                  head_last,
  output logic [FLIT_WIDTH-1:0] head_data,
  input  logic                  head_take
);

  localparam int SLOTS = 128;
  localparam int INDEX_WIDTH = $clog2(SLOTS);
  localparam int HALF_WIDTH = FLIT_WIDTH / 2;

  logic                   accept;
  logic                   input_valid;
  logic                   input_last;
  logic [FLIT_WIDTH-1:0]  input_data;

  logic                   buffer_valid;
  logic                   buffer_last;
  logic [FLIT_WIDTH-1:0]  buffer_data;

  logic [INDEX_WIDTH:0]   write_pointer;
  logic [INDEX_WIDTH:0]   read_pointer;
  logic [SLOTS-1:0]       last_bits;
  logic [INDEX_WIDTH:0]   held;
  logic [INDEX_WIDTH:0]   held_next;

  logic                   pending_valid;
  logic                   pending_last;
  logic [FLIT_WIDTH-1:0]  pending_data;
  logic                   both_pending;
  logic                   write_pair;
  logic                   read_pair;
  logic                   readable;
  logic                   room;
  logic                   read_issue;
  logic                   write_issue;

  logic                   inflight;
  logic                   inflight_pair;
  logic                   inflight_last;
  logic [FLIT_WIDTH-1:0]  incoming_data;

  logic                   head_valid_q;
  logic                   head_last_q;
  logic [FLIT_WIDTH-1:0]  head_data_q;
  logic                   second_valid;
  logic                   second_last;
  logic [FLIT_WIDTH-1:0]  second_data;
  logic [1:0]             prefetch_count;

  logic                   buffer_load;
  logic                   buffer_clk;
  logic                   head_load;
  logic                   head_clk;
  logic                   second_load;
  logic                   second_clk;

  logic [3:0]             sram_enable;
  logic [3:0]             sram_write;
  logic [5:0]             sram_address [4];
  logic [HALF_WIDTH-1:0]  sram_write_data [4];
  logic [HALF_WIDTH-1:0]  sram_read_data [4];

  // port register
  assign accept = pay_valid & pay_ready & cfg_valid;

  always_ff @(posedge clk) begin
    input_data <= pay_data;
    input_last <= pay_last;
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // write and read scheduling
  assign pending_valid = buffer_valid | input_valid;
  assign pending_last = buffer_valid ? buffer_last : input_last;
  assign pending_data = buffer_valid ? buffer_data : input_data;
  assign both_pending = buffer_valid & input_valid;
  assign write_pair = write_pointer[0];
  assign read_pair = read_pointer[0];
  assign readable = write_pointer != read_pointer;

  // the prefetch holds two flits; a read is issued only if its data finds a free slot
  assign prefetch_count = {1'b0, head_valid_q} + {1'b0, second_valid};
  assign room = (prefetch_count + {1'b0, inflight} - {1'b0, head_take}) <= 2'd1;

  // with two flits pending the older one must be written, so the read gives way on its pair
  assign read_issue = readable & room & ~(both_pending & (write_pair == read_pair));
  assign write_issue = pending_valid & ~(read_issue & (read_pair == write_pair));

  // one-flit buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else if (buffer_valid) begin
      buffer_valid <= ~write_issue | input_valid;
    end else begin
      buffer_valid <= input_valid & ~write_issue;
    end
  end

  assign buffer_load = input_valid & (buffer_valid ? write_issue : ~write_issue);

  tme_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_data <= input_data;
    buffer_last <= input_last;
  end

  // staging memories, pair p holds the flits with index bit 0 equal to p
  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      sram_enable[memory] = (read_issue & (read_pair == memory[1])) | (write_issue & (write_pair == memory[1]));
      sram_write[memory] = write_issue & (write_pair == memory[1]);
      sram_address[memory] = sram_write[memory] ? write_pointer[INDEX_WIDTH-1:1] : read_pointer[INDEX_WIDTH-1:1];
      sram_write_data[memory] = pending_data[memory[0]*HALF_WIDTH +: HALF_WIDTH];
    end
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_sram
    tme_sram_64x256 u_sram (
      .clk        (clk),
      .enable     (sram_enable[memory]),
      .write      (sram_write[memory]),
      .address    (sram_address[memory]),
      .write_data (sram_write_data[memory]),
      .read_data  (sram_read_data[memory])
    );
  end

  // pointers and last bits
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + {{INDEX_WIDTH{1'b0}}, write_issue};
      read_pointer <= read_pointer + {{INDEX_WIDTH{1'b0}}, read_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      last_bits[write_pointer[INDEX_WIDTH-1:0]] <= pending_last;
    end
  end

  // occupancy and registered ready
  assign held_next = held + {{INDEX_WIDTH{1'b0}}, input_valid} - {{INDEX_WIDTH{1'b0}}, read_issue};

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      pay_ready <= 1'b0;
    end else begin
      held <= held_next;
      pay_ready <= (held_next + {{INDEX_WIDTH{1'b0}}, pay_ready}) <= (INDEX_WIDTH+1)'(SLOTS - 1);
    end
  end

  // read data register
  always_ff @(posedge clk) begin
    if (reset) begin
      inflight <= 1'b0;
    end else begin
      inflight <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    inflight_pair <= read_pair;
    inflight_last <= last_bits[read_pointer[INDEX_WIDTH-1:0]];
  end

  assign incoming_data = inflight_pair ? {sram_read_data[3], sram_read_data[2]} : {sram_read_data[1], sram_read_data[0]};

  // prefetch, head and second slot
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      second_valid <= 1'b0;
    end else if (head_take) begin
      head_valid_q <= second_valid | inflight;
      second_valid <= second_valid & inflight;
    end else begin
      head_valid_q <= head_valid_q | inflight;
      second_valid <= second_valid | (head_valid_q & inflight);
    end
  end

  // a slot loads only where it holds a flit after the edge
  assign head_load = inflight ? (head_take | ~head_valid_q) : (head_take & second_valid);
  assign second_load = inflight & (head_take ? second_valid : (head_valid_q & ~second_valid));

  tme_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= (head_take & second_valid) ? second_data : incoming_data;
    head_last_q <= (head_take & second_valid) ? second_last : inflight_last;
  end

  tme_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= incoming_data;
    second_last <= inflight_last;
  end

  assign head_valid = head_valid_q;
  assign head_last = head_last_q;
  assign head_data = head_data_q;

endmodule
