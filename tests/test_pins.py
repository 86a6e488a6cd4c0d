# ============================================================================
# test_pins.py  Pinout check, bad pinouts and pin table
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
LPF = ROOT / "constraints" / "ocm.lpf"
CHECK = ROOT / "scripts" / "check_pins.py"
TABLE = ROOT / "scripts" / "pin_table.py"
DOC = ROOT / "doc" / "pins.rst"
CASE_DIR = ROOT / "tests" / "cases" / "pins"
CASES = sorted(CASE_DIR.glob("*.lpf"))
NETLIST_CASES = sorted(CASE_DIR.glob("*.sv"))
PORT_BITS = 117

PORTS_SV = """\
module ocm_top (
  input  logic        ref_clk_25,
  input  logic        adcx_dclk,
  input  logic        adcx_frame,
  input  logic [7:0]  adcx_data,
  input  logic        adcy_dclk,
  input  logic        adcy_frame,
  input  logic [7:0]  adcy_data,
  output logic        sram_clk,
  output logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic        sram_cen_n,
  output logic [3:0]  sram_bw_n,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        pps_in,
  output logic        irq_n,
  output logic [3:0]  led,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n
);
  (* keep *) wire ctl_clk;
  (* keep *) OSCG #(.DIV(5)) u_oscillator (.OSC(ctl_clk));
  BB u_mdio_pad (.I(1'b0), .T(1'b1), .O(), .B(phy_mdio));
endmodule

(* blackbox *)
module OSCG #(parameter DIV = 128) (output OSC);
endmodule

(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule
"""

# The MDIO pad as ocm_eth builds it; a netlist case puts its own module
# mdio_pad in its place
MDIO_PAD = "  BB u_mdio_pad (.I(1'b0), .T(1'b1), .O(), .B(phy_mdio));\n"


def tool(name):
    path = shutil.which(name)
    assert path, "%s not on PATH" % name
    return path


def run_check(lpf, netlist, *extra):
    return subprocess.run([sys.executable, str(CHECK), "--lpf", str(lpf), "--netlist", str(netlist), *extra],
                          capture_output=True, text=True, timeout=120)


def fault_messages(stderr, lpf):
    # Location prefix off, summary line dropped
    prefix = re.compile(r"^%s(:\d+)?: " % re.escape(str(lpf)))
    lines = [line for line in stderr.splitlines() if not line.startswith("check_pins: ")]
    return [prefix.sub("", line) for line in lines]


def build_case(case, out):
    lines = LPF.read_text().splitlines()
    drops, expect = [], []
    for line in case.read_text().splitlines():
        if line.startswith("# drop: "):
            drops.append(line[len("# drop: "):])
        elif line.startswith("# expect: "):
            expect.append(line[len("# expect: "):])
    for prefix in drops:
        hits = [i for i, line in enumerate(lines) if " ".join(line.split()).startswith(prefix)]
        assert len(hits) == 1, "%s: '%s' matches %d lines of %s" % (case.name, prefix, len(hits), LPF.name)
        del lines[hits[0]]
    assert expect, "%s has no expected message" % case.name
    out.write_text("\n".join(lines) + "\n" + case.read_text())
    return expect


