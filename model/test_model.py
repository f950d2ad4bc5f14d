import math
import os
import random
import sys
from fractions import Fraction

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from exu_model import (  # noqa: E402
    AND, ERROR, FADD, FAULTS, FFMA, FMUL, IADD, IADDI, IMAX, IMIN, INJECT, ISUB, LD,
    MISMATCHES, MOVI, OKAY, OR, PARITY, REPLAYS, ROTATION, SEL, SHL, SHR, SLT, SLTU,
    SRA, ST, STATUS, TID, XOR, ExuModel, encode, parity_ok, parity_word,
)
from fp32 import QNAN, fadd32, fma32, fmul32  # noqa: E402


def to_float(bits):
    return float(np.array([bits], dtype=np.uint32).view(np.float32)[0])


def to_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


# HAND-WORKED CASES

HAND_CASES = [
    # a, b, c, result
    (0x3F800000, 0x3F800000, 0x00000000, 0x3F800000),
    (0x40000000, 0x40400000, 0x80000000, 0x40C00000),
    # ties to even at 1.0
    (0x3F800000, 0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x3F800000, 0x33800000, 0x3F800002),
    (0x3F800000, 0x3F800000, 0x33800001, 0x3F800001),
    # one rounding, (1 + 2^-12)^2 - 1 keeps the 2^-24 term
    (0x3F800800, 0x3F800800, 0xBF800000, 0x3A000400),
    # overflow
    (0x7F7FFFFF, 0x40000000, 0x80000000, 0x7F800000),
    (0xFF7FFFFF, 0x40000000, 0x80000000, 0xFF800000),
    (0x7F7FFFFF, 0x3F800000, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x3F800000, 0x72FFFFFF, 0x7F7FFFFF),
    # subnormals
    (0x00000001, 0x3F000000, 0x80000000, 0x00000000),
    (0x00000003, 0x3F000000, 0x80000000, 0x00000002),
    (0x80000001, 0x3F000000, 0x80000000, 0x80000000),
    (0x00000001, 0x3F800000, 0x00000001, 0x00000002),
    (0x007FFFFF, 0x3F800000, 0x00000001, 0x00800000),
    (0x00800000, 0x3F000000, 0x80000000, 0x00400000),
    (0x00400000, 0x40800000, 0x80000000, 0x01000000),
    (0x00000001, 0x00000001, 0x3F800000, 0x3F800000),
    (0x00000001, 0x00000001, 0x80000000, 0x00000000),
    (0x00000001, 0x80000001, 0x00000000, 0x80000000),
    # exact zeros
    (0x00000000, 0x3F800000, 0x80000000, 0x00000000),
    (0x80000000, 0x3F800000, 0x80000000, 0x80000000),
    (0x80000000, 0x3F800000, 0x00000000, 0x00000000),
    (0x00000000, 0xBF800000, 0x80000000, 0x80000000),
    (0x80000000, 0x80000000, 0x80000000, 0x00000000),
    (0x3F800000, 0x3F800000, 0xBF800000, 0x00000000),
    (0xBF800000, 0x3F800000, 0x3F800000, 0x00000000),
    (0x00000001, 0x3F800000, 0x80000001, 0x00000000),
    # cancellation
    (0x3F800001, 0x3F800000, 0xBF800000, 0x34000000),
    (0x4B7FFFFF, 0x3F800000, 0xCB800000, 0xBF800000),
    # infinities
    (0x7F800000, 0x00000000, 0x3F800000, QNAN),
    (0x00000000, 0xFF800000, 0x3F800000, QNAN),
    (0x7F800000, 0x3F800000, 0xFF800000, QNAN),
    (0x7F800000, 0xBF800000, 0xFF800000, 0xFF800000),
    (0x40000000, 0x40400000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0x40000000, 0x80000000, 0xFF800000),
    (0x7F7FFFFF, 0x7F7FFFFF, 0xFF800000, 0xFF800000),
    # NaN inputs
    (0x7F800001, 0x3F800000, 0x3F800000, QNAN),
    (0x3F800000, 0x3F800000, 0xFFC00000, QNAN),
    (0x7FC00001, 0x00000000, 0x7F800000, QNAN),
    (0x3F800000, 0xFFFFFFFF, 0x00000000, QNAN),
]


