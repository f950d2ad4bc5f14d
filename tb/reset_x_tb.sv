// Four-state reset bench of the top, every register starting unknown.
`timescale 1ns/1fs

module reset_x_tb;

  // CLOCKS
  // The two clocks share no edge: hclk starts 0.3 ns late.
  localparam realtime CLK_PERIOD = 1.0667;
  localparam realtime HCLK_PERIOD = 4.0;
  localparam realtime HCLK_DELAY = 0.3;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(HCLK_DELAY);
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // DEVICE
  // Inputs are idle: no valid, no AHB transfer, no scan.
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         issue_ready;
  logic         ldret_ready;
  logic         st_valid;
  logic [9:0]   st_tag;
  logic [7:0]   st_mask;
  logic         st_error;
  logic [255:0] st_data;
  logic         sb_release_valid;
  logic [2:0]   sb_release_warp;
  logic [4:0]   sb_release_reg;
  logic         sb_release_fault;
  logic         fault_valid;
  logic [1:0]   fault_code;
  logic [2:0]   fault_warp;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [23:0]  scan_out;

  bomarea_exu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .issue_valid     (1'b0),
    .issue_ready     (issue_ready),
    .issue_data      (96'd0),
    .ldret_valid     (1'b0),
    .ldret_ready     (ldret_ready),
    .ldret_tag       (10'd0),
    .ldret_data      (256'd0),
    .st_valid        (st_valid),
    .st_ready        (1'b1),
    .st_tag          (st_tag),
    .st_mask         (st_mask),
    .st_error        (st_error),
    .st_data         (st_data),
    .sb_release_valid(sb_release_valid),
    .sb_release_warp (sb_release_warp),
    .sb_release_reg  (sb_release_reg),
    .sb_release_fault(sb_release_fault),
    .fault_valid     (fault_valid),
    .fault_code      (fault_code),
    .fault_warp      (fault_warp),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (1'b0),
    .scan_in         (24'd0),
    .scan_out        (scan_out)
  );

  // CONTROL OUTPUTS
  // Outputs that mean something in every cycle. The store, release and
  // fault fields and the AHB read data are qualified by a valid or by a
  // read data phase, so they may stay unknown while idle.
  localparam int CORE_OUTPUTS = 5;
  localparam int AHB_OUTPUTS = 2;

  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [AHB_OUTPUTS-1:0]  ahb_outputs;

  assign core_outputs = {fault_valid, sb_release_valid, st_valid, ldret_ready, issue_ready};
  assign ahb_outputs = {ahb_hresp, ahb_hreadyout};

  function automatic string core_name(int index);
    case (index)
      0: return "issue_ready";
      1: return "ldret_ready";
      2: return "st_valid";
      3: return "sb_release_valid";
      default: return "fault_valid";
    endcase
  endfunction

  function automatic string ahb_name(int index);
    return index == 0 ? "ahb_hreadyout" : "ahb_hresp";
  endfunction

  // RESET SEQUENCE
  // Each reset is held for exactly its minimum length from time zero, with
  // the clocks running. The rising edges that it spans are counted.
  int rst_clk_cycles = 9;
  int rst_hclk_cycles = 5;
  int hrst_hclk_cycles = 4;
  int check_cycles = 320;
  int clk_edges = 0;
  int hclk_edges = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge hclk) hclk_edges++;

  initial begin
    void'($value$plusargs("rst_clk=%d", rst_clk_cycles));
    void'($value$plusargs("rst_hclk=%d", rst_hclk_cycles));
    void'($value$plusargs("hrst_hclk=%d", hrst_hclk_cycles));
    void'($value$plusargs("check=%d", check_cycles));
    $write("CONTROL");
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      $write(" %s", core_name(index));
    end
    for (int index = 0; index < AHB_OUTPUTS; index++) begin
      $write(" %s", ahb_name(index));
    end
    $write("\n");
    fork
      begin
        #(hrst_hclk_cycles * HCLK_PERIOD);
        hresetn = 1'b1;
        $display("RELEASE hresetn at %.3f ns after %0d hclk edges", $realtime, hclk_edges);
      end
      begin
        #(rst_clk_cycles * CLK_PERIOD > rst_hclk_cycles * HCLK_PERIOD ? rst_clk_cycles * CLK_PERIOD
                                                                        : rst_hclk_cycles * HCLK_PERIOD);
        rst_n = 1'b1;
        $display("RELEASE rst_n at %.3f ns after %0d clk and %0d hclk edges", $realtime, clk_edges, hclk_edges);
      end
    join_none
  end

  // CHECK
  // From the release of both resets every control output is sampled in the
  // middle of each cycle of its own clock.
  logic checking = 1'b0;
  logic [CORE_OUTPUTS-1:0] core_reported = '0;
  logic [AHB_OUTPUTS-1:0]  ahb_reported = '0;
  int unknowns = 0;
  int ready_edge = -1;
  int release_edge;

  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if ($isunknown(core_outputs[index]) && !core_reported[index]) begin
          $display("UNKNOWN %s is %b at %.3f ns, clk cycle %0d after the release", core_name(index),
                   core_outputs[index], $realtime, clk_edges - release_edge);
          core_reported[index] = 1'b1;
          unknowns++;
        end
      end
      if (issue_ready === 1'b1 && ready_edge < 0) begin
        ready_edge = clk_edges - release_edge;
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      for (int index = 0; index < AHB_OUTPUTS; index++) begin
        if ($isunknown(ahb_outputs[index]) && !ahb_reported[index]) begin
          $display("UNKNOWN %s is %b at %.3f ns", ahb_name(index), ahb_outputs[index], $realtime);
          ahb_reported[index] = 1'b1;
          unknowns++;
        end
      end
    end
  end

  initial begin
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    release_edge = clk_edges;
    checking = 1'b1;
    repeat (check_cycles) @(posedge clk);
    checking = 1'b0;
    if (ready_edge >= 0) begin
      $display("INFO issue_ready rose in clk cycle %0d after the release", ready_edge);
    end else begin
      $display("INFO issue_ready still low %0d clk cycles after the release", check_cycles);
    end
    $display("RESET X %s: %0d unknown control outputs over %0d clk cycles", unknowns ? "FAIL" : "PASS",
             unknowns, check_cycles);
    $finish;
  end

endmodule
