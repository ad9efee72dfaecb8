#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_inv.py - inversion engine unit test against the model
# ------------------------------------------------------------------
import argparse
import math
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import inv  # noqa: E402

SOURCES = [
    "rtl/inv.sv",
    "rtl/inv_lane.sv",
    "rtl/inv_recip.sv",
    "rtl/inv_format.sv",
    "rtl/clock_gate.sv",
    "tb/ICGx1_ASAP7_75t_R.sv",
]

RESET_LENGTH = 35


# ------------------------------------------------------------------
# Chambers and pilot words
# ------------------------------------------------------------------

def sat20(x):
    return max(-(1 << 19), min((1 << 19) - 1, x))


def gain(log2n, shift):
    return 16.0 * (1 << log2n) / (1 << shift)


def pilot_sums(H, log2n, shift):
    unit = gain(log2n, shift) * (1 + 1j) * 4096.0
    S = []
    for r in range(4):
        row = []
        for p in range(4):
            value = H[r][p] * unit
            row.append((sat20(int(round(value.real))), sat20(int(round(value.imag)))))
        S.append(row)
    return S


def unitary(rng):
    z = (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))) / math.sqrt(2)
    q, r = np.linalg.qr(z)
    return q * (np.diag(r) / abs(np.diag(r)))


def random_chamber(rng, cond, smallest):
    """Chamber with singular values from smallest * cond down to smallest."""
    singular = smallest * np.exp(np.linspace(math.log(cond), 0.0, 4))
    H = unitary(rng) @ np.diag(singular) @ unitary(rng).conj().T
    return H.tolist()


def largest_gain(log2n, shift):
    """Largest singular value whose pilot sums stay within 20 bits."""
    return (1 << 19) / (gain(log2n, shift) * 4096.0 * 2.0 * 1.5)


def identity_sums(log2n, shift):
    step = 16 + log2n - shift
    value = 1 << step if step >= 0 else 0
    return [[(value, value) if r == p else (0, 0) for p in range(4)] for r in range(4)]


def mixed_subband(rng, k, log2n, shift):
    """Sub-band k of a refresh: a spread of chambers and corner cases."""
    top = largest_gain(log2n, shift)
    kind = k % 16
    if kind == 0 and 16 + log2n - shift <= 18:
        return identity_sums(log2n, shift)
    if kind == 1:
        return [[(0, 0)] * 4 for _ in range(4)]
    if kind == 2:
        value = -(1 << 19) if k % 32 == 2 else (1 << 19) - 1
        return [[(value, value if r != p else sat20(-value)) for p in range(4)] for r in range(4)]
    if kind == 3:
        return [[(int(rng.integers(-(1 << 19), 1 << 19)), int(rng.integers(-(1 << 19), 1 << 19)))
                 for p in range(4)] for r in range(4)]
    if kind == 4:
        # weak chamber, coefficients saturate
        H = random_chamber(rng, float(rng.uniform(1, 4)), min(0.05, top / 4))
        return pilot_sums(H, log2n, shift)
    if kind == 5:
        # rank-deficient chamber
        H = np.array(random_chamber(rng, 3.0, min(0.5, top / 3)))
        H[:, 3] = H[:, 2]
        return pilot_sums(H.tolist(), log2n, shift)
    if kind == 6:
        # small pilot sums, large normalization
        return [[(int(rng.integers(-40, 40)), int(rng.integers(-40, 40))) for p in range(4)]
                for r in range(4)]
    cond = float(math.exp(rng.uniform(0, math.log(10))))
    smallest = float(rng.uniform(0.3, 2.0))
    smallest = min(smallest, top / cond)
    return pilot_sums(random_chamber(rng, cond, smallest), log2n, shift)


def pair_subbands(rng, k):
    """Sub-bands 2n and 2n+1 differ by 24 dB (a factor of 16) exactly."""
    if k % 2 == 1:
        return None
    H = random_chamber(rng, float(rng.uniform(1, 2.5)), float(rng.uniform(16, 30)))
    unit = gain(0, 4) * (1 + 1j) * 4096.0 / 16.0
    weak = [[(int(round((H[r][p] * unit).real)), int(round((H[r][p] * unit).imag)))
             for p in range(4)] for r in range(4)]
    strong = [[(re * 16, im * 16) for re, im in row] for row in weak]
    return strong, weak


# ------------------------------------------------------------------
# Refresh plan
# ------------------------------------------------------------------