@pytest.mark.parametrize("a, b, c, expected", HAND_CASES)
def test_fma_hand(a, b, c, expected):
    assert fma32(a, b, c) == expected


def test_mul_and_add_wrappers():
    assert fmul32(0x3F800000, 0x80000000) == 0x80000000
    assert fmul32(0x00000000, 0x3F800000) == 0x00000000
    assert fmul32(0x7F800000, 0x00000000) == QNAN
    assert fadd32(0x3F800000, 0x3F800000) == 0x40000000
    assert fadd32(0x00000000, 0x80000000) == 0x00000000
    assert fadd32(0x80000000, 0x80000000) == 0x80000000
    assert fadd32(0x7F800000, 0xFF800000) == QNAN
    assert fadd32(0x3F800000, 0xBF800000) == 0x00000000


# RANDOM OPERANDS

def random_operand(rng, near=None):
    pick = rng.random()
    if pick < 0.05:
        return rng.choice([0x00000000, 0x80000000, 0x7F800000, 0xFF800000,
                           0x7FC00000, 0x7F800001, 0x00000001, 0x807FFFFF,
                           0x00800000, 0x7F7FFFFF, 0x3F800000, 0xBF800000])
    if pick < 0.15:
        return (rng.getrandbits(1) << 31) | rng.getrandbits(23)
    if pick < 0.45 and near is not None:
        exponent = ((near >> 23) & 0xFF) + rng.randint(-26, 26)
        exponent = min(max(exponent, 0), 0xFE)
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    if pick < 0.7:
        exponent = rng.randint(100, 154)
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    return rng.getrandbits(32)


def random_triples(seed, count):
    rng = random.Random(seed)
    for _ in range(count):
        a = random_operand(rng)
        b = random_operand(rng)
        product = fmul32(a, b)
        c = random_operand(rng, near=product)
        yield a, b, c


def two_sum_exact(x, y):
    s = x + y
    if math.isinf(s) or math.isnan(s):
        return False
    yv = s - x
    error = (x - (s - yv)) + (y - yv)
    return error == 0


def numpy_reference(a, b, c):
    """Float64 evaluation, or None where it could round twice."""
    with np.errstate(invalid="ignore", over="ignore"):
        product = np.float64(to_float(a)) * np.float64(to_float(b))
        addend = np.float64(to_float(c))
        total = product + addend
    if np.isnan(total):
        return QNAN
    if np.isinf(total):
        return to_bits(total)
    if not two_sum_exact(float(product), float(addend)):
        return None
    with np.errstate(over="ignore"):
        result = to_bits(np.float32(total))
    if (result & 0x7FFFFFFF) > 0x7F800000:
        return QNAN
    return result


def fraction_reference(a, b, c):
    """Exact rational sum, rounded by an independent search for the exponent."""
    fa, fb, fc = to_float(a), to_float(b), to_float(c)
    with np.errstate(invalid="ignore", over="ignore"):
        rough = np.float64(fa) * np.float64(fb) + np.float64(fc)
    if np.isnan(rough):
        return QNAN
    if np.isinf(rough):
        return to_bits(rough)
    exact = Fraction(fa) * Fraction(fb) + Fraction(fc)
    if exact == 0:
        return to_bits(rough)
    magnitude = abs(exact)
    exponent = -126
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    quantum = Fraction(2) ** (exponent - 23)
    steps = round(magnitude / quantum)
    value = steps * quantum
    sign = 0x80000000 if exact < 0 else 0
    if value >= Fraction(2) ** 128:
        return sign | 0x7F800000
    return sign | to_bits(np.float32(float(value)))


def test_fma_against_float64_where_exact():
    compared = 0
    for a, b, c in random_triples(11, 20000):
        expected = numpy_reference(a, b, c)
        if expected is None:
            continue
        compared += 1
        assert fma32(a, b, c) == expected, (hex(a), hex(b), hex(c))
    assert compared > 5000


def test_fma_against_fractions():
    for a, b, c in random_triples(23, 6000):
        assert fma32(a, b, c) == fraction_reference(a, b, c), (hex(a), hex(b), hex(c))


