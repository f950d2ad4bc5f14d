Verification
============

The unit is verified against a Python reference model (``model/``), written
from the specification before the RTL. The model computes, in program order,
every release, fault, store beat and register value, with an exact FP32
fused multiply-add. ``model/gen_cases.py`` turns its programs into the test
cases in ``tests/cases/``, and the self-checking top-level testbench
(``tb/exu_tb.sv``) runs them against ``bomarea_exu`` with a model of the
load-store unit and an AHB-Lite master. The partitions are tested where they
stand, by the same bench.

Bench runs
----------

The runs are listed in ``design.json``; each ends with ``BENCH PASS``.

=================================================== ==================================
run                                                 purpose
=================================================== ==================================
``case=directed``                                   every operation class with FP and
                                                    integer edge values, masked loads
                                                    and stores
``case=loads +ld_lat=0``                            zero-latency loads onto sources
                                                    still to be read (DR-04), also from
                                                    the last entries of a nearly full
                                                    load table
``case=loads +ld_lat=20 +ld_mix=1 +ld_gap=30``      interleaved beats with gaps, loads
                                                    in every bank among arithmetic
                                                    (DR-02)
``case=loads +ld_lat=5 +ld_mix=1 +seed=5``          a full load table with interleaved
                                                    beats (R2-4)
``case=errors``                                     injected mismatch, replay, second
                                                    mismatch, parity on a source, a
                                                    store and a load write, illegal
                                                    opcodes, counters (DR-06)
``case=random +st_stall=40 +ld_gap=40``             random streams over eight warps,
                                                    partial masks, never-written
                                                    registers, dependent chains, bank
                                                    conflicts, store back-pressure
                                                    (DR-01, DR-03, DR-07)
``case=csr``                                        register map, ERROR responses,
                                                    rotation writes in flight
``case=reset_core +rst_clk=19``,                    each reset alone in mid-traffic and
``case=reset_ahb +hrst_hclk=4``,                    both together, at their minimum
``case=reset_both +rst_clk=19 +hrst_hclk=4``        lengths from the first reset on, an
                                                    access right after each reset, each
                                                    reset and both together in each
                                                    hclk cycle of a CSR write (DR-08,
                                                    DR-11, R2-5)
``case=workload``                                   256 FFMA back to back; prints
                                                    ``FIGURE cycles_per_instruction``
``case=masks``                                      injected errors and parity faults
                                                    on a thread that is the only active
                                                    or the only inactive one of its
                                                    lane, on every lane and rotation
=================================================== ==================================

The bench holds both resets from time zero, ``rst_n`` for ``+rst_clk`` clk
cycles (38 unless given) and ``hresetn`` for ``+hrst_hclk`` hclk cycles (8).
Its AHB-Lite master shares ``hresetn`` and starts a waiting transfer at the
first ``hclk`` edge that sees the pin high.
The case format is one command a line (``issue``, ``load``, ``load_hold``,
``expect_release``, ``expect_store``, ``expect_fault``, ``ahb_write``,
``ahb_read``, ``wait_idle``, ``delay``, ``core_reset``, ``ahb_reset``,
``drop``, ``end``, and for the reset cases ``rst_n``, ``hresetn``, their
``_pulse`` forms, ``wait_ready``, ``hdelay``, ``ahb_start_write``,
``ahb_start_read``, ``ahb_wait`` and ``ahb_read_either``). ``load_hold N``
makes the beats of the next load return N cycles after it is taken.
``load_beats`` gives four pairs of slot and cycle count for the next load,
whose beats are then offered in that slot order, each taken no earlier than
its count of cycles after the load. Releases and faults are matched in any
order; store beats by tag and slot.

Reset lengths
-------------

The reset cases hold ``rst_n`` for 19 clk cycles, the shortest length that
the interface specification allows at the nominal clocks (section Minimum
reset lengths). We checked its count against the registers in the RTL:

