DR-12: global route of the check partition in both revisions
============================================================

The check partition has a fixed outline of 36.02 by 170.91 um and its 2,028
signal pins were frozen with the first floorplan, before the shuffle was added. The
shuffle revision puts its shuffle stage (eight 34-bit words and an 8-to-1
select per lane) into the same outline. We routed both revisions globally to
see whether the frozen outline and pins still hold the shuffle's extra wiring
across the partition's middle.

Runs
----

- Base: ``make LEVEL=exu_check congestion`` in the repository, results in
  ``build/exu_check``.
- Shuffle: a copy made by ``scripts/make_revision.sh shuffle`` and the same
  ``make LEVEL=exu_check congestion`` in it. The copy has the committed
  ``flow/`` files, so the outline, pin placement, power grid, placement
  settings and router settings are those of the base.
- Both runs use 4 threads, route M2 to M6 with a 25% reserve on every layer,
  and report congestion without repairing it.

The pin sections of the two routed DEF files are identical, which confirms
that the shuffle run used the frozen pins.

Router reports
--------------

Base::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M2              148852         59950           40.27%             0 /  0 /  0
   M3              211636        122180           57.73%             0 /  0 /  0
   M4              160401         28781           17.94%             0 /  0 /  0
   M5              155612         69310           44.54%             0 /  0 /  0
   M6               98700          1310            1.33%             0 /  0 /  0
   Total           775201        281531           36.32%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 191945 um

Shuffle::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M2              147017         68923           46.88%             0 /  0 /  0
   M3              211636        137662           65.05%             0 /  0 /  0
   M4              160401         31418           19.59%             0 /  0 /  0
   M5              155612         73950           47.52%             0 /  0 /  0
   M6               98700          1445            1.46%             0 /  0 /  0
   Total           773366        313398           40.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 217394 um

Results
-------

Slacks are at the slow corner, with placement parasitics for the placed design
and global-route parasitics after the route.

=================================== =============== ===============
figure                              base            shuffle
=================================== =============== ===============
cells after placement               15,873          18,232
flops                               3,080           3,362
utilization                         40.5%           46.5%
placement WNS                       0.0 ps          -59.1 ps
overflow M2 to M6                   0 on each       0 on each
total wire length                   191,945 um      217,394 um
M3 usage (vertical, the cut)        57.7%           65.1%
M5 usage (vertical, the cut)        44.5%           47.5%
heat-map cells at 85% or more       5,424           6,689
heat-map cells at 100%              435             426
WNS after global route              -22.4 ps        -217.9 ps
=================================== =============== ===============

The placement WNS of the shuffle revision is a scan path, from
``op_bundle[409]_reg`` to ``scan_out[0]``. After the global route its worst
paths run from ``scan_en`` to the scan enables of the flops (-217.9 ps against
the 200 ps input delay of ``scan_en``). In the base the scan-enable paths keep
262 ps of slack after the route. The functional paths of the shuffle revision
are no worse than those of the base after the route: the decision
(``rel_``) keeps 19.6 ps against -22.4 ps in the base, and the ``rot_``
outputs are at -7.7 ps against -20.1 ps. The worst register-to-register path of
the shuffle revision runs from the shuffle stage to the ``rot_`` output
registers and keeps 286 ps after placement.

Pictures (``runs/dr12-check-base.png`` and ``runs/dr12-check-shuffle.png``)
show the router's usage of every global-route cell: blue under 50%, green
under 70%, yellow under 85%, orange under 100% and red at 100%. Both have the
hot band across the middle, where the rotation moves operands between the two
rows of lane pairs. In the shuffle revision the band is taller and fuller.

What it means for the frozen pins
---------------------------------

The shuffle revision routes without overflow on any layer with the frozen
outline and pins, so the pin plan of DR-12 holds for both revisions and no pin
has to move. The margin is smaller, though. The vertical layers that carry
the cut go from 57.7% to 65.1% (M3) and from 44.5% to 47.5% (M5), and the
rows across the middle average about 93% against 92% in the base. The shuffle
stage adds its wires inside the partition, since its ports are those of the
base.

The scan-enable slack is the one figure that the shuffle makes worse by a
large step. It must be repaired (buffering of ``scan_en`` after placement, or
a wider budget for it) before the shuffle revision can close timing.

Not checked
-----------

- Detailed routing, so the track use at the pins and in the middle band is
  only the global router's estimate.
- The top's route, where DR-12 also moves part of the traffic into the
  channels and onto M7.
- Clock tree synthesis and hold, and timing after the clock tree.
- A repair of the ``scan_en`` paths in the shuffle revision.
