# ============================================================================
# test_top_rx.py  Top-level cases of the Ethernet receive path
# ============================================================================

import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import top_support as ts  # noqa: E402
from top_support import CTL, ETH, US  # noqa: E402
from test_top import expect, finish, first_cycle_problems, new_case, packets_of, read_value  # noqa: E402


# ============================================================================
# Parallel start
# ============================================================================

start_cases = ts.case_starter()
run = ts.case_runner(__name__)


# ============================================================================
# Frames
# ============================================================================

OWN_MAC = bytes.fromhex("02504f434d00")
OWN_IP = ts.ETH_RESET[ts.IP_SRC]
HOST_MAC = bytes.fromhex("a0b1c2d3e4f5")
HOST_IP = 0xC0A80101
BROADCAST = b"\xff" * 6

RX_FRAMES, RX_ARP, RX_ICMP = 0x010, 0x011, 0x012
REASONS = {0x018: "bad_fcs", 0x019: "runt", 0x01A: "oversize", 0x01B: "not_for_us", 0x01C: "unsupported",
           0x01D: "buffer_full", 0x01E: "error", 0x01F: "bad_header"}
COUNTERS = {RX_FRAMES: "frames", RX_ARP: "arp", RX_ICMP: "icmp", ts.RX_DROPPED: "dropped", **REASONS}


