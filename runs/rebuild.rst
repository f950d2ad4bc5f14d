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


Clean ``make signoff`` resumed (second session)
-----------------------------------------------

The ``EST-0104`` stop was taken apart on the clean top's tree database
(``6_cts.odb``) with the global-route stage's script up to the clock
balance, in debug runs outside the clone:

- With the leaf balance skipped, ``balance_blocks`` inserted the same
  buffer in front of ``g_lp[0]``'s clock pin without error (3 buffers in
  all).
- With the leaf balance, whose one change was a register split made
  straight in the database (``split_registers``; a check of the stage
  databases found no such split in ``top-route-7``'s global route, 2 in
  ``lp-shuffle-6``'s and 47 in the revision's top, so a split alone does not
  cause it), ``insert_buffer`` stopped with ``EST-0104`` again and again:
  as it was, after ``estimate_parasitics -global_routing``, after the
  incremental route was ended, the routes estimated and the route started
  again, and after it was ended alone. After ``estimate_parasitics
  -placement`` the insertion went through.

``ab74db8`` therefore catches ``EST-0104`` in ``delay_sink`` on the global
route, makes the placement estimate, takes the routes' estimate again and
inserts once more; any other error still stops the stage. A level that
never meets ``EST-0104`` runs exactly as before. On the clean top's tree
database the step then balanced all five partition clock pins (3 buffers:
``g_lp[0]``, ``g_lp[1]``, ``g_lp[3]``). Why the resizer holds the state
was not found out: OpenROAD's source is not on this machine.

The clone was then brought to ``ab74db8`` and the run resumed in steps, on
15 cores:

.. list-table::
   :header-rows: 1

   * - start (UTC)
     - command in the clone
     - what it did
   * - 12:55
     - ``make shuffle-views-exu_lanepair``
     - The revision's lane pair from its detailed route on: its databases
       are byte-identical to ``lp-shuffle-6``'s through the detailed route;
       the first ECO round's database differs (as the base lane pair's
       did). The ten listed threshold swaps (``eco/shuffle/swaps.patch``)
       found each of their cells, with the same cell and flavour, and were
       made. Views done at 15:54.
   * - 13:13
     - ``make -o flow/lib/balance.tcl`` on the base top's GDS and views
     - The base top from its global route, 2 h 08 min. ``-o`` keeps the
       partitions' stages, made before ``ab74db8`` by a branch that the
       change does not touch, from being made again by date. The leaf
       balance split one register group; ``EST-0104`` came once, at
       ``g_lp[0]``'s pin, and the retry inserted the buffer; 3 block
       buffers. The global route met timing at both corners. The first ECO
       round's route left one marker, whose net the flow's retry session
       (``flow/lib/eco_retry.tcl``) routed clean. The second round went from
       49 to 24 pins over the ECO's own 270 ps slew target.
   * - 15:31
     - ``make -o flow/lib/balance.tcl signoff-base``
     - Stopped at 15:56. The check partition's sign-off failed
       ``gatesim``, ``size`` and ``equiv`` for a missing
       ``build/exu_check/1_synth.v``: ``make`` had deleted it with the other
       intermediate files when the first run was stopped at 11:56, before
       ``.SECONDARY``. The synthesis rule's command was run again into a
       scratch folder; its netlist is byte-identical to ``check-route-5``'s
       (MD5 ``329c6387...``) and its statistics file to the clean run's, and
       it was put back with its stage's date, so that ``make`` does not
       take the partition for changed.
   * - 15:56
     - ``make -j3 -o flow/lib/balance.tcl signoff``
     - The whole target: the base's sign-off and own checks beside the
       revision's top, then the revision's sign-off and the hand-off.

In the revision's copy, made at ``6dbb499``, ``flow/lib/balance.tcl`` was
given ``ab74db8``'s content (no patch of the revision touches it) with the
date of the copy's other files, for the same reason as ``-o``.

