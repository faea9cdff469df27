import grs_model
import scenario
from grs_model.config import PRESETN, RESET, SHADOW_LOAD_DELAY, from_words, store
from grs_model.core import Core


def quiet_beats(samples):
    return scenario.beats([[(0, 0)] * 16 for _ in range(samples)])


def test_initial_configuration_applies_at_the_first_sample():
    registers = from_words([0x200000, 0xF000, 0x7000, 0x20, 0x2])
    result = grs_model.run(quiet_beats(4), registers)
    assert result.applied == [(8, registers)]


def test_apply_at_sample_boundary_with_no_window_open():
    raised = 0x4000000
    scene = scenario.Scene(160, 0.0, 1)
    scene.add_pulse(100, 800, scenario.steering(0.1), 0.0)
    events = [(101, 0x004, raised)]
    result = grs_model.run(scenario.beats(scene.samples()), RESET, events)
    # samples end every eight cycles, and now increments in the cycle after beat 7
    load = 101 + SHADOW_LOAD_DELAY
    apply = load + (-load) % 8
    assert result.applied[-1] == (apply, RESET._replace(det_threshold=raised))
    assert result.counters[1] == 0


def test_pulse_detected_with_the_value_before_the_change():
    scene = scenario.Scene(160, 0.0, 1)
    scene.add_pulse(100, 800, scenario.steering(0.1), 0.0)
    events = [(8 * 140, 0x004, 0x4000000)]
    result = grs_model.run(scenario.beats(scene.samples()), RESET, events)
    assert result.counters[1] == 1


def test_edge_test_uses_the_threshold_active_four_cycles_after_the_increment():
    # samples end every eight cycles, so the edge sample 100 increments now in cycle 808
    raised = 0x4000000
    scene = scenario.Scene(160, 0.0, 1)
    scene.add_pulse(100, 800, scenario.steering(0.1), 0.0)
    for applied, detected in ((808, 0), (816, 1)):
        events = [(applied - SHADOW_LOAD_DELAY, 0x004, raised)]
        result = grs_model.run(scenario.beats(scene.samples()), RESET, events)
        assert result.applied[-1] == (applied, RESET._replace(det_threshold=raised))
        assert result.counters[1] == detected


def test_presetn_restores_reset_values_in_the_core():
    events = [(40, 0x008, 0x1234), (41, 0x010, 0x3FF), (200, PRESETN, 0), (203, 0x008, 0x5555),
              (600, PRESETN, 0), (900, 0x014, 0x3)]
    core = Core(RESET, events)
    for cycle, beat in enumerate(quiet_beats(150)):
        core.step(cycle, beat)
        if cycle == 500:
            assert core.shadow.active == RESET._replace(match_fraction=0x5555)
        if cycle == 800:
            assert core.shadow.active == RESET
    assert core.shadow.active == RESET._replace(tolerance=3)


def test_register_stores():
    assert store(RESET, 0x010, 5).aging_limit == 16
    assert store(RESET, 0x010, 0x7FF).aging_limit == 0x3FF
    assert store(RESET, 0x004, 0xFFFFFFFF).det_threshold == 0xFFFFFFF
    assert store(RESET, 0x014, 7).tolerance == 3
    assert store(RESET, 0x100, 7) == RESET
