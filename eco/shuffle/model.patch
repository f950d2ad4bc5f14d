--- a/model/exu_model.py
+++ b/model/exu_model.py
@@ -35,6 +35,12 @@
 TID = 0x17
 LD = 0x20
 ST = 0x21
+SHFL_XOR1 = 0x30
+SHFL_XOR2 = 0x31
+SHFL_XOR4 = 0x32
+SHFL_ROT1 = 0x33
+SHFL_ROT2 = 0x34
+SHFL_ROT4 = 0x35
 
 SOURCES = {
     FFMA: "abc",
@@ -58,6 +64,22 @@
     TID: "",
     LD: "",
     ST: "a",
+    SHFL_XOR1: "a",
+    SHFL_XOR2: "a",
+    SHFL_XOR4: "a",
+    SHFL_ROT1: "a",
+    SHFL_ROT2: "a",
+    SHFL_ROT4: "a",
+}
+
+# Lane exchange (xor) or rotation, and its distance, within a thread slot
+SHUFFLES = {
+    SHFL_XOR1: ("xor", 1),
+    SHFL_XOR2: ("xor", 2),
+    SHFL_XOR4: ("xor", 4),
+    SHFL_ROT1: ("rot", 1),
+    SHFL_ROT2: ("rot", 2),
+    SHFL_ROT4: ("rot", 4),
 }
 
 # FAULT CODES
@@ -91,6 +113,16 @@
     return parity_word(word & MASK32) == word
 
 
+def source_thread(opcode, thread):
+    """Thread whose sources a thread reads: itself, or the one a shuffle names."""
+    if opcode not in SHUFFLES:
+        return thread
+    kind, distance = SHUFFLES[opcode]
+    slot, lane = divmod(thread, BEAT_WORDS)
+    lane = lane ^ distance if kind == "xor" else (lane + distance) % BEAT_WORDS
+    return slot * BEAT_WORDS + lane
+
+
 def signed(value):
     value &= MASK32
     return value - (1 << 32) if value & 0x80000000 else value
@@ -192,6 +224,8 @@
         return imm
     if opcode == TID:
         return (thread + imm) & MASK32
+    if opcode in SHUFFLES:
+        return a
     raise ValueError("no ALU result for opcode 0x%02x" % opcode)
 
 
@@ -273,13 +307,14 @@
         if inst.opcode == LD:
             return self.load(inst, load_data, first_beat_slot)
 
-        # source parity of active threads
+        # source parity of active threads, for a shuffle that of the words
+        # they receive, whether the sending thread is active or not
         poisoned = False
         operands = []
         for thread in range(THREADS):
             words = {}
             for name in SOURCES[inst.opcode]:
-                words[name] = self.read_word(inst.warp, inst.source(name), thread)
+                words[name] = self.read_word(inst.warp, inst.source(name), source_thread(inst.opcode, thread))
                 if inst.active(thread) and not parity_ok(words[name]):
                     poisoned = True
             operands.append(words)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,7 +8,8 @@
 from exu_model import (  # noqa: E402
     FFMA, FMUL, FADD, IADD, ISUB, AND, OR, XOR, SHL, SHR, SRA,
     IMIN, IMAX, SLT, SLTU, SEL, IADDI, MOVI, TID, LD, ST,
-    ROTATION, STATUS, INJECT, FAULTS, COUNTERS, OKAY, MASK32, ExuModel, encode,
+    SHFL_XOR1, SHFL_XOR2, SHFL_XOR4, SHFL_ROT1, SHFL_ROT2, SHFL_ROT4,
+    ROTATION, STATUS, INJECT, FAULTS, COUNTERS, OKAY, MASK32, ExuModel, encode, source_thread,
 )
 from fp32 import fmul32  # noqa: E402
 
@@ -18,9 +19,9 @@
 
 FULL = MASK32
 INTEGER_OPS = [IADD, ISUB, AND, OR, XOR, SHL, SHR, SRA, IMIN, IMAX, SLT, SLTU, SEL]
+SHUFFLE_OPS = [SHFL_XOR1, SHFL_XOR2, SHFL_XOR4, SHFL_ROT1, SHFL_ROT2, SHFL_ROT4]
 
