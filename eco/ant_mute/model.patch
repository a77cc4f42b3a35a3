diff --git a/model/bfw_model.py b/model/bfw_model.py
index 98ea0eb..0704930 100644
--- a/model/bfw_model.py
+++ b/model/bfw_model.py
@@ -15,6 +15,7 @@ LAYERS = 0x0001
 BAND = 0x0002
 OUT_SHIFT = 0x0003
 STATUS = 0x0004
+ANT_MUTE = 0x0005
 LATE_COUNT = 0x0008
 MISSING_COUNT = 0x0009
 DROP_COUNT = 0x000A
@@ -22,12 +23,13 @@ RESET_COUNT = 0x000B
 BEAM_BASE = 0x1000
 BEAM_LAST = 0x17FF
 
-ID_BASE = 0xBF700100
+ID_BASE = 0xBF700200
 RESET_LAYERS = 8
 RESET_BAND = 0x00030111
 RESET_OUT_SHIFT = 15
+RESET_ANT_MUTE = 0
 COUNTERS = (LATE_COUNT, MISSING_COUNT, DROP_COUNT, RESET_COUNT)
-CONFIG = (LAYERS, BAND, OUT_SHIFT)
+CONFIG = (LAYERS, BAND, OUT_SHIFT, ANT_MUTE)
 
 # Timing bounds in ns. Each event is placed in a window [low, high], and an outcome
 # that depends on the order of two events needs MARGIN between their windows.
@@ -127,6 +129,14 @@ def antenna_word(samples, vectors, shift, n_ant=N_ANT):
     return word
 
 
+def mute_word(word, mute, n_ant=N_ANT):
+    """ant_data with I and Q of every antenna whose ANT_MUTE bit is set cleared."""
+    for antenna in range(n_ant):
+        if mute >> antenna & 1:
+            word &= ~(0xFFFFFFFF << (32 * antenna))
+    return word
+
+
 # Weight vectors, in the order I0, Q0 to I7, Q7
 def beam_vector(words, n_ant=N_ANT):
     vector = []
@@ -190,11 +200,12 @@ class Block:
         self.layers = RESET_LAYERS
         self.band = RESET_BAND
         self.out_shift = RESET_OUT_SHIFT
+        self.ant_mute = RESET_ANT_MUTE
         self.slots = [Slot(), Slot()]
         self.cur = None
         self.read_slot = 0
         for address, value in ((LAYERS, RESET_LAYERS), (BAND, RESET_BAND),
-                               (OUT_SHIFT, RESET_OUT_SHIFT), (STATUS, 0)):
+                               (OUT_SHIFT, RESET_OUT_SHIFT), (ANT_MUTE, RESET_ANT_MUTE), (STATUS, 0)):
             self.record(address, "set", value)
         for address in COUNTERS:
             self.record(address, "set", 0)
@@ -218,6 +229,8 @@ class Block:
                 self.record(STATUS, "or", 1, maybe=not certain)
         elif address == OUT_SHIFT:
             update("out_shift", data & 0x1F)
+        elif address == ANT_MUTE:
+            update("ant_mute", data & ((1 << self.n_ant) - 1))
         elif address == STATUS:
             if data & 1:
                 self.record(STATUS, "andnot", 1, maybe=not certain)
@@ -568,6 +581,7 @@ class Simulation:
         layers = settle(block.layers, "LAYERS")
         band = settle(block.band, "BAND")
         shift = settle(block.out_shift, "OUT_SHIFT")
+        mute = settle(block.ant_mute, "ANT_MUTE")
         num_prb = band & 0x1FF
         bundle_prb = band >> 16
         slot = block.read_slot
@@ -591,6 +605,7 @@ class Simulation:
                         f"at iq_first({symbol.symbol}) {low:.0f}")
                 vectors.append(settle(block.banks.get((slot, layer, bundle)), what))
             word = antenna_word([data for _, _, data in group], vectors, shift, self.n_ant)
