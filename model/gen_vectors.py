# ============================================================================
# gen_vectors.py : generates tests/cases from the reference model
# ============================================================================

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import srs_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# ============================================================================
# Register map
# ============================================================================

RO, RW, W1C, UNMAPPED = 0, 1, 2, 3

REGISTERS = [
    # name          offset  access  reset       writable
    ("ID",          0x000,  RO,     0x53525201, 0x00000000),
    ("CONTROL",     0x004,  RW,     0x00000000, 0x00000007),
    ("IRQ_STATUS",  0x008,  W1C,    0x00000000, 0x00000007),
    ("LAG_SHIFT",   0x010,  RW,     0x00000014, 0x0000001F),
    ("AVG_SHIFT",   0x014,  RW,     0x00000002, 0x00000003),
    ("THRESHOLD",   0x018,  RW,     0x00000020, 0x000000FF),
    ("AGE_SLOPE",   0x01C,  RW,     0x00000004, 0x000000FF),
    ("PASS_COUNT",  0x020,  RO,     0x00000000, 0x00000000),
    ("DROP_COUNT",  0x024,  RO,     0x00000000, 0x00000000),
    ("CSI_COUNT",   0x028,  RO,     0x00000000, 0x00000000),
    ("CONFIG",      0x02C,  RO,     model.CMAC_COUNT, 0x00000000),
]
UNMAPPED_OFFSETS = [0x00C, 0x030, 0x03C, 0x040, 0x100, 0x420, 0x7FC, 0x800, 0x804, 0x810, 0x81C, 0x82C, 0xFFC]

ADDRESS = {name: offset for name, offset, _, _, _ in REGISTERS}
SETTING_REGISTERS = {"LAG_SHIFT": "lag_shift", "AVG_SHIFT": "avg_shift", "THRESHOLD": "threshold", "AGE_SLOPE": "age_slope"}

# ============================================================================
# Bench commands
# ============================================================================

END, SEND, WAIT_SENT, WAIT_BEAT, REQUEST, WAIT_ACCEPT, WAIT_FIRST, WAIT_RESP = 0, 1, 2, 3, 4, 5, 6, 7
WRITE, READ, POLL, DELAY, TREADY, GAPS, RESET, AHB_SUITE = 8, 9, 10, 11, 12, 13, 14, 15
IRQ_CHECK, FIGURE_HOP, FIGURE_CMAC, CHECK_RATE = 16, 17, 18, 19
CONFIG, FIRST_BEAT, CORE_HOLD = 20, 21, 22

RESET_CORE, RESET_FABRIC = 1, 2
RESET_WRITE_BEFORE, RESET_WRITE_AFTER, RESET_ARM_PACKET, RESET_ARM_REQUEST = 1 << 2, 1 << 3, 1 << 8, 1 << 9
POLL_STABLE = 1 << 12

CONTENTS = {
    "header.hex": "counts of the run",
    "script.hex": "bench commands",
    "packets.hex": "packet lengths and first tuser",
    "beats.hex": "estimate stream beats",
    "requests.hex": "CSI requests and their candidates",
    "masks.hex": "settings branches of each candidate",
    "expect.hex": "expected CSI beats with tuser",
    "registers.hex": "register map rows",
}

SETTLE_CYCLES = 200
CYCLES_PER_PASS = 6000
FIRST_BEAT_CYCLES = 40
PASS_QUARTER_CYCLES = 1200
REQUEST_DELAY_CYCLES = 135  # 60 hclk cycles
CONFIG_READS = 12

# ============================================================================
# Channels
# ============================================================================


def pack_beats(antenna_samples, hop):
    # antenna_samples[antenna][rb] over 256 RB; beat 4r + l holds RB r of lane l
    beats = []
    for r in range(model.RBS):
        for lane in range(model.LANES):
            word = 0
            for a in range(model.LANE_ANTENNAS):
                word |= model.pack_iq(antenna_samples[8 * lane + a][64 * hop + r]) << (32 * a)
            beats.append(word)
    return beats


def quantise(value):
    return (model.sat(int(round(value.real)), 16), model.sat(int(round(value.imag)), 16))


class Channel:
    """One user's multipath channel, sounded with fresh noise each time."""

    def __init__(self, rng, kind="normal", amplitude=1200.0, noise=40.0, delay=2.0):
        self.rng = rng
        self.kind = kind
        self.amplitude = amplitude
        self.noise = noise
        if kind == "single":
            self.paths = [(delay, 1.0)]
        elif kind == "spread":
            # delays over the whole 32-bin range, negative delays included
            count = rng.randint(2, 7)
            self.paths = [(rng.uniform(0.0, 32.0), rng.uniform(0.1, 1.0) * cmath.exp(1j * rng.uniform(0, 2 * math.pi)))
                          for _ in range(count)]
        else:
            count = rng.randint(1, 4)
            self.paths = [(rng.uniform(0.5, 9.0), rng.uniform(0.3, 1.0) * cmath.exp(1j * rng.uniform(0, 2 * math.pi)))
                          for _ in range(count)]
        self.steering = [[cmath.exp(1j * rng.uniform(0, 2 * math.pi)) * rng.uniform(0.7, 1.0) for _ in self.paths]
                         for _ in range(model.ANTENNAS)]

    def sound(self, hop):
        rng = self.rng
        samples = []
        for antenna in range(model.ANTENNAS):
            row = []
            for rb in range(256):
                if self.kind == "zero":
                    row.append((0, 0))
                    continue
                if self.kind == "fullscale":
                    row.append((rng.choice((-32768, 32767, -32767)), rng.choice((-32768, 32767, -32767))))
                    continue
                value = 0j
                for (delay, gain), steer in zip(self.paths, self.steering[antenna]):
                    value += gain * steer * cmath.exp(-2j * math.pi * delay * rb / 32)
                value *= self.amplitude
                value += complex(rng.gauss(0, self.noise), rng.gauss(0, self.noise))
                row.append(quantise(value))
            samples.append(row)
        # slow drift between soundings
        self.steering = [[s * cmath.exp(1j * rng.gauss(0, 0.05)) for s in row] for row in self.steering]
        return pack_beats(samples, hop)


