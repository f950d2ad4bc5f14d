Bomarea-EXU hand-off to chip integration
========================================

Bomarea-EXU (``bomarea_exu``) is a hardened block of 397.818 by 185.22 um
(73,684 um\ :sup:`2`), which the GPU places 16 times. It holds four lane-pair
partitions (``exu_lanepair``, 8 SRAM macros each) and the check partition
(``exu_check``), each hardened on its own, and the top's own logic in the
strips and channels between them. The block is built for 937.5 MHz at SS,
0.63 V, 100 C. It is delivered in two revisions, the base and the shuffle
revision (the final RTL drop), with the same outline and pins.

The block is not signed off (release 1.2, ``doc/release-1.2.rst``). The
figures in this note are from the layouts of the build ``clean-1231``
(``runs/clean-1231.rst``), in which every level was laid out with the
committed flow, and from the sign-off runs on their final databases, for the
base revision unless a figure names the shuffle revision. Figures that rest on
the partitions' Liberty abstracts or on the SRAM macro's typical-only model
are marked as estimates.

What is delivered
-----------------

``make handoff`` writes ``build/handoff/REVISION/LEVEL/`` for each level of
each revision and the manifest ``handoff/MANIFEST.txt``. It builds nothing.
It takes the files that the level's last sign-off run judged, and it stops
with the name of the file when one is missing or has changed since that run.
The sources of both revisions are checked before anything is written.

=============================== ==============================================================
file                            contents
=============================== ==============================================================
``LEVEL.gds``                   layout (``build/LEVEL/final.gds``)
``LEVEL.v``                     final netlist with the scan chains stitched
``LEVEL.lef``                   abstract, obstructions over the whole outline
``LEVEL_CORNER.lib``            timing view at ``slow``, ``fast`` and ``typical``
``LEVEL_CORNER.spef``           parasitics of the sign-off run at that corner
``LEVEL_MODE_CORNER.sdc``       constraints of mode ``func`` or ``shift`` at that corner
``LEVEL_pins.txt``              the pins, edge by edge, from the final DEF
``LEVEL_signoff.txt``           sign-off verdict, figures, failed and pending items
``sdc_check.txt``               worst slack of each SDC against the flow's own SDC
``runs.json``                   database and sign-off report of each level, and the commit
=============================== ==============================================================

The manifest lists each file with its SHA-256 and the run that made it. A
run is a level's final database and the sign-off report that judged it, at
the commit named for its revision. The commit is the repository's head when
the hand-off is made, and the source files that the sign-off run recorded
(RTL, bench, SDC and design files) must be as committed there, with
``eco/shuffle`` applied for the shuffle revision.

The SPEF files come from the sign-off runs (``build/signoff/LEVEL/parasitics``).
ASAP7 has one set of extraction rules, so the three corners of a level hold
the same extraction and carry the same checksum.

Clocks and modes
----------------

========== ================ =========== ===============================================
clock      period, func     shift       note
========== ================ =========== ===============================================
``clk``    1066.7 ps        10 ns       core clock, south edge at x = 198.924 um
``hclk``   4 ns             10 ns       AHB-Lite clock, asynchronous to ``clk``
========== ================ =========== ===============================================

Both clocks have 32 ps of setup and 8 ps of hold uncertainty, and are
propagated. Cells and nets are derated by 5% early and late, and the SRAM
macro by 10%, since it has a typical view only. The inputs are driven by a
``BUFx4_ASAP7_75t_R`` and the outputs loaded with 10 fF.

- ``func`` holds ``scan_en`` at 0.
- ``shift`` holds the SE pin of every scan flop at 1 and runs both clocks at
  10 ns. The clock gates' SE pins stay free, because OpenSTA stops the clock
  of a gate whose SE is held at 1.

The paths between ``clk`` and ``hclk`` are bounded to one core clock period,
launch to capture (``set_max_delay -ignore_clock_latency``), with no hold
check. The crossings are the register bridge's synchronized request and
acknowledge and the data that they qualify.

A port delay counts from the clock arrival at the register nearest the
mean arrival of the level's registers. The flow's SDC finds that register with
a helper of the sign-off tools. The hand-off SDC writes its arrival as a
value instead, so it sources nothing: an input delay adds the arrival and an
output delay subtracts it, the late arrival for ``-max`` and the early one for
``-min``. The arrival depends on the corner, and SDC cannot tell corners
apart, so each mode has one SDC for each corner. The head of each file
names the register, its early and late arrival, the database with its
checksum, the SPEF and the commit. The mean arrivals of the sign-off runs:

