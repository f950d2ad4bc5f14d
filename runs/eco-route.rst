ECO route: lost pins and stuck violations
=========================================

The ECO stage loads the routed layout with its extracted parasitics,
mends the last setup, hold and slew misses, legalizes the changed cells
and routes the nets that lost their wires. In ``lp-route-6`` and
``top-route-3`` that route failed, so both finals were their detailed
routes without the ECO's repairs (see the record of the clock depth pass).
We found the causes on windows of the routed lane pair. Neither of them is
in the ECO's cells: both lie in wires that the ECO keeps and that a new
router session reads back.

What the router reported
------------------------

The lane pair's ECO sized 109 cells, added 145 hold buffers and took the
wires off 487 nets. Its route stopped three times on flops that the ECO
had not changed, the first time in the first iteration, and that iteration
ended with spacing violations on M1, which the flow does not route::

    [ERROR DRT-1231] Pin u_collector.g_set\[0\].g_slot\[0\].g_src\[0\].word\[44\]_reg/D does not have access point
    [ERROR DRT-1231] Pin u_collector.g_set\[2\].g_slot\[1\].g_src\[1\].word\[61\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin rd_mask_q\[20\]_reg/SE does not have access point

    [INFO DRT-0199]   Number of violations = 1526.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      603    297      0     27      0      9      0      1      0      0

The 603 violations on M1 stood unchanged after the next iteration. The
first and third flops had no changed cell within 3 um and one row.

The top's ECO added 377 slew buffers and 502 hold buffers and took the
wires off 2,427 nets. Its first route had 13,751 violations after the
first iteration (the original route of ``top-route-3`` had 8,504), 560
after the second, and stopped with DRT-1231 on
``u_store_buffer.skid[0][2]_reg/SE``. The ECO then took off every signal
wire and called the router again in the same session. That call ended
after 64 iterations with 561 violations, 231 of them shorts on M2 and M3
between old nets and the new buffers' nets.

Reproducer
----------

A window is cut from the routed database. Cells that lie wholly inside it
are kept, and so are the nets whose pins and wires all lie inside it, with
their wires and guides. Every other cell and net is deleted. The window is
then routed in a fresh session with the flow's settings (``-or_seed 42``,
M2 to M6). Window A, from (40, 55) to (70, 70) um, holds the second lost
pin, and window B, from (38, 17) to (70, 46) um, the first one. A run
takes one to seven minutes on one to three threads.

.. list-table::
   :header-rows: 1

   * - run
     - window and source
     - nets (without wires)
     - violations by iteration
     - end
   * - ``lp-eco-window-1``
     - A, ``lp-route-6``, no ECO
     - 1,007 (0)
     - 153, 152
     - DRT-1231 on ``word[61]_reg/SI``
   * - ``lp-eco-window-2``
     - A, after the old ECO's legalization
     - 1,022 (25)
     - 162, 153
     - DRT-1231 on ``word[61]_reg/SI``
   * - ``lp-eco-window-3``
     - B, ``lp-route-6``, no ECO
     - 3,181 (0)
     - none
     - DRT-1231 on ``word[44]_reg/D`` in the first iteration
   * - ``lp-eco-window-4``
     - as 3, routed with ``-no_pin_access``
     - 3,181 (0)
     - none
     - the same stop
   * - ``lp-eco-window-5``
     - as 3, the 26 nets with a non-default rule unrouted
     - 3,181 (26)
     - none
     - the same stop
   * - ``lp-eco-window-6``
     - as 3, ``read_word[112]`` unrouted
     - 3,181 (1)
     - 87, 85
     - no stop (two iterations run)
   * - ``lp-eco-window-7``
     - as 1, the 36 nets with a non-default rule unrouted
     - 1,007 (36)
     - 15, 6, 7, 6, 0
     - clean
   * - ``lp-eco-window-8``
     - as 2, the same 36 nets unrouted
     - 1,022 (61)
     - 24, 7, 13, 6, 0
     - clean
   * - ``lp-eco-window-9``
     - as 1, with the new rule: 219 nets unrouted
     - 1,007 (219)
     - 112, 34, 27, 6, 0
     - clean
   * - ``lp-eco-window-10``
     - as 3, with the new rule: 522 nets unrouted
     - 3,181 (522)
     - 408, 63, 25, 10, 0
     - clean

Both windows stop on the same pins as the whole block, without any change
from the ECO.

Cause: wires into M2 pins
-------------------------

The scan flop (``SDFHx1``) has M2 shapes on its D, SI and SE pins. The
detailed route often reaches such a pin on M2 and ends the wire inside
the pin with no extension. For ``word[44]_reg/D`` the pin is M2 from x =
51.854 to 52.006 um, and ``read_word[112]`` runs on M2 from x = 51.633 um
and stops at 51.885 um, which is also the access point that the database
keeps for the pin. In a new session the router stops with DRT-1231 on such
a pin when it comes to work on that net, in window B already in the first
iteration. Taking off that one wire removes the stop, and reading the
access points from the database instead of computing them again
(``-no_pin_access``) does not. All four pins that the lane pair's ECO
lost, and the top's ``skid[0][2]_reg/SE``, are M2 pins of scan flops
reached in this way. The check inside the router that fails was not
traced. The lane pair has 5,965 such nets of 46,749, and the top 2,772 of
30,437.

