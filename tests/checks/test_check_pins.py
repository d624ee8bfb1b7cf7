import csv
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "pins"
SCRIPTS = ROOT / "scripts"


def run(script, *arguments):
    command = [sys.executable, str(SCRIPTS / script), *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_table_from_def(tmp_path):
    table = tmp_path / "pins.csv"
    result = run("pin_order.py", "--def", CASES / "link.def", "--out", table)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "10 pins, 2 east, 3 north, 3 south, 2 west" in result.stdout
    rows = {row["pin"]: row for row in csv.DictReader(table.open())}
    assert "VDD" not in rows and len(rows) == 10
    assert rows["rdret_in[1]"] == {"pin": "rdret_in[1]", "bus": "rdret_in", "bit": "1", "direction": "input",
                                   "side": "west", "layer": "M6", "x_um": "0.250", "y_um": "4.240", "order": "1"}
    assert rows["phy_tx_data[0]"]["side"] == "south" and rows["phy_tx_data[0]"]["order"] == "2"
    assert rows["clk"]["side"] == "north" and rows["clk"]["bit"] == ""


def test_partition_passes_from_def_and_table(tmp_path):
    table = tmp_path / "pins.csv"
    run("pin_order.py", "--def", CASES / "link.def", "--out", table)
    for source in (CASES / "link.def", table):
        result = run("check_pins.py", "--partition", source)
        assert result.returncode == 0, result.stdout
        assert "pin order matches the floorplan's rules (partition only)" in result.stdout


def test_top_passes():
    result = run("check_pins.py", "--partition", CASES / "link.def", "--top", CASES / "top.def")
    assert result.returncode == 0, result.stdout
    assert "FIGURE phy_offset_um_link1 196.128" in result.stdout


@pytest.mark.parametrize("partition, top, message", [
    ("link_rdret_uneven.def", None,
     "d2d_link: 1 rdret bits leave at another height than they enter, first bit 1 (4.240 and 4.304 um)"),
    ("link_txl_south.def", None, "d2d_link: txl_data[0] is on south M5, planned north M5"),
    ("link.def", "top_rdret_off.def",
     "d2d_top: 1 rdret bits are not at the partitions' heights, first bit 1 (4.304 um, the partition's 4.240 um and 0.000 um)"),
    ("link.def", "top_phy_shifted.def",
     "d2d_top: the PHY pins of link 1 are not straight below its partition's (offsets 196.128 to 196.192 um)"),
])
def test_broken_rule_fails(partition, top, message):
    arguments = ["--partition", CASES / partition] + (["--top", CASES / top] if top else [])
    result = run("check_pins.py", *arguments)
    assert result.returncode == 1, result.stdout
    assert f"FAIL check_pins: {message}" in result.stdout


def test_unreadable_table_fails(tmp_path):
    table = tmp_path / "pins.csv"
    table.write_text("pin,side\nclk,north\n")
    result = run("check_pins.py", "--partition", table)
    assert result.returncode == 1
    assert "FAIL check_pins:" in result.stdout
