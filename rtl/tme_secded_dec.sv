module tme_secded_dec (
  input  logic [127:0] code,
  output logic [119:0] data,
  output logic         single_error,
  output logic         double_error,
  output logic [7:0]   syndrome
);

  // same column order as the encoder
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

  // syndrome
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      syndrome[row] = code[120 + row];
      for (int bit_index = 0; bit_index < 120; bit_index++) begin
        if (COLUMNS[bit_index][row]) begin
          syndrome[row] = syndrome[row] ^ code[bit_index];
        end
      end
    end
  end

  // every odd-weight syndrome names one bit, so odd weight is a single error
  assign single_error = ^syndrome;
  assign double_error = (syndrome != 8'd0) && !single_error;

  // correction
  always_comb begin
    for (int bit_index = 0; bit_index < 120; bit_index++) begin
      data[bit_index] = code[bit_index] ^ (syndrome == COLUMNS[bit_index]);
    end
  end

endmodule