def plan(seed):
    rng = np.random.default_rng(seed)
    refreshes = []

    def add(log2n, shift, lam, subbands, reset_at=0):
        refreshes.append(dict(log2n=log2n, shift=shift, lam=lam, subbands=subbands,
                              reset_at=reset_at))

    # mixed chambers at the default lambda
    add(0, 0, inv.LAMBDA_RESET, [mixed_subband(rng, k, 0, 0) for k in range(256)])

    # sub-bands 24 dB apart, without regularization
    subbands = []
    for k in range(0, 256, 2):
        subbands += list(pair_subbands(rng, k))
    add(0, 4, 0, subbands)

    # every pilot count with matching shifts
    for log2n in range(8):
        shift = min(15, log2n + int(rng.integers(0, 3)))
        lam = int(rng.integers(1, 1 << 12))
        add(log2n, shift, lam, [mixed_subband(rng, k, log2n, shift) for k in range(256)])

    # lambda extremes
    for lam in (0, 1, 0xFFFF):
        add(2, 2, lam, [mixed_subband(rng, k, 2, 2) for k in range(256)])

    # main reset in mid-refresh, then a full refresh
    add(0, 0, inv.LAMBDA_RESET, [mixed_subband(rng, k, 0, 0) for k in range(256)], reset_at=20011)
    add(1, 1, 300, [mixed_subband(rng, k, 1, 1) for k in range(256)])
    return refreshes


def pack_word(S):
    word = 0
    for r in range(4):
        for p in range(4):
            re, im = S[r][p]
            assert sat20(re) == re and sat20(im) == im, "pilot sum out of range"
            n = 4 * r + p
            word |= (((re & 0xFFFFF) << 20) | (im & 0xFFFFF)) << (40 * n)
    return "%0160x" % word


def pack_row(row):
    word = 0
    for j, (re, im) in enumerate(row):
        word |= (((re & 0x3FFF) << 14) | (im & 0x3FFF)) << (28 * j)
    return "%028x" % word


# ------------------------------------------------------------------
# Model-level checks
# ------------------------------------------------------------------

def check_model(refreshes):
    failures = []

    # identity chamber must give exactly 2^11 on the diagonal
    for log2n in range(8):
        for shift in range(max(0, log2n - 2), min(15, log2n + 3) + 1):
            S = identity_sums(log2n, shift)
            if 16 + log2n - shift > 18:
                continue
            for lam in (0, 1):
                C, sat = inv.invert_subband(S, log2n, shift, lam)
                expect = [[(1 << inv.COEF_FRAC, 0) if i == j else (0, 0) for j in range(4)]
                          for i in range(4)]
                if C != expect or sat:
                    failures.append("identity log2n %d shift %d lambda %d" % (log2n, shift, lam))

    # 24 dB pairs: float reference 24 dB apart, model within rounding of it
    pairs = refreshes[1]
    worst_pair = 0.0
    for n in range(0, 256, 2):
        for S in pairs["subbands"][n:n + 2]:
            C, sat = inv.invert_subband(S, 0, 4, 0)
            F = inv.invert_float(inv.chamber(S, 0, 4), 0.0)
            for i in range(4):
                for j in range(4):
                    ref = F[i][j] * (1 << inv.COEF_FRAC)
                    err = max(abs(C[i][j][0] - ref.real), abs(C[i][j][1] - ref.imag))
                    worst_pair = max(worst_pair, err)
            if sat:
                failures.append("24 dB pair %d saturated" % n)
        strong = inv.invert_float(inv.chamber(pairs["subbands"][n], 0, 4), 0.0)
        weak = inv.invert_float(inv.chamber(pairs["subbands"][n + 1], 0, 4), 0.0)
        for i in range(4):
            for j in range(4):
                if abs(weak[i][j] - 16.0 * strong[i][j]) > 1e-9 * (1 + abs(weak[i][j])):
                    failures.append("24 dB pair %d float ratio" % n)
    if worst_pair > 1.0:
        failures.append("24 dB pairs: model %.3f LSB from float" % worst_pair)

    # accuracy over the supported range
    rng = np.random.default_rng(7)
    worst = 0.0
    for t in range(200):
        log2n = int(rng.integers(0, 8))
        shift = log2n
        cond = float(math.exp(rng.uniform(0, math.log(10))))
        smallest = float(rng.uniform(0.26, 2.0))
        H = random_chamber(rng, cond, min(smallest, largest_gain(log2n, shift) / cond))
        S = pilot_sums(H, log2n, shift)
        lam = int(rng.integers(0, 1 << 12))
        C, sat = inv.invert_subband(S, log2n, shift, lam)
        F = inv.invert_float(inv.chamber(S, log2n, shift), inv.lambda_value(lam))
        if sat:
            failures.append("accuracy case %d saturated" % t)
            continue
        for i in range(4):
            for j in range(4):
                ref = F[i][j] * (1 << inv.COEF_FRAC)
                worst = max(worst, abs(C[i][j][0] - ref.real), abs(C[i][j][1] - ref.imag))
    if worst > 2.0:
        failures.append("accuracy: %.3f LSB from float" % worst)
    print("model: 24 dB pairs within %.3f LSB, condition up to 10 within %.3f LSB"
          % (worst_pair, worst))
    return failures


