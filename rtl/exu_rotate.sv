// Lane-pair shift network of the check partition, forward or inverse.
module exu_rotate
  import exu_pkg::*;
#(
  parameter int WIDTH = OPW,      // bits moved per lane pair
  parameter bit INVERSE = 1'b0
) (
  input  logic [1:0]             amount,   // in lane pairs
  input  logic [PAIRS*WIDTH-1:0] in_data,
  output logic [PAIRS*WIDTH-1:0] out_data
);

  // The stages are the PM2I functions of H. J. Siegel, "Single Instruction
  // Stream - Multiple Data Stream Machine Interconnection Network Design",
  // section III: stage i takes pair j to j + 2^i mod 4, or to j - 2^i mod 4 in
  // the inverse network. Both stages commute, so one order serves both ways.
  logic [PAIRS*WIDTH-1:0] by_one;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int FROM_ONE = INVERSE ? (p + 1) % PAIRS : (p + PAIRS - 1) % PAIRS;
    localparam int FROM_TWO = (p + 2) % PAIRS;

    assign by_one[p*WIDTH +: WIDTH] = amount[0] ? in_data[FROM_ONE*WIDTH +: WIDTH] : in_data[p*WIDTH +: WIDTH];
    assign out_data[p*WIDTH +: WIDTH] = amount[1] ? by_one[FROM_TWO*WIDTH +: WIDTH] : by_one[p*WIDTH +: WIDTH];
  end

endmodule
