#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_fp_vectors.py : FP32 adder and multiplier test vectors
# ----------------------------------------------------------------------------
import random
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "model"))
import fp32  # noqa: E402

SEED = 20250
RANK_LOW = fp32.to_bits(1e-6)
RANK_HIGH = fp32.to_bits(10.0)


# ----------------------------------------------------------------------------
# Rounding classes of the exact result
# ----------------------------------------------------------------------------
def rounding_class(magnitude):
    """'exact', 'tie', 'carry' (rounds up to the next power of two) or 'rounded'."""
    width = magnitude.bit_length()
    if width <= 24:
        return "exact"
    shift = width - 24
    kept = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    up = rest > half or (rest == half and kept & 1)
    if up and kept == (1 << 24) - 1:
        return "carry"
    if rest == half:
        return "tie"
    return "exact" if rest == 0 else "rounded"


def add_class(a, b):
    sign_a, exp_a, sig_a = fp32.unpack(a)
    sign_b, exp_b, sig_b = fp32.unpack(b)
    base = min(exp_a, exp_b)
    total = (-1) ** sign_a * (sig_a << (exp_a - base)) + (-1) ** sign_b * (sig_b << (exp_b - base))
    return "zero" if total == 0 else rounding_class(abs(total))


def mul_class(a, b):
    _, _, sig_a = fp32.unpack(a)
    _, _, sig_b = fp32.unpack(b)
    return "zero" if sig_a * sig_b == 0 else rounding_class(sig_a * sig_b)


# ----------------------------------------------------------------------------
# Operand sources
# ----------------------------------------------------------------------------
rng = random.Random(SEED)


