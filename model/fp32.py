# ----------------------------------------------------------------------------
# fp32.py : bit-exact FP32 add and multiply of the engine
# ----------------------------------------------------------------------------
# Infinity and NaN inputs are outside the specification. They are computed as
# if their exponent field were an ordinary one.

import struct

SIGN_BIT = 1 << 31
EXP_MASK = 0xFF
FRAC_BITS = 23
FRAC_MASK = (1 << FRAC_BITS) - 1
POSITIVE_INFINITY = 0x7F800000
# value = significand * 2^(exponent field - BIAS_SHIFT), significand of 24 bits
BIAS_SHIFT = 127 + FRAC_BITS


# ----------------------------------------------------------------------------
# Conversions
# ----------------------------------------------------------------------------
def to_bits(value):
    """Encoding of a host float, rounded to binary32 by the host."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def from_bits(bits):
    """Host float of a binary32 encoding."""
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


# ----------------------------------------------------------------------------
# Fields
# ----------------------------------------------------------------------------
def unpack(bits):
    """Sign, exponent field and significand; zero significand for zero and subnormal."""
    sign = (bits >> 31) & 1
    exponent = (bits >> FRAC_BITS) & EXP_MASK
    if exponent == 0:
        return sign, 0, 0
    return sign, exponent, (1 << FRAC_BITS) | (bits & FRAC_MASK)


def zero(sign):
    return sign << 31


def round_pack(sign, magnitude, scale):
    """Encode sign * magnitude * 2^scale, magnitude a positive integer."""
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        scale += shift
    else:
        kept = magnitude << (24 - width)
        scale -= 24 - width

    exponent = scale + BIAS_SHIFT
    if exponent < 1:
        return zero(sign)
    if exponent > 254:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | (exponent << FRAC_BITS) | (kept & FRAC_MASK)


# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------
def fp_add(a, b):
    """Sum of two encodings."""
    sign_a, exp_a, sig_a = unpack(a)
    sign_b, exp_b, sig_b = unpack(b)

    # Both operands are exact integers times 2^(min exponent), so the sum is exact.
    base = min(exp_a, exp_b)
    value_a = sig_a << (exp_a - base)
    value_b = sig_b << (exp_b - base)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)

    if total == 0:
        return zero(sign_a & sign_b)
    sign = 1 if total < 0 else 0
    return round_pack(sign, abs(total), base - BIAS_SHIFT)


def fp_mul(a, b):
    """Product of two encodings."""
    sign_a, exp_a, sig_a = unpack(a)
    sign_b, exp_b, sig_b = unpack(b)
    sign = sign_a ^ sign_b
    if sig_a == 0 or sig_b == 0:
        return zero(sign)
    return round_pack(sign, sig_a * sig_b, exp_a + exp_b - 2 * BIAS_SHIFT)


def fp_abs(a):
    return a & ~SIGN_BIT & 0xFFFFFFFF


def fp_negate(a):
    return a ^ SIGN_BIT
