#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stap_model as model

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

OP_END = 0
OP_SAMPLE = 1
OP_WRITE = 2
OP_READ = 3
OP_IDLE = 4
OP_DRAIN = 5
OP_RESET = 6

CTRL = 0x01
FORGET = 0x02
SCALE = 0x03
DIAG_LOAD = 0x04
STATUS = 0x05
TRAIN_MASK = 0x10
WEIGHT = 0x20

ENABLE = 1
FRAME_START = 2

FORGET_090 = 0xE666
FORGET_099 = 0xFD71


def q15(value):
    return min(max(int(round(value * 32768.0)), -32768), 32767)


def every(step, offset=0):
    return [b for b in range(offset, model.BINS, step)]


class Scene:
    def __init__(self, rng, interferer=0.25, noise=0.0025, clutter=0.0, dead=()):
        self.rng = rng
        self.interferer = interferer
        self.noise = noise
        self.clutter = clutter
        self.dead = set(dead)
        self.steering = np.exp(2j * np.pi * rng.random(model.CHANNELS))
        self.steering[0] = 1.0
        self.clutter_map = (rng.standard_normal((model.BINS, model.CHANNELS))
                            + 1j * rng.standard_normal((model.BINS, model.CHANNELS))) / math.sqrt(2)
        self.clutter_step = np.exp(2j * np.pi * 0.05 * np.arange(model.CHANNELS))
        self.count = 0

    def chirp(self, zero_bins=()):
        phase = np.exp(2j * np.pi * self.rng.random(model.BINS))
        signal = self.interferer * phase[:, None] * self.steering[None, :]
        signal = signal + self.clutter * self.clutter_map * (self.clutter_step ** self.count)[None, :]
        noise = (self.rng.standard_normal((model.BINS, model.CHANNELS))
                 + 1j * self.rng.standard_normal((model.BINS, model.CHANNELS)))
        signal = signal + self.noise / math.sqrt(2) * noise
        self.count += 1

        samples = [[(q15(v.real), q15(v.imag)) for v in row] for row in signal]
        for b in zero_bins:
            samples[b] = [model.ZERO] * model.CHANNELS
        for channel in self.dead:
            for row in samples:
                row[channel] = model.ZERO
        return samples


def sequence(samples):
    return [(b, c, samples[b][c]) for b in range(model.BINS) for c in range(model.CHANNELS)]


