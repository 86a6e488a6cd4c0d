#!/usr/bin/env python3
# ============================================================================
# rate_runs.py  Full-length rate runs of the top level in Verilator
# ============================================================================

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "scripts"))

import rate_report  # noqa: E402
import rtlsim  # noqa: E402
import test_top as tt  # noqa: E402
import test_top_fit as tf  # noqa: E402
import test_unit_fit as unit  # noqa: E402
import top_support as ts  # noqa: E402
from model import fit_machine  # noqa: E402
from model.channel import draw_channel, generate, sweep_plan  # noqa: E402
from model.fit_model import fit  # noqa: E402
from top_support import DSP, SRAM, ETH, FIT  # noqa: E402

# ============================================================================
# Specification figures
# ============================================================================

FRAME_US        = 2048 / 240.0
COUNT           = 1536
FULL_STEPS      = 21
DEEPEST_LOG2    = 16
SHORTEST_LOG2   = 4
SETTLE          = 4
FITTED_SLOT     = 15

# ============================================================================
# Builds
# ============================================================================
# Both builds are tb_top with the rate monitor bound in. The word build
# replaces the LVDS lanes, DELAYF, IDDRX2F and edge clock models by lane
# words at adc_clk, for runs too long for the bit-level lanes.

RATE_SOURCES = [ROOT / "tb" / "rates" / "rate_monitor.sv"]
WORD_CAPTURE = ROOT / "tb" / "rates" / "capture_words.sv"

# The generated C++ is compiled with -O2 in place of Verilator's -Os,
# which ran the word build about 15 % faster
OPTIMIZE     = "-O2"


def sources(variant):
    files = ts.sources() + RATE_SOURCES
    if variant == "words":
        files = [path for path in files if path.name != "ocm_capture_io.sv"] + [WORD_CAPTURE]
    return files


def build(variant, folder):
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "obj" / "sim"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-O3", "--build-jobs", "1",
               "-MAKEFLAGS", "OPT_FAST=%s OPT_GLOBAL=%s" % (OPTIMIZE, OPTIMIZE),
               "--top-module", "tb_top", "-Mdir", str(folder / "obj"), "-o", "sim"]
    command += ["-I%s" % ts.HARNESS.parent] + [str(path) for path in sources(variant)]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "verilator.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.is_file():
        sys.exit("rate_runs: %s build failed, log %s" % (variant, folder / "verilator.log"))
    print("rate_runs: %s built in %.0f s" % (variant, time.time() - started), flush=True)
    return binary


# ============================================================================
# Cases
# ============================================================================

def new_case(name, seed, limit_us, folder, n):
    # As the top-level cases, with the folder set before the host script
    # names its files
    case = ts.Case(name, seed, limit_us)
    case.folder = folder
    for chain in range(2):
        tt.periodic(case, chain, tt.tones(case))
    case.gains = [ts.small_gains(case.rng), ts.small_gains(case.rng)]
    case.random_skew()
    case.ppm = [150.0, -150.0]
    case.host.wait_us(2)
    case.bring_up(count=COUNT, n=n, settle=SETTLE, scale=0x7FF)
    return case


def sweep(host, slot, prefix, steps=FULL_STEPS, reads=0):
    # One sweep of the given steps; with reads, the host reads sram
    # registers back to back until each step is done
    for index in range(steps):
        tag = "%s%d" % (prefix, index)
        host.step(index, slot, index == steps - 1, tag)
        for read in range(reads):
            host.read(SRAM, ts.SLOT_STATE if read % 2 else ts.SWEEPS_DROPPED, "%s.reg%d" % (tag, read))
        tt.finish(host, tag)


def closing_reads(host):
    host.read(DSP, ts.SEQ_STATUS, "end.status")
    host.read(DSP, ts.X_CAPTURE, "end.x_capture")
    host.read(DSP, ts.Y_CAPTURE, "end.y_capture")
    host.read(SRAM, ts.SWEEPS_DROPPED, "end.dropped")
    host.read(SRAM, ts.SLOT_STEPS, "end.slot_steps")
    host.read(ETH, ts.TX_PACKETS, "end.tx_packets")