def test_fmul_against_float64():
    rng = random.Random(5)
    for _ in range(20000):
        a = random_operand(rng)
        b = random_operand(rng)
        with np.errstate(invalid="ignore", over="ignore", under="ignore"):
            product = np.float32(np.float64(to_float(a)) * np.float64(to_float(b)))
        expected = QNAN if np.isnan(product) else to_bits(product)
        assert fmul32(a, b) == expected, (hex(a), hex(b))


# UNIT MODEL


FULL = 0xFFFFFFFF


def run(model, opcode, warp=0, dst=0, srca=0, srcb=0, srcc=0, mask=FULL, imm=0, data=None):
    return model.issue(encode(opcode, warp, dst, srca, srcb, srcc, mask, imm), data)


def lanes_of(outcome):
    return [value for beat in outcome.stores for value in beat.lanes]


def test_parity_word():
    assert parity_word(0) == 0
    assert parity_word(1) == 1 | 1 << 32
    assert parity_word(0x00010000) == 0x00010000 | 1 << 33
    assert parity_word(0x00030003) == 0x00030003
    assert parity_ok(parity_word(0xDEADBEEF))
    assert not parity_ok(parity_word(0xDEADBEEF) ^ 1 << 32)


def test_encode_fields():
    word = encode(0x21, warp=5, dst=17, srca=3, srcb=30, srcc=12, mask=0x80000001, imm=0xCAFE0042, spare=7)
    assert word & 0x3F == 0x21
    assert (word >> 6) & 7 == 5
    assert (word >> 9) & 31 == 17
    assert (word >> 14) & 31 == 3
    assert (word >> 19) & 31 == 30
    assert (word >> 24) & 31 == 12
    assert (word >> 29) & 7 == 7
    assert (word >> 32) & FULL == 0x80000001
    assert word >> 64 == 0xCAFE0042


def loaded(model, warp, reg, values):
    run(model, LD, warp, reg, data=list(values))


INTEGER_CASES = [
    # opcode, a, b, c, imm, result
    (IADD, 0x7FFFFFFF, 1, 0, 0, 0x80000000),
    (IADD, 0xFFFFFFFF, 1, 0, 0, 0),
    (ISUB, 0, 1, 0, 0, 0xFFFFFFFF),
    (ISUB, 0x80000000, 1, 0, 0, 0x7FFFFFFF),
    (AND, 0xF0F0F0F0, 0xFF00FF00, 0, 0, 0xF000F000),
    (OR, 0xF0F0F0F0, 0x0F000000, 0, 0, 0xFFF0F0F0),
    (XOR, 0xFFFF0000, 0x0FF00FF0, 0, 0, 0xF00F0FF0),
    (SHL, 0x80000001, 0, 0, 0, 0x80000001),
    (SHL, 0x00000003, 31, 0, 0, 0x80000000),
    (SHL, 0x00000003, 33, 0, 0, 0x00000006),
    (SHR, 0x80000000, 31, 0, 0, 1),
    (SHR, 0x80000000, 32, 0, 0, 0x80000000),
    (SRA, 0x80000000, 31, 0, 0, 0xFFFFFFFF),
    (SRA, 0x80000000, 0xFFFFFFE4, 0, 0, 0xF8000000),
    (SRA, 0x40000000, 30, 0, 0, 1),
    (IMIN, 0x80000000, 0x7FFFFFFF, 0, 0, 0x80000000),
    (IMAX, 0x80000000, 0x7FFFFFFF, 0, 0, 0x7FFFFFFF),
    (IMIN, 0xFFFFFFFF, 0, 0, 0, 0xFFFFFFFF),
    (IMAX, 0xFFFFFFFF, 0, 0, 0, 0),
    (SLT, 0x80000000, 0, 0, 0, 1),
    (SLT, 5, 5, 0, 0, 0),
    (SLTU, 0x80000000, 0, 0, 0, 0),
    (SLTU, 0, 0xFFFFFFFF, 0, 0, 1),
    (SEL, 11, 22, 0, 0, 22),
    (SEL, 11, 22, 0x80000000, 0, 11),
    (IADDI, 5, 0, 0, 0xFFFFFFFF, 4),
    (MOVI, 0, 0, 0, 0x12345678, 0x12345678),
    (FFMA, 0x40000000, 0x40400000, 0x3F800000, 0, 0x40E00000),
    (FMUL, 0x80000000, 0x3F800000, 0, 0, 0x80000000),
    (FADD, 0x80000000, 0x80000000, 0, 0, 0x80000000),
]


