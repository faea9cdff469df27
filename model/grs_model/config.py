from collections import namedtuple

Configuration = namedtuple(
    "Configuration", "det_threshold match_fraction overlap_fraction aging_limit tolerance")

RESET = Configuration(det_threshold=0x0100000, match_fraction=0xE666, overlap_fraction=0x8000,
                      aging_limit=0x040, tolerance=0x1)

OFFSETS = {
    0x004: "det_threshold",
    0x008: "match_fraction",
    0x00C: "overlap_fraction",
    0x010: "aging_limit",
    0x014: "tolerance",
}

PRESETN = "presetn"

# cycles from the start of an APB write to the loaded shadow (two pclk cycles of access
# and the toggle synchronizer); events sit in quiet stretches, so the value is not critical
SHADOW_LOAD_DELAY = 16


def store(registers, offset, value):
    """Register write as the APB slave stores it; other offsets have no effect."""
    name = OFFSETS.get(offset & 0xFFC)
    if name is None:
        return registers
    if name == "det_threshold":
        value &= 0xFFFFFFF
    elif name in ("match_fraction", "overlap_fraction"):
        value &= 0xFFFF
    elif name == "aging_limit":
        value = max(16, value & 0x3FF)
    else:
        value &= 0x3
    return registers._replace(**{name: value})


def from_words(words):
    """The five words of config.hex, in offset order, as written over APB."""
    registers = RESET
    for offset, value in zip(sorted(OFFSETS), words):
        registers = store(registers, offset, value)
    return registers


class Shadow:
    """Register file, clk-side shadow and active copy."""

    def __init__(self, registers, events):
        self.active = RESET
        self.registers = registers
        # the configuration written before traffic waits in the shadow for its first apply point
        self.loaded = registers
        self.events = sorted(events, key=lambda event: event[0])
        self.next_event = 0
        self.loads = []
        self.applied = []

    def advance(self, cycle):
        while self.next_event < len(self.events) and self.events[self.next_event][0] <= cycle:
            _, offset, value = self.events[self.next_event]
            self.next_event += 1
            if offset == PRESETN:
                # a presetn release loads the reset values, whatever load was in flight
                self.registers = RESET
                self.loads = [(cycle + SHADOW_LOAD_DELAY, RESET)]
            elif (offset & 0xFFC) in OFFSETS:
                self.registers = store(self.registers, offset, value)
                self.loads.append((cycle + SHADOW_LOAD_DELAY, self.registers))
        while self.loads and self.loads[0][0] <= cycle:
            self.loaded = self.loads.pop(0)[1]

    def apply(self, cycle):
        if self.loaded is not None:
            self.active = self.loaded
            self.loaded = None
            self.applied.append((cycle, self.active))
