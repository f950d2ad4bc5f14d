// Shared sizes and operation codes of the execution unit.

`ifndef EXU_LANES
`define EXU_LANES 1
`endif

package exu_pkg;

  // SIZES
  localparam int LANES = `EXU_LANES;          // lanes per lane-pair partition
  localparam int PAIRS = 4;                   // lane-pair partitions
  localparam int ALL_LANES = PAIRS * LANES;
  localparam int SLOTS = 32 / ALL_LANES;      // thread slots per lane
  localparam int SB = (LANES == 2) ? 2 : 3;   // slot index width
  localparam int FRAME = 2 * SLOTS;           // bank frame in cycles
  localparam int SETS = 4;                    // operand and result sets per lane pair
  localparam int WORD = 34;                   // data and two parity bits
  localparam int OPW = 3 * WORD * LANES;      // operand bus of one lane pair
  localparam int RESW = WORD * LANES;         // result bus of one lane pair
  localparam int SCAN_CHAINS = 4;             // chains per partition

  // OPERATIONS
  localparam logic [5:0] OP_FFMA = 6'h01;
  localparam logic [5:0] OP_FMUL = 6'h02;
  localparam logic [5:0] OP_FADD = 6'h03;
  localparam logic [5:0] OP_IADD = 6'h08;
  localparam logic [5:0] OP_ISUB = 6'h09;
  localparam logic [5:0] OP_AND = 6'h0A;
  localparam logic [5:0] OP_OR = 6'h0B;
  localparam logic [5:0] OP_XOR = 6'h0C;
  localparam logic [5:0] OP_SHL = 6'h0D;
  localparam logic [5:0] OP_SHR = 6'h0E;
  localparam logic [5:0] OP_SRA = 6'h0F;
  localparam logic [5:0] OP_IMIN = 6'h10;
  localparam logic [5:0] OP_IMAX = 6'h11;
  localparam logic [5:0] OP_SLT = 6'h12;
  localparam logic [5:0] OP_SLTU = 6'h13;
  localparam logic [5:0] OP_SEL = 6'h14;
  localparam logic [5:0] OP_IADDI = 6'h15;
  localparam logic [5:0] OP_MOVI = 6'h16;
  localparam logic [5:0] OP_TID = 6'h17;
  localparam logic [5:0] OP_LD = 6'h20;
  localparam logic [5:0] OP_ST = 6'h21;

  // RELEASE OUTCOMES
  localparam logic [1:0] OUT_PASS = 2'd0;
  localparam logic [1:0] OUT_REPLAY = 2'd1;
  localparam logic [1:0] OUT_MISMATCH = 2'd2;
  localparam logic [1:0] OUT_PARITY = 2'd3;

  // FAULT CODES
  localparam logic [1:0] FAULT_MISMATCH = 2'd1;
  localparam logic [1:0] FAULT_PARITY = 2'd2;
  localparam logic [1:0] FAULT_ILLEGAL = 2'd3;

  // Sources that an operation reads, as {c, b, a}
  function automatic logic [2:0] used_sources(input logic [5:0] opcode);
    case (opcode)
      OP_FFMA, OP_SEL: used_sources = 3'b111;
      OP_FMUL, OP_FADD, OP_IADD, OP_ISUB, OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SHR, OP_SRA, OP_IMIN, OP_IMAX, OP_SLT, OP_SLTU: used_sources = 3'b011;
      OP_IADDI, OP_ST: used_sources = 3'b001;
      default: used_sources = 3'b000;
    endcase
  endfunction

  function automatic logic legal_opcode(input logic [5:0] opcode);
    case (opcode)
      OP_FFMA, OP_FMUL, OP_FADD, OP_IADD, OP_ISUB, OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SHR, OP_SRA, OP_IMIN, OP_IMAX, OP_SLT, OP_SLTU, OP_SEL, OP_IADDI, OP_MOVI, OP_TID, OP_LD, OP_ST: legal_opcode = 1'b1;
      default: legal_opcode = 1'b0;
    endcase
  endfunction

  function automatic logic [WORD-1:0] with_parity(input logic [31:0] data);
    with_parity = {^data[31:16], ^data[15:0], data};
  endfunction

endpackage
