# ============================================================================
# test_top_imbalance.py  Top-level fit packets of release 1.1
# ============================================================================

import os
import sys
from dataclasses import replace

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import test_top as tt  # noqa: E402
import test_top_fit as tf  # noqa: E402
import test_unit_fit as unit  # noqa: E402
import test_unit_fit_imbalance as imbalance  # noqa: E402
import top_support as ts  # noqa: E402
from model import fit_machine  # noqa: E402
from model.channel import Channel, Plan, generate  # noqa: E402
from model.fit_model import FLAG_BAD, FLAG_CALIBRATION, fit  # noqa: E402
from top_support import CTL, SRAM, FIT, US  # noqa: E402

PRODUCTION_ID = 0x4F434D02
FIT_REQ = 0x007
FIT_STATUS, FIT_COUNT, FIT_RESULT = 0x000, 0x001, 0x040
FIT_ACTIVE, FIT_HELD = 1, 2
ETH_RESET_BIT = 1 << 2

# One step of 768 points per slot, as in the other top-level fit cases.
# Slot 2 holds the fitted sweeps and slot 3 the sweep streamed on request.
COUNT = 768
FIT_SLOT, STREAM_SLOT = 2, 3
PLAN = Plan(start=0.0, spacing=0.25, steps=1, count=COUNT)
CHANNEL = Channel(symbol_rate=0.03, roll_off=0.3, offset=0.0005, osnr=18.0, power=2e8, imbalance=-0.45)

# Fits in script order: a valid fit on an idle link, an invalid one after
# an eth reset, one whose result arrives inside the requested stream and
# one more on an idle link. The invalid fits end after the first pass.
# The eth reset comes after one fit, so the result toggle is high when
# eth leaves its reset and must be taken as no result.
FITS = ("idle", "reset", "during", "again")

# The stream request is written this long before the predicted end of the
# "during" fit: one SPI frame (11.6 us) and about half of the 60 us that
# 1,536 points take at 25.6 M points/s
STREAM_LEAD_US = 40.0

FIT_TIMEOUT_US = 40_000
LIMIT_US = 60_000


CASE_OF = {test: "imbalance" for test in ("idle_link", "during_spectrum_packet", "eth_reset",
                                          "identity_and_versions")}
start_cases = ts.case_starter("test_top_imbalance_")
run = ts.case_runner(__name__)


# ============================================================================
# Stimulus
# ============================================================================

def fit_sweeps(case):
    # The valid sweep, and copies with one X point flagged as calibration
    # data and with every point bad
    valid = generate(CHANNEL, np.random.default_rng(case.rng.integers(1 << 30)), plan=PLAN)
    calibration = valid.flags.copy()
    calibration[0, 300] |= FLAG_CALIBRATION
    flagged = replace(valid, flags=calibration)
    return {"idle": valid, "during": flagged, "reset": replace(valid, flags=valid.flags | FLAG_BAD),
            "again": flagged}


def write_backdoor(case, name, sweep):
    words = unit.sweep_words(sweep)
    lines = ["%05x %09x" % ((pol << 19) | (FIT_SLOT << 15) | point, word)
             for pol in (0, 1) for point, word in enumerate(words[pol].tolist())]
    path = case.folder / ("%s.txt" % name)
    path.write_text("\n".join(lines) + "\n")
    return path


def read_results(host, tag):
    for word in range(ts.FIT_WORDS + 1):
        host.read(FIT, FIT_RESULT + word, "%s.result%d" % (tag, word))
    host.read(FIT, FIT_STATUS, tag + ".status")
    host.read(FIT, FIT_COUNT, tag + ".count")


def request_fit(case, name, packets, lead_us=None):
    # Backdoor load of the fit's sweep, FIT_REQ, and the results once the
    # fit has ended and its packet has left
    host = case.host
    host.load(case.folder / ("%s.txt" % name))
    host.mark(name + ".request")
    host.write(SRAM, FIT_REQ, FIT_SLOT, name + ".request")
    if lead_us is not None:
        host.wait_us(lead_us)
        host.write(SRAM, ts.STREAM_REQ, STREAM_SLOT, name + ".stream")
    host.poll(FIT, FIT_STATUS, FIT_ACTIVE | FIT_HELD, FIT_HELD, FIT_TIMEOUT_US, name + ".done")
    host.packets(packets, 400, name + ".sent")
    read_results(host, name)


