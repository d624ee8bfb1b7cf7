import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
KIT = Path("/opt/orfs/flow/platforms/asap7")


def run(script, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_comparison_reports_gaps():
    case = CASES / "clock_correlation" / "good"
    result = run("compare_parasitics.py", "--flow", case, "--signoff", case)
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"^pair0\s+595\.2\s+-5\.2", result.stdout, re.M), result.stdout
    assert "RESULT flow worst gap at taps, pins and means 12.2 ps, over 5 ps" in result.stdout
    assert re.search(r"^trunk\s+1\s+signoff C\s+10\.20 R\s+102\.0", result.stdout, re.M), result.stdout


def test_comparison_fails_on_an_unparsed_line():
    case = CASES / "clock_correlation" / "bad"
    result = run("compare_parasitics.py", "--flow", case, "--signoff", case)
    assert result.returncode == 1
    assert "FAIL unparsed line" in result.stdout


def test_trunk_wires_by_width():
    result = run("trunk_wires.py", "--def", CASES / "trunk_wires" / "trunk.def",
                 "--rules", KIT / "rcx_patterns.rules", "--wire-values", KIT / "setRC.tcl")
    assert result.returncode == 0, result.stdout + result.stderr
    line = next(line for line in result.stdout.splitlines() if line.startswith("clock_trunk_west_1_out"))
    assert "M6@0.160 100.0 um" in line
    # 100 um of M6 at the tabled 11.88 ohm/um, and a fifth of that at 0.16 um
    assert re.search(r"wire 1207 tabled, 257 drawn, vias 24", line), line
    line = next(line for line in result.stdout.splitlines() if line.startswith("clock_tap_0_1_out"))
    assert re.search(r"wire 594 tabled, 594 drawn, vias 12", line), line


def test_trunk_wires_fails_without_nets():
    result = run("trunk_wires.py", "--def", CASES / "trunk_wires" / "no_nets.def",
                 "--rules", KIT / "rcx_patterns.rules", "--wire-values", KIT / "setRC.tcl")
    assert result.returncode == 1
    assert "FAIL no NETS section" in result.stdout
