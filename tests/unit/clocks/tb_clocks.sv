// Clock unit testbench

`timescale 1ns / 1ps

module tb_clocks;

  localparam real PERIOD_HI   = 11.574;
  localparam real PERIOD_LO   = 17.361;
  localparam real PERIOD_SCAN = 40.0;
  localparam real PERIOD_HOST = 20.0;
  localparam real MIN_PHASE   = PERIOD_HI / 2.0 - 0.002;
  localparam real MAX_PAUSE   = 8.0 * (PERIOD_HI + PERIOD_LO);
  localparam real SETTLE      = MAX_PAUSE + 4.0 * PERIOD_LO;
  localparam int  SWITCHES    = 400;
  localparam int  RESETS      = 120;

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic clk_scan = 1'b0;
  logic clk_host = 1'b0;
  logic rate_lo = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic gate_avg_en = 1'b1;
  logic gate_det_en = 1'b1;
  logic gate_trk_en = 1'b1;
  logic clk_core;
  logic clk_avg;
  logic clk_det;
  logic clk_trk;
  logic clk_hsd;
  logic core_rst_n;
  logic fifo_wr_rst_n;
  logic fifo_rd_rst_n;
  logic fifo_wr_open;
  logic rate_ack;

  trk_clocks dut (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .clk_scan      (clk_scan),
    .clk_host      (clk_host),
    .rate_lo       (rate_lo),
    .scan_mode     (scan_mode),
    .rst_core_n    (rst_core_n),
    .rst_host_n    (rst_host_n),
    .gate_avg_en   (gate_avg_en),
    .gate_det_en   (gate_det_en),
    .gate_trk_en   (gate_trk_en),
    .clk_core      (clk_core),
    .clk_avg       (clk_avg),
    .clk_det       (clk_det),
    .clk_trk       (clk_trk),
    .clk_hsd       (clk_hsd),
    .core_rst_n    (core_rst_n),
    .fifo_wr_rst_n (fifo_wr_rst_n),
    .fifo_rd_rst_n (fifo_rd_rst_n),
    .fifo_wr_open  (fifo_wr_open),
    .rate_ack      (rate_ack)
  );

  // Checks and their failure counts
  localparam int CHECKS = 11;

  string check_name [CHECKS];
  int    check_fail [CHECKS];
  int    check_runs [CHECKS];

  localparam int C_PHASE   = 0;
  localparam int C_OVERLAP = 1;
  localparam int C_PAUSE   = 2;
  localparam int C_LEG     = 3;
  localparam int C_ACK     = 4;
  localparam int C_RESET   = 5;
  localparam int C_START   = 6;
  localparam int C_COVER   = 7;
  localparam int C_TEST    = 8;
  localparam int C_GATE    = 9;
  localparam int C_CATCH   = 10;

  function automatic void fail(int check, string text);
    check_fail[check]++;
    if (check_fail[check] <= 5) begin
      $display("FAIL %.1f ns %s: %s", $realtime, check_name[check], text);
    end
  endfunction

  function automatic void ran(int check);
    check_runs[check]++;
  endfunction

  // Generate the clocks with random phases
  int unsigned seed;
  int unsigned seed_state;
  real phase_hi;
  real phase_lo;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_state = seed;
    void'($urandom(seed_state));
    check_name[C_PHASE]   = "phase length";
    check_name[C_OVERLAP] = "enables exclusive";
    check_name[C_PAUSE]   = "restart after switch";
    check_name[C_LEG]     = "selected leg runs";
    check_name[C_ACK]     = "rate_ack follows";
    check_name[C_RESET]   = "reset outputs";
    check_name[C_START]   = "start after reset";
    check_name[C_COVER]   = "reset phase coverage";
    check_name[C_TEST]    = "test and host mux";
    check_name[C_GATE]    = "clock gates";
    check_name[C_CATCH]   = "host reset in a pause";
  end

  initial begin
    #0.001;
    phase_hi = ($urandom % 11574) / 1000.0;
    #(phase_hi);
    forever begin
      clk_hi = 1'b1;
      #5.787;
      clk_hi = 1'b0;
      #5.787;
    end
  end

  initial begin
    #0.001;
    phase_lo = ($urandom % 17361) / 1000.0;
    #(phase_lo);
    forever begin
      clk_lo = 1'b1;
      #8.680;
      clk_lo = 1'b0;
      #8.681;
    end
  end

  initial begin
    #3.0;
    forever begin
      clk_scan = 1'b1;
      #(PERIOD_SCAN / 2.0);
      clk_scan = 1'b0;
      #(PERIOD_SCAN / 2.0);
    end
  end

  initial begin
    #7.0;
    forever begin
      clk_host = 1'b1;
      #(PERIOD_HOST / 2.0);
      clk_host = 1'b0;
      #(PERIOD_HOST / 2.0);
    end
  end

  // Watch clk_core
  bit  checking = 1'b0;
  real last_edge = 0.0;
  real last_rise = 0.0;
  real last_period = 0.0;
  real last_select = 0.0;
  real prev_select = -1000.0;
  real last_assert = 0.0;
  real last_release = 0.0;
  real max_pause = 0.0;
  real max_start = 0.0;
  bit  first_rise_pending = 1'b0;
  int  rises_since_start = 0;

  always @(clk_core) begin
    if (checking) begin
      ran(C_PHASE);
      if ($isunknown(clk_core)) begin
        fail(C_PHASE, "clk_core is unknown");
      end else if ($realtime - last_edge < MIN_PHASE) begin
        fail(C_PHASE, $sformatf("phase of %.3f ns", $realtime - last_edge));
      end
      // Time the pause of a switch with no other switch or reset near it
      if ($realtime - last_edge > 2.0 * PERIOD_LO && last_select < last_edge
          && last_select - prev_select > SETTLE && last_select - last_release > SETTLE
          && rst_core_n) begin
        ran(C_PAUSE);
        if ($realtime - last_edge > max_pause) begin
          max_pause = $realtime - last_edge;
        end
        if ($realtime - last_edge > MAX_PAUSE) begin
          fail(C_PAUSE, $sformatf("pause of %.3f ns after a switch", $realtime - last_edge));
        end
      end
    end
    last_edge = $realtime;
  end

  always @(posedge clk_core) begin
    last_period = $realtime - last_rise;
    last_rise = $realtime;
    rises_since_start++;
    if (checking && !scan_mode) begin
      // Stop within one period of the slow leg after reset asserts
      ran(C_RESET);
      if (!rst_core_n && $realtime - last_assert > PERIOD_LO + 0.01) begin
        fail(C_RESET, "clk_core runs while rst_core_n is low");
      end
      if (first_rise_pending) begin
        first_rise_pending = 1'b0;
        rises_since_start = 0;
        ran(C_START);
        if ($realtime - last_select > SETTLE) begin
          if ($realtime - last_release > max_start) begin
            max_start = $realtime - last_release;
          end
          if ($realtime - last_release > 8.0 * (rate_lo ? PERIOD_LO : PERIOD_HI)) begin
            fail(C_START, $sformatf("first edge %.3f ns after release",
                                    $realtime - last_release));
          end
        end
      end
      // The edge that first sees core_rst_n high must see the right leg
      if (core_rst_n && rises_since_start == 2
          && $realtime - last_select > $realtime - last_release + SETTLE) begin
        ran(C_START);
        if (rate_ack !== rate_lo) begin
          fail(C_START, "rate_ack wrong at the first edge out of reset");
        end
      end
      if (rst_core_n && $realtime - last_select > SETTLE
          && $realtime - last_release > SETTLE) begin
        ran(C_LEG);
        ran(C_ACK);
        if (rate_lo && (last_period < PERIOD_LO - 0.01 || last_period > PERIOD_LO + 0.01)) begin
          fail(C_LEG, $sformatf("period %.3f ns with rate_lo 1", last_period));
        end
        if (!rate_lo && (last_period < PERIOD_HI - 0.01 || last_period > PERIOD_HI + 0.01)) begin
          fail(C_LEG, $sformatf("period %.3f ns with rate_lo 0", last_period));
        end
        if (rate_ack !== rate_lo) begin
          fail(C_ACK, "rate_ack differs from rate_lo");
        end
      end
    end
  end

  // Check that the enables never overlap and that the clock restarts
  always @(dut.en_hi_q or dut.en_lo_q) begin
    if (checking) begin
      ran(C_OVERLAP);
      if (dut.en_hi_q === 1'b1 && dut.en_lo_q === 1'b1) begin
        fail(C_OVERLAP, "both leg enables are high");
      end
    end
  end

  initial begin
    forever begin
      #1.0;
      if (checking && !scan_mode && rst_core_n) begin
        ran(C_PAUSE);
        if ($realtime - last_edge > MAX_PAUSE && $realtime - last_select > MAX_PAUSE
            && $realtime - last_release > MAX_PAUSE) begin
          fail(C_PAUSE, $sformatf("clk_core stopped for %.3f ns", $realtime - last_edge));
          last_edge = $realtime;
        end
      end
    end
  end

  // Count reset assertion and release by phase of the running leg
  int cover_assert [4];
  int cover_release [4];

  task automatic pulse_core_reset(real length);
    int bin;
    logic rd_before;
    bin = dut.en_lo_q ? 2 + clk_lo : clk_hi;
    if (dut.en_hi_q || dut.en_lo_q) begin
      cover_assert[bin]++;
    end
    rd_before = fifo_rd_rst_n;
    rst_core_n = 1'b0;
    last_assert = $realtime;
    #0.01;
    ran(C_RESET);
    if (core_rst_n !== 1'b0 || fifo_wr_rst_n !== 1'b0) begin
      fail(C_RESET, "a core-side reset did not assert at once");
    end
    if (fifo_rd_rst_n !== rd_before) begin
      fail(C_RESET, "the FIFO read reset changed between clk_host edges");
    end
    fork
      begin
        repeat (2) @(posedge clk_host);
        #0.01;
        if (fifo_rd_rst_n !== 1'b0) begin
          fail(C_RESET, "the FIFO read reset did not follow the core reset within two clk_host edges");
        end
      end
    join_none
    #(length - 0.01);
    cover_release[rate_lo ? 2 + clk_lo : clk_hi]++;
    rst_core_n = 1'b1;
    last_release = $realtime;
    first_rise_pending = 1'b1;
    rises_since_start = 0;
  endtask

  // Check the core reset release edge
  always @(posedge core_rst_n) begin
    if (checking && !scan_mode) begin
      ran(C_RESET);
      if (rises_since_start != 1 || first_rise_pending) begin
        fail(C_RESET, $sformatf("core_rst_n released after %0d edges", rises_since_start + 1));
      end
    end
  end

  // Move rate_lo at random times, both long and short apart
  task automatic run_switches();
    for (int i = 0; i < SWITCHES; i++) begin
      if ($urandom % 10 < 3) begin
        #(($urandom % 120000) / 1000.0 + 0.5);
      end else begin
        #(($urandom % 1200000) / 1000.0 + 300.0);
      end
      rate_lo = ~rate_lo;
      prev_select = last_select;
      last_select = $realtime;
      if (i % 100 == 99) begin
        $display("%.1f ns: %0d switches", $realtime, i + 1);
      end
    end
  endtask

  // Pulse the core reset at random times, at least the minimum length
  task automatic run_resets();
    for (int i = 0; i < RESETS; i++) begin
      #(($urandom % 2000000) / 1000.0 + 400.0);
      pulse_core_reset(80.0 + ($urandom % 220000) / 1000.0);
    end
  endtask

  // Host reset alone clears only the FIFO resets
  task automatic check_host_reset();
    logic wr_before;
    wr_before = fifo_wr_rst_n;
    rst_host_n = 1'b0;
    #0.01;
    ran(C_RESET);
    if (fifo_rd_rst_n !== 1'b0 || core_rst_n !== 1'b1) begin
      fail(C_RESET, "host reset did not clear just the FIFO read side at once");
    end
    if (fifo_wr_rst_n !== wr_before) begin
      fail(C_RESET, "the FIFO write reset changed between clk_core edges");
    end
    repeat (2) @(posedge clk_core);
    #0.01;
    if (fifo_wr_rst_n !== 1'b0) begin
      fail(C_RESET, "the FIFO write reset did not follow the host reset within two clk_core edges");
    end
    #50.0;
    rst_host_n = 1'b1;
    #(3.0 * PERIOD_HOST + 0.1);
    ran(C_RESET);
    if (fifo_wr_rst_n !== 1'b1 || fifo_rd_rst_n !== 1'b1) begin
      fail(C_RESET, "FIFO resets not released");
    end
  endtask

  // Host reset inside a clk_core pause
  //
  // A rate_lo pulse stops the high leg, and one more pulse sends the token on
  // again when the low leg hands it back, so that clk_core pauses for about
  // 150 ns. rst_host_n falls 0.3 ns after the last clk_core edge and rises
  // 80 ns later, before any clk_core edge. The write reset must then be low
  // at a clk_core edge after the restart, and the read reset may rise only
  // through its own synchronizer after that, so at the second clk_host edge
  // after the write reset fell or later.
  localparam int PAUSE_TRIALS = 12;

  bit  pause_watch = 1'b0;
  real pause_restart;
  real pause_host_first;
  real pause_wr_fall;
  real pause_wr_seen;
  real pause_rd_rise;
  int  pause_held_edges;
  int  pause_host_edges;
  int  pause_host_early = 0;
  real pause_shortest = 1.0e9;
  real pause_longest = 0.0;

  always @(posedge clk_core) begin
    if (pause_watch) begin
      if (pause_restart < 0.0) begin
        pause_restart = $realtime;
      end
      if (fifo_wr_rst_n === 1'b0) begin
        pause_held_edges++;
        if (pause_wr_seen < 0.0) begin
          pause_wr_seen = $realtime;
        end
      end
      #0.01;
      if (fifo_wr_open !== fifo_wr_rst_n) begin
        fail(C_CATCH, $sformatf("fifo_wr_open %b and fifo_wr_rst_n %b differ after a clk_core edge", fifo_wr_open,
                                fifo_wr_rst_n));
      end
    end
  end

  always @(negedge fifo_wr_rst_n) begin
    if (pause_watch && pause_wr_fall < 0.0) begin
      pause_wr_fall = $realtime;
    end
  end

  // Count the clk_host edges after the write reset fell, up to the one that releases the read side
  always @(posedge clk_host) begin
    if (pause_watch && pause_restart >= 0.0 && pause_host_first < 0.0) begin
      pause_host_first = $realtime;
    end
    if (pause_watch && pause_wr_fall >= 0.0 && $realtime > pause_wr_fall && pause_rd_rise < 0.0) begin
      pause_host_edges++;
    end
  end

  always @(posedge fifo_rd_rst_n) begin
    if (pause_watch && pause_rd_rise < 0.0) begin
      pause_rd_rise = $realtime;
    end
  end

  // Change rate_lo and note the time for the switch checks
  task automatic select_rate(logic value);
    rate_lo = value;
    prev_select = last_select;
    last_select = $realtime;
  endtask

  // Wait for a clk_core edge or the token's return, or give up after limit
  task automatic wait_core_edge(real limit, output bit seen);
    seen = 1'b0;
    fork
      begin
        @(posedge clk_core);
        seen = 1'b1;
      end
      #(limit);
    join_any
    disable fork;
  endtask

  task automatic wait_token_back(real limit, output bit seen);
    seen = 1'b0;
    fork
      begin
        @(dut.en_lo_token_q);
        seen = 1'b1;
      end
      #(limit);
    join_any
    disable fork;
  endtask

  task automatic check_host_reset_in_pause();
    real last_core;
    real release_time;
    bit  found;
    bit  seen;
    if (rate_lo) begin
      select_rate(1'b0);
      #(SETTLE);
    end
    for (int trial = 0; trial < PAUSE_TRIALS; trial++) begin
      #(($urandom % 40000) / 1000.0 + 300.0);
      ran(C_CATCH);

      // Stop the high leg with a short pulse that it samples 3.4 ns after the rise
      @(posedge clk_hi);
      #(PERIOD_HI - 3.4);
      select_rate(1'b1);
      #8.8;
      select_rate(1'b0);
      found = 1'b0;
      seen = 1'b1;
      for (int i = 0; i < 4 && seen && !found; i++) begin
        wait_core_edge(2.0 * PERIOD_HI, seen);
        last_core = $realtime;
        #0.001;
        found = seen && dut.en_hi_rate_lo === 1'b1;
      end
      if (!found) begin
        fail(C_CATCH, "the high leg did not see the rate_lo pulse");
        continue;
      end

      fork
        // Send the token on once more. rate_lo is high only up to just after
        // the next clk_hi edge, so the low leg never samples it.
        begin
          wait_token_back(MAX_PAUSE, seen);
          if (seen) begin
            #0.1;
            select_rate(1'b1);
            @(posedge clk_hi);
            #0.5;
            select_rate(1'b0);
          end else begin
            fail(C_CATCH, "the low leg did not hand the token back after the rate_lo pulse");
          end
        end

        // Pulse rst_host_n for the minimum length
        begin
          #0.299;
          rst_host_n = 1'b0;
          #0.01;
          if (fifo_rd_rst_n !== 1'b0 || fifo_wr_rst_n !== 1'b1) begin
            fail(C_CATCH, $sformatf("fifo_rd_rst_n %b and fifo_wr_rst_n %b at the fall of rst_host_n in the pause",
                                    fifo_rd_rst_n, fifo_wr_rst_n));
          end
          #79.99;
          pause_restart = -1.0;
          pause_host_first = -1.0;
          pause_wr_fall = -1.0;
          pause_wr_seen = -1.0;
          pause_rd_rise = -1.0;
          pause_held_edges = 0;
          pause_host_edges = 0;
          pause_watch = 1'b1;
          rst_host_n = 1'b1;
          release_time = $realtime;
        end
      join
      if (last_rise != last_core) begin
        fail(C_CATCH, $sformatf("clk_core restarted %.3f ns after its last edge, inside the host reset",
                                last_rise - last_core));
      end

      // Follow both FIFO resets until they have settled
      #400.0;
      pause_watch = 1'b0;
      if (pause_restart >= 0.0) begin
        pause_shortest = pause_restart - last_core < pause_shortest ? pause_restart - last_core : pause_shortest;
        pause_longest = pause_restart - last_core > pause_longest ? pause_restart - last_core : pause_longest;
      end
      if (pause_host_first >= 0.0 && pause_wr_fall >= 0.0 && pause_host_first < pause_wr_fall) begin
        pause_host_early++;
      end
      if (pause_held_edges == 0) begin
        fail(C_CATCH, $sformatf("fifo_wr_rst_n was low at no clk_core edge after the restart %.3f ns after the release",
                                pause_restart - release_time));
      end else if (pause_rd_rise < 0.0) begin
        fail(C_CATCH, "fifo_rd_rst_n was not released within 400 ns of rst_host_n");
      end else if (pause_rd_rise <= pause_wr_seen) begin
        fail(C_CATCH, $sformatf("fifo_rd_rst_n rose %.3f ns before the first clk_core edge with fifo_wr_rst_n low",
                                pause_wr_seen - pause_rd_rise));
      end else if (pause_host_edges < 2) begin
        fail(C_CATCH, $sformatf("fifo_rd_rst_n rose at clk_host edge %0d after fifo_wr_rst_n fell, %s",
                                pause_host_edges, "before its synchronizer could pass the fall"));
      end
      if (fifo_wr_rst_n !== 1'b1 || fifo_rd_rst_n !== 1'b1) begin
        fail(C_CATCH, "FIFO resets not released after a host reset in a pause");
      end
    end
    $display("%.1f ns: %0d host resets in pauses of %.1f to %.1f ns, %0d with a clk_host edge before the write reset",
             $realtime, PAUSE_TRIALS, pause_shortest, pause_longest, pause_host_early);
  endtask

  // Drive the gate enables from clk_core and check the gated clocks
  bit gate_random = 1'b0;
  logic [2:0] gate_before;

  always @(posedge clk_core) begin
    gate_before = {gate_avg_en, gate_det_en, gate_trk_en};
    #0.01;
    if (checking && rst_core_n) begin
      ran(C_GATE);
      if ({clk_avg, clk_det, clk_trk} !== (scan_mode ? 3'b111 : gate_before)) begin
        fail(C_GATE, $sformatf("gated clocks %b with enables %b", {clk_avg, clk_det, clk_trk}, gate_before));
      end
    end
    #0.1;
    if (gate_random) begin
      {gate_avg_en, gate_det_en, gate_trk_en} = 3'($urandom);
    end
  end

  always @(negedge clk_core) begin
    #0.01;
    if (checking && rst_core_n) begin
      ran(C_GATE);
      if ({clk_avg, clk_det, clk_trk} !== 3'b000) begin
        fail(C_GATE, "a gated clock is high in the low phase");
      end
    end
  end

  // Check that clk_scan drives both trees in scan mode
  task automatic check_test_mux();
    for (int i = 0; i < 200; i++) begin
      @(clk_scan or clk_host);
      #0.01;
      ran(C_TEST);
      if (scan_mode && (clk_core !== clk_scan || clk_hsd !== clk_scan)) begin
        fail(C_TEST, "clk_scan does not reach clk_core and clk_hsd");
      end
      if (!scan_mode && clk_hsd !== clk_host) begin
        fail(C_TEST, "clk_host does not reach clk_hsd");
      end
    end
  endtask

  initial begin
    int passed;
    int failed;
    #100.0;
    checking = 1'b1;
    rst_host_n = 1'b1;
    rst_core_n = 1'b1;
    last_release = $realtime;
    first_rise_pending = 1'b1;
    #300.0;
    $display("seed %0d, clk_hi phase %.3f ns, clk_lo phase %.3f ns", seed, phase_hi, phase_lo);

    // Switches and core resets together
    fork
      run_switches();
      run_resets();
    join
    #(SETTLE);

    // Gates in random use, then in standby
    $display("%.1f ns: clock gates", $realtime);
    gate_random = 1'b1;
    #2000.0;
    gate_random = 1'b0;
    @(posedge clk_core);
    #0.2;
    {gate_avg_en, gate_det_en, gate_trk_en} = 3'b000;
    #1000.0;
    check_host_reset();

    // Host resets that begin and end while clk_core pauses
    $display("%.1f ns: host resets in a clk_core pause", $realtime);
    check_host_reset_in_pause();

    // Scan mode: clk_scan everywhere, gates open, resets held inactive
    $display("%.1f ns: scan mode", $realtime);
    checking = 1'b0;
    scan_mode = 1'b1;
    #100.0;
    check_test_mux();
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    #50.0;
    ran(C_TEST);
    if (core_rst_n !== 1'b1 || fifo_wr_rst_n !== 1'b1 || fifo_rd_rst_n !== 1'b1) begin
      fail(C_TEST, "reset outputs not held inactive in scan mode");
    end
    for (int i = 0; i < 20; i++) begin
      @(posedge clk_scan);
      #0.01;
      ran(C_TEST);
      if ({clk_avg, clk_det, clk_trk} !== 3'b111) begin
        fail(C_TEST, "closed gate stops clk_scan");
      end
    end
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    scan_mode = 1'b0;
    #200.0;
    check_test_mux();

    // Every running leg must have taken a reset in each of its phases
    for (int i = 0; i < 4; i++) begin
      ran(C_COVER);
      if (cover_assert[i] < 3 || cover_release[i] < 3) begin
        fail(C_COVER, $sformatf("bin %0d asserted %0d, released %0d", i, cover_assert[i], cover_release[i]));
      end
    end
    ran(C_COVER);
    if (pause_host_early == 0) begin
      fail(C_COVER, "no host reset in a pause had a clk_host edge between the restart and the write reset");
    end
    $display("reset assertions by leg and phase (hi low, hi high, lo low, lo high): %0d %0d %0d %0d",
             cover_assert[0], cover_assert[1], cover_assert[2], cover_assert[3]);
    $display("longest pause after a switch %.1f ns, longest start after reset %.1f ns",
             max_pause, max_start);

    passed = 0;
    failed = 0;
    for (int i = 0; i < CHECKS; i++) begin
      if (check_runs[i] == 0) begin
        $display("FAIL %s: never checked", check_name[i]);
        failed++;
      end else if (check_fail[i] > 0) begin
        $display("FAIL %s: %0d of %0d", check_name[i], check_fail[i], check_runs[i]);
        failed++;
      end else begin
        $display("pass %s: %0d checks", check_name[i], check_runs[i]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
