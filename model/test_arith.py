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
import cgra_model as model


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

    LIMIT_SIX = 1 << 65

    def test_guard_table(self):
        self.assertEqual([arith.guard_bits(count) for count in range(2, 7)], [12, 13, 13, 14, 14])
        self.assertEqual([arith.product_limit(count).bit_length() - 1 for count in range(2, 7)],
                         [67, 66, 66, 65, 65])

    def test_placement(self):
        one = 0x3F80
        limit = self.LIMIT_SIX
        # 1 * 1 at WINDOW 254 has k = 0 and P = 2^14
        self.assertEqual(arith.place_product(one, one, 254, limit), (1 << 14, 0))
        self.assertEqual(arith.place_product(one, 0xBF80, 254, limit), (-(1 << 14), 0))
        self.assertEqual(arith.place_product(one, one, 268, limit), (1, 0))
        self.assertEqual(arith.place_product(0x3F81, 0x3F81, 255, limit), (8320, arith.FLAG_BELOW))
        self.assertEqual(arith.place_product(0x3F81, one, 255, limit), (8256, 0))
        self.assertEqual(arith.place_product(one, one, 283, limit), (0, arith.FLAG_BELOW))
        self.assertEqual(arith.place_product(0x7F80, one, 254, limit), (0, arith.FLAG_SPECIAL))
        self.assertEqual(arith.place_product(0x0001, one, 254, limit), (0, 0))
        self.assertEqual(arith.place_product(0x7F80, 0x0000, 254, limit), (0, arith.FLAG_SPECIAL))

    def test_guard_boundary(self):
        one = 0x3F80
        largest = 0x3FFF
        for count in range(2, 7):
            limit = arith.product_limit(count)
            top = limit.bit_length() - 1
            # P = 2^14, so k = top - 14 reaches the limit exactly
            self.assertEqual(arith.place_product(one, one, 254 - (top - 14), limit),
                             (0, arith.FLAG_ABOVE))
            self.assertEqual(arith.place_product(one, one, 254 - (top - 15), limit),
                             (1 << (top - 1), 0))
            value, flags = arith.place_product(largest, largest, 254 - (top - 16), limit)
            self.assertEqual((value, flags), (255 * 255 << (top - 16), 0))
            self.assertLess(value * 8 * count * 256, 1 << 79)
            self.assertEqual(arith.place_product(largest, largest, 254 - (top - 15), limit),
                             (0, arith.FLAG_ABOVE))

    def test_chain_end(self):
        self.assertEqual(arith.chain_end_round(1 << 14, 0, 254), (0x3F800000, 0))
        self.assertEqual(arith.chain_end_round(-(1 << 14), arith.FLAG_BELOW, 254),
                         (0xBF800000, arith.FLAG_BELOW))
        self.assertEqual(arith.chain_end_round(0, 0, 254), (0, 0))
        self.assertEqual(arith.chain_end_round(5, arith.FLAG_ABOVE, 254), (0x7FC00001, arith.FLAG_ABOVE))
        self.assertEqual(arith.chain_end_round(5, arith.FLAG_ABOVE | arith.FLAG_SPECIAL, 254),
                         (arith.CANONICAL_NAN, arith.FLAG_ABOVE | arith.FLAG_SPECIAL))
        self.assertEqual(arith.chain_end_round(5, arith.FLAG_SPECIAL, 254),
                         (arith.CANONICAL_NAN, arith.FLAG_SPECIAL))
        self.assertEqual(arith.chain_end_round(1, 0, 1023), (0x7F800000, arith.FLAG_OVERFLOW))
        self.assertEqual(arith.chain_end_round(-1, 0, 0), (0x80000000, 0))

    def test_overflow_boundary(self):
        # bit 0 weighs 2^100 at WINDOW 368
        largest = (1 << 24) - 1 << 4
        self.assertEqual(arith.chain_end_round(largest, 0, 368), (0x7F7FFFFF, 0))
        # half a unit above FLT_MAX ties to the odd significand's even neighbour, 2^128
        self.assertEqual(arith.chain_end_round(largest + 8, 0, 368), (0x7F800000, arith.FLAG_OVERFLOW))
        self.assertEqual(arith.chain_end_round(largest + 7, 0, 368), (0x7F7FFFFF, 0))
        self.assertEqual(arith.chain_end_round(-(largest + 8), arith.FLAG_BELOW, 368),
                         (0xFF800000, arith.FLAG_BELOW | arith.FLAG_OVERFLOW))


