module tme_delivery_notify
  import tme_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 record_valid,
  input  logic                 record_unexpected,
  input  logic                 record_write,
  input  logic [18:0]          record_lines,
  input  logic [124:0]         record_data,
  output logic                 record_ready,

  input  logic                 hwr_valid,
  input  logic                 hwr_last,
  input  logic                 hwr_ready,

  output logic                 cpl_valid,
  output logic [CPL_WIDTH-1:0] cpl_data,
  input  logic                 cpl_ready,

  output logic                 unx_valid,
  output logic [UNX_WIDTH-1:0] unx_data,
  input  logic                 unx_ready,

  output logic [31:0]          sts_ring_wrptr
);

  localparam int DEPTH = 4;
  localparam int RECORD_WIDTH = 2 + 19 + 125;

  logic [DEPTH-1:0][RECORD_WIDTH-1:0] entries;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic [3:0]             last_count;
  logic [3:0]             last_count_kept;

  logic                   head_unexpected;
  logic                   head_write;
  logic [18:0]            head_lines;
  logic [124:0]           head_data;
  logic                   last_accept;
  logic                   eligible;
  logic                   pop;
  logic                   cpl_push;
  logic                   unx_push;
  logic [83:0]            cpl_fields;
  logic [124:0]           unx_fields;
  logic                   cpl_spare_valid;
  logic [83:0]            cpl_spare_fields;
  logic                   unx_spare_valid;
  logic [124:0]           unx_spare_fields;

  logic                   pointer_load;
  logic                   pointer_clk;

  // record queue
  assign record_ready = count != 3'(DEPTH);

  // record entries, one clock gate an entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = record_valid & (write_pointer == 2'(entry));

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[entry] <= {record_unexpected, record_write, record_lines, record_data};
    end
  end

  assign {head_unexpected, head_write, head_lines, head_data} = entries[read_pointer];

  // a record with a host write waits until that message's last beat was accepted
  assign last_accept = hwr_valid & hwr_ready & hwr_last;
  assign eligible = (count != '0) & (~head_write | (last_count != '0));

  // the late ready selects between counts formed ahead of it
  assign last_count_kept = last_count - {3'b0, pop & head_write};

  // a record leaves only while both spare registers are empty, so that the ready inputs reach
  // only the output registers and no record is presented ahead of one held in a spare
  assign pop = eligible & ~cpl_spare_valid & ~unx_spare_valid;
  assign cpl_push = pop & ~head_unexpected;
  assign unx_push = pop & head_unexpected;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      last_count <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, record_valid};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count + {2'b0, record_valid} - {2'b0, pop};
      last_count <= last_accept ? last_count_kept + 4'd1 : last_count_kept;
    end
  end

  // published ring write pointer
  assign pointer_load = reset | (pop & head_unexpected);

  tme_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      sts_ring_wrptr <= '0;
    end else begin
      sts_ring_wrptr <= sts_ring_wrptr + {13'b0, head_lines};
    end
  end

  // output registers, each with a spare register that takes a record while the output stalls
  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_valid <= 1'b0;
      cpl_spare_valid <= 1'b0;
      unx_valid <= 1'b0;
      unx_spare_valid <= 1'b0;
    end else begin
      if (~cpl_valid | cpl_ready) begin
        cpl_valid <= cpl_spare_valid | cpl_push;
        cpl_spare_valid <= 1'b0;
      end else if (cpl_push) begin
        cpl_spare_valid <= 1'b1;
      end
      if (~unx_valid | unx_ready) begin
        unx_valid <= unx_spare_valid | unx_push;
        unx_spare_valid <= 1'b0;
      end else if (unx_push) begin
        unx_spare_valid <= 1'b1;
      end
    end
  end

  // the output and spare registers load under cpl_ready and unx_ready, which arrive too late for
  // a clock gate, so they keep their enable multiplexers
  always_ff @(posedge clk) begin
    if ((~cpl_valid | cpl_ready) & (cpl_spare_valid | cpl_push)) begin
      cpl_fields <= cpl_spare_valid ? cpl_spare_fields : head_data[83:0];
    end
    if (cpl_push & cpl_valid & ~cpl_ready) begin
      cpl_spare_fields <= head_data[83:0];
    end
    if ((~unx_valid | unx_ready) & (unx_spare_valid | unx_push)) begin
      unx_fields <= unx_spare_valid ? unx_spare_fields : head_data;
    end
    if (unx_push & unx_valid & ~unx_ready) begin
      unx_spare_fields <= head_data;
    end
  end

  assign cpl_data = {44'b0, cpl_fields};
  assign unx_data = {3'b0, unx_fields};

endmodule
