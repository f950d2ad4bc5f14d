Bomarea-EXU interface
=====================

Bomarea-EXU executes decoded warp instructions of 32 threads and runs every
instruction twice, the second time on a lane in another partition, before it
writes the result or releases the scoreboard entry. This note gives what is
seen at the ports and in the control and status registers at the design value
of one lane per partition (``LANES`` = 1). The ``LANES`` = 2 variant is named
where it differs. The pipeline behind the ports is described in the plan
(*Bomarea-EXU plan*). All ports of the top level ``bomarea_exu`` are listed
here, followed by the ports between the levels.

Clocks and resets
-----------------

========== ===== =============================================================
port       dir   meaning
========== ===== =============================================================
clk        in    core clock, 937.5 MHz (1066.7 ps)
rst_n      in    core reset, active low, asynchronous to ``clk`` at the pin
hclk       in    AHB-Lite clock, 250 MHz, asynchronous to ``clk``
hresetn    in    AHB-Lite reset, active low, rises synchronously to ``hclk``
========== ===== =============================================================

Both resets are sampled by two plain flip-flops in their own domain. A reset
therefore takes effect two or three cycles of its clock after the pin falls,
and the clock must run while it is low. ``rst_n`` is released through the same
flip-flops, and no register sees its raw pin. ``rst_n`` is also sampled into
the ``hclk`` domain by two more flip-flops, so that the AHB side knows when the
core is in reset.

The AHB side is released by the ``hresetn`` pin itself, not by its flip-flops.
The pin may fall at any time, but it must rise after a rising ``hclk`` edge,
as AHB-Lite requires, and meet the setup and hold times of the other AHB
inputs. The AHB side then leaves reset at the first ``hclk`` edge that sees the
pin high, together with a bus master on the same reset. A transfer that the
master starts at that edge has its address phase at the next edge, and it is
taken and performed like any other.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 9 ``clk`` cycles and at least 5 ``hclk``
cycles, whichever is longer (20 ns at the nominal clocks, set by the ``hclk``
count). The ``clk`` count is made up as follows:

- 1 cycle in which the synchronizer may miss the falling pin,
- 5 cycles with the core reset low, which empty the five result stages of every
  lane. Their valid bits have no reset, and a stale one that reached the check
  partition after its input register left reset could become a decision.
- 3 cycles of margin.

The synchronizer stages and the reset registers of the top and the check
partition delay the fall and the rise alike, so they add no length. The frame
counter, the queues and every other valid bit are cleared at the first edge with
the core reset low, so the length is the same at both values of ``LANES``.

The ``hclk`` side must see the core reset to answer with ERROR: 2 ``hclk``
cycles of synchronizer, 1 edge that may be missed, 1 cycle in which the request
is withdrawn, and 1 of margin, which makes 5.

``hresetn`` must stay low for at least 4 ``hclk`` cycles: 3 for its
synchronizer and 1 in which the AHB side returns to idle. It does not need the
core clock.

After ``rst_n`` rises and its synchronizer releases, the unit clears every bank
word to zero data with good parity. This takes 256 ``clk`` cycles, during which
``issue_ready`` and ``ldret_ready`` stay low and ``STATUS.CLEARING`` reads 1.
The first instruction can be accepted at most 264 cycles after the synchronizer
releases the reset.

What a reset does
~~~~~~~~~~~~~~~~~

========================= =====================================================
event                     behaviour
========================= =====================================================
``rst_n`` alone           All core state is lost: the instructions in flight,
                          the scoreboard, the load table, the store buffer, the
                          counters, the rotation and the injection settings go
                          to their reset values, and every bank word is cleared
                          after the release. No release, fault or store beat
                          for an instruction accepted before the reset appears
                          after it. Store beats that were in the output
                          register are withdrawn (``st_valid`` falls). The AHB
                          side keeps running and answers every access that
                          starts while it sees the core in reset with ERROR; an
                          access that was waiting for the core is completed
                          with ERROR.
``hresetn`` alone         The AHB side returns to idle and an access in its
                          data phase is dropped. The core runs on. A CSR write
                          that the core side had already taken stays in effect;
                          one that it had not yet taken is lost. A read-back
                          shows which. The handshake always returns to idle,
                          because the AHB side starts no new request until the
                          core side has withdrawn its acknowledge.
