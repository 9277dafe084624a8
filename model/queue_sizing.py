# Slice queue sizing by frame order

import itertools
import sys

import numpy

from timing import CORE_NS, FAST, LINK_NS, SLOW

PERIOD = 400
FRAME_WORDS = 400
CHANNELS = 32
LOCALS = 8
OTHERS = CHANNELS - LOCALS
SHORTEST = 1
LONGEST = 20
DECODE_CYCLES = 32
ARRIVE_CYCLES = SLOW.publish + SLOW.overhead + 1
START_CYCLES = 3
RELEASE_NS = SLOW.release * CORE_NS
SPREAD_NS = (SLOW.commit - FAST.commit) * LINK_NS + (SLOW.publish + SLOW.overhead - FAST.publish - FAST.overhead) * CORE_NS
STRIPED = [channel % 4 for channel in range(CHANNELS)]
BLOCKS = [channel // LOCALS for channel in range(CHANNELS)]

# Queue as built, and the 36-word flop queue for comparison
QUEUE_WORDS = 96
QUEUE_HEADERS = 16
FLOP_QUEUE_WORDS = 36
FIGURES = ("words", "words held whole", "headers", "headers held whole")


def words_of(payload):
    return (payload + 1) // 2


# Cycles that the unpacker spends on beats after a frame's last pair
# A padded frame has all its codewords in its first beat, and every later beat
# is discarded in a cycle of its own, the most that the frame format allows.
def discard_cycles(payload, padded):
    return words_of(payload) - 1 if padded else 0


# Words of a frame that the decoder has taken a given time after its header
# A dense frame's words go in step with its pairs. A padded frame's first beat
# goes at once and the others one a cycle after its last pair.
def words_taken(elapsed, size, discard):
    dense = numpy.minimum(size, 1 + numpy.floor(elapsed / (DECODE_CYCLES * CORE_NS) * size))
    if not numpy.any(discard):
        return dense
    padded = numpy.minimum(size, 1 + numpy.maximum(0, numpy.floor(elapsed / CORE_NS) - DECODE_CYCLES + 1))
    return numpy.where(discard > 0, padded, dense)


# Words and headers held when each frame arrives, the frame included
# A frame frees its header and words as the decoder takes them or, with whole
# set, only once the whole frame has been released, as the testbench counts them.
def backlog(periods, slice_of, words=None, headers=None, whole=False, padded=False):
    arrivals = {index: [] for index in range(4)}
    for number, sizes in enumerate(periods):
        cycle = number * PERIOD + 1
        for channel, payload in enumerate(sizes):
            cycle += payload + 2
            assert cycle <= number * PERIOD + 1 + FRAME_WORDS, f"period {number} holds more than {FRAME_WORDS} words"
            arrivals[slice_of[channel]].append((cycle * LINK_NS + ARRIVE_CYCLES * CORE_NS, words_of(payload),
                                                discard_cycles(payload, padded)))
    most_words = 0
    most_headers = 0
    drops = 0
    for frames in arrivals.values():
        taken = []
        decoder_free = 0.0
        for arrival, size, discard in frames:
            held_words = size
            held_headers = 1
            for start, end, frame_size, frame_discard in taken:
                if end + RELEASE_NS <= arrival:
                    continue
                if whole or start + RELEASE_NS > arrival:
                    held_words += frame_size
                    held_headers += 1
                else:
                    held_words += frame_size - int(words_taken(arrival - start - RELEASE_NS, frame_size, frame_discard))
            most_words = max(most_words, held_words)
            most_headers = max(most_headers, held_headers)
            if words is not None and (held_words > words or held_headers > headers):
                drops += 1
                continue
            start = max(arrival + START_CYCLES * CORE_NS, decoder_free)
            decoder_free = start + (DECODE_CYCLES + discard) * CORE_NS
            taken.append((start, decoder_free, size, discard))
    return most_words, most_headers, drops


# The same count for many orders of one slice at once, arrivals in link cycles,
# giving words and headers freed as taken and held whole
def backlog_rows(cycles, sizes, discards):
    arrivals = cycles * LINK_NS + ARRIVE_CYCLES * CORE_NS
    sizes = numpy.broadcast_to(sizes, arrivals.shape).astype(numpy.float64)
    discards = numpy.broadcast_to(discards, arrivals.shape).astype(numpy.float64)
    frames = arrivals.shape[1]
    starts = numpy.empty_like(arrivals)
    free = numpy.zeros(arrivals.shape[0])
    most_words = numpy.zeros(arrivals.shape[0])
    most_whole = numpy.zeros(arrivals.shape[0])
    most_headers = numpy.zeros(arrivals.shape[0])
    most_whole_headers = numpy.zeros(arrivals.shape[0])
    for frame in range(frames):
        arrival = arrivals[:, frame]
        held_words = sizes[:, frame].copy()
        held_whole = sizes[:, frame].copy()
        held_headers = numpy.ones_like(arrival)
        held_whole_headers = numpy.ones_like(arrival)
        for earlier in range(frame):
            start = starts[:, earlier] + RELEASE_NS
            size = sizes[:, earlier]
            discard = discards[:, earlier]
            waiting = arrival < start
            done = arrival >= start + (DECODE_CYCLES + discard) * CORE_NS
            used = words_taken(arrival - start, size, discard)
            held_words += numpy.where(waiting, size, numpy.where(done, 0.0, size - used))
            held_whole += numpy.where(done, 0.0, size)
            held_headers += waiting
            held_whole_headers += ~done
        most_words = numpy.maximum(most_words, held_words)
        most_whole = numpy.maximum(most_whole, held_whole)
        most_headers = numpy.maximum(most_headers, held_headers)
        most_whole_headers = numpy.maximum(most_whole_headers, held_whole_headers)
        starts[:, frame] = numpy.maximum(arrival + START_CYCLES * CORE_NS, free)
        free = starts[:, frame] + (DECODE_CYCLES + discards[:, frame]) * CORE_NS
    return most_words, most_whole, most_headers, most_whole_headers


# Orders of the queue-order run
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


# Worst pattern pairs of the search on slice 2, the frames before it filling the period
def order_d():
    late = [20] * 15 + [15] + [1] * 7 + [5] + [1] * 8
    early = [1] * 16 + [19] * 8 + [1] * 8
    return [late, early] * 6, BLOCKS


def order_e():
    late = [20] * 15 + [3] + [1] * 7 + [17] + [1] * 8
    early = [1] * 16 + [19] * 8 + [1] * 8
    return [late, early] * 6, BLOCKS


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
    payloads = numpy.concatenate([own for _, own in periods])
    return numpy.hstack(cycles), words_of(payloads)


# Worst backlog over every placement for a few period pairs
def placement_search(pairs, every, padded, chunk=1 << 18):
    results = []
    for periods in pairs:
        parts = []
        for begin in range(0, len(every), chunk):
            cycles, sizes = order_rows(every[begin:begin + chunk], periods)
            parts.append(backlog_rows(cycles, sizes, sizes - 1 if padded else 0))
        figures = [numpy.concatenate(column) for column in zip(*parts)]
        results.append([(int(figure.max()), every[figure.argmax()].tolist()) for figure in figures])
    return results


# Slice frame sizes: the first few shortest, the rest all one size
def patterns():
    shapes = set()
    for shortest in range(LOCALS + 1):
        for payload in range(SHORTEST, LONGEST + 1):
            shapes.add(tuple([SHORTEST] * shortest + [payload] * (LOCALS - shortest)))
    return sorted(shapes)


# Worst backlog over pairs of period patterns, the slice's channels adjacent
# With spread set, the late period's frames come at the slow paces and the
# early period's at the fast ones, and no frame overtakes the one before it.
def pattern_search(padded, spread, chunk=1 << 16):
    shapes = numpy.array(patterns())
    adjacent = numpy.array([range(first, first + LOCALS) for first in range(OTHERS + 1)])
    late, early, first = numpy.meshgrid(numpy.arange(len(shapes)), numpy.arange(len(shapes)),
                                        numpy.arange(len(adjacent)), indexing="ij")
    late, early, first = late.ravel(), early.ravel(), first.ravel()
    figures = numpy.zeros((4, len(late)))
    for begin in range(0, len(late), chunk):
        part = slice(begin, begin + chunk)
        own_late = shapes[late[part]]
        own_early = shapes[early[part]]
        others_before = adjacent[first[part]] - numpy.arange(LOCALS)
        room = FRAME_WORDS - (own_late + 2).sum(axis=1, keepdims=True)
        filler = numpy.minimum((LONGEST + 2) * others_before, room - 3 * (OTHERS - others_before))
        late_cycles = 1 + numpy.cumsum(own_late + 2, axis=1) + filler
        early_cycles = PERIOD + 1 + numpy.cumsum(own_early + 2, axis=1) + 3 * others_before
        if spread:
            early_cycles = early_cycles - SPREAD_NS / LINK_NS
        cycles = numpy.maximum.accumulate(numpy.hstack([late_cycles, early_cycles]).astype(numpy.float64), axis=1)
        sizes = words_of(numpy.hstack([own_late, own_early]))
        figures[:, part] = backlog_rows(cycles, sizes, sizes - 1 if padded else 0)
    worst = []
    for figure in figures:
        index = figure.argmax()
        worst.append((int(figure[index]), shapes[late[index]].tolist(), shapes[early[index]].tolist(), int(first[index])))
    return len(shapes), len(late), worst


# Random orders of three periods, sizes drawn towards the extremes
def random_search(padded, count=200000, seed=1):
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
    sizes = numpy.take_along_axis(words_of(payloads), pick, axis=2).reshape(count, 3 * LOCALS)
    figures = backlog_rows(cycles.astype(numpy.float64), sizes, sizes - 1 if padded else 0)
    return count, [int(figure.max()) for figure in figures]


def main():
    worst = numpy.zeros(4, dtype=int)
    orders = [
        ("equal codewords, L = 1 to 10, a slice's frames back to back",
         [([[bits] * 32] * 3, BLOCKS) for bits in range(1, 11)]),
        ("worst mix, striped map",
         [([[size if channel % 4 == 0 else 1 for channel in range(32)]] * 3, STRIPED) for size in range(1, 21)]),
        ("worst mix, busy slice's frames back to back",
         [([[size] * 8 + [1] * 24] * 3, BLOCKS) for size in range(1, 21)]),
        ("shortest frames late in one period and early in the next",
         [([[1] * 32, late_period([1] * 8), [1] * 32], BLOCKS)]),
        ("three shortest frames, then five of P = 19, back to back",
         [([[1] * 3 + [19] * 5 + [1] * 24], BLOCKS)]),
        ("shortest frames late in one period, then eight of P = 20 early in the next",
         [([[1] * 24 + [20] * 8, late_period([1] * 8), [1] * 24 + [20] * 8], BLOCKS)]),
        ("shortest frames late in one period, then eight of P = 19 early in the next",
         [([[1] * 24 + [19] * 8, late_period([1] * 8), [1] * 24 + [19] * 8], BLOCKS)]),
    ]
    print(f"queue sizing: periods of {FRAME_WORDS} frame words, codewords filling each payload")
    print("queue sizing: words and headers freed as taken, then held whole")
    for name, cases in orders:
        words, headers = max(backlog(periods, slice_of)[:2] for periods, slice_of in cases)
        whole_words, whole_headers = max(backlog(periods, slice_of, whole=True)[:2] for periods, slice_of in cases)
        print(f"queue sizing: {words:3d} {headers:3d}  {whole_words:3d} {whole_headers:3d}  {name}")

    # Run the orders of the queue-order run against the queue as built and the flop queue
    # The run's codewords fill each payload. The same orders with padded frames
    # follow.
    reported = [("A", *order_a()), ("B", *order_b())]
    reported += [(f"C{block}", *order_c(block)) for block in (1, 2, 3)]
    reported += [("D", *order_d()), ("E", *order_e())]
    for name, periods, slice_of in reported:
        words, headers, _ = backlog(periods, slice_of)
        whole_words, whole_headers, _ = backlog(periods, slice_of, whole=True)
        drops = [backlog(periods, slice_of, queue, QUEUE_HEADERS, whole)[2]
                 for queue in (QUEUE_WORDS, FLOP_QUEUE_WORDS) for whole in (False, True)]
        print(f"queue order {name}: {len(periods)} periods, {words} words {headers} headers, "
              f"held whole {whole_words} words {whole_headers} headers, "
              f"drops at {QUEUE_WORDS} words {drops[0]} ({drops[1]} held whole), "
              f"at {FLOP_QUEUE_WORDS} words {drops[2]} ({drops[3]} held whole)")
    for name, periods, slice_of in reported:
        words, headers, _ = backlog(periods, slice_of, padded=True)
        whole_words, whole_headers, _ = backlog(periods, slice_of, whole=True, padded=True)
        drops = [backlog(periods, slice_of, QUEUE_WORDS, QUEUE_HEADERS, whole, True)[2] for whole in (False, True)]
        print(f"queue order {name} padded: {words} words {headers} headers, "
              f"held whole {whole_words} words {whole_headers} headers, "
              f"drops at {QUEUE_WORDS} words {drops[0]} ({drops[1]} held whole)")

    # Search placements for the shortest frames late, then frames of one size early
    # Every placement takes about nine minutes, so by default only those of up
    # to three runs of channels are searched.
    every = "--every-placement" in sys.argv
    rows = placements() if every else run_placements(3)
    shortest = [SHORTEST] * LOCALS
    pairs = [[(True, shortest), (False, [payload] * LOCALS)] for payload in (SHORTEST, 19, LONGEST)]
    for padded in (False, True):
        kind = "padded" if padded else "dense"
        print(f"queue search: {len(rows)} placements of a slice's channels, {kind} frames ...")
        for periods, found in zip(pairs, placement_search(pairs, rows, padded)):
            text = ", ".join(f"{figure} {name} (channels {at})" for name, (figure, at) in zip(FIGURES, found))
            print(f"queue search: late P = {periods[0][1][0]}, then early P = {periods[1][1][0]}: {text}")
            worst = numpy.maximum(worst, [figure for figure, _ in found])

    # Search pairs of period patterns
    for padded, spread in ((False, False), (True, False), (True, True)):
        kind = ("padded" if padded else "dense") + (" frames, arrivals spread" if spread else " frames")
        print(f"queue search: pairs of period patterns, a slice's channels adjacent, {kind} ...")
        shapes, count, found = pattern_search(padded, spread)
        print(f"queue search: {shapes} patterns a period, {count} orders")
        for name, (figure, late, early, first) in zip(FIGURES, found):
            print(f"queue search: {figure} {name} (late {late}, early {early}, from channel {first})")
        worst = numpy.maximum(worst, [figure for figure, _, _, _ in found])

    # Search random orders
    for padded in (False, True):
        kind = "padded" if padded else "dense"
        print(f"queue search: random orders, {kind} frames ...")
        count, found = random_search(padded)
        text = ", ".join(f"{figure} {name}" for name, figure in zip(FIGURES, found))
        print(f"queue search: {count} random orders of three periods: {text}")
        worst = numpy.maximum(worst, found)

    # Compare the worst found with the queue as built
    print(f"queue bound: {worst[0]} words and {worst[2]} headers taken as decoded, {worst[1]} and {worst[3]} held whole, "
          f"{QUEUE_WORDS - worst[1]} words and {QUEUE_HEADERS - worst[3]} headers under the queue as built")


if __name__ == "__main__":
    main()
