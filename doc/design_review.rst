Design review
=============

The plan was reviewed twice against the requirements, by working concrete cases
through it. Every case that held is listed here with its fix and the test or run
that covers it. Bench runs are named by their plusargs (``case=errors``), as the
sign-off command names them.

First review
------------

===== ======== ============================================== ============================================== ===============================
id    severity failing case                                   fix                                            covered by
===== ======== ============================================== ============================================== ===============================
DR-01 serious  A dependent instruction issued right after the The top keeps the register reserved until the  ``case=random`` (dependent
               release reads slots that are still being       last slot write has reached the macro, and     chains in one warp)
               written.                                       holds the dependent instruction at issue.
DR-02 serious  Release writes of one instruction collide with Fixed eight-cycle bank frame, reads in cycles  ``case=workload`` (cycles per
               reads of a later one in the same bank, and     0 to 3 and writes in 4 to 7; load beats take   instruction), ``case=loads``
               load beats have no bank cycle.                 write cycles of other banks.
DR-03 serious  Threads outside the mask read never-written,   Only active threads are checked, compared and  ``case=random`` (partial and
               random words and fault.                        written; every word is cleared after the core  zero masks, never-written
                                                              reset.                                         registers); gate-level runs
                                                                                                             from random and all-ones
                                                                                                             starts (not run yet)
DR-04 serious  A load written before an older instruction     Beats wait in the buffer until every older     ``case=loads,ld_lat=0``
               has read its source overwrites that source.    instruction has read its sources.
DR-05 serious  A shuffle's first pass needs another lane's    In the shuffle revision the first pass of a    shuffle revision (not built
               operand, which arrives only in the second-pass shuffle starts after the round trip through  yet)
               half.                                          the check partition.
DR-06 serious  A parity error on a source gives the same      A poison bit per lane travels with the result; ``case=errors``
               wrong operand to both passes, which then agree. a poisoned result faults without replay and a
                                                              store sets ``st_error``.
DR-07 serious  A registered ``st_ready`` repeats or skips     The store output register is fed from a        ``case=random,st_stall=40``
               beats.                                         two-entry skid buffer.
DR-08 serious  An AHB write during a long core reset waits    The core reset is synchronized into ``hclk``;  ``case=reset_core``
               and completes OKAY after it.                   the AHB side answers ERROR meanwhile.
DR-09 serious  At ``LANES`` = 1 a four-lane rotation returns  Rotation is counted in partitions; slot[2]     ``scripts/run_lanes1.sh`` (not
               each thread to its own lane.                   selects one of a bank's two macros.            built yet)
DR-10 serious  The shuffle needs an operation select that the Operand beats carry a 5-bit network field      pin comparison of the shuffle
               base pins lack.                                (rotation and shuffle operation, zero in the   revision (not built yet)
                                                              base).
DR-11 minor    ``hresetn`` during a CSR write that the core   The specification allows either outcome; a     ``case=reset_ahb``
               side already took leaves the write in place.   read-back shows which.
DR-12 serious  The check partition's lengthwise cut carries   Pins planned for both revisions from the first global route of the check
               about 1,024 wires against 1,300 tracks; the    floorplan; part of the traffic moved to the    partition in both revisions
               shuffle adds 256 more on frozen pins.          top's channels and M7.                         (runs/)
DR-13 serious  A 14 um south strip cannot carry the top's     The strip is 24 um tall.                       global route of the top
               east-west nets.                                                                               (runs/)
DR-14 serious  The top's link registers are clocked about     The top's registers are balanced to the        flat timing across the
               85 ps before the partitions' registers.        partitions' mean clock arrival.                hierarchy (not run yet)
===== ======== ============================================== ============================================== ===============================

Second review
-------------

===== ======== ============================================== ============================================== ===============================
id    severity failing case                                   fix                                            covered by
===== ======== ============================================== ============================================== ===============================
R2-1  serious  A stuck bit in the lane pair's result copy or  Parity is made at the lane output and written  ``case=errors``; stuck-bit
               in a held operand after its parity check       unchanged; held operands keep their parity     cases not yet in the bench
               gives the same wrong value to both passes.     bits and are checked as each pass leaves the
                                                              collector.
R2-2  serious  Shuffling before the rotation makes both       Second pass rotates first, then shuffles with  shuffle revision (not built
               passes use the same shuffle multiplexer.       selects from the original lane number.         yet)
R2-3  serious  A shuffle reads an inactive thread's corrupt   A shuffle checks the parity of every source    shuffle revision (not built
               word without a parity check.                   thread that an active thread receives.         yet)
R2-4  serious  A masked load has no agreed beat count, and    Every load returns four beats with the slot in ``case=loads`` (masked loads)
               the masks of 256 outstanding loads would not   the tag; the unit keeps the masks of 8 loads
               fit.                                           and holds further loads at issue.
R2-5  serious  The asynchronous assertion of a synchronized   Both resets pass two plain flip-flops for      ``case=reset_ahb`` (reset in
               reset reaches data inputs at any time and can  assertion and release; the crossing's address each cycle of a transfer)
               corrupt a CSR write.                           and data registers have no reset.
===== ======== ============================================== ============================================== ===============================
