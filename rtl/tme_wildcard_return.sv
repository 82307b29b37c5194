module tme_wildcard_return
  import tme_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // flush request and state
  input  logic                         flush_valid,
  input  logic                         queue_empty,
  output logic                         flushing,
  output logic                         clear,
  output logic                         flush_done,

  // walk over every way of every set
  output logic [SET_WIDTH-1:0]         walk_set,
  output logic                         walk_way,
  input  logic                         walk_valid,
  output logic                         read_request,
  input  logic                         read_grant,

  // the walk's word at the check stage
  input  logic                         check_valid,
  input  logic                         check_double,
  input  logic                         check_aged,
  input  logic [SEQ_WIDTH-1:0]         check_seq,

  // cookie read from the upper descriptor half
  output logic                         cookie_request,
  input  logic                         cookie_read,
  input  logic [DESC_COOKIE_WIDTH-1:0] cookie_data,

  output logic                         return_valid,
  input  logic                         return_ready,
  output logic [SET_WIDTH-1:0]         return_set,
  output logic [DESC_COOKIE_WIDTH-1:0] return_cookie,
  output logic [3:0]                   return_status,
  output logic [SEQ_WIDTH-1:0]         return_seq
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    VISIT,
    READ,
    CHECK,
    COOKIE,
    OFFER,
    FINISH
  } state_t;

  state_t                 state;
  logic [SET_WIDTH:0]     position;
  logic                   last_position;
  logic                   cookie_taken;
  logic                   entry_load;
  logic                   entry_clk;
  logic                   cookie_load;
  logic                   cookie_clk;

  assign walk_set = position[SET_WIDTH:1];
  assign walk_way = position[0];
  assign last_position = &position;

  assign flushing = state != IDLE;
  assign clear = state == FINISH;
  assign read_request = state == READ;
  assign cookie_request = state == COOKIE && !cookie_taken;

  assign return_valid = state == OFFER;
  assign return_set = walk_set;

  // status and sequence number, and the cookie, each behind a clock gate with the reset in its
  // enable; the cookie arrives in the cycle after its read
  assign entry_load = (state == CHECK && check_valid) || !rst_n;
  assign cookie_load = (state == COOKIE && cookie_taken) || !rst_n;

  tme_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  tme_clock_gate u_cookie_gate (
    .clk         (clk),
    .enable      (cookie_load),
    .test_enable (scan_en),
    .gated_clk   (cookie_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      return_status <= '0;
      return_seq <= '0;
    end else if (check_double) begin
      return_status <= CPL_RETURN_ECC;
      return_seq <= '0;
    end else begin
      return_status <= check_aged ? CPL_RETURN_AGED : CPL_RETURN_OVERFLOW;
      return_seq <= check_seq;
    end
  end

  always_ff @(posedge cookie_clk) begin
    return_cookie <= rst_n ? cookie_data : '0;
  end

  // walk: pending inserts first, then every valid way in turn, then the valid bits are cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      position <= '0;
      cookie_taken <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= state == FINISH;
      case (state)
        IDLE: begin
          position <= '0;
          if (flush_valid) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (queue_empty) begin
            state <= VISIT;
          end
        end
        VISIT: begin
          if (walk_valid) begin
            state <= READ;
          end else if (last_position) begin
            state <= FINISH;
          end else begin
            position <= position + 1'b1;
          end
        end
        READ: begin
          if (read_grant) begin
            state <= CHECK;
          end
        end
        // a word changed after its read is taken as read, as if the change came after the walk
        CHECK: begin
          if (check_valid) begin
            state <= COOKIE;
          end
        end
        COOKIE: begin
          cookie_taken <= cookie_read;
          if (cookie_taken) begin
            state <= OFFER;
          end
        end
        OFFER: begin
          if (return_ready) begin
            if (last_position) begin
              state <= FINISH;
            end else begin
              state <= VISIT;
              position <= position + 1'b1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
