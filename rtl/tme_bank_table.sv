module tme_bank_table #(
  parameter int WAYS = 8,
  parameter int SIGNATURE_WIDTH = 4
) (
  input  logic                                  clk,
  input  logic                                  reset,

  // lookup read
  input  logic [5:0]                            lookup_set,
  output logic [WAYS-1:0]                       lookup_valid,
  output logic [WAYS-1:0]                       lookup_held,
  output logic [WAYS-1:0][SIGNATURE_WIDTH-1:0]  lookup_signature,

  // age read for the oldest select
  input  logic [5:0]                            select_set,
  output logic [WAYS-1:0][WAYS-1:0]             select_older,

  // read-modify-write read
  input  logic [5:0]                            rmw_set,
  output logic [WAYS-1:0]                       rmw_valid,
  output logic [WAYS-1:0]                       rmw_held,

  // allocation
  input  logic                                  alloc_valid,
  input  logic [5:0]                            alloc_set,
  input  logic [SIGNATURE_WIDTH-1:0]            alloc_signature,
  output logic [2:0]                            alloc_way,

  // updates
  input  logic                                  commit_valid,
  input  logic [5:0]                            commit_set,
  input  logic [2:0]                            commit_way,
  input  logic                                  release_valid,
  input  logic [5:0]                            release_set,
  input  logic [2:0]                            release_way,
  input  logic                                  hold_valid,
  input  logic [5:0]                            hold_set,
  input  logic [2:0]                            hold_way,
  input  logic                                  invalidate_valid,
  input  logic [5:0]                            invalidate_set,
  input  logic [2:0]                            invalidate_way
);

  logic [63:0][WAYS-1:0]                      valid;
  logic [63:0][WAYS-1:0]                      held;
  logic [63:0][WAYS-1:0][SIGNATURE_WIDTH-1:0] signature;

  // one bit for each pair i < j: way i was allocated before way j
  localparam int PAIRS = WAYS * (WAYS - 1) / 2;

  function automatic int pair(input int i, input int j);
    return i * WAYS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [63:0][PAIRS-1:0]                     older;
  logic [PAIRS-1:0]                           select_pairs;

  logic [WAYS-1:0] alloc_free;

  // read ports
  assign lookup_valid = valid[lookup_set];
  assign lookup_held = held[lookup_set];
  assign lookup_signature = signature[lookup_set];
  assign rmw_valid = valid[rmw_set];
  assign rmw_held = held[rmw_set];

  assign select_pairs = older[select_set];

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      for (int j = 0; j < WAYS; j++) begin
        if (i < j) begin
          select_older[i][j] = select_pairs[pair(i, j)];
        end else if (i > j) begin
          select_older[i][j] = !select_pairs[pair(j, i)];
        end else begin
          select_older[i][j] = 1'b1;
        end
      end
    end
  end

  // lowest free way
  assign alloc_free = ~valid[alloc_set];

  always_comb begin
    alloc_way = 3'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (alloc_free[w]) begin
        alloc_way = 3'(w);
      end
    end
  end

  // valid and held
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      held <= '0;
    end else begin
      if (commit_valid) begin
        valid[commit_set][commit_way] <= 1'b0;
        held[commit_set][commit_way] <= 1'b0;
      end
      if (release_valid) begin
        held[release_set][release_way] <= 1'b0;
      end
      if (invalidate_valid) begin
        valid[invalidate_set][invalidate_way] <= 1'b0;
      end
      if (hold_valid) begin
        held[hold_set][hold_way] <= 1'b1;
      end
      if (alloc_valid) begin
        valid[alloc_set][alloc_way] <= 1'b1;
        held[alloc_set][alloc_way] <= 1'b0;
      end
    end
  end

  // signature and age order of a new entry
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      signature[alloc_set][alloc_way] <= alloc_signature;
      for (int i = 0; i < WAYS; i++) begin
        for (int j = i + 1; j < WAYS; j++) begin
          if (j == int'(alloc_way)) begin
            older[alloc_set][pair(i, j)] <= 1'b1;
          end else if (i == int'(alloc_way)) begin
            older[alloc_set][pair(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
