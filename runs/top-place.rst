Top: first placement and global route
=====================================

Run ``top-place``: ``make LEVEL=bomarea_exu place congestion`` on the placed
partitions' views (LEF and one Liberty file a corner), 4 threads, slow
corner. The later stages were run again after the scan-chain fix below.

What was seen
-------------

After global placement the top was far off the cycle, all of it on the scan
enable, which the flow's own constraints leave free at the functional
period::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_lp[3].u_lp (rising edge-triggered flip-flop clocked by clk)
                               -2330.0   slack (VIOLATED)

After placement and repair the flow reported ``WNS -378.0 ps, TNS -9965 ps``,
still the enable crossing the die to the partitions' ``scan_en`` pins, and
the ends of scan chains 0 to 19, whose output delay was half a period in
every mode. The first run also stalled in scan stitching, because the search
for synchronizer first stages walked through the partitions' pins; the
search now stops at block pins.

Diagnosis and fix
-----------------

In the sign-off modes ``scan_en`` is held by case analysis (low in ``func``,
high in ``shift`` at 10 ns), so the free-enable figure is the flow's own
margin, not a sign-off miss. The chain ends carry nothing in the functional
mode, so they now keep a tenth of a period there and half a period in
shift mode. ``flow/lib/modes.tcl`` reports the placed top in each sign-off
mode:

==================== ============== ==============
mode                 WNS (ps)       TNS (ps)
==================== ============== ==============
flow (enable free)   -378.0         -9,965
func                 -16.5          -57.4
shift                0.0            0.0
==================== ============== ==============

The worst functional paths end at the ``lw_data`` command registers, fed from
the load-return buffer across the south strip (-16.5 ps, 1.5% of the period).

Global route (DR-13)
--------------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              589038        154911           26.30%             0 /  0 /  0
   M3              735749        158741           21.58%             0 /  0 /  0
   M4              570804        167276           29.31%             0 /  0 /  0
   M5              545335         68518           12.56%             0 /  0 /  0
   M6              363754         97603           26.83%             0 /  0 /  0
   M7              346631         20292            5.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 431586 um

The south strip runs at 70 to 100% of its tracks with no overflow
(``runs/top-congestion.png``). With global-route parasitics the flow's own
mode reads -594.5 ps, again on the free scan enable; the sign-off modes were
not timed after the route.

Not checked: hold, the clock tree and the balance of the top's registers
against the partitions (DR-14), detailed routing, IR drop.
