# ============================================================================
# test_gate.py  Synthesized netlist against the model, from the pins
# ============================================================================

import concurrent.futures
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model import ocm_model as model  # noqa: E402
import rtlsim  # noqa: E402
import top_support as ts  # noqa: E402
from top_support import CTL, DSP, SRAM, ETH, US  # noqa: E402

ROOT = rtlsim.ROOT
N = model.FRAME
FOLDER = rtlsim.BUILD / "gate"
NETLIST = Path(os.environ.get("OCM_NETLIST", ROOT / "build" / "synth" / "ocm_top.v"))

BUILD_TIMEOUT = 3600
BUILD_JOBS = 3

# ============================================================================
# Case
# ============================================================================
# The window memories power up empty and the gains at zero. A contiguous
# run of window coefficients and of gains is written over SPI with both
# ADC clocks stopped, so every frame the step takes sees one window. The
# PHY reset holds every frame for its full 10 ms in the release netlist,
# and the loads fill that time.

SLOT = 3
COUNT = model.POINTS_MAX
FRAMES_LOG2 = 4
SETTLE = 4
SCALE = model.SCALE_ALL
WINDOW_FIRST = 3840
WINDOW_WORDS = 256
GAIN_FIRST = 1
GAIN_BINS = 48
SCRATCH_WORD = 0x5AC3_96E1
PHY_RESET_US = 10_000
LIMIT_US = 13_500
PACKETS = 2 * -(-COUNT // 256)


def build_case(name, seed=301):
    case = ts.Case(name, seed, LIMIT_US)
    case.folder = FOLDER / name
    for chain in range(2):
        tones = [(float(case.rng.integers(20, 700)), 35.0), (case.rng.uniform(-900, -20), 22.0),
                 (case.rng.uniform(960, 1010), 12.0)]
        case.set_samples(chain, *ts.channel_samples(case.rng, 0, tones, 6.0, period=N))
    case.random_skew()
    case.window = np.zeros(model.WINDOW_STORED, np.int64)
    hann = model.window_hann_sinc()
    case.window_writes = [(index, int(hann[index])) for index in range(WINDOW_FIRST, WINDOW_FIRST + WINDOW_WORDS)]
    re_part, im_part = ts.small_gains(case.rng)
    case.gain_writes = [(bin_index, int(re_part[bin_index]), int(im_part[bin_index]))
                        for bin_index in range(GAIN_FIRST, GAIN_FIRST + GAIN_BINS)]

    host = case.host
    for chain in range(2):
        host.adc(chain, "stop", 10 ** 12)
    host.wait_us(2)
    host.poll(CTL, ts.RESET_STATE, 0xF, 0, 100, "up.resets")

    # Register write and read-back
    host.write(CTL, ts.SCRATCH, SCRATCH_WORD, "scratch.write")
    host.read(CTL, ts.SCRATCH, "scratch.read")

    # Window and gains of both chains
    host.write(DSP, ts.WIN_ADDR, WINDOW_FIRST | (3 << 12), "load.win_addr")
    for _, value in case.window_writes:
        host.write(DSP, ts.WIN_DATA, value & 0x3FFFF, "load.win_data")
    host.write(DSP, ts.GAIN_ADDR, GAIN_FIRST | (3 << 12), "load.gain_addr")
    for _, value_re, value_im in case.gain_writes:
        host.write(DSP, ts.GAIN_RE, value_re & 0x1FFFF, "load.gain_re")
        host.write(DSP, ts.GAIN_IM, value_im & 0x1FFFF, "load.gain_im")

    # Settings, then both captures
    host.write(CTL, ts.IRQ_ENABLE, 1, "up.irq_enable")
    host.write(SRAM, ts.READ_PHASE, case.read_phase, "up.read_phase")
    host.settings(count=COUNT, n=FRAMES_LOG2, settle=SETTLE, scale=SCALE, cal=False, tag="up")
    for chain in range(2):
        host.adc(chain, "resume", 0)
    host.poll(DSP, ts.SEQ_STATUS, ts.SEQ_X_READY | ts.SEQ_Y_READY, ts.SEQ_X_READY | ts.SEQ_Y_READY,
              ts.READY_TIMEOUT_US, "up.ready")

    # One step on both chains, then the sweep as packets
    host.step(0, SLOT, True, "s0")
    host.finish_step("s0")
    host.packets(PACKETS, PHY_RESET_US + 1000, "sent")
    host.read(ETH, ts.TX_PACKETS, "tx_packets")
    return case


# ============================================================================
# Model
# ============================================================================
# The pins do not show which ADC sample starts the first frame of an
# epoch. Every frame of a periodic input is the same rotation of the
# sample file, so the expected dump is computed for each of the 2,048
# rotations and the packet must equal one of them.

def rotation_words(case, chain, rotations, count=COUNT, n=FRAMES_LOG2, scale=SCALE):
    i_file, q_file = case.samples[chain]
    half = case.window_for(chain)
    gains_re, gains_im = case.gains_for(chain)
    rotations = np.asarray(rotations, np.int64)
    index = (rotations[:, None] + np.arange(N)[None, :]) % N
    x_re = np.repeat(i_file[index], model.TAPS, axis=0)
    x_im = np.repeat(q_file[index], model.TAPS, axis=0)
    rows = np.arange(len(rotations)) * model.TAPS
    ovf = np.zeros(len(rows), bool)
    y_re, y_im, ovf = model.pfb_frames(x_re, x_im, half, rows, ovf)
    lanes = model.fft_frames(y_re[:, 0::2], y_im[:, 0::2], y_re[:, 1::2], y_im[:, 1::2], scale, ovf)
    lanes = model.image_correct(*lanes[:4], gains_re, gains_im, False, ovf)
    products = model.power(*lanes[:4], False)
    sums = products[:, model.bin_address(model.point_bins(count))] << n
    values = model.float_bits(sums, n).astype(np.int64)
    flags = np.where(ovf, model.FLAG_OVF, 0).astype(np.int64)
    return (flags[:, None] << 32) | values


def chain_words(case, chain, rotation, count=COUNT, n=FRAMES_LOG2, scale=SCALE):
    # The model chain itself on the rotated file, for the rotation found
    frames = model.TAPS + SETTLE + (1 << n) + 2
    i_file, q_file = case.samples[chain]
    i_all = np.tile(np.roll(i_file, -rotation), frames)
    q_all = np.tile(np.roll(q_file, -rotation), frames)
    start = np.zeros(frames * model.PAIRS, bool)
    start[0] = True
    runner = model.Chain(case.window_for(chain), pol=chain, gains=case.gains_for(chain))
    runner.run([model.Step(index=0, slot=SLOT, count=count, n=n, settle=SETTLE, scale=scale)])
    dumps = runner.push_samples(i_all, q_all, start)
    if len(dumps) != 1:
        return None
    return dumps[0].words.astype(np.int64)


def model_problems(case, chain, got, block=256, hint=None):
    # Returns the problems and the matching rotations of one polarization.
    # Without a match the differences are listed at the hinted rotation,
    # which the other polarization matched, or else at the nearest one.
    got = np.asarray(got, np.int64)
    best, best_wrong, matches = None, None, []
    for first in range(0, N, block):
        rotations = np.arange(first, min(first + block, N))
        words = rotation_words(case, chain, rotations, count=len(got))
        wrong = (words != got[None, :]).sum(axis=1)
        matches += [int(r) for r in rotations[wrong == 0]]
        position = int(np.argmin(wrong))
        if best_wrong is None or wrong[position] < best_wrong:
            best, best_wrong = int(rotations[position]), int(wrong[position])
    problems = []
    rotation = matches[0] if matches else best if hint is None else hint
    expected = chain_words(case, chain, rotation, count=len(got))
    if expected is None:
        return ["pol %d: the model chain gave no dump at rotation %d" % (chain, rotation)], matches
    if not np.array_equal(expected, rotation_words(case, chain, [rotation], count=len(got))[0]):
        problems.append("pol %d: the model chain and the rotation search differ at rotation %d" % (chain, rotation))
    if not matches:
        differ = np.flatnonzero(expected != got)
        bins = model.point_bins(len(got))
        for point in differ[:8]:
            problems.append("pol %d point %d (bin %d): packet %s, model %s at rotation %d"
                            % (chain, point, bins[point], ts.describe_word(int(got[point])),
                               ts.describe_word(int(expected[point])), rotation))
        problems.append("pol %d: no rotation of the ADC file gives the packet words; at %s %d, "
                        "%d of %d points differ" % (chain, "the nearest" if hint is None else "rotation",
                                                    rotation, len(differ), len(got)))
    return problems, matches


# ============================================================================
# Netlist build
# ============================================================================

YOSYS_CELLS = ("ecp5/common_sim.vh", "ecp5/ccu2c_sim.vh", "simcells.v")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "always",
            "initial", "parameter", "localparam", "begin", "end", "if", "else", "case", "endcase"}


