#!/usr/bin/env python3
# ============================================================================
# pnr_report.py  Summary and placement picture of a nextpnr run
# ============================================================================

import argparse
import json
import os
import re
import struct
import sys
import zlib

# Clock targets of the image (MHz)
TARGETS = {
    "dsp_clk": 125.0, "eth_clk": 125.0, "eth_clk90": 125.0, "fit_clk": 75.0,
    "sram_clk": 100.0, "ctl_clk": 71.3, "adc_clk": 120.0, "rgmii_rxc": 125.0,
}

# Placement colours per unit (RGB)
UNIT_COLOURS = [
    ("u_capture", (230, 159, 0)),
    ("u_pfb", (86, 180, 233)),
    ("u_fft", (0, 114, 178)),
    ("u_imgcorr", (0, 158, 115)),
    ("u_power", (204, 121, 167)),
    ("u_stitcher", (213, 94, 0)),
    ("u_eth", (240, 228, 66)),
    ("u_fit", (120, 60, 200)),
]
OTHER_COLOUR = (150, 150, 150)
SECOND_CHAIN_SHADE = 0.65

# Legend labels, with an X and a Y entry for each chain unit
UNIT_LABELS = {
    "u_capture": "CAPTURE", "u_pfb": "FILTER", "u_fft": "FFT", "u_imgcorr": "IMAGE CORR",
    "u_power": "POWER", "u_stitcher": "STITCHER", "u_eth": "ETHERNET", "u_fit": "FIT",
}
CHAIN_UNITS = ("u_capture", "u_pfb", "u_fft", "u_imgcorr", "u_power")

# 5 x 7 glyphs, one hex byte per row, bit 4 leftmost
FONT = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1E11111111111E",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F",
    "H": "1111111F111111", "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211",
    "L": "1010101010101F", "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E",
    "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E",
    "T": "1F040404040404", "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A",
    "X": "11110A040A1111", "Y": "1111110A040404", "Z": "1F01020408101F",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C",
    " ": "00000000000000", ".": "00000000000C0C", "-": "0000001F000000",
}
GLYPH_WIDTH, GLYPH_HEIGHT = 5, 7


def target_of(clock_name):
    for key, value in TARGETS.items():
        if key in clock_name:
            return value
    return None


def hold_result(log):
    """Hold line of the summary and whether hold passed"""
    lines = log.splitlines()
    violations = [line for line in lines if "hold/min" in line.lower()]
    if violations:
        counts = [int(match.group(1)) for line in violations
                  for match in [re.search(r"(\d+) Hold/min time violations", line)] if match]
        total = counts[-1] if counts else len(violations)
        text = [f"hold: {total} violations"]
        text += [f"    {line.strip()}" for line in violations[:10]]
        return "\n".join(text), False

    # nextpnr prints the min-delay count only when it is above zero. The
    # router's closing timing analysis (after "Routing complete." and the
    # checksum, ending in the slack histogram) computes setup and hold in the
    # same pass, so a log with that block and no hold line has none.
    try:
        start = next(index for index, line in enumerate(lines) if "Routing complete." in line)
    except StopIteration:
        return "hold: not analysed (routing did not complete)", False
    closing = lines[start:]
    checksum = any(line.startswith("Info: Checksum:") for line in closing)
    fmax = any("Max frequency for clock" in line for line in closing)
    histogram = any("Slack histogram:" in line for line in closing)
    if checksum and (fmax or histogram):
        return "hold: 0 violations (analysis ran)", True
    return "hold: not analysed (no timing analysis after routing in the log)", False


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def unit_colour(name):
    colour = OTHER_COLOUR
    for pattern, candidate in UNIT_COLOURS:
        if pattern in name:
            colour = candidate
            break
    if "g_chain[1]" in name or "g_chain.1" in name:
        colour = shaded(colour)
    return colour


def shaded(colour):
    return tuple(int(c * SECOND_CHAIN_SHADE) for c in colour)


