// Scan shift bench of one gate-level netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam realtime HALF = 5.0;  // 10 ns shift period

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF) clk = !clk;

  // DEVICE
  // Every other input is left open, since no flop samples it while scan_en
  // is high. Both clocks run on the shift clock.
`ifdef SCAN_HCLK
  logic hresetn = 1'b0;

  `SCAN_LEVEL dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .hclk    (clk),
    .hresetn (hresetn),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`else
  `SCAN_LEVEL dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  // SHIFT
  // The chains start unknown, so the first known bit at a scan output marks
  // the chain length.
  int cycles;
  int pattern;
  int seed = 1;
  logic [CHAINS-1:0] sampled;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%d", pattern)) begin
      $fatal(1, "+cycles and +pattern are required");
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      sampled = scan_out;
      scan_in = cycle < pattern ? CHAINS'($random(seed)) : '0;
      $display("SHIFT %0d %b %b", cycle, scan_in, sampled);
    end
    $finish;
  end

endmodule
