# ============================================================================
# fit_model.py  Float32 channel fit of a stored sweep
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from model.fit_tables import arccos_lookup, log2_lookup

F = np.float32

# Flag bits of a stored point
FLAG_BAD = 0x1
FLAG_OVERFLOW = 0x2
FLAG_CALIBRATION = 0x4
FLAG_PARITY = 0x8

# Fixed values
BIN = F(0.1171875)                 # MHz, point spacing inside a step
PER_BIN = F(8.5333333)             # 1 / BIN
REFERENCE_BANDWIDTH = F(12500.0)   # MHz, 0.1 nm
DB_PER_OCTAVE = F(3.0103)          # 10 log10(2)
PI = F(3.1415927)
HALF_PI = F(1.5707964)

# Frozen fit constants
ITERATIONS = 3
OUTER_BAND = F(0.1)                # first noise guess, fraction of the sweep span
CORE = F(0.2)                      # first plateau half width, fraction of Rs
LEVELS = (F(0.25), F(0.5), F(0.75))
EDGE_WINDOW = F(0.29516724)        # arcsin(0.8) / pi, model y from 0.1 to 0.9
GUARD = F(0.05)                    # region guard, fraction of Rs
SHOULDER = F(0.5)                  # shoulder width, fraction of Rs
MIN_SHOULDER = 64
MIN_PLATEAU = 64
MIN_EDGE = 16


@dataclass
class Sweep:
    power: np.ndarray     # float32 [2, steps * count], X then Y
    flags: np.ndarray     # uint8 [2, steps * count]
    start: np.float32     # MHz, LO of step 0 from the slot centre
    spacing: np.float32   # MHz, LO step
    steps: int
    count: int


@dataclass
class FitResult:
    valid: bool
    reason: str
    excluded: int
    overflow: int
    osnr: np.float32 = F(np.nan)            # dB in 12.5 GHz
    symbol_rate: np.float32 = F(np.nan)     # MHz
    roll_off: np.float32 = F(np.nan)
    offset: np.float32 = F(np.nan)          # MHz from the slot centre
    power_x: np.float32 = F(np.nan)         # point units
    power_y: np.float32 = F(np.nan)
    noise_density: np.float32 = F(np.nan)   # point units per MHz, both polarizations
    imbalance: np.float32 = F(np.nan)       # dB, X over Y
    trace: list = field(default_factory=list, repr=False)


class _Invalid(Exception):
    pass


def _sum(values):
    # Accumulate in point order, one float32 add per point, as the datapath does.
    # numpy.sum is avoided because its pairwise order differs.
    if values.size == 0:
        return F(0)
    return np.cumsum(values, dtype=np.float32)[-1]


def _mean(values):
    return _sum(values) / F(values.size)


