// Arrival, classification and eviction counters of the slice front end.
module rob_slice_counters (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        count_arrival,
  input  wire        count_duplicate,
  input  wire        count_beyond,
  input  wire        count_stale,
  input  wire        count_pool_dry,
  input  wire        count_eviction,

  output reg  [31:0] arrivals,
  output reg  [31:0] spill_duplicate,
  output reg  [31:0] spill_beyond,
  output reg  [31:0] spill_stale,
  output reg  [31:0] spill_pool_dry,
  output reg  [31:0] evictions
);

  always @(posedge clk) begin
    if (!rst_n) begin
      arrivals        <= 32'd0;
      spill_duplicate <= 32'd0;
      spill_beyond    <= 32'd0;
      spill_stale     <= 32'd0;
      spill_pool_dry  <= 32'd0;
      evictions       <= 32'd0;
    end else begin
      if (count_arrival)
        arrivals <= arrivals + 32'd1;
      if (count_duplicate)
        spill_duplicate <= spill_duplicate + 32'd1;
      if (count_beyond)
        spill_beyond <= spill_beyond + 32'd1;
      if (count_stale)
        spill_stale <= spill_stale + 32'd1;
      if (count_pool_dry)
        spill_pool_dry <= spill_pool_dry + 32'd1;
      if (count_eviction)
        evictions <= evictions + 32'd1;
    end
  end

endmodule
