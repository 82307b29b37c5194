module tme_top_status
  import tme_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // events
  input  logic                   header_accepted,
  input  logic                   posting_accepted,
  input  logic                   verdict_valid,
  input  logic                   verdict_matched,
  input  logic [BANKS-1:0]       bank_ecc_corrected,
  input  logic                   wild_ecc_corrected,
  input  logic                   unit_return_taken,
  input  logic [3:0]             unit_return_status,

  // delivery status, port registers here
  input  logic [31:0]            delivery_ring_wrptr,
  input  logic                   delivery_discard,
  input  logic                   delivery_length_error,
  input  logic                   cfg_ring_enable,
  input  logic                   cfg_valid,

  // error injection from the register file, held back during a flush
  input  logic                   flushing,
  input  logic                   inject_valid,
  input  logic [2:0]             inject_unit,
  input  logic [SET_WIDTH-1:0]   inject_set,
  input  logic [2:0]             inject_way,
  input  logic [ENTRY_WIDTH-1:0] inject_mask,
  output logic [BANKS-1:0]       bank_inject_valid,
  output logic [SET_WIDTH-1:0]   bank_inject_set,
  output logic [2:0]             bank_inject_way,
  output logic [ENTRY_WIDTH-1:0] bank_inject_mask,
  output logic                   wild_inject_valid,
  output logic [SET_WIDTH-1:0]   wild_inject_set,
  output logic                   wild_inject_way,
  output logic [ENTRY_WIDTH-1:0] wild_inject_mask,

  // to the register file
  output logic [31:0]            sts_ring_wrptr,
  output logic                   sts_ring_full,
  output logic [31:0]            cnt_headers,
  output logic [31:0]            cnt_matched,
  output logic [31:0]            cnt_unexpected,
  output logic [31:0]            cnt_postings,
  output logic [31:0]            cnt_ecc_corrected,
  output logic [31:0]            cnt_ecc_uncorrected,
  output logic [31:0]            cnt_discard,
  output logic [31:0]            cnt_length_error
);

  logic [BANKS-1:0] bank_corrected;
  logic             discard;
  logic [2:0]       ring_enabled;
  logic             length_error;
  logic [2:0]       corrected_events;
  logic             matched;
  logic             uncorrected;
  logic             unexpected;
  logic             inject_waiting;
  logic             inject_go;
  logic [7:0]       count_event;
  logic [7:0]       count_gated_clk;

  // status events registered first, the partitions' at their ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_corrected <= '0;
      uncorrected <= 1'b0;
      discard <= 1'b0;
      length_error <= 1'b0;
      sts_ring_wrptr <= '0;
    end else begin
      bank_corrected <= bank_ecc_corrected;
      uncorrected <= unit_return_taken & (unit_return_status == CPL_RETURN_ECC);
      discard <= delivery_discard;
      length_error <= delivery_length_error;
      sts_ring_wrptr <= delivery_ring_wrptr;
    end
  end

  // the ring state that the delivery partition judged the discard by: its configuration register,
  // its discard register and the port register here make three cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_enabled <= '0;
    end else begin
      ring_enabled <= {ring_enabled[1:0], cfg_ring_enable & cfg_valid};
    end
  end

  always_comb begin
    corrected_events = 3'(wild_ecc_corrected);
    for (int b = 0; b < BANKS; b++) begin
      corrected_events = corrected_events + 3'(bank_corrected[b]);
    end
  end

  assign matched = verdict_valid & verdict_matched;
  assign unexpected = verdict_valid & ~verdict_matched;

  // event counters, each behind a gate opened by its event or the reset
  assign count_event = {
    length_error, discard, uncorrected, corrected_events != 3'd0,
    posting_accepted, unexpected, matched, header_accepted
  };

  for (genvar k = 0; k < 8; k++) begin : g_count
    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_gated_clk[k])
    );
  end

  always_ff @(posedge count_gated_clk[0]) begin
    cnt_headers <= rst_n ? cnt_headers + 32'd1 : '0;
  end

  always_ff @(posedge count_gated_clk[1]) begin
    cnt_matched <= rst_n ? cnt_matched + 32'd1 : '0;
  end

  always_ff @(posedge count_gated_clk[2]) begin
    cnt_unexpected <= rst_n ? cnt_unexpected + 32'd1 : '0;
  end

  always_ff @(posedge count_gated_clk[3]) begin
    cnt_postings <= rst_n ? cnt_postings + 32'd1 : '0;
  end

  always_ff @(posedge count_gated_clk[4]) begin
    cnt_ecc_corrected <= rst_n ? cnt_ecc_corrected + 32'(corrected_events) : '0;
  end

  always_ff @(posedge count_gated_clk[5]) begin
    cnt_ecc_uncorrected <= rst_n ? cnt_ecc_uncorrected + 32'd1 : '0;
  end

  always_ff @(posedge count_gated_clk[6]) begin
    cnt_discard <= rst_n ? cnt_discard + 32'd1 : '0;
  end

  always_ff @(posedge count_gated_clk[7]) begin
    cnt_length_error <= rst_n ? cnt_length_error + 32'd1 : '0;
  end

  // a discard with the ring enabled means the ring was full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_ring_full <= 1'b0;
    end else begin
      sts_ring_full <= sts_ring_full | (discard & ring_enabled[2]);
    end
  end

  // an injection that arrives during a flush waits for its end, since no unit takes a request
  // between its flush request and its end
  assign inject_go = (inject_valid | inject_waiting) & ~flushing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_waiting <= 1'b0;
    end else begin
      inject_waiting <= (inject_valid | inject_waiting) & flushing;
    end
  end

  // injection to the banks, port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_inject_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_inject_valid[b] <= inject_go & (inject_unit == 3'(b));
      end
    end
  end

  // target and mask come straight from the register file's core-side registers, which hold
  // them from before the request pulse until the next request
  assign bank_inject_set = inject_set;
  assign bank_inject_way = inject_way;
  assign bank_inject_mask = inject_mask;

  assign wild_inject_valid = inject_go & (inject_unit == 3'd4);
  assign wild_inject_set = inject_set;
  assign wild_inject_way = inject_way[0];
  assign wild_inject_mask = inject_mask;

endmodule
