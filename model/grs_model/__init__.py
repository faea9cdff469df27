from .config import PRESETN, RESET, Configuration, from_words
from .core import COUNTERS, LANE_COUNT, Core, run

__all__ = ["COUNTERS", "Configuration", "LANE_COUNT", "Core", "PRESETN", "RESET", "from_words", "run"]
