Bomarea-EXU release 1.1
=======================

Release 1.1 hands both revisions of Bomarea-EXU to the GPU top-level owner
again, the base revision and the shuffle revision, at ``LANES`` = 1, in
ASAP7 for 937.5 MHz at SS, 0.63 V, 100 C. It replaces release 1.0, whose
top hangs on two loads of one register and whose AHB port answers OKAY
without performing a transfer that starts right after ``hresetn``. The
release is **not signed off**. Four of its six levels end in SIGNOFF PASS;
both tops end in SIGNOFF OPEN on one item, the IR drop at the lane pairs'
supply pins, which is listed as a fault of the sign-off command's current
model.

What changed since release 1.0
------------------------------

Only the top's RTL and the constraints changed. The partitions' RTL is the
same, and their layouts were made again with the new constraints in the
clean rebuild ``clean-1229``.

- The AHB side leaves reset from the ``hresetn`` pin, so a transfer in the
  first cycle after the reset is performed (``77ea44a``, ``0399c89``).
- A load beat refused by release writes holds new instructions at issue
  until it is written, which bounds the wait of a load beat
  (``789110d``). The hold lasts only while the beat matches a load in the
  load table, so that two loads of one register no longer hang the unit
  (``4029807``). The bounds stand in the interface note
  (*Bomarea-EXU interface*, Order where requests meet).
- The shift constraints hold the scan enable at the scan flops' SE pins
  and leave the clock gates free, so every endpoint of the shift mode is
  timed in sta, and the hand-off's SDC check fails on any unconstrained
  endpoint (``3a6ae18``).
- The top's sign-off runs ``case=load_bound`` and ``case=load_pair`` as an
  extra bench (``f854b70``).

Commit
------

The hand-off was made at ``f854b70`` (``handoff/MANIFEST.txt``): there,
``make handoff`` found every file that a sign-off run recorded (RTL, bench,
SDC, design files and the built layouts and views) as that run judged it,
for both revisions, and read every hand-off SDC back in sta. The layouts
are those of ``clean-1229``: the partitions from the rebuild's first
pass, begun at ``d9c5188``, the tops from ``4029807``, each with the flow
files of the commit named with its run
(``runs/fix-round.rst`` and ``runs/runs.rst``).

What is signed off
------------------

Each level was judged by ``signoff run signoff/LEVEL.toml --record`` (in
the revision's copy ``build/rev/shuffle`` for the shuffle revision), the
partitions on ``ec996a8`` (base) and ``f854b70`` (revision), the tops on
``f854b70``, and again with ``--release`` into a folder of its own
(``--out build/release/LEVEL``). Signoff 1.6d.

.. list-table::
   :header-rows: 1

   * - revision
     - level
     - sign-off
     - ``--release``
     - setup / hold (ps)
   * - base
     - ``exu_lanepair``
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 passed
     - +9.5 / +4.0
   * - base
     - ``exu_check``
     - SIGNOFF PASS
     - SIGNOFF PASS, 26 passed
     - +11.3 / +17.6
   * - base
     - ``bomarea_exu``
     - SIGNOFF OPEN: ``ir``
     - SIGNOFF FAIL, 28 passed; failed: ``ir``
     - +15.8 / +6.8
   * - shuffle
     - ``exu_lanepair``
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 passed
     - +1.5 / +0.5
   * - shuffle
     - ``exu_check``
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 passed
     - +8.1 / +11.3
   * - shuffle
     - ``bomarea_exu``
     - SIGNOFF OPEN: ``ir``
     - SIGNOFF FAIL, 29 passed; failed: ``ir``
     - +11.6 / +11.2

Under ``--release`` an open item fails, so both tops fail there on the IR
item alone.

Sign-off's ``gatesim`` runs every bench case on each level's synthesized
and final netlists from three random starts and from all ones, and passes
at every level of both revisions. In the revision's copy the ``lock``
check has nothing to compare (N/A), since the copy lies inside the build
folder. Its three ``*.limits.toml`` files are those of the base.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - shuffle revision
   * - ``scripts/scan_shift.py bomarea_exu``, every chain
     - PASS, 24 chains
     - PASS, 24 chains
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
     - setup +15.8 ps and hold +6.8 ps met; DR-14 open (60.0 ps)
     - setup +1.5 ps and hold +8.9 ps met; DR-14 open (61.9 ps)
   * - ``scripts/ir_spread.tcl`` (stands in for the tops' ``ir``)
     - PASS: 0.25% and 0.17% at the pins, 0.25% at the top's cells
     - PASS: 0.25% and 0.17% at the pins, 0.20% at the top's cells
   * - ``scripts/compare_revisions.py``
     - LAYOUTS SAME
     -

Records: ``runs/fix-round.rst`` (both revisions), ``runs/ir-drop.rst``.

What stays open, and why
------------------------

Every item stands in ``signoff/pending`` with its figure and cause.

- The tops' IR drop (``bomarea_exu:ir``, a ``tool:`` row): the check draws
  each partition's whole current at the middle of each of its M6 supply
  pins, and reads 2.00% (base) and 2.02% (shuffle) at ``g_lp[2]``'s pins
  against 1.0%. With the current spread along the pins, the same grid drops
  0.25% (``scripts/ir_spread.tcl``).
- DR-14, the clock skew across a level boundary: 60.0 ps on the worst path
  in the base (61.9 ps in the shuffle revision) against 30 ps, while the
  flat timing meets setup and hold.
- The shuffle revision's elaborated four-state reset check; its final
  netlists pass the same bench.
- The shuffle revision's check partition starts at 62.9% against about
  52%, on the base's frozen outline.
- The known weaknesses W-1, W-2 and, in the shuffle revision, W-3
  (``doc/handoff.rst``).

Not done
--------

- No clean ``make signoff`` was run for this release. The partitions of
  ``clean-1229`` were built under ``make`` from an empty build folder, and
  the tops were laid out again in the same build after ``4029807``, stage
  by stage.
- The mutant checks of the tops leave three survivors in the base and two
  in the revision with no test written for them (``exu_reset.sv:36``,
  ``exu_check.sv:64``, ``exu_release_queue.sv:63``).
