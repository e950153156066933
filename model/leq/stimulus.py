"""Transmitted stream, channel and sample timing for the Lichen-EQ cases."""

import numpy as np

from leq import dmp
from leq.pilots import PILOT_AMPLITUDE, pilot_signs

SAMPLE_RATE = 137.5e6
PERIOD_PAIRS = 512
PILOT_PAIRS = 160
EDGE_PAIRS = 16
WINDOW_PAIRS = 64
SYMBOL_RMS = 128.0
ROLL_OFF = 0.05
SHAPING_HALF_LENGTH = 64
SAMPLE_LIMIT = 511

# CONSTELLATIONS
RING_RATIOS = {16: (1.0, 2.7), 32: (1.0, 2.84, 5.27)}


def constellation(order):
    """Points at an rms of 128 and their bit labels, with the demap's ring and sector layout."""
    layout = dmp.constellation(order == 32, RING_RATIOS[order])
    points = np.array([radius * np.exp(2j * np.pi * angle / 65536) for angle, radius, _ in layout])
    labels = np.array([label for _, _, label in layout])
    return points * SYMBOL_RMS / np.sqrt(np.mean(np.abs(points) ** 2)), labels


def ring_radii(order, gain=8):
    # equalized symbols come out at 8 times the transmitted level
    points, _ = constellation(order)
    magnitudes = sorted({round(abs(point), 6) for point in points})
    return [int(round(gain * magnitude)) for magnitude in magnitudes]


# PILOT BLOCK
def pilot_windows():
    # the shaping filter's response per bin, as the periodic pilot sees it in steady state
    signs = pilot_signs()
    response = raised_cosine_response(np.fft.fftfreq(WINDOW_PAIRS) * 2)
    bins_x = np.array([complex(i, q) for i, q in signs["x"]]) * PILOT_AMPLITUDE * response
    bins_y = np.array([complex(i, q) for i, q in signs["y"]]) * PILOT_AMPLITUDE * response
    return np.fft.ifft(bins_x), np.fft.ifft(bins_y)


def pilot_block():
    window_x, window_y = pilot_windows()
    a = np.stack([window_x, window_y])
    b = np.stack([window_x, -window_y])
    return np.concatenate([a[:, -EDGE_PAIRS:], a, b, b[:, :EDGE_PAIRS]], axis=1)


# PULSE SHAPING
def raised_cosine(half_length=SHAPING_HALF_LENGTH, roll_off=ROLL_OFF):
    # two samples per symbol, unit value at the symbol instant
    t = np.arange(-half_length, half_length + 1) / 2.0
    denominator = 1.0 - (2.0 * roll_off * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    taps = np.sinc(t) * np.cos(np.pi * roll_off * t) / safe
    return np.where(singular, np.pi / 4 * np.sinc(1.0 / (2.0 * roll_off)), taps)


def raised_cosine_response(frequency, roll_off=ROLL_OFF):
    # frequency in units of the symbol rate
    magnitude = np.abs(frequency)
    low = (1 - roll_off) / 2
    high = (1 + roll_off) / 2
    slope = 0.5 * (1 + np.cos(np.pi / roll_off * (magnitude - low)))
    return np.where(magnitude <= low, 1.0, np.where(magnitude >= high, 0.0, slope))


def convolve_centred(signal, taps, half_length):
    full = np.convolve(signal, taps)
    return full[half_length:half_length + len(signal)]


# CHANNEL
class Channel:
    def __init__(self, rng, delays=range(-6, 7), spread=0.1, mixing=0.3, phase=0.0,
                 frequency=0.0, noise_rms=0.0):
        self.taps = {}
        for delay in delays:
            if delay == 0:
                angle = mixing * rng.uniform(-1.0, 1.0)
                rotation = np.array([[np.cos(angle), -np.sin(angle)], [np.sin(angle), np.cos(angle)]])
                phases = np.exp(1j * rng.uniform(-np.pi, np.pi, size=(2, 1)))
                self.taps[delay] = rotation * phases
            else:
                scale = spread * np.exp(-abs(delay) / 2.5) / np.sqrt(2)
                self.taps[delay] = scale * (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2)))
        power = sum(np.sum(np.abs(tap) ** 2) for tap in self.taps.values()) / 2
        for delay in self.taps:
            self.taps[delay] = self.taps[delay] / np.sqrt(power)
        self.phase = phase
        self.frequency = frequency
        self.noise_rms = noise_rms
        self.rng = rng

    @classmethod
    def clean(cls):
        channel = cls(np.random.default_rng(0), delays=[0], mixing=0.0)
        channel.taps = {0: np.eye(2, dtype=complex)}
        return channel

    def apply(self, signal, first_index):
        output = np.zeros_like(signal)
        length = signal.shape[1]
        for delay, tap in self.taps.items():
            shifted = np.zeros_like(signal)
            if delay >= 0:
                shifted[:, delay:] = signal[:, :length - delay]
            else:
                shifted[:, :length + delay] = signal[:, -delay:]
            output += tap @ shifted
        index = first_index + np.arange(length)
        output *= np.exp(1j * (self.phase + 2 * np.pi * self.frequency * index / SAMPLE_RATE))
        if self.noise_rms:
            noise = self.rng.normal(size=(2, 2, length)) * self.noise_rms / np.sqrt(2)
            output += noise[0] + 1j * noise[1]
        return output


