// First-pass results of every operand set, for release writes and stores.
module exu_result_hold
  import exu_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,

  input  logic                          load_valid,
  input  logic [1:0]                    load_set,
  input  logic [SB-1:0]                 load_slot,
  input  logic [LANES-1:0][WORD-1:0]    load_word,

  input  logic [1:0]                    write_set,
  input  logic [SB-1:0]                 write_slot,
  output logic [LANES-1:0][WORD-1:0]    write_word,

  input  logic [1:0]                    store_set,
  input  logic [SB-1:0]                 store_slot,
  output logic [LANES-1:0][WORD-1:0]    store_word
);

  logic [LANES-1:0][WORD-1:0] held [SETS][SLOTS];

  for (genvar k = 0; k < SETS; k++) begin : g_set
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      logic gclk;

      exu_clock_gate u_gate (
        .clk    (clk),
        .enable (load_valid && load_set == 2'(k) && load_slot == SB'(i)),
        .scan_en(scan_en),
        .gclk   (gclk)
      );

      logic [LANES-1:0][WORD-1:0] word;

      always_ff @(posedge gclk) begin
        word <= load_word;
      end

      assign held[k][i] = word;
    end
  end

  assign write_word = held[write_set][write_slot];

  assign store_word = held[store_set][store_slot];

endmodule
