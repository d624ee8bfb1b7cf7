import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flat_timing"
SCRIPT = ROOT / "scripts" / "flat_timing.py"


def run(tmp_path, sdc_dir, *extra):
    command = [sys.executable, str(SCRIPT), "--top", "top", "--instances", "u_link0", "u_link1",
               "--top-netlist", str(CASES / "top.v"), "--partition-netlist", str(CASES / "part.v"),
               "--sdc-dir", str(CASES / sdc_dir), "--modes", "func", "--work", str(tmp_path)]
    if "--macros" not in extra:
        command += ["--macros", "0"]
    return subprocess.run(command + list(extra), capture_output=True, text=True, check=False)


def test_clean_constraints_pass(tmp_path):
    result = run(tmp_path, "good")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "note: no parasitics" in result.stdout
    for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        for corner in ("slow", "fast"):
            assert f"FIGURE flat_{name}_ps_func_{corner} " in result.stdout


def test_hold_violation_fails(tmp_path):
    result = run(tmp_path, "hold", "--corners", "slow")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL flat_timing: func slow: hold slack -16.0 ps" in result.stdout


def test_missing_macros_fail(tmp_path):
    # the design is expected to hold retry buffer macros, and these netlists have none
    result = run(tmp_path, "good", "--corners", "slow", "--macros", "1")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL flat_timing: func slow: 0 retry buffer macros found, expected 1" in result.stdout


