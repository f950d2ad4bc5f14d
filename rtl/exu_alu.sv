// Integer operations of one lane, in a single cycle.
module exu_alu
  import exu_pkg::*;
(
  input  logic [5:0]  opcode,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic [31:0] imm,
  input  logic [4:0]  thread,
  output logic [31:0] result
);

  // Sklansky prefix adder, as {carry out, sum}
  function automatic logic [32:0] add(input logic [31:0] x, input logic [31:0] y, input logic carry_in);
    logic [31:0] generate_bit;
    logic [31:0] propagate_bit;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    int          low;
    generate_bit = x & y;
    propagate_bit = x ^ y;
    group_generate = {generate_bit[31:1], generate_bit[0] | (propagate_bit[0] & carry_in)};
    group_propagate = propagate_bit;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (((i >> level) & 1) == 1) begin
          low = ((i >> level) << level) - 1;
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[low]);
          group_propagate[i] = group_propagate[i] & group_propagate[low];
        end
      end
    end
    add = {group_generate[31], propagate_bit ^ {group_generate[30:0], carry_in}};
  endfunction

  function automatic logic [31:0] reverse(input logic [31:0] x);
    for (int i = 0; i < 32; i++) begin
      reverse[i] = x[31-i];
    end
  endfunction

  // ADDER
  // One adder serves the sums and, as a - b, the compares.
  logic        difference;
  logic [31:0] add_left;
  logic [31:0] add_right;
  logic [32:0] add_result;
  logic        less_unsigned;
  logic        less_signed;

  always_comb begin
    difference = (opcode == OP_ISUB) | (opcode == OP_IMIN) | (opcode == OP_IMAX) | (opcode == OP_SLT) | (opcode == OP_SLTU);
    add_left = (opcode == OP_TID) ? 32'(thread) : a;
    if (difference) begin
      add_right = ~b;
    end else if ((opcode == OP_IADDI) | (opcode == OP_TID)) begin
      add_right = imm;
    end else begin
      add_right = b;
    end
    add_result = add(add_left, add_right, difference);
    less_unsigned = ~add_result[32];
    less_signed = (a[31] ^ b[31]) ? a[31] : add_result[31];
  end

  // SHIFTER
  // Left shifts run through the right shifter with the word reversed.
  logic        shift_left;
  logic        fill;
  logic [31:0] shift_in;
  logic [63:0] shift_wide;
  logic [31:0] shift_out;
  logic [31:0] shifted;

  always_comb begin
    shift_left = opcode == OP_SHL;
    fill = (opcode == OP_SRA) & a[31];
    shift_in = shift_left ? reverse(a) : a;
    shift_wide = {{32{fill}}, shift_in} >> b[4:0];
    shift_out = shift_wide[31:0];
    shifted = shift_left ? reverse(shift_out) : shift_out;
  end

  // RESULT
  always_comb begin
    case (opcode)
      OP_IADD, OP_ISUB, OP_IADDI, OP_TID: result = add_result[31:0];
      OP_AND: result = a & b;
      OP_OR: result = a | b;
      OP_XOR: result = a ^ b;
      OP_SHL, OP_SHR, OP_SRA: result = shifted;
      OP_IMIN: result = less_signed ? a : b;
      OP_IMAX: result = less_signed ? b : a;
      OP_SLT: result = 32'(less_signed);
      OP_SLTU: result = 32'(less_unsigned);
      OP_SEL: result = (c != 32'd0) ? a : b;
      OP_MOVI: result = imm;
      default: result = a;         // ST
    endcase
  end

endmodule