both together             Both of the above. The order in which the two resets
                          rise is free.
========================= =====================================================

During ``hresetn`` the AHB master is in reset as well, so no transfer can start;
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, as the AHB-Lite protocol
requires. During the core reset, and until the bank clear ends,
``issue_ready`` and ``ldret_ready`` are low and ``st_valid``,
``sb_release_valid`` and ``fault_valid`` are low.

Issue link
----------

============== ===== ===== ====================================================
port           dir   width meaning
============== ===== ===== ====================================================
issue_valid    in    1     an instruction is offered
issue_ready    out   1     the unit takes it on this edge if ``issue_valid`` is high
issue_data     in    96    the instruction word
============== ===== ===== ====================================================

A transfer happens on a rising ``clk`` edge where valid and ready are both high.
``issue_ready`` is a register output. After a transfer it stays low for at
least two cycles, so the unit takes at most one instruction every three
cycles. The offering side may not withdraw or change an offered instruction
until it is taken.

Instruction word
~~~~~~~~~~~~~~~~

======== ======== ===============================================================
bits     field    meaning
======== ======== ===============================================================
5:0      opcode   operation, table below
8:6      warp     warp 0 to 7
13:9     dst      destination register
18:14    srca     source a
23:19    srcb     source b
28:24    srcc     source c
31:29    (zero)   ignored
63:32    mask     thread mask, bit t for thread t
95:64    imm      immediate
======== ======== ===============================================================

At the ports thread t is lane t mod 8 of thread slot t / 8, and every load and
store beat carries one thread slot. Inside the unit thread t runs in lane pair t
mod 4 (see the plan, Levels). Only the threads whose mask bit is set are
written, compared and counted. A mask of zero is legal: the instruction runs and
releases, and writes nothing.

Operations
~~~~~~~~~~

Registers are 32 bits. Integer operations wrap at 32 bits; signed ones use two's
complement. Shift counts use the low five bits of b.

====== ======= =============== =================================================
code   name    sources         result for each active thread
====== ======= =============== =================================================
0x01   FFMA    a, b, c         a x b + c, rounded once
0x02   FMUL    a, b            a x b + (-0.0), rounded once
0x03   FADD    a, b            a x 1.0 + b, rounded once
0x08   IADD    a, b            a + b
0x09   ISUB    a, b            a - b
0x0A   AND     a, b            a and b
0x0B   OR      a, b            a or b
0x0C   XOR     a, b            a xor b
0x0D   SHL     a, b            a shifted left by b[4:0]
0x0E   SHR     a, b            a shifted right by b[4:0], zeros in
0x0F   SRA     a, b            a shifted right by b[4:0], sign in
0x10   IMIN    a, b            signed minimum
0x11   IMAX    a, b            signed maximum
0x12   SLT     a, b            1 if a < b signed, else 0
0x13   SLTU    a, b            1 if a < b unsigned, else 0
0x14   SEL     a, b, c         a if c is not zero, else b
0x15   IADDI   a               a + imm
0x16   MOVI    none            imm
0x17   TID     none            t + imm, where t is the thread number 0 to 31
0x20   LD      none            the load-return data of this load
0x21   ST      a               sends a on the store link
====== ======= =============== =================================================

Codes 0x30 to 0x37 are kept for the warp shuffle of the final RTL drop. Every
other code, and 0x30 to 0x37 in the base revision, is illegal.

Floating point follows IEEE 754 binary32 with round to nearest, ties to even.
FFMA, FMUL and FADD are all computed as one fused multiply-add with a single
rounding. Subnormal inputs and results are kept (no flush to zero). Overflow
gives infinity of the right sign. Every NaN result is the quiet NaN 0x7FC00000,
whatever the inputs; infinity times zero and the sum of opposite infinities give
it too. An exact zero sum is +0, unless the product and the addend are both
negative zeros or the exact product and addend are zeros of the same sign, in
which case it takes that sign. No exception flags are kept.

Issue rules
~~~~~~~~~~~

- An instruction is held in the issue register, with ``issue_ready`` low, while
  any source that it uses or its destination is reserved in the scoreboard
  (warp and register). A store reserves nothing. Instructions are taken and
  started in order, so a held instruction holds all that follow it.
