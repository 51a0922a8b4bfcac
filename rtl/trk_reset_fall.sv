// Falling-edge copy of a reset

module trk_reset_fall (
  input  logic clk,
  input  logic rst_n,
  output logic rst_fall_n
);

  // Sample the reset at the falling edge. The kit's falling-edge flop is
  // placed here by name, because synthesis builds one from an inverter and a
  // rising-edge flop, and the clock tree scripts take only registers and
  // clock gates as sinks of a gated clock.
  sky130_fd_sc_hd__dfrtn_1 u_flop (
    .CLK_N   (clk),
    .D       (rst_n),
    .RESET_B (1'b1),
    .Q       (rst_fall_n)
  );

endmodule
