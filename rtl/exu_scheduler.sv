// Frame scheduler: operand sets, bank commands, passes, replays and the bank clear.
module exu_scheduler
  import exu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // HELD INSTRUCTION
  input  logic                  inst_ready,
  input  logic                  inst_load,
  input  logic                  inst_store,
  input  logic                  inst_illegal,
  input  logic [5:0]            inst_opcode,
  input  logic [2:0]            inst_warp,
  input  logic [4:0]            inst_dst,
  input  logic [4:0]            inst_srca,
  input  logic [4:0]            inst_srcb,
  input  logic [4:0]            inst_srcc,
  input  logic [31:0]           inst_mask,
  input  logic [31:0]           inst_imm,
  input  logic [1:0]            inst_rotation,
  input  logic [2:0]            inst_used,
  input  logic [5:0]            inst_src_frame,
  input  logic [1:0]            inst_last_frame,
  output logic                  leave,

  input  logic                  load_full,
  input  logic                  queue_room,
  input  logic                  store_room,

  // DECISION, FROM THE CHECK PARTITION
  input  logic                  rel_valid,
  input  logic [1:0]            rel_set,
  input  logic [1:0]            rel_outcome,

  // ERROR INJECTION
  input  logic                  inject_armed,
  input  logic [1:0]            inject_mode,
  input  logic [2:0]            inject_lane,
  output logic                  inject_take,

  // SCOREBOARD
  output logic                  reserve_valid,
  output logic                  fault_clear_valid,
  output logic [2:0]            fault_clear_warp,
  output logic [4:0]            fault_clear_reg,
  output logic                  write_clear_valid,
  output logic [2:0]            write_clear_warp,
  output logic [4:0]            write_clear_reg,

  // RELEASES AND EVENTS
  output logic                  decision_valid,
  output logic [2:0]            decision_warp,
  output logic [4:0]            decision_reg,
  output logic                  decision_fault,
  output logic [1:0]            decision_code,
  output logic                  ev_mismatch,
  output logic                  ev_replay,
  output logic                  ev_parity,

  // LOADS
  output logic                  load_alloc,
  output logic                  load_wait,
  output logic                  read_done,
  output logic                  write_cycle,
  output logic                  bank_busy,
  output logic [1:0]            bank_busy_bank,

  // STORES
  output logic                  store_start,
  output logic [31:0]           store_mask,
  output logic [7:0]            store_tag,
  output logic                  store_error,

  output logic                  clearing,
  output logic                  busy,

  // LANE PAIR COMMANDS
  output logic                  rd_valid,
  output logic [1:0]            rd_set,
  output logic [SB-1:0]         rd_slot,
  output logic [2:0]            rd_warp,
  output logic [2:0]            rd_src_en,
  output logic [4:0]            rd_srca,
  output logic [4:0]            rd_srcb,
  output logic [4:0]            rd_srcc,
  output logic [5:0]            rd_opcode,
  output logic [4:0]            rd_dst,
  output logic [31:0]           rd_mask,
  output logic [31:0]           rd_imm,
  output logic [4:0]            rd_net,

  output logic                  ex_valid,
  output logic [1:0]            ex_set,
  output logic [SB-1:0]         ex_slot,
  output logic                  ex_pass,
  output logic                  ex_retry,
  output logic [PAIRS-1:0]      ex_inject,
  output logic                  ex_inject_lane,

  output logic                  rw_valid,
  output logic [1:0]            rw_set,
  output logic [SB-1:0]         rw_slot,
  output logic [PAIRS-1:0]      rw_inject,
  output logic                  rw_inject_lane,

  output logic                  clr_valid,
  output logic [7:0]            clr_addr,

  output logic                  sr_valid,
  output logic [1:0]            sr_set,
  output logic [SB-1:0]         sr_slot
);

  localparam int LW = $clog2(ALL_LANES);
  localparam logic [SB:0] LAST_PHASE = (SB + 1)'(FRAME - 1);
  localparam logic [SB:0] READ_END = (SB + 1)'(SLOTS - 1);    // last read, release write pick
  localparam logic [SB:0] CLEAR_PHASE = (SB + 1)'(FRAME - 3);
  // Phase in which the check partition's decision is in rel_valid: the last
  // second-pass slot leaves 2 * SLOTS - 1 cycles after slot 0's first pass,
  // and its decision reaches the top 9 cycles after that.
  localparam logic [SB:0] DECISION_PHASE = (SB + 1)'((2 * SLOTS + 9) % FRAME);

  typedef enum logic [2:0] {
    SET_FREE,
    SET_READ,
    SET_READY,
    SET_RUN,
    SET_REPLAY,
    SET_WRITE,
    SET_STORE
  } set_state_t;

  // FRAME COUNTER
  // The phase is that of the commands being computed, which are at the pins
  // in the next cycle.
  logic [SB:0] phase;
  logic        pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  assign pick = phase == LAST_PHASE;

  // BANK CLEAR
  logic [7:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
      clr_valid <= 1'b0;
    end else begin
      clr_valid <= clearing;
      if (clearing) begin
        clear_index <= clear_index + 1'b1;
        clearing <= clear_index != 8'hFF;
      end
    end
  end

  always_ff @(posedge clk) begin
    clr_addr <= clear_index;
  end

  // SET FIELDS
  set_state_t       set_state [SETS];
  logic [2:0]       set_warp [SETS];
  logic [4:0]       set_reg [SETS];    // dst, or srca of a store
  logic             set_store [SETS];
  logic [31:0]      set_mask [SETS];
  logic [7:0]       set_tag [SETS];
  logic [1:0]       set_rotation [SETS];
  logic             set_error [SETS];
  logic             set_inject_again [SETS];
  logic [1:0]       set_inject_pair [SETS];
  logic             set_inject_lane [SETS];
  logic [SB-1:0]    set_inject_slot [SETS];

  // DECISION REGISTERS
  logic       rel_valid_q;
  logic [1:0] rel_set_q;
  logic [1:0] rel_outcome_q;
  logic       decided_store;
  logic       decided_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid_q <= 1'b0;
    end else begin
      rel_valid_q <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel_set_q <= rel_set;
    rel_outcome_q <= rel_outcome;
  end

  assign decided_store = set_store[rel_set_q];
  assign decided_fault = rel_outcome_q == OUT_MISMATCH || rel_outcome_q == OUT_PARITY;

  assign decision_valid = rel_valid_q && rel_outcome_q != OUT_REPLAY;
  assign decision_warp = set_warp[rel_set_q];
  assign decision_reg = set_reg[rel_set_q];
  assign decision_fault = decided_fault;
  assign decision_code = (rel_outcome_q == OUT_PARITY) ? FAULT_PARITY : FAULT_MISMATCH;

  assign fault_clear_valid = rel_valid_q && decided_fault && !decided_store;
  assign fault_clear_warp = decision_warp;
  assign fault_clear_reg = decision_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_mismatch <= 1'b0;
      ev_replay <= 1'b0;
      ev_parity <= 1'b0;
    end else begin
      ev_mismatch <= rel_valid_q && (rel_outcome_q == OUT_REPLAY || rel_outcome_q == OUT_MISMATCH);
      ev_replay <= rel_valid_q && rel_outcome_q == OUT_REPLAY;
      ev_parity <= rel_valid_q && rel_outcome_q == OUT_PARITY;
    end
  end

  // REPLAY
  logic       replay_pending;
  logic [1:0] replay_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_pending <= 1'b0;
    end else if (rel_valid_q && rel_outcome_q == OUT_REPLAY) begin
      replay_pending <= 1'b1;
    end else if (pick) begin
      replay_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rel_valid_q) begin
      replay_set <= rel_set_q;
    end
  end

  // RUN QUEUE
  // Sets whose reads are complete, in read order
  logic [1:0] run_queue [SETS];
  logic [1:0] run_head;
  logic [2:0] run_count;
  logic       run_push;
  logic       run_pop;

  always_ff @(posedge clk) begin
    if (run_push) begin
      run_queue[run_head + run_count[1:0]] <= rd_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_head <= '0;
      run_count <= '0;
    end else begin
      run_head <= run_head + 2'(run_pop);
      run_count <= run_count + 3'(run_push) - 3'(run_pop);
    end
  end

  // STORE QUEUE
  // Decided stores, in release order
  logic [1:0] store_queue [SETS];
  logic [1:0] store_head;
  logic [2:0] store_count;
  logic       store_push;

  assign store_push = decision_valid && decided_store;

  always_ff @(posedge clk) begin
    if (store_push) begin
      store_queue[store_head + store_count[1:0]] <= rel_set_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_head <= '0;
      store_count <= '0;
    end else begin
      store_head <= store_head + 2'(store_start);
      store_count <= store_count + 3'(store_push) - 3'(store_start);
    end
  end

  // FREE SETS
  logic            write_active;
  logic [1:0]      write_set;
  logic            sr_active;
  logic            sr_last;
  logic [1:0]      sr_set_now;
  logic [SETS-1:0] freeing;
  logic [SETS-1:0] free;
  logic [1:0]      free_set;
  logic            any_free;

  always_comb begin
    for (int k = 0; k < SETS; k++) begin
      freeing[k] = (write_active && pick && write_set == 2'(k))
                || (sr_last && sr_set_now == 2'(k))
                || (fault_clear_valid && rel_set_q == 2'(k));
      free[k] = set_state[k] == SET_FREE || freeing[k];
    end
    free_set = '0;
    for (int k = SETS - 1; k >= 0; k--) begin
      if (free[k]) begin
        free_set = 2'(k);
      end
    end
  end

  assign any_free = |free;

  // LEAVING THE ISSUE REGISTER
  // Loads and illegal instructions need no frame. Every other instruction
  // leaves at the end of a frame into a free set and is read from the next.
  logic read_active;
  logic start_read;

  assign start_read = inst_ready && pick && !read_active && any_free && !inst_load && !inst_illegal;
  assign load_alloc = inst_ready && inst_load && !load_full;
  assign leave = start_read || load_alloc || (inst_ready && inst_illegal && queue_room);
  assign reserve_valid = start_read ? !inst_store : load_alloc;
  assign load_wait = read_active && !read_done;

  // READ FRAMES
  logic [1:0] read_frame;
  logic [1:0] read_last;
  logic [2:0] read_used;
  logic [5:0] read_src_frame;

  assign read_done = read_active && phase == READ_END && read_frame == read_last;
  assign run_push = read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else if (read_done) begin
      read_active <= 1'b0;
    end else if (start_read) begin
      read_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      read_frame <= '0;
      read_last <= inst_last_frame;
      read_used <= inst_used;
      read_src_frame <= inst_src_frame;
      rd_set <= free_set;
      rd_warp <= inst_warp;
      rd_srca <= inst_srca;
      rd_srcb <= inst_srcb;
      rd_srcc <= inst_srcc;
      rd_opcode <= inst_opcode;
      rd_dst <= inst_dst;
      rd_mask <= inst_mask;
      rd_imm <= inst_imm;
      rd_net <= {3'b000, inst_rotation};
    end else if (pick) begin
      read_frame <= read_frame + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read_active && !phase[SB];
    end
  end

  always_ff @(posedge clk) begin
    rd_slot <= phase[SB-1:0];
    for (int s = 0; s < 3; s++) begin
      rd_src_en[s] <= read_used[s] && read_src_frame[2*s +: 2] == read_frame;
    end
  end

  // RUN FRAMES
  // A replay takes the next run frame ahead of the sets in the run queue.
  logic          run_active;
  logic [1:0]    run_set;
  logic          run_retry;
  logic          run_inject;
  logic [1:0]    run_inject_pair;
  logic          run_inject_lane;
  logic [SB-1:0] run_inject_slot;
  logic [1:0]    run_choice;
  logic          first_inject;
  logic [LW-1:0] first_lane;
  logic [SB-1:0] inject_slot;     // lane slot of thread inject_lane

  assign run_pop = pick && !replay_pending && run_count != '0;
  assign run_choice = replay_pending ? replay_set : run_queue[run_head];
  assign first_inject = run_pop && inject_armed && (inject_mode == 2'd1 || inject_mode == 2'd2);

  assign inject_slot = SB'({3'b000, inject_lane} >> LW);

  // Lane that runs the second pass of thread inject_lane
  assign first_lane = inject_lane[LW-1:0] + LW'(set_rotation[run_choice] * LANES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
    end else if (pick) begin
      run_active <= replay_pending || run_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      run_set <= run_choice;
      run_retry <= replay_pending;
      if (replay_pending) begin
        run_inject <= set_inject_again[run_choice];
        run_inject_pair <= set_inject_pair[run_choice];
        run_inject_lane <= set_inject_lane[run_choice];
        run_inject_slot <= set_inject_slot[run_choice];
      end else begin
        run_inject <= first_inject;
        run_inject_pair <= 2'(first_lane / LW'(LANES));
        run_inject_lane <= first_lane[0];
        run_inject_slot <= inject_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
    end else begin
      ex_valid <= run_active;
    end
  end

  always_ff @(posedge clk) begin
    ex_set <= run_set;
    ex_slot <= phase[SB-1:0];
    ex_pass <= phase[SB];
    ex_retry <= run_retry;
    for (int p = 0; p < PAIRS; p++) begin
      ex_inject[p] <= run_active && run_inject && phase[SB] && phase[SB-1:0] == run_inject_slot && run_inject_pair == 2'(p);
    end
    ex_inject_lane <= run_inject_lane;
  end

  // RELEASE WRITES
  // A passed set writes its bank in the write half of the frame after its
  // decision has arrived, all slots in order.
  logic            write_found;
  logic [1:0]      write_choice;
  logic            write_inject;
  logic [LW-1:0]   write_lane;
  logic            second_inject;

  always_comb begin
    write_found = 1'b0;
    write_choice = '0;
    for (int k = SETS - 1; k >= 0; k--) begin
      if (set_state[k] == SET_WRITE) begin
        write_found = 1'b1;
        write_choice = 2'(k);
      end
    end
  end

  assign second_inject = phase == READ_END && write_found && inject_armed && inject_mode == 2'd3;
  assign write_lane = inject_lane[LW-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
    end else if (phase == READ_END) begin
      write_active <= write_found;
    end else if (pick) begin
      write_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == READ_END) begin
      write_set <= write_choice;
      write_inject <= second_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rw_valid <= 1'b0;
    end else begin
      rw_valid <= write_active && phase[SB];
    end
  end

  always_ff @(posedge clk) begin
    rw_set <= write_set;
    rw_slot <= phase[SB-1:0];
    for (int p = 0; p < PAIRS; p++) begin
      rw_inject[p] <= write_active && write_inject && phase[SB] && phase[SB-1:0] == inject_slot
                   && 2'(write_lane / LW'(LANES)) == 2'(p);
    end
    rw_inject_lane <= write_lane[0];
  end

  // The reservation ends early enough that a dependent instruction, held at
  // issue, is read in the next frame, after the last slot write.
  assign write_clear_valid = write_active && phase == CLEAR_PHASE;
  assign write_clear_warp = set_warp[write_set];
  assign write_clear_reg = set_reg[write_set];

  assign write_cycle = phase[SB];
  assign bank_busy = write_active && phase[SB];
  assign bank_busy_bank = set_reg[write_set][1:0];

  // STORE READS
  logic [SB-1:0] sr_count;
  logic [SB-1:0] sr_slot_now;
  logic [1:0]    sr_set_q;
  logic          sr_go;

  assign store_start = !sr_active && store_count != '0 && store_room;
  assign sr_go = sr_active || store_start;
  assign sr_set_now = sr_active ? sr_set_q : store_queue[store_head];
  assign sr_slot_now = sr_active ? sr_count : '0;
  assign sr_last = sr_go && sr_slot_now == SB'(SLOTS - 1);
  assign store_mask = set_mask[sr_set_now];
  assign store_tag = set_tag[sr_set_now];
  assign store_error = set_error[sr_set_now];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sr_active <= 1'b0;
      sr_valid <= 1'b0;
    end else begin
      sr_active <= sr_go && !sr_last;
      sr_valid <= sr_go;
    end
  end

  always_ff @(posedge clk) begin
    sr_set_q <= sr_set_now;
    sr_count <= sr_slot_now + 1'b1;
    sr_set <= sr_set_now;
    sr_slot <= sr_slot_now;
  end

  assign inject_take = first_inject || second_inject;

  // SET STATES
  always_ff @(posedge clk) begin
    for (int k = 0; k < SETS; k++) begin
      if (!rst_n) begin
        set_state[k] <= SET_FREE;
      end else begin
        if (freeing[k]) begin
          set_state[k] <= SET_FREE;
        end else if (read_done && rd_set == 2'(k)) begin
          set_state[k] <= SET_READY;
        end else if (pick && (replay_pending || run_count != '0) && run_choice == 2'(k)) begin
          set_state[k] <= SET_RUN;
        end else if (rel_valid_q && rel_set_q == 2'(k)) begin
          if (rel_outcome_q == OUT_REPLAY) begin
            set_state[k] <= SET_REPLAY;
          end else if (set_store[k]) begin
            set_state[k] <= SET_STORE;
          end else begin
            set_state[k] <= SET_WRITE;
          end
        end
        if (start_read && free_set == 2'(k)) begin
          set_state[k] <= SET_READ;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SETS; k++) begin
      if (start_read && free_set == 2'(k)) begin
        set_warp[k] <= inst_warp;
        set_reg[k] <= inst_store ? inst_srca : inst_dst;
        set_store[k] <= inst_store;
        set_mask[k] <= inst_mask;
        set_tag[k] <= inst_imm[7:0];
        set_rotation[k] <= inst_rotation;
      end
      if (rel_valid_q && rel_set_q == 2'(k)) begin
        set_error[k] <= decided_fault;
      end
      if (first_inject && run_choice == 2'(k)) begin
        set_inject_again[k] <= inject_mode == 2'd2;
        set_inject_pair[k] <= 2'(first_lane / LW'(LANES));
        set_inject_lane[k] <= first_lane[0];
        set_inject_slot[k] <= inject_slot;
      end else if (run_pop && run_choice == 2'(k)) begin
        set_inject_again[k] <= 1'b0;
      end
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int k = 0; k < SETS; k++) begin
      busy |= set_state[k] != SET_FREE;
    end
  end

  // SCHEDULER INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      // the set is free when an instruction is read into it
      if (start_read) begin
        assert (free[free_set]);
      end
      if (rd_valid) begin
        assert (set_state[rd_set] == SET_READ || set_state[rd_set] == SET_READY);
      end
      // decisions arrive in a fixed phase and only for sets that ran
      if (rel_valid_q) begin
        assert (phase == DECISION_PHASE);
        assert (set_state[rel_set_q] == SET_RUN);
      end
      if (rel_valid_q && rel_outcome_q == OUT_REPLAY) begin
        assert (!replay_pending);
      end
      if (phase == READ_END) begin
        assert (!write_active);
      end
      assert (run_count <= 3'(SETS));
      assert (store_count <= 3'(SETS));
    end
  end

endmodule
