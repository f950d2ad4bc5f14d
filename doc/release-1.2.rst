Bomarea-EXU release 1.2
=======================

Release 1.2 hands both revisions of Bomarea-EXU to the GPU top-level owner
again, the base revision and the shuffle revision, at ``LANES`` = 1, in
ASAP7 for 937.5 MHz at SS, 0.63 V, 100 C. It replaces release 1.1, whose
shuffle revision's lane pair met hold only through a hand-made list of
threshold swaps that fitted that one route, so that the committed flow no
longer made the layout that it handed over. The release is **not signed
off**. Every partition of both revisions ends in SIGNOFF PASS. The base top ends in SIGNOFF OPEN on one item, the IR drop at the lane pairs' supply pins, which is listed as a fault of the sign-off command's current model. The shuffle revision's top ends in SIGNOFF FAIL: on this layout it misses setup at SS by 160.2 ps and the slew limit on three pins.

What changed since release 1.1
------------------------------

The RTL, the bench and the constraints are those of release 1.1. The flow
has a swap stage between the last ECO round and the final stage
(``flow/lib/window.py``, ``87a2166``). It times each mode at each corner
in a session of its own, as sign-off does, and swaps threshold flavours on
the paths of any endpoint under 1.5 ps of setup or hold. It replaces the
hand-made list, which now lies in ``eco/retired`` with the script that
proposed it. Every level of both revisions was laid out again with the
committed flow in the build ``clean-1231`` (``runs/clean-1231.rst``,
``runs/swap-stage.rst``).

Commit
------

The hand-off was made at ``e2d3cac`` (``handoff/MANIFEST.txt``): there,
``make handoff`` found every file that a sign-off run recorded (RTL, bench,
SDC, design files and the built layouts and views) as that run judged it,
for both revisions, and read every hand-off SDC back in sta. The layouts
were built at ``781c9a5``'s flow (``runs/clean-1231.rst``). They are the
last finished layouts of both revisions: the flow changed after this
release (``ef82897``, the top's clock taps balanced again on the global
route), and no top has been laid out to its end with it
(``runs/clean-0101.rst``). The shuffle revision's top is not signed off.

What is signed off
------------------

Each level was judged by ``signoff run signoff/LEVEL.toml --record`` (in
the revision's copy ``build/rev/shuffle`` for the shuffle revision), at
``781c9a5``'s sources, with signoff 1.6d. No ``--release`` run was made
for this release.

.. list-table::
   :header-rows: 1

   * - revision
     - level
     - sign-off
     - setup / hold (ps)
   * - base
     - ``exu_lanepair``
     - SIGNOFF PASS, 27 passed
     - +10.4 / +2.5
   * - base
     - ``exu_check``
     - SIGNOFF PASS, 26 passed
     - +11.2 / +17.7
   * - base
     - ``bomarea_exu``
     - SIGNOFF OPEN, 28 passed, ``ir`` open
     - +15.4 / +5.9
   * - shuffle
     - ``exu_lanepair``
     - SIGNOFF PASS, 27 passed
     - +3.9 / +1.6
   * - shuffle
     - ``exu_check``
     - SIGNOFF PASS, 26 passed
     - +16.2 / +11.6
   * - shuffle
     - ``bomarea_exu``
     - **SIGNOFF FAIL**: ``slack`` (setup/func/SS) and ``electrical`` (slew) failed, ``ir`` open; 26 passed, ``frozen`` among them
     - -160.2 / +10.1

Sign-off's ``gatesim`` runs every bench case on each level's synthesized
and final netlists from three random starts and from all ones. In the
revision's copy the ``lock`` check has nothing to compare (N/A), since the
copy lies inside the build folder. Its three ``*.limits.toml`` files are
those of the base.

The project's own checks
------------------------

The figures are in ``runs/clean-1231.rst``.

.. list-table::
   :header-rows: 1

   * - check
     - base
     - shuffle revision
   * - ``scripts/scan_shift.py``, every level
     - PASS
     - PASS
   * - ``scripts/reset_xcheck.sh --yosys`` (elaborated RTL)
     - PASS
     - **FAIL**, listed (``signoff/pending``, ``reset_xcheck``)
   * - ``scripts/reset_xcheck.sh --netlist`` (final netlists)
     - PASS
     - PASS
   * - ``scripts/check_layout.py``
     - PASS
     - **FAIL** on the check partition's starting utilization, 62.9% against about 52%, listed (``layout``)
   * - ``scripts/flat_timing.sh``
     - setup and hold met; DR-14 open (60.4 ps)
     - **FAIL** on the top's setup miss (-160.2 ps); hold met; DR-14 open (56.5 ps)
   * - ``scripts/ir_spread.tcl`` (stands in for the tops' ``ir``)
     - PASS: 0.25% and 0.17% at the pins, 0.25% at the top's cells
     - PASS: 0.25% and 0.17% at the pins, 0.23% at the top's cells
   * - ``scripts/compare_revisions.py``
     - LAYOUTS SAME
     -

What stays open, and why
------------------------

Every item stands in ``signoff/pending`` with its figure and cause.

- The shuffle revision's top misses setup at SS by 160.2 ps on 568
  endpoints (``check_reg[15]_reg`` to ``u_issue.blocked_reg``) and the slew
  limit on three pins (350.1 ps at ``eco_split_11_eco_2/A`` against 320
  ps). Its clock leaves spread by about 70 ps after the leaf balance, and
  the issue check's logic lies up the west strip. ``clean-1229``'s revision
  top met both with the same RTL and flow; this is the first attempt on
  ``clean-1231`` (``runs/clean-1231.rst``).
- The tops' IR drop (``bomarea_exu:ir``, a ``tool:`` row): the check draws
  each partition's whole current at the middle of each of its M6 supply
  pins, and reads 2.00% at ``g_lp[2]``'s pins on the base top against
  1.0%. With the current spread along the pins, the same grid drops 0.25%
  (``scripts/ir_spread.tcl``).
- DR-14, the clock skew across a level boundary: 60.4 ps on the base's
  worst path against 30 ps, while the flat timing meets setup and hold.
- The shuffle revision's elaborated four-state reset check; its final
  netlists pass the same bench.
- The shuffle revision's check partition starts at 62.9% against about
  52%, on the base's frozen outline.
- The known weaknesses W-1, W-2 and, in the shuffle revision, W-3
  (``doc/handoff.rst``).

Not done
--------

- ``make signoff`` was not run from a clean checkout in one go. The six
  levels of ``clean-1231`` were built under ``make`` in two sessions, the
  lane pairs from synthesis in the first, the other four levels from
  synthesis (the base check partition from its ``11_eco``) in the second.
- The mutant checks of the tops leave three survivors in the base and two
  in the revision with no test written for them (``exu_reset.sv:36``,
  ``exu_check.sv:64``, ``exu_release_queue.sv:63``).
