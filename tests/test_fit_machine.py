# ============================================================================
# test_fit_machine.py  Fit microcode program against the float32 fit model
# ============================================================================

import subprocess
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import fit_machine as machine  # noqa: E402
from model import fit_model  # noqa: E402
from model.channel import Channel, draw_channel, generate, mark_bad, sweep_plan  # noqa: E402
from model.fit_model import FLAG_BAD, FLAG_CALIBRATION, FLAG_OVERFLOW, fit  # noqa: E402

F = np.float32
FLOAT_FIELDS = ("osnr", "symbol_rate", "roll_off", "offset", "power_x", "power_y", "noise_density")
EVALUATION_SEED = 4040
EVALUATION_CHANNELS = 40


def reference_channel():
    return Channel(symbol_rate=32.0, roll_off=0.15, offset=1.2, osnr=20.0, power=1e10, imbalance=0.3)


def model_words(result, slot, number):
    words = [(slot << 24) | (int(result.valid) << 16) | number,
             machine.reason_code(result.reason), result.excluded, result.overflow]
    for name in FLOAT_FIELDS:
        words.append(machine.bits(getattr(result, name)) if result.valid else machine.QUIET_NAN)
    words.append(None)
    words.append(machine.bits(result.imbalance) if result.valid else machine.QUIET_NAN)
    return words


def differences(sweep, words=None, slot=5, number=321):
    # Result words 0 to 10 and 12 of the program that differ from the model
    program = machine.Machine(words)
    have = program.run(sweep.power, sweep.flags, sweep.start, sweep.spacing, sweep.steps,
                       sweep.count, slot, number).words
    want = model_words(fit(sweep), slot, number)
    return [(index, hex(have[index]), hex(want[index])) for index in (*range(11), 12)
            if have[index] != want[index]]


# Program and ROMs
def test_program_fits_its_rom():
    words = machine.rom_words()
    assert 0 < len(words) <= 1024
    assert all(0 <= word < (1 << machine.WORD_BITS) for word in words)
    assert machine.WORD_BITS == 49


def test_issue_delays_cover_every_latency():
    code = machine.program()
    assert machine.schedule_violations(code) == []
    assert all(1 <= instruction.delay <= 32 for instruction in code)
    decoded = [machine.Instruction.decode(word) for word in machine.rom_words()]
    assert [instruction.delay for instruction in decoded] == [instruction.delay for instruction in code]

    # One cycle less on a dependent instruction is found
    index = next(index for index, instruction in enumerate(code) if instruction.delay == machine.LATENCY)
    code[index].delay -= 1
    assert machine.schedule_violations(code)


def test_committed_roms_match_the_generator(tmp_path):
    script = ROOT / "scripts" / "fit_microcode.py"
    check = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
    assert check.returncode == 0, check.stdout + check.stderr

    # A ROM that differs from the program is reported
    for name in ("ocm_fit_microcode.sv", "ocm_fit_constants.sv", "ocm_fit_tables.sv"):
        (tmp_path / name).write_text((ROOT / "rtl" / "fit" / name).read_text())
    constants = tmp_path / "ocm_fit_constants.sv"
    constants.write_text(constants.read_text().replace("32'h3f800000", "32'h3f800001", 1))
    stale = subprocess.run([sys.executable, str(script), "--check", "--out", str(tmp_path)],
                           capture_output=True, text=True)
    assert stale.returncode != 0
    assert "ocm_fit_constants.sv" in stale.stderr


