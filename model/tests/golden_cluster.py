#!/usr/bin/env python3
"""Cycle-timed golden of the comparison and the decision, and vectors for the cluster engine testbench."""
import argparse
import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "grs_model"))
from logtable import G  # noqa: E402

NO_CLUSTER = 31
WINDOW = 50
DECISION = 48
AGE_MAX = 1023


def rne_shift(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def log2_fixed(value):
    # L(0) is taken as 0, the result of a zero leading-one position
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    if exponent >= 18:
        mantissa = (value >> (exponent - 18)) & 0x3FFFF
    else:
        mantissa = (value << (18 - exponent)) & 0x3FFFF
    index = mantissa >> 12
    fraction = mantissa & 0xFFF
    return 4096 * exponent + G[index] + rne_shift((G[index + 1] - G[index]) * fraction, 12)


def rotate(element, turns):
    i, q = element
    return [(i, q), (-q, i), (-i, -q), (q, -i)][turns]


def quadrant(real, imag):
    if abs(real) >= abs(imag):
        return 0 if real >= 0 else 2
    return 1 if imag > 0 else 3


def compare(signature, centroid, fraction):
    real = sum(si * ci + sq * cq for (si, sq), (ci, cq) in zip(signature, centroid))
    imag = sum(si * cq - sq * ci for (si, sq), (ci, cq) in zip(signature, centroid))
    power = real * real + imag * imag
    signature_norm = sum(i * i + q * q for i, q in signature)
    centroid_norm = sum(i * i + q * q for i, q in centroid)
    threshold = (fraction * signature_norm) * centroid_norm
    assert -(1 << 32) <= real < (1 << 32) and -(1 << 32) <= imag < (1 << 32)
    assert power < (1 << 66) and centroid_norm < (1 << 36) and threshold < (1 << 80)
    match = signature_norm > 0 and centroid_norm > 0 and (power << 16) >= threshold
    score = log2_fixed(power) - log2_fixed(centroid_norm)
    assert -(1 << 19) <= score < (1 << 19)
    return match, score, quadrant(real, imag)


class Engine:
    def __init__(self, lane_count):
        self.slots = 4 * lane_count
        self.centroids = [None] * self.slots
        self.claimed = [False] * self.slots
        self.ages = [0] * self.slots
        self.pending = None
        self.previous = [(0, 0)] * 16

    def window(self, pulse):
        valid = [self.claimed[k] and self.ages[k] < pulse["aging_limit"] for k in range(self.slots)]
        if self.pending is not None:
            kind, slot, turns = self.pending
            if kind == "move":
                self.centroids[slot] = [
                    tuple(saturate(c + rne_shift(16 * r - c, 3), 16) for c, r in zip(element, rotate(previous, turns)))
                    for element, previous in zip(self.centroids[slot], self.previous)]
            else:
                self.centroids[slot] = [(16 * i, 16 * q) for i, q in self.previous]
        fraction = pulse["overlap_fraction"] if pulse["overlap"] else pulse["match_fraction"]
        signature = pulse["signature"]
        candidates = []
        for k in range(self.slots):
            if valid[k]:
                match, score, turns = compare(signature, self.centroids[k], fraction)
                if match:
                    candidates.append((-score, k, turns))
        candidates.sort()
        signature_norm = sum(i * i + q * q for i, q in signature)
        decision = {"cl0": NO_CLUSTER, "cl1": NO_CLUSTER, "overlap_claim": 0, "touched": [], "claim": None}
        if candidates:
            decision["cl0"] = candidates[0][1]
            decision["touched"].append(candidates[0][1])
            if pulse["overlap"] and len(candidates) > 1:
                decision["cl1"] = candidates[1][1]
                decision["touched"].append(candidates[1][1])
            decision["update"] = ("move", candidates[0][1], candidates[0][2])
        elif signature_norm > 0 and not all(valid):
            free = valid.index(False)
            decision["cl0"] = free
            decision["touched"].append(free)
            decision["claim"] = free
            decision["overlap_claim"] = int(pulse["overlap"])
            decision["update"] = ("claim", free, 0)
        else:
            decision["update"] = None
        self.previous = signature
        return decision

    def decide(self, decision):
        self.pending = decision["update"]
        if decision["claim"] is not None:
            self.claimed[decision["claim"]] = True


def run(pulses, lane_count, tick_period, tick_phase):
    engine = Engine(lane_count)
    results = []
    issue = None
    pending_decision = None
    index = 0
    cycle = 0
    while index < len(pulses) or pending_decision is not None:
        touched = ()
        if pending_decision is not None and pending_decision[0] == cycle:
            decision = pending_decision[1]
            engine.decide(decision)
            touched = decision["touched"]
            pending_decision = None
        if index < len(pulses):
            ready = issue is None or cycle >= issue + WINDOW
            if ready and cycle >= pulses[index]["request"]:
                issue = cycle
                decision = engine.window(pulses[index])
                decision["issue"] = cycle
                results.append(decision)
                pending_decision = (cycle + DECISION, decision)
                index += 1
        for k in touched:
            engine.ages[k] = 0
        if cycle % tick_period == tick_phase:
            for k in range(engine.slots):
                if k not in touched and engine.ages[k] < AGE_MAX:
                    engine.ages[k] += 1
        cycle += 1
    return results


def element_value(value):
    return max(-2048, min(2047, int(round(value))))


def make_pulses(case, count, seed, lane_count):
    rng = random.Random(seed)
    directions = []
    for _ in range(6 * lane_count if case == "claims" else 2 * lane_count + 2):
        directions.append([cmath.rect(rng.uniform(0.3, 1.0), rng.uniform(0, 2 * math.pi)) for _ in range(16)])
    pulses = []
    request = 0
    for number in range(count):
        overlap = rng.random() < 0.25
        kind = rng.random()
        amplitude = rng.choice([40, 300, 1200, 1900])
        if case == "extremes" and kind < 0.15:
            signature = [(rng.choice([-2048, 2047]), rng.choice([-2048, 2047])) for _ in range(16)]
        elif kind < 0.06:
            signature = [(0, 0)] * 16
        elif kind < 0.12:
            signature = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(16)]
        else:
            first = rng.choice(directions)
            phase = cmath.rect(1.0, rng.uniform(0, 2 * math.pi))
            noise = rng.choice([0.0, 0.02, 0.1, 0.3])
            values = [amplitude * phase * d + complex(rng.gauss(0, noise * amplitude), rng.gauss(0, noise * amplitude))
                      for d in first]
            if overlap:
                second = rng.choice(directions)
                other = cmath.rect(rng.uniform(0.5, 1.0), rng.uniform(0, 2 * math.pi))
                values = [v + amplitude * other * d for v, d in zip(values, second)]
            signature = [(element_value(v.real), element_value(v.imag)) for v in values]
        if case == "extremes":
            match_fraction = rng.choice([0, 65535, 0xE666, 0x8000])
            overlap_fraction = rng.choice([0, 65535, 0x8000])
        else:
            match_fraction = rng.choice([0xE666, 0xE666, 0xC000, 0xF800])
            overlap_fraction = rng.choice([0x8000, 0x6000])
        aging_limit = rng.choice([16, 17, 20, 64]) if case == "claims" else rng.choice([64, 1023])
        gap = rng.choice([0, 0, 0, 10, 49, 50, 51, 120])
        request += gap
        pulses.append({"request": request, "overlap": int(overlap), "index": number % 256,
                       "match_fraction": match_fraction, "overlap_fraction": overlap_fraction,
                       "aging_limit": aging_limit, "signature": signature})
    return pulses


