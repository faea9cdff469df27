from .fixed import rne_shift, saturate, saturate_unsigned, to_signed

CHANNELS = 16
BEATS = 8


def unpack_beat(data):
    return [to_signed(data >> shift, 12) for shift in (0, 12, 24, 36)]


class Ingest:
    """Beat alignment; returns the 16 (I, Q) pairs of a sample on its beat 7."""

    def __init__(self):
        self.beats = []
        self.in_progress = False
        self.align_errors = 0

    def accept(self, first, data):
        if first:
            if self.in_progress:
                self.align_errors += 1
            self.beats = [data]
            self.in_progress = True
        elif self.in_progress:
            self.beats.append(data)
        else:
            return None
        if len(self.beats) < BEATS:
            return None
        self.in_progress = False
        sample = []
        for data in self.beats:
            i0, q0, i1, q1 = unpack_beat(data)
            sample.append((i0, q0))
            sample.append((i1, q1))
        self.beats = []
        return sample


def envelope(sample):
    return sum(i * i + q * q for i, q in sample)


class Pulse:
    __slots__ = ("ts", "amp", "ovl", "signature")


class Detector:
    """Envelope, leading edges with blanking, and the flat-top pulse attributes."""

    def __init__(self, ts_bits=24):
        self.ts_bits = ts_bits
        self.history = []
        self.previous_envelope = 0
        self.last_edge = None
        self.forming = []
        self.untested = []
        self.detected = 0

    def sample(self, index, sample, threshold=None):
        """Sample `index` (time stamp before wrapping); its edge test is made now with the threshold
        given, or later by test_edge()."""
        energy = envelope(sample)
        assert energy < 1 << 28
        self.history.append((sample, energy))
        del self.history[:-7]

        self.untested.append((index, energy, self.previous_envelope))
        self.previous_envelope = energy
        if threshold is not None:
            self.test_edge(threshold)

        if self.forming and self.forming[0] + 5 == index:
            return self.pulse(self.forming.pop(0))
        return None

    def test_edge(self, threshold):
        """Edge test of the oldest untested sample."""
        index, energy, previous = self.untested.pop(0)
        edge = (energy >= threshold and energy >= 2 * previous
                and (self.last_edge is None or index - self.last_edge > 5))
        if edge:
            self.last_edge = index
            self.detected += 1
            self.forming.append(index)

    def pulse(self, edge):
        # history holds samples edge+1 .. edge+5 as the last five entries
        window = self.history[-5:]
        energies = [energy for _, energy in window]
        pulse = Pulse()
        pulse.ts = edge % (1 << self.ts_bits)
        pulse.amp = saturate_unsigned(rne_shift(energies[1], 17), 11)
        pulse.ovl = int(any(energies[m] >= 2 * energies[m - 1] or 2 * energies[m] < energies[m - 1]
                            for m in range(1, 5)))
        top = [sample for sample, _ in window[1:]]
        signature = []
        for channel in range(CHANNELS):
            total_i = sum(sample[channel][0] for sample in top)
            total_q = sum(sample[channel][1] for sample in top)
            signature.append((saturate(rne_shift(total_i, 2), 12), saturate(rne_shift(total_q, 2), 12)))
        pulse.signature = signature
        return pulse