- ``issue_ready`` stays low while the load table (8 entries) is full, whatever
  the next instruction is. A taken load therefore always finds an entry, and its
  beats can never block the beats of the loads already in the table.
- An illegal instruction is taken, reserves nothing and does not run. It is
  released on the ``sb_`` port with ``sb_release_fault`` set and raises fault
  code 3.
- The rotation setting is sampled when the instruction is taken.
- Sources that lie in the same bank (equal ``reg[1:0]``), equal registers
  included, are read in separate bank frames, so such an instruction takes
  16 more cycles for each extra frame. Without such conflicts the unit
  sustains one instruction every 16 cycles. The ``LANES`` = 2 variant has an
  eight-cycle frame, so it sustains one instruction every 8 cycles and takes
  8 more for each extra frame.

Load-return link
----------------

============== ===== ===== ====================================================
port           dir   width meaning
============== ===== ===== ====================================================
ldret_valid    in    1     a beat is offered
ldret_ready    out   1     the unit takes it on this edge if valid is high
ldret_tag      in    10    {slot[1:0], warp[2:0], reg[4:0]}
ldret_data     in    256   bits 32l+31 to 32l: thread 8 x slot + l
============== ===== ===== ====================================================

Every load returns exactly four beats, one for each thread slot, in any slot
order. Beats of different loads may interleave. The unit keeps each load's
thread mask in its load table and writes only the active threads of a beat.
``ldret_ready`` is a register output and falls when the two-beat buffer is
full. Two loads in flight to the same warp and register carry the same tag, so
the load-store unit must return the beats of such loads in issue order (all four
beats of the older first). A beat may arrive while its load still waits in the
issue register; it then waits in the buffer, and the other buffered beat can
still be written.

A beat is written to its bank only once every instruction that was taken before
its load has read all its sources. Until then it waits in the buffer. The load's
destination is released on the ``sb_`` port, without fault, after its last beat
has been written. A beat whose tag matches no entry of the load table, or a
slot that was already written, breaks the protocol; the unit takes it and
discards it.

Load beats are written within the bound given under Order where requests meet.
While the loads of the buffered beats have left the issue register and the
instructions before them have read their sources, and no instruction already
started takes an extra frame, ``ldret_ready`` is therefore low for at most 91
cycles at a time (45 in the ``LANES`` = 2 variant), and a load is released at
most 98 cycles (52) after its last beat is taken.

Store link
----------

============== ===== ===== ====================================================
port           dir   width meaning
============== ===== ===== ====================================================
st_valid       out   1     a beat is offered
st_ready       in    1     the receiver takes it on this edge if valid is high
st_tag         out   10    {slot[1:0], imm[7:0] of the store}
st_mask        out   8     thread mask of this slot, bit l for lane l
st_error       out   1     the store's check failed; the data is not to be used
st_data        out   256   bits 32l+31 to 32l: thread 8 x slot + l
============== ===== ===== ====================================================

Every store sends exactly four beats, slots 0 to 3 in order and back to back
unless ``st_ready`` is low. Stores leave in the order of their release, which is
the order of issue except after a replay (see Release and faults). The outputs
hold while ``st_valid`` is high and ``st_ready`` low. The data of an inactive
thread is the register's content and has no meaning. ``st_error`` is set on all
four beats of a store whose release is a fault, and on a beat in which a lane
pair finds a held first-pass word of an active thread with bad parity as it
reads the beat out; the data of those beats is the first pass's.

Scoreboard release
------------------

================== ===== ===== ================================================
port               dir   width meaning
================== ===== ===== ================================================
sb_release_valid   out   1     one instruction is released in this cycle
sb_release_warp    out   3     its warp
sb_release_reg     out   5     its ``dst`` field (``srca`` for a store)
sb_release_fault   out   1     the instruction faulted and wrote nothing
================== ===== ===== ================================================

Every instruction taken on the issue link is released exactly once. An
arithmetic instruction is released when its check passes (its last slot write
follows 22 cycles later, 6 in the ``LANES`` = 2 variant, and the unit's own
scoreboard keeps the register reserved until it is done) or when it faults. A
store is released when its check passes or faults, ahead of its beats. A load is
released after its last beat is written. An illegal instruction is released
after it is taken. The order of releases is free between instructions; between
instructions that write the same warp and register it is the issue order. A
store's release may pass or be passed by that of an instruction that writes its
``srca``.

