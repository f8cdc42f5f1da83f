// Register ring node of the top, with its crossings into the core clock.
module rob_ring_node_top #(
  parameter [31:0] ID_VALUE    = 32'h5242_0200,
  parameter        SACK_EXPORT = 0   // rev B: SACK record counter, ID bit 0 set
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  // RING
  input  wire         ring_in_valid,
  input  wire         ring_in_write,
  input  wire         ring_in_ack,
  input  wire [3:0]   ring_in_hop,
  input  wire [7:0]   ring_in_addr,
  input  wire [31:0]  ring_in_data,
  output reg          ring_out_valid,
  output reg          ring_out_write,
  output reg          ring_out_ack,
  output reg  [3:0]   ring_out_hop,
  output reg  [7:0]   ring_out_addr,
  output reg  [31:0]  ring_out_data,

  // CORE CONFIGURATION
  output reg  [55:0]  spill_base,        // address bits 63:8
  output reg  [4:0]   spill_size_log2,
  output wire [20:0]  spill_consumer,
  output reg          spill_enable,
  output wire         spill_load,
  output wire [7:0]   flush_cycles,

  // CORE COUNTERS AND STATUS
  input  wire [20:0]  cnt_producer,
  input  wire [31:0]  cnt_records,
  input  wire [31:0]  cnt_bursts,
  input  wire [31:0]  cnt_write_errors,
  input  wire [32*SACK_EXPORT+31:0] cnt_releases,  // rev B: SACK records above the releases
  input  wire         bursts_outstanding
);

  localparam ADDR_ID              = 8'h00;
  localparam ADDR_SPILL_BASE_LO   = 8'h01;
  localparam ADDR_SPILL_BASE_HI   = 8'h02;
  localparam ADDR_SPILL_SIZE_LOG2 = 8'h03;
  localparam ADDR_SPILL_CONSUMER  = 8'h04;
  localparam ADDR_SPILL_ENABLE    = 8'h05;
  localparam ADDR_FLUSH_CYCLES    = 8'h06;
  localparam ADDR_SNAPSHOT        = 8'h07;
  localparam ADDR_STATUS          = 8'h08;
  localparam ADDR_SPILL_PRODUCER  = 8'h10;
  localparam ADDR_RECORDS         = 8'h11;
  localparam ADDR_BURSTS          = 8'h12;
  localparam ADDR_WRITE_ERRORS    = 8'h13;
  localparam ADDR_RELEASES        = 8'h14;
  localparam ADDR_SACK_RECORDS    = 8'h15;

  localparam [31:0] ID_READ = SACK_EXPORT ? (ID_VALUE | 32'd1) : ID_VALUE;

  localparam [4:0] SIZE_LOG2_RESET    = 5'd4;
  localparam [7:0] FLUSH_CYCLES_RESET = 8'd64;

  // Image layout, low to high: flush cycles, size, consumer, base, enable,
  // load command.
  localparam IMAGE_WIDTH = 92;
  localparam SNAP_WIDTH  = 21 + 4 * 32 + 32 * SACK_EXPORT;

  localparam [IMAGE_WIDTH-1:0] IMAGE_RESET  = {2'b00, 56'd0, 21'd0, SIZE_LOG2_RESET, FLUSH_CYCLES_RESET};
  localparam [IMAGE_WIDTH-1:0] COMMAND_MASK = {1'b1, 91'd0};

  // WORD DECODE
  wire        hit       = ring_in_valid && ring_in_hop == 4'd0;
  wire        write_hit = hit && ring_in_write;
  wire [7:0]  addr      = ring_in_addr;
  wire [31:0] data      = ring_in_data;

  // RING REGISTERS
  reg [55:0] base;
  reg [4:0]  size_log2;
  reg [20:0] consumer;
  reg        enable;
  reg        load_queued;
  reg [7:0]  flush;

  wire commands_taken;
  wire core_held;

  wire write_base_lo   = write_hit && addr == ADDR_SPILL_BASE_LO;
  wire write_base_hi   = write_hit && addr == ADDR_SPILL_BASE_HI;
  wire write_size_log2 = write_hit && addr == ADDR_SPILL_SIZE_LOG2;
  wire write_consumer  = write_hit && addr == ADDR_SPILL_CONSUMER;
  wire write_enable    = write_hit && addr == ADDR_SPILL_ENABLE;
  wire write_flush     = write_hit && addr == ADDR_FLUSH_CYCLES;
  wire write_snapshot  = write_hit && addr == ADDR_SNAPSHOT;

  // Writing 1 to SPILL_ENABLE while the core is held in reset is ignored,
  // because either reset clears the enable.
  wire enable_start = write_enable && data[0] && !core_held;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      base      <= 56'd0;
      size_log2 <= SIZE_LOG2_RESET;
      flush     <= FLUSH_CYCLES_RESET;
    end else begin
      if (write_base_lo) begin
        base[23:0] <= data[31:8];
      end
      if (write_base_hi) begin
        base[55:24] <= data;
      end
      if (write_size_log2) begin
        size_log2 <= data[4:0];
      end
      if (write_flush) begin
        flush <= data[7:0];
      end
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      consumer <= 21'd0;
    end else if (enable_start) begin
      consumer <= 21'd0;
    end else if (write_consumer) begin
      consumer <= data[20:0];
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n || core_held) begin
      enable      <= 1'b0;
      load_queued <= 1'b0;
    end else if (write_enable) begin
      enable      <= data[0];
      load_queued <= data[0] || (load_queued && !commands_taken);
    end else if (commands_taken) begin
      load_queued <= 1'b0;
    end
  end

  // Sizes outside 4 to 20 act as the nearest of these.
  wire [4:0] size_clamped = size_log2 < 5'd4  ? 5'd4 :
                            size_log2 > 5'd20 ? 5'd20 :
                            size_log2;

  wire image_changed = write_base_lo || write_base_hi || write_size_log2 || write_consumer ||
                       write_enable || write_flush;

  wire [IMAGE_WIDTH-1:0] image_next = {load_queued, enable, base, consumer, size_clamped, flush};

  // CROSSINGS
  wire [IMAGE_WIDTH-1:0] image_core;
  wire                   command_valid;
  wire [SNAP_WIDTH-1:0]  snap_copy;
  wire                   config_busy;
  wire                   snap_busy;

  wire [SNAP_WIDTH-1:0] snap_data = {cnt_releases, cnt_write_errors, cnt_bursts, cnt_records, cnt_producer};

  rob_ring_config_crossing #(
    .IMAGE_WIDTH  (IMAGE_WIDTH),
    .IMAGE_RESET  (IMAGE_RESET),
    .COMMAND_MASK (COMMAND_MASK),
    .SNAP_WIDTH   (SNAP_WIDTH)
  ) u_crossing (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .image_next           (image_next),
    .image_changed        (image_changed),
    .image_commands_taken (commands_taken),
    .snap_start           (write_snapshot),
    .snap_copy            (snap_copy),
    .config_busy          (config_busy),
    .snap_busy            (snap_busy),
    .core_held            (core_held),
    .clk                  (clk),
    .rst_n                (rst_n),
    .image_core           (image_core),
    .command_valid        (command_valid),
    .snap_data            (snap_data)
  );

  // CORE SIDE
  // The spill ring is enabled only by a load, which takes base and size
  // together, so the core never writes with a base it has not loaded.
  assign flush_cycles   = image_core[7:0];
  assign spill_consumer = image_core[33:13];
  assign spill_load     = command_valid && image_core[91];

  always @(posedge clk) begin
    if (!rst_n) begin
      spill_base      <= 56'd0;
      spill_size_log2 <= SIZE_LOG2_RESET;
    end else if (spill_load) begin
      spill_base      <= image_core[89:34];
      spill_size_log2 <= image_core[12:8];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      spill_enable <= 1'b0;
    end else if (spill_load) begin
      spill_enable <= image_core[90];
    end else if (!image_core[90]) begin
      spill_enable <= 1'b0;
    end
  end

  wire [1:0] status_sync;

  rob_sync #(.WIDTH(2)) u_status_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  ({bursts_outstanding, spill_enable}),
    .data_out (status_sync)
  );

  // READ VALUES
  reg        known;
  reg [31:0] value;

  always @(*) begin
    known = 1'b1;
    value = 32'd0;
    case (addr)
      ADDR_ID:              value = ID_READ;
      ADDR_SPILL_BASE_LO:   value = {write_base_lo ? data[31:8] : base[23:0], 8'd0};
      ADDR_SPILL_BASE_HI:   value = write_base_hi ? data : base[55:24];
      ADDR_SPILL_SIZE_LOG2: value = {27'd0, write_size_log2 ? data[4:0] : size_log2};
      ADDR_SPILL_CONSUMER:  value = {11'd0, write_consumer ? data[20:0] : consumer};
      ADDR_SPILL_ENABLE:    value = {31'd0, write_enable ? (data[0] && !core_held) : enable};
      ADDR_FLUSH_CYCLES:    value = {24'd0, write_flush ? data[7:0] : flush};
      ADDR_SNAPSHOT:        value = 32'd0;
      ADDR_STATUS:          value = {28'd0, status_sync, snap_busy, config_busy};
      ADDR_SPILL_PRODUCER:  value = {11'd0, snap_copy[20:0]};
      ADDR_RECORDS:         value = snap_copy[52:21];
      ADDR_BURSTS:          value = snap_copy[84:53];
      ADDR_WRITE_ERRORS:    value = snap_copy[116:85];
      ADDR_RELEASES:        value = snap_copy[148:117];
      default:              known = 1'b0;
    endcase
  end

  // SACK COUNTER
  // Rev B reads it from the snapshot above the release counter. The ring
  // stage stands in both branches, so that rev A's is left exactly as it was.
  generate
    if (SACK_EXPORT) begin : g_sack_counter
      wire        sack_known = (addr == ADDR_SACK_RECORDS);
      wire        read_known = known || sack_known;
      wire [31:0] read_value = sack_known ? snap_copy[SNAP_WIDTH-1 -: 32] : value;

      always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
          ring_out_valid <= 1'b0;
          ring_out_write <= 1'b0;
          ring_out_ack   <= 1'b0;
          ring_out_hop   <= 4'd0;
          ring_out_addr  <= 8'd0;
          ring_out_data  <= 32'd0;
        end else begin
          ring_out_valid <= ring_in_valid;
          ring_out_write <= ring_in_write;
          ring_out_ack   <= (hit && read_known) || ring_in_ack;
          ring_out_hop   <= ring_in_hop - 4'd1;
          ring_out_addr  <= ring_in_addr;
          ring_out_data  <= (hit && read_known) ? read_value : ring_in_data;
        end
      end
    end else begin : g_ring_stage
      always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
          ring_out_valid <= 1'b0;
          ring_out_write <= 1'b0;
          ring_out_ack   <= 1'b0;
          ring_out_hop   <= 4'd0;
          ring_out_addr  <= 8'd0;
          ring_out_data  <= 32'd0;
        end else begin
          ring_out_valid <= ring_in_valid;
          ring_out_write <= ring_in_write;
          ring_out_ack   <= (hit && known) || ring_in_ack;
          ring_out_hop   <= ring_in_hop - 4'd1;
          ring_out_addr  <= ring_in_addr;
          ring_out_data  <= (hit && known) ? value : ring_in_data;
        end
      end
    end
  endgenerate

endmodule