+            word = mute_word(word, mute, self.n_ant)
             self.outputs.append((out[0], f"ant {int(number == 0)} {word:064x}"))
             self.last_time = max(self.last_time, out[1])
         if skipped:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 0e6c5a6..6445347 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,9 +8,9 @@ import sys
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from bfw_model import (ACCESS_HI, BAND, BEAM_BASE, BEAM_EXTRA, CORE_HI, DROP_COUNT, FH_NS, ID,
-                       LATE_COUNT, LATENCY_BASE, LAYERS, MARGIN, MISSING_COUNT, OUT_SHIFT, RESET_COUNT,
-                       RESET_EXIT, STATUS, Access, Simulation)
+from bfw_model import (ACCESS_HI, ANT_MUTE, BAND, BEAM_BASE, BEAM_EXTRA, CORE_HI, DROP_COUNT, FH_NS,
+                       ID, LATE_COUNT, LATENCY_BASE, LAYERS, MARGIN, MISSING_COUNT, OUT_SHIFT,
+                       RESET_COUNT, RESET_EXIT, STATUS, Access, Simulation)
 from sections import (BEAM_ID, WEIGHTS, Header, Record, beam_section, mantissa_bits,
                       weight_beats, weight_section)
 
@@ -448,8 +448,9 @@ def identity_record(layer):
 def case_apply():
     case = Case("apply", "IQ-to-antenna arithmetic: identity weights, rounding and saturation at OUT_SHIFT "
                 "0 to 31, LAYERS 1 to 8, REs past the band, cut-short REs, gaps, configuration sampled at "
-                "iq_first", seed=104)
-    t = case.configure(START, layers=8, num_prb=5, bundle_prb=2, out_shift=14) + MARGIN
+                "iq_first; ANT_MUTE read back, each antenna muted alone, all and none, and mute changes "
+                "between back-to-back symbols at LAYERS 8 and 1", seed=104)
+    t = case.configure(case.read(START, ANT_MUTE), layers=8, num_prb=5, bundle_prb=2, out_shift=14) + MARGIN
 
     def load(time, packets):
         return case.send(time, *packets) + MARGIN
@@ -493,9 +494,10 @@ def case_apply():
     t += 100 + MARGIN
 
     # Three layers with gaps, noise in iq_symbol and a cut-short RE
-    t = case.configure(t, layers=3, out_shift=13) + MARGIN
+    t = case.configure(t, layers=3, out_shift=13)
+    t = case.write(t, ANT_MUTE, 0x99) + MARGIN
     t = load(t, [case.weights(5, layer, 0, 5, 10) for layer in range(3)])
-    case.note(t, "symbol 5: LAYERS 3, gaps, iq_symbol noise, ends inside an RE")
+    case.note(t, "symbol 5: LAYERS 3, gaps, iq_symbol noise, ends inside an RE, ANT_MUTE 0x99")
     samples = case.samples(case.res() * 3 + 2, 20000)
     gaps = {k: case.rng.randint(1, 40) for k in case.rng.sample(range(1, len(samples)), 12)}
     case.gap_symbol(t, 5, samples, gaps)
@@ -507,7 +509,8 @@ def case_apply():
     t += 200 + MARGIN
 
     # Seven layers on a new band, sampled by the sections and by iq_first
-    t = case.configure(t, layers=7, num_prb=3, bundle_prb=1, out_shift=20) + MARGIN
+    t = case.configure(t, layers=7, num_prb=3, bundle_prb=1, out_shift=20)
+    t = case.write(t, ANT_MUTE, 0) + MARGIN
     packets = [case.weights(6, layer, 0, 3, 12) for layer in range(7)]
     t = load(t, packets)
     case.note(t, "symbol 6: LAYERS 7, NUM_PRB 3, BUNDLE_PRB 1, REs past the band")
@@ -515,25 +518,90 @@ def case_apply():
     t += 400 + MARGIN
 
     # Two layers, and a configuration written during a gap that applies from symbol 8
-    t = case.configure(t, layers=2, out_shift=15) + MARGIN
+    t = case.configure(t, layers=2, out_shift=15)
+    t = case.write(t, ANT_MUTE, 0x24) + MARGIN
     t = load(t, [case.weights(7, layer, 0, 3, 9, exponents=(8, 12)) for layer in range(2)])
-    case.note(t, "symbol 7: LAYERS 2, with a write of LAYERS 7 and OUT_SHIFT 11 inside its gap")
+    case.note(t, "symbol 7: LAYERS 2 and ANT_MUTE 0x24, with a write of LAYERS 7, OUT_SHIFT 11 and "
+                 "ANT_MUTE 0xC0 inside its gap")
     samples = case.samples(case.res() * 2, 32767)
     gap_at = len(samples) // 2
     case.gap_symbol(t, 7, samples, {gap_at: 1600})
     write_at = t + gap_at * CORE_HI + MARGIN
