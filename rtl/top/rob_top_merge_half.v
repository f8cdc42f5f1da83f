// Merge of four slice streams in one half of the strip.
module rob_top_merge_half #(
  parameter WIDTH         = 8,
  parameter DEPTH         = 8,
  parameter LONGEST_FIRST = 0
) (
  input  wire                         clk,
  input  wire                         rst_n,
  input  wire                         scan_en,
  input  wire [3:0]                   in_valid,
  input  wire [4*WIDTH-1:0]           in_data,
  output wire [3:0]                   credit,
  output reg                          out_valid,
  output reg  [WIDTH-1:0]             out_data,
  output reg  [1:0]                   out_index,  // slice within the half
  output reg  [$clog2(DEPTH+1)-1:0]   out_level,  // entries in the fullest buffer
  input  wire                         out_ready   // registered at the consumer
);

  localparam LEVEL_BITS = $clog2(DEPTH + 1);

  // SLICE BUFFERS
  wire [3:0]              head_valid;
  wire [4*WIDTH-1:0]      head_data;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [4*LEVEL_BITS-1:0] level;          // read only with LONGEST_FIRST
  /* verilator lint_on UNUSEDSIGNAL */
  wire [3:0]              pop;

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
        .credit    (credit[i]),
        .level     (level[i*LEVEL_BITS +: LEVEL_BITS])
      );
    end
  endgenerate

  // PICK
  // With LONGEST_FIRST the fullest buffer goes first, so that the backlog of
  // a busy slice spreads over the buffers of the others and does not hold
  // back its arrivals. Equal levels, and every buffer without LONGEST_FIRST,
  // are taken round robin from the slice after the last one served. Each
  // buffer is compared with the other three at once, to keep the pick
  // shallow.
  reg  [1:0]              last;
  wire [4*LEVEL_BITS-1:0] key;
  wire [3:0]              win;

  genvar c;
  genvar o;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_key
      if (LONGEST_FIRST) begin : g_level
        assign key[c*LEVEL_BITS +: LEVEL_BITS] = level[c*LEVEL_BITS +: LEVEL_BITS];
      end else begin : g_valid
        assign key[c*LEVEL_BITS +: LEVEL_BITS] = {{(LEVEL_BITS-1){1'b0}}, head_valid[c]};
      end
    end

    for (c = 0; c < 4; c = c + 1) begin : g_win
      localparam [1:0] SLICE = c;

      wire [LEVEL_BITS-1:0] own   = key[c*LEVEL_BITS +: LEVEL_BITS];
      wire [1:0]            place = SLICE - last - 2'd1;   // 0 for the first in round robin order
      wire [3:0]            beats;

      for (o = 0; o < 4; o = o + 1) begin : g_other
        localparam [1:0] OTHER = o;

        if (o == c) begin : g_self
          assign beats[o] = 1'b1;
        end else begin : g_compare
          wire [LEVEL_BITS-1:0] other       = key[o*LEVEL_BITS +: LEVEL_BITS];
          wire [1:0]            other_place = OTHER - last - 2'd1;

          assign beats[o] = own > other || (own == other && place < other_place);
        end
      end

      assign win[c] = head_valid[c] && beats == 4'b1111;
    end
  endgenerate

  wire       found = head_valid != 4'b0000;
  wire [1:0] pick  = {win[3] | win[2], win[3] | win[1]};

  // Highest level of the four, for the root
  wire [LEVEL_BITS-1:0] best = key[pick*LEVEL_BITS +: LEVEL_BITS];

  wire load  = !out_valid || out_ready;
  wire grant = load && found;

  assign pop = grant ? win : 4'b0000;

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

  always @(posedge clk) begin
    if (!rst_n)
      out_level <= {LEVEL_BITS{1'b0}};
    else
      out_level <= best;
  end

endmodule