-# Codes 0x30 to 0x37 are left out because the shuffle revision gives them a meaning.
-ILLEGAL_OPS = [0x00, 0x04, 0x07, 0x18, 0x1F, 0x22, 0x2A, 0x2F, 0x38, 0x3F]
+ILLEGAL_OPS = [0x00, 0x04, 0x07, 0x18, 0x1F, 0x22, 0x2A, 0x2F, 0x36, 0x37, 0x38, 0x3F]
 
 # Waiting this long after wait_idle lets the last release writes finish, so BUSY reads 0.
 SETTLE = 40
@@ -315,6 +316,26 @@
     case.issue(MOVI, 1, 26, imm=0x55AA55AA, mask=0)
     case.store(1, 26)
 
+    case.comment("shuffles with every rotation, full and partial masks, in place and chained")
+    for position, rotation in enumerate([2, 4, 6]):
+        warp = 4 + position
+        case.wait_idle()
+        case.ahb_write(ROTATION, rotation)
+        case.load(warp, 3, [rng.getrandbits(32) for _ in range(32)])
+        case.load(warp, 6, [rng.getrandbits(32) for _ in range(32)])
+        for index, opcode in enumerate(SHUFFLE_OPS):
+            mask = [FULL, 0x5A5A5A5A, 0x0000FFFF, 0x80000001, 0xFEFFFF7F, 0][(index + position) % 6]
+            case.issue(opcode, warp, 16 + index, 3, 6, 3, mask=mask)
+        case.dump((warp, 16 + index) for index in range(len(SHUFFLE_OPS)))
+        case.issue(SHFL_ROT1, warp, 6, 6)
+        case.issue(SHFL_XOR4, warp, 6, 6)
+        case.issue(SHFL_XOR2, warp, 22, 6)
+        case.issue(IADD, warp, 23, 22, 3)
+        case.issue(SHFL_ROT2, warp, 24, 23, mask=0x0F0F0F0F)
+        case.dump([(warp, 6), (warp, 22), (warp, 23), (warp, 24)])
+    case.wait_idle()
+    case.ahb_write(ROTATION, 2)
+
     case.comment("masked loads and stores")
     masks = [0x000000FF, 0xFF000000, 0x0000FF00, 0x80000001, 0, 0xAAAAAAAA]
     for position, mask in enumerate(masks):
@@ -351,7 +372,7 @@
     case.comment("random stream")
     weights = [(FFMA, 10), (FMUL, 6), (FADD, 6), (IADD, 4), (ISUB, 3), (AND, 2), (OR, 2), (XOR, 2),
                (SHL, 2), (SHR, 2), (SRA, 2), (IMIN, 2), (IMAX, 2), (SLT, 2), (SLTU, 2), (SEL, 3),
-               (IADDI, 3), (MOVI, 3), (TID, 3), (LD, 8), (ST, 6)]
+               (IADDI, 3), (MOVI, 3), (TID, 3), (LD, 8), (ST, 6)] + [(opcode, 2) for opcode in SHUFFLE_OPS]
     opcodes = [opcode for opcode, weight in weights for _ in range(weight)]
     last_dst = {warp: None for warp in range(8)}
     warp = 0
@@ -616,6 +637,49 @@
         case.store(warp, 29)
         case.wait_idle()
 
