# ============================================================================
# test_unit_meetings.py  Requests that meet, placed cycle by cycle per unit
# ============================================================================

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtlsim  # noqa: E402
import test_unit_capture as capture  # noqa: E402
import test_unit_eth_rx as eth  # noqa: E402
import test_unit_fit as unit  # noqa: E402
from model import fit_machine  # noqa: E402
from model.channel import Channel, generate, sweep_plan  # noqa: E402
from model.fit_model import fit  # noqa: E402

ROOT = rtlsim.ROOT
COMMON = rtlsim.TESTBENCHES / "tb_meet_common.svh"


def run(binary, name, test, **plusargs):
    folder = rtlsim.work_folder("meet/%s_%s" % (name, test))
    out = folder / "out.txt"
    arguments = {"test": test, "out": out}
    arguments.update(plusargs)
    done = rtlsim.run(binary, arguments)
    print("%s %s: %s" % (name, test, " ".join("%s=%s" % item for item in done.items())))
    if int(done["errors"]) != 0:
        pytest.fail("%s %s: %s testbench errors" % (name, test, done["errors"]))
    lines = [line.split() for line in out.read_text().splitlines() if line.strip()]
    for line in lines:
        print("  " + " ".join(line))
    return lines


def rows(lines, kind, *prefix):
    # Integer fields of the lines of one kind after the given text fields
    out = []
    for fields in lines:
        if fields[0] == kind and tuple(fields[1:1 + len(prefix)]) == prefix:
            out.append([int(value) for value in fields[1 + len(prefix):]])
    return out


def planted(name, unit_folder, file_name, old, new):
    # Copy of one unit with a single line changed, in the build tree, to
    # show that a check fails on a design that breaks its rule
    folder = rtlsim.BUILD / "meet" / ("sources_" + name)
    folder.mkdir(parents=True, exist_ok=True)
    sources = sorted((ROOT / "rtl" / unit_folder).glob("*.sv"))
    out = []
    for path in sources:
        text = path.read_text()
        if path.name == file_name:
            if text.count(old) != 1:
                pytest.fail("planted fault %s: %r found %d times in %s" % (name, old, text.count(old), file_name))
            text = text.replace(old, new)
        copy = folder / path.name
        if not copy.is_file() or copy.read_text() != text:
            copy.write_text(text)
        out.append(copy)
    return out


# ============================================================================
# Stitcher: slot state, stream and fit starts
# ============================================================================

HELD, NEW = 1, 2


@pytest.fixture(scope="module")
def stitcher():
    files = ([rtlsim.testbench("meet_stitch"), ROOT / "tb" / "top" / "sram_model.sv"]
             + rtlsim.unit_sources("stitch", "ocm_stitcher.sv"))
    return rtlsim.build_verilator("meet/stitch", "tb_meet_stitch", files, includes=[COMMON])


def completion_rows(lines, kind):
    trials = rows(lines, "C", kind)
    if not trials or trials[0][1] != 1:
        pytest.fail("%s: no dry trial before the placed ones" % kind)
    placed = [row for row in trials if row[1] == 0]
    if [row[0] for row in placed] != list(range(-4, 5)):
        pytest.fail("%s: offsets %s" % (kind, [row[0] for row in placed]))
    return placed


def stream_problems(lines):
    problems = []
    for offset, _, refused, dropped, slot in completion_rows(lines, "stream"):
        want = (1, 0, NEW) if offset >= 0 else (0, 1, HELD)
        if (refused, dropped, slot) != want:
            problems.append("offset %+d: refused %d, dropped %d, streamed slot %d, expected %s"
                            % (offset, refused, dropped, slot, want))
    return problems


def test_stream_request_against_completion(stitcher):
    # STREAM_REQ of a held sweep at -4 to +4 sram_clk cycles from a
    # completion that starts a stream. In the completion cycle and after it
    # the request is refused and the completed sweep is streamed. Before
    # it the request wins, and the completion is dropped and counted.
    problems = stream_problems(run(stitcher, "stitch", "stream"))
    assert not problems, "\n".join(problems)