============== ======== ======== ========
clock, level   SS (ps)  TT (ps)  FF (ps)
============== ======== ======== ========
``clk``, top   582.5    409.6    313.0
``hclk``, top  84.9     60.3     47.0
lane pair      292.0    206.9    160.5
check          233.6    166.5    130.2
============== ======== ======== ========

``make handoff`` reads each hand-off SDC back in sta with the final netlist
and the sign-off SPEF. It must give the same worst setup and hold slack as
the flow's SDC in each mode and corner of each level, and neither SDC may
leave an endpoint unconstrained (``sdc_check.txt``).

Resets
------

``rst_n`` (core) and ``hresetn`` (AHB-Lite) are active low. Each is asserted
through two plain flip-flops in its own clock domain, and the clock must run
while the reset is low. ``rst_n`` is asynchronous at the pin and is released
through the same flip-flops. ``hresetn`` releases the AHB side from the pin,
so it must rise synchronously to ``hclk`` (*Bomarea-EXU interface*, Clocks and
resets).

- ``rst_n`` must stay low for at least 5 ``hclk`` cycles, which at the
  nominal clocks is 19 ``clk`` cycles (20.3 ns). The ``clk`` count alone is
  shorter (*Verification*, Reset lengths). The reset cases of the bench run
  at exactly 19 cycles.
- ``hresetn`` must stay low for at least 4 ``hclk`` cycles.
- After ``rst_n`` is released, the unit clears all bank words in 256 ``clk``
  cycles, with ``issue_ready`` and ``ldret_ready`` low. The first instruction
  is taken at most 264 cycles after the synchronizer releases the reset.

``rst_n`` takes an input delay of 0 and is bounded to one core clock period
with no hold check, since it reaches only synchronizer first stages.
``hresetn`` is timed as an AHB-Lite input (2.0 ns), since its rise also
reaches the registers of the AHB side.

Port budgets
------------

The budgets below are the external delays of the SDC in both modes, the
part of the cycle that the GPU's side takes. All ``-min`` delays are 0.

======================================================== ===== ========= ===============
ports                                                    dir   max (ps)  clock
======================================================== ===== ========= ===============
``issue_valid issue_data``, ``issue_ready``              in,   430       ``clk``
                                                         out
``ldret_valid ldret_tag ldret_data``, ``ldret_ready``    in,   480       ``clk``
                                                         out
``st_valid st_tag st_mask st_error st_data``             out   480       ``clk``
``st_ready``                                             in    480       ``clk``
``sb_release_*``                                         out   535       ``clk``
``fault_*``                                              out   480       ``clk``
``ahb_*``                                                in,   2,000     ``hclk``
                                                         out
``scan_en``                                              in    200       ``clk``
``scan_in scan_out`` 0 to 22, func                       in,   106.67    ``clk``
                                                         out
``scan_in scan_out`` 0 to 22, shift                      in,   5,000     ``clk``
                                                         out
``scan_in[23] scan_out[23]``                             in,   400 func, ``hclk``
                                                         out   5,000
                                                               shift
======================================================== ===== ========= ===============

The scan chain ends carry nothing in the functional mode, so they keep a
tenth of a period there. In shift mode the functional ports keep their
functional budget. The budgets of the ports between the levels are derived
in the floorplan notes (*Bomarea-EXU floorplan*, Partition port budgets).

Pins
----

The hand-off pin file of each level lists the signal pins by edge, south
and north from west to east, west and east from south to north, each with
its centre, layer and direction, and then the supply straps. It is read from
the final DEF of the level.

================== ===== ===== ===== ===== ====================================
level              south west  east  north source of the order
================== ===== ===== ===== ===== ====================================
``bomarea_exu``    654   144   0     0     ``scripts/pin_order.py`` (south),
                                           ``flow/bomarea_exu/floorplan.tcl``
``exu_lanepair``   234   0     266   0     ``flow/exu_lanepair/floorplan.tcl``
``exu_check``      11    537   532   0     ``flow/exu_check/floorplan.tcl``
================== ===== ===== ===== ===== ====================================

The counts are those of the final DEFs of ``clean-1231``.

