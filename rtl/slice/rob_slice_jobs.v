// Job order bookkeeping: read positions, detached segments and job acceptance.
module rob_slice_jobs #(
  parameter SEG_BITS      = 6,
  parameter FREE_DEPTH    = 16,
  parameter ROOM          = 4,
  parameter POSITION_BITS = 8
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     scan_en,

  input  wire                     job_valid,
  input  wire [1:0]               job_kind,
  input  wire [3:0]               job_slot,        // psn[3:0]
  input  wire [SEG_BITS-1:0]      job_segment,
  input  wire [3:0]               job_run,
  input  wire [15:0]              job_mask,
  input  wire                     job_detach,

  input  wire                     release_advance, // release slot read issued
  input  wire                     spill_advance,   // spill slot read issued
  output reg  [POSITION_BITS-1:0] release_issued,
  output reg  [POSITION_BITS-1:0] release_queued,

  input  wire                     release_room,
  input  wire                     spill_room,
  input  wire                     write_room,
  output reg                      job_accept_ok,

  output reg                      seg_free_valid,
  output reg  [SEG_BITS-1:0]      seg_free_id
);

  localparam [1:0] KIND_RELEASE       = 2'd0;
  localparam [1:0] KIND_SPILL_SEGMENT = 2'd3;

  localparam [POSITION_BITS-1:0] POSITION_STEP = 1;

  reg [POSITION_BITS-1:0] spill_issued;
  reg [POSITION_BITS-1:0] spill_queued;

  // READS OF THE NEW JOB
  // Reads are counted per engine in job order. A job's reads are numbered
  // from the queued count when it arrives, and each engine issues its reads
  // in that order, so "every older read has issued" is a compare of counts.
  wire [15:0] spill_held = job_mask & ~(16'd1 << job_slot);
  reg  [4:0]  spill_reads;
  integer i;

  always @(*) begin
    spill_reads = 5'd0;
    for (i = 0; i < 16; i = i + 1)
      spill_reads = spill_reads + {4'd0, spill_held[i]};
  end

  wire [POSITION_BITS-1:0] release_job_reads =
    (job_valid && job_kind == KIND_RELEASE) ? {{(POSITION_BITS-4){1'b0}}, job_run} : {POSITION_BITS{1'b0}};
  wire [POSITION_BITS-1:0] spill_job_reads =
    (job_valid && job_kind == KIND_SPILL_SEGMENT) ? {{(POSITION_BITS-5){1'b0}}, spill_reads} : {POSITION_BITS{1'b0}};

  wire [POSITION_BITS-1:0] release_queued_next = release_queued + release_job_reads;
  wire [POSITION_BITS-1:0] spill_queued_next   = spill_queued + spill_job_reads;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_issued <= {POSITION_BITS{1'b0}};
      spill_issued   <= {POSITION_BITS{1'b0}};
      release_queued <= {POSITION_BITS{1'b0}};
      spill_queued   <= {POSITION_BITS{1'b0}};
    end else begin
      if (release_advance)
        release_issued <= release_issued + POSITION_STEP;
      if (spill_advance)
        spill_issued <= spill_issued + POSITION_STEP;
      release_queued <= release_queued_next;
      spill_queued   <= spill_queued_next;
    end
  end

  // DETACHED SEGMENTS
  // A detached segment waits until the reads of its own job and of every
  // older job have issued.
  wire                free_ready;
  wire [SEG_BITS-1:0] free_segment;
  wire                free_room;

  /* verilator lint_off PINCONNECTEMPTY */
  rob_slice_order_queue #(
    .PAYLOAD_BITS  (SEG_BITS),
    .DEPTH         (FREE_DEPTH),
    .ROOM          (ROOM),
    .POSITION_BITS (POSITION_BITS)
  ) u_detached (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .push               (job_valid && job_detach),
    .push_payload       (job_segment),
    .push_ordered       (1'b1),
    .push_release_mark  (release_queued_next),
    .push_spill_mark    (spill_queued_next),
    .pop                (free_ready),
    .release_issued     (release_issued),
    .release_advance    (release_advance),
    .spill_issued       (spill_issued),
    .spill_advance      (spill_advance),
    .head_ready         (free_ready),
    .head_payload       (free_segment),
    .entry_valid        (),
    .entry_release_done (),
    .entry_spill_done   (),
    .entry_payload      (),
    .room               (free_room),
    .urgent             ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always @(posedge clk) begin
    if (!rst_n) begin
      seg_free_valid <= 1'b0;
      seg_free_id    <= {SEG_BITS{1'b0}};
    end else begin
      seg_free_valid <= free_ready;
      if (free_ready)
        seg_free_id <= free_segment;
    end
  end

  // ACCEPTANCE
  always @(posedge clk) begin
    if (!rst_n)
      job_accept_ok <= 1'b0;
    else
      job_accept_ok <= release_room && spill_room && write_room && free_room;
  end

endmodule
