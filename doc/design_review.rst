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
     - ``case=random`` (partial and zero masks, never-written registers); gate-level runs from random and all-ones starts not run yet
   * - DR-04
     - serious
     - A load written before an older instruction has read its source overwrites that source.
     - Beats wait in the buffer until every older instruction has read its sources.
     - ``case=loads,ld_lat=0``
   * - DR-05
     - serious
     - A shuffle's first pass needs another lane's operand, which arrives only in the second-pass half.
     - In the shuffle revision a shuffle runs a lead frame that sends its operands through the check partition, and its first pass runs on the returned word.
     - shuffle revision's bench runs (``eco/shuffle``)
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
     - ``scripts/run_lanes1.sh``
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
     - The top's registers are balanced to the partitions' mean clock arrival.
     - ``scripts/flat_timing.sh`` on the final files of ``top-route-3``
       and ``lp-route-6``. Open: the levels' mean arrivals are within 29 ps
       (top 582.4 ps, lane pairs 584.1 to 611.4 ps at the slow corner), but
       the skew across a level boundary averages up to 42.4 ps and reaches
       125.3 ps on one path, top to lane pair at the fast corner
       (runs/clock-depth)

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
     - The second pass rotates first, then shuffles with selects from the original lane number.
     - shuffle revision's bench, which fails with a stuck shuffle select
   * - R2-3
     - serious
     - A shuffle reads an inactive thread's corrupt word without a parity check.
     - The receiving lane checks the parity of the word it receives, whoever sent it.
     - shuffle revision's ``case=errors``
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
