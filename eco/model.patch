--- a/model/bfw_model.py
+++ b/model/bfw_model.py
@@ -25,12 +25,14 @@
 BEAM_BASE = 0x1000
 BEAM_LAST = 0x17FF
 
-ID_BASE = 0xBF700200
+ID_BASE = 0xBF700300
 RESET_LAYERS = 8
 RESET_BAND = 0x00030111
 RESET_OUT_SHIFT = 15
 RESET_ANT_MUTE = 0
 COUNTERS = (LATE_COUNT, MISSING_COUNT, DROP_COUNT, RESET_COUNT)
+STATUS_FLAGS = {LATE_COUNT: 0x02, MISSING_COUNT: 0x04, DROP_COUNT: 0x08, RESET_COUNT: 0x10}
+STATUS_BITS = 0x1F
 CONFIG = (LAYERS, BAND, OUT_SHIFT, ANT_MUTE)
 
 # Timing bounds in ns. Each event is placed in a window [low, high], and an outcome
@@ -197,6 +199,7 @@
 
     def count(self, address, maybe=False):
         self.record(address, "inc", maybe=maybe)
+        self.record(STATUS, "or", STATUS_FLAGS[address], maybe=maybe)
 
     # Core reset, which keeps the beam table and the banks
     def reset_core(self):
@@ -235,8 +238,8 @@
         elif address == ANT_MUTE:
             update("ant_mute", data & ((1 << self.n_ant) - 1))
         elif address == STATUS:
-            if data & 1:
-                self.record(STATUS, "andnot", 1, maybe=not certain)
+            if data & STATUS_BITS:
+                self.record(STATUS, "andnot", data & STATUS_BITS, maybe=not certain)
         elif address in COUNTERS:
             self.record(address, "set", 0, maybe=not certain)
         elif BEAM_BASE <= address <= BEAM_LAST:
@@ -420,6 +423,7 @@
         self.build_events()
         self.run_sections()
         self.process_until(math.inf)
+        self.check_flag_clears()
         self.resolve_reads()
         return self
 
@@ -903,6 +907,20 @@
             self.block.now = (start, end + RESET_EXIT)
             self.block.count(RESET_COUNT)
 
+    def check_flag_clears(self):
+        """The landing cycle of a STATUS write is not known, so an event of a flag that the write
+        clears must be a margin away from it."""
+        entries = self.block.log.get(STATUS, [])
+        clears = [entry for entry in entries if entry.operation == "andnot"]
+        events = [entry for entry in entries if entry.operation == "or" and entry.order is None]
+        for clear in clears:
+            for event in events:
+                if (event.argument & clear.argument and event.low < clear.high + self.margin
+                        and event.high > clear.low - self.margin):
+                    raise Ambiguous(f"STATUS clear of {clear.argument:#04x} at {clear.low:.0f}.."
+                                    f"{clear.high:.0f} meets an event of bit {event.argument:#04x} at "
+                                    f"{event.low:.0f}..{event.high:.0f}")
+
     # Register reads
     def resolve_reads(self):
         for access in self.accesses:
@@ -946,5 +964,5 @@
         entries = self.block.log.get(address, [])
         values = replay(entries, surely_before) | replay(entries, maybe_before)
         if address == STATUS:
-            values = {None if value is None else value & 1 for value in values}
+            values = {None if value is None else value & STATUS_BITS for value in values}
         return values
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,7 +11,7 @@
 
 from bfw_model import (ACCESS_HI, ANT_MUTE, BAND, BEAM_BASE, BEAM_EXTRA, CORE_HI, DROP_COUNT, FH_NS,
                        ID, LATE_COUNT, LATENCY_BASE, LAYERS, MARGIN, MISSING_COUNT, OUT_SHIFT,
-                       RESET_COUNT, RESET_EXIT, STATUS, Access, Simulation)
+                       REG_NS, RESET_COUNT, RESET_EXIT, STATUS, Access, Simulation)
 from sections import (BEAM_ID, WEIGHTS, Header, Record, beam_section, mantissa_bits,
                       weight_beats, weight_section)
 
