from dataclasses import dataclass
from typing import Optional

import numpy as np

from . import tansy_model as tm

FULL_SCALE = 32768.0
FEEDBACK_FULL_SCALE = 2048.0
PERIOD = 4096                           # every signal is periodic over this
CAPTURE_START = 1000


def dbfs(v, full_scale=FULL_SCALE):
    return 20 * np.log10(np.sqrt(np.mean(np.abs(v) ** 2)) / full_scale)


# COMPOSITE
@dataclass(frozen=True)
class Composite:
    level_dbfs: float = -12.0           # complex rms against one component's full scale
    carriers: int = 5
    spacing: float = 0.04               # carrier spacing, in units of the sample rate
    width: float = 0.016                # occupied band of one carrier


def composite(rng, shape=Composite()):
    bins = np.fft.fftfreq(PERIOD)
    spectrum = np.zeros(PERIOD, dtype=complex)
    centres = (np.arange(shape.carriers) - (shape.carriers - 1) / 2) * shape.spacing
    for centre in centres:
        band = np.abs(bins - centre) <= shape.width / 2
        count = int(band.sum())
        spectrum[band] = (rng.standard_normal(count) + 1j * rng.standard_normal(count)) \
            * np.exp(2j * np.pi * rng.random())
    x = np.fft.ifft(spectrum)
    x *= FULL_SCALE * 10 ** (shape.level_dbfs / 20) / np.sqrt(np.mean(np.abs(x) ** 2))
    return quantize(x, 16)


def quantize(v, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return (np.clip(np.round(v.real), low, high) + 1j * np.clip(np.round(v.imag), low, high))


# ENVELOPE-LOCKED FM
# The frequency follows the envelope, so the previous-sample terms carry the envelope deviation
# times the coupling where the third-order term carries it once. The factor entries L[i][1]
# (i from 3 to 5) then reach about coupling/4, near the 8 that the solver's 24 bits hold.
@dataclass(frozen=True)
class EnvelopeFm:
    level_dbfs: float = -8.0
    depth: float = 0.006                # rms envelope deviation, relative
    coupling: float = 30.0              # phase step per unit of deviation, radians
    width: float = 0.01                 # band of the deviation, in units of the sample rate
    turns: int = 7                      # carrier turns over the period


def envelope_fm(rng, shape=EnvelopeFm()):
    bins = np.fft.fftfreq(PERIOD)
    spectrum = np.where(np.abs(bins) <= shape.width / 2,
                        rng.standard_normal(PERIOD) + 1j * rng.standard_normal(PERIOD), 0)
    spectrum[0] = 0
    deviation = np.fft.ifft(spectrum).real
    deviation *= shape.depth / np.sqrt(np.mean(deviation ** 2))
    steps = shape.coupling * deviation
    steps += (2 * np.pi * shape.turns - steps.sum()) / PERIOD
    x = (1 + deviation) * np.exp(1j * np.cumsum(steps))
    x *= FULL_SCALE * 10 ** (shape.level_dbfs / 20) / np.sqrt(np.mean(np.abs(x) ** 2))
    return quantize(x, 16)


# ACTUATOR
def actuator(x16, w_words):
    w = [complex(*tm.coefficient_value(word)) / tm.ONE for word in w_words]
    previous = np.roll(x16, 1)
    terms = []
    for sample in (x16, previous):
        power = np.abs(sample / FULL_SCALE) ** 2
        terms += [sample, sample * power, sample * power ** 2]
    return sum(w[k] * terms[k] for k in range(tm.COEFFICIENTS))


# AMPLIFIER
@dataclass(frozen=True)
class Amplifier:
    gain: complex = 0.5 * np.exp(0.7j)  # from the 16-bit drive to the 12-bit feedback, in full scales
    saturation: Optional[float] = None  # Rapp input saturation, in full scales
    smoothness: float = 2.0
    am_pm: float = 0.0                  # phase at the saturation amplitude, radians
    memory: complex = 0.0               # third-order term of the previous drive sample
    delay: float = 3.4
    snr_db: Optional[float] = 45.0


def fractional_delay(v, delay):
    bins = np.fft.fftfreq(len(v))
    return np.fft.ifft(np.fft.fft(v) * np.exp(-2j * np.pi * bins * delay))


def amplify(z, amplifier, rng):
    drive = z / FULL_SCALE
    r = np.abs(drive)
    if amplifier.saturation is None:
        out = drive
    else:
        ratio = r / amplifier.saturation
        am_am = 1 / (1 + ratio ** (2 * amplifier.smoothness)) ** (1 / (2 * amplifier.smoothness))
        am_pm = amplifier.am_pm * ratio ** 2 / (1 + ratio ** 2)
        out = drive * am_am * np.exp(1j * am_pm)
    previous = np.roll(drive, 1)
    out = out + amplifier.memory * previous * np.abs(previous) ** 2
    out = amplifier.gain * FEEDBACK_FULL_SCALE * fractional_delay(out, amplifier.delay)
    if amplifier.snr_db is not None:
        power = np.mean(np.abs(out) ** 2) * 10 ** (-amplifier.snr_db / 10)
        out = out + np.sqrt(power / 2) * (rng.standard_normal(len(out)) + 1j * rng.standard_normal(len(out)))
    return quantize(out, 12)


# PORT WORDS
def tx_words(x16):
    re = x16.real.astype(np.int64) & 0xFFFF
    im = x16.imag.astype(np.int64) & 0xFFFF
    return [int(word) for word in (re << 16) | im]


def fb_words(y12, rng):
    # The low 4 bits of each component are random, because the engine must ignore them.
    re = y12.real.astype(np.int64) & 0xFFF
    im = y12.imag.astype(np.int64) & 0xFFF
    low = rng.integers(0, 16, size=(2, len(y12)))
    return [int(word) for word in (re << 20) | (low[0] << 16) | (im << 4) | low[1]]


def capture(v, start=CAPTURE_START):
    return np.roll(v, -start)[:tm.CAPTURE_LENGTH]


# CLOSED LOOP
@dataclass
class Step:
    configuration: tm.Configuration
    tx_words: list
    fb_words: list
    result: tm.Result
    state_before: tm.State


def captures(rng, state, amplifier, shape=Composite(), x16=None):
    if x16 is None:
        x16 = composite(rng, shape)
    z = actuator(x16, state.w)
    y12 = amplify(z, amplifier, rng)
    return tx_words(capture(x16)), fb_words(capture(y12), rng)


def closed_loop(rng, updates, amplifier, configuration=tm.Configuration(), state=tm.State(),
                shape=Composite(), lanes=tm.LANES):
    steps = []
    for _ in range(updates):
        tx, fb = captures(rng, state, amplifier, shape)
        result = tm.update(tx, fb, configuration, state, lanes)
        steps.append(Step(configuration, tx, fb, result, state))
        state = result.state
    return steps


def error_power(result):
    e = result.debug.e
    return float(np.mean(e[0].astype(float) ** 2 + e[1].astype(float) ** 2))
