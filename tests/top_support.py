# ============================================================================
# top_support.py  Stimulus, expected results and checks of the top testbench
# ============================================================================

import concurrent.futures
import os
import re
import struct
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

ROOT = rtlsim.ROOT
N = model.FRAME
PAIRS = model.PAIRS
NS = 1000
US = 1_000_000

# The units that ocm_top instantiates; a missing one fails the build check
UNITS = {
    "capture": "ocm_capture.sv", "pfb": "ocm_pfb.sv", "fft": "ocm_fft.sv", "imgcorr": "ocm_imgcorr.sv",
    "power": "ocm_power.sv", "seq": "ocm_sequencer.sv", "stitch": "ocm_stitcher.sv", "eth": "ocm_eth.sv",
    "ctl": "ocm_reg_master.sv", "fit": "ocm_fit_core.sv", "top": "ocm_top.sv",
}

# ============================================================================
# Registers
# ============================================================================

CTL, DSP, SRAM, ETH, FIT, FLASH = range(6)
DOMAIN_NAMES = {DSP: "dsp", SRAM: "sram", ETH: "eth", FIT: "fit"}

ID, LOCK, SOFT_RESET, RESET_STATE, IRQ_STATUS, IRQ_ENABLE, SCRATCH = 0x000, 0x002, 0x004, 0x005, 0x006, 0x007, 0x00F
STEP_CMD, SEQ_STATUS, SEQ_CLEAR, POINT_COUNT, FRAMES_LOG2, SETTLE, FFT_SCALE, MODE, SLOT_BUSY = range(9)
WIN_ADDR, WIN_DATA, GAIN_ADDR, GAIN_RE, GAIN_IM = 0x010, 0x011, 0x012, 0x013, 0x014
X_CAPTURE, Y_CAPTURE = 0x020, 0x030
STREAM_CTRL, STREAM_REQ, SLOT_STATE, SWEEPS_DROPPED, SLOT_STEPS, READ_PHASE = range(6)
MAC_HI, MAC_LO, IP_SRC, IP_DST, MAC_DST_HI, MAC_DST_LO, UDP_PORTS, TX_CTRL = range(8)
TIME_SEC, TIME_NS, TIME_STATE, TX_PACKETS, RX_DROPPED = 0x008, 0x009, 0x00A, 0x00B, 0x00C

ETH_RESET = {MAC_HI: 0x0000_0250, MAC_LO: 0x4F43_4D00, IP_SRC: 0xC0A8_0164, IP_DST: 0xC0A8_0101,
             MAC_DST_HI: 0x0000_FFFF, MAC_DST_LO: 0xFFFF_FFFF, UDP_PORTS: 0x1F90_1F90, TX_CTRL: 1}

DONE, IN_RESET, TIMEOUT, REFUSED = 0xA1, 0xA2, 0xA4, 0xA9
STATUS_TAG = 0xA0

SEQ_ACTIVE, SEQ_DONE, SEQ_REFUSED, SEQ_LOST = 1, 2, 4, 8
SEQ_X_BAD, SEQ_Y_BAD, SEQ_X_OVF, SEQ_Y_OVF, SEQ_X_READY, SEQ_Y_READY = (1 << b for b in range(8, 14))

MAGIC = 0x4F434D31
TYPE_SPECTRUM, TYPE_FIT, TYPE_STATUS = 1, 2, 3
VERSIONS = {TYPE_SPECTRUM: 1, TYPE_FIT: 2, TYPE_STATUS: 1}
FIT_WORDS = 13
FIT_PAYLOAD = 16 + 4 * FIT_WORDS

# A capture restart takes about 210 us from a clean clock
READY_TIMEOUT_US = 600


def step_word(index, slot, last=False):
    return (index & 0x7FFF) | ((slot & 0xF) << 16) | (int(last) << 24)


# ============================================================================
# Stimulus
# ============================================================================

def channel_samples(rng, length, tones, noise, period=None):
    # tones are (bin, amplitude) pairs, the bin measured over 2,048 samples
    # and not necessarily whole; with a period the file holds one period
    # and the ADC model repeats it
    count = length if period is None else period
    n = np.arange(count)
    x = np.zeros(count, np.complex128)
    for frequency, amplitude in tones:
        x += amplitude * np.exp(2j * np.pi * (frequency * n / N + rng.uniform()))
    x += noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    i = np.clip(np.round(x.real), -128, 127).astype(np.int8)
    q = np.clip(np.round(x.imag), -128, 127).astype(np.int8)
    return i, q


def write_samples(path, i, q):
    lines = np.char.add(np.char.add(rtlsim.hex_column(i, 8), " "), rtlsim.hex_column(q, 8))
    Path(path).write_text("\n".join(lines) + "\n")


def small_gains(rng, limit=(1 << 13)):
    re = rng.integers(-limit, limit, N)
    im = rng.integers(-limit, limit, N)
    return re.astype(np.int64), im.astype(np.int64)


# ============================================================================
# Host script
# ============================================================================

class Host:
    # Builds the script that the testbench's host runs line by line
    def __init__(self):
        self.lines = []
        self.tags = set()

    def _tag(self, tag):
        if not re.match(r"^[\w.:-]+$", tag):
            raise ValueError("tag %r" % tag)
        return tag

    def add(self, *fields):
        self.lines.append(" ".join(str(field) for field in fields))

    def write(self, domain, address, data, tag):
        self.add("spi", 1, domain, "%x" % address, "%x" % (data & 0xFFFFFFFF), self._tag(tag))

    def read(self, domain, address, tag):
        self.add("spi", 0, domain, "%x" % address, 0, self._tag(tag))

    def cut(self, bits, write, domain, address, data, tag):
        # a frame whose chip select rises after the given number of bits
        self.add("cut", bits, int(write), domain, "%x" % address, "%x" % (data & 0xFFFFFFFF), self._tag(tag))

    def poll(self, domain, address, mask, value, timeout_us, tag):
        self.add("poll", domain, "%x" % address, "%x" % mask, "%x" % value, int(timeout_us * 1000),
                 self._tag(tag))

    def wait_us(self, us):
        self.add("wait", int(round(us * 1000)))

    def until_us(self, us):
        self.add("until", int(round(us * 1000)))

    def irq(self, timeout_us, tag):
        self.add("irq", int(timeout_us * 1000), self._tag(tag))

    def packets(self, count, timeout_us, tag):
        self.add("packets", count, int(timeout_us * 1000), self._tag(tag))

    def adc(self, chain, action, duration_ns):
        self.add("adc", chain, action, int(duration_ns))

    def window(self, mask, path):
        self.add("window", mask, path)

    def gains(self, mask, path):
        self.add("gains", mask, path)

    def load(self, path):
        self.add("load", path)

    def first(self, domain, write, address, data, probe, tag):
        self.add("first", domain, int(write), "%x" % address, "%x" % data, "%x" % probe, self._tag(tag))

    def mark(self, tag):
        self.add("mark", self._tag(tag))

    def receive(self, path, tag, stop_at=-1, stop_ns=0, wait=True):
        # a frame into rgmii_rx*, from a file of hex bytes
        self.add("rx", path, stop_at, int(stop_ns), int(wait), self._tag(tag))

    def flash_load(self, address, path):
        self.add("flash_load", "%x" % address, path)

    def flash_dump(self, address, count, tag):
        self.add("flash_dump", "%x" % address, count, self._tag(tag))

    def text(self):
        return "\n".join(self.lines + ["end"]) + "\n"

    # Composite host actions

    def step(self, index, slot, last, tag):
        self.write(DSP, STEP_CMD, step_word(index, slot, last), tag)

    def finish_step(self, tag, timeout_us=2000):
        # interrupt on step done, then status and clear
        self.irq(timeout_us, tag + ".irq")
        self.read(DSP, SEQ_STATUS, tag + ".status")
        self.write(DSP, SEQ_CLEAR, SEQ_DONE, tag + ".clear")

    def settings(self, count=None, n=None, settle=None, scale=None, cal=None, tag="set"):
        for address, value, name in ((POINT_COUNT, count, "count"), (FRAMES_LOG2, n, "n"),
                                     (SETTLE, settle, "settle"), (FFT_SCALE, scale, "scale"),
                                     (MODE, None if cal is None else int(cal), "mode")):
            if value is not None:
                self.write(DSP, address, value, "%s.%s" % (tag, name))


