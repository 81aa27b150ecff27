#!/usr/bin/env python3
import argparse
import random
from fractions import Fraction
from pathlib import Path

SEED = 20480
QNAN = 0x7FC00000
MAX_FINITE = 0x7F7FFFFF
SMALLEST_NORMAL = Fraction(1, 2**126)
SUBNORMAL_UNIT = Fraction(1, 2**149)


# BIT FIELDS

def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def is_nan(bits):
    _, exponent, fraction = fields(bits)
    return exponent == 0xFF and fraction != 0


def is_inf(bits):
    _, exponent, fraction = fields(bits)
    return exponent == 0xFF and fraction == 0


def exact_value(bits):
    sign, exponent, fraction = fields(bits)
    if exponent == 0:
        magnitude = fraction * SUBNORMAL_UNIT
    else:
        magnitude = ((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


# ROUNDING

def round_half_even(value):
    whole = value.numerator // value.denominator
    remainder = value - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    return whole


def encode(value, zero_sign):
    if value == 0:
        return pack(zero_sign, 0, 0)
    sign = 1 if value < 0 else 0
    magnitude = abs(value)

    # Subnormal range, where a carry into 2^23 gives the smallest normal encoding.
    if magnitude < SMALLEST_NORMAL:
        units = round_half_even(magnitude / SUBNORMAL_UNIT)
        return (sign << 31) | units

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    significand = round_half_even(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent > 127:
        return pack(sign, 0xFF, 0)
    return pack(sign, exponent + 127, significand - (1 << 23))


# The sum is rounded once from the exact rational a + b, never through host floats.
def fp32_add(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_inf(a) and is_inf(b):
        return a if a == b else QNAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    zero_sign = (a >> 31) & (b >> 31)
    return encode(exact_value(a) + exact_value(b), zero_sign)


# OPERAND CLASSES

class Vectors:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.pairs = []

    def add(self, a, b):
        self.pairs.append((a & 0xFFFFFFFF, b & 0xFFFFFFFF))

    def both_orders(self, a, b):
        self.add(a, b)
        self.add(b, a)

    def sign(self):
        return self.rng.getrandbits(1)

    def fraction(self):
        return self.rng.getrandbits(23)

    def normal(self, low=1, high=254):
        return pack(self.sign(), self.rng.randint(low, high), self.fraction())

    def subnormal(self):
        return pack(self.sign(), 0, self.rng.randint(1, (1 << 23) - 1))


def build(seed):
    vectors = Vectors(seed)
    rng = vectors.rng

    # random normals over the whole range
    for _ in range(300):
        vectors.add(vectors.normal(), vectors.normal())

    # close exponents, where alignment keeps most bits
    for _ in range(300):
        a = vectors.normal(30, 224)
        exponent = (a >> 23) & 0xFF
        b = pack(vectors.sign(), exponent - rng.randint(-3, 30), vectors.fraction())
        vectors.add(a, b)

    # subnormals
    for _ in range(80):
        vectors.add(vectors.subnormal(), vectors.subnormal())
    for _ in range(60):
        high = (1 << 22) + rng.getrandbits(22)
        vectors.add(pack(0, 0, high), pack(0, 0, (1 << 23) - high + rng.randint(0, 1 << 22)))
        vectors.add(pack(1, 0, high), pack(1, 0, (1 << 23) - high + rng.randint(0, 1 << 22)))
    for _ in range(60):
        vectors.both_orders(vectors.subnormal(), vectors.normal(1, 30))
    vectors.add(pack(0, 0, 0x7FFFFF), pack(0, 0, 1))
    vectors.add(pack(1, 1, 0), pack(0, 0, 1))
    vectors.add(pack(0, 1, 0), pack(1, 0, 0x7FFFFF))
    vectors.add(pack(0, 0, 1), pack(0, 0, 1))

    # infinities
    infinities = [pack(0, 0xFF, 0), pack(1, 0xFF, 0)]
    others = infinities + [0, pack(1, 0, 0), MAX_FINITE, pack(1, 0xFE, 0x7FFFFF), pack(0, 0, 1)]
    for infinity in infinities:
        for other in others:
            vectors.both_orders(infinity, other)
    for _ in range(10):
        vectors.both_orders(infinities[vectors.sign()], vectors.normal())

    # quiet and signalling NaNs
    nans = [QNAN, 0xFFC00000, 0x7F800001, 0xFF800001, 0x7FBFFFFF, 0x7FFFFFFF, 0x7FA00000]
    for nan in nans:
        for other in [0, pack(1, 0, 0), infinities[0], infinities[1], QNAN, 0x7F800001,
                      vectors.normal(), vectors.subnormal()]:
            vectors.both_orders(nan, other)

    # signed zeros
    zeros = [0, pack(1, 0, 0)]
    for left in zeros:
        for right in zeros:
            vectors.add(left, right)
    for _ in range(10):
        vectors.both_orders(zeros[vectors.sign()], vectors.normal())
        vectors.both_orders(zeros[vectors.sign()], vectors.subnormal())

    # x + -x
    for _ in range(50):
        value = vectors.normal()
        vectors.add(value, value ^ 0x80000000)
        value = vectors.subnormal()
        vectors.add(value, value ^ 0x80000000)

    # Ties, just below and just above, for every distance d from the last kept bit of a to
    # the bits of b that fall off, both parities of a and both effective operations.
    for distance in range(0, 27):
        for parity in (0, 1):
            for sticky in (-1, 0, 1):
                for opposite in (0, 1):
                    for _ in range(2):
                        exponent = rng.randint(40, 200)
                        sign = vectors.sign()
                        a = pack(sign, exponent, (vectors.fraction() & ~1) | parity)
                        low_bits = min(distance, 24)
                        significand = (1 << 23) | rng.getrandbits(23)
                        if low_bits > 0:
                            significand &= ~((1 << low_bits) - 1)
                            significand |= 1 << (low_bits - 1)
                            significand += sticky
                            significand = max(min(significand, (1 << 24) - 1), 1 << 23)
                        b = pack(sign ^ opposite, exponent - distance, significand - (1 << 23))
                        vectors.add(a, b)

    # ties into the exponent carry
    for _ in range(20):
        exponent = rng.randint(25, 253)
        vectors.add(pack(0, exponent, 0x7FFFFF), pack(0, exponent - 24, 0))
        vectors.add(pack(1, exponent, 0x7FFFFF), pack(1, exponent - 24, 0x000001))

    # overflow to infinity
    half_ulp_of_max = pack(0, 0xFE - 24, 0)
    vectors.both_orders(MAX_FINITE, MAX_FINITE)
    vectors.both_orders(MAX_FINITE, half_ulp_of_max)
    vectors.both_orders(MAX_FINITE, half_ulp_of_max - 1)
    vectors.both_orders(MAX_FINITE | 0x80000000, half_ulp_of_max | 0x80000000)
    vectors.both_orders(MAX_FINITE | 0x80000000, (half_ulp_of_max - 1) | 0x80000000)
    for _ in range(20):
        vectors.add(vectors.normal(253, 254) & 0x7FFFFFFF, vectors.normal(253, 254) & 0x7FFFFFFF)
        vectors.add(vectors.normal(253, 254) | 0x80000000, vectors.normal(253, 254) | 0x80000000)

    # massive cancellation
    for _ in range(80):
        a = vectors.normal(2, 253)
        step = rng.randint(1, 1 << rng.randint(0, 12))
        b = ((a + step) if rng.getrandbits(1) else (a - step)) & 0x7FFFFFFF
        vectors.add(a, b | ((a & 0x80000000) ^ 0x80000000))
    for _ in range(40):
        exponent = rng.randint(2, 254)
        a = pack(0, exponent, rng.randint(0, 7))
        b = pack(1, exponent - 1, 0x7FFFFF - rng.randint(0, 7))
        vectors.both_orders(a, b)

    return vectors.pairs


def main():
    parser = argparse.ArgumentParser(description="Write the FP32 add vectors.")
    parser.add_argument("--out", default=str(Path(__file__).parent / "cases" / "fp32_add_vectors.hex"))
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()

    pairs = build(arguments.seed)
    lines = [f"// Generated by tests/gen_fp32_vectors.py (seed {arguments.seed}), do not edit.",
             f"// {len(pairs)} vectors, each a_b_sum in hex."]
    for a, b in pairs:
        lines.append(f"{a:08x}_{b:08x}_{fp32_add(a, b):08x}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
