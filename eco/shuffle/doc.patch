--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -166,8 +166,8 @@
 0x21   ST      a               sends a on the store link
 ====== ======= =============== =================================================
 
-Codes 0x30 to 0x37 are kept for the warp shuffle of the final RTL drop. Every
-other code, and 0x30 to 0x37 in the base revision, is illegal.
+Codes 0x30 to 0x35 are the warp shuffles below. Every other code, 0x36 and 0x37
+included, is illegal.
 
 Floating point follows IEEE 754 binary32 with round to nearest, ties to even.
 FFMA, FMUL and FADD are all computed as one fused multiply-add with a single
@@ -178,6 +178,31 @@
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
 
@@ -194,10 +219,11 @@
 - The rotation setting is sampled when the instruction is taken.
 - Sources that lie in the same bank (equal ``reg[1:0]``), equal registers
   included, are read in separate bank frames, so such an instruction takes
-  16 more cycles for each extra frame. Without such conflicts the unit
+  16 more cycles for each extra frame. A shuffle also takes 16 more cycles,
+  for its lead frame. Without such conflicts, and without shuffles, the unit
   sustains one instruction every 16 cycles. The ``LANES`` = 2 variant has an
   eight-cycle frame, so it sustains one instruction every 8 cycles and takes
-  8 more for each extra frame.
+  8 more for each extra frame and for a shuffle.
 
 Load-return link
 ----------------
@@ -308,7 +334,8 @@
 differ, first attempt                    replay once, at the next free frame
 differ on the replay                     fault code 1, no write
 parity error on an active thread's       fault code 2, no write, no replay
-source, in either pass
+source (for a shuffle, on a word that
+it receives), in either pass
 ======================================== ===================================
 
 A parity error takes precedence over a mismatch. A replay reruns both passes
@@ -518,6 +545,26 @@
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
@@ -115,6 +115,23 @@
 the lane pairs and the top                 command of slot 0
 ========================================== ===========================================
 
+A shuffle's operands go through the check partition before the first pass as
+well as before the second, and the check partition holds them two cycles longer
+(one in the variant, see Shuffle stage). For a shuffle, e below is the command
+that sends slot s.
+
+========================================== ===========================================
+step                                       cycle
+========================================== ===========================================
+send (first-pass command, lanes idle)      e
+check input register (operands)            e+3
+shuffle stage registers                    e+4 and e+5 (e+4 in the variant)
+check output register, ``rot_`` pins       e+6 (e+5 in the variant)
+first pass on the returned word, second    e+T, where T = SLOTS + 2 (SLOTS + 1
+send                                       in the variant)
+second pass on the returned word           e+2T
+========================================== ===========================================
+
 The FMA has five stages and the ALU result is delayed to the same latency, so
 results leave the lane in slot order. A ``rw_``, ``lw_`` or ``clr_`` command at
 the pins in cycle c writes its macro at the end of c+1, the same cycle offset as
@@ -163,12 +180,35 @@
 reaches its macro 6 cycles later. The unit's own scoreboard keeps the register
 reserved over this window.
 
+A shuffle runs in two frames, a lead frame in which no other instruction runs
+and a run frame in which its second passes take cycles SLOTS to FRAME - 1 as
+usual, so its decision and writes keep their cycles. The sends start at cycle
+FRAME + SLOTS - 2T of the lead frame and the first passes at cycle
+FRAME + SLOTS - T. With T = 10 this gives:
+
+=========================== ===================================================
+step, slots 0 to 7          cycles
+=========================== ===================================================
+send                        4 to 11 of the lead frame
+first pass                  14 and 15 of the lead frame, 0 to 5 of the run frame
+second pass                 8 to 15 of the run frame
+=========================== ===================================================
+
+In the variant (T = 5) the sends take cycles 2 to 5 of the lead frame, the
+first passes cycle 7 of the lead frame and 0 to 2 of the run frame, and the
+second passes 4 to 7 of the run frame. The result path is that of any other
+operation, so the decision reaches the ``rel_`` pins in the cycle after the
+last second-pass result leaves the lane pairs.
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
@@ -245,6 +285,41 @@
 active threads agree in all 34 bits, else 1 on a first attempt and 2 on the
 replay.
 
+Shuffle stage
+~~~~~~~~~~~~~
+
+A shuffle beat (shuffle field of lane pair 0's ``op_net`` not zero) takes more
+register stages after the forward network. They hold the b field of every
+lane, where the lane pairs send source a, with the slot, shuffle and rotation
+fields. The eight lanes of a thread slot arrive in two beats, the even slot and
+then the odd one, so the stage keeps three beats. The even slot leaves when its
+odd partner is in the first stage, and the odd slot one cycle later with its
+even partner in the last, two cycles after the base round trip. In the variant
+a thread slot is one beat and the stage keeps one.
+
+Each lane selects one of the twelve words of the three stages (one of eight in
+the variant), and the output register returns it in the a field. In the second
+pass lane pair p runs the threads of lane pair p - r, where r is ``ROTATION`` /
+2, so the select is derived from the thread's own lane and from the shuffle. In
+the first pass r is 0. In the second pass the rotation comes first and the
+shuffle after it, so every thread goes through a different multiplexer in its
+two passes, and a stuck multiplexer shows as a mismatch. The stage that a lane
+reads follows from the half of the beat that leaves and the half of the
+sending thread, and it is part of each lane's own select. A stage choice shared
+by all lanes would carry both passes of every thread, so a stuck select there
+would give both passes the same wrong word.
+
+Only shuffle beats take the stage. In the variant the base round trip already
+uses all SLOTS cycles between the two passes of a slot, so one more cycle for
+every operation would break the eight-cycle frame. A shuffle pays for the stage
+with its lead frame. The output register takes the stage's beat in place of a
+beat from the forward network. The scheduler keeps the two apart and sends a
+shuffle's slots back to back (assertions check both).
+
+The parity bits travel with the word. The receiving lane pair checks them in its
+lane operand register, so the word that an active thread receives is checked
+even when its sender is inactive.
+
 Resets
 ------
 
