// Report FIFO testbench

`timescale 1ns / 1ps

module tb_host;

  localparam real PERIOD_CORE = 11.574;
  localparam real PERIOD_HOST = 20.0;
  localparam int  REPORTS_MAX = 65536;

  logic        clk_core = 1'b0;
  logic        clk_host = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_host_n = 1'b0;
  logic        core_rst_n;
  logic        fifo_wr_rst_n;
  logic        fifo_rd_rst_n;
  logic        wr_en = 1'b0;
  logic [63:0] wr_data = '0;
  logic        wr_last = 1'b0;
  logic [4:0]  wr_space;
  logic        wr_ready;
  logic [15:0] lost_count;
  logic        host_valid;
  logic        host_ready = 1'b0;
  logic [63:0] host_data;

  // Build the resets as the clock unit does
  trk_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  logic        fifo_caught_n;
  logic        fifo_wr_open;

  trk_reset_catch u_rst_wr (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .catch_rst_n (rst_core_n & rst_host_n),
    .test_mode   (1'b0),
    .caught_n    (fifo_caught_n),
    .rst_sync_n  (fifo_wr_rst_n),
    .ready       (fifo_wr_open)
  );

  trk_reset_follow u_rst_rd (
    .clk        (clk_host),
    .rst_n      (rst_host_n),
    .follow_n   (fifo_caught_n),
    .test_mode  (1'b0),
    .rst_sync_n (fifo_rd_rst_n)
  );

  trk_host dut (
    .clk_core   (clk_core),
    .wr_rst_n   (fifo_wr_rst_n),
    .wr_open    (fifo_wr_open),
    .wr_en      (wr_en),
    .wr_data    (wr_data),
    .wr_last    (wr_last),
    .wr_space   (wr_space),
    .wr_ready   (wr_ready),
    .lost_count (lost_count),
    .core_rst_n (core_rst_n),
    .scan_mode  (1'b0),
    .clk_host   (clk_host),
    .rd_rst_n   (fifo_rd_rst_n),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .host_data  (host_data)
  );

  // Checks and their failure counts
  localparam int CHECKS    = 9;
  localparam int C_WHOLE   = 0;
  localparam int C_ORDER   = 1;
  localparam int C_MISSING = 2;
  localparam int C_HOLD    = 3;
  localparam int C_RESET   = 4;
  localparam int C_SPACE   = 5;
  localparam int C_LOST    = 6;
  localparam int C_UNKNOWN = 7;
  localparam int C_COVER   = 8;

  string check_name [CHECKS];
  int    check_fail [CHECKS];
  int    check_runs [CHECKS];

  function automatic void fail(int check, string text);
    check_fail[check]++;
    if (check_fail[check] <= 5) begin
      $display("FAIL %.1f ns %s: %s", $realtime, check_name[check], text);
    end
  endfunction

  function automatic void ran(int check);
    check_runs[check]++;
  endfunction

  int unsigned seed;
  int unsigned seed_state;
  real phase_core;
  real phase_host;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_state = seed;
    void'($urandom(seed_state));
    check_name[C_WHOLE]   = "whole reports";
    check_name[C_ORDER]   = "report order";
    check_name[C_MISSING] = "no report missing without a reset";
    check_name[C_HOLD]    = "valid and data held under stall";
    check_name[C_RESET]   = "outputs in reset";
    check_name[C_SPACE]   = "free space";
    check_name[C_LOST]    = "loss count";
    check_name[C_UNKNOWN] = "no unknown host data";
    check_name[C_COVER]   = "coverage";
  end

  // Generate the clocks with random phases
  initial begin
    #0.001;
    phase_core = ($urandom % 11574) / 1000.0;
    #(phase_core);
    forever begin
      clk_core = 1'b1;
      #5.787;
      clk_core = 1'b0;
      #5.787;
    end
  end

  initial begin
    #0.001;
    phase_host = ($urandom % 20000) / 1000.0;
    #(phase_host);
    forever begin
      clk_host = 1'b1;
      #(PERIOD_HOST / 2.0);
      clk_host = 1'b0;
      #(PERIOD_HOST / 2.0);
    end
  end

  // Traffic settings, changed by the test phases
  int  start_percent = 20;
  int  gap_percent = 10;
  int  ready_percent = 70;
  bit  writer_on = 1'b1;
  bit  start_after_reset = 1'b0;

  // Report unit stand-in: one report of 1 to 10 words at a time, started
  // only with room for it, abandoned when wr_ready drops
  bit          writing = 1'b0;
  int          word_index;
  int          word_count;
  int unsigned report_total = 0;
  int          space_drops = 0;
  int          first_cycle_starts = 0;
  bit          ready_before = 1'b0;
  int          abandoned = 0;

  function automatic logic [63:0] report_word(int unsigned number, int index, int count);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[55:40] = number[15:0];
    if (index == 0) begin
      word[63] = 1'b1;
      word[62:60] = 3'd1;
      word[59:56] = 4'(count - 1);
    end else begin
      word[63] = 1'b0;
      word[39:32] = 8'(index);
    end
    return word;
  endfunction

  always @(posedge clk_core) begin
    logic start;
    wr_en   <= 1'b0;
    wr_last <= 1'b0;
    start = 1'b0;
    if (!core_rst_n) begin
      writing = 1'b0;
    end else if (writing) begin
      if (!wr_ready) begin
        writing = 1'b0;
        abandoned++;
      end else if ($urandom % 100 >= gap_percent) begin
        wr_en   <= 1'b1;
        wr_data <= report_word(report_total, word_index, word_count);
        wr_last <= word_index == word_count - 1;
        word_index++;
        if (word_index == word_count) begin
          writing = 1'b0;
        end
      end
    end else if (writer_on && wr_ready && report_total < REPORTS_MAX - 10) begin
      start = $urandom % 100 < start_percent;
      if (start_after_reset && !ready_before) begin
        start = 1'b1;
      end
      if (start) begin
        word_count = 1 + $urandom % 10;
        // wr_space does not yet count the word presented in this cycle
        if (int'(wr_space) - int'(wr_en) < word_count) begin
          space_drops++;
        end else begin
          if (!ready_before) begin
            first_cycle_starts++;
          end
          report_total++;
          word_index = 1;
          wr_en   <= 1'b1;
          wr_data <= report_word(report_total, 0, word_count);
          wr_last <= word_count == 1;
          writing = word_count > 1;
        end
      end
    end
    ready_before = wr_ready;
  end

  // Expected reports, as accepted by the FIFO
  logic [63:0] expected [REPORTS_MAX][10];
  int          expected_count [REPORTS_MAX];
  bit          expected_ok [REPORTS_MAX];
  real         expected_time [REPORTS_MAX];
  bit          delivered [REPORTS_MAX];
  int unsigned open_number = 0;
  int          open_index = 0;
  int          occupancy = 0;
  real         last_write = -1000.0;
  real         last_transfer = -1000.0;
  real         last_fifo_reset = -1000.0;
  int          full_seen = 0;

  always @(posedge clk_core) begin
    bit accepted;
    if (wr_en) begin
      accepted = wr_ready && fifo_wr_rst_n;
      last_write = $realtime;
      if (wr_data[63]) begin
        open_number = wr_data[55:40];
        open_index = 0;
        expected_ok[open_number] = 1'b1;
        expected_count[open_number] = int'(wr_data[59:56]) + 1;
      end
      expected[open_number][open_index] = wr_data;
      open_index++;
      expected_ok[open_number] &= accepted;
      if (accepted) begin
        occupancy++;
      end
      if (wr_last) begin
        expected_ok[open_number] &= open_index == expected_count[open_number];
        expected_time[open_number] = $realtime;
      end
      ran(C_SPACE);
      if (occupancy - int'(host_valid) > 16) begin
        fail(C_SPACE, $sformatf("%0d words held", occupancy));
      end
    end
    if (fifo_wr_rst_n && wr_space == 0) begin
      full_seen++;
    end
    if (fifo_wr_rst_n && !wr_en) begin
      ran(C_SPACE);
      // The word in the output register has left the storage
      if (int'(wr_space) > 16 || 16 - int'(wr_space) < occupancy - int'(host_valid)) begin
        fail(C_SPACE, $sformatf("wr_space %0d with %0d words held", wr_space, occupancy));
      end
    end
  end

  // Host: random stalls, checks of every transfer
  bit          in_report = 1'b0;
  int unsigned rx_number;
  int          rx_index;
  int          rx_count;
  int unsigned last_delivered = 0;
  bit          stalled = 1'b0;
  logic [63:0] stalled_data;
  int          delivered_count = 0;

  function automatic void check_missing(int unsigned upto);
    for (int unsigned n = last_delivered + 1; n < upto; n++) begin
      ran(C_MISSING);
      if (expected_ok[n] && expected_time[n] > last_fifo_reset) begin
        fail(C_MISSING, $sformatf("report %0d never arrived", n));
      end
    end
  endfunction

  always @(posedge clk_host) begin
    if (fifo_rd_rst_n) begin
      ran(C_UNKNOWN);
      if ($isunknown(host_valid) || (host_valid && $isunknown(host_data))) begin
        fail(C_UNKNOWN, "host_valid or host_data unknown");
      end
    end
    if (stalled && fifo_rd_rst_n) begin
      ran(C_HOLD);
      if (!host_valid || host_data !== stalled_data) begin
        fail(C_HOLD, "word changed or dropped without a transfer");
      end
    end
    stalled = host_valid && !host_ready && fifo_rd_rst_n;
    stalled_data = host_data;
    if (!fifo_rd_rst_n) begin
      in_report = 1'b0;
    end else if (host_valid && host_ready) begin
      // A core reset clears the write side at once and the read side two
      // clk_host edges later, so a word taken between them was discarded
      if (fifo_wr_rst_n) begin
        occupancy--;
      end
      last_transfer = $realtime;
      ran(C_WHOLE);
      if (host_data[63]) begin
        if (in_report) begin
          fail(C_WHOLE, $sformatf("report %0d cut after %0d words", rx_number, rx_index));
        end
        rx_number = host_data[55:40];
        rx_count = int'(host_data[59:56]) + 1;
        rx_index = 0;
        in_report = 1'b1;
        ran(C_ORDER);
        if (rx_number <= last_delivered || rx_number > report_total) begin
          fail(C_ORDER, $sformatf("report %0d after report %0d", rx_number, last_delivered));
        end
        check_missing(rx_number);
      end else if (!in_report) begin
        fail(C_WHOLE, "a word outside a report");
      end
      if (in_report) begin
        if (!expected_ok[rx_number] || host_data !== expected[rx_number][rx_index]) begin
          fail(C_WHOLE, $sformatf("report %0d word %0d differs", rx_number, rx_index));
          in_report = 1'b0;
        end else begin
          rx_index++;
          if (rx_index == rx_count) begin
            in_report = 1'b0;
            delivered[rx_number] = 1'b1;
            delivered_count++;
            last_delivered = rx_number;
          end
        end
      end
    end
    #1.0;
    host_ready = $urandom % 100 < ready_percent;
  end

  always @(negedge fifo_rd_rst_n or posedge fifo_rd_rst_n) begin
    #0.01;
    ran(C_RESET);
    if (!fifo_rd_rst_n && (host_valid !== 1'b0 || host_data !== '0)) begin
      fail(C_RESET, "host_valid or host_data not cleared by the read-side reset");
    end
  end

  always @(posedge clk_core) begin
    if (!fifo_wr_rst_n) begin
      ran(C_RESET);
      if (wr_space !== 5'd16) begin
        fail(C_RESET, "wr_space not 16 in reset");
      end
    end
  end

  // Loss count: a word unread at the reset must be counted; an empty and
  // quiet FIFO must not be
  int lost_min = 0;
  int lost_max = 0;

  always @(negedge fifo_wr_rst_n) begin
    if (rst_core_n) begin
      if (occupancy > 0) begin
        lost_min++;
        lost_max++;
      end else if ($realtime - last_transfer < 3.0 * PERIOD_HOST + 6.0 * PERIOD_CORE
                   || $realtime - last_write < 6.0 * PERIOD_CORE
                   || writing) begin
        lost_max++;
      end
    end else begin
      lost_min = 0;
      lost_max = 0;
    end
    occupancy = 0;
    last_fifo_reset = $realtime;
  end

  int          losses_seen = 0;
  logic [15:0] lost_before = '0;

  always @(posedge clk_core) begin
    if (lost_count > lost_before) begin
      losses_seen++;
    end
    lost_before = lost_count;
    if (core_rst_n) begin
      ran(C_LOST);
      if (lost_count > lost_max) begin
        fail(C_LOST, $sformatf("lost_count %0d above %0d", lost_count, lost_max));
      end
    end
  end

  // Resets: each alone, at least the minimum length, at a random time
  int core_resets_writing = 0;
  int host_resets_writing = 0;
  int core_resets_reading = 0;
  int host_resets_reading = 0;

  task automatic pulse_reset(bit host);
    if (writing) begin
      if (host) host_resets_writing++;
      else core_resets_writing++;
    end
    if (in_report) begin
      if (host) host_resets_reading++;
      else core_resets_reading++;
    end
    if (host) begin
      rst_host_n = 1'b0;
    end else begin
      rst_core_n = 1'b0;
    end
    #(80.0 + ($urandom % 200000) / 1000.0);
    rst_host_n = 1'b1;
    rst_core_n = 1'b1;
  endtask

  task automatic check_lost_now();
    ran(C_LOST);
    if (lost_count < lost_min || lost_count > lost_max) begin
      fail(C_LOST, $sformatf("lost_count %0d outside %0d to %0d", lost_count, lost_min, lost_max));
    end
  endtask

  initial begin
    int passed;
    int failed;
    #100.0;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    $display("seed %0d, clk_core phase %.3f ns, clk_host phase %.3f ns", seed, phase_core, phase_host);

    // Steady traffic with stalls
    $display("%.1f ns: steady traffic", $realtime);
    #40000.0;

    // Fill the FIFO with long host stalls
    $display("%.1f ns: full FIFO", $realtime);
    start_percent = 60;
    gap_percent = 0;
    for (int i = 0; i < 20; i++) begin
      ready_percent = 0;
      #(1000.0 + ($urandom % 2000000) / 1000.0);
      ready_percent = 50 + $urandom % 50;
      #(500.0 + ($urandom % 1000000) / 1000.0);
    end

    // Resets, each alone, in mid-traffic
    $display("%.1f ns: resets", $realtime);
    start_after_reset = 1'b1;
    for (int i = 0; i < 200; i++) begin
      start_percent = 10 + $urandom % 80;
      gap_percent = $urandom % 30;
      ready_percent = 20 + $urandom % 81;
      #(200.0 + ($urandom % 2000000) / 1000.0);
      pulse_reset(1'($urandom));
      #(100.0);
      check_lost_now();
    end

    // Drain
    $display("%.1f ns: drain", $realtime);
    writer_on = 1'b0;
    #500.0;
    ready_percent = 100;
    #2000.0;
    check_missing(report_total + 1);
    ran(C_SPACE);
    if (occupancy != 0 || wr_space != 16) begin
      fail(C_SPACE, $sformatf("%0d words left, wr_space %0d", occupancy, wr_space));
    end
    check_lost_now();

    // A loss must have been counted, and every kind of reset covered
    ran(C_COVER);
    if (full_seen == 0 || space_drops < 10 || first_cycle_starts < 5
        || core_resets_writing < 5 || host_resets_writing < 5
        || core_resets_reading < 5 || host_resets_reading < 5 || losses_seen < 5) begin
      fail(C_COVER, "a case was not reached");
    end
    $display("reports %0d delivered %0d, full %0d cycles, %0d dropped for space, %0d abandoned",
             report_total, delivered_count, full_seen, space_drops, abandoned);
    $display("resets while writing core %0d host %0d, while reading core %0d host %0d, first-cycle starts %0d, losses counted %0d",
             core_resets_writing, host_resets_writing, core_resets_reading, host_resets_reading,
             first_cycle_starts, losses_seen);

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
