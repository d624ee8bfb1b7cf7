#!/usr/bin/env python3
"""Hold the pin order of the partition and the top to the floorplan's rules."""

import argparse
import re
import sys

from pin_order import Unreadable, pin_table, read_table

# side and layer of each pin, by its bus name, first match wins
PARTITION_RULES = [
    (r"phy_", "south", "M5"),
    (r"rdret_in$", "west", "M6"),
    (r"rdret_out$", "east", "M6"),
    (r"(txl_|dlv_|cfg_|evt_|status_|mbist_|scan_|test_mode$|clk$|rst_n$)", "north", "M5"),
]
TOP_RULES = [
    (r"phy\d+_", "south", "M5"),
    (r"rdret_in$", "west", "M6"),
    (r"rdret_out$", "east", "M6"),
    (r"(txl\d+_|fab\d+_|s_axi_|scan_|test_mode$|mbist_mode$|clk$|clk_axi_en$|rst_n$|axi_rst_n$)", "north", "M5"),
]

# pin centres on the manufacturing grid agree to this, in um
SAME_UM = 0.001


def load(path):
    return pin_table(path) if path.endswith(".def") else read_table(path)


def check_sides(level, rows, rules):
    problems = []
    for row in rows:
        rule = next((rule for rule in rules if re.match(rule[0], row["bus"])), None)
        if rule is None:
            problems.append(f"{level}: no side is planned for {row['pin']}")
        elif row["side"] != rule[1] or row["layer"] != rule[2]:
            problems.append(f"{level}: {row['pin']} is on {row['side']} {row['layer'] or 'no layer'}, planned {rule[1]} {rule[2]}")
    return problems


def bus_heights(rows, bus):
    return {row["bit"]: float(row["y_um"]) for row in rows if row["bus"] == bus and row["y_um"]}


def check_rdret(level, rows):
    entering = bus_heights(rows, "rdret_in")
    leaving = bus_heights(rows, "rdret_out")
    if not entering or entering.keys() != leaving.keys():
        return [f"{level}: rdret_in has {len(entering)} placed bits and rdret_out {len(leaving)}, not the same bits"]
    uneven = [bit for bit in entering if abs(entering[bit] - leaving[bit]) > SAME_UM]
    if uneven:
        bit = sorted(uneven, key=int)[0]
        return [f"{level}: {len(uneven)} rdret bits leave at another height than they enter, first bit {bit} "
                f"({entering[bit]:.3f} and {leaving[bit]:.3f} um)"]
    return []


def check_top_against_partition(top, partition):
    """Every read-return bit at the partition's height plus one offset, the partitions' row height on the die."""
    problems = []
    inner = bus_heights(partition, "rdret_in")
    outer = bus_heights(top, "rdret_in")
    if inner.keys() != outer.keys() or not inner:
        problems.append(f"d2d_top: rdret_in has {len(outer)} bits, the partition's {len(inner)}")
    else:
        first = sorted(inner, key=int)[0]
        lift = outer[first] - inner[first]
        off = [bit for bit in inner if abs(outer[bit] - inner[bit] - lift) > SAME_UM]
        if off:
            bit = sorted(off, key=int)[0]
            problems.append(f"d2d_top: {len(off)} rdret bits are not at the partitions' heights, first bit {bit} "
                            f"({outer[bit]:.3f} um, the partition's {inner[bit]:.3f} um and {lift:.3f} um)")
        else:
            print(f"FIGURE rdret_partition_height_um {lift:.3f}")

    # each link's PHY pins straight below the partition's, at one offset for the link
    partition_x = {row["pin"]: float(row["x_um"]) for row in partition if row["bus"].startswith("phy_") and row["x_um"]}
    offsets = {}
    for row in top:
        match = re.fullmatch(r"phy(\d+)_(.*)", row["pin"])
        if not match or not row["x_um"]:
            continue
        inner_pin = f"phy_{match[2]}"
        if inner_pin not in partition_x:
            problems.append(f"d2d_top: {row['pin']} has no partition pin {inner_pin}")
            continue
        offsets.setdefault(int(match[1]), []).append(float(row["x_um"]) - partition_x[inner_pin])
    for link, values in sorted(offsets.items()):
        if max(values) - min(values) > SAME_UM:
            problems.append(f"d2d_top: the PHY pins of link {link} are not straight below its partition's "
                            f"(offsets {min(values):.3f} to {max(values):.3f} um)")
        else:
            print(f"FIGURE phy_offset_um_link{link} {values[0]:.3f}")
    if not offsets:
        problems.append("d2d_top: no PHY pins")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition's pin table (CSV) or DEF")
    parser.add_argument("--top", help="the top's pin table (CSV) or DEF")
    args = parser.parse_args()

    problems = []
    try:
        partition = load(args.partition)
        top = load(args.top) if args.top else None
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"FAIL check_pins: {error}")
        return 1

    levels = [("d2d_link", partition, PARTITION_RULES)] + ([("d2d_top", top, TOP_RULES)] if top else [])
    for level, rows, rules in levels:
        print(f"FIGURE pins_{level} {len(rows)}")
        if not rows:
            problems.append(f"{level}: no pins")
            continue
        problems += check_sides(level, rows, rules)
        problems += check_rdret(level, rows)
    if top:
        problems += check_top_against_partition(top, partition)

    for problem in problems:
        print(f"FAIL check_pins: {problem}")
    if problems:
        return 1
    print("pin order matches the floorplan's rules" + ("" if top else " (partition only)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
