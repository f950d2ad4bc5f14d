#!/usr/bin/env python3
"""Write the unit test vectors of exu_fma and exu_lane.

The expected results come from fma32 of model/fp32.py when that file exists,
otherwise from the exact reference below.
"""

import argparse
import os
import random
import sys
from fractions import Fraction

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

QNAN = 0x7FC00000
MASK32 = 0xFFFFFFFF

OPCODES = {
    "FFMA": 0x01, "FMUL": 0x02, "FADD": 0x03,
    "IADD": 0x08, "ISUB": 0x09, "AND": 0x0A, "OR": 0x0B, "XOR": 0x0C,
    "SHL": 0x0D, "SHR": 0x0E, "SRA": 0x0F, "IMIN": 0x10, "IMAX": 0x11,
    "SLT": 0x12, "SLTU": 0x13, "SEL": 0x14, "IADDI": 0x15, "MOVI": 0x16,
    "TID": 0x17, "ST": 0x21,
}


# EXACT REFERENCE

def unpack(bits):
    sign = bits >> 31
    exp = (bits >> 23) & 0xFF
    frac = bits & 0x7FFFFF
    if exp == 0xFF:
        return ("nan" if frac else "inf"), sign, None
    if exp == 0:
        value = Fraction(frac, 1 << 149)
    else:
        value = Fraction(frac | 0x800000) * Fraction(2) ** (exp - 150)
    return ("num", sign, -value if sign else value)


def round_binary32(value):
    sign = 1 if value < 0 else 0
    mag = -value if sign else value
    exp = mag.numerator.bit_length() - mag.denominator.bit_length()
    if Fraction(2) ** exp > mag:
        exp -= 1
    exp = max(exp, -126)
    scaled = mag / Fraction(2) ** (exp - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exp += 1
    if exp > 127:
        return (sign << 31) | 0x7F800000
    if whole < 1 << 23:
        return (sign << 31) | whole
    return (sign << 31) | ((exp + 127) << 23) | (whole - (1 << 23))


def exact_fma32(a, b, c):
    kind_a, sign_a, val_a = unpack(a)
    kind_b, sign_b, val_b = unpack(b)
    kind_c, sign_c, val_c = unpack(c)
    if "nan" in (kind_a, kind_b, kind_c):
        return QNAN
    product_sign = sign_a ^ sign_b
    product_inf = kind_a == "inf" or kind_b == "inf"
    if product_inf:
        if (kind_a == "num" and val_a == 0) or (kind_b == "num" and val_b == 0):
            return QNAN
        if kind_c == "inf" and sign_c != product_sign:
            return QNAN
        return (product_sign << 31) | 0x7F800000
    if kind_c == "inf":
        return (sign_c << 31) | 0x7F800000
    total = val_a * val_b + val_c
    if total == 0:
        return (product_sign & sign_c) << 31
    return round_binary32(total)


def load_reference():
    path = os.path.join(ROOT, "model", "fp32.py")
    if os.path.exists(path):
        sys.path.insert(0, os.path.join(ROOT, "model"))
        import fp32
        return fp32.fma32, "model/fp32.py"
    return exact_fma32, "exact reference of gen_fma_vectors.py"


# OPERANDS

def pack(sign, exp, frac):
    return (sign << 31) | ((exp & 0xFF) << 23) | (frac & 0x7FFFFF)


SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
    0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x3F800000, 0xBF800000,
    0x40000000, 0x3F000000, 0x00400000, 0x00000002, 0x34000000, 0x4B800000,
    0x3F7FFFFF, 0x3F800001, 0x7F000000, 0x00FFFFFF, 0x33800000, 0x0C000000,
]


def random_float(rng, exp_low=0, exp_high=255):
    return pack(rng.getrandbits(1), rng.randint(exp_low, exp_high), rng.getrandbits(23))


def sparse_frac(rng, bits):
    frac = 0
    for _ in range(bits):
        frac |= 1 << rng.randrange(23)
    return frac


