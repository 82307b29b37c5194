module tme_top_flush
  import tme_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // stream at admission
  input  logic                       hdr_stage_valid,
  input  logic                       post_store,
  input  logic [UNX_COUNT_WIDTH-1:0] post_unx_count,
  input  logic [KEY_WIDTH-1:0]       post_key,
  input  logic                       post_src_any,
  input  logic                       post_tag_any,
  input  logic                       post_stage_valid,
  input  logic [BANKS-1:0]           bank_insert_valid,

  // headers in flight and their verdicts
  input  logic [8:1]                 stage_valid,
  input  logic                       hdr_open,
  input  logic                       verdict_valid,
  input  logic                       verdict_matched,
  input  logic [KEY_WIDTH-1:0]       verdict_key,
  input  logic [KEY_WIDTH-1:0]       final_key,
  input  logic                       fault_now,

  // banks (units 0 to 3) and the wildcard unit (unit 4)
  input  logic [BANKS:0]             unit_flush_request,
  input  logic [BANKS:0]             unit_flush_done,
  output logic [BANKS:0]             unit_flush_valid,
  input  logic                       returns_idle,

  // the completion that ends a flush
  output logic                       end_request,
  input  logic                       end_taken,

  output logic                       flush_cut,
  output logic                       flush_start,
  output logic                       flushing
);

  localparam int CHECK_DEPTH = 4;
  localparam int POSITION_WIDTH = 4;
  localparam int HISTORY = 16;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_WAIT,
    FLUSH_RUN,
    FLUSH_END,
    FLUSH_CLOSE
  } flush_state_t;

  // stream positions
  logic [POSITION_WIDTH-1:0]  header_position;
  logic [POSITION_WIDTH-1:0]  decided;
  logic [POSITION_WIDTH-1:0]  decided_next;
  logic [UNX_COUNT_WIDTH-1:0] unexpected_count;
  logic [UNX_COUNT_WIDTH-1:0] missed;
  logic [UNX_COUNT_WIDTH-1:0] missed_kept;
  logic [UNX_COUNT_WIDTH-1:0] missed_next;
  logic                       verdict_unexpected;

  // keys of the last unexpected verdicts, slot n mod 16 for the n-th one
  logic [KEY_WIDTH-1:0]       history_key [HISTORY];
  logic [HISTORY-1:0]         history_gated_clk;
  logic [HISTORY-1:0]         history_match;
  logic [HISTORY-1:0]         history_window;
  logic                       history_hit;
  logic                       verdict_key_match;
  logic                       final_key_match;
  logic                       hit_kept;
  logic                       hit_next;
  logic                       many_kept;
  logic                       many_next;

  // stored postings waiting for their check
  logic [CHECK_DEPTH-1:0]     check_valid;
  logic [POSITION_WIDTH-1:0]  check_position [CHECK_DEPTH];
  logic [UNX_COUNT_WIDTH-1:0] check_count [CHECK_DEPTH];
  logic [KEY_WIDTH-1:0]       check_key [CHECK_DEPTH];
  logic [1:0]                 check_any [CHECK_DEPTH];
  logic [CHECK_DEPTH-1:0]     check_load;
  logic [CHECK_DEPTH-1:0]     check_gated_clk;
  logic [2:0]                 check_used;
  logic [2:0]                 check_slot;
  logic                       stored_q;
  logic [POSITION_WIDTH-1:0]  stored_position;
  logic [UNX_COUNT_WIDTH-1:0] stored_count;
  logic [KEY_WIDTH-1:0]       stored_key;
  logic [1:0]                 stored_any;
  logic                       due;
  logic                       due_q;
  logic                       flush_kept_q;
  logic                       flush_next_q;
  logic                       mismatch;

  // flush sequence
  flush_state_t               state;
  logic [BANKS:0]             request_q;
  logic [BANKS:0]             done_q;
  logic [BANKS:0]             done_seen;
  logic                       request_any;
  logic                       quiet;

  // each stored posting takes the number of headers ahead of it in the stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_position <= '0;
      decided <= '0;
      unexpected_count <= '0;
    end else begin
      header_position <= header_position + POSITION_WIDTH'(hdr_stage_valid);
      decided <= decided_next;
      unexpected_count <= unexpected_count + UNX_COUNT_WIDTH'(verdict_unexpected);
    end
  end

  assign decided_next = decided + POSITION_WIDTH'(stage_valid[8]);
  assign verdict_unexpected = verdict_valid & ~verdict_matched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q <= 1'b0;
    end else begin
      stored_q <= post_store & ~flushing;
    end
  end

  always_ff @(posedge clk) begin
    stored_position <= header_position;
    stored_count <= post_unx_count;
    stored_key <= post_key;
    stored_any <= {post_tag_any, post_src_any};
  end

  // check queue; the head is entry 0 and the entries shift towards it as the head is checked
  assign check_used = 3'(check_valid[0]) + 3'(check_valid[1]) + 3'(check_valid[2]) + 3'(check_valid[3]);
  assign check_slot = due ? check_used - 3'd1 : check_used;

  always_ff @(posedge clk) begin
    if (!rst_n || flush_start || flushing) begin
      check_valid <= '0;
    end else begin
      for (int k = 0; k < CHECK_DEPTH; k++) begin
        if (stored_q && check_slot == 3'(k)) begin
          check_valid[k] <= 1'b1;
        end else if (due) begin
          check_valid[k] <= (k < CHECK_DEPTH - 1) ? check_valid[k+1] : 1'b0;
        end
      end
    end
  end

  for (genvar k = 0; k < CHECK_DEPTH; k++) begin : g_check
    assign check_load[k] = (stored_q & (check_slot == 3'(k))) | due;

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (check_load[k]),
      .test_enable (scan_en),
      .gated_clk   (check_gated_clk[k])
    );

    logic [POSITION_WIDTH-1:0]  position;
    logic [UNX_COUNT_WIDTH-1:0] count;
    logic [KEY_WIDTH-1:0]       key;
    logic [1:0]                 any;

    if (k < CHECK_DEPTH - 1) begin : g_shift
      always_ff @(posedge check_gated_clk[k]) begin
        if (stored_q && check_slot == 3'(k)) begin
          position <= stored_position;
          count <= stored_count;
          key <= stored_key;
          any <= stored_any;
        end else begin
          position <= check_position[k+1];
          count <= check_count[k+1];
          key <= check_key[k+1];
          any <= check_any[k+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge check_gated_clk[k]) begin
        position <= stored_position;
        count <= stored_count;
        key <= stored_key;
        any <= stored_any;
      end
    end

    assign check_position[k] = position;
    assign check_count[k] = count;
    assign check_key[k] = key;
    assign check_any[k] = any;
  end

  assert property (@(posedge clk) disable iff (!rst_n) stored_q |-> (check_used < 3'(CHECK_DEPTH)) || due);

  // keys of the unexpected verdicts, each slot behind a gate of its own
  for (genvar n = 0; n < HISTORY; n++) begin : g_history
    logic [KEY_WIDTH-1:0] key;

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (verdict_unexpected && unexpected_count[3:0] == 4'(n)),
      .test_enable (scan_en),
      .gated_clk   (history_gated_clk[n])
    );

    always_ff @(posedge history_gated_clk[n]) begin
      key <= verdict_key;
    end

    assign history_key[n] = key;
  end

  // the head is due once the final select has decided every header ahead of it
  assign due = check_valid[0] & (decided_next == check_position[0]);

  // the host missed the unexpected headers ahead of the posting that its count leaves out; they
  // are the newest ones, and the posting must match none of them. In the cycle where the head is
  // due, the history holds every unexpected verdict but those of the verdict register and of the
  // final select, which are the two newest. The difference against the history alone may come out
  // below zero by up to two, when the count already takes in those two, so the number missed is
  // formed for each outcome of the final select, modulo 2^16 as the count is. Both outcomes are
  // formed here, for the verdict register to pick one in the next cycle, ahead of the first
  // header behind the posting
  function automatic logic key_match(input logic [KEY_WIDTH-1:0] posting_key, input logic [1:0] any,
                                     input logic [KEY_WIDTH-1:0] header_key);
    return posting_key[CONTEXT_LSB +: CONTEXT_WIDTH] == header_key[CONTEXT_LSB +: CONTEXT_WIDTH]
      && (any[0] || posting_key[SOURCE_LSB +: SOURCE_WIDTH] == header_key[SOURCE_LSB +: SOURCE_WIDTH])
      && (any[1] || posting_key[TAG_LSB +: TAG_WIDTH] == header_key[TAG_LSB +: TAG_WIDTH]);
  endfunction

  assign missed = unexpected_count - check_count[0];
  assign missed_kept = missed + UNX_COUNT_WIDTH'(verdict_unexpected);
  assign missed_next = missed_kept + UNX_COUNT_WIDTH'(1);

  always_comb begin
    for (int n = 0; n < HISTORY; n++) begin
      logic [3:0] age;
      age = unexpected_count[3:0] - 4'd1 - 4'(n);
      history_match[n] = key_match(check_key[0], check_any[0], history_key[n]);
      history_window[n] = (missed <= UNX_COUNT_WIDTH'(HISTORY)) && (UNX_COUNT_WIDTH'(age) < missed);
    end
  end

  assign history_hit = |(history_match & history_window);
  assign verdict_key_match = verdict_unexpected & key_match(check_key[0], check_any[0], verdict_key);
  assign final_key_match = key_match(check_key[0], check_any[0], final_key);
  assign hit_kept = history_hit | (verdict_key_match & (missed_kept != '0));
  assign hit_next = history_hit | (verdict_key_match & (missed_next > UNX_COUNT_WIDTH'(1))) | (final_key_match & (missed_next != '0));
  assign many_kept = missed_kept > UNX_COUNT_WIDTH'(HISTORY);
  assign many_next = missed_next > UNX_COUNT_WIDTH'(HISTORY);

  assert property (@(posedge clk) disable iff (!rst_n) check_valid[0] |-> decided != check_position[0] + POSITION_WIDTH'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_q <= 1'b0;
    end else begin
      due_q <= due;
    end
  end

  always_ff @(posedge clk) begin
    flush_kept_q <= many_kept | hit_kept;
    flush_next_q <= many_next | hit_next;
  end

  assign mismatch = due_q & ~flushing & (verdict_unexpected ? flush_next_q : flush_kept_q);

  // flush requests of the units, port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
      done_q <= '0;
    end else begin
      request_q <= unit_flush_request;
      done_q <= unit_flush_done;
    end
  end

  assign request_any = |request_q;

  // the flush point: the header at the final select in this cycle, and every one behind it, is
  // decided as unexpected; a lookup fault adds its own header in the final select
  assign flush_cut = flushing | mismatch | request_any;
  assign flush_start = (state == FLUSH_IDLE) & (mismatch | request_any | fault_now);

  // no header in flight and every posting sent for storage presented to its table
  assign quiet = ~|stage_valid & ~hdr_open & ~post_stage_valid & ~|bank_insert_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FLUSH_IDLE;
      unit_flush_valid <= '0;
      done_seen <= '0;
    end else begin
      unit_flush_valid <= '0;
      case (state)
        FLUSH_IDLE: begin
          done_seen <= '0;
          if (flush_start) begin
            state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (quiet) begin
            unit_flush_valid <= '1;
            state <= FLUSH_RUN;
          end
        end
        FLUSH_RUN: begin
          done_seen <= done_seen | done_q;
          if (&done_seen && returns_idle) begin
            state <= FLUSH_END;
          end
        end
        FLUSH_END: begin
          if (end_taken) begin
            state <= FLUSH_CLOSE;
          end
        end
        default: begin
          if (returns_idle) begin
            state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // the status 6 completion follows every return of the flush, and the flush ends once it is sent
  assign end_request = state == FLUSH_END;
  assign flushing = state != FLUSH_IDLE;

endmodule
