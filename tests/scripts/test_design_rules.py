import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "design_rules"
LIBRARY = ROOT / "flow" / "lib"

# The layout command and the kit folder are taken from the flow's own make
# files, so that the test runs the same program as the stages do.
SETTINGS = "design_rules_settings:\n\t@echo '$(LAYOUT)'\n\t@echo '$(PLATFORM_DIR)'\n"

SCRIPT = """\
source {library}/design.tcl
source {library}/checks.tcl
read_kit
load_stage $::env(STAGE_INPUT)
read_constraints $::env(SDC_FILE)
check_design_rules $::env(REPORT_FILE)
"""


@pytest.fixture(scope="module")
def settings():
    command = ["make", "--no-print-directory", "-s", "-f", "Makefile", "-f", "-", "NUM_THREADS=2",
               "design_rules_settings"]
    result = subprocess.run(command, input=SETTINGS, cwd=ROOT, capture_output=True, text=True, check=False)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert len(lines) == 2 and all(line.strip() for line in lines), result.stdout
    layout, platform = lines
    assert (Path(platform) / "lef").is_dir(), f"no kit at {platform}"
    return layout.split(), Path(platform)


def run(settings, tmp_path, sdc):
    layout, platform = settings
    libraries = sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*"))
    assert len(libraries) == 1, libraries
    script = tmp_path / "check.tcl"
    script.write_text(SCRIPT.format(library=LIBRARY))
    report = tmp_path / "design_rules.rpt"
    environment = dict(os.environ, PLATFORM_DIR=str(platform), MACRO_LEFS="", SLOW_LIBS=str(libraries[0]),
                       DESIGN="fanout_tree", STAGE_INPUT=str(CASES / "fanout_tree.v"),
                       SDC_FILE=str(CASES / sdc), REPORT_FILE=str(report))
    environment.pop("CORNERS", None)
    result = subprocess.run(layout + [str(script)], cwd=tmp_path, env=environment, capture_output=True,
                            text=True, check=False)
    return result, report


def violators(report):
    return re.findall(r"^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$", report.read_text(), re.MULTILINE)


def test_loose_limits_pass(settings, tmp_path):
    result, report = run(settings, tmp_path, "loose.sdc")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "design rules met: no pin over its slew, capacitance or fanout limit" in result.stdout
    assert "flow error" not in result.stderr
    assert report.exists()
    assert violators(report) == []


@pytest.mark.parametrize("sdc, counts, pins", [
    ("slew.sdc", "17 slew, 0 capacitance, 0 fanout",
     ["u_driver/Y"] + [f"u_load{index}/A" for index in range(16)]),
    ("capacitance.sdc", "0 slew, 1 capacitance, 0 fanout", ["u_driver/Y"]),
    ("fanout.sdc", "0 slew, 0 capacitance, 1 fanout", ["u_driver/Y"]),
])
def test_pin_over_a_limit_fails(settings, tmp_path, sdc, counts, pins):
    result, report = run(settings, tmp_path, sdc)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"flow error: pins over a design rule limit: {counts}, listed in {report}" in result.stderr
    assert "design rules met" not in result.stdout
    assert sorted(violators(report)) == sorted(pins)


def test_missing_constraints_fail(settings, tmp_path):
    result, report = run(settings, tmp_path, "absent.sdc")
    assert result.returncode != 0, result.stdout + result.stderr
    assert "design rules met" not in result.stdout
