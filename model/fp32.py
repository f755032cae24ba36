# ------------------------------------------------------------------
# fp32.py
# Bit-exact FP32 model of the solver arithmetic
# ------------------------------------------------------------------
"""Bit-exact model of ransac_fma.

Every value is an FP32 bit pattern held in a Python int (0 .. 2**32 - 1).
The arithmetic is done on Python integers, never on host floats.

Rules shared with the RTL:

* fma(a, b, c) is a*b + c computed exactly and rounded once to nearest,
  ties to even, at 24 significant bits with an unbounded exponent.
* Subnormal inputs are read as zeros of the same sign.
* A rounded magnitude below 2**-126 gives +0, and so does an exact zero.
  The unit never returns -0.
* A rounded magnitude of 2**128 or more gives infinity of the result sign.
* Any NaN input, inf * 0 and inf - inf give QNAN (0x7FC00000).  The other
  infinity cases follow IEEE 754.

Seeds (the unit's op codes 1 and 2) are table lookups on a alone:

rcp_seed(a) for normal a = 2**E * m, 1 <= m < 2::

    index    = fraction bits [22:15] of a (8 bits)
    result   = sign of a, exponent field 253 - e, fraction RCP_TABLE[index] << 13
    accuracy = |seed * a - 1| < 2**-8 (checked exactly over every entry)

  e is the biased exponent field of a.  For e >= 253 the exponent field
  would be 0 or below, and the result is +0.

  ======================== =======================
  a                        rcp_seed(a)
  ======================== =======================
  +-0 or +-subnormal       +-inf (sign of a)
  +-inf                    +0
  NaN                      QNAN
  e >= 253                 +0
  ======================== =======================

rsq_seed(a) for normal a > 0::

    index    = {e[0] == 0, fraction bits [22:16] of a} (8 bits)
    result   = exponent field (380 - e) >> 1, fraction RSQ_TABLE[index] << 13
    accuracy = |seed * sqrt(a) - 1| < 2**-8 (checked exactly over every entry)

  Index bit 7 is set for an odd unbiased exponent, where the table holds
  2 / sqrt(2 m) instead of 2 / sqrt(m).

  ======================== =======================
  a                        rsq_seed(a)
  ======================== =======================
  +-0 or +-subnormal       +inf
  +inf                     +0
  negative (normal or inf) QNAN
  NaN                      QNAN
  ======================== =======================

Each table entry is the 10-bit fraction f of t = 1 + f/1024, chosen to
minimise the largest relative error over its input interval.  The RTL
tables in ransac_seed_tables.sv are generated from RCP_TABLE and RSQ_TABLE
by model.gen_seed_tables.

The unit's op code 3 behaves as op code 0 (fma).
"""

import math
import random
import struct
import sys
from fractions import Fraction

# ------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
POS_ZERO = 0x00000000
ONE = 0x3F800000

OP_FMA = 0
OP_RCP = 1
OP_RSQ = 2

SEED_INDEX_BITS = 8
SEED_FRACTION_BITS = 10
SEED_ERROR_BOUND = Fraction(1, 256)

# ------------------------------------------------------------------
# Bits and fields
# ------------------------------------------------------------------


def sign_of(bits):
    return (bits >> 31) & 1


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def fraction_of(bits):
    return bits & 0x7FFFFF


