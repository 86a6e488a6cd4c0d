# ============================================================================
# test_top_fit.py  Top-level fit cases against the float32 fit model
# ============================================================================

import os
import struct
import sys
from types import SimpleNamespace

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import test_top as tt  # noqa: E402
import test_unit_fit as unit  # noqa: E402
import test_unit_fit_imbalance as imbalance  # noqa: E402
import top_support as ts  # noqa: E402
from model.channel import Channel, Plan, generate  # noqa: E402
from model.fit_model import Sweep, fit  # noqa: E402
from top_support import DSP, SRAM, FIT, US  # noqa: E402

# Fit registers
FIT_CTRL, FIT_REQ, FITS_SKIPPED = 0x006, 0x007, 0x008
FIT_STATUS, FIT_COUNT, FIT_LO_START, FIT_LO_SPACING, FIT_RESULT = 0x000, 0x001, 0x010, 0x020, 0x040
FIT_ACTIVE, FIT_HELD = 1, 2

# A fit takes about 90 fit_clk cycles a point and pass over 16 passes, and
# the top level simulates about 30 us a second, so the chains sweep one step
# of 768 points, the fewest that give the first guess 64 points in each
# outer tenth of the span. The host gives the fit this LO plan for it.
COUNT = 768
STEPS = 1
CHAIN_PLAN = Plan(start=-12.5, spacing=0.25, steps=STEPS, count=COUNT)

# The synthetic channel loaded by the backdoor is scaled to those points: a
# span of 90 MHz and a channel 30 MHz wide
SYNTHETIC = Channel(symbol_rate=0.03, roll_off=0.3, offset=0.0005, osnr=18.0, power=2e8, imbalance=0.3)
SYNTHETIC_PLAN = Plan(start=0.0, spacing=0.25, steps=STEPS, count=COUNT)

FIT_TIMEOUT_US = 40_000
LIMIT_US = 60_000


# ============================================================================
# Parallel start
# ============================================================================

start_cases = ts.case_starter("test_top_fit_")
run = ts.case_runner(__name__)


# ============================================================================
# Stimulus
# ============================================================================

def write_lo(host, slot, plan, tag):
    host.write(FIT, FIT_LO_START + slot, unit.float_word(plan.start), tag + ".lo_start")
    host.write(FIT, FIT_LO_SPACING + slot, unit.float_word(plan.spacing), tag + ".lo_spacing")


def read_results(host, tag):
    for word in range(ts.FIT_WORDS):
        host.read(FIT, FIT_RESULT + word, "%s.result%d" % (tag, word))
    host.read(FIT, FIT_STATUS, tag + ".status")
    host.read(FIT, FIT_COUNT, tag + ".count")


def synthetic_sweep(case, slot):
    # Writes the backdoor file of a synthetic channel in the slot and
    # returns its sweep
    sweep = generate(SYNTHETIC, np.random.default_rng(case.rng.integers(1 << 30)), plan=SYNTHETIC_PLAN)
    words = unit.sweep_words(sweep)
    lines = []
    for pol in (0, 1):
        for point, word in enumerate(words[pol].tolist()):
            lines.append("%05x %09x" % ((pol << 19) | (slot << 15) | point, word))
    case.folder.mkdir(parents=True, exist_ok=True)
    (case.folder / "synthetic.txt").write_text("\n".join(lines) + "\n")
    case.synthetic = sweep
    return sweep


def chain_sweep(case, slot, prefix):
    # Both ADC clocks stop once the sweep is written and stay stopped, which
    # makes the simulation of a fit about five times faster; no step follows
    host = case.host
    tt.steps(host, slot, list(range(STEPS)), prefix)
    host.mark("adc_stop")
    for chain in range(2):
        host.adc(chain, "stop", 2 * LIMIT_US * 1000)
    host.packets(tt.packets_of(STEPS * COUNT), 800, prefix + ".sent")
    host.poll(SRAM, ts.SLOT_STATE, 0xFFFFFFFF, 0, FIT_TIMEOUT_US, prefix + ".idle")


