// Report FIFO pointer properties

module trk_host_props (
  input logic        clk_core,
  input logic        clk_host,
  input logic        rst_core_n,
  input logic        rst_host_n,
  input logic        wr_en,
  input logic        wr_last,
  input logic [63:0] wr_data,
  input logic        host_ready,
  input logic        watch
);

  logic        core_rst_n;
  logic        caught_n;
  logic        wr_rst_n;
  logic        wr_open;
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

  trk_reset_catch u_rst_wr (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .catch_rst_n (rst_core_n & rst_host_n),
    .test_mode   (1'b0),
    .caught_n    (caught_n),
    .rst_sync_n  (wr_rst_n),
    .ready       (wr_open)
  );

  trk_reset_follow u_rst_rd (
    .clk        (clk_host),
    .rst_n      (rst_host_n),
    .follow_n   (caught_n),
    .test_mode  (1'b0),
    .rst_sync_n (rd_rst_n)
  );

  trk_host u_host (
    .clk_core   (clk_core),
    .wr_rst_n   (wr_rst_n),
    .wr_open    (wr_open),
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

  // Hold the core reset across two clk_host edges. The read side takes it
  // only through clk_host edges and must be in reset before the write side
  // leaves it, and the specification's 80 ns spans three clk_host periods.
  // Neither clock is otherwise constrained, so clk_core may stop for any
  // number of clk_host edges, and a host reset may begin and end with no
  // clk_core edge at all.
  logic [1:0] core_low_edges = 2'd0;
  logic       core_release_early = 1'b0;

  always_ff @(posedge clk_host or posedge rst_core_n) begin
    if (rst_core_n) begin
      core_low_edges <= 2'd0;
    end else if (core_low_edges != 2'd2) begin
      core_low_edges <= core_low_edges + 2'd1;
    end
  end

  always_ff @(posedge rst_core_n) begin
    core_release_early <= core_low_edges != 2'd2;
  end

  always_comb begin
    assume (!core_release_early);
  end

  // Mirror the level of the core reset in two toggles, one for each edge,
  // so that checks can name it as state
  logic core_fall_toggle = 1'b1;
  logic core_rise_toggle = 1'b0;
  logic core_low;

  always_ff @(negedge rst_core_n) begin
    core_fall_toggle <= !core_fall_toggle;
  end

  always_ff @(posedge rst_core_n) begin
    core_rise_toggle <= !core_rise_toggle;
  end

  assign core_low = core_fall_toggle ^ core_rise_toggle;

  always_comb begin
    assert (core_low == !rst_core_n);
  end

  // Check that the read side follows the core reset edge by edge
  always_comb begin
    if (core_low_edges != 2'd0) begin
      assert (!caught_n);
      assert (!u_rst_rd.stage1);
    end
    if (core_low_edges == 2'd2) begin
      assert (!rd_rst_n);
    end
    if (!caught_n && u_rst_rd.stage1) begin
      assert (core_low);
      assert (core_low_edges == 2'd0);
    end
  end

  // Write only into free room, as the report unit does
  always_comb begin
    if (wr_en && wr_ready) begin
      assume (wr_space != 5'd0);
    end
  end

  // Mark every word with whether it was written after a chosen host reset.
  // The first fall of rst_host_n with watch high is the chosen one, and the
  // solver may choose any.
  logic watched = 1'b0;

  always_ff @(negedge rst_host_n) begin
    if (watch) begin
      watched <= 1'b1;
    end
  end

  always_comb begin
    assume (wr_data[0] == watched);
  end

  // Note when the write side has been in reset since the chosen reset
  logic write_cleared = 1'b0;
  logic write_clearing;

  assign write_clearing = watched & ~wr_rst_n;

  always_ff @(posedge clk_core or posedge write_clearing) begin
    if (write_clearing) begin
      write_cleared <= 1'b1;
    end else begin
      write_cleared <= write_cleared;
    end
  end

  // Check that the read side stays in reset until the write side has been
  // in reset too
  always_comb begin
    assert (watched || !write_cleared);
    if (watched && !write_cleared) begin
      assert (!caught_n);
      assert (!u_rst_rd.stage1);
      assert (!rd_rst_n);
    end
  end

  // Check that no word written before the chosen reset is offered after it
  always_comb begin
    if (watched && host_valid) begin
      assert (host_data[0]);
    end
  end

  // Check the ready copy against the write-side reset
  always_comb begin
    assert (wr_open == wr_rst_n);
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
    assert (rd_after_free == {4'd0, host_valid});
    assert (rd_after_free <= seen_after_free);
    assert (seen_after_free <= 5'd16);
  end

  // Name the two windows in which one side still holds pointers from before
  // a reset that has already cleared the other side. After a host reset the
  // write side clears at its second clk_core edge, and the second catch flop
  // stays low until then. After a core reset the read side clears at its second
  // clk_host edge, and the core reset is held until then. The checks on
  // these windows and on the reset synchronizers go further than the FIFO
  // needs, so that the whole set holds by induction.
  logic write_stale;
  logic read_stale;

  assign write_stale = ~caught_n & wr_rst_n;
  assign read_stale  = ~caught_n & ~wr_rst_n & rd_rst_n;

  // Check the chain of the two catch flops: the second is high only while
  // the first is, and when the first has risen alone, stage1 is low, so
  // that the write side is in reset at the next edge if it is not already
  always_comb begin
    if (caught_n) begin
      assert (u_rst_wr.catch_a);
    end
    if (u_rst_wr.catch_a && !caught_n) begin
      assert (!u_rst_wr.stage1);
    end
  end

  // Check that both sides hold zeros from the second catch flop's rise until the
  // write side leaves reset. A host reset in this window may send the
  // write side back into reset for two more edges.
  always_comb begin
    if (caught_n && !(u_rst_wr.stage1 && wr_rst_n)) begin
      assert (u_host.wr_ptr == 5'd0);
      assert (u_host.commit_ptr == 5'd0);
      assert (u_host.pub_ptr == 5'd0);
      assert (u_host.rd_gray_wr == 5'd0);
      assert (u_host.u_rd_sync.stage2 == 5'd0);
      assert (u_host.u_rd_sync.stage1 == 5'd0);
      assert (u_host.free_ptr == 5'd0);
      assert (u_host.rd_ptr == 5'd0);
      assert (u_host.pub_gray_rd == 5'd0);
      assert (u_host.u_wr_sync.stage2 == 5'd0);
      assert (u_host.u_wr_sync.stage1 == 5'd0);
    end
  end

  // Check that the read side's synchronizer leaves its second stage high
  // with the first low only while it follows a core reset
  always_comb begin
    if (rd_rst_n && !u_rst_rd.stage1) begin
      assert (read_stale);
    end
  end

  // Check that a host reset holds the read side until the write side
  // clears, and that the write side's copies of the read pointer stay in
  // order meanwhile. The first clk_core edge in this window, which clears
  // stage1, loads a cleared read pointer into the first copy.
  always_comb begin
    if (write_stale) begin
      assert (!u_rst_rd.stage1);
      assert (!rd_rst_n);
      assert (rd_copy_second <= pub_ahead);
      if (u_rst_wr.stage1) begin
        assert (rd_copy_second <= rd_copy_first);
        assert (rd_copy_first <= pub_ahead);
      end
    end
  end

  // Check that a core reset keeps the write side in reset and the read
  // side's copies of the published pointer in order until the read side
  // clears. The first clk_host edge in this window, which clears the read
  // side's stage1, loads a cleared published pointer into the first copy.
  logic [4:0] seen_second_after_free;
  logic [4:0] seen_first_after_free;

  assign seen_second_after_free = binary(u_host.u_wr_sync.stage2) - u_host.free_ptr;
  assign seen_first_after_free  = binary(u_host.u_wr_sync.stage1) - u_host.free_ptr;

  always_comb begin
    if (read_stale) begin
      assert (core_low);
      assert (!u_rst_wr.stage1);
      assert (seen_after_free <= seen_second_after_free);
      assert (seen_second_after_free <= 5'd16);
      if (u_rst_rd.stage1) begin
        assert (seen_second_after_free <= seen_first_after_free);
        assert (seen_first_after_free <= 5'd16);
      end
    end
  end

  // Order the copies across the two sides outside those windows. A side in
  // reset holds zeros, which fit in the order as long as the other side has
  // started from zeros too.
  always_comb begin
    if (!write_stale && !read_stale) begin
      assert (rd_copy_second <= rd_copy_first);
      assert (rd_copy_first <= free_ahead);
      assert (free_ahead <= rd_ahead);
      assert (rd_ahead <= seen_ahead);
      assert (seen_ahead <= seen_second_ahead);
      assert (seen_second_ahead <= seen_first_ahead);
      assert (seen_first_ahead <= pub_ahead);
    end
  end

  // Check every word that either side may still read. The write side may
  // read from its oldest read pointer copy to its own pointer, and the read
  // side from its own pointer to its furthest copy of the published
  // pointer. That is the first copy, except after the first clk_host edge
  // of a core reset, which loads it with a cleared pointer.
  logic [4:0] read_end;
  logic [4:0] readable;

  assign read_end = (read_stale && !u_rst_rd.stage1) ? binary(u_host.u_wr_sync.stage2) : binary(u_host.u_wr_sync.stage1);
  assign readable = read_end - u_host.rd_ptr;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic [4:0] write_offset;
    logic [4:0] read_offset;

    assign write_offset = {1'b0, 4'(i) - base[3:0]};
    assign read_offset  = {1'b0, 4'(i) - u_host.rd_ptr[3:0]};

    always_comb begin
      if (watched && write_cleared) begin
        if (write_offset < written_ahead) begin
          assert (u_host.storage[i][0]);
        end
        if (rd_rst_n && read_offset < readable) begin
          assert (u_host.storage[i][0]);
        end
      end
    end
  end

  // Keep each Gray pointer of the edge before. The async reset of each
  // armed flag skips the one cycle in which a FIFO reset may clear several
  // bits at once.
  logic       wr_armed;
  logic [4:0] pub_gray_before;
  logic [4:0] pub_bin_before;
  logic [4:0] commit_before;
  logic       rd_armed;
  logic [4:0] rd_gray_before;
  logic [4:0] free_before;

  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_armed <= 1'b0;
    end else begin
      wr_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    pub_gray_before <= u_host.pub_gray;
    commit_before   <= u_host.commit_ptr;
  end

  always_ff @(posedge clk_host or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_armed <= 1'b0;
    end else begin
      rd_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_host) begin
    rd_gray_before <= u_host.rd_gray;
  end

  assign pub_bin_before = binary(pub_gray_before);
  assign free_before    = binary(rd_gray_before);

  // Check each step of the published Gray code. The values hold between
  // edges, so the check is made at every step.
  always_comb begin
    if (wr_armed) begin
      assert ($countones(u_host.pub_gray ^ pub_gray_before) <= 1);
      if (u_host.pub_gray != pub_gray_before) begin
        assert (pub_bin == pub_bin_before + 5'd1);
        assert (pub_bin_before != commit_before);
      end
    end
  end

  // Check each step of the read Gray code
  always_comb begin
    if (rd_armed) begin
      assert ($countones(u_host.rd_gray ^ rd_gray_before) <= 1);
      if (u_host.rd_gray != rd_gray_before) begin
        assert (u_host.free_ptr == free_before + 5'd1);
      end
    end
  end

  // Cover a chosen host reset that falls while the host is offered a word
  // and rises again before any clk_core edge samples it, followed by a new
  // word offered to the host with no other reset meanwhile. The toggle
  // counts host reset falls, and each clk_core edge that samples the reset
  // low copies it. A core reset that falls in the same step as the host
  // reset shows only in the core toggle.
  logic host_fall_toggle = 1'b0;
  logic core_low_mark = 1'b0;
  logic offered_at_fall = 1'b0;
  logic host_fell_again = 1'b0;
  logic core_fell = 1'b0;
  logic core_toggle_at_fall = 1'b0;
  logic quiet;

  always_ff @(negedge rst_host_n) begin
    host_fall_toggle <= !host_fall_toggle;
    if (watch && !watched) begin
      offered_at_fall     <= host_valid && wr_rst_n;
      core_toggle_at_fall <= core_fall_toggle;
    end
    if (watched) begin
      host_fell_again <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_host_n) begin
      core_low_mark <= host_fall_toggle;
    end
  end

  always_ff @(negedge rst_core_n) begin
    if (watched) begin
      core_fell <= 1'b1;
    end
  end

  assign quiet = core_low_mark != host_fall_toggle && core_fall_toggle == core_toggle_at_fall && !core_fell;

  always_comb begin
    cover (watched && offered_at_fall && !host_fell_again && quiet && rst_host_n && host_valid);
  end

endmodule
