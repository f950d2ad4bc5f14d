// Release queue in front of the sb_ and fault_ ports.
module exu_release_queue
  import exu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // ENTRIES, IN ORDER OF AGE WITHIN A CYCLE
  input  logic [2:0] push_valid,   // check decision, load completion, illegal instruction
  input  logic [8:0] push_warp,
  input  logic [14:0] push_reg,
  input  logic [2:0] push_fault,
  input  logic [5:0] push_code,

  output logic       room,         // an illegal instruction can be taken
  output logic       busy,

  output logic       sb_release_valid,
  output logic [2:0] sb_release_warp,
  output logic [4:0] sb_release_reg,
  output logic       sb_release_fault,
  output logic       fault_valid,
  output logic [1:0] fault_code,
  output logic [2:0] fault_warp
);

  localparam int DEPTH = 4;

  logic [2:0] entry_warp [DEPTH];
  logic [4:0] entry_reg [DEPTH];
  logic       entry_fault [DEPTH];
  logic [1:0] entry_code [DEPTH];
  logic [1:0] head;
  logic [2:0] count;

  // WRITE POSITIONS
  logic [1:0] position [3];
  logic [2:0] pushes;
  logic       pop;

  always_comb begin
    pushes = '0;
    for (int k = 0; k < 3; k++) begin
      position[k] = head + count[1:0] + pushes[1:0];
      pushes += 3'(push_valid[k]);
    end
  end

  assign pop = count != '0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (push_valid[k]) begin
        entry_warp[position[k]] <= push_warp[3*k +: 3];
        entry_reg[position[k]] <= push_reg[5*k +: 5];
        entry_fault[position[k]] <= push_fault[k];
        entry_code[position[k]] <= push_code[2*k +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + 2'(pop);
      count <= count + pushes - 3'(pop);
    end
  end

  // An illegal instruction may meet a decision and a load completion
  assign room = count <= 3'd1;
  assign busy = pop || sb_release_valid;

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_release_valid <= 1'b0;
      fault_valid <= 1'b0;
    end else begin
      sb_release_valid <= pop;
      fault_valid <= pop && entry_fault[head];
    end
  end

  always_ff @(posedge clk) begin
    sb_release_warp <= entry_warp[head];
    sb_release_reg <= entry_reg[head];
    sb_release_fault <= entry_fault[head];
    fault_code <= entry_code[head];
    fault_warp <= entry_warp[head];
  end

  // The queue never overflows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count + pushes - 3'(pop) <= 3'(DEPTH));
    end
  end

endmodule
