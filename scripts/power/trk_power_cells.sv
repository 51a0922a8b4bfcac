// Clock gate models for netlist simulation

// The cell Liberty gives no function for its integrated clock gates, so the
// models built from it leave them out. Each latch is open while CLK is low.

module sky130_fd_sc_hd__sdlclkp_1 (output logic GCLK, input logic SCE, input logic GATE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (output logic GCLK, input logic SCE, input logic GATE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (output logic GCLK, input logic SCE, input logic GATE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_1 (output logic GCLK, input logic GATE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_2 (output logic GCLK, input logic GATE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_4 (output logic GCLK, input logic GATE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule
