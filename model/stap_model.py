import copy
import math
import os
import re
from dataclasses import dataclass

ROWS = 7
BINS = 512
CHANNELS = 4

ID_VALUE = 0x53544150
FORGET_RESET = 0xFD71
SCALE_RESET = 3
DIAG_LOAD_RESET = 0x0080
FORGET_MIN = 0xE000
FORGET_MAX = 0xFF00

# cycle bounds used only to decide whether a busy or late bit is certain
SET_CYCLES_MAX = 3934
RELOAD_CYCLES_MAX = 500
ACCESS_CYCLES_MAX = 200
DRAIN_CYCLES_MAX = 400

ZERO = (0, 0)


def read_rot_mults(root=None):
    if root is None:
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    path = os.path.join(root, "rtl", "stap_pkg.sv")
    if os.path.exists(path):
        with open(path) as handle:
            match = re.search(r"(?:local)?parameter\s+(?:int\s+)?ROT_MULTS\s*=\s*(\d+)", handle.read())
        if match:
            return int(match.group(1))
    return 5


def train_max_for(rot_mults):
    return 64 if rot_mults >= 5 else 42


# rounding and saturation

def rnd(v, k):
    return (v + (1 << (k - 1))) >> k


def sat16(v):
    return min(max(v, -32768), 32767)


def usat(v, n):
    return min(max(v, 0), (1 << n) - 1)


def crnd(v, k):
    return (rnd(v[0], k), rnd(v[1], k))


def csat16(v):
    return (sat16(v[0]), sat16(v[1]))


# complex integers as (re, im)

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def conj(a):
    return (a[0], -a[1])


def cscale(k, a):
    return (k * a[0], k * a[1])


def cmul(p, q):
    return (p[0] * q[0] - p[1] * q[1], p[0] * q[1] + p[1] * q[0])


def fits(v, bits):
    return -(1 << (bits - 1)) <= v < (1 << (bits - 1))


def cmul3(p, q):
    # p is the rotation parameter, whose part sum comes precomputed
    parameter_sum = p[0] + p[1]
    data_difference = q[1] - q[0]
    data_sum = q[0] + q[1]
    assert fits(parameter_sum, 17) and fits(data_difference, 17) and fits(data_sum, 17)
    k1 = q[0] * parameter_sum
    k2 = p[0] * data_difference
    k3 = p[1] * data_sum
    return (k1 - k3, k1 + k2)


def pack(v):
    return ((v[0] & 0xFFFF) << 16) | (v[1] & 0xFFFF)


def signed16(v):
    return v - 0x10000 if v & 0x8000 else v


def unpack(word):
    return (signed16((word >> 16) & 0xFFFF), signed16(word & 0xFFFF))


# inverse square root table

def table_value(k):
    return int(math.floor(65536.0 * math.sqrt(128.0 / k) + 0.5))


TABLE = {k: table_value(k) for k in range(32, 129)}


def inverse_sqrt(a):
    p = 32 - a.bit_length()
    p2 = p & ~1
    e = p2 // 2
    m = a << p2
    k = m >> 25
    f = (m >> 9) & 0xFFFF
    y = min(TABLE[k] - rnd((TABLE[k] - TABLE[k + 1]) * f, 16), (1 << 17) - 1)
    return y, e, m


# array

@dataclass
class Rotation:
    c: int
    cl: int
    s: tuple
    sl_s: tuple


@dataclass
class ArrayState:
    R: list
    z: list
    a: list
    r: list
    g: list

    def copy(self):
        return copy.deepcopy(self)


def clamp_forget(forget):
    return min(max(forget, FORGET_MIN), FORGET_MAX)


def sqrt_forget(lam):
    return math.isqrt(lam << 16)


def frame_reload(diag_load):
    state = ArrayState(
        R=[[ZERO] * ROWS for _ in range(ROWS)],
        z=[ZERO] * ROWS,
        a=[diag_load * diag_load] * ROWS,
        r=[0] * ROWS,
        g=[None] * ROWS,
    )
    if diag_load:
        y, e, m = inverse_sqrt(diag_load * diag_load)
        state.r = [usat(rnd((m >> 16) * y, 16), 17)] * ROWS
        state.g = [(y, e)] * ROWS
    return state


def boundary(a, r, er, xb, lam, sl):
    la = rnd(lam * a, 16)
    lr1 = rnd(sl * r, 16)
    lr2 = rnd(lam * r, 16)
    xl = crnd(cscale(sl, xb), 16)
    total = usat(la + xb[0] * xb[0] + xb[1] * xb[1], 32)

    if total == 0:
        return Rotation(32768, rnd(sl, 1), ZERO, ZERO), 0, 0, None

    y, e, m = inverse_sqrt(total)
    r_new = usat(rnd((m >> 16) * y, 16), 17)
    c = usat(rnd(lr1 * y, 17 + er - e), 16)
    cl = usat(rnd(lr2 * y, 17 + er - e), 16)
    s = csat16(crnd(cscale(y, xb), 17 - e))
    sl_s = csat16(crnd(cscale(y, xl), 17 - e))
    return Rotation(c, cl, s, sl_s), total, r_new, (y, e)


