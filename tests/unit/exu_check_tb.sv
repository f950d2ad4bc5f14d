// Unit testbench of the check partition.
module exu_check_tb;
  import exu_pkg::*;

  localparam int FRAME_CYCLES = 2 * SLOTS;
  localparam int INSTRUCTIONS = 400;
  localparam int START = 10;                     // cycle E of instruction 0
  localparam int CYCLES = START + (INSTRUCTIONS + 3) * FRAME_CYCLES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [PAIRS-1:0]       op_valid;
  logic [PAIRS*SB-1:0]    op_slot;
  logic [PAIRS*5-1:0]     op_net;
  logic [PAIRS*OPW-1:0]   op_data;
  logic [PAIRS-1:0]       rot_valid;
  logic [PAIRS*SB-1:0]    rot_slot;
  logic [PAIRS*OPW-1:0]   rot_data;
  logic [PAIRS-1:0]       res_valid;
  logic [PAIRS-1:0]       res_pass;
  logic [PAIRS*SB-1:0]    res_slot;
  logic [PAIRS*2-1:0]     res_set;
  logic [PAIRS-1:0]       res_retry;
  logic [PAIRS*LANES-1:0] res_active;
  logic [PAIRS*LANES-1:0] res_poison;
  logic [PAIRS*RESW-1:0]  res_data;
  logic [PAIRS:0]         rel_valid;
  logic [2*PAIRS+1:0]     rel_set;
  logic [2*PAIRS+1:0]     rel_outcome;
  logic [3:0]             scan_out;

  exu_check dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .op_valid(op_valid),
    .op_slot(op_slot),
    .op_net(op_net),
    .op_data(op_data),
    .rot_valid(rot_valid),
    .rot_slot(rot_slot),
    .rot_data(rot_data),
    .res_valid(res_valid),
    .res_pass(res_pass),
    .res_slot(res_slot),
    .res_set(res_set),
    .res_retry(res_retry),
    .res_active(res_active),
    .res_poison(res_poison),
    .res_data(res_data),
    .rel_valid(rel_valid),
    .rel_set(rel_set),
    .rel_outcome(rel_outcome)
  );

  always #5 clk = ~clk;

  // INSTRUCTION STIMULUS
  // Every instruction runs in its own frame unless it is skipped. Its second
  // pass moves thread lane l to lane (l + rotation * LANES) mod 8 and can be
  // corrupted or poisoned in one chosen thread.
  typedef enum int {CLEAN, MISMATCH, POISON_FIRST, POISON_SECOND, MISMATCH_AND_POISON} kind_t;

  logic                 skip [INSTRUCTIONS];
  logic [1:0]           rotation [INSTRUCTIONS];
  logic [1:0]           set [INSTRUCTIONS];
  logic                 retry [INSTRUCTIONS];
  kind_t                kind [INSTRUCTIONS];
  int                   bad_slot [INSTRUCTIONS];
  int                   bad_lane [INSTRUCTIONS];
  int                   bad_bit [INSTRUCTIONS];
  logic [ALL_LANES-1:0] active [INSTRUCTIONS][SLOTS];
  logic [WORD-1:0]      first [INSTRUCTIONS][SLOTS][ALL_LANES];
  logic [1:0]           expected [INSTRUCTIONS];

  function automatic logic [WORD-1:0] random_word();
    return {2'($urandom), 32'($urandom)};
  endfunction

  initial begin
    for (int n = 0; n < INSTRUCTIONS; n++) begin
      logic counted_active;
      skip[n] = ($urandom % 8) == 0;
      rotation[n] = 2'(1 + $urandom % 3);
      set[n] = 2'($urandom);
      retry[n] = 1'($urandom);
      kind[n] = kind_t'($urandom % 5);
      bad_slot[n] = $urandom % SLOTS;
      bad_lane[n] = $urandom % ALL_LANES;
      bad_bit[n] = $urandom % WORD;
      for (int s = 0; s < SLOTS; s++) begin
        case ($urandom % 4)
          0: active[n][s] = '1;
          1: active[n][s] = '0;
          default: active[n][s] = ALL_LANES'($urandom);
        endcase
        for (int l = 0; l < ALL_LANES; l++) begin
          first[n][s][l] = random_word();
        end
      end
      counted_active = active[n][bad_slot[n]][bad_lane[n]];
      case (kind[n])
        CLEAN: expected[n] = OUT_PASS;
        MISMATCH: expected[n] = !counted_active ? OUT_PASS : retry[n] ? OUT_MISMATCH : OUT_REPLAY;
        default: expected[n] = counted_active ? OUT_PARITY : OUT_PASS;
      endcase
    end
  end

  // Thread lane that physical lane m carries in the second pass
  function automatic int thread_lane(int n, int m);
    return (m + ALL_LANES - int'(rotation[n]) * LANES) % ALL_LANES;
  endfunction

  // DRIVE AND CHECK
  // Inputs change after the falling edge. The decision of a second pass that
  // ends in cycle c is checked before the falling edge of cycle c + 1, and
  // the rotated operands of cycle c before the one of cycle c + 2.
  logic [PAIRS-1:0]     sent_valid [CYCLES];
  logic [PAIRS*SB-1:0]  sent_slot [CYCLES];
  logic [1:0]           sent_rotation [CYCLES];
  logic [PAIRS*OPW-1:0] sent_data [CYCLES];
  int decisions = 0;
  int rotations = 0;
  int errors = 0;
  int outcome_count [4] = '{0, 0, 0, 0};

  initial begin
    op_valid = '0;
    res_valid = '0;
    op_slot = '0;
    op_net = '0;
    op_data = '0;
    res_pass = '0;
    res_slot = '0;
    res_set = '0;
    res_retry = '0;
    res_active = '0;
    res_poison = '0;
    res_data = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < CYCLES; c++) begin
      int op_n;
      int op_k;
      int res_n;
      int res_k;
      int done_n;
      int done_k;

      @(negedge clk);

      // checks of earlier cycles
      done_n = (c - 1 - START - 7) / FRAME_CYCLES;
      done_k = (c - 1 - START - 7) % FRAME_CYCLES;
      if (c - 1 - START - 7 >= 0 && done_n < INSTRUCTIONS && !skip[done_n] && done_k == FRAME_CYCLES - 1) begin
        decisions++;
        outcome_count[expected[done_n]]++;
        if (rel_valid !== '1 || rel_set !== {(PAIRS + 1){set[done_n]}} || rel_outcome !== {(PAIRS + 1){expected[done_n]}}) begin
          $display("ERROR cycle %0d instruction %0d kind %0d: rel_valid %b set %h outcome %h, expected outcome %0d set %0d",
                   c, done_n, kind[done_n], rel_valid, rel_set, rel_outcome, expected[done_n], set[done_n]);
          errors++;
        end
      end else if (rel_valid !== '0) begin
        $display("ERROR cycle %0d: rel_valid %b without a decision", c, rel_valid);
        errors++;
      end

      if (c >= 2) begin
        for (int q = 0; q < PAIRS; q++) begin
          int from;
          from = (q + PAIRS - int'(sent_rotation[c-2])) % PAIRS;
          if (rot_valid[q] !== sent_valid[c-2][from]) begin
            $display("ERROR cycle %0d: rot_valid[%0d] %b", c, q, rot_valid[q]);
            errors++;
          end
          if (sent_valid[c-2][from]) begin
            rotations++;
            if (rot_slot[q*SB +: SB] !== sent_slot[c-2][from*SB +: SB] || rot_data[q*OPW +: OPW] !== sent_data[c-2][from*OPW +: OPW]) begin
              $display("ERROR cycle %0d: rot_data of pair %0d not from pair %0d", c, q, from);
              errors++;
            end
          end
        end
      end

      // operands: first passes at E + 2 to E + SLOTS + 1, random outside
      op_n = (c - START - 2) / FRAME_CYCLES;
      op_k = (c - START - 2) % FRAME_CYCLES;
      op_valid = '0;
      for (int p = 0; p < PAIRS; p++) begin
        op_slot[p*SB +: SB] = SB'($urandom);
        op_net[p*5 +: 5] = {3'b000, 2'($urandom)};
        for (int w = 0; w < OPW; w += 32) begin
          op_data[p*OPW + w +: 32] = 32'($urandom);
        end
      end
      if (c - START - 2 >= 0 && op_n < INSTRUCTIONS && !skip[op_n] && op_k < SLOTS) begin
        op_valid = '1;
        for (int p = 0; p < PAIRS; p++) begin
          op_slot[p*SB +: SB] = SB'(op_k);
          op_net[p*5 +: 5] = {3'b000, rotation[op_n]};
        end
      end else if (($urandom % 3) == 0) begin
        // Odd valid patterns show that valid and slot move with the data.
        // Pair 0 stays idle, because its valid operands start an instruction.
        op_valid = {PAIRS'($urandom)} & ~PAIRS'(1);
      end
      sent_valid[c] = op_valid;
      sent_slot[c] = op_slot;
      sent_rotation[c] = op_net[1:0];
      sent_data[c] = op_data;

      // results: first pass from E + 7, second pass from E + SLOTS + 7
      res_n = (c - START - 7) / FRAME_CYCLES;
      res_k = (c - START - 7) % FRAME_CYCLES;
      res_valid = '0;
      res_pass = PAIRS'($urandom);
      res_slot = (PAIRS*SB)'($urandom);
      res_set = (PAIRS*2)'($urandom);
      res_retry = PAIRS'($urandom);
      res_active = (PAIRS*LANES)'($urandom);
      res_poison = (PAIRS*LANES)'($urandom);
      for (int l = 0; l < ALL_LANES; l++) begin
        res_data[l*WORD +: WORD] = random_word();
      end
      if (c - START - 7 >= 0 && res_n < INSTRUCTIONS && !skip[res_n]) begin
        int s;
        logic second;
        s = res_k % SLOTS;
        second = res_k >= SLOTS;
        res_valid = '1;
        res_pass = {PAIRS{second}};
        res_slot = {PAIRS{SB'(s)}};
        res_set = {PAIRS{set[res_n]}};
        res_retry = {PAIRS{retry[res_n]}};
        res_poison = '0;
        for (int m = 0; m < ALL_LANES; m++) begin
          int l;
          l = second ? thread_lane(res_n, m) : m;
          res_data[m*WORD +: WORD] = first[res_n][s][l];
          if (!second) begin
            res_active[m] = active[res_n][s][m];
          end
          if (s == bad_slot[res_n] && l == bad_lane[res_n]) begin
            if (second && (kind[res_n] == MISMATCH || kind[res_n] == MISMATCH_AND_POISON)) begin
              res_data[m*WORD + bad_bit[res_n]] = ~res_data[m*WORD + bad_bit[res_n]];
            end
            if ((!second && kind[res_n] == POISON_FIRST) || (second && (kind[res_n] == POISON_SECOND || kind[res_n] == MISMATCH_AND_POISON))) begin
              res_poison[m] = 1'b1;
            end
          end
        end
      end
    end

    // RESET WITH RESULTS ARRIVING
    // The lane pairs' result valid clears only through their lane pipeline,
    // so last-slot second-pass results may still arrive while rst_n is low.
    // Apart from the edge that loads the partition's reset register, no
    // decision may leave until the reset is over.
    res_valid = '1;
    res_pass = '1;
    res_slot = {PAIRS{SB'(SLOTS - 1)}};
    rst_n = 1'b0;
    @(negedge clk);
    for (int c = 0; c < 6; c++) begin
      @(negedge clk);
      if (rel_valid !== '0) begin
        $display("ERROR reset cycle %0d: rel_valid %b while rst_n is low", c + 1, rel_valid);
        errors++;
      end
    end
    res_valid = '0;
    rst_n = 1'b1;

    $display("%0d decisions (pass %0d, replay %0d, mismatch %0d, parity %0d), %0d rotated operand slots checked",
             decisions, outcome_count[0], outcome_count[1], outcome_count[2], outcome_count[3], rotations);
    if (errors != 0 || decisions < INSTRUCTIONS / 2 || outcome_count[1] == 0 || outcome_count[2] == 0 || outcome_count[3] == 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
