// Averager sum and scan output, one direction

module trk_avg_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        macro_rst_n,
  input  logic        acc_valid,
  input  logic        acc_bank,
  input  logic        acc_add,
  input  logic        acc_leak_on,
  input  logic [23:0] acc_power,
  input  logic [23:0] leak_read,
  input  logic [31:0] bank_a_read,
  input  logic [31:0] bank_b_read,
  input  logic        scan_load,
  input  logic        scan_bank,
  input  logic [3:0]  scan_log2,
  output logic        wr_en_a,
  output logic        wr_en_b,
  output logic [31:0] wr_data,
  output logic [23:0] scan_power
);

  logic [23:0] leak;
  logic        above;
  logic [31:0] stored;
  logic [31:0] base;
  logic [31:0] with_bin;
  logic [31:0] sum;
  logic [31:0] scanned;

  // Add max(0, power - leakage) to the stored sum, or to 0 in the first
  // sweep. The power and the leakage enter one three-input sum, and the
  // compare runs beside it, so the stage holds a single carry chain.
  assign leak     = acc_leak_on ? leak_read : 24'd0;
  assign above    = acc_power >= leak;
  assign stored   = acc_bank ? bank_b_read : bank_a_read;
  assign base     = acc_add ? stored : 32'd0;
  assign with_bin = base + {8'd0, acc_power} - {8'd0, leak};
  assign sum      = above ? with_bin : base;

  // Write back on port 0. The enables clear from the macros' own copy of the
  // reset, and the data takes none.
  always_ff @(posedge clk or negedge macro_rst_n) begin
    if (!macro_rst_n) begin
      wr_en_a <= 1'b0;
      wr_en_b <= 1'b0;
    end else begin
      wr_en_a <= acc_valid & ~acc_bank;
      wr_en_b <= acc_valid & acc_bank;
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= sum;
  end

  // Scale the finished sum to the average
  assign scanned = scan_bank ? bank_b_read : bank_a_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_power <= 24'd0;
    end else if (scan_load) begin
      scan_power <= 24'(scanned >> scan_log2);
    end
  end

endmodule