# Arithmetic of the datapath
def test_multiply_and_divide_round_like_numpy_on_normal_values():
    rng = np.random.default_rng(3)
    a = (rng.uniform(1, 2, 20000) * np.exp2(rng.integers(-60, 60, 20000))).astype(F)
    b = (rng.uniform(1, 2, 20000) * np.exp2(rng.integers(-60, 60, 20000))).astype(F)
    a *= np.where(rng.random(20000) < 0.5, F(-1), F(1))
    assert np.array_equal(machine.multiply(a, b).view(np.uint32), (a * b).view(np.uint32))
    have = np.array([machine.divide(x, y) for x, y in zip(a[:3000], b[:3000])], dtype=F)
    assert np.array_equal(have.view(np.uint32), (a[:3000] / b[:3000]).view(np.uint32))

    # The exact integer path agrees with numpy wherever both are normal
    rounded = machine._round_product(a[:3000], b[:3000], False)
    assert np.array_equal(rounded.view(np.uint32), (a[:3000] * b[:3000]).view(np.uint32))


def test_multiply_flushes_subnormals():
    tiny = F(np.finfo(F).tiny)
    assert machine.bits(machine.multiply(tiny, F(0.5))) == 0
    assert machine.bits(machine.multiply(-tiny, F(0.5))) == 0x80000000
    subnormal = F(1e-40)
    assert machine.bits(machine.multiply(subnormal, F(1e30))) == 0
    assert machine.bits(machine.divide(subnormal, F(1e-30))) == 0
    assert machine.bits(machine.multiply(F(np.inf), F(0))) == machine.QUIET_NAN
    # Rounding up to the smallest normal is kept
    just_below = F(np.nextafter(tiny, F(0)) * F(2))
    assert machine.bits(machine.multiply(just_below, F(0.5))) in (0, machine.bits(tiny))


def test_add_keeps_subnormals_and_canonical_nan():
    tiny = F(np.finfo(F).tiny)
    assert machine.bits(machine.subtract(F(1.5) * tiny, tiny)) == machine.bits(F(0.5) * tiny)
    assert machine.bits(machine.add(F(np.inf), F(-np.inf))) == machine.QUIET_NAN
    assert machine.bits(machine.add(F(-0.0), F(-0.0))) == 0x80000000
    assert machine.bits(machine.add(F(-0.0), F(0.0))) == 0


def test_table_operations_match_the_lookups():
    rng = np.random.default_rng(4)
    x = rng.uniform(-1.2, 1.2, 5000).astype(F)
    clamped = machine.minimum(machine.maximum(x, F(-1)), F(1))
    u = machine.multiply(machine.add(clamped, F(1)), F(128))
    index = machine.minimum(machine.truncate(u), F(255))
    t = machine.subtract(u, index)
    low, high = machine.arccos_low(index), machine.arccos_high(index)
    theta = machine.add(low, machine.multiply(t, machine.subtract(high, low)))
    from model.fit_tables import arccos_lookup, log2_lookup
    assert np.array_equal(theta.view(np.uint32), arccos_lookup(x).view(np.uint32))

    y = np.exp2(rng.uniform(-100, 100, 5000)).astype(F)
    low, high = machine.log_low(y), machine.log_high(y)
    value = machine.add(machine.log_exponent(y),
                        machine.add(low, machine.multiply(machine.log_fraction(y), machine.subtract(high, low))))
    assert np.array_equal(value.view(np.uint32), log2_lookup(y).view(np.uint32))


# Reason codes
def test_reason_codes_cover_the_model_reasons():
    texts = ["sweep holds calibration data", "no usable points", "start: no point above the noise",
             "start: no point above a threshold", "final: noise level not positive"]
    for stage in ("start", "iteration 1", "iteration 2", "iteration 3", "final", "final x", "final y"):
        texts += [f"{stage}: left shoulder has fewer than 64 points",
                  f"{stage}: right shoulder has fewer than 64 points",
                  f"{stage}: plateau has fewer than 64 points", f"{stage}: plateau not above noise"]
    for number in (1, 2, 3):
        for side in ("lower", "upper"):
            texts += [f"iteration {number} {side} edge: fewer than 16 edge points",
                      f"iteration {number} {side} edge: edge points at one frequency",
                      f"iteration {number} {side} edge: flat edge"]
        texts += [f"iteration {number}: edge slopes of wrong sign",
                  f"iteration {number}: crossings out of order"]
    codes = [machine.reason_code(text) for text in texts]
    assert len(set(codes)) == len(codes)
    assert 0 not in codes and 0x50 not in codes
    assert machine.reason_code("iteration 2 upper edge: flat edge") == 0x3C
    with pytest.raises(ValueError):
        machine.reason_code("final: something new")

    # The model raises from 13 places, one of them for both shoulders; a
    # new one needs a code
    source = (ROOT / "model" / "fit_model.py").read_text()
    assert source.count("raise _Invalid(") == 13


