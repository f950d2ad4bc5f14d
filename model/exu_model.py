import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fp32 import fadd32, fma32, fmul32  # noqa: E402

MASK32 = 0xFFFFFFFF
WARPS = 8
REGS = 32
THREADS = 32
BEAT_WORDS = 8    # threads in a load or store beat, at either LANES
BEATS = 4

# OPCODES
FFMA = 0x01
FMUL = 0x02
FADD = 0x03
IADD = 0x08
ISUB = 0x09
AND = 0x0A
OR = 0x0B
XOR = 0x0C
SHL = 0x0D
SHR = 0x0E
SRA = 0x0F
IMIN = 0x10
IMAX = 0x11
SLT = 0x12
SLTU = 0x13
SEL = 0x14
IADDI = 0x15
MOVI = 0x16
TID = 0x17
LD = 0x20
ST = 0x21

SOURCES = {
    FFMA: "abc",
    FMUL: "ab",
    FADD: "ab",
    IADD: "ab",
    ISUB: "ab",
    AND: "ab",
    OR: "ab",
    XOR: "ab",
    SHL: "ab",
    SHR: "ab",
    SRA: "ab",
    IMIN: "ab",
    IMAX: "ab",
    SLT: "ab",
    SLTU: "ab",
    SEL: "abc",
    IADDI: "a",
    MOVI: "",
    TID: "",
    LD: "",
    ST: "a",
}

# FAULT CODES
FAULT_MISMATCH = 1
FAULT_PARITY = 2
FAULT_ILLEGAL = 3

# CSR MAP
ROTATION = 0x000
STATUS = 0x004
INJECT = 0x008
MISMATCHES = 0x010
REPLAYS = 0x014
PARITY = 0x018
FAULTS = 0x01C
COUNTERS = (MISMATCHES, REPLAYS, PARITY, FAULTS)

OKAY = 0
ERROR = 1


def parity_word(data):
    """Bank word: data, bit 32 the even parity of bits 15:0, bit 33 that of 31:16."""
    data &= MASK32
    low = bin(data & 0xFFFF).count("1") & 1
    high = bin(data >> 16).count("1") & 1
    return data | (low << 32) | (high << 33)


def parity_ok(word):
    return parity_word(word & MASK32) == word


