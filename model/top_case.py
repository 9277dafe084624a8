# Top-level case: probe traffic, bench events and expected beats

import random
from dataclasses import dataclass

import timing
from case_files import CODE, event_word, segment_beats, write_hex
from dcmp_model import (CHANNELS, COUNTERS, HEADER_CREDITS, ID_VALUE, REGISTER, SLICES, STATUS_DEPTH_REFUSED,
                        STATUS_LOCK, WORD_CREDITS, BlockModel, Probe, ValidityModel, default_map, depth_usable)
from link import LinkBuilder, Receiver
from timing import CORE_NS, LINK_NS, REG_NS

REGISTER_WINDOW = 130
FIFO_LIMIT = timing.FIFO_ENTRIES - timing.FIFO_MARGIN

# Frames that a held slice can take: one per header entry, the segment in the
# decoder and a margin for short segments that the decoder finishes into its output
STALL_CAPACITY = HEADER_CREDITS + 3

# Link cycles kept clear of traffic around a core reset placed after a register request
PLACED_CLEARANCE = 60


@dataclass
class Fate:
    accept: object = True
    output_certain: bool = True
    cause: str = "discard"
    reason: str = ""
    cut_by: int = 0


@dataclass
class Access:
    cycle: int
    write: bool
    address: int
    value: int = 0
    mask: int = 0xFFFFFFFF
    window: int = REGISTER_WINDOW
    check: bool = True
    expect: object = None
    after: int = 0
    low: int = 0
    high: int = 0


@dataclass
class Item:
    time: float
    order: int
    kind: str
    payload: object = None
    moment: float = 0.0


