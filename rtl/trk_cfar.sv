// CFAR leading-edge detector

module trk_cfar #(
  parameter int CFAR_REF = 16,
  parameter bit DIR      = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_start,
  input  logic        scan_valid,
  input  logic [8:0]  scan_index,
  input  logic [23:0] scan_power,
  input  logic [11:0] cfg_scale,
  output logic        det_valid,
  output logic [31:0] det_word,
  output logic        det_done,
  output logic [7:0]  det_over,
  output logic        busy
);

  localparam int GUARD  = 2;
  localparam int HALF   = CFAR_REF + GUARD;
  localparam int CELLS  = 2 * HALF + 1;
  localparam int SUM_W  = 24 + $clog2(CFAR_REF);
  localparam int THR_W  = SUM_W + 1;
  localparam int PROD_W = THR_W + 12;
  localparam int TAG_W  = 27;

  // While a leading edge exists, a + b <= 3 * (2^24 - 1): the two thresholds
  // differ by at most two cells and b is at most one cell. The interpolation
  // operands are therefore cut to 26 bits without loss.
  localparam int DIV_W  = 26;

  // Input registers
  logic              start_q;
  logic              in_valid;
  logic              in_last;
  logic [8:0]        in_index;
  logic [23:0]       in_power;
  logic [11:0]       scale_q;

  // Window and running sums
  logic [23:0]       window [CELLS];
  logic [23:0]       lead_enter;
  logic [23:0]       lead_leave;
  logic [23:0]       lag_enter;
  logic [SUM_W-1:0]  lead_sum;
  logic [SUM_W-1:0]  lag_sum;
  logic [SUM_W-1:0]  lead_next;
  logic [SUM_W-1:0]  lag_next;
  logic [SUM_W-1:0]  lead_thr;
  logic [SUM_W-1:0]  lag_thr;
  logic              s1_valid;
  logic              s1_last;
  logic [8:0]        s1_index;

  // Threshold pipeline
  logic [THR_W-1:0]  s2_sum;
  logic              s2_valid;
  logic              s2_last;
  logic [8:0]        s2_index;
  logic [THR_W+2:0]  s3_part0;
  logic [THR_W+2:0]  s3_part1;
  logic [THR_W+2:0]  s3_part2;
  logic [THR_W+2:0]  s3_part3;
  logic              s3_valid;
  logic              s3_last;
  logic [8:0]        s3_index;
  logic [PROD_W-1:0] product;
  logic [THR_W-1:0]  s4_thr;
  logic              s4_valid;
  logic              s4_last;
  logic [8:0]        s4_index;

  // Comparison and edge search
  logic [23:0]       cut;
  logic              s5_above;
  logic [DIV_W-1:0]  s5_margin;
  logic [15:0]       s5_amp;
  logic              s5_valid;
  logic              s5_last;
  logic [8:0]        s5_index;
  logic              prev_above;
  logic [DIV_W-1:0]  prev_margin;
  logic              edge_found;
  logic              s6_edge;
  logic              s6_last;
  logic [DIV_W-1:0]  s6_num;
  logic [DIV_W-1:0]  s6_den;
  logic [8:0]        s6_base;
  logic [15:0]       s6_amp;

  // Divider output
  logic [5:0]        frac;
  logic [TAG_W-1:0]  div_tag;
  logic              div_edge;
  logic              div_last;
  logic [8:0]        div_base;
  logic [15:0]       div_amp;

  // Detection count
  logic [6:0]        det_count;
  logic              done_pending;

  // Register inputs
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q  <= 1'b0;
      in_valid <= 1'b0;
      in_last  <= 1'b0;
      in_index <= '0;
      in_power <= '0;
      scale_q  <= '0;
    end else begin
      start_q  <= scan_start;
      in_valid <= scan_valid;
      in_last  <= scan_valid & (scan_index == 9'd511);
      in_index <= scan_index;
      in_power <= scan_power;
      scale_q  <= cfg_scale;
    end
  end

  // Shift the window every cycle. The scan delivers its bins without gaps,
  // and the cell under test is taken further down the window once its
  // threshold is ready, so the window is also the delay line for that cell.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CELLS; k++) begin
        window[k] <= '0;
      end
    end else if (start_q) begin
      for (int k = 0; k < CELLS; k++) begin
        window[k] <= '0;
      end
    end else begin
      window[0] <= in_power;
      for (int k = 1; k < CELLS; k++) begin
        window[k] <= window[k-1];
      end
    end
  end

  // Update both sums by the entering and leaving cells
  always_comb begin
    lead_next = lead_sum + SUM_W'(lead_enter) - SUM_W'(lead_leave);
    lag_next  = lag_sum + SUM_W'(lag_enter) - SUM_W'(window[CELLS-1]);
  end

  // Keep the recursion registers apart from the window taps and from the
  // copies that feed the threshold, so the one-cycle loop drives nothing
  // else. Synthesis would merge equal registers, so the input, window and
  // recursion registers all carry keep.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_enter <= '0;
      lead_leave <= '0;
      lag_enter  <= '0;
      lead_sum   <= '0;
      lag_sum    <= '0;
      lead_thr   <= '0;
      lag_thr    <= '0;
    end else begin
      lead_enter <= scan_power;
      if (start_q) begin
        lead_leave <= '0;
        lag_enter  <= '0;
        lead_sum   <= '0;
        lag_sum    <= '0;
        lead_thr   <= '0;
        lag_thr    <= '0;
      end else begin
        lead_leave <= window[CFAR_REF-2];
        lag_enter  <= window[HALF+GUARD-1];
        lead_sum   <= lead_next;
        lag_sum    <= lag_next;
        lead_thr   <= lead_next;
        lag_thr    <= lag_next;
      end
    end
  end

  // Carry position and flags along the threshold pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last  <= 1'b0;
      s1_index <= '0;
      s2_valid <= 1'b0;
      s2_last  <= 1'b0;
      s2_index <= '0;
      s3_valid <= 1'b0;
      s3_last  <= 1'b0;
      s3_index <= '0;
      s4_valid <= 1'b0;
      s4_last  <= 1'b0;
      s4_index <= '0;
    end else begin
      s1_valid <= in_valid;
      s1_last  <= in_last;
      s1_index <= in_index;
      s2_valid <= s1_valid;
      s2_last  <= s1_last;
      s2_index <= s1_index;
      s3_valid <= s2_valid;
      s3_last  <= s2_last;
      s3_index <= s2_index;
      s4_valid <= s3_valid;
      s4_last  <= s3_last;
      s4_index <= s3_index;
    end
  end

  // Form the threshold in three steps: window sum, four partial products of
  // three scale bits each, total
  always_comb begin
    product = PROD_W'(s3_part0)
            + (PROD_W'(s3_part1) << 3)
            + (PROD_W'(s3_part2) << 6)
            + (PROD_W'(s3_part3) << 9);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_sum   <= '0;
      s3_part0 <= '0;
      s3_part1 <= '0;
      s3_part2 <= '0;
      s3_part3 <= '0;
      s4_thr   <= '0;
    end else begin
      s2_sum   <= THR_W'(lead_thr) + THR_W'(lag_thr);
      s3_part0 <= s2_sum * scale_q[2:0];
      s3_part1 <= s2_sum * scale_q[5:3];
      s3_part2 <= s2_sum * scale_q[8:6];
      s3_part3 <= s2_sum * scale_q[11:9];
      s4_thr   <= THR_W'(product >> 12);
    end
  end

  // Compare the cell under test with its threshold
  assign cut = window[HALF+3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_above    <= 1'b0;
      s5_margin   <= '0;
      s5_amp      <= '0;
      s5_valid    <= 1'b0;
      s5_last     <= 1'b0;
      s5_index    <= '0;
      prev_above  <= 1'b0;
      prev_margin <= '0;
    end else begin
      s5_above    <= THR_W'(cut) > s4_thr;
      s5_margin   <= s4_thr[DIV_W-1:0] - DIV_W'(cut);
      s5_amp      <= cut[23:8];
      s5_valid    <= s4_valid;
      s5_last     <= s4_last;
      s5_index    <= s4_index;
      prev_above  <= s5_above;
      prev_margin <= s5_margin;
    end
  end

  // Find leading edges. The margin T - x of the cell before the edge is a,
  // and its difference to the edge cell's margin is a + b.
  assign edge_found = s5_valid & s5_above & ~prev_above & (s5_index > 9'(2 * HALF));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_edge <= 1'b0;
      s6_last <= 1'b0;
      s6_num  <= '0;
      s6_den  <= '0;
      s6_base <= '0;
      s6_amp  <= '0;
    end else begin
      s6_edge <= edge_found;
      s6_last <= s5_last;
      s6_num  <= prev_margin;
      s6_den  <= prev_margin - s5_margin;
      s6_base <= s5_index - 9'(HALF + 1);
      s6_amp  <= s5_amp;
    end
  end

  // Interpolate between the two cells
  trk_cfar_div #(
    .WIDTH (DIV_W),
    .STEPS (6),
    .TAG_W (TAG_W)
  ) u_div (
    .clk      (clk),
    .rst_n    (rst_n),
    .num      (s6_num),
    .den      (s6_den),
    .tag      ({s6_edge, s6_last, s6_base, s6_amp}),
    .quot     (frac),
    .quot_tag (div_tag)
  );

  assign div_edge = div_tag[26];
  assign div_last = div_tag[25];
  assign div_base = div_tag[24:16];
  assign div_amp  = div_tag[15:0];

  // Pass the first 64 edges and count the rest. At most 256 - HALF edges fit
  // in a scan, so the overflow count never exceeds 182 and needs no limit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid    <= 1'b0;
      det_word     <= '0;
      det_count    <= '0;
      det_over     <= '0;
      done_pending <= 1'b0;
      det_done     <= 1'b0;
      busy         <= 1'b0;
    end else begin
      det_valid    <= div_edge & ~det_count[6];
      det_word     <= {div_amp, DIR, div_base, frac};
      done_pending <= div_last;
      det_done     <= done_pending;
      busy         <= scan_start | (busy & ~det_done);
      if (start_q) begin
        det_count <= '0;
        det_over  <= '0;
      end else if (div_edge & det_count[6]) begin
        det_over  <= det_over + 8'd1;
      end else if (div_edge) begin
        det_count <= det_count + 7'd1;
      end
    end
  end

endmodule