def rotate(rotation, m, xj, product=cmul):
    x_out = csat16(crnd(csub(cscale(rotation.c, xj), product(rotation.sl_s, m)), 15))
    m_out = csat16(crnd(cadd(cscale(rotation.cl, m), product(conj(rotation.s), xj)), 15))
    return x_out, m_out


def array_input(snapshot, scale):
    order = (1, 2, 3, 4, 5, 6, 7, 0)
    return [crnd(snapshot[n], 3 + scale) for n in order]


def process_set(state, snapshots, forget, scale, product=cmul):
    lam = clamp_forget(forget)
    sl = sqrt_forget(lam)
    state = state.copy()

    for snapshot in snapshots:
        x = array_input(snapshot, scale)
        for i in range(ROWS):
            er = state.g[i][1] if state.g[i] is not None else 0
            rotation, state.a[i], state.r[i], state.g[i] = boundary(state.a[i], state.r[i], er, x[i], lam, sl)
            below = list(x)
            for j in range(i + 1, ROWS):
                below[j], state.R[i][j] = rotate(rotation, state.R[i][j], x[j], product)
            below[ROWS], state.z[i] = rotate(rotation, state.z[i], x[ROWS], product)
            x = below
    return state


def back_substitute(state):
    w = [ZERO] * ROWS
    for i in range(ROWS - 1, -1, -1):
        acc = (state.z[i][0] << 12, state.z[i][1] << 12)
        for j in range(i + 1, ROWS):
            acc = csub(acc, cmul(state.R[i][j], w[j]))
        t = csat16(crnd(acc, 12))
        if state.g[i] is not None:
            y, e = state.g[i]
            w[i] = csat16(crnd(cscale(y, t), 20 - e))
    return w


def cancel(samples, weights):
    acc = (samples[0][0] << 12, samples[0][1] << 12)
    for k, x in enumerate(samples[1:]):
        acc = csub(acc, cmul(weights[k], x))
    return csat16(crnd(acc, 12))


# chirp-level model

class Chirp:
    def __init__(self, forget, scale, diag_load, mask, frame):
        self.forget = forget
        self.scale = scale
        self.diag_load = diag_load
        self.mask = list(mask)
        self.frame = frame
        self.previous_present = False
        self.stored = []
        self.marked_seen = 0
        self.marked = False
        self.bin_samples = []
        self.expected = (0, 0)