def build_fit_sweep():
    # The chains sweep slot 2 with FIT_CTRL set, and the fit of that sweep
    # is sent and held; then a synthetic channel replaces the sweep and
    # FIT_REQ fits it, while a step command to the slot and a second
    # request are refused
    case = tt.new_case("fit_sweep", 160, LIMIT_US, count=COUNT, n=4)
    slot = 2
    synthetic_sweep(case, slot)
    host = case.host
    write_lo(host, slot, CHAIN_PLAN, "auto")
    host.write(SRAM, FIT_CTRL, 1, "auto.on")
    chain_sweep(case, slot, "a")
    host.poll(FIT, FIT_STATUS, FIT_ACTIVE | FIT_HELD, FIT_HELD, FIT_TIMEOUT_US, "auto.done")
    read_results(host, "auto")
    host.write(SRAM, FIT_CTRL, 0, "auto.off")

    host.mark("load")
    host.load(case.folder / "synthetic.txt")
    write_lo(host, slot, SYNTHETIC_PLAN, "request")
    host.mark("request")
    host.write(SRAM, FIT_REQ, slot, "request")
    host.read(SRAM, ts.SLOT_STATE, "request.state")
    host.step(0, slot, False, "busy.step")
    host.read(DSP, ts.SEQ_STATUS, "busy.status")
    host.write(SRAM, FIT_REQ, slot, "busy.request")
    host.read(SRAM, ts.SLOT_STATE, "busy.state")
    host.poll(FIT, FIT_STATUS, FIT_ACTIVE, 0, FIT_TIMEOUT_US, "request.done")
    host.packets(tt.packets_of(STEPS * COUNT) + 2, 400, "request.sent")
    read_results(host, "request")
    host.read(SRAM, ts.SLOT_STATE, "request.state_after")
    host.read(SRAM, FITS_SKIPPED, "skipped")
    return case


def build_fit_reset():
    # A fit reset alone about 3 ms into a fit of about 15 ms, with a read of
    # FIT_STATUS in the first cycle after it, then the same fit again
    case = tt.new_case("fit_reset", 161, LIMIT_US, count=COUNT, n=4)
    slot = 3
    synthetic_sweep(case, slot)
    host = case.host
    chain_sweep(case, slot, "a")
    host.load(case.folder / "synthetic.txt")
    write_lo(host, slot, SYNTHETIC_PLAN, "request")
    host.write(SRAM, FIT_REQ, slot, "request")
    host.read(SRAM, ts.SLOT_STATE, "request.state")
    host.wait_us(3000)
    host.read(FIT, FIT_STATUS, "request.status")
    host.mark("reset")
    host.first(FIT, 0, FIT_STATUS, 0, FIT_STATUS, "first")
    host.read(SRAM, ts.SLOT_STATE, "after.state")
    host.read(FIT, FIT_COUNT, "after.count")
    host.read(FIT, FIT_LO_START + slot, "after.lo_start")
    host.mark("released")
    write_lo(host, slot, SYNTHETIC_PLAN, "again")
    host.write(SRAM, FIT_REQ, slot, "again")
    host.poll(FIT, FIT_STATUS, FIT_ACTIVE | FIT_HELD, FIT_HELD, FIT_TIMEOUT_US, "again.done")
    host.packets(tt.packets_of(STEPS * COUNT) + 1, 400, "again.sent")
    read_results(host, "again")
    host.read(SRAM, ts.SLOT_STATE, "again.state")
    return case


BUILDERS = {"fit_sweep": build_fit_sweep, "fit_reset": build_fit_reset}
CASE_OF = {"auto_and_request": "fit_sweep", "step_refused_while_fitting": "fit_sweep",
           "reset": "fit_reset"}


# ============================================================================
# Expected results
# ============================================================================