-    sections_at = case.configure(write_at, layers=7, out_shift=11) + MARGIN
+    sections_at = case.write(case.configure(write_at, layers=7, out_shift=11), ANT_MUTE, 0xC0) + MARGIN
     case.send(sections_at, *[case.weights(8, layer, 0, 3, 9) for layer in range(7)])
     t += len(samples) * CORE_HI + 1600 + MARGIN
     case.symbol(t, 8, case.samples(case.res() * 7, 32767))
     t += 200
+    return apply_mute(case, case.register_idle(t))
+
+
+def mute_write(case, time, value, first, end):
+    """ANT_MUTE write inside a symbol that runs from `first` to `end`, clear of both iq_first."""
+    time = int(math.ceil(time))
+    assert first + MARGIN < time and time + 10 + ACCESS_HI + MARGIN < end
+    return case.write(time, ANT_MUTE, value)
+
+
+def apply_mute(case, t):
+    case.note(t, "ANT_MUTE read back, bits above N_ANT, never refused, ID")
+    case.spacing = 130
+    t = case.read(t, ANT_MUTE)
+    t = case.write(t, ANT_MUTE, FULL)
+    t = case.read(t, ANT_MUTE)
+    t = case.read(t, STATUS)
+    t = case.write(t, ANT_MUTE, 0xFFFFFF00)
+    t = case.read(t, ANT_MUTE)
+    t = case.write(t, ANT_MUTE, 0x6A5)
+    t = case.read(t, ANT_MUTE)
+    t = case.read(t, ID)
+    case.spacing = SPACING
+
+    # Random weights on every antenna, so that a muted antenna would otherwise be non-zero
+    t = case.configure(t, layers=8, num_prb=2, bundle_prb=1, out_shift=15)
+    t = case.send(t + MARGIN, *case.full_cover(9)) + MARGIN
+    case.note(t, "symbols 9 to 4: each antenna muted alone, then all, then none")
+    masks = [1 << antenna for antenna in range(8)] + [0xFF, 0]
+    for number, mask in enumerate(masks):
+        t = case.write(t, ANT_MUTE, mask) + MARGIN
+        case.symbol(t, (9 + number) % 14, case.symbol_samples())
+        t = case.iq_end + MARGIN
+
+    # The symbols below carry no sections and read the slot of symbol 9. Each mute is written in
+    # mid-symbol and must first show on the next symbol, while the REs of the one before are still
+    # in the pipeline.
+    t = case.write(t, ANT_MUTE, 0x3C) + MARGIN
+    case.note(t, "symbol 5 at LAYERS 8 with ANT_MUTE 0x3C, 0xC3 written during it, cut inside its "
+                 "151st RE by symbol 6")
+    first = t
+    case.symbol(first, 5, case.samples(150 * 8 + 3))
+    mute_write(case, first + MARGIN + 5, 0xC3, first, case.iq_end)
+
+    case.note(case.iq_end, "symbol 6 at LAYERS 8 with ANT_MUTE 0xC3, LAYERS 1 and ANT_MUTE 0x81 written "
+                           "during it")
+    first = case.iq_end
+    case.symbol(None, 6, case.samples(200 * 8))
+    write_at = case.write(first + MARGIN + 5, LAYERS, 1)
+    case.layers = 1
+    mute_write(case, write_at, 0x81, first, case.iq_end)
+
+    case.note(case.iq_end, "symbol 7 at LAYERS 1 with ANT_MUTE 0x81, 0x7E written during it")
+    first = case.iq_end
+    case.symbol(None, 7, case.samples(1100))
+    mute_write(case, first + MARGIN + 5, 0x7E, first, case.iq_end)
+
+    case.note(case.iq_end, "symbol 8 at LAYERS 1 with ANT_MUTE 0x7E")
+    case.symbol(None, 8, case.samples(300))
+    t = case.iq_end + MARGIN
+    t = case.read(t, ANT_MUTE)
+    t = case.read(t, LAYERS)
     return case
 
 
 def case_slots():
     case = Case("slots", "slot ownership by tag (R1): two symbols ahead at start-up, a symbol without "
                 "sections, a TDD gap from symbol 10 to 0, late sections, a symbol whose IQ never comes, "
-                "iq_symbol above 13, a filling slot kept across the symbol wrap", seed=101)
+                "iq_symbol above 13 that still samples ANT_MUTE, a filling slot kept across the symbol wrap",
+                seed=101)
     t = case.configure(START, layers=2, num_prb=4, bundle_prb=1, out_shift=14)
     t += MARGIN
     period = 800
