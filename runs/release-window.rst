Release window and the second lane-pair build
=============================================

The build folder of the first pass was lost with its machine, so every
level was built again from synthesis with the fixes that the first pass
had called for: the SRAM clock pins on ungated leaves (``flow/lib/cts.tcl``),
the ECO route that takes the wires off a cell's nets when the router loses
a pin's access points, and the ECO's slew repair. The check partition came
out as before (``check-route-3``: setup +2.4 ps, hold +15.9 ps, SIGNOFF
PASS).

Lane pair with the first budget
-------------------------------

``lp-route-3`` reached zero violations in 52 minutes of detailed routing on
8 threads (2,240 after the first iteration). All eight SRAM clock pins hang
on ungated leaves. With the extracted parasitics the slow corner missed by
39.8 ps, and the ECO's sizing brought every path but the release inputs
within its margin::

    0* | 0 |   0 | ... |  -39.756 | -4273.1 | -1234.1 | 241 | g_lane\[1\].u_lane.u_fma.s2_sum_plus_one\[67\]_reg/D
    final | 0 | 293 | ... | -26.316 | -3306.7 |   -48.9 |   6 | rel_valid_q_reg/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The release inputs missed on both sides at once, which no clock offset or
buffer can mend. On the routed layout, before the ECO:

.. list-table::
   :header-rows: 1

   * - register
     - setup, slow (ps)
     - hold, fast (ps)
   * - ``rel_valid_q``
     - -26.3
     - -3.3
   * - ``rel_set_q[1]``
     - -10.7
     - -12.9
   * - ``rel_outcome_q[1]``
     - -2.7
     - -17.8

The input arrives 933 ps after the reference register's clock and passes an
input buffer and, for ``rel_valid``, the reset gate (65 ps at the slow
corner). The flop takes 24 ps of setup. The reference register's late
clock and the capture register's early clock are 5% apart on about 290 ps
of latency, which costs 27 ps at the slow corner and 15 ps at the fast one,
on each side of the window. With a minimum input delay of 0 the hold side
needs about 23 ps of path at the fast corner, which is about 40 ps at the
slow one, and the setup side allows about 50 ps.

The top's wiring uses almost nothing of its 167 ps share. In the top's
global route on the lane pair's earlier views, the decision reaches the
lane pairs about 1 ps after it leaves the check partition, with 161 ps of
setup slack and 89 ps of hold slack. The split is now 767 ps in the check
partition, 113 ps for the top and 187 ps in the lane pair. The check
partition's ``rel_`` outputs also keep a 60 ps minimum delay; its shortest
one, ``rel_set`` from a register through its output buffer, leaves 99 ps
after the clock at the fast corner, so its build is unchanged by this.

``lp-route-4`` is the same lane pair with the new budget. Its tree stage
ended at -5.3 ps against -35.0 ps.

Lane pair clock leaves after the route
--------------------------------------

In ``lp-route-4`` the release inputs no longer set the worst slack, but the
clock tree did. The tree stage left the leaves between 245 and 284 ps, and
on the global route some of them came out more than 100 ps later::

    clkbuf_3_7_0_clk_regs/Y   fanout 15   66.0 fF   214.1 ps
    clkbuf_leaf_12_clk_regs/Y fanout 21   39.8 fF   384.6 ps
    op_data[197]_reg/CLK                            390.3 ps (mean 286 ps)

A third-level buffer drives 15 leaf buffers over about 250 um of wire, and
the wire alone takes about 110 ps; the placement estimate of the tree stage
did not show it. The registers behind such leaves send ``op_data`` late and
take ``rot_data`` late, so the port paths miss on both sides.

``lp-route-5`` tried the global-route leaf balance of the top on the lane
pair (95th percentile, six rounds) up to global route, in a scratch copy.
It found 654 leaves from 246.7 to 377.7 ps with 287.1 ps at the quantile,
so it only raised the few early leaves (17 buffers) and left the late ones
as they were. Raising every leaf to the latest would take about 90 ps on
600 leaves. The late branches need their upper nets shortened in the tree
stage instead, which was not tried in this pass. The change was not kept.

ECO route on the second lane pair
---------------------------------

The ECO's sizing took ``lp-route-4`` from -44.4 to -41.6 ps (``op_data``
behind the late leaves) and its hold repair could not mend ``rot_word_q``
(-62.6 ps at the fast corner), since both come from the clock leaves above.
Its route of the 3,408 changed nets lost a pin's access points again, and
the new recovery did what it was written to do, but each try met another
pin of the collector's flop array::

    [ERROR DRT-1231] Pin u_collector.g_set\[0\].g_slot\[0\].g_src\[1\].word\[26\]_reg/SE does not have access point
    ECO: wires of clknet_3_0_0_u_collector.g_set\[0\].g_slot\[0\].g_src\[1\].gclk taken off for ...
    [ERROR DRT-1231] Pin u_collector.g_set\[3\].g_slot\[0\].g_src\[1\].word\[61\]_reg/SI does not have access point

The third try stood at 7,316 violations after its first iteration when it
was stopped, 65 minutes into the route, because the ECO could no longer
change the sign-off result. The final stage was made from the routed
layout (``make -o build/exu_lanepair/9_eco.odb`` with a copy of
``8_route.odb``), so the lane pair's timing is that of its detailed route.
Taking the wires off single cells does not help, since the failing pins
change from one try to the next. A separate ``pin_access`` before the route
would add nothing, because the ECO route already runs pin access at its
start (DRT-0165). An ECO that moves no cell (no legalization after the
sizing) is the next thing to try.

Top on the lane pair's routed views
-----------------------------------

``top-route-2`` was placed on the lane pair's views from its detailed route
(``VIEW_SOURCE_exu_lanepair=8_route``), which now carry the final LEF: the
obstructions cover the whole outline, and the LEF written from the final
database was byte for byte the one the top had used, so the macro check
passes. The tree stage put the partitions' registers at 551.2 to 559.2 ps
against the top's 560.8 ps. The global route missed by 468.0 ps before
repair and met after it; the detailed route took 32 minutes on 8 threads
(8,567 violations after the first pass, 0 at the end). The ECO's route had
no access-point failure:

.. list-table::
   :header-rows: 1

   * - ECO step
     - before
     - after
   * - setup, slow (ps)
     - -6.8
     - +18.3 (3 cells sized)
   * - hold, fast (ps)
     - -28.6
     - +5.0 (165 buffers)
   * - pins over 300 ps of slew
     - 495
     - 315 after three rounds of sizing

With extracted parasitics at sign-off the top missed setup by 4.6 ps on
``ldret_valid`` (5 endpoints), slew on 5 pins (341.4 ps at worst, all
load pins at the end of long nets), and the clock checks on three
store-buffer clock pins (212.0 ps of slew at the typical corner) and on 8
port registers (62.8 ps from the mean at the fast corner). The flat timing
of all levels found the lane pairs' misses alone: -38.6 ps setup at the
slow corner and -29.4 ps hold at the fast one.
