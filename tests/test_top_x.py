# ============================================================================
# test_top_x.py  Top-level four-state check through every reset in Icarus
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtlsim  # noqa: E402

ROOT = rtlsim.ROOT
TESTBENCH = ROOT / "tb" / "top" / "tb_top_x.sv"
HARNESS = ROOT / "tb" / "top" / "tb_harness.svh"
ADC_MODEL = ROOT / "tb" / "models" / "adc_model.sv"
SIGNAL_LIST = ROOT / "tests" / "cases" / "xcheck" / "control_signals.tsv"
TOP = "ocm_top"

# The full run simulates 201 us in about 200 s of Icarus, and the time-out
# leaves room for a loaded machine
RUN_TIMEOUT       = 900
ELABORATE_TIMEOUT = 300
PORTS             = 20

# ============================================================================
# Control signals of the elaborated RTL
# ============================================================================

# A register is a control signal when a word of its name is one of these;
# counters are left out
CONTROL_WORDS = {"valid", "ready", "state", "full", "empty", "busy", "done", "error", "fault", "failed",
                 "active", "pending", "running", "trained", "training", "lost", "refused", "toggle",
                 "armed", "streaming", "fitting", "sending", "timeout"}
EXCLUDED_LAST_WORDS = {"count"}

# Clock nets of the flattened design and the domain each one clocks
CLOCK_DOMAINS = {
    "ctl_clk":                      "ctl",
    "dsp_clk":                      "dsp",
    "sram_clock":                   "sram",
    "eth_clk":                      "eth",
    "fit_clk":                      "fit",
    "rgmii_rxc":                    "rgmii_rxc",
    "g_chain[0].u_capture.adc_clk": "adcx",
    "g_chain[1].u_capture.adc_clk": "adcy",
}

# Testbench net that arms each domain
DOMAIN_ARMS = {"ctl": "ctl_armed", "dsp": "dsp_armed", "sram": "sram_armed", "eth": "eth_armed",
               "fit": "fit_armed", "rgmii_rxc": "rx_armed", "adcx": "adcx_armed", "adcy": "adcy_armed"}

# Storage of the ECP5 cell models, which the models give a power-up value;
# the testbench makes each one unknown at time 0
MODEL_STATE = {
    "IDDRX2F":    ("reset_held", "shift", "transfer", "word", "gear"),
    "IDDRX1F":    ("rise_sample", "fall_sample", "q0_value", "q1_value"),
    "ODDRX1F":    ("first_taken", "second_taken", "first_staged", "second_staged", "second_ready", "q_value"),
    "CLKDIVF":    ("reset_held",),
    "ECLKSYNCB":  ("stop_meta", "stop_sync", "enable"),
    "MULT18X18D": ("a_held", "b_held", "pipeline_held", "output_held"),
    "DP16KD":     ("latch_a", "output_a", "latch_low", "output_low", "latch_b", "output_b"),
}

# The divider output is a toggle with no reset path before the gearing
# sequence, which itself needs the divided clock, so an unknown level would
# never resolve. It starts at a random level instead, as the device does.
MODEL_RANDOM = {
    "CLKDIVF": ("divided",),
}

# Registers without a reset whose value is only used together with a reset
# control signal, each with the reason. The probe notes an unknown value of
# these and does not fail.
QUALIFIED = {
    r"u_host\.g_port\[\d\]\.g_bridge\.u_bridge\.target_(refused|lost)":
        "response bits bundled with acknowledge_toggle and taken into response_refused and "
        "response_lost only after the toggle has crossed",
    r"u_sequencer\.(command_busy|hit_slot_busy)":
        "registered decode of the bus address and data, used only with access_write or access_read",
    r"u_eth\.u_receiver\.end_error":
        "frame attribute loaded at frame_end and read only while deciding",
    r"u_stitcher\.u_slots\.sweep_done_slot":
        "slot bundled with sweep_done_toggle",
    r"u_stitcher\.u_slots\.word_other_done":
        "lookup stage used only with word_valid in complete",
}

