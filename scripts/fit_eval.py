#!/usr/bin/env python3
# ============================================================================
# fit_eval.py  Fit accuracy over a set of synthetic channels
# ============================================================================

import argparse
import itertools
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import channel as channels  # noqa: E402
from model.channel import FRAMES_LOG2, Channel, draw_channel, generate  # noqa: E402
from model.fit_model import fit  # noqa: E402

OSNR_LIMIT = 0.5               # dB
ROLL_OFF_LIMIT = 0.02
IMBALANCE_ERROR_LIMIT = 0.1    # dB
PASS_TARGET = 0.95

ERRORS = (("osnr", "dB"), ("roll_off", ""), ("imbalance", "dB"), ("rate", "GBd"), ("offset", "GHz"),
          ("power_x", "dB"), ("power_y", "dB"), ("noise", "dB"))


def corner_channels():
    # Both ends of every parameter of the supported range
    ends = (channels.RATE_RANGE, channels.ROLL_OFF_RANGE,
            (-channels.OFFSET_LIMIT, channels.OFFSET_LIMIT), channels.OSNR_RANGE,
            channels.POWER_RANGE, (-channels.IMBALANCE_LIMIT, channels.IMBALANCE_LIMIT))
    return [Channel(*values) for values in itertools.product(*ends)]


def measure(index, channel, rng, frames_log2):
    result = fit(generate(channel, rng, frames_log2=frames_log2))
    row = dict(index=index, channel=channel, result=result, valid=result.valid)
    if result.valid:
        row.update(
            osnr=float(result.osnr) - channel.osnr,
            roll_off=float(result.roll_off) - channel.roll_off,
            imbalance=float(result.imbalance) - channel.imbalance,
            rate=float(result.symbol_rate) / 1000.0 - channel.symbol_rate,
            offset=float(result.offset) / 1000.0 - channel.offset,
            power_x=10.0 * np.log10(float(result.power_x) / channel.power_x),
            power_y=10.0 * np.log10(float(result.power_y) / channel.power_y),
            noise=10.0 * np.log10(float(result.noise_density) / channel.noise_density),
        )
        row["hit"] = abs(row["osnr"]) <= OSNR_LIMIT and abs(row["roll_off"]) <= ROLL_OFF_LIMIT
        row["imbalance_hit"] = abs(row["imbalance"]) <= IMBALANCE_ERROR_LIMIT
    else:
        row["hit"] = row["imbalance_hit"] = False
    return row


def evaluate(seed, count, frames_log2=FRAMES_LOG2, corners=False):
    fixed = corner_channels() if corners else None
    total = len(fixed) if corners else count
    rows = []
    for index, sequence in enumerate(np.random.SeedSequence(seed).spawn(total)):
        rng = np.random.default_rng(sequence)
        channel = fixed[index] if corners else draw_channel(rng)
        rows.append(measure(index, channel, rng, frames_log2))
    return rows


def summary(rows):
    lines = []
    valid = [row for row in rows if row["valid"]]
    hits = sum(row["hit"] for row in rows)
    balanced = sum(row["imbalance_hit"] for row in rows)
    lines.append(f"channels {len(rows)}  valid {len(valid)}  "
                 f"within limits {hits}  pass rate {hits / len(rows):.4f}")
    lines.append(f"imbalance within {IMBALANCE_ERROR_LIMIT} dB {balanced}  "
                 f"pass rate {balanced / len(rows):.4f}")
    if valid:
        lines.append(f"{'error':<18}{'mean':>10}{'rms':>10}{'p95 abs':>10}{'max abs':>10}")
        for key, unit in ERRORS:
            values = np.array([row[key] for row in valid])
            name = f"{key} {unit}".strip()
            lines.append(f"{name:<18}{values.mean():>10.4f}{np.sqrt((values ** 2).mean()):>10.4f}"
                         f"{np.percentile(np.abs(values), 95):>10.4f}{np.abs(values).max():>10.4f}")
    return lines, hits, balanced


def misses(rows):
    lines = []
    for row in rows:
        if row["hit"] and row["imbalance_hit"]:
            continue
        channel = row["channel"]
        if row["valid"]:
            detail = (f"OSNR error {row['osnr']:+.3f} dB  roll-off error {row['roll_off']:+.4f}  "
                      f"imbalance error {row['imbalance']:+.3f} dB")
        else:
            detail = f"invalid: {row['result'].reason}"
        lines.append(f"miss {row['index']:4d}  {channel.describe()}  {detail}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Fit accuracy over synthetic channels")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--channels", type=int, default=500)
    parser.add_argument("--frames-log2", type=int, default=FRAMES_LOG2)
    parser.add_argument("--corners", action="store_true",
                        help="every combination of both ends of the supported range instead of drawn channels")
    arguments = parser.parse_args()

    begin = time.time()
    rows = evaluate(arguments.seed, arguments.channels, arguments.frames_log2, arguments.corners)
    print(f"seed {arguments.seed}  frames 2^{arguments.frames_log2}  "
          f"{'corners' if arguments.corners else 'drawn channels'}  "
          f"limits |OSNR| <= {OSNR_LIMIT} dB, |roll-off| <= {ROLL_OFF_LIMIT}, "
          f"|imbalance| <= {IMBALANCE_ERROR_LIMIT} dB")
    text, hits, balanced = summary(rows)
    print("\n".join(text))
    missed = misses(rows)
    print("\n".join(missed) if missed else "no misses")
    print(f"run time {time.time() - begin:.1f} s")
    target = PASS_TARGET * len(rows)
    print(f"OSNR and roll-off: {hits} passed, {len(rows) - hits} failed")
    print(f"imbalance: {balanced} passed, {len(rows) - balanced} failed")
    passed = hits >= target and balanced >= target
    print("RESULT PASS" if passed else "RESULT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
