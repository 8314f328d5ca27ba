#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import sys

import numpy as np

from generator import Stream, impair, modulate_header, qpsk
from plh_model import FRAME_LENGTHS, LOCK, SOF_BITS, CarrierContext, Lane, correlate, decode, derotate, pack_beat

RMS = 45.0
EXPECTED = np.array([SOF_BITS[k] ^ SOF_BITS[k - 1] ^ (k & 1) for k in range(2, 27)])
SOF_SIGN = np.array([1 - 2 * SOF_BITS[k] for k in range(2, 27)])
ODD = np.array([k & 1 for k in range(2, 27)], dtype=bool)
FRAME_LENGTHS_ARRAY = np.array(FRAME_LENGTHS)


def amplitude_for(esn0_db):
    # fixed input power, as an AGC ahead of the channelizer would give
    return RMS / math.sqrt(1 + 10 ** (-esn0_db / 10))


def windows(values, length):
    return np.lib.stride_tricks.sliding_window_view(values, length, axis=-1)


def product_signs(i, q):
    # element k - 1 is the product that ends at symbol k
    imag = q[..., 1:] * i[..., :-1] - i[..., 1:] * q[..., :-1]
    return imag < 0


def scores(i, q):
    # element j has SOF symbol 26 at symbol j + 25
    im_window = windows(product_signs(i, q), 25)
    return np.abs(25 - 2 * (im_window ^ EXPECTED).sum(axis=-1))


def references(i, q):
    si = 1 - 2 * (i < 0).astype(np.int64)
    sq = 1 - 2 * (q < 0).astype(np.int64)
    si_window = windows(si[..., 1:], 25)
    sq_window = windows(sq[..., 1:], 25)
    r_i = np.where(ODD, si_window, sq_window) @ SOF_SIGN
    r_q = np.where(ODD, sq_window, -si_window) @ SOF_SIGN
    return r_i, r_q