def yosys_library():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if result.returncode != 0:
        pytest.fail("yosys-config --datdir failed: %s" % result.stderr.strip())
    folder = Path(result.stdout.strip())
    paths = [folder / name for name in YOSYS_CELLS]
    for path in paths:
        if not path.is_file():
            pytest.fail("yosys simulation library missing: %s" % path)
    return paths


def library_modules(paths):
    # Text of every module the yosys files define, by name
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule\b", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0).strip() + "\n")
    return modules


def library_extract(names, modules):
    # The named modules and those they instantiate, as one source text
    wanted, text = [], []
    pending = list(names)
    while pending:
        name = pending.pop(0)
        if name in wanted:
            continue
        wanted.append(name)
        body = modules[name]
        pending += [used for used in re.findall(r"^\s*(\\\S+|\w+)\s+(?:#\(|\w+\s*\()", body, re.M)
                    if used in modules and used != name]
    for name in wanted:
        text.append(modules[name])
    return "\n".join(text)


def netlist_cells(text):
    # Cell types instantiated by a write_verilog netlist, with their counts
    counts = {}
    for match in re.finditer(r"^  (\\\S+|\w+) +(?:#\(|\\?\S+ +\()", text, re.M):
        name = match.group(1)
        if name not in KEYWORDS:
            counts[name] = counts.get(name, 0) + 1
    return counts


