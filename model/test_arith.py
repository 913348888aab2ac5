#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_arith.py : checks of the arithmetic model against exact fractions
# -----------------------------------------------------------------------------

import random
import struct
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, __file__.rsplit("/", 1)[0])

import cgra_arith as arith


# -----------------------------------------------------------------------------
# Independent reference
# -----------------------------------------------------------------------------

def bf16_value(bits):
    exponent = (bits >> 7) & 0xFF
    value = Fraction(128 + (bits & 0x7F), 1) * Fraction(2) ** (exponent - 134)
    return -value if bits >> 15 else value


def fp32_value(bits):
    exponent = (bits >> 23) & 0xFF
    value = Fraction((1 << 23) + (bits & 0x7FFFFF), 1) * Fraction(2) ** (exponent - 150)
    return -value if bits >> 31 else value


def fp32_of_fraction(value):
    """Nearest-even FP32 of a nonzero fraction by search, with zero flush."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= Fraction(2) ** (exponent + 24):
        exponent += 1
    while magnitude < Fraction(2) ** (exponent + 23):
        exponent -= 1
    scaled = magnitude / Fraction(2) ** exponent
    quotient = scaled.numerator // scaled.denominator
    remainder = scaled - quotient
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and quotient % 2):
        quotient += 1
    rounded = quotient * Fraction(2) ** exponent
    if rounded >= Fraction(2) ** 128:
        return 0xFF800000 if sign else 0x7F800000
    if rounded < Fraction(2) ** -126:
        return 0x80000000 if sign else 0
    if quotient == 1 << 24:
        quotient >>= 1
        exponent += 1
    return (sign << 31) | ((exponent + 150) << 23) | (quotient & 0x7FFFFF)


def random_bf16(generator):
    return (generator.getrandbits(1) << 15) | (generator.randrange(1, 255) << 7) | generator.getrandbits(7)


# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

class FmaTest(unittest.TestCase):

    def test_specials(self):
        one = 0x3F80
        self.assertEqual(arith.fma(0x7FC1, one, 0), arith.CANONICAL_NAN)
        self.assertEqual(arith.fma(one, one, 0x7F800001), arith.CANONICAL_NAN)
        self.assertEqual(arith.fma(0x7F80, 0x0000, 0), arith.CANONICAL_NAN)
        self.assertEqual(arith.fma(0x7F80, 0x0001, 0), arith.CANONICAL_NAN)
        self.assertEqual(arith.fma(0x7F80, one, 0xFF800000), arith.CANONICAL_NAN)
        self.assertEqual(arith.fma(0x7F80, 0xBF80, 0x7F800000), arith.CANONICAL_NAN)
        self.assertEqual(arith.fma(0x7F80, one, 0x7F800000), 0x7F800000)
        self.assertEqual(arith.fma(0xFF80, one, 0x3F800000), 0xFF800000)
        self.assertEqual(arith.fma(one, one, 0xFF800000), 0xFF800000)

    def test_zeros(self):
        self.assertEqual(arith.fma(0x8000, 0x3F80, 0x80000000), 0x80000000)
        self.assertEqual(arith.fma(0x8000, 0x3F80, 0x00000000), 0x00000000)
        self.assertEqual(arith.fma(0x0000, 0x3F80, 0x80000000), 0x00000000)
        self.assertEqual(arith.fma(0x8001, 0x3F80, 0x80000001), 0x80000000)
        self.assertEqual(arith.fma(0x3F80, 0x3F80, 0xBF800000), 0x00000000)
        self.assertEqual(arith.fma(0xBF80, 0x3F80, 0x3F800000), 0x00000000)

    def test_flush_and_overflow(self):
        # 2^-64 * 2^-64 = 2^-128 is below the normal range
        self.assertEqual(arith.fma(0x1F80, 0x1F80, 0), 0)
        self.assertEqual(arith.fma(0x9F80, 0x1F80, 0), 0x80000000)
        # 2^64 * 2^64 = 2^128 overflows
        self.assertEqual(arith.fma(0x5F80, 0x5F80, 0), 0x7F800000)
        self.assertEqual(arith.fma(0xDF80, 0x5F80, 0), 0xFF800000)
        # largest normal plus half an ulp is a tie that rounds up to 2^128
        self.assertEqual(arith.fma(0x3F80, 0x3F80, 0x7F7FFFFF), 0x7F7FFFFF)
        self.assertEqual(arith.fma(0x7300, 0x3F80, 0x7F7FFFFF), 0x7F800000)
        self.assertEqual(arith.fma(0x72FF, 0x3F80, 0x7F7FFFFF), 0x7F7FFFFF)

    def test_underflow_boundary(self):
        # 2^-126 - 2^-151 is a tie that rounds up to the smallest normal
        self.assertEqual(arith.fma(0x9980, 0x1A00, 0x00800000), 0x00800000)
        # 2^-126 - 2^-150 is exact and below the normal range
        self.assertEqual(arith.fma(0x9980, 0x1A80, 0x00800000), 0x00000000)
        self.assertEqual(arith.fma(0x1980, 0x1A80, 0x80800000), 0x80000000)

    def test_ties_to_even(self):
        # 1 + 2^-24 is a tie between 1 and 1 + 2^-23
        self.assertEqual(arith.fma(0x3380, 0x3F80, 0x3F800000), 0x3F800000)
        self.assertEqual(arith.fma(0x3380, 0x3F80, 0x3F800001), 0x3F800002)

    def test_random_finite(self):
        generator = random.Random(7)
        for _ in range(4000):
            a = random_bf16(generator)
            b = random_bf16(generator)
            exponent = ((a >> 7) & 0xFF) + ((b >> 7) & 0xFF) - 127 + generator.randint(-30, 30)
            exponent = min(254, max(1, exponent))
            c = (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
            exact = bf16_value(a) * bf16_value(b) + fp32_value(c)
            if exact == 0:
                expected = 0
            else:
                expected = fp32_of_fraction(exact)
            self.assertEqual(arith.fma(a, b, c), expected, f"{a:04x} {b:04x} {c:08x}")

    def test_against_float32(self):
        generator = random.Random(11)
        for _ in range(2000):
            a = random_bf16(generator)
            b = random_bf16(generator)
            exact = float(bf16_value(a) * bf16_value(b))
            packed = struct.unpack("<I", struct.pack("<f", exact))[0] if abs(exact) < 3e38 else None
            if packed is None or (packed & 0x7F800000) == 0:
                continue
            self.assertEqual(arith.fma(a, b, 0), packed)


class WindowTest(unittest.TestCase):

    def test_placement(self):
        one = 0x3F80
        # 1 * 1 at WINDOW 254 has k = 0 and P = 2^14
        self.assertEqual(arith.place_product(one, one, 254), (1 << 14, 0))
        self.assertEqual(arith.place_product(one, 0xBF80, 254), (-(1 << 14), 0))
        self.assertEqual(arith.place_product(one, one, 268), (1, 0))
        self.assertEqual(arith.place_product(0x3F81, 0x3F81, 255), (8320, arith.FLAG_BELOW))
        self.assertEqual(arith.place_product(0x3F81, one, 255), (8256, 0))
        self.assertEqual(arith.place_product(one, one, 283), (0, arith.FLAG_BELOW))
        self.assertEqual(arith.place_product(0x7F80, one, 254), (0, arith.FLAG_SPECIAL))
        self.assertEqual(arith.place_product(0x0001, one, 254), (0, 0))
        self.assertEqual(arith.place_product(0x7F80, 0x0000, 254), (0, arith.FLAG_SPECIAL))

    def test_guard_boundary(self):
        one = 0x3F80
        # P = 2^14, so k = 52 reaches 2^66 exactly
        self.assertEqual(arith.place_product(one, one, 254 - 52), (0, arith.FLAG_ABOVE))
        self.assertEqual(arith.place_product(one, one, 254 - 51), (1 << 65, 0))
        largest = 0x3FFF
        value, flags = arith.place_product(largest, largest, 254 - 50)
        self.assertEqual((value, flags), (255 * 255 << 50, 0))
        self.assertLess(value * 8192, 1 << 79)

    def test_chain_end(self):
        self.assertEqual(arith.chain_end_round(1 << 14, 0, 254), 0x3F800000)
        self.assertEqual(arith.chain_end_round(-(1 << 14), arith.FLAG_BELOW, 254), 0xBF800000)
        self.assertEqual(arith.chain_end_round(0, 0, 254), 0)
        self.assertEqual(arith.chain_end_round(5, arith.FLAG_ABOVE, 254), 0x7FC00001)
        self.assertEqual(arith.chain_end_round(5, arith.FLAG_ABOVE | arith.FLAG_SPECIAL, 254),
                         arith.CANONICAL_NAN)
        self.assertEqual(arith.chain_end_round(5, arith.FLAG_SPECIAL, 254), arith.CANONICAL_NAN)
        self.assertEqual(arith.chain_end_round(1, 0, 1023), 0x7F800000)
        self.assertEqual(arith.chain_end_round(-1, 0, 0), 0x80000000)


if __name__ == "__main__":
    unittest.main()
