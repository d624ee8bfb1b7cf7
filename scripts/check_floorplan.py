#!/usr/bin/env python3
"""Hold a placed d2d_link partition and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import sys

UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 3.0
PARTITION_WIDTH_UM = 176.0
WIDTH_TOLERANCE_UM = 0.5
MACRO = "fakeram_256x128"
MACRO_COUNT = 4
# four rows around each macro, which also fills the 2.16 um between the two pairs
HALO_UM = 1.08
MAX_CHAINS = 8
MAX_CHAIN_FLOPS = 1200
CHAIN_BALANCE_PCT = 10.0
TOP_LAYER = 6
EDGE_TOLERANCE_UM = 1.0

# pins by edge, first match wins
PIN_SIDES = [
    (r"phy_", "south"),
    (r"rdret_in\b", "west"),
    (r"rdret_out\b", "east"),
    (r"(txl_|dlv_|cfg_|evt_|status_|mbist_|scan_|test_mode\b|clk\b|rst_n\b)", "north"),
]

PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLCELL|DECAP)", re.I)


class Unreadable(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name if kind == "MACRO" else f"site:{name}"] = (float(size[1]), float(size[2]))
    return sizes


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return match[1] if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units[1])
    design = {"die": tuple(int(value) / scale for value in die.groups()), "rows": [], "components": [], "pins": [], "layers": set(),
              "scale": scale, "die_units": tuple(int(value) for value in die.groups()), "tracks": []}

    for track in re.finditer(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        design["tracks"].append((track[1], int(track[2]), int(track[3]), int(track[4]), track[5]))

    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale, int(step_y) / scale))

    for entry in section(text, "COMPONENTS").split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        halo = re.search(r"\+\s*HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        design["components"].append({
            "name": head[1].replace("\\", ""), "master": head[2],
            "at_units": (int(placed[2]), int(placed[3])) if placed else None,
            "at": (int(placed[2]) / scale, int(placed[3]) / scale) if placed else None,
            "orient": placed[4] if placed else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        })

    for entry in section(text, "PINS").split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+\+\s*NET\s+(\S+)", entry)
        if not head:
            continue
        use = re.search(r"\+\s*USE\s+(\S+)", entry)
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        shape = re.search(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        centre = None
        if placed:
            x, y = int(placed[2]) / scale, int(placed[3]) / scale
            if shape:
                x += (int(shape[2]) + int(shape[4])) / 2 / scale
                y += (int(shape[3]) + int(shape[5])) / 2 / scale
            centre = (x, y)
        design["pins"].append({"name": head[1], "use": use[1] if use else "SIGNAL", "at": centre, "layer": shape[1] if shape else None})
        for layer in re.findall(r"\bLAYER\s+(\S+)", entry):
            design["layers"].add(layer)

    for name in ("SPECIALNETS", "NETS"):
        for layer in re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s+(\S+)", section(text, name)):
            design["layers"].add(layer)
    return design


def read_settings(folder):
    """The flow's own values for the macro keep-out and the signal layers, from its Tcl scripts."""
    paths = sorted(glob.glob(os.path.join(folder, "*.tcl")))
    if not paths:
        raise Unreadable(f"{folder}: no flow scripts")
    settings = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        halo = re.search(r"^\s*set\s+halo\s+([\d.]+)", text, re.M)
        if halo:
            settings["halo"] = float(halo[1])
        layers = re.search(r"^\s*set_routing_layers\b.*?-signal\s+(\S+)-(\S+)", text, re.M)
        if layers:
            settings["signal_layers"] = (layers[1], layers[2])
    return settings


