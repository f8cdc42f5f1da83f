// Configuration and counter snapshot handshakes between a ring node and the core.
module rob_ring_config_crossing #(
  parameter                   IMAGE_WIDTH   = 8,
  parameter [IMAGE_WIDTH-1:0] IMAGE_RESET   = {IMAGE_WIDTH{1'b0}},
  parameter [IMAGE_WIDTH-1:0] COMMAND_MASK  = {IMAGE_WIDTH{1'b0}},  // one-shot command bits
  parameter                   SNAP_WIDTH    = 8
) (
  // RING SIDE
  input  wire                   ring_clk,
  input  wire                   ring_rst_n,
  input  wire [IMAGE_WIDTH-1:0] image_next,
  input  wire                   image_changed,
  output wire                   image_commands_taken,
  input  wire                   snap_start,
  output reg  [SNAP_WIDTH-1:0]  snap_copy,
  output wire                   config_busy,
  output wire                   snap_busy,
  output wire                   core_held,     // core in reset, or the ring end is

  // CORE SIDE
  input  wire                   clk,
  input  wire                   rst_n,
  output reg  [IMAGE_WIDTH-1:0] image_core,
  output reg                    command_valid,
  input  wire [SNAP_WIDTH-1:0]  snap_data
);

  // RING SIDE RESET VIEWS
  // The handshake flops on the ring side take the ring reset two cycles
  // late. The core end sees the reset through its synchroniser before the
  // request toggle or the image can move, so it never loads a changing image.
  reg ring_rst_late1_n;
  reg ring_rst_late2_n;

  always @(posedge ring_clk) begin
    ring_rst_late1_n <= ring_rst_n;
    ring_rst_late2_n <= ring_rst_late1_n;
  end

  wire core_quiet;
  wire core_quiet_sync;

  rob_sync #(.WIDTH(1)) u_core_quiet_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (core_quiet),
    .data_out (core_quiet_sync)
  );

  wire ring_hold = !ring_rst_n || !ring_rst_late2_n || !core_quiet_sync;

  // ACKNOWLEDGE TOGGLES
  // Acknowledges are used two cycles after synchronisation. An acknowledge
  // that the core end produced while re-aligning in reset therefore always
  // arrives after the ring end has seen that reset.
  reg        config_ack_core;
  reg        snap_ack_core;
  wire [1:0] ack_sync;
  reg  [1:0] ack_delay1;
  reg  [1:0] ack_delay2;

  rob_sync #(.WIDTH(2)) u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  ({snap_ack_core, config_ack_core}),
    .data_out (ack_sync)
  );

  always @(posedge ring_clk) begin
    ack_delay1 <= ack_sync;
    ack_delay2 <= ack_delay1;
  end

  wire config_ack_seen = ack_delay2[0];
  wire snap_ack_seen   = ack_delay2[1];

  // CONFIGURATION REQUEST
  reg                   config_req;
  reg                   config_dirty;
  reg                   config_first;
  reg [IMAGE_WIDTH-1:0] image_ring;

  wire config_idle     = config_ack_seen == config_req;
  wire config_send     = config_dirty && config_idle && !ring_hold;
  wire commands_queued = |(image_next & COMMAND_MASK);

  always @(posedge ring_clk) begin
    if (!ring_rst_late2_n) begin
      config_req   <= 1'b0;
      config_dirty <= 1'b1;
      config_first <= 1'b1;
      image_ring   <= IMAGE_RESET;
    end else if (ring_hold) begin
      config_dirty <= 1'b1;
      config_first <= 1'b1;
    end else if (config_send) begin
      config_req   <= !config_req;
      config_first <= 1'b0;
      // The first transfer after a reset carries no command. A command that
      // is already queued goes in the transfer after it.
      if (config_first) begin
        image_ring   <= image_next & ~COMMAND_MASK;
        config_dirty <= image_changed || commands_queued;
      end else begin
        image_ring   <= image_next;
        config_dirty <= image_changed;
      end
    end else if (image_changed) begin
      config_dirty <= 1'b1;
    end
  end

  assign image_commands_taken = config_send && !config_first;
  assign config_busy          = config_dirty || !config_idle;

  // SNAPSHOT REQUEST
  reg snap_req;
  reg snap_pending;
  reg snap_wait;
  reg snap_spoiled;

  wire snap_idle = snap_ack_seen == snap_req;

  always @(posedge ring_clk) begin
    if (!ring_rst_late2_n) begin
      snap_req     <= 1'b0;
      snap_pending <= 1'b0;
      snap_wait    <= 1'b0;
      snap_spoiled <= 1'b0;
    end else if (snap_wait) begin
      if (ring_hold) begin
        snap_spoiled <= 1'b1;
      end
      if (snap_idle) begin
        snap_wait <= 1'b0;
      end
      if (snap_start && !ring_hold) begin
        snap_pending <= 1'b1;
      end
    end else if (ring_hold) begin
      snap_pending <= 1'b0;
    end else if (snap_pending || snap_start) begin
      if (snap_idle) begin
        snap_req     <= !snap_req;
        snap_wait    <= 1'b1;
        snap_spoiled <= 1'b0;
        snap_pending <= 1'b0;
      end else begin
        snap_pending <= 1'b1;
      end
    end
  end

  // A snapshot that met a reset of either end is dropped, so the copies
  // never take a holding register that the core did not load for it.
  wire snap_done = snap_wait && snap_idle && !snap_spoiled && !ring_hold;

  reg [SNAP_WIDTH-1:0] snap_hold;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snap_copy <= {SNAP_WIDTH{1'b0}};
    end else if (snap_done) begin
      snap_copy <= snap_hold;
    end
  end

  assign snap_busy     = snap_pending || snap_wait;
  assign core_held     = ring_hold;

  // CORE SIDE RESET VIEW
  wire [1:0] req_sync;
  wire       ring_running;

  rob_sync #(.WIDTH(2)) u_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  ({snap_req, config_req}),
    .data_out (req_sync)
  );

  rob_sync #(.WIDTH(1)) u_ring_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (ring_rst_n),
    .data_out (ring_running)
  );

  wire core_align = !rst_n || !ring_running;

  reg core_aligning;

  always @(posedge clk) begin
    core_aligning <= core_align;
  end

  assign core_quiet = !core_aligning;

  // CORE SIDE CONFIGURATION
  // While either end is in reset the acknowledge follows the request, so
  // nothing is taken and no stale toggle edge survives the reset.
  reg config_first_core;

  always @(posedge clk) begin
    if (core_align) begin
      config_ack_core   <= req_sync[0];
      config_first_core <= 1'b1;
      command_valid     <= 1'b0;
    end else if (req_sync[0] != config_ack_core) begin
      config_ack_core   <= req_sync[0];
      config_first_core <= 1'b0;
      command_valid     <= !config_first_core;
    end else begin
      command_valid     <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      image_core <= IMAGE_RESET;
    end else if (!core_align && req_sync[0] != config_ack_core) begin
      image_core <= image_ring;
    end
  end

  // CORE SIDE SNAPSHOT
  always @(posedge clk) begin
    if (core_align) begin
      snap_ack_core <= req_sync[1];
    end else if (req_sync[1] != snap_ack_core) begin
      snap_ack_core <= req_sync[1];
    end
  end

  always @(posedge clk) begin
    if (!core_align && req_sync[1] != snap_ack_core) begin
      snap_hold <= snap_data;
    end
  end

endmodule
