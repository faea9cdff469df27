import pytest

import grs_model
import scenario
from grs_model.core import Core
from stimulus import fields, replies

A = scenario.steering(0.2)
B = scenario.steering(-0.45)


def test_code_and_flags():
    result, _ = replies(lambda scene: scene.add_reply(100, "7531", 700, A, 0.5, spi=True, x=True), 1200)
    assert len(result.replies) == 1
    reply = fields(result.replies[0])
    assert reply["f1_ts"] == 100 and reply["code"] == "7531" and reply["spi"] == 1 and reply["x"] == 1
    assert reply["cluster"] == 0 and reply["incomplete"] == 0 and reply["frame_ovl"] == 0
    assert reply["f1_amp"] == round(16 * 700 ** 2 / 2 ** 17)
    assert result.replies[0] >> 57 == 0


@pytest.mark.parametrize("spi", [True, False])
def test_c2_and_spi_frame_no_second_reply(spi):
    # C2 at F1 + 87 and SPI at F1 + 493 lie exactly 406 samples apart
    result, _ = replies(lambda scene: scene.add_reply(100, "0020", 700, A, 0.5, spi=spi), 1200)
    assert [fields(word)["f1_ts"] for word in result.replies] == [100]
    assert fields(result.replies[0])["code"] == "0020"
    assert fields(result.replies[0])["spi"] == int(spi)


@pytest.mark.parametrize("offset, present", [(492, 1), (493, 1), (494, 1), (495, 0)])
def test_spi_settling(offset, present):
    def build(scene):
        scene.add_reply(100, "0000", 700, A, 0.5)
        scene.add_pulse(100 + offset, 700, A, 0.5)

    result, beats = replies(build, 1200)
    assert len(result.replies) == 1
    assert fields(result.replies[0])["spi"] == present


def test_reply_waits_for_the_spi_position():
    scene = scenario.Scene(1200, 0.0, 1)
    scene.add_reply(100, "0000", 700, A, 0.5)
    scene.add_pulse(594, 700, A, 0.5)
    core = Core(grs_model.RESET)
    for cycle, beat in enumerate(scenario.beats(scene.samples())):
        core.step(cycle, beat)
        if core.decoder.fifo or core.decoder.sent:
            break
    # settles in the cycle that decides the SPI pulse, now - (t1 + 493 + tol) having reached DET_LAG
    assert core.decisions[-1][0] == cycle
    assert core.now >= 100 + 493 + 1 + 7


def test_time_stamps_wrap():
    def build(scene):
        for f1 in (3300, 3860, 4420):
            scene.add_reply(f1, "2501", 700, A, 0.5, spi=True)
        scene.add_pulse(4080, 700, B, 1.0)

    length = 5600
    scene = scenario.Scene(length, 0.0, 1)
    build(scene)
    core = Core(grs_model.RESET, ts_bits=12)
    occupancy = []
    for cycle, beat in enumerate(scenario.beats(scene.samples())):
        core.step(cycle, beat)
        if cycle % 8 == 0:
            occupancy.append((core.now, len(core.ring)))
    words = [fields(word) for word in core.decoder.sent]
    assert [word["f1_ts"] for word in words] == [3300, 3860, 4420 % 4096]
    assert all(word["code"] == "2501" and word["spi"] == 1 for word in words)

    # entries retire by time across the wrap, so the ring is empty after a quiet stretch
    assert len(core.ring) == 0
    lone = [count for now, count in occupancy if 4420 + 493 + 1 + 7 + 407 + 8 < now]
    assert lone and max(lone) == 0


def test_record_blocks_only_the_previous_reply():
    def build(scene):
        scene.add_reply(100, "0020", 700, A, 0.5, spi=True)
        scene.add_reply(600, "0000", 700, A, 1.5)

    result, _ = replies(build, 1700)
    assert [fields(word)["f1_ts"] for word in result.replies] == [100, 600]


def test_small_ring_drops_and_flags_gap():
    def build(scene):
        scene.add_reply(100, "7777", 700, A, 0.5, spi=True)
        scene.add_reply(700, "7777", 700, A, 0.5, spi=True)

    result, _ = replies(build, 1800, ring_size=6)
    counters = dict(zip(grs_model.COUNTERS, result.counters))
    assert counters["PULSES_DROPPED"] > 0
    assert counters["PULSES_DETECTED"] == counters["PULSES_DECIDED"] + counters["PULSES_DROPPED"]
    assert result.peak == 6
    assert any(entry.gap for entry in result.entries)
    assert all(fields(word)["incomplete"] for word in result.replies)
