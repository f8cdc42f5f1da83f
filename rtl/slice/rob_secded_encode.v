// SEC-DED (63,56) encoder for descriptor slots.
module rob_secded_encode (
  input  wire [55:0] data,
  output wire [6:0]  check
);

  // Hamming position of data bit j: the j-th position from 3 upwards that
  // is not a power of two. Check bit k sits at position 2^k.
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

  function [55:0] check_mask;
    input integer bit_number;
    integer index;
    integer position;
    begin
      check_mask = 56'd0;
      for (index = 0; index < 56; index = index + 1) begin
        position = data_position(index);
        check_mask[index] = ((position >> bit_number) & 1) != 0;
      end
    end
  endfunction

  // HAMMING CHECK BITS
  wire [5:0] hamming;

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_check
      localparam [55:0] MASK = check_mask(k);
      assign hamming[k] = ^(data & MASK);
    end
  endgenerate

  // OVERALL PARITY
  wire parity = ^{hamming, data};

  assign check = {parity, hamming};

endmodule