GATE_CELLS = ROOT / "tb" / "gate"


def cell_models(cells, folder):
    # yosys models where it has behaviour, the project models for the cells
    # that yosys declares only as black boxes; a cell without either fails.
    # A model in tb/gate replaces a yosys one that Verilator cannot build.
    # The yosys modules used are taken into one file of the build folder,
    # because its library files define pads that the other models replace.
    modules = library_modules(yosys_library())
    project = {path.stem: path for path in sorted(rtlsim.CELL_MODELS.glob("*.sv"))}
    gate = {path.stem: path for path in sorted(GATE_CELLS.glob("*.sv")) if not path.stem.startswith("tb_")}
    chosen, owner = [], {}
    for name in sorted(cells):
        if name in gate:
            owner[name] = "tb/gate"
            chosen.append(gate[name])
        elif name in modules:
            owner[name] = "yosys"
        elif name in project:
            owner[name] = "project"
            chosen.append(project[name])
        else:
            pytest.fail("netlist cell %s has no simulation model in yosys or in %s"
                        % (name, rtlsim.CELL_MODELS.relative_to(ROOT)))
    folder.mkdir(parents=True, exist_ok=True)
    extract = folder / "yosys_cells.v"
    text = "`timescale 1ps/1ps\n" + library_extract([n for n in sorted(cells) if owner[n] == "yosys"], modules)
    if not extract.is_file() or extract.read_text() != text:
        extract.write_text(text)
    return [extract] + chosen, owner


