// Two-entry elastic stage with a registered ready, passing data through while empty if BYPASS is set.
module rob_top_skid #(
  parameter WIDTH  = 8,
  parameter BYPASS = 1
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,
  output reg              in_ready,
  output wire             out_valid,
  output wire [WIDTH-1:0] out_data,
  input  wire             out_take
);

  reg [WIDTH-1:0] entry0;  // head
  reg [WIDTH-1:0] entry1;
  reg [1:0]       count;

  wire in_fire = in_valid && in_ready;

  generate
    if (BYPASS) begin : g_bypass
      assign out_valid = count != 2'd0 || in_fire;
      assign out_data  = count != 2'd0 ? entry0 : in_data;
    end else begin : g_registered
      assign out_valid = count != 2'd0;
      assign out_data  = entry0;
    end
  endgenerate

  reg [1:0] count_next;

  always @(*) begin
    case ({in_fire, out_take})
      2'b10:   count_next = count + 2'd1;
      2'b01:   count_next = count - 2'd1;
      default: count_next = count;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      count    <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count    <= count_next;
      in_ready <= count_next <= 2'd1;
    end
  end

  always @(posedge clk) begin
    case (count)
      2'd0: begin
        if (in_fire && !out_take) begin
          entry0 <= in_data;
        end
      end
      2'd1: begin
        if (in_fire && out_take) begin
          entry0 <= in_data;
        end else if (in_fire) begin
          entry1 <= in_data;
        end
      end
      default: begin
        if (out_take) begin
          entry0 <= entry1;
        end
      end
    endcase
  end

endmodule