def quantize(values):
    return np.clip(np.floor(values + 0.5), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(np.int64)


def pack_pair(xi, xq, yi, yq, marker):
    word = 0
    for position, value in enumerate((xi, xq, yi, yq)):
        word |= (int(value) & 0x3FF) << (10 * position)
    return word | (int(marker) << 40)


# STREAM
class Stream:
    """Pairs of a stream whose pair 0 sits at position `phase` of the pilot period."""

    def __init__(self, pairs, order, channel, rng, phase=0, blank_periods=()):
        self.order = order
        points, labels = constellation(order)
        margin = SHAPING_HALF_LENGTH + 16
        total = pairs + 2 * margin
        position = (np.arange(total) - margin + phase) % PERIOD_PAIRS
        period = (np.arange(total) - margin + phase) // PERIOD_PAIRS

        # transmitter input at two samples per symbol
        drive = np.zeros((2, total), dtype=complex)
        block = pilot_block()
        pilot = position < PILOT_PAIRS
        symbol_slot = ~pilot & (position % 2 == 0)
        count = int(np.sum(symbol_slot))
        indices = rng.integers(0, len(points), size=(2, count))
        drive[:, symbol_slot] = points[indices]

        # Data is shaped in time. The pulse rings far past the 16-pair prefix at this roll-off,
        # so the pilot windows take the filter's response per bin instead, which is what a
        # periodic pilot sees in steady state, and join the shaped data unfiltered.
        taps = raised_cosine()
        shaped = np.stack([convolve_centred(drive[k], taps, SHAPING_HALF_LENGTH) for k in range(2)])
        shaped[:, pilot] += block[:, position[pilot]]
        received = channel.apply(shaped, -margin)
        keep = slice(margin, margin + pairs)
        received = received[:, keep]

        self.samples = np.stack([quantize(received.real), quantize(received.imag)])
        marker = pilot[keep].copy()
        for blank in blank_periods:
            marker &= period[keep] != blank
        self.marker = marker
        symbol_index = np.full((2, total), -1)
        symbol_index[:, symbol_slot] = indices
        self.symbols = symbol_index[:, keep]
        self.points = points
        self.labels = labels

    def __len__(self):
        return len(self.marker)

    def words(self):
        xi, yi = self.samples[0]
        xq, yq = self.samples[1]
        return [pack_pair(xi[k], xq[k], yi[k], yq[k], self.marker[k]) for k in range(len(self))]


# TIMING
def nominal_cycles(count, first, spacing=8):
    return [first + spacing * k for k in range(count)]


def cycles_from_offsets(first, offsets, spacing=8):
    # offsets in cycles against the nominal rate; every pair needs a cycle of its own
    cycles = []
    previous = None
    for k, offset in enumerate(offsets):
        cycle = first + spacing * k + int(offset)
        if previous is not None and cycle <= previous:
            cycle = previous + 1
        cycles.append(cycle)
        previous = cycle
    return cycles
