import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import stimulus as st
from model import tansy_model as tm


def complex_of(pair, scale=1.0):
    return complex(pair[0], pair[1]) / scale


def run_once(seed, amplifier, configuration=tm.Configuration(), shape=st.Composite(), state=tm.State()):
    rng = np.random.default_rng(seed)
    tx, fb = st.captures(rng, state, amplifier, shape)
    return tm.update(tx, fb, configuration, state)


# INTEGER HELPERS
def test_rnd_ties_and_negatives():
    assert tm.rnd(3, 1) == 2
    assert tm.rnd(-3, 1) == -2
    assert tm.rnd(1, 1) == 1
    assert tm.rnd(-1, 1) == -1
    assert tm.rnd(5, 2) == 1
    assert tm.rnd(6, 2) == 2
    assert tm.rnd(-6, 2) == -2
    assert tm.rnd(-5, 2) == -1
    assert tm.rnd(-7, 2) == -2
    assert tm.rnd(32767, 4) == 2048
    assert tm.rnd(-32768, 4) == -2048
    assert tm.rnd(-3, 0) == -3
    assert tm.rnd(-3, -2) == -12


def test_sat():
    assert tm.sat(2048, 12) == 2047
    assert tm.sat(-2049, 12) == -2048
    assert tm.sat(-2048, 12) == -2048
    assert tm.sat(1 << 40, 24) == (1 << 23) - 1


def test_rdiv_ties_and_signs():
    assert tm.rdiv(5, 2) == 3
    assert tm.rdiv(-5, 2) == -3
    assert tm.rdiv(5, -2) == -3
    assert tm.rdiv(-5, -2) == 3
    assert tm.rdiv(7, 2) == 4
    assert tm.rdiv(1, 3) == 0
    assert tm.rdiv(2, 3) == 1
    assert tm.rdiv(-2, 3) == -1
    assert tm.rdiv(0, -7) == 0
    assert tm.rdiv((1 << 62) + 1, 1 << 47) == 1 << 15
    with pytest.raises(ZeroDivisionError):
        tm.rdiv(1, 0)


def test_array_helpers_match_scalars():
    rng = np.random.default_rng(1)
    values = np.concatenate([rng.integers(-(1 << 40), 1 << 40, 2000), np.arange(-40, 41)])
    for k in (-3, 0, 1, 2, 4, 11, 16, 20):
        expected = [tm.rnd(int(v), k) for v in values]
        assert tm.rnd_array(values, k).tolist() == expected
    assert tm.sat_array(values, 24).tolist() == [tm.sat(int(v), 24) for v in values]


def test_width_checks_fail_on_bad_input():
    with pytest.raises(AssertionError):
        tm.check_divider(1 << 63, 3, "numerator too wide")
    with pytest.raises(AssertionError):
        tm.check_divider(5, 1 << 48, "denominator too wide")
    with pytest.raises(AssertionError):
        tm.check_divider(5, -1, "negative denominator")
    minimum = (np.full(2049, -2048), np.full(2049, -2048))
    with pytest.raises(AssertionError):
        tm.accumulate(tm.lane(minimum, minimum))


# OPERANDS
def test_feedback_keeps_twelve_bits():
    rng = np.random.default_rng(2)
    full = (rng.integers(-2048, 2048, 1024), rng.integers(-2048, 2048, 1024))
    low = st.quantize(st.composite(rng, st.Composite(level_dbfs=-30.0))[:1024] / 16, 12)
    for re, im in (full, (low.real.astype(int), low.imag.astype(int))):
        y12 = re + 1j * im
        words = st.fb_words(y12, rng)
        operands = tm.feedback_operands(words)
        assert operands[0].tolist() == list(re)
        assert operands[1].tolist() == list(im)
        for word, r, i in zip(words, re, im):
            assert tm.feedback_operand(word) == (r, i)
    # the low-level capture uses odd values, so its least significant bit survives
    assert np.any(operands[0] % 2 == 1)
    assert -33 < st.dbfs(low, 2048.0) < -27


