#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py : writes the testbench vectors in tests/cases
# -----------------------------------------------------------------------------

import copy
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cgra_arith as arith
from cgra_model import (Cluster, Tile, ModelError, Stall, TILE_COUNT, lane, read_fu_count, watchdog_reports,
                        ORDER_UNUSED_STREAM, ORDER_MISMATCH, ORDER_OPEN_CHAIN_END, ORDER_NO_CHAIN_FIRST,
                        ORDER_PARTIAL_RUN, ORDER_OVERFILL,
                        REG_MODE, REG_FU_SEL, REG_BIAS, REG_REUSE, REG_REDUCTION,
                        REG_OUT_EVERY, REG_FIRE,
                        MODE_REDUCE, MODE_CHAIN_FIRST, MODE_CHAIN_LAST, MODE_USE_A, MODE_USE_B)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# -----------------------------------------------------------------------------
# Record tags
# -----------------------------------------------------------------------------

TAG_END          = 0x00
TAG_HEADER       = 0x0A

TILE_CFG         = 0x01
TILE_FEED_A      = 0x02
TILE_FEED_B      = 0x03
TILE_WEST_PSUM   = 0x04
TILE_RESULT      = 0x05
TILE_EAST_PSUM   = 0x06
TILE_TOKEN       = 0x07
TILE_EAST_CFG    = 0x08
TILE_GROUP_END   = 0x09

GROUP_RATE         = 0x01
GROUP_ABANDON      = 0x02
GROUP_NO_GAPS      = 0x04
GROUP_LATENCY      = 0x08
GROUP_NO_TOKEN     = 0x10
GROUP_RESET_IDLE   = 0x20
GROUP_WEST_LATE    = 0x40
GROUP_HOLD_RESULTS = 0x80
GROUP_HOLD_EAST    = 0x100
GROUP_EARLY_TOKEN  = 0x200

CLUSTER_CMD      = 0x01
CLUSTER_LOAD     = 0x02
CLUSTER_EXPECT   = 0x03
CLUSTER_SECTION  = 0x04
CLUSTER_MARK     = 0x05

BEAT_LAST        = 0x01
BEAT_UNKNOWN     = 0x02

SECTION_CORE_RESET = 0x01
SECTION_AHB_RESET  = 0x02
SECTION_TIMING     = 0x04
SECTION_STREAM     = 0x08
SECTION_PRE_BEATS  = 0x10
SECTION_IDLE       = 0x20
SECTION_SLOW_LOAD  = 0x40
SECTION_FULL_LOAD  = 0x80

MARK_HOLD_BEATS    = 1
MARK_RELEASE_BEATS = 2
MARK_STALL_WRITES  = 3
MARK_GATE_WRITES   = 4
MARK_AHB_RESET     = 5
MARK_LIMIT         = 6

LIMIT_ABSOLUTE     = 0
LIMIT_MEASURED     = 1

WATCH_OPTIONS = {
    "measure":      0x01,
    "keep":         0x02,
    "rewrite":      0x04,
    "read_race":    0x08,
    "clear_race":   0x10,
    "late_enable":  0x20,
    "limit_write":  0x40,
    "ahb_reset":    0x80,
    "full_queue":   0x100,
    "repeat":       0x200,
}

# A barrier's wait as the bench measures it between the first beats of two
# one-row STOREs around it. The interface specification (section 4.4) lets a
# test that sees only the ports accept either outcome for a LIMIT within 8
# cycles of a wait.
WAIT_ALLOWANCE     = 8

# Fill address of the one held beat that holds a RUN back until the bench
# has queued every command behind it
GATE_ADDRESS       = 0x7FF


# -----------------------------------------------------------------------------
# Values
# -----------------------------------------------------------------------------

def bf16(sign, exponent, mantissa):
    return (sign << 15) | (exponent << 7) | mantissa


def fp32(sign, exponent, mantissa):
    return (sign << 31) | (exponent << 23) | mantissa


def fu_sel(a_lane, b_lane, c_sel):
    return a_lane | (b_lane << 3) | (c_sel << 6)


def pack16(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def cfg_word(hop, reg, data):
    return (hop << 36) | (reg << 32) | (data & 0xFFFFFFFF)


BF16_SPECIALS = [
    0x0000, 0x8000, 0x0001, 0x007F, 0x8040, 0x7F80, 0xFF80, 0x7FC0, 0x7F81, 0xFFFF,
    0x0080, 0x8080, 0x7F7F, 0xFF7F, 0x3F80, 0xBF80, 0x3380, 0x3FC0, 0x4040, 0x5F80,
    0x1F80, 0x9980, 0x1A00, 0x1A80, 0x7300, 0xC0A5,
]

FP32_SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
    0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x3F800000, 0x3F800001, 0xBF800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000,
]


class Values:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def normal(self, low=100, high=150):
        r = self.random
        return bf16(r.getrandbits(1), r.randint(low, high), r.getrandbits(7))

    def mixed(self, low=100, high=150, special=0.1):
        if self.random.random() < special:
            return self.random.choice(BF16_SPECIALS)
        return self.normal(low, high)

    def fp32_near(self, exponent):
        r = self.random
        exponent = min(254, max(1, exponent))
        return fp32(r.getrandbits(1), exponent, r.getrandbits(23))

    def word(self, low=100, high=150, special=0.0):
        return pack16([self.mixed(low, high, special) for _ in range(4)])


# -----------------------------------------------------------------------------
# Record file
# -----------------------------------------------------------------------------

class RecordFile:
    """Words of {tag, flags, payload} for $readmemh."""

    def __init__(self, path, payload_bits, flag_bits, comment, limit):
        self.path = path
        self.limit = limit
        self.payload_bits = payload_bits
        self.flag_bits = flag_bits
        self.comment = comment
        self.records = []

    def add(self, tag, payload=0, flags=0):
        assert payload >= 0 and payload < (1 << self.payload_bits)
        self.records.append((tag, flags, payload))

    def write(self):
        # the header, the records and the end mark must fit the bench's record store
        if len(self.records) + 1 > self.limit:
            raise ModelError(f"{self.path.name}: {len(self.records) + 1} records, the bench holds {self.limit}")
        digits = (8 + self.flag_bits + self.payload_bits) // 4
        lines = [f"// {self.path.name}: generated by model/make_cases.py, do not edit",
                 f"// {self.comment}"]
        for tag, flags, payload in self.records + [(TAG_END, 0, 0)]:
            word = (tag << (self.flag_bits + self.payload_bits)) | (flags << self.payload_bits) | payload
            lines.append(f"{word:0{digits}x}")
        self.path.write_text("\n".join(lines) + "\n")
        return len(self.records)


# -----------------------------------------------------------------------------
# Tile cases
# -----------------------------------------------------------------------------

class TileCase:
    """One tile's groups: inputs, configuration and the expected outputs."""

    def __init__(self, name, comment, fu_count):
        self.file = RecordFile(CASES / f"tile_{name}.hex", 128, 8, comment, 8192)
        self.fu_count = fu_count
        self.tile = Tile(0, fu_count)
        self.tokens = 0
        self.file.add(TAG_HEADER, fu_count)

    def group(self, writes, feeds_a=(), feeds_b=(), west=(), foreign=(), flags=0,
              parameter=0, leftover=False, armed=False):
        tile = self.tile
        results_before = len(tile.results)
        east_before = len(tile.east)
        forwarded_before = len(tile.forwarded)

        words = [cfg_word(0, reg, data) for reg, data in writes if reg != REG_FIRE]
        words += [cfg_word(hop, reg, data) for hop, reg, data in foreign]
        words += [cfg_word(0, reg, data) for reg, data in writes if reg == REG_FIRE]
        for word in words:
            tile.take_word(word)
            self.file.add(TILE_CFG, word)
        for word in feeds_a:
            tile.fifo_a.append(word)
            self.file.add(TILE_FEED_A, word)
        for word in feeds_b:
            tile.fifo_b.append(word)
            self.file.add(TILE_FEED_B, word)
        for total, psum_flags in west:
            self.file.add(TILE_WEST_PSUM, (psum_flags << 80) | (total & arith.WINDOW_MASK))
            tile.west.append((arith.wrap_window(total), psum_flags))
        if not flags & GROUP_NO_TOKEN:
            self.file.add(TILE_TOKEN, self.tokens & 0xF)
            self.tokens += 1

        tile.start_run()
        if not flags & GROUP_ABANDON:
            if tile.waiting or tile.west:
                raise ModelError(f"{self.file.path.name}: group leaves partial sums behind")
            if (tile.fifo_a or tile.fifo_b) and not leftover:
                raise ModelError(f"{self.file.path.name}: group leaves operands behind")
            if tile.remaining and not armed:
                raise ModelError(f"{self.file.path.name}: group leaves firings to go")

        for entry, result_flags in tile.results[results_before:]:
            self.file.add(TILE_RESULT, entry, result_flags)
        for total, psum_flags in tile.east[east_before:]:
            self.file.add(TILE_EAST_PSUM, (psum_flags << 80) | (total & arith.WINDOW_MASK))
        for word in tile.forwarded[forwarded_before:]:
            self.file.add(TILE_EAST_CFG, word)
        left = (len(tile.fifo_b) << 8) | len(tile.fifo_a)
        if flags & (GROUP_ABANDON | GROUP_RESET_IDLE):
            left = 0
        self.file.add(TILE_GROUP_END, (left << 48) | (parameter << 16) | flags)
        if flags & (GROUP_ABANDON | GROUP_RESET_IDLE):
            tile.reset()
            self.tokens = 0

    def write(self):
        return self.file.write()


def elementwise_writes(mode, selects, bias=0, reuse=(0, 0), every=0, fire=0):
    writes = [(REG_MODE, mode)]
    writes += [(REG_FU_SEL + unit, select) for unit, select in enumerate(selects)]
    writes += [(REG_BIAS, bias), (REG_REUSE, reuse[0] | (reuse[1] << 8)), (REG_OUT_EVERY, every)]
    if fire:
        writes.append((REG_FIRE, fire))
    return writes


def reduce_writes(mode, selects, segment, window, reuse=(0, 0), fire=0):
    writes = [(REG_MODE, mode | MODE_REDUCE)]
    writes += [(REG_FU_SEL + unit, select) for unit, select in enumerate(selects)]
    writes += [(REG_REUSE, reuse[0] | (reuse[1] << 8)), (REG_REDUCTION, segment | (window << 16))]
    if fire:
        writes.append((REG_FIRE, fire))
    return writes


