Every level of clean-1231 and its sign-off
==========================================

The swap stage (``runs/swap-stage.rst``) changes the final stage of every
level and the lane pairs' timing views. Of ``clean-1231``, the previous
session had laid out and signed off both lane pairs only. This run lays out
the other four levels with the committed flow on those lane pairs, signs
off all six with ``--record``, runs the project's own checks and makes the
hand-off.

Build
-----

All six levels were built by ``make`` in ``build/`` and in the revision's
copy ``build/rev/shuffle`` (``scripts/make_revision.sh`` at ``781c9a5``;
the copy of ``87a2166`` was refreshed by content, and only documents
differed). This machine's checkout is new, so its files are newer than the
build folder's. The stage outputs of the lane pairs and of the base check
partition's ``11_eco`` were therefore given new dates in stage order, since
no flow input had changed in content since they were made. The base check
partition's swap stage was run again. Each revision level was built on the
base level's power-grid stage as its frozen floorplan (``FROZEN_BUILD``),
as the revision's lane pair was, so that both tops could run side by side.
Sign-off's ``frozen`` check compares each revision level with the base
level's final database.

.. list-table::
   :header-rows: 1

   * - start (UTC)
     - command
     - what it did
   * - 14:26
     - ``make LEVEL=exu_check final gds abstract``
     - Base check partition from its ``11_eco``: the swap stage found no
       endpoint under 1.5 ps (0 swaps), then the final stage, GDS and views.
   * - 14:26
     - ``make LEVEL=exu_check final gds abstract`` in the copy
     - The revision's check partition from synthesis, views at 15:00. ECO
       rounds from -35.9 ps at SS to 0.0; the swap stage found nothing.
   * - 14:27
     - ``make LEVEL=bomarea_exu final gds abstract``
     - Base top from synthesis, views at 16:13. Global route: -116.8 ps at
       SS before repair, 0 leaf balance buffers (leaves 572.5 to 609.9 ps),
       top registers at 633.7 ps, met at both corners after repair, no
       overflow. Detailed route to 0 violations; every ECO round started
       at 0.0 ps at both corners; the swap stage found nothing.
   * - 15:02
     - ``make LEVEL=bomarea_exu final gds abstract`` in the copy
     - The revision's top from synthesis, views at about 19:05. Global
       route (15:12 to 16:43): -2,119.9 ps at SS before repair; leaf
       balance from 610.4 to 711.8 ps (682.5 at the quantile) with 264
       buffers in four rounds; top registers at 709.1 ps; -166.7 ps at SS
       after three repair passes, no overflow. Detailed route to 0
       violations. ECO rounds from -168.5, -162.5 and -160.1 ps at SS,
       each routed to 0 violations. The swap stage made 29 swaps and left
       568 endpoints under 0 in ``func`` at SS, the worst at -160.2 ps.

Sign-off
--------

``signoff run signoff/LEVEL.toml --record -j 4`` (the tops at ``-j 6``),
signoff 1.6d, at ``781c9a5``'s sources. ``runs/signoff.csv`` holds the
figures of these runs.

.. list-table::
   :header-rows: 1

   * - revision
     - level
     - verdict
     - setup / hold (ps)
     - cell area (um\ :sup:`2`)
   * - base
     - ``exu_lanepair``
     - SIGNOFF PASS, 27 passed
     - +10.4 / +2.5
     - 5,321.2
   * - base
     - ``exu_check``
     - SIGNOFF PASS, 26 passed
     - +11.2 / +17.7
     - 1,659.8
   * - base
     - ``bomarea_exu``
     - SIGNOFF OPEN, 28 passed, ``ir`` open
     - +15.4 / +5.9
     - 3,840.5
   * - shuffle
     - ``exu_lanepair``
     - SIGNOFF PASS, 27 passed, ``frozen`` among them
     - +3.9 / +1.6
     - 5,385.1
   * - shuffle
     - ``exu_check``
     - SIGNOFF PASS, 26 passed, ``frozen`` among them
     - +16.2 / +11.6
     - 2,132.2
   * - shuffle
     - ``bomarea_exu``
     - SIGNOFF FAIL, 26 passed (``frozen`` among them); failed ``slack`` and ``electrical``; ``ir`` open
     - -160.2 / +10.1
     - 4,112.4

The base top's ``ir`` item reads what it read on every earlier top (tried
again, as the pending row asks, still with signoff 1.6d)::

    fail drop/VDD: 1.9994 % (at most 1), 14 mV at g_lp[2].u_lp (309.348, 145.557)
    fail drop/VSS: 1.9196 % (at most 1), 13.4 mV at g_lp[2].u_lp (309.348, 145.173)

