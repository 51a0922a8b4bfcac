// NAND2 clock multiplexer

module trk_clock_mux (
  input  logic clk_a,
  input  logic en_a,
  input  logic clk_b,
  input  logic en_b,
  output logic clk_out
);

  logic leg_a_n;
  logic leg_b_n;

  // Pass every edge through one rising and one falling NAND2 transition,
  // so that the duty cycle of both legs is kept.
  (* keep, dont_touch = "true" *)
  sky130_fd_sc_hd__nand2_4 u_nand_a (
    .A (clk_a),
    .B (en_a),
    .Y (leg_a_n)
  );

  (* keep, dont_touch = "true" *)
  sky130_fd_sc_hd__nand2_4 u_nand_b (
    .A (clk_b),
    .B (en_b),
    .Y (leg_b_n)
  );

  (* keep, dont_touch = "true" *)
  sky130_fd_sc_hd__nand2_4 u_nand_out (
    .A (leg_a_n),
    .B (leg_b_n),
    .Y (clk_out)
  );

endmodule
