module tme_bank_key_compare (
  input  logic [71:0] stored_key,
  input  logic [71:0] key,
  output logic        equal,
  output logic        one_difference,
  output logic [7:0]  difference_column
);

  // hsiao columns of the key bits, in the order of the encoder
  function automatic logic [71:0][7:0] columns();
    logic [71:0][7:0] result;
    logic [7:0] pattern;
    int count;
    int ones;
    count = 0;
    for (int weight = 3; weight <= 5; weight = weight + 2) begin
      for (int value = 0; value < 256; value++) begin
        pattern = value[7:0];
        ones = 0;
        for (int row = 0; row < 8; row++) begin
          ones = ones + int'(pattern[row]);
        end
        if (ones == weight && count < 72) begin
          result[count] = pattern;
          count = count + 1;
        end
      end
    end
    return result;
  endfunction

  localparam logic [71:0][7:0] COLUMNS = columns();

  logic [71:0] difference;
  logic [8:0]  byte_any;
  logic [8:0]  byte_many;

  // the stored key is compared as read; the syndrome is applied to the result later
  assign difference = stored_key ^ key;
  assign equal = difference == 72'd0;

  always_comb begin
    difference_column = 8'd0;
    for (int j = 0; j < 72; j++) begin
      if (difference[j]) begin
        difference_column = difference_column | COLUMNS[j];
      end
    end
  end

  // exactly one bit differs: at most one bit in each byte and one byte with any
  always_comb begin
    for (int g = 0; g < 9; g++) begin
      logic [7:0] part;
      part = difference[8 * g +: 8];
      byte_any[g] = part != 8'd0;
      byte_many[g] = (part & (part - 8'd1)) != 8'd0;
    end
    one_difference = (byte_any != 9'd0) && (byte_many == 9'd0) && ((byte_any & (byte_any - 9'd1)) == 9'd0);
  end

endmodule
