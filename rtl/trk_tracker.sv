// Track association, filters and acquisition

module trk_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_start,
  input  logic        scan_band,
  input  logic [23:0] scan_slope,
  input  logic [19:0] scan_dt,
  input  logic [15:0] scan_seq,
  input  logic        det_valid,
  input  logic [31:0] det_word,
  input  logic        scan_done,
  input  logic [15:0] cfg_gate,
  input  logic [7:0]  cfg_alpha,
  input  logic [7:0]  cfg_beta,
  input  logic [3:0]  cfg_m,
  input  logic [3:0]  cfg_n,
  input  logic [3:0]  cfg_coast,
  output logic        trk_done,
  output logic        lead_valid,
  output logic [2:0]  lead_id,
  output logic        lead_hit,
  output logic [14:0] lead_pos,
  output logic [15:0] lead_amp,
  output logic        any_live,
  output logic [63:0] track_word [8],
  input  logic        rb_req,
  input  logic [7:0]  rb_addr,
  output logic        rb_ack,
  output logic [31:0] rb_data,
  output logic        busy
);

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] ACQUIRING = 2'd1;
  localparam logic [1:0] VALID     = 2'd2;
  localparam logic [1:0] COASTING  = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    DRAIN,
    UPDATE,
    LEAD,
    SELECT,
    START,
    ADD,
    HISTORY,
    DONE
  } phase_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_PREDICT,
    OP_DETECT,
    OP_GAIN,
    OP_RATE,
    OP_RANGE
  } op_t;

  function automatic logic [3:0] count_ones(logic [7:0] value);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, value[i]};
    end
    return total;
  endfunction

  function automatic logic [23:0] limit_range(logic signed [25:0] value);
    if (value[25]) begin
      return '0;
    end else if (value[24]) begin
      return 24'hFFFFFF;
    end
    return value[23:0];
  endfunction

  function automatic logic [15:0] limit_rate(logic signed [23:0] value);
    if (value[23:15] == '0 || value[23:15] == '1) begin
      return value[15:0];
    end else if (value[23]) begin
      return 16'h8000;
    end
    return 16'h7FFF;
  endfunction

  // Control
  phase_t     phase;
  phase_t     phase_next;
  logic [2:0] pointer;
  logic [2:0] pointer_next;
  logic [7:0] select_table;
  logic [7:0] select_lane;
  logic [2:0] step;
  logic [2:0] step_next;
  logic       predict_loading;
  logic [2:0] predict_count;
  logic       predict_active;
  logic [2:0] predict_index;
  logic       issue_gain;
  logic       issue_rate;
  logic       issue_range;

  // Tags and settings of the pair
  logic        band_q;
  logic [19:0] dt_q;
  logic [4:0]  seq_q;
  logic [15:0] gate_q;
  logic [7:0]  alpha_q;
  logic [7:0]  beta_q;
  logic [3:0]  m_limit_q;
  logic [3:0]  n_limit_q;
  logic [7:0]  hit_mask_q;
  logic [3:0]  coast_q;
  logic [3:0]  m_limit;
  logic [3:0]  n_limit;

  // Track table
  logic [1:0]         track_state   [8];
  logic [23:0]        track_range   [8];
  logic signed [15:0] track_rate    [8];
  logic signed [15:0] track_doppler [8];
  logic [15:0]        track_amp     [8];
  logic [7:0]         track_history [8];
  logic [3:0]         track_count   [8];
  logic [7:0]         live;
  logic [7:0]         free;

  // Table write port, with enables for the fields that a miss keeps
  logic               write_en;
  logic               write_rate_en;
  logic               write_doppler_en;
  logic               write_amp_en;
  logic               track_freed;
  logic [7:0]         write_select;
  logic [1:0]         write_state;
  logic [23:0]        write_range;
  logic signed [15:0] write_rate;
  logic signed [15:0] write_doppler;
  logic [15:0]        write_amp;
  logic [7:0]         write_history;
  logic [3:0]         write_count;

  // Table read port, at the pointer
  logic               read_live;
  logic [1:0]         read_state;
  logic [23:0]        read_range;
  logic signed [15:0] read_rate;
  logic signed [15:0] read_doppler;
  logic [15:0]        read_amp;
  logic [7:0]         read_history;
  logic [3:0]         read_count;
  logic [23:0]        read_pred_up;
  logic [23:0]        read_pred_down;
  logic [1:0]         read_best_valid;
  logic [1:0]         read_best_sign;
  logic [1:0][15:0]   read_best_mag;
  logic [1:0][14:0]   read_best_pos;
  logic [1:0][15:0]   read_best_amp;

  // Lanes
  logic [7:0]         lane_predict_en;
  logic [7:0]         lane_in_gate;
  logic signed [25:0] lane_pred_up    [8];
  logic signed [25:0] lane_pred_down  [8];
  logic [1:0]         lane_best_valid [8];
  logic [1:0]         lane_best_sign  [8];
  logic [1:0][15:0]   lane_best_mag   [8];
  logic [1:0][14:0]   lane_best_pos   [8];
  logic [1:0][15:0]   lane_best_amp   [8];

  // Pair constants
  logic [16:0]        recip;
  logic [16:0]        rdt;
  logic               rdt_ready;
  logic [17:0]        range_scale_q;
  logic [23:0]        gain_rdt_q;

  // Multiplier and its tags
  op_t                mul_op;
  logic signed [16:0] mul_x;
  logic [23:0]        mul_y;
  logic signed [40:0] product;
  op_t                op_s;
  op_t                op_p;
  logic [2:0]         index_s;
  logic [2:0]         index_p;
  logic               dir_s;
  logic               dir_p;
  logic [14:0]        pos_s;
  logic [14:0]        pos_p;
  logic [15:0]        amp_s;
  logic [15:0]        amp_p;
  logic               drain_ready;

  // Predictions
  logic signed [15:0] predict_rate_q;
  logic signed [25:0] predict_sum;
  logic               predict_valid_q;
  logic [2:0]         predict_index_q;
  logic [23:0]        predict_p_q;
  logic signed [15:0] predict_d_q;
  logic signed [25:0] predict_up;
  logic signed [25:0] predict_down;

  // Detections at the compare stage
  logic [23:0]        range_value;
  logic               compare_valid;
  logic               compare_dir;
  logic [14:0]        compare_pos;
  logic [15:0]        compare_amp;
  logic [23:0]        compare_range;

  // Unassociated candidate
  logic               cand_valid;
  logic               cand_dir;
  logic [23:0]        cand_range;
  logic [15:0]        cand_amp;
  logic               cand_better;

  // Filter update of the track at the pointer
  logic [23:0]        up_offset;
  logic [23:0]        down_offset;
  logic [23:0]        up_sum;
  logic [23:0]        down_sum;
  logic [23:0]        centre_sum;
  logic [23:0]        up_range_q;
  logic [23:0]        down_range_q;
  logic [23:0]        centre_q;
  logic               hit_up_q;
  logic               hit_down_q;
  logic               hit_both;
  logic               hit;
  logic signed [25:0] doppler_wide;
  logic signed [25:0] z_first;
  logic signed [25:0] z_second;
  logic signed [25:0] z_sum;
  logic [16:0]        z_value;
  logic [16:0]        z_q;
  logic signed [24:0] doppler_diff;
  logic signed [15:0] doppler_value;
  logic signed [15:0] doppler_new_q;
  logic signed [16:0] error_q;
  logic signed [17:0] rate_sum;
  logic signed [15:0] rate_new_q;
  logic signed [25:0] range_sum;
  logic [23:0]        range_new;
  logic [23:0]        range_final;
  logic [15:0]        amp_up;
  logic [15:0]        amp_down;
  logic [15:0]        amp_max_q;

  // State step of the track at the pointer
  logic [7:0]         history_next;
  logic [3:0]         hits_next;
  logic [3:0]         count_step;
  logic [1:0]         state_next;
  logic [3:0]         count_next;
  logic [1:0]         state_next_q;
  logic [3:0]         count_next_q;
  logic [7:0]         history_next_q;

  // Lead and acquisition
  logic               lead_found;
  logic [2:0]         lead_index;
  logic [23:0]        lead_range;
  logic [3:0]         hits;
  logic               not_lead;
  logic               far_found;
  logic [7:0]         far_select;
  logic [23:0]        far_range;
  logic               weak_found;
  logic [7:0]         weak_select;
  logic [3:0]         weak_hits;
  logic [23:0]        weak_range;
  logic               free_found;
  logic [7:0]         free_select;
  logic               add_en_q;
  logic [7:0]         add_select_q;
  logic [15:0]        lead_pos_sum;
  logic [14:0]        lead_pos_value;

  // History memory
  logic               hist_wr_en;
  logic [7:0]         hist_wr_addr;
  logic [31:0]        hist_wr_data;
  logic [31:0]        hist_rd_data;
  logic               macro_rst_n;
  logic               hist_wr_en_q;
  logic [7:0]         hist_wr_addr_q;
  logic [31:0]        hist_wr_data_q;
  logic               hist_rd_en_q;
  logic [7:0]         hist_rd_addr_q;
  logic               read_issued;
  logic               read_pending;
  logic [7:0]         read_addr_q;
  logic               read_return;

  // Latch the tags and settings of the pair
  assign m_limit = (cfg_m == 4'd0) ? 4'd1 : (cfg_m > 4'd8) ? 4'd8 : cfg_m;
  assign n_limit = (cfg_n == 4'd0) ? 4'd1 : (cfg_n > 4'd8) ? 4'd8 : cfg_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_q     <= 1'b0;
      dt_q       <= '0;
      seq_q      <= '0;
      gate_q     <= '0;
      alpha_q    <= '0;
      beta_q     <= '0;
      m_limit_q  <= '0;
      n_limit_q  <= '0;
      hit_mask_q <= '0;
      coast_q    <= '0;
    end else if (scan_start) begin
      band_q    <= scan_band;
      dt_q      <= scan_dt;
      seq_q     <= scan_seq[4:0];
      gate_q    <= cfg_gate;
      alpha_q   <= cfg_alpha;
      beta_q    <= cfg_beta;
      m_limit_q <= m_limit;
      n_limit_q <= n_limit;
      coast_q   <= cfg_coast;
      for (int i = 0; i < 8; i++) begin
        hit_mask_q[i] <= 4'(i) < n_limit;
      end
    end
  end

  // Read the table and the lanes at the pointer, through registered one-hot
  // selects that keep the fanout of the pointer low
  always_comb begin
    read_state      = '0;
    read_range      = '0;
    read_rate       = '0;
    read_doppler    = '0;
    read_amp        = '0;
    read_history    = '0;
    read_count      = '0;
    read_pred_up    = '0;
    read_pred_down  = '0;
    read_best_valid = '0;
    read_best_sign  = '0;
    read_best_mag   = '0;
    read_best_pos   = '0;
    read_best_amp   = '0;
    for (int i = 0; i < 8; i++) begin
      read_state      |= track_state[i] & {2{select_table[i]}};
      read_range      |= track_range[i] & {24{select_table[i]}};
      read_rate       |= track_rate[i] & {16{select_table[i]}};
      read_doppler    |= track_doppler[i] & {16{select_table[i]}};
      read_amp        |= track_amp[i] & {16{select_table[i]}};
      read_history    |= track_history[i] & {8{select_table[i]}};
      read_count      |= track_count[i] & {4{select_table[i]}};
      read_pred_up    |= lane_pred_up[i][23:0] & {24{select_lane[i]}};
      read_pred_down  |= lane_pred_down[i][23:0] & {24{select_lane[i]}};
      read_best_valid |= lane_best_valid[i] & {2{select_lane[i]}};
      read_best_sign  |= lane_best_sign[i] & {2{select_lane[i]}};
      for (int d = 0; d < 2; d++) begin
        read_best_mag[d] |= lane_best_mag[i][d] & {16{select_lane[i]}};
        read_best_pos[d] |= lane_best_pos[i][d] & {15{select_lane[i]}};
        read_best_amp[d] |= lane_best_amp[i][d] & {16{select_lane[i]}};
      end
    end
  end

  assign read_live = read_state != FREE;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      live[i] = track_state[i] != FREE;
      free[i] = track_state[i] == FREE;
    end
  end

  // Write the table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        track_state[i]   <= FREE;
        track_range[i]   <= '0;
        track_rate[i]    <= '0;
        track_doppler[i] <= '0;
        track_amp[i]     <= '0;
        track_history[i] <= '0;
        track_count[i]   <= '0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (write_en && write_select[i]) begin
          track_state[i]   <= write_state;
          track_range[i]   <= write_range;
          track_history[i] <= write_history;
          track_count[i]   <= write_count;
          if (write_rate_en) begin
            track_rate[i] <= write_rate;
          end
          if (write_doppler_en) begin
            track_doppler[i] <= write_doppler;
          end
          if (write_amp_en) begin
            track_amp[i] <= write_amp;
          end
        end
      end
    end
  end

  // Present the track words
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      track_word[i] = {1'b0, track_state[i], track_history[i][0], track_count[i], track_history[i],
                       track_range[i], track_rate[i], track_amp[i][15:8]};
    end
  end

  // Compute the reciprocals of the pair
  trk_tracker_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (scan_start),
    .slope     (scan_slope),
    .dt        (dt_q),
    .recip     (recip),
    .rdt       (rdt),
    .rdt_ready (rdt_ready)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_scale_q <= '0;
    end else begin
      range_scale_q <= band_q ? {recip, 1'b0} : {1'b0, recip} + {recip, 1'b0};
    end
  end

  // Choose the multiplier operands. Every select is a register, and a
  // detection is the default, so det_valid only marks the result. The
  // predictions hold the multiplier up to the ninth cycle after scan_start,
  // before the earliest detection can arrive.
  always_comb begin
    if (predict_active) begin
      mul_x = {predict_rate_q[15], predict_rate_q};
      mul_y = {4'd0, dt_q};
    end else if (issue_gain) begin
      mul_x = {9'd0, beta_q};
      mul_y = {7'd0, rdt};
    end else if (issue_rate) begin
      mul_x = error_q;
      mul_y = gain_rdt_q;
    end else if (issue_range) begin
      mul_x = error_q;
      mul_y = {16'd0, alpha_q};
    end else begin
      mul_x = {2'd0, det_word[14:0]};
      mul_y = {6'd0, range_scale_q};
    end
  end

  always_comb begin
    if (predict_active) begin
      mul_op = OP_PREDICT;
    end else if (issue_gain) begin
      mul_op = OP_GAIN;
    end else if (issue_rate) begin
      mul_op = OP_RATE;
    end else if (issue_range) begin
      mul_op = OP_RANGE;
    end else if (phase == SCAN && det_valid) begin
      mul_op = OP_DETECT;
    end else begin
      mul_op = OP_NONE;
    end
  end

  trk_tracker_mul u_mul (
    .clk     (clk),
    .rst_n   (rst_n),
    .x       (mul_x),
    .y       (mul_y),
    .product (product)
  );

  // Carry the tags alongside the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_s    <= OP_NONE;
      op_p    <= OP_NONE;
      index_s <= '0;
      index_p <= '0;
      dir_s   <= 1'b0;
      dir_p   <= 1'b0;
      pos_s   <= '0;
      pos_p   <= '0;
      amp_s   <= '0;
      amp_p   <= '0;
    end else begin
      op_s    <= mul_op;
      op_p    <= op_s;
      index_s <= predict_index;
      index_p <= index_s;
      dir_s   <= det_word[15];
      dir_p   <= dir_s;
      pos_s   <= det_word[14:0];
      pos_p   <= pos_s;
      amp_s   <= det_word[31:16];
      amp_p   <= amp_s;
    end
  end

  // Predict every track, then store its up and down positions. The pointer
  // follows the prediction at the product stage during the scan.
  assign predict_sum  = {2'b00, read_range} + {product[35], product[35:11]};
  assign predict_up   = {2'b00, predict_p_q} - {{10{predict_d_q[15]}}, predict_d_q};
  assign predict_down = {2'b00, predict_p_q} + {{10{predict_d_q[15]}}, predict_d_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_loading <= 1'b0;
      predict_count   <= '0;
      predict_active  <= 1'b0;
      predict_index   <= '0;
      predict_rate_q  <= '0;
      predict_valid_q <= 1'b0;
      predict_index_q <= '0;
      predict_p_q     <= '0;
      predict_d_q     <= '0;
    end else begin
      if (scan_start) begin
        predict_loading <= 1'b1;
        predict_count   <= '0;
        predict_active  <= 1'b0;
      end else begin
        predict_active <= predict_loading;
        if (predict_loading) begin
          predict_rate_q <= track_rate[predict_count];
          predict_index  <= predict_count;
          predict_count  <= predict_count + 3'd1;
          if (predict_count == 3'd7) begin
            predict_loading <= 1'b0;
          end
        end
      end
      predict_valid_q <= op_p == OP_PREDICT;
      predict_index_q <= index_p;
      predict_p_q     <= limit_range(predict_sum);
      predict_d_q     <= read_doppler;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_predict_en[i] = predict_valid_q && predict_index_q == 3'(i);
    end
  end

  // Convert each detection to range
  assign range_value = product[32] ? 24'hFFFFFF : product[31:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_dir   <= 1'b0;
      compare_pos   <= '0;
      compare_amp   <= '0;
      compare_range <= '0;
    end else begin
      compare_valid <= op_p == OP_DETECT;
      compare_dir   <= dir_p;
      compare_pos   <= pos_p;
      compare_amp   <= amp_p;
      compare_range <= range_value;
    end
  end

  // Gate against every track
  for (genvar i = 0; i < 8; i++) begin : g_lane
    trk_tracker_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .live          (live[i]),
      .clear         (scan_start),
      .gate          (gate_q),
      .predict_en    (lane_predict_en[i]),
      .predict_up    (predict_up),
      .predict_down  (predict_down),
      .early_dir     (dir_s),
      .range_value   (range_value),
      .compare_valid (compare_valid),
      .compare_pos   (compare_pos),
      .compare_amp   (compare_amp),
      .in_gate       (lane_in_gate[i]),
      .pred_up       (lane_pred_up[i]),
      .pred_down     (lane_pred_down[i]),
      .best_valid    (lane_best_valid[i]),
      .best_sign     (lane_best_sign[i]),
      .best_mag      (lane_best_mag[i]),
      .best_pos      (lane_best_pos[i]),
      .best_amp      (lane_best_amp[i])
    );
  end

  // Keep the nearest unassociated detection, up before down on equal range
  assign cand_better = ~cand_valid | (compare_range < cand_range)
                       | (compare_range == cand_range & ~compare_dir & cand_dir);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_dir   <= 1'b0;
      cand_range <= '0;
      cand_amp   <= '0;
    end else if (scan_start) begin
      cand_valid <= 1'b0;
    end else if (compare_valid && lane_in_gate == 8'd0 && cand_better) begin
      cand_valid <= 1'b1;
      cand_dir   <= compare_dir;
      cand_range <= compare_range;
      cand_amp   <= compare_amp;
    end
  end

  // Rebuild the best ranges and the prediction. All three lie in the range
  // limits, so 24 bits of each sum are exact.
  assign up_offset   = read_best_sign[0] ? -{8'd0, read_best_mag[0]} : {8'd0, read_best_mag[0]};
  assign down_offset = read_best_sign[1] ? -{8'd0, read_best_mag[1]} : {8'd0, read_best_mag[1]};
  assign up_sum      = read_pred_up + up_offset;
  assign down_sum    = read_pred_down + down_offset;
  assign centre_sum  = read_pred_up + {{8{read_doppler[15]}}, read_doppler};

  // Measure range and Doppler. Both best detections lie within the gate of
  // their predictions, so the error never exceeds the gate and its low 17
  // bits are exact.
  assign hit_both      = hit_up_q & hit_down_q;
  assign hit           = hit_up_q | hit_down_q;
  assign doppler_wide  = {{10{read_doppler[15]}}, read_doppler};
  assign z_first       = hit_up_q ? {2'b00, up_range_q} : {2'b00, down_range_q};
  assign z_second      = hit_both ? {2'b00, down_range_q} : (hit_up_q ? doppler_wide : -doppler_wide);
  assign z_sum         = z_first + z_second;
  assign z_value       = hit_both ? z_sum[17:1] : (z_sum[25] ? 17'd0 : (z_sum[24] ? 17'h1FFFF : z_sum[16:0]));
  assign doppler_diff  = {1'b0, down_range_q} - {1'b0, up_range_q};
  assign doppler_value = limit_rate(24'(doppler_diff >>> 1));
  assign amp_up        = hit_up_q ? read_best_amp[0] : 16'd0;
  assign amp_down      = hit_down_q ? read_best_amp[1] : 16'd0;

  // Step the state
  assign history_next = {read_history[6:0], hit};
  assign hits_next    = count_ones(history_next & hit_mask_q);
  assign count_step   = (read_count == 4'd15) ? 4'd15 : read_count + 4'd1;

  always_comb begin
    state_next = FREE;
    count_next = '0;
    case (read_state)
      ACQUIRING: begin
        if (hits_next >= m_limit_q) begin
          state_next = VALID;
        end else if (count_step < n_limit_q) begin
          state_next = ACQUIRING;
          count_next = count_step;
        end
      end
      VALID: begin
        if (hit) begin
          state_next = VALID;
        end else if (coast_q != 4'd0) begin
          state_next = COASTING;
          count_next = 4'd1;
        end
      end
      COASTING: begin
        if (hit) begin
          state_next = VALID;
        end else if (count_step <= coast_q) begin
          state_next = COASTING;
          count_next = count_step;
        end
      end
      default: begin
        state_next = FREE;
      end
    endcase
  end

  // Follow the track at the pointer without an enable. Each group of these
  // registers settles one step after the group before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_range_q     <= '0;
      down_range_q   <= '0;
      centre_q       <= '0;
      hit_up_q       <= 1'b0;
      hit_down_q     <= 1'b0;
      z_q            <= '0;
      doppler_new_q  <= '0;
      error_q        <= '0;
      amp_max_q      <= '0;
      state_next_q   <= FREE;
      count_next_q   <= '0;
      history_next_q <= '0;
      rate_new_q     <= '0;
      gain_rdt_q     <= '0;
    end else begin
      up_range_q     <= up_sum;
      down_range_q   <= down_sum;
      centre_q       <= centre_sum;
      hit_up_q       <= read_best_valid[0];
      hit_down_q     <= read_best_valid[1];
      z_q            <= z_value;
      doppler_new_q  <= doppler_value;
      error_q        <= z_q - centre_q[16:0];
      amp_max_q      <= (amp_up > amp_down) ? amp_up : amp_down;
      state_next_q   <= state_next;
      count_next_q   <= count_next;
      history_next_q <= history_next;
      if (op_p == OP_RATE) begin
        rate_new_q <= limit_rate(24'(rate_sum));
      end
      if (op_p == OP_GAIN) begin
        gain_rdt_q <= product[23:0];
      end
    end
  end

  // Apply the gains
  assign rate_sum    = {{2{read_rate[15]}}, read_rate} + {product[40], product[40:24]};
  assign range_sum   = {2'b00, centre_q} + {{9{product[24]}}, product[24:8]};
  assign range_new   = limit_range(range_sum);
  assign range_final = hit ? range_new : centre_q;

  // Choose the slot for a new track
  assign hits        = count_ones(read_history & hit_mask_q);
  assign not_lead    = ~(lead_found && pointer == lead_index);
  assign free_found  = free != 8'd0;
  assign free_select = free & (~free + 8'd1);

  // Drive the table write port. A freed track is cleared whole.
  assign track_freed = state_next_q == FREE;

  always_comb begin
    write_en         = 1'b0;
    write_rate_en    = 1'b1;
    write_doppler_en = 1'b1;
    write_amp_en     = 1'b1;
    write_select     = select_table;
    write_state      = FREE;
    write_range      = '0;
    write_rate       = '0;
    write_doppler    = '0;
    write_amp        = '0;
    write_history    = '0;
    write_count      = '0;
    if (phase == UPDATE && op_p == OP_RANGE) begin
      write_en         = 1'b1;
      write_rate_en    = hit | track_freed;
      write_doppler_en = hit_both | track_freed;
      write_amp_en     = hit | track_freed;
      if (!track_freed) begin
        write_state   = state_next_q;
        write_range   = range_final;
        write_rate    = rate_new_q;
        write_doppler = doppler_new_q;
        write_amp     = amp_max_q;
        write_history = history_next_q;
        write_count   = count_next_q;
      end
    end else if (phase == ADD && add_en_q) begin
      write_en      = 1'b1;
      write_select  = add_select_q;
      write_state   = ACQUIRING;
      write_range   = cand_range;
      write_amp     = cand_amp;
      write_history = 8'd1;
      write_count   = 4'd1;
    end
  end

  // Sequence the pair
  always_comb begin
    phase_next   = phase;
    pointer_next = pointer;
    step_next    = step;
    if (scan_start) begin
      phase_next   = SCAN;
      pointer_next = '0;
      step_next    = '0;
    end else begin
      case (phase)
        SCAN: begin
          pointer_next = index_s;
          if (scan_done) begin
            phase_next = DRAIN;
          end
        end
        DRAIN: begin
          if (drain_ready) begin
            phase_next   = UPDATE;
            pointer_next = '0;
            step_next    = '0;
          end
        end
        UPDATE: begin
          if (step == 3'd0 && !read_live) begin
            pointer_next = pointer + 3'd1;
            if (pointer == 3'd7) begin
              phase_next = LEAD;
            end
          end else if (step < 3'd5) begin
            step_next = step + 3'd1;
          end else if (op_p == OP_RANGE) begin
            step_next    = '0;
            pointer_next = pointer + 3'd1;
            if (pointer == 3'd7) begin
              phase_next = LEAD;
            end
          end
        end
        LEAD: begin
          pointer_next = pointer + 3'd1;
          if (pointer == 3'd7) begin
            phase_next = SELECT;
          end
        end
        SELECT: begin
          pointer_next = pointer + 3'd1;
          if (pointer == 3'd7) begin
            phase_next = START;
          end
        end
        START: begin
          phase_next = ADD;
        end
        ADD: begin
          phase_next = HISTORY;
        end
        HISTORY: begin
          if (hist_wr_en) begin
            pointer_next = pointer + 3'd1;
            if (pointer == 3'd7) begin
              phase_next   = DONE;
              pointer_next = lead_index;
            end
          end
        end
        DONE: begin
          phase_next = IDLE;
        end
        default: begin
          phase_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      pointer      <= '0;
      step         <= '0;
      select_table <= '0;
      select_lane  <= '0;
    end else begin
      phase        <= phase_next;
      pointer      <= pointer_next;
      step         <= step_next;
      select_table <= 8'd1 << pointer_next;
      select_lane  <= (phase_next == UPDATE || phase_next == DONE) ? 8'd1 << pointer_next : 8'd0;
    end
  end

  // Find the lead, then the slot for a new track
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_gain   <= 1'b0;
      issue_rate   <= 1'b0;
      issue_range  <= 1'b0;
      lead_found   <= 1'b0;
      lead_index   <= '0;
      lead_range   <= '0;
      far_found    <= 1'b0;
      far_select   <= '0;
      far_range    <= '0;
      weak_found   <= 1'b0;
      weak_select  <= '0;
      weak_hits    <= '0;
      weak_range   <= '0;
      add_en_q     <= 1'b0;
      add_select_q <= '0;
    end else if (scan_start) begin
      issue_gain  <= 1'b0;
      issue_rate  <= 1'b0;
      issue_range <= 1'b0;
      lead_found  <= 1'b0;
      far_found   <= 1'b0;
      weak_found  <= 1'b0;
      add_en_q    <= 1'b0;
    end else begin
      issue_gain  <= phase == DRAIN && drain_ready;
      issue_rate  <= phase == UPDATE && step == 3'd2;
      issue_range <= issue_rate;
      if (phase == LEAD && read_state == VALID && (!lead_found || read_range < lead_range)) begin
        lead_found <= 1'b1;
        lead_index <= pointer;
        lead_range <= read_range;
      end
      if (phase == SELECT && lead_found && read_live && not_lead && read_range > lead_range
          && (!far_found || read_range > far_range)) begin
        far_found  <= 1'b1;
        far_select <= select_table;
        far_range  <= read_range;
      end
      if (phase == SELECT && read_live && not_lead && !read_history[0]
          && (!weak_found || hits < weak_hits || (hits == weak_hits && read_range > weak_range))) begin
        weak_found  <= 1'b1;
        weak_select <= select_table;
        weak_hits   <= hits;
        weak_range  <= read_range;
      end
      if (phase == START) begin
        add_en_q     <= cand_valid && (!lead_found || cand_range < lead_range)
                        && (free_found || far_found || weak_found);
        add_select_q <= free_found ? free_select : (far_found ? far_select : weak_select);
      end
    end
  end

  assign drain_ready = rdt_ready & (op_s != OP_DETECT) & (op_p != OP_DETECT) & ~compare_valid;

  // Report the pair to the loops
  assign lead_pos_sum   = {1'b0, read_best_pos[0]} + {1'b0, read_best_pos[1]};
  assign lead_pos_value = (read_best_valid == 2'b11) ? 15'(lead_pos_sum >> 1)
                          : read_best_valid[0] ? read_best_pos[0]
                          : read_best_valid[1] ? read_best_pos[1] : 15'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_done   <= 1'b0;
      lead_valid <= 1'b0;
      lead_id    <= '0;
      lead_hit   <= 1'b0;
      lead_pos   <= '0;
      lead_amp   <= '0;
      any_live   <= 1'b0;
    end else begin
      trk_done <= phase == DONE;
      if (phase == DONE) begin
        lead_valid <= lead_found;
        lead_id    <= lead_found ? lead_index : 3'd0;
        lead_hit   <= lead_found & read_history[0];
        lead_pos   <= lead_found ? lead_pos_value : 15'd0;
        lead_amp   <= lead_found ? read_amp : 16'd0;
        any_live   <= live != 8'd0;
      end
    end
  end

  // Write the history. A write waits a cycle for a read-back of its own
  // entry, so that a read and a write never meet at one address in the macro.
  assign hist_wr_addr = {pointer, seq_q};
  assign hist_wr_en   = (phase == HISTORY) & ~(read_pending & (read_addr_q == hist_wr_addr));
  assign hist_wr_data = {read_state, read_history[0], 5'd0, read_range};

  // Follow the core reset at the falling edge. The macro's port registers
  // take no reset of their own, because a reset that clears them near a
  // rising edge can write a part-cleared word. Their enables clear from this
  // copy instead, half a cycle away from the edge, and the address and data
  // keep the last word.
  trk_reset_fall u_macro_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_fall_n (macro_rst_n)
  );

  // Register both ports in front of the macro. The write and the read that
  // it was checked against reach the macro together, a cycle later.
  always_ff @(posedge clk or negedge macro_rst_n) begin
    if (!macro_rst_n) begin
      hist_wr_en_q <= 1'b0;
      hist_rd_en_q <= 1'b0;
    end else begin
      hist_wr_en_q <= hist_wr_en;
      hist_rd_en_q <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    hist_wr_addr_q <= hist_wr_addr;
    hist_wr_data_q <= hist_wr_data;
    hist_rd_addr_q <= read_addr_q;
  end

  trk_sram_256x32 u_hist (
    .clk     (clk),
    .wr_en   (hist_wr_en_q),
    .wr_addr (hist_wr_addr_q),
    .wr_data (hist_wr_data_q),
    .rd_en   (hist_rd_en_q),
    .rd_addr (hist_rd_addr_q),
    .rd_data (hist_rd_data)
  );

  // Read back one cycle after the request, so that a write in the request
  // cycle is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_addr_q  <= '0;
      read_issued  <= 1'b0;
      read_return  <= 1'b0;
      rb_ack       <= 1'b0;
      rb_data      <= '0;
    end else begin
      read_pending <= rb_req;
      if (rb_req) begin
        read_addr_q <= rb_addr;
      end
      read_issued <= read_pending;
      read_return <= read_issued;
      rb_ack      <= read_return;
      rb_data     <= hist_rd_data;
    end
  end

  assign busy = (phase != IDLE) | hist_wr_en_q | read_pending | read_issued | read_return | rb_ack;

endmodule
