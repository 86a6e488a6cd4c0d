# ============================================================================
# test_unit_fit.py  Fit core RTL against the float32 fit model
# ============================================================================

import os
import re
import sys
from dataclasses import dataclass, replace

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model.channel import Channel, draw_channel, generate, mark_bad, sweep_plan  # noqa: E402
from model.fit_model import (FLAG_BAD, FLAG_CALIBRATION, FLAG_OVERFLOW, point_frequencies,  # noqa: E402
                             fit)
import rtlsim  # noqa: E402

F = np.float32
NAN_WORD = 0x7FC00000
FLOAT_FIELDS = ("osnr", "symbol_rate", "roll_off", "offset", "power_x", "power_y", "noise_density")
EVALUATION_SEED = 5150

# Tolerances of the specification; power and noise density are in dB
TOLERANCE = {"osnr": ("abs", 0.001), "symbol_rate": ("abs", 1.0), "roll_off": ("abs", 1e-4),
             "offset": ("abs", 1.0), "power_x": ("db", 0.001), "power_y": ("db", 0.001),
             "noise_density": ("db", 0.001)}

# The specification has the RTL give every result word of the model bit for
# bit (its exceptions are never seen on these sweeps); a miss also reports
# the error against the tolerances
EXACT = set(FLOAT_FIELDS)

# Stage nibbles of the reason codes
STAGES = {"start": 1, "iteration 1": 2, "iteration 2": 3, "iteration 3": 4, "final": 5, "final x": 6,
          "final y": 7}
CHECKS = {
    "left shoulder has fewer than 64 points": 0x1,
    "right shoulder has fewer than 64 points": 0x2,
    "plateau has fewer than 64 points": 0x3,
    "plateau not above noise": 0x4,
    "lower edge: fewer than 16 edge points": 0x7,
    "lower edge: edge points at one frequency": 0x8,
    "lower edge: flat edge": 0x9,
    "upper edge: fewer than 16 edge points": 0xA,
    "upper edge: edge points at one frequency": 0xB,
    "upper edge: flat edge": 0xC,
    "edge slopes of wrong sign": 0xD,
    "crossings out of order": 0xE,
}
FIXED = {"": 0x00, "sweep holds calibration data": 0x01, "no usable points": 0x02,
         "start: no point above the noise": 0x15, "start: no point above a threshold": 0x16,
         "final: noise level not positive": 0x5F}
REASON = re.compile(r"^(start|iteration [123]|final x|final y|final)(?: (lower edge|upper edge))?: (.*)$")


def reason_code(text):
    # Code of doc/interface.rst for a reason string of the model
    if text in FIXED:
        return FIXED[text]
    match = REASON.match(text)
    if match:
        stage, edge, check = match.groups()
        key = "%s: %s" % (edge, check) if edge else check
        if key in CHECKS:
            return STAGES[stage] << 4 | CHECKS[key]
    raise ValueError("no reason code for %r" % text)


# Built on first use inside the tests, so a missing unit or a failed build
# fails every test instead of erroring in setup
def simulator():
    files = [rtlsim.testbench("fit")] + rtlsim.unit_sources("fit", "ocm_fit_core.sv")
    return rtlsim.build_verilator("fit", "tb_fit", files)


def four_state():
    files = [rtlsim.testbench("fit")] + rtlsim.unit_sources("fit", "ocm_fit_core.sv")
    return rtlsim.build_icarus("fit_icarus", "tb_fit", files)


# ============================================================================
# Jobs and expected results
# ============================================================================

@dataclass
class Job:
    label: str
    sweep: object
    slot: int
    number: int = 0
    idle: int = 3
    again: int = 0          # cycle after the start of a second start
    reset: int = 0          # cycle after the start of a reset


def float_word(value):
    return int(np.float32(value).view(np.uint32))


def word_float(word):
    return float(np.uint32(word).view(np.float32))


def expected_words(job, result):
    words = [(job.slot << 24) | (int(result.valid) << 16) | job.number, reason_code(result.reason),
             result.excluded, result.overflow]
    for name in FLOAT_FIELDS:
        words.append(float_word(getattr(result, name)) if result.valid else NAN_WORD)
    return words


def expected_imbalance(result):
    # word 12
    return float_word(result.imbalance) if result.valid else NAN_WORD


