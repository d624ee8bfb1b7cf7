#!/usr/bin/env python3
"""Write the memory-test map: each macro's FAIL_MACRO number, instance, retry word columns and place."""

import argparse
import csv
import re
import sys

COLUMNS = ["fail_macro", "link", "macro", "instance", "rows", "column", "word_bits", "orient",
           "x_min_um", "y_min_um", "x_max_um", "y_max_um"]
MACRO = "fakeram_256x128"
PARTITION = "d2d_link"
MACROS_PER_LINK = 4
MACRO_BITS = 128
# the retry buffer's 64 flits of four beats, one word of 512 bits a row
RETRY_ROWS = 256
RETRY_INSTANCE = re.compile(r"u_retry_buffer\.u_ram(\d+)\.u_macro$")


class Unreadable(Exception):
    pass


def read_def(path, master):
    """Scale and the placed components of one master, by name."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    scale = float(units[1])
    found = {}
    pattern = r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\b[^;]*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for match in re.finditer(pattern, text, re.M):
        found[match[1].replace("\\", "")] = (int(match[2]) / scale, int(match[3]) / scale, match[4])
    return found


def macro_size(path):
    text = open(path).read()
    match = re.search(r"^MACRO\s+" + MACRO + r"\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no SIZE for {MACRO}")
    return float(match[1]), float(match[2])


def partition_macros(path, size):
    macros = read_def(path, MACRO)
    rows = []
    for name, (x, y, orient) in macros.items():
        match = RETRY_INSTANCE.search(name)
        if not match:
            raise Unreadable(f"{path}: {name} is no retry buffer macro")
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        rows.append({"macro": int(match[1]), "instance": name, "orient": orient, "box": (x, y, x + width, y + height)})
    rows.sort(key=lambda row: row["macro"])
    if [row["macro"] for row in rows] != list(range(MACROS_PER_LINK)):
        raise Unreadable(f"{path}: macros {[row['macro'] for row in rows]}, expected 0 to {MACROS_PER_LINK - 1}")
    return rows


def map_rows(partition_def, top_def, size):
    macros = partition_macros(partition_def, size)
    links = {0: (0.0, 0.0, "N")}
    if top_def:
        placed = read_def(top_def, PARTITION)
        links = {}
        for name, at in placed.items():
            match = re.fullmatch(r"u_link(\d+)", name)
            if not match:
                raise Unreadable(f"{top_def}: partition instance {name} is not u_link<n>")
            if at[2] != "N":
                raise Unreadable(f"{top_def}: {name} is placed {at[2]}; the map handles partitions in R0 (N) only")
            links[int(match[1])] = at
        if sorted(links) != list(range(len(links))) or not links:
            raise Unreadable(f"{top_def}: partitions {sorted(links)}")

    rows = []
    for link, (x, y, _) in sorted(links.items()):
        for macro in macros:
            k = macro["macro"]
            box = macro["box"]
            rows.append({
                "fail_macro": MACROS_PER_LINK * link + k if top_def else "",
                "link": link if top_def else "",
                "macro": k,
                "instance": f"u_link{link}/{macro['instance']}" if top_def else macro["instance"],
                "rows": f"0-{RETRY_ROWS - 1}",
                "column": k,
                "word_bits": f"{MACRO_BITS * k + MACRO_BITS - 1}:{MACRO_BITS * k}",
                "orient": macro["orient"],
                "x_min_um": f"{box[0] + x:.3f}", "y_min_um": f"{box[1] + y:.3f}",
                "x_max_um": f"{box[2] + x:.3f}", "y_max_um": f"{box[3] + y:.3f}",
            })
    return rows


def read_map(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise Unreadable(f"{path}: columns are {reader.fieldnames}, expected {COLUMNS}")
        table = {}
        for row in reader:
            if not row["fail_macro"].isdigit():
                raise Unreadable(f"{path}: {row['instance']} has no FAIL_MACRO number, so the map is not the top's")
            table[int(row["fail_macro"])] = row
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", help="the top's DEF, for every link's FAIL_MACRO number and die coordinates")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        rows = map_rows(args.partition_def, args.top_def, macro_size(args.macro_lef))
    except (Unreadable, OSError) as error:
        print(f"FAIL mbist_map: {error}")
        return 1
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{args.out}: {len(rows)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
