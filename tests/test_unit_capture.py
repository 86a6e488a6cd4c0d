# ============================================================================
# test_unit_capture.py  Capture RTL against the ADC board model
# ============================================================================

import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtlsim  # noqa: E402

ROOT = rtlsim.ROOT
MODELS = [ROOT / "tb" / "models" / "adc_model.sv"]

TAP_PS = 25
SAMPLES = 4096
WINDOW_NS = 512 * 8
STABLE_NS = 4 * WINDOW_NS

# Restart budget: four windows plus a partial one (20.5 us), the gearing
# steps (0.5 us), the tap scan (159 us), placement (4 us) and the flush, with
# 16 us to spare
RESTART_LIMIT_NS = 200_000

# Icarus takes about a minute for each case
RUN_TIMEOUT = 1200


def sources():
    if not MODELS[0].is_file():
        pytest.fail("ADC model missing: tb/models/adc_model.sv")
    return [rtlsim.testbench("capture")] + MODELS + rtlsim.unit_sources("capture", "ocm_capture.sv")


@pytest.fixture(scope="module")
def simulator():
    return rtlsim.build_verilator("infra/capture", "tb_capture", sources())


@pytest.fixture(scope="module")
def icarus():
    return rtlsim.build_icarus("infra/capture_icarus", "tb_capture", sources())


def sample_file(folder, seed):
    # Distinct samples, so a captured word names its place in the file
    values = np.random.default_rng(seed).permutation(65536)[:SAMPLES]
    path = folder / "samples.hex"
    path.write_text("".join("%02x %02x\n" % (value & 0xFF, value >> 8) for value in values))
    return path


def lane_setup(seed, compensate, frame_skew=None):
    # Random lane skews within +-150 ps; with compensate set, trims that
    # bring every data lane back to the frame lane's eye centre
    rng = np.random.default_rng(seed + 100)
    skews = rng.integers(-150, 151, 9)
    if frame_skew is not None:
        skews[8] = frame_skew
    plusargs = {"adc_skew%d" % lane: int(skews[lane]) for lane in range(9)}
    trims = [int(round((skews[8] - skews[lane]) / TAP_PS)) if compensate else 0 for lane in range(8)]
    plusargs.update({"trim%d" % lane: trims[lane] & 0x7F for lane in range(8)})
    return plusargs, skews, trims


def run_capture(binary, name, seed=1, compensate=False, frame_skew=None, **plusargs):
    folder = rtlsim.work_folder("infra/capture_" + name)
    arguments, skews, trims = lane_setup(seed, compensate, frame_skew)
    arguments["adc_file"] = sample_file(folder, seed)
    arguments.update(plusargs)
    done = rtlsim.run(binary, arguments, timeout=RUN_TIMEOUT)
    print("capture %s: skews %s ps, trims %s" % (name, [int(skew) for skew in skews], trims))
    print("capture %s: %s" % (name, " ".join("%s=%s" % item for item in done.items())))
    return {key: int(value) for key, value in done.items()}


def check_words(done, words, epochs):
    assert done["mismatches"] == 0, "%d captured words differ from the samples" % done["mismatches"]
    assert done["lane_errors"] == 0
    assert done["words"] >= words * epochs, "only %d words checked" % done["words"]
    assert done["epochs"] == epochs and done["starts"] == epochs
    assert done["overflows"] == 0


def check_ready(label, elapsed_ns):
    print("%s: capture_ready %.1f us after a stable clock" % (label, elapsed_ns / 1000))
    assert STABLE_NS <= elapsed_ns <= RESTART_LIMIT_NS, \
        "%s: capture_ready %.1f us after a stable clock, expected %.1f to %.1f us" \
        % (label, elapsed_ns / 1000, STABLE_NS / 1000, RESTART_LIMIT_NS / 1000)


# ============================================================================
# Training rule
# ============================================================================

MIN_EYE_TAPS = 36
EDGE_OFFSET = 22


