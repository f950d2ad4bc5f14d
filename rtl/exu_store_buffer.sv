// Store beats from the result holds to the store link.
module exu_store_buffer
  import exu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // STORE START AND RESULT READS
  input  logic          start,
  input  logic [31:0]   start_mask,
  input  logic [7:0]    start_tag,
  input  logic          start_error,
  output logic          room,          // all four beats of a store fit
  output logic          busy,

  input  logic          sr_valid,      // as sent to the lane pairs
  input  logic [SB-1:0] sr_slot,
  input  logic [PAIRS-1:0] data_valid, // st_out_valid of the lane pairs
  input  logic [32*ALL_LANES-1:0] data,   // st_out_data of the four lane pairs
  input  logic [PAIRS-1:0] data_error,    // st_out_error of the four lane pairs

  // STORE LINK
  output logic          st_valid,
  input  logic          st_ready,
  output logic [9:0]    st_tag,
  output logic [7:0]    st_mask,
  output logic          st_error,
  output logic [255:0]  st_data
);

  localparam int HALVES = 8 / ALL_LANES;           // result reads per beat
  localparam int HB = (HALVES == 2) ? 1 : 0;       // slot bits below the beat number
  localparam int LW = 32 * ALL_LANES;              // bits of one result read

  typedef struct packed {
    logic [9:0]   tag;
    logic [7:0]   mask;
    logic         error;
    logic [255:0] data;
  } beat_t;

  // STORE IN PROGRESS
  logic [31:0] store_mask;
  logic [7:0]  store_tag;
  logic        store_error;

  always_ff @(posedge clk) begin
    if (start) begin
      store_mask <= start_mask;
      store_tag <= start_tag;
      store_error <= start_error;
    end
  end

  // SLOT OF THE RETURNING DATA
  logic          read_valid_1;
  logic          read_valid_2;
  logic [SB-1:0] read_slot_1;
  logic [SB-1:0] read_slot_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= sr_valid;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_1 <= sr_slot;
    read_slot_2 <= read_slot_1;
  end

  // BEAT ASSEMBLY
  logic         arrive;
  logic [1:0]   beat_slot;
  logic [255:0] beat_data;
  logic         beat_error;
  beat_t        arriving;

  assign beat_slot = 2'(read_slot_2 >> HB);

  if (HALVES == 2) begin : g_halves
    logic [LW-1:0] low_half;

    always_ff @(posedge clk) begin
      if (read_valid_2 && !read_slot_2[0]) begin
        low_half <= data[LW-1:0];
      end
    end

    logic low_error;

    always_ff @(posedge clk) begin
      if (read_valid_2 && !read_slot_2[0]) begin
        low_error <= |data_error;
      end
    end

    assign arrive = read_valid_2 && read_slot_2[0];
    assign beat_data = {data[LW-1:0], low_half};
    assign beat_error = low_error || |data_error;
  end else begin : g_whole
    assign arrive = read_valid_2;
    assign beat_data = data;
    assign beat_error = |data_error;
  end

  assign arriving.tag = {beat_slot, store_tag};
  assign arriving.mask = store_mask[8*beat_slot +: 8];
  assign arriving.error = store_error || beat_error;
  assign arriving.data = beat_data;

  always_ff @(posedge clk) begin
    if (rst_n && read_valid_2) begin
      assert (&data_valid);
    end
  end

  // FOUR-BEAT BUFFER
  beat_t      buffer [4];
  logic [1:0] buffer_head;
  logic [2:0] buffer_count;
  logic [2:0] reserved;         // beats started and not yet passed on
  logic       complete;
  logic       move;
  beat_t      skid [2];
  logic       skid_head;
  logic [1:0] skid_count;
  logic       load;

  // At one lane per pair the beats arrive every other cycle, so a store is
  // collected whole before it leaves, to keep its beats back to back.
  assign move = buffer_count != '0 && skid_count != 2'd2 && (HALVES == 1 || complete);

  always_ff @(posedge clk) begin
    if (arrive) begin
      buffer[2'(buffer_head + buffer_count[1:0])] <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_count <= '0;
      reserved <= '0;
      complete <= 1'b0;
    end else begin
      buffer_head <= buffer_head + 2'(move);
      buffer_count <= buffer_count + 3'(arrive) - 3'(move);
      reserved <= reserved + (start ? 3'd4 : 3'd0) - 3'(move);
      if (start) begin
        complete <= 1'b0;
      end else if (arrive && beat_slot == 2'd3) begin
        complete <= 1'b1;
      end
    end
  end

  assign room = reserved == '0;

  // SKID BUFFER
  // It is filled from registered state only, so st_ready reaches nothing
  // but the output register's load enable.
  assign load = skid_count != '0 && (!st_valid || st_ready);

  always_ff @(posedge clk) begin
    if (move) begin
      skid[skid_head ^ skid_count[0]] <= buffer[buffer_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head <= 1'b0;
      skid_count <= '0;
    end else begin
      skid_head <= skid_head ^ load;
      skid_count <= skid_count + 2'(move) - 2'(load);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
    end else if (load) begin
      st_valid <= 1'b1;
    end else if (st_ready) begin
      st_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {st_tag, st_mask, st_error, st_data} <= skid[skid_head];
    end
  end

  assign busy = !room || skid_count != '0 || st_valid;

endmodule
