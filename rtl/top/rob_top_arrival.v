// Arrival port register, input credits per slice and steering to the slices.
module rob_top_arrival (
  input  wire        clk,
  input  wire        rst_n,

  // ARRIVAL PORT
  input  wire        arr_valid,
  output reg         arr_ready,
  input  wire [11:0] arr_flow,
  input  wire [23:0] arr_psn,
  input  wire [19:0] arr_handle,
  input  wire [11:0] arr_length,

  // SLICE INPUTS
  output reg  [7:0]  slice_valid,
  output reg  [8:0]  slice_flow,
  output reg  [23:0] slice_psn,
  output reg  [19:0] slice_handle,
  output reg  [11:0] slice_length,
  input  wire [7:0]  slice_credit
);

  // CREDITS
  // A credit pulse from a slice is registered here before it is counted, so
  // the long return wire ends at a flop.
  reg [7:0] credit_return;
  reg [3:0] credit_count [0:7];
  reg [7:0] credit_ok;
  integer   s;

  always @(*) begin
    for (s = 0; s < 8; s = s + 1) begin
      credit_ok[s] = credit_count[s] > {3'd0, slice_valid[s]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 8'd0;
      for (s = 0; s < 8; s = s + 1) begin
        credit_count[s] <= 4'd0;
      end
    end else begin
      credit_return <= slice_credit;
      for (s = 0; s < 8; s = s + 1) begin
        credit_count[s] <= credit_count[s] + {3'd0, credit_return[s]} - {3'd0, slice_valid[s]};
      end
    end
  end

  // Arrivals are held off until every slice has returned credits, which it
  // does at the end of its context sweep.
  reg started;

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (&credit_ok) begin
      started <= 1'b1;
    end
  end

  // PORT REGISTER
  // An accepted descriptor goes to its slice at once if the slice has a
  // credit. Otherwise it waits in the port register with arr_ready low.
  reg       waiting;
  reg [2:0] waiting_slice;

  wire       accept      = arr_valid && arr_ready;
  wire [2:0] target      = waiting ? waiting_slice : arr_flow[2:0];
  wire       has_request = accept || waiting;
  wire       dispatch    = has_request && credit_ok[target];
  wire       hold        = has_request && !credit_ok[target];

  always @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 8'd0;
      waiting     <= 1'b0;
      arr_ready   <= 1'b0;
    end else begin
      slice_valid <= dispatch ? (8'd1 << target) : 8'd0;
      waiting     <= hold;
      arr_ready   <= started && !hold;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      waiting_slice <= arr_flow[2:0];
      slice_flow    <= arr_flow[11:3];
      slice_psn     <= arr_psn;
      slice_handle  <= arr_handle;
      slice_length  <= arr_length;
    end
  end

endmodule
