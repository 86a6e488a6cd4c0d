# ============================================================================
# test_top_meetings.py  Lane trims written during a step, top level
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import top_support as ts  # noqa: E402
from top_support import CTL, DSP  # noqa: E402
from test_top import expect, read_value  # noqa: E402

X_TRIM, Y_TRIM = 0x028, 0x038
TRIMS = ((X_TRIM + 0, 0x05), (Y_TRIM + 7, 0x7E))


def build_trims_in_step():
    case = ts.Case("trims_in_step", 811, 1500)
    for chain in range(2):
        i, q = ts.channel_samples(case.rng, 0, [(100.0, 20.0)], 4.0, period=ts.N)
        case.set_samples(chain, i, q)
    host = case.host
    host.wait_us(2)
    host.poll(CTL, ts.RESET_STATE, 0xF, 0, 100, "up.resets")
    host.write(CTL, ts.IRQ_ENABLE, 1, "up.irq_enable")
    host.poll(DSP, ts.SEQ_STATUS, ts.SEQ_X_READY | ts.SEQ_Y_READY, ts.SEQ_X_READY | ts.SEQ_Y_READY,
              ts.READY_TIMEOUT_US, "up.ready")
    host.read(DSP, ts.X_CAPTURE, "capture.x_before")
    host.read(DSP, ts.Y_CAPTURE, "capture.y_before")

    host.step(0, 9, False, "step")
    host.read(DSP, ts.SEQ_STATUS, "step.active")
    for address, value in TRIMS:
        host.write(DSP, address, value, "trim.%03x" % address)
        host.read(DSP, address, "trim.%03x.read" % address)
    host.read(DSP, ts.SEQ_STATUS, "step.still_active")
    host.finish_step("step")

    host.read(DSP, ts.X_CAPTURE, "capture.x_after")
    host.read(DSP, ts.Y_CAPTURE, "capture.y_after")
    case.folder.mkdir(parents=True, exist_ok=True)
    return case


BUILDERS = {"trims_in_step": build_trims_in_step}
start_cases = ts.case_starter()
run = ts.case_runner(__name__)


def test_top_trims_in_step():
    # Trims written while a step is active are accepted and read back at
    # once. The captures are not restarted by them, so the step completes
    # on the same epochs with no capture fault.
    result = run("trims_in_step")
    problems = []
    for start, end, tag, write, domain, address, wdata, rdata, status in result.spi:
        expect(problems, status == ts.DONE, "%s: status %02x" % (tag, status))
    for time, tag in result.polls_timed_out:
        problems.append("%s timed out at %.3f us" % (tag, time / ts.US))
    for tag in ("step.active", "step.still_active"):
        expect(problems, read_value(result, tag) & ts.SEQ_ACTIVE, "%s: SEQ_STATUS %08x" % (tag, read_value(result, tag)))
    for address, value in TRIMS:
        got = read_value(result, "trim.%03x.read" % address)
        expect(problems, got == value, "trim %03x read %02x, written %02x" % (address, got, value))
    status = read_value(result, "step.status")
    expect(problems, status & ts.SEQ_DONE and not status & (ts.SEQ_LOST | ts.SEQ_X_BAD | ts.SEQ_Y_BAD),
           "SEQ_STATUS %08x after the step" % status)
    for chain in "xy":
        before = read_value(result, "capture.%s_before" % chain)
        after = read_value(result, "capture.%s_after" % chain)
        expect(problems, before == after and before & 1,
               "%s capture %08x before the trims, %08x after the step" % (chain.upper(), before, after))
    ts.report("trims_in_step", problems, ["SEQ_STATUS %08x, X_CAPTURE %08x" % (
        status, read_value(result, "capture.x_after"))])
