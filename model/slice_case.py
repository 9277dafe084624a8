# Slice-level case: segment beats, bench events and expected beats

import random
from dataclasses import dataclass

from case_files import event_word, segment_beats, write_hex
from dcmp_model import (HEADER_CREDITS, MASK16, WORD_CREDITS, Probe, SliceModel, follows, header_beat,
                        line_step, payload_beats)
from slice_timing import SliceTiming

FAST_LATENCY = 2
SLOW_LATENCY = 7
SLOW_RELEASE = 4
EARLY_RELEASE = 8
FLUSH_MARGIN = 3


@dataclass
class Segment:
    number: int
    frame: object
    local: int
    brk: bool
    idle: int
    beats: list
    gaps: list
    past_credits: bool = False

    # Idle cycles before a beat is offered, counted from the acceptance of the beat before it
    def idle_before(self, index):
        return self.idle if index == 0 else self.gaps[index - 1]


@dataclass
class Span:
    accepted: list
    header: float
    first: float
    last: float


# Apply one BIST write to all four macros, macro m holding local channels 2m and 2m+1
def bist_write(lines, address, data):
    for macro in range(4):
        line = lines[2 * macro + (address >> 8)]
        for index in range(4):
            line[4 * (address & 0xFF) + index] = MASK16 if data else 0


