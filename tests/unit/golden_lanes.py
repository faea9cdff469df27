#!/usr/bin/env python3
"""Expected stage 10 results of every comparator lane, from the reference model, for the cluster engine testbench."""
import argparse
import copy
import pathlib
import random
import sys

root = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "model"))
sys.path.insert(0, str(root / "model" / "tests"))
import golden_cluster  # noqa: E402
from grs_model import lanes  # noqa: E402
from grs_model.assignment import Slots, ranking  # noqa: E402

DECISION = 48
SCORE_MASK = (1 << 20) - 1


def read_vectors(path):
    lines = path.read_text().split("\n")
    count, tick_period, tick_phase = (int(field) for field in lines[0].split())
    pulses = []
    for line in lines[1:1 + count]:
        fields = line.split()
        if len(fields) != 11:
            sys.exit(f"{path}: bad vector line {line!r}")
        word = int(fields[6], 16)
        signature = []
        for element in range(16):
            i = (word >> (24 * element)) & 0xFFF
            q = (word >> (24 * element + 12)) & 0xFFF
            signature.append((i - 4096 * (i >> 11), q - 4096 * (q >> 11)))
        pulses.append({"request": int(fields[0]), "overlap": int(fields[1]), "index": int(fields[2]),
                       "match_fraction": int(fields[3]), "overlap_fraction": int(fields[4]),
                       "aging_limit": int(fields[5]), "signature": signature, "issue": int(fields[7]),
                       "cl0": int(fields[8]), "cl1": int(fields[9]), "overlap_claim": int(fields[10])})
    if len(pulses) != count:
        sys.exit(f"{path}: {len(pulses)} vector lines, header says {count}")
    return pulses, tick_period, tick_phase


def fraction_of(pulse):
    return pulse["overlap_fraction"] if pulse["overlap"] else pulse["match_fraction"]


def replay(pulses, issues, lane_count, tick_period, tick_phase, choose=None):
    """The model's slots taken through the windows in the testbench's cycles; returns each window's results."""
    slots = Slots(lane_count)
    windows = []
    pending = {}
    issued = {cycle: number for number, cycle in enumerate(issues)}
    for cycle in range(issues[-1] + DECISION + 1):
        touched = ()
        if cycle in pending:
            decision = pending.pop(cycle)
            slots.decide(decision)
            touched = decision.touched
        if cycle in issued:
            pulse = pulses[issued[cycle]]
            if choose is not None:
                choose(slots, pulse)
            decision, results = slots.window(pulse["signature"], bool(pulse["overlap"]), fraction_of(pulse),
                                             pulse["aging_limit"])
            windows.append((decision, results))
            pending[cycle + DECISION] = decision
        if cycle % tick_period == tick_phase:
            slots.tick(touched)
    return windows


def lane_words(results, lane_count):
    """Best and second of each lane after stage 10 of each of its slots, packed as the testbench reads them."""
    words = []
    for lane in range(lane_count):
        lane_results = results[4 * lane:4 * lane + 4]
        for step in range(4):
            order = ranking(lane_results[:step + 1])
            word = 0
            if order:
                best = lane_results[order[0]]
                word |= 1 << 47 | (best.score & SCORE_MASK) << 27 | order[0] << 25 | best.quadrant << 23
            if len(order) > 1:
                word |= 1 << 22 | (lane_results[order[1]].score & SCORE_MASK) << 2 | order[1]
            words.append(word)
    return words


def boundary_chooser(seed):
    """Sets the pulse's fraction at the match boundary of one valid slot, just inside or just outside."""
    rng = random.Random(seed)

    def choose(slots, pulse):
        signature_norm = lanes.norm(pulse["signature"])
        probe = copy.deepcopy(slots)
        valid = probe.valid(pulse["aging_limit"])
        _, results = probe.window(pulse["signature"], bool(pulse["overlap"]), 0, pulse["aging_limit"])
        candidates = [result for k, result in enumerate(results) if valid[k] and result.centroid_norm > 0]
        if signature_norm == 0 or not candidates:
            return
        target = rng.choice(candidates)
        fraction = (target.power << 16) // (signature_norm * target.centroid_norm) + rng.choice([0, 1])
        pulse["overlap_fraction" if pulse["overlap"] else "match_fraction"] = min(fraction, 0xFFFF)

    return choose


def write_vectors(path, pulses, results, tick_period, tick_phase):
    lines = [f"{len(pulses)} {tick_period} {tick_phase}"]
    for pulse, result in zip(pulses, results):
        lines.append(" ".join(str(field) for field in (
            pulse["request"], pulse["overlap"], pulse["index"], pulse["match_fraction"], pulse["overlap_fraction"],
            pulse["aging_limit"], golden_cluster.signature_hex(pulse["signature"]), result["issue"], result["cl0"],
            result["cl1"], result["overlap_claim"])))
    path.write_text("\n".join(lines) + "\n")


def boundary_vectors(path, seed, lane_count, count):
    """Vectors of the random case with every fraction on the match boundary of a valid slot."""
    tick_period = 211
    tick_phase = seed % tick_period
    pulses = golden_cluster.make_pulses("random", count, seed, lane_count)
    issues = [result["issue"] for result in golden_cluster.run(pulses, lane_count, tick_period, tick_phase)]
    replay(pulses, issues, lane_count, tick_period, tick_phase, boundary_chooser(seed))
    results = golden_cluster.run(pulses, lane_count, tick_period, tick_phase)
    if [result["issue"] for result in results] != issues:
        sys.exit("issue cycles moved with the fractions")
    write_vectors(path, pulses, results, tick_period, tick_phase)
    assigned = sum(result["cl0"] != golden_cluster.NO_CLUSTER for result in results)
    return f"boundary: {len(results)} pulses, {assigned} assigned"


def main():
    parser = argparse.ArgumentParser(description="expected lane results for the cluster engine testbench")
    parser.add_argument("--vectors", type=pathlib.Path, required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--boundary", action="store_true", help="write the boundary case's vectors first")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=600)
    args = parser.parse_args()

    summary = ""
    if args.boundary:
        summary = boundary_vectors(args.vectors, args.seed, args.lanes, args.count) + ", "
    pulses, tick_period, tick_phase = read_vectors(args.vectors)
    windows = replay(pulses, [pulse["issue"] for pulse in pulses], args.lanes, tick_period, tick_phase)

    # the decisions of the model and of the cycle-timed golden must agree
    for number, (pulse, (decision, _)) in enumerate(zip(pulses, windows)):
        model = (decision.cl0, decision.cl1, int(decision.overlap_claim))
        golden = (pulse["cl0"], pulse["cl1"], pulse["overlap_claim"])
        if model != golden:
            sys.exit(f"pulse {number}: model decides {model}, vectors say {golden}")

    lines = [f"{len(pulses)} {args.lanes}"]
    matches = 0
    for _, results in windows:
        lines.append(" ".join(f"{word:012x}" for word in lane_words(results, args.lanes)))
        matches += sum(result.match for result in results)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{summary}{matches} slot matches in {len(windows)} windows")


if __name__ == "__main__":
    main()
