The shuffle revision's top: its clock taps on the global route (clean-0101)
===========================================================================

The shuffle revision's top of ``clean-1231`` missed setup at SS by
160.2 ps and the slew limit on three pins (``runs/clean-1231.rst``). This
record follows the next attempt: the cause measured on a new layout of
that top, the flow change that it led to (``ef82897``), and how far the
layout with it came in this session.

The machine was replaced before this run, and its build folder was lost.
Every level of both revisions was therefore started again from the
committed files at ``4df400a``, in an empty build folder (``clean-0101``).

Build
-----

From 22:41 UTC, on 15 cores, with ``make`` as committed:

- base lane pair and check partition, ``make LEVEL=... final gds abstract``;
- the revision's lane pair and check partition in the copy of
  ``scripts/make_revision.sh``, each on the base level's power-grid stage
  as its frozen floorplan (``FROZEN_BUILD``, a folder with a copy of each
  base level's ``3_pdn.odb`` as ``final.odb``), as in ``clean-1231``;
- both tops' synthesis.

.. list-table::
   :header-rows: 1

   * - level
     - where it stood at the end of the session
   * - base check partition
     - GDS and views at 00:07. ``signoff run signoff/exu_check.toml -j 4``:
       SIGNOFF PASS, 27 passed, setup +10.6 ps and hold +17.1 ps, cell area
       1,659.8 um\ :sup:`2`, its ``record`` check passed against
       ``clean-1231``'s +11.2 / +17.7 ps
   * - the revision's check partition
     - GDS and views at 00:38. ``signoff run signoff/exu_check.toml -j 4``
       in the copy: SIGNOFF PASS, 27 passed, setup +16.2 ps and hold
       +11.6 ps, cell area 2,132.2 um\ :sup:`2`, its ``record`` check
       passed; every figure is that of ``clean-1231``
   * - the revision's lane pair
     - detailed route to 0 violations by 02:53 (1,983 after its first
       iteration); its first ECO round, from -14.3 ps at SS on the extracted
       route, was running at the end of the session. Not finished
   * - base lane pair
     - its ``make`` was stopped at 03:13 in the detailed route, which had
       been held since 02:20, to free memory for the revision's runs. Not
       finished
   * - both tops
     - synthesis only (22:44)

The two lane pairs' detailed routes ran with four other runs of four to
eight threads beside them, and the first iteration of each took about 2 h
20 min. The base lane pair's route was held (``SIGSTOP``) from 00:30 to
00:55, from 01:22 to 01:59 and from 02:20 on, so that the revision's lane
pair and the top's layout below had the cores. At that pace the
revision's lane pair could not be finished, and its top signed off, within
this session.

The revision's top on the lane pairs' global-route views
--------------------------------------------------------

So that the top did not wait for the lane pair, it was laid out in a
scratch copy of the revision (``/var/cache/bomarea/exp``, outside the
repository), by a script that runs the Makefile's stage commands with the
same environment, 4 threads (8 for the detailed route and ECO rounds). The
partitions' views came from their global routes, as ``VIEW_SOURCE`` =
``7_groute`` makes them, and the frozen floorplan from the base top's
power-grid stage made on the base partitions' global-route views. On these
views the revision's lane pair has its registers' mean clock arrival at
339.9 ps at SS, the base's at 302.3 ps (``clean-1231``'s final views:
316.8 and 283.3 ps).

First run: the flow at ``4df400a``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage balanced the 13 taps to 668.7 to 690.6 ps (target
683.9 ps), and the leaves lay from 625.8 to 648.1 ps on the placement
estimate, with no balance buffer. The global route then gave -671.5 ps
at SS before repair, and its leaf balance found the leaves from 639.4 to
718.7 ps (713.2 at the quantile) and added 264 buffers in four rounds, as
on ``clean-1231``, which left 676.7 to 718.7 ps. The run was stopped in
the block balance.

A probe compared each leaf's arrival on the tree's estimate and on a
global route of the same ``6_cts`` database (``leaf_groups``, SS):

.. list-table::
   :header-rows: 1

   * - taps
     - where
     - later on the global route (ps)
   * - ``clktap_18``, ``clktap_19``
     - west strip, y = 43 and 85 um
     - 88.0 to 89.4
   * - ``clktap_21``, ``clktap_22``
     - west strip, y = 123 and 164 um
     - 72.6 to 74.0
   * - ``clktap_17``, ``27``, ``29``, ``32``
     - south strip, west half
     - 29.7 to 39.8
   * - ``clktap_40``, ``45``, ``48``, ``50``
     - south strip, east half
     - 4.9 to 12.7