Locking the unchanged cells around the legalization could not help,
because no cell moves.

Cause: clock nets with a non-default rule
-----------------------------------------

In ``lp-eco-window-1`` every one of the 146 spacing violations after the
first iteration (108 on M1, 38 on M2) involves one of the window's 36 clock
balance nets, 69 of them against VDD or VSS. The other six are minimum
area at the window's edge, and they clear in the later runs::

    violation type: Metal Spacing
        srcs: net:VSS net:clkbalance_net_4814811080
        bbox = (48.6690, 60.4890) - (48.6900, 60.5140) on Layer M1

The clock balance buffers are added on the global route with
``insert_buffer``, which gives the new net the clock's non-default rule
(``CTS_NDR_*``, twice the spacing, 36 nm on M1 and M2). The detailed route
tapers such a net to the default rule at its pins, and the database holds
those segments as ``TAPER``. A new session checks them with the rule's
spacing, so a pin via 25 nm from a rail is a violation that no route of
that pin removes. The router rips up the same area in every iteration,
and in window A that reached the M2 pin of ``word[61]_reg`` in the third
iteration. The lane pair has 233 nets with a non-default rule, all of them
clock nets, and the top has 6.

The top's second route
----------------------

The top's last route was a second ``detailed_route`` in one session. It
did not read the design again (its log starts at pin access, with no
``Reading design``), so it worked on the router's own copy from the failed
first call rather than on the database with every wire taken off. Its
report does not describe the database that it wrote: ``drt::check_drc``
finds 427 violations there, one of them a short, and only one at the place
and of the type of a reported marker. The reported shorts lie on the
original wires of unchanged nets. ``net796`` ran on M2 at y = 9.765 um
from x = 39.276 to 39.834 um in ``top-route-3``, right over the new
``hold10388``, and the written database has no ``net796`` wire there.

Why the top's first route stood at 560 after its second iteration was not
found. A window of a rerun of the same ECO, (30, 1.08) to (60, 24) um in
the south strip, where the report has most of its markers, routed clean
with the old rule in five iterations (97, 22, 18, 5, 0). That window drops
every net that leaves it, so it leaves out the long nets, the ports and
the partition pins.

Changes to the ECO
------------------

- Besides the nets of new, resized and moved cells, the ECO takes the
  wires off every net that enters an M2 pin on M2 and every net with a
  non-default rule, so that the router draws them afresh on their guides.
- A cell that only changed its threshold keeps its wires, because the kit's
  R, L and SL views of a cell differ only on the implant layers. In the
  lane pair's ECO 95 of the 109 resized cells were threshold swaps, and
  327 instead of 487 nets are those of changed cells.
- The detailed route runs once. If it stops or leaves a violation, the
  stage stops with the count, and the routed layout stays the final until
  the cause is found. A route that stops is not rerun in the same session.
- The top's slew buffering (``repair_design`` after the start of the
  incremental global route) is removed. Nets that need new buffers are
  repaired at the global route, and the ECO mends slew by sizing only.
- Hold buffers are capped at 1% of the cells, against 5% before. The lane
  pair's ECO needed 145 (0.3%).

``flow/lib/droute.tcl`` is unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - old rule
     - new rule
   * - window A, no ECO
     - DRT-1231 in the third iteration
     - clean after 5 iterations
   * - window A after the ECO's legalization
     - DRT-1231 in the third iteration
     - clean after 5 iterations (non-default rule nets only)
   * - window B, no ECO
     - DRT-1231 in the first iteration
     - clean after 5 iterations
   * - lane pair ECO, nets without wires
     - 487
     - 6,429 (327 of changed cells, 233 with a non-default rule, 5,869
       into M2 pins)
   * - lane pair ECO route, first iteration (whole block)
     - stop on ``word[44]_reg/D`` at its start; 1,526 violations, 603 on M1
       in the run that went on
     - no stop; 8,597 violations, 2 on M1 (32.5 min on 3 threads)
   * - lane pair ECO route, end
     - DRT-1231, three times
     - not finished when this was written

Running the stage
-----------------

The stage is run as before, ``make LEVEL=exu_lanepair eco`` after
``route``, on ``ROUTE_THREADS`` threads. It now routes about one net in
seven of the lane pair again, so its route takes longer than the 487 nets
of ``lp-route-6`` suggest, but far less than a whole route. The ECO only
sizes, swaps thresholds and adds a few hold buffers, so the global route
stage must leave the layout with setup met within 10 ps and no slew
buffering left to do.

Not run
-------

- The lane pair's whole ECO with the new rule (on ``lp-route-6``'s routed
  database, 3 threads) had finished its first iteration when this record
  was written. Whether it ends clean, and how long it takes on the flow's
  8 threads, is not known yet.
- The top's ECO was not run with the new rule, either whole or on a
  window, and its first route's 560 violations are not explained.
- The ECO's timing after the route was not extracted again. The clock nets
  with a non-default rule and the flops' M2 pin nets are routed again on
  their old guides, so their parasitics can move a little before sign-off
  extracts them.
- ``drt::check_drc`` reports 652 violations on the lane pair's
  ``8_route.odb``, most of them on a single net, although its route ended
  with none. Counts from that command are therefore compared only with
  each other.