Base revision, ``make signoff`` from 15:56 (``scripts/signoff_all.sh``,
``--record``):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - released run
   * - exu_lanepair
     - SIGNOFF PASS, 26 passed
     - +6.0 / +1.4
     - ``lp-route-8``: +4.8 / +3.2
   * - exu_check
     - SIGNOFF PASS, 25 passed
     - +8.8 / +14.7
     - ``check-route-5``: +13.2 / +15.2
   * - bomarea_exu
     - **SIGNOFF FAIL**, 26 passed; failed: ``electrical``; open: ``ir``
     - +12.8 / +6.6
     - ``top-route-7``: +14.1 / +10.1

The top's ``electrical`` check failed on slew, 3 pins over in both modes
and at every corner; the report names the worst two,
``eco_split_10_eco_3/A`` at 371.8 ps and ``_34018_/A`` at 371.1 ps at SS,
against 320 ps. Both are loads of ``st_out_data[75]`` (three loads), driven from ``g_lp[2]``'s pin at (254.2, 108.7) um down
to loads in the south strip near (259, 9) um. The net had four loads, so
the second ECO round (``split_slow_nets``) took the two farthest from the
pin and put the buffer at their centre, beside them; the 100 um wire from
the pin to the strip stayed as it was, with the buffer and two loads at its
end. Every other figure that sign-off wrote for the top
lies within its record tolerance of ``top-route-7``'s: cell area 3,818.8
against 3,821.9 um\ :sup:`2`, power 170.84 against 170.88 mW, wire length
359,928 against 358,710 um.

With ``--record``, ``scripts/signoff_all.sh`` writes each run's figures
into the clone's ``runs/signoff.csv``, and sign-off's ``record`` check is
then N/A ("figures were written, not compared"). So the clean run's
comparison with the released figures was read from the written rows
against the committed ones, not judged by the ``record`` check; the
earlier runs without ``--record`` in this clone (``build/repro``) did judge
the partitions' and passed.

Own checks of the base in the same run: scan shift of all three levels,
the four-state reset check (elaborated and netlist), flat timing and the
layout targets passed. The flat timing's worst skew across a level
boundary (DR-14) was 45.6 ps at SS and 64.8 ps at FF (``top-route-7``:
69.3 and 71.0 ps), against 30 ps.

``2f55727`` set ``split_on_clear_path`` for the base's top too, on a
first reading that the split point on L-shaped paths had put the buffer
there; the ECO log showed that the rule for nets of few loads, which that
setting changes, was not used for this net. ``30b1895`` mends the cause: on
the top, a net whose nearest load lies more than 50 um from its driver
puts every load behind the buffer, halfway along a path clear of the
partitions. Partitions never take either branch.

The revision's top in the same run (``make shuffle`` in the copy, from
15:57) went the other way from ``top-shuffle-3``'s global route, from which
``top-shuffle-5`` was made. Its clock tree database gave 233 leaves between
570.9 and 627.9 ps, but on the global route the leaves of the four
west-strip taps (``clktap_18``, ``_19``, ``_21`` and ``_22``, 32 of the 233
leaves) arrived at 871 to 902 ps, against a median of 620.9 ps. Walking up
the tree on the clean tree database and on ``top-shuffle-3``'s, each
re-routed globally in a debug run, puts the whole difference on one trunk
wire: from ``clktrunk_16`` in the south strip (26.1, 12.4 um) to
``clktrunk_25`` at the foot of the west strip's trunk (5.7, 102.3 um), about
110 um with no repeater (``trunk_repeat``), which took 322 ps on the clean
route and 107 ps on ``top-shuffle-3``'s. The global route's guides of that
net (a third pair of debug runs) show why: on the clean database the route
leaves ``clktrunk_25`` eastwards on M6 along y = 102 um to x = 183 um, comes
down on M5 to the south strip and runs back west along it to
``clktrunk_16``, some 450 um; on ``top-shuffle-3``'s it goes down the west
strip, but in steps of one to four gcells with a jog between M5, M6 and M7
at almost every step, which reads as a strip whose vertical tracks are
nearly full. The clean route, whose end at ``clktrunk_16`` lies 1.1 um
further east, gave the strip up. Whether congestion alone decided it was
not found; reserving tracks for the trunk in the west strip, or a
repeater where the trunk turns into it, are the next things to try. The leaf balance takes its latest leaf at the 0.95
quantile, which here fell among the 32 late leaves, so it delayed the
other leaves round after round without converging: 1,206 buffers in six
rounds, the mean arrival from 657.4 to 790.6 ps, then 50 buffers in front
of the partition pins to bring them to the top's registers at 866.5 ps
(``top-shuffle-3``: 252 and 11 buffers, 701.0 ps). The run could not end
in this session: ``make`` was stopped at 17:08 during that stage's repair,
to give the cores to the base top's ECO below, with ``signoff-shuffle``
and the hand-off not run.