def test_stream_check_sees_a_planted_fault():
    # The same check on slots that take a request in the cycle of a
    # completion that starts a stream
    files = ([rtlsim.testbench("meet_stitch"), ROOT / "tb" / "top" / "sram_model.sv"] + rtlsim.cell_models()
             + sorted((ROOT / "rtl" / "lib").glob("*.sv"))
             + planted("stream", "stitch", "ocm_stitch_slots.sv", "!stream_free || auto_start ||", "!stream_free ||"))
    binary = rtlsim.build_verilator("meet/stitch_planted", "tb_meet_stitch", files, includes=[COMMON])
    try:
        problems = stream_problems(run(binary, "planted", "stream"))
    except pytest.fail.Exception as failure:
        problems = [str(failure)]
    print("\n".join(problems))
    assert any(text.startswith("offset +0:") or "stream 0: 2 stream starts" in text for text in problems), problems


def test_fit_request_against_completion(stitcher):
    # FIT_REQ of a held sweep at -4 to +4 cycles from a completion with
    # FIT_CTRL [0] set. The fit takes the completion one cycle late, so a
    # request up to the completion cycle wins and the completed sweep is
    # counted in FITS_SKIPPED, and from the next cycle on it is refused and
    # the completed sweep is fitted.
    problems = []
    for offset, _, refused, skipped, slot in completion_rows(run(stitcher, "stitch", "fit"), "fit"):
        if offset >= 1:
            want = (1, 0, NEW)
        else:
            want = (0, 1, HELD)
        if (refused, skipped, slot) != want:
            problems.append("offset %+d: refused %d, skipped %d, fitted slot %d, expected %s"
                            % (offset, refused, skipped, slot, want))
    assert not problems, "\n".join(problems)


def test_completion_while_fitting(stitcher):
    # A completion with FIT_CTRL [0] set while a fit runs is not fitted and
    # is counted in FITS_SKIPPED
    found = rows(run(stitcher, "stitch", "busy"), "B")
    assert len(found) == 1, found
    refused, skipped, jobs, fitting = found[0]
    assert refused == 0, "the first FIT_REQ was refused"
    assert (skipped, jobs) == (1, 0), "FITS_SKIPPED +%d, %d new jobs" % (skipped, jobs)
    assert fitting == 1 << HELD, "fitting bits %04x" % fitting


def test_sweep_cut_by_dsp_reset(stitcher):
    # A sweep cut by a dsp reset keeps its slot marked as written, so both
    # requests of that slot are refused until a sweep completes there
    lines = run(stitcher, "stitch", "cut")
    cut = rows(lines, "X", "cut")
    after = rows(lines, "X", "after")
    assert len(cut) == 1 and len(after) == 1, lines
    stream_refused, fit_refused, ready = cut[0]
    assert (stream_refused, fit_refused, ready) == (1, 1, 0), \
        "after the cut: STREAM_REQ refused %d, FIT_REQ refused %d, slot ready %d" % tuple(cut[0])
    other, stream_after, fit_after = after[0]
    assert other == 0, "a request of another slot was refused"
    assert (stream_after, fit_after) == (0, 0), "after a completed sweep: refused %d, %d" % (stream_after, fit_after)


def test_fit_reset_against_requests(stitcher):
    # In a fit reset FIT_REQ is refused and an automatic start is counted
    # in FITS_SKIPPED; after the release a request is taken once the fit
    # domain reports ready, within 2 us
    lines = run(stitcher, "stitch", "fit_rst")
    held = rows(lines, "R", "held")
    release = rows(lines, "R", "release")
    assert len(held) == 1 and len(release) == 1, lines
    refused, skipped, jobs, fitting = held[0]
    assert (refused, skipped, jobs, fitting) == (1, 1, 0, 0), \
        "in the reset: refused %d, skipped +%d, jobs %d, fitting %04x" % tuple(held[0])
    refused, refusals, delay_ns = release[0]
    assert refused == 0, "FIT_REQ still refused %d times after the release" % refusals
    assert delay_ns <= 2000, "FIT_REQ taken %d ns after the release" % delay_ns