- 1 clk cycle in which the synchronizer in ``exu_reset`` may miss the pin,
- 5 for the longest chain that the reset clears only through its own
  pipeline, the lane's valid line (``valid_delay`` and ``out_valid`` in
  ``exu_lane``), which must be empty before the check partition's
  ``res_valid_q`` leaves its reset,
- 3 cycles of margin.

That makes 9 clk cycles. The synchronizer's two stages, the top's
distribution register ``core_rst_n`` and the check partition's input
register ``reset_q`` delay the fall and the rise of the reset alike, so they
add no length. The ``hclk`` side needs 5 ``hclk`` cycles to see the core
reset, which is 20 ns, so at the nominal clocks ``rst_n`` must stay low for
19 clk cycles (20.3 ns).

Nothing in this count depends on the frame. The frame counter, the set
states, the run and store queues, the head and count of the release queue
and every valid bit of the scheduler, the issue register, the load table and
the store buffer have their own reset, so they are cleared one edge after
``core_rst_n`` falls. The one delay line that grows at ``LANES`` = 1, the lane
pair's four registers of rotated operands, also clears through itself, but
it is shorter than the lane's valid line and only an assertion reads its
valid bit. No register needs two 16-cycle frames, so we see no basis in the
RTL for a 40-cycle minimum. The 16 cycles of the 24-cycle figure at
``LANES`` = 2 are an allowance in the same sense, not a chain.

================================================================ ==========================================
run                                                              result
================================================================ ==========================================
``bash scripts/reset_xcheck.sh --yosys`` (9 clk and 5 hclk       PASS, no control output unknown over 320
cycles, ``rst_n`` released at 20.0 ns after 19 clk edges)        cycles, ``issue_ready`` up in cycle 260
``... --yosys --rst-clk 5 --rst-hclk 0``                         PASS
``... --yosys --rst-clk 4 --rst-hclk 0``                         FAIL: ``sb_release_valid``,
                                                                 ``fault_valid``, ``st_valid`` unknown
``... --yosys --short-reset``                                    FAIL, as it must
sign-off bench, reset cases at 19 clk and 4 hclk cycles          PASS (all three levels, below)
``scripts/run_bench.sh``, the three reset cases with every       PASS
register and memory random at the start (``*_random``)
================================================================ ==========================================

The four-state check alone would allow 5 clk cycles, because it starts with
every register unknown and idle inputs, so no stale valid bit can sit in the
lane's valid line. The count above keeps the line and the margin.

Results of the sign-off command
-------------------------------

At ``LANES`` = 1 we ran the function checks of every level, one level at a
time, with ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants -j 3`` (``LEVEL`` is ``bomarea_exu``,
``exu_lanepair`` and ``exu_check``). All three end in SIGNOFF PARTIAL with
every check that ran passed:

=============== ======= ======== ============ ================ ==================
level           bench   lines    branches     mutants          control mutants
=============== ======= ======== ============ ================ ==================
top             12 runs 100%     99.7%        30 of 30         18 of 20
                                 (353 of 354) (one more proved
                                              equivalent)
lane pair       12 runs 100%     100%         28 of 30         20 of 20
check partition 12 runs 100%     100%         28 of 30         14 of 20
=============== ======= ======== ============ ================ ==================

The workload gives 16.00 cycles per instruction, the locked goal and the
claimed figure. The branch left at the top is a new AHB request decoded while
the previous acknowledge is still high, which the bench's master, with its
idle cycle between transfers, cannot reach. The load table's half-beat choice
(``assign second = half ? half_second``), no longer excluded, is covered in
both arms, since every beat is written in two halves at ``LANES`` = 1, so no
test was added for it.

Two control mutants of the top in the load table (96, the register compare
of entry 0 for the beat behind the head, and 109, the wait bit of entry 6)
survived an earlier run of the same command in this pass. The six loads
ahead of the load behind a reader finished before it was allocated, so it
took entry 0. With their beats held back (``load_hold``) both are caught by
``case=loads +ld_lat=20 +ld_mix=1 +ld_gap=30``, and the wait bit also by the
other two loads runs.

