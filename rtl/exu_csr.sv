// Control and status registers with their AHB-Lite slave.
module exu_csr (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hrst_sync_n,
  input  logic        core_reset_h,
  input  logic        clk,
  input  logic        rst_n,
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

  // CROSSING
  // Index, write flag and data are stable while the request is high, and the
  // response data while the acknowledge is high, so they cross unsynchronized.
  logic        request_h;
  logic        request_c;
  logic        acknowledge_c;
  logic        acknowledge_h;
  logic [2:0]  request_index;
  logic        request_write;
  logic [4:0]  request_data;
  logic [31:0] response_data;

  exu_sync u_request_sync (
    .clk(clk),
    .d(request_h),
    .q(request_c)
  );

  exu_sync u_acknowledge_sync (
    .clk(hclk),
    .d(acknowledge_c),
    .q(acknowledge_h)
  );

  // HCLK SIDE
  exu_ahb_slave u_slave (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .hrst_sync_n(hrst_sync_n),
    .core_reset_h(core_reset_h),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .request(request_h),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge_h),
    .response_data(response_data)
  );

  // CLK SIDE
  exu_csr_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .request(request_c),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge_c),
    .response_data(response_data),
    .rotation(rotation),
    .inject_mode(inject_mode),
    .inject_lane(inject_lane),
    .inject_done(inject_done),
    .ev_mismatch(ev_mismatch),
    .ev_replay(ev_replay),
    .ev_parity(ev_parity),
    .ev_fault(ev_fault),
    .status_clearing(status_clearing),
    .status_busy(status_busy)
  );

endmodule
