// Segment pool flops and the free list with its registered head.
module rob_slice_pool #(
  parameter SEGMENTS = 64,
  parameter SEG_BITS = $clog2(SEGMENTS)
) (
  input  wire                   clk,
  input  wire                   rst_n,

  input  wire                   allocate,
  output reg                    free_valid,
  output reg  [SEG_BITS-1:0]    free_segment,
  output reg  [SEG_BITS:0]      free_count,

  input  wire                   seg_free_valid,
  input  wire [SEG_BITS-1:0]    seg_free_id,

  input  wire                   update_valid,
  input  wire [8:0]             update_flow,
  input  wire                   update_seg_valid,
  input  wire [SEG_BITS-1:0]    update_segment,
  input  wire [15:0]            update_bitmap,
  input  wire                   update_stuck,
  input  wire                   update_allocate,
  input  wire                   update_detach,

  input  wire [SEG_BITS-1:0]    read_segment,
  output wire [15:0]            read_bitmap,
  output wire                   read_stuck,

  output wire [SEGMENTS-1:0]    attached,
  output wire [9*SEGMENTS-1:0]  owner,
  output wire [16*SEGMENTS-1:0] bitmaps
);

  localparam [31:0] SEGMENT_TOTAL = SEGMENTS;

  // FREE LIST
  // The head is chosen a cycle ahead from the free mask without it, so an
  // allocation in S4 only selects between two registered values.
  reg  [SEGMENTS-1:0] free_mask;
  reg  [SEGMENTS-1:0] free_onehot;

  wire [SEGMENTS-1:0] other_request = free_mask & ~(free_valid ? free_onehot : {SEGMENTS{1'b0}});
  wire                other_found;
  wire [SEGMENTS-1:0] other_onehot;
  wire [SEG_BITS-1:0] other_index;

  rob_slice_lowest #(
    .WIDTH      (SEGMENTS),
    .INDEX_BITS (SEG_BITS)
  ) u_next_free (
    .request (other_request),
    .found   (other_found),
    .onehot  (other_onehot),
    .index   (other_index)
  );

  wire [SEGMENTS-1:0] returned_onehot = {{(SEGMENTS-1){1'b0}}, seg_free_valid} << seg_free_id;
  wire [SEGMENTS-1:0] taken_onehot    = allocate ? free_onehot : {SEGMENTS{1'b0}};

  always @(posedge clk) begin
    if (!rst_n) begin
      free_mask    <= {SEGMENTS{1'b1}};
      free_valid   <= 1'b0;
      free_onehot  <= {SEGMENTS{1'b0}};
      free_segment <= {SEG_BITS{1'b0}};
      free_count   <= SEGMENT_TOTAL[SEG_BITS:0];
    end else begin
      free_mask <= (free_mask & ~taken_onehot) | returned_onehot;
      if (allocate || !free_valid) begin
        free_valid   <= other_found;
        free_onehot  <= other_onehot;
        free_segment <= other_index;
      end
      free_count <= free_count + {{SEG_BITS{1'b0}}, seg_free_valid} - {{SEG_BITS{1'b0}}, allocate};
    end
  end

  // SEGMENT STATE
  // Written from the S4 result register a cycle after S4. Only the owner flow
  // touches a segment, and its own bypass covers that cycle.
  wire [16*SEGMENTS-1:0] bitmap_flat;
  wire [SEGMENTS-1:0]    stuck_flat;

  genvar s;
  generate
    for (s = 0; s < SEGMENTS; s = s + 1) begin : segment
      wire       selected = update_valid && (update_segment == s);
      reg        attached_flag;
      reg [15:0] bitmap;
      reg        stuck;
      reg [8:0]  owner_flow;

      always @(posedge clk) begin
        if (!rst_n)
          attached_flag <= 1'b0;
        else if (selected && update_allocate)
          attached_flag <= 1'b1;
        else if (selected && update_detach)
          attached_flag <= 1'b0;
      end

      always @(posedge clk) begin
        if (selected && update_seg_valid) begin
          bitmap <= update_bitmap;
          stuck  <= update_stuck;
        end
        if (selected && update_allocate)
          owner_flow <= update_flow;
      end

      assign attached[s]             = attached_flag;
      assign bitmap_flat[16*s +: 16] = bitmap;
      assign stuck_flat[s]           = stuck;
      assign owner[9*s +: 9]         = owner_flow;
    end
  endgenerate

  assign read_bitmap = bitmap_flat[16*read_segment +: 16];
  assign read_stuck  = stuck_flat[read_segment];
  assign bitmaps     = bitmap_flat;

endmodule