def encode(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def random_rank():
    # Ranks and sums from 1e-6 to 10, every mantissa bit random
    return rng.randint(RANK_LOW, RANK_HIGH)


def random_normal(low=1, high=254):
    return encode(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_sign(value):
    return value | (rng.getrandbits(1) << 31)


def random_fraction(exponent):
    return random_sign(encode(0, exponent, rng.getrandbits(23)))


def exponent_of(value):
    return (value >> 23) & 0xFF


# ----------------------------------------------------------------------------
# Adder vectors
# ----------------------------------------------------------------------------
def add_corners():
    pairs = [
        (0x00000000, 0x00000000), (0x80000000, 0x80000000), (0x00000000, 0x80000000),
        (0x80000000, 0x00000000), (0x3F800000, 0x80000000), (0x80000000, 0xBF800000),
        (0x007FFFFF, 0x00800000), (0x807FFFFF, 0x00000001), (0x807FFFFF, 0x80000001),
        (0x80400000, 0x80000000), (0x00400000, 0x3F800000), (0x80000001, 0x3F800000),
        (0x3F800000, 0x33800000), (0x3F800001, 0x33800000), (0x3F800000, 0x33800001),
        (0x3FFFFFFF, 0x33800000), (0x3FC00000, 0x3FC00000), (0x3F800001, 0xB3800000),
        (0x3F800000, 0xB3000001), (0x3FA00000, 0xBFA00000), (0xBFA00000, 0x3FA00000),
        (0x3F800001, 0xBF800000), (0x40000000, 0xBFFFFFFF), (0x01000000, 0x80800001),
        (0x81000000, 0x00800001), (0x01000000, 0x80800000), (0x00800001, 0x80800000),
        (0x00800000, 0x00800000), (0x80800000, 0x80800000), (0x00FFFFFF, 0x80800000),
        (0x7F7FFFFF, 0x73000000), (0x7F7FFFFE, 0x73000000), (0xFF7FFFFF, 0xFF7FFFFF),
        (0x7F7FFFFF, 0x7F7FFFFF), (0x7F000000, 0x7F000000), (0x7F7FFFFF, 0xFF7FFFFF),
        (0x3F800000, 0x00800000), (0x3F800000, 0xB2800000), (0x3F800000, 0xB2800001),
        (0x3F800000, 0xB3000000), (0x3F800000, 0xB3000001), (0x3F800000, 0xBF7FFFFF),
        (0x3F800000, 0xBF800001), (0x4B800000, 0xBF800000), (0x4B7FFFFF, 0x3F800000),
    ]
    # Every exponent gap from 0 to 40 in both orders and both effective operations
    for gap in range(41):
        for sign in (0, 1):
            a = encode(0, 140, rng.getrandbits(23))
            b = encode(sign, 140 - gap, rng.getrandbits(23))
            pairs.append((a, b))
            pairs.append((b, a))
    return pairs


def add_cancellation():
    a = random_sign(random_rank() if rng.random() < 0.5 else random_normal(3, 252))
    gap = rng.choice((0, 0, 1, -1))
    # Share the upper fraction bits so the difference is deep
    low_bits = rng.randint(0, 23)
    fraction = a & 0x7FFFFF
    if low_bits:
        fraction = fraction >> low_bits << low_bits | rng.getrandbits(low_bits)
    b = encode(1 - (a >> 31), exponent_of(a) + gap, fraction)
    return a, b


def add_tie():
    a = random_sign(random_rank() if rng.random() < 0.5 else random_normal(30, 220))
    gap = rng.randint(1, 24)
    fraction = (1 << 23 | rng.getrandbits(23)) >> gap << gap | (1 << (gap - 1))
    sign = rng.getrandbits(1)
    return a, encode(sign, exponent_of(a) - gap, fraction)


def add_carry():
    exponent = rng.randint(30, 220) if rng.random() < 0.5 else exponent_of(random_rank())
    sign = rng.getrandbits(1)
    pattern = rng.randrange(3)
    if pattern == 0:
        # All-ones significand plus a little over half an ulp
        a = encode(sign, exponent, 0x7FFFFF - rng.choice((0, 0, 1, 2)))
        b = encode(sign, exponent - rng.choice((23, 24, 24, 25)), rng.getrandbits(23))
    elif pattern == 1:
        # Both near all ones, so the sum carries into the next binade first
        a = encode(sign, exponent, 0x7FFFFF - rng.getrandbits(2))
        b = encode(sign, exponent - rng.choice((0, 1)), 0x7FFFFF - rng.getrandbits(2))
    else:
        # A power of two less a trace, which rounds back up to it
        a = encode(sign, exponent, rng.choice((0, 0, 1)))
        b = encode(1 - sign, exponent - rng.randint(25, 40), rng.getrandbits(23))
    return a, b


def add_mixed_ranks():
    return random_sign(random_rank()), random_sign(random_rank())


def add_far():
    a = random_sign(random_normal(40, 220))
    gap = rng.randint(2, 30)
    return a, encode(rng.getrandbits(1), exponent_of(a) - gap, rng.getrandbits(23))


def add_flush():
    a = random_sign(random_normal(1, 4))
    return a, random_sign(random_normal(1, 4))


def drawn_until(kind, source, classify):
    """A source that draws candidates until the exact result is of the given class."""
    def draw():
        while True:
            a, b = source()
            if classify(a, b) == kind:
                return a, b
    return draw


def add_vectors():
    groups = [("corner", None, add_corners())]
    groups.append(("rank, positive", 3000, lambda: (random_rank(), random_rank())))
    groups.append(("rank, mixed signs", 1500, add_mixed_ranks))
    groups.append(("normal range", 2000, lambda: (random_normal(), random_normal())))
    groups.append(("cancellation", 1500, add_cancellation))
    groups.append(("tie candidate", 1000, add_tie))
    groups.append(("carry-out on rounding", 500, drawn_until("carry", add_carry, add_class)))
    groups.append(("far, sticky", 800, add_far))
    groups.append(("flush region", 600, add_flush))
    return expand(groups, fp32.fp_add, add_class)


# ----------------------------------------------------------------------------
# Multiplier vectors
# ----------------------------------------------------------------------------
def product_below_power(top):
    """Significands whose product lies in [top - top / 2^25, top)."""
    while True:
        significand_b = rng.randint(2**23 + 1, 2**24 - 1)
        significand_a = -(-(top - (top >> 25)) // significand_b)
        if 2**23 <= significand_a < 2**24 and significand_a * significand_b < top:
            return significand_a, significand_b


def mul_corners():
    pairs = [
        (0x40000000, 0x40400000), (0xC0000000, 0x40400000), (0x00000000, 0xC0000000),
        (0x80000000, 0x80000000), (0x00400000, 0x7F000000), (0x80400000, 0x7F000000),
        (0x80800000, 0x3F000000), (0x3F7FFFFF, 0x00800000), (0x3F000000, 0x01000000),
        (0x7F7FFFFF, 0x3F800000), (0x7F7FFFFF, 0x40000000), (0xFF000000, 0x7F000000),
        (0x3FFFFFFF, 0x3F800001), (0x3FFFFFFF, 0x3FFFFFFF), (0x3F800000, 0x3F800000),
        (0x00800000, 0x3F800000), (0x00800000, 0x3F7FFFFF), (0x7F7FFFFF, 0x7F7FFFFF),
        (0x00800000, 0x00800000), (0x3F800001, 0x3F800001), (0x3FC00001, 0x3FC00000),
        (0x4F800000, 0x30000000), (0x1F800000, 0x20000000),
    ]
    # The tie 2^22 * (2^25 - 1) at 2^-126 and at two
    tie_a = 31 * 2**19 - 2**23
    tie_b = 8 * 601 * 1801 - 2**23
    for exp_a, exp_b in ((63, 64), (127, 127), (1, 126), (200, 54)):
        pairs.append((encode(0, exp_a, tie_a), encode(0, exp_b, tie_b)))
        pairs.append((encode(1, exp_a, tie_a), encode(0, exp_b, tie_b)))
    return pairs


def mul_rank_degree():
    # Rank times a rounded inverse out-degree
    degree = rng.choice((1, 2, 3, 4, 5, 7, 10, 100)) if rng.random() < 0.2 else rng.randint(1, 4095)
    return random_rank(), fp32.to_bits(1.0 / degree)


def mul_damping():
    return fp32.to_bits(rng.choice((0.85, 0.9, 0.5, 0.99))), random_rank()


def mul_tie():
    # An operand with few significant bits makes exact halves common
    width = rng.randint(1, 6)
    fraction = rng.getrandbits(width) << (23 - width)
    a = encode(0, rng.randint(90, 160), fraction)
    b = encode(0, rng.randint(90, 160), rng.getrandbits(23))
    return random_sign(a), random_sign(b)


def mul_carry():
    significand_a, significand_b = product_below_power(2**47)
    total = rng.randint(2, 380)
    exp_a = rng.randint(max(1, total - 254), min(254, total - 1))
    a = encode(rng.getrandbits(1), exp_a, significand_a)
    return a, encode(rng.getrandbits(1), total - exp_a, significand_b)


def mul_flush():
    # Exponent fields summing near 127 put the product beside 2^-126
    total = rng.choice((125, 126, 127, 127, 128))
    exp_a = rng.randint(1, total - 1)
    if rng.random() < 0.3:
        significand_a, significand_b = product_below_power(2**47)
        return encode(rng.getrandbits(1), exp_a, significand_a), encode(0, total - exp_a, significand_b)
    return random_fraction(exp_a), random_fraction(total - exp_a)


def mul_overflow():
    total = rng.randint(378, 383)
    exp_a = rng.randint(total - 254, 254)
    return random_fraction(exp_a), random_fraction(total - exp_a)


def mul_vectors():
    groups = [("corner", None, mul_corners())]
    groups.append(("rank times inverse degree", 2500, mul_rank_degree))
    groups.append(("damping times sum", 1000, mul_damping))
    groups.append(("normal range", 2000, lambda: (random_normal(), random_normal())))
    groups.append(("tie", 400, drawn_until("tie", mul_tie, mul_class)))
    groups.append(("tie candidate", 300, mul_tie))
    groups.append(("carry-out on rounding", 400, mul_carry))
    groups.append(("flush boundary", 400, mul_flush))
    groups.append(("overflow boundary", 200, mul_overflow))
    return expand(groups, fp32.fp_mul, mul_class)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def expand(groups, operation, classify):
    vectors = []
    summary = []
    for name, count, source in groups:
        pairs = source if count is None else [source() for _ in range(count)]
        vectors.extend((a, b, operation(a, b)) for a, b in pairs)
        summary.append((name, len(pairs)))
    classes = {}
    for a, b, _ in vectors:
        kind = classify(a, b)
        classes[kind] = classes.get(kind, 0) + 1
    return vectors, summary, classes


def write(name, vectors):
    path = root / "tests" / "cases" / name
    rule = "// " + "-" * 76
    lines = [rule, f"// {name} : generated by tests/unit/gen_fp_vectors.py", rule,
             "// operand a, operand b, expected result"]
    lines += [f"{a:08x}_{b:08x}_{result:08x}" for a, b, result in vectors]
    path.write_text("\n".join(lines) + "\n")
    return path


for unit, build in (("add", add_vectors), ("mul", mul_vectors)):
    vectors, summary, classes = build()
    path = write(f"fp_{unit}_vectors.hex", vectors)
    groups = ", ".join(f"{name} {count}" for name, count in summary)
    results = ", ".join(f"{kind} {count}" for kind, count in sorted(classes.items()))
    print(f"{path.relative_to(root)}: {len(vectors)} vectors ({groups})")
    print(f"  exact results by class: {results}")