def test_fit_request_at_fit_end(stitcher):
    # FIT_REQ 2 us, 1.5 us, 1 us and 0.5 us before the fit's result pulse,
    # across the closing instructions, and at every sram_clk cycle from
    # 40 ns before it to 120 ns after it. It is refused while the fitting
    # bit is set, which clears within 60 ns of the result, and then starts
    # one new fit.
    trials = rows(run(stitcher, "stitch", "fit_end"), "E")
    assert [row[0] for row in trials] == [-200, -150, -100, -50] + list(range(17)), trials
    problems = []
    accepted = [row for row in trials if row[1] == 0]
    for offset, refused, fitting, jobs, delta_ns in trials:
        if delta_ns < 0 and not refused:
            problems.append("offset %d: accepted %d ns before the result" % (offset, -delta_ns))
        if delta_ns >= 60 and refused:
            problems.append("offset %d: refused %d ns after the result" % (offset, delta_ns))
        if refused != fitting:
            problems.append("offset %d: refused %d with fitting %d" % (offset, refused, fitting))
        if jobs != (0 if refused else 1):
            problems.append("offset %d: %d new jobs" % (offset, jobs))
    assert accepted, "FIT_REQ never taken"
    assert not problems, "\n".join(problems)


def test_dsp_reset_in_fit(stitcher):
    # The fit link and the fitting bit do not see a dsp reset
    lines = run(stitcher, "stitch", "dsp_fit")
    during = rows(lines, "D", "during")
    after = rows(lines, "D", "after")
    assert len(during) == 1 and len(after) == 1, lines
    fitting, running, ready, link_resets, jobs = during[0]
    assert (fitting, running, ready, link_resets, jobs) == (1, 1, 1, 0, 0), \
        "in the dsp reset: fitting %d, running %d, ready %d, link resets %d, jobs %d" % tuple(during[0])
    assert after[0] == [0], "fitting bit %d after the result" % after[0][0]


# ============================================================================
# Fit unit: result word 12 against resets and reads
# ============================================================================


WORDS = 13
RESULT_LINE = ("R", "G", "A", "Q")


@pytest.fixture(scope="module")
def fit_unit():
    files = [rtlsim.testbench("meet_fit")] + rtlsim.unit_sources("fit", "ocm_fit.sv")
    return rtlsim.build_verilator("meet/fit", "tb_meet_fit", files, includes=[COMMON])


def fit_sweeps():
    # Two valid sweeps with different imbalances and one the fit refuses at
    # its first check, each in its own slot
    rng = np.random.default_rng(5200)
    first = generate(Channel(32.0, 0.15, 1.0, 20.0, 1e10, 0.2), rng, plan=sweep_plan(32.0, 80, 8))
    second = generate(Channel(28.0, 0.25, -1.5, 18.0, 2e10, -0.4), rng, plan=sweep_plan(28.0, 80, 8))
    refused = generate(Channel(32.0, 0.15, 1.0, 20.0, 1e10, 0.2), rng, plan=sweep_plan(32.0, 32, 8))
    return {"A": unit.Job("A", first, slot=3, number=0x0101), "B": unit.Job("B", second, slot=4, number=0x0202),
            "C": unit.Job("C", refused, slot=5, number=0x0303)}


def word12(job):
    # Power imbalance in dB, X over Y, or quiet NaN for an invalid result;
    # None when the fit model gives no imbalance
    result = fit(job.sweep)
    if not hasattr(result, "imbalance"):
        return None
    return unit.float_word(result.imbalance) if result.valid else unit.NAN_WORD


