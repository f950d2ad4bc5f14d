--- a/rtl/exu_pkg.sv
+++ b/rtl/exu_pkg.sv
@@ -41,6 +41,12 @@
   localparam logic [5:0] OP_TID = 6'h17;
   localparam logic [5:0] OP_LD = 6'h20;
   localparam logic [5:0] OP_ST = 6'h21;
+  localparam logic [5:0] OP_SHFL_XOR1 = 6'h30;
+  localparam logic [5:0] OP_SHFL_XOR2 = 6'h31;
+  localparam logic [5:0] OP_SHFL_XOR4 = 6'h32;
+  localparam logic [5:0] OP_SHFL_ROT1 = 6'h33;
+  localparam logic [5:0] OP_SHFL_ROT2 = 6'h34;
+  localparam logic [5:0] OP_SHFL_ROT4 = 6'h35;
 
   // RELEASE OUTCOMES
   localparam logic [1:0] OUT_PASS = 2'd0;
@@ -58,18 +64,28 @@
     case (opcode)
       OP_FFMA, OP_SEL: used_sources = 3'b111;
       OP_FMUL, OP_FADD, OP_IADD, OP_ISUB, OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SHR, OP_SRA, OP_IMIN, OP_IMAX, OP_SLT, OP_SLTU: used_sources = 3'b011;
-      OP_IADDI, OP_ST: used_sources = 3'b001;
+      OP_IADDI, OP_ST, OP_SHFL_XOR1, OP_SHFL_XOR2, OP_SHFL_XOR4, OP_SHFL_ROT1, OP_SHFL_ROT2, OP_SHFL_ROT4: used_sources = 3'b001;
       default: used_sources = 3'b000;
     endcase
   endfunction
 
   function automatic logic legal_opcode(input logic [5:0] opcode);
     case (opcode)
-      OP_FFMA, OP_FMUL, OP_FADD, OP_IADD, OP_ISUB, OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SHR, OP_SRA, OP_IMIN, OP_IMAX, OP_SLT, OP_SLTU, OP_SEL, OP_IADDI, OP_MOVI, OP_TID, OP_LD, OP_ST: legal_opcode = 1'b1;
+      OP_FFMA, OP_FMUL, OP_FADD, OP_IADD, OP_ISUB, OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SHR, OP_SRA, OP_IMIN, OP_IMAX, OP_SLT, OP_SLTU, OP_SEL, OP_IADDI, OP_MOVI, OP_TID, OP_LD, OP_ST,
+        OP_SHFL_XOR1, OP_SHFL_XOR2, OP_SHFL_XOR4, OP_SHFL_ROT1, OP_SHFL_ROT2, OP_SHFL_ROT4: legal_opcode = 1'b1;
       default: legal_opcode = 1'b0;
     endcase
   endfunction
 
+  // Shuffle field of the operand net, 1 to 6 for the six shuffles, else 0
+  function automatic logic [2:0] shuffle_code(input logic [5:0] opcode);
+    if (opcode >= OP_SHFL_XOR1 && opcode <= OP_SHFL_ROT4) begin
+      shuffle_code = opcode[2:0] + 3'd1;
+    end else begin
+      shuffle_code = 3'd0;
+    end
+  endfunction
+
   function automatic logic [WORD-1:0] with_parity(input logic [31:0] data);
     with_parity = {^data[31:16], ^data[15:0], data};
   endfunction
--- a/rtl/exu_check.sv
+++ b/rtl/exu_check.sv
@@ -39,11 +39,11 @@
   assign scan_out = '0;
 
   // The lane pairs run the same command, so pair 0 carries the control for
-  // all four: its op_net gives the rotation and its res_ fields the slot,
-  // pass, set and retry. The shuffle bits of op_net are zero in this revision.
+  // all four: its op_net gives the shuffle and the rotation and its res_
+  // fields the slot, pass, set and retry.
   /* verilator lint_off UNUSEDSIGNAL */
   logic unused_inputs;
