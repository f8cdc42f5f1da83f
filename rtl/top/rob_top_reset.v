// Reset synchroniser and equal-depth reset pipelines for one clock domain.
module rob_top_reset #(
  parameter COPIES = 9
) (
  input  wire              clk,
  input  wire              rst_async_n,
  input  wire              test_mode,
  output wire              rst_sync_n,   // asserts with the pin, releases two cycles later
  output wire [COPIES-1:0] rst_n         // the last copy is the top's own, three stages deep
);

  rob_reset_sync u_sync (
    .clk         (clk),
    .rst_async_n (rst_async_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n)
  );

  // Every copy has its own stages so that the last one can be placed beside
  // the logic it resets. The slice copies stop after two, because the third
  // stage of their pipeline stands inside each slice. Keep stops synthesis
  // from merging the copies.
  (* keep *) reg [COPIES-1:0] stage1;
  (* keep *) reg [COPIES-1:0] stage2;
  (* keep *) reg              local_stage3;

  always @(posedge clk) begin
    stage1       <= {COPIES{rst_sync_n}};
    stage2       <= stage1;
    local_stage3 <= stage2[COPIES-1];
  end

  assign rst_n = {local_stage3, stage2[COPIES-2:0]};

endmodule
