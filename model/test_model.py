import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stap_model as m

FORGET_090 = 0xE666
FORGET_099 = 0xFD71


def to_complex(v, fraction=12):
    return complex(v[0], v[1]) / (1 << fraction)


def sample(z):
    return (int(round(z.real * 32768)), int(round(z.imag * 32768)))


def snapshot(cur, prev=(0, 0, 0, 0)):
    return [sample(z) for z in list(cur) + list(prev)]


def random_samples(rng, count, amplitude):
    return amplitude * (rng.standard_normal(count) + 1j * rng.standard_normal(count)) / np.sqrt(2)


def float_weights(snapshots, forget, scale, diag_load, dead=()):
    lam = m.clamp_forget(forget) / 65536.0
    phi = np.eye(m.ROWS, dtype=complex) * (diag_load / 4096.0) ** 2
    cross = np.zeros(m.ROWS, dtype=complex)
    for snap in snapshots:
        x = np.array([to_complex(v) for v in m.array_input(snap, scale)])
        phi = lam * phi + np.outer(np.conj(x[:m.ROWS]), x[:m.ROWS])
        cross = lam * cross + np.conj(x[:m.ROWS]) * x[m.ROWS]
    live = [k for k in range(m.ROWS) if k not in dead]
    w = np.zeros(m.ROWS, dtype=complex)
    w[live] = np.linalg.solve(phi[np.ix_(live, live)], cross[live])
    return w


def fixed_weights(weights):
    return np.array([to_complex(w) for w in weights])


# arithmetic primitives

def test_rounding_and_saturation():
    assert m.rnd(3, 1) == 2
    assert m.rnd(-3, 1) == -1
    assert m.rnd(-5, 2) == -1
    assert m.sat16(40000) == 32767
    assert m.sat16(-40000) == -32768
    assert m.usat(-1, 16) == 0
    assert m.usat(1 << 20, 16) == 65535


def test_table_ends_and_no_ties():
    assert m.TABLE[32] == 131072
    assert m.TABLE[128] == 65536
    for k in range(32, 129):
        fraction = (65536.0 * np.sqrt(128.0 / k)) % 1.0
        assert abs(fraction - 0.5) > 1e-6


def test_inverse_sqrt_accuracy():
    rng = np.random.default_rng(1)
    for value in list(rng.integers(1, 1 << 32, 2000)) + [1, 2, 3, (1 << 32) - 1, 1 << 30]:
        value = int(value)
        y, e, _ = m.inverse_sqrt(value)
        exact = 1.0 / np.sqrt(value / 2.0 ** 24)
        assert abs(y * 2.0 ** (e - 20) / exact - 1.0) < 2e-4


# O1: three- and four-multiplication products

def test_three_and_four_multiplications_agree_on_extremes():
    edges = [-32768, -32767, -23170, -1, 0, 1, 2048, 16384, 23170, 32767]
    for pr in edges:
        for pi in edges:
            for qr in edges:
                for qi in edges:
                    assert m.cmul3((pr, pi), (qr, qi)) == m.cmul((pr, pi), (qr, qi))


def o1_snapshots():
    half = (16384, 16384)
    snapshots = [[half] * 8]
    rng = np.random.default_rng(2)
    turns = [(1, 0), (-1, 0), (0, 1), (0, -1)]
    for _ in range(63):
        sign = 1 if rng.random() < 0.5 else -1
        base = (sign * 32000, sign * 32000)
        cur = [m.cmul(turns[c], base) for c in range(4)]
        prev = [(int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))) for _ in range(4)]
        snapshots.append(cur + prev)
    return snapshots


def test_three_and_four_multiplications_agree_through_a_set():
    wide_sums = []

    def counting_cmul3(p, q):
        for v in (p[0] + p[1], q[1] - q[0], q[0] + q[1]):
            if not m.fits(v, 16):
                wide_sums.append(v)
        return m.cmul3(p, q)

    start = m.frame_reload(0)
    snapshots = o1_snapshots()

    # first snapshot 0.5 + j0.5 into an empty R gives |s| = 1
    lam = m.clamp_forget(FORGET_099)
    x = m.array_input(snapshots[0], 0)
    assert x[0] == (2048, 2048)
    rotation, _, _, _ = m.boundary(0, 0, 0, x[0], lam, m.sqrt_forget(lam))
    assert abs(abs(to_complex(rotation.s, 15)) - 1.0) < 1e-3
    assert rotation.s[0] + rotation.s[1] > 32767

    four = m.process_set(start, snapshots, FORGET_099, 0, product=m.cmul)
    three = m.process_set(start, snapshots, FORGET_099, 0, product=counting_cmul3)
    assert three == four
    assert m.back_substitute(three) == m.back_substitute(four)
    assert max(wide_sums) > 32767 and min(wide_sums) < -32768

    parts = [v for row in four.R for element in row for v in element]
    assert max(parts) == 32767 and min(parts) == -32768


