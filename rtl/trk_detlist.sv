// Detection list

module trk_detlist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_start,
  input  logic [15:0] scan_seq,
  input  logic        det_up_valid,
  input  logic [31:0] det_up_word,
  input  logic        det_up_done,
  input  logic [7:0]  det_up_over,
  input  logic        det_dn_valid,
  input  logic [31:0] det_dn_word,
  input  logic        det_dn_done,
  input  logic [7:0]  det_dn_over,
  output logic        trk_det_valid,
  output logic [31:0] trk_det_word,
  output logic        trk_scan_done,
  output logic [6:0]  up_count,
  output logic [6:0]  dn_count,
  output logic [8:0]  over_count,
  input  logic        rb_req,
  input  logic [7:0]  rb_addr,
  output logic        rb_ack,
  output logic [31:0] rb_data,
  output logic        busy
);

  // Merge queue
  logic        wait_valid;
  logic [31:0] wait_word;
  logic        take_valid;
  logic        take_dir;
  logic [31:0] take_word;
  logic [5:0]  take_index;
  logic [7:0]  take_addr;
  logic [7:0]  list_addr;
  logic        macro_rst_n;

  // Scan completion
  logic        up_seen;
  logic        dn_seen;
  logic        finish;
  logic        scan_busy;
  logic        scan_busy_next;

  // Read-back
  logic        collide;
  logic        rd_en;
  logic        rd_defer;
  logic [7:0]  rd_addr;
  logic        rd_ack;
  logic [31:0] rd_data;

  // Take an up detection first. Each detector gives at most one detection
  // every two cycles, so when both arrive together the down one waits a
  // single cycle, in which nothing new arrives.
  assign take_valid = wait_valid | det_up_valid | det_dn_valid;
  assign take_dir   = ~det_up_valid;
  assign take_word  = det_up_valid ? det_up_word : (wait_valid ? wait_word : det_dn_word);
  assign take_index = take_dir ? dn_count[5:0] : up_count[5:0];
  assign take_addr  = {scan_seq[0], take_dir, take_index};

  // Follow the core reset at the falling edge. The registers in front of the
  // macro take no reset of their own, because a reset that clears them near
  // a rising edge can write a part-cleared word. Their enables clear from
  // this copy instead, half a cycle away from the edge, and the address and
  // data keep the last word.
  trk_reset_fall u_macro_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_fall_n (macro_rst_n)
  );

  // Write the list and pass the detection on in the same cycle
  always_ff @(posedge clk or negedge macro_rst_n) begin
    if (!macro_rst_n) begin
      trk_det_valid <= 1'b0;
    end else begin
      trk_det_valid <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    trk_det_word <= take_word;
    list_addr    <= take_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid    <= 1'b0;
      wait_word     <= '0;
      up_count      <= '0;
      dn_count      <= '0;
    end else begin
      wait_valid    <= det_up_valid & det_dn_valid;
      wait_word     <= det_dn_word;
      if (scan_start) begin
        up_count <= '0;
        dn_count <= '0;
      end else if (take_valid & take_dir) begin
        dn_count <= dn_count + 7'd1;
      end else if (take_valid) begin
        up_count <= up_count + 7'd1;
      end
    end
  end

  // Finish the scan once both detectors are done. A done pulse comes at least
  // one cycle after the last detection and is seen a cycle later, by which
  // time a waiting detection has been written.
  assign finish         = up_seen & dn_seen;
  assign scan_busy_next = scan_start | (scan_busy & ~finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_seen       <= 1'b0;
      dn_seen       <= 1'b0;
      over_count    <= '0;
      trk_scan_done <= 1'b0;
      scan_busy     <= 1'b0;
    end else begin
      trk_scan_done <= finish;
      scan_busy     <= scan_busy_next;
      if (scan_start | finish) begin
        up_seen <= 1'b0;
        dn_seen <= 1'b0;
      end else begin
        up_seen <= up_seen | det_up_done;
        dn_seen <= dn_seen | det_dn_done;
      end
      if (scan_start) begin
        over_count <= '0;
      end else begin
        over_count <= over_count
                    + (det_up_done ? 9'(det_up_over) : 9'd0)
                    + (det_dn_done ? 9'(det_dn_over) : 9'd0);
      end
    end
  end

  // Read one cycle after the request. If the list writes the same entry in
  // that cycle, read one cycle later, because the macro gives no defined
  // data for a read and a write of one address in the same cycle.
  assign collide = take_valid & (take_addr == rb_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_defer <= 1'b0;
      rd_ack   <= 1'b0;
      rb_ack   <= 1'b0;
      busy     <= 1'b0;
    end else begin
      rd_defer <= rb_req & collide;
      rd_ack   <= rd_en;
      rb_ack   <= rd_ack;
      busy     <= scan_busy_next | rb_req | rd_defer | rd_en | rd_ack;
    end
  end

  always_ff @(posedge clk or negedge macro_rst_n) begin
    if (!macro_rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= (rb_req & ~collide) | rd_defer;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_req) begin
      rd_addr <= rb_addr;
    end
  end

  // Capture read data at the macro with no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_data <= '0;
    end else begin
      rb_data <= rd_data;
    end
  end

  trk_sram_256x32 u_list (
    .clk     (clk),
    .wr_en   (trk_det_valid),
    .wr_addr (list_addr),
    .wr_data (trk_det_word),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

endmodule
