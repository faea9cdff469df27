#!/usr/bin/env python3
import argparse
import cmath
import math
import pathlib
import random
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import grs_model  # noqa: E402
import scenario  # noqa: E402
from grs_model.config import from_words  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_CONFIG = [0x0100000, 0xE666, 0x8000, 0x040, 0x1]
NOISE = 6.0
LEAD = 20
TAIL = 600
QUIET = 200
TRAIN_SPACING = 6
# the expected results must not depend on when the decoder takes a decided pulse, within this
# many cycles, because the specification leaves that latency to the design
DECODER_LATENCY = 24

DET_THRESHOLD = 0x004
MATCH_FRACTION = 0x008
OVERLAP_FRACTION = 0x00C


class Case:
    def __init__(self, name, length, seed, noise=NOISE, config=None):
        self.name = name
        self.scene = scenario.Scene(length, noise, seed)
        self.rng = random.Random(seed + 1000)
        self.config = list(config or DEFAULT_CONFIG)
        self.events = []
        self.intended = []
        self.gaps = {}
        self.misplaced = []
        self.stray = []
        self.measure = False
        self.summary = ""
        self.checks = []

    def reply(self, f1, code, amplitude, sine, phase=None, spi=False, x=False, delay=None,
              jitter=0.0, check=True):
        phase = self.rng.uniform(0, 2 * math.pi) if phase is None else phase
        delay = self.rng.uniform(0.0, 0.4) if delay is None else delay
        vector = scenario.steering(sine)
        for offset in scenario.reply_offsets(code, spi, x):
            wander = self.rng.uniform(-jitter, jitter) if jitter else 0.0
            self.scene.add_pulse(f1 + offset, amplitude, vector, phase + wander, delay,
                                 label=("reply", f1, code))
        if check:
            self.intended.append((f1, code, spi, x))

    def event(self, sample, offset, value):
        self.events.append((sample, offset, value))

    def pulse(self, start, amplitude, sine, degrees=0.0, width=scenario.PULSE_WIDTH):
        """One pulse with no fractional onset and a carrier phase in degrees."""
        self.scene.add_pulse(start, amplitude, scenario.steering(sine), math.radians(degrees), width=width)

    def train(self, start, count, sines, amplitude, replace=None):
        """Pulses at the blanking limit, one leading edge every six samples; each pulse's carrier
        is set against the previous one so that the envelope at least doubles at every edge.
        replace maps pulse numbers to the direction (sine) that they take instead."""
        vectors = [scenario.steering(sine) for sine in sines]
        order = list(range(len(sines))) + list(range(len(sines) - 2, 0, -1))
        replace = replace or {}
        phase = self.rng.uniform(0, 2 * math.pi)
        previous = None
        for k in range(count):
            vector = scenario.steering(replace[k]) if k in replace else vectors[order[k % len(order)]]
            if previous is not None:
                inner = sum(a.conjugate() * b for a, b in zip(previous, vector))
                phase = phase - cmath.phase(inner) + self.rng.uniform(-math.pi / 6, math.pi / 6)
            self.scene.add_pulse(start + TRAIN_SPACING * k, amplitude, vector, phase, label=("train", k))
            previous = vector
        return start + TRAIN_SPACING * count


def random_code(rng):
    return "".join(str(rng.randrange(8)) for _ in range(4))


def case_workload():
    case = Case("workload", 4560, 11)
    sines = [-0.5, -0.3, -0.1, 0.1, 0.3]
    amplitudes = [700, 780, 860, 940, 1000]
    # two replies a round on grid offsets 0 and 14 of the 29-sample code spacing, and in odd
    # rounds two more at offsets 7 and 22 that garble them
    for round_index in range(4):
        base = LEAD + 580 * round_index
        slots = [(round_index % 5, 0), ((round_index + 1) % 5, 14)]
        if round_index % 2:
            slots += [((round_index + 2) % 5, 7), ((round_index + 3) % 5, 22)]
        for aircraft, grid in slots:
            case.reply(base + grid, random_code(case.rng), amplitudes[aircraft], sines[aircraft],
                       spi=case.rng.random() < 0.4, delay=case.rng.uniform(0.0, 0.25),
                       check=grid in (0, 14))
    train_start = 2400
    end = case.train(train_start, 260, sines, 800)
    case.measure = True
    case.summary = ("five aircraft, up to four replies at once, then a 260-pulse train at one leading edge per "
                    "six samples")
    assert end + TAIL <= case.scene.length
    return case


