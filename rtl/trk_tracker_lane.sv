// Tracker association lane

module trk_tracker_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               live,
  input  logic               clear,
  input  logic [15:0]        gate,

  // prediction write
  input  logic               predict_en,
  input  logic signed [25:0] predict_up,
  input  logic signed [25:0] predict_down,

  // detection direction one stage early, and range at the offset stage
  input  logic               early_dir,
  input  logic [23:0]        range_value,

  // detection at the compare stage
  input  logic               compare_valid,
  input  logic [14:0]        compare_pos,
  input  logic [15:0]        compare_amp,
  output logic               in_gate,

  // stored predictions and best detections
  output logic signed [25:0] pred_up,
  output logic signed [25:0] pred_down,
  output logic [1:0]         best_valid,
  output logic [1:0]         best_sign,
  output logic [1:0][15:0]   best_mag,
  output logic [1:0][14:0]   best_pos,
  output logic [1:0][15:0]   best_amp
);

  logic               range_dir;
  logic signed [25:0] range_wide;
  logic signed [25:0] offset;
  logic               offset_far;
  logic               dir_q;
  logic               far_q;
  logic               sign_q;
  logic [15:0]        low_q;
  logic [15:0]        best_now;
  logic [16:0]        gate_sum;
  logic [16:0]        best_sum;
  logic [15:0]        magnitude;
  logic               near;
  logic               closer;
  logic               take;

  // Store predictions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_up   <= '0;
      pred_down <= '0;
    end else if (predict_en) begin
      pred_up   <= predict_up;
      pred_down <= predict_down;
    end
  end

  // Keep a copy of the direction in each lane to limit its fanout. A free
  // lane never takes a detection, so its copy is cleared, which also keeps
  // synthesis from merging the copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_dir <= 1'b0;
    end else begin
      range_dir <= early_dir & live;
    end
  end

  // Form the offset from the prediction of the detection's direction.
  // Offsets beyond 65,535 in magnitude are outside every gate.
  assign range_wide = {2'b00, range_value};
  assign offset     = range_wide - (range_dir ? pred_down : pred_up);
  assign offset_far = offset[25] ? ~&offset[24:16] : |offset[24:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_q  <= 1'b0;
      far_q  <= 1'b0;
      sign_q <= 1'b0;
      low_q  <= '0;
    end else begin
      dir_q  <= range_dir;
      far_q  <= offset_far;
      sign_q <= offset[25];
      low_q  <= offset[15:0];
    end
  end

  // Compare with the gate and the best so far. A near negative offset is
  // its low 16 bits less 65,536, so both tests on it become sums with a
  // carry, and only the stored magnitude needs the negation.
  assign best_now  = best_mag[dir_q];
  assign gate_sum  = {1'b0, low_q} + {1'b0, gate};
  assign best_sum  = {1'b0, low_q} + {1'b0, best_now};
  assign near      = sign_q ? (gate_sum > 17'h0FFFF) : (low_q <= gate);
  assign closer    = sign_q ? (best_sum > 17'h10000) : (low_q < best_now);
  assign magnitude = sign_q ? -low_q : low_q;
  assign in_gate   = compare_valid & live & ~far_q & near;
  assign take      = in_gate & (~best_valid[dir_q] | closer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= '0;
      best_sign  <= '0;
      best_mag   <= '0;
      best_pos   <= '0;
      best_amp   <= '0;
    end else if (clear) begin
      best_valid <= '0;
    end else if (take) begin
      best_valid[dir_q] <= 1'b1;
      best_sign[dir_q]  <= sign_q;
      best_mag[dir_q]   <= magnitude;
      best_pos[dir_q]   <= compare_pos;
      best_amp[dir_q]   <= compare_amp;
    end
  end

endmodule
