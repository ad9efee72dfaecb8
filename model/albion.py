# ------------------------------------------------------------------
# albion.py - bit-exact model of albion_ota outside the inversion
# ------------------------------------------------------------------

import numpy as np

from model import inv

# ------------------------------------------------------------------
# Formats
# ------------------------------------------------------------------

SUBBANDS        = 256
BINS            = 16
STREAMS         = 4
SUBBAND_SAMPLES = BINS * STREAMS
FRAME_SAMPLES   = SUBBANDS * SUBBAND_SAMPLES
PROBES          = 4
REPEAT_SAMPLES  = PROBES * FRAME_SAMPLES

SAMPLE_BITS     = 16
WINDOW_BITS     = 21
PILOT_BITS      = 20
COEF_BITS       = inv.COEF_BITS
COEF_FRAC       = inv.COEF_FRAC
PILOT_UNIT      = 4096

QUADRANTS = (1, 1, 2, 2, 3, 3, 4, 4, 1, 1, 4, 4, 3, 3, 2, 2)

ID_VALUE = 0x414C4F54

REG_ID           = 0x00
REG_CONTROL      = 0x01
REG_SWAP_MODE    = 0x02
REG_LAMBDA       = 0x03
REG_PILOT        = 0x04
REG_STATUS       = 0x05
REG_REFRESH_TIME = 0x06

PHASE_IDLE      = 0
PHASE_WAITING   = 1
PHASE_MEASURING = 2
PHASE_REFRESH   = 3

STATUS_TARGET_FRAMING = 1 << 8
STATUS_PILOT_FRAMING  = 1 << 9
STATUS_PILOT_SAT      = 1 << 10
STATUS_COEF_SAT       = 1 << 11
STATUS_REFUSED        = 1 << 12
STATUS_STICKY         = 0x1F00


# ------------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top, True
    if value < -top - 1:
        return -top - 1, True
    return value, False