def straight_selects(fu_count, c_sel=0):
    """Unit u < 4 multiplies lane u of A by lane u of B; later units cross the pairs."""
    return [fu_sel(unit % 4, 4 + (unit + unit // 4) % 4, c_sel) for unit in range(fu_count)]


def fma_selects(fu_count, group):
    """Lane pair u for unit u < 4; units past the fourth repeat a pair that turns with the group."""
    return [fu_sel(pair, 4 + pair, 3)
            for pair in [unit if unit < 4 else (group + unit) % 4 for unit in range(fu_count)]]


def cancellation_ladder(fu_count, run):
    """Selects and operand words for 18 firings whose sums cancel to +-2^-k.

    With C_SEL = 1 each residue n mod 6 is its own accumulator: 1.0, then
    2^-k added, then -1.0, which leaves 2^-k for k = 6 x run + residue + 1.
    Lanes 2 and 3 of B hold -1.0, so their units end at -2^-k. Units past the
    fourth take a lane pair that turns with the run, so over runs 0 to 3 every
    unit sees every depth from 1 to 24.
    """
    selects = [fu_sel(pair, 4 + pair, 1)
               for pair in [unit if unit < 4 else (run + unit) % 4 for unit in range(fu_count)]]
    word_b = pack16([0x3F80, 0x3F80, 0xBF80, 0xBF80])
    words = []
    for n in range(18):
        step, residue = divmod(n, 6)
        a = (0x3F80, bf16(0, 127 - (6 * run + residue + 1), 0), 0xBF80)[step]
        words.append((pack16([a] * 4), word_b))
    return selects, words


def guard_top(fu_count):
    """Exponent of the product limit, 79 - G."""
    return arith.product_limit(fu_count).bit_length() - 1


def fma_triples(values, fu_count):
    """Directed and random (a, b, c) triples, grouped by c."""
    groups = {}

    def add(a, b, c):
        groups.setdefault(c, []).append((a, b))

    for c in FP32_SPECIALS:
        for a in BF16_SPECIALS:
            for b in values.random.sample(BF16_SPECIALS, 8):
                add(a, b, c)
    # ties, overflow and underflow at the edges of the range
    for a, b, c in [(0x3380, 0x3F80, 0x3F800000), (0x3380, 0x3F80, 0x3F800001),
                    (0x3380, 0x4040, 0x3F800000), (0x3380, 0x3FC0, 0x3F800000),
                    (0xB380, 0x3F80, 0x3F800001), (0x7300, 0x3F80, 0x7F7FFFFF),
                    (0x72FF, 0x3F80, 0x7F7FFFFF), (0xF300, 0x3F80, 0xFF7FFFFF),
                    (0x9980, 0x1A00, 0x00800000), (0x9980, 0x1A80, 0x00800000),
                    (0x1980, 0x1A80, 0x80800000), (0x1F80, 0x1F80, 0x00000000),
                    (0x9F80, 0x1F80, 0x00000000), (0x5F80, 0x5F80, 0x00000000),
                    (0xDF80, 0x5F80, 0x00000000), (0x3F80, 0x3F80, 0xBF800000),
                    (0x8000, 0x3F80, 0x80000000), (0x8001, 0x3F80, 0x80000001)]:
        add(a, b, c)
    # rounding of random products against addends of nearby magnitude
    for _ in range(24):
        c = values.fp32_near(values.random.randint(100, 150))
        exponent = (c >> 23) & 0xFF
        for _ in range(4 * fu_count):
            a = values.normal(exponent // 2 + 40, exponent // 2 + 70)
            b_exponent = min(254, max(1, exponent + 127 - ((a >> 7) & 0xFF) + values.random.randint(-12, 2)))
            add(a, bf16(values.random.getrandbits(1), b_exponent, values.random.getrandbits(7)), c)
    return groups


def tile_fma(fu_count):
    case = TileCase("fma", "FMA corner cases through one tile in elementwise mode", fu_count)
    values = Values(1)
    mode = MODE_USE_A | MODE_USE_B
    lanes = min(4, fu_count)
    groups = 0
    for c, pairs in fma_triples(values, fu_count).items():
        for start in range(0, len(pairs), 48 * lanes):
            chunk = pairs[start:start + 48 * lanes]
            while len(chunk) % lanes:
                chunk.append((0x3F80, 0x3F80))
            feeds_a, feeds_b = [], []
            for index in range(0, len(chunk), lanes):
                a_lanes = [0] * 4
                b_lanes = [0] * 4
                for unit, (a, b) in enumerate(chunk[index:index + lanes]):
                    a_lanes[unit] = a
                    b_lanes[unit] = b
                feeds_a.append(pack16(a_lanes))
                feeds_b.append(pack16(b_lanes))
            writes = elementwise_writes(mode, fma_selects(fu_count, groups), bias=c,
                                        fire=len(feeds_a))
            case.group(writes, feeds_a, feeds_b)
            groups += 1

    # deep cancellation for every leading-zero count of the normalizer
    for run in range(4):
        selects, words = cancellation_ladder(fu_count, run)
        case.group(elementwise_writes(mode, selects, fire=len(words)),
                   [word_a for word_a, _ in words], [word_b for _, word_b in words])

    # addend zero and the two feedback selects, with specials mixed in
    for c_sel in (0, 1, 2, 1, 2):
        firings = 40
        feeds_a = [values.word(110, 140, 0.15) for _ in range(firings)]
        feeds_b = [values.word(110, 140, 0.15) for _ in range(firings)]
        selects = [fu_sel(values.random.randrange(4), 4 + values.random.randrange(4), c_sel)
                   for _ in range(fu_count)]
        case.group(elementwise_writes(mode, selects, fire=firings), feeds_a, feeds_b)
    return case


def tile_elementwise(fu_count):
    case = TileCase("elementwise", "random elementwise runs: lanes, reuse, output interval, forwarding",
                    fu_count)
    values = Values(2)
    r = values.random
    for index in range(28):
        use_a = index % 7 != 3
        use_b = index % 7 != 5
        mode = (MODE_USE_A if use_a else 0) | (MODE_USE_B if use_b else 0)
        mode |= r.choice([0, MODE_CHAIN_FIRST, MODE_CHAIN_LAST])
        selects = [fu_sel(r.randrange(8), r.randrange(8), r.randrange(4)) for _ in range(fu_count)]
        reuse = (r.choice([0, 0, 1, 2, 3, 255]), r.choice([0, 0, 1, 3]))
        every = r.choice([0, 0, 1, 2, 3, 7, 200])
        firings = r.choice([1, 2, 5, 7, 13, 24, 40, 64])
        writes = elementwise_writes(mode, selects, bias=values.fp32_near(r.randint(110, 140)),
                                    reuse=reuse, every=every)
        # unused select registers and reserved registers take writes without effect
        writes += [(REG_FU_SEL + unit, r.getrandbits(32)) for unit in range(fu_count, 6)]
        writes += [(12 + r.randrange(4), r.getrandbits(32))]
        writes += [(REG_FIRE, firings | (r.getrandbits(16) << 16))]
        # a second FIRE right behind the first finds the run under way and is ignored
        if index % 3 == 0:
            writes += [(REG_FIRE, r.randint(1, 50))]
        pops_a = Tile.pop_count(firings, reuse[0]) if use_a else 0
        pops_b = Tile.pop_count(firings, reuse[1]) if use_b else 0
        feeds_a = [values.word(110, 140, 0.05) for _ in range(pops_a)]
        feeds_b = [values.word(110, 140, 0.05) for _ in range(pops_b)]
        foreign = [(r.randint(1, 15), r.randrange(16), r.getrandbits(32)) for _ in range(r.randrange(4))]
        case.group(writes, feeds_a, feeds_b, foreign=foreign)

    # words for other tiles only, with no run
    case.group([], foreign=[(hop, hop % 16, 0x1000 * hop + 5) for hop in range(1, 16)])
    return case


def single_chain():
    return MODE_CHAIN_FIRST | MODE_CHAIN_LAST | MODE_USE_A | MODE_USE_B


def reduce_group(case, values, mode, window, segment, firings, low, high, special=0.0,
                 west=(), reuse=(0, 0), flags=0, parameter=0, selects=None):
    fu_count = case.fu_count
    selects = selects or straight_selects(fu_count)
    pops_a = Tile.pop_count(firings, reuse[0]) if mode & MODE_USE_A else 0
    pops_b = Tile.pop_count(firings, reuse[1]) if mode & MODE_USE_B else 0
    feeds_a = [values.word(low, high, special) for _ in range(pops_a)]
    feeds_b = [values.word(low, high, special) for _ in range(pops_b)]
    writes = reduce_writes(mode, selects, segment, window, reuse, firings)
    case.group(writes, feeds_a, feeds_b, west=west, flags=flags, parameter=parameter)


def tile_reduce(fu_count):
    case = TileCase("reduce", "reduction in a one-tile chain: placement, flags, guard, rounding",
                    fu_count)
    values = Values(3)
    mode = single_chain()

    # placement sweep, one firing per segment
    for window in (200, 230, 240, 250, 260, 270, 280, 300):
        reduce_group(case, values, mode, window, 0, 24, 110, 145)
    # flags, with specials in about one lane of three
    for window in (250, 262):
        reduce_group(case, values, mode, window, 3, 32, 115, 140, special=0.3)

    # guard boundary: 1.0 x 1.0 has P = 2^14 and reaches the limit 2^top at k = top - 14
    one = 0x3F80
    largest = 0x3FFF
    top = guard_top(fu_count)
    for window, a, b in ((254 - (top - 14), one, one), (254 - (top - 15), one, one),
                         (254 - (top - 16), largest, largest), (254 - (top - 15), largest, largest),
                         (254 - (top - 15), 0xBFFF, largest)):
        word_a = pack16([a] * 4)
        word_b = pack16([b] * 4)
        case.group(reduce_writes(mode, straight_selects(fu_count), 0, window, fire=2),
                   [word_a, word_a], [word_b, word_b])

    # longest segment, every product at the top of the window
    word = pack16([largest] * 4)
    case.group(reduce_writes(mode, straight_selects(fu_count), 255, 254 - (top - 16),
                             reuse=(255, 255), fire=256), [word], [word])
    negative = pack16([0xBFFF] * 4)
    case.group(reduce_writes(mode, straight_selects(fu_count), 255, 254 - (top - 16),
                             reuse=(255, 255), fire=256), [negative], [word])

    # chain-end overflow to infinity and underflow to signed zero
    for window, low, high in ((450, 220, 230), (390, 190, 200), (0, 1, 3), (60, 40, 60)):
        reduce_group(case, values, mode, window, 1, 8, low, high)

    # exact cancellation gives +0.0; units 4 and 5 take 3 x 1.5 and -3 x 1.5
    pair_a = pack16([0x4040, 0xC040, 0x3F80, 0xBF80])
    pair_b = pack16([0x3FC0, 0x3FC0, 0x4000, 0x4000])
    cancelling = [fu_sel(0, 4, 0), fu_sel(1, 5, 0), fu_sel(2, 6, 0), fu_sel(3, 7, 0),
                  fu_sel(0, 4, 0), fu_sel(1, 4, 0)]
    case.group(reduce_writes(mode, cancelling[:fu_count], 0, 250, fire=1), [pair_a], [pair_b])

    # chain-end rounding at 2^128: bit 0 of the window weighs 2^100 at WINDOW 368, and
    # 255 x 2^120 + 255 x 2^112 + 255 x 2^104 is the largest FP32 value. Adding 2^103
    # ties to 2^128 and sets OVERFLOW; adding 2^102 rounds back down.
    # Lane 7 of B is zero, so units 4 and 5 add nothing.
    word_b = pack16([0x3F80, 0x3F80, 0x3F80, 0x0000])
    selects = [fu_sel(0, 4, 0), fu_sel(1, 5, 0), fu_sel(2, 6, 0), fu_sel(3, 4, 0),
               fu_sel(3, 7, 0), fu_sel(0, 7, 0)]
    for lanes_a in ([0x7F7F, 0x7B7F, 0x777F, 0x7300], [0x7F7F, 0x7B7F, 0x777F, 0x7280],
                    [0xFF7F, 0xFB7F, 0xF77F, 0xF300], [0x7F7F, 0x7B7F, 0x777F, 0xF300]):
        case.group(reduce_writes(mode, selects[:fu_count], 0, 368, fire=1), [pack16(lanes_a)], [word_b])

    # partial last entries, reuse and an unused FIFO
    reduce_group(case, values, mode, 245, 2, 17, 110, 140, reuse=(2, 1))
    reduce_group(case, values, mode, 245, 0, 5, 110, 140)
    reduce_group(case, values, mode & ~MODE_USE_B, 245, 3, 12, 110, 140,
                 selects=[fu_sel(unit, (unit + 1) % 4, 0) for unit in range(fu_count)])
    reduce_group(case, values, mode, 250, 7, 100, 120, 135,
                 selects=[fu_sel(values.random.randrange(8), values.random.randrange(8), 0)
                          for _ in range(fu_count)])
    return case


def random_psum(values, bits=70, flag_chance=0.2):
    r = values.random
    total = r.getrandbits(bits) - (1 << (bits - 1))
    flags = 0
    if r.random() < flag_chance:
        flags = r.choice([arith.FLAG_BELOW, arith.FLAG_ABOVE, arith.FLAG_SPECIAL, 7])
    return total, flags


def tile_chain(fu_count):
    case = TileCase("chain", "tile inside a chain: west partial sums in, east sums out", fu_count)
    values = Values(4)
    use = MODE_USE_A | MODE_USE_B

    def segments(firings, segment):
        return -(-firings // (segment + 1))

    # middle tile, random west sums and flags
    for segment, firings in ((0, 20), (3, 30), (7, 64), (1, 9)):
        west = [random_psum(values) for _ in range(segments(firings, segment))]
        reduce_group(case, values, use, 250, segment, firings, 110, 145, west=west, special=0.05)
    # first tile of a longer chain
    reduce_group(case, values, use | MODE_CHAIN_FIRST, 250, 3, 24, 110, 145, special=0.05)
    # last tile of a longer chain
    for segment, firings in ((3, 40), (0, 11)):
        west = [random_psum(values, 40) for _ in range(segments(firings, segment))]
        reduce_group(case, values, use | MODE_CHAIN_LAST, 250, segment, firings, 110, 145,
                     west=west)

    # largest count: seven tiles' worth from the west plus 256 x FU_COUNT products here,
    # each the largest below the limit
    largest = pack16([0x3FFF] * 4)
    top = guard_top(fu_count)
    product = 255 * 255 << (top - 16)
    for sign in (1, -1):
        west = [(sign * 7 * fu_count * 256 * product, 0)]
        word_a = largest if sign > 0 else pack16([0xBFFF] * 4)
        case.group(reduce_writes(use | MODE_CHAIN_LAST, straight_selects(fu_count), 255,
                                 254 - (top - 16), reuse=(255, 255), fire=256),
                   [word_a], [largest], west=west)

    # flags from the west decide the result
    for west_flags in (arith.FLAG_BELOW, arith.FLAG_ABOVE, arith.FLAG_SPECIAL):
        reduce_group(case, values, use | MODE_CHAIN_LAST, 250, 0, 1, 120, 130,
                     west=[(12345 << 20, west_flags)])

    # west sums arrive late, so finished segments wait and firing holds
    west = [random_psum(values) for _ in range(12)]
    reduce_group(case, values, use, 250, 1, 24, 110, 145, west=west, flags=GROUP_WEST_LATE,
                 parameter=60)
    west = [random_psum(values, 40) for _ in range(10)]
    reduce_group(case, values, use | MODE_CHAIN_LAST, 250, 0, 10, 110, 145, west=west,
                 flags=GROUP_WEST_LATE, parameter=40)
    return case


def tile_rate(fu_count):
    case = TileCase("rate", "full-rate reduction at the shortest segment, and result latency", fu_count)
    values = Values(5)
    use = MODE_USE_A | MODE_USE_B
    firings = 512
    west = [random_psum(values, 60, 0) for _ in range(firings // 8)]
    reduce_group(case, values, use, 250, 7, firings, 115, 140, west=west,
                 flags=GROUP_RATE | GROUP_NO_GAPS, parameter=firings)
    west = [random_psum(values, 50, 0) for _ in range(firings // 8)]
    reduce_group(case, values, use | MODE_CHAIN_LAST, 250, 7, firings, 115, 140, west=west,
                 flags=GROUP_RATE | GROUP_NO_GAPS, parameter=firings)
    reduce_group(case, values, use | MODE_CHAIN_FIRST, 250, 7, firings, 115, 140,
                 flags=GROUP_RATE | GROUP_NO_GAPS, parameter=firings)

    # one entry every fourth firing: the pipeline latency shows, not the credits
    firings = 64
    feeds_a = [values.word(110, 140) for _ in range(firings)]
    feeds_b = [values.word(110, 140) for _ in range(firings)]
    writes = elementwise_writes(use, straight_selects(fu_count, 1), every=3, fire=firings)
    case.group(writes, feeds_a, feeds_b, flags=GROUP_LATENCY | GROUP_NO_GAPS,
               parameter=(3 << 16) | firings)
    # one entry per firing: the rate is reported, the results checked
    feeds_a = [values.word(110, 140) for _ in range(firings)]
    feeds_b = [values.word(110, 140) for _ in range(firings)]
    writes = elementwise_writes(use, straight_selects(fu_count, 2), fire=firings)
    case.group(writes, feeds_a, feeds_b, flags=GROUP_NO_GAPS)
    return case


def tile_reset(fu_count):
    case = TileCase("reset", "resets in mid-run, while idle and with a token held", fu_count)
    values = Values(6)
    use = MODE_USE_A | MODE_USE_B

    def elementwise(firings, flags=0, parameter=0, every=0):
        feeds_a = [values.word(110, 140) for _ in range(firings)]
        feeds_b = [values.word(110, 140) for _ in range(firings)]
        writes = elementwise_writes(use, straight_selects(fu_count, 1), every=every, fire=firings)
        case.group(writes, feeds_a, feeds_b, flags=flags, parameter=parameter)

    elementwise(30)
    # short reset 40 cycles into a long run
    elementwise(200, GROUP_ABANDON, (16 << 8) | 40)
    elementwise(30)
    # reset while the tile is idle and gated
    elementwise(20, GROUP_RESET_IDLE, 16 << 8)
    elementwise(30, every=2)
    # Long reset of a middle tile with segments waiting for west sums. The
    # token goes in before the feeds, so the tile holds it when the reset comes.
    firings = 64
    west = [random_psum(values) for _ in range(2)]
    feeds_a = [values.word(110, 140) for _ in range(firings)]
    feeds_b = [values.word(110, 140) for _ in range(firings)]
    case.group(reduce_writes(use, straight_selects(fu_count), 7, 250, fire=firings), feeds_a, feeds_b,
               west=west, flags=GROUP_ABANDON | GROUP_EARLY_TOKEN, parameter=(120 << 8) | 30)
    west = [random_psum(values) for _ in range(4)]
    reduce_group(case, values, use, 250, 7, 32, 110, 140, west=west)
    # reset with entries in the FIFOs and no firing count
    case.group(elementwise_writes(use, straight_selects(fu_count), fire=0),
               [values.word() for _ in range(5)], [values.word() for _ in range(3)],
               flags=GROUP_ABANDON | GROUP_NO_TOKEN, parameter=(16 << 8) | 10)
    elementwise(12)

    # Registers at their reset value of 0 (interface specification, section
    # 6.2). Every register is set away from 0 with no FIRE, and the tile is
    # reset while idle. A FIRE alone must then run in elementwise mode with
    # no operand stream, the addend +0.0 and a write every firing, so that
    # each firing writes +0.0 in every lane. The next run writes C_SEL = 3
    # alone, whose BIAS at 0 is the addend; after a second reset, a run that
    # writes BIAS = 2.0 alone keeps the addend +0.0 through C_SEL at 0. After
    # a third reset, runs with operands write MODE alone: an elementwise run
    # on lane 0 of A squared, popping both FIFOs every firing, then a chain
    # of one tile with one firing a segment and WINDOW 0. Its operands
    # (2^-117 to 2^-106) keep every product inside the window and above its
    # lowest bit, so each total has no flag and, at 2^-268 a bit, rounds to
    # +0.0; a higher WINDOW would flag BELOW. CHAIN_FIRST's reset value acts
    # only on partial sums that arrive before MODE is written, which these
    # groups do not send, and CHAIN_LAST's only in reduction mode, which a
    # MODE write sets together with it; neither is seen here.
    away = [(REG_MODE, MODE_REDUCE | MODE_USE_A | MODE_USE_B)]
    away += [(REG_FU_SEL + unit, fu_sel(1, 5, 3)) for unit in range(fu_count)]
    away += [(REG_BIAS, 0x3F800000), (REG_REUSE, 0x0101), (REG_REDUCTION, 7 | (250 << 16)),
             (REG_OUT_EVERY, 3)]

    def zero_run(writes):
        before = len(case.tile.results)
        case.group(writes + [(REG_FIRE, 4)])
        written = case.tile.results[before:]
        if len(written) != 4 * case.tile.entries or any(entry for entry, _ in written):
            raise ModelError("tile_reset.hex: a run at the reset values writes other than +0.0")

    case.group(away, flags=GROUP_RESET_IDLE, parameter=16 << 8)
    zero_run([])
    zero_run([(REG_FU_SEL + unit, fu_sel(0, 4, 3)) for unit in range(fu_count)])
    case.group([], flags=GROUP_RESET_IDLE, parameter=16 << 8)
    zero_run([(REG_BIAS, 0x40000000)])
    case.group(away, flags=GROUP_RESET_IDLE, parameter=16 << 8)
    firings = 12
    case.group([(REG_MODE, use), (REG_FIRE, firings)], [values.word(110, 140) for _ in range(firings)],
               [values.word(110, 140) for _ in range(firings)])
    before = len(case.tile.results)
    case.group([(REG_MODE, single_chain() | MODE_REDUCE), (REG_FIRE, firings)],
               [values.word(10, 20) for _ in range(firings)], [values.word(10, 20) for _ in range(firings)])
    totals = case.tile.results[before:]
    if len(totals) * 4 != firings or any(entry or flags for entry, flags in totals):
        raise ModelError("tile_reset.hex: the chain at the reset values does not write +0.0 unflagged a firing")
    elementwise(12)
    return case


def tile_credit(fu_count):
    case = TileCase("credit", "output and partial-sum credits held back, and the barrier "
                    "token with rows left over", fu_count)
    values = Values(7)
    use = MODE_USE_A | MODE_USE_B

    # Result credits are kept back for the first 400 cycles. The tile fires on
    # until the firing that would write an entry finds no room, so the pops
    # stop one short of a multiple of the write period.
    hold = 400
    for segment, firings in ((0, 96), (1, 256)):
        period = 4 * (segment + 1)
        reduce_group(case, values, single_chain(), 250, segment, firings, 110, 140,
                     flags=GROUP_HOLD_RESULTS, parameter=(hold << 8) | period)
    for every, firings in ((3, 96), (1, 64), (0, 40)):
        feeds_a = [values.word(110, 140) for _ in range(firings)]
        feeds_b = [values.word(110, 140) for _ in range(firings)]
        writes = elementwise_writes(use, straight_selects(fu_count, 1), every=every, fire=firings)
        case.group(writes, feeds_a, feeds_b, flags=GROUP_HOLD_RESULTS,
                   parameter=(hold << 8) | (every + 1))

    # partial-sum credits kept back: the firing that ends a segment waits for room
    for mode, segment, firings in ((use, 3, 96), (use | MODE_CHAIN_FIRST, 1, 64)):
        west = [] if mode & MODE_CHAIN_FIRST else [random_psum(values) for _ in range(firings // (segment + 1))]
        reduce_group(case, values, mode, 250, segment, firings, 110, 140, west=west,
                     flags=GROUP_HOLD_EAST, parameter=(hold << 8) | (segment + 1))

    # A run that leaves rows in the FIFOs passes the token once its count is
    # reached. The next FIRE takes the rows left over, and the token sent right
    # after it must wait for those firings.
    firings, extra = 10, 4
    feeds_a = [values.word(110, 140) for _ in range(firings + extra)]
    feeds_b = [values.word(110, 140) for _ in range(firings + extra)]
    writes = elementwise_writes(use, straight_selects(fu_count, 2), every=1, fire=firings)
    case.group(writes, feeds_a, feeds_b, leftover=True)
    case.group([(REG_FIRE, extra)])
    writes = reduce_writes(single_chain(), straight_selects(fu_count), 1, 250, fire=8)
    feeds_a = [values.word(110, 140) for _ in range(8 + 12)]
    feeds_b = [values.word(110, 140) for _ in range(8 + 12)]
    case.group(writes, feeds_a, feeds_b, leftover=True)
    case.group([(REG_FIRE, 12)])

    # An armed tile with empty FIFOs passes the token, then fires on rows fed later
    writes = elementwise_writes(use, straight_selects(fu_count, 1), every=2, fire=12)
    case.group(writes, armed=True)
    case.group([], [values.word(110, 140) for _ in range(12)], [values.word(110, 140) for _ in range(12)])
    return case


# -----------------------------------------------------------------------------
# Cluster cases
# -----------------------------------------------------------------------------

def command(opcode, low=0):
    return (opcode << 60) | low


def c_config(first, last, reg, data):
    return command(0x1, (first << 57) | (last << 54) | (reg << 48) | (data & 0xFFFFFFFF))


def c_pattern(agu, count_i, stride_i=1, count_j=0, stride_j=0):
    return command(0x2, (agu << 56) | ((stride_j & 0xFFF) << 32) | ((stride_i & 0xFFF) << 16)
                   | (count_j << 8) | count_i)


def c_load(base):
    return command(0x3, base)


def c_run(base_a, base_b, a_on=1, b_on=1):
    return command(0x4, base_a | (base_b << 8) | (a_on << 16) | (b_on << 17))


def c_store(base):
    return command(0x5, base)


def c_barrier(tag):
    return command(0x6, tag & 0xF)


def c_notify():
    return command(0x7)


def c_results():
    return command(0x8)


class ClusterCase:
    """A command program, its network beats and the expected write stream."""

    def __init__(self, name, comment, fu_count):
        self.file = RecordFile(CASES / f"cluster_{name}.hex", 128, 8, comment, 32768)
        self.model = Cluster(fu_count)
        self.fu_count = fu_count
        self.notifies = 0
        self.beats_seen = 0
        self.snapshot = None
        self.notify_flags = None
        self.stalled = None
        self.watchdog = (LIMIT_ABSOLUTE, 0)
        self.wait_floor = 0
        self.file.add(TAG_HEADER, fu_count)

    def cmd(self, value):
        self.model.execute(value)
        self.file.add(CLUSTER_CMD, value)
        # Tile 0 takes one configuration word a cycle, so a CONFIG of k
        # words waits at least k - 1 cycles
        if value >> 60 == 0x1:
            self.wait_floor = max(self.wait_floor, ((value >> 54) & 7) - ((value >> 57) & 7))
        if value >> 60 == 0x7:
            self.notifies += 1
            self.notify_flags = None if self.model.unsettled else self.model.window_flags

    def beats(self, words, last_at=None):
        for index, word in enumerate(words):
            last = index == last_at
            self.model.read_beats.append((word, last))
            self.file.add(CLUSTER_LOAD, word, BEAT_LAST if last else 0)

    def mark(self, value):
        self.file.add(CLUSTER_MARK, value)

    def dropped(self, value):
        """A command that never starts: an AHB reset drops it, or it waits behind a stall."""
        self.file.add(CLUSTER_CMD, value)

    def stalls(self, value, order):
        """A command that the model finds stalled until core_rst_n by the misuse order given."""
        try:
            self.model.execute(value)
        except Stall as stall:
            if stall.order != order:
                raise ModelError(f"{self.file.path.name}: command {value:016x} stalls by "
                                 f"'{stall.order}', intended '{order}'") from stall
            self.file.add(CLUSTER_CMD, value)
            self.stalled = stall
            return
        raise ModelError(f"{self.file.path.name}: command {value:016x} does not stall")

    def limit(self, value, measured=False):
        """A write of WATCHDOG, absolute or relative to the wait that the bench measured."""
        mode = LIMIT_MEASURED if measured else LIMIT_ABSOLUTE
        self.file.add(CLUSTER_MARK, MARK_LIMIT | (mode << 8) | ((value & 0xFFFFFFFF) << 32))
        self.watchdog = (mode, value)
        if not measured:
            self.model.watchdog_limit = value

    def watch(self, options, value, short_waits):
        """The stall flag that the section must end with, from the watchdog rule.

        A stalled command waits for ever. A legal command's wait is unknown
        to the model, so a legal section takes LIMIT = 0, a LIMIT relative to
        the wait the bench measured, a LIMIT below the least wait of one of
        its commands, or the author's statement that every command ends
        within LIMIT.
        """
        mode, limit = self.watchdog
        name = self.file.path.name
        if self.stalled:
            if mode != LIMIT_ABSOLUTE:
                raise ModelError(f"{name}: a stall section needs an absolute LIMIT")
            limits = [limit] + ([value] if options & (WATCH_OPTIONS["limit_write"] | WATCH_OPTIONS["ahb_reset"]) else [])
            reports = [watchdog_reports(each, None) for each in limits]
            if options & WATCH_OPTIONS["ahb_reset"] and not all(reports):
                raise ModelError(f"{name}: an AHB reset in a stall needs a report before and after it")
            return reports[-1]
        if mode == LIMIT_MEASURED:
            if not options & WATCH_OPTIONS["measure"]:
                raise ModelError(f"{name}: a measured LIMIT needs a measured section")
            measured = 100000
            low = watchdog_reports(measured + limit, measured - value)
            high = watchdog_reports(measured + limit, measured + value)
            if low != high:
                raise ModelError(f"{name}: LIMIT offset {limit} falls within the measurement allowance {value}")
            return high
        if limit == 0:
            return False
        if watchdog_reports(limit, self.wait_floor):
            return True
        if short_waits:
            return False
        raise ModelError(f"{name}: a legal section with LIMIT {limit} and no bound on its waits")

    def window_flags(self):
        """WINDOW_FLAGS once the section's last NOTIFY is counted, with bit 4 set if known.

        The register takes the flags collected when that NOTIFY started. They
        have one defined value only if every firing before it was settled by
        a barrier.
        """
        flags, self.notify_flags = self.notify_flags, None
        return 0 if flags is None else 0x10 | flags

    def begin_abandon(self):
        self.snapshot = copy.deepcopy((self.model.scratchpad, self.model.staging))

    def section(self, flags=0, parameter=0, options=(), value=0, short_waits=False):
        """Ends a section; options name the bench's watchdog checks, value is their figure."""
        option_bits = 0
        for option in options:
            option_bits |= WATCH_OPTIONS[option]
        expected = self.watch(option_bits, value, short_waits)
        if flags & SECTION_CORE_RESET:
            self.abandon()
        for data, last in self.model.beats[self.beats_seen:]:
            beat_flags = (BEAT_LAST if last else 0) | (BEAT_UNKNOWN if data is None else 0)
            self.file.add(CLUSTER_EXPECT, data or 0, beat_flags)
        self.beats_seen = len(self.model.beats)
        window = 0 if flags & SECTION_CORE_RESET else self.window_flags()
        watch = (1 << 72) | (int(expected) << 73) | (option_bits << 80) | (value << 96)
        self.file.add(CLUSTER_SECTION, watch | (window << 64) | (parameter << 32) | self.notifies, flags)
        self.notifies = 0
        self.stalled = None
        self.wait_floor = 0
        if option_bits & WATCH_OPTIONS["ahb_reset"]:
            self.model.ahb_reset()
        if option_bits & (WATCH_OPTIONS["limit_write"] | WATCH_OPTIONS["ahb_reset"]):
            self.watchdog = (LIMIT_ABSOLUTE, value)
            self.model.watchdog_limit = value
        if flags & SECTION_CORE_RESET:
            self.model.core_reset()
            self.beats_seen = 0

    def abandon(self):
        """Mark what an interrupted section may have written as unknown."""
        try:
            self.model.settle()
        except ModelError:
            pass
        scratchpad, staging = self.snapshot
        for memory, before in ((self.model.scratchpad, scratchpad), (self.model.staging, staging)):
            for bank, rows in enumerate(memory):
                for row, value in enumerate(rows):
                    if value != before[bank][row]:
                        rows[row] = None
        self.snapshot = None

    # Common sequences
    def load_rows(self, values, pairs, rows, base_row=0, low=110, high=140, special=0.0, words=None):
        self.cmd(c_pattern(0, rows - 1, 1, len(pairs) - 1, 256 * (pairs[1] - pairs[0]) if len(pairs) > 1 else 0))
        words = words or [values.word(low, high, special) | (values.word(low, high, special) << 64)
                          for _ in range(rows * len(pairs))]
        self.beats(words)
        self.cmd(c_load((pairs[0] << 8) | base_row))
        return words

    def configure(self, first, last, writes):
        for reg, data in writes:
            self.cmd(c_config(first, last, reg, data))

    def write(self):
        return self.file.write()


def chain_modes(first, last):
    modes = []
    for tile in range(first, last + 1):
        mode = MODE_REDUCE | MODE_USE_A | MODE_USE_B
        if tile == first:
            mode |= MODE_CHAIN_FIRST
        if tile == last:
            mode |= MODE_CHAIN_LAST
        modes.append((tile, mode))
    return modes


def setup_chain(case, first, last, segment, window, reuse=(0, 0), selects=None):
    for tile, mode in chain_modes(first, last):
        case.cmd(c_config(tile, tile, REG_MODE, mode))
    selects = selects or straight_selects(case.fu_count)
    for unit, select in enumerate(selects):
        case.cmd(c_config(first, last, REG_FU_SEL + unit, select))
    case.cmd(c_config(first, last, REG_REUSE, reuse[0] | (reuse[1] << 8)))
    case.cmd(c_config(first, last, REG_REDUCTION, segment | (window << 16)))


def operand_patterns(case, rows, repeats, stride=1, rows_b=None):
    rows_b = rows_b or rows
    case.cmd(c_pattern(1, rows - 1, stride, repeats - 1, 0))
    case.cmd(c_pattern(2, rows_b - 1, stride, rows * repeats // rows_b - 1, 0))


def store_halves(case, entries, halves=range(8)):
    """Store rows 0 to entries-1 of every tile's half, tile by tile."""
    for half in halves:
        base = (half // 2) * 256 + (half % 2) * 128
        case.cmd(c_pattern(3, entries - 1, 1))
        case.cmd(c_store(base))


def cluster_workload(fu_count):
    case = ClusterCase("workload", "sustained reduction chain at the shortest full-rate segment",
                       fu_count)
    values = Values(10)
    rows = 64
    rows_b = 48

    # operands, chain and a warm-up run; B repeats every 48 rows so that sums vary
    case.load_rows(values, list(range(8)), rows)
    setup_chain(case, 0, 7, 7, 250)
    operand_patterns(case, rows, 3, rows_b=rows_b)
    case.cmd(c_run(0, 16))
    case.cmd(c_config(0, 7, REG_FIRE, 192))
    case.cmd(c_barrier(1))
    case.cmd(c_notify())
    case.section()

    # two timed runs between single-row stores
    short_run, long_run = 960, 3072
    case.cmd(c_pattern(0, 7, 1))
    case.mark(MARK_HOLD_BEATS)
    case.beats([values.word() | (values.word() << 64) for _ in range(8)])
    case.cmd(c_load(64))
    case.cmd(c_barrier(2))
    case.cmd(c_pattern(3, 0, 1))
    case.cmd(c_store(3 * 256 + 130))
    operand_patterns(case, rows, short_run // rows, rows_b=rows_b)
    case.cmd(c_config(0, 7, REG_FIRE, short_run))
    case.cmd(c_run(0, 0))
    case.cmd(c_barrier(3))
    case.cmd(c_store(3 * 256 + 134))
    case.mark(MARK_RELEASE_BEATS)
    operand_patterns(case, rows, long_run // rows, rows_b=rows_b)
    case.cmd(c_config(0, 7, REG_FIRE, long_run))
    case.cmd(c_run(0, 8))
    case.cmd(c_barrier(4))
    case.cmd(c_store(3 * 256 + 164))
    case.cmd(c_notify())
    case.section(SECTION_TIMING, long_run - short_run)

    # every sum in tile 7's half, after its row pointer has wrapped
    case.cmd(c_pattern(3, 127, 1))
    case.cmd(c_store(3 * 256 + 128))
    case.cmd(c_notify())
    case.section()

    measured_barriers(case, values, rows)
    return case


def measured_barriers(case, values, rows):
    """The longest legal barrier of the benches, measured and then run again at two limits.

    8,192 firings at full rate outlast every other legal wait of the benches,
    the barrier behind a STORE under a mostly stalled write stream in the
    ordering run included. The bench measures the wait between two one-row STOREs around
    the barrier, and the second and third runs set LIMIT just outside the
    allowance above and below that figure.
    """
    firings = 8192
    for offset in (None, WAIT_ALLOWANCE + 1, -(WAIT_ALLOWANCE + 1)):
        if offset is None:
            case.limit(0)
        else:
            case.limit(offset, measured=True)
        gate(case, values)
        operand_patterns(case, rows, firings // rows)
        case.cmd(c_config(0, 7, REG_FIRE, firings))
        case.cmd(c_run(0, 0))
        case.cmd(c_store(0))
        case.cmd(c_barrier(5))
        case.cmd(c_store(1))
        case.cmd(c_notify())
        case.mark(MARK_RELEASE_BEATS)
        case.section(options=["measure"], value=WAIT_ALLOWANCE)


def elementwise_setup(case, first, last, selects, every=0, reuse=(0, 0), mode=None, bias=None):
    mode = MODE_USE_A | MODE_USE_B if mode is None else mode
    case.cmd(c_config(first, last, REG_MODE, mode))
    for unit, select in enumerate(selects):
        case.cmd(c_config(first, last, REG_FU_SEL + unit, select))
    case.cmd(c_config(first, last, REG_REUSE, reuse[0] | (reuse[1] << 8)))
    case.cmd(c_config(first, last, REG_OUT_EVERY, every))
    if bias is not None:
        case.cmd(c_config(first, last, REG_BIAS, bias))


def cluster_idle(fu_count):
    case = ClusterCase("idle", "a short run, then the cluster idle with clocks running", fu_count)
    values = Values(11)
    case.load_rows(values, list(range(8)), 16)
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 1), every=3)
    operand_patterns(case, 16, 1)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, 16))
    case.cmd(c_barrier(5))
    store_halves(case, 4 * case.model.tiles[0].entries)
    case.cmd(c_notify())
    case.section()
    case.cmd(c_notify())
    case.section(SECTION_IDLE)
    return case


def cluster_stream(fu_count):
    case = ClusterCase("stream", "network streams at one beat per cycle", fu_count)
    values = Values(12)
    rows = 32
    case.load_rows(values, list(range(8)), rows)
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 0))
    operand_patterns(case, rows, 1)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, rows))
    case.cmd(c_barrier(6))
    case.cmd(c_notify())
    case.section()

    # 256 rows over all four staging banks in one STORE
    case.cmd(c_pattern(3, rows - 1, 1, 7, 128))
    case.cmd(c_store(0))
    case.cmd(c_notify())
    case.section(SECTION_STREAM)

    # a 256-beat LOAD offered every cycle, then read back through a run
    case.load_rows(values, list(range(8)), rows, base_row=64)
    operand_patterns(case, rows, 1)
    case.cmd(c_results())
    case.cmd(c_run(64, 64))
    case.cmd(c_config(0, 7, REG_FIRE, rows))
    case.cmd(c_barrier(7))
    case.cmd(c_pattern(3, rows - 1, 1, 7, 128))
    case.cmd(c_store(0))
    case.cmd(c_notify())
    case.section(SECTION_STREAM)
    return case


def fma_sections(case):
    """FMA corner cases on every tile, one addend per tile."""
    fu_count = case.fu_count
    values = Values(13)
    rows = 48
    lanes = min(4, fu_count)
    entries = case.model.tiles[0].entries
    groups = []
    for c, pairs in fma_triples(values, fu_count).items():
        for start in range(0, len(pairs), rows * lanes):
            groups.append((c, pairs[start:start + rows * lanes]))
    for start in range(0, len(groups), TILE_COUNT):
        batch = groups[start:start + TILE_COUNT]
        while len(batch) < TILE_COUNT:
            batch.append((0x3F800000, [(0x3F80, 0x3F80)]))
        words = []
        for row in range(rows):
            for tile in range(TILE_COUNT):
                pairs = batch[tile][1]
                a_lanes, b_lanes = [0] * 4, [0] * 4
                for unit in range(lanes):
                    a, b = pairs[(row * lanes + unit) % len(pairs)]
                    a_lanes[unit], b_lanes[unit] = a, b
                words.append((tile, row, pack16(a_lanes) | (pack16(b_lanes) << 64)))
        words.sort(key=lambda item: (item[0], item[1]))
        case.load_rows(values, list(range(8)), rows, words=[word for _, _, word in words])
        case.cmd(c_results())
        elementwise_setup(case, 0, 7, fma_selects(fu_count, start // TILE_COUNT))
        for tile, (c, _) in enumerate(batch):
            case.cmd(c_config(tile, tile, REG_BIAS, c))
        operand_patterns(case, rows, 1)
        case.cmd(c_run(0, 0))
        case.cmd(c_config(0, 7, REG_FIRE, rows))
        case.cmd(c_barrier(start))
        store_halves(case, rows * entries)
        case.cmd(c_notify())
        case.section()

    # deep cancellation for every leading-zero count, in every tile
    for run in range(4):
        selects, words = cancellation_ladder(fu_count, run)
        case.load_rows(values, list(range(8)), len(words),
                       words=[word_a | (word_b << 64) for _ in range(TILE_COUNT) for word_a, word_b in words])
        case.cmd(c_results())
        elementwise_setup(case, 0, 7, selects)
        operand_patterns(case, len(words), 1)
        case.cmd(c_run(0, 0))
        case.cmd(c_config(0, 7, REG_FIRE, len(words)))
        case.cmd(c_barrier(run))
        store_halves(case, len(words) * entries)
        case.cmd(c_notify())
        case.section()

    # feedback selects with specials in the data
    for c_sel in (1, 2):
        case.load_rows(values, list(range(8)), 40, special=0.15)
        case.cmd(c_results())
        selects = [fu_sel(values.random.randrange(8), values.random.randrange(8), c_sel)
                   for _ in range(fu_count)]
        elementwise_setup(case, 0, 7, selects, every=1)
        operand_patterns(case, 40, 1)
        case.cmd(c_run(0, 0))
        case.cmd(c_config(0, 7, REG_FIRE, 40))
        case.cmd(c_barrier(9))
        store_halves(case, 20 * entries)
        case.cmd(c_notify())
        case.section()


def cluster_reduce(fu_count):
    case = ClusterCase("reduce", "reduction chains: window, flags, guard bits, chain-end overflow; "
                       "FMA corner cases on every tile", fu_count)
    values = Values(14)
    rows = 32

    def run_chain(first, last, segment, window, firings, low, high, special=0.0, reuse=(0, 0),
                  words=None, tag=0):
        case.cmd(c_results())
        case.load_rows(values, list(range(8)), rows, low=low, high=high, special=special, words=words)
        setup_chain(case, first, last, segment, window, reuse)
        if reuse[0]:
            operand_patterns(case, 1, 1)
        else:
            used = min(rows, firings)
            operand_patterns(case, used, firings // used)
        case.cmd(c_run(0, 0))
        case.cmd(c_config(first, last, REG_FIRE, firings))
        case.cmd(c_barrier(tag))

    # window placement and flags across the whole chain
    for window, segment, special in ((240, 7, 0.0), (262, 3, 0.02), (250, 0, 0.0), (230, 15, 0.05)):
        run_chain(0, 7, segment, window, 64, 110, 145, special)
        segments = -(-64 // (segment + 1))
        store_halves(case, -(-segments // 4), halves=[7])
        case.cmd(c_notify())
        case.section()

    # two chains of four tiles fed by one run
    case.cmd(c_results())
    case.load_rows(values, list(range(8)), rows, low=115, high=140, special=0.03)
    setup_chain(case, 0, 3, 1, 250)
    setup_chain(case, 4, 7, 1, 250)
    operand_patterns(case, rows, 1)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, 32))
    case.cmd(c_barrier(3))
    store_halves(case, 4, halves=[3, 7])
    case.cmd(c_notify())
    case.section()

    # guard bits: 8 x FU_COUNT x 256 products at the top of the window, then one and all
    # of them above
    def uniform(a_value, b_value, odd_tile=None, odd_value=None):
        words = []
        for tile in range(TILE_COUNT):
            for row in range(rows):
                a = pack16([a_value] * 4)
                if tile == odd_tile and row == 5:
                    a = pack16([a_value, a_value, odd_value, a_value])
                words.append(a | (pack16([b_value] * 4) << 64))
        return words

    guard_window = 254 - (guard_top(fu_count) - 16)
    for a_value in (0x3FFF, 0xBFFF, 0x407F):
        run_chain(0, 7, 255, guard_window, 256, 0, 0, reuse=(255, 255),
                  words=uniform(a_value, 0x3FFF), tag=8)
        store_halves(case, 1, halves=[7])
        case.cmd(c_notify())
        case.section()
    # one product of 32 in one segment reaches the guard bits
    run_chain(0, 7, 0, guard_window, rows, 0, 0, words=uniform(0x3FFF, 0x3FFF, 3, 0x407F), tag=9)
    store_halves(case, rows // 4, halves=[7])
    case.cmd(c_notify())
    case.section()

    # chain-end rounding past both ends of the FP32 range
    for window, low, high in ((450, 220, 230), (390, 190, 200), (0, 1, 3), (62, 40, 50)):
        run_chain(0, 7, 1, window, 8, low, high)
        store_halves(case, 1, halves=[7])
        case.cmd(c_notify())
        case.section()

    fma_sections(case)
    return case


def barrier_sections(case):
    """Loads, runs and stores back to back with bank contention."""
    fu_count = case.fu_count
    entries = case.model.tiles[0].entries
    values = Values(15)
    rows = 32

    # a run right behind its load, which arrives slowly
    case.load_rows(values, list(range(8)), rows)
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 1), every=1)
    operand_patterns(case, rows, 2)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, 2 * rows))
    case.cmd(c_barrier(1))
    store_halves(case, rows * entries)
    case.cmd(c_notify())
    case.section(SECTION_SLOW_LOAD)

    # A long run on rows 0 to 31 while a load writes rows 128 to 159 of the
    # same banks. A reuses each row twice, so stream B also issues alone.
    case.cmd(c_results())
    case.cmd(c_pattern(1, rows - 1, 1, 3, 0))
    case.cmd(c_pattern(2, rows - 1, 1, 7, 0))
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 2), every=7, reuse=(1, 0))
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, 8 * rows))
    case.load_rows(values, list(range(8)), rows, base_row=128)
    case.cmd(c_barrier(2))
    store_halves(case, rows * entries)
    case.cmd(c_notify())
    operand_patterns(case, rows, 1)
    case.cmd(c_config(0, 7, REG_REUSE, 0))
    case.cmd(c_results())
    case.cmd(c_run(128, 128))
    case.cmd(c_config(0, 7, REG_FIRE, rows))
    case.cmd(c_barrier(3))
    store_halves(case, rows // 8 * entries)
    case.cmd(c_notify())
    case.section()

    # a store of earlier rows while the next run writes later rows of the same banks
    case.cmd(c_results())
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 0))
    operand_patterns(case, rows, 1)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, rows))
    case.cmd(c_barrier(4))
    case.cmd(c_run(128, 128))
    case.cmd(c_config(0, 7, REG_FIRE, rows))
    case.cmd(c_pattern(3, rows * entries - 1, 1, 7, 128))
    case.cmd(c_store(0))
    case.cmd(c_barrier(5))
    case.cmd(c_pattern(3, rows * entries - 1, 1, 7, 128))
    case.cmd(c_store(rows * entries))
    case.cmd(c_notify())
    case.section()


def cluster_backpressure(fu_count):
    case = ClusterCase("backpressure", "results under random network backpressure and staging contention",
                       fu_count)
    values = Values(16)
    rows = 64
    entries = case.model.tiles[0].entries
    firings = rows // entries
    case.load_rows(values, list(range(8)), rows)
    case.cmd(c_results())
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 1))
    operand_patterns(case, firings, 1)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, firings))
    case.cmd(c_barrier(1))
    # second run writes rows 64 to 127 while rows 0 to 63 drain
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, firings))
    case.cmd(c_pattern(3, rows - 1, 1, 7, 128))
    case.cmd(c_store(0))
    case.load_rows(values, list(range(8)), rows, base_row=128)
    case.cmd(c_barrier(2))
    case.cmd(c_pattern(3, rows - 1, 1, 7, 128))
    case.cmd(c_store(rows))
    case.cmd(c_notify())
    case.section()

    # Tile 7 writes every firing and tile 6 every second one, which is more
    # than bank 3 takes. Tile 7 falls behind the others, so its own FIFO
    # credits must hold back both streams.
    case.cmd(c_results())
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 0), every=1)
    case.cmd(c_config(7, 7, REG_OUT_EVERY, 0))
    operand_patterns(case, rows, 1)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, rows))
    case.cmd(c_barrier(4))
    store_halves(case, rows // 2 * entries, halves=range(7))
    store_halves(case, rows * entries, halves=[7])
    case.cmd(c_notify())
    case.section()

    # reduction sums under the same pressure
    setup_chain(case, 0, 7, 7, 250)
    case.cmd(c_results())
    operand_patterns(case, rows, 2)
    case.cmd(c_run(128, 128))
    case.cmd(c_config(0, 7, REG_FIRE, 2 * rows))
    case.cmd(c_barrier(3))
    store_halves(case, 4, halves=[7])
    case.cmd(c_notify())
    case.section()
    return case


def reset_setup(case, values, rows):
    case.load_rows(values, list(range(8)), rows)
    elementwise_setup(case, 0, 7, straight_selects(case.fu_count, 1))
    operand_patterns(case, rows, 1)


def cluster_core_reset(fu_count):
    case = ClusterCase("core_reset", "core reset alone in mid-traffic, while tiles are idle and "
                       "as the recovery from the two misuse stalls", fu_count)
    values = Values(17)
    rows = 32

    # completed run whose staging rows must survive the reset
    reset_setup(case, values, rows)
    case.cmd(c_results())
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, rows))
    case.cmd(c_barrier(1))
    store_halves(case, 2)
    case.cmd(c_notify())
    case.section()

    for episode in range(2):
        # a store, a run and a load all under way when the reset comes
        case.begin_abandon()
        elementwise_setup(case, 0, 7, straight_selects(fu_count, 1), every=7)
        operand_patterns(case, rows, 8)
        case.cmd(c_pattern(3, rows - 1, 1, 7, 128))
        case.cmd(c_store(0))
        case.cmd(c_run(0, 0))
        case.cmd(c_config(0, 7, REG_FIRE, 8 * rows))
        case.load_rows(values, list(range(8)), rows, base_row=64)
        case.cmd(c_barrier(2))
        case.cmd(c_notify())
        case.cmd(c_pattern(3, rows - 1, 1, 7, 128))
        case.cmd(c_store(rows))
        case.cmd(c_notify())
        case.section(SECTION_CORE_RESET)

        # after the reset: rows of the first run are still in staging
        reset_setup(case, values, rows)
        store_halves(case, 2)
        case.cmd(c_notify())
        case.cmd(c_run(0, 0))
        case.cmd(c_config(0, 7, REG_FIRE, rows))
        case.cmd(c_barrier(3))
        case.cmd(c_notify())
        case.section()
        case.cmd(c_pattern(3, rows - 1, 1, 7, 128))
        case.cmd(c_store(0))
        case.cmd(c_notify())
        case.section()

    # reset while the tiles are idle and gated, then a reduction run
    case.begin_abandon()
    case.section(SECTION_CORE_RESET, 0)
    case.load_rows(values, list(range(8)), rows)
    setup_chain(case, 0, 7, 7, 250)
    case.cmd(c_results())
    operand_patterns(case, rows, 1)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, rows))
    case.cmd(c_barrier(4))
    store_halves(case, 1, halves=[7])
    case.cmd(c_notify())
    case.section()

    reset_value_sections(case)
    misuse_sections(case, values)
    return case


