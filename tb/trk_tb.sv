// Top-level testbench

`timescale 1ns/1ps

`ifndef TRK_CASE_DIR
`define TRK_CASE_DIR "tests/cases/"
`endif

module trk_tb;

  // Figures from the specification
  localparam int UPDATE_LATENCY = 760;
  localparam int UPDATE_LIMIT = 800;
  localparam real RESET_MIN_NS = 80.0;
  localparam logic [23:0] SLOPE_RESET = 24'h100000;
  localparam logic [7:0] GAIN_RESET = 8'h80;
  localparam int CFAR_REF = 8;
  localparam int CFAR_HALF = CFAR_REF + 2;

  // Register addresses
  localparam int REG_SWEEPS = 0;
  localparam int REG_GATE = 2;
  localparam int REG_SLOPE_KI = 6;
  localparam int REG_SEARCH = 12;
  localparam int REG_SWEEP_ERRORS = 16;
  localparam int REG_STRAY_BINS = 17;
  localparam int REG_EXTRA_SWEEPS = 18;
  localparam int REG_REPORT_DROPS = 21;
  localparam int REG_REPORT_LOSSES = 22;

  // Stream sources
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_FILE = 1;
  localparam int SOURCE_SPECTRA = 2;
  localparam int SOURCE_RANDOM = 3;

  // Host behaviour
  localparam int HOST_READY = 0;
  localparam int HOST_STALL = 1;
  localparam int HOST_STOP = 2;
  localparam int HOST_RANDOM = 3;

  // Ports
  logic        clk_hi;
  logic        clk_lo;
  logic        clk_scan;
  logic        clk_host;
  logic        rst_core_n = 1'b1;
  logic        rst_host_n = 1'b1;
  logic        rate_lo = 1'b0;
  logic        rate_ack;
  logic        fft_valid;
  logic [31:0] fft_data;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic [23:0] slope_word;
  logic        slope_update;
  logic [7:0]  gain_word;
  logic        gain_update;
  logic        host_valid;
  logic        host_ready = 1'b1;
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

  // Verdict and watchdog

  string test_name = "";
  bit    finished = 0;
  int    errors = 0;
  int    error_limit = 5;
  real   deadline_ns = 1.0e6;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    if (finished) begin
      return;
    end
    $display("[%0.1f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  // Stop a run that hangs
  initial begin
    forever begin
      #5000;
      if ($realtime > deadline_ns) begin
        fail("watchdog: the run did not finish in time");
        finish_run();
      end
    end
  end

  function automatic void allow_time(real length_ns);
    deadline_ns = $realtime + length_ns;
  endfunction

  // Clocks

  real hi_period = 11.574;

  initial begin
    clk_hi = 1'b0;
    if (!$value$plusargs("period_ns=%f", hi_period)) begin
      hi_period = 11.574;
    end
    forever begin
      #(hi_period / 2.0) clk_hi = ~clk_hi;
    end
  end

  // Run clk_lo at 17.361 ns in 1 ps steps, at an arbitrary phase to clk_hi
  initial begin
    clk_lo = 1'b0;
    #3.1;
    forever begin
      #8.680 clk_lo = 1'b1;
      #8.681 clk_lo = 1'b0;
    end
  end

  initial begin
    clk_host = 1'b0;
    #4.3;
    forever begin
      #10.0 clk_host = ~clk_host;
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever begin
      #20.0 clk_scan = ~clk_scan;
    end
  end

  int hi_edges = 0;
  always @(posedge clk_hi) hi_edges <= hi_edges + 1;

  int lo_edges = 0;
  always @(posedge clk_lo) lo_edges <= lo_edges + 1;

  // Count the edges of the leg that a file case runs on
  bit exact_approach = 0;

  function automatic int core_edges();
    return exact_approach ? lo_edges : hi_edges;
  endfunction

  // Wait for a rising edge of the leg that rate_ack reports
  task automatic active_edge();
    if (rate_ack === 1'b1) begin
      @(posedge clk_lo);
    end else begin
      @(posedge clk_hi);
    end
  endtask

  task automatic active_edges(int count);
    repeat (count) active_edge();
  endtask

  // Pseudo-random numbers (xorshift, the same sequence in every simulator)

  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // Stream words

  function automatic logic [31:0] bin_word(bit dir, bit first, bit last, logic [23:0] power);
    return {4'h0, 1'b0, last, first, dir, power};
  endfunction

  function automatic logic [31:0] write_word(int address, logic [23:0] data);
    return {4'h1, 4'(address), data};
  endfunction

  function automatic logic [31:0] readback_word(int space, int address);
    return {4'h4, 4'(space), 12'h000, 12'(address)};
  endfunction

  function automatic logic [31:0] standby_word(bit enter);
    return {4'h5, 27'h0, enter};
  endfunction

  // Register values since the last core reset, kept as the bench writes them
  logic [23:0] settings [13];

  function automatic logic [23:0] register_reset(int address);
    case (address)
      0: return 24'h000000;
      1: return 24'h000200;
      2: return 24'h000400;
      3: return 24'h004080;
      4: return 24'h000243;
      5: return 24'h004000;
      6: return 24'h000100;
      7: return 24'h000000;
      8: return 24'h040000;
      9: return 24'h400000;
      10: return 24'h001000;
      11: return 24'hFF0010;
      12: return 24'h000014;
      default: return 24'h000000;
    endcase
  endfunction

  // Stream driver
  //
  // One process drives fft_valid and fft_data, 1 ns after each rising edge of the
  // leg in use, so that every word is sampled at the next clk_core edge.

  int          source = SOURCE_IDLE;
  logic [31:0] packet_queue [$];
  bit          override_on = 0;
  logic [31:0] override_word = 32'h0;
  bit          switch_request = 0;
  bit          switch_cut = 0;

  // file source
  logic [32:0] stimulus [$];
  int          stim_next = 0;
  int          stim_base = 0;
  bit          stim_done = 0;
  int          frame_index_queue [$];
  logic [32:0] frame_word_queue [$];

  initial begin : stream_driver
    bit          valid;
    logic [31:0] word;
    fft_valid = 1'b0;
    fft_data = 32'h0;
    forever begin
      active_edge();
      #1.0;
      valid = 1'b0;
      word = 32'h0;
      if (switch_request) begin
        switch_request = 0;
        switch_cut = gen_sweep_open;
        spectra_hold = 1;
        rate_lo = ~rate_lo;
      end
      if (override_on) begin
        valid = 1'b1;
        word = override_word;
      end else if (source != SOURCE_FILE && packet_queue.size() > 0) begin
        valid = 1'b1;
        word = packet_queue.pop_front();
      end else begin
        case (source)
          SOURCE_FILE: file_slot(valid, word);
          SOURCE_SPECTRA: spectra_slot(valid, word);
          SOURCE_RANDOM: random_slot(valid, word);
          default: valid = 1'b0;
        endcase
      end
      fft_valid = valid;
      fft_data = word;
    end
  end

  task automatic file_slot(output bit valid, output logic [31:0] word);
    valid = 1'b0;
    word = 32'h0;
    if (stim_next < stimulus.size()) begin
      if (stim_next == 0) begin
        stim_base = core_edges() + 1;
        exact_on = 1;
      end
      valid = stimulus[stim_next][32];
      word = stimulus[stim_next][31:0];
      frame_index_queue.push_back(stim_next);
      frame_word_queue.push_back(stimulus[stim_next]);
      stim_next++;
      if (stim_next % 5000 == 0) begin
        note($sformatf("line %0d of %0d, %0d report words, %0d updates", stim_next, stimulus.size(),
                       exact_word_index, exact_update_index));
      end
    end else begin
      stim_done = 1;
    end
  endtask

  task automatic random_slot(output bit valid, output logic [31:0] word);
    int unsigned choice;
    int unsigned bits;
    choice = next_random();
    bits = next_random();
    valid = choice[0] | choice[1];
    case (choice[5:2])
      0, 1, 2, 3, 4, 5, 6, 7: word = bin_word(bits[24], bits[25] & bits[26] & choice[6],
                                              bits[27] & bits[28] & bits[29] & choice[7], bits[23:0]);
      8, 9: word = {4'h1, bits[27:0]};
      10: word = {4'h2, bits[27:0]};
      11: word = {4'h3, bits[27:0]};
      12: word = {4'h4, 2'b00, bits[25:0]};
      13: word = {4'h5, bits[27:0]};
      default: word = {4'(6 + bits[31:28] % 9), bits[27:0]};
    endcase
  endtask

  // Spectrum generator
  //
  // Each sweep holds a noise floor of 1,000 to 1,199 and one surface: a leading
  // edge followed by 40 bins of clutter at 8,000, both scaled by power_scale,
  // on top of leakage_level once a flat leakage spectrum of that level is loaded.
  // The two cells at the edge are set from the detector thresholds of the
  // processing description (the design's default CFAR_REF, no leakage, each
  // sweep repeated within its pair), so the interpolated position equals the
  // surface position to 1/64 bin. The two cells sit 64 in all from their
  // thresholds, so that a change of one unit in the window moves the fraction.

  bit          spectra_hold = 0;
  bit          spectra_pause = 0;
  bit          spectra_paused = 0;
  bit          stray_after_reset = 0;
  int          gen_index = -1;
  bit          gen_dir = 0;
  bit          gen_stray = 0;
  bit          gen_sweep_open = 0;
  logic [23:0] gen_power [512];
  real         sweep_range [2];
  bit          surface_on = 1;
  bit          one_sided_pairs = 0;
  int          power_scale = 1;
  int          leakage_level = 0;
  int          leakage_bins [2][512];
  bit          dip_on = 0;
  int          dip_cell = -1;
  bit          decoys = 0;
  int          sweep_decoy_pos [2];
  int          sweep_decoy_amp [2];
  logic [23:0] gen_store [2][512];
  bit [1:0]    gen_built = 2'b00;
  int          gen_count [2] = '{0, 0};
  int          pair_sweeps = 1;
  int          sweep_pos [2];
  int          sweep_amp [2];
  bit          pair_open = 0;
  bit          pair_band = 0;
  logic [23:0] pair_slope = 24'h0;
  int          completions = 0;
  bit          expected_band [$];
  logic [23:0] expected_slope_tag [$];
  real         expected_range [$];
  int          expected_pos_up [$];
  int          expected_pos_down [$];
  int          expected_amp_up [$];
  int          expected_amp_down [$];
  int          expected_decoy_up [$];
  int          expected_decoy_down [$];
  int          expected_decoy_amp_up [$];
  int          expected_decoy_amp_down [$];
  int          expected_sweep_errors = 0;
  int          expected_stray_bins = 0;
  event        pair_completed;

  // surface in range units, rate in range units per 2,048 interval counts
  real range_start = 786432.0;
  real range_rate = 0.0;
  real range_time = 0.0;
  real doppler = 0.0;

  function automatic real true_range(real time_ns);
    return range_start + range_rate * ((time_ns - range_time) / (hi_period / 2.0)) / 2048.0;
  endfunction

  function automatic int threshold(int test_cell);
    longint sum;
    sum = 0;
    for (int j = test_cell - CFAR_HALF; j <= test_cell - 3; j++) begin
      sum += longint'(gen_power[j]);
    end
    for (int j = test_cell + 3; j <= test_cell + CFAR_HALF; j++) begin
      sum += longint'(gen_power[j]);
    end
    return int'((longint'(settings[1][11:0]) * sum) >>> 12);
  endfunction

  function automatic void build_sweep(bit dir, logic [23:0] slope, bit band);
    real range;
    real position;
    int  pos64;
    int  test_cell;
    int  fraction;
    int  below;
    int  above;
    sweep_range[dir] = true_range($realtime);
    range = sweep_range[dir] + (dir ? doppler : -doppler);
    position = range * real'(slope) / ((band ? 2.0 : 3.0) * 16777216.0);
    pos64 = int'(position);
    sweep_pos[dir] = -1;
    sweep_amp[dir] = 0;
    sweep_decoy_pos[dir] = -1;
    sweep_decoy_amp[dir] = 0;
    for (int i = 0; i < 512; i++) begin
      gen_power[i] = 24'(power_scale * (1000 + random_below(200)));
    end
    test_cell = (pos64 >>> 6) + 1;
    fraction = pos64 & 63;
    dip_cell = test_cell < 256 ? 420 : 60;

    // with one_sided_pairs, pair 3 of every seven has no down surface and pair 5 no up surface
    if (!surface_on || test_cell < 30 || test_cell > 450
        || (one_sided_pairs && completions % 7 == (dir ? 3 : 5))) begin
      return;
    end
    for (int i = test_cell + 1; i <= test_cell + 40 && i < 512; i++) begin
      gen_power[i] = 24'(power_scale * 8000);
    end
    if (decoys) begin
      place_decoy(dir, completions % 2 == 0 ? test_cell - 12 : test_cell + 12);
    end
    below = threshold(test_cell - 1);
    above = threshold(test_cell);
    gen_power[test_cell - 1] = 24'(below - fraction);
    gen_power[test_cell] = 24'(above + 64 - fraction);
    sweep_pos[dir] = pos64;
    sweep_amp[dir] = int'(gen_power[test_cell]) >> 8;
  endfunction

  // A one-cell edge 12 bins before the surface or inside its clutter, outside
  // the windows of the surface's two edge cells
  function automatic void place_decoy(bit dir, int decoy_cell);
    int below;
    int above;
    int a;
    int b;
    above = threshold(decoy_cell);
    gen_power[decoy_cell] = 24'(above + 2000 * power_scale);
    below = threshold(decoy_cell - 1);
    a = below - int'(gen_power[decoy_cell - 1]);
    b = int'(gen_power[decoy_cell]) - above;
    sweep_decoy_pos[dir] = ((decoy_cell - 1) << 6) + int'((64 * longint'(a)) / longint'(a + b));
    sweep_decoy_amp[dir] = int'(gen_power[decoy_cell]) >> 8;
  endfunction

  function automatic void spectra_restart();
    pair_open = 0;
  endfunction

  // Each direction repeats its first sweep of the pair, so the average equals it
  function automatic void sweep_complete(bit dir);
    gen_count[dir]++;
    if (gen_count[0] >= pair_sweeps && gen_count[1] >= pair_sweeps) begin
      expected_band.push_back(pair_band);
      expected_slope_tag.push_back(pair_slope);
      expected_range.push_back((sweep_range[0] + sweep_range[1]) / 2.0);
      expected_pos_up.push_back(sweep_pos[0]);
      expected_pos_down.push_back(sweep_pos[1]);
      expected_amp_up.push_back(sweep_amp[0]);
      expected_amp_down.push_back(sweep_amp[1]);
      expected_decoy_up.push_back(sweep_decoy_pos[0]);
      expected_decoy_down.push_back(sweep_decoy_pos[1]);
      expected_decoy_amp_up.push_back(sweep_decoy_amp[0]);
      expected_decoy_amp_down.push_back(sweep_decoy_amp[1]);
      completions++;
      pair_open = 0;
      -> pair_completed;
    end
  endfunction

  task automatic spectra_slot(output bit valid, output logic [31:0] word);
    valid = 1'b0;
    word = 32'h0;
    if (spectra_hold) begin
      return;
    end
    if (gen_index < 0) begin
      if (spectra_pause) begin
        spectra_paused = 1;
        return;
      end
      spectra_paused = 0;
      if (!pair_open) begin
        pair_open = 1;
        pair_band = rate_ack;
        pair_slope = slope_word;
        pair_sweeps = 1 << (settings[REG_SWEEPS][3:0] > 4'd8 ? 8 : int'(settings[REG_SWEEPS][3:0]));
        gen_count[0] = 0;
        gen_count[1] = 0;
        gen_built = 2'b00;
      end
      if (!gen_built[gen_dir]) begin
        build_sweep(gen_dir, slope_word, rate_ack);
        for (int i = 0; i < 512; i++) begin
          gen_store[gen_dir][i] = gen_power[i] + 24'(leakage_level) + 24'(leakage_bins[gen_dir][i]);
        end
        gen_built[gen_dir] = 1'b1;
      end
      gen_index = 0;
      gen_stray = 0;
      gen_sweep_open = 1;
    end
    valid = 1'b1;
    word = bin_word(gen_dir, gen_index == 0 && !gen_stray, gen_index == 511, gen_store[gen_dir][gen_index]);
    if (dip_on && pair_sweeps >= 4 && gen_dir == 0 && gen_count[0] == 0
        && gen_index >= dip_cell && gen_index < dip_cell + 8) begin
      word[23:0] = 24'h0;
    end
    if (gen_stray) begin
      expected_stray_bins++;
    end
    if (gen_index == 511) begin
      gen_index = -1;
      gen_sweep_open = 0;
      if (!gen_stray) begin
        sweep_complete(gen_dir);
      end
      gen_dir = ~gen_dir;
    end else begin
      gen_index++;
    end
  endtask

  // Host port monitor

  int          host_mode = HOST_READY;
  int          host_stop_at = 0;
  bit          host_stopped = 0;
  bit          host_judge = 0;
  bit          reset_checks = 0;
  bit          in_report = 0;
  logic [63:0] report_words [$];
  int          host_edges_since_reset = 1000;
  bit          held_valid = 0;
  logic [63:0] held_data = 64'h0;
  int          host_words = 0;
  logic [63:0] readback_queue [$];
  bit          quiet_now = 0;

  // bit-exact comparison
  bit          exact_host = 0;
  logic [63:0] expected_words [$];
  int          exact_word_index = 0;

  // pair report checks
  int          pair_reports = 0;
  int          seq_expected = -1;
  int          last_seq = -1;
  bit          spectra_tags = 0;
  bit          tracking_checks = 0;
  int          tracking_from = 10;
  int          lead_expected = -1;
  real         range_tolerance = 1024.0;
  real         rate_tolerance = 80.0;
  logic [31:0] update_list [$];
  logic [63:0] last_pair_report [10];
  bit          lead_notes = 0;

  // checks that need the settings
  bit          detection_checks = 0;
  bit          loop_checks = 0;
  int          loop_lead = -1;
  longint      loop_error = 0;
  bit          coast_checks = 0;
  int          coast_track = 0;
  int          coast_misses = 0;

  always @(negedge clk_host) begin
    int position;
    position = in_report ? report_words.size() : 0;
    case (host_mode)
      HOST_STALL: host_ready = 1'b0;
      HOST_STOP: begin
        host_ready = !(host_valid === 1'b1 && position >= host_stop_at);
        host_stopped = host_valid === 1'b1 && position >= host_stop_at;
      end
      HOST_RANDOM: host_ready = next_random() % 2 == 0;
      default: host_ready = 1'b1;
    endcase
  end

  always @(posedge clk_host) host_monitor();

  // rst_core_n alone reaches the read side through a synchronizer on
  // clk_host, so host_valid may still be high at the first two clk_host edges
  // after it falls. An edge at the same instant as the fall is not after it,
  // whichever of the two the simulator takes first.
  int  core_reset_edges = 0;
  real core_fall_time = -1.0;
  real core_first_edge_time = -1.0;

  always @(negedge rst_core_n) core_fall_time = $realtime;

  function automatic void host_monitor();
    bit in_reset;
    bit read_side_held;
    in_reset = rst_host_n !== 1'b1 || rst_core_n !== 1'b1;
    if (rst_core_n === 1'b1) begin
      core_reset_edges = 0;
    end else begin
      if (core_reset_edges == 0) begin
        core_first_edge_time = $realtime;
      end
      core_reset_edges++;
    end
    // The fall time is known here from the second edge on
    read_side_held = rst_host_n !== 1'b1
                     || core_reset_edges - (core_fall_time == core_first_edge_time ? 1 : 0) > 2;
    if (in_reset) begin
      if (reset_checks && read_side_held && host_valid !== 1'b0) begin
        fail("host_valid is high while a reset holds the FIFO read side");
      end
      in_report = 0;
      report_words.delete();
      host_edges_since_reset = 0;
      held_valid = 0;
      return;
    end
    if (reset_checks && host_edges_since_reset < 2 && host_valid !== 1'b0) begin
      fail($sformatf("host_valid is high at clk_host edge %0d after a reset", host_edges_since_reset + 1));
    end
    if (host_edges_since_reset < 1000) begin
      host_edges_since_reset++;
    end
    if (!host_judge) begin
      return;
    end
    if (held_valid) begin
      if (host_valid !== 1'b1) begin
        fail("host_valid dropped without a transfer");
      end else if (host_data !== held_data) begin
        fail("host_data changed while host_ready was low");
      end
    end
    held_valid = host_valid === 1'b1 && host_ready === 1'b0;
    held_data = host_data;
    if (quiet_now && host_valid === 1'b1) begin
      fail("a report came during standby");
    end
    if (host_valid === 1'b1 && host_ready === 1'b1) begin
      take_word(host_data);
    end
  endfunction

  function automatic void take_word(logic [63:0] word);
    host_words++;
    if (exact_host) begin
      if (exact_word_index >= expected_words.size()) begin
        fail($sformatf("host word %016h beyond the %0d expected words", word, expected_words.size()));
      end else if (word !== expected_words[exact_word_index]) begin
        fail($sformatf("host word %0d is %016h, expected %016h", exact_word_index, word,
                       expected_words[exact_word_index]));
      end
      exact_word_index++;
    end
    if (!in_report) begin
      if (word[63] !== 1'b1) begin
        fail($sformatf("host word %016h has no start mark where a report should begin", word));
        return;
      end
      if (!((word[62:60] == 3'd1 && word[59:56] == 4'd9) || (word[62:60] == 3'd2 && word[59:56] == 4'd0))) begin
        fail($sformatf("report start %016h has an unknown type or length", word));
        return;
      end
      report_words.delete();
      report_words.push_back(word);
      in_report = word[59:56] != 4'd0;
    end else begin
      if (word[63] !== 1'b0) begin
        fail($sformatf("report word %016h carries a start mark at position %0d", word, report_words.size()));
        report_words.delete();
        in_report = 0;
        return;
      end
      report_words.push_back(word);
      in_report = report_words.size() < int'(report_words[0][59:56]) + 1;
    end
    if (!in_report) begin
      report_complete();
    end
  endfunction

  function automatic void report_complete();
    if (report_words[0][62:60] == 3'd2) begin
      if (!exact_host) begin
        readback_queue.push_back(report_words[0]);
      end
    end else begin
      for (int i = 0; i < 10; i++) begin
        last_pair_report[i] = report_words[i];
      end
      pair_reports++;
      if (!exact_host) begin
        check_pair_report();
      end
      if (lead_notes && last_pair_report[0][21]) begin
        note_lead();
      end
    end
  endfunction

  function automatic void note_lead();
    int lead;
    logic [63:0] track;
    lead = int'(last_pair_report[0][24:22]);
    track = last_pair_report[2 + lead];
    note($sformatf("pair %0d lead %0d range %0d rate %0d", last_pair_report[0][55:40], lead, track[47:24],
                   $signed(track[23:8])));
  endfunction

  // Check a pair report against the report layout and what the bench knows
  function automatic void check_pair_report();
    logic [63:0] head;
    logic [63:0] loops;
    int          seq;
    int          lead;
    int          best;
    logic [23:0] best_range;
    logic [23:0] lead_range;
    logic signed [15:0] lead_rate;
    real         range_error;
    real         rate_error;
    head = last_pair_report[0];
    loops = last_pair_report[1];
    seq = int'(head[55:40]);
    lead = int'(head[24:22]);
    if (head[19:16] != 4'h0 || loops[63:56] != 8'h0) begin
      fail($sformatf("pair report %0d has reserved bits set", seq));
    end
    if (head[38:32] > 7'd64 || head[31:25] > 7'd64) begin
      fail($sformatf("pair report %0d counts more than 64 detections", seq));
    end
    best = -1;
    best_range = 24'h0;
    for (int t = 0; t < 8; t++) begin
      logic [63:0] track;
      track = last_pair_report[2 + t];
      if (track[63] !== 1'b0) begin
        fail($sformatf("pair report %0d track word %0d has bit 63 set", seq, t));
      end
      if (track[62:61] == 2'd0 && track != 64'h0) begin
        fail($sformatf("pair report %0d free track %0d is not all zero", seq, t));
      end
      if (track[62:61] == 2'd2 && (best < 0 || track[47:24] < best_range)) begin
        best = t;
        best_range = track[47:24];
      end
    end
    if (best < 0 && head[21]) begin
      fail($sformatf("pair report %0d names a lead track with no valid track", seq));
    end
    if (best >= 0 && (!head[21] || lead != best)) begin
      fail($sformatf("pair report %0d: lead %0d valid %0d, the nearest valid track is %0d", seq, lead, head[21], best));
    end
    if (best >= 0 && head[20] != last_pair_report[2 + best][60]) begin
      fail($sformatf("pair report %0d: lead hit flag differs from the track's hit flag", seq));
    end

    // sequence
    if (seq_expected >= 0 && seq != seq_expected) begin
      fail($sformatf("pair report sequence %0d, expected %0d", seq, seq_expected));
    end
    if (seq_expected < 0 && last_seq >= 0 && seq <= last_seq) begin
      fail($sformatf("pair report sequence %0d does not follow %0d", seq, last_seq));
    end
    last_seq = seq;
    seq_expected = seq + 1;

    // loop words after this pair's update
    if (seq >= update_list.size()) begin
      fail($sformatf("pair report %0d arrived before its update", seq));
    end else if (loops[55:24] != update_list[seq]) begin
      fail($sformatf("pair report %0d loop words %08h, the update drove %08h", seq, loops[55:24], update_list[seq]));
    end

    // tags of the generated pairs
    if (spectra_tags) begin
      if (seq >= expected_band.size()) begin
        fail($sformatf("pair report %0d for a pair that the bench did not complete", seq));
      end else begin
        if (head[39] != expected_band[seq]) begin
          fail($sformatf("pair report %0d band tag %0d, the pair ran in band %0d", seq, head[39], expected_band[seq]));
        end
        if (loops[23:0] != expected_slope_tag[seq]) begin
          fail($sformatf("pair report %0d slope tag %06h, expected %06h", seq, loops[23:0], expected_slope_tag[seq]));
        end
      end
    end

    if (detection_checks && seq < expected_pos_up.size()) begin
      check_detection_counts(seq, head);
    end
    if (spectra_tags && seq < expected_pos_up.size()) begin
      check_loops(seq, head, loops);
    end
    if (coast_checks && seq < expected_pos_up.size()) begin
      check_coasting(seq, head);
    end

    // lead track against the generated surface
    lead_range = last_pair_report[2 + lead][47:24];
    lead_rate = last_pair_report[2 + lead][23:8];
    if (spectra_tags && seq < expected_range.size()) begin
      note($sformatf("pair %0d band %0d lead %0d valid %0d range %0d (surface %0d) rate %0d", seq, head[39], lead,
                     head[21], lead_range, longint'(expected_range[seq]), lead_rate));
    end
    if (tracking_checks && seq >= tracking_from && seq < expected_range.size()) begin
      if (!head[21]) begin
        fail($sformatf("pair report %0d has no valid lead track", seq));
      end else begin
        if (lead_expected >= 0 && lead != lead_expected) begin
          fail($sformatf("pair report %0d: the lead moved from track %0d to %0d", seq, lead_expected, lead));
        end
        lead_expected = lead;
        range_error = real'(lead_range) - expected_range[seq];
        rate_error = real'(lead_rate) - range_rate;
        if (range_error > range_tolerance || range_error < -range_tolerance) begin
          fail($sformatf("pair report %0d lead range %0d is %0.0f from the surface", seq, lead_range, range_error));
        end
        if (rate_error > rate_tolerance || rate_error < -rate_tolerance) begin
          fail($sformatf("pair report %0d lead rate %0d, the surface moves at %0.0f", seq, lead_rate, range_rate));
        end
      end
    end
  endfunction

  function automatic void check_detection_counts(int seq, logic [63:0] head);
    int up;
    int down;
    up = (expected_pos_up[seq] >= 0 ? 1 : 0) + (expected_decoy_up[seq] >= 0 ? 1 : 0);
    down = (expected_pos_down[seq] >= 0 ? 1 : 0) + (expected_decoy_down[seq] >= 0 ? 1 : 0);
    if (int'(head[38:32]) != up || int'(head[31:25]) != down || head[15:0] != 16'h0) begin
      fail($sformatf("pair report %0d counts %0d up and %0d down detections, %0d dropped; the spectra hold %0d and %0d",
                     seq, head[38:32], head[31:25], head[15:0], up, down));
    end
  endfunction

  // Slope and gain loop step of the processing description for a pair of the
  // generated spectra, from the loop words after the previous pair's update
  function automatic void check_loops(int seq, logic [63:0] head, logic [63:0] loops);
    longint slope;
    longint gain;
    longint position;
    longint amplitude;
    longint error;
    longint previous;
    longint delta;
    longint limit;
    longint low;
    longint high;
    int     lead;
    slope = seq == 0 ? longint'(SLOPE_RESET) : longint'(update_list[seq - 1][31:8]);
    gain = seq == 0 ? longint'(GAIN_RESET) : longint'(update_list[seq - 1][7:0]);
    lead = int'(head[24:22]);
    if (head[21] && head[20]) begin
      if (expected_pos_up[seq] >= 0 && expected_pos_down[seq] >= 0) begin
        position = longint'((expected_pos_up[seq] + expected_pos_down[seq]) >> 1);
      end else begin
        position = longint'(expected_pos_up[seq] >= 0 ? expected_pos_up[seq] : expected_pos_down[seq]);
      end
      amplitude = longint'(expected_amp_up[seq] > expected_amp_down[seq] ? expected_amp_up[seq]
                                                                       : expected_amp_down[seq]);

      error = longint'(settings[5][14:0]) - position;
      previous = loop_lead == lead ? loop_error : error;
      delta = (longint'(settings[6][15:0]) * error + longint'(settings[7][15:0]) * (error - previous)) >>> 8;
      limit = slope >> 9;
      delta = delta > limit ? limit : delta < -limit ? -limit : delta;
      low = settings[8] > 24'h010000 ? longint'(settings[8]) : 64'h10000;
      high = longint'(settings[9]) > low ? longint'(settings[9]) : low;
      slope = slope + delta;
      slope = slope < low ? low : slope > high ? high : slope;
      loop_lead = lead;
      loop_error = error;

      if (detection_checks && last_pair_report[2 + lead][7:0] != 8'(amplitude >> 8)) begin
        fail($sformatf("pair report %0d: lead amplitude field %02h, the detections give %04h", seq,
                       last_pair_report[2 + lead][7:0], 16'(amplitude)));
      end
      error = longint'(settings[10][15:0]) - amplitude;
      low = longint'(settings[11][15:8]);
      high = longint'(settings[11][23:16]) > low ? longint'(settings[11][23:16]) : low;
      gain = gain + ((longint'(settings[11][7:0]) * error) >>> 16);
      gain = gain < low ? low : gain > high ? high : gain;
    end
    if (loop_checks && (loops[55:32] != 24'(slope) || loops[31:24] != 8'(gain))) begin
      fail($sformatf("pair report %0d: slope %06h gain %02h, the loops give %06h and %02h", seq, loops[55:32],
                     loops[31:24], 24'(slope), 8'(gain)));
    end
  endfunction

  // A track that loses its surface coasts with its misses counted to 15
  function automatic void check_coasting(int seq, logic [63:0] head);
    logic [63:0] track;
    int          expected_count;
    track = last_pair_report[2 + coast_track];
    if (expected_pos_up[seq] < 0 && expected_pos_down[seq] < 0) begin
      coast_misses++;
      expected_count = coast_misses > 15 ? 15 : coast_misses;
      if (track[62:61] != 2'd3 || track[60] || int'(track[59:56]) != expected_count || head[21]) begin
        fail($sformatf("pair report %0d: track %0d state %0d hit %0d count %0d after %0d misses, expected %0d",
                       seq, coast_track, track[62:61], track[60], track[59:56], coast_misses, expected_count));
      end
    end else if (coast_misses > 0) begin
      coast_misses = 0;
      if (track[62:61] != 2'd2 || !track[60] || track[59:56] != 4'd0) begin
        fail($sformatf("pair report %0d: track %0d state %0d count %0d when its surface returns, expected valid",
                       seq, coast_track, track[62:61], track[59:56]));
      end
    end
  endfunction

  // Loop output monitors

  bit   monitor_on = 0;
  int   update_count = 0;
  real  update_rise = 0.0;

  // The pulse lasts one clk_core cycle, at most 17.361 ns in approach
  always @(negedge slope_update) begin
    if (monitor_on && $realtime - update_rise > 17.5) begin
      fail($sformatf("slope_update is high for %0.1f ns", $realtime - update_rise));
    end
  end

  always @(posedge slope_update) begin
    update_rise = $realtime;
    if (monitor_on) begin
      #0.5;
      if (gain_update !== 1'b1) begin
        fail("gain_update did not pulse with slope_update");
      end
      update_list.push_back({slope_word, gain_word});
      update_count++;
    end
  end

  always @(posedge gain_update) begin
    if (monitor_on) begin
      #0.5;
      if (slope_update !== 1'b1) begin
        fail("gain_update pulsed without slope_update");
      end
    end
  end

  always @(slope_word or gain_word) begin
    if (monitor_on) begin
      #0.5;
      if (monitor_on && slope_update !== 1'b1) begin
        fail("slope_word or gain_word changed without an update pulse");
      end
    end
  end

  // Cycle-exact monitor for file cases, sampled between the edges of the leg in use
  bit          exact_on = 0;
  logic [63:0] expected_updates [$];
  int          exact_update_index = 0;
  bit          update_was_high = 0;
  logic [23:0] exact_slope = SLOPE_RESET;
  int          quiet_from = -1;
  int          quiet_to = -1;
  real         quiet_from_ns = 0.0;
  real         quiet_to_ns = 0.0;
  int          sustained_first = -1;
  int          sustained_last = -1;
  real         sustained_from_ns = 0.0;
  real         sustained_to_ns = 0.0;

  // framing of the file stimulus, for the update latency
  bit framing_on = 0;
  int completion_edges [$];
  int latency_max = -1;
  bit frame_open = 0;
  bit frame_dir = 0;
  int frame_index = 0;
  bit frame_extra = 0;
  bit frame_pair = 0;
  int frame_need = 1;
  int frame_sweeps = 0;
  int frame_count [2] = '{0, 0};
  bit frame_standby = 0;
  int frame_completions = 0;

  always @(negedge clk_hi) begin
    if (exact_on && !exact_approach) begin
      exact_step();
    end
  end

  always @(negedge clk_lo) begin
    if (exact_on && exact_approach) begin
      exact_step();
    end
  end

  function automatic void exact_step();
    int edge_index;
    edge_index = core_edges() - stim_base;
    while (frame_index_queue.size() > 0 && frame_index_queue[0] <= edge_index) begin
      framing_word(frame_index_queue.pop_front(), frame_word_queue.pop_front());
    end
    if (edge_index == quiet_from) begin
      quiet_from_ns = $realtime;
    end
    if (edge_index == quiet_to) begin
      quiet_to_ns = $realtime;
    end
    if (edge_index == sustained_first) begin
      sustained_from_ns = $realtime;
    end
    if (edge_index == sustained_last) begin
      sustained_to_ns = $realtime;
    end
    quiet_now = quiet_from >= 0 && edge_index >= quiet_from && edge_index < quiet_to;
    if (slope_update === 1'b1) begin
      if (update_was_high) begin
        fail("slope_update is high for more than one cycle");
      end
      if (quiet_now) begin
        fail("a slope and gain update came during standby");
      end
      exact_update(edge_index);
    end
    update_was_high = slope_update === 1'b1;
  endfunction

  function automatic void exact_update(int edge_index);
    logic [63:0] expected;
    int          completion;
    int          latency;
    int          step;
    if (exact_update_index >= expected_updates.size()) begin
      fail($sformatf("update at edge %0d beyond the %0d expected updates", edge_index, expected_updates.size()));
    end else begin
      expected = expected_updates[exact_update_index];
      if (edge_index != int'(expected[63:32]) || slope_word !== expected[31:8] || gain_word !== expected[7:0]) begin
        fail($sformatf("update %0d at edge %0d slope %06h gain %02h, expected edge %0d slope %06h gain %02h",
                       exact_update_index, edge_index, slope_word, gain_word, expected[63:32], expected[31:8],
                       expected[7:0]));
      end
    end
    exact_update_index++;
    if (framing_on) begin
      if (completion_edges.size() == 0) begin
        fail($sformatf("update at edge %0d with no completed pair", edge_index));
      end else begin
        completion = completion_edges.pop_front();
        latency = edge_index - completion;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > UPDATE_LIMIT) begin
          fail($sformatf("update %0d cycles after the pair's last bin, over %0d", latency, UPDATE_LIMIT));
        end else if (latency != UPDATE_LATENCY) begin
          fail($sformatf("update %0d cycles after the pair's last bin, the specification gives %0d", latency,
                         UPDATE_LATENCY));
        end
      end
    end

    // A step beyond slope_word >> 9 is a search step, which restarts the pair in progress
    step = int'(slope_word) - int'(exact_slope);
    if (step > int'(exact_slope >> 9) || -step > int'(exact_slope >> 9)) begin
      framing_restart();
    end
    exact_slope = slope_word;
  endfunction

  function automatic void framing_restart();
    frame_open = 0;
    frame_pair = 0;
    frame_count[0] = 0;
    frame_count[1] = 0;
  endfunction

  function automatic void framing_word(int index, logic [32:0] line);
    logic [31:0] word;
    bit          first;
    bit          last;
    bit          dir;
    word = line[31:0];
    if (!line[32]) begin
      return;
    end
    case (word[31:28])
      4'h0: begin
        if (frame_standby) begin
          return;
        end
        dir = word[24];
        first = word[25];
        last = word[26];
        if (first) begin
          if (frame_open) begin
            framing_restart();
          end
          if (!frame_pair) begin
            frame_pair = 1;
            frame_need = 1 << (frame_sweeps > 8 ? 8 : frame_sweeps);
          end
          frame_open = 1;
          frame_dir = dir;
          frame_index = 0;
          frame_extra = frame_count[dir] >= frame_need;
        end else begin
          if (!frame_open) begin
            return;
          end
          if (dir != frame_dir) begin
            framing_restart();
            return;
          end
          frame_index++;
        end
        if (frame_index < 511 && last) begin
          framing_restart();
        end else if (frame_index == 511) begin
          frame_open = 0;
          if (!last) begin
            framing_restart();
          end else if (!frame_extra) begin
            frame_count[dir]++;
            if (frame_count[0] >= frame_need && frame_count[1] >= frame_need) begin
              completion_edges.push_back(index);
              frame_completions++;
              frame_pair = 0;
              frame_count[0] = 0;
              frame_count[1] = 0;
            end
          end
        end
      end
      4'h1: begin
        if (word[27:24] == 4'd0) begin
          frame_sweeps = int'(word[3:0]);
        end
      end
      4'h5: begin
        if (word[0]) begin
          framing_restart();
          frame_standby = 1;
        end else begin
          frame_standby = 0;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Resets

  // Check the loop outputs and rate_ack right after a core reset
  task automatic check_core_reset_values(string when, bit running);
    if (slope_word !== SLOPE_RESET || gain_word !== GAIN_RESET) begin
      fail($sformatf("%s: slope_word %06h gain_word %02h, reset values are %06h and %02h", when, slope_word,
                     gain_word, SLOPE_RESET, GAIN_RESET));
    end
    if (slope_update !== 1'b0 || gain_update !== 1'b0) begin
      fail($sformatf("%s: an update pulse is high", when));
    end
    if (running && rate_ack !== rate_lo) begin
      fail($sformatf("%s: rate_ack is %b with rate_lo %b", when, rate_ack, rate_lo));
    end
  endtask

  // Clear what the bench expects of the core after rst_core_n
  function automatic void core_reset_expectations();
    completions = 0;
    expected_band.delete();
    expected_slope_tag.delete();
    expected_range.delete();
    expected_pos_up.delete();
    expected_pos_down.delete();
    expected_amp_up.delete();
    expected_amp_down.delete();
    expected_decoy_up.delete();
    expected_decoy_down.delete();
    expected_decoy_amp_up.delete();
    expected_decoy_amp_down.delete();
    loop_lead = -1;
    coast_misses = 0;
    for (int address = 0; address <= 12; address++) begin
      settings[address] = register_reset(address);
    end
    expected_sweep_errors = 0;
    expected_stray_bins = 0;
    update_list.delete();
    seq_expected = 0;
    last_seq = -1;
    lead_expected = -1;
    spectra_restart();
  endfunction

  // With probe_acceptance, core resets are released 3 ns after a clk_hi edge and
  // stray bins are held on the stream from the second to the sixteenth clk_hi
  // edge after the release. The two-flop synchronizer of the cruise leg releases
  // at the second clk_hi edge and its enable rises in the following low phase,
  // so clk_core restarts at the third edge. The two-flop core reset synchronizer
  // releases at the fourth, and words are ignored up to the second clk_core edge
  // after that, so exactly the 10 bins from the seventh edge on are counted.
  localparam real RELEASE_PHASE = 3.0;
  localparam int ACCEPTED_BINS = 10;
  bit probe_acceptance = 0;
  int accepted_reference = -1;

  task automatic check_acceptance(string when);
    logic [31:0] accepted;
    read_register(REG_STRAY_BINS, accepted);
    expected_stray_bins = int'(accepted);
    note($sformatf("%0d of 15 stray bins accepted %s", accepted, when));
    if (accepted != ACCEPTED_BINS) begin
      fail($sformatf("%0d stream words accepted in the first 16 clk_hi cycles %s, expected %0d", accepted, when,
                     ACCEPTED_BINS));
    end
    if (accepted_reference < 0) begin
      accepted_reference = int'(accepted);
    end else if (int'(accepted) != accepted_reference) begin
      fail($sformatf("%0d stream words accepted in the first 16 clk_hi cycles %s, %0d after the first reset",
                     accepted, when, accepted_reference));
    end
  endtask

  // Apply one or both resets for length_ns at an arbitrary phase. A register
  // write to GATE is held on the stream through a core reset and the first
  // clk_hi edge after it, where the stream must ignore it, and host_ready is
  // high from the reset on.
  task automatic apply_reset(bit core, bit host, real length_ns, real phase_ns);
    @(posedge clk_hi);
    #(phase_ns);
    reset_pulse(core, host, length_ns);
  endtask

  // Apply them from now
  task automatic reset_pulse(bit core, bit host, real length_ns);
    if (core) begin
      monitor_on = 0;
      spectra_hold = 1;
      override_word = write_word(REG_GATE, 24'h000BAD);
      override_on = 1;
      rst_core_n = 1'b0;
    end
    if (host) begin
      rst_host_n = 1'b0;
    end
    host_mode = HOST_READY;
    #(length_ns);
    if (probe_acceptance) begin
      @(posedge clk_hi);
      #(RELEASE_PHASE);
    end
    if (core && reset_checks) begin
      check_core_reset_values("during rst_core_n", 0);
    end
    if (core) begin
      rst_core_n = 1'b1;
    end
    if (host) begin
      rst_host_n = 1'b1;
    end
    if (core) begin
      @(posedge clk_hi);
      if (probe_acceptance) begin
        override_word = bin_word(1'b0, 1'b0, 1'b0, 24'h0);
        repeat (15) @(posedge clk_hi);
      end
      override_on = 0;
      core_reset_expectations();
      if (gen_index >= 0 && stray_after_reset) begin
        gen_stray = 1;
      end else begin
        gen_index = -1;
        gen_dir = 0;
      end
      gen_sweep_open = 0;
      repeat (24) @(posedge clk_hi);
      #2.0;
      check_core_reset_values("after rst_core_n", 1);
      monitor_on = 1;
      if (probe_acceptance) begin
        check_acceptance("after rst_core_n");
      end
      spectra_hold = 0;
    end
  endtask

  task automatic initial_reset();
    #1.0;
    if (probe_acceptance) begin
      override_word = write_word(REG_GATE, 24'h000BAD);
      override_on = 1;
    end
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    #100.0;
    reset_checks = 1;
    #300.0;
    if (probe_acceptance) begin
      @(posedge clk_hi);
      #(RELEASE_PHASE);
    end
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    if (probe_acceptance) begin
      @(posedge clk_hi);
      override_word = bin_word(1'b0, 1'b0, 1'b0, 24'h0);
      repeat (15) @(posedge clk_hi);
      override_on = 0;
    end
    repeat (40) @(posedge clk_hi);
    #2.0;
    check_core_reset_values("after the first reset", 1);
    core_reset_expectations();
    monitor_on = 1;
    host_judge = 1;
    if (probe_acceptance) begin
      check_acceptance("after the first reset");
    end
  endtask

  // Read-back

  task automatic send_packet(logic [31:0] word);
    packet_queue.push_back(word);
  endtask

  task automatic read_register(int address, output logic [31:0] data);
    logic [63:0] response;
    real         limit;
    limit = $realtime + 40000.0;
    packet_queue.push_back(readback_word(0, address));
    while (readback_queue.size() == 0) begin
      if ($realtime > limit) begin
        fail($sformatf("no read-back response for register %0d", address));
        data = 32'h0;
        return;
      end
      @(posedge clk_host);
    end
    response = readback_queue.pop_front();
    if (response[55:52] != 4'd0 || response[51:40] != 12'(address) || response[39:32] != 8'h0) begin
      fail($sformatf("read-back of register %0d answered with %016h", address, response));
    end
    data = response[31:0];
  endtask

  task automatic check_register(int address, int expected, string name);
    logic [31:0] data;
    read_register(address, data);
    note($sformatf("%s = %0d", name, data));
    if (data != 32'(expected)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, data, expected));
    end
  endtask

  // Read back the detections and the lead's history entry of the last pair
  task automatic check_pair_memories();
    logic [63:0] report [10];
    logic [63:0] response;
    int          seq;
    int          lead;
    int          position;
    int          amplitude;
    logic [31:0] expected;
    real         limit;
    report = last_pair_report;
    seq = int'(report[0][55:40]);
    lead = int'(report[0][24:22]);
    if (seq >= expected_pos_up.size()) begin
      return;
    end
    for (int entry = 0; entry < 4; entry++) begin
      int dir;
      int surface;
      int decoy;
      int index;
      dir = entry / 2;
      surface = dir ? expected_pos_down[seq] : expected_pos_up[seq];
      decoy = dir ? expected_decoy_down[seq] : expected_decoy_up[seq];
      index = entry % 2;
      position = -1;
      amplitude = 0;
      if (decoy >= 0 && (index == 0) == (decoy < surface)) begin
        position = decoy;
        amplitude = dir ? expected_decoy_amp_down[seq] : expected_decoy_amp_up[seq];
      end else if (surface >= 0 && index == (decoy >= 0 && decoy < surface ? 1 : 0)) begin
        position = surface;
        amplitude = dir ? expected_amp_down[seq] : expected_amp_up[seq];
      end
      if (position >= 0) begin
        expected = {16'(amplitude), 1'(dir), 15'(position)};
        send_packet(readback_word(1, (seq % 2) * 128 + dir * 64 + index));
        limit = $realtime + 20000.0;
        while (readback_queue.size() == 0 && $realtime < limit) begin
          @(posedge clk_host);
        end
        if (readback_queue.size() == 0) begin
          fail("no read-back response from the detection list");
          return;
        end
        response = readback_queue.pop_front();
        if (response[55:52] != 4'd1 || response[31:0] != expected) begin
          fail($sformatf("pair %0d detection %0d of direction %0d reads %016h, the spectrum gives %08h", seq, index,
                         dir, response, expected));
        end
      end
    end
    if (report[0][21]) begin
      send_packet(readback_word(2, lead * 32 + seq % 32));
      limit = $realtime + 20000.0;
      while (readback_queue.size() == 0 && $realtime < limit) begin
        @(posedge clk_host);
      end
      if (readback_queue.size() == 0) begin
        fail("no read-back response from the track history");
        return;
      end
      response = readback_queue.pop_front();
      if (response[55:52] != 4'd2 || response[31:30] != report[2 + lead][62:61] || response[29] != report[2 + lead][60]
          || response[23:0] != report[2 + lead][47:24]) begin
        fail($sformatf("pair %0d history of track %0d reads %016h, the report gives %016h", seq, lead, response,
                       report[2 + lead]));
      end
    end
  endtask

  // Wait for the next pair reports and read back each one's memories
  task automatic wait_pairs_checked(int count);
    repeat (count) begin
      wait_pair_reports(pair_reports + 1, 8000);
      check_pair_memories();
    end
  endtask

  task automatic wait_readbacks_idle(int cycles);
    repeat (cycles) @(posedge clk_hi);
    readback_queue.delete();
  endtask

  // Wait until pair reports number count or more, or fail after limit_cycles
  task automatic wait_pair_reports(int count, int limit_cycles);
    int cycles;
    cycles = 0;
    while (pair_reports < count) begin
      @(posedge clk_hi);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("no pair report %0d within %0d cycles", count, limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_updates(int count, int limit_cycles);
    int cycles;
    cycles = 0;
    while (update_count < count) begin
      @(posedge clk_hi);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("no update %0d within %0d cycles", count, limit_cycles));
        return;
      end
    end
  endtask

  // Write a register and keep its value for the loop checks
  task automatic write_setting(int address, logic [23:0] value);
    send_packet(write_word(address, value));
    settings[address] = value;
  endtask

  task automatic restore_settings();
    for (int address = 0; address <= 12; address++) begin
      write_setting(address, register_reset(address));
    end
  endtask

  // Bit-exact cases

  // Read the next hexadecimal value of a case file, skipping comments and blank
  // lines; return 0 at the end of the file and -1 on a line that does not parse
  function automatic int read_hex(int file, output logic [63:0] value);
    string text;
    int    first;
    value = 64'h0;
    while ($fgets(text, file) != 0) begin
      first = 0;
      while (first < text.len() && (text[first] == " " || text[first] == "\t")) begin
        first++;
      end
      if (first >= text.len() || text[first] == "\n" || text[first] == "\r") begin
        continue;
      end
      if (text.substr(first, first + 1) == "//") begin
        continue;
      end
      if ($sscanf(text, "%h", value) != 1) begin
        return -1;
      end
      return 1;
    end
    return 0;
  endfunction

  function automatic bit load_case(string name);
    string       path;
    int          file;
    int          status;
    logic [63:0] value;
    logic [63:0] count;
    bit          ended;
    stimulus.delete();
    expected_words.delete();
    expected_updates.delete();

    path = {`TRK_CASE_DIR, name, ".stim.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return 0;
    end
    ended = 0;
    status = read_hex(file, value);
    while (!ended && status == 1) begin
      if (value == 64'h1FFFFFFFF) begin
        ended = 1;
      end else if (value[63:33] != 31'h0) begin
        fail($sformatf("%s value %0d is wider than 33 bits", path, stimulus.size() + 1));
        status = -1;
      end else begin
        stimulus.push_back(value[32:0]);
        status = read_hex(file, value);
      end
    end
    $fclose(file);
    if (status < 0) begin
      fail({path, " has a line that is not a stimulus word"});
      return 0;
    end
    if (!ended) begin
      fail({path, " has no end line 1FFFFFFFF"});
      return 0;
    end

    path = {`TRK_CASE_DIR, name, ".reports.hex"};
    file = $fopen(path, "r");
    if (file == 0 || read_hex(file, count) != 1) begin
      fail({"cannot read ", path});
      return 0;
    end
    status = read_hex(file, value);
    while (status == 1) begin
      expected_words.push_back(value);
      status = read_hex(file, value);
    end
    $fclose(file);
    if (status < 0 || count != 64'(expected_words.size())) begin
      fail($sformatf("%s gives %0d words and holds %0d", path, count, expected_words.size()));
      return 0;
    end

    path = {`TRK_CASE_DIR, name, ".updates.hex"};
    file = $fopen(path, "r");
    if (file == 0 || read_hex(file, count) != 1) begin
      fail({"cannot read ", path});
      return 0;
    end
    status = read_hex(file, value);
    while (status == 1) begin
      expected_updates.push_back(value);
      status = read_hex(file, value);
    end
    $fclose(file);
    if (status < 0 || count != 64'(expected_updates.size())) begin
      fail($sformatf("%s gives %0d updates and holds %0d", path, count, expected_updates.size()));
      return 0;
    end
    note($sformatf("case %s: %0d cycles, %0d report words, %0d updates", name, stimulus.size(),
                   expected_words.size(), expected_updates.size()));
    return 1;
  endfunction

  // Drive a case from the first clk_hi edge on and compare every host word and
  // every update with the model's
  task automatic run_case(string name, bit measure);
    if (!load_case(name)) begin
      finish_run();
    end
    run_loaded_case(name, measure);
  endtask

  task automatic run_loaded_case(string name, bit measure);
    int cycles;
    exact_approach = rate_ack === 1'b1;
    allow_time(real'(stimulus.size() + 6000) * (exact_approach ? 17.361 : hi_period) * 1.2 + 20000.0);
    expected_sweep_errors = 0;
    exact_host = 1;
    exact_word_index = 0;
    exact_update_index = 0;
    exact_slope = slope_word;
    update_was_high = 0;
    framing_on = measure;
    completion_edges.delete();
    frame_completions = 0;
    frame_open = 0;
    frame_pair = 0;
    frame_sweeps = 0;
    frame_count[0] = 0;
    frame_count[1] = 0;
    frame_standby = 0;
    repeat (16) @(posedge clk_hi);
    stim_next = 0;
    stim_done = 0;
    source = SOURCE_FILE;
    wait (stim_done);
    source = SOURCE_IDLE;
    note($sformatf("stimulus done, %0d of %0d words, %0d of %0d updates", exact_word_index, expected_words.size(),
                   exact_update_index, expected_updates.size()));

    // wait for the last reports, then a little longer for anything extra
    cycles = 0;
    while ((exact_word_index < expected_words.size() || exact_update_index < expected_updates.size())
           && cycles < 5000) begin
      @(posedge clk_hi);
      cycles++;
    end
    repeat (1200) @(posedge clk_hi);
    if (exact_word_index != expected_words.size()) begin
      fail($sformatf("case %s: %0d host words, expected %0d", name, exact_word_index, expected_words.size()));
    end
    if (exact_update_index != expected_updates.size()) begin
      fail($sformatf("case %s: %0d updates, expected %0d", name, exact_update_index, expected_updates.size()));
    end
    if (in_report) begin
      fail($sformatf("case %s ends inside a report", name));
    end
    if (measure && frame_completions != expected_updates.size()) begin
      fail($sformatf("case %s: the stimulus completes %0d pairs, the model gives %0d updates", name,
                     frame_completions, expected_updates.size()));
    end
    exact_on = 0;
    exact_host = 0;
    quiet_now = 0;
    note($sformatf("case %s matched the model: %0d words, %0d updates", name, exact_word_index, exact_update_index));
  endtask

  // Runs

  // Sustained workload, also the activity of the full-load power figure.
  // Covers DR-1 (back-to-back pairs), DR-2 (update latency with association
  // fed from the scan) and DR-4 (the lead stays valid while the slope loop
  // converges).
  task automatic run_workload();
    int bin_total;
    int cycles;
    int lead_seen;
    if (!load_case("workload")) begin
      finish_run();
    end
    for (int i = 0; i < stimulus.size(); i++) begin
      if (stimulus[i][32] && stimulus[i][31:28] == 4'h0) begin
        if (sustained_first < 0 && stimulus[i][25]) begin
          sustained_first = i;
        end
        if (stimulus[i][26]) begin
          sustained_last = i;
        end
      end
    end
    bin_total = 0;
    for (int i = sustained_first; i <= sustained_last && sustained_first >= 0; i++) begin
      if (stimulus[i][32] && stimulus[i][31:28] == 4'h0) begin
        bin_total++;
      end
    end
    cycles = sustained_last - sustained_first + 1;
    if (sustained_first < 0 || cycles < 12 * 1024) begin
      fail("the workload has fewer than 12 pairs of bins");
    end
    run_loaded_case("workload", 1);

    // the lead stays valid from its first valid report on
    lead_seen = 0;
    for (int i = 0; i + 9 < expected_words.size(); i++) begin
      if (expected_words[i][63] && expected_words[i][62:60] == 3'd1) begin
        if (expected_words[i][21]) begin
          lead_seen = 1;
        end else if (lead_seen) begin
          fail($sformatf("the lead track is lost in pair %0d", expected_words[i][55:40]));
        end
      end
    end
    if (!lead_seen) begin
      fail("the workload never has a valid lead track");
    end

    check_register(REG_SWEEP_ERRORS, 0, "SWEEP_ERRORS");
    check_register(REG_STRAY_BINS, 0, "STRAY_BINS");
    $display("FIGURE update_latency_cycles %0d", latency_max);
    $display("FIGURE bins_per_kcycle %0d", (bin_total * 1000) / cycles);
    $display("FIGURE sustained_from_ns %0d", longint'(sustained_from_ns));
    $display("FIGURE sustained_to_ns %0d", longint'(sustained_to_ns));
  endtask

  // Standby with the stream idle, also the activity of the idle power figure.
  // No report or update may come once the last complete pair has been reported.
  // A root gate that stays open in standby shows at no port, so the run also
  // needs the standby clock check to have judged the whole quiet span.
  task automatic run_idle();
    int enter;
    int leave;
    int last_word;
    if (!load_case("idle")) begin
      finish_run();
    end
    enter = -1;
    leave = -1;
    last_word = -1;
    for (int i = 0; i < stimulus.size(); i++) begin
      if (stimulus[i][32] && stimulus[i][31:28] == 4'h5) begin
        if (stimulus[i][0] && enter < 0) begin
          enter = i;
        end else if (!stimulus[i][0] && enter >= 0 && leave < 0) begin
          leave = i;
        end
      end else if (stimulus[i][32] && enter >= 0 && leave < 0) begin
        last_word = i;
      end
    end
    if (enter < 0 || leave < 0) begin
      fail("the idle case has no standby entry and exit");
      finish_run();
    end
    quiet_from = (last_word > enter ? last_word : enter) + 1000;
    quiet_to = leave;
    if (quiet_to - quiet_from < 10000) begin
      fail($sformatf("the idle case is quiet for only %0d cycles", quiet_to - quiet_from));
    end
    note($sformatf("standby from edge %0d to %0d, quiet from %0d", enter, leave, quiet_from));
    run_loaded_case("idle", 1);
    if (standby_idle_edges < quiet_to - quiet_from) begin
      fail($sformatf("the SRAM clocks were judged in %0d idle edges of standby, expected at least %0d",
                     standby_idle_edges, quiet_to - quiet_from));
    end
    $display("FIGURE idle_from_ns %0d", longint'(quiet_from_ns));
    $display("FIGURE idle_to_ns %0d", longint'(quiet_to_ns));
  endtask

  // Register writes and read-back, SWEEPS changes during a pair, packets
  // between bins, back-to-back pairs at SWEEPS 0 and 2. Covers DR-1, DR-5
  // (sweep count taken at the pair's first bin) and DR-10 (packets between bins).
  // Then MN writes after a pair's completion edge, one at E + 1 and one at
  // E + 600, each of which would flip a track's M-of-N decision if it reached
  // that pair.
  task automatic run_config();
    run_case("config", 0);
    apply_reset(1, 1, 200.0, 3.0);
    run_case("validation", 0);
  endtask

  // Leakage loads of both directions, some between the bins of a sweep.
  task automatic run_leakage();
    run_case("leakage", 0);
  endtask

  // Short and long sweeps, first without last, stray bins, direction changes,
  // extra sweeps and standby in mid-sweep. Covers DR-10.
  task automatic run_framing();
    run_case("framing", 0);
  endtask

  // More than 64 edges per direction, edges two bins apart, 64 detections per
  // direction at the update deadline. Covers DR-2 and DR-3.
  // The slope reciprocal is final 17 cycles after the scan starts, before the
  // first possible edge (cell 11) has its lead window read, so a reciprocal
  // register that also follows the partial quotients is never seen at the ports.
  // Then two far detections saturate at range 0xFFFFFF and tie in a track's
  // gate. Only the amplitude in the pair report and the gain word show which
  // one the track kept.
  task automatic run_dense();
    run_case("dense", 1);
    if (latency_max < 0) begin
      fail("the dense case completed no pair");
    end
    $display("FIGURE update_latency_cycles %0d", latency_max);
    apply_reset(1, 1, 200.0, 3.0);
    run_case("ties", 0);
  endtask

  // Nine surfaces for eight tracks with a nearer one appearing while every
  // track is in use, and a nearer surface acquiring while noise edges keep the
  // table full; then a surface lost beyond the spectrum and found again by the
  // slope search; then a new surface for a full table with no lead. Covers DR-12.
  task automatic run_surfaces_search();
    run_case("surfaces", 0);
    apply_reset(1, 1, 200.0, 3.0);
    run_case("search", 0);
    apply_reset(1, 1, 200.0, 3.0);
    full_table_without_lead();
  endtask

  // With M 1, N 2 and a coasting limit of 15, a surface in every other pair
  // starts a track that is valid in the next pair and then coasts for good, so
  // eight surfaces fill the table. The last of them, at the largest range, is
  // the last lead. A ninth surface comes when no track is valid, and every
  // track has an empty hit window, so the ninth track must replace the one with
  // the largest range. N is raised to 8 just after that pair's completion edge,
  // which must not change the windows that the pair uses. The tracker's N only
  // changes at the next completion edge, at least 1,024 edges later and after
  // the slot is chosen, so a window mask that follows N instead of being taken
  // at the start of the scan is never seen at the ports.
  task automatic full_table_without_lead();
    int          surface_bins [9] = '{60, 100, 140, 180, 220, 260, 300, 400, 40};
    int          first;
    int          expected;
    logic [23:0] largest;
    logic [63:0] previous [10];
    logic [63:0] track;
    allow_time(600000.0);
    note("a new surface for a full table with no lead");
    write_setting(REG_SLOPE_KI, 24'h0);
    write_setting(REG_SEARCH, 24'h0);
    write_setting(4, 24'h000F21);
    range_rate = 0.0;
    doppler = 0.0;
    spectra_tags = 1;
    detection_checks = 1;
    loop_checks = 1;
    first = pair_reports;

    // Set each pair's surface as soon as the previous pair completes
    surface_on = 1;
    range_start = real'(surface_bins[0] * 3072);
    range_time = $realtime;
    source = SOURCE_SPECTRA;
    for (int pair = 0; pair <= 16; pair++) begin
      @(pair_completed);
      if (pair == 16) begin
        write_setting(4, 24'h000F81);
      end else begin
        surface_on = pair % 2 == 1;
        range_start = real'(surface_bins[(pair + 1) / 2] * 3072);
        range_time = $realtime;
      end
      if (pair == 15) begin
        wait_pair_reports(first + 16, 3000);
        previous = last_pair_report;
      end
    end
    wait_pair_reports(first + 17, 3000);
    source = SOURCE_IDLE;
    spectra_restart();
    gen_index = -1;
    gen_dir = 0;

    // Find the track with the largest range, lowest number first
    expected = -1;
    largest = 24'h0;
    for (int t = 0; t < 8; t++) begin
      if (previous[2 + t][62:61] != (t == 7 ? 2'd2 : 2'd3)) begin
        fail($sformatf("track %0d is in state %0d before the ninth surface", t, previous[2 + t][62:61]));
      end
      if (expected < 0 || previous[2 + t][47:24] > largest) begin
        expected = t;
        largest = previous[2 + t][47:24];
      end
    end

    // Check that only that track was replaced
    for (int t = 0; t < 8; t++) begin
      track = last_pair_report[2 + t];
      if (t == expected && (track[62:61] != 2'd1 || !track[60] || track[59:56] != 4'd1 || track[55:48] != 8'h01
                            || track[47:24] == previous[2 + t][47:24])) begin
        fail($sformatf("track %0d, the one with the largest range, reads %016h, expected the new track", t, track));
      end
      if (t != expected && (track[62:61] != 2'd3 || track[47:24] != previous[2 + t][47:24])) begin
        fail($sformatf("track %0d reads %016h after the ninth surface, expected it to coast on", t, track));
      end
    end
    note($sformatf("the ninth surface replaced track %0d", expected));
  endtask

  // Constant closing rate with idle gaps between sweeps and a discarded sweep.
  // Covers DR-6.
  task automatic run_gaps();
    run_case("gaps", 0);
  endtask

  // Pairs of 16 and then 32 sweeps per direction in approach, whose interval
  // of 98,304 counts passes 16 bits. The lead track's rate is compared bit for
  // bit with the model's.
  task automatic run_long_average();
    if (rate_ack !== 1'b1) begin
      fail("long_average must start in approach");
      finish_run();
    end
    lead_notes = 1;
    run_case("long_average", 1);
  endtask

  // Toggle rate_lo between two stream words and restart the pair at the rate_ack change
  task automatic rate_switch(string where);
    bit  old_ack;
    real limit;
    real start;
    old_ack = rate_ack;
    switch_request = 1;
    wait (!switch_request);
    start = $realtime;
    limit = $realtime + 3000.0;
    while (rate_ack === old_ack && $realtime < limit) begin
      #1.0;
    end
    if (rate_ack === old_ack) begin
      fail($sformatf("rate_ack did not change within 3 us of rate_lo (%s)", where));
      finish_run();
    end
    note($sformatf("switch %s: rate_ack %0d after %0.0f ns, sweep cut %0d", where, rate_ack, $realtime - start,
                   switch_cut));
    if (switch_cut) begin
      expected_sweep_errors++;
      gen_index = -1;
      gen_dir = 0;
      gen_sweep_open = 0;
    end
    spectra_restart();
    spectra_hold = 0;
  endtask

  task automatic switch_after_completion(int delay, string where);
    @(pair_completed);
    active_edges(delay);
    rate_switch(where);
  endtask

  task automatic switch_in_gap(string where);
    wait (gen_index >= 0 && !gen_stray && pair_open && gen_count[0] == 0 && gen_count[1] == 0);
    spectra_pause = 1;
    wait (spectra_paused);
    active_edges(40);
    rate_switch(where);
    spectra_pause = 0;
  endtask

  // Switch from cruise to approach and back with spectra flowing: in a scan, in
  // the filter update, at the loop update and in the gap between the two sweeps
  // of a pair. The surface closes at a constant rate with a Doppler shift, and
  // some pairs have it in one direction only. Every pair keeps its own band and
  // slope tags, its detections read back exactly, the lead track stays valid
  // with its range and rate within tolerance, and the stream is accepted again
  // after each switch. Covers DR-5, DR-6 and DR-10 (a switch inside a sweep).
  task automatic run_switch();
    int completed;
    allow_time(900000.0);
    // A switch shifts the time between a pair's sweeps and its completion edge,
    // which moves the tracked rate by about 40 for a few pairs, so the rate is
    // held to 80 of the true -400: a band error at a switch moves it by 130 or more.
    range_start = 786432.0;
    range_rate = -400.0;
    range_time = $realtime;
    doppler = -200.0;
    write_setting(REG_SLOPE_KI, 24'h0);
    write_setting(REG_SEARCH, 24'h0);
    spectra_tags = 1;
    tracking_checks = 1;
    tracking_from = 10;
    detection_checks = 1;
    loop_checks = 1;
    one_sided_pairs = 1;
    source = SOURCE_SPECTRA;
    wait_pairs_checked(12);

    switch_after_completion(200, "to approach in a scan");
    wait_pairs_checked(3);
    switch_after_completion(620, "to cruise in the filter update");
    wait_pairs_checked(3);
    switch_after_completion(757, "to approach at the loop update");
    wait_pairs_checked(3);
    switch_in_gap("to cruise between the sweeps of a pair");
    wait_pairs_checked(3);
    switch_in_gap("to approach between the sweeps of a pair");
    wait_pairs_checked(3);
    switch_after_completion(100, "to cruise in a scan");
    wait_pairs_checked(3);

    // stop at a sweep boundary and drain
    spectra_pause = 1;
    wait (spectra_paused);
    completed = completions;
    repeat (1500) @(posedge clk_hi);
    if (completions != completed || update_count != completions || pair_reports != completions) begin
      fail($sformatf("%0d pairs completed, %0d updates, %0d pair reports", completions, update_count, pair_reports));
    end
    check_register(REG_SWEEP_ERRORS, expected_sweep_errors, "SWEEP_ERRORS");
    check_register(REG_STRAY_BINS, 0, "STRAY_BINS");
    check_register(REG_EXTRA_SWEEPS, 0, "EXTRA_SWEEPS");
    check_register(REG_REPORT_DROPS, 0, "REPORT_DROPS");
  endtask

  // Each reset alone in mid-traffic with the host at every word of a pair
  // report, an ignored stream word in the first clk_hi cycle after rst_core_n
  // and host_ready high in the first clk_host cycle after either reset. After
  // odd core resets the cut sweep goes on without first, as stray bins. Covers
  // DR-10 (reset in mid-sweep) and DR-11.
  task automatic run_resets();
    logic [31:0] data;
    int          seq;
    allow_time(1500000.0);
    source = SOURCE_SPECTRA;
    spectra_tags = 1;
    detection_checks = 1;
    loop_checks = 1;
    wait_pair_reports(2, 4000);

    for (int position = 0; position < 10; position++) begin
      host_stop_at = position;
      host_stopped = 0;
      host_mode = HOST_STOP;
      wait (host_stopped);
      stray_after_reset = position % 2;
      note($sformatf("rst_core_n with the host at word %0d of a report", position));
      apply_reset(1, 0, 150.0 + 10.0 * position, 2.0 + 0.7 * position);
      read_register(REG_GATE, data);
      if (data != 32'h400) begin
        fail($sformatf("GATE reads %06h after a write in the first cycle after rst_core_n", data));
      end
      wait_pair_reports(pair_reports + 1, 4000);
      check_register(REG_STRAY_BINS, expected_stray_bins, "STRAY_BINS");
    end
    stray_after_reset = 0;

    for (int position = 0; position < 10; position++) begin
      host_stop_at = position;
      host_stopped = 0;
      host_mode = HOST_STOP;
      wait (host_stopped);
      seq = int'(position == 0 ? host_data[55:40] : report_words[0][55:40]);
      note($sformatf("rst_host_n with the host at word %0d of report %0d", position, seq));
      apply_reset(0, 1, 120.0 + 10.0 * position, 1.5 + 0.9 * position);
      seq_expected = seq + 1;
      wait_pair_reports(pair_reports + 1, 3000);
    end

    check_register(REG_REPORT_LOSSES, 10, "REPORT_LOSSES");
    check_register(REG_REPORT_DROPS, 0, "REPORT_DROPS");
    check_register(REG_SWEEP_ERRORS, 0, "SWEEP_ERRORS");
    check_register(REG_STRAY_BINS, expected_stray_bins, "STRAY_BINS");
  endtask

  // Drive random words, packets among them, with a random host
  task automatic random_traffic(int cycles);
    spectra_tags = 0;
    host_mode = HOST_RANDOM;
    source = SOURCE_RANDOM;
    repeat (cycles) @(posedge clk_hi);
    source = SOURCE_IDLE;
    spectra_restart();
    gen_index = -1;
    gen_dir = 0;
    host_mode = HOST_READY;
    repeat (200) @(posedge clk_hi);
  endtask

  task automatic resume_spectra();
    spectra_tags = 1;
    source = SOURCE_SPECTRA;
  endtask

  // Both resets at the specification's minimum length, alone and together, from
  // a random state, then in every clk_hi cycle of a read-back response on its
  // way to clk_host. After each reset the reports are whole, and the next pair
  // report is well formed with its sequence from 0 after rst_core_n. Covers DR-11.
  task automatic run_reset_min();
    logic [31:0] data;
    real         request_time;
    int          latency;
    int          reports;
    string       kind;
    allow_time(3000000.0);

    random_traffic(3000);
    note("both resets at 80 ns from a random state");
    apply_reset(1, 1, RESET_MIN_NS, 4.1);
    wait_readbacks_idle(20);
    check_register(REG_GATE, 32'h400, "GATE");
    resume_spectra();
    wait_pair_reports(pair_reports + 1, 4000);

    random_traffic(2000);
    note("rst_core_n at 80 ns from a random state");
    apply_reset(1, 0, RESET_MIN_NS, 7.3);
    wait_readbacks_idle(100);
    check_register(REG_GATE, 32'h400, "GATE");
    resume_spectra();
    wait_pair_reports(pair_reports + 1, 4000);

    random_traffic(2000);
    note("rst_host_n at 80 ns from a random state");
    apply_reset(0, 1, RESET_MIN_NS, 2.6);
    wait_readbacks_idle(400);
    send_packet(standby_word(0));
    restore_settings();
    repeat (40) @(posedge clk_hi);
    seq_expected = -1;
    resume_spectra();
    wait_pair_reports(pair_reports + 1, 6000);

    // measure the read-back path to the host, between two pair reports
    wait_pair_reports(pair_reports + 1, 3000);
    reports = readback_queue.size();
    request_time = $realtime;
    send_packet(readback_word(0, REG_GATE));
    while (readback_queue.size() == reports && $realtime < request_time + 10000.0) begin
      @(posedge clk_host);
    end
    latency = int'(($realtime - request_time) / hi_period) + 2;
    readback_queue.delete();
    note($sformatf("a read-back response reaches the host in about %0d clk_hi cycles", latency));

    // reset in every cycle of the response's way to the host, each followed by
    // a pair report and a read-back
    for (int offset = 0; offset <= latency; offset++) begin
      for (int which = 0; which < 3; which++) begin
        kind = which == 0 ? "rst_core_n" : which == 1 ? "rst_host_n" : "both resets";
        wait_pair_reports(pair_reports + 1, 4000);
        send_packet(readback_word(0, REG_GATE));
        wait (packet_queue.size() == 0);
        repeat (offset) @(posedge clk_hi);
        apply_reset(which != 1, which != 0, RESET_MIN_NS, 1.0 + 0.37 * offset);
        if (which == 1) begin
          seq_expected = -1;
        end
        wait_readbacks_idle(60);
        read_register(REG_GATE, data);
        if (data != 32'h400) begin
          fail($sformatf("GATE reads %06h after %s", data, kind));
        end
      end
      note($sformatf("resets %0d cycles after a read-back request: reports whole", offset));
    end
    wait_pair_reports(pair_reports + 1, 4000);
    if (last_seq != 0) begin
      fail($sformatf("the first pair report after rst_core_n has sequence %0d", last_seq));
    end
    check_register(REG_SWEEP_ERRORS, 0, "SWEEP_ERRORS");
    check_register(REG_STRAY_BINS, 0, "STRAY_BINS");

    // scan_mode holds both resets inactive, so a waiting report stays at the port
    note("resets with scan_mode high");
    spectra_pause = 1;
    wait (spectra_paused);
    host_mode = HOST_STALL;
    send_packet(readback_word(0, REG_GATE));
    repeat (200) @(posedge clk_hi);
    if (host_valid !== 1'b1) begin
      fail("no read-back response waits at the host port");
    end
    data = host_data[31:0];
    monitor_on = 0;
    host_judge = 0;
    reset_checks = 0;
    scan_mode = 1'b1;
    repeat (4) @(posedge clk_scan);
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    repeat (8) @(posedge clk_scan);
    if (host_valid !== 1'b1 || host_data[63:56] != 8'hA0 || host_data[31:0] != data) begin
      fail("a reset acted while scan_mode was high");
    end
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    repeat (4) @(posedge clk_scan);
    scan_mode = 1'b0;
    reset_checks = 1;
    apply_reset(1, 1, 200.0, 3.3);
    host_judge = 1;
  endtask

  // A host that stalls until the FIFO is full: a pair report that does not fit
  // is dropped whole while a one-word response still fits, the stream and the
  // loops go on, and every report is whole once the host resumes; then a host
  // with random backpressure, the slope and gain loops checked step by step while
  // the lead follows its moving bin, and a track that coasts and is found again.
  // Covers DR-4 and DR-11 (a full FIFO drops whole reports).
  task automatic run_fifo_full();
    int          first;
    int          updates;
    int          received;
    longint      decoy_offset;
    allow_time(1200000.0);
    source = SOURCE_SPECTRA;
    spectra_tags = 1;
    wait_pair_reports(3, 5000);

    // stall once a report has been read, so that the FIFO is empty
    host_mode = HOST_STALL;
    first = last_seq + 1;
    seq_expected = first;
    updates = update_count;
    received = pair_reports;
    note($sformatf("host stalls before pair report %0d", first));
    wait_updates(updates + 1, 2000);
    wait_updates(updates + 2, 2000);
    repeat (100) @(posedge clk_hi);
    for (int address = 0; address < 7; address++) begin
      send_packet(readback_word(0, address));
      repeat (40) @(posedge clk_hi);
    end
    wait_updates(updates + 3, 2000);
    repeat (100) @(posedge clk_hi);
    if (pair_reports != received || readback_queue.size() != 0) begin
      fail("the host received words while it stalled");
    end

    note("host resumes");
    host_mode = HOST_READY;
    repeat (200) @(posedge clk_hi);
    if (readback_queue.size() != 6) begin
      fail($sformatf("%0d read-back responses after the stall, expected 6", readback_queue.size()));
    end
    for (int address = 0; address < 6 && readback_queue.size() > 0; address++) begin
      logic [63:0] response;
      response = readback_queue.pop_front();
      if (response[51:40] != 12'(address) || response[31:0] != 32'(register_reset(address))) begin
        fail($sformatf("read-back response %016h after the stall, expected register %0d", response, address));
      end
    end
    readback_queue.delete();
    check_register(REG_REPORT_DROPS, 3, "REPORT_DROPS");
    seq_expected = first + 3;
    wait_pair_reports(pair_reports + 1, 2000);

    note("host with random backpressure");
    host_mode = HOST_RANDOM;
    wait_pair_reports(pair_reports + 4, 6000);
    host_mode = HOST_READY;
    check_register(REG_REPORT_DROPS, 3, "REPORT_DROPS");

    // The slope loop moves the surface towards bin 200 at its step limit, then
    // with proportional gain; the gain loop steps down to its lower limit. The
    // lead track stays on the surface while its bin moves.
    note("slope and gain loops at work");
    detection_checks = 1;
    loop_checks = 1;
    tracking_from = last_seq + 1;
    tracking_checks = 1;
    write_setting(5, 24'h003200);
    write_setting(REG_SLOPE_KI, 24'h008040);
    write_setting(10, 24'h000000);
    write_setting(11, 24'hFF70FF);
    wait_pairs_checked(6);
    write_setting(REG_SLOPE_KI, 24'h000040);
    write_setting(7, 24'h000300);
    wait_pairs_checked(5);

    // The surface vanishes for 17 pairs with a coasting limit of 15, then returns
    note("the surface vanishes for 17 pairs");
    tracking_checks = 0;
    write_setting(4, 24'h000F43);
    wait_pair_reports(pair_reports + 1, 2000);
    coast_track = int'(last_pair_report[0][24:22]);
    coast_checks = 1;
    surface_on = 0;
    wait_updates(update_count + 19, 24000);
    surface_on = 1;
    wait_pairs_checked(3);
    if (coast_misses != 0) begin
      fail("the surface did not return to its track");
    end

    // Strong returns at four sweeps per direction over a flat leakage spectrum
    // reach the upper accumulator bits and the upper amplitude bits, and the
    // gain loop, now without its lower limit, steps by the amplitude. Eight up
    // bins away from the surface fall below the leakage in the first sweep of
    // each pair, so they add nothing there and average three sweeps over four,
    // which is too shallow a dip for an edge. A sum that keeps a wrong upper
    // bit from an odd number of additions gives an extra detection there.
    note("strong returns over leakage at four sweeps per direction");
    @(pair_completed);
    spectra_pause = 1;
    wait (spectra_paused);
    for (int dir = 0; dir < 2; dir++) begin
      send_packet({4'h2, 3'h0, 1'(dir), 24'h0});
      for (int i = 0; i < 512; i++) begin
        send_packet({4'h3, 4'h0, 24'd100000});
      end
    end
    wait (packet_queue.size() == 0);
    leakage_level = 100000;
    write_setting(REG_SLOPE_KI, 24'h0);
    write_setting(7, 24'h0);
    write_setting(11, 24'hFF0010);
    write_setting(REG_SWEEPS, 24'h2);
    power_scale = 1000;
    dip_on = 1;
    spectra_pause = 0;
    wait_pairs_checked(2);
    power_scale = 700;
    wait_pairs_checked(3);
    write_setting(REG_SWEEPS, 24'h0);
    dip_on = 0;
    power_scale = 1;
    wait_pairs_checked(2);

    // A second edge in the gate, before or after the surface, never takes the
    // track. The gate is set a little wider than 13 bins, the farthest that the
    // second edge lies from the surface, at the slope of the moment in cruise, and
    // the lead's range is held to the surface.
    note("a second edge in the gate on either side of the surface");
    decoy_offset = (longint'(13 * 64 * 3) * ((64'h1 << 32) / longint'(slope_word))) >> 8;
    note($sformatf("an edge 13 bins away lies %0d range units from the surface", decoy_offset));
    if (decoy_offset + 4096 > 65535) begin
      fail($sformatf("an edge 13 bins away lies %0d range units off, beyond every gate", decoy_offset));
    end
    write_setting(REG_GATE, 24'(decoy_offset + 4096));
    decoys = 1;
    wait_pair_reports(pair_reports + 1, 2000);
    lead_expected = -1;
    tracking_from = last_seq + 1;
    tracking_checks = 1;
    wait_pairs_checked(6);
    tracking_checks = 0;
    decoys = 0;
    write_setting(REG_GATE, 24'h000400);
    wait_pairs_checked(2);

    check_register(REG_SWEEP_ERRORS, 0, "SWEEP_ERRORS");
    check_register(REG_STRAY_BINS, 0, "STRAY_BINS");
    if (update_count != completions) begin
      fail($sformatf("%0d pairs completed, %0d updates", completions, update_count));
    end
  endtask

  // Resets of one clock domain alone
  //
  // A reset of one domain alone may reach the ports, registers and macro
  // inputs of another domain only at that domain's clock edges. Only the
  // tests below arm these checks.

  bit watch_host_port = 0;
  bit watch_write_side = 0;
  bit watch_macros = 0;

  // Macro ports judged after the last armed fall of rst_core_n, with the time
  // from the fall to the clock fall at which each was judged
  bit  watch_pending = 0;
  real port_judged [string];

  edge_check #(
    .WIDTH      (1),
    .NAME       ("host_valid"),
    .CLOCK_NAME ("clk_host")
  ) u_check_host_valid (
    .clock (clk_host),
    .armed (watch_host_port),
    .value (host_valid)
  );

  edge_check #(
    .WIDTH      (64),
    .NAME       ("host_data"),
    .CLOCK_NAME ("clk_host")
  ) u_check_host_data (
    .clock (clk_host),
    .armed (watch_host_port),
    .value (host_data)
  );

  // Disarm the checks and let them report
  task automatic disarm_edge_checks();
    watch_host_port = 0;
    watch_write_side = 0;
    watch_macros = 0;
    watch_pending = 0;
    #1.0;
  endtask

  // Stall the host and queue read-back responses in the FIFO
  task automatic offer_words(int count);
    int edges;
    host_mode = HOST_STALL;
    repeat (2) @(posedge clk_host);
    for (int address = 0; address < count; address++) begin
      send_packet(readback_word(0, address));
      repeat (40) @(posedge clk_hi);
    end
    edges = 0;
    while (host_valid !== 1'b1 && edges < 100) begin
      @(posedge clk_host);
      edges++;
    end
    if (host_valid !== 1'b1) begin
      fail("no read-back response waits at the host port");
    end
  endtask

  // Pulse rst_core_n for 80 ns, phase_ns after a clk_host edge, with a word on
  // offer. The clk_host edges up to the fall of host_valid are counted from the
  // fall of rst_core_n, an edge that the fall meets included.
  task automatic core_reset_on_offer(bit ready, real phase_ns);
    logic [63:0] offered;
    bit          moving;
    int          edges;
    int          taken;
    real         fall_time;
    @(posedge clk_host);
    if (phase_ns > 0.0) begin
      #(phase_ns);
    end
    if (host_valid !== 1'b1 || host_ready !== ready) begin
      fail($sformatf("no word on offer with host_ready %0d before rst_core_n", ready));
      return;
    end

    // Drop rst_core_n and follow the port edge by edge
    offered = host_data;
    monitor_on = 0;
    rst_core_n = 1'b0;
    fall_time = $realtime;
    note($sformatf("rst_core_n falls %0.1f ns after a clk_host edge, host_ready %0d", phase_ns, ready));
    #0.001;
    edges = phase_ns > 0.0 ? 0 : 1;
    taken = 0;
    while (host_valid === 1'b1 && edges < 3) begin
      @(posedge clk_host);
      moving = host_valid === 1'b1 && host_ready === 1'b1;
      edges++;
      #0.001;
      if (moving) begin
        taken++;
        offered = host_data;
      end else if (host_valid === 1'b1 && host_data !== offered) begin
        fail($sformatf("host_data changed at clk_host edge %0d after rst_core_n while host_ready was low", edges));
      end
    end
    if (host_valid === 1'b1) begin
      fail($sformatf("host_valid is still high %0d clk_host edges after rst_core_n fell, the limit is 3", edges));
    end else if (edges == 0) begin
      note("host_valid fell with rst_core_n, between clk_host edges");
    end else begin
      note($sformatf("host_valid fell at clk_host edge %0d after rst_core_n, %0d words taken before", edges, taken));
    end

    // Release after the specification's minimum length
    #(RESET_MIN_NS - ($realtime - fall_time));
    rst_core_n = 1'b1;
    note("rst_core_n released after 80 ns");

    // Nothing may come out of the FIFO before a new report is written
    for (int edge_index = 1; edge_index <= 40; edge_index++) begin
      @(posedge clk_host);
      if (host_valid !== 1'b0) begin
        fail($sformatf("host_valid is high at clk_host edge %0d after rst_core_n rose, with no report since", edge_index));
        break;
      end
    end
    core_reset_expectations();
    gen_index = -1;
    gen_dir = 0;
    gen_sweep_open = 0;
    check_core_reset_values("after rst_core_n", 1);
    monitor_on = 1;
  endtask

  // Take a read-back and a pair report, then pause the spectra and drain
  task automatic reports_after_core_reset();
    logic [31:0] data;
    host_mode = HOST_READY;
    readback_queue.delete();
    read_register(REG_GATE, data);
    if (data != 32'h400) begin
      fail($sformatf("GATE reads %06h after rst_core_n", data));
    end
    spectra_pause = 0;
    resume_spectra();
    wait_pair_reports(pair_reports + 1, 4000);
    note($sformatf("pair report %0d arrived whole after rst_core_n", last_seq));
    spectra_pause = 1;
    wait (spectra_paused);
    repeat (1000) @(posedge clk_hi);
    readback_queue.delete();
  endtask

  // rst_core_n alone at the specification's minimum length, with a word on
  // offer and host_ready low, with words moving, and with the fall on a
  // clk_host edge. host_valid and host_data change only at clk_host rising
  // edges, host_valid falls by the third, and the FIFO comes out empty.
  task automatic run_core_reset_host();
    allow_time(400000.0);
    spectra_tags = 1;
    watch_host_port = 1;
    note("host port edge checks armed");

    note("one word on offer, host_ready low");
    offer_words(1);
    core_reset_on_offer(0, 7.3);
    reports_after_core_reset();

    note("words moving, host_ready high");
    offer_words(4);
    host_mode = HOST_READY;
    @(negedge clk_host);
    #1.0;
    core_reset_on_offer(1, 7.3);
    reports_after_core_reset();

    note("one word on offer, rst_core_n on a clk_host edge");
    offer_words(1);
    core_reset_on_offer(0, 0.0);
    reports_after_core_reset();
    disarm_edge_checks();
  endtask

  // The checks below look inside the design, which the sign-off bench may
  // not do, so they and their tests are built only with TRK_PROBES.
`ifdef TRK_PROBES

  // Write side values that the report unit reads, and the loss count
  edge_check #(
    .WIDTH      (5),
    .NAME       ("u_host.wr_space"),
    .CLOCK_NAME ("clk_core")
  ) u_check_wr_space (
    .clock (dut.clk_core),
    .armed (watch_write_side),
    .value (dut.u_host.wr_space)
  );

  edge_check #(
    .WIDTH      (1),
    .NAME       ("u_host.wr_ready"),
    .CLOCK_NAME ("clk_core")
  ) u_check_wr_ready (
    .clock (dut.clk_core),
    .armed (watch_write_side),
    .value (dut.u_host.wr_ready)
  );

  edge_check #(
    .WIDTH      (16),
    .NAME       ("u_host.lost_count"),
    .CLOCK_NAME ("clk_core")
  ) u_check_lost_count (
    .clock (dut.clk_core),
    .armed (watch_write_side),
    .value (dut.u_host.lost_count)
  );

  // Inputs of the eight macros
  `define TRK_MACRO_CHECK(name, width, path) \
    macro_check #( \
      .ADDR_WIDTH (width), \
      .NAME       (`"path`") \
    ) name ( \
      .armed  (watch_macros), \
      .clk0   (dut.path.clk0), \
      .csb0   (dut.path.csb0), \
      .web0   (dut.path.web0), \
      .wmask0 (dut.path.wmask0), \
      .addr0  (dut.path.addr0), \
      .din0   (dut.path.din0), \
      .clk1   (dut.path.clk1), \
      .csb1   (dut.path.csb1), \
      .addr1  (dut.path.addr1) \
    );

  `TRK_MACRO_CHECK(u_check_leak_up, 9, u_avg.u_leak_up.u_macro)
  `TRK_MACRO_CHECK(u_check_bank_up_a, 9, u_avg.u_bank_up_a.u_macro)
  `TRK_MACRO_CHECK(u_check_bank_up_b, 9, u_avg.u_bank_up_b.u_macro)
  `TRK_MACRO_CHECK(u_check_leak_dn, 9, u_avg.u_leak_dn.u_macro)
  `TRK_MACRO_CHECK(u_check_bank_dn_a, 9, u_avg.u_bank_dn_a.u_macro)
  `TRK_MACRO_CHECK(u_check_bank_dn_b, 9, u_avg.u_bank_dn_b.u_macro)
  `TRK_MACRO_CHECK(u_check_list, 8, u_detlist.u_list.u_macro)
  `TRK_MACRO_CHECK(u_check_hist, 8, u_tracker.u_hist.u_macro)
  `undef TRK_MACRO_CHECK

  // rst_host_n alone, 5 ns after a clk_core edge, with a pair report held in
  // the FIFO by a stalled host. The write side changes only at clk_core rising
  // edges, the report counts once in REPORT_LOSSES, and the next one is whole.
  task automatic run_host_reset_core();
    int first;
    int words;
    int cycles;
    allow_time(400000.0);
    spectra_tags = 1;
    detection_checks = 1;
    loop_checks = 1;
    watch_write_side = 1;
    note("write side edge checks armed");
    resume_spectra();
    wait_pair_reports(2, 5000);

    // Hold the next pair report in the FIFO
    host_mode = HOST_STALL;
    first = last_seq + 1;
    note($sformatf("host stalls before pair report %0d", first));
    cycles = 0;
    while ((dut.u_host.wr_space !== 5'd6 || host_valid !== 1'b1) && cycles < 4000) begin
      @(posedge clk_hi);
      cycles++;
    end
    @(posedge dut.clk_core);
    #5.0;
    if (dut.u_host.wr_space !== 5'd6 || host_valid !== 1'b1) begin
      fail($sformatf("the FIFO has %0d free entries before rst_host_n, expected 6 with pair report %0d in it",
                     dut.u_host.wr_space, first));
    end

    note("rst_host_n falls 5 ns after a clk_core edge, 10 words in the FIFO, 6 free");
    rst_host_n = 1'b0;
    #(RESET_MIN_NS);
    rst_host_n = 1'b1;
    note("rst_host_n released after 80 ns");

    // The next pair report must follow whole
    seq_expected = first + 1;
    words = host_words;
    host_mode = HOST_READY;
    wait_pair_reports(pair_reports + 1, 4000);
    if (last_seq != first + 1 || host_words != words + 10) begin
      fail($sformatf("the host took %0d words up to pair report %0d after rst_host_n, expected 10 of report %0d",
                     host_words - words, last_seq, first + 1));
    end else begin
      note($sformatf("pair report %0d arrived whole, head first, in 10 words", last_seq));
    end
    check_register(REG_REPORT_LOSSES, 1, "REPORT_LOSSES");
    check_register(REG_REPORT_DROPS, 0, "REPORT_DROPS");
    disarm_edge_checks();
  endtask

  // Leakage words, every one of the first load unlike every one of the second
  function automatic logic [23:0] leakage_first(bit dir, int address);
    return 24'(100000 + 1000 * int'(dir) + 3 * address);
  endfunction

  function automatic logic [23:0] leakage_second(int address);
    return 24'(200000 + 5 * address);
  endfunction

  task automatic load_leakage(bit dir, int start, int count, bit second);
    send_packet({4'h2, 3'h0, dir, 15'h0, 9'(start)});
    for (int i = 0; i < count; i++) begin
      send_packet({4'h3, 4'h0, second ? leakage_second((start + i) % 512) : leakage_first(dir, (start + i) % 512)});
    end
  endtask

  function automatic logic [31:0] leakage_entry(bit dir, int address);
    if (dir) begin
      return dut.u_avg.u_leak_dn.u_macro.memory[address];
    end
    return dut.u_avg.u_leak_up.u_macro.memory[address];
  endfunction

  // Check that every entry holds its own word of one of the loads, and count
  // those of the second
  function automatic int leakage_written(int start, int count);
    logic [31:0] entry;
    bit          loaded;
    int          written;
    written = 0;
    for (int dir = 0; dir < 2; dir++) begin
      for (int address = 0; address < 512; address++) begin
        entry = leakage_entry(1'(dir), address);
        loaded = dir == 0 && (address - start + 512) % 512 < count;
        if (loaded && entry === {8'h0, leakage_second(address)}) begin
          written++;
        end else if (entry !== {8'h0, leakage_first(1'(dir), address)}) begin
          fail($sformatf("leakage entry %0d of direction %0d holds %08h, neither its own earlier nor its own new word",
                         address, dir, entry));
        end
      end
    end
    return written;
  endfunction

  // Send a header alone for each direction. The generator adds the kept
  // entries to the bins, so the detections are exact only if the banks are
  // armed and every bin has its own entry subtracted.
  task automatic rearm_leakage();
    logic [31:0] entry;
    for (int dir = 0; dir < 2; dir++) begin
      for (int address = 0; address < 512; address++) begin
        entry = leakage_entry(1'(dir), address);
        leakage_bins[dir][address] = int'(entry[23:0]);
      end
      send_packet({4'h2, 3'h0, 1'(dir), 24'h0});
    end
    wait (packet_queue.size() == 0);
    repeat (8) @(posedge clk_hi);
  endtask

  // rst_core_n alone 0.2 ns before an edge that writes a leakage entry, then
  // rst_host_n alone and both resets, with spectra flowing. Every macro input
  // changes only in the time step of an edge of the macro's clock, the kept
  // leakage entries are whole, and a header alone arms them again.
  task automatic run_core_reset_macros();
    int          written;
    int          cut_address;
    logic [31:0] cut_word;
    string       cut_kept;
    allow_time(900000.0);
    spectra_tags = 1;
    detection_checks = 1;
    loop_checks = 1;
    watch_macros = 1;
    note("macro edge checks armed");

    note("leakage loads of both directions");
    load_leakage(0, 0, 512, 0);
    load_leakage(1, 0, 512, 0);
    wait (packet_queue.size() == 0);
    repeat (8) @(posedge clk_hi);
    written = leakage_written(0, 0);
    for (int dir = 0; dir < 2; dir++) begin
      for (int address = 0; address < 512; address++) begin
        leakage_bins[dir][address] = int'(leakage_first(1'(dir), address));
      end
    end
    resume_spectra();
    wait_pairs_checked(2);

    // Cut a load of the up bank in mid-sweep
    note("rst_core_n 0.2 ns before an edge that writes a leakage entry");
    wait (gen_index > 100);
    load_leakage(0, 100, 300, 1);
    wait (packet_queue.size() <= 180);
    @(posedge clk_hi);
    #0.1;
    if (dut.u_avg.u_leak_up.u_macro.csb0 !== 1'b0) begin
      fail("no leakage write is on its way to the up leakage bank");
    end
    cut_address = int'(dut.u_avg.u_leak_up.u_macro.addr0);
    cut_word = dut.u_avg.u_leak_up.u_macro.din0;
    #(hi_period - 0.3);
    packet_queue.delete();
    spectra_pause = 1;
    reset_pulse(1, 0, RESET_MIN_NS);
    written = leakage_written(100, 300);
    cut_kept = leakage_entry(0, cut_address) === cut_word ? "new" : "earlier";
    note($sformatf("%0d entries of the cut load written, the one due 0.2 ns after the fall (%0d) holds its %s word",
                   written, cut_address, cut_kept));

    note("a header alone arms the kept leakage");
    rearm_leakage();
    spectra_pause = 0;
    wait_pairs_checked(2);

    note("rst_host_n alone in mid-traffic");
    wait (gen_index > 200);
    apply_reset(0, 1, RESET_MIN_NS, 2.6);
    seq_expected = -1;
    wait_pairs_checked(2);

    note("both resets in mid-traffic");
    wait (gen_index > 300);
    spectra_pause = 1;
    apply_reset(1, 1, RESET_MIN_NS, hi_period - 0.2);
    if (leakage_written(100, 300) != written) begin
      fail("both resets changed the kept leakage");
    end
    rearm_leakage();
    spectra_pause = 0;
    wait_pairs_checked(2);
    disarm_edge_checks();
  endtask

  // Chip selects of the eight macros at the first clock fall after rst_core_n
  `define TRK_RESET_CHECK(name, path) \
    macro_reset_check #( \
      .NAME (`"path`") \
    ) name ( \
      .armed      (watch_pending), \
      .rst_core_n (rst_core_n), \
      .clk0       (dut.path.clk0), \
      .csb0       (dut.path.csb0), \
      .clk1       (dut.path.clk1), \
      .csb1       (dut.path.csb1) \
    );

  `TRK_RESET_CHECK(u_reset_leak_up, u_avg.u_leak_up.u_macro)
  `TRK_RESET_CHECK(u_reset_bank_up_a, u_avg.u_bank_up_a.u_macro)
  `TRK_RESET_CHECK(u_reset_bank_up_b, u_avg.u_bank_up_b.u_macro)
  `TRK_RESET_CHECK(u_reset_leak_dn, u_avg.u_leak_dn.u_macro)
  `TRK_RESET_CHECK(u_reset_bank_dn_a, u_avg.u_bank_dn_a.u_macro)
  `TRK_RESET_CHECK(u_reset_bank_dn_b, u_avg.u_bank_dn_b.u_macro)
  `TRK_RESET_CHECK(u_reset_list, u_detlist.u_list.u_macro)
  `TRK_RESET_CHECK(u_reset_hist, u_tracker.u_hist.u_macro)
  `undef TRK_RESET_CHECK

  // Ports that the pending cases set up
  localparam int PENDING_LEAKAGE = 0;
  localparam int PENDING_LIST = 1;
  localparam int PENDING_HISTORY = 2;
  localparam real PENDING_PHASE_NS = 1.0;

  function automatic string pending_name(int target);
    case (target)
      PENDING_LEAKAGE: return "u_avg.u_leak_up.u_macro.csb0";
      PENDING_LIST: return "u_detlist.u_list.u_macro.csb1";
      default: return "u_tracker.u_hist.u_macro.csb1";
    endcase
  endfunction

  // Clock and chip select of the port
  function automatic logic [1:0] pending_pins(int target);
    case (target)
      PENDING_LEAKAGE: return {dut.u_avg.u_leak_up.u_macro.clk0, dut.u_avg.u_leak_up.u_macro.csb0};
      PENDING_LIST: return {dut.u_detlist.u_list.u_macro.clk1, dut.u_detlist.u_list.u_macro.csb1};
      default: return {dut.u_tracker.u_hist.u_macro.clk1, dut.u_tracker.u_hist.u_macro.csb1};
    endcase
  endfunction

  // Drop rst_core_n 1 ns after the clk_core edge at which the port's chip
  // select falls, in the same high phase, so that the access is still
  // pending. The macro reset checks judge every port at its next clock fall.
  task automatic reset_on_access(int target);
    string      name;
    logic [1:0] pins;
    bit         selected;
    bit         found;
    int         cycles;
    name = pending_name(target);

    // Find the edge at which the chip select falls
    pins = pending_pins(target);
    selected = pins[0] === 1'b0;
    found = 0;
    cycles = 0;
    while (!found && cycles < 200) begin
      @(posedge dut.clk_core);
      #0.01;
      pins = pending_pins(target);
      found = pins === 2'b10 && !selected;
      selected = pins[0] === 1'b0;
      cycles++;
    end
    if (!found) begin
      fail($sformatf("%s did not fall within 200 clk_core cycles", name));
      return;
    end
    packet_queue.delete();

    // Drop the reset while the clock is still high
    #(PENDING_PHASE_NS - 0.01);
    if (pending_pins(target) !== 2'b10) begin
      fail($sformatf("%s is no longer low in the high phase of its clock, %0.1f ns after the edge", name,
                     PENDING_PHASE_NS));
      return;
    end
    port_judged.delete();
    note($sformatf("rst_core_n falls %0.1f ns after the edge at which %s fell", PENDING_PHASE_NS, name));
    reset_pulse(1, 0, RESET_MIN_NS);
    readback_queue.delete();

    // See that the port was judged
    if (!port_judged.exists(name)) begin
      fail($sformatf("%s was not judged, its clock did not fall after rst_core_n", name));
    end else begin
      note($sformatf("%0d of 16 macro ports judged, %s at the clock fall %0.3f ns after rst_core_n",
                     port_judged.num(), name, port_judged[name]));
    end
  endtask

  // rst_core_n 1 ns after the edge that sets up a leakage write, a detection
  // list read and a history read, with the spectra paused. Every macro port
  // must be deselected at its first clock fall after the reset falls, so
  // none of the three accesses is made when clk_core restarts. Then two pairs
  // are read back exactly.
  task automatic run_core_reset_pending();
    allow_time(400000.0);
    spectra_tags = 1;
    detection_checks = 1;
    loop_checks = 1;
    watch_macros = 1;
    watch_pending = 1;
    note("macro edge and reset checks armed");
    resume_spectra();
    wait_pairs_checked(2);

    // Pause the spectra at the end of a sweep
    spectra_pause = 1;
    wait (spectra_paused);
    wait_readbacks_idle(20);

    note("leakage write to the up bank");
    load_leakage(0, 0, 16, 0);
    reset_on_access(PENDING_LEAKAGE);

    note("detection list read-back");
    send_packet(readback_word(1, 5));
    reset_on_access(PENDING_LIST);

    note("history read-back");
    send_packet(readback_word(2, 3));
    reset_on_access(PENDING_HISTORY);

    note("spectra resume");
    spectra_pause = 0;
    wait_pairs_checked(2);
    disarm_edge_checks();
  endtask

  // Host reset inside a clk_core pause

  // A rate_lo pulse that rises 3.4 ns before a clk_hi edge is seen by the high
  // leg's synchronizer one edge later, about 15 ns after the rise. That edge
  // is the last before the pause, because the high leg's enable drops in the
  // low phase that follows and the low leg hands the token straight back.
  localparam real PAUSE_LEAD_NS = 3.4;
  localparam real PAUSE_PULSE_NS = 8.8;
  localparam int  PAUSE_HELD = 8;
  localparam int  PAUSE_TAKEN = 2;
  localparam int  PAUSE_QUIET_EDGES = 100;

  int pause_cases = 0;

  // Read back registers with a ready host, so that both FIFO pointers move on
  task automatic move_fifo_pointers(int count);
    logic [31:0] data;
    host_mode = HOST_READY;
    readback_queue.delete();
    for (int index = 0; index < count; index++) begin
      read_register(index % 13, data);
      if (data != 32'(settings[index % 13])) begin
        fail($sformatf("register %0d reads %06h, expected %06h", index % 13, data, settings[index % 13]));
      end
    end
    readback_queue.delete();
  endtask

  // Queue read-back answers behind a stalled host, then let it take two
  task automatic hold_answers();
    int cycles;
    int words;
    host_mode = HOST_STALL;
    repeat (2) @(posedge clk_host);
    for (int address = 0; address < PAUSE_HELD; address++) begin
      send_packet(readback_word(0, address));
      repeat (8) @(posedge clk_hi);
    end
    cycles = 0;
    while ((dut.u_host.wr_space !== 5'(16 - PAUSE_HELD) || host_valid !== 1'b1) && cycles < 200) begin
      @(posedge clk_hi);
      cycles++;
    end
    if (dut.u_host.wr_space !== 5'(16 - PAUSE_HELD) || host_valid !== 1'b1) begin
      fail($sformatf("the FIFO has %0d free entries and host_valid %b after %0d read-back requests, expected %0d and 1",
                     dut.u_host.wr_space, host_valid, PAUSE_HELD, 16 - PAUSE_HELD));
      return;
    end

    // Raise host_ready for two clk_host edges
    words = host_words;
    @(posedge clk_host);
    #1.0;
    host_mode = HOST_READY;
    repeat (PAUSE_TAKEN) @(posedge clk_host);
    #1.0;
    host_mode = HOST_STALL;
    repeat (10) @(posedge clk_hi);
    if (host_words != words + PAUSE_TAKEN || dut.u_host.wr_space !== 5'(16 - PAUSE_HELD + PAUSE_TAKEN)
        || host_valid !== 1'b1) begin
      fail($sformatf("the host took %0d answers and the FIFO has %0d free entries, expected %0d and %0d",
                     host_words - words, dut.u_host.wr_space, PAUSE_TAKEN, 16 - PAUSE_HELD + PAUSE_TAKEN));
    end
    readback_queue.delete();
  endtask

  // Hold six answers in the FIFO with host_ready low, and drop rst_host_n
  // fall_ns after a clk_core edge for the minimum length. With pause set, that
  // edge is the last before a pause that a rate_lo pulse makes, and each of
  // rounds further pulses sends the token on again when it comes back to the
  // high leg, which makes the pause longer. The host is ready 2 ns after the
  // release, and nothing may reach it until it asks for a new answer.
  task automatic host_reset_case(string label, bit pause, int rounds, real fall_ns, int moves);
    real         rise_time;
    real         last_edge;
    real         fall_time;
    real         release_time;
    real         first_edge;
    bit          found;
    bit          write_reset;
    int          words;
    int          stale;
    int          stale_edge;
    logic [63:0] stale_word;
    logic [23:0] marker;
    logic [63:0] answer;
    logic [31:0] losses;

    note(label);
    pause_cases++;
    host_mode = HOST_READY;
    readback_queue.delete();
    read_register(REG_REPORT_LOSSES, losses);
    move_fifo_pointers(moves);
    hold_answers();
    note($sformatf("write pointer at %0d, %0d answers held with host_ready low", dut.u_host.wr_ptr,
                   PAUSE_HELD - PAUSE_TAKEN));

    // Find the clk_core edge to start from
    if (pause) begin
      @(posedge clk_hi);
      #(hi_period - PAUSE_LEAD_NS);
      rise_time = $realtime;
      rate_lo = 1'b1;
      #(PAUSE_PULSE_NS);
      rate_lo = 1'b0;
      found = 0;
      for (int i = 0; i < 4 && !found; i++) begin
        @(posedge dut.clk_core);
        last_edge = $realtime;
        #0.001;
        found = dut.u_clocks.en_hi_rate_lo === 1'b1;
      end
      if (!found) begin
        fail("the high leg did not see the rate_lo pulse within four clk_core edges");
        return;
      end
      note($sformatf("rate_lo high for %0.1f ns, last clk_core edge before the pause %0.1f ns after its rise",
                     PAUSE_PULSE_NS, last_edge - rise_time));
    end else begin
      @(posedge dut.clk_core);
      last_edge = $realtime;
    end

    first_edge = -1.0;
    write_reset = 0;
    fork
      // Send the token on whenever the low leg hands it back. rate_lo is high
      // only from the low leg's edge to just after the next clk_hi edge, so
      // the low leg never samples it and never starts.
      begin
        for (int round = 0; round < rounds; round++) begin
          @(dut.u_clocks.en_lo_token_q);
          #0.1;
          rate_lo = 1'b1;
          @(posedge clk_hi);
          #0.5;
          rate_lo = 1'b0;
        end
      end

      // Pulse rst_host_n, then keep host_ready high
      begin
        #(last_edge + fall_ns - $realtime);
        rst_host_n = 1'b0;
        fall_time = $realtime;
        #(RESET_MIN_NS);
        rst_host_n = 1'b1;
        release_time = $realtime;
        #2.0;
        host_mode = HOST_READY;
        host_ready = 1'b1;
      end

      // Look at the write side after the second clk_core edge after the fall
      begin
        wait (rst_host_n === 1'b0);
        @(posedge dut.clk_core);
        first_edge = $realtime;
        @(posedge dut.clk_core);
        #0.001;
        write_reset = dut.u_host.wr_rst_n === 1'b0 && dut.u_host.wr_ready === 1'b0;
      end
    join

    note($sformatf("rst_host_n fell %0.1f ns after the clk_core edge and rose %0.0f ns later", fall_time - last_edge,
                   release_time - fall_time));
    if (pause) begin
      if (first_edge <= release_time) begin
        fail($sformatf("clk_core restarted %0.1f ns after rst_host_n fell, before its release, %s",
                       first_edge - fall_time, "so the reset is not inside the pause"));
      end else begin
        note($sformatf("rate_lo changed %0d times, clk_core paused for %0.1f ns, restarting %0.1f ns after the release",
                       2 + 2 * rounds, first_edge - last_edge, first_edge - release_time));
      end
      if (rate_ack !== 1'b0) begin
        fail("rate_ack is not 0 after the pause, so the low leg ran in it");
      end
    end
    if (!write_reset) begin
      fail("the FIFO write side is not in reset after the second clk_core edge after rst_host_n fell");
    end else begin
      note("FIFO write side in reset at the second clk_core edge after the fall");
    end

    // Nothing may reach the host before a new request
    words = host_words;
    stale = 0;
    stale_edge = 0;
    stale_word = 64'h0;
    for (int edge_index = 1; edge_index <= PAUSE_QUIET_EDGES; edge_index++) begin
      @(posedge clk_host);
      if (host_valid !== 1'b0 && host_ready === 1'b1) begin
        if (stale == 0) begin
          stale_edge = edge_index;
          stale_word = host_data;
        end
        stale++;
      end
    end
    if (stale > 0) begin
      fail($sformatf("%0d words reached the host in %0d clk_host cycles after rst_host_n rose, %s (%016h) at edge %0d",
                     stale, PAUSE_QUIET_EDGES, "with nothing requested since, the first", stale_word, stale_edge));
    end else begin
      note($sformatf("no word reached the host in %0d clk_host cycles after the release", PAUSE_QUIET_EDGES));
    end

    // Ask for one new answer, which no earlier one can match
    marker = 24'h000A00 + 24'(pause_cases);
    write_setting(REG_GATE, marker);
    readback_queue.delete();
    words = host_words;
    send_packet(readback_word(0, REG_GATE));
    repeat (PAUSE_QUIET_EDGES) @(posedge clk_host);
    if (host_words != words + 1 || readback_queue.size() != 1) begin
      fail($sformatf("%0d words reached the host after one read-back request, expected its answer alone",
                     host_words - words));
    end else begin
      answer = readback_queue[0];
      if (answer[51:40] != 12'(REG_GATE) || answer[31:0] != 32'(marker)) begin
        fail($sformatf("the one answer after the reset is %016h, expected GATE = %06h", answer, marker));
      end else begin
        note("one read-back request, one answer");
      end
    end
    readback_queue.delete();

    // The reset found words held, so it counts once
    check_register(REG_REPORT_LOSSES, int'(losses) + 1, "REPORT_LOSSES");
  endtask

  // rst_host_n at the specification's minimum length with six read-back
  // answers held behind host_ready low: inside the clk_core pause of a short
  // rate_lo pulse, inside the longer pause of six rate_lo changes, and while
  // clk_core runs. The FIFO write side enters reset at the second clk_core
  // edge after the fall, no held word reaches the host after the release, one
  // new request gets one answer, and REPORT_LOSSES goes up by one each time.
  task automatic run_host_reset_pause();
    allow_time(300000.0);
    watch_write_side = 1;
    note("write side edge checks armed");

    host_reset_case("rate_lo pulse of 8.8 ns, rst_host_n 0.3 ns after the last clk_core edge before the pause", 1, 0,
                    0.3, 18);
    host_reset_case("rate_lo changes six times, rst_host_n 60.3 ns into the pause", 1, 2, 60.3, 10);
    host_reset_case("clk_core running, rst_host_n 0.3 ns after a clk_core edge", 0, 0, 0.3, 6);
    check_register(REG_REPORT_DROPS, 0, "REPORT_DROPS");
    disarm_edge_checks();
  endtask

`endif

  // Standby clocks
  //
  // 1,000 quiet edges cover the update of a pair that completed before standby,
  // and a bin sampled right after the exit word reaches the averager at the third
  // edge. The SRAM models' edge counts are read 0.5 ns after each edge of the
  // active leg, once the edge has reached the macros.
  localparam int SRAM_MODELS = 8;
  localparam int STANDBY_SETTLE_EDGES = 1000;
  localparam int STANDBY_OPEN_EDGES = 3;

  int standby_idle_edges = 0;

  initial begin : standby_clocks
    bit          standby;
    bit          settled;
    bit          report_exit;
    int          quiet_edges;
    int          settled_edges;
    int          exit_edges;
    int          stopped;
    int unsigned seen [$];
    bit          flagged [$];
    bit          opened [$];
    standby = 0;
    settled = 0;
    report_exit = 0;
    quiet_edges = 0;
    settled_edges = 0;
    exit_edges = -1;
    forever begin
      active_edge();

      // Follow standby from the word that this edge samples
      if (rst_core_n !== 1'b1) begin
        standby = 0;
        quiet_edges = 0;
        exit_edges = -1;
      end else begin
        if (exit_edges >= 0) begin
          exit_edges++;
        end
        if (fft_valid === 1'b1) begin
          quiet_edges = 0;
          if (fft_data[31:28] == 4'h5) begin
            if (standby && !fft_data[0]) begin
              exit_edges = 0;
              opened = '{};
              foreach (seen[i]) begin
                opened.push_back(0);
              end
            end
            standby = fft_data[0];
          end
        end else if (quiet_edges < STANDBY_SETTLE_EDGES) begin
          quiet_edges++;
        end
      end
      #0.5;
      if (seen.size() != sram_clock_edges::edges.size()) begin
        seen = sram_clock_edges::edges;
        continue;
      end

      // Judge the macro clocks in idle standby
      if (standby && quiet_edges >= STANDBY_SETTLE_EDGES && scan_mode !== 1'b1) begin
        if (!settled) begin
          settled = 1;
          settled_edges = 0;
          flagged = '{};
          foreach (seen[i]) begin
            flagged.push_back(0);
          end
          note("standby clocks: units idle, no SRAM clock edge allowed");
        end
        settled_edges++;
        standby_idle_edges++;
        foreach (seen[i]) begin
          if (!flagged[i] && sram_clock_edges::edges[i] != seen[i]) begin
            flagged[i] = 1;
            fail($sformatf("standby clocks: %s has a clock edge at idle edge %0d of standby",
                           sram_clock_edges::names[i], settled_edges));
          end
        end
      end else if (settled) begin
        settled = 0;
        report_exit = 1;
        note($sformatf("standby clocks: %0d idle edges of standby judged", settled_edges));
      end

      // Judge the macro clocks after the exit
      if (exit_edges >= 0) begin
        stopped = 0;
        foreach (opened[i]) begin
          if (!opened[i] && sram_clock_edges::edges[i] != seen[i]) begin
            opened[i] = 1;
          end else if (!opened[i] && exit_edges >= STANDBY_OPEN_EDGES) begin
            opened[i] = 1;
            fail($sformatf("standby clocks: %s has no clock edge %0d edges after the standby exit",
                           sram_clock_edges::names[i], exit_edges));
          end
          stopped += opened[i] ? 0 : 1;
        end
        if (stopped == 0) begin
          if (report_exit) begin
            note($sformatf("standby clocks: every SRAM clock runs again %0d edges after the exit", exit_edges));
          end
          report_exit = 0;
          exit_edges = -1;
        end
      end
      seen = sram_clock_edges::edges;
    end
  end

  // Control

  initial begin : control
    #1.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 5;
    end
    note("start");
    allow_time(200000.0);
    probe_acceptance = test_name == "resets";

    // Start in approach for the case that runs there
    rate_lo = test_name == "long_average";
    initial_reset();
    if (sram_clock_edges::edges.size() != SRAM_MODELS) begin
      fail($sformatf("%0d SRAM models count their clock edges, expected %0d", sram_clock_edges::edges.size(),
                     SRAM_MODELS));
    end
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "config": run_config();
      "leakage": run_leakage();
      "framing": run_framing();
      "dense": run_dense();
      "surfaces_search": run_surfaces_search();
      "gaps": run_gaps();
      "switch": run_switch();
      "resets": run_resets();
      "reset_min": run_reset_min();
      "fifo_full": run_fifo_full();
      "long_average": run_long_average();
      "core_reset_host": run_core_reset_host();
`ifdef TRK_PROBES
      "host_reset_core": run_host_reset_core();
      "core_reset_macros": run_core_reset_macros();
      "core_reset_pending": run_core_reset_pending();
      "host_reset_pause": run_host_reset_pause();
`else
      "host_reset_core", "core_reset_macros", "core_reset_pending", "host_reset_pause":
        fail({test_name, " watches nets inside the design, which needs a build with TRK_PROBES"});
`endif
      default: fail({"unknown test ", test_name});
    endcase
    note($sformatf("done: %0d host words, %0d updates", host_words, update_count));
    finish_run();
  end

endmodule

// Clock edge check

// A change of value must fall in the time step of a rising edge of clock, or
// of either edge with BOTH_EDGES. A change off an edge is held until the next
// counted edge, which shows whether the edge came later in the same step and
// which edge was nearest. The first miss fails the run and later ones are
// noted. FIELDS names the parts of value ("name:width", from the top bit down).
module edge_check #(
  parameter int    WIDTH      = 1,
  parameter bit    BOTH_EDGES = 0,
  parameter string NAME       = "",
  parameter string FIELDS     = "",
  parameter string CLOCK_NAME = ""
) (
  input logic             clock,
  input logic             armed,
  input logic [WIDTH-1:0] value
);

  localparam int NOTED_MISSES = 10;

  real              last_rise = -1.0;
  real              last_fall = -1.0;
  real              armed_time = -1.0;
  logic [WIDTH-1:0] settled;
  int               misses = 0;
  real              last_miss = 0.0;
  real              held_time [$];
  real              held_edge [$];
  string            held_edge_kind [$];
  logic [WIDTH-1:0] held_from [$];
  logic [WIDTH-1:0] held_to [$];

  // Name the fields that changed
  function automatic string describe(logic [WIDTH-1:0] previous, logic [WIDTH-1:0] current);
    logic [WIDTH-1:0] mask;
    string            text;
    string            field;
    int               first;
    int               colon;
    int               width;
    int               low;
    if (FIELDS == "") begin
      return $sformatf("from 'h%0h to 'h%0h", previous, current);
    end
    text = "";
    first = 0;
    low = WIDTH;
    for (int i = 0; i <= FIELDS.len(); i++) begin
      if (i == FIELDS.len() || FIELDS.getc(i) == " ") begin
        field = FIELDS.substr(first, i - 1);
        first = i + 1;
        colon = 0;
        while (colon < field.len() && field.getc(colon) != ":") begin
          colon++;
        end
        width = field.substr(colon + 1, field.len() - 1).atoi();
        low -= width;
        mask = (WIDTH'(1) << width) - WIDTH'(1);
        if ((((previous ^ current) >> low) & mask) !== '0) begin
          text = {text, text == "" ? "" : ", ", $sformatf("%s from 'h%0h to 'h%0h", field.substr(0, colon - 1),
                                                          (previous >> low) & mask, (current >> low) & mask)};
        end
      end
    end
    return text;
  endfunction

  // Report the changes held before this time step as misses
  function automatic void report(bit edge_seen, string edge_kind);
    string nearest;
    string message;
    real   earlier;
    real   later;
    while (held_time.size() > 0 && held_time[0] < $realtime) begin
      misses++;
      last_miss = held_time[0];
      earlier = held_edge[0] < 0.0 ? 1.0e12 : held_time[0] - held_edge[0];
      later = $realtime - held_time[0];
      if (edge_seen && later < earlier) begin
        nearest = $sformatf("the %s edge at %0.3f ns, %0.3f ns later", edge_kind, $realtime, later);
      end else if (held_edge[0] >= 0.0) begin
        nearest = $sformatf("the %s edge at %0.3f ns, %0.3f ns earlier", held_edge_kind[0], held_edge[0], earlier);
      end else begin
        nearest = "none seen";
      end
      message = $sformatf("edge check: %s changed %s at %0.3f ns, off the edges of %s; nearest edge: %s", NAME,
                          describe(held_from[0], held_to[0]), held_time[0], CLOCK_NAME, nearest);
      if (misses == 1) begin
        trk_tb.fail(message);
      end else if (misses <= NOTED_MISSES) begin
        trk_tb.note(message);
      end
      void'(held_time.pop_front());
      void'(held_edge.pop_front());
      void'(held_edge_kind.pop_front());
      void'(held_from.pop_front());
      void'(held_to.pop_front());
    end
  endfunction

  // Gate the clock and the value, so that nothing below wakes while the check
  // is disarmed
  logic             armed_clock;
  logic [WIDTH-1:0] armed_value;

  assign armed_clock = armed & clock;
  assign armed_value = armed ? value : '0;

  // Note the arming, and report at the disarming. A change in the very time
  // step of the disarming cannot be judged and is dropped.
  always @(armed) begin
    if (armed === 1'b1) begin
      armed_time = $realtime;
    end else begin
      report(0, "");
      held_time.delete();
      held_edge.delete();
      held_edge_kind.delete();
      held_from.delete();
      held_to.delete();
      if (misses > NOTED_MISSES) begin
        trk_tb.note($sformatf("edge check: %s missed the edges of %s %0d times in all, the last at %0.3f ns", NAME,
                              CLOCK_NAME, misses, last_miss));
      end
    end
  end

  // Release a change of this time step at a counted edge, and report the older ones
  always @(armed_clock) begin
    if (armed_clock === 1'b1 || (BOTH_EDGES && armed === 1'b1)) begin
      if (armed_clock === 1'b1) begin
        last_rise = $realtime;
      end else begin
        last_fall = $realtime;
      end
      if (held_time.size() > 0 && held_time[$] == $realtime) begin
        void'(held_time.pop_back());
        void'(held_edge.pop_back());
        void'(held_edge_kind.pop_back());
        void'(held_from.pop_back());
        void'(held_to.pop_back());
      end
      report(1, armed_clock === 1'b1 ? "rising" : "falling");
    end else if (armed === 1'b1) begin
      last_fall = $realtime;
    end
  end

  // Hold each change off a counted edge of this time step, but the one that arming makes
  always @(armed_value) begin
    if (armed === 1'b1 && $realtime != armed_time && last_rise != $realtime
        && !(BOTH_EDGES && last_fall == $realtime)) begin
      if (held_time.size() > 0 && held_time[$] == $realtime) begin
        held_to[$] = armed_value;
      end else begin
        held_time.push_back($realtime);
        held_from.push_back(settled);
        held_to.push_back(armed_value);
        if (BOTH_EDGES && last_fall > last_rise) begin
          held_edge.push_back(last_fall);
          held_edge_kind.push_back("falling");
        end else begin
          held_edge.push_back(last_rise);
          held_edge_kind.push_back("rising");
        end
      end
    end
    settled = armed_value;
  end

endmodule

// Clock edge checks of one SRAM macro

module macro_check #(
  parameter int    ADDR_WIDTH = 9,
  parameter string NAME       = ""
) (
  input logic                  armed,
  input logic                  clk0,
  input logic                  csb0,
  input logic                  web0,
  input logic [3:0]            wmask0,
  input logic [ADDR_WIDTH-1:0] addr0,
  input logic [31:0]           din0,
  input logic                  clk1,
  input logic                  csb1,
  input logic [ADDR_WIDTH-1:0] addr1
);

  edge_check #(
    .WIDTH      (38 + ADDR_WIDTH),
    .BOTH_EDGES (1),
    .NAME       (NAME),
    .FIELDS     ($sformatf("csb0:1 web0:1 wmask0:4 addr0:%0d din0:32", ADDR_WIDTH)),
    .CLOCK_NAME ({NAME, ".clk0"})
  ) u_port0 (
    .clock (clk0),
    .armed (armed),
    .value ({csb0, web0, wmask0, addr0, din0})
  );

  edge_check #(
    .WIDTH      (1 + ADDR_WIDTH),
    .BOTH_EDGES (1),
    .NAME       (NAME),
    .FIELDS     ($sformatf("csb1:1 addr1:%0d", ADDR_WIDTH)),
    .CLOCK_NAME ({NAME, ".clk1"})
  ) u_port1 (
    .clock (clk1),
    .armed (armed),
    .value ({csb1, addr1})
  );

endmodule

// Chip select check of one SRAM macro after a core reset

// Each port must be deselected (csb high) at the first fall of its clock after
// an armed fall of rst_core_n, or an access set up before the reset is made
// when the clock restarts. A port is judged 10 ps after the clock fall, once
// the falling-edge reset copy in front of the macro has acted in that step.
module macro_reset_check #(
  parameter string NAME = ""
) (
  input logic armed,
  input logic rst_core_n,
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);

  localparam real SETTLE_NS = 0.01;

  real fall_time = 0.0;
  bit  waiting0 = 0;
  bit  waiting1 = 0;

  // Judge one port and keep the time from the reset fall for the test
  function automatic void judge(string port, string clock, logic select);
    real delay;
    delay = $realtime - SETTLE_NS - fall_time;
    trk_tb.port_judged[{NAME, ".", port}] = delay;
    if (select !== 1'b1) begin
      trk_tb.fail({$sformatf("%s.%s is %b at the first fall of %s.%s after rst_core_n fell", NAME, port, select, NAME,
                             clock),
                   $sformatf(" (%0.3f ns after the fall), so the access set up before it is still pending", delay)});
    end
  endfunction

  // Start waiting at each armed fall of the reset
  always @(negedge rst_core_n) begin
    if (armed === 1'b1) begin
      fall_time = $realtime;
      waiting0 = 1;
      waiting1 = 1;
    end
  end

  always @(negedge armed) begin
    waiting0 = 0;
    waiting1 = 0;
  end

  // Judge each port at the first fall of its own clock
  always @(negedge clk0) begin
    if (waiting0) begin
      waiting0 = 0;
      #(SETTLE_NS);
      judge("csb0", "clk0", csb0);
    end
  end

  always @(negedge clk1) begin
    if (waiting1) begin
      waiting1 = 0;
      #(SETTLE_NS);
      judge("csb1", "clk1", csb1);
    end
  end

endmodule
