// Clock gate with test enable

module trk_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  (* keep, dont_touch = "true" *)
  sky130_fd_sc_hd__sdlclkp_4 u_icg (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
