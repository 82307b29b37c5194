module tme_secded_enc (
  input  logic [119:0] data,
  output logic [127:0] code
);

  // hsiao columns: all weight-3, all weight-5, then the weight-7 patterns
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

  logic [7:0] check;

  // check bits
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = 1'b0;
      for (int bit_index = 0; bit_index < 120; bit_index++) begin
        if (COLUMNS[bit_index][row]) begin
          check[row] = check[row] ^ data[bit_index];
        end
      end
    end
  end

  assign code = {check, data};

endmodule