def run_fit_jobs(binary, name, jobs, lines):
    # lines: (job key, reset cycle or -1, read cycle or -1, word read)
    folder = rtlsim.work_folder("meet/fit_" + name)
    unit.write_memory(folder / "memory.hex", list(jobs.values()))
    text = []
    for key, reset_at, read_at, read_word in lines:
        job = jobs[key]
        text.append("%d %d %d %d %08x %08x %d %d %d" % (
            job.slot, job.number, job.sweep.steps, job.sweep.count, unit.float_word(job.sweep.start),
            unit.float_word(job.sweep.spacing), reset_at, read_at, read_word))
    (folder / "jobs.txt").write_text("\n".join(text) + "\n")
    limit = 4 * sum(1_000_000 if jobs[key].sweep.steps > 64 else 40_000 for key, *_ in lines)
    done = rtlsim.run(binary, {"memory": folder / "memory.hex", "jobs": folder / "jobs.txt",
                               "out": folder / "out.txt"}, timeout=max(rtlsim.RUN_TIMEOUT, limit // 200_000))
    print("fit %s: %s" % (name, " ".join("%s=%s" % item for item in done.items())))
    if int(done["errors"]) != 0:
        pytest.fail("fit %s: %s testbench errors" % (name, done["errors"]))
    out = {kind: [] for kind in RESULT_LINE}
    for line in (folder / "out.txt").read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] not in out:
            pytest.fail("fit %s: unparsed line %r" % (name, line))
        head = {"R": 3, "G": 2, "A": 5, "Q": 4}[fields[0]]
        out[fields[0]].append([int(value) for value in fields[1:head]] +
                              [int(value, 16) for value in fields[head:]])
    return out


def reference(binary, name, jobs, keys):
    # Result cycle (from the job's bundle update) and result words of each job
    out = run_fit_jobs(binary, name + "_reference", jobs, [(key, -1, -1, 0) for key in keys])
    if len(out["R"]) != len(keys):
        pytest.fail("reference: %d results for %d jobs" % (len(out["R"]), len(keys)))
    return {key: (row[1], row[2:]) for key, row in zip(keys, out["R"])}


def closing_span():
    # Issue cycles from the last division of the program to the result
    # strobe, which hold the closing instructions that compute word 12
    code = fit_machine.Machine().code
    end = max(index for index, instruction in enumerate(code) if instruction.op == "END")
    last_divide = max(index for index, instruction in enumerate(code[:end]) if instruction.op == "DIV")
    return sum(instruction.delay for instruction in code[last_divide:end + 1]) + fit_machine.FINISH_CYCLES


def test_fit_reset_in_closing_instructions(fit_unit):
    # A fit reset at every cycle of the last 8 before the result strobe and
    # at every fourth cycle back past the last division, then at the strobe
    # and the two cycles after it. Before the toggle changes the result is lost
    # whole: no toggle, FIT_RESULT 0x040 to 0x04C, FIT_STATUS and FIT_COUNT
    # read zero. The next fit of the same sweep gives the reference words.
    jobs = fit_sweeps()
    cycles, words = reference(fit_unit, "closing", jobs, ["A"])["A"]
    span = closing_span()
    offsets = list(range(-2, 9)) + list(range(12, span + 12, 4))
    plan = [("A", cycles - offset, -1, 0) for offset in offsets] + [("A", -1, -1, 0)]
    out = run_fit_jobs(fit_unit, "closing", jobs, plan)
    problems = []
    if len(out["A"]) != len(offsets):
        problems.append("%d reset trials logged, expected %d" % (len(out["A"]), len(offsets)))
    for offset, row in zip(offsets, out["A"]):
        _, reset_at, seen, toggled = row[:4]
        registers, status, count = row[4:4 + WORDS], row[4 + WORDS], row[5 + WORDS]
        label = "reset %d cycles before the strobe" % offset if offset >= 0 else \
            "reset %d cycles after the strobe" % -offset
        if toggled != (1 if offset <= -2 else 0):
            problems.append("%s: toggle changed %d" % (label, toggled))
        if offset > 0 and seen != -1:
            problems.append("%s: result strobe at %d" % (label, seen))
        if any(registers) or status or count:
            problems.append("%s: FIT_RESULT %s, FIT_STATUS %08x, FIT_COUNT %d after the reset"
                            % (label, " ".join("%08x" % word for word in registers), status, count))
    if len(out["R"]) != 1:
        problems.append("%d results after the trials, expected 1" % len(out["R"]))
    elif out["R"][0][2:] != words:
        problems.append("fit after the resets: %s, reference %s" % (
            " ".join("%08x" % word for word in out["R"][0][2:]), " ".join("%08x" % word for word in words)))
    if word12(jobs["A"]) is None:
        problems.append("the fit model gives no imbalance")
    elif words[12] != word12(jobs["A"]):
        problems.append("word 12 %08x, model %08x" % (words[12], word12(jobs["A"])))
    print("closing span %d cycles, %d reset trials, result cycle %d" % (span, len(offsets), cycles))
    assert not problems, "\n".join(problems)


def test_fit_result_read_in_update_cycle(fit_unit):
    # FIT_RESULT + 12 (0x04C) read at -2 to +2 cycles from the edge that
    # takes a new result, between fits with different word 12. A read on
    # that edge or before it returns the earlier word 12 (zero before any
    # result), and a read after it the new one. An invalid result replaces
    # word 12 with 0x7FC00000.
    jobs = fit_sweeps()
    reference_runs = reference(fit_unit, "read", jobs, ["A", "B", "C"])
    expected = {key: word12(job) for key, job in jobs.items()}
    if None in expected.values():
        pytest.fail("the fit model gives no imbalance, so word 12 has no expected value")
    plan, checks = [("A", -1, reference_runs["A"][0], 12)], [("A", 0, 0)]
    for offset in range(-2, 3):
        plan += [("B", -1, reference_runs["B"][0] + offset, 12), ("A", -1, -1, 0)]
        checks.append(("B", offset, expected["A"] if offset <= 0 else expected["B"]))
    plan.pop()
    for offset in (0, 1):
        plan += [("C", -1, reference_runs["C"][0] + offset, 12), ("B", -1, -1, 0)]
        checks.append(("C", offset, expected["B"] if offset <= 0 else expected["C"]))
    out = run_fit_jobs(fit_unit, "read", jobs, plan)
    problems = []
    if len(out["Q"]) != len(checks):
        problems.append("%d reads logged, expected %d" % (len(out["Q"]), len(checks)))
    for (key, offset, want), row in zip(checks, out["Q"]):
        value = row[-1]
        if value != want:
            problems.append("job %s, read %+d cycles from the update: %08x, expected %08x"
                            % (key, offset, value, want))
    for row in out["G"]:
        job = plan[row[0]][0]
        if row[1 + 12] != expected[job]:
            problems.append("job %s: FIT_RESULT + 12 %08x after the result, expected %08x"
                            % (job, row[1 + 12], expected[job]))
    for row in out["R"]:
        job = plan[row[0]][0]
        if row[2 + 12] != expected[job]:
            problems.append("job %s: bundle word 12 %08x, expected %08x" % (job, row[2 + 12], expected[job]))
    assert not problems, "\n".join(problems)


# ============================================================================
# eth and ctl registers: packetizer, time base, lock flags
# ============================================================================

TYPE_SPECTRUM, TYPE_FIT, TYPE_STATUS = 1, 2, 3


@pytest.fixture(scope="module")
def registers():
    files = ([rtlsim.testbench("meet_regs"), ROOT / "rtl" / "ctl" / "ocm_ctl_regs.sv"]
             + rtlsim.unit_sources("eth", "ocm_eth_packetizer.sv"))
    return rtlsim.build_verilator("meet/regs", "tb_meet_regs", files, includes=[COMMON])


def packets_by_trial(lines):
    # Packets after each trial mark: (cycle, type, payload words after the
    # 16-byte header)
    trials = []
    for fields in lines:
        if fields[0] == "M" and fields[2] == "trial":
            trials.append((int(fields[3]), []))
        elif fields[0] == "P":
            words = [int(word, 16) for word in fields[3:]]
            length = int(fields[2]) - 42
            # payload from buffer word 11: magic, type and version, time
            kind = words[1] >> 24 if len(words) > 1 else -1
            record = words[4:4 + (length - 16) // 4]
            if trials:
                trials[-1][1].append((int(fields[1]), kind, record))
    return trials


def test_status_packet_and_fit_result_waiting(registers):
    # A second and a fit result arriving -4 to +4 cycles apart while both
    # frame buffers hold spectra: the status packet is written first, then
    # the fit result, then the next spectrum packet
    trials = packets_by_trial(run(registers, "regs", "status_fit"))
    assert [offset for offset, _ in trials] == list(range(-4, 5)), [offset for offset, _ in trials]
    problems = []
    for offset, packets in trials:
        kinds = [kind for _, kind, _ in packets]
        if kinds[:3] != [TYPE_STATUS, TYPE_FIT, TYPE_SPECTRUM]:
            problems.append("offset %+d: packets after the release %s" % (offset, kinds))
    assert not problems, "\n".join(problems)


def replace_problems(lines):
    trials = packets_by_trial(lines)
    offsets = [offset for offset, _ in trials]
    if offsets != list(range(-8, 9)):
        return ["trial offsets %s" % offsets]
    problems = []
    replaced = 0
    for offset, packets in trials:
        fits = [record for _, kind, record in packets if kind == TYPE_FIT]
        base = (offset + 100) * 0x100
        a_words = [0xA0000000 + base + word for word in range(len(fits[0]))] if fits else []
        b_words = [0xB0000000 + base + word for word in range(len(fits[-1]))] if fits else []
        if fits == [b_words]:
            replaced += 1
        elif fits != [a_words, b_words]:
            problems.append("offset %+d: fit packets %s" % (
                offset, [" ".join("%08x" % word for word in record) for record in fits]))
    if not 0 < replaced < len(trials):
        problems.append("A replaced in %d of %d trials" % (replaced, len(trials)))
    return problems


def test_fit_result_against_waiting_result(registers):
    # Result A waits while both buffers are taken; B arrives -8 to +8 cycles
    # from the release. B is always sent whole. A is replaced when B
    # arrives before A's packet starts, and sent whole before B otherwise.
    # No packet mixes the two.
    problems = replace_problems(run(registers, "regs", "replace"))
    assert not problems, "\n".join(problems)


def test_replace_check_sees_a_planted_fault():
    # The same check on a packetizer that takes a new result while the
    # packet of the previous one is being written
    files = ([rtlsim.testbench("meet_regs"), ROOT / "rtl" / "ctl" / "ocm_ctl_regs.sv"] + rtlsim.cell_models()
             + sorted((ROOT / "rtl" / "lib").glob("*.sv"))
             + planted("replace", "eth", "ocm_eth_packetizer.sv", "!fit_go && !(state == STATUS && is_fit);",
                       "!fit_go;"))
    binary = rtlsim.build_verilator("meet/regs_planted", "tb_meet_regs", files, includes=[COMMON])
    problems = replace_problems(run(binary, "planted", "replace"))
    print("\n".join(problems))
    assert any("fit packets" in text for text in problems), problems


def test_eth_reset_with_packets_waiting(registers):
    # A status packet and a fit result waiting at an eth reset are lost; a
    # result after the reset is sent as usual
    lines = run(registers, "regs", "reset")
    marks = {fields[2]: int(fields[3]) for fields in lines if fields[0] == "M"}
    assert marks.get("waiting") == 3, "status and fit not both waiting: %s" % marks
    assert marks.get("after_reset") == 0, "%d packets after the reset" % marks.get("after_reset")
    assert marks.get("next") == 1, "%d packets for a result after the reset" % marks.get("next")
    fits = [fields for fields in lines if fields[0] == "P"]
    assert len(fits) == 1 and int(fits[0][3 + 4], 16) == 0xD0000000, fits


def test_time_sec_against_rollover(registers):
    # TIME_SEC taken -4 to +3 eth_clk edges from the edge that starts a
    # second: taken two edges or more before it, the value is loaded there;
    # later, the second counts on and the value is loaded a second later.
    # Of two writes in one second the later is loaded.
    lines = run(registers, "regs", "time")
    problems = []
    trials = rows(lines, "T")
    assert [row[0] for row in trials] == list(range(-4, 4)), trials
    for offset, on_edge, first, second in trials:
        value = 0x1000 + offset + 100
        want = (value, value + 1) if offset <= -2 else (None, value)
        if not on_edge:
            problems.append("offset %+d: the rollover moved" % offset)
        if want[0] is not None and first != want[0] or want[0] is None and first == value or second != want[1]:
            problems.append("offset %+d: seconds %d then %d, value %d" % (offset, first, second, value))
    pair = rows(lines, "W")
    assert len(pair) == 1
    before, after, later = pair[0]
    if (after, later) != (0x3000, 0x3001):
        problems.append("two writes in a second: seconds %d, %d, %d" % (before, after, later))
    assert not problems, "\n".join(problems)


def test_lock_clear_against_lock_loss(registers):
    # LOCK_CLEAR [8] taken at offsets from the first cycle of a one-cycle
    # and of a ten-cycle loss of PLL A: the flag stays set unless the clear
    # follows the last unlocked cycle
    trials = rows(run(registers, "regs", "lock"), "L")
    assert len(trials) == 10, trials
    problems = []
    for length, offset, before, after in trials:
        want = 0 if offset >= length else 1
        if before != 0 or after != want:
            problems.append("loss of %d cycles, clear at %+d: flag %d before, %d after, expected %d"
                            % (length, offset, before, after, want))
    assert not problems, "\n".join(problems)


# ============================================================================
# Ethernet unit: replies while TX_CTRL [0] is clear
# ============================================================================


@pytest.fixture(scope="module")
def ethernet():
    sources = rtlsim.unit_sources("eth", "ocm_eth.sv")
    models = [ROOT / "tb" / "models" / "ecp5" / name for name in ("IDDRX1F.sv", "ODDRX1F.sv")]
    return rtlsim.build_verilator("eth_rx", "tb_eth_rx", [rtlsim.testbench("eth_rx")] + models + sources)


def test_reply_while_transmitter_off(ethernet):
    # TX_CTRL [0] cleared while spectrum packets wait in the frame buffers:
    # an echo request is answered at once, the packets and the stream wait
    # 60 us for the bit and then leave whole and in order
    rng = np.random.default_rng(31)
    packets = 12
    script = eth.Script()
    script.command(2, 30000)
    script.command(6, packets)
    script.command(2, 15000)
    script.command(3, "%03x" % eth.TX_CTRL, "00000000")
    script.command(2, 10000)
    script.frame(eth.ping(7, 1, eth.payload(rng, 100)), "icmp", gap=12)
    script.command(7)
    script.command(2, 50000)
    script.command(3, "%03x" % eth.TX_CTRL, "00000001")
    done, frames = eth.run_script(ethernet, "meet_tx_off", script)
    problems = []
    eth.check_run(done, frames, script, problems, udp_check=eth.spectrum_check(packets))
    kinds = [eth.classify(eth.check_frame(raw)[0]) for _, raw in frames]
    times = [time for time, _ in frames]
    if kinds.count("icmp") == 1 and "udp" in kinds:
        reply = kinds.index("icmp")
        before = [times[index] for index in range(reply) if kinds[index] == "udp"]
        after = [times[index] for index in range(reply + 1, len(kinds)) if kinds[index] == "udp"]
        if not before or not after:
            problems.append("the reply is not between spectrum packets: %s" % kinds)
        elif after[0] - before[-1] < 50_000_000:
            problems.append("spectrum packets %.1f us apart around the reply, the transmitter was off 60 us"
                            % ((after[0] - before[-1]) / 1e6))
    eth.finish(problems)


# ============================================================================
# Capture: lane trims against restarts
# ============================================================================


@pytest.fixture(scope="module")
def capture_unit():
    files = ([rtlsim.testbench("meet_capture"), ROOT / "tb" / "models" / "adc_model.sv"]
             + rtlsim.unit_sources("capture", "ocm_capture.sv"))
    return rtlsim.build_verilator("meet/capture", "tb_meet_capture", files, includes=[COMMON])


def lane_trims(text):
    value = int(text, 16)
    out = []
    for lane in range(8):
        trim = (value >> (7 * lane)) & 0x7F
        out.append(trim - 128 if trim >= 64 else trim)
    return out


def test_lane_trims_against_restarts(capture_unit):
    # Trims written while the capture runs leave the DELAYF taps alone. A
    # restart takes the trims of the cycle in which it decides the clock is
    # stable; trims written a cycle later wait for the next restart.
    folder = rtlsim.work_folder("meet/capture_trims")
    done = rtlsim.run(capture_unit, {"out": folder / "out.txt", "adc_file": capture.sample_file(folder, 41)},
                      timeout=900)
    print("capture: %s" % " ".join("%s=%s" % item for item in done.items()))
    assert int(done["errors"]) == 0
    taps, trims = {}, {}
    for line in (folder / "out.txt").read_text().splitlines():
        fields = line.split()
        print("  " + line)
        if fields[0] == "K":
            taps[fields[1]] = [int(value) for value in fields[3:11]]
            trims[fields[1]] = lane_trims(fields[11])
    assert list(taps) == ["first", "running", "taken", "late", "next"], list(taps)
    zero = [0] * 8
    expected = {"first": zero, "running": zero, "taken": trims["taken"], "late": trims["taken"],
                "next": trims["next"]}
    problems = ["%s: data lane taps from the frame tap %s, expected %s" % (label, taps[label], want)
                for label, want in expected.items() if taps[label] != want]
    assert trims["running"] != zero and trims["late"] != trims["taken"]
    assert not problems, "\n".join(problems)
