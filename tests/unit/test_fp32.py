#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_fp32.py : self-test of the FP32 reference model
# ----------------------------------------------------------------------------
import math
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fp32  # noqa: E402

MIN_NORMAL = Fraction(1, 2**126)
MAX_FINITE = Fraction(2**24 - 1, 2**23) * 2**127

failures = 0
checks = 0


def check(name, got, expected):
    global failures, checks
    checks += 1
    if got != expected:
        failures += 1
        if failures <= 20:
            print(f"FAIL {name}: got {got:08x} expected {expected:08x}")


# ----------------------------------------------------------------------------
# Independent references
# ----------------------------------------------------------------------------
def host_add(a, b):
    """IEEE result by the host, or None where the engine's rules differ from IEEE."""
    return host_result(fp32.from_bits(a) + fp32.from_bits(b))


def host_mul(a, b):
    return host_result(fp32.from_bits(a) * fp32.from_bits(b))


def host_result(value):
    # Double rounding through binary64 is exact for one add or multiply of binary32.
    try:
        bits = struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return (0x80000000 if value < 0 else 0) | 0x7F800000
    exponent = (bits >> 23) & 0xFF
    if exponent == 0 and bits & 0x7FFFFFFF:
        return None
    if exponent == 1:
        return None
    return bits


def exact_value(bits):
    sign, exponent, significand = fp32.unpack(bits)
    value = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def fraction_round(sign, value):
    """Rounding of an exact nonzero magnitude by the engine's rules, using fractions."""
    scale = math.floor(math.log2(value))
    while Fraction(2) ** scale > value:
        scale -= 1
    while Fraction(2) ** (scale + 1) <= value:
        scale += 1
    kept = round(value / Fraction(2) ** (scale - 23))
    rounded = kept * Fraction(2) ** (scale - 23)
    if rounded < MIN_NORMAL:
        return sign << 31
    if rounded > MAX_FINITE:
        return (sign << 31) | 0x7F800000
    if kept == 2**24:
        kept //= 2
        scale += 1
    return (sign << 31) | ((scale + 127) << 23) | (kept - 2**23)


def fraction_add(a, b):
    total = exact_value(a) + exact_value(b)
    if total == 0:
        return ((a >> 31) & (b >> 31)) << 31
    return fraction_round(1 if total < 0 else 0, abs(total))


def fraction_mul(a, b):
    sign = ((a ^ b) >> 31) & 1
    product = exact_value(a) * exact_value(b)
    if product == 0:
        return sign << 31
    return fraction_round(sign, abs(product))


