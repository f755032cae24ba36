# ------------------------------------------------------------------
# gen_vectors.py
# Seeded FMA test vectors from the FP32 model
# ------------------------------------------------------------------

import argparse
import os
import random
import sys
from collections import Counter
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import fp32  # noqa: E402

SPECIAL_OPERANDS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF,
    0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3F800001, 0x4B000000, 0x33800000,
]


def normal(rng, low=1, high=254, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    return fp32.pack(sign, rng.randint(low, high), rng.getrandbits(23))


def sparse(rng, low, high, keep):
    fraction = rng.getrandbits(23) & ~((1 << (23 - keep)) - 1) & 0x7FFFFF
    return fp32.pack(rng.getrandbits(1), rng.randint(low, high), fraction)


def operand(rng):
    kind = rng.random()
    if kind < 0.08:
        return rng.choice(SPECIAL_OPERANDS)
    if kind < 0.40:
        return rng.getrandbits(32)
    return normal(rng, *rng.choice([(1, 254), (100, 154), (1, 30), (224, 254)]))


# ------------------------------------------------------------------
# Case families
# ------------------------------------------------------------------


def random_bits(rng):
    return 0, rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)


def mixed(rng):
    return 0, operand(rng), operand(rng), operand(rng)


def cancellation(rng):
    a = normal(rng, 60, 194)
    b = normal(rng, 60, 194)
    product = fp32.mul(a, b)
    if not fp32.is_finite(product) or fp32.exponent_of(product) < 2:
        return 0, a, b, 0
    choice = rng.random()
    if choice < 0.4:
        c = product ^ 0x80000000
    elif choice < 0.8:
        c = ((product ^ 0x80000000) + rng.randint(-3, 3)) & 0xFFFFFFFF
    else:
        c = fp32.pack(fp32.sign_of(product) ^ 1, fp32.exponent_of(product) + rng.randint(-2, 2),
                      rng.getrandbits(23))
    return 0, a, b, c


def exact_cancel(rng):
    a = normal(rng, 2, 253)
    return 0, a, fp32.ONE, a ^ 0x80000000


def near_tie(rng):
    a = sparse(rng, 90, 164, rng.randint(0, 12))
    b = sparse(rng, 90, 164, rng.randint(0, 12))
    gap = rng.randint(-30, 30)
    exponent = max(1, min(254, fp32.exponent_of(a) + fp32.exponent_of(b) - 127 + gap))
    c = fp32.pack(rng.getrandbits(1), exponent, rng.getrandbits(23) if rng.random() < 0.5 else
                  rng.getrandbits(23) & 0x7FFFF0)
    return 0, a, b, c


def half_ulp(rng):
    c = normal(rng, 30, 225)
    offset = rng.choice([24, 25, 23, 26])
    a = fp32.pack(rng.getrandbits(1), fp32.exponent_of(c) - offset, rng.choice([0, 0, 0x400000, 0x7FFFFF]))
    return 0, a, rng.choice([fp32.ONE, 0xBF800000]), c


def odd_significand(rng, bits):
    return (1 << (bits - 1)) | (rng.getrandbits(bits - 2) << 1) | 1


def tie_break(rng):
    """Products of exactly 25 significant bits, which are rounding ties, with a
    far smaller addend that breaks the tie through the frame or the sticky bit."""
    a_sig = odd_significand(rng, 13)
    b_sig = odd_significand(rng, 13)
    a = fp32.pack(rng.getrandbits(1), rng.randint(90, 164), (a_sig - (1 << 12)) << 11)
    b = fp32.pack(rng.getrandbits(1), rng.randint(90, 164), (b_sig - (1 << 12)) << 11)
    exponent = fp32.exponent_of(a) + fp32.exponent_of(b) - 127 + rng.randint(-60, -20)
    choice = rng.random()
    if choice < 0.1 or exponent < 1:
        return 0, a, b, rng.choice([0, 0x80000000])
    if choice < 0.4:
        return 0, a, b, fp32.pack(rng.getrandbits(1), exponent, 0)
    return 0, a, b, fp32.pack(rng.getrandbits(1), exponent, rng.getrandbits(23))


