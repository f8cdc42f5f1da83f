// S4: classify, head advance, segment allocate and detach, job register.
module rob_slice_classify #(
  parameter SEGMENTS = 64,
  parameter SEG_BITS = $clog2(SEGMENTS)
) (
  input  wire                clk,
  input  wire                rst_n,

  input  wire                s3_valid,
  input  wire [1:0]          s3_kind,
  input  wire [8:0]          s3_flow,
  input  wire [23:0]         s3_psn,
  input  wire [19:0]         s3_psn_high_next,
  input  wire [19:0]         s3_psn_high_prev,
  input  wire [19:0]         s3_handle,
  input  wire [11:0]         s3_length,
  input  wire [SEG_BITS-1:0] s3_segment,
  input  wire [2:0]          s3_reason,
  input  wire [23:0]         s3_head,
  input  wire                s3_seg_valid,
  input  wire [SEG_BITS-1:0] s3_seg_ptr,
  input  wire                s3_init,
  input  wire                s3_restart,
  input  wire [15:0]         s3_bitmap,
  input  wire                s3_stuck,
  input  wire                s3_match_prev,

  input  wire                free_valid,
  input  wire [SEG_BITS-1:0] free_segment,
  output wire                allocate,

  input  wire                cmd_inject_valid,
  input  wire [1:0]          cmd_inject_mode,

  output reg                 r1_valid,
  output reg  [8:0]          r1_flow,
  output reg  [23:0]         r1_head,
  output reg                 r1_seg_valid,
  output reg  [SEG_BITS-1:0] r1_seg_ptr,
  output reg                 r1_init,
  output reg                 r1_restart,
  output reg  [15:0]         r1_bitmap,
  output reg                 r1_stuck,
  output reg                 r1_allocate,
  output reg                 r1_age_restart,
  output reg                 r1_detach,

  output reg                 job_valid,
  output reg  [1:0]          job_kind,
  output reg  [8:0]          job_flow,
  output reg  [23:0]         job_psn,
  output reg  [19:0]         job_handle,
  output reg  [11:0]         job_length,
  output reg  [SEG_BITS-1:0] job_segment,
  output reg  [3:0]          job_run,
  output reg  [15:0]         job_mask,
  output reg  [2:0]          job_reason,
  output reg  [1:0]          job_inject,
  output reg                 job_detach,

  output reg                 count_duplicate,
  output reg                 count_beyond,
  output reg                 count_stale,
  output reg                 count_pool_dry,
  output reg                 count_eviction
);

  localparam KIND_ARRIVAL = 2'd0;
  localparam KIND_EVICT   = 2'd1;
  localparam KIND_CLEAR   = 2'd2;

  localparam JOB_RELEASE       = 2'd0;
  localparam JOB_HOLD          = 2'd1;
  localparam JOB_SPILL_ONE     = 2'd2;
  localparam JOB_SPILL_SEGMENT = 2'd3;

  localparam REASON_DUPLICATE = 3'd0;
  localparam REASON_BEYOND    = 3'd1;
  localparam REASON_STALE     = 3'd2;
  localparam REASON_POOL_DRY  = 3'd3;

  // Bit k of the result is bit (k + amount) mod 16 of the value.
  function [15:0] rotate_down(input [15:0] value, input [3:0] amount);
    integer k;
    begin
      for (k = 0; k < 16; k = k + 1)
        rotate_down[k] = value[k[3:0] + amount];
    end
  endfunction

  // Bit (k + amount) mod 16 of the result is bit k of the value.
  function [15:0] rotate_up(input [15:0] value, input [3:0] amount);
    integer k;
    begin
      for (k = 0; k < 16; k = k + 1)
        rotate_up[k[3:0] + amount] = value[k];
    end
  endfunction

  // CONTEXT IN EFFECT
  // The previous S4 result replaces the S3 copy when it is for the same flow.
  // This mux and everything up to the result register is the one-cycle loop.
  wire                loop = s3_match_prev;
  wire [23:0]         head       = loop ? r1_head      : s3_head;
  wire                seg_valid  = loop ? r1_seg_valid : s3_seg_valid;
  wire [SEG_BITS-1:0] seg_ptr    = loop ? r1_seg_ptr   : s3_seg_ptr;
  wire                init       = loop ? r1_init      : s3_init;
  wire                restart    = loop ? r1_restart   : s3_restart;
  wire [15:0]         bitmap     = loop ? r1_bitmap    : s3_bitmap;
  wire                stuck      = loop ? r1_stuck     : s3_stuck;

  // OFFSET CLASSES
  // Offsets 0 to 15 are found by equality on the upper 20 bits against the
  // PSN and the PSN less 16. Only the stale test needs the 24-bit compare.
  wire [3:0]  psn_low    = s3_psn[3:0];
  wire [3:0]  head_low   = head[3:0];
  wire        same_high  = (s3_psn[23:4] == head[23:4]);
  wire        prev_high  = (s3_psn_high_prev == head[23:4]);
  wire        at_head    = same_high && (psn_low == head_low);
  wire        in_window  = (same_high && (psn_low > head_low)) || (prev_high && (psn_low < head_low));
  wire        behind     = s3_psn[23] ^ head[23] ^ (s3_psn[22:0] < head[22:0]);
  wire [15:0] slot       = 16'd1 << psn_low;
  wire        slot_held  = |(bitmap & slot);

  wire is_arrival = s3_valid && (s3_kind == KIND_ARRIVAL);
  wire is_evict   = s3_valid && (s3_kind == KIND_EVICT);
  wire is_clear   = s3_valid && (s3_kind == KIND_CLEAR);

  wire fresh      = !init && !restart;
  wire restarting = !init && restart;

  wire in_order   = fresh || (restarting && !behind) || (init && at_head);
  wire stale      = !fresh && behind;
  wire window     = init && in_window;
  wire duplicate  = window && slot_held;
  wire hold       = window && !slot_held;
  wire beyond     = init && !in_window && !at_head && !behind;

  wire need_segment = !seg_valid && (hold || beyond);
  wire pool_dry     = hold && !seg_valid && !free_valid;

  assign allocate = is_arrival && need_segment && free_valid;

  // HEAD ADVANCE
  // Rotate the bitmap so that bit k is the slot of psn+1+k. The run of held
  // PSNs is then the trailing ones, found by a prefix AND, and the bitmap
  // after the advance keeps only the bits above the first zero.
  wire [3:0]  next_slot   = s3_psn[3:0] + 4'd1;
  wire [15:0] run_rotated = rotate_down(bitmap, next_slot);

  reg [15:0] run_ones;
  integer step;
  integer i;
  always @(*) begin
    run_ones = run_rotated;
    for (step = 1; step < 16; step = step * 2)
      for (i = 15; i >= step; i = i - 1)
        run_ones[i] = run_ones[i] & run_ones[i - step];
  end

  wire [15:0] run_end      = ~run_rotated & {run_ones[14:0], 1'b1};
  wire [15:0] run_left     = run_rotated & ~run_ones;
  wire [15:0] bitmap_after = rotate_up(run_left, next_slot);
  wire        empty_after  = (run_left == 16'd0);

  reg [3:0] run;
  always @(*) begin
    run = 4'd0;
    for (i = 0; i < 16; i = i + 1)
      run = run | ({4{run_end[i]}} & i[3:0]);
  end

  // The upper PSN bits plus one come registered from S3, so the carry out of
  // the low nibble only selects.
  wire [4:0]  advance_low  = {1'b0, s3_psn[3:0]} + 5'd1 + {1'b0, run};
  wire [23:0] advance_head = {advance_low[4] ? s3_psn_high_next : s3_psn[23:4], advance_low[3:0]};

  // EVICTION AND CLEAR
  // Commands always follow an empty S2 slot, so they use the S3 copy of the
  // context directly and stay out of the loop.
  wire evict_hit = s3_seg_valid && (s3_seg_ptr == s3_segment);
  wire held_any  = (s3_bitmap != 16'd0);

  wire [15:0] held_rotated = rotate_down(s3_bitmap, s3_head[3:0]);

  reg [3:0] held_last;
  integer j;
  always @(*) begin
    held_last = 4'd0;
    for (j = 0; j < 16; j = j + 1)
      if (held_rotated[j])
        held_last = j[3:0];
  end

  wire [23:0] evict_head = s3_head + {20'd0, held_last} + 24'd1;

  // RESULT
  reg [23:0]         next_head;
  reg                next_seg_valid;
  reg [SEG_BITS-1:0] next_seg_ptr;
  reg                next_init;
  reg                next_restart;
  reg [15:0]         next_bitmap;
  reg                next_stuck;
  reg                next_age_restart;
  reg                next_detach;

  reg                make_job;
  reg [1:0]          next_job_kind;
  reg [23:0]         next_job_psn;
  reg [SEG_BITS-1:0] next_job_segment;
  reg [2:0]          next_job_reason;

  always @(*) begin
    next_head        = head;
    next_seg_valid   = seg_valid;
    next_seg_ptr     = seg_ptr;
    next_init        = init;
    next_restart     = restart;
    next_bitmap      = bitmap;
    next_stuck       = stuck;
    next_age_restart = 1'b0;
    next_detach      = 1'b0;

    make_job         = 1'b0;
    next_job_kind    = JOB_SPILL_ONE;
    next_job_psn     = s3_psn;
    next_job_segment = seg_ptr;
    next_job_reason  = REASON_STALE;

    if (is_arrival) begin
      make_job = 1'b1;
      if (in_order) begin
        next_head        = advance_head;
        next_init        = 1'b1;
        next_restart     = 1'b0;
        next_seg_valid   = seg_valid && !empty_after;
        next_bitmap      = bitmap_after;
        next_age_restart = seg_valid && !empty_after;
        next_detach      = seg_valid && empty_after;
        next_job_kind    = JOB_RELEASE;
      end else if (hold && !pool_dry) begin
        next_seg_valid   = 1'b1;
        next_seg_ptr     = seg_valid ? seg_ptr : free_segment;
        next_bitmap      = bitmap | slot;
        next_stuck       = seg_valid && stuck;
        next_age_restart = !seg_valid;
        next_job_kind    = JOB_HOLD;
        next_job_segment = seg_valid ? seg_ptr : free_segment;
      end else begin
        if (beyond && !seg_valid && free_valid) begin
          next_seg_valid   = 1'b1;
          next_seg_ptr     = free_segment;
          next_bitmap      = 16'd0;
          next_stuck       = 1'b1;
          next_age_restart = 1'b1;
        end
        if (duplicate)
          next_job_reason = REASON_DUPLICATE;
        else if (beyond)
          next_job_reason = REASON_BEYOND;
        else if (pool_dry)
          next_job_reason = REASON_POOL_DRY;
        else
          next_job_reason = REASON_STALE;
      end
    end else if (is_evict) begin
      next_head      = s3_head;
      next_seg_valid = s3_seg_valid;
      next_seg_ptr   = s3_seg_ptr;
      next_init      = s3_init;
      next_restart   = s3_restart;
      next_bitmap    = s3_bitmap;
      next_stuck     = s3_stuck;
      if (evict_hit) begin
        make_job         = 1'b1;
        next_seg_valid   = 1'b0;
        next_bitmap      = 16'd0;
        next_detach      = 1'b1;
        next_job_kind    = JOB_SPILL_SEGMENT;
        next_job_psn     = s3_head;
        next_job_segment = s3_seg_ptr;
        next_job_reason  = s3_reason;
        if (held_any) begin
          next_head = evict_head;
        end else if (s3_stuck) begin
          next_init    = 1'b0;
          next_restart = 1'b1;
        end
      end
    end else if (is_clear) begin
      next_head        = s3_psn;
      next_seg_valid   = 1'b0;
      next_seg_ptr     = s3_seg_ptr;
      next_init        = 1'b1;
      next_restart     = 1'b0;
      next_bitmap      = 16'd0;
      next_stuck       = 1'b0;
      next_detach      = s3_seg_valid;
      make_job         = s3_seg_valid;
      next_job_kind    = JOB_SPILL_SEGMENT;
      next_job_psn     = s3_head;
      next_job_segment = s3_seg_ptr;
      next_job_reason  = s3_reason;
    end
  end

  // ECC INJECTION
  // The mode waits for the next slot write and is consumed by it.
  reg [1:0] inject_pending;

  wire hold_job = make_job && (next_job_kind == JOB_HOLD);

  always @(posedge clk) begin
    if (!rst_n)
      inject_pending <= 2'd0;
    else if (cmd_inject_valid)
      inject_pending <= cmd_inject_mode;
    else if (hold_job)
      inject_pending <= 2'd0;
  end

  // RESULT REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      r1_valid        <= 1'b0;
      r1_allocate     <= 1'b0;
      r1_age_restart  <= 1'b0;
      r1_detach       <= 1'b0;
      count_duplicate <= 1'b0;
      count_beyond    <= 1'b0;
      count_stale     <= 1'b0;
      count_pool_dry  <= 1'b0;
      count_eviction  <= 1'b0;
    end else begin
      r1_valid        <= s3_valid;
      r1_allocate     <= allocate;
      r1_age_restart  <= next_age_restart;
      r1_detach       <= next_detach;
      count_duplicate <= is_arrival && duplicate;
      count_beyond    <= is_arrival && beyond;
      count_stale     <= is_arrival && stale;
      count_pool_dry  <= is_arrival && pool_dry;
      count_eviction  <= is_evict && evict_hit;
    end
  end

  always @(posedge clk) begin
    if (s3_valid) begin
      r1_flow      <= s3_flow;
      r1_head      <= next_head;
      r1_seg_valid <= next_seg_valid;
      r1_seg_ptr   <= next_seg_ptr;
      r1_init      <= next_init;
      r1_restart   <= next_restart;
      r1_bitmap    <= next_bitmap;
      r1_stuck     <= next_stuck;
    end
  end

  // JOB REGISTER
  always @(posedge clk) begin
    if (!rst_n)
      job_valid <= 1'b0;
    else
      job_valid <= make_job;
  end

  always @(posedge clk) begin
    if (make_job) begin
      job_kind    <= next_job_kind;
      job_flow    <= s3_flow;
      job_psn     <= next_job_psn;
      job_handle  <= s3_handle;
      job_length  <= s3_length;
      job_segment <= next_job_segment;
      job_run     <= (next_job_kind == JOB_RELEASE) ? run : 4'd0;
      job_mask    <= s3_bitmap;
      job_reason  <= next_job_reason;
      job_inject  <= hold_job ? inject_pending : 2'd0;
      job_detach  <= next_detach;
    end
  end

endmodule
