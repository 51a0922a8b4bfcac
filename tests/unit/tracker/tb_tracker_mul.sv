// Tracker multiplier testbench

`timescale 1ns / 1ps

module tb_tracker_mul;

  localparam int COUNT = 200000;

  logic               clk;
  logic               rst_n;
  logic signed [16:0] x;
  logic        [23:0] y;
  logic signed [40:0] product;
  logic signed [40:0] want [$];
  int                 passed;
  int                 failed;

  trk_tracker_mul dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Compare each product two edges after its operands
  always @(posedge clk) begin
    if (rst_n && want.size() > 2) begin
      logic signed [40:0] expected;
      expected = want.pop_front();
      if (product !== expected) begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL: product %0d, expected %0d", product, expected);
        end
      end else begin
        passed++;
      end
    end
  end

  initial begin
    passed = 0;
    failed = 0;
    rst_n = 1'b0;
    x = '0;
    y = '0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < COUNT; k++) begin
      @(negedge clk);
      case (k % 8)
        0: x = -17'sd65536;
        1: x = 17'sd65535;
        2: x = -17'sd1;
        default: x = 17'($urandom);
      endcase
      case (k % 5)
        0: y = 24'hFFFFFF;
        1: y = 24'(1 << ($urandom % 24));
        default: y = 24'($urandom);
      endcase
      if (k % 40 == 7) begin
        y = '0;
      end
      want.push_back(41'(x) * $signed({17'd0, y}));
    end
    repeat (4) @(negedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