def pair_beats(first, second):
    # samples first and second on RBs 0 and 1 of antenna 0 of lane 0, every other sample zero
    beats = [0] * model.BEATS
    beats[0] = model.pack_iq(first)
    beats[4] = model.pack_iq(second)
    return beats


def saturations(debug):
    # Signs at which the solve saturates a row sum ("sum+", "sum-") or a
    # scaled result ("result+", "result-") to 20 bits, in the factor and in
    # both substitutions
    found = set()
    lower, recips = debug["L"], debug["r"]
    top = (1 << 19) - 1

    def note(name, value):
        if value > top:
            found.add(name + "+")
        if value < -top - 1:
            found.add(name + "-")

    def row(start, products, scale):
        raw = (start[0] - model.rnd16(sum(p[0] for p in products)), start[1] - model.rnd16(sum(p[1] for p in products)))
        for value in raw:
            note("sum", value)
        kept = (model.sat(raw[0], 20), model.sat(raw[1], 20))
        for value in kept:
            note("result", model.rnd16(value * scale))

    for j in range(model.TAPS):
        for i in range(j + 1, model.TAPS):
            row(debug["An"][i][j], [model.cmul_conj(lower[i][k], lower[j][k]) for k in range(j)], recips[j])
    for f in range(model.FILTERS):
        y, w = debug["y"][f], debug["w"][f]
        for i in range(model.TAPS):
            row(debug["bn"][f][i], [model.cmul(lower[i][k], y[k]) for k in range(i)], recips[i])
        for i in range(model.TAPS):
            row(y[i], [model.cmul((lower[k][i][0], -lower[k][i][1]), w[k]) for k in range(i + 1, model.TAPS)], recips[i])
    return found


def probe(beats, settings):
    # lag sums and solve of a user's first hop under the given settings
    block = model.Block(dict(model.DEFAULT_SETTINGS, **settings))
    block.packet(beats, 0)
    return block.pass_log[-1]["lags"], block.last_debug, block.pass_log[-1]["taps"]


# ============================================================================
# Run builder
# ============================================================================