def read_scan_map(path):
    """{chain: [flops in shift order]}, from the flow's map of 'chain order flop' rows under a header."""
    chains = {}
    with open(path) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.lstrip().startswith("#")]
    if rows and rows[0] == ["chain", "order", "flop"]:
        rows = rows[1:]
    for row in rows:
        if len(row) != 3 or not row[1].isdigit():
            raise Unreadable(f"{path}: expected 'chain order flop', found {' '.join(row)!r}")
        chains.setdefault(row[0], []).append((int(row[1]), row[2].replace("\\", "")))
    for name, flops in chains.items():
        if sorted(order for order, _ in flops) != list(range(len(flops))):
            raise Unreadable(f"{path}: chain {name} does not number its flops 0 to {len(flops) - 1}")
    return {name: [flop for _, flop in sorted(flops)] for name, flops in chains.items()}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "", re.I)
    return int(match[1]) if match else None


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and min(first[3], second[3]) - max(first[1], second[1]) > 1e-6


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, text):
        print(f"{'ok  ' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures.append(name)


def check_outline(report, design):
    width = design["die"][2] - design["die"][0]
    report.check("outline", abs(width - PARTITION_WIDTH_UM) <= WIDTH_TOLERANCE_UM,
                 f"partition width {width:g} um, planned {PARTITION_WIDTH_UM:g} +/- {WIDTH_TOLERANCE_UM:g}")


def check_utilization(report, design, sizes):
    if not design["rows"]:
        return report.check("utilization", False, "the DEF has no rows, so the core is unknown")
    left = min(row[1] for row in design["rows"])
    bottom = min(row[2] for row in design["rows"])
    right = max(row[1] + row[3] * row[5] for row in design["rows"])
    heights = sorted({row[2] for row in design["rows"]})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.0)
    top = max(row[2] + (row[4] - 1) * row[6] + sizes.get(f"site:{row[0]}", (0.0, pitch))[1] for row in design["rows"])
    core = (right - left) * (top - bottom)
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in sizes})
    if unknown:
        return report.check("utilization", False, f"no LEF size for {', '.join(unknown[:5])}")
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"] if not PHYSICAL_ONLY.match(c["master"]))
    percent = 100.0 * used / core if core > 0 else 0.0
    report.check("utilization", abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{percent:.1f}% of a {core:.0f} um2 core, target {UTILIZATION_PCT:g}% +/- {UTILIZATION_TOLERANCE_PCT:g}")


def check_halos(report, design, sizes, settings):
    halo = settings.get("halo")
    report.check("halo/setting", halo is not None and halo >= HALO_UM - 1e-6,
                 f"the flow's halo is {'unset' if halo is None else f'{halo:g} um'}, at least {HALO_UM:g} um")
    macros = [c for c in design["components"] if c["master"] == MACRO and c["at"]]
    cells = [c for c in design["components"] if c["master"] != MACRO and c["at"] and c["master"] in sizes
             and not PHYSICAL_ONLY.match(c["master"])]
    for macro in macros:
        left, bottom, right, top = box(macro, sizes)
        halo = macro["halo"] or (HALO_UM,) * 4
        small = min(halo) < HALO_UM - 1e-6
        zone = (left - halo[0], bottom - halo[1], right + halo[2], top + halo[3])
        inside = [cell["name"] for cell in cells if overlap(box(cell, sizes), zone)]
        report.check(f"halo/{macro['name']}", not inside and not small,
                     f"{len(inside)} cells within {min(halo):g} um" + (f", {', '.join(inside[:3])}" if inside else "")
                     + (f"; its DEF halo is under {HALO_UM:g} um" if small else ""))


def side_of(point, die):
    x, y = point
    gaps = {"west": abs(x - die[0]), "south": abs(y - die[1]), "east": abs(die[2] - x), "north": abs(die[3] - y)}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= EDGE_TOLERANCE_UM else None


def check_pins(report, design):
    wrong, unplaced, unplanned = [], [], []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, pin["name"])), None)
        if wanted is None:
            unplanned.append(pin["name"])
            continue
        if pin["at"] is None:
            unplaced.append(pin["name"])
            continue
        side = side_of(pin["at"], design["die"])
        if side != wanted:
            wrong.append(f"{pin['name']} on {side or 'no edge'}, not {wanted}")
    signal = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    report.check("pins/sides", not (wrong or unplaced or unplanned) and bool(signal),
                 f"{len(signal)} pins" + "".join(f"; {text}" for text in
                 [", ".join(wrong[:4]), "unplaced " + ", ".join(unplaced[:4]) if unplaced else "",
                  "no side planned for " + ", ".join(unplanned[:4]) if unplanned else ""] if text))

    heights = {}
    for pin in design["pins"]:
        match = re.fullmatch(r"rdret_(in|out)(\[\d+\])?", pin["name"])
        if match and pin["at"]:
            heights.setdefault(match[2] or "", {})[match[1]] = pin["at"][1]
    uneven = [f"rdret{bit}" for bit, ends in sorted(heights.items()) if len(ends) != 2 or abs(ends["in"] - ends["out"]) > 1e-3]
    report.check("pins/rdret_heights", bool(heights) and not uneven,
                 f"{len(heights)} read-return bits" + (f"; in and out differ at {', '.join(uneven[:4])}" if uneven else "")
                 + ("; none found" if not heights else ""))


