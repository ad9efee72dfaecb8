#!/usr/bin/env python3
# ------------------------------------------------------------------
# pilot_ref.py - pilot accumulation reference and vector writer
# ------------------------------------------------------------------
"""Writes the pilot stream, store preload and expected store for pilot_acc_tb.

The training sequence is the one of "Training Sequence-Based Chromatic Dispersion
Estimation With Ultra-Low Sampling Rate for Optical Fiber Communication Systems",
section 2.2 (quadrants 1 1 2 2 3 3 4 4 1 1 4 4 3 3 2 2 over the 16 bins).
"""

import argparse
import os
import random

QUADRANTS = [1, 1, 2, 2, 3, 3, 4, 4, 1, 1, 4, 4, 3, 3, 2, 2]
FRAME = 16384
WORD_ENTRIES = 16
SUM_MAX = (1 << 19) - 1
SUM_MIN = -(1 << 19)

# Record kinds in the stream file
SAMPLE = 0
START = 1
RESET = 2
END = 3


def derotate(i, q, bin_index):
    rotation = QUADRANTS[bin_index] - 1
    if rotation == 0:
        return i, q
    if rotation == 1:
        return q, -i
    if rotation == 2:
        return -i, -q
    return -q, i


def rotate(i, q, bin_index):
    """Inverse of derotate, used to build coherent pilots."""
    rotation = QUADRANTS[bin_index] - 1
    for _ in range(rotation):
        i, q = -q, i
    return i, q


def saturate(value):
    if value > SUM_MAX:
        return SUM_MAX, True
    if value < SUM_MIN:
        return SUM_MIN, True
    return value, False


def to16(value):
    value = max(-32768, min(32767, value))
    return value & 0xffff


class Accumulator:
    """Pilot accumulation as the block performs it, sample by sample."""

    def __init__(self, log2n, shift, store):
        self.last = 4 * (1 << log2n) * FRAME
        self.shift = shift
        self.store = store
        self.armed = False
        self.measuring = False
        self.count = 0
        self.window = [(0, 0)] * 4
        self.begins = 0
        self.errors = 0
        self.saturations = 0
        self.dones = 0

    def start(self):
        self.armed = True

    def reset(self):
        self.armed = False
        self.measuring = False

    def sample(self, first, i, q):
        if self.measuring and first and (self.count % (4 * FRAME)) != 0:
            self.errors += 1
            self.count = 0
        elif not self.measuring and self.armed and first:
            self.begins += 1
            self.armed = False
            self.measuring = True
            self.count = 0
        elif not self.measuring:
            return
        frame, position = divmod(self.count, FRAME)
        subband = position >> 6
        bin_index = (position >> 2) & 15
        stream = position & 3
        probe = frame & 3
        repetition = frame >> 2
        di, dq = derotate(i, q, bin_index)
        di >>= self.shift
        dq >>= self.shift
        if bin_index == 0:
            self.window[stream] = (di, dq)
        else:
            wi, wq = self.window[stream]
            self.window[stream] = (wi + di, wq + dq)
        if (position & 63) == 63:
            self.write_back(subband, probe, repetition == 0)
        self.count += 1
        if self.count == self.last:
            self.measuring = False
            self.dones += 1

    def write_back(self, subband, probe, first_repetition):
        any_saturated = False
        for stream in range(4):
            entry = 4 * stream + probe
            old_i, old_q = self.store[subband][entry]
            wi, wq = self.window[stream]
            if first_repetition:
                new_i, sat_i = saturate(wi)
                new_q, sat_q = saturate(wq)
            else:
                new_i, sat_i = saturate(old_i + wi)
                new_q, sat_q = saturate(old_q + wq)
            self.store[subband][entry] = (new_i, new_q)
            any_saturated = any_saturated or sat_i or sat_q
        if any_saturated:
            self.saturations += 1


def pack_word(entries):
    value = 0
    for n, (i, q) in enumerate(entries):
        value |= (((i & 0xfffff) << 20) | (q & 0xfffff)) << (40 * n)
    return value


