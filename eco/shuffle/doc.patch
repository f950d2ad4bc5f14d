--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -161,8 +161,8 @@
 0x21   ST      a               sends a on the store link
 ====== ======= =============== =================================================
 
-Codes 0x30 to 0x37 are kept for the warp shuffle of the final RTL drop. Every
-other code, and 0x30 to 0x37 in the base revision, is illegal.
+Codes 0x30 to 0x35 are the warp shuffles below. Every other code, 0x36 and 0x37
+included, is illegal.
 
 Floating point follows IEEE 754 binary32 with round to nearest, ties to even.
 FFMA, FMUL and FADD are all computed as one fused multiply-add with a single
@@ -173,6 +173,31 @@
 negative zeros or the exact product and addend are zeros of the same sign, in
 which case it takes that sign. No exception flags are kept.
 
+Warp shuffle
+~~~~~~~~~~~~
+
+A shuffle moves source a between the eight threads of a thread slot. The thread
+in lane l of slot s receives source a of the thread in lane l' of slot s, given
+below, and writes it to ``dst`` if it is active. The sending thread need not be
+active.
+
+====== ========== ======= ======================================================
+code   name       sources l', the lane whose source a lane l receives
+====== ========== ======= ======================================================
+0x30   SHFL.XOR1  a       l xor 1
+0x31   SHFL.XOR2  a       l xor 2
+0x32   SHFL.XOR4  a       l xor 4
+0x33   SHFL.ROT1  a       (l + 1) mod 8
+0x34   SHFL.ROT2  a       (l + 2) mod 8
+0x35   SHFL.ROT4  a       (l + 4) mod 8
+====== ========== ======= ======================================================
+
+A shuffle is checked like any other result. For the parity check its source is
+the word that a thread receives: a parity error in the word of an inactive
+thread faults the instruction with code 2 if an active thread receives it, and
+a parity error in an active thread's own word faults it only if an active thread
+receives that word.
+
 Issue rules
 ~~~~~~~~~~~
 
@@ -189,8 +214,9 @@
 - The rotation setting is sampled when the instruction is taken.
 - Sources that lie in the same bank (equal ``reg[1:0]``), equal registers
   included, are read in separate bank frames, so such an instruction takes
-  eight more cycles for each extra frame. Without such conflicts the unit
-  sustains one instruction every 8 cycles.
+  eight more cycles for each extra frame. A shuffle also takes eight more
+  cycles. Without such conflicts, and without shuffles, the unit sustains one
+  instruction every 8 cycles.
 
 Load-return link
 ----------------
@@ -295,7 +321,8 @@
 differ, first attempt                    replay once, at the next free frame
 differ on the replay                     fault code 1, no write
 parity error on an active thread's       fault code 2, no write, no replay
-source, in either pass
+source (for a shuffle, on a word that
+it receives), in either pass
 ======================================== ===================================
 
 A parity error takes precedence over a mismatch. A replay reruns both passes
@@ -503,6 +530,26 @@
 rel_outcome         in    2           0 pass, 1 replay, 2 mismatch fault, 3 parity fault
 =================== ===== =========== =============================================
 
+The shuffle field of ``rd_net`` and ``op_net`` is 0 for every operation but a
+shuffle, and 1 to 6 for codes 0x30 to 0x35 in that order. The rotation field is
+``ROTATION`` / 2, the move in lane pairs.
+
+A shuffle's first pass runs on words that have been through the check partition,
+so its commands differ from those of other operations:
+
+- Each slot gets two first-pass commands (``ex_pass`` 0). The first SLOTS of them
+  only send the held operands on ``op_`` with rotation 0 in ``op_net`` and do
+  not run the lanes. The next SLOTS run the lanes on the returned word, from
+  ``rot_data``, and send the held operands again with the set's rotation. A bit
+  per operand set tells the two kinds apart. It is cleared when the set is
+  loaded and changes with each first-pass command of the last slot.
+- The second pass runs on the returned word like that of any other operation.
+- In both sends the thread's source a travels in the b field of ``op_data``,
+  since the a field of a running first pass holds the returned word. The check
+  partition returns the received word in the a field of ``rot_data``, with the
+  b and c fields zero.
+- The lanes compute it as ST, which passes a through.
+
 Check partition ``exu_check`` (``u_check``)
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -94,6 +94,23 @@
 the lane pairs and the top                 command of slot 0
 ========================================== ===========================================
 