- South edge of the top, on M5: ``issue_``, ``ldret_``, ``clk``, ``st_`` and
  ``sb_``, west to east, in the order that ``scripts/pin_order.py`` writes to
  ``build/bomarea_exu/south_pins.txt``. A 256-bit bus is interleaved, so bit
  32 l + b (bit b of lane l) takes position 8 b + l of its bus. The west half
  runs from x = 12.0 um to the clock and the east half from the clock to
  4.0 um short of the east edge. The hand-off stops if the final DEF's south
  order differs from that file.
- West edge of the top, on M4 and M6 in turn: ``ahb_``, ``hclk``,
  ``hresetn``, ``rst_n``, ``fault_`` and ``scan_``, each group in name
  order, from 4.0 um above the south edge to 4.0 um below the north edge.
- The north and east edges have no pins. A 2.16 um margin is kept there.

Scan
----

The flops are swapped to their scan twins (``SDFHx1`` to ``x4``). The block has
24 chains, and no chain mixes clocks.

=========== ================ ===========
chains      level            clock
=========== ================ ===========
0 to 15     ``u_lp0..3``     ``clk``
16 to 19    ``u_check``      ``clk``
20 to 22    top              ``clk``
23          top              ``hclk``
=========== ================ ===========

Chain 4p + i is chain i of lane pair ``u_lp<p>``. To shift, hold ``scan_en``
high, which opens every clock gate, and run both clocks at 10 ns. The enable
must change only between shift bursts (its budget is 200 ps of a 10 ns
cycle). ``SDFH`` has only a QN output, so the data is inverted at each
stage and at each inverter on the chain. ``scripts/scan_shift.py bomarea_exu``
traces each chain of the final netlists from ``scan_out`` back to
``scan_in``, prints its length and whether it inverts, and shifts a random
pattern through all of them in Icarus. All 24 chains passed on the final
netlists of ``clean-1231``, in both revisions.

Supplies and IR drop
--------------------

=============== ============================================ ==================
level           supply pins                                  rails
=============== ============================================ ==================
top             M7 straps, 0.544 um, 5.4 um pitch, 73 a rail ``VDD``, ``VSS``
lane pair       M6 straps, 0.288 um, 5.4 um pitch, 14 a rail ``VDD``, ``VSS``
check partition M6 straps, 0.288 um, 5.4 um pitch, 29 a rail ``VDD``, ``VSS``
=============== ============================================ ==================

The top's M7 straps take the partitions' M6 pins through full via arrays at
every crossing. The supply is 0.7 V, and the drop budget is 1.0% at the top
and 2.0% in each partition, on each rail.

The IR figures assume:

- The chip's M8 grid crosses every M7 strap of the block every 21.6 um.
  Each crossing is a feed point at the centre of the strap, 657 a rail,
  written by ``scripts/power_sources.tcl`` into
  ``signoff/bomarea_exu.power.toml``.
- Each SRAM macro draws 1.2 mW over its Liberty power.
- Each partition draws the power of its own sign-off run.

=============================================== ============================= =================
item                                            drop                          run
=============================================== ============================= =================
lane pair, worst cell                           0.73% VDD, 0.59% VSS          ``clean-1231``
check partition, worse rail                     0.34%                         ``clean-1231``
top at the lane pairs' pins, sign-off model     2.00% VDD, 1.92% VSS          ``clean-1231``
top at the lane pairs' pins, current spread     0.25% VDD, 0.17% VSS          ``clean-1231``
top, its own cells, current spread              0.25%                         ``clean-1231``
=============================================== ============================= =================

All of them are estimates, because the SRAM power comes from the macro's
typical-only view and the 1.2 mW allowance. Sign-off draws a hardened
partition's whole current at the middle of each of its M6 pins, in one column
of 15 points, which gives the 2.00%. With the current spread along the pins
(``scripts/ir_spread.tcl``) the same grid drops 0.25%, so the miss is listed
as a fault of the check's current model (*Top: static IR drop at the lane
pairs' supply pins*). Electromigration is not judged.

The sign-off power of the block is 171.6 mW, of which about 162.2 mW are
the partitions (39.22 mW for each lane pair, about 30.85 mW of that in its
SRAMs, and 5.35 mW for the check partition). It is an estimate for the same reason.

Timing
------

The worst slack of the sign-off runs in the functional mode:

================== ================= ================ ===================
level              setup (ps)        hold (ps)        run
================== ================= ================ ===================
lane pair          +10.4 (SS)        +2.5 (FF)        ``clean-1231``
check partition    +11.2 (SS)        +17.7 (FF)       ``clean-1231``
top                +15.4 (SS)        +5.9 (FF)        ``clean-1231``
================== ================= ================ ===================