def ordered(word):
    # float32 words as integers in the order of their values
    value = int(word) & 0xFFFFFFFF
    return value if value < 0x80000000 else 0x80000000 - value


def field_miss(name, have, want):
    # None when the word is within its bound, else the text of the miss
    have_value, want_value = word_float(have), word_float(want)
    kind, bound = TOLERANCE[name]
    if kind == "abs":
        error = abs(have_value - want_value)
    elif have_value > 0 and want_value > 0:
        error = abs(10.0 * np.log10(have_value / want_value))
    else:
        error = float("inf")
    within = error <= bound
    if within and (have == want or name not in EXACT):
        return None
    return "%s %08x (%.9g), model %08x (%.9g), %d ulp, error %.3g%s (bound %g)%s" % (
        name, have, have_value, want, want_value, ordered(have) - ordered(want), error,
        " dB" if kind == "db" else "", bound, ", bit-exact required" if name in EXACT else "")


def compare(job, words, result):
    # Misses of one result against the model, word by word
    misses = []
    want = expected_words(job, result)
    names = ("identity", "reason", "excluded", "overflow")
    for index, name in enumerate(names):
        if words[index] != want[index]:
            misses.append("%s %08x, model %08x%s" % (name, words[index], want[index],
                                                     " (%s)" % result.reason if name == "reason" else ""))
    for offset, name in enumerate(FLOAT_FIELDS):
        index = 4 + offset
        if result.valid:
            miss = field_miss(name, words[index], want[index])
            if miss:
                misses.append(miss)
        elif words[index] != NAN_WORD:
            misses.append("%s %08x in an invalid result, expected %08x" % (name, words[index], NAN_WORD))
    imbalance = expected_imbalance(result)
    if len(words) < 13:
        misses.append("no word 12 among %d words" % len(words))
    elif words[12] != imbalance:
        misses.append("imbalance %08x (%.9g), model %08x (%.9g), bit-exact required"
                      % (words[12], word_float(words[12]), imbalance, word_float(imbalance)))
    return misses


# ============================================================================
# Runs
# ============================================================================

def sweep_words(sweep):
    flags = np.asarray(sweep.flags, np.int64)
    power = np.asarray(sweep.power, np.float32).view(np.uint32).astype(np.int64)
    return (flags << 32) | power


def write_memory(path, jobs):
    slots = {}
    for job in jobs:
        if job.slot in slots and slots[job.slot] is not job.sweep:
            raise ValueError("two sweeps in slot %d" % job.slot)
        slots[job.slot] = job.sweep
    with open(path, "w") as handle:
        for slot, sweep in sorted(slots.items()):
            words = sweep_words(sweep)
            for pol in (0, 1):
                handle.write("@%05x\n" % ((pol << 19) | (slot << 15)))
                handle.write("\n".join(np.char.mod("%09x", words[pol]).tolist()) + "\n")


def write_jobs(path, jobs):
    with open(path, "w") as handle:
        for job in jobs:
            handle.write("%d %d %d %d %08x %08x %d %d %d\n" % (
                job.slot, job.number, job.sweep.steps, job.sweep.count, float_word(job.sweep.start),
                float_word(job.sweep.spacing), job.idle, job.again, job.reset))


RESULT_LINE = re.compile(r"^R (\d+) (\d+) (\d+) (\d+) (\d+)((?: [0-9a-f]{8}){13})$")
EVENT_LINE = re.compile(r"^([IA]) (\d+) (\d+)$")

# Port conditions: ready percentage, latency, return gaps and stalls
EASY = dict(ready=100, latency_min=4, latency_span=0, gap=0, stall_permille=0, stall_max=0)
NORMAL = dict(ready=85, latency_min=3, latency_span=24, gap=10, stall_permille=2, stall_max=60)
HARSH = dict(ready=45, latency_min=1, latency_span=90, gap=35, stall_permille=4, stall_max=400)


