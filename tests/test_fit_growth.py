# ============================================================================
# test_fit_growth.py  Fit unit growth check and fit time bar
# ============================================================================

import importlib.util
import json
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_fit_growth.py"
sys.path.insert(0, str(ROOT))

from model import fit_machine as machine  # noqa: E402
from model.channel import Channel, generate  # noqa: E402

FIT_CYCLES_BAR = 51_944_862
BARS = {"LUT4": 5973, "TRELLIS_FF": 4346, "DP16KD": 4, "MULT18X18D": 4}


def load_check():
    spec = importlib.util.spec_from_file_location("check_fit_growth", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ============================================================================
# Netlists
# ============================================================================

def cell(kind, path):
    return {"type": kind, "attributes": {"hdlname": path, "src": "rtl/x.sv:1.1-1.2"}}


def netlist(fit_counts, other=200, top="ocm_top"):
    # Fit cells under u_fit by type and count, and a share of other units
    # that must not count towards the fit
    cells = {}
    for kind, count in fit_counts.items():
        for index in range(count):
            cells["fit_%s_%d" % (kind, index)] = cell(kind, "u_fit u_core %s_%d" % (kind.lower(), index))
    for index in range(other):
        cells["eth_lut_%d" % index] = cell("LUT4", "u_eth lut_%d" % index)
        cells["fft_ff_%d" % index] = cell("TRELLIS_FF", "g_chain[0].u_fft ff_%d" % index)
    cells["fft_mult"] = cell("MULT18X18D", "g_chain[0].u_fft mult")
    return {"creator": "test", "modules": {top: {"ports": {}, "cells": cells, "netnames": {}}}}


def write(tmp_path, design, name="ocm_top.json"):
    path = tmp_path / name
    path.write_text(design if isinstance(design, str) else json.dumps(design))
    return path


def run_check(path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(path)], capture_output=True,
                            text=True, cwd=ROOT, timeout=300)
    return result.returncode, result.stdout + result.stderr


# ============================================================================
# Synthesized counts
# ============================================================================

def test_netlist_at_the_bar_passes(tmp_path):
    status, text = run_check(write(tmp_path, netlist(BARS)))
    print(text)
    assert status == 0, text
    assert "RESULT PASS" in text
    assert "5,973" in text and "4,346" in text


def test_lut_weights_follow_unit_usage(tmp_path):
    # Carry cells count two LUTs and distributed RAM four, as in the
    # utilization table
    counts = dict(BARS, LUT4=BARS["LUT4"] - 6, CCU2C=1, TRELLIS_DPR16X4=1)
    status, text = run_check(write(tmp_path, netlist(counts)))
    assert status == 0, text
    counts["LUT4"] += 1
    status, text = run_check(write(tmp_path, netlist(counts)))
    assert status != 0 and "LUTs 5974 over the bar" in text, text


@pytest.mark.parametrize("kind,title", [("LUT4", "LUTs"), ("TRELLIS_FF", "FFs"), ("DP16KD", "EBR"),
                                        ("MULT18X18D", "MULT18X18D")])
def test_count_over_the_bar_fails(tmp_path, kind, title):
    counts = dict(BARS)
    counts[kind] += 1
    status, text = run_check(write(tmp_path, netlist(counts)))
    assert status != 0, text
    assert "%s %d over the bar" % (title, counts[kind]) in text, text
    assert "RESULT FAIL" in text


def test_missing_netlist_fails(tmp_path):
    status, text = run_check(tmp_path / "absent.json")
    assert status != 0 and "no synthesized netlist" in text, text


def test_missing_fit_unit_fails(tmp_path):
    status, text = run_check(write(tmp_path, netlist({})))
    assert status != 0 and "no cell of the fit unit" in text, text


@pytest.mark.parametrize("damage", ["truncated", "no top", "no type", "unknown type"])
def test_unparsed_netlist_fails(tmp_path, damage):
    design = netlist(BARS)
    cells = design["modules"]["ocm_top"]["cells"]
    if damage == "truncated":
        design = json.dumps(design)[:5000]
    elif damage == "no top":
        design["modules"] = {"ocm_fit": design["modules"]["ocm_top"]}
    elif damage == "no type":
        del cells["fit_LUT4_7"]["type"]
    else:
        cells["fit_wide"] = cell("PFUMX", "u_fit u_core wide")
    status, text = run_check(write(tmp_path, design))
    assert status != 0, "%s: %s" % (damage, text)
    assert "RESULT FAIL" in text and "Traceback" not in text, text


# ============================================================================
# Fit time
# ============================================================================

def test_program_fit_time_within_the_bar():
    cycles = load_check().program_fit_cycles()
    print("fit time by the issue delays: %d fit_clk cycles (%.1f ms at 75 MHz), bar %d"
          % (cycles, cycles / 75e3, FIT_CYCLES_BAR))
    assert cycles <= FIT_CYCLES_BAR


def test_program_fit_time_depends_on_the_sweep_size_alone():
    # The bar is checked on one sweep, so two channels of the same size
    # must take the same time
    times = set()
    for seed, channel in ((61, Channel(16.0, 0.02, -5.0, 10.0, 1e9, -0.5)),
                          (62, Channel(100.0, 0.5, 5.0, 30.0, 1e11, 0.5))):
        result = machine.run_sweep(generate(channel, np.random.default_rng(seed)))
        assert result.valid
        times.add(result.cycles)
    assert times == {load_check().program_fit_cycles()}


def test_fit_time_over_the_bar_fails(tmp_path):
    check = load_check()
    lines, problems = check.check(write(tmp_path, netlist(BARS)), "ocm_top", cycles=FIT_CYCLES_BAR)
    assert not problems, problems
    lines, problems = check.check(write(tmp_path, netlist(BARS)), "ocm_top", cycles=FIT_CYCLES_BAR + 1)
    assert problems == ["fit time %d cycles over the bar of %d" % (FIT_CYCLES_BAR + 1, FIT_CYCLES_BAR)]
