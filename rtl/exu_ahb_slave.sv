// AHB-Lite slave of the control registers, hclk side of the crossing.
module exu_ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hrst_sync_n,     // hrst_n without the pin's release
  input  logic        core_reset_h,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request,
  output logic [2:0]  request_index,   // word address bits 4:2
  output logic        request_write,
  output logic [4:0]  request_data,    // the only write data bits that any register keeps
  input  logic        acknowledge,     // already synchronized to hclk
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    ERROR
  } state_t;

  localparam logic [2:0] INDEX_ROTATION = 3'd0;
  localparam logic [2:0] INDEX_STATUS = 3'd1;
  localparam logic [2:0] INDEX_UNUSED = 3'd3;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_htrans;
  assign unused_htrans = ahb_htrans[0];
  /* verilator lint_on UNUSEDSIGNAL */

  state_t state;
  logic   ready;
  logic   error;
  logic   refused;   // address, size or access type not allowed

  // ADDRESS PHASE
  logic take;
  logic legal;

  assign take = state == IDLE && ahb_hsel && ahb_hready && ahb_htrans[1];
  assign legal = ahb_haddr[11:5] == '0 && ahb_haddr[1:0] == '0 && ahb_haddr[4:2] != INDEX_UNUSED && ahb_hsize == 3'd2 &&
                 !(ahb_hwrite && ahb_haddr[4:2] == INDEX_STATUS);

  always_ff @(posedge hclk) begin
    if (take) begin
      request_index <= ahb_haddr[4:2];
      request_write <= ahb_hwrite;
      refused <= !legal;
    end
  end

  // DATA PHASE
  logic bad_rotation;

  assign bad_rotation = request_write && request_index == INDEX_ROTATION &&
                        ahb_hwdata != 32'd2 && ahb_hwdata != 32'd4 && ahb_hwdata != 32'd6;

  always_ff @(posedge hclk) begin
    if (state == DECODE) begin
      request_data <= ahb_hwdata[4:0];
    end
  end

  // A request waits until the acknowledge of the one before has fallen. After
  // hrst_n this also covers a request that was cut off by the reset.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state <= IDLE;
      ready <= 1'b1;
      error <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          error <= 1'b0;
          if (take) begin
            state <= DECODE;
            ready <= 1'b0;
          end
        end
        DECODE: begin
          if (core_reset_h || refused || bad_rotation) begin
            state <= ERROR;
            error <= 1'b1;
          end else if (!acknowledge) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (core_reset_h) begin
            state <= ERROR;
            error <= 1'b1;
            request <= 1'b0;
          end else if (acknowledge) begin
            state <= IDLE;
            ready <= 1'b1;
            request <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          ready <= 1'b1;
        end
      endcase
    end
  end

  // Read data is stable while the acknowledge is high.
  always_ff @(posedge hclk) begin
    if (state == WAIT && acknowledge) begin
      ahb_hrdata <= response_data;
    end
  end

  // The reset forces the idle response at once, not one edge later. The
  // synchronizer's output does it rather than hrst_n, whose release comes
  // from the hresetn pin and would make a path from that pin to these
  // outputs. It rises two edges after the pin, when the registers above can
  // first have left their reset values.
  assign ahb_hreadyout = ready | ~hrst_sync_n;
  assign ahb_hresp = error & hrst_sync_n;

endmodule
