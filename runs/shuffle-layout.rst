Shuffle revision on the base's floorplan
========================================

The shuffle revision is laid out on the base's final floorplan. Die, core,
rows, tracks, SRAM placements, partition placements and every signal pin of
a level are read from the base's final layout of the same level, and only
the cells inside the outline are placed and routed again. We built both
partitions to GDS and their views and ran their sign-off: the check
partition passes, and the lane pair fails on its clock-pin slew and is
open on slack.

Setup
-----

- Copy: ``scripts/make_revision.sh shuffle`` on ``1e0139b``, with the new
  patches of the revision (``flow.patch`` and ``signoff.patch``, and after
  the first sign-off a fix of the ECO and ``synth.patch``) and
  ``flow/lib/frozen.tcl`` copied in, since they are not committed. The copy
  has a plain build folder of its own.
- ``FROZEN_BUILD`` points at copies of the base's final databases of both
  partitions, taken before the base's lane pair ECO rewrote its build.
- Check partition: ``make LEVEL=exu_check THREADS=4 ROUTE_THREADS=4 final gds
  abstract``. Lane pair: ``make LEVEL=exu_lanepair THREADS=4 ROUTE_THREADS=6
  groute``, and after a look at the global route the same with ``final gds
  abstract``.
- The machine was shared with the base's own runs (the lane pair's ECO on 8
  threads and the top's detailed route on 6), so the load stood at 18 to 24
  on 15 cores for most of the time and the run times are long.

Taking the floorplan
--------------------

``flow/lib/frozen.tcl`` replaces the outline and the level's plan in the
floorplan step when ``FROZEN_BUILD`` is set. It reads ``LEVEL/final.odb`` of
that folder into a second database (or ``final.def`` with the design's own
LEFs), makes the floorplan with the base's die and core, and checks that
every row of the base lies on the sites of a row here and that every track
grid is the same. It then places each SRAM or partition with the base's
location, orientation and status, and copies every signal pin shape by
shape with its layer and status. The supply pins still come from the grid
stage. It stops when a port or macro is in one design only, when a port of
the base has no pin, or when any copied figure reads back different.

.. list-table::
   :header-rows: 1

   * - level
     - base
     - taken
     - start util.
   * - ``exu_check``
     - final database
     - outline, rows, tracks, 1,080 pins
     - 61.9%
   * - ``exu_check``
     - final DEF only
     - the same
     - 61.9%
   * - ``exu_lanepair``
     - final database
     - outline, rows, tracks, 8 SRAMs, 500 pins
     - 54.4%
   * - ``bomarea_exu``
     - the base's top, as built
     - outline, rows, tracks, 5 partitions, 798 pins
     - 21.8%

The top was only taken to its floorplan, with the revision's synthesis and
the base's partition views. After the tap step the rows and track grids of
each ``2_floorplan.odb`` equal those of the base's final database (581, 924
and 1,846 rows, 10 grids); a lane pair's floorplan held against the check
partition's base gives a difference, as it must.

The step was seen to stop on three bad bases, each made from the check
partition's or the lane pair's DEF:

- ``rst_n`` left out of the pins::

     Error: floorplan.tcl, 23 1 ports have no pin in the base, such as rst_n

- ``rst_n`` renamed ``rst_x``::

     frozen: port rst_n is missing from the base
     frozen: port rst_x of the base is missing from the design
     Error: floorplan.tcl, 23 2 differences from the base in port

- the SRAM of bank 3, macro 1 renamed macro 2::

     frozen: macro u_banks.g_bank\[3\].g_macro\[1\].u_ram.u_ram is missing from the base
     frozen: macro u_banks.g_bank\[3\].g_macro\[2\].u_ram.u_ram of the base is missing from the design
     Error: floorplan.tcl, 23 2 differences from the base in macro

The first version compared each row's extent from its first site to its
last, which held for the partitions and failed at the top, where the base's
rows stop at the east lane pairs. It now checks that each row of the base
lies on the sites of a new row. ``check-shuffle-1`` and the lane pair were
taken with the first version, ``check-shuffle-2`` with the second.

Comparison with the base
------------------------

``scripts/compare_revisions.py`` reads all three levels in both folders, and
it cannot be limited to one. The base's folder held the two partitions and
the copy only the check partition, so we made two folders of links. Both
take the base's lane pair and the base's top, as built; the first
takes the base's check partition and the second the revision's. The top's
outlines are taken from each folder's own partitions, so the check
partition's outline at the top is compared as well::

   exu_lanepair  die 172.584 x 74.520 um, 8 SRAMs, 502 pins: same
   exu_check     die 20.520 x 159.030 um, 1082 pins: same
   bomarea_exu   die 397.818 x 185.220 um, 5 partitions, 800 pins: same
   LAYOUTS SAME

Both check-partition runs gave this. The top line says nothing about the
revision, since both folders hold the same file there, and neither did the
lane pair line until the revision's lane pair was done (see below).
Sign-off's ``frozen`` check (pins, pin order and outline against the base's
``final.odb``) passed in every sign-off run of both partitions with 0
changes.

Check partition
---------------

The revision starts at 61.9% in the base's outline, against the specified
52% (the floorplan document derives why). With the arrays mapped before
synthesis (see below) it is 62.9%.

