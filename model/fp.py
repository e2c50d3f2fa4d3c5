#!/usr/bin/env python3
# FP32 and BF16 arithmetic

import random
import struct
import sys

MASK32 = 0xFFFFFFFF
SIGN = 0x80000000
CANONICAL_NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000
HALF = 0x3F000000
ONE_AND_HALF = 0x3FC00000
INVSQRT_MAGIC = 0x5F3759DF


def is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x007FFFFF) != 0


def is_inf(x):
    return (x & 0x7FFFFFFF) == 0x7F800000


def is_zero_or_subnormal(x):
    return (x & 0x7F800000) == 0


def pack(sign, significand, exponent):
    """Round sign * significand * 2^exponent to FP32 bits.

    The significand is an exact non-negative integer. Rounding is to nearest
    even on a 24-bit significand with an unbounded exponent, and the flush and
    overflow follow that rounding.
    """
    sign_bit = SIGN if sign else 0
    if significand == 0:
        return sign_bit

    # Round to 24 bits
    length = significand.bit_length()
    if length > 24:
        shift = length - 24
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        halfway = 1 << (shift - 1)
        if rest > halfway or (rest == halfway and (kept & 1)):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = significand << (24 - length)
        exponent -= 24 - length

    # Flush or overflow on the rounded value
    unbiased = exponent + 23
    if unbiased < -126:
        return sign_bit
    if unbiased > 127:
        return sign_bit | POS_INF
    return sign_bit | ((unbiased + 127) << 23) | (kept - (1 << 23))


def unpack(x):
    """Return (sign, significand, exponent) of a normal FP32 value."""
    biased = (x >> 23) & 0xFF
    return x >> 31, (x & 0x007FFFFF) | 0x00800000, biased - 150


def flush_input(x):
    """Read a subnormal input as a zero of the same sign."""
    if is_zero_or_subnormal(x):
        return x & SIGN
    return x


def add(x, y):
    x &= MASK32
    y &= MASK32
    if is_nan(x) or is_nan(y):
        return CANONICAL_NAN
    x = flush_input(x)
    y = flush_input(y)

    # Handle infinities
    if is_inf(x) and is_inf(y):
        return x if x == y else CANONICAL_NAN
    if is_inf(x):
        return x
    if is_inf(y):
        return y

    # Handle zeros
    if (x & 0x7FFFFFFF) == 0 and (y & 0x7FFFFFFF) == 0:
        return x & y
    if (x & 0x7FFFFFFF) == 0:
        return y
    if (y & 0x7FFFFFFF) == 0:
        return x

    # Add exactly on a common exponent
    sign_x, sig_x, exp_x = unpack(x)
    sign_y, sig_y, exp_y = unpack(y)
    exponent = min(exp_x, exp_y)
    value_x = sig_x << (exp_x - exponent)
    value_y = sig_y << (exp_y - exponent)
    total = (-value_x if sign_x else value_x) + (-value_y if sign_y else value_y)
    if total == 0:
        return 0
    return pack(1 if total < 0 else 0, abs(total), exponent)


def sub(x, y):
    return add(x, (y & MASK32) ^ SIGN)


def mul(x, y):
    x &= MASK32
    y &= MASK32
    if is_nan(x) or is_nan(y):
        return CANONICAL_NAN
    x = flush_input(x)
    y = flush_input(y)
    sign_bit = (x ^ y) & SIGN
    zero_x = (x & 0x7FFFFFFF) == 0
    zero_y = (y & 0x7FFFFFFF) == 0

    # Handle infinities and zeros
    if is_inf(x) or is_inf(y):
        if zero_x or zero_y:
            return CANONICAL_NAN
        return sign_bit | POS_INF
    if zero_x or zero_y:
        return sign_bit

    # Multiply exactly
    _, sig_x, exp_x = unpack(x)
    _, sig_y, exp_y = unpack(y)
    return pack(sign_bit >> 31, sig_x * sig_y, exp_x + exp_y)


def widen(h):
    return (h & 0xFFFF) << 16


def trunc(x):
    return (x >> 16) & 0xFFFF


def round_bf16(x):
    """Round FP32 bits to BF16 by round to nearest even (revision B)."""
    upper = (x >> 16) & 0xFFFF
    guard = (x >> 15) & 1
    sticky = (x & 0x7FFF) != 0
    if guard and ((upper & 1) or sticky):
        upper = (upper + 1) & 0xFFFF
    return upper


def invsqrt(s):
    s &= MASK32
    if (s & 0x7FFFFFFF) == 0 or s == POS_INF:
        return 0
    if is_nan(s):
        return CANONICAL_NAN
    y = (INVSQRT_MAGIC - (s >> 1)) & MASK32
    for _ in range(3):
        t = mul(mul(s, y), y)
        u = sub(ONE_AND_HALF, mul(HALF, t))
        y = mul(y, u)
    return y


def to_float(x):
    """Value of FP32 bits as a Python float, for printing and checks."""
    return struct.unpack("<f", struct.pack("<I", x & MASK32))[0]


