import csv
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "mbist_map"
MBIST_CASES = ROOT / "tests" / "cases" / "netlist_mbist"
SCRIPTS = ROOT / "scripts"


def write_map(tmp_path, partition, top=None):
    out = tmp_path / "mbist.csv"
    command = [sys.executable, str(SCRIPTS / "mbist_map.py"), "--partition-def", str(CASES / partition),
               "--macro-lef", str(CASES / "fakeram_256x128.lef"), "--out", str(out)]
    if top:
        command += ["--top-def", str(CASES / top)]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    rows = list(csv.DictReader(out.open())) if out.exists() else []
    return result, rows


def test_top_map_numbers_macros_as_fail_macro(tmp_path):
    result, rows = write_map(tmp_path, "link.def", "top.def")
    assert result.returncode == 0, result.stdout
    assert [row["fail_macro"] for row in rows] == [str(number) for number in range(8)]
    row = rows[6]
    assert (row["link"], row["macro"], row["instance"]) == ("1", "2", "u_link1/u_retry_buffer.u_ram2.u_macro")
    assert (row["rows"], row["column"], row["word_bits"], row["orient"]) == ("0-255", "2", "383:256", "FN")
    assert (row["x_min_um"], row["y_min_um"], row["x_max_um"], row["y_max_um"]) == ("323.136", "19.440", "339.856", "103.440")


def test_partition_map_has_no_link(tmp_path):
    result, rows = write_map(tmp_path, "link.def")
    assert result.returncode == 0, result.stdout
    assert [(row["fail_macro"], row["link"], row["macro"]) for row in rows] == [("", "", str(k)) for k in range(4)]
    assert rows[0]["x_min_um"] == "76.896"


@pytest.mark.parametrize("partition, top, message", [
    ("link_three_macros.def", None, "macros [0, 1, 2], expected 0 to 3"),
    ("link.def", "top_mirrored.def", "u_link1 is placed FN; the map handles partitions in R0 (N) only"),
])
def test_bad_layout_fails(tmp_path, partition, top, message):
    result, rows = write_map(tmp_path, partition, top)
    assert result.returncode == 1, result.stdout
    assert message in result.stdout
    assert not rows


def run_mbist(tmp_path, *extra):
    command = [sys.executable, str(SCRIPTS / "netlist_mbist.py"), "--design", str(MBIST_CASES / "good.json"),
               "--work", str(tmp_path), "--netlist", str(MBIST_CASES / "mini_top.v"),
               "--netlist", str(MBIST_CASES / "mini_link.v"), "--bench-list", str(tmp_path / "no_bench.f"),
               "--run-script", str(tmp_path / "no_run.sh"), *extra]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_memory_test_names_the_flagged_macro(tmp_path):
    result = run_mbist(tmp_path, "--mbist-map", str(MBIST_CASES / "mbist_map.csv"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FAIL_MACRO 4 is u_link1/u_retry.u_ram0, rows 0-255, retry word bits 127:0" in result.stdout


def test_memory_test_fails_on_a_map_that_names_another_macro(tmp_path):
    result = run_mbist(tmp_path, "--mbist-map", str(MBIST_CASES / "mbist_map_swapped.csv"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert ("the map names u_link1/u_retry.u_ram1 for FAIL_MACRO 4, but the stuck bit is in "
            "mini_bench.dut.u_link1.u_retry.u_ram0") in result.stdout


def test_memory_test_refuses_a_partition_map(tmp_path):
    table = tmp_path / "partition.csv"
    write_map(tmp_path, "link.def")
    table.write_text((tmp_path / "mbist.csv").read_text())
    result = run_mbist(tmp_path, "--mbist-map", str(table))
    assert result.returncode == 1
    assert "has no FAIL_MACRO number, so the map is not the top's" in result.stdout
