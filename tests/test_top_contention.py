# ============================================================================
# test_top_contention.py  Requests that meet on one register or resource
# ============================================================================

import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import top_support as ts  # noqa: E402
from top_support import CTL, DSP, SRAM, ETH, FIT, FLASH, US  # noqa: E402
from test_top import expect, read_value, new_case, steps, finish, packets_of  # noqa: E402
from test_top_rx import basic_case, counter_problems, echo_request, reply_problems  # noqa: E402


start_cases = ts.case_starter()
run = ts.case_runner(__name__)


# ============================================================================
# Registers
# ============================================================================

X_OVERFLOW = 0x023
FIT_REQ = 0x007
FIT_STATUS, FIT_COUNT = 0x000, 0x001
FIT_ACTIVE = 1

FLASH_STATUS, FLASH_COMMAND, FLASH_ADDRESS, FLASH_LENGTH, FLASH_DATA = range(5)
BUSY, DONE_BIT, REFUSED_BIT, TIMED_OUT = 1, 2, 4, 8

IRQ_DROPPED, IRQ_FAULT = 2, 4


def quiet_case(name, seed, limit_us):
    # ADCs running on one tone, no sweep settings written
    case = ts.Case(name, seed, limit_us)
    for chain in range(2):
        i, q = ts.channel_samples(case.rng, 0, [(100.0, 20.0)], 4.0, period=ts.N)
        case.set_samples(chain, i, q)
    case.host.wait_us(2)
    case.host.poll(CTL, ts.RESET_STATE, 0xF, 0, 100, "up.resets")
    case.folder.mkdir(parents=True, exist_ok=True)
    return case


def spi_status_problems(result, refused=()):
    # done for every frame, refused for those named
    problems = []
    for start, end, tag, write, domain, address, wdata, rdata, status in result.spi:
        want = ts.REFUSED if tag in refused else ts.DONE
        expect(problems, status == want, "%s: status %02x, expected %02x" % (tag, status, want))
    for time, tag in result.polls_timed_out:
        problems.append("%s timed out at %.3f us" % (tag, time / US))
    return problems


def mark_problems(result, names):
    # each forced collision logs a mark when it fired
    fired = {name for time, name, value in result.marks}
    return ["the forced collision %s never fired" % name for name in names if name not in fired]


# ============================================================================
# Flag events against their clears
# ============================================================================
# The event of a sticky flag is forced into the cycle in which the host's
# clear of that flag takes effect: sweep dropped and capture fault against
# the IRQ_STATUS write, an X step done with overflow against the X_OVERFLOW
# read, and both dumps written against the SEQ_CLEAR write. The event must
# survive its clear, and a clear alone must still clear.

def build_collisions():
    case = quiet_case("collisions", 701, 900)
    host = case.host
    host.poll(DSP, ts.SEQ_STATUS, ts.SEQ_X_READY | ts.SEQ_Y_READY, ts.SEQ_X_READY | ts.SEQ_Y_READY,
              ts.READY_TIMEOUT_US, "up.ready")
    host.write(CTL, ts.IRQ_STATUS, IRQ_DROPPED | IRQ_FAULT, "irq.start")
    host.read(CTL, ts.IRQ_STATUS, "irq.start_value")

    for kind, bit in (("dropped", IRQ_DROPPED), ("fault", IRQ_FAULT)):
        host.add("collide", kind, "irq")
        host.write(CTL, ts.IRQ_STATUS, bit, kind + ".clear")
        host.read(CTL, ts.IRQ_STATUS, kind + ".kept")
        host.write(CTL, ts.IRQ_STATUS, bit, kind + ".clear_again")
        host.read(CTL, ts.IRQ_STATUS, kind + ".cleared")

    host.read(DSP, X_OVERFLOW, "overflow.start")
    host.add("collide", "overflow", "seq")
    host.read(DSP, X_OVERFLOW, "overflow.read")
    host.read(DSP, X_OVERFLOW, "overflow.kept")
    host.read(DSP, X_OVERFLOW, "overflow.cleared")

    host.step(0, 9, False, "completion.step")
    host.read(DSP, ts.SEQ_STATUS, "completion.active")
    host.add("collide", "completion", "seq")
    host.write(DSP, ts.SEQ_CLEAR, ts.SEQ_DONE, "completion.clear")
    host.read(DSP, ts.SEQ_STATUS, "completion.kept")
    host.write(DSP, ts.SEQ_CLEAR, ts.SEQ_DONE, "completion.clear_again")
    host.read(DSP, ts.SEQ_STATUS, "completion.cleared")
    return case


