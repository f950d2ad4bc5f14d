Rebuild from an empty build folder
==================================

The machine that held the build folder of every earlier run was replaced,
and its build folder was lost with it. Every level was therefore built
again from the committed files, at ``b5853f9``, with ``make`` in an empty
build folder (a link to a new cache folder). The partitions' flow files are
those of ``9237582``, whose partitions ``lp-route-7`` and ``check-route-4``
were signed off: the two commits since then change the ECO and the global
route only at a level with partitions (``flow/lib/eco.tcl``,
``flow/lib/route.tcl``). The earlier runs had been made in steps over
several commits, each ECO round from a saved route, so this is the first
run of each whole chain at one commit.

Runs, in the order they were started on 15 cores:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - time
   * - ``check-route-5``
     - ``make LEVEL=exu_check final gds abstract``
     - 22 min (detailed route 5.4 min on 8 threads)
   * - ``lp-route-8``
     - ``make LEVEL=exu_lanepair final gds abstract``
     - 2 h 36 min (detailed route 55.5 min, ECO rounds 45 and 42 min, each
       on 8 threads)
   * - ``check-shuffle-3``
     - ``make shuffle LEVEL=exu_check TARGET="gds abstract"`` on
       ``check-route-5``
     - 31 min
   * - ``top-route-7``
     - ``make LEVEL=bomarea_exu final gds abstract`` on ``lp-route-8`` and
       ``check-route-5``
     - see runs/top-slew
   * - ``lp-shuffle-2``
     - ``make shuffle LEVEL=exu_lanepair TARGET="gds abstract"`` on
       ``lp-route-8``
     - see below

Partitions
----------

Each was judged by ``signoff run signoff/NAME.toml --record -j 3`` (in the
revision's copy for the shuffle revision). The figures replace the earlier
runs' in ``runs/signoff.csv``; the earlier ones stand in the table for
comparison.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - cell area (um\ :sup:`2`)
     - earlier run
   * - exu_lanepair
     - SIGNOFF PASS (27 passed)
     - +4.8 / +3.2
     - 5,311.4
     - ``lp-route-7``: +6.0 / +4.7, 5,312.0
   * - exu_check
     - SIGNOFF PASS (26 passed)
     - +13.2 / +15.2
     - 1,653.1
     - ``check-route-4``: +8.8 / +14.6, 1,653.3
   * - exu_check, shuffle revision
     - SIGNOFF PASS (26 passed)
     - +7.0 / +9.4
     - 2,130.5
     - ``check-shuffle-2``: +7.0 / +11.6, 2,124.4

Every figure lies within sign-off's record tolerance (2%, a slack within
2% of the period) of the earlier run's, but none is equal: the layouts
differ. Why was not looked into; the earlier layouts were made in steps
(routes and ECO rounds from saved databases of earlier commits), and they
are gone with their machine.

Flow figures of the lane pair: the first ECO round started at -40.9 ps
(slow corner, extracted) with 84 pins over the slew limit, the second at
-30.1 ps with 3, and both routes ended with no violation. The check
partition's rounds started at -1.5 ps and 0.0 ps.

Mutant survivors, which pass the bars: lane pair 2 (``rd_mask_q[4]``
inverted in ``guest_mask``, ``g_fields[1].net[3]`` stuck at 0); check
partition ``res_active_q[3]`` stuck at 1 in ``first_poison``,
``reset_q`` stuck at 1 and, among the control mutants, ``first_slot``
stuck at 1; in the shuffle revision the same two of ``first_poison`` and
``first_start``, and the shuffle bundle's value into ``rot_valid`` stuck at
1.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 3 --out
build/release_runs/NAME`` on the rebuilt partitions of the base revision,
side by side:

============ ============================================================
level        verdict
============ ============================================================
exu_lanepair SIGNOFF PASS (28 passed, the record check among them)
exu_check    SIGNOFF PASS (27 passed, the record check among them)
============ ============================================================

The top was not run with ``--release``: its IR row is open, which the
release bars fail by definition, and the cores went to the shuffle
revision's top.

Release 1.0 runs
----------------