def case_codes():
    case = Case("codes", 3440, 12)
    slots = [
        (("0020", True, False), ("0000", False, False)),
        (("0020", False, False), ("7777", True, False)),
        (("1234", False, True), ("0060", True, False)),
        (("7777", False, True), ("0000", True, False)),
        (("3700", True, False), ("0200", False, True)),
    ]
    start = LEAD
    for first, second in slots:
        case.reply(start, first[0], 700, 0.25, spi=first[1], x=first[2])
        case.reply(start + 14, second[0], 600, -0.4, spi=second[1], x=second[2])
        start += 560
    case.summary = "two aircraft, C2 with and without SPI, X, codes 0000 and 7777"
    return case


def case_overlap():
    case = Case("overlap", 4240, 13, config=[0x0100000, 0xE666, 0x6000, 0x040, 0x2])
    sine_a, sine_b = 0.2, 0.06
    vector_a = scenario.steering(sine_a)
    vector_b = scenario.steering(sine_b)
    inner = sum(a.conjugate() * b for a, b in zip(vector_a, vector_b))
    # A4 of aircraft A meets C2 of aircraft B, two samples apart
    offset = 3 * scenario.CODE_SPACING + 2
    start = LEAD
    # phases with a negative cross term at the second onset come last, because their unflagged
    # mixtures claim slots that later mixtures can join
    for degrees in (0, 60, 300, 30, 330, 180):
        angle = math.radians(degrees)
        phase_a = case.rng.uniform(0, 2 * math.pi)
        phase_b = phase_a + angle - cmath.phase(inner)
        case.reply(start, "4100", 700, sine_a, phase=phase_a, delay=0.0)
        case.reply(start + offset, "0021", 700, sine_b, phase=phase_b, delay=0.0)
        start += 600
    case.summary = ("two equal-power replies sharing one pulse, cross term at carrier phases "
                    "0, 60, 300, 30, 330 and 180 degrees, OVERLAP_FRACTION 0x6000, TOLERANCE 2")
    return case


def case_phase():
    case = Case("phase", 4560, 14)
    start = LEAD
    for count in range(7):
        phase = math.pi if count == 3 else None
        case.reply(start, random_code(case.rng), 700, 0.1, phase=phase, jitter=0.15,
                   spi=case.rng.random() < 0.5)
        start += 560
    case.summary = "one aircraft, seven replies of random carrier phase (one opposite)"
    return case


def case_aging():
    case = Case("aging", 4740, 15, config=[0x0100000, 0xE666, 0x8000, 0x010, 0x1])
    for start, first, second in ((LEAD, -0.3, 0.45), (580, -0.3, 0.45), (2400, 0.45, -0.3),
                                 (3620, 0.45, -0.3)):
        case.reply(start, random_code(case.rng), 700, first, spi=True)
        case.reply(start + 14, random_code(case.rng), 700, second)
    case.summary = ("AGING_LIMIT 16, a quiet gap of 1,313 samples (slots age out and are "
                    "reclaimed in swapped order), then one of 713 samples")
    return case


def case_ring_full():
    case = Case("ring_full", 33260, 16)
    sines = [-0.3, -0.1, 0.1, 0.3]
    case.reply(LEAD, "1200", 700, -0.3, spi=True)
    end = case.train(600, 5101, sines, 800)
    # the replies keep clear of the train by more than the F2 spacing, so that no train pulse
    # can frame them
    start = end + 520
    case.reply(start, "4321", 700, 0.1, spi=True)
    case.reply(start + 14, "0505", 700, -0.3)
    case.summary = ("a 5,101-pulse train at one leading edge per six samples fills the ring; "
                    "two replies follow it")
    return case


def case_stream_errors():
    case = Case("stream_errors", 3440, 17)
    start = LEAD
    for count in range(5):
        case.reply(start, random_code(case.rng), 700, -0.15, spi=count % 2 == 0)
        case.reply(start + 14, random_code(case.rng), 650, 0.4, spi=count % 2 == 1)
        start += 560
    for sample in range(1, case.scene.length):
        if case.rng.random() < 0.08:
            case.gaps[(sample, case.rng.randrange(8))] = case.rng.randrange(1, 6)
    # misplaced sample_first in quiet stretches, and one inside a reply; the one in the last sample
    # leaves a partial sample that nothing discards, so it counts one error instead of two
    case.misplaced = [(540, 3), (1110, 7), (1660, 1), (800, 5), (3439, 4)]
    case.stray = [550, 1700, 2300]
    case.summary = ("gaps before 8% of beats, five misplaced sample_first (one inside a reply, one in the last sample), "
                    "three stray beats")
    return case


