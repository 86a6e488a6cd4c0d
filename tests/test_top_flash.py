# ============================================================================
# test_top_flash.py  Top-level cases of the flash bridge through the host port
# ============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import top_support as ts  # noqa: E402
from top_support import CTL, DSP, SRAM, ETH, FIT, FLASH  # noqa: E402
from test_top import expect, read_value  # noqa: E402


start_cases = ts.case_starter()
run = ts.case_runner(__name__)


# ============================================================================
# Registers and host sequences
# ============================================================================

FLASH_STATUS, FLASH_COMMAND, FLASH_ADDRESS, FLASH_LENGTH, FLASH_DATA, FLASH_GOLDEN = range(6)
BUSY, DONE_BIT, REFUSED_BIT, TIMED_OUT = 1, 2, 4, 8
JEDEC_ID = 0xEF4018
GOLDEN = 0xC00000

# Flash contents loaded before the run
READ_BASE = 0x012340
SPARE_PAGE = 0x7F0000
PROGRAM_ADDRESS = SPARE_PAGE + 0x10
PROGRAM_LENGTH = 20
JUMP_PAGE = 0xFFFF00


def transfer(host, opcode, address, length, tag, timeout_us=400):
    # address and length, the command, then FLASH_STATUS until busy clears
    # with done
    if address is not None:
        host.write(FLASH, FLASH_ADDRESS, address, tag + ".address")
    if length is not None:
        host.write(FLASH, FLASH_LENGTH, length, tag + ".length")
    host.write(FLASH, FLASH_COMMAND, opcode, tag + ".command")
    host.poll(FLASH, FLASH_STATUS, BUSY | DONE_BIT, DONE_BIT, timeout_us, tag + ".poll")


def read_words(host, count, tag):
    for index in range(count):
        host.read(FLASH, FLASH_DATA, "%s.data%d" % (tag, index))


def words_of(data):
    # buffer words, lowest address in [31:24], the last word zero-filled
    data = bytes(data) + bytes(-len(data) % 4)
    return [int.from_bytes(data[k:k + 4], "big") for k in range(0, len(data), 4)]


def new_case(name, seed, limit_us):
    case = ts.Case(name, seed, limit_us)
    for chain in range(2):
        i, q = ts.channel_samples(case.rng, 0, [(100.0, 20.0)], 4.0, period=ts.N)
        case.set_samples(chain, i, q)
    case.host.wait_us(2)
    case.host.poll(CTL, ts.RESET_STATE, 0xF, 0, 100, "up.resets")
    case.folder.mkdir(parents=True, exist_ok=True)
    case.contents = {}
    return case


def load(case, address, data, name):
    path = case.folder / ("flash_%s.hex" % name)
    path.write_text("\n".join("%02x" % byte for byte in data) + "\n")
    case.host.flash_load(address, path)
    case.contents[address] = bytes(data)


def spi_status_problems(result, allowed=()):
    # every frame answered done, except those expected otherwise
    problems = []
    for start, end, tag, write, domain, address, wdata, rdata, status in result.spi:
        if tag in allowed:
            continue
        expect(problems, status == ts.DONE, "%s: status %02x" % (tag, status))
    for time, tag in result.polls_timed_out:
        problems.append("%s timed out at %.3f us" % (tag, time / ts.US))
    return problems


def data_problems(result, tag, want):
    problems = []
    for index, word in enumerate(words_of(want)):
        have = read_value(result, "%s.data%d" % (tag, index))
        expect(problems, have == word, "%s word %d: %08x, expected %08x" % (tag, index, have, word))
    return problems


def last_status(result, tag):
    # FLASH_STATUS of the last poll of a transfer
    entries = result.spi_by_tag(tag + ".poll")
    return entries[-1][7] if entries else None


# ============================================================================
# ID, read, page program and refusals
# ============================================================================
# Every refusal is a write of FLASH_COMMAND after address and length that
# are accepted on their own. None may reach the flash, whose erase, program
# and chip erase counts are checked at the end.

