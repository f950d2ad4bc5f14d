Shuffle revision: the two misses of the clean rebuild (fifth session)
=====================================================================

The clean ``make signoff`` at ``4c79f0f`` failed the shuffle revision on
two paths (``runs/rebuild.rst``): the lane pair on the check bus inputs and
the top on a CSR counter path in the west strip. This record holds what was
read and tried on both while the new clean run at ``264489a``
(``/var/cache/bomarea/clean-1227b``) went on. Every run here is a debug or
scratch run outside the repository's build; none of them changed a
committed file.

The top's CSR path
------------------

Cause
~~~~~

Read on ``clean-1227``'s revision top and base top (probes on their
``4_gplace``, ``5_place`` and ``final`` databases):

- The revision keeps logic out of the channels beside the check partition
  (``flow/bomarea_exu/revision.tcl``, ``eco/shuffle/plan.patch``, after
  ``top-shuffle-2`` overflowed there). In the base those channels hold 374
  cells at global placement (store buffer 252, scheduler 72, load table 50).
- In the revision they go elsewhere, and the west strip fills along its
  whole height: at global placement 887 of the top's unnamed gates and 78
  scoreboard registers sit in it above y = 120 um, where the base has one
  gate and 27 wire buffers. After placement the strip holds 43 to 54
  um\ :sup:`2` of cells in every 20 um from y = 0 to 180 um; the base holds
  47 to 58 below y = 100 um and 0.1 to 21 above.
- The CSR (103 cells, 38 um\ :sup:`2`) spreads with it. The fault event
  counter ``u_csr.u_regs.count[3]`` lies from y = 28 to 181 um (base: 94.5
  to 104.8 um), and the AHB slave's state registers at y = 168 to 182 um,
  60 um north of the highest AHB pin (109.2 um).
- The failing path, ``count[3][2]`` to ``count[3][4]``, has 943 ps of gates
  and wire at SS between cells at y = 40 to 171 um. It is launched from
  ``clktap_18`` (y = 44 um) at 706.5 ps and captured from ``clktap_22``
  (y = 162.5 um) at 675.5 ps. The ECO's sizing took it to -5.7 ps on its
  estimate; the flow's own timing on the final extraction reads -9.4 ps,
  as sign-off does (so flow and sign-off agree on it).

Attempts
~~~~~~~~

