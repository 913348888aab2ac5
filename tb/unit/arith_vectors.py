#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# arith_vectors.py : unit vectors from the arithmetic model
# -----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import cgra_arith as arith

FEEDBACK_DISTANCE = 6
WINDOW_MODULUS    = 1 << arith.WINDOW_BITS

# Ties, range limits, signed zeros and specials
DIRECTED_FMA = [
    (0x3380, 0x3F80, 0x3F800000),
    (0x3380, 0x3F80, 0x3F800001),
    (0xB380, 0x3F80, 0x3F800000),
    (0x9980, 0x1A00, 0x00800000),
    (0x9980, 0x1A80, 0x00800000),
    (0x1980, 0x1A80, 0x80800000),
    (0x3F80, 0x3F80, 0x7F7FFFFF),
    (0x7300, 0x3F80, 0x7F7FFFFF),
    (0x72FF, 0x3F80, 0x7F7FFFFF),
    (0x8000, 0x3F80, 0x80000000),
    (0x8000, 0x3F80, 0x00000000),
    (0x8001, 0x3F80, 0x80000001),
    (0x3F80, 0x3F80, 0xBF800000),
    (0x3FFF, 0x3FFF, 0xC07F0100),
    (0x7F80, 0x0000, 0x00000000),
    (0x7F80, 0xBF80, 0x7F800000),
    (0x7F80, 0x3F80, 0x7F800000),
    (0x3F80, 0x3F80, 0x7FC00000),
    (0x1F80, 0x1F80, 0x00000000),
    (0x5F80, 0x5F80, 0x00000000),
    (0x0080, 0x0080, 0x3F800000),
    (0x7F7F, 0x7F7F, 0xFF7FFFFF),
    (0x5F80, 0x5F80, 0xFF800000),
    (0xDF80, 0x5F80, 0x7F800000),
]


# -----------------------------------------------------------------------------
# Operands
# -----------------------------------------------------------------------------

def bf16(sign, exponent, mantissa):
    return (sign << 15) | (exponent << 7) | mantissa


def fp32(sign, exponent, mantissa):
    return (sign << 31) | (exponent << 23) | mantissa


def special_bf16(generator):
    kind = generator.randrange(5)
    sign = generator.getrandbits(1)
    if kind == 0:
        return bf16(sign, 0, 0)
    if kind == 1:
        return bf16(sign, 0, generator.randrange(1, 128))
    if kind == 2:
        return bf16(sign, 0xFF, 0)
    if kind == 3:
        return bf16(sign, 0xFF, generator.randrange(1, 128))
    return bf16(sign, generator.choice([1, 254]), generator.getrandbits(7))


def special_fp32(generator):
    kind = generator.randrange(5)
    sign = generator.getrandbits(1)
    if kind == 0:
        return fp32(sign, 0, 0)
    if kind == 1:
        return fp32(sign, 0, generator.randrange(1, 1 << 23))
    if kind == 2:
        return fp32(sign, 0xFF, 0)
    if kind == 3:
        return fp32(sign, 0xFF, generator.randrange(1, 1 << 23))
    return fp32(sign, generator.choice([1, 254]), generator.getrandbits(23))


def normal_bf16(generator, low=1, high=254):
    return bf16(generator.getrandbits(1), generator.randint(low, high), generator.getrandbits(7))


def operand_pair(generator, exponent_sum):
    """Two normal BF16 values whose exponents add to exponent_sum."""
    exponent_sum = min(508, max(2, exponent_sum))
    first = generator.randint(max(1, exponent_sum - 254), min(254, exponent_sum - 1))
    a = bf16(generator.getrandbits(1), first, generator.getrandbits(7))
    b = bf16(generator.getrandbits(1), exponent_sum - first, generator.getrandbits(7))
    return a, b


