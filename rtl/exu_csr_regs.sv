// Control and status registers, core clock side of the crossing.
module exu_csr_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,         // already synchronized to clk
  input  logic [2:0]  request_index,
  input  logic        request_write,
  input  logic [4:0]  request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,

  output logic [2:0]  rotation,
  output logic [1:0]  inject_mode,
  output logic [2:0]  inject_lane,
  input  logic        inject_done,
  input  logic        ev_mismatch,
  input  logic        ev_replay,
  input  logic        ev_parity,
  input  logic        ev_fault,
  input  logic        status_clearing,
  input  logic        status_busy
);

  localparam logic [2:0] INDEX_ROTATION = 3'd0;
  localparam logic [2:0] INDEX_STATUS = 3'd1;
  localparam logic [2:0] INDEX_INJECT = 3'd2;
  localparam int COUNTERS = 4;
  localparam int FIRST_COUNTER = 4;   // MISMATCHES, REPLAYS, PARITY, FAULTS

  // REQUEST EDGE
  // The edge register runs through the reset, so a request that is still
  // high when the reset ends is not taken a second time.
  logic request_seen;
  logic perform;
  logic write;

  always_ff @(posedge clk) begin
    request_seen <= request;
  end

  assign perform = request & ~request_seen;
  assign write = perform & request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (perform) begin
      acknowledge <= 1'b1;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

  // ROTATION AND INJECT
  logic [1:0] rotation_half;   // rotation in lane pairs

  assign rotation = {rotation_half, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation_half <= 2'd1;
      inject_mode <= 2'd0;
      inject_lane <= 3'd0;
    end else begin
      if (write && request_index == INDEX_ROTATION) begin
        rotation_half <= request_data[2:1];
      end
      if (write && request_index == INDEX_INJECT) begin
        inject_mode <= request_data[1:0];
        inject_lane <= request_data[4:2];
      end else if (inject_done) begin
        inject_mode <= 2'd0;
      end
    end
  end

  // EVENT COUNTERS
  logic [COUNTERS-1:0] event_pulse;
  logic [15:0]         count [COUNTERS];

  assign event_pulse = {ev_fault, ev_parity, ev_replay, ev_mismatch};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (write && request_index == 3'(FIRST_COUNTER + i)) begin
        count[i] <= {15'd0, event_pulse[i]};
      end else if (event_pulse[i] && count[i] != 16'hFFFF) begin
        count[i] <= count[i] + 16'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    case (request_index)
      INDEX_ROTATION: read_data = {29'd0, rotation};
      INDEX_STATUS: read_data = {29'd0, inject_mode != 2'd0, status_busy, status_clearing};
      INDEX_INJECT: read_data = {27'd0, inject_lane, inject_mode};
      3'd4: read_data = {16'd0, count[0]};
      3'd5: read_data = {16'd0, count[1]};
      3'd6: read_data = {16'd0, count[2]};
      3'd7: read_data = {16'd0, count[3]};
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      response_data <= read_data;
    end
  end

endmodule
