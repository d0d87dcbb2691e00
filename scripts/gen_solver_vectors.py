#!/usr/bin/env python3
# ============================================================================
# gen_solver_vectors.py : solve sequence and expected taps of the solver bench
# ============================================================================
# Writes tests/cases/solver/solves.hex for tb/unit/srs_solver_tb.v. The file
# starts with the record count, then 41 words per solve:
#   word 0       bits 3:0 user, 8:4 lag_shift, 10:9 avg_shift, 18:11 threshold,
#                bit 19 abort, bits 31:20 abort delay in cycles
#   words 1-8    L(k) real part, 44 bits
#   words 9-16   L(k) imaginary part, 44 bits
#   words 17-40  taps 8f + i as {Q, I}, 16 bits each
# An aborted solve is cut by a core reset. Every profile-valid bit is then
# clear, and the solve sends no taps.

import cmath
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import srs_model as model  # noqa: E402

OUTPUT = os.path.join(ROOT, "tests", "cases", "solver", "solves.hex")
LAG_LIMIT = 1 << 43


def mask(value, bits):
    return value & ((1 << bits) - 1)


def clip_lags(lags):
    return [(max(-LAG_LIMIT, min(LAG_LIMIT - 1, re)), max(-LAG_LIMIT, min(LAG_LIMIT - 1, im))) for re, im in lags]


def profile_lags(rng, bins, noise, scale):
    # lags of a delay profile {bin: power} over a flat noise floor, with a little jitter
    lags = []
    for k in range(model.LAGS):
        value = sum(power * cmath.exp(-2j * math.pi * k * n / model.BINS) for n, power in bins.items())
        if k == 0:
            value += noise * model.BINS
        value *= scale
        lags.append((int(round(value.real)) + rng.randint(-3, 3), int(round(value.imag)) + rng.randint(-3, 3)))
    return clip_lags(lags)


def random_lags(rng, bits):
    return [(rng.randint(-(1 << bits), (1 << bits) - 1), rng.randint(-(1 << bits), (1 << bits) - 1))
            for _ in range(model.LAGS)]


class Sequence:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.pvalid = [False] * model.USERS
        self.profiles = [[0] * model.BINS for _ in range(model.USERS)]
        self.records = []
        self.counts = {"solves": 0, "averaged": 0, "clamped": 0, "shifted_down": 0,
                       "factor_saturated": 0, "tap_saturated": 0, "aborted": 0}

    def solve(self, user, lags, settings, abort=0):
        control = (user | (settings["lag_shift"] << 4) | (settings["avg_shift"] << 9)
                   | (settings["threshold"] << 11))
        if abort:
            control |= (1 << 19) | (abort << 20)
            taps = [[(0, 0)] * model.TAPS for _ in range(model.FILTERS)]
            self.pvalid = [False] * model.USERS
            self.counts["aborted"] += 1
        else:
            profile, taps, debug = model.solve(lags, settings, self.pvalid[user], self.profiles[user])
            self.counts["solves"] += 1
            self.counts["averaged"] += int(self.pvalid[user])
            self.counts["clamped"] += int(any(raw < debug["floor"] for raw in debug["d_raw"]))
            self.counts["shifted_down"] += int(debug["e"] < 0)
            limit = (1 << 19) - 1
            self.counts["factor_saturated"] += int(any(
                abs(v) >= limit for row in debug["L"] for entry in row if entry for v in entry))
            self.counts["tap_saturated"] += int(any(abs(v) >= 32767 for row in taps for t in row for v in t))
            self.profiles[user] = profile
            self.pvalid[user] = True
        words = [control]
        words += [mask(re, 44) for re, im in lags]
        words += [mask(im, 44) for re, im in lags]
        words += [model.pack_iq(t) for row in taps for t in row]
        self.records.append(words)

    def search(self, user, wanted, tries=4000):
        # raw lag sets, kept when the solve shows the wanted corner
        rng = self.rng
        for attempt in range(tries):
            lags = random_lags(rng, rng.choice((20, 30, 36, 43)))
            settings = dict(self.settings(), lag_shift=rng.randint(0, 31))
            profile, taps, debug = model.solve(lags, settings, self.pvalid[user], self.profiles[user])
            if wanted(taps, debug):
                self.solve(user, lags, settings)
                return
        raise RuntimeError("no lag set found for a wanted corner")

    def settings(self):
        rng = self.rng
        return {"lag_shift": rng.choice((rng.randint(0, 31), rng.randint(14, 24))),
                "avg_shift": rng.randint(0, 3),
                "threshold": rng.choice((0, 16, 32, 64, rng.randint(0, 255))),
                "age_slope": 4}


