// SRAM wrapper and model testbench

`timescale 1ns / 1ps

module tb_sram;

  logic        clk = 1'b0;
  logic        wr_en = 1'b0;
  logic [8:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic [8:0]  rd_addr = '0;
  logic [31:0] rd_data_512;
  logic [31:0] rd_data_256;

  // Bare model for the byte mask and port 0 reads
  logic        csb0 = 1'b1;
  logic        web0 = 1'b1;
  logic [3:0]  wmask0 = 4'h0;
  logic [7:0]  addr0 = '0;
  logic [31:0] din0 = '0;
  logic [31:0] dout0;
  logic        csb1 = 1'b1;
  logic [7:0]  addr1 = '0;
  logic [31:0] dout1;

  trk_sram_512x32 u_sram_512 (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data_512)
  );

  trk_sram_256x32 u_sram_256 (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr[7:0]),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr[7:0]),
    .rd_data (rd_data_256)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_bare (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(bit ok, string text);
    if (!ok) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL %.1f ns: %s", $realtime, text);
      end
    end
  endtask

  task automatic close(string name);
    if (errors == 0) begin
      $display("pass %s", name);
      passed++;
    end else begin
      $display("FAIL %s: %0d errors", name, errors);
      failed++;
    end
    errors = 0;
  endtask

  always #5.787 clk = ~clk;

  // Read data may change only at a falling edge
  real last_fall = 0.0;
  int  changes = 0;
  int  bad_changes = 0;

  always @(negedge clk) begin
    last_fall = $realtime;
  end

  always @(rd_data_512 or rd_data_256 or dout0 or dout1) begin
    changes++;
    if ($realtime != last_fall || clk !== 1'b0) begin
      bad_changes++;
    end
  end

  logic [31:0] shadow [512];
  logic [31:0] shadow_256 [256];
  bit          written [512];

  initial begin
    bit four_state;
    four_state = $test$plusargs("four_state");

    // Write random words through the wrappers, read them back
    @(posedge clk);
    for (int i = 0; i < 2000; i++) begin
      logic [8:0]  address;
      logic [31:0] data;
      address = 9'($urandom);
      data = $urandom;
      #1.0;
      wr_en = 1'b1;
      wr_addr = address;
      wr_data = data;
      rd_en = 1'b0;
      @(posedge clk);
      shadow[address] = data;
      shadow_256[address[7:0]] = data;
      written[address] = 1'b1;
      #1.0;
      wr_en = 1'b0;
      rd_en = 1'b1;
      rd_addr = 9'($urandom);
      if (!written[rd_addr]) begin
        rd_addr = address;
      end
      address = rd_addr;
      @(posedge clk);
      #1.0;
      rd_en = 1'b0;
      // Data arrives after the falling edge and is taken at the next rising edge
      @(posedge clk);
      check(rd_data_512 === shadow[address], $sformatf("512x32 address %0d", address));
      check(rd_data_256 === shadow_256[address[7:0]], $sformatf("256x32 address %0d", address[7:0]));
    end
    close("write then read");

    // Hold read data while the read port is idle
    begin
      logic [31:0] held;
      held = rd_data_512;
      #1.0;
      wr_en = 1'b1;
      wr_addr = rd_addr;
      wr_data = ~held;
      repeat (5) @(posedge clk);
      #1.0;
      wr_en = 1'b0;
      repeat (3) @(posedge clk);
      check(rd_data_512 === held, "read data changed while the read port was idle");
      shadow[wr_addr] = ~held;
      shadow_256[wr_addr[7:0]] = ~held;
    end
    close("read data held");

    // Write bytes under a mask, read on both ports of the bare model
    #1.0;
    csb0 = 1'b0;
    web0 = 1'b0;
    wmask0 = 4'hF;
    addr0 = 8'd7;
    din0 = 32'h11223344;
    @(posedge clk);
    #1.0;
    wmask0 = 4'b0101;
    din0 = 32'hAABBCCDD;
    @(posedge clk);
    #1.0;
    web0 = 1'b1;
    @(posedge clk);
    #1.0;
    csb0 = 1'b1;
    csb1 = 1'b0;
    addr1 = 8'd7;
    @(posedge clk);
    check(dout0 === 32'h11BB33DD, $sformatf("port 0 read %h", dout0));
    #1.0;
    csb1 = 1'b1;
    @(posedge clk);
    check(dout1 === 32'h11BB33DD, $sformatf("port 1 read %h", dout1));
    close("byte mask and port 0 read");

    // A read of the address being written has no defined value
    #1.0;
    csb0 = 1'b0;
    web0 = 1'b0;
    wmask0 = 4'b0011;
    din0 = 32'h55667788;
    csb1 = 1'b0;
    @(posedge clk);
    #1.0;
    csb0 = 1'b1;
    csb1 = 1'b1;
    @(posedge clk);
    if (four_state) begin
      check(dout1[15:0] === 16'hxxxx && dout1[31:16] === 16'h11BB, $sformatf("collision read %h", dout1));
    end
    close("read during write");

    check(changes > 1000 && bad_changes == 0, $sformatf("%0d of %0d changes off a falling edge", bad_changes, changes));
    close("read data changes only at a falling edge");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