def from_float(value):
    """FP32 bits of a Python float, rounded by the host (normal range only)."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


# Generate test vectors

def special_values():
    values = [
        0x00000000, 0x80000000,
        0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000,
        0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
        0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x7F000000, 0x7E800000,
        0x7F800000, 0xFF800000,
        0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x7FFFFFFF,
        0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x33800000,
        0x34000000, 0x1F800000, 0x1F000000, 0x20000000, 0x5F800000,
        0x5F000000, 0x60000000,
    ]
    return values


def random_fp32(rng):
    choice = rng.random()
    if choice < 0.5:
        exponent = rng.randint(100, 154)
    elif choice < 0.8:
        exponent = rng.randint(1, 254)
    else:
        exponent = rng.choice([0, 1, 2, 63, 64, 65, 126, 127, 189, 190, 191, 253, 254, 255])
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def random_bf16(rng):
    return random_fp32(rng) & 0xFFFF0000


def add_pair(rng, specials):
    kind = rng.random()
    if kind < 0.4:
        return random_fp32(rng), random_fp32(rng)
    if kind < 0.55:
        return rng.choice(specials), rng.choice(specials + [random_fp32(rng)])
    if kind < 0.7:
        # Cancel nearly equal magnitudes
        x = random_fp32(rng)
        y = (x ^ SIGN) + rng.randint(-3, 3)
        return x, y & MASK32
    if kind < 0.8:
        # Add half an ulp, or one and a half, to make a tie
        x = random_fp32(rng) & 0x7FFFFFFF
        biased = (x >> 23) & 0xFF
        if not 26 <= biased <= 254:
            biased = rng.randint(26, 254)
            x = (biased << 23) | (x & 0x007FFFFF)
        y = ((biased - 24) << 23) | rng.choice([0, 0x400000])
        sign = rng.getrandbits(1) << 31
        return x | sign, y | (sign if rng.random() < 0.7 else sign ^ SIGN)
    if kind < 0.9:
        # Sum near overflow
        x = 0x7F000000 | rng.getrandbits(23)
        y = rng.choice([0x7F000000, 0x7E800000, 0x73800000, 0x73000000]) | rng.getrandbits(23)
        sign = rng.getrandbits(1) << 31
        return x | sign, y | sign
    # Subtract down to about 2^-126
    x = (rng.randint(1, 3) << 23) | rng.getrandbits(23)
    y = (x & 0x7FFFFFFF) - rng.randint(1, 1 << 22)
    return x, (y | SIGN) & MASK32


def mul_pair(rng, specials):
    kind = rng.random()
    if kind < 0.4:
        return random_fp32(rng), random_fp32(rng)
    if kind < 0.55:
        return rng.choice(specials), rng.choice(specials + [random_fp32(rng)])
    if kind < 0.7:
        # Make a tie, since (1 + m 2^-23) * 1.5 with m odd leaves exactly half an ulp
        mantissa = rng.getrandbits(22) << 1 | 1
        biased_x = rng.randint(64, 190)
        biased_y = rng.randint(64, 190)
        x = (biased_x << 23) | mantissa
        y = (biased_y << 23) | 0x400000
        return x | (rng.getrandbits(1) << 31), y | (rng.getrandbits(1) << 31)
    if kind < 0.85:
        # Multiply to about 2^-126
        biased_x = rng.randint(1, 126)
        biased_y = 127 - biased_x + rng.randint(-1, 0)
        biased_y = max(1, biased_y)
        x = (biased_x << 23) | rng.getrandbits(23)
        y = (biased_y << 23) | rng.getrandbits(23)
        return x | (rng.getrandbits(1) << 31), y | (rng.getrandbits(1) << 31)
    # Multiply to about 2^128
    biased_x = rng.randint(128, 254)
    biased_y = 254 - biased_x + 127 + rng.randint(-1, 1)
    biased_y = min(254, max(1, biased_y))
    x = (biased_x << 23) | rng.getrandbits(23)
    y = (biased_y << 23) | rng.getrandbits(23)
    return x | (rng.getrandbits(1) << 31), y | (rng.getrandbits(1) << 31)


def bf16_pair(rng, specials):
    x, y = mul_pair(rng, specials)
    if rng.random() < 0.3:
        x, y = random_bf16(rng), random_bf16(rng)
    return x & 0xFFFF0000, y & 0xFFFF0000


def vectors(operation, count, seed):
    rng = random.Random(seed)
    specials = special_values()
    lines = []
    for _ in range(count):
        if operation == "add":
            x, y = add_pair(rng, specials)
            result = add(x, y)
        elif operation == "mul":
            x, y = mul_pair(rng, specials)
            result = mul(x, y)
        elif operation == "bf16mul":
            x, y = bf16_pair(rng, specials)
            result = mul(x, y)
        else:
            raise SystemExit(f"unknown operation {operation} (add, mul, bf16mul)")
        lines.append(f"{x:08x} {y:08x} {result:08x}")
    return lines


def main(argv):
    if len(argv) != 5 or argv[1] != "vectors":
        sys.stderr.write("usage: fp.py vectors add|mul|bf16mul COUNT SEED\n")
        return 2
    for line in vectors(argv[2], int(argv[3]), int(argv[4])):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