def trained_tap(stable, words, edge_rule=True):
    # Tap that training picks from a scan of 128 taps, None on a failed
    # training; edge_rule False gives the centre rule of release 1.0
    run_start = run_length = run_word = 0
    best = whole = (0, 0)
    for tap in range(128):
        ended = run_length > 0 and (not stable[tap] or words[tap] != run_word)
        if ended and run_start > 0 and run_length > whole[1]:
            whole = (run_start, run_length)
        if not stable[tap]:
            run_length = 0
        elif run_length == 0 or words[tap] != run_word:
            run_start, run_length, run_word = tap, 1, words[tap]
        else:
            run_length += 1
        if run_length > best[1]:
            best = (run_start, run_length)
    start, length = whole if whole[1] >= MIN_EYE_TAPS else best
    if length < MIN_EYE_TAPS:
        return None
    if edge_rule and whole[1] == 0 and (length - 1) // 2 < EDGE_OFFSET:
        if start == 0 and length < 128:
            return length - 1 - EDGE_OFFSET
        if start > 0 and start + length == 128:
            return start + EDGE_OFFSET
    return start + (length - 1) // 2


def eye_taps(*ranges):
    # Stable map of one word from inclusive tap ranges
    stable = [any(low <= tap <= high for low, high in ranges) for tap in range(128)]
    return stable, [0] * 128


# ============================================================================
# Cases
# ============================================================================

def test_capture_training_from_skews(simulator):
    done = run_capture(simulator, "training", seed=3, compensate=True, words=12000)
    check_words(done, 12000, 1)
    assert done["tap_errors"] == 0
    assert abs(done["frame_tap"] - done["expected_tap"]) <= 1
    assert done["faults"] == 0 and done["fault_count"] == 0
    check_ready("first start", done["ready_first_ns"])


# Eyes against the ends of the tap range. A clock delay of 30 ps puts the
# frame lane eyes at taps 8 to 78 and 91 to 161 (bit period 83.3 taps, 12
# of them lost to setup and hold). Noise on the frame lane while its DELAYF
# sits at taps 3 to 90 closes the first eye, so the 37 taps from 91 are cut
# by tap 127 and sampled 22 taps above tap 91, 4 taps further from the seen
# edge than their centre. A scan that skips tap 127 would end the run at
# tap 126, which the edge rule does not count as cut, and centre it on 108.
EDGE_EYE = dict(frame_skew=0, adc_clock_delay=30, noise_low=3, noise_high=90, tap_tolerance=0)
EDGE_EYE_TAP = trained_tap(*eye_taps((0, 2), (91, 127)))
EDGE_EYE_CENTRE = trained_tap(*eye_taps((0, 2), (91, 127)), edge_rule=False)

# A clock delay of 1,100 ps puts the eyes at taps -33 to 38 and 51 to 121.
# Noise over taps 45 to 127 closes the second eye, so the 39 taps from tap
# 0 are cut and sampled 22 taps below tap 38.
FIRST_EYE = dict(frame_skew=0, adc_clock_delay=1100, noise_low=45, noise_high=127, tap_tolerance=0)
FIRST_EYE_TAP = trained_tap(*eye_taps((0, 38)))
FIRST_EYE_CENTRE = trained_tap(*eye_taps((0, 38)), edge_rule=False)

# Noise over taps 3 to 44 leaves 34 taps of the first eye, too few to be
# taken but enough to show an eye that fits the scan, so the 37 cut taps
# from 91 keep their centre.
SHORT_WHOLE_EYE = dict(frame_skew=0, adc_clock_delay=30, noise_low=3, noise_high=44, tap_tolerance=0)
SHORT_WHOLE_EYE_TAP = trained_tap(*eye_taps((0, 2), (45, 78), (91, 127)))

# A frame lane skew of 150 ps puts the eyes at taps 1 to 71 and 84 to 127.
# Noise over taps 0 to 31 leaves a whole eye of 40 taps from tap 32 beside
# the 44 taps cut by the end of the scan.
CUT_EYE = dict(frame_skew=150, adc_clock_delay=0, noise_low=0, noise_high=31, tap_tolerance=0)
CUT_EYE_CENTRE = 32 + (40 - 1) // 2


