// Top level of the lockstep lane execution unit.
module bomarea_exu
  import exu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [95:0]  issue_data,

  input  logic         ldret_valid,
  output logic         ldret_ready,
  input  logic [9:0]   ldret_tag,
  input  logic [255:0] ldret_data,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [9:0]   st_tag,
  output logic [7:0]   st_mask,
  output logic         st_error,
  output logic [255:0] st_data,

  output logic         sb_release_valid,
  output logic [2:0]   sb_release_warp,
  output logic [4:0]   sb_release_reg,
  output logic         sb_release_fault,

  output logic         fault_valid,
  output logic [1:0]   fault_code,
  output logic [2:0]   fault_warp,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,      // chains 20 to 23 are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic hrst_n;
  logic hrst_sync_n;
  logic core_reset_h;

  exu_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .core_rst_n  (core_rst_n),
    .hrst_n      (hrst_n),
    .hrst_sync_n (hrst_sync_n),
    .core_reset_h(core_reset_h)
  );

  // CONTROL AND STATUS REGISTERS
  logic [2:0] rotation;
  logic [1:0] inject_mode;
  logic [2:0] inject_lane;
  logic       inject_done;
  logic       ev_mismatch;
  logic       ev_replay;
  logic       ev_parity;
  logic       ev_fault;
  logic       clearing;
  logic       status_clearing;
  logic       status_busy;

  exu_csr u_csr (
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .hrst_sync_n    (hrst_sync_n),
    .core_reset_h   (core_reset_h),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .rotation       (rotation),
    .inject_mode    (inject_mode),
    .inject_lane    (inject_lane),
    .inject_done    (inject_done),
    .ev_mismatch    (ev_mismatch),
    .ev_replay      (ev_replay),
    .ev_parity      (ev_parity),
    .ev_fault       (ev_fault),
    .status_clearing(status_clearing),
    .status_busy    (status_busy)
  );

  // ISSUE
  // Nothing is taken while the load table is full. A load held at issue
  // could otherwise fill the load-return buffer with beats that it cannot
  // write, ahead of the beats that the loads in the table are waiting for.
  logic        load_filling;
  logic        leave;
  logic [2:0]  check_warp;
  logic [3:0]  check_en;
  logic [19:0] check_reg;
  logic        check_hit;
  logic        inst_held;
  logic        inst_ready;
  logic        inst_load;
  logic        inst_store;
  logic        inst_illegal;
  logic [5:0]  inst_opcode;
  logic [2:0]  inst_warp;
  logic [4:0]  inst_dst;
  logic [4:0]  inst_srca;
  logic [4:0]  inst_srcb;
  logic [4:0]  inst_srcc;
  logic [31:0] inst_mask;
  logic [31:0] inst_imm;
  logic [1:0]  inst_rotation;
  logic [2:0]  inst_used;
  logic [5:0]  inst_src_frame;
  logic [1:0]  inst_last_frame;

  exu_issue u_issue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .issue_valid (issue_valid),
    .issue_ready (issue_ready),
    .issue_data  (issue_data),
    .open        (!clearing && !load_filling),
    .rotation    (rotation),
    .leave       (leave),
    .check_warp  (check_warp),
    .check_en    (check_en),
    .check_reg   (check_reg),
    .check_hit   (check_hit),
    .held        (inst_held),
    .ready       (inst_ready),
    .is_load     (inst_load),
    .is_store    (inst_store),
    .is_illegal  (inst_illegal),
    .opcode      (inst_opcode),
    .warp        (inst_warp),
    .dst         (inst_dst),
    .srca        (inst_srca),
    .srcb        (inst_srcb),
    .srcc        (inst_srcc),
    .mask        (inst_mask),
    .imm         (inst_imm),
    .net_rotation(inst_rotation),
    .used        (inst_used),
    .src_frame   (inst_src_frame),
    .last_frame  (inst_last_frame)
  );

  // SCOREBOARD
  logic       reserve_valid;
  logic       fault_clear_valid;
  logic [2:0] fault_clear_warp;
  logic [4:0] fault_clear_reg;
  logic       write_clear_valid;
  logic [2:0] write_clear_warp;
  logic [4:0] write_clear_reg;
  logic       load_done;
  logic [2:0] load_done_warp;
  logic [4:0] load_done_reg;

  exu_scoreboard u_scoreboard (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .set_valid  (reserve_valid),
    .set_warp   (inst_warp),
    .set_reg    (inst_dst),
    .clear_valid({load_done, write_clear_valid, fault_clear_valid}),
    .clear_warp ({load_done_warp, write_clear_warp, fault_clear_warp}),
    .clear_reg  ({load_done_reg, write_clear_reg, fault_clear_reg}),
    .check_warp (check_warp),
    .check_en   (check_en),
    .check_reg  (check_reg),
    .check_hit  (check_hit)
  );

  // SCHEDULER
  logic                 load_full;
  logic                 queue_room;
  logic                 store_room;
  logic [PAIRS:0]       rel_valid;
  logic [2*PAIRS+1:0]   rel_set;
  logic [2*PAIRS+1:0]   rel_outcome;
  logic                 inject_armed;
  logic                 sched_inject_take;
  logic                 load_inject_take;
  logic                 decision_valid;
  logic [2:0]           decision_warp;
  logic [4:0]           decision_reg;
  logic                 decision_fault;
  logic [1:0]           decision_code;
  logic                 load_alloc;
  logic                 load_wait;
  logic                 read_done;
  logic                 write_cycle;
  logic                 bank_busy;
  logic [1:0]           bank_busy_bank;
  logic                 store_start;
  logic [31:0]          store_mask;
  logic [7:0]           store_tag;
  logic                 store_error;
  logic                 sched_busy;
  logic                 load_starved;

  logic                 rd_valid;
  logic [1:0]           rd_set;
  logic [SB-1:0]        rd_slot;
  logic [2:0]           rd_warp;
  logic [2:0]           rd_src_en;
  logic [4:0]           rd_srca;
  logic [4:0]           rd_srcb;
  logic [4:0]           rd_srcc;
  logic [5:0]           rd_opcode;
  logic [4:0]           rd_dst;
  logic [31:0]          rd_mask;
  logic [31:0]          rd_imm;
  logic [4:0]           rd_net;
  logic                 ex_valid;
  logic [1:0]           ex_set;
  logic [SB-1:0]        ex_slot;
  logic                 ex_pass;
  logic                 ex_retry;
  logic [PAIRS-1:0]     ex_inject;
  logic                 ex_inject_lane;
  logic                 rw_valid;
  logic [1:0]           rw_set;
  logic [SB-1:0]        rw_slot;
  logic [PAIRS-1:0]     rw_inject;
  logic                 rw_inject_lane;
  logic                 clr_valid;
  logic [7:0]           clr_addr;
  logic                 sr_valid;
  logic [1:0]           sr_set;
  logic [SB-1:0]        sr_slot;

  exu_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .inst_ready       (inst_ready && !load_starved),
    .inst_load        (inst_load),
    .inst_store       (inst_store),
    .inst_illegal     (inst_illegal),
    .inst_opcode      (inst_opcode),
    .inst_warp        (inst_warp),
    .inst_dst         (inst_dst),
    .inst_srca        (inst_srca),
    .inst_srcb        (inst_srcb),
    .inst_srcc        (inst_srcc),
    .inst_mask        (inst_mask),
    .inst_imm         (inst_imm),
    .inst_rotation    (inst_rotation),
    .inst_used        (inst_used),
    .inst_src_frame   (inst_src_frame),
    .inst_last_frame  (inst_last_frame),
    .leave            (leave),
    .load_full        (load_full),
    .queue_room       (queue_room),
    .store_room       (store_room),
    .rel_valid        (rel_valid[PAIRS]),
    .rel_set          (rel_set[2*PAIRS +: 2]),
    .rel_outcome      (rel_outcome[2*PAIRS +: 2]),
    .inject_armed     (inject_armed),
    .inject_mode      (inject_mode),
    .inject_lane      (inject_lane),
    .inject_take      (sched_inject_take),
    .reserve_valid    (reserve_valid),
    .fault_clear_valid(fault_clear_valid),
    .fault_clear_warp (fault_clear_warp),
    .fault_clear_reg  (fault_clear_reg),
    .write_clear_valid(write_clear_valid),
    .write_clear_warp (write_clear_warp),
    .write_clear_reg  (write_clear_reg),
    .decision_valid   (decision_valid),
    .decision_warp    (decision_warp),
    .decision_reg     (decision_reg),
    .decision_fault   (decision_fault),
    .decision_code    (decision_code),
    .ev_mismatch      (ev_mismatch),
    .ev_replay        (ev_replay),
    .ev_parity        (ev_parity),
    .load_alloc       (load_alloc),
    .load_wait        (load_wait),
    .read_done        (read_done),
    .write_cycle      (write_cycle),
    .bank_busy        (bank_busy),
    .bank_busy_bank   (bank_busy_bank),
    .store_start      (store_start),
    .store_mask       (store_mask),
    .store_tag        (store_tag),
    .store_error      (store_error),
    .clearing         (clearing),
    .busy             (sched_busy),
    .rd_valid         (rd_valid),
    .rd_set           (rd_set),
    .rd_slot          (rd_slot),
    .rd_warp          (rd_warp),
    .rd_src_en        (rd_src_en),
    .rd_srca          (rd_srca),
    .rd_srcb          (rd_srcb),
    .rd_srcc          (rd_srcc),
    .rd_opcode        (rd_opcode),
    .rd_dst           (rd_dst),
    .rd_mask          (rd_mask),
    .rd_imm           (rd_imm),
    .rd_net           (rd_net),
    .ex_valid         (ex_valid),
    .ex_set           (ex_set),
    .ex_slot          (ex_slot),
    .ex_pass          (ex_pass),
    .ex_retry         (ex_retry),
    .ex_inject        (ex_inject),
    .ex_inject_lane   (ex_inject_lane),
    .rw_valid         (rw_valid),
    .rw_set           (rw_set),
    .rw_slot          (rw_slot),
    .rw_inject        (rw_inject),
    .rw_inject_lane   (rw_inject_lane),
    .clr_valid        (clr_valid),
    .clr_addr         (clr_addr),
    .sr_valid         (sr_valid),
    .sr_set           (sr_set),
    .sr_slot          (sr_slot)
  );

  // INJECTION HANDSHAKE
  // MODE still shows the applied setting while inject_done is high.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= sched_inject_take || load_inject_take;
    end
  end

  assign inject_armed = inject_mode != 2'd0 && !inject_done;

  // LOADS
  logic                      lw_valid;
  logic [2:0]                lw_warp;
  logic [4:0]                lw_reg;
  logic [SB-1:0]             lw_slot;
  logic [PAIRS*LANES-1:0]    lw_lane_en;
  logic [PAIRS*32*LANES-1:0] lw_data;
  logic [PAIRS-1:0]          lw_inject;
  logic                      lw_inject_lane;
  logic                      load_busy;

  exu_load_table u_load_table (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .open          (!clearing),
    .ldret_valid   (ldret_valid),
    .ldret_ready   (ldret_ready),
    .ldret_tag     (ldret_tag),
    .ldret_data    (ldret_data),
    .alloc_valid   (load_alloc),
    .alloc_warp    (inst_warp),
    .alloc_reg     (inst_dst),
    .alloc_mask    (inst_mask),
    .alloc_wait    (load_wait),
    .read_done     (read_done),
    .held_load     (inst_held && inst_load),
    .held_warp     (inst_warp),
    .held_reg      (inst_dst),
    .full          (load_full),
    .filling       (load_filling),
    .busy          (load_busy),
    .starved       (load_starved),
    .write_cycle   (write_cycle),
    .bank_busy     (bank_busy),
    .bank_busy_bank(bank_busy_bank),
    .inject_armed  (inject_armed && inject_mode == 2'd3),
    .inject_lane   (inject_lane),
    .inject_take   (load_inject_take),
    .lw_valid      (lw_valid),
    .lw_warp       (lw_warp),
    .lw_reg        (lw_reg),
    .lw_slot       (lw_slot),
    .lw_lane_en    (lw_lane_en),
    .lw_data       (lw_data),
    .lw_inject     (lw_inject),
    .lw_inject_lane(lw_inject_lane),
    .done_valid    (load_done),
    .done_warp     (load_done_warp),
    .done_reg      (load_done_reg)
  );

  // RELEASE QUEUE
  logic queue_busy;

  exu_release_queue u_release_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .push_valid      ({leave && inst_illegal, load_done, decision_valid}),
    .push_warp       ({inst_warp, load_done_warp, decision_warp}),
    .push_reg        ({inst_dst, load_done_reg, decision_reg}),
    .push_fault      ({1'b1, 1'b0, decision_fault}),
    .push_code       ({FAULT_ILLEGAL, 2'd0, decision_code}),
    .room            (queue_room),
    .busy            (queue_busy),
    .sb_release_valid(sb_release_valid),
    .sb_release_warp (sb_release_warp),
    .sb_release_reg  (sb_release_reg),
    .sb_release_fault(sb_release_fault),
    .fault_valid     (fault_valid),
    .fault_code      (fault_code),
    .fault_warp      (fault_warp)
  );

  assign ev_fault = fault_valid;

  // STORES
  logic [PAIRS-1:0]          st_out_valid;
  logic [PAIRS*32*LANES-1:0] st_out_data;
  logic [PAIRS-1:0]          st_out_error;
  logic                      store_busy;

  exu_store_buffer u_store_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (store_start),
    .start_mask (store_mask),
    .start_tag  (store_tag),
    .start_error(store_error),
    .room       (store_room),
    .busy       (store_busy),
    .sr_valid   (sr_valid),
    .sr_slot    (sr_slot),
    .data_valid (st_out_valid),
    .data       (st_out_data),
    .data_error (st_out_error),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_tag     (st_tag),
    .st_mask    (st_mask),
    .st_error   (st_error),
    .st_data    (st_data)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_clearing <= 1'b1;
      status_busy <= 1'b0;
    end else begin
      status_clearing <= clearing || clr_valid;
      status_busy <= inst_held || sched_busy || load_busy || queue_busy || store_busy;
    end
  end

  // LANE PAIRS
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
  logic [4*PAIRS-1:0]     lp_scan_out;

  for (genvar p = 0; p < PAIRS; p++) begin : g_lp
    exu_lanepair u_lp (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .lanepair_id   (2'(p)),
      .scan_en       (scan_en),
      .scan_in       (scan_in[4*p +: 4]),
      .scan_out      (lp_scan_out[4*p +: 4]),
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
      .lw_data       (lw_data[p*32*LANES +: 32*LANES]),
      .lw_inject     (lw_inject[p]),
      .lw_inject_lane(lw_inject_lane),
      .clr_valid     (clr_valid),
      .clr_addr      (clr_addr),
      .sr_valid      (sr_valid),
      .sr_set        (sr_set),
      .sr_slot       (sr_slot),
      .st_out_valid  (st_out_valid[p]),
      .st_out_data   (st_out_data[p*32*LANES +: 32*LANES]),
      .st_out_error  (st_out_error[p]),
      .op_valid      (op_valid[p]),
      .op_slot       (op_slot[p*SB +: SB]),
      .op_net        (op_net[p*5 +: 5]),
      .op_data       (op_data[p*OPW +: OPW]),
      .rot_valid     (rot_valid[p]),
      .rot_slot      (rot_slot[p*SB +: SB]),
      .rot_data      (rot_data[p*OPW +: OPW]),
      .res_valid     (res_valid[p]),
      .res_pass      (res_pass[p]),
      .res_slot      (res_slot[p*SB +: SB]),
      .res_set       (res_set[p*2 +: 2]),
      .res_retry     (res_retry[p]),
      .res_active    (res_active[p*LANES +: LANES]),
      .res_poison    (res_poison[p*LANES +: LANES]),
      .res_data      (res_data[p*RESW +: RESW]),
      .rel_valid     (rel_valid[p]),
      .rel_set       (rel_set[2*p +: 2]),
      .rel_outcome   (rel_outcome[2*p +: 2])
    );
  end

  // CHECK PARTITION
  logic [3:0] check_scan_out;

  exu_check u_check (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (check_scan_out),
    .op_valid   (op_valid),
    .op_slot    (op_slot),
    .op_net     (op_net),
    .op_data    (op_data),
    .rot_valid  (rot_valid),
    .rot_slot   (rot_slot),
    .rot_data   (rot_data),
    .res_valid  (res_valid),
    .res_pass   (res_pass),
    .res_slot   (res_slot),
    .res_set    (res_set),
    .res_retry  (res_retry),
    .res_active (res_active),
    .res_poison (res_poison),
    .res_data   (res_data),
    .rel_valid  (rel_valid),
    .rel_set    (rel_set),
    .rel_outcome(rel_outcome)
  );

  // SCAN
  assign scan_out = {4'b0000, check_scan_out, lp_scan_out};

  // BANK ACCESS CHECKS AT THE LANE PAIR PINS
  logic [3:0] read_banks;

  always_comb begin
    read_banks = '0;
    if (rd_src_en[0]) begin
      read_banks[rd_srca[1:0]] = 1'b1;
    end
    if (rd_src_en[1]) begin
      read_banks[rd_srcb[1:0]] = 1'b1;
    end
    if (rd_src_en[2]) begin
      read_banks[rd_srcc[1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      if (rd_valid) begin
        assert ($countones(read_banks) == $countones(rd_src_en));
        assert (!$past(write_cycle));
      end
      if (rw_valid || lw_valid) begin
        assert ($past(write_cycle));
      end
      if (rw_valid && lw_valid) begin
        assert (lw_reg[1:0] != $past(bank_busy_bank));
      end
      if (clr_valid) begin
        assert (!rd_valid && !rw_valid && !lw_valid);
      end
    end
  end

endmodule