def sram_sweep(result, slot, plan, time):
    # The slot's sweep as the SRAM held it at a time
    contents = ts.sram_after(result, time)
    points = plan.steps * plan.count
    power = np.zeros((2, points), np.uint32)
    flags = np.zeros((2, points), np.uint8)
    for pol in (0, 1):
        for point in range(points):
            word = contents.get((pol << 19) | (slot << 15) | point, 0)
            power[pol, point] = word & 0xFFFFFFFF
            flags[pol, point] = word >> 32
    return Sweep(power=power.view(np.float32), flags=flags, start=np.float32(plan.start),
                 spacing=np.float32(plan.spacing), steps=plan.steps, count=plan.count)


def fit_packets(result, stream):
    return [parsed for parsed in stream.parsed if parsed.get("kind") == ts.TYPE_FIT]


def register_words(result, tag):
    return [tt.read_value(result, "%s.result%d" % (tag, word)) for word in range(ts.FIT_WORDS)]


def sweep_number(stream, slot):
    numbers = [sweep["sweep"] for sweep in stream.sweeps if sweep["slot"] == slot]
    return numbers[-1] if numbers else 0


def check_fit(result, problems, summary, label, job, model, packet, registers, after):
    # The registers match the model, the packet holds the same words, and
    # the packet's time stamp lies between the start and the packet
    for miss in imbalance.result_misses(job, registers, model):
        problems.append("%s: FIT_RESULT %s" % (label, miss))
    if not registers[11]:
        problems.append("%s: no cycle count in word 11" % label)
    state = "valid" if model.valid else "invalid %02x (%s)" % (unit.reason_code(model.reason), model.reason)
    summary.append("%s: %s, excluded %d, overflow %d, %d fit_clk cycles"
                   % (label, state, model.excluded, model.overflow, registers[11]))
    if packet is None:
        problems.append("%s: no fit result packet" % label)
        return
    if packet["words"] != registers:
        problems.append("%s: packet %s, FIT_RESULT %s" % (label, " ".join("%08x" % w for w in packet["words"]),
                                                          " ".join("%08x" % w for w in registers)))
    if packet["unaligned"] != 1 or packet["holdover"] != 0:
        problems.append("%s: time flags unaligned %d holdover %d without a 1PPS input"
                        % (label, packet["unaligned"], packet["holdover"]))
    release = ts.eth_release_before(result, packet["time"])
    stamp = release + packet["seconds"] * ts.second_ps() + packet["nanoseconds"] * ts.NS
    if not after <= stamp <= packet["time"]:
        problems.append("%s: time stamp at %.3f us, expected between the start at %.3f us and the packet "
                        "at %.3f us" % (label, stamp / US, after / US, packet["time"] / US))
    summary.append("%s: packet at %.3f us" % (label, packet["time"] / US))