def build_imbalance():
    case = tt.new_case("imbalance", 190, LIMIT_US, count=COUNT, n=4)
    host = case.host
    host.read(CTL, ts.ID, "id")
    case.folder.mkdir(parents=True, exist_ok=True)
    case.sweeps = fit_sweeps(case)
    for name in FITS:
        write_backdoor(case, name, case.sweeps[name])

    # Both slots swept and streamed, then both ADC clocks stopped
    tt.steps(host, FIT_SLOT, [0], "a")
    tt.steps(host, STREAM_SLOT, [0], "b")
    host.mark("adc_stop")
    for chain in range(2):
        host.adc(chain, "stop", 2 * LIMIT_US * 1000)
    chains = 2 * tt.packets_of(COUNT)
    host.packets(chains, 800, "chains.sent")
    host.poll(SRAM, ts.SLOT_STATE, 0xFFFFFFFF, 0, 1000, "chains.idle")
    tf.write_lo(host, FIT_SLOT, PLAN, "lo")

    # Idle link
    request_fit(case, "idle", chains + 1)

    # eth reset and a quiet period without a packet
    host.write(CTL, ts.SOFT_RESET, ETH_RESET_BIT, "eth.hold")
    host.wait_us(5)
    host.write(CTL, ts.SOFT_RESET, 0, "eth.release")
    host.poll(CTL, ts.RESET_STATE, 0xF, 0, 100, "eth.up")
    host.mark("eth.released")
    host.wait_us(2 * ts.SCALED_PHY_RESET_CYCLES / 125 + 100)
    request_fit(case, "reset", chains + 2)

    # During the stream of slot 3, then on an idle link again
    during_us = fit_machine.run_sweep(case.sweeps["during"]).cycles / 75.0
    lead_us = max(0.0, during_us - STREAM_LEAD_US)
    request_fit(case, "during", chains + tt.packets_of(COUNT) + 3, lead_us=lead_us)
    request_fit(case, "again", chains + tt.packets_of(COUNT) + 4)
    return case


BUILDERS = {"imbalance": build_imbalance}


# ============================================================================
# Checks
# ============================================================================

_checked = {}


def checked(result):
    # The standard checks of the case, run once for all its tests
    if id(result) not in _checked:
        stop = result.mark_time("adc_stop")
        disturbed = [(chain, stop, stop + 2 * LIMIT_US * US) for chain in range(2)]
        windows = [(start, end) for start, end in result.reset_windows("eth") if start > 0 and end]
        problems, summary, expectations, stream = ts.standard_checks(
            result, disturbed=disturbed, eth_starts=[end for _, end in windows], cut_frames=windows)
        problems += ts.check_sweeps(result, stream, [(FIT_SLOT, 0, COUNT), (STREAM_SLOT, 0, COUNT),
                                                     (STREAM_SLOT, 0, COUNT)],
                                    stamps=False, expectations=expectations)
        _checked[id(result)] = (problems, summary, stream)
    problems, summary, stream = _checked[id(result)]
    return list(problems), list(summary), stream


def fit_packets(result, stream):
    # The fit packets that left between each request and the next
    # A payload the parser refuses is reported by the stream check
    packets = [parsed for parsed in stream.parsed if parsed.get("kind") == ts.TYPE_FIT and "error" not in parsed]
    starts = [result.mark_time(name + ".request") for name in FITS] + [1 << 62]
    return {name: [packet for packet in packets if starts[index] <= packet["time"] < starts[index + 1]]
            for index, name in enumerate(FITS)}


def fit_words(result, stream, name):
    # Model words of a fit from the SRAM contents at its request
    sweep = tf.sram_sweep(result, FIT_SLOT, PLAN, result.mark_time(name + ".request"))
    job = unit.Job(name, sweep, slot=FIT_SLOT, number=tf.sweep_number(stream, FIT_SLOT))
    model = fit(sweep)
    return job, model, unit.expected_words(job, model) + [None, imbalance.imbalance_word(model)]


def stamp_time(result, packet):
    release = ts.eth_release_before(result, packet["time"])
    return release + packet["seconds"] * ts.second_ps() + packet["nanoseconds"] * ts.NS