def addend_near(generator, a, b):
    """FP32 addend close in magnitude to a x b, often cancelling it."""
    exponent = ((a >> 7) & 0xFF) + ((b >> 7) & 0xFF) - 127 + generator.randint(-28, 28)
    if generator.random() < 0.3:
        exponent = ((a >> 7) & 0xFF) + ((b >> 7) & 0xFF) - 127 + generator.randint(-1, 1)
    exponent = min(254, max(1, exponent))
    sign = ((a >> 15) ^ (b >> 15) ^ 1) if generator.random() < 0.6 else generator.getrandbits(1)
    product = ((a & 0x7F) | 0x80) * ((b & 0x7F) | 0x80)
    if generator.random() < 0.3:
        mantissa = (product << 9) & 0x7FFFFF if product >> 15 else (product << 10) & 0x7FFFFF
        mantissa ^= generator.getrandbits(3)
    else:
        mantissa = generator.getrandbits(23)
    return fp32(sign, exponent, mantissa)


# -----------------------------------------------------------------------------
# Functional unit
# -----------------------------------------------------------------------------

def tap_fields(a, b):
    exponent_a = (a >> 7) & 0xFF
    exponent_b = (b >> 7) & 0xFF
    mant = ((a & 0x7F) | 0x80) * ((b & 0x7F) | 0x80)
    zero = int(exponent_a == 0 or exponent_b == 0)
    special = int(exponent_a == 0xFF or exponent_b == 0xFF)
    return [(a >> 15) ^ (b >> 15), exponent_a + exponent_b, mant, zero, special]


def fu_operands(generator, kind):
    if kind == "special":
        a = special_bf16(generator) if generator.random() < 0.6 else normal_bf16(generator)
        b = special_bf16(generator) if generator.random() < 0.6 else normal_bf16(generator)
        return a, b, special_fp32(generator) if generator.random() < 0.5 else addend_near(generator, a, b)
    if kind == "range":
        a, b = operand_pair(generator, generator.choice([generator.randint(2, 40), generator.randint(240, 270),
                                                         generator.randint(360, 508)]))
        return a, b, addend_near(generator, a, b) if generator.random() < 0.5 else 0
    a, b = operand_pair(generator, generator.randint(200, 310))
    return a, b, addend_near(generator, a, b)


def fu_vectors(generator, runs):
    """Firings of two neighbouring units, with drain bubbles between runs."""
    lines = []
    for a, b, c in DIRECTED_FMA:
        expected = [arith.fma(a, b, c), arith.fma(b, a, c)]
        lines.append([1, a, b, 3, b, a, 3, c, 0] + expected + tap_fields(a, b) + tap_fields(b, a))
    for _ in range(runs):
        length = generator.choice([1, 3, 6, 7, 12, generator.randint(1, 60)])
        kind = generator.choice(["normal", "normal", "special", "range"])
        select = [generator.randrange(4), generator.randrange(4)]
        results = [[], []]
        for firing in range(length):
            feedback_on = int(firing >= FEEDBACK_DISTANCE)
            if generator.random() < 0.2:
                select = [generator.randrange(4), generator.randrange(4)]
            operands = [fu_operands(generator, kind), fu_operands(generator, kind)]
            bias = operands[0][2]
            expected = []
            for unit in range(2):
                a, b, _ = operands[unit]
                if select[unit] == 0:
                    c = 0
                elif select[unit] == 1:
                    c = results[unit][firing - FEEDBACK_DISTANCE] if feedback_on else 0
                elif select[unit] == 2:
                    c = results[unit ^ 1][firing - FEEDBACK_DISTANCE] if feedback_on else 0
                else:
                    c = bias
                expected.append(arith.fma(a, b, c))
            for unit in range(2):
                results[unit].append(expected[unit])
            fields = [1, operands[0][0], operands[0][1], select[0], operands[1][0], operands[1][1], select[1],
                      bias, feedback_on, expected[0], expected[1]]
            fields += tap_fields(operands[0][0], operands[0][1]) + tap_fields(operands[1][0], operands[1][1])
            lines.append(fields)
        for _ in range(generator.choice([0, 0, 1, 4, 8])):
            lines.append([0] * 21)
    return lines


# -----------------------------------------------------------------------------
# Reduction
# -----------------------------------------------------------------------------