REFUSALS = (
    ("erase_golden", 0x20, GOLDEN, None, 5),
    ("block_golden", 0xD8, 0xFF0000, None, 5),
    ("program_jump", 0x02, JUMP_PAGE, 4, 5),
    ("chip_c7", 0xC7, None, None, 3),
    ("chip_60", 0x60, None, None, 3),
)


def build_flash_access():
    case = new_case("flash_access", 301, 2500)
    rng = case.rng
    host = case.host
    load(case, READ_BASE, rng.integers(0, 256, 16, dtype="u1"), "read")
    load(case, GOLDEN, rng.integers(0, 256, 32, dtype="u1"), "golden")
    load(case, JUMP_PAGE, rng.integers(0, 256, 32, dtype="u1"), "jump")
    case.program = bytes(rng.integers(0, 256, PROGRAM_LENGTH, dtype="u1"))

    host.read(FLASH, FLASH_STATUS, "reset.status")
    host.read(FLASH, FLASH_LENGTH, "reset.length")
    host.read(FLASH, FLASH_GOLDEN, "golden")

    transfer(host, 0x9F, None, 3, "id")
    read_words(host, 1, "id")
    host.read(FLASH, FLASH_STATUS, "id.status")

    transfer(host, 0x03, READ_BASE + 1, 10, "read")
    read_words(host, 3, "read")

    host.write(FLASH, FLASH_ADDRESS, PROGRAM_ADDRESS, "program.address")
    host.write(FLASH, FLASH_LENGTH, PROGRAM_LENGTH, "program.length")
    for index, word in enumerate(words_of(case.program)):
        host.write(FLASH, FLASH_DATA, word, "program.fill%d" % index)
    host.write(FLASH, FLASH_COMMAND, 0x02, "program.command")
    host.read(FLASH, FLASH_STATUS, "program.busy")
    host.poll(FLASH, FLASH_STATUS, BUSY | DONE_BIT, DONE_BIT, 1000, "program.poll")
    transfer(host, 0x03, PROGRAM_ADDRESS, PROGRAM_LENGTH, "readback")
    read_words(host, 5, "readback")

    for name, opcode, address, length, code in REFUSALS:
        if address is not None:
            host.write(FLASH, FLASH_ADDRESS, address, name + ".address")
        if length is not None:
            host.write(FLASH, FLASH_LENGTH, length, name + ".length")
            host.write(FLASH, FLASH_DATA, 0, name + ".fill")
        host.write(FLASH, FLASH_COMMAND, opcode, name + ".command")
        host.read(FLASH, FLASH_STATUS, name + ".status")
    host.write(FLASH, FLASH_LENGTH, 1, "cleared.length")
    host.read(FLASH, FLASH_STATUS, "cleared.status")
    host.wait_us(5)
    host.flash_dump(SPARE_PAGE, 256, "spare")
    host.flash_dump(GOLDEN, 32, "golden")
    host.flash_dump(JUMP_PAGE, 256, "jump")
    return case


