// Standby clock check

module trk_standby_clocks (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        scan_mode,
  input logic        fft_valid,
  input logic [31:0] fft_data,
  input logic        clk_avg,
  input logic        clk_det,
  input logic        clk_trk
);

  // A pair completed before standby is updated 760 edges after its completion
  // edge, so 1,000 edges without a stream word leave every gated unit idle.
  localparam int SETTLE_EDGES = 1000;

  // The first bin after the exit can be sampled at the next edge and reaches
  // the averager two edges later, so each gate must pass the third edge.
  localparam int OPEN_EDGES = 3;

  localparam string NAMES [3] = '{"clk_avg", "clk_det", "clk_trk"};

  bit standby = 0;
  bit settled = 0;
  bit report_exit = 0;
  int quiet_edges = 0;
  int core_edges = 0;
  int settled_from = 0;
  int exit_edges = -1;
  int gated_edges [3] = '{0, 0, 0};
  int seen_edges [3] = '{0, 0, 0};
  bit opened [3] = '{0, 0, 0};

  // Count the edges of each gated clock
  always @(posedge clk_avg) gated_edges[0]++;
  always @(posedge clk_det) gated_edges[1]++;
  always @(posedge clk_trk) gated_edges[2]++;

  // Follow standby from the stream words at each edge
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      standby = 0;
      quiet_edges = 0;
      exit_edges = -1;
    end else begin
      core_edges++;
      if (exit_edges >= 0) begin
        exit_edges++;
      end
      if (fft_valid === 1'b1) begin
        quiet_edges = 0;
        if (fft_data[31:28] == 4'h5) begin
          if (standby && !fft_data[0]) begin
            exit_edges = 0;
            opened = '{0, 0, 0};
          end
          standby = fft_data[0];
        end
      end else if (quiet_edges < SETTLE_EDGES) begin
        quiet_edges++;
      end
    end
  end

  // Judge the gated clocks between edges
  always @(negedge clk_core) begin
    if (standby && quiet_edges >= SETTLE_EDGES && scan_mode !== 1'b1) begin
      if (!settled) begin
        settled = 1;
        settled_from = core_edges;
        $display("[%0.1f us] standby clocks: units idle from clk_core edge %0d", $realtime / 1000.0, core_edges);
      end
      for (int i = 0; i < 3; i++) begin
        if (gated_edges[i] != seen_edges[i]) begin
          $error("standby clocks: %s toggles at clk_core edge %0d, in standby with its unit idle", NAMES[i],
                 core_edges);
        end
      end
    end else if (settled) begin
      settled = 0;
      report_exit = 1;
      $display("[%0.1f us] standby clocks: no edge on clk_avg, clk_det or clk_trk in %0d idle edges",
               $realtime / 1000.0, core_edges - settled_from);
    end

    if (exit_edges >= 0) begin
      for (int i = 0; i < 3; i++) begin
        if (!opened[i] && gated_edges[i] != seen_edges[i]) begin
          opened[i] = 1;
          if (report_exit) begin
            $display("[%0.1f us] standby clocks: %s runs again %0d edges after the exit", $realtime / 1000.0,
                     NAMES[i], exit_edges);
          end
        end
        if (!opened[i] && exit_edges >= OPEN_EDGES) begin
          $error("standby clocks: %s is still stopped %0d edges after the standby exit", NAMES[i], exit_edges);
          opened[i] = 1;
        end
      end
      if (opened[0] && opened[1] && opened[2]) begin
        exit_edges = -1;
        report_exit = 0;
      end
    end
    seen_edges = gated_edges;
  end

endmodule

bind trk trk_standby_clocks u_standby_clocks (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .scan_mode  (scan_mode),
  .fft_valid  (fft_valid),
  .fft_data   (fft_data),
  .clk_avg    (clk_avg),
  .clk_det    (clk_det),
  .clk_trk    (clk_trk)
);
