#!/usr/bin/env python3
"""Utilization, channel widths and SLVT share of a placed or final layout."""

import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION_TARGET_PCT = 46.0
MAX_CHANNEL_UM = 12.0
MAX_SLVT_PCT = 28.0
# DEF coordinates are integers, so a gap within one database unit of the limit is taken as on it
EPSILON_UM = 0.001

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]


class CheckError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                (sizes if kind == "MACRO" else sites)[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not design or not die:
        raise CheckError(f"{path}: no UNITS, DESIGN or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs, ys = [x for x, _ in points], [y for _, y in points]

    rows = []
    for site, x, y, across, up, step_x, step_y in re.findall(
            r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append((site, int(x) / scale, int(y) / scale, int(across), int(up), int(step_x) / scale, int(step_y) / scale))

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS")
    components = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        fields = entry.split()
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        components.append((fields[1], fields[2], location))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, the DEF counts {section.group(1)}")
    return design.group(1), (min(xs), min(ys), max(xs), max(ys)), rows, components


def outline(master, location, sizes):
    if master not in sizes:
        raise CheckError(f"no LEF size for {master}")
    width, height = sizes[master]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def utilization(rows, components, sizes, sites):
    if not rows:
        raise CheckError("the DEF has no rows")
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"no LEF size for site {site}")
        width, height = sites[site]
        boxes.append((x, y, x + max(across - 1, 0) * step_x + width, y + max(up - 1, 0) * step_y + height))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for _, master, _ in components:
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        used += sizes[master][0] * sizes[master][1]
    return 100.0 * used / core_area, core


def channels(die, components, sizes, partition):
    placed = []
    for name, master, location in components:
        if master != partition:
            continue
        if location is None:
            raise CheckError(f"partition {name} is not placed")
        placed.append((outline(master, location, sizes), name))
    if not placed:
        raise CheckError(f"no {partition} in the layout")
    placed.sort()
    gaps = [("west", placed[0][0][0] - die[0])]
    for (left, left_name), (right, right_name) in zip(placed, placed[1:]):
        gaps.append((f"{left_name}_{right_name}", right[0] - left[2]))
    gaps.append(("east", die[2] - placed[-1][0][2]))
    gaps.append(("south", min(box[1] for box, _ in placed) - die[1]))
    gaps.append(("north", die[3] - max(box[3] for box, _ in placed)))
    return gaps


def netlist_masters(path):
    text = Path(path).read_text()
    return [master for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
            if master != "module"]


def slvt_share(masters):
    cells = [master for master in masters
             if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master) and not TAP.match(master)]
    if not cells:
        raise CheckError("no standard cells to count")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    return 100.0 * slvt / len(cells), slvt, len(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF of the level")
    parser.add_argument("--netlist", help="the level's netlist; counts the SLVT share instead of the DEF")
    parser.add_argument("--lef", action="append", default=[], help="more LEF, such as the partition's abstract")
    parser.add_argument("--partition", default="d2d_link", help="master name of the partition in the top")
    args = parser.parse_args()

    problems = []
    try:
        platform = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "lef"
        lefs = [platform / name for name in KIT_LEFS] + [Path(path) for path in args.lef]
        for path in lefs + [Path(args.def_path)] + ([Path(args.netlist)] if args.netlist else []):
            if not path.is_file():
                raise CheckError(f"missing {path}")
        sizes, sites = read_lef_sizes(lefs)
        design, die, rows, components = read_def(args.def_path)
        masters = [master for _, master, _ in components]

        if args.partition in masters:
            for side, gap in channels(die, components, sizes, args.partition):
                print(f"FIGURE {design}_channel_{side}_um {gap:.3f}")
                if gap > MAX_CHANNEL_UM + EPSILON_UM:
                    problems.append(f"the {side} channel is {gap:.3f} um wide, over {MAX_CHANNEL_UM}")
                if gap < -EPSILON_UM:
                    problems.append(f"the {side} channel is {gap:.3f} um: the partitions overlap")
        else:
            percent, core = utilization(rows, components, sizes, sites)
            print(f"FIGURE {design}_utilization_pct {percent:.1f}")
            print(f"{design}: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
                  f"target utilization {UTILIZATION_TARGET_PCT:.0f}%")

        source = netlist_masters(args.netlist) if args.netlist else masters
        percent, slvt, total = slvt_share(source)
        print(f"FIGURE {design}_slvt_pct {percent:.1f}")
        print(f"{design}: {slvt} of {total} standard cells are SLVT")
        if percent > MAX_SLVT_PCT:
            problems.append(f"{percent:.1f}% of the standard cells are SLVT, over {MAX_SLVT_PCT:.0f}%")
    except (CheckError, OSError) as error:
        problems.append(str(error))

    for problem in problems:
        print(f"FAIL measure: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
