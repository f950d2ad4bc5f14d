Bomarea-EXU release 1.0
=======================

Release 1.0 hands both revisions of Bomarea-EXU to the GPU top-level owner:
the base revision and the shuffle revision (the final RTL drop), at
``LANES`` = 1, in ASAP7 for 937.5 MHz at SS, 0.63 V, 100 C. The release is
**not signed off**. Four of its six levels end in SIGNOFF PASS; both tops
end in SIGNOFF OPEN on one item, the IR drop at the lane pairs' supply pins,
which is listed as a fault of the sign-off command's current model. Under
``--release`` an open item fails, so both tops fail there.

Commit
------

The hand-off was made at ``5be0766`` (``handoff/MANIFEST.txt``): there,
``make handoff`` found every file that a sign-off run recorded (RTL, bench,
SDC, design files and the built layouts and views) as that run judged it,
for both revisions. The commits since then change records, documents, the
project's own check scripts, the order of ``make signoff``'s steps and
which stage databases ``make`` keeps, ``make signoff``'s sign-off runs,
which no longer write ``runs/signoff.csv`` (``4c79f0f``), and five steps
of the flow that the clean rebuild below found wanting (``ab74db8``,
``2f55727``, ``30b1895``; ``1cef5c8``, the revision's global-route layer
adjustments at the top, which ``top-shuffle-5`` was made without; and
``264489a``, the clock port's driving cell in the partitions' SDCs in the
flow's mode, with which no released layout was made).
Each layout
was made by the flow files of the commit named with its run in
``runs/runs.rst``; the base's levels at ``b5853f9``, whose flow differs from
the release's in steps that the base's runs did not take (the fine hold
step below a hold trigger of 0, the listed threshold swaps and the frozen
floorplan, which only the revision takes; the global route's retry of a
failed legalisation and of an ``EST-0104`` refusal, which no base run
needed) and in one that ``top-route-7`` did take: its ECO placed split
buffers on L-shaped paths, where the release's flow places them halfway
along a path clear of the partitions, as the revision's top was made, and
splits a net whose loads all lie far from its driver whole, a rule that
neither ``top-route-7`` nor ``top-shuffle-5`` was made with.

What is signed off
------------------

Each level was judged by ``signoff run signoff/LEVEL.toml --record`` (in
the revision's copy ``build/rev/shuffle`` for the shuffle revision), and
again with ``--release`` into a folder of its own (``--out
build/release/LEVEL``). Signoff 1.6d.

.. list-table::
   :header-rows: 1

   * - revision
     - level
     - run
     - sign-off
     - ``--release``
     - setup / hold (ps)
   * - base
     - ``exu_lanepair``
     - ``lp-route-8``
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 passed
     - +4.8 / +3.2
   * - base
     - ``exu_check``
     - ``check-route-5``
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 passed
     - +13.2 / +15.2
   * - base
     - ``bomarea_exu``
     - ``top-route-7``
     - SIGNOFF OPEN: ``ir``
     - SIGNOFF FAIL, 29 passed; failed: ``ir``
     - +14.1 / +10.1
   * - shuffle
     - ``exu_lanepair``
     - ``lp-shuffle-6``
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 passed
     - +3.1 / +2.1
   * - shuffle
     - ``exu_check``
     - ``check-shuffle-3``
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 passed
     - +7.0 / +9.4
   * - shuffle
     - ``bomarea_exu``
     - ``top-shuffle-5``
     - SIGNOFF OPEN: ``ir``
     - SIGNOFF FAIL, 29 passed; failed: ``ir``
     - +12.9 / +10.5

Sign-off's ``gatesim`` runs every bench case on each level's synthesized
and final netlists from three random starts and from all ones (DR-03's
gate-level line), and passes at every level of both revisions.

In the revision's copy the ``lock`` check has nothing to compare (N/A):
sign-off looks for the lock beside the project's root, and the copy lies
inside the build folder. The copy's three ``*.limits.toml`` files are
byte-identical to the base's, whose runs pass ``lock``.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - shuffle revision
   * - ``scripts/scan_shift.py``, every chain of every level
     - PASS (``runs/rebuild.rst``)
     - PASS
   * - ``scripts/reset_xcheck.sh --yosys`` (elaborated RTL)
     - PASS
     - **FAIL**, listed (``signoff/pending``, ``reset_xcheck``)
   * - ``scripts/reset_xcheck.sh --netlist`` (final netlists)
     - PASS
     - PASS
   * - ``scripts/check_layout.py``
     - PASS
     - **FAIL** on the check partition's starting utilization, 62.9%
       against about 52%, listed (``layout``)
   * - ``scripts/flat_timing.sh``
     - setup +14.1 ps and hold +9.0 ps met; DR-14 open (69.3 ps)
     - setup +10.2 ps and hold +7.8 ps met; DR-14 open (50.9 ps)
   * - ``scripts/ir_spread.tcl`` (stands in for the tops' ``ir``)
     - PASS: 0.25% and 0.17% at the pins
     - PASS: 0.25% and 0.17% at the pins

Records: ``runs/rebuild.rst`` and ``runs/top-slew.rst`` (base),
``runs/shuffle-layout.rst`` (shuffle revision), ``runs/ir-drop.rst``.

What stays open, and why
------------------------

Every item stands in ``signoff/pending`` with its figure and cause.

- The tops' IR drop (``bomarea_exu:ir``, a ``tool:`` row): the check draws
  each partition's whole current at the middle of each of its M6 supply
  pins, and reads 1.99% (base) and 2.02% (shuffle) at ``g_lp[2]``'s pins
  against 1.0%. With the current spread along the pins, the same grid drops
  0.25% (``scripts/ir_spread.tcl``). Tried again four times with signoff
  1.6d (``runs/ir-drop.rst``): the same figures.
- DR-14, the clock skew across a level boundary: 69.3 ps on the worst path
  in the base (50.9 ps in the shuffle revision) against 30 ps, while the
  flat timing meets setup and hold. The top's tree was tried three ways
  (``top-route-5`` to ``-7``, ``runs/top-slew.rst``); the worst path stayed
  between 50.6 and 78.3 ps.
- The shuffle revision's elaborated four-state reset check (the scheduler's
  unreset ``run_shuffle`` behind a don't-care multiplexer of the
  elaboration); its final netlists pass the same bench.
- The shuffle revision's check partition starts at 62.9% against about
  52%, on the base's frozen outline.
- The known weaknesses W-1, W-2 and, in the shuffle revision, W-3
  (``doc/handoff.rst``).

How to rebuild
--------------

From a clean checkout, with ``build`` empty (or a link to an empty folder):

.. code-block:: sh

   make -j3 signoff

It builds every level of the base from synthesis to GDS and views, then
each level of the shuffle revision in ``build/rev/shuffle`` on the base's
frozen floorplan, runs ``signoff run`` and the own checks on every level of
both revisions (``scripts/signoff_all.sh``), and writes the hand-off.
With ``-j3`` a level of the shuffle revision starts as soon as the base's
level is final, and each revision's sign-off as soon as its layouts are.
One after the other, the target is longer than a working session on this
machine: the base's levels alone took 3 h 49 min (``runs/rebuild.rst``),
and the revision's lane pair, which can only start from the base's final
lane pair, takes about as long as the base's.

A clean run was started for this release, in a fresh clone with no build
folder, and resumed in two more sessions until ``make signoff`` ran to its
end, at ``4c79f0f`` (``runs/rebuild.rst``, Clean ``make signoff`` and the
sections after it). It found three faults of the flow, each mended:

- The base top's global route stopped in the clock balance with
  ``EST-0104`` from OpenROAD (a buffer in front of a partition's clock
  pin); ``ab74db8`` retries the insertion after a placement estimate.
- The base top then failed sign-off's ``electrical`` check on 3 pins of
  one net (372 ps of slew against 320 ps): the ECO put its split buffer
  beside the far half of the loads and left the 100 um wire from the
  partition pin unbuffered. ``30b1895`` splits such a net whole, halfway
  along a path clear of the partitions (with ``2f55727``, which gives the
  base's top the revision's split on clear paths).
- The revision's top ran away in its global route's leaf balance (1,206
  buffers): one 110 um trunk wire into the west strip, whose vertical
  tracks are nearly full of the top's own nets, was routed 450 um round
  through the channels (322 ps against 107 ps on ``top-shuffle-3``'s
  route), and the balance chased the 32 leaves behind it. ``1cef5c8`` gives
  the revision's top the whole of M7 and an adjustment of 0.15 on M5 in
  its global route; the wire then stays in the strip (50 ps on the routed
  layout) and the balance takes 208 buffers.

Result, with each level's ``record`` check judging the rebuild against
the committed figures:

- Base: both partitions SIGNOFF PASS and the top SIGNOFF OPEN on the IR
  tool row alone, each within the record tolerance of ``lp-route-8``,
  ``check-route-5`` and ``top-route-7``; every own check passes.
- Shuffle revision: the check partition SIGNOFF PASS within the tolerance
  of ``check-shuffle-3``. The lane pair **fails** setup by 8.6 ps on four
  inputs from the check partition (``rot_data``), though within the record
  tolerance of ``lp-shuffle-6``; the top **fails** setup by 9.4 ps on a
  register path of its west strip, ``levels`` on the lane pair, and
  ``record`` on its setup slack and 2.04% less wire than
  ``top-shuffle-5``.

So the base can be rebuilt from committed files, and the revision cannot
yet: the released revision's lane pair and top were made in steps that the
clean run does not repeat exactly. The flow does not repeat exactly: the
detailed placer's mirroring step turned one more cell in the clean check
partition than in ``check-route-5``, on identical inputs, and the ECO
routes of the lane pairs and of the top differ from run to run, so a
rebuild reproduces the figures within sign-off's record tolerance at best,
not bit for bit. The lane pair's miss has a second cause, found in the
clean run: the partitions' SDCs left the clock port's driving cell off in
the flow's mode (for the timing views), so that the flow timed the port
budgets from another reference register than sign-off, 9 ps apart on these
inputs; the revision's hand-made swap list made up for that on
``lp-shuffle-6``'s layout only. ``264489a``, after this release, drives the
clock in the flow's mode too; no layout of this release was made with it.

Not done
--------

- ``make signoff`` from a clean checkout fails on the shuffle revision's
  lane pair and top (above, and ``runs/rebuild.rst``). The figures of this
  note come from the runs named in the table, which were built stage by
  stage under ``make`` in one build folder.
- The released layouts were timed in the flow against another reference
  register for the port budgets than sign-off's (above, mended in
  ``264489a`` for layouts made after it).
- The shuffle revision's lane pair of this release (``lp-shuffle-6``) took
  its last ten hold repairs from a hand-made list of threshold swaps,
  written for its route. In the clean rebuild, whose first ECO round routed
  differently, every listed cell was there and swapped, and that lane pair
  missed setup by 8.6 ps on four other input paths. The list made up for
  the flow's other reference register (above); after ``264489a`` it would
  undo the ECO's setup repair of the same paths, so it was taken out of
  ``eco/shuffle`` after the release. Without it, the ECO rounds with
  ``264489a`` on the clean rebuild's routed lane pair read +1.3 ps of setup
  and -0.2 ps of hold (one input, ``rot_data[81]`` at FF) in sign-off's
  ``slack`` check (``runs/rebuild.rst``).
- After this release, a second clean ``make signoff`` from ``264489a``
  (``runs/rebuild.rst``, fifth session) reproduced the base within the
  record tolerance on new layouts, the top after one threshold swap for a
  slew miss of 0.6 ps (``1587056``), and failed the revision's lane pair
  again, by 14.0 ps of output setup on ``op_data[93]``
  (``runs/shuffle-closure.rst``). No release was made from it.
