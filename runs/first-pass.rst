First pass: clock tree to ECO
=============================

These are the runs that took the partitions from placement through the
clock tree, routing and the ECO stage, with what each one changed. Slack is
at the slow corner unless stated; "flow" slack times ``scan_en`` free.

Port budgets against the ideal clock
------------------------------------

Run ``check-cts-1`` stopped in hold repair with RSZ-0060 (maximum buffer
count) after 3,521 hold buffers::

    0 |       0 |       0 |            0 |    +0.0% | -193.868 | -238423.547 | op_bundle[191]_reg/D
    final |   1 |    3521 |            0 |   +10.3% | -136.816 | -118631.914 | moved_bundle[106]_reg/D

The SDC had been read before the tree, when ``at_mean_arrival`` gives the
ideal clock, so every input arrived about 200 ps before the registers that
it feeds. The tree stage now reads the SDC again once the clocks are
propagated, so the port budgets count from the registers' mean arrival.
The lane pair showed the same fault in ``lp-cts-1`` (6,933 hold buffers, 5,270
endpoints) and was stopped.

Lane pair strap and release registers
-------------------------------------

With the budgets fixed, ``lp-cts-2`` missed by 72.9 ps from ``lanepair_id`` to
the guest-mask registers, through the lane arithmetic in front of them. The
strap is static, so it is now registered inside the lane pair (an RTL
change). The next run, ``lp-cts-3``, missed by 63.6 ps at ``rel_valid_q``:
the release decision arrives 933 ps after the mean edge, and its register
sat on a leaf 70 ps early. Leaf clusters more than 40 ps below the latest
now get a buffer in front, up to four rounds. In the lane pair this took 41
buffers and left the leaves between 227.5 and 267.4 ps (mean 243.6 ps),
against 220.8 to 267.4 ps.

Run ``lp-cts-4`` also put the five release registers behind two clock
buffers. After the tree the input ``rel_outcome[1]`` kept 23.8 ps of setup
at the slow corner but missed hold by 33.5 ps at the fast one, and at
global route by 95.2 ps. The window is too narrow for any clock offset: the
scan flop takes 47 ps of setup, and the 5% derates on about 300 ps of clock
latency take 15 ps on each side. The late clock was dropped again, and the
release paths stay a listed miss. A plain flop (setup about 20 ps) in place
of the scan flop would open the window; it is not taken in this pass.

In the same run the global-route hold repair, at a 10 ps margin, put buffers
on FMA paths and took the worst setup from -43.3 to -170.2 ps
(``s1_subtract_reg`` to ``s2_sum_plus_one``). Hold is now only brought to
zero at global route in the lane pair and at the top.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS after the tree stage
   * - ``lp-cts-1``
     - none (ideal budgets)
     - -72.9 ps, 6,933 hold buffers (stopped)
   * - ``lp-cts-2``
     - SDC read after the tree, hold margin 10 ps
     - -63.6 ps
   * - ``lp-cts-3``
     - lanepair_id registered, leaf balancing
     - -45.7 ps
   * - ``lp-cts-4``
     - release registers clocked late
     - -11.3 ps; hold -33.5 ps (fast)

SRAM pins between tracks
------------------------

A detailed route of ``lp-cts-1``, in a scratch folder, stopped after
five minutes::

    [ERROR DRT-0255] Maze Route cannot find path of net
    u_banks.g_bank\[2\].g_macro\[1\].addr\[2\] in worker of routeBox ...

The SRAM pins are 0.024 um squares on M4, and the macro row stood 0.036 um
off the M4 track grid, so each pin lay between two tracks. ``place_macro`` now
places the row without ``-exact``, which moves it onto the grid (every macro at
y = 37.344 um). The top's partitions were moved by up to 0.048 um for the same
reason (see the floorplan document).

Check partition route and the ECO stage
---------------------------------------

``check-route-1`` routed with no violation and missed by 26.3 ps with
extracted parasitics (``rel_outcome`` through a select net of 101 loads). The
global-route repair now keeps 20 ps of setup, and ``check-route-2`` ended at
-12.8 ps at the slow corner, on the port paths into ``op_bundle``, with hold
met by 15.9 ps at the fast corner.