Each ran from ``clean-1227``'s revision top netlist and the base's frozen
floorplan through the global route, in a scratch copy
(``/var/cache/bomarea/revtop-exp``, 3 threads), and was judged on the
global route's first report and its leaf balance.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - CSR cells moved after global placement into y = 80 to 105 um of the
       west strip, in their order (legalized by the placement stage)
     - CSR compact (``count[3]`` from y = 79.9 to 104.5 um), but the global
       route's leaf balance ran away again: leaves from 608.7 to 903.2 ps,
       1,200 buffers. The trunk wire into the strip's root at (5.7, 102.3)
       um left the crowded strip, as before ``1cef5c8``. Stopped.
   * - the same into y = 58 to 90 um
     - -3,348.8 ps before repair: CSR nets left the crowded stretch on long
       detours (``u_csr.request_write_reg``'s net 103.6 fF and 1,254 ps of
       slew), leaves up to 894.7 ps. Stopped.
   * - a soft blockage on the east channel beside the check partition only
       (the one that overflowed in ``top-shuffle-2``; ``top-shuffle-4``,
       with the same blockages, had been stopped unjudged)
     - no overflow, -84.1 ps before repair (the clean run's -173.2 ps),
       leaves 599.9 to 641.8 ps; but 312 load table cells went up the
       west strip and the CSR spread further: ``count[3]`` from y = 4.6 to
       159.3 um, ``count[0]`` from 108.5 to 179.8 um. Stopped before its
       repair ended.

The west strip is the binding constraint: three placements that moved
logic within it or out of the channels did not keep the CSR compact
without breaking the strip's routes.

A fourth kind of attempt works on the routed layout: an ECO step that
clocks a failing capture register later behind a BUFx4 where the paths
that it launches and its hold leave room (useful skew), which the
resizer does not do. As an extra ECO round on ``clean-1227``'s revision top
(``/var/cache/bomarea/revtop-eco``, from its second round's database and
the final extraction, 4 threads) it chose ``count[3][4]`` (launch slack
44.4 ps, hold 132.7 ps) and ``count[3][12]`` (215.2 ps, 78.1 ps) and read
+11.0 ps of setup after the skew on its estimate. Four starts: the first
read its database under a stage name that the flow's loader does not take
for a routed stage, so it timed with ideal clocks and the step did not
act (stopped); the second was stopped during the detailed route to free
memory (``runs/rebuild.rst``, fifth session); the third stopped with a
segmentation fault in OpenSTA before its first report
(``sta::Path::vertex``). The fourth ran to its end (``top-skew-proto``, 02:55 to 03:22 UTC): the route closed, the
final stage read 0.0 ps at both corners, and ``signoff run
signoff/bomarea_exu.toml --only slack`` passed, 30 of 30 items, setup
+11.2 ps, hold +8.3 ps, on ``clean-1227``'s revision partition views.

The step went into the revision's ECO script (``eco/shuffle/flow.patch``,
``flow/lib/eco.tcl``, USEFUL SKEW), for levels with partitions only, so
that the revision's partitions are made as before. The revision copy of
the running clean rebuild took the same file before its top reached the
ECO, with the file's old date kept, since its partitions' stages are
unchanged in content (the step acts on the top alone).

The lane pair's check bus inputs
--------------------------------

The clock leaves of the registers behind ``rot_data[81]`` to ``[101]``
hang 37 to 48 um from their driver (``clkbuf_4_15__f_clk_regs``, 18
leaves), with about 66 ps of wire at FF and 63 ps at SS. A wire's delay
hardly changes from FF to SS, a cell's more than doubles, and the port
budgets count from a register near the mean arrival, so these registers
are clocked 51 ps after that register at FF and 57 ps before it at SS
(``lp-shuffle-ecotest``), which leaves their inputs the window of about a
picosecond between setup and hold. On ``lp-shuffle-ecotest``'s final
database (probe with both corners loaded) the flow's one reference register
lies within 0.1 ps of the mean arrival at either corner, and the register
nearest the mean at each corner is the one that sign-off takes there. The
flow still read ``rot_data[81]``'s hold 1.9 ps worse than sign-off (-2.1
against -0.2 ps): the two registers' midpoints agree, their early arrivals
at FF do not (162.8 against 164.7 ps).

Attempt: a buffer at the far leaves' centre (``lp-leaf-proto``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An extra ECO round on ``lp-shuffle-ecotest``'s second round
(``/var/cache/bomarea/sdcref-test``, 4 threads) put the nine far leaves
behind one BUFx12f at their centre, so that the long wire would carry one
input instead of nine leaves. (Two earlier starts were not judged: one
read the filled final database, whose rows left the new hold buffers no
site, DPL-0036; one timed with ideal clocks, as above.) The recorded start
ran from 01:39 to 02:45 UTC. ``signoff run --only slack``: FAIL.

- The check bus inputs passed.
- The wire's delay is its own resistance and capacitance, not the leaves'
  load: the new buffer took 76.8 ps with the wire before it, and the leaf
  after it 40 ps, so these registers came about 77 ps later at SS than
  before (``op_data[96]_reg`` at 376.7 ps). That moved the window rather
  than widening it: output setup -5.8 ps on ``op_data[96]`` at SS, and
  hold -11.0 ps at FF on nine scan links of ``g_rotated_delay`` from the
  moved leaves (-4.3 ps at TT).
- Not adopted. Splitting the wire itself (a repeater halfway) or routing
  these leaves on a layer of lower resistance is the next step; neither
  was run.