def case_chains(folder):
    # One step at the deepest average on both chains
    frames = (1 << DEEPEST_LOG2) + SETTLE + 8
    limit = int(frames * FRAME_US) + 4000
    case = new_case("chains", 301, limit, folder, DEEPEST_LOG2)
    host = case.host
    host.mark("start")
    host.step(0, 1, True, "deep")
    tt.finish(host, "deep", timeout_us=frames * FRAME_US + 2000)
    host.packets(tt.packets_of(COUNT), 400, "sent")
    closing_reads(host)
    return case, dict(steps=1, frames_log2=DEEPEST_LOG2)


def case_sram(folder):
    # Two full sweeps at the shortest step, the first streamed while the
    # second is written, every fit_clk cycle a fit link read, and sram
    # registers read throughout
    case = new_case("sram", 302, 16000, folder, SHORTEST_LOG2)
    case.plusargs["FIT_LOAD"] = 1
    host = case.host
    host.mark("start")
    sweep(host, 0, "a", reads=14)
    sweep(host, 1, "b", reads=14)
    host.packets(2 * tt.packets_of(FULL_STEPS * COUNT), 4000, "sent")
    closing_reads(host)
    return case, dict(steps=2 * FULL_STEPS, frames_log2=SHORTEST_LOG2)


def case_stream(folder):
    # Two full sweeps in two slots, each streamed as it completes
    case = new_case("stream", 303, 16000, folder, SHORTEST_LOG2)
    host = case.host
    host.mark("start")
    sweep(host, 0, "a")
    sweep(host, 1, "b")
    host.packets(2 * tt.packets_of(FULL_STEPS * COUNT), 4000, "sent")
    closing_reads(host)
    return case, dict(steps=2 * FULL_STEPS, frames_log2=SHORTEST_LOG2)


def fitted_channel():
    # The evaluation draw of the fit-rate run, in a full slot of 21 steps
    # of 1,536 points
    rng = np.random.default_rng(np.random.SeedSequence(unit.EVALUATION_SEED + 4).spawn(1)[0])
    channel = draw_channel(rng)
    plan = sweep_plan(channel.symbol_rate, FULL_STEPS, COUNT)
    return plan, generate(channel, rng, plan=plan)


def write_synthetic(folder, synthetic):
    words = unit.sweep_words(synthetic)
    lines = ["%05x %09x" % ((pol << 19) | (FITTED_SLOT << 15) | point, word)
             for pol in (0, 1) for point, word in enumerate(words[pol].tolist())]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "synthetic.txt").write_text("\n".join(lines) + "\n")


# The script cannot wait for the fit result between steps, so the step
# count is set from the fit time by the program's issue delays. At the top
# level the fit's reads wait behind the dumps and the stream, which made
# the fit 3.8 % longer on 5f82841 (48,251,949 against 46,484,810 cycles).
# The count allows 5 % for that and runs the steps, 247 us each on
# 5f82841, 2 % past the fit.
FIT_HZ          = 75e6
STEP_SECONDS    = 247e-6
TOP_LEVEL_WAITS = 1.05
LOAD_MARGIN     = 1.02


def fit_steps(synthetic):
    cycles = fit_machine.Machine().run(synthetic.power, synthetic.flags, synthetic.start, synthetic.spacing,
                                       synthetic.steps, synthetic.count).cycles
    seconds = cycles * TOP_LEVEL_WAITS / FIT_HZ
    return int(np.ceil(seconds * LOAD_MARGIN / STEP_SECONDS)), cycles