def test_top_flag_event_against_clear():
    result = run("collisions")
    problems = spi_status_problems(result)
    problems += mark_problems(result, ("irq.dropped", "irq.fault", "seq.overflow", "seq.completion"))
    expect(problems, read_value(result, "irq.start_value") & (IRQ_DROPPED | IRQ_FAULT) == 0,
           "IRQ_STATUS %x before the collisions" % read_value(result, "irq.start_value"))
    for kind, bit in (("dropped", IRQ_DROPPED), ("fault", IRQ_FAULT)):
        expect(problems, read_value(result, kind + ".kept") & bit,
               "IRQ_STATUS %x: the %s event in the cycle of its clear was lost"
               % (read_value(result, kind + ".kept"), kind))
        expect(problems, not read_value(result, kind + ".cleared") & bit,
               "IRQ_STATUS %x: the %s flag did not clear" % (read_value(result, kind + ".cleared"), kind))
    expect(problems, read_value(result, "overflow.start") == 0 and read_value(result, "overflow.read") == 0,
           "X_OVERFLOW %d then %d, expected 0 before the event and 0 from the read it met"
           % (read_value(result, "overflow.start"), read_value(result, "overflow.read")))
    expect(problems, read_value(result, "overflow.kept") == 1,
           "X_OVERFLOW %d after an overflow in the cycle of the clearing read, expected 1"
           % read_value(result, "overflow.kept"))
    expect(problems, read_value(result, "overflow.cleared") == 0,
           "X_OVERFLOW %d after a read of 1" % read_value(result, "overflow.cleared"))
    active = read_value(result, "completion.active")
    kept = read_value(result, "completion.kept")
    cleared = read_value(result, "completion.cleared")
    expect(problems, active & ts.SEQ_ACTIVE, "SEQ_STATUS %08x after the step command" % active)
    expect(problems, kept & ts.SEQ_DONE and not kept & ts.SEQ_ACTIVE,
           "SEQ_STATUS %08x: step done in the cycle of SEQ_CLEAR was lost" % kept)
    expect(problems, not cleared & ts.SEQ_DONE, "SEQ_STATUS %08x after a second SEQ_CLEAR" % cleared)
    summary = ["IRQ_STATUS kept %x and %x, X_OVERFLOW %d %d %d, SEQ_STATUS %08x %08x"
               % (read_value(result, "dropped.kept"), read_value(result, "fault.kept"),
                  read_value(result, "overflow.read"), read_value(result, "overflow.kept"),
                  read_value(result, "overflow.cleared"), kept, cleared)]
    ts.report("collisions", problems, summary)


# ============================================================================
# Flash bridge while busy
# ============================================================================
# A page program keeps the bridge busy through its write enable, its frame
# and the WIP poll. Every write in that time is refused with code 1 and
# changes nothing, a FLASH_DATA read returns zero without moving, and
# FLASH_STATUS shows done cleared by the accepted command. A host read of
# status register 1 returns its byte through FLASH_DATA and leaves
# FLASH_STATUS [15:8] at the value of the last WIP poll.

PROGRAM_ADDRESS = 0x7E0040
PROGRAM_BYTES = 32
BUSY_WRITES = (("command", FLASH_COMMAND, 0x9F), ("address", FLASH_ADDRESS, 0x020000),
               ("length", FLASH_LENGTH, 4), ("data", FLASH_DATA, 0xDEADBEEF))


def words_of(data):
    return [int.from_bytes(data[k:k + 4], "big") for k in range(0, len(data), 4)]


def flash_command(host, opcode, tag, timeout_us=400):
    host.write(FLASH, FLASH_COMMAND, opcode, tag + ".command")
    host.poll(FLASH, FLASH_STATUS, BUSY | DONE_BIT, DONE_BIT, timeout_us, tag + ".poll")