def run_jobs(name, jobs, conditions, seed, binary=None, timeout=rtlsim.RUN_TIMEOUT, extra=None):
    folder = rtlsim.work_folder("fit_case_" + name)
    write_memory(folder / "memory.hex", jobs)
    write_jobs(folder / "jobs.txt", jobs)
    # cycle limit: 100 cycles a point and pass over 16 passes of both
    # polarizations, about twice what a fit takes
    limit = sum(3200 * job.sweep.steps * job.sweep.count + 100_000 + job.idle for job in jobs)
    plusargs = {"memory": folder / "memory.hex", "jobs": folder / "jobs.txt", "out": folder / "results.txt",
                "seed": seed, "limit": limit}
    plusargs.update(conditions)
    plusargs.update(extra or {})
    done = rtlsim.run(binary or simulator(), plusargs, timeout=timeout)
    results, events = [], []
    for number, line in enumerate((folder / "results.txt").read_text().splitlines(), 1):
        match = RESULT_LINE.match(line)
        event = EVENT_LINE.match(line)
        if match:
            job, start, end, cycles, reads = (int(value) for value in match.groups()[:5])
            words = [int(word, 16) for word in match.group(6).split()]
            results.append(dict(job=job, start=start, end=end, cycles=cycles, reads=reads, words=words))
        elif event:
            events.append((event.group(1), int(event.group(2)), int(event.group(3))))
        else:
            pytest.fail("results.txt:%d: unparsed line %r" % (number, line))
    return done, results, events


def cycle_misses(result):
    # word 11 and the cycles port against the cycles the testbench counted
    misses = []
    measured = result["end"] - result["start"]
    if result["words"][11] != result["cycles"]:
        misses.append("word 11 %d, cycles port %d" % (result["words"][11], result["cycles"]))
    if abs(result["cycles"] - measured) > 1:
        misses.append("cycles port %d, %d cycles from the start to the result" % (result["cycles"], measured))
    return misses


def check_jobs(jobs, done, results, events):
    # One result per job that was not reset, in order, matching the model;
    # returns the misses and a line per job
    problems, lines = [], []
    if int(done["errors"]) != 0:
        problems.append("testbench errors %s" % done["errors"])
    expected_jobs = [index for index, job in enumerate(jobs) if not job.reset]
    got_jobs = [result["job"] for result in results]
    if got_jobs != expected_jobs:
        problems.append("results for jobs %s, expected one each for %s" % (got_jobs, expected_jobs))
    for index, job in enumerate(jobs):
        if job.again and ("I", index) not in [(kind, number) for kind, number, _ in events]:
            problems.append("job %d (%s): the second start was not driven" % (index, job.label))
        if job.reset and ("A", index) not in [(kind, number) for kind, number, _ in events]:
            problems.append("job %d (%s): the reset was not driven before the result" % (index, job.label))
    models = {}
    for result in results:
        job = jobs[result["job"]]
        if id(job.sweep) not in models:
            models[id(job.sweep)] = fit(job.sweep)
        model = models[id(job.sweep)]
        words = result["words"]
        misses = compare(job, words, model) + cycle_misses(result)
        state = "valid" if model.valid else "invalid %02x (%s)" % (reason_code(model.reason), model.reason)
        lines.append("job %2d slot %2d %-28s %5d x %4d  %s  excluded %d overflow %d  %d cycles, %d reads%s"
                     % (result["job"], job.slot, job.label, job.sweep.steps, job.sweep.count, state,
                        model.excluded, model.overflow, result["cycles"], result["reads"],
                        "" if not misses else "  MISS"))
        for miss in misses:
            problems.append("job %d (%s): %s" % (result["job"], job.label, miss))
    return problems, lines


def report(name, problems, lines):
    for line in lines:
        print("%s: %s" % (name, line))
    if problems:
        text = "\n".join(problems[:80])
        if len(problems) > 80:
            text += "\n... %d misses in all" % len(problems)
        pytest.fail("%s: %d misses\n%s" % (name, len(problems), text))


def run_and_check(name, jobs, conditions, seed, binary=None, timeout=rtlsim.RUN_TIMEOUT):
    done, results, events = run_jobs(name, jobs, conditions, seed, binary, timeout)
    problems, lines = check_jobs(jobs, done, results, events)
    report(name, problems, lines)
    return done, results


# ============================================================================
# Channels and sweeps
# ============================================================================

# A full-length fit takes about 47 M fit_clk cycles and 50 s of Verilator
# time, so most cases sweep the same span in 512 steps of 8 points
SHORT = (512, 8)


