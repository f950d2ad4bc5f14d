// Fused multiply-add a * b + c in IEEE 754 binary32, rounded to nearest even.
module exu_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result       // combinational from the stage 4 registers
);

  // ADDERS
  // Sklansky prefix adder, which returns x + y and x + y + 1. Narrower sums
  // use the low bits, and synthesis removes the rest.
  function automatic logic [159:0] add_compound(input logic [79:0] x, input logic [79:0] y);
    logic [79:0] generate_bit;
    logic [79:0] propagate_bit;
    logic [79:0] group_generate;
    logic [79:0] group_propagate;
    int          low;
    generate_bit = x & y;
    propagate_bit = x ^ y;
    group_generate = generate_bit;
    group_propagate = propagate_bit;
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < 80; i++) begin
        if (((i >> level) & 1) == 1) begin
          low = ((i >> level) << level) - 1;
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[low]);
          group_propagate[i] = group_propagate[i] & group_propagate[low];
        end
      end
    end
    add_compound[79:0] = propagate_bit ^ {group_generate[78:0], 1'b0};
    add_compound[159:80] = propagate_bit ^ {group_generate[78:0] | group_propagate[78:0], 1'b1};
  endfunction

  function automatic logic [79:0] add(input logic [79:0] x, input logic [79:0] y, input logic carry_in);
    logic [159:0] both;
    both = add_compound(x, y);
    add = carry_in ? both[159:80] : both[79:0];
  endfunction

  // Carry-save sum of three exponent terms, as {carry, sum}
  function automatic logic [21:0] exp_csa(input logic [10:0] x, input logic [10:0] y, input logic [10:0] z);
    exp_csa[10:0] = x ^ y ^ z;
    exp_csa[21:11] = {(x[9:0] & y[9:0]) | (x[9:0] & z[9:0]) | (y[9:0] & z[9:0]), 1'b0};
  endfunction

  // STAGE 1: UNPACK
  logic        a_denormal;
  logic        b_denormal;
  logic        c_denormal;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic [23:0] c_mant;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [7:0]  c_exp;

  always_comb begin
    a_denormal = a[30:23] == 8'd0;
    b_denormal = b[30:23] == 8'd0;
    c_denormal = c[30:23] == 8'd0;
    a_zero = a_denormal & (a[22:0] == 23'd0);
    b_zero = b_denormal & (b[22:0] == 23'd0);
    a_inf = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
    b_inf = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
    c_inf = (c[30:23] == 8'hFF) & (c[22:0] == 23'd0);
    a_nan = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
    b_nan = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);
    c_nan = (c[30:23] == 8'hFF) & (c[22:0] != 23'd0);
    a_mant = {~a_denormal, a[22:0]};
    b_mant = {~b_denormal, b[22:0]};
    c_mant = {~c_denormal, c[22:0]};
    a_exp = {a[30:24], a[23] | a_denormal};
    b_exp = {b[30:24], b[23] | b_denormal};
    c_exp = {c[30:24], c[23] | c_denormal};
  end

  // SPECIAL RESULTS
  logic product_sign;
  logic subtract;
  logic product_zero;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  always_comb begin
    product_sign = a[31] ^ b[31];
    subtract = product_sign ^ c[31];
    product_zero = a_zero | b_zero;
    special_nan = a_nan | b_nan | c_nan | (a_inf & b_zero) | (a_zero & b_inf) | ((a_inf | b_inf) & c_inf & subtract);
    special_inf = a_inf | b_inf | c_inf;
    special_sign = (a_inf | b_inf) ? product_sign : c[31];
  end

  // PRODUCT
  logic [75:0] product_sum;
  logic [75:0] product_carry;

  exu_fma_mul u_mul (
    .multiplicand (a_mant),
    .multiplier   (b_mant),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  // ALIGNMENT
  // The sum is formed in an 80-bit window. The product sits at bits 51:4, the
  // addend starts at bits 77:54 and is shifted right towards the product. Bit 0
  // only collects the sticky of the addend bits shifted below bit 1.
  // The exponent of window bit 77 is a_exp + b_exp - 100 while the addend is
  // shifted, and c_exp once the addend sits at the top of the window.
  logic signed [10:0] product_exp;
  logic signed [10:0] shift_raw;
  logic               addend_top;
  logic [6:0]         align_shift;
  logic [8:0]         exp_base;
  logic [77:0]        addend;
  logic               addend_below;
  logic [77:0]        shifted_addend;
  logic               shifted_sticky;
  logic [21:0]        product_rows;
  logic [21:0]        shift_rows;
  logic [21:0]        shift_rows_final;
  logic [21:0]        shift_rows_less;
  logic [10:0]        shift_less_one;    // its sign avoids a zero test of shift_raw

  always_comb begin
    product_rows = exp_csa(11'(a_exp), 11'(b_exp), -11'sd100);
    product_exp = 11'(add(80'(product_rows[10:0]), 80'(product_rows[21:11]), 1'b0));
    shift_rows = exp_csa(11'(a_exp), 11'(b_exp), ~11'(c_exp));
    shift_rows_final = exp_csa(shift_rows[10:0], shift_rows[21:11], -11'sd99);
    shift_raw = 11'(add(80'(shift_rows_final[10:0]), 80'(shift_rows_final[21:11]), 1'b0));
    shift_rows_less = exp_csa(shift_rows[10:0], shift_rows[21:11], -11'sd100);
    shift_less_one = 11'(add(80'(shift_rows_less[10:0]), 80'(shift_rows_less[21:11]), 1'b0));
    addend_top = product_zero | shift_less_one[10];
    addend_below = shift_raw[9:7] != 3'd0;
    exp_base = addend_top ? 9'(c_exp) : product_exp[8:0];

    // The shifter runs on the raw distance, and the two clamps are applied
    // to its output, to keep them off the shifter select lines.
    align_shift = shift_raw[6:0];
    shifted_sticky = 1'b0;
    for (int j = 0; j < 24; j++) begin
      shifted_sticky = shifted_sticky | (c_mant[j] & (7'(j + 54) <= align_shift));
    end
    shifted_addend = {c_mant, 54'd0} >> align_shift;
    if (addend_top) begin
      addend = {c_mant, 54'd0};
    end else if (addend_below) begin
      addend = {77'd0, c_mant != 24'd0};
    end else begin
      addend = {shifted_addend[77:1], shifted_sticky};
    end
  end

  logic [75:0] s1_product_sum;
  logic [75:0] s1_product_carry;
  logic [77:0] s1_addend;
  logic        s1_subtract;
  logic        s1_product_sign;
  logic        s1_zero_sign;
  logic [8:0]  s1_exp_base;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_product_sum <= product_sum;
    s1_product_carry <= product_carry;
    s1_addend <= addend;
    s1_subtract <= subtract;
    s1_product_sign <= product_sign;
    s1_zero_sign <= product_sign & c[31];
    s1_exp_base <= exp_base;
    s1_nan <= special_nan;
    s1_inf <= special_inf;
    s1_inf_sign <= special_sign;
  end

  // STAGE 2: ADD
  // A subtraction adds the inverted addend. The sum plus one is the difference,
  // and when that is negative the inverted plain sum is its magnitude.
  logic [79:0] window_sum;
  logic [79:0] window_carry;
  logic [79:0] window_addend;
  logic [79:0] add_sum;
  logic [79:0] add_carry;
  logic [79:0] sum_plus_zero;
  logic [79:0] sum_plus_one;
  logic        negative;

  always_comb begin
    window_sum = {s1_product_sum, 4'd0};
    window_carry = {s1_product_carry, 4'd0};
    window_addend = {2'd0, s1_addend} ^ {80{s1_subtract}};
    add_sum = window_sum ^ window_carry ^ window_addend;
    add_carry = {(window_sum[78:0] & window_carry[78:0]) | (window_sum[78:0] & window_addend[78:0]) | (window_carry[78:0] & window_addend[78:0]), 1'b0};
    {sum_plus_one, sum_plus_zero} = add_compound(add_sum, add_carry);
    negative = s1_subtract & sum_plus_one[79];
  end

  // Both sums are kept and chosen in stage 3, which keeps the fanout of the
  // sign off the adder stage.
  logic [77:0] s2_sum_plus_zero;
  logic [77:0] s2_sum_plus_one;
  logic        s2_subtract;
  logic        s2_negative;
  logic        s2_sign;
  logic        s2_zero_sign;
  logic [8:0]  s2_exp_base;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_sum_plus_zero <= sum_plus_zero[77:0];
    s2_sum_plus_one <= sum_plus_one[77:0];
    s2_subtract <= s1_subtract;
    s2_negative <= negative;
    s2_sign <= s1_product_sign ^ negative;
    s2_zero_sign <= s1_zero_sign;
    s2_exp_base <= s1_exp_base;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // STAGE 3: MAGNITUDE AND LEADING ZEROS
  // The shift is capped at exp_base - 1, so that the exponent never drops
  // below 1 and small results stay subnormal. The trailing zeros give the
  // sticky bit in stage 4 without shifting the low bits.
  logic [77:0] magnitude;
  logic [77:0] reversed;
  logic [6:0]  leading;
  logic [6:0]  trailing;
  logic [9:0]  limit;
  logic [9:0]  limit_margin;
  logic [6:0]  norm_shift;

  always_comb begin
    if (!s2_subtract) begin
      magnitude = s2_sum_plus_zero;
    end else if (s2_negative) begin
      magnitude = ~s2_sum_plus_zero;
    end else begin
      magnitude = s2_sum_plus_one;
    end
    for (int k = 0; k < 78; k++) begin
      reversed[k] = magnitude[77-k];
    end
  end

  exu_fma_lzc u_leading (
    .value (magnitude),
    .count (leading)
  );

  exu_fma_lzc u_trailing (
    .value (reversed),
    .count (trailing)
  );

  always_comb begin
    limit = 10'(add(80'(s2_exp_base), '1, 1'b0));
    limit_margin = 10'(add(80'(limit), ~80'(leading), 1'b1));
    norm_shift = limit_margin[9] ? limit[6:0] : leading;
  end

  logic [77:0] s3_magnitude;
  logic [6:0]  s3_shift;
  logic [6:0]  s3_trailing;
  logic        s3_sign;
  logic        s3_zero_sign;
  logic [8:0]  s3_exp_base;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;

  always_ff @(posedge clk) begin
    s3_magnitude <= magnitude;
    s3_shift <= norm_shift;
    s3_trailing <= trailing;
    s3_sign <= s2_sign;
    s3_zero_sign <= s2_zero_sign;
    s3_exp_base <= s2_exp_base;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
  end

  // STAGE 4: NORMALIZE
  // Only the top 25 bits of the shifted magnitude are built. A one is left
  // below the round bit when the trailing zeros and the shift sum to less
  // than 53.
  logic [77:0] normalized;
  logic [9:0]  exp_result;
  logic [7:0]  low_end;
  logic        sticky;
  logic        exact_zero;

  always_comb begin
    normalized = s3_magnitude << s3_shift;
    exp_result = 10'(add(80'(s3_exp_base), ~80'(s3_shift), 1'b1));
    low_end = 8'(add(80'(s3_trailing), 80'(s3_shift), 1'b0));
    sticky = low_end < 8'd53;
    exact_zero = normalized[77:53] == 25'd0 && !sticky;
  end

  logic [23:0] s4_mant;
  logic        s4_round;
  logic        s4_sticky;
  logic [7:0]  s4_exp;
  logic        s4_overflow;
  logic        s4_sign;
  logic        s4_nan;
  logic        s4_inf;
  logic        s4_inf_sign;

  always_ff @(posedge clk) begin
    s4_mant <= normalized[77:54];
    s4_round <= normalized[53];
    s4_sticky <= sticky;
    s4_exp <= normalized[77] ? exp_result[7:0] : 8'd0;
    s4_overflow <= normalized[77] & ((exp_result[9:8] != 2'd0) | (exp_result[7:0] == 8'hFF));
    s4_sign <= exact_zero ? s3_zero_sign : s3_sign;
    s4_nan <= s3_nan;
    s4_inf <= s3_inf;
    s4_inf_sign <= s3_inf_sign;
  end

  // STAGE 5: ROUND AND PACK
  // A carry out of the fraction moves into the exponent, which also turns the
  // largest subnormal into the smallest normal and the largest finite into
  // infinity.
  logic        round_up;
  logic [30:0] rounded;

  always_comb begin
    round_up = s4_round & (s4_sticky | s4_mant[0]);
    rounded = 31'(add(80'({s4_exp, s4_mant[22:0]}), 80'd0, round_up));
    if (s4_nan) begin
      result = 32'h7FC00000;
    end else if (s4_inf) begin
      result = {s4_inf_sign, 31'h7F800000};
    end else if (s4_overflow) begin
      result = {s4_sign, 31'h7F800000};
    end else begin
      result = {s4_sign, rounded};
    end
  end

endmodule