def check_cut_run(done, tap, centre):
    # The centre rule would have left fewer taps to the nearer edge of the
    # true eye, which continues past the end of the scan
    assert done["expected_tap"] == tap and done["centre_tap"] == centre
    assert done["frame_tap"] == tap and done["tap_errors"] == 0
    assert done["frame_margin"] == EDGE_OFFSET
    assert done["centre_margin"] < done["frame_margin"], \
        "centre rule tap %d keeps %d taps, edge rule tap %d keeps %d" \
        % (centre, done["centre_margin"], tap, done["frame_margin"])
    assert done["faults"] == 0 and done["fault_count"] == 0


def test_capture_eye_at_last_tap(simulator):
    assert EDGE_EYE_TAP == 91 + EDGE_OFFSET
    done = run_capture(simulator, "eye_last_tap", seed=11, compensate=True, words=4000, **EDGE_EYE)
    check_words(done, 4000, 1)
    check_cut_run(done, EDGE_EYE_TAP, EDGE_EYE_CENTRE)


def test_capture_eye_at_first_tap(simulator):
    assert FIRST_EYE_TAP == 38 - EDGE_OFFSET
    done = run_capture(simulator, "eye_first_tap", seed=16, compensate=True, words=4000, **FIRST_EYE)
    check_words(done, 4000, 1)
    check_cut_run(done, FIRST_EYE_TAP, FIRST_EYE_CENTRE)


def test_capture_cut_run_beside_short_whole_run(simulator):
    assert SHORT_WHOLE_EYE_TAP == EDGE_EYE_CENTRE
    done = run_capture(simulator, "short_whole", seed=17, compensate=True, words=2000, **SHORT_WHOLE_EYE)
    check_words(done, 2000, 1)
    assert done["expected_tap"] == SHORT_WHOLE_EYE_TAP
    assert done["frame_tap"] == SHORT_WHOLE_EYE_TAP and done["tap_errors"] == 0
    assert done["faults"] == 0 and done["fault_count"] == 0


def test_capture_whole_eye_beside_cut_eye(simulator):
    # Both trainings must take the whole eye. The first scan ends inside the
    # cut eye, so a run length carried across the capture reset would end
    # at tap 0 of the retrain as a whole eye of 44 taps, centred on tap 21
    # inside the noise.
    done = run_capture(simulator, "whole_eye", seed=12, compensate=True, event="stop", length_us=20,
                       words=2000, **CUT_EYE)
    check_words(done, 2000, 2)
    assert done["fault_count"] == 1
    assert done["expected_tap"] == CUT_EYE_CENTRE
    assert done["frame_tap"] == CUT_EYE_CENTRE and done["tap_errors"] == 0
    check_ready("after a 20 us stop", done["ready_restart_ns"])


def test_capture_eyes_split_by_word_change(simulator):
    # The frame lane is inverted from tap 44, which splits the eye of taps
    # 8 to 78 into 36 taps of one word and 35 of the other with no unstable
    # tap between them. Merged, they would be centred on tap 43, beside the
    # change. The 36 taps are exactly the minimum eye.
    done = run_capture(simulator, "split_eye", seed=14, compensate=True, words=2000, frame_skew=0,
                       adc_clock_delay=30, invert_low=44, invert_high=127, noise_low=79, noise_high=127,
                       tap_tolerance=0)
    check_words(done, 2000, 1)
    assert done["expected_tap"] == 8 + (36 - 1) // 2
    assert done["frame_tap"] == done["expected_tap"] and done["tap_errors"] == 0
    assert done["faults"] == 0 and done["fault_count"] == 0