def case_fit(folder):
    # A full slot is swept and replaced by a drawn channel, which is then
    # fitted while the chains run one-step sweeps into the other slots,
    # each streamed as it completes
    plan, synthetic = fitted_channel()
    steps, cycles = fit_steps(synthetic)
    limit = int(steps * STEP_SECONDS * 1e6) + 120_000
    case = new_case("fit", 304, limit, folder, SHORTEST_LOG2)
    case.plusargs["SRAM_QUIET"] = 1
    case.synthetic = synthetic
    write_synthetic(case.folder, synthetic)
    host = case.host
    sweep(host, FITTED_SLOT, "f")
    host.poll(SRAM, ts.SLOT_STATE, 0xFFFFFFFF, 0, 6000, "f.idle")
    host.load(case.folder / "synthetic.txt")
    tf.write_lo(host, FITTED_SLOT, plan, "request")
    host.mark("request")
    host.write(SRAM, tf.FIT_REQ, FITTED_SLOT, "request")
    host.read(SRAM, ts.SLOT_STATE, "request.state")
    for index in range(steps):
        tag = "c%d" % index
        host.step(0, index % FITTED_SLOT, True, tag)
        tt.finish(host, tag)
    host.mark("busy_end")
    host.poll(FIT, tf.FIT_STATUS, tf.FIT_ACTIVE | tf.FIT_HELD, tf.FIT_HELD, 400_000, "request.done")
    tf.read_results(host, "request")
    host.read(SRAM, tf.FITS_SKIPPED, "skipped")
    closing_reads(host)
    return case, dict(steps=FULL_STEPS + steps, frames_log2=SHORTEST_LOG2,
                      fitted_points=plan.steps * plan.count, fit_steps=steps, issue_cycles=cycles)


CASES = {"chains": ("words", case_chains), "sram": ("lvds", case_sram),
         "stream": ("lvds", case_stream), "fit": ("words", case_fit)}

# ============================================================================
# Checks against the models, after the run
# ============================================================================

# Frames the model runs for the deep step: the epoch start, the settle
# frames and 2^4 accumulated frames, with some to spare
MODEL_FRAMES = 48


def deep_step_check(case, done):
    # Each ADC file repeats exactly one frame of samples, so once no word
    # is lost every clean frame of the epoch is the same. The sum of 2^16
    # such frames over 2^16 then gives the same single as that of 2^4, and
    # the model runs the step at 2^4 frames on the first 48 frames read.
    problems = []
    for chain in range(2):
        if len(case.samples[chain][0]) != ts.N:
            problems.append("chain %d: the ADC file holds %d samples, not one frame"
                            % (chain, len(case.samples[chain][0])))
    result = ts.Result(case, done)
    for chain in range(2):
        epochs = result.epochs[chain]
        if len(epochs) != 1 or epochs[0].mismatches or epochs[0].words is None:
            problems.append("chain %d: %d epochs, %s words off the ADC file" % (
                chain, len(epochs), len(epochs[0].mismatches) if epochs else "no"))
            continue
        epochs[0].words = min(epochs[0].words, MODEL_FRAMES * ts.PAIRS)
    settings = [setting[:4] + (SHORTEST_LOG2,) + setting[5:] for setting in result.settings]
    if [setting[4] for setting in result.settings] != [DEEPEST_LOG2]:
        problems.append("step settings %s, expected one step at 2^%d" % (result.settings, DEEPEST_LOG2))
    result.settings = settings
    expectations = [ts.ChainExpectation(result, chain).build() for chain in range(2)]
    more, summary = ts.compare_dumps(result, expectations)
    return problems + more, summary


def spi_reads(path, tags):
    # Read data of the SPI frames with the given tags, one frame each; the
    # log of a long run is scanned for S lines only
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("S "):
                fields = line.split()
                if fields[3] in tags:
                    found.setdefault(fields[3], []).append(int(fields[8], 16))
    missing = [tag for tag in tags if len(found.get(tag, [])) != 1]
    if missing:
        raise ValueError("SPI frames %s not found once" % ", ".join(missing))
    return [found[tag][0] for tag in tags]


