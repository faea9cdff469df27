import cmath
import math
import random

CHANNELS = 16
PULSE_WIDTH = 9
CODE_SPACING = 29
F2_OFFSET = 406
SPI_OFFSET = 493
POSITIONS = ("C1", "A1", "C2", "A2", "C4", "A4", "X", "B1", "D1", "B2", "D2", "B4", "D4")
FULL_SCALE = 2047


def steering(sine):
    """Half-wavelength uniform linear array, direction given as sin(theta)."""
    return [cmath.exp(1j * math.pi * k * sine) for k in range(CHANNELS)]


def code_bits(code):
    """Octal Mode A code such as '7500' as the set of pulse names."""
    names = set()
    for digit, letter in zip(code, "ABCD"):
        value = int(digit, 8)
        for weight in (1, 2, 4):
            if value & weight:
                names.add(f"{letter}{weight}")
    return names


def reply_offsets(code, spi=False, x=False):
    names = code_bits(code)
    if x:
        names.add("X")
    offsets = [0]
    offsets += [CODE_SPACING * (j + 1) for j, name in enumerate(POSITIONS) if name in names]
    offsets.append(F2_OFFSET)
    if spi:
        offsets.append(SPI_OFFSET)
    return offsets


class Scene:
    def __init__(self, length, noise, seed):
        self.length = length
        self.rng = random.Random(seed)
        self.noise = noise
        self.field = [[0j] * CHANNELS for _ in range(length)]
        self.pulses = []

    def add_pulse(self, start, amplitude, vector, phase, delay=0.0, width=PULSE_WIDTH, label=None):
        """Rectangular pulse from sample start + delay; the rise and fall share one sample."""
        weights = [1.0 - delay] + [1.0] * (width - 1) + ([delay] if delay > 0 else [])
        carrier = amplitude * cmath.exp(1j * phase)
        for offset, weight in enumerate(weights):
            index = start + offset
            if 0 <= index < self.length and weight > 0:
                row = self.field[index]
                for channel in range(CHANNELS):
                    row[channel] += weight * carrier * vector[channel]
        self.pulses.append((start, label))

    def add_reply(self, f1, code, amplitude, vector, phase, spi=False, x=False, delay=0.0, label=None):
        for offset in reply_offsets(code, spi, x):
            self.add_pulse(f1 + offset, amplitude, vector, phase, delay, label=label)

    def add_alternating(self, start, amplitude, vector, phase, width=PULSE_WIDTH):
        """Pulse whose carrier turns by half a cycle every sample, so its flat-top sum is zero."""
        carrier = amplitude * cmath.exp(1j * phase)
        for offset in range(width):
            sign = -1 if offset % 2 else 1
            row = self.field[start + offset]
            for channel in range(CHANNELS):
                row[channel] += sign * carrier * vector[channel]
        self.pulses.append((start, "alternating"))

    def samples(self):
        gauss = self.rng.gauss
        sigma = self.noise
        quantized = []
        for row in self.field:
            sample = []
            for value in row:
                i = round(value.real + gauss(0.0, sigma))
                q = round(value.imag + gauss(0.0, sigma))
                sample.append((max(-2048, min(FULL_SCALE, i)), max(-2048, min(FULL_SCALE, q))))
            quantized.append(sample)
        return quantized


def pack_beat(valid, first, data):
    return valid << 49 | first << 48 | data


def beat_data(sample, beat):
    data = 0
    for half, (i, q) in enumerate(sample[2 * beat:2 * beat + 2]):
        data |= ((i & 0xFFF) | (q & 0xFFF) << 12) << (24 * half)
    return data


def stream(samples, gaps=None, misplaced=(), stray=()):
    """One beat per cycle; returns the beats and the cycle of each sample's beat 0.
    gaps maps (sample, beat) to idle cycles before that beat, misplaced lists (sample, beat)
    pairs sent with sample_first high, and stray lists samples followed by one extra beat
    without sample_first."""
    gaps = gaps or {}
    misplaced = set(misplaced)
    stray = set(stray)
    beats = []
    starts = []
    for index, sample in enumerate(samples):
        starts.append(len(beats) + gaps.get((index, 0), 0))
        for beat in range(8):
            beats.extend([0] * gaps.get((index, beat), 0))
            first = int(beat == 0 or (index, beat) in misplaced)
            beats.append(pack_beat(1, first, beat_data(sample, beat)))
        if index in stray:
            beats.append(pack_beat(1, 0, beat_data(sample, 0)))
    return beats, starts


def beats(samples, **options):
    return stream(samples, **options)[0]
