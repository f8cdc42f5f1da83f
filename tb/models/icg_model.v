// Simulation model of the kit integrated clock gate ICGx2_ASAP7_75t_L.
/* verilator lint_off DECLFILENAME */
module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // LATCH OPEN WHILE CLK LOW
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
/* verilator lint_on DECLFILENAME */
