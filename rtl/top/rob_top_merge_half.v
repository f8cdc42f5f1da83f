// Fair merge of four slice streams in one half of the strip.
module rob_top_merge_half #(
  parameter WIDTH = 8,
  parameter DEPTH = 8
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire [3:0]         in_valid,
  input  wire [4*WIDTH-1:0] in_data,
  output wire [3:0]         credit,
  output reg                out_valid,
  output reg  [WIDTH-1:0]   out_data,
  output reg  [1:0]         out_index,  // slice within the half
  input  wire               out_ready   // registered at the consumer
);

  // SLICE BUFFERS
  wire [3:0]         head_valid;
  wire [4*WIDTH-1:0] head_data;
  wire [3:0]         pop;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_buffer
      rob_top_credit_fifo #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH)
      ) u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (in_valid[i]),
        .in_data   (in_data[i*WIDTH +: WIDTH]),
        .out_valid (head_valid[i]),
        .out_data  (head_data[i*WIDTH +: WIDTH]),
        .pop       (pop[i]),
        .credit    (credit[i])
      );
    end
  endgenerate

  // ROUND ROBIN
  reg [1:0] last;
  reg [1:0] pick;
  reg [1:0] candidate;
  reg       found;
  integer   step;

  always @(*) begin
    found     = 1'b0;
    pick      = 2'd0;
    candidate = 2'd0;
    for (step = 1; step <= 4; step = step + 1) begin
      candidate = last + step[1:0];
      if (!found && head_valid[candidate]) begin
        found = 1'b1;
        pick  = candidate;
      end
    end
  end

  wire load  = !out_valid || out_ready;
  wire grant = load && found;

  assign pop = grant ? (4'b0001 << pick) : 4'b0000;

  // OUTPUT REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      last      <= 2'd3;
    end else if (load) begin
      out_valid <= found;
      if (found) begin
        last <= pick;
      end
    end
  end

  always @(posedge clk) begin
    if (grant) begin
      out_data  <= head_data[pick*WIDTH +: WIDTH];
      out_index <= pick;
    end
  end

endmodule
