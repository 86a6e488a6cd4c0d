# ============================================================================
# test_unit_fit_imbalance.py  Fit core result word 12 against the model
# ============================================================================

import os
import re
import sys
from dataclasses import replace

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model.channel import Channel, generate, sweep_plan  # noqa: E402
from model.fit_model import FLAG_BAD, FLAG_CALIBRATION, fit  # noqa: E402
import rtlsim  # noqa: E402
import test_unit_fit as unit  # noqa: E402
from test_unit_fit import NAN_WORD, SHORT, Job  # noqa: E402

RESULT_WORDS = 13
FIT_CYCLES_BAR = 51_944_862
FIT_CLOCK = 75e6


# ============================================================================
# Expected words
# ============================================================================

def imbalance_word(result):
    return unit.float_word(result.imbalance) if result.valid else NAN_WORD


def result_misses(job, words, result):
    # Words 0 to 10 as the unit tests check them, and word 12 bit for bit.
    # A word 12 repeated from a valid fit before is reported by the callers.
    if len(words) != RESULT_WORDS:
        return ["%d result words, expected %d" % (len(words), RESULT_WORDS)]
    misses = unit.compare(job, words, result)
    want = imbalance_word(result)
    if words[12] != want:
        if result.valid:
            misses.append("imbalance %08x (%.6g dB), model %08x (%.6g dB), bit-exact required" % (
                words[12], unit.word_float(words[12]), want, float(result.imbalance)))
        else:
            misses.append("imbalance %08x in an invalid result, expected %08x" % (words[12], NAN_WORD))
    return misses


# ============================================================================
# Runs
# ============================================================================

RESULT_LINE = re.compile(r"^R (\d+) (\d+) (\d+) (\d+) (\d+)((?: [0-9a-f]{8})+)$")


def run_jobs(name, jobs, conditions, seed, timeout=rtlsim.RUN_TIMEOUT):
    # As the unit fit tests run them, with every result word that tb_fit
    # prints kept, so that a result of 12 words is reported and not skipped
    folder = rtlsim.work_folder("fit_imbalance_" + name)
    unit.write_memory(folder / "memory.hex", jobs)
    unit.write_jobs(folder / "jobs.txt", jobs)
    limit = sum(3200 * job.sweep.steps * job.sweep.count + 100_000 + job.idle for job in jobs)
    plusargs = {"memory": folder / "memory.hex", "jobs": folder / "jobs.txt", "out": folder / "results.txt",
                "seed": seed, "limit": limit}
    plusargs.update(conditions)
    done = rtlsim.run(unit.simulator(), plusargs, timeout=timeout)
    results, events = [], []
    for number, line in enumerate((folder / "results.txt").read_text().splitlines(), 1):
        match = RESULT_LINE.match(line)
        event = unit.EVENT_LINE.match(line)
        if match:
            job, start, end, cycles, reads = (int(value) for value in match.groups()[:5])
            words = [int(word, 16) for word in match.group(6).split()]
            results.append(dict(job=job, start=start, end=end, cycles=cycles, reads=reads, words=words))
        elif event:
            events.append((event.group(1), int(event.group(2)), int(event.group(3))))
        else:
            pytest.fail("results.txt:%d: unparsed line %r" % (number, line))
    short = [result["job"] for result in results if len(result["words"]) != RESULT_WORDS]
    if short:
        pytest.fail("tb_fit gives %d result words for jobs %s, expected %d with the imbalance in word 12"
                    % (len(results[0]["words"]), short, RESULT_WORDS))
    return done, results, events


def check(name, jobs, done, results):
    # One result per job in order, every word against the model, and no
    # invalid result that repeats the imbalance of the result before it
    problems, lines = [], []
    if int(done["errors"]) != 0:
        problems.append("testbench errors %s" % done["errors"])
    got = [result["job"] for result in results]
    if got != list(range(len(jobs))):
        problems.append("results for jobs %s, expected one each for %s" % (got, list(range(len(jobs)))))
    previous = None
    for result in results:
        job = jobs[result["job"]]
        model = fit(job.sweep)
        words = result["words"]
        misses = result_misses(job, words, model) + unit.cycle_misses(result)
        if not model.valid and previous is not None and words[12] == previous:
            misses.append("word 12 %08x kept from the fit before" % previous)
        state = "valid" if model.valid else "invalid %02x" % unit.reason_code(model.reason)
        lines.append("job %2d slot %2d %-26s %s  imbalance %08x  %d cycles%s" % (
            result["job"], job.slot, job.label, state, words[12], result["cycles"], "  MISS" if misses else ""))
        problems += ["job %d (%s): %s" % (result["job"], job.label, miss) for miss in misses]
        previous = words[12] if model.valid else None
    unit.report(name, problems, lines)


# ============================================================================
# Cases
# ============================================================================

def short_sweep(channel, seed, shape=SHORT):
    return generate(channel, np.random.default_rng(seed), plan=sweep_plan(channel.symbol_rate, *shape))


