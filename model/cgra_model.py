# -----------------------------------------------------------------------------
# cgra_model.py : untimed reference model of the tile and cluster
# -----------------------------------------------------------------------------

import pathlib
import re
from collections import deque

import cgra_arith as arith

PACKAGE        = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "cgra_pkg.sv"


def read_fu_count():
    """FU_COUNT as the RTL package sets it."""
    return int(re.search(r"FU_COUNT\s*=\s*(\d+)", PACKAGE.read_text()).group(1))


FU_COUNT       = read_fu_count()
TILE_COUNT     = 8
IN_FIFO_DEPTH  = 16

REG_MODE       = 0
REG_FU_SEL     = 1
REG_BIAS       = 7
REG_REUSE      = 8
REG_REDUCTION  = 9
REG_OUT_EVERY  = 10
REG_FIRE       = 11

MODE_REDUCE      = 1
MODE_CHAIN_FIRST = 2
MODE_CHAIN_LAST  = 4
MODE_USE_A       = 8
MODE_USE_B       = 16

OP_NOP      = 0x0
OP_CONFIG   = 0x1
OP_PATTERN  = 0x2
OP_LOAD     = 0x3
OP_RUN      = 0x4
OP_STORE    = 0x5
OP_BARRIER  = 0x6
OP_NOTIFY   = 0x7
OP_RESULTS  = 0x8


class ModelError(Exception):
    """A program that the model cannot give one defined outcome for."""


# Misuse orders of the interface specification that stall a barrier
ORDER_UNUSED_STREAM  = "stream sent to a tile whose USE_ bit is 0"
ORDER_MISMATCH       = "tiles of one stream with different reuse or firing counts"
ORDER_OPEN_CHAIN_END = "reduction tile 7 without CHAIN_LAST"
ORDER_NO_CHAIN_FIRST = "chain whose first tile lacks CHAIN_FIRST"
ORDER_PARTIAL_RUN    = "BARRIER after a partial run with no operands left"
ORDER_OVERFILL       = "RUN sending more rows than the firings and FIFOs take"


class Stall(ModelError):
    """A program that stalls the cluster until core_rst_n."""

    def __init__(self, message, order=None):
        super().__init__(message)
        self.order = order


def watchdog_reports(limit, wait):
    """Whether the watchdog reports a command that waits `wait` cycles.

    A wait of None is a command held until core_rst_n. A command is
    reported once when its wait exceeds LIMIT, and LIMIT = 0 never reports.
    """
    if limit == 0:
        return False
    return wait is None or wait > limit


def lane(word, index):
    return (word >> (16 * index)) & 0xFFFF


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