def reset_value_sections(case):
    """Runs after core resets that leave tile registers at their reset value of 0.

    Before each reset, every register that the runs after it leave unwritten
    is set away from 0 in every tile. After the first reset, a FIRE alone
    must run in elementwise mode with no operand stream, the addend +0.0 and
    a write every firing, so that each firing writes +0.0 in every lane.
    Tiles 0 to 3 then write BIAS = 2.0, whose C_SEL at 0 keeps the addend
    +0.0, and tiles 4 to 7 C_SEL = 3, whose BIAS at 0 is the addend
    (interface specification, sections 6.2 to 6.4).

    After the second reset, tile 0 alone runs as the first tile of a chain
    with no operands, one firing a segment, and sends four totals east.
    Tile 1, whose MODE is not written, keeps them since CHAIN_FIRST is 0
    (section 6.2), and its own run of four segments, started as the chain's
    last tile once the bench has seen the NOTIFY behind tile 0's FIRE, pairs
    with them. No BARRIER stands between the two runs, since tile 0 is not
    quiet until tile 1 returns the totals' credits (section 6.7). Runs with
    operands then write MODE alone: an elementwise run on lane 0 of A
    squared, popping both streams' rows every firing, then a chain of the
    eight tiles with one firing a segment and WINDOW 0, whose operands keep
    every product inside the window and above its lowest bit, so that each
    total has no flag and, at 2^-268 a bit, rounds to +0.0.

    CHAIN_LAST acts only in reduction mode, which a MODE write sets together
    with it, so no run shows its reset value.
    """
    fu_count = case.fu_count
    values = Values(27)
    case.cmd(c_config(0, 7, REG_BIAS, 0x3F800000))
    for unit in range(fu_count):
        case.cmd(c_config(0, 7, REG_FU_SEL + unit, fu_sel(1, 5, 3)))
    case.cmd(c_config(0, 7, REG_OUT_EVERY, 3))
    case.cmd(c_config(0, 7, REG_REUSE, 0x0101))
    case.cmd(c_barrier(5))
    case.cmd(c_notify())
    case.section()

    case.begin_abandon()
    case.section(SECTION_CORE_RESET, 0)
    firings = 4
    case.cmd(c_results())
    case.cmd(c_config(0, 7, REG_FIRE, firings))
    case.cmd(c_barrier(6))
    case.cmd(c_config(0, 3, REG_BIAS, 0x40000000))
    for unit in range(fu_count):
        case.cmd(c_config(4, 7, REG_FU_SEL + unit, fu_sel(0, 4, 3)))
    case.cmd(c_config(0, 7, REG_FIRE, firings))
    case.cmd(c_barrier(7))
    written = 2 * firings * case.model.tiles[0].entries
    for tile in case.model.tiles:
        if tile.regs[REG_MODE] != 0 or any(case.model.staging[tile.index // 2][(tile.index % 2) * 128 + row]
                                           for row in range(written)):
            raise ModelError(f"reset values: tile {tile.index} does not write +0.0 in rows 0 to {written - 1}")
    store_halves(case, written)
    case.cmd(c_notify())
    case.section()

    rows = 16
    case.cmd(c_config(0, 7, REG_MODE, MODE_REDUCE | MODE_CHAIN_FIRST | MODE_CHAIN_LAST | MODE_USE_A | MODE_USE_B))
    for unit in range(fu_count):
        case.cmd(c_config(0, 7, REG_FU_SEL + unit, fu_sel(1, 5, 3)))
    case.cmd(c_config(0, 7, REG_REUSE, 0x0101))
    case.cmd(c_config(0, 7, REG_REDUCTION, 7 | (250 << 16)))
    case.cmd(c_barrier(8))
    case.cmd(c_notify())
    case.section()

    case.begin_abandon()
    case.section(SECTION_CORE_RESET, 0)
    case.cmd(c_results())
    case.cmd(c_config(0, 0, REG_MODE, MODE_REDUCE | MODE_CHAIN_FIRST))
    case.cmd(c_config(0, 0, REG_FIRE, 4))
    case.cmd(c_notify())
    case.section()
    case.cmd(c_config(1, 1, REG_MODE, MODE_REDUCE | MODE_CHAIN_LAST))
    case.cmd(c_config(1, 1, REG_FIRE, 4))
    case.cmd(c_barrier(9))
    if case.model.tiles[1].west or case.model.staging[0][128] != 0:
        raise ModelError("reset values: tile 1 does not pair four kept totals")
    store_halves(case, 1, halves=[1])
    case.cmd(c_notify())
    case.section()

    case.cmd(c_results())
    operand_patterns(case, rows, 1)
    case.cmd(c_config(0, 7, REG_MODE, MODE_USE_A | MODE_USE_B))
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, rows))
    case.cmd(c_barrier(10))
    store_halves(case, rows * case.model.tiles[0].entries)
    case.cmd(c_notify())
    case.section()

    case.cmd(c_results())
    case.load_rows(values, list(range(8)), rows, base_row=64, low=10, high=20)
    for tile, mode in chain_modes(0, 7):
        case.cmd(c_config(tile, tile, REG_MODE, mode))
    case.cmd(c_run(64, 64))
    case.cmd(c_config(0, 7, REG_FIRE, rows))
    case.cmd(c_barrier(11))
    if case.model.window_flags or any(case.model.staging[3][128 + row] for row in range(rows // 4)):
        raise ModelError("reset values: the chain at WINDOW 0 does not write +0.0 unflagged")
    store_halves(case, rows // 4, halves=[7])
    case.cmd(c_notify())
    case.section()


def gate(case, values):
    """Holds the next RUN back on one held beat, so that every command behind it is queued.

    With the marker STORE of one row that follows the RUN, a barrier behind
    them begins after the held beat is taken and no later than the marker's
    beat, which the bench sees on the streams.
    """
    case.cmd(c_pattern(0, 0, 1))
    case.cmd(c_pattern(3, 0, 1))
    case.mark(MARK_HOLD_BEATS)
    case.beats([values.word() | (values.word() << 64)])
    case.cmd(c_load(GATE_ADDRESS))


def stall_section(case, marker, tag, order, window, options=(), value=0):
    """The marker STORE, the stalled barrier and the NOTIFY behind it, ended by core_rst_n.

    The section carries the window in core cycles over which the bench
    requires that the NOTIFY behind the stalled barrier is not counted.
    """
    case.cmd(c_store(marker))
    data = case.model.beats[-1][0]
    case.stalls(c_barrier(tag), order)
    case.dropped(c_notify())
    case.mark(MARK_RELEASE_BEATS)
    case.section(SECTION_CORE_RESET, window, options, value)
    if data is None or case.model.staging[marker >> 8][marker & 0xFF] != data:
        raise ModelError(f"{case.file.path.name}: marker row {marker:03x} is unknown or written by the stalled run")


def misuse_sections(case, values):
    """The six misuse orders that stall a barrier, each reported by the watchdog and ended by core_rst_n."""
    fu_count = case.fu_count
    entries = case.model.tiles[0].entries
    window = 3000

    # 12 firings on a stream of 16 rows leave 4 rows in every FIFO
    case.cmd(c_results())
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 1))
    operand_patterns(case, 16, 1)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, 12))
    case.cmd(c_barrier(5))
    store_halves(case, 12 * entries)
    case.cmd(c_notify())
    case.section()

    # FIRE = 8 fires on the 4 rows and then waits for operands with its
    # results in the pipeline, so the tiles never pass the token. The
    # report is left in IRQ_STATUS across core_rst_n.
    case.begin_abandon()
    case.limit(200)
    gate(case, values)
    case.cmd(c_config(0, 7, REG_FIRE, 8))
    case.cmd(c_run(0, 0, a_on=0, b_on=0))
    stall_section(case, 0, 6, ORDER_PARTIAL_RUN, window, ["keep"])

    # after the reset: fresh rows and a full run
    rows = 40
    case.limit(0)
    case.load_rows(values, list(range(8)), rows)
    case.cmd(c_results())
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 2), every=1)
    operand_patterns(case, rows, 1)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, rows))
    case.cmd(c_barrier(7))
    store_halves(case, rows // 2 * entries)
    case.cmd(c_notify())
    case.section()

    # A RUN of 40 rows against FIRE = 16. The tiles take 16 rows and their
    # FIFOs 16 more, and the operand generators wait with 8 rows to go, so
    # the barrier never sends its token. LIMIT is 0 until the barrier has
    # waited well past 100, then 100, and later 100 again.
    case.begin_abandon()
    case.limit(0)
    gate(case, values)
    case.cmd(c_results())
    operand_patterns(case, rows, 1)
    case.cmd(c_config(0, 7, REG_FIRE, 16))
    case.cmd(c_run(0, 0))
    stall_section(case, 30, 8, ORDER_OVERFILL, window, ["limit_write", "rewrite"], 100)

    # after the reset: staging rows beyond the stalled run's results, then a
    # run from rows kept in the scratchpad
    case.limit(0)
    store_rows(case, 8 * entries, (rows // 2 - 8) * entries, range(8))
    case.cmd(c_notify())
    case.cmd(c_results())
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 0))
    operand_patterns(case, 32, 1)
    case.cmd(c_run(8, 8))
    case.cmd(c_config(0, 7, REG_FIRE, 32))
    case.cmd(c_barrier(9))
    store_halves(case, 32 * entries)
    case.cmd(c_notify())
    case.section()

    watchdog_misuse_sections(case, values)


def checked_run(case, selects, tag, firings=32, base=8, every=0, short_waits=False):
    """An elementwise run on rows kept in the scratchpad, every result stored."""
    entries = case.model.tiles[0].entries
    case.cmd(c_results())
    elementwise_setup(case, 0, 7, selects, every=every)
    operand_patterns(case, firings, 1)
    case.cmd(c_run(base, base))
    case.cmd(c_config(0, 7, REG_FIRE, firings))
    case.cmd(c_barrier(tag))
    store_halves(case, firings // (every + 1) * entries)
    case.cmd(c_notify())
    case.section(short_waits=short_waits)


def watchdog_misuse_sections(case, values):
    """The four misuse orders that had no run, each followed by a checked run."""
    fu_count = case.fu_count
    window = 1200
    use = MODE_USE_A | MODE_USE_B

    # Tile 3 does not use stream B, which fills its FIFO B after 16 of 32
    # rows. Back-to-back STATUS reads meet the report.
    case.begin_abandon()
    case.limit(120)
    gate(case, values)
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 0))
    case.cmd(c_config(3, 3, REG_MODE, MODE_USE_A))
    operand_patterns(case, 32, 1)
    case.cmd(c_config(0, 7, REG_FIRE, 32))
    case.cmd(c_run(0, 0))
    stall_section(case, 0, 10, ORDER_UNUSED_STREAM, window, ["read_race"])
    case.limit(0)
    checked_run(case, straight_selects(fu_count, 1), 11)

    # Tile 5 pops A every second firing and the others every firing, so its
    # FIFO A fills with 24 of 48 rows left. Back-to-back writes of 1 to
    # IRQ_STATUS[1] meet the report.
    case.begin_abandon()
    case.limit(150)
    gate(case, values)
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 1), every=3)
    case.cmd(c_config(5, 5, REG_REUSE, 1))
    operand_patterns(case, 24, 2)
    case.cmd(c_config(0, 7, REG_FIRE, 48))
    case.cmd(c_run(0, 0))
    stall_section(case, 0, 12, ORDER_MISMATCH, window, ["clear_race"])
    case.limit(0)
    checked_run(case, straight_selects(fu_count, 2), 13, every=1)

    # A chain of eight tiles whose tile 7 lacks CHAIN_LAST sends its totals
    # east, where no credit returns. LIMIT goes from 100 to 400 early in the
    # barrier, so nothing is reported at 100. Later 400 is written three
    # times back to back.
    case.begin_abandon()
    case.limit(100)
    gate(case, values)
    setup_chain(case, 0, 7, 7, 250)
    case.cmd(c_config(7, 7, REG_MODE, MODE_REDUCE | use))
    operand_patterns(case, 32, 1)
    case.cmd(c_config(0, 7, REG_FIRE, 32))
    case.cmd(c_run(0, 0))
    stall_section(case, 0, 14, ORDER_OPEN_CHAIN_END, 1500, ["limit_write", "repeat"], 400)

    # A short run with LIMIT still 400, above each of its waits: no LOAD,
    # 16 firings and 64 beats stored
    checked_run(case, straight_selects(fu_count, 0), 15, firings=16, short_waits=True)

    # A chain whose tile 0 lacks CHAIN_FIRST waits for west sums. LIMIT is
    # not written again, so the report shows that the core took it back
    # after the last core_rst_n. The host fills the queue before the report,
    # and a push to the full queue is held until the report ends it with
    # ERROR. The interrupt is enabled only after the report, and the report
    # is left in IRQ_STATUS across core_rst_n.
    case.begin_abandon()
    gate(case, values)
    setup_chain(case, 0, 7, 3, 250)
    case.cmd(c_config(0, 0, REG_MODE, MODE_REDUCE | use))
    operand_patterns(case, 16, 1)
    case.cmd(c_config(0, 7, REG_FIRE, 16))
    case.cmd(c_run(0, 0))
    stall_section(case, 0, 0, ORDER_NO_CHAIN_FIRST, 1500, ["late_enable", "keep", "full_queue"])

    # after the reset: the chain of eight tiles as it should be
    case.limit(0)
    case.cmd(c_results())
    setup_chain(case, 0, 7, 3, 250)
    operand_patterns(case, 32, 1)
    case.cmd(c_run(8, 8))
    case.cmd(c_config(0, 7, REG_FIRE, 32))
    case.cmd(c_barrier(1))
    store_halves(case, 2, halves=[7])
    case.cmd(c_notify())
    case.section()


