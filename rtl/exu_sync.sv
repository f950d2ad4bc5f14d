// Two-flop synchronizer without reset.
module exu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;  // drives nothing but the second stage

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