# Registers that the RTL gives a configuration value, which the device
# loads at configuration. Each one is kept, and any other register with an
# initial value fails the list check, because it would hide an unknown.
CONFIGURATION_VALUES = {
    r"(.*\.)?u_\w*(reset|rst)\.chain":
        "reset synchronizer stages, asserted from configuration",
    r"u_clocks\.power_up_(count|reset)":
        "ctl power-up reset, the only reset of ctl",
    r"(.*\.)?u_\w+\.src_toggle|u_fit\.result_toggle|u_stitcher\.u_slots\.sweep_done_toggle":
        "pulse and result toggles, which keep their value through a reset of either side",
    r"u_host\.g_port\[\d\]\.g_bridge\.u_bridge\.(request_toggle|acknowledge_toggle|strobe_issued|target_ready)":
        "bridge handshake state, which keeps its value through a target reset",
    r"u_fit\.result_words":
        "fit result words bundled towards eth, which keep their value through a fit reset",
    r"u_stitcher\.u_ctrl\.u_pads\.release_bus":
        "SRAM bus enables in the I/O cells, which have no reset and hold the bus released",
}

# Cells that keep their model state: clock sources, delay lines without
# registers and cells without storage
MODEL_KEPT = {"EHXPLLL", "OSCG", "DELAYF", "DELAYG", "BB", "USRMCLK"}

PROBE_WIDTH_LIMIT = 64


def rtl_files(replace=None):
    files = sorted((ROOT / "rtl" / "lib").glob("*.sv"))
    files += sorted(path for path in (ROOT / "rtl").glob("*/*.sv") if path.parent.name != "lib")
    if not any(path.name == TOP + ".sv" for path in files):
        pytest.fail("missing: rtl/top/%s.sv" % TOP)
    if replace:
        files = [replace.get(str(path.relative_to(ROOT)), path) for path in files]
    return files


def hierarchical_name(name):
    # "$flatten\u_eth.\u_mac_tx.$driver$state" -> "u_eth.u_mac_tx.state"
    if "$driver$" in name:
        prefix, leaf = name.split("$driver$", 1)
    else:
        prefix, leaf = "", name
    parts = [part.lstrip("\\") for part in prefix.replace("$flatten", "").split(".") if part]
    return ".".join(parts + [leaf.lstrip("\\")])


def elaborate(name, replace=None):
    # Registers (path -> [width, domain]) and ECP5 cells (path -> type) of
    # the design flattened by yosys
    yosys = rtlsim.tool("yosys")
    folder = rtlsim.BUILD / "xcheck" / name
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "flat.json"
    if netlist.exists():
        netlist.unlink()
    sources = " ".join(str(path) for path in rtl_files(replace))
    cells = subprocess.run([rtlsim.tool("yosys-config"), "--datdir"], capture_output=True,
                           text=True).stdout.strip()
    script = folder / "elaborate.ys"
    script.write_text("read_verilog -lib +/ecp5/cells_io.vh\n"
                      "read_slang --top %s --blackboxed-module DP16KD %s %s/ecp5/cells_bb.v %s\n"
                      "hierarchy -top %s\nproc\nflatten\nsetattr -set keep 1 t:$*ff*\nopt_clean\nwrite_json %s\n"
                      % (TOP, ROOT / "tb" / "models" / "ecp5" / "DP16KD.sv", cells, sources, TOP, netlist))
    environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    try:
        result = subprocess.run([yosys, "-q", "-l", str(folder / "yosys.log"), "-s", str(script)],
                                cwd=ROOT, capture_output=True, text=True, timeout=ELABORATE_TIMEOUT,
                                env=environment)
    except subprocess.TimeoutExpired:
        pytest.fail("yosys elaboration timed out after %d s" % ELABORATE_TIMEOUT)
    if result.returncode != 0 or not netlist.is_file():
        pytest.fail("yosys elaboration failed (exit %d), log %s\n%s"
                    % (result.returncode, folder / "yosys.log", (result.stdout + result.stderr)[-3000:]))
    return read_netlist(netlist)


def read_netlist(path):
    design = json.loads(path.read_text())
    module = design["modules"].get(TOP)
    if module is None:
        pytest.fail("%s: no module %s" % (path, TOP))
    names = defaultdict(set)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names[bit].add(name)

    registers = {}
    models = {}
    problems = []
    initial = sorted({re.sub(r"\[\d+\]$", "", name) for name, net in module["netnames"].items()
                      if "init" in net.get("attributes", {})})
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if not kind.startswith("$"):
            models[hierarchical_name(name)] = kind
            continue
        if "dlatch" in kind or kind == "$sr":
            problems.append("%s: %s has no clock" % (hierarchical_name(name), kind))
            continue
        if "ff" not in kind:
            continue
        if "$driver$" not in name:
            problems.append("%s: register cell without a variable name" % name)
            continue
        register = hierarchical_name(name)
        clock = sorted(names[cell["connections"]["CLK"][0]] & set(CLOCK_DOMAINS))
        if len(clock) != 1:
            problems.append("%s: clocked by none of the known clock nets" % register)
            continue
        width = int(cell["parameters"]["WIDTH"], 2)
        domain = CLOCK_DOMAINS[clock[0]]
        if register in registers and registers[register][1] != domain:
            problems.append("%s: clocked in %s and %s" % (register, registers[register][1], domain))
        registers.setdefault(register, [0, domain])[0] += width
    for path_name, kind in sorted(models.items()):
        if kind not in MODEL_STATE and kind not in MODEL_KEPT:
            problems.append("%s: cell %s has no power-up rule" % (path_name, kind))
    if problems:
        pytest.fail("elaborated netlist %s:\n%s" % (path, "\n".join(problems[:40])))
    return registers, models, initial


def initial_value_problems(initial):
    problems = ["initial value without a configuration reason: %s" % name for name in initial
                if not any(re.fullmatch(pattern, name) for pattern in CONFIGURATION_VALUES)]
    for pattern in CONFIGURATION_VALUES:
        if not any(re.fullmatch(pattern, name) for name in initial):
            problems.append("configuration value %r matches no register" % pattern)
    return problems


def control_signals(registers):
    # (domain, width, path) of every control register, sorted
    signals = []
    for path, (width, domain) in registers.items():
        words = re.sub(r"\[[\d:]+\]$", "", path.split(".")[-1]).split("_")
        if CONTROL_WORDS & set(words) and words[-1] not in EXCLUDED_LAST_WORDS:
            signals.append((domain, width, path))
    return sorted(signals)


def list_text(signals):
    lines = ["# " + "=" * 76,
             "# control_signals.tsv  Control registers of the top-level four-state run",
             "# " + "=" * 76,
             "# Generated by `python3 tests/test_top_x.py --write` from the RTL as yosys",
             "# elaborates it. test_top_x.py fails while the RTL and this list differ.",
             "domain\twidth\tsignal"]
    lines += ["%s\t%d\t%s" % signal for signal in signals]
    return "\n".join(lines) + "\n"


def read_list(path=SIGNAL_LIST):
    if not path.is_file():
        pytest.fail("missing: %s" % path.relative_to(ROOT))
    signals = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or line == "domain\twidth\tsignal":
            continue
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in DOMAIN_ARMS or not fields[1].isdigit():
            pytest.fail("%s:%d: unparsed line %r" % (path.relative_to(ROOT), number, line))
        signals.append((fields[0], int(fields[1]), fields[2]))
    if not signals:
        pytest.fail("%s lists no signal" % path.relative_to(ROOT))
    return signals