The releases that follow a check (arithmetic instructions and stores, with or
without a fault) come at most one a bank frame and all in the same cycle of the
frame, which runs from the core reset release. In the ``LANES`` = 2 variant, a
release whose decision meets a load completion and an illegal instruction that
entered the release queue together in the cycle before it comes one cycle
later (*Design review*, LR-5). Releases of loads and illegal instructions can
come in any cycle.

Faults
------

============== ===== ===== ====================================================
port           dir   width meaning
============== ===== ===== ====================================================
fault_valid    out   1     a fault is reported in this cycle
fault_code     out   2     1 second mismatch, 2 parity error, 3 illegal opcode
fault_warp     out   3     warp of the faulting instruction
============== ===== ===== ====================================================

A fault is reported in the same cycle as its ``sb_`` release with
``sb_release_fault`` set. The unit releases at most one instruction a cycle, so
faults never meet; when two are ready together, the one of the older release
goes first, and each is reported.

Release and faults
~~~~~~~~~~~~~~~~~~

After the second pass, the result of every active thread (32 data bits and two
parity bits) is compared with its first pass:

======================================== ===================================
outcome                                  action
======================================== ===================================
equal, no parity error                   release, write the active threads
differ, first attempt                    replay once, at the next free frame
differ on the replay                     fault code 1, no write
parity error on an active thread's       fault code 2, no write, no replay
source, in either pass
======================================== ===================================

A parity error takes precedence over a mismatch. A replay reruns both passes
from the operands held since the first attempt, so a younger instruction that
has since written a source does not change it. Younger instructions go on
during a replay, so a replayed instruction is released after younger ones.

Control and status registers
----------------------------

============== ===== ===== ====================================================
port           dir   width meaning
============== ===== ===== ====================================================
ahb_hsel       in    1     slave select
ahb_haddr      in    12    byte address
ahb_htrans     in    2     transfer type, NONSEQ and SEQ start a transfer
ahb_hwrite     in    1     write
ahb_hsize      in    3     size, only 32 bits (2) is accepted
ahb_hwdata     in    32    write data, in the data phase
ahb_hready     in    1     the previous transfer on the bus is complete
ahb_hreadyout  out   1     this slave's data phase is complete
ahb_hresp      out   1     ERROR when high
ahb_hrdata     out   32    read data
============== ===== ===== ====================================================

The AHB-Lite slave runs on ``hclk``. It takes a transfer in the address phase
(``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high), holds
``ahb_hreadyout`` low while the access crosses to the core clock and back, and
completes it with OKAY or with the two-cycle ERROR response. A transfer takes
between 6 and 11 ``hclk`` cycles, and a refused one 4, counted from the
address phase to the last cycle of the data phase, both included. ERROR is
given, and nothing is changed, for an address that is not in the table, a size
other than 32 bits, an address that is not a multiple of four, a write to a
read-only register, a ROTATION write whose data is not 2, 4 or 6 (all 32 bits
are compared), and any access while the core is in reset or its reset release
has not yet reached the ``hclk`` side. An access whose address phase comes
within three ``hclk`` edges after ``rst_n`` rises can end either way. Reads
have no side effects.

========= =========== ====== ======= ==========================================
address   name        access reset   meaning
========= =========== ====== ======= ==========================================
0x000     ROTATION    rw     2       second-pass rotation (2, 4 or 6)
0x004     STATUS      ro     --      bit 0 CLEARING, bit 1 BUSY, bit 2 INJECT
                                     pending; other bits 0
0x008     INJECT      rw     0       error injection, below
0x010     MISMATCHES  rw     0       compares that found a difference,
                                     parity faults excluded
0x014     REPLAYS     rw     0       replays started
0x018     PARITY      rw     0       instructions with a parity error
0x01C     FAULTS      rw     0       fault releases, illegal opcodes included
========= =========== ====== ======= ==========================================

The four counters are 16 bits wide (bits 31:16 read 0) and stop at 0xFFFF. A
write of any value clears a counter. An event in the same core cycle as the
clear is counted after it, so the counter then reads 1. BUSY is high while any
instruction taken on the issue link is not yet released or has writes or store
beats still to do.

