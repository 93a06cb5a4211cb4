#!/usr/bin/env python3
import argparse
import dataclasses
import sys
from dataclasses import dataclass, field
from pathlib import Path
from typing import Optional

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import stimulus as st
from model import tansy_model as tm

BLOCK_WORDS = 2080
HEADER_WORDS = 32
CASES = ROOT / "tests" / "cases"

MILD = st.Amplifier(saturation=0.8, am_pm=0.3, memory=0.05 * np.exp(0.5j), snr_db=45.0)
LINEAR = st.Amplifier(snr_db=45.0)
LOW_LEVEL = st.Amplifier(gain=10 ** (-18 / 20) * np.exp(-1.1j), snr_db=40.0)
STRONG = st.Amplifier(saturation=0.45, am_pm=0.5, memory=0.05 * np.exp(0.5j), snr_db=45.0)
# 1/gain is about 447 at -63 degrees, while g holds at most 128 in each part.
QUIET = dataclasses.replace(MILD, gain=10 ** (-53 / 20) * np.exp(1.107j), delay=1.0)


def delayed(delay):
    return dataclasses.replace(MILD, delay=delay)


@dataclass
class Planned:
    note: str
    expected: int
    configuration: tm.Configuration = tm.Configuration()
    amplifier: st.Amplifier = MILD
    shape: st.Composite = st.Composite()
    signal: str = "composite"           # composite, zero, decorrelated or envelope_fm
    held: Optional[bool] = None         # the committed lag must be held, or not, for the alignment
    reset: bool = False                 # a core reset comes before the update
    load: Optional[tuple] = None        # six coefficient words loaded before the trigger
    saturates: tuple = ()               # divisions that must saturate: gain, L, y, inv
    clipped: Optional[tuple] = None     # exactly the stores that clip the next set: n0, n (w1 to w5), w


@dataclass
class Case:
    name: str
    seed: int
    updates: list = field(default_factory=list)


def planned_captures(rng, plan, state):
    if plan.signal == "composite":
        return st.captures(rng, state, plan.amplifier, plan.shape)
    if plan.signal == "zero":
        x16 = np.zeros(st.PERIOD, dtype=complex)
        noise = 2048 * 10 ** (-20 / 20) / np.sqrt(2)
        y12 = st.quantize(noise * (rng.standard_normal(st.PERIOD) + 1j * rng.standard_normal(st.PERIOD)), 12)
        return st.tx_words(st.capture(x16)), st.fb_words(st.capture(y12), rng)
    if plan.signal == "decorrelated":
        x16 = st.composite(rng, plan.shape)
        other = st.composite(rng, plan.shape)
        y12 = st.amplify(st.actuator(other, state.w), plan.amplifier, rng)
        return st.tx_words(st.capture(x16)), st.fb_words(st.capture(y12), rng)
    if plan.signal == "envelope_fm":
        return st.captures(rng, state, plan.amplifier, x16=st.envelope_fm(rng, plan.shape))
    raise ValueError(plan.signal)


def run_case(case, lanes):
    rng = np.random.default_rng(case.seed)
    state = tm.State()
    lag_register = 0
    blocks = []
    for number, plan in enumerate(case.updates):
        if plan.reset:
            state = tm.State()
            lag_register = 0
        if plan.load is not None:
            state = tm.load_set(state, plan.load)
        tx, fb = planned_captures(rng, plan, state)
        result = tm.update(tx, fb, plan.configuration, state, lanes)
        if result.error != plan.expected:
            raise SystemExit(f"{case.name} update {number}: expected {tm.ERROR_NAMES[plan.expected]}, "
                             f"model gives {result.error_name}; change the seed or the plan")
        if plan.held is not None:
            check_hold(case, number, plan, result, state, tx, fb, lanes)
        missing = set(plan.saturates) - saturated_divisions(result)
        if missing:
            raise SystemExit(f"{case.name} update {number}: {', '.join(sorted(missing))} not saturated; "
                             f"change the seed or the plan")
        if plan.clipped is not None and clipped_stores(result, state) != set(plan.clipped):
            raise SystemExit(f"{case.name} update {number}: the next set clips at "
                             f"{sorted(clipped_stores(result, state)) or 'no store'}, not at "
                             f"{sorted(plan.clipped) or 'no store'}; change the seed or the plan")
        if result.lag32 is not None:
            lag_register = result.lag32
        state = result.state
        blocks.append((plan, result, lag_register, tx, fb))
    return blocks


