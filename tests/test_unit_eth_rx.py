# ============================================================================
# test_unit_eth_rx.py  Receive path, ARP and echo replies, fit packets
# ============================================================================

import os
import struct
import sys
import zlib

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtlsim  # noqa: E402
from test_top import ethernet_frame  # noqa: E402

ROOT = rtlsim.ROOT

OWN_MAC = bytes.fromhex("02504f434d00")
OWN_IP = bytes([192, 168, 1, 100])
HOST_MAC = bytes.fromhex("5a0102030405")
HOST_IP = bytes([192, 168, 1, 1])
BROADCAST = b"\xff" * 6

COUNTERS = ("frames", "arp", "icmp", "fcs", "runt", "oversize", "not_for_us", "unsupported",
            "buffer_full", "error", "bad_header")
REASONS = COUNTERS[3:]

# eth register addresses
MAC_HI, MAC_LO, IP_SRC, TX_CTRL = 0x000, 0x001, 0x002, 0x007

MAX_ECHO_DATA = 1472


# ============================================================================
# Frames
# ============================================================================

def fold(total):
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def internet_sum(data):
    if len(data) % 2:
        data = data + b"\0"
    return fold(sum(struct.unpack(">%dH" % (len(data) // 2), data)))


def wire(body, crc_break=False, pad=True):
    # preamble, start delimiter, body padded to 60 bytes, FCS
    if pad and len(body) < 60:
        body = body + bytes(60 - len(body))
    crc = zlib.crc32(body) ^ (0x5A if crc_break else 0)
    return bytes([0x55] * 7 + [0xD5]) + body + struct.pack("<I", crc)


def arp_request(target=OWN_IP, sender_mac=HOST_MAC, sender_ip=HOST_IP, destination=BROADCAST, oper=1,
                hardware=1):
    arp = struct.pack(">HHBBH", hardware, 0x0800, 6, 4, oper) + sender_mac + sender_ip + bytes(6) + target
    return destination + sender_mac + b"\x08\x06" + arp


def ipv4(payload, protocol=1, source=HOST_IP, destination=OWN_IP, identification=0x1C46, flags=0x4000, ttl=64,
         tos=0, header_break=False, version=0x45, total=None):
    total = 20 + len(payload) if total is None else total
    header = struct.pack(">BBHHHBBH", version, tos, total, identification, flags, ttl, protocol, 0)
    header += source + destination
    checksum = (~internet_sum(header)) & 0xFFFF
    if header_break:
        checksum ^= 0x0100
    return header[:10] + struct.pack(">H", checksum) + header[12:] + payload


def icmp(ident, sequence, data, kind=8, code=0, checksum_break=False):
    message = struct.pack(">BBHHH", kind, code, 0, ident, sequence) + data
    checksum = (~internet_sum(message)) & 0xFFFF
    if checksum_break:
        checksum ^= 0x0001
    return message[:2] + struct.pack(">H", checksum) + message[4:]


def ping(ident, sequence, data, destination=OWN_MAC, destination_ip=OWN_IP, **options):
    icmp_options = {key: options.pop(key) for key in ("kind", "code", "checksum_break") if key in options}
    packet = ipv4(icmp(ident, sequence, data, **icmp_options), destination=destination_ip, **options)
    return destination + HOST_MAC + b"\x08\x00" + packet


def payload(rng, length):
    return bytes(rng.integers(0, 256, length, dtype=np.uint8))


# ============================================================================
# Expected replies
# ============================================================================

def arp_reply(request, own_mac=OWN_MAC, own_ip=OWN_IP):
    sender_mac, sender_ip = request[22:28], request[28:32]
    arp = struct.pack(">HHBBH", 1, 0x0800, 6, 4, 2) + own_mac + own_ip + sender_mac + sender_ip
    return request[6:12] + own_mac + b"\x08\x06" + arp


def echo_reply(request, own_mac=OWN_MAC):
    total = struct.unpack(">H", request[16:18])[0]
    ip = bytearray(request[14:14 + total])
    ip[12:16], ip[16:20] = request[30:34], request[26:30]
    message = bytearray(ip[20:])
    message[0], message[2:4] = 0, b"\0\0"
    message[2:4] = struct.pack(">H", (~internet_sum(bytes(message))) & 0xFFFF)
    return request[6:12] + own_mac + b"\x08\x00" + bytes(ip[:20]) + bytes(message)


def check_frame(raw):
    # Returns (body without FCS, problems) of one transmitted frame
    problems = []
    if raw[:8] != bytes([0x55] * 7 + [0xD5]):
        problems.append("preamble %s" % raw[:8].hex())
    body, fcs = raw[8:-4], raw[-4:]
    if struct.pack("<I", zlib.crc32(body)) != fcs:
        problems.append("FCS %s" % fcs.hex())
    if len(body) < 60:
        problems.append("%d bytes before the FCS" % len(body))
    return body, problems


def check_reply(body, request, expected):
    # Field by field against the expected reply, then the checksums on
    # their own; padding must be zero
    problems = []
    if request[12:14] == b"\x08\x06":
        fields = [("destination", 0, 6), ("source", 6, 12), ("type", 12, 14), ("hardware", 14, 16),
                  ("protocol", 16, 18), ("lengths", 18, 20), ("operation", 20, 22), ("sender MAC", 22, 28),
                  ("sender IP", 28, 32), ("target MAC", 32, 38), ("target IP", 38, 42)]
    else:
        fields = [("destination", 0, 6), ("source", 6, 12), ("type", 12, 14), ("version", 14, 16),
                  ("IP length", 16, 18), ("identification", 18, 20), ("fragment", 20, 22), ("TTL", 22, 23),
                  ("protocol", 23, 24), ("IP checksum", 24, 26), ("IP source", 26, 30),
                  ("IP destination", 30, 34), ("ICMP type", 34, 35), ("ICMP code", 35, 36),
                  ("ICMP checksum", 36, 38), ("identifier", 38, 40), ("sequence", 40, 42),
                  ("data", 42, len(expected))]
        if internet_sum(body[14:34]) != 0xFFFF:
            problems.append("IPv4 header checksum does not verify")
        if internet_sum(body[34:len(expected)]) != 0xFFFF:
            problems.append("ICMP checksum does not verify")
    for name, start, end in fields:
        if body[start:end] != expected[start:end]:
            problems.append("%s %s, expected %s" % (name, body[start:end].hex()[:40], expected[start:end].hex()[:40]))
    if len(body) != max(60, len(expected)):
        problems.append("%d bytes, expected %d" % (len(body), max(60, len(expected))))
    if any(body[len(expected):]):
        problems.append("padding not zero")
    return problems


def classify(body):
    if body[12:14] == b"\x08\x06":
        return "arp"
    if body[12:14] == b"\x08\x00" and body[23] == 1:
        return "icmp"
    if body[12:14] == b"\x08\x00" and body[23] == 17:
        return "udp"
    return "other"


def check_udp(body):
    problems = []
    total = struct.unpack(">H", body[16:18])[0]
    ip = body[14:14 + total]
    if internet_sum(ip[:20]) != 0xFFFF:
        problems.append("UDP packet IPv4 header checksum")
    udp = ip[20:]
    pseudo = ip[12:20] + struct.pack(">HH", 17, len(udp))
    if fold(internet_sum(pseudo) + internet_sum(udp)) != 0xFFFF:
        problems.append("UDP checksum")
    return udp[8:], problems


def spectrum_points(packet):
    values = [0x3F800000 + 4096 * packet + i for i in range(256)]
    flags = [i % 16 for i in range(256)]
    data = struct.pack(">256I", *values)
    data += bytes((flags[2 * i] << 4) | flags[2 * i + 1] for i in range(128))
    return data


# ============================================================================
# Simulation
# ============================================================================

@pytest.fixture(scope="module")
def simulator():
    sources = rtlsim.unit_sources("eth", "ocm_eth.sv")
    models = [ROOT / "tb" / "models" / "ecp5" / name for name in ("IDDRX1F.sv", "ODDRX1F.sv", "BB.sv")]
    return rtlsim.build_verilator("eth_rx", "tb_eth_rx", [rtlsim.testbench("eth_rx")] + models + sources)


class Script:
    # Each frame carries the counter it must land in: arp, icmp, a drop
    # reason, or None for a frame that must not be counted at all
    def __init__(self, phy_wait=True):
        # Replies wait for the end of the PHY reset, 16 us after the unit reset
        self.lines = ["2 20000"] if phy_wait else []
        self.requests = []
        self.counts = {}

    def frame(self, body_or_raw, expect, gap=16, error_at=-1, stop_at=-1, raw=False, **wire_options):
        data = body_or_raw if raw else wire(body_or_raw, **wire_options)
        self.lines.append("1 %d %d %d %d %s" % (gap, error_at, stop_at, len(data), data.hex(" ")))
        self.requests.append((body_or_raw, expect in ("arp", "icmp")))
        if expect is not None:
            self.counts["frames"] = self.counts.get("frames", 0) + 1
            self.counts[expect] = self.counts.get(expect, 0) + 1

    def command(self, *fields):
        self.lines.append(" ".join(str(field) for field in fields))


def run_script(simulator, name, script, rxc_period_ps=7996):
    folder = rtlsim.work_folder("eth_rx/" + name)
    (folder / "frames.txt").write_text("\n".join(script.lines) + "\n")
    done = rtlsim.run(simulator, {"test": name, "FRAMES": folder / "frames.txt", "OUT": folder / "tx.txt",
                                  "rxc_period_ps": rxc_period_ps}, timeout=600)
    frames = []
    for line in (folder / "tx.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] != "T":
            pytest.fail("unparsed transmit line %r" % line[:80])
        frames.append((int(fields[1]), bytes.fromhex(fields[2])))
    print("eth_rx %s: %s" % (name, " ".join("%s=%s" % item for item in done.items())))
    return done, frames


def check_run(done, frames, script, problems, own_mac=OWN_MAC, own_ip=OWN_IP, udp_check=None):
    # Counters exactly, replies in request order, no other frame
    expected = script.counts
    if int(done["errors"]) != 0:
        problems.append("testbench errors: %s" % done["errors"])
    counts = {key: int(done[key]) for key in COUNTERS}
    for key in COUNTERS:
        if counts[key] != expected.get(key, 0):
            problems.append("%s %d, expected %d" % (key, counts[key], expected.get(key, 0)))
    dropped = sum(counts[key] for key in REASONS)
    if int(done["dropped"]) != dropped:
        problems.append("RX_DROPPED %s, reasons add up to %d" % (done["dropped"], dropped))
    if counts["frames"] != counts["arp"] + counts["icmp"] + dropped:
        problems.append("RX_FRAMES %d is not answered plus dropped" % counts["frames"])

    replies, packets = [], []
    for time, raw in frames:
        body, frame_problems = check_frame(raw)
        problems += ["frame at %d ps: %s" % (time, text) for text in frame_problems]
        kind = classify(body)
        if kind in ("arp", "icmp"):
            replies.append(body)
        elif kind == "udp":
            packets.append(body)
        else:
            problems.append("unexpected frame %s" % body[:20].hex())
    answered = [(request, answer) for request, answer in script.requests if answer]
    if len(replies) != len(answered):
        problems.append("%d replies, expected %d" % (len(replies), len(answered)))
    for number, (body, (request, answer)) in enumerate(zip(replies, answered)):
        if request[12:14] == b"\x08\x06":
            wanted = arp_reply(request, own_mac, own_ip)
        else:
            wanted = echo_reply(request, own_mac)
        problems += ["reply %d: %s" % (number, text) for text in check_reply(body, request, wanted)]
    if udp_check is not None:
        udp_check(packets, problems)
    elif packets:
        problems.append("%d unexpected UDP packets" % len(packets))
    return replies, packets


def finish(problems):
    if problems:
        pytest.fail("\n".join(problems[:40]))


# ============================================================================
# Cases
# ============================================================================

def test_eth_rx_arp(simulator):
    new_mac, new_ip = bytes.fromhex("02aabbccddee"), bytes([10, 1, 2, 3])
    script = Script()
    script.frame(arp_request(), "arp")
    script.frame(arp_request(destination=OWN_MAC, sender_mac=bytes.fromhex("0a0b0c0d0e0f"),
                             sender_ip=bytes([192, 168, 1, 77])), "arp")
    script.frame(arp_request(target=bytes([192, 168, 1, 99])), "not_for_us")
    script.frame(arp_request(destination=bytes.fromhex("02504f434d01")), "not_for_us")
    script.frame(arp_request(target=new_ip), "not_for_us")
    script.frame(arp_request(oper=2), "unsupported")
    script.frame(arp_request(hardware=6), "unsupported")
    done, frames = run_script(simulator, "arp", script)
    problems = []
    check_run(done, frames, script, problems)
    finish(problems)

    # New own addresses, then requests for the new and the old IP
    script = Script()
    script.command(3, "%03x" % MAC_HI, new_mac[:2].hex())
    script.command(3, "%03x" % MAC_LO, new_mac[2:].hex())
    script.command(3, "%03x" % IP_SRC, new_ip.hex())
    script.frame(arp_request(target=new_ip), "arp")
    script.frame(arp_request(target=OWN_IP), "not_for_us")
    script.frame(ping(4, 4, b"abc", destination=new_mac, destination_ip=new_ip), "icmp")
    script.frame(ping(4, 5, b"abc"), "not_for_us")
    done, frames = run_script(simulator, "arp_new_address", script)
    check_run(done, frames, script, problems, new_mac, new_ip)
    finish(problems)


@pytest.mark.parametrize("rxc_period_ps", [7996, 8004])
def test_eth_rx_icmp(simulator, rxc_period_ps):
    # rgmii_rxc 500 ppm fast and slow against eth_clk
    rng = np.random.default_rng(11)
    script = Script()
    for sequence, length in enumerate((0, 1, 18, 56, 57, 1000, MAX_ECHO_DATA)):
        script.frame(ping(0x4D31, sequence, payload(rng, length), tos=0x10 * (sequence % 3),
                          identification=0x100 + sequence, ttl=1 + 40 * sequence), "icmp", gap=12)
    done, frames = run_script(simulator, "icmp_%d" % rxc_period_ps, script, rxc_period_ps)
    problems = []
    check_run(done, frames, script, problems)
    finish(problems)


def test_eth_rx_drops(simulator):
    rng = np.random.default_rng(12)
    data = payload(rng, 56)
    good = ping(1, 1, data)
    vlan_tag = b"\x81\x00\x00\x05"
    other_ip = bytes([192, 168, 1, 101])
    script = Script()
    script.frame(good, "icmp")
    script.frame(good, "fcs", crc_break=True)
    script.frame(wire(good)[:8 + 63], "runt", raw=True)
    script.frame(ping(1, 2, b""), "icmp")                                       # 64 bytes
    script.frame(ping(1, 3, payload(rng, MAX_ECHO_DATA + 1)), "oversize")       # 1,519 bytes
    script.frame(OWN_MAC + HOST_MAC + vlan_tag + ping(1, 4, payload(rng, MAX_ECHO_DATA))[12:],
                 "unsupported")                                                 # 1,522 bytes tagged
    script.frame(OWN_MAC + HOST_MAC + vlan_tag + ping(1, 5, payload(rng, MAX_ECHO_DATA + 1))[12:],
                 "oversize")                                                    # 1,523 bytes tagged
    script.frame(wire(good)[:8 + 2000] + bytes(3000), "oversize", raw=True)
    script.frame(ping(1, 6, data, destination=bytes.fromhex("02504f434d01")), "not_for_us")
    script.frame(ping(1, 7, data, destination=BROADCAST), "not_for_us")
    script.frame(ping(1, 8, data, destination=bytes.fromhex("01005e000001")), "not_for_us")
    script.frame(ping(1, 9, data, destination_ip=other_ip), "not_for_us")
    script.frame(ethernet_frame(rng, data), "not_for_us", raw=True)             # UDP to another host
    script.frame(OWN_MAC + HOST_MAC + b"\x08\x00" + ipv4(data, protocol=17), "unsupported")
    script.frame(ping(1, 10, data, kind=13), "unsupported")
    script.frame(ping(1, 11, data, kind=0), "unsupported")
    script.frame(ping(1, 12, data, flags=0x2000), "unsupported")                # first fragment
    script.frame(ping(1, 13, data, flags=0x0010), "unsupported")                # later fragment
    script.frame(ping(1, 14, data, version=0x46), "unsupported")                # options
    script.frame(ping(1, 15, data, version=0x65), "unsupported")
    script.frame(OWN_MAC + HOST_MAC + b"\x86\xdd" + bytes(60), "unsupported")
    script.frame(ping(1, 16, data, header_break=True), "bad_header")
    script.frame(ping(1, 17, data, checksum_break=True), "bad_header")
    script.frame(ping(1, 18, data, total=120), "bad_header")                    # beyond the frame
    script.frame(ping(1, 19, b"", total=27), "bad_header")                      # no ICMP header
    script.frame(good, "error", error_at=30)
    script.frame(good, "error", error_at=len(wire(good)) - 1)
    script.frame(ping(1, 20, data), "icmp")
    done, frames = run_script(simulator, "drops", script)
    problems = []
    check_run(done, frames, script, problems)
    finish(problems)


def test_eth_rx_rxc_stop(simulator):
    # A 3 us stop mid-frame leaves the frame open until the time-out; a
    # 40 ns stop ends it early with a bad FCS. A stop in the preamble loses
    # a frame that was never started, so nothing is counted.
    rng = np.random.default_rng(13)
    script = Script()
    script.command(8, 3000)
    script.frame(ping(7, 1, payload(rng, 100)), "icmp")
    script.frame(ping(7, 2, payload(rng, 100)), "error", stop_at=60)
    script.frame(ping(7, 3, payload(rng, 100)), "icmp")
    script.frame(ping(7, 4, payload(rng, 300)), None, stop_at=2)
    script.frame(arp_request(), "arp")
    script.command(8, 40)
    script.frame(ping(7, 5, payload(rng, 300)), "fcs", stop_at=200)
    script.frame(ping(7, 6, payload(rng, 20)), "icmp")
    done, frames = run_script(simulator, "rxc_stop", script)
    problems = []
    check_run(done, frames, script, problems)
    finish(problems)


def test_eth_rx_buffer_full(simulator):
    # The PHY reset holds replies for 2,000 cycles after the unit reset, so
    # the third request finds both buffers waiting. A frame that would not
    # be answered keeps its own reason.
    rng = np.random.default_rng(14)
    script = Script(phy_wait=False)
    script.frame(ping(9, 1, payload(rng, 64)), "icmp", gap=2)
    script.frame(arp_request(), "arp", gap=2)
    script.frame(ping(9, 3, payload(rng, 64)), "buffer_full", gap=2)
    script.frame(arp_request(target=bytes([1, 2, 3, 4])), "not_for_us", gap=2)
    script.command(7)
    script.command(2, 30000)
    script.frame(ping(9, 4, payload(rng, 64)), "icmp")
    done, frames = run_script(simulator, "buffer_full", script)
    problems = []
    check_run(done, frames, script, problems)
    finish(problems)


def spectrum_check(count):
    def check(bodies, problems):
        if len(bodies) != count:
            problems.append("%d spectrum packets, expected %d" % (len(bodies), count))
        for number, body in enumerate(bodies):
            data, udp_problems = check_udp(body)
            problems.extend("packet %d: %s" % (number, text) for text in udp_problems)
            magic, kind, version, sequence = struct.unpack(">IBBH", data[:8])
            if (magic, kind, version, sequence) != (0x4F434D31, 1, 1, number):
                problems.append("packet %d: header %s" % (number, data[:8].hex()))
            if data[32:] != spectrum_points(number):
                problems.append("packet %d: points differ" % number)
    return check


def replies_between(frames):
    kinds = [classify(check_frame(raw)[0]) for _, raw in frames]
    if "udp" not in kinds:
        return 0
    first, last = kinds.index("udp"), len(kinds) - 1 - kinds[::-1].index("udp")
    return sum(1 for kind in kinds[first:last] if kind in ("arp", "icmp"))


def test_eth_rx_with_spectra(simulator):
    # Requests 16 us apart while 24 spectrum packets leave: every packet
    # and every reply must arrive whole and in order.
    rng = np.random.default_rng(15)
    packets = 24
    script = Script()
    script.command(2, 30000)
    script.command(6, packets)
    for number in range(30):
        if number % 5 == 4:
            script.frame(arp_request(), "arp", gap=2000)
        else:
            script.frame(ping(3, number, payload(rng, int(rng.integers(0, MAX_ECHO_DATA + 1)))), "icmp", gap=2000)
    done, frames = run_script(simulator, "spectra", script)
    problems = []
    check_run(done, frames, script, problems, udp_check=spectrum_check(packets))
    if int(done["tx_packets"]) != packets:
        problems.append("TX_PACKETS %s" % done["tx_packets"])
    if replies_between(frames) < 10:
        problems.append("only %d replies between the first and last packet" % replies_between(frames))
    finish(problems)


def test_eth_rx_flood_with_spectra(simulator):
    # Requests back to back at line rate while spectra leave. Replies and
    # packets alternate, so some requests find both buffers waiting; the
    # replies sent must be an ordered subset and the rest counted full.
    rng = np.random.default_rng(19)
    packets = 24
    requests = 60
    script = Script()
    script.command(2, 30000)
    script.command(6, packets)
    bodies = [ping(6, number, payload(rng, int(rng.integers(0, MAX_ECHO_DATA + 1)))) for number in range(requests)]
    for body in bodies:
        script.frame(body, "icmp", gap=12)
    done, frames = run_script(simulator, "flood", script)
    problems = []
    answered = int(done["icmp"])
    full = int(done["buffer_full"])
    if answered + full != requests or int(done["frames"]) != requests:
        problems.append("frames %s, answered %d, buffer full %d of %d" % (done["frames"], answered, full, requests))
    replies, udp = [], []
    for _, raw in frames:
        body, frame_problems = check_frame(raw)
        problems.extend(frame_problems)
        (replies if classify(body) == "icmp" else udp).append(body)
    spectrum_check(packets)(udp, problems)
    sequences = [struct.unpack(">H", body[40:42])[0] for body in replies]
    if sequences != sorted(sequences) or len(set(sequences)) != len(sequences):
        problems.append("replies out of order: %s" % sequences)
    if len(replies) != answered:
        problems.append("%d replies for ICMP_ANSWERED %d" % (len(replies), answered))
    for body, sequence in zip(replies, sequences):
        request = bodies[sequence]
        problems.extend("reply %d: %s" % (sequence, text) for text in check_reply(body, request, echo_reply(request)))
    if full == 0 or replies_between(frames) < 10:
        problems.append("flood did not load the transmitter: %d full, %d replies between packets"
                        % (full, replies_between(frames)))
    finish(problems)


def test_eth_rx_eth_reset(simulator):
    # An eth reset in the middle of a request: the request is lost without
    # a count, and the receive path answers the next one after the reset.
    rng = np.random.default_rng(16)
    script = Script()
    script.frame(ping(5, 1, payload(rng, 200)), "icmp")
    script.command(7)
    script.command(2, 30000)
    script.command(4, 1000, 500)
    script.frame(ping(5, 2, payload(rng, 400)), None, gap=0)
    script.command(7)
    script.command(2, 30000)
    script.frame(ping(5, 3, payload(rng, 200)), "icmp")
    done, frames = run_script(simulator, "eth_reset", script)
    problems = []
    # Counters restart at the reset, so only the last request is counted
    script.counts = {"frames": 1, "icmp": 1}
    check_run(done, frames, script, problems)
    finish(problems)


def test_eth_rx_fit_packet(simulator):
    rng = np.random.default_rng(17)
    results = []
    script = Script()
    script.command(2, 30000)
    for number in range(3):
        words = [int(word) for word in rng.integers(0, 1 << 32, 13, dtype=np.uint64)]
        words[0] = (number << 24) | (1 << 16) | (100 + number)
        results.append(words)
        script.command(5, *("%08x" % word for word in words))
        script.command(2, 20000)
    script.frame(ping(2, 1, payload(rng, 30)), "icmp")
    toggles = []

    def udp_check(bodies, problems):
        if len(bodies) != len(results):
            problems.append("%d fit packets, expected %d" % (len(bodies), len(results)))
        for number, (body, words) in enumerate(zip(bodies, results)):
            data, udp_problems = check_udp(body)
            problems.extend("fit packet %d: %s" % (number, text) for text in udp_problems)
            if len(data) != 68:
                problems.append("fit packet %d: payload of %d bytes" % (number, len(data)))
                continue
            magic, kind, version, sequence, seconds, nanoseconds = struct.unpack(">IBBHII", data[:16])
            if (magic, kind, version, sequence) != (0x4F434D31, 2, 2, number):
                problems.append("fit packet %d: header %s" % (number, data[:8].hex()))
            if list(struct.unpack(">13I", data[16:])) != words:
                problems.append("fit packet %d: words differ" % number)
            # Unaligned time base: bit 30 set. The toggle passes two
            # synchronizer stages and the edge compare.
            delay = (nanoseconds & 0x3FFFFFFF) - toggles[number]
            if not nanoseconds & (1 << 30) or not 16 <= delay <= 40:
                problems.append("fit packet %d: time stamp %08x, %d ns after the toggle"
                                % (number, nanoseconds, delay))

    done, frames = run_script(simulator, "fit", script)
    toggles.extend(int(value) for value in done["fit_toggle_ns"].split(","))
    problems = []
    check_run(done, frames, script, problems, udp_check=udp_check)
    if int(done["tx_packets"]) != len(results):
        problems.append("TX_PACKETS %s" % done["tx_packets"])
    finish(problems)


def test_eth_rx_status_packet(simulator):
    # With TX_CTRL [1] set a status packet follows the rollover of the
    # 10 ms second of the testbench; it shares the record path of the fit
    # packet. A request in the same second is answered as usual.
    rng = np.random.default_rng(20)
    words = [int(word) for word in rng.integers(0, 1 << 32, 6, dtype=np.uint64)]
    script = Script()
    script.command(3, "%03x" % TX_CTRL, "00000003")
    script.command(9, *("%08x" % word for word in words))
    script.frame(ping(8, 1, payload(rng, 30)), "icmp")
    script.command(2, 10_500_000)

    def udp_check(bodies, problems):
        if len(bodies) != 1:
            problems.append("%d status packets, expected 1" % len(bodies))
            return
        data, udp_problems = check_udp(bodies[0])
        problems.extend("status packet: %s" % text for text in udp_problems)
        magic, kind, version, sequence = struct.unpack(">IBBH", data[:8])
        if (magic, kind, version, sequence, len(data)) != (0x4F434D31, 3, 1, 0, 40):
            problems.append("status packet: header %s, %d bytes" % (data[:8].hex(), len(data)))
        got = list(struct.unpack(">6I", data[16:40]))
        if got[:5] != words[:5] or got[5] > 7:
            problems.append("status packet: words %s, expected %s and a time state"
                            % (["%08x" % word for word in got], ["%08x" % word for word in words[:5]]))

    done, frames = run_script(simulator, "status", script)
    problems = []
    check_run(done, frames, script, problems, udp_check=udp_check)
    finish(problems)


def test_eth_rx_checker_rejects_bad_replies():
    # The reply check itself must fail on a wrong reply
    rng = np.random.default_rng(18)
    request = ping(0x77, 9, payload(rng, 40))
    good = echo_reply(request)
    assert check_reply(good + bytes(60 - len(good)) if len(good) < 60 else good, request, good) == []
    broken = bytearray(good)
    broken[41] ^= 1
    assert any("sequence" in text for text in check_reply(bytes(broken), request, good))
    broken = bytearray(good)
    broken[36] ^= 1
    assert any("ICMP checksum" in text for text in check_reply(bytes(broken), request, good))
    broken = bytearray(good)
    broken[-1] ^= 0x80
    assert any("data" in text for text in check_reply(bytes(broken), request, good))
    arp = arp_request()
    wanted = arp_reply(arp)
    wrong = bytearray(wanted + bytes(18))
    wrong[31] ^= 1
    assert any("sender IP" in text for text in check_reply(bytes(wrong), arp, wanted))
    _, frame_problems = check_frame(wire(good)[:-1] + b"\0")
    assert frame_problems