def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(">%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def with_fcs(frame, pad=True, fcs_break=False):
    if pad:
        frame += bytes(max(0, 60 - len(frame)))
    crc = zlib.crc32(frame) ^ (0x00A5 if fcs_break else 0)
    return frame + struct.pack("<I", crc)


def on_pins(frame):
    return bytes([0x55] * 7 + [0xD5]) + frame


# Byte flags of the sender's file: RX_ER with the byte, and RX_DV low
RX_ER, NO_DV = 0x100, 0x200
FALSE_CARRIER, EXTENSION = 0x0E, 0x0F


def with_errors(pins, *positions):
    return [byte | (RX_ER if index in positions else 0) for index, byte in enumerate(pins)]


def outside_frame(data):
    # RX_DV low with RX_ER high: false carrier or carrier extension
    return [NO_DV | RX_ER | byte for byte in data]


def tagged(ether_type, tag):
    # EtherType field, behind an 802.1Q tag when tag (the TCI) is given
    return ether_type if tag is None else b"\x81\x00" + struct.pack(">H", tag) + ether_type


def arp_request(target_ip, sender_ip=HOST_IP, sender_mac=HOST_MAC, destination=BROADCAST, tag=None):
    return (destination + sender_mac + tagged(b"\x08\x06", tag) + struct.pack(">HHBBH", 1, 0x0800, 6, 4, 1)
            + sender_mac + struct.pack(">I", sender_ip) + bytes(6) + struct.pack(">I", target_ip))


def echo_request(data, identifier, sequence, code=0, destination_ip=OWN_IP, trailer=b"", icmp_break=False,
                 ttl=64, identification=0x4D2, fragment=0x4000, options=b"", header_break=False, tag=None):
    # fragment is the flags and offset word, options are whole 32-bit words
    icmp = struct.pack(">BBHHH", 8, code, 0, identifier, sequence) + data
    icmp_sum = checksum(icmp) ^ (0x0100 if icmp_break else 0)
    icmp = icmp[:2] + struct.pack(">H", icmp_sum) + icmp[4:]
    length = 20 + len(options)
    header = struct.pack(">BBHHHBBHII", 0x40 | length // 4, 0x10, length + len(icmp), identification, fragment,
                         ttl, 1, 0, HOST_IP, destination_ip) + options
    header_sum = checksum(header) ^ (0x0001 if header_break else 0)
    header = header[:10] + struct.pack(">H", header_sum) + header[12:]
    return OWN_MAC + HOST_MAC + tagged(b"\x08\x00", tag) + header + icmp + trailer


ARP_FIELDS = ((0, 6, "destination MAC"), (6, 12, "source MAC"), (12, 14, "EtherType"),
              (14, 18, "hardware, protocol"), (18, 22, "lengths, operation"), (22, 28, "sender MAC"),
              (28, 32, "sender IPv4"), (32, 38, "target MAC"), (38, 42, "target IPv4"), (42, 60, "padding"))

ECHO_FIELDS = ((0, 6, "destination MAC"), (6, 12, "source MAC"), (12, 14, "EtherType"),
               (14, 22, "IPv4 version to flags"), (22, 24, "IPv4 TTL, protocol"), (24, 26, "IPv4 header checksum"),
               (26, 30, "IPv4 source"), (30, 34, "IPv4 destination"), (34, 36, "ICMP type, code"),
               (36, 38, "ICMP checksum"), (38, 40, "identifier"), (40, 42, "sequence"))


def expected_reply(request):
    # the reply of section 3.4 of the interface specification, before its FCS
    if request[12:14] == b"\x08\x06":
        reply = (request[6:12] + OWN_MAC + b"\x08\x06" + struct.pack(">HHBBH", 1, 0x0800, 6, 4, 2) + OWN_MAC
                 + request[38:42] + request[22:28] + request[28:32])
        return reply + bytes(60 - len(reply)), ARP_FIELDS
    total = struct.unpack(">H", request[16:18])[0]
    header = request[14:26] + request[30:34] + request[26:30]
    icmp = b"\x00" + request[35:36] + b"\0\0" + request[38:14 + total]
    icmp = icmp[:2] + struct.pack(">H", checksum(icmp)) + icmp[4:]
    reply = request[6:12] + OWN_MAC + b"\x08\x00" + header + icmp
    fields = ECHO_FIELDS + ((42, 14 + total, "data"),)
    if len(reply) < 60:
        fields += ((len(reply), 60, "padding"),)
        reply += bytes(60 - len(reply))
    return reply, fields


def reply_problems(label, got, request):
    want, fields = expected_reply(request)
    problems = []
    if len(got) != len(want):
        problems.append("%s: reply of %d bytes before the FCS, expected %d" % (label, len(got), len(want)))
    for first, last, name in fields:
        if got[first:last] != want[first:last]:
            problems.append("%s: %s %s, expected %s" % (label, name, got[first:last].hex()[:48],
                                                        want[first:last].hex()[:48]))
    if got[12:14] == b"\x08\x00" and len(got) >= 34:
        total = struct.unpack(">H", got[16:18])[0]
        expect(problems, checksum(got[14:34]) == 0, "%s: IPv4 header checksum does not verify" % label)
        expect(problems, checksum(got[34:14 + total]) == 0, "%s: ICMP checksum does not verify" % label)
    return problems


class RxCase:
    # A top-level case with frames for the receive side, each in a file of
    # its own next to the script
    def __init__(self, case):
        self.case = case
        self.host = case.host
        self.frames = {}        # tag: (bytes on the pins, frame without preamble and FCS, outcome)
        case.rx = self
        case.folder.mkdir(parents=True, exist_ok=True)

    def send(self, tag, frame, outcome, wait=True, stop_at=-1, stop_ns=0, pins=None):
        # outcome: "reply", "lost" or the counter the frame is dropped in
        pins = pins if pins is not None else on_pins(with_fcs(frame))
        path = self.case.folder / ("rx_%s.hex" % tag)
        path.write_text("\n".join("%02x" % byte for byte in pins) + "\n")
        self.frames[tag] = (pins, frame, outcome)
        self.host.receive(path, tag, stop_at, stop_ns, wait)

    def counters(self, tag, addresses=None):
        for address in addresses or sorted(COUNTERS):
            self.host.read(ETH, address, "%s.%s" % (tag, COUNTERS[address]))


def basic_case(name, seed, limit_us, ppm, quiet=False):
    # quiet stops both ADC clocks, which halves the run time of a case
    # that needs no sweep
    case = ts.Case(name, seed, limit_us)
    for chain in range(2):
        i, q = ts.channel_samples(case.rng, 0, [(100.0, 20.0)], 4.0, period=ts.N)
        case.set_samples(chain, i, q)
        if quiet:
            case.host.adc(chain, "stop", 10 ** 12)
    case.plusargs["rxc_ppm"] = "%.1f" % ppm
    case.host.wait_us(2)
    case.host.poll(CTL, ts.RESET_STATE, 0xF, 0, 100, "up.resets")
    # the PHY reset is held for 1,250 eth_clk cycles in this build
    case.host.wait_us(15)
    return case, RxCase(case)


# ============================================================================
# Checks
# ============================================================================

def counter_values(result, tag):
    return {COUNTERS[address]: read_value(result, "%s.%s" % (tag, COUNTERS[address]))
            for address in COUNTERS if result.spi_by_tag("%s.%s" % (tag, COUNTERS[address]))}


def counter_problems(result, tag, want):
    # want: counter name to value, every counter not named must be 0; the
    # frames count equals answered plus dropped
    problems = []
    have = counter_values(result, tag)
    for name, value in sorted(have.items()):
        expect(problems, value == want.get(name, 0), "%s: %s %d, expected %d" % (tag, name, value, want.get(name, 0)))
    for suffix in have:
        status = result.one("%s.%s" % (tag, suffix))[8]
        expect(problems, status == ts.DONE, "%s.%s: status %02x" % (tag, suffix, status))
    if {"frames", "arp", "icmp", "dropped"} <= set(have):
        expect(problems, have["frames"] == have["arp"] + have["icmp"] + have["dropped"],
               "%s: RX_FRAMES %d, RX_ARP + RX_ICMP + RX_DROPPED %d" % (tag, have["frames"],
                                                                     have["arp"] + have["icmp"] + have["dropped"]))
    reasons = [have[name] for name in REASONS.values() if name in have]
    if "dropped" in have and len(reasons) == len(REASONS):
        expect(problems, have["dropped"] == sum(reasons),
               "%s: RX_DROPPED %d, the reasons add to %d" % (tag, have["dropped"], sum(reasons)))
    return problems, ["%s: %s" % (tag, " ".join("%s %d" % item for item in sorted(have.items())))]


RACE = 200 * ts.NS


def answer_problems(result, rx, window_us=40):
    # Every frame whose outcome is a reply is answered exactly once, after
    # its end on the pins and within the window, and nothing else is
    # answered. A request whose first byte arrives while both receive
    # buffers hold replies not yet sent to their last FCS byte is dropped
    # as buffer full instead. Returns the problems, summary lines and the
    # count of each outcome.
    problems = []
    answers = list(result.answers)
    summary = []
    outcomes = {}
    held = []                   # end of every reply sent so far

    def holding(time):
        return sum(1 for reply_end in held if reply_end > time)

    for tag, (pins, frame, outcome) in sorted(rx.frames.items(), key=lambda item: result.frame(item[0])[1]):
        start, end, _, length = result.frame(tag)
        expect(problems, length == len(pins), "%s: %d bytes left the sender, %d in the file" % (tag, length, len(pins)))
        # A reply ending within 0.2 us of the first byte on the pins may
        # free its buffer on either side of the byte's arrival in the eth
        # domain, so the reply seen decides
        first_byte = start + 8 * 8 * ts.NS
        if outcome == "reply" and holding(first_byte + RACE) >= 2:
            outcome = "buffer_full"
            summary.append("%s: both receive buffers held replies when its first byte arrived" % tag)
        elif outcome == "reply" and holding(first_byte - RACE) >= 2:
            sent = [answer for answer in answers if answer[0] > end - 2 * US and answer[2][:6] == frame[6:12]
                    and answer[2][38:42] == expected_reply(frame)[0][38:42]]
            if not sent:
                outcome = "buffer_full"
            summary.append("%s: a buffer was freed within 0.2 us of its first byte, %s" % (
                tag, "answered" if sent else "counted as buffer full"))
        if outcome != "reply":
            outcomes[outcome] = outcomes.get(outcome, 0) + 1
            continue
        want, _ = expected_reply(frame)
        outcomes["arp" if frame[12:14] == b"\x08\x06" else "icmp"] = outcomes.get(
            "arp" if frame[12:14] == b"\x08\x06" else "icmp", 0) + 1
        found = [answer for answer in answers if end - 2 * US <= answer[0] <= end + window_us * US
                 and answer[2][:6] == frame[6:12] and answer[2][12:14] == frame[12:14]
                 and answer[2][38:42] == want[38:42]]
        if not found:
            problems.append("%s: no reply within %d us of the request" % (tag, window_us))
            continue
        answer = found[0]
        answers.remove(answer)
        held.append(answer[1])
        expect(problems, answer[0] >= end - 12 * 8000, "%s: reply started at %.3f us, before the request ended at "
               "%.3f us" % (tag, answer[0] / US, end / US))
        problems += reply_problems(tag, answer[2], frame)
        summary.append("%s: reply of %d bytes %.2f us after the request" % (tag, len(answer[2]),
                                                                            (answer[0] - end) / US))
    for start, end, data in answers:
        problems.append("unexpected reply at %.3f us: %s" % (start / US, data[:42].hex()))
    for time, reason in result.bad_frames:
        problems.append("PHY: bad frame at %.3f us: %s" % (time / US, reason))
    return problems, summary, outcomes


def alternation_problems(result):
    # While the sweep streams a packet is always waiting, so a reply is
    # never followed by another reply; and a reply decided before the end of
    # a packet goes before the next packet unless a reply went just before
    problems = []
    frames = sorted([(packet["time"], "packet") for packet in result.packets]
                    + [(start, "reply") for start, end, data in result.answers])
    last_packet = max((time for time, kind in frames if kind == "packet"), default=0)
    replies = []
    for tag, (pins, frame, outcome) in result.case.rx.frames.items():
        end = result.frame(tag)[1]
        want = expected_reply(frame)[0]
        sent = [time for time, data_end, data in result.answers if time > end - US and data[:6] == frame[6:12]
                and data[38:42] == want[38:42]]
        if sent:
            replies.append((end, sent[0], tag))
    for index, ((time, kind), (next_time, next_kind)) in enumerate(zip(frames, frames[1:])):
        if kind == next_kind == "reply" and next_time < last_packet:
            problems.append("replies at %.3f and %.3f us with no packet between them while the sweep streamed"
                            % (time / US, next_time / US))
        if kind == next_kind == "packet":
            passed = [tag for end, sent, tag in replies if end < next_time - US and sent > next_time]
            expect(problems, not passed, "packets at %.3f and %.3f us went back to back while the reply of %s "
                   "waited" % (time / US, next_time / US, passed))
    return problems


def expected_counters(outcomes):
    want = {name: count for name, count in outcomes.items() if name != "lost"}
    want["dropped"] = sum(count for name, count in want.items() if name not in ("arp", "icmp"))
    want["frames"] = want["dropped"] + want.get("arp", 0) + want.get("icmp", 0)
    return want


# ============================================================================
# The checks on faulty replies and counters
# ============================================================================

def flipped(data, offset):
    return data[:offset] + bytes([data[offset] ^ 0x10]) + data[offset + 1:]


class CounterLog:
    # stands in for a result with counter reads only
    def __init__(self, tag, values):
        self.spi = [(0, 0, "%s.%s" % (tag, name), 0, ETH, address, 0, values[name], ts.DONE)
                    for address, name in COUNTERS.items()]

    def spi_by_tag(self, tag):
        return [entry for entry in self.spi if entry[2] == tag]

    def one(self, tag):
        return self.spi_by_tag(tag)[0]


def test_reply_checks_fail_on_faults():
    request = echo_request(bytes(range(37)), 0x1234, 7, code=3, trailer=b"\x01\x02")
    good, _ = expected_reply(request)
    assert reply_problems("good", good, request) == []
    assert checksum(good[14:34]) == 0 and checksum(good[34:79]) == 0
    for offset in (0, 6, 13, 23, 24, 27, 31, 34, 35, 36, 38, 41, 60, 78):
        assert reply_problems("bad", flipped(good, offset), request), "offset %d passed" % offset
    assert reply_problems("long", good + b"\x01\x02", request)

    request = arp_request(OWN_IP, sender_ip=0xC0A80177)
    good, _ = expected_reply(request)
    assert len(good) == 60 and reply_problems("good", good, request) == []
    for offset in (0, 6, 12, 15, 21, 22, 28, 32, 38, 41, 59):
        assert reply_problems("bad", flipped(good, offset), request), "offset %d passed" % offset

    values = {name: 0 for name in COUNTERS.values()}
    values.update(frames=3, arp=1, icmp=1, dropped=1, runt=1)
    want = dict(values)
    assert counter_problems(CounterLog("t", values), "t", want)[0] == []
    for name, value in (("frames", 4), ("runt", 0), ("error", 1)):
        wrong = dict(values, **{name: value})
        assert counter_problems(CounterLog("t", wrong), "t", want)[0], "%s %d passed" % (name, value)
        assert counter_problems(CounterLog("t", wrong), "t", wrong)[0], "sum with %s %d passed" % (name, value)


class FrameLog:
    # stands in for a result with received frames and replies only
    def __init__(self, frames, answers):
        self.received = frames
        self.answers = answers
        self.bad_frames = []

    def frame(self, tag):
        return [entry for entry in self.received if entry[2] == tag][0]


class FrameSet:
    def __init__(self, frames):
        self.frames = frames


def test_buffer_model_decides_at_first_byte():
    # The third request starts while both replies are held and ends after
    # both have left, so it must be dropped as buffer full, not answered
    requests = [("a", arp_request(OWN_IP, sender_ip=0xC0A80111)), ("b", arp_request(OWN_IP, sender_ip=0xC0A80112)),
                ("c", echo_request(bytes(30), 5, 5))]
    frames = {tag: (on_pins(with_fcs(frame)), frame, "reply") for tag, frame in requests}
    times = {"a": (0, 10), "b": (10.5, 11), "c": (12, 25)}
    received = [(int(first * US), int(last * US), tag, len(frames[tag][0])) for tag, (first, last) in times.items()]
    replies = {"a": (10.1, 15), "b": (15.1, 20), "c": (25.1, 26)}
    answers = [(int(first * US), int(last * US), expected_reply(frames[tag][1])[0])
               for tag, (first, last) in replies.items()]

    problems, _, outcomes = answer_problems(FrameLog(received, answers[:2]), FrameSet(frames))
    assert problems == [] and outcomes == {"arp": 2, "buffer_full": 1}, (problems, outcomes)
    problems, _, _ = answer_problems(FrameLog(received, answers), FrameSet(frames))
    assert any("unexpected reply" in text for text in problems), problems

    # with the second reply gone before the first byte the request is answered
    early = [answers[0], (int(11.5 * US), int(11.9 * US), answers[1][2]), answers[2]]
    problems, _, outcomes = answer_problems(FrameLog(received, early), FrameSet(frames))
    assert problems == [] and outcomes == {"arp": 2, "icmp": 1}, (problems, outcomes)


# ============================================================================
# Replies and drop reasons
# ============================================================================

def build_rx_frames():
    case, rx = basic_case("rx_frames", 201, 1500, 500.0)
    rng = case.rng
    host = case.host
    rx.send("arp_us", arp_request(OWN_IP), "reply")
    rx.send("arp_other", arp_request(0xC0A8014D), "not_for_us")
    rx.counters("two", [RX_FRAMES, RX_ARP, RX_ICMP, ts.RX_DROPPED])
    rx.send("echo_small", echo_request(bytes(rng.integers(0, 256, 56, dtype="u1")), 0x1234, 1), "reply")
    rx.send("echo_odd", echo_request(bytes(rng.integers(0, 256, 37, dtype="u1")), 0xBEEF, 0xFFFE, code=5,
                                     trailer=bytes(rng.integers(0, 256, 6, dtype="u1")), ttl=3), "reply")
    rx.send("echo_max", echo_request(bytes(rng.integers(0, 256, 1472, dtype="u1")), 0x0001, 0x8000), "reply")
    rx.send("bad_fcs", arp_request(OWN_IP), "bad_fcs", pins=on_pins(with_fcs(arp_request(OWN_IP), fcs_break=True)))
    runt = arp_request(OWN_IP) + bytes(17)
    rx.send("runt", runt, "runt", pins=on_pins(with_fcs(runt, pad=False)))
    rx.send("oversize", echo_request(bytes(rng.integers(0, 256, 1473, dtype="u1")), 2, 2), "oversize")
    rx.send("echo_bad_sum", echo_request(bytes(40), 3, 3, icmp_break=True), "bad_header")
    host.wait_us(30)
    rx.counters("end")
    host.read(ETH, ts.TX_PACKETS, "tx_packets")
    return case


def test_top_rx_frames():
    result = run("rx_frames")
    problems, summary, outcomes = answer_problems(result, result.case.rx)
    lengths = {tag: len(result.case.rx.frames[tag][0]) - 8 for tag in ("arp_us", "runt", "echo_max", "oversize")}
    expect(problems, lengths == {"arp_us": 64, "runt": 63, "echo_max": 1518, "oversize": 1519},
           "frame lengths on the pins %s" % lengths)
    more, lines = counter_problems(result, "two", {"frames": 2, "arp": 1, "dropped": 1})
    problems += more
    summary += lines
    more, lines = counter_problems(result, "end", {"frames": 9, "arp": 1, "icmp": 3, "dropped": 5, "not_for_us": 1,
                                                   "bad_fcs": 1, "runt": 1, "oversize": 1, "bad_header": 1})
    problems += more
    summary += lines
    expect(problems, read_value(result, "tx_packets") == 0 and not result.packets,
           "TX_PACKETS %d and %d UDP packets, the replies must not count"
           % (read_value(result, "tx_packets"), len(result.packets)))
    summary.append("%.0f s to simulate %s us" % (result.wall_seconds, result.done["time_us"]))
    ts.report("rx_frames", problems, summary)


# ============================================================================
# rgmii_rxc stops
# ============================================================================
# A stop of 30 us inside a frame cuts it, and RX_ERROR and RX_FRAMES are
# read while the clock is still stopped; a stop of 200 ns (25 cycles) inside a frame does
# not, and one of 20 us between frames leaves nothing behind.

def build_rx_clock_stop():
    case, rx = basic_case("rx_clock_stop", 202, 1200, -500.0)
    rng = case.rng
    host = case.host
    rx.send("arp_first", arp_request(OWN_IP), "reply")
    rx.send("echo_cut", echo_request(bytes(rng.integers(0, 256, 200, dtype="u1")), 7, 1), "error",
            wait=False, stop_at=100, stop_ns=30_000)
    host.wait_us(2.5)
    rx.counters("stopped", [0x01E, RX_FRAMES])
    rx.send("echo_short_stop", echo_request(bytes(rng.integers(0, 256, 120, dtype="u1")), 7, 2), "reply",
            stop_at=100, stop_ns=200)
    rx.send("arp_idle_stop", arp_request(OWN_IP, sender_ip=0xC0A80102), "reply", stop_at=0, stop_ns=20_000)
    rx.send("echo_after", echo_request(bytes(rng.integers(0, 256, 64, dtype="u1")), 7, 3), "reply")
    host.wait_us(30)
    rx.counters("end")
    return case


def test_top_rx_clock_stop():
    result = run("rx_clock_stop")
    problems, summary, outcomes = answer_problems(result, result.case.rx)
    more, lines = counter_problems(result, "stopped", {"frames": 2, "error": 1})
    problems += more
    summary += lines
    start, end, _, _ = result.frame("echo_cut")
    for tag in ("stopped.error", "stopped.frames"):
        read_at = result.one(tag)[0] + 16 * 200 * ts.NS
        expect(problems, read_at < start + 30 * US, "%s read at %.3f us, after the clock restarted at %.3f us"
               % (tag, read_at / US, (start + 30.8 * US) / US))
    more, lines = counter_problems(result, "end", {"frames": 5, "arp": 2, "icmp": 2, "dropped": 1, "error": 1})
    problems += more
    summary += lines
    released = [time for time, domain, level in result.resets if domain == "eth" and level == 0]
    again = [time for time, domain, level in result.resets
             if domain == "eth" and level == 1 and released and time > released[0]]
    expect(problems, released and not again, "eth released at %s us and reset again at %s us, the stops must "
           "need no reset" % ([time / US for time in released], [time / US for time in again]))
    summary.append("%.0f s to simulate %s us" % (result.wall_seconds, result.done["time_us"]))
    ts.report("rx_clock_stop", problems, summary)


# ============================================================================
# eth reset
# ============================================================================
# One ARP request lies wholly inside a held eth reset, and a request of
# 1,518 bytes starts in the reset and ends after its release. Neither is
# counted or answered, and the next request is. The host then reads
# RX_FRAMES in the first ctl_clk cycle after a reset.

def build_rx_eth_reset():
    case, rx = basic_case("rx_eth_reset", 203, 1500, 200.0)
    rng = case.rng
    host = case.host
    rx.send("before", arp_request(OWN_IP), "reply")
    rx.counters("before", [RX_FRAMES, RX_ARP])
    host.write(CTL, ts.SOFT_RESET, 4, "reset.set")
    rx.send("inside", arp_request(OWN_IP, sender_ip=0xC0A80103), "lost")
    rx.send("across", echo_request(bytes(rng.integers(0, 256, 1472, dtype="u1")), 9, 9), "lost", wait=False)
    host.write(CTL, ts.SOFT_RESET, 0, "reset.clear")
    host.wait_us(15)
    rx.counters("released", [RX_FRAMES, RX_ARP, RX_ICMP, ts.RX_DROPPED, 0x01E])
    rx.send("after", arp_request(OWN_IP, sender_ip=0xC0A80104), "reply")
    rx.counters("after", [RX_FRAMES, RX_ARP, RX_ICMP, ts.RX_DROPPED])
    host.first(ETH, 0, RX_FRAMES, 0, ts.TX_CTRL, "first")
    host.wait_us(15)
    rx.send("last", echo_request(bytes(rng.integers(0, 256, 30, dtype="u1")), 9, 10), "reply")
    rx.counters("last", [RX_FRAMES, RX_ARP, RX_ICMP, ts.RX_DROPPED])
    return case


def test_top_rx_eth_reset():
    result = run("rx_eth_reset")
    problems, summary, outcomes = answer_problems(result, result.case.rx)
    windows = [(start, end) for start, end in result.reset_windows("eth") if start > 0]
    start, end, _, _ = result.frame("inside")
    expect(problems, any(begin < start and (release is None or end < release) for begin, release in windows),
           "the frame 'inside' was not wholly inside an eth reset: frame %.3f to %.3f us, resets %s"
           % (start / US, end / US, [(a / US, b and b / US) for a, b in windows]))
    start, end, _, _ = result.frame("across")
    expect(problems, any(begin < start and release and start < release < end - 8 * 8000
                         for begin, release in windows),
           "the frame 'across' did not straddle the release: frame %.3f to %.3f us, resets %s"
           % (start / US, end / US, [(a / US, b and b / US) for a, b in windows]))
    for tag in ("reset.set", "reset.clear"):
        expect(problems, result.one(tag)[8] == ts.DONE, "%s: status %02x" % (tag, result.one(tag)[8]))
    for tag, want in (("before", {"frames": 1, "arp": 1}), ("released", {}),
                      ("after", {"frames": 1, "arp": 1}), ("last", {"frames": 1, "icmp": 1})):
        more, lines = counter_problems(result, tag, want)
        problems += more
        summary += lines
    more, lines = first_cycle_problems(result, ETH, expected_data=0)
    problems += more
    summary += lines
    summary.append("%.0f s to simulate %s us" % (result.wall_seconds, result.done["time_us"]))
    ts.report("rx_eth_reset", problems, summary)


# ============================================================================
# Requests while a sweep streams
# ============================================================================

def build_rx_during_sweep():
    case = new_case("rx_during_sweep", 204, 2400, count=1536, n=4)
    case.plusargs["rxc_ppm"] = "-300.0"
    rx = RxCase(case)
    rng = case.rng
    host = case.host
    host.step(0, 1, False, "a0")
    finish(host, "a0")
    host.step(1, 1, True, "a1")
    finish(host, "a1")
    host.packets(3, 400, "streaming")
    host.mark("requests")
    rx.send("s_arp", arp_request(OWN_IP), "reply")
    rx.send("s_echo_large", echo_request(bytes(rng.integers(0, 256, 1200, dtype="u1")), 0x55, 1), "reply")
    rx.send("s_echo_small", echo_request(bytes(rng.integers(0, 256, 18, dtype="u1")), 0x55, 2), "reply")
    rx.send("s_bad_fcs", echo_request(bytes(8), 0x55, 3), "bad_fcs",
            pins=on_pins(with_fcs(echo_request(bytes(8), 0x55, 3), fcs_break=True)))
    rx.send("s_arp_again", arp_request(OWN_IP, sender_ip=0xC0A80105), "reply")
    host.mark("requests.end")
    host.wait_us(40)
    rx.send("s_echo_late", echo_request(bytes(rng.integers(0, 256, 300, dtype="u1")), 0x55, 4), "reply")
    host.packets(packets_of(3072), 400, "sent")
    host.wait_us(20)
    rx.counters("end", [RX_FRAMES, RX_ARP, RX_ICMP, ts.RX_DROPPED, 0x018, 0x01D])
    host.read(ETH, ts.TX_PACKETS, "tx_packets")
    return case


def test_top_rx_during_sweep():
    result = run("rx_during_sweep")
    problems, summary, expectations, stream = ts.standard_checks(result)
    problems += ts.check_sweeps(result, stream, [(1, 0, 3072)], expectations=expectations)
    more, lines, outcomes = answer_problems(result, result.case.rx)
    problems += more
    summary += lines
    more, lines = counter_problems(result, "end", expected_counters(outcomes))
    problems += more
    summary += lines
    problems += alternation_problems(result)
    expect(problems, read_value(result, "tx_packets") == len(result.packets),
           "TX_PACKETS %d, %d UDP packets received" % (read_value(result, "tx_packets"), len(result.packets)))
    begin, end = result.mark_time("requests"), result.mark_time("requests.end")
    among = [packet for packet in result.packets if begin < packet["time"] < end]
    replies = [answer for answer in result.answers if begin < answer[0] < end + 40 * US]
    expect(problems, among and replies, "no spectrum packet (%d) or no reply (%d) while the requests arrived"
           % (len(among), len(replies)))
    summary.append("%d spectrum packets and %d replies while the requests arrived" % (len(among), len(replies)))
    summary.append("%.0f s to simulate %s us" % (result.wall_seconds, result.done["time_us"]))
    ts.report("rx_during_sweep", problems, summary)


# ============================================================================
# RX_ER inside and outside frames
# ============================================================================
# RX_ER with RX_DV inside a frame drops it in RX_ERROR. RX_ER without RX_DV
# (false carrier, or carrier extension after an FCS) starts nothing, even
# when its bytes form a preamble, a delimiter and a whole request. The
# frame starts after the delimiter, so RX_ER on a preamble byte is outside
# it.

def build_rx_errors():
    case, rx = basic_case("rx_errors", 205, 1000, 100.0, quiet=True)
    rng = case.rng
    host = case.host

    echo = echo_request(bytes(rng.integers(0, 256, 100, dtype="u1")), 0x77, 1)
    rx.send("er_middle", echo, "error", pins=with_errors(on_pins(with_fcs(echo)), 8 + 50))
    arp = arp_request(OWN_IP, sender_ip=0xC0A80106)
    pins = on_pins(with_fcs(arp))
    rx.send("er_fcs", arp, "error", pins=with_errors(pins, len(pins) - 1))

    rx.send("false_carrier", b"", "lost", pins=outside_frame([FALSE_CARRIER] * 24))
    arp = arp_request(OWN_IP, sender_ip=0xC0A80107)
    rx.send("false_frame", arp, "lost", pins=outside_frame(on_pins(with_fcs(arp))))
    rx.counters("carrier", [RX_FRAMES, 0x01E, ts.RX_DROPPED])

    arp = arp_request(OWN_IP, sender_ip=0xC0A80108)
    rx.send("extended", arp, "reply", pins=list(on_pins(with_fcs(arp))) + outside_frame([EXTENSION] * 16))
    arp = arp_request(OWN_IP, sender_ip=0xC0A80109)
    rx.send("er_preamble", arp, "reply", pins=with_errors(on_pins(with_fcs(arp)), 3))
    echo = echo_request(bytes(rng.integers(0, 256, 48, dtype="u1")), 0x77, 2)
    rx.send("after", echo, "reply")
    host.wait_us(30)
    rx.counters("end")
    return case


def test_top_rx_errors():
    result = run("rx_errors")
    problems, summary, outcomes = answer_problems(result, result.case.rx)
    more, lines = counter_problems(result, "carrier", {"frames": 2, "error": 2, "dropped": 2})
    problems += more
    summary += lines
    more, lines = counter_problems(result, "end", expected_counters(outcomes))
    problems += more
    summary += lines
    expect(problems, outcomes == {"error": 2, "lost": 2, "arp": 2, "icmp": 1}, "outcomes %s" % outcomes)
    summary.append("%.0f s to simulate %s us" % (result.wall_seconds, result.done["time_us"]))
    ts.report("rx_errors", problems, summary)


# ============================================================================
# Tagged, fragmented and optioned frames
# ============================================================================
# None is answered. A tagged frame is unsupported up to 1,522 bytes and
# oversize above. A fragment (MF set or offset non-zero) and a header with
# options are unsupported, the options even with a wrong header checksum,
# because the header length is checked first. A tagged ARP broadcast fails
# the destination check, since the frame is not ARP by its EtherType.

def build_rx_forms():
    case, rx = basic_case("rx_forms", 206, 1200, -200.0, quiet=True)
    rng = case.rng
    host = case.host

    def data(count):
        return bytes(rng.integers(0, 256, count, dtype="u1"))

    rx.send("tagged_echo", echo_request(data(56), 0x66, 1, tag=0x2005), "unsupported")
    rx.send("tagged_arp", arp_request(OWN_IP, destination=OWN_MAC, tag=0x0005), "unsupported")
    rx.send("tagged_arp_broadcast", arp_request(OWN_IP, tag=0x0005), "not_for_us")
    rx.send("tagged_1522", echo_request(data(1472), 0x66, 2, tag=0x0005), "unsupported")
    rx.send("tagged_1523", echo_request(data(1473), 0x66, 3, tag=0x0005), "oversize")
    rx.send("more_fragments", echo_request(data(64), 0x66, 4, fragment=0x2000), "unsupported")
    rx.send("fragment_offset", echo_request(data(64), 0x66, 5, fragment=0x00B9), "unsupported")
    router_alert = b"\x94\x04\x00\x00"
    rx.send("options", echo_request(data(40), 0x66, 6, options=router_alert), "unsupported")
    rx.send("options_bad_sum", echo_request(data(40), 0x66, 7, options=router_alert, header_break=True),
            "unsupported")
    rx.send("plain", echo_request(data(64), 0x66, 8), "reply")
    host.wait_us(30)
    rx.counters("end")
    return case


def test_top_rx_forms():
    result = run("rx_forms")
    rx = result.case.rx
    problems, summary, outcomes = answer_problems(result, rx)
    lengths = {tag: len(rx.frames[tag][0]) - 8 for tag in ("tagged_1522", "tagged_1523")}
    expect(problems, lengths == {"tagged_1522": 1522, "tagged_1523": 1523}, "frame lengths on the pins %s" % lengths)
    for tag in ("options", "options_bad_sum"):
        header = rx.frames[tag][1][14:38]
        expect(problems, header[0] == 0x46 and (checksum(header) == 0) == (tag == "options"),
               "%s: IPv4 header %s" % (tag, header.hex()))
    more, lines = counter_problems(result, "end", expected_counters(outcomes))
    problems += more
    summary += lines
    expect(problems, outcomes == {"unsupported": 7, "not_for_us": 1, "oversize": 1, "icmp": 1},
           "outcomes %s" % outcomes)
    summary.append("%.0f s to simulate %s us" % (result.wall_seconds, result.done["time_us"]))
    ts.report("rx_forms", problems, summary)


def test_frame_builders():
    # the forms above on their own, so a builder fault cannot pass as an RTL
    # answer
    frame = echo_request(b"\x01" * 8, 1, 2, tag=0x2005, fragment=0x2000, options=b"\x01\x01\x01\x01")
    assert frame[12:18] == bytes.fromhex("81002005" "0800")
    header = frame[18:42]
    assert header[0] == 0x46 and header[6:8] == b"\x20\x00" and checksum(header) == 0
    assert struct.unpack(">H", header[2:4])[0] == 24 + 16 and checksum(frame[42:]) == 0
    assert checksum(echo_request(b"", 1, 2, header_break=True)[14:34]) != 0
    assert arp_request(OWN_IP, tag=7)[12:18] == bytes.fromhex("81000007" "0806")
    assert with_errors(b"\x55\x55", 1) == [0x55, 0x155] and outside_frame(b"\x0e") == [0x30E]
    assert len(with_fcs(echo_request(bytes(1472), 1, 1, tag=1))) == 1522


BUILDERS = {
    "rx_frames": build_rx_frames,
    "rx_clock_stop": build_rx_clock_stop,
    "rx_eth_reset": build_rx_eth_reset,
    "rx_during_sweep": build_rx_during_sweep,
    "rx_errors": build_rx_errors,
    "rx_forms": build_rx_forms,
}