@@ -69,6 +69,7 @@
         self.iq_end = 0.0
         self.spacing = SPACING
         self.racing = []
+        self.flag_reads = []
         self.reset(10, "all", 300)
 
     # Planning view of the configuration
@@ -103,6 +104,12 @@
         self.accesses.append(Access("rd", int(math.ceil(time)), address, mask=mask))
         return time + self.spacing
 
+    def read_status(self, time, value):
+        """STATUS read whose value the model must agree with."""
+        time = self.read(time, STATUS)
+        self.flag_reads.append((self.accesses[-1], value))
+        return time
+
     def register_idle(self, time):
         """Time by which every access so far is surely complete, for planning."""
         end = -math.inf
@@ -234,6 +241,10 @@
                                 margin=self.margin, racing=self.racing)
         simulation.run()
         self.simulation_sections = simulation.sections
+        for access, value in self.flag_reads:
+            if access.expected != value:
+                raise AssertionError(f"{self.name}: STATUS read at {access.time} gives "
+                                     f"{access.expected:#04x} in the model, {value:#04x} by the flag rules")
         return simulation
 
     def text(self):
@@ -362,7 +373,76 @@
     # The source was idle after a sec_tlast at the reset, so the next header is not discarded
     case.note(t, "first section after a core reset that found the source idle")
     t = case.send(t, case.beam(15, 0, 0, 4, 0)) + MARGIN
-    case.read(t, DROP_COUNT)
+    t = case.read(t, DROP_COUNT)
+    return registers_flags(case, t)
+
+
+def cut_by_fh_reset(case, t, symbol):
+    """A weight section for `symbol` in flight at rst_fh_n, one beat on offer as the pin falls."""
+    cut = case.weights(symbol, 0, 0, case.num_prb, 12, number=max(case.band_bundles, 5))
+    case.send_timed([(t, data, last) for data, last in cut.beats[:8]])
+    case.send_timed([(t + 400, cut.beats[8][0], 0)])
+    return case.reset(t + 405, "fh")
+
+
+def set_flags(case, t, missing_symbol, late_symbol):
+    """Sets STATUS bits 2, 1, 0, 4 and 3 in turn from 0, reading STATUS after each."""
+    case.note(t, f"STATUS flags one at a time: iq_first({missing_symbol}) missing, a late section, "
+                 f"a refused write, a section cut by rst_fh_n, a dropped section")
+    case.transfer(t, 1, missing_symbol, case.samples(1)[0])
+    status = 0x04
+    t = case.read_status(t + MARGIN, status) + MARGIN
+    t = case.send(t, case.beam(late_symbol, 0, 0, 4, 0)) + MARGIN
+    status |= 0x02
+    t = case.read_status(t, status)
+    t = case.write(t, BAND, band_word(0, 1))
+    status |= 0x01
+    t = case.read_status(t, status)
+    t = cut_by_fh_reset(case, case.register_idle(t), (late_symbol + 1) % 14) + RESET_EXIT + MARGIN
+    status |= 0x10
+    t = case.read_status(t, status)
+    t = case.read(t, RESET_COUNT) + MARGIN
+    t = case.send(t, case.beam(14, 0, 0, 4, 0)) + MARGIN
+    return case.read_status(t, status | 0x08)
+
+
+def registers_flags(case, t):
+    # LAYERS 4 as in the counters above, so that the run's latency limit stays
+    t = case.configure(case.register_idle(t), layers=4)
+    case.note(t, "STATUS flags cleared by a write of 0x1F")
+    t = case.write(t, STATUS, 0x1F)
+    t = case.read_status(t, 0) + MARGIN
+    t = set_flags(case, t, 5, 5)
+    status = 0x1F
+
+    case.note(t, "STATUS: a write of 1 clears that flag alone, a write of 0 clears none, bit 0 apart")
+    case.spacing = 130
+    for data in (0x04, 0x00, 0x10, 0xFFFFFFE0):
+        t = case.write(t, STATUS, data)
+        status &= ~data
+        t = case.read_status(t, status)
+    t = case.write(t, LAYERS, 0)
+    t = case.write(t, STATUS, 0x01)
+    t = case.read_status(t, status & ~0x01)
+    t = case.write(t, LAYERS, 9)
+    t = case.write(t, STATUS, 0xFFFFFFFE)
+    t = case.read_status(t, 0x01)
+    t = case.write(t, STATUS, 0x01)
+    t = case.read_status(t, 0)
+    case.spacing = SPACING
+
+    # A write lands within REG_NS + ACCESS_HI of its time, so these keep a margin to the event
+    event = case.register_idle(t)
+    case.note(event, "STATUS: iq_first(15) counted missing, bit 2 cleared 310 ns later")
+    case.transfer(event, 1, 15, case.samples(1)[0])
+    t = case.write(event + MARGIN + 10, STATUS, 0x04)
+    t = case.read_status(t, 0)
+    clear = case.register_idle(t)
+    case.note(clear, "STATUS: bit 2 cleared, iq_first(15) counted missing 430 ns after the write")
+    case.write(clear, STATUS, 0x04)
+    event = int(math.ceil(clear + REG_NS + ACCESS_HI + MARGIN + 10))
+    case.transfer(event, 1, 15, case.samples(1)[0])
+    case.read_status(event + MARGIN, 0x04)
     return case
 
 
