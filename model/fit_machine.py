# ============================================================================
# fit_machine.py  Microcode program and simulator of the fit unit
# ============================================================================

from dataclasses import dataclass

import numpy as np

from model import fit_model as fm
from model.fit_tables import ARCCOS_TABLE, LOG2_TABLE

F = np.float32

# ----------------------------------------------------------------------------
# Instruction set
# ----------------------------------------------------------------------------

OPCODES = {
    "NOP": 0, "ADD": 1, "SUB": 2, "MUL": 3, "DIV": 4, "MIN": 5, "MAX": 6,
    "ABS": 7, "TRUNC": 8, "ACL": 9, "ACH": 10, "LGE": 11, "LGT": 12,
    "LGL": 13, "LGH": 14, "CMP": 16,
    "LOOP": 20, "LDP": 21, "NEXT": 22, "CHK": 23, "OUT": 24, "END": 25,
}
NAMES = {code: name for name, code in OPCODES.items()}
PIPELINE_OPS = ("ADD", "SUB", "MUL", "MIN", "MAX", "ABS", "TRUNC",
                "ACL", "ACH", "LGE", "LGT", "LGL", "LGH", "CMP")

CONDITIONS = {"LT": 0, "LE": 1, "GT": 2, "GE": 3, "EQ": 4, "NE": 5}

# Word layout, low bit first
# The delay field holds the issue delay less one
FIELDS = (("op", 5), ("guard", 3), ("pdst", 3), ("cond", 3), ("dst", 6),
          ("a", 7), ("b", 7), ("imm", 10), ("delay", 5))
WORD_BITS = sum(width for _, width in FIELDS)

# Operands
REGISTERS = 64
CONSTANT_BASE = 64
SPECIAL = {"X": 96, "Y": 97, "STEPF": 98, "POSBIN": 99, "START": 100, "SPACING": 101}

# Predicates: p0 true, p1 point kept (LDP), p7 no calibration flag seen
P_TRUE, P_KEEP, P_CLEAN = 0, 1, 7

# Timing of the RTL, from issue to the first issue that may use the result
LATENCY = 6          # pipeline ops
DIVIDE_CYCLES = 32   # DIV; nothing issues while it runs
START_CYCLES = 1     # job start to the first instruction in the issue register
FINISH_CYCLES = 2    # END or a failed CHK to the result strobe

QUIET_NAN = 0x7FC00000
TINY = F(np.finfo(np.float32).tiny)
HUGE = F(np.finfo(np.float32).max)

# Result words, and those that read NaN when the fit is invalid
RESULT_WORDS = 13
FLOAT_WORDS = (4, 5, 6, 7, 8, 9, 10, 12)

CONSTANTS = {
    "ZERO": F(0.0), "NZERO": F(-0.0), "ONE": F(1.0), "NEG_ONE": F(-1.0),
    "HALF": F(0.5), "ONE_HALF": F(1.5), "TWO": F(2.0), "C16": F(fm.MIN_EDGE),
    "C64": F(fm.MIN_SHOULDER), "C128": F(128.0), "C255": F(255.0),
    "PINF": F(np.inf), "NINF": F(-np.inf), "OUTER_BAND": fm.OUTER_BAND,
    "CORE": fm.CORE, "QUARTER": fm.LEVELS[0], "THREE_QUARTERS": fm.LEVELS[2],
    "EDGE_WINDOW": fm.EDGE_WINDOW, "GUARD": fm.GUARD, "SHOULDER": fm.SHOULDER,
    "PI": fm.PI, "HALF_PI": fm.HALF_PI, "REFERENCE_BANDWIDTH": fm.REFERENCE_BANDWIDTH,
    "DB_PER_OCTAVE": fm.DB_PER_OCTAVE, "PER_BIN": fm.PER_BIN, "TINY": TINY, "HUGE": HUGE,
}
assert fm.MIN_PLATEAU == fm.MIN_SHOULDER and fm.LEVELS[1] == F(0.5)
CONSTANT_NAMES = list(CONSTANTS)
assert len(CONSTANT_NAMES) <= 32

# ----------------------------------------------------------------------------
# Reason codes
# ----------------------------------------------------------------------------

STAGES = {"start": 1, "iteration 1": 2, "iteration 2": 3, "iteration 3": 4,
          "final": 5, "final x": 6, "final y": 7}

CHECKS = {
    "left shoulder": 1, "right shoulder": 2, "plateau count": 3, "plateau level": 4,
    "peak": 5, "threshold": 6, "lower count": 7, "lower frequency": 8, "lower flat": 9,
    "upper count": 10, "upper frequency": 11, "upper flat": 12, "slopes": 13,
    "order": 14, "noise": 15, "ratio": 0,
}
CALIBRATION = 0x01
NO_POINTS = 0x02


def code(stage, check):
    return (STAGES[stage] << 4) | CHECKS[check]


def reason_code(reason):
    """Code of a reason string of model/fit_model.py, 0 for a valid fit."""
    if reason == "":
        return 0
    if reason == "sweep holds calibration data":
        return CALIBRATION
    if reason == "no usable points":
        return NO_POINTS
    label, _, text = reason.partition(": ")
    edge = None
    for side in ("lower", "upper"):
        if label.endswith(f" {side} edge"):
            label, edge = label[: -len(f" {side} edge")], side
    if text.startswith("left shoulder"):
        check = "left shoulder"
    elif text.startswith("right shoulder"):
        check = "right shoulder"
    elif text.startswith("plateau has fewer"):
        check = "plateau count"
    elif text == "plateau not above noise":
        check = "plateau level"
    elif text == "no point above the noise":
        check = "peak"
    elif text == "no point above a threshold":
        check = "threshold"
    elif text.startswith("fewer than"):
        check = f"{edge} count"
    elif text == "edge points at one frequency":
        check = f"{edge} frequency"
    elif text == "flat edge":
        check = f"{edge} flat"
    elif text == "edge slopes of wrong sign":
        check = "slopes"
    elif text == "crossings out of order":
        check = "order"
    elif text == "noise level not positive":
        check = "noise"
    else:
        raise ValueError(f"unknown reason {reason!r}")
    return code(label, check)