def fma_cases(rng, count, reference):
    cases = []

    # directed: every pair and triple from the special values
    for a in SPECIALS:
        for b in SPECIALS:
            cases.append((a, b, 0x00000000))
            cases.append((a, b, 0x80000000))
            cases.append((a, b, rng.choice(SPECIALS)))
    for c in SPECIALS:
        for a in SPECIALS:
            cases.append((a, 0x3F800000, c))

    while len(cases) < count:
        kind = rng.randrange(12)
        if kind == 0:
            # raw bits
            a, b, c = rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
        elif kind == 1:
            # addend near the product, cancellation
            a = random_float(rng, 1, 254)
            b = random_float(rng, 1, 254)
            ep = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
            ec = min(max(ep + rng.randint(-30, 30), 0), 254)
            c = pack(rng.getrandbits(1), ec, rng.getrandbits(23))
        elif kind == 2:
            # addend cancels the rounded product, within a few ulps
            a = random_float(rng, 60, 194)
            b = random_float(rng, 60, 194)
            if rng.getrandbits(1):
                # exact products, so that the sum can be exactly zero
                a = (a & ~0x7FFFFF) | sparse_frac(rng, rng.randint(0, 10))
                b = (b & ~0x7FFFFF) | sparse_frac(rng, rng.randint(0, 10))
            rounded = reference(a, b, 0x80000000)
            if (rounded >> 23) & 0xFF == 0xFF:
                continue
            c = (rounded ^ 0x80000000) + rng.randint(-3, 3)
        elif kind == 3:
            # subnormal operands and results
            a = random_float(rng, 0, 3)
            b = random_float(rng, 100, 160)
            c = random_float(rng, 0, 2) if rng.getrandbits(1) else rng.choice(SPECIALS[:10])
            if rng.getrandbits(1):
                a, b = b, a
        elif kind == 4:
            # products around the subnormal range
            ea = rng.randint(1, 126)
            eb = rng.randint(max(1, 100 - ea), max(1, 130 - ea))
            a = pack(rng.getrandbits(1), ea, rng.getrandbits(23))
            b = pack(rng.getrandbits(1), eb, rng.getrandbits(23))
            c = random_float(rng, 0, 2) if rng.randrange(3) else rng.getrandbits(1) << 31
        elif kind == 5:
            # products around overflow
            ea = rng.randint(127, 254)
            eb = min(254, 254 + 127 - ea + rng.randint(-2, 2))
            a = pack(rng.getrandbits(1), ea, rng.getrandbits(23))
            b = pack(rng.getrandbits(1), eb, rng.getrandbits(23))
            c = random_float(rng, 250, 254) if rng.getrandbits(1) else rng.choice(SPECIALS)
        elif kind == 6:
            # few significant bits, many exact ties
            ea = rng.randint(1, 254)
            eb = rng.randint(max(1, 127 - ea + 1), min(254, 127 - ea + 253))
            a = pack(rng.getrandbits(1), ea, sparse_frac(rng, rng.randint(0, 12)))
            b = pack(rng.getrandbits(1), eb, sparse_frac(rng, rng.randint(0, 12)))
            ep = ea + eb - 127
            c = pack(rng.getrandbits(1), min(max(ep + rng.randint(-26, 4), 0), 254), sparse_frac(rng, rng.randint(0, 4)))
        elif kind == 7:
            # addend far above or far below the product
            a = random_float(rng, 1, 254)
            b = random_float(rng, 1, 254)
            ep = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
            shift = rng.choice([-1, 1]) * rng.randint(20, 80)
            c = pack(rng.getrandbits(1), min(max(ep + shift, 0), 254), rng.getrandbits(23))
        elif kind == 8:
            # sums of two operands, as FADD sees them
            a = random_float(rng, 0, 254)
            ea = (a >> 23) & 0xFF
            c = pack(rng.getrandbits(1), min(max(ea + rng.randint(-26, 26), 0), 254), rng.getrandbits(23))
            b = 0x3F800000
        elif kind == 9:
            # exact ties at a random place: x + half an ulp of x
            ex = rng.randint(2, 254)
            a = pack(rng.getrandbits(1), ex, rng.getrandbits(23))
            b = 0x3F800000
            if ex > 24:
                c = pack(rng.getrandbits(1), ex - 24, 0)
            else:
                c = pack(rng.getrandbits(1), 0, 1 << (ex - 2))
        elif kind == 10:
            # special values mixed with random ones
            a = rng.choice(SPECIALS) if rng.getrandbits(1) else random_float(rng)
            b = rng.choice(SPECIALS) if rng.getrandbits(1) else random_float(rng)
            c = rng.choice(SPECIALS) if rng.getrandbits(1) else random_float(rng)
        else:
            # normal operands everywhere
            a = random_float(rng, 1, 254)
            b = random_float(rng, 1, 254)
            c = random_float(rng, 1, 254)
        cases.append((a & MASK32, b & MASK32, c & MASK32))
    return cases


