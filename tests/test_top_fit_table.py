# ============================================================================
# test_top_fit_table.py  FIT_REQ in the cycle of a sweep table write
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import test_top as tt  # noqa: E402
import top_support as ts  # noqa: E402
from top_support import DSP, SRAM, FIT, US  # noqa: E402

FIT_CTRL, FITS_SKIPPED = 0x006, 0x008
FIT_STATUS, FIT_COUNT, FIT_RESULT = 0x000, 0x001, 0x040
FIT_ACTIVE, FIT_HELD = 1, 2
NAN_WORD = 0x7FC00000


start_cases = ts.case_starter()
run = ts.case_runner(__name__)


# ============================================================================
# Request one cycle after a completion
# ============================================================================
# Slot 5 is swept and streamed with 64 points, then swept again with 128
# points with streaming off and FIT_CTRL [0] clear. The testbench forces
# FIT_REQ for slot 5 into the sram_clk cycle after the second sweep
# completes, in which the slot's sweep table entry is written. The X clock
# stops during the second sweep, so every one of its points is excluded
# and the fit ends at once. A fit of the new entry reports the second
# sweep's number and 128 excluded points, one of the old entry the first
# sweep's number and 64.

SLOT = 5
FIRST_COUNT = 64
SECOND_COUNT = 128


def build_fit_table():
    case = tt.new_case("fit_table", 170, 3000, count=FIRST_COUNT, n=5)
    host = case.host
    tt.steps(host, SLOT, [0], "a")
    host.packets(tt.packets_of(FIRST_COUNT), 300, "a.sent")

    host.write(SRAM, ts.STREAM_CTRL, 0, "stream.off")
    host.write(DSP, ts.POINT_COUNT, SECOND_COUNT, "b.count")
    host.add("request_after", SLOT, "request")
    host.step(0, SLOT, True, "b0")
    host.wait_us(150)
    host.mark("stop")
    host.adc(0, "stop", 20_000)
    tt.finish(host, "b0")

    host.poll(FIT, FIT_STATUS, FIT_ACTIVE | FIT_HELD, FIT_HELD, 1000, "fit.done")
    for word in range(ts.FIT_WORDS):
        host.read(FIT, FIT_RESULT + word, "fit.result%d" % word)
    host.read(FIT, FIT_COUNT, "fit.count")
    host.packets(tt.packets_of(FIRST_COUNT) + 1, 300, "fit.sent")
    host.read(SRAM, FITS_SKIPPED, "skipped")
    host.read(SRAM, FIT_CTRL, "fit_ctrl")
    return case


def test_top_fit_table():
    result = run("fit_table")
    stop = result.mark_time("stop")
    problems, summary, expectations, stream = ts.standard_checks(result, disturbed=[(0, stop, stop + 30 * US)])
    problems += ts.check_sweeps(result, stream, [(SLOT, 0, FIRST_COUNT)], expectations=expectations)
    first = [sweep["sweep"] for sweep in stream.sweeps if sweep["slot"] == SLOT]
    number = (first[0] + 1) & 0xFFFF if first else None

    marks = {name: value for _, name, value in result.marks}
    tt.expect(problems, marks.get("request.completed") == 1,
              "FIT_REQ forced in a cycle with the completion flag at %s, expected the cycle after the completion"
              % marks.get("request.completed"))
    tt.expect(problems, marks.get("request.refused") == 0, "the forced FIT_REQ was refused")
    tt.expect(problems, tt.read_value(result, "fit_ctrl") & 1 == 0, "FIT_CTRL [0] set")

    bad = [address for address, word in result.sram.items()
           if address >> 15 == SLOT and address & 0x7FFF < SECOND_COUNT and not word >> 32 & 1]
    tt.expect(problems, not bad, "%d X points of the second sweep without the bad flag" % len(bad))

    packets = [parsed for parsed in stream.parsed if parsed.get("kind") == ts.TYPE_FIT]
    registers = [tt.read_value(result, "fit.result%d" % word) for word in range(ts.FIT_WORDS)]
    tt.expect(problems, len(packets) == 1, "%d fit result packets, expected 1" % len(packets))
    if packets:
        words = packets[0]["words"]
        slot, sweep = (words[0] >> 24) & 0xF, words[0] & 0xFFFF
        tt.expect(problems, slot == SLOT and sweep == number,
                  "fit packet of slot %d sweep %d, expected slot %d sweep %s" % (slot, sweep, SLOT, number))
        tt.expect(problems, words[2] == SECOND_COUNT and words[3] == 0,
                  "fit packet: %d points excluded and %d with overflow, expected %d and 0"
                  % (words[2], words[3], SECOND_COUNT))
        tt.expect(problems, words[12] == NAN_WORD, "fit packet: imbalance %08x in an invalid result, expected %08x"
                  % (words[12], NAN_WORD))
        tt.expect(problems, words == registers, "packet words differ from FIT_RESULT")
        summary.append("fit packet: slot %d sweep %d (first sweep %s), valid %d, reason %02x, %d excluded"
                       % (slot, sweep, first[0] if first else "-", (words[0] >> 16) & 1, words[1] & 0xFF,
                          words[2]))
    tt.expect(problems, tt.read_value(result, "fit.count") == 1,
              "FIT_COUNT %d, expected 1" % tt.read_value(result, "fit.count"))
    tt.expect(problems, tt.read_value(result, "skipped") == 0, "FITS_SKIPPED %d" % tt.read_value(result, "skipped"))
    summary.append("%.0f s to simulate %s us" % (result.wall_seconds, result.done["time_us"]))
    ts.report("fit_table", problems, summary)


BUILDERS = {"fit_table": build_fit_table}
