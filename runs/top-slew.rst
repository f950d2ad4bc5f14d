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
