# ============================================================================
# test_top.py  Top-level testbench cases against the bit-exact model
# ============================================================================

import os
import re
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import top_support as ts  # noqa: E402
from top_support import DSP, SRAM, ETH, FIT, US  # noqa: E402

N = ts.N


# ============================================================================
# Parallel start
# ============================================================================

start_cases = ts.case_starter(start_if=lambda name: name not in ("pps", "status_packets")
                                or ts.scaled_time_base())
run = ts.case_runner(__name__)


# ============================================================================
# Stimulus helpers
# ============================================================================
# The testbench matches every word that the filter reads from the crossing
# FIFO to the ADC sample file: the first words of an epoch fix its anchor,
# and any word that differs is logged. The model then runs on that word
# stream, each step latched at the frame that met the step start at the
# power unit. A periodic input alone would not make the dumps independent of
# the epoch start, because the filter's tap sum varies over the frame and
# the fixed-point FFT is not shift invariant. Most cases repeat one period
# of 2,048 samples, the normal sweep uses a non-periodic input.

def periodic(case, chain, tones, noise=6.0):
    i, q = ts.channel_samples(case.rng, 0, tones, noise, period=N)
    case.set_samples(chain, i, q)


def long_input(case, chain, tones, noise=10.0, length=65536):
    i, q = ts.channel_samples(case.rng, length, tones, noise)
    case.set_samples(chain, i, q)


def tones(case):
    # one tone on a bin, one between bins, one near the band edge
    return [(float(case.rng.integers(20, 700)), 35.0), (case.rng.uniform(-900, -20), 22.0),
            (case.rng.uniform(960, 1010), 12.0)]


def new_case(name, seed, limit_us, count, n=4, settle=4, scale=0x7FF, cal=False, skew=True):
    case = ts.Case(name, seed, limit_us)
    for chain in range(2):
        periodic(case, chain, tones(case))
    case.gains = [ts.small_gains(case.rng), ts.small_gains(case.rng)]
    if skew:
        case.random_skew()
    case.host.wait_us(2)
    case.bring_up(count=count, n=n, settle=settle, scale=scale, cal=cal)
    return case


def steps(host, slot, indices, prefix, clear=True):
    for position, index in enumerate(indices):
        tag = "%s%d" % (prefix, index)
        host.step(index, slot, position == len(indices) - 1, tag)
        finish(host, tag, clear)


def finish(host, tag, clear=True, timeout_us=2000):
    host.irq(timeout_us, tag + ".irq")
    host.read(DSP, ts.SEQ_STATUS, tag + ".status")
    if clear:
        host.write(DSP, ts.SEQ_CLEAR, ts.SEQ_DONE, tag + ".clear")


