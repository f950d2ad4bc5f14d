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

Trunk along the strips and channels
-----------------------------------

The tree builder draws its H-tree over the whole die, while the top's
registers lie in the south strip, the west strip and the channels. Its
branches therefore bend round the partitions, and on the global route of
``top-route-3`` the leaves came out 518 to 645 ps late, with one leaf net
that crosses the check partition at 443 ps of clock-pin slew. We replaced
it with a tree drawn for the floorplan, ``build_clock_tree`` in the top's
clock settings, which ``cts.tcl`` calls in place of the tree builder. All
objects are found by query: the strips and channels from the partitions'
outlines, the registers from the clock net and the partition clock pins
from the instances.

- Trunk. A binary tree of BUFx12f runs along the middle of the south
  strip, from ``clkbuf_0_clk`` at the die's middle to eight leaves. Every
  node drives the middles of its two halves, so all leaves are equally far
  from the root.
- Partition clock pins. Each pin hangs on the trunk leaf nearest to where
  its route leaves the strip, with a BUFx12f at the pin. A south partition
  is fed straight up. A north lane pair is fed up the channel beside the
  check partition and along the channel under its south edge.
- Register taps. Each strip and channel is a line through its middle, cut
  into a power of two of equal bins. A register belongs to the nearest line
  and the bin it lies in, and every bin with registers gets a BUFx12f tap.
  The south strip's bins are those of the trunk leaves. The other lines get
  their own balanced tree, fed from the nearest trunk leaf. A horizontal
  channel is fed through the strip or channel at its end nearer the die's
  middle.
- Local trees. The tree builder clusters the registers under each tap (20
  registers, 20 um), with the tap nets and ``hclk`` as its only nets.
- Delay. The register branches of a trunk leaf share one buffer. The delay
  that all its taps need is put in front of it as a chain of BUFx4, and each
  tap then gets the rest in front of itself, until its mean register
  arrival meets the target: the latest partition's registers plus 10 ps.
  ``balance_blocks`` then delays the earlier partitions.

The sizes come from the slow corner. A BUFx12f stage takes 40 to 50 ps
and a BUFx4 pad about 36 ps. A bin is at most 60 um long, which keeps the
tree under a tap within a 60 by 23 um patch of the south strip or a 43 um
stretch of a channel. A trunk wire is repeated after 110 um. On M5
(19.3 ohm/um, 0.172 fF/um) that is about 2.1 kohm and 19 fF, some 25 ps of
wire delay into a BUFx12f input. With the trunk's first level at 108 um,
the root reaches its two children without a repeater.

The top's registers sit behind chains of buffers, which gain more at the
fast corner than the lane pairs' own trees and the long pin routes of the
north lane pairs. Against the top's registers the partitions therefore
come out 9 to 39 ps later at the fast corner than at the slow corner, the
most on the north lane pairs. In
``top-trunk-1`` the partitions were balanced with a 10 ps band as before,
and ``g_lp[0]`` ended at +12.9 ps at the slow corner and +28.8 ps at the
fast corner. ``top-trunk-2`` widens the band to 25 ps and leaves the
partitions a little early at the slow corner.

Results
~~~~~~~

Both runs start from the placement of ``top-route-3``, with the partitions'
views of that pass. Arrivals are late arrivals at the registers' clock pins
(with the 5% derate), as the flow's balance reads them, at the tree stage
with placement estimates and on the global route after the route stage's
balance and before its repair. A partition's register arrival is its pin
arrival plus the mean of its timing view. The figures were queried in
OpenROAD sessions with one corner loaded (the query is not part of the
flow). The partitions' offsets are given against the top's mean.

.. list-table::
   :header-rows: 1

   * - item
     - ``top-route-3`` tree
     - ``top-trunk-2``
   * - top registers at the tree stage, SS
     - 541.8 to 613.9 ps, mean 564.3
     - 645.6 to 673.2 ps, mean 660.3
   * - partitions at the tree stage, SS / TT / FF
     - -6.8 to +9.4 / -10.0 to +2.7 / not measured
     - -25.5 to -6.8 / -8.6 to +6.1 / -1.6 to +17.8 ps
   * - top registers on the global route before its balance, SS
     - 553.9 to 781.6 ps, mean 622.4
     - 643.5 to 677.6 ps, mean 662.6
   * - partitions on the global route before its balance, SS
     - -66.2 to -50.3 ps
     - -37.9 to -10.5 ps
   * - top registers on the global route, SS
     - 610.6 to 782.1 ps, mean 640.0
     - 643.5 to 677.6 ps, mean 662.6
   * - partitions on the global route, SS / TT / FF
     - -4.1 to +11.6 / -16.4 to -2.5 / -21.4 to -7.8 ps
     - -10.5 to +4.4 / -0.6 to +19.3 / +4.6 to +26.1 ps
   * - worst port register from the mean on the global route, SS / TT / FF
     - 24.8 / 46.4 / 61.2 ps (21 of 927 over 53.3 ps at FF)
     - 17.6 / 16.1 / 17.8 ps
   * - worst register clock-pin slew on the global route, SS / TT / FF
     - 442.9 / 435.2 / 433.7 ps
     - 38.9 / 31.7 / 28.9 ps
   * - clock buffers after the tree stage, and after the route's balance
     - 793, 919
     - 449, 453
   * - hold buffers at the tree stage
     - 3,328
     - 1,842

The 449 buffers of ``top-trunk-2`` are 42 trunk buffers and repeaters, 19
taps, 75 pads, 296 from the tree builder (``hclk`` included) and 17 in
front of partition pins. The tree builder also added 105 dummy loads. The
log of its tree stage::

    tap balance: 37 buffers shared by the taps of a trunk leaf
    tap balance round 0: 19 taps, 485.2 to 630.6 ps, target 654.2 ps
    tap balance round 1: 19 taps, 631.1 to 667.2 ps, target 654.2 ps
    tap balance round 2: 19 taps, 643.4 to 667.2 ps, target 654.2 ps
    leaf balance clk round 0: 251 leaves, 598.1 to 626.0 ps (621.5 at the quantile), mean 612.9
    leaf balance clk: 0 buffers

On the global route the partitions came out 2 to 12 ps earlier against the
top's registers than at the tree stage, the most at ``g_lp[0]``, and the
route stage put one BUFx6f in front of four partitions.

The whole route stage, repair included, ended at -2.1 ps setup (TNS
-2.1 ps, ``u_load_table.beat_head_reg`` to ``lw_data[2]_reg``) at the
slow corner with ``top-trunk-2``, at -19.7 ps (TNS -27.1 ps) with
``top-trunk-1``, and at -16.8 ps in ``top-route-3``. Hold was met in both
trunk runs. The worst path of ``top-trunk-1`` runs between two
registers of the south strip on different trunk leaves, whose clock paths
share only the trunk. It gets 22.7 ps of reconvergence credit, where
``top-route-3`` gave its neighbour (``u_load_table.beat_head_reg`` to
``lw_lane_en[0]_reg``) 40.1 ps. The trunk's longer latency (a mean of
663 ps against 640 ps on the global route) and the separate pad chains of
the taps cost more of the 5% derates on paths between trunk leaves.

Not checked: the detailed route and the flat timing of the levels (``scripts/flat_timing.sh``),
whose skew across a level boundary is counted path by path and so
includes each level's own spread. The figures above compare means only.
