# ============================================================================
# test_top_cover.py  Top-level cases for lines the others miss
# ============================================================================

import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import top_support as ts  # noqa: E402
from top_support import CTL, DSP, SRAM, ETH, FIT, FLASH, US  # noqa: E402
from test_top import expect, read_value, new_case, steps, packets_of  # noqa: E402
from test_top_contention import quiet_case  # noqa: E402
from test_top_rx import (HOST_IP, HOST_MAC, OWN_IP, OWN_MAC, answer_problems, arp_request,  # noqa: E402
                         basic_case, checksum, counter_problems, echo_request, expected_counters)


start_cases = ts.case_starter()
run = ts.case_runner(__name__)


# ============================================================================
# Registers
# ============================================================================

IMAGE, LOCK_CLEAR, LED = 0x001, 0x003, 0x008
IRQ_DROPPED, IRQ_FAULT = 2, 4
IDENTITY = 0x4F434D02

X_TRIM, Y_TRIM = 0x028, 0x038
FIT_CTRL, FITS_SKIPPED = 0x006, 0x008
FIT_STATUS, FIT_COUNT, FIT_LO_START, FIT_LO_SPACING, FIT_RESULT = 0x000, 0x001, 0x010, 0x020, 0x040


def status_problems(result, refused=()):
    problems = []
    for start, end, tag, write, domain, address, wdata, rdata, status in result.spi:
        want = ts.REFUSED if tag in refused else ts.DONE
        expect(problems, status == want, "%s: status %02x, expected %02x" % (tag, status, want))
    for time, tag in result.polls_timed_out:
        problems.append("%s timed out at %.3f us" % (tag, time / US))
    return problems


def value_problems(result, expected):
    problems = []
    for tag, want in expected.items():
        have = read_value(result, tag)
        expect(problems, have == want, "%s: read %08x, expected %08x" % (tag, have, want))
    return problems


# ============================================================================
# Register map walk
# ============================================================================
# Every read and write path of the register blocks that the other cases
# leave alone, each against the reset value or the value written: the ctl
# identity, image, lock and LED registers, the eth addresses and ports, the
# sram controls, the lane trims and the fit coefficients. Addresses between
# and above the registers read zero and ignore writes, and so do domains 6
# and 7.

REGISTER_WRITES = [
    (CTL, LED, 0xFA, 0xA), (CTL, ts.SCRATCH, 0x5EC0_0DE5, 0x5EC0_0DE5), (CTL, ts.IRQ_ENABLE, 0xFF, 0x7),
    (ETH, ts.IP_DST, 0xC0A8_0A0B, 0xC0A8_0A0B), (ETH, ts.MAC_DST_HI, 0xABCD_0012, 0x0012),
    (ETH, ts.MAC_DST_LO, 0x3456_789A, 0x3456_789A), (ETH, ts.UDP_PORTS, 0x1234_5678, 0x1234_5678),
    (ETH, ts.MAC_HI, 0xFFFF_0250, 0x0250), (ETH, ts.MAC_LO, 0x1122_3344, 0x1122_3344),
    (ETH, ts.IP_SRC, 0xC0A8_0A64, 0xC0A8_0A64),
    (SRAM, ts.STREAM_CTRL, 0, 0), (SRAM, ts.READ_PHASE, 0x7, 0x3), (SRAM, FIT_CTRL, 1, 1),
    (DSP, X_TRIM + 3, 0x1FF, 0x7F), (DSP, Y_TRIM + 7, 0x41, 0x41),
    (FIT, FIT_LO_START + 4, 0x4120_0000, 0x4120_0000), (FIT, FIT_LO_SPACING + 15, 0xBF80_0000, 0xBF80_0000),
]
UNUSED = [(CTL, 0x00E), (CTL, 0x100), (DSP, 0x00A), (DSP, 0x040), (SRAM, 0x009), (SRAM, 0x0F0), (ETH, 0x00D),
          (ETH, 0x013), (ETH, 0x020), (ETH, 0x418), (FIT, 0x002), (FIT, 0x030), (FIT, 0x04C), (FIT, 0x050)]


def build_register_map():
    case = quiet_case("register_map", 801, 2600)
    host = case.host
    host.read(CTL, ts.ID, "ctl.id")
    host.read(CTL, IMAGE, "ctl.image")
    host.write(CTL, LOCK_CLEAR, 0x300, "ctl.lock_clear")
    host.read(CTL, ts.LOCK, "ctl.lock")
    host.read(CTL, ts.SOFT_RESET, "ctl.soft_reset")
    host.write(CTL, ts.IRQ_STATUS, IRQ_DROPPED | IRQ_FAULT, "ctl.irq_clear")
    host.read(CTL, ts.IRQ_STATUS, "ctl.irq_status")
    host.write(CTL, LOCK_CLEAR, 0x100, "ctl.lock_clear_a")
    host.write(CTL, LOCK_CLEAR, 0x200, "ctl.lock_clear_b")
    host.write(CTL, ts.IRQ_STATUS, IRQ_DROPPED, "ctl.irq_clear_dropped")
    host.write(CTL, ts.IRQ_STATUS, IRQ_FAULT, "ctl.irq_clear_fault")

    for domain, address in UNUSED:
        host.write(domain, address, 0xFFFF_FFFF, "unused.%d.%03x.write" % (domain, address))
    for domain, address, value, want in REGISTER_WRITES:
        host.read(domain, address, "reg.%d.%03x.reset" % (domain, address))
        host.write(domain, address, value, "reg.%d.%03x.write" % (domain, address))
        host.read(domain, address, "reg.%d.%03x.read" % (domain, address))
    for domain, address in UNUSED:
        host.read(domain, address, "unused.%d.%03x.read" % (domain, address))
    host.write(SRAM, ts.READ_PHASE, 2, "sram.phase2")
    host.read(SRAM, ts.READ_PHASE, "sram.phase2.read")

    for domain in (6, 7):
        host.write(domain, 0x00F, 0x1234_5678, "domain%d.write" % domain)
        host.read(domain, 0x00F, "domain%d.read" % domain)

    host.read(SRAM, ts.SLOT_STEPS, "sram.slot_steps")
    host.read(SRAM, FITS_SKIPPED, "sram.fits_skipped")
    host.read(FIT, FIT_STATUS, "fit.status")
    host.read(FIT, FIT_COUNT, "fit.count")
    for word in (0, 11):
        host.read(FIT, FIT_RESULT + word, "fit.result%d" % word)
    return case


RESET_VALUES = {
    (CTL, LED): 0, (CTL, ts.SCRATCH): 0, (CTL, ts.IRQ_ENABLE): 0,
    (SRAM, ts.STREAM_CTRL): 1, (SRAM, ts.READ_PHASE): 0, (SRAM, FIT_CTRL): 0,
    (DSP, X_TRIM + 3): 0, (DSP, Y_TRIM + 7): 0,
    (FIT, FIT_LO_START + 4): 0, (FIT, FIT_LO_SPACING + 15): 0,
}


def test_top_register_map():
    result = run("register_map")
    problems = status_problems(result)
    expected = {"ctl.id": IDENTITY, "ctl.image": 0, "ctl.lock": 0x3, "ctl.soft_reset": 0,
                "sram.slot_steps": 0, "sram.fits_skipped": 0, "fit.status": 0, "fit.count": 0,
                "fit.result0": 0, "fit.result11": 0, "domain6.read": 0, "domain7.read": 0,
                "sram.phase2.read": 2}
    expect(problems, read_value(result, "ctl.irq_status") & (IRQ_DROPPED | IRQ_FAULT) == 0,
           "IRQ_STATUS %x after its clear" % read_value(result, "ctl.irq_status"))
    for domain, address, value, want in REGISTER_WRITES:
        reset = RESET_VALUES.get((domain, address), ts.ETH_RESET.get(address) if domain == ETH else None)
        expected["reg.%d.%03x.reset" % (domain, address)] = reset
        expected["reg.%d.%03x.read" % (domain, address)] = want
    for domain, address in UNUSED:
        expected["unused.%d.%03x.read" % (domain, address)] = 0
    problems += value_problems(result, expected)
    assert not problems, "\n".join(problems)


# ============================================================================
# Seconds load
# ============================================================================
# A TIME_SEC write takes effect at the next second of the time base, and
# the count goes on from the loaded value.

LOADED_SECONDS = 0x0001_2345


def build_seconds_load():
    case = quiet_case("seconds_load", 802, 2200)
    host = case.host
    host.read(ETH, ts.TIME_SEC, "before")
    host.write(ETH, ts.TIME_SEC, LOADED_SECONDS, "load")
    host.read(ETH, ts.TIME_SEC, "pending")
    host.poll(ETH, ts.TIME_SEC, 0xFFFF_FFFF, LOADED_SECONDS, 1.2 * ts.second_ps() / US, "loaded")
    host.wait_us(ts.second_ps() / US + 20)
    host.read(ETH, ts.TIME_SEC, "next")
    return case


def test_top_seconds_load():
    result = run("seconds_load")
    problems = status_problems(result)
    before = read_value(result, "before")
    pending = read_value(result, "pending")
    expect(problems, before <= 2, "TIME_SEC %d before the load, %.0f us from the eth reset"
           % (before, result.one("before")[0] / US))
    # Unless a second ends between the write and the read, the old count
    # is still there
    expect(problems, pending in (before, before + 1, LOADED_SECONDS),
           "TIME_SEC %d right after the write, %d before it" % (pending, before))
    expect(problems, read_value(result, "next") == LOADED_SECONDS + 1,
           "TIME_SEC %d a second after the load, expected %d" % (read_value(result, "next"), LOADED_SECONDS + 1))
    assert not problems, "\n".join(problems)