def build():
    sequence = Sequence(20240611)
    rng = sequence.rng
    default = dict(model.DEFAULT_SETTINGS)

    # corners of the specification's design review
    sequence.solve(0, [(0, 0)] * model.LAGS, default)
    sequence.solve(1, profile_lags(rng, {2: 60000.0}, 0.0, 1 << 21), default)
    sequence.solve(2, profile_lags(rng, {5: 20000.0, 6: 30000.0, 7: 20000.0}, 40.0, 4096.0 * 16), default)
    sequence.solve(2, profile_lags(rng, {5: 21000.0, 6: 29000.0, 7: 19000.0}, 45.0, 4096.0 * 16), default)
    sequence.solve(3, [(LAG_LIMIT - 1, -LAG_LIMIT)] * model.LAGS, dict(default, lag_shift=0))
    sequence.solve(3, [(-LAG_LIMIT, LAG_LIMIT - 1)] * model.LAGS, dict(default, lag_shift=31, threshold=0))

    # delay profiles as the lanes would measure them
    for index in range(40):
        bins = {rng.randrange(model.BINS): rng.uniform(500, 40000) for _ in range(rng.randint(1, 8))}
        scale = rng.choice((2048.0, 65536.0, float(1 << 20), float(1 << 24)))
        lags = profile_lags(rng, bins, rng.uniform(0, 3000), scale)
        sequence.solve(rng.randrange(model.USERS), lags, sequence.settings())

    # raw lags of every size
    for index in range(30):
        lags = random_lags(rng, rng.choice((8, 20, 30, 36, 43)))
        sequence.solve(rng.randrange(4), lags, sequence.settings())

    # clamped pivots, saturated factors and saturated taps
    clamped = lambda taps, debug: any(raw < debug["floor"] for raw in debug["d_raw"])
    factor_saturated = lambda taps, debug: any(
        abs(v) >= (1 << 19) - 1 for row in debug["L"] for entry in row if entry for v in entry)
    tap_saturated = lambda taps, debug: any(abs(v) >= 32767 for row in taps for t in row for v in t)
    for index in range(4):
        sequence.search(7 + index, clamped)
        sequence.search(7 + index, factor_saturated)
        sequence.search(11 + index % 2, tap_saturated)

    # a stored profile reduced by zero lags
    sequence.solve(13, profile_lags(rng, {12: 50000.0}, 0.0, 65536.0), default)
    sequence.solve(13, [(0, 0)] * model.LAGS, dict(default, avg_shift=1))

    # a core reset in each phase of a solve, then the same users again
    for delay in (3, 60, 170, 400, 700, 950):
        sequence.solve(5, random_lags(rng, 30), default, abort=delay)
        sequence.solve(5, profile_lags(rng, {9: 30000.0}, 100.0, 65536.0), default)
        sequence.solve(6, profile_lags(rng, {1: 8000.0, 30: 9000.0}, 300.0, 65536.0), sequence.settings())

    return sequence


def main():
    sequence = build()
    lines = [
        "// ============================================================================",
        "// solves.hex : solver bench vectors, generated by scripts/gen_solver_vectors.py",
        "// ============================================================================",
        "%016x" % len(sequence.records),
    ]
    for words in sequence.records:
        lines += ["%016x" % word for word in words]
    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = ", ".join("%s %d" % item for item in sequence.counts.items())
    print("%d records (%s)" % (len(sequence.records), summary))


if __name__ == "__main__":
    main()