def cluster_ahb_reset(fu_count):
    case = ClusterCase("ahb_reset", "AHB reset alone while a load and a store stream, and with "
                       "a NOTIFY held behind a STORE and a RUN held behind a LOAD", fu_count)
    values = Values(18)
    rows = 64
    reset_setup(case, values, rows)
    case.cmd(c_results())
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, rows))
    case.cmd(c_barrier(1))
    case.cmd(c_notify())
    case.section()

    # a short reduction chain leaves BELOW in WINDOW_FLAGS for the first reset
    setup_chain(case, 0, 7, 7, 262)
    operand_patterns(case, 16, 1)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, 16))
    case.cmd(c_barrier(3))
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 1))
    operand_patterns(case, rows, 1)
    case.cmd(c_notify())
    if case.model.window_flags != arith.FLAG_BELOW:
        raise ModelError("ahb_reset: the chain run sets no BELOW flag")
    case.section()

    for episode in range(2):
        case.cmd(c_pattern(3, rows - 1, 1, 7, 128))
        case.load_rows(values, list(range(8)), rows, base_row=128 if episode == 0 else 0)
        case.cmd(c_store(0))
        case.section(SECTION_AHB_RESET, 200)
        # The load finished across the reset: run on it and store. The first
        # time, WINDOW_FLAGS must still hold BELOW after the AHB reset.
        if episode:
            case.cmd(c_results())
        case.cmd(c_run(128 if episode == 0 else 0, 128 if episode == 0 else 0))
        case.cmd(c_config(0, 7, REG_FIRE, rows))
        case.cmd(c_barrier(2))
        case.cmd(c_pattern(3, rows - 1, 1, 7, 128))
        case.cmd(c_store(0))
        case.cmd(c_notify())
        case.section()

    notify_reset_sections(case)
    ahb_stall_sections(case, values)
    return case


