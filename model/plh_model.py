import numpy as np

SOF = 0x18D2E82
SCRAMBLING = 0x719D83C953422DFA

SEARCH = 0
VERIFY = 1
LOCK = 2

CARRIERS = 6
SLOTS = 8
SLOT_WORDS = 32
THRESHOLD_RESET = 19
THRESHOLD_MASK = 0x1F

# decoder service, in edges from the start of service S as seen at in_
COMPLETION_TO_START = 7
SERVICE_SPACING = 108
SERVICE_SEEN = -4
SLOT_FREE = 105
RESULT_SEEN = 118
SERVICE_TIME = 120

# frame lock works FRAME_LOCK_DELAY edges behind in_, so a change seen by beats
# sampled from S + n on is made at model time S + n + FRAME_LOCK_DELAY
FRAME_LOCK_DELAY = 4

MASK16 = 0xFFFF
WINDOW_MASK = (1 << 26) - 1

# header bits, index 1 first
SOF_BITS = [None] + [(SOF >> (26 - k)) & 1 for k in range(1, 27)]
SCRAMBLING_BITS = [None] + [(SCRAMBLING >> (64 - i)) & 1 for i in range(1, 65)]


def parity(value):
    return bin(value).count("1") & 1


def frame_length(code):
    modcod = code >> 2
    short = (code >> 1) & 1
    pilots = code & 1
    if modcod == 0:
        return 3330
    if modcod <= 11:
        bits = 2
    elif modcod <= 17:
        bits = 3
    elif modcod <= 23:
        bits = 4
    elif modcod <= 28:
        bits = 5
    else:
        return 0
    slots = (16200 if short else 64800) // (90 * bits)
    length = 90 * (slots + 1)
    if pilots:
        length += 36 * ((slots - 1) // 16)
    return length


FRAME_LENGTHS = [frame_length(code) for code in range(128)]


def code_bits(code):
    # c[1] to c[64], before scrambling
    w = 0
    for j in range(5):
        w |= ((code >> (6 - j)) & 1) << j
    short = (code >> 1) & 1
    pilots = code & 1
    bits = []
    for m in range(32):
        u = parity(w & m) ^ short
        bits.append(u)
        bits.append(u ^ pilots)
    return bits


def header_bits(code):
    plsc = code_bits(code)
    return SOF_BITS[1:] + [plsc[i - 1] ^ SCRAMBLING_BITS[i] for i in range(1, 65)]


# correlator patterns, bit j is window entry j
def _patterns():
    expected = [None, None] + [SOF_BITS[k] ^ SOF_BITS[k - 1] ^ (k & 1) for k in range(2, 27)]
    product_pattern = 0
    sign_pattern = 0
    odd = 0
    even = 0
    for k in range(2, 27):
        bit = 26 - k
        product_pattern |= expected[k] << bit
        sign_pattern |= SOF_BITS[k] << bit
        if k & 1:
            odd |= 1 << bit
        else:
            even |= 1 << bit
    return product_pattern, sign_pattern, odd, even


PRODUCT_PATTERN, SIGN_PATTERN, ODD_MASK, EVEN_MASK = _patterns()
PRODUCT_MASK = ODD_MASK | EVEN_MASK


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def unpack_symbol(half):
    return signed8(half), signed8(half >> 8)


def pack_symbol(i, q):
    return (i & 0xFF) | ((q & 0xFF) << 8)


def pack_beat(symbol0, symbol1):
    return pack_symbol(*symbol0) | (pack_symbol(*symbol1) << 16)


def correlate(context, offset):
    shift = offset
    c = 25 - 2 * (((context.im_bits >> shift) ^ PRODUCT_PATTERN) & PRODUCT_MASK).bit_count()
    i_bits = context.i_bits >> shift
    q_bits = context.q_bits >> shift
    part_i = ((i_bits ^ SIGN_PATTERN) & ODD_MASK) | ((q_bits ^ SIGN_PATTERN) & EVEN_MASK)
    part_q = ((q_bits ^ SIGN_PATTERN) & ODD_MASK) | (~(i_bits ^ SIGN_PATTERN) & EVEN_MASK)
    r_i = 25 - 2 * part_i.bit_count()
    r_q = 25 - 2 * part_q.bit_count()
    return abs(c), r_i, r_q


class CarrierContext:
    __slots__ = ("previous", "im_bits", "i_bits", "q_bits", "position")

    def __init__(self):
        self.previous = (0, 0)
        self.im_bits = 0
        self.i_bits = 0
        self.q_bits = 0
        self.position = 0

    def update(self, sym):
        symbol0 = unpack_symbol(sym & MASK16)
        symbol1 = unpack_symbol(sym >> 16)
        im_new = 0
        i_new = 0
        q_new = 0
        older = self.previous
        for symbol in (symbol0, symbol1):
            imag = symbol[1] * older[0] - symbol[0] * older[1]
            im_new = (im_new << 1) | (imag < 0)
            i_new = (i_new << 1) | (symbol[0] < 0)
            q_new = (q_new << 1) | (symbol[1] < 0)
            older = symbol
        self.im_bits = ((self.im_bits << 2) | im_new) & WINDOW_MASK
        self.i_bits = ((self.i_bits << 2) | i_new) & WINDOW_MASK
        self.q_bits = ((self.q_bits << 2) | q_new) & WINDOW_MASK
        self.previous = symbol1
        position = self.position
        self.position = (position + 2) & MASK16
        return position


# decoder

HADAMARD = np.array([[1 - 2 * parity(w & m) for m in range(32)] for w in range(32)], dtype=np.int64)
SCRAMBLING_SIGN = np.array([1 - 2 * SCRAMBLING_BITS[i] for i in range(1, 65)], dtype=np.int64)
ODD_INDEX = np.array([(i & 1) == 1 for i in range(1, 65)])
CODE_SIGNS = np.array([[1 - 2 * bit for bit in code_bits(code)] for code in range(128)], dtype=np.int64)


def derotate(symbol_i, symbol_q):
    symbol_i = np.asarray(symbol_i, dtype=np.int64)
    symbol_q = np.asarray(symbol_q, dtype=np.int64)
    y_i = np.where(ODD_INDEX, symbol_i, symbol_q) * SCRAMBLING_SIGN
    y_q = np.where(ODD_INDEX, symbol_q, -symbol_i) * SCRAMBLING_SIGN
    return y_i, y_q


def decode(y_i, y_q, r_i, r_q):
    # one header a row
    y_i = np.atleast_2d(y_i)
    y_q = np.atleast_2d(y_q)
    r_i = np.atleast_1d(np.asarray(r_i, dtype=np.int64))
    r_q = np.atleast_1d(np.asarray(r_q, dtype=np.int64))
    count = y_i.shape[0]
    rows = np.arange(count)

    sum_i = y_i[:, 0::2] + y_i[:, 1::2]
    sum_q = y_q[:, 0::2] + y_q[:, 1::2]
    difference_i = y_i[:, 0::2] - y_i[:, 1::2]
    difference_q = y_q[:, 0::2] - y_q[:, 1::2]
    f_sum_i = sum_i @ HADAMARD
    f_sum_q = sum_q @ HADAMARD
    f_difference_i = difference_i @ HADAMARD
    f_difference_q = difference_q @ HADAMARD

    # argmax returns the first maximum, so the lowest w wins a tie
    energy_sum = f_sum_i * f_sum_i + f_sum_q * f_sum_q
    energy_difference = f_difference_i * f_difference_i + f_difference_q * f_difference_q
    w_sum = np.argmax(energy_sum, axis=1)
    w_difference = np.argmax(energy_difference, axis=1)
    pilots = energy_difference[rows, w_difference] > energy_sum[rows, w_sum]
    w = np.where(pilots, w_difference, w_sum)
    peak_i = np.where(pilots, f_difference_i[rows, w], f_sum_i[rows, w])
    peak_q = np.where(pilots, f_difference_q[rows, w], f_sum_q[rows, w])
    short = (peak_i * r_i + peak_q * r_q) < 0

    code = np.zeros(count, dtype=np.int64)
    for j in range(5):
        code |= ((w >> j) & 1) << (6 - j)
    code |= short.astype(np.int64) << 1
    code |= pilots.astype(np.int64)

    gain_i = np.where(short, -peak_i, peak_i)
    gain_q = np.where(short, -peak_q, peak_q)
    signs = CODE_SIGNS[code]
    error_i = 64 * y_i - gain_i[:, None] * signs
    error_q = 64 * y_q - gain_q[:, None] * signs
    noise = (error_i * error_i + error_q * error_q).sum(axis=1)
    signal = gain_i * gain_i + gain_q * gain_q
    signal_field = np.minimum(4095, signal >> 15)
    noise_field = np.minimum(4095, noise >> 21)
    return code, signal_field, noise_field


def decode_words(words, r_i, r_q):
    symbol_i = []
    symbol_q = []
    for word in words:
        for half in (word & MASK16, word >> 16):
            i, q = unpack_symbol(half)
            symbol_i.append(i)
            symbol_q.append(q)
    y_i, y_q = derotate(np.array([symbol_i]), np.array([symbol_q]))
    code, signal, noise = decode(y_i, y_q, r_i, r_q)
    return int(code[0]), int(signal[0]), int(noise[0])


# lane

class FrameLock:
    __slots__ = ("state", "hits", "misses", "expected_position", "expected_valid",
                 "length", "sequence", "capture")

    def __init__(self):
        self.state = SEARCH
        self.hits = 0
        self.misses = 0
        self.expected_position = 0
        self.expected_valid = False
        self.length = 0
        self.sequence = 0
        self.capture = None


class Slot:
    __slots__ = ("index", "status", "tag", "sequence", "x", "r_i", "r_q", "time", "offset",
                 "expected", "state", "hit", "score", "words", "held", "line",
                 "decided", "order", "start", "freed")

    def __init__(self, index):
        self.index = index
        self.status = "free"
        self.freed = -1


class Lane:
    def __init__(self, carriers=CARRIERS, energy_gate=True):
        # energy_gate=False drops the signal-over-noise test on results, for the study only
        self.carriers = carriers
        self.energy_gate = energy_gate
        self.events = []
        self.notes = []
        self.history = []
        self.reset_state()

    def reset_state(self):
        self.threshold = THRESHOLD_RESET
        self.hit_count = 2
        self.miss_count = 3
        self.contexts = [CarrierContext() for _ in range(self.carriers)]
        self.locks = [FrameLock() for _ in range(self.carriers)]
        self.slots = [Slot(index) for index in range(SLOTS)]
        self.queue = []
        self.in_service = []
        self.previous_start = None
        self.pending = []
        self.drops = 0
        self.event_count = 0
        self.completions = 0
        self.read_from = {3: 0, 5: 0}

    # registers

    def write(self, address, data):
        if address == 0:
            self.threshold = data & THRESHOLD_MASK
        elif address == 1:
            self.hit_count = data & 0x7
        elif address == 2:
            self.miss_count = data & 0x7

    def read(self, address):
        if address == 0:
            return self.threshold
        if address == 1:
            return self.hit_count
        if address == 2:
            return self.miss_count
        if address == 4:
            return self.locked()
        if address in (3, 5):
            count = self.drops if address == 3 else self.event_count
            value = min(count - self.read_from[address], 0xFFFF)
            self.read_from[address] = count
            return value
        return 0

    def locked(self):
        value = 0
        for tag, lock in enumerate(self.locks):
            if lock.state == LOCK:
                value |= 1 << tag
        return value

    def note(self, kind, time, **details):
        self.notes.append((kind, time, details))

    def drop(self, time, kind, **details):
        self.drops += 1
        self.note(kind, time, **details)

    # timed events: service start, slot free, result and event

    def next_start(self):
        if not self.queue:
            return None
        head = self.queue[0]
        start = head.line + COMPLETION_TO_START
        if self.previous_start is not None:
            start = max(start, self.previous_start + SERVICE_SPACING)
        return start

    def advance(self, time):
        while True:
            start = self.next_start()
            seen = None if start is None else start + SERVICE_SEEN + FRAME_LOCK_DELAY
            free = min((slot.start + SLOT_FREE + FRAME_LOCK_DELAY for slot in self.in_service), default=None)
            result = min((item[0] for item in self.pending), default=None)
            candidates = [value for value in (seen, free, result) if value is not None and value <= time]
            if not candidates:
                break
            moment = min(candidates)
            if free == moment:
                slot = min(self.in_service, key=lambda item: item.start)
                self.in_service.remove(slot)
                slot.status = "free"
                slot.freed = moment
                self.record(moment)
            elif seen == moment:
                slot = self.queue.pop(0)
                slot.status = "service"
                slot.start = start
                self.previous_start = start
                self.in_service.append(slot)
                self.note("start", start, slot=slot.index, waiting=len(self.queue))
                code, signal, noise = decode_words(slot.words, slot.r_i, slot.r_q)
                event = {
                    "line": slot.line, "start": start, "cycle": start + SERVICE_TIME,
                    "tag": slot.tag, "code": code, "time": slot.time, "offset": slot.offset,
                    "signal": signal, "noise": noise, "state": slot.state,
                    "expected": int(slot.expected), "hit": int(slot.hit),
                    "counted": int(slot.expected and slot.hit and slot.state == LOCK),
                    "sequence": slot.sequence, "x": slot.x, "slot": slot.index,
                    "r": (slot.r_i, slot.r_q),
                }
                # the event leaves at S + 120, but frame lock takes the result for the
                # carrier's beats from S + 118 on, which reach it at S + 122
                self.pending.append((start + SERVICE_TIME, "event", event))
                self.pending.append((start + RESULT_SEEN + FRAME_LOCK_DELAY, "result", event))
                self.pending.sort(key=lambda item: item[0])
            else:
                cycle, kind, event = self.pending.pop(0)
                if kind == "result":
                    self.apply_result(event, cycle)
                else:
                    self.events.append(event)
                    self.event_count += 1
                self.record(cycle)

    # the history keeps the counts since reset, unsaturated, so that a read can take its interval
    def record(self, time):
        counts = (self.drops, self.event_count, self.locked())
        if not self.history or self.history[-1][1:] != counts:
            self.history.append((time,) + counts)

    def takes_effect(self, event):
        if FRAME_LENGTHS[event["code"]] == 0:
            return False
        return not self.energy_gate or event["signal"] > event["noise"]

    def apply_result(self, event, time):
        lock = self.locks[event["tag"]]
        if lock.sequence != event["sequence"]:
            self.note("stale_result", time, tag=event["tag"])
            return
        length = FRAME_LENGTHS[event["code"]]
        if length == 0:
            self.note("reserved_result", time, tag=event["tag"])
            return
        if self.energy_gate and event["signal"] <= event["noise"]:
            self.note("weak_result", time, tag=event["tag"])
            return
        lock.length = length
        lock.expected_position = (event["x"] + length) & MASK16
        lock.expected_valid = True
        if lock.state == SEARCH:
            lock.state = VERIFY
            lock.hits = 0
            lock.misses = 0
            self.note("verify", time, tag=event["tag"])

    # slots

    def free_slot(self):
        for slot in self.slots:
            if slot.status == "free":
                return slot
        return None

    def victim(self, time):
        found = self.outcome(time, True)
        if found is None:
            return None
        return self.slots[found[1]]

    def status_at(self, slot, time):
        if slot.status == "free":
            return "service" if time < slot.freed else "free"
        if slot.status == "service":
            if time < slot.start + SERVICE_SEEN + FRAME_LOCK_DELAY:
                return "waiting"
            if time >= slot.start + SLOT_FREE + FRAME_LOCK_DELAY:
                return "free"
            return "service"
        if slot.status == "waiting":
            if time <= slot.decided:
                return "capture"
            if self.queue and self.queue[0] is slot \
                    and time >= self.next_start() + SERVICE_SEEN + FRAME_LOCK_DELAY:
                return "service"
        return slot.status

    def outcome(self, time, expected):
        status = [self.status_at(slot, time) for slot in self.slots]
        for slot in self.slots:
            if status[slot.index] == "free":
                return ("free", None)
        if not expected:
            return None
        searching = [slot for slot in self.slots
                     if status[slot.index] in ("capture", "waiting") and not slot.expected]
        capturing = [slot for slot in searching if status[slot.index] == "capture"]
        if capturing:
            return ("capture", min(capturing, key=lambda slot: (len(slot.words), slot.index)).index)
        waiting = [slot for slot in searching if status[slot.index] == "waiting"]
        if waiting:
            return ("waiting", max(waiting, key=lambda slot: slot.order).index)
        return None

    def check_race(self, time, expected):
        # the design may place slot frees, service starts and completions a cycle or two
        # away from this model, so every allocation whose outcome depends on that is flagged
        here = self.outcome(time, expected)
        here = here and here[1]
        for shift in (-2, -1, 1, 2):
            there = self.outcome(time + shift, expected)
            if (there and there[1]) != here:
                self.note("race_slot", time, expected=expected)
                return

    def release(self, slot):
        if slot.status == "capture":
            owner = self.locks[slot.tag]
            if owner.capture is slot:
                owner.capture = None
        elif slot.status == "waiting":
            self.queue.remove(slot)
        slot.status = "free"
        slot.freed = -1

    def open_slot(self, slot, tag, lock, time, beat_time, offset, x, r, score, expected, state, hit, sym):
        lock.sequence = (lock.sequence + 1) & 7
        slot.status = "capture"
        slot.tag = tag
        slot.sequence = lock.sequence
        slot.x = x
        slot.r_i, slot.r_q = r
        slot.time = beat_time
        slot.offset = offset
        slot.expected = expected
        slot.state = state
        slot.hit = hit
        slot.score = score
        slot.words = []
        slot.held = sym >> 16
        slot.decided = time
        lock.capture = slot

    # one line of beats.txt

    def step(self, line, beat):
        time = line + FRAME_LOCK_DELAY
        self.advance(time)
        if beat is None:
            return
        tag, sym, beat_time = beat
        context = self.contexts[tag]
        position = context.update(sym)
        score0, r0_i, r0_q = correlate(context, 0)
        score1, r1_i, r1_q = correlate(context, 1)
        self.decide(line, time, tag, sym, beat_time, position,
                    (score0, score1), ((r0_i, r0_q), (r1_i, r1_q)))

    def decide(self, line, time, tag, sym, beat_time, position, scores, references):
        lock = self.locks[tag]
        threshold = self.threshold
        hits = (scores[0] >= threshold, scores[1] >= threshold)
        capture = lock.capture
        started = False

        for cycle, kind, event in self.pending:
            if kind == "result" and event["tag"] == tag and lock.sequence == event["sequence"] \
                    and self.takes_effect(event) and lock.state == SEARCH and (hits[0] or hits[1]):
                if abs(cycle - time) <= 3:
                    self.note("race_result", time, tag=tag)
                elif event["start"] + 32 <= time:
                    self.note("window_result", time, tag=tag)

        if lock.state == SEARCH:
            if hits[0] or hits[1]:
                if hits[0] and hits[1]:
                    offset = 1 if scores[1] >= scores[0] else 0
                    self.note("both_offsets", time, tag=tag, scores=scores, offset=offset)
                else:
                    offset = 0 if hits[0] else 1
                score = scores[offset]
                x = (position + 2 - offset) & MASK16
                if capture is not None:
                    if score > capture.score:
                        self.drop(time, "restart", tag=tag, old=capture.score, new=score,
                                  words=len(capture.words))
                        self.open_slot(capture, tag, lock, time, beat_time, offset, x,
                                       references[offset], score, False, SEARCH, True, sym)
                        started = True
                    else:
                        self.drop(time, "lost_compare", tag=tag, old=capture.score, new=score,
                                  words=len(capture.words))
                else:
                    slot = self.free_slot()
                    self.check_race(time, False)
                    if slot is None:
                        self.drop(time, "no_slot", tag=tag)
                    else:
                        self.open_slot(slot, tag, lock, time, beat_time, offset, x,
                                       references[offset], score, False, SEARCH, True, sym)
                        self.note("candidate", time, tag=tag, slot=slot.index, offset=offset)
                        started = True
        elif lock.expected_valid and lock.expected_position in ((position + 2) & MASK16,
                                                                 (position + 1) & MASK16):
            offset = 0 if lock.expected_position == ((position + 2) & MASK16) else 1
            hit = scores[offset] >= threshold
            take = True
            if lock.state == VERIFY:
                if hit:
                    lock.hits += 1
                    if lock.hits >= max(1, self.hit_count):
                        lock.state = LOCK
                        lock.misses = 0
                        self.note("lock", time, tag=tag)
                else:
                    lock.state = SEARCH
                    lock.expected_valid = False
                    take = False
                    self.note("verify_miss", time, tag=tag)
            else:
                if hit:
                    lock.misses = 0
                else:
                    lock.misses += 1
                    self.note("lock_miss", time, tag=tag, misses=lock.misses)
                    if lock.misses >= max(1, self.miss_count):
                        lock.state = SEARCH
                        lock.hits = 0
                        lock.misses = 0
                        lock.expected_valid = False
                        take = False
                        self.note("unlock", time, tag=tag)
            if take:
                x = lock.expected_position
                lock.expected_position = (lock.expected_position + lock.length) & MASK16
                slot = self.free_slot()
                self.check_race(time, True)
                if slot is None:
                    slot = self.victim(time)
                    if slot is not None:
                        busy = [self.status_at(other, time) for other in self.slots]
                        kind = "preempt_capture" if busy[slot.index] == "capture" else "preempt_waiting"
                        self.drop(time, kind, tag=tag, victim=slot.index, victim_tag=slot.tag,
                                  words=len(slot.words), busy=busy)
                        self.release(slot)
                if slot is None:
                    self.drop(time, "expected_dropped", tag=tag)
                else:
                    self.open_slot(slot, tag, lock, time, beat_time, offset, x,
                                   references[offset], scores[offset], True, lock.state, hit, sym)
                    self.note("expected", time, tag=tag, slot=slot.index, hit=hit, state=lock.state)
                    started = True

        if capture is not None and not started and lock.capture is capture:
            self.write_beat(capture, sym, line, time)
        self.record(time)

    def write_beat(self, slot, sym, line, time):
        if slot.offset == 0:
            slot.words.append(sym)
        else:
            slot.words.append(((sym & MASK16) << 16) | slot.held)
            slot.held = sym >> 16
        if len(slot.words) == SLOT_WORDS:
            slot.status = "waiting"
            slot.line = line
            slot.decided = time
            slot.order = self.completions
            self.completions += 1
            self.locks[slot.tag].capture = None
            self.queue.append(slot)

    def drain(self):
        self.advance(float("inf"))

    def reset(self, line):
        # events seen before the reset stay
        self.advance(line - 1)
        lost = sum(1 for item in self.pending if item[1] == "event") + len(self.queue)
        self.note("reset", line, lost=lost)
        events = self.events
        notes = self.notes
        history = self.history
        self.reset_state()
        self.events = events
        self.notes = notes
        self.history = history
        self.record(line)
        return lost

    def registers(self):
        return min(self.drops, 0xFFFF), min(self.event_count, 0xFFFF), self.locked()


def run_lane(beats, config=(), reset=None, carriers=CARRIERS):
    lane = Lane(carriers)
    for address, data in config:
        lane.write(address, data)
    for line, beat in enumerate(beats):
        if reset is not None and reset[0] <= line < reset[0] + reset[1]:
            if line == reset[0]:
                lane.reset(line)
            continue
        lane.step(line, beat)
    lane.drain()
    return lane


# top

CENSUS_COUNT_FULL = 0xFFFFF
CENSUS_SUM_FULL = 0x3FFFFF
DESIGN_ID = 0x504C4802


def census_update(entry, signal, noise):
    count = entry & CENSUS_COUNT_FULL
    signal_sum = (entry >> 20) & CENSUS_SUM_FULL
    noise_sum = (entry >> 42) & CENSUS_SUM_FULL
    if count == CENSUS_COUNT_FULL:
        return entry
    count += 1
    signal_total = signal_sum + signal
    noise_total = noise_sum + noise
    if count == CENSUS_COUNT_FULL or signal_total > CENSUS_SUM_FULL or noise_total > CENSUS_SUM_FULL:
        return (noise_sum << 42) | (signal_sum << 20) | CENSUS_COUNT_FULL
    return (noise_total << 42) | (signal_total << 20) | count


def event_words(lane, event):
    w0 = (0x81 << 24) | (lane << 22) | (event["tag"] << 18) | (event["state"] << 16) \
        | (event["counted"] << 15) | (event["expected"] << 14) | (event["offset"] << 13) \
        | event["code"]
    w2 = (event["signal"] << 12) | event["noise"]
    return [w0, event["time"], w2]


class Top:

    LANES = 4

    def __init__(self, carriers=CARRIERS):
        self.carriers = carriers
        self.lanes = [Lane(carriers) for _ in range(self.LANES)]
        self.census = {}
        self.event_enable = 1
        self.events_dropped = 0
        self.malformed = 0
        self.dropped_lines = []
        self.status_from = (0, 0, 0)
        self.lane_read_from = {}
        self.event_packets = []
        self.responses = []
        self.lane_writes = []
        self.current = 0

    def census_key(self, lane, tag, code):
        banks = (self.carriers + 3) // 4
        return (lane * banks + tag // 4, (tag % 4) * 128 + code)

    def config_read(self, address):
        target = address >> 12
        if target == 0:
            if address == 0x0000:
                return DESIGN_ID
            if address == 0x0001:
                return self.event_enable
            if address == 0x0002:
                return self.carriers
            return 0
        if 1 <= target <= 4 and (address >> 4) & 0xFF == 0:
            lane = target - 1
            register = address & 0xF
            if register <= 2:
                value = Lane(self.carriers).read(register)
                for line, written, data in self.lane_writes:
                    if line < self.current and written == lane and data[0] == register:
                        probe = Lane(self.carriers)
                        probe.write(register, data[1])
                        value = probe.read(register)
                return value
            values = (0, 0, 0)
            for entry in self.lanes[lane].history:
                if entry[0] <= self.current:
                    values = entry[1:]
            if register == 4:
                return values[2]
            if register in (3, 5):
                count = values[0] if register == 3 else values[1]
                since = self.lane_read_from.get((lane, register), 0)
                self.lane_read_from[(lane, register)] = count
                return min(count - since, 0xFFFF)
            return 0
        return 0

    def config_write(self, address, data):
        target = address >> 12
        if target == 0:
            if address == 0x0001:
                self.event_enable = data & 1
        elif 1 <= target <= 4 and (address >> 4) & 0xFF == 0:
            self.lane_writes.append((self.current, target - 1, (address & 0xF, data)))

    def packet(self, words):
        opcode = words[0] >> 24
        if opcode == 0x01 and len(words) == 2:
            self.config_write(words[0] & MASK16, words[1])
        elif opcode == 0x02 and len(words) == 1:
            address = words[0] & MASK16
            self.responses.append([(0x82 << 24) | address, self.config_read(address)])
        elif opcode == 0x03 and len(words) == 1 and ((words[0] >> 8) & 0xF) < self.carriers:
            lane = (words[0] >> 12) & 3
            tag = (words[0] >> 8) & 0xF
            code = words[0] & 0x7F
            key = self.census_key(lane, tag, code)
            entry = self.census.get(key, 0)
            if (words[0] >> 16) & 1:
                self.census[key] = 0
            self.responses.append([(0x83 << 24) | (words[0] & 0xFFFFFF),
                                   entry >> 32, entry & 0xFFFFFFFF])
        elif opcode == 0x04 and len(words) == 1:
            # each counter gives its count since the previous status read
            counts = (self.events_dropped, self.malformed, self.dropped_before(self.current))
            events_dropped, malformed, beats_dropped = [min(count - since, 0xFFFF)
                                                        for count, since in zip(counts, self.status_from)]
            self.status_from = counts
            self.responses.append([0x84 << 24, (events_dropped << 16) | malformed, beats_dropped << 16])
        else:
            self.malformed += 1

    def dropped_before(self, line):
        return sum(1 for dropped in self.dropped_lines if dropped < line)

    # whole run

    def run(self, lane_beats, packets, ready_changes=(), margin=300, stall_margin=60):
        packets = sorted(packets, key=lambda item: item[0])
        lines = max(len(beats) for beats in lane_beats)
        lane_writes = {}
        for line, words in packets:
            if words[0] >> 24 == 0x01 and len(words) == 2 and 1 <= (words[0] & MASK16) >> 12 <= 4 \
                    and (words[0] >> 4) & 0xFF == 0:
                lane = ((words[0] & MASK16) >> 12) - 1
                lane_writes.setdefault(lane, []).append((line, words[0] & 0xF, words[1]))

        for number, lane in enumerate(self.lanes):
            beats = lane_beats[number]
            writes = sorted(lane_writes.get(number, []))
            for line in range(lines):
                while writes and writes[0][0] <= line:
                    write_line = writes[0][0]
                    busy = [index for index in range(max(0, write_line - 16), min(len(beats), write_line + 64))
                            if beats[index] is not None]
                    if busy:
                        raise ValueError("lane %d register write at line %d meets traffic" % (number, write_line))
                    lane.write(writes[0][1], writes[0][2])
                    writes.pop(0)
                beat = beats[line] if line < len(beats) else None
                if beat is not None and beat[0] >= self.carriers:
                    self.dropped_lines.append(line)
                    beat = None
                if beat is not None:
                    beat = (beat[0], beat[1], 520 + line)
                lane.step(line, beat)
            lane.drain()
            for line, address, data in writes:
                lane.write(address, data)

        events = []
        for number, lane in enumerate(self.lanes):
            for event in lane.events:
                events.append((event["cycle"], number, event))
        events.sort(key=lambda item: (item[0], item[1]))

        low = []
        ready = 1
        for line, value in sorted(ready_changes):
            if value == 0 and ready == 1:
                low.append([line, None])
            elif value == 1 and ready == 0:
                low[-1][1] = line
            ready = value
        if low and low[-1][1] is None:
            low[-1][1] = float("inf")

        def stalled(cycle):
            for begin, end in low:
                if begin <= cycle < end:
                    return (begin, end)
            return None

        for begin, end in low:
            for cycle, number, event in events:
                if begin - stall_margin <= cycle < begin + 10 or end - 10 <= cycle < end + stall_margin:
                    raise ValueError("event at %d too close to a host_out_ready change" % cycle)
            for line, words in packets:
                if begin - stall_margin <= line < end + stall_margin:
                    raise ValueError("host packet at %d during a stall" % line)

        actions = [(cycle, 0, number, event) for cycle, number, event in events]
        actions += [(line, 1, index, words) for index, (line, words) in enumerate(packets)]
        actions.sort(key=lambda item: (item[0], item[1], item[2]))
        held = {}
        for cycle, kind, number, item in actions:
            if kind == 0:
                event = item
                if event["counted"]:
                    key = self.census_key(number, event["tag"], event["code"])
                    self.census[key] = census_update(self.census.get(key, 0), event["signal"], event["noise"])
                if not self.event_enable:
                    continue
                window = stalled(cycle)
                if window is None:
                    self.event_packets.append(event_words(number, event))
                    continue
                count = held.get(tuple(window), 0)
                if count < 8:
                    held[tuple(window)] = count + 1
                    self.event_packets.append(event_words(number, event))
                else:
                    self.events_dropped += 1
                continue
            words = item
            opcode = words[0] >> 24
            if opcode == 0x03 and len(words) == 1:
                lane = (words[0] >> 12) & 3
                tag = (words[0] >> 8) & 0xF
                code = words[0] & 0x7F
                for other_cycle, other_lane, event in events:
                    if other_lane == lane and event["tag"] == tag and event["code"] == code \
                            and event["counted"] and abs(other_cycle - cycle) <= margin:
                        raise ValueError("census read at %d meets an update at %d" % (cycle, other_cycle))
            if opcode == 0x02 and len(words) == 1 and 1 <= (words[0] & MASK16) >> 12 <= 4 \
                    and 3 <= (words[0] & 0xFFF) <= 5:
                lane = self.lanes[((words[0] & MASK16) >> 12) - 1]
                if any(abs(entry[0] - cycle) <= margin for entry in lane.history):
                    raise ValueError("lane register read at %d while registers change" % cycle)
            if opcode == 0x01 and len(words) == 2 and (words[0] & MASK16) == 0x0001:
                for other_cycle, other_lane, event in events:
                    if abs(other_cycle - cycle) <= 100:
                        raise ValueError("EVENT_ENABLE written at %d near an event" % cycle)
            if opcode == 0x04 and len(words) == 1:
                if any(abs(dropped - cycle) <= margin for dropped in self.dropped_lines):
                    raise ValueError("status read at %d while beats are dropped" % cycle)
                for begin, end in low:
                    if begin <= cycle < end + stall_margin:
                        raise ValueError("status read at %d during a stall" % cycle)
            self.current = cycle
            self.packet(words)
        return self