# Settings that a project model does not declare may appear on an inferred
# cell only at their neutral value: a mux setting naming its own pin, or
# one of these. Verilator stops on an undeclared setting, so the neutral
# ones are dropped from the copy of the netlist that it builds. The block
# RAM model stops on an asynchronous reset mode, which the inferred blocks
# carry with both resets tied low, where it has no effect; there it is
# written as synchronous.
NEUTRAL = {"WID": "32'd0", "INIT_DATA": '"STATIC"'}
CELL = re.compile(r"^  (\w+) #\(\n(.*?)\n  \) (\S+ +)\(([^;]*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def declared_settings(cell):
    source = (rtlsim.CELL_MODELS / ("%s.sv" % cell)).read_text()
    return set(re.findall(r"parameter\s+(?:\w+\s+)?(?:\[[^]]*\]\s*)?(\w+)\s*=", source))


def simulation_netlist(text, owner):
    # Returns the netlist for Verilator and the undeclared settings that
    # are not neutral
    declared = {}
    problems = set()

    def rewrite(match):
        cell, settings, name, pins = match.groups()
        if owner.get(cell) != "project":
            return match.group(0)
        if cell not in declared:
            declared[cell] = declared_settings(cell)
        connections = dict(PIN.findall(pins))
        kept = []
        for line in settings.split("\n"):
            setting = re.fullmatch(r"\s*\.(\w+)\((.*)\),?", line)
            if setting is None:
                problems.add("%s: unparsed setting line %r" % (cell, line))
                kept.append(line.rstrip(","))
                continue
            key, value = setting.groups()
            if (cell, key, value) == ("DP16KD", "RESETMODE", '"ASYNC"') \
                    and connections.get("RSTA") == connections.get("RSTB") == "1'h0":
                kept.append('    .RESETMODE("SYNC")')
            elif key in declared[cell]:
                kept.append(line.rstrip(","))
            elif not (NEUTRAL.get(key) == value or (key.endswith("MUX") and value == '"%s"' % key[:-3])):
                problems.add("%s.%s = %s" % (cell, key, value))
        return "  %s #(\n%s\n  ) %s(%s);" % (cell, ",\n".join(kept), name, pins)

    return CELL.sub(rewrite, text), sorted(problems)


TESTBENCH = [ROOT / "tb" / "gate" / "tb_gate.sv"] + [ROOT / "tb" / "top" / name for name in
             ("sram_model.sv", "rgmii_receiver.sv", "rgmii_sender.sv", "spi_host.sv", "pps_source.sv")] + \
            [ROOT / "tb" / "models" / "adc_model.sv"]


def build(name, netlist):
    if not Path(netlist).is_file():
        pytest.fail("netlist %s not found; make synth writes it" % netlist)
    text = Path(netlist).read_text()
    cells = netlist_cells(text)
    folder = rtlsim.BUILD / name
    models, owner = cell_models(cells, folder)
    text, undeclared = simulation_netlist(text, owner)
    if undeclared:
        pytest.fail("netlist settings the cell models do not declare: %s" % ", ".join(undeclared[:20]))
    copy = folder / "ocm_top_sim.v"
    if not copy.is_file() or copy.read_text() != text:
        copy.write_text(text)
    files = TESTBENCH + models + [copy]
    for path in files:
        if not path.is_file():
            pytest.fail("source missing: %s" % path)
    # Every generated file is compiled alone and long functions are split,
    # because the default grouping gives the compiler units of 30 MB; the
    # cells set their own initial values, so no reset code is written.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O3",
               "--x-initial", "fast", "--output-groups", "0", "--output-split-cfuncs", "5000",
               "--build-jobs", str(BUILD_JOBS), "--top-module", "tb_gate",
               "-Mdir", str(folder / "obj"), "-o", "sim"] + rtlsim.include_options([ts.HARNESS]) + \
              [str(path) for path in files]
    rtlsim.tool("verilator")
    started = time.time()
    # The netlist takes 10 to 13 minutes to build, near the unit-test limit
    rtlsim.BUILD_TIMEOUT = BUILD_TIMEOUT
    binary = rtlsim._build(name, command, files + [ts.HARNESS], folder / "obj" / "sim", "verilator.log")
    return binary, cells, owner, time.time() - started


# ============================================================================
# Run and checks
# ============================================================================

def run_case(case, binary):
    case.write_files()
    started = time.time()
    done = rtlsim.run(binary, case.arguments(), timeout=12 * 3600)
    result = ts.Result(case, done)
    result.wall_seconds = time.time() - started
    return result