The revision's top fails on two checks that ``signoff/pending`` did not
list at ``781c9a5``, besides the same IR item (2.02% and 1.94% at
``g_lp[2]``'s pins)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 3 pins over; worst eco_split_11_eco_2/A 0.3501 ns (at most 0.32), _24302_/A1 0.3496 ns (at most 0.32)
    FAIL  slack        29 of 30 items passed
            fail setup/func/SS: -0.16022 ns (at least 0), check_reg[15]_reg/QN to u_issue.blocked_reg/D; 568 of 10172 endpoints miss, by 26.17 ns in all

The slew items fail in both modes at all three corners (0.3231 ns at FF).
Both now stand in ``signoff/pending`` as misses of this build.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - shuffle revision
   * - ``scripts/scan_shift.py``, every level
     - PASS (lane pair 4 chains, check 4, top 24)
     - PASS (lane pair 4 chains, check 4, top 24)
   * - ``scripts/reset_xcheck.sh --yosys``
     - PASS
     - FAIL, the listed miss (``reset_xcheck``)
   * - ``scripts/reset_xcheck.sh --netlist``
     - PASS
     - PASS
   * - ``scripts/flat_timing.sh``
     - PASS: setup and hold met in both modes at both corners. Mean
       register clock arrivals within 22.4 ps at SS (top 575.9 ps,
       ``g_lp[2]`` 597.1 ps) and 39.5 ps at FF (top 310.4 ps, ``g_lp[2]``
       349.9 ps), 60.4 ps on the worst path (top to lane pair, SS): DR-14
       still open
     - FAIL: setup -160.2 ps at SS in ``func`` (the top's own miss), hold met. Mean register clock arrivals within 18.5 ps at SS and 34.7 ps at FF, 56.5 ps on the worst path (top to lane pair, FF): DR-14 still open
   * - ``scripts/check_layout.py``
     - PASS
     - FAIL on the check partition's starting utilization, 62.9% against about 52%, the listed miss (``layout``)
   * - ``scripts/ir_spread.tcl`` (stands in for the tops' ``ir``)
     - PASS: pins 0.25% (VDD) and 0.17% (VSS), top cells 0.20% and 0.25%
     - PASS: pins 0.25% (VDD) and 0.17% (VSS), top cells 0.23% and 0.21%, with each partition's power given (``BLOCK_MW``)

The revision's top
------------------

The revision's top misses setup at SS by about 160 ps on this build, where
``clean-1229``'s revision top met it by 11.6 ps with the same RTL and
flow. Its global route started at -2,119.9 ps before repair (the base top:
-116.8 ps) and ended at -166.7 ps after the three repair passes. Neither
the three ECO rounds (-168.5, -162.5, -160.1 ps) nor the swap stage moved
it. The flow's report of the global route::

    check_reg[15]_reg/CLK          clock network delay 724.1 ps
    ... wire8747 to wire8744 (4 x BUFx16f), place3771, _39686_ to _39716_,
        wire8168 to wire8164 (5 x BUFx12f/BUFx16f), _39717_ to _39719_
    u_issue.blocked_reg/D          arrival 1867.4 ps
    u_issue.blocked_reg/CLK        clock network delay 620.0 ps
    slack                          -166.7 ps (VIOLATED)

Two causes add up on this path. The next paths show the first alone.

- Clock skew inside the top. The revision's lane pair of ``clean-1231``
  has its registers' mean clock arrival at 316.8 ps at SS (base 283.3 ps),
  and the top balances its own registers to the partitions' mean arrival
  (DR-14). Its leaves spread from 610.4 to 711.8 ps after the tree, and
  the leaf balance added 264 buffers and left 642.8 to 711.8 ps, with the
  top's registers at 709.1 ps (base: 572.5 to 609.9 ps, no buffer, 633.7
  ps). On the worst paths the launching register is clocked 80 to 104 ps
  after the capturing one (``u_load_table.beat_head_reg`` at 702.3 ps to
  ``u_scoreboard.reserved[52]_reg`` at 619.9 ps: -83.7 ps).
- Placement. The issue check's OR tree (``check_hit`` into
  ``u_issue.blocked_reg``) lies in the 10 um west strip up to 132 um north
  of its registers, which sit in the south-west corner, and its output net
  was routed east through the south strip as far as x = 158 um and back,
  so that two chains of repair buffers carry it.

``runs/top-shuffle-1231.png`` is this top's routed layout and
``runs/top-base-1231.png`` the base top's, both drawn by the flow's image
step.

This is the first attempt on this build, and it is listed as a miss in
``signoff/pending`` with its figure. A next attempt starts from the
revision top's clock tree and leaf balance, where the spread arises.


Hand-off
--------

``make handoff`` ran at ``e2d3cac`` (6 min 37 s). It found every source
file of both revisions as its sign-off run recorded it, and read the 18
SDC files of each revision back in sta. ``handoff/MANIFEST.txt`` lists the
files, with the base top's run as OPEN and the revision top's as FAIL.

Found on the way
----------------

- The swap stage's closing report gives a wrong worst slack where a level
  has several path groups and nothing misses: its check takes the first
  path that ``find_timing_paths -group_path_count 1`` returns, which is
  the first group's. On the base top it printed +372.96 ps of setup for
  ``func`` at SS (the AHB crossing's ``max_delay`` group), where sign-off
  reads +15.4 ps (``u_scheduler.store_head[1]_reg`` to
  ``rd_opcode[2]_reg``). The stage's survey lists every endpoint under the
  margin in any group, so its choice of swaps is not affected; the
  figures after the swaps are. It is not mended here.