@pytest.mark.parametrize("opcode, a, b, c, imm, expected", INTEGER_CASES)
def test_operations(opcode, a, b, c, imm, expected):
    model = ExuModel()
    loaded(model, 2, 4, [a] * 32)
    loaded(model, 2, 9, [b] * 32)
    loaded(model, 2, 14, [c] * 32)
    outcome = run(model, opcode, 2, 20, 4, 9, 14, imm=imm)
    assert (outcome.warp, outcome.reg, outcome.fault) == (2, 20, 0)
    assert [model.value(2, 20, t) for t in range(32)] == [expected] * 32


def test_tid_and_masks():
    model = ExuModel()
    run(model, TID, 3, 7, imm=0xFFFFFFF0)
    assert [model.value(3, 7, t) for t in range(32)] == [(t - 16) & FULL for t in range(32)]
    run(model, MOVI, 3, 7, mask=0x0000FF00, imm=0xAB)
    assert model.value(3, 7, 8) == 0xAB and model.value(3, 7, 7) == 0xFFFFFFF7
    run(model, MOVI, 3, 7, mask=0, imm=0)
    assert model.value(3, 7, 8) == 0xAB
    assert model.value(4, 7, 8) == 0


def test_masked_load_keeps_inactive_threads():
    model = ExuModel()
    run(model, MOVI, 0, 1, imm=0x5A5A5A5A)
    outcome = run(model, LD, 0, 1, mask=0x000000FF, data=list(range(100, 132)))
    assert (outcome.reg, outcome.fault, outcome.stores) == (1, 0, [])
    assert [model.value(0, 1, t) for t in range(32)] == list(range(100, 108)) + [0x5A5A5A5A] * 24


def test_store_beats():
    model = ExuModel()
    run(model, TID, 6, 3)
    outcome = run(model, ST, 6, 9, 3, mask=0x8000FF01, imm=0x1234AB)
    assert (outcome.warp, outcome.reg, outcome.fault) == (6, 3, 0)
    assert [(b.tag, b.slot, b.mask, b.error) for b in outcome.stores] == [
        (0xAB, 0, 0x01, 0), (0xAB, 1, 0xFF, 0), (0xAB, 2, 0x00, 0), (0xAB, 3, 0x80, 0)]
    assert lanes_of(outcome) == list(range(32))


def test_illegal_opcode():
    model = ExuModel()
    for opcode in (0x00, 0x04, 0x1F, 0x22, 0x30, 0x37, 0x3F):
        outcome = run(model, opcode, 4, 12, imm=1)
        assert (outcome.warp, outcome.reg, outcome.fault, outcome.stores) == (4, 12, 3, [])
    assert model.csr_read(FAULTS) == (7, OKAY)
    assert model.value(4, 12, 0) == 0


def test_single_mismatch_replays_clean():
    model = ExuModel()
    assert model.csr_write(INJECT, 1 | 5 << 2) == OKAY
    assert model.csr_read(STATUS) == (4, OKAY)
    outcome = run(model, MOVI, 0, 2, imm=9)
    assert outcome.fault == 0
    assert model.value(0, 2, 5) == 9
    assert model.csr_read(STATUS) == (0, OKAY)
    assert [model.csr_read(a)[0] for a in (MISMATCHES, REPLAYS, PARITY, FAULTS)] == [1, 1, 0, 0]
    assert run(model, MOVI, 0, 3, imm=9).fault == 0
    assert model.csr_read(MISMATCHES)[0] == 1


