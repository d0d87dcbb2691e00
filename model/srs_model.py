# ============================================================================
# srs_model.py : bit-accurate reference model of srs_recon
# ============================================================================

import copy
import math
import random
import sys
from fractions import Fraction

# ============================================================================
# Sizes and settings
# ============================================================================

USERS = 16
HOPS = 4
ANTENNAS = 32
LANES = 4
LANE_ANTENNAS = 8
RBS = 64
LAGS = 8
TAPS = 8
FILTERS = 3
POINTS = 16
BINS = 32
BEATS = 256
CMAC_COUNT = 1

DEFAULT_SETTINGS = {"lag_shift": 20, "avg_shift": 2, "threshold": 32, "age_slope": 4}

# window start, filter index and target offset (in half taps) of each grid point
WINDOW_START = [min(max(4 * p - 2, 0), 56) for p in range(POINTS)]
FILTER_OF_POINT = [1 if p == 0 else 2 if p == POINTS - 1 else 0 for p in range(POINTS)]
TARGET_HALF_TAPS = [7, 3, 11]

# ============================================================================
# Integer helpers
# ============================================================================


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def clamp(x, low, high):
    return max(low, min(high, x))


def rnd16(x):
    return (x + 32768) >> 16


def to_signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def pack_iq(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def unpack_iq(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def cmul_conj(x, y):
    # x * conj(y)
    return (x[0] * y[0] + x[1] * y[1], x[1] * y[0] - x[0] * y[1])


# ============================================================================
# Tables
# ============================================================================

COS = [math.floor(16384 * math.cos(2 * math.pi * m / 64) + 0.5) for m in range(64)]
SIN = [math.floor(16384 * math.sin(2 * math.pi * m / 64) + 0.5) for m in range(64)]

# Hann window over lags -7..7, doubled for k >= 1 to count lag -k
LAG_WINDOW = [256] + [math.floor(256 * (1 + math.cos(math.pi * k / 8)) + 0.5) for k in range(1, LAGS)]


def _inverse_root_entry(i):
    # floor(65536 / sqrt(i / 128) + 0.5) in integers, since floor(sqrt(q)) = isqrt(floor(q))
    return (math.isqrt((1 << 41) // i) + 1) // 2


RSQRT_T0 = {i: _inverse_root_entry(i) for i in range(32, 128)}
RSQRT_T1 = {i: _inverse_root_entry(i) - _inverse_root_entry(i + 1) for i in range(32, 128)}


def rsqrt(d):
    if not 1 <= d <= 65535:
        raise ValueError("rsqrt input %d outside 1..65535" % d)
    shift = max(s for s in range(8) if (d << (2 * s)) < 65536)
    mantissa = d << (2 * shift)
    index = mantissa >> 9
    y = RSQRT_T0[index] - ((RSQRT_T1[index] * (mantissa & 511)) >> 9)
    return y << shift


# ============================================================================
# Lane pass
# ============================================================================


def lane_pass(samples, taps):
    lags = []
    for k in range(LAGS):
        re = 0
        im = 0
        for a in range(LANE_ANTENNAS):
            h = samples[a]
            for r in range(k, RBS):
                product = cmul_conj(h[r], h[r - k])
                re += product[0]
                im += product[1]
        lags.append((re, im))

    points = []
    for a in range(LANE_ANTENNAS):
        row = []
        for p in range(POINTS):
            start = WINDOW_START[p]
            g = taps[FILTER_OF_POINT[p]]
            acc_re = 0
            acc_im = 0
            for i in range(TAPS):
                product = cmul(g[i], samples[a][start + i])
                acc_re += product[0]
                acc_im += product[1]
            row.append((sat((acc_re + 8192) >> 14, 16), sat((acc_im + 8192) >> 14, 16)))
        points.append(row)
    return lags, points


# ============================================================================
# Solver
# ============================================================================


def _normalise(x, e):
    return x << e if e >= 0 else x >> (-e)


def correlation(q_bins, half_lag):
    # R(d) for d = half_lag / 2 >= 0
    acc_re = 0
    acc_im = 0
    for n in range(BINS):
        delay = n if n < BINS // 2 else n - BINS
        acc_re += q_bins[n] * COS[(half_lag * delay) % 64]
        acc_im += q_bins[n] * SIN[(half_lag * delay) % 64]
    return (acc_re >> 14, -(acc_im >> 14))


def solve(lags, settings, pvalid, pold):
    lag_shift = settings["lag_shift"]
    avg_shift = settings["avg_shift"]
    threshold = settings["threshold"]

    # profile of the windowed lags
    x = [(sat(re >> lag_shift, 18), sat(im >> lag_shift, 18)) for re, im in lags]
    y = [((re * LAG_WINDOW[k]) >> 8, (im * LAG_WINDOW[k]) >> 8) for k, (re, im) in enumerate(x)]
    pnew = []
    for n in range(BINS):
        acc = 0
        for k in range(LAGS):
            m = (2 * k * n) % 64
            acc += y[k][0] * COS[m] - y[k][1] * SIN[m]
        pnew.append(clamp(acc >> 16, 0, 65535))

    # averaging and threshold
    if pvalid:
        profile = [pold[n] + ((pnew[n] - pold[n]) >> avg_shift) for n in range(BINS)]
    else:
        profile = list(pnew)
    noise_floor = min(sum(profile[4 * j:4 * j + 4]) >> 2 for j in range(BINS // 4))
    level = min(65535, (noise_floor * threshold) >> 4)
    q_bins = [p - noise_floor if p > max(level, noise_floor) else 0 for p in profile]

    # correlation rebuild and loading
    corr = {half_lag: correlation(q_bins, half_lag) for half_lag in range(16)}

    def lag_value(half_lag):
        if half_lag >= 0:
            return corr[half_lag]
        re, im = corr[-half_lag]
        return (re, -im)

    load = max(noise_floor << 5, corr[0][0] >> 8, 1)
    a_matrix = [[None] * TAPS for _ in range(TAPS)]
    for i in range(TAPS):
        for j in range(i + 1):
            re, im = lag_value(2 * (i - j))
            a_matrix[i][j] = (re + (load if i == j else 0), im)
    b_vectors = [[lag_value(2 * i - TARGET_HALF_TAPS[f]) for i in range(TAPS)] for f in range(FILTERS)]

    # normalisation
    a0 = a_matrix[0][0][0]
    e = 15 - (a0.bit_length() - 1)
    an = [[None if v is None else (_normalise(v[0], e), _normalise(v[1], e)) for v in row] for row in a_matrix]
    bn = [[(_normalise(v[0], e), _normalise(v[1], e)) for v in vec] for vec in b_vectors]
    pivot_floor = max(_normalise(load, e), 1)

    # Cholesky factor
    lower = [[None] * TAPS for _ in range(TAPS)]
    pivots_raw = []
    pivots = []
    recips = []
    t_values = {}
    for j in range(TAPS):
        energy = 0
        for k in range(j):
            energy += lower[j][k][0] ** 2 + lower[j][k][1] ** 2
        d = an[j][j][0] - rnd16(energy)
        pivots_raw.append(d)
        d = clamp(d, pivot_floor, 65535)
        pivots.append(d)
        r = rsqrt(d)
        recips.append(r)
        for i in range(j + 1, TAPS):
            acc_re = 0
            acc_im = 0
            for k in range(j):
                product = cmul_conj(lower[i][k], lower[j][k])
                acc_re += product[0]
                acc_im += product[1]
            t = (sat(an[i][j][0] - rnd16(acc_re), 20), sat(an[i][j][1] - rnd16(acc_im), 20))
            t_values[(i, j)] = t
            lower[i][j] = (sat(rnd16(t[0] * r), 20), sat(rnd16(t[1] * r), 20))

    # substitution and taps
    forward = []
    backward = []
    taps = []
    for f in range(FILTERS):
        y = [None] * TAPS
        for i in range(TAPS):
            acc_re = 0
            acc_im = 0
            for k in range(i):
                product = cmul(lower[i][k], y[k])
                acc_re += product[0]
                acc_im += product[1]
            u = (sat(bn[f][i][0] - rnd16(acc_re), 20), sat(bn[f][i][1] - rnd16(acc_im), 20))
            y[i] = (sat(rnd16(u[0] * recips[i]), 20), sat(rnd16(u[1] * recips[i]), 20))
        w = [None] * TAPS
        for i in reversed(range(TAPS)):
            acc_re = 0
            acc_im = 0
            for k in range(i + 1, TAPS):
                lk = lower[k][i]
                acc_re += lk[0] * w[k][0] + lk[1] * w[k][1]
                acc_im += lk[0] * w[k][1] - lk[1] * w[k][0]
            u = (sat(y[i][0] - rnd16(acc_re), 20), sat(y[i][1] - rnd16(acc_im), 20))
            w[i] = (sat(rnd16(u[0] * recips[i]), 20), sat(rnd16(u[1] * recips[i]), 20))
        forward.append(y)
        backward.append(w)
        taps.append([(sat((wr + 2) >> 2, 16), sat((2 - wi) >> 2, 16)) for wr, wi in w])

    debug = {
        "X": x, "Y": y, "Pnew": pnew, "P": profile, "nf": noise_floor, "thr": level, "Q": q_bins,
        "R": corr, "load": load, "A": a_matrix, "b": b_vectors, "e": e, "An": an, "bn": bn,
        "floor": pivot_floor, "d_raw": pivots_raw, "d": pivots, "t": t_values,
        "L": lower, "r": recips, "y": forward, "w": backward,
    }
    return profile, taps, debug


# ============================================================================
# CSI weighting
# ============================================================================


def csi_weight(x, age, slope, valid):
    if not valid:
        return (0, 0)
    weight = max(0, 256 - age * slope)
    return ((x[0] * weight) >> 8, (x[1] * weight) >> 8)


# ============================================================================
# Whole block
# ============================================================================


def default_filters():
    zero = (0, 0)
    half = (8192, 0)
    rows = []
    for pair in ((3, 4), (1, 2), (5, 6)):
        rows.append([half if i in pair else zero for i in range(TAPS)])
    return rows


def beat_samples(beats, lane):
    # samples[a][r] of one lane from the 256 beats of a hop
    return [[unpack_iq(beats[4 * r + lane] >> (32 * a)) for r in range(RBS)] for a in range(LANE_ANTENNAS)]


class Block:
    """Transaction model: passes in order of valid hops, readouts between them."""

    def __init__(self, settings=None):
        self.settings = dict(DEFAULT_SETTINGS if settings is None else settings)
        self.ages = [[0] * HOPS for _ in range(USERS)]
        self.points = [[None] * HOPS for _ in range(USERS)]
        self.profiles = [[0] * BINS for _ in range(USERS)]
        self.solves = []
        self.reset_core()

    def reset_core(self):
        self.valid = [[False] * HOPS for _ in range(USERS)]
        self.pvalid = [False] * USERS
        self.table = [default_filters() for _ in range(USERS)]
        self.staged = []
        self.pass_count = 0
        self.drop_count = 0
        self.csi_count = 0
        self.beat_count = 0
        self.packet_beats = []
        self.packet_tuser = 0
        self.last_debug = None
        self.pass_log = []

    def snapshot(self):
        return {
            "valid": copy.deepcopy(self.valid),
            "ages": copy.deepcopy(self.ages),
            "points": [row[:] for row in self.points],
        }

    # stream framing, one beat at a time
    def beat(self, data, tuser, last):
        if self.beat_count == 0:
            self.packet_tuser = tuser
            self.packet_beats = []
        self.packet_beats.append(data)
        if last:
            good = self.beat_count == BEATS - 1
            self.beat_count = 0
            if good:
                self.run_pass(self.packet_tuser & 15, (self.packet_tuser >> 4) & 3, self.packet_beats)
            else:
                self.drop_count = (self.drop_count + 1) & 0xFFFF
            return good
        self.beat_count = min(self.beat_count + 1, BEATS)
        return None

    def packet(self, beats, tuser, solve_settings=None):
        self.pending_solve_settings = solve_settings
        result = None
        for index, data in enumerate(beats):
            result = self.beat(data, tuser if index == 0 else 0, index == len(beats) - 1)
        self.pending_solve_settings = None
        return result

    def run_pass(self, user, hop, beats):
        # commit of solve j-2 precedes the filter fetch of pass j
        if self.staged and self.staged[0][0] <= self.pass_count - 2:
            index, staged_user, staged_taps = self.staged.pop(0)
            self.table[staged_user] = [list(row) for row in staged_taps]
        filters = [list(row) for row in self.table[user]]

        lane_points = []
        lag_sum = [(0, 0)] * LAGS
        for lane in range(LANES):
            lags, points = lane_pass(beat_samples(beats, lane), filters)
            lane_points.extend(points)
            lag_sum = [(s[0] + v[0], s[1] + v[1]) for s, v in zip(lag_sum, lags)]
        for re, im in lag_sum:
            assert -(1 << 43) <= re < (1 << 43) and -(1 << 43) <= im < (1 << 43)

        self.points[user][hop] = lane_points
        for u in range(USERS):
            for h in range(HOPS):
                self.ages[u][h] = min(self.ages[u][h] + 1, 255)
        self.ages[user][hop] = 0
        self.valid[user][hop] = True

        settings = getattr(self, "pending_solve_settings", None) or self.settings
        profile, taps, debug = solve(lag_sum, settings, self.pvalid[user], self.profiles[user])
        self.profiles[user] = profile
        self.pvalid[user] = True
        self.staged.append((self.pass_count, user, taps))
        margin = min(raw - debug["floor"] for raw in debug["d_raw"])
        self.pass_log.append({"user": user, "hop": hop, "filters": filters, "taps": taps, "lags": lag_sum,
                              "pivot_margin": margin, "load": debug["load"], "peak": max(profile)})
        self.last_debug = debug
        self.pass_count = (self.pass_count + 1) & 0xFFFF

    def readout(self, user, snapshot=None, slope=None):
        state = snapshot or self.snapshot()
        slope = self.settings["age_slope"] if slope is None else slope
        words = []
        for q in range(HOPS * POINTS):
            hop = q // POINTS
            point = q % POINTS
            valid = state["valid"][user][hop]
            age = state["ages"][user][hop]
            for lane in range(LANES):
                tuser = user | (hop << 4) | (point << 6) | (lane << 10) | (int(valid) << 12)
                data = 0
                for a in range(LANE_ANTENNAS):
                    x = state["points"][user][hop][8 * lane + a][point] if valid else (0, 0)
                    data |= pack_iq(csi_weight(x, age, slope, valid)) << (32 * a)
                words.append((tuser, data))
        return words


# ============================================================================
# Self-check
# ============================================================================


def _check(condition, message):
    if not condition:
        raise AssertionError(message)


def _random_samples(rng, amplitude, extremes=False):
    samples = []
    for a in range(LANE_ANTENNAS):
        row = []
        for r in range(RBS):
            if extremes:
                row.append((rng.choice((-32768, 32767, -32767, 0)), rng.choice((-32768, 32767, 1, -1))))
            else:
                row.append((rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)))
        samples.append(row)
    return samples


def _random_taps(rng):
    return [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for i in range(TAPS)] for f in range(FILTERS)]


def _check_tables():
    for m in range(64):
        for value in (16384 * math.cos(2 * math.pi * m / 64), 16384 * math.sin(2 * math.pi * m / 64)):
            distance = abs((value - math.floor(value)) - 0.5)
            _check(distance > 1e-6, "table entry %d is too close to a rounding tie" % m)
    _check(COS[0] == 16384 and COS[16] == 0 and COS[32] == -16384 and SIN[16] == 16384, "twiddle table")
    for k in range(1, LAGS):
        value = 256 * (1 + math.cos(math.pi * k / 8))
        _check(abs((value - math.floor(value)) - 0.5) > 1e-6, "window entry %d is too close to a rounding tie" % k)
    _check(LAG_WINDOW == [256, 493, 437, 354, 256, 158, 75, 19], "lag window")
    for i in range(32, 128):
        exact = 65536 / math.sqrt(i / 128)
        _check(RSQRT_T0[i] == math.floor(exact + 0.5), "T0[%d]" % i)
        _check(RSQRT_T1[i] >= 0, "T1[%d] negative" % i)
    _check(RSQRT_T0[32] == 131072, "T0[32]")


def _check_rsqrt():
    # chord error of 1/sqrt(x) over steps of 1/128 from x = 1/4, plus 1.5 LSB of table and product rounding
    step = 1 / 128
    bound = (3 / 32) * (step / 0.25) ** 2 + 1.5 / 65536
    worst = 0.0
    previous = None
    for d in range(1, 65536):
        r = rsqrt(d)
        exact = 256 / math.sqrt(d) * 65536
        error = abs(r / exact - 1)
        worst = max(worst, error)
        _check(error <= bound, "rsqrt(%d) = %d, relative error %.3g over %.3g" % (d, r, error, bound))
        _check(r < (1 << 25), "rsqrt(%d) wider than 25 bits" % d)
        if previous is not None:
            _check(r <= previous, "rsqrt not monotonic at %d" % d)
        previous = r
    return worst, bound


def _check_lane_pass(rng):
    for trial in range(4):
        samples = _random_samples(rng, 32767, extremes=(trial == 3))
        taps = _random_taps(rng) if trial else default_filters()
        lags, points = lane_pass(samples, taps)
        for k in range(LAGS):
            direct = 0j
            for a in range(LANE_ANTENNAS):
                for r in range(k, RBS):
                    direct += complex(*samples[a][r]) * complex(*samples[a][r - k]).conjugate()
            _check(lags[k] == (int(direct.real), int(direct.imag)), "lag %d differs from the direct sum" % k)
        for a in range(LANE_ANTENNAS):
            for p in range(POINTS):
                start = WINDOW_START[p]
                _check(start + TARGET_HALF_TAPS[FILTER_OF_POINT[p]] / 2 == 4 * p + 1.5, "target of point %d" % p)
                acc = sum(complex(*taps[FILTER_OF_POINT[p]][i]) * complex(*samples[a][start + i]) for i in range(TAPS))
                expect = tuple(sat(math.floor(Fraction(int(v)) / 16384 + Fraction(1, 2)), 16) for v in (acc.real, acc.imag))
                _check(points[a][p] == expect, "point %d of antenna %d" % (p, a))
    # default taps give the rounded mean of the two neighbours
    samples = _random_samples(rng, 30000)
    lags, points = lane_pass(samples, default_filters())
    for p in range(1, POINTS - 1):
        s = WINDOW_START[p]
        mean = math.floor(Fraction(samples[0][s + 3][0] + samples[0][s + 4][0], 2) + Fraction(1, 2))
        _check(points[0][p][0] == mean, "default interpolator at point %d" % p)


def _profile_lags(rng, bins, noise, scale):
    # lag sums of a delay profile given as {bin: power}, built from its exact transform
    lags = []
    for k in range(LAGS):
        value = 0j
        for n, power in bins.items():
            value += power * complex(math.cos(2 * math.pi * k * n / 32), -math.sin(2 * math.pi * k * n / 32))
        if k == 0:
            value += noise * BINS
        value *= scale
        lags.append((int(round(value.real)) + rng.randint(-3, 3), int(round(value.imag)) + rng.randint(-3, 3)))
    return lags


def _solve_float(debug):
    # double-precision Cholesky solve of the same loaded system
    a = [[0j] * TAPS for _ in range(TAPS)]
    for i in range(TAPS):
        for j in range(i + 1):
            a[i][j] = complex(*debug["A"][i][j])
            a[j][i] = a[i][j].conjugate()
    result = []
    for f in range(FILTERS):
        b = [complex(*v) for v in debug["b"][f]]
        n = TAPS
        m = [row[:] + [b[i]] for i, row in enumerate(a)]
        for c in range(n):
            pivot = max(range(c, n), key=lambda r: abs(m[r][c]))
            m[c], m[pivot] = m[pivot], m[c]
            for r in range(n):
                if r != c:
                    factor = m[r][c] / m[c][c]
                    m[r] = [x - factor * y for x, y in zip(m[r], m[c])]
        w = [m[i][n] / m[i][i] for i in range(n)]
        result.append([v.conjugate() * 16384 for v in w])
    return result


def _check_rounding(debug):
    # every factor entry is the saturated nearest integer of t * r / 2^16
    for (i, j), t in debug["t"].items():
        for component in range(2):
            exact = Fraction(t[component] * debug["r"][j], 65536)
            value = debug["L"][i][j][component]
            if -(1 << 19) < value < (1 << 19) - 1:
                _check(abs(value - exact) <= Fraction(1, 2) and value - exact != Fraction(-1, 2),
                       "L[%d][%d] is not rounded to nearest" % (i, j))


def _check_transforms(debug):
    # profile and rebuilt correlation against the formulas with exact twiddles
    x = debug["X"]
    for n in range(BINS):
        exact = 0.0
        bound = 1.0
        for k in range(LAGS):
            window = LAG_WINDOW[k] / 256
            angle = 2 * math.pi * k * n / 32
            exact += window * (x[k][0] * math.cos(angle) - x[k][1] * math.sin(angle)) / 4
            bound += ((abs(x[k][0]) + abs(x[k][1])) * window * 0.5 / 16384 + 2) / 4
        _check(abs(debug["Pnew"][n] - clamp(exact, 0, 65535)) <= bound, "profile bin %d" % n)
    q_bins = debug["Q"]
    bound = 1.0 + sum(q_bins) * 0.5 / 16384
    for half_lag in range(16):
        delays = [n if n < BINS // 2 else n - BINS for n in range(BINS)]
        exact = sum(q * complex(math.cos(math.pi * half_lag * t / 32), -math.sin(math.pi * half_lag * t / 32))
                    for t, q in zip(delays, q_bins))
        value = debug["R"][half_lag]
        _check(abs(value[0] - exact.real) <= bound and abs(value[1] - exact.imag) <= bound, "R(%d/2)" % half_lag)
    p = debug["P"]
    means = [sum(p[4 * j:4 * j + 4]) / 4 for j in range(BINS // 4)]
    _check(0 <= min(means) - debug["nf"] < 1, "noise floor")
    _check(all(q == (v - debug["nf"] if v > max(debug["thr"], debug["nf"]) else 0) for q, v in zip(q_bins, p)), "threshold")
    _check(debug["load"] >= max(debug["nf"] * 32, debug["R"][0][0] // 256, 1), "loading")
    _check(32768 <= debug["An"][0][0][0] < 65536, "normalisation")


def _check_solve(rng):
    settings = dict(DEFAULT_SETTINGS)

    # smooth channel: a few adjacent delay bins over a small noise floor, clear of the wrap at bin 0
    smooth = {5: 20000.0, 6: 30000.0, 7: 20000.0}
    lags = _profile_lags(rng, smooth, 40.0, 4096.0 * 16)
    profile, taps, debug = solve(lags, settings, False, None)
    _check(max(range(BINS), key=lambda n: debug["Q"][n]) == 6, "smooth profile lost its peak")
    _check_transforms(debug)
    for f in range(FILTERS):
        for n in smooth:
            # response to a tone of delay bin n, relative to the target position
            offset = TARGET_HALF_TAPS[f] / 2
            response = sum(complex(*taps[f][i]) * complex(math.cos(2 * math.pi * n * (i - offset) / 32),
                                                          -math.sin(2 * math.pi * n * (i - offset) / 32))
                           for i in range(TAPS)) / 16384
            _check(abs(response - 1) < (0.05 if f == 0 else 0.1),
                   "filter %d passes delay bin %d with gain %.3f" % (f, n, abs(response)))
    _check_rounding(debug)

    # fixed point against double precision on well-loaded random profiles
    worst = 0
    compared = 0
    for trial in range(40):
        bins = {rng.randrange(BINS): rng.uniform(1000, 30000) for _ in range(rng.randint(1, 8))}
        lags = _profile_lags(rng, bins, rng.uniform(50, 2000), rng.choice((2048.0, 65536.0, 1 << 20)))
        trial_settings = dict(settings, lag_shift=rng.randint(10, 22), threshold=rng.randint(16, 64))
        pold = [rng.randint(0, 65535) for _ in range(BINS)]
        profile, taps, debug = solve(lags, trial_settings, trial % 2 == 1, pold)
        _check_rounding(debug)
        _check_transforms(debug)
        if debug["d_raw"] != debug["d"] or debug["load"] * 64 < debug["A"][0][0][0]:
            continue
        reference = _solve_float(debug)
        compared += 1
        for f in range(FILTERS):
            scale = max(abs(v) for v in reference[f]) + 1
            for i in range(TAPS):
                error = abs(complex(*taps[f][i]) - reference[f][i])
                worst = max(worst, error / scale)
                _check(error <= 0.01 * scale + 8, "filter %d tap %d: %s against %s" % (f, i, taps[f][i], reference[f][i]))
        expect = [pold[n] + math.floor(Fraction(debug["Pnew"][n] - pold[n], 1 << trial_settings["avg_shift"]))
                  for n in range(BINS)] if trial % 2 else debug["Pnew"]
        _check(profile == expect, "profile averaging")
    _check(compared >= 10, "only %d of 40 random profiles were well loaded" % compared)

    # all-zero input: zero floor, loading of one LSB, zero taps
    profile, taps, debug = solve([(0, 0)] * LAGS, settings, False, None)
    _check(debug["load"] == 1 and debug["e"] == 15 and all(v == (0, 0) for row in taps for v in row), "all-zero user")

    # strong single path: the profile saturates and every pivot stays inside the clamp range
    single = {2: 60000.0}
    lags = _profile_lags(rng, single, 0.0, 1 << 21)
    profile, taps, debug = solve(lags, settings, False, None)
    _check(max(profile) == 65535, "single path does not reach full scale")
    _check(all(debug["floor"] <= d <= 65535 for d in debug["d"]), "pivot outside the clamp range")

    # a weak stored profile of one bin gives a rank-one matrix, loaded by one LSB, whose later
    # pivots fall below the floor
    stored = [0] * BINS
    stored[6] = 1000
    profile, taps, debug = solve([(0, 0)] * LAGS, dict(settings, avg_shift=1), True, stored)
    _check(sum(1 for q in debug["Q"] if q) == 1, "stored single bin not kept alone")
    _check(any(raw < debug["floor"] for raw in debug["d_raw"]), "rank-one matrix leaves every pivot above the floor")
    _check(all(d >= debug["floor"] for d in debug["d"]), "clamped pivot below the floor")
    return worst


def _multipath_hop(rng, delays, gains, amplitude, noise):
    # one hop of a static multipath channel with white noise, eight antennas
    samples = []
    truth = []
    for a in range(LANE_ANTENNAS):
        row = []
        for r in range(RBS):
            value = sum(g[a] * complex(math.cos(2 * math.pi * t * r), -math.sin(2 * math.pi * t * r))
                        for t, g in zip(delays, gains))
            value = amplitude * value + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            row.append((clamp(round(value.real), -32768, 32767), clamp(round(value.imag), -32768, 32767)))
        samples.append(row)
        truth.append([amplitude * sum(g[a] * complex(math.cos(2 * math.pi * t * (4 * p + 1.5)),
                                                     -math.sin(2 * math.pi * t * (4 * p + 1.5)))
                                      for t, g in zip(delays, gains)) for p in range(POINTS)])
    return samples, truth


def _check_weak_user(rng):
    # one path at delay 0 and 30 dB SNR whose lag sum X(0) is about 256 LSB: the floor rounds to
    # zero and the loading alone keeps the solved filters from saturating
    delays = [0.0]
    gains = [[complex(rng.gauss(0, 0.7071), rng.gauss(0, 0.7071)) for _ in range(LANE_ANTENNAS)]]
    settings = dict(DEFAULT_SETTINGS, lag_shift=18)
    profile = None
    for hop in range(2):
        samples, truth = _multipath_hop(rng, delays, gains, 362.0, 362.0 / math.sqrt(2000))
        lags, points = lane_pass(samples, default_filters())
        profile, taps, debug = solve(lags, settings, hop == 1, profile)
    _check(debug["nf"] == 0 and 128 <= debug["X"][0][0] <= 512, "weak user: floor %d, X(0) %d" % (debug["nf"], debug["X"][0][0]))
    samples, truth = _multipath_hop(rng, delays, gains, 362.0, 362.0 / math.sqrt(2000))
    errors = []
    for filters in (default_filters(), taps):
        lags, points = lane_pass(samples, filters)
        errors.append(sum(abs(complex(*points[a][p]) - truth[a][p]) ** 2
                          for a in range(LANE_ANTENNAS) for p in range(POINTS)))
    _check(errors[1] < 1.25 * errors[0], "weak user: solved error %.0f against %.0f of the default" % (errors[1], errors[0]))
    return 10 * math.log10(errors[1] / errors[0])


def _check_block(rng):
    block = Block()
    beats = [rng.getrandbits(256) for _ in range(BEATS)]
    _check(block.packet(beats[:100], 0x13) is False and block.drop_count == 1, "short packet not dropped")
    _check(block.packet(beats + beats[:44], 0x13) is False and block.drop_count == 2, "long packet not dropped")
    for hop in range(HOPS):
        _check(block.packet(beats, 1 | (hop << 4) | 0x3C0) is True, "valid hop not taken")
    # pass j filters from solve j-2
    log = block.pass_log
    _check(log[0]["filters"] == default_filters() and log[1]["filters"] == default_filters(), "first passes not default")
    _check(log[2]["filters"] == log[0]["taps"] and log[3]["filters"] == log[1]["taps"], "filter commit order")
    words = block.readout(0)
    _check(all(data == 0 and (tuser >> 12) & 1 == 0 for tuser, data in words), "unsounded user not zero")
    words = block.readout(1)
    ages = block.ages[1]
    _check(ages == [3, 2, 1, 0], "ages %s" % ages)
    for index, (tuser, data) in enumerate(words):
        q = index // 4
        lane = index % 4
        _check(tuser == 1 | ((q // 16) << 4) | ((q % 16) << 6) | (lane << 10) | (1 << 12), "tuser of beat %d" % index)
        hop = q // 16
        x = block.points[1][hop][8 * lane][q % 16]
        weight = 256 - ages[hop] * 4
        _check(unpack_iq(data) == (math.floor(Fraction(x[0] * weight, 256)), math.floor(Fraction(x[1] * weight, 256))),
               "weighted point of beat %d" % index)
    block.ages[1][0] = 254
    for step in range(2):
        block.packet(beats, 2)
        _check(block.ages[1][0] == 255 and block.ages[2][0] == 0 and block.ages[1][3] == 1 + step, "age saturation")
    for x in ((-1, 1), (-32768, 32767), (5, -5)):
        for age, slope in ((0, 200), (1, 255), (2, 128), (255, 255)):
            weight = max(0, 256 - age * slope)
            _check(csi_weight(x, age, slope, True) == (math.floor(Fraction(x[0] * weight, 256)),
                                                       math.floor(Fraction(x[1] * weight, 256))), "csi_weight")
        _check(csi_weight(x, 0, 0, False) == (0, 0), "invalid hop not zero")


def selftest():
    rng = random.Random(20240611)
    _check_tables()
    worst, bound = _check_rsqrt()
    print("rsqrt: worst relative error %.3g within %.3g over d = 1..65535" % (worst, bound))
    _check_lane_pass(rng)
    print("lane_pass: lags equal the direct double sum, points round to nearest")
    worst = _check_solve(rng)
    print("solve: interpolator near unity gain, taps within %.2g%% of double precision, corners defined" % (100 * worst))
    ratio = _check_weak_user(rng)
    print("weak user: solved filters %.1f dB against the default interpolator" % ratio)
    _check_block(rng)
    print("block: framing, commit order, ages and weighting")
    print("SELFTEST PASS")


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        try:
            selftest()
        except AssertionError as failure:
            print("SELFTEST FAIL: %s" % failure)
            sys.exit(1)
    else:
        print("usage: python3 model/srs_model.py --selftest")
        sys.exit(2)
