import grs_model
import scenario
from grs_model.detect import Ingest


def test_alignment_rules():
    ingest = Ingest()
    sample = [(k, -k) for k in range(16)]
    data = [scenario.beat_data(sample, beat) for beat in range(8)]

    # beats before the first sample_first are dropped without an error
    assert ingest.accept(0, data[3]) is None
    assert ingest.align_errors == 0

    # a sample_first inside a sample discards the partial sample
    for beat in range(3):
        assert ingest.accept(beat == 0, data[beat]) is None
    results = [ingest.accept(beat == 0, data[beat]) for beat in range(8)]
    assert ingest.align_errors == 1
    assert results[:7] == [None] * 7 and results[7] == sample

    # a stray beat after beat 7 is dropped and not counted
    assert ingest.accept(0, data[0]) is None
    assert ingest.align_errors == 1
    results = [ingest.accept(beat == 0, data[beat]) for beat in range(8)]
    assert results[7] == sample and ingest.align_errors == 1


def test_gaps_change_only_timing():
    scene = scenario.Scene(1200, 4.0, 3)
    scene.add_reply(100, "4512", 700, scenario.steering(0.3), 0.2, spi=True)
    samples = scene.samples()
    plain = grs_model.run(scenario.beats(samples), grs_model.RESET)
    gaps = {(index, index % 8): index % 3 for index in range(len(samples))}
    gapped = grs_model.run(scenario.beats(samples, gaps=gaps), grs_model.RESET)
    assert plain.replies == gapped.replies and plain.counters == gapped.counters
    assert len(plain.replies) == 1


def test_misplaced_first_counts_two_errors():
    samples = [[(0, 0)] * 16 for _ in range(20)]
    result = grs_model.run(scenario.beats(samples, misplaced=[(5, 3)], stray=[9]), grs_model.RESET)
    counters = dict(zip(grs_model.COUNTERS, result.counters))
    assert counters["ALIGN_ERRORS"] == 2 and counters["SAMPLES"] == 19
