module tme_tb_source #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             ready
);

  tme_tb_pkg::tme_stream stream;
  bit armed;

  initial begin
    valid = 1'b0;
    data = '0;
    armed = 1'b0;
  end

  function automatic bit may_present();
    if (stream.words.size() == 0 || stream.hold || stream.since + 1 < stream.gap) begin
      return 1'b0;
    end
    return stream.idle_percent == 0 || tme_tb_pkg::random_range(0, 99) >= stream.idle_percent;
  endfunction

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
      armed = 1'b0;
      if (valid && !take && !stream.flushed) begin
        valid <= 1'b1;
      end else if (stream.at_falling_edge()) begin
        armed = may_present();
        valid <= 1'b0;
      end else if (may_present()) begin
        valid <= 1'b1;
        data <= WIDTH'(stream.present(stream.words[0]));
      end else begin
        valid <= 1'b0;
      end
      stream.flushed = 1'b0;
    end
  end

  // a word stamped with the engine's state is presented after the rising edge has been monitored and
  // only while ready is 1, so that it is taken at the next edge and nothing is accepted ahead of it;
  // the decision to present was made at the rising edge, as for other words
  always @(negedge clk) begin
    if (stream != null) begin
      if (armed && !valid && ready && stream.words.size() > 0 && stream.may_post(stream.words[0])) begin
        valid <= 1'b1;
        data <= WIDTH'(stream.present(stream.words[0]));
      end
      armed = 1'b0;
    end
  end

endmodule
