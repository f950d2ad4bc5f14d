Top: slew at the partitions' pins
==================================

The partitions' timing views (``write_timing_model``) carry no slew limit
on their pins, so neither the top's repair nor its sign-off judged the
transition that the top delivers to them. Each partition was closed with a
BUFx4 driving its inputs. A probe on ``top-route-5``'s final, with the
flow's extraction at the slow corner, read the slew at every pin of every
net longer than 100 um:

=============== ===================== ===========================
partition       pins above 320 ps     worst
=============== ===================== ===========================
``g_lp[2]``     146                   1,464 ps, ``scan_in[3]``
``g_lp[0]``     38                    552 ps, ``rw_set[0]``
``u_check``     4                     601 ps, ``scan_in[2]``
``g_lp[1]``     1                     468 ps, ``rw_valid``
``g_lp[3]``     1                     538 ps, ``scan_in[0]``
=============== ===================== ===========================

The worst net, from ``wire596`` (a BUFx24 in the west strip) to
``g_lp[2].u_lp/scan_in[3]``, was routed 185 um along the north margin on M2
and 60 um down the channel beside the check partition on M3; its wire took
484 ps. The global route had guided it there
(``7_groute.odb``), although the margins had no global-route capacity
below M7 by a region adjustment. The decode nets into ``g_lp[2]`` ran
along the channel under it on M2 (118 um for ``rd_mask[2]``). These slews
were the cause of the flat timing's 25.9 ps setup miss on ``scan_in[11]``
(``runs/eco-rounds.rst``), where the lane pair's first input buffer took
705 ps.

Fix
---

The top's SDC now sets the kit's 320 ps limit on every pin
(``set_max_transition 320 [current_design]``), which includes the
partitions' pins, so that the placement's and the global route's
``repair_design`` buffer these nets and sign-off judges them.

Before that, five global routes of ``top-route-6`` tried to keep the long
nets off the margins by routing obstructions. Each ended with overflow
after its extra rounds, and each was stopped there:

================================================== ==========
margins closed to routing                          overflow
================================================== ==========
M2 to M6 beside every partition                    1,352
M2 to M6 beside the lane pairs, M2 and M3 above
the check partition                                538
M2 and M3 beside every partition                   147
the same, resistance-aware global route            171
the same, 100 rounds instead of 50                 277
================================================== ==========

With M2 to M6 closed, about 35 nets crossed the check partition itself;
with M4 to M6 open, the last overflows lay at the mouth of the channel
between the check partition and ``g_lp[3]`` (x 213 to 223 um, y 24 to
27 um), one track over in each of about 40 cells. The obstructions were
dropped, and the margins keep ``top-route-5``'s capacity adjustment.

``top-route-6`` with the SDC alone: the placement's repair found 54 slew
violations and buffered 49 nets; the global route's repair found 315 and
inserted 637 buffers in 314 nets. The global route ended with no overflow
and with no setup or hold miss at either corner in the flow's report.

Result
------

``top-route-6`` was routed on 8 threads in 24 minutes with no violation.
The first ECO round timed the lane pairs with the views of the first
version of their second ECO round, the top's second round with the
committed version's, which sign-off also read. The first round found the partitions' clock pins within 10 ps of the top's
registers (-9.6 to +5.4 ps), so it balanced nothing; it added 23 hold
buffers, swapped one cell's threshold and split one net. The second round
found 51 pins above its 270 ps target, sized drivers until 18 were left,
and split 10 nets, most of them from ``g_lp[2]``'s store outputs.

``signoff run signoff/bomarea_exu.toml`` ends in SIGNOFF OPEN: setup
+12.2 ps, hold +10.3 ps, every clock check, DRC, LVS, equivalence, the
bench, the goals and ``levels`` pass. Open are the IR drop (the check's
current model, as before) and slew on two pins:

.. code-block:: text

   eco_split_10_eco_5/A                    0.320000    0.354535   -0.034535 (VIOLATED)
   wire5025/A                              0.320000    0.347115   -0.027115 (VIOLATED)

``eco_split_10_eco_5`` is the second round's buffer on ``st_out_data[67]``,
which ``g_lp[2]``'s store output drives 86 um down to the south strip. Its
place halfway lay over ``g_lp[3]``, and legalization put it in the south
strip beside its loads, so it does not shorten the wire. ``wire5025``
ends a net of 69 um from the south strip up the channel between ``g_lp[0]``
and ``g_lp[1]``. Both stay in ``signoff/pending``.

