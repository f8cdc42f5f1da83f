// Flow context table, S2 and S3 registers and the same-flow bypass ahead of S4.
module rob_slice_context #(
  parameter SEGMENTS = 64,
  parameter SEG_BITS = $clog2(SEGMENTS)
) (
  input  wire                clk,
  input  wire                rst_n,
  output wire                sweep_done,

  input  wire                s1_valid,
  input  wire [1:0]          s1_kind,
  input  wire [8:0]          s1_flow,
  input  wire [23:0]         s1_psn,
  input  wire [19:0]         s1_handle,
  input  wire [11:0]         s1_length,
  input  wire [SEG_BITS-1:0] s1_segment,
  input  wire [2:0]          s1_reason,

  input  wire                r1_valid,
  input  wire [8:0]          r1_flow,
  input  wire [23:0]         r1_head,
  input  wire                r1_seg_valid,
  input  wire [SEG_BITS-1:0] r1_seg_ptr,
  input  wire                r1_init,
  input  wire                r1_restart,
  input  wire [15:0]         r1_bitmap,
  input  wire                r1_stuck,

  output wire [SEG_BITS-1:0] pool_read_segment,
  input  wire [15:0]         pool_read_bitmap,
  input  wire                pool_read_stuck,

  output reg                 s3_valid,
  output reg  [1:0]          s3_kind,
  output reg  [8:0]          s3_flow,
  output reg  [23:0]         s3_psn,
  output reg  [19:0]         s3_psn_high_next,
  output reg  [19:0]         s3_psn_high_prev,
  output reg  [19:0]         s3_handle,
  output reg  [11:0]         s3_length,
  output reg  [SEG_BITS-1:0] s3_segment,
  output reg  [2:0]          s3_reason,
  output reg  [23:0]         s3_head,
  output reg                 s3_seg_valid,
  output reg  [SEG_BITS-1:0] s3_seg_ptr,
  output reg                 s3_init,
  output reg                 s3_restart,
  output reg  [15:0]         s3_bitmap,
  output reg                 s3_stuck,
  output reg                 s3_match_prev
);

  // CONTEXT SWEEP
  reg       sweep_active;
  reg [6:0] sweep_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_index  <= 7'd0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 7'd1;
      if (sweep_index == 7'd127)
        sweep_active <= 1'b0;
    end
  end

  assign sweep_done = !sweep_active;

  // CONTEXT TABLE
  // Bank is the local flow[1:0] and word is flow[8:2]. The word written is
  // the S4 result register, so the macro samples it one edge after S4.
  wire [63:0] write_word;
  wire [63:0] read_word [0:3];

  assign write_word = sweep_active ? 64'd0 :
                      {{(37-SEG_BITS){1'b0}}, r1_seg_ptr, r1_restart, r1_init, r1_seg_valid, r1_head};

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : table_bank
      wire read_enable  = s1_valid && (s1_flow[1:0] == bank);
      wire write_enable = sweep_active || (r1_valid && (r1_flow[1:0] == bank));

      rob_regfile_128x64 u_regfile (
        .clk   (clk),
        .ren   (read_enable),
        .raddr (s1_flow[8:2]),
        .rdata (read_word[bank]),
        .wen   (write_enable),
        .waddr (sweep_active ? sweep_index : r1_flow[8:2]),
        .wdata (write_word)
      );
    end
  endgenerate

  // S2 REGISTER
  reg                s2_valid;
  reg [1:0]          s2_kind;
  reg [8:0]          s2_flow;
  reg [23:0]         s2_psn;
  reg [19:0]         s2_handle;
  reg [11:0]         s2_length;
  reg [SEG_BITS-1:0] s2_segment;
  reg [2:0]          s2_reason;

  always @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always @(posedge clk) begin
    if (s1_valid) begin
      s2_kind    <= s1_kind;
      s2_flow    <= s1_flow;
      s2_psn     <= s1_psn;
      s2_handle  <= s1_handle;
      s2_length  <= s1_length;
      s2_segment <= s1_segment;
      s2_reason  <= s1_reason;
    end
  end

  // WRITE PIPELINE
  // R2 holds the result of two S4 cycles ago, whose write the macro samples
  // on the same edge as the read of the item now in S2.
  reg                r2_valid;
  reg [8:0]          r2_flow;
  reg [23:0]         r2_head;
  reg                r2_seg_valid;
  reg [SEG_BITS-1:0] r2_seg_ptr;
  reg                r2_init;
  reg                r2_restart;
  reg [15:0]         r2_bitmap;
  reg                r2_stuck;

  always @(posedge clk) begin
    if (!rst_n)
      r2_valid <= 1'b0;
    else
      r2_valid <= r1_valid;
  end

  always @(posedge clk) begin
    if (r1_valid) begin
      r2_flow      <= r1_flow;
      r2_head      <= r1_head;
      r2_seg_valid <= r1_seg_valid;
      r2_seg_ptr   <= r1_seg_ptr;
      r2_init      <= r1_init;
      r2_restart   <= r1_restart;
      r2_bitmap    <= r1_bitmap;
      r2_stuck     <= r1_stuck;
    end
  end

  // BYPASS
  // The item in S2 read the table before the three S4 results ahead of it
  // were written. The newest of them is taken in S4 itself (match_prev), the
  // two older ones here from R1 and R2.
  wire [26+SEG_BITS:0] table_word = read_word[s2_flow[1:0]][26+SEG_BITS:0];

  wire [23:0]         table_head      = table_word[23:0];
  wire                table_seg_valid = table_word[24];
  wire                table_init      = table_word[25];
  wire                table_restart   = table_word[26];
  wire [SEG_BITS-1:0] table_seg_ptr   = table_word[27 +: SEG_BITS];

  assign pool_read_segment = table_seg_ptr;

  wire hit_r1 = r1_valid && (r1_flow == s2_flow);
  wire hit_r2 = r2_valid && (r2_flow == s2_flow);
  wire hit_s4 = s3_valid && (s3_flow == s2_flow);

  reg [23:0]         bypass_head;
  reg                bypass_seg_valid;
  reg [SEG_BITS-1:0] bypass_seg_ptr;
  reg                bypass_init;
  reg                bypass_restart;
  reg [15:0]         bypass_bitmap;
  reg                bypass_stuck;

  always @(*) begin
    if (hit_r1) begin
      bypass_head      = r1_head;
      bypass_seg_valid = r1_seg_valid;
      bypass_seg_ptr   = r1_seg_ptr;
      bypass_init      = r1_init;
      bypass_restart   = r1_restart;
      bypass_bitmap    = r1_bitmap;
      bypass_stuck     = r1_stuck;
    end else if (hit_r2) begin
      bypass_head      = r2_head;
      bypass_seg_valid = r2_seg_valid;
      bypass_seg_ptr   = r2_seg_ptr;
      bypass_init      = r2_init;
      bypass_restart   = r2_restart;
      bypass_bitmap    = r2_bitmap;
      bypass_stuck     = r2_stuck;
    end else begin
      bypass_head      = table_head;
      bypass_seg_valid = table_seg_valid;
      bypass_seg_ptr   = table_seg_ptr;
      bypass_init      = table_init;
      bypass_restart   = table_restart;
      bypass_bitmap    = table_seg_valid ? pool_read_bitmap : 16'd0;
      bypass_stuck     = table_seg_valid && pool_read_stuck;
    end
  end

  // S3 REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      s3_valid      <= 1'b0;
      s3_match_prev <= 1'b0;
    end else begin
      s3_valid      <= s2_valid;
      s3_match_prev <= s2_valid && hit_s4;
    end
  end

  always @(posedge clk) begin
    if (s2_valid) begin
      s3_kind      <= s2_kind;
      s3_flow      <= s2_flow;
      s3_psn       <= s2_psn;
      s3_psn_high_next <= s2_psn[23:4] + 20'd1;
      s3_psn_high_prev <= s2_psn[23:4] - 20'd1;
      s3_handle    <= s2_handle;
      s3_length    <= s2_length;
      s3_segment   <= s2_segment;
      s3_reason    <= s2_reason;
      s3_head      <= bypass_head;
      s3_seg_valid <= bypass_seg_valid;
      s3_seg_ptr   <= bypass_seg_ptr;
      s3_init      <= bypass_init;
      s3_restart   <= bypass_restart;
      s3_bitmap    <= bypass_bitmap;
      s3_stuck     <= bypass_stuck;
    end
  end

endmodule
