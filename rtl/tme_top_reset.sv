module tme_top_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  output logic core_rst_n,
  output logic apb_rst_n,
  output logic core_rst_n_apb,
  output logic apb_rst_n_core
);

  // each reset released in its own domain
  tme_sync_reset u_core_core (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  tme_sync_reset u_apb_apb (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  // and in the other domain
  tme_sync_reset u_core_apb (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n_apb)
  );

  tme_sync_reset u_apb_core (
    .clk         (clk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n_core)
  );

endmodule
