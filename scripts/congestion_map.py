#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Router2 congestion over the placement, as PNG
# ============================================================================

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pnr_report import fill_box, unit_colour, write_png  # noqa: E402

HEATMAP = re.compile(r"congestion_by_coordinate_(\d+)\.csv$")
SCALE = 4


def congestion(folder, first):
    """Overuse per tile, summed over the iterations from first on"""
    total = {}
    iterations = 0
    for path in glob.glob(os.path.join(folder, "*congestion_by_coordinate_*.csv")):
        iteration = int(HEATMAP.search(path).group(1))
        if iteration < first:
            continue
        iterations += 1
        with open(path) as handle:
            for x, line in enumerate(handle):
                for y, field in enumerate(line.strip().strip(",").split(",")):
                    if field and int(field):
                        total[(x, y)] = total.get((x, y), 0) + int(field)
    if not iterations:
        sys.exit(f"congestion_map: no heatmap from iteration {first} on in {folder}")
    return total, iterations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed netlist of the run")
    parser.add_argument("heatmaps", help="folder of --router2-heatmap files")
    parser.add_argument("--from-iteration", type=int, default=30)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.routed) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))
    cells = []
    for name, cell in module["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            cells.append((int(match.group(1)), int(match.group(2)), unit_colour(name)))
    total, iterations = congestion(arguments.heatmaps, arguments.from_iteration)

    # Placement in pale unit colours, overused tiles in black
    width = (max(x for x, _, _ in cells) + 1) * SCALE
    height = (max(y for _, y, _ in cells) + 1) * SCALE
    pixels = bytearray([255] * (width * height * 3))
    for x, y, colour in cells:
        pale = tuple(255 - (255 - channel) // 3 for channel in colour)
        fill_box(pixels, width, x * SCALE, y * SCALE, x * SCALE + SCALE - 1, y * SCALE + SCALE - 1, pale)
    peak = max(total.values())
    for (x, y), count in total.items():
        if x * SCALE >= width or y * SCALE >= height:
            continue
        shade = int(160 * (1 - count / peak))
        fill_box(pixels, width, x * SCALE, y * SCALE, x * SCALE + SCALE, y * SCALE + SCALE, (shade, shade, shade))
    write_png(arguments.out, width, height, pixels)

    ranked = sorted(total.items(), key=lambda item: -item[1])[:10]
    print(f"congestion_map: {len(total)} tiles overused in {iterations} iterations from "
          f"{arguments.from_iteration}, most at " + ", ".join(f"X{x}/Y{y} ({count})" for (x, y), count in ranked))
    return 0


if __name__ == "__main__":
    sys.exit(main())
