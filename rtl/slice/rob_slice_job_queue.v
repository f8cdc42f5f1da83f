// Circular queue of jobs waiting for an engine.
module rob_slice_job_queue #(
  parameter WIDTH = 8,
  parameter DEPTH = 16,   // power of two
  parameter ROOM  = 4     // free entries needed to keep accepting jobs
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  input  wire             push,
  input  wire [WIDTH-1:0] push_entry,
  input  wire             pop,

  output wire             empty,
  output wire [WIDTH-1:0] head_entry,
  output wire             room,

  output wire [DEPTH-1:0]       entry_valid,  // waiting jobs, by position
  output wire [DEPTH*WIDTH-1:0] entries
);

  localparam POINTER_BITS = $clog2(DEPTH);
  localparam COUNT_BITS   = $clog2(DEPTH + 1);

  localparam [POINTER_BITS-1:0] POINTER_STEP = 1;
  localparam [COUNT_BITS-1:0]   COUNT_STEP   = 1;
  localparam [COUNT_BITS-1:0]   ROOM_LIMIT   = DEPTH - ROOM;

  reg [POINTER_BITS-1:0] read_pointer;
  reg [POINTER_BITS-1:0] write_pointer;
  reg [COUNT_BITS-1:0]   count;
  reg [COUNT_BITS-1:0]   count_next;

  always @(*) begin
    count_next = count;
    if (push && !pop)
      count_next = count + COUNT_STEP;
    else if (pop && !push)
      count_next = count - COUNT_STEP;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= {POINTER_BITS{1'b0}};
      write_pointer <= {POINTER_BITS{1'b0}};
      count         <= {COUNT_BITS{1'b0}};
    end else begin
      if (pop)
        read_pointer <= read_pointer + POINTER_STEP;
      if (push)
        write_pointer <= write_pointer + POINTER_STEP;
      count <= count_next;
    end
  end

  // ENTRIES
  // Each entry has its own clock gate, since it is written once per job.
  genvar g;
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : g_entry
      localparam [POINTER_BITS-1:0] POSITION = g;

      wire                    entry_clk;
      reg [WIDTH-1:0]         entry;
      wire [POINTER_BITS-1:0] distance = POSITION - read_pointer;  // place in the queue

      rob_clock_gate u_gate (
        .clk       (clk),
        .enable    (push && write_pointer == g),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk)
        entry <= push_entry;

      assign entries[g*WIDTH +: WIDTH] = entry;
      assign entry_valid[g]             = {1'b0, distance} < count;
    end
  endgenerate

  assign empty      = (count == {COUNT_BITS{1'b0}});
  assign head_entry = entries[read_pointer*WIDTH +: WIDTH];
  assign room       = (count_next <= ROOM_LIMIT);

endmodule