def test_double_mismatch_faults():
    model = ExuModel()
    run(model, MOVI, 1, 2, imm=7)
    model.csr_write(INJECT, 2 | 0 << 2)
    outcome = run(model, IADDI, 1, 2, 2, imm=1)
    assert (outcome.reg, outcome.fault) == (2, 1)
    assert model.value(1, 2, 0) == 7
    assert [model.csr_read(a)[0] for a in (MISMATCHES, REPLAYS, PARITY, FAULTS)] == [2, 1, 0, 1]
    model.csr_write(INJECT, 2 | 3 << 2)
    outcome = run(model, ST, 1, 0, 2, imm=0x77)
    assert outcome.fault == 1
    assert [b.error for b in outcome.stores] == [1, 1, 1, 1]
    assert lanes_of(outcome) == [7] * 32


def test_parity_injection_and_detection():
    model = ExuModel()
    model.csr_write(INJECT, 3 | 6 << 2)
    run(model, MOVI, 2, 5, imm=0x100)
    assert not parity_ok(model.read_word(2, 5, 6))
    assert parity_ok(model.read_word(2, 5, 14))
    run(model, MOVI, 2, 6, imm=1)

    assert run(model, IADD, 2, 6, 5, 0).fault == 2
    assert model.value(2, 6, 0) == 1
    assert run(model, SEL, 2, 7, 0, 0, 5).fault == 2
    assert run(model, IADD, 2, 8, 5, 0, mask=~(1 << 6) & FULL).fault == 0
    assert run(model, FMUL, 2, 9, 0, 0, 5).fault == 0
    assert run(model, MOVI, 2, 10, 5, 5, 5).fault == 0
    store = run(model, ST, 2, 0, 5, imm=3)
    assert store.fault == 2 and [b.error for b in store.stores] == [1, 1, 1, 1]
    assert lanes_of(store) == [0x100] * 32
    assert run(model, ST, 2, 0, 5, mask=~(1 << 6) & FULL, imm=4).fault == 0
    assert [model.csr_read(a)[0] for a in (MISMATCHES, REPLAYS, PARITY, FAULTS)] == [0, 0, 3, 3]

    run(model, MOVI, 2, 5, imm=0x200)
    assert run(model, IADD, 2, 6, 5, 0).fault == 0


def test_parity_injection_skips_stores_and_faults():
    model = ExuModel()
    model.csr_write(INJECT, 3 | 1 << 2)
    run(model, ST, 0, 0, 0)
    run(model, 0x3F, 0, 0)
    assert model.csr_read(STATUS)[0] == 4
    loaded(model, 0, 9, [3] * 32)
    assert not parity_ok(model.read_word(0, 9, 1))
    assert model.csr_read(STATUS)[0] == 0


def test_csr_map_and_errors():
    model = ExuModel()
    assert model.csr_read(ROTATION) == (2, OKAY)
    for value in (4, 6, 2):
        assert model.csr_write(ROTATION, value) == OKAY
        assert model.csr_read(ROTATION) == (value, OKAY)
    for value in (0, 1, 3, 5, 7, 8, FULL):
        assert model.csr_write(ROTATION, value) == ERROR
    assert model.csr_read(ROTATION) == (2, OKAY)
    assert model.csr_write(STATUS, 0) == ERROR
    for address in (0x00C, 0x020, 0x800, 0xFFC):
        assert model.csr_read(address)[1] == ERROR
        assert model.csr_write(address, 0) == ERROR
    for address in (0x001, 0x002, 0x003, 0x011):
        assert model.csr_read(address)[1] == ERROR
        assert model.csr_write(address, 4) == ERROR
    assert model.csr_read(ROTATION, size=1)[1] == ERROR
    assert model.csr_write(INJECT, 0x1C) == OKAY
    assert model.csr_read(INJECT) == (0x1C, OKAY)
    assert model.csr_read(STATUS) == (0, OKAY)


def test_counters_saturate_and_clear():
    model = ExuModel()
    for _ in range(0x10005):
        run(model, 0x00, 0, 0)
    assert model.csr_read(FAULTS) == (0xFFFF, OKAY)
    assert model.csr_write(FAULTS, 0x1234) == OKAY
    assert model.csr_read(FAULTS) == (0, OKAY)