def pack(sign, exponent, fraction):
    return ((sign & 1) << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def is_nan(bits):
    return exponent_of(bits) == 255 and fraction_of(bits) != 0


def is_inf(bits):
    return exponent_of(bits) == 255 and fraction_of(bits) == 0


def is_zero(bits):
    """Zero as the unit reads it: subnormals count as zero."""
    return exponent_of(bits) == 0


def is_finite(bits):
    return exponent_of(bits) != 255


def significand(bits):
    """24-bit significand with the hidden bit, 0 for zeros and subnormals."""
    if exponent_of(bits) == 0:
        return 0
    return fraction_of(bits) | (1 << 23)


def bits_to_float(bits):
    """Exact host float of an FP32 pattern (subnormals keep their value)."""
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def float_to_bits(x):
    """Plain IEEE binary32 conversion of a host float (RNE, keeps subnormals)."""
    try:
        return struct.unpack("<I", struct.pack("<f", x))[0]
    except OverflowError:
        return POS_INF if x > 0 else NEG_INF


def to_fraction(bits):
    """Exact rational value as the unit reads it (None for inf and NaN)."""
    if not is_finite(bits):
        return None
    value = Fraction(significand(bits)) * Fraction(2) ** (exponent_of(bits) - 150)
    return -value if sign_of(bits) else value


# ------------------------------------------------------------------
# Rounding
# ------------------------------------------------------------------


def round_pack(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent to FP32 under the unit's rules.

    magnitude is a non-negative int.  Rounding is to nearest even at 24
    significant bits with an unbounded exponent, then the range is checked.
    """
    if magnitude == 0:
        return POS_ZERO
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - width)
        exponent -= 24 - width
    field = exponent + 150
    if field >= 255:
        return NEG_INF if sign else POS_INF
    if field <= 0:
        return POS_ZERO
    return pack(sign, field, kept)


def f32_from_float(x):
    """RNE of a host float to FP32 bits under the unit's rules (FTZ, +0)."""
    if math.isnan(x):
        return QNAN
    if math.isinf(x):
        return NEG_INF if x < 0 else POS_INF
    numerator, denominator = x.as_integer_ratio()
    sign = 1 if numerator < 0 else 0
    numerator = abs(numerator)
    # denominator is a power of two
    shift = denominator.bit_length() - 1
    return round_pack(sign, numerator, -shift)


# ------------------------------------------------------------------
# Fused multiply-add
# ------------------------------------------------------------------


def fma(a, b, c):
    """round(a * b + c) on FP32 bit patterns."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    product_sign = sign_of(a) ^ sign_of(b)
    product_inf = is_inf(a) or is_inf(b)
    if product_inf:
        if is_zero(a) or is_zero(b):
            return QNAN
        if is_inf(c) and sign_of(c) != product_sign:
            return QNAN
        return NEG_INF if product_sign else POS_INF
    if is_inf(c):
        return c

    product = significand(a) * significand(b)
    product_exponent = exponent_of(a) + exponent_of(b) - 300
    addend = significand(c)
    addend_exponent = exponent_of(c) - 150
    if product == 0:
        product_exponent = addend_exponent
    if addend == 0:
        addend_exponent = product_exponent

    base = min(product_exponent, addend_exponent)
    total = (product << (product_exponent - base)) * (-1 if product_sign else 1)
    total += (addend << (addend_exponent - base)) * (-1 if sign_of(c) else 1)
    if total == 0:
        return POS_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), base)


def mul(a, b):
    return fma(a, b, POS_ZERO)


def add(a, c):
    return fma(a, ONE, c)


def sub(a, c):
    return fma(a, ONE, c ^ 0x80000000)


# ------------------------------------------------------------------
# Seed tables
# ------------------------------------------------------------------


def _best_entry(error_of):
    """Fraction f (0..1023) with the least worst-case error."""
    best = None
    for fraction in range(1 << SEED_FRACTION_BITS):
        error = error_of(1 + fraction / (1 << SEED_FRACTION_BITS))
        if best is None or error < best[0]:
            best = (error, fraction)
    return best[1]


def _rcp_interval(index):
    low = 1 + Fraction(index, 256)
    return low, low + Fraction(1, 256)


def _rsq_interval(index):
    scale = 2 if index & 0x80 else 1
    low = 1 + Fraction(index & 0x7F, 128)
    return scale * low, scale * (low + Fraction(1, 128))


def _build_rcp_table():
    table = []
    for index in range(1 << SEED_INDEX_BITS):
        low, high = (float(x) for x in _rcp_interval(index))
        table.append(_best_entry(lambda t: max(abs(t * low / 2 - 1), abs(t * high / 2 - 1))))
    return tuple(table)


def _build_rsq_table():
    table = []
    for index in range(1 << SEED_INDEX_BITS):
        low, high = (math.sqrt(float(x)) for x in _rsq_interval(index))
        table.append(_best_entry(lambda t: max(abs(t * low / 2 - 1), abs(t * high / 2 - 1))))
    return tuple(table)


RCP_TABLE = _build_rcp_table()
RSQ_TABLE = _build_rsq_table()


def rcp_index(a):
    return (fraction_of(a) >> 15) & 0xFF


def rsq_index(a):
    odd = 0 if exponent_of(a) & 1 else 1
    return (odd << 7) | ((fraction_of(a) >> 16) & 0x7F)


def rcp_seed(a):
    """Table approximation of 1/a."""
    if is_nan(a):
        return QNAN
    if is_inf(a):
        return POS_ZERO
    if is_zero(a):
        return NEG_INF if sign_of(a) else POS_INF
    field = 253 - exponent_of(a)
    if field <= 0:
        return POS_ZERO
    return pack(sign_of(a), field, RCP_TABLE[rcp_index(a)] << 13)


def rsq_seed(a):
    """Table approximation of 1/sqrt(a)."""
    if is_nan(a):
        return QNAN
    if is_zero(a):
        return POS_INF
    if sign_of(a):
        return QNAN
    if is_inf(a):
        return POS_ZERO
    field = (380 - exponent_of(a)) >> 1
    return pack(0, field, RSQ_TABLE[rsq_index(a)] << 13)


def unit(op, a, b, c):
    """Result of ransac_fma for one issue (op as on in_op)."""
    if op == OP_RCP:
        return rcp_seed(a)
    if op == OP_RSQ:
        return rsq_seed(a)
    return fma(a, b, c)


# ------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------


def lt(a, b):
    """IEEE a < b on the values as the unit reads them (NaN gives False)."""
    if is_nan(a) or is_nan(b):
        return False
    if is_inf(a) or is_inf(b):
        if a == b:
            return False
        if is_inf(a):
            return sign_of(a) == 1
        return sign_of(b) == 0
    return to_fraction(a) < to_fraction(b)


# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------


def _reference_round(exact):
    """Round a Fraction by the unit's rules, independently of round_pack."""
    if exact == 0:
        return POS_ZERO
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    scaled = round(magnitude / Fraction(2) ** (exponent - 23))
    if scaled == 1 << 24:
        scaled >>= 1
        exponent += 1
    if exponent > 127:
        return NEG_INF if sign else POS_INF
    if exponent < -126:
        return POS_ZERO
    return pack(sign, exponent + 127, scaled - (1 << 23))


def _reference_fma(a, b, c):
    """Independent reference on Fractions, for the self-test only."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    inf_a, inf_b, inf_c = is_inf(a), is_inf(b), is_inf(c)
    product_sign = sign_of(a) ^ sign_of(b)
    if inf_a or inf_b:
        if (inf_a and is_zero(b)) or (inf_b and is_zero(a)):
            return QNAN
        if inf_c and sign_of(c) != product_sign:
            return QNAN
        return NEG_INF if product_sign else POS_INF
    if inf_c:
        return c
    return _reference_round(to_fraction(a) * to_fraction(b) + to_fraction(c))


def _random_operand(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice([0, 0x80000000, POS_INF, NEG_INF, QNAN, 0x7F800001, 0xFFC00000,
                           0x00000001, 0x807FFFFF, 0x00800000, 0x7F7FFFFF, ONE])
    if kind < 0.35:
        return rng.getrandbits(32)
    exponent = rng.choice([rng.randint(1, 254), rng.randint(100, 154), rng.randint(1, 20),
                           rng.randint(234, 254)])
    fraction = rng.getrandbits(23)
    if rng.random() < 0.3:
        fraction &= ~((1 << rng.randint(0, 23)) - 1) & 0x7FFFFF
    return pack(rng.getrandbits(1), exponent, fraction)


def _self_test(count=40000, seed=2023):
    rng = random.Random(seed)
    checked = 0
    failures = 0

    def expect(label, got, want):
        nonlocal checked, failures
        checked += 1
        if got != want:
            failures += 1
            if failures <= 10:
                if isinstance(got, bool) or not isinstance(got, int):
                    print(f"{label}: got {got}, want {want}")
                else:
                    print(f"{label}: got {got:08x}, want {want:08x}")

    def check(a, b, c):
        expect(f"fma({a:08x}, {b:08x}, {c:08x})", fma(a, b, c), _reference_fma(a, b, c))

    # random and edge operands
    for _ in range(count):
        check(_random_operand(rng), _random_operand(rng), _random_operand(rng))

    # cancellation against the rounded product
    for _ in range(count // 4):
        a, b = _random_operand(rng), _random_operand(rng)
        p = mul(a, b)
        if is_finite(p) and exponent_of(p) > 1:
            check(a, b, ((p ^ 0x80000000) + rng.randint(-2, 2)) & 0xFFFFFFFF)

    # near ties: short significands with swept exponent gaps
    for _ in range(count // 4):
        a = pack(rng.getrandbits(1), rng.randint(100, 154), rng.getrandbits(23) & 0x7FF000)
        b = pack(rng.getrandbits(1), rng.randint(100, 154), rng.getrandbits(23) & 0x7FF000)
        gap = rng.randint(-30, 30)
        c_exp = max(1, min(254, exponent_of(a) + exponent_of(b) - 127 + gap))
        check(a, b, pack(rng.getrandbits(1), c_exp, rng.getrandbits(23)))

    # exact ties: half an ulp of c added to c
    for _ in range(count // 8):
        c = pack(rng.getrandbits(1), rng.randint(30, 220), rng.getrandbits(23))
        check(pack(rng.getrandbits(1), exponent_of(c) - 24, 0), ONE, c)

    # range ends
    for _ in range(count // 8):
        a = pack(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23))
        target = rng.choice([rng.randint(250, 262), rng.randint(-8, 4)])
        b_exp = max(1, min(254, target - exponent_of(a) + 127))
        b = pack(rng.getrandbits(1), b_exp, rng.getrandbits(23))
        c = rng.choice([0, 0x80000000, _random_operand(rng), pack(rng.getrandbits(1), 1, rng.getrandbits(23))])
        check(a, b, c)

    # conversion from host floats
    for _ in range(count // 4):
        x = rng.choice([rng.uniform(-1e3, 1e3), rng.gauss(0, 1e-37), rng.gauss(0, 1e38),
                        struct.unpack("<d", struct.pack("<Q", rng.getrandbits(64)))[0]])
        if math.isnan(x):
            want = QNAN
        elif math.isinf(x):
            want = NEG_INF if x < 0 else POS_INF
        else:
            want = _reference_round(Fraction(x))
        expect(f"f32_from_float({x!r})", f32_from_float(x), want)

    # seed accuracy over every table entry, exact at both interval ends
    for index in range(1 << SEED_INDEX_BITS):
        t = 1 + Fraction(RCP_TABLE[index], 1 << SEED_FRACTION_BITS)
        for m in _rcp_interval(index):
            expect(f"rcp entry {index} bound", abs(t * m / 2 - 1) < SEED_ERROR_BOUND, True)
        t = 1 + Fraction(RSQ_TABLE[index], 1 << SEED_FRACTION_BITS)
        for m in _rsq_interval(index):
            square = t * t * m / 4
            expect(f"rsq entry {index} bound",
                   (1 - SEED_ERROR_BOUND) ** 2 < square < (1 + SEED_ERROR_BOUND) ** 2, True)

    # seeds on random inputs against exact values
    worst_rcp = worst_rsq = 0.0
    for _ in range(count // 4):
        a = pack(rng.getrandbits(1), rng.randint(1, 252), rng.getrandbits(23))
        error = abs(to_fraction(rcp_seed(a)) * to_fraction(a) - 1)
        expect(f"rcp_seed({a:08x}) bound", error < SEED_ERROR_BOUND, True)
        worst_rcp = max(worst_rcp, float(error))
        a &= 0x7FFFFFFF
        seed_value = to_fraction(rsq_seed(a))
        square = seed_value * seed_value * to_fraction(a)
        expect(f"rsq_seed({a:08x}) bound",
               (1 - SEED_ERROR_BOUND) ** 2 < square < (1 + SEED_ERROR_BOUND) ** 2, True)
        worst_rsq = max(worst_rsq, abs(math.sqrt(float(square)) - 1))

    # seed special cases
    specials = [
        (rcp_seed, 0x00000000, POS_INF), (rcp_seed, 0x80000000, NEG_INF),
        (rcp_seed, 0x00000001, POS_INF), (rcp_seed, 0x807FFFFF, NEG_INF),
        (rcp_seed, POS_INF, POS_ZERO), (rcp_seed, NEG_INF, POS_ZERO),
        (rcp_seed, QNAN, QNAN), (rcp_seed, 0x7E800000, POS_ZERO), (rcp_seed, 0xFF000000, POS_ZERO),
        (rsq_seed, 0x00000000, POS_INF), (rsq_seed, 0x80000000, POS_INF),
        (rsq_seed, 0x80000001, POS_INF), (rsq_seed, 0xBF800000, QNAN),
        (rsq_seed, NEG_INF, QNAN), (rsq_seed, POS_INF, POS_ZERO), (rsq_seed, 0x7FA00000, QNAN),
    ]
    for function, argument, want in specials:
        expect(f"{function.__name__}({argument:08x})", function(argument), want)

    # compare
    compare_cases = [
        (0x00000000, 0x80000000, False), (0x80000000, 0x00000000, False),
        (0xBF800000, ONE, True), (ONE, 0xBF800000, False), (QNAN, ONE, False), (ONE, QNAN, False),
        (NEG_INF, POS_INF, True), (POS_INF, POS_INF, False), (0x00000001, 0x00000000, False),
        (ONE, 0x3F800001, True), (0x80000001, 0x00000001, False), (0xC0000000, 0xBF800000, True),
    ]
    for a, b, want in compare_cases:
        expect(f"lt({a:08x}, {b:08x})", lt(a, b), want)

    print(f"worst seed error seen: rcp {worst_rcp:.3e}, rsq {worst_rsq:.3e} "
          f"(bound {float(SEED_ERROR_BOUND):.3e})")
    print(f"{checked - failures} passed, {failures} failed")
    return failures


if __name__ == "__main__":
    sys.exit(1 if _self_test() else 0)