class Run:
    def __init__(self, name, seed, branches=1):
        self.name = name
        self.rng = random.Random(seed)
        self.models = [model.Block() for _ in range(branches)]
        self.all_branches = (1 << branches) - 1
        self.commands = []
        self.packets = []
        self.requests = []
        self.candidates = []
        self.channels = {}
        self.registers = {name: reset for name, _, _, reset, _ in REGISTERS}
        self.new_epoch()
        self.budget = 20000

    def new_epoch(self):
        self.snapshots = [[m.snapshot() for m in self.models]]
        self.known = 0
        self.released = 0
        self.held_slopes = None

    def hold_slopes(self):
        # A settings image that arrives during a pass is applied when the pass
        # ends, so readouts until then keep the age slope applied before it.
        if self.held_slopes is None:
            self.held_slopes = [block.settings["age_slope"] for block in self.models]

    def command(self, op, a=0, b=0):
        assert 0 <= a < (1 << 24) and 0 <= b < (1 << 32)
        self.commands.append((op << 56) | (a << 32) | b)

    # stream
    def channel(self, user, **kwargs):
        if user not in self.channels:
            self.channels[user] = Channel(random.Random(self.rng.getrandbits(32)), **kwargs)
        return self.channels[user]

    def packet(self, user, hop, beats=None, length=model.BEATS, solve_settings=None):
        if beats is None:
            beats = self.channel(user).sound(hop)
        if length != len(beats):
            beats = (beats * 3)[:length]
        tuser = user | (hop << 4) | (self.rng.getrandbits(10) << 6)
        index = len(self.packets)
        self.packets.append((tuser, beats))
        results = []
        for b, block in enumerate(self.models):
            settings = solve_settings[b] if solve_settings else None
            results.append(block.packet(beats, tuser, settings))
        if results[0]:
            self.snapshots.append([m.snapshot() for m in self.models])
            self.released += 1
            self.budget += CYCLES_PER_PASS
        else:
            self.budget += length + 100
        return index

    def send(self, user, hop, **kwargs):
        index = self.packet(user, hop, **kwargs)
        self.command(SEND, index)
        return index

    def wait_sent(self, index):
        self.command(WAIT_SENT, index)

    def wait_passes(self, count=None):
        count = self.released if count is None else count
        assert count <= self.released
        self.command(POLL, ADDRESS["PASS_COUNT"] | POLL_STABLE, count)
        self.known = count
        if count == self.released:
            self.held_slopes = None

    # readout
    def request(self, user, window=None, slopes=None, abandoned=False):
        low, high = window if window else (self.known, self.released)
        assert high - low <= 2, "readout window of %d passes is too wide to check" % (high - low + 1)
        first = len(self.candidates)
        found = {}
        for b, block in enumerate(self.models):
            applied = self.held_slopes[b] if self.held_slopes else block.settings["age_slope"]
            for count in range(low, high + 1):
                for slope in slopes or [applied]:
                    words = tuple(block.readout(user, self.snapshots[count][b], slope))
                    found[words] = found.get(words, 0) | (1 << b)
        for words, mask in found.items():
            self.candidates.append((mask, words))
        assert len(found) <= 8
        index = len(self.requests)
        self.requests.append((user, first, len(found)))
        if not abandoned:
            for block in self.models:
                block.csi_count = (block.csi_count + 1) & 0xFFFF
        self.budget += 2000
        return index

    def readout(self, user, **kwargs):
        index = self.request(user, **kwargs)
        self.command(REQUEST, index)
        self.command(WAIT_RESP, index)
        return index

    # registers
    def write(self, name_or_address, value, settle=True, during_pass=False):
        address = ADDRESS.get(name_or_address, name_or_address)
        self.command(WRITE, address, value)
        if during_pass:
            self.hold_slopes()
        self.register_write(address, value, check=not during_pass)
        if settle and any(ADDRESS[n] == address for n in SETTING_REGISTERS):
            self.command(DELAY, SETTLE_CYCLES)

    def register_write(self, address, value, check=True):
        for name, offset, access, reset, writable in REGISTERS:
            if offset != address:
                continue
            if access == RW:
                self.registers[name] = value & writable
            if name in SETTING_REGISTERS:
                assert not check or self.known == self.released, "settings change while a pass may run"
                for block in self.models:
                    block.settings[SETTING_REGISTERS[name]] = value & writable

    def read(self, name, value=None):
        self.command(READ, ADDRESS[name], self.registers[name] if value is None else value)

    def poll(self, name, value, stable=True):
        self.command(POLL, ADDRESS[name] | (POLL_STABLE if stable else 0), value)

    def counters(self):
        block = self.models[0]
        for other in self.models[1:]:
            assert (other.pass_count, other.drop_count, other.csi_count) == (block.pass_count, block.drop_count, block.csi_count)
        self.poll("PASS_COUNT", block.pass_count)
        self.poll("DROP_COUNT", block.drop_count)
        self.poll("CSI_COUNT", block.csi_count)

    def fabric_defaults(self):
        for name, _, _, reset, _ in REGISTERS:
            self.registers[name] = reset
        for block in self.models:
            for name, key in SETTING_REGISTERS.items():
                block.settings[key] = self.registers[name]

    def reset(self, kind, flags=0, address=0, data=0, delay=0, during_pass=False):
        self.command(RESET, kind | flags | (delay << 4) | (address << 12), data)
        if during_pass:
            self.hold_slopes()
        if flags & RESET_WRITE_BEFORE:
            self.register_write_raw(address, data)
        if kind & RESET_CORE:
            for block in self.models:
                block.reset_core()
            self.new_epoch()
        if kind & RESET_FABRIC:
            self.fabric_defaults()
        if flags & RESET_WRITE_AFTER:
            self.register_write_raw(address, data)
        self.budget += 3000

    def register_write_raw(self, address, value):
        self.register_write(address, value, check=False)

    def config_reads(self, fabric_reset):
        # CONFIG is checked by the bench against its own CMAC_COUNT
        self.command(CONFIG, int(fabric_reset), CONFIG_READS)
        if fabric_reset:
            self.fabric_defaults()
        self.budget += 200

    def hold_core(self, held):
        self.command(CORE_HOLD, int(held))
        if not held:
            for block in self.models:
                block.reset_core()
            self.new_epoch()
        self.budget += 100

    def models_drop(self):
        # the tail of a packet cut by a core reset arrives as a short packet
        for block in self.models:
            block.packet([0], 0)

    def delay(self, cycles):
        self.command(DELAY, cycles)
        self.budget += cycles

    def end(self):
        self.command(END)

    # files
    def write_files(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        for entry in os.listdir(folder):
            if entry.endswith(".hex"):
                os.remove(os.path.join(folder, entry))
        beats = [word for _, packet in self.packets for word in packet]
        header = [len(self.commands), len(self.packets), len(beats), len(self.requests), len(self.candidates),
                  self.budget, len(REGISTERS) + len(UNMAPPED_OFFSETS), len(self.models)]

        def dump(name, words, digits):
            with open(os.path.join(folder, name), "w") as handle:
                rule = "// " + "=" * 76 + "\n"
                handle.write(rule)
                handle.write("// %s : %s, generated by model/gen_vectors.py\n" % (name, CONTENTS[name]))
                handle.write(rule)
                for word in words:
                    handle.write("%0*x\n" % (digits, word))

        dump("header.hex", header, 8)
        dump("script.hex", self.commands, 16)
        dump("packets.hex", [(len(p) << 16) | tuser for tuser, p in self.packets], 8)
        dump("beats.hex", beats, 64)
        dump("requests.hex", [user | (first << 8) | (count << 24) for user, first, count in self.requests], 8)
        dump("masks.hex", [mask for mask, _ in self.candidates], 2)
        dump("expect.hex", [(tuser << 256) | data for _, words in self.candidates for tuser, data in words], 68)
        rows = [(offset | (access << 16), reset, writable) for _, offset, access, reset, writable in REGISTERS]
        rows += [(offset | (UNMAPPED << 16), 0, 0) for offset in UNMAPPED_OFFSETS]
        dump("registers.hex", [value for row in rows for value in row], 8)
        size = sum(os.path.getsize(os.path.join(folder, entry)) for entry in os.listdir(folder))
        return size


# ============================================================================
# Runs
# ============================================================================


def run_workload():
    run = Run("workload", 101)
    for user in range(model.USERS):
        run.channel(user, amplitude=900.0 + 200 * (user % 4), noise=30.0 + 10 * (user % 4))

    # back-to-back hops of one user first, then the rest of all 64 user-hops
    order = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 0), (1, 1), (1, 2), (1, 3), (2, 0), (2, 1), (0, 0), (0, 1),
             (3, 0), (3, 1), (2, 2), (2, 3), (3, 2), (3, 3)]
    order += [(user, hop) for hop in range(model.HOPS) for user in range(4, model.USERS)]
    first = None
    for user, hop in order:
        index = run.send(user, hop)
        first = index if first is None else first
    # one wait per packet keeps each wait far inside the bench's time-out
    for index in range(first, first + len(order)):
        run.wait_sent(index)
    run.command(CHECK_RATE, first)
    run.command(CHECK_RATE, first + 1)
    run.command(FIGURE_HOP, first, first + len(order) - 1)
    run.wait_passes()

    # every age is below 64 here, so each of the 64 hops reads with a weight above zero
    block = run.models[0]
    assert all(block.valid[u][h] and block.ages[u][h] * block.settings["age_slope"] < 256
               for u in range(model.USERS) for h in range(model.HOPS))
    for user in range(model.USERS):
        run.readout(user)
    run.counters()
    run.command(FIGURE_CMAC)
    return run


