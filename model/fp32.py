QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_ZERO = 0x80000000
ONE = 0x3F800000

MIN_EXP = -149  # exponent of the smallest subnormal step


def _split(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    return sign, exponent, fraction


def _is_nan(bits):
    _, exponent, fraction = _split(bits)
    return exponent == 0xFF and fraction != 0


def _is_inf(bits):
    _, exponent, fraction = _split(bits)
    return exponent == 0xFF and fraction == 0


def _significand(bits):
    """Return (mantissa, exponent) with value = mantissa * 2**exponent."""
    _, exponent, fraction = _split(bits)
    if exponent == 0:
        return fraction, MIN_EXP
    return fraction | 0x800000, exponent - 150


def _round(sign, mantissa, exponent):
    """Round sign * mantissa * 2**exponent (mantissa > 0) to binary32, ties to even."""
    top = exponent + mantissa.bit_length() - 1
    step = max(top - 23, MIN_EXP)
    if step <= exponent:
        result = mantissa << (exponent - step)
    else:
        shift = step - exponent
        result = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and result & 1):
            result += 1
        if result == 1 << 24:
            result >>= 1
            step += 1

    if result < 1 << 23:
        return (sign << 31) | result
    biased = step + 150
    if biased >= 0xFF:
        return (sign << 31) | POS_INF
    return (sign << 31) | (biased << 23) | (result - (1 << 23))


def fma32(a, b, c):
    """a * b + c on binary32 bit patterns with a single rounding."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    c &= 0xFFFFFFFF
    if _is_nan(a) or _is_nan(b) or _is_nan(c):
        return QNAN

    sign_a = a >> 31
    sign_b = b >> 31
    sign_c = c >> 31
    product_sign = sign_a ^ sign_b
    zero_a = (a & 0x7FFFFFFF) == 0
    zero_b = (b & 0x7FFFFFFF) == 0

    # infinities
    product_inf = _is_inf(a) or _is_inf(b)
    if product_inf and (zero_a or zero_b):
        return QNAN
    if product_inf:
        if _is_inf(c) and sign_c != product_sign:
            return QNAN
        return (product_sign << 31) | POS_INF
    if _is_inf(c):
        return c

    # exact sum
    mantissa_a, exponent_a = _significand(a)
    mantissa_b, exponent_b = _significand(b)
    mantissa_c, exponent_c = _significand(c)
    product = mantissa_a * mantissa_b
    product_exponent = exponent_a + exponent_b
    exponent = min(product_exponent, exponent_c)
    total = (-1) ** product_sign * (product << (product_exponent - exponent))
    total += (-1) ** sign_c * (mantissa_c << (exponent_c - exponent))

    # Zeros of one sign keep it. Any other exact zero is +0 in round to nearest.
    if total == 0:
        if product == 0 and mantissa_c == 0 and product_sign == sign_c:
            return sign_c << 31
        return 0
    if total < 0:
        return _round(1, -total, exponent)
    return _round(0, total, exponent)


def fmul32(a, b):
    return fma32(a, b, NEG_ZERO)


def fadd32(a, b):
    return fma32(a, ONE, b)
