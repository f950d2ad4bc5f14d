// One execution lane: the fused multiply-add and the integer operations, five cycles deep.
module exu_lane
  import exu_pkg::*;
(
  input  logic        clk,
  input  logic        in_valid,
  input  logic [5:0]  in_opcode,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  input  logic [31:0] in_imm,
  input  logic [4:0]  in_thread,
  input  logic        in_flip,
  output logic        out_valid,
  output logic [33:0] out_word
);

  // FLOATING-POINT OPERANDS
  // FMUL adds -0.0 so that a zero product keeps its sign, and FADD multiplies by 1.0.
  logic        is_float;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [31:0] fma_result;

  always_comb begin
    is_float = (in_opcode == OP_FFMA) | (in_opcode == OP_FMUL) | (in_opcode == OP_FADD);
    case (in_opcode)
      OP_FMUL: begin
        fma_b = in_b;
        fma_c = 32'h80000000;
      end
      OP_FADD: begin
        fma_b = 32'h3F800000;
        fma_c = in_b;
      end
      default: begin
        fma_b = in_b;
        fma_c = in_c;
      end
    endcase
  end

  exu_fma u_fma (
    .clk    (clk),
    .a      (in_a),
    .b      (fma_b),
    .c      (fma_c),
    .result (fma_result)
  );

  // INTEGER RESULT
  logic [31:0] alu_result;

  exu_alu u_alu (
    .opcode (in_opcode),
    .a      (in_a),
    .b      (in_b),
    .c      (in_c),
    .imm    (in_imm),
    .thread (in_thread),
    .result (alu_result)
  );

  // DELAY LINES
  logic [31:0] alu_delay [4];
  logic [3:0]  float_delay;
  logic [3:0]  flip_delay;
  logic [3:0]  valid_delay;

  always_ff @(posedge clk) begin
    alu_delay[0] <= alu_result;
    float_delay[0] <= is_float;
    flip_delay[0] <= in_flip;
    valid_delay[0] <= in_valid;
    for (int i = 1; i < 4; i++) begin
      alu_delay[i] <= alu_delay[i-1];
      float_delay[i] <= float_delay[i-1];
      flip_delay[i] <= flip_delay[i-1];
      valid_delay[i] <= valid_delay[i-1];
    end
  end

  // RESULT REGISTER
  // Parity is taken before the flip, so an injected error also breaks parity.
  logic [31:0] data;

  assign data = float_delay[3] ? fma_result : alu_delay[3];

  always_ff @(posedge clk) begin
    out_valid <= valid_delay[3];
    out_word <= with_parity(data) ^ 34'(flip_delay[3]);
  end

endmodule