# ============================================================================
# Case
# ============================================================================

class Case:
    # Everything one simulation needs: samples, window, gains, host script,
    # ADC clock settings, and what the host did, for the expected results
    def __init__(self, name, seed, limit_us=8000):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.folder = rtlsim.BUILD / "top" / name
        self.limit_us = limit_us
        self.host = Host()
        self.samples = [None, None]
        self.ppm = [0.0, 0.0]
        self.skew = [[0] * 9, [0] * 9]
        self.start_ps = [1000, 1000]
        self.window = model.window_hann_sinc()
        self.gains = [(np.zeros(N, np.int64), np.zeros(N, np.int64))] * 2
        self.window_writes = []       # (index, value), through SPI after the load
        self.gain_writes = []         # (bin, re, im), through SPI after the load
        self.spi_windows = [{}, {}]   # index: value, loaded over SPI into one chain
        self.spi_gains = [{}, {}]     # bin: (re, im), loaded over SPI into one chain
        self.plusargs = {}
        self.read_phase = 0
        self.cpu_seconds = None       # CPU-time limit, derived from limit_us when None

    def set_samples(self, chain, i, q):
        self.samples[chain] = (np.asarray(i, np.int8), np.asarray(q, np.int8))

    def random_skew(self, limit=150):
        for chain in range(2):
            self.skew[chain] = [int(v) for v in self.rng.integers(-limit, limit + 1, 9)]

    def window_for(self, chain):
        half = np.array(self.window, np.int64)
        for index, value in self.spi_windows[chain].items():
            half[index] = value
        for index, value in self.window_writes:
            half[index] = value
        return half

    def gains_for(self, chain):
        re, im = (np.array(g, np.int64) for g in self.gains[chain])
        for bin_index, (value_re, value_im) in self.spi_gains[chain].items():
            re[bin_index] = value_re
            im[bin_index] = value_im
        for bin_index, value_re, value_im in self.gain_writes:
            re[bin_index] = value_re
            im[bin_index] = value_im
        return re, im

    # Bring-up: wait for the PLLs and the domain resets, load the window and
    # gains before the captures start, take the first few coefficients of
    # each through the registers, enable the step-done interrupt and wait
    # for both captures
    def bring_up(self, host=None, count=None, n=None, settle=None, scale=None, cal=None, spi_load=None):
        # spi_load (chain, window indices, gain bins, whole) loads new values
        # into one chain over WIN_ADDR, WIN_DATA and GAIN_*; with whole set
        # that chain's memories are loaded over SPI alone. Both ADC clocks
        # then stay stopped until the writes are done, because a window
        # write spoils the next three frames and the model tags frames from
        # the epochs alone; it also shortens the run.
        host = host or self.host
        if spi_load is not None:
            for chain in range(2):
                host.adc(chain, "stop", 10 ** 12)
        host.poll(CTL, RESET_STATE, 0xF, 0, 100, "up.resets")
        whole = spi_load is not None and spi_load[3]
        forced = 3 & ~(1 << spi_load[0]) if whole else 3
        host.window(forced, self.folder / "window.hex")
        if forced & 1:
            host.gains(1, self.folder / "gains_x.hex")
        if forced & 2:
            host.gains(2, self.folder / "gains_y.hex")
        if spi_load is not None:
            self.load_over_spi(host, *spi_load[:3])
        self.window_writes = [(4095 - k, int(self.window[4095 - k]) - 1 - k) for k in range(3)][::-1]
        host.write(DSP, WIN_ADDR, self.window_writes[0][0] | (3 << 12), "up.win_addr")
        for index, value in self.window_writes:
            host.write(DSP, WIN_DATA, value & 0x3FFFF, "up.win_data")
        self.gain_writes = [(1000 + k, int(self.rng.integers(-5000, 5000)), int(self.rng.integers(-5000, 5000)))
                            for k in range(2)]
        host.write(DSP, GAIN_ADDR, self.gain_writes[0][0] | (3 << 12), "up.gain_addr")
        for _, value_re, value_im in self.gain_writes:
            host.write(DSP, GAIN_RE, value_re & 0x1FFFF, "up.gain_re")
            host.write(DSP, GAIN_IM, value_im & 0x1FFFF, "up.gain_im")
        host.write(CTL, IRQ_ENABLE, 1, "up.irq_enable")
        host.write(SRAM, READ_PHASE, self.read_phase, "up.read_phase")
        host.settings(count, n, settle, scale, cal, "up")
        if spi_load is not None:
            for chain in range(2):
                host.adc(chain, "resume", 0)
        host.poll(DSP, SEQ_STATUS, SEQ_X_READY | SEQ_Y_READY, SEQ_X_READY | SEQ_Y_READY,
                  READY_TIMEOUT_US, "up.ready")

    def load_over_spi(self, host, chain, indices, bins):
        # Contiguous ranges; the index and the bin increment after each write
        select = 1 << (12 + chain)
        window = np.array(self.window, np.int64)
        values = np.clip(window[indices] + self.rng.integers(-3000, 3001, len(indices)), -(1 << 17), (1 << 17) - 1)
        host.write(DSP, WIN_ADDR, indices[0] | select, "load.win_addr")
        for index, value in zip(indices, values):
            self.spi_windows[chain][int(index)] = int(value)
            host.write(DSP, WIN_DATA, int(value) & 0x3FFFF, "load.win_data")
        re, im = small_gains(self.rng)
        host.write(DSP, GAIN_ADDR, bins[0] | select, "load.gain_addr")
        for bin_index in bins:
            self.spi_gains[chain][int(bin_index)] = (int(re[bin_index]), int(im[bin_index]))
            host.write(DSP, GAIN_RE, int(re[bin_index]) & 0x1FFFF, "load.gain_re")
            host.write(DSP, GAIN_IM, int(im[bin_index]) & 0x1FFFF, "load.gain_im")

    def write_files(self):
        self.folder.mkdir(parents=True, exist_ok=True)
        for chain, name in enumerate(("adcx", "adcy")):
            i, q = self.samples[chain]
            write_samples(self.folder / ("%s.hex" % name), i, q)
        rtlsim.write_columns(self.folder / "window.hex", [(self.window, 18)])
        for chain, name in enumerate(("gains_x", "gains_y")):
            re, im = self.gains[chain]
            rtlsim.write_columns(self.folder / ("%s.hex" % name), [(re, 17), (im, 17)])
        (self.folder / "script.txt").write_text(self.host.text())

    def arguments(self):
        args = {"CASE": self.name, "SCRIPT": self.folder / "script.txt", "LOG": self.folder / "log.txt",
                "PACKETS": self.folder / "packets.txt", "LIMIT_US": self.limit_us}
        for chain, name in enumerate(("adcx", "adcy")):
            args["%s_file" % name] = self.folder / ("%s.hex" % name)
            args["%s_ppm" % name] = "%.3f" % self.ppm[chain]
            args["%s_start" % name] = self.start_ps[chain]
            for lane, skew in enumerate(self.skew[chain]):
                args["%s_skew%d" % (name, lane)] = skew
        args.update(self.plusargs)
        return args


# ============================================================================
# Build and parallel runs
# ============================================================================

_lock = threading.Lock()
_pool = None
_futures = {}


TESTBENCH = ("tb_top.sv", "chain_monitor.sv", "sram_model.sv", "rgmii_receiver.sv", "rgmii_sender.sv",
             "spi_host.sv", "pps_source.sv")
HARNESS = ROOT / "tb" / "top" / "tb_harness.svh"

SCALED_SECOND_CYCLES = 62_500
SCALED_PHY_RESET_CYCLES = 1_250