def invalid_sweeps(seed):
    # Sweeps that end invalid in the first pass, the first guess and the
    # closing levels of Y
    base = short_sweep(Channel(32.0, 0.15, 1.0, 20.0, 1e10, 0.4), seed)
    calibration = base.flags.copy()
    calibration[0, 700] |= FLAG_CALIBRATION
    out = [("calibration flag", replace(base, flags=calibration)),
           ("every point bad", replace(base, flags=base.flags | FLAG_BAD))]
    flat = base.power.copy()
    flat[:] = np.float32(37.5)
    out.append(("flat spectrum", replace(base, power=flat)))
    hole = base.power.copy()
    hole[1] = np.float32(0.25) * hole[1].min()
    out.append(("Y far below its noise", replace(base, power=hole)))
    return out


def alternating_jobs():
    # A valid fit before every invalid one, and two valid fits in a row
    drawn = unit.drawn(4, seed=unit.EVALUATION_SEED + 9)
    valid = [("drawn %d" % index, sweep) for index, (_, sweep) in enumerate(drawn)]
    for index, values in enumerate(unit.CORNERS[:4]):
        valid.append(("corner %d %+.2f dB" % (index, values[5]), short_sweep(Channel(*values), 5200 + index)))
    invalid = invalid_sweeps(5210)
    jobs = []
    for index, (label, sweep) in enumerate(valid):
        jobs.append(Job(label, sweep, slot=len(jobs), number=0x100 + index, idle=3))
        if index < len(invalid):
            label, sweep = invalid[index]
            jobs.append(Job(label, sweep, slot=len(jobs), number=0x200 + index, idle=index % 2))
    return jobs


def test_word_12_valid_and_invalid():
    jobs = alternating_jobs()
    states = [fit(job.sweep).valid for job in jobs]
    assert states.count(False) == 4 and all(states[index - 1] for index, state in enumerate(states) if not state)
    done, results, events = run_jobs("alternating", jobs, unit.NORMAL, seed=31, timeout=900)
    check("alternating", jobs, done, results)


def test_word_12_harsh_port():
    # The same words with a slow and stalling SRAM port
    jobs = alternating_jobs()[:6]
    done, results, events = run_jobs("harsh", jobs, unit.HARSH, seed=32, timeout=900)
    check("harsh", jobs, done, results)


def test_kept_word_12_is_caught():
    # The check is seen to fail: the words of a valid fit are taken as the
    # result of the invalid fit that follows it
    jobs = alternating_jobs()[:2]
    done, results, events = run_jobs("kept", jobs, unit.EASY, seed=33)
    assert len(results) == 2, "no result for one of the two jobs"
    kept = dict(results[1], words=results[1]["words"][:12] + [results[0]["words"][12]])
    with pytest.raises(pytest.fail.Exception) as failure:
        check("kept", jobs, done, [results[0], kept])
    assert "kept from the fit before" in str(failure.value)
    assert "in an invalid result" in str(failure.value)


# ============================================================================
# Result registers
# ============================================================================

HELD = 2
REGISTER_LINE = re.compile(r"^([EF]) (-?\d+)((?: [0-9a-f]{8}){18})$")
BUNDLE_LINE = re.compile(r"^B (\d+) (\d+)((?: [0-9a-f]{8}){%d})$" % RESULT_WORDS)


def registers_simulator():
    files = [rtlsim.testbench("fit_regs")] + rtlsim.unit_sources("fit", "ocm_fit.sv")
    return rtlsim.build_verilator("fit_regs", "tb_fit_regs", files,
                                  includes=[rtlsim.TESTBENCHES / "tb_meet_common.svh"])


def run_registers(name, jobs):
    # The fit unit with its registers: per job the result bundle after the
    # toggle, then FIT_STATUS, FIT_COUNT and 16 words from FIT_RESULT
    folder = rtlsim.work_folder("fit_regs_" + name)
    unit.write_memory(folder / "memory.hex", jobs)
    with open(folder / "jobs.txt", "w") as handle:
        for job in jobs:
            handle.write("%d %d %d %d %08x %08x\n" % (job.slot, job.number, job.sweep.steps, job.sweep.count,
                                                     unit.float_word(job.sweep.start),
                                                     unit.float_word(job.sweep.spacing)))
    limit = sum(3200 * job.sweep.steps * job.sweep.count + 100_000 for job in jobs)
    done = rtlsim.run(registers_simulator(), {"memory": folder / "memory.hex", "jobs": folder / "jobs.txt",
                                              "out": folder / "results.txt", "limit": limit}, timeout=900)
    bundles, registers = {}, {}
    for number, line in enumerate((folder / "results.txt").read_text().splitlines(), 1):
        bundle = BUNDLE_LINE.match(line)
        register = REGISTER_LINE.match(line)
        if bundle:
            bundles[int(bundle.group(1))] = [int(word, 16) for word in bundle.group(3).split()]
        elif register:
            registers[int(register.group(2))] = [int(word, 16) for word in register.group(3).split()]
        else:
            pytest.fail("results.txt:%d: unparsed line %r" % (number, line))
    return done, bundles, registers


