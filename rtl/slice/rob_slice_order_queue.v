// Shift-register queue whose entries wait for every older slot read to issue.
module rob_slice_order_queue #(
  parameter PAYLOAD_BITS  = 8,
  parameter DEPTH         = 8,
  parameter ROOM          = 4,   // free entries needed to keep accepting jobs
  parameter POSITION_BITS = 8,
  parameter SPILL_ORDER   = 1    // entries also wait for older spill reads
) (
  input  wire                          clk,
  input  wire                          rst_n,
  input  wire                          scan_en,

  input  wire                          push,
  input  wire [PAYLOAD_BITS-1:0]       push_payload,
  input  wire                          push_ordered,        // the entry waits for its release mark
  input  wire [POSITION_BITS-1:0]      push_release_mark,   // release reads queued ahead of the entry
  input  wire [POSITION_BITS-1:0]      push_spill_mark,     // spill reads queued ahead of the entry
  input  wire                          pop,

  input  wire [POSITION_BITS-1:0]      release_issued,      // release reads issued so far
  input  wire                          release_advance,     // a release read issues this cycle
  input  wire [POSITION_BITS-1:0]      spill_issued,
  input  wire                          spill_advance,

  output wire                          head_ready,
  output wire [PAYLOAD_BITS-1:0]       head_payload,
  output wire [DEPTH-1:0]              entry_valid,
  output wire [DEPTH-1:0]              entry_release_done,
  output wire [DEPTH-1:0]              entry_spill_done,
  output wire [DEPTH*PAYLOAD_BITS-1:0] entry_payload,
  output wire                          room,
  output wire                          urgent
);

  reg [DEPTH-1:0]               valid;           // thermometer, entry 0 is the oldest
  reg [DEPTH-1:0]               release_done;    // every older release read has issued
  reg [DEPTH-1:0]               spill_done;      // every older spill read has issued
  wire [DEPTH*PAYLOAD_BITS-1:0]  payload;
  wire [DEPTH*POSITION_BITS-1:0] release_mark;
  wire [DEPTH*POSITION_BITS-1:0] spill_mark;

  // MARK CHECKS
  // An issued count moves by at most one a cycle and never passes a mark
  // ahead of it, so the cycle it reaches the mark is found by equality.
  wire [POSITION_BITS-1:0] release_issued_next = release_issued + {{(POSITION_BITS-1){1'b0}}, release_advance};
  wire [POSITION_BITS-1:0] spill_issued_next   = spill_issued + {{(POSITION_BITS-1){1'b0}}, spill_advance};

  wire push_release_done = !push_ordered || (push_release_mark == release_issued_next);
  wire push_spill_done   = (push_spill_mark == spill_issued_next);

  reg [DEPTH-1:0] release_done_next;
  reg [DEPTH-1:0] spill_done_next;
  integer i;
  integer j;

  always @(*) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      release_done_next[i] = valid[i] &&
        (release_done[i] || release_mark[i*POSITION_BITS +: POSITION_BITS] == release_issued_next);
      spill_done_next[i] = valid[i] &&
        (spill_done[i] || spill_mark[i*POSITION_BITS +: POSITION_BITS] == spill_issued_next);
    end
  end

  // SHIFT AND LOAD
  wire [DEPTH-1:0] valid_shifted = pop ? {1'b0, valid[DEPTH-1:1]} : valid;
  wire [DEPTH-1:0] load_slot     = push ? (~valid_shifted & {valid_shifted[DEPTH-2:0], 1'b1}) : {DEPTH{1'b0}};

  wire [DEPTH-1:0]               release_done_above = {1'b0, release_done_next[DEPTH-1:1]};
  wire [DEPTH-1:0]               spill_done_above   = {1'b0, spill_done_next[DEPTH-1:1]};
  wire [DEPTH*PAYLOAD_BITS-1:0]  payload_above      = {{PAYLOAD_BITS{1'b0}}, payload[DEPTH*PAYLOAD_BITS-1:PAYLOAD_BITS]};
  wire [DEPTH*POSITION_BITS-1:0] release_mark_above = {{POSITION_BITS{1'b0}}, release_mark[DEPTH*POSITION_BITS-1:POSITION_BITS]};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [DEPTH*POSITION_BITS-1:0] spill_mark_above   = {{POSITION_BITS{1'b0}}, spill_mark[DEPTH*POSITION_BITS-1:POSITION_BITS]};
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (!rst_n) begin
      valid        <= {DEPTH{1'b0}};
      release_done <= {DEPTH{1'b0}};
      spill_done   <= {DEPTH{1'b0}};
    end else begin
      valid <= valid_shifted | load_slot;
      for (j = 0; j < DEPTH; j = j + 1) begin
        if (load_slot[j]) begin
          release_done[j] <= push_release_done;
          spill_done[j]   <= push_spill_done;
        end else if (pop) begin
          release_done[j] <= release_done_above[j];
          spill_done[j]   <= spill_done_above[j];
        end else begin
          release_done[j] <= release_done_next[j];
          spill_done[j]   <= spill_done_next[j];
        end
      end
    end
  end

  // Payload and marks move only on a load or a pop, so each entry is clock gated.
  genvar g;
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : g_entry
      wire                     entry_clk;
      reg [PAYLOAD_BITS-1:0]   entry_payload_q;
      reg [POSITION_BITS-1:0]  entry_release_mark;

      rob_clock_gate u_gate (
        .clk       (clk),
        .enable    (load_slot[g] || pop),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (load_slot[g]) begin
          entry_payload_q    <= push_payload;
          entry_release_mark <= push_release_mark;
        end else begin
          entry_payload_q    <= payload_above[g*PAYLOAD_BITS +: PAYLOAD_BITS];
          entry_release_mark <= release_mark_above[g*POSITION_BITS +: POSITION_BITS];
        end
      end

      assign payload[g*PAYLOAD_BITS +: PAYLOAD_BITS]       = entry_payload_q;
      assign release_mark[g*POSITION_BITS +: POSITION_BITS] = entry_release_mark;

      if (SPILL_ORDER) begin : g_spill_mark
        reg [POSITION_BITS-1:0] entry_spill_mark;

        always @(posedge entry_clk) begin
          if (load_slot[g])
            entry_spill_mark <= push_spill_mark;
          else
            entry_spill_mark <= spill_mark_above[g*POSITION_BITS +: POSITION_BITS];
        end

        assign spill_mark[g*POSITION_BITS +: POSITION_BITS] = entry_spill_mark;
      end else begin : g_no_spill_mark
        assign spill_mark[g*POSITION_BITS +: POSITION_BITS] = {POSITION_BITS{1'b0}};
      end
    end
  endgenerate

  // OUTPUTS
  wire [DEPTH-1:0] spill_clear = SPILL_ORDER ? spill_done : valid;

  assign head_ready         = valid[0] && release_done[0] && spill_clear[0];
  assign head_payload       = payload[PAYLOAD_BITS-1:0];
  assign entry_valid        = valid;
  assign entry_release_done = release_done;
  assign entry_spill_done   = spill_clear;
  assign entry_payload      = payload;

  // Room counts the occupancy after this edge. Urgent uses the present one,
  // so a queue that holds arrivals back also takes its bank first.
  assign room   = !(valid_shifted[DEPTH-ROOM] || load_slot[DEPTH-ROOM]);
  assign urgent = valid[DEPTH-ROOM];

endmodule
