#!/usr/bin/env python3
"""Routed length, width and vias of the top's clock trunk and tap nets, read from the DEF."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

NETS = re.compile(r"^clock_(root|trunk_\w+|tap_\w+)_out$")
VIA = re.compile(r"^VIA(\d)(\d)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_nets(path):
    """Segments (layer, width in um, length in um, taper) and via counts per cut layer."""
    if not path.is_file():
        fail(f"no DEF at {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"no units in {path}")
    scale = float(units.group(1))
    widths = {}
    rules = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.M | re.S)
    if rules:
        for rule in re.finditer(r"^\s*- (\S+)(.*?);", rules.group(0), re.M | re.S):
            widths[rule.group(1)] = {layer: int(width) / scale
                                     for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule.group(2))}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"no NETS section in {path}")
    nets = {}
    for block in re.finditer(r"^\s*- (\S+) (.*?);\s*$", section.group(1), re.M | re.S):
        name = block.group(1)
        if not NETS.match(name):
            continue
        body = block.group(2)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
        rule_widths = widths.get(rule.group(1), {}) if rule else {}
        segments = []
        vias = defaultdict(int)
        for piece in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            taper = "TAPER" in tokens[:3]
            points = []
            names = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    points.append(tokens[index + 1:index + 3])
                    index += 4
                else:
                    names.append(tokens[index])
                    index += 1
            for word in names:
                match = VIA.match(word)
                if match:
                    vias[f"V{match.group(1)}"] += 1
                elif word.startswith(("via", "VIA")):
                    vias[word] += 1
            if len(points) >= 2 and "RECT" not in names:
                x0, y0 = points[0]
                length = 0.0
                for x1, y1 in points[1:]:
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    length += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / scale
                    x0, y0 = x1, y1
                width = None if taper else rule_widths.get(layer)
                segments.append((layer, width, length))
        nets[name] = (segments, vias)
    if not nets:
        fail(f"no trunk or tap nets in {path}")
    return nets


def read_resistances(rules_path, wire_values_path):
    """Ohm per um at each metal's tabled width, and ohm per cut, from the kit's files."""
    per_um = {}
    tabled = {}
    lines = rules_path.read_text().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"^Metal (\d+) RESOVER 0$", line)
        if match:
            width = re.search(r"width (\S+)", lines[index + 1])
            value = lines[index + 2].split()
            if not width or len(value) != 4:
                fail(f"cannot read the resistance of metal {match.group(1)} in {rules_path}")
            per_um[f"M{match.group(1)}"] = float(value[3]) * 1e3
            tabled[f"M{match.group(1)}"] = float(width.group(1))
    cuts = {name: float(value) * 1e3 for name, value in
            re.findall(r"set_layer_rc -via (V\d) -resistance (\S+)", wire_values_path.read_text())}
    if not per_um or not cuts:
        fail("no resistances read from the kit's rules and wire values")
    return per_um, tabled, cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--rules", type=Path, required=True, help="the kit's extraction rules")
    parser.add_argument("--wire-values", type=Path, required=True, help="the kit's wire values script")
    args = parser.parse_args()
    per_um, tabled, cuts = read_resistances(args.rules, args.wire_values)
    print("net, routed length by layer and width, vias by cut layer; wire resistance at the tabled width "
          "(as sign-off reads it) and scaled to the drawn width, via resistance, in ohm")
    for name, (segments, vias) in sorted(read_nets(args.def_path).items()):
        tabled_ohm = sum(per_um[layer] * length for layer, width, length in segments)
        drawn_ohm = sum(per_um[layer] * length * tabled[layer] / (width or tabled[layer])
                        for layer, width, length in segments)
        unknown = [cut for cut in vias if cut not in cuts]
        if unknown:
            fail(f"{name}: no resistance for vias {unknown}")
        via_ohm = sum(cuts[cut] * count for cut, count in vias.items())
        lengths = defaultdict(float)
        for layer, width, length in segments:
            label = f"{layer}@{width:.3f}" if width else f"{layer}@default"
            lengths[label] += length
        wire = "  ".join(f"{label} {length:.1f} um" for label, length in sorted(lengths.items()) if length > 0)
        counts = "  ".join(f"{cut} {count}" for cut, count in sorted(vias.items()))
        print(f"{name:26s} {wire}  | vias {counts}  | wire {tabled_ohm:.0f} tabled, {drawn_ohm:.0f} drawn, vias {via_ohm:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