def ahb_stall_sections(case, values):
    """AHB reset alone in a stall: the held barrier is reported again under a new LIMIT."""
    fu_count = case.fu_count

    # Tile 5 is armed for 24 firings and the others for 16 on a stream of 16
    # rows, so tile 5 stops with 8 firings to go. After the AHB reset LIMIT
    # is written as 60, below the wait so far.
    case.begin_abandon()
    case.limit(100)
    gate(case, values)
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 1))
    operand_patterns(case, 16, 1)
    case.cmd(c_config(0, 4, REG_FIRE, 16))
    case.cmd(c_config(5, 5, REG_FIRE, 24))
    case.cmd(c_config(6, 7, REG_FIRE, 16))
    case.cmd(c_run(0, 0))
    stall_section(case, 0, 4, ORDER_MISMATCH, 1500, ["ahb_reset"], 60)

    # after core_rst_n: a checked run on rows kept in the scratchpad
    case.limit(0)
    checked_run(case, straight_selects(fu_count, 2), 5, base=0, every=1)


def cluster_commands(fu_count):
    case = ClusterCase("commands", "command fields, address wrap, early last beats and the skid buffer",
                       fu_count)
    values = Values(19)

    # beats offered before any LOAD: the skid buffer keeps two for the next LOAD
    case.cmd(c_pattern(0, 7, 1, 7, 256))
    case.beats([values.word() | (values.word() << 64) for _ in range(64)])
    case.cmd(c_load(0))
    case.cmd(c_notify())
    case.section(SECTION_PRE_BEATS)

    # a LOAD cut short by net_rd_last, and wrapping fill addresses with a negative stride
    case.cmd(c_pattern(0, 9, 1))
    case.beats([values.word() | (values.word() << 64) for _ in range(4)], last_at=3)
    case.cmd(c_load(8))
    case.cmd(c_pattern(0, 3, -1, 1, 0x100))
    case.beats([values.word() | (values.word() << 64) for _ in range(8)])
    case.cmd(c_load(0x601))
    case.cmd(c_pattern(0, 3, 1))
    case.beats([values.word() | (values.word() << 64) for _ in range(4)])
    case.cmd(c_load(0x7FE))
    case.cmd(c_pattern(0, 1, 1, 6, 256))
    case.beats([values.word() | (values.word() << 64) for _ in range(14)])
    case.cmd(c_load(254))
    # other opcodes do nothing
    for opcode in (0x0, 0x9, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF):
        case.cmd(command(opcode, values.random.getrandbits(60)))

    # operand rows wrap at 256; A alone, B alone, then both with reuse
    case.cmd(c_results())
    case.cmd(c_pattern(1, 3, 1))
    case.cmd(c_pattern(2, 1, -1, 1, 3))
    elementwise_setup(case, 0, 7, [fu_sel(u % 4, (u + 1) % 4, 0) for u in range(fu_count)],
                      mode=MODE_USE_A)
    # a CONFIG with FIRST above LAST sends nothing
    case.cmd(c_config(7, 0, REG_MODE, MODE_USE_B))
    case.cmd(c_run(0xFE, 0, 1, 0))
    case.cmd(c_config(0, 7, REG_FIRE, 4))
    case.cmd(c_barrier(1))
    elementwise_setup(case, 0, 3, [fu_sel(4 + u % 4, 4 + (u + 1) % 4, 3) for u in range(fu_count)],
                      mode=MODE_USE_B, bias=0x3F800000)
    elementwise_setup(case, 4, 7, [fu_sel(4 + u % 4, 4 + (u + 3) % 4, 3) for u in range(fu_count)],
                      mode=MODE_USE_B, bias=0xC0000000)
    case.cmd(c_config(5, 2, REG_BIAS, 0x7F800000))
    # a range that starts on tile 3 leaves tile 2's bias as it was
    case.cmd(c_config(3, 5, REG_BIAS, 0x40400000))
    case.cmd(c_run(0, 0x04, 0, 1))
    case.cmd(c_config(0, 7, REG_FIRE, 4))
    case.cmd(c_barrier(2))
    elementwise_setup(case, 0, 7, [fu_sel(u % 4, 7 - u % 4, 0) for u in range(fu_count)],
                      reuse=(1, 3), every=2)
    case.cmd(c_pattern(1, 3, 2))
    case.cmd(c_pattern(2, 1, 1))
    case.cmd(c_config(0, 7, REG_FIRE, 8))
    # a second FIRE while the run is under way is ignored
    case.cmd(c_config(0, 7, REG_FIRE, 8))
    case.cmd(c_run(0, 4))
    case.cmd(c_barrier(3))
    # drain addresses wrap at 1,024
    case.cmd(c_pattern(3, 3, 1))
    case.cmd(c_store(0x3FE))
    store_halves(case, 11 * case.model.tiles[0].entries)
    case.cmd(c_notify())
    case.section()

    # LIMIT = 1 against CONFIG commands of three words each, queued behind a
    # held RUN, so that one report follows another while the first is still
    # on its way
    case.limit(1)
    gate(case, values)
    case.cmd(c_run(0, 0, a_on=0, b_on=0))
    for _ in range(6):
        case.cmd(c_config(0, 2, REG_BIAS, values.random.getrandbits(32)))
    case.cmd(c_notify())
    case.mark(MARK_RELEASE_BEATS)
    case.section()
    case.limit(0)
    case.cmd(c_notify())
    case.section()
    return case


