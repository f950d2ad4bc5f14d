Bomarea-EXU floorplan
=====================

The die holds four lane-pair partitions in two columns, with the check
partition as a vertical strip between the columns. The top's own logic lives
in a south strip under the partitions, a west strip beside them and the
channels between them. Every partition is hardened on its own and placed at
the top as a block.

.. code-block:: text

   +---------------------------------------------------------------+
   |   | u_lp0 (R0)          |   |u_check|   | u_lp2 (MY)          | |
   |   | rams along north    |   |       |   | rams along north    | |
   | W |                 inner->  |       |  <-inner               | |
   | e +---------------------+   |       |   +---------------------+ |
   | s   channel                 |       |       channel             |
   | t +---------------------+   |       |   +---------------------+ |
   |   | u_lp1 (R0)          |   |       |   | u_lp3 (MY)          | |
   |   |                 inner->  |       |  <-inner               | |
   |   +---------------------+   +-------+   +---------------------+ |
   |   south strip: link registers, scheduler, store and load paths  |
   +---------------------------------------------------------------+
                  wide links and clk on the south edge

Sizes
-----

All sizes are snapped to the placement site (0.054 um by 0.270 um), so that
the rows of a partition line up with those of the top. Every partition keeps
a 1.08 um ring between its outline and its core, which keeps the power
straps clear of the edge pins. The sizes below are those of LANES = 1, the
design value.

================== ============ ============= ============================
outline            width (um)   height (um)   placed at (um)
================== ============ ============= ============================
die                397.82       185.22        origin
``u_lp0``          172.58       74.52         west column, north, R0
``u_lp1``          172.58       74.52         west column, south, R0
``u_lp2``          172.58       74.52         east column, north, MY
``u_lp3``          172.58       74.52         east column, south, MY
``u_check``        20.52        159.03        between the columns, R0
================== ============ ============= ============================

The plan puts the channels at 9.99 um. Each block is then moved by at most
0.048 um, so that its pins lie on the top's routing tracks (x on the M5
grid, y on a common step of the M4 and M6 grids). The south strip is 24.03 um
tall, the west strip 9.99 um wide, and a 2.16 um margin is kept on the north
and east edges, where no pins sit. The die is 73,684 um\ :sup:`2`, under the
76,000 um\ :sup:`2` of the die-area goal, and 2.15 times as wide as it is
tall.

Lane pair
~~~~~~~~~

The outline follows the first synthesis at LANES = 1 with the final
settings (Yosys with the delay script of ``flow/synth``): 31,329 cells, of
which 6,267 flops and 132 clock gates, and 4,124.4 um\ :sup:`2` of standard
cells. Scan flops add 0.0729 um\ :sup:`2` each (SDFHx1 over DFFHQNx1),
456.9 um\ :sup:`2` in all, so placement starts from 4,581.3 um\ :sup:`2`.

- At 54% this needs 8,484 um\ :sup:`2` of free rows.
- The eight macros (8.93 by 42.0 um) stand in four back-to-back pairs of
  17.86 um along the north edge. With a 2 um keep-out on the three sides that
  face the logic, each pair blocks 21.86 by 44.0 um, 3,847 um\ :sup:`2` for
  the four.
- The core must then cover 12,331 um\ :sup:`2`. We keep the core 72.36 um
  tall (the macros plus a band of logic about 28 um tall under them), which
  makes it 170.4 um wide. With the 1.08 um ring the outline is 172.58 by
  74.52 um, and the flow reports 54.8% at the floorplan.

The left macro of each pair is placed R0 and the right one MY, so both have
their pins (all on the M4 west edge of the view) facing the gaps between the
pairs. The three gaps and the two ends are 20.4 um wide. The macros are sorted
by name, so each pair holds one bank, lane 0 on the west. The row of macros
sits 0.036 um below the core's north edge, where their M4 pins fall on the
M4 tracks (a step of 0.048 um). With the pins between tracks, the detailed
router found no path to one address pin (DRT-0255).

Check partition
~~~~~~~~~~~~~~~

Its height is fixed by the two rows of lane pairs and the channel between
them, 159.03 um. Its outline has to hold the shuffle revision too, since
outline and pins freeze with the base (LR-1).

- Base: 8,280 cells, 1,160.8 um\ :sup:`2` and 2,129 flops, 1,316.0
  um\ :sup:`2` with scan. At 46% this needs a core 18.2 um wide.
- Shuffle revision: 11,864 cells, 1,559.9 um\ :sup:`2` and 2,558 flops,
  1,746.4 um\ :sup:`2` with scan.
- Wires: the one-pair stage of the rotation moves every lane pair's operands
  into the other row, and the inverse move brings the results back. We
  routed both revisions globally at widths from 19.98 to 25.02 um
  (``runs/lr1-check-width.rst``). Neither overflows at any of them, so the cut
  does not set the width at LANES = 1.

