// Four-state reset testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real RESET_NS = 80.0;
  localparam real RUN_NS   = 8000.0;

  logic        clk_hi;
  logic        clk_lo;
  logic        clk_scan;
  logic        clk_host;
  logic        rst_core_n;
  logic        rst_host_n;
  logic        rate_lo;
  logic        rate_ack;
  logic        fft_valid;
  logic [31:0] fft_data;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [23:0] slope_word;
  logic        slope_update;
  logic [7:0]  gain_word;
  logic        gain_update;
  logic        host_valid;
  logic        host_ready;
  logic [63:0] host_data;

  trk dut (
    .clk_hi       (clk_hi),
    .clk_lo       (clk_lo),
    .clk_scan     (clk_scan),
    .rst_core_n   (rst_core_n),
    .rate_lo      (rate_lo),
    .rate_ack     (rate_ack),
    .fft_valid    (fft_valid),
    .fft_data     (fft_data),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .slope_word   (slope_word),
    .slope_update (slope_update),
    .gain_word    (gain_word),
    .gain_update  (gain_update),
    .clk_host     (clk_host),
    .rst_host_n   (rst_host_n),
    .host_valid   (host_valid),
    .host_ready   (host_ready),
    .host_data    (host_data)
  );

  // Run every clock from time 0, each at its own phase
  initial begin
    clk_hi = 1'b0;
    #1.7;
    forever #5.787 clk_hi = ~clk_hi;
  end

  initial begin
    clk_lo = 1'b0;
    #6.2;
    forever begin
      #8.680 clk_lo = 1'b1;
      #8.681 clk_lo = 1'b0;
    end
  end

  initial begin
    clk_scan = 1'b0;
    #3.3;
    forever #20.0 clk_scan = ~clk_scan;
  end

  initial begin
    clk_host = 1'b0;
    #9.1;
    forever #10.0 clk_host = ~clk_host;
  end

  // Cruise with the stream idle and the host ready
  initial begin
    rate_lo    = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 8'h00;
    fft_valid  = 1'b0;
    fft_data   = 32'h0;
    host_ready = 1'b1;
  end

  // Hold both resets for the minimum length
  initial begin
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    #RESET_NS;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    $display("reset_xcheck: resets released at %0.1f ns", $realtime);
  end

  // The loop words and host_valid have asynchronous resets, so they must be
  // known from the end of the reset pulse. rate_ack has none and is checked
  // mid-cycle from the second clk_core edge after the release.
  int errors = 0;
  int core_edges = 0;

  task automatic check(string name, logic [23:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10) begin
        $display("reset_xcheck: ERROR at %0.3f ns: %s is %h", $realtime, name, value);
      end
    end
  endtask

  initial begin
    #RESET_NS;
    forever begin
      check("slope_word", 24'(slope_word));
      check("slope_update", 24'(slope_update));
      check("gain_word", 24'(gain_word));
      check("gain_update", 24'(gain_update));
      check("host_valid", 24'(host_valid));
      #0.5;
    end
  end

  // Confirm that the registers start unknown
  initial begin
    #0.2;
    if (!$isunknown({rate_ack, slope_word, gain_word})) begin
      errors++;
      $display("reset_xcheck: ERROR the outputs are known before any reset or clock edge");
    end
  end

  // Count clk_core edges at the test mux output
  always @(posedge dut.\u_clocks.u_test_mux.u_nand_out .Y) begin
    if ($realtime > RESET_NS) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(negedge dut.\u_clocks.u_test_mux.u_nand_out .Y) begin
    if (core_edges >= 2) begin
      check("rate_ack", 24'(rate_ack));
    end
  end

  // Report progress and the verdict
  initial begin
    #(RESET_NS + 1000.0);
    $display("reset_xcheck: %0d clk_core edges after the release, rate_ack %b, slope_word %h, gain_word %h",
             core_edges, rate_ack, slope_word, gain_word);
    #(RUN_NS - 1000.0);
    $display("reset_xcheck: %0d clk_core edges after the release, rate_ack %b, slope_word %h, gain_word %h, host_valid %b",
             core_edges, rate_ack, slope_word, gain_word, host_valid);
    if (core_edges < 100) begin
      errors++;
      $display("reset_xcheck: ERROR clk_core gave only %0d edges after the release", core_edges);
    end
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
