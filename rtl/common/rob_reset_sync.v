// Reset synchroniser with asynchronous assertion and synchronous release.
module rob_reset_sync (
  input  wire clk,
  input  wire rst_async_n,
  input  wire test_mode,
  output wire rst_sync_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the raw reset pin drives the domain directly, so the
  // tester controls reset during shift and capture.
  assign rst_sync_n = test_mode ? rst_async_n : stage2;

endmodule
