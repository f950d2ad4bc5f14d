Top: logic in the channels and the north-margin detours
=======================================================

``top-route-4`` missed setup by 237.9 ps in sign-off on
``check_reg[15]_reg`` to ``u_issue.blocked_reg``. One net of that path
(``place2694`` at 76, 102 um to ``_39885_`` at 8, 59 um) was about 500 um
long where the direct way is about 110 um, and sign-off's slew check
failed on ``output4520/A`` (``scan_out[1]``) for the same reason. This
record gives the cause and the fixes of ``top-route-5``.

Cause
-----

The detour was already in the global route. A reproducer on
``top-route-4``'s tree database (``global_route`` alone, 2 minutes) drew
the same guide for ``net2694``: up the west strip to y = 178 um, east
along the north margin on M2 to x = 183 um, down the channel beside the
check partition and west along the channel between ``u_lp0`` and ``u_lp1``.
Its repair buffers were then placed along that guide, and the net between
two of them ran 177 um on M2 in the 2.16 um north margin::

   39.6   13.9   28.5 1396.2 v wire7327/Y (BUFx16f_ASAP7_75t_SL)
         459.9  152.2 1548.3 v wire7326/A (BUFx16f_ASAP7_75t_SL)

The first pattern route of that run overflowed by 59,348 (mostly over the
partitions, where M2 to M6 are blocked), and the router's 22 rip-up rounds
then looked for room. The channel between the north and south lane pairs
had none left at its west end:

- the placer had put 1,339 of the top's cells (169 um\ :sup:`2`, 123 flops
  of the issue logic and the scoreboard) into that channel;
- 352 nets crossed x = 12 um inside the channel on M2, M4 and M6, about 10,
  8 and 5 guides in each 0.57 um global-route cell, close to the derated
  capacity of each layer (about 11, 9 and 6 tracks);
- the west strip itself was far from full (M3 at 42%, M5 at 35% of its
  tracks at the channel's height in the detailed route).

So nets from the channel's logic to the west strip found the channel's
mouth full and went round the north margin, where no rows lie and the
global router saw free M2 tracks. The M7 straps over the partitions do not
help, because M7 runs north-south.

Fixes
-----

- Soft placement blockages over both channels between the north and south
  lane pairs (``flow/bomarea_exu/floorplan.tcl``). The placer keeps logic
  out of them and the repair may still put buffers there.
- No global-route capacity on M2 to M6 in the margins between the
  partitions and the north and east die edges
  (``set_route_keepouts`` in ``flow/bomarea_exu/setup.tcl``, called from
  the global route and the ECO).
- Synthesis had merged ``fault_warp`` and ``sb_release_warp`` into one
  register, which then drove a west pin and a south pin 300 um apart
  (``sb_release_warp[2]`` read -99.2 ps at placement). Every flop that
  drives an output is now kept as its own (``flow/synth/synth.tcl``), so the
  top has 4,185 flops and 22,330 cells after synthesis.
- The first try of the keep-outs also covered the east margin next to the
  south strip and the channel ends, where rows reach the core's edge. Its
  global route ended with an overflow of 118 on a net at x = 396 um, y =
  100 um, and stopped. The keep-outs now cover only the margins beside the
  partitions.

Results
-------

================================================= ================ ================
figure (slow corner, global route)                ``top-route-4``  ``top-route-5``
================================================= ================ ================
top cells in the channel between u_lp0 and u_lp1  1,339            55
first global route, before repair                 -925.4 ps        -77.6 ps
after repair                                      -208.9 ps        0.0 ps
fast corner after repair                          not recorded     0.0 ps
clock leaves on the global route                  610.7 to 711.3   579.6 to 607.5
wire length of the global route                   431,482 um       391,254 um
================================================= ================ ================

The global route of ``top-route-5`` ended without overflow after its
rip-up rounds. Both runs used the lane pair's first-ECO views of
``lp-route-7``; the lane pair's later views keep its mean register arrival
(284.0 ps at SS against 283.9 ps).