The outline is 20.52 um wide, where the base starts at 46.9% and the
shuffle revision at 61.8% (against the specified 52%, which assumed about 8%
more logic where the shuffle's three-beat window adds 429 flops here).

Top
~~~

The top's synthesis gives 22,540 cells, 2,887.5 um\ :sup:`2` and 4,182
flops, against 9,000 planned. Its cells sit in the south strip, the west
strip and the channels, which the partitions' outlines leave over, so its
utilization follows from the outline. The south strip is 24 um tall because
its east-west link nets need the tracks, not because of area.

Pins
----

Wide buses cross each channel straight: both ends of a lane pair's check bus
use one order and the same stretch of rows, with operand and rotated operand
bits alternating.

================== ===== ====== ===== ===== =========================================
level              south west   east  north layers
================== ===== ====== ===== ===== =========================================
``exu_lanepair``   234   0      266   0     south M5, east M4 and M6 in turn
``exu_check``      11    537    532   0     south M5, west and east M4 and M6
``bomarea_exu``    654   144    0     0     south M5, west M4 and M6
================== ===== ====== ===== ===== =========================================

- Lane pair: the check bus (``op_``, ``res_``, ``rot_``, ``rel_``) on the
  east edge of the view, which is the inner edge for the R0 copies and, after
  mirroring, for the MY copies. The top bus, the clock (near the centre),
  reset, ``lanepair_id`` and scan on the south edge, with load and store data
  bits alternating.
- Check partition: the bus of ``u_lp0`` on the north half of the west edge,
  ``u_lp1`` on the south half, ``u_lp2`` and ``u_lp3`` likewise on the east
  edge, each over the rows of its lane pair. The top's copy of the decision
  (``rel_`` bit 4) leaves west at mid-height into the channel between
  ``u_lp0`` and ``u_lp1``. Clock, reset and scan leave south.
- Top: ``issue_``, ``ldret_``, ``st_`` and ``sb_`` on the south edge in the
  order of ``scripts/pin_order.py``, with ``clk`` at the centre. A 256-bit
  bus is interleaved: bus bit 32 l + b (bit b of lane l) takes position
  8 b + l of its bus. The AHB port, ``hclk``, both resets, ``fault_`` and
  scan are on the west edge.

Partition port budgets
----------------------

Every partition output comes from a register and every input goes to one,
so a path between partitions is register to register across the top. We
split its 1,066.7 ps cycle into 267 ps inside the sender, 533 ps of top wiring
and 267 ps inside the receiver. Each side's SDC gives the other two shares as
its external delay. The clock uncertainty comes out of each side's own share.

The release decision is the exception. ``exu_check`` drives ``rel_``
combinationally from its input registers (inverse move, compare, decision),
and the value is captured in the same cycle by the ``rel_`` registers of the
four lane pairs and the top. The first placed check partition needed 736 ps
for it, so the split was 767 ps in the check, 167 ps of top wiring and 133 ps
in the receiver. In the lane pair that left no window for its scan flops:
the input buffer and the flop's 24 ps setup came after 933 ps, and the 5%
derates on about 290 ps of clock latency take some 15 ps on each side of
the window. The top's wiring needs about 1 ps of its share (161 ps of
slack on these paths at global route), so the receiver now gets 187 ps and
the top 113 ps. The check partition also holds the decision for 60 ps after
its clock, which its registered ``rel_set`` outputs and the compare logic
give with room to spare (99 ps at the fast corner), so that the lane pair's
hold check does not need buffers that would eat its setup.

=================================== =========== ========= ======= ==========
ports                               level       direction max, ps min, ps
=================================== =========== ========= ======= ==========
``rd_ ex_ rw_ lw_ clr_ sr_ rst_n``  lane pair   in        800     0
``lanepair_id``                     lane pair   in        800     0
``st_out_``                         lane pair   out       800     0
``op_ res_``                        lane pair   out       800     0
``rot_``                            lane pair   in        800     0
``rel_``                            lane pair   in        880     60
``op_ res_ rst_n``                  check       in        800     0
``rot_``                            check       out       800     0
``rel_``                            check       out       300     -60
``scan_en``                         both        in        200     0
``scan_in``, ``scan_out``           both        in, out   800     0
=================================== =========== ========= ======= ==========

``lanepair_id`` is tied at the top and never switches, but keeps the budget of
the other top inputs. ``scan_en`` changes
only between shift bursts, which leaves most of the cycle to its buffer tree
of several thousand loads. All delays count from the mean clock arrival at
the registers (``at_mean_arrival``), so they stay right once the tree is
built.

Power grid
----------

- Partitions: M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.288 um),
  both at a 5.4 um pitch. The M6 straps are the supply pins. The M5 straps
  run over the macros and take their M4 supply pins.
- Top: the same rails in the strips and channels, M5 straps at half the
  partitions' pitch (2.7 um), M6 straps at 5.4 um, and M7 straps (0.544 um,
  the widest the layer allows) at a 5.4 um pitch over the whole die, which
  also take the M6 pins of the partitions. Every M6 to M7 crossing has a full
  array of 3 by 7 cuts at a 0.08 um cut pitch, which leaves the deck's 45 nm
  between V6 cuts. The M5 straps in the channels end 0.81 um from a
  partition, one row closer than the rows, so that the first rail beside a
  partition gets its vias.