# Reported by the unit only; the model raises an error instead
RATIO_OUT_OF_RANGE = 0x50

# ----------------------------------------------------------------------------
# Assembler
# ----------------------------------------------------------------------------


@dataclass
class Instruction:
    op: str
    guard: int = P_TRUE
    pdst: int = 0
    cond: int = 0
    dst: int = 0
    a: int = 0
    b: int = 0
    imm: int = 0
    delay: int = 1
    label: str = ""

    def encode(self):
        word, shift = 0, 0
        values = dict(op=OPCODES[self.op], guard=self.guard, pdst=self.pdst, cond=self.cond,
                      dst=self.dst, a=self.a, b=self.b, imm=self.imm, delay=self.delay - 1)
        for name, width in FIELDS:
            value = values[name]
            assert 0 <= value < (1 << width), (name, value, self)
            word |= value << shift
            shift += width
        return word

    @staticmethod
    def decode(word):
        values, shift = {}, 0
        for name, width in FIELDS:
            values[name] = (word >> shift) & ((1 << width) - 1)
            shift += width
        values["op"] = NAMES[values["op"]]
        values["delay"] += 1
        return Instruction(**values)


class Assembler:
    def __init__(self):
        self.code = []
        self.registers = {}
        self.free = list(range(REGISTERS))
        self.labels = {}

    # Operands
    def reg(self, name):
        if name not in self.registers:
            if not self.free:
                raise RuntimeError("register file full")
            self.registers[name] = self.free.pop(0)
        return self.registers[name]

    def release(self, *names):
        for name in names:
            if name in self.registers:
                self.free.insert(0, self.registers.pop(name))

    def operand(self, name):
        if name in SPECIAL:
            return SPECIAL[name]
        if name in CONSTANTS:
            return CONSTANT_BASE + CONSTANT_NAMES.index(name)
        return self.reg(name)

    # Instructions
    def emit(self, op, dst=None, a=None, b=None, guard=P_TRUE, **fields):
        instruction = Instruction(op, guard=guard, **fields)
        if dst is not None:
            instruction.dst = self.reg(dst)
        if a is not None:
            instruction.a = self.operand(a)
        if b is not None:
            instruction.b = self.operand(b)
        self.code.append(instruction)
        return instruction

    def op(self, op, dst, a, b="ZERO", guard=P_TRUE):
        return self.emit(op, dst, a, b, guard=guard)

    def mov(self, dst, a):
        return self.emit("ADD", dst, a, "NZERO")

    def cmp(self, pdst, a, cond, b, guard=P_TRUE):
        return self.emit("CMP", None, a, b, guard=guard, pdst=pdst, cond=CONDITIONS[cond])

    def check(self, predicate, reason):
        return self.emit("CHK", guard=predicate, imm=reason)

    def label(self, name):
        self.labels[name] = len(self.code)

    def finish(self):
        for instruction in self.code:
            if instruction.label:
                instruction.imm = self.labels[instruction.label]
        schedule(self.code)
        return self.code


# ----------------------------------------------------------------------------
# Program
# ----------------------------------------------------------------------------