def check_against_lane(rng):
    stream = Stream(rng).payload(400).frame(0).payload(500)
    i, q = impair(stream.array(), rng, amplitude=amplitude_for(3), phase=1.0, frequency=0.003,
                  esn0_db=3)
    context = CarrierContext()
    fast_scores = scores(i, q)
    fast_i, fast_q = references(i, q)
    checked = 0
    for beat in range(len(i) // 2):
        context.update(pack_beat((int(i[2 * beat]), int(q[2 * beat])),
                                 (int(i[2 * beat + 1]), int(q[2 * beat + 1]))))
        for offset, end in ((0, 2 * beat + 1), (1, 2 * beat)):
            if end < 27:
                continue
            score, r_i, r_q = correlate(context, offset)
            j = end - 25
            assert (score, r_i, r_q) == (fast_scores[j], fast_i[j], fast_q[j]), (beat, offset)
            checked += 1
    return checked


def header_trials(rng, count, esn0_db, frequency, lead=40):
    codes = rng.integers(0, 128, count)
    headers = np.array([modulate_header(code) for code in range(128)])
    symbols = np.concatenate([qpsk(rng, count * lead).reshape(count, lead), headers[codes],
                              qpsk(rng, count * 4).reshape(count, 4)], axis=1)
    amplitude = amplitude_for(esn0_db)
    phase = rng.uniform(0, 2 * math.pi, count)
    index = np.arange(symbols.shape[1])
    values = amplitude * symbols * np.exp(1j * (phase[:, None] + 2 * math.pi * frequency * index))
    sigma = amplitude / math.sqrt(2 * 10 ** (esn0_db / 10))
    values = values + sigma * (rng.standard_normal(values.shape) + 1j * rng.standard_normal(values.shape))
    i = np.clip(np.rint(values.real), -128, 127).astype(np.int64)
    q = np.clip(np.rint(values.imag), -128, 127).astype(np.int64)
    return i, q, codes


def code_error_table(rng, levels, frequencies, count):
    rows = []
    lead = 40
    for esn0_db in levels:
        row = []
        for frequency in frequencies:
            i, q, codes = header_trials(rng, count, esn0_db, frequency, lead)
            end = lead + 25
            r_i, r_q = references(i[:, end - 26:end + 1], q[:, end - 26:end + 1])
            plsc = slice(lead + 26, lead + 90)
            y_i, y_q = derotate(i[:, plsc], q[:, plsc])
            decoded, _, _ = decode(y_i, y_q, r_i[:, -1], r_q[:, -1])
            errors = decoded != codes
            sign_only = errors & ((decoded ^ codes) == 2)
            row.append((errors.mean(), sign_only.mean()))
        rows.append(row)
    return rows


def miss_table(rng, levels, thresholds, frequency, count):
    rows = []
    lead = 40
    for esn0_db in levels:
        i, q, _ = header_trials(rng, count, esn0_db, frequency, lead)
        end = lead + 25
        score = scores(i[:, end - 25:end + 1], q[:, end - 25:end + 1])[:, -1]
        rows.append([(score < threshold).mean() for threshold in thresholds])
    return rows


def false_alarm_table(rng, levels, thresholds, length, streams):
    rows = []
    for esn0_db in levels:
        symbols = qpsk(rng, streams * length).reshape(streams, length)
        amplitude = amplitude_for(esn0_db) if esn0_db is not None else 0.0
        values = amplitude * symbols * np.exp(1j * rng.uniform(0, 2 * math.pi, (streams, 1)))
        sigma = amplitude / math.sqrt(2 * 10 ** (esn0_db / 10)) if esn0_db is not None else RMS / math.sqrt(2)
        values = values + sigma * (rng.standard_normal(values.shape) + 1j * rng.standard_normal(values.shape))
        i = np.clip(np.rint(values.real), -128, 127).astype(np.int64)
        q = np.clip(np.rint(values.imag), -128, 127).astype(np.int64)
        score = scores(i, q)
        rows.append([(score >= threshold).mean() for threshold in thresholds])
    return rows


def fair_false_alarm(threshold):
    # 25 independent fair signs
    return sum(math.comb(25, n) for n in range(26) if abs(25 - 2 * n) >= threshold) / 2 ** 25


def true_header_results(rng, count, esn0_db, frequency, lead=40):
    # decoded at the true position, as frame lock decodes an expected header
    i, q, codes = header_trials(rng, count, esn0_db, frequency, lead)
    end = lead + 25
    r_i, r_q = references(i[:, end - 26:end + 1], q[:, end - 26:end + 1])
    plsc = slice(lead + 26, lead + 90)
    y_i, y_q = derotate(i[:, plsc], q[:, plsc])
    decoded, signal, noise = decode(y_i, y_q, r_i[:, -1], r_q[:, -1])
    return decoded == codes, signal <= noise


def gate_table(rng, levels, count):
    rows = []
    for esn0_db in levels:
        right, blocked = true_header_results(rng, count, esn0_db, 0.0)

        # false candidates: the same decode on 64 symbols of payload with R of payload
        symbols = qpsk(rng, count * 91).reshape(count, 91)
        amplitude = amplitude_for(esn0_db)
        values = amplitude * symbols * np.exp(1j * rng.uniform(0, 2 * math.pi, (count, 1)))
        sigma = amplitude / math.sqrt(2 * 10 ** (esn0_db / 10))
        values = values + sigma * (rng.standard_normal(values.shape) + 1j * rng.standard_normal(values.shape))
        fi = np.clip(np.rint(values.real), -128, 127).astype(np.int64)
        fq = np.clip(np.rint(values.imag), -128, 127).astype(np.int64)
        f_ri, f_rq = references(fi[:, :27], fq[:, :27])
        y_i, y_q = derotate(fi[:, 27:], fq[:, 27:])
        false_code, false_signal, false_noise = decode(y_i, y_q, f_ri[:, -1], f_rq[:, -1])
        false_length = FRAME_LENGTHS_ARRAY[false_code] > 0
        rows.append(((blocked & right).mean(), blocked.mean(),
                     false_length.mean(), (false_length & (false_signal > false_noise)).mean()))
    return rows


def gate_offset_table(rng, esn0_db, frequencies, count):
    rows = []
    for frequency in frequencies:
        right, blocked = true_header_results(rng, count, esn0_db, frequency)
        rows.append((int((blocked & right).sum()), int(blocked.sum())))
    return rows


def acquisition(job):
    seed, threshold, spacing, esn0_db, frames, gate = job
    rng = np.random.default_rng(seed)
    stream = Stream(rng).payload(int(rng.integers(0, 3330))).frames([0] * (frames + 1))
    i, q = impair(stream.array(), rng, amplitude=amplitude_for(esn0_db), phase=float(rng.uniform(0, 2 * math.pi)),
                  esn0_db=esn0_db)
    lane = Lane(energy_gate=gate)
    lane.write(0, threshold)
    line = 0
    for beat in range(frames * 1665):
        sym = pack_beat((int(i[2 * beat]), int(q[2 * beat])), (int(i[2 * beat + 1]), int(q[2 * beat + 1])))
        lane.step(line, (0, sym, line))
        if lane.locks[0].state == LOCK:
            return beat / 1665
        for _ in range(spacing - 1):
            line += 1
            lane.step(line, None)
        line += 1
    return None


def acquisition_table(seed, settings, trials, frames, processes):
    jobs = [(seed + 1000 * index + trial, threshold, spacing, level, frames, gate)
            for index, (level, spacing, threshold, gate) in enumerate(settings) for trial in range(trials)]
    with multiprocessing.Pool(processes) as pool:
        results = pool.map(acquisition, jobs, chunksize=4)
    rows = []
    for index, (level, spacing, threshold, gate) in enumerate(settings):
        found = results[index * trials:(index + 1) * trials]
        locked = sorted(value for value in found if value is not None)
        median = locked[len(found) // 2] if len(locked) > len(found) // 2 else None
        rows.append(["%+d" % level, "1/%d" % spacing, str(threshold), "on" if gate else "off",
                     "%.1f" % median if median is not None else ">%d" % frames,
                     "%d of %d" % (sum(1 for value in locked if value <= 5), trials),
                     "%d of %d" % (len(locked), trials)])
    return rows


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print("~" * len(title))
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


def rate(value, count):
    if value == 0:
        return "<%.0e" % (1 / count)
    return "%.1e" % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=20241)
    parser.add_argument("--trials", type=int, default=20000)
    parser.add_argument("--positions", type=int, default=2000000)
    parser.add_argument("--acquisitions", type=int, default=40)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--offsets", action="store_true",
                        help="only the signal-over-noise test on true headers at +4 dB against frequency offset")
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    count = arguments.trials

    if arguments.offsets:
        level = 4
        frequencies = [0.0, 0.002, -0.002, 0.0025, -0.0025, 0.003, -0.003]
        rows = gate_offset_table(rng, level, frequencies, count)
        table("True headers held back by the signal-over-noise test at %+d dB (%d headers a point)"
              % (level, count),
              ["offset", "right code", "any code", "right code (rate)", "any code (rate)"],
              [["%+.2f%%" % (100 * frequency), str(right), str(any_code), rate(right / count, count),
                rate(any_code / count, count)] for frequency, (right, any_code) in zip(frequencies, rows)])
        return 0

    checked = check_against_lane(rng)
    print("Vectorized correlator checked against the lane model at %d beats and offsets." % checked)
    print("Input power is fixed at %.0f RMS (per-part RMS %.1f) for every Es/N0." % (RMS, RMS / math.sqrt(2)))
    print()

    levels = [-3, -2, -1, 0, 1, 2, 3, 4, 5, 6]
    frequencies = [0.0, 0.001, 0.0015, 0.002, 0.0025, 0.003, 0.004, 0.005, 0.01]
    rows = code_error_table(rng, levels, frequencies, count)
    header = ["Es/N0 (dB)"] + ["%.2f%%" % (100 * f) for f in frequencies]
    table("PLS code error rate against Es/N0 and frequency offset (%d headers a point)" % count, header,
          [["%+d" % level] + [rate(cell[0], count) for cell in row] for level, row in zip(levels, rows)])
    table("Errors in b6 alone (phase reference) against Es/N0 and frequency offset", header,
          [["%+d" % level] + [rate(cell[1], count) for cell in row] for level, row in zip(levels, rows)])

    thresholds = [13, 15, 17, 19, 21, 23, 25]
    for frequency in (0.0, 0.005, 0.01):
        rows = miss_table(rng, levels, thresholds, frequency, count)
        table("SOF miss probability against THRESHOLD, frequency offset %.1f%% (%d headers a point)"
              % (100 * frequency, count),
              ["Es/N0 (dB)"] + [str(threshold) for threshold in thresholds],
              [["%+d" % level] + [rate(cell, count) for cell in row] for level, row in zip(levels, rows)])

    streams = 200
    length = arguments.positions // streams
    fa_levels = [None, 0, 6, 12, 20]
    rows = false_alarm_table(rng, fa_levels, thresholds, length, streams)
    positions = streams * (length - 25)
    names = ["noise only" if level is None else "QPSK %+d dB" % level for level in fa_levels]
    table("SOF false alarm probability per correlator and beat on payload (%d positions a row)" % positions,
          ["input"] + [str(threshold) for threshold in thresholds],
          [[name] + [rate(cell, positions) for cell in row] for name, row in zip(names, rows)]
          + [["fair signs, exact"] + ["%.1e" % fair_false_alarm(threshold) for threshold in thresholds]])

    rows = gate_table(rng, levels, count)
    table("Results held back by the signal-over-noise test (%d headers and %d payload windows a row)"
          % (count, count),
          ["Es/N0 (dB)", "true header, right code", "true header, any code", "false candidate, valid length",
           "false candidate, passes"],
          [["%+d" % level] + [rate(cell, count) for cell in row] for level, row in zip(levels, rows)])

    frames = 30
    settings = [(level, spacing, threshold, True) for level in (4, 10) for spacing in (1, 6)
                for threshold in (15, 17, 19, 21, 23)]
    settings += [(level, spacing, 19, False) for level in (4, 10) for spacing in (1, 6)]
    settings += [(level, spacing, 15, False) for level in (4, 10) for spacing in (1, 6)]
    rows = acquisition_table(arguments.seed, settings, arguments.acquisitions, frames, arguments.processes)
    table("Acquisition of one carrier of dummy frames through the lane model (%d runs a row)"
          % arguments.acquisitions,
          ["Es/N0 (dB)", "beat rate", "THRESHOLD", "energy test", "median frames to LOCK",
           "locked within 5 frames", "locked within %d frames" % frames], rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
