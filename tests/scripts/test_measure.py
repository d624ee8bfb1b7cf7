import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "measure"
SCRIPT = ROOT / "scripts" / "measure.py"


def run(def_name, *extra):
    command = [sys.executable, str(SCRIPT), "--def", str(CASES / def_name)] + list(extra)
    return subprocess.run(command, capture_output=True, text=True, check=False)


def figures(output):
    return {line.split()[1]: float(line.split()[2]) for line in output.splitlines() if line.startswith("FIGURE ")}


def test_partition_figures():
    result = run("link_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    values = figures(result.stdout)
    # 1.944 um of cell width in 0.27 um rows, over a 5.4 by 2.7 um core
    assert values["d2d_link_utilization_pct"] == pytest.approx(3.6)
    assert values["d2d_link_slvt_pct"] == pytest.approx(25.0)


def test_top_channels_at_plan():
    result = run("top_good.def", "--lef", str(CASES / "d2d_link.lef"))
    assert result.returncode == 0, result.stdout + result.stderr
    values = figures(result.stdout)
    assert values["d2d_top_channel_west_um"] == pytest.approx(10.0)
    assert values["d2d_top_channel_u_link3_u_link4_um"] == pytest.approx(10.0)
    assert values["d2d_top_channel_east_um"] == pytest.approx(10.0)
    assert values["d2d_top_channel_north_um"] == pytest.approx(12.0)


@pytest.mark.parametrize("def_name, message", [
    ("link_slvt.def", "50.0% of the standard cells are SLVT, over 28%"),
    ("top_slvt.def", "66.7% of the standard cells are SLVT, over 28%"),
    ("top_wide_channel.def", "the u_link3_u_link4 channel is 13.000 um wide, over 12.0"),
])
def test_limit_fails(def_name, message):
    result = run(def_name, "--lef", str(CASES / "d2d_link.lef"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL measure: {message}" in result.stdout


def test_partition_without_lef_fails():
    result = run("top_good.def")
    assert result.returncode == 1
    assert "FAIL measure: no LEF size for d2d_link" in result.stdout
