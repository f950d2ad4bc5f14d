Lane pair: first placements
===========================

Runs ``lp-place-1`` and ``lp-place-2``, ``make LEVEL=exu_lanepair place``
at 4 threads, slow corner, placement parasitics.

What was seen
-------------

The first placed lane pair missed the cycle by 210 ps, every worst path in
stage 2 of the FMA, the 80-bit sum of the product and the aligned addend::

   Startpoint: g_lane[1].u_lane.u_fma.s1_subtract_reg
   Endpoint: g_lane[1].u_lane.u_fma.s2_sum_plus_one[77]_reg
                               -210.1   slack (VIOLATED)
   slow corner: WNS -210.1 ps, TNS -34211.1 ps
   [WARNING RSZ-0062] Unable to repair all setup violations.

Cause
-----

The sum was mapped as a long carry chain. Synthesis of the lane alone, timed
in OpenSTA at 1,066.7 ps, showed the same stage at 1,332 ps of arrival with
ABC's stock script, against 773 ps with a script that keeps the adder
structure: the stock script's ``dc2`` rebuilds the prefix adders as chains,
and a lower ``-D`` does not change that. The integer ALU into its delay line
went from 1,280 to 754 ps the same way. Timing repair after placement cannot
recover a chain of that depth.

Fix
---

Synthesis now maps every carry chain to a Kogge-Stone tree before the
generic optimisation (``techmap`` with ``+/choices/kogge-stone.v``), and runs
ABC with the delay script ``flow/synth/abc_speed.script``. The lane pair grew
from 33,288 to 38,811 synthesized cells.

============ ============== ============== ===============
run          WNS (ps)       TNS (ps)       placed cells
============ ============== ============== ===============
lp-place-1   -210.1         -34,211.1      35,447
lp-place-2   -7.7           -13.6          38,585
lp-place-3   0.0            0.0            38,923
============ ============== ============== ===============

``lp-place-3`` is the same flow after the store-read parity check was added
to the RTL. Its remaining worst paths end at the scan enable pins of FMA
registers, with the enable left free in the flow's own mode; in the
functional and shift modes of sign-off the level meets timing at placement.

Not checked: hold, the clock tree, detailed routing.
