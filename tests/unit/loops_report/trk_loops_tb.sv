// Loops unit testbench

`timescale 1ns/1ps

module trk_loops_tb;

  localparam int FIELDS    = 24;
  localparam int MAX_PAIRS = 4000;
  localparam int UPDATE_AFTER_SAMPLE = 757;

  logic [31:0] records [1 + MAX_PAIRS * FIELDS];

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        pair_done = 1'b0;
  logic        trk_done = 1'b0;
  logic        lead_valid = 1'b0;
  logic [2:0]  lead_id = '0;
  logic        lead_hit = 1'b0;
  logic [14:0] lead_pos = '0;
  logic [15:0] lead_amp = '0;
  logic        any_live = 1'b0;
  logic [14:0] cfg_slope_target = '0;
  logic [15:0] cfg_slope_ki = '0;
  logic [15:0] cfg_slope_kp = '0;
  logic [23:0] cfg_slope_min = '0;
  logic [23:0] cfg_slope_max = '0;
  logic [15:0] cfg_gain_target = '0;
  logic [7:0]  cfg_gain_k = '0;
  logic [7:0]  cfg_gain_min = '0;
  logic [7:0]  cfg_gain_max = '0;
  logic [3:0]  cfg_search_hold = '0;
  logic        cfg_search_en = 1'b0;
  logic [23:0] slope_word;
  logic        slope_update;
  logic [7:0]  gain_word;
  logic        gain_update;
  logic        search_restart;
  logic        loop_done;

  trk_loops dut (.*);

  always #5 clk = ~clk;

  int unsigned edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Expected outputs
  int unsigned update_edge = 0;
  logic [23:0] slope_expect = 24'h100000;
  logic [7:0]  gain_expect = 8'h80;
  logic [23:0] slope_pending;
  logic [7:0]  gain_pending;
  logic        restart_pending;
  int          window_errors = 0;
  int          passed = 0;
  int          failed = 0;
  int          reports = 0;

  task automatic mismatch(input string what);
    window_errors++;
    if (reports < 20) begin
      $display("MISMATCH at edge %0d: %s (slope %06h gain %02h update %0b restart %0b, expected slope %06h gain %02h)",
               edge_count, what, slope_word, gain_word, slope_update, search_restart, slope_expect, gain_expect);
      reports++;
    end
  endtask

  // Compare the outputs in the middle of every cycle
  always @(negedge clk) begin
    if (!rst_n) begin
      slope_expect = 24'h100000;
      gain_expect  = 8'h80;
      if (slope_word !== 24'h100000 || gain_word !== 8'h80) begin
        mismatch("reset value");
      end
    end else if (update_edge != 0 && edge_count == update_edge) begin
      slope_expect = slope_pending;
      gain_expect  = gain_pending;
      if (slope_update !== 1'b1 || gain_update !== 1'b1 || loop_done !== 1'b1) begin
        mismatch("missing update pulse");
      end
      if (search_restart !== restart_pending) begin
        mismatch("search restart");
      end
      if (slope_word !== slope_expect || gain_word !== gain_expect) begin
        mismatch("updated words");
      end
    end else begin
      if (slope_update !== 1'b0 || gain_update !== 1'b0 || loop_done !== 1'b0 || search_restart !== 1'b0) begin
        mismatch("pulse outside the update cycle");
      end
      if (slope_word !== slope_expect || gain_word !== gain_expect) begin
        mismatch("words changed outside the update cycle");
      end
    end
  end

  function automatic logic [31:0] field(input int pair, input int index);
    return records[1 + pair * FIELDS + index];
  endfunction

  task automatic close_window();
    if (window_errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
    window_errors = 0;
  endtask

  initial begin
    int pairs;
    int gap;
    int delay;

    $readmemh("build/loops_report/loops.hex", records);
    pairs = int'(records[0]);
    if (pairs < 1 || pairs > MAX_PAIRS) begin
      $display("FAIL: bad pair count %0d in build/loops_report/loops.hex", pairs);
      $display("0 passed, 1 failed");
      $finish;
    end
    $display("trk_loops_tb: %0d pairs", pairs);

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    for (int pair = 0; pair < pairs; pair++) begin
      // Apply a reset between pairs when the record asks for it
      if (field(pair, 0) != 0) begin
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        #1;
      end

      // Present pair_done with the pair's settings
      gap   = int'(field(pair, 1));
      delay = int'(field(pair, 2));
      cfg_slope_target = field(pair, 9)[14:0];
      cfg_slope_ki     = field(pair, 10)[15:0];
      cfg_slope_kp     = field(pair, 11)[15:0];
      cfg_slope_min    = field(pair, 12)[23:0];
      cfg_slope_max    = field(pair, 13)[23:0];
      cfg_gain_target  = field(pair, 14)[15:0];
      cfg_gain_k       = field(pair, 15)[7:0];
      cfg_gain_min     = field(pair, 16)[7:0];
      cfg_gain_max     = field(pair, 17)[7:0];
      cfg_search_hold  = field(pair, 18)[3:0];
      cfg_search_en    = field(pair, 19)[0];
      slope_pending    = field(pair, 20)[23:0];
      gain_pending     = field(pair, 21)[7:0];
      restart_pending  = field(pair, 22)[0];
      pair_done = 1'b1;
      update_edge = edge_count + 1 + UPDATE_AFTER_SAMPLE;
      @(posedge clk);
      #1;
      pair_done = 1'b0;

      // Present the tracker outputs with trk_done
      repeat (delay - 1) @(posedge clk);
      #1;
      lead_valid = field(pair, 3)[0];
      lead_id    = field(pair, 4)[2:0];
      lead_hit   = field(pair, 5)[0];
      lead_pos   = field(pair, 6)[14:0];
      lead_amp   = field(pair, 7)[15:0];
      any_live   = field(pair, 8)[0];
      trk_done   = 1'b1;
      @(posedge clk);
      #1;
      trk_done = 1'b0;

      // Wait for the next pair, past this pair's update
      repeat (gap - 1 - delay) @(posedge clk);
      #1;
      close_window();
      if ((pair + 1) % 500 == 0) begin
        $display("trk_loops_tb: %0d pairs, %0d passed, %0d failed", pair + 1, passed, failed);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
