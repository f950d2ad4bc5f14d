// Unit testbench of the control registers and their AHB-Lite crossing.
module exu_csr_tb #(
  parameter int CLK_PERIOD = 1067,      // 937.5 MHz, rounded
  parameter int HCLK_PERIOD = 4000      // 250 MHz
);

  // The transfer length is checked at the nominal clocks only. Other periods
  // stretch the handshake, which shows that no step depends on the ratio.
  localparam bit NOMINAL = CLK_PERIOD == 1067 && HCLK_PERIOD == 4000;
  localparam int TIMEOUT = 200;         // hclk cycles before an access counts as hung
  localparam int SHORTEST = 6;          // OKAY transfer, taken address phase to last data phase cycle
  localparam int LONGEST = 11;

  localparam logic [11:0] A_ROTATION = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_INJECT = 12'h008;
  localparam logic [11:0] A_MISMATCHES = 12'h010;
  localparam logic [11:0] A_REPLAYS = 12'h014;
  localparam logic [11:0] A_PARITY = 12'h018;
  localparam logic [11:0] A_FAULTS = 12'h01C;

  // CLOCKS AND RESETS
  // Both resets pass synchronizers as in the top. The periods are not
  // multiples of each other, so the phase between the clocks keeps moving.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_pin = 1'b0;
  logic hresetn_pin = 1'b0;

  initial begin
    #313;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  logic rst_sync;
  logic rst_n;
  logic core_in_reset_h;
  logic core_reset_h;
  logic hrst_n;

  exu_sync u_rst_sync (.clk(clk), .d(rst_pin), .q(rst_sync));
  exu_sync u_rst_h_sync (.clk(hclk), .d(rst_pin), .q(core_in_reset_h));
  exu_sync u_hrst_sync (.clk(hclk), .d(hresetn_pin), .q(hrst_n));

  always_ff @(posedge clk) begin
    rst_n <= rst_sync;
  end

  assign core_reset_h = ~core_in_reset_h;

  // DEVICE
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [2:0]  rotation;
  logic [1:0]  inject_mode;
  logic [2:0]  inject_lane;
  logic        inject_done = 1'b0;
  logic        ev_mismatch = 1'b0;
  logic        ev_replay = 1'b0;
  logic        ev_parity = 1'b0;
  logic        ev_fault = 1'b0;
  logic        status_clearing = 1'b0;
  logic        status_busy = 1'b0;

  exu_csr dut (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .hrst_sync_n(hrst_n),
    .core_reset_h(core_reset_h),
    .clk(clk),
    .rst_n(rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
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

  int errors = 0;

  task automatic fail(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // AHB MASTER
  // Transfers are queued and run pipelined: the next address phase is on the
  // bus during the data phase of the one before. Inputs change at the falling
  // edge of hclk.
  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    int          gap;         // idle cycles before the address phase
    logic        done;
    logic        dropped;     // cut off by hresetn
    logic        error;
    logic [31:0] read;
    int          cycles;      // taken address phase to the last data phase cycle
    int          start;
    logic        follows;     // address phase during the data phase of another transfer
  } transfer_t;

  transfer_t queue [$];
  transfer_t finished [$];
  int hcycle = 0;
  bit master_reset = 1'b0;

  logic       address_busy = 1'b0;
  transfer_t  address_item;
  logic       data_busy = 1'b0;
  transfer_t  data_item;
  int         gap_left = 0;
  logic       previous_ready = 1'b1;
  logic       error_first_seen = 1'b0;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  always @(negedge hclk) begin
    hcycle++;

    if (master_reset) begin
      if (address_busy) begin
        address_item.dropped = 1'b1;
        finished.push_back(address_item);
      end
      if (data_busy) begin
        data_item.dropped = 1'b1;
        finished.push_back(data_item);
      end
      address_busy = 1'b0;
      data_busy = 1'b0;
      previous_ready = 1'b1;
      error_first_seen = 1'b0;
    end else if (previous_ready) begin
      // the bus moved on at the last rising edge
      data_busy = address_busy;
      data_item = address_item;
      data_item.start = hcycle - 1;     // cycle in which its address phase was taken
      address_busy = 1'b0;
      if (queue.size() != 0) begin
        if (gap_left == 0 && queue[0].gap > 0) begin
          gap_left = queue[0].gap;
          queue[0].gap = 0;
        end
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          address_item = queue.pop_front();
          address_item.follows = data_busy;
          address_busy = 1'b1;
        end
      end
    end

    ahb_hsel = address_busy;
    ahb_htrans = address_busy ? 2'b10 : 2'b00;
    ahb_haddr = address_busy ? address_item.address : 12'($urandom);
    ahb_hwrite = address_busy ? address_item.write : 1'($urandom);
    ahb_hsize = address_busy ? address_item.size : 3'($urandom);
    ahb_hwdata = (data_busy && data_item.write) ? data_item.data : $urandom;

    // response of this cycle, valid until the next rising edge
    if (!hrst_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail("response not idle during hrst_n");
    end
    if (data_busy && !master_reset) begin
      if (ahb_hresp && !ahb_hreadyout) begin
        error_first_seen = 1'b1;
      end else if (ahb_hreadyout) begin
        if (ahb_hresp && !error_first_seen) begin
          fail("ERROR response without its first cycle");
        end
        data_item.done = 1'b1;
        data_item.error = ahb_hresp;
        data_item.read = ahb_hrdata;
        data_item.cycles = hcycle - data_item.start + 1;
        finished.push_back(data_item);
        data_busy = 1'b0;
        error_first_seen = 1'b0;
      end else if (error_first_seen) begin
        fail("ERROR response not completed in its second cycle");
      end
    end else if (ahb_hresp && hrst_n && !master_reset) begin
      fail("hresp high outside a data phase");
    end
    previous_ready = ahb_hreadyout;
  end

  // TRANSFERS
  int okay_min = 1000;
  int okay_max = 0;
  int alone_min = 1000;
  int alone_max = 0;
  int error_min = 1000;
  int error_max = 0;
  int transfers = 0;

  task automatic wait_finished(int count);
    int waited = 0;
    while (finished.size() < count) begin
      @(posedge hclk);
      waited++;
      if (waited > TIMEOUT * (count + 1)) begin
        fail("transfer hung");
        $fatal(1);
      end
    end
  endtask

  task automatic note(transfer_t item);
    transfers++;
    if (item.error) begin
      error_min = item.cycles < error_min ? item.cycles : error_min;
      error_max = item.cycles > error_max ? item.cycles : error_max;
    end else begin
      if (NOMINAL && (item.cycles < SHORTEST || item.cycles > LONGEST)) begin
        fail($sformatf("OKAY transfer took %0d hclk cycles", item.cycles));
      end
      if (!item.follows) begin
        alone_min = item.cycles < alone_min ? item.cycles : alone_min;
        alone_max = item.cycles > alone_max ? item.cycles : alone_max;
      end
      okay_min = item.cycles < okay_min ? item.cycles : okay_min;
      okay_max = item.cycles > okay_max ? item.cycles : okay_max;
    end
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                        input int gap, output logic error, output logic [31:0] read);
    transfer_t item;
    item = '{write: write, address: address, size: size, data: data, gap: gap, done: 0, dropped: 0, error: 0,
             read: 0, cycles: 0, start: 0, follows: 0};
    queue.push_back(item);
    wait_finished(1);
    item = finished.pop_front();
    note(item);
    error = item.error;
    read = item.read;
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    logic error;
    logic [31:0] read;
    access(1'b1, address, data, 3'd2, 0, error, read);
    if (error) begin
      fail($sformatf("write %h of %h answered ERROR", address, data));
    end
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expected);
    logic error;
    logic [31:0] read;
    access(1'b0, address, 32'd0, 3'd2, 0, error, read);
    if (error || read !== expected) begin
      fail($sformatf("read %h gave %h error %b, expected %h", address, read, error, expected));
    end
  endtask

  task automatic expect_error(logic write, logic [11:0] address, logic [31:0] data, logic [2:0] size);
    logic error;
    logic [31:0] read;
    access(write, address, data, size, 0, error, read);
    if (!error) begin
      fail($sformatf("access write %b address %h data %h size %0d not refused", write, address, data, size));
    end
  endtask

  // CORE SIDE STIMULUS
  // Pulses are one clk cycle long and driven at the falling edge. A pulse
  // can be placed in the very cycle in which the core side takes a write.
  int  pulses_left [4] = '{0, 0, 0, 0};
  bit  event_with_write = 1'b0;
  bit  done_with_write = 1'b0;
  bit  done_pulse = 1'b0;

  always @(negedge clk) begin
    logic [3:0] pulse;
    for (int i = 0; i < 4; i++) begin
      pulse[i] = pulses_left[i] > 0;
      if (pulses_left[i] > 0) begin
        pulses_left[i]--;
      end
    end
    if (event_with_write && dut.u_regs.perform && dut.u_regs.request_index[2]) begin
      pulse[dut.u_regs.request_index[1:0]] = 1'b1;
    end
    {ev_fault, ev_parity, ev_replay, ev_mismatch} = pulse;
    inject_done = done_pulse || (done_with_write && dut.u_regs.perform);
  end

  task automatic pulse_events(int count);
    for (int i = 0; i < 4; i++) begin
      pulses_left[i] = count;
    end
    while (pulses_left[0] != 0) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic check_counters(logic [15:0] expected);
    read_check(A_MISMATCHES, {16'd0, expected});
    read_check(A_REPLAYS, {16'd0, expected});
    read_check(A_PARITY, {16'd0, expected});
    read_check(A_FAULTS, {16'd0, expected});
  endtask

  task automatic clear_counters();
    write_ok(A_MISMATCHES, 32'hFFFF_FFFF);
    write_ok(A_REPLAYS, 32'd0);
    write_ok(A_PARITY, 32'h1234_5678);
    write_ok(A_FAULTS, 32'd1);
  endtask

  // RESETS
  task automatic core_reset(int hclk_cycles);
    rst_pin = 1'b0;
    repeat (hclk_cycles) @(posedge hclk);
    rst_pin = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (core_reset_h || !rst_n) begin
      @(posedge hclk);
    end
  endtask

  task automatic check_reset_values();
    read_check(A_ROTATION, 32'd2);
    read_check(A_INJECT, 32'd0);
    read_check(A_STATUS, {29'd0, 1'b0, status_busy, status_clearing});
    check_counters(16'd0);
    if (rotation !== 3'd2 || inject_mode !== 2'd0 || inject_lane !== 3'd0) begin
      fail("register outputs not at reset values");
    end
  endtask

  int host_taken [2] = '{0, 0};

  // An access is started and hresetn is pulled after a number of hclk cycles
  // from its address phase.
  task automatic host_reset_during_write(int delay, logic [31:0] old_value, logic [31:0] new_value);
    transfer_t item;
    logic error;
    logic [31:0] read;
    item = '{write: 1'b1, address: A_ROTATION, size: 3'd2, data: new_value, gap: 0, done: 0, dropped: 0, error: 0,
             read: 0, cycles: 0, start: 0, follows: 0};
    queue.push_back(item);
    while (!address_busy) begin
      @(posedge hclk);
    end
    repeat (delay) @(posedge hclk);
    #(HCLK_PERIOD / 4);
    hresetn_pin = 1'b0;
    master_reset = 1'b1;
    repeat (4) @(posedge hclk);
    #(HCLK_PERIOD / 4);
    hresetn_pin = 1'b1;
    while (!hrst_n) begin
      @(posedge hclk);
    end
    master_reset = 1'b0;
    wait_finished(1);
    item = finished.pop_front();
    if (!item.dropped) begin
      note(item);
    end
    access(1'b0, A_ROTATION, 32'd0, 3'd2, 0, error, read);
    if (error || (read !== old_value && read !== new_value)) begin
      fail($sformatf("hresetn %0d cycles into a write: ROTATION reads %h error %b", delay, read, error));
    end
    if (read !== {29'd0, rotation}) begin
      fail("ROTATION output differs from its read-back");
    end
    host_taken[read == new_value]++;
  endtask

  // Core reset after a number of hclk cycles from the address phase of a
  // read. The read completes, with ERROR unless it finished before the reset
  // was seen.
  int core_errors = 0;

  task automatic core_reset_during_read(int delay);
    transfer_t item;
    item = '{write: 1'b0, address: A_ROTATION, size: 3'd2, data: 0, gap: 0, done: 0, dropped: 0, error: 0,
             read: 0, cycles: 0, start: 0, follows: 0};
    queue.push_back(item);
    while (!address_busy) begin
      @(posedge hclk);
    end
    repeat (delay) @(posedge hclk);
    #(HCLK_PERIOD / 3);
    rst_pin = 1'b0;
    wait_finished(1);
    item = finished.pop_front();
    core_errors += item.error;
    if (!item.error && item.read !== 32'd6) begin
      fail($sformatf("read cut by core reset gave %h", item.read));
    end
    repeat (8) @(posedge hclk);
    rst_pin = 1'b1;
    wait_core_ready();
    read_check(A_ROTATION, 32'd2);
    write_ok(A_ROTATION, 32'd6);
  endtask

  // SEQUENCE
  logic [31:0] bad_rotations [8] = '{32'd0, 32'd1, 32'd3, 32'd5, 32'd7, 32'd8, 32'h102, 32'h8000_0004};
  logic [11:0] bad_addresses [10] = '{12'h00C, 12'h020, 12'h024, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h011};

  initial begin
    logic error;
    logic [31:0] read;

    // both resets from power-up, then an access during the core reset
    repeat (6) @(posedge hclk);
    hresetn_pin = 1'b1;
    while (!hrst_n) begin
      @(posedge hclk);
    end
    repeat (2) @(posedge hclk);
    expect_error(1'b0, A_ROTATION, 0, 3'd2);
    expect_error(1'b1, A_INJECT, 32'd1, 3'd2);
    rst_pin = 1'b1;
    wait_core_ready();
    status_clearing = 1'b1;
    check_reset_values();
    status_clearing = 1'b0;

    // every register
    write_ok(A_ROTATION, 32'd4);
    read_check(A_ROTATION, 32'd4);
    if (rotation !== 3'd4) fail("rotation output not 4");
    write_ok(A_ROTATION, 32'd6);
    read_check(A_ROTATION, 32'd6);
    if (rotation !== 3'd6) fail("rotation output not 6");
    write_ok(A_ROTATION, 32'd2);
    read_check(A_ROTATION, 32'd2);

    for (int s = 0; s < 4; s++) begin
      status_clearing = s[0];
      status_busy = s[1];
      read_check(A_STATUS, {30'd0, s[1:0]});
    end
    status_clearing = 1'b0;
    status_busy = 1'b0;

    write_ok(A_INJECT, 32'hFFFF_FFE6);        // MODE 2, LANE 1, other bits ignored
    read_check(A_INJECT, 32'h0000_0006);
    read_check(A_STATUS, 32'd4);
    if (inject_mode !== 2'd2 || inject_lane !== 3'd1) fail("inject outputs wrong");
    write_ok(A_INJECT, 32'h0000_001F);         // replaces the pending setting
    read_check(A_INJECT, 32'h0000_001F);
    done_pulse = 1'b1;
    @(posedge clk);
    @(posedge clk);
    done_pulse = 1'b0;
    read_check(A_INJECT, 32'h0000_001C);
    read_check(A_STATUS, 32'd0);
    done_with_write = 1'b1;
    write_ok(A_INJECT, 32'h0000_0009);         // the write wins over inject_done
    done_with_write = 1'b0;
    read_check(A_INJECT, 32'h0000_0009);
    read_check(A_STATUS, 32'd4);

    // counters: count, clear, clear together with an event, saturation
    check_counters(16'd0);
    pulse_events(5);
    check_counters(16'd5);
    read_check(A_STATUS, 32'd4);               // reads have no side effects
    check_counters(16'd5);
    clear_counters();
    check_counters(16'd0);
    pulse_events(3);
    event_with_write = 1'b1;
    clear_counters();
    event_with_write = 1'b0;
    check_counters(16'd1);
    pulse_events(70000);
    check_counters(16'hFFFF);
    pulse_events(2);
    check_counters(16'hFFFF);
    clear_counters();
    check_counters(16'd0);

    // refused accesses leave every register unchanged
    write_ok(A_ROTATION, 32'd4);
    foreach (bad_rotations[i]) begin
      expect_error(1'b1, A_ROTATION, bad_rotations[i], 3'd2);
    end
    expect_error(1'b1, A_STATUS, 32'd7, 3'd2);
    foreach (bad_addresses[i]) begin
      expect_error(1'b0, bad_addresses[i], 0, 3'd2);
      expect_error(1'b1, bad_addresses[i], 32'd6, 3'd2);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b0, A_ROTATION, 0, 3'(size));
        expect_error(1'b1, A_ROTATION, 32'd6, 3'(size));
        expect_error(1'b1, A_MISMATCHES, 32'd0, 3'(size));
      end
    end
    pulse_events(1);
    read_check(A_ROTATION, 32'd4);
    read_check(A_INJECT, 32'h0000_0009);
    check_counters(16'd1);

    // back-to-back and random traffic against a model
    begin
      logic [31:0] model [8];
      model[0] = 32'd4;
      model[2] = 32'd9;
      for (int r = 4; r < 8; r++) model[r] = 32'd1;
      for (int n = 0; n < 3000; n++) begin
        int count;
        transfer_t sent [$];
        count = 1 + $urandom % 4;
        for (int k = 0; k < count; k++) begin
          transfer_t item;
          logic [2:0] index;
          index = 3'($urandom);
          item = '{write: 1'($urandom), address: {7'd0, index, 2'd0}, size: 3'd2, data: 0, gap: ($urandom % 4 == 0) ? $urandom % 3 : 0,
                   done: 0, dropped: 0, error: 0, read: 0, cycles: 0, start: 0, follows: 0};
          if (index == 3'd0) item.data = 32'(2 * (1 + $urandom % 3));
          else if (index == 3'd2) item.data = {$urandom} & 32'h0000_001D;
          else item.data = $urandom;
          if ($urandom % 10 == 0) item.size = 3'($urandom);
          queue.push_back(item);
          sent.push_back(item);
        end
        wait_finished(count);
        for (int k = 0; k < count; k++) begin
          transfer_t item;
          logic [2:0] index;
          logic refused;
          item = finished.pop_front();
          note(item);
          index = item.address[4:2];
          refused = item.size != 3'd2 || index == 3'd3 || (item.write && index == 3'd1);
          if (item.error !== refused) begin
            fail($sformatf("random transfer %h write %b size %0d: error %b", item.address, item.write, item.size, item.error));
          end
          if (!refused && item.write) begin
            if (index == 3'd2) model[2] = item.data & 32'h1F;
            else if (index >= 3'd4) model[index] = 32'd0;
            else model[index] = item.data;
          end else if (!refused && index != 3'd1 && item.read !== model[index]) begin
            fail($sformatf("random read %h gave %h, expected %h", item.address, item.read, model[index]));
          end
        end
      end
      $display("random traffic: OKAY transfers took %0d to %0d hclk cycles, %0d to %0d without a transfer ahead",
               okay_min, okay_max, alone_min, alone_max);
    end

    // hresetn in every cycle of an access, then the first access after it
    for (int delay = 0; delay < 4 * 14; delay++) begin
      logic [31:0] old_value;
      access(1'b0, A_ROTATION, 0, 3'd2, 0, error, read);
      old_value = read;
      host_reset_during_write(delay % 14, old_value, old_value == 32'd4 ? 32'd6 : 32'd4);
    end
    $display("hresetn during a write: %0d writes kept, %0d lost", host_taken[1], host_taken[0]);

    // core reset during an access, then the first access after it
    for (int delay = 0; delay < 14; delay++) begin
      core_reset_during_read(delay);
    end
    $display("core reset during a read: %0d of 14 answered ERROR", core_errors);

    // both resets together
    rst_pin = 1'b0;
    hresetn_pin = 1'b0;
    master_reset = 1'b1;
    repeat (8) @(posedge hclk);
    hresetn_pin = 1'b1;
    repeat (3) @(posedge hclk);
    master_reset = 1'b0;
    rst_pin = 1'b1;
    wait_core_ready();
    check_reset_values();

    $display("%0d transfers, OKAY %0d to %0d hclk cycles, ERROR %0d to %0d hclk cycles (address phase to last data phase cycle)",
             transfers, okay_min, okay_max, error_min, error_max);
    if (errors != 0 || core_errors == 0 || host_taken[0] == 0 || host_taken[1] == 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