.. list-table::
   :header-rows: 1

   * - stage
     - base (``check-route-4``)
     - ``check-shuffle-1``
     - ``check-shuffle-2``
   * - synthesis
     - 8,280 cells, 1,160.8
     - 11,727 cells, 1,563.7
     - 12,174 cells, 1,590.0
   * - floorplan utilization
     - 46.9%
     - 61.9%
     - 62.9%
   * - placement
     - 9,390 cells, 51.4%
     - 12,463 cells, 66.0%
     - 12,872 cells, 66.6%
   * - tree, slow WNS
     - not recorded
     - -5.8 ps
     - -2.7 ps
   * - global route, before repair
     - -52.5 ps
     - -79.8 ps
     - -93.9 ps
   * - global route, after repair
     - -0.7 ps, 58.6%
     - 0.0 ps, 73.6%
     - 0.0 ps, 75.0%
   * - overflow (M3, M5, all layers used)
     - 0 (66.0, 48.3, 39.0%)
     - 0 (72.1, 60.6, 46.0%)
     - 0 (76.6, 59.5, 48.2%)
   * - detailed route
     - 0 after 14 min on 6 threads
     - 0 after 22.6 min on 4 threads
     - 0 after 24.0 min on 4 threads
   * - extracted, before the ECO
     - -31.8 ps
     - -24.9 ps
     - -26.9 ps
   * - ECO route
     - 0
     - 0
     - 0 after 12.5 min
   * - sign-off setup / hold
     - +3.8 / +14.8 ps
     - +6.9 / +15.8 ps
     - +6.2 / +14.3 ps
   * - sign-off verdict
     - PASS
     - FAIL
     - PASS

Areas are in um\ :sup:`2`, utilization is the flow's figure and slack is
at the slow corner unless marked. The sign-off hold figure is its worst
over the corners (FF).

First sign-off: an ECO that cut logic
-------------------------------------

``signoff run signoff/exu_check.toml -j 4 -D
frozen_build=BASE --record`` on ``check-shuffle-1`` ended in SIGNOFF FAIL::

   FAIL  structure    fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": _10917_.A, _19861_.B
   FAIL  equiv        fail outputs: 1 of 449 outputs differ from the synthesised netlist: rot_data[99]
                      fail registers: 2 of 2558 registers' next states differ from the synthesised netlist: rot_data[237]_reg, rot_data[33]_reg
   FAIL  constrained  fail endpoints/func: 1 endpoints are unconstrained: rot_data[99]
   FAIL  gatesim      15 of 24 items passed (the final netlist hangs in nine runs: no progress for 4000 cycles)
   ERROR power, ir    the workload case=workload fails on the final netlist

The ECO's chain-end step takes out the buffers that carried a chain's old
last flop to ``scan_out``. On the route the resizer had hung logic on one of
them: ``rebuffer4548`` drove both the ``scan_out[0]`` path and ``_10917_/A``
(``rot_data[99]``), and ``rebuffer4549`` both the ``scan_out[1]`` path and
``_19861_/B``. The ECO destroyed both and left their other loads undriven.
The base's flow has the same step, so any ECO run since ``4246f5d`` can do
this where a buffer on the old path has another load.

For the second run the copy's ECO took out a buffer of the old path only
once nothing was left on its output. On ``check-shuffle-1``'s route it
printed::

   ECO: scan_out[0] ends at held_data\[1\]\[188\]_reg now, 10.3 um from its pin (was rot_data\[99\]_reg), 1 buffers taken out, 1 kept for other loads
   ECO: scan_out[1] ends at held_data\[2\]\[190\]_reg now, 6.1 um from its pin (was candidate\[271\]_reg), 1 buffers taken out, 1 kept for other loads

That ECO was stopped after this for the second fix, so its result was not
signed off. In ``check-shuffle-2`` no buffer of an old path had another
load (0 kept on all four chains). Since then the base's ECO leaves a chain
end where it is when a buffer that would go drives other logic too
(``4cb89e8``), so the revision carries no fix of its own for it.

First sign-off: registers named by the wide word
------------------------------------------------

``rtl`` failed as well, on names rather than on logic::

   FAIL  rtl          fail registers: 554 of 2558 registers' next states differ from the RTL: held_active[1][0], ...
                      note: 276 registers of the final netlist have no partner: held_active[0][4]_reg, ..., held_data[0][136]_reg and 271 more

Yosys had packed the held first passes (``held_data`` and ``held_active``,
eight slots) into wide words: the netlist held ``held_data[0]`` to
``held_data[3]`` of 272 bits and ``held_active[0]`` and ``held_active[1]``
of 16 bits, so half of its registers carried another slot's index. The top
met the same fault with its load table, and synthesis maps its arrays to
flops before the memory passes. The revision now does so for the check
partition too (``eco/shuffle/synth.patch``), which gives ``held_data[0]`` to
``held_data[7]`` of 136 bits and costs 447 cells and 26.3 um\ :sup:`2`.

Second sign-off
---------------

``check-shuffle-2`` is the whole flow again from synthesis with both fixes.
Its first sign-off run failed only in ``structure``::

   FAIL  structure    fail listed: 3 [[allow]] names that match no finding: unread_input op_net[2], unread_input op_net[3], unread_input op_net[4]