def check_macros(report, design, sizes):
    macros = [c for c in design["components"] if c["master"] == MACRO]
    orients = sorted(c["orient"] or "unplaced" for c in macros)
    report.check("macros/count", len(macros) == MACRO_COUNT, f"{len(macros)} {MACRO}, planned {MACRO_COUNT}")
    mirrored = [c for c in macros if c["orient"] == "FN"]
    upright = [c for c in macros if c["orient"] == "N"]
    report.check("macros/orientation", len(mirrored) == len(upright) == MACRO_COUNT // 2,
                 f"{', '.join(orients)}; planned {MACRO_COUNT // 2} MY (FN) and {MACRO_COUNT // 2} R0 (N)")

    # the pins sit on the west edge in R0, so a pair faces across the gap between an MY macro and the R0 macro east of it
    unpaired = []
    free = list(upright)
    for left in sorted(mirrored, key=lambda c: c["at"]):
        left_box = box(left, sizes)
        partner = None
        for right in sorted(free, key=lambda c: c["at"]):
            right_box = box(right, sizes)
            shared = min(left_box[3], right_box[3]) - max(left_box[1], right_box[1])
            if right_box[0] > left_box[2] and shared >= 0.9 * (left_box[3] - left_box[1]):
                partner = right
                break
        if partner:
            free.remove(partner)
        else:
            unpaired.append(left["name"])
    unpaired += [c["name"] for c in free]
    report.check("macros/facing_pairs", not unpaired and len(macros) == MACRO_COUNT,
                 "each MY macro faces an R0 macro east of it" if not unpaired else f"no facing partner for {', '.join(unpaired)}")


def check_scan(report, chains, design):
    lengths = {name: len(flops) for name, flops in chains.items()}
    report.check("scan/chains", 0 < len(lengths) <= MAX_CHAINS, f"{len(lengths)} chains, at most {MAX_CHAINS}")
    if not lengths:
        return
    longest, shortest = max(lengths.values()), min(lengths.values())
    report.check("scan/length", longest <= MAX_CHAIN_FLOPS, f"longest chain {longest} flops, at most {MAX_CHAIN_FLOPS}")
    spread = 100.0 * (longest - shortest) / longest if longest else 0.0
    report.check("scan/balance", spread <= CHAIN_BALANCE_PCT,
                 f"chains of {shortest} to {longest} flops differ by {spread:.1f}%, at most {CHAIN_BALANCE_PCT:g}%")
    placed = {c["name"] for c in design["components"]}
    missing = [flop for flops in chains.values() for flop in flops if flop not in placed]
    report.check("scan/flops", not missing, f"{sum(lengths.values())} flops" + (f"; not in the DEF: {', '.join(missing[:4])}" if missing else ""))