def program():
    asm = Assembler()
    loops = [0]

    def frequency():
        asm.op("MUL", "t_lo", "STEPF", "SPACING")
        asm.op("ADD", "t_lo", "START", "t_lo")
        asm.op("ADD", "f", "t_lo", "POSBIN")

    def point_sum():
        asm.op("ADD", "s", "X", "Y")

    def noise_at(dst, line, frequency_name):
        level, reference, gradient = line
        asm.op("SUB", dst, frequency_name, reference)
        asm.op("MUL", dst, gradient, dst)
        asm.op("ADD", dst, level, dst)

    def excess(dst, line):
        noise_at("t_noise", line, "f")
        asm.op("SUB", dst, "s", "t_noise")

    def loop(body, accumulators, count=False):
        for name, initial in accumulators.items():
            asm.mov(name, initial)
        loops[0] += 1
        name = f"loop{loops[0]}"
        asm.emit("LOOP", imm=int(count))
        asm.label(name)
        asm.emit("LDP")
        body()
        asm.emit("NEXT", label=name)

    def accumulate(dst, value, predicate):
        asm.op("ADD", dst, dst, value, guard=predicate)

    def require(a, cond, b, reason, predicate=2):
        asm.cmp(predicate, a, cond, b)
        asm.check(predicate, reason)

    def noise_line(stage, sums, counts, frequency_sums, names):
        count_left, count_right = counts
        require(count_left, "GE", "C64", code(stage, "left shoulder"))
        require(count_right, "GE", "C64", code(stage, "right shoulder"))
        level, reference, gradient = names
        asm.op("DIV", level, sums[0], count_left)
        asm.op("DIV", "t_right", sums[1], count_right)
        asm.op("DIV", reference, frequency_sums[0], count_left)
        asm.op("DIV", "t_f_right", frequency_sums[1], count_right)
        asm.op("SUB", "t_right", "t_right", level)
        asm.op("SUB", "t_f_right", "t_f_right", reference)
        asm.op("DIV", gradient, "t_right", "t_f_right")
        asm.release("t_right", "t_f_right")
        return names

    def plateau(stage, line, power_sum, frequency_sum, count, dst):
        require(count, "GE", "C64", code(stage, "plateau count"))
        asm.op("DIV", "t_f_mean", frequency_sum, count)
        asm.op("DIV", dst, power_sum, count)
        noise_at("t_noise", line, "t_f_mean")
        asm.op("SUB", dst, dst, "t_noise")
        require(dst, "GT", "ZERO", code(stage, "plateau level"))
        asm.release("t_f_mean", "t_noise")

    def regions():
        asm.op("SUB", "rate", "upper", "lower")
        asm.op("ADD", "centre", "lower", "upper")
        asm.op("MUL", "centre", "centre", "HALF")
        asm.op("MUL", "t_guard", "rate", "GUARD")
        asm.op("SUB", "half_flat", "rate", "width")
        asm.op("MUL", "half_flat", "half_flat", "HALF")
        asm.op("SUB", "half_flat", "half_flat", "t_guard")
        asm.op("ADD", "half_edge", "rate", "width")
        asm.op("MUL", "half_edge", "half_edge", "HALF")
        asm.op("ADD", "half_edge", "half_edge", "t_guard")
        asm.op("MUL", "half_outer", "rate", "SHOULDER")
        asm.op("ADD", "half_outer", "half_edge", "half_outer")

    def region_masks():
        # p2 flat, p4 left shoulder, p5 right shoulder
        asm.op("SUB", "t_d", "f", "centre")
        asm.op("ABS", "t_d", "t_d")
        asm.cmp(2, "t_d", "LE", "half_flat", guard=P_KEEP)
        asm.cmp(3, "t_d", "GE", "half_edge", guard=P_KEEP)
        asm.cmp(3, "t_d", "LE", "half_outer", guard=3)
        asm.cmp(4, "f", "LT", "centre", guard=3)
        asm.cmp(5, "f", "GT", "centre", guard=3)

    def arccos(dst, value):
        asm.op("MAX", "t_c", value, "NEG_ONE")
        asm.op("MIN", "t_c", "t_c", "ONE")
        asm.op("ADD", "t_c", "t_c", "ONE")
        asm.op("MUL", "t_c", "t_c", "C128")
        asm.op("TRUNC", "t_i", "t_c")
        asm.op("MIN", "t_i", "t_i", "C255")
        asm.op("SUB", "t_c", "t_c", "t_i")
        asm.op("ACL", "t_low", "t_i")
        asm.op("ACH", "t_high", "t_i")
        asm.op("SUB", "t_high", "t_high", "t_low")
        asm.op("MUL", "t_high", "t_c", "t_high")
        asm.op("ADD", dst, "t_low", "t_high")

    def theta(line):
        excess("t_y", line)
        asm.op("MUL", "t_y", "t_y", "scale")
        asm.op("SUB", "t_y", "t_y", "ONE")
        arccos("theta", "t_y")

    def edge_masks():
        # p2 lower edge, p3 upper edge
        asm.op("SUB", "t_dl", "f", "lower")
        asm.op("ABS", "t_dl", "t_dl")
        asm.op("SUB", "t_du", "f", "upper")
        asm.op("ABS", "t_du", "t_du")
        asm.cmp(2, "t_dl", "LE", "half_window", guard=P_KEEP)
        asm.cmp(3, "t_du", "LE", "half_window", guard=P_KEEP)

    # Span and exclusion
    def span_body():
        frequency()
        asm.op("MIN", "f_low", "f_low", "f", guard=P_KEEP)
        asm.op("MAX", "f_high", "f_high", "f", guard=P_KEEP)
        accumulate("n_keep", "ONE", P_KEEP)

    loop(span_body, {"f_low": "PINF", "f_high": "NINF", "n_keep": "NZERO"}, count=True)
    asm.check(P_CLEAN, CALIBRATION)
    require("n_keep", "GT", "ZERO", NO_POINTS)

    # First guess, noise line
    asm.op("SUB", "t_span", "f_high", "f_low")
    asm.op("MUL", "t_span", "t_span", "OUTER_BAND")
    asm.op("ADD", "limit_left", "f_low", "t_span")
    asm.op("SUB", "limit_right", "f_high", "t_span")
    asm.release("f_low", "f_high", "n_keep", "t_span")

    def start_noise_body():
        frequency()
        point_sum()
        asm.cmp(2, "f", "LE", "limit_left", guard=P_KEEP)
        asm.cmp(3, "f", "GE", "limit_right", guard=P_KEEP)
        accumulate("n_left", "ONE", 2)
        accumulate("n_right", "ONE", 3)
        accumulate("s_left", "s", 2)
        accumulate("s_right", "s", 3)
        accumulate("f_left", "f", 2)
        accumulate("f_right", "f", 3)

    sums = ("n_left", "n_right", "s_left", "s_right", "f_left", "f_right")
    loop(start_noise_body, {name: "NZERO" for name in sums})
    line = noise_line("start", ("s_left", "s_right"), ("n_left", "n_right"),
                      ("f_left", "f_right"), ("line_level", "line_reference", "line_gradient"))
    asm.release("limit_left", "limit_right")

    # First guess, peak
    def peak_body():
        frequency()
        point_sum()
        excess("t_excess", line)
        asm.op("MAX", "peak", "peak", "t_excess", guard=P_KEEP)

    loop(peak_body, {"peak": "NINF"})
    require("peak", "GT", "ZERO", code("start", "peak"))
    asm.op("MUL", "half_peak", "peak", "HALF")

    def half_peak_body():
        frequency()
        point_sum()
        excess("t_excess", line)
        asm.cmp(2, "t_excess", "GT", "half_peak", guard=P_KEEP)
        asm.op("MIN", "lower", "lower", "f", guard=2)
        asm.op("MAX", "upper", "upper", "f", guard=2)

    loop(half_peak_body, {"lower": "PINF", "upper": "NINF"})
    asm.op("SUB", "rate", "upper", "lower")
    asm.op("ADD", "centre", "lower", "upper")
    asm.op("MUL", "centre", "centre", "HALF")
    asm.op("MUL", "half_core", "rate", "CORE")

    # First guess, core plateau
    def core_body():
        frequency()
        point_sum()
        asm.op("SUB", "t_d", "f", "centre")
        asm.op("ABS", "t_d", "t_d")
        asm.cmp(2, "t_d", "LE", "half_core", guard=P_KEEP)
        accumulate("n_flat", "ONE", 2)
        accumulate("f_flat", "f", 2)
        accumulate("s_flat", "s", 2)

    loop(core_body, {"n_flat": "NZERO", "f_flat": "NZERO", "s_flat": "NZERO"})
    plateau("start", line, "s_flat", "f_flat", "n_flat", "level")
    asm.release("n_flat", "f_flat", "s_flat", "n_left", "n_right", "s_left", "s_right",
                "f_left", "f_right", "t_excess", "t_d")
    asm.op("MUL", "threshold_1", "level", "QUARTER")
    asm.op("MUL", "threshold_2", "level", "HALF")
    asm.op("MUL", "threshold_3", "level", "THREE_QUARTERS")

    # First guess, crossings
    def crossing_body():
        frequency()
        point_sum()
        excess("t_excess", line)
        for index in (1, 2, 3):
            asm.cmp(index + 1, "t_excess", "GT", f"threshold_{index}", guard=P_KEEP)
        for index in (1, 2, 3):
            asm.op("MIN", f"low_{index}", f"low_{index}", "f", guard=index + 1)
            asm.op("MAX", f"high_{index}", f"high_{index}", "f", guard=index + 1)

    initial = {}
    for index in (1, 2, 3):
        initial[f"low_{index}"] = "PINF"
        initial[f"high_{index}"] = "NINF"
    loop(crossing_body, initial)
    for index in (1, 2, 3):
        require(f"low_{index}", "LE", f"high_{index}", code("start", "threshold"))
    asm.op("SUB", "width", "low_3", "low_1")
    asm.op("SUB", "t_width", "high_1", "high_3")
    asm.op("ADD", "width", "width", "t_width")
    asm.op("MUL", "width", "width", "ONE_HALF")
    asm.op("MUL", "t_width", "SPACING", "TWO")
    asm.op("MAX", "width", "width", "t_width")
    asm.mov("lower", "low_2")
    asm.mov("upper", "high_2")
    asm.release("threshold_1", "threshold_2", "threshold_3", "low_1", "low_2", "low_3",
                "high_1", "high_2", "high_3", "half_core", "half_peak", "peak")

    # Iterations
    def region_body():
        frequency()
        point_sum()
        region_masks()
        accumulate("n_flat", "ONE", 2)
        accumulate("n_left", "ONE", 4)
        accumulate("n_right", "ONE", 5)
        accumulate("f_flat", "f", 2)
        accumulate("f_left", "f", 4)
        accumulate("f_right", "f", 5)
        accumulate("s_flat", "s", 2)
        accumulate("s_left", "s", 4)
        accumulate("s_right", "s", 5)

    region_sums = ("n_flat", "n_left", "n_right", "f_flat", "f_left", "f_right",
                   "s_flat", "s_left", "s_right")

    for number in (1, 2, 3):
        stage = f"iteration {number}"
        regions()
        loop(region_body, {name: "NZERO" for name in region_sums})
        noise_line(stage, ("s_left", "s_right"), ("n_left", "n_right"), ("f_left", "f_right"), line)
        plateau(stage, line, "s_flat", "f_flat", "n_flat", "level")
        asm.release(*region_sums)
        asm.op("DIV", "scale", "TWO", "level")
        asm.op("MUL", "half_window", "width", "EDGE_WINDOW")
        asm.op("MAX", "half_window", "half_window", "SPACING")

        def edge_sum_body():
            frequency()
            point_sum()
            edge_masks()
            theta(line)
            for side, predicate in (("lo", 2), ("hi", 3)):
                accumulate(f"n_{side}", "ONE", predicate)
                accumulate(f"f_{side}", "f", predicate)
                accumulate(f"theta_{side}", "theta", predicate)

        edge_sums = ("n_lo", "f_lo", "theta_lo", "n_hi", "f_hi", "theta_hi")
        loop(edge_sum_body, {name: "NZERO" for name in edge_sums})
        require("n_lo", "GE", "C16", code(stage, "lower count"))
        for side in ("lo", "hi"):
            asm.op("DIV", f"f_mean_{side}", f"f_{side}", f"n_{side}")
            asm.op("DIV", f"theta_mean_{side}", f"theta_{side}", f"n_{side}")

        def edge_moment_body():
            frequency()
            point_sum()
            edge_masks()
            theta(line)
            for side, predicate in (("lo", 2), ("hi", 3)):
                asm.op("SUB", "t_dx", "f", f"f_mean_{side}")
                asm.op("SUB", "t_dt", "theta", f"theta_mean_{side}")
                asm.op("MUL", "t_dt", "t_dx", "t_dt")
                asm.op("MUL", "t_dx", "t_dx", "t_dx")
                accumulate(f"sxx_{side}", "t_dx", predicate)
                accumulate(f"sxy_{side}", "t_dt", predicate)

        moments = ("sxx_lo", "sxy_lo", "sxx_hi", "sxy_hi")
        loop(edge_moment_body, {name: "NZERO" for name in moments})

        for side, name in (("lo", "lower"), ("hi", "upper")):
            if side == "hi":
                require("n_hi", "GE", "C16", code(stage, "upper count"))
            require(f"sxx_{side}", "GT", "ZERO", code(stage, f"{name} frequency"))
            asm.op("DIV", f"slope_{side}", f"sxy_{side}", f"sxx_{side}")
            require(f"slope_{side}", "NE", "ZERO", code(stage, f"{name} flat"))
            asm.op("SUB", f"crossing_{side}", "HALF_PI", f"theta_mean_{side}")
            asm.op("DIV", f"crossing_{side}", f"crossing_{side}", f"slope_{side}")
            asm.op("ADD", f"crossing_{side}", f"f_mean_{side}", f"crossing_{side}")
        asm.cmp(2, "slope_lo", "LT", "ZERO")
        asm.cmp(2, "slope_hi", "GT", "ZERO", guard=2)
        asm.check(2, code(stage, "slopes"))
        require("crossing_hi", "GT", "crossing_lo", code(stage, "order"))
        asm.op("SUB", "t_width", "ZERO", "slope_lo")
        asm.op("DIV", "t_width", "PI", "t_width")
        asm.op("DIV", "width", "PI", "slope_hi")
        asm.op("ADD", "width", "t_width", "width")
        asm.op("MUL", "width", "width", "HALF")
        asm.mov("lower", "crossing_lo")
        asm.mov("upper", "crossing_hi")
        asm.release("scale", "half_window", "theta_mean_lo", "theta_mean_hi", "f_mean_lo",
                    "f_mean_hi", "sxx_lo", "sxy_lo", "sxx_hi", "sxy_hi", "slope_lo",
                    "slope_hi", "crossing_lo", "crossing_hi", "n_lo", "n_hi", "f_lo", "f_hi",
                    "theta_lo", "theta_hi", "t_dx", "t_dt", "theta", "t_c", "t_i", "t_low",
                    "t_high", "t_y", "t_dl", "t_du")

    # Closing levels
    regions()

    def final_body():
        frequency()
        point_sum()
        region_masks()
        for side, predicate in (("flat", 2), ("left", 4), ("right", 5)):
            accumulate(f"n_{side}", "ONE", predicate)
            accumulate(f"f_{side}", "f", predicate)
            accumulate(f"s_{side}", "s", predicate)
            accumulate(f"x_{side}", "X", predicate)
            accumulate(f"y_{side}", "Y", predicate)

    final_sums = [f"{kind}_{side}" for side in ("flat", "left", "right")
                  for kind in ("n", "f", "s", "x", "y")]
    loop(final_body, {name: "NZERO" for name in final_sums})
    noise_line("final", ("s_left", "s_right"), ("n_left", "n_right"), ("f_left", "f_right"), line)
    plateau("final", line, "s_flat", "f_flat", "n_flat", "level")
    for pol in ("x", "y"):
        stage = f"final {pol}"
        pol_line = (f"line_level_{pol}", f"line_reference_{pol}", f"line_gradient_{pol}")
        noise_line(stage, (f"{pol}_left", f"{pol}_right"), ("n_left", "n_right"),
                   ("f_left", "f_right"), pol_line)
        plateau(stage, pol_line, f"{pol}_flat", "f_flat", "n_flat", f"level_{pol}")

    asm.op("SUB", "rate", "upper", "lower")
    asm.op("ADD", "centre", "lower", "upper")
    asm.op("MUL", "centre", "centre", "HALF")
    noise_at("noise", line, "centre")
    require("noise", "GT", "ZERO", code("final", "noise"))
    asm.op("MUL", "t_ratio", "level", "rate")
    asm.op("MUL", "t_denominator", "noise", "REFERENCE_BANDWIDTH")
    asm.op("DIV", "t_ratio", "t_ratio", "t_denominator")
    asm.cmp(2, "t_ratio", "GE", "TINY")
    asm.cmp(2, "t_ratio", "LE", "HUGE", guard=2)
    asm.check(2, code("final", "ratio"))

    # log2 and results
    def decibels(dst, ratio):
        asm.op("LGE", "t_exponent", ratio)
        asm.op("LGT", "t_fraction", ratio)
        asm.op("LGL", "t_low", ratio)
        asm.op("LGH", "t_high", ratio)
        asm.op("SUB", "t_high", "t_high", "t_low")
        asm.op("MUL", "t_high", "t_fraction", "t_high")
        asm.op("ADD", "t_low", "t_low", "t_high")
        asm.op("ADD", "t_low", "t_exponent", "t_low")
        asm.op("MUL", dst, "t_low", "DB_PER_OCTAVE")

    decibels("osnr", "t_ratio")
    asm.op("DIV", "roll_off", "width", "rate")
    asm.op("MUL", "power_x", "level_x", "rate")
    asm.op("MUL", "power_x", "power_x", "PER_BIN")
    asm.op("MUL", "power_y", "level_y", "rate")
    asm.op("MUL", "power_y", "power_y", "PER_BIN")
    asm.op("MUL", "noise_density", "noise", "PER_BIN")
    for word, name in enumerate(("osnr", "rate", "roll_off", "centre", "power_x", "power_y",
                                 "noise_density"), start=4):
        asm.emit("OUT", a=name, imm=word)

    # Power imbalance, X over Y
    asm.op("DIV", "t_balance", "level_x", "level_y")
    decibels("imbalance", "t_balance")
    asm.emit("OUT", a="imbalance", imm=12)
    asm.emit("END")
    return asm.finish()