def reduce_operands(generator, window, kind):
    roll = generator.random()
    if roll < 0.03:
        return special_bf16(generator), normal_bf16(generator)
    if roll < 0.08:
        return bf16(generator.getrandbits(1), 0, generator.getrandbits(7)), normal_bf16(generator)
    if kind == "above":
        offset = generator.choice([50, 51, 52, generator.randint(40, 53)])
    elif kind == "edge":
        offset = generator.choice([-17, -16, -15, -1, 0, 50, 51, generator.randint(-20, 51)])
    else:
        offset = generator.randint(-20, 50)
    return operand_pair(generator, window + offset)


def reduce_vectors(generator, units, runs):
    """Runs of firings with segment ends, and each segment's expected sums."""
    lines = []
    segments = []
    for _ in range(runs):
        window = generator.choice([generator.randint(180, 320), generator.randint(0, 60),
                                   generator.randint(440, 560), generator.randint(0, 1023)])
        kind = generator.choice(["normal", "normal", "edge", "above"])
        segment_length = generator.choice([1, 1, 2, 8, generator.randint(1, 20)])
        length = generator.randint(1, 40)
        lines.append([0, window])
        total = 0
        flags = 0
        for firing in range(length):
            last = int(firing % segment_length == segment_length - 1 or firing == length - 1)
            fields = [1]
            placed = []
            for _ in range(units):
                a, b = reduce_operands(generator, window, kind)
                value, flag = arith.place_product(a, b, window)
                fields += [a, b]
                placed += [value % WINDOW_MODULUS, flag]
                total += value
                flags |= flag
            lines.append(fields + [last] + placed)
            if last:
                wrapped = total % WINDOW_MODULUS
                segments.append([wrapped, flags, arith.chain_end_round(wrapped, flags, window)])
                total = 0
                flags = 0
        lines.append([2, generator.choice([0, 0, 1, 3, 8])])
    return lines, segments


# -----------------------------------------------------------------------------
# Chain-end rounding
# -----------------------------------------------------------------------------

def round_vectors(generator, count):
    lines = []
    for _ in range(count):
        length = generator.choice([0, 1, 24, 25, 26, 79, 80, generator.randint(0, 80)])
        magnitude = generator.getrandbits(length) | (1 << (length - 1)) if length else 0
        if length > 25 and generator.random() < 0.2:
            # Exact ties, half of them on an all-ones significand
            shift = length - 25
            significand = (1 << 24) - 1 if generator.getrandbits(1) else (1 << 23) | generator.getrandbits(23)
            magnitude = (significand << (shift + 1)) | (1 << shift)
        total = -magnitude if generator.getrandbits(1) else magnitude
        if generator.random() < 0.02:
            total = -(1 << 79)
        flags = generator.choice([0, 0, 0, 0, 0, 1, 1, 2, 4, generator.randrange(8)])
        # Windows that put the leading bit near the FP32 limits
        if length:
            leading = length - 1
            window = generator.choice([generator.randrange(1024), 62 + 254 - leading, 62 + 255 - leading,
                                       62 + 1 - leading, 62 + 0 - leading, 62 - leading + generator.randint(0, 255)])
            window = min(1023, max(0, window))
        else:
            window = generator.randrange(1024)
        wrapped = total % WINDOW_MODULUS
        lines.append([wrapped, flags, window, arith.chain_end_round(wrapped, flags, window)])
    return lines


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def write(path, lines):
    with open(path, "w") as handle:
        for fields in lines:
            handle.write(" ".join(f"{field:x}" for field in fields) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--units", type=int, required=True, help="FU_COUNT")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--runs", type=int, default=400)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)
    write(os.path.join(arguments.out, "fu.vec"), fu_vectors(generator, arguments.runs))
    firings, segments = reduce_vectors(generator, arguments.units, arguments.runs)
    write(os.path.join(arguments.out, "reduce.vec"), firings)
    write(os.path.join(arguments.out, "reduce_segments.vec"), segments)
    write(os.path.join(arguments.out, "round.vec"), round_vectors(generator, 40 * arguments.runs))


if __name__ == "__main__":
    main()
