module tme_secded_tb;

  logic [119:0] data;
  logic [127:0] code;
  logic [127:0] received;
  logic [119:0] corrected;
  logic         single_error;
  logic         double_error;
  logic [7:0]   syndrome;
  int           errors;
  int           doubles;

  tme_secded_enc u_enc (
    .data (data),
    .code (code)
  );

  tme_secded_dec u_dec (
    .code         (received),
    .data         (corrected),
    .single_error (single_error),
    .double_error (double_error),
    .syndrome     (syndrome)
  );

  task automatic check(input string name, input logic want_single, input logic want_double, input logic want_data);
    #1;
    if (single_error !== want_single || double_error !== want_double) begin
      errors++;
      if (errors < 10) $display("BENCH FAIL %s: single %b double %b syndrome %h", name, single_error, double_error, syndrome);
    end
    if (want_data && corrected !== data) begin
      errors++;
      if (errors < 10) $display("BENCH FAIL %s: data %h corrected to %h", name, data, corrected);
    end
  endtask

  initial begin
    errors = 0;
    doubles = 0;
    for (int trial = 0; trial < 24; trial++) begin
      case (trial)
        0: data = '0;
        1: data = '1;
        default: data = {$urandom, $urandom, $urandom, $urandom} >> 8;
      endcase

      // clean word
      #1;
      received = code;
      check("clean", 1'b0, 1'b0, 1'b1);
      if (syndrome !== 8'd0) begin
        errors++;
        $display("BENCH FAIL clean syndrome %h", syndrome);
      end

      // every single-bit error
      for (int position = 0; position < 128; position++) begin
        received = code ^ (128'd1 << position);
        check("single", 1'b1, 1'b0, 1'b1);
      end

      // every double-bit error on the first words, random pairs on the rest
      if (trial < 3) begin
        for (int first = 0; first < 128; first++) begin
          for (int second = first + 1; second < 128; second++) begin
            received = code ^ (128'd1 << first) ^ (128'd1 << second);
            check("double", 1'b0, 1'b1, 1'b0);
            doubles++;
          end
        end
      end else begin
        for (int pair = 0; pair < 200; pair++) begin
          int first;
          int second;
          first = $urandom_range(127, 0);
          second = (first + 1 + $urandom_range(126, 0)) % 128;
          received = code ^ (128'd1 << first) ^ (128'd1 << second);
          check("double", 1'b0, 1'b1, 1'b0);
          doubles++;
        end
      end
    end
    $display("secded: %0d double-bit patterns, %0d errors", doubles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