def test_top_flash_access():
    result = run("flash_access")
    case = result.case
    refused = ["%s.command" % name for name, *_ in REFUSALS]
    problems = spi_status_problems(result, refused)
    summary = []
    expect(problems, read_value(result, "reset.status") == 0 and read_value(result, "reset.length") == 1,
           "FLASH_STATUS %08x, FLASH_LENGTH %d after power-up" % (read_value(result, "reset.status"),
                                                                read_value(result, "reset.length")))
    expect(problems, read_value(result, "golden") == GOLDEN, "FLASH_GOLDEN %06x" % read_value(result, "golden"))

    problems += data_problems(result, "id", JEDEC_ID.to_bytes(3, "big"))
    status = read_value(result, "id.status")
    expect(problems, (status >> 16) & 0xFF == 0x9F and status & 0xF == DONE_BIT,
           "FLASH_STATUS %08x after the ID read, expected opcode 9F and done" % status)

    problems += data_problems(result, "read", case.contents[READ_BASE][1:11])

    busy = read_value(result, "program.busy")
    expect(problems, busy & BUSY, "FLASH_STATUS %08x right after the page program command, busy clear" % busy)
    status = last_status(result, "program")
    expect(problems, status is not None and (status >> 16) & 0xFF == 0x02 and (status >> 8) & 1 == 0
           and not status & (REFUSED_BIT | TIMED_OUT),
           "FLASH_STATUS %s at the end of the page program" % (status is None and "none" or "%08x" % status))
    problems += data_problems(result, "readback", case.program)
    time, address, spare = result.flash_dumps["spare"]
    offset = PROGRAM_ADDRESS - SPARE_PAGE
    expect(problems, spare[offset:offset + PROGRAM_LENGTH] == case.program,
           "flash bytes at %06x: %s, programmed %s" % (PROGRAM_ADDRESS, spare[offset:offset + PROGRAM_LENGTH].hex(),
                                                       case.program.hex()))
    expect(problems, set(spare[:offset] + spare[offset + PROGRAM_LENGTH:]) == {0xFF},
           "bytes of the spare page outside the program are not erased")

    for name, opcode, address, length, code in REFUSALS:
        spi_status = result.one(name + ".command")[8]
        expect(problems, spi_status == ts.REFUSED, "%s (%02x): SPI status %02x, expected refused"
               % (name, opcode, spi_status))
        status = read_value(result, name + ".status")
        expect(problems, status & REFUSED_BIT and (status >> 4) & 0xF == code and not status & BUSY,
               "%s (%02x): FLASH_STATUS %08x, expected refused with code %d" % (name, opcode, status, code))
        summary.append("%s: opcode %02x, SPI status %02x, FLASH_STATUS %08x" % (name, opcode, spi_status, status))
    status = read_value(result, "cleared.status")
    expect(problems, not status & REFUSED_BIT and (status >> 4) & 0xF == 0,
           "FLASH_STATUS %08x after an accepted write, refusal not cleared" % status)

    for name, address in (("golden", GOLDEN), ("jump", JUMP_PAGE)):
        time, _, data = result.flash_dumps[name]
        loaded = case.contents[address]
        expect(problems, data[:len(loaded)] == loaded, "%s region at %06x changed" % (name, address))
    counts = result.flash_counts
    expect(problems, counts is not None and (counts["programs"], counts["erases"], counts["chip_erases"],
                                             counts["status_writes"]) == (1, 0, 0, 0),
           "flash model counts %s, expected one program and nothing else" % counts)
    summary.append("flash model counts %s" % counts)
    problems += pin_problems(result)
    summary.append("%.0f s to simulate %s us" % (result.wall_seconds, result.done["time_us"]))
    ts.report("flash_access", problems, summary)


def pin_problems(result):
    # The frames on the flash pins: ID, read, write enable, program, status
    # polls until WIP clears, read back, and nothing for the refused commands
    problems = []
    case = result.case
    frames = result.flash_frames
    opcodes = [frame[3][0] if frame[3] else None for frame in frames]
    polls = [index for index, opcode in enumerate(opcodes) if opcode == 0x05]
    expected = [0x9F, 0x03, 0x06, 0x02] + [0x05] * len(polls) + [0x03]
    expect(problems, opcodes == expected, "flash frames %s, expected 9F 03 06 02, status polls and 03"
           % " ".join("%02x" % opcode if opcode is not None else "--" for opcode in opcodes))
    if opcodes != expected:
        return problems
    lengths = [frame[2] for frame in frames]
    expect(problems, lengths[:4] == [32, 112, 8, 192] and lengths[-1] == 8 + 24 + 8 * PROGRAM_LENGTH
           and all(lengths[index] == 16 for index in polls),
           "flash frame lengths %s bits" % lengths)
    expect(problems, frames[1][3][1:4] == (READ_BASE + 1).to_bytes(3, "big"), "read address %s" % frames[1][3][1:4].hex())
    expect(problems, frames[3][3][1:4] == PROGRAM_ADDRESS.to_bytes(3, "big") and frames[3][3][4:] == case.program,
           "page program frame %s" % frames[3][3].hex())
    status = [frames[index][4][1] for index in polls]
    expect(problems, status and all(value & 1 for value in status[:-1]) and status[-1] & 1 == 0,
           "status register 1 in the polls %s, expected WIP set until the last" % bytes(status).hex())
    program_end = frames[3][1]
    expect(problems, frames[polls[-1]][1] - program_end >= 150 * ts.US - 2 * ts.US,
           "last poll %.3f us after the program, the part was busy for 150 us"
           % ((frames[polls[-1]][1] - program_end) / ts.US))
    first_refusal = result.spi_by_tag(REFUSALS[0][0] + ".address")[0][0]
    late = [frame for frame in frames if frame[0] > first_refusal]
    expect(problems, not late, "%d flash frames after the refused commands began" % len(late))
    return problems