# A held lag must differ from the estimate and change the committed set, or the update
# would not show whether the engine used it.
def check_hold(case, number, plan, result, state, tx, fb, lanes):
    debug = result.debug
    held = debug.lag_used == state.lag and debug.lag_used != debug.lag32
    if held != plan.held:
        raise SystemExit(f"{case.name} update {number}: estimate {debug.lag32}, committed lag {state.lag}, "
                         f"{'not ' if plan.held else ''}held; change the delay")
    if held:
        unheld = tm.update(tx, fb, plan.configuration, dataclasses.replace(state, lag=debug.lag32), lanes)
        if unheld.state.w == result.state.w:
            raise SystemExit(f"{case.name} update {number}: the held lag does not change the committed set")


def saturated_divisions(result):
    debug = result.debug
    found = {name for name in ("L", "y", "inv") if debug.clips[name]}
    if debug.na:
        quotients = [tm.rdiv((debug.pxx * part) << 16, debug.na) for part in debug.a]
        if all(not tm.fits(quotient, tm.GAIN_BITS) for quotient in quotients):
            found.add("gain")
    return found


def clipped_stores(result, state):
    debug = result.debug
    if debug.n is None:
        return set()
    found = set()
    for i, value in enumerate(state.coefficients()):
        exact = (value[0] + debug.delta[i][0], value[1] + debug.delta[i][1])
        if exact != debug.n[i]:
            found.add("n0" if i == 0 else "n")
    if debug.clips["w"]:
        found.add("w")
    return found


def block_words(plan, result, lag_register, tx, fb, lanes):
    state = result.state
    words = plan.configuration.registers()
    words.append(result.error)
    words.append(tm.signed_word(lag_register))
    words += [tm.signed_word(part) for part in state.g]
    words += list(state.w)
    words.append(tm.result_cycles(result, plan.configuration, lanes))
    words.append(int(plan.reset))
    words.append(int(plan.load is not None))
    words += list(plan.load or (0,) * tm.COEFFICIENTS)
    words.append(int(state.saturated))
    words += [0] * (HEADER_WORDS - len(words))
    words += list(tx) + list(fb)
    assert len(words) == BLOCK_WORDS
    return words


def write_case(case, lanes, directory):
    blocks = run_case(case, lanes)
    lines = [
        f"// {case.name}.memh: generated by scripts/generate_cases.py, not edited by hand.",
        f"// Seed {case.seed}, LANES {lanes}. Format in tests/cases/README.",
        f"{len(blocks):08x}",
    ]
    for number, (plan, result, lag_register, tx, fb) in enumerate(blocks):
        lines.append(f"// update {number}: {plan.note}, expected {result.error_name}")
        lines += [f"{word:08x}" for word in block_words(plan, result, lag_register, tx, fb, lanes)]
    path = directory / f"{case.name}.memh"
    path.write_text("\n".join(lines) + "\n")
    return path, blocks


def summary(blocks):
    parts = []
    for plan, result, lag_register, tx, fb in blocks:
        w = [tm.coefficient_value(word) for word in result.state.w]
        parts.append(f"{result.error_name} lag {lag_register} g {result.state.g} w {w}")
    return parts


