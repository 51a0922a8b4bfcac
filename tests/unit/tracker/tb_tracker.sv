// Tracker unit testbench

`timescale 1ns / 1ps

module tb_tracker;

  localparam int EXPECT_WORDS = 27;
  localparam int STIM_MAX     = 1 << 20;
  localparam int EXPECT_MAX   = 1 << 17;
  localparam int DONE_LIMIT   = 150;

  logic        clk;
  logic        rst_n;
  logic        scan_start;
  logic        scan_band;
  logic [23:0] scan_slope;
  logic [19:0] scan_dt;
  logic [15:0] scan_seq;
  logic        det_valid;
  logic [31:0] det_word;
  logic        scan_done;
  logic [15:0] cfg_gate;
  logic [7:0]  cfg_alpha;
  logic [7:0]  cfg_beta;
  logic [3:0]  cfg_m;
  logic [3:0]  cfg_n;
  logic [3:0]  cfg_coast;
  logic        trk_done;
  logic        lead_valid;
  logic [2:0]  lead_id;
  logic        lead_hit;
  logic [14:0] lead_pos;
  logic [15:0] lead_amp;
  logic        any_live;
  logic [63:0] track_word [8];
  logic        rb_req;
  logic [7:0]  rb_addr;
  logic        rb_ack;
  logic [31:0] rb_data;
  logic        busy;

  trk_tracker dut (.*);

  logic [31:0] stim   [STIM_MAX];
  logic [31:0] expected [EXPECT_MAX];

  int passed;
  int failed;
  int cycle;
  int pair;
  int pairs;
  int scan_done_cycle;
  int max_done;
  int first_detection_min;
  bit pair_active;
  int snoop;
  logic [7:0] next_entry;

  // Shadow of the history memory, from the observed writes
  logic [31:0] shadow  [256];
  bit          written [256];
  int          pair_writes;
  logic [7:0]  track_writes;
  logic [31:0] rb_expect [$];
  int          rb_checked;
  int          rb_same_cycle;
  int          rb_before_write;
  int          rb_queue_delay [$];
  logic [31:0] rb_queue_select [$];
  bit          rb_from_queue;

  // Report a failure with context
  task automatic fail(string what);
    failed++;
    if (failed <= 20) begin
      $display("FAIL pair %0d cycle %0d: %s", pair, cycle, what);
    end
  endtask

  initial begin
    clk = 1'b0;
    forever #5.787 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check the history writes and the read-back port at every edge
  always @(posedge clk) begin
    logic [7:0] address;
    logic [31:0] expected_entry;
    if (rst_n && dut.hist_wr_en) begin
      address = dut.hist_wr_addr;
      expected_entry = expected[pair * EXPECT_WORDS + 19 + int'(address[7:5])];
      if (!pair_active) begin
        fail("history write outside a pair");
      end else if (address[4:0] != scan_seq[4:0]) begin
        fail($sformatf("history write at 0x%02x for sequence 0x%04x", address, scan_seq));
      end else if (track_writes[address[7:5]]) begin
        fail($sformatf("history entry 0x%02x written twice", address));
      end else if (dut.hist_wr_data != expected_entry) begin
        fail($sformatf("history entry 0x%02x: got %08x, expected %08x", address,
                       dut.hist_wr_data, expected_entry));
      end
      track_writes[address[7:5]] = 1'b1;
      pair_writes++;
      shadow[address] = dut.hist_wr_data;
      written[address] = 1'b1;
    end
    if (rst_n && dut.u_hist.wr_en && dut.u_hist.rd_en && dut.u_hist.wr_addr == dut.u_hist.rd_addr) begin
      fail("history read and write meet at one address");
    end
    if (rst_n && rb_req) begin
      if (!written[rb_addr] && !(dut.hist_wr_en && dut.hist_wr_addr == rb_addr)) begin
        fail("bench read an unwritten entry");
      end
      rb_expect.push_back(shadow[rb_addr]);
      if (dut.hist_wr_en && dut.hist_wr_addr == rb_addr) begin
        rb_same_cycle++;
      end
      if (dut.hist_wr_en && dut.hist_wr_addr + 8'd32 == rb_addr) begin
        rb_before_write++;
      end
    end
    if (rst_n && rb_ack) begin
      if (rb_expect.size() == 0) begin
        fail("read-back answer without a request");
      end else begin
        logic [31:0] want;
        want = rb_expect.pop_front();
        rb_checked++;
        if (rb_data !== want) begin
          fail($sformatf("read-back data %08x, expected %08x", rb_data, want));
        end else begin
          passed++;
        end
      end
    end
  end

  // Drive read-back requests between edges. The first snoop mode reads the
  // entry written in the same cycle, the second the entry written next.
  initial begin
    rb_req  = 1'b0;
    rb_addr = '0;
    forever begin
      @(negedge clk);
      rb_req = 1'b0;
      if (!rst_n) begin
        continue;
      end
      next_entry = dut.hist_wr_addr + 8'd32;
      if (snoop == 1 && dut.hist_wr_en) begin
        rb_req  = 1'b1;
        rb_addr = dut.hist_wr_addr;
      end else if (snoop == 2 && dut.hist_wr_en && next_entry[7:5] != 3'd0 && written[next_entry]) begin
        rb_req  = 1'b1;
        rb_addr = next_entry;
      end else if (rb_queue_delay.size() != 0 && cycle - scan_done_cycle >= rb_queue_delay[0]
                   && scan_done_cycle >= 0) begin
        logic [31:0] select;
        void'(rb_queue_delay.pop_front());
        select = rb_queue_select.pop_front();
        if (written[select[7:0]]) begin
          rb_req  = 1'b1;
          rb_addr = select[7:0];
        end else if (written[{select[10:8], scan_seq[4:0]}]) begin
          rb_req  = 1'b1;
          rb_addr = {select[10:8], scan_seq[4:0]};
        end
      end
    end
  end

  // Compare every output of a pair with the model
  task automatic check_pair();
    int base;
    bit ok;
    logic [63:0] want_word;
    logic [31:0] lead_word;
    base = pair * EXPECT_WORDS;
    ok = 1'b1;
    for (int t = 0; t < 8; t++) begin
      want_word = {expected[base + 2*t], expected[base + 2*t + 1]};
      if (track_word[t] !== want_word) begin
        ok = 1'b0;
        fail($sformatf("track %0d word %016x, expected %016x", t, track_word[t], want_word));
      end
    end
    lead_word = {lead_valid, lead_id, lead_hit, 12'd0, lead_pos};
    if (lead_word !== expected[base + 16] || {16'd0, lead_amp} !== expected[base + 17]) begin
      ok = 1'b0;
      fail($sformatf("lead %08x amp %04x, expected %08x amp %04x", lead_word, lead_amp,
                     expected[base + 16], expected[base + 17][15:0]));
    end
    if ({31'd0, any_live} !== expected[base + 18]) begin
      ok = 1'b0;
      fail($sformatf("any_live %0d, expected %0d", any_live, expected[base + 18][0]));
    end
    if (pair_writes != 8) begin
      ok = 1'b0;
      fail($sformatf("%0d history writes", pair_writes));
    end
    if (ok) begin
      passed++;
    end
  endtask

  // Check that the outputs of the previous pair are still presented
  task automatic check_held(int previous);
    int base;
    bit ok;
    base = previous * EXPECT_WORDS;
    ok = 1'b1;
    for (int t = 0; t < 8; t++) begin
      if (track_word[t] !== {expected[base + 2*t], expected[base + 2*t + 1]}) begin
        ok = 1'b0;
      end
    end
    if ({lead_valid, lead_id, lead_hit, 12'd0, lead_pos} !== expected[base + 16]
        || {16'd0, lead_amp} !== expected[base + 17] || {31'd0, any_live} !== expected[base + 18]) begin
      ok = 1'b0;
    end
    if (ok) begin
      passed++;
    end else begin
      fail("outputs of the previous pair changed before scan_done");
    end
  endtask

  initial begin
    string stim_file;
    string expect_file;
    int at;
    int reset_flag;
    int readbacks;
    int detections;
    int first_delay;
    int done_delay;
    int gap_after;
    int gap;
    int waited;
    int start_cycle;

    passed = 0;
    failed = 0;
    cycle = 0;
    pair = 0;
    max_done = 0;
    first_detection_min = 1 << 30;
    pair_active = 1'b0;
    snoop = 1'b0;
    scan_done_cycle = -1;
    rb_checked = 0;
    rb_same_cycle = 0;
    rb_before_write = 0;
    for (int a = 0; a < 256; a++) begin
      written[a] = 1'b0;
    end

    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("expected=%s", expect_file)) begin
      $display("FAIL: +stim= and +expected= are required");
      $display("0 passed, 1 failed");
      $finish;
    end
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);
    pairs = int'(stim[0]);
    if (pairs <= 0 || $isunknown(stim[0])) begin
      $display("FAIL: no pairs in %s", stim_file);
      $display("0 passed, 1 failed");
      $finish;
    end
    $display("running %0d pairs", pairs);

    rst_n      = 1'b0;
    scan_start = 1'b0;
    scan_done  = 1'b0;
    det_valid  = 1'b0;
    det_word   = '0;
    scan_band  = 1'b0;
    scan_slope = '0;
    scan_dt    = '0;
    scan_seq   = '0;
    cfg_gate   = '0;
    cfg_alpha  = '0;
    cfg_beta   = '0;
    cfg_m      = '0;
    cfg_n      = '0;
    cfg_coast  = '0;

    at = 1;
    for (pair = 0; pair < pairs; pair++) begin
      reset_flag  = int'(stim[at]);
      first_delay = int'(stim[at + 8]);
      done_delay  = int'(stim[at + 9]);
      gap_after   = int'(stim[at + 10]);
      readbacks   = int'(stim[at + 12]);
      detections  = int'(stim[at + 13]);

      // Reset between scenes
      if (reset_flag != 0) begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
      end

      // Start the scan with the pair's tags and settings
      @(negedge clk);
      scan_band  = stim[at + 1][0];
      scan_slope = stim[at + 2][23:0];
      scan_dt    = stim[at + 3][19:0];
      scan_seq   = stim[at + 4][15:0];
      cfg_gate   = stim[at + 5][15:0];
      cfg_alpha  = stim[at + 6][7:0];
      cfg_beta   = stim[at + 6][15:8];
      cfg_m      = stim[at + 7][3:0];
      cfg_n      = stim[at + 7][7:4];
      cfg_coast  = stim[at + 7][11:8];
      snoop      = int'(stim[at + 11]);
      at += 14;
      for (int k = 0; k < readbacks; k++) begin
        rb_queue_delay.push_back(int'(stim[at + 2*k]));
        rb_queue_select.push_back(stim[at + 2*k + 1]);
      end
      at += 2 * readbacks;
      if (pair > 0 && reset_flag == 0) begin
        check_held(pair - 1);
      end
      scan_start = 1'b1;
      start_cycle = cycle;
      scan_done_cycle = -1;
      pair_active = 1'b1;
      pair_writes = 0;
      track_writes = '0;
      @(negedge clk);
      scan_start = 1'b0;

      // Present the detections, the first one first_delay cycles after scan_start
      repeat (first_delay - 1) @(negedge clk);
      for (int k = 0; k < detections; k++) begin
        gap = int'(stim[at + 2*k]);
        repeat (gap) @(negedge clk);
        if (k == 0 && cycle - start_cycle < first_detection_min) begin
          first_detection_min = cycle - start_cycle;
        end
        if (!busy) begin
          fail("busy low during the scan");
        end
        det_valid = 1'b1;
        det_word  = stim[at + 2*k + 1];
        @(negedge clk);
        det_valid = 1'b0;
      end
      at += 2 * detections;

      // End the scan and wait for the pair to finish
      repeat (done_delay - 1) @(negedge clk);
      if (pair > 0 && reset_flag == 0) begin
        check_held(pair - 1);
      end
      scan_done = 1'b1;
      scan_done_cycle = cycle;
      @(negedge clk);
      scan_done = 1'b0;
      waited = 0;
      while (!trk_done && waited <= DONE_LIMIT + 50) begin
        if (!busy) begin
          fail("busy low before trk_done");
        end
        @(negedge clk);
        waited++;
      end
      if (!trk_done) begin
        fail("no trk_done");
      end else begin
        if (waited > max_done) begin
          max_done = waited;
        end
        if (waited > DONE_LIMIT) begin
          fail($sformatf("trk_done %0d cycles after scan_done", waited));
        end
        check_pair();
      end

      // Let the read-backs of the pair finish
      repeat (gap_after) @(negedge clk);
      while (rb_queue_delay.size() != 0) begin
        @(negedge clk);
      end
      repeat (5) @(negedge clk);
      pair_active = 1'b0;
      if (rb_expect.size() != 0) begin
        fail("read-back request without an answer");
        rb_expect.delete();
      end
      if (pair % 100 == 99) begin
        $display("pair %0d: %0d passed, %0d failed", pair + 1, passed, failed);
      end
    end
    pair = pairs - 1;

    $display("longest scan_done to trk_done: %0d cycles", max_done);
    $display("earliest first detection: %0d cycles after scan_start", first_detection_min);
    $display("read-backs checked: %0d, %0d in the cycle of the entry's write, %0d one cycle before it",
             rb_checked, rb_same_cycle, rb_before_write);
    if (rb_same_cycle == 0 || rb_before_write == 0) begin
      fail("no read-back met a write of its entry");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
