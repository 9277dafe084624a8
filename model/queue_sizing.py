# Slice queue sizing by frame order

import itertools
import math
import sys

import numpy

from timing import CORE_NS, LINK_NS, SLOW

PERIOD = 400
FRAME_WORDS = 399
CHANNELS = 32
LOCALS = 8
OTHERS = CHANNELS - LOCALS
SHORTEST = 1
LONGEST = 20
DECODE_NS = 32 * CORE_NS
ARRIVE_CYCLES = SLOW.publish + SLOW.overhead + 1
START_CYCLES = 3
RELEASE_NS = SLOW.release * CORE_NS
STRIPED = [channel % 4 for channel in range(CHANNELS)]
BLOCKS = [channel // LOCALS for channel in range(CHANNELS)]

# Queue as built and the slice's cell limit
QUEUE_WORDS = 36
QUEUE_HEADERS = 16
HEADER_BITS = 31
CELL_LIMIT = 51000

# Synthesized slice cells: release 1.2 (24 words, 8 headers) from
# runs/signoff.csv, run 36 (36 words, 16 headers) from its 1_synth_stat.txt
SMALL_QUEUE = (24, 8, 29951)
BUILT_QUEUE = (36, 16, 47561)


def words_of(payload):
    return (payload + 1) // 2


# Words and headers held when each frame arrives, the frame included
def backlog(periods, slice_of, words=None, headers=None):
    arrivals = {index: [] for index in range(4)}
    for number, sizes in enumerate(periods):
        cycle = number * PERIOD + 1
        for channel, payload in enumerate(sizes):
            cycle += payload + 2
            assert cycle <= (number + 1) * PERIOD, f"period {number} holds more than {FRAME_WORDS} words"
            arrivals[slice_of[channel]].append((cycle * LINK_NS + ARRIVE_CYCLES * CORE_NS, words_of(payload)))
    most_words = 0
    most_headers = 0
    drops = 0
    for frames in arrivals.values():
        taken = []
        decoder_free = 0.0
        for arrival, size in frames:
            held_words = size
            held_headers = 1
            for start, end, frame_size in taken:
                if end + RELEASE_NS <= arrival:
                    continue
                if start + RELEASE_NS > arrival:
                    held_words += frame_size
                    held_headers += 1
                else:
                    used = min(frame_size, 1 + math.floor((arrival - start - RELEASE_NS) / DECODE_NS * frame_size))
                    held_words += frame_size - used
            most_words = max(most_words, held_words)
            most_headers = max(most_headers, held_headers)
            if words is not None and (held_words > words or held_headers > headers):
                drops += 1
                continue
            start = max(arrival + START_CYCLES * CORE_NS, decoder_free)
            decoder_free = start + DECODE_NS
            taken.append((start, decoder_free, size))
    return most_words, most_headers, drops


# The same count for many orders of one slice at once; arrivals in link cycles
def backlog_rows(cycles, sizes):
    arrivals = cycles * LINK_NS + ARRIVE_CYCLES * CORE_NS
    sizes = numpy.broadcast_to(sizes, arrivals.shape).astype(numpy.float64)
    frames = arrivals.shape[1]
    starts = numpy.empty_like(arrivals)
    free = numpy.zeros(arrivals.shape[0])
    most_words = numpy.zeros(arrivals.shape[0])
    most_headers = numpy.zeros(arrivals.shape[0])
    for frame in range(frames):
        arrival = arrivals[:, frame]
        held_words = sizes[:, frame].copy()
        held_headers = numpy.ones_like(arrival)
        for earlier in range(frame):
            start = starts[:, earlier] + RELEASE_NS
            size = sizes[:, earlier]
            waiting = arrival < start
            done = arrival >= start + DECODE_NS
            used = numpy.minimum(size, 1 + numpy.floor((arrival - start) / DECODE_NS * size))
            held_words += numpy.where(waiting, size, numpy.where(done, 0.0, size - used))
            held_headers += waiting
        most_words = numpy.maximum(most_words, held_words)
        most_headers = numpy.maximum(most_headers, held_headers)
        starts[:, frame] = numpy.maximum(arrival + START_CYCLES * CORE_NS, free)
        free = starts[:, frame] + DECODE_NS
    return most_words, most_headers


# Reported orders
def order_a():
    first = [1 if channel % 4 == 2 else (14 if channel < 20 else 13) for channel in range(CHANNELS)]
    second = [20 if channel in (18, 22, 26, 30) else 1 for channel in range(CHANNELS)]
    return [first, second] * 6, STRIPED


def order_b():
    late = [13] * 9 + [14] * 15 + [1] * 8
    early = [1] * 24 + [20] * 8
    return [late, early] * 6, BLOCKS


def order_c(block):
    sizes = [20 if 8 * block + 3 <= channel <= 8 * block + 7 else 1 for channel in range(CHANNELS)]
    return [sizes] * 12, BLOCKS


# Periods whose frames of channels 0 to 23 fill the period and end late
def late_period(last_sizes):
    sizes = []
    room = FRAME_WORDS - sum(size + 2 for size in last_sizes)
    for channel in range(OTHERS):
        size = min(LONGEST, room // (OTHERS - channel) - 2)
        sizes.append(size)
        room -= size + 2
    return sizes + list(last_sizes)


# Every placement of a slice's eight channels in the channel order
def placements():
    rows = numpy.arange(CHANNELS - LOCALS + 1, dtype=numpy.int8)[:, None]
    for column in range(1, LOCALS):
        last = rows[:, -1].astype(numpy.int64)
        counts = CHANNELS - LOCALS + column - last
        base = numpy.repeat(rows, counts, axis=0)
        offsets = numpy.arange(counts.sum()) - numpy.repeat(numpy.cumsum(counts) - counts, counts)
        following = numpy.repeat(last, counts) + 1 + offsets
        rows = numpy.hstack([base, following[:, None].astype(numpy.int8)])
    return rows


# Placements whose channels form at most a few runs
def run_placements(most_runs):
    rows = []
    for runs in range(1, most_runs + 1):
        for cuts in itertools.combinations(range(1, LOCALS), runs - 1):
            lengths = numpy.diff((0, *cuts, LOCALS))
            for gaps in itertools.product(range(OTHERS + 1), repeat=runs + 1):
                if sum(gaps) != OTHERS or any(gap == 0 for gap in gaps[1:-1]):
                    continue
                positions = []
                channel = 0
                for gap, length in zip(gaps, lengths):
                    channel += gap
                    positions += range(channel, channel + length)
                    channel += length
                rows.append(positions)
    return numpy.array(rows, dtype=numpy.int8)


# End cycles of a slice's frames in one period, the other frames shortest
# (early) or as long as the period allows, longest first (late)
def period_cycles(positions, own, number, late):
    own = numpy.asarray(own)
    others_before = positions.astype(numpy.int64) - numpy.arange(LOCALS)
    if late:
        room = FRAME_WORDS - (own + 2).sum()
        assert room >= 3 * OTHERS
        filler = numpy.minimum((LONGEST + 2) * others_before, room - 3 * (OTHERS - others_before))
    else:
        filler = 3 * others_before
    return number * PERIOD + 1 + numpy.cumsum(own + 2) + filler


def order_rows(positions, periods):
    cycles = [period_cycles(positions, own, number, late) for number, (late, own) in enumerate(periods)]
    sizes = numpy.concatenate([[words_of(payload) for payload in own] for _, own in periods])
    return numpy.hstack(cycles), sizes


# Worst backlog over every placement for a few period pairs
def placement_search(pairs, every, chunk=1 << 18):
    results = []
    for periods in pairs:
        words = numpy.zeros(0)
        headers = numpy.zeros(0)
        for begin in range(0, len(every), chunk):
            cycles, sizes = order_rows(every[begin:begin + chunk], periods)
            part_words, part_headers = backlog_rows(cycles, sizes)
            words = numpy.concatenate([words, part_words])
            headers = numpy.concatenate([headers, part_headers])
        results.append((int(words.max()), every[words.argmax()].tolist(), int(headers.max()), every[headers.argmax()].tolist()))
    return results


# Slice frame sizes: the first few shortest, the rest all one size
def patterns():
    shapes = set()
    for shortest in range(LOCALS + 1):
        for payload in range(SHORTEST, LONGEST + 1):
            shapes.add(tuple([SHORTEST] * shortest + [payload] * (LOCALS - shortest)))
    return sorted(shapes)


# Worst backlog over pairs of period patterns, the slice's channels adjacent
def pattern_search(chunk=1 << 16):
    shapes = numpy.array(patterns())
    adjacent = numpy.array([range(first, first + LOCALS) for first in range(OTHERS + 1)])
    late, early, first = numpy.meshgrid(numpy.arange(len(shapes)), numpy.arange(len(shapes)),
                                        numpy.arange(len(adjacent)), indexing="ij")
    late, early, first = late.ravel(), early.ravel(), first.ravel()
    words = numpy.zeros(len(late))
    headers = numpy.zeros(len(late))
    for begin in range(0, len(late), chunk):
        part = slice(begin, begin + chunk)
        own_late = shapes[late[part]]
        own_early = shapes[early[part]]
        others_before = adjacent[first[part]] - numpy.arange(LOCALS)
        room = FRAME_WORDS - (own_late + 2).sum(axis=1, keepdims=True)
        filler = numpy.minimum((LONGEST + 2) * others_before, room - 3 * (OTHERS - others_before))
        cycles = numpy.hstack([1 + numpy.cumsum(own_late + 2, axis=1) + filler,
                               PERIOD + 1 + numpy.cumsum(own_early + 2, axis=1) + 3 * others_before])
        sizes = (numpy.hstack([own_late, own_early]) + 1) // 2
        words[part], headers[part] = backlog_rows(cycles.astype(numpy.float64), sizes)
    worst_words = words.argmax()
    worst_headers = headers.argmax()
    return (len(shapes), len(late), int(words[worst_words]), shapes[late[worst_words]].tolist(),
            shapes[early[worst_words]].tolist(), int(first[worst_words]), int(headers[worst_headers]),
            shapes[late[worst_headers]].tolist(), shapes[early[worst_headers]].tolist(), int(first[worst_headers]))


# Random orders of three periods, sizes drawn towards the extremes
def random_search(count=200000, seed=1):
    generator = numpy.random.default_rng(seed)
    payloads = numpy.where(generator.random((count, 3, CHANNELS)) < 0.5,
                           generator.choice([1, 19, 20], (count, 3, CHANNELS)),
                           generator.integers(SHORTEST, LONGEST + 1, (count, 3, CHANNELS)))

    # Cut the largest frames until each period fits
    while True:
        excess = (payloads + 2).sum(axis=2) - FRAME_WORDS
        rows, periods = numpy.nonzero(excess > 0)
        if len(rows) == 0:
            break
        largest = payloads[rows, periods].argmax(axis=1)
        cut = numpy.minimum(excess[rows, periods], payloads[rows, periods, largest] - SHORTEST)
        payloads[rows, periods, largest] -= cut
    assert ((payloads + 2).sum(axis=2) <= FRAME_WORDS).all()
    positions = numpy.sort(numpy.argsort(generator.random((count, CHANNELS)), axis=1)[:, :LOCALS], axis=1)

    ends = numpy.arange(3)[None, :, None] * PERIOD + 1 + numpy.cumsum(payloads + 2, axis=2)
    pick = numpy.repeat(positions[:, None, :], 3, axis=1)
    cycles = numpy.take_along_axis(ends, pick, axis=2).reshape(count, 3 * LOCALS)
    sizes = numpy.take_along_axis((payloads + 1) // 2, pick, axis=2).reshape(count, 3 * LOCALS)
    words, headers = backlog_rows(cycles.astype(numpy.float64), sizes)
    return count, int(words.max()), int(headers.max())


# Least the queue can hold under any decoder that keeps each channel's frames
# in firing order and decodes at most two samples a cycle. Between the
# arrivals of two frames the decoder does at most two samples a cycle of the
# frames that arrived in between, and a frame frees no more words than the
# same channel's earlier frame has samples done. The words freed are then at
# most a fractional knapsack that takes the densest prefix of a channel's
# frames first.
def order_bound(frames):
    frames = sorted(frames)
    most = 0.0
    for first in range(len(frames)):
        for last in range(first, len(frames)):
            window = frames[first:last + 1]
            left = 2 * (window[-1][0] - window[0][0]) * LINK_NS / CORE_NS
            chains = {}
            for _, size, channel in window:
                chains.setdefault(channel, []).append(size)
            chains = list(chains.values())
            taken = [0] * len(chains)
            freed = 0.0
            while left > 0:
                best = None
                for index, chain in enumerate(chains):
                    for depth in range(taken[index] + 1, len(chain) + 1):
                        samples = 64 * (depth - taken[index])
                        density = sum(chain[taken[index]:depth]) / samples
                        if best is None or density > best[0]:
                            best = (density, index, depth, samples)
                if best is None:
                    break
                density, index, depth, samples = best
                step = min(samples, left)
                freed += density * step
                left -= step
                taken[index] = depth
            most = max(most, sum(size for _, size, _ in window) - freed)
    return math.ceil(most - 1e-9)


def slice_frames(periods, slice_of, slice_index):
    frames = []
    for number, sizes in enumerate(periods):
        cycle = number * PERIOD + 1
        for channel, payload in enumerate(sizes):
            cycle += payload + 2
            if slice_of[channel] == slice_index:
                frames.append((cycle, words_of(payload), channel))
    return frames


# Cells of a queue word and a header, shared out by stored bits
def queue_cells():
    words = BUILT_QUEUE[0] - SMALL_QUEUE[0]
    headers = BUILT_QUEUE[1] - SMALL_QUEUE[1]
    cells = BUILT_QUEUE[2] - SMALL_QUEUE[2]
    per_bit = cells / (128 * words + HEADER_BITS * headers)
    return 128 * per_bit, HEADER_BITS * per_bit


def main():
    orders = [
        ("equal codewords, L = 1 to 10, a slice's frames back to back",
         max((backlog([[bits] * 32] * 3, BLOCKS)[:2] for bits in range(1, 11)))),
        ("worst mix, striped map",
         max(backlog([[size if channel % 4 == 0 else 1 for channel in range(32)]] * 3, STRIPED)[:2] for size in range(1, 21))),
        ("worst mix, busy slice's frames back to back",
         max(backlog([[size] * 8 + [1] * 24] * 3, BLOCKS)[:2] for size in range(1, 21))),
        ("shortest frames late in one period and early in the next",
         backlog([[1] * 32, late_period([1] * 8), [1] * 32], BLOCKS)[:2]),
        ("three shortest frames, then five of P = 19, back to back",
         backlog([[1] * 3 + [19] * 5 + [1] * 24], BLOCKS)[:2]),
        ("shortest frames late in one period, then eight of P = 20 early in the next",
         backlog([[1] * 24 + [20] * 8, late_period([1] * 8), [1] * 24 + [20] * 8], BLOCKS)[:2]),
        ("shortest frames late in one period, then eight of P = 19 early in the next",
         backlog([[1] * 24 + [19] * 8, late_period([1] * 8), [1] * 24 + [19] * 8], BLOCKS)[:2]),
    ]
    for name, (words, headers) in orders:
        print(f"queue sizing: {words:3d} words {headers:3d} headers  {name}")

    # Run the reported orders against the queue as built
    reported = [("A", *order_a(), 2)] + [(f"C, b = {block}", *order_c(block), block) for block in (1, 2, 3)]
    reported.insert(1, ("B", *order_b(), 3))
    for name, periods, slice_of, busy in reported:
        words, headers, _ = backlog(periods, slice_of)
        drops = backlog(periods, slice_of, QUEUE_WORDS, QUEUE_HEADERS)[2]
        bound = order_bound(slice_frames(periods[:2], slice_of, busy))
        print(f"queue order {name}: {len(periods)} periods, {words} words {headers} headers in order of arrival, "
              f"{drops} drops at {QUEUE_WORDS} words and {QUEUE_HEADERS} headers, at least {bound} words in firing order")

    # Search placements for the shortest frames late, then frames of one size early
    # Every placement takes about ten minutes, so by default only those of up
    # to three runs of channels are searched.
    every = "--every-placement" in sys.argv
    rows = placements() if every else run_placements(3)
    print(f"queue search: {len(rows)} placements of a slice's channels ...")
    shortest = [SHORTEST] * LOCALS
    pairs = [[(True, shortest), (False, [payload] * LOCALS)] for payload in (SHORTEST, 19, LONGEST)]
    for periods, (words, word_at, headers, header_at) in zip(pairs, placement_search(pairs, rows)):
        print(f"queue search: late P = {periods[0][1][0]}, then early P = {periods[1][1][0]}: "
              f"{words} words (channels {word_at}), {headers} headers (channels {header_at})")

    # Search pairs of period patterns
    print("queue search: pairs of period patterns, a slice's channels adjacent ...")
    (shapes, count, words, word_late, word_early, word_first,
     headers, header_late, header_early, header_first) = pattern_search()
    print(f"queue search: {shapes} patterns a period, {count} orders: {words} words "
          f"(late {word_late}, early {word_early}, from channel {word_first}), {headers} headers "
          f"(late {header_late}, early {header_early}, from channel {header_first})")

    # Search random orders
    print("queue search: random orders ...")
    count, words, headers = random_search()
    print(f"queue search: {count} random orders of three periods: {words} words, {headers} headers")

    # Bound for any decoder that keeps firing order
    for payload in (19, LONGEST):
        periods = [late_period([SHORTEST] * LOCALS), [SHORTEST] * OTHERS + [payload] * LOCALS]
        bound = order_bound(slice_frames(periods, BLOCKS, 3))
        print(f"queue bound: late P = 1 then early P = {payload}, channels 24 to 31: at least {bound} words in firing order")

    # Estimate the queue that the cell limit allows
    word_cells, header_cells = queue_cells()
    room = CELL_LIMIT - BUILT_QUEUE[2]
    print(f"queue cells: about {word_cells:.0f} a word and {header_cells:.0f} a header (estimate), "
          f"{room} cells under the limit of {CELL_LIMIT}, so about {QUEUE_WORDS + int(room // word_cells)} words "
          f"at {QUEUE_HEADERS} headers")
    for words, headers in ((46, 16), (81, 16)):
        cells = BUILT_QUEUE[2] + (words - QUEUE_WORDS) * word_cells + (headers - QUEUE_HEADERS) * header_cells
        print(f"queue cells: {words} words and {headers} headers about {cells:.0f} cells (estimate)")


if __name__ == "__main__":
    main()