def cluster_ordering(fu_count):
    case = ClusterCase("ordering", "loads, runs and stores back to back, barrier behind a held "
                       "store, configuration racing a run, streams longer than their runs, "
                       "FIRE ahead of a load", fu_count)
    barrier_sections(case)
    entries = case.model.tiles[0].entries
    values = Values(20)
    rows = 64
    single = MODE_REDUCE | MODE_CHAIN_FIRST | MODE_CHAIN_LAST | MODE_USE_A | MODE_USE_B
    r = values.random

    # operands for every section
    case.load_rows(values, list(range(8)), rows, low=118, high=132)
    case.cmd(c_notify())
    case.section()

    # Run 1 fills every staging row and wraps the row pointers, so run 2
    # writes the rows that store 1 is still sending under a stalled stream
    case.mark(MARK_STALL_WRITES)
    case.cmd(c_results())
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 1))
    operand_patterns(case, rows, 2)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, 2 * rows))
    case.cmd(c_barrier(1))
    case.cmd(c_pattern(3, 127, 1, 7, 128))
    case.cmd(c_store(0))
    case.cmd(c_barrier(2))
    elementwise_setup(case, 0, 7, [fu_sel((unit + 1) % 4, 4 + (unit + 2) % 4, 2)
                                   for unit in range(fu_count)])
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, 2 * rows))
    case.cmd(c_barrier(3))
    case.cmd(c_notify())
    case.section()

    # run 2 in every staging row
    case.cmd(c_pattern(3, 127, 1, 7, 128))
    case.cmd(c_store(0))
    case.cmd(c_notify())
    case.section()

    # Every tile is its own chain. Tile 7's new selects and window are sent
    # last and reach it about when its operands do, with no barrier between.
    # The first run's 32 firings make 7 segments of 5, so its second entry is
    # partial with lanes 0 to 2 filled.
    firings = 32
    old_selects = [[fu_sel(r.randrange(8), r.randrange(8), 0) for _ in range(fu_count)]
                   for _ in range(TILE_COUNT)]
    new_selects = []
    for tile in range(TILE_COUNT):
        selects = []
        for unit in range(fu_count):
            select = old_selects[tile][unit]
            while select == old_selects[tile][unit]:
                select = fu_sel(r.randrange(8), r.randrange(8), 0)
            selects.append(select)
        new_selects.append(selects)
    case.cmd(c_results())
    for tile in range(TILE_COUNT):
        case.cmd(c_config(tile, tile, REG_MODE, single))
        for unit, select in enumerate(old_selects[tile]):
            case.cmd(c_config(tile, tile, REG_FU_SEL + unit, select))
        case.cmd(c_config(tile, tile, REG_REUSE, 0))
        case.cmd(c_config(tile, tile, REG_REDUCTION, 4 | ((236 + tile) << 16)))
    operand_patterns(case, firings, 1)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, firings))
    case.cmd(c_barrier(4))
    for tile in range(TILE_COUNT):
        for unit, select in enumerate(new_selects[tile]):
            case.cmd(c_config(tile, tile, REG_FU_SEL + unit, select))
        case.cmd(c_config(tile, tile, REG_REDUCTION, 1 | ((255 + tile) << 16)))
    case.cmd(c_config(0, 7, REG_FIRE, firings))
    case.cmd(c_run(32, 32))
    case.cmd(c_barrier(5))
    store_halves(case, 2 + firings // 8)
    case.cmd(c_notify())
    case.section()

    # N firings against a longer stream: the barrier must pass with k rows
    # left in the FIFOs, and the next FIRE takes exactly those rows.
    # A reuses each row twice, so N = 37 pops 19 rows of A and 37 of B.
    # A RUN with both streams off, which reads nothing, follows the second FIRE.
    first, second = 37, 6
    reuse = (1, 0)
    rows_a = Tile.pop_count(first, reuse[0]) + Tile.pop_count(second, reuse[0])
    rows_b = first + second
    case.cmd(c_results())
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 1), every=2, reuse=reuse)
    case.cmd(c_pattern(1, rows_a - 1, 1))
    case.cmd(c_pattern(2, rows_b - 1, 1))
    case.cmd(c_config(0, 7, REG_FIRE, first))
    case.cmd(c_run(20, 8))
    case.cmd(c_barrier(6))
    store_halves(case, 13 * entries)
    case.cmd(c_config(0, 7, REG_FIRE, second))
    case.cmd(c_run(0, 0, a_on=0, b_on=0))
    case.cmd(c_barrier(7))
    store_halves(case, 15 * entries)
    case.cmd(c_notify())
    case.section()

    # the same in one reduction chain, with a full FIFO of 16 rows left over
    first, second = 40, 16
    case.cmd(c_results())
    setup_chain(case, 0, 7, 7, 250)
    operand_patterns(case, first + second, 1)
    case.cmd(c_config(0, 7, REG_FIRE, first))
    case.cmd(c_run(4, 2))
    case.cmd(c_barrier(8))
    store_halves(case, 2, halves=[7])
    case.cmd(c_config(0, 7, REG_FIRE, second))
    case.cmd(c_run(0, 0, a_on=0, b_on=0))
    case.cmd(c_barrier(9))
    store_halves(case, 3, halves=[7])
    case.cmd(c_notify())
    case.section()

    # FIRE is written before the LOAD of fresh rows. The armed tiles have
    # empty FIFOs, so they pass the token of the barrier after the LOAD.
    firings = 64
    case.cmd(c_results())
    elementwise_setup(case, 0, 7, [fu_sel((unit + 3) % 4, 4 + (unit + 1) % 4, 1)
                                   for unit in range(fu_count)])
    operand_patterns(case, firings, 1)
    case.cmd(c_config(0, 7, REG_FIRE, firings))
    case.load_rows(values, list(range(8)), firings, base_row=128, low=112, high=138)
    case.cmd(c_barrier(10))
    case.cmd(c_run(128, 128))
    case.cmd(c_barrier(11))

    # results under a mostly stalled write stream
    case.mark(MARK_STALL_WRITES)
    case.cmd(c_pattern(3, min(128, firings * entries) - 1, 1, 7, 128))
    case.cmd(c_store(0))
    case.cmd(c_notify())
    case.section()
    return case


