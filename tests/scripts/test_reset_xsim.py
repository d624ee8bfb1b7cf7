import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "reset_xsim"
SCRIPT = ROOT / "scripts" / "reset_xsim.py"


def run(tmp_path, *arguments):
    command = [sys.executable, str(SCRIPT), "--work", str(tmp_path)] + list(arguments)
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_reset_netlist_passes(tmp_path):
    result = run(tmp_path, "--top", "reset_pair", "--netlist", str(CASES / "good.v"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "netlist: 2 control outputs read in cycles 21 to 36 after rst_n 16 clk cycles low" in result.stdout


def test_unreset_netlist_output_is_named(tmp_path):
    result = run(tmp_path, "--top", "reset_pair", "--netlist", str(CASES / "unreset.v"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL reset_xsim: netlist: ready is x in cycle 21" in result.stdout
    assert "dlv_data" not in result.stdout


def test_unreset_rtl_bit_is_named(tmp_path):
    result = run(tmp_path, "--design", str(CASES / "unreset.json"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL reset_xsim: rtl: status[1] is X or Z in cycle 21" in result.stdout
    assert "valid" not in result.stdout.split("FAIL", 1)[1]


def test_missing_netlist_fails(tmp_path):
    result = run(tmp_path, "--top", "reset_pair", "--netlist", str(CASES / "absent.v"))
    assert result.returncode == 1
    assert "FAIL reset_xsim: missing" in result.stdout
