// Leading-zero count of the 78-bit sum magnitude, as a binary tree.
module exu_fma_lzc (
  input  logic [77:0] value,
  output logic [6:0]  count        // 78 when value is zero
);

  // A one below the value stops the count at 78.
  logic [127:0] padded;
  logic         found [8][128];
  logic [6:0]   zeros [8][128];

  assign padded = {value, 1'b1, 49'b0};

  always_comb begin
    for (int g = 0; g < 128; g++) begin
      found[0][g] = padded[g];
      zeros[0][g] = '0;
    end

    for (int k = 1; k < 8; k++) begin
      for (int g = 0; g < 128; g++) begin
        found[k][g] = 1'b0;
        zeros[k][g] = '0;
      end
      for (int g = 0; g < (128 >> k); g++) begin
        found[k][g] = found[k-1][2*g+1] | found[k-1][2*g];
        if (found[k-1][2*g+1]) begin
          zeros[k][g] = zeros[k-1][2*g+1];
        end else begin
          zeros[k][g] = zeros[k-1][2*g] | (7'd1 << (k - 1));
        end
      end
    end

    count = zeros[7][0];
  end

endmodule