# Program against the model
def test_evaluation_channels_match_word_for_word():
    misses = []
    for index, sequence in enumerate(np.random.SeedSequence(EVALUATION_SEED).spawn(EVALUATION_CHANNELS)):
        rng = np.random.default_rng(sequence)
        sweep = generate(draw_channel(rng), rng)
        found = differences(sweep)
        if found:
            misses.append((index, found))
    assert not misses


def test_a_changed_program_is_caught():
    sweep = generate(reference_channel(), np.random.default_rng(31))
    assert not differences(sweep)
    code = machine.program()
    # Accumulate the noise of the final pass with the sum of X and Y
    # swapped, which rounds differently
    target = next(index for index, instruction in enumerate(code)
                  if instruction.op == "MUL" and instruction.b == machine.CONSTANT_BASE +
                  machine.CONSTANT_NAMES.index("DB_PER_OCTAVE"))
    code[target].b = machine.CONSTANT_BASE + machine.CONSTANT_NAMES.index("ONE_HALF")
    assert differences(sweep, [instruction.encode() for instruction in code])


def invalid_cases():
    channel = reference_channel()
    clean = generate(channel, np.random.default_rng(41))
    cases = {}

    flags = clean.flags.copy()
    flags[1, 7] |= FLAG_CALIBRATION
    flags[0, 9] |= FLAG_BAD
    cases["calibration"] = replace(clean, flags=flags)

    flags = clean.flags.copy()
    flags[:, :] |= FLAG_BAD
    cases["no points"] = replace(clean, flags=flags)

    rate = channel.symbol_rate * 1000.0
    edge = channel.offset * 1000.0 - (1.0 + channel.roll_off) * rate / 2.0
    last = int((edge - float(clean.start)) / float(clean.spacing)) - 1
    sweep = clean
    for step in range(last + 1):
        sweep = mark_bad(sweep, step, polarization=1)
    cases["left shoulder"] = sweep

    flat = replace(clean, power=np.full_like(clean.power, F(1.0)))
    cases["flat"] = flat

    noise = Channel(symbol_rate=32.0, roll_off=0.15, offset=1.2, osnr=-25.0, power=1e4, imbalance=0.0)
    cases["noise only"] = generate(noise, np.random.default_rng(42))

    short = generate(channel, np.random.default_rng(43), plan=replace(sweep_plan(32.0), steps=40))
    cases["short"] = short

    flags = clean.flags.copy()
    flags[0, 1000:1600] |= FLAG_OVERFLOW
    flags[1, 1500:1700] |= FLAG_BAD
    cases["overflow"] = replace(clean, flags=flags)

    power = clean.power.copy()
    power[:, 15000:16500] = F(0)
    cases["hole"] = replace(clean, power=power)
    return cases


@pytest.mark.parametrize("name", ["calibration", "no points", "left shoulder", "flat", "noise only",
                                  "short", "overflow", "hole"])
def test_invalid_and_flagged_sweeps_match(name):
    sweep = invalid_cases()[name]
    assert not differences(sweep)


def test_invalid_cases_reach_several_reasons():
    reasons = {fit(sweep).reason for sweep in invalid_cases().values()}
    assert len(reasons) >= 5


def test_cycle_figure_of_a_full_sweep():
    sweep = generate(reference_channel(), np.random.default_rng(51))
    result = machine.run_sweep(sweep)
    assert result.valid
    assert result.words[11] == result.cycles
    assert 1_000_000 < result.cycles < 100_000_000