class Case:
    rot_mults = None

    def __init__(self, name, seed, gaps=False):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.model = model.Stap(rot_mults=Case.rot_mults, gaps=gaps)
        self.stim = []
        self.expected = []
        self.counts = {"chirps": 0, "samples": 0, "writes": 0, "reads": 0, "outputs": 0, "resets": 0}
        self.chirp_depths = []

    def stim_word(self, op, arg=0, mask=0, data=0):
        self.stim.append((op << 92) | (arg << 80) | (mask << 32) | (data & 0xFFFFFFFF))

    def sample(self, bin_number, channel, value):
        word = model.pack(value)
        self.stim_word(OP_SAMPLE, (bin_number << 2) | channel, 0, word)
        self.counts["samples"] += 1
        outputs = self.model.sample(bin_number, channel, word)
        for out_bin, last, data in outputs:
            self.expected.append((1 << 60) | (out_bin << 33) | (int(last) << 32) | data)
        self.counts["outputs"] += len(outputs)
        return outputs

    def write(self, address, data):
        self.stim_word(OP_WRITE, address, 0, data)
        self.counts["writes"] += 1
        self.model.write(address, data)

    def read(self, address, mask=0xFFFFFFFF):
        value, known = self.model.read(address)
        mask &= known
        self.stim_word(OP_READ, address, mask, value & mask)
        self.counts["reads"] += 1
        return value

    def idle(self, cycles):
        self.stim_word(OP_IDLE, 0, 0, cycles)
        self.model.idle(cycles)

    def drain(self):
        self.stim_word(OP_DRAIN)
        self.model.drain()

    def reset(self, cycles):
        self.stim_word(OP_RESET, 0, 0, cycles)
        self.expected.append(OP_RESET << 60)
        self.counts["resets"] += 1
        self.model.reset(cycles)

    def read_weights(self):
        return [self.read(WEIGHT + k) for k in range(model.ROWS)]

    def set_mask(self, bins):
        words = [0] * 16
        for b in bins:
            words[b >> 5] |= 1 << (b & 31)
        for n, word in enumerate(words):
            self.write(TRAIN_MASK + n, word)

    def setup(self, bins=every(8), forget=None, scale=None, diag_load=None):
        self.write(CTRL, ENABLE)
        if forget is not None:
            self.write(FORGET, forget)
        if scale is not None:
            self.write(SCALE, scale)
        if diag_load is not None:
            self.write(DIAG_LOAD, diag_load)
        self.set_mask(bins)

    def feed(self, items, hooks=None):
        hooks = hooks or {}
        outputs = []
        for n, (b, c, value) in enumerate(items):
            for hook in hooks.get(n, ()):
                hook()
            if b == 0 and c == 0:
                self.counts["chirps"] += 1
            outputs += self.sample(b, c, value)
        return outputs

    def chirp(self, samples, hooks=None, stop=None):
        # hooks run before the sample with their (bin, channel), stop cuts the chirp there
        items = sequence(samples)
        if stop is not None:
            items = items[:stop[0] * model.CHANNELS + stop[1]]
        keyed = {}
        for (b, c), actions in (hooks or {}).items():
            keyed[b * model.CHANNELS + c] = actions if isinstance(actions, (list, tuple)) else [actions]
        outputs = self.feed(items, keyed)

        reference = np.array([complex(*samples[b][0]) for b, _, _ in outputs]) if outputs else np.zeros(0)
        result = np.array([complex(*model.unpack(data)) for _, _, data in outputs])
        if len(result):
            ratio = np.mean(np.abs(reference) ** 2) / max(np.mean(np.abs(result) ** 2), 1e-12)
            self.chirp_depths.append(10 * math.log10(ratio))
        return outputs

    def garbage(self, count):
        for _ in range(count):
            while True:
                b = int(self.rng.integers(0, model.BINS))
                c = int(self.rng.integers(0, model.CHANNELS))
                if (b, c) != (0, 0):
                    break
            value = (int(self.rng.integers(-32768, 32768)), int(self.rng.integers(-32768, 32768)))
            self.sample(b, c, value)

    def finish(self):
        self.drain()
        self.stim_word(OP_END)
        self.expected.append(0)


AFTER_BIN0 = (1, 0)


def weights_hook(case):
    return {AFTER_BIN0: [case.read_weights, lambda: case.read(STATUS)]}


def case_workload(name="workload", chirps_before_idle=8, chirps_after_idle=2, gaps=False, seed=11):
    case = Case(name, seed, gaps=gaps)
    scene = Scene(case.rng, clutter=0.05)
    case.setup(bins=every(8), scale=1)
    total = chirps_before_idle + chirps_after_idle
    for n in range(total):
        if n == chirps_before_idle:
            case.idle(3000)
        case.chirp(scene.chirp(), hooks=weights_hook(case) if n >= 3 else None)
    case.read(STATUS)
    case.finish()
    return case


def case_backpressure():
    return case_workload("backpressure", 6, 0, gaps=True, seed=12)


