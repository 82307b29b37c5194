`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_NS = 200;
  localparam int RUN_CYCLES = 1000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;

  wire pay_ready;
  wire hdr_ready;
  wire unx_valid;
  wire post_ready;
  wire cpl_valid;
  wire hwr_valid;
  wire hwr_last;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  wire [24:0] scan_out;
  wire [127:0] unx_data;
  wire [127:0] cpl_data;
  wire [511:0] hwr_data;
  wire [63:0] hwr_addr;
  wire [63:0] hwr_strb;
  wire [31:0] apb_prdata;

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  // idle sources, ready sinks, functional mode
  tme_top dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .pay_valid(1'b0),
    .pay_last(1'b0),
    .pay_data('0),
    .pay_ready(pay_ready),
    .hdr_valid(1'b0),
    .hdr_data('0),
    .hdr_ready(hdr_ready),
    .unx_valid(unx_valid),
    .unx_data(unx_data),
    .unx_ready(1'b1),
    .post_valid(1'b0),
    .post_data('0),
    .post_ready(post_ready),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(1'b1),
    .hwr_valid(hwr_valid),
    .hwr_last(hwr_last),
    .hwr_data(hwr_data),
    .hwr_addr(hwr_addr),
    .hwr_strb(hwr_strb),
    .hwr_ready(1'b1),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(apb_paddr),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  logic [34:0] controls;
  assign controls = {pay_ready, hdr_ready, unx_valid, post_ready, cpl_valid, hwr_valid, hwr_last,
                     apb_pready, apb_pslverr, apb_irq, scan_out};
  string names [35] = '{"pay_ready", "hdr_ready", "unx_valid", "post_ready", "cpl_valid", "hwr_valid", "hwr_last",
                        "apb_pready", "apb_pslverr", "apb_irq",
                        "scan_out[24]", "scan_out[23]", "scan_out[22]", "scan_out[21]", "scan_out[20]",
                        "scan_out[19]", "scan_out[18]", "scan_out[17]", "scan_out[16]", "scan_out[15]",
                        "scan_out[14]", "scan_out[13]", "scan_out[12]", "scan_out[11]", "scan_out[10]",
                        "scan_out[9]", "scan_out[8]", "scan_out[7]", "scan_out[6]", "scan_out[5]",
                        "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  int first_unknown [35];
  int unknown_cycles [35];
  int failures;
  int unknown_at_start;

  // every register starts unknown; both resets are held for their minimum length and released,
  // and each control output must then be known in every core cycle, through one apb read
  initial begin
    for (int index = 0; index < 35; index++) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end
    @(negedge clk);
    unknown_at_start = 0;
    for (int index = 0; index < 35; index++) begin
      unknown_at_start += $isunknown(controls[index]);
    end
    #(RESET_NS);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < 35; index++) begin
        if ($isunknown(controls[34 - index])) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end
      end
    end
    failures = 0;
    if (unknown_at_start == 0) begin
      $display("CHECK xcheck:start FAIL no control output was unknown in the first cycle, so the run did not start unknown");
      failures++;
    end else begin
      $display("CHECK xcheck:start PASS %0d control outputs unknown in the first cycle", unknown_at_start);
    end
    for (int index = 0; index < 35; index++) begin
      if (unknown_cycles[index] > 0) begin
        $display("CHECK xcheck:%s FAIL unknown in %0d of %0d core cycles after release, first in cycle %0d",
                 names[index], unknown_cycles[index], RUN_CYCLES, first_unknown[index]);
        failures++;
      end
    end
    if (failures > 0) begin
      $fatal(1, "CHECK xcheck FAIL %0d control outputs unknown after reset", failures);
    end
    $display("CHECK xcheck PASS 35 control outputs known in each of %0d core cycles after both resets", RUN_CYCLES);
    $finish;
  end

  // one read of the identification register, well after release
  initial begin
    #(RESET_NS + 150);
    @(negedge pclk);
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    while (!apb_pready) begin
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

endmodule
