// Slice back end: job dispatch, release and spill engines, descriptor banks and output ports.
module rob_slice_back #(
  parameter SEGMENTS = 64,
  parameter SEG_BITS = $clog2(SEGMENTS)
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,

  // job bus from S4
  input  wire                job_valid,
  input  wire [1:0]          job_kind,
  input  wire [8:0]          job_flow,
  input  wire [23:0]         job_psn,
  input  wire [19:0]         job_handle,
  input  wire [11:0]         job_length,
  input  wire [SEG_BITS-1:0] job_segment,
  input  wire [3:0]          job_run,
  input  wire [15:0]         job_mask,
  input  wire [2:0]          job_reason,
  input  wire [1:0]          job_inject,
  input  wire                job_detach,
  output wire                job_accept_ok,
  output wire                seg_free_valid,
  output wire [SEG_BITS-1:0] seg_free_id,

  // release port
  output wire                rel_valid,
  output wire [8:0]          rel_flow,
  output wire [23:0]         rel_psn,
  output wire [19:0]         rel_handle,
  output wire [11:0]         rel_length,
  output wire                rel_error,
  input  wire                rel_credit,

  // spill port
  output wire                spill_valid,
  output wire [8:0]          spill_flow,
  output wire [23:0]         spill_psn,
  output wire [19:0]         spill_handle,
  output wire [11:0]         spill_length,
  output wire [2:0]          spill_reason,
  output wire                spill_error,
  input  wire                spill_credit,

  // counters
  output reg  [31:0]         cnt_releases,
  output wire [223:0]        cnt_spill,
  output reg  [31:0]         cnt_ecc_corrected,
  output reg  [31:0]         cnt_ecc_fatal
);

  // SIZES
  // job_accept_ok shows the queues after the edge that loads it. The front
  // decides S1 on it and fills the job register three edges later, so four
  // jobs can still arrive after it falls, all for one queue at worst.
  localparam ACCEPT_ROOM   = 4;
  localparam RELEASE_DEPTH = 32;
  localparam SPILL_DEPTH   = 8;
  localparam WRITE_DEPTH   = 8;
  // A detached segment waits for the release reads queued before it, so the
  // detached queue fills with the release backlog and takes the release
  // queue's depth (specification, Back-end queues).
  localparam FREE_DEPTH    = 32;

  // Read counts must cover every read that can be queued and not issued.
  localparam RELEASE_READS = 15 * (RELEASE_DEPTH + 1);
  localparam SPILL_READS   = 15 * (SPILL_DEPTH + 1);
  localparam POSITION_BITS = $clog2((RELEASE_READS > SPILL_READS ? RELEASE_READS : SPILL_READS) + 1);

  localparam [1:0] KIND_RELEASE       = 2'd0;
  localparam [1:0] KIND_HOLD          = 2'd1;
  localparam [1:0] KIND_SPILL_ONE     = 2'd2;
  localparam [1:0] KIND_SPILL_SEGMENT = 2'd3;

  // JOB ORDER
  wire                     release_advance;
  wire                     spill_advance;
  wire [POSITION_BITS-1:0] release_issued;
  wire [POSITION_BITS-1:0] release_queued;
  wire                     release_room;
  wire                     spill_room;
  wire                     write_room;

  rob_slice_jobs #(
    .SEG_BITS      (SEG_BITS),
    .FREE_DEPTH    (FREE_DEPTH),
    .ROOM          (ACCEPT_ROOM),
    .POSITION_BITS (POSITION_BITS)
  ) u_jobs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .job_valid       (job_valid),
    .job_kind        (job_kind),
    .job_slot        (job_psn[3:0]),
    .job_segment     (job_segment),
    .job_run         (job_run),
    .job_mask        (job_mask),
    .job_detach      (job_detach),
    .release_advance (release_advance),
    .spill_advance   (spill_advance),
    .release_issued  (release_issued),
    .release_queued  (release_queued),
    .release_room    (release_room),
    .spill_room      (spill_room),
    .write_room      (write_room),
    .job_accept_ok   (job_accept_ok),
    .seg_free_valid  (seg_free_valid),
    .seg_free_id     (seg_free_id)
  );

  // RELEASE ENGINE
  wire                hold_ordered;
  wire                release_credit_available;
  wire                release_request;
  wire [SEG_BITS-1:0] release_segment;
  wire [3:0]          release_slot;
  wire                release_grant;
  wire                release_issue;
  wire                release_issue_read;
  wire [8:0]          release_issue_flow;
  wire [23:0]         release_issue_psn;
  wire [19:0]         release_issue_handle;
  wire [11:0]         release_issue_length;

  rob_slice_release #(
    .SEG_BITS (SEG_BITS),
    .DEPTH    (RELEASE_DEPTH),
    .ROOM     (ACCEPT_ROOM)
  ) u_release (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .job_push         (job_valid && job_kind == KIND_RELEASE),
    .job_flow         (job_flow),
    .job_psn          (job_psn),
    .job_handle       (job_handle),
    .job_length       (job_length),
    .job_segment      (job_segment),
    .job_run          (job_run),
    .room             (release_room),
    .check_segment    (job_segment),
    .check_slot       (job_psn[3:0]),
    .check_pending    (hold_ordered),
    .credit_available (release_credit_available),
    .read_request     (release_request),
    .read_segment     (release_segment),
    .read_slot        (release_slot),
    .read_grant       (release_grant),
    .read_issue       (release_advance),
    .issue            (release_issue),
    .issue_read       (release_issue_read),
    .issue_flow       (release_issue_flow),
    .issue_psn        (release_issue_psn),
    .issue_handle     (release_issue_handle),
    .issue_length     (release_issue_length)
  );

  // SPILL ENGINE
  wire                spill_credit_available;
  wire                spill_request;
  wire [SEG_BITS-1:0] spill_segment;
  wire [3:0]          spill_slot;
  wire                spill_grant;
  wire                spill_issue;
  wire                spill_issue_read;
  wire [11:0]         spill_issue_tag;
  wire [23:0]         spill_issue_psn;
  wire [19:0]         spill_issue_handle;
  wire [11:0]         spill_issue_length;

  rob_slice_spill #(
    .SEG_BITS (SEG_BITS),
    .DEPTH    (SPILL_DEPTH),
    .ROOM     (ACCEPT_ROOM)
  ) u_spill (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .job_push         (job_valid && (job_kind == KIND_SPILL_ONE || job_kind == KIND_SPILL_SEGMENT)),
    .job_segment_read (job_kind == KIND_SPILL_SEGMENT),
    .job_flow         (job_flow),
    .job_psn          (job_psn),
    .job_handle       (job_handle),
    .job_length       (job_length),
    .job_reason       (job_reason),
    .job_segment      (job_segment),
    .job_mask         (job_mask),
    .room             (spill_room),
    .credit_available (spill_credit_available),
    .read_request     (spill_request),
    .read_segment     (spill_segment),
    .read_slot        (spill_slot),
    .read_grant       (spill_grant),
    .read_issue       (spill_advance),
    .issue            (spill_issue),
    .issue_read       (spill_issue_read),
    .issue_tag        (spill_issue_tag),
    .issue_psn        (spill_issue_psn),
    .issue_handle     (spill_issue_handle),
    .issue_length     (spill_issue_length)
  );

  // DESCRIPTOR BANKS
  wire [62:0] release_code;
  wire [62:0] spill_code;

  rob_slice_banks #(
    .SEG_BITS      (SEG_BITS),
    .DEPTH         (WRITE_DEPTH),
    .ROOM          (ACCEPT_ROOM),
    .POSITION_BITS (POSITION_BITS)
  ) u_banks (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hold_push         (job_valid && job_kind == KIND_HOLD),
    .hold_segment      (job_segment),
    .hold_psn          (job_psn),
    .hold_handle       (job_handle),
    .hold_length       (job_length),
    .hold_inject       (job_inject),
    .hold_ordered      (hold_ordered),
    .hold_release_mark (release_queued),
    .release_issued    (release_issued),
    .release_advance   (release_advance),
    .release_request   (release_request),
    .release_segment   (release_segment),
    .release_slot      (release_slot),
    .release_grant     (release_grant),
    .spill_request     (spill_request),
    .spill_segment     (spill_segment),
    .spill_slot        (spill_slot),
    .spill_grant       (spill_grant),
    .release_code      (release_code),
    .spill_code        (spill_code),
    .write_room        (write_room)
  );

  // OUTPUT PORTS
  wire release_corrected;
  wire release_fatal;
  wire spill_corrected;
  wire spill_fatal;

  rob_slice_output #(
    .TAG_BITS (9),
    .CREDITS  (8)
  ) u_release_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue            (release_issue),
    .issue_read       (release_issue_read),
    .issue_tag        (release_issue_flow),
    .issue_psn        (release_issue_psn),
    .issue_handle     (release_issue_handle),
    .issue_length     (release_issue_length),
    .credit_available (release_credit_available),
    .read_code        (release_code),
    .credit_return    (rel_credit),
    .out_valid        (rel_valid),
    .out_tag          (rel_flow),
    .out_psn          (rel_psn),
    .out_handle       (rel_handle),
    .out_length       (rel_length),
    .out_error        (rel_error),
    .ecc_corrected    (release_corrected),
    .ecc_fatal        (release_fatal)
  );

  rob_slice_output #(
    .TAG_BITS (12),
    .CREDITS  (4)
  ) u_spill_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue            (spill_issue),
    .issue_read       (spill_issue_read),
    .issue_tag        (spill_issue_tag),
    .issue_psn        (spill_issue_psn),
    .issue_handle     (spill_issue_handle),
    .issue_length     (spill_issue_length),
    .credit_available (spill_credit_available),
    .read_code        (spill_code),
    .credit_return    (spill_credit),
    .out_valid        (spill_valid),
    .out_tag          ({spill_reason, spill_flow}),
    .out_psn          (spill_psn),
    .out_handle       (spill_handle),
    .out_length       (spill_length),
    .out_error        (spill_error),
    .ecc_corrected    (spill_corrected),
    .ecc_fatal        (spill_fatal)
  );

  // COUNTERS
  reg [31:0] spill_count [0:6];
  integer r;

  always @(posedge clk) begin
    if (!rst_n) begin
      cnt_releases      <= 32'd0;
      cnt_ecc_corrected <= 32'd0;
      cnt_ecc_fatal     <= 32'd0;
      for (r = 0; r < 7; r = r + 1)
        spill_count[r] <= 32'd0;
    end else begin
      cnt_releases      <= cnt_releases + {31'd0, rel_valid};
      cnt_ecc_corrected <= cnt_ecc_corrected + {31'd0, release_corrected} + {31'd0, spill_corrected};
      cnt_ecc_fatal     <= cnt_ecc_fatal + {31'd0, release_fatal} + {31'd0, spill_fatal};
      for (r = 0; r < 7; r = r + 1) begin
        if (spill_valid && spill_reason == r[2:0])
          spill_count[r] <= spill_count[r] + 32'd1;
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < 7; g = g + 1) begin : g_spill_count
      assign cnt_spill[32*g +: 32] = spill_count[g];
    end
  endgenerate

endmodule
