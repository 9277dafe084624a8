# Link decompressor reference model

import random
import zlib
from dataclasses import dataclass, field

MARKER = 0xC3A5
SYNC = 0xB5E3
MARKER_PERIOD = 2048
LANES = 4
MAX_SKEW = 4
CHANNELS = 32
SLICES = 4
LOCALS = 8
LINE_SAMPLES = 1024
MAX_PAYLOAD = 20
WORD_CREDITS = 96
HEADER_CREDITS = 16

MASK16 = 0xFFFF
MASK64 = (1 << 64) - 1


# CRC-8, polynomial x^8 + x^2 + x + 1, most significant bit first
def crc8(value, width=56):
    crc = 0
    for position in range(width - 1, -1, -1):
        feedback = ((crc >> 7) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def _crc32_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
        table.append(crc)
    return table


CRC32_TABLE = _crc32_table()


# CRC-32 over 64-bit words taken as little-endian bytes
def crc32_words(words):
    crc = 0xFFFFFFFF
    for word in words:
        for shift in range(0, 64, 8):
            crc = CRC32_TABLE[(crc ^ (word >> shift)) & 0xFF] ^ (crc >> 8)
    crc ^= 0xFFFFFFFF
    reference = zlib.crc32(b"".join(word.to_bytes(8, "little") for word in words))
    assert crc == reference, "CRC-32 disagrees with zlib"
    return crc


# Residual mapping
def zigzag(residual):
    signed = residual - 0x10000 if residual & 0x8000 else residual
    return 2 * signed if signed >= 0 else -2 * signed - 1


def unzigzag(mapped):
    signed = mapped >> 1 if mapped % 2 == 0 else -((mapped + 1) >> 1)
    return signed & MASK16


# Rice codeword as (bits, length), first bit in bit 0
def codeword(mapped, k):
    quotient = mapped >> k
    if quotient < 4:
        bits = (1 << quotient) - 1
        bits |= (mapped & ((1 << k) - 1)) << (quotient + 1)
        return bits, quotient + 1 + k
    return 0xF | (mapped << 4), 20


def codeword_length(mapped, k):
    quotient = mapped >> k
    return quotient + 1 + k if quotient < 4 else 20


def read_codeword(stream, position, k):
    ones = 0
    while ones < 4 and (stream >> (position + ones)) & 1:
        ones += 1
    if ones == 4:
        return (stream >> (position + 4)) & MASK16, position + 20
    low = (stream >> (position + ones + 1)) & ((1 << k) - 1)
    return (ones << k) | low, position + ones + 1 + k


def pack_payload(mapped_values, k, pad_words=0):
    stream = 0
    position = 0
    for mapped in mapped_values:
        bits, length = codeword(mapped, k)
        stream |= bits << position
        position += length
    words = max(1, (position + 63) // 64) + pad_words
    assert words <= MAX_PAYLOAD, "payload longer than 20 words"
    return [(stream >> (64 * index)) & MASK64 for index in range(words)], position


def unpack_payload(words, count, k):
    stream = 0
    for index, word in enumerate(words):
        stream |= word << (64 * index)
    position = 0
    mapped_values = []
    for _ in range(count):
        mapped, position = read_codeword(stream, position, k)
        mapped_values.append(mapped)
    assert position <= 64 * len(words), "codewords overrun the payload"
    return mapped_values


# Header word
@dataclass(frozen=True)
class Header:
    channel: int
    key: bool
    firing: int
    depth: int
    count: int
    k: int
    words: int

    def pack(self):
        value = SYNC << 48
        value |= self.channel << 43
        value |= int(self.key) << 42
        value |= (self.firing & 0xFF) << 34
        value |= self.depth << 24
        value |= self.count << 17
        value |= self.k << 13
        value |= self.words << 8
        return value | crc8(value >> 8)


def unpack_header(word):
    if word >> 48 != SYNC:
        return None
    if crc8(word >> 8) != word & 0xFF:
        return None
    header = Header(
        channel=(word >> 43) & 0x1F,
        key=bool((word >> 42) & 1),
        firing=(word >> 34) & 0xFF,
        depth=(word >> 24) & 0x3FF,
        count=(word >> 17) & 0x7F,
        k=(word >> 13) & 0xF,
        words=(word >> 8) & 0x1F,
    )
    if header.count < 4 or header.count > 64 or header.count % 4:
        return None
    if header.depth % 4 or header.depth + header.count > LINE_SAMPLES:
        return None
    if header.words < 1 or header.words > MAX_PAYLOAD:
        return None
    return header


# Frame as sent by the probe
@dataclass
class Frame:
    number: int
    header: Header
    samples: list
    mapped: list
    payload: list
    bits: int
    damage: str = ""
    damage_bit: int = 0

    @property
    def channel(self):
        return self.header.channel

    @property
    def depth(self):
        return self.header.depth

    @property
    def count(self):
        return self.header.count

    def clean_words(self):
        header_word = self.header.pack()
        trailer = crc32_words([header_word] + self.payload)
        return [header_word] + self.payload + [trailer]

    def link_words(self):
        words = self.clean_words()
        if self.damage == "crc":
            words[1 + self.damage_bit // 64 % len(self.payload)] ^= 1 << (self.damage_bit % 64)
        elif self.damage == "header":
            words[0] ^= 1 << (8 + self.damage_bit % 5)
        elif self.damage == "crc8":
            words[0] ^= 1 << (self.damage_bit % 8)
        return words


# Probe-side encoder
class Probe:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.line = [[0] * LINE_SAMPLES for _ in range(CHANNELS)]
        self.firing = [self.rng.randrange(256) for _ in range(CHANNELS)]
        self.frames = []

    def next_firing(self, channel, skipped=0):
        self.firing[channel] = (self.firing[channel] + 1 + skipped) & 0xFF

    def lose_line(self, channel):
        self.line[channel] = [self.rng.randrange(0x10000) for _ in range(LINE_SAMPLES)]

    def mapped_for(self, k, quotient):
        if quotient < 4:
            low = self.rng.getrandbits(k) if k else 0
            mapped = (quotient << k) | low
            assert mapped <= MASK16, "quotient too large for this k"
            return mapped
        assert (4 << k) <= MASK16, "no escape exists for this k"
        return self.rng.randint(4 << k, MASK16)

    def frame(self, channel, depth, count, key, k, quotients=None, mapped=None, pad_words=0,
              damage="", damage_bit=0):
        if mapped is None:
            mapped = [self.mapped_for(k, quotient) for quotient in quotients]
        assert len(mapped) == count and count % 4 == 0 and 4 <= count <= 64
        assert all(0 <= value <= MASK16 for value in mapped)
        assert depth % 4 == 0 and depth + count <= LINE_SAMPLES
        samples = []
        line = self.line[channel]
        for index, value in enumerate(mapped):
            previous = 0 if key else line[depth + index]
            sample = (previous + unzigzag(value)) & MASK16
            line[depth + index] = sample
            samples.append(sample)
        payload, bits = pack_payload(mapped, k, pad_words)
        header = Header(channel, key, self.firing[channel], depth, count, k, len(payload))
        frame = Frame(len(self.frames), header, samples, mapped, payload, bits, damage, damage_bit)
        self.frames.append(frame)
        return frame

    def frame_from_samples(self, channel, depth, key, k, samples, **options):
        line = self.line[channel]
        mapped = [zigzag((sample - (0 if key else line[depth + index])) & MASK16)
                  for index, sample in enumerate(samples)]
        return self.frame(channel, depth, len(samples), key, k, mapped=mapped, **options)


# Largest quotient of a short codeword, since m has 16 bits
def top_quotient(k):
    return min(3, MASK16 >> k)


# Quotients whose codewords average a given length
def quotients_for(rng, count, k, average, escapes=0):
    target = round((average - k - 1) * count)
    assert 0 <= target <= 3 * count, "average length out of reach for this k"
    quotients = [min(3, max(0, round(rng.gauss(target / count, 1.0)))) for _ in range(count)]
    total = sum(quotients)
    while total != target:
        index = rng.randrange(count)
        if total < target and quotients[index] < 3:
            quotients[index] += 1
            total += 1
        elif total > target and quotients[index] > 0:
            quotients[index] -= 1
            total -= 1
    for index in rng.sample(range(count), escapes):
        quotients[index] = 4
    return quotients


# Segment header beat and payload beats
def header_beat(local, key, brk, header, link_channel):
    value = local
    value |= int(key) << 3
    value |= int(brk) << 4
    value |= header.depth << 5
    value |= header.count << 15
    value |= header.k << 22
    value |= header.words << 26
    value |= link_channel << 31
    return value


def payload_beats(payload):
    beats = []
    for index in range(0, len(payload), 2):
        upper = payload[index + 1] if index + 1 < len(payload) else 0
        beats.append(payload[index] | (upper << 64))
    return beats


def split_header_beat(value):
    return dict(
        local=value & 7,
        key=bool((value >> 3) & 1),
        brk=bool((value >> 4) & 1),
        depth=(value >> 5) & 0x3FF,
        count=(value >> 15) & 0x7F,
        k=(value >> 22) & 0xF,
        words=(value >> 26) & 0x1F,
        link_channel=(value >> 31) & 0x1F,
    )


# Continuity of a frame against its channel's last accepted frame
def follows(state, header, line_depth):
    known, firing, end = state
    if header.depth + header.count > line_depth or not known:
        return False
    if firing == header.firing and header.depth == end:
        return True
    return (firing + 1) & 0xFF == header.firing and header.depth == 0 and end == line_depth


# Line-valid and key-intact update of one segment
def line_step(line_valid, key_intact, brk, key, depth, count, line_depth):
    if brk:
        line_valid = False
        key_intact = False
    if key and depth == 0:
        key_intact = True
    if not key:
        key_intact = False
    sent = key or line_valid
    if key and depth + count == line_depth and key_intact:
        line_valid = True
    return line_valid, key_intact, sent


def default_map(channel):
    return channel % SLICES, channel // SLICES


# Untimed slice: decode, predict, write back, validity
class SliceModel:
    def __init__(self):
        self.line = [[0] * LINE_SAMPLES for _ in range(LOCALS)]
        self.line_valid = [False] * LOCALS
        self.key_intact = [False] * LOCALS
        self.suppressed = 0

    def clear_bits(self):
        self.line_valid = [False] * LOCALS
        self.key_intact = [False] * LOCALS

    def segment(self, head_value, beats, line_depth):
        head = split_header_beat(head_value)
        local = head["local"]
        words = []
        for beat in beats:
            words += [beat & MASK64, beat >> 64]
        words = words[:head["words"]]
        mapped = unpack_payload(words, head["count"], head["k"])
        line = self.line[local]
        samples = []
        for index, value in enumerate(mapped):
            depth = head["depth"] + index
            previous = 0 if head["key"] else line[depth]
            sample = (previous + unzigzag(value)) & MASK16
            line[depth] = sample
            samples.append(sample)
        valid, intact, sent = line_step(self.line_valid[local], self.key_intact[local], head["brk"],
                                        head["key"], head["depth"], head["count"], line_depth)
        self.line_valid[local] = valid
        self.key_intact[local] = intact
        if not sent:
            self.suppressed += 1
        return local, head["depth"], samples, sent


COUNTERS = ("CRC_FAIL", "HEADER_FAIL", "FIFO_OVERFLOW", "LOCK_LOSS", "QUEUE_DROP", "BIST_DROP",
            "CONTINUITY", "SUPPRESSED", "FRAMES")

REGISTER = dict(ID=0x00, STATUS=0x01, LINE_DEPTH=0x02, BIST_FAIL=0x03, CRC_FAIL=0x10,
                HEADER_FAIL=0x11, FIFO_OVERFLOW=0x12, LOCK_LOSS=0x13, QUEUE_DROP=0x14,
                BIST_DROP=0x15, CONTINUITY=0x16, SUPPRESSED=0x17, FRAMES=0x18, MAP=0x20)

ID_VALUE = 0x44434D50

LINE_DEPTH_MASK = 0x7FF
STATUS_LOCK = 1 << 0
STATUS_DEPTH_REFUSED = 1 << 4


# Line depths that the slices can use: a multiple of 4 from 4 to 1,024 in bits 10:0
def depth_usable(value):
    depth = value & LINE_DEPTH_MASK
    return depth % 4 == 0 and 4 <= depth <= LINE_SAMPLES


# LINE_DEPTH and STATUS.DEPTH_REFUSED, both restored by the core reset
class DepthRegister:
    def reset_depth(self):
        self.line_depth = LINE_SAMPLES
        self.depth_refused = False

    # A refused write leaves the depth as it is and sets the bit, an accepted one clears it
    def write_line_depth(self, value):
        usable = depth_usable(value)
        if usable:
            self.line_depth = value & LINE_DEPTH_MASK
        self.depth_refused = not usable


# Deaggregator and slices, untimed, for one outcome of every uncertain frame
class BlockModel(DepthRegister):
    def __init__(self):
        self.slices = [SliceModel() for _ in range(SLICES)]
        self.core_reset()

    def core_reset(self):
        for model in self.slices:
            model.clear_bits()
        self.map = [default_map(channel) for channel in range(CHANNELS)]
        self.reset_depth()
        self.state = [(False, 0, 0)] * CHANNELS
        self.broken = [False] * CHANNELS
        self.counters = dict.fromkeys(COUNTERS, 0)
        for model in self.slices:
            model.suppressed = 0

    def bist_clear(self):
        for model in self.slices:
            model.clear_bits()

    def resync(self):
        self.state = [(False, 0, 0)] * CHANNELS

    # Returns (slice, segment) or None; outcome is "accept", "queue", "bist" or "discard"
    def frame(self, header, payload, outcome, decoded=True, lost=False):
        if outcome == "discard":
            return None
        channel = header.channel
        slice_index, local = self.map[channel]
        follow = follows(self.state[channel], header, self.line_depth)
        if not follow and self.state[channel][0]:
            self.counters["CONTINUITY"] += 1
        brk = not follow or lost or self.broken[channel]
        if outcome in ("queue", "bist"):
            self.counters["QUEUE_DROP" if outcome == "queue" else "BIST_DROP"] += 1
            self.broken[channel] = True
            return None
        self.state[channel] = (True, header.firing, header.depth + header.count)
        self.broken[channel] = False
        self.counters["FRAMES"] += 1
        head = header_beat(local, header.key, brk, header, channel)
        if not decoded:
            return None
        model = self.slices[slice_index]
        before = model.suppressed
        local, depth, samples, sent = model.segment(head, payload_beats(payload), self.line_depth)
        self.counters["SUPPRESSED"] += model.suppressed - before
        return slice_index, local, depth, samples, sent


# Validity of every channel over all outcomes of the uncertain frames
# A state is (known, firing, end, broken, line valid, key intact): the deaggregator's
# continuity state and broken bit of the channel, then the bits of its local channel.
class ValidityModel(DepthRegister):
    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.map = [default_map(channel) for channel in range(CHANNELS)]
        self.reset_depth()
        self.local_bits = {(s, l): (False, False) for s in range(SLICES) for l in range(LOCALS)}
        self.current = [True] * CHANNELS
        self.states = [{(False, 0, 0, False, False, False)} for _ in range(CHANNELS)]
        self.low = dict.fromkeys(COUNTERS, 0)
        self.high = dict.fromkeys(COUNTERS, 0)

    def bist_clear(self):
        self.states = [{state[:4] + (False, False) for state in states} for states in self.states]
        self.local_bits = dict.fromkeys(self.local_bits, (False, False))

    def resync(self):
        self.states = [{(False, 0, 0) + state[3:] for state in states} for states in self.states]

    # The line bits stay with the local channel; a channel carries them only while the map is one to one
    def set_map(self, channel, value):
        assert all(len(states) == 1 for states in self.states), "map change during uncertainty"
        for index, states in enumerate(self.states):
            if self.current[index]:
                self.local_bits[self.map[index]] = next(iter(states))[4:]
        place = ((value >> 3) & 3, value & 7)
        if place != self.map[channel]:
            self.current[channel] = False
        self.map[channel] = place
        if len(set(self.map)) == CHANNELS:
            for index, states in enumerate(self.states):
                state = next(iter(states))
                self.states[index] = {state[:4] + self.local_bits[self.map[index]]}
            self.current = [True] * CHANNELS

    def _count(self, name, low, high):
        self.low[name] += low
        self.high[name] += high

    # Returns "required", "optional" or "absent"
    def frame(self, header, accept, output_certain=True, drop_cause="discard", lost=False):
        assert len(set(self.map)) == CHANNELS, "frame while the map is not one to one"
        channel = header.channel
        options = [True, False] if accept == "maybe" else [accept]
        results = set()
        counts = {name: set() for name in ("CONTINUITY", "FRAMES", "SUPPRESSED", "QUEUE_DROP", "BIST_DROP")}
        new_states = set()
        for state in self.states[channel]:
            for accepted in options:
                follow = follows(state[:3], header, self.line_depth)
                brk = not follow or lost or state[3]
                read = accepted or drop_cause != "discard"
                counts["CONTINUITY"].add(int(read and not follow and state[0]))
                counts["QUEUE_DROP"].add(int(not accepted and drop_cause == "queue"))
                counts["BIST_DROP"].add(int(not accepted and drop_cause == "bist"))
                counts["FRAMES"].add(int(accepted))
                if not accepted:
                    broken = state[3] or drop_cause != "discard"
                    new_states.add(state[:3] + (broken,) + state[4:])
                    results.add(False)
                    counts["SUPPRESSED"].add(0)
                    continue
                valid, intact, sent = line_step(state[4], state[5], brk, header.key, header.depth,
                                                header.count, self.line_depth)
                new_states.add((True, header.firing, header.depth + header.count, False, valid, intact))
                results.add(sent)
                counts["SUPPRESSED"].add(int(not sent))
                if not output_certain:
                    counts["SUPPRESSED"].add(0)
        self.states[channel] = new_states
        for name, values in counts.items():
            self._count(name, min(values), max(values))
        if results == {True} and output_certain:
            return "required"
        if True in results:
            return "optional"
        return "absent"
