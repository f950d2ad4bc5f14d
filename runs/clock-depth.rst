Lane pair clock depth, channel rails and register names
=======================================================

This pass took up the misses that ``lp-route-4`` and ``top-route-2`` left
in sign-off: the lane pair's late clock leaves, the top's IR drop in a
channel and the top's netlist-to-RTL pairing. It also changed the ECO.

Lane pair clock tree
--------------------

The tree builder stops splitting the H-tree once a region holds 15 leaf
clusters or fewer. With clusters of 20 registers the lane pair's 2,173
registers made 110 clusters, and the tree stopped after three levels with
12 to 18 leaf buffers on each third-level net. Those nets are long, and on
the global route one of them alone took 99 ps. The tree stage's placement
estimate had shown 61 ps on the same net. Global-route parasitics of the
register tree of ``lp-route-4``, queried in an OpenROAD session at the
slow corner before timing repair (the query is not part of the flow)::

    net                      fanout  driver   last load  wire   slew  (ps)
    clknet_3_7_0_clk_regs        15   218.4     317.6    99.2  308.9
    clknet_3_0_0_clk_regs        12   217.6     265.5    47.9  160.8
    clknet_3_5_0_clk_regs        17   238.4     264.4    26.0  110.2

The cluster size was set to 8 registers and 20 um, which gives 275
clusters and five H-tree levels with about nine clusters on a last-level
net. Other settings were tried first at the tree stage, and each left the
H-tree at three levels: ``-num_static_layers`` 4 and 5,
``-sink_clustering_levels 2``, and buffers along the branches
(``-distance_between_buffers 20 -branching_point_buffers_distance 10``).
Clusters of 10 gave four levels, and the tree stage's leaf balance then
ran up to 354 ps, so that setting was dropped.

On the same placement, before timing repair at global route:

.. list-table::
   :header-rows: 1

   * - tree
     - worst upper-level net (wire, slew)
     - last load of the leaf nets, median / 95% / worst
     - setup WNS / TNS before repair
     - after repair
   * - 20 registers a cluster (``lp-route-4``)
     - 99.2 ps, 308.9 ps
     - 311.2 / 396.5 / 423.5 ps
     - -321.5 / -81,406 ps
     - -45.1 / -1,043 ps
   * - 8 registers a cluster (``lp-route-6``)
     - 43.1 ps, 134.0 ps
     - 301.3 / 345.8 / 371.7 ps
     - -204.6 / -90,621 ps
     - -36.4 / -142 ps

Without further balance the release inputs' registers sat on leaves
100 ps before the reference register that the SDC had picked, which gave
the -36.4 ps. ``lp-route-6`` therefore balances the leaves once more on the
global route, against the 95th percentile as the top does.

The SDC's reference register
----------------------------

The port budgets count from the register whose clock arrival is nearest
the mean, and the SDC picks it when it is read. Stages that read the SDC
before any parasitics keep that choice. On ``lp-route-6``'s global route
without balance, the reference sat 347 ps into the tree while the leaves'
mean was 278 ps. The ECO and the final report now read the SDC again after
the extracted parasitics, so that they judge the ports as sign-off does.

Top: the tree depth does not carry over
---------------------------------------

The same cluster size was tried at the top (8 registers, 15 um), where it
gave 524 leaves and five levels. On the global route the leaves spread from
549 to 746 ps and the leaf balance took 1,325 buffers to a mean of 724 ps.
With 20 registers a cluster (as in ``top-route-2``) the same placement gave
213 leaves from 518 to 641 ps and 124 buffers. The top's registers lie in
narrow strips and channels, and deeper H-tree levels only add detours round
the partitions. The top keeps clusters of 20.

Top: the first rail above a partition
-------------------------------------

In ``top-route-2`` the worst drop was 111 mV at ``wire5289``, in the
channel between ``g_lp[0]`` and ``g_lp[1]``. The voltages along that row
(``ir/VDD.voltage.csv``) fall from 0.699 V at the west edge to 0.589 V at
x = 131 um and rise again towards the check partition: the rail was fed
from its ends only. The M5 straps in the channel started at y = 106.09 um,
above the row's VDD rail at 105.57 um. The rows stop 1.08 um from a
partition, pdngen cut the core straps at the same halo, and the vias of a
rail 21 nm outside the halo would have reached into it, so it left that
rail out. The top's straps now stop 0.81 um from a partition. A pdn-only
run of the top's floorplan gave the rail 99 vias.

Top: register names in the netlist
----------------------------------

The netlist-to-RTL comparison of ``top-route-2`` left 102 RTL registers
(``u_load_table.entry_warp``, ``u_scheduler.set_state``) and 96 netlist
registers without a partner, and then found 1,583 next states and the
three ``sb_release_warp`` outputs different. ``opt_mem_widen`` had packed
four load-table entries into one memory word, and the flops carried the
wide word's index, so that ``entry_warp[1][0]`` of the netlist was bit 0 of
entry 4. The top's register arrays are now mapped to flops before the
memory passes. The netlist has the same flops under their RTL names, less
nine that had no name and four (``check_en``, ``u_issue.legal``) that
synthesis now removes.

ECO routes that lose a pin
--------------------------

