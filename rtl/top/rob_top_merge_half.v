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
  // back its arrivals, but a buffer with an entry waiting is served at least
  // once in every four grants of the half. Each buffer counts the grants to
  // the others since it was last served or became non-empty (passed, 0 to 3).
  // When k waiting buffers have each been passed over 4 - k times or more,
  // they are the only candidates, which keeps every count at or below 3:
  // the earliest deadline goes first only when a later grant could no longer
  // serve every buffer in time. Equal levels among the candidates, and every
  // buffer without LONGEST_FIRST, are taken round robin from the slice after
  // the last one served (round robin alone serves a waiting buffer within
  // four grants). Each buffer is compared with the other three at once, to
  // keep the pick shallow.
  reg  [1:0]              last;
  wire [3:0]              candidate;
  wire [4*LEVEL_BITS-1:0] key;
  wire [3:0]              win;
  wire [3:0]              full_win;   // fullest buffer, for the root

  genvar c;
  genvar o;
  generate
    if (LONGEST_FIRST) begin : g_deadline
      reg  [7:0] passed;      // 2 bits a buffer
      wire [3:0] passed_3;    // passed over 3 times: due at this grant
      wire [3:0] passed_2;    // 2 or more
      wire [3:0] passed_1;    // 1 or more
      integer    b;

      for (c = 0; c < 4; c = c + 1) begin : g_passed
        wire [1:0] count = passed[2*c +: 2];

        assign passed_3[c] = head_valid[c] && count == 2'd3;
        assign passed_2[c] = head_valid[c] && count[1];
        assign passed_1[c] = head_valid[c] && count != 2'd0;
      end

      always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
          if (!rst_n || !head_valid[b] || pop[b])
            passed[2*b +: 2] <= 2'd0;
          else if (pop != 4'b0000)
            passed[2*b +: 2] <= passed[2*b +: 2] + 2'd1;
        end
      end

      wire [2:0] due_3 = passed_3[0] + passed_3[1] + passed_3[2] + passed_3[3];
      wire [2:0] due_2 = passed_2[0] + passed_2[1] + passed_2[2] + passed_2[3];
      wire [2:0] due_1 = passed_1[0] + passed_1[1] + passed_1[2] + passed_1[3];

      assign candidate = due_3 == 3'd1 ? passed_3 :
                         due_2 == 3'd2 ? passed_2 :
                         due_1 == 3'd3 ? passed_1 : head_valid;
    end else begin : g_any
      assign candidate = head_valid;
    end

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
      wire [3:0]            fuller;

      for (o = 0; o < 4; o = o + 1) begin : g_other
        localparam [1:0] OTHER = o;

        if (o == c) begin : g_self
          assign beats[o]  = 1'b1;
          assign fuller[o] = 1'b1;
        end else begin : g_compare
          wire [LEVEL_BITS-1:0] other       = key[o*LEVEL_BITS +: LEVEL_BITS];
          wire [1:0]            other_place = OTHER - last - 2'd1;
          wire                  ahead       = own > other || (own == other && place < other_place);

          assign beats[o]  = !candidate[o] || ahead;
          assign fuller[o] = ahead;
        end
      end

      assign win[c]      = candidate[c] && beats == 4'b1111;
      assign full_win[c] = fuller == 4'b1111;
    end
  endgenerate

  wire       found = head_valid != 4'b0000;
  wire [1:0] pick  = {win[3] | win[2], win[3] | win[1]};

  // Highest level of the four, for the root
  wire [1:0]            full_pick = {full_win[3] | full_win[2], full_win[3] | full_win[1]};
  wire [LEVEL_BITS-1:0] best      = key[full_pick*LEVEL_BITS +: LEVEL_BITS];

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