# ------------------------------------------------------------------
# RTL run
# ------------------------------------------------------------------

def build(lanes, build_dir):
    out = os.path.join(build_dir, "lanes%d" % lanes)
    os.makedirs(out, exist_ok=True)
    command = ["verilator", "--cc", "--exe", "--build", "-O2", "-j", "4",
               "-Wno-fatal", "-GINV_LANES=%d" % lanes, "--top-module", "inv",
               "-Mdir", out, "-o", "inv_tb"]
    command += [os.path.join(ROOT, s) for s in SOURCES]
    command += [os.path.join(ROOT, "tests/unit/inv/inv_tb.cpp")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit("build failed for %d lanes" % lanes)
    return os.path.join(out, "inv_tb")


def run_rtl(lanes, build_dir, refreshes, expected):
    binary = build(lanes, build_dir)
    vectors = os.path.join(build_dir, "vectors.txt")
    results = os.path.join(build_dir, "results_lanes%d.txt" % lanes)
    with open(vectors, "w") as f:
        f.write("%d\n" % len(refreshes))
        for r in refreshes:
            f.write("%d %d %d %d\n" % (r["log2n"], r["shift"], r["lam"], r["reset_at"]))
            for S in r["subbands"]:
                f.write(pack_word(S) + "\n")
    run = subprocess.run([binary, vectors, results], capture_output=True, text=True, timeout=600)
    if run.returncode != 0:
        return ["harness exit %d: %s" % (run.returncode, run.stderr[-2000:])], []

    failures = []
    writes = {}
    sats = {}
    cycles = []
    aborted = set()
    end_seen = False
    with open(results) as f:
        for line in f:
            fields = line.split()
            if fields[0] == "W":
                writes[(int(fields[1]), int(fields[2]), int(fields[3]))] = fields[4]
            elif fields[0] == "S":
                sats.setdefault(int(fields[1]), set()).add(int(fields[2]))
            elif fields[0] == "D":
                cycles.append(int(fields[2]))
            elif fields[0] == "A":
                aborted.add(int(fields[1]))
            elif fields[0] == "E":
                failures.append("harness: " + line.strip())
            elif fields[0] == "END":
                end_seen = True
    if not end_seen:
        failures.append("results incomplete")

    for index, r in enumerate(refreshes):
        if index in aborted:
            continue
        rows, sat_set = expected[index]
        mismatches = 0
        for k in range(256):
            for i in range(4):
                got = writes.get((index, k, i))
                if got != rows[k][i]:
                    mismatches += 1
                    if mismatches <= 3:
                        failures.append("lanes %d refresh %d sub-band %d row %d: rtl %s model %s"
                                        % (lanes, index, k, i, got, rows[k][i]))
        if mismatches:
            failures.append("lanes %d refresh %d: %d rows differ" % (lanes, index, mismatches))
        if sats.get(index, set()) != sat_set:
            failures.append("lanes %d refresh %d: saturation flags differ (rtl %d, model %d)"
                            % (lanes, index, len(sats.get(index, set())), len(sat_set)))
    expected_aborts = {i for i, r in enumerate(refreshes) if r["reset_at"]}
    if aborted != expected_aborts:
        failures.append("aborted refreshes %s, expected %s" % (sorted(aborted), sorted(expected_aborts)))
    return failures, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "inv"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    refreshes = plan(args.seed)
    failures = check_model(refreshes)

    expected = []
    for r in refreshes:
        rows = []
        sat_set = set()
        for k, S in enumerate(r["subbands"]):
            C, sat = inv.invert_subband(S, r["log2n"], r["shift"], r["lam"])
            rows.append([pack_row(C[i]) for i in range(4)])
            if sat:
                sat_set.add(k)
        expected.append((rows, sat_set))

    os.makedirs(args.build, exist_ok=True)
    for lanes in args.lanes:
        lane_failures, cycles = run_rtl(lanes, args.build, refreshes, expected)
        failures += lane_failures
        if cycles:
            print("lanes %d: %d refreshes, refresh cycles %d to %d (%.1f per sub-band)"
                  % (lanes, len(cycles), min(cycles), max(cycles), max(cycles) / 256.0))

    for f in failures:
        print("FAIL", f)
    print("inv unit test:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
