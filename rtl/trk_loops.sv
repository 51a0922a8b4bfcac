// Slope and gain loops

module trk_loops (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        pair_done,
  input  logic        trk_done,
  input  logic        lead_valid,
  input  logic [2:0]  lead_id,
  input  logic        lead_hit,
  input  logic [14:0] lead_pos,
  input  logic [15:0] lead_amp,
  input  logic        any_live,
  input  logic [14:0] cfg_slope_target,
  input  logic [15:0] cfg_slope_ki,
  input  logic [15:0] cfg_slope_kp,
  input  logic [23:0] cfg_slope_min,
  input  logic [23:0] cfg_slope_max,
  input  logic [15:0] cfg_gain_target,
  input  logic [7:0]  cfg_gain_k,
  input  logic [7:0]  cfg_gain_min,
  input  logic [7:0]  cfg_gain_max,
  input  logic [3:0]  cfg_search_hold,
  input  logic        cfg_search_en,
  output logic [23:0] slope_word,
  output logic        slope_update,
  output logic [7:0]  gain_word,
  output logic        gain_update,
  output logic        search_restart,
  output logic        loop_done
);

  // The words change UPDATE_LATENCY edges after the completion edge. pair_done
  // is sampled three edges after it, and the countdown ends at the update edge.
  localparam int UPDATE_LATENCY = 760;
  localparam int DONE_SAMPLED   = 3;
  localparam logic [9:0] COUNT_START = 10'(UPDATE_LATENCY - DONE_SAMPLED);

  // Countdown values of the fixed schedule before the update edge
  localparam logic [9:0] COUNT_CLEAR  = 10'd20;
  localparam logic [9:0] COUNT_ITER   = 10'd19;
  localparam logic [9:0] COUNT_LAST   = 10'd4;
  localparam logic [9:0] COUNT_LIMIT  = 10'd3;
  localparam logic [9:0] COUNT_UPDATE = 10'd1;

  localparam logic [23:0] SLOPE_FLOOR = 24'h010000;
  localparam logic [23:0] SLOPE_RESET = 24'h100000;
  localparam logic [7:0]  GAIN_RESET  = 8'h80;

  logic [9:0] count;

  // Gated clocks of the capture, the accumulation steps and the last three
  // stages
  logic       clk_capture;
  logic       clk_step;
  logic       clk_finish;

  // Loop state kept between pairs
  logic               prev_valid;
  logic [2:0]         prev_id;
  logic signed [15:0] error_prev;
  logic [3:0]         search_count;

  // Errors captured at trk_done and the change of the error
  logic               step;
  logic               searching;
  logic               same_lead;
  logic [2:0]         step_id;
  logic signed [15:0] error_slope;
  logic signed [16:0] error_diff;
  logic signed [16:0] error_gain;

  // Shift-add accumulators
  logic signed [17:0] acc_slope;
  logic [7:0]         acc_slope_low;
  logic signed [16:0] acc_gain;

  // Limit stage
  logic signed [15:0] delta_limited;
  logic signed [10:0] gain_sum;
  logic [23:0]        search_next;
  logic [23:0]        slope_low;
  logic [23:0]        slope_high;
  logic [7:0]         gain_high;

  // Sum stage
  logic [24:0]        slope_sum;
  logic [7:0]         gain_next;
  logic [23:0]        search_word;

  // Count down from pair_done to the update edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (pair_done) begin
      count <= COUNT_START;
    end else if (count != '0) begin
      count <= count - 10'd1;
    end
  end

  // The local clock gates of this unit also open while rst_n is low, so that
  // the reset registers behind them see clock edges in reset. A simulation
  // that starts with rst_n already low has no reset edge to clear them.

  // Capture the tracker outputs at trk_done. The schedule needs trk_done at
  // least 21 edges before the update edge. If it comes later, the pair uses
  // what these registers hold from the previous pair.
  trk_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (trk_done | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (clk_capture)
  );

  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      step        <= 1'b0;
      searching   <= 1'b0;
      same_lead   <= 1'b0;
      step_id     <= '0;
      error_slope <= '0;
      error_gain  <= '0;
    end else begin
      step        <= lead_valid && lead_hit;
      searching   <= !any_live;
      same_lead   <= prev_valid && (prev_id == lead_id);
      step_id     <= lead_id;
      error_slope <= $signed({1'b0, cfg_slope_target}) - $signed({1'b0, lead_pos});
      error_gain  <= $signed({1'b0, cfg_gain_target}) - $signed({1'b0, lead_amp});
    end
  end

  // Clock the accumulation from the clearing edge to the last step. The
  // countdown reaches every value in turn, so each step follows an edge of
  // this clock.
  logic step_window;

  assign step_window = (count <= COUNT_CLEAR) && (count >= COUNT_LAST);

  trk_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (step_window | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (clk_step)
  );

  // Form the change of the error one edge ahead of each step. error_prev
  // holds still until the update edge.
  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      error_diff <= '0;
    end else begin
      error_diff <= same_lead ? 17'(error_slope) - 17'(error_prev) : 17'sd0;
    end
  end

  // Select the bit of each gain for this step
  logic [3:0] bit_index;
  logic       bit_ki;
  logic       bit_kp;
  logic       bit_k;

  assign bit_index = 4'(COUNT_ITER - count);
  assign bit_ki    = cfg_slope_ki[bit_index];
  assign bit_kp    = cfg_slope_kp[bit_index];
  assign bit_k     = !bit_index[3] && cfg_gain_k[bit_index[2:0]];

  // Accumulate and shift right by one bit. After sixteen steps the slope
  // accumulator with its low byte holds (KI*e + KP*(e-ep)) >> 8, and the gain
  // accumulator holds (k*eg) >> 16, both rounded towards minus infinity.
  logic signed [18:0] total_slope;
  logic signed [17:0] total_gain;

  assign total_slope = 19'(acc_slope) + (bit_ki ? 19'(error_slope) : 19'sd0) + (bit_kp ? 19'(error_diff) : 19'sd0);
  assign total_gain  = 18'(acc_gain) + (bit_k ? 18'(error_gain) : 18'sd0);

  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      acc_slope     <= '0;
      acc_slope_low <= '0;
      acc_gain      <= '0;
    end else if (count == COUNT_CLEAR) begin
      acc_slope     <= '0;
      acc_slope_low <= '0;
      acc_gain      <= '0;
    end else begin
      acc_slope     <= 18'(total_slope >>> 1);
      acc_slope_low <= {total_slope[0], acc_slope_low[7:1]};
      acc_gain      <= 17'(total_gain >>> 1);
    end
  end

  // Clock the two stages below and the update registers at the three edges
  // up to and including the update edge. The update reads the sum stage and
  // the limits from the edge before it, and the sum stage reads the limit
  // stage from the edge before that, so both hold what they would hold if
  // they loaded in every cycle.
  logic finish_window;

  assign finish_window = (count <= COUNT_LIMIT) && (count >= COUNT_UPDATE);

  trk_clock_gate u_gate_finish (
    .clk         (clk),
    .enable      (finish_window | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (clk_finish)
  );

  // Limit the slope step and form the limits
  logic signed [25:0] delta;
  logic signed [25:0] limit;
  logic [23:0]        slope_min_eff;

  assign delta         = {acc_slope, acc_slope_low};
  assign limit         = 26'(slope_word[23:9]);
  assign slope_min_eff = (cfg_slope_min < SLOPE_FLOOR) ? SLOPE_FLOOR : cfg_slope_min;

  always_ff @(posedge clk_finish or negedge rst_n) begin
    if (!rst_n) begin
      delta_limited <= '0;
      gain_sum      <= '0;
      search_next   <= '0;
      slope_low     <= '0;
      slope_high    <= '0;
      gain_high     <= '0;
    end else begin
      if (delta > limit) begin
        delta_limited <= 16'(limit);
      end else if (delta < -limit) begin
        delta_limited <= 16'(-limit);
      end else begin
        delta_limited <= 16'(delta);
      end
      gain_sum    <= 11'(gain_word) + 11'(acc_gain);
      search_next <= slope_word - (slope_word >> 2);
      slope_low   <= slope_min_eff;
      slope_high  <= (cfg_slope_max > slope_min_eff) ? cfg_slope_max : slope_min_eff;
      gain_high   <= (cfg_gain_max > cfg_gain_min) ? cfg_gain_max : cfg_gain_min;
    end
  end

  // Add the step, clamp the gain and choose the search word. The sum is
  // never negative because the step is at most slope_word / 512.
  always_ff @(posedge clk_finish or negedge rst_n) begin
    if (!rst_n) begin
      slope_sum   <= '0;
      gain_next   <= '0;
      search_word <= '0;
    end else begin
      slope_sum <= 25'(slope_word) + 25'(delta_limited);
      if (gain_sum < $signed(11'(cfg_gain_min))) begin
        gain_next <= cfg_gain_min;
      end else if (gain_sum > $signed(11'(gain_high))) begin
        gain_next <= gain_high;
      end else begin
        gain_next <= gain_sum[7:0];
      end
      search_word <= (search_next >= slope_low) ? search_next : slope_high;
    end
  end

  // Clamp the slope and decide the search step
  logic        update_now;
  logic [23:0] slope_clamped;
  logic [3:0]  search_hold;
  logic [4:0]  search_count_next;
  logic        search_reached;
  logic        search_step;

  assign update_now        = (count == COUNT_UPDATE);
  assign search_hold       = (cfg_search_hold == 4'd0) ? 4'd1 : cfg_search_hold;
  assign search_count_next = 5'(search_count) + 5'd1;
  assign search_reached    = search_count_next >= 5'(search_hold);
  assign search_step       = searching && cfg_search_en && search_reached && !step;

  always_comb begin
    if (slope_sum < 25'(slope_low)) begin
      slope_clamped = slope_low;
    end else if (slope_sum > 25'(slope_high)) begin
      slope_clamped = slope_high;
    end else begin
      slope_clamped = slope_sum[23:0];
    end
  end

  // Update the words and the loop state
  always_ff @(posedge clk_finish or negedge rst_n) begin
    if (!rst_n) begin
      slope_word <= SLOPE_RESET;
      gain_word  <= GAIN_RESET;
      error_prev <= '0;
      prev_id    <= '0;
      prev_valid <= 1'b0;
    end else if (update_now) begin
      if (step) begin
        slope_word <= slope_clamped;
        gain_word  <= gain_next;
        error_prev <= error_slope;
        prev_id    <= step_id;
        prev_valid <= 1'b1;
      end else if (search_step) begin
        slope_word <= search_word;
        prev_valid <= 1'b0;
      end
    end
  end

  // Count pairs without a live track
  always_ff @(posedge clk_finish or negedge rst_n) begin
    if (!rst_n) begin
      search_count <= '0;
    end else if (update_now) begin
      if (!searching || search_step) begin
        search_count <= '0;
      end else if (cfg_search_en) begin
        search_count <= search_count_next[3:0];
      end
    end
  end

  // Pulse the update strobes after the update edge
  logic update_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pulse   <= 1'b0;
      search_restart <= 1'b0;
    end else begin
      update_pulse   <= update_now;
      search_restart <= update_now && search_step;
    end
  end

  assign slope_update = update_pulse;
  assign gain_update  = update_pulse;
  assign loop_done    = update_pulse;

endmodule