-  assign unused_inputs = ^{scan_en, scan_in, op_net[PAIRS*5-1:2], res_valid[PAIRS-1:1], res_pass[PAIRS-1:1],
+  assign unused_inputs = ^{scan_en, scan_in, op_net[PAIRS*5-1:5], res_valid[PAIRS-1:1], res_pass[PAIRS-1:1],
                            res_slot[PAIRS*SB-1:SB], res_set[PAIRS*2-1:2], res_retry[PAIRS-1:1]};
   /* verilator lint_on UNUSEDSIGNAL */
 
@@ -56,6 +56,7 @@
   // OPERAND INPUT REGISTERS
   logic [PAIRS-1:0]     op_valid_q;
   logic [PAIRS*SB-1:0]  op_slot_q;
+  logic [2:0]           op_shuffle_q;
   logic [1:0]           op_rotation_q;
   logic [PAIRS*OPW-1:0] op_data_q;
 
@@ -66,15 +67,18 @@
       op_valid_q <= op_valid;
     end
     op_slot_q <= op_slot;
+    op_shuffle_q <= op_net[4:2];
     op_rotation_q <= op_net[1:0];
     op_data_q <= op_data;
   end
 
   // FORWARD ROTATION
-  // A shuffle stage would go between this network and the output registers.
+  logic                    shuffle_in;
   logic [PAIRS*BUNDLE-1:0] op_bundle;
   logic [PAIRS*BUNDLE-1:0] rot_bundle;
 
+  assign shuffle_in = op_valid_q[0] && op_shuffle_q != '0;
+
   for (genvar p = 0; p < PAIRS; p++) begin : g_op_bundle
     assign op_bundle[p*BUNDLE +: BUNDLE] = {op_valid_q[p], op_slot_q[p*SB +: SB], op_data_q[p*OPW +: OPW]};
   end
@@ -88,10 +92,145 @@
     .out_data(rot_bundle)
   );
 
