import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "cell_classes.py"
CASES = ROOT / "tests" / "cases" / "floorplan"


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True, check=False)


def test_partitions_count_as_macros():
    result = run(CASES / "top_on_grid.def")
    assert result.returncode == 0, result.stdout
    assert "macro                   2" in result.stdout
    assert "placed cells            0" in result.stdout


def test_def_without_components_fails(tmp_path):
    bare = tmp_path / "bare.def"
    bare.write_text("VERSION 5.8 ;\nDESIGN top ;\nEND DESIGN\n")
    result = run(bare)
    assert result.returncode == 1
    assert "has no COMPONENTS" in result.stdout
