// Report FIFO pointer properties

module trk_host_props (
  input logic        clk_core,
  input logic        clk_host,
  input logic        rst_core_n,
  input logic        rst_host_n,
  input logic        wr_en,
  input logic        wr_last,
  input logic [63:0] wr_data,
  input logic        host_ready
);

  logic        core_rst_n;
  logic        wr_rst_n;
  logic        rd_rst_n;
  logic [4:0]  wr_space;
  logic        wr_ready;
  logic [15:0] lost_count;
  logic        host_valid;
  logic [63:0] host_data;

  // Reset the core and both FIFO sides as the clock unit does
  trk_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  trk_reset_follow u_rst_wr (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .follow_n   (rst_host_n),
    .test_mode  (1'b0),
    .rst_sync_n (wr_rst_n)
  );

  trk_reset_follow u_rst_rd (
    .clk        (clk_host),
    .rst_n      (rst_host_n),
    .follow_n   (rst_core_n),
    .test_mode  (1'b0),
    .rst_sync_n (rd_rst_n)
  );

  trk_host u_host (
    .clk_core   (clk_core),
    .wr_rst_n   (wr_rst_n),
    .wr_en      (wr_en),
    .wr_data    (wr_data),
    .wr_last    (wr_last),
    .wr_space   (wr_space),
    .wr_ready   (wr_ready),
    .lost_count (lost_count),
    .core_rst_n (core_rst_n),
    .scan_mode  (1'b0),
    .clk_host   (clk_host),
    .rd_rst_n   (rd_rst_n),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .host_data  (host_data)
  );

  // Start with both resets low
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
      assume (!rst_host_n);
    end
  end

  // Hold each reset until the side that follows it is in reset. The
  // specification's 80 ns is longer than three periods of the slowest clock
  // that follows either reset, and the following side is in reset by its
  // third edge. Each release samples the following side's reset, and a
  // release that finds it still high is excluded.
  logic core_release_early = 1'b0;
  logic host_release_early = 1'b0;

  always_ff @(posedge rst_core_n) begin
    core_release_early <= rd_rst_n;
  end

  always_ff @(posedge rst_host_n) begin
    host_release_early <= wr_rst_n;
  end

  always_comb begin
    assume (!core_release_early);
    assume (!host_release_early);
  end

  // Write only into free room, as the report unit does
  always_comb begin
    if (wr_en && wr_ready) begin
      assume (wr_space != 5'd0);
    end
  end

  // Decode every copy of both pointers
  function automatic logic [4:0] binary(logic [4:0] gray);
    for (int i = 0; i < 5; i++) begin
      binary[i] = ^(gray >> i);
    end
  endfunction

  logic [4:0] pub_bin;
  assign pub_bin = binary(u_host.pub_gray);

  // Measure every pointer and copy from the oldest read pointer copy on the
  // write side
  logic [4:0] base;
  logic [4:0] rd_copy_second;
  logic [4:0] rd_copy_first;
  logic [4:0] free_ahead;
  logic [4:0] rd_ahead;
  logic [4:0] seen_ahead;
  logic [4:0] seen_second_ahead;
  logic [4:0] seen_first_ahead;
  logic [4:0] pub_ahead;
  logic [4:0] commit_ahead;
  logic [4:0] written_ahead;

  assign base              = binary(u_host.rd_gray_wr);
  assign rd_copy_second    = binary(u_host.u_rd_sync.stage2) - base;
  assign rd_copy_first     = binary(u_host.u_rd_sync.stage1) - base;
  assign free_ahead        = u_host.free_ptr - base;
  assign rd_ahead          = u_host.rd_ptr - base;
  assign seen_ahead        = binary(u_host.pub_gray_rd) - base;
  assign seen_second_ahead = binary(u_host.u_wr_sync.stage2) - base;
  assign seen_first_ahead  = binary(u_host.u_wr_sync.stage1) - base;
  assign pub_ahead         = pub_bin - base;
  assign commit_ahead      = u_host.commit_ptr - base;
  assign written_ahead     = u_host.wr_ptr - base;

  // Check each side's own order at all times
  logic [4:0] rd_after_free;
  logic [4:0] seen_after_free;

  assign rd_after_free   = u_host.rd_ptr - u_host.free_ptr;
  assign seen_after_free = binary(u_host.pub_gray_rd) - u_host.free_ptr;

  always_comb begin
    assert (u_host.pub_gray == (u_host.pub_ptr ^ (u_host.pub_ptr >> 1)));
    assert (u_host.rd_gray == (u_host.free_ptr ^ (u_host.free_ptr >> 1)));
    assert (pub_ahead <= commit_ahead);
    assert (commit_ahead <= written_ahead);
    assert (written_ahead <= 5'd16);
    assert (rd_after_free <= seen_after_free);
    assert (seen_after_free <= 5'd16);
  end

  // Order the copies across the two sides while both sides are out of
  // reset. A reset of one domain alone clears its own side at once and the
  // other side two or three of that side's edges later, and in between the
  // two sides disagree. Each reset is held until the following side is in
  // reset, so both sides are out of reset only after a reset that they were
  // in together.
  always_comb begin
    if (wr_rst_n && rd_rst_n) begin
      assert (rd_copy_second <= rd_copy_first);
      assert (rd_copy_first <= free_ahead);
      assert (free_ahead <= rd_ahead);
      assert (rd_ahead <= seen_ahead);
      assert (seen_ahead <= seen_second_ahead);
      assert (seen_second_ahead <= seen_first_ahead);
      assert (seen_first_ahead <= pub_ahead);
    end
  end

  // Keep the published pointer of the edge before. The async reset of armed
  // skips the one cycle in which a FIFO reset may clear several bits at once.
  logic       armed;
  logic [4:0] pub_gray_before;
  logic [4:0] pub_bin_before;
  logic [4:0] commit_before;

  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    pub_gray_before <= u_host.pub_gray;
    pub_bin_before  <= pub_bin;
    commit_before   <= u_host.commit_ptr;
  end

  // Check each step of the published Gray code
  always_ff @(posedge clk_core) begin
    if (armed) begin
      assert ($countones(u_host.pub_gray ^ pub_gray_before) <= 1);
      if (u_host.pub_gray != pub_gray_before) begin
        assert (pub_bin == pub_bin_before + 5'd1);
        assert (pub_bin_before != commit_before);
      end
    end
  end

endmodule
