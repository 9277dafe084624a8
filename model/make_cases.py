#!/usr/bin/env python3
# Case generator of the link decompressor benches

import os
import shutil
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import timing
from case_files import write_hex
from dcmp_model import (CHANNELS, HEADER_CREDITS, MASK16, SLICES, STATUS_LOCK, Probe, codeword_length,
                        depth_usable, quotients_for, top_quotient, unpack_header)
from slice_case import SliceCase
from top_case import STALL_CAPACITY, TopCase

ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

DROP_COUNTERS = ["FIFO_OVERFLOW", "QUEUE_DROP", "BIST_DROP", "CRC_FAIL", "HEADER_FAIL"]
ALL_COUNTERS = DROP_COUNTERS + ["LOCK_LOSS", "CONTINUITY", "SUPPRESSED", "FRAMES"]

# Line depths of the registers run
# Bits 31:11 are not part of the depth, so 0xC00 stores 1,024, 0xFFFFF804 stores 4 and 0x800 is refused as 0.
DEPTH_WRITES = [0, 1, 3, 4, 5, 1020, 1021, 1024, 1025, 1028, 2044, 2047, 0xC00, 0xFFFFF804, 0x800]


# One frame per channel at one depth, in channel order
def send_round(case, channels, depth, count, key, k, average, new_firing, escapes=0, gaps=None):
    frames = []
    for position, channel in enumerate(channels):
        if new_firing:
            case.probe.next_firing(channel)
        quotients = quotients_for(case.rng, count, k, average, escapes)
        frame = case.probe.frame(channel, depth, count, key, k, quotients)
        frames.append(case.send(frame))
        if gaps and gaps(position):
            case.gap_words(gaps(position))
    return frames


def backlog(case):
    leads = []
    for link_pace, slice_pace in ((timing.FAST, timing.FAST), (timing.SLOW, timing.SLOW),
                                  (timing.SLOW, timing.FAST), (timing.FAST, timing.SLOW)):
        times = timing.schedule(case.shape, link_pace, slice_pace)
        leads.append(timing.backlog_lead(case.shape, times))
    return min(leads)


def top_workload():
    case = TopCase("workload", 11, (0, 3, 1, 4))
    case.write(10, "LINE_DEPTH", 64)
    case.link.fill_until(300)
    send_round(case, range(CHANNELS), 0, 64, True, 2, 4.0, True)
    for period in range(1, 10):
        send_round(case, range(CHANNELS), 0, 64, False, 3, 5.5, True,
                   gaps=lambda position: 1 if position % 3 == 2 else 0)
    case.prepare()
    lead = backlog(case)
    assert lead >= 8, f"workload: a slice may starve (lead {lead:.1f} cycles)"
    case.notes.append(f"each slice holds its next header at least {lead:.1f} core cycles ahead")
    case.final_reads(ALL_COUNTERS)
    case.complete()
    return case


def top_realtime():
    case = TopCase("realtime", 12, (2, 0, 4, 1))

    # The striped load sends frames of 20 words nearly back to back, which the slow pace
    # would leave unread for longer than the link FIFO holds them
    case.fifo_fast_only = True
    case.write(10, "LINE_DEPTH", 128)
    loads = ["key6", "key6", "6", "6", "8", "8", "10.5", "10.5", "uneven", "uneven"]
    for period, load in enumerate(loads):
        case.link.fill_until(300 + 400 * period)
        depth = 64 * (period % 2)
        for channel in range(CHANNELS):
            if depth == 0:
                case.probe.next_firing(channel)
            if load in ("key6", "6"):
                k, average = 3, 6.0
            elif load == "8":
                k, average = 5, 8.0
            elif load == "10.5":
                k, average = (7, 9.75) if channel % 2 == 0 else (8, 11.0)
            else:
                k, average = 4, 7.0
            if load == "uneven" and channel % 4 == 0:
                k = case.rng.randrange(12)
                quotients = [4] * 64
            else:
                quotients = quotients_for(case.rng, 64, k, average)
            case.send(case.probe.frame(channel, depth, 64, load == "key6", k, quotients))
    uneven_end = case.link.cycle
    case.gap_words(200)
    case.write(case.link.cycle, "LINE_DEPTH", 1024)
    case.gap_words(200)
    striped_load(case)
    case.gap_words(400)
    case.read(case.link.cycle, "QUEUE_DROP")
    case.gap_words(200)
    block_load(case)
    case.prepare()
    words = {load: [] for load in loads}
    for placement in case.link.placements:
        if placement.first_cycle < uneven_end:
            period = (placement.first_cycle - 300) // 400
            words[loads[period]].append(placement.frame)
    for load in ("6", "8", "10.5", "uneven"):
        frames = words[load]
        bits = sum(frame.bits for frame in frames) / sum(frame.count for frame in frames)
        length = sum(len(frame.payload) + 2 for frame in frames) / 2
        case.notes.append(f"load {load}: {bits:.2f} bits a codeword, {length:.0f} link words a period")
    case.final_reads(ALL_COUNTERS)
    case.complete()
    return case


# One frame per channel in channel order, each period 400 link cycles from its first header
def real_time_period(case, plans):
    start = case.link.cycle
    for channel, (depth, key, k, quotients) in enumerate(plans):
        if depth == 0:
            case.probe.next_firing(channel)
        case.send(case.probe.frame(channel, depth, 64, key, k, quotients))
    used = case.link.cycle - start
    assert used <= 400, f"{case.name}: a period takes {used} link cycles"
    case.link.fill_until(start + 400)
    return used


# Striped map, line depth 1024: periods of 396 and 192 words alternate, and slice 2 carries the
# heaviest frames at the end of the long period and its own long frames first in the short one
def striped_load(case):
    escapes = [4] * 64
    widest = [0] * 64
    longest = {}
    for pair in range(12):
        for kind in ("long", "short"):
            period = 2 * pair + (kind == "short")
            depth = (period % 16) * 64
            key = period < 16
            plans = []
            for channel in range(CHANNELS):
                if kind == "short":
                    words = 13 if channel % 4 == 2 else 1
                elif channel % 4 == 2:
                    words = 1 if channel < 16 else 20
                elif channel == 0:
                    words = 16
                else:
                    words = 20 if channel < 16 else 1
                if words == 20:
                    plans.append((depth, key, case.rng.randrange(12), escapes))
                elif words == 16:
                    plans.append((depth, key, 15, widest))
                elif words == 13:
                    plans.append((depth, key, 12, widest))
                else:
                    plans.append((depth, key, 0, widest))
            used = real_time_period(case, plans)
            longest[kind] = max(longest.get(kind, 0), used)
            assert kind == "short" or used >= 396
    case.notes.append(f"striped load: {longest['long']} and {longest['short']} link cycles in the long and "
                      "short periods of 400")