# ----------------------------------------------------------------------------
# Arithmetic of the datapath
# ----------------------------------------------------------------------------

def bits(value):
    return int(np.asarray(value, dtype=np.float32).view(np.uint32))


def value(word):
    return np.asarray(word & 0xFFFFFFFF, dtype=np.uint32).view(np.float32)[()]


def _canonical(array):
    array = np.asarray(array, dtype=np.float32)
    word = array.view(np.uint32).copy()
    word[np.isnan(array)] = QUIET_NAN
    return word.view(np.float32)


def _flush(array):
    # Subnormal operands of the multiplier and divider count as zero
    array = np.asarray(array, dtype=np.float32)
    word = array.view(np.uint32)
    subnormal = ((word >> 23) & 0xFF) == 0
    return np.where(subnormal, (word & 0x80000000).view(np.float32), array).astype(np.float32)


def _round_product(a, b, divide):
    """Multiply or divide rounded to nearest even, with an unbounded exponent
    and subnormal results flushed to signed zero."""
    a = np.atleast_1d(_flush(a))
    b = np.atleast_1d(_flush(b))
    a, b = np.broadcast_arrays(a, b)
    with np.errstate(all="ignore"):
        exact = (a / b) if divide else (a * b)
    result = np.asarray(exact, dtype=np.float32).copy()
    word_a = a.view(np.uint32).astype(np.int64)
    word_b = b.view(np.uint32).astype(np.int64)
    exponent_a = (word_a >> 23) & 0xFF
    exponent_b = (word_b >> 23) & 0xFF
    finite = (exponent_a != 0) & (exponent_a != 255) & (exponent_b != 0) & (exponent_b != 255)
    sign = ((word_a ^ word_b) >> 31) & 1
    for index in np.nonzero(finite)[0]:
        mantissa_a = int(word_a[index] & 0x7FFFFF) | 0x800000
        mantissa_b = int(word_b[index] & 0x7FFFFF) | 0x800000
        if divide:
            exponent = int(exponent_a[index]) - int(exponent_b[index]) + 127
            numerator = mantissa_a << 26
            quotient, remainder = divmod(numerator, mantissa_b)
            if quotient < (1 << 26):
                quotient, remainder = divmod(numerator << 1, mantissa_b)
                exponent -= 1
            # quotient has 27 bits: 24 kept, guard, round, and a sticky
            sticky = int(remainder != 0) | (quotient & 1)
            kept, guard_bit = quotient >> 3, (quotient >> 2) & 1
            sticky |= (quotient >> 1) & 1
        else:
            product = mantissa_a * mantissa_b
            exponent = int(exponent_a[index]) + int(exponent_b[index]) - 127
            if product >> 47:
                exponent += 1
                kept, guard_bit, sticky = product >> 24, (product >> 23) & 1, int((product & 0x7FFFFF) != 0)
            else:
                kept, guard_bit, sticky = product >> 23, (product >> 22) & 1, int((product & 0x3FFFFF) != 0)
        if guard_bit and (sticky or (kept & 1)):
            kept += 1
            if kept >> 24:
                kept >>= 1
                exponent += 1
        if exponent <= 0:
            word = int(sign[index]) << 31
        elif exponent >= 255:
            word = (int(sign[index]) << 31) | 0x7F800000
        else:
            word = (int(sign[index]) << 31) | (exponent << 23) | (kept & 0x7FFFFF)
        result.view(np.uint32)[index] = word
    return _canonical(result)


