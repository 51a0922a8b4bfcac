// Tracker reciprocal divider

module trk_tracker_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] slope,
  input  logic [19:0] dt,
  output logic [16:0] recip,
  output logic [16:0] rdt,
  output logic        rdt_ready
);

  logic        running;
  logic        second;
  logic [4:0]  step;
  logic [23:0] divisor;
  logic [23:0] remainder;
  logic [16:0] quotient;
  logic [24:0] shifted;
  logic [24:0] trial;
  logic        fits;
  logic [23:0] remainder_next;
  logic [16:0] quotient_next;

  // Restoring division of a power of two, one quotient bit per cycle.
  // Both quotients fit 17 bits, so the remainder starts at the numerator
  // shifted right by 17, which is below the divisor.
  assign shifted        = {remainder, 1'b0};
  assign trial          = shifted - {1'b0, divisor};
  assign fits           = ~trial[24];
  assign remainder_next = fits ? trial[23:0] : shifted[23:0];
  assign quotient_next  = {quotient[15:0], fits};

  // Divide 2^32 by the slope, then 2^27 by the interval, each limited from below
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      second    <= 1'b0;
      step      <= '0;
      divisor   <= '0;
      remainder <= '0;
      quotient  <= '0;
      recip     <= '0;
      rdt_ready <= 1'b0;
    end else if (start) begin
      running   <= 1'b1;
      second    <= 1'b0;
      step      <= '0;
      divisor   <= (slope[23:16] == 8'd0) ? 24'h010000 : slope;
      remainder <= 24'd1 << 15;
      rdt_ready <= 1'b0;
    end else if (running) begin
      quotient <= quotient_next;
      if (step == 5'd16) begin
        step <= '0;
        if (second) begin
          running   <= 1'b0;
          rdt_ready <= 1'b1;
        end else begin
          second    <= 1'b1;
          divisor   <= (dt[19:11] == 9'd0) ? 24'd2048 : {4'd0, dt};
          remainder <= 24'd1 << 10;
          recip     <= quotient_next;
        end
      end else begin
        step      <= step + 5'd1;
        remainder <= remainder_next;
      end
    end
  end

  assign rdt = quotient;

endmodule
