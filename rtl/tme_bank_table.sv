module tme_bank_table #(
  parameter int WAYS = 8,
  parameter int SIGNATURE_WIDTH = 4
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // lookup read
  input  logic [5:0]                            lookup_set,
  input  logic [5:0]                            lookup_available_set,
  input  logic [SIGNATURE_WIDTH-1:0][5:0]       lookup_signature_sets,
  output logic [WAYS-1:0]                       lookup_available,
  output logic [WAYS-1:0]                       lookup_fresh,
  output logic [WAYS-1:0][SIGNATURE_WIDTH-1:0]  lookup_signature,

  // age read for the oldest select
  input  logic [5:0]                            select_set,
  output logic [WAYS*(WAYS-1)/2-1:0]            select_pairs,

  // read-modify-write read
  input  logic [5:0]                            rmw_set,
  input  logic [5:0]                            rmw_held_set,
  output logic [WAYS-1:0]                       rmw_valid,
  output logic [WAYS-1:0]                       rmw_held,

  // allocation
  input  logic                                  alloc_valid,
  input  logic [5:0]                            alloc_set,
  input  logic [5:0]                            alloc_state_set,
  input  logic [SIGNATURE_WIDTH-1:0]            alloc_signature,
  output logic [2:0]                            alloc_way,
  output logic [WAYS-1:0]                       alloc_last,

  // updates
  input  logic                                  commit_valid,
  input  logic [5:0]                            commit_set,
  input  logic [2:0]                            commit_way,
  input  logic                                  release_valid,
  input  logic [5:0]                            release_set,
  input  logic [2:0]                            release_way,
  input  logic                                  hold_valid,
  input  logic [5:0]                            hold_set,
  input  logic [WAYS-1:0]                       hold_ways,
  input  logic                                  flush_clear
);

  logic [63:0][WAYS-1:0]                      valid;
  logic [63:0][WAYS-1:0]                      held;
  logic [63:0][WAYS-1:0]                      available;
  logic [63:0][WAYS-1:0][SIGNATURE_WIDTH-1:0] signature;

  // one bit for each pair i < j: way i was allocated before way j
  localparam int PAIRS = WAYS * (WAYS - 1) / 2;

  function automatic int pair(input int i, input int j);
    return i * WAYS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [63:0][PAIRS-1:0]                     older;

  // an allocation is written one cycle late, with bypasses to the reads that need it
  logic [5:0]                                 order_set;
  logic [SIGNATURE_WIDTH-1:0]                 order_signature;
  logic [WAYS-1:0]                            order_ways;

  // copies of the allocation for the bypasses, apart from the write decoders' fan-out
  logic [5:0]                                 bypass_set;
  logic [WAYS-1:0]                            bypass_ways;
  logic [WAYS-1:0]                            alloc_ways;

  logic [WAYS-1:0]                            alloc_free;

  // read ports; an entry allocated in the last cycle is fresh: its tag is still queued, so
  // only the lookup's candidate list needs it
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      available[s] = valid[s] & ~held[s];
    end
  end

  assign lookup_available = available[lookup_available_set];
  assign lookup_fresh = (bypass_set == lookup_set) ? bypass_ways : '0;
  assign rmw_valid = valid[rmw_set];
  assign rmw_held = held[rmw_held_set];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int b = 0; b < SIGNATURE_WIDTH; b++) begin
        lookup_signature[w][b] = signature[lookup_signature_sets[b]][w][b];
      end
    end
  end

  always_comb begin
    select_pairs = older[select_set];
    if (bypass_set == select_set) begin
      for (int i = 0; i < WAYS; i++) begin
        for (int j = i + 1; j < WAYS; j++) begin
          if (bypass_ways[j]) begin
            select_pairs[pair(i, j)] = 1'b1;
          end else if (bypass_ways[i]) begin
            select_pairs[pair(i, j)] = 1'b0;
          end
        end
      end
    end
  end

  // lowest free way; a commit in the same cycle frees its way first
  always_comb begin
    alloc_free = ~valid[alloc_state_set];
    if (bypass_set == alloc_set) begin
      alloc_free = alloc_free & ~bypass_ways;
    end
    if (commit_valid && commit_set == alloc_set) begin
      alloc_free[commit_way] = 1'b1;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      alloc_ways[w] = alloc_free[w];
      for (int j = 0; j < w; j++) begin
        if (alloc_free[j]) begin
          alloc_ways[w] = 1'b0;
        end
      end
    end
    alloc_way = 3'd0;
    for (int w = 0; w < WAYS; w++) begin
      if (alloc_ways[w]) begin
        alloc_way = alloc_way | 3'(w);
      end
    end
  end

  assign alloc_last = bypass_ways;

  // valid and held; a new entry is never held, and a hold of an older entry comes last
  always_ff @(posedge clk) begin
    if (reset || flush_clear) begin
      valid <= '0;
      held <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        if (order_ways[w]) begin
          valid[order_set][w] <= 1'b1;
          held[order_set][w] <= 1'b0;
        end
      end
      if (commit_valid) begin
        valid[commit_set][commit_way] <= 1'b0;
        held[commit_set][commit_way] <= 1'b0;
      end
      if (release_valid) begin
        held[release_set][release_way] <= 1'b0;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (hold_valid && hold_ways[w]) begin
          held[hold_set][w] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_ways <= '0;
      bypass_ways <= '0;
    end else begin
      order_ways <= alloc_ways & {WAYS{alloc_valid}};
      bypass_ways <= alloc_ways & {WAYS{alloc_valid}};
    end
  end

  always_ff @(posedge clk) begin
    order_set <= alloc_set;
    order_signature <= alloc_signature;
    bypass_set <= alloc_set;
  end

  // signature and age order: the new entry is younger than every other way of its set. The row of
  // the allocated set is read and updated once, and each set's registers load it through their
  // own clock gate.
  logic [WAYS-1:0][SIGNATURE_WIDTH-1:0]       order_row_signature;
  logic [PAIRS-1:0]                           order_row_older;
  logic                                       order_any;

  assign order_any = |order_ways;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      order_row_signature[w] = order_ways[w] ? order_signature : signature[order_set][w];
    end
    order_row_older = older[order_set];
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        if (order_ways[i] || order_ways[j]) begin
          order_row_older[pair(i, j)] = order_ways[j];
        end
      end
    end
  end

  for (genvar s = 0; s < 64; s++) begin : g_order
    logic                                 gated_clk;
    logic [WAYS-1:0][SIGNATURE_WIDTH-1:0] signature_q;
    logic [PAIRS-1:0]                     older_q;

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (order_any && order_set == 6'(s)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      signature_q <= order_row_signature;
      older_q <= order_row_older;
    end

    assign signature[s] = signature_q;
    assign older[s] = older_q;
  end

endmodule
