// AXI4 write master that writes spill records into the host ring in bursts.
module rob_top_axi_master (
  input  wire         clk,
  input  wire         rst_n,

  // CONFIGURATION
  input  wire [55:0]  spill_base,        // address bits 63:8
  input  wire [4:0]   spill_size_log2,   // 4 to 20
  input  wire [20:0]  spill_consumer,
  input  wire         spill_enable,
  input  wire         spill_load,

  // PACKER
  input  wire [5:0]   waiting,
  input  wire         flush_due,
  input  wire [71:0]  head_first,
  input  wire [71:0]  head_second,
  output wire         assign_valid,
  output wire [4:0]   assign_count,
  output wire [1:0]   pop_count,

  // AXI4 WRITE CHANNELS
  output reg          axi_awvalid,
  input  wire         axi_awready,
  output reg  [63:0]  axi_awaddr,
  output reg  [7:0]   axi_awlen,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output wire [255:0] axi_wdata,
  output wire [31:0]  axi_wstrb,
  output wire         axi_wlast,
  input  wire         axi_bvalid,
  output reg          axi_bready,
  input  wire [1:0]   axi_bresp,

  // COUNTERS AND STATUS
  output reg  [20:0]  producer,
  output reg  [31:0]  cnt_records,
  output reg  [31:0]  cnt_bursts,
  output reg  [31:0]  cnt_write_errors,
  output reg          bursts_outstanding
);

  // PRECOMPUTED BURST LIMITS
  // Free space and the next address are registered from the producer index,
  // so a burst is never issued in the cycle after the index or the
  // configuration moved.
  reg        fresh;
  reg [4:0]  free_capped;
  reg [63:0] next_address;

  wire [20:0] ring_size  = 21'd1 << spill_size_log2;
  wire [20:0] used       = producer - spill_consumer;
  wire        ring_full  = used >= ring_size;
  wire [20:0] free_space = ring_size - used;
  wire [19:0] ring_mask  = ~(20'hFFFFF << spill_size_log2);
  wire [19:0] slot       = producer[19:0] & ring_mask;

  always @(posedge clk) begin
    free_capped  <= ring_full ? 5'd0 : (free_space >= 21'd16 ? 5'd16 : free_space[4:0]);
    next_address <= {spill_base, 8'd0} + ({40'd0, slot, 4'd0} & ~64'd31);
  end

  // BURST ISSUE
  // A burst takes the waiting records up to the next 256-byte boundary and
  // never more than the free space of the host ring.
  reg [3:0] outstanding;

  wire [4:0] waiting_capped = waiting >= 6'd16 ? 5'd16 : waiting[4:0];
  wire [4:0] to_boundary    = 5'd16 - {1'b0, producer[3:0]};
  wire [4:0] count_limit    = waiting_capped < to_boundary ? waiting_capped : to_boundary;
  wire [4:0] count          = count_limit < free_capped ? count_limit : free_capped;
  wire       triggered      = waiting >= 6'd16 || flush_due;
  wire       issue          = spill_enable && fresh && !axi_awvalid && outstanding != 4'd8 &&
                              triggered && count != 5'd0;

  wire [4:0] beat_span = {4'd0, producer[0]} + count - 5'd1;

  assign assign_valid = issue;
  assign assign_count = count;

  always @(posedge clk) begin
    if (!rst_n) begin
      fresh    <= 1'b0;
      producer <= 21'd0;
    end else begin
      fresh <= !issue && !spill_load;
      if (spill_load) begin
        producer <= 21'd0;
      end else if (issue) begin
        producer <= producer + {16'd0, count};
      end
    end
  end

  // ADDRESS CHANNEL
  always @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
    end else if (issue) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      axi_awaddr <= next_address;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_awlen <= 8'd0;
    end else if (issue) begin
      axi_awlen <= {3'd0, beat_span >> 1};
    end
  end

  // BURST QUEUE
  // One entry per issued burst whose data has not all gone: the phase bit,
  // whether the first record is odd, and the record count.
  reg [6:0] burst_entry [0:7];
  reg [2:0] queue_write;
  reg [2:0] queue_read;
  reg [3:0] queue_count;

  wire       burst_done;
  wire       phase = producer[spill_size_log2];

  always @(posedge clk) begin
    if (issue) begin
      burst_entry[queue_write] <= {phase, producer[0], count};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (issue) begin
        queue_write <= queue_write + 3'd1;
      end
      if (burst_done) begin
        queue_read <= queue_read + 3'd1;
      end
      case ({issue, burst_done})
        2'b10:   queue_count <= queue_count + 4'd1;
        2'b01:   queue_count <= queue_count - 4'd1;
        default: queue_count <= queue_count;
      endcase
    end
  end

  // DATA BEATS
  // Record n goes to the lower half of its beat when n is even. A burst that
  // starts or ends on an odd boundary has a beat with one record.
  reg  [4:0] sent;
  wire       beat_ready;

  wire [6:0] burst       = burst_entry[queue_read];
  wire       burst_phase = burst[6];
  wire       odd_record  = burst[5] ^ sent[0];
  wire [4:0] remaining   = burst[4:0] - sent;
  wire       lower_used  = !odd_record;
  wire       upper_used  = odd_record || remaining >= 5'd2;
  wire       two_records = lower_used && upper_used;
  wire       beat_last   = remaining == (two_records ? 5'd2 : 5'd1);
  wire       beat_valid  = queue_count != 4'd0;
  wire       beat_fire   = beat_valid && beat_ready;

  wire [71:0]  upper_record = odd_record ? head_first : head_second;
  wire [127:0] lower_lane   = lower_used ? {burst_phase, 55'd0, head_first} : 128'd0;
  wire [127:0] upper_lane   = upper_used ? {burst_phase, 55'd0, upper_record} : 128'd0;
  wire [31:0]  beat_strobe  = {{16{upper_used}}, {16{lower_used}}};

  assign burst_done = beat_fire && beat_last;
  assign pop_count  = beat_fire ? (two_records ? 2'd2 : 2'd1) : 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sent <= 5'd0;
    end else if (burst_done) begin
      sent <= 5'd0;
    end else if (beat_fire) begin
      sent <= sent + (two_records ? 5'd2 : 5'd1);
    end
  end

  rob_top_port_stage #(
    .WIDTH         (289),
    .CONTROL_WIDTH (33)
  ) u_write_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .up_valid  (beat_valid),
    .up_data   ({beat_last, beat_strobe, upper_lane, lower_lane}),
    .up_ready  (beat_ready),
    .out_valid (axi_wvalid),
    .out_data  ({axi_wlast, axi_wstrb, axi_wdata}),
    .out_ready (axi_wready)
  );

  // RESPONSES
  reg       response_seen;
  reg       response_error;
  reg       beat_seen;
  reg [1:0] beat_records;

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_bready     <= 1'b0;
      response_seen  <= 1'b0;
      response_error <= 1'b0;
      beat_seen      <= 1'b0;
      beat_records   <= 2'd0;
    end else begin
      axi_bready     <= 1'b1;
      response_seen  <= axi_bvalid && axi_bready;
      response_error <= axi_bresp != 2'b00;
      beat_seen      <= axi_wvalid && axi_wready;
      beat_records   <= {1'b0, axi_wstrb[0]} + {1'b0, axi_wstrb[16]};
    end
  end

  reg [3:0] outstanding_next;

  always @(*) begin
    case ({issue, response_seen && outstanding != 4'd0})
      2'b10:   outstanding_next = outstanding + 4'd1;
      2'b01:   outstanding_next = outstanding - 4'd1;
      default: outstanding_next = outstanding;
    endcase
  end

  // The flag crosses to the ring clock, so it leaves from a register of its
  // own and not from a gate over the count.
  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding        <= 4'd0;
      bursts_outstanding <= 1'b0;
    end else begin
      outstanding        <= outstanding_next;
      bursts_outstanding <= outstanding_next != 4'd0;
    end
  end

  // COUNTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      cnt_records      <= 32'd0;
      cnt_bursts       <= 32'd0;
      cnt_write_errors <= 32'd0;
    end else begin
      if (beat_seen) begin
        cnt_records <= cnt_records + {30'd0, beat_records};
      end
      if (response_seen) begin
        cnt_bursts <= cnt_bursts + 32'd1;
      end
      if (response_seen && response_error) begin
        cnt_write_errors <= cnt_write_errors + 32'd1;
      end
    end
  end

endmodule
