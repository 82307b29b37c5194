module tme_wildcard_signature
  import tme_pkg::*;
(
  input  logic [KEY_WIDTH-1:0] key,
  output logic [7:0]           context_part,
  output logic [7:0]           tag_part
);

  logic [CONTEXT_WIDTH-1:0] context_value;
  logic [TAG_WIDTH-1:0]     tag_value;

  assign context_value = key[CONTEXT_LSB +: CONTEXT_WIDTH];
  assign tag_value = key[TAG_LSB +: TAG_WIDTH];

  // the stored signature is context_part ^ tag_part, or context_part alone for a tag wildcard
  assign context_part = context_value[15:8] ^ context_value[7:0];
  assign tag_part = tag_value[31:24] ^ tag_value[23:16] ^ tag_value[15:8] ^ tag_value[7:0];

endmodule