def case_tagerr():
    case = Case("tagerr", 13)
    scene = Scene(case.rng)
    case.reset(10)
    case.setup(bins=every(8), scale=1)

    # tag error at bin 300 of the first chirp after reset
    items = sequence(scene.chirp())
    position = 300 * model.CHANNELS
    items[position] = (301, 0, items[position][2])
    case.feed(items)
    case.read(STATUS)
    case.write(STATUS, 1)
    case.read(STATUS)

    case.chirp(scene.chirp(), hooks=weights_hook(case))
    case.chirp(scene.chirp(), hooks=weights_hook(case))

    # repeated channel mid-chirp, then tags that are not bin 0 channel 0
    items = sequence(scene.chirp())
    position = 200 * model.CHANNELS + 2
    items[position] = (200, 1, items[position][2])
    case.feed(items[:position + 1])
    case.garbage(40)
    case.read(STATUS)
    case.write(STATUS, 1)
    case.read(STATUS)

    case.chirp(scene.chirp(), hooks=weights_hook(case))
    case.garbage(30)
    case.read(STATUS)
    case.chirp(scene.chirp(), hooks=weights_hook(case))

    # early bin 0 after channel 1 of bin 150
    case.chirp(scene.chirp(), hooks=weights_hook(case), stop=(150, 2))
    for _ in range(3):
        case.chirp(scene.chirp(), hooks=weights_hook(case))
    case.read(STATUS)
    case.write(STATUS, 0xFFFF)
    case.read(STATUS)
    case.finish()
    return case


def case_late():
    case = Case("late", 14)
    scene = Scene(case.rng)
    case.setup(bins=every(8), scale=1)
    case.chirp(scene.chirp())
    case.chirp(scene.chirp())

    # cut about 2,000 cycles into the set drain
    case.chirp(scene.chirp(), hooks={(100, 0): lambda: case.read(STATUS)}, stop=(250, 0))
    case.chirp(scene.chirp(), hooks={AFTER_BIN0: [lambda: case.read(STATUS),
                                                   lambda: case.write(STATUS, 4),
                                                   lambda: case.read(STATUS),
                                                   case.read_weights]})
    for _ in range(4):
        case.chirp(scene.chirp(), hooks=weights_hook(case))
    case.finish()
    return case


def case_frame():
    case = Case("frame", 15)
    scene = Scene(case.rng, interferer=0.25)
    marked = every(8)
    case.setup(bins=marked, scale=1, forget=FORGET_090)
    case.chirp(scene.chirp())
    case.chirp(scene.chirp())

    # frame start while the array drains the first set
    case.chirp(scene.chirp(), hooks={(100, 0): [lambda: case.write(CTRL, ENABLE | FRAME_START),
                                                lambda: case.write(DIAG_LOAD, 0x0200),
                                                lambda: case.read(CTRL)]})
    case.chirp(scene.chirp(), hooks={AFTER_BIN0: [lambda: case.read(CTRL), case.read_weights]})
    case.chirp(scene.chirp(), hooks=weights_hook(case))

    # chirp 6 trains on bins 4 mod 8, which are zero in chirps 5 and 6, so the set drained in chirp 7 holds
    # zero snapshots and must leave the weights as they were
    shifted = every(8, 4)
    case.chirp(scene.chirp(zero_bins=shifted), hooks={AFTER_BIN0: [case.read_weights, lambda: case.read(STATUS)],
                                                     (200, 0): lambda: case.set_mask(shifted)})
    case.chirp(scene.chirp(zero_bins=shifted), hooks={AFTER_BIN0: [case.read_weights, lambda: case.read(STATUS)],
                                                     (200, 0): lambda: case.set_mask(marked)})
    case.write(FORGET, FORGET_099)
    case.chirp(scene.chirp(), hooks=weights_hook(case))
    case.chirp(scene.chirp(), hooks=weights_hook(case))
    case.chirp(scene.chirp(), hooks=weights_hook(case))
    case.read(FORGET)
    case.finish()
    return case


def case_depth():
    case = Case("depth", 16)
    scene = Scene(case.rng, interferer=0.25, noise=0.0025)
    case.setup(bins=every(8), scale=1, forget=FORGET_099)
    for n in range(10):
        case.chirp(scene.chirp(), hooks=weights_hook(case) if n in (3, 4, 9) else None)
    case.finish()
    return case


def case_o1():
    case = Case("o1", 17)
    case.setup(bins=every(8), scale=0, diag_load=0, forget=FORGET_099)
    half = (16384, 16384)
    full = 32000
    rotations = [(1, 0), (-1, 0), (0, 1), (0, -1)]

    def chirp_samples():
        samples = []
        for b in range(model.BINS):
            sign = 1 if case.rng.random() < 0.5 else -1
            base = (sign * full, sign * full)
            row = []
            for c in range(model.CHANNELS):
                turn = rotations[c]
                row.append(model.cmul(turn, base))
            samples.append(row)
        samples[0] = [half] * model.CHANNELS
        return samples

    for n in range(5):
        case.chirp(chirp_samples(), hooks=weights_hook(case) if n >= 2 else None)
    case.finish()
    return case


