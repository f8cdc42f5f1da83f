// Ring return path from the east end of the slice row back to the west pins.
module rob_top_ring_return (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        in_valid,
  input  wire        in_write,
  input  wire        in_ack,
  input  wire [3:0]  in_hop,
  input  wire [7:0]  in_addr,
  input  wire [31:0] in_data,
  output wire        out_valid,
  output wire        out_write,
  output wire        out_ack,
  output wire [3:0]  out_hop,
  output wire [7:0]  out_addr,
  output wire [31:0] out_data
);

  // Two stages split the spine run, so each hop stays well inside the ring period.
  reg [46:0] stage1;
  reg [46:0] stage2;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stage1 <= 47'd0;
      stage2 <= 47'd0;
    end else begin
      stage1 <= {in_valid, in_write, in_ack, in_hop, in_addr, in_data};
      stage2 <= stage1;
    end
  end

  assign {out_valid, out_write, out_ack, out_hop, out_addr, out_data} = stage2;

endmodule