def gate_problems(result, case):
    problems = ts.spi_problems(result)
    if int(result.done.get("errors", -1)) != 0:
        problems.append("testbench errors: %s" % result.done.get("errors"))

    # Register read-back
    scratch = result.one("scratch.read")
    if scratch[7] != SCRATCH_WORD:
        problems.append("SCRATCH read %08x, written %08x" % (scratch[7], SCRATCH_WORD))
    status = result.one("s0.status")[7]
    if not status & ts.SEQ_DONE or status & (ts.SEQ_X_BAD | ts.SEQ_Y_BAD):
        problems.append("SEQ_STATUS %08x after the step, expected done and no bad flag" % status)

    # SRAM writes of the dump, in point order
    for chain in range(2):
        addresses = [address for _, address, _ in result.writes if address >> 19 == chain]
        want = [int(a) for a in model.sram_address(chain, SLOT, np.arange(COUNT))]
        if addresses != want:
            problems.append("pol %d: %d SRAM writes, expected points 0 to %d of slot %d in order"
                            % (chain, len(addresses), COUNT - 1, SLOT))

    # Packets against the SRAM
    stream = ts.StreamCheck(result, None).run()
    problems += stream.problems
    if [(sweep["slot"], sweep["sweep"]) for sweep in stream.sweeps] != [(SLOT, 0)]:
        problems.append("streamed sweeps %s, expected slot %d sweep 0"
                        % ([(s["slot"], s["sweep"]) for s in stream.sweeps], SLOT))
        return problems, stream, {}
    sweep = stream.sweeps[0]
    problems += stream.check_against(ts.sram_after(result, sweep["time"]), 0)
    tx_packets = result.one("tx_packets")[7]
    if tx_packets != len(result.packets):
        problems.append("TX_PACKETS %d, %d packets received" % (tx_packets, len(result.packets)))
    release = [time for time, domain, level in result.resets if domain == "phy" and level == 0]
    if not release or release[0] > sweep["time"]:
        problems.append("first packet at %.3f us, PHY reset released at %s" % (sweep["time"] / US, release))

    # Packets against the model
    matches, found, streamed = {}, {}, {}
    for chain in range(2):
        words = sweep["words"][chain]
        if sorted(words) != list(range(COUNT)):
            problems.append("pol %d: %d points streamed, expected %d" % (chain, len(words), COUNT))
            continue
        streamed[chain] = [words[point] for point in range(COUNT)]
        found[chain], matches[chain] = model_problems(case, chain, streamed[chain])
    matched = [rotations[0] for rotations in matches.values() if rotations]
    for chain in sorted(found):
        if not matches[chain] and matched:
            found[chain], matches[chain] = model_problems(case, chain, streamed[chain], hint=matched[0])
        problems += found[chain]
    return problems, stream, matches


def summary_lines(result, build_seconds, cells, owner, matches):
    lines = ["%d packets, %d SPI frames, %.0f us simulated in %.0f s (%.2f us a second), build %.0f s"
             % (len(result.packets), len(result.spi), int(result.done["time_us"]), result.wall_seconds,
                int(result.done["time_us"]) / max(result.wall_seconds, 1e-9), build_seconds)]
    for model_owner in ("yosys", "project", "tb/gate"):
        names = ["%s %d" % (name, cells[name]) for name in sorted(cells) if owner[name] == model_owner]
        lines.append("%s models: %s" % (model_owner, ", ".join(names)))
    for chain, found in sorted(matches.items()):
        lines.append("pol %d: packet equals the model at rotation%s %s"
                     % (chain, "s" if len(found) != 1 else "", ", ".join(str(r) for r in found) or "none"))
    return lines


def write_summary(name, lines, problems):
    FOLDER.mkdir(parents=True, exist_ok=True)
    text = "\n".join(lines + ["%d problems" % len(problems)] + problems[:40]) + "\n"
    (FOLDER / ("%s.summary.txt" % name)).write_text(text)


# ============================================================================
# Netlist mutation
# ============================================================================
# The LUT that feeds one upper mantissa bit of the X float conversion has
# its truth table inverted, so the X spectrum words change while the
# netlist still builds, runs and sends every packet.

MUTATION_TARGET = re.compile(r"g_chain\[0\]\.u_power\.float_convert\.normal_5 \[4\d\]")


def lut_driving(text, pattern=MUTATION_TARGET):
    # (start, end) of the INIT value of the first LUT4 whose output drives
    # the data input of a TRELLIS_FF whose Q net matches the pattern
    luts = {}
    for lut in re.finditer(r"^  LUT4 #\(\s*\.INIT\((16'[bh][0-9a-fA-F]+)\)\s*\) \S+ +\(([^;]*?)\);", text, re.M):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", lut.group(2)))
        if "Z" in pins:
            luts[pins["Z"]] = lut.span(1)
    for flop in re.finditer(r"^  TRELLIS_FF #\([^;]*?\) \S+ +\(([^;]*?)\);", text, re.M):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", flop.group(1)))
        if pattern.search(pins.get("Q", "")) and pins.get("DI") in luts:
            return luts[pins["DI"]], pins["Q"]
    return None, None