def test_unread_parasitics_fail(tmp_path):
    result = run(tmp_path, "good", "--corners", "slow", "--top-spef", str(CASES / "absent.spef"),
                 "--partition-spef", str(CASES / "absent.spef"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "cannot read" in result.stdout and "absent.spef" in result.stdout


def test_missing_mode_constraints_fail(tmp_path):
    result = run(tmp_path, "good", "--corners", "slow", "--modes", "shift")
    assert result.returncode == 1
    assert "FAIL flat_timing: shift slow: cannot read" in result.stdout


def run_gated(tmp_path, sdc_dir):
    gated = CASES / "gated"
    command = [sys.executable, str(SCRIPT), "--top", "top", "--instances", "u_link0", "u_link1",
               "--top-netlist", str(gated / "top.v"), "--partition-netlist", str(CASES / "part.v"),
               "--top-spef", str(gated / "top.spef"), "--partition-spef", str(gated / "part.spef"),
               "--sdc-dir", str(CASES / sdc_dir), "--modes", "shift", "--corners", "slow", "--macros", "0",
               "--work", str(tmp_path)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_gate_held_open_by_scan_enable_is_timed(tmp_path):
    # With the test enable held at 1 the timer would give clk_axi no latency,
    # and the path from the gated register back into the partition would read
    # a hold miss of 27.9 ps.
    result = run_gated(tmp_path, "gated")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "note: shift slow: test enable released on u_gate" in result.stdout
    assert "FIGURE flat_hold_wns_ps_shift_slow " in result.stdout


def test_gate_open_only_by_test_enable_is_timed_open(tmp_path):
    result = run_gated(tmp_path, "gate_held")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "u_gate, open only by its test enable" in result.stdout
    assert "FIGURE flat_hold_wns_ps_shift_slow " in result.stdout


def test_gated_clock_figures(tmp_path):
    result = run_gated(tmp_path, "gated")
    assert result.returncode == 0, result.stdout + result.stderr
    for name in ("pair0_alignment_ps", "axi_minus_free_ps", "middle_alignment_ps", "hold_clk_to_axi_ps",
                 "hold_axi_to_clk_ps"):
        assert f"FIGURE flat_{name}_shift_slow " in result.stdout


def run_taps(tmp_path, case, *extra):
    command = [sys.executable, str(SCRIPT), "--top", "top", "--instances", "u_link0", "u_link1",
               "--top-netlist", str(CASES / case / "top.v"), "--partition-netlist", str(CASES / "taps" / "part.v"),
               "--sdc-dir", str(CASES / "taps"), "--modes", "func", "--macros", "0", "--work", str(tmp_path)]
    return subprocess.run(command + list(extra), capture_output=True, text=True, check=False)


def test_aligned_taps_pass(tmp_path):
    result = run_taps(tmp_path, "taps", "--propagated-clocks", "--require-taps")
    assert result.returncode == 0, result.stdout + result.stderr
    # the free gate's enable is the inverted scan_en, held at 1
    assert "note: func slow: function enable released on free_gate" in result.stdout
    for corner in ("slow", "fast"):
        for name in ("pair0_tap_arrival_ps", "pair0_u_link0_clk_arrival_ps", "pair0_top_mean_ps",
                     "pair0_port_mean_ps", "pair0_alignment_ps", "middle_alignment_ps", "axi_minus_free_ps"):
            assert f"FIGURE flat_{name}_func_{corner} " in result.stdout
        assert f"FIGURE flat_pair0_top_registers_func_{corner} 4" in result.stdout
        assert f"FIGURE flat_pair0_port_registers_func_{corner} 4" in result.stdout
        assert f"FIGURE flat_middle_registers_func_{corner} 2" in result.stdout
        assert f"FIGURE flat_free_registers_func_{corner} 1" in result.stdout
        assert f"FIGURE flat_hold_axi_to_clk_ps_func_{corner} none" not in result.stdout
        # the gate sits on the free gate's own net
        assert f"FIGURE flat_axi_chain_stages_func_{corner} 0" in result.stdout


def test_gate_behind_its_own_chain_finds_free_group(tmp_path):
    # As in the top's layout: the middle net drives the free-running gate, a
    # free register and a chain of its own (a pair of inverters) that ends on
    # the register block's gate.
    result = run_taps(tmp_path, "axi_chain", "--propagated-clocks", "--require-taps")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "u_gate is fed through 2 clock stages (align_axi_1, align_axi_2) from middle1/Y" in result.stdout
    for corner in ("slow", "fast"):
        assert f"FIGURE flat_axi_chain_stages_func_{corner} 2" in result.stdout
        assert f"FIGURE flat_axi_registers_func_{corner} 1" in result.stdout
        # one register behind the free-running gate, one on the middle net itself
        assert f"FIGURE flat_free_registers_func_{corner} 2" in result.stdout
        assert f"FIGURE flat_middle_registers_func_{corner} 3" in result.stdout
        assert f"FIGURE flat_middle_pair_func_{corner} 0" in result.stdout
        assert f"FIGURE flat_pair0_leaf_registers_func_{corner} 2" in result.stdout
        for name in ("axi_mean_ps", "free_mean_ps", "axi_minus_free_ps", "hold_clk_to_axi_ps", "hold_axi_to_clk_ps"):
            figure = re.search(rf"^FIGURE flat_{name}_func_{corner} (\S+)$", result.stdout, re.M)
            assert figure and figure.group(1) != "none", name
        gated = float(re.search(rf"^FIGURE flat_axi_mean_ps_func_{corner} (\S+)$", result.stdout, re.M).group(1))
        free = float(re.search(rf"^FIGURE flat_free_mean_ps_func_{corner} (\S+)$", result.stdout, re.M).group(1))
        skew = float(re.search(rf"^FIGURE flat_axi_minus_free_ps_func_{corner} (\S+)$", result.stdout, re.M).group(1))
        assert abs(skew - (gated - free)) < 0.11


def test_chain_from_net_without_free_registers_fails(tmp_path):
    # The chain hangs on the pair's tap, whose net reaches no register of the
    # top but through the chain: the free group is empty.
    result = run_taps(tmp_path, "axi_chain_alone", "--propagated-clocks", "--require-taps")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "u_gate is fed through 2 clock stages (align_axi_1, align_axi_2) from clock_tap/Y" in result.stdout
    for corner in ("slow", "fast"):
        assert f"FAIL flat_timing: func {corner}: the free register group beside u_gate is empty" in result.stdout
        assert f"FIGURE flat_free_registers_func_{corner} 0" in result.stdout
    assert result.stdout.count("FAIL flat_timing:") == 2


def test_late_leaves_fail(tmp_path):
    # ten buffers ahead of the top's leaf registers where the partitions have two
    result = run_taps(tmp_path, "late_leaves", "--propagated-clocks", "--corners", "slow")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL flat_timing: func slow: pair 0 (clock_tap) alignment +" in result.stdout
    assert "FAIL flat_timing: func slow: pair 0 leaves alignment +" in result.stdout
    assert "middle group" not in result.stdout


def test_split_taps_fail_when_required(tmp_path):
    result = run_taps(tmp_path, "split_taps", "--propagated-clocks", "--corners", "slow", "--require-taps")
    assert result.returncode == 1, result.stdout + result.stderr
    assert ("FAIL flat_timing: func slow: no clock tap: u_link0/clk and u_link1/clk have different drivers"
            " (clock_tap/Y, other_clock_tap/Y)") in result.stdout

    result = run_taps(tmp_path, "split_taps", "--propagated-clocks", "--corners", "slow")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "note: func slow: no clock taps, so no alignment" in result.stdout


def test_alignment_with_ideal_clocks_fails(tmp_path):
    result = run_taps(tmp_path, "taps", "--corners", "slow")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL flat_timing: func slow: clock alignment needs propagated clocks" in result.stdout
