#!/usr/bin/env python3
# ============================================================================
# check_pins.py  Pinout check of the LPF against netlist and package
# ============================================================================

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
TOP = "ocm_top"

# Supply needed per standard
VCCIO_OF_TYPE = {
    "LVCMOS33": 3.3,
    "LVCMOS25": 2.5,
    "LVCMOS18": 1.8,
    "LVCMOS15": 1.5,
    "LVCMOS12": 1.2,
    "LVDS": 2.5,
}

# Clock balls the board is built around
REQUIRED_CLOCKS = {
    "ref_clk_25": "ULC_GPLL0T_IN",
    "adcx_dclk": "PCLKT6_0",
    "adcy_dclk": "PCLKT3_0",
    "rgmii_rxc": "PCLKT2_0",
}

# Only the true side of a PLL input pair reaches the PLL as a single-ended clock.
CLOCK_FUNCTION = re.compile(r"^(PCLKT\d_\d|GR_PCLK\d_\d|\w+_GPLL\dT_IN)$")

IOBUF_KEYS = {
    "IO_TYPE", "PULLMODE", "SLEWRATE", "DRIVE", "OPENDRAIN", "HYSTERESIS",
    "DIFFRESISTOR", "TERMINATION", "CLAMP",
}

# Pads the image leaves to the board's pull-ups, with the directions they
# may be built with
RELEASED_PADS = {"phy_mdio": ("input", "bidirectional")}

# Pad buffers before and after synth_ecp5 maps them
PAD_CELLS = {"BB", "TRELLIS_IO"}
PAD_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output"}

# Keys nextpnr-ecp5 takes in a SYSCONFIG statement
SYSCONFIG_KEYS = {
    "SLAVE_SPI_PORT", "MASTER_SPI_PORT", "SLAVE_PARALLEL_PORT",
    "BACKGROUND_RECONFIG", "DONE_EX", "DONE_OD", "DONE_PULL", "MCCLK_FREQ",
    "TRANSFR", "CONFIG_IOVOLTAGE", "CONFIG_SECURE", "WAKE_UP",
    "COMPRESS_CONFIG", "CONFIG_MODE", "INBUF",
}

NAME = r'"?([A-Za-z_][\w$]*(?:\[\d+\])?)"?'
STATEMENTS = {
    "locate": re.compile(r"^LOCATE\s+COMP\s+" + NAME + r'\s+SITE\s+"?([A-Z]+\d+)"?$'),
    "iobuf": re.compile(r"^IOBUF\s+PORT\s+" + NAME + r"((?:\s+\w+=\S+)+)$"),
    "frequency": re.compile(r"^FREQUENCY\s+PORT\s+" + NAME + r"\s+(\d+(?:\.\d*)?)\s*(MHz|kHz|Hz)$",
                            re.IGNORECASE),
    "net_frequency": re.compile(r"^FREQUENCY\s+NET\s+" + NAME + r"\s+(\d+(?:\.\d*)?)\s*(MHz|kHz|Hz)$",
                                re.IGNORECASE),
    "bank": re.compile(r"^BANK\s+(\d+)\s+VCCIO\s+(\d+(?:\.\d+)?)\s*V$"),
    "sysconfig": re.compile(r"^SYSCONFIG((?:\s+\w+=\S+)+)$"),
    "block": re.compile(r"^BLOCK\s+(RESETPATHS|ASYNCPATHS)$"),
}


class Pinout:
    def __init__(self):
        self.locate = {}        # port -> (ball, line)
        self.iobuf = {}         # port -> {key: (value, line)}
        self.frequency = {}     # port -> (MHz, line)
        self.net_frequency = {} # internal clock net -> (MHz, line)
        self.vccio = {}         # bank -> (volts, line)
        self.sections = {}      # port -> title of the LPF section holding its LOCATE
        self.order = []         # ports in LOCATE order
        self.faults = []


def find_iodb(explicit=None):
    if explicit:
        return Path(explicit)
    roots = []
    if os.environ.get("TRELLIS_DB"):
        roots.append(Path(os.environ["TRELLIS_DB"]))
    ecppack = shutil.which("ecppack")
    if ecppack:
        roots.append(Path(ecppack).resolve().parent.parent / "share" / "trellis" / "database")
    roots += [Path("/usr/local/share/trellis/database"), Path("/usr/share/trellis/database")]
    for root in roots:
        candidate = root / "ECP5" / DEVICE / "iodb.json"
        if candidate.is_file():
            return candidate
    raise FileNotFoundError("Trellis iodb.json for %s not found under %s"
                            % (DEVICE, ", ".join(str(r) for r in roots)))