def point_frequencies(sweep):
    step = np.arange(sweep.steps, dtype=np.float32)
    position = np.arange(sweep.count, dtype=np.float32) - F(sweep.count // 2)
    lo = F(sweep.start) + step * F(sweep.spacing)
    return (lo[:, None] + position[None, :] * BIN).reshape(-1)


class _Fit:
    def __init__(self, sweep, trace):
        self.trace = trace
        self.spacing = F(sweep.spacing)

        # Exclusion
        flags = np.asarray(sweep.flags)
        power = np.asarray(sweep.power)
        if power.dtype != np.float32:
            raise TypeError("sweep power must be float32")
        if np.any(flags & FLAG_CALIBRATION):
            raise _Invalid("sweep holds calibration data")
        keep = ((flags[0] | flags[1]) & FLAG_BAD) == 0
        self.excluded = int(keep.size - np.count_nonzero(keep))
        self.overflow = int(np.count_nonzero(((flags[0] | flags[1]) & FLAG_OVERFLOW)[keep]))

        self.f = point_frequencies(sweep)[keep]
        self.x = power[0][keep]
        self.y = power[1][keep]
        self.s = self.x + self.y

    def note(self, label, value):
        self.trace.append((label, value))

    # Noise line
    def noise_line(self, power, left, right, label):
        for side, mask in (("left", left), ("right", right)):
            if np.count_nonzero(mask) < MIN_SHOULDER:
                raise _Invalid(f"{label}: {side} shoulder has fewer than {MIN_SHOULDER} points")
        level_left = _mean(power[left])
        level_right = _mean(power[right])
        f_left = _mean(self.f[left])
        f_right = _mean(self.f[right])
        gradient = (level_right - level_left) / (f_right - f_left)
        self.note(f"{label} noise", (level_left, f_left, level_right, f_right, gradient))
        return level_left, f_left, gradient

    @staticmethod
    def noise_at(line, f):
        level, f_ref, gradient = line
        return level + gradient * (f - f_ref)

    def plateau(self, power, line, mask, label):
        if np.count_nonzero(mask) < MIN_PLATEAU:
            raise _Invalid(f"{label}: plateau has fewer than {MIN_PLATEAU} points")
        f_mean = _mean(self.f[mask])
        level = _mean(power[mask]) - self.noise_at(line, f_mean)
        self.note(f"{label} plateau", (f_mean, level))
        if not level > F(0):
            raise _Invalid(f"{label}: plateau not above noise")
        return level

    # First guess
    def start(self):
        f, s = self.f, self.s
        if f.size == 0:
            raise _Invalid("no usable points")
        f_low = f.min()
        f_high = f.max()
        band = (f_high - f_low) * OUTER_BAND
        self.note("start span", (f_low, f_high, band))
        left = f <= f_low + band
        right = f >= f_high - band
        line = self.noise_line(s, left, right, "start")

        excess = s - self.noise_at(line, f)
        peak = excess.max()
        if not peak > F(0):
            raise _Invalid("start: no point above the noise")
        half_peak = peak * F(0.5)
        above = excess > half_peak
        lower = f[above].min()
        upper = f[above].max()
        rate = upper - lower
        centre = (lower + upper) * F(0.5)
        half_core = rate * CORE
        self.note("start peak", (peak, half_peak, lower, upper, rate, centre, half_core))
        core = np.abs(f - centre) <= half_core
        level = self.plateau(s, line, core, "start")

        crossings = []
        for fraction in LEVELS:
            threshold = level * fraction
            self.note("start threshold", threshold)
            above = excess > threshold
            if not np.any(above):
                raise _Invalid("start: no point above a threshold")
            crossings.append((f[above].min(), f[above].max()))
        self.note("start crossings", tuple(crossings))
        (low_25, high_25), (lower, upper), (low_75, high_75) = crossings
        # Between the 25 % and 75 % points theta moves by pi/3.
        width = ((low_75 - low_25) + (high_25 - high_75)) * F(1.5)
        width = np.maximum(width, self.spacing * F(2))
        self.note("start edges", (lower, upper, width))
        return lower, upper, width

    # Regions of the current model
    def regions(self, lower, upper, width):
        rate = upper - lower
        centre = (lower + upper) * F(0.5)
        guard = rate * GUARD
        half_flat = (rate - width) * F(0.5) - guard
        half_edge = (rate + width) * F(0.5) + guard
        half_outer = half_edge + rate * SHOULDER
        self.note("regions", (rate, centre, guard, half_flat, half_edge, half_outer))
        distance = np.abs(self.f - centre)
        flat = distance <= half_flat
        shoulder = (distance >= half_edge) & (distance <= half_outer)
        left = shoulder & (self.f < centre)
        right = shoulder & (self.f > centre)
        return flat, left, right

    # One edge
    def edge(self, line, scale, crossing, half_window, label):
        f = self.f
        mask = np.abs(f - crossing) <= half_window
        n = np.count_nonzero(mask)
        if n < MIN_EDGE:
            raise _Invalid(f"{label}: fewer than {MIN_EDGE} edge points")
        f_edge = f[mask]
        y2 = (self.s[mask] - self.noise_at(line, f_edge)) * scale - F(1)
        theta = arccos_lookup(y2)
        self.note(f"{label} points", (y2, theta))

        f_mean = _mean(f_edge)
        theta_mean = _mean(theta)
        dx = f_edge - f_mean
        sxx = _sum(dx * dx)
        sxy = _sum(dx * (theta - theta_mean))
        if not sxx > F(0):
            raise _Invalid(f"{label}: edge points at one frequency")
        slope = sxy / sxx
        if slope == F(0):
            raise _Invalid(f"{label}: flat edge")
        new_crossing = f_mean + (HALF_PI - theta_mean) / slope
        self.note(label, (n, f_mean, theta_mean, sxx, sxy, slope, new_crossing))
        return slope, new_crossing

    def iterate(self, lower, upper, width, number):
        label = f"iteration {number}"
        flat, left, right = self.regions(lower, upper, width)
        line = self.noise_line(self.s, left, right, label)
        level = self.plateau(self.s, line, flat, label)
        scale = F(2) / level
        half_window = np.maximum(width * EDGE_WINDOW, self.spacing)
        self.note(f"{label} window", (scale, half_window))

        slope_low, lower = self.edge(line, scale, lower, half_window, f"{label} lower edge")
        slope_high, upper = self.edge(line, scale, upper, half_window, f"{label} upper edge")
        if not (slope_low < F(0) and slope_high > F(0)):
            raise _Invalid(f"{label}: edge slopes of wrong sign")
        if not upper > lower:
            raise _Invalid(f"{label}: crossings out of order")
        width = (PI / (F(0) - slope_low) + PI / slope_high) * F(0.5)
        self.note(f"{label} edges", (lower, upper, width))
        return lower, upper, width

    # Closing levels
    def finish(self, lower, upper, width):
        flat, left, right = self.regions(lower, upper, width)
        line = self.noise_line(self.s, left, right, "final")
        level = self.plateau(self.s, line, flat, "final")
        levels = []
        for name, power in (("x", self.x), ("y", self.y)):
            pol_line = self.noise_line(power, left, right, f"final {name}")
            levels.append(self.plateau(power, pol_line, flat, f"final {name}"))

        rate = upper - lower
        centre = (lower + upper) * F(0.5)
        noise = self.noise_at(line, centre)
        self.note("final noise", (rate, centre, noise))
        if not noise > F(0):
            raise _Invalid("final: noise level not positive")
        ratio = (level * rate) / (noise * REFERENCE_BANDWIDTH)
        osnr = F(log2_lookup(ratio)) * DB_PER_OCTAVE
        self.note("final ratio", (ratio, osnr))

        # Power imbalance, X over Y
        balance = levels[0] / levels[1]
        imbalance = F(log2_lookup(balance)) * DB_PER_OCTAVE
        self.note("final imbalance", (balance, imbalance))

        result = dict(
            osnr=osnr,
            symbol_rate=rate,
            roll_off=width / rate,
            offset=centre,
            power_x=levels[0] * rate * PER_BIN,
            power_y=levels[1] * rate * PER_BIN,
            noise_density=noise * PER_BIN,
            imbalance=imbalance,
        )
        self.note("final", tuple(result.values()))
        return result


def fit(sweep):
    trace = []
    try:
        work = _Fit(sweep, trace)
    except _Invalid as error:
        return FitResult(False, str(error), 0, 0, trace=trace)
    try:
        lower, upper, width = work.start()
        for number in range(1, ITERATIONS + 1):
            lower, upper, width = work.iterate(lower, upper, width, number)
        values = work.finish(lower, upper, width)
    except _Invalid as error:
        return FitResult(False, str(error), work.excluded, work.overflow, trace=trace)
    return FitResult(True, "", work.excluded, work.overflow, trace=trace, **values)
