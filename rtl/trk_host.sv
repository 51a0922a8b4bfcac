// Report FIFO to the host clock

module trk_host (
  input  logic        clk_core,
  input  logic        wr_rst_n,
  input  logic        wr_open,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  input  logic        wr_last,
  output logic [4:0]  wr_space,
  output logic        wr_ready,
  output logic [15:0] lost_count,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        clk_host,
  input  logic        rd_rst_n,
  output logic        host_valid,
  input  logic        host_ready,
  output logic [63:0] host_data
);

  localparam int DEPTH = 16;

  logic [63:0] storage [DEPTH];

  logic        ready_q;
  logic        write;
  logic [4:0]  wr_ptr;
  logic [4:0]  commit_ptr;
  logic [4:0]  pub_ptr;
  logic [4:0]  pub_ptr_next;
  logic [4:0]  pub_gray;
  logic [4:0]  rd_gray_sync;
  logic [4:0]  rd_gray_wr;
  logic [4:0]  rd_ptr_wr;
  logic        held;
  logic        held_q;
  logic        lost;
  logic        clk_lost;

  logic [4:0]  pub_gray_sync;
  logic [4:0]  pub_gray_rd;
  logic [4:0]  pub_ptr_rd;
  logic [4:0]  rd_ptr;
  logic [4:0]  rd_ptr_next;
  logic [4:0]  rd_gray;
  logic [4:0]  free_ptr;
  logic [4:0]  free_ptr_next;
  logic        empty;
  logic        load;
  logic        clk_out;

  // Write side

  // wr_open is a copy of the write-side reset from its synchronizer, which
  // changes only at clk_core edges unless the core reset clears the report
  // unit too
  assign wr_ready = wr_open;
  assign write    = wr_en & wr_open;

  // Store words, each on its own gated clock that runs only for its write
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        clk_word;
    logic [63:0] word;

    trk_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write && (wr_ptr[3:0] == 4'(i))),
      .test_enable (scan_mode),
      .gclk        (clk_word)
    );

    always_ff @(posedge clk_word) begin
      word <= wr_data;
    end

    assign storage[i] = word;
  end

  // Advance the private pointer, and mark the end of each whole report
  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr     <= '0;
      commit_ptr <= '0;
    end else if (write) begin
      wr_ptr <= wr_ptr + 5'd1;
      if (wr_last) begin
        commit_ptr <= wr_ptr + 5'd1;
      end
    end
  end

  // Publish one word per cycle up to the last whole report, so that
  // exactly one bit of the Gray pointer changes at each step
  assign pub_ptr_next = pub_ptr + 5'd1;

  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      pub_ptr  <= '0;
      pub_gray <= '0;
    end else if (pub_ptr != commit_ptr) begin
      pub_ptr  <= pub_ptr_next;
      pub_gray <= pub_ptr_next ^ (pub_ptr_next >> 1);
    end
  end

  // Bring the read pointer over. A host reset clears it at once, so it can
  // be caught part-cleared. The third stage keeps such a value back until
  // the write side is in reset, which it is within two edges of the reset.
  trk_sync #(
    .WIDTH (5)
  ) u_rd_sync (
    .clk   (clk_core),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_wr <= '0;
    end else begin
      rd_gray_wr <= rd_gray_sync;
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      rd_ptr_wr[i] = ^(rd_gray_wr >> i);
    end
  end

  // Count free entries, written but unpublished words included. A word
  // presented in this cycle is not counted until the next. The report unit
  // reads the count only while wr_ready is high.
  assign wr_space = 5'd16 - (wr_ptr - rd_ptr_wr);

  // Count a FIFO reset once, in the cycle after the edge that drops
  // wr_ready, if the write side held or wrote a word that it had not seen
  // read (unpublished words included) in the cycle before that edge
  assign held = write | (wr_ptr != rd_ptr_wr);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_q  <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      held_q  <= held;
      ready_q <= wr_ready;
    end
  end

  assign lost = ready_q & ~wr_ready & held_q;

  // The loss counter and the output word are clocked only when they load,
  // and also while their reset is low, so that they see clock edges in
  // reset. A simulation that starts with the reset already low has no
  // reset edge to clear them.
  trk_clock_gate u_gate_lost (
    .clk         (clk_core),
    .enable      (lost | ~core_rst_n),
    .test_enable (scan_mode),
    .gclk        (clk_lost)
  );

  always_ff @(posedge clk_lost or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lost_count <= '0;
    end else if (lost_count != 16'hFFFF) begin
      lost_count <= lost_count + 16'd1;
    end
  end

  // Read side

  // Bring the published pointer over. A core reset clears it at once, so it
  // can be caught part-cleared. The third stage keeps such a value back until
  // the read side is in reset, which it is within two edges of the reset.
  trk_sync #(
    .WIDTH (5)
  ) u_wr_sync (
    .clk   (clk_host),
    .rst_n (rd_rst_n),
    .d     (pub_gray),
    .q     (pub_gray_sync)
  );

  always_ff @(posedge clk_host or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      pub_gray_rd <= '0;
    end else begin
      pub_gray_rd <= pub_gray_sync;
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      pub_ptr_rd[i] = ^(pub_gray_rd >> i);
    end
  end

  // Load the output register when it is empty or being taken
  assign empty       = rd_ptr == pub_ptr_rd;
  assign load        = !empty && (!host_valid || host_ready);
  assign rd_ptr_next = rd_ptr + 5'd1;

  always_ff @(posedge clk_host or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
    end else if (load) begin
      rd_ptr <= rd_ptr_next;
    end
  end

  // Free an entry only when the host takes its word. The output register
  // thus counts as one of the sixteen words, and the FIFO never holds more.
  assign free_ptr_next = free_ptr + 5'd1;

  always_ff @(posedge clk_host or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      free_ptr <= '0;
      rd_gray  <= '0;
    end else if (host_valid && host_ready) begin
      free_ptr <= free_ptr_next;
      rd_gray  <= free_ptr_next ^ (free_ptr_next >> 1);
    end
  end

  always_ff @(posedge clk_host or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      host_valid <= 1'b0;
    end else if (load) begin
      host_valid <= 1'b1;
    end else if (host_ready) begin
      host_valid <= 1'b0;
    end
  end

  // Clock the output word only when it loads
  trk_clock_gate u_gate_out (
    .clk         (clk_host),
    .enable      (load | ~rd_rst_n),
    .test_enable (scan_mode),
    .gclk        (clk_out)
  );

  always_ff @(posedge clk_out or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      host_data <= '0;
    end else begin
      host_data <= storage[rd_ptr[3:0]];
    end
  end

endmodule