class Tile:
    """One tile, firing whenever its FIFOs hold what the next firing needs."""

    def __init__(self, index=0, fu_count=FU_COUNT):
        self.index = index
        self.fu_count = fu_count
        self.entries = (fu_count + 3) // 4
        self.limit = arith.product_limit(fu_count)
        self.reset()

    def reset(self):
        self.regs = [0] * 16
        self.fifo_a = deque()
        self.fifo_b = deque()
        self.remaining = 0
        self.run_length = 0
        self.fired = 0
        self.history = []
        self.segment = 0
        self.segment_total = 0
        self.segment_flags = 0
        self.west = deque()
        self.waiting = deque()
        self.results = []
        self.east = []
        self.forwarded = []
        self.packing = 0
        self.packing_flags = 0

    # Configuration
    def take_word(self, word):
        hop = (word >> 36) & 0xF
        if hop != 0:
            self.forwarded.append(word - (1 << 36))
            return
        self.write(((word >> 32) & 0xF), word & 0xFFFFFFFF)

    def write(self, reg, data):
        # A FIRE write while a run is under way is ignored
        if reg == REG_FIRE:
            if self.remaining == 0 and data & 0xFFFF:
                self.remaining = data & 0xFFFF
                self.run_length = self.remaining
                self.fired = 0
                self.history = []
                self.segment = 0
                self.segment_total = 0
                self.segment_flags = 0
        elif reg < 12:
            self.regs[reg] = data & 0xFFFFFFFF

    def field(self, reg, low, width):
        return (self.regs[reg] >> low) & ((1 << width) - 1)

    # Firing
    def can_fire(self):
        mode = self.regs[REG_MODE]
        if self.remaining == 0:
            return False
        if mode & MODE_USE_A and not self.fifo_a:
            return False
        if mode & MODE_USE_B and not self.fifo_b:
            return False
        return True

    def starved(self):
        """A run that has started and cannot go on: its pipeline stays full."""
        return self.remaining != 0 and self.fired != 0 and not self.can_fire()

    def start_run(self):
        """Fire while the FIFOs feed the run; results go to results or east."""
        self.fire_fed()
        if self.starved():
            raise self.starved_stall()

    def fire_fed(self):
        while self.can_fire():
            self.fire_once()
        self.resolve()

    def starved_stall(self, order=ORDER_PARTIAL_RUN):
        return Stall(f"tile {self.index}: run stopped after {self.fired} firings with "
                     f"{self.remaining} to go and its FIFOs empty", order)

    @staticmethod
    def pop_count(count, reuse):
        pops = count // (reuse + 1)
        if count % (reuse + 1):
            pops += 1
        return pops

    def lanes(self, word_a, word_b, unit):
        select = self.regs[REG_FU_SEL + unit]
        words = [lane(word_a, i) for i in range(4)] + [lane(word_b, i) for i in range(4)]
        return words[select & 7], words[(select >> 3) & 7], (select >> 6) & 3

    def fire_once(self):
        mode = self.regs[REG_MODE]
        use_a = bool(mode & MODE_USE_A)
        use_b = bool(mode & MODE_USE_B)
        n = self.fired
        last = self.remaining == 1
        word_a = self.fifo_a[0] if use_a else 0
        word_b = self.fifo_b[0] if use_b else 0
        if mode & MODE_REDUCE:
            self.reduce_firing(n, last, word_a, word_b)
        else:
            self.elementwise_firing(n, last, word_a, word_b)
        reuse_a = self.field(REG_REUSE, 0, 8)
        reuse_b = self.field(REG_REUSE, 8, 8)
        if use_a and (n % (reuse_a + 1) == reuse_a or last):
            self.fifo_a.popleft()
        if use_b and (n % (reuse_b + 1) == reuse_b or last):
            self.fifo_b.popleft()
        self.fired += 1
        self.remaining -= 1

    def elementwise_firing(self, n, last, word_a, word_b):
        every = self.field(REG_OUT_EVERY, 0, 8)
        row = []
        for unit in range(self.fu_count):
            a, b, c_sel = self.lanes(word_a, word_b, unit)
            if c_sel == 0:
                c = arith.POSITIVE_ZERO
            elif c_sel == 3:
                c = self.regs[REG_BIAS]
            else:
                source = unit if c_sel == 1 else unit ^ 1
                c = self.history[n - 6][source] if n >= 6 and source < self.fu_count else 0
            row.append(arith.fma(a, b, c))
        self.history.append(row)
        if n % (every + 1) == every or last:
            for entry_index in range(self.entries):
                entry = 0
                for position in range(4):
                    unit = 4 * entry_index + position
                    if unit < self.fu_count:
                        entry |= row[unit] << (32 * position)
                self.results.append((entry, 0))

    def reduce_firing(self, n, last, word_a, word_b):
        segment_length = self.field(REG_REDUCTION, 0, 8) + 1
        window = self.field(REG_REDUCTION, 16, 10)
        for unit in range(self.fu_count):
            a, b, _ = self.lanes(word_a, word_b, unit)
            value, flag = arith.place_product(a, b, window, self.limit)
            self.segment_total += value
            self.segment_flags |= flag
        if (n + 1) % segment_length == 0 or last:
            self.waiting.append((arith.wrap_window(self.segment_total), self.segment_flags,
                                 self.segment, last, window))
            self.segment += 1
            self.segment_total = 0
            self.segment_flags = 0

    # Partial sums
    def take_west(self, total, flags):
        self.west.append((total, flags))
        self.resolve()

    def resolve(self):
        mode = self.regs[REG_MODE]
        while self.waiting:
            if mode & MODE_CHAIN_FIRST:
                west_total, west_flags = 0, 0
            elif self.west:
                west_total, west_flags = self.west.popleft()
            else:
                return
            local, flags, segment, last, window = self.waiting.popleft()
            total = arith.wrap_window(local + west_total)
            flags |= west_flags
            if mode & MODE_CHAIN_LAST:
                value, flags = arith.chain_end_round(total, flags, window)
                self.pack(value, flags, segment, last)
            else:
                self.east.append((total, flags))

    def pack(self, value, flags, segment, last):
        lane_index = segment % 4
        if lane_index == 0:
            self.packing = 0
            self.packing_flags = 0
        self.packing |= value << (32 * lane_index)
        self.packing_flags |= flags
        if lane_index == 3 or last:
            self.results.append((self.packing, self.packing_flags))
            self.packing = 0
            self.packing_flags = 0


