// Ingest and averager unit testbench

`timescale 1ns/1ps

module ingest_avg_tb;

  localparam real HALF_PERIOD = 5.787;

  // Stand-in latencies of the detectors, the tracker and the read-back queue
  localparam int DET_CYCLES      = 560;
  localparam int TRK_CYCLES      = 700;
  localparam int READBACK_CYCLES = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // stream and side inputs
  logic        fft_valid = 1'b0;
  logic [31:0] fft_data = 32'd0;
  logic        rate_ack = 1'b0;
  logic [23:0] slope_word = 24'd0;
  logic        search_restart = 1'b0;
  logic        det_drop_valid = 1'b0;
  logic [8:0]  det_drop_count = 9'd0;
  logic [15:0] report_drop_count = 16'd0;
  logic [15:0] report_lost_count = 16'd0;
  logic [15:0] rb_drop_count = 16'd0;

  // ingest to averager
  logic        bin_valid;
  logic [8:0]  bin_addr;
  logic [23:0] bin_power;
  logic        bin_dir;
  logic        bin_bank;
  logic        bin_add;
  logic        bin_write;
  logic        pair_done;
  logic        tag_band;
  logic [3:0]  tag_log2;
  logic [23:0] tag_slope;
  logic [19:0] tag_dt;
  logic [15:0] tag_seq;
  logic        leak_valid;
  logic        leak_dir;
  logic [8:0]  leak_addr;
  logic [23:0] leak_data;
  logic [1:0]  leak_loaded;

  // averager outputs
  logic        scan_start;
  logic        scan_valid;
  logic [8:0]  scan_index;
  logic [23:0] scan_up_power;
  logic [23:0] scan_dn_power;
  logic        scan_band;
  logic [23:0] scan_slope;
  logic [19:0] scan_dt;
  logic [15:0] scan_seq;
  logic        avg_busy;

  // gates and stand-ins
  logic        gate_avg_en;
  logic        gate_det_en;
  logic        gate_trk_en;
  logic        avg_enable_latched;
  logic        clk_avg;
  logic        det_busy;
  logic        trk_busy;
  logic        rb_pending;
  int          det_left;
  int          trk_left;
  int          rb_left;

  // settings and read-back
  logic [11:0] cfg_cfar_scale;
  logic [15:0] cfg_gate;
  logic [7:0]  cfg_alpha;
  logic [7:0]  cfg_beta;
  logic [3:0]  cfg_m;
  logic [3:0]  cfg_n;
  logic [3:0]  cfg_coast;
  logic [14:0] cfg_slope_target;
  logic [15:0] cfg_slope_ki;
  logic [15:0] cfg_slope_kp;
  logic [23:0] cfg_slope_min;
  logic [23:0] cfg_slope_max;
  logic [15:0] cfg_gain_target;
  logic [7:0]  cfg_gain_k;
  logic [7:0]  cfg_gain_min;
  logic [7:0]  cfg_gain_max;
  logic [3:0]  cfg_search_hold;
  logic        cfg_search_en;
  logic        rb_valid;
  logic [3:0]  rb_space;
  logic [11:0] rb_addr;
  logic [31:0] rb_reg_data;
  logic [215:0] cfg_all;

  always #(HALF_PERIOD) clk = ~clk;

  // Clock gate: enable latched while the clock is low
  always_latch begin
    if (!clk) begin
      avg_enable_latched = gate_avg_en;
    end
  end

  assign clk_avg = clk & avg_enable_latched;

  trk_ingest u_ingest (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .fft_valid         (fft_valid),
    .fft_data          (fft_data),
    .rate_ack          (rate_ack),
    .slope_word        (slope_word),
    .search_restart    (search_restart),
    .bin_valid         (bin_valid),
    .bin_addr          (bin_addr),
    .bin_power         (bin_power),
    .bin_dir           (bin_dir),
    .bin_bank          (bin_bank),
    .bin_add           (bin_add),
    .bin_write         (bin_write),
    .pair_done         (pair_done),
    .tag_band          (tag_band),
    .tag_log2          (tag_log2),
    .tag_slope         (tag_slope),
    .tag_dt            (tag_dt),
    .tag_seq           (tag_seq),
    .leak_valid        (leak_valid),
    .leak_dir          (leak_dir),
    .leak_addr         (leak_addr),
    .leak_data         (leak_data),
    .leak_loaded       (leak_loaded),
    .avg_busy          (avg_busy),
    .det_busy          (det_busy),
    .trk_busy          (trk_busy),
    .rb_pending        (rb_pending),
    .gate_avg_en       (gate_avg_en),
    .gate_det_en       (gate_det_en),
    .gate_trk_en       (gate_trk_en),
    .cfg_cfar_scale    (cfg_cfar_scale),
    .cfg_gate          (cfg_gate),
    .cfg_alpha         (cfg_alpha),
    .cfg_beta          (cfg_beta),
    .cfg_m             (cfg_m),
    .cfg_n             (cfg_n),
    .cfg_coast         (cfg_coast),
    .cfg_slope_target  (cfg_slope_target),
    .cfg_slope_ki      (cfg_slope_ki),
    .cfg_slope_kp      (cfg_slope_kp),
    .cfg_slope_min     (cfg_slope_min),
    .cfg_slope_max     (cfg_slope_max),
    .cfg_gain_target   (cfg_gain_target),
    .cfg_gain_k        (cfg_gain_k),
    .cfg_gain_min      (cfg_gain_min),
    .cfg_gain_max      (cfg_gain_max),
    .cfg_search_hold   (cfg_search_hold),
    .cfg_search_en     (cfg_search_en),
    .det_drop_valid    (det_drop_valid),
    .det_drop_count    (det_drop_count),
    .report_drop_count (report_drop_count),
    .report_lost_count (report_lost_count),
    .rb_drop_count     (rb_drop_count),
    .rb_valid          (rb_valid),
    .rb_space          (rb_space),
    .rb_addr           (rb_addr),
    .rb_reg_data       (rb_reg_data)
  );

  trk_avg u_avg (
    .clk           (clk_avg),
    .rst_n         (rst_n),
    .bin_valid     (bin_valid),
    .bin_addr      (bin_addr),
    .bin_power     (bin_power),
    .bin_dir       (bin_dir),
    .bin_bank      (bin_bank),
    .bin_add       (bin_add),
    .bin_write     (bin_write),
    .pair_done     (pair_done),
    .tag_band      (tag_band),
    .tag_log2      (tag_log2),
    .tag_slope     (tag_slope),
    .tag_dt        (tag_dt),
    .tag_seq       (tag_seq),
    .leak_valid    (leak_valid),
    .leak_dir      (leak_dir),
    .leak_addr     (leak_addr),
    .leak_data     (leak_data),
    .leak_loaded   (leak_loaded),
    .scan_start    (scan_start),
    .scan_valid    (scan_valid),
    .scan_index    (scan_index),
    .scan_up_power (scan_up_power),
    .scan_dn_power (scan_dn_power),
    .scan_band     (scan_band),
    .scan_slope    (scan_slope),
    .scan_dt       (scan_dt),
    .scan_seq      (scan_seq),
    .busy          (avg_busy)
  );

  assign cfg_all = {cfg_cfar_scale, cfg_gate, cfg_alpha, cfg_beta, cfg_m, cfg_n,
                    cfg_coast, cfg_slope_target, cfg_slope_ki, cfg_slope_kp,
                    cfg_slope_min, cfg_slope_max, cfg_gain_target, cfg_gain_k,
                    cfg_gain_min, cfg_gain_max, cfg_search_hold, cfg_search_en};

  // Stand-ins for the gated units that follow the averager
  assign det_busy   = det_left != 0;
  assign trk_busy   = trk_left != 0;
  assign rb_pending = rb_left != 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      det_left <= 0;
      trk_left <= 0;
      rb_left  <= 0;
    end else begin
      det_left <= scan_start ? DET_CYCLES : (det_left != 0 ? det_left - 1 : 0);
      trk_left <= scan_start ? TRK_CYCLES : (trk_left != 0 ? trk_left - 1 : 0);
      rb_left  <= rb_valid ? READBACK_CYCLES : (rb_left != 0 ? rb_left - 1 : 0);
    end
  end

  // vector files
  int    stim_file;
  int    expect_file;
  int    scan_file;
  int    line_count;
  int    errors = 0;
  int    checks = 0;
  string directory;
  string name;
  string header;

  // stimulus of the next cycle
  logic        next_rst;
  logic        next_valid;
  logic [31:0] next_data;
  logic        next_rate;
  logic        next_restart;
  logic [23:0] next_slope;
  logic        next_drop_valid;
  logic [8:0]  next_drop_count;
  logic [15:0] next_report_drops;
  logic [15:0] next_report_losses;
  logic [15:0] next_readback_drops;

  // expected outputs of one cycle
  logic        x_bv;
  logic [8:0]  x_baddr;
  logic [23:0] x_bpow;
  logic        x_bdir;
  logic        x_bbank;
  logic        x_badd;
  logic        x_bwrite;
  logic        x_pd;
  logic        x_band;
  logic [3:0]  x_log2;
  logic [23:0] x_slope;
  logic [19:0] x_dt;
  logic [15:0] x_seq;
  logic        x_lv;
  logic        x_ldir;
  logic [8:0]  x_laddr;
  logic [23:0] x_ldata;
  logic [1:0]  x_lloaded;
  logic        x_rbv;
  logic [3:0]  x_rbspace;
  logic [11:0] x_rbaddr;
  logic [31:0] x_rbdata;
  logic        x_stby;
  logic        x_closed;
  logic [215:0] x_cfg;
  logic        previous_stby;
  logic        previous_gate_avg;

  // expected scans
  int          pair_count;
  int          pairs_read = 0;
  int          pair_line;
  logic        pair_cut;
  logic [15:0] pair_seq;
  logic        pair_band;
  logic [23:0] pair_slope;
  logic [19:0] pair_dt;
  logic [3:0]  pair_log2;
  logic [23:0] pair_up [512];
  logic [23:0] pair_dn [512];
  logic        pair_loaded = 1'b0;
  logic        in_scan = 1'b0;
  int          scan_seen = 0;
  int          scan_start_cycle = 0;
  int          scans_done = 0;
  int          done_cycle = 0;
  int          latency = 0;
  int          worst_latency = 0;
  int          closed_seen = 0;

  int cycle = -1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("  cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic check(input logic ok, input string what);
    checks++;
    if (!ok) begin
      fail(what);
    end
  endtask

  task automatic read_stimulus();
    int got;
    got = $fscanf(stim_file, "%h %h %h %h %h %h %h %h %h %h %h\n",
                  next_rst, next_valid, next_data, next_rate, next_restart,
                  next_slope, next_drop_valid, next_drop_count,
                  next_report_drops, next_report_losses, next_readback_drops);
    if (got != 11) begin
      $display("FAIL %s: stimulus line unreadable", name);
      $finish;
    end
  endtask

  task automatic read_expected();
    int got;
    got = $fscanf(expect_file,
                  "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                  x_bv, x_baddr, x_bpow, x_bdir, x_bbank, x_badd, x_bwrite, x_pd,
                  x_band, x_log2, x_slope, x_dt, x_seq, x_lv, x_ldir, x_laddr,
                  x_ldata, x_lloaded, x_rbv, x_rbspace, x_rbaddr, x_rbdata,
                  x_stby, x_closed, x_cfg);
    if (got != 25) begin
      $display("FAIL %s: expected line unreadable", name);
      $finish;
    end
  endtask

  task automatic load_pair();
    int got;
    int up;
    int dn;
    pair_loaded = 1'b0;
    if (pairs_read == pair_count) begin
      return;
    end
    got = $fscanf(scan_file, "%h %h %h %h %h %h %h\n", pair_line, pair_cut,
                  pair_seq, pair_band, pair_slope, pair_dt, pair_log2);
    if (got != 7) begin
      $display("FAIL %s: scan header unreadable", name);
      $finish;
    end
    for (int i = 0; i < 512; i++) begin
      got = $fscanf(scan_file, "%h %h\n", up, dn);
      pair_up[i] = up[23:0];
      pair_dn[i] = dn[23:0];
    end
    pairs_read++;
    pair_loaded = 1'b1;
  endtask

  // Drop the expected pairs that a reset at this cycle cuts off
  task automatic reset_scans();
    if (in_scan) begin
      check(pair_cut, "reset cut a scan that should have finished");
      in_scan = 1'b0;
      load_pair();
    end
    while (pair_loaded && pair_line < cycle + 1) begin
      check(pair_cut, $sformatf("pair of line %0d never scanned", pair_line));
      load_pair();
    end
  endtask

  task automatic check_ingest();
    check(bin_valid == x_bv, "bin_valid");
    if (x_bv) begin
      check({bin_addr, bin_power, bin_dir, bin_bank, bin_add, bin_write}
            == {x_baddr, x_bpow, x_bdir, x_bbank, x_badd, x_bwrite},
            $sformatf("bin fields %h %h %h %h %h %h, expected %h %h %h %h %h %h",
                      bin_addr, bin_power, bin_dir, bin_bank, bin_add, bin_write,
                      x_baddr, x_bpow, x_bdir, x_bbank, x_badd, x_bwrite));
    end
    check(pair_done == x_pd, "pair_done");
    if (x_pd) begin
      check({tag_band, tag_log2, tag_slope, tag_dt, tag_seq}
            == {x_band, x_log2, x_slope, x_dt, x_seq},
            $sformatf("tags %h %h %h %h %h, expected %h %h %h %h %h",
                      tag_band, tag_log2, tag_slope, tag_dt, tag_seq,
                      x_band, x_log2, x_slope, x_dt, x_seq));
    end
    check(leak_valid == x_lv, "leak_valid");
    if (x_lv) begin
      check({leak_dir, leak_addr, leak_data} == {x_ldir, x_laddr, x_ldata},
            $sformatf("leakage word %h %h %h, expected %h %h %h",
                      leak_dir, leak_addr, leak_data, x_ldir, x_laddr, x_ldata));
    end
    check(leak_loaded == x_lloaded, "leak_loaded");
    check(rb_valid == x_rbv, "rb_valid");
    if (x_rbv) begin
      check({rb_space, rb_addr, rb_reg_data} == {x_rbspace, x_rbaddr, x_rbdata},
            $sformatf("read-back %h %h %h, expected %h %h %h",
                      rb_space, rb_addr, rb_reg_data, x_rbspace, x_rbaddr, x_rbdata));
    end
    check(cfg_all == x_cfg, $sformatf("active settings %h, expected %h", cfg_all, x_cfg));
  endtask

  task automatic check_gates();
    // Every unit's clock runs while it has work or input
    check(!(avg_busy | bin_valid | leak_valid) | gate_avg_en, "averager gate closed on work");
    check(!leak_valid | previous_gate_avg, "averager gate opened less than a cycle before a leakage write");
    check(!(det_busy | scan_start | rb_pending) | gate_det_en, "detector gate closed on work");
    check(!(trk_busy | scan_start | rb_pending) | gate_trk_en, "tracker gate closed on work");
    if (!previous_stby) begin
      check(gate_avg_en & gate_det_en & gate_trk_en, "gate closed outside standby");
    end
    if (x_closed) begin
      closed_seen++;
      check(!gate_avg_en & !gate_det_en & !gate_trk_en, "gate open in idle standby");
    end
    previous_stby = x_stby;
    previous_gate_avg = gate_avg_en;
  endtask

  task automatic check_memories();
    // Port 0 and port 1 of a macro never meet on one address, and the two
    // users of a bank's port 1 never want it in the same cycle
    check(!(u_avg.acc_up_a & u_avg.scan_a) && !(u_avg.acc_up_b & u_avg.scan_b)
          && !(u_avg.acc_dn_a & u_avg.scan_a) && !(u_avg.acc_dn_b & u_avg.scan_b),
          "accumulation and scan want one bank");
    check(!(u_avg.u_bank_up_a.u_macro.collision | u_avg.u_bank_up_b.u_macro.collision
            | u_avg.u_bank_dn_a.u_macro.collision | u_avg.u_bank_dn_b.u_macro.collision
            | u_avg.u_leak_up.u_macro.collision | u_avg.u_leak_dn.u_macro.collision),
          "write and read of one address in one cycle");
    // A scan read reaches a bank only after the bank's last write
    check(!(u_avg.scan_addressed & ~u_avg.scan_bank & (u_avg.wr_en_up_a | u_avg.wr_en_dn_a))
          && !(u_avg.scan_addressed & u_avg.scan_bank & (u_avg.wr_en_up_b | u_avg.wr_en_dn_b)),
          "scan read before the last write of its bank");
  endtask

  task automatic check_scan();
    if (pair_done) begin
      done_cycle = cycle - 2;
    end
    if (scan_start) begin
      check(!in_scan, "scan_start during a scan");
      if (!pair_loaded) begin
        fail("scan with no pair expected");
      end else begin
        check({scan_seq, scan_band, scan_slope, scan_dt}
              == {pair_seq, pair_band, pair_slope, pair_dt},
              $sformatf("scan tags %h %h %h %h, expected %h %h %h %h",
                        scan_seq, scan_band, scan_slope, scan_dt,
                        pair_seq, pair_band, pair_slope, pair_dt));
        in_scan = 1'b1;
        scan_seen = 0;
        scan_start_cycle = cycle;
      end
    end
    if (in_scan && cycle > scan_start_cycle) begin
      if (scan_seen > 0 || scan_valid) begin
        check(scan_valid, "gap in a scan");
      end
      if (scan_valid) begin
        if (scan_seen == 0) begin
          latency = cycle - done_cycle;
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
        end
        check(scan_index == 9'(scan_seen), "scan index");
        check(scan_up_power == pair_up[scan_seen] && scan_dn_power == pair_dn[scan_seen],
              $sformatf("scan bin %0d: %h %h, expected %h %h", scan_seen,
                        scan_up_power, scan_dn_power, pair_up[scan_seen], pair_dn[scan_seen]));
        scan_seen++;
        if (scan_seen == 512) begin
          in_scan = 1'b0;
          scans_done++;
          load_pair();
        end
      end
    end else if (!in_scan) begin
      check(!scan_valid, "scan_valid outside a scan");
    end
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", directory) || !$value$plusargs("case=%s", name)) begin
      $display("FAIL: +dir and +case are required");
      $finish;
    end
    stim_file   = $fopen({directory, "/", name, ".stim"}, "r");
    expect_file = $fopen({directory, "/", name, ".expect"}, "r");
    scan_file   = $fopen({directory, "/", name, ".scan"}, "r");
    if (stim_file == 0 || expect_file == 0 || scan_file == 0) begin
      $display("FAIL %s: vector files missing", name);
      $finish;
    end
    void'($fgets(header, stim_file));
    void'($fgets(header, expect_file));
    void'($fgets(header, scan_file));
    void'($fscanf(stim_file, "%d\n", line_count));
    void'($fscanf(scan_file, "%d\n", pair_count));
    load_pair();
    previous_stby = 1'b0;
    previous_gate_avg = 1'b1;
    $display("case %s: %0d cycles, %0d pairs", name, line_count, pair_count);

    // Hold reset for a few cycles before the first line
    repeat (4) @(negedge clk);

    for (int n = 0; n < line_count; n++) begin
      read_stimulus();
      rst_n             = !next_rst;
      fft_valid         = next_valid;
      fft_data          = next_data;
      rate_ack          = next_rate;
      search_restart    = next_restart;
      slope_word        = next_slope;
      det_drop_valid    = next_drop_valid;
      det_drop_count    = next_drop_count;
      report_drop_count = next_report_drops;
      report_lost_count = next_report_losses;
      rb_drop_count     = next_readback_drops;
      if (next_rst) begin
        reset_scans();
      end
      @(posedge clk);
      cycle = n;
      @(negedge clk);
      read_expected();
      check_ingest();
      check_gates();
      check_memories();
      check_scan();
      if (n % 50000 == 49999) begin
        $display("  %0d cycles, %0d scans", n + 1, scans_done);
      end
    end

    // Pairs that completed too late to be scanned within the case
    if (in_scan) begin
      check(pair_cut, "case ended in a scan that should have finished");
      load_pair();
    end
    while (pair_loaded) begin
      check(pair_cut, $sformatf("pair of line %0d never scanned", pair_line));
      load_pair();
    end

    $display("  %0d scans checked, first scan output %0d cycles after the completion edge, %0d idle standby cycles checked",
             scans_done, worst_latency, closed_seen);
    if (errors == 0) begin
      $display("PASS %s: %0d checks", name, checks);
    end else begin
      $display("FAIL %s: %0d of %0d checks failed", name, errors, checks);
    end
    $finish;
  end

endmodule
