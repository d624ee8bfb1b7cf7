import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "floorplan"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"


def run(def_name="good.def", flow_dir="flow", scan_map="scan_map.tsv"):
    command = [sys.executable, str(SCRIPT), "--def", str(CASES / def_name), "--lef", str(CASES / "cells.lef"),
               "--flow-dir", str(CASES / flow_dir), "--scan-map", str(CASES / scan_map)]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    failed = set(re.findall(r"^FAIL (\S+):", result.stdout, re.M))
    return result, failed


def test_good_case_passes():
    result, failed = run()
    assert result.returncode == 0, result.stdout
    assert not failed
    assert "floorplan targets met" in result.stdout
    assert "utilization: 46.0%" in result.stdout


@pytest.mark.parametrize("def_name, expected", [
    ("low_utilization.def", {"utilization"}),
    ("cell_in_halo.def", {"halo/u_ram0"}),
    ("txl_on_south.def", {"pins/sides"}),
    ("rdret_uneven.def", {"pins/rdret_heights"}),
    ("macros_upright.def", {"macros/orientation", "macros/facing_pairs"}),
    ("pairs_back_to_back.def", {"macros/facing_pairs"}),
    ("stripe_on_m7.def", {"layers/def"}),
])
def test_bad_layout_is_named(def_name, expected):
    result, failed = run(def_name)
    assert result.returncode == 1, result.stdout
    assert failed == expected, result.stdout


@pytest.mark.parametrize("scan_map, expected", [
    ("unbalanced_scan_map.tsv", {"scan/balance"}),
    ("nine_chains_scan_map.tsv", {"scan/chains"}),
])
def test_bad_scan_map_is_named(scan_map, expected):
    result, failed = run(scan_map=scan_map)
    assert result.returncode == 1, result.stdout
    assert failed == expected, result.stdout


def test_long_chains_fail(tmp_path):
    flops = ["q\\[0\\]", "flop1", "flop2", "flop3"]
    lines = ["chain\torder\tflop"] + [f"{chain}\t{index}\t{flops[index % 4]}" for chain in range(2) for index in range(1201)]
    scan_map = tmp_path / "long_scan_map.tsv"
    scan_map.write_text("\n".join(lines) + "\n")
    result, failed = run(scan_map=scan_map)
    assert result.returncode == 1, result.stdout
    assert failed == {"scan/length"}, result.stdout


def test_wide_settings_fail():
    result, failed = run(flow_dir="wide_flow")
    assert result.returncode == 1, result.stdout
    assert failed == {"halo/setting", "layers/setting"}, result.stdout


def test_flow_without_layer_setting_fails(tmp_path):
    (tmp_path / "floorplan.tcl").write_text((CASES / "flow" / "floorplan.tcl").read_text())
    result, failed = run(flow_dir=tmp_path)
    assert result.returncode == 1, result.stdout
    assert failed == {"layers/setting"}, result.stdout


@pytest.mark.parametrize("change", [
    {"def_name": "no_such.def"},
    {"flow_dir": "no_such_flow"},
    {"scan_map": "no_such_scan_map.tsv"},
])
def test_missing_input_fails(change):
    result, failed = run(**change)
    assert result.returncode == 2, result.stdout
    assert failed == {"input"}, result.stdout


def test_misnumbered_scan_map_fails(tmp_path):
    scan_map = tmp_path / "gap_scan_map.tsv"
    scan_map.write_text("chain\torder\tflop\n0\t0\tflop0\n0\t2\tflop1\n")
    result, _ = run(scan_map=scan_map)
    assert result.returncode == 2, result.stdout
    assert "does not number its flops" in result.stdout


def run_top(def_name):
    command = [sys.executable, str(SCRIPT), "--top-def", str(CASES / def_name)]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return result, set(re.findall(r"^FAIL (\S+):", result.stdout, re.M))


def test_top_partitions_on_grid_pass():
    result, failed = run_top("top_on_grid.def")
    assert result.returncode == 0, result.stdout
    assert not failed
    assert "1.728 um step" in result.stdout


def test_top_partition_off_grid_fails():
    result, failed = run_top("top_off_grid.def")
    assert result.returncode == 1, result.stdout
    assert failed == {"grid/u_link0", "grid/u_link1"}
    assert "1.3 um off the 1.728 um step" in result.stdout
