#!/usr/bin/env python3
"""Compare the flow's extraction of the routed top with sign-off's parasitics."""
import argparse
import re
import sys
from pathlib import Path

CLASSES = [
    ("trunk", re.compile(r"^clock_(root|trunk_\w+)_out$")),
    ("tap", re.compile(r"^clock_tap_\w+_out$")),
    ("chain", re.compile(r"^clock_align_\w+_out$")),
    ("leaf", re.compile(r"^(clknet_|clock_leaf|clock_middle|clock_axi)")),
    ("fab", re.compile(r"^fab\d+_data\[")),
    ("txl", re.compile(r"^txl\d+_")),
    ("strip", re.compile(r"^strip_net_\d+$")),
    ("rdret", re.compile(r"^rdret_(in|out)\[")),
]

REQUIRED = ("trunk", "tap", "leaf", "fab", "txl", "strip", "rdret")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_spef(path):
    """Per net of a known class: total capacitance (fF) and summed resistance (ohm)."""
    if not path.is_file():
        fail(f"no parasitics at {path}")
    names = {}
    nets = {}
    cap_scale = res_scale = None
    with open(path) as spef:
        section = None
        net = None
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = None
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                kind = next((label for label, pattern in CLASSES if pattern.search(name)), None)
                net = None
                if kind:
                    net = nets[name] = {"class": kind, "cap": float(fields[2]) * cap_scale, "res": 0.0}
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "names":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif fields:
                    section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    fail(f"unparsed resistor line in {path}: {line.strip()}")
                net["res"] += float(fields[3]) * res_scale
    if cap_scale is None or res_scale is None:
        fail(f"no units in {path}")
    if not nets:
        fail(f"no nets of a known class in {path}")
    return nets


def read_figures(path):
    if not path.is_file():
        fail(f"no clock figures at {path}")
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("cell", "pin", "mean"):
            fail(f"unparsed line in {path}: {line}")
        figures[fields[1]] = (fields[0], float(fields[3]), float(fields[4]))
    if not figures:
        fail(f"no clock figures in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True, help="folder of the correlation run")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's parasitics folder")
    parser.add_argument("--limit", type=float, default=5.0, help="largest gap in ps at taps, pins and means")
    args = parser.parse_args()

    runs = {name: read_figures(args.flow / f"{name}.txt") for name in ("flow", "flow_cuts", "signoff")}
    signoff = runs["signoff"]
    print("clock arrivals, ps (SS late, FF early)")
    print(f"{'point':30s} {'sign-off SS':>11s} {'flow':>7s} {'cuts':>7s} {'sign-off FF':>11s} {'flow':>7s} {'cuts':>7s}")
    worst = {"flow": 0.0, "flow_cuts": 0.0}
    for name, (kind, late, early) in signoff.items():
        row = f"{name:30s} {late:11.1f}"
        gaps = {}
        for run in ("flow", "flow_cuts"):
            if name not in runs[run]:
                fail(f"{name} missing from the {run} figures")
        row += "".join(f" {runs[run][name][1] - late:+7.1f}" for run in ("flow", "flow_cuts"))
        row += f" {early:11.1f}"
        row += "".join(f" {runs[run][name][2] - early:+7.1f}" for run in ("flow", "flow_cuts"))
        print(row)
        if kind in ("pin", "mean") or name.startswith("clock_tap_"):
            for run in ("flow", "flow_cuts"):
                gap = max(abs(runs[run][name][1] - late), abs(runs[run][name][2] - early))
                worst[run] = max(worst[run], gap)

    print()
    print("nets by class: count, mean capacitance fF and resistance ohm, flow and flow with via resistance against sign-off")
    spefs = {"flow": read_spef(args.flow / "flow.spef"), "flow_cuts": read_spef(args.flow / "flow_cuts.spef"),
             "signoff": read_spef(args.signoff / "SS.spef")}
    for label, _ in CLASSES:
        names = [name for name, net in spefs["signoff"].items() if net["class"] == label]
        if not names:
            if label in REQUIRED:
                fail(f"no {label} nets in sign-off's parasitics")
            print(f"{label:6s}      0  none in this layout")
            continue
        row = f"{label:6s} {len(names):6d}"
        for run in ("signoff", "flow", "flow_cuts"):
            missing = [name for name in names if name not in spefs[run]]
            if missing:
                fail(f"{len(missing)} {label} nets missing from the {run} parasitics, first {missing[0]}")
            cap = sum(spefs[run][name]["cap"] for name in names) / len(names)
            res = sum(spefs[run][name]["res"] for name in names) / len(names)
            row += f"  {run} C {cap:7.2f} R {res:8.1f}"
        print(row)
    print()
    print("trunk and tap nets, sign-off against flow with via resistance")
    for name in sorted(spefs["signoff"]):
        net = spefs["signoff"][name]
        if net["class"] in ("trunk", "tap"):
            other = spefs["flow_cuts"][name]
            print(f"{name:28s} C {net['cap']:6.2f} fF R {net['res']:7.1f} ohm   flow with vias C {other['cap']:6.2f} R {other['res']:7.1f}")
    print()
    for run in ("flow", "flow_cuts"):
        verdict = "within" if worst[run] <= args.limit else "over"
        print(f"RESULT {run} worst gap at taps, pins and means {worst[run]:.1f} ps, {verdict} {args.limit:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
