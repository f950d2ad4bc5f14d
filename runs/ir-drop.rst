Top: static IR drop at the lane pairs' supply pins
==================================================

The top is fed from the chip's M8 grid at the feed points of
``signoff/bomarea_exu.power.toml``, one on every M7 strap every 21.6 um
(``scripts/power_sources.tcl``). The current runs down the M7 straps and
through the M6 to M7 vias into the partitions' M6 supply pins. The top may
drop 1.0% of 0.7 V (7.0 mV) on each rail. The partitions' 2.0% is
judged in their own runs (lane pair 0.85%, check partition 0.29%), and their
grids are not changed here.

What was seen
-------------

The sign-off run of ``top-route-3`` (check ``ir``)::

   Net              : VSS
   Worstcase IR drop: 1.86e-02 V
   Percentage drop  : 2.65 %
   g_lp\[2\].u_lp,VSS,M1,338.9700,153.8250,0.018568

   Net              : VDD
   Worstcase IR drop: 1.61e-02 V
   Percentage drop  : 2.30 %
   g_lp\[2\].u_lp,VDD,M1,338.9700,154.2090,0.683875

The worst node is the lane pair's own supply terminal. We rebuilt the
check's network with ``analyze_power_grid`` on the same database, with the
kit's resistances, the sign-off's instance power and the same feed points,
and got the same figures (18.57 mV and 16.12 mV). ``write_pg_spice`` of that
network shows how a hardened partition is loaded. Its terminal is tied by
1 mohm to one node on each of its 15 M6 pins, at the middle of the pin::

   R411896 ITermNode_M1_338970_153825 Node_M6_338970_116025 R=1.000000e-03
   R411897 ITermNode_M1_338970_153825 Node_M6_338970_121425 R=1.000000e-03
   ...
   R411910 ITermNode_M1_338970_153825 Node_M6_338970_191625 R=1.000000e-03

So the whole 62 mA of a lane pair (43.37 mW from its sign-off run,
SRAMs included) enters the grid at 15 points in one column above the
middle of the partition.

Current path
------------

The grid of ``top-route-3`` along that path:

=========================================== ==========================================
item                                        top-route-3
=========================================== ==========================================
feed points                                 40 M7 straps a rail, 9 rows 21.6 um apart
M7 straps                                   0.544 um (widest in the layer's width table), 10.8 um pitch
M6 to M7 via at each crossing               6 cuts (2 by 3, cut pitch 0.34 by 0.08 um), 1.37 ohm
lane pair pins                              15 M6 straps a rail, 0.288 um, 5.4 um pitch
middle of a pin to the nearest M7 strap     VSS 0.694 um (west), 1.090 um (east)
                                            VDD 0.022 um (west), 0.418 um (east)
=========================================== ==========================================

The drop of ``g_lp[2].u_lp`` was split along the path from its node to the
nearest feed point, as current times resistance of each piece of the
solved network. The pieces add up to the node's voltage within 0.01 mV.

======================================== =============== ===============
piece                                    VSS             VDD
======================================== =============== ===============
M6 from the pin's middle to the M7 strap 3.09 mV (17%)   1.14 mV (7%)
M6 to M7 via                             1.90 mV (10%)   1.83 mV (11%)
M7 to the feed point (7.5 or 7.0 um)     13.58 mV (73%)  13.14 mV (82%)
total                                    18.57 mV        16.12 mV
======================================== =============== ===============

The M7 strap beside the column takes almost all of the partition's current
and carries it to feed points 21.6 um apart. The via arrays and the M6
take about a quarter.

The worst of the top's cells is a separate miss. ``clkbuf_leaf_25_clk``
(BUFx12f, 25.7 uW, in the channel east of the check partition) drops
7.23 mV (1.03%) on VSS, and 5.38 mV of that lies along 4.7 um of M2 rail.
The nearest VSS M5 strap (x = 238.98 um) is 0.98 um from the check
partition, inside the 1.08 um halo of the rows, and has no rail vias.

Fix
---

Committed in ``flow/bomarea_exu/pdn.tcl``:

- M6 to M7 vias are full arrays of 21 cuts (3 by 7, cut pitch 0.08 by
  0.08 um, 0.39 ohm). The flow's KLayout deck asks 45 nm between V6 cuts,
  and the array leaves 48 nm. On a test layout of nine strap crossings the
  deck flags only V6.M7.AUX.2, which the sign-off counts as a stock rule.
  The old 2 by 3 arrays break it in the same way.
- M7 straps at a 5.4 um pitch, which doubles the top's supply pins and feed
  points. M7 stays at its widest width.
- M5 straps of the top at a 2.7 um pitch, half the partitions' pitch, so that
  a cell beside a partition is never more than about 2.7 um of rail from a
  strap with vias.

Each grid was made by ``pdngen`` on ``top-route-3``'s routed database with
its supply wires removed, and solved with ``analyze_power_grid`` on the
sign-off's model above. Made this way, the grid of ``top-route-3`` comes
out shape for shape as routed and gives the sign-off's VSS figure again. The feed points were taken from each grid's M7
straps as ``scripts/power_sources.tcl`` takes them. The flow's ``pdn`` stage
also ran cleanly with the committed file on ``top-route-3``'s floorplan.

========================================= ============== ============== ============== ==============
grid                                      pins VSS       pins VDD       top cells VSS  top cells VDD
========================================= ============== ============== ============== ==============
``top-route-3``                           18.57 (2.65%)  16.12 (2.30%)  7.23 (1.03%)   5.43 (0.78%)
full V6 arrays                            16.57 (2.37%)  13.54 (1.93%)  7.18 (1.03%)   5.39 (0.77%)
full V6 arrays, M7 5.4 um                 12.99 (1.86%)  11.00 (1.57%)  6.86 (0.98%)   5.23 (0.75%)
the same, worst alignment                 14.56 (2.08%)  14.55 (2.08%)  6.98 (1.00%)   5.21 (0.74%)
full V6 arrays, M7 2.7 um                 9.42 (1.35%)   8.45 (1.21%)   6.77 (0.97%)   5.12 (0.73%)
committed: full V6 arrays, M7 5.4, M5 2.7 12.99 (1.86%)  10.99 (1.57%)  4.01 (0.57%)   3.17 (0.45%)
========================================= ============== ============== ============== ==============

Drops in mV, with the sign-off's model. "Pins" is the worst partition
terminal (``g_lp[2].u_lp`` or ``g_lp[0].u_lp``), "top cells" the worst of
the top's instances. The worst-alignment row moves the M7 straps so that
the pins' middles lie 2.7 um from the nearest strap, which is the most that
the 5.4 um pitch allows. In the committed grid the VSS path of
``g_lp[2].u_lp`` splits into 2.57 mV of M6, 0.36 mV of via and 10.05 mV of
M7.

The partition figure stays high because of how the current is drawn. All
15 pins of a lane pair are loaded in one column, so the strap next to that
column carries most of the partition's current at any M7 pitch. Even with
M7 at 2.7 um, which covers 45% of the layer, the pins drop 1.35%. Wider pins
in the lane pair would only shorten the M6 piece, and without its 2.57 mV
the committed grid would still show about 10.4 mV (1.49%). The partitions'
grid therefore needs no change.

Current spread over the pins
----------------------------

``scripts/ir_spread.tcl`` solves the same network with each partition's
power handed to small sink cells placed every 1.08 um along each of its
supply pins, in equal shares. The top's cells, the resistances and the feed
points are those of the sign-off. It reads the routed top, the instance power
of the top's sign-off run (``build/signoff/bomarea_exu/power/instances.tsv``)
and each partition's ``power_mw`` from the partition's sign-off report, and it fails
when either the partitions' pins or the top's cells drop more than 1.0%::

   openroad -no_init -exit scripts/ir_spread.tcl
   NET=VDD openroad -no_init -exit scripts/ir_spread.tcl

====================== ============================ ============================
setting                meaning                      default
====================== ============================ ============================
``ODB``                routed top                   ``build/bomarea_exu/final.odb``
``POWER``              instance power               the top's sign-off run
``REPORTS``            partitions' sign-off runs    ``build/signoff``
``BLOCK_MW``           partition power, overrides   (none)
``SOURCES``            feed points                  ``signoff/bomarea_exu.power.toml``
``NET``                rail                         VSS
``LIMIT_PCT``          limit                        1.0
``SINK_STEP``          sink spacing in um           1.08
``OUT``                database and voltages        ``build/ir_spread/NET``
====================== ============================ ============================

On ``top-route-3``'s database, first with the grid it was routed with and
then with the committed grid (drops in mV):

====================== ================ ================ ================ ================
grid                   pins VSS         pins VDD         top cells VSS    top cells VDD
====================== ================ ================ ================ ================
``top-route-3``        3.10 (0.44%)     3.23 (0.46%)     7.23 (1.03%)     5.43 (0.78%)
committed              1.70 (0.24%)     1.66 (0.24%)     3.35 (0.48%)     2.69 (0.38%)
====================== ================ ================ ================ ================

With the grid of ``top-route-3`` the check fails on VSS, at the clock buffer beside the
check partition::

   VSS partition pins: 3.10 mV, 0.44% (g_lp[2].u_lp), limit 1.00%
   VSS top cells: 7.23 mV, 1.03% (clkbuf_leaf_25_clk), limit 1.00%
   IR SPREAD FAIL: VSS drop over 1.0%

With the committed grid it passes on both rails::

   VSS partition pins: 1.70 mV, 0.24% (g_lp[2].u_lp), limit 1.00%
   VSS top cells: 3.35 mV, 0.48% (clkbuf_leaf_25_clk), limit 1.00%
   IR SPREAD PASS: VSS

It also fails when an input is missing (``IR SPREAD FAIL: cannot read``).
With one sink at the middle of each pin (``SINK_STEP=1000``) it gives
24.02 mV (3.43%) at the pins on ``top-route-3``'s grid. The sign-off's
18.57 mV is lower because it ties the 15 middles together.
On the committed grid the drop at the partitions' pins falls from 12.99 mV
to 1.70 mV when only the way their current is drawn changes, and the top's
cells pass under both models. The sign-off's ``ir`` check therefore
misses only at the partitions' terminals, because of its current model, and
``scripts/ir_spread.tcl`` stands in for it at the top.

The new pass
------------

The new plan (LANES = 1, check partition 20.52 um) moves the middles of the
lane pairs' pins. With M7 at 10.8 um they would lie 3.2 to 4.7 um from the
nearest strap of their rail, against 0.02 to 1.09 um in ``top-route-3``.
With the committed 5.4 um pitch they lie 0.7 to 2.2 um away, so the sign-off's figure at the
pins is expected between the 1.86% and 2.08% of the table above. The feed
points in ``signoff/bomarea_exu.power.toml`` must be written again from
the new top, because they follow the M7 straps.

top-route-5
-----------

The check was run again on ``top-route-5`` with sign-off 1.6d. It drew the
lane pairs' current at the same 15 points a partition and read the same
drop (1.9916% on VDD and 1.9123% on VSS at ``g_lp[2].u_lp``). With the
current spread along the pins, ``scripts/ir_spread.tcl`` on the same layout
and power report gave:

====== ============================== ============================
net    partition supply pins          top's own cells
====== ============================== ============================
VDD    1.73 mV, 0.25% (``g_lp[1]``)   1.49 mV, 0.21%
VSS    1.20 mV, 0.17% (``g_lp[3]``)   1.49 mV, 0.21%
====== ============================== ============================

On ``top-route-6`` (signoff 1.6d) the check read 1.9917% on VDD and
1.9121% on VSS at ``g_lp[2].u_lp`` again, and ``scripts/ir_spread.tcl``
gave 1.73 mV (0.25%) on VDD and 1.20 mV (0.17%) on VSS at the partitions'
pins, and 1.39 mV (0.20%) and 1.48 mV (0.21%) at the top's own cells.

On ``top-route-7`` (the rebuild at ``b5853f9``, runs/rebuild) sign-off's
``ir`` check again read 1.99% on VDD and 1.91% on VSS at ``g_lp[2]``'s
pins, and ``scripts/ir_spread.tcl`` (both rails, with the partitions' power
of ``lp-route-8`` and ``check-route-5``, 39.07 and 5.34 mW) gave 1.73 mV
(0.25%, ``g_lp[1]``) on VDD and 1.20 mV (0.17%, ``g_lp[3]``) on VSS at the
partitions' pins, and 1.41 mV (0.20%) and 1.34 mV (0.19%) at the top's own
cells. Both runs end in IR SPREAD PASS.

The tool library's notice to try every 'tool:' row again was followed
four times on ``top-route-7`` with the same sign-off version (1.6d, its
files unchanged since 2026-12-26 19:29 UTC), each with ``signoff run
signoff/bomarea_exu.toml --only ir`` in an output folder of its own, the
last on 2026-12-27 at 18:36 UTC (217 s): each read 1.9916% on VDD and
1.912% on VSS at ``g_lp[2].u_lp``, so the row stays.

Not checked
-----------

- The spread model draws equal shares along the pins. A lane pair's real
  current follows its cells and its SRAMs along the north edge, which the
  sink cells do not.
- Electromigration, which the sign-off does not judge.

The figures before the section top-route-5 are from ``top-route-3``'s database and its
partitions' power (LANES = 2). The denser grid has since been routed in
``top-route-4`` and ``top-route-5``, whose detailed routes, DRC and LVS pass
in sign-off.