def synthesize(work, mdio_case=None, text=PORTS_SV):
    if mdio_case is not None:
        assert MDIO_PAD in text
        text = text.replace(MDIO_PAD, "  mdio_pad u_mdio (.mdio(phy_mdio));\n") + mdio_case
    (work / "ocm_top.sv").write_text(text)
    env = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    result = subprocess.run([tool("yosys"), "-q", "-p",
                             "read_slang ocm_top.sv; synth_ecp5 -top ocm_top -json ocm_top.json"],
                            cwd=work, env=env, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr
    return work / "ocm_top.json"


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    return synthesize(tmp_path_factory.mktemp("pins"))


def test_pinout_passes(netlist):
    result = run_check(LPF, netlist, "--top", "ocm_top")
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() == "check_pins: %d port bits placed, no faults" % PORT_BITS


def test_required_cases_present():
    names = {case.stem for case in CASES}
    required = {"missing_port", "wrong_bank_standard", "clock_off_pclk", "duplicate_ball", "unparsed_line"}
    assert required <= names, "missing bad cases: %s" % sorted(required - names)


@pytest.mark.parametrize("case", CASES, ids=[case.stem for case in CASES])
def test_bad_pinout(case, netlist, tmp_path):
    lpf = tmp_path / case.name
    expect = build_case(case, lpf)
    result = run_check(lpf, netlist)
    assert result.returncode == 1, result.stdout + result.stderr
    assert fault_messages(result.stderr, lpf) == expect


def test_required_netlist_cases_present():
    names = {case.stem for case in NETLIST_CASES}
    required = {"mdio_constant", "mdio_enabled"}
    assert required <= names, "missing bad netlist cases: %s" % sorted(required - names)


@pytest.mark.parametrize("case", NETLIST_CASES, ids=[case.stem for case in NETLIST_CASES])
def test_bad_pad_direction(case, tmp_path):
    text = case.read_text()
    expect = [line[len("// expect: "):] for line in text.splitlines() if line.startswith("// expect: ")]
    assert expect, "%s has no expected message" % case.name
    result = run_check(LPF, synthesize(tmp_path, text))
    assert result.returncode == 1, result.stdout + result.stderr
    assert fault_messages(result.stderr, LPF) == expect


def test_missing_iodb_fails(netlist, tmp_path):
    result = run_check(LPF, netlist, "--iodb", str(tmp_path / "iodb.json"))
    assert result.returncode == 2
    assert "iodb.json" in result.stderr


def test_missing_netlist_fails(tmp_path):
    result = run_check(LPF, tmp_path / "ocm_top.json")
    assert result.returncode == 2
    assert "ocm_top.json" in result.stderr


def test_nextpnr_reads_lpf(netlist):
    result = subprocess.run([tool("nextpnr-ecp5"), "--85k", "--package", "CABGA756", "--speed", "8",
                             "--lpf", str(LPF), "--json", str(netlist), "--pack-only"],
                            capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    assert result.returncode == 0, log
    # The only warning allowed is the LPF's own ctl_clk target replacing the
    # one nextpnr derives from the OSCG divider
    override = re.compile(r"^Warning: +Overriding derived constraint of [\d.]+ MHz on net ctl_clk ")
    warnings = [line for line in log.splitlines()
                if line.startswith(("Warning", "ERROR")) and not override.match(line)]
    assert not warnings, "\n".join(warnings)
    assert "constraining clock net 'ctl_clk' to 71.30 MHz" in log


def test_pin_table_current(tmp_path):
    out = tmp_path / "pins.rst"
    result = subprocess.run([sys.executable, str(TABLE), "--lpf", str(LPF), "--out", str(out)],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr
    assert out.read_text() == DOC.read_text(), "doc/pins.rst is stale, rerun scripts/pin_table.py"


def test_top_without_mdio_pad(tmp_path):
    # A top that does not use the released pad, as the golden top, passes
    # when its constraint file places no such pad, and fails when it does
    text = PORTS_SV.replace("  inout  wire         phy_mdio,\n", "").replace(MDIO_PAD, "")
    assert "phy_mdio" not in text
    netlist = synthesize(tmp_path, text=text)
    lpf = tmp_path / "no_mdio.lpf"
    lpf.write_text("".join(line for line in LPF.read_text().splitlines(keepends=True)
                           if '"phy_mdio"' not in line))
    result = run_check(lpf, netlist)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.strip() == "check_pins: %d port bits placed, no faults" % (PORT_BITS - 1)
    result = run_check(LPF, netlist)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "phy_mdio is not a port of ocm_top" in result.stderr


def test_golden_pinout(tmp_path):
    # The golden image's own constraint file against its synthesized top,
    # as make golden checks it before place and route
    rtl = sorted(str(path) for path in (ROOT / "rtl" / "lib").glob("*.sv"))
    rtl += sorted(str(path) for path in (ROOT / "rtl").glob("*/*.sv") if path.parent.name != "lib")
    datdir = subprocess.run([tool("yosys-config"), "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    env = dict(os.environ, TMPDIR="/tmp", TERM="xterm", OCM_TOP="ocm_golden_top", OCM_OUT=str(tmp_path),
               OCM_SOURCES=" ".join([os.path.join(datdir, "ecp5", "cells_bb.v")] + rtl))
    result = subprocess.run([tool("yosys"), "-q", "-c", str(ROOT / "flow" / "synth.tcl")],
                            cwd=ROOT, env=env, capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    netlist = tmp_path / "ocm_golden_top.json"
    result = run_check(ROOT / "constraints" / "golden.lpf", netlist, "--top", "ocm_golden_top")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "no faults" in result.stdout