# ----------------------------------------------------------------------------
# Operand sources
# ----------------------------------------------------------------------------
def random_normal(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def random_rank(rng):
    # PageRank ranks and sums, 1e-6 to 10, every mantissa bit random
    exponent = rng.randint(fp32.to_bits(1e-6) >> 23, fp32.to_bits(10.0) >> 23)
    return (exponent << 23) | rng.getrandbits(23)


# ----------------------------------------------------------------------------
# Conversions
# ----------------------------------------------------------------------------
for value in (0.0, 1.0, -2.5, 0.15, 3.0e38):
    check(f"round trip {value}", fp32.to_bits(fp32.from_bits(fp32.to_bits(value))), fp32.to_bits(value))
check("to_bits 1.0", fp32.to_bits(1.0), 0x3F800000)
check("from_bits sign", fp32.to_bits(fp32.from_bits(0xC0200000)), 0xC0200000)

# ----------------------------------------------------------------------------
# Hand-made corner cases
# ----------------------------------------------------------------------------
corners_add = [
    ("tie to even, stays", 0x3F800000, 0x33800000, 0x3F800000),
    ("tie to even, rounds up", 0x3F800001, 0x33800000, 0x3F800002),
    ("above tie rounds up", 0x3F800000, 0x33800001, 0x3F800001),
    ("carry-out on rounding", 0x3FFFFFFF, 0x33800000, 0x40000000),
    ("carry-out on addition", 0x3FC00000, 0x3FC00000, 0x40400000),
    ("subtraction tie", 0x3F800001, 0xB3800000, 0x3F800000),
    ("far subtraction below one", 0x3F800000, 0xB3000001, 0x3F7FFFFF),
    ("cancellation to +0", 0x3FA00000, 0xBFA00000, 0x00000000),
    ("cancellation to +0, negative first", 0xBFA00000, 0x3FA00000, 0x00000000),
    ("(-0) + (-0)", 0x80000000, 0x80000000, 0x80000000),
    ("(+0) + (-0)", 0x00000000, 0x80000000, 0x00000000),
    ("(-0) + (+0)", 0x80000000, 0x00000000, 0x00000000),
    ("zero plus value", 0x00000000, 0xBF800000, 0xBF800000),
    ("near cancellation exact", 0x3F800001, 0xBF800000, 0x34000000),
    ("near cancellation, one bit apart", 0x40000000, 0xBFFFFFFF, 0x34000000),
    ("just below 2^-126 flushes", 0x01000000, 0x80800001, 0x00000000),
    ("just below 2^-126 flushes, negative", 0x81000000, 0x00800001, 0x80000000),
    ("difference of exactly 2^-126", 0x01000000, 0x80800000, 0x00800000),
    ("cancellation of normals at 2^-126", 0x00800001, 0x80800000, 0x00000000),
    ("subnormal reads as zero", 0x007FFFFF, 0x00800000, 0x00800000),
    ("subnormals of opposite sign", 0x807FFFFF, 0x00000001, 0x00000000),
    ("negative subnormals", 0x807FFFFF, 0x80000001, 0x80000000),
    ("negative subnormal and -0", 0x80400000, 0x80000000, 0x80000000),
    ("rounding overflow to infinity", 0x7F7FFFFF, 0x73000000, 0x7F800000),
    ("below overflow tie stays finite", 0x7F7FFFFE, 0x73000000, 0x7F7FFFFE),
    ("sum overflow to infinity", 0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    ("operand far below sticky only", 0x3F800000, 0x00800000, 0x3F800000),
    ("exponent gap of 25", 0x3F800000, 0xB2800000, 0x3F800000),
    ("exponent gap of 25 plus", 0x3F800000, 0xB2800001, 0x3F800000),
    ("exponent gap of 24, tie below", 0x3F800000, 0xB3000000, 0x3F800000),
    ("exponent gap of 24, above tie below", 0x3F800000, 0xB3000001, 0x3F7FFFFF),
]

corners_mul = [
    ("exact product", 0x40000000, 0x40400000, 0x40C00000),
    ("sign of product", 0xC0000000, 0x40400000, 0xC0C00000),
    ("zero times negative", 0x00000000, 0xC0000000, 0x80000000),
    ("-0 times -0", 0x80000000, 0x80000000, 0x00000000),
    ("subnormal reads as zero", 0x00400000, 0x7F000000, 0x00000000),
    ("negative subnormal reads as -0", 0x80400000, 0x7F000000, 0x80000000),
    ("flushed product keeps sign", 0x80800000, 0x3F000000, 0x80000000),
    ("just below 2^-126 flushes", 0x3F7FFFFF, 0x00800000, 0x00000000),
    ("exactly 2^-126", 0x3F000000, 0x01000000, 0x00800000),
    ("largest product below overflow", 0x7F7FFFFF, 0x3F800000, 0x7F7FFFFF),
    ("overflow to infinity", 0x7F7FFFFF, 0x40000000, 0x7F800000),
    ("negative overflow", 0xFF000000, 0x7F000000, 0xFF800000),
    ("rounds down to two", 0x3FFFFFFF, 0x3F800001, 0x40000000),
]


def product_just_below_power():
    """Significands whose product P satisfies 2^47 - 2^22 <= P < 2^47, the tie first."""
    # 2^22 * (2^25 - 1) = (31 * 2^19) * (8 * 601 * 1801) is the tie itself.
    found = [(31 * 2**19, 8 * 601 * 1801)]
    for significand_b in range(2**23 + 1, 2**23 + 4000):
        significand_a = -(-(2**47 - 2**22) // significand_b)
        if significand_a < 2**24 and significand_a * significand_b < 2**47:
            found.append((significand_a, significand_b))
            if len(found) == 8:
                break
    return found


# Exponent fields 63 and 64 scale P / 2^47 to just below 2^-126, and 127 and 127 to just below 2.
for significand_a, significand_b in product_just_below_power():
    fraction_a = significand_a - 2**23
    fraction_b = significand_b - 2**23
    name = f"{significand_a:x} x {significand_b:x}"
    a = (63 << 23) | fraction_a
    b = (64 << 23) | fraction_b
    corners_mul.append((f"rounds up to 2^-126 ({name})", a, b, 0x00800000))
    corners_mul.append((f"negative rounds up to 2^-126 ({name})", a | 0x80000000, b, 0x80800000))
    a = (127 << 23) | fraction_a
    b = (127 << 23) | fraction_b
    corners_mul.append((f"carry-out on rounding ({name})", a, b, 0x40000000))

for name, a, b, expected in corners_add:
    check(f"add {name}", fp32.fp_add(a, b), expected)
    check(f"add {name} (fraction reference)", fraction_add(a, b), expected)
    check(f"add {name} (swapped)", fp32.fp_add(b, a), expected)

for name, a, b, expected in corners_mul:
    check(f"mul {name}", fp32.fp_mul(a, b), expected)
    check(f"mul {name} (fraction reference)", fraction_mul(a, b), expected)
    check(f"mul {name} (swapped)", fp32.fp_mul(b, a), expected)

# ----------------------------------------------------------------------------
# Random operands against the host where the rules agree with IEEE
# ----------------------------------------------------------------------------
rng = random.Random(1)
host_compared = 0
sources = [
    ("rank", random_rank, random_rank),
    ("normal", random_normal, random_normal),
    ("rank and normal", random_rank, random_normal),
]
for label, first, second in sources:
    for _ in range(40000):
        a = first(rng)
        b = second(rng)
        expected = host_add(a, b)
        if expected is not None:
            host_compared += 1
            check(f"host add {label} {a:08x} {b:08x}", fp32.fp_add(a, b), expected)
        expected = host_mul(a, b)
        if expected is not None:
            host_compared += 1
            check(f"host mul {label} {a:08x} {b:08x}", fp32.fp_mul(a, b), expected)

# Near cancellation: same or adjacent exponents, opposite signs
for _ in range(40000):
    a = random_rank(rng)
    shift = rng.choice((-1, 0, 0, 1))
    b = 0x80000000 | ((((a >> 23) + shift) & 0xFF) << 23) | rng.getrandbits(rng.choice((3, 10, 23)))
    expected = host_add(a, b)
    if expected is not None:
        host_compared += 1
        check(f"host cancellation {a:08x} {b:08x}", fp32.fp_add(a, b), expected)

# ----------------------------------------------------------------------------
# Random operands near both ends of the range against the fraction reference
# ----------------------------------------------------------------------------
fraction_compared = 0
for _ in range(20000):
    a = random_normal(rng, 1, 40)
    b = random_normal(rng, 1, 40)
    check(f"fraction add low {a:08x} {b:08x}", fp32.fp_add(a, b), fraction_add(a, b))
    a = random_normal(rng, 1, 80)
    b = random_normal(rng, 40, 90)
    check(f"fraction mul low {a:08x} {b:08x}", fp32.fp_mul(a, b), fraction_mul(a, b))
    a = random_normal(rng, 180, 254)
    b = random_normal(rng, 180, 254)
    check(f"fraction mul high {a:08x} {b:08x}", fp32.fp_mul(a, b), fraction_mul(a, b))
    fraction_compared += 3

print(f"test_fp32: {checks} checks, {host_compared} against the host, "
      f"{fraction_compared} against fractions, {failures} failed")
if failures:
    print("test_fp32: FAIL")
    sys.exit(1)
print("test_fp32: PASS")
