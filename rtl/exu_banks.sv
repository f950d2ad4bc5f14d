// Register banks of a lane pair with the port selection of every macro.
module exu_banks
  import exu_pkg::*;
(
  input  logic                               clk,

  input  logic                               rd_valid,
  input  logic [2:0]                         rd_warp,
  input  logic [SB-1:0]                      rd_slot,
  input  logic [2:0]                         rd_src_en,
  input  logic [2:0][4:0]                    rd_src,       // {c, b, a}

  input  logic [LANES-1:0]                   rw_lane_en,
  input  logic [2:0]                         rw_warp,
  input  logic [4:0]                         rw_reg,
  input  logic [SB-1:0]                      rw_slot,
  input  logic [LANES-1:0][WORD-1:0]         rw_word,

  input  logic [LANES-1:0]                   lw_lane_en,
  input  logic [2:0]                         lw_warp,
  input  logic [4:0]                         lw_reg,
  input  logic [SB-1:0]                      lw_slot,
  input  logic [LANES-1:0][WORD-1:0]         lw_word,

  input  logic                               clr_valid,
  input  logic [7:0]                         clr_addr,

  output logic [LANES-1:0][2:0][WORD-1:0]    rd_word       // the cycle after the read
);

  localparam int BANKS = 4;
  localparam int MACROS = 2;

  // At LANES 1 the top slot bit picks the macro of a bank
  function automatic logic in_macro(input logic [SB-1:0] slot, input logic macro);
    if (LANES == 2) begin
      in_macro = 1'b1;
    end else begin
      in_macro = slot[SB-1] == macro;
    end
  endfunction

  logic [WORD-1:0] rdata [BANKS][MACROS];

  // MACROS AND PORT SELECTION
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar k = 0; k < MACROS; k++) begin : g_macro
      localparam int LANE = (LANES == 2) ? k : 0;

      logic [2:0]      read_hit;
      logic            rw_hit;
      logic            lw_hit;
      logic            ce;
      logic            we;
      logic [7:0]      addr;
      logic [WORD-1:0] wdata;

      always_comb begin
        for (int s = 0; s < 3; s++) begin
          read_hit[s] = rd_valid && rd_src_en[s] && rd_src[s][1:0] == 2'(b) && in_macro(rd_slot, 1'(k));
        end
        rw_hit = rw_lane_en[LANE] && rw_reg[1:0] == 2'(b) && in_macro(rw_slot, 1'(k));
        lw_hit = lw_lane_en[LANE] && lw_reg[1:0] == 2'(b) && in_macro(lw_slot, 1'(k));
      end

      assign we = rw_hit || lw_hit || clr_valid;
      assign ce = we || (|read_hit);

      always_comb begin
        addr = clr_valid ? clr_addr : 8'd0;
        for (int s = 0; s < 3; s++) begin
          addr |= read_hit[s] ? {rd_warp, rd_src[s][4:2], rd_slot[1:0]} : 8'd0;
        end
        addr |= rw_hit ? {rw_warp, rw_reg[4:2], rw_slot[1:0]} : 8'd0;
        addr |= lw_hit ? {lw_warp, lw_reg[4:2], lw_slot[1:0]} : 8'd0;
      end

      // A clear writes all zeros, which is a word with good parity
      assign wdata = (rw_hit ? rw_word[LANE] : '0) | (lw_hit ? lw_word[LANE] : '0);

      exu_bank_ram u_ram (
        .clk  (clk),
        .ce   (ce),
        .we   (we),
        .addr (addr),
        .wdata(wdata),
        .rdata(rdata[b][k])
      );

      // The scheduler gives every macro at most one access a cycle
      always_ff @(posedge clk) begin
        assert ($countones({read_hit, rw_hit, lw_hit, clr_valid}) <= 1);
      end
    end
  end

  // READ DATA SELECTION
  logic [2:0][1:0] read_bank;
  logic            read_half;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      read_bank[s] <= rd_src[s][1:0];
    end
    read_half <= rd_slot[SB-1];
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int s = 0; s < 3; s++) begin
        rd_word[j][s] = rdata[read_bank[s]][(LANES == 2) ? j : int'(read_half)];
      end
    end
  end

endmodule
