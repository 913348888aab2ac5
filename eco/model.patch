diff --git a/model/cgra_model.py b/model/cgra_model.py
index 7fccad6..6a888b0 100644
--- a/model/cgra_model.py
+++ b/model/cgra_model.py
@@ -49,9 +49,33 @@ class ModelError(Exception):
     """A program that the model cannot give one defined outcome for."""
 
 
+# Misuse orders of the interface specification that stall a barrier
+ORDER_UNUSED_STREAM  = "stream sent to a tile whose USE_ bit is 0"
+ORDER_MISMATCH       = "tiles of one stream with different reuse or firing counts"
+ORDER_OPEN_CHAIN_END = "reduction tile 7 without CHAIN_LAST"
+ORDER_NO_CHAIN_FIRST = "chain whose first tile lacks CHAIN_FIRST"
+ORDER_PARTIAL_RUN    = "BARRIER after a partial run with no operands left"
+ORDER_OVERFILL       = "RUN sending more rows than the firings and FIFOs take"
+
+
 class Stall(ModelError):
     """A program that stalls the cluster until core_rst_n."""
 
+    def __init__(self, message, order=None):
+        super().__init__(message)
+        self.order = order
+
+
+def watchdog_reports(limit, wait):
+    """Whether the watchdog reports a command that waits `wait` cycles.
+
+    A wait of None is a command held until core_rst_n. A command is
+    reported once when its wait exceeds LIMIT, and LIMIT = 0 never reports.
+    """
+    if limit == 0:
+        return False
+    return wait is None or wait > limit
+
 
 def lane(word, index):
     return (word >> (16 * index)) & 0xFFFF
@@ -81,6 +105,7 @@ class Tile:
         self.fifo_a = deque()
         self.fifo_b = deque()
         self.remaining = 0
+        self.run_length = 0
         self.fired = 0
         self.history = []
         self.segment = 0
@@ -107,6 +132,7 @@ class Tile:
         if reg == REG_FIRE:
             if self.remaining == 0 and data & 0xFFFF:
                 self.remaining = data & 0xFFFF
+                self.run_length = self.remaining
                 self.fired = 0
                 self.history = []
                 self.segment = 0
@@ -144,9 +170,9 @@ class Tile:
             self.fire_once()
         self.resolve()
 
-    def starved_stall(self):
+    def starved_stall(self, order=ORDER_PARTIAL_RUN):
         return Stall(f"tile {self.index}: run stopped after {self.fired} firings with "
-                     f"{self.remaining} to go and its FIFOs empty")
+                     f"{self.remaining} to go and its FIFOs empty", order)
 
     @staticmethod
     def pop_count(count, reuse):
@@ -267,10 +293,11 @@ class Cluster:
         self.scratchpad = [[None] * 256 for _ in range(16)]
         self.staging = [[None] * 256 for _ in range(4)]
         self.done_count = 0
+        self.watchdog_limit = 0
         self.core_reset()
 
     def core_reset(self):
-        """Core reset: scratchpad and staging keep their contents."""
+        """Core reset: scratchpad and staging keep their contents, WATCHDOG its LIMIT."""
         self.tiles = [Tile(t, self.fu_count) for t in range(TILE_COUNT)]
         self.patterns = [(0, 0, 0, 0)] * 4
         self.pointers = [0, 128, 0, 128, 0, 128, 0, 128]
@@ -279,6 +306,11 @@ class Cluster:
         self.read_beats = deque()
         self.beats = []
 
+    def ahb_reset(self):
+        """AHB reset: the registers return to 0, the core side goes on."""
+        self.done_count = 0
+        self.watchdog_limit = 0
+
     def addresses(self, agu, base, modulus):
         stride_j, stride_i, count_j, count_i = self.patterns[agu]
         for j in range(count_j + 1):
@@ -361,15 +393,54 @@ class Cluster:
                 self.window_flags |= flags
             tile.results = []
 
