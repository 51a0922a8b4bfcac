// Stream ingest and pair control

module trk_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        fft_valid,
  input  logic [31:0] fft_data,
  input  logic        rate_ack,
  input  logic [23:0] slope_word,
  input  logic        search_restart,
  output logic        bin_valid,
  output logic [8:0]  bin_addr,
  output logic [23:0] bin_power,
  output logic        bin_dir,
  output logic        bin_bank,
  output logic        bin_add,
  output logic        bin_write,
  output logic        pair_done,
  output logic        tag_band,
  output logic [3:0]  tag_log2,
  output logic [23:0] tag_slope,
  output logic [19:0] tag_dt,
  output logic [15:0] tag_seq,
  output logic        leak_valid,
  output logic        leak_dir,
  output logic [8:0]  leak_addr,
  output logic [23:0] leak_data,
  output logic [1:0]  leak_loaded,
  input  logic        avg_busy,
  input  logic        det_busy,
  input  logic        trk_busy,
  input  logic        rb_pending,
  output logic        gate_avg_en,
  output logic        gate_det_en,
  output logic        gate_trk_en,
  output logic [11:0] cfg_cfar_scale,
  output logic [15:0] cfg_gate,
  output logic [7:0]  cfg_alpha,
  output logic [7:0]  cfg_beta,
  output logic [3:0]  cfg_m,
  output logic [3:0]  cfg_n,
  output logic [3:0]  cfg_coast,
  output logic [14:0] cfg_slope_target,
  output logic [15:0] cfg_slope_ki,
  output logic [15:0] cfg_slope_kp,
  output logic [23:0] cfg_slope_min,
  output logic [23:0] cfg_slope_max,
  output logic [15:0] cfg_gain_target,
  output logic [7:0]  cfg_gain_k,
  output logic [7:0]  cfg_gain_min,
  output logic [7:0]  cfg_gain_max,
  output logic [3:0]  cfg_search_hold,
  output logic        cfg_search_en,
  input  logic        det_drop_valid,
  input  logic [8:0]  det_drop_count,
  input  logic [15:0] report_drop_count,
  input  logic [15:0] report_lost_count,
  input  logic [15:0] rb_drop_count,
  output logic        rb_valid,
  output logic        rb_request,
  output logic [3:0]  rb_space,
  output logic [11:0] rb_addr,
  output logic [31:0] rb_reg_data
);

  localparam logic [3:0] TYPE_BIN         = 4'd0;
  localparam logic [3:0] TYPE_WRITE       = 4'd1;
  localparam logic [3:0] TYPE_LEAK_HEADER = 4'd2;
  localparam logic [3:0] TYPE_LEAK_DATA   = 4'd3;
  localparam logic [3:0] TYPE_READBACK    = 4'd4;
  localparam logic [3:0] TYPE_STANDBY     = 4'd5;

  // gated clocks
  logic        clk_word;
  logic        clk_frame;
  logic        clk_pair;
  logic        clk_out;
  logic        clk_leak;

  // input register
  logic [1:0]  armed;
  logic        in_valid;
  logic [31:0] in_data;
  logic [23:0] in_slope;
  logic        in_rate;
  logic        in_restart;
  logic        rate_prev;

  // word decode
  logic [3:0]  in_type;
  logic        in_bin;
  logic        in_standby;
  logic        in_leak_data;
  logic        in_readback;
  logic        in_first;
  logic        in_last;
  logic        in_dir;
  logic        rate_change;

  // sweep framing
  logic        standby;
  logic        sweep_open;
  logic        sweep_dir;
  logic [8:0]  sweep_index;
  logic        frame_open;
  logic        frame_restart;
  logic [1:0]  frame_errors;
  logic        frame_stray;
  logic        frame_present;
  logic        frame_opens;
  logic        frame_completes;
  logic        frame_standby;
  logic        frame_dir;
  logic [8:0]  frame_index;

  // framing stage registers
  logic        fr_restart;
  logic [1:0]  fr_errors;
  logic        fr_stray;
  logic        fr_present;
  logic        fr_opens;
  logic        fr_completes;
  logic [27:0] fr_data;
  logic [23:0] fr_slope;
  logic        fr_write;
  logic        fr_leak_header;
  logic        fr_leak_data;
  logic        fr_readback;
  logic        fr_unknown;

  // pair control
  logic [15:0] pair_seq;
  logic [8:0]  count_up;
  logic [8:0]  count_dn;
  logic [3:0]  pair_log2;
  logic        pair_band;
  logic [23:0] pair_slope;
  logic [8:0]  pair_target;
  logic [8:0]  count_up_now;
  logic [8:0]  count_dn_now;
  logic        pair_empty;
  logic        full_up;
  logic        full_dn;
  logic        fr_dir;
  logic [8:0]  count_this;
  logic [8:0]  count_this_inc;
  logic        full_this;
  logic        full_other;
  logic        extra_sweep;
  logic        write_now;
  logic        add_now;
  logic        bank_now;
  logic        sweep_done;
  logic        pair_complete;
  logic        pair_event;
  logic [3:0]  sweeps;
  logic [3:0]  sweeps_limited;

  // interval
  logic [19:0] interval;
  logic [20:0] interval_sum;
  logic [19:0] interval_next;

  // leakage and read-back
  logic        leak_accept;
  logic        orphan_leak;
  logic        out_load;
  logic [27:0] out_data;

  // clock gate requests
  logic        avg_work;
  logic        readback_work;

  // Sample the stream with the slope word, rate_ack and search step of the
  // same cycle. Words of the first two edges after reset are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed      <= 2'b00;
      in_valid   <= 1'b0;
      in_rate    <= 1'b0;
      in_restart <= 1'b0;
      rate_prev  <= 1'b0;
    end else begin
      armed      <= {armed[0], 1'b1};
      in_valid   <= fft_valid & armed[1];
      in_rate    <= rate_ack;
      in_restart <= search_restart;
      rate_prev  <= in_rate;
    end
  end

  // The local clock gates of this unit also open while rst_n is low, so that
  // the reset registers behind them see clock edges in reset. A simulation
  // that starts with rst_n already low has no reset edge to clear them.

  // Take the word and the slope word only with fft_valid. Nothing reads them
  // in a cycle without a word.
  trk_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (fft_valid | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (clk_word)
  );

  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      in_data  <= 32'd0;
      in_slope <= 24'd0;
    end else begin
      in_data  <= fft_data;
      in_slope <= slope_word;
    end
  end

  // Decode the word type
  assign in_type      = in_data[31:28];
  assign in_bin       = in_valid & (in_type == TYPE_BIN);
  assign in_standby   = in_valid & (in_type == TYPE_STANDBY);
  assign in_leak_data = in_valid & (in_type == TYPE_LEAK_DATA);
  assign in_readback  = in_valid & (in_type == TYPE_READBACK);
  assign in_dir       = in_data[24];
  assign in_first     = in_data[25];
  assign in_last      = in_data[26];

  // A change of rate_ack is seen once two samples of it have been taken
  assign rate_change = armed[1] & (in_rate != rate_prev);

  // Apply the framing rules in stream order: a rate change or search step
  // first, then the word. frame_open follows whether a sweep is open.
  always_comb begin
    frame_open      = sweep_open;
    frame_restart   = 1'b0;
    frame_errors    = 2'd0;
    frame_stray     = 1'b0;
    frame_present   = 1'b0;
    frame_opens     = 1'b0;
    frame_completes = 1'b0;
    frame_standby   = standby;
    frame_dir       = sweep_dir;
    frame_index     = sweep_index;

    // rate change, search step
    if (rate_change | in_restart) begin
      frame_restart = 1'b1;
      frame_errors  = {1'b0, frame_open};
      frame_open    = 1'b0;
    end

    // standby entry and exit
    if (in_standby) begin
      frame_standby = in_data[0];
      if (in_data[0]) begin
        frame_restart = 1'b1;
        frame_errors  = frame_errors + {1'b0, frame_open};
        frame_open    = 1'b0;
      end
    end

    // bins
    if (in_bin) begin
      if (standby) begin
        frame_stray = 1'b1;
      end else if (in_first) begin
        if (frame_open) begin
          frame_restart = 1'b1;
          frame_errors  = frame_errors + 2'd1;
        end
        if (in_last) begin
          frame_restart = 1'b1;
          frame_errors  = frame_errors + 2'd1;
          frame_open    = 1'b0;
        end else begin
          frame_present = 1'b1;
          frame_opens   = 1'b1;
          frame_open    = 1'b1;
          frame_dir     = in_dir;
          frame_index   = 9'd0;
        end
      end else if (!frame_open) begin
        frame_stray = 1'b1;
      end else if (in_dir != sweep_dir) begin
        frame_restart = 1'b1;
        frame_errors  = frame_errors + 2'd1;
        frame_open    = 1'b0;
      end else if (sweep_index == 9'd510) begin
        frame_open = 1'b0;
        if (in_last) begin
          frame_present   = 1'b1;
          frame_completes = 1'b1;
          frame_index     = 9'd511;
        end else begin
          frame_restart = 1'b1;
          frame_errors  = frame_errors + 2'd1;
        end
      end else if (in_last) begin
        frame_restart = 1'b1;
        frame_errors  = frame_errors + 2'd1;
        frame_open    = 1'b0;
      end else begin
        frame_present = 1'b1;
        frame_index   = sweep_index + 9'd1;
      end
    end
  end

  // Framing state and stage registers. sweep_index also gives the address
  // of the bin in the next stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      standby        <= 1'b0;
      sweep_open     <= 1'b0;
      fr_restart     <= 1'b0;
      fr_errors      <= 2'd0;
      fr_stray       <= 1'b0;
      fr_present     <= 1'b0;
      fr_opens       <= 1'b0;
      fr_completes   <= 1'b0;
      fr_write       <= 1'b0;
      fr_leak_header <= 1'b0;
      fr_leak_data   <= 1'b0;
      fr_readback    <= 1'b0;
      fr_unknown     <= 1'b0;
    end else begin
      standby        <= frame_standby;
      sweep_open     <= frame_open;
      fr_restart     <= frame_restart;
      fr_errors      <= frame_errors;
      fr_stray       <= frame_stray;
      fr_present     <= frame_present;
      fr_opens       <= frame_opens;
      fr_completes   <= frame_completes;
      fr_write       <= in_valid & (in_type == TYPE_WRITE);
      fr_leak_header <= in_valid & (in_type == TYPE_LEAK_HEADER);
      fr_leak_data   <= in_leak_data;
      fr_readback    <= in_readback;
      fr_unknown     <= in_valid & (in_type > TYPE_STANDBY);
    end
  end

  // Move the sweep position and the word to the framing stage only for a
  // sampled word. Only bins change the position and direction.
  trk_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (clk_frame)
  );

  always_ff @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n) begin
      sweep_dir   <= 1'b0;
      sweep_index <= 9'd0;
      fr_data     <= 28'd0;
      fr_slope    <= 24'd0;
    end else begin
      sweep_dir   <= frame_dir;
      sweep_index <= frame_index;
      fr_data     <= in_data[27:0];
      fr_slope    <= in_slope;
    end
  end

  // A restart drops the sweeps the pair holds. The tags are taken again at
  // the next sweep that opens in an empty pair.
  assign pair_target    = 9'd1 << pair_log2;
  assign count_up_now   = fr_restart ? 9'd0 : count_up;
  assign count_dn_now   = fr_restart ? 9'd0 : count_dn;
  assign pair_empty     = (count_up_now == 9'd0) & (count_dn_now == 9'd0);
  assign full_up        = count_up_now == pair_target;
  assign full_dn        = count_dn_now == pair_target;
  assign fr_dir         = fr_data[24];
  assign count_this     = fr_dir ? count_dn_now : count_up_now;
  assign count_this_inc = count_this + 9'd1;
  assign full_this      = fr_dir ? full_dn : full_up;
  assign full_other     = fr_dir ? full_up : full_dn;
  assign sweeps_limited = (sweeps > 4'd8) ? 4'd8 : sweeps;

  // Bank, first-sweep and write flags of a bin. The counts and the sequence
  // change only at a sweep's last bin or at a restart, which closes the
  // sweep, so the flags hold for every bin of a sweep.
  assign extra_sweep = fr_opens & full_this;
  assign write_now   = ~full_this;
  assign add_now     = count_this != 9'd0;
  assign bank_now    = pair_seq[0];

  // Count complete sweeps and detect the pair's completion
  assign sweep_done    = fr_completes & write_now;
  assign pair_complete = sweep_done & (count_this_inc == pair_target) & full_other;

  // Count 2 per edge in cruise and 3 in approach. In this stage rate_prev
  // holds rate_ack of the edge that sampled the word, so the count follows
  // that edge, and the band tag is taken from it.
  assign interval_sum  = {1'b0, interval} + (rate_prev ? 21'd3 : 21'd2);
  assign interval_next = interval_sum[20] ? 20'hFFFFF : interval_sum[19:0];

  // The counts, the sequence and the tags change only at a sweep's first or
  // last bin or at a restart
  assign pair_event = fr_opens | fr_completes | fr_restart;

  trk_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (pair_event | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (clk_pair)
  );

  always_ff @(posedge clk_pair or negedge rst_n) begin
    if (!rst_n) begin
      pair_seq    <= 16'd0;
      count_up    <= 9'd0;
      count_dn    <= 9'd0;
      pair_log2   <= 4'd0;
      pair_band   <= 1'b0;
      pair_slope  <= 24'd0;
    end else begin
      if (pair_complete) begin
        count_up <= 9'd0;
        count_dn <= 9'd0;
      end else if (sweep_done & fr_dir) begin
        count_up <= count_up_now;
        count_dn <= count_this_inc;
      end else if (sweep_done) begin
        count_up <= count_this_inc;
        count_dn <= count_dn_now;
      end else begin
        count_up <= count_up_now;
        count_dn <= count_dn_now;
      end

      if (pair_complete) begin
        pair_seq <= pair_seq + 16'd1;
      end

      // pair tags at the pair's first bin
      if (fr_opens & pair_empty) begin
        pair_log2  <= sweeps_limited;
        pair_band  <= rate_prev;
        pair_slope <= fr_slope;
      end
    end
  end

  // rate_prev holds a sample from the third edge after reset on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= 20'd0;
    end else begin
      if (pair_complete) begin
        interval <= 20'd0;
      end else if (armed[1]) begin
        interval <= interval_next;
      end
    end
  end

  // Bin outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      pair_done <= 1'b0;
    end else begin
      bin_valid <= fr_present;
      pair_done <= pair_complete;
    end
  end

  // Load the bin fields only for a word that the next units take. The
  // averager reads them with bin_valid, the leakage load with leak_valid and
  // the report unit with rb_valid.
  assign out_load = fr_present | fr_leak_data | fr_readback;

  trk_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (clk_out)
  );

  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      bin_addr  <= 9'd0;
      bin_bank  <= 1'b0;
      bin_add   <= 1'b0;
      bin_write <= 1'b0;
      out_data  <= 28'd0;
    end else begin
      bin_addr  <= sweep_index;
      bin_bank  <= bank_now;
      bin_add   <= add_now;
      bin_write <= write_now;
      out_data  <= fr_data;
    end
  end

  // Tag outputs, which hold until the next completion
  always_ff @(posedge clk_pair or negedge rst_n) begin
    if (!rst_n) begin
      tag_band  <= 1'b0;
      tag_log2  <= 4'd0;
      tag_slope <= 24'd0;
      tag_dt    <= 20'd0;
      tag_seq   <= 16'd0;
    end else if (pair_complete) begin
      tag_band  <= pair_band;
      tag_log2  <= pair_log2;
      tag_slope <= pair_slope;
      tag_dt    <= interval_next;
      tag_seq   <= pair_seq;
    end
  end

  // One data register serves the bin, leakage and read-back fields
  assign bin_power = out_data[23:0];
  assign bin_dir   = out_data[24];
  assign leak_data = out_data[23:0];
  assign rb_space  = out_data[27:24];
  assign rb_addr   = out_data[11:0];

  // Leakage load. The address register advances after each written word,
  // unless a header sets it.
  assign leak_accept = fr_leak_data & (leak_loaded != 2'b00);
  assign orphan_leak = fr_leak_data & (leak_loaded == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leak_loaded <= 2'b00;
      leak_valid  <= 1'b0;
      leak_dir    <= 1'b0;
    end else begin
      leak_valid <= leak_accept;
      if (fr_leak_header) begin
        leak_loaded[fr_dir] <= 1'b1;
        leak_dir            <= fr_dir;
      end
    end
  end

  trk_clock_gate u_gate_leak (
    .clk         (clk),
    .enable      (fr_leak_header | leak_valid | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (clk_leak)
  );

  always_ff @(posedge clk_leak or negedge rst_n) begin
    if (!rst_n) begin
      leak_addr <= 9'd0;
    end else if (fr_leak_header) begin
      leak_addr <= fr_data[8:0];
    end else begin
      leak_addr <= leak_addr + 9'd1;
    end
  end

  // Read-back request. rb_request is its register input, from which the
  // report unit keeps a copy of rb_valid at its own end of the die.
  assign rb_request = fr_readback;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
    end else begin
      rb_valid <= fr_readback;
    end
  end

  // Registers and counters
  trk_ingest_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .write_valid       (fr_write),
    .write_addr        (fr_data[27:24]),
    .write_data        (fr_data[23:0]),
    .sweep_end         (fr_completes),
    .activate          (pair_complete),
    .read_valid        (fr_readback),
    .read_addr         (fr_data[11:0]),
    .sweep_error_inc   (fr_errors),
    .stray_bin_inc     (fr_stray),
    .extra_sweep_inc   (extra_sweep),
    .packet_error_inc  (fr_unknown | orphan_leak),
    .det_drop_valid    (det_drop_valid),
    .det_drop_count    (det_drop_count),
    .report_drop_count (report_drop_count),
    .report_lost_count (report_lost_count),
    .rb_drop_count     (rb_drop_count),
    .read_data         (rb_reg_data),
    .sweeps            (sweeps),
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
    .cfg_search_en     (cfg_search_en)
  );

  // Standby clock gates. A gated unit sees its input one edge after it is
  // presented, and the gate passes an edge one cycle after its enable rises,
  // so each request is raised from the input register on, one cycle before
  // the unit's first input, and held until the unit reports idle.
  assign avg_work = in_leak_data | fr_leak_data | leak_valid | bin_valid | avg_busy;
  assign readback_work = in_readback | fr_readback | rb_valid | rb_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_avg_en <= 1'b1;
      gate_det_en <= 1'b1;
      gate_trk_en <= 1'b1;
    end else begin
      gate_avg_en <= ~standby | avg_work;
      gate_det_en <= ~standby | avg_busy | det_busy | readback_work;
      gate_trk_en <= ~standby | avg_busy | trk_busy | readback_work;
    end
  end

endmodule