``lp-route-6`` reached zero violations in 61 minutes of detailed routing
on 8 threads. With the extracted parasitics its slow corner missed by
27.5 ps (``rot_word_q[187]``) and its fast corner by 4.3 ps. The ECO sized
109 cells (setup -8.1 ps, at ``rel_set_q[0]``), added 145 hold buffers
(-3.0 ps left) and rerouted 487 nets. Its route then stopped three times,
each time on another pin of a cell that the ECO had not changed, and
each time in a later iteration of the router::

    [ERROR DRT-1231] Pin u_collector.g_set\[0\].g_slot\[0\].g_src\[0\].word\[44\]_reg/D does not have access point
    [ERROR DRT-1231] Pin u_collector.g_set\[2\].g_slot\[1\].g_src\[1\].word\[61\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin rd_mask_q\[20\]_reg/SE does not have access point

Locking the unchanged cells during the ECO's legalization did not prevent
it. The fourth try, with every signal wire taken off, had not finished
its first iteration after 15 minutes and was stopped, so that the
sign-off runs could finish in this pass. The lane pair's final layout
is its detailed route (``9_eco.odb`` copied from ``8_route.odb``), as in
``lp-route-4``. The ECO now routes the whole block again at the first
DRT-1231.

``top-route-3``'s ECO buffered 288 nets over the slew limit (377 buffers),
sized 14 cells (setup from -53.3 to +11.0 ps) and added 502 hold buffers
(from -59.9 to +5.0 ps at the fast corner). Its first route stopped in
the second iteration on ``u_store_buffer.skid[0][2]_reg/SE``, and the ECO
was started again with the new rule. The whole top was routed again in
25 minutes, but it kept 561 shorts from the third iteration to the 64th,
on M2 and M3 between old nets and the ECO's new buffer nets, most of them
in the pin rows along the south edge::

    violation type: Short
        srcs: net:net796 net:net10382
        bbox = (39.4510, 9.7560) - (39.5870, 9.7740) on Layer M2

The same count (560) stood after the second iteration of the first try,
so the ECO's cells, not the full reroute, leave it unroutable. The 377
slew buffers are the new part against ``top-route-2``, whose ECO added
165 hold buffers and routed clean; which of the two sets blocks the pin
rows was not traced. The top's final is therefore its detailed route as
well, without the ECO's repairs.

Sign-off and flat timing
------------------------

The lane pair's sign-off run on ``lp-route-6`` ends in SIGNOFF OPEN
(slack, clocks, electrical). The top's run on ``top-route-3`` ends in
SIGNOFF FAIL only on the stale pending row of the netlist-to-RTL check,
every item of which passed::

    FAIL  rtl          6 of 7 items passed, 339 s
            fail pending/*: nothing fails under the pending row bomarea_exu:rtl: remove the row
    PASS  lvs          7 of 7 items passed, 838 s
    PASS  drc          3 of 3 items passed, 1472 s
    SIGNOFF FAIL bomarea_exu (not signed off): 23 passed; failed: rtl; open: ir, slack, clocks, electrical, levels

With the row removed, ``signoff run --only rtl`` passes (SIGNOFF PARTIAL,
1 passed). The channel rail is mended. Both finals are detailed
routes without their ECO, so their slack and slew stand where the route
left them. Figures at the slow corner unless marked.

.. list-table::
   :header-rows: 1

   * - item
     - ``lp-route-4`` / ``top-route-2``
     - ``lp-route-6`` / ``top-route-3``
   * - lane pair setup, output setup (sign-off)
     - -38.6 ps, -29.8 ps
     - -31.4 ps, -3.9 ps
   * - lane pair hold at FF (sign-off)
     - -56.7 ps
     - -6.7 ps
   * - lane pair port registers over 53.3 ps from the mean
     - 121 of 795, up to 105.0 ps
     - none, up to 36.7 ps
   * - lane pair clock-pin slew at TT
     - 166.0 ps on 16 pins
     - 64.1 ps on 2 pins
   * - lane pair slew over 320 ps
     - none (after the ECO's sizing)
     - 22 pins at FF, up to 338.4 ps (no ECO)
   * - lane pair IR drop
     - 0.61%
     - 0.85%
   * - top netlist-to-RTL comparison
     - 1,583 next states, 3 outputs, 52 macro inputs differ
     - passes
   * - top IR drop
     - 15.9% (channel rail)
     - 2.65% at the lane pairs' supply pins, 1.03% at the top's cells
   * - top setup / hold at FF (sign-off)
     - -4.6 ps / met (after the ECO)
     - -53.3 ps / -59.9 ps (no ECO)
   * - flat setup / hold at FF
     - -38.6 ps / -29.4 ps
     - -72.1 ps / -61.2 ps
   * - mean register arrival (SS): top, lane pairs
     - 534.7 ps, 557.9 to 571.9 ps
     - 582.4 ps, 584.1 to 611.4 ps
   * - worst skew across a level boundary
     - 124.2 ps
     - 125.3 ps

The top's IR check draws each partition's whole current at the middle of
each of its M6 supply pins (the M6 segments from the pin's middle to the
nearest M7 strap carry 1.6 to 5.5 mA each), so the drop that it shows at
the lane pairs is a property of that model as much as of the top's grid.
No own check of the top's grid with the partitions' current spread over
their pins was written in this pass.

The top's routed layout of ``top-route-3`` is drawn in top-final.png: the
partitions' outlines under the M7 straps, the south strip and the channels.

Not done in this pass: the lane pair's ECO route to completion (a whole
reroute takes about an hour), the top's ECO without the slew buffers, and
the flat timing on layouts with their ECOs.