class TileTest(unittest.TestCase):

    ONE = 0x3F80
    TWO = 0x4000

    def tile(self, fu_count, mode, selects, **registers):
        tile = model.Tile(0, fu_count)
        tile.write(model.REG_MODE, mode)
        for unit, select in enumerate(selects):
            tile.write(model.REG_FU_SEL + unit, select)
        for reg, data in registers.items():
            tile.write(getattr(model, "REG_" + reg.upper()), data)
        return tile

    @staticmethod
    def word(*lanes):
        return sum(value << (16 * index) for index, value in enumerate(lanes))

    def test_entries_per_write(self):
        use = model.MODE_USE_A | model.MODE_USE_B
        for fu_count, entries in ((2, 1), (3, 1), (4, 1), (5, 2), (6, 2)):
            tile = self.tile(fu_count, use, [0 | (4 << 3)] * fu_count)
            tile.fifo_a.append(self.word(self.TWO, 0, 0, 0))
            tile.fifo_b.append(self.word(self.TWO, 0, 0, 0))
            tile.write(model.REG_FIRE, 1)
            tile.start_run()
            self.assertEqual(len(tile.results), entries)
            units = [(entry >> (32 * lane)) & 0xFFFFFFFF for entry, _ in tile.results for lane in range(4)]
            self.assertEqual(units, [0x40800000] * fu_count + [0] * (4 * entries - fu_count))
            self.assertTrue(all(flags == 0 for _, flags in tile.results))

    def test_unpaired_unit_reads_zero(self):
        use = model.MODE_USE_A | model.MODE_USE_B
        select = 0 | (4 << 3) | (2 << 6)
        tile = self.tile(5, use, [select] * 5)
        for _ in range(8):
            tile.fifo_a.append(self.word(self.ONE, 0, 0, 0))
            tile.fifo_b.append(self.word(self.ONE, 0, 0, 0))
        tile.write(model.REG_FIRE, 8)
        tile.start_run()
        last = tile.results[-2:]
        lanes = [(last[0][0] >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)]
        self.assertEqual(lanes, [0x40000000] * 4)
        self.assertEqual(last[1][0] & 0xFFFFFFFF, 0x3F800000)

    def test_result_flags(self):
        mode = (model.MODE_REDUCE | model.MODE_CHAIN_FIRST | model.MODE_CHAIN_LAST
                | model.MODE_USE_A | model.MODE_USE_B)
        tile = self.tile(4, mode, [0 | (4 << 3)] * 4, reduction=260 << 16)
        for value in (self.ONE, 0x7FC0, 0x3F81, self.ONE, self.ONE):
            tile.fifo_a.append(self.word(value, 0, 0, 0))
            tile.fifo_b.append(self.word(0x3F81, 0, 0, 0))
        tile.write(model.REG_FIRE, 5)
        tile.start_run()
        self.assertEqual([flags for _, flags in tile.results],
                         [arith.FLAG_SPECIAL | arith.FLAG_BELOW, 0])

    def test_starved_run(self):
        tile = self.tile(4, model.MODE_USE_A, [0] * 4)
        tile.write(model.REG_FIRE, 3)
        tile.start_run()
        tile.fifo_a.append(0)
        with self.assertRaises(model.Stall):
            tile.start_run()


class ClusterTest(unittest.TestCase):

    def test_leftover_rows_and_flags(self):
        cluster = model.Cluster(6)
        for row in range(6):
            for bank in range(16):
                cluster.scratchpad[bank][row] = 0x3F81 | (0x3F81 << 16)
        mode = (model.MODE_REDUCE | model.MODE_CHAIN_FIRST | model.MODE_CHAIN_LAST
                | model.MODE_USE_A | model.MODE_USE_B)

        def config(reg, data):
            cluster.execute((0x1 << 60) | (7 << 54) | (reg << 48) | data)

        config(model.REG_MODE, mode)
        config(model.REG_REDUCTION, 260 << 16)
        cluster.execute((0x2 << 60) | (1 << 56) | (1 << 16) | 5)
        cluster.execute((0x2 << 60) | (2 << 56) | (1 << 16) | 5)
        config(model.REG_FIRE, 2)
        cluster.execute((0x4 << 60) | (3 << 16))
        cluster.execute(0x6 << 60)
        self.assertEqual(len(cluster.tiles[0].fifo_a), 4)
        self.assertEqual(cluster.window_flags, arith.FLAG_BELOW)
        config(model.REG_FIRE, 4)
        self.assertTrue(cluster.unsettled)
        cluster.execute(0x6 << 60)
        self.assertEqual(len(cluster.tiles[0].fifo_a), 0)
        self.assertEqual(cluster.pointers[0], 2)
        cluster.execute(0x8 << 60)
        self.assertEqual(cluster.window_flags, 0)

    def test_overfed_run_stalls(self):
        cluster = model.Cluster(5)
        for row in range(40):
            for bank in range(16):
                cluster.scratchpad[bank][row] = 0x3F80
        cluster.execute((0x1 << 60) | (7 << 54) | (model.REG_MODE << 48) | model.MODE_USE_A | model.MODE_USE_B)
        cluster.execute((0x2 << 60) | (1 << 56) | (1 << 16) | 39)
        cluster.execute((0x2 << 60) | (2 << 56) | (1 << 16) | 39)
        cluster.execute((0x1 << 60) | (7 << 54) | (model.REG_FIRE << 48) | 16)
        cluster.execute((0x4 << 60) | (3 << 16))
        with self.assertRaises(model.Stall):
            cluster.execute(0x6 << 60)
        self.assertEqual(cluster.pointers[0], 32)
        self.assertEqual(len(cluster.tiles[0].fifo_a), 24)


if __name__ == "__main__":
    unittest.main()
