// Detector and detection list unit testbench

`timescale 1ns/1ps

module tb_cfar_detlist;

  parameter int CFAR_REF = 16;

  localparam int MAX_CASES = 64;
  localparam int STIM_LEN  = 1 + 2 * 512;
  localparam int EXP_LEN   = 2 * (2 + 64);
  localparam int DONE_MAX  = 40;

  logic clk = 1'b0;
  logic rst_n;

  always #6 clk = ~clk;

  // Stimulus
  logic        scan_start;
  logic        scan_valid;
  logic [8:0]  scan_index;
  logic [23:0] scan_up_power;
  logic [23:0] scan_dn_power;
  logic [15:0] scan_seq;
  logic [11:0] cfg_scale;
  logic        rb_req;
  logic [7:0]  rb_addr;

  // Detector outputs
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

  // List outputs
  logic        trk_det_valid;
  logic [31:0] trk_det_word;
  logic        trk_scan_done;
  logic [6:0]  up_count;
  logic [6:0]  dn_count;
  logic [8:0]  over_count;
  logic        rb_ack;
  logic [31:0] rb_data;
  logic        list_busy;

  trk_cfar #(
    .CFAR_REF (CFAR_REF),
    .DIR      (1'b0)
  ) u_cfar_up (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_start (scan_start),
    .scan_valid (scan_valid),
    .scan_index (scan_index),
    .scan_power (scan_up_power),
    .cfg_scale  (cfg_scale),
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
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_start (scan_start),
    .scan_valid (scan_valid),
    .scan_index (scan_index),
    .scan_power (scan_dn_power),
    .cfg_scale  (cfg_scale),
    .det_valid  (det_dn_valid),
    .det_word   (det_dn_word),
    .det_done   (det_dn_done),
    .det_over   (det_dn_over),
    .busy       (cfar_dn_busy)
  );

  trk_detlist u_detlist (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .up_count      (up_count),
    .dn_count      (dn_count),
    .over_count    (over_count),
    .rb_req        (rb_req),
    .rb_addr       (rb_addr),
    .rb_ack        (rb_ack),
    .rb_data       (rb_data),
    .busy          (list_busy)
  );

  // Cases from the reference model
  logic [23:0] stim   [MAX_CASES * STIM_LEN];
  logic [31:0] expected [MAX_CASES * EXP_LEN];
  string       case_dir;
  int          cases;
  int          seed;

  // Results
  int passed;
  int failed;
  int messages;
  bit fail_cfar [2];
  bit fail_merge;
  bit fail_list;

  // Scan state
  int          cycle;
  int          case_id;
  bit          scanning;
  bit          scan_started;
  int          last_bin_cycle;
  int          exp_count [2];
  int          exp_over  [2];
  int          got_count [2];
  bit          done_seen [2];
  int          done_cycle [2];
  bit          busy_expect [2];
  bit          list_done_seen;
  int          last_write_cycle;
  int          worst_done;

  // Merge model
  logic [31:0] queue [$];
  int          written [2];

  // List model: every entry with its last write and the value before it
  logic [31:0] cur_value [256];
  logic [31:0] old_value [256];
  int          cur_cycle [256];
  bit          known     [256];
  bit          old_known [256];

  // Read-back requests
  bit          rd_busy;
  logic [7:0]  rd_target;
  int          rd_cycle;
  bit          rd_late;
  logic [7:0]  write_addr;
  bit          sweep;
  int          sweep_dir;
  int          sweep_index;
  bit          sweep_done;
  int          reads;
  int          same_cycle_reads;
  int          early_reads;

  function automatic logic [31:0] expected_word(int id, int dir, int k);
    return expected[id * EXP_LEN + dir * 66 + 2 + k];
  endfunction

  task automatic fail(input string text);
    if (messages < 40) begin
      $display("  FAIL cycle %0d case %0d: %s", cycle, case_id, text);
    end
    messages++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check the detectors
  task automatic check_cfar(input int dir, input logic valid, input logic [31:0] word,
                            input logic done, input logic [7:0] over, input logic busy);
    if (valid) begin
      if (!scanning || done_seen[dir]) begin
        fail_cfar[dir] = 1'b1;
        fail($sformatf("dir %0d detection outside a scan", dir));
      end else if (got_count[dir] >= exp_count[dir]) begin
        fail_cfar[dir] = 1'b1;
        fail($sformatf("dir %0d extra detection %08x", dir, word));
      end else if (word !== expected_word(case_id, dir, got_count[dir])) begin
        fail_cfar[dir] = 1'b1;
        fail($sformatf("dir %0d detection %0d is %08x, expected %08x", dir, got_count[dir], word,
                       expected_word(case_id, dir, got_count[dir])));
      end
      got_count[dir]++;
    end
    if (busy !== busy_expect[dir]) begin
      fail_cfar[dir] = 1'b1;
      fail($sformatf("dir %0d busy is %b", dir, busy));
    end
    if (done) begin
      if (!scanning || done_seen[dir]) begin
        fail_cfar[dir] = 1'b1;
        fail($sformatf("dir %0d unexpected done", dir));
      end
      if (valid) begin
        fail_cfar[dir] = 1'b1;
        fail($sformatf("dir %0d done together with a detection", dir));
      end
      if (got_count[dir] != exp_count[dir]) begin
        fail_cfar[dir] = 1'b1;
        fail($sformatf("dir %0d gave %0d detections, expected %0d", dir, got_count[dir], exp_count[dir]));
      end
      if (over !== 8'(exp_over[dir])) begin
        fail_cfar[dir] = 1'b1;
        fail($sformatf("dir %0d drop count %0d, expected %0d", dir, over, exp_over[dir]));
      end
      if (cycle - last_bin_cycle > DONE_MAX) begin
        fail_cfar[dir] = 1'b1;
        fail($sformatf("dir %0d done %0d cycles after the last bin", dir, cycle - last_bin_cycle));
      end
      if (cycle - last_bin_cycle > worst_done) begin
        worst_done = cycle - last_bin_cycle;
      end
      done_seen[dir]  = 1'b1;
      done_cycle[dir] = cycle;
    end
  endtask

  // Record a list write in the model
  task automatic record_write(input logic [31:0] word, output logic [7:0] addr);
    int dir;
    dir  = int'(word[15]);
    addr = {scan_seq[0], 1'(dir), 6'(written[dir])};
    old_value[addr] = cur_value[addr];
    old_known[addr] = known[addr];
    cur_value[addr] = word;
    cur_cycle[addr] = cycle;
    known[addr]     = 1'b1;
    written[dir]++;
  endtask

  // Accept the value of the entry at the request or any later write
  task automatic check_read(input logic [7:0] addr, input int asked, input logic [31:0] data);
    bit ok;
    if (!known[addr]) begin
      ok = 1'b1;
    end else if (cur_cycle[addr] <= asked) begin
      ok = (data === cur_value[addr]);
    end else begin
      ok = (data === cur_value[addr]) || !old_known[addr] || (data === old_value[addr]);
      early_reads++;
    end
    if (!ok) begin
      fail_list = 1'b1;
      fail($sformatf("read of %02x asked in cycle %0d gave %08x, entry %08x written in cycle %0d",
                     addr, asked, data, cur_value[addr], cur_cycle[addr]));
    end
  endtask

  // Monitor every cycle between the edges
  always @(negedge clk) begin
    if (rst_n) begin
      check_cfar(0, det_up_valid, det_up_word, det_up_done, det_up_over, cfar_up_busy);
      check_cfar(1, det_dn_valid, det_dn_word, det_dn_done, det_dn_over, cfar_dn_busy);
      for (int dir = 0; dir < 2; dir++) begin
        if (scan_start) begin
          busy_expect[dir] = 1'b1;
        end else if (done_seen[dir] && done_cycle[dir] == cycle) begin
          busy_expect[dir] = 1'b0;
        end
      end

      // Merge queue and list writes
      if (trk_det_valid) begin
        if (queue.size() == 0) begin
          fail_merge = 1'b1;
          fail($sformatf("list write %08x with nothing to write", trk_det_word));
        end else begin
          if (trk_det_word !== queue[0]) begin
            fail_merge = 1'b1;
            fail($sformatf("list write %08x, expected %08x", trk_det_word, queue[0]));
          end
          void'(queue.pop_front());
        end
        if (list_done_seen) begin
          fail_merge = 1'b1;
          fail("list write after the scan finished");
        end
        record_write(trk_det_word, write_addr);
        last_write_cycle = cycle;
        if (rd_busy && cycle == rd_cycle + 1 && write_addr == rd_target) begin
          rd_late = 1'b1;
        end
      end
      if (det_up_valid) begin
        queue.push_back(det_up_word);
      end
      if (det_dn_valid) begin
        queue.push_back(det_dn_word);
      end
      if (queue.size() > 2) begin
        fail_merge = 1'b1;
        fail("merge queue holds more than two detections");
      end
      if (scanning && scan_started && !list_done_seen && !trk_scan_done && list_busy !== 1'b1) begin
        fail_merge = 1'b1;
        fail("list not busy during a scan");
      end
      if (trk_scan_done) begin
        if (!scanning || list_done_seen || !done_seen[0] || !done_seen[1]) begin
          fail_merge = 1'b1;
          fail("unexpected scan done");
        end
        if (queue.size() != 0 || last_write_cycle >= cycle) begin
          fail_merge = 1'b1;
          fail("scan done before the last write");
        end
        if (up_count != 7'(exp_count[0]) || dn_count != 7'(exp_count[1])) begin
          fail_merge = 1'b1;
          fail($sformatf("counts %0d and %0d, expected %0d and %0d", up_count, dn_count, exp_count[0], exp_count[1]));
        end
        if (over_count != 9'(exp_over[0] + exp_over[1])) begin
          fail_merge = 1'b1;
          fail($sformatf("drop count %0d, expected %0d", over_count, exp_over[0] + exp_over[1]));
        end
        list_done_seen = 1'b1;
      end

      // Read and write of one entry in one cycle at the macro
      if (u_detlist.u_list.wr_en && u_detlist.u_list.rd_en &&
          u_detlist.u_list.wr_addr == u_detlist.u_list.rd_addr) begin
        fail_list = 1'b1;
        fail($sformatf("list read and write of %02x in one cycle", u_detlist.u_list.rd_addr));
      end

      // Read-back responses
      rb_req = 1'b0;
      if (rd_busy) begin
        if (list_busy !== 1'b1) begin
          fail_list = 1'b1;
          fail("list not busy during a read-back");
        end
        if (rb_ack) begin
          check_read(rd_target, rd_cycle, rb_data);
          if (cycle != rd_cycle + 3 + int'(rd_late)) begin
            fail_list = 1'b1;
            fail($sformatf("read-back of %02x answered after %0d cycles", rd_target, cycle - rd_cycle));
          end
          if (sweep && rb_data !== expected_word(case_id, sweep_dir, sweep_index)) begin
            fail_list = 1'b1;
            fail($sformatf("list entry %02x is %08x, expected %08x", rd_target, rb_data,
                           expected_word(case_id, sweep_dir, sweep_index)));
          end
          rd_busy = 1'b0;
          reads++;
          if (sweep) begin
            sweep_index++;
          end
        end else if (cycle - rd_cycle > 8) begin
          fail_list = 1'b1;
          fail("read-back not answered");
          rd_busy = 1'b0;
        end
      end else if (rb_ack) begin
        fail_list = 1'b1;
        fail("read-back answer without a request");
      end

      // New read-back requests
      if (!rd_busy && sweep) begin
        while (sweep_dir < 2 && sweep_index >= exp_count[sweep_dir]) begin
          sweep_dir++;
          sweep_index = 0;
        end
        if (sweep_dir < 2) begin
          rb_req  = 1'b1;
          rb_addr = {scan_seq[0], 1'(sweep_dir), 6'(sweep_index)};
        end else begin
          sweep_done = 1'b1;
        end
      end else if (!rd_busy && scanning && !list_done_seen) begin
        if (trk_det_valid && ($random(seed) & 1)) begin
          rb_req  = 1'b1;
          rb_addr = {scan_seq[0], trk_det_word[15], 6'(written[trk_det_word[15]] - 1)};
          same_cycle_reads++;
        end else if (det_up_valid && ($random(seed) & 1)) begin
          rb_req  = 1'b1;
          rb_addr = {scan_seq[0], 1'b0, 6'(written[0])};
        end else if (($random(seed) & 15) == 0) begin
          rb_req  = 1'b1;
          rb_addr = {scan_seq[0], 7'($random(seed))};
        end
      end
      if (rb_req) begin
        rd_busy   = 1'b1;
        rd_target = rb_addr;
        rd_cycle  = cycle;
        rd_late   = 1'b0;
      end
    end
  end

  task automatic tally(input bit bad, input string item);
    if (bad) begin
      failed++;
      $display("  case %0d %s: failed", case_id, item);
    end else begin
      passed++;
    end
  endtask

  // Change stimulus shortly after each edge, so the monitor sees it settled
  task automatic next_cycle();
    @(posedge clk);
    #2;
  endtask

  // Run every case
  initial begin
    int gap;
    if (!$value$plusargs("cases=%s", case_dir)) begin
      $display("FATAL: no +cases= directory");
      $finish;
    end
    if (!$value$plusargs("count=%d", cases) || cases < 1 || cases > MAX_CASES) begin
      $display("FATAL: no valid +count=");
      $finish;
    end
    $readmemh({case_dir, "/stim.hex"}, stim, 0, cases * STIM_LEN - 1);
    $readmemh({case_dir, "/expect.hex"}, expected, 0, cases * EXP_LEN - 1);
    if ((^stim[cases * STIM_LEN - 1]) === 1'bx || (^expected[cases * EXP_LEN - 1]) === 1'bx) begin
      $display("FATAL: case files are short");
      $finish;
    end

    seed          = 7 + CFAR_REF;
    passed        = 0;
    failed        = 0;
    messages      = 0;
    cycle         = 0;
    case_id       = 0;
    scanning      = 1'b0;
    scan_started  = 1'b0;
    rd_busy       = 1'b0;
    sweep         = 1'b0;
    reads         = 0;
    worst_done    = 0;
    same_cycle_reads = 0;
    early_reads   = 0;
    for (int a = 0; a < 256; a++) begin
      known[a] = 1'b0;
    end
    for (int dir = 0; dir < 2; dir++) begin
      busy_expect[dir] = 1'b0;
      done_seen[dir]   = 1'b0;
    end
    list_done_seen = 1'b0;

    rst_n         = 1'b0;
    scan_start    = 1'b0;
    scan_valid    = 1'b0;
    scan_index    = '0;
    scan_up_power = '0;
    scan_dn_power = '0;
    scan_seq      = 16'h5a30;
    cfg_scale     = '0;
    rb_req        = 1'b0;
    rb_addr       = '0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    repeat (3) next_cycle();

    $display("tb_cfar_detlist: CFAR_REF %0d, %0d cases", CFAR_REF, cases);
    for (int id = 0; id < cases; id++) begin
      case_id        = id;
      fail_cfar[0]   = 1'b0;
      fail_cfar[1]   = 1'b0;
      fail_merge     = 1'b0;
      fail_list      = 1'b0;
      list_done_seen = 1'b0;
      last_write_cycle = 0;
      for (int dir = 0; dir < 2; dir++) begin
        exp_count[dir] = int'(expected[id * EXP_LEN + dir * 66]);
        exp_over[dir]  = int'(expected[id * EXP_LEN + dir * 66 + 1]);
        got_count[dir] = 0;
        done_seen[dir] = 1'b0;
        written[dir]   = 0;
      end
      if (list_busy !== 1'b0 || cfar_up_busy !== 1'b0 || cfar_dn_busy !== 1'b0) begin
        fail_merge = 1'b1;
        fail("busy while idle");
      end

      // Start the scan with a new sequence number and scale
      scan_seq   = scan_seq + 16'd1 + 16'(id % 3 == 0);
      cfg_scale  = 12'(stim[id * STIM_LEN]);
      scanning   = 1'b1;
      scan_start = 1'b1;
      next_cycle();
      scan_start   = 1'b0;
      scan_started = 1'b1;
      gap = $random(seed) & 3;
      repeat (gap) next_cycle();

      // Deliver 512 bins without a gap
      for (int i = 0; i < 512; i++) begin
        scan_valid    = 1'b1;
        scan_index    = 9'(i);
        scan_up_power = stim[id * STIM_LEN + 1 + i];
        scan_dn_power = stim[id * STIM_LEN + 513 + i];
        if (i == 511) begin
          last_bin_cycle = cycle;
        end
        next_cycle();
      end
      scan_valid    = 1'b0;
      scan_index    = 9'($random(seed));
      scan_up_power = 24'($random(seed));
      scan_dn_power = 24'($random(seed));

      // Wait for the list to finish, then read back every detection
      for (int t = 0; t < 200 && !list_done_seen; t++) begin
        next_cycle();
      end
      if (!list_done_seen) begin
        fail_merge = 1'b1;
        fail("no scan done");
      end
      while (rd_busy) begin
        next_cycle();
      end
      scanning    = 1'b0;
      sweep_dir   = 0;
      sweep_index = 0;
      sweep_done  = 1'b0;
      sweep       = 1'b1;
      while (!sweep_done) begin
        next_cycle();
      end
      sweep        = 1'b0;
      scan_started = 1'b0;
      repeat (4) next_cycle();

      tally(fail_cfar[0], "up detector");
      tally(fail_cfar[1], "down detector");
      tally(fail_merge, "merge and counts");
      tally(fail_list, "list and read-back");
      $display("case %2d: up %2d+%-3d down %2d+%-3d done after %0d cycles %s", id,
               exp_count[0], exp_over[0], exp_count[1], exp_over[1], done_cycle[0] - last_bin_cycle,
               (fail_cfar[0] | fail_cfar[1] | fail_merge | fail_list) ? "FAILED" : "ok");
    end

    $display("tb_cfar_detlist: CFAR_REF %0d, %0d reads, %0d in the cycle of the write, %0d before it",
             CFAR_REF, reads, same_cycle_reads, early_reads);
    $display("tb_cfar_detlist: CFAR_REF %0d, det_done at most %0d cycles after the last bin", CFAR_REF, worst_done);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