def frame_floor(rng):
    """An exact rounding tie T = P + c, where c is a power of two at the lowest
    bits of the product frame. P = a * b is found by solving T = c (mod a)."""
    for _ in range(50):
        a_sig = rng.randrange((1 << 23) + 1, 1 << 24, 2)
        place = rng.choice([22, 23])
        low = rng.randint(0, 3)
        step = rng.choice([1, -1])
        residue = (step * (1 << low) * pow(2, -place, a_sig)) % a_sig
        odd = residue + a_sig * rng.randint(0, 4)
        if odd % 2 == 0:
            odd += a_sig
        if not (1 << 24) <= odd < (1 << 25):
            continue
        product = (odd << place) - step * (1 << low)
        b_sig = product // a_sig
        if product % a_sig or not (1 << 23) <= b_sig < (1 << 24):
            continue
        a_exp = rng.randint(100, 150)
        b_exp = rng.randint(100, 150)
        sign = rng.getrandbits(1)
        a = fp32.pack(sign, a_exp, a_sig - (1 << 23))
        b = fp32.pack(0, b_exp, b_sig - (1 << 23))
        c = fp32.pack(sign if step > 0 else sign ^ 1, a_exp + b_exp - 173 + low, 0)
        return 0, a, b, c
    return mixed(rng)


def exact_bits(value):
    """FP32 pattern of a rational value that is a normal number exactly, or None."""
    if value == 0:
        return None
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    if scaled.denominator != 1 or not 1 <= exponent + 127 <= 254:
        return None
    return fp32.pack(1 if value < 0 else 0, exponent + 127, scaled.numerator - (1 << 23))


def power_of_two(rng):
    """Sums of either sign at or next to a power of two, where the negated sum
    carries through every bit and the leading one moves by a place."""
    for _ in range(50):
        a = sparse(rng, 100, 154, rng.randint(0, 11))
        b = sparse(rng, 100, 154, rng.randint(0, 11))
        product = fp32.to_fraction(a) * fp32.to_fraction(b)
        place = abs(product).numerator.bit_length() - abs(product).denominator.bit_length()
        target = Fraction(2) ** (place + rng.randint(-3, 3))
        target += rng.choice([0, 0, 0, 1, -1]) * target / 2 ** rng.choice([24, 25, 30, 47])
        target *= rng.choice([1, -1])
        c = exact_bits(target - product)
        if c is not None:
            return 0, a, b, c
    return cancellation(rng)


DENSE_FRACTIONS = [0x7FFFFF, 0x555555, 0x2AAAAA, 0x7FFFFE, 0x400001, 0x3FFFFF, 0x333333, 0x0C30C3]


def dense_digits(rng):
    """Significands whose radix-4 digits are mostly threes or alternate, with
    addends from far below to far above the product."""
    a = fp32.pack(rng.getrandbits(1), rng.randint(90, 164), rng.choice(DENSE_FRACTIONS) ^ rng.choice([0, 0, 1 << rng.randint(0, 22)]))
    b = fp32.pack(rng.getrandbits(1), rng.randint(90, 164), rng.choice(DENSE_FRACTIONS) ^ rng.choice([0, 0, 1 << rng.randint(0, 22)]))
    exponent = fp32.exponent_of(a) + fp32.exponent_of(b) - 127 + rng.randint(-60, 60)
    c = fp32.pack(rng.getrandbits(1), max(1, min(254, exponent)), rng.getrandbits(23))
    return 0, a, b, rng.choice([c, c, 0, fp32.mul(a, b) ^ 0x80000000])


def far_above(rng):
    a = normal(rng, 60, 194)
    b = normal(rng, 60, 194)
    exponent = fp32.exponent_of(a) + fp32.exponent_of(b) - 127 + rng.randint(20, 40)
    c = fp32.pack(rng.getrandbits(1), max(1, min(254, exponent)), rng.choice([0, rng.getrandbits(23)]))
    return 0, a, b, c


def overflow(rng):
    a = normal(rng)
    target = rng.randint(250, 262)
    b = fp32.pack(rng.getrandbits(1), max(1, min(254, target - fp32.exponent_of(a) + 127)), rng.getrandbits(23))
    c = rng.choice([0, normal(rng, 240, 254), normal(rng), 0xFF7FFFFF, 0x7F7FFFFF])
    return 0, a, b, c


def underflow(rng):
    a = normal(rng)
    target = rng.randint(-6, 6)
    b = fp32.pack(rng.getrandbits(1), max(1, min(254, target - fp32.exponent_of(a) + 127)), rng.getrandbits(23))
    c = rng.choice([0, 0x80000000, normal(rng, 1, 3), 0x00800000, 0x80800000, rng.getrandbits(23)])
    return 0, a, b, c


