// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS    = 8;
  localparam int MAX_SHIFT = 65536;
  localparam int COMPARE   = 256;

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

  // Functional clocks, and the 40 ns shift clock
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
    clk_host = 1'b0;
    #9.1;
    forever #10.0 clk_host = ~clk_host;
  end

  initial begin
    clk_scan = 1'b0;
    #3.3;
    forever #20.0 clk_scan = ~clk_scan;
  end

  // Chain lengths from the flow's report
  int length [CHAINS];
  int longest = 0;
  int errors = 0;
  int given;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), given) || given < 1) begin
        $display("scan_shift: ERROR no length for chain %0d", i);
        $finish;
      end
      length[i] = given;
      if (given > longest) begin
        longest = given;
      end
    end
  end

  // Watch the three root clock gates
  logic gclk_any;
  int   gclk_edges = 0;

  assign gclk_any = dut.\u_clocks.u_gate_avg.u_icg .GCLK
                  | dut.\u_clocks.u_gate_det.u_icg .GCLK
                  | dut.\u_clocks.u_gate_trk.u_icg .GCLK;

  always @(posedge gclk_any) begin
    gclk_edges <= gclk_edges + 1;
  end

  // Pseudo-random shift pattern
  int unsigned random_state = 32'h1F2E3D4C;

  function automatic logic [7:0] next_bits();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[7:0];
  endfunction

  logic [7:0] sent [MAX_SHIFT];
  int         matched [CHAINS];
  int         shift_count;
  int         position;

  initial begin
    rate_lo    = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 8'h00;
    fft_valid  = 1'b0;
    fft_data   = 32'h0;
    host_ready = 1'b1;
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;

    // Reset in cruise
    #80.0;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    repeat (64) @(negedge clk_hi);
    if (gclk_edges == 0) begin
      errors++;
      $display("scan_shift: ERROR the root clock gates gave no edge before standby");
    end

    // Enter standby through the stream
    $display("scan_shift: sending the standby word at %0.1f ns", $realtime);
    fft_valid = 1'b1;
    fft_data  = {4'h5, 27'h0, 1'b1};
    @(negedge clk_hi);
    fft_valid = 1'b0;
    fft_data  = 32'h0;

    // Require all three root gates closed before shift
    repeat (64) @(negedge clk_hi);
    gclk_edges = 0;
    repeat (32) @(negedge clk_hi);
    if (gclk_edges != 0) begin
      errors++;
      $display("scan_shift: ERROR the root clock gates gave %0d edges in standby", gclk_edges);
    end else begin
      $display("scan_shift: root clock gates closed in standby");
    end

    // Switch to shift mode between clk_scan edges
    @(negedge clk_scan);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (4) @(negedge clk_scan);
    $display("scan_shift: shifting %0d cycles from %0.1f ns, longest chain %0d",
             longest + COMPARE, $realtime, longest);

    // Each rising edge k takes sent[k] in. After it, a chain of length L
    // shows the bit taken in at edge k - L + 1.
    shift_count = longest + COMPARE;
    for (int i = 0; i < CHAINS; i++) begin
      matched[i] = 0;
    end
    for (int k = 0; k < shift_count; k++) begin
      sent[k] = next_bits();
      scan_in = sent[k];
      @(negedge clk_scan);
      for (int i = 0; i < CHAINS; i++) begin
        position = k - length[i] + 1;
        if (position >= 0) begin
          if (scan_out[i] !== sent[position][i]) begin
            errors++;
            if (errors <= 16) begin
              $display("scan_shift: ERROR chain %0d shift %0d: scan_out %b, expected %b",
                       i, k, scan_out[i], sent[position][i]);
            end
          end else begin
            matched[i]++;
          end
        end
      end
      if (k % 500 == 499) begin
        $display("scan_shift: %0d cycles shifted", k + 1);
      end
    end

    // Verdict
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan_shift: chain %0d length %0d, %0d bits arrived intact", i, length[i], matched[i]);
      if (matched[i] < COMPARE) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
