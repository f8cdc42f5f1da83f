// Root of the spill merge and the record store that feeds the AXI4 write master.
module rob_top_spill_packer #(
  parameter STORE_DEPTH = 16
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // HALF MERGES
  input  wire [1:0]  half_valid,
  input  wire [71:0] west_data,
  input  wire [71:0] east_data,
  output wire [1:0]  half_ready,

  input  wire [7:0]  flush_cycles,

  // WRITE MASTER
  output reg  [5:0]  waiting,       // records not yet given to a burst
  output wire        flush_due,
  output wire [71:0] head_first,
  output wire [71:0] head_second,
  input  wire        assign_valid,
  input  wire [4:0]  assign_count,
  input  wire [1:0]  pop_count
);

  localparam POINTER_BITS = $clog2(STORE_DEPTH);

  // ROOT INPUTS
  // Full register stages: a half's record crosses the stem in a cycle of its
  // own, and never together with the root arbiter and the store's gate
  // enables.
  wire        west_valid;
  wire        east_valid;
  wire [71:0] west_head;
  wire [71:0] east_head;
  wire        west_take;
  wire        east_take;

  rob_top_skid #(.WIDTH(72), .BYPASS(0)) u_west (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (half_valid[0]),
    .in_data   (west_data),
    .in_ready  (half_ready[0]),
    .out_valid (west_valid),
    .out_data  (west_head),
    .out_take  (west_take)
  );

  rob_top_skid #(.WIDTH(72), .BYPASS(0)) u_east (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (half_valid[1]),
    .in_data   (east_data),
    .in_ready  (half_ready[1]),
    .out_valid (east_valid),
    .out_data  (east_head),
    .out_take  (east_take)
  );

  // ROOT ARBITER
  reg                    last_east;
  reg [POINTER_BITS:0]   count;
  reg [POINTER_BITS-1:0] write_pointer;
  reg [POINTER_BITS-1:0] read_pointer;

  wire store_space = count != STORE_DEPTH[POINTER_BITS:0];
  wire pick_east   = east_valid && (!west_valid || !last_east);
  wire take        = store_space && (west_valid || east_valid);

  assign west_take = take && !pick_east;
  assign east_take = take && pick_east;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_east <= 1'b1;
    end else if (take) begin
      last_east <= pick_east;
    end
  end

  // RECORD STORE
  wire [71:0] record = pick_east ? east_head : west_head;
  wire [71:0] entry [0:STORE_DEPTH-1];

  genvar k;
  generate
    for (k = 0; k < STORE_DEPTH; k = k + 1) begin : g_entry
      wire       entry_clk;
      reg [71:0] data;

      rob_clock_gate u_gate (
        .clk       (clk),
        .enable    (take && write_pointer == k),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= record;
      end

      assign entry[k] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer  <= {POINTER_BITS{1'b0}};
      count         <= {(POINTER_BITS+1){1'b0}};
    end else begin
      if (take) begin
        write_pointer <= write_pointer + 1'b1;
      end
      read_pointer <= read_pointer + {{(POINTER_BITS-2){1'b0}}, pop_count};
      count        <= count + {{POINTER_BITS{1'b0}}, take} - {{(POINTER_BITS-1){1'b0}}, pop_count};
    end
  end

  assign head_first  = entry[read_pointer];
  assign head_second = entry[read_pointer + 1'b1];

  // FLUSH TIMER
  // The age runs from the moment a record arrives at an empty packer. A burst
  // that leaves records behind does not restart it, so those records can go
  // early but never wait longer than FLUSH_CYCLES.
  reg  [7:0] age;
  wire [5:0] waiting_next = waiting + {5'd0, take} - (assign_valid ? {1'b0, assign_count} : 6'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 6'd0;
      age     <= 8'd0;
    end else begin
      waiting <= waiting_next;
      if (waiting_next == 6'd0 || waiting == 6'd0) begin
        age <= 8'd0;
      end else if (age != 8'hFF) begin
        age <= age + 8'd1;
      end
    end
  end

  assign flush_due = waiting != 6'd0 && age >= flush_cycles;

endmodule