def scaled_time_base():
    # ocm_top passes the time base and PHY reset lengths down to ocm_eth
    text = (ROOT / "rtl" / "top" / "ocm_top.sv").read_text()
    header = text[:text.find(");")]
    return all(re.search(r"parameter\s+int\s+%s\b" % name, header)
               for name in ("CYCLES_PER_SECOND", "PHY_RESET_CYCLES"))


def configuration():
    # Generated file that tells tb_top whether ocm_top takes the scaled
    # lengths, placed first among the sources
    folder = rtlsim.BUILD / "top"
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "tb_config.sv"
    lines = ["// Generated by tests/top_support.py from the ports of rtl/top/ocm_top.sv"]
    if scaled_time_base():
        lines += ["`define OCM_TOP_PARAMETERS #(.PHY_RESET_CYCLES(%d), .CYCLES_PER_SECOND(%d))"
                  % (SCALED_PHY_RESET_CYCLES, SCALED_SECOND_CYCLES)]
    else:
        lines += ["`define OCM_TOP_PARAMETERS"]
    text = "\n".join(lines) + "\n"
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)
    return path


def sources():
    for unit, top in UNITS.items():
        path = ROOT / "rtl" / unit / top
        if not path.is_file():
            pytest.fail("unit missing: %s does not exist, the top level cannot be built"
                        % path.relative_to(ROOT))
    testbench = [ROOT / "tb" / "top" / name for name in TESTBENCH]
    for path in testbench:
        if not path.is_file():
            pytest.fail("testbench missing: %s" % path.relative_to(ROOT))
    models = [ROOT / "tb" / "models" / name for name in ("adc_model.sv", "spi_flash.sv")]
    for path in models:
        if not path.is_file():
            pytest.fail("board model missing: %s" % path.relative_to(ROOT))
    primitives = sorted((ROOT / "tb" / "models" / "ecp5").glob("*.sv"))
    library = sorted((ROOT / "rtl" / "lib").glob("*.sv"))
    units = sorted(path for path in (ROOT / "rtl").glob("*/*.sv") if path.parent.name != "lib")
    return [configuration()] + testbench + models + primitives + library + units


def simulator():
    return rtlsim.build_verilator("top", "tb_top", sources(), includes=[HARNESS])


# ============================================================================
# Time limits
# ============================================================================
# The testbench ends a case that has not finished its script by LIMIT_US of
# simulated time. The simulator's CPU time is bounded by the kernel
# (rtlsim.run), so a loaded machine slows a case without failing it, while a
# simulation caught in a zero-time loop still fails.

def cpu_limit(case):
    # 25 to 65 us of board time per CPU second, 5 assumed
    return case.cpu_seconds or 120 + case.limit_us // 5


def simulate(binary, plusargs, cpu_seconds):
    return rtlsim.run(binary, plusargs, cpu_seconds=cpu_seconds)


def _execute(case):
    binary = simulator()
    case.write_files()
    started = time.time()
    done = simulate(binary, case.arguments(), cpu_limit(case))
    result = Result(case, done)
    result.wall_seconds = time.time() - started
    return result


def launch(cases):
    # Starts the given cases in parallel, one process each, and returns at
    # once; result() waits for one of them
    global _pool
    with _lock:
        if _pool is None:
            _pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(14, os.cpu_count() or 1)))
        for name, builder in cases.items():
            if name not in _futures:
                _futures[name] = _pool.submit(lambda builder=builder: _execute(builder()))


def result(name, builder):
    launch({name: builder})
    return _futures[name].result()


def case_starter(prefix="test_top_", start_if=None):
    # Module fixture that starts the case of every selected test at once.
    # A test names its case after the prefix, or through the module's
    # CASE_OF when several tests share one; start_if can hold a case back.
    @pytest.fixture(scope="module", autouse=True)
    def start_cases(request):
        module = request.module
        case_of = getattr(module, "CASE_OF", None)
        selected = {}
        for item in request.session.items:
            if item.module is not module or not item.name.startswith(prefix):
                continue
            test = item.name[len(prefix):]
            name = case_of.get(test) if case_of is not None else test
            if name in module.BUILDERS and (start_if is None or start_if(name)):
                selected[name] = module.BUILDERS[name]
        launch(selected)
        yield

    return start_cases


def case_runner(module_name):
    # run(name) of a test module: waits for the case from its BUILDERS
    def run(name):
        return result(name, sys.modules[module_name].BUILDERS[name])

    return run


# ============================================================================
# Log
# ============================================================================

class Epoch:
    def __init__(self, chain, number):
        self.chain = chain
        self.number = number
        self.time = None
        self.anchor = None
        self.words = None
        self.mismatches = {}
        self.closed = None


