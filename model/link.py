# Lane streams and link receiver

from collections import deque
from dataclasses import dataclass

from dcmp_model import (CHANNELS, MARKER, MARKER_PERIOD, LANES, MAX_SKEW, MASK16, crc32_words,
                        unpack_header)

MARKER_WORD = sum(MARKER << (16 * lane) for lane in range(LANES))

# Slot of a marker word that the receiver must lose to its reset synchronizer
LOST_MARKER = (-1, -1)


@dataclass
class Placement:
    frame: object
    stream: int
    first_cycle: int
    last_cycle: int
    first_index: int
    last_index: int


class LaneStream:
    def __init__(self, skews, start_cycle):
        assert len(skews) == LANES and max(skews) - min(skews) <= MAX_SKEW
        self.skews = list(skews)
        self.start_cycle = start_cycle
        self.words = []
        self.missing = {}

    def lane_word(self, index, lane):
        position = index - self.skews[lane]
        if position < 0:
            return 0
        word = self.words[position]
        return (word >> (16 * lane)) & MASK16


# Transmit side: markers, skew, idle words and link_valid gaps
class LinkBuilder:
    def __init__(self, rng, skews, lead=8, gap_chance=0.0):
        self.rng = rng
        self.gap_chance = gap_chance
        self.slots = []
        self.streams = []
        self.placements = []
        self.link_resets = []
        self.drop_next_marker = None
        self.invalid(lead)
        self.start_stream(skews)

    @property
    def cycle(self):
        return len(self.slots)

    def start_stream(self, skews):
        self.streams.append(LaneStream(skews, self.cycle))

    def invalid(self, count):
        self.slots += [None] * count

    def _emit(self, word):
        stream = self.streams[-1]
        self.slots.append((len(self.streams) - 1, len(stream.words)))
        stream.words.append(word)

    def word(self, word):
        stream = self.streams[-1]
        if len(stream.words) % MARKER_PERIOD == 0:
            marker = MARKER_WORD
            if self.drop_next_marker is not None:
                marker &= ~(MASK16 << (16 * self.drop_next_marker))
                self.drop_next_marker = None
            self._emit(marker)
        self._emit(word)
        if self.gap_chance and self.rng.random() < self.gap_chance:
            self.invalid(self.rng.randint(1, 3))

    def idle(self, count):
        for _ in range(count):
            self.word(0)

    def fill_until(self, cycle):
        while self.cycle < cycle:
            self.word(0)

    def frame(self, frame, words=None):
        first = self.cycle
        first_index = len(self.streams[-1].words)
        for word in frame.link_words()[:words]:
            self.word(word)
        last_index = len(self.streams[-1].words) - 1
        self.placements.append(Placement(frame, len(self.streams) - 1, first, self.cycle - 1,
                                         first_index, last_index))

    # Link cycle at which the receiver can put out a word of a stream, or None
    def output_cycle(self, stream_index, index):
        stream = self.streams[stream_index]
        target = index + max(stream.skews)
        seen = 0
        for cycle, slot in enumerate(self.slots):
            if slot is not None and slot[0] == stream_index:
                if seen == target:
                    return cycle
                seen += 1
        return None

    def next_marker_index(self):
        words = len(self.streams[-1].words)
        return -(-words // MARKER_PERIOD) * MARKER_PERIOD

    # Reset the link, with markers on the two edges after it that the receiver must lose if asked
    def link_reset(self, length, skews, lost_markers=False):
        start = self.cycle
        self.invalid(length)
        if lost_markers:
            self.slots += [LOST_MARKER] * 2
        else:
            self.invalid(2)
        self.link_resets.append((start, length))
        self.start_stream(skews)
        return start

    def finish(self, tail=16):
        self.idle(tail)

    def records(self):
        records = []
        for slot in self.slots:
            if slot is None:
                records.append((0, 0))
                continue
            if slot == LOST_MARKER:
                records.append((1, MARKER_WORD))
                continue
            stream = self.streams[slot[0]]
            data = 0
            for lane in range(LANES):
                data |= stream.lane_word(slot[1], lane) << (16 * lane)
            records.append((1, data))
        return records


@dataclass
class Received:
    words: list
    header: object
    resync: bool
    start_cycle: int
    end_cycle: int
    lost: bool = False


# Receive side: deskew, lock, framing and CRC check
class Receiver:
    def __init__(self):
        self.frames = []
        self.events = []
        self.lock_changes = []
        self.resync_pending = True
        self.lost = [False] * CHANNELS
        self.valid_count = 0
        self._reset_lanes()

    def _reset_lanes(self):
        self.locked = False
        self.marks = [None] * LANES
        self.history = [deque(maxlen=2 * MAX_SKEW + 2) for _ in range(LANES)]
        self.buffers = None
        self.aligned = 0
        self._hunt()

    def _hunt(self):
        self.in_step = False
        self.current = None

    def link_reset(self, cycle):
        if self.locked:
            self.lock_changes.append((cycle, False))
        self.resync_pending = True
        self.lost = [False] * CHANNELS
        self._reset_lanes()

    # A frame whose header was valid marks its channel when it is lost on the link side
    def _lose_current(self):
        if self.current is not None:
            self.lost[self.current_header.channel] = True

    def cycle(self, cycle, valid, data):
        if not valid:
            return
        self.valid_count += 1
        lanes = [(data >> (16 * lane)) & MASK16 for lane in range(LANES)]
        if not self.locked:
            self._search(cycle, lanes)
            return
        for lane in range(LANES):
            self.buffers[lane].append(lanes[lane])
        while all(self.buffers):
            parts = [self.buffers[lane].popleft() for lane in range(LANES)]
            self.aligned += 1
            if self.aligned % MARKER_PERIOD == 0:
                if all(part == MARKER for part in parts):
                    continue
                self.events.append((cycle, "LOCK_LOSS"))
                self.lock_changes.append((cycle, False))
                self.resync_pending = True
                self._lose_current()
                self._reset_lanes()
                return
            word = sum(part << (16 * lane) for lane, part in enumerate(parts))
            self._framer(cycle, word)

    def _search(self, cycle, lanes):
        now = self.valid_count
        for lane in range(LANES):
            self.history[lane].append((now, lanes[lane]))
            if lanes[lane] == MARKER:
                self.marks[lane] = now
            if self.marks[lane] is not None and now - self.marks[lane] > MAX_SKEW:
                self.marks[lane] = None
        if all(mark is not None for mark in self.marks):
            self.buffers = [deque(word for index, word in self.history[lane] if index > self.marks[lane])
                            for lane in range(LANES)]
            self.locked = True
            self.aligned = 0
            self.lock_changes.append((cycle, True))
            self._hunt()

    def _framer(self, cycle, word):
        if self.current is not None:
            self.current.append(word)
            if len(self.current) == self.current_header.words + 2:
                words = self.current
                self.current = None
                channel = self.current_header.channel
                if crc32_words(words[:-1]) == words[-1] & 0xFFFFFFFF:
                    self.frames.append(Received(words, self.current_header, self.resync_pending,
                                                self.current_start, cycle, self.lost[channel]))
                    self.resync_pending = False
                    self.lost[channel] = False
                    self.in_step = True
                else:
                    self.events.append((cycle, "CRC_FAIL"))
                    self.lost[channel] = True
                    self.in_step = False
            return
        header = unpack_header(word)
        if header is not None:
            self.current = [word]
            self.current_header = header
            self.current_start = cycle
            return
        # A stray word, neither idle nor a header, may be the header of a lost frame of unknown channel
        # It counts only in step, and breaks every channel while hunting as well.
        if word != 0:
            if self.in_step:
                self.events.append((cycle, "HEADER_FAIL"))
            self.resync_pending = True
            self.in_step = False

    def run(self, records, link_resets):
        resets = {}
        for start, length in link_resets:
            for cycle in range(start, start + length + 2):
                resets[cycle] = cycle == start
        for cycle, (valid, data) in enumerate(records):
            if cycle in resets:
                if resets[cycle]:
                    self.link_reset(cycle)
                continue
            self.cycle(cycle, valid, data)
        return self

    def locked_at(self, cycle):
        state = False
        for when, locked in self.lock_changes:
            if when <= cycle:
                state = locked
        return state