The revision reads the shuffle bits of ``op_net`` (``op_shuffle_q <=
op_net[4:2]``), so the revision's configuration no longer lists them as
unread. The same command on the same layout then passed::

   PASS  frozen       3 of 3 items passed, 46 s
   PASS  equiv        5 of 5 items passed
   PASS  rtl          5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS exu_check-shuffle: 26 passed; not applicable: lock, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base (``check-route-4``)
     - revision (``check-shuffle-2``)
   * - setup slack, SS
     - +3.8 ps (``rot_data[99]_reg`` to ``scan_out[1]``)
     - +6.2 ps (``held_rotation[0]_reg`` to ``rel_outcome[2]``)
   * - hold slack, FF
     - +14.8 ps
     - +14.3 ps
   * - placed cells, utilization
     - 11,826, 58.6%
     - 15,663, 74.9%
   * - cell area
     - 1,653.8 um\ :sup:`2`
     - 2,124.4 um\ :sup:`2`
   * - wire length
     - 92,724 um
     - 115,427 um
   * - power
     - 5.34 mW
     - 6.69 mW
   * - IR drop, VDD and VSS
     - 0.30% and 0.33%
     - 0.33% and 0.44%
   * - mutants caught, all and control
     - 28 of 30, 14 of 20
     - 28 of 30, 16 of 20

The run with ``--record`` wrote 13 figures under the name
``exu_check-shuffle`` to the copy's ``runs/signoff.csv``. They are not in
this checkout's file. Lock is not applicable in the copy, which has no lock
folder beside it.

Lane pair
---------

The lane pair ran from 06:40 to 09:58 UTC with the flow of ``1e0139b`` and the
copy's fix of the chain-end step, which kept no buffer here (0 kept on all
four chains). Placement took 7 min, the tree 4 min, the global route 7 min,
the detailed route 95 min and the ECO 69 min.

.. list-table::
   :header-rows: 1

   * - stage
     - base (``lp-route-7``)
     - revision (``lp-shuffle-1``)
   * - synthesis
     - 31,329 cells, 7,048.2
     - 30,635 cells, 7,012.9
   * - floorplan utilization
     - 54.8%
     - 54.4%
   * - placement
     - 30,811 cells, 55.5%, 0.0 ps
     - 30,182 cells, 55.2%, 0.0 ps
   * - tree, slow WNS
     - -8.2 ps
     - -3.7 ps
   * - global route, before repair
     - -201.6 ps
     - -229.5 ps (-262.9 ps after the leaf balance)
   * - global route, after repair
     - -63.5 ps, 36,406 cells, 62.9%
     - -12.7 ps, 37,021 cells, 63.8%
   * - overflow (M2, M3, all layers used)
     - 0 (50.0, 48.8, 33.6%)
     - 0 (49.9, 46.7, 34.1%)
   * - detailed route
     - 12,607 after the first pass, 0 after 75 min on 8 threads
     - 12,908 after the first pass, 0 after 91.2 min on 6 threads
   * - extracted, before the ECO
     - -40.9 ps
     - -6.0 ps
   * - ECO route
     - 0
     - 0 after 63.9 min on 6 threads
   * - final, slow WNS
     - not recorded
     - -25.5 ps (``rd_slot_q[0]_reg`` to ``scan_out[1]``)

We looked at the global route before the detailed route. It had no
overflow, and its worst path was ``rot_data[86]`` into
``rot_word_q[86]_reg`` at -12.7 ps, an input path of 800 ps external delay
that runs through four hold buffers and its input buffer::

   slow corner: WNS -12.7 ps, TNS -30.0 ps
   Total          1319222        449473           34.07%             0 /  0 /  0

The ECO resized 17 cells for setup, added 30 hold buffers (73 endpoints,
worst +5.0 ps after repair) and moved the chain ends of all four chains.
The new end of ``scan_out[1]`` is ``rd_slot_q[0]_reg``, 44.1 um from its
pin, whose output also drives four loads of its own (24.8 fF, 167.6 ps of
slew). That path misses by 25.5 ps at the slow corner in the final report,
much as ``scan_out[2]`` did in the base (-34.5 ps at sign-off).

``scripts/compare_revisions.py`` with the revision's lane pair in the second
folder also gives ``LAYOUTS SAME``, so both partitions keep the base's die,
SRAM placements and all 502 and 1,082 pins.

