// Lane-pair partition with its register banks, operand sets, lanes and result hold.
module exu_lanepair
  import exu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           lanepair_id,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]           scan_in,      // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out,

  input  logic                 rd_valid,
  input  logic [1:0]           rd_set,
  input  logic [SB-1:0]        rd_slot,
  input  logic [2:0]           rd_warp,
  input  logic [2:0]           rd_src_en,
  input  logic [4:0]           rd_srca,
  input  logic [4:0]           rd_srcb,
  input  logic [4:0]           rd_srcc,
  input  logic [5:0]           rd_opcode,
  input  logic [4:0]           rd_dst,
  input  logic [31:0]          rd_mask,
  input  logic [31:0]          rd_imm,
  input  logic [4:0]           rd_net,

  input  logic                 ex_valid,
  input  logic [1:0]           ex_set,
  input  logic [SB-1:0]        ex_slot,
  input  logic                 ex_pass,
  input  logic                 ex_retry,
  input  logic                 ex_inject,
  input  logic                 ex_inject_lane,

  input  logic                 rw_valid,
  input  logic [1:0]           rw_set,
  input  logic [SB-1:0]        rw_slot,
  input  logic                 rw_inject,
  input  logic                 rw_inject_lane,

  input  logic                 lw_valid,
  input  logic [2:0]           lw_warp,
  input  logic [4:0]           lw_reg,
  input  logic [SB-1:0]        lw_slot,
  input  logic [LANES-1:0]     lw_lane_en,
  input  logic [32*LANES-1:0]  lw_data,
  input  logic                 lw_inject,
  input  logic                 lw_inject_lane,

  input  logic                 clr_valid,
  input  logic [7:0]           clr_addr,

  input  logic                 sr_valid,
  input  logic [1:0]           sr_set,
  input  logic [SB-1:0]        sr_slot,
  output logic                 st_out_valid,
  output logic [32*LANES-1:0]  st_out_data,
  output logic                 st_out_error,

  output logic                 op_valid,
  output logic [SB-1:0]        op_slot,
  output logic [4:0]           op_net,
  output logic [OPW-1:0]       op_data,

  input  logic                 rot_valid,
  input  logic [SB-1:0]        rot_slot,
  input  logic [OPW-1:0]       rot_data,

  output logic                 res_valid,
  output logic                 res_pass,
  output logic [SB-1:0]        res_slot,
  output logic [1:0]           res_set,
  output logic                 res_retry,
  output logic [LANES-1:0]     res_active,
  output logic [LANES-1:0]     res_poison,
  output logic [RESW-1:0]      res_data,

  input  logic                 rel_valid,
  input  logic [1:0]           rel_set,
  input  logic [1:0]           rel_outcome
);

  localparam int LW = $clog2(ALL_LANES);     // global lane number width

  assign scan_out = '0;

  // Global lane number of each own lane. The strap is registered, since the
  // lane arithmetic on it does not fit in its port budget.
  logic [LANES-1:0][LW-1:0] home_lane;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      home_lane[j] <= LW'(lanepair_id * LANES + j);
    end
  end

  // INPUT REGISTERS
  logic                rd_valid_q;
  logic [1:0]          rd_set_q;
  logic [SB-1:0]       rd_slot_q;
  logic [2:0]          rd_warp_q;
  logic [2:0]          rd_src_en_q;
  logic [2:0][4:0]     rd_src_q;
  logic [5:0]          rd_opcode_q;
  logic [4:0]          rd_dst_q;
  logic [31:0]         rd_mask_q;
  logic [31:0]         rd_imm_q;
  logic [4:0]          rd_net_q;

  logic                ex_valid_q;
  logic [1:0]          ex_set_q;
  logic [SB-1:0]       ex_slot_q;
  logic                ex_pass_q;
  logic                ex_retry_q;
  logic                ex_inject_q;
  logic                ex_inject_lane_q;

  logic                rw_valid_q;
  logic [1:0]          rw_set_q;
  logic [SB-1:0]       rw_slot_q;
  logic                rw_inject_q;
  logic                rw_inject_lane_q;

  logic                lw_valid_q;
  logic [2:0]          lw_warp_q;
  logic [4:0]          lw_reg_q;
  logic [SB-1:0]       lw_slot_q;
  logic [LANES-1:0]    lw_lane_en_q;
  logic [LANES-1:0][31:0] lw_data_q;
  logic                lw_inject_q;
  logic                lw_inject_lane_q;

  logic                clr_valid_q;
  logic [7:0]          clr_addr_q;

  logic                sr_valid_q;
  logic [1:0]          sr_set_q;
  logic [SB-1:0]       sr_slot_q;

  logic                rot_valid_q;
  logic [SB-1:0]       rot_slot_q;
  logic [LANES-1:0][2:0][WORD-1:0] rot_word_q;

  logic                rel_valid_q;
  logic [1:0]          rel_set_q;
  logic [1:0]          rel_outcome_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q  <= 1'b0;
      ex_valid_q  <= 1'b0;
      rw_valid_q  <= 1'b0;
      lw_valid_q  <= 1'b0;
      clr_valid_q <= 1'b0;
      sr_valid_q  <= 1'b0;
      rot_valid_q <= 1'b0;
      rel_valid_q <= 1'b0;
    end else begin
      rd_valid_q  <= rd_valid;
      ex_valid_q  <= ex_valid;
      rw_valid_q  <= rw_valid;
      lw_valid_q  <= lw_valid;
      clr_valid_q <= clr_valid;
      sr_valid_q  <= sr_valid;
      rot_valid_q <= rot_valid;
      rel_valid_q <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_set_q         <= rd_set;
    rd_slot_q        <= rd_slot;
    rd_warp_q        <= rd_warp;
    rd_src_en_q      <= rd_src_en;
    rd_src_q         <= {rd_srcc, rd_srcb, rd_srca};
    rd_opcode_q      <= rd_opcode;
    rd_dst_q         <= rd_dst;
    rd_mask_q        <= rd_mask;
    rd_imm_q         <= rd_imm;
    rd_net_q         <= rd_net;

    ex_set_q         <= ex_set;
    ex_slot_q        <= ex_slot;
    ex_pass_q        <= ex_pass;
    ex_retry_q       <= ex_retry;
    ex_inject_q      <= ex_inject;
    ex_inject_lane_q <= ex_inject_lane;

    rw_set_q         <= rw_set;
    rw_slot_q        <= rw_slot;
    rw_inject_q      <= rw_inject;
    rw_inject_lane_q <= rw_inject_lane;

    lw_warp_q        <= lw_warp;
    lw_reg_q         <= lw_reg;
    lw_slot_q        <= lw_slot;
    lw_lane_en_q     <= lw_lane_en;
    lw_data_q        <= lw_data;
    lw_inject_q      <= lw_inject;
    lw_inject_lane_q <= lw_inject_lane;

    clr_addr_q       <= clr_addr;

    sr_set_q         <= sr_set;
    sr_slot_q        <= sr_slot;

    rot_slot_q       <= rot_slot;
    rot_word_q       <= rot_data;

    rel_set_q        <= rel_set;
    rel_outcome_q    <= rel_outcome;
  end

  // INSTRUCTION FIELDS OF THE SETS
  // Only the mask bits of the threads that run here are kept, those of the own
  // threads and those of the guest threads of the second pass. Picking them at
  // the set load keeps the thread select out of the enable paths.
  logic [LANES-1:0][LW-1:0] load_guest_lane;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      load_guest_lane[j] = home_lane[j] - LW'(rd_net_q[1:0] * LANES);
    end
  end

  logic [5:0]  set_opcode [SETS];
  logic [4:0]  set_dst [SETS];
  logic [2:0]  set_warp [SETS];
  logic [31:0] set_imm [SETS];
  logic [4:0]  set_net [SETS];
  logic [SLOTS-1:0][LANES-1:0] set_home_mask [SETS];
  logic [SLOTS-1:0][LANES-1:0] set_guest_mask [SETS];
  logic [LANES-1:0][LW-1:0]    set_guest_lane [SETS];

  for (genvar k = 0; k < SETS; k++) begin : g_fields
    logic gclk;

    exu_clock_gate u_gate (
      .clk    (clk),
      .enable (rd_valid_q && rd_set_q == 2'(k)),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    logic [5:0]  opcode;
    logic [4:0]  dst;
    logic [2:0]  warp;
    logic [31:0] imm;
    logic [4:0]  net;
    logic [SLOTS-1:0][LANES-1:0] home_mask;
    logic [SLOTS-1:0][LANES-1:0] guest_mask;
    logic [LANES-1:0][LW-1:0]    guest_lane;

    always_ff @(posedge gclk) begin
      opcode <= rd_opcode_q;
      dst    <= rd_dst_q;
      warp   <= rd_warp_q;
      imm    <= rd_imm_q;
      net    <= rd_net_q;
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < LANES; j++) begin
          home_mask[i][j]  <= rd_mask_q[{SB'(i), home_lane[j]}];
          guest_mask[i][j] <= rd_mask_q[{SB'(i), load_guest_lane[j]}];
        end
      end
      guest_lane <= load_guest_lane;
    end

    assign set_opcode[k] = opcode;
    assign set_dst[k]    = dst;
    assign set_warp[k]   = warp;
    assign set_imm[k]    = imm;
    assign set_net[k]    = net;
    assign set_home_mask[k]  = home_mask;
    assign set_guest_mask[k] = guest_mask;
    assign set_guest_lane[k] = guest_lane;
  end

  // PASSED BITS
  logic [SETS-1:0] passed;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SETS; k++) begin
      if (!rst_n) begin
        passed[k] <= 1'b0;
      end else if (rd_valid_q && rd_set_q == 2'(k)) begin
        passed[k] <= 1'b0;
      end else if (rel_valid_q && rel_set_q == 2'(k) && rel_outcome_q == OUT_PASS) begin
        passed[k] <= 1'b1;
      end
    end
  end

  // RELEASE WRITE WORDS
  logic [LANES-1:0][WORD-1:0] hold_word;
  logic [LANES-1:0][WORD-1:0] rw_word;
  logic [LANES-1:0]           rw_lane_en;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      rw_lane_en[j] = rw_valid_q && passed[rw_set_q] && set_home_mask[rw_set_q][rw_slot_q][j];
      rw_word[j] = hold_word[j];
      rw_word[j][32] ^= rw_inject_q && (LANES == 1 || rw_inject_lane_q == j[0]);
    end
  end

  // LOAD BEAT WORDS
  logic [LANES-1:0][WORD-1:0] lw_word;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lw_word[j] = with_parity(lw_data_q[j]);
      lw_word[j][32] ^= lw_inject_q && (LANES == 1 || lw_inject_lane_q == j[0]);
    end
  end

  // BANKS
  logic [LANES-1:0][2:0][WORD-1:0] read_word;

  exu_banks u_banks (
    .clk       (clk),
    .rd_valid  (rd_valid_q),
    .rd_warp   (rd_warp_q),
    .rd_slot   (rd_slot_q),
    .rd_src_en (rd_src_en_q),
    .rd_src    (rd_src_q),
    .rw_lane_en(rw_lane_en),
    .rw_warp   (set_warp[rw_set_q]),
    .rw_reg    (set_dst[rw_set_q]),
    .rw_slot   (rw_slot_q),
    .rw_word   (rw_word),
    .lw_lane_en(lw_lane_en_q & {LANES{lw_valid_q}}),
    .lw_warp   (lw_warp_q),
    .lw_reg    (lw_reg_q),
    .lw_slot   (lw_slot_q),
    .lw_word   (lw_word),
    .clr_valid (clr_valid_q),
    .clr_addr  (clr_addr_q),
    .rd_word   (read_word)
  );

  // Read data is captured one cycle after the macro access
  logic          cap_valid;
  logic [1:0]    cap_set;
  logic [SB-1:0] cap_slot;
  logic [2:0]    cap_src_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= rd_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    cap_set    <= rd_set_q;
    cap_slot   <= rd_slot_q;
    cap_src_en <= rd_src_en_q;
  end

  // ROTATED REGISTER
  // The second pass of a slot comes SLOTS cycles after its first pass, while the
  // rotated operands arrive after four. At LANES 1 they are delayed by four more.
  localparam int ROT_DELAY = SLOTS - 4;

  logic                            rotated_valid;
  logic [SB-1:0]                   rotated_slot;
  logic [LANES-1:0][2:0][WORD-1:0] rotated_word;

  if (ROT_DELAY == 0) begin : g_rotated
    assign rotated_valid = rot_valid_q;
    assign rotated_slot  = rot_slot_q;
    assign rotated_word  = rot_word_q;
  end else begin : g_rotated_delay
    logic                            valid [ROT_DELAY];
    logic [SB-1:0]                   slot [ROT_DELAY];
    logic [LANES-1:0][2:0][WORD-1:0] word [ROT_DELAY];

    always_ff @(posedge clk) begin
      valid[0] <= rot_valid_q;
      slot[0]  <= rot_slot_q;
      word[0]  <= rot_word_q;
      for (int d = 1; d < ROT_DELAY; d++) begin
        valid[d] <= valid[d-1];
        slot[d]  <= slot[d-1];
        word[d]  <= word[d-1];
      end
    end

    assign rotated_valid = valid[ROT_DELAY-1];
    assign rotated_slot  = slot[ROT_DELAY-1];
    assign rotated_word  = word[ROT_DELAY-1];
  end

  // OPERAND SETS AND SELECT
  logic [LANES-1:0][2:0][WORD-1:0] operand;
  logic [LANES-1:0][2:0]           parity_error;

  exu_collector u_collector (
    .clk         (clk),
    .scan_en     (scan_en),
    .cap_valid   (cap_valid),
    .cap_set     (cap_set),
    .cap_slot    (cap_slot),
    .cap_src_en  (cap_src_en),
    .cap_word    (read_word),
    .sel_set     (ex_set_q),
    .sel_slot    (ex_slot_q),
    .sel_rotated (ex_pass_q),
    .rot_word    (rotated_word),
    .operand     (operand),
    .parity_error(parity_error)
  );

  // The second pass finds its operands in the rotated register
  always_ff @(posedge clk) begin
    if (rst_n && ex_valid_q && ex_pass_q) begin
      assert (rotated_valid && rotated_slot == ex_slot_q);
    end
  end

  // THREADS OF THIS PASS
  logic [LANES-1:0][4:0]      thread;
  logic [LANES-1:0]           active;
  logic [LANES-1:0]           flip;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      thread[j] = {ex_slot_q, ex_pass_q ? set_guest_lane[ex_set_q][j] : home_lane[j]};
      active[j] = ex_pass_q ? set_guest_mask[ex_set_q][ex_slot_q][j] : set_home_mask[ex_set_q][ex_slot_q][j];
      flip[j] = ex_inject_q && (LANES == 1 || ex_inject_lane_q == j[0]);
    end
  end

  // LANE OPERAND REGISTER
  logic                  lane_valid;
  logic [5:0]            lane_opcode;
  logic [31:0]           lane_imm;
  logic [LANES-1:0][4:0] lane_thread;
  logic [LANES-1:0]      lane_flip;
  logic                  lane_pass;
  logic [1:0]            lane_set;
  logic                  lane_retry;
  logic [LANES-1:0]      lane_active;
  logic                  op_valid_q;
  logic [4:0]            op_net_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      op_valid_q <= 1'b0;
    end else begin
      lane_valid <= ex_valid_q;
      op_valid_q <= ex_valid_q && !ex_pass_q;
    end
  end

  always_ff @(posedge clk) begin
    lane_opcode <= set_opcode[ex_set_q];
    lane_imm    <= set_imm[ex_set_q];
    lane_thread <= thread;
    lane_flip   <= flip;
    lane_pass   <= ex_pass_q;
    op_slot     <= ex_slot_q;
    lane_set    <= ex_set_q;
    lane_retry  <= ex_retry_q;
    lane_active <= active;
    op_net_q    <= set_net[ex_set_q];
  end

  assign op_valid = op_valid_q;
  assign op_net = op_net_q;
  assign op_data = operand;

  // Poison: a parity error on a used source of an active thread
  logic [2:0]       used;
  logic [LANES-1:0] poison;

  assign used = used_sources(lane_opcode);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      poison[j] = lane_active[j] && |(used & parity_error[j]);
    end
  end

  // LANES
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]           lane_out_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][WORD-1:0] lane_out_word;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    exu_lane u_lane (
      .clk      (clk),
      .in_valid (lane_valid),
      .in_opcode(lane_opcode),
      .in_a     (operand[j][0][31:0]),
      .in_b     (operand[j][1][31:0]),
      .in_c     (operand[j][2][31:0]),
      .in_imm   (lane_imm),
      .in_thread(lane_thread[j]),
      .in_flip  (lane_flip[j]),
      .out_valid(lane_out_valid[j]),
      .out_word (lane_out_word[j])
    );
  end

  // RESULT CONTROL, ALONGSIDE THE LANES
  localparam int DEPTH = 5;

  typedef struct packed {
    logic             pass;
    logic [SB-1:0]    slot;
    logic [1:0]       set;
    logic             retry;
    logic [LANES-1:0] active;
    logic [LANES-1:0] poison;
  } result_tag_t;

  result_tag_t tag [DEPTH];

  always_ff @(posedge clk) begin
    tag[0] <= {lane_pass, op_slot, lane_set, lane_retry, lane_active, poison};
    for (int d = 1; d < DEPTH; d++) begin
      tag[d] <= tag[d-1];
    end
  end

  // Lane 0 gives the valid flag of both lanes. It is cleared through the lane pipeline during reset.
  assign res_valid  = lane_out_valid[0];
  assign res_pass   = tag[DEPTH-1].pass;
  assign res_slot   = tag[DEPTH-1].slot;
  assign res_set    = tag[DEPTH-1].set;
  assign res_retry  = tag[DEPTH-1].retry;
  assign res_active = tag[DEPTH-1].active;
  assign res_poison = tag[DEPTH-1].poison;
  assign res_data   = lane_out_word;

  // RESULT HOLD AND STORE READ
  logic [LANES-1:0][WORD-1:0] store_word;
  logic [LANES-1:0][31:0]     store_data;
  logic                       store_parity_error;

  exu_result_hold u_hold (
    .clk       (clk),
    .scan_en   (scan_en),
    .load_valid(lane_out_valid[0] && !tag[DEPTH-1].pass),
    .load_set  (tag[DEPTH-1].set),
    .load_slot (tag[DEPTH-1].slot),
    .load_word (lane_out_word),
    .write_set (rw_set_q),
    .write_slot(rw_slot_q),
    .write_word(hold_word),
    .store_set (sr_set_q),
    .store_slot(sr_slot_q),
    .store_word(store_word)
  );

  // A held word that lost its parity is flagged on its store beat, because
  // both passes agreed on it and nothing else would see the fault.
  always_comb begin
    store_parity_error = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      store_data[j] = store_word[j][31:0];
      store_parity_error |= store_word[j] != with_parity(store_word[j][31:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_out_valid <= 1'b0;
    end else begin
      st_out_valid <= sr_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    st_out_data <= store_data;
    st_out_error <= store_parity_error;
  end

endmodule
