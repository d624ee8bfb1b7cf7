"""Open the pin strips of a partition's abstract.

The layout tool writes a partition's abstract with its obstructions grown
until neighbouring shapes merge. Along an edge lined with pins that merges
into one strip over all the pins, and the top's router then marks every pin
it reaches inside the strip. This script takes the obstructions out of the
strip, which is as deep as the pins are long, and puts back as obstructions
only the partition's real metal there that is not a pin's own shape, read
from the routed DEF. Nothing that the partition draws in the strip is lost.

The tool's obstructions can also leave holes of a few um where the
partition has no metal on a layer. The top's router then takes such a hole
for a way down to that layer and crowds its vias there, hemmed in by the
obstructions around it. --solid LAYER:TOP closes every hole: the layer is
obstructed from the south edge up to TOP um, outside the opened strips, so
that only the strips and the band above TOP stay free for the top.

usage: abstract.py --lef IN --def ROUTED.def --tech-lef TECH.lef --out OUT
                   [--edge M6:west --edge M6:east --edge M5:north]
                   [--solid M6:113.92]
"""

import argparse
import re
import sys

SIDES = ("west", "east", "north", "south")

# obstructions narrower than this end in a line end (the kit's M4 to M7)
EOL_WIDTH = 0.05


def fail(message):
    sys.stderr.write(f"abstract.py: {message}\n")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.split()]


def read_tech(path):
    """Wire widths of routing layers and the shapes of fixed vias, in um."""
    text = open(path).read()
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        match = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if match and re.search(r"TYPE ROUTING", body):
            widths[name] = float(match.group(1))
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
        shapes = {}
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT[^\n]*\n)+)", body):
            shapes[layer] = [numbers(r) for r in re.findall(r"RECT\s+([-\d.\s]+?)\s*;", rects)]
        vias[name] = shapes
    if not widths or not vias:
        fail(f"no routing layers or vias in {path}")
    return widths, vias


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        fail(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT[^\n]*\n)+)", pin_body):
            for rect in re.findall(r"RECT\s+([-\d.\s]+?)\s*;", rects):
                pins.setdefault(name, []).append((layer, numbers(rect)))
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if not pins or not obs:
        fail(f"no pins or no OBS in {path}")
    return text, float(size.group(1)), float(size.group(2)), pins, obs


def strip_box(side, depth, width, height):
    return {
        "west": (0.0, 0.0, depth, height),
        "east": (width - depth, 0.0, width, height),
        "south": (0.0, 0.0, width, depth),
        "north": (0.0, height - depth, width, height),
    }[side]


def microns(value):
    """A coordinate as the LEF writes it, to the nanometre and a tenth."""
    text = "%.4f" % value
    return text.rstrip("0").rstrip(".") if "." in text else text


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b, slack=0.0005):
    return a[0] >= b[0] - slack and a[1] >= b[1] - slack and a[2] <= b[2] + slack and a[3] <= b[3] + slack


def clip_out(rect, side, depth, width, height):
    """The part of an obstruction beyond the edge strip, or None."""
    x0, y0, x1, y1 = rect
    if side == "west":
        x0 = max(x0, depth)
    elif side == "east":
        x1 = min(x1, width - depth)
    elif side == "south":
        y0 = max(y0, depth)
    else:
        y1 = min(y1, height - depth)
    if x1 - x0 <= 1e-6 or y1 - y0 <= 1e-6:
        return None
    return (x0, y0, x1, y1)


