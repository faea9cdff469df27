import pytest

from grs_model import lanes
from grs_model.detect import Detector
from grs_model.fixed import rne_shift, saturate, saturate_unsigned


@pytest.mark.parametrize("value, shift, expected", [
    (2, 2, 0), (6, 2, 2), (10, 2, 2), (-2, 2, 0), (-6, 2, -2), (5, 2, 1), (7, 2, 2),
    (-5, 2, -1), (-7, 2, -2), (4, 3, 0), (12, 3, 2), (-4, 3, 0), (-12, 3, -2), (-13, 3, -2),
    (2048, 12, 0), (6144, 12, 2), (6145, 12, 2), (0, 5, 0), (3, 0, 3),
])
def test_round_to_nearest_even(value, shift, expected):
    assert rne_shift(value, shift) == expected


def test_saturation():
    assert saturate(2048, 12) == 2047
    assert saturate(-2049, 12) == -2048
    assert saturate(32768, 16) == 32767
    assert saturate(-32769, 16) == -32768
    assert saturate(-5, 12) == -5
    assert saturate_unsigned(2048, 11) == 2047
    assert saturate_unsigned(-1, 11) == 0


def flat_top(values):
    """Signature element I of channel 0 for flat-top samples with these I values."""
    detector = Detector()
    quiet = [(0, 0)] * 16
    detector.sample(0, quiet, 1)
    loud = [(1000, 0)] * 16
    pulse = None
    for index, value in enumerate([1000, 1000] + list(values)):
        sample = [(value, 0)] + loud[1:]
        pulse = detector.sample(index + 1, sample, 1) or pulse
    return pulse


@pytest.mark.parametrize("values, expected", [
    ((1, 1, 0, 0), 0), ((1, 1, 1, 3), 2), ((-1, -1, 0, 0), 0), ((-1, -1, -1, -3), -2),
    ((2047, 2047, 2047, 2046), 2047), ((-2048, -2048, -2048, -2048), -2048),
    ((2047, 2047, 2047, 2047), 2047), ((1, 1, 1, 2), 1),
])
def test_signature_rounding(values, expected):
    assert flat_top(values).signature[0][0] == expected


def test_amplitude_rounding():
    detector = Detector()
    quiet = [(0, 0)] * 16
    detector.sample(0, quiet, 1)
    # E = 16 * 2 * 64^2 = 131072 * 1 exactly, then E = 3 * 2^16 (ties to even at 1.5)
    samples = [[(64, 64)] * 16, [(64, 64)] * 16, [(64, 64)] * 16, [(64, 64)] * 16,
               [(64, 64)] * 16, [(64, 64)] * 16]
    pulse = None
    for index, sample in enumerate(samples):
        pulse = detector.sample(index + 1, sample, 1) or pulse
    assert pulse.amp == 1
    assert rne_shift(3 << 16, 17) == 2


def test_move_rounding():
    centroid = [(100, -100)] * 16
    signature = [(10, -3)] * 16
    # 16 r = (160, -48): (160 - 100) / 8 = 7.5 -> 8, (-48 + 100) / 8 = 6.5 -> 6
    assert lanes.move(centroid, signature, 0)[0] == (108, -94)
    # rotation by one quarter turn: (I, Q) -> (-Q, I) = (3, 10), 16 r = (48, 160)
    assert lanes.move(centroid, signature, 1)[0] == (100 + rne_shift(48 - 100, 3), -100 + rne_shift(160 + 100, 3))


def test_negated_full_scale_is_exact():
    centroid = [(-32768, -32768)] * 16
    signature = [(-2048, -2048)] * 16
    # rotating -2048 by two quarter turns gives +2048, so 16 r = 32768 before the difference
    assert lanes.move(centroid, signature, 2)[0] == (-32768 + 8192, -32768 + 8192)
    assert lanes.move([(32767, 32767)] * 16, signature, 2)[0] == (32767, 32767)