def case_config_change():
    case = Case("config_change", 5000, 18)
    case.reply(LEAD, "2345", 700, 0.2, spi=True)
    case.reply(LEAD + 14, "6701", 650, -0.35)
    case.event(800, DET_THRESHOLD, 0x0FFFFFFF)
    case.event(1050, DET_THRESHOLD, 0x0100000)
    case.reply(1300, "1357", 700, 0.2, spi=True)
    case.event(2050, DET_THRESHOLD, 0x0FFFFFFF)
    case.reply(2300, "7654", 650, -0.35, check=False)
    case.event(3010, DET_THRESHOLD, 0x0100000)
    case.event(3050, MATCH_FRACTION, 0xFA00)
    case.reply(3300, "0246", 700, 0.2)
    case.reply(3314, "5310", 650, -0.35, spi=True)
    case.event(4020, MATCH_FRACTION, 0xE666)
    case.event(4030, OVERLAP_FRACTION, 0x7000)
    case.reply(4250, "4444", 700, 0.2)
    case.summary = ("DET_THRESHOLD raised and lowered with no pulse between, raised over one "
                    "reply, MATCH_FRACTION and OVERLAP_FRACTION changed")
    return case


def case_corner_values():
    case = Case("corner_values", 3760, 19, noise=0.0)
    full = 4000
    case.reply(LEAD, "7777", full, 0.0, phase=5 * math.pi / 4, spi=True, delay=0.0)
    case.reply(600, "1234", full, 0.0, phase=math.pi / 4, delay=0.0)
    case.scene.add_alternating(1150, 900, scenario.steering(-0.2), 0.7)
    case.event(1400, MATCH_FRACTION, 0x0000)
    case.reply(1650, "5252", 800, -0.5, check=False)
    case.event(2400, MATCH_FRACTION, 0xFFFF)
    case.reply(2650, "0770", 800, 0.6, spi=True, delay=0.0)
    case.summary = ("full-scale replies at -2048 and +2047, a zero signature, MATCH_FRACTION 0 "
                    "then 65535, no noise")
    return case


def case_reply_train():
    case = Case("reply_train", 3920, 22)
    start = LEAD
    # 13 replies, so that one is lost when reply_tready is held low from the start
    for count in range(7):
        case.reply(start, random_code(case.rng), 700, 0.3, spi=count % 2 == 0)
        if count < 6:
            case.reply(start + 14, random_code(case.rng), 650, -0.2, spi=count % 2 == 1)
        start += 520
    case.summary = "thirteen replies from two aircraft, one round every 520 samples"
    return case


SPREAD = 0.015
BEAMS = (0.25, 0.5, 0.75, -1.0, -0.75, -0.5, -0.25)


def contest_round(case, start, amplitude, contests, beams):
    """Claims slot 0 at sine -SPREAD, then one slot per beam, then the mirror image at +SPREAD.
    Every phase is 0, so the two centroids are complex conjugates of each other and a pulse at
    broadside scores exactly the same against both. Each side then replies (F1 and F2 on its own
    direction, 14 samples apart), and the contest pulses sit on the code positions of the left
    reply, so its code shows which of the two clusters took each of them."""
    case.pulse(start, amplitude, -SPREAD)
    for k, sine in enumerate(beams):
        case.pulse(start + 20 * (k + 1), 700, sine)
    case.pulse(start + 20 * (len(beams) + 1), amplitude, SPREAD)
    f1 = start + 20 * (len(beams) + 2) + 40
    for offset, sine in ((0, -SPREAD), (14, SPREAD)):
        case.pulse(f1 + offset, amplitude, sine)
        case.pulse(f1 + offset + scenario.F2_OFFSET, amplitude, sine)
    for position, (sine, degrees, level) in enumerate(contests, start=1):
        case.pulse(f1 + scenario.CODE_SPACING * position, level, sine, degrees)
    # every slot ages out before the next round
    return f1 + scenario.F2_OFFSET + 14 + 1150


