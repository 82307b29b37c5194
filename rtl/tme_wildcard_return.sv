module tme_wildcard_return
  import tme_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // an entry found aged or with a double-bit error
  input  logic                         request_valid,
  input  logic [SET_WIDTH-1:0]         request_set,
  input  logic                         request_way,
  input  logic [3:0]                   request_status,
  output logic                         start,
  output logic                         busy,
  output logic [SET_WIDTH-1:0]         entry_set,
  output logic                         entry_way,

  // consumes that cancel the return
  input  logic                         consume_valid,
  input  logic [SET_WIDTH-1:0]         consume_set,
  input  logic                         consume_way,

  // cookie read from the upper descriptor half
  input  logic                         cookie_pending,
  output logic                         cookie_request,
  input  logic                         cookie_read,
  input  logic [DESC_COOKIE_WIDTH-1:0] cookie_data,

  output logic                         return_valid,
  input  logic                         return_ready,
  output logic [SET_WIDTH-1:0]         return_set,
  output logic [DESC_COOKIE_WIDTH-1:0] return_cookie,
  output logic [3:0]                   return_status
);

  // a lookup that saw the entry before its valid bit fell is consumed at most 8 cycles later
  localparam logic [3:0] WINDOW_CYCLES = 4'd10;

  typedef enum logic [2:0] {
    IDLE,
    WINDOW,
    COOKIE,
    CAPTURE,
    OFFER
  } state_t;

  state_t     state;
  logic [3:0] window_count;
  logic       consumed;
  logic       request_consumed;

  assign consumed = consume_valid && consume_set == entry_set && consume_way == entry_way;
  assign request_consumed = consume_valid && consume_set == request_set && consume_way == request_way;

  assign start = state == IDLE && request_valid && !request_consumed;
  assign busy = state != IDLE;
  assign cookie_request = state == COOKIE && !cookie_pending;

  assign return_valid = state == OFFER;
  assign return_set = entry_set;

  // entry and cookie registers, each group behind its own clock gate with the reset in its enable
  logic entry_load;
  logic entry_clk;
  logic cookie_load;
  logic cookie_clk;

  assign entry_load = start || !rst_n;
  assign cookie_load = state == CAPTURE || !rst_n;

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
    entry_set <= rst_n ? request_set : '0;
    entry_way <= rst_n && request_way;
    return_status <= rst_n ? request_status : '0;
  end

  always_ff @(posedge cookie_clk) begin
    return_cookie <= rst_n ? cookie_data : '0;
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      window_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WINDOW;
            window_count <= WINDOW_CYCLES;
          end
        end
        WINDOW: begin
          if (consumed) begin
            state <= IDLE;
          end else if (window_count == 4'd0) begin
            state <= COOKIE;
          end else begin
            window_count <= window_count - 4'd1;
          end
        end
        COOKIE: begin
          if (cookie_read) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= OFFER;
        end
        default: begin
          if (return_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