+A shuffle's operands go through the check partition before the first pass as
+well as before the second, and the check partition holds them one cycle longer
+(two at ``LANES`` = 1, see Check partition). For a shuffle, e below is the
+command that sends slot s.
+
+========================================== ===========================================
+step                                       cycle
+========================================== ===========================================
+send (first-pass command, lanes idle)      e
+check input register (operands)            e+3
+shuffle stage register                     e+4 (e+4 and e+5 at ``LANES`` = 1)
+check output register, ``rot_`` pins       e+5 (e+6)
+first pass on the returned word, second    e+T, where T = SLOTS + 1 (SLOTS + 2
+send                                       at ``LANES`` = 1)
+second pass on the returned word           e+2T
+========================================== ===========================================
+
 The FMA has five stages and the ALU result is delayed to the same latency, so
 results leave the lane in slot order. A ``rw_``, ``lw_`` or ``clr_`` command at
 the pins in cycle c writes its macro at the end of c+1, the same cycle offset as
@@ -132,12 +149,41 @@
 frame, too late for that frame's write half, so the release writes and a replay
 take the frame after that.
 
+A shuffle runs in two frames, a lead frame in which no other instruction runs,
+and a run frame in which its second passes take cycles SLOTS to FRAME - 1 as
+usual. Its decision and writes therefore keep their cycles. The sends start at
+cycle FRAME + SLOTS - 2T of the lead frame and the first passes at cycle
+FRAME + SLOTS - T, which at ``LANES`` = 2 gives:
+
+======= ====================== ======================
+cycle   lead frame             run frame
+======= ====================== ======================
+0                              first pass, slot 1
+1                              first pass, slot 2
+2       send, slot 0           first pass, slot 3
+3       send, slot 1
+4       send, slot 2           second pass, slot 0
+5       send, slot 3           second pass, slot 1
+6                              second pass, slot 2
+7       first pass, slot 0     second pass, slot 3
+======= ====================== ======================
+
+At ``LANES`` = 1, where T is 10, the sends take cycles 4 to 11 of the lead
+frame and the first passes take cycles 14 and 15 of the lead frame and 0 to 5
+of the run frame. The second passes keep cycles 8 to 15 of the run frame, and
+the result path is that of any other operation, so the decision still reaches
+the ``rel_`` pins in the cycle after the last second-pass result leaves the
+lane pairs.
+
 Replay
 ~~~~~~
 
 A replay decision takes the next run frame; the instruction then runs from its
 held set with ``ex_retry`` high, and the reads of new instructions wait for a
 free set. Only one replay is made: a mismatch with ``res_retry`` high is a fault.
+When the next frame is the run frame of a shuffle, the replay waits one frame,
+and a second replay can be decided meanwhile. The scheduler therefore takes
+replays from the sets in the replay state, the lower set number first.
 
 Stores
 ~~~~~~
@@ -189,6 +235,41 @@
 active threads agree in all 34 bits, else 1 on a first attempt and 2 on the
 replay.
 
+Shuffle stage
+~~~~~~~~~~~~~
+
+A shuffle beat (shuffle field of lane pair 0's ``op_net`` not zero) takes one
+more register stage after the forward network. The stage holds the b field of
+every lane, where the lane pairs send source a, with the shuffle and rotation
+fields. From the stage register each lane m selects the word of one of the
+eight lanes and the output register returns it in the a field. Lane m runs the
+thread of lane m - r, so the select is derived from m - r, the thread's own
+lane, and from the shuffle. In the first pass r is 0. In the second pass the
+rotation comes first and the shuffle after it, so every thread goes through a
+different multiplexer in its two passes, and a stuck multiplexer shows as a
+mismatch.
+
+Only shuffle beats take the stage. At ``LANES`` = 2 the base round trip already
+uses all SLOTS cycles between the two passes of a slot, so one more cycle for
+every operation would break the eight-cycle frame. A shuffle pays for the stage
+with its lead frame. The output register takes the stage's beat in place of a
+beat from the forward network, and the scheduler keeps the two apart (an
+assertion checks it).
+
+At ``LANES`` = 1 the eight lanes of a thread slot arrive in two beats, an even
+slot and then the odd one, so the stage keeps three beats. The even slot leaves
+when its odd partner is in the first stage, and the odd slot one cycle later
+with its even partner in the last, two cycles after the base round trip.
+Each lane selects its word from all twelve words of the three stages. The
+stage follows from the half of the beat that leaves and the half of the
+sending thread, and it is part of every lane's own select. A stage choice
+shared by all lanes would carry both passes of every thread, so a stuck select
+there would give both passes the same wrong word.
+
+The parity bits travel with the word. The receiving lane pair checks them in its
+lane operand register, so the word that an active thread receives is checked
+even when its sender is inactive.
+
 Resets
 ------
 
