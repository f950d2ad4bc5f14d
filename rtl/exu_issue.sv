// Issue register, decode of the read frames and the hazard check.
module exu_issue
  import exu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue_valid,
  output logic        issue_ready,
  input  logic [95:0] issue_data,

  input  logic        open,          // instructions may be taken
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  rotation,      // 2, 4 or 6
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        leave,         // the instruction moves on in this cycle

  // SCOREBOARD LOOKUP
  output logic [2:0]  check_warp,
  output logic [3:0]  check_en,
  output logic [19:0] check_reg,
  input  logic        check_hit,

  // HELD INSTRUCTION
  output logic        held,          // an instruction is in the issue register
  output logic        ready,         // decoded and free of hazards
  output logic        is_load,
  output logic        is_store,
  output logic        is_illegal,
  output logic [5:0]  opcode,
  output logic [2:0]  warp,
  output logic [4:0]  dst,
  output logic [4:0]  srca,
  output logic [4:0]  srcb,
  output logic [4:0]  srcc,
  output logic [31:0] mask,
  output logic [31:0] imm,
  output logic [1:0]  net_rotation,
  output logic [2:0]  used,          // {c, b, a}
  output logic [5:0]  src_frame,     // read frame of each source, {c, b, a}
  output logic [1:0]  last_frame
);

  // ISSUE REGISTER
  logic        take;
  logic        held_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0] word;             // bits 31:29 are ignored
  /* verilator lint_on UNUSEDSIGNAL */

  assign take = issue_valid && issue_ready;
  assign held_next = take || (held && !leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      issue_ready <= 1'b0;
    end else begin
      held <= held_next;
      issue_ready <= open && !held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      word <= issue_data;
      net_rotation <= rotation[2:1];
    end
  end

  assign opcode = word[5:0];
  assign warp = word[8:6];
  assign dst = word[13:9];
  assign srca = word[18:14];
  assign srcb = word[23:19];
  assign srcc = word[28:24];
  assign mask = word[63:32];
  assign imm = word[95:64];

  // DECODE
  logic       legal;
  logic [2:0] used_now;

  assign legal = legal_opcode(opcode);
  assign used_now = used_sources(opcode);
  assign is_load = opcode == OP_LD;
  assign is_store = opcode == OP_ST;
  assign is_illegal = !legal;

  // Sources in one bank go to separate read frames
  logic       ab_conflict;
  logic       ac_conflict;
  logic       bc_conflict;
  logic [1:0] frame_b;
  logic [1:0] frame_c;

  assign ab_conflict = used_now[0] && used_now[1] && srca[1:0] == srcb[1:0];
  assign ac_conflict = used_now[0] && used_now[2] && srca[1:0] == srcc[1:0];
  assign bc_conflict = used_now[1] && used_now[2] && srcb[1:0] == srcc[1:0];
  assign frame_b = ab_conflict ? 2'd1 : 2'd0;

  always_comb begin
    if (!ac_conflict && !(bc_conflict && frame_b == 2'd0)) begin
      frame_c = 2'd0;
    end else if (!(bc_conflict && frame_b == 2'd1)) begin
      frame_c = 2'd1;
    end else begin
      frame_c = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    used <= used_now;
    src_frame <= {frame_c, frame_b, 2'd0};
    if (used_now[2] && frame_c > frame_b) begin
      last_frame <= frame_c;
    end else begin
      last_frame <= frame_b & {2{used_now[1]}};
    end
  end

  // HAZARD CHECK
  // The check is registered. It is one cycle old when used, which is safe
  // because only the instruction held here reserves registers.
  logic settled;
  logic blocked;

  assign check_warp = warp;
  assign check_en = {legal && !is_store, used_now};
  assign check_reg = {dst, srcc, srcb, srca};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= held && !leave;
    end
  end

  always_ff @(posedge clk) begin
    blocked <= check_hit;
  end

  assign ready = held && settled && !blocked;

endmodule
