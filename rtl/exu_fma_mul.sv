// Radix-4 Booth multiplier for two 24-bit significands, left in carry-save form.
module exu_fma_mul (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [75:0] sum,
  output logic [75:0] carry        // sum + carry is the product modulo 2**76
);

  // Negative sign extension of rows 0 to 11, modulo 2**76. Bits 25 to 27 are
  // folded into row 0 together with its sign bit.
  localparam logic [75:0] SIGN_FILL = 76'hFFFFFFF555550000000;

  function automatic logic [75:0] csa_sum(input logic [75:0] x, input logic [75:0] y, input logic [75:0] z);
    csa_sum = x ^ y ^ z;
  endfunction

  function automatic logic [75:0] csa_carry(input logic [75:0] x, input logic [75:0] y, input logic [75:0] z);
    csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // BOOTH ROWS
  logic [25:0] digits;
  logic [11:0] neg;
  logic [11:0] one;
  logic [11:0] two;
  logic [24:0] partial [12];
  logic [75:0] rows [13];

  assign digits = {1'b0, multiplier, 1'b0};

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      neg[i] = digits[2*i+2];
      one[i] = digits[2*i+1] ^ digits[2*i];
      two[i] = (digits[2*i+2] & ~digits[2*i+1] & ~digits[2*i]) | (~digits[2*i+2] & digits[2*i+1] & digits[2*i]);
      partial[i] = (({25{one[i]}} & {1'b0, multiplicand}) | ({25{two[i]}} & {multiplicand, 1'b0})) ^ {25{neg[i]}};
    end

    rows[0] = SIGN_FILL | {48'b0, ~neg[0], neg[0], neg[0], partial[0]};
    for (int i = 1; i < 12; i++) begin
      rows[i] = (76'({~neg[i], partial[i]}) << (2 * i)) | (76'(neg[i-1]) << (2 * i - 2));
    end
    rows[12] = (76'({24{multiplier[23]}} & multiplicand) << 24) | (76'(neg[11]) << 22);
  end

  // CARRY-SAVE TREE
  logic [75:0] level1 [9];
  logic [75:0] level2 [6];
  logic [75:0] level3 [4];
  logic [75:0] level4 [3];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2*g] = csa_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level1[2*g+1] = csa_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    sum = csa_sum(level4[0], level4[1], level4[2]);
    carry = csa_carry(level4[0], level4[1], level4[2]);
  end

endmodule