The lane pair's paths through the SRAMs are estimates (typical-only view).
The top is timed on the partitions' Liberty abstracts, not flat, so its
figures are estimates too. Timed flat with all levels' netlists and SPEF
(``scripts/flat_timing.sh``), no endpoint misses setup or hold at either
corner in either mode.

The top's SDC limits the slew at every pin to the kit's 320 ps, the
partitions' pins included, because the partitions were closed with their
inputs driven by a ``BUFx4_ASAP7_75t_R`` and their timing views carry no
limit of their own. A GPU top that drives the block's inputs must keep the
same limit.

Revisions
---------

The shuffle revision is the base with the patches in ``eco/shuffle`` applied
(``scripts/make_revision.sh shuffle DIR``). Its ports are identical to the
base's at all three levels, and its outlines and pins are those of the base.

- It adds the warp shuffles ``SHFL.XOR1``, ``XOR2``, ``XOR4``, ``ROT1``,
  ``ROT2`` and ``ROT4`` (opcodes 0x30 to 0x35), which are illegal in the
  base.
- A shuffle runs a lead frame that sends its operands through the check
  partition, so it takes 16 more cycles than another instruction.
- The check partition gets a shuffle stage of three beats: 11,727 cells and
  2,558 flops at synthesis, against 8,280 cells and 2,129 flops in the base.
  At the base's outline (20.52 um wide) it starts at 61.8% utilization, and
  its global route has no overflow (``check-width-*``).

All three levels of the revision are laid out on the base's floorplan: the
same die, outlines, SRAM and partition placements and pins
(``scripts/compare_revisions.py``: LAYOUTS SAME). Inside the outlines the
revision differs from the base in its cells, in two soft placement
blockages of its top, in the channels beside the check partition
(``eco/shuffle/plan.patch``), in its top's ECO, which puts a split buffer
halfway along the shortest path clear of the partitions
(``eco/shuffle/flow.patch``), and in 26 threshold swaps that the flow's
swap stage (``flow/lib/window.py``) made in its lane pair. Its partitions
end in SIGNOFF PASS. Its top, laid out with the committed flow on ``clean-1231``, ends in SIGNOFF FAIL: it misses setup at SS by 160.2 ps and the slew limit on three pins, both listed as misses (``runs/clean-1231.rst``), and has the same IR item as the base's (2.02% and 1.94% under the check's model). Its hand-off is in
``build/handoff/shuffle`` and the manifest. Its sign-off runs are named
after the revision (``build/rev/shuffle/build/signoff/LEVEL-shuffle``).

Known weaknesses
----------------

Neither weakness is fixed in this revision. Both come from the single
parity bit per half word (*Design review*, Weaknesses found by test).

- W-1: a data bit and the parity bit of its half, stuck together, keep the
  word consistent, so both passes agree on the wrong value.
- W-2: a stuck bit in the lane pair's result copy is seen only when an active
  thread reads the word later, and the fault is charged to the reader's
  instruction and warp. A parity check at the release write would move it to
  the writer.

The shuffle revision adds W-3: a stuck bit in the shuffle stage's shared
slot, shuffle or rotation fields gives both passes the same wrong word. No
test injects it.

Open items
----------

================================ ==========================================================
item                             state
================================ ==========================================================
top, IR drop                     2.00% at the lane pairs' pins under the check's model,
                                 listed as a fault of the tool (see above)
clock arrival across levels      mean arrivals at SS of 582.5 ps (top), 587.1 ps (check) and
(DR-14)                          578.5 to 595.3 ps (lane pairs); skew across a level
                                 boundary up to 25.0 ps on average (eight check-to-top
                                 paths) and 60.0 ps on the worst path (top to lane pair,
                                 FF), against 30 ps
shuffle revision                 partitions SIGNOFF PASS; top SIGNOFF OPEN on the IR item
                                 above (2.02%); its elaborated four-state reset check fails
                                 on a don't-care of the elaboration (its final netlists
                                 pass), and its check partition starts at 62.9% against
                                 about 52% on the frozen outline
                                 (``runs/shuffle-layout.rst``)
================================ ==========================================================

Every open item stands in ``signoff/pending`` with its cause. The lane
pair and the check partition end in SIGNOFF PASS in both revisions, and the
top in SIGNOFF OPEN.