# -----------------------------------------------------------------------------
# Cluster
# -----------------------------------------------------------------------------

class Cluster:
    """Cluster executing a command program, producing network write beats."""

    def __init__(self, fu_count=FU_COUNT):
        self.fu_count = fu_count
        self.scratchpad = [[None] * 256 for _ in range(16)]
        self.staging = [[None] * 256 for _ in range(4)]
        self.done_count = 0
        self.watchdog_limit = 0
        self.core_reset()

    def core_reset(self):
        """Core reset: scratchpad and staging keep their contents, WATCHDOG its LIMIT."""
        self.tiles = [Tile(t, self.fu_count) for t in range(TILE_COUNT)]
        self.patterns = [(0, 0, 0, 0)] * 4
        self.pointers = [0, 128, 0, 128, 0, 128, 0, 128]
        self.window_flags = 0
        self.unsettled = False
        self.read_beats = deque()
        self.beats = []

    def ahb_reset(self):
        """AHB reset: the registers return to 0, the core side goes on."""
        self.done_count = 0
        self.watchdog_limit = 0

    def addresses(self, agu, base, modulus):
        stride_j, stride_i, count_j, count_i = self.patterns[agu]
        for j in range(count_j + 1):
            for i in range(count_i + 1):
                yield (base + i * stride_i + j * stride_j) % modulus

    def execute(self, command):
        opcode = (command >> 60) & 0xF
        if opcode == OP_CONFIG:
            first = (command >> 57) & 7
            last = (command >> 54) & 7
            reg = (command >> 48) & 0xF
            for tile in range(first, last + 1):
                self.tiles[tile].write(reg, command & 0xFFFFFFFF)
            if reg == REG_FIRE and first <= last:
                self.unsettled = True
        elif opcode == OP_PATTERN:
            agu = (command >> 56) & 3
            self.patterns[agu] = (signed12(command >> 32), signed12(command >> 16),
                                  (command >> 8) & 0xFF, command & 0xFF)
        elif opcode == OP_LOAD:
            self.load(command & 0x7FF)
        elif opcode == OP_RUN:
            self.run(command)
            self.unsettled = True
        elif opcode == OP_STORE:
            self.store(command & 0x3FF)
        elif opcode == OP_BARRIER:
            self.settle()
        elif opcode == OP_NOTIFY:
            self.done_count += 1
        elif opcode == OP_RESULTS:
            self.settle()
            self.pointers = [0, 128] * 4
            self.window_flags = 0

    def load(self, base):
        for address in self.addresses(0, base, 1 << 11):
            if not self.read_beats:
                raise ModelError("LOAD has run out of network beats")
            data, last = self.read_beats.popleft()
            pair = address >> 8
            row = address & 0xFF
            self.scratchpad[2 * pair][row] = data & ((1 << 64) - 1)
            self.scratchpad[2 * pair + 1][row] = data >> 64
            if last:
                break

    def run(self, command):
        for stream, agu, base, on in ((0, 1, command & 0xFF, (command >> 16) & 1),
                                      (1, 2, (command >> 8) & 0xFF, (command >> 17) & 1)):
            if not on:
                continue
            for row in self.addresses(agu, base, 1 << 8):
                for tile in range(TILE_COUNT):
                    word = self.scratchpad[2 * tile + stream][row]
                    if word is None:
                        raise ModelError(f"RUN reads unwritten row {row} of bank {2 * tile + stream}")
                    fifo = self.tiles[tile].fifo_b if stream else self.tiles[tile].fifo_a
                    fifo.append(word)

    def settle(self):
        """Fire what the FIFOs feed and move results into staging, as a barrier does.

        Results reach staging before a stall is raised, so that a section
        abandoned at the stall marks every row the tiles may have written.
        """
        for tile in self.tiles:
            tile.fire_fed()
        for index, tile in enumerate(self.tiles[:-1]):
            for total, flags in tile.east:
                self.tiles[index + 1].take_west(total, flags)
            tile.east = []
        for index, tile in enumerate(self.tiles):
            for entry, flags in tile.results:
                bank = index // 2
                half = (index % 2) * 128
                self.staging[bank][self.pointers[index]] = entry
                self.pointers[index] = half + (self.pointers[index] + 1 - half) % 128
                self.window_flags |= flags
            tile.results = []

        stall = self.misuse()
        if stall:
            raise stall
        self.unsettled = False

    def misuse(self):
        """The stall that the tiles are left in after a barrier's firings, if any."""
        last = self.tiles[-1]
        if last.east:
            return Stall(f"tile 7 sends {len(last.east)} totals east, whose credits never return",
                         ORDER_OPEN_CHAIN_END)
        for index, tile in enumerate(self.tiles):
            if not tile.waiting:
                continue
            west = self.tiles[index - 1] if index else None
            feeds = west is not None and west.regs[REG_MODE] & MODE_REDUCE and not west.regs[REG_MODE] & MODE_CHAIN_LAST
            if not feeds:
                return Stall(f"tile {index} waits for west partial sums that no tile sends",
                             ORDER_NO_CHAIN_FIRST)
            return Stall(f"tile {index} waits for more partial sums than tile {index - 1} sends",
                         ORDER_MISMATCH)

        for index, tile in enumerate(self.tiles):
            mode = tile.regs[REG_MODE]
            overfull = [(fifo, use) for fifo, use in ((tile.fifo_a, MODE_USE_A), (tile.fifo_b, MODE_USE_B))
                        if len(fifo) > IN_FIFO_DEPTH]
            if not overfull and not tile.starved():
                continue
            if any(not mode & use for _, use in overfull):
                return Stall(f"tile {index}: a stream that the tile does not use fills its FIFO",
                             ORDER_UNUSED_STREAM)
            if self.mismatched():
                return Stall(f"tile {index}: its stream feeds tiles with different reuse or firing counts",
                             ORDER_MISMATCH)
            if tile.starved():
                return tile.starved_stall()
            return Stall(f"tile {index}: RUN sends more rows than the armed firings and the FIFO take",
                         ORDER_OVERFILL)
        return None

    def mismatched(self):
        """Whether the tiles that use one stream differ in its reuse count or in their run length."""
        for use, shift in ((MODE_USE_A, 0), (MODE_USE_B, 8)):
            users = [tile for tile in self.tiles if tile.regs[REG_MODE] & use]
            counts = {(tile.field(REG_REUSE, shift, 8), tile.run_length) for tile in users}
            if len(counts) > 1:
                return True
        return False

    def store(self, base):
        rows = list(self.addresses(3, base, 1 << 10))
        for position, address in enumerate(rows):
            data = self.staging[address >> 8][address & 0xFF]
            self.beats.append((data, position == len(rows) - 1))