A write to ROTATION changes the rotation of the instructions taken after the
write has reached the core; those already taken keep theirs. ROTATION 2, 4 and 6
move the second pass by one, two and three lane-pair partitions.

INJECT
~~~~~~

====== ======== ===============================================================
bits   field    meaning
====== ======== ===============================================================
1:0    MODE     0 none, 1 one mismatch, 2 two mismatches, 3 parity
4:2    LANE     thread 0 to 7
====== ======== ===============================================================

MODE 1 flips bit 0 of the second-pass result of thread LANE (lane LANE of thread
slot 0) in the next instruction that starts its first pass after the write has
reached the core; its replay is clean. A replay does not take it. That second
pass runs in lane pair (LANE + r / 2) mod 4, or in lane (LANE + r) mod 8 in the ``LANES`` = 2 variant.
MODE 2 does the same on the attempt and on the replay, which gives fault code 1. MODE 3
flips the first parity bit (bit 32) of the lane LANE word in the next bank
write, either the first slot write of a release or the first load beat,
whichever comes first; the fault shows when that word is read. When a load
beat and a passing release both wait to be written, either can take it, and
only one does. MODE returns to 0 once the injection is applied, and
``STATUS.INJECT`` is high until then. LANE keeps its value. Bits 31:5 read 0.
The injection only changes a result if the chosen thread is active: thread LANE for
modes 1 and 2, and lane LANE of the written slot for mode 3. Only a passing
release or a load beat takes a mode 3 injection, a passing release with a mask
of zero included; a store or a faulted instruction writes nothing and leaves it
pending.

Order where requests meet
-------------------------

================================================ ================================
case                                             outcome
================================================ ================================
load beat, release write and operand read on     reads use cycles 0 to 7 of each
one bank                                         bank frame and writes 8 to 15
                                                 (0 to 3 and 4 to 7 in the
                                                 ``LANES`` = 2 variant); a
                                                 release takes all eight write
                                                 cycles of its bank (four), and a
                                                 beat waits for two write cycles
                                                 of its bank (one) that no
                                                 release uses
load beat refused by release writes in eight     no instruction leaves the issue
write cycles (four in the ``LANES`` = 2 variant) register until the beat is
                                                 written, while the beat matches
                                                 a load in the load table. A
                                                 beat that waits for its load to
                                                 leave the issue register, such
                                                 as the younger of two loads of
                                                 one register, holds nothing.
                                                 The instructions
                                                 already started finish their
                                                 release writes, and the beat is
                                                 written in the frame after the
                                                 last of them. That is at most 91
                                                 cycles (45 in the variant) after
                                                 the beat is taken or, if later,
                                                 after its load has left the
                                                 issue register and the
                                                 instructions before the load
                                                 have read their sources. Only an
                                                 extra read or run frame of the
                                                 instructions already started,
                                                 such as a read over several
                                                 frames or a replay, makes it
                                                 later. A beat for another bank
                                                 that is already in the buffer is
                                                 written meanwhile, and the beats
                                                 on the link follow as the buffer
                                                 drains.
instruction against a reserved source or         held at issue until the last
destination                                      slot write of the older one, or
                                                 its fault release
load beat before an older instruction has read   waits in the buffer
its sources
rotation write while instructions are in flight  only instructions taken after
                                                 the write use the new value
AHB access during the core reset                 ERROR
AHB access during ``hresetn``                    cannot start; none is taken
two faults or releases ready together            older first, one per cycle
counter clear and event in one cycle             counter reads 1
INJECT write while an injection is pending       the new setting replaces it
================================================ ================================

Scan
----

========== ===== ===== =========================================================
port       dir   width meaning
========== ===== ===== =========================================================
scan_en    in    1     shift; opens every clock gate
scan_in    in    24    chain inputs
scan_out   out   24    chain outputs
========== ===== ===== =========================================================

Chains 0 to 15 run through the lane-pair partitions (chain 4p + i is chain i of
``u_lp<p>``), 16 to 19 through ``u_check``, 20 to 22 through the top's ``clk``
registers and 23 through its ``hclk`` registers. Chains never mix clocks. The
scan outputs are low in the RTL, where the chains are not yet stitched.

Ports between the levels
------------------------

