// Reset synchronizers and the core reset distribution register.
module exu_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  output logic core_rst_n,     // clk domain, to every core register
  output logic hrst_n,         // hclk domain
  output logic hrst_sync_n,    // hclk domain, released two edges after hrst_n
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
  // Only the fall of hresetn goes through the synchronizer. Its rise is taken
  // from the pin, which AHB-Lite releases synchronously to hclk, so that the
  // AHB side leaves reset at the same edge as the bus master.
  exu_sync u_ahb_sync (
    .clk(hclk),
    .d  (hresetn),
    .q  (hrst_sync_n)
  );

  assign hrst_n = hrst_sync_n | hresetn;

  // CORE RESET SEEN FROM HCLK
  logic core_seen;

  exu_sync u_core_seen_sync (
    .clk(hclk),
    .d  (rst_n),
    .q  (core_seen)
  );

  assign core_reset_h = !core_seen;

endmodule
