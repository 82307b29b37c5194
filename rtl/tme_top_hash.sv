module tme_top_hash
  import tme_pkg::*;
(
  input  logic [KEY_WIDTH-1:0] key,
  output logic [7:0]           crc
);

  // each crc bit takes at most 40 key bits, so a tree of 64 leaves and 6 levels holds it
  localparam int LEAVES = 64;
  localparam int INDEX_WIDTH = 7;

  typedef logic [7:0][LEAVES-1:0][INDEX_WIDTH-1:0] source_table_t;
  typedef logic [7:0][LEAVES-1:0]                  used_table_t;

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

  // the tapped key bits of each crc bit, packed into the low leaves
  function automatic source_table_t leaf_sources();
    source_table_t sources;
    int            count;
    sources = '0;
    for (int j = 0; j < 8; j++) begin
      count = 0;
      for (int source = 0; source < KEY_WIDTH; source++) begin
        if (TAPS[j][source]) begin
          sources[j][count] = INDEX_WIDTH'(source);
          count++;
        end
      end
    end
    return sources;
  endfunction

  function automatic used_table_t leaf_used();
    used_table_t used;
    int          count;
    used = '0;
    for (int j = 0; j < 8; j++) begin
      count = 0;
      for (int source = 0; source < KEY_WIDTH; source++) begin
        if (TAPS[j][source]) begin
          used[j][count] = 1'b1;
          count++;
        end
      end
    end
    return used;
  endfunction

  localparam source_table_t SOURCES = leaf_sources();
  localparam used_table_t USED = leaf_used();

  // one balanced xor tree per crc bit; each pass halves the leaves
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [LEAVES-1:0] level;
      for (int k = 0; k < LEAVES; k++) begin
        level[k] = USED[j][k] & key[SOURCES[j][k]];
      end
      for (int width = LEAVES / 2; width >= 1; width = width / 2) begin
        for (int i = 0; i < width; i++) begin
          level[i] = level[2*i] ^ level[2*i+1];
        end
      end
      crc[j] = level[0];
    end
  end

endmodule