# E4: identity rotation with a dead channel and no diagonal load

def test_identity_rotation_keeps_lower_rows_adapting():
    rng = np.random.default_rng(3)
    snapshots = []
    for _ in range(64):
        cur = random_samples(rng, 4, 0.2)
        prev = random_samples(rng, 4, 0.2)
        cur[3] = 0
        prev[3] = 0
        cur[0] = 0.5 * cur[1] - 0.3j * prev[0] + 0.4 * prev[2] + 0.2 * cur[2]
        snapshots.append(snapshot(cur, prev))

    state = m.process_set(m.frame_reload(0), snapshots, FORGET_099, 1)
    assert state.r[2] == 0 and state.g[2] is None
    assert state.r[6] == 0 and state.g[6] is None
    for row in (3, 4, 5):
        assert state.r[row] > 0

    weights = fixed_weights(m.back_substitute(state))
    reference = float_weights(snapshots, FORGET_099, 1, 0, dead=(2, 6))
    assert weights[2] == 0 and weights[6] == 0
    assert abs(weights[3] - (-0.3j)) < 0.02
    assert abs(weights[5] - 0.4) < 0.02
    assert np.max(np.abs(weights - reference)) < 0.01


# kept term: FORGET changed between sets, then zero snapshots

def test_forget_change_with_zero_snapshots_keeps_weight():
    rng = np.random.default_rng(4)
    trained = []
    for _ in range(64):
        value = 0.25 * np.exp(2j * np.pi * rng.random())
        trained.append(snapshot([value, value, 0, 0]))
    state = m.process_set(m.frame_reload(0x0080), trained, FORGET_090, 0)
    before = fixed_weights(m.back_substitute(state))
    assert abs(before[0] - 1.0) <= 4 / 4096

    # rounding of cl and of r moves w by a few LSBs over a set, a kept old factor by about 10 %
    zeros = [[m.ZERO] * 8 for _ in range(64)]
    state = m.process_set(state, zeros, FORGET_099, 0)
    after = fixed_weights(m.back_substitute(state))
    assert abs(after[0] - 1.0) < 0.005


# fixed point against floating-point least squares

# the tolerance grows with SCALE because c and cl come from r, which holds about 600 LSBs at SCALE 3
@pytest.mark.parametrize("scale, tolerance", [(1, 0.01), (3, 0.03)])
def test_weights_match_float_least_squares(scale, tolerance):
    rng = np.random.default_rng(5 + scale)
    truth = random_samples(rng, 7, 0.6)
    state = m.frame_reload(0x0080)
    snapshots = []
    for _ in range(4):
        batch = []
        for _ in range(64):
            aux = random_samples(rng, 7, 0.12)
            reference = np.dot(truth, aux) + random_samples(rng, 1, 0.002)[0]
            cur = [reference, aux[0], aux[1], aux[2]]
            batch.append(snapshot(cur, aux[3:]))
        state = m.process_set(state, batch, FORGET_099, scale)
        snapshots += batch
    weights = fixed_weights(m.back_substitute(state))
    reference = float_weights(snapshots, FORGET_099, scale, 0x0080)
    assert np.max(np.abs(weights - reference)) < tolerance
    assert np.max(np.abs(weights - truth)) < tolerance + 0.01


# O2: reference equal to j times auxiliary 0

def test_single_interferer_gives_w_j_and_cancels():
    rng = np.random.default_rng(6)
    snapshots = []
    for _ in range(64):
        interferer = 0.25 * np.exp(2j * np.pi * rng.random())
        noise = random_samples(rng, 8, 0.0005)
        cur = [1j * interferer + noise[0], interferer + noise[1], noise[2], noise[3]]
        snapshots.append(snapshot(cur, noise[4:]))
    state = m.process_set(m.frame_reload(0x0080), snapshots, FORGET_099, 1)
    weights = m.back_substitute(state)
    assert abs(to_complex(weights[0]) - 1j) < 0.01

    reference_power = 0.0
    output_power = 0.0
    for _ in range(256):
        interferer = 0.25 * np.exp(2j * np.pi * rng.random())
        samples = snapshot([1j * interferer, interferer, 0, 0])
        y = to_complex(m.cancel(samples, weights), 15)
        reference_power += abs(1j * interferer) ** 2
        output_power += abs(y) ** 2
    assert 10 * np.log10(reference_power / output_power) > 40