class SliceCase:
    def __init__(self, name, seed, line_depth):
        self.name = name
        self.rng = random.Random(seed)
        self.probe = Probe(seed * 104729 + 3)
        self.segments = []
        self.events = []
        self.line_depth = line_depth
        self.depth_changes = [(0, line_depth)]
        self.state = {}
        self.broken = set()
        self.resets = []
        self.bist_runs = []
        self.bist_writes = []
        self.ready_low = []
        self.notes = []
        self.suppressed_check = False
        self.event(0, "LINE_DEPTH", argument=line_depth)

    def event(self, cycle, code, **fields):
        self.events.append((cycle, len(self.events), code, fields))

    # Segment into the slice, with the break that the deaggregator would set
    def segment(self, local, depth, count, key, k, quotients=None, mapped=None, pad_words=0, idle=0,
                brk=None, lost=False, new_firing=None, gap=0, past_credits=False):
        if new_firing or (new_firing is None and depth == 0):
            self.probe.next_firing(local)
        frame = self.probe.frame(local, depth, count, key, k, quotients=quotients, mapped=mapped,
                                 pad_words=pad_words)
        # A lost frame breaks its channel, as the deaggregator marks it
        if lost:
            self.broken.add(local)
            return None
        state = self.state.get(local, (False, 0, 0))
        if brk is None:
            brk = not follows(state, frame.header, self.line_depth) or local in self.broken
        self.broken.discard(local)
        self.state[local] = (True, frame.header.firing, depth + count)
        head = header_beat(local, key, brk, frame.header, 4 * local)
        beats = [(1, head)] + [(0, beat) for beat in payload_beats(frame.payload)]
        gaps = [self.rng.randint(0, gap) if gap else 0 for _ in beats[1:]]
        segment = Segment(len(self.segments), frame, local, brk, idle, beats, gaps, past_credits)
        self.segments.append(segment)
        return segment

    def set_line_depth(self, cycle, value):
        self.line_depth = value
        self.depth_changes.append((cycle, value))
        self.event(cycle, "LINE_DEPTH", argument=value)

    def core_reset(self, cycle, length):
        self.resets.append((cycle, length))
        self.state = {}
        self.broken = set()
        self.event(cycle, "CORE_RESET", argument=length)

    def bist_on(self, cycle):
        self.bist_runs.append([cycle, None])
        self.event(cycle, "BIST_ON")

    def bist_off(self, cycle):
        self.bist_runs[-1][1] = cycle
        self.event(cycle, "BIST_OFF")

    # Copy BIST writes into the probe's line, because later segments are coded against it
    def bist_access(self, cycle, men=0, wen=0, ren=0, compare=0, clear=0, address=0, data=0, expect=0):
        controls = men | (wen << 1) | (ren << 2) | (compare << 3) | (clear << 4)
        self.event(cycle, "BIST_ACCESS", address=controls, data=address | (data << 16) | (expect << 17))
        if men and wen:
            self.bist_writes.append((cycle, address, data))
            bist_write(self.probe.line, address, data)

    def check_fail(self, cycle, bits):
        self.event(cycle, "BIST_WAIT", data=bits)

    def ready(self, cycle, high):
        self.event(cycle, "READY_HIGH" if high else "READY_LOW", address=1)

    def stall_span(self, start, end):
        self.ready_low.append((start, end))
        self.ready(start, False)
        self.ready(end, True)

    # Beat and output times for one pace; the bench offers a beat idle cycles after the last acceptance
    def schedule(self, latency, release, credits_block):
        spans = []
        time = -1
        words, heads = WORD_CREDITS, HEADER_CREDITS
        returns = []
        slice_free = None
        blocked = self._blocked()
        wipes = self._wipes()
        for segment in self.segments:
            accepted = []
            for index, (first, _) in enumerate(segment.beats):
                offer = time + 1 + segment.idle_before(index)
                time = offer
                while True:
                    time = self._unblock(time, blocked)

                    # Every credit comes back after a reset or a BIST run
                    while wipes and wipes[0] <= time:
                        wipes.pop(0)
                        words, heads = WORD_CREDITS, HEADER_CREDITS
                        returns = []
                        slice_free = None
                    returns.sort()
                    while returns and returns[0][0] <= time:
                        _, back_words, back_heads = returns.pop(0)
                        words += back_words
                        heads += back_heads
                    # A beat past its credits can only be earlier, so the slow pace keeps them
                    early = segment.past_credits and not first and release is None
                    if not credits_block or (heads if first else words) > 0 or early:
                        break
                    time = max(time + 1, returns[0][0]) if returns else time + 1
                if first:
                    heads -= 1
                else:
                    words -= 1
                accepted.append(time)
            header = accepted[0]
            start = header + latency
            if slice_free is not None:
                start = max(start, slice_free + 1)
            last = self._beats_end(start, segment.frame.count // 2)

            # A slow pace also waits for the last payload beat and then decodes everything after it
            if release is not None and any(segment.gaps):
                last = max(last, accepted[-1] + latency + segment.frame.count // 2)
            slice_free = last
            spans.append(Span(accepted, header, start, last))
            if release is None:
                back = max(header + 1, start - latency - EARLY_RELEASE)
            else:
                back = last + release
            returns.append((back, len(segment.beats) - 1, 1))
        return spans

    def _blocked(self):
        spans = [(cycle, cycle + length + 2) for cycle, length in self.resets]
        spans += [(start, stop + 2) for start, stop in self.bist_runs]
        return spans

    @staticmethod
    def _unblock(time, blocked):
        for start, stop in blocked:
            if start <= time < stop:
                time = stop
        return time

    def _beats_end(self, start, beats):
        time = start
        remaining = beats
        while True:
            for low, high in self.ready_low:
                if low <= time < high:
                    time = high
            remaining -= 1
            if remaining == 0:
                return time
            time += 1

    def build(self):
        self.fast = self.schedule(FAST_LATENCY, None, True)
        self.slow = self.schedule(SLOW_LATENCY, SLOW_RELEASE, True)
        self._fates()
        self._check_quiet()
        self._expect()
        self._self_check()
        self._time_beats()
        end = max(span.last for span in self.slow) + 100
        for cycle, _, _, _ in self.events:
            end = max(end, cycle + 50)
        if self.suppressed_check:
            assert self.suppressed_low == self.suppressed_high, f"{self.name}: suppressed count uncertain"
            self.event(end - 10, "READ_AT_LEAST", data=self.suppressed_low)
        self.event(end, "END")

    # Certain, optional or lost, for every segment near a reset or BIST entry
    def _fates(self):
        self.fates = []
        self.cut_by = []
        for segment, fast, slow in zip(self.segments, self.fast, self.slow):
            fate = "deliver"
            for cycle, length in self.resets:
                fate = self._cut(fate, cycle, fast, slow, cycle + length)
            # Note the BIST run that cuts the segment
            run = 0
            for number, (start, stop) in enumerate(self.bist_runs, 1):
                before = fate
                fate = self._cut(fate, start, fast, slow, stop)
                if fate != before:
                    run = number
            self.fates.append(fate)
            self.cut_by.append(run)

    def _cut(self, fate, moment, fast, slow, resume):
        assert slow.header < moment or fast.header >= resume, f"{self.name}: a segment may enter at {moment}"
        if slow.last < moment or fast.header >= resume:
            return fate
        assert slow.accepted[-1] < moment, f"{self.name}: a segment is still entering at cycle {moment}"
        assert fate == "deliver", f"{self.name}: a segment meets two disturbances"
        return "lost" if fast.first > moment + FLUSH_MARGIN else "cut"

    # No line depth change while a segment is in the slice
    def _check_quiet(self):
        for cycle, value in self.depth_changes[1:]:
            for index, (fast, slow) in enumerate(zip(self.fast, self.slow)):
                if fast.header <= cycle + 2 and slow.last + 2 >= cycle:
                    raise AssertionError(f"{self.name}: segment {index} meets the line depth change "
                                         f"at cycle {cycle}")

    def _depth_at(self, cycle):
        value = self.depth_changes[0][1]
        for when, depth in self.depth_changes:
            if when <= cycle:
                value = depth
        return value

    def _wipes(self):
        return sorted([cycle for cycle, _ in self.resets] + [start for start, _ in self.bist_runs])

    # Validity over both outcomes of every cut segment
    def _expect(self):
        states = {local: {(False, False)} for local in range(8)}
        wipes = self._wipes()
        self.classes = []
        low = high = 0
        for segment, fate, fast in zip(self.segments, self.fates, self.fast):
            while wipes and wipes[0] <= fast.header:
                wipes.pop(0)
                states = {local: {(False, False)} for local in range(8)}
            header = segment.frame.header
            depth = self._depth_at(fast.header)
            results = set()
            new = set()
            counts = set()
            for valid, intact in states[segment.local]:
                if fate == "lost":
                    new.add((valid, intact))
                    results.add(False)
                    counts.add(0)
                    continue
                valid2, intact2, sent = line_step(valid, intact, segment.brk, header.key, header.depth,
                                                  header.count, depth)
                new.add((valid2, intact2))
                results.add(sent)
                counts.add(int(not sent))
                if fate == "cut":
                    counts.add(0)
            states[segment.local] = new
            low += min(counts)
            high += max(counts)
            if fate == "deliver" and results == {True}:
                self.classes.append("required")
            elif True in results:
                self.classes.append("optional")
            else:
                self.classes.append("absent")
        self.suppressed_low, self.suppressed_high = low, high
        self.expect = []
        for segment, kind, run in zip(self.segments, self.classes, self.cut_by):
            if kind != "absent":
                frame = segment.frame
                self.expect += segment_beats(kind == "optional", segment.number, segment.local, frame.depth,
                                             frame.samples, run)

    # Decode the beats as written, in several outcomes, and compare with the probe
    def _self_check(self):
        records = self.records()
        uncertain = [index for index, fate in enumerate(self.fates) if fate == "cut"]
        worlds = [("all delivered", set(uncertain)), ("none delivered", set())]
        for seed in range(3):
            picker = random.Random(seed)
            worlds.append((f"mixed {seed}", {index for index in uncertain if picker.random() < 0.5}))
        for label, delivered in worlds:
            model = SliceModel()
            wipes = self._wipes()
            writes = list(self.bist_writes)
            position = 0
            for index, segment in enumerate(self.segments):
                beats = records[position:position + len(segment.beats)]
                position += len(segment.beats)
                while wipes and wipes[0] <= self.fast[index].header:
                    wipes.pop(0)
                    model.clear_bits()
                while writes and writes[0][0] <= self.fast[index].header:
                    _, address, data = writes.pop(0)
                    bist_write(model.line, address, data)
                if self.fates[index] == "lost" or (self.fates[index] == "cut" and index not in delivered):
                    continue
                assert beats[0] >> 128 & 1 and not any(beat >> 128 & 1 for beat in beats[1:])
                mask = (1 << 128) - 1
                local, depth, samples, sent = model.segment(beats[0] & mask, [beat & mask for beat in beats[1:]],
                                                            self._depth_at(self.fast[index].header))
                kind = self.classes[index]
                if sent:
                    assert samples == segment.frame.samples, f"{self.name} ({label}): segment {index} decodes wrong"
                    assert kind != "absent", f"{self.name} ({label}): absent segment {index} sent"
                else:
                    assert kind != "required", f"{self.name} ({label}): required segment {index} not sent"

    # Output cycle of every listed beat, where no reset or BIST makes it uncertain
    def _time_beats(self):
        self.beat_cycles = None
        self.refused_cycles = []
        if self.resets or self.bist_runs:
            assert not any(segment.past_credits for segment in self.segments), f"{self.name}: untimed beats past credits"
            return
        assert "optional" not in self.classes
        sent = [kind == "required" for kind in self.classes]
        timing = SliceTiming(self.records(), self.events, sent)
        self.beat_cycles = timing.run()
        self.refused_cycles = timing.refused_cycles
        if any(segment.past_credits for segment in self.segments):
            assert self.refused_cycles, f"{self.name}: no beat past its credits meets a full queue"
            self.notes.append(f"a beat past its credits waits on in_ready for {len(self.refused_cycles)} cycles "
                              f"with all {WORD_CREDITS} words held")
        assert len(self.beat_cycles) == len(self.expect), f"{self.name}: the cycle model sends another beat count"

    def records(self):
        result = []
        for segment in self.segments:
            for index, (first, data) in enumerate(segment.beats):
                idle = segment.idle_before(index)
                assert 0 <= idle < 256
                result.append((idle << 136) | (int(segment.past_credits) << 129) | (first << 128) | data)
        return result

    def words(self):
        return [event_word(cycle, code, **fields)
                for cycle, _, code, fields in sorted(self.events, key=lambda event: (event[0], event[1]))]

    def write_files(self, root):
        folder = f"{root}/slice/{self.name}"
        write_hex(f"{folder}/in.hex", self.records(), 36)
        write_hex(f"{folder}/events.hex", self.words(), 32)
        write_hex(f"{folder}/expect.hex", self.expect, 16)
        if self.beat_cycles is not None:
            write_hex(f"{folder}/timing.hex", self.beat_cycles, 8)

    def summary(self):
        counts = {kind: self.classes.count(kind) for kind in ("required", "optional", "absent")}
        cycles = max(span.last for span in self.slow)
        timed = "untimed" if self.beat_cycles is None else f"last beat in cycle {self.beat_cycles[-1]}"
        return (f"slice/{self.name}: {len(self.segments)} segments, required/optional/absent "
                f"{counts['required']}/{counts['optional']}/{counts['absent']}, "
                f"{len(self.records())} beats, about {cycles} core cycles, {timed}")