def test_composite_operand_rounding():
    words = [tm.coefficient_word(v) for v in [(32767, -32768), (8, -8), (7, -7), (-24, 24)]]
    words += [0] * (1024 - len(words))
    x12 = tm.composite_operands(words)
    assert x12[0][:4].tolist() == [2047, 1, 0, -2]
    assert x12[1][:4].tolist() == [-2048, -1, 0, 2]


def test_gain_estimate_at_low_level():
    for delay in (3.0, 3.4):
        amplifier = st.Amplifier(gain=10 ** (-18 / 20) * np.exp(0.9j), delay=delay, snr_db=40.0)
        result = run_once(3, amplifier)
        assert result.error == tm.OK
        assert -31.0 < st.dbfs(result.debug.y_a[0] + 1j * result.debug.y_a[1], 2048.0) < -29.0
        g_est = complex_of(result.debug.g_est, 65536)
        assert abs(g_est * amplifier.gain - 1) < 0.005


# LANES
def test_all_operands_minimum():
    minimum = (np.full(1024, -2048), np.full(1024, -2048))
    p = tm.lane(minimum, minimum)
    assert np.all(p[0] == 1 << 22) and np.all(p[1] == 0)
    total = tm.accumulate(p)
    assert total == (1 << 32, 0)
    assert tm.fits(total[0], 34)
    words = [tm.coefficient_word((-32768, -32768))] * 1024
    feedback = [0x80008000] * 1024
    result = tm.update(words, feedback)
    assert all(c == ((-2048 * -2048 * 2) // 2 * 990, 0) for c in result.debug.c.values())
    assert result.error == tm.PEAK_ON_EDGE


def test_lane_matches_scalar():
    rng = np.random.default_rng(22)
    a = (rng.integers(-2048, 2048, 990), rng.integers(-2048, 2048, 990))
    b = (rng.integers(-2048, 2048, 990), rng.integers(-2048, 2048, 990))
    total = [0, 0]
    for ar, ai, br, bi in zip(*(part.tolist() for part in a + b)):
        total[0] += tm.rnd(ar * br + ai * bi, 1)
        total[1] += tm.rnd(ai * br - ar * bi, 1)
    assert tm.lane_sum(a, b) == tuple(total)


def test_lane_masking():
    passes = tm.lag_schedule(16, 2)
    assert len(passes) == 17
    assert passes[-1] == [(16, False), (17, True)]
    passes = tm.lag_schedule(3, 2)
    assert [lag for lanes in passes for lag, masked in lanes if not masked] == list(range(-3, 4))
    assert passes[-1][1] == (4, True)
    assert sum(masked for lanes in tm.lag_schedule(15, 3) for _, masked in lanes) == 2


def test_peak_tie_takes_smaller_lag():
    m = {lag: 10 for lag in range(-4, 5)}
    m[1] = m[-2] = 50
    assert tm.find_peak(m, 4) == -2
    assert tm.find_peak({lag: 0 for lag in range(-4, 5)}, 4) == -4


def test_refine():
    m = {-1: 100, 0: 200, 1: 100}
    assert tm.refine(m, 0)[4:] == (0, 0)
    m = {2: 100, 3: 200, 4: 200 - 1}
    mm, m0, mp, den, frac32, lag32 = tm.refine({**m, 4: 199}, 3)
    assert den == 100 - 400 + 199
    assert frac32 == tm.rdiv(16 * (100 - 199), den) == 16
    assert lag32 == 112
    assert tm.split_lag(-37) == (-2, 27)


# INTERPOLATOR
def test_lagrange_table():
    assert tm.LAGRANGE_TABLE[0] == (0, 4096, 0, 0)
    for F, taps in enumerate(tm.LAGRANGE_TABLE):
        assert abs(sum(taps) - 4096) <= 2, (F, taps)
        d = F / 32
        exact = (-d * (d - 1) * (d - 2) / 6, (d + 1) * (d - 1) * (d - 2) / 2,
                 -(d + 1) * d * (d - 2) / 2, (d + 1) * d * (d - 1) / 6)
        assert all(abs(h - 4096 * x) <= 0.5 for h, x in zip(taps, exact))
    assert tm.LAGRANGE_TABLE[16] == (-256, 2304, 2304, -256)


def test_interpolator_at_integer_lag():
    rng = np.random.default_rng(4)
    y12 = (rng.integers(-2048, 2048, 1024), rng.integers(-2048, 2048, 1024))
    y_a = tm.interpolate(y12, 5, 0)
    assert y_a[0].tolist() == y12[0][tm.FIRST_SAMPLE + 5:tm.LAST_SAMPLE + 6].tolist()
    with pytest.raises(AssertionError):
        tm.interpolate(y12, 16, 0)


# ACCUMULATION
def test_entry_order():
    assert tm.entry_index(0, 0) == 0
    assert tm.entry_index(0, 5) == 5
    assert tm.entry_index(1, 1) == 6
    assert tm.entry_index(5, 5) == 20
    pairs = [(i, j) for i in range(6) for j in range(i, 6)]
    assert [tm.entry_index(i, j) for i, j in pairs] == list(range(21))


def test_solver_matches_floating_point():
    amplifier = st.Amplifier(saturation=0.8, am_pm=0.3, memory=0.05j, snr_db=45.0)
    for damping, step_shift in ((0x0100, 1), (0, 0), (0x2000, 3)):
        configuration = tm.Configuration(damping=damping, step_shift=step_shift)
        result = run_once(5, amplifier, configuration)
        assert result.error == tm.OK
        d = result.debug
        phi = np.array([p[0] + 1j * p[1] for p in d.phi], dtype=complex).T
        e = (d.e[0] + 1j * d.e[1]).astype(complex)
        A = phi.conj().T @ phi
        b = phi.conj().T @ e
        tau = np.linalg.solve(A + damping / 65536 * np.diag(np.diag(A)), b)
        expected = tau * 16384 / 2 ** step_shift
        delta = np.array([complex_of(value) for value in d.delta])
        assert np.max(np.abs(delta - expected)) < 0.01 * np.max(np.abs(expected)) + 2


def test_solver_saturates_at_every_store():
    # A near-singular pair of columns gives a pivot of 2**-7, so the next
    # column of L and the substituted values need their 24-bit saturation.
    one = 1 << 22
    At = [[(0, 0)] * 6 for _ in range(6)]
    for i in range(6):
        At[i][i] = (one, 0)
    At[0][1] = (one - (1 << 12), 0)
    At[1][2] = (one >> 1, one >> 2)
    clips = tm.Counter()
    D, L, V = tm.factor(At, clips)
    assert D[1] == (1 << 13) - 4
    assert L[2][1] == ((1 << 23) - 1, -(1 << 23))
    assert clips["L"] == 2
    u = [(0, 0), ((1 << 16) - 1, 0), (0, 0), (0, 0), (0, 0), (0, 0)]
    z, y, t = tm.substitute(L, D, u, clips)
    assert y[1] == ((1 << 23) - 1, 0)
    assert clips["y"] == 1 and clips["t"] >= 1
    assert all(tm.fits(part, 24) for value in z + y + t for part in value)
    # with rounding, a correlation of 1 - 2**-22 leaves a pivot of exactly 0
    At[0][1] = (one - 1, 0)
    with pytest.raises(tm.UpdateEnded) as ended:
        tm.factor(At, tm.Counter())
    assert ended.value.code == tm.NON_POSITIVE_PIVOT


# DAMPING
def test_relative_damping_two_levels():
    raw = []
    for damping in (0x0100, 0x3000):
        for level in (-12.0, -18.0):
            result = run_once(6, st.Amplifier(snr_db=45.0), tm.Configuration(damping=damping),
                              st.Composite(level_dbfs=level))
            assert result.error == tm.OK
            d = result.debug
            for i in range(6):
                undamped = d.At_scaled[i][i][0]
                ratio = d.At[i][i][0] / undamped
                assert abs(ratio - (1 + damping / 65536)) <= 2 ** -16
            raw.append([d.A[i][i][0] for i in range(6)])
    # 6 dB of level moves the fifth-order diagonal by about 60 dB
    assert raw[0][2] / raw[1][2] > 300
    assert raw[0][0] / raw[1][0] == pytest.approx(4, rel=0.1)


# CLOSED LOOP
def test_w0_stays_at_one():
    # The delay is on the 1/32 grid. An off-grid delay, or a first estimate one
    # step off, leaves up to 1/32 sample that w3 takes up, and g then moves by
    # up to about 3% together with the actuator's in-band gain.
    amplifier = st.Amplifier(delay=109 / 32, snr_db=30.0)
    steps = st.closed_loop(np.random.default_rng(7), 200, amplifier)
    x16 = st.composite(np.random.default_rng(70))
    for step in steps:
        assert step.result.error == tm.OK
        w = step.result.state.coefficients()
        assert w[0] == (tm.ONE, 0)
        assert abs(complex_of(w[3])) < 0x0100
        g = complex_of(step.result.state.g, 65536)
        assert abs(g * amplifier.gain - 1) < 0.01
        # The odd-order pairs move by up to about 0x1000 at this noise level,
        # in directions that nearly cancel, so the actuator output is checked.
        z = st.actuator(x16, step.result.state.w)
        assert np.sqrt(np.mean(np.abs(z - x16) ** 2) / np.mean(np.abs(x16) ** 2)) < 10 ** (-40 / 20)
    late = np.array([[complex_of(v) for v in step.result.state.coefficients()] for step in steps[100:]])
    assert np.all(np.abs(late.mean(axis=0)[1:]) < 0x0300)


def test_lag_and_memory_term_do_not_walk():
    # Aligning every update on its own estimate let the refine's bias walk w3
    # to about -0.2 at a true delay of 3.4 samples, even without noise.
    amplifier = st.Amplifier(delay=3.4, snr_db=None)
    steps = st.closed_loop(np.random.default_rng(21), 60, amplifier)
    assert all(step.result.error == tm.OK for step in steps)
    assert max(abs(complex_of(step.result.state.coefficients()[3])) for step in steps) < 0x0300
    assert len({step.result.debug.lag_used for step in steps}) == 1


def test_first_update_after_reset():
    amplifier = st.Amplifier(snr_db=45.0)
    result = run_once(8, amplifier)
    assert result.error == tm.OK
    d = result.debug
    assert d.g_new == d.g_est
    w = result.state.coefficients()
    assert w[0] == (tm.ONE, 0)
    assert all(abs(complex_of(value)) < 0x0100 for value in w[1:])
    # the error is orthogonal to x, which it would not be with the reset g of 0
    assert abs(complex_of(d.b[0])) < 1e-3 * d.A[0][0][0]
    reset_gain = tm.error_signal(d.x12, d.y_a, (0, 0))
    assert np.array_equal(reset_gain[0], tm.sample_range(d.x12[0]))


def test_compressive_amplifier_converges():
    amplifier = st.Amplifier(saturation=0.8, am_pm=0.3, memory=0.05 * np.exp(0.5j), snr_db=45.0)
    steps = st.closed_loop(np.random.default_rng(9), 10, amplifier)
    assert all(step.result.error == tm.OK for step in steps)
    power = [st.error_power(step.result) for step in steps]
    assert power[-1] < power[0] / 4
    assert power[-1] < power[4] < power[0]


def test_lag_hold():
    state = tm.State(gain_valid=True, lag=109)
    assert tm.alignment_lag(108, state) == 109
    assert tm.alignment_lag(109 + tm.LAG_HOLD_RANGE, state) == 109
    assert tm.alignment_lag(110 + tm.LAG_HOLD_RANGE, state) == 110 + tm.LAG_HOLD_RANGE
    assert tm.alignment_lag(108, tm.State()) == 108


# STATUS SATURATED
def test_clips_that_set_saturated():
    clips = tm.Counter()
    delta, n = tm.coefficient_step([(1, 0), (0, -1)] + [(0, 0)] * 4, [0] * 6, 14, 0,
                                   [(32767, 0), (0, -32768)] + [(0, 0)] * 4, clips)
    assert n[:2] == [(32767, 0), (0, -32768)] and clips["n"] == 2
    assert tm.next_set_clipped(clips)

    # inv is exactly 4, so w'1 is 4 * n1
    clips = tm.Counter()
    P, inv, w_next = tm.rescale([(0x1000, 0), (0x1FFF, -0x2000)] + [(0, 0)] * 4, clips)
    assert inv == (1 << 16, 0) and w_next[1] == (32764, -32768)
    assert not tm.next_set_clipped(clips)
    P, inv, w_next = tm.rescale([(0x1000, 0), (0x2000, -0x2001)] + [(0, 0)] * 4, clips)
    assert w_next[1] == (32767, -32768) and clips["w"] == 2

    assert not tm.next_set_clipped(tm.Counter({"inv": 2, "L": 1, "y": 1, "t": 3, "u": 1}))


def test_saturated_after_each_update_and_reset():
    configuration = tm.Configuration(window=2, step_shift=15)
    amplifier = st.Amplifier(delay=0.6, snr_db=45.0)
    clipping = (tm.coefficient_word((0x1000, 0)), tm.coefficient_word((0x2100, 0)), 0, 0, 0, 0)
    plain = (tm.coefficient_word((0x1000, 0)), tm.coefficient_word((0x1000, 0)), 0, 0, 0, 0)
    assert not tm.State().saturated

    # an update that clips nothing
    first = run_once(30, amplifier, configuration, state=tm.load_set(tm.State(), plain))
    assert first.error == tm.OK and not tm.next_set_clipped(first.debug.clips)
    assert not first.state.saturated

    # an update that clips w'1
    second = run_once(31, amplifier, configuration, state=tm.load_set(first.state, clipping))
    assert second.error == tm.OK and second.debug.clips["w"] > 0
    assert second.state.saturated

    # a load, an update that clips nothing and a failed update leave it
    loaded = tm.load_set(second.state, plain)
    assert loaded.saturated and loaded.w == plain
    third = run_once(32, amplifier, configuration, state=loaded)
    assert third.error == tm.OK and not tm.next_set_clipped(third.debug.clips)
    assert third.state.saturated
    failed = run_once(33, st.Amplifier(delay=5.0), configuration, state=third.state)
    assert failed.error == tm.PEAK_ON_EDGE
    assert failed.state == third.state and failed.state.saturated

    # a write to STATUS clears it alone
    written = tm.write_status(third.state)
    assert not written.saturated
    assert written == tm.State(third.state.w, third.state.g, True, third.state.lag, False)
    fourth = run_once(34, amplifier, configuration, state=written)
    assert fourth.error == tm.OK and not fourth.state.saturated


# ERROR CODES
def assert_unchanged(result, state=tm.State()):
    assert result.state == state


def test_bad_window():
    for window in (0, 17, 31):
        result = run_once(10, st.Amplifier(), tm.Configuration(window=window))
        assert result.error == tm.BAD_WINDOW
        assert result.lag32 is None
        assert_unchanged(result)
    assert tm.Configuration.from_registers(0x31, 0, 0, 0, 0, 0).window == 0x11


def test_peak_on_edge():
    for window, delay in ((1, 3.0), (2, 5.0), (16, 16.0), (16, -16.0)):
        result = run_once(11, st.Amplifier(delay=delay), tm.Configuration(window=window))
        assert result.error == tm.PEAK_ON_EDGE
        assert abs(result.debug.lp) == window
        assert result.lag32 is None
        assert_unchanged(result)


def test_sidelobe_beyond_window():
    # Five carriers 0.04 apart repeat their correlation every 25 samples, so a
    # true lag of 20 leaves a sidelobe at -5 inside the window, with a
    # normalized correlation near 0.55.
    for seed in range(3):
        result = run_once(seed, st.Amplifier(delay=20.0))
        assert result.debug.lp == -5
        assert result.debug.correlation < 0xA000
        assert result.error == tm.LOW_CORRELATION


def test_zero_composite_ends_on_edge():
    rng = np.random.default_rng(12)
    noise = st.quantize(100 * (rng.standard_normal(1024) + 1j * rng.standard_normal(1024)), 12)
    result = tm.update([0] * 1024, st.fb_words(noise, rng))
    assert result.error == tm.PEAK_ON_EDGE
    assert result.debug.lp == -16


def test_low_composite():
    result = run_once(13, st.Amplifier(gain=30.0), shape=st.Composite(level_dbfs=-50.0))
    assert result.error == tm.LOW_COMPOSITE
    assert result.debug.Sxx < 0x10000
    assert result.lag32 is not None
    assert_unchanged(result)


def test_low_feedback():
    result = run_once(14, st.Amplifier(gain=0.01, snr_db=None))
    assert result.error == tm.LOW_FEEDBACK
    assert result.debug.Syy < 0x10000 <= result.debug.Sxx
    assert_unchanged(result)


def test_low_correlation():
    rng = np.random.default_rng(15)
    x16 = st.composite(rng)
    other = st.amplify(st.composite(rng), st.Amplifier(), rng)
    result = tm.update(st.tx_words(st.capture(x16)), st.fb_words(st.capture(other), rng))
    assert result.error == tm.LOW_CORRELATION
    assert result.debug.correlation < 0x8000
    assert_unchanged(result)
    floor = tm.Configuration(correlation_floor=0x10001)
    assert run_once(16, st.Amplifier(), floor).error == tm.LOW_CORRELATION


def test_non_positive_pivot():
    # Every |x12| is below 32, so m1, b3 and b5 are 0 and A[1][1] is 0.
    rng = np.random.default_rng(17)
    x = st.composite(rng)
    x16 = st.quantize(400 * x / np.abs(x), 16)
    y12 = st.amplify(st.actuator(x16, tm.IDENTITY), st.Amplifier(gain=8.0, delay=3.0), rng)
    result = tm.update(st.tx_words(st.capture(x16)), st.fb_words(st.capture(y12), rng))
    assert result.error == tm.NON_POSITIVE_PIVOT
    assert result.debug.A[1][1][0] == 0
    assert result.lag32 == 96
    assert_unchanged(result)


def test_error_keeps_committed_state():
    amplifier = st.Amplifier(snr_db=45.0)
    first = run_once(18, amplifier)
    assert first.error == tm.OK
    failed = run_once(19, st.Amplifier(delay=5.0), tm.Configuration(window=2), state=first.state)
    assert failed.error == tm.PEAK_ON_EDGE
    assert failed.state == first.state


# SCHEDULE
def test_schedule_cycles():
    assert tm.schedule_cycles(16, 2) == 1030 + 17 * 1010 + 250 + 2 * 1010 + 200 + 14 * 1010 + 1600 + 8
    assert tm.schedule_cycles(16, 2) <= 38000
    assert tm.schedule_cycles(16, 1) > 38000
    assert tm.schedule_cycles(16, 3) < 26000
    assert tm.schedule_cycles(16, 2, tm.PEAK_ON_EDGE) == 1030 + 17 * 1010 + 250
    assert tm.schedule_cycles(0, 2, tm.BAD_WINDOW) == tm.WINDOW_CHECK_CYCLES


def test_update_time():
    import time
    rng = np.random.default_rng(20)
    tx, fb = st.captures(rng, tm.State(), st.Amplifier())
    start = time.perf_counter()
    tm.update(tx, fb)
    assert time.perf_counter() - start < 1.0
