# ============================================================================
# rtlsim.py  Verilator and Icarus runs for the unit tests
# ============================================================================

import contextlib
import fcntl
import hashlib
import itertools
import os
import re
import resource
import shutil
import signal
import subprocess
import time
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]

# With OCM_COVERAGE set to a folder, every Verilator model is built with line
# coverage in that folder's own build tree, and every run leaves a data file.
# OCM_SIM_SLOTS then caps the builds and runs of all test processes together.
COVERAGE = ROOT / os.environ["OCM_COVERAGE"] if os.environ.get("OCM_COVERAGE") else None
SLOTS = int(os.environ.get("OCM_SIM_SLOTS", "0")) if COVERAGE else 0
BUILD = COVERAGE / "tests" if COVERAGE else ROOT / "build" / "tests"
TESTBENCHES = ROOT / "tb" / "units"
CELL_MODELS = ROOT / "tb" / "models" / "ecp5"

BUILD_TIMEOUT = 900
RUN_TIMEOUT = 300
WALL_FACTOR = 10

# Lines a simulator may print besides the testbench's own "tb:" lines
SIMULATOR_LINES = [
    re.compile(r"^- \S+:\d+: Verilog \$finish$"),
    re.compile(r"^- S i m u l a t i o n   R e p o r t: Verilator .*$"),
    re.compile(r"^- Verilator: \$finish at \S+; walltime [\d.]+ s; speed .*$"),
    re.compile(r"^- Verilator: cpu [\d.]+ s on \d+ threads?; allocated \d+ \S+$"),
    re.compile(r"^\S+:\d+: \$finish called at \d+ \(\S+\)$"),
]
TB_LINE = re.compile(r"^tb: (done|note|error|xcheck)\b ?(.*)$")

_built = {}
_failed = {}
_runs = itertools.count()


def tool(name):
    path = shutil.which(name)
    if not path:
        pytest.fail("%s not on PATH" % name)
    return path


def cell_models():
    # The library instantiates ECP5 cells, so every unit needs their models
    models = sorted(CELL_MODELS.glob("*.sv"))
    if not models:
        pytest.fail("no ECP5 cell models in %s" % CELL_MODELS.relative_to(ROOT))
    return models


def unit_sources(unit, top_file):
    # A missing unit fails here, so the test never passes without its RTL
    folder = ROOT / "rtl" / unit
    top = folder / top_file
    if not top.is_file():
        pytest.fail("unit missing: %s does not exist" % top.relative_to(ROOT))
    library = sorted((ROOT / "rtl" / "lib").glob("*.sv"))
    return cell_models() + library + sorted(folder.glob("*.sv"))


def testbench(name):
    path = TESTBENCHES / ("tb_%s.sv" % name)
    if not path.is_file():
        pytest.fail("testbench missing: %s" % path.relative_to(ROOT))
    return path


def _digest(command, files):
    digest = hashlib.sha256()
    digest.update("\0".join(command).encode())
    for path in files:
        digest.update(str(path).encode())
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


def _build(name, command, files, binary, log_name):
    # One build per source set. The lock keeps parallel workers from building
    # the same folder at once, and the stamp skips a rebuild of identical
    # sources within and across sessions.
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    version = subprocess.run([command[0], "-V" if "iverilog" in command[0] else "--version"],
                             capture_output=True, text=True).stdout.splitlines()[:1]
    stamp_value = _digest(command + version, files)
    if _built.get(name) == stamp_value:
        return binary
    if name in _failed and _failed[name][0] == stamp_value:
        pytest.fail(_failed[name][1])
    stamp = folder / "stamp"
    log = folder / log_name
    with open(folder / "lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if not (binary.is_file() and stamp.is_file() and stamp.read_text() == stamp_value):
            if stamp.is_file():
                stamp.unlink()
            limit = BUILD_TIMEOUT * (3 if COVERAGE else 1)
            try:
                with slot():
                    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                            timeout=limit)
            except subprocess.TimeoutExpired:
                _failed[name] = (stamp_value, "%s build timed out after %d s" % (name, limit))
                pytest.fail(_failed[name][1])
            log.write_text(result.stdout + result.stderr)
            if result.returncode != 0 or not binary.is_file():
                tail = "\n".join((result.stdout + result.stderr).splitlines()[-40:])
                _failed[name] = (stamp_value, "%s build failed (exit %d), log %s\n%s"
                                 % (name, result.returncode, log, tail))
                pytest.fail(_failed[name][1])
            stamp.write_text(stamp_value)
    _built[name] = stamp_value
    return binary