class Result:
    def __init__(self, case, done):
        self.case = case
        self.done = done
        self.spi = []           # (start, end, tag, write, domain, address, wdata, rdata, status)
        self.epochs = [[], []]
        self.frames = None      # per chain and segment: {frame: (time, clean, cal, ovf)}
        self.steps = [[], []]   # (time, frame)
        self.faults = [[], []]
        self.chain_done = [[], []]
        self.dumps = [[], []]   # (time, word)
        self.settings = []      # G lines
        self.resets = []        # (time, domain, level)
        self.writes = []        # (time, address, word)
        self.backdoor = []      # (time, address, word), loaded by the testbench
        self.sram = {}
        self.marks = []
        self.loads = []
        self.trials = []
        self.polls_timed_out = []
        self.irqs = []
        self.waits = []
        self.sweeps = []        # (time, slot)
        self.violations = []
        self.packets = []
        self.bad_frames = []
        self.other_frames = []
        self.answers = []       # ARP and ICMP frames from the PHY: (start, end, bytes)
        self.received = []      # frames sent to rgmii_rx*: (start, end, tag, length)
        self.flash_dumps = {}   # tag: (time, address, bytes)
        self.flash_counts = None
        self.flash_frames = []  # (start, end, bits, MOSI bytes, MISO bytes), up to 32 bytes each
        self._read_log(case.folder / "log.txt")
        self._read_packets(case.folder / "packets.txt")

    def _read_log(self, path):
        segment = [0, 0]
        self.frames = [[{}], [{}]]
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                try:
                    if kind == "S":
                        start, end = int(fields[1]), int(fields[2])
                        self.spi.append((start, end, fields[3], int(fields[4]), int(fields[5]), int(fields[6], 16),
                                         int(fields[7], 16), int(fields[8], 16), int(fields[9], 16)))
                    elif kind == "E":
                        chain, epoch = int(fields[1]), int(fields[2])
                        item = self._epoch(chain, epoch, segment[chain])
                        item.time, item.anchor = int(fields[3]), int(fields[4])
                    elif kind == "M":
                        chain, epoch = int(fields[1]), int(fields[2])
                        self._epoch(chain, epoch, segment[chain]).mismatches[int(fields[3])] = int(fields[4], 16)
                    elif kind == "C":
                        chain, epoch = int(fields[1]), int(fields[2])
                        item = self._epoch(chain, epoch, segment[chain])
                        item.closed, item.words = int(fields[3]), int(fields[4])
                    elif kind == "F":
                        chain = int(fields[1])
                        self.frames[chain][-1][int(fields[2])] = (int(fields[3]), int(fields[4]), int(fields[5]),
                                                                   int(fields[6]))
                    elif kind == "T":
                        self.steps[int(fields[1])].append((int(fields[2]), int(fields[3]), segment[int(fields[1])]))
                    elif kind == "K":
                        self.faults[int(fields[1])].append((int(fields[2]), int(fields[3]), segment[int(fields[1])]))
                    elif kind == "D":
                        self.chain_done[int(fields[1])].append((int(fields[2]), int(fields[3]), int(fields[4])))
                    elif kind == "X":
                        self.dumps[int(fields[1])].append((int(fields[2]), int(fields[3], 16)))
                    elif kind == "G":
                        self.settings.append(tuple(int(value) for value in fields[1:10]))
                    elif kind == "R":
                        time, domain, level = int(fields[1]), fields[2], int(fields[3])
                        self.resets.append((time, domain, level))
                        if domain == "dsp" and level == 0 and time > 0:
                            for chain in range(2):
                                segment[chain] += 1
                                self.frames[chain].append({})
                    elif kind == "W":
                        self.writes.append((int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
                    elif kind == "B":
                        self.backdoor.append((int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
                    elif kind == "Y":
                        self.sram[int(fields[1], 16)] = int(fields[2], 16)
                    elif kind == "A":
                        self.marks.append((int(fields[1]), fields[2], int(fields[3])))
                    elif kind == "L":
                        self.loads.append((int(fields[1]), fields[2], int(fields[3])))
                    elif kind == "Z":
                        self.trials.append(dict(time=int(fields[1]), tag=fields[2], domain=int(fields[3]),
                                                trial=int(fields[4]), delta=int(fields[5]),
                                                free_ps=int(fields[6]), landing_ps=int(fields[7]),
                                                status=int(fields[8], 16), data=int(fields[9], 16),
                                                strobes=int(fields[10])))
                    elif kind == "P":
                        self.polls_timed_out.append((int(fields[1]), fields[2]))
                    elif kind == "I":
                        self.irqs.append((int(fields[1]), fields[2], int(fields[3])))
                    elif kind == "Q":
                        self.waits.append((int(fields[1]), fields[2], int(fields[3])))
                    elif kind == "H":
                        self.sweeps.append((int(fields[1]), int(fields[2])))
                    elif kind == "V":
                        self.violations.append(line.strip())
                    elif kind == "J":
                        self.received.append((int(fields[1]), int(fields[2]), fields[3], int(fields[4])))
                    elif kind == "N":
                        self.flash_dumps[fields[2]] = (int(fields[1]), int(fields[3], 16), bytes.fromhex(fields[4]))
                    elif kind == "U":
                        bits = int(fields[3])
                        self.flash_frames.append((int(fields[1]), int(fields[2]), bits,
                                                  bytes.fromhex(fields[4]) if bits else b"",
                                                  bytes.fromhex(fields[5]) if bits else b""))
                    elif kind == "O":
                        names = ("programs", "erases", "chip_erases", "status_writes", "busy_violations",
                                 "timing_errors", "answers")
                        self.flash_counts = dict(zip(names, (int(value) for value in fields[2:9])))
                    else:
                        raise ValueError(kind)
                except (ValueError, IndexError):
                    pytest.fail("%s:%d: unparsed log line %r" % (path, number, line))

    def _epoch(self, chain, number, segment):
        epochs = self.epochs[chain]
        if not epochs or epochs[-1].number != number:
            epochs.append(Epoch(chain, number))
            epochs[-1].segment = segment
        return epochs[-1]

    def _read_packets(self, path):
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "U" and len(fields) in (12, 13):
                    payload = bytes.fromhex(fields[12]) if len(fields) == 13 else b""
                    self.packets.append(dict(time=int(fields[1]), phy_reset=int(fields[2]), mac_dst=fields[3],
                                             mac_src=fields[4], ip_src=int(fields[5], 16),
                                             ip_dst=int(fields[6], 16), port_src=int(fields[7], 16),
                                             port_dst=int(fields[8], 16), ttl=int(fields[9], 16),
                                             fragment=int(fields[10], 16), length=int(fields[11]),
                                             payload=payload))
                elif fields[0] == "B":
                    self.bad_frames.append((int(fields[1]), " ".join(fields[2:])))
                elif fields[0] == "N":
                    self.other_frames.append((int(fields[1]), fields[2]))
                elif fields[0] == "A" and len(fields) == 4:
                    self.answers.append((int(fields[1]), int(fields[2]), bytes.fromhex(fields[3])))
                else:
                    pytest.fail("%s:%d: unparsed packet line %r" % (path, number, line))

    # Queries

    def spi_by_tag(self, tag):
        return [entry for entry in self.spi if entry[2] == tag]

    def one(self, tag):
        entries = self.spi_by_tag(tag)
        if len(entries) != 1:
            raise AssertionError("%d SPI frames tagged %s" % (len(entries), tag))
        return entries[0]

    def frame(self, tag):
        entries = [entry for entry in self.received if entry[2] == tag]
        if len(entries) != 1:
            raise AssertionError("%d received frames tagged %s" % (len(entries), tag))
        return entries[0]

    def mark_time(self, tag):
        for time, name, _ in self.marks:
            if name == tag:
                return time
        raise AssertionError("no mark %s" % tag)

    def reset_windows(self, domain):
        # (start, end) of every reset of the domain after power-up
        windows = []
        start = None
        for time, name, level in self.resets:
            if name != domain:
                continue
            if level and start is None:
                start = time
            elif not level and start is not None:
                windows.append((start, time))
                start = None
        if start is not None:
            windows.append((start, None))
        return windows


# ============================================================================
# Expected dumps from the model
# ============================================================================

WORD_BAD = 1 << 32


class ChainExpectation:
    # Words the chain read in each dsp-reset segment, rebuilt from the ADC
    # file and the epoch anchors, and the model's dumps of the steps it was
    # given, with the frame at which each step reached the power unit
    def __init__(self, result, chain):
        self.result = result
        self.case = result.case
        self.chain = chain
        self.problems = []
        self.dumps = []          # (segment, step record, model dump)
        self.segments = []

    def build(self):
        case = self.case
        result = self.result
        i_file, q_file = case.samples[self.chain]
        length = len(i_file)
        settings = result.settings
        steps = result.steps[self.chain]
        if len(settings) != len(steps):
            self.problems.append("chain %d: %d step starts against %d settings lines"
                                 % (self.chain, len(steps), len(settings)))
            return self
        by_segment = {}
        for epoch in result.epochs[self.chain]:
            by_segment.setdefault(epoch.segment, []).append(epoch)
        step_records = list(zip(steps, settings))
        for segment in sorted(set(list(by_segment) + [s[0][2] for s in step_records])):
            epochs = by_segment.get(segment, [])
            pieces_i, pieces_q, starts = [], [], []
            for epoch in epochs:
                if epoch.words is None:
                    self.problems.append("chain %d epoch %d was never closed" % (self.chain, epoch.number))
                    continue
                words = epoch.words
                if words == 0:
                    continue
                if epoch.anchor is not None and epoch.anchor >= 0:
                    index = (epoch.anchor + np.arange(2 * words)) % length
                    i_seq = i_file[index].copy()
                    q_seq = q_file[index].copy()
                else:
                    i_seq = np.zeros(2 * words, np.int8)
                    q_seq = np.zeros(2 * words, np.int8)
                for position, word in epoch.mismatches.items():
                    if position >= words:
                        continue
                    values = [(word >> shift) & 0xFF for shift in (0, 8, 16, 24)]
                    values = [v - 256 if v >= 128 else v for v in values]
                    i_seq[2 * position], q_seq[2 * position] = values[0], values[1]
                    i_seq[2 * position + 1], q_seq[2 * position + 1] = values[2], values[3]
                start = np.zeros(words, bool)
                start[0] = True
                pieces_i.append(i_seq)
                pieces_q.append(q_seq)
                starts.append(start)
            segment_steps = [record for record in step_records if record[0][2] == segment]
            if not pieces_i:
                if segment_steps:
                    self.segments.append((segment, None, segment_steps))
                continue
            i_all = np.concatenate(pieces_i)
            q_all = np.concatenate(pieces_q)
            start_all = np.concatenate(starts)
            self.segments.append((segment, (i_all, q_all, start_all), segment_steps))
            self._run_segment(segment, i_all, q_all, start_all, segment_steps)
        return self

    def _run_segment(self, segment, i_all, q_all, start_all, records):
        chain = model.Chain(self.case.window_for(self.chain), pol=self.chain,
                            gains=self.case.gains_for(self.chain))
        steps = []
        for (time, frame, _), setting in records:
            _, index, slot, count, n, settle, scale, cal, last = setting
            # The dump word carries no parity; the stitcher adds it
            step = model.Step(index=index, slot=slot, count=count, n=n, settle=settle, scale=scale,
                              cal=bool(cal), sweep=0, latch_frame=frame)
            step.record = dict(time=time, frame=frame, last=last, segment=segment)
            steps.append(step)
        chain.run(steps)
        dumps = chain.push_samples(i_all, q_all, start_all)

        # Clean tags of the model against the frames that reached the power unit
        block = model.Capture().push(i_all, q_all, start_all)
        tagger = model.Tagger()
        clean = np.array([tagger.next(e, p) for e, p in zip(block.epoch, block.padded)], bool)
        rtl = self.result.frames[self.chain][segment] if segment < len(self.result.frames[self.chain]) else {}
        wrong = [frame for frame, (_, tag, _, _) in rtl.items() if frame < len(clean) and bool(tag) != clean[frame]]
        if wrong:
            self.problems.append("chain %d segment %d: clean tag differs from the model on frames %s"
                                 % (self.chain, segment, wrong[:12]))
        self.clean = clean
        for dump in dumps:
            self.dumps.append((segment, dump.step.record, dump))
        self.unfinished = [step for step in steps if not any(d.step is step for d in dumps)]

    def expected_bad(self, segment, record, dump):
        # a fault between the step start and the last accumulated frame, or
        # a suspect frame (the four from a fault on) accumulated
        frames = self.result.frames[self.chain][segment]
        last_time = frames.get(dump.last_frame, (None,))[0]
        taken = [f for f in range(dump.first_frame, dump.last_frame + 1) if f < len(self.clean) and self.clean[f]]
        for time, frame, fault_segment in self.result.faults[self.chain]:
            if fault_segment != segment:
                continue
            if time > record["time"] and (last_time is None or time <= last_time + PAIRS * 8 * NS):
                return True
            if set(range(frame, frame + 4)) & set(taken):
                return True
        return False

    def expected_words(self):
        # (address, word) of every dump, with the bad flag of the RTL rule
        out = []
        for segment, record, dump in self.dumps:
            bad = self.expected_bad(segment, record, dump)
            words = dump.words.astype(np.int64) & ~np.int64(WORD_BAD)
            if bad:
                words = words | np.int64(WORD_BAD)
            out.append((segment, record, dump, bad, dump.addresses.astype(np.int64), words))
        return out


def dump_fields(word):
    return dict(value=word & 0xFFFFFFFF, point=(word >> 32) & 0x7FFF, slot=(word >> 47) & 0xF,
                flags=(word >> 51) & 0xF, dump_last=(word >> 55) & 1, sweep_last=(word >> 56) & 1)


def describe_word(word):
    value = word & 0xFFFFFFFF
    return "%x/%08x (%.6g)" % (word >> 32, value, struct.unpack(">f", struct.pack(">I", value))[0])


def compare_dumps(result, expectations, limit=10):
    # Dump port words and SRAM writes of each chain against the model
    problems = []
    summary = []
    for chain, expectation in enumerate(expectations):
        problems += expectation.problems
        expected = expectation.expected_words()
        got = result.dumps[chain]
        position = 0
        for segment, record, dump, bad, addresses, words in expected:
            step = dump.step
            count = step.count
            part = got[position:position + count]
            position += count
            label = "chain %d step %d slot %d" % (chain, step.index, step.slot)
            if len(part) < count:
                problems.append("%s: %d dump words, expected %d" % (label, len(part), count))
                continue
            wrong = 0
            for point, ((time, word), address, want) in enumerate(zip(part, addresses, words)):
                fields = dump_fields(word)
                have = (fields["flags"] << 32) | fields["value"]
                sweep_last = int(record["last"] and point == count - 1)
                header = (fields["point"] == step.index * count + point and fields["slot"] == step.slot
                          and fields["dump_last"] == int(point == count - 1) and fields["sweep_last"] == sweep_last)
                if have != int(want) or not header:
                    wrong += 1
                    if bad and header and (have >> 32) == (int(want) >> 32):
                        continue
                    if wrong <= limit:
                        problems.append("%s point %d (bin %d): dump %s point %d slot %d last %d/%d, expected %s"
                                        % (label, point, dump.bins[point], describe_word(have), fields["point"],
                                           fields["slot"], fields["dump_last"], fields["sweep_last"],
                                           describe_word(int(want))))
            if wrong and bad:
                # a step hit by a capture fault is binding in its flags only
                summary.append("%s: %d of %d values differ from the model in this bad step" % (label, wrong, count))
            elif wrong:
                problems.append("%s: %d of %d words differ" % (label, wrong, count))
            summary.append("chain %d step %d slot %d count %d n %d flags %x frames %d-%d%s"
                           % (chain, step.index, step.slot, count, step.n, (int(words[0]) >> 32) & 0xF,
                              dump.first_frame, dump.last_frame, " bad" if bad else ""))
        if position != len(got):
            problems.append("chain %d: %d dump words, the model expects %d" % (chain, len(got), position))
    return problems, summary


WORD_PARITY = 1 << 35


class SweepParity:
    # The parity bit of an SRAM write is the number of sweeps its slot has
    # completed since the last sram reset, modulo 2. A completion is seen
    # within a few cycles of its last write, and the next sweep of a slot
    # starts only after a new step command, so completions are counted up
    # to 1 us before the write.
    def __init__(self, result):
        self.completions = sorted(result.sweeps)
        self.resets = [(start, end) for start, end in result.reset_windows("sram")]

    def number(self, slot, time):
        since = 0
        for start, end in self.resets:
            if start <= time:
                since = end if end is not None else time
        return sum(1 for when, which in self.completions if which == slot and since <= when < time - US)

    def bit(self, address, time):
        return self.number((address >> 15) & 0xF, time) & 1


def compare_sram_writes(result, expectations, limit=10):
    # Every dump word reaches the SRAM once, at its address, in order, with
    # the parity of its slot's sweep count added
    problems = []
    parity = SweepParity(result)
    writes = {0: [], 1: []}
    for time, address, word in result.writes:
        writes[address >> 19].append((time, address, word))
    for chain, expectation in enumerate(expectations):
        got = writes[chain]
        want = []
        for segment, record, dump, bad, addresses, words in expectation.expected_words():
            want += list(zip(addresses.tolist(), words.tolist()))
        wrong = 0
        for index, ((time, address, word), (want_address, want_word)) in enumerate(zip(got, want)):
            if parity.bit(address, time):
                want_word |= WORD_PARITY
            if address != want_address or word != want_word:
                wrong += 1
                if wrong <= limit:
                    problems.append("chain %d SRAM write %d at %.3f us: %05x %s, expected %05x %s"
                                    % (chain, index, time / US, address, describe_word(word), want_address,
                                       describe_word(want_word)))
        if len(got) != len(want):
            problems.append("chain %d: %d SRAM writes, expected %d" % (chain, len(got), len(want)))
        if wrong:
            problems.append("chain %d: %d SRAM writes differ" % (chain, wrong))
    return problems


# ============================================================================
# Packets
# ============================================================================

def default_addresses(time):
    return ("02504f434d00", "ffffffffffff", ETH_RESET[IP_SRC], ETH_RESET[IP_DST],
            ETH_RESET[UDP_PORTS] >> 16, ETH_RESET[UDP_PORTS] & 0xFFFF)


def parse_payload(payload):
    if len(payload) < 16:
        return dict(error="payload of %d bytes" % len(payload))
    magic, kind, version, sequence, seconds, nanoseconds = struct.unpack(">IBBHII", payload[:16])
    packet = dict(magic=magic, kind=kind, version=version, sequence=sequence, seconds=seconds,
                  nanoseconds=nanoseconds & 0x3FFFFFFF, unaligned=(nanoseconds >> 30) & 1,
                  holdover=nanoseconds >> 31, length=len(payload))
    if kind == TYPE_SPECTRUM and len(payload) >= 32:
        pol, slot, sweep, first, points, per_step, flags_or = struct.unpack(">BBHIHHI", payload[16:32])
        packet.update(pol=pol, slot=slot, sweep=sweep, first=first, points=points, per_step=per_step,
                      flags_or=flags_or)
        expected_length = 32 + 4 * points + (points + 1) // 2
        if len(payload) != expected_length:
            packet["error"] = "spectrum payload of %d bytes for %d points" % (len(payload), points)
            return packet
        values = struct.unpack(">%dI" % points, payload[32:32 + 4 * points])
        flag_bytes = payload[32 + 4 * points:]
        flags = []
        for index in range(points):
            byte = flag_bytes[index // 2]
            flags.append(byte >> 4 if index % 2 == 0 else byte & 0xF)
        packet["words"] = [(flag << 32) | value for flag, value in zip(flags, values)]
        packet["tail"] = flag_bytes[-1] & 0xF if points % 2 else 0
    elif kind == TYPE_STATUS and len(payload) >= 40:
        packet["status"] = struct.unpack(">6I", payload[16:40])
    elif kind == TYPE_FIT:
        if len(payload) != FIT_PAYLOAD:
            packet["error"] = "fit result payload of %d bytes" % len(payload)
            return packet
        packet["words"] = list(struct.unpack(">%dI" % FIT_WORDS, payload[16:FIT_PAYLOAD]))
    return packet


class StreamCheck:
    # Splits the spectrum packets into streamed sweeps and checks headers,
    # order and every point against the SRAM contents expected at the time
    def __init__(self, result, expectations):
        self.result = result
        self.expectations = expectations
        self.problems = []
        self.sweeps = []        # dicts: slot, sweep, packets, points per pol, time
        self.parsed = []
        self.notes = []

    def run(self, addresses=None, eth_starts=None, cut_frames=()):
        # addresses(time) gives (mac_src, mac_dst, ip_src, ip_dst, port_src,
        # port_dst); cut_frames are (start, end) windows in which a frame
        # cut short by a reset is expected
        result = self.result
        addresses = addresses or default_addresses
        for time, reason in result.bad_frames:
            if any(start - 20 * US <= time <= end for start, end in cut_frames):
                self.notes.append("frame cut at %.3f us by a reset: %s" % (time / US, reason))
            else:
                self.problems.append("PHY: bad frame at %.3f us: %s" % (time / US, reason))
        for time, kind in result.other_frames:
            self.problems.append("PHY: frame of type %s at %.3f us" % (kind, time / US))
        current = None
        for packet in result.packets:
            parsed = parse_payload(packet["payload"])
            parsed["time"] = packet["time"]
            parsed["frame"] = packet
            self.parsed.append(parsed)
            where = "packet at %.3f us" % (packet["time"] / US)
            if "error" in parsed:
                self.problems.append("%s: %s" % (where, parsed["error"]))
                continue
            if (packet["mac_src"], packet["mac_dst"], packet["ip_src"], packet["ip_dst"],
                    packet["port_src"], packet["port_dst"]) != tuple(addresses(packet["time"])):
                self.problems.append("%s: addresses %s %s %08x %08x %04x %04x" % (
                    where, packet["mac_src"], packet["mac_dst"], packet["ip_src"], packet["ip_dst"],
                    packet["port_src"], packet["port_dst"]))
            if packet["ttl"] == 0:
                self.problems.append("%s: TTL 0" % where)
            if parsed["magic"] != MAGIC or parsed["version"] != VERSIONS.get(parsed["kind"]):
                self.problems.append("%s: magic %08x, type %d with version %d" % (
                    where, parsed["magic"], parsed["kind"], parsed["version"]))
            if parsed["kind"] != TYPE_SPECTRUM:
                continue
            if not 1 <= parsed["points"] <= 256:
                self.problems.append("%s: %d points" % (where, parsed["points"]))
            if parsed["tail"]:
                self.problems.append("%s: padding nibble %x" % (where, parsed["tail"]))
            flags_or = 0
            for word in parsed["words"]:
                flags_or |= word >> 32
            if parsed["flags_or"] != flags_or:
                self.problems.append("%s: flags OR %x, points give %x" % (where, parsed["flags_or"], flags_or))
            if (current is None or parsed["slot"] != current["slot"] or parsed["sweep"] != current["sweep"]
                    or (parsed["pol"], parsed["first"]) <= current["position"]):
                current = dict(slot=parsed["slot"], sweep=parsed["sweep"], packets=[], time=packet["time"],
                               words={0: {}, 1: {}}, position=(-1, -1), stamp=(parsed["seconds"],
                                                                                  parsed["nanoseconds"]))
                self.sweeps.append(current)
            current["packets"].append(parsed)
            current["position"] = (parsed["pol"], parsed["first"])
            for offset, word in enumerate(parsed["words"]):
                current["words"][parsed["pol"]][parsed["first"] + offset] = word
        self._sequence(eth_starts or [])
        self._sweep_order()
        return self

    def _sequence(self, eth_starts):
        # one counter for all packets, from 0 after every eth reset
        previous = None
        previous_time = None
        for parsed in self.parsed:
            if "error" in parsed:
                continue
            restarted = previous_time is not None and any(previous_time < t <= parsed["time"] for t in eth_starts)
            expected = 0 if previous is None or restarted else (previous + 1) & 0xFFFF
            if parsed["sequence"] != expected and not (previous is None and eth_starts):
                self.problems.append("packet at %.3f us: sequence %d, expected %d"
                                     % (parsed["time"] / US, parsed["sequence"], expected))
            previous = parsed["sequence"]
            previous_time = parsed["time"]

    def _sweep_order(self):
        for sweep in self.sweeps:
            for pol in (0, 1):
                packets = [p for p in sweep["packets"] if p["pol"] == pol]
                position = 0
                for packet in packets:
                    if packet["first"] != position:
                        self.problems.append("slot %d sweep %d pol %d: packet starts at point %d, expected %d"
                                             % (sweep["slot"], sweep["sweep"], pol, packet["first"], position))
                    position = packet["first"] + packet["points"]
                sweep.setdefault("points", {})[pol] = position
            pols = [p["pol"] for p in sweep["packets"]]
            if pols != sorted(pols):
                self.problems.append("slot %d sweep %d: Y before X" % (sweep["slot"], sweep["sweep"]))

    def check_against(self, expected_sram, sweep_index, limit=8, label=None):
        # expected_sram: {address: word} when the sweep was read
        sweep = self.sweeps[sweep_index]
        label = label or "slot %d sweep %d" % (sweep["slot"], sweep["sweep"])
        problems = []
        wrong = 0
        for pol in (0, 1):
            for point, word in sorted(sweep["words"][pol].items()):
                address = (pol << 19) | (sweep["slot"] << 15) | point
                want = expected_sram.get(address, 0)
                if word != want:
                    wrong += 1
                    if wrong <= limit:
                        problems.append("%s pol %d point %d: packet %s, SRAM holds %s"
                                        % (label, pol, point, describe_word(word), describe_word(want)))
        if wrong:
            problems.append("%s: %d packet points differ from the SRAM" % (label, wrong))
        return problems


def sram_after(result, time):
    # SRAM contents from the logged writes and backdoor loads up to a time
    contents = {}
    events = result.writes
    if result.backdoor:
        events = sorted(result.writes + result.backdoor, key=lambda event: event[0])
    for write_time, address, word in events:
        if write_time > time:
            break
        contents[address] = word
    return contents


# ============================================================================
# Common checks
# ============================================================================

def spi_problems(result, allowed=()):
    # every frame answered with the tag, done unless its tag is allowed
    problems = []
    for start, end, tag, write, domain, address, wdata, rdata, status in result.spi:
        if status >> 4 != 0xA:
            problems.append("SPI %s: status %02x without the 0xA tag" % (tag, status))
        elif status != DONE and not any(re.match(pattern, tag) for pattern in allowed):
            problems.append("SPI %s at %.3f us: %s %d:%03x status %02x" % (
                tag, start / US, "write" if write else "read", domain, address, status))
    for time, tag in result.polls_timed_out:
        problems.append("poll %s timed out at %.3f us" % (tag, time / US))
    for time, tag, seen in result.irqs:
        if not seen:
            problems.append("interrupt %s not seen by %.3f us" % (tag, time / US))
    for line in result.violations:
        problems.append("monitor: %s" % line)
    return problems


def capture_problems(result, disturbed=()):
    # Within an epoch every word equals the ADC samples that follow its
    # anchor, except after a disturbance of that chain's clock
    problems = []
    for chain in range(2):
        windows = [(start, end) for c, start, end in disturbed if c == chain]
        for epoch in result.epochs[chain]:
            if epoch.anchor is None or epoch.anchor < 0:
                if not any(start <= (epoch.time or 0) <= end + 400 * US for start, end in windows):
                    problems.append("chain %d epoch %d at %.3f us: first words match no ADC samples"
                                    % (chain, epoch.number, (epoch.time or 0) / US))
                continue
            if epoch.mismatches:
                first = min(epoch.mismatches)
                allowed = any(start <= epoch.closed and (end is None or epoch.time <= end + 50 * US)
                              for start, end in windows)
                if not allowed:
                    problems.append("chain %d epoch %d from %.3f us: %d of %d words differ from the ADC samples, "
                                    "first at word %d" % (chain, epoch.number, epoch.time / US,
                                                          len(epoch.mismatches), epoch.words, first))
    return problems


def report(name, problems, lines):
    for line in lines:
        print("%s: %s" % (name, line))
    if problems:
        text = "\n".join(problems[:60])
        if len(problems) > 60:
            text += "\n... %d problems in all" % len(problems)
        pytest.fail("%s: %d problems\n%s" % (name, len(problems), text))


# ============================================================================
# Sweeps, steps and time stamps
# ============================================================================

def eth_release_before(result, time):
    release = None
    for when, domain, level in result.resets:
        if domain == "eth" and level == 0 and when <= time:
            release = when
    return release


def model_contents(result, expectations, time):
    # the model's word at every address dumped before a time, with the
    # parity of the sweep count at its last SRAM write
    contents = {}
    for chain, record, dump, end in sorted(dump_ends(result, expectations), key=lambda item: item[3]):
        if end > time:
            continue
        words = [w for s_, r, d, bad, a, w in expectations[chain].expected_words() if r is record][0]
        contents.update(zip(dump.addresses.tolist(), [int(word) for word in words]))
    parity = SweepParity(result)
    written = {}
    for write_time, address, word in result.writes:
        if write_time <= time:
            written[address] = write_time
    for address in contents:
        if address in written and parity.bit(address, written[address]):
            contents[address] |= WORD_PARITY
    return contents


def check_sweeps(result, stream, expected, stamps=True, limit=8, expectations=None):
    # expected: list of (slot, sweep number, points per polarization) in
    # streaming order. Every point is compared with the SRAM contents
    # written before the sweep's first packet and, when the expectations
    # are given, with the model's word for its address.
    problems = []
    got = [(sweep["slot"], sweep["sweep"]) for sweep in stream.sweeps]
    want = [(slot, number) for slot, number, _ in expected]
    if got != want:
        problems.append("streamed sweeps (slot, number) %s, expected %s" % (got, want))
    for index, sweep in enumerate(stream.sweeps):
        label = "slot %d sweep %d" % (sweep["slot"], sweep["sweep"])
        if index < len(expected):
            points = expected[index][2]
            for pol in (0, 1):
                have = sweep.get("points", {}).get(pol, 0)
                if have != points:
                    problems.append("%s pol %d: %d points streamed, expected %d" % (label, pol, have, points))
        contents = sram_after(result, sweep["time"])
        problems += stream.check_against(contents, index, limit, label)
        if expectations is not None:
            words = model_contents(result, expectations, sweep["time"])
            missing = [(pol, point) for pol in (0, 1) for point in sweep["words"][pol]
                       if ((pol << 19) | (sweep["slot"] << 15) | point) not in words]
            if missing:
                problems.append("%s: %d streamed points were never dumped, first %s"
                                % (label, len(missing), missing[0]))
            problems += [text.replace("SRAM holds", "model gives").replace("from the SRAM", "from the model")
                         for text in stream.check_against(words, index, limit, label)
                         if "never" not in text]
        per_step = {packet["per_step"] for packet in sweep["packets"]}

        if len(per_step) != 1:
            problems.append("%s: points per step %s" % (label, sorted(per_step)))
        if stamps:
            problems += check_stamp(result, sweep, label)
    return problems


def second_ps():
    # length of a second of the time base in this build
    return SCALED_SECOND_CYCLES * 8 * NS if scaled_time_base() else 10 ** 12


def phy_reset_ps():
    return (SCALED_PHY_RESET_CYCLES if scaled_time_base() else 1_250_000) * 8 * NS


def check_stamp(result, sweep, label, tolerance_ns=300):
    # free-running time base: time since the eth reset ended, at the
    # completion of the sweep, not aligned
    completions = [time for time, slot in result.sweeps if slot == sweep["slot"] and time <= sweep["time"]]
    if not completions:
        return ["%s: no completion seen before its packets" % label]
    completion = completions[-1]
    release = eth_release_before(result, completion)
    seconds, nanoseconds = sweep["stamp"]
    packet = sweep["packets"][0]
    problems = []
    if release is None:
        return ["%s: completed while eth was in reset" % label]
    expected_seconds, expected = divmod(completion - release, second_ps())
    expected //= NS
    wrapped = abs(nanoseconds - expected) > second_ps() // NS - tolerance_ns
    if not wrapped and (seconds != expected_seconds or abs(nanoseconds - expected) > tolerance_ns):
        problems.append("%s: time stamp %d s %d ns, expected %d s %d ns (completion at %.3f us)"
                        % (label, seconds, nanoseconds, expected_seconds, expected, completion / US))
    if packet["unaligned"] != 1 or packet["holdover"] != 0:
        problems.append("%s: time flags unaligned %d holdover %d without a 1PPS input"
                        % (label, packet["unaligned"], packet["holdover"]))
    stamps = {(p["seconds"], p["nanoseconds"]) for p in sweep["packets"]}
    if len(stamps) != 1:
        problems.append("%s: %d different time stamps in one sweep" % (label, len(stamps)))
    return problems


def step_status_problems(result, expectations, tags):
    # SEQ_STATUS read after each step's interrupt: done, the step accepted
    # last has been dumped by both chains, and the bad and overflow bits of
    # both chains are those the dumps carry
    problems = []
    ends = dump_ends(result, expectations)
    for tag in tags:
        entries = result.spi_by_tag(tag)
        if len(entries) != 1:
            problems.append("%d SPI frames tagged %s" % (len(entries), tag))
            continue
        start, end, _, _, _, _, _, value, status = entries[0]
        if not value & SEQ_DONE or value & SEQ_ACTIVE:
            problems.append("%s: SEQ_STATUS %08x without step done" % (tag, value))
            continue
        accepted = [setting for setting in result.settings if setting[0] < start]
        if not accepted:
            problems.append("%s: no step accepted before it" % tag)
            continue
        step_time, index, slot = accepted[-1][:3]
        for chain in range(2):
            done = [(record, dump) for c, record, dump, time in ends
                    if c == chain and record["time"] == step_time and time < start]
            if not done:
                problems.append("%s: SEQ_STATUS %08x reports step %d of slot %d done, but chain %d has not "
                                "dumped it" % (tag, value, index, slot, chain))
                continue
            record, dump = done[0]
            words = [w for s_, r, d, bad, a, w in expectations[chain].expected_words() if r is record][0]
            bad = (int(words[0]) >> 32) & 1
            ovf = (int(words[0]) >> 33) & 1
            have_bad = (value >> (8 + chain)) & 1
            have_ovf = (value >> (10 + chain)) & 1
            if (have_bad, have_ovf) != (bad, ovf):
                problems.append("%s: chain %d bad %d ovf %d in SEQ_STATUS %08x, the dumps carry bad %d ovf %d"
                                % (tag, chain, have_bad, have_ovf, value, bad, ovf))
    return problems


def parity_problems(result, stream, limit=8):
    # Every SRAM write carries the sweep count of its slot modulo 2, and
    # every point of a streamed sweep the parity of the packets' sweep
    # number, so the two agree whatever was reset in between
    problems = []
    parity = SweepParity(result)
    wrong = 0
    for time, address, word in result.writes:
        want = parity.bit(address, time)
        if (word >> 35) & 1 != want:
            wrong += 1
            if wrong <= limit:
                problems.append("SRAM write %05x at %.3f us: parity %d, slot %d has completed %d sweeps"
                                % (address, time / US, (word >> 35) & 1, (address >> 15) & 0xF,
                                   parity.number((address >> 15) & 0xF, time)))
    if wrong:
        problems.append("%d SRAM writes with the wrong parity" % wrong)
    # A streamed point written in the sweep carries the packets' number; one
    # left from an earlier sweep of the slot carries that sweep's parity
    for sweep in stream.sweeps:
        written = {}
        for time, address, word in result.writes:
            if time <= sweep["time"]:
                written[address] = time
        odd, stale = [], []
        for pol in (0, 1):
            for point, word in sweep["words"][pol].items():
                address = (pol << 19) | (sweep["slot"] << 15) | point
                if address not in written:
                    continue
                number = parity.number(sweep["slot"], written[address])
                if number == sweep["sweep"] and (word >> 35) & 1 != number & 1:
                    odd.append((pol, point))
                elif number != sweep["sweep"] and (word >> 35) & 1 != number & 1:
                    stale.append((pol, point))
        if odd:
            problems.append("slot %d sweep %d: %d streamed points with parity %d, first %s"
                            % (sweep["slot"], sweep["sweep"], len(odd), 1 - (sweep["sweep"] & 1), odd[0]))
        if stale:
            problems.append("slot %d sweep %d: %d points left from an earlier sweep without its parity, first %s"
                            % (sweep["slot"], sweep["sweep"], len(stale), stale[0]))
    return problems


def dump_ends(result, expectations):
    # time of the last dump word of every step of each chain
    ends = []
    for chain, expectation in enumerate(expectations):
        position = 0
        for segment, record, dump, bad, addresses, words in expectation.expected_words():
            position += dump.step.count
            if position <= len(result.dumps[chain]):
                ends.append((chain, record, dump, result.dumps[chain][position - 1][0]))
    return ends


def completion_problems(result, expectations, window=5 * US):
    # A sweep completes when the last dumps of both polarizations are
    # written; every completion seen by the Ethernet side must be one
    problems = []
    ends = dump_ends(result, expectations)
    written = {}
    for time, address, word in result.writes:
        written.setdefault(address, []).append(time)

    def write_after(address, time):
        later = [t for t in written.get(address, []) if t >= time]
        return later[0] if later else None

    expected = []
    for chain, record, dump, time in ends:
        if chain == 0 and record["last"]:
            other = [(d, t) for c, r, d, t in ends if c == 1 and r["time"] == record["time"]]
            if other:
                last = [write_after(int(d.addresses[-1]), t) for d, t in ((dump, time), other[0])]
                if None not in last:
                    expected.append((max(last), dump.step.slot))
    seen = list(result.sweeps)
    for time, slot in expected:
        match = [entry for entry in seen if entry[1] == slot and time - US <= entry[0] <= time + window]
        if match:
            seen.remove(match[0])
        else:
            problems.append("slot %d: both last dumps written by %.3f us, but no sweep completion followed"
                            % (slot, time / US))
    sram_resets = [start for start, end in result.reset_windows("sram") if start > 0]
    for time, slot in seen:
        cause = ""
        if any(0 <= time - start <= US for start in sram_resets):
            cause = ", on the sram reset that returns the completion toggle to its reset value"
        problems.append("sweep completion of slot %d at %.3f us without a completed sweep%s"
                        % (slot, time / US, cause))
    return problems


def standard_checks(result, allowed_spi=(), disturbed=(), eth_starts=None, addresses=None, cut_frames=()):
    expectations = [ChainExpectation(result, chain).build() for chain in range(2)]
    problems = spi_problems(result, allowed_spi)
    problems += capture_problems(result, disturbed)
    dump_problems, summary = compare_dumps(result, expectations)
    problems += dump_problems
    problems += compare_sram_writes(result, expectations)
    problems += completion_problems(result, expectations)
    stream = StreamCheck(result, expectations).run(addresses, eth_starts, cut_frames)
    problems += stream.problems
    summary += stream.notes
    final = sram_after(result, 1 << 62)
    if final != result.sram:
        differ = sorted(set(final.items()) ^ set(result.sram.items()))
        problems.append("SRAM contents at the end differ from the logged writes at %d addresses, first %05x"
                        % (len(differ), differ[0][0]))
    summary.append("%d packets, %d sweeps streamed, %d SPI frames, %.0f us simulated"
                   % (len(result.packets), len(stream.sweeps), len(result.spi), int(result.done["time_us"])))
    return problems, summary, expectations, stream


# ============================================================================
# 1PPS
# ============================================================================

TIME_ALIGNED, TIME_HOLDOVER, TIME_ACQUIRING = 1, 2, 4


def pps_problems(result, stream, second_ps, first_ps, missing, pulses=12, tolerance_ns=100):
    # Time state read in each second and the time stamp of every sweep,
    # against the pulses the source sent
    problems = []
    sent = [first_ps + k * second_ps for k in range(pulses) if k not in missing]
    window_ps = second_ps // 6250 + 100 * NS

    def state_at(time):
        before = [t for t in sent if t < time]
        if not before:
            return {0}
        if len(before) == 1:
            return {TIME_ACQUIRING}
        aligned_since = before[1]
        lost = None
        for k in range(1, pulses):
            due = first_ps + k * second_ps
            if due > aligned_since and due not in sent and due + window_ps < time:
                lost = due
                break
        if lost is None:
            return {TIME_ALIGNED}
        after = [t for t in sent if t > lost and t < time]
        if not after:
            return {TIME_ALIGNED | TIME_HOLDOVER}
        if len(after) == 1:
            return {TIME_ALIGNED | TIME_HOLDOVER, TIME_ALIGNED | TIME_HOLDOVER | TIME_ACQUIRING}
        return {TIME_ALIGNED}

    for start, end, tag, write, domain, address, wdata, rdata, status in result.spi:
        if not tag.startswith("state."):
            continue
        issued = start + 16 * 200 * NS
        want = state_at(issued)
        if rdata & 7 not in want:
            problems.append("TIME_STATE %d at %.3f ms, expected %s" % (rdata & 7, issued / 1e9, sorted(want)))

    for index, sweep in enumerate(stream.sweeps):
        label = "slot %d sweep %d" % (sweep["slot"], sweep["sweep"])
        completions = [time for time, slot in result.sweeps if slot == sweep["slot"] and time <= sweep["time"]]
        if not completions:
            problems.append("%s: no completion seen" % label)
            continue
        completion = completions[-1]
        packet = sweep["packets"][0]
        state = state_at(completion)
        aligned = any(s & TIME_ALIGNED for s in state)
        holdover = all(s & TIME_HOLDOVER for s in state) and aligned
        if aligned:
            expected = ((completion - first_ps) % second_ps) // NS
            if abs(sweep["stamp"][1] - expected) > tolerance_ns:
                problems.append("%s: %d ns at %.6f ms, expected %d ns from the 1PPS phase"
                                % (label, sweep["stamp"][1], completion / 1e9, expected))
        if packet["unaligned"] != int(not aligned) or packet["holdover"] != int(holdover):
            problems.append("%s: flags unaligned %d holdover %d at %.3f ms, expected %d %d"
                            % (label, packet["unaligned"], packet["holdover"], completion / 1e9,
                               int(not aligned), int(holdover)))
    aligned_sweeps = [(sweep["stamp"][0], sweep["time"]) for sweep in stream.sweeps
                      if not sweep["packets"][0]["unaligned"]]
    for (first_seconds, first_time), (seconds, time) in zip(aligned_sweeps, aligned_sweeps[1:]):
        passed = (time - first_ps) // second_ps - (first_time - first_ps) // second_ps
        if seconds - first_seconds != passed:
            problems.append("seconds %d then %d across %d pulses" % (first_seconds, seconds, passed))
    return problems
