#!/usr/bin/env python3
"""Hold and delay cells of a routed layout, counted by chain and by the interface at its two ends."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from cell_classes import CLASSES

HOLD_CLASS = "hold and delay"
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(ASYNC_)?DFF|^SDF|^DHL|^DLL")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")
MAX_STEPS = 256

# pin directions by name, for masters that no given LEF describes
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUTS = {"fakeram_256x128": re.compile(r"rd_out")}
PARTITION_OUTPUTS = re.compile(
    r"(phy_tx_\w+|dlv_data|dlv_valid|dlv_last|dlv_half|dlv_stack|dlv_req|txl_ready|evt_\w+|status_\w+"
    r"|mbist_fail|scan_out|rdret_out)$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.X | re.S)


class CheckError(Exception):
    pass


def cell_class(name, master):
    for label, test in CLASSES:
        if test(name, master):
            return label
    return "logic"


def read_file(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")


# layout

def read_def(path):
    text = read_file(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not design or not section:
        raise CheckError(f"{path} has no DESIGN or no COMPONENTS")
    components = {}
    for entry in section.group(2).split(";"):
        fields = entry.split()
        if fields and fields[0] == "-":
            components[fields[1].replace("\\", "")] = fields[2]
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, the DEF counts {section.group(1)}")
    return design.group(1), components


def placed_cells(components):
    return sum(1 for name, master in components.items() if cell_class(name, master) not in ("physical", "macro"))


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        text = read_file(path)
        for master, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            pins = directions.setdefault(master, {})
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.replace("\\", "")] = direction.group(1).lower() if direction else None
    return directions


class Directions:
    def __init__(self, lef, partition):
        self.lef = lef
        self.partition = partition
        self.by_name = set()
        self.buses = {}
        for master, pins in lef.items():
            for pin in pins:
                bus = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                if bus:
                    self.buses.setdefault((master, bus.group(1)), []).append(int(bus.group(2)))

    def bits(self, master, pin, width):
        known = sorted(self.buses.get((master, pin), []), reverse=True)
        if known and len(known) != width:
            raise CheckError(f"pin {pin} of {master} has {len(known)} bits in its LEF, {width} connected")
        if not known and width == 1:
            return [pin]
        return [f"{pin}[{bit}]" for bit in (known or range(width - 1, -1, -1))]

    def of(self, master, pin):
        base = pin.split("[")[0]
        if master in self.lef:
            pins = self.lef[master]
            direction = pins.get(pin, pins.get(base))
            if direction in ("input", "output"):
                return direction
            if direction is None and pin not in pins and base not in pins:
                raise CheckError(f"pin {pin} of {master} is not in its LEF")
            raise CheckError(f"pin {pin} of {master} has direction {direction or 'none'} in its LEF")
        self.by_name.add(master)
        if STANDARD_CELL.search(master):
            return "output" if base in CELL_OUTPUTS else "input"
        if master in MACRO_OUTPUTS:
            return "output" if MACRO_OUTPUTS[master].match(base) else "input"
        if master == self.partition:
            return "output" if PARTITION_OUTPUTS.match(base) else "input"
        raise CheckError(f"direction of pin {pin} of {master} is unknown (no LEF describes {master})")


# netlist

def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: cannot parse {text[position:].splitlines()[0][:20]!r}")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.assigns = []
        self.instances = {}


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path}: the netlist ends early")
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def take_name(self):
        kind, value = self.tokens[self.index] if self.index < len(self.tokens) else (None, None)
        if kind != "name":
            raise CheckError(f"{self.path}: expected a name, found {value!r}")
        self.index += 1
        return value

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            depth += value == opening
            depth -= value == closing
            if depth == 0:
                return

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self):
        # a list of terms: (name, index or range or None) or ("constant", width)
        if self.peek() == "{":
            self.take("{")
            terms = []
            while True:
                if self.peek() == "}":
                    break
                if self.tokens[self.index][0] == "number" and self.tokens[self.index + 1][1] == "{":
                    count = int(self.take())
                    inner = self.expression()
                    terms += inner * count
                else:
                    terms += self.expression()
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return terms
        kind, value = self.tokens[self.index]
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 32
            return [("constant", width)]
        name = self.take_name()
        if self.peek() != "[":
            return [(name, None)]
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            return [(name, (high, low))]
        self.take("]")
        return [(name, high)]

    def declaration(self, module, keyword):
        self.take(keyword)
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        bits = self.range()
        while True:
            name = self.take_name()
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
            if bits:
                module.ranges[name] = bits
            if self.peek() != ",":
                break
            self.take(",")
            if self.peek() in ("input", "output", "inout"):
                return
        if self.peek() == ";":
            self.take(";")

    def module(self):
        self.take("module")
        module = Module(self.take_name())
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.declaration(module, self.peek())
                else:
                    self.take_name()
                    if self.peek() == ",":
                        self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                raise CheckError(f"{self.path}: module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.instance(module)

    def instance(self, module):
        master = self.take_name()
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        name = self.take_name()
        self.take("(")
        connections = []
        while self.peek() != ")":
            if self.peek() != ".":
                raise CheckError(f"{self.path}: instance {name} connects its pins by position")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            terms = [] if self.peek() == ")" else self.expression()
            self.take(")")
            connections.append((pin, terms))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise CheckError(f"{self.path}: instance {name} appears twice")
        module.instances[name] = (master, connections)


def read_netlist(path, design):
    parser = Parser(tokenize(read_file(path), path), path)
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise CheckError(f"{path}: expected a module, found {parser.peek()!r}")
        try:
            module = parser.module()
        except (IndexError, ValueError):
            raise CheckError(f"{path}: cannot parse the statement at token {parser.index}")
        if module.name == design:
            return module
    raise CheckError(f"{path} has no module {design}")


def expand(module, terms):
    bits = []
    for name, index in terms:
        if name == "constant":
            bits += [None] * index
            continue
        if index is None and name in module.ranges:
            index = module.ranges[name]
        if isinstance(index, tuple):
            high, low = index
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        elif index is None:
            bits.append(name)
        else:
            bits.append(f"{name}[{index}]")
    return bits


class Nets:
    def __init__(self, module, directions):
        self.module = module
        self.alias = {}
        for target, source in module.assigns:
            target_bits, source_bits = expand(module, target), expand(module, source)
            if len(target_bits) != len(source_bits):
                raise CheckError(f"an assign to {target_bits[0]} has {len(target_bits)} bits on the left "
                                 f"and {len(source_bits)} on the right")
            for left, right in zip(target_bits, source_bits):
                if left is not None and right is not None:
                    self.join(left, right)

        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for port, direction in module.ports.items():
            for bit in expand(module, [(port, None)]):
                if direction == "input":
                    self.drive(bit, ("port", bit))
                elif direction == "output":
                    self.loads[self.find(bit)].append(("port", bit))
                else:
                    raise CheckError(f"port {port} is inout")
        for name, (master, connections) in module.instances.items():
            for pin, terms in connections:
                bits = expand(module, terms)
                for pin_bit, net in zip(directions.bits(master, pin, len(bits)), bits):
                    direction = directions.of(master, pin_bit)
                    if net is None:
                        continue
                    net = self.find(net)
                    if direction == "output":
                        self.drive(net, (name, pin_bit))
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin_bit))
                        self.inputs[name].append(net)

    def find(self, bit):
        root = bit
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(bit, bit) != root:
            self.alias[bit], bit = root, self.alias[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def drive(self, net, end):
        net = self.find(net)
        if net in self.driver:
            raise CheckError(f"net {net} has two drivers, {self.driver[net]} and {end}")
        self.driver[net] = end


# chains

def bus_label(bit):
    return re.sub(r"\d+", "*", bit.split("[")[0])


class Chains:
    def __init__(self, module, nets, hold_cells, partition):
        self.module = module
        self.nets = nets
        self.hold = hold_cells
        self.partition = partition

    def master(self, name):
        return self.module.instances[name][0]

    def input_net(self, name):
        nets = self.nets.inputs.get(name, [])
        if len(nets) != 1:
            raise CheckError(f"hold cell {name} has {len(nets)} connected inputs, not one")
        return nets[0]

    def through_buffers(self, end, upstream):
        # ends are named after what lies beyond buffers, inverters and other chains, and downstream only
        # where each cell passed drives exactly one load
        for _ in range(MAX_STEPS):
            if end[0] == "port":
                return end
            master = self.master(end[0])
            passed = end[0] in self.hold or BUFFER.match(master) and cell_class(end[0], master) != "strip buffer"
            if not passed:
                return end
            if upstream:
                nets = self.nets.inputs.get(end[0], [])
                driver = self.nets.driver.get(nets[0]) if len(nets) == 1 else None
                if driver is None:
                    return end
                end = driver
            else:
                loads = [load for net in self.nets.outputs.get(end[0], []) for load in self.nets.loads[net]]
                if len(loads) != 1:
                    return end
                end = loads[0]
        return end

    def label(self, end, upstream):
        if end is None:
            return "undriven"
        end = self.through_buffers(end, upstream)
        if end[0] == "port":
            return f"port {bus_label(end[1])}"
        name, pin = end
        master = self.master(name)
        if master == self.partition:
            return f"partition {pin.split('[')[0]}"
        kind = cell_class(name, master)
        if kind == "macro":
            return "macro"
        if kind == "strip buffer":
            return "strip buffer"
        if not upstream and pin == "SI" and SCAN_FLOP.match(master):
            return "scan"
        if REGISTER.match(master):
            return "register"
        return "other logic"

    def build(self):
        parent = {}
        for name in sorted(self.hold):
            driver = self.nets.driver.get(self.input_net(name))
            parent[name] = driver[0] if driver and driver[0] in self.hold else None

        members = defaultdict(list)
        first = {}
        for name in sorted(self.hold):
            path = []
            cell = name
            while cell not in first and parent[cell] is not None:
                path.append(cell)
                cell = parent[cell]
                if len(path) > len(self.hold):
                    raise CheckError(f"hold cells loop through {name}")
            root = first.get(cell, cell)
            for step in path + [cell]:
                first[step] = root
            members[root].append(name)

        table = defaultdict(lambda: [0, 0])
        for root, cells in members.items():
            start = self.label(self.nets.driver.get(self.input_net(root)), upstream=True)
            far = set()
            for cell in cells:
                for net in self.nets.outputs.get(cell, []):
                    for load in self.nets.loads[net]:
                        if load[0] == "port" or load[0] not in self.hold:
                            far.add(self.label(load, upstream=False))
            row = table[f"{start} -> {', '.join(sorted(far)) or 'no load'}"]
            row[0] += 1
            row[1] += len(cells)
        return table


# report

def print_table(design, table, hold, placed):
    width = max([len("interface")] + [len(label) for label in table])
    print(f"{design}: hold and delay cells by chain")
    print(f"{'interface':{width}s}  {'chains':>7s}  {'cells':>7s}  {'per chain':>9s}")
    for label, (chains, cells) in sorted(table.items(), key=lambda item: (-item[1][1], item[0])):
        print(f"{label:{width}s}  {chains:7d}  {cells:7d}  {cells / chains:9.1f}")
    chains = sum(row[0] for row in table.values())
    print(f"{'all chains':{width}s}  {chains:7d}  {hold:7d}  {hold / chains if chains else 0:9.1f}")
    print(f"hold and delay cells {hold}, placed cells {placed} ({100.0 * hold / placed if placed else 0:.1f}%)")


def measure(args):
    if args.max_die_placed is not None and not args.partition_def:
        raise CheckError("--max-die-placed needs --partition-def")
    for path in [args.def_path, args.netlist] + args.lef + ([args.partition_def] if args.partition_def else []):
        if not Path(path).is_file():
            raise CheckError(f"missing {path}")

    design, components = read_def(args.def_path)
    directions = Directions(read_lef_directions(args.lef), args.partition)
    module = read_netlist(args.netlist, design)
    nets = Nets(module, directions)

    differ = sorted(name for name, (master, _) in module.instances.items()
                    if name in components and components[name] != master)
    if differ:
        raise CheckError(f"{len(differ)} instances have another master in the DEF than in the netlist "
                         f"({', '.join(differ[:5])})")
    laid_out = {name for name, master in components.items() if cell_class(name, master) == HOLD_CLASS}
    listed = {name for name, (master, _) in module.instances.items() if cell_class(name, master) == HOLD_CLASS}
    for names, where, other in ((laid_out - listed, "DEF", "netlist"), (listed - laid_out, "netlist", "DEF")):
        if names:
            sample = ", ".join(sorted(names)[:5])
            raise CheckError(f"{len(names)} hold and delay cells of the {where} are not in the {other} ({sample})")

    table = Chains(module, nets, laid_out, args.partition).build()
    hold = len(laid_out)
    placed = placed_cells(components)
    print_table(design, table, hold, placed)
    if directions.by_name:
        names = sorted(directions.by_name)
        listed_names = ", ".join(names[:4]) + (", ..." if len(names) > 4 else "")
        print(f"pin directions by name for {len(names)} masters that no LEF describes: {listed_names}")

    problems = []
    figures = [f"{design} {hold} hold and delay cells", f"{placed} placed cells"]
    if args.max_hold_cells is not None and hold > args.max_hold_cells:
        problems.append((f"project:{design}:hold_cells",
                         f"{design} has {hold} hold and delay cells, over {args.max_hold_cells}"))
    if args.max_placed is not None and placed > args.max_placed:
        problems.append((f"project:{design}:placed_cells", f"{design} has {placed} placed cells, over {args.max_placed}"))

    if args.partition_def:
        partition, partition_components = read_def(args.partition_def)
        copies = sum(1 for master in components.values() if master == partition)
        if copies == 0:
            raise CheckError(f"{design} places no {partition}")
        partition_placed = placed_cells(partition_components)
        die = placed + copies * partition_placed
        print(f"die placed cells {die} = {placed} in {design} + {copies} x {partition_placed} in {partition}")
        figures.append(f"{die} placed cells on the die")
        if args.max_die_placed is not None and die > args.max_die_placed:
            problems.append((f"project:{design}:die_placed_cells",
                             f"the die has {die} placed cells, over {args.max_die_placed}"))
    return problems, figures


# Rows of the sign-off pending file, NAME:CHECK:ITEM and a reason; a limit
# that a row names is reported as open, not failed.
def read_pending(path):
    rows = {}
    for line in read_file(path).splitlines():
        fields = line.split(None, 1)
        if fields and not line.lstrip().startswith("#"):
            rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same level")
    parser.add_argument("--lef", nargs="+", action="extend", default=[],
                        help="LEF files whose pin directions are taken before the rules by name")
    parser.add_argument("--partition", default="d2d_link", help="master name of the partition in the top")
    parser.add_argument("--partition-def", help="the partition's DEF, to add its copies to the die total")
    parser.add_argument("--max-hold-cells", type=int)
    parser.add_argument("--max-placed", type=int)
    parser.add_argument("--max-die-placed", type=int)
    parser.add_argument("--pending", help="the sign-off pending file, whose rows may list a missed limit")
    args = parser.parse_args()

    try:
        problems, figures = measure(args)
        pending = read_pending(args.pending) if args.pending else {}
    except CheckError as error:
        problems, figures, pending = [("", str(error))], [], {}
    failed = 0
    for key, problem in problems:
        if key in pending:
            print(f"OPEN hold_chains: {problem} (listed as {key}: {pending[key]})")
        else:
            print(f"FAIL hold_chains: {problem}")
            failed += 1
    if failed:
        return 1
    verdict = "OPEN" if problems else "PASS"
    print(f"{verdict} hold_chains: {', '.join(figures)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