The parameter ``LANES`` (lanes per partition, 1 in the design and 2 in the
variant) sets the widths below. ``SLOTS`` is 8 / ``LANES`` thread slots per lane
and ``SB``, the width of a slot number, is 3 (2 in the variant). A word ``W`` is
34 bits: 32 data bits, then bit 32 the even parity of bits 15:0 and bit 33 that
of bits 31:16. Every output of a partition comes from a register, except the
release decision of the check partition. Every input of a partition goes to a
register first, except ``scan_en`` and the lane pairs' ``rst_n``, which is the
synchronous reset of their registers.

Lane pair ``exu_lanepair`` (``u_lp0`` to ``u_lp3``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top drives one command per cycle on each group; the lane pair runs it with
fixed latency.

=================== ===== =========== =============================================
port                dir   width       meaning
=================== ===== =========== =============================================
clk, rst_n          in    1           core clock, synchronous reset from the top
lanepair_id         in    2           partition number p, tied at the top and registered inside
scan_en             in    1
scan_in             in    4           chains 0 to 3
scan_out            out   4           tied low in the RTL
rd_valid            in    1           read one slot of the enabled sources
rd_set              in    2           operand set to fill
rd_slot             in    SB          thread slot
rd_warp             in    3
rd_src_en           in    3           sources a, b, c to read in this cycle
rd_srca/b/c         in    5 each      source registers
rd_opcode           in    6           instruction fields, kept in the set
rd_dst              in    5
rd_mask             in    32
rd_imm              in    32
rd_net              in    5           {shuffle[2:0], rotation[1:0]}
ex_valid            in    1           run one slot of one pass
ex_set              in    2
ex_slot             in    SB
ex_pass             in    1           0 first pass, 1 second pass
ex_retry            in    1           this is the replay
ex_inject           in    1           flip bit 0 of this second-pass result
ex_inject_lane      in    1           lane within the pair (read at LANES 2 only)
rw_valid            in    1           write one slot of a released set
rw_set              in    2
rw_slot             in    SB
rw_inject           in    1           flip bit 32 of the written word
rw_inject_lane      in    1           lane within the pair (read at LANES 2 only)
lw_valid            in    1           write one load beat (this pair's part)
lw_warp             in    3
lw_reg              in    5
lw_slot             in    SB
lw_lane_en          in    LANES       active threads
lw_data             in    32 LANES
lw_inject           in    1
lw_inject_lane      in    1           lane within the pair (read at LANES 2 only)
clr_valid           in    1           write zero with good parity to word
clr_addr            in    8           clr_addr of all eight macros
sr_valid            in    1           read one slot of a set's results for a store
sr_set              in    2
sr_slot             in    SB
st_out_valid        out   1           store data, two cycles after sr_valid
st_out_data         out   32 LANES
st_out_error        out   1           a held word of this store slot has bad parity
op_valid            out   1           operands of a first pass, to the check
op_slot             out   SB
op_net              out   5
op_data             out   3 W LANES   lane j source s at bits (3j+s) W
rot_valid           in    1           rotated operands, from the check
rot_slot            in    SB
rot_data            in    3 W LANES
res_valid           out   1           a result slot, to the check
res_pass            out   1
res_slot            out   SB
res_set             out   2
res_retry           out   1
res_active          out   LANES       the computed thread is active
res_poison          out   LANES       parity error on a source of this lane
res_data            out   W LANES     lane j at bits j W
rel_valid           in    1           release decision, from the check
rel_set             in    2
rel_outcome         in    2           0 pass, 1 replay, 2 mismatch fault, 3 parity fault
=================== ===== =========== =============================================

Check partition ``exu_check`` (``u_check``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check partition has the ``op_``, ``res_`` and ``rot_`` groups of all four
lane pairs as vectors of four, lane pair p in the p-th part (``op_data`` is
4 x 3 W ``LANES`` bits, ``op_valid`` 4 bits, and so on), and drives the
decision to five places:

=================== ===== =========== =============================================
port                dir   width       meaning
=================== ===== =========== =============================================
clk, rst_n          in    1
scan_en             in    1
scan_in             in    4
scan_out            out   4
rel_valid           out   5           copy p for ``u_lp<p>``, copy 4 for the top
rel_set             out   10
rel_outcome         out   10
=================== ===== =========== =============================================
