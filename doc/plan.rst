Bomarea-EXU plan
================

Bomarea-EXU is the lockstep lane execution unit of the safety GPU. It executes
decoded warp instructions of 32 threads on eight FP32 lanes, four thread slots
per lane, and runs every instruction twice. The first pass runs in place; the
second runs on the held operands, rotated by 2, 4 or 6 lanes, so that every
thread is recomputed by a lane in another partition. The check partition rotates
the second-pass results back, compares all eight lanes with the first pass and
only then lets the register write and the scoreboard release go. The block is
built in ASAP7 for 937.5 MHz at SS, 0.63 V, 100 C. The ports and registers are
specified in doc/interface.rst.

Levels
------

=================== =============== ========= ============ ======= ===========
level               module          instances cells (est.) macros  start util.
=================== =============== ========= ============ ======= ===========
top                 bomarea_exu     1         9,000 own    none    outline
lane-pair partition exu_lanepair    u_lp0..3  23,000       8       54%
check partition     exu_check       u_check   18,000       none    46%
=================== =============== ========= ============ ======= ===========

``LANES`` (lanes per partition) is 2. At 1 the unit has four lanes of eight
thread slots, runs one instruction every 16 cycles, and ``slot[2]`` selects
one of a bank's two macros.

The first synthesis with the final settings gave 39,084 cells for the lane
pair, 12,674 for the check partition and 22,040 of the top's own. A lane is
about 6,850 cells, so ``LANES`` = 1 would bring the lane pair to about 22,500,
nearer the estimate of 23,000. It would also halve the throughput to one
instruction every 16 cycles, against the specified one every 8 cycles (a
locked goal of the sign-off configuration), so ``LANES`` stays 2. Outlines,
pins and margins derived from these sizes are in the floorplan document
(doc/floorplan.rst). Everything below is written for ``LANES`` = 2, with
``SLOTS`` = 4 thread slots per lane; at ``LANES`` = 1 every four becomes eight
and every frame is 16 cycles.

Thread t runs in lane l = t mod 8 and slot t / 8. Lane l sits in lane pair
l / 2. The lane pairs are one generate loop in the RTL, so lane pair p is the
instance ``g_lp[p].u_lp``; this document and the floorplan call it ``u_lp<p>``.

Register banks
--------------

Each lane pair has four banks, ``reg[1:0]``, each of two ``fakeram7_256x34``
macros, one per lane. The word address is ``{warp[2:0], reg[4:2], slot[1:0]}``.
A word holds 32 data bits, bit 32 the even parity of bits 15:0 and bit 33 that
of bits 31:16. Parity is generated where a word is made (the lane's result
register, the load beat, the clear) and is written unchanged.

Every bank runs the same eight-cycle frame. In cycles 0 to 3 it may be read, in
cycles 4 to 7 written. A release takes all four write cycles of its bank in one
frame; load beats take write cycles of other banks.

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
lane pair's rotated register               e+5
second pass of the same slot, ``ex_``      e+SLOTS (e+4; the lane pair keeps
command at the pins                        the rotated operands for SLOTS - 4
                                           more cycles at ``LANES`` = 1)
check input register (results)             e+8 (first pass), e+12 (second pass)
decision at the ``rel_`` registers of      E+16, where E is the first pass
the lane pairs and the top                 command of slot 0
========================================== ===========================================

The FMA has five stages and the ALU result is delayed to the same latency, so
results leave the lane in slot order. A ``rw_``, ``lw_`` or ``clr_`` command at
the pins in cycle c writes its macro at the end of c+1, the same cycle offset as
a read, so the top's frame discipline holds at the macros. An ``sr_`` command in
cycle c gives ``st_out_`` at the pins in c+2.

Frames
~~~~~~

The scheduler's frame counter runs from the reset release. An instruction is
read in one frame (``rd_`` in cycles 0 to 3, one slot a cycle), runs in the next
(``ex_`` first passes in cycles 0 to 3, second passes in 4 to 7), is decided at
cycle 0 of the frame after that, and is written in cycles 4 to 7 of that same
frame. With one instruction read every frame, four operand sets are in use:

======= ======== ======== ======== ========
frame   F        F+1      F+2      F+3
======= ======== ======== ======== ========
read    n        n+1      n+2      n+3
run     n-1      n        n+1      n+2
decide  n-3      n-2      n-1      n
write   n-3      n-2      n-1      n
======= ======== ======== ======== ========

A set is free once its last release write (or store read) has been sent, or at
a fault decision. An instruction whose sources share a bank is read over two or
three frames, and runs in the frame after the last. An instruction with no
sources still takes a read frame, in which its fields are loaded into the set.

The top clears the scoreboard bit at cycle FRAME - 4 of the write frame, so a
dependent instruction leaves the issue register at the end of cycle FRAME - 2
and starts its reads in the next frame, four frames after its producer's read.
Its first macro read comes one cycle after the last release write.

At ``LANES`` = 1 the decision arrives at cycle 8 of the frame after the run
frame, too late for that frame's write half, so the release writes and a replay
take the frame after that.

Replay
~~~~~~

A replay decision takes the next run frame; the instruction then runs from its
held set with ``ex_retry`` high, and the reads of new instructions wait for a
free set. Only one replay is made: a mismatch with ``res_retry`` high is a fault.

Stores
~~~~~~

A store runs like an arithmetic instruction whose result is source a. After a
pass or fault decision the scheduler reads its four result slots with ``sr_``
into the store buffer (four beats, then the two-entry skid buffer and the output
register). It sends the ``sr_`` commands only when the store buffer has room for
all four beats.

Loads
~~~~~

A load takes an entry of the load table (warp, register, mask, slots written,
and a count of the older instructions that have still to read), reserves its
destination and takes no frame. Beats wait in a two-beat buffer until the count
is zero and a write cycle of their bank is free.

Release queue
~~~~~~~~~~~~~

Check decisions, load completions and illegal instructions join a four-entry
release queue in the top, which drives ``sb_`` and ``fault_`` one event a cycle.
At most one decision and two load completions arise in a frame. An illegal
instruction leaves the issue register only when the queue has room, so the
queue never overflows (an assertion checks it).

Check partition
---------------

The check partition registers each lane pair's operands, moves them by the
power-of-two shift network of H. J. Siegel's *SIMD machine interconnection
network design* (section III, the PM2I functions), and registers them out: a
stage that moves data by one lane pair if ``rotation[0]`` is set and a stage that
moves it by two if ``rotation[1]`` is set. Lane m receives the operands of lane
(m - r) mod 8, so thread t's second pass runs in lane (t + r) mod 8. The
rotation is taken from lane pair 0's ``op_net``.

First-pass results of all eight lanes, with their active and poison bits, are
held for one instruction. Second-pass results are moved back by r with the
inverse network and compared, slot by slot, with the held first pass. The
mismatch and poison of slots 0 to 2 are collected as they arrive. When slot 3
of the second pass is in the input registers, the inverse move, the compare of
that slot and the decision are made in one cycle and leave the partition
without a register, to the ``rel_`` registers of the four lane pairs and the
top. That is the block's tightest path.

The outcome is 3 if any active thread has poison in either pass, else 0 if all
active threads agree in all 34 bits, else 1 on a first attempt and 2 on the
replay.

Resets
------

The core reset passes two plain flip-flops, then a register in the top, then
each partition's input register. The bank clear follows the release. The
minimum lengths are derived in doc/interface.rst.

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
listed here with that reason. None has been made since the freeze.