+  // SHUFFLE STAGE
+  // Only shuffle beats take this stage. The base round trip already fills the
+  // SLOTS cycles between the two passes of a slot at LANES 2. The lane pairs
+  // send a shuffle's source in the b field of every lane.
+  // At LANES 1 a slot's eight lanes come in two beats, even slot first, so
+  // three beats are kept and each one leaves from the middle stage.
+  localparam int DEPTH = (LANES == 1) ? 3 : 1;
+  localparam int LEAVE = DEPTH / 2;                // stage whose beat leaves
+  localparam int LW = $clog2(ALL_LANES);
+
+  logic                      stage_valid [DEPTH];
+  logic [SB-1:0]             stage_slot [DEPTH];
+  logic [2:0]                stage_shuffle [DEPTH];
+  logic [1:0]                stage_rotation [DEPTH];
+  logic [ALL_LANES*WORD-1:0] stage_word [DEPTH];
+  logic [ALL_LANES*WORD-1:0] source_word;
+
+  for (genvar l = 0; l < ALL_LANES; l++) begin : g_source
+    localparam int PAIR = l / LANES;
+    localparam int LANE = l % LANES;
+
+    assign source_word[l*WORD +: WORD] = rot_bundle[PAIR*BUNDLE + (3*LANE+1)*WORD +: WORD];
+  end
+
+  always_ff @(posedge clk) begin
+    stage_valid[0] <= shuffle_in;
+    stage_slot[0] <= op_slot_q[SB-1:0];
+    stage_shuffle[0] <= op_shuffle_q;
+    stage_rotation[0] <= op_rotation_q;
+    stage_word[0] <= source_word;
+    for (int d = 1; d < DEPTH; d++) begin
+      stage_valid[d] <= stage_valid[d-1];
+      stage_slot[d] <= stage_slot[d-1];
+      stage_shuffle[d] <= stage_shuffle[d-1];
+      stage_rotation[d] <= stage_rotation[d-1];
+      stage_word[d] <= stage_word[d-1];
+    end
+  end
+
+  // Every word of every stage is a candidate of every lane. At LANES 1 the
+  // beat that leaves, even or odd, is known from its slot, and the other half
+  // of the thread slot sits in the stage before or after it. Each lane makes
+  // its own choice of stage, because a choice shared by all lanes would give
+  // both passes of a thread the same wrong word if it stuck.
+  localparam int CANDIDATES = DEPTH * ALL_LANES;
+  localparam int CW = $clog2(CANDIDATES);
+
+  logic                       leave_half;
+  logic [CANDIDATES*WORD-1:0] candidate;
+
+  if (LANES == 1) begin : g_half_pair
+    assign leave_half = stage_slot[LEAVE][0];
+  end else begin : g_half_slot
+    assign leave_half = 1'b0;
+  end
+
+  for (genvar d = 0; d < DEPTH; d++) begin : g_candidate
+    assign candidate[d*ALL_LANES*WORD +: ALL_LANES*WORD] = stage_word[d];
+  end
+
+  // Lane l of the beat holds the thread of lane l - r, which receives source
+  // a of another thread of the slot. The select is made from the thread's
+  // own lane number, so a thread goes through different multiplexers in its
+  // two passes.
+  function automatic logic [CW-1:0] candidate_index(input logic [LW-1:0] lane, input logic half,
+                                                    input logic [2:0] shuffle, input logic [1:0] rotation);
+    logic [LW-1:0] shift;
+    logic [LW-1:0] home;
+    logic [2:0]    thread_lane;
+    logic [2:0]    from_lane;
+    logic [LW-1:0] placed;
+    logic [1:0]    stage;
+
+    shift = LW'(rotation * LANES);
+    home = lane - shift;
+    thread_lane = 3'(half * ALL_LANES) + 3'(home);
+    case (shuffle)
+      3'd1: from_lane = thread_lane ^ 3'd1;
+      3'd2: from_lane = thread_lane ^ 3'd2;
+      3'd3: from_lane = thread_lane ^ 3'd4;
+      3'd4: from_lane = thread_lane + 3'd1;
+      3'd5: from_lane = thread_lane + 3'd2;
+      default: from_lane = thread_lane + 3'd4;
+    endcase
+    placed = LW'(from_lane) + shift;
+    if (LANES == 1) begin
+      stage = 2'd1 + 2'(half) - 2'(from_lane[2]);
+    end else begin
+      stage = 2'd0;
+    end
+    candidate_index = CW'(stage * ALL_LANES) + CW'(placed);
+  endfunction
+
+  logic [ALL_LANES*WORD-1:0] shuffled_word;
+
+  for (genvar l = 0; l < ALL_LANES; l++) begin : g_shuffle
+    logic [CW-1:0] index;
+
+    assign index = candidate_index(LW'(l), leave_half, stage_shuffle[LEAVE], stage_rotation[LEAVE]);
+    assign shuffled_word[l*WORD +: WORD] = candidate[index*WORD +: WORD];
+  end
+
+  // A shuffle returns its result in the a field, b and c are zero
+  logic [PAIRS*BUNDLE-1:0] shuffle_bundle;
+
+  for (genvar p = 0; p < PAIRS; p++) begin : g_shuffle_bundle
+    logic [OPW-1:0] data;
+
+    for (genvar j = 0; j < LANES; j++) begin : g_lane
+      assign data[3*j*WORD +: 3*WORD] = {(2*WORD)'(0), shuffled_word[(p*LANES+j)*WORD +: WORD]};
+    end
+
+    assign shuffle_bundle[p*BUNDLE +: BUNDLE] = {stage_valid[LEAVE], stage_slot[LEAVE], data};
+  end
+
   // OPERAND OUTPUT REGISTERS
   always_ff @(posedge clk) begin
     for (int p = 0; p < PAIRS; p++) begin
-      {rot_valid[p], rot_slot[p*SB +: SB], rot_data[p*OPW +: OPW]} <= rot_bundle[p*BUNDLE +: BUNDLE];
+      if (stage_valid[LEAVE]) begin
+        {rot_valid[p], rot_slot[p*SB +: SB], rot_data[p*OPW +: OPW]} <= shuffle_bundle[p*BUNDLE +: BUNDLE];
+      end else begin
+        {rot_valid[p], rot_slot[p*SB +: SB], rot_data[p*OPW +: OPW]} <= rot_bundle[p*BUNDLE +: BUNDLE] & {!shuffle_in, {(BUNDLE-1){1'b1}}};
+      end
+    end
+  end
+
+  // The scheduler keeps other beats clear of a shuffle leaving the stage,
+  // and at LANES 1 sends the slots of a shuffle back to back.
+  always_ff @(posedge clk) begin
+    if (reset_q) begin
+      if (stage_valid[LEAVE]) begin
+        assert (!(|op_valid_q) || shuffle_in);
+      end
+      if (LANES == 1 && stage_valid[LEAVE] && !leave_half) begin
+        assert (stage_valid[0] && stage_slot[0] == stage_slot[LEAVE] + 1'b1);
+      end
+      if (LANES == 1 && stage_valid[LEAVE] && leave_half) begin
+        assert (stage_valid[DEPTH-1] && stage_slot[DEPTH-1] == stage_slot[LEAVE] - 1'b1);
+      end
     end
   end
 
--- a/rtl/exu_lanepair.sv
+++ b/rtl/exu_lanepair.sv
@@ -292,6 +292,33 @@
     end
   end
 
+  // SHUFFLE SENDS
+  // A shuffle runs its first pass on operands that have been through the
+  // check partition. Its first SLOTS first-pass commands only send the held
+  // operands, and the next SLOTS run the lanes on the returned words while
+  // they send the operands again for the second pass. The sent bit of the set
+  // tells the two apart.
+  logic [SETS-1:0] sent;
+  logic            shuffle;
+  logic            shuffle_send;
+  logic            shuffle_first;
+
+  assign shuffle = set_net[ex_set_q][4:2] != '0;
+  assign shuffle_send = shuffle && !ex_pass_q && !sent[ex_set_q];
+  assign shuffle_first = shuffle && !ex_pass_q && sent[ex_set_q];
+
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < SETS; k++) begin
+      if (!rst_n) begin
+        sent[k] <= 1'b0;
+      end else if (rd_valid_q && rd_set_q == 2'(k)) begin
+        sent[k] <= 1'b0;
+      end else if (ex_valid_q && ex_set_q == 2'(k) && shuffle && !ex_pass_q && ex_slot_q == SB'(SLOTS - 1)) begin
+        sent[k] <= !sent[k];
+      end
+    end
+  end
+
   // RELEASE WRITE WORDS
   logic [LANES-1:0][WORD-1:0] hold_word;
   logic [LANES-1:0][WORD-1:0] rw_word;
@@ -408,15 +435,16 @@
     .cap_word    (read_word),
     .sel_set     (ex_set_q),
     .sel_slot    (ex_slot_q),
-    .sel_rotated (ex_pass_q),
+    .sel_rotated (ex_pass_q || shuffle_first),
+    .sel_shuffle (shuffle),
     .rot_word    (rotated_word),
     .operand     (operand),
     .parity_error(parity_error)
   );
 
-  // The second pass finds its operands in the rotated register
+  // The second pass, and the first of a shuffle, finds its operands in the rotated register
   always_ff @(posedge clk) begin
-    if (rst_n && ex_valid_q && ex_pass_q) begin
+    if (rst_n && ex_valid_q && (ex_pass_q || shuffle_first)) begin
       assert (rotated_valid && rotated_slot == ex_slot_q);
     end
   end
@@ -452,13 +480,13 @@
       lane_valid <= 1'b0;
       op_valid_q <= 1'b0;
     end else begin
-      lane_valid <= ex_valid_q;
+      lane_valid <= ex_valid_q && !shuffle_send;
       op_valid_q <= ex_valid_q && !ex_pass_q;
     end
   end
 
   always_ff @(posedge clk) begin
-    lane_opcode <= set_opcode[ex_set_q];
+    lane_opcode <= shuffle ? OP_ST : set_opcode[ex_set_q];
     lane_imm    <= set_imm[ex_set_q];
     lane_thread <= thread;
     lane_flip   <= flip;
@@ -467,7 +495,7 @@
     lane_set    <= ex_set_q;
     lane_retry  <= ex_retry_q;
     lane_active <= active;
-    op_net_q    <= set_net[ex_set_q];
+    op_net_q    <= {set_net[ex_set_q][4:2], shuffle_send ? 2'b00 : set_net[ex_set_q][1:0]};
   end
 
   assign op_valid = op_valid_q;
--- a/rtl/exu_collector.sv
+++ b/rtl/exu_collector.sv
@@ -14,6 +14,7 @@
   input  logic [1:0]                         sel_set,
   input  logic [SB-1:0]                      sel_slot,
   input  logic                               sel_rotated,
+  input  logic                               sel_shuffle,
   input  logic [LANES-1:0][2:0][WORD-1:0]    rot_word,
 
   output logic [LANES-1:0][2:0][WORD-1:0]    operand,      // lane operand register
@@ -49,6 +50,8 @@
   end
 
   // SELECT
+  // A shuffle sends its held source a to the check partition in the b field,
+  // because its first pass runs on the shuffled word in the a field.
   logic [LANES-1:0][2:0][WORD-1:0] selected;
 
   always_comb begin
@@ -56,6 +59,9 @@
       for (int s = 0; s < 3; s++) begin
         selected[j][s] = sel_rotated ? rot_word[j][s] : held[sel_set][sel_slot][s][j];
       end
+      if (sel_shuffle) begin
+        selected[j][1] = held[sel_set][sel_slot][0][j];
+      end
     end
   end
 
--- a/rtl/exu_scheduler.sv
+++ b/rtl/exu_scheduler.sv
@@ -176,6 +176,7 @@
   logic [31:0]      set_mask [SETS];
   logic [7:0]       set_tag [SETS];
   logic [1:0]       set_rotation [SETS];
+  logic             set_shuffle [SETS];
   logic             set_error [SETS];
   logic             set_inject_again [SETS];
   logic [1:0]       set_inject_pair [SETS];
@@ -228,22 +229,19 @@
   end
 
   // REPLAY
+  // A replay waits while a shuffle holds the next frame, so two sets can wait
+  // for their replay at once. The lower set number goes first.
   logic       replay_pending;
   logic [1:0] replay_set;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      replay_pending <= 1'b0;
-    end else if (rel_valid_q && rel_outcome_q == OUT_REPLAY) begin
-      replay_pending <= 1'b1;
-    end else if (pick) begin
-      replay_pending <= 1'b0;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (rel_valid_q) begin
-      replay_set <= rel_set_q;
+  always_comb begin
+    replay_pending = 1'b0;
+    replay_set = '0;
+    for (int k = SETS - 1; k >= 0; k--) begin
+      if (set_state[k] == SET_REPLAY) begin
+        replay_pending = 1'b1;
+        replay_set = 2'(k);
+      end
     end
   end
 
@@ -370,7 +368,7 @@
       rd_dst <= inst_dst;
       rd_mask <= inst_mask;
       rd_imm <= inst_imm;
-      rd_net <= {3'b000, inst_rotation};
+      rd_net <= {shuffle_code(inst_opcode), inst_rotation};
     end else if (pick) begin
       read_frame <= read_frame + 1'b1;
     end
@@ -393,19 +391,25 @@
 
   // RUN FRAMES
   // A replay takes the next run frame ahead of the sets in the run queue.
+  // A shuffle takes two run frames, a lead frame and the frame in which its
+  // second passes run as those of any other instruction.
   logic          run_active;
   logic [1:0]    run_set;
   logic          run_retry;
+  logic          run_shuffle;
+  logic          run_lead;
   logic          run_inject;
   logic [1:0]    run_inject_pair;
   logic          run_inject_lane;
   logic [SB-1:0] run_inject_slot;
+  logic          run_start;
   logic [1:0]    run_choice;
   logic          first_inject;
   logic [LW-1:0] first_lane;
   logic [SB-1:0] inject_slot;     // lane slot of thread inject_lane
 
-  assign run_pop = pick && !replay_pending && run_count != '0;
+  assign run_start = pick && !run_lead && (replay_pending || run_count != '0);
+  assign run_pop = run_start && !replay_pending;
   assign run_choice = replay_pending ? replay_set : run_queue[run_head];
   assign first_inject = run_pop && inject_armed && (inject_mode == 2'd1 || inject_mode == 2'd2);
 
@@ -417,15 +421,18 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       run_active <= 1'b0;
+      run_lead <= 1'b0;
     end else if (pick) begin
-      run_active <= replay_pending || run_count != '0;
+      run_active <= run_lead || run_start;
+      run_lead <= run_start && set_shuffle[run_choice];
     end
   end
 
   always_ff @(posedge clk) begin
-    if (pick) begin
+    if (run_start) begin
       run_set <= run_choice;
       run_retry <= replay_pending;
+      run_shuffle <= set_shuffle[run_choice];
       if (replay_pending) begin
         run_inject <= set_inject_again[run_choice];
         run_inject_pair <= set_inject_pair[run_choice];
@@ -440,21 +447,65 @@
     end
   end
 
+  // SHUFFLE STEPS
+  // A shuffle's operands go through the check partition before its first pass
+  // as well. Every slot is sent (first-pass command), run on the returned
+  // words as its first pass while it is sent again, and run on the returned
+  // words as its second pass. Each round trip takes TRIP cycles from command
+  // to command, one more than the base's SLOTS because of the check
+  // partition's shuffle stage, and one more again at LANES 1, where a slot's
+  // eight lanes arrive in two beats. The steps are counted over the lead frame
+  // and the frame after it, so that the second passes keep their usual phase.
+  localparam int TRIP = SLOTS + ((LANES == 1) ? 2 : 1);
+  localparam int SEND_STEP = FRAME + SLOTS - 2 * TRIP;
+  localparam int FIRST_STEP = FRAME + SLOTS - TRIP;
+
+  logic [SB+1:0] step;
+  logic          step_send;
+  logic          step_first;
+  logic          ex_next_valid;
+  logic [SB-1:0] ex_next_slot;
+  logic          ex_next_pass;
+
+  assign step = {!run_lead, phase};
+  assign step_send = step >= (SB + 2)'(SEND_STEP) && step < (SB + 2)'(SEND_STEP + SLOTS);
+  assign step_first = step >= (SB + 2)'(FIRST_STEP) && step < (SB + 2)'(FIRST_STEP + SLOTS);
+
+  always_comb begin
+    if (!run_shuffle) begin
+      ex_next_valid = run_active;
+      ex_next_slot = phase[SB-1:0];
+      ex_next_pass = phase[SB];
+    end else if (step_send) begin
+      ex_next_valid = run_active;
+      ex_next_slot = SB'(step - (SB + 2)'(SEND_STEP));
+      ex_next_pass = 1'b0;
+    end else if (step_first) begin
+      ex_next_valid = run_active;
+      ex_next_slot = SB'(step - (SB + 2)'(FIRST_STEP));
+      ex_next_pass = 1'b0;
+    end else begin
+      ex_next_valid = run_active && !run_lead && phase[SB];
+      ex_next_slot = phase[SB-1:0];
+      ex_next_pass = 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ex_valid <= 1'b0;
     end else begin
-      ex_valid <= run_active;
+      ex_valid <= ex_next_valid;
     end
   end
 
   always_ff @(posedge clk) begin
     ex_set <= run_set;
-    ex_slot <= phase[SB-1:0];
-    ex_pass <= phase[SB];
+    ex_slot <= ex_next_slot;
+    ex_pass <= ex_next_pass;
     ex_retry <= run_retry;
     for (int p = 0; p < PAIRS; p++) begin
-      ex_inject[p] <= run_active && run_inject && phase[SB] && phase[SB-1:0] == run_inject_slot && run_inject_pair == 2'(p);
+      ex_inject[p] <= ex_next_valid && run_inject && ex_next_pass && ex_next_slot == run_inject_slot && run_inject_pair == 2'(p);
     end
     ex_inject_lane <= run_inject_lane;
   end
@@ -571,7 +622,7 @@
           set_state[k] <= SET_FREE;
         end else if (read_done && rd_set == 2'(k)) begin
           set_state[k] <= SET_READY;
-        end else if (pick && (replay_pending || run_count != '0) && run_choice == 2'(k)) begin
+        end else if (run_start && run_choice == 2'(k)) begin
           set_state[k] <= SET_RUN;
         end else if (rel_valid_q && rel_set_q == 2'(k)) begin
           if (rel_outcome_q == OUT_REPLAY) begin
@@ -598,6 +649,7 @@
         set_mask[k] <= inst_mask;
         set_tag[k] <= inst_imm[7:0];
         set_rotation[k] <= inst_rotation;
+        set_shuffle[k] <= shuffle_code(inst_opcode) != '0;
       end
       if (rel_valid_q && rel_set_q == 2'(k)) begin
         set_error[k] <= decided_fault;
@@ -635,9 +687,6 @@
         assert (phase == DECISION_PHASE);
         assert (set_state[rel_set_q] == SET_RUN);
       end
-      if (rel_valid_q && rel_outcome_q == OUT_REPLAY) begin
-        assert (!replay_pending);
-      end
       if (phase == READ_END) begin
         assert (!write_active);
       end