def signed(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def encode(opcode, warp=0, dst=0, srca=0, srcb=0, srcc=0, mask=MASK32, imm=0, spare=0):
    low = (opcode & 0x3F) | (warp & 7) << 6 | (dst & 31) << 9
    low |= (srca & 31) << 14 | (srcb & 31) << 19 | (srcc & 31) << 24 | (spare & 7) << 29
    return low | (mask & MASK32) << 32 | (imm & MASK32) << 64


@dataclass
class Instruction:
    opcode: int
    warp: int
    dst: int
    srca: int
    srcb: int
    srcc: int
    mask: int
    imm: int

    @classmethod
    def decode(cls, word):
        return cls(opcode=word & 0x3F,
                   warp=(word >> 6) & 7,
                   dst=(word >> 9) & 31,
                   srca=(word >> 14) & 31,
                   srcb=(word >> 19) & 31,
                   srcc=(word >> 24) & 31,
                   mask=(word >> 32) & MASK32,
                   imm=(word >> 64) & MASK32)

    def active(self, thread):
        return (self.mask >> thread) & 1 == 1

    def source(self, name):
        return {"a": self.srca, "b": self.srcb, "c": self.srcc}[name]


@dataclass
class StoreBeat:
    tag: int
    slot: int
    mask: int
    error: int
    lanes: list


@dataclass
class Outcome:
    warp: int
    reg: int
    fault: int = 0           # fault code, 0 for a clean release
    stores: list = field(default_factory=list)

    @property
    def released_with_fault(self):
        return 1 if self.fault else 0


def alu(opcode, a, b, c, imm, thread):
    shift = b & 31
    if opcode == FFMA:
        return fma32(a, b, c)
    if opcode == FMUL:
        return fmul32(a, b)
    if opcode == FADD:
        return fadd32(a, b)
    if opcode == IADD:
        return (a + b) & MASK32
    if opcode == ISUB:
        return (a - b) & MASK32
    if opcode == AND:
        return a & b
    if opcode == OR:
        return a | b
    if opcode == XOR:
        return a ^ b
    if opcode == SHL:
        return (a << shift) & MASK32
    if opcode == SHR:
        return a >> shift
    if opcode == SRA:
        return (signed(a) >> shift) & MASK32
    if opcode == IMIN:
        return a if signed(a) <= signed(b) else b
    if opcode == IMAX:
        return a if signed(a) >= signed(b) else b
    if opcode == SLT:
        return 1 if signed(a) < signed(b) else 0
    if opcode == SLTU:
        return 1 if a < b else 0
    if opcode == SEL:
        return a if c != 0 else b
    if opcode == IADDI:
        return (a + imm) & MASK32
    if opcode == MOVI:
        return imm
    if opcode == TID:
        return (thread + imm) & MASK32
    raise ValueError("no ALU result for opcode 0x%02x" % opcode)


class ExuModel:
    """Program-order model of the unit: values, releases, faults, stores and CSRs."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.regs = [[[parity_word(0)] * THREADS for _ in range(REGS)] for _ in range(WARPS)]
        self.rotation = 2
        self.inject_mode = 0
        self.inject_lane = 0
        self.counters = {address: 0 for address in COUNTERS}

    def ahb_reset(self):
        pass  # the core keeps its state

    # COUNTERS

    def count(self, address, amount=1):
        self.counters[address] = min(self.counters[address] + amount, 0xFFFF)

    # CSR ACCESS

    def csr_write(self, address, data, size=2):
        data &= MASK32
        if size != 2 or address & 3:
            return ERROR
        if address == ROTATION:
            if data not in (2, 4, 6):
                return ERROR
            self.rotation = data
            return OKAY
        if address == INJECT:
            self.inject_mode = data & 3
            self.inject_lane = (data >> 2) & 7
            return OKAY
        if address in COUNTERS:
            self.counters[address] = 0
            return OKAY
        return ERROR

    def csr_read(self, address, size=2):
        """Return (data, response) of an access on an idle unit."""
        if size != 2 or address & 3:
            return 0, ERROR
        if address == ROTATION:
            return self.rotation, OKAY
        if address == STATUS:
            return (4 if self.inject_mode else 0), OKAY
        if address == INJECT:
            return self.inject_mode | self.inject_lane << 2, OKAY
        if address in COUNTERS:
            return self.counters[address], OKAY
        return 0, ERROR

    # INSTRUCTIONS

    def read_word(self, warp, reg, thread):
        return self.regs[warp][reg][thread]

    def value(self, warp, reg, thread):
        return self.regs[warp][reg][thread] & MASK32

    def issue(self, word, load_data=None, first_beat_slot=0):
        """Run one instruction in issue order and return its Outcome.

        load_data is the 32 words of a load's return. first_beat_slot names
        the slot of the beat written first, which only matters for a parity
        injection into a load.
        """
        inst = Instruction.decode(word)
        if inst.opcode not in SOURCES:
            self.count(FAULTS)
            return Outcome(inst.warp, inst.dst, FAULT_ILLEGAL)

        if inst.opcode == LD:
            return self.load(inst, load_data, first_beat_slot)

        # source parity of active threads
        poisoned = False
        operands = []
        for thread in range(THREADS):
            words = {}
            for name in SOURCES[inst.opcode]:
                words[name] = self.read_word(inst.warp, inst.source(name), thread)
                if inst.active(thread) and not parity_ok(words[name]):
                    poisoned = True
            operands.append(words)

        # injected mismatches on the second pass
        mismatches = 0
        if self.inject_mode in (1, 2):
            if inst.active(self.inject_lane):
                mismatches = self.inject_mode
            self.inject_mode = 0

        fault = 0
        if poisoned:
            self.count(PARITY)
            self.count(FAULTS)
            fault = FAULT_PARITY
        elif mismatches:
            self.count(MISMATCHES, mismatches)
            self.count(REPLAYS)
            if mismatches == 2:
                self.count(FAULTS)
                fault = FAULT_MISMATCH

        if inst.opcode == ST:
            outcome = Outcome(inst.warp, inst.srca, fault)
            for slot in range(BEATS):
                lanes = [operands[BEAT_WORDS * slot + word]["a"] & MASK32 for word in range(BEAT_WORDS)]
                outcome.stores.append(StoreBeat(tag=inst.imm & 0xFF,
                                                slot=slot,
                                                mask=(inst.mask >> (BEAT_WORDS * slot)) & 0xFF,
                                                error=1 if fault else 0,
                                                lanes=lanes))
            return outcome

        if fault:
            return Outcome(inst.warp, inst.dst, fault)

        results = []
        for thread in range(THREADS):
            words = operands[thread]
            results.append(alu(inst.opcode,
                               words.get("a", 0) & MASK32,
                               words.get("b", 0) & MASK32,
                               words.get("c", 0) & MASK32,
                               inst.imm, thread))
        self.write(inst, results, first_slot=0)
        return Outcome(inst.warp, inst.dst)

    def load(self, inst, load_data, first_beat_slot):
        if load_data is None or len(load_data) != THREADS:
            raise ValueError("a load needs 32 words of return data")
        self.write(inst, [value & MASK32 for value in load_data], first_slot=first_beat_slot)
        return Outcome(inst.warp, inst.dst)

    def write(self, inst, results, first_slot):
        """Write the active threads; a pending parity injection hits thread LANE of the first beat written."""
        flip_thread = None
        if self.inject_mode == 3:
            flip_thread = BEAT_WORDS * first_slot + self.inject_lane
            self.inject_mode = 0
        for thread in range(THREADS):
            if not inst.active(thread):
                continue
            word = parity_word(results[thread])
            if thread == flip_thread:
                word ^= 1 << 32
            self.regs[inst.warp][inst.dst][thread] = word
