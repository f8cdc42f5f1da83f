// SEC-DED (63,56) decoder: corrects one bit and flags two.
module rob_secded_decode (
  input  wire [62:0] code,
  output wire [55:0] data,
  output wire        corrected,
  output wire        fatal
);

  function integer data_position;
    input integer index;
    integer position;
    integer count;
    begin
      data_position = 0;
      count = 0;
      for (position = 3; position < 64; position = position + 1) begin
        if ((position & (position - 1)) != 0) begin
          if (count == index)
            data_position = position;
          count = count + 1;
        end
      end
    end
  endfunction

  // SYNDROME
  wire [6:0] expected;

  rob_secded_encode u_check (
    .data  (code[55:0]),
    .check (expected)
  );

  wire [5:0] syndrome     = code[61:56] ^ expected[5:0];
  wire       parity_error = code[62] ^ expected[6] ^ (^syndrome);

  // CORRECTION
  // Data bits are flipped on the syndrome alone, without waiting for the
  // overall parity, to keep the path after the bank short. A double error
  // may flip a wrong bit, but it is flagged fatal anyway.
  genvar j;
  generate
    for (j = 0; j < 56; j = j + 1) begin : g_correct
      localparam integer POSITION = data_position(j);
      assign data[j] = code[j] ^ (syndrome == POSITION[5:0]);
    end
  endgenerate

  // ERROR FLAGS
  // Syndrome 63 names no position, so with odd parity it means three or more errors.
  assign corrected = parity_error && (syndrome != 6'd63);
  assign fatal     = parity_error ? (syndrome == 6'd63) : (syndrome != 6'd0);

endmodule