def underflow_edge(rng):
    """Products just below 2^-126, some of which round up to it."""
    a_sig = rng.randint(1 << 23, (1 << 24) - 1)
    b_sig = max(1 << 23, min((1 << 24) - 1, (1 << 47) // a_sig + rng.randint(-2, 1)))
    a_exp = rng.randint(1, 125)
    b_exp = 127 - a_exp + rng.choice([0, 0, 0, 1, -1])
    a = fp32.pack(rng.getrandbits(1), a_exp, a_sig - (1 << 23))
    b = fp32.pack(rng.getrandbits(1), max(1, b_exp), b_sig - (1 << 23))
    c = rng.choice([0, 0, 0, 0x00800000, 0x80800000, fp32.pack(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))])
    return 0, a, b, c


def specials(rng):
    values = [rng.choice(SPECIAL_OPERANDS) if rng.random() < 0.7 else operand(rng) for _ in range(3)]
    return 0, values[0], values[1], values[2]


def zero_terms(rng):
    a, b, c = operand(rng), operand(rng), operand(rng)
    slot = rng.randint(0, 2)
    zero = rng.choice([0, 0x80000000, rng.getrandbits(23), rng.getrandbits(23) | 0x80000000])
    if slot == 0:
        a = zero
    elif slot == 1:
        b = zero
    else:
        c = zero
    return 0, a, b, c


def seeds(rng):
    op = rng.choice([fp32.OP_RCP, fp32.OP_RSQ])
    a = operand(rng) if rng.random() < 0.4 else normal(rng, sign=0 if rng.random() < 0.7 else 1)
    return op, a, rng.getrandbits(32), rng.getrandbits(32)


def op_three(rng):
    return 3, operand(rng), operand(rng), operand(rng)


FAMILIES = [
    (random_bits, 0.10),
    (mixed, 0.13),
    (cancellation, 0.14),
    (exact_cancel, 0.02),
    (near_tie, 0.12),
    (half_ulp, 0.06),
    (tie_break, 0.06),
    (frame_floor, 0.02),
    (far_above, 0.03),
    (power_of_two, 0.04),
    (dense_digits, 0.03),
    (overflow, 0.07),
    (underflow, 0.06),
    (underflow_edge, 0.02),
    (specials, 0.05),
    (zero_terms, 0.05),
    (seeds, 0.10),
    (op_three, 0.02),
]


# ------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------


def classify(op, a, b, c, result):
    if op in (fp32.OP_RCP, fp32.OP_RSQ):
        return "seed"
    if fp32.is_nan(result):
        return "nan"
    if not (fp32.is_finite(a) and fp32.is_finite(b) and fp32.is_finite(c)):
        return "inf"
    if fp32.is_inf(result):
        return "overflow"
    exact = fp32.to_fraction(a) * fp32.to_fraction(b) + fp32.to_fraction(c)
    if exact == 0:
        return "exact zero"
    if result == 0:
        return "underflow"
    magnitude = abs(exact)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 24)
    largest = max(abs(fp32.to_fraction(a) * fp32.to_fraction(b)), abs(fp32.to_fraction(c)))
    if scaled.denominator == 1 and scaled.numerator & 1:
        return "tie"
    if largest > 0 and magnitude * 2 ** 20 < largest:
        return "cancellation"
    return "normal"


def main():
    parser = argparse.ArgumentParser(description="Write FMA vectors: op a b c result, in hex")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = []

    # every seed table entry, both signs and several exponents
    for index in range(256):
        for exponent in (1, 126, 127, 128, 200, 252, 253, 254):
            fraction = (index << 15) | rng.getrandbits(15)
            vectors.append((fp32.OP_RCP, fp32.pack(rng.getrandbits(1), exponent, fraction), 0, 0))
        for exponent in (1, 2, 126, 127, 128, 129, 253, 254):
            exponent = (exponent & ~1) | (0 if index & 0x80 else 1)
            fraction = ((index & 0x7F) << 16) | rng.getrandbits(16)
            vectors.append((fp32.OP_RSQ, fp32.pack(0, exponent, fraction), 0, 0))
    for value in SPECIAL_OPERANDS:
        vectors.append((fp32.OP_RCP, value, rng.getrandbits(32), rng.getrandbits(32)))
        vectors.append((fp32.OP_RSQ, value, rng.getrandbits(32), rng.getrandbits(32)))

    # every pair of special operands as a, b with a few addends
    for a in SPECIAL_OPERANDS:
        for b in SPECIAL_OPERANDS:
            for c in (0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, operand(rng)):
                vectors.append((0, a, b, c))

    functions = [family for family, _ in FAMILIES]
    weights = [weight for _, weight in FAMILIES]
    while len(vectors) < args.count:
        vectors.append(rng.choices(functions, weights)[0](rng))

    counts = Counter()
    with open(args.output, "w") as handle:
        for op, a, b, c in vectors:
            result = fp32.unit(op, a, b, c)
            counts[classify(op, a, b, c, result)] += 1
            handle.write(f"{op:x} {a:08x} {b:08x} {c:08x} {result:08x}\n")

    print(f"{len(vectors)} vectors written to {args.output}")
    for name in sorted(counts):
        print(f"  {name:<13s} {counts[name]:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
