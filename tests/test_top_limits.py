# ============================================================================
# test_top_limits.py  Time limits of the top-level simulations
# ============================================================================

import os
import signal
import sys
import threading
import time
from pathlib import Path

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import top_support as ts  # noqa: E402
from top_support import CTL  # noqa: E402


start_cases = ts.case_starter()
run = ts.case_runner(__name__)


def quiet_case(name, seed, limit_us, cpu_seconds=None):
    case = ts.Case(name, seed, limit_us)
    for chain in range(2):
        i, q = ts.channel_samples(case.rng, 0, [(100.0, 20.0)], 4.0, period=ts.N)
        case.set_samples(chain, i, q)
        case.host.adc(chain, "stop", 10 ** 12)
    case.cpu_seconds = cpu_seconds
    case.host.wait_us(2)
    case.host.poll(CTL, ts.RESET_STATE, 0xF, 0, 100, "up.resets")
    return case


# ============================================================================
# Hung simulations
# ============================================================================
# A loop in zero simulated time never reaches LIMIT_US, so only the CPU-time
# limit ends it. A script that waits past LIMIT_US is ended by the testbench.

SPIN_CPU_SECONDS = 20


def build_limits_spin():
    case = quiet_case("limits_spin", 401, 200, SPIN_CPU_SECONDS)
    case.host.read(CTL, ts.ID, "id")
    case.host.add("spin")
    return case


def build_limits_stall():
    case = quiet_case("limits_stall", 402, 60)
    case.host.wait_us(500)
    return case


def test_top_limits_spin():
    with pytest.raises(pytest.fail.Exception) as failure:
        run("limits_spin")
    message = str(failure.value)
    print(message.splitlines()[0])
    assert "CPU-time limit of %d s" % SPIN_CPU_SECONDS in message, message


def test_top_limits_stall():
    with pytest.raises(pytest.fail.Exception) as failure:
        run("limits_stall")
    message = str(failure.value)
    print(message.splitlines()[0])
    assert "case limits_stall did not finish within 60 us" in message, message


# ============================================================================
# A simulation held off the CPU
# ============================================================================
# The simulator is stopped for longer than its whole CPU-time limit, as on a
# machine loaded far beyond its cores, and must still pass.

PAUSE_CPU_SECONDS = 30
PAUSE_SECONDS = 45


def simulator_process(case, timeout=600):
    # process id of the simulator of this case, known by its script path,
    # which names this working copy
    marker = ("+SCRIPT=%s" % (case.folder / "script.txt")).encode()
    deadline = time.time() + timeout
    while time.time() < deadline:
        for entry in Path("/proc").iterdir():
            if not entry.name.isdigit():
                continue
            try:
                arguments = (entry / "cmdline").read_bytes().split(b"\0")
            except OSError:
                continue
            if marker in arguments:
                return int(entry.name)
        time.sleep(0.2)
    return None


def pause(case):
    pid = simulator_process(case)
    if pid is None:
        return
    os.kill(pid, signal.SIGSTOP)
    case.paused = pid
    time.sleep(PAUSE_SECONDS)
    os.kill(pid, signal.SIGCONT)


def build_limits_paused():
    # The pause starts from the builder, so it catches the simulator early
    case = quiet_case("limits_paused", 403, 600, PAUSE_CPU_SECONDS)
    case.host.wait_us(300)
    case.host.read(CTL, ts.SCRATCH, "scratch")
    case.paused = None
    case.pauser = threading.Thread(target=pause, args=(case,), daemon=True)
    case.pauser.start()
    return case


def test_top_limits_paused():
    result = run("limits_paused")
    case = result.case
    case.pauser.join()
    assert case.paused, "the simulator process was not found"
    assert result.wall_seconds > PAUSE_CPU_SECONDS, result.wall_seconds
    assert result.one("scratch")[8] == ts.DONE
    print("paused %d s, %.0f s of wall time against a CPU-time limit of %d s"
          % (PAUSE_SECONDS, result.wall_seconds, PAUSE_CPU_SECONDS))


# ============================================================================
# Launcher on stand-in simulators
# ============================================================================
# Shell scripts take the simulator's place, so each limit of rtlsim.run is
# seen to fail in seconds and a clean run is seen to pass.

def stand_in(folder, body):
    path = folder / "sim"
    path.write_text("#!/bin/sh\n" + body + "\n")
    path.chmod(0o755)
    return path


def launcher_failure(*arguments, **options):
    with pytest.raises(pytest.fail.Exception) as failure:
        ts.rtlsim.run(*arguments, **options)
    return str(failure.value)


def test_launcher_cpu_limit(tmp_path):
    message = launcher_failure(stand_in(tmp_path, "while :; do :; done"), {}, cpu_seconds=2)
    assert "CPU-time limit of 2 s" in message, message


def test_launcher_no_cpu(tmp_path):
    message = launcher_failure(stand_in(tmp_path, "exec sleep 60"), {}, cpu_seconds=1)
    assert "got no CPU for %d s" % ts.rtlsim.WALL_FACTOR in message, message


def test_launcher_wall_limit(tmp_path):
    message = launcher_failure(stand_in(tmp_path, "exec sleep 60"), {}, timeout=2)
    assert "timed out after 2 s" in message, message


def test_launcher_output(tmp_path):
    done = ts.rtlsim.run(stand_in(tmp_path, 'echo "tb: note $1"; echo "tb: done case=$1 errors=0"'),
                         {"CASE": "clean"}, cpu_seconds=5)
    assert done == {"case": "+CASE=clean", "errors": "0"}, done
    for body, expected in (('echo "tb: error bad value"; echo "tb: done errors=1"', "tb: error bad value"),
                           ('echo "stray line"; echo "tb: done errors=0"', "unparsed simulator line"),
                           ('echo "tb: note no done line"', "no done line"),
                           ('echo "tb: done errors=0"; exit 3', "simulator exit code 3")):
        message = launcher_failure(stand_in(tmp_path, body), {}, cpu_seconds=5)
        assert expected in message, (body, message)


BUILDERS = {
    "limits_spin": build_limits_spin,
    "limits_stall": build_limits_stall,
    "limits_paused": build_limits_paused,
}
