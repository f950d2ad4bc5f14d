Top clock tree and DR-14
========================

The runs in this record were made on the lane pair's views from global
route (``VIEW_SOURCE_exu_lanepair=7_groute``) and the check partition's
final views, to find the structure of the top's tree before the lane pair's
routed views existed. Their arrivals are estimates. Arrivals are late
arrivals at the slow corner, with the tree's wires estimated on M5 after the
tree stage and with global-route parasitics at global route.

Tree builder with the partitions as sinks
-----------------------------------------

In ``top-cts-2`` (first-pass) the tree builder put the five partition clock
pins on a macro tree of their own and delayed the register tree by the
partitions' insertion delay. It took the lane pair's largest one, which is
an SRAM clock pin, so the top's registers came out between 555 and 729 ps,
while the check partition's pin was reached at 175 ps. With the check
partition's own 208 ps, its registers were clocked about 235 ps before the
lane pairs' registers. Hold repair then took 10,585 buffers, the worst on
``g_lp[0].u_lp/rot_data[125]`` (-167.1 ps before repair).

With ``-no_insertion_delay`` (``top-cts-3``) the tree builder put the
partition pins into register clusters instead. They were reached at 360 to
485 ps, and their registers would have come another 208 to 258 ps later
than the top's (325 to 491 ps).

Partition pins apart from the tree
----------------------------------

The partition pins now come off the clock before the tree is built. After
the tree each pin gets a route of its own from the clock port, with a
BUFx12f repeater every 60 um along the south strip and, for a north lane
pair, up the channel beside the check partition and along the channel under
its south edge. Buffers in front of the pin then delay it until its arrival
plus the partition's mean register arrival meets the mean of the top's
registers. The partition's mean comes from a file that the view stage writes
beside each timing view, because the view's clock tree path arcs give only
its earliest and latest sinks. The first version (``top-cts-4``) drove each
pin from a single buffer at the port, which left a 698 ps slew at
``g_lp[2].u_lp/clk``; the repeaters bring it to 32 ps.

In ``top-cts-5`` the partitions' registers came to 529.6 to 534.8 ps
against the top's mean of 532.1 ps, and hold repair took 3,482 buffers. Its
global route, however, missed by 301.6 ps before repair, and the top's
registers spread from 521 to 709 ps there:

- A leaf cluster took flops on both sides of the check partition. The top
  may cross a partition only on M7, which runs north to south, so its leaf
  net went round through the south strip and reached the store buffer at
  709 ps with a 454 ps slew.
- The branch to the strip's south-west corner ran from the channel between
  the west lane pairs down over ``g_lp[1]`` (159 um unbuffered, 225 ps slew),
  and its 640 leaves were about 110 ps late.

``top-cts-6`` clusters within 20 um, so that no leaf crosses a partition,
and balances the leaves and the partition pins a second time on the global
route, with routed parasitics. The latest leaf is taken at the 95th
percentile there, so that a few late leaves do not raise the whole tree.
Buffers added on the global route are placed with ``insert_buffer`` inside
an incremental route; the first attempt, which edited the database
directly, stopped OpenROAD without a message.

.. list-table::
   :header-rows: 1

   * - run
     - leaf buffers
     - hold buffers after the tree
     - top registers at global route (ps)
     - setup at global route (ps)
   * - ``top-cts-2``
     - 0
     - 10,585
     - not measured
     - -239.9 before repair, -60.1 after
   * - ``top-cts-5``
     - 598
     - 3,482
     - 521 to 709
     - -301.6 before repair (stopped)
   * - ``top-cts-6``
     - 348 after the tree, 61 on the route
     - 571
     - 505 to 612 before the second balance
     - -219.2 before, -210.8 after balancing, 0.0 after repair

After the second balance of ``top-cts-6`` the partitions' registers were at
585.0 to 602.6 ps against the top's mean of 593.8 ps. The worst paths left
before repair were long reset and load-write wires with slews above 300 ps,
which the repair buffers.