-        # Stalls by misuse, then chains left waiting
+        stall = self.misuse()
+        if stall:
+            raise stall
+        self.unsettled = False
+
+    def misuse(self):
+        """The stall that the tiles are left in after a barrier's firings, if any."""
+        last = self.tiles[-1]
+        if last.east:
+            return Stall(f"tile 7 sends {len(last.east)} totals east, whose credits never return",
+                         ORDER_OPEN_CHAIN_END)
         for index, tile in enumerate(self.tiles):
+            if not tile.waiting:
+                continue
+            west = self.tiles[index - 1] if index else None
+            feeds = west is not None and west.regs[REG_MODE] & MODE_REDUCE and not west.regs[REG_MODE] & MODE_CHAIN_LAST
+            if not feeds:
+                return Stall(f"tile {index} waits for west partial sums that no tile sends",
+                             ORDER_NO_CHAIN_FIRST)
+            return Stall(f"tile {index} waits for more partial sums than tile {index - 1} sends",
+                         ORDER_MISMATCH)
+
+        for index, tile in enumerate(self.tiles):
+            mode = tile.regs[REG_MODE]
+            overfull = [(fifo, use) for fifo, use in ((tile.fifo_a, MODE_USE_A), (tile.fifo_b, MODE_USE_B))
+                        if len(fifo) > IN_FIFO_DEPTH]
+            if not overfull and not tile.starved():
+                continue
+            if any(not mode & use for _, use in overfull):
+                return Stall(f"tile {index}: a stream that the tile does not use fills its FIFO",
+                             ORDER_UNUSED_STREAM)
+            if self.mismatched():
+                return Stall(f"tile {index}: its stream feeds tiles with different reuse or firing counts",
+                             ORDER_MISMATCH)
             if tile.starved():
-                raise tile.starved_stall()
-            if len(tile.fifo_a) > IN_FIFO_DEPTH or len(tile.fifo_b) > IN_FIFO_DEPTH:
-                raise Stall(f"tile {index}: RUN sends more rows than the armed firings and the FIFO take")
-            if tile.waiting:
-                raise ModelError(f"tile {index} waits for west partial sums")
-        self.unsettled = False
+                return tile.starved_stall()
+            return Stall(f"tile {index}: RUN sends more rows than the armed firings and the FIFO take",
+                         ORDER_OVERFILL)
+        return None
+
+    def mismatched(self):
+        """Whether the tiles that use one stream differ in its reuse count or in their run length."""
+        for use, shift in ((MODE_USE_A, 0), (MODE_USE_B, 8)):
+            users = [tile for tile in self.tiles if tile.regs[REG_MODE] & use]
+            counts = {(tile.field(REG_REUSE, shift, 8), tile.run_length) for tile in users}
+            if len(counts) > 1:
+                return True
+        return False
 
     def store(self, base):
         rows = list(self.addresses(3, base, 1 << 10))
diff --git a/model/make_cases.py b/model/make_cases.py
index 5ce7a75..a20d3c8 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -11,7 +11,9 @@ import sys
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 
 import cgra_arith as arith