``signoff run signoff/exu_lanepair.toml -j 4 -D frozen_build=BASE
--record`` in the copy took 14 min and ended in SIGNOFF FAIL::

   FAIL  electrical   fail pending/*: nothing fails under the pending row exu_lanepair:electrical: remove the row
   OPEN  slack        fail output_setup/func/SS: -0.02933 ns (at least 0), rd_slot_q[0]_reg/QN to scan_out[1]
                      fail setup/func/SS: -0.000648 ns (at least 0), rot_data[93] to rot_word_q[93]_reg/D; 3 of 13024 endpoints miss
                      fail hold/func/FF: -0.010428 ns (at least 0), u_hold.g_set[3].g_slot[1].word[16]_reg/QN to u_hold.g_set[3].g_slot[6].word[11]_reg/SI; 9 of 13024 endpoints miss
   OPEN  clocks       fail slew/func/TT: 82.803 ps (at most 60), u_hold.g_set[3].g_slot[4].word[11]_reg/CLK; 40 of 6271 pins over
   SIGNOFF FAIL exu_lanepair-shuffle (not signed off): 24 passed; failed: electrical; open: slack, clocks

Every check of function and logic passed (equiv, rtl, gatesim, mutants at
29 of 30 and 19 of 20), and so did frozen, routing, DRC, LVS and IR drop
(0.49%). The pending rows of the base are keyed ``exu_lanepair:``, which
covers every variant, so they also cover the revision's slack and clocks.
Its electrical check passes, so the row for it has nothing to cover in the
revision and fails the run. The base's list has since lost its lane-pair
rows for clocks and electrical. Run again on the same layout with that
list, sign-off gives::

   FAIL  clocks       fail slew/func/TT: 82.803 ps (at most 60), u_hold.g_set[3].g_slot[4].word[11]_reg/CLK; 40 of 6271 pins over
   SIGNOFF FAIL exu_lanepair-shuffle (not signed off): 26 passed; failed: clocks; open: slack

.. list-table::
   :header-rows: 1

   * - item
     - base (``lp-route-7``, first ECO)
     - revision (``lp-shuffle-1``)
   * - setup, SS
     - -34.5 ps on ``scan_out[2]``, every other path met
     - -29.3 ps on ``scan_out[1]``; -0.6 ps on 3 input paths (``rot_data[93]`` to ``rot_word_q[93]_reg``)
   * - hold
     - +2.9 ps
     - -10.4 ps at FF on 9 scan-input paths in ``u_hold``
   * - clock-pin slew, TT (limit 60 ps)
     - 248.6 ps on 36 pins
     - 82.8 ps on 40 pins (``u_hold`` registers)
   * - slew, FF
     - 325 ps on 19 scan-enable pins
     - met
   * - verdict
     - OPEN
     - FAIL (``electrical`` with the list of ``1e0139b``, ``clocks`` with the current list)

Second ECO round
----------------

Both partitions of the revision then went through the base's second ECO
round (``runs/eco-rounds.rst``) in a copy made from ``56a6b0f`` with the
ECO script of ``8a72bd5``, on their first rounds' routes, and sign-off ran
in the copy with ``-D frozen_build=/var/cache/exp/base_snapshot`` and
``--record``:

==================== ======================== ========================
sign-off figure      ``exu_check-shuffle``    ``exu_lanepair-shuffle``
==================== ======================== ========================
second round         3 threshold swaps, 2     36 threshold swaps, 90
                     cells sized, route on 3  hold buffers, one scan
                     threads                  enable net split, route
                                              of 50 min on 8 threads
setup, SS            +7.0 ps                  +3.3 ps
hold, FF             +11.6 ps                 +2.6 ps
frozen floorplan     pass                     pass
verdict              SIGNOFF PASS             SIGNOFF PASS
==================== ======================== ========================

The lane pair's first run of this sign-off failed only on the copy's
pending row for the base lane pair's slack, which its slack no longer
needed; with the row gone, as in the base, it passed. The copy's
``runs/signoff.csv`` holds these figures under the names
``exu_check-shuffle`` and ``exu_lanepair-shuffle``, and its rows are
copied into ``runs/signoff.csv`` under the same names. The check partition's utilization at the
floorplan stays 62.9%, against the specified 52% (a listed miss).

Rebuild on the new base
-----------------------

After the machine was replaced (runs/rebuild), the revision was built again
in a new copy made at ``b5853f9``, with ``make shuffle`` on the rebuilt base
(``check-route-5``, ``lp-route-8``, ``top-route-7``), and signed off in the
copy with ``--record``; the copy's figures replace the lost ones in
``runs/signoff.csv``.

- ``check-shuffle-3``: SIGNOFF PASS, setup +7.0 ps, hold +9.4 ps (31 min to
  the views).
- ``lp-shuffle-2``: 2 h 46 min to the views (both ECO routes clean). Sign-off
  ends in SIGNOFF FAIL on slack alone: hold -8.8 ps at FF on 12 input paths
  in both modes (``rot_data[87]`` to ``rot_word_q[87]_reg``, 55.7 ps in all),
  setup +1.5 ps. The lost second-round run of the same revision had passed
  with +2.6 ps of hold; this run's ECO was the current script's two rounds
  from its own route. Not repaired in this session.
- The top (``make shuffle LEVEL=bomarea_exu``, with the copy's
  ``signoff/pending`` brought up to the base's): the tree met timing (0.0 ps
  at both corners, the partitions balanced to the top's 652.1 ps), the
  global route read -525.3 ps before repair and -173.7 ps with 17 slew
  misses after the first repair pass. The second pass stopped the stage:
  the detailed placer could not legalize one repair buffer (``wire8400``,
  DPL-0036), so no global-route database was written. Its worst paths
  were not read. Not taken further in this session.

Closing the revision
--------------------

This pass started from ``5a43bc0`` and worked in the same copy
(``build/rev/shuffle``, made at ``b5853f9``), into which the changed flow
files of each commit below were copied; the files that a revision patch
touches were taken from a fresh ``scripts/make_revision.sh`` output.

Lane pair hold (``lp-shuffle-3``, ``lp-shuffle-4``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lp-shuffle-2`` missed hold on input paths such as ``rot_data[87]`` into
``rot_word_q[87]_reg``: -8.8 ps at FF in sign-off with +34.7 ps of setup at
SS. Read on its final database with the ECO's own timing, the path was at
-4.4 ps of hold and +43.2 ps of setup, and ``repair_timing -hold
-hold_margin 10 -setup_margin 10`` inserted nothing on it: a BUFx2 of the
regular threshold costs about 30 ps of setup at SS for 12 ps of hold at
FF, which the setup margin did not allow. The port register is clocked
47 ps after the reference register at FF (``clkbuf_leaf_15_clk_regs`` sits
38 um from its parent, 148 ps of slew at its input), which makes hold the
tight side; the setup-plus-hold window of such a path is fixed by its input
budget, so the repair has to fit a delay into about 26 ps of sign-off
window.

Probes on that database (``repair_timing`` only, nothing saved):

====================================== ============ ============== ==============
repair                                 worst hold   ``[87]`` setup ``[87]`` hold
====================================== ============ ============== ==============
as built                               -4.4 ps      +43.2 ps       -4.4 ps
margin 10 / setup 10, regular buffer   -4.4 ps      +43.2 ps       -4.4 ps
margin 10 / setup 0, regular buffer    +5.3 ps      +12.7 ps       +7.9 ps
then ``rot_word_q[93]``                             +6.2 ps        +15.3 ps
margin 10 / setup 5, BUFx2 SL only     +4.5 ps      +25.2 ps       +4.5 ps
the same, then threshold swaps         +7.6 ps      +12.1 ps       +8.0 ps
====================================== ============ ============== ==============

Setup margin 0 left ``rot_word_q[93]`` at +6.2 ps of setup, about -2 ps in
sign-off, which reads these paths about 8 ps worse in setup and 4.4 ps worse
in hold (the reference register at each corner is the one nearest that
corner's mean, where the ECO, with both corners loaded, takes the one
nearest both). The ECO (``68cfc55``) therefore repairs once more, only while
hold still misses, with the fastest buffer (BUFx2 SL, about 10 ps of hold
for 21 ps of setup) and a setup margin of 5 ps, and then swaps the hold
buffer before each end still under 8 ps of hold to a slower threshold as
long as the end keeps 9 ps of setup. No base level ends its repair with a
hold miss (the lane pair's second round ends at +3.8 ps, the others at
+10 ps or more), so the base's results stand.

- ``lp-shuffle-3``: both ECO rounds again from ``lp-shuffle-2``'s detailed
  route (``make`` with the older stages held). The first round took the
  step (-4.3 ps, then 28 SL buffers and 7 swaps, +7.9 ps); the second
  ended its repair at +2.5 ps and did not. Sign-off: SIGNOFF FAIL on slack
  alone, hold -0.22 ps at FF on ``rot_data[87]`` (2 endpoints, both
  modes), setup +0.3 ps (``rw_slot_q[0]_reg`` to an SRAM's ``wd_in``).
- The revision's ECO now runs the step below 5 ps of hold
  (``eco/shuffle/flow.patch``, ``efa9e9f``); the base's stays at 0.
  ``lp-shuffle-4`` is the second round again on ``lp-shuffle-3``'s first:
  4 SL buffers and 11 swaps, +2.5 ps in the flow (``rot_word_q[81]``,
  which neither fitted). Sign-off: SIGNOFF FAIL on slack alone, hold
  -1.04 ps on ``rot_data[81]`` and -0.74 ps on ``rot_data[82]`` at FF, and
  setup -0.55 ps at SS into the write data of bank 0, macro 0
  (``rw_slot_q[0]_reg`` to ``wd_in[13]``).
- The last misses are repaired by threshold swaps, which keep every cell's
  footprint and place, so no net is routed again: the final stage applies
  a level's list in ``flow/LEVEL/swaps.tcl``, which only a revision's patch
  adds (``eco/shuffle/swaps.patch``), and stops on a name that is missing or
  a cell that is not another flavour of the same one. ``lp-shuffle-5``
  took 12 swaps on ``lp-shuffle-4``'s second round: the first hold buffer
  of ``rot_data[81]``, ``[82]``, ``[87]`` and ``[92]`` from SL to R, the last
  one of ``[81]`` and ``[82]`` from L to R, and six last gates of the SRAM
  write data from L to SL. Sign-off: hold +2.1 ps and the write data met,
  but ``rot_data[82]`` missed setup by 2.77 ps (2 endpoints): an L-to-R
  swap costs about 9.5 ps of setup at SS, not the 4 ps estimated.
- ``lp-shuffle-6`` keeps the last two hold buffers at L (10 swaps).
  Sign-off (``signoff run signoff/exu_lanepair.toml -j 8 --record`` in the
  copy, 13 min): SIGNOFF PASS, 27 passed, setup +3.1 ps at SS, hold +2.1 ps
  at FF. Its figures replace the revision's lane pair rows in
  ``runs/signoff.csv``.

Top (``top-shuffle-2`` to ``top-shuffle-4``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``top-shuffle-1`` was read on a global route made again from its tree
(a probe, not saved as a stage): its worst path ran from ``check_reg[13]``
in the south strip to the scoreboard's gates at (86, 101) um, in the channel
between ``g_lp[0]`` and ``g_lp[1]``, and back to ``u_issue.blocked_reg``,
-525.3 ps. The frozen floorplan had taken outline, rows, tracks, partitions
and pins from the base but not the base's soft blockages, which keep logic
out of the channels between the north and south lane pairs (top-route-4's
lesson). ``flow/lib/frozen.tcl`` now copies them and compares them with the
base's (``68cfc55``), and the extra global-route repair pass searches within
200 by 60 um when legalization fails instead of stopping.

.. list-table::
   :header-rows: 1

   * - run
     - blockages
     - where the logic went
     - global route
   * - ``top-shuffle-1``
     - none
     - scoreboard in the west channel between the lane pairs
     - no overflow; -525.3 ps before repair, -173.7 ps after the first
       pass; DPL-0036 in the second
   * - ``top-shuffle-2``
     - the base's two
     - the lower halves of both channels beside the check partition
     - 256 overflows, 192 on M6 at x = 218 to 222 um just above the south
       strip, where the nets to the east lane pairs climb the channel;
       the stage stopped
   * - ``top-shuffle-3``
     - the base's two, and both channels beside the check partition
       (``eco/shuffle/plan.patch``)
     - the south strip, and the scoreboard up the west strip (137 of its
       256 cells)
     - no overflow; -739.6 ps before repair, -603.2 ps after the clock
       balance, -49.9 ps and 22 slew misses after the first pass, -11.8 ps
       and 4 after the second, 0.0 ps at both corners after the third
   * - ``top-shuffle-4``
     - the base's two and the east channel only
     - not looked at
     - stopped during its global route once ``top-shuffle-3`` had closed;
       not judged

Placements (KLayout from each run's ``5_place.def``): ``top-shuffle-2``'s
in ``runs/top-shuffle2-place.png``, with logic in the lower halves of the
channels beside the check partition, and ``top-shuffle-3``'s in
``runs/top-shuffle-place.png``, with both channels empty. The routed top
in ``runs/top-shuffle-final.png`` is that of ``top-shuffle-5`` (below).

``top-shuffle-3`` ran its floorplan to global route on ``lp-shuffle-2``'s
timing views, which have the same LEF (frozen pins); its ECO rounds and
sign-off read the views of ``lp-shuffle-4``.

Its sign-off (``signoff run signoff/bomarea_exu.toml -j 6 --record`` in
the copy, on ``lp-shuffle-4`` and ``check-shuffle-3``) passed every check
it finished but two:

- ``electrical``: slew 349.0 ps at SS on ``eco_split_10_eco_10/A`` and
  321.1 ps on ``eco_split_10_eco_4/A`` (at most 320 ps; 346.7 ps at TT and
  348.1 ps at FF on the first). Both are nets from a split buffer of the
  first ECO round in the channel south of ``g_lp[2]`` (``eco_split_9_eco_3``
  and ``_1``, BUFx24 at y = 100.7 um, on ``st_out_data[67]`` and ``[80]``)
  to one of the second round in the south strip. The route took M2 and M3
  round ``g_lp[3]``: west along the channel to x = 222.7 um, 75 um down the
  channel beside the check partition on M3 and 67 um east along the strip
  on M2, about 160 um on the two thinnest layers. Not repaired.
- ``ir``: 2.02% on VDD and 1.94% on VSS at ``g_lp[2]``'s supply pins under
  the check's point current model, open under the ``bomarea_exu:ir`` tool
  row, which covers every variant. ``scripts/ir_spread.tcl`` was not run on
  the revision.

Slack (30 of 30 items), clocks, frozen, equivalence, LVS, routing, bench,
coverage, gate-level simulation and mutants passed. DRC was still running
after 44 minutes when the run was stopped, so that the lane pair's swaps
could be signed off first; the run's ``report.json`` was not written. The
regeneration of the top's GDS then also ran the top's second ECO round
again under ``make``, since the revision's ECO script had changed in its log
text (``453ab8a``). That round read the views of ``lp-shuffle-6`` and came
out slightly different (one split net read 293 ps where it had read
294 ps). Sign-off on this database with ``lp-shuffle-6`` and
``check-shuffle-3`` (``-j 12 --record``): SIGNOFF FAIL, 27 passed, setup +19.1 ps, hold +10.6 ps. ``electrical``
failed on the same two pins with the same figures, IR was open under the
tool row with 2.02% and 1.94%, and DRC passed on the 152 windows it draws. Every other check passed.

``top-shuffle-3`` then went through the detailed route (0 violations after
29 min on 8 threads) and both ECO rounds (17.6 and 16.3 min of routing, 0
violations each). The first round read -25.2 ps at SS with the 35 ps
capture margin at the partitions' clock pins, found ``g_lp[2]`` clocked
21.9 ps after the top's registers (one balance buffer out, one in), split
the nets of ``st_out_data[80]`` and ``[67]`` and one more at their far
loads, and met setup; the second round met both corners before it started
and split four more nets of 101 to 144 um.

Top, slew repair (``top-shuffle-5``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two slew misses of ``top-shuffle-3`` came from where the ECO put its
split buffers. A net of the top with fewer than four loads gets its buffer
at the point nearest halfway along either L-shaped path from the driver to
the loads that lies clear of every partition. From ``g_lp[2]``'s pins on its
south edge (y = 108.5 um) to their loads in the south strip, both L-shaped
paths cross ``g_lp[3]``, so the only clear points on them are in the
channel south of ``g_lp[2]`` and in the strip. The first round put its
buffers in the channel, 80 um above the loads; the second round split the
same nets again and put its buffers next to the loads, so the net between
the two rounds' buffers still ran the whole way round ``g_lp[3]``.

``flow/lib/eco.tcl`` can now place such a buffer halfway along the shortest
path, on a 1 um grid, that keeps 2 um clear of every partition
(``split_on_clear_path``, ``35ba844``). The base's top was made without it
and keeps the L-shaped paths, so the base sets it to 0. The revision sets it to 1
(``eco/shuffle/flow.patch``). The function was first tried on
``top-shuffle-3``'s first-round database: between the first round's buffer
of ``st_out_data[67]`` and its load it gives (220.6, 60.6) um, in the
channel beside the check partition, halfway along a clear path of 190 um,
in 62 ms.

``top-shuffle-5`` runs both ECO rounds again from ``top-shuffle-3``'s
detailed route, then the final stage, GDS and views
(``make LEVEL=bomarea_exu gds abstract`` in the copy, with the stages up to
the detailed route and the partitions' views held by ``-o``):

- First round (routed in 20.7 min on 8 threads, 0 violations): it split
  ``st_out_data[80]`` and ``[67]`` at (220.6, 46.6) and (220.6, 47.6) um,
  halfway along clear paths of 165 and 200 um. It kept the L-shaped paths
  for one net of three loads whose loads' centre lies inside a partition
  (``no clear path``).
- Second round (23.1 min, 0 violations): it no longer split the first
  round's nets again, and it put the buffers of ``st_out_data[72]``,
  ``[66]`` and ``[81]`` in the same channel (x = 220.6 um). After
  legalisation the five buffers stand at x = 220.5 um, y = 46.4 to
  51.6 um.

Sign-off in the copy (``signoff run signoff/bomarea_exu.toml -j 6
--record``, on ``lp-shuffle-6`` and ``check-shuffle-3``): **SIGNOFF OPEN**,
28 passed, setup +12.9 ps, hold +10.5 ps; ``electrical`` passes on every
pin in both modes at every corner, DRC and LVS pass, and only ``ir`` is
open, under the tool row (2.02% on VDD and 1.94% on VSS at ``g_lp[2]``'s
pins, the same as ``top-shuffle-3``). The routed top is
``runs/top-shuffle-final.png`` (KLayout, from ``top-shuffle-5``'s final
DEF).

Own checks of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run in the copy on ``lp-shuffle-6``, ``check-shuffle-3`` and
``top-shuffle-5``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_shift.py`` (each level)
     - PASS: lane pair 4 chains (29 s), check partition 4 chains (10 s),
       top 24 chains with the partitions' netlists (242 s)
   * - ``scripts/reset_xcheck.sh --yosys``
     - **FAIL**: ``ex_valid`` unknown from the first ``clk`` edge after
       the release, then ``sb_release_valid`` and ``fault_valid`` (36.3 ns)
       and ``st_valid`` (42.7 ns). Listed in ``signoff/pending``.
   * - ``scripts/reset_xcheck.sh --netlist``
     - PASS: no control output unknown over 320 cycles, ``issue_ready``
       up in cycle 260 (46 s)
   * - ``scripts/check_layout.py``
     - **FAIL** on one item: the check partition starts at 62.9% against
       about 52% (``eco/shuffle/checks.patch`` gives the check the
       revision's figure; it read against the base's 46%). SLVT share
       2.4% of 193,671 cells, channels 9.96 to 10.01 um. Listed in
       ``signoff/pending``.
   * - ``scripts/ir_spread.tcl`` (``BLOCK_MW`` from the partitions'
       sign-off runs, 39.71 and 6.72 mW, ``POWER`` from the top's)
     - PASS: VDD 1.76 mV (0.25%, ``g_lp[1]``) at the partitions' pins and
       1.43 mV (0.20%) at the top's cells; VSS 1.22 mV (0.17%,
       ``g_lp[3]``) and 1.26 mV (0.18%)

The elaborated reset check fails on the scheduler's ``run_shuffle``,
which the drop added without a reset. Yosys's ``proc`` turns the
``always_comb`` chain that picks ``ex_next_valid`` into multiplexers, and
the branch that no input reaches gets a don't-care input (``1'hx``). With
``run_shuffle`` unknown, that multiplexer's output is unknown, although
every branch of the chain gives ``run_active``, which is 0 after the
reset. The RTL text takes the ``else`` branch there, and the final netlist,
in which synthesis resolved the don't-care, has no unknown output. The
drop's RTL is not changed for it. ``--netlist`` fails with the 3-cycle
reset (``--short-reset``) on the base's netlists, as it must
(``doc/verification.rst``).

Comparison and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/compare_revisions.py build build/rev/shuffle/build`` on the base's
final layouts (``lp-route-8``, ``check-route-5``, ``top-route-7``) and the
revision's (``lp-shuffle-4``, ``check-shuffle-3``, ``top-shuffle-3``), 13 s::

   exu_lanepair  die 172.584 x 74.520 um, 8 SRAMs, 502 pins: same
   exu_check     die 20.520 x 159.030 um, 1082 pins: same
   bomarea_exu   die 397.818 x 185.220 um, 5 partitions, 800 pins: same
   LAYOUTS SAME

Exit status 0. The swaps of ``lp-shuffle-5`` and ``-6`` move nothing, and
the script was not run on them.

``scripts/flat_timing.sh`` in the copy on ``top-shuffle-3``'s first final
database with ``lp-shuffle-4`` and ``check-shuffle-3``
(10 min): FLAT TIMING PASS, setup +4.0 ps at SS (``wd_in[13]`` of bank 0,
macro 0 in ``g_lp[0]`` and ``g_lp[1]``) and hold +7.8 ps at FF. The levels'
mean arrivals at SS lie within 10.8 ps (top 649.9 ps, check 651.6 ps, lane
pairs 652.4 to 660.7 ps), against 26.5 ps in the base, but the skew across a
level boundary still reaches 47.7 ps on the worst path (lane pair to check,
SS) and 50.9 ps (top to lane pair, FF), with class means of 22.2 ps at most,
so DR-14 stays open in the revision as well.

On the signed-off databases (``lp-shuffle-6``, ``check-shuffle-3``,
``top-shuffle-5``), ``scripts/compare_revisions.py`` again gives LAYOUTS
SAME (10 s), and ``scripts/flat_timing.sh`` in the copy (716 s) gives FLAT
TIMING PASS: setup +10.2 ps at SS (``u_load_table.beat_data[0][94]``) and
hold +7.8 ps at FF (``rd_imm_q[20]``'s scan input in ``g_lp[1]``), in both
modes. The mean arrivals at SS lie within 10.8 ps (top 650.0 ps, check
651.7 ps, lane pairs 652.5 to 660.8 ps); the skew across a level boundary
reaches 47.8 ps on the worst path (lane pair to check, SS) and 50.9 ps (top
to lane pair, FF).

CI
~~

``.ci/run`` on ``737e2f5`` from a clean clone with an empty ``HOME``: 11
passed, 0 failed, in 16 min 53 s, with the machine loaded by the top's ECO
(8 threads) and the lane pair's sign-off (8 jobs).

``.ci/run`` on ``6e676e2`` the same way: 11 passed, 0 failed, in 21 min
35 s, beside two release runs and the clean ``make signoff``.
On ``4f8a17c``: 11 passed, 0 failed, in 14 min 40 s.
On ``93b4e3e``: 11 passed, 0 failed, in 15 min 44 s, beside the clean
run's detailed routes. On ``d5a7ab7``: 11 passed, 0 failed, in 9 min 48 s.
On ``4c79f0f``: 11 passed, 0 failed, in 7 min 21 s, beside the clean run's
sign-off of the revision. On ``264489a``: 11 passed, 0 failed, in 10 min
57 s, beside a new clean run's synthesis and an ECO test. On ``692127c``
(the swap list taken out): 11 passed, 0 failed, in 10 min 40 s. On
``6a9d153``: 11 passed, 0 failed, in 9 min 3 s. On ``edd7b9b``: 11 passed, 0 failed,
in 9 min 17 s, and on ``5076fff`` in 7 min 23 s, both beside the second
clean run.

Hand-off
~~~~~~~~

``scripts/handoff.py`` looked for a revision's sign-off runs under the
level's name, where the revision's runs are named after the configuration
(``exu_lanepair-shuffle``), and took every recorded input outside
``build/`` for a committed file, where the revision's [frozen] section
records the base's layout as ``../../LEVEL/final.odb``. It now reads the
configuration's name with its [vars], and checks such a path like a built
file (``ac10f89``). Seen to fail: with the base's lane pair layout replaced
by another file beside a copy of the revision's tree, it stops with
``../../exu_lanepair/final.odb: changed since the run``; with the lane
pair's configuration set to another revision, it stops on the missing
``build/signoff/exu_lanepair-other`` files.

``make handoff`` at ``5be0766`` then wrote both revisions (7 min 47 s, 106
files in ``handoff/MANIFEST.txt``). Every SDC of the revision gives the
same worst slack in sta as the flow's SDC, to 0.1 ps
(``build/handoff/shuffle/sdc_check.txt``).

Not run or not checked
----------------------

- The revision is not signed off: its top ends in SIGNOFF OPEN on the IR
  tool row, and under ``--release`` in SIGNOFF FAIL on it
  (``runs/rebuild.rst``). ``make signoff`` has not been run to its end on
  it from a clean checkout.
- The fine hold step's trigger differs between the revisions (0 in the
  base, 5 ps in the revision), and the swap lists are hand-made from the
  sign-off reports of one layout: a rebuild of the revision from an empty
  build gives a different route, on which the listed names may be missing
  (the final stage then stops) or other paths may miss.
- ``top-shuffle-3``'s floorplan to global route used ``lp-shuffle-2``'s
  timing views; a rebuild runs them on the last lane pair's.
- The split on clear paths was not tried on the base's top, whose
  sign-off passes ``electrical`` with the L-shaped paths.
- The lane pair's ECO was run once more, from the same detailed route, with
  the base's current ECO script (``a3fb7c7``: chain ends within 100 um and
  unshared buffers only, far ends on SDFHx4, leaves split at 60 ps, hold
  with 10 ps). It split 19 leaves, routed clean in 46 minutes on 8 threads,
  and ``signoff run signoff/exu_lanepair.toml -D
  frozen_build=/var/cache/exp/base_snapshot`` then passed ``clocks``,
  ``electrical`` and ``frozen`` and left slack open: setup -5.1 ps at SS on 9
  input paths (``rd_imm[17]`` to ``rd_imm_q[17]_reg``) and hold -11.7 ps at
  FF on 10 scan inputs in ``u_hold``. Its ``record`` check failed because
  the copy's recorded figures were not written again (no ``--record``), so
  the verdict read FAIL. These are the same kinds of miss as the base lane
  pair's after its third ECO (``runs/eco-rounds.rst``).
- The copy of the chain-end fix was exercised on ``check-shuffle-1``'s
  route only (earlier sections). The base's check partition keeps its
  wide-word register names, which its sign-off ``rtl`` check passes with.
