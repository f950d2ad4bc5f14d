Lane pair and top: ECO rounds on the routed layouts
===================================================

The lane pair ``lp-route-7`` was repaired three times on its detailed route
(``8_route.odb`` of the same run), each time by ``flow/lib/eco.tcl`` with the
previous round's sign-off misses as the cause of the next change. Each
round starts from the detailed route, so a rebuild with ``make`` runs only
the last version. The top ``top-route-5`` had one ECO, with the script of
the third round and the chain-end fixes below.

Lane pair
---------

=================================== ================= ================= =================
sign-off figure                     first ECO         second ECO        third ECO
=================================== ================= ================= =================
setup, worst (SS)                   -34.5 ps          -16.5 ps          -2.9 ps
                                    ``scan_out[2]``   ``scan_out[0]``   ``rot_data[7]``, 4 endpoints
hold, worst                         +2.9 ps           -4.0 ps (FF)      -7.7 ps (FF), 4 endpoints
clock-pin slew at TT (60 ps)        36 pins, 248.6 ps 4 pins, 74.0 ps   pass
port register skew                  53.6 ps (53.3)    pass              pass
slew (320 ps)                       19 pins, 325 ps   pass              pass
IR drop, worst rail                 0.72%             0.72%             pass (below 2.0%)
ECO route                           clean             clean, 65 min     clean, 90 min
=================================== ================= ================= =================

- Second round: chain ends moved to the flop nearest the pin
  (``reorder_chain_ends``), register clock pins over 90 ps at SS split off
  behind a buffer of their own (10 buffers, ``split_slow_clock_sinks``),
  drivers sized to 270 ps of slew. ``scan_out[0]`` then ended on a flop
  80 um from its pin, an SDFHx1 driving 17 fF, where the ECO's own estimate
  of the new net had read a pass.
- Third round: a chain end that stays far from its pin gets an SDFHx4,
  leaves are split at 60 ps (16 buffers), and hold is repaired with 10 ps.
  Sign-off then left 4 input paths of the check bus up to 2.9 ps short
  (``rot_data[7]`` to ``rot_word_q[7]_reg``) and 4 scan inputs up to 7.7 ps
  short of hold at FF. The capture flops of those scan paths are clocked by
  the new split buffers (``clksplit_2``, ``clksplit_7``).

Every round's repair is timed with the routed parasitics of the unchanged
nets and placement estimates of the nets that it changes, and the new clock
buffers and scan ends are exactly such nets. Each round fixed the previous
misses and left new ones of a few picoseconds. The lane pair's slack stays
open in ``signoff/pending`` with the third round's figures.

The ECO reroutes, besides its own nets, the 280 nets with a non-default rule
and about 5,100 nets that enter an M2 pin on M2 (``runs/eco-route.rst``),
so a round costs 65 to 90 minutes on 8 threads whatever its size.

Second round
------------

Every round above repaired the detailed route of ``lp-route-7`` and timed
its own new nets with placement estimates, so each left a few picoseconds
somewhere else. The ECO now runs twice (``9_eco`` and ``10_eco`` in the
Makefile): the second round extracts the first round's route and repairs
it with the same script, without moving chain ends or splitting clock
leaves again, so that only its own few hold buffers are estimates.

================================== ====================== ====================== ======================
sign-off figure                    first round (third     second round, first    second round, as
                                   ECO above)             version                committed
================================== ====================== ====================== ======================
setup, worst (SS)                  -2.9 ps, 4 endpoints   -1.6 ps, 2 endpoints   +6.0 ps
                                                          (``lw_data[25]``)
hold, worst                        -7.7 ps (FF)           +4.1 ps                +4.7 ps (FF)
slew (320 ps)                      pass                   34 scan enable pins,   pass
                                                          up to 352 ps at FF
clock-pin slew, port skew, IR,     pass                   pass                   pass
DRC, LVS
================================== ====================== ====================== ======================

