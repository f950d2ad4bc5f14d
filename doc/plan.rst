Bomarea-EXU plan
================

Bomarea-EXU is the lockstep lane execution unit of the safety GPU. It executes
decoded warp instructions of 32 threads on four FP32 lanes, one in each
lane-pair partition, with eight thread slots per lane, and runs every
instruction twice. The first pass runs in place. The second runs on the held
operands, moved by one, two or three partitions (``ROTATION`` 2, 4 or 6), so
that every thread is recomputed by a lane in another partition. The check
partition moves the second-pass results back, compares every thread with its
first pass and only then lets the register write and the scoreboard release go.
The block is built in ASAP7 for 937.5 MHz at SS, 0.63 V, 100 C. The ports and
registers are specified in the interface note (*Bomarea-EXU interface*).

Levels
------

=================== ============= ========= ====== =========== ===== ====== ===========
level               module        instances cells  cell area   flops macros start util.
=================== ============= ========= ====== =========== ===== ====== ===========
top (own logic)     bomarea_exu   1         22,540 2,887.5 um2 4,182 none   outline
lane-pair partition exu_lanepair  u_lp0..3  31,329 4,124 um2   6,267 8      54%
check partition     exu_check     u_check   8,280  1,160.8 um2 2,129 none   46%
=================== ============= ========= ====== =========== ===== ====== ===========

The sizes are those of the first synthesis at ``LANES`` = 1 (``make
LEVEL=<module> synth``, Yosys with ``flow/synth/synth.tcl``). The cell counts
include the lane pair's eight macros, and the area is that of the standard
cells. The unit has 4 x 31,329 + 8,280 + 22,540 = 156,136 cells. The
requirements estimated about 119,000 placed cells (lane pair 23,000, check
partition 18,000, top 9,000). The lane pair and the top are above their
estimates and the check partition is below. We take the measured sizes as
they are. The starting utilizations are the targets from which the outlines,
pins and margins are derived in the floorplan notes (*Bomarea-EXU floorplan*,
Sizes).

``LANES`` (lanes per partition) is 1. It is the default of ``EXU_LANES`` in
``exu_pkg`` and in synthesis, and it is the size nearest the estimate.
``LANES`` = 2 stays buildable as the planned variant (``EXU_LANES=2``): eight
lanes of four thread slots and an eight-cycle frame. Its first synthesis gave
39,084 cells per lane pair, 12,674 in the check partition and 22,040 of the
top's own, 191,050 for the unit. The design sustains one three-operand
instruction every 16 cycles (bench ``case=workload``: 16.00 cycles per
instruction) and the variant one every 8 cycles (``case=workload`` in
``scripts/run_lanes2.sh``: 8.00).

Everything below is written for ``LANES`` = 1, with ``SLOTS`` = 8 thread slots
per lane and a bank frame of ``FRAME`` = 16 cycles. The variant has
``SLOTS`` = 4 and ``FRAME`` = 8, and is named where it differs otherwise.

Thread t runs in lane pair t mod 4 and slot t / 4. At the ports thread 8s + l is
lane l of thread slot s, one slot to a load or store beat, so lane pair p holds
lanes p and p + 4 of every port slot s, in its own slots 2s and 2s + 1. In the
variant thread t runs in lane t mod 8, which is in lane pair (t mod 8) / 2, and
in slot t / 8. The lane pairs are one generate loop in the RTL, so lane pair p
is the instance ``g_lp[p].u_lp``. This document and the floorplan call it
``u_lp<p>``.

Register banks
--------------