@@ -593,10 +661,12 @@ def case_slots():
     load(run(clock, 10), 11)
     clock += period
 
-    # iq_symbol 15 matches no slot and leaves the current symbol at 11
+    # iq_symbol 15 matches no slot and leaves the current symbol at 11, but samples ANT_MUTE
     run(clock, 11)
+    mute_write(case, clock + offset, 0x5A, clock, clock + period)
     clock += period
     t = run(clock, 15)
+    mute_write(case, t, 0, clock, clock + period + 200)
     t = case.send(t, case.weights(11, 0, 0, 4, 11))
     load(t, 12)
     clock += period + 200
@@ -768,17 +838,22 @@ def case_rate():
     assert 0.9 * bound < cost <= bound
     case = Case("rate", f"sections near the section-rate bound with the IQ stream back to back: eight "
                 f"sections of {weight_beats(16, 11)} beats per symbol take {cost:.0f} ns against "
-                f"{bound:.0f} ns, each symbol's sections wait for their slot", seed=107, margin=50)
-    t = case.configure(START, layers=8, num_prb=16, bundle_prb=1, out_shift=15) + MARGIN
+                f"{bound:.0f} ns, each symbol's sections wait for their slot; antennas muted at full rate, "
+                f"ANT_MUTE changed during symbols 1 and 3", seed=107, margin=50)
+    t = case.configure(START, layers=8, num_prb=16, bundle_prb=1, out_shift=15)
+    t = case.write(t, ANT_MUTE, 0x24) + MARGIN
     packets = []
     for symbol in range(5):
         packets += [case.weights(symbol, layer, 0, 16, 11, exponents=(0, 4)) for layer in range(8)]
     case.send(t, *packets)
     t += 2 * cost + 2 * MARGIN
     for symbol in range(5):
+        first = case.iq_end if symbol else t
         case.symbol(t if symbol == 0 else None, symbol, case.symbol_samples())
+        if symbol in (1, 3):
+            mute_write(case, first + MARGIN + 150, 0xDB if symbol == 1 else 0x01, first, case.iq_end)
     t = case.iq_end + MARGIN
-    for address in (LATE_COUNT, MISSING_COUNT, DROP_COUNT):
+    for address in (LATE_COUNT, MISSING_COUNT, DROP_COUNT, ANT_MUTE):
         t = case.read(t, address)
     return case
 
@@ -859,14 +934,16 @@ def case_reset(which):
         "core": "rst_core_n alone in mid-traffic: register access completed after the reset, source "
                 "mid-section discarded to its sec_tlast, reset values read back",
         "fh": "rst_fh_n alone in mid-section: section dropped and counted, its written weights kept, "
-              "IQ and registers unaffected",
+              "IQ and registers unaffected, ANT_MUTE kept",
         "reg": "rst_reg_n alone in mid-access: access abandoned, core state and traffic unaffected",
         "all": "all three resets together in mid-traffic: section and access abandoned, reset values",
     }
     seeds = {"core": 201, "fh": 202, "reg": 203, "all": 204}
-    case = Case(f"reset_{which}", summaries[which] + "; start swept in 8 ns steps across a register "
-                "access and 1 ns steps across section beats, accesses in the first cycle after the reset",
-                seed=seeds[which])
+    summary = summaries[which] + ("; start swept in 8 ns steps across a register access and 1 ns steps "
+                                  "across section beats, accesses in the first cycle after the reset")
+    if which == "fh":
+        summary += "; then ANT_MUTE kept by rst_reg_n alone and cleared by rst_core_n alone in mid-symbol"
+    case = Case(f"reset_{which}", summary, seed=seeds[which])
     rng = case.rng
     core = which in ("core", "all")
     case.spacing = 130
@@ -887,6 +964,10 @@ def case_reset(which):
                                bundle_prb=rng.randint(1, 2), out_shift=rng.randint(12, 16))
         else:
             t = case.configure(t, out_shift=rng.randint(12, 16))
