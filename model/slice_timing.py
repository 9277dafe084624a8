# Cycle model of the slice for the output timing

from collections import deque

from dcmp_model import HEADER_CREDITS, WORD_CREDITS

# Store entries of the word queue, whose head register holds one more word
WORD_ENTRIES = WORD_CREDITS - 1
BEAT_BITS = 128
WINDOW_BITS = 40
ESCAPE_BITS = 20
OUTPUT_PLACES = 5
DECODE_TO_PUSH = 3

IDLE, DECODE, DISCARD = range(3)


# Lengths of the codeword pairs of one segment, in decoding order
def pair_lengths(count, k, payload):
    stream = 0
    for index, beat in enumerate(payload):
        stream |= beat << (BEAT_BITS * index)
    position = 0
    lengths = []
    for _ in range(count // 2):
        total = 0
        for _ in range(2):
            ones = 0
            while ones < 4 and stream >> (position + ones) & 1:
                ones += 1
            length = ESCAPE_BITS if ones == 4 else ones + 1 + k
            position += length
            total += length
        lengths.append(total)
    return lengths


class Queue:
    def __init__(self):
        self.valid = False
        self.head = None
        self.store = deque()

    # Move the head, stage and store one cycle on, as the input queue does
    def step(self, take, stage, arriving):
        free = not self.valid or take
        pop = free and len(self.store) > 0
        from_stage = free and not self.store and stage is not None
        bypass = free and not self.store and stage is None and arriving is not None
        if free:
            self.valid = pop or from_stage or bypass
            if pop:
                self.head = self.store.popleft()
            elif from_stage:
                self.head = stage
            elif bypass:
                self.head = arriving
        if stage is not None and not from_stage:
            self.store.append(stage)
        return bypass


class SliceTiming:
    def __init__(self, records, events, sent):
        self.records = records
        self.events = sorted(events, key=lambda event: (event[0], event[1]))
        self.segments = []
        index = 0
        while index < len(records):
            header = records[index] & ((1 << 128) - 1)
            words = header >> 26 & 0x1F
            beats = (words + 1) // 2
            count = header >> 15 & 0x7F
            k = header >> 22 & 0xF
            payload = [record & ((1 << 128) - 1) for record in records[index + 1:index + 1 + beats]]
            self.segments.append(dict(count=count, beats=beats, lengths=pair_lengths(count, k, payload),
                                      send=sent[len(self.segments)]))
            index += 1 + beats
        self.refused_cycles = []
        self.segment_of = []
        for number, segment in enumerate(self.segments):
            self.segment_of += [number] * (1 + segment["beats"])

    # Cycle in which the bench takes each output beat, in order
    def run(self, limit=1_000_000):
        records = self.records
        events = deque(self.events)

        # Bench side
        next_input = 0
        idle_left = records[0] >> 136 & 0xFF if records else 0
        offering = False
        word_credits = WORD_CREDITS
        header_credits = HEADER_CREDITS
        out_ready = True

        # Input queue
        ready = False
        stage = None
        stage_first = False
        words = Queue()
        heads = Queue()
        release_word = False
        release_head = False

        # Unpacker
        state = IDLE
        first_cycle = False
        pairs_left = 0
        beats_left = 0
        send = False
        slots = [False, False]
        pointer = 0
        segment = None
        pair = 0

        # Output register, skid entries and decoder credits
        pushes = deque()
        valid = False
        skid = 0
        credit = OUTPUT_PLACES

        taken = []
        wanted = sum(len(item["lengths"]) for item in self.segments if item["send"])
        for cycle in range(1, limit):
            # Drive the inputs of this cycle
            while events and events[0][0] <= cycle - 1:
                _, _, code, _ = events.popleft()
                if code == "READY_LOW":
                    out_ready = False
                elif code == "READY_HIGH":
                    out_ready = True
            in_valid = False
            if offering:
                in_valid = True
            elif next_input < len(records):
                if idle_left > 0:
                    idle_left -= 1
                else:
                    record = records[next_input]
                    past_credits = bool(record >> 129 & 1)
                    if record >> 128 & 1:
                        needed = (record >> 26 & 0x1F) + 1
                        allowed = header_credits >= 1 and (word_credits >= needed // 2 or past_credits)
                    else:
                        allowed = word_credits >= 1 or past_credits
                    if allowed:
                        offering = True
                        in_valid = True
            in_first = in_valid and bool(records[next_input] >> 128 & 1)

            # Unpacker decisions
            fill_slot = int(not pointer >> 7 & 1)
            bits_ahead = BEAT_BITS - (pointer & 0x7F) + (BEAT_BITS if slots[fill_slot] else 0)
            tail_loaded = beats_left == 0
            data_ready = words.valid if first_cycle else (bits_ahead >= 2 * WINDOW_BITS or tail_loaded)
            space = credit != 0
            decode = state == DECODE and data_ready and (space or not send)
            segment_done = decode and pairs_left == 1
            take_first = state == DECODE and first_cycle and words.valid
            take_more = (state == DECODE and not first_cycle and words.valid and not tail_loaded
                         and not slots[fill_slot])
            take_discard = state == DISCARD and words.valid
            beat_take = take_first or take_more or take_discard
            beats_after = beats_left - int(beat_take)
            free_next = (state == IDLE or (segment_done and beats_after == 0)
                         or (state == DISCARD and beats_after == 0))
            load = free_next and heads.valid
            shift = self.segments[segment]["lengths"][pair] if decode else 0
            pointer_next = ((0 if first_cycle else pointer) + shift) & 0xFF

            # Output side of this cycle
            push = bool(pushes) and pushes[0] == cycle
            if push:
                pushes.popleft()
            pop = valid and out_ready
            if pop:
                taken.append(cycle)
            output_free = not valid or pop
            skid_pop = output_free and skid > 0
            skid_push = push and not (output_free and skid == 0)
            output_load = skid_pop or (output_free and push)
            pair_sent = decode and send

            # Bench sampling at the edge
            word_full = words.valid and len(words.store) + int(stage is not None and not stage_first) >= WORD_ENTRIES
            in_ready = ready and not word_full
            accept = in_valid and in_ready
            if in_valid and word_full:
                self.refused_cycles.append(cycle)
            if accept:
                if in_first:
                    header_credits -= 1
                else:
                    word_credits -= 1
                arriving = next_input
                next_input += 1
                offering = False
                if next_input < len(records):
                    idle_left = records[next_input] >> 136 & 0xFF
            else:
                arriving = None
            if release_word:
                word_credits += 1
            if release_head:
                header_credits += 1
            if len(taken) >= wanted and next_input >= len(records) and not pushes and not valid:
                return taken

            # Registers at the edge
            loaded = heads.head
            word_stage = stage if stage is not None and not stage_first else None
            head_stage = stage if stage is not None and stage_first else None
            next_release_word = beat_take and words.valid
            next_release_head = load and heads.valid
            word_bypass = words.step(beat_take, word_stage, arriving if accept and not in_first else None)
            head_bypass = heads.step(load, head_stage, arriving if accept and in_first else None)
            stage = arriving if accept and not word_bypass and not head_bypass else None
            stage_first = in_first
            release_word = next_release_word
            release_head = next_release_head
            ready = True

            if pair_sent:
                pushes.append(cycle + DECODE_TO_PUSH)
            if output_free:
                valid = output_load
            skid += int(skid_push) - int(skid_pop)
            credit += int(pop) - int(pair_sent)

            if load:
                segment = self.segment_of[loaded]
                state = DECODE
                first_cycle = True
                pairs_left = self.segments[segment]["count"] // 2
                beats_left = self.segments[segment]["beats"]
                send = self.segments[segment]["send"]
                slots = [False, False]
                pointer = 0
                pair = 0
                continue
            if segment_done and beats_after != 0:
                next_state = DISCARD
            elif segment_done or (state == DISCARD and beats_after == 0):
                next_state = IDLE
            else:
                next_state = state
            if state == DECODE:
                if take_first:
                    slots = [True, False]
                else:
                    if pointer_next >> 7 != pointer >> 7:
                        slots[pointer >> 7] = False
                    if take_more:
                        slots[fill_slot] = True
                pointer = pointer_next
            if take_first:
                first_cycle = False
            if decode:
                pairs_left -= 1
                pair += 1
            beats_left = beats_after
            state = next_state
        raise AssertionError("slice timing model did not finish")
