import math

import numpy as np

from plh_model import SCRAMBLING_BITS, SOF_BITS, code_bits, frame_length, header_bits, pack_beat

ROOT_HALF = 1 / math.sqrt(2)


def modulate_header(code):
    symbols = np.empty(90, dtype=complex)
    for index, bit in enumerate(header_bits(code), start=1):
        base = complex(1, 1) if index & 1 else complex(-1, 1)
        symbols[index - 1] = (1 - 2 * bit) * base * ROOT_HALF
    return symbols


def reference_header(code, part, terms, gain, level=80):
    # The SOF lies a quarter turn from the PLSC, as a large frequency offset would turn it, and
    # each SOF symbol has a small component across its axis. One part of R is then the sum of
    # the terms of SOF symbols 2 to 26 and the other is 25, and the peak is 64 gain up to sign.
    symbols = np.empty(90, dtype=complex)
    for k in range(1, 27):
        b = 1 - 2 * SOF_BITS[k]
        term = 1 if k == 1 else terms[k - 2]
        small = term * b * (1 + (7 * k) % 5)
        if part == "i":
            symbols[k - 1] = complex(small, b * level) if k & 1 else complex(-b * level, small)
        else:
            symbols[k - 1] = complex(b * level, small) if k & 1 else complex(-small, b * level)
    gain_i, gain_q = gain
    for index, bit in enumerate(code_bits(code), start=1):
        sign = (1 - 2 * SCRAMBLING_BITS[index]) * (1 - 2 * bit)
        if index & 1:
            symbols[25 + index] = complex(sign * gain_i, sign * gain_q)
        else:
            symbols[25 + index] = complex(-sign * gain_q, sign * gain_i)
    return symbols


def qpsk(rng, count):
    i = 1 - 2 * rng.integers(0, 2, count)
    q = 1 - 2 * rng.integers(0, 2, count)
    return (i + 1j * q) * ROOT_HALF


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.parts = []
        self.size = 0
        self.headers = []

    def payload(self, count):
        if count > 0:
            self.parts.append(qpsk(self.rng, count))
            self.size += count
        return self

    def symbols(self, values):
        values = np.asarray(values, dtype=complex)
        self.parts.append(values)
        self.size += len(values)
        return self

    def header(self, code, flips=()):
        symbols = modulate_header(code)
        for k in flips:
            symbols[k - 1] = -symbols[k - 1]
        self.headers.append({"start": self.size, "code": code, "flips": tuple(flips)})
        return self.symbols(symbols)

    def frame(self, code, flips=(), length=None):
        if length is None:
            length = frame_length(code)
            if length == 0:
                length = 3330
        self.header(code, flips)
        return self.payload(length - 90)

    def frames(self, codes):
        for code in codes:
            self.frame(code)
        return self

    def array(self):
        if not self.parts:
            return np.zeros(0, dtype=complex)
        return np.concatenate(self.parts)


def impair(symbols, rng, amplitude=80.0, phase=0.0, frequency=0.0, esn0_db=None):
    # phase in radians, frequency in cycles per symbol
    index = np.arange(len(symbols))
    values = amplitude * symbols * np.exp(1j * (phase + 2 * math.pi * frequency * index))
    if esn0_db is not None:
        sigma = amplitude / math.sqrt(2 * 10 ** (esn0_db / 10))
        values = values + sigma * (rng.standard_normal(len(symbols)) + 1j * rng.standard_normal(len(symbols)))
    i = np.clip(np.rint(values.real), -128, 127).astype(np.int64)
    q = np.clip(np.rint(values.imag), -128, 127).astype(np.int64)
    return i, q


# beat patterns: one tag or None per cycle

def round_robin(tags, cycles, rng=None):
    pattern = []
    while len(pattern) < cycles:
        order = list(tags)
        if rng is not None:
            rng.shuffle(order)
        pattern.extend(order)
    return pattern[:cycles]


def rated(rates, cycles, rng=None):
    # rates under 1 in total leave idle cycles
    credit = {tag: 0.0 for tag in rates}
    pattern = []
    idle = max(0.0, 1.0 - sum(rates.values()))
    idle_credit = 0.0
    for _ in range(cycles):
        for tag, rate in rates.items():
            credit[tag] += rate
        idle_credit += idle
        best = max(credit.values())
        if idle_credit > best:
            idle_credit -= 1.0
            pattern.append(None)
            continue
        choices = [tag for tag, value in credit.items() if value == best]
        tag = choices[0] if rng is None or len(choices) == 1 else choices[rng.integers(len(choices))]
        credit[tag] -= 1.0
        pattern.append(tag)
    return pattern


def interleave(carriers, pattern):
    pointer = {tag: 0 for tag in carriers}
    lines = {tag: [] for tag in carriers}
    beats = []
    for tag in pattern:
        if tag is None or tag not in carriers or pointer[tag] + 2 > len(carriers[tag][0]):
            beats.append(None)
            continue
        i, q = carriers[tag]
        n = pointer[tag]
        sym = pack_beat((int(i[n]), int(q[n])), (int(i[n + 1]), int(q[n + 1])))
        pointer[tag] = n + 2
        lines[tag].append(len(beats))
        beats.append((tag, sym))
    return beats, lines


def header_lines(stream, lines):
    found = []
    for header in stream.headers:
        sof_end = header["start"] + 25
        last = header["start"] + 89
        if last // 2 < len(lines):
            found.append(dict(header, sof_line=lines[sof_end // 2], last_line=lines[last // 2],
                              offset=1 - (sof_end & 1)))
    return found