def list_differences(listed, found):
    listed_by_path = {path: (domain, width) for domain, width, path in listed}
    found_by_path = {path: (domain, width) for domain, width, path in found}
    problems = []
    for path in sorted(set(listed_by_path) - set(found_by_path)):
        problems.append("listed but not in the RTL: %s" % path)
    for path in sorted(set(found_by_path) - set(listed_by_path)):
        problems.append("in the RTL but not listed: %s" % path)
    for path in sorted(set(listed_by_path) & set(found_by_path)):
        if listed_by_path[path] != found_by_path[path]:
            problems.append("%s: listed as %s %d bits, the RTL has %s %d bits"
                            % ((path,) + listed_by_path[path] + found_by_path[path]))
    return problems


def probe_module(folder, signals, models):
    # The probes of the listed signals and the time-0 unknowns of the cell
    # models, as a module the testbench instantiates
    lines = ["// Written by tests/test_top_x.py from %s" % SIGNAL_LIST.relative_to(ROOT),
             "", "`timescale 1ps/1ps", "", "module tb_top_x_signals;", ""]
    deposits = ["tb_top_x.dut.%s.%s = 'x;" % (path, variable)
                for path, kind in sorted(models.items()) if kind in MODEL_STATE
                for variable in MODEL_STATE[kind]]
    deposits += ["tb_top_x.dut.%s.%s = 1'($urandom);" % (path, variable)
                 for path, kind in sorted(models.items()) if kind in MODEL_RANDOM
                 for variable in MODEL_RANDOM[kind]]
    randoms = [text for text in deposits if "urandom" in text]
    qualified = [path for _, _, path in signals if any(re.fullmatch(pattern, path) for pattern in QUALIFIED)]
    lines += ["    localparam int SIGNALS         = %d;" % len(signals),
              "    localparam int QUALIFIED       = %d;" % len(qualified),
              "    localparam int MODEL_REGISTERS = %d;" % (len(deposits) - len(randoms)),
              "    localparam int MODEL_RANDOM    = %d;" % len(randoms), "",
              "    int unknown_at_start = 0;", "",
              "    initial begin"]
    lines += ["        " + text for text in deposits]
    lines += ["        #1;"]
    lines += ["        if ($isunknown(%s)) unknown_at_start = unknown_at_start + 1;" % text.split(" = ")[0]
              for text in deposits if "urandom" not in text]
    lines += ["    end", ""]
    for index, (domain, width, path) in enumerate(signals):
        if width > PROBE_WIDTH_LIMIT:
            pytest.fail("%s: %d bits, wider than a probe" % (path, width))
        qualified = int(any(re.fullmatch(pattern, path) for pattern in QUALIFIED))
        lines.append('    tb_top_x_probe #(.NAME("%s"), .WIDTH(%d), .QUALIFIED(%d)) u_signal_%d '
                     '(.armed(tb_top_x.%s), .value(tb_top_x.dut.%s));'
                     % (path, width, qualified, index, DOMAIN_ARMS[domain], path))
    lines += ["", "endmodule", ""]
    path = folder / "tb_top_x_signals.sv"
    folder.mkdir(parents=True, exist_ok=True)
    text = "\n".join(lines)
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)
    return path


def sources(probes, replace=None):
    for path in (TESTBENCH, ADC_MODEL):
        if not path.is_file():
            pytest.fail("missing: %s" % path.relative_to(ROOT))
    models = sorted((ROOT / "tb" / "models" / "ecp5").glob("*.sv"))
    if not models:
        pytest.fail("no ECP5 cell models in tb/models/ecp5")
    return [TESTBENCH, probes, ADC_MODEL] + models + rtl_files(replace)


def build(name, probes, replace=None):
    binary = rtlsim.build_icarus(name, "tb_top_x", sources(probes, replace), includes=[HARNESS])
    # A probe narrower or wider than its signal would hide bits
    log = binary.parent / "iverilog.log"
    widths = [line for line in log.read_text().splitlines() if "expects" in line] if log.is_file() else []
    if widths:
        pytest.fail("probe widths differ from their signals:\n" + "\n".join(widths[:20]))
    return binary


