// Buffer for one slice's output stream that returns a credit for every entry popped.
module rob_top_credit_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  output wire [WIDTH-1:0] out_data,
  input  wire             pop,
  output reg              credit,
  output wire [$clog2(DEPTH+1)-1:0] level  // entries held
);

  localparam POINTER_BITS = $clog2(DEPTH);

  reg [POINTER_BITS-1:0] write_pointer;
  reg [POINTER_BITS-1:0] read_pointer;
  reg [POINTER_BITS:0]   count;

  // ENTRIES
  // The slice's output register writes the entry directly, so its long wire
  // ends at a flop. Each entry has its own clock gate in place of a load
  // enable on every bit.
  wire [WIDTH-1:0] entry [0:DEPTH-1];

  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] data;

      rob_clock_gate u_gate (
        .clk       (clk),
        .enable    (in_valid && write_pointer == k),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= in_data;
      end

      assign entry[k] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer  <= {POINTER_BITS{1'b0}};
      count         <= {(POINTER_BITS+1){1'b0}};
      credit        <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      case ({in_valid, pop})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: count <= count;
      endcase
      credit <= pop;
    end
  end

  assign out_valid = count != {(POINTER_BITS+1){1'b0}};
  assign level     = count;
  assign out_data  = entry[read_pointer];

endmodule
