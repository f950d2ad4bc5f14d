Design review
=============

The plan was reviewed twice against the requirements, by working concrete cases
through it. Every case that held is listed here with its fix and the test or run
that covers it. Bench runs are named by their plusargs (``case=errors``), as the
sign-off command names them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 9 30 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - serious
     - A dependent instruction issued right after the release reads slots that are still being written.
     - The top keeps the register reserved until the last slot write has reached the macro and holds the dependent instruction at issue.
     - ``case=random`` (dependent chains in one warp)
   * - DR-02
     - serious
     - Release writes of one instruction collide with reads of a later one in the same bank, and load beats have no bank cycle.
     - Fixed eight-cycle bank frame, reads in cycles 0 to 3 and writes in 4 to 7; load beats take write cycles of other banks.
     - ``case=workload`` (cycles per instruction), ``case=loads``; scheduler assertions on bank use
   * - DR-03
     - serious
     - Threads outside the mask read never-written, random words and fault.
     - Only active threads are checked, compared and written, and every word is cleared after the core reset.
     - ``case=random`` (partial and zero masks, never-written registers); sign-off's ``gatesim`` runs every case, ``case=masks`` and ``case=random`` among them, on each level's synthesized and final netlists from three random starts and from all ones, and passes at every level of the base (``lp-route-7``, ``check-route-4``, ``top-route-5``)
   * - DR-04
     - serious
     - A load written before an older instruction has read its source overwrites that source.
     - Beats wait in the buffer until every older instruction has read its sources.
     - ``case=loads,ld_lat=0``
   * - DR-05
     - serious
     - A shuffle's first pass needs another lane's operand, which arrives only in the second-pass half.
     - In the shuffle revision a shuffle runs a lead frame that sends its operands through the check partition, and its first pass runs on the returned word.
     - ``scripts/run_shuffle.sh`` (the shuffle revision's bench at ``LANES`` = 1)
   * - DR-06
     - serious
     - A parity error on a source gives the same wrong operand to both passes, which then agree.
     - A poison bit per lane travels with the result; a poisoned result faults without replay and a store sets ``st_error``.
     - ``case=errors``
   * - DR-07
     - serious
     - A registered ``st_ready`` repeats or skips beats.
     - The store output register is fed from a two-entry skid buffer.
     - ``case=random,st_stall=40``
   * - DR-08
     - serious
     - An AHB write during a long core reset waits and completes OKAY after it.
     - The core reset is synchronized into ``hclk`` and the AHB side answers ERROR meanwhile.
     - ``case=reset_core``
   * - DR-09
     - serious
     - At ``LANES`` = 1 a four-lane rotation returns each thread to its own lane.
     - Rotation is counted in partitions, and slot[2] selects one of a bank's two macros.
     - The sign-off bench, which runs at ``LANES`` = 1, the design value (``case=errors`` injects mismatches)
   * - DR-10
     - serious
     - The shuffle needs an operation select that the base pins lack.
     - Operand beats carry a 5-bit network field (rotation and shuffle operation, zero in the base).
     - port comparison of the shuffle revision (``scripts/make_revision.sh``)
   * - DR-11
     - minor
     - ``hresetn`` during a CSR write that the core side already took leaves the write in place.
     - The specification allows either outcome and a read-back shows which.
     - ``case=reset_ahb``
   * - DR-12
     - serious
     - The check partition's lengthwise cut carries about 1,024 wires against 1,300 tracks, and the shuffle adds more on frozen pins.
     - Pins are planned for both revisions from the first floorplan, and part of the traffic uses the top's channels and M7.
     - global route of the check partition in both revisions (runs/)
   * - DR-13
     - serious
     - A 14 um south strip cannot carry the top's east-west nets.
     - The strip is 24 um tall.
     - global route of the top (runs/)
   * - DR-14
     - serious
     - The top's link registers are clocked about 85 ps before the partitions' registers.
     - The top's registers are balanced to the partitions' mean clock arrival, on a clock trunk drawn for the strips and channels (``runs/top-clock.rst``).
     - ``scripts/flat_timing.sh`` on the final files of ``top-route-7``,
       ``lp-route-8`` and ``check-route-5``. Open: the top's sign-off clock
       checks pass, and the levels' mean arrivals at the slow corner span
       577.6 to 604.1 ps (615.0 to 671.5 ps on ``top-route-4``), but the
       skew across a level boundary averages up to 41.7 ps (one top-to-check
       path) and reaches 69.3 ps (lane pair to top), against 30 ps

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 9 30 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R2-1
     - serious
     - A stuck bit in the lane pair's result copy, or in a held operand after its parity check, gives the same wrong value to both passes.
     - Parity is made at the lane output and written unchanged; held operands keep their parity bits and are checked as each pass enters the lane; the store read checks the held word's parity and sets ``st_error`` on its beat.
     - ``tests/unit/run_stuck.sh`` (``stuck=result``, ``stuck=operand``, ``stuck=store`` at both lane counts)
   * - R2-2
     - serious
     - Shuffling before the rotation makes both passes use the same shuffle multiplexer.
     - The second pass rotates first, then shuffles with selects from the original lane number. At ``LANES`` = 1 each lane also chooses the even or odd half of its thread slot with its own select.
     - ``scripts/run_shuffle.sh``, where ``case=shuffles`` must fail with a mismatch fault when one lane's select or half choice is stuck
   * - R2-3
     - serious
     - A shuffle reads an inactive thread's corrupt word without a parity check.
     - The receiving lane checks the parity of the word it receives, whoever sent it.
     - shuffle revision's ``case=errors`` (``scripts/run_shuffle.sh``)
   * - R2-4
     - serious
     - A masked load has no agreed beat count, and the masks of 256 outstanding loads would not fit.
     - Every load returns four beats with the slot in the tag; the unit keeps the masks of 8 loads and takes no instruction while the table is full.
     - ``case=loads`` (masked loads, a full table with interleaved beats)
   * - R2-5
     - serious
     - The asynchronous assertion of a synchronized reset reaches data inputs at any time and can corrupt a CSR write.
     - Both resets pass two plain flip-flops for assertion and release; the crossing's address and data registers have no reset.
     - ``case=reset_ahb`` (reset in each cycle of a transfer); sign-off crossings check (not run yet)

Review of the change to one lane per partition
----------------------------------------------

After the first full pass the design moved to ``LANES`` = 1, because the first
synthesis came nearer the estimated size there. The plan, the specification,
the shuffle revision's patches and the RTL were read again for faults that
this change brings.

.. list-table::
   :header-rows: 1
   :widths: 8 9 30 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - LR-1
     - serious
     - The shuffle revision adds about 430 flops to the check partition's 2,129, so an outline sized for the base at 46% could not hold the shuffle's wires across its middle, and the pins freeze with the base.
     - Both revisions were placed and routed globally at widths from 19.98 to 25.02 um before the pins froze. Neither overflows at any width, so the outline is set by the base's 46%: 20.52 um, where the shuffle revision starts at 61.8% against the specified 52%.
     - ``runs/lr1-check-width.rst`` (global routes of both revisions, congestion maps)
   * - LR-2
     - serious
     - The specification's figures at the ports were those of ``LANES`` = 2: throughput, the cost of a bank frame and a shuffle, the time from the release to the last slot write (22 cycles at ``LANES`` = 1, against the stated 16) and the minimum reset.
     - The specification restates them for ``LANES`` = 1. The minimum core reset was derived again from the RTL: the review's 40 cycles counted two bank frames, but the frame counter and every queue reset on the first edge, so the binding length is the AHB side's 5 ``hclk`` cycles (19 ``clk`` cycles at the nominal clocks).
     - ``case=workload`` (16.00 cycles per instruction), the reset cases at 19 ``clk`` cycles, ``scripts/reset_xcheck.sh`` with its short-reset failure, ``tests/unit/run_release_write.sh`` (22 cycles on 561 releases)
   * - LR-3
     - serious
     - The plan mapped lane pair p to lanes 2p and 2p+1 at ``LANES`` = 1, while the RTL runs lanes p and p+4 of every thread slot in slots 2s and 2s+1. A shuffle built to the plan would pair the wrong threads identically in both passes. In the shuffle revision one even-or-odd select was also shared by every lane and both passes, so a stuck select wrote wrong data without a fault.
     - The plan, specification and interface state the RTL's mapping and the two-cycle load beat per lane pair. In the shuffle revision each lane chooses among the stage's words with its own select.
     - ``scripts/run_shuffle.sh`` (``case=shuffles``: every exchange and rotation, and two builds with a stuck select that must fault)
   * - LR-4
     - minor
     - The project's copy of the limits, a coverage exclusion justified by ``LANES`` = 2 and a bench script that ran only one lane count kept the old assumptions, and the exclusion would have hidden the two-cycle load-beat logic.
     - The limits were copied again, the exclusion was dropped (the line is covered in both arms), and CI runs the base at ``LANES`` = 1 and 2 and the shuffle revision at ``LANES`` = 1.
     - CI (``scripts/ci.sh``)
   * - LR-5
     - minor
     - At ``LANES`` = 2 a load completion and an illegal instruction that enter the release queue together one cycle before a decision push the release to five cycles after the second-pass result leaves its lane pair, against four.
     - None while the RTL is frozen. ``LANES`` = 1, the design value, meets four cycles exactly, because load completions come only in the write half of the frame.
     - ``case=release_meet`` in ``scripts/run_lanes2.sh``, a listed miss

Findings of the first full pass
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 9 30 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - FP-1
     - serious
     - Both partitions' post-route ECOs added most of their repair after the detailed route, and their routes could not be finished (DRT-1231 in the lane pair, 561 shorts at the top).
     - Setup, hold and slew are repaired after the tree and again on the global route, and port registers are fixed at their pins for placement. The ECO only sizes, swaps thresholds and adds a few hold buffers, and it routes again the nets that the router cannot reuse.
     - ``runs/eco-route.rst``, the routed runs of this pass in ``runs/runs.rst``
   * - FP-2
     - serious
     - The top's H-tree spanned the die while its registers lie in the strips and channels, so its leaves spread from 518 to 641 ps.
     - A tree built for that shape (``runs/top-clock.rst``).
     - ``scripts/flat_timing.sh``, sign-off's ``clocks`` check
   * - FP-3
     - serious
     - Sign-off draws a hardened partition's whole current at the middle of each of its supply pins, and the top's drop there was 2.65% against its 1.0%.
     - Full via arrays at every M6 to M7 crossing and M7 straps at 5.4 um. The drop left at the pins comes from the current model (``runs/ir-drop.rst``).
     - Sign-off's ``ir`` check, ``scripts/ir_spread.tcl``
   * - FP-4
     - minor
     - The check partition passed its mutant bars exactly, with nine survivors.
     - Five survivors are caught by the partition's unit bench and three are judged equivalent (none proved), each with its reason in the verification document.
     - ``tests/unit/run_check_survivors.sh``
   * - FP-5
     - serious
     - The placer put the top's issue and scoreboard logic into the channels between the north and south lane pairs, their nets filled the channel's west end, and the global router took others round the north margin on M2 (about 500 um against 110 um, -237.9 ps in sign-off).
     - Soft placement blockages over those channels, and no global-route capacity in the margins beside the partitions at the north and east edges.
     - ``runs/top-channels.rst``, the top's sign-off
   * - FP-6
     - serious
     - The ECO's chain-end step took out buffers that also drove a functional output, which was then undriven (``rot_data[99]`` in the shuffle revision's check partition), and in the top it would have left a 397 um unbuffered scan net.
     - Only buffers whose output feeds the chain alone are taken out, and a new chain end must lie within 100 um of its pin.
     - Sign-off's ``equiv``, ``structure`` and ``constrained`` checks at every level, ``runs/eco-rounds.rst``
   * - FP-7
     - serious
     - A partition's timing view gives each input's setup check as one value, taken at the sharp edge of the SDC's driving cell, so the slew that the top brings to the pin does not count: on ``top-route-6`` the view was 30.6 ps optimistic on ``rd_mask[9]`` into ``g_lp[2]`` (97.5 ps of slew), and the flat timing missed by 8.9 ps where the top's sign-off passed.
     - The top's ECO repairs setup with 35 ps more uncertainty at the partitions' clock pins; sign-off and the flat timing read the SDC as it is.
     - ``scripts/flat_timing.sh`` on ``top-route-7`` (+14.1 ps at SS, ``rd_mask_q[9]`` +14.4 ps), ``runs/top-slew.rst``
   * - FP-8
     - serious
     - A split buffer of a net of few loads was placed halfway along the net, which at the top often lies over a partition; the legalizer then put it beside the loads (``st_out_data[67]``, 354.5 ps), and a net whose driver the ECO had sized up was judged from placement (``wire5026``'s net, 147 um, 347.1 ps in sign-off).
     - The buffer goes to the point nearest halfway along an L-shaped path that lies clear of every partition, and a long net of a sized driver that still reads over 200 ps is split too.
     - Sign-off's ``electrical`` check on ``top-route-7`` (no pin over the limit)

Weaknesses found by test
------------------------

The stuck-bit runs showed two limits of the parity scheme, which stay as they
are in this revision.

.. list-table::
   :header-rows: 1
   :widths: 8 9 30 30 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - W-1
     - minor
     - A data bit and the parity bit of its half stuck together keep the word consistent, so both passes agree on a wrong value.
     - None: single parity per half cannot see two bits.
     - ``stuck_bits=2`` runs of ``tests/unit/run_stuck.sh`` show it
   * - W-2
     - minor
     - A stuck bit in the result copy is seen only when an active thread reads the word later, and the fault is charged to the reader's instruction and warp.
     - None in this revision; a parity check at the release write would move it to the writer.
     - ``stuck=result`` run
   * - W-3
     - minor
     - In the shuffle revision, a stuck bit in the shuffle stage's shared slot, shuffle or rotation fields gives both passes the same wrong word, so the compare agrees.
     - None in this revision. The fields are shared by both passes of an instruction.
     - Found by reading the revision's RTL; no test injects it
