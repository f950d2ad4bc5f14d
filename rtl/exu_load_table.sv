// Load table, load-return buffer and the load beat writes.
module exu_load_table
  import exu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      open,          // bank clear done

  // LOAD-RETURN LINK
  input  logic                      ldret_valid,
  output logic                      ldret_ready,
  input  logic [9:0]                ldret_tag,
  input  logic [255:0]              ldret_data,

  // NEW LOAD
  input  logic                      alloc_valid,
  input  logic [2:0]                alloc_warp,
  input  logic [4:0]                alloc_reg,
  input  logic [31:0]               alloc_mask,
  input  logic                      alloc_wait,    // an older instruction is still reading
  input  logic                      read_done,
  input  logic                      held_load,     // a load waits in the issue register
  input  logic [2:0]                held_warp,
  input  logic [4:0]                held_reg,
  output logic                      full,
  output logic                      filling,       // full after this cycle's allocation
  output logic                      busy,
  output logic                      starved,       // hold every instruction at issue

  // WRITE CYCLES
  input  logic                      write_cycle,
  input  logic                      bank_busy,     // a release write uses bank_busy_bank
  input  logic [1:0]                bank_busy_bank,

  input  logic                      inject_armed,
  input  logic [2:0]                inject_lane,
  output logic                      inject_take,

  // LOAD BEAT WRITES
  output logic                      lw_valid,
  output logic [2:0]                lw_warp,
  output logic [4:0]                lw_reg,
  output logic [SB-1:0]             lw_slot,
  output logic [PAIRS*LANES-1:0]    lw_lane_en,
  output logic [PAIRS*32*LANES-1:0] lw_data,
  output logic [PAIRS-1:0]          lw_inject,
  output logic                      lw_inject_lane,

  // LOAD COMPLETION
  output logic                      done_valid,
  output logic [2:0]                done_warp,
  output logic [4:0]                done_reg
);

  localparam int ENTRIES = 8;
  localparam int HALVES = 8 / ALL_LANES;   // lane slots per beat
  localparam int LW = $clog2(ALL_LANES);

  // BEAT BUFFER
  logic [9:0]   beat_tag [2];
  logic [255:0] beat_data [2];
  logic         beat_head;
  logic [1:0]   beat_count;
  logic         take;
  logic         pop;
  logic         second;        // the beat behind the head is written or dropped
  logic [1:0]   beat_count_next;

  assign take = ldret_valid && ldret_ready;
  assign beat_count_next = beat_count + 2'(take) - 2'(pop);

  always_ff @(posedge clk) begin
    if (take) begin
      beat_tag[beat_head ^ beat_count[0]] <= ldret_tag;
      beat_data[beat_head ^ beat_count[0]] <= ldret_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_head <= 1'b0;
      beat_count <= '0;
      ldret_ready <= 1'b0;
    end else begin
      beat_head <= beat_head ^ (pop && !second);
      beat_count <= beat_count_next;
      ldret_ready <= open && beat_count_next != 2'd2;
    end
  end

  // LOAD TABLE
  logic [ENTRIES-1:0] entry_valid;
  logic [2:0]         entry_warp [ENTRIES];
  logic [4:0]         entry_reg [ENTRIES];
  logic [31:0]        entry_mask [ENTRIES];
  logic [3:0]         entry_written [ENTRIES];
  logic [ENTRIES-1:0] entry_wait;

  // BEAT LOOKUP
  // Both buffered beats are looked up, so that a beat of the load held at
  // issue does not hold back an older load's beat behind it.
  logic [1:0]         cand_slot [2];
  logic [2:0]         cand_warp [2];
  logic [4:0]         cand_reg [2];
  logic [ENTRIES-1:0] cand_match [2];
  logic [31:0]        cand_mask [2];
  logic [3:0]         cand_written [2];
  logic [1:0]         cand_drop;
  logic [1:0]         cand_write;
  logic [1:0]         cand_refused;    // a release write has its bank
  logic [1:0]         cand_usable;     // matches a table entry with its slot unwritten

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic wait_now;
      logic usable;
      logic held_match;
      logic writable;
      logic bank_taken;

      {cand_slot[q], cand_warp[q], cand_reg[q]} = beat_tag[beat_head ^ q[0]];
      cand_mask[q] = '0;
      cand_written[q] = '0;
      wait_now = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        cand_match[q][e] = entry_valid[e] && entry_warp[e] == cand_warp[q] && entry_reg[e] == cand_reg[q];
        cand_mask[q] |= entry_mask[e] & {32{cand_match[q][e]}};
        cand_written[q] |= entry_written[e] & {4{cand_match[q][e]}};
        wait_now |= entry_wait[e] && cand_match[q][e];
      end
      usable = |cand_match[q] && !cand_written[q][cand_slot[q]];
      cand_usable[q] = beat_count > 2'(q) && usable;
      held_match = held_load && held_warp == cand_warp[q] && held_reg == cand_reg[q];
      // A beat without an entry, or for a slot already written, is taken and dropped.
      cand_drop[q] = beat_count > 2'(q) && !usable && !held_match;
      writable = beat_count > 2'(q) && usable && !wait_now && write_cycle;
      bank_taken = bank_busy && bank_busy_bank == cand_reg[q][1:0];
      cand_write[q] = writable && !bank_taken;
      cand_refused[q] = writable && bank_taken;
    end
  end

  // STARVED BEATS
  // A beat that release writes have kept from its bank for as many write
  // cycles as a frame has holds every instruction at issue until it is
  // written. The releases already started then run out and leave its bank a
  // free frame.
  logic [SB-1:0] refused [2];     // by buffer entry, not by age
  logic [1:0]    starved_entry;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!rst_n) begin
        refused[e] <= '0;
        starved_entry[e] <= 1'b0;
      end else if (pop && (beat_head ^ second) == e[0]) begin
        refused[e] <= '0;
        starved_entry[e] <= 1'b0;
      end else if (cand_refused[e[0] ^ beat_head]) begin
        refused[e] <= refused[e] + 1'b1;
        if (refused[e] == SB'(SLOTS - 1)) begin
          starved_entry[e] <= 1'b1;
        end
      end
    end
  end

  // A mark holds issue only while its beat matches a table entry. A beat of
  // a second load of one register can be counted against the first load's
  // entry, and once that entry is freed it waits for its own load, which
  // the hold would keep in the issue register for ever.
  logic [1:0] starved_usable;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      starved_usable[e] = starved_entry[e] && cand_usable[e[0] ^ beat_head];
    end
  end

  assign starved = |starved_usable;

  // WRITE OR DROP
  logic               half;
  logic               half_second;     // the beat written half-way is the second one
  logic               last_half;
  logic               drop;
  logic               write;
  logic               finish;
  logic [1:0]         head_slot;
  logic [2:0]         head_warp;
  logic [4:0]         head_reg;
  logic [ENTRIES-1:0] match;
  logic [31:0]        head_mask;
  logic [3:0]         head_written;

  assign second = half ? half_second : !cand_drop[0] && !cand_write[0];
  assign head_slot = cand_slot[second];
  assign head_warp = cand_warp[second];
  assign head_reg = cand_reg[second];
  assign match = cand_match[second];
  assign head_mask = cand_mask[second];
  assign head_written = cand_written[second];
  assign last_half = HALVES == 1 || half;
  assign drop = cand_drop[second];
  assign write = cand_write[second];
  assign pop = drop || (write && last_half);
  assign finish = write && last_half && &(head_written | (4'b1 << head_slot));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else if (write) begin
      half <= !last_half;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      half_second <= second;
    end
  end

  // ENTRY ALLOCATION
  logic [ENTRIES-1:0] free_pick;

  always_comb begin
    free_pick = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_pick = ENTRIES'(1) << e;
      end
    end
  end

  assign full = &entry_valid;
  assign filling = &(entry_valid | (free_pick & {ENTRIES{alloc_valid}}));

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_valid && free_pick[e]) begin
        entry_warp[e] <= alloc_warp;
        entry_reg[e] <= alloc_reg;
        entry_mask[e] <= alloc_mask;
        entry_written[e] <= '0;
      end else if (write && last_half && match[e]) begin
        entry_written[e][head_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_wait <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_valid && free_pick[e]) begin
          entry_valid[e] <= 1'b1;
          entry_wait[e] <= alloc_wait;
        end else begin
          if (finish && match[e]) begin
            entry_valid[e] <= 1'b0;
          end
          if (read_done) begin
            entry_wait[e] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && alloc_valid) begin
      assert (!full);
    end
  end

  // INJECTION TARGET
  logic [LW-1:0] inject_home;

  assign inject_home = inject_lane[LW-1:0];
  assign inject_take = inject_armed && write && (HALVES == 1 || half == inject_lane[2]);

  // COMMAND REGISTERS
  logic [SB-1:0] slot_now;

  assign slot_now = (HALVES == 1) ? SB'(head_slot) : SB'({head_slot, half});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lw_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      lw_valid <= write;
      done_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    lw_warp <= head_warp;
    lw_reg <= head_reg;
    lw_slot <= slot_now;
    for (int p = 0; p < PAIRS; p++) begin
      for (int j = 0; j < LANES; j++) begin
        lw_lane_en[p*LANES + j] <= head_mask[8*head_slot + 32'(half && HALVES == 2)*ALL_LANES + p*LANES + j];
        lw_data[(p*LANES + j)*32 +: 32] <= beat_data[beat_head ^ second][32*(32'(half && HALVES == 2)*ALL_LANES + p*LANES + j) +: 32];
      end
      lw_inject[p] <= inject_take && inject_home / LW'(LANES) == LW'(p);
    end
    lw_inject_lane <= inject_home[0];
    done_warp <= head_warp;
    done_reg <= head_reg;
  end

  assign busy = entry_valid != '0 || beat_count != '0;

endmodule