@@ -1105,10 +1185,65 @@
     for address in (LATE_COUNT, MISSING_COUNT, DROP_COUNT, RESET_COUNT, STATUS):
         t = case.read(t, address)
     if which == "fh":
-        reset_mute(case, t, symbol_a)
+        t, symbol_a = reset_mute(case, t, symbol_a)
+    if which != "all":
+        reset_flags(case, t, which, symbol_a)
     return case
 
 
+def reset_flags(case, t, which, symbol):
+    """STATUS flags set one at a time after the run, then a reset of the run's kind alone."""
+    t = case.register_idle(t)
+    case.note(t, "STATUS flags cleared by a write of 0x1F")
+    t = case.write(t, STATUS, 0x1F)
+    t = case.read_status(t, 0) + MARGIN
+    t = case.register_idle(set_flags(case, t, 15, symbol))
+    status = 0x1F
+
+    if which == "reg":
+        case.note(t, f"rst_reg_n alone during a read of STATUS {status:#04x}, which it keeps")
+        case.read(t, STATUS)
+        end = case.reset(t + 40, "reg")
+        t = case.read_status(end, status)
+        t = case.write(t, STATUS, 0x1F)
+        case.read_status(t, 0)
+        return
+
+    if which == "fh":
+        case.note(t, "bit 4 cleared, then rst_fh_n alone with no section in flight keeps STATUS 0x0f")
+        t = case.write(t, STATUS, 0x10)
+        t = case.read_status(t, 0x0F)
+        end = case.reset(case.register_idle(t), "fh")
+        case.read_status(end + RESET_EXIT + MARGIN, 0x0F)
+        return
+
+    # Symbol and section as in the steps, with the source in mid-section at the reset
+    current = (symbol + 1) % 14
+    packets = case.full_cover(current, iq_width=9, exponents=(0, 3))
+    start = max(case.send(t, *packets), case.iq_end) + MARGIN
+    case.note(start, f"rst_core_n alone in mid-symbol and mid-section with STATUS {status:#04x}")
+    reset_at = int(math.ceil(start + 400))
+    length = int((reset_at + 120 - start) / CORE_HI) // case.layers * case.layers
+    case.symbol(start, current, case.samples(length, 8000))
+    cut = case.weights((current + 1) % 14, 0, 0, case.num_prb, 9, number=max(case.band_bundles, 6),
+                       exponents=(0, 3))
+    case.send_timed([(start - 100, data, last) for data, last in cut.beats[:6]])
+    case.send_timed([(reset_at - 3, cut.beats[6][0], 0)])
+    layers = case.layers
+    end = case.reset(reset_at, "core")
+    case.send_timed([(end, data, last) for data, last in cut.beats[7:]])
+
+    # First cycle after the reset, then the first iq_first, counted missing. LAYERS is set back so
+    # that the run's latency limit stays.
+    t = case.read_status(end, 0)
+    case.transfer(end, 0, 0, case.samples(1)[0])
+    t = case.read_status(case.register_idle(case.configure(t, layers=layers)), 0)
+    first = case.register_idle(t) + RESET_EXIT
+    case.note(first, "first iq_first after rst_core_n, with no sections, sets STATUS bit 2 alone")
+    case.transfer(first, 1, (current + 2) % 14, case.samples(1)[0])
+    case.read_status(first + MARGIN, 0x04)
+
+
 def reset_mute(case, t, symbol):
     """ANT_MUTE kept by rst_reg_n alone, then cleared by rst_core_n alone in mid-symbol."""
     symbols = [(symbol + step) % 14 for step in range(1, 4)]