# ============================================================================
# Flash limits
# ============================================================================
# The refusals that the flash cases leave out, each on its own: a page
# program with fewer buffer bytes than FLASH_LENGTH, a 65th buffer word,
# FLASH_LENGTH of 0 and of 257, a page program across a page, and a 32 KB
# block erase of the golden region. Nothing reaches the flash.

FLASH_STATUS, FLASH_COMMAND, FLASH_ADDRESS, FLASH_LENGTH, FLASH_DATA = range(5)
FLASH_REFUSED = 4
SPARE_PAGE = 0x7F0000


def flash_refusal(host, register, value, name):
    host.write(FLASH, register, value, name + ".write")
    host.read(FLASH, FLASH_STATUS, name + ".status")
    host.write(FLASH, FLASH_STATUS, 0, name + ".clear")


def build_flash_limits():
    case = quiet_case("flash_limits", 803, 3000)
    host = case.host
    host.write(FLASH, FLASH_ADDRESS, SPARE_PAGE, "short.address")
    host.write(FLASH, FLASH_LENGTH, 12, "short.length")
    for word in range(2):
        host.write(FLASH, FLASH_DATA, 0x1111_1111 * (word + 1), "short.fill%d" % word)
    flash_refusal(host, FLASH_COMMAND, 0x02, "short")

    for word in range(2, 64):
        host.write(FLASH, FLASH_DATA, 0x0101_0101 * word, "full.fill%d" % word)
    flash_refusal(host, FLASH_DATA, 0xDEAD_BEEF, "word65")

    flash_refusal(host, FLASH_LENGTH, 0, "length0")
    flash_refusal(host, FLASH_LENGTH, 257, "length257")
    host.read(FLASH, FLASH_LENGTH, "length.kept")

    host.write(FLASH, FLASH_ADDRESS, SPARE_PAGE + 0x80, "across.address")
    host.write(FLASH, FLASH_LENGTH, 256, "across.length")
    flash_refusal(host, FLASH_COMMAND, 0x02, "across")

    host.write(FLASH, FLASH_ADDRESS, 0xFF8000, "block32.address")
    flash_refusal(host, FLASH_COMMAND, 0x52, "block32")
    host.read(FLASH, FLASH_STATUS, "end.status")
    return case


FLASH_CODES = {"short": 7, "word65": 7, "length0": 6, "length257": 6, "across": 6, "block32": 5}


def test_top_flash_limits():
    result = run("flash_limits")
    refused = ["%s.write" % name for name in FLASH_CODES]
    problems = status_problems(result, refused)
    for name, code in FLASH_CODES.items():
        status = read_value(result, name + ".status")
        expect(problems, status & FLASH_REFUSED and (status >> 4) & 0xF == code and not status & 1,
               "%s: FLASH_STATUS %08x, expected refused with code %d" % (name, status, code))
    expect(problems, read_value(result, "length.kept") == 12,
           "FLASH_LENGTH %d after refused writes of 0 and 257, expected 12" % read_value(result, "length.kept"))
    status = read_value(result, "end.status")
    expect(problems, status & 0xFF == 0 and (status >> 16) & 0xFF == 0,
           "FLASH_STATUS %08x at the end, expected no refusal and no command accepted" % status)
    expect(problems, not result.flash_frames, "%d flash frames, expected none" % len(result.flash_frames))
    counts = result.flash_counts
    expect(problems, counts is not None and (counts["programs"], counts["erases"]) == (0, 0),
           "flash model counts %s, expected no program or erase" % counts)
    assert not problems, "\n".join(problems)


# ============================================================================
# Fits skipped
# ============================================================================
# With FIT_CTRL [0] set and the fit domain held in reset, a completed sweep
# is counted in FITS_SKIPPED and its slot is never marked fitting. The
# sweep itself is dumped and streamed as usual.

SLOT = 3


def build_fits_skipped():
    case = new_case("fits_skipped", 804, 2400, count=64, n=4)
    host = case.host
    host.write(SRAM, FIT_CTRL, 1, "fit_ctrl")
    host.write(CTL, ts.SOFT_RESET, 1 << 3, "hold_fit")
    steps(host, SLOT, [0, 1], "s")
    host.packets(packets_of(128), 400, "sent")
    host.read(SRAM, FITS_SKIPPED, "skipped")
    host.read(SRAM, ts.SLOT_STATE, "slot_state")
    host.write(CTL, ts.SOFT_RESET, 0, "release_fit")
    host.poll(CTL, ts.RESET_STATE, 0xF, 0, 100, "released")
    host.read(FIT, FIT_STATUS, "fit_status")
    host.read(FIT, FIT_COUNT, "fit_count")
    return case