def case_deadchan():
    case = Case("deadchan", 18)
    scene = Scene(case.rng, dead=(3,))
    case.setup(bins=every(8), scale=1, diag_load=0)
    for n in range(6):
        case.chirp(scene.chirp(), hooks=weights_hook(case) if n >= 2 else None)
    case.finish()
    return case


def case_reset_clk():
    case = Case("reset_clk", 19)
    scene = Scene(case.rng, clutter=0.05)
    case.setup(bins=every(8), scale=1)
    for n in range(3):
        case.chirp(scene.chirp())
    case.chirp(scene.chirp(), hooks={AFTER_BIN0: case.read_weights}, stop=(200, 1))
    case.reset(10)

    # first access right after the release
    case.write(CTRL, ENABLE)
    case.read(CTRL)
    case.read(STATUS)
    case.read_weights()
    case.set_mask(every(8, 4))
    case.write(SCALE, 1)
    for n in range(4):
        case.chirp(scene.chirp(), hooks=weights_hook(case))
    case.finish()
    return case


def case_reset_cfg():
    case = Case("reset_cfg", 20, gaps=True)
    scene = Scene(case.rng)
    case.setup(bins=every(8), scale=1)
    for n in range(4):
        case.chirp(scene.chirp(), hooks={AFTER_BIN0: [case.read_weights, lambda: case.read(STATUS)],
                                         (256, 0): lambda: case.read(FORGET)})
    case.finish()
    return case


def case_reset_min():
    case = Case("reset_min", 21)
    scene = Scene(case.rng)
    case.setup(bins=every(8), scale=1)
    for n in range(3):
        case.chirp(scene.chirp())
    case.chirp(scene.chirp(), hooks={AFTER_BIN0: case.read_weights}, stop=(100, 3))
    case.reset(4)
    case.write(CTRL, ENABLE)
    case.read(CTRL)
    case.set_mask(every(8))
    case.write(SCALE, 1)
    for n in range(4):
        case.chirp(scene.chirp(), hooks=weights_hook(case))
    case.finish()
    return case


def case_regs():
    case = Case("regs", 22)

    # reset values
    for address in [0x00, CTRL, FORGET, SCALE, DIAG_LOAD, STATUS]:
        case.read(address)
    for n in range(16):
        case.read(TRAIN_MASK + n)
    for k in range(model.ROWS):
        case.read(WEIGHT + k)

    # read and write back
    patterns = [0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000000, 0x12345678]
    for address in [FORGET, SCALE, DIAG_LOAD]:
        for pattern in patterns:
            case.write(address, pattern)
            case.read(address)
    for n in range(16):
        case.write(TRAIN_MASK + n, 0x01010101 * (n + 1) ^ 0x80000001)
        case.read(TRAIN_MASK + n)

    # every mask word after each write to one of them
    mask_patterns = [
        lambda n: 0xFFFFFFFF,
        lambda n: 0xAAAAAAAA if n % 2 else 0x55555555,
        lambda n: 1 << (2 * n + 1),
        lambda n: 0x00000000,
    ]
    for pattern in mask_patterns:
        for n in range(16):
            case.write(TRAIN_MASK + n, pattern(n))
            for m in range(16):
                case.read(TRAIN_MASK + m)
    case.write(CTRL, 0xFFFFFFFD)
    case.read(CTRL)
    case.write(CTRL, 0)
    case.read(CTRL)

    # read-only and unmapped addresses
    for address in [0x00, 0x20, 0x26]:
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    for address in [0x06, 0x07, 0x0F, 0x27, 0x2F, 0x30, 0x80, 0xFF]:
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    case.write(STATUS, 0xFFFFFFFF)
    case.read(STATUS)
    case.set_mask([])

    # tag error, then W1C with and without the bit
    case.write(CTRL, ENABLE)
    for c in range(model.CHANNELS):
        case.sample(0, c, (1000 * c, -1000 * c))
    case.counts["chirps"] += 1
    case.sample(2, 0, (5, 5))
    case.read(STATUS)
    case.write(STATUS, 0xFFFFFFFE)
    case.read(STATUS)
    case.write(STATUS, 1)
    case.read(STATUS)
    case.idle(1000)
    case.read(STATUS)

    # five chirps with an unclamped forgetting factor and more than TRAIN_MAX training bins
    scene = Scene(case.rng)
    case.write(CTRL, ENABLE | FRAME_START)
    case.read(CTRL)
    case.write(FORGET, 0x1000)
    case.read(FORGET)
    case.write(SCALE, 1)
    case.write(DIAG_LOAD, 0x0100)
    case.set_mask(every(4))
    for n in range(5):
        hooks = weights_hook(case)
        hooks[(300, 0)] = lambda: case.read(STATUS)
        if n == 2:
            hooks[(2, 0)] = [lambda: case.write(STATUS, 2), lambda: case.read(STATUS)]
        if n == 2:
            hooks[(3, 0)] = [lambda: case.write(FORGET, 0xFFFF), lambda: case.read(FORGET)]
        case.chirp(scene.chirp(), hooks=hooks)
    case.finish()
    return case


