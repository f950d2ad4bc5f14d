// Reset synchronizers and the core reset distribution register.
module exu_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  output logic core_rst_n,     // clk domain, to every core register
  output logic hrst_n,         // hclk domain
  output logic core_reset_h    // hclk domain, high while the core is in reset
);

  // CORE RESET
  logic core_sync;

  exu_sync u_core_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync;
  end

  // AHB RESET
  exu_sync u_ahb_sync (
    .clk(hclk),
    .d  (hresetn),
    .q  (hrst_n)
  );

  // CORE RESET SEEN FROM HCLK
  logic core_seen;

  exu_sync u_core_seen_sync (
    .clk(hclk),
    .d  (rst_n),
    .q  (core_seen)
  );

  assign core_reset_h = !core_seen;

endmodule