def test_capture_narrow_eye_fails_training(simulator):
    # Noise over taps 43 to 127 until the first capture fault leaves 35 taps
    # of the eye at taps 8 to 78, one short of the minimum. The first
    # training must fail and count a fault, and the retrain must centre the
    # whole eye.
    done = run_capture(simulator, "narrow_eye", seed=15, compensate=True, words=2000, frame_skew=0,
                       adc_clock_delay=30, noise_low=43, noise_high=127, noise_until_fault=1,
                       ready_limit_us=500, tap_tolerance=0)
    check_words(done, 2000, 1)
    assert done["fault_count"] == 1 and done["faults"] == 1, "training did not fail on a 35-tap eye"
    assert done["expected_tap"] == 8 + (71 - 1) // 2
    assert done["frame_tap"] == done["expected_tap"] and done["tap_errors"] == 0


def test_capture_clock_stop(simulator):
    done = run_capture(simulator, "stop", seed=4, event="stop", length_us=20, words=6000)
    check_words(done, 6000, 2)
    assert done["fault_count"] == 1 and done["faults"] == 1
    assert 0 <= done["fault_ns"] <= 2 * WINDOW_NS + 200, \
        "fault %d ns after the clock stopped" % done["fault_ns"]
    check_ready("after a 20 us stop", done["ready_restart_ns"])


def test_capture_clock_glitch(simulator):
    done = run_capture(simulator, "glitch", seed=5, event="glitch", length_us=30, words=6000)
    check_words(done, 6000, 2)
    assert done["fault_count"] >= 1
    check_ready("after a 30 us glitch", done["ready_restart_ns"])


def test_capture_glitch_during_training(simulator):
    done = run_capture(simulator, "glitch_training", seed=6, event="glitch", **{"from": "training"},
                       delay_us=60, length_us=20, words=6000)
    check_words(done, 6000, 1)
    assert done["fault_count"] >= 1
    check_ready("after a glitch in training", done["ready_first_ns"])


@pytest.mark.parametrize("ppm", [300, -300])
def test_capture_clock_offset(simulator, ppm):
    done = run_capture(simulator, "offset_%d" % ppm, seed=7, adc_ppm=ppm, words=16000)
    check_words(done, 16000, 1)
    assert done["faults"] == 0


def test_capture_lane_slip_detected(simulator):
    # D3 one sample late in the model: the words must fail in D3 alone
    # (except the one in 16 whose D3 bits happen to repeat), and the report
    # must name the slip
    done = run_capture(simulator, "slip", seed=10, adc_lag3=2, slip_lane=3, words=2000)
    assert done["words"] >= 2000
    assert done["mismatches"] >= 0.85 * done["words"]
    assert done["lane_mask"] == 1 << 3
    assert done["slip_offset"] == -1


def test_capture_fast_clock_no_overflow(simulator):
    # 1 % fast with the filter's longest read pause after the start word
    done = run_capture(simulator, "fast", seed=8, adc_ppm=10000, pause=1023, words=8000,
                       ready_limit_us=300)
    check_words(done, 8000, 1)
    assert done["fill_max"] < 2048
    print("fastest FIFO fill %d words" % done["fill_max"])


def test_capture_fast_clock_fifo_margin(simulator):
    # 0.9 % fast, the fastest rate whose monitor windows stay inside 487 to
    # 496 in every phase
    done = run_capture(simulator, "fast_margin", seed=8, adc_ppm=9000, pause=1023, words=8000)
    check_words(done, 8000, 1)
    assert done["fill_max"] < 2048
    print("FIFO fill %d words at 0.9 %% fast" % done["fill_max"])


def test_capture_dsp_reset(simulator):
    done = run_capture(simulator, "dsp_reset", seed=9, event="reset", reset_cycles=12, words=6000)
    check_words(done, 6000, 1)
    assert done["fault_count"] == 0
    check_ready("after a dsp reset", done["ready_restart_ns"])


def test_capture_training_icarus(icarus):
    # The training case again in Icarus, whose four-state run and event
    # order differ from Verilator's
    done = run_capture(icarus, "training_icarus", seed=3, compensate=True, words=1000)
    check_words(done, 1000, 1)
    assert done["tap_errors"] == 0


# ============================================================================
# Supervisor checks
# ============================================================================