Base top's ECO again
~~~~~~~~~~~~~~~~~~~~

The top's two ECO rounds were run again from the clean detailed route in
second clones of ``/work/main`` (``clean-1227-eco`` and
``clean-1227-eco2``), each given copies of the clean run's base databases
and of its partitions' sign-off folders, with the clone's committed files
dated before them so that ``make -W build/bomarea_exu/8_route.spef`` makes
the ECO rounds and what follows them, and nothing else:

- At ``2f55727``, from 16:27: stopped at 17:08 in the second round, once its
  log showed ``st_out_data[75]`` split as before (two loads, at their
  centre).
- At ``30b1895``, from 17:09, then ``signoff run signoff/bomarea_exu.toml
  -j 8 --out build/repro/bomarea_exu`` (without ``--record``, so that the
  ``record`` check compares with ``top-route-7``'s figures). The ECO
  rounds, final stage and views took 49 min 8 s (the first round's route
  again left one marker, which the retry session cleared); the second round
  split ``st_out_data[75]`` whole, its 4 loads behind a BUFx12f at (220.6,
  53.6) um, halfway along a clear path of 166 um. Sign-off, 22 min 9 s:
  **SIGNOFF OPEN, 28 passed; open: ``ir``** (1.9917% and 1.9121%, the
  pending tool row), with ``electrical`` passed (every slew met), setup
  +17.3 ps, hold +8.5 ps, cell area 3,818.8 um\ :sup:`2`, and the
  ``record`` check passed on all 16 items against ``top-route-7``. That is
  ``top-route-7``'s verdict, within the record tolerance. Own checks on
  this layout, run one by one in the clone at 18:20: scan shift of the
  top, the netlist four-state reset check, the layout targets and the flat
  timing passed (setup and hold met in both modes at both corners; DR-14
  worst 46.7 ps at SS and 65.6 ps at FF, against 30 ps). The elaborated
  reset check and the partitions' scan shift, which this ECO does not
  touch, were not run again here. The base's hand-off was not written from
  this layout.


Clean ``make signoff`` to its end (third session)
-------------------------------------------------

The revision's top: the trunk wire into the west strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean revision top's tree database (``6_cts.odb`` in the clone's
copy) was routed globally again in debug runs outside the clone, each with
the global-route stage's settings up to ``global_route`` and one change
(3 or 4 threads each, 18:37 to 18:52 UTC on 2026-12-27). Each run counted the nets
whose vertical guides cross the west strip (x from 1.08 to 11.1 um) and
read the guides of ``clktrunk_16_net`` and the arrivals on the routes'
estimate:

.. list-table::
   :header-rows: 1

   * - change to the stage's global route
     - guides of the trunk wire (um)
     - ``clktrunk_25`` (ps)
     - the four west-strip taps (ps)
   * - none (as the stage ran)
     - 464.5
     - 698.3
     - 852.2 to 879.4
   * - M7 adjustment 0.0
     - 273.6
     - 488.6
     - 640.3 to 659.8
   * - clock layers M3 to M7
     - 287.8
     - 507.5
     - 661.1 to 685.7
   * - clock layers M6 to M7, M7 adjustment 0.0
     - 624.2
     - 788.6
     - 939.6 to 948.5
   * - M5 adjustment 0.15, M7 adjustment 0.0
     - 229.7
     - 480.1
     - 629.6 to 643.9
   * - a BUFx12f where the trunk turns into the strip, (5.7, 12.4) um
     - 31.4 and 303.2
     - 543.8
     - 690.7 to 709.7

``clktrunk_16`` arrived at 371.6 to 377.8 ps in every run. Across the strip
at y = 80 um, the unchanged route had the guides of 230 nets on M3, 153 on
M5 and 54 on M7; 230 of the nets crossing there are the top's own
synthesised nets (``net*``) and 85 more carry escaped names of its logic,
with 5 clock nets and 3 ports. So the strip's vertical tracks are nearly
full of the top's logic, while the top's global route uses 7% of M7 and
16% of M5 overall. With M7 given its whole capacity and M5 an adjustment
of 0.15, the trunk wire stays in the strip, in short steps. ``1cef5c8``
lets the top's ``setup.tcl`` name layer adjustments that differ from the
flow's 0.25 (``route_layer_adjustments``, applied with the route keep-outs
in the global route and in both ECO rounds); the base names none and is
unchanged, and the revision's patch (``eco/shuffle/flow.patch``) names
M5 0.15 and M7 0.0. The base's top was left as it was signed off: on the
clean rebuild's routed base top the same wire, from ``clktrunk_16`` to the
strip's root buffer (``clktrunk_24`` there, at (5.7, 102.1) um), takes
19.8 ps with the final SPEF (read at 23:05).