# LANE REFERENCE

def signed(x):
    return x - (1 << 32) if x & 0x80000000 else x


def lane_data(op, a, b, c, imm, thread, fma):
    name = {v: k for k, v in OPCODES.items()}[op]
    sh = b & 31
    if name == "FFMA":
        return fma(a, b, c)
    if name == "FMUL":
        return fma(a, b, 0x80000000)
    if name == "FADD":
        return fma(a, 0x3F800000, b)
    if name == "IADD":
        return (a + b) & MASK32
    if name == "ISUB":
        return (a - b) & MASK32
    if name == "AND":
        return a & b
    if name == "OR":
        return a | b
    if name == "XOR":
        return a ^ b
    if name == "SHL":
        return (a << sh) & MASK32
    if name == "SHR":
        return a >> sh
    if name == "SRA":
        return (signed(a) >> sh) & MASK32
    if name == "IMIN":
        return a if signed(a) < signed(b) else b
    if name == "IMAX":
        return a if signed(a) > signed(b) else b
    if name == "SLT":
        return int(signed(a) < signed(b))
    if name == "SLTU":
        return int(a < b)
    if name == "SEL":
        return a if c else b
    if name == "IADDI":
        return (a + imm) & MASK32
    if name == "MOVI":
        return imm
    if name == "TID":
        return (thread + imm) & MASK32
    return a


def parity_word(data, flip):
    low = bin(data & 0xFFFF).count("1") & 1
    high = bin(data >> 16).count("1") & 1
    return (high << 33) | (low << 32) | (data ^ flip)


def lane_operand(rng):
    choice = rng.randrange(6)
    if choice == 0:
        return rng.choice([0, 1, 0x7FFFFFFF, 0x80000000, MASK32, 0x80000001, 31, 32])
    if choice == 1:
        return rng.getrandbits(rng.randint(1, 8))
    if choice == 2:
        return rng.choice(SPECIALS)
    return rng.getrandbits(32)


def lane_cases(rng, per_op, fma):
    cases = []
    for op in OPCODES.values():
        for _ in range(per_op):
            a, b, c, imm = (lane_operand(rng) for _ in range(4))
            if rng.randrange(4) == 0:
                b = a
            if op == OPCODES["SEL"] and rng.getrandbits(1):
                c = 0
            thread = rng.randrange(32)
            flip = int(rng.randrange(8) == 0)
            word = parity_word(lane_data(op, a, b, c, imm, thread, fma), flip)
            cases.append((op, a, b, c, imm, thread, flip, word))
    rng.shuffle(cases)
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "lane"))
    parser.add_argument("--fma-count", type=int, default=200000)
    parser.add_argument("--lane-per-op", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    fma, source = load_reference()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    fma_list = fma_cases(rng, args.fma_count, fma)
    with open(os.path.join(args.out, "fma_vectors.hex"), "w") as out:
        for a, b, c in fma_list:
            out.write(f"{a:08x} {b:08x} {c:08x} {fma(a, b, c):08x}\n")

    lane_list = lane_cases(rng, args.lane_per_op, fma)
    with open(os.path.join(args.out, "lane_vectors.hex"), "w") as out:
        for op, a, b, c, imm, thread, flip, word in lane_list:
            out.write(f"{op:02x} {a:08x} {b:08x} {c:08x} {imm:08x} {thread:02x} {flip:x} {word:09x}\n")

    if fma is not exact_fma32:
        differ = [v for v in fma_list if fma(*v) != exact_fma32(*v)]
        for a, b, c in differ[:10]:
            print(f"references differ: {a:08x} {b:08x} {c:08x}: {fma(a, b, c):08x} {exact_fma32(a, b, c):08x}")
        if differ:
            sys.exit(f"{len(differ)} vectors differ between the two references")

    print(f"reference: {source}")
    print(f"fma vectors: {len(fma_list)}")
    print(f"lane vectors: {len(lane_list)}")


if __name__ == "__main__":
    main()
