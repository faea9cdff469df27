from . import lanes

NO_CLUSTER = 31
AGE_MAX = 1023


def ranking(results):
    """Matching slots, best first; the lower cluster number wins a tie."""
    matching = [k for k, result in enumerate(results) if result.match]
    return sorted(matching, key=lambda k: (-results[k].score, k))


class Decision:
    __slots__ = ("cl0", "cl1", "update", "claimed", "overlap_claim", "touched")

    def __init__(self):
        self.cl0 = NO_CLUSTER
        self.cl1 = NO_CLUSTER
        self.update = None
        self.claimed = False
        self.overlap_claim = False
        self.touched = ()


class Slots:
    """Centroid memory, slot table and the pending update of every lane."""

    def __init__(self, lane_count):
        self.count = 4 * lane_count
        # centroid memory is not cleared by reset, and a free slot is never compared
        self.centroids = [[(0, 0)] * lanes.ELEMENTS for _ in range(self.count)]
        self.claimed = [False] * self.count
        self.ages = [0] * self.count
        self.pending = None
        self.previous_signature = [(0, 0)] * lanes.ELEMENTS

    def valid(self, aging_limit):
        return [self.claimed[k] and self.ages[k] < aging_limit for k in range(self.count)]

    def tick(self, exempt=()):
        for k in range(self.count):
            if self.claimed[k] and k not in exempt and self.ages[k] < AGE_MAX:
                self.ages[k] += 1

    def window(self, signature, overlapped, fraction, aging_limit):
        """Comparison of one window; returns the decision, applied later by decide()."""
        valid = self.valid(aging_limit)
        signature_norm = lanes.norm(signature)
        scaled = fraction * signature_norm

        # pending update applied on the fly and written back
        if self.pending is not None:
            kind, slot, quarter_turns = self.pending
            if kind == "move":
                self.centroids[slot] = lanes.move(self.centroids[slot], self.previous_signature, quarter_turns)
            else:
                self.centroids[slot] = lanes.claim(self.previous_signature)

        results = [lanes.compare(signature, self.centroids[k], scaled, signature_norm, valid[k])
                   for k in range(self.count)]
        matching = ranking(results)

        decision = Decision()
        if matching:
            best = matching[0]
            decision.cl0 = best
            if overlapped and len(matching) > 1:
                decision.cl1 = matching[1]
            decision.update = ("move", best, results[best].quadrant)
            decision.touched = tuple(k for k in (decision.cl0, decision.cl1) if k != NO_CLUSTER)
        elif signature_norm > 0:
            free = [k for k in range(self.count) if not valid[k]]
            if free:
                decision.cl0 = free[0]
                decision.update = ("claim", free[0], 0)
                decision.claimed = True
                decision.overlap_claim = overlapped
                decision.touched = (free[0],)
        self.previous_signature = signature
        return decision, results

    def decide(self, decision):
        self.pending = decision.update
        if decision.claimed:
            self.claimed[decision.cl0] = True
        for k in decision.touched:
            self.ages[k] = 0
