from collections import Counter
from dataclasses import dataclass, field, replace
from typing import Optional

import numpy as np

# CONSTANTS
CAPTURE_LENGTH = 1024
FIRST_SAMPLE = 17
LAST_SAMPLE = 1006
SAMPLE_COUNT = LAST_SAMPLE - FIRST_SAMPLE + 1
MAX_WINDOW = 16
PHASES = 32
COEFFICIENTS = 6
GRAM_ENTRIES = 21
ENTRIES = 27
ONE = 0x4000
LANES = 2
LAG_HOLD_RANGE = 8

ENTRY_BITS = 34
SOLVER_BITS = 24
GAIN_BITS = 24
COEFFICIENT_BITS = 16
OPERAND_BITS = 12
DIVIDER_NUMERATOR_BITS = 64
DIVIDER_DENOMINATOR_BITS = 48

# ERROR CODES
OK = 0
CAPTURE_GAP = 1
CAPTURE_TIMEOUT = 2
PEAK_ON_EDGE = 3
LOW_COMPOSITE = 4
LOW_FEEDBACK = 5
LOW_CORRELATION = 6
NON_POSITIVE_PIVOT = 7
ABORTED = 8
BAD_WINDOW = 9

ERROR_NAMES = {
    OK: "OK",
    CAPTURE_GAP: "CAPTURE_GAP",
    CAPTURE_TIMEOUT: "CAPTURE_TIMEOUT",
    PEAK_ON_EDGE: "PEAK_ON_EDGE",
    LOW_COMPOSITE: "LOW_COMPOSITE",
    LOW_FEEDBACK: "LOW_FEEDBACK",
    LOW_CORRELATION: "LOW_CORRELATION",
    NON_POSITIVE_PIVOT: "NON_POSITIVE_PIVOT",
    ABORTED: "ABORTED",
    BAD_WINDOW: "BAD_WINDOW",
}


class UpdateEnded(Exception):
    def __init__(self, code):
        super().__init__(ERROR_NAMES[code])
        self.code = code


# INTEGER HELPERS
def rnd(v, k):
    if k <= 0:
        return v << -k
    half = 1 << (k - 1)
    if v >= 0:
        return (v + half) >> k
    return -((-v + half) >> k)


