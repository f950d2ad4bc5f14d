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

================================================ =====================================
run                                              purpose
================================================ =====================================
``case=directed``                                every operation class with FP and
                                                 integer edge values, masked loads and
                                                 stores
``case=loads +ld_lat=0``                         zero-latency loads onto sources still
                                                 to be read (DR-04)
``case=loads +ld_lat=20 +ld_mix=1 +ld_gap=30``   interleaved beats with gaps, loads in
                                                 every bank among arithmetic (DR-02)
``case=loads +ld_lat=5 +ld_mix=1 +seed=5``       a full load table with interleaved
                                                 beats (R2-4)
``case=errors``                                  injected mismatch, replay, second
                                                 mismatch, parity on a source, a store
                                                 and a load write, illegal opcodes,
                                                 counters (DR-06)
``case=random +st_stall=40 +ld_gap=40``          random streams over eight warps,
                                                 partial masks, never-written
                                                 registers, dependent chains, bank
                                                 conflicts, store back-pressure (DR-01,
                                                 DR-03, DR-07)
``case=csr``                                     register map, ERROR responses,
                                                 rotation writes in flight
``case=reset_core``, ``reset_ahb``,              each reset alone in mid-traffic and
``reset_both``                                   both together at their minimum
                                                 lengths, an access right after each
                                                 reset, resets in each cycle of a CSR
                                                 transfer (DR-08, DR-11, R2-5)
``case=workload``                                256 FFMA back to back; prints
                                                 ``FIGURE cycles_per_instruction``
``case=masks``                                   injected errors and parity faults on
                                                 threads active in slot 0 only, or in
                                                 slots 1 to 3 only, on every lane and
                                                 rotation
================================================ =====================================

The case format is one command a line (``issue``, ``load``,
``expect_release``, ``expect_store``, ``expect_fault``, ``ahb_write``,
``ahb_read``, ``wait_idle``, ``delay``, ``core_reset``, ``ahb_reset``,
``drop``, ``end``, and for the reset cases ``rst_n``, ``hresetn``, their
``_pulse`` forms, ``wait_ready``, ``hdelay``, ``ahb_start_write``,
``ahb_start_read``, ``ahb_wait`` and ``ahb_read_either``). Releases and faults
are matched in any order; store beats by tag and slot.

Results of the sign-off command
-------------------------------

The routed check partition passes every check of the full ``signoff run``
except the mutants (run ``check-route-2``, before the masks case): setup
+2.4 ps and hold +15.9 ps over both modes and corners, IR drop 0.29%, no DRC
marker beyond the stock ones, LVS, equivalence with the RTL and the
synthesized netlist, the crossings, and the bench on the final netlist
(22 runs). Coverage is 100% of lines and 99.7% of branches at the top; the
branch left is a new AHB request decoded while the previous acknowledge is
still high, which the bench's master, with its idle cycle between transfers,
cannot reach.

With the masks case the mutants caught are 28 of 30 at the top, 29 of 30 in
the lane pair and 28 of 30 in the check partition (``--only mutants`` runs
with a copy of each configuration).

The mutants that survive, and why no test catches them yet:

======================================= =============================================
survivor                                reading
======================================= =============================================
top 1, ``exu_fma_lzc`` node stuck at 1  probably equivalent: the count always stops
                                        at a fixed one below that node (not proved)
top 5, lane pair 101, collector         a capture also loads another slot of the
``cap_slot`` and ``cap_set`` compares   set, which is always captured again before
                                        use
top 16, clock gate test input at 0      shows only with ``scan_en`` high; the bench
                                        holds it low
top 99, check 21, redundant resets      the registers clear through their own
                                        pipeline within the minimum reset length
                                        (judged equivalent at the specified reset
                                        length, not proved)
top 103, scheduler ``READ_END`` enable  at two lanes a set becomes ready to write only
                                        at cycle 0, so the value a cycle earlier is
                                        the same
top 106, release-queue head reset       the queue reads relative to its head
lane pair 23, shuffle field bit         the shuffle field is zero in the base
lane pair 97, bank enable               an extra enable of an idle macro
check 12                                the lane pair sends poison only with the
                                        active bit, so an inactive poison never
                                        arrives (judged equivalent, not proved)
check 90, 105, 109 (first slot, second  the second pass carries the same words and
pass poison of slots 0 to 2)            parity, so every first-pass poison is seen
                                        again (judged equivalent, not proved)
check 91, 107 (second-pass condition    only idle cycles differ, and the next first
stuck at 1)                             slot clears them (judged equivalent, not
                                        proved)
check 101 (rotation loaded on any       slots 1 to 3 bring the same rotation
slot)                                   (judged equivalent, not proved)
======================================= =============================================

Own scripts
-----------

- ``scripts/run_lanes1.sh``: the bench at one lane per partition (DR-09), with
  an injected mismatch and its replay; 16.00 cycles per instruction.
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
  all of them in Icarus. It passes on the check partition (four chains of
  770 flops). ``--break cut`` and ``--break swap`` make it fail.
- ``scripts/reset_xcheck.sh --yosys``: holds both resets for their minimum
  lengths with every register unknown, then watches the control outputs for
  320 cycles; none is unknown. Icarus 13 refuses variable-index part selects
  of packed arrays in the lane pair's RTL, so the bench runs on the design
  as Yosys elaborates it, whose multiplexers carry an unknown select further
  than the RTL does. ``--short-reset`` makes it fail.
- ``scripts/flat_timing.sh``: every level's final netlist and parasitics in
  one sta session per mode and corner, with the clock arrival of each path
  that crosses a level boundary (DR-14). In shift mode it holds the enable at
  the flops' SE pins, since OpenSTA stops the clock gates' clocks when their
  SE pins are held at 1. It fails on a missing SPEF, a cut clock and a link
  error.
- ``scripts/check_layout.py``: SLVT share, starting utilization, channel
  widths and the clock slew limit, which no SDC sets.