def def_shapes(path, layers, widths, vias):
    """Every shape of regular and special wiring on the layers, with its net."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if not units:
        fail(f"no UNITS in {path}")
    scale = float(units.group(1))
    def_vias = {}
    start = text.find("\nVIAS ")
    if start >= 0:
        for statement in text[start:text.index("\nEND VIAS", start)].split(";"):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if head:
                found = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
                named = set(found.groups()) if found else set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement))
                def_vias[head.group(1)] = named
    shapes = []
    for section in ("SPECIALNETS", "NETS"):
        start = text.find(f"\n{section} ")
        if start < 0:
            fail(f"no {section} in {path}")
        end = text.index(f"\nEND {section}", start)
        for statement in text[start:end].split(";"):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if not head:
                continue
            net = head.group(1)
            for routed in re.finditer(
                r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(\d+\s+)?(?:\+\s*SHAPE\s+\w+\s+)?"
                r"((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)"
                r"(RECT\s*\(\s*[-\d]+\s+[-\d]+\s+[-\d]+\s+[-\d]+\s*\)|(?!NEW\b)\w+)?",
                statement,
            ):
                layer, width, points, tail = routed.groups()
                coords = []
                x = y = None
                for px, py in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                    x = int(px) if px != "*" else x
                    y = int(py) if py != "*" else y
                    coords.append((x / scale, y / scale))
                if tail and tail.startswith("RECT"):
                    if layer in layers:
                        dx0, dy0, dx1, dy1 = (int(v) / scale for v in re.findall(r"-?\d+", tail))
                        x, y = coords[-1]
                        shapes.append((net, layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
                    continue
                if tail and tail in vias:
                    x, y = coords[-1]
                    for via_layer, rects in vias[tail].items():
                        if via_layer in layers:
                            for r in rects:
                                shapes.append((net, via_layer, (x + r[0], y + r[1], x + r[2], y + r[3])))
                elif tail and tail in def_vias:
                    # a via of the DEF's own, taken as a box of 0.2 um over its layers
                    x, y = coords[-1]
                    for via_layer in def_vias[tail] & set(layers):
                        shapes.append((net, via_layer, (x - 0.1, y - 0.1, x + 0.1, y + 0.1)))
                elif tail:
                    fail(f"unknown via {tail} on net {net}")
                if layer not in layers or len(coords) < 2:
                    continue
                half = (int(width) / scale if width else widths[layer]) / 2
                for (ax, ay), (bx, by) in zip(coords, coords[1:]):
                    shapes.append((net, layer, (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)))
    return shapes


def notch_box(side, pin, depth):
    """The box of the given depth beyond a pin's inner end, away from its edge."""
    x0, y0, x1, y1 = pin
    return {
        "west": (x1, y0, x1 + depth, y1),
        "east": (x0 - depth, y0, x0, y1),
        "south": (x0, y1, x1, y1 + depth),
        "north": (x0, y0 - depth, x1, y0),
    }[side]


