// Register ring node of a slice, with its crossings into the core clock.
module rob_ring_node_slice #(
  parameter [31:0] ID_VALUE    = 32'h5242_0100,
  parameter        SACK_EXPORT = 0   // rev B: SACK counters, ID bit 0 set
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
  output wire [15:0]  cfg_tick_cycles,
  output wire [3:0]   cfg_timeout_ticks,
  output wire [6:0]   cfg_low_water,
  output wire [7:0]   cfg_evict_wait,
  output wire         cmd_clear_valid,
  output wire [8:0]   cmd_clear_flow,
  output wire [23:0]  cmd_clear_psn,
  output wire         cmd_inject_valid,
  output wire [1:0]   cmd_inject_mode,

  // CORE COUNTERS
  input  wire [31:0]  cnt_arrivals,
  input  wire [31:0]  cnt_releases,
  input  wire [223:0] cnt_spill,
  input  wire [31:0]  cnt_evictions,
  input  wire [31:0]  cnt_ecc_corrected,
  input  wire [31:0]  cnt_ecc_fatal,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]  cnt_sack_dropped,
  input  wire [31:0]  cnt_sack_merged,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [6:0]   free_segments
);

  localparam ADDR_ID            = 8'h00;
  localparam ADDR_TICK_CYCLES   = 8'h01;
  localparam ADDR_TIMEOUT_TICKS = 8'h02;
  localparam ADDR_LOW_WATER     = 8'h03;
  localparam ADDR_EVICT_WAIT    = 8'h04;
  localparam ADDR_CLEAR_FLOW    = 8'h05;
  localparam ADDR_CLEAR_PSN     = 8'h06;
  localparam ADDR_ECC_INJECT    = 8'h07;
  localparam ADDR_SNAPSHOT      = 8'h08;
  localparam ADDR_STATUS        = 8'h09;
  localparam ADDR_COUNTER_FIRST = 8'h10;
  localparam ADDR_COUNTER_LAST  = 8'h1B;
  localparam ADDR_FREE_SEGMENTS = 8'h1C;
  localparam ADDR_SACK_DROPPED  = 8'h1D;
  localparam ADDR_SACK_MERGED   = 8'h1E;

  localparam [31:0] ID_READ = SACK_EXPORT ? (ID_VALUE | 32'd1) : ID_VALUE;

  localparam [15:0] TICK_CYCLES_RESET   = 16'h2000;
  localparam [3:0]  TIMEOUT_TICKS_RESET = 4'd4;
  localparam [6:0]  LOW_WATER_RESET     = 7'd4;
  localparam [7:0]  EVICT_WAIT_RESET    = 8'd16;

  // Image layout, low to high: tick cycles, timeout ticks, low water, evict
  // wait, clear command, inject command.
  localparam IMAGE_WIDTH   = 72;
  localparam COUNTER_WIDTH = 12 * 32 + 7;
  localparam SNAP_WIDTH    = COUNTER_WIDTH + (SACK_EXPORT ? 64 : 0);

  localparam [IMAGE_WIDTH-1:0] IMAGE_RESET =
    {3'b000, 33'd0, 1'b0, EVICT_WAIT_RESET, LOW_WATER_RESET, TIMEOUT_TICKS_RESET, TICK_CYCLES_RESET};
  localparam [IMAGE_WIDTH-1:0] COMMAND_MASK =
    {1'b1, 2'b00, 33'd0, 1'b1, 8'd0, 7'd0, 4'd0, 16'd0};

  // WORD DECODE
  wire        hit       = ring_in_valid && ring_in_hop == 4'd0;
  wire        write_hit = hit && ring_in_write;
  wire [7:0]  addr      = ring_in_addr;
  wire [23:0] data      = ring_in_data[23:0];

  // RING REGISTERS
  reg [15:0] tick_cycles;
  reg [3:0]  timeout_ticks;
  reg [6:0]  low_water;
  reg [7:0]  evict_wait;
  reg [23:0] clear_psn;
  reg        clear_queued;
  reg [8:0]  clear_flow;
  reg [23:0] clear_flow_psn;
  reg        inject_queued;
  reg [1:0]  inject_mode;

  wire commands_taken;
  wire core_held;

  wire write_tick_cycles   = write_hit && addr == ADDR_TICK_CYCLES;
  wire write_timeout_ticks = write_hit && addr == ADDR_TIMEOUT_TICKS;
  wire write_low_water     = write_hit && addr == ADDR_LOW_WATER;
  wire write_evict_wait    = write_hit && addr == ADDR_EVICT_WAIT;
  wire write_clear_flow    = write_hit && addr == ADDR_CLEAR_FLOW;
  wire write_clear_psn     = write_hit && addr == ADDR_CLEAR_PSN;
  wire write_ecc_inject    = write_hit && addr == ADDR_ECC_INJECT;
  wire write_snapshot      = write_hit && addr == ADDR_SNAPSHOT;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      tick_cycles   <= TICK_CYCLES_RESET;
      timeout_ticks <= TIMEOUT_TICKS_RESET;
      low_water     <= LOW_WATER_RESET;
      evict_wait    <= EVICT_WAIT_RESET;
      clear_psn     <= 24'd0;
    end else begin
      if (write_tick_cycles) begin
        tick_cycles <= data[15:0];
      end
      if (write_timeout_ticks) begin
        timeout_ticks <= data[3:0];
      end
      if (write_low_water) begin
        low_water <= data[6:0];
      end
      if (write_evict_wait) begin
        evict_wait <= data[7:0];
      end
      if (write_clear_psn) begin
        clear_psn <= data[23:0];
      end
    end
  end

  // COMMAND QUEUE
  // One command of each kind waits for the next transfer. A second one of
  // the same kind replaces it, and commands written while the core is held
  // in reset are dropped.
  always @(posedge ring_clk) begin
    if (!ring_rst_n || core_held) begin
      clear_queued  <= 1'b0;
      inject_queued <= 1'b0;
    end else begin
      if (write_clear_flow) begin
        clear_queued <= 1'b1;
      end else if (commands_taken) begin
        clear_queued <= 1'b0;
      end
      if (write_ecc_inject) begin
        inject_queued <= 1'b1;
      end else if (commands_taken) begin
        inject_queued <= 1'b0;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      clear_flow     <= 9'd0;
      clear_flow_psn <= 24'd0;
      inject_mode    <= 2'd0;
    end else begin
      if (write_clear_flow) begin
        clear_flow     <= data[8:0];
        clear_flow_psn <= clear_psn;
      end
      if (write_ecc_inject) begin
        inject_mode <= data[1:0];
      end
    end
  end

  wire image_changed = write_tick_cycles || write_timeout_ticks || write_low_water ||
                       write_evict_wait || write_clear_flow || write_ecc_inject;

  wire [IMAGE_WIDTH-1:0] image_next = {inject_queued, inject_mode,
                                       clear_flow_psn, clear_flow, clear_queued,
                                       evict_wait, low_water, timeout_ticks, tick_cycles};

  // CROSSINGS
  wire [IMAGE_WIDTH-1:0] image_core;
  wire                   command_valid;
  wire [SNAP_WIDTH-1:0]  snap_copy;
  wire                   config_busy;
  wire                   snap_busy;

  wire [SNAP_WIDTH-1:0] snap_data;

  assign snap_data[COUNTER_WIDTH-1:0] = {free_segments, cnt_ecc_fatal, cnt_ecc_corrected, cnt_evictions,
                                         cnt_spill, cnt_releases, cnt_arrivals};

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

  assign cfg_tick_cycles   = image_core[15:0];
  assign cfg_timeout_ticks = image_core[19:16];
  assign cfg_low_water     = image_core[26:20];
  assign cfg_evict_wait    = image_core[34:27];
  assign cmd_clear_valid   = command_valid && image_core[35];
  assign cmd_clear_flow    = image_core[44:36];
  assign cmd_clear_psn     = image_core[68:45];
  assign cmd_inject_mode   = image_core[70:69];
  assign cmd_inject_valid  = command_valid && image_core[71];

  // READ VALUES
  // Counters sit in the copy in address order from 0x10, free segments last.
  wire [3:0]  counter_index = addr[3:0] - ADDR_COUNTER_FIRST[3:0];
  wire [31:0] counter_value = snap_copy[counter_index * 32 +: 32];

  reg        known;
  reg [31:0] value;

  always @(*) begin
    known = 1'b1;
    value = 32'd0;
    case (addr)
      ADDR_ID:            value = ID_READ;
      ADDR_TICK_CYCLES:   value = {16'd0, write_tick_cycles ? data[15:0] : tick_cycles};
      ADDR_TIMEOUT_TICKS: value = {28'd0, write_timeout_ticks ? data[3:0] : timeout_ticks};
      ADDR_LOW_WATER:     value = {25'd0, write_low_water ? data[6:0] : low_water};
      ADDR_EVICT_WAIT:    value = {24'd0, write_evict_wait ? data[7:0] : evict_wait};
      ADDR_CLEAR_FLOW:    value = 32'd0;
      ADDR_CLEAR_PSN:     value = {8'd0, write_clear_psn ? data[23:0] : clear_psn};
      ADDR_ECC_INJECT:    value = 32'd0;
      ADDR_SNAPSHOT:      value = 32'd0;
      ADDR_STATUS:        value = {29'd0, core_held, snap_busy, config_busy};
      ADDR_FREE_SEGMENTS: value = {25'd0, snap_copy[COUNTER_WIDTH-1 -: 7]};
      default: begin
        if (addr >= ADDR_COUNTER_FIRST && addr <= ADDR_COUNTER_LAST) begin
          value = counter_value;
        end else begin
          known = 1'b0;
        end
      end
    endcase
  end

  // SACK COUNTERS
  // Rev B adds them to the snapshot above free segments. The ring stage
  // stands in both branches, so that rev A's is left exactly as it was.
  generate
    if (SACK_EXPORT) begin : g_sack_counters
      wire        sack_known   = (addr == ADDR_SACK_DROPPED) || (addr == ADDR_SACK_MERGED);
      wire [31:0] sack_dropped = snap_copy[COUNTER_WIDTH +: 32];
      wire [31:0] sack_merged  = snap_copy[COUNTER_WIDTH+32 +: 32];
      wire        read_known   = known || sack_known;
      wire [31:0] read_value   = !sack_known ? value : (addr == ADDR_SACK_MERGED) ? sack_merged : sack_dropped;

      assign snap_data[SNAP_WIDTH-1:COUNTER_WIDTH] = {cnt_sack_merged, cnt_sack_dropped};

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
