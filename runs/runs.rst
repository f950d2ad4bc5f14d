Runs
====

Every run that decided something, in the order they were made. Slack is at
the slow corner (SS, 0.63 V, 100 C) with placement or global-route
parasitics, as the stage gives them. "Flow" slack times ``scan_en`` free at
the functional period; "func" and "shift" are the sign-off modes, reported by
``flow/lib/modes.tcl`` on the same database. From the clock tree on, slack
comes from the flow's own reports; "sign-off" marks figures of ``signoff
run`` on the routed layout. Records of this pass are in first-pass.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 22 8 10 8 14

   * - run
     - level
     - stage
     - setup WNS / TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um\ :sup:`2`), cells
   * - ``lp-place-1`` (record: lanepair-place)
     - exu_lanepair
     - placement
     - flow -210.1 / -34,211
     - not run
     - not run
     - not run
     - 8,413, 35,447
   * - ``lp-place-2`` (record: lanepair-place)
     - exu_lanepair
     - placement
     - flow -7.7 / -13.6
     - not run
     - not run
     - not run
     - 8,679, 38,585
   * - ``lp-place-3``
     - exu_lanepair
     - placement
     - flow 0.0 / 0.0; func 0.0; shift 0.0
     - not run
     - not run
     - not run
     - 8,684, 38,923
   * - ``check-groute`` (record: dr12-check-groute)
     - exu_check
     - global route
     - flow -22.4 / -614.5 (placement 0.0); func 0.0 and shift 0.0 at placement
     - not run
     - 0
     - not run
     - 2,315, 15,873
   * - ``check-groute-shuffle`` (record: dr12-check-groute)
     - exu_check, shuffle revision
     - global route
     - flow -217.9 (``scan_en``); placement -59.1
     - not run
     - 0
     - not run
     - not recorded, 15,831 synthesized
   * - ``top-place`` (record: top-place)
     - bomarea_exu
     - global route
     - placement: flow -378 / -9,965, func -16.5 / -57.4, shift 0.0; route: flow -594.5
     - not run
     - 0
     - not run
     - 68,092 with blocks, 23,067 own cells
   * - ``check-route-1`` (record: first-pass)
     - exu_check
     - detailed route
     - extracted -26.3 / -463.0 (``rel_outcome``)
     - met
     - 0
     - 0
     - 19,969 cells
   * - ``check-route-2`` (record: first-pass)
     - exu_check
     - final, ECO
     - groute -3.5; extracted -9.1 before the ECO; sign-off +2.4 (hold +15.9)
     - +15.9 (sign-off)
     - 0
     - 0
     - 2,652.3 (sign-off), 20,113 cells
   * - ``lp-cts-4`` (record: first-pass)
     - exu_lanepair
     - global route
     - tree -11.3; hold -33.5 at the fast corner on the late release registers
     - -95.2 at groute
     - 0
     - not run
     - 47,235 cells
   * - ``lp-route-1`` (record: first-pass)
     - exu_lanepair
     - detailed route
     - tree -26.3; groute -83.5 (``rw_set_q`` to the SRAM write data)
     - 0 target at groute
     - 0
     - 15,570 after the first pass, 0 at the end; database lost before the save
     - 47,235 cells
   * - ``lp-route-2`` (record: first-pass)
     - exu_lanepair
     - final, GDS (ECO stopped in the router)
     - extracted -95.2 / -5,368.8 (SRAM write data); sign-off: see runs/signoff.csv
     - -59.1 at SS, -29.3 at FF (release inputs, sign-off)
     - 0
     - 0 after detailed route
     - 47,235 cells before fill
   * - ``top-cts-5`` (record: top-clock)
     - bomarea_exu, lane pair views from global route
     - global route (stopped)
     - tree 0.0; groute before repair -301.6
     - 3,482 hold buffers
     - not read
     - not run
     - not recorded
   * - ``top-route-1`` (record: top-clock)
     - bomarea_exu; tree, routes and ECO on the lane pair's views from global route
     - final, GDS
     - groute -219.2 before repair, 0.0 after; extracted +18.2 on those views
     - ECO: 152 hold buffers for -12.5 ps
     - 0
     - 0 after detailed route and ECO
     - 28,104 cells before fill
   * - ``check-route-3`` (record: release-window)
     - exu_check, built again from synthesis
     - final, GDS, sign-off
     - extracted -9.1 before the ECO, +10.0 after; sign-off +2.4
     - +15.9 (sign-off, fast)
     - 0
     - 0
     - 20,113 cells before fill
   * - ``lp-route-3`` (record: release-window)
     - exu_lanepair, built again from synthesis
     - ECO (stopped for ``lp-route-4``)
     - tree -35.0; groute -446.6 before repair, -34.3 after; extracted -39.8, ECO -26.3 (``rel_valid``)
     - -44.6 at fast (``rel_outcome``), not repairable
     - 0
     - 0 after detailed route
     - 47,470 cells
   * - ``lp-route-4`` (record: release-window)
     - exu_lanepair, release budget 187 ps
     - final (ECO stopped in the router), GDS, sign-off OPEN
     - tree -5.3; groute -45.1 (``op_data`` behind late leaves); extracted -44.4; sign-off -38.6, outputs -29.8
     - -56.7 at FF (``rot_data``, sign-off)
     - 0
     - 16,835 after the first pass, 0 after 62 min on 8 threads
     - 46,996 cells before fill
   * - ``lp-route-5`` (record: release-window)
     - exu_lanepair, leaves balanced on the global route (scratch copy)
     - global route (stopped)
     - not read
     - not read
     - not read
     - not run
     - leaves 246.7 to 377.7 ps, 17 buffers
   * - ``top-route-2`` (record: release-window)
     - bomarea_exu on the lane pair's routed views
     - final, GDS
     - groute -468.0 before repair, 0.0 after; ECO -6.8 before, +18.3 after
     - ECO: -28.6 before, +5.0 after (165 hold buffers)
     - 0
     - 8,567 after the first pass, 0 after 32 min on 8 threads
     - 27,494 cells before fill
   * - ``lp-tree-trials`` (record: clock-depth)
     - exu_lanepair, tree settings on ``lp-route-4``'s placement (scratch copies)
     - clock tree, one to global route
     - tree -8.4 with clusters of 8; groute -204.6 before repair, -36.4 after, no leaf balance
     - not read
     - not read
     - not run
     - static layers, clustering levels and branch buffers left 3 H-tree levels; clusters of 10 gave 4, clusters of 8 gave 5
   * - ``top-tree-trial`` (record: clock-depth)
     - bomarea_exu, clusters of 8 registers
     - global route (stopped)
     - groute -341.2 before repair
     - not read
     - not read
     - not run
     - leaves 549 to 746 ps, 1,325 balance buffers; not kept
   * - ``lp-route-6`` (record: clock-depth)
     - exu_lanepair, clusters of 8, leaves balanced on the global route
     - final from the routed layout (the ECO's route stopped three times with DRT-1231, its full reroute was stopped)
     - tree -8.4; groute -204.6 before repair, -13.8 after; extracted -27.5 (``rot_word_q``); the stopped ECO had sized it to -8.1 (``rel_set_q``)
     - extracted -4.3 at fast; the stopped ECO had -3.0 (145 hold buffers)
     - 0
     - 16,208 after the first pass, 0 after 61 min on 8 threads
     - 46,536 cells before fill
   * - ``top-route-3`` (record: clock-depth)
     - bomarea_exu, register arrays named, channel rails strapped, on ``lp-route-4``'s views
     - final from the detailed route (the ECO's route kept 561 shorts), GDS
     - groute -225.7 after the balance, -16.8 after repair (a scan input to ``g_lp[2]``, 2 ns of slew); extracted -53.3; the ECO that was not kept had +11.0
     - extracted -59.9 at fast; the ECO that was not kept had +5.0 (502 hold buffers)
     - 0
     - 8,504 after the first pass, 0 after 24 min on 8 threads; ECO 561 after 64 iterations
     - 27,738 cells before fill; the ECO's 377 buffers on 288 nets over the slew limit were not kept
   * - ``check-width-*`` (record: lr1-check-width)
     - exu_check, both revisions at LANES = 1, widths 19.98 to 25.02 um
     - global route, reported without repair
     - not judged (no clock tree)
     - not run
     - 0 at every width
     - not run
     - base 46.9% and shuffle 61.8% at 20.52 um, the width taken
   * - ``lp-route-7`` (record: lanes1-pass)
     - exu_lanepair at LANES = 1, port registers fixed at their pins, SRAM clock buffers, branch registers split off
     - final, GDS, views; the ECO routes its changed nets and the non-default-rule and M2-pin nets again
     - tree -8.2; groute -63.5 (``scan_out[2]``); extracted -40.9 before the ECO; sign-off after the first ECO -34.5 (``scan_out[2]`` only)
     - sign-off after the first ECO: met
     - 0
     - 12,607 after the first pass, 0 after 75 min on 8 threads; ECO 0
     - 36,406 cells at the global route
   * - ``check-route-4`` (record: lanes1-pass)
     - exu_check at LANES = 1, 20.52 um
     - final, GDS, views, SIGNOFF PASS
     - groute -0.7; extracted -31.8; sign-off +3.8
     - sign-off +14.8
     - 0
     - 0 after 14 min on 6 threads; ECO 0
     - 11,826 cells at the global route
   * - ``top-route-4`` (record: lanes1-pass)
     - bomarea_exu at LANES = 1 on the lane pair's global-route and the check partition's detailed-route views, clock trunk, M7 at 5.4 um
     - final from the detailed route (the ECO's route kept one M4 spacing marker and was not kept), GDS
     - groute -925.4 before repair, -208.9 after; extracted -237.9; the ECO that was not kept had -153.4; sign-off -237.9 (``check_reg[15]_reg`` to ``u_issue.blocked_reg``)
     - sign-off -6.6 at FF on 12 endpoints; the ECO that was not kept added 36 hold buffers
     - 0
     - 0 after the detailed route; ECO 1 after 64 iterations
     - 26,504 cells before fill
   * - ``check-shuffle-1`` (record: shuffle-layout)
     - exu_check, shuffle revision on the base's floorplan (61.9% at the floorplan)
     - final, GDS, views, SIGNOFF FAIL (the ECO's chain-end step left two pins undriven; registers named by wide words)
     - groute -79.8 before repair, 0.0 after; extracted -24.9; sign-off +6.9
     - sign-off +15.8
     - 0
     - 0 after 22.6 min on 4 threads; ECO 0
     - 15,008 cells at the global route
   * - ``check-shuffle-2`` (record: shuffle-layout)
     - exu_check, shuffle revision on the base's floorplan, arrays mapped before synthesis, ECO keeps buffers with other loads (62.9% at the floorplan)
     - final, GDS, views, SIGNOFF PASS
     - groute -93.9 before repair, 0.0 after; extracted -26.9; sign-off +6.2
     - sign-off +14.3
     - 0
     - 0 after 24.0 min on 4 threads; ECO 0
     - 15,669 cells at the global route
   * - ``lp-route-7``, second and third ECO (record: eco-rounds)
     - exu_lanepair at LANES = 1, on the same detailed route
     - final, GDS, views; SIGNOFF OPEN after the third ECO
     - sign-off -16.5 after the second ECO (``scan_out[0]``), -2.9 after the third (``rot_data[7]``, 4 endpoints)
     - sign-off -4.0 at FF after the second, -7.7 at FF after the third (4 scan inputs behind split clock buffers)
     - 0
     - ECO 0 after 65 and 90 min on 8 threads
     - 36,825 cells, 5,302.1 um\ :sup:`2` (sign-off)
   * - ``top-route-5`` (record: top-channels, eco-rounds)
     - bomarea_exu, soft blockages in the channels between lane pairs, no route capacity in the north and east margins, port flops kept apart in synthesis, on ``lp-route-7``'s first-ECO views
     - final, GDS, views after one ECO; sign-off with the third-ECO views of ``lp-route-7``
     - groute -77.6 before repair, 0.0 after; final 0.0 (flow); sign-off +19.3 (SIGNOFF OPEN: slew on 2 pins, IR as a fault of the tool, levels)
     - groute repaired with 10 ps; sign-off +3.8 at FF
     - 0
     - 0 after the detailed route; ECO 0
     - 25,421 cells at the global route
   * - ``lp-shuffle-1`` (record: shuffle-layout)
     - exu_lanepair, shuffle revision on the base's floorplan (54.4% at the floorplan)
     - final, GDS, views, SIGNOFF FAIL (clock-pin slew 82.8 ps at TT on 40 pins; slack open)
     - tree -3.7; groute -229.5 before repair, -12.7 after; extracted -6.0 before the ECO; final -25.5 (``scan_out[1]``); sign-off -29.3 (``scan_out[1]``) and -0.6 on three input paths
     - sign-off -10.4 at FF on 9 scan-input paths
     - 0
     - 12,908 after the first pass, 0 after 91.2 min on 6 threads; ECO 0 after 63.9 min
     - 37,021 cells at the global route
   * - ``check-route-4``, first ECO round of the current script and second round (record: eco-rounds)
     - exu_check at LANES = 1, 20.52 um
     - final, GDS, views, SIGNOFF PASS
     - sign-off +8.8
     - sign-off +14.6
     - 0
     - ECO 0 (second round on 4 threads)
     - 23,349 cells with fill, 1,653.3 um\ :sup:`2` (sign-off)
   * - ``lp-route-7``, second ECO round, first version (record: eco-rounds)
     - exu_lanepair at LANES = 1
     - final, GDS, views; SIGNOFF FAIL
     - sign-off -1.6 (``lw_data[25]``, 2 endpoints)
     - sign-off +4.1 at FF
     - 0
     - ECO 0 after 45 min on 8 threads; slew 352 ps at FF on 34 scan enable pins
     - 5,310.8 um\ :sup:`2` (sign-off)
   * - ``lp-route-7``, second ECO round as committed (record: eco-rounds)
     - exu_lanepair at LANES = 1
     - final, GDS, views, SIGNOFF PASS
     - sign-off +6.0
     - sign-off +4.7 at FF
     - 0
     - ECO 0 after 47 min on 8 threads
     - 5,312.0 um\ :sup:`2` (sign-off)
   * - ``top-route-6``, five global routes with routing obstructions in the margins (record: top-slew)
     - bomarea_exu, SDC slew limit on every pin, margins closed to routing (M2 to M6, or M2 and M3), resistance-aware global route
     - global route, stopped on overflow
     - not judged
     - not judged
     - 1,352; 538; 147; 171; 277
     - not run
     - 25,570 cells at the global route
   * - ``top-route-6`` (record: top-slew)
     - bomarea_exu, SDC slew limit on every pin, on ``lp-route-7``'s second-round views and ``check-route-4``
     - final, GDS, views after two ECO rounds; SIGNOFF OPEN (slew on 2 pins, IR as a fault of the tool)
     - groute 0.0 after repair (637 slew buffers); final 0.0 (flow); sign-off +12.2
     - sign-off +10.3 at FF
     - 0
     - 0 after 24 min on 8 threads; ECO 0 and 0
     - 26,244 cells at the global route; 3,812.9 um\ :sup:`2` (sign-off)
   * - ``top-route-6``, second ECO round again with split buffers at the driver (record: top-slew)
     - bomarea_exu, from the same first round
     - final, GDS; sign-off stopped after its slew check; not kept
     - sign-off slack met
     - not read
     - 0
     - ECO 1 marker, 0 after the second routing session
     - slew on 4 pins up to 433.0 ps
   * - ``check-route-5`` (record: rebuild)
     - exu_check at LANES = 1, rebuilt from an empty build at ``b5853f9``
     - final, GDS, views, SIGNOFF PASS
     - ECO -1.5 before the first round; sign-off +13.2
     - sign-off +15.2 at FF
     - 0
     - 0 after 5.4 min on 8 threads; ECO 0 and 0
     - 1,653.1 um\ :sup:`2` (sign-off)
   * - ``lp-route-8`` (record: rebuild)
     - exu_lanepair at LANES = 1, rebuilt from an empty build at ``b5853f9``
     - final, GDS, views, SIGNOFF PASS
     - ECO -40.9 before the first round, -30.1 before the second; sign-off +4.8
     - sign-off +3.2 at FF
     - 0
     - 0 after 55.5 min on 8 threads; ECO 0 and 0
     - 5,311.4 um\ :sup:`2` (sign-off)
   * - ``check-shuffle-3`` (record: rebuild)
     - exu_check, shuffle revision on ``check-route-5``'s floorplan, at ``b5853f9``
     - final, GDS, views, SIGNOFF PASS
     - sign-off +7.0
     - sign-off +9.4 at FF
     - 0
     - ECO 0 and 0
     - 2,130.5 um\ :sup:`2` (sign-off)
   * - ``top-route-7`` (record: top-slew, rebuild)
     - bomarea_exu at ``b5853f9`` on ``lp-route-8`` and ``check-route-5``: capture margin at the partitions' clock pins in the ECO, split buffers clear of the partitions, up to three global-route repair passes
     - final, GDS, views after two ECO rounds; SIGNOFF OPEN (IR as a fault of the tool)
     - groute -282.8 before repair, 0.0 after the second pass; ECO -14.3 with the margin; sign-off +14.1; flat +14.1
     - sign-off +10.1 at FF; flat +9.0
     - 0
     - 0 after 22 min on 8 threads; ECO 0 and 0
     - 3,821.9 um\ :sup:`2` (sign-off)
   * - ``lp-shuffle-2`` (record: shuffle-layout)
     - exu_lanepair, shuffle revision on ``lp-route-8``'s floorplan, at ``b5853f9``
     - final, GDS, views; SIGNOFF FAIL (slack)
     - sign-off +1.5
     - sign-off -8.8 at FF on 12 input paths (``rot_data[87]``)
     - 0
     - ECO 0 and 0
     - 5,391.5 um\ :sup:`2` (sign-off)
   * - ``top-shuffle-1`` (record: shuffle-layout)
     - bomarea_exu, shuffle revision on ``top-route-7``'s floorplan, at ``b5853f9``
     - global route, stopped by DPL-0036 in its second repair pass
     - tree 0.0; groute -525.3 before repair, -173.7 after the first pass (17 slew misses)
     - not judged
     - not written
     - not run
     - not recorded
   * - ``lp-shuffle-3`` (record: shuffle-layout)
     - exu_lanepair, shuffle revision: both ECO rounds again from ``lp-shuffle-2``'s route with the fine hold step (``68cfc55``)
     - final, GDS, views; SIGNOFF FAIL (slack)
     - sign-off +0.3
     - flow +7.9 after the first round, +2.5 after the second; sign-off -0.22 at FF on 2 input paths (``rot_data[87]``)
     - 0
     - ECO 0 and 0
     - 5,392.4 um\ :sup:`2` (sign-off)
   * - ``lp-shuffle-4`` (record: shuffle-layout)
     - exu_lanepair, shuffle revision: second ECO round again with the step below 5 ps (``eco/shuffle/flow.patch``)
     - final, GDS, views; SIGNOFF FAIL (slack)
     - sign-off -0.55 (an SRAM's ``wd_in[13]``)
     - flow +2.5; sign-off -1.04 at FF on 2 input paths (``rot_data[81]``)
     - 0
     - ECO 0
     - 5,392.7 um\ :sup:`2` (sign-off)
   * - ``lp-shuffle-5`` (record: shuffle-layout)
     - exu_lanepair, shuffle revision: ``lp-shuffle-4`` with 12 threshold swaps in the final stage (``eco/shuffle/swaps.patch``)
     - final, GDS, views; SIGNOFF FAIL (slack)
     - sign-off -2.77 on 2 input paths (``rot_data[82]``); the SRAM write data met
     - sign-off +2.1 at FF
     - 0
     - no route
     - 5,392.7 um\ :sup:`2` (sign-off)
   * - ``lp-shuffle-6`` (record: shuffle-layout)
     - exu_lanepair, shuffle revision: ``lp-shuffle-4`` with 10 threshold swaps (the last hold buffers of ``rot_data[81]`` and ``[82]`` left at L)
     - final, GDS, views; SIGNOFF PASS
     - sign-off +3.1
     - sign-off +2.1 at FF
     - 0
     - no route
     - 5,392.7 um\ :sup:`2` (sign-off)
   * - ``top-shuffle-2`` (record: shuffle-layout)
     - bomarea_exu, shuffle revision, with the base's soft blockages
     - global route, stopped on overflow
     - not read
     - not read
     - 256 (192 on M6)
     - not run
     - not recorded
   * - ``top-shuffle-3`` (record: shuffle-layout)
     - bomarea_exu, shuffle revision, with the channels beside the check partition blocked as well (``eco/shuffle/plan.patch``)
     - final, GDS, views after two ECO rounds; second round again on ``lp-shuffle-6``'s views; SIGNOFF FAIL, 27 passed, setup +19.1 ps, hold +10.6 ps: ``electrical`` (slew 349.0 ps on 2 pins), IR open (tool row); DRC passed on the 152 windows it draws
     - groute -739.6 before repair, 0.0 after the third pass; ECO -25.2 with the margin; sign-off slack met; flat +4.0
     - sign-off met; flat +7.8 at FF
     - 0
     - 0 after 29 min on 8 threads; ECO 0 and 0
     - not recorded (the run was stopped)
   * - ``top-shuffle-4`` (record: shuffle-layout)
     - bomarea_exu, shuffle revision, the east channel beside the check partition blocked only
     - stopped in its global route's clock balance once ``top-shuffle-3`` had met timing
     - not judged
     - not judged
     - not written
     - not run
     - not recorded
   * - ``top-shuffle-5`` (record: shuffle-layout)
     - bomarea_exu, shuffle revision, both ECO rounds again from ``top-shuffle-3``'s detailed route with split buffers on clear paths (``35ba844``)
     - final, GDS, views; SIGNOFF OPEN, 28 passed: IR open (tool row) alone; ``--release`` fails on it
     - sign-off +12.9; flat +10.2
     - sign-off +10.5; flat +7.8 at FF
     - 0
     - ECO 0 and 0 (20.7 and 23.1 min on 8 threads)
     - 3,977.8 (sign-off)
   * - ``clean-1227`` lane pair, shuffle (record: rebuild)
     - exu_lanepair, shuffle revision, clean ``make signoff`` resumed at ``4c79f0f``; byte-identical to ``lp-shuffle-6`` through the detailed route, its ECO rounds routed differently; the ten listed swaps made
     - final, GDS, views; SIGNOFF FAIL, 27 passed: ``slack`` (four ``rot_data`` inputs); ``record`` passed against ``lp-shuffle-6``
     - sign-off -8.6; final stage -0.2
     - sign-off +4.2
     - 0
     - ECO 0 and 0
     - 5,393.5 (sign-off)
   * - ``clean-1227`` top, shuffle (record: rebuild)
     - bomarea_exu, shuffle revision, clean ``make signoff`` resumed at ``1cef5c8`` (M5 0.15 and M7 0.0 in the global route)
     - final, GDS, views; SIGNOFF FAIL, 26 passed: ``slack``, ``levels`` (the lane pair above), ``record`` (setup, wire length); IR open (tool row)
     - groute -173.2 before repair, 0.0 after; sign-off -9.4; flat -9.4
     - sign-off +8.6
     - 0
     - 0 (21 min on 8 threads); ECO 0 and 0
     - 3,916.9 (sign-off)
   * - ``lp-shuffle-ecotest`` (record: rebuild)
     - exu_lanepair, shuffle revision, both ECO rounds again from the ``clean-1227`` lane pair's detailed route, with ``264489a`` (the clock port driven in the flow's mode) and no swap list
     - final, GDS, views; ``signoff run --only slack``: FAIL on hold
     - ECO -15.3 before the first round, 0.0 after; sign-off +1.3
     - ECO -2.7 after the second round; sign-off -0.2 at FF (``rot_data[81]``)
     - not run
     - ECO 0 and 0 (the routers' last iterations; sign-off's ``drc`` not run)
     - not recorded
   * - ``top-csr-place-1`` to ``-3`` (record: shuffle-closure)
     - bomarea_exu, shuffle revision, from ``clean-1227``'s netlist on the frozen floorplan: CSR moved into y = 80 to 105 um, into y = 58 to 90 um, and only the east channel beside the check partition blocked
     - global route, each stopped
     - groute before repair: trunk detour (leaves to 903.2 ps); -3,348.8; -84.1 (CSR spread from y = 4.6 to 159.3 um)
     - not run
     - 0 in the third; not read in the first two
     - not run
     - not recorded
   * - ``lp-leaf-proto`` (record: shuffle-closure)
     - exu_lanepair, shuffle revision, an extra ECO round on ``lp-shuffle-ecotest`` with the nine far clock leaves of ``rot_data[81]`` to ``[101]`` behind one buffer
     - final, GDS; ``signoff run --only slack``: FAIL
     - sign-off -5.8 (output ``op_data[96]``)
     - sign-off -11.0 at FF (scan links of ``g_rotated_delay``)
     - not run
     - ECO 0
     - not recorded
   * - ``top-skew-proto`` (record: shuffle-closure)
     - bomarea_exu, shuffle revision, an extra ECO round on ``clean-1227``'s revision top with the useful-skew step (two registers behind a BUFx4)
     - final, GDS; ``signoff run --only slack``: PASS
     - sign-off +11.2 (was -9.4)
     - sign-off +8.3
     - not run
     - ECO 0
     - not recorded
   * - ``clean-1227b`` lane pair, shuffle (record: rebuild)
     - exu_lanepair, shuffle revision, clean ``make signoff`` at ``264489a`` without the swap list
     - final, GDS, views; ``signoff run --only slack``: FAIL
     - sign-off -14.0 (output ``op_data[93]``); final stage -14.4
     - sign-off +0.05
     - 0
     - ECO 0 and 0
     - not recorded
   * - ``clean-1227b`` lane pair, base (record: rebuild)
     - exu_lanepair, second clean ``make signoff`` from ``264489a``
     - final, GDS, views; SIGNOFF PASS, 27 passed; ``record`` passed against ``lp-route-8``
     - sign-off +10.0
     - sign-off +2.5
     - 0
     - ECO 0 and 0
     - 5,321.3 (sign-off)
   * - ``clean-1227b`` check partition, base (record: rebuild)
     - exu_check, second clean ``make signoff`` from ``264489a``
     - final, GDS, views; SIGNOFF PASS, 26 passed; ``record`` passed against ``check-route-5``
     - sign-off +11.3
     - sign-off +17.6
     - 0
     - ECO 0 and 0
     - 1,659.8 (sign-off)
   * - ``clean-1227b`` top, base (record: rebuild)
     - bomarea_exu, second clean ``make signoff`` from ``264489a``, with the threshold swap of ``1587056``
     - final, GDS, views; SIGNOFF OPEN, 28 passed: IR open (tool row) alone (before the swap: FAIL on one slew, 320.6 ps); ``record`` passed against ``top-route-7``
     - sign-off +12.5; flat met
     - sign-off +8.8; flat met
     - 0
     - ECO 0 and 0 (the second round after its retry)
     - 3,831.0 (sign-off)
   * - ``clean-1227b`` check partition, shuffle (record: rebuild)
     - exu_check, shuffle revision, second clean ``make signoff``
     - final, GDS, views; SIGNOFF PASS, 27 passed; ``record`` passed against ``check-shuffle-3``
     - sign-off +7.2
     - sign-off +11.0
     - 0
     - ECO 0 and 0
     - 2,134.2 (sign-off)
   * - ``clean-1227b`` top, shuffle (record: rebuild)
     - bomarea_exu, shuffle revision, second clean ``make signoff``, the useful-skew step of ``edd7b9b`` in its ECO (not taken)
     - final, GDS, views; SIGNOFF FAIL, 27 passed: ``levels`` (the lane pair), ``record`` (cell area and wire length against ``top-shuffle-5``); IR open (tool row)
     - groute -185.2 before repair; sign-off +9.9; flat -2.1 (``rd_opcode[5]`` into ``g_lp[2]``)
     - sign-off +9.2; flat met
     - 0
     - ECO 0 and 0
     - 3,850.2 (sign-off)
   * - ``clean-1228`` check partition, base (record: fix-round)
     - exu_check, clean rebuild at ``ea7c7e7`` (shift SDC, third ECO round)
     - final, GDS, views; SIGNOFF PASS, 26 passed; ``record`` passed against ``check-route-5``
     - sign-off +11.3
     - sign-off +17.6
     - 0
     - ECO 0, 0 and 0 (the second and third rounds kept the layout)
     - 1,659.8 (sign-off)
   * - ``clean-1228`` check partition, shuffle (record: fix-round)
     - exu_check, shuffle revision, on the base's power-grid stage as frozen floorplan
     - final, GDS, views; SIGNOFF PASS, 27 passed; ``record`` passed against ``check-shuffle-3``
     - sign-off +13.3
     - sign-off +11.1
     - 0
     - ECO 0, 0 and 0 (the third round kept the layout)
     - 2,132.2 (sign-off)
   * - ``clean-1228`` lane pair, base and shuffle (record: fix-round)
     - exu_lanepair, both revisions
     - detailed route with no violation; ECO rounds not finished
     - not run
     - not run
     - 0
     - not run
     - not recorded
   * - ``clean-1229`` check partition, base (record: fix-round)
     - exu_check, clean rebuild at ``d9c5188`` on the replaced machine
     - final, GDS, views; SIGNOFF PASS, 26 passed; ``record`` passed against ``check-route-5``
     - sign-off +11.3
     - sign-off +17.6
     - 0
     - ECO 0 (the second and third rounds kept the layout)
     - 1,659.8 (sign-off)
   * - ``clean-1229`` check partition, shuffle (record: fix-round)
     - exu_check, shuffle revision, on the base's final stage
     - final, GDS, views; SIGNOFF PASS, 27 passed; ``record`` passed against ``check-shuffle-3``
     - sign-off +8.1
     - sign-off +11.3
     - 0
     - ECO 0 and 0 (the third round kept the layout)
     - 2,134.2 (sign-off)
   * - ``clean-1229`` lane pair, base (record: fix-round)
     - exu_lanepair
     - final, GDS, views; SIGNOFF PASS, 27 passed; ``record`` passed against ``lp-route-8``
     - sign-off +9.5
     - sign-off +4.0
     - 0
     - 0, ECO 0 and 0 (the third round kept the layout)
     - 5,321.6 (sign-off)
   * - ``clean-1229`` lane pair, shuffle (record: fix-round)
     - exu_lanepair, shuffle revision, on the base's power-grid stage
     - final, GDS, views; SIGNOFF FAIL on ``slack`` alone, 27 passed
     - flow -15.1 before the third round, -10.5 after; sign-off -14.1 (``op_data[92]``)
     - sign-off -2.2 at FF (8 check bus inputs)
     - 0
     - 0, ECO 0, 0 and 0
     - 5,385.6 (sign-off)
   * - ``clean-1229`` top, base, first run (record: fix-round)
     - bomarea_exu at ``d9c5188``
     - global route stopped (GRT-0116)
     - flow 0.0 after the tree
     - flow 0.0 after the tree
     - 172 (M6 129, M2 36), 420,621 um
     - not run
     - not recorded
   * - ``clean-1229`` top, base, channel blockages (record: fix-round)
     - bomarea_exu at ``2b311d5`` (reverted in ``cfc7389``)
     - global route stopped (GRT-0116)
     - flow 0.0 after the tree
     - flow 0.0 after the tree
     - 325 (M6 151, M3 91), 598,300 um
     - not run
     - not recorded
   * - ``clean-1229`` top, base, split probe (record: fix-round)
     - bomarea_exu, first run's tree database, 139 nets split (not a flow step)
     - global route with ``-allow_congestion``
     - groute -238.5
     - groute -20.0
     - 425 (M2 180, M6 175), 430,334 um
     - not run
     - not recorded
   * - ``clean-1229`` top, base, hclk probe (record: fix-round)
     - bomarea_exu at ``2b311d5``'s floorplan, tree database rebuilt in a scratch copy, ``hclk`` and ``clknet_0_hclk`` without the non-default rule (not a flow step)
     - global route with ``-allow_congestion``
     - not read
     - not read
     - 131 (M6 99, M3 19), all at x = 0 to 10 um, y = 100 to 110 um; 595,728 um
     - not run
     - not recorded
   * - ``clean-1229`` lane pair, shuffle, swaps (record: fix-round)
     - exu_lanepair, shuffle revision, final stage again with ``eco/shuffle/swaps.patch`` (``4d28ab5``)
     - final, GDS, views; SIGNOFF PASS, 28 passed
     - sign-off +1.46
     - sign-off +0.53 (FF)
     - 0
     - 0 (layout unchanged)
     - 5,385.6 (sign-off)
   * - ``clean-1229`` top, shuffle (record: fix-round)
     - bomarea_exu, shuffle revision, on the base top's power-grid stage at ``cfc7389``; ECO retry of ``ebd66d9``
     - final, GDS, views; first sign-off FAIL (``rtl`` on a stale pending row, ``frozen`` without the base's final layout, ``record``); again once the base top was final, with ``--record``: SIGNOFF OPEN, 28 passed, ``ir`` open
     - flow 0.0; sign-off +13.7
     - flow 0.0; sign-off +8.6
     - 0, 471,839 um
     - 0 after the retry of the first round, 0 and 0
     - 3,913.3 (sign-off)
   * - ``clean-1229`` top, base, revision's floorplan settings (record: fix-round)
     - bomarea_exu at ``024462f`` (blockages beside the check partition, M7 0.0, M5 0.15)
     - global route with no overflow; its repair stopped after 111 min (``DPL-0036``)
     - groute -1,712.6 before repair, -191.0 after
     - groute -1,271.2 setup at FF before repair
     - 0, 533,127 um
     - not run
     - not recorded
   * - ``clean-1229`` top, base, plain floorplan with the adjustments (record: fix-round)
     - bomarea_exu at ``93d6054``; first ECO round's retry of ``b7ea280``
     - final, GDS, views; SIGNOFF OPEN, 27 passed, ``ir`` open
     - groute -14.3; ECO's extraction -18.8 before repair; sign-off +11.2
     - sign-off +1.8
     - 0, 407,651 um
     - 0; ECO 1 left one marker (M2 spacing at ``g_lp[3]``'s outline) through its route and three retries, 0 after the retry of ``b7ea280``; ECO 2 and 3: 0
     - 3,824.4 (sign-off)
   * - ``clean-1229`` top, base, second layout (record: fix-round)
     - bomarea_exu at ``4029807`` (the starved-beat hold mended); ECO retry of ``b7ea280``; sign-off at ``f854b70``
     - final, GDS, views; SIGNOFF OPEN, 27 passed, ``ir`` open; hand-off of release 1.1
     - groute -109.2 before repair, met after; ECO 1 read -6.8 at SS; sign-off +15.8
     - sign-off +6.8
     - 0, 402,625 um
     - 0 after detailed route and ECO 1; ECO 2 left one marker (M2 at ``g_lp[3]``'s outline), 0 after the retry; ECO 3: 0
     - 3,839.6 (sign-off)
   * - ``clean-1229`` top, shuffle, second layout (record: fix-round)
     - bomarea_exu, shuffle revision, at ``4029807``; sign-off at ``f854b70``
     - final, GDS, views; SIGNOFF OPEN, 28 passed, ``ir`` open, ``frozen`` passed; hand-off of release 1.1
     - groute -501.3 before repair, -37.6 after; ECO 1 read -11.8 at SS; sign-off +11.6
     - groute -196.4 setup at FF before repair; sign-off +11.2
     - 0, 454,169 um
     - 0 after detailed route and each ECO round
     - 3,914.4 (sign-off)
   * - ``clean-1231`` lane pair, base (record: swap-stage)
     - exu_lanepair, clean build folder, inputs of ``74f93c2``; swap stage and final at ``87a2166``
     - final, GDS, views; SIGNOFF PASS, 28 passed
     - flow -1.3 before the first ECO round, 0.0 after; swap stage +10.4; sign-off +10.4
     - swap stage +2.5; sign-off +2.5
     - not read
     - 0 after the detailed route and each ECO round that routed
     - not read
   * - ``clean-1231`` lane pair, shuffle (record: swap-stage)
     - exu_lanepair, shuffle revision, on the base's power-grid stage, inputs of ``74f93c2``; swap stage and final at ``87a2166``
     - final, GDS, views; 26 threshold swaps of the swap stage; SIGNOFF PASS, 28 passed, ``frozen`` passed
     - flow -14.3 before the first ECO round, -14.9 before the third; swap stage -12.9 before its swaps, +3.86 after; sign-off +3.9
     - swap stage +1.57; sign-off +1.6
     - not read
     - 0 after the detailed route and each ECO round
     - not read
   * - ``clean-1231`` check partition, base (record: clean-1231)
     - exu_check, from the previous session's ``11_eco`` (inputs of ``74f93c2``); swap stage and final at ``781c9a5``
     - final, GDS, views; SIGNOFF PASS, 26 passed
     - flow -40.4 before the first ECO round, 0.0 after; swap stage and sign-off +11.2
     - sign-off +17.7
     - not read
     - 0 after the detailed route and each ECO round that routed
     - 1,659.8 (sign-off)
   * - ``clean-1231`` check partition, shuffle (record: clean-1231)
     - exu_check, shuffle revision, on the base's power-grid stage, at ``781c9a5``
     - final, GDS, views; SIGNOFF PASS, 26 passed, ``frozen`` passed
     - groute -21.2; flow -35.9 before the first ECO round, 0.0 after; sign-off +16.2
     - sign-off +11.6
     - 0
     - 0 after the detailed route and each ECO round that routed
     - 2,132.2 (sign-off)
   * - ``clean-1231`` top, base (record: clean-1231)
     - bomarea_exu at ``781c9a5``, on ``clean-1231``'s partitions
     - final, GDS, views; SIGNOFF OPEN, 28 passed, ``ir`` open
     - groute -116.8 before repair, 0.0 after; 0.0 before each ECO round; sign-off +15.4
     - sign-off +5.9
     - 0, 352,846 um
     - 0 after the detailed route and each ECO round
     - 3,840.5 (sign-off)
   * - ``clean-1231`` top, shuffle (record: clean-1231)
     - bomarea_exu, shuffle revision, on the base's power-grid stage, at ``781c9a5``, on ``clean-1231``'s partitions
     - final, GDS, views; 29 threshold swaps of the swap stage; SIGNOFF FAIL on ``slack`` and ``electrical``, ``ir`` open, ``frozen`` passed
     - groute -2,119.9 before repair, -166.7 after; -168.5, -162.5, -160.1 before the ECO rounds; sign-off -160.2 (568 endpoints)
     - sign-off +10.1
     - 0, 420,993 um
     - 0 after the detailed route and each ECO round
     - 4,112.4 (sign-off)
   * - ``clean-0101`` check partition, base (record: clean-0101)
     - exu_check at ``4df400a``
     - final, GDS, views; SIGNOFF PASS, 27 passed
     - sign-off +10.6
     - sign-off +17.1
     - not read
     - 0 (sign-off ``drc``)
     - 1,659.8 (sign-off)
   * - ``clean-0101`` check partition, shuffle (record: clean-0101)
     - exu_check, shuffle revision, on the base's power-grid stage, at ``4df400a``
     - final, GDS, views; SIGNOFF PASS, 27 passed, every figure that of ``clean-1231``
     - sign-off +16.2
     - sign-off +11.6
     - not read
     - 0 (sign-off ``drc``)
     - 2,132.2 (sign-off)
   * - ``clean-0101`` top, shuffle, first run (record: clean-0101)
     - bomarea_exu, shuffle revision, at ``4df400a``, on the partitions' global-route views, in a scratch copy
     - global route, stopped in its block balance
     - groute -671.5 before repair (leaves 639.4 to 718.7 ps, 264 leaf buffers)
     - not run
     - not read
     - not run
     - not read
   * - ``clean-0101`` top, shuffle, second run (record: clean-0101)
     - as the first, with the scoreboard's registers fixed in the south strip and a tap balance on the routes that reset its target every round
     - global route, stopped after its balance
     - groute -2,789.6 before repair
     - not run
     - not read
     - not run
     - not read
   * - ``clean-0101`` top, shuffle, third run (record: clean-0101)
     - as the first, at ``ef82897``'s flow
     - global route; detailed route not finished at the end of the session
     - groute -671.5 before repair, -640.9 after the tap, leaf and block balance, -15.3 / -51.7 after repair; not routed
     - not read
     - 0, 461,051 um (global route)
     - 1,540 after the second iteration of the detailed route (not finished)
     - not read