The first version's second round added 73 hold buffers and sized 21 cells.
Its hold repair was free to spend setup slack down to zero on the
estimate, and the input path ``lw_data[25]`` to ``lw_data_q[25]_reg``,
which had gained two hold buffers, came out 1.6 ps short after the route.
The route of about 5,400 nets also moved the scan enable nets of
``g_rotated_delay``: their drivers were BUFx24 cells already, 62 pins were
above the ECO's 270 ps target before the route, and sizing could do
nothing for them. The committed script therefore repairs hold with the
same 10 ps setup margin, and a net that stays above the slew target with
its driver at the largest size gets a buffer of the driver's kind for the
half of its loads farthest away (``split_slow_nets``; loads with less than
40 ps of setup slack in the functional mode are left alone). The second
round then split three scan enable nets (54, 40 and 34 loads) and added
71 hold buffers; its route on 8 threads took 47 minutes and ended with no
violation. ``signoff run signoff/exu_lanepair.toml`` on that final ends in
SIGNOFF PASS (setup +6.0 ps at SS, hold +4.7 ps at FF), and the lane
pair's row in ``signoff/pending`` is gone.

The check partition's route was made with the first round of the current
script (the clone run ``check-repro``) and its second round, which swapped
one cell's threshold. A version of the second round that saved the
database without a route after such a swap left two scan enable nets
open (``net82``, ``net83``: sign-off routing and LVS): the incremental
global route takes the wires off the nets of a changed cell. Every round
that changes anything routes again. With the route, the check partition
ends in SIGNOFF PASS, setup +8.8 ps and hold +14.6 ps.

Chain ends in the other levels
------------------------------

- In the shuffle revision's check partition, the second-round script took
  out the buffers between ``rot_data[99]_reg`` and its chain's port buffer,
  and one of them also drove the output ``rot_data[99]``, which sign-off
  then found undriven. A buffer is now taken out only when its output feeds
  the chain alone.
- In the top, the nearest flop of the chain behind ``scan_out[22]`` lay
  397 um from the pin, and the reorder would have taken out the six buffers
  on the way. A new end must now lie within 100 um of its pin.

The base check partition's final (``check-route-4``) was made with the ECO
script of an earlier commit, before the chain-end steps. To see whether the
committed flow still closes it, its ECO, final and views were run again from
the same detailed route in a clone of ``a3fb7c7`` (``check-repro``, 4
threads): the ECO moved all four chain ends (one buffer taken out each, none
shared), routed clean, and ``signoff run signoff/exu_check.toml`` in the
clone ended in SIGNOFF PASS with setup +8.4 ps and hold +14.4 ps. The
delivered final, and the top's views of it, are still ``check-route-4``'s.

Top
---

``top-route-5``'s ECO sized 661 pins that its own extraction read over
270 ps (420 still over after three rounds of sizing), reordered no chain
(``scan_out[22]`` kept its end) and gave the ends of the chains behind
``scan_out[20]``, ``[21]`` and ``[23]`` SDFHx4 flops. Its route ended without a marker, so the new second routing session
(``flow/lib/eco_retry.tcl``) was not needed. The flow's own report of the
final read no setup or hold miss at SS or FF.

Flat timing
-----------

``scripts/flat_timing.sh`` on ``top-route-5`` with the lane pair's third
ECO and ``check-route-4`` (530 s):

====== ====== ================== ================== ===========================
mode   corner setup WNS          hold WNS           cross-level skew, mean / worst
====== ====== ================== ================== ===========================
func   slow   -25.9 ps           0.0 ps             up to 23.4 / 77.3 ps
func   fast   0.0 ps             -7.7 ps            up to 31.8 / 78.3 ps
shift  slow   0.0 ps             0.0 ps             as func
shift  fast   0.0 ps             -7.7 ps            as func
====== ====== ================== ================== ===========================

The setup miss is ``scan_in[11]`` to ``g_lp[2].u_lp/lw_valid_q_reg/SI``, a
net from the west edge across the die, which the top's own sign-off on the
lane pair's timing view passes. The hold misses are the lane pair's own
(four in each copy). The mean register arrivals at SS are 582.2 ps (top),
571.5 ps (check partition) and 577.1 to 626.4 ps (lane pairs): ``g_lp[2]``
comes about 44 ps after the others, although the clock balance on the
global route had put it within 2 ps of the top's registers. On the global
route that balance had put one BUFx6f (36 ps) in front of its clock pin;
after extraction the top's registers came 54 ps earlier (636.7 to
582.2 ps) and ``g_lp[2]`` only about 12 ps, because its pin's path has
fewer and shorter wires to gain from. Its clock pin is now reached at
385.3 ps, against 333.4 to 347.0 ps for the other lane pairs. Balancing the
partitions' pins once more on the extracted route would take that out; it
was not tried. DR-14 stays open. ``top-route-4`` had read -237.9 ps, -22.9 ps and up to 46.7 / 96.6 ps.