+    case.comment("parity error in a word that a shuffle sends")
+    for lane, warp, opcode in ((3, 2, SHFL_XOR1), (6, 3, SHFL_ROT2)):
+        bad = 12
+        receiver = [other for other in range(8) if source_thread(opcode, other) == lane][0]
+        case.inject(3 | lane << 2)
+        case.issue(MOVI, warp, bad, imm=0x0BADF00D)
+        case.wait_idle()
+        case.issue(opcode, warp, 13, bad, mask=1 << receiver)
+        case.issue(opcode, warp, 14, bad, mask=FULL & ~(1 << lane) & ~(1 << receiver))
+        case.issue(opcode, warp, 15, bad, mask=1 << lane | 1 << (8 + receiver))
+        case.issue(opcode, warp, 16, bad, mask=FULL & ~(1 << lane))
+        case.wait_idle()
+        case.dump([(warp, 13), (warp, 14), (warp, 15), (warp, 16)])
+        case.wait_idle()
+        case.read_counters()
+        case.issue(MOVI, warp, bad, imm=0x600DF00D)
+        case.wait_idle()
+    clear_counters()
+
+    case.comment("mismatches in shuffles, and a replay that waits for a shuffle")
+    for mode, lane, rotation in ((1, 4, 4), (2, 1, 6), (1, 7, 2)):
+        case.wait_idle()
+        case.ahb_write(ROTATION, rotation)
+        case.inject(mode | lane << 2)
+        case.issue(SHUFFLE_OPS[lane % 6], 2, 20 + mode, 0, mask=FULL)
+    case.wait_idle()
+    case.read_counters()
+    case.dump([(2, 21), (2, 22)])
+    for lane in (0, 5):
+        case.wait_idle()
+        case.inject(1 | lane << 2)
+        case.issue(IADD, 0, 20, 1, 2)
+        case.issue(FADD, 1, 20, 1, 2)
+        case.issue(SHFL_ROT1, 2, 20, 3)
+        case.issue(SHFL_XOR4, 3, 20, 3)
+        case.issue(IADD, 0, 21, 1, 2)
+    case.wait_idle()
+    case.read_counters()
+    case.dump([(warp, reg) for warp in range(4) for reg in (20, 21)])
+    case.wait_idle()
+    case.ahb_write(ROTATION, 2)
+    clear_counters()
+
     case.comment("illegal opcodes, on an idle unit and between traffic")
     for position, opcode in enumerate(ILLEGAL_OPS):
         case.issue(opcode, rng.randrange(8), rng.randrange(32), rng.randrange(32), rng.randrange(32),
@@ -916,7 +980,29 @@
     return case
 
 
-CASES = [directed, random_stream, loads, errors, workload, csr, masks, load_bound, load_pair]
+def shuffles():
+    case = Case("shuffles", 808, "every shuffle at every rotation, one at a time, on all threads and on half of them")
+    rng = case.rng
+    masks = [FULL, 0x0000FFFF, 0xFFFF0000]
+
+    # Each shuffle waits for its release, so that a fault shows on the
+    # instruction that raised it.
+    for warp, rotation in enumerate([2, 4, 6]):
+        case.wait_idle()
+        case.ahb_write(ROTATION, rotation)
+        case.load(warp, 3, [rng.getrandbits(32) for _ in range(32)])
+        for index, opcode in enumerate(SHUFFLE_OPS):
+            for position, mask in enumerate(masks):
+                case.wait_idle()
+                case.issue(opcode, warp, 8 + len(masks) * index + position, 3, mask=mask)
+        case.wait_idle()
+        case.dump((warp, 8 + register) for register in range(len(masks) * len(SHUFFLE_OPS)))
+    case.wait_idle()
+    case.ahb_write(ROTATION, 2)
+    return case
+
+
+CASES = [directed, random_stream, loads, errors, workload, csr, masks, load_bound, load_pair, shuffles]
 
 
 def main(directory=CASE_DIR, quiet=False):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,8 +12,9 @@
 import gen_cases  # noqa: E402
 from exu_model import (  # noqa: E402
     AND, ERROR, FADD, FAULTS, FFMA, FMUL, IADD, IADDI, IMAX, IMIN, INJECT, ISUB, LD,
-    MISMATCHES, MOVI, OKAY, OR, PARITY, REPLAYS, ROTATION, SEL, SHL, SHR, SLT, SLTU,
-    SRA, ST, STATUS, TID, XOR, ExuModel, encode, parity_ok, parity_word,
+    MISMATCHES, MOVI, OKAY, OR, PARITY, REPLAYS, ROTATION, SEL, SHFL_ROT1, SHFL_ROT2,
+    SHFL_ROT4, SHFL_XOR1, SHFL_XOR2, SHFL_XOR4, SHL, SHR, SLT, SLTU, SRA, ST, STATUS,
+    TID, XOR, ExuModel, encode, parity_ok, parity_word,
 )
 from fp32 import QNAN, fadd32, fma32, fmul32  # noqa: E402
 
@@ -325,13 +326,63 @@
 
 def test_illegal_opcode():
     model = ExuModel()
-    for opcode in (0x00, 0x04, 0x1F, 0x22, 0x30, 0x37, 0x3F):
+    for opcode in (0x00, 0x04, 0x1F, 0x22, 0x36, 0x37, 0x3F):
         outcome = run(model, opcode, 4, 12, imm=1)
         assert (outcome.warp, outcome.reg, outcome.fault, outcome.stores) == (4, 12, 3, [])
     assert model.csr_read(FAULTS) == (7, OKAY)
     assert model.value(4, 12, 0) == 0
 
 
+SHUFFLE_SOURCES = [
+    # opcode, source lane of lanes 0 to 7
+    (SHFL_XOR1, [1, 0, 3, 2, 5, 4, 7, 6]),
+    (SHFL_XOR2, [2, 3, 0, 1, 6, 7, 4, 5]),
+    (SHFL_XOR4, [4, 5, 6, 7, 0, 1, 2, 3]),
+    (SHFL_ROT1, [1, 2, 3, 4, 5, 6, 7, 0]),
+    (SHFL_ROT2, [2, 3, 4, 5, 6, 7, 0, 1]),
+    (SHFL_ROT4, [4, 5, 6, 7, 0, 1, 2, 3]),
+]
+
+
+@pytest.mark.parametrize("opcode, lanes", SHUFFLE_SOURCES)
+def test_shuffles(opcode, lanes):
+    model = ExuModel()
+    values = [0x1000 * t + 0x35 for t in range(32)]
+    loaded(model, 3, 8, values)
+    run(model, MOVI, 3, 9, imm=0xEE)
+    outcome = run(model, opcode, 3, 9, 8, 1, 2, mask=0xFFFF00FE, imm=5)
+    assert (outcome.warp, outcome.reg, outcome.fault) == (3, 9, 0)
+    expected = [values[8 * (t // 8) + lanes[t % 8]] if (0xFFFF00FE >> t) & 1 else 0xEE for t in range(32)]
+    assert [model.value(3, 9, t) for t in range(32)] == expected
+    assert all(parity_ok(model.read_word(3, 9, t)) for t in range(32))
+
+
+def test_shuffle_in_place():
+    model = ExuModel()
+    run(model, TID, 0, 4)
+    run(model, SHFL_ROT1, 0, 4, 4)
+    run(model, SHFL_ROT1, 0, 4, 4)
+    assert [model.value(0, 4, t) for t in range(8)] == [2, 3, 4, 5, 6, 7, 0, 1]
+
+
+def test_shuffle_parity_of_received_words():
+    model = ExuModel()
+    model.csr_write(INJECT, 3 | 5 << 2)
+    run(model, MOVI, 1, 6, imm=0x77)
+    assert not parity_ok(model.read_word(1, 6, 5))
+
+    # lane 4 receives lane 5's word under XOR1, active or not
+    assert run(model, SHFL_XOR1, 1, 7, 6, mask=1 << 4).fault == 2
+    assert run(model, SHFL_XOR1, 1, 7, 6, mask=FULL & ~(1 << 4)).fault == 0
+    assert run(model, SHFL_XOR1, 1, 7, 6, mask=1 << 5).fault == 0
+    # under ROT1 lane 4 receives it, under ROT4 lane 1, and in no other slot
+    assert run(model, SHFL_ROT1, 1, 7, 6, mask=1 << 4).fault == 2
+    assert run(model, SHFL_ROT4, 1, 7, 6, mask=1 << 1).fault == 2
+    assert run(model, SHFL_ROT4, 1, 7, 6, mask=FULL & ~(1 << 1)).fault == 0
+    assert [model.csr_read(a)[0] for a in (MISMATCHES, REPLAYS, PARITY, FAULTS)] == [0, 0, 3, 3]
+    assert model.value(1, 7, 0) == 0x77
+
+
 def test_single_mismatch_replays_clean():
     model = ExuModel()
     assert model.csr_write(INJECT, 1 | 5 << 2) == OKAY
@@ -442,7 +493,7 @@
 # GENERATED CASES
 
 
-CASE_NAMES = ["directed", "random", "loads", "errors", "workload", "csr", "masks", "load_bound", "load_pair"]
+CASE_NAMES = ["directed", "random", "loads", "errors", "workload", "csr", "masks", "load_bound", "load_pair", "shuffles"]
 TOKENS = {
     "issue": 3, "expect_release": 4, "expect_fault": 3, "expect_store": 13,
     "ahb_write": 4, "ahb_read": 4, "wait_idle": 1, "delay": 2, "core_reset": 2,