# CASES
def cases():
    defaults = tm.Configuration()
    # A window of 5 has six lag passes where 16 has seventeen, and still holds the usual lag of 3.4
    # away from its edge. Cases that test no window use it, because each update then takes about
    # 25,000 clk cycles of simulation rather than 36,000.
    narrow = tm.Configuration(window=5)
    strong = tm.Configuration(window=5, damping=0x0010, step_shift=0)
    loud = st.Composite(level_dbfs=-5.0)
    quiet = tm.Configuration(window=2, feedback_floor=0x100, correlation_floor=0xC000)
    # With w3 at 1.0 the actuator drives x[n-1] alone, so the update still aligns, and step
    # shift 15 leaves n0 at w0.
    small_w0 = (tm.coefficient_word((-3, -2)), 0, 0, tm.coefficient_word((tm.ONE, 0)), 0, 0)
    zero_w0 = (tm.coefficient_word((0, 0)), 0, 0, tm.coefficient_word((tm.ONE, 0)), 0, 0)
    # A w0 of 0.25 makes inv exactly 4, and step shift 15 moves each component by one at most, so
    # w'1 is four times n1. The first set gives 32768 (clipped), the second -32768 (not clipped),
    # the third -32772 (clipped).
    rescale = tm.Configuration(window=2, step_shift=15)
    over = (tm.coefficient_word((0x1000, 0)), tm.coefficient_word((0x2001, -0x2000)), 0, 0, 0, 0)
    edge = (tm.coefficient_word((0x1000, 0)), tm.coefficient_word((0x2000, -0x2000)), 0, 0, 0, 0)
    under = (tm.coefficient_word((0x1000, 0)), tm.coefficient_word((0x1000, -0x2002)), 0, 0, 0, 0)
    # With w0 at 2.0, inv is about 0.5, so a step that clips leaves the rescale unclipped.
    double = (tm.coefficient_word((0x7FFF, 0)),) + (0,) * 5
    return [
        Case("workload", 11, [
            Planned("compressive amplifier, W 16", tm.OK),
            Planned("compressive amplifier, W 16", tm.OK),
            Planned("compressive amplifier, W 16", tm.OK),
            Planned("compressive amplifier, W 16", tm.OK),
        ]),
        Case("lowlevel", 12, [
            Planned("linear amplifier, feedback at -30 dBFS, W 5", tm.OK, narrow, LOW_LEVEL),
            Planned("linear amplifier, feedback at -30 dBFS, W 5", tm.OK, narrow, LOW_LEVEL),
        ]),
        Case("edge", 13, [
            Planned("W 2, true lag 5", tm.PEAK_ON_EDGE, tm.Configuration(window=2),
                    st.Amplifier(delay=5.0, snr_db=45.0)),
            Planned("W 16, true lag 16", tm.PEAK_ON_EDGE, defaults, st.Amplifier(delay=16.0, snr_db=45.0)),
            Planned("W 16, true lag -16", tm.PEAK_ON_EDGE, defaults, st.Amplifier(delay=-16.0, snr_db=45.0)),
            Planned("W 16, true lag 3.4", tm.OK),
            # Negative lags held across updates; the last two sit 8 and 9 steps from the held lag.
            Planned("W 16, true lag -5.3", tm.OK, amplifier=delayed(-5.3), held=False),
            Planned("W 16, true lag -5.25, committed lag held", tm.OK, amplifier=delayed(-5.25), held=True),
            Planned("W 16, true lag -5.52, committed lag held", tm.OK, amplifier=delayed(-5.52), held=True),
            Planned("W 16, true lag -5.66, beyond the hold range", tm.OK, amplifier=delayed(-5.66), held=False),
        ]),
        Case("window_odd", 14, [
            Planned("W 3, true lag 2.3", tm.OK, tm.Configuration(window=3),
                    st.Amplifier(delay=2.3, snr_db=45.0)),
            Planned("W 3, true lag -1.7", tm.OK, tm.Configuration(window=3),
                    st.Amplifier(delay=-1.7, snr_db=45.0)),
            Planned("W 15, true lag 13.8", tm.OK, tm.Configuration(window=15),
                    st.Amplifier(delay=13.8, snr_db=45.0)),
            Planned("W 15, true lag -14.2", tm.OK, tm.Configuration(window=15),
                    st.Amplifier(delay=-14.2, snr_db=45.0)),
        ]),
        Case("decorrelated", 15, [
            Planned("feedback from an independent composite, W 5", tm.LOW_CORRELATION, narrow,
                    signal="decorrelated"),
            Planned("compressive amplifier, W 5", tm.OK, narrow),
        ]),
        Case("zero_composite", 16, [
            # All magnitudes are 0, so the tie rule puts the peak at -W.
            Planned("composite all zero, feedback noise, W 5", tm.PEAK_ON_EDGE, narrow, signal="zero"),
            Planned("composite at -50 dBFS, feedback at -20 dBFS, W 5", tm.LOW_COMPOSITE, narrow,
                    st.Amplifier(gain=10 ** (30 / 20), snr_db=45.0), st.Composite(level_dbfs=-50.0)),
            Planned("compressive amplifier, W 5", tm.OK, narrow),
        ]),
        Case("saturation", 17, [
            Planned("composite at -5 dBFS, clipped, W 5", tm.OK, narrow, shape=loud),
            Planned("strongly compressive amplifier, W 5, step shift 0, damping 0x0010", tm.OK, strong, STRONG),
            Planned("strongly compressive amplifier, W 5, step shift 0, damping 0x0010", tm.OK, strong, STRONG),
            Planned("strongly compressive amplifier, W 5, step shift 0, damping 0x0010", tm.OK, strong, STRONG),
        ]),
        Case("division", 8, [
            Planned("feedback 53 dB below the drive, W 2: g_est saturates", tm.OK, quiet, QUIET,
                    st.Composite(level_dbfs=-8.0), reset=True, saturates=("gain",)),
            Planned("the same feedback, envelope-locked FM, damping 4: L saturates", tm.OK,
                    dataclasses.replace(quiet, damping=4), QUIET, st.EnvelopeFm(), "envelope_fm",
                    saturates=("gain", "L")),
            Planned("core reset, one narrow carrier, W 8, damping 0: y saturates", tm.OK,
                    tm.Configuration(window=8, damping=0), delayed(1.4), st.Composite(carriers=1, width=0.005),
                    reset=True, saturates=("y",)),
            Planned("w0 of (-3, -2)/2**14 loaded, W 2, step shift 15: inv saturates", tm.OK,
                    tm.Configuration(window=2, step_shift=15), delayed(0.0), load=small_w0,
                    saturates=("inv",)),
            # n0 stays 0, so its power P is 0, and each of the two products that form P is 0.
            Planned("w0 of 0 loaded, W 2, step shift 15: n0 is 0", tm.NON_POSITIVE_PIVOT,
                    tm.Configuration(window=2, step_shift=15), delayed(0.0), load=zero_w0),
        ]),
        Case("saturated", 18, [
            Planned("w0 of 0.25 loaded, W 2, step shift 15: w'1 is 32768 and clips", tm.OK, rescale,
                    delayed(0.6), reset=True, load=over, clipped=("w",)),
            Planned("load after that update: w'1 reaches -32768 and clips nothing", tm.OK, rescale,
                    delayed(0.6), load=edge, clipped=()),
            Planned("core reset, the same load and update", tm.OK, rescale, delayed(0.6), reset=True,
                    load=edge, clipped=()),
            Planned("load: w'1 is -32772 and clips", tm.OK, rescale, delayed(0.6), load=under,
                    clipped=("w",)),
            Planned("core reset, w0 of 2.0 loaded, strongly compressive amplifier, step shift 0, damping "
                    "0x0010: w1 and w2 clip at the step", tm.OK,
                    tm.Configuration(window=2, step_shift=0, damping=0x0010),
                    dataclasses.replace(STRONG, delay=0.6), reset=True, load=double, clipped=("n",)),
            Planned("core reset, w0 of 2.0 loaded, linear amplifier: n0 clips at the step", tm.OK,
                    tm.Configuration(window=2), dataclasses.replace(LINEAR, delay=0.6), reset=True,
                    load=double, clipped=("n0",)),
        ]),
    ]


def main():
    parser = argparse.ArgumentParser(description="Write the bench vectors in tests/cases.")
    parser.add_argument("--lanes", type=int, default=tm.LANES)
    parser.add_argument("--output", type=Path, default=CASES)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)
    for case in cases():
        path, blocks = write_case(case, arguments.lanes, arguments.output)
        print(f"{path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}: "
              f"{', '.join(result.error_name for _, result, _, _, _ in blocks)}")
        if arguments.verbose:
            for line in summary(blocks):
                print("    " + line)


if __name__ == "__main__":
    main()