@@ -1137,7 +1272,7 @@
     t = case.send(t, *case.full_cover(symbols[2], iq_width=8)) + MARGIN
     case.symbol(t, symbols[2], case.symbol_samples(amplitude=8000))
     t = case.iq_end + MARGIN
-    case.read(t, ANT_MUTE)
+    return case.read(t, ANT_MUTE), symbols[2]
 
 
 def case_reset_core():
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,8 +7,9 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from bfw_model import (ANT_MUTE, DROP, ID, LATE, LATE_COUNT, LAYERS, MISSING_COUNT, READING, STATUS, WAIT,
-                       Access, Ambiguous, Block, Simulation, antenna_word, mute_word, replay, scale)
+from bfw_model import (ANT_MUTE, BAND, DROP, DROP_COUNT, ID, LATE, LATE_COUNT, LAYERS, MISSING_COUNT,
+                       READING, RESET_COUNT, STATUS, WAIT, Access, Ambiguous, Block, Simulation, antenna_word,
+                       mute_word, replay, scale)
 from sections import (BEAM_ID, WEIGHTS, Header, Record, beam_section, decode, mantissa_bits,
                       pack_records, unpack_records, weight_section)
 
@@ -219,8 +220,8 @@
         self.assertEqual(self.value(narrow, ANT_MUTE), 0x0F)
 
     def test_id(self):
-        self.assertEqual(Simulation([], [], [], []).read_values(ID, 0, 0, 0), {0xBF700208})
-        self.assertEqual(Simulation([], [], [], [], n_ant=4).read_values(ID, 0, 0, 0), {0xBF700204})
+        self.assertEqual(Simulation([], [], [], []).read_values(ID, 0, 0, 0), {0xBF700308})
+        self.assertEqual(Simulation([], [], [], [], n_ant=4).read_values(ID, 0, 0, 0), {0xBF700304})
 
     def test_word(self):
         word = antenna_word(self.samples[:8], self.vectors, 14)
@@ -263,5 +264,108 @@
             self.assertEqual(self.accesses[-1].expected, mute)
 
 
