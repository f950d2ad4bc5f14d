// Clock gate of a holding register group, one kit cell.
module exu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .ENA (enable),
    .SE  (scan_en),
    .CLK (clk),
    .GCLK(gclk)
  );

endmodule
