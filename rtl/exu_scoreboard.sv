// Reservation bits of the eight warps' 32 registers.
module exu_scoreboard (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       set_valid,
  input  logic [2:0] set_warp,
  input  logic [4:0] set_reg,

  input  logic [2:0] clear_valid,   // fault decision, release write, load completion
  input  logic [8:0] clear_warp,
  input  logic [14:0] clear_reg,

  input  logic [2:0] check_warp,
  input  logic [3:0] check_en,      // {dst, c, b, a}
  input  logic [19:0] check_reg,
  output logic       check_hit
);

  logic [255:0] reserved;
  logic [255:0] cleared;

  always_comb begin
    cleared = '0;
    for (int k = 0; k < 3; k++) begin
      if (clear_valid[k]) begin
        cleared[{clear_warp[3*k +: 3], clear_reg[5*k +: 5]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved & ~cleared;
      if (set_valid) begin
        reserved[{set_warp, set_reg}] <= 1'b1;
      end
    end
  end

  // LOOKUP
  always_comb begin
    check_hit = 1'b0;
    for (int k = 0; k < 4; k++) begin
      check_hit |= check_en[k] && reserved[{check_warp, check_reg[5*k +: 5]}];
    end
  end

  // A register is reserved again only after it was free at the hazard check
  always_ff @(posedge clk) begin
    if (rst_n && set_valid) begin
      assert (!reserved[{set_warp, set_reg}]);
    end
  end

endmodule
