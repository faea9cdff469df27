import pathlib

import pytest

import gen_cases

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"
WIDTHS = {"case.hex": 8, "config.hex": 8, "beats.hex": 13, "events.hex": 20, "replies.hex": 16,
          "counters.hex": 8}


def read(directory, name):
    lines = (directory / name).read_text().splitlines()
    assert all(len(line) == WIDTHS[name] for line in lines), name
    return [int(line, 16) for line in lines]


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_is_current(name):
    directory = CASES / name
    assert sorted(path.name for path in directory.iterdir()) == sorted(WIDTHS)
    header = read(directory, "case.hex")
    beats = read(directory, "beats.hex")
    replies = read(directory, "replies.hex")
    events = read(directory, "events.hex")
    assert header[:3] == [len(beats), len(replies), len(events)]
    assert len(read(directory, "counters.hex")) == 9

    case, expected_beats, expected_events, result, window = gen_cases.build(name)
    assert beats == expected_beats
    assert replies == result.replies
    assert read(directory, "counters.hex") == result.counters
    assert read(directory, "config.hex") == case.config
    assert events == [cycle << 48 | offset << 32 | value for cycle, offset, value in expected_events]
    assert header[4:] == list(window)
    assert len(beats) <= 45000 or name in ("ring_full", "ring_gap")
