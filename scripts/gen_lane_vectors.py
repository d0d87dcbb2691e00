#!/usr/bin/env python3
# ============================================================================
# gen_lane_vectors.py : stimulus and expected results of the lane bench
# ============================================================================

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import srs_model as model  # noqa: E402

OUTPUT = os.path.join(ROOT, "tests", "cases", "lane")

# ============================================================================
# Bench commands
# ============================================================================

END = 15
WRITE_HOP = 1
TAPS = 2
START = 3
WAIT_DONE = 4
READOUT = 5
READOUT_DURING = 6
WAIT_HALF_FREE = 7
RESET = 8
DELAY = 9
REPEAT = 10


def mask(value, bits):
    return value & ((1 << bits) - 1)


class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.commands = []
        self.passes = 0
        self.readouts = 0
        self.samples = []
        self.tap_sets = []
        self.lag_sets = []
        self.csi_blocks = []
        self.halves = [None, None]
        self.shadow = None
        self.running = None
        self.valid = [[False] * model.HOPS for _ in range(model.USERS)]
        self.ages = [[0] * model.HOPS for _ in range(model.USERS)]
        self.points = [[None] * model.HOPS for _ in range(model.USERS)]

    # stimulus data
    def random_samples(self, kind):
        rows = []
        for a in range(model.LANE_ANTENNAS):
            row = []
            for r in range(model.RBS):
                if kind == "extreme":
                    row.append((self.rng.choice((-32768, 32767, -32767, 0, 1)),
                                self.rng.choice((-32768, 32767, -1, 0, 1))))
                else:
                    row.append((self.rng.randint(-32768, 32767), self.rng.randint(-32768, 32767)))
            rows.append(row)
        return rows

    def random_taps(self, kind):
        if kind == "default":
            return model.default_filters()
        if kind == "small":
            span = 6000
        else:
            span = 32768
        taps = []
        for f in range(model.FILTERS):
            row = []
            for i in range(model.TAPS):
                if kind == "extreme":
                    row.append((self.rng.choice((-32768, 32767)), self.rng.choice((-32768, 32767))))
                else:
                    row.append((self.rng.randint(-span, span - 1), self.rng.randint(-span, span - 1)))
            taps.append(row)
        return taps

    # commands
    def write_hop(self, half, kind, gaps=False):
        self.samples.append(self.random_samples(kind))
        block = len(self.samples) - 1
        self.halves[half] = block
        self.commands.append((WRITE_HOP << 28) | (half << 27) | (int(gaps) << 26) | block)

    def taps(self, kind, gaps=False):
        self.tap_sets.append(self.random_taps(kind))
        index = len(self.tap_sets) - 1
        self.shadow = index
        self.commands.append((TAPS << 28) | (int(gaps) << 26) | index)

    def start(self, half, user, hop):
        lags, points = model.lane_pass(self.samples[self.halves[half]], self.tap_sets[self.shadow])
        self.lag_sets.append(lags)
        index = len(self.lag_sets) - 1
        self.running = (user, hop, points)
        self.commands.append((START << 28) | (half << 27) | (user << 20) | (hop << 18) | index)

    def wait_done(self):
        self.complete()
        self.commands.append(WAIT_DONE << 28)

    def complete(self):
        user, hop, points = self.running
        for u in range(model.USERS):
            for h in range(model.HOPS):
                self.ages[u][h] = min(self.ages[u][h] + 1, 255)
        self.ages[user][hop] = 0
        self.valid[user][hop] = True
        self.points[user][hop] = points
        self.running = None
        self.passes += 1

    def readout(self, user, slope, paced=False, during=False):
        assert self.running is None or self.running[0] != user
        block = []
        for q in range(model.HOPS * model.POINTS):
            hop = q // model.POINTS
            point = q % model.POINTS
            valid = self.valid[user][hop]
            data = 0
            for a in range(model.LANE_ANTENNAS):
                x = self.points[user][hop][a][point] if valid else (0, 0)
                data |= model.pack_iq(model.csi_weight(x, self.ages[user][hop], slope, valid)) << (32 * a)
            block.append((int(valid) << 256) | data)
        self.csi_blocks.append(block)
        index = len(self.csi_blocks) - 1
        self.readouts += 1
        opcode = READOUT_DURING if during else READOUT
        self.commands.append((opcode << 28) | (int(paced) << 26) | (user << 20) | (slope << 12) | index)

    def wait_half_free(self):
        self.commands.append(WAIT_HALF_FREE << 28)

    def reset(self, cycles):
        # Valid bits clear, and a running pass is abandoned before its ages change
        self.valid = [[False] * model.HOPS for _ in range(model.USERS)]
        self.running = None
        self.commands.append((RESET << 28) | cycles)

    def delay(self, cycles):
        self.commands.append((DELAY << 28) | cycles)

    def repeat(self, count, half, user, hop):
        # count passes of one hop buffer half and tap set, each checked
        lags, points = model.lane_pass(self.samples[self.halves[half]], self.tap_sets[self.shadow])
        self.lag_sets.append(lags)
        index = len(self.lag_sets) - 1
        for _ in range(count):
            self.running = (user, hop, points)
            self.complete()
        self.commands.append((REPEAT << 28) | (half << 27) | (user << 20) | (hop << 18) | (count << 8))
        self.commands.append(index)

    # files
    # The end command carries the passes that must complete and the fewest
    # readouts, so that a missing or short command file cannot pass.
    def write(self):
        self.commands.append((END << 28) | (self.passes << 12) | self.readouts)
        folder = os.path.join(OUTPUT, self.name)
        os.makedirs(folder, exist_ok=True)
        words = {
            "commands": (32, self.commands),
            "samples": (256, [sum(model.pack_iq(block[a][r]) << (32 * a) for a in range(model.LANE_ANTENNAS))
                              for block in self.samples for r in range(model.RBS)]),
            "taps": (32, [model.pack_iq(tap) for taps in self.tap_sets for row in taps for tap in row]),
            "lags": (88, [(mask(im, 44) << 44) | mask(re, 44) for lags in self.lag_sets for re, im in lags]),
            "csi": (260, [word for block in self.csi_blocks for word in block]),
        }
        for name, (bits, values) in words.items():
            digits = (bits + 3) // 4
            path = os.path.join(folder, name + ".hex")
            with open(path, "w") as handle:
                title = "%s/%s.hex : lane bench %s, written by scripts/gen_lane_vectors.py" % (self.name, name, name)
                handle.write("// " + "=" * 76 + "\n// " + title + "\n// " + "=" * 76 + "\n")
                for value in values:
                    handle.write("%0*x\n" % (digits, value))