def test_top_flash_poll_status():
    # FLASH_STATUS [15:8] holds status register 1 of the last poll, so
    # every value read is one that the flash returned in a poll that ended
    # before the read was issued
    result = run("flash_access")
    problems = []
    polls = [(frame[1], frame[4][1]) for frame in result.flash_frames if frame[3][:1] == b"\x05" and frame[2] == 16]
    reads = [entry for entry in result.spi if entry[4] == FLASH and entry[5] == FLASH_STATUS and entry[3] == 0]
    for start, end, tag, write, domain, address, wdata, rdata, status in reads:
        issued = start + 16 * 200 * ts.NS
        before = [value for time, value in polls if time < issued]
        allowed = {before[-1]} if before else {0}
        near = [value for time, value in polls if issued <= time < issued + 2 * ts.US]
        allowed |= set(near)
        value = (rdata >> 8) & 0xFF
        expect(problems, value in allowed, "%s at %.3f us: FLASH_STATUS %08x, status register 1 %02x, the last "
               "poll returned %s" % (tag, issued / ts.US, rdata, value, " or ".join("%02x" % v for v in sorted(allowed))))
    expect(problems, polls, "no status poll on the flash pins")
    ts.report("flash_poll_status", problems, ["%d status polls, %d FLASH_STATUS reads" % (len(polls), len(reads))])


# ============================================================================
# Flash requests while another domain is held in reset
# ============================================================================

HELD = (DSP, SRAM, ETH, FIT)
PROBES = {DSP: ts.SEQ_STATUS, SRAM: ts.SLOT_STATE, ETH: ts.TX_CTRL, FIT: 0x000}


def build_flash_resets():
    case = new_case("flash_resets", 302, 1500)
    rng = case.rng
    host = case.host
    load(case, READ_BASE, rng.integers(0, 256, 64, dtype="u1"), "read")
    for domain in HELD:
        name = ts.DOMAIN_NAMES[domain]
        host.write(CTL, ts.SOFT_RESET, 1 << (domain - 1), name + ".hold")
        host.read(CTL, ts.RESET_STATE, name + ".state")
        host.read(domain, PROBES[domain], name + ".probe")
        transfer(host, 0x03, READ_BASE + 8 * domain, 8, name)
        read_words(host, 2, name)
        transfer(host, 0x9F, None, 3, name + ".id")
        read_words(host, 1, name + ".id")
        host.write(CTL, ts.SOFT_RESET, 0, name + ".release")
    return case


def test_top_flash_resets():
    result = run("flash_resets")
    case = result.case
    probes = ["%s.probe" % ts.DOMAIN_NAMES[domain] for domain in HELD]
    problems = spi_status_problems(result, probes)
    summary = []
    for domain in HELD:
        name = ts.DOMAIN_NAMES[domain]
        state = read_value(result, name + ".state")
        expect(problems, state & 0xF == 1 << (domain - 1), "%s held: RESET_STATE %x" % (name, state))
        status = result.one(name + ".probe")[8]
        expect(problems, status == ts.IN_RESET, "%s held: access to the domain answered %02x" % (name, status))
        problems += data_problems(result, name, case.contents[READ_BASE][8 * domain:8 * domain + 8])
        problems += data_problems(result, name + ".id", JEDEC_ID.to_bytes(3, "big"))
        summary.append("%s held: RESET_STATE %x, flash read and ID answered" % (name, state))
    summary.append("%.0f s to simulate %s us" % (result.wall_seconds, result.done["time_us"]))
    ts.report("flash_resets", problems, summary)


