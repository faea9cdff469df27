import math
import random

import gen_logtable
from grs_model import lanes
from grs_model.logtable import G


def test_table_matches_generator():
    assert tuple(gen_logtable.table()) == G
    assert G[0] == 0 and G[64] == 4096 and len(G) == 65


def test_powers_of_two():
    for exponent in range(80):
        assert lanes.log2_fixed(1 << exponent) == 4096 * exponent


def test_error_bound():
    rng = random.Random(7)
    worst = 0.0
    for _ in range(200000):
        bits = rng.randrange(1, 81)
        value = rng.randrange(1 << (bits - 1), 1 << bits)
        error = abs(lanes.log2_fixed(value) / 4096 - math.log2(value))
        worst = max(worst, error)
    assert worst < 0.0003


def test_error_bound_small_values():
    for value in range(1, 1 << 16):
        assert abs(lanes.log2_fixed(value) / 4096 - math.log2(value)) < 0.0003
