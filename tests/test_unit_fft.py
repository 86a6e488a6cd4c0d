# ============================================================================
# test_unit_fft.py  FFT RTL against the bit-exact model
# ============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model import ocm_model as model  # noqa: E402
from model import vectors  # noqa: E402
import rtlsim  # noqa: E402

N = model.FRAME
PAIRS = model.PAIRS
FULL = model.DATA_MAX
FLUSH_FRAMES = 3
NO_RESET = 0xFFF


# Built on first use inside the tests, so a missing unit or a failed build
# fails every test instead of erroring in setup
def simulator():
    files = [rtlsim.testbench("fft")] + rtlsim.unit_sources("fft", "ocm_fft.sv")
    return rtlsim.build_verilator("fft", "tb_fft", files)


def four_state():
    files = [rtlsim.testbench("fft")] + rtlsim.unit_sources("fft", "ocm_fft.sv")
    return rtlsim.build_icarus("fft_icarus", "tb_fft", files)


# ============================================================================
# Stimulus
# ============================================================================

def random_tags(rng, frames):
    return rng.random(frames) < 0.7, rng.random(frames) < 0.3, rng.random(frames) < 0.1


def uniform_frames(rng, frames):
    return (rng.integers(model.DATA_MIN, FULL + 1, (frames, N)),
            rng.integers(model.DATA_MIN, FULL + 1, (frames, N)))


def tone_frames(rng, frames):
    # bin-centred, off-bin and two-tone frames at full scale
    n = np.arange(N)
    x = np.empty((frames, N), np.complex128)
    for f in range(frames):
        kind = f % 3
        k = rng.integers(0, N)
        if kind == 0:
            x[f] = FULL * np.exp(2j * np.pi * k * n / N)
        elif kind == 1:
            x[f] = FULL * np.exp(2j * np.pi * (k + rng.uniform(0.2, 0.8)) * n / N)
        else:
            x[f] = 0.6 * FULL * np.exp(2j * np.pi * k * n / N) \
                + 0.4 * FULL * np.exp(-2j * np.pi * rng.integers(0, N) * n / N)
    re = np.clip(model.round_away(x.real), model.DATA_MIN, FULL)
    im = np.clip(model.round_away(x.imag), model.DATA_MIN, FULL)
    return re, im


def impulse_frames(rng, frames):
    # one or two impulses a frame, on the lane edges and at random samples
    places = [0, 1, 2, 3, 1023, 1024, 1025, 2046, 2047]
    extremes = np.array([model.DATA_MIN, -FULL, -1, 1, FULL])
    re = np.zeros((frames, N), np.int64)
    im = np.zeros((frames, N), np.int64)
    for f in range(frames):
        where = places[f] if f < len(places) else int(rng.integers(0, N))
        re[f, where] = rng.choice(extremes)
        im[f, where] = rng.choice(extremes)
        if f % 2:
            other = int(rng.integers(0, N))
            re[f, other] += rng.choice(extremes[1:-1])
    return np.clip(re, model.DATA_MIN, FULL), im


def with_flush(rng, re, im, scale, tags):
    extra_re, extra_im = uniform_frames(rng, FLUSH_FRAMES)
    extra_tags = random_tags(rng, FLUSH_FRAMES)
    return (np.concatenate([re, extra_re]), np.concatenate([im, extra_im]),
            np.concatenate([scale, np.full(FLUSH_FRAMES, model.SCALE_ALL)]),
            tuple(np.concatenate([t, e]) for t, e in zip(tags, extra_tags)))


def run_case(binary, name, rng, re, im, scale, gap=0, spacing=0, noise=0, reset=None, seed=1, tags=None):
    frames = re.shape[0]
    scale = np.asarray(scale, np.int64)
    if tags is None:
        tags = random_tags(rng, frames)
    re, im, scale, tags = with_flush(rng, re, im, scale, tags)
    clean, cal, ovf_in = tags
    total = re.shape[0]

    lanes = (re[:, 0::2], im[:, 0::2], re[:, 1::2], im[:, 1::2])
    rows_in = rtlsim.stream_array(np.ones(total), np.ones(total), clean, cal, ovf_in, *lanes)
    a_re, a_im, b_re, b_im, ovf = model.fft_frames(*lanes, scale, ovf_in.copy())
    rows_out = rtlsim.stream_array(np.ones(total), np.ones(total), clean, cal, ovf,
                                   a_re, a_im, b_re, b_im).reshape(total, PAIRS, -1)

    reset_pair = np.full(total, NO_RESET)
    if reset is None:
        expected = [(rows_out.reshape(-1, 9), np.ones((total * PAIRS, 9), bool), frames * PAIRS)]
    else:
        frame, pair = reset
        reset_pair[frame] = pair
        before = rows_out.reshape(-1, 9)[:frame * PAIRS + pair]
        after = rows_out[frame + 1:].reshape(-1, 9)
        expected = [(before, np.ones(before.shape, bool), max(frame - 3, 0) * PAIRS),
                    (after, np.ones(after.shape, bool), (frames - frame - 1) * PAIRS)]

    folder = rtlsim.work_folder("fft_" + name)
    rtlsim.write_stream(folder / "in.txt", rows_in)
    rtlsim.write_columns(folder / "ctrl.txt", [(scale, 11), (reset_pair, 12)])
    done = rtlsim.run(binary, {"in": folder / "in.txt", "ctrl": folder / "ctrl.txt",
                                  "out": folder / "out.txt", "seed": seed, "gap": gap,
                                  "spacing": spacing, "noise": noise})
    assert int(done["frames"]) == total
    got = rtlsim.read_stream(folder / "out.txt")
    if len(got) == len(expected) + 1 and len(got[0]) == 0 and reset is None:
        got = got[1:]
    problems = rtlsim.check_segments(got, expected)
    print("fft %s: %d frames, %d with ovf, %s pairs in, %s out"
          % (name, frames, ovf[:frames].sum(), done["driven"], done["outputs"]))
    assert not problems, "\n".join(problems)
    return ovf[:frames]