def case_ranking():
    case = Case("ranking", 3820, 21, noise=0.0, config=[0x0000100, 0xE666, 0x0000, 0x010, 0x1])
    # slots 0 and 8: a broadside pulse a quarter turn off the carrier ties the two, the lower
    # cluster takes it and is moved with quadrant 3, then two pulses near broadside follow
    start = contest_round(case, LEAD, 700, [(0.0, 90, 725), (0.004, 0, 700), (0.0, 0, 700)], BEAMS)
    # slots 0 and 4 with centroids of amplitude 8, moved by mirror pulses so that their low bits
    # are set; the broadside pulse of amplitude 700 is 0.0001 towards slot 4, which wins by a
    # few units of score
    start = contest_round(case, start, 8, [(-0.006, 0, 8), (0.006, 0, 8), (0.0001, 0, 700)], BEAMS[:3])
    # an overlapped pulse (it ends inside its flat top) orthogonal to the one valid cluster;
    # with OVERLAP_FRACTION 0 it joins that cluster and claims nothing
    case.pulse(start, 700, 0.0)
    case.pulse(start + 40, 700, 0.25, width=4)
    case.summary = ("two mirror-image centroids in lanes 0 and 2 tied by a broadside pulse, a near tie "
                    "between small centroids in lanes 0 and 1, an overlapped pulse with OVERLAP_FRACTION 0")
    assert start + 300 == case.scene.length
    return case


def case_ring_gap():
    case = Case("ring_gap", 29630, 23)
    sines = [-0.3, -0.1, 0.1, 0.3]
    direction = 0.55
    # F1 after a hole in the train, and F2 in the train's place 406 samples later, just before the
    # ring first fills; one idle cycle puts ring writes in the cycle after signature prefetches
    f1 = 600 + TRAIN_SPACING * 4651 + 10
    f2 = f1 + scenario.F2_OFFSET
    case.train(600, 4652, sines, 800)
    case.pulse(f1, 800, direction)
    after = (f2 - f1 - 10) // TRAIN_SPACING
    case.train(f1 + 10, after + 18, sines, 800, replace={after: direction})
    case.gaps[(15000, 0)] = 1

    def first_gap_after_f2(result):
        stored = {entry.ts for entry in result.entries}
        gaps = [entry.ts for entry in result.entries if entry.gap and f1 < entry.ts <= f1 + scenario.SPI_OFFSET]
        assert f2 in stored and gaps and gaps[0] >= f2, f"ring_gap: F2 {f2} stored {f2 in stored}, gaps {gaps}"

    case.checks.append(first_gap_after_f2)
    case.summary = ("a 4,652-pulse train fills the ring just after F2 of a reply, so that the first pulse "
                    "stored after a drop lies in its SPI window")
    return case


ORTHOGONAL = [-0.875 + 0.125 * k for k in range(14)]


def case_all_slots():
    case = Case("all_slots", 1420, 24, noise=0.0, config=[0x0000100, 0xFFFF, 0x8000, 0x040, 0x1])
    # one F1 and F2 pair on each of 14 orthogonal directions, 29 samples apart; the first 12 claim
    # clusters 0 to 11 and the last two find no free slot. Cluster 4 is small against cluster 7,
    # so that its F2 matches its own claim by less than T |s|^2 times the upper half of the norm
    # of cluster 7.
    amplitudes = {4: 30, 7: 1800}
    for k, sine in enumerate(ORTHOGONAL):
        start = LEAD + scenario.CODE_SPACING * k
        for offset in (0, scenario.F2_OFFSET):
            case.pulse(start + offset, amplitudes.get(k, 700), sine)
    # an idle cycle moves the last F1 to the other cycle parity
    case.gaps[(LEAD + scenario.CODE_SPACING * 13 - 10, 0)] = 1

    def every_slot_claimed(result):
        clusters = sorted((word >> 38) & 31 for word in result.replies)
        assert clusters == list(range(12)) and result.counters[4] == 4, f"all_slots: {clusters} {result.counters}"

    case.checks.append(every_slot_claimed)
    case.summary = ("14 orthogonal directions, 12 claim every slot and two are unassigned; MATCH_FRACTION "
                    "65535, a small centroid in lane 1 beside a large one")
    return case


CASES = {
    "workload": case_workload,
    "codes": case_codes,
    "overlap": case_overlap,
    "phase": case_phase,
    "aging": case_aging,
    "ring_full": case_ring_full,
    "stream_errors": case_stream_errors,
    "config_change": case_config_change,
    "corner_values": case_corner_values,
    "reply_train": case_reply_train,
    "ranking": case_ranking,
    "ring_gap": case_ring_gap,
    "all_slots": case_all_slots,
}


