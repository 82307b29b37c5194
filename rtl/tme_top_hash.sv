module tme_top_hash
  import tme_pkg::*;
(
  input  logic [KEY_WIDTH-1:0] key,
  output logic [7:0]           crc
);

  // key bits that feed each crc bit, for crc-8 with polynomial 0x07 taking key bit 71 first
  function automatic logic [7:0][KEY_WIDTH-1:0] crc_taps();
    logic [7:0][KEY_WIDTH-1:0] taps;
    logic [7:0]                state;
    logic                      feedback;
    for (int source = 0; source < KEY_WIDTH; source++) begin
      state = '0;
      for (int i = KEY_WIDTH - 1; i >= 0; i--) begin
        feedback = state[7] ^ (i == source);
        state = {state[6:0], 1'b0} ^ {5'b0, feedback, feedback, feedback};
      end
      for (int j = 0; j < 8; j++) begin
        taps[j][source] = state[j];
      end
    end
    return taps;
  endfunction

  localparam logic [7:0][KEY_WIDTH-1:0] TAPS = crc_taps();

  // one balanced xor tree per crc bit
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      crc[j] = ^(key & TAPS[j]);
    end
  end

endmodule
