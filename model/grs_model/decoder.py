from .assignment import NO_CLUSTER
from .fixed import to_signed

F2_OFFSET = 406
SPI_OFFSET = 493
CODE_SPACING = 29
DET_LAG = 7
BRACKETS = 4
FIFO_DEPTH = 8

# code positions 1 to 13, in time order, and their bit in the reply word
POSITIONS = ("C1", "A1", "C2", "A2", "C4", "A4", "X", "B1", "D1", "B2", "D2", "B4", "D4")
CODE_ORDER = ("A4", "A2", "A1", "B4", "B2", "B1", "C4", "C2", "C1", "D4", "D2", "D1")
CODE_BIT = {name: 35 - index for index, name in enumerate(CODE_ORDER)}


class Bracket:
    __slots__ = ("cluster", "t1", "f1", "f2", "positions", "frame_ovl", "code_ovl",
                 "incomplete", "spi", "settled")

    def word(self):
        value = self.t1 | self.spi << 36 | self.cluster << 38
        value |= self.frame_ovl << 43 | self.code_ovl << 44 | self.incomplete << 45
        value |= self.f1.amp << 46
        for index, name in enumerate(POSITIONS):
            if self.positions[index]:
                value |= 1 << (37 if name == "X" else CODE_BIT[name])
        return value


class Decoder:
    def __init__(self, ring, ts_bits=24):
        self.ring = ring
        self.ts_bits = ts_bits
        self.records = {}
        self.held = []
        self.fifo = []
        self.lost = 0
        self.sent = []

    def diff(self, later, earlier):
        return to_signed(later - earlier, self.ts_bits)

    def take(self, entry, tolerance):
        entry.taken = True
        for cluster in (entry.cl0, entry.cl1):
            if cluster != NO_CLUSTER:
                self.search(entry, cluster, tolerance)

    def search(self, f2, cluster, tolerance):
        record = self.records.get(cluster)
        f1 = None
        for entry in self.ring.entries:
            if entry.seq >= f2.seq:
                break
            age = self.diff(f2.ts, entry.ts)
            if age > F2_OFFSET + tolerance:
                continue
            if age < F2_OFFSET - tolerance:
                break
            if not entry.belongs(cluster):
                continue
            if record is not None and self.diff(entry.ts, record + tolerance) <= 0:
                continue
            f1 = entry
            break
        if f1 is None:
            return
        self.records[cluster] = (f1.ts + SPI_OFFSET) % (1 << self.ts_bits)
        if len(self.held) >= BRACKETS:
            self.lost += 1
            return

        bracket = Bracket()
        bracket.cluster = cluster
        bracket.t1 = f1.ts
        bracket.f1 = f1
        bracket.f2 = f2
        bracket.positions = [False] * len(POSITIONS)
        bracket.frame_ovl = f1.ovl | f2.ovl
        bracket.code_ovl = 0
        bracket.incomplete = 0
        bracket.spi = 0
        bracket.settled = False

        # code positions and the incomplete flag up to F2
        for seq in range(f1.seq + 1, f2.seq + 1):
            entry = self.ring.at(seq)
            offset = self.diff(entry.ts, f1.ts)
            if entry.gap or entry.cl0 == NO_CLUSTER:
                bracket.incomplete = 1
            if seq == f2.seq or not entry.belongs(cluster):
                continue
            for index in range(len(POSITIONS)):
                if abs(offset - CODE_SPACING * (index + 1)) <= tolerance:
                    bracket.positions[index] = True
                    bracket.code_ovl |= entry.ovl
        self.held.append(bracket)

    def settle(self, now, oldest_undecided, tolerance):
        for bracket in self.held:
            if bracket.settled:
                continue
            horizon = bracket.t1 + SPI_OFFSET + tolerance
            if self.diff(now, horizon) < DET_LAG:
                continue
            if oldest_undecided is not None and self.diff(oldest_undecided.ts, horizon) <= 0:
                continue
            self.finish(bracket, tolerance)

    def finish(self, bracket, tolerance):
        # entries after F2 are kept in the ring until the bracket settles
        first = bracket.f2.seq + 1
        for entry in list(self.ring.entries)[max(0, first - self.ring.entries[0].seq):]:
            offset = self.diff(entry.ts, bracket.t1)
            if offset > SPI_OFFSET + tolerance:
                break
            if entry.gap or entry.cl0 == NO_CLUSTER:
                bracket.incomplete = 1
            if entry.belongs(bracket.cluster) and abs(offset - SPI_OFFSET) <= tolerance:
                bracket.spi = 1
                bracket.code_ovl |= entry.ovl
        bracket.settled = True

    def leave(self, ready=True):
        """One reply transfer and one bracket into the FIFO per cycle."""
        if ready and self.fifo:
            self.sent.append(self.fifo.pop(0))
        if self.held and self.held[0].settled and len(self.fifo) < FIFO_DEPTH:
            self.fifo.append(self.held.pop(0).word())

    def oldest_protected(self):
        """Sequence number of the oldest F2 of an unsettled bracket."""
        pending = [bracket.f2.seq for bracket in self.held if not bracket.settled]
        return min(pending) if pending else None
