module tme_delivery_aligner
  import tme_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic [FLIT_WIDTH-1:0]      flit_data,
  input  logic                       beat_valid,
  input  logic [5:0]                 beat_offset,
  input  logic [FLIT_BYTES-1:0]      beat_strobe,
  input  logic [57:0]                beat_line,
  input  logic                       beat_last,
  output logic                       beat_ready,

  output logic                       hwr_valid,
  output logic                       hwr_last,
  output logic [FLIT_WIDTH-1:0]      hwr_data,
  output logic [HOST_ADDR_WIDTH-1:0] hwr_addr,
  output logic [FLIT_BYTES-1:0]      hwr_strb,
  input  logic                       hwr_ready
);

  logic                  rotate_valid;
  logic [5:0]            rotate_offset;
  logic [FLIT_BYTES-1:0] rotate_strobe;
  logic [57:0]           rotate_line;
  logic                  rotate_last;
  logic [FLIT_WIDTH-1:0] rotated;
  logic [FLIT_WIDTH-1:0] carry;
  logic [FLIT_WIDTH-1:0] merged;
  logic                  push;

  logic                  skid_valid;
  logic                  skid_last;
  logic [FLIT_WIDTH-1:0] skid_data;
  logic [57:0]           skid_line;
  logic [FLIT_BYTES-1:0] skid_strobe;

  logic                  out_load;
  logic [57:0]           out_line;

  logic                  rotate_load;
  logic                  rotate_clk;
  logic                  carry_clk;

  // byte k of the flit goes to byte (k + offset) mod 64 of the line
  function automatic logic [FLIT_WIDTH-1:0] rotate_bytes(input logic [FLIT_WIDTH-1:0] data, input logic [5:0] offset);
    logic [FLIT_WIDTH-1:0] stage;
    stage = data;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (offset[bit_index]) begin
        stage = (stage << (8 << bit_index)) | (stage >> (FLIT_WIDTH - (8 << bit_index)));
      end
    end
    return stage;
  endfunction

  // the pipeline advances as a whole while the skid register is free
  assign beat_ready = ~skid_valid;
  assign push = beat_ready & rotate_valid;

  // rotate stage, loaded only with a beat
  assign rotate_load = beat_ready & beat_valid;

  tme_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (rotate_load),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotated <= rotate_bytes(flit_data, beat_offset);
    rotate_offset <= beat_offset;
    rotate_strobe <= beat_strobe;
    rotate_line <= beat_line;
    rotate_last <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_valid <= 1'b0;
    end else if (beat_ready) begin
      rotate_valid <= beat_valid;
    end
  end

  // merge with the carry of the previous flit
  tme_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= rotated;
  end

  always_comb begin
    for (int i = 0; i < FLIT_BYTES; i++) begin
      merged[8*i +: 8] = (i < int'(rotate_offset)) ? carry[8*i +: 8] : rotated[8*i +: 8];
    end
  end

  // output register with a skid register behind it, so that hwr_ready reaches only the output register
  assign out_load = ~hwr_valid | hwr_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // the skid and output registers load under hwr_ready, which arrives too late for a clock gate,
  // so they keep their enable multiplexers
  always_ff @(posedge clk) begin
    if (push & ~out_load) begin
      skid_data <= merged;
      skid_line <= rotate_line;
      skid_strobe <= rotate_strobe;
      skid_last <= rotate_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hwr_valid <= 1'b0;
      hwr_last <= 1'b0;
      hwr_strb <= '0;
    end else if (out_load) begin
      hwr_valid <= skid_valid | push;
      hwr_last <= skid_valid ? skid_last : push & rotate_last;
      hwr_strb <= skid_valid ? skid_strobe : rotate_strobe & {FLIT_BYTES{push}};
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      hwr_data <= skid_valid ? skid_data : merged;
      out_line <= skid_valid ? skid_line : rotate_line;
    end
  end

  assign hwr_addr = {out_line, 6'b0};

endmodule
