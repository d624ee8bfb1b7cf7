import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "abstract"
SCRIPT = ROOT / "flow" / "lib" / "abstract.py"


def run(tmp_path, lef="block.lef", def_name="block.def", extra=()):
    out = tmp_path / "out.lef"
    command = [sys.executable, str(SCRIPT), "--lef", str(CASES / lef), "--def", str(CASES / def_name),
               "--tech-lef", str(CASES / "tech.lef"), "--out", str(out)] + list(extra)
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return result, out


def obstructions(path):
    text = path.read_text()
    section = text[text.index("  OBS"):]
    layer = None
    found = {}
    for line in section.splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            found.setdefault(layer, [])
            continue
        match = re.match(r"\s*RECT\s+(.*?)\s*;", line)
        if match:
            found[layer].append(match.group(1).split())
    return found


def test_strips_opened_and_metal_kept(tmp_path):
    result, out = run(tmp_path, extra=["--edge", "M6:west", "--edge", "M5:north"])
    assert result.returncode == 0, result.stdout + result.stderr
    found = obstructions(out)
    # the M5 strip over the north pin is gone; the other M5 shape is untouched
    assert found["M5"] == [["2.5", "1.25", "3.125", "6.875"]]
    # the M6 strip over the west pins is gone, a wide shape is cut back to
    # the strip's inner edge, digits kept, and the rest stands as written
    assert ["0.5", "6.1234", "7.7777", "6.5"] in found["M6"]
    assert ["1.5", "1.5", "4.25", "2.125"] in found["M6"]
    assert not any(float(r[0]) < 0.5 and float(r[3]) > 2.24 and float(r[1]) < 2.272 for r in found["M6"])
    # real metal in the strip that is not a pin's own shape comes back:
    # in[1]'s jog at y 3.8 and net n7 at y 5.6; in[0]'s via stays inside its pin
    assert ["0.384", "3.784", "0.5", "3.816"] in found["M6"]
    assert ["0.184", "5.584", "0.5", "5.616"] in found["M6"]
    assert len(found["M6"]) == 4
    # pins are written as they were
    text = out.read_text()
    assert "RECT  0 2.24 0.5 2.272 ;" in text and "RECT  5.988 7.5 6.012 8 ;" in text


def test_edge_without_pins_fails(tmp_path):
    result, _ = run(tmp_path, extra=["--edge", "M6:east"])
    assert result.returncode == 1
    assert "no M6 pins on the east edge" in result.stderr


def test_unknown_via_fails(tmp_path):
    bad = tmp_path / "bad.def"
    bad.write_text((CASES / "block.def").read_text().replace("VIA56", "VIA99"))
    result, _ = run(tmp_path, def_name=str(bad), extra=["--edge", "M6:west"])
    assert result.returncode == 1
    assert "unknown via VIA99" in result.stderr


def test_abstract_without_obstructions_fails(tmp_path):
    bad = tmp_path / "bad.lef"
    text = (CASES / "block.lef").read_text()
    bad.write_text(text[:text.index("  OBS")] + text[text.index("END blk"):])
    result, _ = run(tmp_path, lef=str(bad), extra=["--edge", "M6:west"])
    assert result.returncode == 1
    assert "no pins or no OBS" in result.stderr


def test_solid_closes_holes_below_the_band(tmp_path):
    result, out = run(tmp_path, extra=["--edge", "M6:west", "--solid", "M6:6"])
    assert result.returncode == 0, result.stdout + result.stderr
    found = obstructions(out)
    # one box over the layer up to 6 um, cut back to the west strip's edge
    assert ["0.5", "0", "10", "6"] in found["M6"]
    # the shapes as written and the metal in the strip stay
    assert ["1.5", "1.5", "4.25", "2.125"] in found["M6"]
    assert ["0.184", "5.584", "0.5", "5.616"] in found["M6"]
    assert len(found["M6"]) == 5
    # other layers are untouched
    assert found["M5"] == [["1.004", "7.5", "9.123", "8"], ["2.5", "1.25", "3.125", "6.875"]]


def test_solid_outside_the_height_fails(tmp_path):
    result, _ = run(tmp_path, extra=["--edge", "M6:west", "--solid", "M6:99"])
    assert result.returncode == 1
    assert "outside the partition's height" in result.stderr


def with_stub(tmp_path, stub):
    """block.lef with one more M5 obstruction, as the layout tool fills a gap."""
    text = (CASES / "block.lef").read_text()
    path = tmp_path / "stub.lef"
    path.write_text(text.replace("     RECT  2.5 1.25 3.125 6.875 ;\n", "     RECT  2.5 1.25 3.125 6.875 ;\n     RECT  %s ;\n" % stub))
    return path


def test_strip_below_a_pin_opened(tmp_path):
    # a strip of the pin's width from an obstruction up to out's inner end
    lef = with_stub(tmp_path, "5.988 7 6.012 7.5")
    result, out = run(tmp_path, lef=str(lef), extra=["--edge", "M5:north"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert ["5.988", "7", "6.012", "7.44"] in obstructions(out)["M5"]
    assert "1 opened at pins' inner ends" in result.stdout


def test_wide_obstruction_below_a_pin_kept(tmp_path):
    lef = with_stub(tmp_path, "5.5 7 6.5 7.5")
    result, out = run(tmp_path, lef=str(lef), extra=["--edge", "M5:north"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert ["5.5", "7", "6.5", "7.5"] in obstructions(out)["M5"]
    assert "0 opened" in result.stdout


def test_strip_over_another_net_kept(tmp_path):
    # the wire below the pin belongs to another net, so the strip is real metal
    lef = with_stub(tmp_path, "5.988 7 6.012 7.5")
    bad = tmp_path / "other.def"
    bad.write_text((CASES / "block.def").read_text().replace("+ ROUTED M5 ( 6000 7988 ) ( * 6000 )", "+ ROUTED M5 ( 6000 7440 ) ( * 6000 )").replace("- out ", "- other_net "))
    result, out = run(tmp_path, lef=str(lef), def_name=str(bad), extra=["--edge", "M5:north"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert ["5.988", "7", "6.012", "7.5"] in obstructions(out)["M5"]
    assert "0 opened" in result.stdout