def multiply(a, b):
    a = np.asarray(a, dtype=np.float32)
    b = np.asarray(b, dtype=np.float32)
    shape = np.broadcast(a, b).shape
    # Fast path: normal products of normal operands agree with numpy
    with np.errstate(all="ignore"):
        exact = np.asarray(a * b, dtype=np.float32)
    aa, bb = np.broadcast_arrays(a, b)
    magnitude = np.abs(exact)
    ordinary = (np.abs(aa) >= TINY) & (np.abs(bb) >= TINY) & (magnitude >= TINY) & np.isfinite(magnitude)
    result = _canonical(exact).reshape(shape)
    if not np.all(ordinary):
        odd = ~np.broadcast_to(ordinary, shape)
        fixed = _round_product(np.broadcast_to(aa, shape)[odd], np.broadcast_to(bb, shape)[odd], False)
        result = result.copy()
        result[odd] = fixed
    return result


def divide(a, b):
    return _round_product(a, b, True).reshape(np.broadcast(np.asarray(a), np.asarray(b)).shape)


def add(a, b):
    with np.errstate(all="ignore"):
        return _canonical(np.asarray(a, dtype=np.float32) + np.asarray(b, dtype=np.float32))


def subtract(a, b):
    with np.errstate(all="ignore"):
        return _canonical(np.asarray(a, dtype=np.float32) - np.asarray(b, dtype=np.float32))


