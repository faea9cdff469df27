from collections import namedtuple

from .assignment import NO_CLUSTER, Slots
from .config import Shadow
from .decoder import DET_LAG, F2_OFFSET, Decoder
from .detect import Detector, Ingest
from .fixed import to_signed
from .ring import Ring

WINDOW = 50
DECISION = 48
ISSUE_DELAY = 5
WRITE_DELAY = 3
EDGE_TEST_DELAY = 4
TICK = 64

COUNTERS = ("SAMPLES", "PULSES_DETECTED", "PULSES_DROPPED", "PULSES_DECIDED", "PULSES_UNASSIGNED",
            "OVERLAP_CLAIMS", "REPLIES_SENT", "REPLIES_LOST", "ALIGN_ERRORS")

Issue = namedtuple("Issue", "cycle seq written ts")
Result = namedtuple("Result", "replies counters issues decisions applied entries cycles last_activity peak")


def decode_beat(beat):
    if isinstance(beat, int):
        return beat >> 49 & 1, beat >> 48 & 1, beat & ((1 << 48) - 1)
    return beat


# lanes of the block as built; the specification's unit table gives the reason
LANE_COUNT = 3


class Core:
    def __init__(self, registers, events=(), lane_count=LANE_COUNT, ts_bits=24, ring_size=256,
                 decoder_delay=0):
        self.ts_bits = ts_bits
        self.decoder_delay = decoder_delay
        self.shadow = Shadow(registers, events)
        self.ingest = Ingest()
        self.detector = Detector(ts_bits)
        self.ring = Ring(ring_size)
        self.slots = Slots(lane_count)
        self.decoder = Decoder(self.ring, ts_bits)

        self.now = 0
        self.accepted = None
        self.edge_tests = []
        self.writes = []
        self.issue_seq = 0
        self.decide_seq = 0
        self.take_seq = 0
        self.takes = []
        self.last_issue = None
        self.window = None
        self.decided = 0
        self.unassigned = 0
        self.overlap_claims = 0
        self.issues = []
        self.decisions = []
        self.entries = []
        self.last_activity = 0

    def diff(self, later, earlier):
        return to_signed(later - earlier, self.ts_bits)

    def step(self, cycle, beat=None):
        self.shadow.advance(cycle)
        active = self.shadow.active

        # the edge test of a sample uses the threshold active four cycles after its now increment
        while self.edge_tests and self.edge_tests[0] <= cycle:
            self.edge_tests.pop(0)
            self.detector.test_edge(active.det_threshold)

        # sample counter and detection
        incremented = False
        if self.accepted is not None:
            index = self.now
            self.now += 1
            incremented = True
            pulse = self.detector.sample(index, self.accepted)
            self.edge_tests.append(cycle + EDGE_TEST_DELAY)
            self.accepted = None
            if pulse is not None:
                self.writes.append((cycle + WRITE_DELAY - 1, pulse))

        # decision of the open window
        touched = ()
        if self.window is not None and self.window[0] == cycle:
            _, entry, decision = self.window
            self.window = None
            self.slots.decide(decision)
            touched = decision.touched
            entry.cl0 = decision.cl0
            entry.cl1 = decision.cl1
            entry.decided = True
            self.decide_seq = entry.seq + 1
            self.decided += 1
            self.unassigned += decision.cl0 == NO_CLUSTER
            self.overlap_claims += decision.overlap_claim
            self.decisions.append((cycle, entry.seq, decision.cl0, decision.cl1))
            self.takes.append((cycle + self.decoder_delay, entry))
            self.last_activity = cycle

        # bracket decoder
        while self.takes and self.takes[0][0] <= cycle:
            entry = self.takes.pop(0)[1]
            self.decoder.take(entry, active.tolerance)
            self.take_seq = entry.seq + 1
        oldest_undecided = self.ring.at(self.decide_seq) if self.decide_seq < self.ring.next_seq else None
        now_ts = self.now % (1 << self.ts_bits)
        self.decoder.settle(now_ts, oldest_undecided, active.tolerance)
        sent = len(self.decoder.sent)
        self.decoder.leave()
        if len(self.decoder.sent) != sent:
            self.last_activity = cycle
        self.retire(now_ts, active.tolerance)

        # ring write
        while self.writes and self.writes[0][0] == cycle:
            entry = self.ring.write(self.writes.pop(0)[1], cycle)
            if entry is not None:
                self.entries.append(entry)

        # configuration apply and issue
        window_open = self.last_issue is not None and cycle < self.last_issue + WINDOW
        ready = False
        if not window_open and self.issue_seq < self.ring.next_seq:
            ready = self.ring.at(self.issue_seq).written + ISSUE_DELAY <= cycle
        if self.shadow.loaded is not None and (ready or (incremented and not window_open)):
            self.shadow.apply(cycle)
        if ready:
            self.issue(cycle, self.ring.at(self.issue_seq), active.aging_limit)

        # aging tick, after the decision of this cycle
        if incremented and self.now % TICK == 0:
            self.slots.tick(touched)

        if beat is not None:
            valid, first, data = decode_beat(beat)
            if valid:
                self.accepted = self.ingest.accept(first, data)

    def issue(self, cycle, entry, aging_limit):
        fractions = self.shadow.active
        fraction = fractions.overlap_fraction if entry.ovl else fractions.match_fraction
        decision, _ = self.slots.window(entry.signature, entry.ovl, fraction, aging_limit)
        self.window = (cycle + DECISION, entry, decision)
        self.last_issue = cycle
        self.issue_seq = entry.seq + 1
        self.issues.append(Issue(cycle, entry.seq, entry.written, entry.ts))

    def retire(self, now_ts, tolerance):
        # entries leave in the earliest cycle the rules allow, ahead of that cycle's ring write;
        # a design that retires later can drop more pulses when the ring is full
        ring = self.ring
        while ring.entries:
            oldest = ring.entries[0]
            if not oldest.taken:
                return
            protected = self.decoder.oldest_protected()
            if protected is not None and protected <= oldest.seq:
                return
            if self.take_seq < ring.next_seq:
                reference = ring.at(self.take_seq).ts
            else:
                reference = now_ts - DET_LAG
            if self.diff(reference, oldest.ts) <= F2_OFFSET + tolerance:
                return
            ring.entries.popleft()

    def busy(self, cycle):
        if self.writes or self.takes or self.edge_tests or self.window is not None or self.decoder.fifo:
            return True
        if self.issue_seq < self.ring.next_seq or self.accepted is not None:
            return True
        if self.shadow.loads:
            return True
        return any(bracket.settled for bracket in self.decoder.held)

    def counters(self):
        values = (self.now & 0xFFFFFF, self.detector.detected, self.ring.dropped, self.decided,
                  self.unassigned, self.overlap_claims, len(self.decoder.sent), self.decoder.lost,
                  self.ingest.align_errors)
        return [value & 0xFFFFFFFF for value in values]


def run(beats, registers, events=(), lane_count=LANE_COUNT, ts_bits=24, ring_size=256, decoder_delay=0,
        drain_limit=100000):
    """Traffic of one beat per cycle; returns the replies in order and the counters after the drain."""
    core = Core(registers, events, lane_count, ts_bits, ring_size, decoder_delay)
    cycle = 0
    for beat in beats:
        core.step(cycle, beat)
        cycle += 1
    limit = cycle + drain_limit
    while core.busy(cycle) and cycle < limit:
        core.step(cycle)
        cycle += 1
    assert not core.busy(cycle), "model did not drain"
    return Result(replies=list(core.decoder.sent), counters=core.counters(), issues=core.issues,
                  decisions=core.decisions, applied=core.shadow.applied, entries=core.entries,
                  cycles=cycle, last_activity=core.last_activity, peak=core.ring.peak)