def run_backpressure():
    run = Run("backpressure", 202)
    run.command(GAPS, 1, 96)
    run.command(TREADY, 2, 128)
    for user in (8, 9):
        run.channel(user, amplitude=1500.0, noise=60.0)
    for user, hop in [(8, 0), (8, 1), (9, 0), (8, 2), (9, 1)]:
        run.send(user, hop)
    run.wait_sent(len(run.packets) - 1)
    run.wait_passes()
    # next request presented as soon as the previous one is accepted
    requests = [run.request(user) for user in (8, 9, 8, 5)]
    for index in requests:
        run.command(REQUEST, index)
        run.command(WAIT_ACCEPT, index)
    run.command(WAIT_RESP, requests[-1])
    run.command(TREADY, 2, 32)
    run.command(GAPS, 1, 200)
    for user, hop in [(9, 2), (8, 3)]:
        run.send(user, hop)
    run.wait_sent(len(run.packets) - 1)
    run.wait_passes()
    run.readout(9)
    run.readout(8)
    run.counters()
    return run


def run_csi_order():
    run = Run("csi_order", 303)
    for user in (1, 2, 3):
        run.channel(user, amplitude=1100.0, noise=50.0)
    for user, hop in [(1, 0), (1, 1), (2, 0), (3, 0), (3, 1)]:
        run.send(user, hop)
    run.wait_sent(len(run.packets) - 1)
    run.wait_passes()

    # never sounded and one hop sounded
    run.readout(9)
    run.readout(2)

    # request of u right after its hop ends, then while its pass runs
    run.wait_sent(run.send(1, 2))
    run.readout(1)
    run.wait_passes()
    run.wait_sent(run.send(1, 3))
    run.delay(800)
    run.readout(1)
    run.wait_passes()

    # request of another user while a pass runs
    run.wait_sent(run.send(3, 2))
    run.delay(300)
    run.readout(1)
    run.readout(3)
    run.wait_passes()

    # pass of u waits for the running readout of u
    run.command(TREADY, 0)
    request = run.request(2)
    run.command(REQUEST, request)
    run.command(WAIT_FIRST, request)
    index = run.send(2, 1)
    run.wait_sent(index)
    run.delay(1200)
    run.command(TREADY, 1)
    run.command(WAIT_RESP, request)
    run.wait_passes()
    run.readout(2)

    # readout of u first while the hop of u waits behind a pass of another user
    run.send(3, 3)
    run.wait_sent(run.send(2, 2))
    run.command(TREADY, 0)
    request = run.request(2, window=(run.known, run.known + 1))
    run.command(REQUEST, request)
    run.command(WAIT_FIRST, request)
    run.delay(1500)
    run.command(TREADY, 1)
    run.command(WAIT_RESP, request)
    run.wait_passes()
    run.readout(2)

    # A store write of a pass of v wins the macro over a read of u, which
    # takes the next free cycle. The readout starts one cycle later on each
    # of 20 passes, with the pass's first word write inside it, so the write
    # meets every phase of the 20-cycle read cadence. Each readout ends long
    # before the pass does, so it sees the ages from before the pass.
    for step in range(20):
        run.wait_sent(run.send(3, step % 4))
        run.delay(910 + step)
        run.readout(1, window=(run.known, run.known))
        run.wait_passes()
    run.counters()

    # A settings change or an hresetn a quarter into a pass of another user
    # must not hold a readout of user 3 back. The readout starts within its
    # bound, long before the pass ends, so it reads the ages from before the
    # pass and the age slope applied before the change.
    changes = [("AGE_SLOPE", 16), ("LAG_SHIFT", 18), ("THRESHOLD", 48), ("AVG_SHIFT", 1), (None, None)]
    for other, (name, value) in zip((4, 5, 6, 7, 8), changes):
        run.channel(other, amplitude=1100.0, noise=50.0)
        run.wait_sent(run.send(other, 0))
        run.delay(PASS_QUARTER_CYCLES)
        if name:
            run.write(name, value, settle=False, during_pass=True)
        else:
            run.reset(RESET_FABRIC, during_pass=True)
        # the held slope shows in the data
        if name in ("AGE_SLOPE", None):
            snapshot = run.snapshots[run.known][0]
            assert run.models[0].readout(3, snapshot) != run.models[0].readout(3, snapshot, run.held_slopes[0])
        run.delay(REQUEST_DELAY_CYCLES)
        request = run.request(3, window=(run.known, run.known))
        run.command(REQUEST, request)
        run.command(FIRST_BEAT, request, FIRST_BEAT_CYCLES)
        run.command(WAIT_RESP, request)
        run.wait_passes()
        run.readout(3)
    run.counters()
    return run