# ============================================================================
# Production image update, cut after every step
# ============================================================================
# The update procedure of section 5.2 of the interface specification, run
# on a new image of one sector and one page over an older, longer image.
# No erase or program runs between steps, so the flash dumped at the end of
# a step, and after each page of step 6, is what a cut there leaves. The
# host compares its read-backs after the run, so a mismatch fails the case
# instead of sending the procedure back to step 2.

IMAGE = 0x001
SECTOR = 0x1000
BLOCK = 0x10000
PAGE = 0x100
LEAD_IN = 0x100
PREAMBLE = bytes.fromhex("ffffbdb3")
NEW_LENGTH = SECTOR + PAGE
OLD_LENGTH = 2 * SECTOR + PAGE
DUMPED = 3 * SECTOR
GOLDEN_LOADED = 0x200


def bitstream(rng, length, comment):
    # erased lead-in, header comment, preamble and frame data; the preamble
    # must not appear a second time by chance
    header = b"\xff" * LEAD_IN + b"\xff\x00" + comment + b"\x00\xff" + PREAMBLE
    while True:
        image = header + bytes(rng.integers(0, 256, length - len(header), dtype="u1"))
        if image.count(PREAMBLE) == 1:
            return image


def erase_plan(first, last):
    # 64 KB blocks where aligned, 4 KB sectors elsewhere
    plan = []
    address = first
    while address < last:
        if address % BLOCK == 0 and address + BLOCK <= last:
            plan.append((0xD8, address, BLOCK))
            address += BLOCK
        else:
            plan.append((0x20, address, SECTOR))
            address += SECTOR
    return plan


def program_page(host, address, data, tag):
    host.write(FLASH, FLASH_ADDRESS, address, tag + ".address")
    host.write(FLASH, FLASH_LENGTH, len(data), tag + ".length")
    for index, word in enumerate(words_of(data)):
        host.write(FLASH, FLASH_DATA, word, "%s.fill%d" % (tag, index))
    host.write(FLASH, FLASH_COMMAND, 0x02, tag + ".command")
    host.poll(FLASH, FLASH_STATUS, BUSY | DONE_BIT, DONE_BIT, 1500, tag + ".poll")


