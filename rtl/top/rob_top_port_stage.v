// Output port register with a spare entry, so the port's ready input only steers these flops.
module rob_top_port_stage #(
  parameter WIDTH         = 8,
  parameter CONTROL_WIDTH = 1   // top bits of the data that are reset, as control outputs
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             up_valid,
  input  wire [WIDTH-1:0] up_data,
  output reg              up_ready,
  output reg              out_valid,
  output reg  [WIDTH-1:0] out_data,
  input  wire             out_ready
);

  reg             spare_valid;
  reg [WIDTH-1:0] spare_data;

  wire up_fire = up_valid && up_ready;
  wire drain   = !out_valid || out_ready;

  wire spare_valid_next = drain ? (spare_valid && up_fire) : (spare_valid || up_fire);

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      up_ready    <= 1'b0;
    end else begin
      if (drain) begin
        out_valid <= spare_valid || up_fire;
      end
      spare_valid <= spare_valid_next;
      up_ready    <= !spare_valid_next;
    end
  end

  always @(posedge clk) begin
    if (drain && spare_valid) begin
      out_data <= spare_data;
    end else if (drain && up_fire) begin
      out_data <= up_data;
    end
    if (!rst_n) begin
      out_data[WIDTH-1 -: CONTROL_WIDTH] <= {CONTROL_WIDTH{1'b0}};
    end
  end

  // The spare takes every accepted word, since up_ready is low while it is
  // full. out_ready then steers only the output register.
  always @(posedge clk) begin
    if (up_fire) begin
      spare_data <= up_data;
    end
  end

endmodule