def signature_hex(signature):
    word = 0
    for element, (i, q) in enumerate(signature):
        word |= (i & 0xFFF) << (24 * element)
        word |= (q & 0xFFF) << (24 * element + 12)
    return f"{word:096x}"


def main():
    parser = argparse.ArgumentParser(description="vectors and expected decisions for the cluster engine testbench")
    parser.add_argument("--case", choices=["random", "extremes", "claims"], default="random")
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    tick_period = {"claims": 23, "extremes": 97, "random": 211}[args.case]
    tick_phase = args.seed % tick_period
    pulses = make_pulses(args.case, args.count, args.seed, args.lanes)
    results = run(pulses, args.lanes, tick_period, tick_phase)
    lines = [f"{len(pulses)} {tick_period} {tick_phase}"]
    for pulse, result in zip(pulses, results):
        lines.append(" ".join([
            str(pulse["request"]), str(pulse["overlap"]), str(pulse["index"]), str(pulse["match_fraction"]),
            str(pulse["overlap_fraction"]), str(pulse["aging_limit"]), signature_hex(pulse["signature"]),
            str(result["issue"]), str(result["cl0"]), str(result["cl1"]), str(result["overlap_claim"])]))
    args.out.write_text("\n".join(lines) + "\n")
    assigned = sum(r["cl0"] != NO_CLUSTER for r in results)
    seconds = sum(r["cl1"] != NO_CLUSTER for r in results)
    claims = sum(r["claim"] is not None for r in results)
    print(f"{args.case}: {len(results)} pulses, {assigned} assigned, {claims} claims, {seconds} second matches, "
          f"{len(results) - assigned} unassigned")


if __name__ == "__main__":
    main()
