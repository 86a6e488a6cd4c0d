# ============================================================================
# test_top_fit_race.py  Fit reset placed around the result toggle
# ============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import test_top as tt  # noqa: E402
import test_unit_fit as unit  # noqa: E402
import test_unit_fit_imbalance as imbalance  # noqa: E402
import top_support as ts  # noqa: E402
from model.channel import Channel, Plan, generate  # noqa: E402
from model.fit_model import fit  # noqa: E402
from top_support import CTL, FIT  # noqa: E402

FIT_STATUS, FIT_COUNT, FIT_RESULT = 0x000, 0x001, 0x040

# Reset offsets in eth_clk cycles from the toggle edge, each placed early
# and late in its cycle
OFFSETS = range(-8, 9)
PHASES_PS = (1000, 5000)

CHANNEL = Channel(symbol_rate=0.03, roll_off=0.3, offset=0.0005, osnr=18.0, power=2e8, imbalance=0.3)
PLAN = Plan(start=0.0, spacing=0.25, steps=1, count=768)
SLOT = 5
SWEEP_NUMBER = 0x1234

# Word 11 is the cycle count of the fit, which the model does not give
CYCLES = 47_250_000

LIMIT_US = 2_000


# ============================================================================
# Stimulus
# ============================================================================

def model_words(case):
    sweep = generate(CHANNEL, np.random.default_rng(case.rng.integers(1 << 30)), plan=PLAN)
    job = unit.Job("race", sweep, slot=SLOT, number=SWEEP_NUMBER)
    model = fit(sweep)
    return unit.expected_words(job, model) + [CYCLES, imbalance.imbalance_word(model)]


def build_fit_race():
    # Both ADC clocks stay stopped, because only the fit and eth domains
    # take part and the run is then about five times faster
    case = ts.Case("fit_race", 162, LIMIT_US)
    for chain in range(2):
        tt.periodic(case, chain, tt.tones(case))
    host = case.host
    host.wait_us(2)
    for chain in range(2):
        host.adc(chain, "stop", 2 * LIMIT_US * 1000)
    host.poll(CTL, ts.RESET_STATE, 0xF, 0, 100, "up.resets")
    host.wait_us(2 * ts.SCALED_PHY_RESET_CYCLES / 125)

    case.words = model_words(case)
    case.folder.mkdir(parents=True, exist_ok=True)
    path = case.folder / "result.hex"
    path.write_text("".join("%08x\n" % word for word in case.words))
    for offset in OFFSETS:
        for phase in PHASES_PS:
            host.add("race", offset, phase, path, "race.%d.%d" % (offset, phase))

    host.mark("swept")
    for word in range(ts.FIT_WORDS):
        host.read(FIT, FIT_RESULT + word, "after.result%d" % word)
    host.read(FIT, FIT_STATUS, "after.status")
    host.read(FIT, FIT_COUNT, "after.count")
    return case


# ============================================================================
# Checks
# ============================================================================

def trials(result):
    # (tag, toggle time, reset time from the toggle) in run order
    return [(tag, time, value) for time, tag, value in result.marks if tag.startswith("race.")]


def test_top_fit_race():
    result = ts.result("fit_race", build_fit_race)
    case = result.case
    problems = ts.spi_problems(result)
    stream = ts.StreamCheck(result, []).run()
    problems += stream.problems
    summary = []

    runs = trials(result)
    tt.expect(problems, len(runs) == len(OFFSETS) * len(PHASES_PS),
              "%d trials logged, expected %d" % (len(runs), len(OFFSETS) * len(PHASES_PS)))
    packets = [parsed for parsed in stream.parsed if parsed.get("kind") == ts.TYPE_FIT]
    ends = [time for _, time, _ in runs[1:]] + [result.mark_time("swept")]
    sent = 0
    for (tag, toggle, delay), end in zip(runs, ends):
        inside = [packet for packet in packets if toggle <= packet["time"] < end]
        label = "%s (reset %+.3f ns from the toggle)" % (tag, delay / ts.NS)
        # A toggle that changed before the reset must be sent, and one the
        # reset held back must not be
        expected = 1 if delay > 0 else 0
        tt.expect(problems, len(inside) == expected,
                  "%s: %d fit result packets, expected %d" % (label, len(inside), expected))
        for packet in inside:
            if packet["words"] != case.words:
                cleared = sum(1 for have, want in zip(packet["words"], case.words) if have != want)
                problems.append("%s: %d of %d words differ, packet %s" % (
                    label, cleared, ts.FIT_WORDS, " ".join("%08x" % word for word in packet["words"])))
        sent += len(inside)
    early = [packet for packet in packets if runs and packet["time"] < runs[0][1]]
    tt.expect(problems, not early, "%d fit result packets before the first trial" % len(early))

    registers = [tt.read_value(result, "after.result%d" % word) for word in range(ts.FIT_WORDS)]
    tt.expect(problems, not any(registers),
              "FIT_RESULT after a fit reset: %s" % " ".join("%08x" % word for word in registers))
    tt.expect(problems, tt.read_value(result, "after.status") == 0,
              "FIT_STATUS %08x after a fit reset" % tt.read_value(result, "after.status"))
    tt.expect(problems, tt.read_value(result, "after.count") == 0,
              "FIT_COUNT %d after a fit reset" % tt.read_value(result, "after.count"))

    summary.append("%d trials, %d fit result packets, %.0f us simulated"
                   % (len(runs), sent, int(result.done["time_us"])))
    ts.report("fit_race", problems, summary)
