// Reset synchronizer that catches a second reset however short

module trk_reset_catch (
  input  logic clk,
  input  logic rst_n,
  input  logic catch_rst_n,
  input  logic test_mode,
  output logic caught_n,
  output logic rst_sync_n,
  output logic ready
);

  logic catch_clear_n;
  logic catch_a;
  logic catch_q;
  logic stage1;
  logic stage2;
  logic ready_q;

  // catch_rst_n clears both catch flops at once, even while clk is stopped,
  // and they form a two-flop reset synchronizer on clk. The second stays low
  // until the second edge after the release, and stage1 takes it at the
  // first, so every assertion of catch_rst_n reaches stage2 at least at that
  // second edge, whatever the clock does meanwhile. The second catch flop
  // rises no earlier than that edge.
  assign catch_clear_n = catch_rst_n | test_mode;

  always_ff @(posedge clk or negedge catch_clear_n) begin
    if (!catch_clear_n) begin
      catch_a <= 1'b0;
      catch_q <= 1'b0;
    end else begin
      catch_a <= 1'b1;
      catch_q <= catch_a;
    end
  end

  // Assert at once on rst_n, and at the second edge after catch_rst_n
  // falls. Release at the second edge after the second catch flop rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= catch_q;
      stage2 <= stage1;
    end
  end

  // Copy stage2 for the ready flag, with a light load, apart from the reset
  // net that stage2 drives. The copy loads 1 in scan mode, which keeps
  // synthesis from merging it into stage2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= stage1 | test_mode;
    end
  end

  // The other side follows the second catch flop, so it leaves reset only
  // after this side has been in reset
  assign caught_n = catch_q;

  assign rst_sync_n = stage2 | test_mode;
  assign ready      = ready_q | test_mode;

endmodule
