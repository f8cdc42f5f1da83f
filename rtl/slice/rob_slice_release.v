// Release engine: the carried descriptor, then the held run, one a cycle.
module rob_slice_release #(
  parameter SEG_BITS = 6,
  parameter DEPTH    = 16,
  parameter ROOM     = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,

  // release job from the job bus
  input  wire                job_push,
  input  wire [8:0]          job_flow,
  input  wire [23:0]         job_psn,
  input  wire [19:0]         job_handle,
  input  wire [11:0]         job_length,
  input  wire [SEG_BITS-1:0] job_segment,
  input  wire [3:0]          job_run,
  output wire                room,

  // older reads of a slot about to be written
  input  wire [SEG_BITS-1:0] check_segment,
  input  wire [3:0]          check_slot,
  output wire                check_pending,

  // slot read at S5
  input  wire                credit_available,
  output wire                read_request,
  output wire [SEG_BITS-1:0] read_segment,
  output wire [3:0]          read_slot,
  input  wire                read_grant,
  output wire                read_issue,

  // descriptor issued at S5
  output wire                issue,
  output wire                issue_read,
  output wire [8:0]          issue_flow,
  output wire [23:0]         issue_psn,
  output wire [19:0]         issue_handle,
  output wire [11:0]         issue_length
);

  localparam WIDTH = 9 + 24 + 20 + 12 + SEG_BITS + 4;

  // JOB QUEUE
  wire                   queue_empty;
  wire [WIDTH-1:0]       queue_head;
  wire                   queue_push;
  wire                   queue_pop;
  wire [DEPTH-1:0]       queue_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [DEPTH*WIDTH-1:0] queue_entries;   // only segment, first slot and run are searched
  /* verilator lint_on UNUSEDSIGNAL */

  rob_slice_job_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH),
    .ROOM  (ROOM)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (queue_push),
    .push_entry  ({job_flow, job_psn, job_handle, job_length, job_segment, job_run}),
    .pop         (queue_pop),
    .empty       (queue_empty),
    .head_entry  (queue_head),
    .room        (room),
    .entry_valid (queue_valid),
    .entries     (queue_entries)
  );

  // CURRENT JOB
  reg                current_valid;
  reg                current_carried;    // carried descriptor not yet issued
  reg [8:0]          current_flow;
  reg [23:0]         current_psn;        // PSN of the next descriptor
  reg [19:0]         current_handle;
  reg [11:0]         current_length;
  reg [SEG_BITS-1:0] current_segment;
  reg [3:0]          current_remaining;  // slot reads left

  // An idle engine with an empty queue issues the carried descriptor straight
  // from the job bus, so an in-order arrival loses no cycle here.
  wire direct = job_push && !current_valid && queue_empty;

  assign read_request = current_valid && !current_carried && credit_available;
  assign read_segment = current_segment;
  assign read_slot    = current_psn[3:0];
  assign read_issue   = read_request && read_grant;

  wire carried_issue = credit_available && ((current_valid && current_carried) || direct);

  assign issue        = carried_issue || read_issue;
  assign issue_read   = current_valid && !current_carried;
  assign issue_flow   = current_valid ? current_flow : job_flow;
  assign issue_psn    = current_valid ? current_psn : job_psn;
  assign issue_handle = current_valid ? current_handle : job_handle;
  assign issue_length = current_valid ? current_length : job_length;

  wire current_finish = current_valid &&
    ((current_carried && credit_available && current_remaining == 4'd0) ||
     (!current_carried && read_issue && current_remaining == 4'd1));

  wire current_free = !current_valid || current_finish;

  // LOAD AND ADVANCE
  assign queue_pop  = current_free && !queue_empty;
  assign queue_push = job_push && !(current_free && queue_empty);

  wire [8:0]          load_flow    = queue_empty ? job_flow : queue_head[WIDTH-1 -: 9];
  wire [23:0]         load_psn     = queue_empty ? job_psn : queue_head[WIDTH-10 -: 24];
  wire [19:0]         load_handle  = queue_empty ? job_handle : queue_head[WIDTH-34 -: 20];
  wire [11:0]         load_length  = queue_empty ? job_length : queue_head[WIDTH-54 -: 12];
  wire [SEG_BITS-1:0] load_segment = queue_empty ? job_segment : queue_head[SEG_BITS+3:4];
  wire [3:0]          load_run     = queue_empty ? job_run : queue_head[3:0];
  wire                load         = current_free && (!queue_empty || job_push);
  wire                load_issued  = direct && credit_available;

  always @(posedge clk) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      current_carried <= 1'b0;
    end else if (load) begin
      current_valid   <= !(load_issued && load_run == 4'd0);
      current_carried <= !load_issued;
    end else begin
      if (current_finish)
        current_valid <= 1'b0;
      if (carried_issue)
        current_carried <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      current_flow      <= load_flow;
      current_psn       <= load_issued ? load_psn + 24'd1 : load_psn;
      current_handle    <= load_handle;
      current_length    <= load_length;
      current_segment   <= load_segment;
      current_remaining <= load_run;
    end else if (issue) begin
      current_psn <= current_psn + 24'd1;
      if (read_issue)
        current_remaining <= current_remaining - 4'd1;
    end
  end

  // PENDING READS OF A SLOT
  // A slot write must wait only for an older read of the same slot, which
  // exists when a flow keeps its segment and its PSNs come round to a slot
  // whose release read is still queued. Each waiting job and the current
  // one are searched for the slot in the run that they have yet to read.
  wire [DEPTH-1:0] queue_hit;

  genvar q;
  generate
    for (q = 0; q < DEPTH; q = q + 1) begin : g_search
      wire [3:0]          entry_slot    = queue_entries[q*WIDTH + WIDTH-30 -: 4];   // psn[3:0]
      wire [SEG_BITS-1:0] entry_segment = queue_entries[q*WIDTH + 4 +: SEG_BITS];
      wire [3:0]          entry_run     = queue_entries[q*WIDTH +: 4];
      wire [3:0]          distance      = check_slot - entry_slot - 4'd1;         // from the first PSN of its run

      assign queue_hit[q] = queue_valid[q] && entry_segment == check_segment && distance < entry_run;
    end
  endgenerate

  wire [3:0] current_first    = current_carried ? current_psn[3:0] + 4'd1 : current_psn[3:0];
  wire [3:0] current_distance = check_slot - current_first;
  wire       current_hit      = current_valid && current_segment == check_segment &&
                                current_distance < current_remaining;

  assign check_pending = current_hit || (queue_hit != {DEPTH{1'b0}});

endmodule
