// Reset synchronizer that follows a second reset

module trk_reset_follow (
  input  logic clk,
  input  logic rst_n,
  input  logic follow_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Assert at once on rst_n, and after two edges on follow_n. Both release
  // after two edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= follow_n;
      stage2 <= stage1;
    end
  end

  // Hold the reset inactive in scan mode so that shifting clears nothing
  assign rst_sync_n = stage2 | test_mode;

endmodule
