module tme_tb_sink (
  input  logic clk,
  output logic ready
);

  tme_tb_pkg::tme_sink_control control;

  initial begin
    ready = 1'b1;
  end

  always @(posedge clk) begin
    if (control == null || control.ready_percent >= 100) begin
      ready <= 1'b1;
    end else if (control.ready_percent == 0) begin
      ready <= 1'b0;
    end else begin
      ready <= tme_tb_pkg::random_range(0, 99) < control.ready_percent;
    end
  end

endmodule
