import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "hold_chains"
SCRIPT = ROOT / "scripts" / "hold_chains.py"
LEFS = [str(CASES / "cells.lef"), str(CASES / "d2d_link.lef")]

LINK_TABLE = {
    "port txl_data -> register": (1, 5),
    "port phy_rx_data -> register": (1, 2),
    "register -> port phy_tx_data": (1, 1),
    "register -> scan": (1, 1),
}
TOP_TABLE = {
    "partition phy_tx_data -> strip buffer": (2, 3),
    "register -> port fab*_data": (2, 2),
    "partition dlv_data -> register": (1, 1),
}


def run(def_path, netlist, *extra):
    command = [sys.executable, str(SCRIPT), "--def", str(def_path), "--netlist", str(netlist)] + list(extra)
    return subprocess.run(command, capture_output=True, text=True, check=False)


def run_link(*extra, def_path=CASES / "link.def", netlist=CASES / "link.v"):
    return run(def_path, netlist, "--lef", *LEFS, *extra)


def run_top(*extra, def_path=CASES / "top.def", netlist=CASES / "top.v"):
    return run(def_path, netlist, "--lef", *LEFS, "--partition-def", str(CASES / "link.def"), *extra)


def table(output):
    rows = {}
    for line in output.splitlines():
        match = re.match(r"(.+ -> .+?)\s+(\d+)\s+(\d+)\s+[\d.]+$", line)
        if match:
            rows[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return rows


def variant(tmp_path, name, old, new):
    text = (CASES / name).read_text()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new, 1))
    return path


# tables

def test_partition_chains_by_interface():
    result = run_link("--max-hold-cells", "9", "--max-placed", "16")
    assert result.returncode == 0, result.stdout + result.stderr
    assert table(result.stdout) == LINK_TABLE
    assert "hold and delay cells 9, placed cells 16" in result.stdout
    assert "PASS hold_chains: d2d_link 9 hold and delay cells, 16 placed cells" in result.stdout