def pack_sample(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack_sample(word):
    return signed(word >> 16, 16), signed(word, 16)


# ------------------------------------------------------------------
# Apply arithmetic
# ------------------------------------------------------------------

def apply_bin(C, t):
    """Probe samples y_i = sum_j C[i][j] t_j, rounded and saturated."""
    half = 1 << (COEF_FRAC - 1)
    y = []
    for i in range(STREAMS):
        acc_re = 0
        acc_im = 0
        for j in range(STREAMS):
            c_re, c_im = C[i][j]
            t_re, t_im = t[j]
            acc_re += c_re * t_re - c_im * t_im
            acc_im += c_re * t_im + c_im * t_re
        re, _ = saturate((acc_re + half) >> COEF_FRAC, SAMPLE_BITS)
        im, _ = saturate((acc_im + half) >> COEF_FRAC, SAMPLE_BITS)
        y.append((re, im))
    return y


def pack_coef_row(row):
    word = 0
    for j, (re, im) in enumerate(row):
        value = ((re & 0x3FFF) << 14) | (im & 0x3FFF)
        word |= value << (28 * j)
    return word


def unpack_coef_row(word):
    row = []
    for j in range(STREAMS):
        value = (word >> (28 * j)) & ((1 << 28) - 1)
        row.append((signed(value >> 14, 14), signed(value, 14)))
    return row


# ------------------------------------------------------------------
# Pilot derotation and words
# ------------------------------------------------------------------

def derotate(re, im, quadrant):
    if quadrant == 1:
        return re, im
    if quadrant == 2:
        return im, -re
    if quadrant == 3:
        return -re, -im
    return -im, re


def pack_pilot_word(S):
    word = 0
    for r in range(STREAMS):
        for p in range(PROBES):
            re, im = S[r][p]
            entry = ((re & 0xFFFFF) << 20) | (im & 0xFFFFF)
            word |= entry << (40 * (4 * r + p))
    return word


def unpack_pilot_word(word):
    S = [[None] * PROBES for _ in range(STREAMS)]
    for r in range(STREAMS):
        for p in range(PROBES):
            entry = (word >> (40 * (4 * r + p))) & ((1 << 40) - 1)
            S[r][p] = (signed(entry >> 20, 20), signed(entry, 20))
    return S


# ------------------------------------------------------------------
# Pilot measurement, sample by sample
# ------------------------------------------------------------------

class Measurement:
    """Pilot accumulator with plt_first framing for one calibration."""

    def __init__(self, log2n, shift, sums=None):
        self.count = 1 << log2n
        self.shift = shift
        self.sums = sums if sums is not None else [
            [[(0, 0)] * PROBES for _ in range(STREAMS)] for _ in range(SUBBANDS)]
        self.state = "waiting"
        self.position = 0
        self.window = [[0, 0] for _ in range(STREAMS)]
        self.framing_error = False
        self.saturated = False

    @property
    def total(self):
        return 4 * self.count * FRAME_SAMPLES

    def accept(self, word, first):
        if self.state == "done":
            return
        if first:
            if self.state == "measuring" and self.position % REPEAT_SAMPLES != 0:
                self.framing_error = True
                self.position = 0
                self.window = [[0, 0] for _ in range(STREAMS)]
            if self.state == "waiting":
                self.state = "measuring"
                self.position = 0
        if self.state != "measuring":
            return

        frame, offset = divmod(self.position, FRAME_SAMPLES)
        probe = frame % PROBES
        repetition = frame // PROBES
        subband = offset // SUBBAND_SAMPLES
        bin_index = (offset // STREAMS) % BINS
        port = offset % STREAMS

        re, im = unpack_sample(word)
        re, im = derotate(re, im, QUADRANTS[bin_index])
        self.window[port][0] += re >> self.shift
        self.window[port][1] += im >> self.shift

        if offset % SUBBAND_SAMPLES == SUBBAND_SAMPLES - 1:
            for r in range(STREAMS):
                w_re, w_im = self.window[r]
                if repetition > 0:
                    s_re, s_im = self.sums[subband][r][probe]
                    w_re += s_re
                    w_im += s_im
                s_re, flag_re = saturate(w_re, PILOT_BITS)
                s_im, flag_im = saturate(w_im, PILOT_BITS)
                self.saturated |= flag_re or flag_im
                self.sums[subband][r][probe] = (s_re, s_im)
            self.window = [[0, 0] for _ in range(STREAMS)]

        self.position += 1
        if self.position == self.total:
            self.state = "done"


# ------------------------------------------------------------------
# Pilot measurement, a frame at a time
# ------------------------------------------------------------------

def derotate_frame(frame):
    """Derotate a (FRAME_SAMPLES, 2) integer array by the training sequence."""
    quadrant = np.tile(np.repeat(np.array(QUADRANTS), STREAMS), SUBBANDS)
    re = frame[:, 0]
    im = frame[:, 1]
    out_re = np.select([quadrant == 1, quadrant == 2, quadrant == 3], [re, im, -re], -im)
    out_im = np.select([quadrant == 1, quadrant == 2, quadrant == 3], [im, -re, -im], re)
    return np.stack([out_re, out_im], axis=1)


def measure(frame_source, log2n, shift):
    """Sums S[k][r][p] (I, Q) of a clean measurement and the saturation flag.

    frame_source(probe, repetition) returns the pilot frame as a
    (FRAME_SAMPLES, 2) integer array.
    """
    sums = np.zeros((SUBBANDS, STREAMS, PROBES, 2), dtype=np.int64)
    top = (1 << (PILOT_BITS - 1)) - 1
    saturated = False
    for repetition in range(1 << log2n):
        for probe in range(PROBES):
            frame = derotate_frame(np.asarray(frame_source(probe, repetition), dtype=np.int64))
            window = (frame >> shift).reshape(SUBBANDS, BINS, STREAMS, 2).sum(axis=1)
            if repetition > 0:
                window = window + sums[:, :, probe, :]
            saturated |= bool(np.any(window > top) or np.any(window < -top - 1))
            sums[:, :, probe, :] = np.clip(window, -top - 1, top)
    S = [[[(int(sums[k, r, p, 0]), int(sums[k, r, p, 1])) for p in range(PROBES)]
          for r in range(STREAMS)] for k in range(SUBBANDS)]
    return S, saturated


def invert_all(S, log2n, shift, lam):
    coefficients = []
    saturated = False
    for k in range(SUBBANDS):
        C, sat = inv.invert_subband(S[k], log2n, shift, lam)
        coefficients.append(C)
        saturated |= sat
    return coefficients, saturated


# ------------------------------------------------------------------
# Coefficient banks and swap
# ------------------------------------------------------------------

class Banks:

    def __init__(self):
        self.memory = [[None] * SUBBANDS, [None] * SUBBANDS]
        self.reset()

    def reset(self):
        self.valid = [False, False]
        self.active = 0
        self.fresh = False
        self.armed = False
        self.refreshing = False
        self.auto = True

    @property
    def shadow(self):
        return 1 - self.active

    @property
    def pending(self):
        return self.fresh and not self.refreshing and (self.auto or self.armed)

    def refresh_start(self):
        self.valid[self.shadow] = False
        self.fresh = False
        self.refreshing = True

    def write(self, subband, C):
        self.memory[self.shadow][subband] = C

    def refresh_done(self):
        self.valid[self.shadow] = True
        self.fresh = True
        self.refreshing = False

    def request_swap(self):
        self.armed = True

    def frame_start(self):
        if not self.pending:
            return False
        self.active = self.shadow
        self.fresh = False
        self.armed = False
        return True

    def read(self, subband):
        if not self.valid[self.active]:
            return None
        return self.memory[self.active][subband]


# ------------------------------------------------------------------
# Apply engine framing
# ------------------------------------------------------------------

class Apply:
    """Target framing and apply; accept() returns the probe samples of a finished bin."""

    def __init__(self, banks):
        self.banks = banks
        self.reset()

    def reset(self):
        self.aligned = False
        self.position = 0
        self.buffer = []
        self.row = None
        self.framing_error = False
        self.swaps = 0

    def accept(self, word, first):
        if first:
            if self.aligned and self.position != 0:
                self.framing_error = True
            self.buffer = []
            self.aligned = True
            self.position = 0
        elif self.aligned and self.position == 0:
            self.framing_error = True

        if not self.aligned:
            self.buffer.append(word)
            if len(self.buffer) < STREAMS:
                return []
            self.buffer = []
            return [(0, 0, False)] * STREAMS

        if self.position == 0:
            if self.banks.frame_start():
                self.swaps += 1
        if self.position % SUBBAND_SAMPLES == 0:
            self.row = self.banks.read(self.position // SUBBAND_SAMPLES)

        self.buffer.append(unpack_sample(word))
        self.position = (self.position + 1) % FRAME_SAMPLES
        if len(self.buffer) < STREAMS:
            return []

        first_bin = self.position == STREAMS
        t = self.buffer
        self.buffer = []
        if self.row is None:
            y = [(0, 0)] * STREAMS
        else:
            y = apply_bin(self.row, t)
        return [(re, im, first_bin and s == 0) for s, (re, im) in enumerate(y)]


# ------------------------------------------------------------------
# Registers and calibration sequencer
# ------------------------------------------------------------------

class Albion:
    """Untimed model of the block: the caller decides when a refresh ends."""

    def __init__(self):
        self.banks = Banks()
        self.apply = Apply(self.banks)
        self.main_reset()

    def main_reset(self):
        self.banks.reset()
        self.apply.reset()
        self.lam = inv.LAMBDA_RESET
        self.log2n = 0
        self.shift = 0
        self.work = (0, 0, inv.LAMBDA_RESET)
        self.phase = PHASE_IDLE
        self.sticky = 0
        self.refresh_time = 0
        self.measurement = None
        self.sums = None

    # register port
    def write(self, address, value):
        if address == REG_CONTROL:
            if value & 1:
                self.start_calibration()
            if value & 2:
                self.banks.request_swap()
        elif address == REG_SWAP_MODE:
            self.banks.auto = bool(value & 1)
        elif address == REG_LAMBDA:
            self.lam = value & 0xFFFF
        elif address == REG_PILOT:
            self.log2n = value & 7
            self.shift = (value >> 8) & 15
        elif address == REG_STATUS:
            self.sticky &= ~(value & STATUS_STICKY)

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_SWAP_MODE:
            return int(self.banks.auto)
        if address == REG_LAMBDA:
            return self.lam
        if address == REG_PILOT:
            return self.log2n | (self.shift << 8)
        if address == REG_STATUS:
            return self.status()
        if address == REG_REFRESH_TIME:
            return self.refresh_time
        return 0

    def status(self):
        value = self.phase
        value |= self.banks.active << 2
        value |= int(self.banks.valid[0]) << 3
        value |= int(self.banks.valid[1]) << 4
        value |= int(self.banks.pending) << 5
        if self.apply.framing_error:
            self.sticky |= STATUS_TARGET_FRAMING
            self.apply.framing_error = False
        if self.measurement is not None and self.measurement.framing_error:
            self.sticky |= STATUS_PILOT_FRAMING
            self.measurement.framing_error = False
        if self.measurement is not None and self.measurement.saturated:
            self.sticky |= STATUS_PILOT_SAT
            self.measurement.saturated = False
        return value | self.sticky

    # calibration
    def start_calibration(self):
        if self.phase != PHASE_IDLE or self.banks.pending:
            self.sticky |= STATUS_REFUSED
            return False
        self.work = (self.log2n, self.shift, self.lam)
        self.phase = PHASE_WAITING
        self.measurement = Measurement(self.log2n, self.shift, self.sums)
        return True

    def pilot(self, word, first):
        if self.phase not in (PHASE_WAITING, PHASE_MEASURING):
            return
        self.measurement.accept(word, first)
        self.sums = self.measurement.sums
        if self.measurement.state == "measuring":
            self.phase = PHASE_MEASURING
        if self.measurement.state == "done":
            self.phase = PHASE_REFRESH
            self.banks.refresh_start()

    def finish_refresh(self, cycles=0):
        """Write every sub-band to the shadow bank and end the refresh."""
        log2n, shift, lam = self.work
        coefficients, saturated = invert_all(self.sums, log2n, shift, lam)
        for k, C in enumerate(coefficients):
            self.banks.write(k, C)
        if saturated:
            self.sticky |= STATUS_COEF_SAT
        self.banks.refresh_done()
        self.refresh_time = cycles
        self.phase = PHASE_IDLE
        return coefficients

    # target link
    def target(self, word, first):
        return self.apply.accept(word, first)
