module tme_bank_signature #(
  parameter int SIGNATURE_WIDTH = 4
) (
  input  logic [71:0]                key,
  output logic [SIGNATURE_WIDTH-1:0] signature
);

  // fold of the key
  always_comb begin
    signature = '0;
    for (int i = 0; i < 72; i++) begin
      signature[i % SIGNATURE_WIDTH] = signature[i % SIGNATURE_WIDTH] ^ key[i];
    end
  end

endmodule
