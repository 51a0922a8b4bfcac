// Acquisition and tracking engine

module trk #(
  parameter int CFAR_REF = 8
) (
  // west: clocks, reset, rate select, spectrum stream, scan
  input  logic        clk_hi,
  input  logic        clk_lo,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rate_lo,
  output logic        rate_ack,
  input  logic        fft_valid,
  input  logic [31:0] fft_data,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // north: loop outputs
  output logic [23:0] slope_word,
  output logic        slope_update,
  output logic [7:0]  gain_word,
  output logic        gain_update,

  // east: report interface
  input  logic        clk_host,
  input  logic        rst_host_n,
  output logic        host_valid,
  input  logic        host_ready,
  output logic [63:0] host_data
);

  // clocks and resets
  logic clk_core;
  logic clk_avg;
  logic clk_det;
  logic clk_trk;
  logic clk_hsd;
  logic core_rst_n;
  logic fifo_wr_rst_n;
  logic fifo_rd_rst_n;
  logic fifo_wr_open;
  logic gate_avg_en;
  logic gate_det_en;
  logic gate_trk_en;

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

  // averager to detectors and tracker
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

  // detectors to list
  logic        det_up_valid;
  logic [31:0] det_up_word;
  logic        det_up_done;
  logic [7:0]  det_up_over;
  logic        det_dn_valid;
  logic [31:0] det_dn_word;
  logic        det_dn_done;
  logic [7:0]  det_dn_over;
  logic        cfar_up_busy;
  logic        cfar_dn_busy;

  // list to tracker and report
  logic        trk_det_valid;
  logic [31:0] trk_det_word;
  logic        trk_scan_done;
  logic [6:0]  list_up_count;
  logic [6:0]  list_dn_count;
  logic [8:0]  list_over;
  logic        list_busy;

  // tracker to loops and report
  logic        trk_done;
  logic        lead_valid;
  logic [2:0]  lead_id;
  logic        lead_hit;
  logic [14:0] lead_pos;
  logic [15:0] lead_amp;
  logic        any_live;
  logic [63:0] track_word [8];
  logic        trk_busy;

  // loops to report and ingest
  logic        loop_done;
  logic        search_restart;

  // configuration, active copies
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

  // read-back
  logic        rb_valid;
  logic        rb_request;
  logic [3:0]  rb_space;
  logic [11:0] rb_addr;
  logic [31:0] rb_reg_data;
  logic        rb_det_req;
  logic [7:0]  rb_det_addr;
  logic        rb_det_ack;
  logic [31:0] rb_det_data;
  logic        rb_hist_req;
  logic [7:0]  rb_hist_addr;
  logic        rb_hist_ack;
  logic [31:0] rb_hist_data;
  logic        rb_pending;

  // report FIFO write side and status
  logic        fifo_wr_en;
  logic [63:0] fifo_wr_data;
  logic        fifo_wr_last;
  logic [4:0]  fifo_wr_space;
  logic        fifo_wr_ready;
  logic [15:0] report_drop_count;
  logic [15:0] report_lost_count;
  logic [15:0] rb_drop_count;

  trk_clocks u_clocks (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .clk_scan      (clk_scan),
    .clk_host      (clk_host),
    .rate_lo       (rate_lo),
    .scan_mode     (scan_mode),
    .rst_core_n    (rst_core_n),
    .rst_host_n    (rst_host_n),
    .gate_avg_en   (gate_avg_en),
    .gate_det_en   (gate_det_en),
    .gate_trk_en   (gate_trk_en),
    .clk_core      (clk_core),
    .clk_avg       (clk_avg),
    .clk_det       (clk_det),
    .clk_trk       (clk_trk),
    .clk_hsd       (clk_hsd),
    .core_rst_n    (core_rst_n),
    .fifo_wr_rst_n (fifo_wr_rst_n),
    .fifo_rd_rst_n (fifo_rd_rst_n),
    .fifo_wr_open  (fifo_wr_open),
    .rate_ack      (rate_ack)
  );

  trk_ingest u_ingest (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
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
    .det_busy          (cfar_up_busy | cfar_dn_busy | list_busy),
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
    .det_drop_valid    (trk_scan_done),
    .det_drop_count    (list_over),
    .report_drop_count (report_drop_count),
    .report_lost_count (report_lost_count),
    .rb_drop_count     (rb_drop_count),
    .rb_valid          (rb_valid),
    .rb_request        (rb_request),
    .rb_space          (rb_space),
    .rb_addr           (rb_addr),
    .rb_reg_data       (rb_reg_data)
  );

  trk_avg u_avg (
    .clk           (clk_avg),
    .rst_n         (core_rst_n),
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

  trk_cfar #(
    .CFAR_REF (CFAR_REF),
    .DIR      (1'b0)
  ) u_cfar_up (
    .clk        (clk_det),
    .rst_n      (core_rst_n),
    .scan_start (scan_start),
    .scan_valid (scan_valid),
    .scan_index (scan_index),
    .scan_power (scan_up_power),
    .cfg_scale  (cfg_cfar_scale),
    .det_valid  (det_up_valid),
    .det_word   (det_up_word),
    .det_done   (det_up_done),
    .det_over   (det_up_over),
    .busy       (cfar_up_busy)
  );

  trk_cfar #(
    .CFAR_REF (CFAR_REF),
    .DIR      (1'b1)
  ) u_cfar_dn (
    .clk        (clk_det),
    .rst_n      (core_rst_n),
    .scan_start (scan_start),
    .scan_valid (scan_valid),
    .scan_index (scan_index),
    .scan_power (scan_dn_power),
    .cfg_scale  (cfg_cfar_scale),
    .det_valid  (det_dn_valid),
    .det_word   (det_dn_word),
    .det_done   (det_dn_done),
    .det_over   (det_dn_over),
    .busy       (cfar_dn_busy)
  );

  trk_detlist u_detlist (
    .clk           (clk_det),
    .rst_n         (core_rst_n),
    .scan_start    (scan_start),
    .scan_seq      (scan_seq),
    .det_up_valid  (det_up_valid),
    .det_up_word   (det_up_word),
    .det_up_done   (det_up_done),
    .det_up_over   (det_up_over),
    .det_dn_valid  (det_dn_valid),
    .det_dn_word   (det_dn_word),
    .det_dn_done   (det_dn_done),
    .det_dn_over   (det_dn_over),
    .trk_det_valid (trk_det_valid),
    .trk_det_word  (trk_det_word),
    .trk_scan_done (trk_scan_done),
    .up_count      (list_up_count),
    .dn_count      (list_dn_count),
    .over_count    (list_over),
    .rb_req        (rb_det_req),
    .rb_addr       (rb_det_addr),
    .rb_ack        (rb_det_ack),
    .rb_data       (rb_det_data),
    .busy          (list_busy)
  );

  trk_tracker u_tracker (
    .clk           (clk_trk),
    .rst_n         (core_rst_n),
    .scan_start    (scan_start),
    .scan_band     (scan_band),
    .scan_slope    (scan_slope),
    .scan_dt       (scan_dt),
    .scan_seq      (scan_seq),
    .det_valid     (trk_det_valid),
    .det_word      (trk_det_word),
    .scan_done     (trk_scan_done),
    .cfg_gate      (cfg_gate),
    .cfg_alpha     (cfg_alpha),
    .cfg_beta      (cfg_beta),
    .cfg_m         (cfg_m),
    .cfg_n         (cfg_n),
    .cfg_coast     (cfg_coast),
    .trk_done      (trk_done),
    .lead_valid    (lead_valid),
    .lead_id       (lead_id),
    .lead_hit      (lead_hit),
    .lead_pos      (lead_pos),
    .lead_amp      (lead_amp),
    .any_live      (any_live),
    .track_word    (track_word),
    .rb_req        (rb_hist_req),
    .rb_addr       (rb_hist_addr),
    .rb_ack        (rb_hist_ack),
    .rb_data       (rb_hist_data),
    .busy          (trk_busy)
  );

  trk_loops u_loops (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .pair_done        (pair_done),
    .trk_done         (trk_done),
    .lead_valid       (lead_valid),
    .lead_id          (lead_id),
    .lead_hit         (lead_hit),
    .lead_pos         (lead_pos),
    .lead_amp         (lead_amp),
    .any_live         (any_live),
    .cfg_slope_target (cfg_slope_target),
    .cfg_slope_ki     (cfg_slope_ki),
    .cfg_slope_kp     (cfg_slope_kp),
    .cfg_slope_min    (cfg_slope_min),
    .cfg_slope_max    (cfg_slope_max),
    .cfg_gain_target  (cfg_gain_target),
    .cfg_gain_k       (cfg_gain_k),
    .cfg_gain_min     (cfg_gain_min),
    .cfg_gain_max     (cfg_gain_max),
    .cfg_search_hold  (cfg_search_hold),
    .cfg_search_en    (cfg_search_en),
    .slope_word       (slope_word),
    .slope_update     (slope_update),
    .gain_word        (gain_word),
    .gain_update      (gain_update),
    .search_restart   (search_restart),
    .loop_done        (loop_done)
  );

  trk_report u_report (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .loop_done     (loop_done),
    .scan_seq      (scan_seq),
    .scan_band     (scan_band),
    .scan_slope    (scan_slope),
    .up_count      (list_up_count),
    .dn_count      (list_dn_count),
    .over_count    (list_over),
    .lead_valid    (lead_valid),
    .lead_id       (lead_id),
    .lead_hit      (lead_hit),
    .track_word    (track_word),
    .slope_word    (slope_word),
    .gain_word     (gain_word),
    .rb_request    (rb_request),
    .rb_space      (rb_space),
    .rb_addr       (rb_addr),
    .rb_reg_data   (rb_reg_data),
    .rb_det_req    (rb_det_req),
    .rb_det_addr   (rb_det_addr),
    .rb_det_ack    (rb_det_ack),
    .rb_det_data   (rb_det_data),
    .rb_hist_req   (rb_hist_req),
    .rb_hist_addr  (rb_hist_addr),
    .rb_hist_ack   (rb_hist_ack),
    .rb_hist_data  (rb_hist_data),
    .rb_pending    (rb_pending),
    .rb_drop_count (rb_drop_count),
    .fifo_wr_en    (fifo_wr_en),
    .fifo_wr_data  (fifo_wr_data),
    .fifo_wr_last  (fifo_wr_last),
    .fifo_wr_space (fifo_wr_space),
    .fifo_wr_ready (fifo_wr_ready),
    .drop_count    (report_drop_count)
  );

  trk_host u_host (
    .clk_core      (clk_core),
    .wr_rst_n      (fifo_wr_rst_n),
    .wr_open       (fifo_wr_open),
    .wr_en         (fifo_wr_en),
    .wr_data       (fifo_wr_data),
    .wr_last       (fifo_wr_last),
    .wr_space      (fifo_wr_space),
    .wr_ready      (fifo_wr_ready),
    .lost_count    (report_lost_count),
    .core_rst_n    (core_rst_n),
    .scan_mode     (scan_mode),
    .clk_host      (clk_hsd),
    .rd_rst_n      (fifo_rd_rst_n),
    .host_valid    (host_valid),
    .host_ready    (host_ready),
    .host_data     (host_data)
  );

  // Tie scan outputs low. Scan insertion in the flow rewires them to the chain ends.
  assign scan_out = 8'h00;

endmodule
