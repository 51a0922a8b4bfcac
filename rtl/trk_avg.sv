// Spectrum averager

module trk_avg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bin_valid,
  input  logic [8:0]  bin_addr,
  input  logic [23:0] bin_power,
  input  logic        bin_dir,
  input  logic        bin_bank,
  input  logic        bin_add,
  input  logic        bin_write,
  input  logic        pair_done,
  input  logic        tag_band,
  input  logic [3:0]  tag_log2,
  input  logic [23:0] tag_slope,
  input  logic [19:0] tag_dt,
  input  logic [15:0] tag_seq,
  input  logic        leak_valid,
  input  logic        leak_dir,
  input  logic [8:0]  leak_addr,
  input  logic [23:0] leak_data,
  input  logic [1:0]  leak_loaded,
  output logic        scan_start,
  output logic        scan_valid,
  output logic [8:0]  scan_index,
  output logic [23:0] scan_up_power,
  output logic [23:0] scan_dn_power,
  output logic        scan_band,
  output logic [23:0] scan_slope,
  output logic [19:0] scan_dt,
  output logic [15:0] scan_seq,
  output logic        busy
);

  // incoming bin
  logic        acc_bin;
  logic        acc_up_a;
  logic        acc_up_b;
  logic        acc_dn_a;
  logic        acc_dn_b;
  logic        scan_a;
  logic        scan_b;

  // read address registers
  logic        rd_en_leak_up;
  logic        rd_en_leak_dn;
  logic        rd_en_up_a;
  logic        rd_en_up_b;
  logic        rd_en_dn_a;
  logic        rd_en_dn_b;
  logic [8:0]  rd_addr_leak;
  logic [8:0]  rd_addr_a;
  logic [8:0]  rd_addr_b;

  // leakage write
  logic        macro_rst_n;
  logic        leak_wr_en_up;
  logic        leak_wr_en_dn;
  logic [8:0]  leak_wr_addr;
  logic [31:0] leak_wr_data;

  // bin pipeline: address, read, capture
  logic        addr_valid;
  logic        addr_done;
  logic        addr_dir;
  logic        addr_bank;
  logic        addr_add;
  logic        addr_leak_on;
  logic [23:0] addr_power;
  logic [8:0]  addr_index;
  logic        read_valid;
  logic        read_done;
  logic        read_dir;
  logic        read_bank;
  logic        read_add;
  logic        read_leak_on;
  logic [23:0] read_power;
  logic [8:0]  read_index;
  logic        cap_valid;
  logic        cap_done;
  logic        cap_dir;
  logic        cap_bank;
  logic        cap_add;
  logic        cap_leak_on;
  logic [23:0] cap_power;
  logic [8:0]  cap_index;

  // macro read data and capture registers
  logic [7:0]  leak_up_unused;
  logic [7:0]  leak_dn_unused;
  logic [23:0] leak_up_read;
  logic [23:0] leak_dn_read;
  logic [31:0] up_a_read;
  logic [31:0] up_b_read;
  logic [31:0] dn_a_read;
  logic [31:0] dn_b_read;
  logic [23:0] cap_leak_up;
  logic [23:0] cap_leak_dn;
  logic [31:0] cap_up_a;
  logic [31:0] cap_up_b;
  logic [31:0] cap_dn_a;
  logic [31:0] cap_dn_b;

  // write back
  logic        wr_en_up_a;
  logic        wr_en_up_b;
  logic        wr_en_dn_a;
  logic        wr_en_dn_b;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data_up;
  logic [31:0] wr_data_dn;

  // scan
  logic        scan_issue;
  logic [8:0]  scan_count;
  logic        scan_bank;
  logic [3:0]  scan_log2;
  logic        scan_addressed;
  logic        scan_read;
  logic        scan_captured;

  // Decode the macro reads of a bin. The first sweep of a direction does not
  // read its bank, and a direction without leakage does not read the leakage.
  assign acc_bin  = bin_valid & bin_write;
  assign acc_up_a = acc_bin & bin_add & ~bin_dir & ~bin_bank;
  assign acc_up_b = acc_bin & bin_add & ~bin_dir & bin_bank;
  assign acc_dn_a = acc_bin & bin_add & bin_dir & ~bin_bank;
  assign acc_dn_b = acc_bin & bin_add & bin_dir & bin_bank;

  // Port 1 of each bank has two users: the accumulation read while the bank
  // belongs to the pair in progress, and the scan read after its pair has
  // completed. They never meet. The scan reads the bank from 5 to 516 edges
  // after the pair's last bin arrives here, while the pair that follows is
  // accumulated in the other bank and takes at least 1,024 bins, so the
  // bank's next pair cannot open its first sweep before the scan has ended.
  assign scan_a = scan_issue & ~scan_bank;
  assign scan_b = scan_issue & scan_bank;

  // Follow the core reset at the falling edge. The registers in front of the
  // macros take no reset of their own, because a reset that clears them near
  // a rising edge can write a part-cleared word. Their enables clear from
  // this copy instead, half a cycle away from the edge, and their addresses
  // and data keep the last word, so a core reset leaves every entry alone or
  // writes it with its own word.
  trk_reset_fall u_macro_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_fall_n (macro_rst_n)
  );

  // Register the read addresses
  always_ff @(posedge clk or negedge macro_rst_n) begin
    if (!macro_rst_n) begin
      rd_en_leak_up   <= 1'b0;
      rd_en_leak_dn   <= 1'b0;
      rd_en_up_a      <= 1'b0;
      rd_en_up_b      <= 1'b0;
      rd_en_dn_a      <= 1'b0;
      rd_en_dn_b      <= 1'b0;
    end else begin
      rd_en_leak_up   <= acc_bin & ~bin_dir & leak_loaded[0];
      rd_en_leak_dn   <= acc_bin & bin_dir & leak_loaded[1];
      rd_en_up_a      <= acc_up_a | scan_a;
      rd_en_up_b      <= acc_up_b | scan_b;
      rd_en_dn_a      <= acc_dn_a | scan_a;
      rd_en_dn_b      <= acc_dn_b | scan_b;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_leak <= bin_addr;
    rd_addr_a    <= scan_a ? scan_count : bin_addr;
    rd_addr_b    <= scan_b ? scan_count : bin_addr;
  end

  // Register the leakage writes. They take as many edges to the macro as a
  // bin's read does, so a bin always reads the entries written before it.
  always_ff @(posedge clk or negedge macro_rst_n) begin
    if (!macro_rst_n) begin
      leak_wr_en_up <= 1'b0;
      leak_wr_en_dn <= 1'b0;
    end else begin
      leak_wr_en_up <= leak_valid & ~leak_dir;
      leak_wr_en_dn <= leak_valid & leak_dir;
    end
  end

  always_ff @(posedge clk) begin
    leak_wr_addr <= leak_addr;
    leak_wr_data <= {8'd0, leak_data};
  end

  // Carry each bin's bank, first-sweep flag and leakage flag with it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_valid   <= 1'b0;
      addr_done    <= 1'b0;
      addr_dir     <= 1'b0;
      addr_bank    <= 1'b0;
      addr_add     <= 1'b0;
      addr_leak_on <= 1'b0;
      addr_power   <= 24'd0;
      addr_index   <= 9'd0;
      read_valid   <= 1'b0;
      read_done    <= 1'b0;
      read_dir     <= 1'b0;
      read_bank    <= 1'b0;
      read_add     <= 1'b0;
      read_leak_on <= 1'b0;
      read_power   <= 24'd0;
      read_index   <= 9'd0;
      cap_valid    <= 1'b0;
      cap_done     <= 1'b0;
      cap_dir      <= 1'b0;
      cap_bank     <= 1'b0;
      cap_add      <= 1'b0;
      cap_leak_on  <= 1'b0;
      cap_power    <= 24'd0;
      cap_index    <= 9'd0;
    end else begin
      addr_valid   <= acc_bin;
      addr_done    <= pair_done;
      addr_dir     <= bin_dir;
      addr_bank    <= bin_bank;
      addr_add     <= bin_add;
      addr_leak_on <= leak_loaded[bin_dir];
      addr_power   <= bin_power;
      addr_index   <= bin_addr;
      read_valid   <= addr_valid;
      read_done    <= addr_done;
      read_dir     <= addr_dir;
      read_bank    <= addr_bank;
      read_add     <= addr_add;
      read_leak_on <= addr_leak_on;
      read_power   <= addr_power;
      read_index   <= addr_index;
      cap_valid    <= read_valid;
      cap_done     <= read_done;
      cap_dir      <= read_dir;
      cap_bank     <= read_bank;
      cap_add      <= read_add;
      cap_leak_on  <= read_leak_on;
      cap_power    <= read_power;
      cap_index    <= read_index;
    end
  end

  // Up direction macros
  trk_sram_512x32 u_leak_up (
    .clk     (clk),
    .wr_en   (leak_wr_en_up),
    .wr_addr (leak_wr_addr),
    .wr_data (leak_wr_data),
    .rd_en   (rd_en_leak_up),
    .rd_addr (rd_addr_leak),
    .rd_data ({leak_up_unused, leak_up_read})
  );

  trk_sram_512x32 u_bank_up_a (
    .clk     (clk),
    .wr_en   (wr_en_up_a),
    .wr_addr (wr_addr),
    .wr_data (wr_data_up),
    .rd_en   (rd_en_up_a),
    .rd_addr (rd_addr_a),
    .rd_data (up_a_read)
  );

  trk_sram_512x32 u_bank_up_b (
    .clk     (clk),
    .wr_en   (wr_en_up_b),
    .wr_addr (wr_addr),
    .wr_data (wr_data_up),
    .rd_en   (rd_en_up_b),
    .rd_addr (rd_addr_b),
    .rd_data (up_b_read)
  );

  // Down direction macros
  trk_sram_512x32 u_leak_dn (
    .clk     (clk),
    .wr_en   (leak_wr_en_dn),
    .wr_addr (leak_wr_addr),
    .wr_data (leak_wr_data),
    .rd_en   (rd_en_leak_dn),
    .rd_addr (rd_addr_leak),
    .rd_data ({leak_dn_unused, leak_dn_read})
  );

  trk_sram_512x32 u_bank_dn_a (
    .clk     (clk),
    .wr_en   (wr_en_dn_a),
    .wr_addr (wr_addr),
    .wr_data (wr_data_dn),
    .rd_en   (rd_en_dn_a),
    .rd_addr (rd_addr_a),
    .rd_data (dn_a_read)
  );

  trk_sram_512x32 u_bank_dn_b (
    .clk     (clk),
    .wr_en   (wr_en_dn_b),
    .wr_addr (wr_addr),
    .wr_data (wr_data_dn),
    .rd_en   (rd_en_dn_b),
    .rd_addr (rd_addr_b),
    .rd_data (dn_b_read)
  );

  // Capture the read data at the macros' read edge, with no logic in front.
  // The leakage banks hold 24 significant bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_leak_up <= 24'd0;
      cap_leak_dn <= 24'd0;
      cap_up_a    <= 32'd0;
      cap_up_b    <= 32'd0;
      cap_dn_a    <= 32'd0;
      cap_dn_b    <= 32'd0;
    end else begin
      cap_leak_up <= leak_up_read;
      cap_leak_dn <= leak_dn_read;
      cap_up_a    <= up_a_read;
      cap_up_b    <= up_b_read;
      cap_dn_a    <= dn_a_read;
      cap_dn_b    <= dn_b_read;
    end
  end

  // Sum and write back, one lane per direction
  trk_avg_lane u_lane_up (
    .clk         (clk),
    .rst_n       (rst_n),
    .macro_rst_n (macro_rst_n),
    .acc_valid   (cap_valid & ~cap_dir),
    .acc_bank    (cap_bank),
    .acc_add     (cap_add),
    .acc_leak_on (cap_leak_on),
    .acc_power   (cap_power),
    .leak_read   (cap_leak_up),
    .bank_a_read (cap_up_a),
    .bank_b_read (cap_up_b),
    .scan_load   (scan_captured),
    .scan_bank   (scan_bank),
    .scan_log2   (scan_log2),
    .wr_en_a     (wr_en_up_a),
    .wr_en_b     (wr_en_up_b),
    .wr_data     (wr_data_up),
    .scan_power  (scan_up_power)
  );

  trk_avg_lane u_lane_dn (
    .clk         (clk),
    .rst_n       (rst_n),
    .macro_rst_n (macro_rst_n),
    .acc_valid   (cap_valid & cap_dir),
    .acc_bank    (cap_bank),
    .acc_add     (cap_add),
    .acc_leak_on (cap_leak_on),
    .acc_power   (cap_power),
    .leak_read   (cap_leak_dn),
    .bank_a_read (cap_dn_a),
    .bank_b_read (cap_dn_b),
    .scan_load   (scan_captured),
    .scan_bank   (scan_bank),
    .scan_log2   (scan_log2),
    .wr_en_a     (wr_en_dn_a),
    .wr_en_b     (wr_en_dn_b),
    .wr_data     (wr_data_dn),
    .scan_power  (scan_dn_power)
  );

  // Write address of both lanes
  always_ff @(posedge clk) begin
    wr_addr <= cap_index;
  end

  // Start the scan when the pair's last bin enters the write stage, so that
  // the first scan read reaches the macros one edge after the last write.
  // The ingest unit holds the tags until its next completion, which is at
  // least 1,024 cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_start <= 1'b0;
      scan_issue <= 1'b0;
      scan_count <= 9'd0;
      scan_bank  <= 1'b0;
      scan_log2  <= 4'd0;
      scan_band  <= 1'b0;
      scan_slope <= 24'd0;
      scan_dt    <= 20'd0;
      scan_seq   <= 16'd0;
    end else begin
      scan_start <= cap_done;
      if (cap_done) begin
        scan_issue <= 1'b1;
        scan_count <= 9'd0;
        scan_bank  <= cap_bank;
        scan_log2  <= tag_log2;
        scan_band  <= tag_band;
        scan_slope <= tag_slope;
        scan_dt    <= tag_dt;
        scan_seq   <= tag_seq;
      end else if (scan_issue) begin
        scan_issue <= scan_count != 9'd511;
        scan_count <= scan_count + 9'd1;
      end
    end
  end

  // Follow the scan reads through the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_addressed <= 1'b0;
      scan_read      <= 1'b0;
      scan_captured  <= 1'b0;
      scan_valid     <= 1'b0;
      scan_index     <= 9'd0;
    end else begin
      scan_addressed <= scan_issue;
      scan_read      <= scan_addressed;
      scan_captured  <= scan_read;
      scan_valid     <= scan_captured;
      if (scan_captured) begin
        scan_index <= scan_valid ? scan_index + 9'd1 : 9'd0;
      end
    end
  end

  // Hold the clock gate open while any stage holds work
  assign busy = addr_valid | read_valid | cap_valid
              | wr_en_up_a | wr_en_up_b | wr_en_dn_a | wr_en_dn_b
              | leak_wr_en_up | leak_wr_en_dn
              | scan_start | scan_issue | scan_addressed | scan_read
              | scan_captured | scan_valid;

endmodule
