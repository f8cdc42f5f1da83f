// Spill engine: single spills and evicted segments in PSN order, one record a cycle.
module rob_slice_spill #(
  parameter SEG_BITS = 6,
  parameter DEPTH    = 8,
  parameter ROOM     = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,

  // spill job from the job bus
  input  wire                job_push,
  input  wire                job_segment_read,   // spill_segment, else spill_one
  input  wire [8:0]          job_flow,
  input  wire [23:0]         job_psn,
  input  wire [19:0]         job_handle,
  input  wire [11:0]         job_length,
  input  wire [2:0]          job_reason,
  input  wire [SEG_BITS-1:0] job_segment,
  input  wire [15:0]         job_mask,
  output wire                room,

  // slot read at S5
  input  wire                credit_available,
  output wire                read_request,
  output wire [SEG_BITS-1:0] read_segment,
  output wire [3:0]          read_slot,
  input  wire                read_grant,
  output wire                read_issue,

  // record issued at S5
  output wire                issue,
  output wire                issue_read,
  output wire [11:0]         issue_tag,          // {reason, flow}
  output wire [23:0]         issue_psn,
  output wire [19:0]         issue_handle,
  output wire [11:0]         issue_length
);

  // A queued job carries either the descriptor of a single spill or the
  // segment and order mask of a segment spill, in the same field.
  localparam WIDTH = 1 + 9 + 24 + 3 + 32;

  // PSN ORDER
  // Bit i of the order mask stands for PSN head+1+i. The head's own slot is
  // dropped, since offset 0 is never held.
  reg [14:0] job_order_mask;
  integer i;

  always @(*) begin
    for (i = 0; i < 15; i = i + 1)
      job_order_mask[i] = job_mask[(job_psn[3:0] + i[3:0] + 4'd1) & 4'hF];
  end

  // A segment spill that holds nothing carries only a detach and is not queued.
  wire job_take = job_push && !(job_segment_read && job_order_mask == 15'd0);

  // JOB QUEUE
  wire             queue_empty;
  wire [WIDTH-1:0] queue_head;
  wire             queue_push;
  wire             queue_pop;
  wire [31:0] job_payload = job_segment_read ? {{(17-SEG_BITS){1'b0}}, job_segment, job_order_mask}
                                             : {job_handle, job_length};
  wire [WIDTH-1:0] job_entry = {job_segment_read, job_flow, job_psn, job_reason, job_payload};

  /* verilator lint_off PINCONNECTEMPTY */
  rob_slice_job_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH),
    .ROOM  (ROOM)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (queue_push),
    .push_entry  (job_entry),
    .pop         (queue_pop),
    .empty       (queue_empty),
    .head_entry  (queue_head),
    .room        (room),
    .entry_valid (),
    .entries     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CURRENT JOB
  reg                current_valid;
  reg                current_read;
  reg [8:0]          current_flow;
  reg [2:0]          current_reason;
  reg [SEG_BITS-1:0] current_segment;
  reg [23:0]         current_head;     // head PSN of a segment spill
  reg [23:0]         current_psn;      // PSN of the next record
  reg [19:0]         current_handle;
  reg [11:0]         current_length;
  reg [14:0]         current_mask;     // held PSNs after the next record

  assign read_request = current_valid && current_read && credit_available;
  assign read_segment = current_segment;
  assign read_slot    = current_psn[3:0];
  assign read_issue   = read_request && read_grant;

  wire carried_issue = current_valid && !current_read && credit_available;

  assign issue        = carried_issue || read_issue;
  assign issue_read   = current_read;
  assign issue_tag    = {current_reason, current_flow};
  assign issue_psn    = current_psn;
  assign issue_handle = current_handle;
  assign issue_length = current_length;

  wire current_finish = carried_issue || (read_issue && current_mask == 15'd0);
  wire current_free   = !current_valid || current_finish;

  // LOAD AND ADVANCE
  assign queue_pop  = current_free && !queue_empty;
  assign queue_push = job_take && !(current_free && queue_empty);

  wire [WIDTH-1:0] load_entry = queue_empty ? job_entry : queue_head;
  wire             load       = current_free && (!queue_empty || job_take);

  wire                load_read    = load_entry[WIDTH-1];
  wire [8:0]          load_flow    = load_entry[WIDTH-2 -: 9];
  wire [23:0]         load_psn     = load_entry[WIDTH-11 -: 24];
  wire [2:0]          load_reason  = load_entry[34:32];
  wire [19:0]         load_handle  = load_entry[31:12];
  wire [11:0]         load_length  = load_entry[11:0];
  wire [SEG_BITS-1:0] load_segment = load_entry[SEG_BITS+14:15];
  wire [14:0]         load_mask    = load_entry[14:0];

  // Next held PSN, from the loading job or from the rest of the current one.
  wire [14:0] next_mask = load ? load_mask : current_mask;
  wire [23:0] next_head = load ? load_psn : current_head;
  reg  [3:0]  next_index;
  integer     n;

  always @(*) begin
    next_index = 4'd0;
    for (n = 14; n >= 0; n = n - 1) begin
      if (next_mask[n])
        next_index = n[3:0];
    end
  end

  wire [14:0] next_bit  = 15'd1 << next_index;
  wire [23:0] next_psn  = next_head + {20'd0, next_index} + 24'd1;

  always @(posedge clk) begin
    if (!rst_n)
      current_valid <= 1'b0;
    else if (load)
      current_valid <= 1'b1;
    else if (current_finish)
      current_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (load) begin
      current_read    <= load_read;
      current_flow    <= load_flow;
      current_reason  <= load_reason;
      current_segment <= load_segment;
      current_head    <= load_psn;
      current_psn     <= load_read ? next_psn : load_psn;
      current_handle  <= load_handle;
      current_length  <= load_length;
      current_mask    <= load_mask & ~next_bit;
    end else if (read_issue) begin
      current_psn  <= next_psn;
      current_mask <= current_mask & ~next_bit;
    end
  end

endmodule
