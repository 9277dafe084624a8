# Slice queue sizing by frame order
# Prints the words and headers that the largest backlog of each frame order of
# the plan's buffer sizing needs. A frame of P payload words takes P + 2 link
# words and ceil(P/2) queue words and is decoded in 32 core cycles. The
# publish, header and credit-return delays are the slow paces of timing.py.

import math

from timing import CORE_NS, LINK_NS, SLOW

PERIOD = 400
DECODE_NS = 32 * CORE_NS
ARRIVE_CYCLES = SLOW.publish + SLOW.overhead + 1
START_CYCLES = 3
STRIPED = [channel % 4 for channel in range(32)]
BLOCKS = [channel // 8 for channel in range(32)]


# Words and headers held when each frame arrives, the frame included
def backlog(periods, slice_of, words=None, headers=None):
    arrivals = {index: [] for index in range(4)}
    for number, sizes in enumerate(periods):
        cycle = number * PERIOD + 1
        for channel, payload in enumerate(sizes):
            cycle += payload + 2
            assert cycle <= (number + 1) * PERIOD, f"period {number} holds more than {PERIOD} words"
            arrivals[slice_of[channel]].append((cycle * LINK_NS + ARRIVE_CYCLES * CORE_NS, (payload + 1) // 2))
    release = SLOW.release * CORE_NS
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
                if end + release <= arrival:
                    continue
                if start + release > arrival:
                    held_words += frame_size
                    held_headers += 1
                else:
                    used = min(frame_size, 1 + math.floor((arrival - start - release) / DECODE_NS * frame_size))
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


# Periods whose frames of channels 0 to 23 fill the period and end late
def late_period(last_sizes):
    sizes = []
    room = PERIOD - 1 - sum(size + 2 for size in last_sizes)
    for channel in range(24):
        size = min(20, room // (24 - channel) - 2)
        sizes.append(size)
        room -= size + 2
    return sizes + list(last_sizes)


def main():
    escapes = [16] + [1 if channel % 4 == 2 else 20 for channel in range(1, 16)]
    escapes += [20 if channel % 4 == 2 else 1 for channel in range(16, 32)]
    worst_busy = [13 if channel % 4 == 2 else 1 for channel in range(32)]
    orders = [
        ("equal codewords, L = 1 to 10, a slice's frames back to back",
         max((backlog([[bits] * 32] * 3, BLOCKS)[:2] for bits in range(1, 11)))),
        ("worst mix, striped map",
         max(backlog([[size if channel % 4 == 0 else 1 for channel in range(32)]] * 3, STRIPED)[:2] for size in range(1, 21))),
        ("worst mix, busy slice's frames back to back",
         max(backlog([[size] * 8 + [1] * 24] * 3, BLOCKS)[:2] for size in range(1, 21))),
        ("escapes late on slice 2, then the worst mix at P = 13, striped map",
         backlog([escapes, worst_busy] * 12, STRIPED)[:2]),
        ("shortest frames late in one period and early in the next",
         backlog([[1] * 32, late_period([1] * 8), [1] * 32], BLOCKS)[:2]),
        ("three shortest frames, then five of P = 19, back to back",
         backlog([[1] * 3 + [19] * 5 + [1] * 24], BLOCKS)[:2]),
        ("shortest frames late in one period, then eight of P = 20 early in the next",
         backlog([[1] * 24 + [20] * 8, late_period([1] * 8), [1] * 24 + [20] * 8], BLOCKS)[:2]),
    ]
    for name, (words, headers) in orders:
        print(f"queue sizing: {words:3d} words {headers:3d} headers  {name}")


if __name__ == "__main__":
    main()
