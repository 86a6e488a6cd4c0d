# ============================================================================
# test_fit.py  Float32 fit model, tables and channel generator
# ============================================================================

import importlib.util
import inspect
import re
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import fit_model, fit_tables  # noqa: E402
from model.channel import Channel, generate, mark_bad, plan_frequencies, sweep_plan  # noqa: E402
from model.fit_model import FLAG_BAD, fit  # noqa: E402

F = np.float32
TEST_SEED = 4040
TEST_CHANNELS = 40


def load_eval():
    spec = importlib.util.spec_from_file_location("fit_eval", ROOT / "scripts" / "fit_eval.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def reference_channel():
    return Channel(symbol_rate=32.0, roll_off=0.15, offset=1.2, osnr=20.0,
                   power=1e10, imbalance=0.3)


def float_leaves(value):
    if isinstance(value, (tuple, list)):
        for item in value:
            yield from float_leaves(item)
    elif isinstance(value, (float, np.floating, np.ndarray)):
        yield value


# Float32 discipline
def test_results_and_trace_are_float32():
    channel = reference_channel()
    result = fit(generate(channel, np.random.default_rng(7)))
    assert result.valid, result.reason

    fields = ("osnr", "symbol_rate", "roll_off", "offset", "power_x", "power_y", "noise_density",
              "imbalance")
    for name in fields:
        assert type(getattr(result, name)) is np.float32, name

    assert len(result.trace) > 20
    for label, value in result.trace:
        for leaf in float_leaves(value):
            assert isinstance(leaf, (np.float32, np.ndarray)), label
            assert leaf.dtype == np.float32, label


def test_fit_source_has_no_double_or_library_maths():
    forbidden = re.compile(
        r"float64|double|polyfit|lstsq|linalg|np\.(log\w*|arccos|arcsin|sqrt|mean|sum|"
        r"average|median|exp|cos|sin|dot|divide|true_divide)\b|math\.")
    sources = [inspect.getsource(fit_model),
               inspect.getsource(fit_tables.arccos_lookup),
               inspect.getsource(fit_tables.log2_lookup)]
    for source in sources:
        code = "\n".join(line.split("#")[0] for line in source.splitlines())
        assert not forbidden.search(code), forbidden.search(code).group(0)


def test_sum_is_sequential_float32():
    values = np.random.default_rng(3).exponential(1e6, 5000).astype(np.float32)
    total = F(0)
    for value in values:
        total = F(total + value)
    assert fit_model._sum(values).view(np.uint32) == total.view(np.uint32)


def test_lookups_follow_stated_steps():
    rng = np.random.default_rng(5)
    table = fit_tables.ARCCOS_TABLE
    for x in rng.uniform(-1.2, 1.2, 200).astype(np.float32):
        clamped = min(max(x, F(-1)), F(1))
        u = F(F(clamped + F(1)) * F(128))
        j = min(int(np.floor(u)), 255)
        t = F(u - F(j))
        expected = F(table[j] + F(t * F(table[j + 1] - table[j])))
        assert fit_tables.arccos_lookup(x).view(np.uint32) == expected.view(np.uint32)

    table = fit_tables.LOG2_TABLE
    for x in np.exp2(rng.uniform(-30, 30, 200)).astype(np.float32):
        bits = int(x.view(np.uint32))
        exponent = (bits >> 23) - 127
        j = (bits >> 17) & 0x3F
        t = F(bits & 0x1FFFF) * F(2.0 ** -17)
        expected = F(F(exponent) + F(table[j] + F(t * F(table[j + 1] - table[j]))))
        assert fit_tables.log2_lookup(x).view(np.uint32) == expected.view(np.uint32)


def test_fit_is_repeatable_bit_for_bit():
    sweep = generate(reference_channel(), np.random.default_rng(11))
    first, second = fit(sweep), fit(sweep)
    for name in ("osnr", "symbol_rate", "roll_off", "offset", "noise_density"):
        assert getattr(first, name).view(np.uint32) == getattr(second, name).view(np.uint32)


def test_point_frequencies_match_plan():
    plan = sweep_plan(50.0)
    sweep = generate(reference_channel(), np.random.default_rng(1), plan=plan)
    model = fit_model.point_frequencies(sweep)
    assert model.dtype == np.float32
    assert np.max(np.abs(model - plan_frequencies(plan))) < 0.02


# Tables
def test_arccos_table_against_numpy():
    x = np.linspace(-1, 1, 400001).astype(np.float32)
    error = np.abs(fit_tables.arccos_lookup(x) - np.arccos(x.astype(np.float64)))
    assert error[np.abs(x) <= 0.9].max() < 1e-4
    assert error.max() < 0.032
    nodes = -1.0 + np.arange(257) / 128.0
    assert np.array_equal(fit_tables.ARCCOS_TABLE, np.arccos(nodes).astype(np.float32))


def test_log2_table_against_numpy():
    x = np.exp2(np.linspace(-40, 40, 400001)).astype(np.float32)
    error = np.abs(fit_tables.log2_lookup(x) - np.log2(x.astype(np.float64)))
    assert error.max() < 5e-5
    powers = np.exp2(np.arange(-20, 21)).astype(np.float32)
    assert np.array_equal(fit_tables.log2_lookup(powers), np.arange(-20, 21).astype(np.float32))
    assert fit_tables.LOG2_TABLE.size == 65


def test_log2_rejects_non_positive():
    with pytest.raises(ValueError):
        fit_tables.log2_lookup(np.array([0.0], dtype=np.float32))


# Exclusion of bad points
def shoulder_step(channel, sweep):
    # First step of the left shoulder region the fit uses
    rate = channel.symbol_rate * 1000.0
    target = channel.offset * 1000.0 - (1.0 + channel.roll_off) * rate / 2.0 - 0.15 * rate
    return int(round((target - float(sweep.start)) / float(sweep.spacing)))


def test_bad_step_on_shoulder_is_excluded():
    channel = reference_channel()
    clean = generate(channel, np.random.default_rng(21))
    step = shoulder_step(channel, clean)
    reference = fit(clean)

    flagged = mark_bad(clean, step, polarization=0)
    result = fit(flagged)
    assert result.valid and reference.valid
    assert result.excluded == clean.count
    assert reference.excluded == 0
    assert abs(float(result.osnr) - float(reference.osnr)) < 0.1

    both = mark_bad(flagged, step, polarization=1)
    assert fit(both).excluded == clean.count

    # The same glitch left unflagged breaks the 0.1 dB bound.
    unflagged = replace(flagged, flags=clean.flags.copy())
    assert abs(float(fit(unflagged).osnr) - float(reference.osnr)) > 0.1


def test_excluded_count_over_several_steps():
    channel = reference_channel()
    sweep = generate(channel, np.random.default_rng(22))
    for step, polarization in ((3, 0), (3, 1), (500, 1), (1000, 0)):
        sweep = mark_bad(sweep, step, polarization)
    assert fit(sweep).excluded == 3 * sweep.count


def test_flagged_shoulder_makes_result_invalid():
    channel = reference_channel()
    sweep = generate(channel, np.random.default_rng(23))
    rate = channel.symbol_rate * 1000.0
    edge = channel.offset * 1000.0 - (1.0 + channel.roll_off) * rate / 2.0
    last = int((edge - float(sweep.start)) / float(sweep.spacing)) - 1
    for step in range(last + 1):
        sweep = mark_bad(sweep, step, polarization=1)
    result = fit(sweep)
    assert not result.valid
    assert "shoulder" in result.reason
    assert result.excluded == (last + 1) * sweep.count
    assert np.isnan(result.osnr)


def test_calibration_data_is_refused():
    sweep = generate(reference_channel(), np.random.default_rng(24))
    flags = sweep.flags.copy()
    flags[0, 100] |= fit_model.FLAG_CALIBRATION
    assert not fit(replace(sweep, flags=flags)).valid


# Short evaluation
def test_short_evaluation():
    evaluation = load_eval()
    rows = evaluation.evaluate(TEST_SEED, TEST_CHANNELS)
    hits = sum(row["hit"] for row in rows)
    misses = evaluation.misses(rows)
    assert hits >= evaluation.PASS_TARGET * TEST_CHANNELS, "\n".join(misses)