def load_iodb(path):
    with open(path) as handle:
        iodb = json.load(handle)
    if PACKAGE not in iodb.get("packages", {}):
        raise ValueError("%s has no package %s" % (path, PACKAGE))
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = {}
    for ball, site in iodb["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        info = dict(meta.get(key, {}))
        info.update(ball=ball, row=site["row"], col=site["col"], pio=site["pio"])
        balls[ball] = info
    by_site = {(b["row"], b["col"], b["pio"]): b for b in balls.values()}
    for info in balls.values():
        partner = {"A": "B", "B": "A", "C": "D", "D": "C"}[info["pio"]]
        other = by_site.get((info["row"], info["col"], partner))
        info["pair"] = other["ball"] if other else None
    return balls


def load_ports(netlist, top=TOP):
    with open(netlist) as handle:
        modules = json.load(handle).get("modules", {})
    if top not in modules:
        raise ValueError("module %s not in %s" % (top, netlist))
    ports = {}
    for name, port in modules[top]["ports"].items():
        width = len(port["bits"])
        if width == 1:
            ports[name] = port["direction"]
            continue
        offset = port.get("offset", 0)
        for index in range(offset, offset + width):
            ports["%s[%d]" % (name, index)] = port["direction"]
    return ports


def load_nets(netlist, top=TOP):
    with open(netlist) as handle:
        modules = json.load(handle).get("modules", {})
    return set(modules[top].get("netnames", {}))


def port_bit(module, name):
    # Direction and netlist bit of a port bit named as in the LPF
    match = re.match(r"^(\w+)(?:\[(\d+)\])?$", name)
    port = module["ports"].get(match.group(1)) if match else None
    if port is None:
        return None, None
    index = int(match.group(2)) - port.get("offset", 0) if match.group(2) else 0
    if not 0 <= index < len(port["bits"]):
        return None, None
    return port["direction"], port["bits"][index]


def pad_direction(module, name):
    # Direction of a pad as built, and what decides it
    direction, bit = port_bit(module, name)
    if direction is None:
        return None, "not a port"
    if direction != "inout":
        return direction, "the netlist makes it an %s port" % direction
    if isinstance(bit, str):
        return "output", "the netlist ties it to constant %s" % bit
    drivers = []
    for cell_name, cell in sorted(module.get("cells", {}).items()):
        connections = cell.get("connections", {})
        if cell["type"] in PAD_CELLS and bit in connections.get("B", []):
            setting = str(cell.get("parameters", {}).get("DIR", "BIDIR")).strip()
            if setting in PAD_DIRECTIONS:
                return PAD_DIRECTIONS[setting], "%s %s has DIR %s" % (cell["type"], cell_name, setting)
            enable = connections.get("T", [])
            if enable == ["1"]:
                return "input", "%s %s has T tied high" % (cell["type"], cell_name)
            if enable in (["0"], ["x"], []):
                return "output", "%s %s has T %s" % (cell["type"], cell_name,
                                                     "tied to %s" % enable[0] if enable else "open")
            return "bidirectional", "%s %s has T from logic" % (cell["type"], cell_name)
        for pin, bits in connections.items():
            if bit in bits and cell.get("port_directions", {}).get(pin) == "output":
                drivers.append("%s.%s" % (cell_name, pin))
    if drivers:
        return "output", "driven by %s without a pad buffer" % drivers[0]
    return "input", "nothing drives it"


def check_directions(module, located, top=TOP):
    # A released pad is checked where the constraint file places it; a top
    # that does not use the pad (the golden image) places none, and a
    # placed pad that the netlist lacks is a fault
    faults = []
    for name, allowed in RELEASED_PADS.items():
        if name not in located:
            continue
        direction, reason = pad_direction(module, name)
        if direction is None:
            faults.append((None, "%s is not a port of %s" % (name, top)))
        elif direction not in allowed:
            faults.append((None, "%s is built as %s (%s), it must be %s"
                           % (name, "an output" if direction == "output" else direction, reason,
                              " or ".join(allowed))))
    return faults


def split_statements(text):
    # Cut as nextpnr does: comments stripped, lines joined without a space,
    # a statement ends at ';'
    statements = []
    buffer, start, title = "", None, None
    previous = [None, None]
    for number, raw in enumerate(text.splitlines(), 1):
        stripped = raw.strip()
        rule = re.match(r"^#\s*-{10,}$", stripped) is not None
        if rule and previous[0] == "rule" and previous[1] and not buffer.strip():
            title = previous[1]
        if rule:
            previous = ["rule", None]
        elif previous[0] == "rule" and previous[1] is None and stripped.startswith("#"):
            previous[1] = stripped.lstrip("#").strip()
        else:
            previous = [None, None]
        line = raw.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        if start is None:
            start = number
        buffer += line
        while ";" in buffer:
            statement, buffer = buffer.split(";", 1)
            statements.append((start, " ".join(statement.split()), title, True))
            start = number if buffer.strip() else None
    if buffer.strip():
        statements.append((start, " ".join(buffer.split()), title, False))
    return statements


def parse_lpf(path):
    pinout = Pinout()
    for number, statement, title, terminated in split_statements(Path(path).read_text()):
        if not terminated:
            pinout.faults.append((number, "statement without ';': %s" % statement))
            continue
        kind, match = None, None
        for name, pattern in STATEMENTS.items():
            match = pattern.match(statement)
            if match:
                kind = name
                break
        if kind is None:
            pinout.faults.append((number, "unparsed statement: %s" % statement))
        elif kind == "locate":
            port, ball = match.groups()
            if port in pinout.locate:
                pinout.faults.append((number, "%s located twice (first on line %d)"
                                      % (port, pinout.locate[port][1])))
                continue
            pinout.locate[port] = (ball, number)
            pinout.sections[port] = title
            pinout.order.append(port)
        elif kind == "iobuf":
            port, settings = match.groups()
            attrs = pinout.iobuf.setdefault(port, {})
            for setting in settings.split():
                key, value = setting.split("=", 1)
                if key not in IOBUF_KEYS:
                    pinout.faults.append((number, "unknown IOBUF attribute %s on %s" % (key, port)))
                elif key in attrs and attrs[key][0] != value:
                    pinout.faults.append((number, "%s %s redefined (line %d)" % (port, key, attrs[key][1])))
                else:
                    attrs[key] = (value, number)
        elif kind == "frequency":
            port, value, unit = match.groups()
            scale = {"mhz": 1.0, "khz": 1e-3, "hz": 1e-6}[unit.lower()]
            pinout.frequency[port] = (float(value) * scale, number)
        elif kind == "net_frequency":
            net, value, unit = match.groups()
            scale = {"mhz": 1.0, "khz": 1e-3, "hz": 1e-6}[unit.lower()]
            pinout.net_frequency[net] = (float(value) * scale, number)
        elif kind == "bank":
            bank, volts = int(match.group(1)), float(match.group(2))
            if bank not in pinout.vccio:
                pinout.vccio[bank] = (volts, number)
            elif pinout.vccio[bank][0] != volts:
                pinout.faults.append((number, "bank %d VCCIO redefined (line %d)"
                                      % (bank, pinout.vccio[bank][1])))
        elif kind == "sysconfig":
            for setting in match.group(1).split():
                key = setting.split("=", 1)[0]
                if key not in SYSCONFIG_KEYS:
                    pinout.faults.append((number, "unknown SYSCONFIG key %s" % key))
    return pinout


def check(lpf, ports, balls, top=TOP, nets=(), module=None):
    pinout = parse_lpf(lpf)
    faults = list(pinout.faults)
    for net, (_, number) in pinout.net_frequency.items():
        if net not in nets:
            faults.append((number, "%s is not a net of %s" % (net, top)))

    # Names known to the netlist
    for table in (pinout.locate, pinout.iobuf, pinout.frequency):
        for port, entry in table.items():
            if port not in ports:
                number = entry[1] if isinstance(entry, tuple) else min(v[1] for v in entry.values())
                faults.append((number, "%s is not a port of %s" % (port, top)))

    # Every bit placed and typed
    for port in sorted(ports, key=natural_key):
        if port not in pinout.locate:
            faults.append((None, "%s has no LOCATE" % port))
        if "IO_TYPE" not in pinout.iobuf.get(port, {}):
            faults.append((None, "%s has no IO_TYPE" % port))

    # Balls, pairs and supplies
    owner = {}
    complements = {}
    undeclared = set()
    for port in pinout.order:
        if port not in ports:
            continue
        ball, number = pinout.locate[port]
        info = balls.get(ball)
        if info is None:
            faults.append((number, "%s: %s is not an I/O ball of %s in %s" % (port, ball, DEVICE, PACKAGE)))
            continue
        if ball in owner:
            faults.append((number, "ball %s of %s is already used by %s" % (ball, port, owner[ball])))
        else:
            owner[ball] = port
        attrs = pinout.iobuf.get(port, {})
        iotype = attrs.get("IO_TYPE", (None, number))[0]
        if iotype is None:
            continue
        if iotype not in VCCIO_OF_TYPE:
            faults.append((attrs["IO_TYPE"][1], "%s: unknown IO_TYPE %s" % (port, iotype)))
            continue
        if iotype == "LVDS":
            if info["pio"] not in ("A", "C"):
                faults.append((number, "%s: LVDS on %s (pio %s), the true side is pio A or C"
                               % (port, ball, info["pio"])))
            elif info["pair"] is None:
                faults.append((number, "%s: complement of %s is not bonded in %s" % (port, ball, PACKAGE)))
            else:
                complements[info["pair"]] = (port, number)
        bank = info["bank"]
        needed = VCCIO_OF_TYPE[iotype]
        if iotype == "LVDS" and ports[port] == "input" and "DIFFRESISTOR" not in attrs:
            needed = None
        if bank not in pinout.vccio:
            if bank not in undeclared:
                faults.append((None, "bank %d has no VCCIO declaration (used by %s)" % (bank, port)))
                undeclared.add(bank)
        elif needed is not None and pinout.vccio[bank][0] != needed:
            faults.append((attrs["IO_TYPE"][1], "%s: %s needs VCCIO %.1f V, bank %d is %.1f V"
                           % (port, iotype, needed, bank, pinout.vccio[bank][0])))
    for ball, (port, number) in complements.items():
        if ball in owner:
            faults.append((pinout.locate[owner[ball]][1], "ball %s of %s is the LVDS complement of %s"
                           % (ball, owner[ball], port)))

    # Clock balls
    for port, function in REQUIRED_CLOCKS.items():
        if port not in ports:
            continue
        if port not in pinout.frequency:
            faults.append((None, "clock %s has no FREQUENCY" % port))
        if port in pinout.locate and pinout.locate[port][0] in balls:
            ball, number = pinout.locate[port]
            actual = balls[ball].get("function")
            if actual != function:
                faults.append((number, "%s must be on %s, %s is %s"
                               % (port, function, ball, actual or "general I/O")))
    for port, (_, number) in pinout.frequency.items():
        if port in REQUIRED_CLOCKS or port not in pinout.locate:
            continue
        ball = pinout.locate[port][0]
        actual = balls.get(ball, {}).get("function")
        if ball in balls and not CLOCK_FUNCTION.match(actual or ""):
            faults.append((number, "clock %s on %s (%s) is not on a clock input ball"
                           % (port, ball, actual or "general I/O")))

    # Released pads as built
    if module is not None:
        faults += check_directions(module, pinout.locate, top)
    return faults


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Check the board pinout of %s." % TOP)
    parser.add_argument("--lpf", required=True, help="constraint file")
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist holding %s" % TOP)
    parser.add_argument("--iodb", help="Trellis iodb.json (default: found from the Trellis database)")
    parser.add_argument("--top", default=TOP, help="top module of the netlist")
    args = parser.parse_args()

    try:
        iodb = find_iodb(args.iodb)
        balls = load_iodb(iodb)
        ports = load_ports(args.netlist, args.top)
        nets = load_nets(args.netlist, args.top)
        with open(args.netlist) as handle:
            module = json.load(handle)["modules"][args.top]
        if not Path(args.lpf).is_file():
            raise FileNotFoundError("%s not found" % args.lpf)
    except (OSError, KeyError, ValueError) as error:
        print("check_pins: %s" % error, file=sys.stderr)
        return 2

    faults = check(args.lpf, ports, balls, args.top, nets, module)
    for number, message in faults:
        where = "%s:%d" % (args.lpf, number) if number else args.lpf
        print("%s: %s" % (where, message), file=sys.stderr)
    if faults:
        print("check_pins: %d fault(s)" % len(faults), file=sys.stderr)
        return 1
    print("check_pins: %d port bits placed, no faults" % len(ports))
    return 0


if __name__ == "__main__":
    sys.exit(main())