+class FlagTest(unittest.TestCase):
+    EVENTS = ((LATE_COUNT, 0x02), (MISSING_COUNT, 0x04), (DROP_COUNT, 0x08), (RESET_COUNT, 0x10))
+
+    def value(self, block, address):
+        values = replay(block.log[address], lambda entry: True)
+        self.assertEqual(len(values), 1)
+        return values.pop()
+
+    def flagged(self):
+        block = Block()
+        for address, _ in self.EVENTS:
+            block.count(address)
+        block.write(LAYERS, 0)
+        self.assertEqual(self.value(block, STATUS), 0x1F)
+        return block
+
+    def test_each_event_alone(self):
+        for address, bit in self.EVENTS:
+            block = Block()
+            block.count(address)
+            self.assertEqual(self.value(block, STATUS), bit)
+            block.count(address)
+            self.assertEqual(self.value(block, STATUS), bit)
+
+    def test_uncounted_event(self):
+        # A saturated counter stays, and a counter cleared after the event reads 0, with the flag set
+        block = Block()
+        block.record(DROP_COUNT, "set", 0xFFFF)
+        block.count(DROP_COUNT)
+        self.assertEqual(self.value(block, DROP_COUNT), 0xFFFF)
+        self.assertEqual(self.value(block, STATUS), 0x08)
+        block = Block()
+        block.count(RESET_COUNT)
+        block.write(RESET_COUNT, 0x1234)
+        self.assertEqual(self.value(block, RESET_COUNT), 0)
+        self.assertEqual(self.value(block, STATUS), 0x10)
+
+    def test_write_one_clears(self):
+        block = self.flagged()
+        for data, status in ((0x04, 0x1B), (0, 0x1B), (0xFFFFFFE0, 0x1B), (0x0A, 0x11), (0x10, 0x01),
+                             (0x01, 0x00)):
+            block.write(STATUS, data)
+            self.assertEqual(self.value(block, STATUS), status, f"after a write of {data:#x}")
+
+    def test_bit_0_apart(self):
+        block = self.flagged()
+        block.write(STATUS, 0xFFFFFFFE)
+        self.assertEqual(self.value(block, STATUS), 0x01)
+        block = self.flagged()
+        block.write(STATUS, 0x01)
+        self.assertEqual(self.value(block, STATUS), 0x1E)
+        block.write(BAND, 0x00010000)
+        self.assertEqual(self.value(block, STATUS), 0x1F)
+
+    def test_core_reset(self):
+        block = self.flagged()
+        block.reset_core()
+        self.assertEqual(self.value(block, STATUS), 0)
+
+    def read_after(self, writes, firsts, resets=(), read_at=3000):
+        """STATUS read at `read_at` after STATUS writes and lone iq_first transfers (missing symbols)."""
+        accesses = [Access("wr", time, STATUS, data) for time, data in writes]
+        accesses.append(Access("rd", read_at, STATUS))
+        accesses.sort(key=lambda access: access.time)
+        transfers = [(time, 1, 3, 0) for time in firsts]
+        Simulation(list(resets), accesses, [], transfers).run()
+        return next(access.expected for access in accesses if access.kind == "rd")
+
+    def test_clear_and_event(self):
+        # A write lands within 120 ns of its time, so 430 ns after it or 310 ns before it keeps
+        # the two a margin apart
+        self.assertEqual(self.read_after([(1000, 0x04)], [1430]), 0x04)
+        self.assertEqual(self.read_after([(1000, 0x04)], [690]), 0)
+        self.assertEqual(self.read_after([(1000, 0x1B)], [1050]), 0x04)
+        for first in (1050, 1200, 760):
+            with self.assertRaises(Ambiguous):
+                self.read_after([(1000, 0x04)], [first])
+
+    def test_read_near_event(self):
+        self.assertEqual(self.read_after([], [1000], read_at=1200), 0x04)
+        self.assertEqual(self.read_after([], [1000], read_at=700), 0)
+        with self.assertRaises(Ambiguous):
+            self.read_after([], [1000], read_at=950)
+
+    def test_resets(self):
+        for which, status in (("fh", 0x04), ("reg", 0x04), ("core", 0)):
+            self.assertEqual(self.read_after([], [500], resets=[(1000, 200, which)]), status, which)
+
+    def test_section_cut_by_fh_reset(self):
+        # Eight beats of a weight section of five records, a ninth held, rst_fh_n during it, and
+        # a beam section for the next symbol after it
+        rng = random.Random(4)
+        header = Header(3, 0, WEIGHTS, 0, 15, 12)
+        beats = weight_section(header, [random_record(rng, 12) for _ in range(5)])
+        timed = [(200, data, last) for data, last in beats[:8]] + [(600, beats[8][0], 0)]
+        timed += [(1100, data, last) for data, last in beam_section(Header(4, 0, BEAM_ID, 0, 3))]
+        for which, status in (("fh", 0x10), ("all", 0)):
+            accesses = [Access("rd", 1500, STATUS), Access("rd", 1650, RESET_COUNT)]
+            simulation = Simulation([(605, 200, which)], accesses, timed, []).run()
+            self.assertEqual([access.expected for access in accesses], [status, status >> 4], which)
+            self.assertEqual(simulation.sections[0].cut, "reset")
+
+
 if __name__ == "__main__":
     unittest.main()