def legend_entries():
    entries = []
    for pattern, colour in UNIT_COLOURS:
        label = UNIT_LABELS[pattern]
        if pattern in CHAIN_UNITS:
            entries += [(label + " X", colour), (label + " Y", shaded(colour))]
        else:
            entries.append((label, colour))
    entries.append(("OTHER", OTHER_COLOUR))
    return entries


def fill_box(pixels, width, x0, y0, x1, y1, colour):
    for y in range(y0, y1):
        for x in range(x0, x1):
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = bytes(colour)


def draw_text(pixels, width, x, y, text, colour=(0, 0, 0)):
    for index, character in enumerate(text):
        glyph = FONT.get(character, FONT[" "])
        for row in range(GLYPH_HEIGHT):
            bits = int(glyph[2 * row:2 * row + 2], 16)
            for column in range(GLYPH_WIDTH):
                if bits >> (GLYPH_WIDTH - 1 - column) & 1:
                    offset = ((y + row) * width + x + index * (GLYPH_WIDTH + 1) + column) * 3
                    pixels[offset:offset + 3] = bytes(colour)


def legend_strip(width):
    """Rows of colour swatches with unit labels, drawn below the picture"""
    entries = legend_entries()
    margin, swatch, gap, line = 6, GLYPH_HEIGHT, 4, GLYPH_HEIGHT + 5
    longest = max(len(label) for label, _ in entries)
    column = swatch + gap + longest * (GLYPH_WIDTH + 1) + 2 * gap
    per_row = max(1, (width - 2 * margin) // column)
    rows = -(-len(entries) // per_row)
    height = 2 * margin + rows * line
    pixels = bytearray([255] * (width * height * 3))
    fill_box(pixels, width, 0, 0, width, 1, (120, 120, 120))
    for index, (label, colour) in enumerate(entries):
        x = margin + (index % per_row) * column
        y = margin + (index // per_row) * line
        fill_box(pixels, width, x, y, x + swatch, y + swatch, colour)
        draw_text(pixels, width, x + swatch + gap, y, label)
    return height, pixels


def placement_picture(routed_path, png_path, scale=4):
    with open(routed_path) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))
    locations = []
    max_x = max_y = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        max_x, max_y = max(max_x, x), max(max_y, y)
        locations.append((x, y, unit_colour(name), cell["type"]))
    width, height = (max_x + 1) * scale, (max_y + 1) * scale
    pixels = bytearray([255] * (width * height * 3))
    for x, y, colour, kind in locations:
        size = scale if kind in ("DP16KD", "MULT18X18D") else scale - 1
        for dy in range(size):
            for dx in range(size):
                offset = ((y * scale + dy) * width + x * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)

    legend_height, legend = legend_strip(width)
    write_png(png_path, width, height + legend_height, pixels + legend)


# Progress rows of the two routers
ROUTER1_ROW = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|\s+[\d.]+\s+([\d.]+)\|")
ROUTER2_ROW = re.compile(r"^Info:\s+iter=(\d+)\s+wires=(\d+)\s+overused=(\d+)\s+overuse=(\d+)")


def router_progress(log):
    """Last progress row of the router, as text, or None"""
    last = None
    for line in log.splitlines():
        match = ROUTER1_ROW.match(line)
        if match:
            last = (f"router1 iteration {int(match.group(1)):,}, {int(match.group(2)):,} arcs still to route, "
                    f"{float(match.group(3)) / 60:.0f} min in the router")
            continue
        match = ROUTER2_ROW.match(line)
        if match:
            last = (f"router2 iteration {match.group(1)}, {int(match.group(3)):,} overused wires "
                    f"of {int(match.group(2)):,}")
    return last


def stopped_text(log, minutes):
    progress = router_progress(log)
    if progress is None:
        stage = "placement" if "Routing.." not in log else "routing"
        progress = f"stopped in {stage}"
    return f"stopped at the limit of {minutes} min: {progress}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir")
    parser.add_argument("--out", help="folder for summary.md and placement.png (default: run_dir)")
    parser.add_argument("--exit-status", type=int, help="nextpnr's exit status; 124 is a stop at the limit")
    parser.add_argument("--limit-minutes", type=int, help="the limit the run was given")
    arguments = parser.parse_args()
    run = arguments.run_dir
    out = arguments.out or run
    os.makedirs(out, exist_ok=True)

    log_path = os.path.join(run, "nextpnr.log")
    if not os.path.exists(log_path):
        write_result(out, "failed", "nextpnr.log missing")
        sys.exit(f"pnr_report: {log_path} missing")
    with open(log_path, errors="replace") as handle:
        log = handle.read()
    hold_line, hold_passed = hold_result(log)

    lines = ["# Place and route summary", ""]
    report_path = os.path.join(run, "report.json")
    if arguments.exit_status == 124:
        text = stopped_text(log, arguments.limit_minutes)
        lines += [text, "", hold_line, ""]
        write_summary(out, lines)
        write_result(out, "stopped", text)
        return 1
    if not os.path.exists(report_path):
        lines += [f"report.json missing from {run}", "", hold_line, ""]
        write_summary(out, lines)
        write_result(out, "failed", f"report.json missing, exit status {arguments.exit_status}")
        return 1
    with open(report_path) as handle:
        report = json.load(handle)
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            sys.exit(f"pnr_report: section {section} missing from {report_path}")

    # Clocks
    lines += ["| Clock | Achieved MHz | Target MHz | Result |", "|---|---:|---:|---|"]
    failed = not hold_passed
    clocks = {}
    for clock, figures in sorted(report["fmax"].items()):
        target = target_of(clock) or figures.get("constraint")
        achieved = figures["achieved"]
        passed = target is not None and achieved >= target
        failed |= not passed
        clocks[clock] = {"achieved": achieved, "target": target, "met": passed}
        lines.append(f"| {clock} | {achieved:.2f} | {target} | {'met' if passed else 'MISSED'} |")
    lines.append("")

    # Utilization
    lines += ["| Resource | Used | Available |", "|---|---:|---:|"]
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
                 "EHXPLLL", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYF", "ECLKSYNCB", "CLKDIVF", "DCCA"):
        if kind in report["utilization"]:
            figures = report["utilization"][kind]
            lines.append(f"| {kind} | {figures['used']:,} | {figures['available']:,} |")
    lines.append("")

    # Worst paths
    lines.append("Worst path per clock (endpoints and delay):")
    lines.append("")
    for path in report["critical_paths"]:
        steps = path.get("path", [])
        total = sum(step.get("delay", 0.0) for step in steps)
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        lines.append(f"- {path.get('from')} -> {path.get('to')}: {total:.2f} ns, "
                     f"{len(steps)} steps, from `{start[:80]}` to `{end[:80]}`")
    lines.append("")

    # Run time and hold
    time_path = os.path.join(run, "time.txt")
    wall = None
    if os.path.exists(time_path):
        with open(time_path) as handle:
            text = handle.read()
        wall = re.search(r"Elapsed \(wall clock\) time.*: (\S+)", text)
        memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
        if wall:
            lines.append(f"Run time (wall): {wall.group(1)}")
        if memory:
            lines.append(f"Peak memory: {int(memory.group(1)) / 1e6:.1f} GB")
    lines.append(hold_line)
    lines.append("")
    write_summary(out, lines)
    state = "missed" if failed or arguments.exit_status not in (None, 0) else "met"
    write_result(out, state, hold_line, clocks=clocks, hold=hold_passed,
                 wall=wall.group(1) if wall else None)

    routed = os.path.join(run, "routed.json")
    if os.path.exists(routed):
        placement_picture(routed, os.path.join(out, "placement.png"))
    else:
        print("pnr_report: routed.json missing, no placement picture")
        return 1
    return 1 if failed else 0


def write_result(out, state, text, **figures):
    with open(os.path.join(out, "result.json"), "w") as handle:
        json.dump(dict(state=state, text=text, **figures), handle, indent=1)


def write_summary(out, lines):
    with open(os.path.join(out, "summary.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
