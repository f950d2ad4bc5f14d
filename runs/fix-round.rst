Layout round for the AHB reset release, the load-beat hold and the shift constraints
=====================================================================================

Three faults changed the top's RTL and every level's constraints:

- A transfer that an AHB-Lite master on the same ``hresetn`` started at the
  first ``hclk`` edge after the pin rose ended with OKAY without being
  performed, because the slave left reset only when the two-flop
  synchronizer released it. ``77ea44a`` releases the AHB side from the pin
  and keeps the assertion through the synchronizer; ``07914df`` times
  ``hresetn`` as a bus input.
- A load into a bank that a release wrote in every frame waited without
  bound, and blocked every other load behind it in the beat buffer.
  ``789110d`` holds new instructions at issue while a buffered beat has been
  refused its bank for a frame's write cycles.
- The shift-mode SDCs held ``scan_en`` at 1 on the port, and OpenSTA stops
  the clock of a clock gate whose SE is held at 1, so the registers behind
  the lane pair's clock gates were untimed in that mode. ``3a6ae18`` holds
  the SE pins of the scan flops instead and leaves the gates' SE free, and
  the hand-off check fails on any unconstrained endpoint.

The machine that held the earlier build folders was replaced, so every
level of both revisions is built again from a clean clone.

Shift constraints
-----------------

``flow/lib`` never reads the shift branch of an SDC, so the flow's stages
are the same as before; the difference shows only in a session that reads
the SDC in mode ``shift``. A session on the clean lane pair's placed
database (``5_place``, scan inserted), estimated parasitics, slow corner:

.. list-table::
   :header-rows: 1

   * - SDC
     - mode ``func``
     - mode ``shift``
   * - as at ``bb2f1f4`` (case on the port)
     - 0 unconstrained endpoints
     - 4,628 (4,625 scan inputs behind the clock gates, ``scan_out[0]`` to
       ``scan_out[2]``)
   * - ``3a6ae18`` (case on the scan flops' SE pins)
     - 0
     - 0

The check partition has no clock gate and reads 0 in both modes with either
SDC. A kit clock gate feeding two ``SDFHx1`` flops, read in a plain sta
session with input and output delays, leaves ``r2/SI`` and the output
unconstrained with the case on the port and nothing with the case on the
flops.

The early sign-off run on the synthesized top then failed ``sdc`` (19 of
21): in both modes no ``[[timing.port]]`` entry gave ``hresetn`` an input
budget, and in mode ``shift`` none gave one to ``scan_en``, which the old SDC
held constant. ``8342ea3`` adds both (2.0 ns, the AHB-Lite budget, and
0.2 ns, as in the partitions), and the early run passes ``sdc`` (21 of 21).
The lane pair's early run on the clean ``5_place`` passes ``sdc`` (20 of 20)
and ``constrained`` (19 of 19).

ECO
---

The shuffle revision's lane pair of the second clean rebuild missed output
setup by 14.0 ps on ``op_data[93]``: its second ECO round had sized up
``op_data[94]_reg``, whose scan input loads that output's net, on placement
estimates (+10.4 ps), and no round looked at the result again. ``ea7c7e7``
adds a third round (``11_eco``) on the second round's own extraction. It
repairs only a setup miss below 0 ps, a hold miss or a pin over the rounds'
slew limit, and otherwise keeps the layout.

The base top's threshold swap list of ``1587056`` named a cell of the
clean-1227b top, which a new synthesis of the changed RTL does not keep.
It moves to ``eco/retired`` with the shuffle lane pair's earlier swap patch.

Runs
----

The clean clone ``clean-1228`` was made at ``3a6ae18`` and brought to
``ea7c7e7`` before any stage past placement ran, and to ``32897e5`` before
the top started. The partitions' inputs are the same at all three. The
revision's partitions were started beside the base's, on the base's
power-grid stage as their frozen floorplan instead of its final stage: the
die, rows, macros, pins and placement blockages are fixed at the floorplan
and never move afterwards, and ``scripts/compare_revisions.py`` compares the
final layouts.

Runs, in the order they were started on 15 cores (the two lane pairs'
detailed routes, the revision's check partition and, for 32 minutes, a
local CI run shared the machine, at a load of 24 to 38):

.. list-table::
   :header-rows: 1

   * - level
     - command in ``clean-1228``
     - result
   * - check partition, base
     - ``make LEVEL=exu_check final gds abstract``
     - the first ECO round routed 31 nets again for its changes, and the
       second and third kept the layout; ``signoff run
       signoff/exu_check.toml -j 4``: SIGNOFF PASS, 26 passed, setup
       +11.3 ps, hold +17.6 ps, cell area 1,659.8 um\ :sup:`2`, ``record``
       passed against ``check-route-5``. The figures are those of
       ``clean-1227b`` to the tenth: the partition's inputs in the flow's
       mode did not change.
   * - check partition, shuffle
     - ``make -C build/rev/shuffle LEVEL=exu_check gds abstract`` on the
       base's power-grid stage
     - the first ECO round routed 59 nets again for its changes, the second
       10, and the third kept the layout;
       SIGNOFF PASS, 27 passed (``frozen`` among them), setup +13.3 ps,
       hold +11.1 ps, cell area 2,132.2 um\ :sup:`2`, ``record`` passed
       against ``check-shuffle-3``. ``clean-1227b`` read +7.2 / +11.0 ps
       and 2,134.2 um\ :sup:`2`; the cause of the difference was not read.
   * - lane pair, base
     - ``make LEVEL=exu_lanepair final gds abstract``
     - detailed route ended with no violation after 3 h 34 min (55.5 min on
       a quiet machine for ``lp-route-8``); the ECO rounds had not finished
       when this record was written
   * - lane pair, shuffle
     - ``make -C build/rev/shuffle LEVEL=exu_lanepair gds abstract``
     - detailed route ended with no violation after 3 h 48 min; the ECO
       rounds had not finished when this record was written
   * - top, both revisions
     - not started
     - they need the lane pair's final views

Not run: the lane pairs' layouts past detailed routing, the tops' layouts, their sign-off, the flat timing, the scan shift and
four-state netlist checks on new netlists, ``scripts/compare_revisions.py``
(it needs every level), and ``make handoff``, so the hand-off check's new
rule has not yet been seen to fail on a layout. The count that it uses
(``unconstrained_endpoints`` of ``flow/lib/common.tcl``) is the one that read
4,628 above with the old SDC.

CI on ``f3fcfab`` (``.ci/run`` in a fresh clone with an empty home): 12
passed, 0 failed, in 32 min 6 s on the loaded machine, against 7 to 9 min on
a quiet one, and on ``e70f0f7`` (records, README and ``signoff/pending``): 12
passed in 28 min 6 s, and on ``0399c89`` (the slave's outputs): 12 passed in
27 min 38 s.

Top preview
-----------

No top of the changed RTL could be laid out on final partition views, so a
scratch copy placed it on the base lane pair's views written from its
routed stage (``VIEW_SOURCE_exu_lanepair=8_route``) and the clean check
partition's final views. The placed top read -139.8 ps of setup at SS and
-96.8 ps of hold at FF, from ``hresetn`` to ``ahb_hreadyout`` and
``ahb_hresp``: the slave forced its outputs with ``~hrst_n``, which since
``77ea44a`` carries the pin's release, so the pin reached both outputs
through gates alone. ``0399c89`` forces them from the synchronizer's output,
which rises two ``hclk`` edges after the pin, when a transfer can first have
moved the slave's registers. The same placement then read 0.0 ps at both
corners. The top's own registers have no clock gate, and its placed
database leaves no endpoint unconstrained in either mode with either SDC.

Weaknesses found on the way, left as they are:

- ``hresetn`` now reaches the AHB side through an OR with its synchronizer,
  which sign-off's ``reset`` crossing scheme rejects, so its entry in
  ``signoff/bomarea_exu.toml`` uses the scheme ``other``, which sign-off
  takes on its written reason and prints as not verified. ``rst_n`` keeps
  the ``reset`` scheme.
- An ``hresetn`` pulse shorter than about three ``hclk`` cycles is now
  ignored instead of shortened. The specified minimum of four cycles is
  unchanged.
- The load bound is given in cycles only while the buffered beats can be
  written; replays and multi-frame reads of the instructions already started
  make it later, and the interface note says so without a figure. At
  ``LANES`` = 2 the reported input passes before and after the mend, since
  its stream leaves a free frame where the loads are taken.
- The flow's scan stitching takes every flop within four gates of
  ``hresetn`` for a synchronizer's first stage, now the AHB slave's state
  registers too. That changes the order of chain 23, not its function.

Second clean rebuild
--------------------

The machine was replaced again before ``clean-1228``'s lane pairs had
finished, so the build folders were lost. ``clean-1229`` is a clone at
``d9c5188`` on the new machine (15 cores, 48 GB), started with ``make -j3
signoff``. After 37 minutes that run was stopped and the stages were
driven level by level, so that the revision's lane pair could start on the
base lane pair's power-grid stage instead of waiting for its final stage
(the shortcut of ``clean-1228``). The revision's check partition had been
started by ``make -j3 signoff`` itself, on the base's final stage.
The machine's load stayed at 9 to 16.

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - sign-off (``signoff run``, no ``--record``)
   * - check partition, base
     - synthesis to views in 19 min; the first ECO round routed again, the
       second and third kept the layout
     - SIGNOFF PASS, 26 passed, setup +11.3 ps, hold +17.6 ps, cell area
       1,659.8 um\ :sup:`2`, ``record`` passed against ``check-route-5``
   * - check partition, shuffle
     - on the base's final stage, 36 min; the third round kept the layout
     - SIGNOFF PASS, 27 passed, setup +8.1 ps, hold +11.3 ps, cell area
       2,134.2 um\ :sup:`2`, ``record`` passed against ``check-shuffle-3``
   * - lane pair, base
     - 3 h 28 min: detailed route 69 min with no violation, ECO rounds 56
       and 57 min (detailed routes with no violation), the third round kept
       the layout
     - SIGNOFF PASS, 27 passed, setup +9.5 ps, hold +4.0 ps, cell area
       5,321.6 um\ :sup:`2`, ``record`` passed against ``lp-route-8``
   * - lane pair, shuffle
     - on the base's power-grid stage, 4 h 14 min; the second round's own
       extraction read -15.1 ps at SS and the third round repaired, after
       which the final stage read -10.5 ps
     - SIGNOFF FAIL on ``slack`` alone (27 passed): output setup -14.1 ps
       on ``op_data[92]`` (1 of 193 outputs), hold -2.2 ps at FF from
       ``rot_data[92]`` to ``rot_word_q[92]_reg`` (8 endpoints, 9.7 ps in
       all), cell area 5,385.6 um\ :sup:`2`
   * - top, base
     - global route stopped twice (below)
     - not run
   * - top, shuffle
     - started on the base top's power-grid stage at ``cfc7389``
     - see below

The revision's lane pair misses as ``clean-1227b``'s did (-14.0 ps on
``op_data[93]``): the output register ``op_data[92]_reg`` (``SDFHx1``,
5.3 fF on ``QN``, 120 ps) drives an inverter, a placement buffer and the
output buffer, and is clocked from a leaf whose 18-sink parent net gives it
103 ps. The third ECO round, which ``ea7c7e7`` added for this miss, did not
close it. The hold misses are the check bus inputs' window between setup and
hold that ``runs/shuffle-closure.rst`` describes.

Base top's global route
~~~~~~~~~~~~~~~~~~~~~~~

The first run (at ``d9c5188``) stopped with ``GRT-0116`` after 50 extra
iterations, 172 overflows in all (M6 129, M2 36):

- 36 gcells with no capacity carry one net across the check partition at
  y = 102.6 um. ``net3758`` runs from a placement buffer at (188.0, 91.5)
  um, in the channel west of the check partition, to ``lw_data[9]`` of
  ``g_lp[2]`` on the east side. Its driver, an inverter beside it, also
  feeds ``lw_data[73]`` of ``g_lp[1]``. The only legal route goes down the
  channel, along the south strip and up the east channel, about 230 um
  against a bounding box that ends 67 um above the strip.
- 7 gcells with an overflow of one on M2, at x = 215 to 222 um just above
  the south strip, where the nets to the east lane pairs climb the channel
  east of the check partition (the shuffle revision's ``top-shuffle-2``
  overflowed at the same place).

139 nets have pins on both sides of the check partition and none in the
south strip. The second run (``2b311d5``) blocked both channels beside the
check partition, as ``eco/shuffle/plan.patch`` does in the revision. It
overflowed worse, 325 in all, with 598,300 um of wire against 420,621 um:
the logic went to the strips, the west strip from 1,693 to 3,024 cells, and
the overflow moved to x = 0 to 12 um at y = 108 to 113 um, where the channel
between ``g_lp[0]`` and ``g_lp[1]`` meets the west strip beside the AHB
pins (``hclk`` and a clock trunk net, usage 201 against 19 in one row of
gcells). ``cfc7389`` reverts it.

A probe outside the flow (not a committed step) then split each of the 139
nets on ``clean-1229``'s first tree database: the loads across the check
partition went behind a ``BUFx6f`` placed halfway along the shortest path
clear of the partitions, as the ECO's split does, which put every buffer in
the south strip under the check partition. With ``-allow_congestion`` the
global route then overflowed 425 times (M2 180, M6 175), on the check
partition's column at y = 30 to 110 um and beside it, with -238.5 ps of
setup and -20.0 ps of hold. The router takes the blocked column rather than
the channels beside it, which the first run had already filled to their
mouths, so splitting the nets does not relieve them. The cause lies in the
channels' capacity against the nets that the changed top sends through
them, which no run of this session measured; the previous RTL's
``clean-1227b`` top routed on the same floorplan with no overflow.

A second probe took the blocked floorplan of ``2b311d5`` to its tree
again in a scratch copy and ran the global route with ``-allow_congestion``.
The ``hclk`` port sits on the west edge at y = 110.4 um, and its net and
``clknet_0_hclk`` carry the tree's non-default rule (double width and
spacing). As built, the route overflowed 325 times, as the second run did. With the
rule taken off those two nets it overflowed 131 times (M6 99, M3 19, M5 9,
M7 4), all within x = 0 to 10 um and y = 100 to 110 um, where the west
strip meets the channel between ``g_lp[0]`` and ``g_lp[1]``, with 595,728 um
of wire. The blockages beside the check partition therefore move the
congestion to the west strip's middle, and the ``hclk`` rule made it worse
there. A third probe, which added a blockage of 30% maximum density over
the west strip from y = 92 to 122 um to that floorplan, stopped at detailed
placement (``DPL-0033``). None of the probes is a flow step.

The shuffle revision's top, started at ``cfc7389`` on the base top's
power-grid stage with the revision's own blockages beside the check
partition, passed its global route with no overflow; its layout was still
running when this record was written.

Hand-off rule on a layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off's SDC sessions (``scripts/handoff_sdc.tcl`` and
``scripts/handoff_sdc_check.tcl``) were run on the base lane pair's final
layout of ``clean-1229`` with its final extraction at SS, in a scratch tree
whose lane-pair SDC is the one at ``bb2f1f4``, and in one with the
committed SDC. ``make handoff`` itself was not run, since it needs a
sign-off run of every level.

