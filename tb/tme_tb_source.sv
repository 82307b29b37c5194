module tme_tb_source #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             ready
);

  tme_tb_pkg::tme_stream stream;

  initial begin
    valid = 1'b0;
    data = '0;
  end

  // valid holds with stable data until the transfer; gap is the least number of cycles between transfers
  always @(posedge clk) begin
    bit take;
    if (stream != null) begin
      take = valid && ready && !stream.flushed;
      if (take) begin
        void'(stream.words.pop_front());
        stream.accepted++;
        stream.since = 0;
      end else if (stream.since < 1000) begin
        stream.since++;
      end
      if (valid && !take && !stream.flushed) begin
        valid <= 1'b1;
      end else if (stream.words.size() > 0 && !stream.hold && stream.since + 1 >= stream.gap &&
                   (stream.idle_percent == 0 || tme_tb_pkg::random_range(0, 99) >= stream.idle_percent)) begin
        valid <= 1'b1;
        data <= WIDTH'(stream.words[0]);
      end else begin
        valid <= 1'b0;
      end
      stream.flushed = 1'b0;
      stream.presenting = valid;
    end
  end

endmodule