Not run at ``LANES`` = 1: gatesim, which needs the synthesized and final
netlists at ``LANES`` = 1, every layout and timing check, and
``tests/unit/run_stuck.sh``. The four-state reset check ran on the Yosys
elaboration only.

At ``LANES`` = 2 the routed check partition passed every check of the full
``signoff run`` except the mutants (run ``check-route-2``).

The design's bench holds twelve runs, the command's limit, so the top's
configuration lists ``case=load_bound`` and ``case=load_pair`` as an extra
bench of the same testbench, which counts for coverage and mutants. Without
it, the top's mutant draw on ``4029807`` left ``u_load_table.starved``
stuck at 0 a control survivor in both revisions; ``case=load_bound`` fails
on that mutant (a beat not taken within 91 cycles), and the sign-off runs
of both tops with the extra bench caught it.

Survivors
~~~~~~~~~

The mutants that survive the runs above, and how each is answered:

=========================================== ===============================================
survivor                                    reading
=========================================== ===============================================
top 101, check's ``op_valid_q[0]`` held at  ``pending_rotation`` is also loaded in idle
1 outside reset                             slot-0 cycles, but the next slot-0 cycle after
                                            an instruction's own comes after its first-pass
                                            slot 0 has set ``held_rotation``, and the
                                            second pass brings the same set's rotation;
                                            ``rot_valid`` is read only by an assertion
                                            that needs it high (judged equivalent, not
                                            proved)
top 107, release-queue head reset           the queue reads relative to its head (judged
                                            equivalent, not proved)
lane pair 20, set 1's guest mask of thread  the second pass's active bits reach only the
4                                           second-pass poison, which the check masks
                                            with the first pass's active bits, and the
                                            check's held active bits, which the next first
                                            pass shifts out before a compare uses them
lane pair 29, shuffle field bit             the shuffle field is zero in the base
check 13, inactive poison of lane 3         caught by the check partition's unit bench;
                                            the lane pair sends poison only with the
                                            active bit, so the top's bench cannot
check 21, ``reset_q`` held at 1             caught by the unit bench, which holds the
                                            reset while last-slot results arrive; at the
                                            top it takes a reset shorter than about 7 clk
                                            cycles, below the minimum
check 90, 109 (first slot stuck at 1,       caught by the unit bench, which poisons one
inverted), 105 (second-pass poison not      pass only; at the top the second pass carries
collected)                                  the same words and parity as the first, so
                                            every poison is seen in both
check 91, 107 (second-pass condition        only idle result cycles differ, and there are
stuck at 1)                                 none between an instruction's first slot and
                                            its last second-pass slot (judged equivalent,
                                            not proved)
check 101 (rotation loaded on any slot)     every slot of an instruction brings the same
                                            rotation (judged equivalent, not proved)
=========================================== ===============================================

``tests/unit/run_check_survivors.sh`` writes check mutants 13, 21, 90, 105
and 109 into copies of ``exu_check.sv``; the unit bench passes unmutated and
fails on each of the five, at both lane counts. The sign-off figures above do
not count it, because ``signoff/exu_check.toml`` does not list the unit bench
as an extra bench.

Own scripts
-----------

- ``scripts/run_lanes1.sh``: the bench at one lane per partition (DR-09), with
  an injected mismatch and its replay; 16.00 cycles per instruction. At
  ``LANES`` = 1 the sign-off bench covers the same runs.
- ``tests/unit/run_stuck.sh``: stuck bits forced into the lane pair's held
  copies (R2-1). Single bits in the result copy, a held operand or a store
  word are caught at both lane counts; a data bit stuck together with the
  parity bit of its half is not (weakness W-1 in the design review).
- ``scripts/compare_ports.sh``: the ports of every level in the base and the
  shuffle revision.
- ``scripts/check_floorplan.py``: the placed design against the floorplan and
  scan rules; ``tests/test_check_floorplan.py`` shows it failing on a wide
  channel.
- Unit benches of the FMA (200,000 vectors against the model), the check
  partition, the CSR crossing and the lane pair, under ``tests/unit/``.

