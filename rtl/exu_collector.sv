// Operand sets of a lane pair, the operand select and its parity check.
module exu_collector
  import exu_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,

  input  logic                               cap_valid,
  input  logic [1:0]                         cap_set,
  input  logic [SB-1:0]                      cap_slot,
  input  logic [2:0]                         cap_src_en,
  input  logic [LANES-1:0][2:0][WORD-1:0]    cap_word,

  input  logic [1:0]                         sel_set,
  input  logic [SB-1:0]                      sel_slot,
  input  logic                               sel_rotated,
  input  logic [LANES-1:0][2:0][WORD-1:0]    rot_word,

  output logic [LANES-1:0][2:0][WORD-1:0]    operand,      // lane operand register
  output logic [LANES-1:0][2:0]              parity_error
);

  logic [LANES-1:0][WORD-1:0] held [SETS][SLOTS][3];

  // OPERAND SETS
  for (genvar k = 0; k < SETS; k++) begin : g_set
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      for (genvar s = 0; s < 3; s++) begin : g_src
        logic gclk;

        exu_clock_gate u_gate (
          .clk    (clk),
          .enable (cap_valid && cap_src_en[s] && cap_set == 2'(k) && cap_slot == SB'(i)),
          .scan_en(scan_en),
          .gclk   (gclk)
        );

        logic [LANES-1:0][WORD-1:0] word;

        always_ff @(posedge gclk) begin
          for (int j = 0; j < LANES; j++) begin
            word[j] <= cap_word[j][s];
          end
        end

        assign held[k][i][s] = word;
      end
    end
  end

  // SELECT
  logic [LANES-1:0][2:0][WORD-1:0] selected;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int s = 0; s < 3; s++) begin
        selected[j][s] = sel_rotated ? rot_word[j][s] : held[sel_set][sel_slot][s][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    operand <= selected;
  end

  // PARITY CHECK
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int s = 0; s < 3; s++) begin
        parity_error[j][s] = operand[j][s] != with_parity(operand[j][s][31:0]);
      end
    end
  end

endmodule
