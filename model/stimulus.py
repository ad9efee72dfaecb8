# ------------------------------------------------------------------
# stimulus.py - chamber channels and the pilot streams they give
# ------------------------------------------------------------------

import cmath
import math

import numpy as np

from model.albion import (BINS, FRAME_SAMPLES, PILOT_UNIT, PROBES, QUADRANTS,
                          STREAMS, SUBBANDS, pack_sample)

PHASE_FRAC = 14
TRANSFORM  = SUBBANDS * BINS
TABLE_WORDS = SUBBANDS * 16 + BINS * 16 + 2


def complex_pair(value, scale):
    return (int(round(value.real * scale)), int(round(value.imag * scale)))


# ------------------------------------------------------------------
# Chamber tables
# ------------------------------------------------------------------

class Chamber:
    """Pilot source of one chamber.

    A path of sub-band k, bin b, port r and probe p delivers
    rot(round(A[k][r][p] * P[b][r][p] / 2^14), q_b) plus a small dither,
    which is what the testbench builds from the same tables.
    """

    def __init__(self, name, gains, matrices, delays, dither):
        self.name = name
        self.dither = dither
        self.delays = delays
        self.channel = []
        self.A = np.zeros((SUBBANDS, STREAMS, PROBES, 2), dtype=np.int64)
        self.P = np.zeros((BINS, STREAMS, PROBES, 2), dtype=np.int64)
        for k in range(SUBBANDS):
            for r in range(STREAMS):
                for p in range(PROBES):
                    turn = cmath.exp(-2j * math.pi * delays[r][p] * BINS * k / TRANSFORM)
                    value = (1 + 1j) * PILOT_UNIT * gains[k] * matrices[k][r][p] * turn
                    self.A[k, r, p] = complex_pair(value, 1)
        for b in range(BINS):
            for r in range(STREAMS):
                for p in range(PROBES):
                    turn = cmath.exp(-2j * math.pi * delays[r][p] * b / TRANSFORM)
                    self.P[b, r, p] = complex_pair(turn, 1 << PHASE_FRAC)
        self.gains = gains
        self.matrices = matrices
        limit = np.abs(self.A).max()
        if limit > 30000:
            raise ValueError(f"chamber {name}: pilot sample {limit} too large")

    def response(self, k, b):
        """Chamber matrix H[r][p] of sub-band k, bin b."""
        return [[self.gains[k] * self.matrices[k][r][p]
                 * cmath.exp(-2j * math.pi * self.delays[r][p] * (BINS * k + b) / TRANSFORM)
                 for p in range(PROBES)] for r in range(STREAMS)]

    def frame(self, probe, repetition):
        position = np.arange(FRAME_SAMPLES)
        k = position // (BINS * STREAMS)
        b = (position // STREAMS) % BINS
        r = position % STREAMS
        a = self.A[k, r, probe]
        ph = self.P[b, r, probe]
        half = 1 << (PHASE_FRAC - 1)
        v_re = (a[:, 0] * ph[:, 0] - a[:, 1] * ph[:, 1] + half) >> PHASE_FRAC
        v_im = (a[:, 0] * ph[:, 1] + a[:, 1] * ph[:, 0] + half) >> PHASE_FRAC
        quadrant = np.array(QUADRANTS)[b]
        out_re = np.select([quadrant == 1, quadrant == 2, quadrant == 3], [v_re, -v_im, -v_re], v_im)
        out_im = np.select([quadrant == 1, quadrant == 2, quadrant == 3], [v_im, v_re, -v_im], -v_re)
        if self.dither:
            out_re = out_re + (k + b + 2 * r + 3 * probe + 5 * repetition) % 7 - 3
            out_im = out_im + (k + 3 * b + r + 2 * probe + 3 * repetition) % 5 - 2
        return np.stack([out_re, out_im], axis=1)

    def frame_words(self, probe, repetition):
        frame = self.frame(probe, repetition)
        return [pack_sample(int(re), int(im)) for re, im in frame]

    def checksum(self):
        """Sum of word * (2n + 1) over repetitions 0 and 1, modulo 2^32."""
        total = 0
        n = 0
        for repetition in range(2):
            for probe in range(PROBES):
                frame = self.frame(probe, repetition)
                words = ((frame[:, 0] & 0xFFFF) << 16) | (frame[:, 1] & 0xFFFF)
                weights = 2 * (n + np.arange(FRAME_SAMPLES)) + 1
                total = (total + int(np.sum((words * weights) % (1 << 32)))) % (1 << 32)
                n += FRAME_SAMPLES
        return total

    def table_words(self):
        words = []
        for k in range(SUBBANDS):
            for r in range(STREAMS):
                for p in range(PROBES):
                    words.append(pack_sample(int(self.A[k, r, p, 0]), int(self.A[k, r, p, 1])))
        for b in range(BINS):
            for r in range(STREAMS):
                for p in range(PROBES):
                    words.append(pack_sample(int(self.P[b, r, p, 0]), int(self.P[b, r, p, 1])))
        words.append(int(self.dither))
        words.append(self.checksum())
        return words


# ------------------------------------------------------------------
# Chamber builders
# ------------------------------------------------------------------

def random_unitary(rng):
    z = rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))
    q, r = np.linalg.qr(z)
    return q * (np.diagonal(r) / np.abs(np.diagonal(r)))


