import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "scan_shift"
SCRIPT = ROOT / "scripts" / "scan_map.py"


def run(tmp_path, netlists, top, *extra):
    out = tmp_path / "scan.csv"
    command = [sys.executable, str(SCRIPT), "--top", top, "--out", str(out), *extra]
    for netlist in netlists:
        command += ["--netlist", str(CASES / netlist)]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    rows = list(csv.DictReader(out.open())) if out.exists() else []
    return result, rows


def stitched(map_name):
    lines = (CASES / map_name).read_text().splitlines()[1:]
    return [tuple(line.split("\t")) for line in lines if line.strip()]


def test_traced_order_matches_the_stitch(tmp_path):
    result, rows = run(tmp_path, ["good.v"], "scan_pair")
    assert result.returncode == 0, result.stdout + result.stderr
    assert [(row["chain"], row["position"], row["flop"]) for row in rows] == stitched("good_map.tsv")
    assert {row["level"] for row in rows} == {"scan_pair"}


def test_die_lists_partition_chains_by_scan_bit(tmp_path):
    result, rows = run(tmp_path, ["die_top.v", "die_link.v"], "die_top", "--partition-module", "die_link")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "65 chains, 130 flops" in result.stdout
    link7 = [(row["position"], row["flop"], row["level"]) for row in rows if row["chain"] == "63"]
    assert link7 == [("0", "u_link7/c7_first", "die_link"), ("1", "u_link7/c7_second", "die_link")]
    assert [row["flop"] for row in rows if row["chain"] == "64"] == ["top_first", "top_second"]


def test_broken_chain_fails(tmp_path):
    result, rows = run(tmp_path, ["broken.v"], "scan_pair")
    assert result.returncode == 1, result.stdout
    assert "FAIL scan_map: scan_pair: after u_core.count_q[0]$_DFF_P_ the chain reaches nothing" in result.stdout
    assert not rows


def test_partition_chain_without_its_netlist_fails(tmp_path):
    result, _ = run(tmp_path, ["die_top.v"], "die_top", "--partition-module", "die_link")
    assert result.returncode == 1, result.stdout
    assert "FAIL scan_map: chain 0 passes u_link0, whose netlist was not given" in result.stdout