def packets_of(count, per_packet=256):
    return 2 * -(-count // per_packet)


def read_value(result, tag):
    return result.one(tag)[7]


def expect(problems, condition, text):
    if not condition:
        problems.append(text)


def status_tags(result, pattern=r"\.status$"):
    return [entry[2] for entry in result.spi if re.search(pattern, entry[2])
            and entry[5] == ts.SEQ_STATUS and entry[4] == DSP]


# ============================================================================
# Normal sweep
# ============================================================================

def build_normal_sweep():
    case = ts.Case("normal_sweep", 101, limit_us=2600)
    long_input(case, 0, tones(case))
    long_input(case, 1, tones(case))
    case.gains = [ts.small_gains(case.rng), ts.small_gains(case.rng)]
    case.ppm = [150.0, -150.0]
    case.random_skew()
    host = case.host
    host.wait_us(2)
    case.bring_up(count=1536, n=4, settle=4, scale=0x7FF)
    steps(host, 2, [0, 1], "a")
    host.settings(count=64, tag="b")
    host.step(0, 5, False, "b0")
    finish(host, "b0")
    host.settings(scale=0x000, tag="b1")
    host.step(1, 5, False, "b1")
    finish(host, "b1")
    host.settings(scale=0x7FF, settle=6, tag="b2")
    host.step(2, 5, True, "b2")
    finish(host, "b2")
    host.packets(packets_of(3072) + packets_of(192), 600, "sent")
    host.read(SRAM, ts.SLOT_STEPS, "slot_steps")
    host.read(SRAM, ts.SWEEPS_DROPPED, "dropped")
    host.read(ETH, ts.TX_PACKETS, "tx_packets")
    return case


def test_top_normal_sweep():
    result = run("normal_sweep")
    problems, summary, expectations, stream = ts.standard_checks(result)
    problems += ts.check_sweeps(result, stream, [(2, 0, 3072), (5, 0, 192)], expectations=expectations)
    problems += ts.step_status_problems(result, expectations, status_tags(result))
    problems += ts.parity_problems(result, stream)
    expect(problems, read_value(result, "slot_steps") == (5 << 16) | 3,
           "SLOT_STEPS %08x, expected slot 5 with 3 steps" % read_value(result, "slot_steps"))
    expect(problems, read_value(result, "dropped") == 0, "SWEEPS_DROPPED %d" % read_value(result, "dropped"))
    expect(problems, read_value(result, "tx_packets") == len(result.packets),
           "TX_PACKETS %d, %d packets received" % (read_value(result, "tx_packets"), len(result.packets)))
    ovf = [bool(int(words[0]) >> 33 & 1) for chain in range(2)
           for _, record, dump, _, _, words in expectations[chain].expected_words() if dump.step.scale == 0]
    expect(problems, ovf and all(ovf), "the unscaled step carries no overflow flag in the model")
    ts.report("normal_sweep", problems, summary)


# ============================================================================
# ADC clocks apart, Y retrained alone
# ============================================================================

def build_adc_clock_offset():
    case = new_case("adc_clock_offset", 102, 1800, count=256, n=5)
    case.ppm = [150.0, -150.0]
    host = case.host
    host.step(0, 1, False, "s0")
    finish(host, "s0")
    host.read(DSP, ts.X_CAPTURE, "x_before")
    host.read(DSP, ts.Y_CAPTURE, "y_before")
    host.mark("retrain")
    host.adc(1, "stop", 3000)
    host.wait_us(40)
    host.poll(DSP, ts.SEQ_STATUS, ts.SEQ_Y_READY, ts.SEQ_Y_READY, ts.READY_TIMEOUT_US, "y_ready")
    host.read(DSP, ts.X_CAPTURE, "x_after")
    host.read(DSP, ts.Y_CAPTURE, "y_after")
    host.step(1, 1, True, "s1")
    finish(host, "s1")
    host.packets(packets_of(512), 300, "sent")
    return case


def test_top_adc_clock_offset():
    result = run("adc_clock_offset")
    retrain = result.mark_time("retrain")
    problems, summary, expectations, stream = ts.standard_checks(result, disturbed=[(1, retrain, retrain + 10 * US)])
    problems += ts.check_sweeps(result, stream, [(1, 0, 512)], expectations=expectations)
    problems += ts.step_status_problems(result, expectations, status_tags(result))
    x_before, y_before = read_value(result, "x_before"), read_value(result, "y_before")
    x_after, y_after = read_value(result, "x_after"), read_value(result, "y_after")
    expect(problems, x_after == x_before and (x_after >> 8) & 0xFF == 1 and x_after >> 16 == 0,
           "X_CAPTURE %08x before and %08x after the Y retrain, expected one epoch and no fault"
           % (x_before, x_after))
    expect(problems, (y_after >> 8) & 0xFF == ((y_before >> 8) & 0xFF) + 1 and y_after >> 16 >= 1
           and y_after & 1, "Y_CAPTURE %08x before and %08x after the retrain" % (y_before, y_after))
    expect(problems, len(result.epochs[0]) == 1 and len(result.epochs[1]) == 2,
           "%d X and %d Y epochs, expected 1 and 2" % (len(result.epochs[0]), len(result.epochs[1])))
    for chain in range(2):
        for _, record, dump, bad, _, _ in expectations[chain].expected_words():
            expect(problems, not bad, "chain %d step %d flagged bad" % (chain, dump.step.index))
    ts.report("adc_clock_offset", problems, summary)


# ============================================================================
# X clock stops within a step
# ============================================================================

def build_clock_stop_x():
    case = new_case("clock_stop_x", 103, 2000, count=128, n=5)
    case.ppm = [40.0, -90.0]
    host = case.host
    host.step(0, 3, False, "s0")
    host.wait_us(150)
    host.mark("stop")
    host.adc(0, "stop", 20_000)
    finish(host, "s0", clear=False)
    host.step(1, 3, True, "s1")
    finish(host, "s1")
    host.read(DSP, ts.X_CAPTURE, "x_capture")
    host.packets(packets_of(256), 300, "sent")
    return case


def test_top_clock_stop_x():
    result = run("clock_stop_x")
    stop = result.mark_time("stop")
    problems, summary, expectations, stream = ts.standard_checks(result, disturbed=[(0, stop, stop + 30 * US)])
    problems += ts.check_sweeps(result, stream, [(3, 0, 256)], expectations=expectations)
    problems += ts.step_status_problems(result, expectations, status_tags(result))
    flags = {}
    for chain in range(2):
        for _, record, dump, bad, _, words in expectations[chain].expected_words():
            flags[(chain, dump.step.index)] = bad
    expect(problems, flags.get((0, 0)) is True, "the X dump of the stopped step is not expected bad: %s" % flags)
    expect(problems, flags.get((1, 0)) is False and flags.get((0, 1)) is False and flags.get((1, 1)) is False,
           "bad flags %s, expected X of step 0 only" % flags)
    status = read_value(result, "s0.status")
    expect(problems, status & ts.SEQ_X_BAD and not status & ts.SEQ_Y_BAD,
           "SEQ_STATUS %08x after the stopped step, expected X bad only" % status)
    status = read_value(result, "s1.status")
    expect(problems, not status & (ts.SEQ_X_BAD | ts.SEQ_Y_BAD), "SEQ_STATUS %08x after the next step" % status)
    stopped = [(address, word) for address, word in result.sram.items()
               if address >> 15 == 3 and address & 0x7FFF < 128]
    expect(problems, stopped and all(word >> 32 & 1 for address, word in stopped),
           "SRAM points of X step 0 without the bad flag")
    for sweep in stream.sweeps:
        for point, word in sweep["words"][0].items():
            if point < 128 and not word >> 32 & 1:
                problems.append("packet point X %d of the stopped step without the bad flag" % point)
                break
        for point, word in sweep["words"][1].items():
            if word >> 32 & 1:
                problems.append("packet point Y %d flagged bad" % point)
                break
    x_capture = read_value(result, "x_capture")
    expect(problems, x_capture >> 16 >= 1, "X_CAPTURE %08x counts no fault" % x_capture)
    ts.report("clock_stop_x", problems, summary)


# ============================================================================
# X clock glitches during a retune
# ============================================================================

def build_clock_glitch_x():
    case = new_case("clock_glitch_x", 104, 2200, count=256, n=4)
    case.ppm = [-60.0, 120.0]
    host = case.host
    host.step(0, 7, False, "s0")
    finish(host, "s0")
    host.mark("glitch")
    host.adc(0, "glitch", 40_000)
    host.wait_us(70)
    host.poll(DSP, ts.SEQ_STATUS, ts.SEQ_X_READY, ts.SEQ_X_READY, ts.READY_TIMEOUT_US, "x_ready")
    host.read(DSP, ts.X_CAPTURE, "x_capture")
    host.step(1, 7, False, "s1")
    finish(host, "s1")
    host.step(2, 7, True, "s2")
    finish(host, "s2")
    host.packets(packets_of(768), 300, "sent")
    return case


def test_top_clock_glitch_x():
    result = run("clock_glitch_x")
    glitch = result.mark_time("glitch")
    problems, summary, expectations, stream = ts.standard_checks(result, disturbed=[(0, glitch, glitch + 45 * US)])
    problems += ts.check_sweeps(result, stream, [(7, 0, 768)], expectations=expectations)
    problems += ts.step_status_problems(result, expectations, status_tags(result))
    late = [epoch for epoch in result.epochs[0] if epoch.time and epoch.time > glitch + 45 * US]
    expect(problems, late, "no X epoch after the glitch ended")
    for epoch in late:
        expect(problems, epoch.anchor is not None and epoch.anchor >= 0 and not epoch.mismatches,
               "X epoch %d after the glitch: %d words differ from the ADC samples"
               % (epoch.number, len(epoch.mismatches)))
    for chain in range(2):
        for _, record, dump, bad, _, _ in expectations[chain].expected_words():
            expect(problems, not bad, "chain %d step %d flagged bad" % (chain, dump.step.index))
    x_capture = read_value(result, "x_capture")
    expect(problems, x_capture >> 16 >= 1, "X_CAPTURE %08x counts no fault after the glitch" % x_capture)
    summary.append("X epochs %d, X_CAPTURE %08x" % (len(result.epochs[0]), x_capture))
    ts.report("clock_glitch_x", problems, summary)


# ============================================================================
# One domain reset alone in traffic
# ============================================================================
# Each case streams a completed sweep and runs a step of the next while the
# domain is reset through SOFT_RESET. A read during the reset must return
# in_reset; the access placed in the first ctl_clk cycle after the reset
# must be answered, reach its register once and take effect.

PROBE = {DSP: ts.SEQ_STATUS, SRAM: ts.SLOT_STATE, ETH: ts.TX_CTRL, FIT: 0x000}


def build_reset(domain):
    name = "reset_" + ts.DOMAIN_NAMES[domain]
    case = new_case(name, 110 + domain, 3200, count=1536, n=4)
    case.ppm = [70.0, -110.0]
    host = case.host
    steps(host, 1, [0, 1], "a")
    host.settings(count=256, n=5, tag="b")
    host.step(0, 2, False, "b0")
    host.wait_us(60)
    host.mark("reset")
    if domain == DSP:
        host.first(DSP, 1, ts.POINT_COUNT, 100, PROBE[DSP], "first")
        host.read(DSP, ts.POINT_COUNT, "after.count")
        host.read(DSP, ts.FRAMES_LOG2, "after.n")
        host.read(DSP, ts.SEQ_STATUS, "after.status")
        host.mark("released")
        host.poll(DSP, ts.SEQ_STATUS, ts.SEQ_X_READY | ts.SEQ_Y_READY, ts.SEQ_X_READY | ts.SEQ_Y_READY,
                  ts.READY_TIMEOUT_US, "after.ready")
        host.settings(count=256, n=5, tag="again")
        steps(host, 2, [0, 1], "c")
        host.packets(packets_of(3072) + packets_of(512), 400, "sent")
    elif domain == SRAM:
        host.first(SRAM, 1, ts.READ_PHASE, case.read_phase, PROBE[SRAM], "first")
        host.read(SRAM, ts.READ_PHASE, "after.phase")
        host.read(SRAM, ts.SWEEPS_DROPPED, "after.dropped")
        host.read(SRAM, ts.STREAM_CTRL, "after.stream_ctrl")
        host.mark("released")
        finish(host, "b0")
        host.step(1, 2, True, "b1")
        finish(host, "b1")
        host.wait_us(20)
        host.poll(SRAM, ts.SLOT_STATE, 0xFFFF, 0, 300, "stream.idle")
        host.write(SRAM, ts.STREAM_REQ, 1, "request.old")
    elif domain == ETH:
        host.first(ETH, 1, ts.UDP_PORTS, 0x1F901F91, PROBE[ETH], "first")
        host.read(ETH, ts.UDP_PORTS, "after.ports")
        host.read(ETH, ts.IP_DST, "after.ip_dst")
        host.read(ETH, ts.TX_PACKETS, "after.tx_packets")
        host.mark("released")
        finish(host, "b0")
        host.write(SRAM, ts.STREAM_REQ, 1, "request.again")
        host.step(1, 2, True, "b1")
        finish(host, "b1")
        host.wait_us(20)
        host.poll(SRAM, ts.SLOT_STATE, 0xFFFF, 0, 400, "stream.idle")
    else:
        host.first(FIT, 0, 0x000, 0, PROBE[FIT], "first")
        host.write(FIT, 0x001, 0x1234, "after.write")
        host.read(FIT, 0x001, "after.read")
        host.mark("released")
        finish(host, "b0")
        host.step(1, 2, True, "b1")
        finish(host, "b1")
        host.packets(packets_of(3072) + packets_of(512), 400, "sent")
    return case


def first_cycle_problems(result, domain, expected_data=None):
    # every trial answered as its landing requires, the last one exactly in
    # the first cycle, done, with one strobe at the target
    problems = []
    trials = [trial for trial in result.trials if trial["tag"] == "first"]
    if not trials:
        return ["no first-cycle trial ran"], []
    lines = []
    for trial in trials:
        lines.append("trial %d: landed %+d cycles from the first free one, status %02x, data %08x, strobes %d"
                     % (trial["trial"], trial["delta"], trial["status"], trial["data"], trial["strobes"]))
        if trial["delta"] < 0:
            expect(problems, trial["status"] == ts.IN_RESET and trial["strobes"] == 0,
                   "access landing %d cycles before the release: status %02x, %d strobes"
                   % (-trial["delta"], trial["status"], trial["strobes"]))
        elif trial["delta"] != 99:
            expect(problems, trial["status"] == ts.DONE and trial["strobes"] == 1,
                   "access landing %d cycles after the release: status %02x, %d strobes"
                   % (trial["delta"], trial["status"], trial["strobes"]))
    last = trials[-1]
    expect(problems, last["delta"] == 0, "no trial landed in the first cycle after the reset")
    if last["delta"] == 0 and expected_data is not None:
        expect(problems, last["data"] == expected_data,
               "first-cycle read returned %08x, expected %08x" % (last["data"], expected_data))
    for start, end, tag, write, dom, address, wdata, rdata, status in result.spi:
        if tag == "first.in_reset":
            expect(problems, status == ts.IN_RESET and rdata == 0,
                   "read during the reset: status %02x data %08x" % (status, rdata))
        if tag in ("first.set", "first.clear"):
            expect(problems, status == ts.DONE, "%s: status %02x" % (tag, status))
    return problems, lines


ALLOWED_RESET_SPI = (r"^first\.", r"^request\.old$")


def test_top_reset_dsp():
    result = run("reset_dsp")
    reset = result.mark_time("reset")
    problems, summary, expectations, stream = ts.standard_checks(result, ALLOWED_RESET_SPI)
    more, lines = first_cycle_problems(result, DSP)
    problems += more
    summary += lines
    problems += ts.check_sweeps(result, stream, [(1, 0, 3072), (2, 0, 512)], expectations=expectations)
    expect(problems, read_value(result, "after.count") == 100,
           "POINT_COUNT %d after the first-cycle write of 100" % read_value(result, "after.count"))
    expect(problems, read_value(result, "after.n") == 4, "FRAMES_LOG2 %d after the dsp reset, expected 4"
           % read_value(result, "after.n"))
    expect(problems, read_value(result, "after.status") & 0xFFF == 0,
           "SEQ_STATUS %08x after the dsp reset" % read_value(result, "after.status"))
    abandoned = [dump for chain in range(2) for _, record, dump, _, _, _ in expectations[chain].expected_words()
                 if record["time"] < reset and dump.step.slot == 2]
    expect(problems, not abandoned, "the step cut by the reset produced dumps")
    for chain in range(2):
        expect(problems, any(epoch.time and epoch.time > reset for epoch in result.epochs[chain]),
               "chain %d: no capture restart after the dsp reset" % chain)
    sweep_a = [packet for packet in stream.parsed if packet.get("slot") == 1]
    expect(problems, any(packet["time"] > reset for packet in sweep_a),
           "the stream of slot 1 did not go on through the dsp reset")
    ts.report("reset_dsp", problems, summary)


def test_top_reset_sram():
    result = run("reset_sram")
    reset = result.mark_time("reset")
    problems, summary, expectations, stream = ts.standard_checks(result, ALLOWED_RESET_SPI)
    more, lines = first_cycle_problems(result, SRAM)
    problems += more
    summary += lines
    # slot 1 is cut by the reset; every packet that left is checked
    expect(problems, [sweep["slot"] for sweep in stream.sweeps] == [1, 2],
           "streamed slots %s, expected the cut slot 1 then slot 2" % [s["slot"] for s in stream.sweeps])
    for index, sweep in enumerate(stream.sweeps):
        problems += stream.check_against(ts.sram_after(result, sweep["time"]), index)
    full = [sweep for sweep in stream.sweeps if sweep["slot"] == 2]
    expect(problems, full and full[0]["sweep"] == 0 and full[0].get("points") == {0: 512, 1: 512},
           "slot 2 after the reset: %s" % [(s["sweep"], s.get("points")) for s in full])
    expect(problems, read_value(result, "after.phase") == result.case.read_phase,
           "READ_PHASE %d after the first-cycle write" % read_value(result, "after.phase"))
    expect(problems, read_value(result, "after.dropped") == 0 and read_value(result, "after.stream_ctrl") == 1,
           "SWEEPS_DROPPED %d, STREAM_CTRL %d after the reset" % (read_value(result, "after.dropped"),
                                                                  read_value(result, "after.stream_ctrl")))
    expect(problems, result.one("request.old")[8] & 0x08,
           "STREAM_REQ of the sweep completed before the reset was not refused")
    problems += ts.step_status_problems(result, expectations, ["b0.status", "b1.status"])
    status = read_value(result, "b0.status")
    expect(problems, status & ts.SEQ_LOST and status & ts.SEQ_DONE,
           "b0.status: SEQ_STATUS %08x, the step met by the sram reset must end as lost with step done" % status)
    ts.report("reset_sram", problems, summary)


def test_top_reset_eth():
    result = run("reset_eth")
    reset = result.mark_time("reset")
    windows = [(start, end) for start, end in result.reset_windows("eth") if start > 0 and end]
    eth_starts = [end for start, end in windows]
    first_write = [trial["time"] for trial in result.trials if trial["delta"] == 0]

    def addresses(time):
        ports = 0x1F901F91 if first_write and time > windows[-1][1] else ts.ETH_RESET[ts.UDP_PORTS]
        return ts.default_addresses(time)[:4] + (ports >> 16, ports & 0xFFFF)

    problems, summary, expectations, stream = ts.standard_checks(result, ALLOWED_RESET_SPI, eth_starts=eth_starts,
                                                                 addresses=addresses, cut_frames=windows)
    more, lines = first_cycle_problems(result, ETH)
    problems += more
    summary += lines
    slots = [sweep["slot"] for sweep in stream.sweeps]
    expect(problems, slots[:2] == [1, 1], "streamed slots %s, expected slot 1 cut and requested again" % slots)
    for index, sweep in enumerate(stream.sweeps):
        problems += stream.check_against(ts.sram_after(result, sweep["time"]), index)
    again = [sweep for sweep in stream.sweeps if sweep["slot"] == 1 and sweep["time"] > reset]
    expect(problems, again and again[-1].get("points") == {0: 3072, 1: 3072},
           "slot 1 requested after the reset: %s" % [s.get("points") for s in again])
    after = [packet for packet in result.packets if packet["time"] > reset]
    expect(problems, after, "no packet after the eth reset")
    expect(problems, read_value(result, "after.ports") == 0x1F901F91,
           "UDP_PORTS %08x after the first-cycle write" % read_value(result, "after.ports"))
    expect(problems, read_value(result, "after.ip_dst") == ts.ETH_RESET[ts.IP_DST],
           "IP_DST %08x after the eth reset" % read_value(result, "after.ip_dst"))
    # phy_rst_n falls with the eth reset and rises PHY_RESET_CYCLES after it
    phy = [(time, level) for time, domain, level in result.resets if domain == "phy"]
    for start, end in windows:
        low = [time for time, level in phy if level == 1 and time <= end + 100 * ts.NS]
        high = [time for time, level in phy if level == 0 and time > end]
        expect(problems, low and low[-1] >= start - 100 * ts.NS,
               "phy_rst_n not asserted by the eth reset at %.3f us" % (start / US))
        if high:
            expect(problems, abs(high[0] - end - ts.phy_reset_ps()) < 100 * ts.NS,
                   "phy_rst_n released %.3f us after the eth reset, expected %.3f us"
                   % ((high[0] - end) / US, ts.phy_reset_ps() / US))
        else:
            summary.append("phy_rst_n still low at the end, its %.0f us hold not simulated"
                           % (ts.phy_reset_ps() / US))
    held = sum(packet["phy_reset"] for packet in result.packets)
    summary.append("%d of %d packets left while phy_rst_n was low" % (held, len(result.packets)))
    problems += ts.step_status_problems(result, expectations, ["b0.status", "b1.status"])
    ts.report("reset_eth", problems, summary)


def test_top_reset_fit():
    result = run("reset_fit")
    problems, summary, expectations, stream = ts.standard_checks(result, ALLOWED_RESET_SPI)
    more, lines = first_cycle_problems(result, FIT, expected_data=0)
    problems += more
    summary += lines
    problems += ts.check_sweeps(result, stream, [(1, 0, 3072), (2, 0, 512)], expectations=expectations)
    expect(problems, read_value(result, "after.read") == 0, "fit block read %08x" % read_value(result, "after.read"))
    problems += ts.step_status_problems(result, expectations, ["b0.status", "b1.status"])
    ts.report("reset_fit", problems, summary)


# ============================================================================
# Refused commands
# ============================================================================

SETTING_WRITES = [(ts.POINT_COUNT, 128), (ts.FRAMES_LOG2, 5), (ts.SETTLE, 9), (ts.FFT_SCALE, 0),
                  (ts.MODE, 1), (ts.WIN_ADDR, 0x3005), (ts.WIN_DATA, 0x155), (ts.GAIN_ADDR, 0x3007),
                  (ts.GAIN_RE, 0x100), (ts.GAIN_IM, 0x200)]


def build_refused_commands():
    case = new_case("refused_commands", 120, 2600, count=64, n=4)
    host = case.host
    host.settings(count=1536, tag="range")
    host.step(21, 0, False, "range.step")
    host.read(DSP, ts.SEQ_STATUS, "range.status")
    host.settings(count=3, tag="bad")
    host.step(0, 0, False, "bad.step")
    host.read(DSP, ts.SEQ_STATUS, "bad.status")
    host.settings(count=64, tag="good")
    host.step(0, 4, False, "s0")
    for address, value in SETTING_WRITES:
        host.write(DSP, address, value, "during.%x" % address)
    host.step(1, 4, False, "active.step")
    host.read(DSP, ts.SEQ_STATUS, "active.status")
    finish(host, "s0")
    for address, name in ((ts.POINT_COUNT, "count"), (ts.FRAMES_LOG2, "n"), (ts.SETTLE, "settle"),
                          (ts.FFT_SCALE, "scale"), (ts.MODE, "mode")):
        host.read(DSP, address, "readback." + name)
    host.step(1, 4, True, "s1")
    finish(host, "s1")
    host.settings(count=1536, tag="big")
    steps(host, 6, [0], "big")
    host.poll(DSP, ts.SLOT_BUSY, 1 << 6, 1 << 6, 100, "busy.poll")
    host.step(0, 6, False, "busy.step")
    host.read(DSP, ts.SEQ_STATUS, "busy.status")
    host.packets(packets_of(64 * 2) + packets_of(1536), 400, "sent")
    host.poll(DSP, ts.SLOT_BUSY, 1 << 6, 0, 100, "free.poll")
    steps(host, 6, [1], "again")
    host.packets(packets_of(64 * 2) + packets_of(1536) + packets_of(3072), 400, "sent.again")
    return case


def test_top_refused_commands():
    result = run("refused_commands")
    allowed = (r"^range\.step$", r"^bad\.step$", r"^during\.", r"^active\.step$", r"^busy\.step$")
    problems, summary, expectations, stream = ts.standard_checks(result, allowed)
    for tag, code in (("range", 2), ("bad", 4), ("active", 1), ("busy", 3)):
        status = result.one(tag + ".step")[8]
        value = read_value(result, tag + ".status")
        expect(problems, status == ts.REFUSED, "%s: STEP_CMD status %02x, expected refused" % (tag, status))
        expect(problems, value & ts.SEQ_REFUSED and (value >> 4) & 0xF == code,
               "%s: SEQ_STATUS %08x, expected refusal code %d" % (tag, value, code))
    for address, value in SETTING_WRITES:
        status = result.one("during.%x" % address)[8]
        expect(problems, status == ts.REFUSED, "write of %03x during a step: status %02x" % (address, status))
    for name, want in (("count", 64), ("n", 4), ("settle", 4), ("scale", 0x7FF), ("mode", 0)):
        have = read_value(result, "readback." + name)
        expect(problems, have == want, "%s reads %d after the refused writes, expected %d" % (name, have, want))
    accepted = [(setting[1], setting[2], setting[3]) for setting in result.settings]
    expect(problems, accepted == [(0, 4, 64), (1, 4, 64), (0, 6, 1536), (1, 6, 1536)],
           "accepted steps (index, slot, count) %s" % accepted)
    problems += ts.check_sweeps(result, stream, [(4, 0, 128), (6, 0, 1536), (6, 1, 3072)], expectations=expectations)
    problems += ts.step_status_problems(result, expectations, ["s0.status", "s1.status"])
    problems += ts.parity_problems(result, stream)
    ts.report("refused_commands", problems, summary)


# ============================================================================
# Calibration mode
# ============================================================================

def build_calibration():
    case = ts.Case("calibration", 130, 1800)
    for chain in range(2):
        # I/Q imbalance: x + b conj(x), so the cross products are not zero
        i, q = ts.channel_samples(case.rng, 0, tones(case), 6.0, period=N)
        x = i.astype(float) + 1j * q.astype(float)
        x = x + (0.06 - 0.03j) * np.conj(x)
        case.set_samples(chain, np.clip(np.round(x.real), -128, 127), np.clip(np.round(x.imag), -128, 127))
    case.gains = [ts.small_gains(case.rng), ts.small_gains(case.rng)]
    case.random_skew()
    host = case.host
    host.wait_us(2)
    case.bring_up(count=1536, n=4, cal=True)
    host.step(0, 8, False, "c0")
    finish(host, "c0")
    host.settings(cal=False, tag="p")
    host.step(1, 8, False, "p1")
    finish(host, "p1")
    host.settings(cal=True, tag="c")
    host.step(2, 8, True, "c2")
    finish(host, "c2")
    host.packets(packets_of(3 * 1536), 400, "sent")
    return case


def test_top_calibration():
    result = run("calibration")
    problems, summary, expectations, stream = ts.standard_checks(result)
    problems += ts.check_sweeps(result, stream, [(8, 0, 3 * 1536)], expectations=expectations)
    problems += ts.step_status_problems(result, expectations, status_tags(result))
    for chain in range(2):
        for _, record, dump, bad, _, words in expectations[chain].expected_words():
            cal = bool(int(words[0]) >> 34 & 1)
            expect(problems, cal == dump.step.cal, "chain %d step %d cal flag %d" % (chain, dump.step.index, cal))
            if dump.step.cal:
                negative = int(np.sum(dump.values < 0))
                expect(problems, negative > 0, "chain %d step %d: no negative cross product" % (chain, dump.step.index))
    ts.report("calibration", problems, summary)


# ============================================================================
# Ethernet stall and SRAM load
# ============================================================================

def build_stalls():
    case = new_case("stalls", 140, 3400, count=1536, n=4)
    host = case.host
    host.write(ETH, ts.TX_CTRL, 0, "tx.off")
    steps(host, 1, [0, 1], "a")
    steps(host, 2, [0, 1], "b")
    host.read(SRAM, ts.SWEEPS_DROPPED, "dropped")
    host.read(SRAM, ts.SLOT_STATE, "slot_state")
    host.mark("enable")
    host.write(ETH, ts.TX_CTRL, 1, "tx.on")
    steps(host, 3, [0, 1], "c")
    host.packets(2 * packets_of(3072), 600, "two")
    host.write(SRAM, ts.STREAM_REQ, 2, "request")
    host.packets(3 * packets_of(3072), 600, "three")
    host.read(SRAM, ts.SWEEPS_DROPPED, "dropped.end")
    return case


def test_top_stalls():
    result = run("stalls")
    enable = result.mark_time("enable")
    problems, summary, expectations, stream = ts.standard_checks(result)
    problems += ts.check_sweeps(result, stream, [(1, 0, 3072), (3, 0, 3072), (2, 0, 3072)], expectations=expectations)
    early = [packet for packet in result.packets if packet["time"] < enable]
    expect(problems, not early, "%d packets left while the transmitter was disabled" % len(early))
    expect(problems, read_value(result, "dropped") == 1,
           "SWEEPS_DROPPED %d while slot 1 was held, expected 1" % read_value(result, "dropped"))
    expect(problems, read_value(result, "slot_state") & 0xFFFF == 1 << 1,
           "SLOT_STATE %08x while held, expected slot 1 streaming" % read_value(result, "slot_state"))
    points = {}
    for sweep in stream.sweeps:
        for pol in (0, 1):
            for packet in [p for p in sweep["packets"] if p["pol"] == pol]:
                key = (sweep["slot"], sweep["sweep"], pol, packet["first"])
                points[key] = points.get(key, 0) + 1
    duplicated = [key for key, count in points.items() if count > 1]
    expect(problems, not duplicated, "packets sent twice: %s" % duplicated[:8])
    first = stream.sweeps[0]["packets"] if stream.sweeps else []
    if first:
        span = (first[0]["time"], first[-1]["time"])
        loaded = [time for time, address, word in result.writes
                  if (address >> 15) & 0xF == 3 and span[0] < time < span[1]]
        expect(problems, loaded, "no dump of slot 3 was written while slot 1 streamed")
        summary.append("%d SRAM writes of slot 3 while slot 1 streamed" % len(loaded))
    problems += ts.step_status_problems(result, expectations, status_tags(result))
    ts.report("stalls", problems, summary)


# ============================================================================
# 1PPS time base
# ============================================================================

SECOND_PS = ts.SCALED_SECOND_CYCLES * 8000
PPS_MISSING = (2, 3)
PPS_SECONDS = 6


def build_pps():
    # A scaled second of 0.5 ms. The first pulse comes 400 ms into it, two
    # pulses are left out later, and a one-step sweep completes in every
    # second at a different phase.
    case = new_case("pps", 150, 4200, count=64, n=4)
    case.plusargs.update({"pps_first": 4 * SECOND_PS // 10, "pps_period": SECOND_PS,
                          "pps_width": SECOND_PS // 10, "pps_missing": ",".join(map(str, PPS_MISSING)),
                          "pps_count": PPS_SECONDS + 2})
    host = case.host
    for second in range(1, PPS_SECONDS + 1):
        host.until_us(second * 1.07 * SECOND_PS / US)
        host.read(ETH, ts.TIME_STATE, "state.%d" % second)
        host.step(0, 9 + second % 2, True, "s%d" % second)
        finish(host, "s%d" % second)
    host.packets(2 * PPS_SECONDS, 600, "sent")
    return case


def test_top_pps():
    if not ts.scaled_time_base():
        pytest.fail("cannot run: ocm_top passes no CYCLES_PER_SECOND or PHY_RESET_CYCLES to ocm_eth, so the "
                    "time base counts real seconds (one takes about 9 h to simulate) and Verilator cannot "
                    "override a parameter two levels down (defparam with more than one dot)")
    result = run("pps")
    problems, summary, expectations, stream = ts.standard_checks(result)
    sweeps = [(9 + second % 2, (second - 1) // 2, 64) for second in range(1, PPS_SECONDS + 1)]
    problems += ts.check_sweeps(result, stream, sweeps, stamps=False, expectations=expectations)
    problems += ts.pps_problems(result, stream, SECOND_PS, 4 * SECOND_PS // 10, PPS_MISSING, PPS_SECONDS + 2)
    ts.report("pps", problems, summary)


# ============================================================================
# Sweep parity through a dsp reset
# ============================================================================
# A sweep completes in slot 4, the dsp domain alone is reset, and the next
# sweep of slot 4 runs. Its packets carry sweep number 1, so every point
# written in it must carry parity 1; a parity kept on the dsp side would
# restart at 0 with the reset.

def build_parity_dsp_reset():
    case = new_case("parity_dsp_reset", 160, 2600, count=256, n=4)
    host = case.host
    steps(host, 4, [0, 1], "a")
    host.packets(packets_of(512), 300, "sent.a")
    host.mark("reset")
    host.write(ts.CTL, ts.SOFT_RESET, 1, "reset.set")
    host.write(ts.CTL, ts.SOFT_RESET, 0, "reset.clear")
    host.poll(ts.CTL, ts.RESET_STATE, 0xF, 0, 100, "reset.released")
    host.poll(DSP, ts.SEQ_STATUS, ts.SEQ_X_READY | ts.SEQ_Y_READY, ts.SEQ_X_READY | ts.SEQ_Y_READY,
              ts.READY_TIMEOUT_US, "after.ready")
    host.settings(count=256, tag="again")
    steps(host, 4, [0, 1], "b")
    host.packets(2 * packets_of(512), 300, "sent.b")
    return case


def test_top_parity_dsp_reset():
    result = run("parity_dsp_reset")
    reset = result.mark_time("reset")
    problems, summary, expectations, stream = ts.standard_checks(result)
    problems += ts.check_sweeps(result, stream, [(4, 0, 512), (4, 1, 512)], expectations=expectations)
    problems += ts.step_status_problems(result, expectations, status_tags(result))
    problems += ts.parity_problems(result, stream)
    expect(problems, any(time > reset for time, domain, level in result.resets if domain == "dsp" and level),
           "no dsp reset after the first sweep")
    later = [word for time, address, word in result.writes if time > reset and (address >> 15) & 0xF == 4]
    expect(problems, later and all(word >> 35 & 1 for word in later),
           "%d of %d SRAM writes of slot 4 after the dsp reset without parity 1"
           % (sum(1 for word in later if not word >> 35 & 1), len(later)))
    summary.append("%d SRAM writes of sweep 1 of slot 4 after the dsp reset" % len(later))
    ts.report("parity_dsp_reset", problems, summary)


def test_top_parity_check_rejects_reset_parity():
    # The parity check on a record of the old rule: a parity kept by the
    # sequencer restarts at 0 after a dsp reset, while the stitcher numbers
    # the sweep 1
    # Point 0 is written in both sweeps, point 1 in the first only
    class Record:
        sweeps = [(100 * US, 4)]
        writes = [(50 * US, (4 << 15) | 0, 0), (50 * US, (4 << 15) | 1, 0), (200 * US, (4 << 15) | 0, 0)]

        def reset_windows(self, domain):
            return [(0, 1 * US)]

    class Stream:
        sweeps = [dict(slot=4, sweep=1, time=300 * US, words={0: {0: 0, 1: 0}, 1: {}})]

    problems = ts.parity_problems(Record(), Stream())
    assert any("parity 0, slot 4 has completed 1 sweeps" in text for text in problems), problems
    assert any("slot 4 sweep 1: 1 streamed points with parity 0" in text for text in problems), problems
    assert not any("earlier sweep" in text for text in problems), problems
    Record.writes[2] = (200 * US, (4 << 15) | 0, 1 << 35)
    Stream.sweeps[0]["words"][0][0] = 1 << 35
    assert not ts.parity_problems(Record(), Stream())
    Stream.sweeps[0]["words"][0][1] = 1 << 35
    assert any("1 points left from an earlier sweep" in text for text in ts.parity_problems(Record(), Stream()))


# ============================================================================
# Status packets
# ============================================================================
# Status packets every scaled second (0.5 ms). Before them Y retrains once,
# a one-step sweep completes and a step command is refused, so SEQ_STATUS,
# X_CAPTURE and Y_CAPTURE hold values that tell their fields apart. The
# state then stays still for two seconds, and every status packet sent in
# that time must equal the registers read in it.

STATUS_FIELDS = ("SEQ_STATUS", "X_CAPTURE", "Y_CAPTURE", "SWEEPS_DROPPED", "LOCK and RESET_STATE", "TIME_STATE")


def build_status_packets():
    case = new_case("status_packets", 170, 3600, count=64, n=4)
    host = case.host
    host.write(ETH, ts.TX_CTRL, 3, "tx.status")
    host.adc(1, "stop", 3000)
    host.wait_us(40)
    host.poll(DSP, ts.SEQ_STATUS, ts.SEQ_Y_READY, ts.SEQ_Y_READY, ts.READY_TIMEOUT_US, "y_ready")
    host.step(0, 5, True, "s0")
    host.irq(2000, "s0.irq")
    host.settings(count=3, tag="bad")
    host.step(0, 5, False, "bad.step")
    host.packets(packets_of(64), 300, "sent")
    host.mark("still")
    host.wait_us(300)
    for name, domain, address in (("seq_status", DSP, ts.SEQ_STATUS), ("x_capture", DSP, ts.X_CAPTURE),
                                  ("y_capture", DSP, ts.Y_CAPTURE), ("dropped", SRAM, ts.SWEEPS_DROPPED),
                                  ("lock", ts.CTL, ts.LOCK), ("reset_state", ts.CTL, ts.RESET_STATE),
                                  ("time_state", ETH, ts.TIME_STATE)):
        host.read(domain, address, "regs." + name)
    host.wait_us(900)
    host.mark("end")
    return case


def test_top_status_packets():
    if not ts.scaled_time_base():
        pytest.fail("cannot run: ocm_top passes no CYCLES_PER_SECOND to ocm_eth, so a status packet takes a "
                    "real second")
    result = run("status_packets")
    still, end = result.mark_time("still"), result.mark_time("end")
    retrain = result.mark_time("adc1_stop")
    problems, summary, expectations, stream = ts.standard_checks(result, (r"^bad\.step$",),
                                                                 disturbed=[(1, retrain, retrain + 10 * US)])
    problems += ts.check_sweeps(result, stream, [(5, 0, 64)], expectations=expectations)
    regs = {name: read_value(result, "regs." + name) for name in
            ("seq_status", "x_capture", "y_capture", "dropped", "lock", "reset_state", "time_state")}
    want = (regs["seq_status"], regs["x_capture"], regs["y_capture"], regs["dropped"],
            ((regs["lock"] & 0xFFFF) << 16) | (regs["reset_state"] & 0xF), regs["time_state"])
    expect(problems, regs["seq_status"] & ts.SEQ_DONE and regs["seq_status"] & ts.SEQ_REFUSED
           and (regs["seq_status"] >> 4) & 0xF == 4, "SEQ_STATUS %08x, expected done and refusal code 4"
           % regs["seq_status"])
    expect(problems, (regs["y_capture"] >> 8) & 0xFF == 2 and regs["y_capture"] >> 16 >= 1
           and (regs["x_capture"] >> 8) & 0xFF == 1, "X_CAPTURE %08x Y_CAPTURE %08x, expected a Y retrain"
           % (regs["x_capture"], regs["y_capture"]))
    status = [packet for packet in stream.parsed if packet.get("kind") == ts.TYPE_STATUS]
    expect(problems, status, "no status packet")
    for packet in status:
        expect(problems, packet["length"] == 40 and "status" in packet,
               "status packet at %.3f us of %d bytes" % (packet["time"] / US, packet["length"]))
    quiet = [packet for packet in status if still + 50 * US < packet["time"] < end]
    expect(problems, len(quiet) >= 2, "%d status packets in the still period, expected 2" % len(quiet))
    for packet in quiet:
        for name, have, value in zip(STATUS_FIELDS, packet.get("status", ()), want):
            expect(problems, have == value, "status packet at %.3f us: %s %08x, the register reads %08x"
                   % (packet["time"] / US, name, have, value))
    seconds = [packet["seconds"] for packet in status]
    expect(problems, all(b == a + 1 for a, b in zip(seconds, seconds[1:])),
           "status packet seconds %s, expected one packet a second" % seconds)
    gaps = [(b["time"] - a["time"]) / ts.second_ps() for a, b in zip(status, status[1:])]
    expect(problems, all(0.98 < gap < 1.02 for gap in gaps), "status packets %s seconds apart" % gaps)
    summary.append("%d status packets, %d in the still period; registers %s"
                   % (len(status), len(quiet), " ".join("%08x" % value for value in want)))
    ts.report("status_packets", problems, summary)


# ============================================================================
# Frames cut by spi_cs_n
# ============================================================================
# A write whose chip select rises before byte 6 completes (bit 56) issues
# nothing; one cut later has issued its write and loses only the status
# byte. Both the ctl block and a bridged block are written.

CUTS = [(ts.CTL, ts.SCRATCH, 40, False), (ts.CTL, ts.SCRATCH, 55, False), (ts.CTL, ts.SCRATCH, 56, True),
        (ts.CTL, ts.SCRATCH, 64, True), (DSP, ts.POINT_COUNT, 48, False), (DSP, ts.POINT_COUNT, 60, True),
        (DSP, ts.SETTLE, 8, False), (DSP, ts.SETTLE, 71, True)]


def build_spi_cut():
    case = ts.Case("spi_cut", 180, 1200)
    for chain in range(2):
        periodic(case, chain, tones(case))
    host = case.host
    host.wait_us(2)
    host.poll(ts.CTL, ts.RESET_STATE, 0xF, 0, 100, "up.resets")
    values = {}
    for number, (domain, address, bits, issued) in enumerate(CUTS):
        before = values.get((domain, address), 0x10 + number)
        if (domain, address) not in values:
            host.write(domain, address, before, "set.%d" % number)
        value = 0x20 + number
        host.cut(bits, 1, domain, address, value, "cut.%d" % number)
        host.read(domain, address, "read.%d" % number)
        values[(domain, address)] = value if issued else before
    return case


def test_top_spi_cut():
    result = run("spi_cut")
    # a cut frame loses its status byte, tag included
    problems = [text for text in ts.spi_problems(result) if not text.startswith("SPI cut.")]
    values = {}
    for number, (domain, address, bits, issued) in enumerate(CUTS):
        before = values.get((domain, address), 0x10 + number)
        want = 0x20 + number if issued else before
        have = read_value(result, "read.%d" % number)
        expect(problems, have == want, "%d:%03x cut after %d bits: reads %x, expected %x (%s)"
               % (domain, address, bits, have, want, "write issued" if issued else "nothing issued"))
        values[(domain, address)] = want
    cut_status = [result.one("cut.%d" % number)[8] for number in range(len(CUTS))]
    ts.report("spi_cut", problems, ["status bytes of the cut frames %s" % " ".join("%02x" % s for s in cut_status)])


# ============================================================================
# Sweep dropped during an eth reset
# ============================================================================
# A sweep that completes while eth is held in reset is counted in
# SWEEPS_DROPPED, raises the sweep-dropped interrupt flag, sends no packet
# and stays readable with STREAM_REQ after the release.

def build_eth_reset_drop():
    case = new_case("eth_reset_drop", 175, 2200, count=256, n=4)
    host = case.host
    host.write(ts.CTL, ts.SOFT_RESET, 1 << 2, "eth.hold")
    host.mark("held")
    host.read(ts.CTL, ts.RESET_STATE, "state.held")
    host.step(0, 3, True, "s0")
    finish(host, "s0")
    host.read(SRAM, ts.SWEEPS_DROPPED, "dropped.during")
    host.read(SRAM, ts.SLOT_STATE, "slot_state.during")
    host.read(ts.CTL, ts.IRQ_STATUS, "irq.during")
    host.write(ts.CTL, ts.SOFT_RESET, 0, "eth.release")
    host.poll(ts.CTL, ts.RESET_STATE, 0xF, 0, 100, "released")
    host.mark("released")
    host.wait_us(40)
    host.write(SRAM, ts.STREAM_REQ, 3, "request")
    host.packets(packets_of(512), 300, "sent")
    host.read(SRAM, ts.SWEEPS_DROPPED, "dropped.after")
    return case


def test_top_eth_reset_drop():
    result = run("eth_reset_drop")
    held, released = result.mark_time("held"), result.mark_time("released")
    windows = [(start, end) for start, end in result.reset_windows("eth") if start > 0 and end]
    problems, summary, expectations, stream = ts.standard_checks(result, eth_starts=[end for _, end in windows],
                                                                 cut_frames=windows)
    problems += ts.check_sweeps(result, stream, [(3, 0, 512 // 2)], stamps=False, expectations=expectations)
    problems += ts.step_status_problems(result, expectations, ["s0.status"])
    expect(problems, read_value(result, "state.held") & 0x4, "RESET_STATE %x while eth was held"
           % read_value(result, "state.held"))
    completions = [time for time, slot in result.sweeps if slot == 3]
    expect(problems, completions and all(held < time < released for time in completions),
           "slot 3 completions at %s us, expected inside the eth reset" % [time / US for time in completions])
    expect(problems, read_value(result, "dropped.during") == 1,
           "SWEEPS_DROPPED %d after a sweep completed in the eth reset, expected 1"
           % read_value(result, "dropped.during"))
    expect(problems, read_value(result, "slot_state.during") & 0xFFFF == 0,
           "SLOT_STATE %08x, the dropped sweep is streaming" % read_value(result, "slot_state.during"))
    expect(problems, read_value(result, "irq.during") & 2, "IRQ_STATUS %x without the sweep-dropped flag"
           % read_value(result, "irq.during"))
    early = [packet for packet in result.packets if packet["time"] < released]
    expect(problems, not early, "%d packets before the eth release" % len(early))
    expect(problems, read_value(result, "dropped.after") == 1, "SWEEPS_DROPPED %d after the request"
           % read_value(result, "dropped.after"))
    ts.report("eth_reset_drop", problems, summary)


# ============================================================================
# Window and gains loaded over SPI
# ============================================================================
# A part of the X window and gains is loaded over SPI in CI. The whole X
# window (4,096 coefficients) and all 2,048 X gains over SPI take 8,194
# frames, about 122 ms of board time, and run only with `make test-long`.

def build_spi_loads(name, seed, whole):
    indices = np.arange(4096) if whole else np.arange(1024, 1088)
    bins = np.arange(2048) if whole else np.arange(100, 132)
    frames = len(indices) + 2 * len(bins) + 2
    case = ts.Case(name, seed, 2000 + int(frames * 15))
    for chain in range(2):
        periodic(case, chain, tones(case))
    case.gains = [ts.small_gains(case.rng), ts.small_gains(case.rng)]
    case.random_skew()
    case.host.wait_us(2)
    case.bring_up(count=1536, n=4, spi_load=(0, indices, bins, whole))
    steps(case.host, 11, [0], "s")
    case.host.packets(packets_of(1536), 300, "sent")
    return case


def check_spi_loads(name, whole):
    result = run(name)
    problems, summary, expectations, stream = ts.standard_checks(result)
    problems += ts.check_sweeps(result, stream, [(11, 0, 1536)], expectations=expectations)
    problems += ts.step_status_problems(result, expectations, status_tags(result))
    loads = [tag for tag in ("load.win_data", "load.gain_re", "load.gain_im")]
    counts = [len(result.spi_by_tag(tag)) for tag in loads]
    want = [4096, 2048, 2048] if whole else [64, 32, 32]
    expect(problems, counts == want, "SPI writes %s, expected %s" % (counts, want))
    forced = [entry for entry in result.loads if entry[1] in ("window", "gains") and entry[2] & 1]
    expect(problems, not whole or not forced, "X memories forced in the whole SPI load: %s" % forced)
    frames = result.spi_by_tag("load.win_data") + result.spi_by_tag("load.gain_im")
    if frames:
        span = (max(entry[1] for entry in frames) - min(entry[0] for entry in frames)) / US
        summary.append("SPI load of %d frames took %.0f us of board time" % (sum(counts) + 2, span))
    ts.report(name, problems, summary)


def test_top_spi_loads():
    check_spi_loads("spi_loads", False)


@pytest.mark.long
def test_top_spi_loads_full():
    check_spi_loads("spi_loads_full", True)


BUILDERS = {
    "normal_sweep": build_normal_sweep,
    "adc_clock_offset": build_adc_clock_offset,
    "clock_stop_x": build_clock_stop_x,
    "clock_glitch_x": build_clock_glitch_x,
    "reset_dsp": lambda: build_reset(DSP),
    "reset_sram": lambda: build_reset(SRAM),
    "reset_eth": lambda: build_reset(ETH),
    "reset_fit": lambda: build_reset(FIT),
    "refused_commands": build_refused_commands,
    "calibration": build_calibration,
    "stalls": build_stalls,
    "pps": build_pps,
    "parity_dsp_reset": build_parity_dsp_reset,
    "status_packets": build_status_packets,
    "spi_cut": build_spi_cut,
    "eth_reset_drop": build_eth_reset_drop,
    "spi_loads": lambda: build_spi_loads("spi_loads", 190, False),
    "spi_loads_full": lambda: build_spi_loads("spi_loads_full", 191, True),
}


# ============================================================================
# Board models alone
# ============================================================================

def ethernet_frame(rng, payload, udp_sum=True, ip_break=False, udp_break=False, crc_break=False,
                   ether_type=0x0800):
    import struct
    import zlib

    def fold(total):
        while total >> 16:
            total = (total & 0xFFFF) + (total >> 16)
        return total

    def sum16(data):
        if len(data) % 2:
            data = data + b"\0"
        return sum(struct.unpack(">%dH" % (len(data) // 2), data))

    source, destination = 0x0A000001, 0x0A000002
    udp_length = 8 + len(payload)
    udp = struct.pack(">HHHH", 1234, 5678, udp_length, 0) + payload
    pseudo = struct.pack(">IIHH", source, destination, 17, udp_length)
    checksum = (~fold(sum16(pseudo) + sum16(udp))) & 0xFFFF or 0xFFFF
    if not udp_sum:
        checksum = 0
    elif udp_break:
        checksum ^= 0x0101
    udp = udp[:6] + struct.pack(">H", checksum) + udp[8:]
    header = struct.pack(">BBHHHBBHII", 0x45, 0, 20 + udp_length, 7, 0x4000, 64, 17, 0, source, destination)
    header_sum = (~fold(sum16(header))) & 0xFFFF
    if ip_break:
        header_sum ^= 0x0010
    header = header[:10] + struct.pack(">H", header_sum) + header[12:]
    frame = bytes.fromhex("001122334455") + bytes.fromhex("66778899aabb") + struct.pack(">H", ether_type)
    frame += header + udp
    frame += bytes(max(0, 60 - len(frame)))
    crc = zlib.crc32(frame) ^ (0x5A if crc_break else 0)
    return bytes([0x55] * 7 + [0xD5]) + frame + struct.pack("<I", crc)


def test_top_models():
    rng = np.random.default_rng(7)
    folder = ts.rtlsim.BUILD / "top" / "models"
    folder.mkdir(parents=True, exist_ok=True)
    payloads = [bytes(rng.integers(0, 256, 50, dtype=np.uint8)), bytes(rng.integers(0, 256, 333, dtype=np.uint8)),
                b"\x00" * 4]
    frames = [
        (ethernet_frame(rng, payloads[0]), -1, ("U", payloads[0])),
        (ethernet_frame(rng, payloads[1]), -1, ("U", payloads[1])),
        (ethernet_frame(rng, payloads[2]), -1, ("U", payloads[2])),
        (ethernet_frame(rng, payloads[0], crc_break=True), -1, ("B", "CRC")),
        (ethernet_frame(rng, payloads[0], ip_break=True), -1, ("B", "IP header checksum")),
        (ethernet_frame(rng, payloads[1], udp_break=True), -1, ("B", "UDP checksum")),
        (ethernet_frame(rng, payloads[0], udp_sum=False), -1, ("B", "UDP checksum missing")),
        (ethernet_frame(rng, payloads[0], ether_type=0x0806), -1, ("N", "0806")),
        (ethernet_frame(rng, payloads[0]), 30, ("B", "TX_ER asserted")),
        (ethernet_frame(rng, payloads[0])[:40], -1, ("B", "runt")),
    ]
    lines = []
    for frame, error, _ in frames:
        lines.append("F %d %s E" % (error, " ".join("%02x" % byte for byte in frame)))
    (folder / "frames.txt").write_text("\n".join(lines) + "\n")
    files = [ts.ROOT / "tb" / "top" / name for name in ("tb_top_models.sv", "spi_host.sv", "sram_model.sv",
                                                         "rgmii_receiver.sv", "pps_source.sv")]
    for path in files:
        if not path.is_file():
            pytest.fail("testbench file missing: %s" % path)
    binary = ts.rtlsim.build_verilator("top/models", "tb_top_models", files)
    done = ts.rtlsim.run(binary, {"FRAMES": folder / "frames.txt", "PACKETS": folder / "packets.txt",
                                  "pps_first": 1_000_000_000, "pps_period": 3_000_000_000,
                                  "pps_width": 100_000_000, "pps_missing": "1", "pps_count": 3})
    problems = []
    expect(problems, int(done["errors"]) == 0 and int(done["checks"]) >= 12,
           "model checks: %s of %s failed" % (done["errors"], done["checks"]))
    expect(problems, done["pps"] == "1000000000,7000000000", "1PPS edges at %s ps" % done["pps"])
    got = [line.split() for line in (folder / "packets.txt").read_text().splitlines() if line.strip()]
    expect(problems, len(got) == len(frames), "%d receiver lines for %d frames" % (len(got), len(frames)))
    for number, ((frame, error, (kind, detail)), fields) in enumerate(zip(frames, got)):
        if fields[0] != kind:
            problems.append("frame %d: receiver line %s, expected kind %s" % (number, " ".join(fields)[:80], kind))
        elif kind == "U":
            expect(problems, fields[3:9] == ["001122334455", "66778899aabb", "0a000001", "0a000002", "04d2", "162e"],
                   "frame %d: header fields %s" % (number, fields[3:9]))
            payload = bytes.fromhex(fields[12]) if len(fields) > 12 else b""
            expect(problems, payload == detail, "frame %d: payload of %d bytes differs" % (number, len(payload)))
        elif kind == "B":
            expect(problems, detail in " ".join(fields[2:]), "frame %d: reason %s, expected %s"
                   % (number, " ".join(fields[2:]), detail))
        else:
            expect(problems, fields[2] == detail, "frame %d: type %s" % (number, fields[2]))
    ts.report("models", problems, ["%s checks in the model testbench, %d frames" % (done["checks"], len(frames))])
