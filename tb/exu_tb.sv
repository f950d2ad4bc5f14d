module exu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ERRORS = 20;
  localparam longint IDLE_TIMEOUT = 4000;
  localparam longint ISSUE_TIMEOUT = 4000;
  localparam longint READY_TIMEOUT = 400;
  localparam longint AHB_TIMEOUT = 64;
  localparam int AHB_MAX_CYCLES = 11;  // address phase to last data phase cycle
  localparam int END_QUIET = 64;
  localparam longint RST_EFFECT = 6;       // clk edges until rst_n has reached every output
  localparam longint HRST_EFFECT = 5;      // hclk edges until hresetn has reached the AHB outputs
  localparam longint HRST_RELEASE = 2;     // hclk edges after the pin rises in which the AHB outputs stay idle
  localparam longint MASTER_RELEASE = 1;   // hclk edges the bench master stays in reset after the pin
  localparam longint CLEAR_MIN = 258;      // clk edges from the rst_n rise to issue_ready, bounds
  localparam longint CLEAR_MAX = 268;
  localparam realtime HCLK_HALF = 2.0ns;
  localparam realtime COMMAND_SKEW = 0.15ns;  // after the clk edge, ahead of the agents
  localparam realtime AGENT_SKEW = 0.3ns;     // well ahead of the falling edge at 0.5 ns or later
  localparam realtime HCLK_OFFSET = 0.77ns;

  localparam logic [5:0] OP_LD = 6'h20;
  localparam logic [5:0] OP_ST = 6'h21;

  // CLOCKS
  real period_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  bit options_ready = 1'b0;

  // Delays are made of constant steps, because the clk period is only known at run time.
  task automatic wait_ps(longint ps);
    repeat (int'(ps >> 9)) #512ps;
    if (ps[8]) #256ps;
    if (ps[7]) #128ps;
    if (ps[6]) #64ps;
    if (ps[5]) #32ps;
    if (ps[4]) #16ps;
    if (ps[3]) #8ps;
    if (ps[2]) #4ps;
    if (ps[1]) #2ps;
    if (ps[0]) #1ps;
  endtask

  // Edge times are rounded to the picosecond from the start, so the period does not drift.
  initial begin
    longint now_ps;
    longint edge_ps;
    read_options();
    options_ready = 1'b1;
    now_ps = 0;
    for (longint edge_count = 1; ; edge_count++) begin
      edge_ps = longint'(real'(edge_count) * period_ns * 500.0);
      wait_ps(edge_ps - now_ps);
      now_ps = edge_ps;
      clk = ~clk;
    end
  end

  initial begin
    #(HCLK_OFFSET);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  // DUT
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // The design's assertions wait for the first core reset to reach every
  // register, since a gate-level run starts from a random state.
  initial begin
    $assertoff(0, dut);
    @(posedge rst_n);
    repeat (int'(RST_EFFECT)) @(posedge clk);
    $asserton(0, dut);
  end

  logic issue_valid = 1'b0;
  logic issue_ready;
  logic [95:0] issue_data = '0;

  logic ldret_valid = 1'b0;
  logic ldret_ready;
  logic [9:0] ldret_tag = '0;
  logic [255:0] ldret_data = '0;

  logic st_valid;
  logic st_ready = 1'b1;
  logic [9:0] st_tag;
  logic [7:0] st_mask;
  logic st_error;
  logic [255:0] st_data;

  logic sb_release_valid;
  logic [2:0] sb_release_warp;
  logic [4:0] sb_release_reg;
  logic sb_release_fault;

  logic fault_valid;
  logic [1:0] fault_code;
  logic [2:0] fault_warp;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  bomarea_exu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_data       (issue_data),
    .ldret_valid      (ldret_valid),
    .ldret_ready      (ldret_ready),
    .ldret_tag        (ldret_tag),
    .ldret_data       (ldret_data),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_tag           (st_tag),
    .st_mask          (st_mask),
    .st_error         (st_error),
    .st_data          (st_data),
    .sb_release_valid (sb_release_valid),
    .sb_release_warp  (sb_release_warp),
    .sb_release_reg   (sb_release_reg),
    .sb_release_fault (sb_release_fault),
    .fault_valid      (fault_valid),
    .fault_code       (fault_code),
    .fault_warp       (fault_warp),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // OPTIONS
  string case_name;
  int unsigned seed;
  int ld_lat;
  int ld_mix;
  int ld_gap;
  int ld_wait;
  int ld_release;
  int st_stall;
  longint max_cycles;
  int verbose;
  int first_rst;
  int first_hrst;

  function automatic void read_options();
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0667;
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ld_lat=%d", ld_lat)) ld_lat = 0;
    if (!$value$plusargs("ld_mix=%d", ld_mix)) ld_mix = 0;
    if (!$value$plusargs("ld_gap=%d", ld_gap)) ld_gap = 0;
    if (!$value$plusargs("ld_wait=%d", ld_wait)) ld_wait = 0;
    if (!$value$plusargs("ld_release=%d", ld_release)) ld_release = 0;
    if (!$value$plusargs("st_stall=%d", st_stall)) st_stall = 0;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 50000;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("rst_clk=%d", first_rst)) first_rst = 38;
    if (!$value$plusargs("hrst_hclk=%d", first_hrst)) first_hrst = 8;
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps the traffic of a seed the same on every simulator.
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd(int unsigned range);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return (range == 0) ? 0 : int'(rng_state[47:16] % range);
  endfunction

  function automatic bit chance(int percent);
    return rnd(100) < percent;
  endfunction

  // ERRORS
  int errors = 0;
  longint cycle = 0;
  longint hcycle = 0;

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic trace(string msg);
    if (verbose != 0) $display("cycle %0d: %s", cycle, msg);
  endtask

  task automatic fail(string msg);
    if (finished) return;
    errors++;
    $display("ERROR cycle %0d hclk %0d (%0.3f ns): %s", cycle, hcycle, $realtime, msg);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  // SHARED STATE
  typedef struct packed {
    bit [31:0] gap;
    bit [95:0] word;
    bit [31:0] hold;         // cycles until a load's beats may return, 0 for the ld_lat draw
    bit ordered;             // the load's beats follow order and due
    bit [3:0][1:0] order;
    bit [3:0][31:0] due;     // cycles from taking the load to taking the beat, at the earliest
    bit has_load;
    bit [31:0][31:0] load_data;
  } issue_t;

  typedef struct packed {
    bit [2:0] warp;
    bit [4:0] dst;
    bit [31:0][31:0] data;
  } load_line_t;

  typedef struct packed {
    bit [2:0] warp;
    bit [4:0] dst;
    bit [31:0][31:0] data;
    bit [63:0] ready_cycle;
    bit [3:0] sent;
    bit ordered;
    bit [3:0][1:0] order;
    bit [3:0][63:0] due;
  } load_t;

  typedef struct packed {
    bit [2:0] warp;
    bit [4:0] dst;
    bit [63:0] last_beat;
  } load_done_t;

  typedef struct packed {
    bit [2:0] warp;
    bit [4:0] dst;
    bit fault;
  } release_t;

  typedef struct packed {
    bit [1:0] code;
    bit [2:0] warp;
  } fault_t;

  typedef struct packed {
    bit [7:0] tag;
    bit [3:0] have;
    bit [3:0][7:0] mask;
    bit [3:0] error;
    bit [3:0][255:0] data;
  } store_t;

  issue_t issue_queue[$];
  load_line_t load_lines[$];
  load_t loads[$];
  load_done_t loads_sent[$];

  release_t release_expected[$];
  release_t release_seen[$];
  fault_t fault_expected[$];
  fault_t fault_seen[$];
  store_t store_expected[$];
  store_t store_seen[$];

  int outstanding[8][32];
  bit dropping = 1'b1;
  longint last_progress = 0;

  longint taken_count = 0;
  longint first_take = -1;
  longint last_take = -1;
  longint release_count = 0;
  longint store_beat_count = 0;
  longint load_beat_count = 0;
  longint ahb_count = 0;

  // core reset tracking, in clk edges
  longint rst_fall_cycle = 0;
  longint rst_rise_cycle = -1;
  bit rst_effect_done = 1'b0;
  bit powered_up = 1'b0;                  // outputs are judged once the first reset has reached them
  bit clearing = 1'b0;

  // hresetn tracking, in hclk edges
  longint hrst_fall_cycle = 0;
  longint hrst_rise_cycle = -1;
  realtime last_reset_change = 0;

  // pending releases of the pulse commands
  realtime rst_pulse_end = -1;
  realtime hrst_pulse_end = -1;

  // MATCHING
  function automatic string release_text(release_t r);
    return $sformatf("release warp %0d reg %0d fault %0d", r.warp, r.dst, r.fault);
  endfunction

  function automatic string fault_text(fault_t f);
    return $sformatf("fault code %0d warp %0d", f.code, f.warp);
  endfunction

  function automatic bit store_matches(store_t expected, store_t seen);
    if (expected.tag != seen.tag) return 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (expected.mask[slot] != seen.mask[slot]) return 1'b0;
      if (expected.error[slot] != seen.error[slot]) return 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        if (expected.mask[slot][lane] && expected.data[slot][32*lane +: 32] != seen.data[slot][32*lane +: 32]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string store_text(store_t s);
    string text;
    text = $sformatf("store tag %02h", s.tag);
    for (int slot = 0; slot < 4; slot++) begin
      text = {text, $sformatf("\n    slot %0d mask %02h error %0d data", slot, s.mask[slot], s.error[slot])};
      for (int lane = 0; lane < 8; lane++) text = {text, $sformatf(" %08h", s.data[slot][32*lane +: 32])};
    end
    return text;
  endfunction

  function automatic void add_release_seen(release_t r);
    foreach (release_expected[i]) begin
      if (release_expected[i] == r) begin
        release_expected.delete(i);
        return;
      end
    end
    release_seen.push_back(r);
  endfunction

  function automatic void add_release_expected(release_t r);
    foreach (release_seen[i]) begin
      if (release_seen[i] == r) begin
        release_seen.delete(i);
        return;
      end
    end
    release_expected.push_back(r);
  endfunction

  function automatic void add_fault_seen(fault_t f);
    foreach (fault_expected[i]) begin
      if (fault_expected[i] == f) begin
        fault_expected.delete(i);
        return;
      end
    end
    fault_seen.push_back(f);
  endfunction

  function automatic void add_fault_expected(fault_t f);
    foreach (fault_seen[i]) begin
      if (fault_seen[i] == f) begin
        fault_seen.delete(i);
        return;
      end
    end
    fault_expected.push_back(f);
  endfunction

  function automatic void add_store_seen(store_t s);
    foreach (store_expected[i]) begin
      if (store_expected[i].have == 4'hF && store_matches(store_expected[i], s)) begin
        store_expected.delete(i);
        return;
      end
    end
    store_seen.push_back(s);
  endfunction

  // A store expectation is complete once all four slot lines are read.
  function automatic void add_store_line(bit [7:0] tag, int slot, bit [7:0] mask, bit error, bit [255:0] data);
    int index;
    store_t entry;
    index = -1;
    foreach (store_expected[i]) begin
      if (index < 0 && store_expected[i].tag == tag && !store_expected[i].have[slot]) index = i;
    end
    if (index < 0) begin
      entry = '0;
      entry.tag = tag;
      store_expected.push_back(entry);
      index = store_expected.size() - 1;
    end
    store_expected[index].have[slot] = 1'b1;
    store_expected[index].mask[slot] = mask;
    store_expected[index].error[slot] = error;
    store_expected[index].data[slot] = data;
    if (store_expected[index].have != 4'hF) return;
    foreach (store_seen[i]) begin
      if (store_matches(store_expected[index], store_seen[i])) begin
        store_seen.delete(i);
        store_expected.delete(index);
        return;
      end
    end
  endfunction

  function automatic bit expectations_met();
    return release_expected.size() == 0 && fault_expected.size() == 0 && store_expected.size() == 0;
  endfunction

  task automatic report_unexpected();
    foreach (release_seen[i]) fail({"unexpected ", release_text(release_seen[i])});
    foreach (fault_seen[i]) fail({"unexpected ", fault_text(fault_seen[i])});
    foreach (store_seen[i]) begin
      fail({"unexpected ", store_text(store_seen[i])});
      foreach (store_expected[j]) begin
        if (store_expected[j].tag == store_seen[i].tag) $display("  expected %s", store_text(store_expected[j]));
      end
    end
    release_seen.delete();
    fault_seen.delete();
    store_seen.delete();
  endtask

  task automatic report_missing();
    foreach (release_expected[i]) fail({"missing ", release_text(release_expected[i])});
    foreach (fault_expected[i]) fail({"missing ", fault_text(fault_expected[i])});
    foreach (store_expected[i]) fail({"missing ", store_text(store_expected[i])});
    release_expected.delete();
    fault_expected.delete();
    store_expected.delete();
  endtask

  task automatic forget_expectations();
    release_expected.delete();
    release_seen.delete();
    fault_expected.delete();
    fault_seen.delete();
    store_expected.delete();
    store_seen.delete();
  endtask

  // SAMPLING
  // Outputs are taken at the falling clk edge, where they hold the values of the next rising
  // edge, and inputs change a fraction of a cycle after the rising edge. No bench process
  // then races with the rising edge, whatever clock gates sit in the design.
  logic s_issue_valid, s_issue_ready;
  logic [95:0] s_issue_data;
  logic s_ldret_valid, s_ldret_ready;
  logic s_st_valid, s_st_ready;
  logic [9:0] s_st_tag;
  logic [7:0] s_st_mask;
  logic s_st_error;
  logic [255:0] s_st_data;
  logic s_sb_valid, s_sb_fault;
  logic [2:0] s_sb_warp;
  logic [4:0] s_sb_reg;
  logic s_fault_valid;
  logic [1:0] s_fault_code;
  logic [2:0] s_fault_warp;

  logic p_st_valid = 1'b0, p_st_ready = 1'b1;
  logic [9:0] p_st_tag;
  logic [7:0] p_st_mask;
  logic p_st_error;
  logic [255:0] p_st_data;

  task automatic sample_core();
    s_issue_valid = issue_valid;
    s_issue_ready = issue_ready;
    s_issue_data = issue_data;
    s_ldret_valid = ldret_valid;
    s_ldret_ready = ldret_ready;
    s_st_valid = st_valid;
    s_st_ready = st_ready;
    s_st_tag = st_tag;
    s_st_mask = st_mask;
    s_st_error = st_error;
    s_st_data = st_data;
    s_sb_valid = sb_release_valid;
    s_sb_warp = sb_release_warp;
    s_sb_reg = sb_release_reg;
    s_sb_fault = sb_release_fault;
    s_fault_valid = fault_valid;
    s_fault_code = fault_code;
    s_fault_warp = fault_warp;
  endtask

  // ISSUE DRIVER
  bit offering = 1'b0;
  longint offer_start = 0;
  longint since_take = 1000000;

  function automatic bit [4:0] release_reg(bit [95:0] word);
    return (word[5:0] == OP_ST) ? word[18:14] : word[13:9];
  endfunction

  task automatic issue_edge();
    load_t entry;
    if (!(s_issue_valid && s_issue_ready)) return;
    trace($sformatf("take %024h", s_issue_data));
    taken_count++;
    if (first_take < 0) first_take = cycle;
    last_take = cycle;
    last_progress = cycle;
    since_take = 0;
    outstanding[s_issue_data[8:6]][release_reg(s_issue_data)]++;
    if (!offering) return;
    offering = 1'b0;
    if (s_issue_data[5:0] == OP_LD && issue_queue[0].has_load) begin
      entry.warp = s_issue_data[8:6];
      entry.dst = s_issue_data[13:9];
      entry.data = issue_queue[0].load_data;
      entry.ready_cycle = 64'(cycle + rnd(ld_lat + 1));
      if (issue_queue[0].hold != 0) entry.ready_cycle = 64'(cycle + issue_queue[0].hold);
      entry.sent = 4'h0;
      entry.ordered = issue_queue[0].ordered;
      entry.order = issue_queue[0].order;
      for (int position = 0; position < 4; position++) begin
        entry.due[position] = 64'(cycle + longint'(issue_queue[0].due[position]) - 1);
      end
      loads.push_back(entry);
    end
    void'(issue_queue.pop_front());
  endtask

  task automatic issue_drive();
    // nothing is offered while rst_n is low, as the unit may still take it before the reset arrives
    if (rst_n && !offering && issue_queue.size() > 0 && since_take >= longint'(issue_queue[0].gap)) begin
      offering = 1'b1;
      offer_start = cycle;
    end
    if (offering && cycle - offer_start > ISSUE_TIMEOUT) begin
      fail($sformatf("instruction %024h not taken for %0d cycles", issue_queue[0].word, ISSUE_TIMEOUT));
      offer_start = cycle;
    end
    issue_valid = offering;
    if (offering) issue_data = issue_queue[0].word;
    since_take++;
  endtask

  // LOAD-STORE MODEL, LOAD RETURN
  bit beat_valid = 1'b0;
  int beat_load;
  int beat_slot;
  longint beat_offered;

  task automatic load_edge();
    load_done_t done;
    if (!(s_ldret_valid && s_ldret_ready)) return;
    trace($sformatf("load beat tag %03h", ldret_tag));
    load_beat_count++;
    last_progress = cycle;
    if (!beat_valid) return;
    beat_valid = 1'b0;
    loads[beat_load].sent[beat_slot] = 1'b1;
    if (loads[beat_load].sent != 4'hF) return;
    done.warp = loads[beat_load].warp;
    done.dst = loads[beat_load].dst;
    done.last_beat = 64'(cycle);
    if (ld_release > 0) loads_sent.push_back(done);
    loads.delete(beat_load);
  endtask

  // The limits hold for beats that the unit can write at once, which a case
  // that sets them must make sure of.
  task automatic load_limits();
    if (!powered_up || !rst_n) begin
      loads_sent.delete();
      return;
    end
    if (ld_wait > 0 && beat_valid && cycle - beat_offered == longint'(ld_wait) + 1)
      fail($sformatf("load beat warp %0d reg %0d slot %0d not taken within %0d cycles",
                     loads[beat_load].warp, loads[beat_load].dst, beat_slot, ld_wait));
    foreach (loads_sent[i]) begin
      if (cycle - longint'(loads_sent[i].last_beat) > longint'(ld_release)) begin
        fail($sformatf("load warp %0d reg %0d not released within %0d cycles of its last beat",
                       loads_sent[i].warp, loads_sent[i].dst, ld_release));
        loads_sent.delete(i);
        break;
      end
    end
  endtask

  task automatic load_released(bit [2:0] warp, bit [4:0] dst);
    foreach (loads_sent[i]) begin
      if (loads_sent[i].warp == warp && loads_sent[i].dst == dst) begin
        trace($sformatf("load warp %0d reg %0d released %0d cycles after its last beat",
                        warp, dst, cycle - longint'(loads_sent[i].last_beat)));
        loads_sent.delete(i);
        return;
      end
    end
  endtask

  // Beats carry no more than warp, register and slot, so the loads to one register return in
  // issue order.
  function automatic bit older_to_same(int index);
    for (int i = 0; i < index; i++) begin
      if (loads[i].warp == loads[index].warp && loads[i].dst == loads[index].dst) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A load with a beat order offers its beats one by one, each from one
  // cycle before its due cycle.
  function automatic bit beat_due(int index);
    if (!loads[index].ordered) return loads[index].ready_cycle <= 64'(cycle);
    return loads[index].due[$countones(loads[index].sent)] <= 64'(cycle);
  endfunction

  function automatic int ordered_slot(int index);
    return int'(loads[index].order[$countones(loads[index].sent)]);
  endfunction

  task automatic pick_beat();
    int ready_loads[$];
    int free_slots[$];
    if (loads.size() == 0) return;
    if (ld_mix != 0) begin
      foreach (loads[i]) begin
        if (beat_due(i) && !older_to_same(i)) ready_loads.push_back(i);
      end
      if (ready_loads.size() == 0) return;
      beat_load = ready_loads[rnd(ready_loads.size())];
      if (loads[beat_load].ordered) begin
        beat_slot = ordered_slot(beat_load);
      end
      else begin
        for (int slot = 0; slot < 4; slot++) begin
          if (!loads[beat_load].sent[slot]) free_slots.push_back(slot);
        end
        beat_slot = free_slots[rnd(free_slots.size())];
      end
    end
    else begin
      beat_load = -1;
      foreach (loads[i]) begin
        if (beat_load < 0 && beat_due(i) && !older_to_same(i)) beat_load = i;
      end
      if (beat_load < 0) return;
      if (loads[beat_load].ordered) begin
        beat_slot = ordered_slot(beat_load);
      end
      else begin
        beat_slot = 0;
        while (loads[beat_load].sent[beat_slot]) beat_slot++;
      end
    end
    beat_valid = 1'b1;
    beat_offered = cycle;
  endtask

  task automatic load_drive();
    if (rst_n && !beat_valid && !chance(ld_gap)) pick_beat();
    ldret_valid = beat_valid;
    if (beat_valid) begin
      ldret_tag = {2'(beat_slot), loads[beat_load].warp, loads[beat_load].dst};
      ldret_data = loads[beat_load].data[8*beat_slot +: 8];
    end
  endtask

  // LOAD-STORE MODEL, STORE RECEIVER
  bit store_open = 1'b0;
  store_t store_current;
  int store_slot;

  task automatic store_edge();
    bit [1:0] slot;
    bit [7:0] tag;
    if (rst_effect_done && rst_n) begin
      if (p_st_valid && !p_st_ready) begin
        if (!s_st_valid) fail("st_valid fell while st_ready was low");
        else if (s_st_tag != p_st_tag || s_st_mask != p_st_mask || s_st_error != p_st_error || s_st_data != p_st_data)
          fail("store outputs changed while st_ready was low");
      end
      if (store_open && !s_st_valid) fail($sformatf("store tag %02h stopped after slot %0d", store_current.tag, store_slot));
    end
    p_st_valid = s_st_valid;
    p_st_ready = s_st_ready;
    p_st_tag = s_st_tag;
    p_st_mask = s_st_mask;
    p_st_error = s_st_error;
    p_st_data = s_st_data;
    if (!(s_st_valid && s_st_ready && powered_up)) return;
    trace($sformatf("store beat tag %03h mask %02h error %0d", s_st_tag, s_st_mask, s_st_error));
    store_beat_count++;
    last_progress = cycle;
    slot = s_st_tag[9:8];
    tag = s_st_tag[7:0];
    if (!store_open) begin
      if (slot != 0) fail($sformatf("store tag %02h starts with slot %0d", tag, slot));
      store_current = '0;
      store_current.tag = tag;
      store_open = 1'b1;
      store_slot = -1;
    end
    else if (tag != store_current.tag) begin
      fail($sformatf("store tag %02h slot %0d between beats of store tag %02h", tag, slot, store_current.tag));
    end
    if (int'(slot) != store_slot + 1) fail($sformatf("store tag %02h slot %0d follows slot %0d", tag, slot, store_slot));
    store_slot = int'(slot);
    store_current.have[slot] = 1'b1;
    store_current.mask[slot] = s_st_mask;
    store_current.error[slot] = s_st_error;
    store_current.data[slot] = s_st_data;
    if (slot == 3 || store_current.have == 4'hF) begin
      store_open = 1'b0;
      if (!dropping) add_store_seen(store_current);
    end
  endtask

  task automatic store_drive();
    st_ready = !chance(st_stall);
  endtask

  // RELEASES AND FAULTS
  task automatic release_edge();
    release_t r;
    fault_t f;
    if (!powered_up) return;
    if (s_fault_valid && !(s_sb_valid && s_sb_fault))
      fail($sformatf("fault code %0d warp %0d without a faulting release", s_fault_code, s_fault_warp));
    if (s_sb_valid && s_sb_fault && !s_fault_valid)
      fail($sformatf("faulting release warp %0d reg %0d without fault_valid", s_sb_warp, s_sb_reg));
    if (s_fault_valid && s_sb_valid && s_fault_warp != s_sb_warp)
      fail($sformatf("fault warp %0d with the release of warp %0d", s_fault_warp, s_sb_warp));
    if (s_sb_valid) begin
      trace($sformatf("release warp %0d reg %0d fault %0d", s_sb_warp, s_sb_reg, s_sb_fault));
      release_count++;
      last_progress = cycle;
      if (outstanding[s_sb_warp][s_sb_reg] == 0)
        fail($sformatf("release warp %0d reg %0d has no taken instruction left", s_sb_warp, s_sb_reg));
      else
        outstanding[s_sb_warp][s_sb_reg]--;
      r.warp = s_sb_warp;
      r.dst = s_sb_reg;
      r.fault = s_sb_fault;
      if (!dropping) add_release_seen(r);
      if (!s_sb_fault) load_released(s_sb_warp, s_sb_reg);
    end
    if (s_fault_valid) begin
      f.code = s_fault_code;
      f.warp = s_fault_warp;
      if (!dropping) add_fault_seen(f);
    end
  endtask

  // CORE RESET CHECKS
  task automatic reset_edge();
    longint since_rise;
    if (!rst_effect_done && cycle >= rst_fall_cycle + RST_EFFECT) begin
      rst_effect_done = 1'b1;
      powered_up = 1'b1;
      foreach (outstanding[w, d]) outstanding[w][d] = 0;
      store_open = 1'b0;
    end
    if (!(rst_effect_done && (!rst_n || clearing))) return;
    if (clearing && rst_n && s_issue_ready) begin
      since_rise = cycle - rst_rise_cycle;
      if (since_rise < CLEAR_MIN || since_rise > CLEAR_MAX)
        fail($sformatf("issue_ready rose %0d cycles after rst_n, expected %0d to %0d", since_rise, CLEAR_MIN, CLEAR_MAX));
      clearing = 1'b0;
      return;
    end
    if (clearing && rst_n && cycle - rst_rise_cycle > CLEAR_MAX + READY_TIMEOUT) return;
    if (s_issue_ready) fail("issue_ready high in reset");
    if (s_ldret_ready) fail("ldret_ready high in reset or bank clear");
    if (s_st_valid) fail("st_valid high in reset or bank clear");
    if (s_sb_valid) fail("sb_release_valid high in reset or bank clear");
    if (s_fault_valid) fail("fault_valid high in reset or bank clear");
  endtask

  // CORE SIDE
  initial begin
    forever begin
      @(negedge clk);
      sample_core();
      @(posedge clk);
      cycle++;
      #(AGENT_SKEW);
      if (rst_pulse_end >= 0 && $realtime >= rst_pulse_end) begin
        core_reset_release();
        rst_pulse_end = -1;
      end
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog, %0d cycles", max_cycles));
        finish_run();
      end
      reset_edge();
      issue_edge();
      load_edge();
      store_edge();
      release_edge();
      load_limits();
      issue_drive();
      load_drive();
      store_drive();
    end
  end

  // AHB MASTER
  typedef enum logic [1:0] {AHB_IDLE, AHB_ADDRESS, AHB_DATA} ahb_state_t;

  ahb_state_t ahb_state = AHB_IDLE;
  bit ahb_request = 1'b0;
  bit ahb_busy = 1'b0;
  bit ahb_address_out = 1'b0;
  bit req_write;
  bit [11:0] req_addr;
  bit [31:0] req_data;
  bit [31:0] req_other;
  bit req_either;
  int req_resp;
  longint ahb_address_cycle;
  realtime ahb_address_time;
  int ahb_max_seen = 0;

  logic s_hreadyout, s_hresp;
  logic [31:0] s_hrdata;
  logic p_hreadyout = 1'b1, p_hresp = 1'b0;

  function automatic bit master_in_reset();
    return !hresetn || (hrst_rise_cycle >= 0 && hcycle < hrst_rise_cycle + MASTER_RELEASE);
  endfunction

  function automatic bit ahb_in_reset_window();
    if (hrst_fall_cycle < 0 || hcycle < hrst_fall_cycle + HRST_EFFECT) return 1'b0;
    return !hresetn || hcycle <= hrst_rise_cycle + HRST_RELEASE;
  endfunction

  task automatic ahb_idle_outputs();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  function automatic string response(bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic ahb_complete(bit error, bit [31:0] rdata);
    string kind;
    int length;
    ahb_count++;
    kind = req_write ? "write" : "read";
    length = int'(hcycle - ahb_address_cycle) + 1;
    if (length > ahb_max_seen) ahb_max_seen = length;
    if (req_resp != 2 && error != req_resp[0])
      fail($sformatf("AHB %s %03h answered %s, expected %s", kind, req_addr, response(error), response(req_resp == 1)));
    if (!req_write && !error && rdata != req_data && !(req_either && rdata == req_other)) begin
      if (req_either)
        fail($sformatf("AHB read %03h gave %08h, expected %08h or %08h", req_addr, rdata, req_data, req_other));
      else
        fail($sformatf("AHB read %03h gave %08h, expected %08h", req_addr, rdata, req_data));
    end
    if (length > AHB_MAX_CYCLES && ahb_address_time > last_reset_change + 100ns)
      fail($sformatf("AHB %s %03h took %0d hclk cycles", kind, req_addr, length));
  endtask

  task automatic ahb_edge();
    if (ahb_in_reset_window() && !(s_hreadyout && !s_hresp))
      fail($sformatf("AHB outputs hreadyout %0d hresp %0d during hresetn", s_hreadyout, s_hresp));
    if (!ahb_in_reset_window() && hresetn) begin
      if (p_hresp && !p_hreadyout && !(s_hresp && s_hreadyout)) fail("ERROR response not completed in its second cycle");
      if (s_hresp && s_hreadyout && !(p_hresp && !p_hreadyout)) fail("ERROR response without its first cycle");
    end
    p_hreadyout = s_hreadyout;
    p_hresp = s_hresp;

    if (master_in_reset()) begin
      ahb_state = AHB_IDLE;
      ahb_idle_outputs();
      if (ahb_busy) $display("note: AHB %s %03h dropped by hresetn", req_write ? "write" : "read", req_addr);
      ahb_busy = 1'b0;
      ahb_request = 1'b0;
      ahb_address_out = 1'b0;
      return;
    end

    case (ahb_state)
      AHB_ADDRESS: begin
        if (s_hreadyout) begin
          ahb_address_cycle = hcycle;
          ahb_address_time = $realtime;
          ahb_idle_outputs();
          ahb_hwdata = req_write ? req_data : 32'h0;
          ahb_state = AHB_DATA;
        end
      end
      AHB_DATA: begin
        if (s_hreadyout) begin
          ahb_complete(s_hresp, s_hrdata);
          ahb_state = AHB_IDLE;
          ahb_busy = 1'b0;
          ahb_address_out = 1'b0;
        end
        else if (hcycle - ahb_address_cycle > AHB_TIMEOUT) begin
          fail($sformatf("AHB %s %03h hangs", req_write ? "write" : "read", req_addr));
          ahb_state = AHB_IDLE;
          ahb_busy = 1'b0;
          ahb_address_out = 1'b0;
        end
      end
      default: ;
    endcase

    if (ahb_state == AHB_IDLE && ahb_request) begin
      ahb_request = 1'b0;
      ahb_hsel = 1'b1;
      ahb_haddr = req_addr;
      ahb_htrans = 2'b10;
      ahb_hwrite = req_write;
      ahb_hsize = 3'd2;
      ahb_state = AHB_ADDRESS;
      ahb_address_out = 1'b1;
    end
  endtask

  initial begin
    forever begin
      @(negedge hclk);
      s_hreadyout = ahb_hreadyout;
      s_hresp = ahb_hresp;
      s_hrdata = ahb_hrdata;
      @(posedge hclk);
      hcycle++;
      #(HCLK_HALF * 0.4);
      if (hrst_pulse_end >= 0 && $realtime >= hrst_pulse_end) begin
        ahb_reset_release();
        hrst_pulse_end = -1;
      end
      ahb_edge();
    end
  end

  // INTERPRETER TIMING
  task automatic clk_step();
    @(posedge clk);
    #(COMMAND_SKEW);
  endtask

  task automatic hclk_step();
    @(posedge hclk);
    #(HCLK_HALF * 0.2);
  endtask

  task automatic ahb_start(bit write, bit [11:0] addr, bit [31:0] data, bit [31:0] other, bit either, int resp);
    while (ahb_busy || master_in_reset()) hclk_step();
    req_write = write;
    req_addr = addr;
    req_data = data;
    req_other = other;
    req_either = either;
    req_resp = resp;
    ahb_busy = 1'b1;
    ahb_request = 1'b1;
    wait (ahb_address_out || !ahb_busy);
  endtask

  task automatic ahb_wait();
    while (ahb_busy) hclk_step();
  endtask

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_idle(string why);
    longint start;
    start = cycle;
    // drop is only meant ahead of a core reset, which ends the dropping
    if (dropping && rst_n) fail({why, ": drop without a core reset after it"});
    last_progress = cycle;
    while (!(expectations_met() && issue_queue.size() == 0 && !offering && !store_open)) begin
      clk_step();
      if (cycle - last_progress > IDLE_TIMEOUT) begin
        fail($sformatf("%s: no progress for %0d cycles (started at cycle %0d), %0d instructions not taken",
                       why, IDLE_TIMEOUT, start, issue_queue.size()));
        report_missing();
        break;
      end
    end
    report_unexpected();
  endtask

  // COMMANDS FOR RESETS
  task automatic core_reset_assert(bit dropped);
    if (!rst_n) return;
    if (!dropped) begin
      report_unexpected();
      report_missing();
    end
    forget_expectations();
    dropping = 1'b1;
    issue_queue.delete();
    offering = 1'b0;
    loads.delete();
    beat_valid = 1'b0;
    rst_n = 1'b0;
    rst_fall_cycle = cycle;
    rst_effect_done = 1'b0;
    clearing = 1'b0;
    last_reset_change = $realtime;
  endtask

  task automatic core_reset_release();
    if (rst_n) return;
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    trace($sformatf("rst_n released after %0d clk cycles", cycle - rst_fall_cycle));
    clearing = 1'b1;
    dropping = 1'b0;
    since_take = 1000000;
    last_reset_change = $realtime;
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (!issue_ready) begin
      clk_step();
      if (cycle - start > CLEAR_MAX + READY_TIMEOUT) begin
        fail("issue_ready did not rise after the core reset");
        break;
      end
    end
  endtask

  task automatic ahb_reset_assert();
    if (!hresetn) return;
    hresetn = 1'b0;
    hrst_fall_cycle = hcycle;
    last_reset_change = $realtime;
  endtask

  task automatic ahb_reset_release();
    if (hresetn) return;
    hresetn = 1'b1;
    hrst_rise_cycle = hcycle;
    trace($sformatf("hresetn released after %0d hclk cycles", hcycle - hrst_fall_cycle));
    last_reset_change = $realtime;
  endtask

  // CASE FILE
  string tokens[$];

  function automatic void split_line(string line);
    int start;
    tokens.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line.getc(i) == " " || line.getc(i) == "\t" || line.getc(i) == "\n" || line.getc(i) == "\r") begin
        if (start >= 0) tokens.push_back(line.substr(start, i - 1));
        start = -1;
      end
      else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  int line_number = 0;
  bit parse_error = 1'b0;
  int next_hold = 0;
  bit next_ordered = 1'b0;
  bit [3:0][1:0] next_order;
  bit [3:0][31:0] next_due;

  function automatic bit [255:0] hex(string text);
    bit [255:0] value;
    byte c;
    value = '0;
    if (text.len() == 0) parse_error = 1'b1;
    for (int i = 0; i < text.len(); i++) begin
      c = text.getc(i);
      value = value << 4;
      if (c >= "0" && c <= "9") value[3:0] = c[3:0];
      else if ((c >= "a" && c <= "f") || (c >= "A" && c <= "F")) value[3:0] = c[3:0] + 4'd9;
      else parse_error = 1'b1;
    end
    return value;
  endfunction

  function automatic int dec(string text);
    if (text.len() == 0) parse_error = 1'b1;
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) < "0" || text.getc(i) > "9") parse_error = 1'b1;
    end
    return text.atoi();
  endfunction

  task automatic need_tokens(int count);
    if (tokens.size() != count) parse_error = 1'b1;
    while (tokens.size() < count) tokens.push_back("");
  endtask

  task automatic run_command(string command, bit dropped);
    issue_t entry;
    release_t r;
    fault_t f;
    bit [255:0] data;
    bit found;
    case (command)
      "issue": begin
        need_tokens(3);
        entry = '0;
        entry.gap = 32'(dec(tokens[1]));
        entry.word = 96'(hex(tokens[2]));
        if (entry.word[5:0] == OP_LD) begin
          entry.hold = 32'(next_hold);
          entry.ordered = next_ordered;
          entry.order = next_order;
          entry.due = next_due;
          next_hold = 0;
          next_ordered = 1'b0;
          found = 1'b0;
          foreach (load_lines[i]) begin
            if (!found && load_lines[i].warp == entry.word[8:6] && load_lines[i].dst == entry.word[13:9]) begin
              entry.has_load = 1'b1;
              entry.load_data = load_lines[i].data;
              load_lines.delete(i);
              found = 1'b1;
            end
          end
          if (!found) fail($sformatf("line %0d: load to warp %0d reg %0d has no load line", line_number, entry.word[8:6], entry.word[13:9]));
        end
        issue_queue.push_back(entry);
      end
      "load": begin
        load_line_t line;
        need_tokens(35);
        line.warp = 3'(hex(tokens[1]));
        line.dst = 5'(hex(tokens[2]));
        for (int t = 0; t < 32; t++) line.data[t] = 32'(hex(tokens[3 + t]));
        load_lines.push_back(line);
      end
      "load_hold": begin
        need_tokens(2);
        next_hold = dec(tokens[1]);
      end
      "load_beats": begin
        bit [3:0] slots;
        need_tokens(9);
        slots = '0;
        for (int position = 0; position < 4; position++) begin
          next_order[position] = 2'(dec(tokens[1 + 2*position]));
          next_due[position] = 32'(dec(tokens[2 + 2*position]));
          slots[next_order[position]] = 1'b1;
          if (next_due[position] == 0) parse_error = 1'b1;
        end
        if (slots != 4'hF) parse_error = 1'b1;
        next_ordered = 1'b1;
      end
      "expect_release": begin
        need_tokens(4);
        r.warp = 3'(hex(tokens[1]));
        r.dst = 5'(hex(tokens[2]));
        r.fault = 1'(hex(tokens[3]));
        add_release_expected(r);
      end
      "expect_fault": begin
        need_tokens(3);
        f.code = 2'(hex(tokens[1]));
        f.warp = 3'(hex(tokens[2]));
        add_fault_expected(f);
      end
      "expect_store": begin
        need_tokens(13);
        for (int lane = 0; lane < 8; lane++) data[32*lane +: 32] = 32'(hex(tokens[5 + lane]));
        add_store_line(8'(hex(tokens[1])), int'(2'(hex(tokens[2]))), 8'(hex(tokens[3])), 1'(hex(tokens[4])), data);
      end
      "ahb_write", "ahb_start_write": begin
        need_tokens(4);
        ahb_start(1'b1, 12'(hex(tokens[1])), 32'(hex(tokens[2])), 32'h0, 1'b0, int'(hex(tokens[3])));
        if (command == "ahb_write") ahb_wait();
      end
      "ahb_read", "ahb_start_read": begin
        need_tokens(4);
        ahb_start(1'b0, 12'(hex(tokens[1])), 32'(hex(tokens[2])), 32'h0, 1'b0, int'(hex(tokens[3])));
        if (command == "ahb_read") ahb_wait();
      end
      "ahb_read_either": begin
        need_tokens(5);
        ahb_start(1'b0, 12'(hex(tokens[1])), 32'(hex(tokens[2])), 32'(hex(tokens[3])), 1'b1, int'(hex(tokens[4])));
        ahb_wait();
      end
      "ahb_wait": begin
        need_tokens(1);
        ahb_wait();
      end
      "wait_idle": begin
        need_tokens(1);
        wait_idle("wait_idle");
      end
      "delay": begin
        need_tokens(2);
        repeat (dec(tokens[1])) clk_step();
      end
      "hdelay": begin
        need_tokens(2);
        repeat (dec(tokens[1])) hclk_step();
      end
      "core_reset": begin
        need_tokens(2);
        core_reset_assert(dropped);
        repeat (dec(tokens[1])) clk_step();
        core_reset_release();
        wait_ready();
      end
      "rst_n": begin
        need_tokens(2);
        if (dec(tokens[1]) == 0) core_reset_assert(dropped);
        else core_reset_release();
      end
      "rst_n_pulse": begin
        need_tokens(2);
        core_reset_assert(dropped);
        rst_pulse_end = $realtime + dec(tokens[1]) * period_ns * 1ns;
      end
      "hresetn_pulse": begin
        need_tokens(2);
        ahb_reset_assert();
        hrst_pulse_end = $realtime + dec(tokens[1]) * 2 * HCLK_HALF;
      end
      "wait_ready": begin
        need_tokens(1);
        wait_ready();
      end
      "ahb_reset": begin
        need_tokens(2);
        ahb_reset_assert();
        repeat (dec(tokens[1])) hclk_step();
        ahb_reset_release();
      end
      "hresetn": begin
        need_tokens(2);
        if (dec(tokens[1]) == 0) ahb_reset_assert();
        else ahb_reset_release();
      end
      "drop": begin
        need_tokens(1);
        forget_expectations();
        dropping = 1'b1;
      end
      "end": begin
        need_tokens(1);
        wait_idle("end");
        ahb_wait();
        repeat (END_QUIET) clk_step();
        report_unexpected();
        foreach (outstanding[w, d]) begin
          if (outstanding[w][d] != 0)
            fail($sformatf("%0d instructions of warp %0d reg %0d never released", outstanding[w][d], w, d));
        end
        if (loads.size() != 0) fail($sformatf("%0d loads still have beats to return", loads.size()));
        if (contains(case_name, "workload")) begin
          if (taken_count < 2) fail("workload took fewer than two instructions");
          else $display("FIGURE cycles_per_instruction %0.2f", real'(last_take - first_take) / real'(taken_count - 1));
        end
        $display("%0d cycles, %0d instructions, %0d releases, %0d load beats, %0d store beats, %0d AHB transfers (longest %0d hclk cycles)",
                 cycle, taken_count, release_count, load_beat_count, store_beat_count, ahb_count, ahb_max_seen);
        finish_run();
      end
      default: parse_error = 1'b1;
    endcase
  endtask

  // CASE INTERPRETER
  initial begin
    int file;
    string line;
    string previous;
    string path;
    wait (options_ready);
    if (period_ns < 1.0) begin
      fail($sformatf("+period_ns=%0.4f is below the 1.0 ns that the drive and sample points need", period_ns));
      finish_run();
    end
    rng_state ^= {32'h5DEE_CE66, seed};
    void'(rnd(1));
    path = {"tests/cases/", case_name, ".txt"};
    file = 0;
    if (case_name.len() > 0) file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open case file '", path, "' (+case=NAME)"});
      finish_run();
    end

    // both resets held from time zero
    fork
      begin
        repeat (first_hrst) hclk_step();
        ahb_reset_release();
      end
      begin
        repeat (first_rst) clk_step();
        core_reset_release();
      end
    join
    wait_ready();

    previous = "";
    while (!finished && $fgets(line, file) != 0) begin
      line_number++;
      split_line(line);
      if (tokens.size() == 0 || tokens[0].getc(0) == "#") continue;
      parse_error = 1'b0;
      run_command(tokens[0], previous == "drop");
      if (parse_error) fail($sformatf("line %0d of %s cannot be read: %s", line_number, path, line));
      previous = tokens[0];
    end
    if (!finished) begin
      fail({"case file ends without 'end': ", path});
      finish_run();
    end
  end

endmodule
