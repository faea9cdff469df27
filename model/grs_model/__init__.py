from .config import PRESETN, RESET, Configuration, from_words
from .core import COUNTERS, Core, run

__all__ = ["COUNTERS", "Configuration", "Core", "PRESETN", "RESET", "from_words", "run"]