def half_down(v, k):
    return (v + (1 << (k - 1)) - 1) >> k


def solve_half_down(state, rounding):
    # back-substitution with one of its roundings taking halves down, to find inputs that meet an exact tie
    w = [model.ZERO] * model.ROWS
    for i in range(model.ROWS - 1, -1, -1):
        acc = (state.z[i][0] << 12, state.z[i][1] << 12)
        for j in range(i + 1, model.ROWS):
            acc = model.csub(acc, model.cmul(state.R[i][j], w[j]))
        t = model.crnd(acc, 12)
        if rounding == "acc_re":
            t = (half_down(acc[0], 12), t[1])
        elif rounding == "acc_im":
            t = (t[0], half_down(acc[1], 12))
        t = model.csat16(t)
        if state.g[i] is not None:
            y, e = state.g[i]
            scaled = model.cscale(y, t)
            w[i] = model.crnd(scaled, 20 - e)
            if rounding == "weight_re":
                w[i] = (half_down(scaled[0], 20 - e), w[i][1])
            elif rounding == "weight_im":
                w[i] = (w[i][0], half_down(scaled[1], 20 - e))
            w[i] = model.csat16(w[i])
    return w


TIE_BIN = 100
TIE_ROUNDINGS = ("acc_re", "acc_im", "weight_re", "weight_im")


def case_ties():
    case = Case("ties", 23)
    scene = Scene(case.rng)

    def random_samples():
        return [tuple(int(v) for v in case.rng.integers(-16384, 16384, 2)) for _ in range(model.CHANNELS)]

    # one training bin, so that each set is one snapshot chosen to meet a tie
    state = model.frame_reload(model.DIAG_LOAD_RESET)
    previous = random_samples()
    tie_bin = [previous]
    case.ties = []
    for rounding in TIE_ROUNDINGS:
        while True:
            current = random_samples()
            trial = model.process_set(state, [current + previous], model.FORGET_RESET, model.SCALE_RESET)
            weights = model.back_substitute(trial)
            if solve_half_down(trial, rounding) != weights:
                break
        case.ties.append((rounding, weights))
        state = trial
        previous = current
        tie_bin.append(current)

    case.reset(10)
    case.setup(bins=[TIE_BIN])
    chirps = len(tie_bin) + 2
    case.applied = []
    for n in range(chirps):
        samples = scene.chirp()
        if n < len(tie_bin):
            samples[TIE_BIN] = list(tie_bin[n])
        hooks = None
        if n >= 3:
            hooks = {AFTER_BIN0: [case.read_weights, lambda: case.applied.append(list(case.model.active))]}
        case.chirp(samples, hooks=hooks)
    case.finish()
    return case