def include_options(includes):
    # Include folders for the compile command; the included files themselves
    # go into the build stamp
    for path in includes:
        if not Path(path).is_file():
            pytest.fail("include file missing: %s" % path)
    return ["-I%s" % folder for folder in sorted({str(Path(path).parent) for path in includes})]


def build_verilator(name, top, files, includes=()):
    tool("verilator")
    folder = BUILD / name
    binary = folder / "obj" / "sim"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-O3", "--build-jobs", "1",
               "--top-module", top, "-Mdir", str(folder / "obj"), "-o", "sim"]
    if COVERAGE:
        command.insert(5, "--coverage-line")
    command += include_options(includes) + [str(path) for path in files]
    return _build(name, command, list(files) + list(includes), binary, "verilator.log")


def build_icarus(name, top, files, includes=()):
    tool("iverilog")
    tool("vvp")
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "sim.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top]
    command += include_options(includes) + [str(path) for path in files]
    return _build(name, command, list(files) + list(includes), binary, "iverilog.log")


# ============================================================================
# Coverage runs
# ============================================================================

@contextlib.contextmanager
def slot():
    # One of OCM_SIM_SLOTS lock files, shared by every test process
    if not SLOTS:
        yield
        return
    folder = COVERAGE / "slots"
    folder.mkdir(parents=True, exist_ok=True)
    while True:
        for index in range(SLOTS):
            handle = open(folder / ("slot%d" % index), "w")
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
            except BlockingIOError:
                handle.close()
                continue
            try:
                yield
            finally:
                handle.close()
            return
        time.sleep(0.5)


def coverage_file(binary):
    # Registers the data file a run must leave before the run starts, so
    # that a run which dies without writing it is seen by the report
    build = binary.parent.parent if binary.suffix != ".vvp" else binary.parent
    name = build.relative_to(BUILD).as_posix()
    kind = "icarus" if binary.suffix == ".vvp" else "verilator"
    data = None
    if kind == "verilator":
        folder = COVERAGE / "data" / name.replace("/", "_")
        folder.mkdir(parents=True, exist_ok=True)
        data = folder / ("%d_%d.dat" % (os.getpid(), next(_runs)))
    with open(COVERAGE / "runs.txt", "a") as manifest:
        fcntl.flock(manifest, fcntl.LOCK_EX)
        manifest.write("%s %s %s\n" % (kind, name, data.relative_to(COVERAGE) if data else "-"))
    return data


def run(binary, plusargs, timeout=RUN_TIMEOUT, cpu_seconds=None):
    # Runs one simulation and returns the key=value pairs of its done line.
    # Any error line, X report, unparsed line, missing done line or exceeded
    # limit fails.
    if binary.suffix == ".vvp":
        command = [tool("vvp"), "-n", str(binary)]
    else:
        command = [str(binary)]
    command += ["+%s=%s" % (key, value) for key, value in plusargs.items()]
    if COVERAGE:
        # Coverage counters slow the model, so runs get twice the time
        timeout *= 2
        cpu_seconds = cpu_seconds and 2 * cpu_seconds
        data = coverage_file(binary)
        if data is not None:
            command.append("+verilator+coverage+file+%s" % data)

    # With a CPU-time limit the kernel stops the simulator, so a loaded
    # machine slows a run without failing it; the wall-clock bound then only
    # ends a simulator that gets no CPU at all
    wall_seconds = WALL_FACTOR * cpu_seconds if cpu_seconds else timeout
    with slot():
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if cpu_seconds:
            try:
                resource.prlimit(process.pid, resource.RLIMIT_CPU, (cpu_seconds, cpu_seconds + 10))
                resource.prlimit(process.pid, resource.RLIMIT_CORE, (0, 0))
            except ProcessLookupError:
                pass
        try:
            output, _ = process.communicate(timeout=wall_seconds)
        except subprocess.TimeoutExpired:
            process.kill()
            process.communicate()
            if cpu_seconds:
                pytest.fail("simulation got no CPU for %d s of wall time: %s" % (wall_seconds, command[0]))
            pytest.fail("simulation timed out after %d s: %s" % (wall_seconds, " ".join(command)))
    if cpu_seconds and process.returncode in (-signal.SIGXCPU, -signal.SIGKILL):
        pytest.fail("simulation stopped at its CPU-time limit of %d s (signal %d): %s"
                    % (cpu_seconds, -process.returncode, " ".join(command)))

    problems = []
    done = None
    for line in output.splitlines():
        if not line.strip() or any(pattern.match(line) for pattern in SIMULATOR_LINES):
            continue
        match = TB_LINE.match(line)
        if not match:
            problems.append("unparsed simulator line: %r" % line)
        elif match.group(1) in ("error", "xcheck"):
            problems.append(line)
        elif match.group(1) == "note":
            print("tb note:", match.group(2))
        else:
            done = dict(item.split("=", 1) for item in match.group(2).split())
    if process.returncode != 0:
        problems.append("simulator exit code %d" % process.returncode)
    if done is None:
        problems.append("no done line from the testbench")
    if problems:
        pytest.fail("simulation failed: %s\n%s\ndone line: %s"
                    % (" ".join(command), "\n".join(problems[:40]), done))
    return done