def check_quiet(case):
    starts = sorted(start for start, _ in case.scene.pulses)
    for sample, _, _ in case.events:
        near = [start for start in starts if sample - QUIET - scenario.PULSE_WIDTH <= start <= sample + QUIET]
        assert not near, f"{case.name}: event at sample {sample} is near pulses {near}"


def measurement_window(result):
    """Longest run of issues 50 cycles apart in which every pulse waited."""
    best = (0, 0)
    run_start = 0
    issues = result.issues
    for k in range(1, len(issues) + 1):
        continues = (k < len(issues) and issues[k].cycle - issues[k - 1].cycle == 50
                     and issues[k].written + 4 < issues[k].cycle)
        if not continues:
            if k - run_start > best[1] - best[0]:
                best = (run_start, k)
            run_start = k
    first, last = best
    decisions = [issue.cycle + 48 for issue in issues[first:last]]
    # start and end halfway between decisions, so a late counter read still counts exactly
    start = decisions[1] + 25
    end = decisions[-2] + 25
    count = sum(1 for cycle, *_ in result.decisions if start < cycle <= end)
    assert count * 50 == end - start
    return start, end


def decoded(word):
    return (word & 0xFFFFFF, format((word >> 24) & 0xFFF, "04o"), (word >> 36) & 1, (word >> 37) & 1,
            (word >> 38) & 31, (word >> 43) & 1, (word >> 44) & 1, (word >> 45) & 1)


def compare_intended(case, result):
    found = {(word & 0xFFFFFF, format((word >> 24) & 0xFFF, "04o"), (word >> 36) & 1, (word >> 37) & 1)
             for word in result.replies}
    missing = []
    for f1, code, spi, x in case.intended:
        # a misplaced sample_first removes a sample, so the time stamp may be early
        keys = {(ts, code, int(spi), int(x)) for ts in range(f1 - 4, f1 + 2)}
        if not keys & found:
            missing.append((f1, code, spi, x))
    return missing


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(directory, case, beats, events, result, window):
    directory.mkdir(parents=True, exist_ok=True)
    drain = max(0, result.last_activity - (len(beats) - 1)) + 200
    header = [len(beats), len(result.replies), len(events), drain, window[0], window[1]]
    write_lines(directory / "case.hex", header, 8)
    write_lines(directory / "config.hex", case.config, 8)
    write_lines(directory / "beats.hex", beats, 13)
    write_lines(directory / "events.hex", [cycle << 48 | offset << 32 | value for cycle, offset, value in events], 20)
    write_lines(directory / "replies.hex", result.replies, 16)
    write_lines(directory / "counters.hex", result.counters, 8)


def build(name, decoder_delay=0):
    case = CASES[name]()
    check_quiet(case)
    beats, starts = scenario.stream(case.scene.samples(), gaps=case.gaps, misplaced=case.misplaced,
                                    stray=case.stray)
    events = [(starts[sample], offset, value) for sample, offset, value in sorted(case.events)]
    result = grs_model.run(beats, from_words(case.config), events, decoder_delay=decoder_delay)
    window = measurement_window(result) if case.measure else (0, 0)
    return case, beats, events, result, window


def main():
    parser = argparse.ArgumentParser(description="write the test cases and their expected results")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--only", nargs="*", choices=sorted(CASES))
    parser.add_argument("--verbose", action="store_true", help="list every reply")
    args = parser.parse_args()
    for name in args.only or CASES:
        begin = time.time()
        case, beats, events, result, window = build(name)
        late = grs_model.run(beats, from_words(case.config), events, decoder_delay=DECODER_LATENCY)
        if late.replies != result.replies or late.counters != result.counters:
            raise SystemExit(f"{name}: results change with a decoder latency of {DECODER_LATENCY} cycles")
        for check in case.checks:
            check(result)
            check(late)
        write_case(args.out / name, case, beats, events, result, window)
        counters = " ".join(f"{label}={value}" for label, value in zip(grs_model.COUNTERS, result.counters))
        print(f"{name}: {case.summary}")
        print(f"  {len(beats)} cycles, {len(result.replies)} replies, ring peak {result.peak}, "
              f"window {window}, {time.time() - begin:.1f} s")
        print(f"  {counters}")
        missing = compare_intended(case, result)
        if missing:
            print(f"  intended replies not decoded: {missing}")
        if args.verbose:
            for word in result.replies:
                print("  ", decoded(word))


if __name__ == "__main__":
    main()