# chirp-level behaviour

def start(stap):
    stap.write(0x01, 1)
    for n in range(16):
        stap.write(0x10 + n, 0x01010101)


def send_chirp(stap, rng, stop=None, amplitude=0.2):
    outputs = []
    for b in range(m.BINS):
        for c in range(m.CHANNELS):
            if stop == (b, c):
                return outputs
            value = sample(random_samples(rng, 1, amplitude)[0])
            outputs += stap.sample(b, c, m.pack(value))
    return outputs


def test_register_reset_values():
    stap = m.Stap(rot_mults=5)
    expected = {0x00: 0x53544150, 0x01: 0x2, 0x02: 0xFD71, 0x03: 3, 0x04: 0x80, 0x05: 0, 0x10: 0, 0x20: 0, 0x30: 0}
    for address, value in expected.items():
        assert stap.read(address) == (value, 0xFFFFFFFF)


def test_forget_reads_back_unclamped():
    stap = m.Stap(rot_mults=5)
    stap.write(0x02, 0xABCD0010)
    assert stap.read(0x02)[0] == 0x0010
    assert m.clamp_forget(0x0010) == 0xE000
    assert m.clamp_forget(0xFFFF) == 0xFF00


def test_tag_error_and_w1c():
    stap = m.Stap(rot_mults=5)
    stap.write(0x01, 1)
    for c in range(4):
        stap.sample(0, c, 0)
    assert stap.sample(1, 1, 0) == []
    assert stap.read(0x05)[0] & 1
    assert stap.sample(5, 2, 0) == []
    stap.write(0x05, 0xFFFFFFFE)
    assert stap.read(0x05)[0] & 1
    stap.write(0x05, 1)
    assert stap.read(0x05)[0] == 1 << 16


def test_weights_apply_from_third_chirp_of_frame():
    rng = np.random.default_rng(7)
    stap = m.Stap(rot_mults=5)
    start(stap)
    for n in range(4):
        send_chirp(stap, rng)
        zero = all(w == 0 for w in stap.weight_words())
        assert zero == (n < 3)


def test_chirp_after_cut_chirp_stores_no_training():
    rng = np.random.default_rng(8)
    stap = m.Stap(rot_mults=5)
    start(stap)
    send_chirp(stap, rng)
    send_chirp(stap, rng)
    send_chirp(stap, rng, stop=(300, 2))
    sets_before = stap.sets_started
    outputs = send_chirp(stap, rng)
    assert len(outputs) == m.BINS
    assert stap.last_complete and stap.last_set == []

    # the next chirp start drains nothing, and its own snapshots train again
    send_chirp(stap, rng, stop=(1, 0))
    assert stap.sets_started == sets_before
    assert stap.chirp.previous_present


def test_cut_chirp_bin_gives_no_output_and_tag_error_is_sticky():
    rng = np.random.default_rng(9)
    stap = m.Stap(rot_mults=5)
    start(stap)
    outputs = send_chirp(stap, rng, stop=(10, 2))
    assert [o[0] for o in outputs] == list(range(10))
    outputs = send_chirp(stap, rng)
    assert len(outputs) == m.BINS and outputs[-1][1]
    assert stap.read(0x05)[0] & 1 == 0


def test_train_max_overflow():
    rng = np.random.default_rng(10)
    stap = m.Stap(rot_mults=4)
    start(stap)
    send_chirp(stap, rng)
    send_chirp(stap, rng)
    value, known = stap.read(0x05)
    assert known & 2 and value & 2
    assert len(stap.last_set) == 42


def test_vector_format():
    import gen_cases
    case = gen_cases.case_regs()
    stim, expected = gen_cases.render(case)
    stim_lines = stim.split("\n")[:-1]
    expected_lines = expected.split("\n")[:-1]
    assert all(len(line) == 24 for line in stim_lines)
    assert all(len(line) == 16 for line in expected_lines)
    assert int(stim_lines[-1], 16) == 0 and int(expected_lines[-1], 16) == 0
    assert {int(line[0], 16) for line in stim_lines} <= {0, 1, 2, 3, 4, 5, 6}
    assert sum(1 for line in expected_lines if line[0] == "1") == case.counts["outputs"]
