import cmath
import math

from grs_model import lanes
from grs_model.assignment import NO_CLUSTER, Slots, ranking
from grs_model.detect import envelope

FULL = 0xFFFF


def vector(sine, amplitude, phase=0.0):
    values = []
    for k in range(16):
        value = amplitude * cmath.exp(1j * (math.pi * k * sine + phase))
        values.append((round(value.real), round(value.imag)))
    return values


class Candidate:
    def __init__(self, power, centroid_norm):
        self.match = True
        self.score = lanes.score(power, centroid_norm)


def test_design_review_score_ranking():
    # |c|^2 of A and B with normalized correlations 0.99 and 0.95
    signature_norm = 52_000_000
    norm_a = 65_568_857_409
    norm_b = 55_115_156_331
    power_a = round(0.99 ** 2 * signature_norm * norm_a)
    power_b = round(0.95 ** 2 * signature_norm * norm_b)
    assert ranking([Candidate(power_b, norm_b), Candidate(power_a, norm_a)]) == [1, 0]
    assert ranking([Candidate(power_a, norm_a), Candidate(power_b, norm_b)]) == [0, 1]


def test_mantissa_correction_ranking():
    # equal exponents; B is better by 0.55 percent and must win
    power_a = round(1.015625 * 2 ** 50)
    norm_a = round(1.00703 * 2 ** 33)
    power_b = round(1.01406 * 2 ** 50)
    norm_b = 2 ** 33
    assert lanes.score(power_b, norm_b) > lanes.score(power_a, norm_a)
    assert ranking([Candidate(power_a, norm_a), Candidate(power_b, norm_b)]) == [1, 0]


def test_zero_signature_neither_matches_nor_claims():
    slots = Slots(4)
    signature = [(0, 0)] * 16
    centroid = lanes.claim(vector(0.3, 500))
    result = lanes.compare(signature, centroid, 0, 0, True)
    assert not result.match
    decision, _ = slots.window(signature, False, 0xE666, 64)
    assert decision.cl0 == NO_CLUSTER and decision.update is None and not decision.claimed


def test_zero_centroid_never_matches():
    signature = vector(0.365, 500)
    norm = lanes.norm(signature)
    result = lanes.compare(signature, [(0, 0)] * 16, 0, norm, True)
    assert not result.match

    # every slot valid, one of them with a zero centroid: the pulse stays unassigned
    slots = Slots(4)
    slots.claimed = [True] * 16
    slots.centroids = [lanes.claim(vector(-0.9 + 0.11 * k, 500)) for k in range(16)]
    slots.centroids[3] = [(0, 0)] * 16
    decision, results = slots.window(signature, False, 0xE666, 64)
    assert not results[3].match
    assert decision.cl0 == NO_CLUSTER and not decision.claimed


def test_fraction_zero_matches_any_valid_slot():
    signature = vector(0.3, 500)
    other = lanes.claim(vector(-0.4, 500, 1.0))
    norm = lanes.norm(signature)
    assert lanes.compare(signature, other, 0 * norm, norm, True).match
    assert not lanes.compare(signature, other, 0 * norm, norm, False).match


def test_fraction_full_scale():
    signature = vector(0.3, 500)
    norm = lanes.norm(signature)
    # collinear centroid: P = |s|^2 |c|^2, which passes 65535 / 65536
    exact = lanes.compare(signature, lanes.claim(signature), FULL * norm, norm, True)
    assert exact.match
    rotated = [(-q, i) for i, q in signature]
    assert lanes.compare(signature, lanes.claim(rotated), FULL * norm, norm, True).match
    nudged = list(signature)
    nudged[5] = (nudged[5][0] + 30, nudged[5][1])
    assert not lanes.compare(signature, lanes.claim(nudged), FULL * norm, norm, True).match


def test_full_scale_has_no_overflow():
    sample = [(-2048, -2048)] * 16
    assert envelope(sample) == 1 << 27
    for signature in ([(-2048, -2048)] * 16, [(2047, -2048)] * 16, [(-2048, 2047), (2047, -2048)] * 8):
        norm = lanes.norm(signature)
        for centroid in ([(-32768, -32768)] * 16, [(32767, -32768)] * 16, lanes.claim(signature)):
            for fraction in (0, 0x8000, FULL):
                result = lanes.compare(signature, centroid, fraction * norm, norm, True)
                assert 0 <= result.power < 1 << 66
                assert -(1 << 19) <= result.score < 1 << 19

    # the whole slot path at full scale: claim, then moves of the opposite sign
    slots = Slots(4)
    first = [(-2048, -2048)] * 16
    decision, _ = slots.window(first, False, FULL, 64)
    slots.decide(decision)
    for signature in ([(2047, 2047)] * 16, [(-2048, -2048)] * 16, [(2047, 2047)] * 16):
        decision, _ = slots.window(signature, False, 0xE666, 64)
        assert decision.cl0 == 0
        slots.decide(decision)


def test_opposite_carrier_phase_keeps_centroid():
    signature = vector(0.25, 600, 0.4)
    negated = [(-i, -q) for i, q in signature]
    slots = Slots(4)
    decision, _ = slots.window(signature, False, 0xE666, 64)
    assert decision.claimed and decision.cl0 == 0
    slots.decide(decision)
    for _ in range(5):
        decision, results = slots.window(negated, False, 0xE666, 64)
        assert decision.cl0 == 0 and decision.update == ("move", 0, 2)
        assert slots.centroids[0] == lanes.claim(signature)
        slots.decide(decision)
    slots.window(signature, False, 0xE666, 64)
    assert slots.centroids[0] == lanes.claim(signature)


def test_quarter_turn_carrier_phase_keeps_centroid():
    signature = vector(-0.6, 700, 1.1)
    slots = Slots(4)
    decision, _ = slots.window(signature, False, 0xE666, 64)
    slots.decide(decision)
    turned = [(-q, i) for i, q in signature]
    decision, _ = slots.window(turned, False, 0xE666, 64)
    assert decision.update == ("move", 0, 3)
    slots.decide(decision)
    slots.window(signature, False, 0xE666, 64)
    assert slots.centroids[0] == lanes.claim(signature)


def test_second_match_only_for_overlapped_pulses():
    a = vector(0.2, 600)
    b = vector(-0.5, 600, 0.3)
    mixture = [(ai + bi, aq + bq) for (ai, aq), (bi, bq) in zip(a, b)]
    for overlapped, second in ((False, NO_CLUSTER), (True, 1)):
        slots = Slots(4)
        for signature in (a, b):
            decision, _ = slots.window(signature, False, 0xE666, 64)
            slots.decide(decision)
        decision, results = slots.window(mixture, overlapped, 0x6000, 64)
        assert decision.cl0 == 0 and decision.cl1 == second


def test_aged_slot_is_reclaimed():
    slots = Slots(4)
    decision, _ = slots.window(vector(0.2, 600), False, 0xE666, 16)
    slots.decide(decision)
    for _ in range(15):
        slots.tick()
    decision, _ = slots.window(vector(-0.5, 600), False, 0xE666, 16)
    assert decision.cl0 == 1
    slots.decide(decision)
    slots.tick()
    decision, _ = slots.window(vector(-0.1, 600), False, 0xE666, 16)
    assert decision.cl0 == 0 and decision.claimed
