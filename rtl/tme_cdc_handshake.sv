module tme_cdc_handshake #(
  parameter int WIDTH = 1
) (
  // source domain
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_taken,

  // destination domain
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  input  logic             destination_data_rst_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_update
);

  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] hold;
  logic             capture;

  // source half: hold a copy and raise the request
  assign source_taken = source_rst_n && !request && !acknowledge_synced;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_taken) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // held stable from the request until the acknowledge returns
  always_ff @(posedge source_clk) begin
    if (source_taken) begin
      hold <= source_data;
    end
  end

  tme_sync_bit u_acknowledge_sync (
    .clk      (source_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // destination half: capture once per request
  tme_sync_bit u_request_sync (
    .clk      (destination_clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign capture = request_synced && !acknowledge;

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
      destination_update <= 1'b0;
    end else begin
      destination_update <= capture;
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // the copy may outlive a reset of the source domain, so it has a reset of its own
  always_ff @(posedge destination_clk) begin
    if (!destination_data_rst_n) begin
      destination_data <= '0;
    end else if (capture && destination_rst_n) begin
      destination_data <= hold;
    end
  end

endmodule
