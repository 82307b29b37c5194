module tme_bank_return (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // entry returned by the flush walk
  input  logic                 request_valid,
  input  logic [5:0]           request_set,
  input  logic [2:0]           request_way,
  input  logic [3:0]           request_status,
  input  logic [45:0]          request_seq,
  output logic                 busy,

  // cookie read from the descriptor sram in a cycle that no lookup reserves
  input  logic [1:0]           desc_reserved,
  output logic [1:0]           desc_read,
  output logic [7:0]           desc_address,
  input  logic [1:0][127:0]    desc_read_data,

  // port registers
  output logic                 return_valid,
  input  logic                 return_ready,
  output logic [5:0]           return_set,
  output logic [31:0]          return_cookie,
  output logic [3:0]           return_status,
  output logic [45:0]          return_seq
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    CAPTURE,
    OFFER
  } state_type;

  state_type  state;
  logic [2:0] way_q;
  logic       entry_load;
  logic       entry_clk;
  logic       cookie_load;
  logic       cookie_clk;

  assign busy = state != IDLE;
  assign desc_address = {return_set, way_q[1:0]};

  always_comb begin
    desc_read = 2'b00;
    if (state == READ && !desc_reserved[way_q[2]]) begin
      desc_read[way_q[2]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      return_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_valid) begin
            state <= READ;
          end
        end
        READ: begin
          if (|desc_read) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          return_valid <= 1'b1;
          state <= OFFER;
        end
        OFFER: begin
          // the ready input only gates this flop
          if (return_ready) begin
            return_valid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // entry and cookie registers, each behind a clock gate that reset also opens
  assign entry_load = reset || (state == IDLE && request_valid);
  assign cookie_load = reset || state == CAPTURE;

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
    way_q <= request_way;
    return_set <= reset ? 6'd0 : request_set;
    return_status <= reset ? 4'd0 : request_status;
    return_seq <= reset ? 46'd0 : request_seq;
  end

  always_ff @(posedge cookie_clk) begin
    return_cookie <= reset ? 32'd0 : desc_read_data[way_q[2]][127:96];
  end

endmodule
