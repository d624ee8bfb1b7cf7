#!/usr/bin/env python3
"""Write the pin order of a placed or routed level, read from its DEF, as CSV."""

import argparse
import csv
import re
import sys

COLUMNS = ["pin", "bus", "bit", "direction", "side", "layer", "x_um", "y_um", "order"]

# a pin farther than this from every edge is given no side
EDGE_REACH_UM = 1.0

# DEF orientations as (x, y) -> (x', y') on the pin's own shapes
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def read_pins(path):
    """Die box in um and every signal pin with its first shape's box in um."""
    scale = None
    die = None
    pins = []
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if scale is None and (match := re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)):
                    scale = float(match[1])
                elif die is None and (match := re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)):
                    die = [int(value) for value in match.groups()]
                elif re.match(r"\s*PINS\s+\d+\s*;", line):
                    inside = True
                elif re.match(r"\s*(NETS|SPECIALNETS)\b", line):
                    break
                continue
            if re.match(r"\s*END\s+PINS\b", line):
                break
            if match := re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", line):
                current = {"name": match[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "shape": None, "at": None}
                pins.append(current)
                line = match[2]
            if current is None:
                continue
            if match := re.search(r"\+\s*DIRECTION\s+(\w+)", line):
                current["direction"] = match[1].lower()
            if match := re.search(r"\+\s*USE\s+(\w+)", line):
                current["use"] = match[1]
            if current["shape"] is None and (match := re.search(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)):
                current["shape"] = (match[1], [int(value) for value in match.groups()[1:]])
            if current["at"] is None and (match := re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)):
                current["at"] = (int(match[2]), int(match[3]), match[4])
    if scale is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if not inside:
        raise Unreadable(f"{path}: no PINS section")

    placed = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = None
        layer = ""
        if pin["shape"] and pin["at"]:
            layer, (x1, y1, x2, y2) = pin["shape"]
            x, y, orient = pin["at"]
            turn = ORIENTS.get(orient)
            if turn is None:
                raise Unreadable(f"{path}: pin {pin['name']} has orientation {orient}")
            corners = [turn(x1, y1), turn(x2, y2)]
            box = [(min(c[0] for c in corners) + x) / scale, (min(c[1] for c in corners) + y) / scale,
                   (max(c[0] for c in corners) + x) / scale, (max(c[1] for c in corners) + y) / scale]
        placed.append({"name": pin["name"], "direction": pin["direction"], "layer": layer, "box": box})
    return [value / scale for value in die], placed


def side_of(box, die):
    gaps = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= EDGE_REACH_UM else "none"


def pin_table(path):
    die, pins = read_pins(path)
    rows = []
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        row = {"pin": pin["name"], "bus": match[1] if match else pin["name"], "bit": match[2] if match else "",
               "direction": pin["direction"], "layer": pin["layer"]}
        if pin["box"] is None:
            row.update(side="unplaced", x_um="", y_um="")
        else:
            box = pin["box"]
            row.update(side=side_of(box, die), x_um=f"{(box[0] + box[2]) / 2:.3f}", y_um=f"{(box[1] + box[3]) / 2:.3f}")
        rows.append(row)

    # order along each edge, from its west or south end
    for side in ("north", "south", "west", "east"):
        along = 0 if side in ("north", "south") else 1
        on_side = [row for row in rows if row["side"] == side]
        on_side.sort(key=lambda row: (float(row[("x_um", "y_um")[along]]), row["pin"]))
        for index, row in enumerate(on_side):
            row["order"] = index
    for row in rows:
        row.setdefault("order", "")
    rows.sort(key=lambda row: (row["bus"], int(row["bit"]) if row["bit"] else -1))
    return rows


def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise Unreadable(f"{path}: columns are {reader.fieldnames}, expected {COLUMNS}")
        return list(reader)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        rows = pin_table(args.def_path)
    except (Unreadable, OSError) as error:
        print(f"FAIL pin_order: {error}")
        return 1
    if not rows:
        print(f"FAIL pin_order: {args.def_path} has no signal pins")
        return 1
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    sides = {}
    for row in rows:
        sides[row["side"]] = sides.get(row["side"], 0) + 1
    print(f"{args.out}: {len(rows)} pins, " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