The west strip's taps hang behind one trunk wire from the south strip's
``clktrunk_16`` at (26, 13) um to the strip's root ``clktrunk_25`` at
(6, 102) um. It takes 22.3 ps on the estimate (M5's resistance) and
54.4 ps on the global route, whose guides lie on M4 to M7, and the slower
edge adds 16 ps in ``clktrunk_25`` itself (40.1 to 56.3 ps). The tree
stage's tap balance cannot see this, and the leaf balance on the routes
only delays leaves, towards the latest, in steps of its 40 ps band.

The path of ``clean-1231``'s miss, ``check_reg[15]_reg`` to
``u_issue.blocked_reg``, was read on the tree stage: 172 of the
scoreboard's 256 reservation registers lay in the west strip, up to
y = 155 um, and the select tree with them.

Second run: a register cluster and a first tap balance on the routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes, neither kept:

- The scoreboard's 256 registers were put on a grid in the south strip's
  west end (x = 12 to 60 um, y = 4 to 21 um) and fixed for global
  placement. The placer left the select tree up the west strip
  (gates at y = 79 to 144 um), and the global route read -2,789.6 ps at
  SS before repair, on ``u_scoreboard.reserved[205]_reg`` to
  ``u_issue.blocked_reg``: one buffer at the register drove 127.7 fF,
  1,991 ps. The cluster was dropped.
- A tap balance on the global route that took the latest tap as its
  target in every round. The target followed the taps that each round's
  pads had taken past it: 769.6, 773.1, 789.7 and 805.6 ps in four
  rounds. The leaves then lay from 736.3 to 768.1 ps.

Third run: the flow at ``ef82897``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/bomarea_exu/clock.tcl`` brings the taps to one mean arrival again
on the global route, with pads in front of each early tap, towards a
target set once (the latest tap, or the latest partition plus the margin),
and the leaf balance on the routes keeps a band of 20 ps
(``groute_tap_balance``, ``groute_leaf_band``; ``flow/lib/route.tcl``
calls them where a level defines them, which no partition does).

.. list-table::
   :header-rows: 1

   * - step of the global route stage
     - ``clean-1231`` (revision top)
     - this run
   * - before repair, SS
     - -2,119.9 ps
     - -671.5 ps
   * - taps on the routes
     - not balanced
     - 687.7 to 766.1 ps, then 749.9 to 770.6 ps with 13 pads
   * - leaves after the leaf balance
     - 642.8 to 711.8 ps, 264 buffers
     - 699.9 to 728.1 ps (719.5 at the quantile), no buffer
   * - partitions after the block balance
     - top registers 709.1 ps
     - lane pairs 746.9 to 751.1 ps, check 740.3 ps, top registers
       760.0 ps, 15 buffers
   * - after the balance, SS
     - not recorded
     - -640.9 ps, on unbuffered wires of the fault injection
       (``inject_lane[2]_reg`` to ``rw_inject[2]_reg``, 546 and 598 ps)
   * - after the repair passes, SS
     - -166.7 ps
     - -41.0, -30.8 and -15.3 ps (TNS -51.7 ps); FF met
   * - overflow, wire
     - none
     - none, 461,051 um

The worst path at the stage's end runs from ``u_load_table.beat_head_reg``
(late clock arrival 748.2 ps) to ``lw_inject[2]_reg`` (early arrival
658.5 ps). The two lie under different taps, so that they share only the
trunk, and the derates on the rest of about 700 ps of clock latency make
most of the 90 ps between them. The top's registers must come near the
partitions' registers (DR-14), so the latency itself stays.

The detailed route started at 02:53 on 8 threads and was still running at
the end of the session, with 1,822 violations after its first iteration
and 1,540 after its second. For the ECO rounds, the scratch copy's
partition views were replaced during the detailed route by the revision
lane pair's detailed-route views (``8_route`` with its extraction, mean
register arrival 313.3 ps at SS) and the revision check partition's final
views (225.1 ps, against 240.5 ps on its global-route view). No ECO round,
final stage or sign-off of this layout was reached.

What is not done
----------------

- No layout of the revision's top with ``ef82897``'s flow has been
  finished or signed off. The last finished layout of that top is
  ``clean-1231``'s, at ``781c9a5``, with the two listed misses.
- The base top was not laid out with ``ef82897``'s flow. The change acts on
  it too (its taps and leaves on the routes), so it needs a new layout and
  sign-off.
- The layout above used the partitions' global-route views. A layout for
  sign-off is made on the partitions' final views, by ``make``.