def work_folder(name):
    folder = BUILD / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


# ============================================================================
# Stream files
# ============================================================================

STREAM_FIELDS = ("first", "last", "clean", "cal", "ovf", "a_re", "a_im", "b_re", "b_im")
STREAM_LINE = re.compile(r"^([01]) ([01]) ([01]) ([01]) ([01]) ([0-3][0-9a-f]{4}) ([0-3][0-9a-f]{4})"
                         r" ([0-3][0-9a-f]{4}) ([0-3][0-9a-f]{4})$")


def hex_column(values, width):
    digits = (width + 3) // 4
    values = np.asarray(values, np.int64) & ((1 << width) - 1)
    return np.char.zfill(np.char.mod("%x", values), digits)


def write_columns(path, columns):
    fields = [hex_column(values, width) for values, width in columns]
    with open(path, "w") as handle:
        for row in zip(*fields):
            handle.write(" ".join(row) + "\n")


def stream_array(first, last, clean, cal, ovf, a_re, a_im, b_re, b_im):
    # one row per pair, tags masked as the files carry them
    frames = np.asarray(a_re).shape[0]
    pairs = np.asarray(a_re).shape[1]
    out = np.zeros((frames, pairs, len(STREAM_FIELDS)), np.int64)
    out[:, 0, 0] = 1
    out[:, -1, 1] = 1
    out[:, 0, 2] = np.asarray(clean, np.int64)
    out[:, 0, 3] = np.asarray(cal, np.int64)
    out[:, -1, 4] = np.asarray(ovf, np.int64)
    for column, values in enumerate((a_re, a_im, b_re, b_im)):
        out[:, :, 5 + column] = values
    return out.reshape(-1, len(STREAM_FIELDS))


def write_stream(path, rows):
    rows = np.asarray(rows, np.int64)
    write_columns(path, [(rows[:, column], 1 if column < 5 else 18)
                         for column in range(len(STREAM_FIELDS))])


def read_stream(path):
    # Returns a list of segments split at the reset markers, each an array of
    # rows with signed lane values
    segments = [[]]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line == "reset":
                segments.append([])
                continue
            match = STREAM_LINE.match(line)
            if not match:
                pytest.fail("%s:%d: unparsed output line %r" % (path, number, line))
            row = [int(field, 16) for field in match.groups()]
            for column in range(5, 9):
                if row[column] >= 1 << 17:
                    row[column] -= 1 << 18
            segments[-1].append(row)
    return [np.array(rows, np.int64).reshape(-1, len(STREAM_FIELDS)) for rows in segments]


def compare_stream(got, expected, binding=None, label="", limit=12):
    # Compares rows field by field where binding is set and returns the
    # mismatch descriptions (frame, pair, field, expected, got)
    rows = min(len(got), len(expected))
    pairs = 1024
    if binding is None:
        binding = np.ones(expected.shape, bool)
    differ = (got[:rows] != expected[:rows]) & binding[:rows]
    where = np.argwhere(differ)
    messages = []
    for row, column in where[:limit]:
        messages.append("%sframe %d pair %d %s: expected %d got %d"
                        % (label, row // pairs, row % pairs, STREAM_FIELDS[column],
                           expected[row, column], got[row, column]))
    if len(where) > limit:
        messages.append("%s... %d mismatching fields in all" % (label, len(where)))
    return messages


def check_segments(got, expected):
    # expected holds (rows, binding, required) per reset segment; the output
    # of a segment may stop anywhere after its required rows, because the
    # last frames wait in the pipeline for more input
    problems = []
    if len(got) != len(expected):
        problems.append("%d output segments, expected %d" % (len(got), len(expected)))
    for number, (rows, (wanted, binding, required)) in enumerate(zip(got, expected)):
        label = "segment %d " % number if len(expected) > 1 else ""
        if not required <= len(rows) <= len(wanted):
            problems.append("%s%d output pairs, expected %d to %d" % (label, len(rows), required, len(wanted)))
        problems += compare_stream(rows, wanted, binding, label)
    return problems