The resumed run
~~~~~~~~~~~~~~~

The clone was brought to ``1cef5c8`` and then ``4c79f0f``; the revision's
copy was given the content of a fresh ``scripts/make_revision.sh shuffle``
at that commit (rsync by checksum, its build folder kept), and every
committed file of clone and copy was dated 07:00, before every stage file,
so that ``make`` redoes only what is missing. ``4c79f0f`` makes
``scripts/signoff_all.sh`` run sign-off without ``--record``, so that the
``record`` check compares each level with the committed
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - start (UTC)
     - command
     - what it did
   * - 18:55
     - ``make LEVEL=bomarea_exu FROZEN_BUILD=... gds abstract`` in the copy
     - The revision's top from its global route (the stage stopped in the
       previous session) to GDS and views, 1 h 16 min. The global route
       (29 min): leaf balance 603.3 to 676.8 ps at first (674.5 at the
       quantile), 208 buffers in four rounds; top registers at 693.9 ps
       (``top-shuffle-3``: 252 buffers, 701.0 ps); 9 block buffers; WNS
       -173.2 ps before repair and 0.0 after, with 14 slew misses left.
       Detailed route 21 min, no violation. Each ECO round 15 min, neither
       needing the retry session. The final stage reads -9.4 ps of setup
       at the slow corner. On the final database with its SPEF the trunk
       wire takes 50.1 ps (``clktrunk_16/Y`` 368.8 ps, ``clktrunk_25/A``
       419.0 ps).
   * - before 19:03
     - base top
     - The clean-1227-eco2 clone's ECO rounds, final stage, GDS and views of
       the base top (at ``30b1895``, from a copy of this clone's own
       ``8_route`` databases, MD5-identical; ``flow/lib/eco.tcl`` has not
       changed since) were copied into the clone's build folder with their
       dates, and the clone's own ECO results from before ``30b1895`` moved
       aside.
   * - 19:03
     - ``make signoff-base``
     - The base's sign-off and own checks, 42 min (a first start at 18:55
       with ``--record`` was stopped for ``4c79f0f``).
   * - 20:12
     - ``make -o signoff-base signoff``
     - The revision's sign-off and own checks, then the hand-off of both
       revisions. ``-o`` keeps the base's sign-off just made from being run
       again.

