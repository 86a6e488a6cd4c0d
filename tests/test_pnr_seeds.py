# ============================================================================
# test_pnr_seeds.py  Seed table of a full run and stopped seeds
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SEEDS = ROOT / "scripts" / "pnr_seeds.py"
REPORT = ROOT / "scripts" / "pnr_report.py"

# Router1 and router2 progress rows as nextpnr 0.11 prints them
ROUTER1_LOG = """Info: Routing..
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:     166000 |    27991     137820 |  433   567 |    161868|      20.05    4265.54|
Info:     167000 |    28507     138304 |  516   484 |    161759|     753.85    5019.39|
"""
ROUTER2_LOG = """Info: Routing..
Info:     iter=1 wires=301522 overused=22519 overuse=28413 archfail=NA
Info:     iter=2 wires=300112 overused=11812 overuse=13940 archfail=NA
"""


def result(state, dsp=130.0, hold=True):
    clocks = {"$glbnet$dsp_clk": {"achieved": dsp, "target": 125.0, "met": dsp >= 125.0}}
    return {"state": state, "text": "", "clocks": clocks, "hold": hold, "wall": "30:00"}


def table(tmp_path, results, committed=4):
    for seed, content in results.items():
        folder = tmp_path / f"seed{seed}"
        folder.mkdir()
        if content is not None:
            (folder / "result.json").write_text(content if isinstance(content, str) else json.dumps(content))
    return subprocess.run([sys.executable, str(SEEDS), "--root", str(tmp_path), "--seeds", *map(str, results),
                           "--committed", str(committed)], capture_output=True, text=True, timeout=60)


def test_release_rule_met(tmp_path):
    run = table(tmp_path, {1: result("met"), 2: result("missed", dsp=120.0), 3: result("met"), 4: result("met")})
    assert run.returncode == 0, run.stdout + run.stderr
    assert "120.00 MISSED" in run.stdout
    assert "seeds met: 1 3 4" in run.stdout


def test_committed_seed_alone_fails(tmp_path):
    stopped = {"state": "stopped", "text": "stopped at the limit of 120 min: router1 iteration 5"}
    run = table(tmp_path, {1: stopped, 2: result("missed", dsp=120.0), 3: stopped, 4: result("met")})
    assert run.returncode == 1
    assert "Seed 1: stopped" in run.stdout and "MISSED, seeds met: 4" in run.stdout


def test_committed_seed_missed_fails(tmp_path):
    run = table(tmp_path, {1: result("met"), 2: result("met"), 3: result("met"), 4: result("missed", dsp=124.0)})
    assert run.returncode == 1


def test_missing_and_unreadable_results_fail(tmp_path):
    run = table(tmp_path, {1: None, 2: "{", 3: result("met"), 4: result("met")})
    assert run.returncode == 0
    assert "result.json missing" in run.stdout and "unreadable" in run.stdout


def test_missing_other_seed_fails(tmp_path):
    run = table(tmp_path, {3: None, 4: result("met")})
    assert run.returncode == 1
    assert "Seed 3: failed" in run.stdout


def test_unknown_state_fails(tmp_path):
    run = table(tmp_path, {3: {"state": "neither"}, 4: result("met")})
    assert run.returncode == 1
    assert "no known state" in run.stdout


def stopped_report(tmp_path, log):
    run = tmp_path / "seed1"
    run.mkdir()
    (run / "nextpnr.log").write_text(log)
    process = subprocess.run([sys.executable, str(REPORT), str(run), "--exit-status", "124",
                              "--limit-minutes", "120"], capture_output=True, text=True, timeout=60)
    return process, json.loads((run / "result.json").read_text())


def test_stopped_router1_seed(tmp_path):
    process, written = stopped_report(tmp_path, ROUTER1_LOG)
    assert process.returncode == 1
    assert written["state"] == "stopped"
    assert "router1 iteration 167,000, 161,759 arcs still to route, 84 min in the router" in written["text"]


def test_stopped_router2_seed(tmp_path):
    process, written = stopped_report(tmp_path, ROUTER2_LOG)
    assert process.returncode == 1
    assert "router2 iteration 2, 11,812 overused wires of 300,112" in written["text"]


def test_stopped_in_placement(tmp_path):
    process, written = stopped_report(tmp_path, "Info: Running placer\n")
    assert process.returncode == 1
    assert written["text"].endswith("stopped in placement")
