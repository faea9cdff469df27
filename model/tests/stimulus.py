import grs_model
import scenario


def replies(scene_builder, length, registers=grs_model.RESET, events=(), **options):
    """Run the model on a noise-free scene; returns the result and the beat stream."""
    scene = scenario.Scene(length, 0.0, 1)
    scene_builder(scene)
    beats = scenario.beats(scene.samples())
    return grs_model.run(beats, registers, events, **options), beats


def fields(word):
    return {
        "f1_ts": word & 0xFFFFFF,
        "code": format(word >> 24 & 0xFFF, "04o"),
        "spi": word >> 36 & 1,
        "x": word >> 37 & 1,
        "cluster": word >> 38 & 31,
        "frame_ovl": word >> 43 & 1,
        "code_ovl": word >> 44 & 1,
        "incomplete": word >> 45 & 1,
        "f1_amp": word >> 46 & 0x7FF,
    }