``signoff run signoff/NAME.toml --release --out build/release/NAME`` on
every level of both revisions (the shuffle revision's in its copy), on the
runs named in ``doc/release-1.0.rst``:

============ ========================================= =========================================
level        base                                      shuffle revision
============ ========================================= =========================================
exu_lanepair SIGNOFF PASS, 28 passed                   SIGNOFF PASS, 28 passed
exu_check    SIGNOFF PASS, 27 passed                   SIGNOFF PASS, 27 passed
bomarea_exu  SIGNOFF FAIL, 29 passed; failed: ``ir``   SIGNOFF FAIL, 29 passed; failed: ``ir``
============ ========================================= =========================================

Under ``--release`` the open IR item of the top fails the run; every other
check of the tops passes.

Clean ``make signoff``
----------------------

``make -j2 signoff`` was started at 07:36 UTC on 2026-12-27 in a fresh
clone of ``35ba844`` with no build folder (``/var/cache/bomarea/clean-1227``,
outside the work tree), beside the session's other runs on 15 cores.
During the run the clone was fast-forwarded to ``6e676e2`` and then to
``6dbb499``; the commits between change records, documents, the order of
the ``signoff`` target's steps and the scripts of its last steps
(``scripts/handoff.py``, ``scripts/reset_xcheck.sh``,
``scripts/signoff_all.sh``, ``eco/shuffle/checks.patch``), none of which a
build stage reads. The running ``make`` kept the rules that it had read.

- Check partition: synthesis to GDS and views in about 50 min. Its
  databases are byte-identical to ``check-route-5``'s through the global
  placement, and differ from the detailed placement on: the placer's
  mirroring step turned 4,623 cells where ``check-route-5``'s turned 4,622,
  on the same inputs (``DPL-0020``; every other line of the stage's log is
  the same). This explains why the rebuilds at one commit differ, which
  the section above left open. Sign-off of the clean check partition
  (``--out build/repro/exu_check``): SIGNOFF PASS, 26 passed, setup
  +8.8 ps, hold +14.7 ps, cell area 1,653.3 um\ :sup:`2`; its ``record``
  check passed, so every figure lies within the record tolerance of
  ``check-route-5``'s (+13.2 / +15.2 ps).
- Lane pair: every database through the detailed route is byte-identical
  to ``lp-route-8``'s (the detailed route took 1 h 37 min on 8 threads on the
  loaded machine, against 55.5 min for ``lp-route-8``); its SPEF differs
  only in its date line. The first ECO round then made the same repairs,
  line for line in its log, but its route differed from the first
  iteration on (7,870 violations after it, against 7,852), so the round's
  database is not the same. The lane pair's GDS and views were done at
  11:54, 4 h 17 min after the start, against 2 h 36 min for ``lp-route-8``
  on a quieter machine. Its sign-off (``--out
  build/repro/exu_lanepair``): SIGNOFF PASS, 27 passed, setup +6.0 ps, hold
  +1.4 ps, cell area 5,311.8 um\ :sup:`2`; its ``record`` check passed
  against ``lp-route-8``'s +4.8 / +3.2 ps.
- Check partition of the shuffle revision: once the rule of ``6dbb499``
  was in the clone, ``make shuffle-views-exu_check`` was started beside the
  running target (10:27 to 11:10). Its final database is byte-identical to
  ``check-shuffle-3``'s (its placement database differs, its routed ones do
  not), and its sign-off in the copy (``--out build/repro/exu_check``)
  gives SIGNOFF PASS, 27 passed, with ``check-shuffle-3``'s figures (setup
  +7.0 ps, hold +9.4 ps, 2,130.5 um\ :sup:`2`).

At 11:56 the target was stopped once the lane pair was done (it had
started the top's global placement) and started again as ``make -j3
signoff`` under the rules of ``6dbb499``, so that the revision's lane pair
is built beside the base's top. On the stop, ``make`` deleted the check
partition's and the top's intermediate databases (the stages before
``final``), which the finished check partition does not need again.
That run was stopped again within a minute, for ``cfccc2d`` (``.SECONDARY``
in the Makefile), and started as ``make -j3 signoff`` at 11:57:50 with the
clone at ``cfccc2d`` and the revision's copy given that commit's Makefile
(the copy had been made at ``6dbb499``; no other file of it differs).
That run stopped the base's top in its global-route stage at 12:12: the
clock balance on the routes (``flow/lib/balance.tcl``, ``balance_blocks``)
put a buffer in front of ``g_lp[0]``'s clock pin with ``insert_buffer``,
and OpenROAD refused it with ``EST-0104`` (inconsistent parasitics state).
The same step on the clean top's tree database, run again alone, stops at
the same call. On ``lp-route-8``'s views the step had inserted such buffers
without error (``top-route-7``: one each in front of ``g_lp[1]`` and
``g_lp[3]``), as it did on the revision's top (11 buffers); here the leaf
balance before it had added one buffer, where ``top-route-7``'s added none.
One guess was tried on the same database and did not help: the balance's
re-estimate (``balance_estimate``) taking the routed parasitics after the
incremental route is started again rather than before. The cause was not
found in this session. ``make`` went on with the
revision's lane pair, which had started beside the top, and the target
could not end in this session. Resuming it (``make -j3 signoff`` in the
clone) redoes the top's global route, which stops again until the step is
mended.