def test_core_reset():
    model = ExuModel()
    run(model, MOVI, 7, 31, imm=5)
    model.csr_write(ROTATION, 6)
    model.csr_write(INJECT, 2)
    run(model, 0x00, 0, 0)
    model.ahb_reset()
    assert model.csr_read(ROTATION)[0] == 6
    model.core_reset()
    assert model.value(7, 31, 0) == 0
    assert [model.csr_read(a)[0] for a in (ROTATION, STATUS, INJECT, FAULTS)] == [2, 0, 0, 0]


# GENERATED CASES


CASE_NAMES = ["directed", "random", "loads", "errors", "workload", "csr", "masks", "load_bound", "load_pair"]
TOKENS = {
    "issue": 3, "expect_release": 4, "expect_fault": 3, "expect_store": 13,
    "ahb_write": 4, "ahb_read": 4, "wait_idle": 1, "delay": 2, "core_reset": 2,
    "ahb_reset": 2, "drop": 1, "end": 1, "load": 35, "load_hold": 2, "load_beats": 9,
}


def case_lines(name):
    path = os.path.join(gen_cases.CASE_DIR, name + ".txt")
    with open(path) as handle:
        return handle.read().splitlines()


def test_cases_are_current(tmp_path):
    gen_cases.main(str(tmp_path), quiet=True)
    produced = sorted(os.listdir(tmp_path))
    assert produced == sorted(name + ".txt" for name in CASE_NAMES)
    for name in produced:
        with open(tmp_path / name) as handle:
            assert handle.read().splitlines() == case_lines(name[:-4]), name


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_format(name):
    lines = case_lines(name)
    assert lines[0].startswith("# generated by model/gen_cases.py")
    assert lines[-1] == "end"
    pending_loads = {}
    tags = set()
    issues = releases = store_beats = stores = 0
    for line in lines:
        if line.startswith("#"):
            continue
        tokens = line.split(" ")
        assert TOKENS.get(tokens[0]) == len(tokens), line
        if tokens[0] == "load":
            key = (int(tokens[1], 16), int(tokens[2], 16))
            assert all(len(token) == 8 for token in tokens[3:])
            pending_loads[key] = pending_loads.get(key, 0) + 1
        elif tokens[0] == "issue":
            assert len(tokens[2]) == 24
            word = int(tokens[2], 16)
            int(tokens[1], 10)
            issues += 1
            if word & 0x3F == LD:
                key = ((word >> 6) & 7, (word >> 9) & 31)
                assert pending_loads.get(key, 0) > 0, line
                pending_loads[key] -= 1
            if word & 0x3F == ST:
                stores += 1
        elif tokens[0] == "load_hold":
            assert int(tokens[1], 10) > 0, line
        elif tokens[0] == "expect_release":
            releases += 1
        elif tokens[0] == "expect_store":
            store_beats += 1
            assert int(tokens[2], 16) == (store_beats - 1) % 4
            if tokens[2] == "0":
                assert tokens[1] not in tags, line
                tags.add(tokens[1])
    assert issues == releases
    assert store_beats == 4 * stores
    assert 90 <= issues <= 1500


def test_workload_stream():
    run_length = longest = 0
    recent = []
    stream = []
    for line in case_lines("workload"):
        tokens = line.split(" ")
        if tokens[0] in ("expect_release", "#"):
            continue
        if tokens[0] != "issue" or int(tokens[2], 16) & 0x3F != FFMA or tokens[1] != "0":
            run_length = 0
            recent = []
            continue
        word = int(tokens[2], 16)
        warp = (word >> 6) & 7
        dst = (word >> 9) & 31
        sources = [(word >> shift) & 31 for shift in (14, 19, 24)]
        assert len({reg & 3 for reg in sources}) == 3
        assert (word >> 32) & FULL == FULL
        for older_warp, older_dst in recent[-6:]:
            assert older_warp != warp or (older_dst not in sources and older_dst != dst)
        recent.append((warp, dst))
        run_length += 1
        if run_length > longest:
            longest = run_length
            stream = list(recent)
    assert longest >= 256
    assert len({warp for warp, _ in stream}) == 8
    assert len({dst & 3 for _, dst in stream}) == 4