def read_status_register(host, tag):
    # write enable, status register 1 through the buffer, write disable
    flash_command(host, 0x06, tag + ".wel")
    host.write(FLASH, FLASH_LENGTH, 1, tag + ".length")
    flash_command(host, 0x05, tag + ".rdsr")
    host.read(FLASH, FLASH_STATUS, tag + ".status")
    host.read(FLASH, FLASH_DATA, tag + ".data")
    flash_command(host, 0x04, tag + ".wrdi")


def build_flash_busy():
    case = quiet_case("flash_busy", 702, 1600)
    host = case.host
    data = bytes(case.rng.integers(0, 256, PROGRAM_BYTES, dtype="u1"))
    case.program_data = data
    read_status_register(host, "before")

    host.write(FLASH, FLASH_ADDRESS, PROGRAM_ADDRESS, "program.address")
    host.write(FLASH, FLASH_LENGTH, PROGRAM_BYTES, "program.length")
    for index, word in enumerate(words_of(data)):
        host.write(FLASH, FLASH_DATA, word, "program.data%d" % index)
    host.write(FLASH, FLASH_COMMAND, 0x02, "program.command")
    host.read(FLASH, FLASH_STATUS, "busy.status")
    for name, address, value in BUSY_WRITES:
        host.write(FLASH, address, value, "busy." + name)
    host.read(FLASH, FLASH_DATA, "busy.read")
    host.read(FLASH, FLASH_STATUS, "busy.status_end")
    host.poll(FLASH, FLASH_STATUS, BUSY | DONE_BIT, DONE_BIT, 600, "program.poll")

    host.read(FLASH, FLASH_STATUS, "after.status")
    host.read(FLASH, FLASH_ADDRESS, "after.address")
    host.read(FLASH, FLASH_LENGTH, "after.length")
    host.read(FLASH, FLASH_DATA, "after.data0")
    host.write(FLASH, FLASH_STATUS, 0, "after.clear")
    host.read(FLASH, FLASH_STATUS, "after.cleared")
    read_status_register(host, "polled")

    host.write(FLASH, FLASH_COMMAND, 0xC7, "chip.command")
    host.read(FLASH, FLASH_STATUS, "chip.status")

    host.write(FLASH, FLASH_LENGTH, PROGRAM_BYTES, "readback.length")
    flash_command(host, 0x03, "readback")
    for index in range(PROGRAM_BYTES // 4):
        host.read(FLASH, FLASH_DATA, "readback.data%d" % index)
    host.flash_dump(PROGRAM_ADDRESS, PROGRAM_BYTES, "dump")
    return case


def test_top_flash_while_busy():
    result = run("flash_busy")
    refused = ["busy." + name for name, _, _ in BUSY_WRITES] + ["chip.command"]
    problems = spi_status_problems(result, refused)
    words = words_of(result.case.program_data)

    # read status against the poll value
    for tag, poll_value in (("before", 0), ("polled", (read_value(result, "after.status") >> 8) & 0xFF)):
        status = read_value(result, tag + ".status")
        register = read_value(result, tag + ".data") >> 24
        expect(problems, register & 0x02, "%s: status register 1 %02x through FLASH_DATA, WEL not set"
               % (tag, register))
        expect(problems, (status >> 8) & 0xFF == poll_value and (status >> 16) & 0xFF == 0x05,
               "%s: FLASH_STATUS %08x after a host read of status register 1 (%02x), expected [15:8] %02x "
               "from the last poll" % (tag, status, register, poll_value))

    # while busy
    status = read_value(result, "busy.status")
    expect(problems, status & BUSY and not status & (DONE_BIT | TIMED_OUT) and (status >> 16) & 0xFF == 0x02,
           "FLASH_STATUS %08x after the program was accepted, expected busy, done clear, opcode 02" % status)
    status = read_value(result, "busy.status_end")
    expect(problems, status & BUSY and status & REFUSED_BIT and (status >> 4) & 0xF == 1,
           "FLASH_STATUS %08x after the writes while busy, expected busy and refusal code 1" % status)
    expect(problems, read_value(result, "busy.read") == 0,
           "FLASH_DATA read %08x while busy, expected 0" % read_value(result, "busy.read"))

    # nothing moved
    status = read_value(result, "after.status")
    expect(problems, status & DONE_BIT and not status & (BUSY | TIMED_OUT) and (status >> 8) & 1 == 0,
           "FLASH_STATUS %08x at the end of the program" % status)
    expect(problems, read_value(result, "after.address") == PROGRAM_ADDRESS
           and read_value(result, "after.length") == PROGRAM_BYTES,
           "FLASH_ADDRESS %06x, FLASH_LENGTH %d after refused writes"
           % (read_value(result, "after.address"), read_value(result, "after.length")))
    expect(problems, read_value(result, "after.data0") == words[0],
           "FLASH_DATA word %08x after the program, expected buffer word 0 %08x"
           % (read_value(result, "after.data0"), words[0]))
    status = read_value(result, "after.cleared")
    expect(problems, status & DONE_BIT and not status & REFUSED_BIT and (status >> 4) & 0xF == 0,
           "FLASH_STATUS %08x after a write of FLASH_STATUS" % status)

    # a refused command keeps done and the opcode
    status = read_value(result, "chip.status")
    expect(problems, status & DONE_BIT and (status >> 4) & 0xF == 3 and (status >> 16) & 0xFF == 0x04,
           "FLASH_STATUS %08x after a refused chip erase, expected done kept, code 3 and the last accepted "
           "opcode 04" % status)

    # the flash holds the program, not the refused writes
    for index, word in enumerate(words):
        have = read_value(result, "readback.data%d" % index)
        expect(problems, have == word, "read back word %d: %08x, expected %08x" % (index, have, word))
    dumped = result.flash_dumps["dump"][2]
    expect(problems, dumped == result.case.program_data, "flash holds %s" % dumped.hex())
    counts = result.flash_counts
    expect(problems, counts["programs"] == 1 and counts["busy_violations"] == 0 and counts["chip_erases"] == 0,
           "flash model counts %s" % counts)
    summary = ["FLASH_STATUS busy %08x, end %08x, after a chip erase %08x"
               % (read_value(result, "busy.status_end"), read_value(result, "after.status"),
                  read_value(result, "chip.status"))]
    ts.report("flash_busy", problems, summary)


# ============================================================================
# Receive buffers
# ============================================================================
# Five echo requests back to back on an idle transmitter. The reply to the
# first is still being sent when the third and fourth start, and the
# second waits, so both are counted as buffer full. The fourth ends after
# both replies have been sent, which shows that its buffer was judged at
# its first byte. The fifth finds both buffers free.

REQUEST_DATA = (("long", 1354), ("short", 254), ("small", 18), ("largest", 1472), ("last", 18))
BUFFER_OUTCOMES = ("reply", "reply", "buffer_full", "buffer_full", "reply")


def build_rx_buffers():
    case, rx = basic_case("rx_buffers", 704, 600, 0.0)
    case.requests = []
    for sequence, (tag, length) in enumerate(REQUEST_DATA, 1):
        request = echo_request(bytes(case.rng.integers(0, 256, length, dtype="u1")), 0x0C0C, sequence)
        case.requests.append(request)
        rx.send(tag, request, BUFFER_OUTCOMES[sequence - 1])
    case.host.wait_us(30)
    rx.counters("end")
    return case


def test_top_receive_buffers():
    result = run("rx_buffers")
    case = result.case
    problems = spi_status_problems(result)
    more, summary = counter_problems(result, "end", {"frames": 5, "icmp": 3, "dropped": 2, "buffer_full": 2})
    problems += more
    answered = [request for request, outcome in zip(case.requests, BUFFER_OUTCOMES) if outcome == "reply"]
    sequences = [struct.unpack(">H", data[40:42])[0] for start, end, data in result.answers]
    expect(problems, sequences == [1, 2, 5], "replies to requests %s, expected 1, 2 and 5 in that order" % sequences)
    for (start, end, data), request in zip(result.answers, answered):
        problems += reply_problems("reply %d" % struct.unpack(">H", request[40:42])[0], data, request)
    frames = {tag: result.frame(tag) for tag, _ in REQUEST_DATA}
    if len(result.answers) >= 2:
        first, second = result.answers[0], result.answers[1]
        small_start = frames["small"][0]
        largest = frames["largest"]
        expect(problems, first[0] < small_start and first[1] > frames["largest"][0],
               "reply 1 on the pins %.3f to %.3f us, expected it to span the starts of requests 3 (%.3f us) and 4 "
               "(%.3f us)" % (first[0] / US, first[1] / US, small_start / US, largest[0] / US))
        expect(problems, second[1] < largest[1],
               "reply 2 ended at %.3f us, after request 4 ended at %.3f us" % (second[1] / US, largest[1] / US))
        summary.append("reply 1 %.2f to %.2f us, reply 2 %.2f to %.2f us, request 4 %.2f to %.2f us"
                       % (first[0] / US, first[1] / US, second[0] / US, second[1] / US, largest[0] / US,
                          largest[1] / US))
    ts.report("rx_buffers", problems, summary)


# ============================================================================
# Sweep, stream and fit requests that meet
# ============================================================================
# Slot 1 completes a one-step sweep and is fitted on request while a step
# command for slot 2 is accepted during an X capture restart. The fit reads
# meet the dump writes and the stream reads at the SRAM port. STREAM_REQ is
# refused while the stream of slot 2 runs, UDP_PORTS is written in that
# stream, and slot 1 is then streamed again while its fit still runs. Slot
# 2 is written again, after which its completed sweep can no longer be
# requested. Status packets come every scaled second between the spectrum
# packets. A sweep completed with STREAM_CTRL [0] clear is counted as
# dropped and streamed on request. Last, an sram reset ends the fit
# without a result.

NEW_PORTS = 0x1F901F92
SRAM_RESET = 1 << 1


def build_sweep_meets():
    case = new_case("sweep_meets", 703, 4000, count=1536, n=4)
    case.ppm = [50.0, -80.0]
    host = case.host
    host.write(ETH, ts.TX_CTRL, 3, "status.on")
    steps(host, 1, [0], "a", clear=True)
    host.packets(packets_of(1536), 300, "a.sent")
    host.write(SRAM, FIT_REQ, 1, "fit.request")
    host.read(SRAM, ts.SLOT_STATE, "fit.state")
    host.write(SRAM, FIT_REQ, 1, "fit.again")
    host.add("ports", "before")

    # step accepted in the X restart
    host.mark("glitch")
    host.adc(0, "glitch", 30_000)
    host.wait_us(10)
    host.read(DSP, ts.X_CAPTURE, "b0.before")
    host.step(0, 2, False, "b0")
    host.read(DSP, ts.X_CAPTURE, "b0.after")
    finish(host, "b0")
    host.add("ports", "b0")
    host.step(1, 2, True, "b1")
    finish(host, "b1")
    host.add("ports", "b1")

    # in the stream of slot 2
    host.write(SRAM, ts.STREAM_REQ, 1, "request.active")
    host.mark("ports")
    host.write(ETH, ts.UDP_PORTS, NEW_PORTS, "ports.write")
    host.read(SRAM, ts.SLOT_STATE, "request.state")
    host.poll(SRAM, ts.SLOT_STATE, 0xFFFF, 0, 400, "b.idle")
    host.add("ports", "b")
    host.write(SRAM, ts.STREAM_REQ, 1, "request.fitting")
    host.read(SRAM, ts.SLOT_STATE, "request.both")
    host.packets(2 * packets_of(1536) + packets_of(3072), 300, "sent")

    # the slot written again
    host.step(0, 2, False, "c0")
    finish(host, "c0")
    host.poll(SRAM, ts.SLOT_STATE, 0xFFFF, 0, 200, "c.idle")
    host.write(SRAM, ts.STREAM_REQ, 2, "request.written")

    # completed with streaming off, then requested
    host.read(SRAM, ts.SWEEPS_DROPPED, "off.dropped_before")
    host.write(SRAM, ts.STREAM_CTRL, 0, "off.stream_ctrl")
    host.write(CTL, ts.IRQ_STATUS, IRQ_DROPPED, "off.irq_clear")
    host.step(1, 2, True, "c1")
    finish(host, "c1")
    host.read(SRAM, ts.SWEEPS_DROPPED, "off.dropped")
    host.read(CTL, ts.IRQ_STATUS, "off.irq")
    host.read(SRAM, ts.SLOT_STATE, "off.state")
    host.write(SRAM, ts.STREAM_REQ, 2, "off.request")
    host.poll(SRAM, ts.SLOT_STATE, 0xFFFF, 0, 400, "off.idle")

    # sram reset in the fit
    host.read(FIT, FIT_STATUS, "reset.fit_before")
    host.write(CTL, ts.SOFT_RESET, SRAM_RESET, "reset.hold")
    host.mark("sram_reset")
    host.read(FIT, FIT_STATUS, "reset.fit_status")
    host.write(CTL, ts.SOFT_RESET, 0, "reset.release")
    host.poll(CTL, ts.RESET_STATE, 0xF, 0, 100, "reset.released")
    host.write(SRAM, ts.READ_PHASE, case.read_phase, "reset.phase")
    host.read(SRAM, ts.SLOT_STATE, "reset.state")
    host.read(FIT, FIT_COUNT, "reset.fit_count")
    host.write(SRAM, FIT_REQ, 1, "reset.fit_request")
    host.wait_us(100)
    return case


def mark_value(result, name):
    values = [value for time, tag, value in result.marks if tag == name]
    if len(values) != 1:
        raise AssertionError("%d marks %s" % (len(values), name))
    return values[0]


def test_top_sweep_meetings():
    result = run("sweep_meets")
    refused = ("fit.again", "request.active", "request.written", "reset.fit_request")
    glitch = result.mark_time("glitch")
    written = result.one("ports.write")[1]
    new_ports = [packet["time"] for packet in result.packets if packet["port_dst"] == NEW_PORTS & 0xFFFF]
    switch = min(new_ports) if new_ports else 1 << 62

    def addresses(time):
        ports = NEW_PORTS if time >= switch else ts.ETH_RESET[ts.UDP_PORTS]
        return ts.default_addresses(time)[:4] + (ports >> 16, ports & 0xFFFF)

    problems, summary, expectations, stream = ts.standard_checks(
        result, [r"^%s$" % tag.replace(".", r"\.") for tag in refused],
        disturbed=[(0, glitch, glitch + 40 * US)], addresses=addresses)
    for tag in refused:
        expect(problems, result.one(tag)[8] == ts.REFUSED, "%s: status %02x, expected refused"
               % (tag, result.one(tag)[8]))
    problems += ts.check_sweeps(result, stream, [(1, 0, 1536), (2, 0, 3072), (1, 0, 1536), (2, 1, 3072)],
                                expectations=expectations)
    problems += ts.step_status_problems(result, expectations,
                                        ["a0.status", "b0.status", "b1.status", "c0.status", "c1.status"])
    problems += ts.parity_problems(result, stream)

    # the restart and the step
    before, after = read_value(result, "b0.before"), read_value(result, "b0.after")
    expect(problems, not before & 1 and not after & 1,
           "X_CAPTURE %08x and %08x around the step command, expected the restart in progress" % (before, after))
    accepted = [setting[0] for setting in result.settings if setting[2] == 2 and setting[1] == 0]
    epochs = [epoch.time for epoch in result.epochs[0] if epoch.time and epoch.time > glitch]
    expect(problems, accepted and epochs and accepted[0] < epochs[0],
           "step 0 of slot 2 accepted at %s, X epochs after the glitch from %s, expected the step first"
           % (accepted and "%.3f us" % (accepted[0] / US), epochs and "%.3f us" % (epochs[0] / US)))

    # fit reads at the port
    state = read_value(result, "fit.state")
    expect(problems, state & (1 << 17), "SLOT_STATE %08x after FIT_REQ, fitting bit clear" % state)
    counts = {name: mark_value(result, "b0." + name)
              for name in ("write", "stream", "fit", "stream_held", "fit_held", "write_held")}
    expect(problems, counts["write"] >= 2 * 1536 and counts["fit"] > 0 and counts["fit_held"] > 0,
           "SRAM port in step b0: %s, expected the dumps written while fit reads waited" % counts)
    summary.append("SRAM port in step b0: %s" % counts)
    counts = {name: mark_value(result, "b." + name) for name in ("write", "stream", "fit", "stream_held", "fit_held")}
    expect(problems, counts["write"] == 0 and counts["stream"] > 0 and counts["fit"] > 0
           and counts["fit_held"] > 0 and counts["stream_held"] == 0,
           "SRAM port in the stream of slot 2: %s, expected fit reads held behind the stream reads" % counts)
    summary.append("SRAM port in the stream of slot 2: %s" % counts)

    # status packets between spectrum packets
    release = ts.eth_release_before(result, result.packets[0]["time"]) if result.packets else None
    inside = 0
    for index, parsed in enumerate(stream.parsed):
        if parsed.get("kind") != ts.TYPE_STATUS or release is None:
            continue
        rollover = release + (parsed["time"] - release) // ts.second_ps() * ts.second_ps()
        expect(problems, parsed["time"] - rollover < 40 * US,
               "status packet at %.3f us, %.1f us after the rollover" % (parsed["time"] / US,
                                                                         (parsed["time"] - rollover) / US))
        around = [stream.parsed[k] for k in (index - 1, index + 1) if 0 <= k < len(stream.parsed)]
        if len(around) == 2 and all(other.get("kind") == ts.TYPE_SPECTRUM for other in around) \
                and around[0]["slot"] == around[1]["slot"] and around[0]["sweep"] == around[1]["sweep"]:
            inside += 1
    expect(problems, inside > 0 or not ts.scaled_time_base(), "no status packet fell inside a streamed sweep")
    summary.append("%d status packets inside a streamed sweep" % inside)

    # stream requests
    expect(problems, read_value(result, "request.state") & 0xFFFF == 1 << 2,
           "SLOT_STATE %08x after the refused request" % read_value(result, "request.state"))
    both = read_value(result, "request.both")
    expect(problems, both & (1 << 1) and both & (1 << 17),
           "SLOT_STATE %08x, expected slot 1 streaming and fitting" % both)
    expect(problems, new_ports and switch > written,
           "UDP_PORTS written at %.3f us, first packet with the new ports at %s"
           % (written / US, "%.3f us" % (switch / US) if new_ports else "none"))
    sent_between = [packet for packet in result.packets if written < packet["time"] < switch]
    expect(problems, len(sent_between) <= 2, "%d packets with the old ports after the write" % len(sent_between))

    # streaming off
    dropped = read_value(result, "off.dropped") - read_value(result, "off.dropped_before")
    expect(problems, dropped == 1 and read_value(result, "off.irq") & IRQ_DROPPED,
           "with STREAM_CTRL [0] clear a completion added %d to SWEEPS_DROPPED, IRQ_STATUS %x"
           % (dropped, read_value(result, "off.irq")))
    expect(problems, read_value(result, "off.state") & 0xFFFF == 0,
           "SLOT_STATE %08x after a completion with streaming off" % read_value(result, "off.state"))

    # sram reset in the fit
    expect(problems, read_value(result, "reset.fit_before") & FIT_ACTIVE,
           "FIT_STATUS %08x before the sram reset, the fit had ended" % read_value(result, "reset.fit_before"))
    expect(problems, not read_value(result, "reset.fit_status") & FIT_ACTIVE,
           "FIT_STATUS %08x in the sram reset, the fit goes on" % read_value(result, "reset.fit_status"))
    expect(problems, read_value(result, "reset.state") == 0 and read_value(result, "reset.fit_count") == 0,
           "SLOT_STATE %08x, FIT_COUNT %d after the sram reset"
           % (read_value(result, "reset.state"), read_value(result, "reset.fit_count")))
    fits = [parsed for parsed in stream.parsed if parsed.get("kind") == ts.TYPE_FIT]
    expect(problems, not fits, "%d fit result packets" % len(fits))
    ts.report("sweep_meets", problems, summary)


BUILDERS = {
    "collisions": build_collisions,
    "flash_busy": build_flash_busy,
    "rx_buffers": build_rx_buffers,
    "sweep_meets": build_sweep_meets,
}
CASE_OF = {"flag_event_against_clear": "collisions", "flash_while_busy": "flash_busy",
           "receive_buffers": "rx_buffers", "sweep_meetings": "sweep_meets"}
