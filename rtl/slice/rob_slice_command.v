// Clear command queue and S1 selection between arrivals and commands.
module rob_slice_command #(
  parameter SEGMENTS = 64,
  parameter SEG_BITS = $clog2(SEGMENTS)
) (
  input  wire                clk,
  input  wire                rst_n,

  input  wire                sweep_done,
  input  wire                job_accept_ok,
  input  wire [7:0]          cfg_evict_wait,

  input  wire                cmd_clear_valid,
  input  wire [8:0]          cmd_clear_flow,
  input  wire [23:0]         cmd_clear_psn,

  input  wire                evict_valid,
  input  wire [8:0]          evict_flow,
  input  wire [SEG_BITS-1:0] evict_segment,
  input  wire [2:0]          evict_reason,
  output wire                evict_taken,

  input  wire                arrival_valid,
  input  wire [8:0]          arrival_flow,
  input  wire [23:0]         arrival_psn,
  input  wire [19:0]         arrival_handle,
  input  wire [11:0]         arrival_length,
  output wire                arrival_taken,

  output wire                s1_valid,
  output reg  [1:0]          s1_kind,
  output reg  [8:0]          s1_flow,
  output reg  [23:0]         s1_psn,
  output wire [19:0]         s1_handle,
  output wire [11:0]         s1_length,
  output wire [SEG_BITS-1:0] s1_segment,
  output reg  [2:0]          s1_reason
);

  localparam KIND_ARRIVAL = 2'd0;
  localparam KIND_EVICT   = 2'd1;
  localparam KIND_CLEAR   = 2'd2;
  localparam REASON_CLEARED = 3'd6;
  localparam [2:0] CLEAR_DEPTH = 3'd4;

  // CLEAR QUEUE
  // Four entries absorb ring commands written while the slice stalls on
  // release or spill credits. A command beyond that is dropped.
  reg [32:0] clear_entry [0:CLEAR_DEPTH-1];
  reg [1:0]  clear_read;
  reg [1:0]  clear_write;
  reg [2:0]  clear_count;

  wire clear_waiting = (clear_count != 3'd0);
  wire clear_full    = (clear_count == CLEAR_DEPTH);
  wire clear_push    = cmd_clear_valid && !clear_full;
  wire clear_pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_read  <= 2'd0;
      clear_write <= 2'd0;
      clear_count <= 3'd0;
    end else begin
      if (clear_pop)
        clear_read <= clear_read + 2'd1;
      if (clear_push)
        clear_write <= clear_write + 2'd1;
      if (clear_push && !clear_pop)
        clear_count <= clear_count + 3'd1;
      else if (clear_pop && !clear_push)
        clear_count <= clear_count - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (clear_push)
      clear_entry[clear_write] <= {cmd_clear_flow, cmd_clear_psn};
  end

  wire [32:0] clear_head = clear_entry[clear_read];

  // S1 ARBITRATION
  // A command enters S1 only behind an empty S2 slot. Its context then never
  // comes from the S4 loop register, which keeps eviction arithmetic out of
  // the loop.
  reg        issued_last;
  reg [7:0]  wait_count;

  wire can_issue      = sweep_done && job_accept_ok;
  wire command_waiting = clear_waiting || evict_valid;
  wire wait_expired   = (wait_count >= cfg_evict_wait);
  wire command_turn   = command_waiting && (!arrival_valid || wait_expired);
  wire command_taken  = can_issue && command_turn && !issued_last;

  assign arrival_taken = can_issue && arrival_valid && !command_turn;
  assign clear_pop     = command_taken && clear_waiting;
  assign evict_taken   = command_taken && !clear_waiting;

  always @(posedge clk) begin
    if (!rst_n) begin
      issued_last <= 1'b0;
      wait_count  <= 8'd0;
    end else begin
      issued_last <= command_taken || arrival_taken;
      if (!command_waiting || command_taken)
        wait_count <= 8'd0;
      else if (wait_count != 8'hff)
        wait_count <= wait_count + 8'd1;
    end
  end

  // S1 ITEM
  assign s1_valid   = command_taken || arrival_taken;
  assign s1_handle  = arrival_handle;
  assign s1_length  = arrival_length;
  assign s1_segment = evict_segment;

  always @(*) begin
    if (clear_pop) begin
      s1_kind   = KIND_CLEAR;
      s1_flow   = clear_head[32:24];
      s1_psn    = clear_head[23:0];
      s1_reason = REASON_CLEARED;
    end else if (evict_taken) begin
      s1_kind   = KIND_EVICT;
      s1_flow   = evict_flow;
      s1_psn    = arrival_psn;
      s1_reason = evict_reason;
    end else begin
      s1_kind   = KIND_ARRIVAL;
      s1_flow   = arrival_flow;
      s1_psn    = arrival_psn;
      s1_reason = evict_reason;
    end
  end

endmodule
