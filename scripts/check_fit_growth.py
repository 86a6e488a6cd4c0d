#!/usr/bin/env python3
# ============================================================================
# check_fit_growth.py  Fit unit size and fit time against their bars
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "scripts"))

from model import fit_machine  # noqa: E402
from model.channel import Channel, generate  # noqa: E402
from unit_usage import LUT_WEIGHT, unit_of  # noqa: E402

# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------

# Release 1.0 figures and the bars of release 1.1, synthesized netlist
RESOURCES = [
    # key      title          release  bar
    ("luts",  "LUTs",         5430,    5973),
    ("ffs",   "FFs",          3951,    4346),
    ("ebrs",  "EBR",          4,       4),
    ("mults", "MULT18X18D",   4,       4),
]

RELEASE_FIT_CYCLES = 47_222_602
FIT_CYCLES_BAR = 51_944_862

# Cell types of the fit unit and what each counts towards; any other type
# is an unparsed cell and fails the check
COUNTED = {"TRELLIS_FF": "ffs", "DP16KD": "ebrs", "MULT18X18D": "mults"}
COUNTED.update({kind: "luts" for kind in LUT_WEIGHT})
UNCOUNTED = {"$scopeinfo"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def fit_usage(path, top):
    path = Path(path)
    if not path.is_file():
        raise CheckError("no synthesized netlist at %s" % path)
    try:
        design = json.loads(path.read_text())
    except (ValueError, UnicodeDecodeError) as error:
        raise CheckError("%s is not a JSON netlist: %s" % (path, error))
    try:
        cells = design["modules"][top]["cells"]
    except (KeyError, TypeError):
        raise CheckError("%s holds no cells of module %s" % (path, top))
    if not isinstance(cells, dict):
        raise CheckError("%s: the cells of %s are not a table" % (path, top))

    usage = {key: 0 for key, _, _, _ in RESOURCES}
    fit_cells = 0
    for name, cell in cells.items():
        if not isinstance(cell, dict) or not isinstance(cell.get("type"), str):
            raise CheckError("%s: cell %s has no type" % (path, name))
        attributes = cell.get("attributes", {})
        if not isinstance(attributes, dict):
            raise CheckError("%s: cell %s has unparsed attributes" % (path, name))
        if unit_of(name, attributes) != "fit":
            continue
        fit_cells += 1
        kind = cell["type"]
        if kind in UNCOUNTED:
            continue
        if kind not in COUNTED:
            raise CheckError("%s: fit cell %s of type %s is not counted" % (path, name, kind))
        key = COUNTED[kind]
        usage[key] += LUT_WEIGHT[kind] if key == "luts" else 1
    if not fit_cells:
        raise CheckError("%s: no cell of the fit unit (u_fit) in %s" % (path, top))
    return usage


# ----------------------------------------------------------------------------
# Fit time
# ----------------------------------------------------------------------------

def program_fit_cycles():
    # A valid fit of a full-length sweep, 1,024 steps of 32 points, whose
    # time depends on the sweep size alone
    channel = Channel(symbol_rate=32.0, roll_off=0.15, offset=1.2, osnr=20.0, power=1e10, imbalance=0.3)
    sweep = generate(channel, np.random.default_rng(51))
    result = fit_machine.run_sweep(sweep)
    if not result.valid or sweep.steps * sweep.count != 32768:
        raise CheckError("the reference sweep gives no valid full-length fit (reason %02x)" % result.reason)
    return result.cycles


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def check(netlist, top, cycles=None):
    problems = []
    lines = ["%-12s %10s %10s %10s" % ("fit unit", "release", "used", "bar")]
    usage = fit_usage(netlist, top)
    for key, title, release, bar in RESOURCES:
        lines.append("%-12s %10s %10s %10s" % (title, "{:,}".format(release), "{:,}".format(usage[key]),
                                               "{:,}".format(bar)))
        if usage[key] > bar:
            problems.append("%s %d over the bar of %d" % (title, usage[key], bar))
    if cycles is None:
        cycles = program_fit_cycles()
    lines.append("%-12s %10s %10s %10s  fit_clk cycles by the issue delays" % (
        "fit time", "{:,}".format(RELEASE_FIT_CYCLES), "{:,}".format(cycles), "{:,}".format(FIT_CYCLES_BAR)))
    if cycles > FIT_CYCLES_BAR:
        problems.append("fit time %d cycles over the bar of %d" % (cycles, FIT_CYCLES_BAR))
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="Fit unit size and fit time against the release 1.1 bars")
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist of the image")
    parser.add_argument("--top", default="ocm_top")
    arguments = parser.parse_args()

    try:
        lines, problems = check(arguments.netlist, arguments.top)
    except CheckError as error:
        print("check_fit_growth: %s" % error, file=sys.stderr)
        print("RESULT FAIL")
        return 1
    print("\n".join(lines))
    for problem in problems:
        print("check_fit_growth: %s" % problem, file=sys.stderr)
    print("RESULT FAIL" if problems else "RESULT PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
