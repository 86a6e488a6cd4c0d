#!/usr/bin/env python3
# ============================================================================
# pnr_seeds.py  One table of every seed of a full run
# ============================================================================

import argparse
import json
import os
import sys

# Row order of the clock rows; the SRAM clock net is sram_clock
CLOCK_ORDER = ("dsp_clk", "eth_clk", "sram_clock", "fit_clk", "ctl_clk", "adc_clk", "rgmii_rxc")


def clock_key(name):
    for index, prefix in enumerate(CLOCK_ORDER):
        if prefix in name:
            return (index, name)
    return (len(CLOCK_ORDER), name)


def load(root, seed):
    path = os.path.join(root, f"seed{seed}", "result.json")
    if not os.path.exists(path):
        return {"state": "failed", "text": f"{path} missing"}
    with open(path) as handle:
        try:
            result = json.load(handle)
        except json.JSONDecodeError as error:
            return {"state": "failed", "text": f"{path} unreadable: {error}"}
    if result.get("state") not in ("met", "missed", "stopped", "failed"):
        return {"state": "failed", "text": f"{path} has no known state"}
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="folder holding seed<n>/result.json")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--committed", type=int, required=True)
    parser.add_argument("--out", help="markdown table to write")
    arguments = parser.parse_args()
    if arguments.committed not in arguments.seeds:
        sys.exit("pnr_seeds: the committed seed is not among the seeds")

    results = {seed: load(arguments.root, seed) for seed in arguments.seeds}
    clocks = sorted({name for result in results.values() for name in result.get("clocks", {})}, key=clock_key)

    # Clock rows, one column a seed
    header = ["Clock", "Target MHz"] + [f"Seed {seed}" + (" (committed)" if seed == arguments.committed else "")
                                        for seed in arguments.seeds]
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    for name in clocks:
        target = next(result["clocks"][name]["target"] for result in results.values()
                      if name in result.get("clocks", {}))
        cells = [name, f"{target}"]
        for seed in arguments.seeds:
            figures = results[seed].get("clocks", {}).get(name)
            if figures is None:
                cells.append("-")
            else:
                cells.append(f"{figures['achieved']:.2f}" + ("" if figures["met"] else " MISSED"))
        lines.append("| " + " | ".join(cells) + " |")
    hold = ["Hold", "none"] + [("0" if results[seed].get("hold") else "-" if "hold" not in results[seed]
                                else "VIOLATED") for seed in arguments.seeds]
    lines.append("| " + " | ".join(hold) + " |")
    wall = ["Run time", ""] + [results[seed].get("wall") or "-" for seed in arguments.seeds]
    lines.append("| " + " | ".join(wall) + " |")
    verdict = ["Result", ""] + [results[seed]["state"] for seed in arguments.seeds]
    lines.append("| " + " | ".join(verdict) + " |")
    lines.append("")
    for seed in arguments.seeds:
        if results[seed]["state"] != "met":
            lines.append(f"Seed {seed}: {results[seed]['state']}, {results[seed]['text']}")

    # Release rule: the committed seed and at least one other
    met = [seed for seed in arguments.seeds if results[seed]["state"] == "met"]
    others = [seed for seed in met if seed != arguments.committed]
    passed = arguments.committed in met and bool(others)
    lines.append("")
    lines.append(f"release rule (committed seed {arguments.committed} and one other, every clock with hold): "
                 + ("met" if passed else "MISSED") + f", seeds met: {' '.join(map(str, met)) or 'none'}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
