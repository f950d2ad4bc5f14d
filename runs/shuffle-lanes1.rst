Shuffle revision at LANES = 1
=============================

At ``LANES`` = 1 each lane pair holds one lane of eight thread slots, and
lane pair p holds lanes p and p + 4 of every port slot s in its own slots 2s
and 2s + 1. A shuffle therefore finds the eight lanes of a thread slot in two
beats of the check partition, and its stage keeps three beats. The round trip
of a shuffle beat is T = SLOTS + 2 = 10 cycles. The revision had not been run
at this size before. We ran it as the patches stood on commit ``868aa04``,
fixed two faults, and ran it again.

The cases were not in the revision
----------------------------------

``scripts/make_revision.sh`` applied the revision's RTL, model and
documents, but the case files that its generator writes were in no patch.
The copy therefore ran the base's cases, which issue no opcode from 0x30 to
0x35, so none of the revision's bench runs had issued a shuffle. The
revision's own cases issue 65 shuffles in ``directed``, ``errors`` and
``random``.

The cases are now in ``eco/shuffle/cases.patch``. We also added a case
``shuffles``, which runs every shuffle at every rotation on all threads, on
threads 0 to 15 and on threads 16 to 31, one instruction at a time (54
shuffles). It is not one of the sign-off runs, since the bench is held to
twelve.

A stage choice shared by every lane
-----------------------------------

The check partition chose the even or the odd beat of a thread slot with one
multiplexer of eight words, shared by all four lanes, in front of the lanes'
own selects. Both passes of every thread went through it, which is the
failing case of R2-2. We held its select at the even beat in a copy of the
RTL and ran a scratch case of six shuffles over threads 0 to 15. All six were
released without a fault, and their stores were wrong. Full masks were caught
only through slot 7, whose odd beat met a stale word in the first stage.

Each lane now selects its word from all twelve words of the three stages.
The stage is 1 + h - g, where h is the half of the beat that leaves and g the
half of the sending thread, and it is part of every lane's own select. At
``LANES`` = 2 the stage is always 0 and the select is the one of before.

The ``shuffles`` case was run with each fault in a copy of
``exu_check.sv``, with a copy of the bench whose error limit was raised so
that every instruction was judged:

.. list-table::
   :header-rows: 1

   * - fault
     - shuffles released with a fault (of 54)
     - registers written wrong without a fault
   * - before: shared stage choice held at the even beat
     - 10
     - 10
   * - after: stage choice of lane 2 held at the even beat
     - 10
     - 0
   * - after: select of lane 1 held at 0
     - 12
     - 0

The shuffles that a stuck select leaves right are released without a fault,
as they should be.

Frame and release
-----------------

The second passes of a shuffle keep cycles 8 to 15 of its run frame, so its
decision and writes come at the cycles of any other instruction. The sends
and first passes fill the lead frame as follows:

.. list-table::
   :header-rows: 1

   * - step, slots 0 to 7
     - cycles
   * - send
     - 4 to 11 of the lead frame
   * - first pass
     - 14 and 15 of the lead frame, 0 to 5 of the run frame
   * - second pass
     - 8 to 15 of the run frame

The two round trips take 2T = 20 of the FRAME + SLOTS = 24 cycles before the
second passes, so the lead frame keeps four cycles to spare (two in the
``LANES`` = 2 variant). The bench runs hold the design's assertions on this:
the decision arrives in its fixed phase, every pass that reads the rotated
register finds its own slot there, a shuffle's slots leave the stage back to
back, and no other beat meets them.

The shuffle adds nothing to the result path, so the release limit of the
plan holds for it as for any other operation. A monitor bound into the top of
a scratch build (not kept) counted the cycles from the last second-pass slot
at the lane pairs' ``res_`` pins to the instruction's ``sb_release_valid``:

.. list-table::
   :header-rows: 1

   * - run
     - releases after a decision
     - of them shuffles
     - most cycles (limit 4)
   * - ``case=directed``
     - 273
     - 30
     - 4
   * - ``case=errors``
     - 156
     - 15
     - 4
   * - ``case=random``, seed 3
     - 189
     - 20
     - 4
   * - ``case=shuffles``
     - 108
     - 54
     - 4
   * - ``case=release_meet``
     - 49
     - 0
     - 4

``case=release_meet`` is the case of LR-5, which misses by a cycle in the
``LANES`` = 2 variant.