.. list-table::
   :header-rows: 1

   * - lane-pair SDC
     - mode
     - unconstrained endpoints, flow's SDC / hand-off SDC
     - worst setup slack (ps)
   * - at ``bb2f1f4``
     - func
     - 0 / 0
     - +9.5
   * - at ``bb2f1f4``
     - shift
     - 4,628 / 4,628
     - +8,935.6
   * - committed
     - func
     - 0 / 0
     - +9.5
   * - committed
     - shift
     - 0 / 0
     - +8,942.8

With the old SDC, the old rule (as many unconstrained endpoints as the
flow's SDC) passed, and the rule of ``3a6ae18``, which fails on any
unconstrained endpoint, fails. ``scripts/handoff.py`` was not run on these
counts.

Third session on ``clean-1229``
-------------------------------

The build folders of ``clean-1229`` survived, so this session went on from
them: the revision's top from its failed first ECO round, the revision's
lane pair from its routed layout, and the base top from its floorplan.

The revision's top
~~~~~~~~~~~~~~~~~~

Its first ECO round had left one M4 spacing marker (``net4971``, a 170 um
net up the west strip, beside ``g_lp[1]``'s outline), and the retry
session, which routed only that net again, stopped with ``DRT-1231`` on
``u_store_buffer.buffer[3][181]_reg/SI``. A new router session meets the
two faults of routed wires that the ECO's own route already works round
(clock nets read without their rule's taper, and kept wires that enter M2
pins on M2), so ``ebd66d9`` routes the same classes of nets again in the
retry: 26 nets with a non-default rule and 2,533 M2-pin nets, which closed
with no violation. The revision copy took the new ECO files with ``make
-o`` on them, since its partitions' ECO stages are unchanged in what they
do. The second and third rounds routed with no violation, and the final
stage read 0.0 ps at both corners.

``signoff run signoff/bomarea_exu.toml`` in the revision copy (signoff
1.6d, 26 min):

- ``slack`` passed: setup +13.7 ps, hold +8.6 ps; ``levels``, ``drc``,
  ``lvs``, ``clocks``, ``electrical`` and the rest passed as well.
- ``ir`` OPEN on the tool row, 2.02% on VDD and 1.94% on VSS at
  ``g_lp[2].u_lp``, as every earlier top: the row was tried again and the
  tool is still 1.6d.
- ``rtl`` failed on the pending row ``bomarea_exu:rtl``, under which
  nothing fails; the row is removed.
- ``frozen`` could not run, since the base top has no final layout for it
  to compare with.
- ``record`` failed on ``excepted_endpoints``, 432 against the 436 of
  ``top-shuffle-5``, whose RTL was the earlier one.

The revision's lane pair
~~~~~~~~~~~~~~~~~~~~~~~~

The misses of ``clean-1229``'s revision lane pair (output setup -14.1 ps on
``op_data[92]``, hold -2.2 ps at FF on check bus inputs) sit on registers
that hang on the far leaves of ``clkbuf_4_15__f_clk_regs``. The resizer
does not change a register's flavour, and the three ECO rounds read these
inputs' hold a few picoseconds off sign-off. ``scripts/threshold_swaps.tcl``
opens sign-off's own timing session of a corner and either proposes
threshold swaps for hold (greedy, the fastest buffer of the worst path
one flavour slower, until every path holds 0.5 ps) or applies a list and
reports the worst slacks. On the sign-off session at SS, ``op_data[92]_reg``
as ``SDFHx1`` L instead of R read +17.5 ps (from -14.13 ps). At FF the
script proposed 20 hold buffer swaps (18 SL to L, two of them on to R). A
first list with a 1.5 ps hold margin (28 swaps) left ``rot_word_q[82]``
at -1.01 ps of setup at SS, since a buffer's swap costs about four times
as much setup at SS as it gains hold at FF, so the margin was lowered.

.. list-table::
   :header-rows: 1

   * - session (sign-off's parasitics and SDC)
     - as routed
     - with the 21 swaps
   * - func SS, setup / hold
     - -14.13 / +13.16 ps
     - +1.46 / +13.16 ps
   * - func FF, setup / hold
     - +87.32 / -2.20 ps
     - +87.32 / +0.53 ps
   * - func TT, setup / hold
     - +56.45 / +12.69 ps
     - +65.11 / +12.69 ps
   * - shift SS and FF, hold
     - +13.16 and -2.20 ps
     - +13.16 and +0.53 ps

``4d28ab5`` adds the list as the revision's ``flow/exu_lanepair/swaps.tcl``
(``eco/shuffle/swaps.patch``), which the final stage applies; the flavours
share their footprint, so only the final stage, the GDS and the views ran
again (8 min). ``signoff run signoff/exu_lanepair.toml`` then passed:
SIGNOFF PASS, 28 passed, setup +1.46 ps, hold +0.53 ps, cell area
5,385.6 um\ :sup:`2`, ``record`` passed. The mutants check passed with two
survivors in its sample (``rtl/exu_lanepair.sv`` line 264, a guest mask
bit inverted, and ``rtl/exu_collector.sv`` line 34, a source enable stuck
at 1), which no test of this session was written for.

The revision's top was laid out on the lane pair's views from before the
swaps; its sign-off above read the views after them.

.. figure:: top-shuffle-1229.png

   The revision's routed top of ``clean-1229`` (``flow/lib/image.py`` on
   its final DEF): the lane pairs' M7 straps, the south and west strips and
   the channels.

A later ``make`` of the top's picture in the revision copy took the lane
pair's new views as a reason to lay the top out again and re-ran its
floorplan to tree stages (20:25 to 20:31 UTC) before it was stopped in the
global route. Those stages' databases and logs are therefore not the ones
from which the routed and signed-off layout above was made; that layout,
its final stage and its sign-off folders are untouched, and the
``before repair`` figures above were read before.

The project's own checks ran in the revision copy on these layouts:
``scripts/scan_shift.py`` passed on all three levels (the top's 24 chains
and the lane pair's four in 1,648 shift cycles each),
``scripts/reset_xcheck.sh --netlist`` passed (no unknown control output
over 320 cycles), and ``scripts/flat_timing.sh`` passed, meeting setup and
hold in both modes at both corners. Its skew across level boundaries still
misses DR-14's 30 ps on the worst paths: 61.5 ps from the top to the lane
pairs at SS, and mean arrivals 37.4 ps apart at FF (top 337.6 ps,
``g_lp[0]`` 375.0 ps).

The base top
~~~~~~~~~~~~

``024462f`` gives the base top the revision's two blockages beside the
check partition and its layer adjustments (M7 0.0, M5 0.15), with which
the revision's top had routed. The global route then ended with no
overflow (533,127 um of wire), but before repair it read -1,712.6 ps at SS
and -1,271.2 ps at FF, against the revision's -783.3 and -288.0 ps. The
worst paths are wire delays on nets from the south strip to logic that
the placer put up the west strip: ``place4307`` (``BUFx3``, 36 loads,
36.0 fF) took 1,185.8 ps on the way from ``check_reg[6]_reg`` to
``u_issue.blocked_reg``, and ``place2704`` (``BUFx2``, 101.9 fF) 1,256 ps
into ``u_scoreboard.reserved[201]_reg``; 952 pins were over the slew
limit, up to 3,287 ps at the SE pins of ``u_scoreboard.reserved``
registers (a probe of the same global route on the tree database, outside
the flow).

That run's repair on the global route (``route.tcl``) took 111 minutes:
repair_design put in 1,033 buffers, setup repair ended at -191.0 ps, and
the legalization after the hold repair stopped the stage with
``DPL-0036`` on one buffer (``wire8718``). A probe outside the flow then
took the plain floorplan (no blockages beside the check partition) with the
new layer adjustments through the same stages to the tree, in a scratch
copy with the partitions' views, and ran the same global route: no
overflow, and -237.4 ps at SS before repair. With M7 whole over the check
partition, the nets from the channel west of it to ``g_lp[2]``, which gave
the first run's 36 overflows at zero capacity, cross it on M7, and the
issue and scoreboard logic stays in the south strip. ``e4bb0ea`` and
``93d6054`` therefore take the blockages out of the base again and give the
revision its own ``plan.patch`` back, so that the revision's top keeps the
floorplan that it was laid out on; the base keeps the adjustments.

.. list-table::
   :header-rows: 1

   * - base top, global route
     - overflow
     - wire
     - SS before repair
     - after repair
   * - plain floorplan, adjustments 0.25 (``d9c5188``)
     - 172
     - 420,621 um
     - not reached
     - not reached
   * - blockages beside the check partition, 0.25 (``2b311d5``)
     - 325
     - 598,300 um
     - not reached
     - not reached
   * - blockages, M7 0.0 and M5 0.15 (``024462f``)
     - 0
     - 533,127 um
     - -1,712.6 ps
     - -191.0 ps, then ``DPL-0036``
   * - plain floorplan, M7 0.0 and M5 0.15 (``93d6054``)
     - 0
     - 407,651 um
     - -237.4 ps
     - -14.3 ps (one endpoint, ``lw_inject[2]_reg``), hold met

The base top at ``93d6054`` then ran from its floorplan: the global route
and its repair took 36 minutes and ended at -14.3 ps at SS on one path
(``u_load_table.beat_head_reg`` to ``lw_inject[2]_reg``, whose capture
clock comes 104 ps before the launch), with hold met. The detailed route
took 21 minutes and ended with no violation. On its extraction the first
ECO round read -18.8 ps (TNS -50.3 ps) at SS and no hold miss, and its
route left one M2 spacing marker between ``eco_split_net_9_eco_4`` and
``g_lp[3]``'s outline at (223.05, 53.80) um. That net runs from a split
buffer at (268.9, 22.4) um in the south strip to ``sr_set[1]`` on the
south edges of ``g_lp[3]`` and ``g_lp[2]``, up the channel east of the
check partition. The retry of ``ebd66d9`` routed it again with the 35
rule nets and 2,497 M2-pin nets and left the same marker after 60
iterations, so the stage stopped, at 19:51 UTC. A probe retry outside the
flow with another router seed (7 instead of 42) left the same marker at
the same place after 60 iterations, so the seed is not the cause.

Fourth session on ``clean-1229``
--------------------------------

The base top's first ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The marker stayed because the net had nowhere else to go, not because of
the seed. Its route climbs the last M3 track beside ``g_lp[3]``'s west
edge (x = 223.029 um, the outline being at 223.056 um) from the south
strip to y = 53.811 um, and there drops to M2 to move west. The via's M2
line end comes to 223.043 um, 13 nm from the partition's outline
obstruction.

``daafe5b`` made the retry route again every net whose guides come within
2 um of a marker as well (132 nets). That retry ended with the same marker at the same coordinates. ``b7ea280`` then has the
retry block the last track beside the partition edge that a marker lies
on, for the edge's whole length, on each layer of the partition's
obstruction that runs along that edge (here M3 and M5 beside ``g_lp[3]``'s
west edge). It routes again every net whose guides reach the blocked
tracks, and takes the blockages out before the database is saved. The
retry log reads::

   ECO retry: last M3 track blocked along the west edge of g_lp\[3\].u_lp
   ECO retry: last M5 track blocked along the west edge of g_lp\[3\].u_lp
   ECO retry: 395 nets near the markers and the blocked tracks routed again
   ECO retry: 35 nets with a non-default rule and 2491 that enter an M2 pin on M2 routed again
   [INFO DRT-0199]   Number of violations = 0.

The route took 16.6 minutes and ended after the third optimization
iteration. ``9_eco.odb`` was saved at 22:29 UTC.

.. list-table::
   :header-rows: 1

   * - first ECO round's route, base top
     - nets routed again
     - markers left
   * - ECO route (``93d6054``)
     - changed nets, rule nets, M2-pin nets
     - 1 (M2, ``g_lp[3]`` outline)
   * - retry (``ebd66d9``)
     - marked net, 35 rule nets, 2,497 M2-pin nets
     - 1, the same
   * - probe retry, seed 7
     - the same
     - 1, the same
   * - retry with neighbours (``daafe5b``)
     - and 132 nets within 2 um
     - 1, the same
   * - retry with the edge's last tracks blocked (``b7ea280``)
     - and 395 nets near the blocked tracks
     - 0

The base top's layout and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``9_eco.odb`` saved, ``make`` continued the base top from its first
round's extraction. The flow's own slack reads:

.. list-table::
   :header-rows: 1

   * - stage, base top
     - SS before the stage's repair
     - FF
     - pins over the slew limit
     - route
   * - ECO round 1 (``9_eco``)
     - -18.8 ps (TNS -50.3 ps)
     - met
     - not listed
     - 1 marker, 0 after the retry
   * - ECO round 2 (``10_eco``)
     - met
     - met
     - 49, then 15 after sizing; 17 nets split
     - 0 (98 changed nets)
   * - ECO round 3 (``11_eco``)
     - met
     - met
     - 4, then 1 after sizing; 3 nets split
     - 0 (10 changed nets)
   * - final
     - met
     - met
     -
     -

The two later rounds took 20 and 19 minutes, and the final stage, GDS and
views were written at 00:42 UTC. ``signoff run signoff/bomarea_exu.toml
-j 8 --record`` then ended in SIGNOFF OPEN with ``ir`` as the only open
check (27 passed)::

   PASS  slack        30 of 30 items passed, 90 s
   OPEN  ir           0 of 2 items passed, 750 s
   PASS  drc          3 of 3 items passed, 1865 s
   PASS  levels       2 of 2 items passed, 0 s
   figures: ... setup_slack_ns=0.011152 hold_slack_ns=0.001847 timed_endpoints=20959 exceptions=8 excepted_endpoints=432 ...
   SIGNOFF OPEN bomarea_exu (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup is met by 11.2 ps and hold by 1.8 ps. The IR row was tried again
with signoff 1.6d and read 1.9993% on VDD and 1.9196% on VSS at
``g_lp[2]``, the same as before. ``scripts/ir_spread.tcl`` on this layout
reads 0.25% on VDD (``g_lp[1]``'s pins) and 0.20% on VSS (top cells).
The mutant check passed with three survivors in its sample, and no test
was written for them: ``exu_reset.sv:36`` (``hrst_sync_n`` inverted in the
AHB slave's reset, which only differs while ``hresetn`` is low),
``exu_check.sv:64`` (an operand valid stuck at 1 in its reset branch) and
``exu_release_queue.sv:63`` (a reset constant of the queue's head).

The project's own checks on the same build all passed:

- ``scripts/scan_shift.py bomarea_exu``: 24 chains, 1,647 shift cycles.
- ``scripts/reset_xcheck.sh --netlist``: no unknown control output over
  320 clk cycles.
- ``scripts/check_layout.py``: every layout target met.
- ``scripts/flat_timing.sh``: setup and hold met in both modes at both
  corners. DR-14 is still missed. The mean register arrivals at SS lie
  within 27.2 ps (top 591.9 ps, check 592.3 ps, lane pairs 583.9 to
  611.1 ps), at FF within 32.5 ps (top 319.5 ps, ``g_lp[2]`` 352.0 ps),
  and the worst path's skew is 61.3 ps (lane pair to top, SS).
- ``scripts/compare_revisions.py build build/rev/shuffle/build``: LAYOUTS
  SAME (die, partition outlines, 32 SRAM placements, 800 top pins).

The picture ``runs/top-base-1229.png`` is the flow's image of this
layout's final DEF.

The revision's top, signed off again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the base top final, the revision's top (laid out in the second
session, unchanged since) ran ``signoff run signoff/bomarea_exu.toml -j 6
--record`` in its copy, beside the base top's run. ``frozen`` now passes
against the base's final layout, and the run ends in SIGNOFF OPEN with
``ir`` as the only open check (28 passed)::

   PASS  frozen       3 of 3 items passed, 116 s
   PASS  slack        30 of 30 items passed, 146 s
   OPEN  ir           0 of 2 items passed, 766 s
   PASS  drc          3 of 3 items passed, 2442 s
   SIGNOFF OPEN bomarea_exu-shuffle (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The IR row reads 2.0181% on VDD and 1.9376% on VSS at ``g_lp[2]``. The
mutant check passed with two survivors (``exu_reset.sv:36`` and
``exu_release_queue.sv:63``, as in the base). Both tops' figures were
written to ``runs/signoff.csv`` by ``--record``, since the RTL change moved
``excepted_endpoints`` from 436 to 432.

``make handoff`` on this build then passed the base's source check (every
file there and matching its sign-off run) and stopped at the revision's
check partition: its typical timing view is older than its ``final.odb``,
and the sign-off SPEFs in its sign-off folder were not written by the run
that ``report.json`` records. That was not followed up, because the top's
RTL changes again below. No hand-off was written and
``handoff/MANIFEST.txt`` stays that of release 1.0.

Two loads of one register
~~~~~~~~~~~~~~~~~~~~~~~~~

Every layout of this build predates ``4029807``. With the hold for a
refused load beat (``789110d``), the unit hung on two loads of one
register: the younger load's slot-0 beat was refused while it matched the
older load's table entry and was marked, the older load's own slot-0 beat
then freed that entry, and the marked beat waited for its load to leave
the issue register while its mark held every instruction there.
``4029807`` lets the mark hold issue only while its beat matches a table
entry. The load table's other logic is unchanged, so the bound of the
order table stands, and ``case=load_bound`` still passes (local bench run
of ``load_bound``, ``directed`` and ``loads_mixed`` at ``4029807``).
Both revisions' tops must be laid out and signed off again on it; the
partitions do not change.

``case=load_pair`` (``2f7e5fb``) gives the failing input: six FFMA into
banks 1 and 2, two loads of w4 r1 and a store of it, the older load's
beats taken in slot order 2, 3, 1, 0 at T + 5, 6, 26 and 30. On the RTL
before ``4029807`` it hung at both lane counts::

   load_pair      FAIL    1.4 s
       ERROR cycle 734 hclk 195 (783.791 ns): load beat warp 4 reg 1 slot 2 not taken within 91 cycles
       ERROR cycle 4589 hclk 1223 (4895.920 ns): instruction 00000000ffffffff00004121 not taken for 4000 cycles

On ``4029807`` it passes, and so do the other runs: ``run_bench.sh`` 17 of
17, ``run_lanes2.sh`` 15 runs with its one listed miss
(``release_meet``), and ``run_shuffle.sh`` at ``LANES`` = 1.

New layout of both tops
~~~~~~~~~~~~~~~~~~~~~~~

Both tops were started again on ``4029807`` in ``clean-1229`` at 01:27
UTC, the base with ``make`` and the revision in its copy, after the first
layouts' databases and sign-off folders were kept outside the build. The
partitions' stages were left as they were. The base top's synthesis gives
22,209 cells (2,866.8 um2). Both global routes ended with no overflow
(base 402,625 um, revision 454,169 um of wire). Repair on the global route
took the base from -109.2 ps to met at SS, and the revision from -501.3 ps
to -37.6 ps, on the CSR counter path in the west strip
(``u_csr.request_index[1]_reg`` to ``u_csr.u_regs.count[1][11]_reg``).

Both detailed routes ended with no violation (base at 02:32 UTC, revision
at 02:37 UTC). On their extraction the first ECO round read -6.8 ps (TNS
-35.3 ps) on the base and -11.8 ps (TNS -15.7 ps) on the revision at SS,
with the fast corner met, and started its repair.
Both first rounds routed with no violation and no retry (base at 02:52
UTC, revision at 02:57 UTC), and on their own extraction the second round
read setup and hold met at both corners on both tops. The second rounds
were stopped when that session landed at about 03:10 UTC. The stages up
to ``9_eco`` were saved in ``clean-1229``, and both tops were continued
from there in the next session.

Both tops finished on 4029807
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On 2026-12-30 ``make`` ran both tops again from ``9_eco`` in
``clean-1229``, with ``-o`` on the ECO scripts so that no partition stage
was remade (``make -n`` showed only the top's stages from ``10_eco``). In
both later rounds the repair found no setup or hold violation at either
corner and only sized drivers over the slew limit:

.. list-table::
   :header-rows: 1

   * - ECO round
     - base top
     - revision's top
   * - 2 (``10_eco``)
     - 22 slew repairs; the route left one marker, M2 spacing at
       ``g_lp[3]``'s outline (``eco_split_net_10_eco_3``), 0 after the
       retry of ``b7ea280``
     - 41 slew repairs; routed with no violation
   * - 3 (``11_eco``)
     - 3 slew repairs, 2 nets split and 2 loads of ``rd_imm[31]`` and
       ``rd_mask[7]`` buffered; routed with no violation
     - 3 slew repairs; routed with no violation
   * - final
     - met at both corners, written at 04:56 UTC
     - met at both corners, written at 04:35 UTC

The base's marker was the one that ``b7ea280`` was written for::

   Error: eco.tcl, 865 ECO: the route left 1 violations (build/bomarea_exu/reports/10_eco_drc.rpt)
   violation type: Metal Spacing
       srcs: inst:g_lp\\[3\\].u_lp net:eco_split_net_10_eco_3
       bbox = (223.0430, 53.8380) - (223.0560, 53.8560) on Layer M2

and the retry's route went from 5,345 markers to 0 in five iterations.

The starved hold in the mutant draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sign-off runs of the new tops (stopped before their DRC) passed
the mutant check, but with a new control survivor in both revisions::

   note: survivor 106 (control): rtl/exu_load_table.sv:180: u_load_table.starved stuck at 0

The design's bench holds its twelve runs, the limit, and none of them
refuses a beat for long, so nothing in the sign-off bench depended on the
hold. ``case=load_bound`` fails on that mutant (RTL with ``starved`` tied
low, local bench run)::

   load_bound     FAIL    1.5 s
       ERROR cycle 1034 hclk 275 (1103.801 ns): load beat warp 7 reg 27 slot 2 not taken within 91 cycles

``f854b70`` lists ``case=load_bound`` and ``case=load_pair`` as an extra
bench of the top's sign-off, which counts for coverage and mutants. Both
tops were signed off again with it, and the survivor was caught.

Sign-off of every level on the final RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions' layouts did not change, but their sign-off runs record
the whole RTL and the bench, so each was run again with ``--record``: the
base's on ``ec996a8`` (``load_pair`` and ``4029807``), the revision's on
``ec996a8`` and once more on ``f854b70``, because refreshing the
revision's copy from ``make_revision.sh`` put back the committed
``runs/signoff.csv`` over the rows of their first runs. The tops were run
on ``f854b70``. Every run read the layouts above:

.. list-table::
   :header-rows: 1

   * - level
     - base
     - shuffle revision
   * - lane pair
     - SIGNOFF PASS, 26 passed, +9.5 / +4.0 ps
     - SIGNOFF PASS, 27 passed, +1.5 / +0.5 ps
   * - check partition
     - SIGNOFF PASS, 25 passed, +11.3 / +17.6 ps
     - SIGNOFF PASS, 26 passed, +8.1 / +11.3 ps
   * - top
     - SIGNOFF OPEN, 27 passed, ``ir`` open, +15.8 / +6.8 ps
     - SIGNOFF OPEN, 28 passed, ``ir`` open, +11.6 / +11.2 ps,
       ``frozen`` passed

The tops' lines::

   OPEN  ir           0 of 2 items passed, 758 s
           fail drop/VDD: 1.9993 % (at most 1), 14 mV at g_lp[2].u_lp (309.348, 145.557)
           fail drop/VSS: 1.9196 % (at most 1), 13.4 mV at g_lp[2].u_lp (309.348, 145.173)
   figures: ... cell_area_um2=3839.6 wire_length_um=3.5237e+05 power_mw=171.61 ... setup_slack_ns=0.015791 hold_slack_ns=0.006798 ...
   SIGNOFF OPEN bomarea_exu (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

   OPEN  ir           0 of 2 items passed, 888 s
           fail drop/VDD: 2.0181 % (at most 1), 14.1 mV at g_lp[2].u_lp (309.348, 145.557)
           fail drop/VSS: 1.9376 % (at most 1), 13.6 mV at g_lp[2].u_lp (309.348, 145.173)
   figures: ... cell_area_um2=3914.4 wire_length_um=3.9327e+05 power_mw=174.09 ... setup_slack_ns=0.011633 hold_slack_ns=0.011166 ...
   SIGNOFF OPEN bomarea_exu-shuffle (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The IR figures are those of the earlier layouts to the fourth digit, as
the check draws the partitions' current at their pins. The mutant check
left ``exu_reset.sv:36``, ``exu_check.sv:64`` and
``exu_release_queue.sv:63`` in the base (two of them in the revision),
the survivors of the earlier runs, with no test written for them.

Own checks
~~~~~~~~~~

On the base build, all passed:

- ``scripts/scan_shift.py bomarea_exu``; ``scripts/reset_xcheck.sh --yosys``
  and ``--netlist``; ``scripts/check_layout.py`` (SLVT 1.0% at the top,
  2.9% of 186,924 cells in the design).
- ``scripts/ir_spread.tcl``: 0.25% on VDD (``g_lp[1]``'s pins) and 0.25%
  on VSS (top cells, 0.17% at the partitions' pins).
- ``scripts/flat_timing.sh``: setup and hold met in both modes at both
  corners. DR-14 is still missed: the mean register arrivals lie within
  16.8 ps at SS (top 582.5 ps, check 587.1 ps, lane pairs 578.5 to
  595.3 ps) and within 36.3 ps at FF (top 313.0 ps, ``g_lp[0]``
  349.3 ps), and the worst path's skew is 60.0 ps (top to lane pair, FF;
  55.5 ps at SS).
- ``scripts/compare_revisions.py build build/rev/shuffle/build``: LAYOUTS
  SAME.

On the revision's build the same checks gave:

- ``scripts/scan_shift.py bomarea_exu`` and ``scripts/reset_xcheck.sh
  --netlist``: passed. ``--yosys`` fails as listed (``sb_release_valid``,
  ``fault_valid`` and ``st_valid`` unknown).
- ``scripts/ir_spread.tcl`` (with ``BLOCK_MW`` from the revision's
  partition runs, since their sign-off folders carry the revision's name):
  0.25% on VDD and 0.17% on VSS at the partitions' pins, 0.20% at the top's
  cells.
- ``scripts/flat_timing.sh``: setup (+1.5 ps at SS, in the lane pair) and
  hold (+8.9 ps at FF) met. DR-14: mean arrivals within 24.4 ps at SS (top
  621.1 ps, check 613.6 ps, lane pairs 617.1 to 638.0 ps) and 40.2 ps at FF
  (top 334.6 ps, ``g_lp[0]`` 374.8 ps), 61.9 ps on the worst path (top to
  lane pair, FF).
- ``scripts/check_layout.py``: fails on the check partition's starting
  utilization (62.9% against about 52%), as listed.

``runs/signoff.csv`` now holds these runs' figures for all six levels.
Before, the partitions' rows were those of earlier runs, although the
README quoted ``clean-1229``'s.

Hand-off
~~~~~~~~

The first ``make handoff`` stopped at the revision's check partition::

   handoff: revision shuffle, exu_check: the sign-off run does not match the files:
     build/exu_check/abstract/exu_check_typical.lib: older than build/exu_check/final.odb

Its final stage had been run again on 2026-12-29, and only the slow and
fast views with it. ``make ... abstract`` wrote the typical view again,
with the same content byte for byte, so the revision's top sign-off, which
records that file, still matches. ``make handoff`` then passed at
``f854b70`` for both revisions, with no unconstrained endpoint in either
mode of any level's SDC (``sdc_check.txt``), and wrote
``handoff/MANIFEST.txt`` (release 1.1, ``doc/release-1.1.rst``).