def near_unitary(rng, spread=0.7):
    u = random_unitary(rng)
    v = random_unitary(rng)
    sigma = np.diag(np.linspace(1.0, spread, 4))
    return (u @ sigma @ v).tolist()


NO_DELAY = [[0] * PROBES for _ in range(STREAMS)]


def random_chamber(name, seed, low, high, delays=NO_DELAY, dither=True):
    rng = np.random.default_rng(seed)
    gains = list(rng.uniform(low, high, SUBBANDS))
    matrices = [near_unitary(rng) for _ in range(SUBBANDS)]
    return Chamber(name, gains, matrices, delays, dither)


def identity_chamber(name="ident"):
    eye = [[1.0 if r == p else 0.0 for p in range(PROBES)] for r in range(STREAMS)]
    return Chamber(name, [1.0] * SUBBANDS, [eye] * SUBBANDS, NO_DELAY, False)


def level_chamber(name, seed, high, step_db=24.0, dither=True):
    """Even sub-bands at gain high, odd ones step_db lower, same matrices in pairs."""
    rng = np.random.default_rng(seed)
    low = high * 10 ** (-step_db / 20)
    gains = [high if k % 2 == 0 else low for k in range(SUBBANDS)]
    matrices = []
    for k in range(0, SUBBANDS, 2):
        m = near_unitary(rng, 0.9)
        matrices += [m, m]
    return Chamber(name, gains, matrices, NO_DELAY, dither)


PROBE_DELAYS = [[0, 4, 9, 16],
                [3, 12, 1, 7],
                [16, 2, 5, 11],
                [8, 15, 6, 0]]


# Port delays plus probe delays keep every sub-band as well conditioned as its matrix.
PORT_DELAYS  = (0, 3, 8, 12)
PROBE_OFFSET = (0, 1, 2, 4)
SPLIT_DELAYS = [[PORT_DELAYS[r] + PROBE_OFFSET[p] for p in range(PROBES)] for r in range(STREAMS)]


def delay_chamber(name, seed, delays=SPLIT_DELAYS, dither=True):
    return random_chamber(name, seed, 2.5, 3.5, delays, dither)


def conditioned_chamber(name, seed, low, high, spread, dither=True):
    """Random chamber whose singular values fall from the gain to spread times the gain."""
    rng = np.random.default_rng(seed)
    gains = list(rng.uniform(low, high, SUBBANDS))
    matrices = [near_unitary(rng, spread) for _ in range(SUBBANDS)]
    return Chamber(name, gains, matrices, NO_DELAY, dither)


# ------------------------------------------------------------------
# Code-division pilot, for comparison with one probe per frame
# ------------------------------------------------------------------

CODE_OFFSETS = (0, 2, 8, 10)


def code_division_estimate(H_bins):
    """Estimate of H from all probes sending cyclic shifts of the sequence at once.

    H_bins[b][r][p] is the chamber response in bin b of one sub-band.
    """
    symbols = [(1 + 1j) * 1j ** (q - 1) for q in QUADRANTS]
    estimate = [[0j] * PROBES for _ in range(STREAMS)]
    for r in range(STREAMS):
        for p in range(PROBES):
            total = 0j
            for b in range(BINS):
                received = sum(H_bins[b][r][pp] * symbols[(b + CODE_OFFSETS[pp]) % BINS]
                               for pp in range(PROBES))
                total += received * symbols[(b + CODE_OFFSETS[p]) % BINS].conjugate()
            estimate[r][p] = total / (2 * BINS)
    return estimate


def time_division_estimate(H_bins):
    """Estimate of H when probe p alone sends in its own frame."""
    symbols = [(1 + 1j) * 1j ** (q - 1) for q in QUADRANTS]
    estimate = [[0j] * PROBES for _ in range(STREAMS)]
    for r in range(STREAMS):
        for p in range(PROBES):
            total = 0j
            for b in range(BINS):
                total += H_bins[b][r][p] * symbols[b] * symbols[b].conjugate()
            estimate[r][p] = total / (2 * BINS)
    return estimate