- ``scripts/scan_shift.py``: traces every chain of a level's final netlist
  from ``scan_out`` back to ``scan_in`` and shifts a random pattern through
  all of them in Icarus. It passes on the check partition (four chains,
  2,129 flops in all). ``--break cut`` and ``--break swap`` make it fail.
- ``scripts/reset_xcheck.sh --yosys``: holds both resets for their minimum
  lengths (``rst_n`` 9 clk and 5 hclk cycles, ``hresetn`` 4 hclk cycles)
  with every register unknown, then watches the control outputs for 320
  cycles; none is unknown at ``LANES`` = 1. ``--rst-clk`` and ``--rst-hclk``
  set other ``rst_n`` lengths. Icarus 13 refuses variable-index part selects
  of packed arrays in the lane pair's RTL, so the bench runs on the design
  as Yosys elaborates it, whose multiplexers carry an unknown select further
  than the RTL does. ``--short-reset`` makes it fail.
- ``scripts/reset_xcheck.sh --netlist``: the same bench on the final
  netlists of the three levels (``build/LEVEL/final.v``) with the kit's cell
  models, whose flops start unknown, and wrappers of the regular-threshold
  models for the other thresholds. On the base revision's final netlists
  (``lp-route-8``, ``check-route-5``, ``top-route-7``) it passes in 47 s (no
  control output unknown over 320 cycles, ``issue_ready`` up in cycle 260),
  and with ``--short-reset`` it fails (``st_valid``, ``sb_release_valid``
  and ``fault_valid`` unknown). In the shuffle revision the elaborated run
  fails where the netlist run passes (``runs/shuffle-layout.rst``).
- ``scripts/run_bench.sh``: the twelve runs of ``design.json``, the three
  reset cases from a random start (``+verilator+rand+reset+2``),
  ``case=load_bound`` and ``case=load_pair``. All 17 pass at ``LANES`` = 1.
- ``case=load_bound``: 200 FFMA into bank 3, one a frame, and after the
  sixteenth a load into bank 3 and one into bank 0, whose eight beats are
  offered back to back once both are taken. ``+ld_wait=N`` fails a beat
  that is not taken within N cycles, and ``+ld_release=N`` a load that is not
  released within N cycles of its last beat. The run takes the limits of the
  interface note (*Bomarea-EXU interface*, Load-return link) at ``LANES`` = 1,
  and ``scripts/run_lanes2.sh`` and ``scripts/run_shuffle.sh`` take those of
  their lane count.
- ``case=load_pair``: six FFMA into banks 1 and 2, one a frame, then two
  loads of w4 r1 and a store of it. The older load's beats return in the
  slot order 2, 3, 1, 0 (``load_beats``), so that its slot-0 beat and the
  younger load's slot-0 beat wait in the buffer together while a release
  writes bank 1. The pair is run once with beat times for each frame length,
  and a random stream of such pairs in warps 4 to 7 among the same FFMA
  traffic follows. The runs take the limits of ``case=load_bound`` and a
  watchdog of 6000 cycles. Before ``4029807`` the unit hung in the pair of
  its lane count, and the run failed with ``load beat warp 4 reg 1 slot 2
  not taken within 91 cycles`` (45 at ``LANES`` = 2). It passes at both lane
  counts and in the shuffle revision.
- ``tests/unit/run_release_write.sh``: wraps the top-level bench and times
  every passed arithmetic release on ``sb_`` to its last slot write, the
  cycle in which the lane pair's ``rw_`` input register holds the word. It
  is 22 clk cycles at ``LANES`` = 1 in every release of the workload,
  directed, random and errors cases (561 releases).
- ``tests/unit/run_check_survivors.sh``: the check partition's mutant
  survivors against its unit bench (see Survivors).
- ``scripts/flat_timing.sh``: every level's final netlist and parasitics in
  one sta session per mode and corner, with the clock arrival of each path
  that crosses a level boundary (DR-14). It fails on a missing SPEF, a cut
  clock and a link error.
- ``scripts/check_layout.py``: SLVT share, starting utilization, channel
  widths and the clock slew limit, which no SDC sets.