def read_page(host, address, count, tag):
    transfer(host, 0x03, address, count, tag, timeout_us=600)
    read_words(host, (count + 3) // 4, tag)


def cut(case, tag, state):
    host = case.host
    host.flash_dump(0, DUMPED, tag + ".production")
    host.flash_dump(GOLDEN, GOLDEN_LOADED, tag + ".golden")
    host.flash_dump(JUMP_PAGE, PAGE, tag + ".jump")
    case.cuts.append((tag, bytes(state)))


def build_flash_update():
    case = new_case("flash_update", 303, 60000)
    for chain in range(2):
        case.host.adc(chain, "stop", 10 ** 12)
    rng = case.rng
    host = case.host
    old = bitstream(rng, OLD_LENGTH, b"old production image")
    new = bitstream(rng, NEW_LENGTH, b"new production image")
    load(case, 0, old, "old")
    load(case, GOLDEN, bitstream(rng, GOLDEN_LOADED, b"golden image"), "golden")
    load(case, JUMP_PAGE, rng.integers(0, 256, PAGE, dtype="u1"), "jump")
    case.new = new
    case.cuts = []
    state = bytearray(old + b"\xff" * (DUMPED - len(old)))

    # 1: image and identity
    host.read(CTL, IMAGE, "s1.image")
    transfer(host, 0x9F, None, 3, "s1.id")
    read_words(host, 1, "s1.id")
    cut(case, "s1", state)

    # 2: first sector
    transfer(host, 0x20, 0, None, "s2.erase", timeout_us=1500)
    state[:SECTOR] = b"\xff" * SECTOR
    cut(case, "s2", state)

    # 3: the rest up to the end of the new image
    end = -(-NEW_LENGTH // SECTOR) * SECTOR
    case.erase_plan = erase_plan(SECTOR, end)
    for index, (opcode, address, size) in enumerate(case.erase_plan):
        transfer(host, opcode, address, None, "s3.erase%d" % index, timeout_us=2500)
        state[address:address + size] = b"\xff" * size
    cut(case, "s3", state)

    # 4: pages from the last down to the second sector
    case.programs = []
    for address in range((NEW_LENGTH - 1) // PAGE * PAGE, SECTOR - 1, -PAGE):
        data = new[address:address + PAGE]
        program_page(host, address, data, "s4.page%05x" % address)
        case.programs.append(address)
        state[address:address + len(data)] = data
    cut(case, "s4", state)

    # 5: read back
    case.reads = []
    for address in range(SECTOR, NEW_LENGTH, PAGE):
        count = min(PAGE, NEW_LENGTH - address)
        read_page(host, address, count, "s5.read%05x" % address)
        case.reads.append((address, count, "s5.read%05x" % address))
    cut(case, "s5", state)

    # 6: first sector from the highest page down, then read back
    for address in range(SECTOR - PAGE, -1, -PAGE):
        data = new[address:address + PAGE]
        program_page(host, address, data, "s6.page%05x" % address)
        case.programs.append(address)
        state[address:address + PAGE] = data
        cut(case, "s6.page%05x" % address, state)
    for address in range(0, SECTOR, PAGE):
        read_page(host, address, PAGE, "s6.read%05x" % address)
        case.reads.append((address, PAGE, "s6.read%05x" % address))
    cut(case, "s6", state)
    return case


def preamble_rule(tag, new):
    # whether the procedure has the first sector hold a preamble at a cut:
    # the old one before step 2, the new one once its page is programmed
    if tag == "s1":
        return True
    if tag == "s6":
        return True
    if tag.startswith("s6.page"):
        return int(tag[7:], 16) <= new.index(PREAMBLE) // PAGE * PAGE
    return False


def cut_problems(tag, production, state, new):
    # The production sectors at a cut against the procedure's own record,
    # and the preamble rule, which holds whatever that record says
    problems = []
    differ = [address for address in range(DUMPED) if production[address] != state[address]]
    expect(problems, not differ, "%s: %d production bytes differ from the procedure, first at %05x"
           % (tag, len(differ), differ[0] if differ else 0))
    has_preamble = PREAMBLE in production[:SECTOR]
    expect(problems, has_preamble == preamble_rule(tag, new),
           "%s: preamble %s in the first sector" % (tag, "present" if has_preamble else "absent"))
    if has_preamble and tag != "s1":
        start = production.index(PREAMBLE)
        expect(problems, production[start:NEW_LENGTH] == new[start:NEW_LENGTH],
               "%s: the image after the preamble is not complete" % tag)
    return problems, has_preamble


def test_top_flash_update():
    result = run("flash_update")
    case = result.case
    problems = spi_status_problems(result)
    summary = []
    expect(problems, read_value(result, "s1.image") == 0, "IMAGE %d, the production image runs"
           % read_value(result, "s1.image"))
    problems += data_problems(result, "s1.id", JEDEC_ID.to_bytes(3, "big"))

    # flash at every cut
    for tag, state in case.cuts:
        _, _, production = result.flash_dumps[tag + ".production"]
        more, has_preamble = cut_problems(tag, production, state, case.new)
        problems += more
        for name, address in (("golden", GOLDEN), ("jump", JUMP_PAGE)):
            data = result.flash_dumps["%s.%s" % (tag, name)][2]
            expect(problems, data == case.contents[address], "%s: %s region changed" % (tag, name))
        summary.append("%s: preamble %s, first sector %s" % (
            tag, "present" if has_preamble else "absent",
            "erased" if set(production[:SECTOR]) == {0xFF} else "written"))

    # read-backs of steps 5 and 6
    for address, count, tag in case.reads:
        problems += data_problems(result, tag, case.new[address:address + count])

    # erases and programs on the pins
    erases = [(frame[3][0], int.from_bytes(frame[3][1:4], "big")) for frame in result.flash_frames
              if frame[3][:1] in (b"\x20", b"\x52", b"\xd8")]
    expect(problems, erases == [(0x20, 0)] + [(opcode, address) for opcode, address, _ in case.erase_plan],
           "erases on the pins %s" % [("%02x" % opcode, "%06x" % address) for opcode, address in erases])
    programs = [int.from_bytes(frame[3][1:4], "big") for frame in result.flash_frames if frame[3][:1] == b"\x02"]
    expect(problems, programs == case.programs, "page programs at %s" % ["%05x" % address for address in programs])
    opcodes = [frame[3][0] for frame in result.flash_frames if frame[3]]
    unprepared = [index for index, opcode in enumerate(opcodes)
                  if opcode in (0x02, 0x20, 0x52, 0xD8) and (index == 0 or opcodes[index - 1] != 0x06)]
    expect(problems, not unprepared, "%d erases or programs without a write enable before them" % len(unprepared))
    counts = result.flash_counts
    want = dict(programs=len(case.programs), erases=1 + len(case.erase_plan), chip_erases=0, status_writes=0,
                busy_violations=0, timing_errors=0)
    expect(problems, counts is not None and all(counts[name] == value for name, value in want.items()),
           "flash model counts %s, expected %s" % (counts, want))
    summary.append("flash model counts %s" % counts)
    summary.append("%.0f s to simulate %s us" % (result.wall_seconds, result.done["time_us"]))
    ts.report("flash_update", problems, summary)


def test_update_checks_fail_on_faults():
    # the preamble rule, the cut check and the erase plan on their own
    rng = np.random.default_rng(5)
    new = bitstream(rng, NEW_LENGTH, b"x")
    assert new.index(PREAMBLE) // PAGE * PAGE == LEAD_IN
    assert [preamble_rule(tag, new) for tag in ("s1", "s2", "s5", "s6.page00200", "s6.page00100", "s6")] == \
        [True, False, False, False, True, True]

    erased = bytes(new[SECTOR:]) + b"\xff" * (DUMPED - len(new) + SECTOR)
    after_step_5 = b"\xff" * SECTOR + erased
    assert cut_problems("s5", after_step_5, after_step_5, new) == ([], False)
    # the first sector programmed early, whole or from its lowest page
    whole = new[:SECTOR] + erased
    assert cut_problems("s5", whole, whole, new)[0]
    lowest = new[:2 * PAGE] + b"\xff" * (SECTOR - 2 * PAGE) + erased
    assert cut_problems("s6.page00100", lowest, lowest, new)[0]
    # a byte the procedure did not write
    changed = bytearray(after_step_5)
    changed[0x2345] ^= 1
    assert cut_problems("s5", bytes(changed), after_step_5, new)[0]
    done = new + b"\xff" * (DUMPED - len(new))
    assert cut_problems("s6", done, done, new) == ([], True)
    assert erase_plan(SECTOR, 2 * SECTOR) == [(0x20, SECTOR, SECTOR)]
    assert erase_plan(SECTOR, 0x21000) == ([(0x20, address, SECTOR) for address in range(SECTOR, BLOCK, SECTOR)]
                                           + [(0xD8, BLOCK, BLOCK), (0x20, 0x20000, SECTOR)])


BUILDERS = {
    "flash_access": build_flash_access,
    "flash_resets": build_flash_resets,
    "flash_update": build_flash_update,
}