# Fault forced into the supervisor by the testbench, the errors the checks
# must raise and the run that shows them
SUPERVISOR_FAULTS = {
    "flush_end": (["capture runs after 16 flush cycles"], dict(seed=3, words=200)),
    "fault_lost": (["capture_fault 0, the judged status calls for 1"],
                   dict(seed=4, event="stop", length_us=20, words=200)),
    "stale_trained": (["training starts on stale status", "flush starts without a trained adc_clk side"],
                      dict(seed=3, words=200)),
}


@pytest.mark.parametrize("fault", sorted(SUPERVISOR_FAULTS))
def test_capture_supervisor_check_fires(simulator, fault):
    reports, arguments = SUPERVISOR_FAULTS[fault]
    with pytest.raises(pytest.fail.Exception) as failure:
        run_capture(simulator, "supervisor_" + fault, supervisor_fault=fault, **arguments)
    message = str(failure.value)
    print(message)
    for report in reports:
        assert "tb: error supervisor at" in message and report in message, report


# ============================================================================
# Sample point margin over the budget's eyes
# ============================================================================

# Eyes of 1.10 to 1.60 ns at 96 phases of the bit, tap steps of 20 to 30 ps
# and runs up to one tap short at each end. The data lane budget with zero
# trims must close at every step, after the 0.20 ns lane offset and a drift
# of 8 % of the tap range.
BIT_PS = 1e6 / 480
EYE_WIDTHS_PS = (1100.0, 1200.0, 1300.0, 1450.0, 1600.0)
PHASES = 96
TAP_LOSSES = (0.0, 0.5, 0.99)
STEPS_PS = tuple(20.0 + 0.5 * index for index in range(21))
LANE_OFFSET_PS = 200.0
DRIFT = 0.08


def bit_position(step, phase, tap):
    delay = tap * step - phase
    bit = math.floor(delay / BIT_PS)
    return bit, delay - bit * BIT_PS


def worst_margin(step, edge_rule):
    # Smallest distance from the sample point to an edge of its true eye,
    # and the eyes of the sweep that fail training
    worst = None
    failed = []
    for width in EYE_WIDTHS_PS:
        for index in range(PHASES):
            phase = BIT_PS * index / PHASES
            for loss in TAP_LOSSES:
                stable, words = [], []
                for tap in range(128):
                    bit, position = bit_position(step, phase, tap)
                    stable.append(loss * step < position < width - loss * step)
                    words.append(bit & 1)
                tap = trained_tap(stable, words, edge_rule)
                if tap is None:
                    failed.append(width)
                    continue
                position = bit_position(step, phase, tap)[1]
                margin = min(position, width - position)
                if worst is None or margin < worst[0]:
                    worst = (margin, width, phase, loss)
    return worst, failed


def budget_problems(edge_rule):
    problems = []
    for step in STEPS_PS:
        worst, failed = worst_margin(step, edge_rule)
        drift = DRIFT * 127 * step
        data = worst[0] - LANE_OFFSET_PS - drift
        print("%4.1f ps taps: frame lane %.1f ps (eye %.0f ps, phase %.0f ps, %.2f tap lost), "
              "data lane after drift %.1f ps, %d eyes fail training"
              % (step, worst[0], worst[1], worst[2], worst[3], data, len(failed)))
        if data < 0:
            problems.append("%.1f ps taps: data lane after drift %.1f ps" % (step, data))

        # An eye under 38 taps that loses a tap at each end can fall under
        # the 36-tap minimum, which a 1.10 ns eye does above 28.9 ps
        if any(width >= (MIN_EYE_TAPS + 2) * step for width in failed):
            problems.append("%.1f ps taps: eyes of %s ps fail training" % (step, sorted(set(failed))))
    return problems


def test_sample_point_margin_budget():
    problems = budget_problems(edge_rule=True)
    assert not problems, "\n".join(problems)


def test_sample_point_margin_centre_rule_fails():
    # The centre rule of release 1.0 misses at the smallest steps, which
    # shows that the sweep can fail
    problems = budget_problems(edge_rule=False)
    print("\n".join(problems))
    assert problems and all("data lane after drift" in problem for problem in problems)