# Map of eight channels to a slice, then key firings whose codewords are all 10 or all 9 bits
def block_load(case):
    for channel in range(CHANNELS):
        case.write(case.link.cycle, 0x20 + channel, (channel // 8) << 3 | channel % 8, window=70)
        case.gap_words(70)
    case.gap_words(200)
    for period in range(12):
        k = 9 if period % 2 == 0 else 8
        plans = [(period * 64, True, k, [0] * 64) for _ in range(CHANNELS)]
        used = real_time_period(case, plans)
        assert used >= 32 * (2 + k + 1)


# Key frames of 64 samples in P payload words: 64 codewords of P bits, or escapes for P = 20
# P = 17 to 19 mix codewords of 13 bits at k = 12 with as many escapes of 20 bits as P words hold.
def sized_plan(words):
    if words == 20:
        return 0, True, 0, [4] * 64
    if words <= 16:
        return 0, True, words - 1, [0] * 64
    escapes = (64 * words - 13 * 64) // 7
    return 0, True, 12, [4] * escapes + [0] * (64 - escapes)


# Frame orders of the plan's buffer sizing that need the most queue
# Every frame is a key frame of a new firing at depth 0, so a dropped frame costs only its own samples.
# Each order ends with a spaced round of every channel, which shows a dropped last frame before the
# QUEUE_DROP read of that order.
def top_queue_orders():
    case = TopCase("queue_orders", 24, (1, 3, 0, 4))
    case.queue_room_required = True

    # Runs of frames of one payload word come back to back, which the slow pace would leave unread
    # for longer than the link FIFO holds them
    case.fifo_fast_only = True
    case.write(10, "LINE_DEPTH", 64)
    case.link.fill_until(300)
    orders = []

    def spaced_round():
        for channel in range(CHANNELS):
            case.probe.next_firing(channel)
            case.send(case.probe.frame(channel, 0, 64, True, 0, [0] * 64))
            case.gap_words(10)

    # Send the periods back to back, one marker at most in each
    def run_order(name, periods):
        first = len(case.link.placements)
        for sizes in periods:
            start = len(case.link.placements)
            words = sum(size + 2 for size in sizes)
            assert words <= 399, f"order {name}: a period of {words} words"
            used = real_time_period(case, [sized_plan(size) for size in sizes])
            assert used in (words, words + 1), f"order {name}: {words} words take {used} link cycles"
            sent = [len(placement.frame.payload) for placement in case.link.placements[start:]]
            assert sent == list(sizes), f"order {name}: payloads of {sent} words for {list(sizes)}"
        spaced_round()
        case.gap_words(400)
        case.read(case.link.cycle, "QUEUE_DROP")
        case.write(case.link.cycle + 130, "QUEUE_DROP", 0)
        case.gap_words(300)
        numbers = {placement.frame.number for placement in case.link.placements[first:]}
        orders.append((name, numbers))

    # Striped map: long frames early in one period, escapes of slice 2 late in the next
    long_period = [1 if channel % 4 == 2 else (14 if channel < 20 else 13) for channel in range(CHANNELS)]
    short_period = [20 if channel in (18, 22, 26, 30) else 1 for channel in range(CHANNELS)]
    assert sum(words + 2 for words in long_period) == 399 and sum(words + 2 for words in short_period) == 172
    run_order("A", [long_period, short_period] * 6)

    # Channel c on slice c div 8, local channel c mod 8, each started with a key firing
    for channel in range(CHANNELS):
        case.write(case.link.cycle, 0x20 + channel, (channel // 8) << 3 | channel % 8, window=70)
        case.gap_words(70)
    case.gap_words(200)
    spaced_round()
    case.gap_words(300)

    # Long frames of slices 0 to 2 fill one period, escapes of slice 3 follow the next one's short frames
    long_period = [13 if channel <= 8 else (14 if channel <= 23 else 1) for channel in range(CHANNELS)]
    short_period = [1 if channel <= 23 else 20 for channel in range(CHANNELS)]
    assert sum(words + 2 for words in long_period) == 399 and sum(words + 2 for words in short_period) == 248
    run_order("B", [long_period, short_period] * 6)

    # Three short frames of one slice, then its other five as escapes, back to back
    for block in (1, 2, 3):
        sizes = [20 if channel // 8 == block and channel % 8 >= 3 else 1 for channel in range(CHANNELS)]
        assert sum(words + 2 for words in sizes) == 191
        run_order(f"C{block}", [sizes] * 12)

    # Slice 2's shortest frames and one of P = 5 end a full period, its frames of P = 19 open the next
    long_period = [20] * 15 + [15] + [1] * 7 + [5] + [1] * 8
    short_period = [1] * 16 + [19] * 8 + [1] * 8
    assert sum(words + 2 for words in long_period) == 399 and sum(words + 2 for words in short_period) == 240
    run_order("D", [long_period, short_period] * 6)

    # The same with P = 17 last in the full period, the worst order when a frame's words are held until
    # it is released
    long_period = [20] * 15 + [3] + [1] * 7 + [17] + [1] * 8
    assert sum(words + 2 for words in long_period) == 399
    run_order("E", [long_period, short_period] * 6)
    case.prepare()

    # Demand of each order on its slices' queues by the timing bounds, the arriving frame included
    for name, numbers in orders:
        demands = [demand for number, demand in zip(case.numbers, case.queue_demand) if number in numbers]
        case.notes.append(f"order {name}: {len(numbers)} frames, queue demand up to "
                          f"{max(words for words, _ in demands)} words and "
                          f"{max(headers for _, headers in demands)} headers")
    case.final_reads(ALL_COUNTERS)
    case.complete()
    return case


def mixed_quotients(rng, count, k, style):
    escape = (4 << k) <= 0xFFFF
    short = top_quotient(k) + 1
    if style == "escapes" and escape:
        return [4] * count
    if style == "alternate" and escape:
        return [4 if index % 2 == 0 else rng.randrange(short) for index in range(count)]
    if style == "pairs" and escape:
        return [4 if (index // 2) % 2 == 0 else rng.randrange(short) for index in range(count)]
    choices = list(range(short)) + ([4] if escape else [])
    return [rng.choice(choices) for index in range(count)]


def top_escapes():
    case = TopCase("escapes", 13, (0, 4, 2, 1), gap_chance=0.04)
    case.write(10, "LINE_DEPTH", 128)
    case.link.fill_until(300)
    pairs = [(0, 4), (9, 13), (18, 22), (27, 31)]
    styles = ["escapes", "alternate", "pairs", "mixed"]
    plans = ["key", "pred", "pred", "pred", "key", "pred"]

    # The first frame carries the marker code in a payload lane, sent while locked
    marker_frame = True
    for firing, plan in enumerate(plans):
        order = []
        if firing % 2 == 0:
            for depth in (0, 64):
                for first, second in pairs:
                    order += [(first, depth), (second, depth)]
        else:
            for side in (0, 1):
                for pair in pairs:
                    order += [(pair[side], 0), (pair[side], 64)]
        for position, (channel, depth) in enumerate(order):
            if depth == 0:
                case.probe.next_firing(channel)
            k = (firing * 16 + position) % 16
            style = styles[(firing + position) % 4]
            if marker_frame:
                mapped = [case.rng.randint(4, 0xFFFF) for _ in range(64)]
                mapped[3] = 0xC3A5
                frame = case.probe.frame(channel, depth, 64, plan == "key", 0, mapped=mapped)
                assert frame.payload[1] & 0xFFFF == 0xC3A5
                marker_frame = False
            else:
                quotients = mixed_quotients(case.rng, 64, k, style)
                frame = case.probe.frame(channel, depth, 64, plan == "key", k, quotients)
            case.send(frame)
        if firing == 2:
            stall_end = case.link.cycle

    # Stall every slice's output in short bursts through the first three firings
    cycle = 320
    while cycle < stall_end:
        low = case.rng.randint(1, 6)
        case.stall(range(SLICES), cycle, cycle + low)
        cycle += low + case.rng.randint(1, 8)

    # Line of eight samples: the next firing reads what the last one wrote
    case.gap_words(40)
    line_change = case.link.cycle + 150
    case.write(line_change, "LINE_DEPTH", 8)
    case.link.fill_until(line_change + 300)
    channels = [channel for pair in pairs for channel in pair]
    for channel in channels:
        case.probe.next_firing(channel)
        case.send(case.probe.frame(channel, 0, 8, True, 2, [4] * 8))
        case.gap_words(2)
    for repeat in range(4):
        for channel in channels:
            for _ in range(2):
                case.probe.next_firing(channel)
                k = case.rng.randrange(12)
                quotients = mixed_quotients(case.rng, 8, k, styles[repeat])
                case.send(case.probe.frame(channel, 0, 8, False, k, quotients))
                case.gap_words(2)

    # Send each channel four times back to back, so that every firing reads the words still being written
    for channel in channels:
        for _ in range(4):
            case.probe.next_firing(channel)
            case.send(case.probe.frame(channel, 0, 8, False, 1, quotients_for(case.rng, 8, 1, 3.0)))
        case.gap_words(16)
    case.prepare()
    case.final_reads(ALL_COUNTERS)
    case.complete()
    return case


def top_errors():
    case = TopCase("errors", 14, (1, 4, 0, 2))
    case.write(10, "LINE_DEPTH", 64)
    case.link.fill_until(300)
    damaged = {1: {5: "crc", 18: "header"}}

    # Full link rate until the lane stream passes its third marker
    period = 0
    loss_armed = False
    while True:
        key = period % 3 == 0 and period < 6
        for channel in range(CHANNELS):
            case.probe.next_firing(channel)
            damage = damaged.get(period, {}).get(channel, "")
            quotients = quotients_for(case.rng, 64, 6, 8.5)
            frame = case.probe.frame(channel, 0, 64, key, 6, quotients, damage=damage,
                                     damage_bit=case.rng.randrange(64 * 9))
            if not loss_armed and len(case.link.streams[0].words) + 11 > 2048:
                case.link.drop_next_marker = 2
                loss_armed = True
            case.send(frame)
        period += 1
        if len(case.link.streams[0].words) > 4096 + 64:
            break
    assert any(placement.first_index < 2048 < placement.last_index for placement in case.link.placements)

    # After the relock: one predicted period more, a key firing, a predicted firing
    for key in (False, True, False):
        send_round(case, range(CHANNELS), 0, 64, key, 6, 8.5, True)
    case.lose_indices(0, 2048, 4096)
    case.gap_words(100)
    lose_256_firings(case, 21, damage="crc")
    case.gap_words(100)
    skip_256_firings(case, 3, 7)
    case.prepare()
    case.final_reads(ALL_COUNTERS, clear=True)
    case.complete()
    return case


# A key and four predicted firings of one channel, 256 firings that it loses, then three predicted firings
# The three follow the last delivered firing by number and depth, so only the loss can suppress them.
def lose_256_firings(case, channel, damage="", hold=None):
    def firing(key, **options):
        case.probe.next_firing(channel)
        mapped = [case.rng.randrange(2) for _ in range(64)]
        frame = case.probe.frame(channel, 0, 64, key, 1, mapped=mapped, **options)
        case.send(frame)
        case.gap_words(2)
        return frame

    for key in (True, False, False, False, False):
        delivered = firing(key)
    if hold is not None:
        hold()
    lost = [firing(False, damage=damage, damage_bit=case.rng.randrange(128)) for _ in range(256)]
    assert all(len(frame.payload) == 2 for frame in lost)
    assert case.probe.line[channel][:64] != delivered.samples
    case.gap_words(60 if hold is None else 1200)
    after = [firing(False) for _ in range(3)]
    assert after[0].header.firing == (delivered.header.firing + 1) & 0xFF
    case.notes.append(f"channel {channel} loses firings {lost[0].header.firing} to {lost[-1].header.firing} "
                      f"(256 frames, {damage or 'queue room'})")
    return lost


# A key and four predicted firings of one channel, then 256 firings that the hunting framer skips
# Each skipped frame has a broken CRC-8 and directly follows a frame of another channel that fails its
# CRC-32, so the framer is hunting and counts nothing. The three predicted firings that follow seem to
# continue by number and depth, so only the skipped words can suppress them until the next key firing.
def skip_256_firings(case, channel, failing):
    def firing(number, key, gap=2, **options):
        case.probe.next_firing(number)
        mapped = [case.rng.randrange(2) for _ in range(64)]
        frame = case.probe.frame(number, 0, 64, key, 1, mapped=mapped, **options)
        case.send(frame)
        case.gap_words(gap)
        return frame

    for key in (True, False, False, False, False):
        delivered = firing(channel, key)
    firing(failing, True)
    skipped = []
    for _ in range(256):
        firing(failing, False, gap=0, damage="crc", damage_bit=case.rng.randrange(128))
        frame = firing(channel, False, gap=20, damage="crc8", damage_bit=case.rng.randrange(8))
        assert all(unpack_header(word) is None for word in frame.link_words())
        skipped.append(frame)
    assert case.probe.line[channel][:64] != delivered.samples
    case.gap_words(60)
    after = [firing(channel, False) for _ in range(3)]
    assert after[0].header.firing == (delivered.header.firing + 1) & 0xFF
    case.gap_words(20)
    firing(channel, True)
    firing(channel, False)
    case.notes.append(f"channel {channel} has firings {skipped[0].header.firing} to {skipped[-1].header.firing} "
                      f"skipped while hunting after CRC-32 failures of channel {failing} (256 frames)")
    return skipped


def top_ready_stall():
    case = TopCase("ready_stall", 15, (3, 0, 1, 2))
    case.write(10, "LINE_DEPTH", 64)
    stalled = 2
    plan = ["key", "pred", "pred", "gap", "pred", "key", "pred", "short", "short", "short", "gap", "long key",
            "long", "gap", "gap", "key", "pred", "pred"]
    start = 300
    for period, kind in enumerate(plan):
        case.link.fill_until(start + 400 * period)
        if period == 1:
            case.stall(stalled, case.link.cycle + 60, start + 400 * 3)

        # Hold every slice while frames of one payload word use up its header credits, and later while two
        # rounds of frames of 14 payload words, the first a key firing, use up its word credits
        holds = {7: 1100, 11: 1100}
        if period in holds:
            case.stall(range(SLICES), case.link.cycle + 20, case.link.cycle + holds[period])

        # Halve every slice's output rate for a period, so that segments start with the output full
        if period == len(plan) - 1:
            cycle = case.link.cycle + 20
            while cycle < case.link.cycle + 380:
                case.stall(range(SLICES), cycle, cycle + 2)
                cycle += 4
        if kind == "gap":
            continue
        if kind == "short":
            send_round(case, range(CHANNELS), 0, 64, False, 0, 1.0, True, gaps=lambda position: 3)
        elif kind.startswith("long"):
            send_round(case, range(CHANNELS), 0, 64, kind == "long key", 12, 14.0, True)
        else:
            send_round(case, range(CHANNELS), 0, 64, kind == "key", 5, 8.0, True)

    # Hold slice 1 with its queue full of key frames of channel 13, then drop 256 firings of channel 9
    case.gap_words(600)

    def hold():
        case.gap_words(200)
        begin = case.link.cycle
        for _ in range(STALL_CAPACITY):
            send_round(case, [13], 0, 64, True, 1, 2.0, True, gaps=lambda position: 2)
        case.stall(1, begin - 20, case.link.cycle + 256 * 6 + 60)

    lose_256_firings(case, 9, hold=hold)
    case.prepare()
    case.final_reads(ALL_COUNTERS, clear=True)
    case.complete()
    return case


def top_reset_link():
    case = TopCase("reset_link", 16, (0, 2, 4, 1))
    case.write(10, "LINE_DEPTH", 64)
    start = 300
    for period, kind in enumerate(["key", "pred", "pred", "key", "pred", "key", "pred"]):
        case.link.fill_until(start + 400 * period)

        # Reset the link for two cycles while the core side is idle, then send after two idle words
        if period == 5:
            case.link.fill_until(case.link.cycle + 13)
            case.link_reset(2, (4, 0, 2, 1), lost_markers=True)
            case.gap_words(2)
        for channel in range(CHANNELS):
            case.probe.next_firing(channel)
            quotients = quotients_for(case.rng, 64, 5, 8.0)
            frame = case.probe.frame(channel, 0, 64, kind == "key", 5, quotients)
            if period == 2 and channel == 12:
                # Cut this frame with the reset, then start a new lane stream
                case.send(frame, words=6)
                reset = case.link.cycle
                case.lose_unfinished(0, reset)
                case.link_reset(20, (3, 1, 0, 4), lost_markers=True)

                # Leave out the lock bit, which returns with the new stream's first marker about as the read is taken
                case.read(reset, "STATUS", mask=0xFFFFFFFF & ~STATUS_LOCK, after="LINK_RESET")
                case.read(case.link.cycle, "LOCK_LOSS")
                continue
            case.send(frame)

            # Refuse depth 0 in mid-traffic
            if period == 1 and channel == 20:
                case.write(case.link.cycle, "LINE_DEPTH", 0)
                case.read(case.link.cycle, "STATUS")
    case.prepare()
    case.final_reads(ALL_COUNTERS + ["STATUS"])
    case.complete()
    return case


# Bench clocks at the rated core period: the clk_link edge of link cycle 0 and the first clk_core edge
LINK_PS = round(timing.LINK_NS * 1000)
CORE_PS = round(timing.CORE_NS * 1000)
BENCH_LINK_EDGE_PS = 246900
BENCH_CORE_EDGE_PS = 5555

# Phases of clk_core at the clk_link edge that takes a trailer's last lane (t0), as the time to the next
# clk_core edge: that of the fault seen with a link reset 80.7 ns after t0, and half a period less
PUBLISH_PHASES_PS = (6710, 2455)

# Resets from t0 + 60.25 ns to t0 + 96.25 ns in steps of 0.5 ns, which meet every clk_core phase four times
PUBLISH_RESETS_PS = range(60250, 96251, 500)


def next_core_edge(time_ps):
    periods = -(-(time_ps - BENCH_CORE_EDGE_PS) // CORE_PS)
    return BENCH_CORE_EDGE_PS + periods * CORE_PS


# Link resets while a commit is published and the frame being read crosses the link FIFO pointers' wrap
# Each episode brings the pointers to 57, sends frames of 20 payload words (entries 57 to 63 and 0 to 3)
# and 1 payload word back to back, resets the link a set time after the second one's trailer, and sends
# eight frames of 4 payload words after the relock.
def top_reset_publish():
    case = TopCase("reset_publish", 29, (0, 2, 4, 1))
    case.write(10, "LINE_DEPTH", 64)
    case.link.fill_until(300)
    skews = [(3, 1, 0, 4), (1, 4, 2, 0)]
    frames = 0
    entries = 0

    def send(words):
        nonlocal frames, entries
        channel = frames % CHANNELS
        case.probe.next_firing(channel)
        depth, key, k, quotients = sized_plan(words)
        frame = case.send(case.probe.frame(channel, depth, 64, key, k, quotients))
        assert len(frame.payload) == words
        frames += 1
        entries = (entries + timing.fifo_entries(words)) % 64

    # The first episode fills from pointer 0, later ones from the 24 entries after the relock
    fill = [10] * 8 + [16]
    episodes = 0
    for phase_ps in PUBLISH_PHASES_PS:
        for reset_ps in PUBLISH_RESETS_PS:
            # Delay the episode by the idle words that bring t0 nearest the phase
            stream = case.link.streams[-1]
            words = sum(size + 2 for size in fill) + 22 + 3
            trailer_index = len(stream.words) + words - 1
            trailer_cycle = case.link.cycle + words - 1 + max(stream.skews)

            def phase_error(idle):
                t0 = BENCH_LINK_EDGE_PS + (trailer_cycle + idle + 1) * LINK_PS
                return abs(next_core_edge(t0) - t0 - phase_ps)

            idle = min(range(17), key=phase_error)
            case.gap_words(idle)
            trailer_index += idle
            trailer_cycle += idle

            # Fill to pointer 57, then send the frame across the wrap and the one whose commit the reset meets
            for size in fill:
                send(size)
            assert entries == 57
            send(20)
            send(1)
            assert entries == 6

            # Reset the link from the clk_link edge 1.5 ns or more before the fall
            # The bench performs an event 1 ns after its edge, so the fall must come later.
            t0 = BENCH_LINK_EDGE_PS + (trailer_cycle + 1) * LINK_PS
            fall = t0 + reset_ps
            start = (fall - BENCH_LINK_EDGE_PS - 1500) // LINK_PS
            case.link.fill_until(start)
            assert case.link.output_cycle(len(case.link.streams) - 1, trailer_index) == trailer_cycle
            fall_ps = fall - BENCH_LINK_EDGE_PS - start * LINK_PS
            case.link_reset(13, skews[episodes % 2], fall_ps=fall_ps, core_ps=next_core_edge(fall) - fall)

            # Send eight frames with each header's last lane on the ninth clk_link edge after the release or later
            case.gap_words(6)
            entries = 0
            for _ in range(8):
                send(4)
            fill = [10] * 4 + [16]
            episodes += 1
    case.gap_words(200)
    case.notes.append(f"{episodes} link resets from t0 + {PUBLISH_RESETS_PS[0] / 1000} ns to "
                      f"t0 + {PUBLISH_RESETS_PS[-1] / 1000} ns at clk_core phases of "
                      f"{', '.join(str(phase / 1000) for phase in PUBLISH_PHASES_PS)} ns")
    case.prepare()
    case.final_reads(ALL_COUNTERS + ["STATUS"])
    case.complete()
    return case


def top_reset_core():
    case = TopCase("reset_core", 17, (4, 1, 3, 0))
    start = writes_cut_by_core_resets(case) + 300
    plan = [("key", 0), ("key", 64), ("pred", 0), ("pred", 64), ("key", 0), ("key", 64),
            ("pred", 0), ("pred", 64)]
    for period, (kind, depth) in enumerate(plan):
        case.link.fill_until(start + 400 * period + (400 if period >= 3 else 0))
        for channel in range(CHANNELS):
            if depth == 0:
                case.probe.next_firing(channel)
            quotients = quotients_for(case.rng, 64, 5, 8.0)
            case.send(case.probe.frame(channel, depth, 64, kind == "key", 5, quotients))
            # Reset during channel 9's frame, with the line depth write pending as it ends
            if period == 2 and channel == 9:
                reset = case.link.cycle - 6
                case.core_reset(reset, 30)
                case.write(reset + 2, "LINE_DEPTH", 128, window=160)
            # Hold the traffic until the write has taken effect
            if period == 2 and channel == 10:
                case.link.fill_until(reset + 400)

            # Refuse depth 1,028 inside a key firing
            # The predicted firings that follow are sent only while the line depth stays at 128.
            if period == 5 and channel == 15:
                case.write(case.link.cycle, "LINE_DEPTH", 1028)
                case.read(case.link.cycle, "STATUS")
    case.prepare()
    case.final_reads(ALL_COUNTERS + ["STATUS"])
    case.complete()
    return case


# Core resets that fall 3 to 4 register periods after the clk_reg edge raising a write, held 100 to 300 ns
# The write is not acknowledged before the reset, so the core performs it after the reset, whether or not
# it did before, and the register reads back the written value. The last write sets the traffic's line depth.
def writes_cut_by_core_resets(case):
    writes = [(0x20 + 7, 0x1A), ("LINE_DEPTH", 64), (0x20 + 22, 0x0B), ("LINE_DEPTH", 512), (0x20 + 0, 0x1F),
              ("LINE_DEPTH", 4), (0x20 + 31, 0x00), ("LINE_DEPTH", 128)]
    cycle = 10
    for address, value in writes:
        delay_ps = case.rng.randint(120000, 160000)
        core_cycles = case.rng.randint(13, 35)
        case.core_reset_after_write(cycle, address, value, delay_ps, core_cycles)
        case.read(cycle + 150, address)
        cycle += 250 + case.rng.randrange(5)
    case.notes.append(f"{len(writes)} writes cut by a core reset 120 to 160 ns after their request")
    return cycle


def top_registers():
    case = TopCase("registers", 18, (1, 0, 3, 2), gap_chance=0.03)
    step = 110
    cycle = 20

    def read(address, **options):
        nonlocal cycle
        case.read(cycle, address, window=step, **options)
        cycle += step

    def write(address, value, **options):
        nonlocal cycle
        case.write(cycle, address, value, window=step, **options)
        cycle += step

    def traffic(plan, damaged=None):
        case.link.fill_until(cycle + 50)
        for period, key in enumerate(plan):
            for channel in range(CHANNELS):
                case.probe.next_firing(channel)
                quotients = quotients_for(case.rng, 64, 5, 8.0)
                damage = (damaged or {}).get(period, {}).get(channel, "")
                case.send(case.probe.frame(channel, 0, 64, key, 5, quotients, damage=damage,
                                           damage_bit=case.rng.randrange(64 * 8)))
            case.gap_words(60)

    # Identification, status and reset values
    read("ID")
    read("LINE_DEPTH")
    read("STATUS")
    read("BIST_FAIL")
    for channel in (0, 5, 31):
        read(0x20 + channel)
    read(0x04)
    write(0x04, 0xFFFFFFFF)
    read(0x04)
    read(0xFF)
    read(0x19)

    # Write every bit of every map entry both ways, reading the map back in between
    resets = [(channel % 4) << 3 | channel // 4 for channel in range(CHANNELS)]
    for channel in range(CHANNELS):
        write(0x20 + channel, resets[channel] ^ 0x1F)
    for channel in range(CHANNELS):
        read(0x20 + channel)
    for channel in range(CHANNELS):
        write(0x20 + channel, resets[channel])
    write("LINE_DEPTH", 64)
    read("LINE_DEPTH")

    # Register reset during a write of the value already held, then a read as it ends
    case.write(cycle, "LINE_DEPTH", 64, window=step, check=False)
    case.register_reset(cycle + 12, 4)
    cycle += 12 + 4 * 5
    read("LINE_DEPTH")

    # Register reset of one cycle while a read is acknowledged, then a read of another register at once
    case.read(cycle, "ID", window=step)
    case.register_reset(cycle + 26, 1)
    cycle += 27
    read("LINE_DEPTH")
    cycle = depth_refusals(case, cycle, step)

    # Traffic with one CRC error and one header error, then every counter
    traffic([True, False, False], {1: {3: "crc", 10: "header"}})
    cycle = case.link.cycle + 300
    for name in ALL_COUNTERS:
        read(name)

    # Swap the map of channels 0 and 1, then traffic under the new map
    write(0x20, 0x08)
    write(0x21, 0x00)
    read(0x20)
    read(0x21)
    traffic([True, False])
    case.prepare()

    # Counters after the second traffic, their clear and the cleared values
    cycle = case.final_reads(["FRAMES", "CONTINUITY", "SUPPRESSED", "CRC_FAIL"])
    for position, name in enumerate(ALL_COUNTERS):
        write(name, [0, 0xFFFFFFFF, 0x12345678][position % 3])
    for name in ALL_COUNTERS:
        read(name)
    case.complete()
    return case


# Usable and refused line depths, then the bit through a register reset and a core reset
def depth_refusals(case, cycle, step):
    for position, value in enumerate(DEPTH_WRITES):
        case.write(cycle, "LINE_DEPTH", value, window=step)
        cycle += step
        for name in ("STATUS", "LINE_DEPTH") if position % 2 == 0 else ("LINE_DEPTH", "STATUS"):
            case.read(cycle, name, window=step)
            cycle += step

    # Reset the register port during a refused write
    # The bit is already set, so it reads the same whether or not the core took the write.
    case.write(cycle, "LINE_DEPTH", 2047, window=step, check=False)
    case.register_reset(cycle + 12, 4)
    case.read(cycle + 12, "STATUS", window=step, after="REG_RESET")
    cycle += 12 + step
    case.read(cycle, "LINE_DEPTH", window=step)
    cycle += step

    # Reset the core with the bit set
    case.core_reset(cycle, 20)
    case.read(cycle, "STATUS", window=step, after="CORE_RESET")
    cycle += step
    case.read(cycle, "LINE_DEPTH", window=step)
    cycle += step

    # Hold a refused write through a core reset
    case.core_reset(cycle, 20)
    case.write(cycle, "LINE_DEPTH", 1028, window=step)
    cycle += step
    for name in ("LINE_DEPTH", "STATUS"):
        case.read(cycle, name, window=step)
        cycle += step

    # Restore the traffic's line depth
    case.write(cycle, "LINE_DEPTH", 64, window=step)
    cycle += step
    for name in ("STATUS", "LINE_DEPTH"):
        case.read(cycle, name, window=step)
        cycle += step
    refused = sum(1 for value in DEPTH_WRITES if not depth_usable(value))
    case.notes.append(f"{len(DEPTH_WRITES)} line depths written, {refused} of them refused")
    return cycle


def top_key_loss():
    case = TopCase("key_loss", 19, (2, 4, 0, 3))
    case.write(10, "LINE_DEPTH", 256)
    case.link.fill_until(300)
    channels = [0, 5, 10, 15, 16, 21, 26, 31]
    lossy = 10

    def firing(key, lose_depth=None):
        for depth in range(0, 256, 64):
            for channel in channels:
                if depth == 0:
                    case.probe.next_firing(channel)
                damage = "crc" if channel == lossy and depth == lose_depth else ""
                quotients = quotients_for(case.rng, 64, 5, 8.0)
                case.send(case.probe.frame(channel, depth, 64, key, 5, quotients, damage=damage,
                                           damage_bit=case.rng.randrange(64 * 8)))
            case.gap_words(20)

    firing(True, lose_depth=128)
    firing(False)
    firing(True)
    firing(False)

    # Outage of 256 firings: firing numbers and depths seem to continue
    case.gap_words(200)
    case.link_reset(40, (0, 1, 4, 2))
    for channel in channels:
        case.probe.next_firing(channel, skipped=255)
        case.probe.lose_line(channel)
    case.link.idle(20)
    firing(False)
    firing(True)
    firing(False)
    case.prepare()
    case.final_reads(ALL_COUNTERS)
    case.complete()
    return case


def top_mbist():
    case = TopCase("mbist", 20, (1, 3, 0, 4))
    case.write(10, "LINE_DEPTH", 64)
    start = 300
    bist_on = start + 2 * 400 + 150
    bist_off = bist_on + 6400
    plan = [("key", 0), ("pred", 0), ("pred", 0), ("pred", bist_off + 100), ("key", 0), ("pred", 0)]
    for period, (kind, earliest) in enumerate(plan):
        case.link.fill_until(max(earliest, case.link.cycle + 80, start + 400 * period))
        # Back the slices up with short codewords, so that BIST enters while every slice decodes
        if period == 2:
            send_round(case, range(CHANNELS), 0, 64, False, 2, 4.0, True)
            case.link.fill_until(bist_on + 300)
        else:
            send_round(case, range(CHANNELS), 0, 64, kind == "key", 5, 8.0, True)
    case.bist(bist_on, bist_off)

    # Hold slice 2 over BIST entry, so that the flush meets a beat waiting on bf_ready. The bench
    # performs no event between the wait for test_mbist_done and its rise, so the hold ends after it.
    case.stall(2, bist_on - 40, bist_off - 400)
    case.read(bist_off - 300, "BIST_FAIL")
    case.read(bist_off - 170, "STATUS", mask=0xD, expect=0x5)
    case.prepare()
    case.final_reads(ALL_COUNTERS, clear=True)
    case.complete()
    return case


def top_maxtoggle():
    case = TopCase("maxtoggle", 21, (4, 2, 0, 1))
    case.write(10, "LINE_DEPTH", 64)
    case.link.fill_until(300)
    for firing in range(4):
        for channel in range(CHANNELS):
            case.probe.next_firing(channel)
            samples = []
            for pair in range(32):
                even = 0x5555 if (pair + firing + channel) % 2 == 0 else 0xAAAA
                samples += [even, even ^ 0xFFFF]
            frame = case.probe.frame_from_samples(channel, 0, firing == 0, 0, samples)
            assert frame.bits == 1280
            case.send(frame)
    case.prepare()
    case.final_reads(ALL_COUNTERS)
    case.complete()
    return case


def top_segment_pairs():
    case = TopCase("segment_pairs", 22, (3, 1, 4, 0))
    case.write(10, "LINE_DEPTH", 64)
    case.link.fill_until(300)
    plans = [(beats, count) for beats in (1, 2) for count in (8, 12, 16, 20)]
    depths = {}

    # Send two key frames back to back into every slice, then let the slices drain
    # The first frame ends in one or two payload beats after 4 to 10 pairs, and the
    # second needs its second beat by its third pair, so that some second beats
    # reach their slice exactly one cycle before the decoder takes the first one.
    for repeat in range(6):
        for number, (beats, count) in enumerate(plans):
            local = (repeat * len(plans) + number) % 8
            for slice_index in (3, 2, 1, 0):
                channel = 4 * local + slice_index
                depth = depths.get(channel, 64)
                if depth + count + 8 > 64:
                    case.probe.next_firing(channel)
                    depth = 0
                if beats == 1:
                    quotients = quotients_for(case.rng, count, 1, min(5.0, 120 / count))
                    first = case.probe.frame(channel, depth, count, True, 1, quotients)
                else:
                    quotients = quotients_for(case.rng, count, 8, 11.5) if count > 8 else [4] * 8
                    first = case.probe.frame(channel, depth, count, True, 8, quotients)
                second = case.probe.frame(channel, depth + count, 8, True, 6, [4] * 8)
                assert (len(first.payload) + 1) // 2 == beats and (len(second.payload) + 1) // 2 == 2
                case.send(first)
                case.send(second)
                depths[channel] = depth + count + 8
                case.gap_words(6)
            case.gap_words(30)
    case.prepare()
    case.final_reads(ALL_COUNTERS)
    case.complete()
    return case


def top_scan_capture():
    case = TopCase("scan_capture", 23, (2, 3, 0, 4))
    case.write(10, "LINE_DEPTH", 128)
    case.link.fill_until(300)
    channels = [11, 15]

    # Key firing of both channels of macro 1 in slice 3
    def firing(key, depths):
        for depth in depths:
            for channel in channels:
                if depth == 0:
                    case.probe.next_firing(channel)
                quotients = quotients_for(case.rng, 64, 3, 6.0)
                case.send(case.probe.frame(channel, depth, 64, key, 3, quotients))

    firing(True, (0, 64))
    case.gap_words(200)

    # Hold the predicted firing in the slice's queue, then decode it with test_mode high
    hold = case.link.cycle
    firing(False, (0, 64))

    # Fill every slice's header queue behind the segment in its decoder, so that each stored header
    # must hold through its own enable while test_mode is high
    fill = []
    for slice_index in range(SLICES):
        others = [channel for channel in range(slice_index, CHANNELS, SLICES) if channel not in channels]
        frames = [(channel, depth) for channel in others for depth in (0, 64)] + [(others[0], 0)]
        fill.append(frames[:HEADER_CREDITS + 1 - (2 * len(channels) if slice_index == 3 else 0)])
    for position in range(HEADER_CREDITS + 1):
        for frames in fill:
            if position < len(frames):
                channel, depth = frames[position]
                if depth == 0:
                    case.probe.next_firing(channel)
                quotients = quotients_for(case.rng, 64, 3, 6.0)
                case.send(case.probe.frame(channel, depth, 64, True, 3, quotients))
    start = case.link.cycle + 80
    release = start + 10
    end = release + 700
    case.stall(range(SLICES), hold, release)
    case.test_mode(start, end)

    # Reset the core side, which restores the map, the line depth and the continuity state
    case.core_reset(end + 20, 30)
    write = end + 100
    case.write(write, "LINE_DEPTH", 64)
    case.link.fill_until(write + 160)

    # Key frames up to the old depth, then predicted frames beyond it read what test_mode wrote
    firing(True, (0,))
    write = case.link.cycle + 120
    case.write(write, "LINE_DEPTH", 128)
    case.link.fill_until(write + 160)
    firing(False, (64,))
    case.prepare()
    case.final_reads(ALL_COUNTERS)
    case.complete()
    return case


def payload_words(k, quotients):
    bits = sum(20 if quotient == 4 else quotient + 1 + k for quotient in quotients)
    return max(1, (bits + 63) // 64)


def slice_workload():
    case = SliceCase("workload", 31, 64)
    for firing in range(12):
        for local in range(8):
            quotients = quotients_for(case.rng, 64, 2, 4.5)
            case.segment(local, 0, 64, firing == 0, 2, quotients, idle=4 if firing == local == 0 else 0)
    case.build()
    return case


def slice_latency():
    case = SliceCase("latency", 32, 64)
    quotients = quotients_for(case.rng, 64, 3, 6.0)
    case.segment(3, 0, 64, True, 3, quotients, idle=40)
    case.build()
    return case


def slice_escapes():
    case = SliceCase("escapes", 33, 64)
    styles = ["escapes", "lengths", "alternate", "pairs", "mixed"]
    lengths = set()
    ks = set()
    for firing in range(10):
        for local in range(8):
            k = (2 * firing + local + firing // 8) % 16
            style = styles[(firing + local) % len(styles)]
            if style == "lengths":
                quotients = [index % (top_quotient(k) + 1) for index in range(64)]
                if (4 << k) <= 0xFFFF:
                    quotients[5::8] = [4] * 8
            else:
                quotients = mixed_quotients(case.rng, 64, k, style)
            spare = 20 - payload_words(k, quotients)
            pad = case.rng.randint(1, spare) if spare and (firing + local) % 5 == 2 else 0
            segment = case.segment(local, 0, 64, firing == 0, k, quotients, pad_words=pad)
            lengths |= {codeword_length(value, k) for value in segment.frame.mapped}
            ks.add(k)

    # A 16-bit m leaves no codeword of 19 bits
    assert ks == set(range(16)) and lengths == set(range(1, 19)) | {20}, sorted(lengths)
    case.build()
    return case


def slice_macro_gaps():
    case = SliceCase("macro_gaps", 34, 8)
    step = 0

    # Line of eight samples: each segment reads the words that the one before it wrote
    for local in range(8):
        quotients = [case.rng.randrange(4) for _ in range(8)]
        case.segment(local, 0, 8, True, 1, quotients, idle=2 if local == 0 else 0)
    for macro in range(4):
        first, second = 2 * macro, 2 * macro + 1
        for local in ([first, second] * 3 + [first, first, second, second]) * 2:
            k = case.rng.randrange(12)
            style = ["escapes", "mixed", "alternate"][step % 3]
            case.segment(local, 0, 8, False, k, mixed_quotients(case.rng, 8, k, style), idle=step % 13)
            step += 1

    # Line of 64 samples in segments of 16, the two channels of a macro in turn
    case.set_line_depth(quiet_cycle(case), 64)
    for firing in range(4):
        for macro in range(4):
            first, second = 2 * macro, 2 * macro + 1
            for depth in range(0, 64, 16):
                for local in (first, second):
                    k = case.rng.randrange(10)
                    style = ["escapes", "mixed"][(depth // 16 + local) % 2]
                    idle = 250 if firing == macro == depth == 0 and local == first else step % 4
                    case.segment(local, depth, 16, firing == 0, k, mixed_quotients(case.rng, 16, k, style),
                                 idle=idle)
                    step += 1
    case.build()
    return case


# First cycle after every segment so far has surely left the slice; the last one waits for the rest
def quiet_cycle(case):
    case.segments[-1].idle = 250
    return case.schedule(7, 4, True)[-1].last + 10


def slice_multiword():
    case = SliceCase("multiword", 35, 1024)
    plans = [(1024, [0, 7]), (256, [1, 2, 3]), (100, [4, 5]), (36, [6, 0, 1, 2, 3, 4, 5, 7])]
    counts = set()
    lengths = set()
    for phase, (line_depth, locals_) in enumerate(plans):
        if phase:
            case.set_line_depth(quiet_cycle(case), line_depth)
        idle = 250 if phase else 4
        for firing in range(2):
            for local in locals_:
                depth = 0
                while depth < line_depth:
                    missing = [value for value in range(4, 68, 4)
                               if value not in counts and value <= line_depth - depth]
                    if missing and case.rng.random() < 0.5:
                        count = missing[0]
                    else:
                        count = min(line_depth - depth, 4 * case.rng.randint(1, 16))
                    k = case.rng.randrange(16)
                    quotients = mixed_quotients(case.rng, count, k, "mixed")
                    needed = payload_words(k, quotients)
                    wanted = [value for value in range(needed, 21) if value not in lengths]
                    if wanted and case.rng.random() < 0.6:
                        pad = wanted[0] - needed
                    else:
                        pad = case.rng.randint(0, min(3, 20 - needed))
                    gap = 4 if len(case.segments) % 3 == 1 else 0
                    segment = case.segment(local, depth, count, firing == 0, k, quotients, pad_words=pad,
                                           idle=idle, gap=gap)
                    idle = case.rng.randrange(3)
                    counts.add(count)
                    lengths.add(segment.frame.header.words)
                    depth += count
    assert len(counts) == 16 and lengths == set(range(1, 21)), (sorted(counts), sorted(lengths))
    case.build()
    return case


def slice_stall():
    case = SliceCase("stall", 36, 64)

    # The fifth firing meets the long stall, and its beats are offered past their word credits
    # From the third firing on each segment takes 7 payload beats, so that the word credits run out
    # before the 16 header credits do.
    for firing in range(8):
        k, average = (4, 7.0) if firing < 2 else (10, 13.0)
        for local in range(8):
            quotients = quotients_for(case.rng, 64, k, average, escapes=case.rng.randrange(8))
            case.segment(local, 0, 64, firing == 0, k, quotients, idle=4 if firing == local == 0 else 0,
                         past_credits=firing == 4)
    cycle = 60
    patterns = [(1, 1), (1, 2), (3, 1), (2, 5)]
    for low, high in patterns:
        for _ in range(200 // (low + high)):
            case.stall_span(cycle, cycle + low)
            cycle += low + high
        cycle += 40

    # Random gaps, then a long stall that fills the input queue
    for _ in range(60):
        low = case.rng.randint(1, 4)
        case.stall_span(cycle, cycle + low)
        cycle += low + case.rng.randint(1, 4)
    case.stall_span(cycle + 30, cycle + 430)
    case.build()
    held = sum(1 for refused in case.refused_cycles if cycle + 30 <= refused < cycle + 430)
    assert held > 0, "stall: no beat waits on in_ready through the long stall"
    case.notes.append(f"{held} of those cycles fall in the long stall")
    return case


def slice_validity():
    case = SliceCase("validity", 37, 128)

    def firing(key, lost=(), breaks=(), keys=None):
        for depth in (0, 64):
            for local in range(8):
                is_key = key if keys is None else keys.get((local, depth), key)
                quotients = quotients_for(case.rng, 64, 5, 8.0)
                case.segment(local, depth, 64, is_key, 5, quotients, lost=(local, depth) in lost,
                             brk=True if (local, depth) in breaks else None, new_firing=depth == 0,
                             idle=4 if not case.segments else 0)

    firing(True)
    firing(False, lost={(1, 64)})
    firing(True, lost={(2, 0)})
    firing(False, breaks={(3, 0)})
    firing(False, breaks={(4, 64)}, keys={(5, 0): True})
    firing(True, breaks={(6, 0)}, lost={(7, 64)})
    firing(False)
    firing(True)
    firing(False)
    case.suppressed_check = True
    case.build()
    return case


def slice_reset():
    case = SliceCase("reset", 38, 64)
    for local in range(8):
        case.segment(local, 0, 64, True, 1, quotients_for(case.rng, 64, 1, 3.5), idle=4 if local == 0 else 0)
    for local in range(8):
        case.segment(local, 0, 64, False, 1, quotients_for(case.rng, 64, 1, 3.5),
                     idle=250 if local == 0 else 0)
    spans = case.schedule(2, None, True)
    moment = spans[11].first + 10
    case.core_reset(moment, 5)
    after = case.schedule(7, 4, True)[-1].accepted[-1]
    for index, key in enumerate([False, True, False, False]):
        for local in range(8):
            idle = 250 if index == 0 and local == 0 else 0
            case.segment(local, 0, 64, key, 3, quotients_for(case.rng, 64, 3, 6.0), idle=idle)
    case.suppressed_check = True
    case.build()
    assert moment - after > 20
    return case


def slice_bist():
    case = SliceCase("bist", 39, 64)
    for local in range(8):
        case.segment(local, 0, 64, True, 1, quotients_for(case.rng, 64, 1, 3.5), idle=4 if local == 0 else 0)
    for local in range(8):
        case.segment(local, 0, 64, False, 1, quotients_for(case.rng, 64, 1, 3.5),
                     idle=250 if local == 0 else 0)
    spans = case.schedule(2, None, True)
    start = spans[12].first + 6
    case.bist_on(start)
    case.bist_access(start + 6, men=1, wen=1, address=5, data=1)
    case.bist_access(start + 8, men=1, wen=1, address=300, data=0)
    case.bist_access(start + 10, men=1, ren=1, compare=1, address=5, expect=1)
    case.bist_access(start + 12, men=1, ren=1, compare=1, address=300, expect=0)
    case.check_fail(start + 20, 0)
    case.bist_access(start + 22, men=1, ren=1, compare=1, address=5, expect=0)
    case.check_fail(start + 30, 0xF)
    case.bist_access(start + 32, clear=1)
    case.check_fail(start + 36, 0)
    case.bist_off(start + 42)

    # Hold back the last segment of these firings as well, because the queue takes a
    # backlog longer than one idle count and the second BIST run must find the slice empty
    for index, key in enumerate([False, True, False]):
        for local in range(8):
            idle = 250 if (index, local) in ((0, 0), (2, 7)) else 0
            case.segment(local, 0, 64, key, 3, quotients_for(case.rng, 64, 3, 6.0), idle=idle)

    # Leave channel 0's word 5 as the last word written to macro 0
    stored = case.segment(0, 20, 4, False, 3, quotients_for(case.rng, 4, 3, 6.0))
    assert MASK16 not in stored.frame.samples

    # Write all ones into word 5 in a second BIST run and fail a read, with no clear before the core reset
    start = quiet_cycle(case)
    case.bist_on(start)
    case.bist_access(start + 6, men=1, wen=1, address=5, data=1)
    case.bist_access(start + 8, men=1, ren=1, compare=1, address=5, expect=0)
    case.check_fail(start + 16, 0xF)
    case.bist_off(start + 20)
    case.core_reset(start + 40, 5)
    case.check_fail(start + 50, 0)

    # Validate the line with a key segment at each end, so that the predicted read of word 5 is sent
    case.segment(0, 0, 4, True, 2, quotients_for(case.rng, 4, 2, 4.0), idle=250)
    case.segment(0, 60, 4, True, 2, quotients_for(case.rng, 4, 2, 4.0), brk=False)
    case.segment(0, 20, 4, False, 3, quotients_for(case.rng, 4, 3, 6.0), brk=False)
    case.suppressed_check = True
    case.build()
    return case


def slice_bist_stall():
    case = SliceCase("bist_stall", 40, 64)
    for local in range(8):
        case.segment(local, 0, 64, True, 1, quotients_for(case.rng, 64, 1, 3.5), idle=4 if local == 0 else 0)
    for local in range(8):
        case.segment(local, 0, 64, False, 1, quotients_for(case.rng, 64, 1, 3.5),
                     idle=250 if local == 0 else 0)

    # Hold the output over the whole BIST run, so that a beat waits on out_ready as the flush begins
    # and the end of the run finds out_ready still low
    spans = case.schedule(2, None, True)
    start = spans[12].first + 10
    case.stall_span(start - 4, start + 60)
    case.bist_on(start)
    case.bist_off(start + 40)

    # Send a key and a predicted firing after the run
    for index, key in enumerate([True, False]):
        for local in range(8):
            idle = 250 if index == 0 and local == 0 else 0
            case.segment(local, 0, 64, key, 3, quotients_for(case.rng, 64, 3, 6.0), idle=idle)
    case.suppressed_check = True
    case.build()
    return case


TOP_CASES = [top_workload, top_realtime, top_escapes, top_errors, top_ready_stall, top_reset_link,
             top_reset_publish, top_reset_core, top_registers, top_key_loss, top_mbist, top_maxtoggle,
             top_segment_pairs, top_scan_capture, top_queue_orders]
SLICE_CASES = [slice_workload, slice_latency, slice_escapes, slice_macro_gaps, slice_multiword,
               slice_stall, slice_validity, slice_reset, slice_bist, slice_bist_stall]


# Frame that the long counter run repeats: a predicted frame of four zero residuals
def long_counter_frame():
    frame = Probe(24).frame(0, 0, 4, False, 0, [0] * 4)
    words = frame.clean_words()
    assert len(words) == 3
    write_hex(f"{ROOT}/long_counter/frame.hex", words, 16)
    print("long_counter: frame of 3 link words (header, payload, trailer)")


def main():
    # Keep the mutant patches, which are written by hand
    for level in ("top", "slice", "long_counter"):
        shutil.rmtree(os.path.join(ROOT, level), ignore_errors=True)
    long_counter_frame()
    failures = 0

    for make in TOP_CASES + SLICE_CASES:
        try:
            case = make()
        except AssertionError as error:
            print(f"FAIL {make.__name__}: {error}")
            failures += 1
            continue
        case.write_files(ROOT)
        print(case.summary())
        for note in case.notes:
            print(f"  {note}")
        print("  self-check passed: every sent segment equals the probe's samples")
    if failures:
        print(f"{failures} case(s) failed")
        return 1
    print("all cases written to tests/cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
