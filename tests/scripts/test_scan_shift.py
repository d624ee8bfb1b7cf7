import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "scan_shift"
SCRIPT = ROOT / "scripts" / "scan_shift.py"


def run(tmp_path, netlists, top, scan_map, *extra):
    command = [sys.executable, str(SCRIPT), "--top", top, "--map", str(CASES / scan_map), "--work", str(tmp_path)]
    for netlist in netlists:
        command += ["--netlist", str(netlist if Path(netlist).is_absolute() else CASES / netlist)]
    return subprocess.run(command + list(extra), capture_output=True, text=True, check=False)


def test_good_chains_pass(tmp_path):
    result = run(tmp_path, ["good.v"], "scan_pair", "good_map.tsv")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain scan_pair/1 scan bit 1: 3 flops, u_core.count_q[0]$_DFF_P_ first, g_reg last" in result.stdout
    assert "FIGURE scan_longest_chain 3" in result.stdout


@pytest.mark.parametrize("netlist, scan_map, message", [
    ("swapped.v", "good_map.tsv", "chain scan_pair/0: 2 flops out of the map's order"),
    ("inverted.v", "good_map.tsv", "chain scan_pair/0: scan_out[0] follows scan_in[0] at no length"),
    ("broken.v", "good_map.tsv", "chain scan_pair/1: scan_out[1] follows scan_in[1] at no length"),
    ("long_chain.v", "good_map.tsv", "chain scan_pair/1: 4 flops between the ports, the map lists 3"),
    ("long_chain.v", "long_chain_map.tsv", "chains run from 3 to 4 flops, over 10% apart"),
])
def test_bad_chain_fails(tmp_path, netlist, scan_map, message):
    result = run(tmp_path, [netlist], "scan_pair", scan_map)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL scan_shift: {message}" in result.stdout


def test_flop_missing_from_netlist_fails(tmp_path):
    scan_map = tmp_path / "map.tsv"
    scan_map.write_text((CASES / "good_map.tsv").read_text().replace("f_reg", "no_such_reg"))
    result = run(tmp_path, ["good.v"], "scan_pair", scan_map)
    assert result.returncode == 1
    assert "no_such_reg is not in the netlist" in result.stdout


def test_chain_over_limit_fails(tmp_path):
    length = 1201
    lines = ["module long_scan(clk, scan_en, test_mode, scan_in, scan_out);", "  input clk;", "  input scan_en;",
             "  input test_mode;", "  input [0:0] scan_in;", "  output [0:0] scan_out;"]
    rows = ["chain\torder\tflop"]
    previous = "scan_in[0]"
    for position in range(length):
        output = "scan_out[0]" if position == length - 1 else f"q{position}"
        if position != length - 1:
            lines.append(f"  wire q{position};")
        lines.append(f"  SDFHx1_ASAP7_75t_R f{position} (.CLK(clk), .D(1'b0), .SE(scan_en), .SI({previous}), .QN({output}));")
        rows.append(f"0\t{position}\tf{position}")
        previous = output
    netlist = tmp_path / "long_scan.v"
    netlist.write_text("\n".join(lines + ["endmodule"]) + "\n")
    scan_map = tmp_path / "long_map.tsv"
    scan_map.write_text("\n".join(rows) + "\n")
    result = run(tmp_path / "work", [netlist], "long_scan", scan_map)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL scan_shift: the longest chain holds 1201 flops, over 1200" in result.stdout
    assert "FAIL scan_shift: chain" not in result.stdout


def test_die_with_partitions_passes(tmp_path):
    result = run(tmp_path, ["die_top.v", "die_link.v"], "die_top", "die_top_map.tsv",
                 "--partition-map", str(CASES / "die_link_map.tsv"), "--partition-module", "die_link")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain u_link7/7 scan bit 63: 2 flops" in result.stdout
    assert "chain die_top/0 scan bit 64: 2 flops" in result.stdout
    assert "FIGURE scan_chains 65" in result.stdout


def test_partition_balance_counts_the_top(tmp_path):
    other = tmp_path / "top_map.tsv"
    other.write_text("chain\torder\tflop\n0\t0\ta\n0\t1\tb\n0\t2\tc\n")
    result = run(tmp_path / "work", ["die_link.v"], "die_link", "die_link_map.tsv", "--other-map", str(other))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL scan_shift: chains run from 2 to 3 flops, over 10% apart" in result.stdout
