module tme_bank_syndrome_decode (
  input  logic [7:0]  syndrome,
  output logic        key_intact,
  output logic [45:0] seq_flip
);

  // hsiao columns of the data bits, in the order of the encoder
  function automatic logic [119:0][7:0] columns();
    logic [119:0][7:0] result;
    logic [7:0] pattern;
    int count;
    int ones;
    count = 0;
    for (int weight = 3; weight <= 7; weight = weight + 2) begin
      for (int value = 0; value < 256; value++) begin
        pattern = value[7:0];
        ones = 0;
        for (int row = 0; row < 8; row++) begin
          ones = ones + int'(pattern[row]);
        end
        if (ones == weight) begin
          result[count] = pattern;
          count = count + 1;
        end
      end
    end
    return result;
  endfunction

  localparam logic [119:0][7:0] COLUMNS = columns();

  // syndromes that leave the key as read: none, or one error outside key bits 71:0
  function automatic logic [255:0] intact_table();
    logic [255:0] result;
    logic [7:0] pattern;
    result = '0;
    for (int value = 0; value < 256; value++) begin
      pattern = value[7:0];
      result[value] = ^pattern || pattern == 8'd0;
    end
    for (int j = 0; j < 72; j++) begin
      result[COLUMNS[j]] = 1'b0;
    end
    return result;
  endfunction

  localparam logic [255:0] INTACT = intact_table();

  assign key_intact = INTACT[syndrome];

  // sequence number bits 117:72
  always_comb begin
    for (int b = 0; b < 46; b++) begin
      seq_flip[b] = syndrome == COLUMNS[72 + b];
    end
  end

endmodule