def check_one(result, stream, problems, summary, index):
    # Registers and packet of one fit against its model, against the fit
    # before it, and the registers above word 12
    name = FITS[index]
    job, model, want = fit_words(result, stream, name)
    loaded = result.case.sweeps[name]
    tt.expect(problems, np.array_equal(job.sweep.power.view(np.uint32), loaded.power.view(np.uint32))
              and np.array_equal(job.sweep.flags, loaded.flags),
              "%s: the backdoor load is not in the SRAM at the request" % name)
    registers = [tt.read_value(result, "%s.result%d" % (name, word)) for word in range(ts.FIT_WORDS)]
    packets = fit_packets(result, stream)[name]
    tt.expect(problems, len(packets) == 1, "%s: %d fit result packets, expected 1" % (name, len(packets)))
    packet = packets[0] if packets else None
    tf.check_fit(result, problems, summary, "%s fit" % name, job, model, packet, registers,
                 result.mark_time(name + ".request"))
    if packet is not None and index:
        _, _, before = fit_words(result, stream, FITS[index - 1])
        differing = [word for word in range(ts.FIT_WORDS) if word != 11 and want[word] != before[word]]
        if differing and all(packet["words"][word] == before[word] for word in differing):
            problems.append("%s: the packet carries the words of the fit before it (%s)" % (name, FITS[index - 1]))
    above = tt.read_value(result, "%s.result%d" % (name, ts.FIT_WORDS))
    tt.expect(problems, above == 0, "%s: FIT_RESULT + 13 reads %08x, expected 0" % (name, above))
    status = tt.read_value(result, name + ".status")
    tt.expect(problems, status == (FIT_SLOT << 4) | FIT_HELD,
              "%s: FIT_STATUS %08x, expected slot %d with a result held" % (name, status, FIT_SLOT))
    count = tt.read_value(result, name + ".count")
    tt.expect(problems, count == index + 1, "%s: FIT_COUNT %d, expected %d" % (name, count, index + 1))
    summary.append("%s: word 12 %08x, model %08x" % (name, registers[12], want[12]))
    return packet


def test_top_imbalance_idle_link():
    result = run("imbalance")
    problems, summary, stream = checked(result)
    for name in ("idle", "again"):
        check_one(result, stream, problems, summary, FITS.index(name))
    job, model, want = fit_words(result, stream, "idle")
    tt.expect(problems, model.valid and abs(float(model.imbalance) - CHANNEL.imbalance) < 0.1,
              "the synthetic channel gives %s in the model, expected a valid fit near %.2f dB"
              % (float(model.imbalance) if model.valid else model.reason, CHANNEL.imbalance))
    ts.report("imbalance_idle", problems, summary)


def test_top_imbalance_during_spectrum_packet():
    result = run("imbalance")
    problems, summary, stream = checked(result)
    packet = check_one(result, stream, problems, summary, FITS.index("during"))
    request = result.mark_time("during.request")
    spectra = [parsed for parsed in stream.parsed
               if parsed.get("kind") == ts.TYPE_SPECTRUM and parsed["time"] > request]
    tt.expect(problems, len(spectra) == tt.packets_of(COUNT),
              "%d spectrum packets of the requested stream, expected %d" % (len(spectra), tt.packets_of(COUNT)))
    if packet is not None:
        arrival = stamp_time(result, packet)
        inside = [parsed for parsed in spectra
                  if parsed["time"] < arrival < parsed["time"] + (8 + parsed["frame"]["length"]) * 8 * ts.NS]
        tt.expect(problems, inside, "the fit result arrived at %.3f us, outside every spectrum packet of the "
                  "stream (%s us), so the case missed its aim" % (
                      arrival / US, ", ".join("%.3f" % (parsed["time"] / US) for parsed in spectra)))
        summary.append("fit result at %.3f us, fit packet at %.3f us, stream from %.3f us"
                       % (arrival / US, packet["time"] / US, spectra[0]["time"] / US if spectra else 0))
    ts.report("imbalance_during", problems, summary)


def test_top_imbalance_eth_reset():
    result = run("imbalance")
    problems, summary, stream = checked(result)
    released = result.mark_time("eth.released")
    request = result.mark_time("reset.request")
    quiet = [packet for packet in result.packets if released <= packet["time"] < request]
    tt.expect(problems, not quiet, "%d packets after the eth reset before the next fit, first at %.3f us"
              % (len(quiet), quiet[0]["time"] / US if quiet else 0))
    windows = [(start, end) for start, end in result.reset_windows("eth") if start > 0 and end]
    tt.expect(problems, len(windows) == 1, "%d eth resets, expected 1" % len(windows))
    check_one(result, stream, problems, summary, FITS.index("reset"))
    ts.report("imbalance_eth_reset", problems, summary)


def test_top_imbalance_identity_and_versions():
    result = run("imbalance")
    problems, summary, stream = checked(result)
    identity = tt.read_value(result, "id")
    tt.expect(problems, identity == PRODUCTION_ID, "ID reads %08x, expected %08x" % (identity, PRODUCTION_ID))
    seen = {}
    for parsed in stream.parsed:
        if "error" not in parsed:
            seen.setdefault(parsed["kind"], set()).add(parsed["version"])
    want = {ts.TYPE_SPECTRUM: {1}, ts.TYPE_FIT: {2}}
    tt.expect(problems, seen == want, "packet versions by type %s, expected %s" % (seen, want))
    summary.append("ID %08x, versions by type %s" % (identity, seen))
    ts.report("imbalance_identity", problems, summary)
