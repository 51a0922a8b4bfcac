// Tracker shared multiplier

module trk_tracker_mul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [16:0] x,
  input  logic        [23:0] y,
  output logic signed [40:0] product
);

  // Sum of the sign offsets of the nine rows, modulo 2^41
  localparam logic [40:0] SIGN_OFFSET = 41'h155_5600_0000;

  logic [18:0] x_ext;
  logic [2:0]  triple [9];
  logic [8:0]  one;
  logic [8:0]  two;
  logic [8:0]  neg;
  logic [24:0] magnitude [9];
  logic [25:0] digit_row [9];
  logic [40:0] negates;
  logic [40:0] rows [10];
  logic [40:0] level1 [7];
  logic [40:0] level2 [5];
  logic [40:0] level3 [4];
  logic [40:0] partial_q [4];
  logic [40:0] level4 [3];
  logic [40:0] level5 [2];

  function automatic logic [40:0] csa_sum(logic [40:0] a, logic [40:0] b, logic [40:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [40:0] csa_carry(logic [40:0] a, logic [40:0] b, logic [40:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Recode x in radix 4, one digit from -2 to 2 for each pair of bits. A
  // negative row is inverted and its one is added in the last row. The sign
  // bit of every row is inverted, and the last row adds back the offset.
  assign x_ext = {x[16], x, 1'b0};

  always_comb begin
    negates = '0;
    for (int k = 0; k < 9; k++) begin
      triple[k]       = x_ext[2*k +: 3];
      one[k]          = triple[k][1] ^ triple[k][0];
      two[k]          = (triple[k][2] & ~triple[k][1] & ~triple[k][0])
                        | (~triple[k][2] & triple[k][1] & triple[k][0]);
      neg[k]          = triple[k][2];
      magnitude[k]    = ({1'b0, y} & {25{one[k]}}) | ({y, 1'b0} & {25{two[k]}});
      digit_row[k]    = {1'b0, magnitude[k]} ^ {26{neg[k]}};
      digit_row[k][25] = ~digit_row[k][25];
      rows[k]         = {15'd0, digit_row[k]} << (2 * k);
      negates[2*k]    = neg[k];
    end
    rows[9] = SIGN_OFFSET | negates;
  end

  // Reduce 10 rows to 4
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      level1[2*k]   = csa_sum(rows[3*k], rows[3*k+1], rows[3*k+2]);
      level1[2*k+1] = csa_carry(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    level1[6] = rows[9];

    for (int k = 0; k < 2; k++) begin
      level2[2*k]   = csa_sum(level1[3*k], level1[3*k+1], level1[3*k+2]);
      level2[2*k+1] = csa_carry(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    level2[4] = level1[6];

    level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        partial_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        partial_q[k] <= level3[k];
      end
    end
  end

  // Reduce 4 rows to 2 and add
  always_comb begin
    level4[0] = csa_sum(partial_q[0], partial_q[1], partial_q[2]);
    level4[1] = csa_carry(partial_q[0], partial_q[1], partial_q[2]);
    level4[2] = partial_q[3];
    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= level5[0] + level5[1];
    end
  end

endmodule