def drawn(count, seed=EVALUATION_SEED, shape=SHORT):
    # Channels as scripts/fit_eval.py draws them, with sweeps of the given
    # steps and points per step over the planned span
    out = []
    for sequence in np.random.SeedSequence(seed).spawn(count):
        rng = np.random.default_rng(sequence)
        channel = draw_channel(rng)
        out.append((channel, generate(channel, rng, plan=sweep_plan(channel.symbol_rate, *shape))))
    return out


def steps_between(sweep, low, high):
    # Steps with a point between two frequencies, MHz from the slot centre
    f = point_frequencies(sweep)
    return sorted(set((np.nonzero((f > low) & (f < high))[0] // sweep.count).tolist()))


def flag_steps(sweep, steps, polarization, flag=FLAG_BAD):
    flags = sweep.flags.copy()
    for step in steps:
        flags[polarization, step * sweep.count:(step + 1) * sweep.count] |= flag
    return replace(sweep, flags=flags)


def edges(channel):
    # lower and upper 50 % crossings, MHz
    centre = channel.offset * 1000.0
    half = channel.symbol_rate * 500.0
    return centre - half, centre + half


def shoulder(channel, side):
    # middle of the shoulder region the fit uses, MHz
    rate = channel.symbol_rate * 1000.0
    distance = (1.0 + channel.roll_off) * rate / 2.0 + 0.3 * rate
    return channel.offset * 1000.0 + (distance if side > 0 else -distance)


# ============================================================================
# Cases
# ============================================================================

CORNERS = [(16.0, 0.02, -5.0, 10.0, 1e9, -0.5), (100.0, 0.5, 5.0, 30.0, 1e11, 0.5),
           (16.0, 0.5, 5.0, 30.0, 1e11, 0.5), (100.0, 0.02, -5.0, 10.0, 1e9, -0.5),
           (16.0, 0.02, 5.0, 30.0, 3e9, 0.0), (100.0, 0.5, -5.0, 10.0, 3e10, -0.25)]


def test_evaluation_channels():
    # Ten channels of the evaluation draw and the corners of the supported
    # range, short sweeps
    jobs = []
    for index, (channel, sweep) in enumerate(drawn(10)):
        jobs.append(Job("drawn %d" % index, sweep, slot=index, number=index * 7 + 1))
    rng = np.random.default_rng(5151)
    for index, values in enumerate(CORNERS):
        channel = Channel(*values)
        plan = sweep_plan(channel.symbol_rate, *SHORT)
        jobs.append(Job("corner %d" % index, generate(channel, rng, plan=plan), slot=10 + index,
                        number=0xFFFF - index))
    run_and_check("evaluation", jobs, NORMAL, seed=11, timeout=900)


def test_full_length_corners():
    # The narrowest and the widest corner, 1,024 steps of 32 points
    jobs = []
    rng = np.random.default_rng(5155)
    for index in (0, 1):
        jobs.append(Job("full corner %d" % index, generate(Channel(*CORNERS[index]), rng), slot=14 + index,
                        number=index + 2))
    run_and_check("full_length", jobs, NORMAL, seed=19, timeout=900)


def test_bad_steps_and_flags():
    # Bad steps of X or Y alone on the shoulders, the edges and the plateau,
    # overflow flags with and without the bad flag, parity flags
    channels = drawn(8, seed=EVALUATION_SEED + 1)
    jobs = []

    channel, sweep = channels[0]
    low = shoulder(channel, -1)
    jobs.append(Job("left shoulder X", flag_steps(sweep, steps_between(sweep, low - 500, low + 500), 0), slot=0))

    channel, sweep = channels[1]
    high = shoulder(channel, +1)
    jobs.append(Job("right shoulder Y", flag_steps(sweep, steps_between(sweep, high - 800, high), 1), slot=1))

    channel, sweep = channels[2]
    lower, upper = edges(channel)
    sweep = flag_steps(sweep, steps_between(sweep, lower - 200, lower + 200), 0)
    sweep = flag_steps(sweep, steps_between(sweep, upper - 100, upper + 300), 1)
    jobs.append(Job("edges X and Y", sweep, slot=2))

    channel, sweep = channels[3]
    centre = channel.offset * 1000.0
    sweep = flag_steps(sweep, steps_between(sweep, centre - 300, centre + 300), 1)
    sweep = mark_bad(sweep, 20, 0)
    sweep = mark_bad(sweep, 20, 1)
    sweep = mark_bad(sweep, sweep.steps - 3, 0)
    jobs.append(Job("plateau Y, both on a step", sweep, slot=3))

    channel, sweep = channels[4]
    low = shoulder(channel, -1)
    sweep = flag_steps(sweep, steps_between(sweep, low - 400, low + 400), 0, FLAG_OVERFLOW)
    sweep = flag_steps(sweep, steps_between(sweep, centre - 1000, centre), 1, FLAG_OVERFLOW)
    sweep = flag_steps(sweep, [350, 351], 0, FLAG_OVERFLOW)
    sweep = flag_steps(sweep, [350, 352], 1, FLAG_OVERFLOW)
    sweep = flag_steps(sweep, [351, 352], 1, FLAG_BAD)
    jobs.append(Job("overflow X, Y, both, bad", sweep, slot=4))

    channel, _ = channels[5]
    sweep = generate(channel, np.random.default_rng(5152), plan=sweep_plan(channel.symbol_rate, *SHORT),
                     parity=1)
    jobs.append(Job("parity flags", sweep, slot=5, number=3))

    channel, sweep = channels[6]
    rng = np.random.default_rng(5153)
    flags = sweep.flags.copy()
    picks = rng.choice(sweep.power.shape[1], 300, replace=False)
    picks = picks[np.argsort(picks)]
    flags[0, picks[:100]] |= FLAG_BAD
    flags[1, picks[100:200]] |= FLAG_BAD
    flags[rng.integers(0, 2, 100), picks[200:]] |= FLAG_OVERFLOW
    flags[:, picks[:20]] |= FLAG_OVERFLOW
    jobs.append(Job("scattered points", replace(sweep, flags=flags), slot=6))

    for job in jobs:
        if job.label != "parity flags":
            assert fit(job.sweep).excluded or fit(job.sweep).overflow, job.label
    run_and_check("flags", jobs, HARSH, seed=12, timeout=900)


def invalid_cases():
    # Sweeps the model refuses, each with the reason it must give
    rng = np.random.default_rng(5160)
    cases = []
    (channel, sweep), (other, second) = drawn(2, seed=EVALUATION_SEED + 2)

    calibration = sweep.flags.copy()
    calibration[1, 3000] |= FLAG_CALIBRATION | FLAG_BAD
    cases.append(("calibration flag", replace(sweep, flags=calibration), 0x01))
    cases.append(("every point bad", replace(second, flags=second.flags | FLAG_BAD), 0x02))

    flat = sweep.power.copy()
    flat[:] = F(37.5)
    cases.append(("flat spectrum", replace(sweep, power=flat), 0x15))

    lower, upper = edges(channel)
    cases.append(("left shoulder bad", flag_steps(sweep, steps_between(sweep, -1e6, lower - 2000), 1), None))

    reference = Channel(32.0, 0.15, 1.0, 20.0, 1e10, 0.2)
    cases.append(("short sweep 32 x 8", generate(reference, rng, plan=sweep_plan(32.0, 32, 8)), 0x11))
    cases.append(("narrow steps 400 x 2", generate(Channel(32.0, 0.02, 1.0, 20.0, 1e10, 0.2), rng,
                                                   plan=sweep_plan(32.0, 400, 2)), 0x27))
    cases.append(("few wide steps 12 x 1536", generate(reference, rng, plan=sweep_plan(32.0, 12, 1536)), None))
    cases.append(("no channel", generate(Channel(32.0, 0.15, 1.0, -40.0, 1e10, 0.2), rng,
                                         plan=sweep_plan(32.0, *SHORT)), None))

    # Gaps of bad steps in one polarization across the edges, one sweep for
    # each distinct reason found, in scan order
    base = generate(reference, rng, plan=sweep_plan(32.0, *SHORT))
    found = set()
    for polarization, widths in ((0, (1000, 2000, 3000)), (1, (2500, 4000))):
        for low in range(-20000, 20000, 250):
            for width in widths:
                gapped = flag_steps(base, steps_between(base, low, low + width), polarization)
                result = fit(gapped)
                code = reason_code(result.reason)
                if result.valid or code in found or len(found) == 8:
                    continue
                found.add(code)
                cases.append(("%s gap %d to %d MHz" % ("XY"[polarization], low, low + width), gapped, code))
    return cases


def test_invalid_results():
    jobs = []
    for slot, (label, sweep, code) in enumerate(invalid_cases()):
        result = fit(sweep)
        assert not result.valid, "%s: the model gives a valid fit" % label
        if code is not None:
            assert reason_code(result.reason) == code, "%s: %s" % (label, result.reason)
        jobs.append(Job(label, sweep, slot=slot, number=100 + slot))
    run_and_check("invalid", jobs, NORMAL, seed=13, timeout=900)


def test_sweep_shapes():
    # Shorter sweeps over the same channel range: the most steps, the most
    # points per step with gaps between steps, and a sweep off centre
    rng = np.random.default_rng(5170)
    jobs = []
    for index, (steps, count) in enumerate(((16384, 2), (21, 1536), (1024, 2), (128, 8), (64, 16), (64, 64))):
        channel = draw_channel(rng)
        if count == 1536:
            # gaps of 4 GHz between steps leave too few plateau points on
            # most drawn channels
            channel = Channel(32.0, 0.15, 1.2, 20.0, 1e10, 0.3)
        plan = sweep_plan(channel.symbol_rate, steps, count)
        jobs.append(Job("plan %d x %d" % (steps, count), generate(channel, rng, plan=plan), slot=index))
    channel = Channel(40.0, 0.3, 4.5, 18.0, 2e10, 0.1)
    plan = sweep_plan(40.0, *SHORT)
    plan = replace(plan, start=plan.start + 3000.0 + 0.25)
    jobs.append(Job("off centre", generate(channel, rng, plan=plan), slot=6))
    run_and_check("shapes", jobs, NORMAL, seed=14, timeout=900)


def test_start_while_busy_and_reset():
    # A second start during a fit is ignored; a reset in mid-fit gives no
    # result, and the next fit of the same slot is normal
    (channel, sweep), (other, second) = drawn(2, seed=EVALUATION_SEED + 3)
    jobs = [Job("second start", sweep, slot=9, number=5, again=40),
            Job("second start late", second, slot=2, number=6, again=3000),
            Job("reset mid-fit", sweep, slot=9, number=7, reset=5000),
            Job("after the reset", sweep, slot=9, number=8, idle=1),
            Job("back to back", second, slot=2, number=9, idle=0)]
    run_and_check("busy", jobs, NORMAL, seed=15, timeout=900)


def test_four_state_short_sweep():
    # Icarus: no unknown control output after reset, no unknown read address
    # or result word. Icarus runs the core at a few thousand cycles a second,
    # so only sweeps that end in the first guess or at the flag check are run.
    rng = np.random.default_rng(5180)
    channel = Channel(32.0, 0.2, -1.5, 22.0, 1e10, -0.2)
    short = generate(channel, rng, plan=sweep_plan(32.0, 32, 8))
    flags = short.flags.copy()
    flags[0, 200] |= FLAG_CALIBRATION
    jobs = [Job("short 32 x 8", short, slot=3, number=1, again=20),
            Job("calibration 32 x 8", replace(short, flags=flags, power=short.power.copy()), slot=4, number=2)]
    run_and_check("four_state", jobs, NORMAL, seed=16, binary=four_state(), timeout=900)


def test_altered_sweep_is_caught():
    # The comparison is seen to fail: the RTL reads a sweep with one
    # shoulder step raised and is compared with the model of the original
    rng = np.random.default_rng(5190)
    channel = Channel(32.0, 0.15, 1.0, 20.0, 1e10, 0.2)
    sweep = generate(channel, rng, plan=sweep_plan(32.0, 128, 8))
    step = int(round((shoulder(channel, -1) - float(sweep.start)) / float(sweep.spacing)))
    power = sweep.power.copy()
    power[0, step * sweep.count:(step + 1) * sweep.count] *= F(20.0)
    altered = replace(sweep, power=power)
    job = Job("altered", altered, slot=1, number=1)
    done, results, events = run_jobs("altered", [job], EASY, seed=17)
    assert len(results) == 1, "no result for the altered sweep"
    misses = compare(job, results[0]["words"], fit(sweep))
    assert misses, "a raised shoulder step went unnoticed"
    assert not compare(job, results[0]["words"], fit(altered)), "the altered sweep does not match its own model"

    words = list(results[0]["words"])
    for index, mask in ((0, 1 << 16), (1, 1), (2, 1), (3, 1), (4, 1), (6, 1), (10, 1 << 20)):
        bad = list(words)
        bad[index] ^= mask
        assert compare(job, bad, fit(altered)), "a flipped bit of word %d went unnoticed" % index


# Port faults of a stand-in core, each with the testbench error it must raise
PORT_FAULTS = [(1, "job_busy low during job"), (2, "result strobe without a job"),
               (3, "result words changed between results"), (4, "outside the sweep"), (5, "outside the sweep"),
               (6, "reads outstanding"), (8, "read request while idle")]


def test_testbench_sees_port_faults():
    # The checks of tb_fit are seen to fail on a stand-in core with one
    # planted fault each, and to pass on the same core without one
    stand_in = rtlsim.ROOT / "tests" / "cases" / "fit_core_faults.sv"
    binary = rtlsim.build_verilator("fit_faults", "tb_fit", [rtlsim.testbench("fit"), stand_in])
    sweep = generate(Channel(32.0, 0.2, 1.0, 20.0, 1e10, 0.0), np.random.default_rng(5195),
                     plan=sweep_plan(32.0, 4, 8))
    jobs = [Job("stand-in", sweep, slot=2, number=3, again=10)]
    conditions = dict(EASY, latency_min=6)
    done, results, events = run_jobs("faults_none", jobs, conditions, seed=21, binary=binary)
    assert [result["job"] for result in results] == [0] and ("I", 0) in [event[:2] for event in events]
    assert not cycle_misses(results[0]), cycle_misses(results[0])
    for fault, text in PORT_FAULTS:
        with pytest.raises(pytest.fail.Exception) as failure:
            run_jobs("faults_%d" % fault, jobs, conditions, seed=21, binary=binary, extra={"fault": fault})
        assert text in str(failure.value), "fault %d: %s" % (fault, failure.value)
    done, results, events = run_jobs("faults_7", jobs, conditions, seed=21, binary=binary, extra={"fault": 7})
    assert cycle_misses(results[0]), "a cycles port off by 5 went unnoticed"


def test_reason_codes_follow_interface():
    # the mapping from the model's reasons to the codes of doc/interface.rst
    assert reason_code("") == 0
    assert reason_code("start: left shoulder has fewer than 64 points") == 0x11
    assert reason_code("iteration 3: right shoulder has fewer than 64 points") == 0x42
    assert reason_code("iteration 2 upper edge: flat edge") == 0x3C
    assert reason_code("iteration 1 lower edge: edge points at one frequency") == 0x28
    assert reason_code("final y: plateau not above noise") == 0x74
    assert reason_code("final: plateau has fewer than 64 points") == 0x53
    with pytest.raises(ValueError):
        reason_code("final: something else")


# ============================================================================
# Full-length rate
# ============================================================================

FIT_CLOCK = 75e6
FRAME_TIME = 2048 / 240e6
SWEEP_TIME = 1024 * (1 << 10) * FRAME_TIME

# Words return 16 cycles after their request, about the path through the
# crossing FIFOs and the SRAM pipeline at the top level
RATE = dict(ready=100, latency_min=16, latency_span=0, gap=0, stall_permille=0, stall_max=0)


def test_fit_rate():
    # One fit over the X and Y sweeps of one slot, 1,024 steps of 32 points;
    # the fit must end well within the time the next sweep takes
    channel, sweep = drawn(1, seed=EVALUATION_SEED + 4, shape=(1024, 32))[0]
    job = Job("rate", sweep, slot=7, number=1)
    done, results = run_and_check("rate", [job], RATE, seed=18)
    cycles = results[0]["cycles"]
    seconds = cycles / FIT_CLOCK
    print("rate: %d fit_clk cycles, %.3f ms at 75 MHz, %d reads (%.2f per word), sweep time %.3f s, ratio %.5f"
          % (cycles, seconds * 1e3, results[0]["reads"], results[0]["reads"] / sweep.power.size,
             SWEEP_TIME, seconds / SWEEP_TIME))
    assert seconds < SWEEP_TIME, "the fit takes %.3f s, longer than the sweep (%.3f s)" % (seconds, SWEEP_TIME)