The second round was run once more from the same first round, with a split
buffer whose halfway place lay over a partition or a macro started at the
driver instead (``defab27``). Its route left one M2 spacing marker at
``g_lp[3]``'s edge on a split net, which the second routing session
(``flow/lib/eco_retry.tcl``, here run for the first time) routed clean in
about 15 minutes. Sign-off's slew check then found 4 pins over the limit,
up to 433.0 ps (``place4192/A``, ``place4083/A``), so the change was taken
back (``eec9ea2``) and the final was made again from the round above. The
sign-off figures above are from that final.

The flat timing (``scripts/flat_timing.sh``, 621 s) on ``top-route-6``:

====== ====== ============ ========= =================================
mode   corner setup WNS    hold WNS  cross-level skew, mean / worst
====== ====== ============ ========= =================================
func   slow   -8.9 ps      0.0 ps    up to 25.4 / 50.6 ps
func   fast   0.0 ps       0.0 ps    up to 24.6 / 49.7 ps
shift  slow   0.0 ps       0.0 ps    as func
shift  fast   0.0 ps       0.0 ps    as func
====== ====== ============ ========= =================================

The two setup misses are the decode paths ``rd_mask[9]_reg`` and
``rd_mask[7]_reg`` to ``g_lp[2].u_lp/rd_mask_q[*]_reg``, through seven
repair buffers of the top, four of them placement buffers of 70 to 139 ps
each, and the lane pair's input and hold buffers. The top's own sign-off,
on the lane pair's timing view, passes them. The levels' mean register
arrivals at SS are 580.0 ps (top), 582.9 ps (check partition) and 569.8 to
586.0 ps (lane pairs), against 577.1 to 626.4 ps on ``top-route-5``; the
mean skew across every level boundary is now within DR-14's 30 ps, and the
worst path's is 50.6 ps.

Rebuild: ``top-route-7``
------------------------

``top-route-7`` is the top built again at ``b5853f9`` from an empty build
folder (runs/rebuild), on the rebuilt partitions ``lp-route-8`` and
``check-route-5``, with two changes since ``top-route-6``:

- Partition captures in the ECO (``0930203``). The lane pair's timing view
  gives an input's setup check as one value, taken at the sharp edge of the
  SDC's driving cell, so the slew that the top brings to the pin does not
  count. On ``top-route-6``, ``rd_mask[9]`` into ``g_lp[2]`` passed the top
  by 21.7 ps on the view and missed the flat timing by 8.9 ps: at 97.5 ps of
  slew on the pin, the view's setup arc read -94.7 ps where the flat paths
  inside the partition (data 157.8 ps, clock 243.1 ps, setup 22.9 ps) give
  -62.4 ps, 30.6 ps of optimism. The ECO's setup repair now sees the
  partitions' clock pins with 35 ps on top of the SDC's 32 ps of setup
  uncertainty; sign-off and the flat timing read the SDC as it is. The same
  commit puts a split buffer of a net of few loads at the point nearest
  halfway along an L-shaped path that lies 2 um clear of every partition
  (``st_out_data[67]``'s buffer had been legalized into the south strip,
  354.5 ps), and splits a net over 100 um whose driver was sized up and
  still reads over 200 ps (``wire5026``'s net, 147 um, 347.1 ps in
  sign-off).
- Up to two more repair passes on the global route while a net is over the
  slew limit or setup misses (``b5853f9``), only at a level with
  partitions.

Stages: the tree put the partitions' registers at 594.5 to 611.4 ps against
the top's 618.7 ps and added 6 balance buffers; the global route read
-282.8 ps before repair; its first repair pass buffered 327 nets (658
buffers) and left 3 slew misses, the second pass buffered 6 nets and left
none, with no setup or hold miss at either corner. The detailed route took
22 min on 8 threads with no violation. The first ECO round read -14.3 ps
with the capture margin (``g_lp[2].u_lp/rd_mask[9]``), sized 7 cells to
+21.0 ps and added 24 hold buffers; it found ``g_lp[2]`` clocked 23.9 ps
after the top's registers and ``g_lp[0]`` 14.4 ps before them, and gave
``g_lp[0]`` one balance buffer. The second round found 30 pins over its
270 ps target, sized 15 drivers, split 6 long nets of sized drivers (105
to 139 um, 246 to 264 ps) and 7 nets of few loads. Both ECO routes ended
with no violation in their first session. From the start of the floorplan
to the views took 1 h 12 min.