def idle_samples():
    # Zero samples, so the frame lane carries 10 per sample and the data
    # lanes stay low
    folder = rtlsim.BUILD / "xcheck" / "top_run"
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "adc_idle.hex"
    path.write_text("00 00\n" * 64)
    return path


def plusargs(**extra):
    samples = idle_samples()
    values = {"adcx_file": samples, "adcy_file": samples}
    values.update(extra)
    return values


# ============================================================================
# Cases
# ============================================================================

# Registers left without their reset value in a copy of the RTL, the report
# each must raise, and the time at which that run may stop
BAD_INPUTS = {
    "ctl_port": ("rtl/ctl/ocm_ctl_regs.sv", "            led                <= '0;\n",
                 "tb: xcheck led = xxxx", 2),
    "dsp_valid": ("rtl/pfb/ocm_pfb.sv", "            out_valid      <= 1'b0;\n",
                  "tb: xcheck g_chain[0].u_pfb.out_valid = x", 12),
    "sram_state": ("rtl/stitch/ocm_stitch_reader.sv", "            state        <= IDLE;\n",
                   "tb: xcheck u_stitcher.u_reader.state = x", 12),
    "eth_state": ("rtl/eth/ocm_eth_mac_tx.sv", "            state            <= IDLE;\n",
                  "tb: xcheck u_eth.u_mac_tx.state = x", 12),
}

# A control register renamed and a register given an initial value in a
# copy of the RTL, which the list check must report
CHANGED_SOURCE = ("rtl/ctl/ocm_ctl_regs.sv",
                  [("capture_fault_flag", "capture_event_flag"),
                   ("    logic [31:0] scratch;\n", "    logic [31:0] scratch = '0;\n")],
                  ["listed but not in the RTL: u_ctl_regs.capture_fault_flag",
                   "initial value without a configuration reason: u_ctl_regs.scratch"])


@pytest.fixture(scope="module")
def elaboration():
    return elaborate("elaborated")


@pytest.fixture(scope="module")
def probes(elaboration):
    _, models, _ = elaboration
    return probe_module(rtlsim.BUILD / "xcheck" / "probes", read_list(), models)


def test_top_signal_list_matches_rtl(elaboration):
    registers, models, initial = elaboration
    found = control_signals(registers)
    listed = read_list()
    counts = defaultdict(int)
    for domain, _, _ in listed:
        counts[domain] += 1
    print("signals: %d control registers of %d registers, %s"
          % (len(listed), len(registers), " ".join("%s=%d" % item for item in sorted(counts.items()))))
    print("models: %s" % " ".join("%s=%d" % (kind, list(models.values()).count(kind))
                                  for kind in sorted(set(models.values()))))
    print("configuration values: %d registers" % len(initial))
    problems = initial_value_problems(initial)
    assert not problems, "\n".join(problems)
    problems = list_differences(listed, found)
    assert not problems, ("%s differs from the RTL; rerun `python3 tests/test_top_x.py --write` after "
                          "checking each line:\n%s" % (SIGNAL_LIST.relative_to(ROOT), "\n".join(problems[:40])))
    assert set(counts) == set(DOMAIN_ARMS)
    for pattern in QUALIFIED:
        assert any(re.fullmatch(pattern, path) for _, _, path in listed), pattern


def test_top_signal_list_catches_rename_and_initial_value():
    # One copy carries both faults, so one elaboration shows both reports
    name, edits, reports = CHANGED_SOURCE
    text = (ROOT / name).read_text()
    for old, new in edits:
        if old not in text:
            pytest.fail("%s: %r not found" % (name, old))
        text = text.replace(old, new)
    folder = rtlsim.BUILD / "xcheck" / "renamed_source"
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / os.path.basename(name)
    copy.write_text(text)
    registers, _, initial = elaborate("renamed", {name: copy})
    problems = list_differences(read_list(), control_signals(registers)) + initial_value_problems(initial)
    print("\n".join(problems))
    assert problems == reports