def test_top_fit_auto_and_request():
    result = run("fit_sweep")
    allowed = (r"^busy\.step$", r"^busy\.request$")
    stop = result.mark_time("adc_stop")
    disturbed = [(chain, stop, stop + 2 * LIMIT_US * US) for chain in range(2)]
    problems, summary, expectations, stream = ts.standard_checks(result, allowed, disturbed)
    problems += ts.check_sweeps(result, stream, [(2, 0, STEPS * COUNT)], expectations=expectations)
    slot = 2
    number = sweep_number(stream, slot)
    packets = fit_packets(result, stream)
    load = result.mark_time("load")
    request = result.mark_time("request")
    completions = [time for time, done_slot in result.sweeps if done_slot == slot]
    tt.expect(problems, len(packets) == 2, "%d fit result packets, expected 2" % len(packets))
    auto = [packet for packet in packets if packet["time"] < load]
    requested = [packet for packet in packets if packet["time"] > request]

    chain = sram_sweep(result, slot, CHAIN_PLAN, load - 1)
    job = unit.Job("auto", chain, slot=slot, number=number)
    check_fit(result, problems, summary, "auto fit", job, fit(chain), auto[0] if auto else None,
              register_words(result, "auto"), completions[0] if completions else 0)
    loaded = sram_sweep(result, slot, SYNTHETIC_PLAN, request)
    synthetic = result.case.synthetic
    tt.expect(problems, np.array_equal(loaded.power.view(np.uint32), synthetic.power.view(np.uint32))
              and np.array_equal(loaded.flags, synthetic.flags), "the backdoor load is not in the SRAM")
    model = fit(synthetic)
    tt.expect(problems, model.valid, "the synthetic channel gives no valid fit in the model: %s" % model.reason)
    job = unit.Job("request", synthetic, slot=slot, number=number)
    check_fit(result, problems, summary, "requested fit", job, model, requested[0] if requested else None,
              register_words(result, "request"), request)

    for tag, count in (("auto", 1), ("request", 2)):
        status = tt.read_value(result, tag + ".status")
        tt.expect(problems, status == (slot << 4) | FIT_HELD,
                  "%s: FIT_STATUS %08x, expected slot %d with a result held" % (tag, status, slot))
        tt.expect(problems, tt.read_value(result, tag + ".count") == count,
                  "%s: FIT_COUNT %d, expected %d" % (tag, tt.read_value(result, tag + ".count"), count))
    busy = 1 << (16 + slot)
    tt.expect(problems, tt.read_value(result, "request.state") & busy,
              "SLOT_STATE %08x after FIT_REQ, fitting bit clear" % tt.read_value(result, "request.state"))
    tt.expect(problems, tt.read_value(result, "busy.state") & busy,
              "SLOT_STATE %08x, the fit ended before the refusals were checked"
              % tt.read_value(result, "busy.state"))
    tt.expect(problems, not tt.read_value(result, "request.state_after") & busy,
              "SLOT_STATE %08x after the fit" % tt.read_value(result, "request.state_after"))
    tt.expect(problems, result.one("busy.request")[8] == ts.REFUSED,
              "FIT_REQ during a fit: status %02x, expected refused" % result.one("busy.request")[8])
    tt.expect(problems, tt.read_value(result, "skipped") == 0,
              "FITS_SKIPPED %d" % tt.read_value(result, "skipped"))
    ts.report("fit_sweep", problems, summary)


def test_top_fit_step_refused_while_fitting():
    result = run("fit_sweep")
    problems = []
    status = result.one("busy.step")[8]
    value = tt.read_value(result, "busy.status")
    tt.expect(problems, status == ts.REFUSED, "STEP_CMD to the slot being fitted: status %02x, expected refused"
              % status)
    tt.expect(problems, value & ts.SEQ_REFUSED and (value >> 4) & 0xF == 3,
              "SEQ_STATUS %08x, expected refusal code 3 (slot busy)" % value)
    tt.expect(problems, tt.read_value(result, "busy.state") & (1 << 18),
              "SLOT_STATE %08x after the refused step, the fit was no longer running"
              % tt.read_value(result, "busy.state"))
    accepted = [setting for setting in result.settings if setting[0] > result.mark_time("request")]
    tt.expect(problems, not accepted, "a step was accepted during the fit: %s" % accepted)
    ts.report("fit_step_refused", problems, ["SEQ_STATUS %08x after the refused step" % value])


