// Configuration registers and counters

module trk_ingest_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        write_valid,
  input  logic [3:0]  write_addr,
  input  logic [23:0] write_data,
  input  logic        sweep_end,
  input  logic        activate,
  input  logic        read_valid,
  input  logic [11:0] read_addr,
  input  logic [1:0]  sweep_error_inc,
  input  logic        stray_bin_inc,
  input  logic        extra_sweep_inc,
  input  logic        packet_error_inc,
  input  logic        det_drop_valid,
  input  logic [8:0]  det_drop_count,
  input  logic [15:0] report_drop_count,
  input  logic [15:0] report_lost_count,
  input  logic [15:0] rb_drop_count,
  output logic [31:0] read_data,
  output logic [3:0]  sweeps,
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
  output logic        cfg_search_en
);

  localparam logic [3:0] ADDR_SWEEPS       = 4'd0;
  localparam logic [3:0] ADDR_CFAR_SCALE   = 4'd1;
  localparam logic [3:0] ADDR_GATE         = 4'd2;
  localparam logic [3:0] ADDR_FILTER       = 4'd3;
  localparam logic [3:0] ADDR_MN           = 4'd4;
  localparam logic [3:0] ADDR_SLOPE_TARGET = 4'd5;
  localparam logic [3:0] ADDR_SLOPE_KI     = 4'd6;
  localparam logic [3:0] ADDR_SLOPE_KP     = 4'd7;
  localparam logic [3:0] ADDR_SLOPE_MIN    = 4'd8;
  localparam logic [3:0] ADDR_SLOPE_MAX    = 4'd9;
  localparam logic [3:0] ADDR_GAIN_TARGET  = 4'd10;
  localparam logic [3:0] ADDR_GAIN_CTRL    = 4'd11;
  localparam logic [3:0] ADDR_SEARCH       = 4'd12;

  // shadow copies, as written
  logic [11:0] cfar_scale;
  logic [15:0] gate;
  logic [15:0] filter;
  logic [11:0] mn;
  logic [14:0] slope_target;
  logic [15:0] slope_ki;
  logic [15:0] slope_kp;
  logic [23:0] slope_min;
  logic [23:0] slope_max;
  logic [15:0] gain_target;
  logic [23:0] gain_ctrl;
  logic [4:0]  search;

  // counters
  logic [15:0] sweep_errors;
  logic [15:0] stray_bins;
  logic [15:0] extra_sweeps;
  logic [15:0] packet_errors;
  logic [15:0] det_drops;
  logic        bad_address;
  logic        count_event;
  logic [31:0] read_value;

  // gated clocks
  logic        clk_shadow;
  logic        clk_active;
  logic        clk_count;
  logic        clk_read;

  function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [8:0] step);
    logic [16:0] total;
    total = {1'b0, count} + {8'd0, step};
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

  assign bad_address = write_valid & (write_addr > ADDR_SEARCH);

  // The local clock gates of this unit also open while rst_n is low, so that
  // the reset registers behind them see clock edges in reset. A simulation
  // that starts with rst_n already low has no reset edge to clear them.

  // Write the shadow copies
  trk_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (write_valid | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (clk_shadow)
  );

  always_ff @(posedge clk_shadow or negedge rst_n) begin
    if (!rst_n) begin
      sweeps       <= 4'd0;
      cfar_scale   <= 12'h200;
      gate         <= 16'h0400;
      filter       <= 16'h4080;
      mn           <= 12'h243;
      slope_target <= 15'h4000;
      slope_ki     <= 16'h0100;
      slope_kp     <= 16'h0000;
      slope_min    <= 24'h040000;
      slope_max    <= 24'h400000;
      gain_target  <= 16'h1000;
      gain_ctrl    <= 24'hFF0010;
      search       <= 5'h14;
    end else begin
      case (write_addr)
        ADDR_SWEEPS:       sweeps       <= write_data[3:0];
        ADDR_CFAR_SCALE:   cfar_scale   <= write_data[11:0];
        ADDR_GATE:         gate         <= write_data[15:0];
        ADDR_FILTER:       filter       <= write_data[15:0];
        ADDR_MN:           mn           <= write_data[11:0];
        ADDR_SLOPE_TARGET: slope_target <= write_data[14:0];
        ADDR_SLOPE_KI:     slope_ki     <= write_data[15:0];
        ADDR_SLOPE_KP:     slope_kp     <= write_data[15:0];
        ADDR_SLOPE_MIN:    slope_min    <= write_data[23:0];
        ADDR_SLOPE_MAX:    slope_max    <= write_data[23:0];
        ADDR_GAIN_TARGET:  gain_target  <= write_data[15:0];
        ADDR_GAIN_CTRL:    gain_ctrl    <= write_data[23:0];
        ADDR_SEARCH:       search       <= write_data[4:0];
        default:           ;
      endcase
    end
  end

  // Load the active copies at a pair's completion. A pair completes only at
  // the end of a sweep, so the gate opens at every sweep's end, which keeps
  // the completion logic out of the gate's enable.
  trk_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (sweep_end | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (clk_active)
  );

  always_ff @(posedge clk_active or negedge rst_n) begin
    if (!rst_n) begin
      cfg_cfar_scale   <= 12'h200;
      cfg_gate         <= 16'h0400;
      cfg_alpha        <= 8'h80;
      cfg_beta         <= 8'h40;
      cfg_m            <= 4'd3;
      cfg_n            <= 4'd4;
      cfg_coast        <= 4'd2;
      cfg_slope_target <= 15'h4000;
      cfg_slope_ki     <= 16'h0100;
      cfg_slope_kp     <= 16'h0000;
      cfg_slope_min    <= 24'h040000;
      cfg_slope_max    <= 24'h400000;
      cfg_gain_target  <= 16'h1000;
      cfg_gain_k       <= 8'h10;
      cfg_gain_min     <= 8'h00;
      cfg_gain_max     <= 8'hFF;
      cfg_search_hold  <= 4'd4;
      cfg_search_en    <= 1'b1;
    end else if (activate) begin
      cfg_cfar_scale   <= cfar_scale;
      cfg_gate         <= gate;
      cfg_alpha        <= filter[7:0];
      cfg_beta         <= filter[15:8];
      cfg_m            <= mn[3:0];
      cfg_n            <= mn[7:4];
      cfg_coast        <= mn[11:8];
      cfg_slope_target <= slope_target;
      cfg_slope_ki     <= slope_ki;
      cfg_slope_kp     <= slope_kp;
      cfg_slope_min    <= slope_min;
      cfg_slope_max    <= slope_max;
      cfg_gain_target  <= gain_target;
      cfg_gain_k       <= gain_ctrl[7:0];
      cfg_gain_min     <= gain_ctrl[15:8];
      cfg_gain_max     <= gain_ctrl[23:16];
      cfg_search_hold  <= search[3:0];
      cfg_search_en    <= search[4];
    end
  end

  // Count events, saturating. The counters share one gate, which opens
  // for an increment of any of them.
  assign count_event = (sweep_error_inc != 2'd0) | stray_bin_inc | extra_sweep_inc
                     | packet_error_inc | bad_address | det_drop_valid;

  trk_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_event | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      sweep_errors  <= 16'd0;
      stray_bins    <= 16'd0;
      extra_sweeps  <= 16'd0;
      packet_errors <= 16'd0;
      det_drops     <= 16'd0;
    end else begin
      sweep_errors  <= saturate_add(sweep_errors, {7'd0, sweep_error_inc});
      stray_bins    <= saturate_add(stray_bins, {8'd0, stray_bin_inc});
      extra_sweeps  <= saturate_add(extra_sweeps, {8'd0, extra_sweep_inc});
      packet_errors <= saturate_add(packet_errors, {8'd0, packet_error_inc | bad_address});
      if (det_drop_valid) begin
        det_drops <= saturate_add(det_drops, det_drop_count);
      end
    end
  end

  // Select the register to read back
  always_comb begin
    read_value = 32'd0;
    if (read_addr[11:5] == 7'd0) begin
      case (read_addr[4:0])
        5'd0:    read_value = {28'd0, sweeps};
        5'd1:    read_value = {20'd0, cfar_scale};
        5'd2:    read_value = {16'd0, gate};
        5'd3:    read_value = {16'd0, filter};
        5'd4:    read_value = {20'd0, mn};
        5'd5:    read_value = {17'd0, slope_target};
        5'd6:    read_value = {16'd0, slope_ki};
        5'd7:    read_value = {16'd0, slope_kp};
        5'd8:    read_value = {8'd0, slope_min};
        5'd9:    read_value = {8'd0, slope_max};
        5'd10:   read_value = {16'd0, gain_target};
        5'd11:   read_value = {8'd0, gain_ctrl};
        5'd12:   read_value = {27'd0, search};
        5'd16:   read_value = {16'd0, sweep_errors};
        5'd17:   read_value = {16'd0, stray_bins};
        5'd18:   read_value = {16'd0, extra_sweeps};
        5'd19:   read_value = {16'd0, packet_errors};
        5'd20:   read_value = {16'd0, det_drops};
        5'd21:   read_value = {16'd0, report_drop_count};
        5'd22:   read_value = {16'd0, report_lost_count};
        5'd23:   read_value = {16'd0, rb_drop_count};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Take the value at the request
  trk_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_valid | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= read_value;
    end
  end

endmodule