def measurement_samples(rng, log2n, count):
    """Pilot samples with a mix of levels per sub-band, first flag on every probe 0 frame."""
    levels = [rng.choice(["small", "random", "full", "negative"]) for _ in range(256)]
    coherent = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(256 * 4 * 4)]
    samples = []
    for n in range(count):
        position = n % FRAME
        frame = (n // FRAME) % 4
        subband = position >> 6
        bin_index = (position >> 2) & 15
        stream = position & 3
        level = levels[subband]
        if level == "small":
            i, q = rng.randint(-300, 300), rng.randint(-300, 300)
        elif level == "random":
            i, q = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        elif level == "full":
            i, q = rotate(32767, 32767, bin_index)
        else:
            base_i, base_q = coherent[(subband * 4 + frame) * 4 + stream]
            i, q = rotate(-32768 if base_i < 0 else base_i, base_q, bin_index)
        samples.append((1 if n % (4 * FRAME) == 0 else 0, max(-32768, min(32767, i)), max(-32768, min(32767, q))))
    return samples


def junk(rng, count, first_every=0):
    out = []
    for n in range(count):
        first = 1 if first_every and n % first_every == 0 else 0
        out.append((first, rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
    return out


def build_stream(scenario, rng, log2n):
    """Returns a list of records (kind, first, i, q)."""
    length = 4 * (1 << log2n) * FRAME
    records = []

    def add(samples):
        records.extend((SAMPLE, f, i, q) for f, i, q in samples)

    if scenario == "accumulate":
        add(junk(rng, 40, first_every=7))
        records.append((START, 0, 0, 0))
        add(junk(rng, 25))
        add(measurement_samples(rng, log2n, length))
        add(junk(rng, 40, first_every=5))
    elif scenario == "framing":
        add(junk(rng, 100, first_every=9))
        records.append((START, 0, 0, 0))
        add(junk(rng, 50))
        # early plt_first in frame 0
        add(measurement_samples(rng, log2n, 5000))
        # plt_first at the start of a probe 1 frame
        add(measurement_samples(rng, log2n, FRAME))
        # plt_first one sample late for repetition 1
        full = measurement_samples(rng, log2n, 4 * FRAME + 1)
        add(full)
        late = measurement_samples(rng, log2n, length)
        add(late)
        add(junk(rng, 60, first_every=11))
    elif scenario == "abort":
        records.append((START, 0, 0, 0))
        add(measurement_samples(rng, log2n, 3 * FRAME + 777))
        records.append((RESET, 0, 0, 0))
        add(junk(rng, 30, first_every=4))
        records.append((START, 0, 0, 0))
        add(measurement_samples(rng, log2n, length))
    else:
        raise SystemExit("unknown scenario " + scenario)
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scenario", default="accumulate")
    parser.add_argument("--log2n", type=int, default=1)
    parser.add_argument("--shift", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Preload with random sums so that a missed overwrite shows
    store = [[(rng.randint(SUM_MIN, SUM_MAX), rng.randint(SUM_MIN, SUM_MAX)) for _ in range(WORD_ENTRIES)]
             for _ in range(256)]
    with open(os.path.join(args.out, "preload.hex"), "w") as handle:
        for word in store:
            handle.write("%0160x\n" % pack_word(word))

    records = build_stream(args.scenario, rng, args.log2n)
    model = Accumulator(args.log2n, args.shift, store)
    with open(os.path.join(args.out, "stream.hex"), "w") as handle:
        for kind, first, i, q in records:
            if kind == SAMPLE:
                model.sample(first, i, q)
            elif kind == START:
                model.start()
            elif kind == RESET:
                model.reset()
            handle.write("%09x\n" % ((kind << 34) | (first << 32) | (to16(i) << 16) | to16(q)))
        handle.write("%09x\n" % (END << 34))

    with open(os.path.join(args.out, "expect.hex"), "w") as handle:
        for word in model.store:
            handle.write("%0160x\n" % pack_word(word))
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        for value in (model.begins, model.errors, model.saturations, model.dones, args.log2n, args.shift):
            handle.write("%08x\n" % value)
    print("%s: %d records, begins %d, framing errors %d, saturating writes %d, done %d"
          % (args.scenario, len(records), model.begins, model.errors, model.saturations, model.dones))


if __name__ == "__main__":
    main()