Results
-------

``scripts/run_shuffle.sh`` makes the copy, checks its cases against its
generator, runs the twelve sign-off runs and ``case=shuffles``, and runs
``case=shuffles`` again with each of the two stuck selects of the table
above, which must fail with a mismatch fault from the unit itself. On commit
``9870e93`` it took 208 s on two threads::

    cases          PASS  tests/cases equal the revision's generator
    build          PASS  LANES 1, 55 s
    bench          PASS  case=directed
    bench          PASS  case=errors
    bench          PASS  case=workload FIGURE cycles_per_instruction 16.00
    bench          PASS  case=shuffles
    stuck          PASS  lane1_select: 5 unexpected mismatch faults, bench fails as it must
    stuck          PASS  lane2_stage: 5 unexpected mismatch faults, bench fails as it must
    SHUFFLE PASS: LANES 1, 207 s

All thirteen runs pass (nine of their lines are left out above). ``case=errors``
holds the corrupt inactive source of R2-3: a word with a bad parity bit,
sent by an inactive thread to an active one, faults with code 2, and the
same word sent to inactive threads only does not.

To see the script fail, we broke SHFL.XOR2 in a clone's ``rtl.patch`` so
that it exchanged as SHFL.XOR1. Both passes then agree on the wrong word, and
the model's stores catch it: ``case=directed``, ``case=errors``,
``case=random`` and ``case=shuffles`` failed, and the script ended in
``SHUFFLE FAIL: 4 checks failed`` with exit status 1.

With ``EXU_LANES=2`` the same script regenerates the cases for the variant
and runs the stuck select of lane 1 only, since the variant has no stage
choice. All thirteen runs passed (8.00 cycles per instruction) and the stuck
select failed as it must, in 141 s.

We ran ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants -j 2`` in a copy made on commit
``7d9c7f5``, for each level:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines, branches
     - mutants, all
     - mutants, control
     - time
   * - ``exu_check``
     - pass
     - 100%, 100%
     - 28 of 30
     - 16 of 20
     - 285 s
   * - ``exu_lanepair``
     - pass
     - 100%, 100%
     - 29 of 30
     - 19 of 20
     - 248 s
   * - ``bomarea_exu``
     - pass
     - 100%, 99.7%
     - 30 of 30
     - 19 of 20
     - 709 s

Every level ended in SIGNOFF PARTIAL with design, bench, coverage and
mutants passed. The lock check was not applicable, because the copy has no
``../shared/lock`` beside it::

    N/A   lock         there is no ../shared/lock, so nothing was compared

One survivor of the check partition comes with the shuffle: ``rot_valid``
held at 1 when the stage's beat leaves, which only the lane pair's assertion
reads. The other survivors (the check partition's first-pass poison, first
slot, rotation load and ``reset_q``, the lane pair's guest mask and capture
enable, and the release queue's head reset) are of the kinds that the
verification notes read for the base (*Verification*, Results of the sign-off
command).

``scripts/compare_ports.sh`` finds the ports of all three levels identical to
the base at both lane counts (37, 65 and 23 ports).

Synthesis of the check partition at ``LANES`` = 1, with
``flow/synth/synth.tcl`` run on each tree in a scratch folder:

.. list-table::
   :header-rows: 1

   * - tree
     - cells
     - cell area (um\ :sup:`2`)
     - flops
   * - base
     - 8,280
     - 1,160.8
     - 2,129
   * - shuffle, shared stage choice
     - 11,864
     - 1,559.9
     - 2,558
   * - shuffle, stage choice in each lane
     - 11,727
     - 1,563.7
     - 2,558

The stage choice in each lane costs 3.7 um\ :sup:`2` over the shared one,
with 137 cells fewer. The revision adds 3,447 cells (42%) to the base's check
partition, which stays below the estimate of 18,000.

Not run
-------

- Gate-level simulation, synthesis checks and layout of the revision. The
  revision's layout has not been built, so ``scripts/compare_revisions.py``
  has not been run on it.
- A stuck bit in the stage's shared fields (slot, shuffle and rotation) gives
  both passes the same wrong word at either lane count, and the compare cannot
  see it. It is outside R2-2, which covers the multiplexers, and it is not
  tested.
- The check partition's sign-off configuration allows ``op_net[2]`` to
  ``op_net[4]`` as unread inputs, which the revision reads. The list belongs
  to the structure check, which was not run.