def notify_reset_sections(case):
    """AHB reset with a NOTIFY held behind a STORE and a RUN held behind a LOAD."""
    values = Values(21)
    rows = 32

    reset_setup(case, values, rows)
    case.cmd(c_results())
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, rows))
    case.cmd(c_barrier(1))
    case.cmd(c_notify())
    case.section()

    # The STORE is stopped after 40 beats with NOTIFY held behind it. The
    # STORE completes across the reset, the NOTIFY and all behind it are dropped.
    held_at = 40
    case.mark(MARK_GATE_WRITES)
    case.cmd(c_pattern(3, rows - 1, 1, 7, 128))
    case.cmd(c_store(0))
    old_beats = len(case.model.beats) - case.beats_seen
    case.dropped(c_notify())
    case.dropped(c_pattern(3, 7, 1))
    case.dropped(c_store(128))
    case.dropped(c_notify())
    case.mark(MARK_AHB_RESET)
    case.cmd(c_pattern(3, 15, 1))
    case.cmd(c_store(256 + 128))
    case.cmd(c_notify())
    case.section(parameter=(old_beats << 16) | held_at)

    # The LOAD waits for held beats and the RUN behind it for the fill. The
    # LOAD completes across the reset, the RUN and all behind it are dropped.
    case.mark(MARK_GATE_WRITES)
    case.mark(MARK_HOLD_BEATS)
    operand_patterns(case, rows, 1)
    case.load_rows(values, list(range(8)), rows, base_row=64)
    case.dropped(c_run(64, 64))
    case.dropped(c_config(0, 7, REG_FIRE, rows))
    case.dropped(c_barrier(2))
    case.dropped(c_notify())
    case.mark(MARK_AHB_RESET)
    case.cmd(c_pattern(3, 15, 1, 1, 128))
    case.cmd(c_store(512))
    case.cmd(c_notify())
    case.section()

    # the loaded rows arrived, and the dropped RUN left the tile FIFOs empty
    case.cmd(c_config(0, 7, REG_FIRE, rows))
    case.cmd(c_run(64, 64))
    case.cmd(c_barrier(3))
    store_halves(case, 2 * rows)
    case.cmd(c_notify())
    case.section()


