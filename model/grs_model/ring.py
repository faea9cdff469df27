from collections import deque

from .assignment import NO_CLUSTER


class Entry:
    __slots__ = ("seq", "ts", "amp", "ovl", "gap", "cl0", "cl1", "decided", "taken",
                 "written", "signature")

    def __init__(self, seq, pulse, gap, written):
        self.seq = seq
        self.ts = pulse.ts
        self.amp = pulse.amp
        self.ovl = pulse.ovl
        self.gap = gap
        self.cl0 = NO_CLUSTER
        self.cl1 = NO_CLUSTER
        self.decided = False
        self.taken = False
        self.written = written
        self.signature = pulse.signature

    def belongs(self, cluster):
        return self.cl0 == cluster or self.cl1 == cluster

    def attribute_word(self):
        return (self.ts | self.amp << 24 | self.ovl << 35 | self.gap << 36
                | self.cl0 << 37 | self.cl1 << 42 | self.decided << 47)


class Ring:
    def __init__(self, size=256):
        self.size = size
        self.entries = deque()
        self.next_seq = 0
        self.gap_pending = False
        self.dropped = 0
        self.peak = 0

    def write(self, pulse, cycle):
        if len(self.entries) >= self.size:
            self.dropped += 1
            self.gap_pending = True
            return None
        entry = Entry(self.next_seq, pulse, int(self.gap_pending), cycle)
        self.gap_pending = False
        self.next_seq += 1
        self.entries.append(entry)
        self.peak = max(self.peak, len(self.entries))
        return entry

    def at(self, seq):
        return self.entries[seq - self.entries[0].seq]

    def __len__(self):
        return len(self.entries)