def test_directions_by_name_give_the_same_table():
    result = run(CASES / "link.def", CASES / "link.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert table(result.stdout) == LINK_TABLE
    assert ("pin directions by name for 3 masters that no LEF describes: "
            "BUFx2_ASAP7_75t_R, HB1xp67_ASAP7_75t_R, SDFHx1_ASAP7_75t_R") in result.stdout


def test_top_chains_and_die_total():
    result = run_top("--max-hold-cells", "6", "--max-die-placed", "44")
    assert result.returncode == 0, result.stdout + result.stderr
    assert table(result.stdout) == TOP_TABLE
    assert "die placed cells 44 = 12 in d2d_top + 2 x 16 in d2d_link" in result.stdout
    assert "PASS hold_chains: d2d_top 6 hold and delay cells, 12 placed cells, 44 placed cells on the die" \
        in result.stdout


def test_counts_agree_with_cell_classes():
    for def_name, netlist_name in (("link.def", "link.v"), ("top.def", "top.v")):
        ours = run(CASES / def_name, CASES / netlist_name, "--lef", *LEFS).stdout
        classes = subprocess.run([sys.executable, str(ROOT / "scripts" / "cell_classes.py"), str(CASES / def_name)],
                                 capture_output=True, text=True, check=True).stdout
        hold = re.search(r"^hold and delay\s+(\d+)", classes, re.M).group(1)
        placed = re.search(r"^placed cells\s+(\d+)", classes, re.M).group(1)
        assert f"hold and delay cells {hold}, placed cells {placed}" in ours


# limits

@pytest.mark.parametrize("level, limit, message", [
    ("link", ["--max-hold-cells", "8"], "d2d_link has 9 hold and delay cells, over 8"),
    ("link", ["--max-placed", "15"], "d2d_link has 16 placed cells, over 15"),
    ("top", ["--max-hold-cells", "5"], "d2d_top has 6 hold and delay cells, over 5"),
    ("top", ["--max-die-placed", "43"], "the die has 44 placed cells, over 43"),
])
def test_limit_exceeded_fails(level, limit, message):
    result = run_link(*limit) if level == "link" else run_top(*limit)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL hold_chains: {message}" in result.stdout
    assert "PASS" not in result.stdout


def test_die_limit_without_partition_fails():
    result = run_link("--max-die-placed", "100")
    assert result.returncode == 1
    assert "FAIL hold_chains: --max-die-placed needs --partition-def" in result.stdout


def test_top_without_partition_copies_fails():
    result = run(CASES / "link.def", CASES / "link.v", "--partition-def", str(CASES / "link.def"))
    assert result.returncode == 1
    assert "FAIL hold_chains: d2d_link places no d2d_link" in result.stdout


# inputs that stop the count

def test_missing_file_fails(tmp_path):
    result = run_link(netlist=tmp_path / "absent.v")
    assert result.returncode == 1
    assert f"FAIL hold_chains: missing {tmp_path / 'absent.v'}" in result.stdout


def test_def_without_components_fails(tmp_path):
    bare = tmp_path / "bare.def"
    bare.write_text("VERSION 5.8 ;\nDESIGN d2d_link ;\nEND DESIGN\n")
    result = run_link(def_path=bare)
    assert result.returncode == 1
    assert "has no DESIGN or no COMPONENTS" in result.stdout


def test_component_count_mismatch_fails(tmp_path):
    result = run_link(def_path=variant(tmp_path, "link.def", "COMPONENTS 18 ;", "COMPONENTS 19 ;"))
    assert result.returncode == 1
    assert "18 components read, the DEF counts 19" in result.stdout


def test_hold_cell_missing_from_netlist_fails(tmp_path):
    extra = "    - hold9 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 1080 ) N ;\nEND COMPONENTS"
    text = (CASES / "link.def").read_text().replace("COMPONENTS 18 ;", "COMPONENTS 19 ;")
    path = tmp_path / "link.def"
    path.write_text(text.replace("END COMPONENTS", extra))
    result = run_link(def_path=path)
    assert result.returncode == 1
    assert "FAIL hold_chains: 1 hold and delay cells of the DEF are not in the netlist (hold9)" in result.stdout


def test_hold_cell_missing_from_def_fails(tmp_path):
    path = variant(tmp_path, "link.def", "    - hold3 BUFx2_ASAP7_75t_R", "    - logic3 BUFx2_ASAP7_75t_R")
    result = run_link(def_path=path)
    assert result.returncode == 1
    assert "FAIL hold_chains: 1 hold and delay cells of the netlist are not in the DEF (hold3)" in result.stdout


def test_master_mismatch_fails(tmp_path):
    path = variant(tmp_path, "link.def", "- hold5 BUFx2_ASAP7_75t_R", "- hold5 HB1xp67_ASAP7_75t_R")
    result = run_link(def_path=path)
    assert result.returncode == 1
    assert "FAIL hold_chains: 1 instances have another master in the DEF than in the netlist (hold5)" \
        in result.stdout


@pytest.mark.parametrize("old, new, lef, message", [
    ("SDFHx1_ASAP7_75t_R tx_q", "SDFQx9_CUSTOM tx_q", True,
     "direction of pin CLK of SDFQx9_CUSTOM is unknown (no LEF describes SDFQx9_CUSTOM)"),
    ("    .SE(scan_en),\n    .SI(net6));", "    .SEN(scan_en),\n    .SI(net6));", True,
     "pin SEN of SDFHx1_ASAP7_75t_R is not in its LEF"),
    ("SDFHx1_ASAP7_75t_R tx_q", "SDFQx9_CUSTOM tx_q", False,
     "direction of pin CLK of SDFQx9_CUSTOM is unknown (no LEF describes SDFQx9_CUSTOM)"),
])
def test_unknown_direction_fails(tmp_path, old, new, lef, message):
    netlist = variant(tmp_path, "link.v", old, new)
    result = run_link(netlist=netlist) if lef else run(CASES / "link.def", netlist)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL hold_chains: {message}" in result.stdout


def test_inout_pin_in_lef_fails(tmp_path):
    lef = variant(tmp_path, "cells.lef", "  PIN Y\n    DIRECTION OUTPUT ;", "  PIN Y\n    DIRECTION INOUT ;")
    result = run(CASES / "link.def", CASES / "link.v", "--lef", str(lef))
    assert result.returncode == 1
    assert "FAIL hold_chains: pin Y of BUFx2_ASAP7_75t_R has direction inout in its LEF" in result.stdout


def test_partition_bus_width_fails(tmp_path):
    netlist = variant(tmp_path, "top.v", ".phy_tx_data(link1_tx[1:0])", ".phy_tx_data(link1_tx[0])")
    result = run_top(netlist=netlist)
    assert result.returncode == 1
    assert "FAIL hold_chains: pin phy_tx_data of d2d_link has 2 bits in its LEF, 1 connected" in result.stdout


@pytest.mark.parametrize("old, new, message", [
    (" wire net1;", " wire net1 @;", "link.v:18: cannot parse '@;'"),
    ("endmodule", "", "module d2d_link has no endmodule"),
    (" BUFx2_ASAP7_75t_R hold8 (.A(net10),\n    .Y(net11));", " BUFx2_ASAP7_75t_R hold8 (net10, net11);",
     "instance hold8 connects its pins by position"),
    (" BUFx2_ASAP7_75t_R hold8 (", " BUFx2_ASAP7_75t_R hold7 (", "instance hold7 appears twice"),
    ("module d2d_link (", "module d2d_core (", "has no module d2d_link"),
    ("input [1:0] phy_rx_data;", "input [a:0] phy_rx_data;", "cannot parse the statement"),
    ("output scan_out;", "inout scan_out;", "port scan_out is inout"),
    ("assign scan_out = \\tree_q[2] ;", "assign scan_out = dlv_data;",
     "an assign to scan_out has 1 bits on the left and 2 on the right"),
    ("    .Y(net3));", "    .Y(net2));", "net net2 has two drivers"),
    ("BUFx2_ASAP7_75t_R hold1 (.A(net1),", "BUFx2_ASAP7_75t_R hold1 (.A(net3),", "hold cells loop through hold1"),
    ("BUFx2_ASAP7_75t_R hold4 (.A(txl_data[2]),", "BUFx2_ASAP7_75t_R hold4 (.A(),",
     "hold cell hold4 has 0 connected inputs, not one"),
])
def test_bad_netlist_fails(tmp_path, old, new, message):
    result = run_link(netlist=variant(tmp_path, "link.v", old, new))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL hold_chains: " in result.stdout and message in result.stdout
    assert "PASS" not in result.stdout and "Traceback" not in result.stderr


def test_listed_limit_is_open(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("project:d2d_link:hold_cells  over the target on this tree\n")
    result = run_link("--max-hold-cells", "1", "--pending", str(pending))
    assert result.returncode == 0, result.stdout
    assert "OPEN hold_chains: d2d_link has" in result.stdout
    assert "listed as project:d2d_link:hold_cells" in result.stdout


def test_unlisted_limit_still_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("project:d2d_top:hold_cells  another level\n")
    result = run_link("--max-hold-cells", "1", "--pending", str(pending))
    assert result.returncode == 1
    assert "FAIL hold_chains: d2d_link has" in result.stdout