def minimum(a, b):
    a, b = np.broadcast_arrays(np.asarray(a, np.float32), np.asarray(b, np.float32))
    nan = np.isnan(a) | np.isnan(b)
    return _canonical(np.where(nan, np.float32(np.nan), np.where(b < a, b, a)))


def maximum(a, b):
    a, b = np.broadcast_arrays(np.asarray(a, np.float32), np.asarray(b, np.float32))
    nan = np.isnan(a) | np.isnan(b)
    return _canonical(np.where(nan, np.float32(np.nan), np.where(b > a, b, a)))


def absolute(a):
    word = np.asarray(a, dtype=np.float32).view(np.uint32) & np.uint32(0x7FFFFFFF)
    return _canonical(word.view(np.float32))


def truncate(a):
    a = np.asarray(a, dtype=np.float32)
    with np.errstate(all="ignore"):
        return _canonical(np.where(np.isfinite(a), np.trunc(a), a).astype(np.float32))


def table_index(a):
    # Integer part of a float in [0, 256), as the table address decoder takes it
    word = np.asarray(a, dtype=np.float32).view(np.uint32).astype(np.int64)
    exponent = (word >> 23) & 0xFF
    mantissa = (word & 0x7FFFFF) | 0x800000
    shift = np.clip(150 - exponent, 16, 23)
    index = np.where(exponent < 127, 0, np.where(exponent > 134, 255, mantissa >> shift))
    return (index & 0xFF).astype(np.int64)


def arccos_low(a):
    return ARCCOS_TABLE[table_index(a)]


def arccos_high(a):
    return ARCCOS_TABLE[table_index(a) + 1]


def _log_fields(a):
    word = np.asarray(a, dtype=np.float32).view(np.uint32).astype(np.int64)
    return (word >> 23) & 0xFF, word & 0x7FFFFF


def log_exponent(a):
    exponent, _ = _log_fields(a)
    return (exponent - 127).astype(np.float32)


def log_fraction(a):
    _, fraction = _log_fields(a)
    return ((fraction & 0x1FFFF).astype(np.float32) * F(2.0 ** -17)).astype(np.float32)