def store_rows(case, first, count, halves):
    """Store rows first to first+count-1 of each tile's half, one STORE a half."""
    case.cmd(c_pattern(3, count - 1, 1))
    for half in halves:
        case.cmd(c_store((half // 2) * 256 + (half % 2) * 128 + first))


def cluster_flags(fu_count):
    case = ClusterCase("flags", "window flags of reduction results read through WINDOW_FLAGS, "
                       "and their clear by RESULTS", fu_count)
    values = Values(22)
    rows = 32
    nan_row = 9

    def chain_section(window, words, tag, expected, results=True, results_after=False):
        if results:
            case.cmd(c_results())
        case.load_rows(values, list(range(8)), rows, words=words)
        setup_chain(case, 0, 7, 7, window)
        operand_patterns(case, rows, 1)
        case.cmd(c_run(0, 0))
        case.cmd(c_config(0, 7, REG_FIRE, rows))
        case.cmd(c_barrier(tag))
        store_halves(case, 1, halves=[7])
        case.cmd(c_notify())
        if case.model.window_flags != expected:
            raise ModelError(f"flags section {tag}: window flags {case.model.window_flags}, "
                             f"intended {expected}")
        if results_after:
            case.cmd(c_results())
        case.section()

    def random_words(low, high, special_at=None, odd_value=0x7FC0):
        words = []
        for tile in range(TILE_COUNT):
            for row in range(rows):
                word_a = values.word(low, high)
                if (tile, row) == special_at:
                    word_a = pack16([odd_value, lane(word_a, 1), lane(word_a, 2), lane(word_a, 3)])
                words.append(word_a | (values.word(low, high) << 64))
        return words

    # BELOW: small products lose bits under a window at 2^-6
    chain_section(262, random_words(110, 140), 1, arith.FLAG_BELOW)

    # ABOVE joins BELOW with no RESULTS between: one product of tile 2 at 2^top,
    # in lane 2, or lane 1 where no unit reads lane 2 (FU_COUNT = 2)
    top = guard_top(fu_count)
    big_lane = min(2, fu_count - 1)
    words = []
    for tile in range(TILE_COUNT):
        for row in range(rows):
            a = pack16([0x3FFF] * 4)
            if (tile, row) == (2, 17):
                a = pack16([0x407F if each == big_lane else 0x3FFF for each in range(4)])
            words.append(a | (pack16([0x3FFF] * 4) << 64))
    chain_section(254 - (top - 16), words, 2, arith.FLAG_BELOW | arith.FLAG_ABOVE, results=False)

    # SPECIAL alone after RESULTS: every product lies whole inside the window
    chain_section(240, random_words(120, 130, special_at=(5, nan_row)), 3, arith.FLAG_SPECIAL)

    # OVERFLOW alone: sums near 2^190 at a window whose bit 0 weighs 2^172
    chain_section(440, random_words(220, 230), 4, arith.FLAG_OVERFLOW)

    # elementwise results set no flag, even from NaN operands
    case.cmd(c_results())
    case.load_rows(values, list(range(8)), rows, special=0.2)
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 0))
    operand_patterns(case, rows, 1)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, rows))
    case.cmd(c_barrier(5))
    store_halves(case, 2, halves=[0, 7])
    case.cmd(c_notify())
    case.section()

    # A total with ABOVE and BELOW gives the window NaN: a product near 2^180
    # of tile 3 sits far above the window at 2^-6
    chain_section(262, random_words(110, 140, special_at=(3, 20), odd_value=0x7F00), 8,
                  arith.FLAG_BELOW | arith.FLAG_ABOVE)

    # Every flag at once. A RESULTS after the NOTIFY leaves the register as
    # it is, and the next NOTIFY shows the cleared collection.
    chain_section(450, random_words(220, 230, special_at=(0, 3)), 6,
                  arith.FLAG_SPECIAL | arith.FLAG_BELOW | arith.FLAG_OVERFLOW)
    chain_section(254 - (top - 16), words, 7, 0xF, results=False, results_after=True)
    case.cmd(c_notify())
    case.section()
    return case


def cluster_leftover(fu_count):
    case = ClusterCase("leftover", "a FIRE that takes rows left in the FIFOs by an earlier RUN, "
                       "with no RUN before its barrier", fu_count)
    values = Values(23)
    rows = 64
    entries = case.model.tiles[0].entries

    # known contents in every row that the leftover firings will write
    case.load_rows(values, list(range(8)), rows)
    case.cmd(c_results())
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 0))
    operand_patterns(case, 40, 1)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, 40))
    case.cmd(c_barrier(1))
    case.cmd(c_notify())
    case.section()

    # The first run takes 20 of the 30 rows fed. The commands behind the
    # LOAD's barrier are queued while its beats are held, so the second
    # barrier and the stores follow the FIRE at once.
    case.cmd(c_results())
    elementwise_setup(case, 0, 7, straight_selects(fu_count, 1), every=1)
    operand_patterns(case, 30, 1)
    case.cmd(c_config(0, 7, REG_FIRE, 20))
    case.cmd(c_run(24, 24))
    case.cmd(c_barrier(2))
    store_rows(case, 0, 10 * entries, range(8))
    case.cmd(c_pattern(0, 3, 1))
    case.mark(MARK_HOLD_BEATS)
    case.beats([values.word() | (values.word() << 64) for _ in range(4)])
    case.cmd(c_load(200))
    case.cmd(c_barrier(3))
    case.cmd(c_config(0, 7, REG_FIRE, 10))
    case.cmd(c_barrier(4))
    case.cmd(c_pattern(3, 5 * entries - 1, 1))
    for half in (7, 6, 5, 4):
        case.cmd(c_store((half // 2) * 256 + (half % 2) * 128 + 10 * entries))
    case.mark(MARK_RELEASE_BEATS)
    for half in (3, 2, 1, 0):
        case.cmd(c_store((half // 2) * 256 + (half % 2) * 128 + 10 * entries))
    case.cmd(c_notify())
    case.section()

    # the same in one reduction chain, with a full FIFO of 16 rows left over
    case.cmd(c_results())
    setup_chain(case, 0, 7, 7, 250)
    operand_patterns(case, 56, 1)
    case.cmd(c_config(0, 7, REG_FIRE, 40))
    case.cmd(c_run(0, 0))
    case.cmd(c_barrier(5))
    store_rows(case, 0, 2, [7])
    case.cmd(c_pattern(0, 3, 1))
    case.mark(MARK_HOLD_BEATS)
    case.beats([values.word() | (values.word() << 64) for _ in range(4)])
    case.cmd(c_load(200))
    case.cmd(c_barrier(6))
    case.cmd(c_config(0, 7, REG_FIRE, 16))
    case.cmd(c_barrier(7))
    store_rows(case, 2, 1, [7])
    case.mark(MARK_RELEASE_BEATS)
    case.cmd(c_notify())
    case.section()
    return case


def cluster_full_load(fu_count):
    case = ClusterCase("full_load", "every unit of every tile busy in every cycle: elementwise "
                       "accumulation with both streams at full rate", fu_count)
    values = Values(24)
    rows = 64
    every = 255

    # Each unit accumulates its own product with C_SEL = 1. Units past the
    # fourth share lanes with the first four in other pairings.
    selects = [fu_sel(unit % 4, 4 + (3 * unit + unit // 4) % 4, 1) for unit in range(fu_count)]
    case.load_rows(values, list(range(8)), rows, low=118, high=136)
    case.cmd(c_results())
    elementwise_setup(case, 0, 7, selects, every=every)
    operand_patterns(case, rows, 4)
    case.cmd(c_run(0, 0))
    case.cmd(c_config(0, 7, REG_FIRE, 4 * rows))
    case.cmd(c_barrier(1))
    case.cmd(c_notify())
    case.section()

    # two timed runs between single-row stores, as in the workload
    short_run, long_run = 1024, 3072
    case.cmd(c_pattern(0, 7, 1))
    case.mark(MARK_HOLD_BEATS)
    case.beats([values.word() | (values.word() << 64) for _ in range(8)])
    case.cmd(c_load(128))
    case.cmd(c_barrier(2))
    case.cmd(c_pattern(3, 0, 1))
    case.cmd(c_store(0))
    operand_patterns(case, rows, short_run // rows)
    case.cmd(c_config(0, 7, REG_FIRE, short_run))
    case.cmd(c_run(0, 0))
    case.cmd(c_barrier(3))
    case.cmd(c_store(1))
    case.mark(MARK_RELEASE_BEATS)
    operand_patterns(case, rows, long_run // rows)
    case.cmd(c_config(0, 7, REG_FIRE, long_run))
    case.cmd(c_run(0, 0))
    case.cmd(c_barrier(4))
    case.cmd(c_store(2))
    case.cmd(c_notify())
    case.section(SECTION_FULL_LOAD, (long_run << 16) | (long_run - short_run))

    # every entry of the timed runs in every tile's half
    writes = 1 + short_run // (every + 1) + long_run // (every + 1)
    store_halves(case, writes * case.model.tiles[0].entries)
    case.cmd(c_notify())
    case.section()
    return case


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    fu_count = read_fu_count()
    CASES.mkdir(parents=True, exist_ok=True)
    builders = [tile_fma, tile_elementwise, tile_reduce, tile_chain, tile_rate, tile_reset, tile_credit,
                cluster_workload, cluster_idle, cluster_stream, cluster_reduce, cluster_backpressure,
                cluster_core_reset, cluster_ahb_reset, cluster_commands, cluster_ordering,
                cluster_flags, cluster_leftover, cluster_full_load]
    for builder in builders:
        case = builder(fu_count)
        count = case.write()
        print(f"{case.file.path.relative_to(ROOT)}: {count} records")


if __name__ == "__main__":
    main()
