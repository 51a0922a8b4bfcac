// Rate switch netlist testbench

`timescale 1ns/1ps

module rate_switch_tb;

  // Limits
  localparam real PHASE_MIN_NS    = 5.7;
  localparam real SKEW_LIMIT_PS   = 60.0;
  localparam real RESET_NS        = 80.0;
  localparam int  RESUME_CYCLES   = 64;

  // Stimulus. The detector puts the edge one bin before the surface's first
  // cell, and range scales with the bin times 3 in cruise and 2 in approach,
  // so edges at bins 200 and 300 give the same range and the track holds
  // across bands.
  localparam int  SURFACE_CRUISE  = 201;
  localparam int  SURFACE_APPROACH = 301;
  localparam int  SURFACE_WIDTH   = 3;
  localparam int  SURFACE_POWER   = 200000;
  localparam int  FLOOR_POWER     = 1000;
  localparam int  PAIRS_TO_VALID  = 4;
  localparam real DRIVE_DELAY_NS  = 7.5;

  // Register addresses
  localparam int REG_SLOPE_KI     = 6;
  localparam int REG_SEARCH       = 12;
  localparam int REG_SWEEP_ERRORS = 16;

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

  // ---------------------------------------------------------------------------
  // Verdict

  string corner = "none";
  int    errors = 0;
  bit    sequence_done = 1'b0;
  bit    figures_done = 1'b0;

  // Pick one of two names (a conditional would pad the shorter one)
  function automatic string pick(bit condition, string chosen, string other);
    if (condition) begin
      return chosen;
    end
    return other;
  endfunction

  task automatic note(string message);
    $display("rate_switch: %s", message);
    $fflush();
  endtask

  task automatic fail(string message);
    errors++;
    note($sformatf("ERROR at %0.3f ns: %s", $realtime, message));
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    report_figures();
    if (errors == 0) begin
      $display("RATE SWITCH PASS");
    end else begin
      $display("RATE SWITCH FAIL: %0d errors", errors);
    end
    $fflush();
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Pseudo-random numbers

  int unsigned random_state = 32'h6A09E667;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic real random_fraction();
    return real'(next_random() % 1000) / 1000.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Timing annotation

  string sdf_file;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ seed;
    end
    void'($value$plusargs("corner=%s", corner));
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      note($sformatf("annotating %s", sdf_file));
      $sdf_annotate(sdf_file, dut);
      note("annotation done");
    end else begin
      note("no SDF given, zero-delay cells");
    end
  end

  // ---------------------------------------------------------------------------
  // Clocks, each leg at an arbitrary phase

  real hi_start;
  real lo_start;

  initial begin
    #0.001;
    hi_start = 0.5 + 11.0 * random_fraction();
    lo_start = 0.5 + 17.0 * random_fraction();
    note($sformatf("clk_hi starts at %0.3f ns, clk_lo at %0.3f ns", hi_start, lo_start));
  end

  initial begin
    clk_hi = 1'b0;
    #1.0;
    #(hi_start);
    forever #5.787 clk_hi = ~clk_hi;
  end

  initial begin
    clk_lo = 1'b0;
    #1.0;
    #(lo_start);
    forever begin
      #8.680 clk_lo = 1'b1;
      #8.681 clk_lo = 1'b0;
    end
  end

  initial begin
    clk_host = 1'b0;
    #7.3;
    forever #10.0 clk_host = ~clk_host;
  end

  initial begin
    clk_scan = 1'b0;
    #2.9;
    forever #20.0 clk_scan = ~clk_scan;
  end

  // ---------------------------------------------------------------------------
  // clk_core phases at the test mux output

  // The netlist has plain names here, since Icarus reads no escaped name
  // from an SDF file
  wire clk_core_pin = dut.u_clocks__u_test_mux__u_nand_out.Y;

  bit  phase_watch = 1'b0;
  real core_edge_time = -1.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real phase;
  int  short_phases = 0;

  always @(clk_core_pin) begin
    if (phase_watch) begin
      if (clk_core_pin !== 1'b0 && clk_core_pin !== 1'b1) begin
        fail("clk_core is unknown");
      end else if (core_edge_time >= 0.0) begin
        phase = $realtime - core_edge_time;
        if (clk_core_pin == 1'b0) begin
          shortest_high = phase < shortest_high ? phase : shortest_high;
        end else begin
          shortest_low = phase < shortest_low ? phase : shortest_low;
        end
        if (phase < PHASE_MIN_NS) begin
          short_phases++;
          if (short_phases <= 5) begin
            note($sformatf("ERROR at %0.3f ns: clk_core %s phase of %0.3f ns", $realtime,
                           pick(clk_core_pin, "low", "high"), phase));
          end
        end
      end
      core_edge_time = $realtime;
    end
  end

  // ---------------------------------------------------------------------------
  // Port to clk_core delays, per edge, while a leg runs steadily

  real port_rise [3];
  real port_fall [3];
  real rise_sum [3];
  real fall_sum [3];
  real rise_min [3];
  real rise_max [3];
  real fall_min [3];
  real fall_max [3];
  int  rise_count [3];
  int  fall_count [3];
  int  steady_port;
  real delay;

  initial begin
    for (int i = 0; i < 3; i++) begin
      rise_sum[i] = 0.0;
      fall_sum[i] = 0.0;
      rise_min[i] = 1.0e9;
      fall_min[i] = 1.0e9;
      rise_max[i] = 0.0;
      fall_max[i] = 0.0;
      rise_count[i] = 0;
      fall_count[i] = 0;
    end
  end

  always @(posedge clk_hi) port_rise[0] = $realtime;
  always @(negedge clk_hi) port_fall[0] = $realtime;
  always @(posedge clk_lo) port_rise[1] = $realtime;
  always @(negedge clk_lo) port_fall[1] = $realtime;
  always @(posedge clk_scan) port_rise[2] = $realtime;
  always @(negedge clk_scan) port_fall[2] = $realtime;

  // The port that drives clk_core, or -1 around switches and resets
  bit delay_watch = 1'b0;
  bit scan_settled = 1'b0;

  always_comb begin
    if (!delay_watch || !rst_core_n) begin
      steady_port = -1;
    end else if (scan_mode) begin
      steady_port = scan_settled ? 2 : -1;
    end else if (rate_lo === 1'b0 && rate_ack === 1'b0) begin
      steady_port = 0;
    end else if (rate_lo === 1'b1 && rate_ack === 1'b1) begin
      steady_port = 1;
    end else begin
      steady_port = -1;
    end
  end

  always @(posedge clk_core_pin) begin
    if (steady_port >= 0) begin
      delay = $realtime - port_rise[steady_port];
      if (delay < 4.0) begin
        rise_sum[steady_port] += delay;
        rise_count[steady_port]++;
        rise_min[steady_port] = delay < rise_min[steady_port] ? delay : rise_min[steady_port];
        rise_max[steady_port] = delay > rise_max[steady_port] ? delay : rise_max[steady_port];
      end
    end
  end

  always @(negedge clk_core_pin) begin
    if (steady_port >= 0) begin
      delay = $realtime - port_fall[steady_port];
      if (delay < 4.0) begin
        fall_sum[steady_port] += delay;
        fall_count[steady_port]++;
        fall_min[steady_port] = delay < fall_min[steady_port] ? delay : fall_min[steady_port];
        fall_max[steady_port] = delay > fall_max[steady_port] ? delay : fall_max[steady_port];
      end
    end
  end

  // Check that rate_ack settles before the stream driver samples it
  real core_rise_time = 0.0;

  always @(posedge clk_core_pin) core_rise_time = $realtime;

  always @(rate_ack) begin
    if (phase_watch && rst_core_n && $realtime - core_rise_time > DRIVE_DELAY_NS - 0.3) begin
      fail($sformatf("rate_ack changed %0.3f ns after a clk_core edge", $realtime - core_rise_time));
    end
  end

  // ---------------------------------------------------------------------------
  // Stream driver, clocked by clk_core like the FFT block. It samples rate_ack
  // and drives the next word a fixed time after each edge at the test mux,
  // late enough for the ports to settle behind the clock tree at ss and early
  // enough to meet setup in cruise.

  localparam int DRIVE_WAIT  = 0;
  localparam int DRIVE_GAP   = 1;
  localparam int DRIVE_SWEEP = 2;

  logic [31:0] packets [$];
  bit          stream_reset = 1'b0;
  int          drive_state = DRIVE_WAIT;
  int          drive_wait = 0;
  int          gap_left = 0;
  bit          sweep_dir = 1'b0;
  int          sweep_index = 0;
  bit          sweep_band = 1'b0;
  bit          next_dir = 1'b0;
  logic        rate_seen = 1'b0;
  int          pairs_sent = 0;
  int          cut_sweeps = 0;
  int          rate_changes = 0;
  int          resume_seq = 0;
  bit          stream_on = 1'b0;
  bit          hold_gap = 1'b0;

  function automatic int surface_bin(bit band);
    return band ? SURFACE_APPROACH : SURFACE_CRUISE;
  endfunction

  function automatic logic [23:0] bin_power(bit band, int index);
    int start;
    start = surface_bin(band);
    if (index >= start && index < start + SURFACE_WIDTH) begin
      return 24'(SURFACE_POWER);
    end
    return 24'(FLOOR_POWER + random_below(256));
  endfunction

  function automatic logic [31:0] write_word(int address, logic [23:0] data);
    return {4'h1, 4'(address), data};
  endfunction

  function automatic logic [31:0] readback_word(int space, int address);
    return {4'h4, 4'(space), 12'h000, 12'(address)};
  endfunction

  always @(posedge clk_core_pin) begin
    #(DRIVE_DELAY_NS);

    // Start again after a core reset, with the loop settings of this bench
    if (stream_reset) begin
      stream_reset = 1'b0;
      stream_on    = 1'b1;
      drive_state  = DRIVE_WAIT;
      drive_wait   = 16;
      next_dir     = 1'b0;
      pairs_sent   = 0;
      cut_sweeps   = 0;
      resume_seq   = 0;
      rate_seen    = rate_ack;
      packets.delete();
      packets.push_back(write_word(REG_SLOPE_KI, 24'h0));
      packets.push_back(write_word(REG_SEARCH, 24'h4));
    end

    // Follow rate_ack. Words sampled up to the edge that changed it precede
    // the change, so a sweep still open here is cut. While the stream waits
    // after a reset, rate_ack only settles on the leg that runs.
    if (!stream_on || drive_wait > 0) begin
      rate_seen = rate_ack;
    end else if (rate_ack !== rate_seen) begin
      if (rate_ack !== 1'b0 && rate_ack !== 1'b1) begin
        fail("rate_ack is unknown");
      end
      if (drive_state == DRIVE_SWEEP) begin
        cut_sweeps++;
      end
      rate_seen = rate_ack;
      rate_changes++;
      resume_seq = pairs_sent;
      next_dir = 1'b0;
      drive_state = DRIVE_GAP;
      gap_left = RESUME_CYCLES + random_below(32);
    end

    // Choose the word for the next edge
    fft_valid = 1'b0;
    fft_data  = 32'h0;
    if (drive_wait > 0) begin
      drive_wait--;
      if (drive_wait == 0) begin
        drive_state = DRIVE_GAP;
        gap_left = RESUME_CYCLES;
      end
    end else if (packets.size() > 0) begin
      fft_valid = 1'b1;
      fft_data  = packets.pop_front();
    end else if (drive_state == DRIVE_GAP) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        drive_state = DRIVE_SWEEP;
        sweep_dir   = next_dir;
        sweep_band  = rate_seen;
        sweep_index = 0;
        fft_valid   = 1'b1;
        fft_data    = {5'h00, 1'b0, 1'b1, sweep_dir, bin_power(sweep_band, 0)};
      end
    end else if (drive_state == DRIVE_SWEEP) begin
      sweep_index++;
      fft_valid = 1'b1;
      fft_data  = {5'h00, sweep_index == 511, 1'b0, sweep_dir, bin_power(sweep_band, sweep_index)};
      if (sweep_index == 511) begin
        if (sweep_dir) begin
          pairs_sent++;
        end
        next_dir    = ~sweep_dir;
        drive_state = DRIVE_GAP;
        gap_left    = hold_gap && !sweep_dir ? 400 : random_below(41);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Report collector, sampled mid-cycle of clk_host with the host always ready

  logic [63:0] report_head;
  int          report_words = 0;
  logic [63:0] pair_head [1024];
  bit          pair_seen [1024];
  logic [63:0] readbacks [$];
  int          pair_reports = 0;

  task automatic clear_reports();
    report_words = 0;
    readbacks.delete();
    for (int i = 0; i < 1024; i++) begin
      pair_seen[i] = 1'b0;
    end
  endtask

  initial begin
    clear_reports();
  end

  always @(negedge clk_host) begin
    if (host_valid === 1'b1 && rst_host_n && rst_core_n) begin
      if ($isunknown(host_data)) begin
        fail("host_data is unknown with host_valid high");
      end else if (host_data[63]) begin
        if (report_words != 0) begin
          note("a report cut by a reset is dropped");
        end
        report_head  = host_data;
        report_words = 1;
      end else if (report_words != 0) begin
        report_words++;
      end
      if (report_words != 0 && report_words == int'(report_head[59:56]) + 1) begin
        if (report_head[62:60] == 3'd1) begin
          pair_head[report_head[49:40]] = report_head;
          pair_seen[report_head[49:40]] = 1'b1;
          pair_reports++;
        end else if (report_head[62:60] == 3'd2) begin
          readbacks.push_back(report_head);
        end
        report_words = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks

  bit   lead_before;
  logic [63:0] head;

  task automatic wait_until_pair(int seq, real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!pair_seen[seq % 1024] && $realtime < deadline) begin
      #200.0;
    end
    if (!pair_seen[seq % 1024]) begin
      fail($sformatf("no report of pair %0d within %0.0f ns", seq, limit_ns));
      finish_run();
    end
  endtask

  task automatic read_back(int space, int address, output logic [31:0] data);
    real deadline;
    logic [63:0] word;
    bit found;
    readbacks.delete();
    packets.push_back(readback_word(space, address));
    deadline = $realtime + 20000.0;
    found = 1'b0;
    while (!found && $realtime < deadline) begin
      #100.0;
      while (readbacks.size() > 0 && !found) begin
        word = readbacks.pop_front();
        if (word[55:52] == 4'(space) && word[51:40] == 12'(address)) begin
          data = word[31:0];
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      fail($sformatf("no answer to the read-back of space %0d address %0d", space, address));
      finish_run();
    end
  endtask

  // Check a pair's report and its two detections
  task automatic check_pair(int seq, bit band, bit expect_lead, string after);
    logic [31:0] entry;
    int position;
    int low;
    int high;
    wait_until_pair(seq, 200000.0);
    head = pair_head[seq % 1024];
    if (head[39] !== band) begin
      fail($sformatf("pair %0d after %s has band tag %b, expected %b", seq, after, head[39], band));
    end
    if (head[38:32] != 7'd1 || head[31:25] != 7'd1) begin
      fail($sformatf("pair %0d after %s has %0d up and %0d down detections, expected 1 and 1",
                     seq, after, head[38:32], head[31:25]));
    end
    if (expect_lead && !(head[21] && head[20])) begin
      fail($sformatf("pair %0d after %s: lead valid %b hit %b, tracking did not resume", seq, after, head[21], head[20]));
    end

    // The detection lies in the bin before the surface's first cell, with
    // an interpolated fraction
    low  = (surface_bin(band) - 1) * 64;
    high = surface_bin(band) * 64;
    for (int direction = 0; direction < 2; direction++) begin
      read_back(1, (seq % 2) * 128 + direction * 64, entry);
      position = int'(entry[14:0]);
      if (entry[15] != direction[0] || position < low || position > high) begin
        fail($sformatf("pair %0d after %s: detection word %08h, expected direction %0d at %0d to %0d",
                       seq, after, entry, direction, low, high));
      end else begin
        note($sformatf("pair %0d after %s, band %0d, %s detection at bin %0.2f, lead valid %b hit %b",
                 seq, after, band, pick(direction, "down", "up"), position / 64.0, head[21], head[20]));
      end
    end
    lead_before = head[21];
  endtask

  // Compare SWEEP_ERRORS with the sweeps the driver cut
  task automatic check_sweep_errors(string when);
    logic [31:0] count;
    read_back(0, REG_SWEEP_ERRORS, count);
    if (count != 32'(cut_sweeps)) begin
      fail($sformatf("SWEEP_ERRORS %0d %s, but %0d sweeps were cut", count, when, cut_sweeps));
    end else begin
      note($sformatf("SWEEP_ERRORS %0d %s, equal to the cut sweeps", count, when));
    end
  endtask

  function automatic int core_cycles_ns(int cycles);
    return cycles * (rate_ack === 1'b1 ? 18 : 12);
  endfunction

  // Wait for pairs since the last reset
  task automatic wait_pairs(int count);
    real deadline;
    deadline = $realtime + 2000000.0;
    while (pairs_sent < count && $realtime < deadline) begin
      #500.0;
    end
    if (pairs_sent < count) begin
      fail($sformatf("only %0d pairs sent", pairs_sent));
      finish_run();
    end
  endtask

  // Switch the rate at a random time, or in a long gap between the two
  // sweeps of a pair, and check the first pair after it
  task automatic rate_switch(bit band, bit in_gap);
    string where;
    int changes;
    int seq;
    real deadline;
    real started;
    wait_pairs(PAIRS_TO_VALID);
    wait_until_pair(pairs_sent - 1, 200000.0);
    lead_before = pair_head[(pairs_sent - 1) % 1024][21];
    if (in_gap) begin
      hold_gap = 1'b1;
      while (!(drive_state == DRIVE_GAP && next_dir && gap_left > 300)) begin
        #10.0;
      end
      hold_gap = 1'b0;
    end else begin
      #(core_cycles_ns(random_below(1600)) + random_fraction() * 17.0);
    end
    changes = rate_changes;
    started = $realtime;
    if (drive_state == DRIVE_SWEEP) begin
      where = $sformatf("at bin %0d of %s sweep", sweep_index, pick(sweep_dir, "a down", "an up"));
    end else if (next_dir) begin
      where = "between the sweeps of a pair";
    end else begin
      where = "between pairs";
    end
    note($sformatf("switching to %s at %0.3f ns, stream %s", pick(band, "clk_lo", "clk_hi"), $realtime, where));
    rate_lo = band;
    deadline = $realtime + 2000.0;
    while (rate_changes == changes && $realtime < deadline) begin
      #1.0;
    end
    if (rate_changes == changes || rate_ack !== band) begin
      fail("rate_ack did not follow rate_lo within 2 us");
      finish_run();
    end
    seq = resume_seq;
    note($sformatf("rate_ack %0d after %0.1f ns, %0d sweeps cut so far",
                   rate_ack, $realtime - started, cut_sweeps));
    check_pair(seq, band, lead_before, pick(band, "the switch to clk_lo", "the switch to clk_hi"));
  endtask

  // Assert the core reset in one phase of the running leg
  task automatic core_reset(bit high_phase, bit with_switch);
    bit band;
    real length;
    check_sweep_errors("before the reset");
    band = rate_ack;
    #(core_cycles_ns(random_below(1600)));
    if (with_switch) begin
      rate_lo = ~rate_lo;
      note($sformatf("switching to %s at %0.3f ns just before the reset",
               pick(rate_lo, "clk_lo", "clk_hi"), $realtime));
      #(30.0 * random_fraction());
    end
    if (band) begin
      if (high_phase) @(posedge clk_lo); else @(negedge clk_lo);
      #(0.5 + 7.5 * random_fraction());
    end else begin
      if (high_phase) @(posedge clk_hi); else @(negedge clk_hi);
      #(0.5 + 4.8 * random_fraction());
    end
    note($sformatf("core reset at %0.3f ns in the %s phase of %s", $realtime,
             pick(high_phase, "high", "low"), pick(band, "clk_lo", "clk_hi")));
    rst_core_n = 1'b0;
    length = RESET_NS + 10.0 * random_fraction();
    #(length);
    rst_core_n = 1'b1;
    clear_reports();
    stream_reset = 1'b1;
    check_pair(0, rate_lo, 1'b0, "the reset");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence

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

    // Start in cruise
    #(RESET_NS + 20.0);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    stream_reset = 1'b1;
    #200.0;
    phase_watch = 1'b1;
    delay_watch = 1'b1;
    check_pair(0, 1'b0, 1'b0, "the first reset");

    // Switches in both directions, and a reset in each phase of each leg
    rate_switch(1'b1, 1'b0);
    core_reset(1'b1, 1'b0);
    rate_switch(1'b0, 1'b0);
    core_reset(1'b1, 1'b0);
    rate_switch(1'b1, 1'b1);
    core_reset(1'b0, 1'b0);
    rate_switch(1'b0, 1'b0);
    core_reset(1'b0, 1'b0);
    rate_switch(1'b1, 1'b0);
    rate_switch(1'b0, 1'b1);
    core_reset(1'b1, 1'b1);
    rate_switch(~rate_lo, 1'b0);
    check_sweep_errors("at the end");

    // Measure the shift clock path. The test mux is not switched glitch-free,
    // so the phase check stops here.
    phase_watch = 1'b0;
    @(negedge clk_scan);
    scan_mode = 1'b1;
    repeat (2) @(negedge clk_scan);
    scan_settled = 1'b1;
    repeat (16) @(negedge clk_scan);

    sequence_done = 1'b1;
    note($sformatf("%0d rate changes, %0d pair reports", rate_changes, pair_reports));
    finish_run();
  end

  // Print the figures, and check them once the sequence has run
  task automatic report_figures();
    if (figures_done) begin
      return;
    end
    figures_done = 1'b1;
    note($sformatf("%s corner, shortest clk_core phase: high %0.3f ns, low %0.3f ns (limit %0.1f ns)",
                   corner, shortest_high, shortest_low, PHASE_MIN_NS));
    if (short_phases > 0) begin
      fail($sformatf("%0d clk_core phases shorter than %0.1f ns", short_phases, PHASE_MIN_NS));
    end
    for (int i = 0; i < 3; i++) begin
      report_port(i);
    end
  endtask

  task automatic report_port(int index);
    string name;
    real rise;
    real fall;
    real difference;
    name = pick(index == 0, "clk_hi", pick(index == 1, "clk_lo", "clk_scan"));
    if (rise_count[index] < 8 || fall_count[index] < 8) begin
      if (sequence_done) begin
        fail($sformatf("too few %s edges measured", name));
      end
      return;
    end
    rise = rise_sum[index] / rise_count[index];
    fall = fall_sum[index] / fall_count[index];
    difference = (fall - rise) * 1000.0;
    if (sdf_file != "" && rise <= 0.0) begin
      fail($sformatf("no delay from %s to clk_core, so the SDF did not reach the clock cells", name));
    end
    note($sformatf("%s corner, %s to clk_core: rise %0.4f ns (%0.4f to %0.4f), fall %0.4f ns (%0.4f to %0.4f), fall minus rise %0.1f ps",
                   corner, name, rise, rise_min[index], rise_max[index], fall, fall_min[index], fall_max[index], difference));
    if (difference > SKEW_LIMIT_PS || difference < -SKEW_LIMIT_PS) begin
      fail($sformatf("%s fall minus rise delay of %0.1f ps is beyond %0.0f ps", name, difference, SKEW_LIMIT_PS));
    end
  endtask

endmodule