def model_checks(name, case, done):
    # Returns (problems, notes). The fit run is checked on its counts and
    # its fit only, because the bit-exact model of 2,600 steps would
    # outlast the run.
    if name == "chains":
        return deep_step_check(case, done)
    if name == "stream":
        result = ts.Result(case, done)
        problems, summary, expectations, stream = ts.standard_checks(result)
        expected = [(slot, 0, FULL_STEPS * COUNT) for slot in (0, 1)]
        problems += ts.check_sweeps(result, stream, expected, expectations=expectations)
        return problems, summary
    if name == "fit":
        registers = spi_reads(case.folder / "log.txt", ["request.result%d" % word for word in range(ts.FIT_WORDS)])
        numbers = [packet["sweep"] for packet in rate_report.spectrum_packets(case.folder / "packets.txt")
                   if packet["slot"] == FITTED_SLOT]
        number = numbers[-1] if numbers else 0
        model = fit(case.synthetic)
        job = unit.Job("request", case.synthetic, slot=FITTED_SLOT, number=number)
        problems = ["FIT_RESULT %s" % miss for miss in unit.compare(job, registers, model)]
        if not model.valid:
            problems.append("the drawn channel gives no valid fit in the model: %s" % model.reason)
        notes = ["fit of slot %d sweep %d against the float32 model: %s, word 11 %d cycles"
                 % (FITTED_SLOT, number, "valid" if model.valid else "invalid", registers[11])]
        return problems, notes
    return [], []


# ============================================================================
# Run
# ============================================================================

def run_case(name, binary, folder, check_only=False):
    # The case is drawn again from its seed, so a check alone sees the
    # stimulus of the run it checks
    case, facts = CASES[name][1](folder)
    if check_only:
        wall = float(next(line.split()[1] for line in (folder / "model.txt").read_text().splitlines()
                          if line.startswith("wall ")))
        status = 0
    else:
        case.write_files()
        arguments = case.arguments()
        arguments["RATES"] = folder / "rates.txt"
        command = [str(binary)] + ["+%s=%s" % item for item in arguments.items()]
        facts.update(name=name, build=CASES[name][0], limit_us=case.limit_us, ppm=case.ppm)
        (folder / "case.json").write_text(json.dumps(facts, indent=1) + "\n")
        started = time.time()
        with open(folder / "sim.out", "w") as out:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode
        wall = time.time() - started
    lines = (folder / "sim.out").read_text().splitlines()
    done = None
    for line in lines:
        match = rtlsim.TB_LINE.match(line)
        if match and match.group(1) == "done":
            done = dict(item.split("=", 1) for item in match.group(2).split())
    problems, notes = ["simulator exit code %d" % status] if status else [], []
    if done is None:
        problems.append("no done line from the testbench")
    else:
        try:
            more, notes = model_checks(name, case, done)
            problems += more
        except Exception as error:  # a check that cannot run is a failure
            problems.append("model check failed to run: %r" % error)
    (folder / "model.txt").write_text("".join("problem %s\n" % text for text in problems) +
                                      "".join("note %s\n" % text for text in notes) +
                                      "wall %.1f\n" % wall)
    print("rate_runs: %s ended after %.0f s with %d problems" % (name, wall, len(problems)), flush=True)
    return 0 if not problems and status == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Full-length rate runs of the top level")
    parser.add_argument("--out", default=str(ROOT / "build" / "rates"))
    parser.add_argument("--build", action="store_true", help="build the two simulators and stop")
    parser.add_argument("--check-only", action="store_true",
                        help="check the logs of finished runs against the models again")
    parser.add_argument("case", nargs="*")
    args = parser.parse_args()
    unknown = [name for name in args.case if name not in CASES]
    if unknown:
        parser.error("unknown case %s, the cases are %s" % (", ".join(unknown), ", ".join(sorted(CASES))))
    out = Path(args.out)
    if args.build:
        for variant in ("lvds", "words"):
            build(variant, out / ("build-" + variant))
        return 0
    status = 0
    for name in args.case or sorted(CASES):
        binary = out / ("build-" + CASES[name][0]) / "obj" / "sim"
        if not binary.is_file() and not args.check_only:
            sys.exit("rate_runs: %s not built, run with --build first" % binary)
        status |= run_case(name, binary, out / name, args.check_only)
    return status


if __name__ == "__main__":
    sys.exit(main())
