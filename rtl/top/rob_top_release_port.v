// Root of the release merge and the release port register.
module rob_top_release_port (
  input  wire        clk,
  input  wire        rst_n,

  // HALF MERGES
  input  wire [1:0]  half_valid,
  input  wire [68:0] west_data,
  input  wire [68:0] east_data,
  input  wire [3:0]  west_level,  // fullest slice buffer of the half
  input  wire [3:0]  east_level,
  output wire [1:0]  half_ready,

  // RELEASE PORT
  output wire        rel_valid,
  input  wire        rel_ready,
  output wire [11:0] rel_flow,
  output wire [23:0] rel_psn,
  output wire [19:0] rel_handle,
  output wire [11:0] rel_length,
  output wire        rel_error,

  output reg  [31:0] cnt_releases
);

  // ROOT INPUTS
  wire        west_valid;
  wire        east_valid;
  wire [68:0] west_head;
  wire [68:0] east_head;
  wire        west_take;
  wire        east_take;

  rob_top_skid #(.WIDTH(69)) u_west (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (half_valid[0]),
    .in_data   (west_data),
    .in_ready  (half_ready[0]),
    .out_valid (west_valid),
    .out_data  (west_head),
    .out_take  (west_take)
  );

  rob_top_skid #(.WIDTH(69)) u_east (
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
  // The half with the fuller slice buffer goes first, as in the halves, and
  // equal levels alternate, but a half that was passed over at the last grant
  // while it had an entry waiting goes first at the next, so a waiting half
  // gets at least one grant in every two. The levels cross the spine, so the
  // choice is registered and lags them by a cycle.
  reg  last_east;
  reg  east_first;
  reg  west_passed;
  reg  east_passed;
  wire port_ready;

  wire pick_east = east_valid && (!west_valid || east_first);
  wire take      = port_ready && (west_valid || east_valid);

  assign west_take = take && !pick_east;
  assign east_take = take && pick_east;

  wire last_east_next   = take ? pick_east : last_east;
  wire west_passed_next = take ? west_valid && east_take : west_passed;
  wire east_passed_next = take ? east_valid && west_take : east_passed;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_east   <= 1'b1;
      east_first  <= 1'b0;
      west_passed <= 1'b0;
      east_passed <= 1'b0;
    end else begin
      last_east   <= last_east_next;
      west_passed <= west_passed_next;
      east_passed <= east_passed_next;
      east_first  <= east_passed_next ||
                     (!west_passed_next &&
                      (east_level > west_level || (east_level == west_level && !last_east_next)));
    end
  end

  // PORT REGISTER
  wire [68:0] port_data;

  rob_top_port_stage #(
    .WIDTH         (69),
    .CONTROL_WIDTH (1)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .up_valid  (west_valid || east_valid),
    .up_data   (pick_east ? east_head : west_head),
    .up_ready  (port_ready),
    .out_valid (rel_valid),
    .out_data  (port_data),
    .out_ready (rel_ready)
  );

  assign {rel_error, rel_length, rel_handle, rel_psn, rel_flow} = port_data;

  // RELEASE COUNTER
  reg released;

  always @(posedge clk) begin
    if (!rst_n) begin
      released     <= 1'b0;
      cnt_releases <= 32'd0;
    end else begin
      released <= rel_valid && rel_ready;
      if (released) begin
        cnt_releases <= cnt_releases + 32'd1;
      end
    end
  end

endmodule