# ============================================================================
# Cases
# ============================================================================

def test_scale_all_ones():
    rng = np.random.default_rng(201)
    re, im = vectors.data_frames(12, rng, model.window_hann_sinc())
    run_case(simulator(), "ones", rng, re, im, np.full(12, model.SCALE_ALL))


def test_scale_all_zeros_saturates():
    rng = np.random.default_rng(202)
    re, im = vectors.data_frames(12, rng, model.window_hann_sinc())
    ovf = run_case(simulator(), "zeros", rng, re, im, np.zeros(12, np.int64))
    assert ovf.sum() >= 4


def test_scale_changes_between_frames():
    # the schedule travels with the frame, and the scale input is random on
    # every pair but the first
    rng = np.random.default_rng(203)
    re, im = vectors.data_frames(14, rng, model.window_hann_sinc())
    scale = vectors.scale_schedule(14, rng, None)
    run_case(simulator(), "mixed", rng, re, im, scale, gap=25, spacing=40, noise=1, seed=5)


def test_random_full_scale_with_gaps():
    rng = np.random.default_rng(204)
    re, im = uniform_frames(rng, 10)
    scale = rng.integers(0, model.SCALE_ALL + 1, 10)
    scale[:3] = [model.SCALE_ALL, 0x3FF, 0x7FE]
    run_case(simulator(), "gaps", rng, re, im, scale, gap=50, spacing=1500, seed=6)


def test_tones():
    rng = np.random.default_rng(205)
    re, im = tone_frames(rng, 9)
    scale = np.array([model.SCALE_ALL, 0x3FF, 0x1FF] * 3)
    run_case(simulator(), "tones", rng, re, im, scale)


def test_impulses():
    rng = np.random.default_rng(206)
    re, im = impulse_frames(rng, 12)
    scale = np.array([0, model.SCALE_ALL, 0x555, 0x2AA] * 3)
    run_case(simulator(), "impulses", rng, re, im, scale, gap=10, seed=7)


def test_last_turn_saturation_alone():
    # Lane samples 1 mod 4 at -512 add up exactly to -131072 at the last
    # group, and every difference before it is zero. Only stage 10 halves
    # (0x200), so the -j turn after stage 9 is the only saturation of the
    # frame, and -511 stays clear.
    rng = np.random.default_rng(209)
    re = np.zeros((4, N), np.int64)
    for frame, (offset, value) in enumerate([(2, -512), (2, -511), (3, -512), (3, -511)]):
        re[frame, offset::8] = value
    im = np.zeros_like(re)
    no_tags = np.zeros(4, bool)
    ovf = run_case(simulator(), "last_turn", rng, re, im, np.full(4, 0x200), gap=5, seed=9,
                   tags=(no_tags, no_tags, no_tags))
    assert list(ovf) == [True, False, True, False]


def test_reset_mid_stream():
    rng = np.random.default_rng(207)
    re, im = vectors.data_frames(12, rng, model.window_hann_sinc())
    scale = vectors.scale_schedule(12, rng, None)
    run_case(simulator(), "reset", rng, re, im, scale, gap=10, reset=(5, 300), seed=8)


def test_four_state_controls_after_reset():
    rng = np.random.default_rng(208)
    frames = 4
    re, im = uniform_frames(rng, frames)
    folder = rtlsim.work_folder("fft_four_state")
    tags = random_tags(rng, frames)
    rows = rtlsim.stream_array(np.ones(frames), np.ones(frames), *tags,
                               re[:, 0::2], im[:, 0::2], re[:, 1::2], im[:, 1::2])
    rtlsim.write_stream(folder / "in.txt", rows)
    rtlsim.write_columns(folder / "ctrl.txt", [(np.array([model.SCALE_ALL, 0, 0x3FF, 0x555]), 11),
                                               (np.full(frames, NO_RESET), 12)])
    done = rtlsim.run(four_state(), {"in": folder / "in.txt", "ctrl": folder / "ctrl.txt",
                                   "out": folder / "out.txt", "gap": 10, "tail": 3000})
    assert int(done["outputs"]) >= PAIRS, "no frame left the FFT in the four-state run"
    assert int(done["unknown"]) == 0