+
+        # A new mute every other step, so that odd steps start with the one kept through rst_fh_n
+        if which == "fh" and step % 2 == 0:
+            t = case.write(t, ANT_MUTE, (0x0F, 0xF0, 0x81, 0x3C)[step // 2])
         if step:
             for address in (STATUS, DROP_COUNT) + ((RESET_COUNT,) if which == "fh" else ()):
                 t = case.read(t, address)
@@ -949,6 +1030,8 @@ def case_reset(which):
 
         # First cycle after the reset on every port of the domain
         after = case.read(end, LAYERS)
+        if which == "fh":
+            after = case.read(after, ANT_MUTE)
         if core:
             case.transfer(end, 0, 0, case.samples(1)[0])
             after = case.read(after, BAND)
@@ -986,9 +1069,42 @@ def case_reset(which):
     t = case.iq_end + MARGIN
     for address in (LATE_COUNT, MISSING_COUNT, DROP_COUNT, RESET_COUNT, STATUS):
         t = case.read(t, address)
+    if which == "fh":
+        reset_mute(case, t, symbol_a)
     return case
 
 
+def reset_mute(case, t, symbol):
+    """ANT_MUTE kept by rst_reg_n alone, then cleared by rst_core_n alone in mid-symbol."""
+    symbols = [(symbol + step) % 14 for step in range(1, 4)]
+    packets = case.full_cover(symbols[0], iq_width=9, exponents=(0, 3))
+    t = case.register_idle(case.send(case.write(t, ANT_MUTE, 0x69), *packets) + MARGIN)
+    case.note(t, "rst_reg_n alone during a read of ANT_MUTE 0x69")
+    case.read(t, ANT_MUTE)
+    end = case.reset(t + 40, "reg")
+    t = case.read(end, ANT_MUTE)
+    case.symbol(end + 100, symbols[0], case.symbol_samples(amplitude=8000))
+
+    # The second symbol runs into rst_core_n with ANT_MUTE 0x96
+    t = case.write(max(t, case.iq_end + MARGIN), ANT_MUTE, 0x96)
+    packets = case.full_cover(symbols[1], iq_width=9, exponents=(0, 3))
+    start = max(case.send(t, *packets), case.iq_end) + MARGIN
+    case.note(start, "rst_core_n alone in mid-symbol with ANT_MUTE 0x96")
+    reset_at = int(math.ceil(start + 400))
+    length = int((reset_at + 120 - start) / CORE_HI) // case.layers * case.layers
+    case.symbol(start, symbols[1], case.samples(length, 8000))
+    end = case.reset(reset_at, "core")
+    t = case.read(end, ANT_MUTE)
+    case.transfer(end, 0, 0, case.samples(1)[0])
+
+    case.note(t, "first symbol after rst_core_n runs with ANT_MUTE at its reset value")
+    t = case.configure(case.register_idle(t) + RESET_EXIT, layers=3, num_prb=4, bundle_prb=2) + MARGIN
+    t = case.send(t, *case.full_cover(symbols[2], iq_width=8)) + MARGIN
+    case.symbol(t, symbols[2], case.symbol_samples(amplitude=8000))
+    t = case.iq_end + MARGIN
+    case.read(t, ANT_MUTE)
+
+
 def case_reset_core():
     return case_reset("core")
 
diff --git a/model/test_model.py b/model/test_model.py
index 3722c75..d4267a7 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,8 +7,8 @@ import unittest
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from bfw_model import (DROP, LATE, LATE_COUNT, MISSING_COUNT, READING, WAIT, Block, antenna_word,
-                       replay, scale)
+from bfw_model import (ANT_MUTE, DROP, ID, LATE, LATE_COUNT, LAYERS, MISSING_COUNT, READING, STATUS, WAIT,
+                       Access, Ambiguous, Block, Simulation, antenna_word, mute_word, replay, scale)
 from sections import (BEAM_ID, WEIGHTS, Header, Record, beam_section, decode, mantissa_bits,
                       pack_records, unpack_records, weight_section)
 
@@ -139,5 +139,97 @@ class SlotTest(unittest.TestCase):
         self.assertEqual(block.decide(Header(1, 0, BEAM_ID, 0, 1, 7)), 0)
 
 
+class MuteTest(unittest.TestCase):
+    def setUp(self):
+        rng = random.Random(3)
+        self.vectors = [tuple(rng.randint(-0x2000, 0x2000) for _ in range(16)) for _ in range(8)]
+        self.samples = [pack(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(4000)]
+
+    def value(self, block, address):
+        values = replay(block.log[address], lambda entry: True)
+        self.assertEqual(len(values), 1)
+        return values.pop()
+
+    def run_case(self, writes, symbols, resets=(), reads=()):
+        """Outputs of symbols given as (time, iq_symbol, transfers), each on the heels of the one
+        before when its time is None, with every bundle of slot 0 holding self.vectors."""
+        accesses = [Access("wr", time, address, data) for time, address, data in writes]
+        accesses += [Access("rd", time, address) for time, address in reads]
+        accesses.sort(key=lambda access: access.time)
+        transfers = []
+        for time, symbol, count in symbols:
+            time = transfers[-1][0] if time is None else time
+            transfers += [(time, int(k == 0), symbol, self.samples[k % 4000]) for k in range(count)]
+        simulation = Simulation(list(resets), accesses, [], transfers)
+        simulation.block.banks = {(0, layer, bundle): self.vectors[layer]
+                                  for layer in range(8) for bundle in range(91)}
+        simulation.run()
+        self.accesses = accesses
+        return [int(text.split()[2], 16) for _, text in simulation.outputs if text.startswith("ant ")]
+
+    def muted(self, word):
+        return sum(1 << antenna for antenna in range(8) if word >> (32 * antenna) & 0xFFFFFFFF == 0)
+
+    def test_register(self):
+        block = Block()
+        self.assertEqual(self.value(block, ANT_MUTE), 0)
+        block.write(ANT_MUTE, 0xFFFFFFFF)
+        self.assertEqual(self.value(block, ANT_MUTE), 0xFF)
+        self.assertEqual(self.value(block, STATUS), 0)
+        block.write(ANT_MUTE, 0xFFFFFF00)
+        self.assertEqual(block.ant_mute, 0)
+        block.write(ANT_MUTE, 0x2D)
+        block.reset_core()
+        self.assertEqual(self.value(block, ANT_MUTE), 0)
+
+        narrow = Block(n_ant=4)
+        narrow.write(ANT_MUTE, 0xFF)
+        self.assertEqual(self.value(narrow, ANT_MUTE), 0x0F)
+
+    def test_id(self):
+        self.assertEqual(Simulation([], [], [], []).read_values(ID, 0, 0, 0), {0xBF700208})
+        self.assertEqual(Simulation([], [], [], [], n_ant=4).read_values(ID, 0, 0, 0), {0xBF700204})
+
+    def test_word(self):
+        word = antenna_word(self.samples[:8], self.vectors, 14)
+        for antenna in range(8):
+            lane = 0xFFFFFFFF << (32 * antenna)
+            self.assertEqual(mute_word(word, 1 << antenna), word & ~lane)
+        self.assertEqual(mute_word(word, 0xFF), 0)
+        self.assertEqual(mute_word(word, 0), word)
+
+    def test_next_symbol(self):
+        # Written 500 ns into a symbol of 250 REs: the rest of it is unmuted, the next one muted
+        for layers in (1, 8):
+            count = 2000 // layers * layers
+            outputs = self.run_case([(100, LAYERS, layers), (1000, ANT_MUTE, 0x11)],
+                                    [(600, 0, count), (None, 1, 8 * layers)])
+            self.assertEqual([self.muted(word) for word in outputs], [0] * (count // layers) + [0x11] * 8)
+
+    def test_cut_symbol(self):
+        # The last REs of symbol 0 are in the pipeline at iq_first(1) and keep symbol 0's mute
+        outputs = self.run_case([(100, ANT_MUTE, 0x81), (1000, ANT_MUTE, 0x18)],
+                                [(600, 0, 8 * 250 + 3), (None, 1, 8 * 5)])
+        self.assertEqual([self.muted(word) for word in outputs], [0x81] * 250 + [0x18] * 5)
+        unmuted = antenna_word(self.samples[8 * 249:8 * 250], self.vectors, 15)
+        self.assertEqual(outputs[249], mute_word(unmuted, 0x81))
+
+    def test_unknown_symbol(self):
+        outputs = self.run_case([(100, ANT_MUTE, 0x42)], [(600, 15, 16)])
+        self.assertEqual([self.muted(word) for word in outputs], [0x42, 0x42])
+
+    def test_write_near_first(self):
+        with self.assertRaises(Ambiguous):
+            self.run_case([(500, ANT_MUTE, 0x01)], [(600, 0, 16)])
+
+    def test_resets(self):
+        # rst_fh_n and rst_reg_n keep the mute, rst_core_n clears it
+        for which, mute in (("fh", 0x24), ("reg", 0x24), ("core", 0)):
+            outputs = self.run_case([(100, ANT_MUTE, 0x24)], [(1200, 0, 16)], resets=[(500, 200, which)],
+                                    reads=[(900, ANT_MUTE)])
+            self.assertEqual([self.muted(word) for word in outputs], [mute, mute])
+            self.assertEqual(self.accesses[-1].expected, mute)
+
+
 if __name__ == "__main__":
     unittest.main()
