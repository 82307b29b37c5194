module tme_wildcard_match
  import tme_pkg::*;
(
  input  logic [ENTRY_DATA_WIDTH-1:0] entry,
  input  logic [KEY_WIDTH-1:0]        key,
  output logic                        match
);

  logic context_equal;
  logic source_equal;
  logic tag_equal;

  assign context_equal = entry[CONTEXT_LSB +: CONTEXT_WIDTH] == key[CONTEXT_LSB +: CONTEXT_WIDTH];
  assign source_equal = entry[SOURCE_LSB +: SOURCE_WIDTH] == key[SOURCE_LSB +: SOURCE_WIDTH];
  assign tag_equal = entry[TAG_LSB +: TAG_WIDTH] == key[TAG_LSB +: TAG_WIDTH];

  assign match = context_equal
               & (entry[WILDCARD_SRC_ANY] | source_equal)
               & (entry[WILDCARD_TAG_ANY] | tag_equal);

endmodule