def run_ahb():
    run = Run("ahb", 404)
    run.command(AHB_SUITE)
    run.budget += 20000
    run.channel(6, amplitude=1000.0, noise=40.0)

    # pass done, enabled
    run.write("CONTROL", 1)
    run.command(IRQ_CHECK, 0)
    run.wait_sent(run.send(6, 0))
    run.wait_passes()
    run.poll("IRQ_STATUS", 1)
    run.command(IRQ_CHECK, 1)
    run.write("IRQ_STATUS", 6)
    run.read("IRQ_STATUS", 1)
    run.command(IRQ_CHECK, 1)
    run.write("IRQ_STATUS", 1)
    run.read("IRQ_STATUS", 0)
    run.command(IRQ_CHECK, 0)

    # packet dropped, masked then enabled
    run.wait_sent(run.send(6, 1, length=40))
    run.poll("DROP_COUNT", 1)
    run.poll("IRQ_STATUS", 2)
    run.command(IRQ_CHECK, 0)
    run.write("CONTROL", 3)
    run.command(IRQ_CHECK, 1)
    run.write("CONTROL", 1)
    run.command(IRQ_CHECK, 0)
    run.write("IRQ_STATUS", 7)
    run.read("IRQ_STATUS", 0)

    # readout done
    run.write("CONTROL", 4)
    run.readout(6)
    run.poll("CSI_COUNT", 1)
    run.poll("IRQ_STATUS", 4)
    run.command(IRQ_CHECK, 1)

    # further passes set the pass bit again while the readout bit stays
    run.wait_sent(run.send(6, 1))
    run.wait_passes()
    run.poll("IRQ_STATUS", 5)
    run.command(IRQ_CHECK, 1)
    run.write("IRQ_STATUS", 4)
    run.read("IRQ_STATUS", 1)
    run.command(IRQ_CHECK, 0)
    run.write("CONTROL", 7)
    run.command(IRQ_CHECK, 1)
    run.write("IRQ_STATUS", 1)
    run.command(IRQ_CHECK, 0)
    run.write("CONTROL", 0)
    run.readout(6)
    run.counters()
    run.poll("IRQ_STATUS", 4)
    run.command(IRQ_CHECK, 0)
    for name in ("ID", "CONTROL", "LAG_SHIFT", "AVG_SHIFT", "THRESHOLD", "AGE_SLOPE", "CONFIG"):
        run.read(name)
    return run


def run_reset_core():
    run = Run("reset_core", 505)
    for user in (1, 2, 3):
        run.channel(user, amplitude=1300.0, noise=45.0)
    run.write("AGE_SLOPE", 7)
    run.write("LAG_SHIFT", 19)

    # solved filters of user 1 committed before the reset
    run.send(1, 0)
    run.send(1, 1)
    run.wait_sent(run.send(1, 2))
    run.wait_passes()

    # core reset in mid-hop: the tail is dropped and the next hop is exact
    index = run.send(2, 1)
    run.command(WAIT_BEAT, index, 100)
    run.reset(RESET_CORE)
    run.models_drop()
    run.wait_sent(index)
    run.poll("DROP_COUNT", 1)
    run.read("AGE_SLOPE")
    run.read("LAG_SHIFT")
    run.send(2, 1)
    run.send(3, 0)
    run.wait_sent(len(run.packets) - 1)
    run.wait_passes()
    run.readout(1)
    run.readout(2)

    # core reset during a readout and a pass, with a hop and a request waiting on the ports
    run.command(TREADY, 2, 64)
    request = run.request(2, abandoned=True)
    run.command(REQUEST, request)
    run.command(WAIT_FIRST, request)
    run.delay(60)
    index = run.send(3, 1)
    run.wait_sent(index)
    run.delay(700)
    run.reset(RESET_CORE, RESET_ARM_PACKET | RESET_ARM_REQUEST)
    run.packet(1, 2)
    pending = run.request(2, window=(0, 0))
    run.command(TREADY, 1)
    run.command(WAIT_RESP, pending)
    run.wait_sent(len(run.packets) - 1)
    run.wait_passes()
    run.counters()

    # default filters after the reset, then the solved ones from the kept settings
    run.send(1, 3)
    run.send(1, 0)
    run.wait_sent(len(run.packets) - 1)
    run.wait_passes()
    run.readout(1)
    run.counters()
    return run


def run_reset_fabric():
    run = Run("reset_fabric", 606)
    for user in (4, 5):
        run.channel(user, amplitude=1000.0, noise=35.0)
    run.send(4, 0)
    run.wait_sent(run.send(4, 1))
    run.wait_passes()
    run.write("AGE_SLOPE", 12)
    run.write("CONTROL", 5)

    # fabric reset during a hop, a pass and a readout; a write in the first cycle after it
    run.command(TREADY, 2, 100)
    request = run.request(4)
    run.command(REQUEST, request)
    run.command(WAIT_FIRST, request)
    index = run.send(5, 0)
    run.command(WAIT_BEAT, index, 120)
    run.reset(RESET_FABRIC, RESET_WRITE_AFTER, ADDRESS["AGE_SLOPE"], 9)
    run.command(WAIT_RESP, request)
    run.command(TREADY, 1)
    run.wait_sent(index)
    run.wait_passes()
    run.read("AGE_SLOPE", 9)
    run.read("CONTROL", 0)
    run.read("LAG_SHIFT")
    run.command(IRQ_CHECK, 0)
    run.delay(SETTLE_CYCLES)
    run.readout(4)
    run.readout(5)
    run.counters()

    # fabric reset in each cycle of a settings transfer
    for step in range(10):
        after = step % 2 == 1
        run.reset(RESET_FABRIC, RESET_WRITE_AFTER if after else RESET_WRITE_BEFORE, ADDRESS["AGE_SLOPE"],
                  20 + step if after else 40 + step, delay=step)
        run.read("AGE_SLOPE")
        run.delay(SETTLE_CYCLES)
        run.readout(4)

    # passes continue with the image of the last write
    run.send(4, 2)
    run.wait_sent(run.send(5, 1))
    run.wait_passes()
    run.readout(4)
    run.readout(5)
    run.counters()

    # CONFIG from the first cycle in which the register file answers after
    # hresetn, then with the fabric out of reset and the core held in it
    run.config_reads(True)
    run.hold_core(True)
    run.config_reads(True)
    run.delay(400)
    run.config_reads(False)
    run.hold_core(False)
    run.config_reads(False)
    run.counters()
    run.readout(4)
    return run


