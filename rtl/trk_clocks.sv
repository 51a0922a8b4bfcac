// Clock and reset unit

module trk_clocks (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic clk_scan,
  input  logic clk_host,
  input  logic rate_lo,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_host_n,
  input  logic gate_avg_en,
  input  logic gate_det_en,
  input  logic gate_trk_en,
  output logic clk_core,
  output logic clk_avg,
  output logic clk_det,
  output logic clk_trk,
  output logic clk_hsd,
  output logic core_rst_n,
  output logic fifo_wr_rst_n,
  output logic fifo_rd_rst_n,
  output logic fifo_wr_open,
  output logic rate_ack
);

  logic functional_mode;
  logic clk_rate;

  logic rst_hi_n;
  logic en_hi_rate_lo;
  logic en_hi_token_q;
  logic en_hi_token_seen;
  logic en_hi_holds;
  logic en_hi_wants;
  logic en_hi_q;

  logic rst_lo_n;
  logic en_lo_rate_lo;
  logic en_lo_token_q;
  logic en_lo_token_seen;
  logic en_lo_holds;
  logic en_lo_wants;
  logic en_lo_q;

  assign functional_mode = ~scan_mode;

  // The two legs pass a token by toggling their own token register. The
  // high leg holds it while the two registers are equal as it sees them,
  // the low leg while they differ. A leg may run only while it holds the
  // token and hands it on only after its enable has dropped, so the enables
  // never overlap, even when rate_lo changes again during a switch. After
  // reset the high leg holds the token.

  // High leg reset
  trk_reset_sync u_rst_hi (
    .clk        (clk_hi),
    .rst_n      (rst_core_n),
    .test_mode  (scan_mode),
    .rst_sync_n (rst_hi_n)
  );

  // Sample the rate select on the high leg. It needs no reset because the
  // enable is held off by rst_hi_n until the select has passed both stages.
  trk_sync u_en_hi_select (
    .clk   (clk_hi),
    .rst_n (1'b1),
    .d     (rate_lo),
    .q     (en_hi_rate_lo)
  );

  // See the low leg token
  trk_sync u_en_hi_token_sync (
    .clk   (clk_hi),
    .rst_n (rst_hi_n),
    .d     (en_lo_token_q),
    .q     (en_hi_token_seen)
  );

  assign en_hi_holds = ~(en_hi_token_q ^ en_hi_token_seen);
  assign en_hi_wants = ~en_hi_rate_lo;

  // Hand the token on once stopped
  always_ff @(posedge clk_hi or negedge rst_hi_n) begin
    if (!rst_hi_n) begin
      en_hi_token_q <= 1'b0;
    end else if (en_hi_holds && !en_hi_wants && !en_hi_q) begin
      en_hi_token_q <= ~en_hi_token_q;
    end
  end

  // The enable changes only on the falling edge, and the reset reaches it
  // only through its input, so neither a switch nor a reset cuts a phase.
  always_ff @(negedge clk_hi) begin
    en_hi_q <= rst_hi_n & en_hi_holds & en_hi_wants;
  end

  // Low leg reset
  trk_reset_sync u_rst_lo (
    .clk        (clk_lo),
    .rst_n      (rst_core_n),
    .test_mode  (scan_mode),
    .rst_sync_n (rst_lo_n)
  );

  // Sample the rate select on the low leg
  trk_sync u_en_lo_select (
    .clk   (clk_lo),
    .rst_n (1'b1),
    .d     (rate_lo),
    .q     (en_lo_rate_lo)
  );

  // See the high leg token
  trk_sync u_en_lo_token_sync (
    .clk   (clk_lo),
    .rst_n (rst_lo_n),
    .d     (en_hi_token_q),
    .q     (en_lo_token_seen)
  );

  assign en_lo_holds = en_lo_token_q ^ en_lo_token_seen;
  assign en_lo_wants = en_lo_rate_lo;

  // Hand the token back once stopped
  always_ff @(posedge clk_lo or negedge rst_lo_n) begin
    if (!rst_lo_n) begin
      en_lo_token_q <= 1'b0;
    end else if (en_lo_holds && !en_lo_wants && !en_lo_q) begin
      en_lo_token_q <= ~en_lo_token_q;
    end
  end

  always_ff @(negedge clk_lo) begin
    en_lo_q <= rst_lo_n & en_lo_holds & en_lo_wants;
  end

  // Rate mux
  trk_clock_mux u_rate_mux (
    .clk_a   (clk_hi),
    .en_a    (en_hi_q),
    .clk_b   (clk_lo),
    .en_b    (en_lo_q),
    .clk_out (clk_rate)
  );

  // Test mux
  trk_clock_mux u_test_mux (
    .clk_a   (clk_rate),
    .en_a    (functional_mode),
    .clk_b   (clk_scan),
    .en_b    (scan_mode),
    .clk_out (clk_core)
  );

  // Host clock mux
  trk_clock_mux u_host_mux (
    .clk_a   (clk_host),
    .en_a    (functional_mode),
    .clk_b   (clk_scan),
    .en_b    (scan_mode),
    .clk_out (clk_hsd)
  );

  // Root clock gates
  trk_clock_gate u_gate_avg (
    .clk         (clk_core),
    .enable      (gate_avg_en),
    .test_enable (scan_mode),
    .gclk        (clk_avg)
  );

  trk_clock_gate u_gate_det (
    .clk         (clk_core),
    .enable      (gate_det_en),
    .test_enable (scan_mode),
    .gclk        (clk_det)
  );

  trk_clock_gate u_gate_trk (
    .clk         (clk_core),
    .enable      (gate_trk_en),
    .test_enable (scan_mode),
    .gclk        (clk_trk)
  );

  // Report the leg in use. clk_core is stopped while rst_core_n is low, and
  // these two flops load the new leg's state in the first two edges, before
  // core_rst_n releases, so they need no reset of their own.
  trk_sync u_ack_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (en_lo_q),
    .q     (rate_ack)
  );

  // Core reset
  trk_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  // Clear both sides of the report FIFO on either reset. The write side
  // takes the core reset at once and the host reset through a catch flop and
  // a two-flop synchronizer on clk_core, so that a host reset that begins and
  // ends while clk_core pauses in a rate switch still clears it, and a host
  // reset alone changes its registers only at clk_core edges. The read side
  // takes the host reset at once and follows the write side's catch flop on
  // its own clock, so that it enters reset after a core reset alone only at
  // clk_host edges, and leaves reset only after the write side has cleared
  // its pointers.
  logic fifo_caught_n;

  trk_reset_catch u_rst_wr (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .catch_rst_n (rst_core_n & rst_host_n),
    .test_mode   (scan_mode),
    .caught_n    (fifo_caught_n),
    .rst_sync_n  (fifo_wr_rst_n),
    .ready       (fifo_wr_open)
  );

  trk_reset_follow u_rst_rd (
    .clk        (clk_hsd),
    .rst_n      (rst_host_n),
    .follow_n   (fifo_caught_n),
    .test_mode  (scan_mode),
    .rst_sync_n (fifo_rd_rst_n)
  );

endmodule