The ECO stage repairs the routed database with the extracted parasitics.
Three attempts failed in the tool before one worked:

- With the incremental global route open, the repair's rebuffering asked the
  router for a net's tree and stopped (RSZ-0074, "found route to 1 pins,
  expected 20"), with the guides from the database and with a fresh global
  route alike.
- Without the incremental route, every connection change, and even
  ``swapMaster``, crashed in the router's callback (``addDirtyNet``).
- Sizing and threshold swaps alone, inside the incremental route, worked on
  ``check-route-1``: -26.3 ps became -8.1 ps with 137 cells resized, and
  945 nets were routed again.

Lane pair detailed route
------------------------

``lp-route-1`` started detailed routing from a global route with no overflow
at 64.4% utilization. The router's first pass left 15,570 violations, and
the iterations took them to 2,152, 1,550, 8 and 0, in 1 h 58 min on 8
threads (14 h 29 min of processor time). The stage then stopped before saving
the database (``invalid command name "e_end_iter"``): ``flow/lib/droute.tcl``
had been edited while the run was reading it, and OpenROAD reads a script as
it goes. The routed database was lost and the route has to be run again; a
running stage's script must not be edited. Setup at global route was -83.5 ps, on
``rw_set_q`` through a chain of four placement buffers of 45 to 72 loads each
to the SRAM write data, and on the release inputs.

``lp-route-2`` ran the same detailed route again from the saved global route
and repeated it exactly: 15,570, 2,152, 1,550, 50, 8 and 0 violations in
1 h 57 min on 8 threads. With the extracted parasitics the slow corner
missed by 95.2 ps, on the SRAM write data. The ECO stage's sizing and
threshold swaps (437 cells) brought that to -11.1 ps, which is left on the
release input ``rel_valid`` alone::

    0* |  0 |   0 | 0 | 0 | 0 | +0.0% | -95.178 | -5797.4 | -5368.8 | 275 | u_banks.g_bank\[3\].g_macro\[1\].u_ram.u_ram/wd_in[11]
    final | 0 | 437 | 0 | 0 | 0 | +0.0% | -11.073 | -3240.0 |   -11.1 |   6 | rel_valid_q_reg/D

Hold at the fast corner missed by 51.8 ps on ``rel_outcome_q[1]`` and could
not be mended without breaking setup there, which is the release window
described above. The ECO's detailed route of the 3,530 changed nets then
stopped in its third iteration, 65 minutes in (765 violations left)::

    [ERROR DRT-1231] Pin u_collector.g_set\[2\].g_slot\[0\].g_src\[0\].word\[2\]_reg/SI does not have access point
    Error: eco.tcl, 64 DRT-1231

That pin's net was not among the changed ones. The router can lose a pin's
access points next to rerouted wires, and the fix is to take the wires off
such nets as well and route again; ``eco.tcl`` does not do that yet. To
finish the pass, the lane pair's final stage was made from the routed
database without the ECO (``make -o build/exu_lanepair/9_eco.odb`` with a
copy of ``8_route.odb``), so its timing is that of the routed layout.

Top level on the lane pair's global-route views
-----------------------------------------------

Because the lane pair's route converged slowly, the top was started on its
views from global route (``VIEW_SOURCE_exu_lanepair=7_groute``), and so on
estimates. Its first tree (``top-cts-1``) spread the leaves from 526 to
682 ps. The leaf balancing then made it worse: hanging the late leaves one
level higher made them later (829 ps), and raising the early ones took 581
buffers. At global route the clock, partly on M4, reached ``check_reg[15]``
at 1,239.7 ps against 790 ps estimated, and the worst path missed by 537 ps.

In ``top-cts-2`` the top keeps its tree as built and routes the clock from
M5. The tree stage ended at -30.8 ps. Before the global-route repair the
worst path missed by 239.9 ps, from a register clocked at 740.5 ps to
``lw_data[4]_reg`` at 528.9 ps over a 44 fF wire with a 411 ps slew. The
tree builder places the top's registers about 500 ps after the check
partition's clock pin (153 ps), which DR-14 does not allow; the flat timing
run is needed to measure the cross-level skew.