Sign-off, each level's ``record`` check judged against the committed rows:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - ``record`` check
   * - exu_lanepair
     - SIGNOFF PASS, 27 passed
     - +6.0 / +1.4
     - passed, 15 of 15 (``lp-route-8``)
   * - exu_check
     - SIGNOFF PASS, 26 passed
     - +8.8 / +14.7
     - passed, 15 of 15 (``check-route-5``)
   * - bomarea_exu
     - SIGNOFF OPEN, 28 passed; open: ``ir``
     - +17.3 / +8.5
     - passed, 16 of 16 (``top-route-7``)
   * - exu_lanepair, shuffle
     - **SIGNOFF FAIL**, 27 passed; failed: ``slack``
     - -8.6 / +4.2
     - passed, 15 of 15 (``lp-shuffle-6``)
   * - exu_check, shuffle
     - SIGNOFF PASS, 27 passed
     - +7.0 / +9.4
     - passed, 15 of 15 (``check-shuffle-3``)
   * - bomarea_exu, shuffle
     - **SIGNOFF FAIL**, 26 passed; failed: ``slack``, ``levels``,
       ``record``; open: ``ir``
     - -9.4 / +8.6
     - failed, 14 of 16: setup (recorded +12.9 ps, tolerance 21.3 ps) and
       wire length (405,600 um against 414,060 um, 2.04%)

Own checks: the base passed all of them (scan shift of every level, both
four-state reset checks, flat timing with DR-14 at 46.7 ps at SS and 65.6
ps at FF, layout targets). The revision failed the elaborated reset check
and the layout targets (the check partition's utilization), both listed
misses, and the flat timing (setup -9.4 / -10.8 ps at SS, the top's path
below). ``make handoff`` found every source file matching its sign-off run
in both revisions and wrote both, and the target failed at the end on the
revision's sign-off, as it is written to.

So ``make signoff`` has run to its end from a clean checkout, over three
sessions. It reproduces the base: both partitions SIGNOFF PASS and the top
SIGNOFF OPEN on the IR tool row alone, each within the record tolerance of
the released run. It does not reproduce the revision's lane pair and top.

**The revision's lane pair** misses setup on four input paths from the
check partition (``rot_data[82]``, ``[81]``, ``[87]``, ``[92]`` into
``rot_word_q``), by up to 8.6 ps, where the flow's final stage reads
-0.2 ps. Timed again in debug runs on the same database:

- with the flow's SDC mode, the slow corner alone and sign-off's own SPEF,
  the SDC read after the SPEF, the path has +0.44 ps;
- with sign-off's functional mode and otherwise the same, -8.59 ps,
  sign-off's figure to the hundredth;
- with both corners and the flow's SPEF, as the ECO rounds time it:
  -0.22 / +10.77 ps (setup / hold) in the flow's mode, -8.95 / +6.24 ps
  in the functional mode.

The data path and the capturing clock are the same in each; what moves is
the reference register of the port budgets, which the SDC takes from
sign-off's helper as the register nearest the mean clock arrival
(``at_mean_arrival``, at every corner loaded). Sign-off's functional mode
at SS takes ``u_hold.g_set[2].g_slot[7].word[18]_reg``, behind a clock
gate, which the late clock reaches at 357.6 ps; with both corners the flow's
mode takes ``g_lane[0].u_lane.alu_delay[0][6]_reg`` and the functional mode
``u_collector.g_set[0].g_slot[6].g_src[1].word[26]_reg``. Two differences
of the modes were tried, each in a debug run on the same database with both
corners:

- the scan enable held at 0 while the SDC is read in the flow's mode (a
  changed ``read_constraints``): the same register and figures as the
  flow's mode, -0.22 / +10.77 ps;
- the clock port given the SDC's driving cell in the flow's mode too,
  which the flow's mode left off so that the timing views are not
  charged with it: the functional mode's register and figures, -8.95 /
  +6.24 ps.

So the clock port's driver decides it: without it the registers' clock
arrivals rank otherwise around their mean, and every stage of the flow has
timed the partitions' port paths against another register than sign-off,
9 ps apart on these inputs, which the hand-made swap list
(``eco/shuffle/swaps.patch``) made up for on ``lp-shuffle-6``'s layout
only; the notes of the list itself saw sign-off's input paths up to 4.4 ps
worse in hold than the ECO. Substituting sign-off's copy of the sequential
Liberty views, whose clock gate arcs have no ``when`` condition, changed
nothing. ``264489a`` gives the partitions' clock ports their driving cell
in the flow's mode too, and leaves it off only in the sessions that write a
timing view (``flow/lib/abstract.tcl`` sets ``timing_view``). The top's SDC
already drove every input. Sign-off reads the SDCs as before, since its
modes drove the clock already; the layouts of every level change with it.