def run_reset_sweep():
    run = Run("reset_sweep", 707)
    for user in (10, 11):
        run.channel(user, amplitude=1200.0, noise=40.0)

    # core reset in each cycle of a settings transfer; the kept value must reach the core
    for step in range(7):
        run.reset(RESET_CORE, RESET_WRITE_BEFORE, ADDRESS["AGE_SLOPE"], 30 + 17 * step, delay=step)
        run.read("AGE_SLOPE")
        run.send(10, step % 4)
        run.wait_sent(run.send(11, step % 4))
        run.wait_passes()
        run.readout(10)

    # both resets together at random phases, in mid-traffic
    run.write("AGE_SLOPE", 50)
    for step in range(2):
        index = run.send(10, 3)
        run.command(WAIT_BEAT, index, 60 + 90 * step)
        run.reset(RESET_CORE | RESET_FABRIC, RESET_WRITE_BEFORE, ADDRESS["THRESHOLD"], 99, delay=step)
        run.models_drop()
        run.wait_sent(index)
        run.read("THRESHOLD")
        run.read("AGE_SLOPE")
        run.delay(SETTLE_CYCLES)
        run.send(11, 0)
        run.wait_sent(run.send(10, 1))
        run.wait_passes()
        run.readout(11)
        run.counters()

    # A hop written again after a core reset reads at age 0, whatever its
    # history before the reset. The pass end moves one cycle later after each
    # of 16 resets, so the write meets every phase of logic that steps
    # through the 16 users in turn.
    run.channel(12, amplitude=1100.0, noise=40.0)
    run.wait_sent(run.send(12, 3))
    run.wait_passes()
    for step in range(model.USERS):
        run.reset(RESET_CORE)
        run.delay(300 + step)
        run.wait_sent(run.send(12, 3))
        run.wait_passes()
        run.readout(12)
    run.counters()
    return run