def test_top_no_unknown_through_resets(probes):
    simulator = build("xcheck/top", probes)
    start = time.monotonic()
    done = rtlsim.run(simulator, plusargs(), timeout=RUN_TIMEOUT)
    wall = time.monotonic() - start
    print("top: " + " ".join("%s=%s" % item for item in done.items()))
    print("top: %.1f us simulated in %.1f s of Icarus" % (int(done["time_ps"]) / 1e6, wall))
    values = {key: value for key, value in done.items()}

    assert values["reason"] == "complete"
    for key in ("errors", "findings", "host_unknown", "swept_unknown"):
        assert int(values[key]) == 0, key
    assert int(values["ports"]) == PORTS
    assert int(values["signals"]) == len(read_list())
    # Every storage variable of the cell models is unknown at 1 ps
    assert int(values["model_registers"]) > 0
    assert int(values["model_unknown"]) == int(values["model_registers"])
    assert int(values["lock_ps"]) > 0

    # Power-up, then sram, fit, eth, capture X, capture Y and dsp alone;
    # the dsp reset restarts both captures, and rgmii_rxc follows eth
    releases = {"ctl": 1, "dsp": 2, "sram": 2, "eth": 2, "fit": 2, "rx": 2, "adcx": 3, "adcy": 3}
    for domain, count in releases.items():
        assert int(values[domain + "_releases"]) == count, domain
        assert int(values[domain + "_assertions"]) == count - 1, domain
    assert int(values["writes_done"]) == 8

    # Nine sweeps: power-up, the three soft resets, the first capture
    # release, both capture restarts, the dsp reset and the capture release
    # after it. The capture domains are still in reset at the first and the
    # eighth, and MISO is checked only inside a frame.
    listed = read_list()
    captures = sum(1 for domain, _, _ in listed if domain in ("adcx", "adcy"))
    checked = int(values["signals"]) - int(values["qualified"]) + PORTS - 1
    assert int(values["sweeps"]) == 9
    assert int(values["checked"]) == 9 * checked - 2 * captures
    assert int(values["qualified"]) == len([path for _, _, path in listed
                                            if any(re.fullmatch(pattern, path) for pattern in QUALIFIED)])


@pytest.mark.parametrize("case", sorted(BAD_INPUTS))
def test_top_catches_register_without_reset(case, probes):
    name, line, report, stop_us = BAD_INPUTS[case]
    text = (ROOT / name).read_text()
    if text.count(line) != 1:
        pytest.fail("%s: reset line %r not found exactly once" % (name, line.strip()))
    folder = rtlsim.BUILD / "xcheck" / ("top_%s_source" % case)
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / os.path.basename(name)
    copy.write_text(text.replace(line, ""))

    binary = build("xcheck/top_%s" % case, probes, {name: copy})
    with pytest.raises(pytest.fail.Exception) as failure:
        rtlsim.run(binary, plusargs(stop_us=stop_us), timeout=RUN_TIMEOUT)
    message = str(failure.value)
    print(message)
    assert report in message


# ============================================================================
# List generation
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the control signal list from the elaborated RTL")
    parser.add_argument("--write", action="store_true", help="rewrite %s" % SIGNAL_LIST.relative_to(ROOT))
    arguments = parser.parse_args()
    registers, _, _ = elaborate("elaborated")
    found = control_signals(registers)
    if arguments.write:
        SIGNAL_LIST.parent.mkdir(parents=True, exist_ok=True)
        SIGNAL_LIST.write_text(list_text(found))
        print("%s: %d signals" % (SIGNAL_LIST.relative_to(ROOT), len(found)))
    else:
        problems = list_differences(read_list(), found)
        print("\n".join(problems) or "the list matches the RTL")


if __name__ == "__main__":
    main()