-from cgra_model import (Cluster, Tile, ModelError, Stall, TILE_COUNT, lane, read_fu_count,
+from cgra_model import (Cluster, Tile, ModelError, Stall, TILE_COUNT, lane, read_fu_count, watchdog_reports,
+                        ORDER_UNUSED_STREAM, ORDER_MISMATCH, ORDER_OPEN_CHAIN_END, ORDER_NO_CHAIN_FIRST,
+                        ORDER_PARTIAL_RUN, ORDER_OVERFILL,
                         REG_MODE, REG_FU_SEL, REG_BIAS, REG_REUSE, REG_REDUCTION,
                         REG_OUT_EVERY, REG_FIRE,
                         MODE_REDUCE, MODE_CHAIN_FIRST, MODE_CHAIN_LAST, MODE_USE_A, MODE_USE_B)
@@ -70,6 +72,33 @@ MARK_RELEASE_BEATS = 2
 MARK_STALL_WRITES  = 3
 MARK_GATE_WRITES   = 4
 MARK_AHB_RESET     = 5
+MARK_LIMIT         = 6
+
+LIMIT_ABSOLUTE     = 0
+LIMIT_MEASURED     = 1
+
+WATCH_OPTIONS = {
+    "measure":      0x01,
+    "keep":         0x02,
+    "rewrite":      0x04,
+    "read_race":    0x08,
+    "clear_race":   0x10,
+    "late_enable":  0x20,
+    "limit_write":  0x40,
+    "ahb_reset":    0x80,
+    "full_queue":   0x100,
+    "repeat":       0x200,
+}
+
+# A barrier's wait as the bench measures it between the first beats of two
+# one-row STOREs around it. The interface specification (section 4.4) lets a
+# test that sees only the ports accept either outcome for a LIMIT within 8
+# cycles of a wait.
+WAIT_ALLOWANCE     = 8
+
+# Fill address of the one held beat that holds a RUN back until the bench
+# has queued every command behind it
+GATE_ADDRESS       = 0x7FF
 
 
 # -----------------------------------------------------------------------------
@@ -702,11 +731,18 @@ class ClusterCase:
         self.beats_seen = 0
         self.snapshot = None
         self.notify_flags = None
+        self.stalled = None
+        self.watchdog = (LIMIT_ABSOLUTE, 0)
+        self.wait_floor = 0
         self.file.add(TAG_HEADER, fu_count)
 
     def cmd(self, value):
         self.model.execute(value)
         self.file.add(CLUSTER_CMD, value)
+        # Tile 0 takes one configuration word a cycle, so a CONFIG of k
+        # words waits at least k - 1 cycles
+        if value >> 60 == 0x1:
+            self.wait_floor = max(self.wait_floor, ((value >> 54) & 7) - ((value >> 57) & 7))
         if value >> 60 == 0x7:
             self.notifies += 1
             self.notify_flags = None if self.model.unsettled else self.model.window_flags
@@ -724,15 +760,63 @@ class ClusterCase:
         """A command that never starts: an AHB reset drops it, or it waits behind a stall."""
         self.file.add(CLUSTER_CMD, value)
 
-    def stalls(self, value):
-        """A command that the model finds stalled until core_rst_n."""
+    def stalls(self, value, order):
+        """A command that the model finds stalled until core_rst_n by the misuse order given."""
         try:
             self.model.execute(value)
-        except Stall:
+        except Stall as stall:
+            if stall.order != order:
+                raise ModelError(f"{self.file.path.name}: command {value:016x} stalls by "
+                                 f"'{stall.order}', intended '{order}'") from stall
             self.file.add(CLUSTER_CMD, value)
+            self.stalled = stall
             return
         raise ModelError(f"{self.file.path.name}: command {value:016x} does not stall")
 
+    def limit(self, value, measured=False):
+        """A write of WATCHDOG, absolute or relative to the wait that the bench measured."""
+        mode = LIMIT_MEASURED if measured else LIMIT_ABSOLUTE
+        self.file.add(CLUSTER_MARK, MARK_LIMIT | (mode << 8) | ((value & 0xFFFFFFFF) << 32))
+        self.watchdog = (mode, value)
+        if not measured:
+            self.model.watchdog_limit = value
+
+    def watch(self, options, value, short_waits):
+        """The stall flag that the section must end with, from the watchdog rule.
+
+        A stalled command waits for ever. A legal command's wait is unknown
+        to the model, so a legal section takes LIMIT = 0, a LIMIT relative to
+        the wait the bench measured, a LIMIT below the least wait of one of
+        its commands, or the author's statement that every command ends
+        within LIMIT.
+        """
+        mode, limit = self.watchdog
+        name = self.file.path.name
+        if self.stalled:
+            if mode != LIMIT_ABSOLUTE:
+                raise ModelError(f"{name}: a stall section needs an absolute LIMIT")
+            limits = [limit] + ([value] if options & (WATCH_OPTIONS["limit_write"] | WATCH_OPTIONS["ahb_reset"]) else [])
+            reports = [watchdog_reports(each, None) for each in limits]
+            if options & WATCH_OPTIONS["ahb_reset"] and not all(reports):
+                raise ModelError(f"{name}: an AHB reset in a stall needs a report before and after it")
+            return reports[-1]
+        if mode == LIMIT_MEASURED:
+            if not options & WATCH_OPTIONS["measure"]:
+                raise ModelError(f"{name}: a measured LIMIT needs a measured section")
+            measured = 100000
+            low = watchdog_reports(measured + limit, measured - value)
+            high = watchdog_reports(measured + limit, measured + value)
+            if low != high:
+                raise ModelError(f"{name}: LIMIT offset {limit} falls within the measurement allowance {value}")
+            return high
+        if limit == 0:
+            return False
+        if watchdog_reports(limit, self.wait_floor):
+            return True
+        if short_waits:
+            return False
+        raise ModelError(f"{name}: a legal section with LIMIT {limit} and no bound on its waits")
+
     def window_flags(self):
         """WINDOW_FLAGS once the section's last NOTIFY is counted, with bit 4 set if known.
 
@@ -746,7 +830,12 @@ class ClusterCase:
     def begin_abandon(self):
         self.snapshot = copy.deepcopy((self.model.scratchpad, self.model.staging))
 
-    def section(self, flags=0, parameter=0):
+    def section(self, flags=0, parameter=0, options=(), value=0, short_waits=False):
+        """Ends a section; options name the bench's watchdog checks, value is their figure."""
+        option_bits = 0
+        for option in options:
+            option_bits |= WATCH_OPTIONS[option]
+        expected = self.watch(option_bits, value, short_waits)
         if flags & SECTION_CORE_RESET:
             self.abandon()
         for data, last in self.model.beats[self.beats_seen:]:
@@ -754,8 +843,16 @@ class ClusterCase:
             self.file.add(CLUSTER_EXPECT, data or 0, beat_flags)
         self.beats_seen = len(self.model.beats)
         window = 0 if flags & SECTION_CORE_RESET else self.window_flags()
-        self.file.add(CLUSTER_SECTION, (window << 64) | (parameter << 32) | self.notifies, flags)
+        watch = (1 << 72) | (int(expected) << 73) | (option_bits << 80) | (value << 96)
+        self.file.add(CLUSTER_SECTION, watch | (window << 64) | (parameter << 32) | self.notifies, flags)
         self.notifies = 0
+        self.stalled = None
+        self.wait_floor = 0
+        if option_bits & WATCH_OPTIONS["ahb_reset"]:
+            self.model.ahb_reset()
+        if option_bits & (WATCH_OPTIONS["limit_write"] | WATCH_OPTIONS["ahb_reset"]):
+            self.watchdog = (LIMIT_ABSOLUTE, value)
+            self.model.watchdog_limit = value
         if flags & SECTION_CORE_RESET:
             self.model.core_reset()
             self.beats_seen = 0
@@ -872,9 +969,38 @@ def cluster_workload(fu_count):
     case.cmd(c_store(3 * 256 + 128))
     case.cmd(c_notify())
     case.section()
+
+    measured_barriers(case, values, rows)
     return case
 
 
+def measured_barriers(case, values, rows):
+    """The longest legal barrier of the benches, measured and then run again at two limits.
+
+    8,192 firings at full rate outlast every other legal wait of the benches,
+    the barrier behind a STORE under a mostly stalled write stream in the
+    ordering run included. The bench measures the wait between two one-row STOREs around
+    the barrier, and the second and third runs set LIMIT just outside the
+    allowance above and below that figure.
+    """
+    firings = 8192
+    for offset in (None, WAIT_ALLOWANCE + 1, -(WAIT_ALLOWANCE + 1)):
+        if offset is None:
+            case.limit(0)
+        else:
+            case.limit(offset, measured=True)
+        gate(case, values)
+        operand_patterns(case, rows, firings // rows)
+        case.cmd(c_config(0, 7, REG_FIRE, firings))
+        case.cmd(c_run(0, 0))
+        case.cmd(c_store(0))
+        case.cmd(c_barrier(5))
+        case.cmd(c_store(1))
+        case.cmd(c_notify())
+        case.mark(MARK_RELEASE_BEATS)
+        case.section(options=["measure"], value=WAIT_ALLOWANCE)
+
+
 def elementwise_setup(case, first, last, selects, every=0, reuse=(0, 0), mode=None, bias=None):
     mode = MODE_USE_A | MODE_USE_B if mode is None else mode
     case.cmd(c_config(first, last, REG_MODE, mode))
@@ -1265,12 +1391,38 @@ def cluster_core_reset(fu_count):
     return case
 
 
-def misuse_sections(case, values):
-    """The two misuse orders that stall a barrier, each ended by core_rst_n.
+def gate(case, values):
+    """Holds the next RUN back on one held beat, so that every command behind it is queued.
+
+    With the marker STORE of one row that follows the RUN, a barrier behind
+    them begins after the held beat is taken and no later than the marker's
+    beat, which the bench sees on the streams.
+    """
+    case.cmd(c_pattern(0, 0, 1))
+    case.cmd(c_pattern(3, 0, 1))
+    case.mark(MARK_HOLD_BEATS)
+    case.beats([values.word() | (values.word() << 64)])
+    case.cmd(c_load(GATE_ADDRESS))
 
-    A stall section carries the window in core cycles over which the bench
+
+def stall_section(case, marker, tag, order, window, options=(), value=0):
+    """The marker STORE, the stalled barrier and the NOTIFY behind it, ended by core_rst_n.
+
+    The section carries the window in core cycles over which the bench
     requires that the NOTIFY behind the stalled barrier is not counted.
     """
+    case.cmd(c_store(marker))
+    data = case.model.beats[-1][0]
+    case.stalls(c_barrier(tag), order)
+    case.dropped(c_notify())
+    case.mark(MARK_RELEASE_BEATS)
+    case.section(SECTION_CORE_RESET, window, options, value)
+    if data is None or case.model.staging[marker >> 8][marker & 0xFF] != data:
+        raise ModelError(f"{case.file.path.name}: marker row {marker:03x} is unknown or written by the stalled run")
+
+
+def misuse_sections(case, values):
+    """The six misuse orders that stall a barrier, each reported by the watchdog and ended by core_rst_n."""
     fu_count = case.fu_count
     entries = case.model.tiles[0].entries
     window = 3000
@@ -1287,15 +1439,18 @@ def misuse_sections(case, values):
     case.section()
 
     # FIRE = 8 fires on the 4 rows and then waits for operands with its
-    # results in the pipeline, so the tiles never pass the token
+    # results in the pipeline, so the tiles never pass the token. The
+    # report is left in IRQ_STATUS across core_rst_n.
     case.begin_abandon()
+    case.limit(200)
+    gate(case, values)
     case.cmd(c_config(0, 7, REG_FIRE, 8))
-    case.stalls(c_barrier(6))
-    case.dropped(c_notify())
-    case.section(SECTION_CORE_RESET, window)
+    case.cmd(c_run(0, 0, a_on=0, b_on=0))
+    stall_section(case, 0, 6, ORDER_PARTIAL_RUN, window, ["keep"])
 
     # after the reset: fresh rows and a full run
     rows = 40
+    case.limit(0)
     case.load_rows(values, list(range(8)), rows)
     case.cmd(c_results())
     elementwise_setup(case, 0, 7, straight_selects(fu_count, 2), every=1)
@@ -1309,18 +1464,20 @@ def misuse_sections(case, values):
 
     # A RUN of 40 rows against FIRE = 16. The tiles take 16 rows and their
     # FIFOs 16 more, and the operand generators wait with 8 rows to go, so
-    # the barrier never sends its token.
+    # the barrier never sends its token. LIMIT is 0 until the barrier has
+    # waited well past 100, then 100, and later 100 again.
     case.begin_abandon()
+    case.limit(0)
+    gate(case, values)
     case.cmd(c_results())
     operand_patterns(case, rows, 1)
     case.cmd(c_config(0, 7, REG_FIRE, 16))
     case.cmd(c_run(0, 0))
-    case.stalls(c_barrier(8))
-    case.dropped(c_notify())
-    case.section(SECTION_CORE_RESET, window)
+    stall_section(case, 30, 8, ORDER_OVERFILL, window, ["limit_write", "rewrite"], 100)
 
     # after the reset: staging rows beyond the stalled run's results, then a
     # run from rows kept in the scratchpad
+    case.limit(0)
     store_rows(case, 8 * entries, (rows // 2 - 8) * entries, range(8))
     case.cmd(c_notify())
     case.cmd(c_results())
@@ -1333,6 +1490,103 @@ def misuse_sections(case, values):
     case.cmd(c_notify())
     case.section()
 
+    watchdog_misuse_sections(case, values)
+
+
+def checked_run(case, selects, tag, firings=32, base=8, every=0, short_waits=False):
+    """An elementwise run on rows kept in the scratchpad, every result stored."""
+    entries = case.model.tiles[0].entries
+    case.cmd(c_results())
+    elementwise_setup(case, 0, 7, selects, every=every)
+    operand_patterns(case, firings, 1)
+    case.cmd(c_run(base, base))
+    case.cmd(c_config(0, 7, REG_FIRE, firings))
+    case.cmd(c_barrier(tag))
+    store_halves(case, firings // (every + 1) * entries)
+    case.cmd(c_notify())
+    case.section(short_waits=short_waits)
+
+
+def watchdog_misuse_sections(case, values):
+    """The four misuse orders that had no run, each followed by a checked run."""
+    fu_count = case.fu_count
+    window = 1200
+    use = MODE_USE_A | MODE_USE_B
+
+    # Tile 3 does not use stream B, which fills its FIFO B after 16 of 32
+    # rows. Back-to-back STATUS reads meet the report.
+    case.begin_abandon()
+    case.limit(120)
+    gate(case, values)
+    elementwise_setup(case, 0, 7, straight_selects(fu_count, 0))
+    case.cmd(c_config(3, 3, REG_MODE, MODE_USE_A))
+    operand_patterns(case, 32, 1)
+    case.cmd(c_config(0, 7, REG_FIRE, 32))
+    case.cmd(c_run(0, 0))
+    stall_section(case, 0, 10, ORDER_UNUSED_STREAM, window, ["read_race"])
+    case.limit(0)
+    checked_run(case, straight_selects(fu_count, 1), 11)
+
+    # Tile 5 pops A every second firing and the others every firing, so its
+    # FIFO A fills with 24 of 48 rows left. Back-to-back writes of 1 to
+    # IRQ_STATUS[1] meet the report.
+    case.begin_abandon()
+    case.limit(150)
+    gate(case, values)
+    elementwise_setup(case, 0, 7, straight_selects(fu_count, 1), every=3)
+    case.cmd(c_config(5, 5, REG_REUSE, 1))
+    operand_patterns(case, 24, 2)
+    case.cmd(c_config(0, 7, REG_FIRE, 48))
+    case.cmd(c_run(0, 0))
+    stall_section(case, 0, 12, ORDER_MISMATCH, window, ["clear_race"])
+    case.limit(0)
+    checked_run(case, straight_selects(fu_count, 2), 13, every=1)
+
+    # A chain of eight tiles whose tile 7 lacks CHAIN_LAST sends its totals
+    # east, where no credit returns. LIMIT goes from 100 to 400 early in the
+    # barrier, so nothing is reported at 100. Later 400 is written three
+    # times back to back.
+    case.begin_abandon()
+    case.limit(100)
+    gate(case, values)
+    setup_chain(case, 0, 7, 7, 250)
+    case.cmd(c_config(7, 7, REG_MODE, MODE_REDUCE | use))
+    operand_patterns(case, 32, 1)
+    case.cmd(c_config(0, 7, REG_FIRE, 32))
+    case.cmd(c_run(0, 0))
+    stall_section(case, 0, 14, ORDER_OPEN_CHAIN_END, 1500, ["limit_write", "repeat"], 400)
+
+    # A short run with LIMIT still 400, above each of its waits: no LOAD,
+    # 16 firings and 64 beats stored
+    checked_run(case, straight_selects(fu_count, 0), 15, firings=16, short_waits=True)
+
+    # A chain whose tile 0 lacks CHAIN_FIRST waits for west sums. LIMIT is
+    # not written again, so the report shows that the core took it back
+    # after the last core_rst_n. The host fills the queue before the report,
+    # and a push to the full queue is held until the report ends it with
+    # ERROR. The interrupt is enabled only after the report, and the report
+    # is left in IRQ_STATUS across core_rst_n.
+    case.begin_abandon()
+    gate(case, values)
+    setup_chain(case, 0, 7, 3, 250)
+    case.cmd(c_config(0, 0, REG_MODE, MODE_REDUCE | use))
+    operand_patterns(case, 16, 1)
+    case.cmd(c_config(0, 7, REG_FIRE, 16))
+    case.cmd(c_run(0, 0))
+    stall_section(case, 0, 0, ORDER_NO_CHAIN_FIRST, 1500, ["late_enable", "keep", "full_queue"])
+
+    # after the reset: the chain of eight tiles as it should be
+    case.limit(0)
+    case.cmd(c_results())
+    setup_chain(case, 0, 7, 3, 250)
+    operand_patterns(case, 32, 1)
+    case.cmd(c_run(8, 8))
+    case.cmd(c_config(0, 7, REG_FIRE, 32))
+    case.cmd(c_barrier(1))
+    store_halves(case, 2, halves=[7])
+    case.cmd(c_notify())
+    case.section()
+
 
 def cluster_ahb_reset(fu_count):
     case = ClusterCase("ahb_reset", "AHB reset alone while a load and a store stream, and with "
@@ -1378,9 +1632,33 @@ def cluster_ahb_reset(fu_count):
         case.section()
 
     notify_reset_sections(case)
+    ahb_stall_sections(case, values)
     return case
 
 
+def ahb_stall_sections(case, values):
+    """AHB reset alone in a stall: the held barrier is reported again under a new LIMIT."""
+    fu_count = case.fu_count
+
+    # Tile 5 is armed for 24 firings and the others for 16 on a stream of 16
+    # rows, so tile 5 stops with 8 firings to go. After the AHB reset LIMIT
+    # is written as 60, below the wait so far.
+    case.begin_abandon()
+    case.limit(100)
+    gate(case, values)
+    elementwise_setup(case, 0, 7, straight_selects(fu_count, 1))
+    operand_patterns(case, 16, 1)
+    case.cmd(c_config(0, 4, REG_FIRE, 16))
+    case.cmd(c_config(5, 5, REG_FIRE, 24))
+    case.cmd(c_config(6, 7, REG_FIRE, 16))
+    case.cmd(c_run(0, 0))
+    stall_section(case, 0, 4, ORDER_MISMATCH, 1500, ["ahb_reset"], 60)
+
+    # after core_rst_n: a checked run on rows kept in the scratchpad
+    case.limit(0)
+    checked_run(case, straight_selects(fu_count, 2), 5, base=0, every=1)
+
+
 def cluster_commands(fu_count):
     case = ClusterCase("commands", "command fields, address wrap, early last beats and the skid buffer",
                        fu_count)
@@ -1446,6 +1724,21 @@ def cluster_commands(fu_count):
     store_halves(case, 11 * case.model.tiles[0].entries)
     case.cmd(c_notify())
     case.section()
+
+    # LIMIT = 1 against CONFIG commands of three words each, queued behind a
+    # held RUN, so that one report follows another while the first is still
+    # on its way
+    case.limit(1)
+    gate(case, values)
+    case.cmd(c_run(0, 0, a_on=0, b_on=0))
+    for _ in range(6):
+        case.cmd(c_config(0, 2, REG_BIAS, values.random.getrandbits(32)))
+    case.cmd(c_notify())
+    case.mark(MARK_RELEASE_BEATS)
+    case.section()
+    case.limit(0)
+    case.cmd(c_notify())
+    case.section()
     return case
 
 
