// Timer wheel, segment expiry, low-water selection and the eviction request.
module rob_slice_timer #(
  parameter SEGMENTS = 64,
  parameter SEG_BITS = $clog2(SEGMENTS)
) (
  input  wire                   clk,
  input  wire                   rst_n,

  input  wire [15:0]            cfg_tick_cycles,
  input  wire [3:0]             cfg_timeout_ticks,
  input  wire [6:0]             cfg_low_water,

  input  wire [SEG_BITS:0]      free_count,
  input  wire [SEGMENTS-1:0]    attached,
  input  wire [9*SEGMENTS-1:0]  owner,

  input  wire                   update_valid,
  input  wire [SEG_BITS-1:0]    update_segment,
  input  wire                   update_age_restart,
  input  wire                   update_detach,

  input  wire                   seg_free_valid,
  input  wire [SEG_BITS-1:0]    seg_free_id,

  output wire                   evict_valid,
  output reg  [8:0]             evict_flow,
  output reg  [SEG_BITS-1:0]    evict_segment,
  output reg  [2:0]             evict_reason,
  input  wire                   evict_taken,

  output wire                   tick_out
);

  localparam REASON_TIMEOUT   = 3'd4;
  localparam REASON_LOW_WATER = 3'd5;

  // WHEEL
  // The tick is registered so that the wide bucket compare starts from a flop.
  reg  [15:0] tick_count;
  reg  [3:0]  bucket;
  reg         tick;

  wire [16:0] tick_count_next = {1'b0, tick_count} + 17'd1;
  wire        tick_due = (cfg_tick_cycles != 16'd0) && (tick_count_next >= {1'b0, cfg_tick_cycles});

  always @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 16'd0;
      bucket     <= 4'd0;
      tick       <= 1'b0;
    end else begin
      if (tick_due || (cfg_tick_cycles == 16'd0))
        tick_count <= 16'd0;
      else
        tick_count <= tick_count_next[15:0];
      tick <= tick_due;
      if (tick)
        bucket <= bucket + 4'd1;
    end
  end

  assign tick_out = tick;

  wire [3:0] timeout_ticks  = (cfg_timeout_ticks == 4'd0) ? 4'd1 : cfg_timeout_ticks;
  // An age restart on a tick cycle counts from the bucket that the tick makes
  // current. Counted from the old one, its expiry would equal the new current
  // bucket, which no later tick compares until the wheel wraps.
  wire [3:0] restart_bucket = (tick ? bucket + 4'd1 : bucket) + timeout_ticks;

  // BUCKET COMPARE
  // One compare per segment serves both users: on a tick it finds the
  // segments that expire, otherwise it tests the bucket that the low-water
  // search has reached.
  reg  [3:0]          search_bucket;
  wire [3:0]          compare_bucket = tick ? (bucket + 4'd1) : search_bucket;
  wire [SEGMENTS-1:0] bucket_match;

  wire [SEGMENTS-1:0] detach_onehot  = {{(SEGMENTS-1){1'b0}}, update_valid && update_detach} << update_segment;
  wire [SEGMENTS-1:0] restart_onehot = {{(SEGMENTS-1){1'b0}}, update_valid && update_age_restart} << update_segment;

  genvar s;
  generate
    for (s = 0; s < SEGMENTS; s = s + 1) begin : segment
      reg [3:0] expiry;

      always @(posedge clk) begin
        if (update_valid && update_age_restart && (update_segment == s))
          expiry <= restart_bucket;
      end

      assign bucket_match[s] = attached[s] && (expiry == compare_bucket);
    end
  endgenerate

  // LOW WATER
  // The search walks the buckets from the oldest, one a cycle, and restarts
  // at every tick. A low-water eviction stays in flight until its segment is
  // back on the free list.
  reg  [SEGMENTS-1:0] timeout_pending;
  reg  [SEGMENTS-1:0] low_water_pending;
  reg                 low_water_busy;
  reg  [SEG_BITS-1:0] low_water_segment;

  wire [15:0] free_wide      = {{(15-SEG_BITS){1'b0}}, free_count};
  wire [15:0] low_water_wide = {9'd0, cfg_low_water};
  wire        low_water_want = !tick && !low_water_busy && (free_wide < low_water_wide);

  wire [SEGMENTS-1:0] low_water_request = bucket_match & ~timeout_pending & ~low_water_pending;
  wire                low_water_found;
  wire [SEGMENTS-1:0] low_water_onehot;
  wire [SEG_BITS-1:0] low_water_index;

  rob_slice_lowest #(
    .WIDTH      (SEGMENTS),
    .INDEX_BITS (SEG_BITS)
  ) u_low_water_pick (
    .request (low_water_request),
    .found   (low_water_found),
    .onehot  (low_water_onehot),
    .index   (low_water_index)
  );

  wire low_water_set = low_water_want && low_water_found;

  always @(posedge clk) begin
    if (!rst_n) begin
      search_bucket     <= 4'd1;
      low_water_busy    <= 1'b0;
      low_water_segment <= {SEG_BITS{1'b0}};
    end else begin
      if (tick)
        search_bucket <= bucket + 4'd2;
      else if (!low_water_want || low_water_found)
        search_bucket <= bucket + 4'd1;
      else
        search_bucket <= search_bucket + 4'd1;

      if (low_water_set) begin
        low_water_busy    <= 1'b1;
        low_water_segment <= low_water_index;
      end else if (seg_free_valid && (seg_free_id == low_water_segment)) begin
        low_water_busy <= 1'b0;
      end
    end
  end

  // EVICTION REQUEST
  // A request is cancelled when its segment is detached in the cycle it is
  // picked or later, so it never reaches a segment that has been freed and
  // reused. An age restart cancels a timeout the same way, which keeps the
  // timeout measured from the last restart. The owner flow is looked up a
  // cycle after the pick.
  reg                 request_valid;
  reg                 request_low_water;
  reg                 flow_ready;
  reg                 update_last_valid;
  reg                 update_last_detach;
  reg                 update_last_restart;
  reg  [SEG_BITS-1:0] update_last_segment;

  wire [SEGMENTS-1:0] pick_request = timeout_pending | low_water_pending;
  wire                pick_found;
  wire [SEGMENTS-1:0] pick_onehot;
  wire [SEG_BITS-1:0] pick_index;

  rob_slice_lowest #(
    .WIDTH      (SEGMENTS),
    .INDEX_BITS (SEG_BITS)
  ) u_evict_pick (
    .request (pick_request),
    .found   (pick_found),
    .onehot  (pick_onehot),
    .index   (pick_index)
  );

  wire                pick_load  = !request_valid && pick_found;
  wire [SEGMENTS-1:0] pick_taken = pick_load ? pick_onehot : {SEGMENTS{1'b0}};

  wire update_hit      = update_valid && (update_segment == evict_segment);
  wire update_last_hit = update_last_valid && (update_last_segment == evict_segment);
  wire request_cancel  = request_valid &&
                         ((update_hit && (update_detach || (update_age_restart && !request_low_water))) ||
                          (update_last_hit && (update_last_detach || (update_last_restart && !request_low_water))));

  assign evict_valid = request_valid && flow_ready && !request_cancel;

  always @(posedge clk) begin
    if (!rst_n) begin
      timeout_pending   <= {SEGMENTS{1'b0}};
      low_water_pending <= {SEGMENTS{1'b0}};
      request_valid     <= 1'b0;
      flow_ready        <= 1'b0;
      update_last_valid <= 1'b0;
    end else begin
      timeout_pending   <= (timeout_pending | (tick ? bucket_match : {SEGMENTS{1'b0}})) & ~detach_onehot & ~restart_onehot & ~pick_taken;
      low_water_pending <= (low_water_pending | (low_water_set ? low_water_onehot : {SEGMENTS{1'b0}})) & ~detach_onehot & ~pick_taken;
      if (evict_taken || request_cancel)
        request_valid <= 1'b0;
      else if (pick_load)
        request_valid <= 1'b1;
      flow_ready        <= request_valid && !pick_load;
      update_last_valid <= update_valid;
    end
  end

  always @(posedge clk) begin
    update_last_detach  <= update_detach;
    update_last_restart <= update_age_restart;
    update_last_segment <= update_segment;
    evict_flow          <= owner[9*evict_segment +: 9];
    if (pick_load) begin
      evict_segment     <= pick_index;
      request_low_water <= |(low_water_pending & pick_onehot);
      evict_reason      <= (|(timeout_pending & pick_onehot)) ? REASON_TIMEOUT : REASON_LOW_WATER;
    end
  end

endmodule
