// Behavioural model of the 256x32 SRAM macro

// Both SRAM models carry this package under one guard, because the unit benches
// and the netlist scripts compile either model alone or both together.
`ifndef SRAM_CLOCK_EDGES
`define SRAM_CLOCK_EDGES
package sram_clock_edges;

  string       names [$];
  int unsigned edges [$];

  function automatic int add_model(string name);
    names.push_back(name);
    edges.push_back(0);
    return edges.size() - 1;
  endfunction

endpackage
`endif

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [7:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [7:0]  addr1_q;
  logic        port0_write;
  logic        collision;

  // Register every input at the rising edge of its port clock
  always_ff @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  always_ff @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  assign port0_write = !csb0_q && !web0_q;
  assign collision   = port0_write && !csb1_q && addr0_q == addr1_q;

  // Write and read port 0 at the falling edge
  always @(negedge clk0) begin
    if (port0_write) begin
      for (int i = 0; i < 4; i++) begin
        if (wmask0_q[i]) begin
          memory[addr0_q][8*i +: 8] <= din0_q[8*i +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= memory[addr0_q];
    end
  end

  // Read port 1 at the falling edge. A byte that port 0 writes at the same
  // address in the same cycle has no defined value and reads as X.
  always @(negedge clk1) begin
    if (!csb1_q) begin
      for (int i = 0; i < 4; i++) begin
        if (collision && wmask0_q[i]) begin
          dout1[8*i +: 8] <= 8'bx;
        end else begin
          dout1[8*i +: 8] <= memory[addr1_q][8*i +: 8];
        end
      end
    end
  end

  // Count the clock edges for the testbench
  import sram_clock_edges::*;

  int clock_index;

  initial clock_index = add_model($sformatf("%m"));

  always @(posedge clk0) edges[clock_index] = edges[clock_index] + 1;
  always @(posedge clk1) edges[clock_index] = edges[clock_index] + 1;

endmodule