def check_layers(report, design, settings):
    low, high = settings.get("signal_layers", (None, None))
    report.check("layers/setting", layer_number(low) is not None and layer_number(high) is not None
                 and 1 <= layer_number(low) and layer_number(high) <= TOP_LAYER,
                 f"signal layers {low} to {high}, within M1 to M{TOP_LAYER}" if low else "the flow sets no signal layers")
    above = sorted(layer for layer in design["layers"] if (layer_number(layer) or 0) > TOP_LAYER or re.match(r"(?i)pad", layer))
    report.check("layers/def", not above, f"pins and wires on {', '.join(sorted(design['layers'])) or 'no layer'}"
                 + (f"; above M{TOP_LAYER}: {', '.join(above)}" if above else ""))


def check_top_grid(report, design, partition):
    """Partition origins on the common step of the site and the vertical track pitches, and on the row grid."""
    sites = {row[5] for row in design["rows"]}
    rows_y = sorted({row[2] for row in design["rows"]})
    vertical = {layer: step for axis, _, _, step, layer in design["tracks"] if axis == "X" and layer in ("M3", "M5", "M7")}
    if not sites or len(rows_y) < 2 or len(vertical) < 3:
        report.check("grid/input", False, f"rows with sites {sorted(sites)}, vertical tracks on {sorted(vertical)}: too few to derive the grid")
        return
    step = math.lcm(*(round(site * design["scale"]) for site in sites), *vertical.values())
    row_height = round((rows_y[1] - rows_y[0]) * design["scale"])
    x0, y0 = design["die_units"][:2]
    placed = [component for component in design["components"] if component["master"] == partition]
    report.check("grid/partitions", bool(placed), f"{len(placed)} instances of {partition}")
    for component in sorted(placed, key=lambda item: item["name"]):
        if component["at_units"] is None:
            report.check(f"grid/{component['name']}", False, "not placed")
            continue
        x, y = component["at_units"][0] - x0, component["at_units"][1] - y0
        report.check(f"grid/{component['name']}", x % step == 0 and y % row_height == 0,
                     f"origin {x / design['scale']:g}, {y / design['scale']:g} um, on a {step / design['scale']:g} um step"
                     f" and {row_height / design['scale']:g} um rows" if x % step == 0 and y % row_height == 0 else
                     f"origin {x / design['scale']:g}, {y / design['scale']:g} um is {x % step / design['scale']:g} um off the"
                     f" {step / design['scale']:g} um step or {y % row_height / design['scale']:g} um off the rows")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", help="a top floorplan: only its partitions' origins are checked against the top's grid")
    parser.add_argument("--partition", default="d2d_link", help="the partition's master name, with --top-def")
    parser.add_argument("--def", dest="def_path", default="build/d2d_link/3_place/d2d_link.def", help="the placed partition")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the sites', cells' and macros' sizes")
    parser.add_argument("--flow-dir", default="flow/d2d_link", help="the partition's flow scripts")
    parser.add_argument("--scan-map", default="build/d2d_link/scan_map.tsv", help="the chains the flow stitched")
    args = parser.parse_args()

    if args.top_def:
        report = Report()
        try:
            design = read_def(args.top_def)
        except (OSError, ValueError, Unreadable) as error:
            print(f"FAIL input: {error}")
            return 2
        check_top_grid(report, design, args.partition)
        print(f"{len(report.failures)} failed: {', '.join(report.failures)}" if report.failures else "top grid targets met")
        return 1 if report.failures else 0

    lefs = args.lef
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    if not lefs:
        lefs = sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(platform, f"lef/{MACRO}.lef")]
    report = Report()
    try:
        sizes = read_lef_sizes(lefs)
        design = read_def(args.def_path)
        settings = read_settings(args.flow_dir)
        chains = read_scan_map(args.scan_map)
    except (OSError, ValueError, KeyError, Unreadable) as error:
        print(f"FAIL input: {error}")
        return 2

    check_outline(report, design)
    check_utilization(report, design, sizes)
    check_halos(report, design, sizes, settings)
    check_pins(report, design)
    check_macros(report, design, sizes)
    check_scan(report, chains, design)
    check_layers(report, design, settings)

    print(f"{len(report.failures)} failed: {', '.join(report.failures)}" if report.failures else "floorplan targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