def test_top_fit_reset():
    result = run("fit_reset")
    stop = result.mark_time("adc_stop")
    disturbed = [(chain, stop, stop + 2 * LIMIT_US * US) for chain in range(2)]
    problems, summary, expectations, stream = ts.standard_checks(result, tt.ALLOWED_RESET_SPI, disturbed)
    more, lines = tt.first_cycle_problems(result, FIT, expected_data=0)
    problems += more
    summary += lines
    slot = 3
    problems += ts.check_sweeps(result, stream, [(slot, 0, STEPS * COUNT)], expectations=expectations)
    reset = result.mark_time("reset")
    released = result.mark_time("released")
    busy = 1 << (16 + slot)
    tt.expect(problems, tt.read_value(result, "request.state") & busy,
              "SLOT_STATE %08x after FIT_REQ, fitting bit clear" % tt.read_value(result, "request.state"))
    tt.expect(problems, tt.read_value(result, "request.status") & FIT_ACTIVE,
              "FIT_STATUS %08x before the reset, no fit active" % tt.read_value(result, "request.status"))
    tt.expect(problems, not tt.read_value(result, "after.state") & busy,
              "SLOT_STATE %08x after the fit reset, fitting bit still set" % tt.read_value(result, "after.state"))
    tt.expect(problems, tt.read_value(result, "after.count") == 0,
              "FIT_COUNT %d after the fit reset" % tt.read_value(result, "after.count"))
    tt.expect(problems, tt.read_value(result, "after.lo_start") == 0,
              "FIT_LO_START %08x after the fit reset" % tt.read_value(result, "after.lo_start"))
    packets = fit_packets(result, stream)
    early = [packet for packet in packets if packet["time"] < released]
    tt.expect(problems, not early, "%d fit result packets from the abandoned fit" % len(early))
    tt.expect(problems, len(packets) == 1, "%d fit result packets, expected 1" % len(packets))
    synthetic = result.case.synthetic
    job = unit.Job("again", synthetic, slot=slot, number=sweep_number(stream, slot))
    check_fit(result, problems, summary, "fit after the reset", job, fit(synthetic), packets[-1] if packets else None,
              register_words(result, "again"), released)
    tt.expect(problems, tt.read_value(result, "again.count") == 1,
              "FIT_COUNT %d after the fit, expected 1" % tt.read_value(result, "again.count"))
    tt.expect(problems, not tt.read_value(result, "again.state") & busy,
              "SLOT_STATE %08x after the fit" % tt.read_value(result, "again.state"))
    summary.append("fit reset at %.3f us" % (reset / US))
    ts.report("fit_reset", problems, summary)


def test_fit_packet_parser():
    # The type-2 payload of version 2 decodes to its 13 words; the 12-word
    # payload of release 1.0 and a longer one are errors
    words = [0x0201_0007, 0, 12, 3] + [0x3F80_0000 + k for k in range(7)] + [123456, 0xBE80_0000]
    payload = struct.pack(">IBBHII", ts.MAGIC, ts.TYPE_FIT, 2, 9, 2, 500) + struct.pack(">13I", *words)
    assert len(payload) == 68
    parsed = ts.parse_payload(payload)
    assert parsed["kind"] == ts.TYPE_FIT and parsed["version"] == 2
    assert parsed["words"] == words and "error" not in parsed
    assert "error" in ts.parse_payload(payload[:-4])
    assert "error" in ts.parse_payload(payload + bytes(4))


def test_packet_versions_by_type():
    # The stream check takes version 1 for spectrum and status packets and
    # version 2 for fit packets, and reports one version for all types
    def packet(kind, version, sequence, body):
        payload = struct.pack(">IBBHII", ts.MAGIC, kind, version, sequence, 0, 1 << 30) + body
        mac_src, mac_dst, ip_src, ip_dst, port_src, port_dst = ts.default_addresses(0)
        return dict(time=1000 * (sequence + 1), phy_reset=0, mac_src=mac_src, mac_dst=mac_dst, ip_src=ip_src,
                    ip_dst=ip_dst, port_src=port_src, port_dst=port_dst, ttl=64, fragment=0,
                    length=len(payload) + 42, payload=payload)

    spectrum = struct.pack(">BBHIHHI", 0, 2, 0, 0, 2, 2, 0) + struct.pack(">2I", 5, 6) + bytes(1)
    fit_body = struct.pack(">13I", *range(13))
    status = struct.pack(">6I", *range(6))

    def problems(versions):
        packets = [packet(kind, version, number, body) for number, (kind, version, body) in
                   enumerate(zip((ts.TYPE_SPECTRUM, ts.TYPE_FIT, ts.TYPE_STATUS), versions,
                                 (spectrum, fit_body, status)))]
        logged = SimpleNamespace(bad_frames=[], other_frames=[], packets=packets)
        return [text for text in ts.StreamCheck(logged, []).run().problems if "version" in text]

    assert problems((1, 2, 1)) == []
    assert len(problems((1, 1, 1))) == 1
    assert len(problems((2, 2, 2))) == 2