def log_low(a):
    _, fraction = _log_fields(a)
    return LOG2_TABLE[fraction >> 17]


def log_high(a):
    _, fraction = _log_fields(a)
    return LOG2_TABLE[(fraction >> 17) + 1]


def compare(a, cond, b):
    a = np.asarray(a, dtype=np.float32)
    b = np.asarray(b, dtype=np.float32)
    return {0: a < b, 1: a <= b, 2: a > b, 3: a >= b, 4: a == b, 5: a != b}[cond]


UNARY = {"ABS": absolute, "TRUNC": truncate, "ACL": arccos_low, "ACH": arccos_high,
         "LGE": log_exponent, "LGT": log_fraction, "LGL": log_low, "LGH": log_high}
BINARY = {"ADD": add, "SUB": subtract, "MUL": multiply, "DIV": divide,
          "MIN": minimum, "MAX": maximum}

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------


@dataclass
class MachineResult:
    words: list
    cycles: int
    reason: int
    valid: bool


def point_values(steps, count):
    step = np.repeat(np.arange(steps), count).astype(np.float32)
    position = np.tile(np.arange(count) - count // 2, steps) * 15
    return step, (position.astype(np.float32) * F(2.0 ** -7)).astype(np.float32)


class Machine:
    """Runs the microcode words on one sweep. A loop body is run for all
    points at once, with the loop-carried registers reduced in point order."""

    def __init__(self, words=None):
        self.code = [Instruction.decode(word) for word in (words or rom_words())]
        self.constants = [F(CONSTANTS[name]) for name in CONSTANT_NAMES]

    def read(self, operand):
        if operand < CONSTANT_BASE:
            return self.registers[operand]
        if operand < CONSTANT_BASE + 32:
            return self.constants[operand - CONSTANT_BASE] if operand - CONSTANT_BASE < len(self.constants) else F(0)
        return self.special.get(operand, F(0))

    def execute(self, instruction, carried):
        op = instruction.op
        guard = self.predicates[instruction.guard]
        if op == "CMP":
            result = np.asarray(guard) & compare(self.read(instruction.a), instruction.cond,
                                                 self.read(instruction.b))
            self.predicates[instruction.pdst] = result
            return
        if op in UNARY:
            result = UNARY[op](self.read(instruction.a))
        else:
            a = self.read(instruction.a)
            b = self.read(instruction.b)
            if instruction.dst in carried and instruction.a == instruction.dst:
                self.registers[instruction.dst] = self.reduce(op, a, b, guard)
                return
            result = BINARY[op](a, b)
        old = self.registers[instruction.dst]
        self.registers[instruction.dst] = np.where(guard, result, old).astype(np.float32) \
            if np.ndim(guard) or np.ndim(result) else (result if guard else old)

    @staticmethod
    def reduce(op, initial, values, guard):
        values = np.broadcast_to(np.asarray(values, dtype=np.float32), np.shape(guard))
        chosen = values[np.asarray(guard, dtype=bool)]
        if chosen.size == 0:
            return initial
        if op == "ADD":
            return _canonical(np.cumsum(np.concatenate(([initial], chosen)).astype(np.float32),
                                        dtype=np.float32)[-1:])[0]
        if op == "MIN":
            return _reduce(minimum, initial, chosen)
        if op == "MAX":
            return _reduce(maximum, initial, chosen)
        raise ValueError(f"{op} cannot carry a register across points")

    def loop_carried(self, start, end):
        written, carried = set(), set()
        for instruction in self.code[start:end]:
            if instruction.op in BINARY or instruction.op in UNARY:
                reads = {instruction.a} | ({instruction.b} if instruction.op in BINARY else set())
                for operand in reads:
                    if operand < REGISTERS and operand not in written and any(
                            later.dst == operand and (later.op in BINARY or later.op in UNARY)
                            for later in self.code[start:end]):
                        carried.add(operand)
                written.add(instruction.dst)
        for instruction in self.code[start:end]:
            if instruction.dst in carried and (instruction.op in BINARY or instruction.op in UNARY):
                assert instruction.op in ("ADD", "MIN", "MAX") and instruction.a == instruction.dst, \
                    f"register {instruction.dst} carried through {instruction.op}"
        return carried

    def run(self, power, flags, start, spacing, steps, count, slot=0, sweep=0):
        power = np.asarray(power, dtype=np.float32)
        flags = np.asarray(flags, dtype=np.int64)
        points = steps * count
        self.registers = [F(0)] * REGISTERS
        self.predicates = [True] * 8
        self.special = {SPECIAL["START"]: F(start), SPECIAL["SPACING"]: F(spacing)}
        words = [0] * RESULT_WORDS
        step_value, position_value = point_values(steps, count)
        either = flags[0, :points] | flags[1, :points]
        keep = (either & fm.FLAG_BAD) == 0
        excluded = overflow = 0
        calibration = False
        cycles = START_CYCLES
        pc = 0
        reason = None
        while True:
            instruction = self.code[pc]
            op = instruction.op
            if op == "LOOP":
                body_start = pc + 1
                body_end = next(index for index in range(body_start, len(self.code))
                                if self.code[index].op == "NEXT")
                carried = self.loop_carried(body_start + 1, body_end)
                self.special[SPECIAL["X"]] = power[0, :points]
                self.special[SPECIAL["Y"]] = power[1, :points]
                self.special[SPECIAL["STEPF"]] = step_value
                self.special[SPECIAL["POSBIN"]] = position_value
                self.predicates[P_KEEP] = keep
                if instruction.imm & 1:
                    excluded = int(points - np.count_nonzero(keep))
                    overflow = int(np.count_nonzero((either & fm.FLAG_OVERFLOW)[keep]))
                    calibration = bool(np.any(either & fm.FLAG_CALIBRATION))
                for body in self.code[body_start + 1:body_end]:
                    self.execute(body, carried)
                # Per-point values are dead after the loop; keep the scalars
                for index in range(REGISTERS):
                    if np.ndim(self.registers[index]):
                        self.registers[index] = F(self.registers[index][-1])
                for index in range(8):
                    if np.ndim(self.predicates[index]):
                        self.predicates[index] = bool(self.predicates[index][-1])
                self.predicates[P_CLEAN] = not calibration
                cycles += instruction.delay + loop_cycles(self.code, body_start, body_end, points)
                pc = body_end + 1
                continue
            cycles += instruction.delay
            if op == "CHK":
                if not self.predicates[instruction.guard]:
                    reason = instruction.imm
                    break
            elif op == "OUT":
                words[instruction.imm] = bits(self.read(instruction.a))
            elif op == "END":
                reason = 0
                break
            elif op in ("NOP",):
                pass
            else:
                self.execute(instruction, set())
            pc += 1
        valid = reason == 0
        if reason == CALIBRATION:
            excluded = overflow = 0
        if not valid:
            for word in FLOAT_WORDS:
                words[word] = QUIET_NAN
        cycles += FINISH_CYCLES
        words[0] = (slot & 0xF) << 24 | int(valid) << 16 | (sweep & 0xFFFF)
        words[1] = reason
        words[2] = excluded
        words[3] = overflow
        words[11] = cycles
        return MachineResult(words, cycles, reason, valid)


def _reduce(function, initial, values):
    # min and max are exact, so folding the extreme in one step equals the
    # point-by-point fold apart from the sign of equal zeros
    extreme = np.min(values) if function is minimum else np.max(values)
    return F(function(F(initial), F(extreme))[()])


# ----------------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------------


def _reads(instruction):
    """Registers ('r', n), predicates ('p', n) and point values ('s', 0) an
    instruction reads at issue."""
    op = instruction.op
    operands = []
    if op in BINARY or op == "CMP":
        operands = [instruction.a, instruction.b]
    elif op in UNARY or op == "OUT":
        operands = [instruction.a]
    reads = []
    for operand in operands:
        if operand < REGISTERS:
            reads.append(("r", operand))
        elif operand >= SPECIAL["X"]:
            reads.append(("s", 0))
    if op in BINARY or op in UNARY or op in ("CMP", "CHK"):
        if instruction.guard == P_KEEP:
            reads.append(("s", 0))
        elif instruction.guard not in (P_TRUE, P_CLEAN):
            reads.append(("p", instruction.guard))
    return reads


def _writes(instruction):
    op = instruction.op
    if op == "DIV":
        return [("r", instruction.dst)], DIVIDE_CYCLES
    if op in BINARY or op in UNARY:
        return [("r", instruction.dst)], LATENCY
    if op == "CMP":
        return [("p", instruction.pdst)], LATENCY
    if op == "LDP":
        return [("s", 0)], 1
    return [], 1


def _path(code):
    """Program counters in issue order, each loop body run three times, with
    a flag for the instructions that follow a taken NEXT."""
    path, pc = [], 0
    while True:
        instruction = code[pc]
        path.append((pc, False))
        if instruction.op == "END":
            return path
        if instruction.op == "NEXT":
            body = list(range(instruction.imm, pc + 1))
            for _ in range(2):
                path += [(body[0], True)] + [(index, False) for index in body[1:]]
        pc += 1


def schedule(code):
    """Sets each instruction's issue delay, the cycles after the previous
    issue, so that every operand is written before it is read. The
    sequencer has no scoreboard; an LDP waiting for its words only delays
    what follows, which keeps every distance."""
    path = _path(code)
    for instruction in code:
        instruction.delay = 1
    changed = True
    while changed:
        changed = False
        ready, time = {}, 0
        for pc, after_branch in path:
            instruction = code[pc]
            loaded = time + 1 if after_branch else time
            need = max([1] + [ready.get(source, 0) - loaded for source in _reads(instruction)])
            if need > instruction.delay:
                instruction.delay = need
                changed = True
            time = loaded + instruction.delay
            targets, latency = _writes(instruction)
            for target in targets:
                ready[target] = time + latency
        # Nothing issues while the divider runs
        for index, (pc, after_branch) in enumerate(path[:-1]):
            if code[pc].op == "DIV":
                following = code[path[index + 1][0]]
                if following.delay < DIVIDE_CYCLES:
                    following.delay = DIVIDE_CYCLES
                    changed = True
    for instruction in code:
        if not 1 <= instruction.delay <= 32:
            raise RuntimeError(f"delay {instruction.delay} does not fit its field")
    return code


def schedule_violations(code):
    """Reads that the issue delays of a program let happen before their
    operand is written, as (program counter, operand) pairs."""
    violations = []
    ready, time, divide_end = {}, 0, 0
    for pc, after_branch in _path(code):
        instruction = code[pc]
        time = (time + 1 if after_branch else time) + instruction.delay
        for source in _reads(instruction):
            if ready.get(source, 0) > time:
                violations.append((pc, source))
        if time < divide_end:
            violations.append((pc, ("div", 0)))
        targets, latency = _writes(instruction)
        for target in targets:
            ready[target] = time + latency
        if instruction.op == "DIV":
            divide_end = time + DIVIDE_CYCLES
    return violations


def loop_cycles(code, body_start, body_end, points):
    """Cycles from the LOOP issue to the issue of the final NEXT."""
    body = sum(code[index].delay for index in range(body_start, body_end + 1))
    return points * body + (points - 1)


# ----------------------------------------------------------------------------
# ROM images
# ----------------------------------------------------------------------------

def rom_words():
    return [instruction.encode() for instruction in program()]


def constant_words():
    return [bits(CONSTANTS[name]) for name in CONSTANT_NAMES]


def run_sweep(sweep, slot=0, number=0):
    return Machine().run(sweep.power, sweep.flags, sweep.start, sweep.spacing,
                         sweep.steps, sweep.count, slot, number)