``signoff run signoff/bomarea_exu.toml --record -j 6``: setup +14.1 ps,
hold +10.1 ps, every clock check, electrical (slew and capacitance, no pin
over the limit), DRC, LVS, equivalence, the bench, mutants, the goals and
``levels`` pass. The first run failed only its electrical item because
``signoff/pending`` still listed the slew miss, which had gone; with that
row taken out the run was repeated and ended in SIGNOFF OPEN (28 passed;
open: ir) with the same figures. Open is the IR drop, 1.99% on VDD and
1.91% on VSS at ``g_lp[2]``'s supply pins, as on every earlier top, which
stays a fault of the check's current model.

The flat timing (``scripts/flat_timing.sh``, 666 s) on ``top-route-7``
meets setup and hold in both modes at both corners:

====== ====== ============ ========= =================================
mode   corner setup WNS    hold WNS  cross-level skew, mean / worst
====== ====== ============ ========= =================================
func   slow   +14.1 ps     met       up to 41.7 / 69.3 ps
func   fast   met          +9.0 ps   up to 32.5 / 71.0 ps
shift  slow   met          met       as func
shift  fast   met          +9.0 ps   as func
====== ====== ============ ========= =================================

The worst setup paths are ``u_scoreboard.reserved[194]_reg`` (+14.1 ps)
and ``g_lp[2].u_lp/rd_mask_q[9]_reg`` (+14.4 ps, -8.9 ps on
``top-route-6``); the worst hold path is a scan input inside ``g_lp[1]``
(+9.0 ps at FF). The levels' mean register arrivals at SS are 582.9 ps
(top), 595.0 ps (check partition) and 577.6 to 604.1 ps (lane pairs). The
skew across a level boundary is worse than on ``top-route-6`` (worst
50.6 ps): 69.3 ps on the worst lane-pair-to-top path at SS and 71.0 ps on
the worst top-to-lane-pair path at FF, and on average 41.7 ps on the single
top-to-check path and 32.5 ps from the top to the lane pairs at FF. DR-14
therefore stays open (``signoff/pending``); the cause is ``g_lp[2]``, whose
registers sit 21.2 ps after the top's on average at SS, since the ECO's
balance only delays a partition that is early.

The own checks on ``top-route-7`` and the rebuilt partitions: scan shift
passes on every chain of every level (24 chains at the top, 1,647 shift
cycles), the four-state reset check passes (0 unknown control outputs over
320 cycles), and the layout targets pass (SLVT 1.8% of 185,877 cells,
starting utilizations 54.8% and 46.9%, channels 9.96 to 10.01 um).

Excerpt of the flat timing's setup report at SS (``build/flat/func_slow.rpt``, group ``clk``)::

   Endpoint                              Delay  Delay  Slack
   ---------------------------------------------------------
   u_scoreboard.reserved[194]_reg/D (SDFHx1_ASAP7_75t_R) 1531.4 1517.3   14.1 (MET)
   g_lp[2].u_lp/rd_mask_q[9]_reg/D (SDFHx1_ASAP7_75t_R) 1582.4 1568.0   14.4 (MET)
   u_scoreboard.reserved[200]_reg/D (SDFHx1_ASAP7_75t_R) 1531.8 1516.0   15.8 (MET)
   u_scoreboard.reserved[136]_reg/D (SDFHx1_ASAP7_75t_R) 1526.7 1508.6   18.1 (MET)
   u_scoreboard.reserved[202]_reg/D (SDFHx1_ASAP7_75t_R) 1532.2 1513.4   18.7 (MET)
   g_lp[3].u_lp/u_banks.g_bank[1].g_macro[0].u_ram.u_ram/wd_in[9] (fakeram7_256x34) 1488.4 1467.1   21.3 (MET)

and of its hold report at FF (``build/flat/func_fast.rpt``)::

   Endpoint                              Delay  Delay  Slack
   ---------------------------------------------------------
   g_lp[1].u_lp/g_lane[0].u_lane.u_fma.s1_exp_base[7]_reg/SI (SDFHx1_ASAP7_75t_R)  335.1  344.1    9.0 (MET)
   g_lp[0].u_lp/g_lane[0].u_lane.u_fma.s1_exp_base[7]_reg/SI (SDFHx1_ASAP7_75t_R)  354.7  363.7    9.0 (MET)
   g_lp[2].u_lp/g_lane[0].u_lane.u_fma.s1_exp_base[7]_reg/SI (SDFHx1_ASAP7_75t_R)  366.7  375.7    9.0 (MET)
   g_lp[3].u_lp/g_lane[0].u_lane.u_fma.s1_exp_base[7]_reg/SI (SDFHx1_ASAP7_75t_R)  341.9  350.9    9.0 (MET)
