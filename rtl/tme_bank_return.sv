module tme_bank_return (
  input  logic                 clk,
  input  logic                 reset,

  // entry removed by the read-modify-write unit
  input  logic                 request_valid,
  input  logic [5:0]           request_set,
  input  logic [2:0]           request_way,
  input  logic [3:0]           request_status,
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
  output logic [3:0]           return_status
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    CAPTURE,
    OFFER
  } state_type;

  state_type  state;
  logic [2:0] way_q;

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
      return_set <= 6'd0;
      return_cookie <= 32'd0;
      return_status <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request_valid) begin
            return_set <= request_set;
            return_status <= request_status;
            way_q <= request_way;
            state <= READ;
          end
        end
        READ: begin
          if (|desc_read) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          return_cookie <= desc_read_data[way_q[2]][127:96];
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

endmodule