def cut(rect, box):
    """The parts of a rectangle outside a box."""
    if not overlaps(rect, box):
        return [rect]
    x0, y0, x1, y1 = rect
    bx0, by0, bx1, by1 = max(x0, box[0]), max(y0, box[1]), min(x1, box[2]), min(y1, box[3])
    parts = [(x0, y0, x1, by0), (x0, by1, x1, y1), (x0, by0, bx0, by1), (bx1, by0, x1, by1)]
    return [r for r in parts if r[2] - r[0] > 1e-6 and r[3] - r[1] > 1e-6]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--edge", action="append", default=[], help="LAYER:SIDE, a strip to open")
    parser.add_argument("--solid", action="append", default=[], help="LAYER:TOP, obstructed from the south edge up to TOP um")
    parser.add_argument("--notch", type=float, default=0.06, help="um left open beyond a pin's inner end in a strip of the pin's width")
    args = parser.parse_args()
    edges = [tuple(edge.split(":")) for edge in (args.edge or ["M6:west", "M6:east", "M5:north"])]
    for layer, side in edges:
        if side not in SIDES:
            fail(f"unknown side {side}")

    widths, vias = read_tech(args.tech_lef)
    text, width, height, pins, obs = read_abstract(args.lef)

    # strip depth: the longest pin on that layer and edge
    strips = {}
    for layer, side in edges:
        depth = 0.0
        for name, rects in pins.items():
            for pin_layer, r in rects:
                if pin_layer != layer:
                    continue
                if side == "west" and r[0] <= 1e-6:
                    depth = max(depth, r[2])
                elif side == "east" and r[2] >= width - 1e-6:
                    depth = max(depth, width - r[0])
                elif side == "south" and r[1] <= 1e-6:
                    depth = max(depth, r[3])
                elif side == "north" and r[3] >= height - 1e-6:
                    depth = max(depth, height - r[1])
        if depth <= 0:
            fail(f"no {layer} pins on the {side} edge")
        strips[(layer, side)] = depth

    solids = {}
    for item in args.solid:
        layer, _, top = item.partition(":")
        try:
            top = float(top)
        except ValueError:
            fail(f"--solid {item}: TOP is not a number")
        if not 0 < top <= height:
            fail(f"--solid {item}: TOP lies outside the partition's height {height}")
        solids[layer] = top

    layers = {layer for layer, _ in edges}
    metal = def_shapes(args.def_path, layers, widths, vias)
    if not metal:
        fail(f"no wiring on {sorted(layers)} in {args.def_path}")

    # obstructions, clipped out of the strips
    obs_text = obs.group(1)
    blocks = re.findall(r"(\s*LAYER (\S+) ;\n)((?:\s*RECT[^\n]*\n)*)", obs_text)
    if "".join(b[0] + b[2] for b in blocks) != obs_text:
        fail("unparsed lines in the OBS section")
    missing = set(solids) - {layer for _, layer, _ in blocks}
    if missing:
        fail(f"--solid names {sorted(missing)}, which have no obstructions")
    # The layout tool can fill the gap between a pin's inner end and an
    # obstruction further in with a strip of the pin's width. Seen from the
    # top, that strip's line end touches the pin, a shape of a net, which the
    # top's routing check fails as an end-of-line keep-out. Where no metal of
    # another net lies there, the first part of such a strip is left out of
    # the obstructions: the gap is too short for any other wire.
    notches = {}
    for (layer, side), depth in strips.items():
        box = strip_box(side, depth, width, height)
        for name, rects in pins.items():
            for pin_layer, r in rects:
                if pin_layer != layer or not inside(tuple(r), box):
                    continue
                notch = notch_box(side, tuple(r), args.notch)
                if not any(net != name and l == layer and overlaps(notch, m) for net, l, m in metal):
                    notches.setdefault(layer, []).append((side, notch))

    removed = kept = added = notched = 0
    out_blocks = []
    for header, layer, rects in blocks:
        lines = []
        boxes = [tuple(numbers(rect)) for rect in re.findall(r"RECT\s+([-\d.\s]+?)\s*;", rects)]
        if layer in solids:
            boxes.append((0.0, 0.0, width, solids[layer]))
        for r in boxes:
            pieces = [r]
            for (strip_layer, side), depth in strips.items():
                if strip_layer != layer:
                    continue
                pieces = [p for p in (clip_out(p, side, depth, width, height) for p in pieces) if p]
            for side, notch in notches.get(layer, []):
                cut_pieces = []
                for p in pieces:
                    across = p[2] - p[0] if side in ("north", "south") else p[3] - p[1]
                    cut_pieces.extend(cut(p, notch) if across < EOL_WIDTH else [p])
                if cut_pieces != pieces:
                    notched += 1
                pieces = cut_pieces
            if pieces != [r]:
                removed += 1
            for p in pieces:
                lines.append("     RECT  %s ;\n" % " ".join(microns(v) for v in p))
                kept += 1
        extra = []
        for (strip_layer, side), depth in strips.items():
            if strip_layer != layer:
                continue
            box = strip_box(side, depth, width, height)
            for net, shape_layer, r in metal:
                if shape_layer != layer or not overlaps(r, box):
                    continue
                part = (max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3]))
                own = [p for l, p in pins.get(net, []) if l == layer]
                if any(inside(part, p) for p in own):
                    continue
                extra.append(part)
        for r in sorted(set(extra)):
            lines.append("     RECT  %s ;\n" % " ".join(microns(v) for v in r))
            added += 1
        out_blocks.append(header + "".join(lines))
    new_text = text.replace(obs.group(0), "  OBS\n" + "".join(out_blocks) + "  END\n", 1)
    with open(args.out, "w") as output:
        output.write(new_text)
    for (layer, side), depth in sorted(strips.items()):
        print(f"strip {layer} {side}: {depth:.3f} um deep")
    for layer, top in sorted(solids.items()):
        print(f"solid {layer}: obstructed up to {top:.3f} um outside the strips")
    print(f"obstructions: {removed} clipped, {kept} written, {added} added for metal in the strips, "
          f"{notched} opened at pins' inner ends")


if __name__ == "__main__":
    main()