def run_numeric():
    run = Run("numeric", 808)
    run.channel(5, kind="single", amplitude=7000.0, noise=0.6)
    run.channel(6, kind="zero")
    run.channel(7, kind="fullscale")
    for user, hop in [(5, 0), (6, 0), (5, 1), (6, 1), (5, 2), (6, 2), (7, 0), (7, 1)]:
        run.send(user, hop)
    run.wait_sent(len(run.packets) - 1)
    run.wait_passes()
    for user in (5, 6, 7):
        run.readout(user)
    run.counters()

    # Profile edges. Each case is the first hop of its user, and that user's
    # next hop, two passes later, is filtered with the taps solved from it.

    # Samples of 2688 and 1536 on neighbouring RBs give X(0) = 9, X(1) = 3
    # and a profile of one to three LSB with a floor of 1. At threshold 15 the
    # level is 15/16, floored to 0, so the floor decides, and bins of 2 and 3
    # are kept as 1 and 2.
    run.write("THRESHOLD", 15)
    beats = pair_beats((2688, 0), (1536, 0))
    _, debug, taps = probe(beats, run.models[0].settings)
    assert debug["X"][:2] == [(9, 0), (3, 0)] and debug["nf"] == 1 and debug["thr"] == 0
    assert debug["Q"] == [p - 1 if p > 1 else 0 for p in debug["P"]] and set(debug["Q"]) == {0, 1, 2}
    assert any(tap != (0, 0) for row in taps for tap in row)
    run.wait_sent(run.send(12, 0, beats=beats))
    run.wait_passes()
    run.write("THRESHOLD", 32)

    # Small samples at lag_shift 0 bring every bit of the lag sums into the
    # profile, with no saturation at 18 bits.
    run.write("LAG_SHIFT", 0)
    beats = Channel(random.Random(run.rng.getrandbits(32)), amplitude=3.0, noise=1.5).sound(0)
    lags, debug, _ = probe(beats, run.models[0].settings)
    assert all(abs(value) < (1 << 17) for lag in lags for value in lag)
    assert len(set(debug["Q"])) > 8
    run.wait_sent(run.send(13, 0, beats=beats))
    run.wait_passes()
    run.write("LAG_SHIFT", 20)

    # A single path in bins 11 to 14 over noise whose lowest group of four
    # bins is the last (bins 28 to 31), so the floor comes from that group
    # alone, and at least four kept bins would change with a floor taken
    # without it.
    for _ in range(100):
        channel = Channel(random.Random(run.rng.getrandbits(32)), kind="single", amplitude=600.0, noise=600.0,
                          delay=12.4)
        beats = channel.sound(0)
        _, debug, _ = probe(beats, run.models[0].settings)
        means = [sum(debug["P"][4 * j:4 * j + 4]) >> 2 for j in range(model.BINS // 4)]
        if debug["nf"] == means[-1] < min(means[:-1]) and sum(1 for q in debug["Q"] if q) >= 4:
            break
    else:
        raise AssertionError("no profile with its floor in bins 28 to 31")
    run.channels[14] = channel
    run.send(14, 0, beats=beats)

    run.channel(12, amplitude=1000.0, noise=40.0)
    run.channel(13, amplitude=1200.0, noise=40.0)
    for user in (12, 13, 14):
        run.send(user, 1)
    run.wait_sent(len(run.packets) - 1)
    run.wait_passes()
    for user in (12, 13, 14):
        run.readout(user)
    run.counters()

    # Saturation corners of the solver, read back the same way.

    # Samples of 400 and 200 on neighbouring RBs at lag_shift 1 give a
    # profile of 5,742 to 44,257 with a floor of 7,012. At threshold 150 its
    # level of 65,737 saturates at 65,535, so every bin is dropped and the
    # taps are zero, where a level wrapped to 16 bits (201) would keep most.
    run.write("LAG_SHIFT", 1)
    run.write("THRESHOLD", 150)
    beats = pair_beats((400, 0), (200, 0))
    _, debug, taps = probe(beats, run.models[0].settings)
    wrapped = (debug["nf"] * 150 >> 4) & 0xFFFF
    assert debug["nf"] == 7012 and debug["thr"] == 65535 and not any(debug["Q"])
    assert sum(1 for p in debug["P"] if p > max(wrapped, debug["nf"])) > model.BINS // 2
    assert all(tap == (0, 0) for row in taps for tap in row)
    run.wait_sent(run.send(8, 0, beats=beats))
    run.wait_passes()
    run.write("THRESHOLD", 32)
    run.write("LAG_SHIFT", 0)

    # Samples 400 and -400j on neighbouring RBs give L(1) = -160,000j, which
    # saturates to -131,072 at lag_shift 0.
    beats = pair_beats((400, 0), (0, -400))
    lags, debug, taps = probe(beats, run.models[0].settings)
    assert lags[1] == (0, -160000) and debug["X"][1] == (0, -131072)
    assert any(tap != (0, 0) for row in taps for tap in row)
    run.wait_sent(run.send(9, 0, beats=beats))
    run.wait_passes()

    # A spread channel whose lag sums, shifted to a profile of a few LSB,
    # give an ill-conditioned system. Row sums and scaled results saturate at
    # both signs. The seed is the first from 0 up that does this at this
    # amplitude and noise.
    channel = Channel(random.Random(0), kind="spread", amplitude=1000.0, noise=5.0)
    beats = channel.sound(0)
    lags, _, _ = probe(beats, run.models[0].settings)
    shift = (lags[0][0] // 3).bit_length() - 1
    run.write("LAG_SHIFT", shift)
    _, debug, taps = probe(beats, run.models[0].settings)
    assert saturations(debug) == {"sum+", "sum-", "result+", "result-"}
    run.channels[10] = channel
    run.wait_sent(run.send(10, 0, beats=beats))
    run.wait_passes()
    run.write("LAG_SHIFT", 20)

    run.channel(8, amplitude=1000.0, noise=40.0)
    run.channel(9, amplitude=1100.0, noise=40.0)
    for user in (8, 9, 10):
        run.send(user, 1)
    run.wait_sent(len(run.packets) - 1)
    run.wait_passes()
    for user in (8, 9, 10):
        run.readout(user)
    run.counters()

    # A floor from bins 28 to 31 again, now with a bin between the level of
    # that floor and the level of the floor of bins 0 to 27 alone. Which bins
    # are kept then depends on the last group, so a level taken before that
    # group's mean has reached the floor drops the bin. The next hop follows
    # one pass of another user, so it is filtered with these taps.
    threshold = run.models[0].settings["threshold"]
    for _ in range(200):
        channel = Channel(random.Random(run.rng.getrandbits(32)), kind="single", amplitude=600.0, noise=600.0,
                          delay=12.4)
        beats = channel.sound(0)
        _, debug, _ = probe(beats, run.models[0].settings)
        means = [sum(debug["P"][4 * j:4 * j + 4]) >> 2 for j in range(model.BINS // 4)]
        level = max(debug["thr"], debug["nf"])
        early_level = max(min(65535, min(means[:-1]) * threshold >> 4), debug["nf"])
        if debug["nf"] == means[-1] and any(level < p <= early_level for p in debug["P"]):
            break
    else:
        raise AssertionError("no profile with a bin between the levels of both floors")
    run.channels[11] = channel
    run.send(11, 0, beats=beats)
    run.channel(15, amplitude=1000.0, noise=40.0)
    run.send(15, 0)
    run.send(11, 1)
    run.wait_sent(len(run.packets) - 1)
    run.wait_passes()
    run.readout(11)
    run.counters()
    return run


# ============================================================================
# Smoothing of the solved filters
# ============================================================================

SMOOTHING_AMPLITUDE = 6000.0
SMOOTHING_SNR_DB = 10.0
SMOOTHING_PATHS = 4
SMOOTHING_SPREAD = 0.1
SMOOTHING_MARGIN_DB = 1.0
SMOOTHING_USERS = (3, 11)
SMOOTHING_MODEL_CHANNELS = 6


class StaticChannel:
    """Multipath channel over the 64 RB of a hop, the same in every hop."""

    def __init__(self, rng):
        self.rng = rng
        self.delays = [rng.uniform(0.0, SMOOTHING_SPREAD) for _ in range(SMOOTHING_PATHS)]
        deviation = math.sqrt(0.5 / SMOOTHING_PATHS)
        self.gains = [[complex(rng.gauss(0, deviation), rng.gauss(0, deviation)) for _ in range(SMOOTHING_PATHS)]
                      for _ in range(model.ANTENNAS)]
        self.noise = SMOOTHING_AMPLITUDE * math.sqrt(0.5 * 10 ** (-SMOOTHING_SNR_DB / 10))

    def response(self, antenna, rb):
        # delays in cycles per RB
        value = sum(gain * cmath.exp(-2j * math.pi * delay * rb) for gain, delay in zip(self.gains[antenna], self.delays))
        return SMOOTHING_AMPLITUDE * value

    def sound(self):
        rng = self.rng
        samples = []
        for antenna in range(model.ANTENNAS):
            row = []
            for rb in range(model.RBS):
                noise = complex(rng.gauss(0, self.noise), rng.gauss(0, self.noise))
                row.append(quantise(self.response(antenna, rb) + noise))
            samples.append(row)
        return pack_beats(samples, 0)


def grid_error(channel, words):
    # error of each hop's grid points against the channel at RB 4p + 1.5, in dB of its power
    figures = []
    for hop in range(model.HOPS):
        error = 0.0
        power = 0.0
        for point in range(model.POINTS):
            for lane in range(model.LANES):
                tuser, data = words[model.LANES * (model.POINTS * hop + point) + lane]
                assert (tuser >> 4) & 3 == hop and (tuser >> 6) & 15 == point and (tuser >> 10) & 3 == lane
                assert (tuser >> 12) & 1, "hop %d of the readout is not valid" % hop
                for a in range(model.LANE_ANTENNAS):
                    estimate = complex(*model.unpack_iq(data >> (32 * a)))
                    truth = channel.response(model.LANE_ANTENNAS * lane + a, 4 * point + 1.5)
                    error += abs(estimate - truth) ** 2
                    power += abs(truth) ** 2
        figures.append(10 * math.log10(error / power))
    return figures


def check_smoothing(label, figures):
    # Hops 0 and 1 are filtered with the default taps, hops 2 and 3 with the
    # taps solved from hops 0 and 1.
    print("smoothing %-9s hops 0 to 3 %s dB" % (label, " ".join("%6.2f" % value for value in figures)))
    if max(figures[2:]) > min(figures[:2]) - SMOOTHING_MARGIN_DB:
        raise AssertionError("%s: the solved filters of hops 2 and 3 (%.2f, %.2f dB) are not %.1f dB below the "
                             "default taps of hops 0 and 1 (%.2f, %.2f dB)"
                             % ((label,) + tuple(figures[2:]) + (SMOOTHING_MARGIN_DB,) + tuple(figures[:2])))


def run_smoothing():
    run = Run("smoothing", 1111)
    run.write("AGE_SLOPE", 0)
    for user in SMOOTHING_USERS:
        channel = StaticChannel(random.Random(run.rng.getrandbits(32)))
        for hop in range(model.HOPS):
            run.send(user, hop, beats=channel.sound())
        run.wait_sent(len(run.packets) - 1)
        run.wait_passes()
        _, first, count = run.requests[run.readout(user)]
        assert count == 1
        check_smoothing("user %d" % user, grid_error(channel, run.candidates[first][1]))
    run.counters()

    # Further channels go through the model alone, because the bench has no
    # time for them.
    for trial in range(SMOOTHING_MODEL_CHANNELS):
        channel = StaticChannel(random.Random(run.rng.getrandbits(32)))
        block = model.Block(dict(model.DEFAULT_SETTINGS, age_slope=0))
        for hop in range(model.HOPS):
            block.packet(channel.sound(), hop << 4)
        check_smoothing("model %d" % trial, grid_error(channel, block.readout(0)))
    return run


def run_misframe():
    run = Run("misframe", 909)
    for user in (0, 1):
        run.channel(user, amplitude=1400.0, noise=50.0)
    run.send(0, 0)
    run.send(0, 1, length=100)
    run.send(0, 1, length=300)
    run.send(0, 1)
    run.send(1, 0, length=1)
    run.send(1, 0, length=255)
    run.send(1, 0, length=257)
    run.send(1, 0)
    run.send(0, 2, length=511)
    run.send(0, 3)
    run.wait_sent(len(run.packets) - 1)
    run.wait_passes()
    run.poll("DROP_COUNT", 6)
    run.readout(0)
    run.readout(1)
    run.counters()
    return run


def run_settings():
    images = []
    image = dict(model.DEFAULT_SETTINGS)
    images.append(dict(image))
    changes = [("LAG_SHIFT", 18), ("THRESHOLD", 64), ("AVG_SHIFT", 1), ("AGE_SLOPE", 10)]
    for name, value in changes[:3]:
        image[SETTING_REGISTERS[name]] = value
        images.append(dict(image))
    run = Run("settings", 1010, branches=len(images))
    # a user at about 4 dB SNR, whose taps differ under every image
    run.channel(4, amplitude=1000.0, noise=600.0)
    run.send(4, 0)
    run.wait_sent(run.send(4, 1))
    run.wait_passes()

    # the solve of this pass may take any image that was whole at its first lag word
    index = run.send(4, 2, solve_settings=images)
    run.wait_sent(index)
    run.delay(300)
    for name, value in changes:
        run.write(name, value, settle=False, during_pass=True)
    run.delay(SETTLE_CYCLES)
    for user, hop in [(4, 3), (4, 0), (4, 1)]:
        run.send(user, hop)
    run.wait_sent(len(run.packets) - 1)
    run.wait_passes()
    run.readout(4)
    run.wait_sent(run.send(4, 2))
    run.wait_passes()
    run.readout(4)
    run.counters()
    assert all(count == len(images) for _, _, count in run.requests)
    return run


RUNS = [run_workload, run_backpressure, run_csi_order, run_ahb, run_reset_core, run_reset_fabric,
        run_reset_sweep, run_numeric, run_smoothing, run_misframe, run_settings]


def main():
    total = 0
    for build in RUNS:
        run = build()
        run.end()
        size = run.write_files()
        total += size
        margin = min((entry["pivot_margin"] for entry in run.models[0].pass_log), default=0)
        print("%-14s %3d commands %3d packets %3d requests %3d candidates %8d bytes, pivot margin %d" % (
            run.name, len(run.commands), len(run.packets), len(run.requests), len(run.candidates), size, margin))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