# ============================================================================
# Scenarios
# ============================================================================


def main_scenario():
    s = Scenario("main", 20250101)

    # first pass, with the next hop and taps loaded while it runs
    s.write_hop(0, "random")
    s.taps("default")
    s.readout(5, 4)
    s.start(0, 3, 0)
    s.write_hop(1, "random", gaps=True)
    s.taps("small", gaps=True)
    s.readout(7, 4, during=True)
    s.wait_done()

    # the half is written again as soon as the pass has read it
    s.start(1, 3, 1)
    s.wait_half_free()
    s.write_hop(1, "extreme")
    s.write_hop(0, "random", gaps=True)
    s.taps("full")
    s.readout(0, 4)
    s.wait_done()
    s.readout(3, 4)

    # readouts of another user throughout a pass meet its estimate writes
    s.start(0, 15, 3)
    s.taps("full", gaps=True)
    s.readout(3, 60, paced=True, during=True)
    s.wait_done()

    s.start(1, 3, 2)
    s.write_hop(0, "random")
    s.taps("extreme")
    s.wait_done()

    s.start(0, 3, 3)
    s.readout(15, 255, during=True)
    s.wait_done()

    s.readout(3, 4)
    s.readout(3, 0)
    s.readout(3, 60, paced=True)
    s.readout(15, 30)

    # reset in mid-pass, then traffic from the first cycle after it
    s.start(0, 3, 0)
    s.delay(600)
    s.reset(16)
    s.write_hop(1, "random")
    s.taps("small")
    s.readout(3, 4)
    s.start(1, 9, 2)
    s.wait_done()
    s.readout(9, 4)
    s.readout(3, 4)
    return s


def ages_scenario():
    s = Scenario("ages", 20250102)

    # ages reach 255 and stay there beyond 512 passes
    s.write_hop(0, "random")
    s.taps("small")
    s.start(0, 12, 3)
    s.wait_done()
    s.start(0, 12, 1)
    s.wait_done()
    s.start(0, 12, 2)
    s.wait_done()
    s.repeat(253, 0, 4, 0)
    s.readout(12, 1)

    # a new hop keeps age 0 while hops of other users stand at 255
    s.start(0, 3, 1)
    s.wait_done()
    s.readout(3, 1)
    s.readout(12, 1)
    s.repeat(270, 0, 4, 0)
    s.readout(12, 1)
    s.readout(3, 1)
    s.start(0, 12, 1)
    s.wait_done()
    s.readout(12, 1)
    return s


if __name__ == "__main__":
    for scenario in (main_scenario(), ages_scenario()):
        scenario.write()
        print("%s: %d commands, %d passes, at least %d readouts" %
              (scenario.name, len(scenario.commands), scenario.passes, scenario.readouts))