**The revision's top** misses setup on two paths in the west strip
(``u_csr.u_regs.count[3][2]`` to ``count[3][4]``, -9.4 ps, and to
``count[3][12]``, -1.4 ps), register to register, launched from
``clktap_18`` (706.5 ps) and captured from ``clktap_22`` (675.5 ps). The
flow's final stage reads the same -9.4 ps; the two ECO rounds did not mend
it. Its ``levels`` check fails on the lane pair above, and its ``record``
check on the setup slack and on 2.04% less wire than ``top-shuffle-5``.

The released runs of the revision (``lp-shuffle-6``, ``check-shuffle-3``,
``top-shuffle-5``) stay as released: the clean run does not replace them,
and no figure was recorded from it.

The driver fix on the revision's lane pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of the clean run's revision copy (``/var/cache/bomarea/sdcref-test``)
with its lane pair's databases through the detailed route, the SDC of
``264489a`` and no swap list, made the ECO rounds, the final stage and the
views again (``make LEVEL=exu_lanepair -W
build/exu_lanepair/8_route.spef gds abstract``, 8 threads, 21:13 to 22:41
UTC beside the new clean run below). A first start at 21:00 with the scan
enable held while the SDC picks the register was stopped at 21:11, once
the debug runs above showed that it changes nothing.