CASES = [
    case_workload,
    case_backpressure,
    case_tagerr,
    case_late,
    case_frame,
    case_depth,
    case_o1,
    case_deadchan,
    case_reset_clk,
    case_reset_cfg,
    case_reset_min,
    case_regs,
    case_ties,
]


def sanity(case):
    state = case.model
    if case.name == "depth":
        worst = min(case.chirp_depths[4:])
        assert worst >= 30.0, f"depth case reaches only {worst:.1f} dB"
    if case.name == "deadchan":
        weights = [model.unpack(w) for w in state.weight_words()]
        assert weights[2] == model.ZERO and weights[6] == model.ZERO
        assert all(weights[k] != model.ZERO for k in (0, 1, 3, 4, 5))
    if case.name == "o1":
        parts = [v for row in state.array.R for element in row for v in element]
        assert max(parts) == 32767 and min(parts) == -32768
    if case.name == "late":
        assert any(word >> 92 == OP_READ and (word >> 80) & 0xFF == STATUS and (word >> 34) & 1 and word & 4
                   for word in case.stim), "late case never reads STATUS.LATE as a certain 1"
    if case.name == "ties":
        assert [weights for _, weights in case.ties] == case.applied, "ties case applies other weights than searched"


def render(case):
    stim = "".join(f"{word:024x}\n" for word in case.stim)
    expected = "".join(f"{word:016x}\n" for word in case.expected)
    return stim, expected


def readme(cases, rot_mults, train_max):
    lines = [
        ".. generated by model/gen_cases.py, regenerate with python3 model/gen_cases.py",
        "",
        "Test cases",
        "==========",
        "",
        "Every file in this folder is written by model/gen_cases.py from the reference model",
        "model/stap_model.py. The formats and the purpose of each case are given in the test",
        f"vectors chapter of the documentation. These files were generated for ROT_MULTS = {rot_mults}",
        f"(TRAIN_MAX = {train_max}).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - chirps",
        "     - samples",
        "     - outputs",
        "     - writes",
        "     - reads",
        "     - resets",
    ]
    for case in cases:
        lines.append(f"   * - {case.name}")
        for key in ("chirps", "samples", "outputs", "writes", "reads", "resets"):
            lines.append(f"     - {case.counts[key]}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write the testbench vectors into tests/cases")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    parser.add_argument("--only", nargs="*", help="case names")
    parser.add_argument("--rot-mults", type=int, choices=(4, 5, 6),
                        help="ROT_MULTS of the build, instead of the value in rtl/stap_pkg.sv")
    parser.add_argument("--out", help="folder for the files, instead of tests/cases")
    args = parser.parse_args()

    names = [build.__name__[len("case_"):] for build in CASES]
    unknown = sorted(set(args.only or ()) - set(names))
    if unknown:
        print("no such case: " + " ".join(unknown))
        return 1

    rot_mults = model.read_rot_mults() if args.rot_mults is None else args.rot_mults
    Case.rot_mults = rot_mults
    folder = args.out or CASES_DIR

    files = {}
    cases = []
    for name, build in zip(names, CASES):
        if args.only and name not in args.only:
            continue
        case = build()
        sanity(case)
        cases.append(case)
        stim, expected = render(case)
        files[f"{case.name}.stim"] = stim
        files[f"{case.name}.exp"] = expected

    if not args.only:
        files["README.rst"] = readme(cases, rot_mults, model.train_max_for(rot_mults))

    differences = []
    for file_name, text in files.items():
        path = os.path.join(folder, file_name)
        if args.check:
            current = open(path).read() if os.path.exists(path) else None
            if current != text:
                differences.append(file_name)
        else:
            os.makedirs(folder, exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)

    if args.check:
        if differences:
            print("differ from the model: " + " ".join(differences))
            return 1
        print(f"{len(files)} files match")
        return 0

    for case in cases:
        counts = " ".join(f"{key} {value}" for key, value in case.counts.items())
        print(f"{case.name}: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