class Stap:
    def __init__(self, rot_mults=None, gaps=False):
        self.rot_mults = read_rot_mults() if rot_mults is None else rot_mults
        self.train_max = train_max_for(self.rot_mults)
        self.rotation_cycles = 2 if self.rot_mults >= 5 else 3
        self.gaps = gaps
        self.time_low = 0
        self.time_high = 0
        self.chirp_buffer = {}
        self.sets_started = 0
        self.reset_state()

    def reset_state(self):
        self.enable = 0
        self.frame_armed = True
        self.forget = FORGET_RESET
        self.scale = SCALE_RESET
        self.diag_load = DIAG_LOAD_RESET
        self.masks = [0] * 16
        self.tag_error = 0
        self.overflow = 0
        self.late = 0
        self.chirp_count = 0
        self.array = None
        self.active = [ZERO] * ROWS
        self.pending = None
        self.busy = None
        self.chirp = None
        self.last_complete = False
        self.last_set = []

    # time bounds

    def advance(self, low, high):
        self.time_low += low
        self.time_high += high

    def busy_bits(self):
        if self.busy is None:
            return 0, 0
        kind, start_low, start_high, minimum = self.busy
        elapsed_low = self.time_low - start_low
        elapsed_high = self.time_high - start_high
        if kind == "reload":
            state = 0 if elapsed_low > RELOAD_CYCLES_MAX else None
            return state, 0
        if elapsed_low > SET_CYCLES_MAX:
            return 0, 0
        if not self.gaps and elapsed_high + 16 < minimum:
            return 1, 0
        return None, None

    # register port

    def write(self, address, data):
        self.advance(2, ACCESS_CYCLES_MAX)
        data &= 0xFFFFFFFF
        if address == 0x01:
            self.enable = data & 1
            if data & 2:
                self.frame_armed = True
        elif address == 0x02:
            self.forget = data & 0xFFFF
        elif address == 0x03:
            self.scale = data & 7
        elif address == 0x04:
            self.diag_load = data & 0xFFFF
        elif address == 0x05:
            if data & 1:
                self.tag_error = 0
            if data & 2:
                self.overflow = 0
            if data & 4:
                self.late = 0
        elif 0x10 <= address <= 0x1F:
            self.masks[address - 0x10] = data

    def read(self, address):
        # value and the mask of its certain bits
        self.advance(2, ACCESS_CYCLES_MAX)
        known = 0xFFFFFFFF
        if address == 0x00:
            value = ID_VALUE
        elif address == 0x01:
            value = self.enable | (int(self.frame_armed) << 1)
        elif address == 0x02:
            value = self.forget
        elif address == 0x03:
            value = self.scale
        elif address == 0x04:
            value = self.diag_load
        elif address == 0x05:
            value = self.tag_error | (self.overflow << 1) | (self.chirp_count << 16)
            if self.late is None:
                known &= ~4
            else:
                value |= self.late << 2
            array_busy, weight_busy = self.busy_bits()
            for bit, state in ((4, array_busy), (5, weight_busy)):
                if state is None:
                    known &= ~(1 << bit)
                else:
                    value |= state << bit
        elif 0x10 <= address <= 0x1F:
            value = self.masks[address - 0x10]
        elif 0x20 <= address <= 0x26:
            value = pack(self.active[address - 0x20])
        else:
            value = 0
        return value, known

    def weight_words(self):
        return [pack(w) for w in self.active]

    # other events

    def idle(self, cycles):
        self.advance(cycles, cycles + 4)

    def drain(self):
        self.advance(0, DRAIN_CYCLES_MAX)

    def reset(self, cycles):
        self.advance(cycles + 2, cycles + 12)
        self.reset_state()

    # sample stream

    def sample(self, bin_number, channel, word):
        assert self.enable, "sample offered while CTRL.ENABLE is 0"
        self.advance(2, 2)
        value = unpack(word)

        if bin_number == 0 and channel == 0:
            if self.chirp is not None:
                self.end_chirp(False)
            self.start_chirp()
        elif self.chirp is None:
            return []
        elif (bin_number, channel) != self.chirp.expected:
            self.tag_error = 1
            self.end_chirp(False)
            return []

        return self.take(bin_number, channel, value)

    def end_chirp(self, complete):
        self.last_complete = complete
        self.last_set = self.chirp.stored if complete else []
        self.chirp = None

    def start_chirp(self):
        frame = self.frame_armed
        self.frame_armed = False
        chirp = Chirp(self.forget, self.scale, self.diag_load, self.masks, frame)
        self.chirp_count = (self.chirp_count + 1) & 0xFFFF

        array_busy, weight_busy = self.busy_bits()
        if array_busy == 1 or weight_busy == 1:
            self.late = 1
        elif (array_busy is None or weight_busy is None) and self.late != 1:
            self.late = None

        if frame:
            self.array = frame_reload(chirp.diag_load)
            self.active = [ZERO] * ROWS
            self.pending = None
            self.busy = ("reload", self.time_low, self.time_high, 0)
        else:
            if self.last_complete and self.pending is not None:
                self.active = self.pending
                self.pending = None
            if self.last_complete and self.last_set:
                self.array = process_set(self.array, self.last_set, chirp.forget, chirp.scale)
                self.pending = back_substitute(self.array)
                self.sets_started += 1
                minimum = len(self.last_set) * 28 * self.rotation_cycles
                self.busy = ("set", self.time_low, self.time_high, minimum)
            chirp.previous_present = self.last_complete

        self.last_set = []
        self.chirp = chirp

    def take(self, bin_number, channel, value):
        chirp = self.chirp
        if channel == 0:
            chirp.bin_samples = []
            chirp.marked = bool((chirp.mask[bin_number >> 5] >> (bin_number & 31)) & 1)
            if chirp.marked:
                chirp.marked_seen += 1
                if chirp.marked_seen > self.train_max and chirp.previous_present:
                    self.overflow = 1

        previous = ZERO
        if chirp.previous_present:
            previous = self.chirp_buffer[(bin_number, channel)]
        self.chirp_buffer[(bin_number, channel)] = value
        chirp.bin_samples.append((value, previous))

        if channel < 3:
            chirp.expected = (bin_number, channel + 1)
            return []

        chirp.expected = (bin_number + 1, 0)
        snapshot = [s[0] for s in chirp.bin_samples] + [s[1] for s in chirp.bin_samples]
        output = cancel(snapshot, self.active)
        if chirp.marked and chirp.previous_present and chirp.marked_seen <= self.train_max:
            chirp.stored.append(snapshot)
        if bin_number == BINS - 1:
            self.end_chirp(True)
        return [(bin_number, bin_number == BINS - 1, pack(output))]
