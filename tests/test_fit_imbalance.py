# ============================================================================
# test_fit_imbalance.py  Power imbalance of the fit model and program
# ============================================================================

import importlib.util
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

from model import fit_machine as machine  # noqa: E402
from model.channel import Channel, draw_channel, generate  # noqa: E402
from model.fit_model import DB_PER_OCTAVE, FLAG_BAD, FLAG_CALIBRATION, FitResult, fit  # noqa: E402
from model.fit_tables import log2_lookup  # noqa: E402
import test_fit_machine  # noqa: E402

F = np.float32
NAN_WORD = 0x7FC00000
IMBALANCE_LIMIT = 0.1      # dB from the true imbalance
PASS_TARGET = 0.95
EVALUATION_SEED = 4040
EVALUATION_CHANNELS = 40


def load_eval():
    spec = importlib.util.spec_from_file_location("fit_eval", ROOT / "scripts" / "fit_eval.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def float_word(value):
    return int(np.float32(value).view(np.uint32))


# ============================================================================
# Expected word
# ============================================================================

def closing_levels(result):
    # X and Y plateau levels of the closing pass, each above its own noise line
    notes = dict(result.trace)
    return notes["final x plateau"][1], notes["final y plateau"][1]


def expected_imbalance(result):
    # The last operations of the fit: one division, the log2 lookup, one
    # multiplication, all in float32
    level_x, level_y = closing_levels(result)
    ratio = level_x / level_y
    assert type(ratio) is np.float32
    return F(F(log2_lookup(ratio)) * DB_PER_OCTAVE)


def imbalance_word(result):
    return float_word(result.imbalance) if result.valid else NAN_WORD


# ============================================================================
# Accuracy
# ============================================================================

def drawn_at(osnr, imbalance, count, seed):
    # Drawn channels with the OSNR and imbalance pinned
    out = []
    for sequence in np.random.SeedSequence(seed).spawn(count):
        rng = np.random.default_rng(sequence)
        channel = replace(draw_channel(rng), osnr=osnr, imbalance=imbalance)
        out.append((channel, generate(channel, rng)))
    return out


def swapped(sweep):
    return replace(sweep, power=sweep.power[::-1].copy(), flags=sweep.flags[::-1].copy())


def imbalance_misses(cases):
    # One line per channel whose fitted imbalance is further than the limit
    # from the channel's own, or whose fit is invalid
    lines = []
    for index, (channel, sweep) in enumerate(cases):
        result = fit(sweep)
        if not result.valid:
            lines.append("miss %2d  %s  invalid: %s" % (index, channel.describe(), result.reason))
            continue
        error = float(result.imbalance) - channel.imbalance
        if abs(error) > IMBALANCE_LIMIT:
            lines.append("miss %2d  %s  imbalance %+.4f dB, error %+.4f dB"
                         % (index, channel.describe(), float(result.imbalance), error))
    return lines


ENDS = [(osnr, imbalance) for osnr in (10.0, 30.0) for imbalance in (-0.5, 0.5)]


@pytest.mark.parametrize("osnr,imbalance", ENDS)
def test_imbalance_at_the_ends_of_the_range(osnr, imbalance):
    cases = drawn_at(osnr, imbalance, 8, seed=6060 + int(osnr) + (imbalance > 0))
    misses = imbalance_misses(cases)
    assert not misses, "\n".join(misses)


@pytest.mark.parametrize("osnr,imbalance", ENDS)
def test_swapped_polarizations_are_caught(osnr, imbalance):
    # X and Y exchanged turn the sign, an error of 1 dB on every channel
    cases = drawn_at(osnr, imbalance, 4, seed=6070 + int(osnr) + (imbalance > 0))
    misses = imbalance_misses([(channel, swapped(sweep)) for channel, sweep in cases])
    assert len(misses) == len(cases), "swapped X and Y passed on %d of %d channels" % (
        len(cases) - len(misses), len(cases))


def test_short_evaluation_of_imbalance():
    evaluation = load_eval()
    rows = evaluation.evaluate(EVALUATION_SEED, EVALUATION_CHANNELS)
    misses = []
    for row in rows:
        channel, result = row["channel"], row["result"]
        if not result.valid:
            misses.append("miss %2d  %s  invalid: %s" % (row["index"], channel.describe(), result.reason))
        elif abs(float(result.imbalance) - channel.imbalance) > IMBALANCE_LIMIT:
            misses.append("miss %2d  %s  imbalance error %+.4f dB" % (
                row["index"], channel.describe(), float(result.imbalance) - channel.imbalance))
    hits = len(rows) - len(misses)
    print("imbalance within %.1f dB on %d of %d channels" % (IMBALANCE_LIMIT, hits, len(rows)))
    print("\n".join(misses) if misses else "no misses")
    assert hits >= PASS_TARGET * len(rows), "\n".join(misses)


# ============================================================================
# Float32 steps and invalid results
# ============================================================================

def reference_channel(imbalance=-0.35):
    return Channel(symbol_rate=32.0, roll_off=0.15, offset=1.2, osnr=20.0, power=1e10, imbalance=imbalance)


def test_imbalance_follows_the_stated_steps():
    for seed, imbalance in ((1, -0.35), (2, 0.0), (3, 0.42)):
        result = fit(generate(reference_channel(imbalance), np.random.default_rng(seed)))
        assert result.valid, result.reason
        assert type(result.imbalance) is np.float32
        want = expected_imbalance(result)
        assert float_word(result.imbalance) == float_word(want), (
            "imbalance %08x, the stated steps give %08x" % (float_word(result.imbalance), float_word(want)))


def test_stated_steps_are_seen_to_differ():
    # A ratio of Y over X, or the lookup of the ratio in double precision,
    # gives another word
    result = fit(generate(reference_channel(), np.random.default_rng(4)))
    level_x, level_y = closing_levels(result)
    inverted = F(F(log2_lookup(level_y / level_x)) * DB_PER_OCTAVE)
    direct = F(np.log2(float(level_x) / float(level_y)) * float(DB_PER_OCTAVE))
    assert float_word(inverted) != float_word(result.imbalance)
    assert float_word(direct) != float_word(result.imbalance)


def test_invalid_result_has_no_imbalance():
    sweep = generate(reference_channel(), np.random.default_rng(6))
    flags = sweep.flags.copy()
    flags[1, 40] |= FLAG_CALIBRATION
    for broken in (replace(sweep, flags=flags), replace(sweep, flags=sweep.flags | FLAG_BAD)):
        result = fit(broken)
        assert not result.valid
        assert np.isnan(result.imbalance)
        assert imbalance_word(result) == NAN_WORD
    assert np.isnan(FitResult(False, "", 0, 0).imbalance)


# ============================================================================
# Program word 12
# ============================================================================

def program_words(sweep, slot=5, number=321):
    result = machine.Machine().run(sweep.power, sweep.flags, sweep.start, sweep.spacing, sweep.steps,
                                   sweep.count, slot, number)
    return result.words


def word_12_misses(sweeps):
    lines = []
    for label, sweep in sweeps:
        words = program_words(sweep)
        if len(words) != 13:
            lines.append("%s: the program gives %d result words, expected 13" % (label, len(words)))
            continue
        model = fit(sweep)
        want = imbalance_word(model)
        if words[12] != want:
            lines.append("%s: word 12 %08x, model %08x (%s)" % (
                label, words[12], want, "valid" if model.valid else model.reason))
    return lines


def test_program_word_12_on_evaluation_channels():
    sweeps = []
    for index, sequence in enumerate(np.random.SeedSequence(EVALUATION_SEED).spawn(12)):
        rng = np.random.default_rng(sequence)
        sweeps.append(("channel %d" % index, generate(draw_channel(rng), rng)))
    for imbalance in (-0.5, 0.5):
        sweeps.append(("imbalance %+.1f" % imbalance,
                       generate(reference_channel(imbalance), np.random.default_rng(7))))
    misses = word_12_misses(sweeps)
    assert not misses, "\n".join(misses)


def test_program_word_12_on_invalid_sweeps():
    cases = test_fit_machine.invalid_cases()
    sweeps = [(name, sweep) for name, sweep in cases.items()]
    misses = word_12_misses(sweeps)
    assert not misses, "\n".join(misses)
    assert sum(not fit(sweep).valid for _, sweep in sweeps) >= 5


def test_word_12_check_is_seen_to_fail():
    # The program's word of one sweep against the model of the swapped sweep
    sweep = generate(reference_channel(), np.random.default_rng(8))
    words = program_words(sweep)
    assert len(words) == 13, "the program gives %d result words" % len(words)
    assert words[12] != imbalance_word(fit(swapped(sweep)))
