// Lowest set bit of a request vector, as one-hot and as index.
module rob_slice_lowest #(
  parameter WIDTH      = 64,
  parameter INDEX_BITS = $clog2(WIDTH)
) (
  input  wire [WIDTH-1:0]      request,
  output wire                  found,
  output wire [WIDTH-1:0]      onehot,
  output reg  [INDEX_BITS-1:0] index
);

  // PREFIX OR
  // below[i] is set when any request under bit i is set. The prefix is built
  // in log2(WIDTH) levels so that the select stays shallow at 64 segments.
  reg [WIDTH-1:0] below;
  reg [WIDTH-1:0] level;
  integer step;
  integer i;

  always @(*) begin
    level = request;
    for (step = 1; step < WIDTH; step = step * 2)
      level = level | (level << step);
    below = level << 1;
  end

  assign found  = level[WIDTH-1];
  assign onehot = request & ~below;

  always @(*) begin
    index = {INDEX_BITS{1'b0}};
    for (i = 0; i < WIDTH; i = i + 1)
      index = index | ({INDEX_BITS{onehot[i]}} & i[INDEX_BITS-1:0]);
  end

endmodule