- The first round started at -15.3 ps of setup at SS (the clean run's, on
  the same route with the old SDC: -6.0 ps), since the ECO now saw the
  input paths as sign-off does, and ended at 0.0 ps. Its hold repair took
  569 endpoints (the clean run's: 463) and ended at +0.2 ps after 20
  threshold swaps of its own hold buffers.
- The second round's hold repair ended at -2.7 ps in the ECO's reading;
  the final stage reads 0.0 ps of setup at both corners.
- ``signoff run signoff/exu_lanepair.toml --only slack``: setup +1.3 ps,
  hold **-0.2 ps** at FF on one input (``rot_data[81]`` to
  ``rot_word_q[81]_reg``, in both modes). These inputs leave the ECO a
  window of about a picosecond, in which its steps (a buffer or a swap of
  a few picoseconds) do not land. Sign-off picks the reference register at
  each corner by itself: at SS the capturing registers lie 57 ps before
  its register (``u_hold.g_set[2].g_slot[7].word[18]_reg``), at FF 50 ps
  after its register (``st_out_data[23]_reg``).

So the hand-made swap list, which slows four hold buffers of these inputs
by about 12 ps each at SS, would now undo the ECO's setup repair; it was
taken out of ``eco/shuffle``.
The hold window of the check partition's inputs into the lane pair stays
open.

A new clean run at ``264489a``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j3 signoff`` was started at 21:13 in a fresh clone of ``264489a``
with no build folder (``/var/cache/bomarea/clean-1227b``), to run past
this session's records; a later session resumes it.

- Base check partition: synthesis to views in 21 min. Its sign-off
  (``--out build/repro/exu_check``, without ``--record``): SIGNOFF PASS, 26
  passed, setup +11.3 ps, hold +17.6 ps, cell area 1,659.8 um\ :sup:`2`;
  the ``record`` check passed against ``check-route-5`` (+13.2 / +15.2
  ps).
- The revision's check partition: from 21:34, views at 22:18. Its
  sign-off in the copy (``--out build/repro/exu_check``): SIGNOFF PASS, 27
  passed, setup +7.2 ps, hold +11.0 ps, cell area 2,134.2 um\ :sup:`2`;
  the ``record`` check passed against ``check-shuffle-3`` (+7.0 / +9.4
  ps).
- Base lane pair: global route at 21:25 (-3.1 ps at SS), detailed route to
  22:41, its first ECO round started at -1.3 ps; views at 00:11. Its
  sign-off (``--out build/repro/exu_lanepair``, without ``--record``):
  SIGNOFF PASS, 27 passed, setup +10.0 ps, hold +2.5 ps, cell area
  5,321.3 um\ :sup:`2`; the ``record`` check passed against
  ``lp-route-8`` (+4.8 / +3.2 ps). The base top and the revision's lane
  pair started from it.
- The revision's copy was made at 21:34 from ``264489a``, with the swap
  list; its ``flow/exu_lanepair/swaps.tcl`` was deleted at 22:50, before
  its lane pair started, as the list was taken out of ``eco/shuffle``.

Fifth session (28 December): the run resumed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The session's end had stopped the base top in its global route and the
revision's lane pair in its detailed route. ``make -j3 signoff`` was
started again in the clone at 00:31 (the revision copy still without
``swaps.tcl``); make took both up from their last saved stage.

- Base top: global route to 00:39, detailed route to about 00:55, first
  ECO round to 01:16. Its second round was **ended by the kernel's
  out-of-memory killer at 01:35** (16 GB), while two scratch ECO rounds of
  this session's debug work (13 and 15 GB, ``runs/shuffle-closure.rst``)
  ran beside the revision lane pair's first round (16 GB) on this 47 GB
  machine. That stopped the make, which finished the jobs it had running.
  The round was started again by itself at 02:44 (``make
  build/bomarea_exu/10_eco.odb`` in the clone), with at most one other
  detailed route beside it from then on. Its route left violations, and
  the designed retry (``flow/lib/eco_retry.tcl``) took over at 03:01.
- The revision's lane pair: detailed route to 01:26, first ECO round to
  02:11 (setup -14.3 ps before it; its hold repair ended at -11.1 ps and,
  with the fastest buffer and 23 threshold swaps, at -1.0 ps), second
  round to 02:51 (setup -10.8 ps before it, +10.4 ps after its sizing on
  the estimate; hold -2.2 ps after the repair), views at about 03:00.
  ``signoff run signoff/exu_lanepair.toml --only slack --out
  build/repro/lp_slack`` in the copy: **FAIL**, 35 of 36 items: output
  setup -14.0 ps at SS on ``op_data[93]`` (func); hold +0.05 ps. The
  final stage reads -14.4 ps as well. Read in the flow on the first
  round's database and on the final one: the register's clock arrives at
  the same time in both (363.8 and 364.4 ps at SS, on one of the far
  leaves named in ``runs/shuffle-closure.rst``, 102 ps behind its
  driver), but its path to the pin grew from 217.6 to 244.2 ps, its
  clock-to-output from 101.1 ps (falling) to 118.3 ps (rising). The
  second round had sized ``op_data[94]_reg`` up to an SDFHx4, whose scan
  input hangs on ``op_data[93]_reg``'s output net, and read the path at
  +10.4 ps or better on its estimate.
- The make stopped after the revision lane pair's views, on the base top's
  failed round. The base top's second round (with its retry) ended at
  03:13, and ``make -j3 signoff`` was started again at 03:15: the base
  top's final stage, GDS and views, then ``scripts/signoff_all.sh`` for
  the base (as ``signoff-base`` runs it), beside the revision's top.
- Base sign-off, without ``--record``: lane pair SIGNOFF PASS (27 passed,
  setup +10.0 ps, hold +2.5 ps), check partition SIGNOFF PASS (26 passed,
  +11.3 / +17.6 ps); the top **SIGNOFF FAIL** on ``electrical`` alone
  besides the IR tool row: one pin, ``eco_split_10_eco_10/A``, at
  320.6 ps of slew at SS against 320 ps (both modes). The net is the input
  ``rd_mask[9]``, from its driver ``_22138_`` (INVx8, L) in the south strip
  98 um to the buffer that the second ECO round split off beside the
  partition pins; the round's splits are its last change and are not
  repaired again. Every own check passed (scan shift of every chain, both
  four-state reset benches, flat timing, layout targets).
- ``1587056`` lists one threshold swap for the base top
  (``flow/bomarea_exu/swaps.tcl``): ``_22138_`` from L to SL, the same
  footprint. The flow read 315.3 ps there on the same extraction (320.6 ps
  before, equal to sign-off), and the hold through it 58.7 ps (59.1). The
  clone was moved to ``1587056`` at 03:55; ``flow/lib/final.tcl`` changed
  in a comment only, so its date was kept and make remade only the base
  top's final stage, GDS and views. ``scripts/signoff_all.sh`` ran again
  for the base from 03:58: lane pair and check partition SIGNOFF PASS as
  before, the top **SIGNOFF OPEN** on the IR tool row alone (28 passed,
  setup +12.5 ps, hold +8.8 ps, cell area 3,831.0 um\ :sup:`2`, IR 1.99%
  under the check's model), and the ``record`` check passed on all three
  levels against ``lp-route-8``, ``check-route-5`` and ``top-route-7``.
  Every own check passed again (``0 failed``, 04:42). The flat timing
  meets setup and hold in both modes at both corners; DR-14 stays open,
  with the skew across a level boundary up to 56.7 ps on the worst path
  (top to lane pair, FF) and 50.5 ps (lane pair to top, SS), and up to
  20.6 ps on average (top to lane pair, FF).
- The revision's top ran from 03:15 beside the base's sign-off, with the
  useful-skew step of ``edd7b9b`` in its copy's ECO script (the copy took
  the file before the top's first round; ``runs/shuffle-closure.rst``).
  Its placement spread the CSR again (``count[3]`` from y = 35.1 to
  173.6 um); global route -185.2 ps before repair with the leaves from
  614.0 to 650.8 ps and no balance buffers; both ECO rounds ended their
  sizing above the margin (+12.9 and +10.9 ps on the estimate), so the
  skew step had nothing to do. Views at 04:37.
- The revision's sign-off, ``scripts/signoff_all.sh`` in the copy (as
  ``signoff-shuffle`` runs it): the lane pair **SIGNOFF FAIL** on
  ``slack`` alone (27 passed; output setup -14.0 ps on ``op_data[93]``;
  its ``record`` check passed against ``lp-shuffle-6``); the check
  partition SIGNOFF PASS (27 passed); the top **SIGNOFF FAIL** (27
  passed) on ``levels`` (the lane pair) and ``record`` (cell area
  3,850.2 um\ :sup:`2` against 3,977.8 and wire 395,860 um against
  414,060 in ``top-shuffle-5``, each over the 2% tolerance), with the IR
  tool row open (2.02%); its own slack check passed, setup +9.9 ps and
  hold +9.2 ps, so the CSR path of the first clean run does not miss on
  this layout.
- The revision's own checks: scan shift passed on every level, and the
  four-state reset bench on the final netlists; the elaborated reset bench
  failed (3 unknown control outputs) and the check partition's starting
  utilization read 62.9%, both listed misses. The flat timing **failed**
  by 2.1 ps of setup at SS, from the top's ``rd_opcode[5]_reg`` (clocked
  at 676.1 ps) into ``g_lp[2]``'s ``rd_opcode_q[5]_reg`` (at 536.5 ps);
  the skew from the top to the lane pairs reaches -62.5 ps on the worst
  path and -24.5 ps on average at SS. The top's own sign-off, on the lane
  pair's timing view, passed that path.
- ``make`` then wrote the hand-off of both revisions in the clone
  (``build/handoff``, 106 files in its manifest) and ended at 05:21 with
  ``signoff: shuffle failed`` (Error 1), as the target is written to:
  base status 0 (from the second ``signoff_all.sh`` run), revision 5
  failed (the lane pair's and the top's sign-off, the elaborated reset
  bench, the flat timing, the layout targets). Counted from its start at
  21:13 on 27 December, the run took three sessions; its make steps ran
  21:13 to 00:22, 00:31 to 02:53 and 03:15 to 05:21, with the base top's
  second ECO round (02:44 to 03:13) and its swap rerun (03:56 to 04:42)
  run by hand in the clone.
