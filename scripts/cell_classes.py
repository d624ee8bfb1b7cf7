#!/usr/bin/env python3
"""Placed cells of a layout by class, from the DEF's component names and masters."""

import argparse
import re
import sys

# first match wins; names are the flow's and the tools' prefixes
CLASSES = [
    ("physical", lambda name, master: re.match(r"(FILLER|TAP|PHY_EDGE|DECAP)", master + " " + name) is not None
     or master.startswith(("TAPCELL", "FILLER", "DECAP"))),
    ("macro", lambda name, master: master in ("fakeram_256x128", "d2d_link")),
    ("strip buffer", lambda name, master: name.startswith("strip_buffer")),
    ("port buffer", lambda name, master: re.match(r"(input|output)\d+$", name) is not None),
    ("clock tree", lambda name, master: re.match(r"(clkbuf|clkload|clknet|clk_|clock_)", name) is not None),
    ("hold and delay", lambda name, master: name.startswith("hold") or master.startswith("HB")),
    ("repair buffer", lambda name, master: re.match(r"(rebuffer|split|load_slew|max_length|wire|place)\d*", name) is not None),
    ("logic", lambda name, master: True),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    args = parser.parse_args()
    try:
        text = open(args.def_path).read()
    except OSError as error:
        print(f"FAIL cell_classes: {error}")
        return 1
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        print(f"FAIL cell_classes: {args.def_path} has no COMPONENTS")
        return 1
    counts = {name: 0 for name, _ in CLASSES}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[1], re.M):
        name = name.replace("\\", "")
        for label, test in CLASSES:
            if test(name, master):
                counts[label] += 1
                break
    total = sum(count for label, count in counts.items() if label not in ("physical", "macro"))
    for label, count in counts.items():
        print(f"{label:16s} {count:8d}")
    print(f"{'placed cells':16s} {total:8d}  (without physical cells and macros)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
