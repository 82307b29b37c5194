module tme_top_returns
  import tme_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // postings returned at admission
  input  logic                                  admit_return_valid,
  input  logic [DESC_COOKIE_WIDTH-1:0]          admit_return_cookie,
  input  logic [SEQ_WIDTH-1:0]                  admit_return_seq,

  // entries returned by the banks (units 0 to 3) and the wildcard unit (unit 4)
  input  logic [BANKS:0]                        source_valid,
  output logic [BANKS:0]                        source_ready,
  input  logic [BANKS:0][SET_WIDTH-1:0]         source_set,
  input  logic [BANKS:0][DESC_COOKIE_WIDTH-1:0] source_cookie,
  input  logic [BANKS:0][3:0]                   source_status,
  input  logic [BANKS:0][SEQ_WIDTH-1:0]         source_seq,

  // a unit return when it is queued, and when it is sent on
  output logic                                  unit_return_taken,
  output logic [3:0]                            unit_return_status,
  output logic                                  return_sent,
  output logic [2:0]                            return_sent_unit,
  output logic [SET_WIDTH-1:0]                  return_sent_set,
  output logic                                  returns_idle,

  // the completion that ends a flush
  input  logic                                  end_request,
  output logic                                  end_taken,

  // header verdicts
  input  logic                                  verdict_valid,
  input  logic                                  verdict_matched,
  input  logic                                  verdict_wild,
  input  logic [KEY_WIDTH-1:0]                  verdict_key,
  input  logic [LENGTH_WIDTH-1:0]               verdict_length,
  input  logic [MSG_ID_WIDTH-1:0]               verdict_msg_id,
  input  logic [DESC_WIDTH-1:0]                 verdict_desc,
  input  logic                                  verdict_flush,
  input  logic [DESC_WIDTH-1:0]                 wild_read_desc,

  // admission state
  input  logic [8:1]                            stage_valid,
  input  logic                                  hdr_open,
  input  logic                                  post_open,
  input  logic                                  post_open_next,
  input  logic                                  post_stage_valid,

  // verdict port register
  output logic                                  dlv_valid,
  output logic [1:0]                            dlv_kind,
  output logic [KEY_WIDTH-1:0]                  dlv_key,
  output logic [LENGTH_WIDTH-1:0]               dlv_length,
  output logic [MSG_ID_WIDTH-1:0]               dlv_msg_id,
  output logic [DESC_WIDTH-1:0]                 dlv_desc,
  output logic [3:0]                            dlv_status,
  output logic                                  dlv_flush,
  input  logic                                  dlv_credit,

  output logic                                  hdr_return_ok,
  output logic                                  post_return_ok
);

  localparam int SOURCES = BANKS + 1;
  localparam int FIFO_DEPTH = 4;
  localparam int CREDIT_WIDTH = $clog2(DLV_QUEUE_DEPTH + 1);

  // return queue
  logic [DESC_COOKIE_WIDTH-1:0] fifo_cookie [FIFO_DEPTH];
  logic [3:0]                   fifo_status [FIFO_DEPTH];
  logic [2:0]                   fifo_unit [FIFO_DEPTH];
  logic [SET_WIDTH-1:0]         fifo_set [FIFO_DEPTH];
  logic [SEQ_WIDTH-1:0]         fifo_seq [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]        fifo_load;
  logic [FIFO_DEPTH-1:0]        fifo_gated_clk;
  logic [2:0]                   fifo_count;
  logic [2:0]                   fifo_slot;
  logic                         push;
  logic [DESC_COOKIE_WIDTH-1:0] push_cookie;
  logic [3:0]                   push_status;
  logic [2:0]                   push_unit;
  logic [SEQ_WIDTH-1:0]         push_seq;
  logic                         pop;

  // unit returns
  logic [SOURCES-1:0]           grant;
  logic [2:0]                   pointer;
  logic [SOURCES-1:0]           request;
  logic [SOURCES-1:0]           pick;
  logic                         grant_allowed;
  logic [DESC_COOKIE_WIDTH-1:0] capture_cookie;
  logic [2:0]                   capture_unit;
  logic [SET_WIDTH-1:0]         capture_set;
  logic [SEQ_WIDTH-1:0]         capture_seq;
  logic                         capture_valid;
  logic                         capture_gated_clk;

  // verdict credits
  logic [CREDIT_WIDTH-1:0]      credit;
  logic                         credit_in;
  logic [3:0]                   bubbles;
  logic [3:0]                   claims;
  logic [1:0]                   verdict_copy;
  logic                         unit_waiting;

  // round-robin grant to one unit at a time
  assign grant_allowed = ~capture_valid & ~|grant & (claims + 4'd2 <= 4'(FIFO_DEPTH));
  assign request = source_valid;

  always_comb begin
    logic [SOURCES-1:0] ahead;
    logic [SOURCES-1:0] candidates;
    for (int s = 0; s < SOURCES; s++) begin
      ahead[s] = request[s] & (3'(s) >= pointer);
    end
    candidates = (|ahead) ? ahead : request;
    pick = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (candidates[s]) begin
        pick = '0;
        pick[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      pointer <= '0;
    end else begin
      grant <= grant_allowed ? pick : '0;
      if (grant_allowed && |pick) begin
        pointer <= (pointer == 3'(SOURCES - 1)) ? 3'd0 : pointer + 1'b1;
      end
    end
  end

  assign source_ready = grant;

  // capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (|(grant & source_valid)) begin
      capture_valid <= 1'b1;
    end else if (unit_return_taken) begin
      capture_valid <= 1'b0;
    end
  end

  // the capture fields load in every granted cycle, and only a return offered then makes them
  // valid
  tme_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (|grant),
    .test_enable (scan_en),
    .gated_clk   (capture_gated_clk)
  );

  always_ff @(posedge capture_gated_clk) begin
    capture_set <= '0;
    capture_cookie <= '0;
    capture_seq <= '0;
    unit_return_status <= '0;
    capture_unit <= '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        capture_set <= source_set[s];
        capture_cookie <= source_cookie[s];
        capture_seq <= source_seq[s];
        unit_return_status <= source_status[s];
        capture_unit <= 3'(s);
      end
    end
  end

  // a taken return waits for a cycle without a return at admission
  assign unit_return_taken = capture_valid & ~admit_return_valid;

  // the end of a flush is queued as a return of unit 7 with status 6 and zero fields, which frees
  // no place and is not counted; every unit's return is sent by then, and postings returned at
  // admission may still come every other cycle, so it takes any cycle without one
  assign end_taken = end_request & ~admit_return_valid & ~capture_valid & ~|grant & (fifo_count < 3'(FIFO_DEPTH));

  // return queue; unit 7 marks a posting returned at admission
  assign push = admit_return_valid | unit_return_taken | end_taken;
  assign push_cookie = admit_return_valid ? admit_return_cookie : (end_taken ? '0 : capture_cookie);
  assign push_status = admit_return_valid ? CPL_RETURN_OVERFLOW : (end_taken ? CPL_FLUSH_END : unit_return_status);
  assign push_unit = (admit_return_valid | end_taken) ? 3'd7 : capture_unit;
  assign push_seq = admit_return_valid ? admit_return_seq : (end_taken ? '0 : capture_seq);
  assign pop = (fifo_count != '0) & ~verdict_valid & (credit >= CREDIT_WIDTH'(3));

  // the queue shifts towards entry 0 on every pop, so its head is a register
  assign fifo_slot = pop ? fifo_count - 3'd1 : fifo_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  // each entry behind a gate of its own
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_fifo
    assign fifo_load[k] = (push & (fifo_slot == 3'(k))) | pop;

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_load[k]),
      .test_enable (scan_en),
      .gated_clk   (fifo_gated_clk[k])
    );

    logic [DESC_COOKIE_WIDTH-1:0] cookie;
    logic [3:0]                   status;
    logic [2:0]                   unit;
    logic [SET_WIDTH-1:0]         set;
    logic [SEQ_WIDTH-1:0]         seq;

    if (k < FIFO_DEPTH - 1) begin : g_shift
      always_ff @(posedge fifo_gated_clk[k]) begin
        if (push && fifo_slot == 3'(k)) begin
          cookie <= push_cookie;
          status <= push_status;
          unit <= push_unit;
          set <= capture_set;
          seq <= push_seq;
        end else begin
          cookie <= fifo_cookie[k+1];
          status <= fifo_status[k+1];
          unit <= fifo_unit[k+1];
          set <= fifo_set[k+1];
          seq <= fifo_seq[k+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge fifo_gated_clk[k]) begin
        cookie <= push_cookie;
        status <= push_status;
        unit <= push_unit;
        set <= capture_set;
        seq <= push_seq;
      end
    end

    assign fifo_cookie[k] = cookie;
    assign fifo_status[k] = status;
    assign fifo_unit[k] = unit;
    assign fifo_set[k] = set;
    assign fifo_seq[k] = seq;
  end

  // the set of a unit return is freed as it leaves
  assign return_sent = pop & (fifo_unit[0] != 3'd7);
  assign return_sent_unit = fifo_unit[0];
  assign return_sent_set = fifo_set[0];

  // nothing of a unit's return left between its port and the delivery partition
  assign returns_idle = ~capture_valid & ~|grant & (fifo_count == '0);

  // the port registers sit at the delivery partition's pins, far from the final select, so their
  // multiplexers take copies of the verdict valid register, formed here from the same stage bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_copy <= '0;
    end else begin
      verdict_copy <= {2{stage_valid[8]}};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) verdict_copy == {2{verdict_valid}});

  // verdict port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dlv_valid <= 1'b0;
    end else begin
      dlv_valid <= verdict_valid | pop;
    end
  end

  // a return carries its posting's sequence number in the key field
  always_ff @(posedge clk) begin
    dlv_kind <= verdict_copy[0] ? (verdict_matched ? VERDICT_MATCHED : VERDICT_UNEXPECTED) : VERDICT_RETURNED;
    dlv_key <= verdict_copy[0] ? verdict_key : KEY_WIDTH'(fifo_seq[0]);
    dlv_flush <= verdict_copy[0] & ~verdict_matched & verdict_flush;
    dlv_length <= verdict_copy[0] ? verdict_length : '0;
    dlv_msg_id <= verdict_copy[0] ? verdict_msg_id : '0;
    dlv_status <= verdict_copy[0] ? 4'd0 : fifo_status[0];
    if (verdict_copy[1]) begin
      dlv_desc <= verdict_wild ? wild_read_desc : verdict_desc;
    end else begin
      dlv_desc <= {fifo_cookie[0], {(DESC_WIDTH - DESC_COOKIE_WIDTH){1'b0}}};
    end
  end

  // verdict credits; a header takes its credit at admission
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit <= CREDIT_WIDTH'(DLV_QUEUE_DEPTH);
    end else begin
      credit_in <= dlv_credit;
      credit <= credit + CREDIT_WIDTH'(credit_in) - CREDIT_WIDTH'(stage_valid[1]) - CREDIT_WIDTH'(pop);
    end
  end

  // a queued return needs a cycle without a header at the final select
  always_comb begin
    bubbles = 4'(!hdr_open);
    for (int s = 1; s <= 8; s++) begin
      bubbles = bubbles + 4'(!stage_valid[s]);
    end
  end

  assign hdr_return_ok = (credit >= CREDIT_WIDTH'(4)) & ({1'b0, fifo_count} <= bubbles);

  // room for every return that may still be queued; a unit's return that waits for a grant holds
  // postings back, since postings returned at admission every other cycle would otherwise keep
  // the claims too high for a grant and stall a flush
  assign claims = 4'(fifo_count) + 4'(end_request) + 4'(admit_return_valid) + 4'(post_stage_valid) + 4'(post_open) + 4'(post_open_next) + 4'(capture_valid) + 4'(|grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_waiting <= 1'b0;
    end else begin
      unit_waiting <= |source_valid & ~capture_valid & ~|grant;
    end
  end

  assign post_return_ok = (claims + 4'd1 <= 4'(FIFO_DEPTH)) & ~unit_waiting;

endmodule