Each lane pair has four banks, ``reg[1:0]``, each of two ``fakeram7_256x34``
macros. ``slot[2]`` selects the macro, and the word address is
``{warp[2:0], reg[4:2], slot[1:0]}``. In the variant each macro of a bank
belongs to one of the two lanes. A word holds 32 data bits, bit 32 the even
parity of bits 15:0 and bit 33 that of bits 31:16. Parity is generated where a
word is made (the lane's result register, the load beat, the clear) and is
written unchanged.

Every bank runs the same frame. In cycles 0 to 7 it may be read and in cycles
8 to 15 written, one slot a cycle (0 to 3 and 4 to 7 in the variant). A release
takes all the write cycles of its bank in one frame, and load beats take write
cycles of other banks. A load beat holds two words for each lane pair, slots
2s and 2s + 1, which share ``slot[2]``, so a beat goes to one macro in two
write cycles.

Pipeline
--------

The top holds the scheduler, which decides every bank access and every pass.
It sends one command per cycle on each group (``rd_``, ``ex_``, ``rw_``,
``lw_``, ``clr_``, ``sr_``) to all four lane pairs at once, from registers.
The lane pairs and the check partition are datapaths with fixed latency. Cycle
c below is the cycle in which a command is at the lane pair's input pins.

========================================== ===========================================
step                                       cycle
========================================== ===========================================
``rd_`` command at the lane pair's pins    c
input register, macro address and enable   c+1 (the macro takes it at the end of c+1)
macro output, data and parity kept         c+2, captured in the operand set at its end
operand usable by ``ex_``                  from c+3
========================================== ===========================================

========================================== ===========================================
step                                       cycle
========================================== ===========================================
``ex_`` command at the pins                e
input register; operand selected (set and  e+1
slot of the operand set, or the rotated
register), parity checked
lane operand register, drives ``op_``      e+2
pins in a first pass; FMA stage 1
FMA and ALU result register, drives        e+7
``res_`` pins
check input register (operands)            e+3
check output register, ``rot_`` pins       e+4
lane pair's rotated register               e+5, then a delay of SLOTS - 4 cycles
                                           (none in the variant)
second pass of the same slot, ``ex_``      e+SLOTS
command at the pins
check input register (results)             e+8 (first pass), e+SLOTS+8 (second
                                           pass)
decision at the ``rel_`` registers of      E+24, where E is the first pass
the lane pairs and the top                 command of slot 0
========================================== ===========================================

The FMA has five stages and the ALU result is delayed to the same latency, so
results leave the lane in slot order. A ``rw_``, ``lw_`` or ``clr_`` command at
the pins in cycle c writes its macro at the end of c+1, the same cycle offset as
a read, so the top's frame discipline holds at the macros. An ``sr_`` command in
cycle c gives ``st_out_`` at the pins in c+2. In the variant the decision is at
the ``rel_`` registers in E+16.

Frames
~~~~~~

The scheduler's frame counter runs from the reset release. An instruction is
read in one frame (``rd_`` in cycles 0 to 7, one slot a cycle) and runs in the
next (``ex_`` first passes in cycles 0 to 7, second passes in 8 to 15). Its
decision arrives at cycle 8 of the frame after the run frame, too late for the
write half of that frame, so its release writes take cycles 8 to 15 of the
frame after the decision. With one instruction read every frame, four operand
sets are in use:

======= ======== ======== ======== ========
frame   F        F+1      F+2      F+3
======= ======== ======== ======== ========
read    n        n+1      n+2      n+3
run     n-1      n        n+1      n+2
decide  n-2      n-1      n        n+1
write   n-3      n-2      n-1      n
======= ======== ======== ======== ========

In the variant the decision comes at cycle 0 of the second frame after the run
frame and the writes follow in cycles 4 to 7 of that same frame. Both ways an
instruction is written in the third frame after its read.

A set is free once its last release write (or store read) has been sent, or at
a fault decision. An instruction whose sources share a bank is read over two or
three frames, and runs in the frame after the last. An instruction with no
sources still takes a read frame, in which its fields are loaded into the set.

The top clears the scoreboard bit at cycle FRAME - 4 of the write frame, so a
dependent instruction leaves the issue register at the end of cycle FRAME - 2
and starts its reads in the next frame, four frames after its producer's read.
Its first macro read comes one cycle after the last release write.

The release of a passed instruction is on the ``sb_`` pins at cycle 10 of the
decision frame. Its last slot write is sent at cycle 15 of the next frame and
reaches the macro at the end of cycle 0 of the frame after that, 22 cycles
after the release. In the variant the release is at cycle 2 and the last write
reaches its macro 6 cycles later. The unit's own scoreboard keeps the register
reserved over this window.

Replay
~~~~~~

A replay decision takes the next run frame; the instruction then runs from its
held set with ``ex_retry`` high, and the reads of new instructions wait for a
free set. Only one replay is made: a mismatch with ``res_retry`` high is a fault.

Stores
~~~~~~

A store runs like an arithmetic instruction whose result is source a. After a
pass or fault decision the scheduler reads its eight result slots with ``sr_``
into the store buffer, which joins slots 2s and 2s + 1 into beat s of the store
link. The four beats then pass the two-entry skid buffer and the output
register. In the variant a result slot is a whole beat. The scheduler sends the
``sr_`` commands only when the store buffer has room for all four beats.

Loads
~~~~~

A load takes an entry of the load table (warp, register, mask, the slots
written, and a flag that holds its beats until the instruction that was being
read when the entry was made has finished its reads). It reserves its
destination and takes no frame. Beats wait in a two-beat buffer until that flag
is clear and write cycles of their bank are free. Each beat takes two write
cycles, one for each of its lane-pair slots (one cycle in the variant).

A stream of instructions that write one bank, read one a frame, leaves that
bank no free write cycle. A beat for it would wait as long as the stream lasts,
and once both buffer entries hold such beats the link waits too. The load table
therefore counts, for each buffered beat, the write cycles in which a release
had its bank. When the count reaches the write cycles of a frame, every
instruction is held in the issue register until the beat is written. The hold
lasts only while the beat matches a load in the table: a beat of the younger
of two loads of one register can be counted against the older load's entry,
and once that entry is freed it waits for its own load to leave the issue
register, which the hold would prevent. The count
is reached before the end of the frame after the first one whose write cycles
refused the beat, so the last instruction read before the hold is read in that
frame at the latest and written three frames later. The beat is written in the
fifth frame after the one that first refused it, in its third and fourth write
cycles at the latest (its second in the variant) if the other buffered beat
goes first, and later only by the extra read and run frames of the
instructions already started. The interface note gives the bound in cycles
(*Bomarea-EXU interface*, Order where requests meet).

Release queue
~~~~~~~~~~~~~

Check decisions, load completions and illegal instructions join a four-entry
release queue in the top, which drives ``sb_`` and ``fault_`` one event a
cycle, oldest first. Entries of one cycle go in the order decision, load
completion, illegal instruction. An illegal instruction leaves the issue
register only when the queue holds at most one entry, so the queue never
overflows (an assertion checks it).

A second-pass result must reach the release pins at most 4 cycles after it
leaves its lane pair. The decision is in the top's ``rel_`` register 2 cycles
after the last second-pass slot leaves the lane pairs, and enters the queue at
the end of that cycle. With the queue empty it is on the ``sb_`` pins 2 cycles
later, 4 cycles in all. The decision comes at cycle 8 of the frame, and load
completions only in cycles 8 to 15, after the second write cycle of a beat. In
cycles 0 to 7 only illegal instructions can enter, at most one a cycle and only
while the queue holds at most one entry, so the queue holds at most one entry
in cycle 8. That entry leaves in cycle 8, and the decision leaves in cycle 9 and
is on the pins in cycle 10, exactly 4 cycles after the lane pairs.

In the variant the decision comes at cycle 0 and load completions in cycles 4
to 7. A load completion and an illegal instruction that enter together in
cycle 7 leave in cycles 0 and 1. The decision then leaves in cycle 2 and is on
the pins in cycle 3, 5 cycles after the lane pairs, so the variant misses the
limit by one cycle. The RTL is frozen, and the case stays in the variant's runs
(``case=release_meet`` in ``scripts/run_lanes2.sh``) as the listed miss LR-5
of the design review (*Design review*).

Check partition
---------------

The check partition registers each lane pair's operands, moves them by the
power-of-two shift network of H. J. Siegel's *SIMD machine interconnection
network design* (section III, the PM2I functions), and registers them out: a
stage that moves data by one lane pair if ``rotation[0]`` is set and a stage that
moves it by two if ``rotation[1]`` is set. The rotation is ``ROTATION`` / 2, the
move in lane pairs, and is taken from lane pair 0's ``op_net``. Lane pair p
receives the operands of lane pair (p - ``ROTATION`` / 2) mod 4, so thread t's
second pass runs in lane pair (t + ``ROTATION`` / 2) mod 4. In the variant lane
m receives the operands of lane (m - ``ROTATION``) mod 8.

First-pass results of all threads of a slot, with their active and poison bits,
are held for one instruction. Second-pass results are moved back with the
inverse network and compared, slot by slot, with the held first pass. The
mismatch and poison of slots 0 to SLOTS - 2 are collected as they arrive. When
the last slot of the second pass is in the input registers, the inverse move,
the compare of that slot and the decision are made in one cycle and leave the
partition without a register, to the ``rel_`` registers of the four lane pairs
and the top. That is the block's tightest path.

The outcome is 3 if any active thread has poison in either pass, else 0 if all
active threads agree in all 34 bits, else 1 on a first attempt and 2 on the
replay.

Resets
------

The core reset passes two plain flip-flops and then a register in the top
(``core_rst_n``), which is the synchronous reset of the top's and the lane
pairs' registers. The check partition registers it once more. The bank clear
follows the release. The minimum lengths are derived in the interface note
(*Bomarea-EXU interface*, Minimum reset lengths).

Clocks
------

========== ============ ============ =========================================
clock      functional   scan shift   note
========== ============ ============ =========================================
clk        1066.7 ps    10 ns
hclk       4 ns         10 ns        asynchronous to clk in functional mode
========== ============ ============ =========================================

RTL freeze
----------

The RTL is frozen at commit ``25ec70c`` (lanepair_id registered inside the
lane pair), the last change that the first full pass called for. A later RTL
change needs a reason from a report, a review or a failing test, and is
listed here with that reason.

- ``2067d54`` makes 1 the default of ``EXU_LANES`` in ``exu_pkg``, because the
  first synthesis at ``LANES`` = 1 is the size nearest the estimate (see
  Levels). Nothing else in the RTL changed, and ``EXU_LANES=2`` still builds the
  variant.
- ``77ea44a`` releases the AHB side from the ``hresetn`` pin instead of from
  its synchronizer, because a transfer that a master on the same reset started
  at the first ``hclk`` edge after the pin rose ended with OKAY without being
  performed (``case=reset_ahb``). ``0399c89`` forces the slave's outputs from
  the synchronizer's output, because the pin then reached them through gates
  alone.
- ``789110d`` holds new instructions at issue while a load-return beat has
  been refused its bank for a frame's write cycles, because a load into a
  bank that a release wrote in every frame waited without bound and blocked
  the link (``case=load_bound``).
- ``4029807`` holds issue for a refused beat only while that beat matches a
  load in the load table, because a beat of the younger of two loads of one
  register, counted against the older load's entry, held its own load in the
  issue register for ever (``case=load_pair``).