def lut_value(literal):
    return int(literal[4:], 2 if literal[3] == "b" else 16)


def mutate_netlist(text):
    span, target = lut_driving(text)
    if span is None:
        pytest.fail("no LUT4 drives a register matching %s" % MUTATION_TARGET.pattern)
    before = text[span[0]:span[1]]
    after = "16'h%04x" % (lut_value(before) ^ 0xFFFF)
    return text[:span[0]] + after + text[span[1]:], target, before, after


# ============================================================================
# Tests
# ============================================================================

def test_gate_rotation_search():
    # The search must find the rotation that made a model dump, and reject
    # the dump with one word changed
    case = build_case("gate_search")
    rotation = 1234
    words = chain_words(case, 1, rotation)
    problems, matches = model_problems(case, 1, words)
    assert not problems and rotation in matches, (problems, matches)
    words[700] ^= 1 << 4
    problems, matches = model_problems(case, 1, words)
    assert not matches and any("no rotation" in text for text in problems), problems


def test_gate_mutation_finds_a_lut():
    text = ("  LUT4 #(\n    .INIT(16'h8e71)\n  ) _101_ (\n    .A(a), .B(b), .C(c), .D(d),\n    .Z(_7_)\n  );\n"
            "  TRELLIS_FF #(\n    .REGSET(\"RESET\")\n  ) _102_ (\n    .CLK(clk),\n    .DI(_7_),\n"
            "    .Q(\\g_chain[0].u_power.float_convert.normal_5 [41])\n  );\n")
    changed, target, before, after = mutate_netlist(text)
    assert (before, after) == ("16'h8e71", "16'h718e") and "u_power" in target
    assert changed.replace(after, before) == text


# ============================================================================
# Netlist runs
# ============================================================================
# Both netlists are built one at a time, and each simulation starts when
# its binary is ready, so the second build overlaps the first run.

_build_lock = threading.Lock()
_pool = None
_futures = {}


def mutated_copy():
    if not NETLIST.is_file():
        pytest.fail("netlist %s not found; make synth writes it" % NETLIST)
    FOLDER.mkdir(parents=True, exist_ok=True)
    text, target, before, after = mutate_netlist(NETLIST.read_text())
    copy = FOLDER / "ocm_top_mutated.v"
    if not copy.is_file() or copy.read_text() != text:
        copy.write_text(text)
    return copy, "LUT4 driving %s: INIT %s changed to %s" % (target, before, after)


def netlist_run(name):
    notes = []
    netlist = NETLIST
    if name == "gate_mutated":
        netlist, note = mutated_copy()
        notes.append(note)
    with _build_lock:
        binary, cells, owner, build_seconds = build(name, netlist)
    case = build_case(name)
    result = run_case(case, binary)
    problems, stream, matches = gate_problems(result, case)
    lines = notes + summary_lines(result, build_seconds, cells, owner, matches)
    write_summary(name, lines, problems)
    return problems, lines


def launch(names):
    global _pool
    if _pool is None:
        _pool = concurrent.futures.ThreadPoolExecutor(max_workers=2)
    for name in names:
        if name not in _futures:
            _futures[name] = _pool.submit(netlist_run, name)


@pytest.fixture(scope="module", autouse=True)
def start_runs(request):
    selected = {item.name for item in request.session.items if item.module is sys.modules[__name__]}
    launch([name for test, name in (("test_gate_smoke", "gate_smoke"),
                                     ("test_gate_rejects_a_changed_lut", "gate_mutated")) if test in selected])
    yield


@pytest.mark.long
def test_gate_smoke():
    launch(["gate_smoke"])
    problems, lines = _futures["gate_smoke"].result()
    ts.report("gate_smoke", problems, lines)


@pytest.mark.long
def test_gate_rejects_a_changed_lut():
    # The same case on a copy of the netlist with one LUT inverted must
    # fail the packet comparison against the model
    launch(["gate_mutated"])
    problems, lines = _futures["gate_mutated"].result()
    for line in lines + problems[:20]:
        print("gate_mutated: %s" % line)
    model_failures = [text for text in problems if "no rotation of the ADC file" in text]
    assert model_failures, "the changed LUT left every packet equal to the model"
