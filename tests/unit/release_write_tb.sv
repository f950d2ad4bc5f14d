module release_write_tb
  import exu_pkg::*;
;
  timeunit 1ns;
  timeprecision 1ps;

  exu_tb bench ();

  typedef enum {KIND_WRITE, KIND_OTHER} kind_t;

  typedef struct {
    logic [2:0] warp;
    logic [4:0] reg_index;
    longint     cycle;
  } pending_t;

  kind_t    queued[$];
  pending_t pending[$];
  longint   cycle = 0;
  longint   shortest = -1;
  longint   longest = -1;
  int       matched = 0;
  int       unmatched = 0;

  // RELEASE QUEUE MIRROR
  // Only a passed arithmetic instruction has a write frame, so the kind of
  // every queue entry is kept in push order and taken off with its release.
  logic [2:0] push_valid;
  logic       decided_store;
  logic       decision_fault;

  assign push_valid = bench.dut.u_release_queue.push_valid;
  assign decided_store = bench.dut.u_scheduler.decided_store;
  assign decision_fault = bench.dut.u_scheduler.decision_fault;

  // Lane pair 0 stands for all four, since they run the same commands.
  // Its rw_ input register holds a word in the cycle its macro takes it.
  logic       write_valid;
  logic [1:0] write_set;
  logic [2:0] write_slot;

  assign write_valid = bench.dut.g_lp[0].u_lp.rw_valid_q;
  assign write_set = bench.dut.g_lp[0].u_lp.rw_set_q;
  assign write_slot = 3'(bench.dut.g_lp[0].u_lp.rw_slot_q);

  always @(posedge bench.clk) begin
    cycle++;
    if (!bench.dut.core_rst_n) begin
      queued.delete();
      pending.delete();
    end else begin
      if (bench.sb_release_valid) begin
        if (queued.size() == 0) begin
          $display("ERROR release in cycle %0d without a mirrored queue entry", cycle);
        end else if (queued.pop_front() == KIND_WRITE) begin
          pending.push_back('{bench.sb_release_warp, bench.sb_release_reg, cycle});
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (push_valid[k]) begin
          queued.push_back((k == 0 && !decided_store && !decision_fault) ? KIND_WRITE : KIND_OTHER);
        end
      end

      // last slot of a release write frame
      if (write_valid && write_slot == 3'(SLOTS - 1)) begin
        logic [2:0] warp;
        logic [4:0] reg_index;
        int found;
        warp = bench.dut.g_lp[0].u_lp.set_warp[write_set];
        reg_index = bench.dut.g_lp[0].u_lp.set_dst[write_set];
        found = -1;
        foreach (pending[i]) begin
          if (found < 0 && pending[i].warp == warp && pending[i].reg_index == reg_index) found = i;
        end
        if (found < 0) begin
          unmatched++;
        end else begin
          longint distance;
          distance = cycle - pending[found].cycle;
          if (shortest < 0 || distance < shortest) shortest = distance;
          if (distance > longest) longest = distance;
          matched++;
          pending.delete(found);
        end
      end
    end
  end

  final begin
    $display("RELEASE TO LAST SLOT WRITE: LANES %0d, %0d releases matched, %0d write frames unmatched, %0d left, %0d to %0d clk cycles",
             LANES, matched, unmatched, pending.size(), shortest, longest);
  end

endmodule
