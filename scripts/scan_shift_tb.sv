`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int PATTERN_BITS = 200;

  logic core_clock = 1'b0;
  logic apb_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  `SCAN_LEVEL dut (
    .clk(core_clock),
`ifdef SCAN_APB_CLOCK
    .pclk(apb_clock),
`endif
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one pseudo-random bit for each chain and shift cycle, so that chains crossed over are seen
  function automatic bit pattern(int chain, int cycle);
    logic [31:0] x;
    x = cycle * CHAINS + chain + 1;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x[0];
  endfunction

  int flops;
  int apb_chain = -1;
  int arrival [CHAINS];
  int matched [CHAINS];
  int mismatch [CHAINS];
  bit other_clock [CHAINS];
  int total;
  int failures;

  // shift from an unknown state at the shift mode's 10 ns on one clock alone: scan_out stays
  // unknown until the first bit has passed every flop, which measures the chain, and every bit
  // after it must be the pattern, inverted once for each flop, since the scan flops have only
  // an inverted output. A chain of the other clock gets no pattern and must stay unknown, so a
  // chain that mixes the clocks fails in both phases
  task automatic shift(bit apb_phase);
    bit done;
    logic seen;
    for (int cycle = 0; cycle < flops + PATTERN_BITS + 2 && !done; cycle++) begin
      #5;
      if (apb_phase) begin
        apb_clock = 1'b1;
      end else begin
        core_clock = 1'b1;
      end
      #5;
      apb_clock = 1'b0;
      core_clock = 1'b0;
      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == apb_chain) != apb_phase) begin
          if (!$isunknown(scan_out[chain]) && arrival[chain] < 0) begin
            $display("CHECK chain:%0d FAIL known before its own clock shifted it, so another clock or none drives it", chain);
            other_clock[chain] = 1'b1;
            arrival[chain] = 0;
            failures++;
          end
          continue;
        end
        seen = scan_out[chain];
        if (arrival[chain] < 0 && !$isunknown(seen)) begin
          arrival[chain] = cycle;
        end
        if (arrival[chain] >= 0 && matched[chain] < PATTERN_BITS) begin
          if (seen === (pattern(chain, cycle - arrival[chain]) ^ arrival[chain][0])) begin
            matched[chain]++;
          end else if (mismatch[chain] < 0) begin
            mismatch[chain] = cycle - arrival[chain];
          end
        end
        if (matched[chain] < PATTERN_BITS && mismatch[chain] < 0) begin
          done = 1'b0;
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end
    scan_in = 'x;
  endtask

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "CHECK summary FAIL no +flops=N given");
    end
    void'($value$plusargs("apb_chain=%d", apb_chain));
    for (int chain = 0; chain < CHAINS; chain++) begin
      arrival[chain] = -1;
      matched[chain] = 0;
      mismatch[chain] = -1;
    end
    failures = 0;
    shift(1'b0);
    if (apb_chain >= 0) begin
      shift(1'b1);
    end

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (other_clock[chain]) begin
        continue;
      end else if (arrival[chain] < 0) begin
        $display("CHECK chain:%0d FAIL no known bit at scan_out[%0d] after %0d shifts", chain, chain,
                 flops + PATTERN_BITS + 2);
        failures++;
      end else if (arrival[chain] == 0) begin
        $display("CHECK chain:%0d FAIL scan_out[%0d] is known before any shift, so no chain drives it", chain, chain);
        failures++;
      end else if (mismatch[chain] >= 0) begin
        $display("CHECK chain:%0d FAIL length %0d, bit %0d of the pattern arrived wrong", chain, arrival[chain],
                 mismatch[chain]);
        failures++;
      end else begin
        $display("CHECK chain:%0d PASS length %0d on %s, %0d pattern bits in order%s", chain, arrival[chain],
                 chain == apb_chain ? "pclk" : "clk", matched[chain], arrival[chain][0] ? ", inverted" : "");
      end
      total += arrival[chain] > 0 ? arrival[chain] : 0;
    end
    if (total != flops) begin
      $display("CHECK chain_cover FAIL %0d flops shifted through, the netlists have %0d scan flops", total, flops);
      failures++;
    end else begin
      $display("CHECK chain_cover PASS %0d flops shifted through, all scan flops of the netlists", total);
    end
    if (failures > 0) begin
      $fatal(1, "CHECK summary FAIL %0d failed", failures);
    end
    $display("CHECK summary PASS");
    $finish;
  end

endmodule
