`timescale 1ns/1ps

module exu_lanepair_tb;
  import exu_pkg::*;

  localparam int THREADS = 32;
  localparam int PROGRAM = 120;
  localparam int MAX_FRAMES = PROGRAM * 8 + 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // COMMANDS TO ALL FOUR LANE PAIRS
  logic                  rd_valid;
  logic [1:0]            rd_set;
  logic [SB-1:0]         rd_slot;
  logic [2:0]            rd_warp;
  logic [2:0]            rd_src_en;
  logic [4:0]            rd_srca;
  logic [4:0]            rd_srcb;
  logic [4:0]            rd_srcc;
  logic [5:0]            rd_opcode;
  logic [4:0]            rd_dst;
  logic [31:0]           rd_mask;
  logic [31:0]           rd_imm;
  logic [4:0]            rd_net;

  logic                  ex_valid;
  logic [1:0]            ex_set;
  logic [SB-1:0]         ex_slot;
  logic                  ex_pass;
  logic                  ex_retry;
  logic [PAIRS-1:0]      ex_inject;
  logic                  ex_inject_lane;

  logic                  rw_valid;
  logic [1:0]            rw_set;
  logic [SB-1:0]         rw_slot;
  logic [PAIRS-1:0]      rw_inject;
  logic                  rw_inject_lane;

  logic                  lw_valid;
  logic [2:0]            lw_warp;
  logic [4:0]            lw_reg;
  logic [SB-1:0]         lw_slot;
  logic [ALL_LANES-1:0]  lw_lane_en;
  logic [ALL_LANES-1:0][31:0] lw_data;
  logic [PAIRS-1:0]      lw_inject;
  logic                  lw_inject_lane;

  logic                  clr_valid;
  logic [7:0]            clr_addr;

  logic                  sr_valid;
  logic [1:0]            sr_set;
  logic [SB-1:0]         sr_slot;

  // CHECK PARTITION SIDE
  logic                  rot_valid = 1'b0;
  logic [SB-1:0]         rot_slot;
  logic [ALL_LANES-1:0][2:0][WORD-1:0] rot_all;
  logic                  rel_valid = 1'b0;
  logic [1:0]            rel_set;
  logic [1:0]            rel_outcome;

  // OUTPUTS OF THE LANE PAIRS
  logic [PAIRS-1:0]      st_out_valid;
  logic [PAIRS-1:0]      st_out_error;
  logic                  stuck_store_error = 1'b0;
  logic [ALL_LANES-1:0][31:0] st_all;
  logic [PAIRS-1:0]      op_valid;
  logic [SB-1:0]         op_slot [PAIRS];
  logic [4:0]            op_net [PAIRS];
  logic [ALL_LANES-1:0][2:0][WORD-1:0] op_all;
  logic [PAIRS-1:0]      res_valid;
  logic [PAIRS-1:0]      res_pass;
  logic [PAIRS-1:0]      res_retry;
  logic [SB-1:0]         res_slot [PAIRS];
  logic [1:0]            res_set [PAIRS];
  logic [ALL_LANES-1:0]  res_active;
  logic [ALL_LANES-1:0]  res_poison;
  logic [ALL_LANES-1:0][WORD-1:0] res_all;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    exu_lanepair u_dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .lanepair_id   (2'(p)),
      .scan_en       (1'b0),
      .scan_in       (4'd0),
      .scan_out      (),
      .rd_valid      (rd_valid),
      .rd_set        (rd_set),
      .rd_slot       (rd_slot),
      .rd_warp       (rd_warp),
      .rd_src_en     (rd_src_en),
      .rd_srca       (rd_srca),
      .rd_srcb       (rd_srcb),
      .rd_srcc       (rd_srcc),
      .rd_opcode     (rd_opcode),
      .rd_dst        (rd_dst),
      .rd_mask       (rd_mask),
      .rd_imm        (rd_imm),
      .rd_net        (rd_net),
      .ex_valid      (ex_valid),
      .ex_set        (ex_set),
      .ex_slot       (ex_slot),
      .ex_pass       (ex_pass),
      .ex_retry      (ex_retry),
      .ex_inject     (ex_inject[p]),
      .ex_inject_lane(ex_inject_lane),
      .rw_valid      (rw_valid),
      .rw_set        (rw_set),
      .rw_slot       (rw_slot),
      .rw_inject     (rw_inject[p]),
      .rw_inject_lane(rw_inject_lane),
      .lw_valid      (lw_valid),
      .lw_warp       (lw_warp),
      .lw_reg        (lw_reg),
      .lw_slot       (lw_slot),
      .lw_lane_en    (lw_lane_en[p*LANES +: LANES]),
      .lw_data       (lw_data[p*LANES +: LANES]),
      .lw_inject     (lw_inject[p]),
      .lw_inject_lane(lw_inject_lane),
      .clr_valid     (clr_valid),
      .clr_addr      (clr_addr),
      .sr_valid      (sr_valid),
      .sr_set        (sr_set),
      .sr_slot       (sr_slot),
      .st_out_valid  (st_out_valid[p]),
      .st_out_data   (st_all[p*LANES +: LANES]),
      .st_out_error  (st_out_error[p]),
      .op_valid      (op_valid[p]),
      .op_slot       (op_slot[p]),
      .op_net        (op_net[p]),
      .op_data       (op_all[p*LANES +: LANES]),
      .rot_valid     (rot_valid),
      .rot_slot      (rot_slot),
      .rot_data      (rot_all[p*LANES +: LANES]),
      .res_valid     (res_valid[p]),
      .res_pass      (res_pass[p]),
      .res_slot      (res_slot[p]),
      .res_set       (res_set[p]),
      .res_retry     (res_retry[p]),
      .res_active    (res_active[p*LANES +: LANES]),
      .res_poison    (res_poison[p*LANES +: LANES]),
      .res_data      (res_all[p*LANES +: LANES]),
      .rel_valid     (rel_valid),
      .rel_set       (rel_set),
      .rel_outcome   (rel_outcome)
    );
  end

  // PROGRAM
  typedef struct packed {
    logic [5:0]      opcode;
    logic [2:0]      warp;
    logic [4:0]      dst;
    logic [2:0][4:0] src;          // {c, b, a}
    logic [31:0]     mask;
    logic [31:0]     imm;
    logic [1:0]      rotation;     // in lane pairs
    logic [1:0]      ex_mode;      // 0 none, 1 first attempt, 2 both attempts
    logic [3:0]      ex_lane;
    logic            rw_mode;
    logic [3:0]      rw_lane;
  } instr_t;

  instr_t prog [PROGRAM];
  int     program_length = PROGRAM;

  // REFERENCE STATE
  logic [WORD-1:0] regs [8][32][THREADS];
  int              set_instr [SETS];
  logic [WORD-1:0] set_operand [SETS][3][THREADS];
  logic [WORD-1:0] set_result [SETS][THREADS];
  logic            set_poison [SETS][THREADS];
  logic            set_retry [SETS];
  int              set_flip_lane [SETS];
  logic [1:0]      set_expected [SETS];
  logic            outcome_ready [SETS];
  logic [1:0]      outcome [SETS];
  int              instr_set [PROGRAM];
  int              instr_outcome [PROGRAM];
  logic [1:0][ALL_LANES-1:0] instr_poison [PROGRAM];    // active lanes with poison in the stuck slot, by pass

  int errors = 0;
  int checks = 0;
  int runs = 0;
  int results_seen = 0;
  int stores_read = 0;
  int beats_seen = 0;
  int slot_writes = 0;
  int load_beats = 0;
  int dropped_writes = 0;
  int outcomes_seen [4] = '{0, 0, 0, 0};

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  function automatic logic [31:0] compute(input logic [5:0] opcode, input logic [31:0] a, input logic [31:0] b,
                                          input logic [31:0] c, input logic [31:0] imm, input logic [4:0] thread);
    case (opcode)
      OP_IADD: compute = a + b;
      OP_ISUB: compute = a - b;
      OP_AND: compute = a & b;
      OP_OR: compute = a | b;
      OP_XOR: compute = a ^ b;
      OP_SHL: compute = a << b[4:0];
      OP_SHR: compute = a >> b[4:0];
      OP_SRA: compute = $signed(a) >>> b[4:0];
      OP_IMIN: compute = ($signed(a) < $signed(b)) ? a : b;
      OP_IMAX: compute = ($signed(a) < $signed(b)) ? b : a;
      OP_SLT: compute = {31'd0, $signed(a) < $signed(b)};
      OP_SLTU: compute = {31'd0, a < b};
      OP_SEL: compute = (c != 32'd0) ? a : b;
      OP_IADDI: compute = a + imm;
      OP_MOVI: compute = imm;
      OP_TID: compute = {27'd0, thread} + imm;
      OP_ST: compute = a;
      default: compute = 32'hx;
    endcase
  endfunction

  function automatic logic bad_parity(input logic [WORD-1:0] word);
    bad_parity = word !== with_parity(word[31:0]);
  endfunction

  function automatic int source_lane(input int lane, input int shift);
    source_lane = (lane - shift + ALL_LANES) % ALL_LANES;
  endfunction

  // Integer operations only, so that the bench runs against the real lane as well
  localparam int OPS = 17;

  function automatic logic [5:0] op_list(input int index);
    logic [OPS-1:0][5:0] list;
    list = {OP_IADD, OP_ISUB, OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SHR, OP_SRA, OP_IMIN, OP_IMAX, OP_SLT, OP_SLTU, OP_SEL,
            OP_IADDI, OP_MOVI, OP_TID, OP_ST};
    op_list = list[index];
  endfunction

  task automatic make_program();
    for (int k = 0; k < PROGRAM; k++) begin
      instr_t in;
      int pick;
      in = '0;
      in.opcode = (k < 8) ? OP_MOVI : op_list($urandom_range(OPS - 1));
      in.warp = 3'($urandom_range(1));
      if ($urandom_range(9) == 0) begin
        in.warp = 3'($urandom_range(7));
      end
      in.dst = (k < 8) ? 5'(k) : 5'($urandom_range(11));
      for (int s = 0; s < 3; s++) begin
        in.src[s] = 5'($urandom_range(11));
      end
      pick = $urandom_range(9);
      in.mask = (pick < 3) ? 32'hffff_ffff : (pick == 3) ? 32'd0 : $urandom;
      in.imm = (in.opcode == OP_SEL && $urandom_range(1) == 1) ? 32'd0 : $urandom;
      in.rotation = 2'($urandom_range(3, 1));
      pick = $urandom_range(19);
      in.ex_mode = (pick < 2) ? 2'd1 : (pick == 2) ? 2'd2 : 2'd0;
      in.ex_lane = 4'($urandom_range(ALL_LANES - 1));
      in.rw_mode = in.opcode != OP_ST && $urandom_range(7) == 0;
      in.rw_lane = 4'($urandom_range(ALL_LANES - 1));
      prog[k] = in;
    end
  endtask

  // STUCK-BIT SCENARIOS
  // One bit of one held word is stuck at the opposite of the value that the
  // scenario's instruction puts there. With stuck_bits=2 the parity bit of that
  // half is stuck as well, so the word keeps good parity. The store scenario
  // uses the result hold word with a store of the cleared r1.
  localparam int STUCK_LANE = 3;
  localparam int STUCK_PAIR = STUCK_LANE / LANES;
  localparam int STUCK_INDEX = STUCK_LANE % LANES;      // lane within the pair
  localparam int STUCK_SLOT = 2;
  localparam int STUCK_THREAD = STUCK_SLOT * ALL_LANES + STUCK_LANE;
  localparam int STUCK_MACRO = (LANES == 2) ? STUCK_INDEX : STUCK_SLOT / 4;
  localparam int STUCK_SET = 0;
  localparam int STUCK_SOURCE = 0;
  localparam int STUCK_BIT = 5;
  localparam int STUCK_PARITY = 32 + STUCK_BIT / 16;
  localparam logic [31:0] STUCK_DATA = 32'h1234_5680;
  localparam logic [1:0] STUCK_ROTATION = 2'd1;

  string           stuck = "";
  int              stuck_bits = 1;
  logic            stuck_result = 1'b0;      // result hold word, the result and store scenarios
  logic            stuck_store = 1'b0;
  logic            stuck_operand = 1'b0;
  logic [WORD-1:0] stuck_word;
  logic [WORD-1:0] stuck_mask = '0;
  logic [31:0]     stuck_store_data = 'x;

  function automatic logic [WORD-1:0] with_stuck(input logic hit, input logic [WORD-1:0] word);
    with_stuck = hit ? (word & ~stuck_mask) | (stuck_word & stuck_mask) : word;
  endfunction

  function automatic logic [WORD-1:0] held_result(input int set, input int t, input logic [WORD-1:0] word);
    held_result = with_stuck(stuck_result && set == STUCK_SET && t == STUCK_THREAD, word);
  endfunction

  function automatic logic [WORD-1:0] held_operand(input int set, input int s, input int t, input logic [WORD-1:0] word);
    held_operand = with_stuck(stuck_operand && set == STUCK_SET && s == STUCK_SOURCE && t == STUCK_THREAD, word);
  endfunction

  function automatic instr_t directed(input logic [5:0] opcode, input logic [4:0] dst, input logic [4:0] srca,
                                     input logic [31:0] mask, input logic [31:0] imm);
    directed = '0;
    directed.opcode = opcode;
    directed.dst = dst;
    directed.src[0] = srca;
    directed.mask = mask;
    directed.imm = imm;
    directed.rotation = STUCK_ROTATION;
  endfunction

  // r1 is written through set 0, the three fillers take sets 1 to 3, so
  // instruction 4 is read from set 0 after r1 has reached the bank and
  // instruction 5 from set 1. In the result scenario instruction 4 leaves the
  // stuck thread out.
  task automatic make_stuck_program();
    logic [31:0] all;
    all = '1;
    if (stuck_store) begin
      prog[0] = directed(OP_ST, 5'd1, 5'd1, all, 32'h0000_00a5);
      program_length = 1;
      return;
    end
    prog[0] = directed(OP_MOVI, 5'd1, 5'd0, all, STUCK_DATA);
    prog[1] = directed(OP_MOVI, 5'd8, 5'd0, all, 32'h0000_1111);
    prog[2] = directed(OP_MOVI, 5'd9, 5'd0, all, 32'h0000_2222);
    prog[3] = directed(OP_MOVI, 5'd10, 5'd0, all, 32'h0000_3333);
    prog[4] = directed(OP_IADDI, 5'd2, 5'd1, stuck_result ? ~(32'd1 << STUCK_THREAD) : all, 32'd1);
    prog[5] = directed(OP_IADDI, 5'd3, 5'd1, all, 32'd1);
    program_length = 6;
  endtask

  task automatic force_stuck();
    if (stuck_result) begin
      force g_pair[STUCK_PAIR].u_dut.u_hold.g_set[STUCK_SET].g_slot[STUCK_SLOT].word[STUCK_INDEX][STUCK_BIT] = stuck_word[STUCK_BIT];
      if (stuck_bits == 2) begin
        force g_pair[STUCK_PAIR].u_dut.u_hold.g_set[STUCK_SET].g_slot[STUCK_SLOT].word[STUCK_INDEX][STUCK_PARITY] = stuck_word[STUCK_PARITY];
      end
    end
    if (stuck_operand) begin
      force g_pair[STUCK_PAIR].u_dut.u_collector.g_set[STUCK_SET].g_slot[STUCK_SLOT].g_src[STUCK_SOURCE].word[STUCK_INDEX][STUCK_BIT] = stuck_word[STUCK_BIT];
      if (stuck_bits == 2) begin
        force g_pair[STUCK_PAIR].u_dut.u_collector.g_set[STUCK_SET].g_slot[STUCK_SLOT].g_src[STUCK_SOURCE].word[STUCK_INDEX][STUCK_PARITY] = stuck_word[STUCK_PARITY];
      end
    end
  endtask

  // COMMANDS OF ONE FRAME
  logic          c_rd_valid [FRAME];
  int            c_rd_set [FRAME];
  int            c_rd_slot [FRAME];
  logic [2:0]    c_rd_src_en [FRAME];
  int            c_rd_instr [FRAME];
  logic          c_ex_valid [FRAME];
  int            c_ex_set [FRAME];
  int            c_ex_slot [FRAME];
  logic          c_ex_pass [FRAME];
  logic          c_ex_retry [FRAME];
  int            c_ex_inject [FRAME];
  logic          c_rw_valid [FRAME];
  int            c_rw_set [FRAME];
  int            c_rw_slot [FRAME];
  int            c_rw_inject [FRAME];
  logic          c_lw_valid [FRAME];
  logic [2:0]    c_lw_warp [FRAME];
  logic [4:0]    c_lw_reg [FRAME];
  int            c_lw_slot [FRAME];
  logic [ALL_LANES-1:0] c_lw_lane_en [FRAME];
  logic [ALL_LANES-1:0][31:0] c_lw_data [FRAME];
  int            c_lw_inject [FRAME];
  logic          c_sr_valid [FRAME];
  int            c_sr_set [FRAME];
  int            c_sr_slot [FRAME];

  // SCHEDULER
  int next_instr = 0;
  int reading = -1;
  int read_set;
  logic [2:0] read_groups [3];
  int read_group_count;
  int read_step;
  int run_queue [$];
  int replay_set = -1;
  int done_count = 0;
  logic loads_on = 1'b1;

  task automatic start_run(input int set, input logic retry);
    instr_t in;
    logic [2:0] used;
    logic mismatch;
    logic poison;
    int shift;
    in = prog[set_instr[set]];
    used = used_sources(in.opcode);
    shift = int'(in.rotation) * LANES;
    poison = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      logic [2:0] bad;
      for (int s = 0; s < 3; s++) begin
        bad[s] = bad_parity(set_operand[set][s][t]);
      end
      set_result[set][t] = with_parity(compute(in.opcode, set_operand[set][0][t][31:0], set_operand[set][1][t][31:0],
                                               set_operand[set][2][t][31:0], in.imm, 5'(t)));
      set_poison[set][t] = in.mask[t] && |(used & bad);
      poison |= set_poison[set][t];
    end
    set_flip_lane[set] = (in.ex_mode == 2'd2 || (in.ex_mode == 2'd1 && !retry)) ? int'(in.ex_lane) : -1;
    mismatch = set_flip_lane[set] >= 0 && in.mask[source_lane(set_flip_lane[set], shift)];
    set_expected[set] = poison ? OUT_PARITY : mismatch ? (retry ? OUT_MISMATCH : OUT_REPLAY) : OUT_PASS;
    set_retry[set] = retry;
    for (int i = 0; i < SLOTS; i++) begin
      for (int pass = 0; pass < 2; pass++) begin
        int c;
        c = pass * SLOTS + i;
        c_ex_valid[c] = 1'b1;
        c_ex_set[c] = set;
        c_ex_slot[c] = i;
        c_ex_pass[c] = pass == 1;
        c_ex_retry[c] = retry;
        c_ex_inject[c] = (pass == 1 && i == 0) ? set_flip_lane[set] : -1;
      end
    end
    runs++;
  endtask

  task automatic plan_frame();
    int write_bank;
    write_bank = -1;
    for (int c = 0; c < FRAME; c++) begin
      c_rd_valid[c] = 1'b0;
      c_rd_instr[c] = 0;
      c_ex_valid[c] = 1'b0;
      c_ex_inject[c] = -1;
      c_rw_valid[c] = 1'b0;
      c_rw_inject[c] = -1;
      c_lw_valid[c] = 1'b0;
      c_lw_inject[c] = -1;
      c_sr_valid[c] = 1'b0;
    end

    // Run
    if (replay_set >= 0) begin
      start_run(replay_set, 1'b1);
      replay_set = -1;
    end else if (run_queue.size() > 0) begin
      start_run(run_queue.pop_front(), 1'b0);
    end

    // Read, before the writes of this frame
    if (reading < 0 && next_instr < program_length) begin
      for (int k = 0; k < SETS; k++) begin
        if (reading < 0 && set_instr[k] < 0) begin
          instr_t in;
          logic [2:0] left;
          reading = next_instr;
          next_instr++;
          read_set = k;
          set_instr[k] = reading;
          instr_set[reading] = k;
          in = prog[reading];
          left = used_sources(in.opcode);
          read_group_count = 0;
          do begin
            logic [3:0] banks;
            banks = '0;
            read_groups[read_group_count] = '0;
            for (int s = 0; s < 3; s++) begin
              if (left[s] && !banks[in.src[s][1:0]]) begin
                banks[in.src[s][1:0]] = 1'b1;
                read_groups[read_group_count][s] = 1'b1;
                left[s] = 1'b0;
              end
            end
            read_group_count++;
          end while (left != 3'b000);
          read_step = 0;
        end
      end
    end
    if (reading >= 0) begin
      instr_t in;
      in = prog[reading];
      for (int i = 0; i < SLOTS; i++) begin
        c_rd_valid[i] = 1'b1;
        c_rd_set[i] = read_set;
        c_rd_slot[i] = i;
        c_rd_src_en[i] = read_groups[read_step];
        c_rd_instr[i] = reading;
      end
      for (int s = 0; s < 3; s++) begin
        if (read_groups[read_step][s]) begin
          for (int t = 0; t < THREADS; t++) begin
            set_operand[read_set][s][t] = held_operand(read_set, s, t, regs[in.warp][in.src[s]][t]);
          end
        end
      end
      read_step++;
      if (read_step == read_group_count) begin
        run_queue.push_back(read_set);
        reading = -1;
      end
    end

    // Decisions: slot writes, store reads, replays
    for (int k = 0; k < SETS; k++) begin
      if (outcome_ready[k]) begin
        instr_t in;
        in = prog[set_instr[k]];
        outcome_ready[k] = 1'b0;
        outcomes_seen[outcome[k]]++;
        // Slot writes after a failed check must be dropped by the lane pair
        if (outcome[k] != OUT_PASS && in.opcode != OP_ST) begin
          write_bank = int'(in.dst[1:0]);
          for (int i = 0; i < SLOTS; i++) begin
            c_rw_valid[SLOTS + i] = 1'b1;
            c_rw_set[SLOTS + i] = k;
            c_rw_slot[SLOTS + i] = i;
          end
          dropped_writes++;
        end
        if (outcome[k] == OUT_REPLAY) begin
          replay_set = k;
        end else begin
          if (in.opcode == OP_ST) begin
            for (int i = 0; i < SLOTS; i++) begin
              c_sr_valid[SLOTS + i] = 1'b1;
              c_sr_set[SLOTS + i] = k;
              c_sr_slot[SLOTS + i] = i;
            end
          end else if (outcome[k] == OUT_PASS) begin
            write_bank = int'(in.dst[1:0]);
            for (int i = 0; i < SLOTS; i++) begin
              c_rw_valid[SLOTS + i] = 1'b1;
              c_rw_set[SLOTS + i] = k;
              c_rw_slot[SLOTS + i] = i;
              c_rw_inject[SLOTS + i] = (i == 0 && in.rw_mode) ? int'(in.rw_lane) : -1;
              for (int m = 0; m < ALL_LANES; m++) begin
                int t;
                t = i * ALL_LANES + m;
                if (in.mask[t]) begin
                  regs[in.warp][in.dst][t] = held_result(k, t, set_result[k][t]);
                  regs[in.warp][in.dst][t][32] ^= c_rw_inject[SLOTS + i] == m;
                  slot_writes++;
                end
              end
            end
          end
          set_instr[k] = -1;
          done_count++;
        end
      end
    end

    // Load beats in write cycles that no release uses
    for (int c = SLOTS; c < FRAME; c++) begin
      if (loads_on && $urandom_range(2) == 0) begin
        logic [4:0] reg_number;
        reg_number = 5'($urandom_range(11));
        if (int'(reg_number[1:0]) != write_bank) begin
          c_lw_valid[c] = 1'b1;
          c_lw_warp[c] = 3'($urandom_range(1));
          c_lw_reg[c] = reg_number;
          c_lw_slot[c] = $urandom_range(SLOTS - 1);
          c_lw_lane_en[c] = ALL_LANES'($urandom);
          for (int m = 0; m < ALL_LANES; m++) begin
            c_lw_data[c][m] = $urandom;
          end
          c_lw_inject[c] = ($urandom_range(9) == 0) ? $urandom_range(ALL_LANES - 1) : -1;
          for (int m = 0; m < ALL_LANES; m++) begin
            if (c_lw_lane_en[c][m]) begin
              int t;
              t = c_lw_slot[c] * ALL_LANES + m;
              regs[c_lw_warp[c]][reg_number][t] = with_parity(c_lw_data[c][m]);
              regs[c_lw_warp[c]][reg_number][t][32] ^= c_lw_inject[c] == m;
            end
          end
          load_beats++;
        end
      end
    end
  endtask

  task automatic drive_cycle(input int c);
    instr_t in;
    in = prog[c_rd_instr[c]];
    rd_valid = c_rd_valid[c];
    rd_set = 2'(c_rd_set[c]);
    rd_slot = SB'(c_rd_slot[c]);
    rd_warp = in.warp;
    rd_src_en = c_rd_src_en[c];
    rd_srca = in.src[0];
    rd_srcb = in.src[1];
    rd_srcc = in.src[2];
    rd_opcode = in.opcode;
    rd_dst = in.dst;
    rd_mask = in.mask;
    rd_imm = in.imm;
    rd_net = {3'd0, in.rotation};

    ex_valid = c_ex_valid[c];
    ex_set = 2'(c_ex_set[c]);
    ex_slot = SB'(c_ex_slot[c]);
    ex_pass = c_ex_pass[c];
    ex_retry = c_ex_retry[c];
    for (int p = 0; p < PAIRS; p++) begin
      ex_inject[p] = c_ex_valid[c] && c_ex_inject[c] >= 0 && c_ex_inject[c] / LANES == p;
      rw_inject[p] = c_rw_valid[c] && c_rw_inject[c] >= 0 && c_rw_inject[c] / LANES == p;
      lw_inject[p] = c_lw_valid[c] && c_lw_inject[c] >= 0 && c_lw_inject[c] / LANES == p;
    end
    ex_inject_lane = 1'(c_ex_inject[c] % LANES);

    rw_valid = c_rw_valid[c];
    rw_set = 2'(c_rw_set[c]);
    rw_slot = SB'(c_rw_slot[c]);
    rw_inject_lane = 1'(c_rw_inject[c] % LANES);

    lw_valid = c_lw_valid[c];
    lw_warp = c_lw_warp[c];
    lw_reg = c_lw_reg[c];
    lw_slot = SB'(c_lw_slot[c]);
    lw_lane_en = c_lw_lane_en[c];
    lw_data = c_lw_data[c];
    lw_inject_lane = 1'(c_lw_inject[c] % LANES);

    sr_valid = c_sr_valid[c];
    sr_set = 2'(c_sr_set[c]);
    sr_slot = SB'(c_sr_slot[c]);
  endtask

  // CHECK PARTITION MODEL: ROTATED OPERANDS
  logic                 op_valid_q = 1'b0;
  logic [SB-1:0]        op_slot_q;
  logic [1:0]           op_rotation_q;
  logic [ALL_LANES-1:0][2:0][WORD-1:0] op_q;

  always @(posedge clk) begin
    op_valid_q <= op_valid[0];
    op_slot_q <= op_slot[0];
    op_rotation_q <= op_net[0][1:0];
    op_q <= op_all;
    rot_valid <= op_valid_q;
    rot_slot <= op_slot_q;
    for (int m = 0; m < ALL_LANES; m++) begin
      rot_all[m] <= op_q[source_lane(m, int'(op_rotation_q) * LANES)];
    end
  end

  // OPERAND CHECK
  logic [1:0] ex_set_d1;
  logic [1:0] ex_set_d2;

  always @(posedge clk) begin
    ex_set_d1 <= ex_set;
    ex_set_d2 <= ex_set_d1;
    if (rst_n && op_valid[0]) begin
      instr_t in;
      logic [2:0] used;
      in = prog[set_instr[ex_set_d2]];
      used = used_sources(in.opcode);
      for (int p = 0; p < PAIRS; p++) begin
        if (!op_valid[p] || op_slot[p] !== op_slot[0] || op_net[p] !== {3'd0, in.rotation}) begin
          fail($sformatf("op_ control of lane pair %0d", p));
        end
      end
      for (int m = 0; m < ALL_LANES; m++) begin
        for (int s = 0; s < 3; s++) begin
          if (used[s]) begin
            checks++;
            if (op_all[m][s] !== set_operand[ex_set_d2][s][int'(op_slot[0]) * ALL_LANES + m]) begin
              fail($sformatf("op_data lane %0d source %0d slot %0d", m, s, op_slot[0]));
            end
          end
        end
      end
    end else if (rst_n && |op_valid) begin
      fail("op_valid differs between lane pairs");
    end
  end

  // RESULT CHECK AND DECISION
  logic [WORD-1:0] first_word [SETS][THREADS];
  logic            seen_poison [SETS];
  logic            seen_mismatch [SETS];

  always @(posedge clk) begin
    rel_valid <= 1'b0;
    if (rst_n && res_valid[0]) begin
      int set;
      int slot;
      logic pass;
      instr_t in;
      set = int'(res_set[0]);
      slot = int'(res_slot[0]);
      pass = res_pass[0];
      in = prog[set_instr[set]];
      results_seen++;
      for (int p = 0; p < PAIRS; p++) begin
        if (!res_valid[p] || res_pass[p] !== pass || res_slot[p] !== res_slot[0] || res_set[p] !== res_set[0]
            || res_retry[p] !== set_retry[set]) begin
          fail($sformatf("res_ control of lane pair %0d", p));
        end
      end
      if (!pass && slot == 0) begin
        seen_poison[set] = 1'b0;
        seen_mismatch[set] = 1'b0;
      end
      for (int m = 0; m < ALL_LANES; m++) begin
        int t;
        logic [WORD-1:0] expected;
        t = slot * ALL_LANES + (pass ? source_lane(m, int'(in.rotation) * LANES) : m);
        expected = set_result[set][t];
        expected[0] ^= pass && slot == 0 && m == set_flip_lane[set];
        checks++;
        if (res_all[m] !== expected || res_active[m] !== in.mask[t] || res_poison[m] !== set_poison[set][t]) begin
          fail($sformatf("res_ lane %0d pass %0d slot %0d: %h %b %b, expected %h %b %b", m, pass, slot, res_all[m],
                         res_active[m], res_poison[m], expected, in.mask[t], set_poison[set][t]));
        end
        seen_poison[set] |= res_poison[m] && res_active[m];
        if (slot == STUCK_SLOT && res_poison[m] && res_active[m]) begin
          instr_poison[set_instr[set]][pass][m] = 1'b1;
        end
        if (!pass) begin
          first_word[set][t] = res_all[m];
        end else if (res_active[m] && res_all[m] !== first_word[set][t]) begin
          seen_mismatch[set] = 1'b1;
        end
      end
      if (pass && slot == SLOTS - 1) begin
        logic [1:0] decision;
        decision = seen_poison[set] ? OUT_PARITY : seen_mismatch[set] ? (set_retry[set] ? OUT_MISMATCH : OUT_REPLAY) : OUT_PASS;
        if (decision !== set_expected[set]) begin
          fail($sformatf("decision %0d of set %0d, expected %0d", decision, set, set_expected[set]));
        end
        rel_valid <= 1'b1;
        rel_set <= 2'(set);
        rel_outcome <= decision;
        outcome[set] = decision;
        instr_outcome[set_instr[set]] = int'(decision);
        outcome_ready[set] = 1'b1;
      end
    end else if (rst_n && |res_valid) begin
      fail("res_valid differs between lane pairs");
    end
  end

  // STORE DATA CHECK
  logic          sr_valid_d1 = 1'b0;
  logic          sr_valid_d2 = 1'b0;
  logic [1:0]    sr_set_d1;
  logic [1:0]    sr_set_d2;
  logic [SB-1:0] sr_slot_d1;
  logic [SB-1:0] sr_slot_d2;

  always @(posedge clk) begin
    sr_valid_d1 <= sr_valid && rst_n;
    sr_valid_d2 <= sr_valid_d1;
    sr_set_d1 <= sr_set;
    sr_set_d2 <= sr_set_d1;
    sr_slot_d1 <= sr_slot;
    sr_slot_d2 <= sr_slot_d1;
    if (rst_n) begin
      if (st_out_valid !== {PAIRS{sr_valid_d2}}) begin
        fail("st_out_valid");
      end else if (sr_valid_d2) begin
        beats_seen++;
        for (int m = 0; m < ALL_LANES; m++) begin
          int t;
          logic [WORD-1:0] expected;
          t = int'(sr_slot_d2) * ALL_LANES + m;
          expected = held_result(int'(sr_set_d2), t, set_result[sr_set_d2][t]);
          checks++;
          if (t == STUCK_THREAD) begin
            stuck_store_data = st_all[m];
            stuck_store_error = st_out_error[m / LANES];
          end
          if (st_all[m] !== expected[31:0]) begin
            fail($sformatf("st_out_data lane %0d slot %0d", m, sr_slot_d2));
          end
        end
        for (int p = 0; p < PAIRS; p++) begin
          logic bad;
          bad = 1'b0;
          for (int j = 0; j < LANES; j++) begin
            int t;
            logic [WORD-1:0] expected;
            t = int'(sr_slot_d2) * ALL_LANES + p * LANES + j;
            expected = held_result(int'(sr_set_d2), t, set_result[sr_set_d2][t]);
            bad |= expected != with_parity(expected[31:0]);
          end
          checks++;
          if (st_out_error[p] !== bad) begin
            fail($sformatf("st_out_error pair %0d slot %0d", p, sr_slot_d2));
          end
        end
      end
    end
  end

  // FINAL BANK CONTENTS
  event check_banks;

  for (genvar p = 0; p < PAIRS; p++) begin : g_final
    for (genvar b = 0; b < 4; b++) begin : g_bank
      for (genvar k = 0; k < 2; k++) begin : g_macro
        always @(check_banks) begin
          for (int a = 0; a < 256; a++) begin
            int slot;
            int t;
            slot = (LANES == 2) ? a % 4 : k * 4 + a % 4;
            t = slot * ALL_LANES + p * LANES + ((LANES == 2) ? k : 0);
            checks++;
            if (g_pair[p].u_dut.u_banks.g_bank[b].g_macro[k].u_ram.u_ram.mem[a] !== regs[a / 32][(a / 4) % 8 * 4 + b][t]) begin
              fail($sformatf("bank word pair %0d bank %0d macro %0d address %0d", p, b, k, a));
            end
          end
        end
      end
    end
  end

  // STUCK-BIT VERDICT
  logic [WORD-1:0] stuck_bank_word [1:3];    // the stuck thread's r1 to r3 of warp 0

  for (genvar b = 1; b < 4; b++) begin : g_stuck_bank
    always @(check_banks) begin
      stuck_bank_word[b] = g_pair[STUCK_PAIR].u_dut.u_banks.g_bank[b].g_macro[STUCK_MACRO].u_ram.u_ram.mem[STUCK_SLOT % 4];
    end
  end

  task automatic expect_word(input int number, input logic [WORD-1:0] expected);
    if (stuck_bank_word[number] !== expected) begin
      fail($sformatf("stuck thread r%0d in the bank is %h, expected %h", number, stuck_bank_word[number], expected));
    end
  endtask

  task automatic expect_outcome(input int instr, input int expected);
    if (instr_outcome[instr] != expected) begin
      fail($sformatf("instruction %0d outcome %0d, expected %0d", instr, instr_outcome[instr], expected));
    end
  endtask

  // Instruction 5 is the first whose stuck thread reads the bad r1 word in
  // the result scenario, instruction 4 the one that selects the stuck operand.
  task automatic check_stuck();
    logic [WORD-1:0]      clean;
    logic [WORD-1:0]      wrong;
    logic [ALL_LANES-1:0] home;
    logic [ALL_LANES-1:0] guest;
    int                   reader;
    int                   target;
    int                   errors_before;
    string                name;
    string                seen;
    string                parity;
    string                verdict;

    errors_before = errors;
    clean = with_parity(STUCK_DATA);
    wrong = with_stuck(1'b1, clean);
    home = ALL_LANES'(1) << STUCK_LANE;
    guest = ALL_LANES'(1) << ((STUCK_LANE + int'(STUCK_ROTATION) * LANES) % ALL_LANES);
    reader = stuck_result ? 5 : 4;
    target = stuck_result ? 3 : 2;
    name = $sformatf("STUCK %s bits=%0d (LANES=%0d, lane %0d, slot %0d, set %0d, bit %0d)", stuck, stuck_bits, LANES,
                     STUCK_LANE, STUCK_SLOT, STUCK_SET, STUCK_BIT);

    if (instr_set[stuck_result ? 0 : 4] != STUCK_SET) begin
      fail("the scenario instruction did not use the stuck set");
    end

    // The store read checks the parity of the held word and flags its beat
    if (stuck_store) begin
      wrong = with_stuck(1'b1, '0);
      expect_outcome(0, OUT_PASS);
      if (stuck_store_data !== wrong[31:0]) begin
        fail($sformatf("stuck thread store data %h, expected %h", stuck_store_data, wrong[31:0]));
      end
      if (stuck_store_error !== 1'b1) begin
        fail("the stuck store word left without its error flag");
      end
      $display("%s: %s, store of r1 (00000000) outcome %0d, stuck thread sent %h, %s", name,
               (errors == errors_before) ? "PASS" : "FAIL", instr_outcome[0], stuck_store_data,
               stuck_store_error ? "detected on its beat" : "not detected");
      return;
    end

    if (stuck_result) begin
      expect_word(1, wrong);
      expect_outcome(4, OUT_PASS);
    end else begin
      expect_word(1, clean);
      expect_outcome(5, OUT_PASS);
      expect_word(3, with_parity(STUCK_DATA + 32'd1));
    end

    if (stuck_bits == 1) begin
      if (stuck_result && !bad_parity(stuck_bank_word[1])) begin
        fail("the stuck result bit reached the bank with good parity");
      end
      expect_outcome(reader, OUT_PARITY);
      if (instr_poison[reader] !== {guest, home}) begin
        fail($sformatf("poison of instruction %0d on lanes %b / %b, expected %b / %b", reader, instr_poison[reader][0],
                       instr_poison[reader][1], home, guest));
      end
      expect_word(target, '0);
    end else begin
      // Data and parity bit stuck together keep the word consistent, which the scheme cannot see
      expect_outcome(reader, OUT_PASS);
      if (instr_poison[reader] !== '0) begin
        fail($sformatf("poison of instruction %0d with parity kept", reader));
      end
      if (bad_parity(wrong) || wrong === clean) begin
        fail("the two stuck bits do not make a consistent wrong word");
      end
      expect_word(target, with_parity(wrong[31:0] + 32'd1));
    end

    seen = $sformatf("instruction %0d outcome %0d, poison lane mask %b / %b (first / second pass), r%0d %h (clean %h)",
                     reader, instr_outcome[reader], instr_poison[reader][0], instr_poison[reader][1], target,
                     stuck_bank_word[target], with_parity(STUCK_DATA + 32'd1));
    if (stuck_result) begin
      parity = bad_parity(stuck_bank_word[1]) ? "bad" : "good";
      seen = $sformatf("r1 %h (parity %s), %s", stuck_bank_word[1], parity, seen);
    end
    verdict = (instr_outcome[reader] == OUT_PARITY) ? "detected" : "not detected";
    $display("%s: %s, %s, %s", name, (errors == errors_before) ? "PASS" : "FAIL", seen, verdict);
  endtask

  // SEQUENCE
  initial begin
    int frames;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if ($value$plusargs("stuck=%s", stuck)) begin
      void'($value$plusargs("stuck_bits=%d", stuck_bits));
      stuck_store = stuck == "store";
      stuck_result = stuck == "result" || stuck_store;
      stuck_operand = stuck == "operand";
      if (!(stuck_result || stuck_operand) || !(stuck_bits inside {1, 2})) begin
        $fatal(1, "FAIL: +stuck=%s +stuck_bits=%0d, expected result, operand or store and 1 or 2", stuck, stuck_bits);
      end
      stuck_word = with_parity(STUCK_DATA ^ (32'd1 << STUCK_BIT));
      stuck_mask = (WORD'(1) << STUCK_BIT) | ((stuck_bits == 2) ? WORD'(1) << STUCK_PARITY : '0);
      loads_on = 1'b0;
      make_stuck_program();
    end else begin
      make_program();
    end
    for (int n = 0; n < PROGRAM; n++) begin
      instr_set[n] = -1;
      instr_outcome[n] = -1;
      instr_poison[n] = '0;
    end
    for (int k = 0; k < SETS; k++) begin
      set_instr[k] = -1;
      outcome_ready[k] = 1'b0;
      seen_poison[k] = 1'b0;
      seen_mismatch[k] = 1'b0;
      for (int t = 0; t < THREADS; t++) begin
        for (int s = 0; s < 3; s++) begin
          set_operand[k][s][t] = '0;
        end
      end
    end
    for (int w = 0; w < 8; w++) begin
      for (int r = 0; r < 32; r++) begin
        for (int t = 0; t < THREADS; t++) begin
          regs[w][r][t] = '0;
        end
      end
    end
    for (int c = 0; c < FRAME; c++) begin
      c_rd_valid[c] = 1'b0;
      c_rd_instr[c] = 0;
      c_ex_valid[c] = 1'b0;
      c_ex_inject[c] = -1;
      c_rw_valid[c] = 1'b0;
      c_rw_inject[c] = -1;
      c_lw_valid[c] = 1'b0;
      c_lw_inject[c] = -1;
      c_sr_valid[c] = 1'b0;
    end
    drive_cycle(0);
    clr_valid = 1'b0;
    clr_addr = '0;

    // Reset, then the bank clear
    repeat (24) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      clr_valid = 1'b1;
      clr_addr = 8'(a);
    end
    @(negedge clk);
    clr_valid = 1'b0;
    repeat (3) @(negedge clk);
    force_stuck();

    // Frames
    frames = 0;
    while (done_count < program_length && frames < MAX_FRAMES) begin
      for (int c = 0; c < FRAME; c++) begin
        if (c == 0) begin
          plan_frame();
        end
        drive_cycle(c);
        @(negedge clk);
      end
      frames++;
    end
    loads_on = 1'b0;
    repeat (4) begin
      for (int c = 0; c < FRAME; c++) begin
        if (c == 0) begin
          plan_frame();
        end
        drive_cycle(c);
        @(negedge clk);
      end
    end
    ->check_banks;
    #1;
    if (stuck_result || stuck_operand) begin
      check_stuck();
    end

    if (done_count != program_length) begin
      fail($sformatf("only %0d of %0d instructions finished", done_count, program_length));
    end
    if (results_seen != runs * 2 * SLOTS) begin
      fail($sformatf("%0d result slots for %0d runs", results_seen, runs));
    end
    if (stuck == "" && (outcomes_seen[OUT_PASS] == 0 || outcomes_seen[OUT_REPLAY] == 0 || outcomes_seen[OUT_MISMATCH] == 0
        || outcomes_seen[OUT_PARITY] == 0 || beats_seen == 0 || slot_writes == 0 || load_beats == 0
        || dropped_writes == 0)) begin
      fail("a case was not exercised");
    end
    $display("LANES=%0d seed %0d: %0d instructions in %0d frames, %0d runs, outcomes pass %0d replay %0d mismatch %0d parity %0d",
             LANES, seed, done_count, frames, runs, outcomes_seen[0], outcomes_seen[1], outcomes_seen[2], outcomes_seen[3]);
    $display("%0d slot writes, %0d load beats, %0d store beats, %0d checks, %0d errors",
             slot_writes, load_beats, beats_seen, checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