- Drop budget: 2.0% inside a partition and 1.0% at the top, each rail.
  Sign-off draws a partition's whole current at the middle of each of its
  M6 supply pins, so the top's share is set by the M7 straps and vias above
  those points (``runs/ir-drop.rst``).

Routing layers are M2 to M6 in the partitions and M2 to M7 at the top.

Clock trees
-----------

Every level builds its tree with RVT buffers (BUFx4 to BUFx12f), with the
wires estimated on M5. The tree builder stops splitting the H-tree once a
region holds 15 clusters or fewer, so the cluster size sets the depth and
the length of the last branch nets.

- Partitions: the SRAM clock pins are taken off the clock before the tree
  is built, because the tree builder would give them an early branch of
  their own. Afterwards each gets a buffer of its own at the pin, fed from
  the net that feeds the nearest leaf buffer, so that it sits at the leaf
  level. An SRAM clock pin loads 25 fF, and two of them hung straight on one
  leaf net gave it 172 ps of slew on the global route. Leaves more than
  40 ps below the latest get a buffer in front, up to four rounds. Registers
  that the tree builder hangs straight on a branch net, beside the next
  level's buffers, are moved behind a buffer of their own instead, because
  a buffer in front of the branch delays the latest leaves below it too.
- Lane pair: clusters of up to 8 flops, which gives five H-tree levels and
  last branch regions of about 20 um square. With 20 flops a cluster the tree
  had three levels, and a third-level net that drove 15 leaf buffers over
  about 250 um of wire came out 100 ps late on the route. The leaves are
  balanced once more on the global route, against the 95th percentile.
- Check partition: clusters of up to 20 flops.
- Top: clusters of up to 20 flops and at most 20 um across, so that no leaf
  net has flops on both sides of a partition, which the top could only cross
  on M7. The five partition clock pins are not sinks of the tree. Each gets
  its own route from the clock port, repeated every 60 um along the south
  strip and, for a north lane pair, up the channel beside the check
  partition and under the lane pair's south edge. Buffers in front of each pin then bring pin
  arrival plus the partition's mean register arrival to the mean arrival of
  the top's registers (DR-14). The partition's mean is written beside each
  of its timing views. Leaves and pins are balanced once more on the global
  route, where the routes round the partitions are known.

Scan
----

Flops are swapped to their scan twins (SDFHx1 to x4, same pins plus SI and
SE) after the floorplan and stitched after global placement. Each partition
has four chains on ``clk``, the top three on ``clk`` (20 to 22) and one on
``hclk`` (23). The flops of one clock are cut into vertical stripes of equal
count, one a chain, and each stripe is walked in 5 um rows from the south
edge. SDFH has only QN, so the data inverts at every stage of a chain.

A flop whose D input is reached within four gates from ``rst_n``,
``hresetn`` or a flop of the other clock is taken as the first stage of a
crossing. A synchronizer's first stage is moved in front of its second
stage, so that its output only reaches the synchronizer, and no such flop
ends a chain. The data registers of the AHB crossing fall under the same
rule.

Placement results
-----------------

Each level was placed timing-driven with scan flops, clock gates, the 5% and
10% derates and the clock uncertainty in, and timed with estimated wires at
the slow corner (SS, 0.63 V, 100 C). The clocks are still ideal. The flow's
SDC leaves ``scan_en`` free, so its slack also holds the scan enable at the
functional period; the functional mode column holds it low, as sign-off's
``func`` mode does.

============== ======= ======= ============ ================ ================ =========
level          cells   util.   Vt R/L/SL    WNS / TNS (flow) WNS / TNS (func) overflow
============== ======= ======= ============ ================ ================ =========
exu_lanepair   38,923  55.5%   20/80/0.1%   0 / 0 ps         --               --
exu_check      15,873  40.5%   31/67/1.6%   0 / 0 ps         --               0
bomarea_exu    23,068  21.2%   23/77/0.5%   -378 / -9,965 ps -55 / -267 ps    0
============== ======= ======= ============ ================ ================ =========

- Lane pair: the worst path is a ``st_out_data`` register to its pin
  (+0.5 ps). The FMA sums, 200 ps short with the stock mapping, now meet.
- Check partition: the worst paths are ``rot_data`` registers to pins
  (+0.1 ps). With global-route parasitics the release decision to
  ``rel_outcome`` reads -22 ps.
- Top: the flow's worst paths are the scan enable, which crosses the die
  through a chain of buffers to the partitions' ``scan_en`` pins, and in the
  functional mode only the partitions' scan outputs miss, on their way to
  the west edge. Both only switch at the 10 ns shift clock.

Congestion
~~~~~~~~~~

The check partition routes globally without overflow. M3 is at 58% and M5
at 45% on average, and the map (``build/exu_check/6_congestion.png``) shows
the cut across the middle of the strip at 85 to 100%, as planned. The top
routes globally without overflow as well, with M2 to M6 below 30% on
average. Its map (``build/bomarea_exu/6_congestion.png``, where the
partitions show full because their layers are blocked) has the south strip
at 70 to 100% from the west strip to the check partition and below the
check partition, so the 24 um strip holds its east-west nets with little to
spare.
