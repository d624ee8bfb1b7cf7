import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "netlist_mbist"
SCRIPT = ROOT / "scripts" / "netlist_mbist.py"


def run(tmp_path, design):
    command = [sys.executable, str(SCRIPT), "--design", str(CASES / design), "--work", str(tmp_path),
               "--netlist", str(CASES / "mini_top.v"), "--netlist", str(CASES / "mini_link.v"),
               "--bench-list", str(tmp_path / "no_bench.f"), "--run-script", str(tmp_path / "no_run.sh")]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_both_runs_pass(tmp_path):
    result = run(tmp_path, "good.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE mbist_cycles 5200" in result.stdout
    assert "stuck bit in mini_bench.dut.u_link1.u_retry.u_ram0, flagged by the bench" in result.stdout


@pytest.mark.parametrize("design, message", [
    ("slow_march.json", "test=mbist reported_cycles=20001: the march took 20001 cycles, over 20000"),
    ("fault_elsewhere.json", "the stuck bit was armed in 0 macros, expected exactly one, u_ram0 of u_link2"),
    ("fault_elsewhere.json", "the last line is 'BENCH FAIL', not BENCH PASS"),
    ("no_plain_run.json", "neither the design file nor the run script lists a +test=mbist and a +test=mbist_fault run"),
])
def test_bad_run_fails(tmp_path, design, message):
    result = run(tmp_path, design)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout
