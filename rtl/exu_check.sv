// Check partition: operand rotation for the second pass and the release decision.
module exu_check
  import exu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,

  input  logic [PAIRS-1:0]         op_valid,
  input  logic [PAIRS*SB-1:0]      op_slot,
  input  logic [PAIRS*5-1:0]       op_net,
  input  logic [PAIRS*OPW-1:0]     op_data,

  output logic [PAIRS-1:0]         rot_valid,
  output logic [PAIRS*SB-1:0]      rot_slot,
  output logic [PAIRS*OPW-1:0]     rot_data,

  input  logic [PAIRS-1:0]         res_valid,
  input  logic [PAIRS-1:0]         res_pass,
  input  logic [PAIRS*SB-1:0]      res_slot,
  input  logic [PAIRS*2-1:0]       res_set,
  input  logic [PAIRS-1:0]         res_retry,
  input  logic [PAIRS*LANES-1:0]   res_active,
  input  logic [PAIRS*LANES-1:0]   res_poison,
  input  logic [PAIRS*RESW-1:0]    res_data,

  output logic [PAIRS:0]           rel_valid,
  output logic [2*(PAIRS+1)-1:0]   rel_set,
  output logic [2*(PAIRS+1)-1:0]   rel_outcome
);

  localparam int BUNDLE = 1 + SB + OPW;          // valid, slot, operands of one lane pair
  localparam int BACK = LANES + RESW;            // poison, results of one lane pair
  localparam logic [SB-1:0] LAST_SLOT = SB'(SLOTS - 1);

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // The lane pairs run the same command, so pair 0 carries the control for
  // all four: its op_net gives the rotation and its res_ fields the slot,
  // pass, set and retry. The shuffle bits of op_net are zero in this revision.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{scan_en, scan_in, op_net[PAIRS*5-1:2], res_valid[PAIRS-1:1], res_pass[PAIRS-1:1],
                           res_slot[PAIRS*SB-1:SB], res_set[PAIRS*2-1:2], res_retry[PAIRS-1:1]};
  /* verilator lint_on UNUSEDSIGNAL */

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // OPERAND INPUT REGISTERS
  logic [PAIRS-1:0]     op_valid_q;
  logic [PAIRS*SB-1:0]  op_slot_q;
  logic [1:0]           op_rotation_q;
  logic [PAIRS*OPW-1:0] op_data_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      op_valid_q <= '0;
    end else begin
      op_valid_q <= op_valid;
    end
    op_slot_q <= op_slot;
    op_rotation_q <= op_net[1:0];
    op_data_q <= op_data;
  end

  // FORWARD ROTATION
  // A shuffle stage would go between this network and the output registers.
  logic [PAIRS*BUNDLE-1:0] op_bundle;
  logic [PAIRS*BUNDLE-1:0] rot_bundle;

  for (genvar p = 0; p < PAIRS; p++) begin : g_op_bundle
    assign op_bundle[p*BUNDLE +: BUNDLE] = {op_valid_q[p], op_slot_q[p*SB +: SB], op_data_q[p*OPW +: OPW]};
  end

  exu_rotate #(
    .WIDTH(BUNDLE),
    .INVERSE(1'b0)
  ) u_forward (
    .amount(op_rotation_q),
    .in_data(op_bundle),
    .out_data(rot_bundle)
  );

  // OPERAND OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      {rot_valid[p], rot_slot[p*SB +: SB], rot_data[p*OPW +: OPW]} <= rot_bundle[p*BUNDLE +: BUNDLE];
    end
  end

  // RESULT INPUT REGISTERS
  logic                      res_valid_q;
  logic                      res_pass_q;
  logic [SB-1:0]             res_slot_q;
  logic [1:0]                res_set_q;
  logic                      res_retry_q;
  logic [ALL_LANES-1:0]      res_active_q;
  logic [ALL_LANES-1:0]      res_poison_q;
  logic [ALL_LANES*WORD-1:0] res_data_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= res_valid[0];
    end
    res_pass_q <= res_pass[0];
    res_slot_q <= res_slot[SB-1:0];
    res_set_q <= res_set[1:0];
    res_retry_q <= res_retry[0];
    res_active_q <= res_active;
    res_poison_q <= res_poison;
    res_data_q <= res_data;
  end

  logic first_slot;
  logic last_slot;
  logic first_start;
  logic second_end;

  assign first_slot = res_slot_q == '0;
  assign last_slot = res_slot_q == LAST_SLOT;
  assign first_start = res_valid_q & ~res_pass_q & first_slot;
  assign second_end = res_valid_q & res_pass_q & last_slot;

  // ROTATION OF THE INSTRUCTION
  // The next instruction's operands arrive before this one's second-pass
  // results, so the rotation is kept in two steps: from the slot 0 operands
  // until the slot 0 first-pass result, then with the held first pass.
  // held_rotation is loaded SLOTS cycles before the first second-pass result
  // uses it, so its paths into the inverse network may be constrained as
  // multicycle paths of SLOTS cycles.
  logic [1:0] pending_rotation;
  logic [1:0] held_rotation;

  always_ff @(posedge clk) begin
    if (op_valid_q[0] && op_slot_q[SB-1:0] == '0) begin
      pending_rotation <= op_rotation_q;
    end
    if (first_start) begin
      held_rotation <= pending_rotation;
    end
  end

  // HELD FIRST PASS
  // Every result slot shifts the store by one, so the slot under compare is
  // always at position 0 and the compare needs no slot mux.
  logic [ALL_LANES*WORD-1:0] held_data [SLOTS];
  logic [ALL_LANES-1:0]      held_active [SLOTS];

  always_ff @(posedge clk) begin
    if (res_valid_q) begin
      for (int s = 0; s < SLOTS - 1; s++) begin
        held_data[s] <= held_data[s+1];
        held_active[s] <= held_active[s+1];
      end
      held_data[SLOTS-1] <= res_data_q;
      held_active[SLOTS-1] <= res_active_q;
    end
  end

  // INVERSE ROTATION
  logic [PAIRS*BACK-1:0]     moved_bundle;
  logic [PAIRS*BACK-1:0]     back_bundle;
  logic [ALL_LANES*WORD-1:0] back_data;
  logic [ALL_LANES-1:0]      back_poison;

  for (genvar p = 0; p < PAIRS; p++) begin : g_back_bundle
    assign moved_bundle[p*BACK +: BACK] = {res_poison_q[p*LANES +: LANES], res_data_q[p*RESW +: RESW]};
    assign {back_poison[p*LANES +: LANES], back_data[p*RESW +: RESW]} = back_bundle[p*BACK +: BACK];
  end

  exu_rotate #(
    .WIDTH(BACK),
    .INVERSE(1'b1)
  ) u_inverse (
    .amount(held_rotation),
    .in_data(moved_bundle),
    .out_data(back_bundle)
  );

  // COMPARE
  logic slot_mismatch;
  logic slot_poison;

  exu_compare u_compare (
    .first_data(held_data[0]),
    .first_active(held_active[0]),
    .second_data(back_data),
    .second_poison(back_poison),
    .mismatch(slot_mismatch),
    .poison(slot_poison)
  );

  // COLLECTED OVER THE SLOTS
  logic first_poison;
  logic seen_poison;
  logic seen_mismatch;

  assign first_poison = |(res_active_q & res_poison_q);

  always_ff @(posedge clk) begin
    if (first_start) begin
      seen_poison <= first_poison;
      seen_mismatch <= 1'b0;
    end else if (res_valid_q && !res_pass_q) begin
      seen_poison <= seen_poison | first_poison;
    end else if (res_valid_q) begin
      seen_poison <= seen_poison | slot_poison;
      seen_mismatch <= seen_mismatch | slot_mismatch;
    end
  end

  // DECISION
  // Not registered: the last slot's compare goes straight to the rel_
  // registers of the lane pairs and the top.
  logic       any_poison;
  logic       any_mismatch;
  logic [1:0] outcome;

  assign any_poison = seen_poison | slot_poison;
  assign any_mismatch = seen_mismatch | slot_mismatch;

  always_comb begin
    if (any_poison) begin
      outcome = OUT_PARITY;
    end else if (!any_mismatch) begin
      outcome = OUT_PASS;
    end else if (res_retry_q) begin
      outcome = OUT_MISMATCH;
    end else begin
      outcome = OUT_REPLAY;
    end
  end

  assign rel_valid = {(PAIRS + 1){second_end}};
  assign rel_set = {(PAIRS + 1){res_set_q}};
  assign rel_outcome = {(PAIRS + 1){outcome}};

endmodule