def sat(v, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    return max(low, min(high, v))


def rdiv(a, b):
    if b == 0:
        raise ZeroDivisionError("rdiv by zero")
    quotient = (2 * abs(a) + abs(b)) // (2 * abs(b))
    return quotient if (a >= 0) == (b > 0) else -quotient


def bitlen(v):
    return int(v).bit_length()


def fits(v, n):
    return -(1 << (n - 1)) <= v < (1 << (n - 1))


def check_fits(v, n, what):
    if not fits(v, n):
        raise AssertionError(f"{what} = {v} does not fit {n} bits signed")


def check_divider(numerator, denominator, what):
    # The divider takes a 64-bit signed numerator and a positive denominator
    # below 2**48.
    check_fits(numerator, DIVIDER_NUMERATOR_BITS, f"{what} numerator")
    if not 0 < denominator < (1 << DIVIDER_DENOMINATOR_BITS):
        raise AssertionError(f"{what} denominator = {denominator} outside 1 .. 2**48-1")


def signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


# COMPLEX HELPERS
def crnd(v, k):
    return (rnd(v[0], k), rnd(v[1], k))


def conj(v):
    return (v[0], -v[1])


# ARRAY HELPERS
# The array forms give exactly the scalar results on int64 values that stay
# far from 2**63, which every caller checks.
def rnd_array(v, k):
    if k <= 0:
        return v << -k
    half = 1 << (k - 1)
    return np.where(v >= 0, (v + half) >> k, -((-v + half) >> k))


def sat_array(v, n):
    return np.clip(v, -(1 << (n - 1)), (1 << (n - 1)) - 1)


def check_array_fits(v, n, what):
    if v.size and (v.min() < -(1 << (n - 1)) or v.max() >= (1 << (n - 1))):
        raise AssertionError(f"{what} does not fit {n} bits signed")


def sample_range(v, offset=0):
    start = FIRST_SAMPLE + offset
    stop = LAST_SAMPLE + 1 + offset
    if start < 0 or stop > len(v):
        raise AssertionError(f"sample range with offset {offset} leaves the capture")
    return v[start:stop]


# WORDS
def composite_sample(word):
    return (signed(word >> 16, 16), signed(word, 16))


def feedback_operand(word):
    return (signed(word >> 20, 12), signed(word >> 4, 12))


def coefficient_word(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def coefficient_value(word):
    return (signed(word >> 16, 16), signed(word, 16))


def signed_word(v):
    return v & 0xFFFFFFFF


def capture_array(words):
    array = np.asarray(words, dtype=np.int64)
    if array.shape != (CAPTURE_LENGTH,):
        raise ValueError(f"a capture has {CAPTURE_LENGTH} words, got shape {array.shape}")
    if array.min() < 0 or array.max() > 0xFFFFFFFF:
        raise ValueError("capture words must be 32-bit unsigned")
    return array


def field_array(words, shift, bits):
    v = (words >> shift) & ((1 << bits) - 1)
    return (v ^ (1 << (bits - 1))) - (1 << (bits - 1))


# CONFIGURATION AND STATE
@dataclass(frozen=True)
class Configuration:
    window: int = 16
    damping: int = 0x0100
    step_shift: int = 1
    composite_floor: int = 0x00010000
    feedback_floor: int = 0x00010000
    correlation_floor: int = 0x0E000    # 0.875; a sidelobe of evenly spaced carriers passes 0.5

    @classmethod
    def from_registers(cls, window, damping, step_shift, composite_floor, feedback_floor,
                       correlation_floor):
        return cls(window & 0x1F, damping & 0xFFFF, step_shift & 0xF,
                   composite_floor & 0xFFFFFFFF, feedback_floor & 0xFFFFFFFF,
                   correlation_floor & 0x1FFFF)

    def registers(self):
        return [self.window, self.damping, self.step_shift, self.composite_floor,
                self.feedback_floor, self.correlation_floor]


IDENTITY = (coefficient_word((ONE, 0)),) + (0,) * (COEFFICIENTS - 1)


@dataclass(frozen=True)
class State:
    w: tuple = IDENTITY                 # committed set, six 32-bit words
    g: tuple = (0, 0)                   # committed gain, 16 fractional bits
    gain_valid: bool = False
    lag: int = 0                        # committed alignment lag32, held with g
    saturated: bool = False             # STATUS bit 6

    def coefficients(self):
        return [coefficient_value(word) for word in self.w]


# A load changes w alone, and a WRITE_REG to STATUS clears the flag alone.
def load_set(state, words):
    return replace(state, w=tuple(words))


def write_status(state):
    return replace(state, saturated=False)


@dataclass
class Debug:
    x12: Optional[tuple] = None
    y12: Optional[tuple] = None
    lag_passes: Optional[list] = None   # per pass, (lag, masked) for each lane
    c: Optional[dict] = None            # lag -> correlation
    m: Optional[dict] = None            # lag -> magnitude
    lp: Optional[int] = None
    mm: Optional[int] = None
    m0: Optional[int] = None
    mp: Optional[int] = None
    den: Optional[int] = None
    frac32: Optional[int] = None
    lag32: Optional[int] = None
    lag_used: Optional[int] = None
    L: Optional[int] = None
    F: Optional[int] = None
    taps: Optional[tuple] = None
    y_a: Optional[tuple] = None
    Sxy: Optional[tuple] = None
    Sxx: Optional[int] = None
    Syy: Optional[int] = None
    sh: Optional[int] = None
    a: Optional[tuple] = None
    pxx: Optional[int] = None
    pyy: Optional[int] = None
    na: Optional[int] = None
    dn: Optional[int] = None
    correlation: Optional[int] = None
    g_est: Optional[tuple] = None
    g_new: Optional[tuple] = None
    e: Optional[tuple] = None
    phi: Optional[list] = None
    entries: Optional[list] = None      # 27 complex sums, 0..20 Gram, 21..26 b
    A: Optional[list] = None            # 6x6, upper triangle only
    b: Optional[list] = None
    q: Optional[list] = None
    At_scaled: Optional[list] = None
    At: Optional[list] = None           # damped
    v: Optional[list] = None
    M: Optional[int] = None
    c_shift: Optional[int] = None       # c of the right-hand side
    u: Optional[list] = None
    V: Optional[list] = None            # V[j][k] of column j
    D: Optional[list] = None
    Lmatrix: Optional[list] = None      # L[i][j], i > j
    z: Optional[list] = None
    y: Optional[list] = None
    t: Optional[list] = None
    delta: Optional[list] = None
    n: Optional[list] = None
    P: Optional[int] = None
    inv: Optional[tuple] = None
    w_next: Optional[list] = None
    clips: Counter = field(default_factory=Counter)   # saturations by store


@dataclass
class Result:
    error: int
    lag32: Optional[int]
    state: State
    debug: Debug

    @property
    def error_name(self):
        return ERROR_NAMES[self.error]


# OPERANDS
def composite_operands(tx_words):
    words = capture_array(tx_words)
    x16 = (field_array(words, 16, 16), field_array(words, 0, 16))
    return tuple(sat_array(rnd_array(part, 4), OPERAND_BITS) for part in x16)


def feedback_operands(fb_words):
    words = capture_array(fb_words)
    return (field_array(words, 20, 12), field_array(words, 4, 12))


# LANE ARITHMETIC
def lane(a, b):
    pr = a[0] * b[0] + a[1] * b[1]
    pi = a[1] * b[0] - a[0] * b[1]
    check_array_fits(pr, 25, "lane pr")
    check_array_fits(pi, 25, "lane pi")
    p = (rnd_array(pr, 1), rnd_array(pi, 1))
    check_array_fits(p[0], 24, "lane p.re")
    check_array_fits(p[1], 24, "lane p.im")
    return p


def accumulate(p):
    # Every partial sum is checked, as the accumulator entry holds each one.
    total = []
    for part in p:
        running = np.cumsum(part, dtype=np.int64)
        check_array_fits(running, ENTRY_BITS, "accumulator entry")
        total.append(int(running[-1]) if running.size else 0)
    return tuple(total)


def lane_sum(a, b):
    return accumulate(lane(a, b))


# BASIS TERMS
def basis_of(x):
    xr, xi = x
    m1 = rnd_array(xr * xr + xi * xi, 11)
    if m1.size and m1.max() > 4096:
        raise AssertionError("m1 above 4096")
    m2 = rnd_array(m1 * m1, 11)
    if m2.size and m2.max() > 8192:
        raise AssertionError("m2 above 8192")
    b1 = (xr, xi)
    b3 = (sat_array(rnd_array(xr * m1, 11), 12), sat_array(rnd_array(xi * m1, 11), 12))
    b5 = (sat_array(rnd_array(xr * m2, 11), 12), sat_array(rnd_array(xi * m2, 11), 12))
    return b1, b3, b5


def basis_terms(x12):
    current = basis_of(tuple(sample_range(part) for part in x12))
    previous = basis_of(tuple(sample_range(part, -1) for part in x12))
    return list(current) + list(previous)


# FRACTIONAL-DELAY INTERPOLATOR
def lagrange_taps(F):
    d = F
    D = PHASES
    h0 = rdiv(-d * (d - D) * (d - 2 * D), 48)
    h1 = rdiv(3 * (d + D) * (d - D) * (d - 2 * D), 48)
    h2 = rdiv(-3 * (d + D) * d * (d - 2 * D), 48)
    h3 = rdiv((d + D) * d * (d - D), 48)
    return (h0, h1, h2, h3)


LAGRANGE_TABLE = tuple(lagrange_taps(F) for F in range(PHASES))


def interpolate(y12, L, F):
    if not -MAX_WINDOW <= L <= MAX_WINDOW - 1:
        raise AssertionError(f"integer lag {L} outside -16 .. 15")
    h = LAGRANGE_TABLE[F]
    y_a = []
    for part in y12:
        total = sum(h[k] * sample_range(part, L - 1 + k) for k in range(4))
        y_a.append(sat_array(rnd_array(total, 12), 12))
    return tuple(y_a)


# LAG SEARCH
def lag_schedule(window, lanes):
    lags = list(range(-window, window + 1))
    passes = []
    for start in range(0, len(lags), lanes):
        l0 = lags[start]
        passes.append([(l0 + k, l0 + k > window) for k in range(lanes)])
    return passes


def magnitude(c):
    m = rnd(c[0], 10) ** 2 + rnd(c[1], 10) ** 2
    if m >= 1 << 46:
        raise AssertionError("magnitude does not fit 46 bits")
    return m


def lag_search(x12, y12, window, lanes):
    x = tuple(sample_range(part) for part in x12)
    passes = lag_schedule(window, lanes)
    c = {}
    m = {}
    for lanes_of_pass in passes:
        for lag, masked in lanes_of_pass:
            if masked:
                continue
            y = tuple(sample_range(part, lag) for part in y12)
            c[lag] = lane_sum(x, y)
            m[lag] = magnitude(c[lag])
    return passes, c, m


def find_peak(m, window):
    # Lags arrive in increasing order and only a larger magnitude replaces
    # the peak, so the smaller lag wins a tie, and all-zero magnitudes give -W.
    lp = None
    for lag in range(-window, window + 1):
        if lp is None or m[lag] > m[lp]:
            lp = lag
    return lp


def refine(m, lp):
    mm = m[lp - 1]
    m0 = m[lp]
    mp = m[lp + 1]
    den = mm - 2 * m0 + mp
    if den == 0:
        frac32 = 0
    else:
        # den is never positive here, so the divider gets the negated pair.
        check_divider(16 * (mp - mm), -den, "refine")
        frac32 = max(-16, min(16, rdiv(16 * (mm - mp), den)))
    lag32 = 32 * lp + frac32
    check_fits(lag32, 11, "lag32")
    return mm, m0, mp, den, frac32, lag32


def split_lag(lag32):
    return lag32 >> 5, lag32 & 31


def alignment_lag(lag32, state):
    # The committed lag is held while the new estimate stays near it. If every
    # update aligned on its own estimate, the estimate would follow the delay
    # of the actuator's memory term, and the refine's bias would walk w3 away.
    if state.gain_valid and abs(lag32 - state.lag) <= LAG_HOLD_RANGE:
        return state.lag
    return lag32


# GAIN PASS
def gain_pass(x12, y_a):
    x = tuple(sample_range(part) for part in x12)
    Sxy = lane_sum(x, y_a)
    Sxx = lane_sum(x, x)
    Syy = lane_sum(y_a, y_a)
    if Sxx[1] != 0 or Syy[1] != 0:
        raise AssertionError("power sums have a non-zero imaginary part")
    return Sxy, Sxx[0], Syy[0]


def correlation_terms(Sxy, Sxx, Syy):
    sh = max(0, bitlen(max(Sxx, Syy, abs(Sxy[0]), abs(Sxy[1]))) - 23)
    a = (Sxy[0] >> sh, Sxy[1] >> sh)
    pxx = Sxx >> sh
    pyy = Syy >> sh
    na = a[0] ** 2 + a[1] ** 2
    dn = pxx * pyy
    return sh, a, pxx, pyy, na, dn


def gain_checks(Sxy, Sxx, Syy, configuration, debug):
    if Sxx < configuration.composite_floor:
        raise UpdateEnded(LOW_COMPOSITE)
    if Syy < configuration.feedback_floor:
        raise UpdateEnded(LOW_FEEDBACK)
    sh, a, pxx, pyy, na, dn = correlation_terms(Sxy, Sxx, Syy)
    debug.sh, debug.a, debug.pxx, debug.pyy, debug.na, debug.dn = sh, a, pxx, pyy, na, dn
    if dn == 0 or na == 0:
        raise UpdateEnded(LOW_CORRELATION)
    check_divider(na << 16, dn, "correlation")
    debug.correlation = rdiv(na << 16, dn)
    if debug.correlation < configuration.correlation_floor:
        raise UpdateEnded(LOW_CORRELATION)
    return a, pxx, na


def gain_estimate(a, pxx, na):
    g_est = []
    for part in a:
        check_divider((pxx * part) << 16, na, "gain estimate")
        g_est.append(sat(rdiv((pxx * part) << 16, na), GAIN_BITS))
    return tuple(g_est)


def smooth_gain(g, g_est, gain_valid):
    if not gain_valid:
        return g_est
    return tuple(sat(g[k] + rnd(g_est[k] - g[k], 2), GAIN_BITS) for k in range(2))


def error_signal(x12, y_a, g_new):
    x = tuple(sample_range(part) for part in x12)
    gr, gi = g_new
    product = (gr * y_a[0] - gi * y_a[1], gr * y_a[1] + gi * y_a[0])
    return tuple(sat_array(x[k] - rnd_array(product[k], 16), 12) for k in range(2))


# ACCUMULATION
def entry_index(i, j):
    if i > j:
        raise ValueError("Gram entries are stored for i <= j")
    return sum(COEFFICIENTS - r for r in range(i)) + (j - i)


def entry_operands(phi, e):
    operands = []
    for i in range(COEFFICIENTS):
        for j in range(i, COEFFICIENTS):
            operands.append((phi[j], phi[i]))
    for i in range(COEFFICIENTS):
        operands.append((e, phi[i]))
    return operands


def accumulation(phi, e):
    return [lane_sum(a, b) for a, b in entry_operands(phi, e)]


def gram_and_correlation(entries):
    A = [[None] * COEFFICIENTS for _ in range(COEFFICIENTS)]
    for i in range(COEFFICIENTS):
        for j in range(i, COEFFICIENTS):
            A[i][j] = entries[entry_index(i, j)]
        if A[i][i][1] != 0:
            raise AssertionError("Gram diagonal has a non-zero imaginary part")
    b = entries[GRAM_ENTRIES:]
    return A, b


# SOLVER ARITHMETIC
def store(v, clips, name, n=SOLVER_BITS):
    s = sat(v, n)
    if s != v:
        clips[name] += 1
    return s


def cstore(v, clips, name, n=SOLVER_BITS):
    return (store(v[0], clips, name, n), store(v[1], clips, name, n))


def mul(a, b):
    return rnd(a * b, 20)


def div(a, d, clips, name):
    check_divider(a << 20, d, name)
    return store(rdiv(a << 20, d), clips, name)


def cmul(a, b):
    return (mul(a[0], b[0]) - mul(a[1], b[1]), mul(a[0], b[1]) + mul(a[1], b[0]))


def cmulc(a, b):
    return (mul(a[0], b[0]) + mul(a[1], b[1]), mul(a[1], b[0]) - mul(a[0], b[1]))


# SOLVE
def equilibrate(A):
    q = []
    for i in range(COEFFICIENTS):
        d = A[i][i][0]
        if d <= 0:
            raise UpdateEnded(NON_POSITIVE_PIVOT)
        q.append((bitlen(d) - 1) >> 1)
    return q


def scale(A, q, clips):
    At = [[None] * COEFFICIENTS for _ in range(COEFFICIENTS)]
    for i in range(COEFFICIENTS):
        for j in range(i, COEFFICIENTS):
            At[i][j] = cstore(crnd(A[i][j], q[i] + q[j] - 20), clips, "scale")
        # Rounding can lift the diagonal to exactly 2**22.
        if not (1 << 20) <= At[i][i][0] <= (1 << 22):
            raise AssertionError("scaled diagonal outside [2**20, 2**22]")
    return At


def damp(At, f, clips):
    damped = [row[:] for row in At]
    for i in range(COEFFICIENTS):
        d = At[i][i][0]
        damped[i][i] = (store(d + rnd(d * f, 16), clips, "damp"), 0)
    if clips["damp"]:
        raise AssertionError("damped diagonal needed saturation")
    return damped


def right_hand_side(b, q, clips):
    v = [(rnd(abs(b[i][0]), q[i]), rnd(abs(b[i][1]), q[i])) for i in range(COEFFICIENTS)]
    M = max(max(part) for part in v)
    if M == 0:
        return v, M, None, [(0, 0)] * COEFFICIENTS
    c = 15 - (bitlen(M) - 1)
    u = [cstore(crnd(b[i], q[i] - c), clips, "u") for i in range(COEFFICIENTS)]
    largest = max(max(abs(part) for part in value) for value in u)
    if not (1 << 14) <= largest <= (1 << 16):
        raise AssertionError(f"largest right-hand side component {largest} outside [2**14, 2**16]")
    return v, M, c, u


def factor(At, clips):
    D = [None] * COEFFICIENTS
    L = [[None] * COEFFICIENTS for _ in range(COEFFICIENTS)]
    V_all = []
    for j in range(COEFFICIENTS):
        V = [cstore((mul(L[j][k][0], D[k]), mul(L[j][k][1], D[k])), clips, "V") for k in range(j)]
        V_all.append(V)
        D[j] = store(At[j][j][0] - sum(cmulc(V[k], L[j][k])[0] for k in range(j)), clips, "D")
        if D[j] <= 0:
            raise UpdateEnded(NON_POSITIVE_PIVOT)
        for i in range(j + 1, COEFFICIENTS):
            lower = conj(At[j][i])
            terms = [cmulc(L[i][k], V[k]) for k in range(j)]
            N = (lower[0] - sum(term[0] for term in terms), lower[1] - sum(term[1] for term in terms))
            N = cstore(N, clips, "N")
            L[i][j] = (div(N[0], D[j], clips, "L"), div(N[1], D[j], clips, "L"))
    return D, L, V_all


def substitute(L, D, u, clips):
    z = [None] * COEFFICIENTS
    for i in range(COEFFICIENTS):
        terms = [cmul(L[i][k], z[k]) for k in range(i)]
        z[i] = cstore((u[i][0] - sum(term[0] for term in terms),
                       u[i][1] - sum(term[1] for term in terms)), clips, "z")
    y = [(div(z[i][0], D[i], clips, "y"), div(z[i][1], D[i], clips, "y")) for i in range(COEFFICIENTS)]
    t = [None] * COEFFICIENTS
    for i in reversed(range(COEFFICIENTS)):
        terms = [cmulc(t[k], L[k][i]) for k in range(i + 1, COEFFICIENTS)]
        t[i] = cstore((y[i][0] - sum(term[0] for term in terms),
                       y[i][1] - sum(term[1] for term in terms)), clips, "t")
    return z, y, t


def coefficient_step(t, q, c, s, w, clips):
    if c is None:
        return [(0, 0)] * COEFFICIENTS, list(w)
    delta = [crnd(t[i], q[i] + c - 14 + s) for i in range(COEFFICIENTS)]
    n = [cstore((w[i][0] + delta[i][0], w[i][1] + delta[i][1]), clips, "n", COEFFICIENT_BITS)
         for i in range(COEFFICIENTS)]
    return delta, n


# A clip at the step or at the rescale sets STATUS.saturated at the commit. Other stores do not.
def next_set_clipped(clips):
    return clips["n"] > 0 or clips["w"] > 0


def rescale(n, clips):
    n0 = n[0]
    P = n0[0] ** 2 + n0[1] ** 2
    if P == 0:
        raise UpdateEnded(NON_POSITIVE_PIVOT)
    inverse = []
    for part in conj(n0):
        check_divider(part << 28, P, "rescale")
        inverse.append(store(rdiv(part << 28, P), clips, "inv"))
    inv = tuple(inverse)
    w_next = [(ONE, 0)]
    for k in range(1, COEFFICIENTS):
        product = (n[k][0] * inv[0] - n[k][1] * inv[1], n[k][0] * inv[1] + n[k][1] * inv[0])
        w_next.append(cstore(crnd(product, 14), clips, "w", COEFFICIENT_BITS))
    return P, inv, w_next


# UPDATE
def update(tx_words, fb_words, configuration=Configuration(), state=State(), lanes=LANES):
    debug = Debug()
    result = Result(OK, None, state, debug)
    try:
        next_state = run_update(tx_words, fb_words, configuration, state, lanes, debug)
        result.state = next_state
    except UpdateEnded as ended:
        result.error = ended.code
    result.lag32 = debug.lag32
    return result


def run_update(tx_words, fb_words, configuration, state, lanes, debug):
    if not 1 <= configuration.window <= MAX_WINDOW:
        raise UpdateEnded(BAD_WINDOW)

    # capture and operands
    x12 = composite_operands(tx_words)
    y12 = feedback_operands(fb_words)
    debug.x12, debug.y12 = x12, y12

    # lag search and refine
    debug.lag_passes, debug.c, debug.m = lag_search(x12, y12, configuration.window, lanes)
    debug.lp = find_peak(debug.m, configuration.window)
    if abs(debug.lp) == configuration.window:
        raise UpdateEnded(PEAK_ON_EDGE)
    debug.mm, debug.m0, debug.mp, debug.den, debug.frac32, lag32 = refine(debug.m, debug.lp)
    debug.lag32 = lag32
    debug.lag_used = alignment_lag(lag32, state)
    debug.L, debug.F = split_lag(debug.lag_used)

    # gain pass
    debug.taps = LAGRANGE_TABLE[debug.F]
    y_a = interpolate(y12, debug.L, debug.F)
    debug.y_a = y_a
    debug.Sxy, debug.Sxx, debug.Syy = gain_pass(x12, y_a)
    a, pxx, na = gain_checks(debug.Sxy, debug.Sxx, debug.Syy, configuration, debug)
    debug.g_est = gain_estimate(a, pxx, na)
    debug.g_new = smooth_gain(state.g, debug.g_est, state.gain_valid)

    # accumulation
    debug.e = error_signal(x12, y_a, debug.g_new)
    debug.phi = basis_terms(x12)
    debug.entries = accumulation(debug.phi, debug.e)
    A, b = gram_and_correlation(debug.entries)
    debug.A, debug.b = A, b

    # solve
    clips = debug.clips
    debug.q = equilibrate(A)
    debug.At_scaled = scale(A, debug.q, clips)
    debug.At = damp(debug.At_scaled, configuration.damping, clips)
    debug.v, debug.M, debug.c_shift, debug.u = right_hand_side(b, debug.q, clips)
    debug.D, debug.Lmatrix, debug.V = factor(debug.At, clips)
    debug.z, debug.y, debug.t = substitute(debug.Lmatrix, debug.D, debug.u, clips)
    debug.delta, debug.n = coefficient_step(debug.t, debug.q, debug.c_shift,
                                            configuration.step_shift, state.coefficients(), clips)
    debug.P, debug.inv, debug.w_next = rescale(debug.n, clips)

    # commit
    return State(tuple(coefficient_word(value) for value in debug.w_next), debug.g_new, True,
                 debug.lag_used, state.saturated or next_set_clipped(clips))


# SCHEDULE ESTIMATE
# These are the cycle counts of the schedule in the specification, not a
# measurement: the bench measures the RTL and compares against them.
CAPTURE_LATENCY = 6                     # trigger to first write, and last write
PASS_FILL = 20
WINDOW_CHECK_CYCLES = 2
REFINE_CYCLES = 250
GAIN_CHECK_CYCLES = 200
SOLVE_CYCLES = 1600
COMMIT_CYCLES = 8


def pass_count(jobs, lanes):
    return -(-jobs // lanes)


def pass_cycles(jobs, lanes):
    return pass_count(jobs, lanes) * (SAMPLE_COUNT + PASS_FILL)


def schedule_cycles(window, lanes=LANES, error=OK):
    if error == BAD_WINDOW or not 1 <= window <= MAX_WINDOW:
        return WINDOW_CHECK_CYCLES
    if error in (CAPTURE_GAP, CAPTURE_TIMEOUT, ABORTED):
        raise ValueError("capture errors and aborts depend on the bench, not the schedule")
    cycles = CAPTURE_LENGTH + CAPTURE_LATENCY
    cycles += pass_cycles(2 * window + 1, lanes) + REFINE_CYCLES
    if error == PEAK_ON_EDGE:
        return cycles
    cycles += pass_cycles(3, lanes) + GAIN_CHECK_CYCLES
    if error in (LOW_COMPOSITE, LOW_FEEDBACK, LOW_CORRELATION):
        return cycles
    cycles += pass_cycles(ENTRIES, lanes) + SOLVE_CYCLES
    if error == NON_POSITIVE_PIVOT:
        return cycles
    return cycles + COMMIT_CYCLES


def result_cycles(result, configuration, lanes=LANES):
    return schedule_cycles(configuration.window, lanes, result.error)