def test_top_fits_skipped():
    result = run("fits_skipped")
    problems, summary, expectations, stream = ts.standard_checks(result)
    problems += ts.check_sweeps(result, stream, [(SLOT, 0, 128)], expectations=expectations)
    problems += ts.step_status_problems(result, expectations, ["s0.status", "s1.status"])
    expect(problems, read_value(result, "skipped") == 1,
           "FITS_SKIPPED %d after one sweep with the fit domain in reset" % read_value(result, "skipped"))
    expect(problems, read_value(result, "slot_state") >> 16 == 0,
           "SLOT_STATE %08x, a slot marked fitting" % read_value(result, "slot_state"))
    expect(problems, read_value(result, "fit_status") & 3 == 0 and read_value(result, "fit_count") == 0,
           "FIT_STATUS %08x, FIT_COUNT %d after the release" % (read_value(result, "fit_status"),
                                                                read_value(result, "fit_count")))
    ts.report("fits_skipped", problems, summary)


# ============================================================================
# Receive drops
# ============================================================================
# Frames that are well formed but not answered: an ARP reply, IPv4 with
# options, a fragment, UDP, an echo request for another address, and VLAN
# tagged frames of 1,522 and 1,523 bytes. Each is counted once, in
# RX_UNSUPPORTED, RX_NOT_FOR_US or RX_OVERSIZE.

def ipv4_frame(payload, protocol=1, flags=0x4000, options=b"", destination_ip=OWN_IP):
    words = 5 + len(options) // 4
    header = struct.pack(">BBHHHBBHII", 0x40 | words, 0, 4 * words + len(payload), 0x1234, flags, 64, protocol, 0,
                         HOST_IP, destination_ip) + options
    header = header[:10] + struct.pack(">H", checksum(header)) + header[12:]
    return OWN_MAC + HOST_MAC + b"\x08\x00" + header + payload


def echo_payload(data):
    icmp = struct.pack(">BBHHH", 8, 0, 0, 0x55AA, 9) + data
    return icmp[:2] + struct.pack(">H", checksum(icmp)) + icmp[4:]


def tagged(frame, total):
    # 802.1Q tag after the source address, padded to total bytes with the FCS
    frame = frame[:12] + b"\x81\x00\x00\x05" + frame[12:]
    return frame + bytes(total - 4 - len(frame))


def build_rx_drops():
    case, rx = basic_case("rx_drops", 805, 1500, 200.0)
    rng = case.rng
    data = bytes(rng.integers(0, 256, 48, dtype="u1"))
    arp_reply = arp_request(OWN_IP)
    arp_reply = arp_reply[:20] + b"\x00\x02" + arp_reply[22:]
    rx.send("arp_reply", arp_reply, "unsupported")
    rx.send("ip_options", ipv4_frame(echo_payload(data), options=b"\x01\x01\x01\x00"), "unsupported")
    rx.send("ip_fragment", ipv4_frame(echo_payload(data), flags=0x2000), "unsupported")
    rx.send("udp", ipv4_frame(struct.pack(">HHHH", 0x1F90, 0x1F90, 8 + len(data), 0) + data, protocol=17),
            "unsupported")
    rx.send("echo_other", echo_request(data, 0x0102, 3, destination_ip=0xC0A80177), "not_for_us")
    echo = echo_request(bytes(rng.integers(0, 256, 1400, dtype="u1")), 0x0103, 4)
    rx.send("vlan_1522", tagged(echo, 1522), "unsupported")
    rx.send("vlan_1523", tagged(echo, 1523), "oversize")
    case.host.wait_us(30)
    rx.counters("end")
    return case


def test_top_rx_drops():
    result = run("rx_drops")
    problems, summary, outcomes = answer_problems(result, result.case.rx)
    lengths = {tag: len(result.case.rx.frames[tag][0]) - 8 for tag in ("vlan_1522", "vlan_1523")}
    expect(problems, lengths == {"vlan_1522": 1522, "vlan_1523": 1523}, "tagged frame lengths %s" % lengths)
    want = expected_counters(outcomes)
    expect(problems, want == {"unsupported": 5, "not_for_us": 1, "oversize": 1, "dropped": 7, "frames": 7},
           "outcomes %s" % outcomes)
    more, lines = counter_problems(result, "end", want)
    problems += more
    summary += lines
    ts.report("rx_drops", problems, summary)


# ============================================================================
# Case table
# ============================================================================

BUILDERS = {
    "register_map": build_register_map,
    "seconds_load": build_seconds_load,
    "flash_limits": build_flash_limits,
    "fits_skipped": build_fits_skipped,
    "rx_drops": build_rx_drops,
}
