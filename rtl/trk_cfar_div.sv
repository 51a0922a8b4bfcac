// Pipelined interpolation divider

module trk_cfar_div #(
  parameter int WIDTH = 26,
  parameter int STEPS = 6,
  parameter int TAG_W = 27
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] num,
  input  logic [WIDTH-1:0] den,
  input  logic [TAG_W-1:0] tag,
  output logic [STEPS-1:0] quot,
  output logic [TAG_W-1:0] quot_tag
);

  // Stage registers. The last stage has no remainder or divisor register.
  logic [WIDTH-1:0] rem_q  [STEPS-1];
  logic [WIDTH-1:0] den_q  [STEPS-1];
  logic [STEPS-1:0] quot_q [STEPS];
  logic [TAG_W-1:0] tag_q  [STEPS];

  // Stage inputs and trial subtractions
  logic [WIDTH-1:0] rem_in [STEPS];
  logic [WIDTH-1:0] den_in [STEPS];
  logic [WIDTH:0]   trial  [STEPS];
  logic [STEPS-1:0] fits;

  assign rem_in[0] = num;
  assign den_in[0] = den;

  for (genvar s = 1; s < STEPS; s++) begin : g_link
    assign rem_in[s] = rem_q[s-1];
    assign den_in[s] = den_q[s-1];
  end

  // Restoring division, one quotient bit per stage. The numerator is below
  // the denominator, so every remainder stays below it and fits WIDTH bits.
  for (genvar s = 0; s < STEPS; s++) begin : g_trial
    assign trial[s] = {rem_in[s], 1'b0} - {1'b0, den_in[s]};
    assign fits[s]  = ~trial[s][WIDTH];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STEPS - 1; s++) begin
        rem_q[s] <= '0;
        den_q[s] <= '0;
      end
      for (int s = 0; s < STEPS; s++) begin
        quot_q[s] <= '0;
        tag_q[s]  <= '0;
      end
    end else begin
      for (int s = 0; s < STEPS - 1; s++) begin
        rem_q[s] <= fits[s] ? trial[s][WIDTH-1:0] : {rem_in[s][WIDTH-2:0], 1'b0};
        den_q[s] <= den_in[s];
      end
      quot_q[0] <= STEPS'(fits[0]);
      tag_q[0]  <= tag;
      for (int s = 1; s < STEPS; s++) begin
        quot_q[s] <= {quot_q[s-1][STEPS-2:0], fits[s]};
        tag_q[s]  <= tag_q[s-1];
      end
    end
  end

  assign quot     = quot_q[STEPS-1];
  assign quot_tag = tag_q[STEPS-1];

endmodule