def register_problems(jobs, done, bundles, registers):
    problems = []
    if int(done["errors"]) != 0:
        problems.append("testbench errors %s" % done["errors"])
    empty = registers.get(-1)
    if empty is None or any(empty):
        problems.append("before the first result: FIT_STATUS, FIT_COUNT and FIT_RESULT read %s, expected zeros"
                        % (" ".join("%08x" % word for word in empty) if empty else "nothing"))
    previous = None
    for index, job in enumerate(jobs):
        if index not in bundles or index not in registers:
            problems.append("job %d (%s): no result" % (index, job.label))
            continue
        model = fit(job.sweep)
        words, read = bundles[index], registers[index]
        status, count, result = read[0], read[1], read[2:]
        for where, found in (("bundle", words), ("FIT_RESULT", result[:RESULT_WORDS])):
            misses = result_misses(job, found, model)
            if not found[11]:
                misses.append("no cycle count in word 11")
            if not model.valid and previous is not None and found[12] == previous:
                misses.append("word 12 %08x kept from the fit before" % previous)
            problems += ["job %d (%s) %s: %s" % (index, job.label, where, miss) for miss in misses]
        if result[RESULT_WORDS:] != [0] * (len(result) - RESULT_WORDS):
            problems.append("job %d: FIT_RESULT above word 12 reads %s" % (
                index, " ".join("%08x" % word for word in result[RESULT_WORDS:])))
        if status != (job.slot << 4) | HELD or count != index + 1:
            problems.append("job %d: FIT_STATUS %08x, FIT_COUNT %d, expected %08x and %d" % (
                index, status, count, (job.slot << 4) | HELD, index + 1))
        previous = words[12] if model.valid else None
    return problems


def register_jobs():
    valid = [sweep for _, sweep in unit.drawn(2, seed=unit.EVALUATION_SEED + 10)]
    invalid = [sweep for _, sweep in invalid_sweeps(5230)[:2]]
    labels = ("valid", "calibration flag", "valid", "every point bad")
    sweeps = (valid[0], invalid[0], valid[1], invalid[1])
    return [Job(label, sweep, slot=3 + index, number=0x40 + index) for index, (label, sweep) in
            enumerate(zip(labels, sweeps))]


def test_fit_result_registers_and_bundle():
    # Both copies of the result agree with the model after every fit, and
    # an invalid fit after a valid one leaves no imbalance behind
    jobs = register_jobs()
    assert [fit(job.sweep).valid for job in jobs] == [True, False, True, False]
    done, bundles, registers = run_registers("alternating", jobs)
    for index in sorted(bundles):
        print("job %d: bundle %s" % (index, " ".join("%08x" % word for word in bundles[index])))
    problems = register_problems(jobs, done, bundles, registers)
    assert not problems, "\n".join(problems)


def test_register_check_is_seen_to_fail():
    # A FIT_RESULT copy that kept the word 12 of the valid fit before, and
    # a bundle that differs from the registers, are both reported
    jobs = register_jobs()[:2]
    done, bundles, registers = run_registers("kept", jobs)
    assert not register_problems(jobs, done, bundles, registers)
    kept = dict(registers)
    kept[1] = registers[1][:14] + [bundles[0][12]] + registers[1][15:]
    problems = register_problems(jobs, done, bundles, kept)
    assert any("FIT_RESULT: word 12" in problem and "kept from the fit before" in problem for problem in problems)
    shifted = dict(registers)
    shifted[-1] = registers[-1][:2] + [1] + registers[-1][3:]
    assert any("before the first result" in problem for problem in register_problems(jobs, done, bundles, shifted))


# ============================================================================
# Full-length fit time
# ============================================================================

def test_full_length_word_12_and_fit_time():
    # One full-length fit with the SRAM port of the rate test; the result
    # must match the model and the fit end within the release 1.1 bar
    channel = Channel(100.0, 0.5, -5.0, 30.0, 1e11, -0.5)
    sweep = generate(channel, np.random.default_rng(5220))
    jobs = [Job("full length", sweep, slot=7, number=1)]
    done, results, events = run_jobs("full_length", jobs, unit.RATE, seed=34, timeout=900)
    check("full_length", jobs, done, results)
    cycles = results[0]["cycles"]
    print("full length: %d fit_clk cycles, %.1f ms at 75 MHz, bar %d" % (cycles, cycles / FIT_CLOCK * 1e3,
                                                                       FIT_CYCLES_BAR))
    assert cycles <= FIT_CYCLES_BAR, "the fit takes %d cycles, over the bar of %d" % (cycles, FIT_CYCLES_BAR)
