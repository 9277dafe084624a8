diff --git a/model/dcmp_model.py b/model/dcmp_model.py
index c3be153..5463ab4 100644
--- a/model/dcmp_model.py
+++ b/model/dcmp_model.py
@@ -385,9 +385,33 @@ REGISTER = dict(ID=0x00, STATUS=0x01, LINE_DEPTH=0x02, BIST_FAIL=0x03, CRC_FAIL=
 
 ID_VALUE = 0x44434D50
 
+LINE_DEPTH_MASK = 0x7FF
+STATUS_LOCK = 1 << 0
+STATUS_DEPTH_REFUSED = 1 << 4
+
+
+# Line depths that the slices can use: a multiple of 4 from 4 to 1,024 in bits 10:0
+def depth_usable(value):
+    depth = value & LINE_DEPTH_MASK
+    return depth % 4 == 0 and 4 <= depth <= LINE_SAMPLES
+
+
+# LINE_DEPTH and STATUS.DEPTH_REFUSED, both restored by the core reset
+class DepthRegister:
+    def reset_depth(self):
+        self.line_depth = LINE_SAMPLES
+        self.depth_refused = False
+
+    # A refused write leaves the depth as it is and sets the bit, an accepted one clears it
+    def write_line_depth(self, value):
+        usable = depth_usable(value)
+        if usable:
+            self.line_depth = value & LINE_DEPTH_MASK
+        self.depth_refused = not usable
+
 
 # Deaggregator and slices, untimed, for one outcome of every uncertain frame
-class BlockModel:
+class BlockModel(DepthRegister):
     def __init__(self):
         self.slices = [SliceModel() for _ in range(SLICES)]
         self.core_reset()
@@ -396,7 +420,7 @@ class BlockModel:
         for model in self.slices:
             model.clear_bits()
         self.map = [default_map(channel) for channel in range(CHANNELS)]
-        self.line_depth = LINE_SAMPLES
+        self.reset_depth()
         self.state = [(False, 0, 0)] * CHANNELS
         self.counters = dict.fromkeys(COUNTERS, 0)
         for model in self.slices:
@@ -437,13 +461,13 @@ class BlockModel:
 
 
 # Validity of every channel over all outcomes of the uncertain frames
-class ValidityModel:
+class ValidityModel(DepthRegister):
     def __init__(self):
         self.core_reset()
 
     def core_reset(self):
         self.map = [default_map(channel) for channel in range(CHANNELS)]
-        self.line_depth = LINE_SAMPLES
+        self.reset_depth()
         self.local_bits = {(s, l): (False, False) for s in range(SLICES) for l in range(LOCALS)}
         self.states = [{(False, 0, 0, False, False)} for _ in range(CHANNELS)]
         self.low = dict.fromkeys(COUNTERS, 0)
diff --git a/model/make_cases.py b/model/make_cases.py
index 9b51224..730041d 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -10,15 +10,21 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import timing
 from case_files import write_hex
-from dcmp_model import CHANNELS, MASK16, SLICES, Probe, codeword_length, quotients_for, top_quotient
+from dcmp_model import (CHANNELS, MASK16, SLICES, STATUS_LOCK, Probe, codeword_length, depth_usable,
+                        quotients_for, top_quotient)
 from slice_case import SliceCase
 from top_case import TopCase
 
-ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
+# CASE_ROOT lets the patched copy of the ECO write into the project's cases
+ROOT = os.environ.get("CASE_ROOT") or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
 
 DROP_COUNTERS = ["FIFO_OVERFLOW", "QUEUE_DROP", "BIST_DROP", "CRC_FAIL", "HEADER_FAIL"]
 ALL_COUNTERS = DROP_COUNTERS + ["LOCK_LOSS", "CONTINUITY", "SUPPRESSED", "FRAMES"]
 
+# Line depths of the ECO's registers run
+# Bits 31:11 are not part of the depth, so 0xC00 stores 1,024, 0xFFFFF804 stores 4 and 0x800 is refused as 0.
+DEPTH_WRITES = [0, 1, 3, 4, 5, 1020, 1021, 1024, 1025, 1028, 2044, 2047, 0xC00, 0xFFFFF804, 0x800]
+
 
 # One frame per channel at one depth, in channel order
 def send_round(case, channels, depth, count, key, k, average, new_firing, escapes=0, gaps=None):
@@ -43,8 +49,8 @@ def backlog(case):
     return min(leads)
 
 
-def top_workload():
-    case = TopCase("workload", 11, (0, 3, 1, 4))
+def top_workload(eco=False):
+    case = TopCase("workload", 11, (0, 3, 1, 4), eco=eco)
     case.write(10, "LINE_DEPTH", 64)
     case.link.fill_until(300)
     send_round(case, range(CHANNELS), 0, 64, True, 2, 4.0, True)
@@ -60,8 +66,8 @@ def top_workload():
     return case
 
 
-def top_realtime():
-    case = TopCase("realtime", 12, (2, 0, 4, 1))
+def top_realtime(eco=False):
+    case = TopCase("realtime", 12, (2, 0, 4, 1), eco=eco)
     case.write(10, "LINE_DEPTH", 128)
     loads = ["key6", "key6", "6", "6", "8", "8", "10.5", "10.5", "uneven", "uneven"]
     for period, load in enumerate(loads):
@@ -112,8 +118,8 @@ def mixed_quotients(rng, count, k, style):
     return [rng.choice(choices) for index in range(count)]
 
 
-def top_escapes():
-    case = TopCase("escapes", 13, (0, 4, 2, 1), gap_chance=0.04)
+def top_escapes(eco=False):
+    case = TopCase("escapes", 13, (0, 4, 2, 1), gap_chance=0.04, eco=eco)
     case.write(10, "LINE_DEPTH", 128)
     case.link.fill_until(300)
     pairs = [(0, 4), (9, 13), (18, 22), (27, 31)]
@@ -188,8 +194,8 @@ def top_escapes():
     return case
 
 
-def top_errors():
-    case = TopCase("errors", 14, (1, 4, 0, 2))
+def top_errors(eco=False):
+    case = TopCase("errors", 14, (1, 4, 0, 2), eco=eco)
     case.write(10, "LINE_DEPTH", 64)
     case.link.fill_until(300)
     damaged = {1: {5: "crc", 18: "header"}}
@@ -224,8 +230,8 @@ def top_errors():
     return case
 
 
-def top_ready_stall():
-    case = TopCase("ready_stall", 15, (3, 0, 1, 2))
+def top_ready_stall(eco=False):
+    case = TopCase("ready_stall", 15, (3, 0, 1, 2), eco=eco)
     case.write(10, "LINE_DEPTH", 64)
     stalled = 2
     plan = ["key", "pred", "pred", "gap", "pred", "key", "pred", "short", "short", "gap", "long", "gap", "key", "pred",
@@ -262,8 +268,8 @@ def top_ready_stall():
     return case
 
 
-def top_reset_link():
-    case = TopCase("reset_link", 16, (0, 2, 4, 1))
+def top_reset_link(eco=False):
+    case = TopCase("reset_link", 16, (0, 2, 4, 1), eco=eco)
     case.write(10, "LINE_DEPTH", 64)
     start = 300
     for period, kind in enumerate(["key", "pred", "pred", "key", "pred", "key", "pred"]):
@@ -284,17 +290,26 @@ def top_reset_link():
                 reset = case.link.cycle
                 case.lose_unfinished(0, reset)
                 case.link_reset(20, (3, 1, 0, 4), lost_markers=True)
+
+                # Leave out the lock bit, which returns with the new stream's first marker about as the read is taken
+                if eco:
+                    case.read(reset, "STATUS", mask=0xFFFFFFFF & ~STATUS_LOCK, after="LINK_RESET")
                 case.read(case.link.cycle, "LOCK_LOSS")
                 continue
             case.send(frame)
+
+            # Refuse depth 0 in mid-traffic
+            if eco and period == 1 and channel == 20:
+                case.write(case.link.cycle, "LINE_DEPTH", 0)
+                case.read(case.link.cycle, "STATUS")
     case.prepare()
-    case.final_reads(ALL_COUNTERS)
+    case.final_reads(ALL_COUNTERS + (["STATUS"] if eco else []))
     case.complete()
     return case
 
 
-def top_reset_core():
-    case = TopCase("reset_core", 17, (4, 1, 3, 0))
+def top_reset_core(eco=False):
+    case = TopCase("reset_core", 17, (4, 1, 3, 0), eco=eco)
     case.write(10, "LINE_DEPTH", 128)
     start = 300
     plan = [("key", 0), ("key", 64), ("pred", 0), ("pred", 64), ("key", 0), ("key", 64),
@@ -314,14 +329,20 @@ def top_reset_core():
             # Hold the traffic until the write has taken effect
             if period == 2 and channel == 10:
                 case.link.fill_until(reset + 400)
+
+            # Refuse depth 1,028 inside a key firing
+            # The predicted firings that follow are sent only while the line depth stays at 128.
+            if eco and period == 5 and channel == 15:
+                case.write(case.link.cycle, "LINE_DEPTH", 1028)
+                case.read(case.link.cycle, "STATUS")
     case.prepare()
-    case.final_reads(ALL_COUNTERS)
+    case.final_reads(ALL_COUNTERS + (["STATUS"] if eco else []))
     case.complete()
     return case
 
 
-def top_registers():
-    case = TopCase("registers", 18, (1, 0, 3, 2), gap_chance=0.03)
+def top_registers(eco=False):
+    case = TopCase("registers", 18, (1, 0, 3, 2), gap_chance=0.03, eco=eco)
     step = 110
     cycle = 20
 
@@ -381,6 +402,8 @@ def top_registers():
     case.register_reset(cycle + 26, 1)
     cycle += 27
     read("LINE_DEPTH")
+    if eco:
+        cycle = depth_refusals(case, cycle, step)
 
     # Traffic with one CRC error and one header error, then every counter
     traffic([True, False, False], {1: {3: "crc", 10: "header"}})
@@ -406,8 +429,52 @@ def top_registers():
     return case
 
 
-def top_key_loss():
-    case = TopCase("key_loss", 19, (2, 4, 0, 3))
+# Usable and refused line depths, then the bit through a register reset and a core reset
+def depth_refusals(case, cycle, step):
+    for position, value in enumerate(DEPTH_WRITES):
+        case.write(cycle, "LINE_DEPTH", value, window=step)
+        cycle += step
+        for name in ("STATUS", "LINE_DEPTH") if position % 2 == 0 else ("LINE_DEPTH", "STATUS"):
+            case.read(cycle, name, window=step)
+            cycle += step
+
+    # Reset the register port during a refused write
+    # The bit is already set, so it reads the same whether or not the core took the write.
+    case.write(cycle, "LINE_DEPTH", 2047, window=step, check=False)
+    case.register_reset(cycle + 12, 4)
+    case.read(cycle + 12, "STATUS", window=step, after="REG_RESET")
+    cycle += 12 + step
+    case.read(cycle, "LINE_DEPTH", window=step)
+    cycle += step
+
+    # Reset the core with the bit set
+    case.core_reset(cycle, 20)
+    case.read(cycle, "STATUS", window=step, after="CORE_RESET")
+    cycle += step
+    case.read(cycle, "LINE_DEPTH", window=step)
+    cycle += step
+
+    # Hold a refused write through a core reset
+    case.core_reset(cycle, 20)
+    case.write(cycle, "LINE_DEPTH", 1028, window=step)
+    cycle += step
+    for name in ("LINE_DEPTH", "STATUS"):
+        case.read(cycle, name, window=step)
+        cycle += step
+
+    # Restore the traffic's line depth
+    case.write(cycle, "LINE_DEPTH", 64, window=step)
+    cycle += step
+    for name in ("STATUS", "LINE_DEPTH"):
+        case.read(cycle, name, window=step)
+        cycle += step
+    refused = sum(1 for value in DEPTH_WRITES if not depth_usable(value))
+    case.notes.append(f"{len(DEPTH_WRITES)} line depths written, {refused} of them refused")
+    return cycle
+
+
+def top_key_loss(eco=False):
+    case = TopCase("key_loss", 19, (2, 4, 0, 3), eco=eco)
     case.write(10, "LINE_DEPTH", 256)
     case.link.fill_until(300)
     channels = [0, 5, 10, 15, 16, 21, 26, 31]
@@ -445,8 +512,8 @@ def top_key_loss():
     return case
 
 
-def top_mbist():
-    case = TopCase("mbist", 20, (1, 3, 0, 4))
+def top_mbist(eco=False):
+    case = TopCase("mbist", 20, (1, 3, 0, 4), eco=eco)
     case.write(10, "LINE_DEPTH", 64)
     start = 300
     bist_on = start + 2 * 400 + 150
@@ -469,8 +536,8 @@ def top_mbist():
     return case
 
 
-def top_maxtoggle():
-    case = TopCase("maxtoggle", 21, (4, 2, 0, 1))
+def top_maxtoggle(eco=False):
+    case = TopCase("maxtoggle", 21, (4, 2, 0, 1), eco=eco)
     case.write(10, "LINE_DEPTH", 64)
     case.link.fill_until(300)
     for firing in range(4):
@@ -489,8 +556,8 @@ def top_maxtoggle():
     return case
 
 
-def top_segment_pairs():
-    case = TopCase("segment_pairs", 22, (3, 1, 4, 0))
+def top_segment_pairs(eco=False):
+    case = TopCase("segment_pairs", 22, (3, 1, 4, 0), eco=eco)
     case.write(10, "LINE_DEPTH", 64)
     case.link.fill_until(300)
     plans = [(beats, count) for beats in (1, 2) for count in (8, 12, 16, 20)]
@@ -528,8 +595,8 @@ def top_segment_pairs():
     return case
 
 
-def top_scan_capture():
-    case = TopCase("scan_capture", 23, (2, 3, 0, 4))
+def top_scan_capture(eco=False):
+    case = TopCase("scan_capture", 23, (2, 3, 0, 4), eco=eco)
     case.write(10, "LINE_DEPTH", 128)
     case.link.fill_until(300)
     channels = [11, 15]
@@ -837,16 +904,26 @@ def long_counter_frame():
 
 
 def main():
-    # Keep the mutant patches, which are written by hand
+    # Keep the mutant patches and the ECO folder's README, which are written by hand
     for level in ("top", "slice", "long_counter"):
         shutil.rmtree(os.path.join(ROOT, level), ignore_errors=True)
+    eco_root = os.path.join(ROOT, "top_eco")
+    if os.path.isdir(eco_root):
+        for name in os.listdir(eco_root):
+            if os.path.isdir(os.path.join(eco_root, name)):
+                shutil.rmtree(os.path.join(eco_root, name))
     long_counter_frame()
     failures = 0
-    for make in TOP_CASES + SLICE_CASES:
+
+    # Release 1.2's top cases, the ECO's and the slice's
+    makers = [(make, {}) for make in TOP_CASES]
+    makers += [(make, {"eco": True}) for make in TOP_CASES]
+    makers += [(make, {}) for make in SLICE_CASES]
+    for make, options in makers:
         try:
-            case = make()
+            case = make(**options)
         except AssertionError as error:
-            print(f"FAIL {make.__name__}: {error}")
+            print(f"FAIL {make.__name__}{' (ECO)' if options else ''}: {error}")
             failures += 1
             continue
         case.write_files(ROOT)
diff --git a/model/top_case.py b/model/top_case.py
index 8d2972e..954c425 100644
--- a/model/top_case.py
+++ b/model/top_case.py
@@ -4,9 +4,9 @@ import random
 from dataclasses import dataclass
 
 import timing
-from case_files import event_word, segment_beats, write_hex
-from dcmp_model import (CHANNELS, COUNTERS, ID_VALUE, REGISTER, SLICES, BlockModel, Probe,
-                        ValidityModel, default_map)
+from case_files import CODE, event_word, segment_beats, write_hex
+from dcmp_model import (CHANNELS, COUNTERS, ID_VALUE, REGISTER, SLICES, STATUS_DEPTH_REFUSED, STATUS_LOCK,
+                        BlockModel, Probe, ValidityModel, default_map, depth_usable)
 from link import LinkBuilder, Receiver
 from timing import CORE_NS, LINK_NS
 
@@ -33,6 +33,7 @@ class Access:
     window: int = REGISTER_WINDOW
     check: bool = True
     expect: object = None
+    after: int = 0
     low: int = 0
     high: int = 0
 
@@ -43,11 +44,14 @@ class Item:
     order: int
     kind: str
     payload: object = None
+    moment: float = 0.0
 
 
 class TopCase:
-    def __init__(self, name, seed, skews, gap_chance=0.0):
+    def __init__(self, name, seed, skews, gap_chance=0.0, eco=False):
         self.name = name
+        self.eco = eco
+        self.folder = "top_eco" if eco else "top"
         self.rng = random.Random(seed)
         self.probe = Probe(seed * 7919 + 1)
         self.link = LinkBuilder(self.rng, skews, gap_chance=gap_chance)
@@ -69,9 +73,13 @@ class TopCase:
         self.accesses.append(Access(cycle, True, address, value, window=window, check=check))
         self.event(cycle, "WRITE", address=address, data=value)
 
-    def read(self, cycle, address, mask=0xFFFFFFFF, window=REGISTER_WINDOW, expect=None):
+    # A read given a reset's event name starts in the first register cycle after that reset ends
+    def read(self, cycle, address, mask=0xFFFFFFFF, window=REGISTER_WINDOW, expect=None, after=None):
         address = REGISTER.get(address, address) if isinstance(address, str) else address
-        access = Access(cycle, False, address, mask=mask, window=window, expect=expect)
+        if self.eco and address == REGISTER["STATUS"]:
+            mask |= STATUS_DEPTH_REFUSED
+        access = Access(cycle, False, address, mask=mask, window=window, expect=expect,
+                        after=CODE[after] if after else 0)
         self.accesses.append(access)
         self.event(cycle, "READ", access=access)
         return access
@@ -320,9 +328,10 @@ class TopCase:
             return count - 0.5
 
         for start, core_cycles in self.core_resets:
-            items.append(Item(position(start * LINK_NS), 0, "core_reset", (start, core_cycles)))
+            items.append(Item(position(start * LINK_NS), 0, "core_reset", (start, core_cycles), start * LINK_NS))
         for start, stop in self.bist_runs:
-            items.append(Item(position(start * LINK_NS + 6 * CORE_NS), 0, "bist_clear"))
+            moment = start * LINK_NS + 6 * CORE_NS
+            items.append(Item(position(moment), 0, "bist_clear", moment=moment))
         for order, access in enumerate(self.accesses):
             begin = self._access_start(access)
             end = begin + access.window * LINK_NS
@@ -339,8 +348,10 @@ class TopCase:
                 if kind == "link" and access.cycle - 30 <= when <= access.cycle + access.window:
                     raise AssertionError(f"{self.name}: {name} counts during the register access "
                                          f"at cycle {access.cycle}")
-            items.append(Item(position(begin), 2 + order, "access", access))
-        items.sort(key=lambda item: (item.time, item.order))
+            items.append(Item(position(begin), 2 + order, "access", access, begin))
+
+        # Between two frames, resets and accesses keep their order in time
+        items.sort(key=lambda item: (item.time, item.moment, item.order))
         self.sequence = items
 
     def _access_start(self, access):
@@ -358,6 +369,8 @@ class TopCase:
             return "link"
         if access.address in [REGISTER[name] for name in COUNTERS]:
             return "frames"
+        if access.write and access.address == REGISTER["LINE_DEPTH"] and not depth_usable(access.value):
+            return ""
         if access.write and (access.address == REGISTER["LINE_DEPTH"] or access.address >= REGISTER["MAP"]):
             return "frames"
         if not access.write and access.address == REGISTER["STATUS"]:
@@ -394,7 +407,7 @@ class TopCase:
         counter_names = {REGISTER[name]: name for name in COUNTERS}
         if access.write:
             if address == REGISTER["LINE_DEPTH"]:
-                model.line_depth = access.value
+                model.write_line_depth(access.value)
             elif REGISTER["MAP"] <= address < REGISTER["MAP"] + CHANNELS:
                 channel = address - REGISTER["MAP"]
                 if validity:
@@ -423,9 +436,13 @@ class TopCase:
         elif address == REGISTER["ID"]:
             low = high = ID_VALUE
         elif address == REGISTER["STATUS"]:
-            low = high = int(self.receiver.locked_at(access.cycle))
-            assert self.receiver.locked_at(access.cycle) == self.receiver.locked_at(access.cycle + access.window)
-            assert access.expect is None or access.expect & 1 == low
+            locked = self.receiver.locked_at(access.cycle)
+            if access.mask & STATUS_LOCK:
+                assert locked == self.receiver.locked_at(access.cycle + access.window)
+            assert access.expect is None or access.expect & STATUS_LOCK == int(locked)
+            low = high = int(locked) | (STATUS_DEPTH_REFUSED if model.depth_refused else 0)
+            if access.expect is not None:
+                low = high = access.expect | (low & STATUS_DEPTH_REFUSED)
         elif address == REGISTER["LINE_DEPTH"]:
             low = high = model.line_depth
         elif address == REGISTER["BIST_FAIL"]:
@@ -435,7 +452,7 @@ class TopCase:
             low = high = (slice_index << 3) | local
         else:
             low = high = 0
-        if access.expect is not None:
+        if access.expect is not None and address != REGISTER["STATUS"]:
             low = high = access.expect
         if validity:
             access.low, access.high = low, high
@@ -532,13 +549,13 @@ class TopCase:
                 access = fields["access"]
                 exact = access.low == access.high
                 result.append(event_word(cycle, "READ" if exact else "READ_AT_LEAST", access.address,
-                                         access.low, access.mask))
+                                         access.low, access.mask, access.after))
             else:
                 result.append(event_word(cycle, code, **fields))
         return result
 
     def write_files(self, root):
-        folder = f"{root}/top/{self.name}"
+        folder = f"{root}/{self.folder}/{self.name}"
         write_hex(f"{folder}/link.hex", [(valid << 64) | data for valid, data in self.records], 17)
         write_hex(f"{folder}/events.hex", self.words(), 32)
         for slice_index in range(SLICES):
@@ -552,7 +569,7 @@ class TopCase:
                 if self.places[index] is not None and self.places[index][0] == slice_index:
                     counts[kind] += 1
             parts.append(f"s{slice_index} {counts['required']}/{counts['optional']}/{counts['absent']}")
-        return (f"top/{self.name}: {len(self.link.placements)} frames sent, {len(self.received)} received, "
+        return (f"{self.folder}/{self.name}: {len(self.link.placements)} frames sent, {len(self.received)} received, "
                 f"segments required/optional/absent {', '.join(parts)}, {len(self.records)} link cycles, "
                 f"queue demand up to {self.queue_peak[0]} words and {self.queue_peak[1]} headers, "
                 f"link FIFO up to {self.fifo_peak} entries")
diff --git a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
index 4550f32..0f701b2 100644
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -40,16 +40,26 @@ module reg_file (
     logic [COUNTERS-1:0][2:0]  counter_step;
     logic [COUNTERS-1:0][15:0] counter_value;
     logic                      depth_clock;
+    logic                      depth_write;
+    logic                      depth_usable;
+    logic                      depth_refused;
 
     assign write_strobe = access_valid && access_write;
 
     // Line depth
+    // Only a depth that the slices can use is stored: a multiple of 4 from 4
+    // to 1,024. Any other write leaves LINE_DEPTH as it is and sets
+    // STATUS.DEPTH_REFUSED, which the next stored depth clears.
+    assign depth_write = write_strobe && access_address == ADDRESS_LINE_DEPTH;
+    assign depth_usable = access_write_data[1:0] == 2'b00 && access_write_data[10:2] != 9'd0
+                          && (!access_write_data[10] || access_write_data[9:0] == 10'd0);
+
     // Every gated register with a reset keeps its gate open during reset, so
     // the reset value is also taken at a clock edge. A simulator that starts
     // with the reset already low sees no falling edge to act on.
     clock_gate u_depth_gate (
         .clk       (clk),
-        .enable    (!rst_n || (write_strobe && access_address == ADDRESS_LINE_DEPTH)),
+        .enable    (!rst_n || (depth_write && depth_usable)),
         .test_mode (test_mode),
         .gated_clk (depth_clock)
     );
@@ -62,6 +72,14 @@ module reg_file (
         end
     end
 
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            depth_refused <= 1'b0;
+        end else if (depth_write) begin
+            depth_refused <= !depth_usable;
+        end
+    end
+
     // Channel map, slice c mod 4 and local channel c div 4 at reset
     for (genvar c = 0; c < 32; c++) begin : g_map
         localparam logic [4:0] MAP_RESET = 5'(((c % 4) << 3) | (c / 4));
@@ -121,7 +139,7 @@ module reg_file (
         if (access_address == ADDRESS_ID) begin
             access_read_data = IDENTIFICATION;
         end else if (access_address == ADDRESS_STATUS) begin
-            access_read_data[3:0] = {status_bist_fail, status_bist_done, status_bist_running, status_lock};
+            access_read_data[4:0] = {depth_refused, status_bist_fail, status_bist_done, status_bist_running, status_lock};
         end else if (access_address == ADDRESS_LINE_DEPTH) begin
             access_read_data[10:0] = line_depth;
         end else if (access_address == ADDRESS_BIST_FAIL) begin
diff --git a/tb/dcmp_top_tb.sv b/tb/dcmp_top_tb.sv
index 0fcf562..1aea58a 100644
--- a/tb/dcmp_top_tb.sv
+++ b/tb/dcmp_top_tb.sv
@@ -35,6 +35,10 @@ module dcmp_top_tb;
     localparam logic [7:0] EVENT_READ_AT_LEAST = 8'h0D;
     localparam logic [7:0] EVENT_TEST_MODE = 8'h0F;
 
+    // Refusal bit, checked in every STATUS read
+    localparam logic [7:0] ADDRESS_STATUS = 8'h01;
+    localparam logic [31:0] STATUS_DEPTH_REFUSED = 32'h10;
+
     // Clocks and run options
     real core_period_ns = 8.51;
     real link_period_ns = 8.0;
@@ -145,6 +149,10 @@ module dcmp_top_tb;
     logic ack_before = 1'b0;
     logic [31:0] read_value = '0;
 
+    // Resets whose pin rose since the last register cycle, by event code
+    logic [3:1] reset_ended = '0;
+    realtime reset_end_ns [3:1] = '{default: 0.0};
+
     // Output checking per slice
     int next_expected [SLICES] = '{default: 1};
     int beats_checked [SLICES] = '{default: 0};
@@ -195,6 +203,24 @@ module dcmp_top_tb;
         endcase
     endfunction
 
+    function automatic string reset_name(logic [15:0] code);
+        case (code)
+            16'(EVENT_LINK_RESET): return "link";
+            16'(EVENT_CORE_RESET): return "core";
+            16'(EVENT_REG_RESET): return "register";
+            default: return "unknown";
+        endcase
+    endfunction
+
+    function automatic bit reset_asserted(logic [15:0] code);
+        case (code)
+            16'(EVENT_LINK_RESET): return !rst_link_n;
+            16'(EVENT_CORE_RESET): return !rst_core_n;
+            16'(EVENT_REG_RESET): return !rst_reg_n;
+            default: return 1'b0;
+        endcase
+    endfunction
+
     // Describe one expected record
     function automatic string expected_text(logic [63:0] record);
         string kind = "required";
@@ -347,8 +373,13 @@ module dcmp_top_tb;
                 $display("link cycle %0d: bf_ready high for slices %04b", link_cycle, field[3:0]);
                 ready_request = ready_request | field[3:0];
             end
-            EVENT_WRITE, EVENT_READ, EVENT_READ_AT_LEAST:
+            EVENT_WRITE, EVENT_READ, EVENT_READ_AT_LEAST: begin
+                // An access held for the end of a reset must be queued while that reset is asserted
+                if (argument != 0 && !reset_asserted(argument))
+                    report_error($sformatf("register access %02h waits for the end of the %s reset, which is not asserted", field,
+                                           reset_name(argument)));
                 access_queue.push_back(record);
+            end
             EVENT_BIST_ENTER: begin
                 $display("link cycle %0d: test_mbist_en high", link_cycle);
                 bist_request = 1'b1;
@@ -383,8 +414,11 @@ module dcmp_top_tb;
     function automatic void link_drive();
         if (link_reset_left > 0) begin
             link_reset_left--;
-            if (link_reset_left == 0)
+            if (link_reset_left == 0) begin
                 rst_link_n = 1'b1;
+                reset_ended[EVENT_LINK_RESET] = 1'b1;
+                reset_end_ns[EVENT_LINK_RESET] = $realtime;
+            end
         end
         if (link_cycle < link_count) begin
             link_valid = link_records[link_cycle + 1][64];
@@ -501,8 +535,11 @@ module dcmp_top_tb;
     function automatic void core_drive();
         if (core_reset_left > 0) begin
             core_reset_left--;
-            if (core_reset_left == 0)
+            if (core_reset_left == 0) begin
                 rst_core_n = 1'b1;
+                reset_ended[EVENT_CORE_RESET] = 1'b1;
+                reset_end_ns[EVENT_CORE_RESET] = $realtime;
+            end
         end
         bf_ready = ready_request;
         test_mbist_en = bist_request;
@@ -514,7 +551,7 @@ module dcmp_top_tb;
         logic [7:0] code = access[95:88];
         logic [7:0] address = access[87:80];
         logic [31:0] data = access[79:48];
-        logic [31:0] mask = access[47:16];
+        logic [31:0] mask = (address == ADDRESS_STATUS) ? access[47:16] | STATUS_DEPTH_REFUSED : access[47:16];
         logic [31:0] value;
 
         // Check the acknowledge once the reset has acted
@@ -579,14 +616,20 @@ module dcmp_top_tb;
 
     // Register domain: release the reset and drive the request after the edge
     function automatic void reg_drive();
+        logic [15:0] held;
+        string kind;
         if (reg_reset_left > 0) begin
             reg_reset_left--;
-            if (reg_reset_left == 0)
+            if (reg_reset_left == 0) begin
                 rst_reg_n = 1'b1;
+                reset_ended[EVENT_REG_RESET] = 1'b1;
+                reset_end_ns[EVENT_REG_RESET] = $realtime;
+            end
         end
 
-        // Start the next access once the previous one has ended
-        if (access_state == 0 && rst_reg_n && access_queue.size() > 0) begin
+        // Start the next access once the previous one has ended, or at once when its reset has just ended
+        held = (access_queue.size() > 0) ? access_queue[0][15:0] : 16'h0;
+        if (access_state == 0 && rst_reg_n && access_queue.size() > 0 && (held == 0 || reset_ended[held[1:0]])) begin
             access = access_queue.pop_front();
             reg_write = (access[95:88] == EVENT_WRITE);
             reg_addr = access[87:80];
@@ -594,9 +637,23 @@ module dcmp_top_tb;
             reg_req = 1'b1;
             core_resets_at_request = core_resets;
             access_state = 1;
+            kind = reg_write ? "write" : "read";
+            if (held != 0)
+                $display("%0.3f ns: register %s %02h %s requested in the first register cycle after the %s reset, %0.3f ns %s",
+                         $realtime, kind, reg_addr, register_name(reg_addr), reset_name(held),
+                         $realtime - reset_end_ns[held[1:0]], "after its pin rose");
         end else if (access_state == 2) begin
             reg_req = 1'b0;
         end
+
+        // Check that no held access has missed the end of its reset
+        foreach (access_queue[index]) begin
+            held = access_queue[index][15:0];
+            if (held != 0 && reset_ended[held[1:0]])
+                report_error($sformatf("register access %02h cannot start in the first register cycle after the %s reset",
+                                       access_queue[index][87:80], reset_name(held)));
+        end
+        reset_ended = '0;
     endfunction
 
     // Clocks with unrelated phases
@@ -622,7 +679,7 @@ module dcmp_top_tb;
         string folder;
         if (!$value$plusargs("test=%s", test_name))
             test_name = "";
-        folder = {"tests/cases/top/", test_name, "/"};
+        folder = {"tests/cases/top_eco/", test_name, "/"};
         $display("top bench: test %s, core period %0.3f ns", test_name, core_period_ns);
         if (test_name == "" || !file_exists({folder, "link.hex"}) || !file_exists({folder, "events.hex"}) ||
             !file_exists({folder, "expect_s0.hex"}) || !file_exists({folder, "expect_s1.hex"}) ||