class TopCase:
    def __init__(self, name, seed, skews, gap_chance=0.0):
        self.name = name
        self.folder = "top"
        self.rng = random.Random(seed)
        self.probe = Probe(seed * 7919 + 1)
        self.link = LinkBuilder(self.rng, skews, gap_chance=gap_chance)
        self.events = []
        self.accesses = []
        self.core_resets = []
        self.placed = {}
        self.link_reset_ps = {}
        self.bist_runs = []
        self.stalls = {}
        self.test_windows = []
        self.must_lose = set()
        self.notes = []

        # Bound the link FIFO with the fast pace alone, for a case whose FIFO_OVERFLOW read would show an overflow
        self.fifo_fast_only = False

        # Require queue room by the timing bounds for every frame, also one that a stall or reset meets,
        # for traffic that the plan's buffer sizing must carry whole
        self.queue_room_required = False

    # Bench events
    def event(self, cycle, code, **fields):
        self.events.append((cycle, len(self.events), code, fields))

    def write(self, cycle, address, value, window=REGISTER_WINDOW, check=True):
        address = REGISTER.get(address, address) if isinstance(address, str) else address
        self.accesses.append(Access(cycle, True, address, value, window=window, check=check))
        self.event(cycle, "WRITE", address=address, data=value)

    # A read given a reset's event name starts in the first register cycle after that reset ends
    def read(self, cycle, address, mask=0xFFFFFFFF, window=REGISTER_WINDOW, expect=None, after=None):
        address = REGISTER.get(address, address) if isinstance(address, str) else address
        if address == REGISTER["STATUS"]:
            mask |= STATUS_DEPTH_REFUSED
        access = Access(cycle, False, address, mask=mask, window=window, expect=expect,
                        after=CODE[after] if after else 0)
        self.accesses.append(access)
        self.event(cycle, "READ", access=access)
        return access

    # A placed reset falls fall_ps after the clk_link edge of its first cycle, and the bench checks that the
    # next clk_core edge follows core_ps after the fall
    def link_reset(self, length, skews, lost_markers=False, fall_ps=0, core_ps=0):
        start = self.link.link_reset(length, skews, lost_markers)
        if fall_ps:
            self.link_reset_ps[start] = fall_ps
        self.event(start, "LINK_RESET", argument=length, data=fall_ps, mask=core_ps)
        return start

    def core_reset(self, cycle, core_cycles):
        self.core_resets.append((cycle, core_cycles))
        self.event(cycle, "CORE_RESET", argument=core_cycles)

    # Core reset that falls a given time after the clk_reg edge raising the request of a write
    # The request edge comes up to one register period after the event, so the model's
    # reset starts at the event and lasts that much longer. The write is not acknowledged
    # before the reset falls, so the core performs it after the reset ends.
    def core_reset_after_write(self, cycle, address, value, delay_ps, core_cycles):
        assert delay_ps < 5 * REG_NS * 1000, "the write would be acknowledged before the reset"
        self.write(cycle, address, value, check=False)
        self.event(cycle, "CORE_RESET", data=delay_ps, argument=core_cycles)
        span = core_cycles + int((REG_NS + delay_ps / 1000) / CORE_NS) + 2
        self.placed[len(self.core_resets)] = self.accesses[-1]
        self.core_resets.append((cycle, span))

    def register_reset(self, cycle, register_cycles):
        self.event(cycle, "REG_RESET", argument=register_cycles)

    def stall(self, slices, start, end):
        slices = [slices] if isinstance(slices, int) else list(slices)
        for slice_index in slices:
            self.stalls.setdefault(slice_index, []).append((start, end))
        mask = sum(1 << slice_index for slice_index in slices)
        self.event(start, "READY_LOW", address=mask)
        self.event(end, "READY_HIGH", address=mask)

    def bist(self, start, end):
        self.bist_runs.append((start, end))
        self.event(start, "BIST_ON")
        self.event(start + 1, "BIST_WAIT", data=0)
        self.event(end, "BIST_OFF")

    def test_mode(self, start, end):
        self.test_windows.append((start, end))
        self.event(start, "TEST_MODE", data=1)
        self.event(end, "TEST_MODE", data=0)

    # Traffic
    def send(self, frame, lose=False, words=None):
        self.link.frame(frame, words)
        if lose or frame.damage or words is not None:
            self.must_lose.add(frame.number)
        return frame

    def gap_words(self, count):
        self.link.idle(count)

    # Map in effect for a frame ending at a link cycle
    def _map_at(self, cycle):
        mapping = [default_map(channel) for channel in range(CHANNELS)]
        for access in self.accesses:
            if access.write and access.address >= REGISTER["MAP"] and access.cycle < cycle:
                channel = access.address - REGISTER["MAP"]
                if channel < CHANNELS:
                    mapping[channel] = ((access.value >> 3) & 3, access.value & 7)
        return mapping

    def _fate(self, index, fast, slow, slice_index, queue_ok):
        received = self.received[index]
        fates = []
        for start, length in self.link.link_resets:
            moment = start * LINK_NS + self.link_reset_ps.get(start, 0) / 1000
            if received.end_cycle >= start or slow.read < moment:
                continue
            if fast.commit >= moment or fast.read > moment + 12 * CORE_NS:
                fates.append(Fate(False, True, "discard", "link reset"))
            else:
                fates.append(Fate("maybe", True, "discard", "link reset"))
        for start, core_cycles in self.core_resets:
            begin = start * LINK_NS
            end = begin + core_cycles * CORE_NS
            if slow.last < begin:
                continue
            if fast.read < begin:
                fates.append(Fate("maybe", False, "discard", "core reset"))
            elif slow.commit <= end:
                fates.append(Fate(False, True, "discard", "core reset"))
            elif fast.commit <= end + 40 * LINK_NS:
                fates.append(Fate("maybe", True, "discard", "core reset"))
        # A frame that a run may find in its slice carries the run's number, because none of its
        # beats may leave after the run
        for run, (start, stop) in enumerate(self.bist_runs, 1):
            begin = start * LINK_NS
            end = stop * LINK_NS
            if slow.last < begin or fast.read > end + 40 * CORE_NS:
                continue
            if slow.read < begin:
                fates.append(Fate(True, False, "bist", "BIST entry", run))
            elif fast.read < begin + 6 * CORE_NS:
                fates.append(Fate("maybe", False, "bist", "BIST entry", run))
            elif slow.read < end:
                fates.append(Fate(False, True, "bist", "BIST"))
            else:
                fates.append(Fate("maybe", True, "bist", "BIST exit"))
        # Class a frame once, however many stalls its slice has
        stalls = self.stalls.get(slice_index, [])
        if any(self._stall_rank(index, start, stop) >= STALL_CAPACITY for start, stop in stalls):
            fates.append(Fate(False, True, "queue", "stall"))
        elif stalls and not queue_ok:
            fates.append(Fate("maybe", True, "queue", "stall"))
        assert len(fates) <= 1, f"{self.name}: frame {index} meets two disturbances"
        if not queue_ok and (self.queue_room_required or not fates):
            words, headers = self.queue_demand[index]
            raise AssertionError(f"{self.name}: frame {index} may be dropped for queue room, needing {words} of "
                                 f"{WORD_CREDITS} words and {headers} of {HEADER_CREDITS} headers in slice "
                                 f"{slice_index}")
        return fates[0] if fates else Fate()

    # Position of a frame among its slice's frames read while the stall surely holds
    def _stall_rank(self, index, start, stop):
        begin = start * LINK_NS + 20 * CORE_NS
        end = stop * LINK_NS

        def inside(other):
            return (self.slice_of[other] == self.slice_of[index] and self.fast[other].read >= begin
                    and self.slow[other].read < end)

        if not inside(index):
            return -1
        return sum(1 for other in range(index) if inside(other))

    def prepare(self):
        self.link.finish()
        self.records = self.link.records()
        receiver = Receiver().run(self.records, self.link.link_resets)
        self.receiver = receiver
        self.received = receiver.frames

        # Match received frames to the probe
        by_words = {tuple(frame.clean_words()): frame for frame in self.probe.frames}
        self.numbers = []
        for received in self.received:
            frame = by_words.get(tuple(received.words))
            assert frame is not None and not frame.damage, f"{self.name}: unknown frame received"
            self.numbers.append(frame.number)
        got = set(self.numbers)
        assert len(got) == len(self.numbers), f"{self.name}: frame received twice"
        placed = {placement.frame.number for placement in self.link.placements}
        lost = placed - got
        assert lost == self.must_lose, (f"{self.name}: lost {sorted(lost - self.must_lose)} "
                                        f"kept {sorted(self.must_lose - lost)}")

        self._check_hunting()

        # Timing bounds, repeated until the certain drops stop changing
        self.slice_of = []
        shape = []
        for received in self.received:
            slice_index = self._map_at(received.end_cycle)[received.header.channel][0]
            self.slice_of.append(slice_index)
            shape.append((received.end_cycle, received.header.words, received.header.count, slice_index))
        stalls = {slice_index: [(start * LINK_NS, end * LINK_NS) for start, end in spans]
                  for slice_index, spans in self.stalls.items()}
        skipped = set()
        while True:
            self.fast = timing.schedule(shape, timing.FAST, timing.FAST, stalls, skipped)
            self.slow = timing.schedule(shape, timing.SLOW, timing.SLOW, stalls, skipped)
            mixed = [timing.Times(fast.commit, fast.read, slow.done, slow.first, slow.last, slow.release)
                     for fast, slow in zip(self.fast, self.slow)]
            self.queue_ok = self._queue_room(shape, mixed, skipped)
            self.fates = [self._fate(index, fast, slow, self.slice_of[index], self.queue_ok[index])
                          for index, (fast, slow) in enumerate(zip(self.fast, self.slow))]
            dropped = {index for index, fate in enumerate(self.fates) if fate.accept is False}
            if dropped == skipped:
                break
            assert dropped > skipped, f"{self.name}: certain drops do not settle"
            skipped = dropped
        starts = [received.start_cycle for received in self.received]
        self.fifo_peak = timing.fifo_peak(shape, starts, self.fast, timing.FAST)
        if not self.fifo_fast_only:
            self.fifo_peak = max(self.fifo_peak, timing.fifo_peak(shape, starts, self.slow, timing.SLOW))
        assert self.fifo_peak <= FIFO_LIMIT, f"{self.name}: link FIFO may hold {self.fifo_peak} entries"
        self.shape = shape
        self._check_test_windows()
        self._check_placed_resets()

    # With test_mode high the link FIFO entries, the channel map, the line depth and the continuity
    # state load on every edge, so no frame may be in the top and no register access in flight
    def _check_test_windows(self):
        for start, end in self.test_windows:
            for index, received in enumerate(self.received):
                inside = self.slow[index].done + 4 * CORE_NS >= start * LINK_NS and received.start_cycle <= end
                assert not inside, f"{self.name}: frame {index} is in the top while test_mode is high"
            for access in self.accesses:
                assert (access.cycle + access.window < start or access.cycle > end), \
                    f"{self.name}: register access at cycle {access.cycle} meets test_mode"

    # No frame may be near a core reset whose start is known only to a register period
    def _check_placed_resets(self):
        for number in self.placed:
            start, core_cycles = self.core_resets[number]
            begin = (start - PLACED_CLEARANCE) * LINK_NS
            end = (start + PLACED_CLEARANCE) * LINK_NS + core_cycles * CORE_NS
            for index, received in enumerate(self.received):
                near = self.slow[index].last >= begin and self.fast[index].commit <= end
                assert not near, f"{self.name}: frame {index} is near the core reset at cycle {start}"

    # Data must not show the marker code while the receiver hunts
    def _check_hunting(self):
        changes = dict(self.receiver.lock_changes)
        untaken = {cycle for start, length in self.link.link_resets for cycle in range(start, start + length + 2)}
        locked = False
        seen = [0] * 4
        for cycle, (valid, data) in enumerate(self.records):
            if cycle in changes:
                locked = changes[cycle]
                seen = [0] * 4
            if locked or not valid or cycle in untaken:
                continue
            for lane in range(4):
                if (data >> (16 * lane)) & 0xFFFF == 0xC3A5:
                    seen[lane] += 1
                    assert seen[lane] <= 1, f"{self.name}: marker code in data while hunting at {cycle}"

    # Frames whose words the receiver cannot put out before a link cycle
    def lose_unfinished(self, stream, before):
        for placement in self.link.placements:
            if placement.stream != stream:
                continue
            done = self.link.output_cycle(placement.stream, placement.last_index)
            if done is None or done >= before:
                self.must_lose.add(placement.frame.number)

    # Frames of a stream that reach into a range of word indices
    def lose_indices(self, stream, low, high):
        for placement in self.link.placements:
            if placement.stream == stream and placement.last_index >= low and placement.first_index <= high:
                self.must_lose.add(placement.frame.number)

    def output_end(self):
        return max((time.last for time in self.slow), default=0.0)

    def complete(self):
        self._sequence()
        self._expect()
        self._self_check()
        self._finish_events()

    # Frames that surely find room in their slice's queue
    def _queue_room(self, shape, mixed, skipped):
        room = []
        self.queue_peak = (0, 0)
        self.queue_demand = []
        open_entries = {}
        for index, ((_, words, _, slice_index), time) in enumerate(zip(shape, mixed)):
            if index in skipped:
                room.append(True)
                self.queue_demand.append((0, 0))
                continue
            entries = open_entries.setdefault(slice_index, [])
            entries[:] = [entry for entry in entries if entry[0] > time.read]
            need_words = sum(entry[1] for entry in entries) + (words + 1) // 2
            self.queue_demand.append((need_words, len(entries) + 1))
            room.append(need_words <= WORD_CREDITS and len(entries) + 1 <= HEADER_CREDITS)
            if room[-1]:
                self.queue_peak = max(self.queue_peak, (need_words, len(entries) + 1))
            entries.append((time.release, (words + 1) // 2))
        return room

    # Frames, resets, BIST and register accesses in the order that the core sees them
    def _sequence(self):
        items = []
        for index, received in enumerate(self.received):
            items.append(Item(index, 1, "frame", index))

        def position(moment):
            count = sum(1 for fast in self.fast if fast.read < moment)
            return count - 0.5

        for start, core_cycles in self.core_resets:
            items.append(Item(position(start * LINK_NS), 0, "core_reset", (start, core_cycles), start * LINK_NS))
        for start, stop in self.bist_runs:
            moment = start * LINK_NS + 6 * CORE_NS
            items.append(Item(position(moment), 0, "bist_clear", moment=moment))
        for order, access in enumerate(self.accesses):
            begin = self._access_start(access)
            end = begin + access.window * LINK_NS
            kind = self._access_kind(access) if access.check else ""
            for index, (fast, slow) in enumerate(zip(self.fast, self.slow)):
                fate = self.fates[index]
                handled = not (fate.accept is False and fate.cause == "discard")
                if fate.reason == "core reset" and not fate.output_certain:
                    handled = False
                if kind == "frames" and handled and fast.read < end and slow.last > begin:
                    raise AssertionError(f"{self.name}: frame {index} is handled during the register "
                                         f"access at cycle {access.cycle}")
            for when, name in self.receiver.events:
                if kind == "link" and access.cycle - 30 <= when <= access.cycle + access.window:
                    raise AssertionError(f"{self.name}: {name} counts during the register access "
                                         f"at cycle {access.cycle}")
            items.append(Item(position(begin), 2 + order, "access", access, begin))

        # Between two frames, resets and accesses keep their order in time
        items.sort(key=lambda item: (item.time, item.moment, item.order))
        self.sequence = items

    def _access_start(self, access):
        begin = access.cycle * LINK_NS
        for number, (start, core_cycles) in enumerate(self.core_resets):
            reset_end = start * LINK_NS + core_cycles * CORE_NS
            if start * LINK_NS <= begin < reset_end or self.placed.get(number) is access:
                begin = reset_end
        return begin

    # What a register access must not meet: frame handling or link events
    def _access_kind(self, access):
        link_names = ("CRC_FAIL", "HEADER_FAIL", "LOCK_LOSS", "FIFO_OVERFLOW")
        if access.address in [REGISTER[name] for name in link_names]:
            return "link"
        if access.address in [REGISTER[name] for name in COUNTERS]:
            return "frames"
        if access.write and access.address == REGISTER["LINE_DEPTH"] and not depth_usable(access.value):
            return ""
        if access.write and (access.address == REGISTER["LINE_DEPTH"] or access.address >= REGISTER["MAP"]):
            return "frames"
        if not access.write and access.address == REGISTER["STATUS"]:
            return "link"
        return ""

    # Walk the sequence with one model
    def _walk(self, model, on_frame):
        link_counts = []
        for item in self.sequence:
            if item.kind == "frame":
                index = item.payload
                if self.received[index].resync:
                    model.resync()
                on_frame(model, index)
            elif item.kind == "core_reset":
                model.core_reset()
                link_counts.append(("reset", item.payload[0]))
            elif item.kind == "bist_clear":
                model.bist_clear()
            else:
                self._apply_access(model, item.payload, link_counts)

    def _link_count(self, name, cycle, resets):
        start = 0
        for kind, when in resets:
            if when < cycle:
                start = when
        return sum(1 for when, event in self.receiver.events if event == name and start <= when < cycle)

    def _apply_access(self, model, access, link_counts):
        validity = isinstance(model, ValidityModel)
        address = access.address
        counter_names = {REGISTER[name]: name for name in COUNTERS}
        if access.write:
            if address == REGISTER["LINE_DEPTH"]:
                model.write_line_depth(access.value)
            elif REGISTER["MAP"] <= address < REGISTER["MAP"] + CHANNELS:
                channel = address - REGISTER["MAP"]
                if validity:
                    model.set_map(channel, access.value)
                else:
                    model.map[channel] = ((access.value >> 3) & 3, access.value & 7)
            elif address in counter_names:
                name = counter_names[address]
                if validity:
                    model.low[name] = model.high[name] = 0
                else:
                    model.counters[name] = 0
                if name in ("CRC_FAIL", "HEADER_FAIL", "LOCK_LOSS"):
                    link_counts.append(("clear_" + name, access.cycle))
            return
        if address in counter_names:
            name = counter_names[address]
            if name in ("CRC_FAIL", "HEADER_FAIL", "LOCK_LOSS", "FIFO_OVERFLOW"):
                resets = [entry for entry in link_counts if entry[0] in ("reset", "clear_" + name)]
                value = self._link_count(name, access.cycle, resets) if name != "FIFO_OVERFLOW" else 0
                low = high = value
            elif validity:
                low, high = model.low[name], model.high[name]
            else:
                low = high = model.counters[name]
        elif address == REGISTER["ID"]:
            low = high = ID_VALUE
        elif address == REGISTER["STATUS"]:
            locked = self.receiver.locked_at(access.cycle)
            if access.mask & STATUS_LOCK:
                assert locked == self.receiver.locked_at(access.cycle + access.window)
            assert access.expect is None or access.expect & STATUS_LOCK == int(locked)
            low = high = int(locked) | (STATUS_DEPTH_REFUSED if model.depth_refused else 0)
            if access.expect is not None:
                low = high = access.expect | (low & STATUS_DEPTH_REFUSED)
        elif address == REGISTER["LINE_DEPTH"]:
            low = high = model.line_depth
        elif address == REGISTER["BIST_FAIL"]:
            low = high = 0
        elif REGISTER["MAP"] <= address < REGISTER["MAP"] + CHANNELS:
            slice_index, local = model.map[address - REGISTER["MAP"]]
            low = high = (slice_index << 3) | local
        else:
            low = high = 0
        if access.expect is not None and address != REGISTER["STATUS"]:
            low = high = access.expect
        if validity:
            access.low, access.high = low, high
        else:
            assert access.low <= low <= access.high, (f"{self.name}: register {address:#x} reads {low} "
                                                       f"outside {access.low}..{access.high}")

    # Expected beats from the validity model
    def _expect(self):
        model = ValidityModel()
        self.classes = [None] * len(self.received)
        self.places = [None] * len(self.received)

        def on_frame(model, index):
            fate = self.fates[index]
            header = self.received[index].header
            self.places[index] = model.map[header.channel]
            self.classes[index] = model.frame(header, fate.accept, fate.output_certain, fate.cause,
                                              self.received[index].lost)

        self._walk(model, on_frame)
        self.expect = [[] for _ in range(SLICES)]
        for index, kind in enumerate(self.classes):
            if kind == "absent":
                continue
            frame = self.probe.frames[self.numbers[index]]
            slice_index, local = self.places[index]
            self.expect[slice_index] += segment_beats(kind == "optional", frame.number, local, frame.depth,
                                                      frame.samples, self.fates[index].cut_by)

    # Decode every received frame in several outcomes and compare with the probe
    def _self_check(self):
        uncertain = [index for index, fate in enumerate(self.fates)
                     if fate.accept == "maybe" or not fate.output_certain]
        choices = [("all delivered", lambda index: True), ("none delivered", lambda index: False)]
        for seed in range(3):
            picker = random.Random(seed)
            picks = {index: picker.random() < 0.5 for index in uncertain}
            choices.append((f"mixed {seed}", lambda index, picks=picks: picks.get(index, True)))
        for label, choose in choices:
            self._check_world(label, choose)

    def _check_world(self, label, choose):
        model = BlockModel()
        sent = set()

        def on_frame(model, index):
            fate = self.fates[index]
            received = self.received[index]
            accepted = fate.accept if fate.accept != "maybe" else choose(index)
            outcome = "accept" if accepted else fate.cause
            decoded = fate.output_certain or choose(index)
            result = model.frame(received.header, received.words[1:-1], outcome, decoded, received.lost)
            if result is None:
                return
            slice_index, local, depth, samples, is_sent = result
            if not is_sent:
                return
            frame = self.probe.frames[self.numbers[index]]
            assert samples == frame.samples, f"{self.name} ({label}): frame {frame.number} decodes wrong"
            assert (slice_index, local) == self.places[index] and depth == frame.depth
            sent.add(index)

        self._walk(model, on_frame)
        for index, kind in enumerate(self.classes):
            if kind == "required":
                assert index in sent, f"{self.name} ({label}): required frame {index} not sent"
            if kind == "absent":
                assert index not in sent, f"{self.name} ({label}): absent frame {index} sent"

    def _finish_events(self):
        end = max(len(self.records), int(self.output_end() / LINK_NS) + 50)
        for cycle, _, code, fields in self.events:
            end = max(end, cycle + 150)
        self.event(end, "END")

    def final_reads(self, names, clear=False):
        cycle = max(len(self.records), int(self.output_end() / LINK_NS)) + 40
        for name in names:
            self.read(cycle, name)
            cycle += REGISTER_WINDOW

        # Clear each counter and read it again
        if clear:
            for position, name in enumerate(names):
                self.write(cycle, name, [0, 0xFFFFFFFF, 0x12345678][position % 3])
                self.read(cycle + REGISTER_WINDOW, name)
                cycle += 2 * REGISTER_WINDOW
        return cycle

    def words(self):
        result = []
        for cycle, _, code, fields in sorted(self.events, key=lambda event: (event[0], event[1])):
            if code == "READ":
                access = fields["access"]
                exact = access.low == access.high
                result.append(event_word(cycle, "READ" if exact else "READ_AT_LEAST", access.address,
                                         access.low, access.mask, access.after))
            else:
                result.append(event_word(cycle, code, **fields))
        return result

    def write_files(self, root):
        folder = f"{root}/{self.folder}/{self.name}"
        write_hex(f"{folder}/link.hex", [(valid << 64) | data for valid, data in self.records], 17)
        write_hex(f"{folder}/events.hex", self.words(), 32)
        for slice_index in range(SLICES):
            write_hex(f"{folder}/expect_s{slice_index}.hex", self.expect[slice_index], 16)

    def summary(self):
        parts = []
        for slice_index in range(SLICES):
            counts = {"required": 0, "optional": 0, "absent": 0}
            for index, kind in enumerate(self.classes):
                if self.places[index] is not None and self.places[index][0] == slice_index:
                    counts[kind] += 1
            parts.append(f"s{slice_index} {counts['required']}/{counts['optional']}/{counts['absent']}")
        return (f"{self.folder}/{self.name}: {len(self.link.placements)} frames sent, {len(self.received)} received, "
                f"segments required/optional/absent {', '.join(parts)}, {len(self.records)} link cycles, "
                f"queue demand up to {self.queue_peak[0]} words and {self.queue_peak[1]} headers, "
                f"link FIFO up to {self.fifo_peak} entries")
