// Compare of one second-pass result slot against the held first pass.
module exu_compare
  import exu_pkg::*;
(
  input  logic [ALL_LANES*WORD-1:0] first_data,
  input  logic [ALL_LANES-1:0]      first_active,
  input  logic [ALL_LANES*WORD-1:0] second_data,     // already moved back to the thread's lane
  input  logic [ALL_LANES-1:0]      second_poison,
  output logic                      mismatch,
  output logic                      poison
);

  logic [ALL_LANES-1:0] differs;

  for (genvar l = 0; l < ALL_LANES; l++) begin : g_lane
    assign differs[l] = first_data[l*WORD +: WORD] != second_data[l*WORD +: WORD];
  end

  assign mismatch = |(differs & first_active);
  assign poison = |(second_poison & first_active);

endmodule
