#!/usr/bin/env python3
"""Trace the scan chains of a level's final netlist and write them in shift order as CSV."""

import argparse
import csv
import re
import sys

COLUMNS = ["chain", "position", "flop", "level"]
PARTITION = "d2d_link"
PARTITION_CHAINS = 8
REPEATER = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDF")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


class Unreadable(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").strip()


def bits(expression):
    """Nets of a connection, most significant first as Verilog writes them."""
    expression = expression.strip()
    parts = expression[1:-1].split(",") if expression.startswith("{") else [expression]
    nets = []
    for part in parts:
        part = part.strip()
        selected = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", part)
        if selected:
            high, low = int(selected[2]), int(selected[3])
            step = -1 if high >= low else 1
            nets += [f"{selected[1]}[{bit}]" for bit in range(high, low + step, step)]
        elif part:
            nets.append(plain(part))
    return nets


class Netlist:
    def __init__(self, path, module, partition=PARTITION):
        text = open(path).read()
        match = re.search(r"^\s*module\s+" + re.escape(module) + r"\b(.*?)^\s*endmodule\b", text, re.S | re.M)
        if not match:
            raise Unreadable(f"{path}: no module {module}")
        self.module = module
        self.partition = partition
        self.aliases = {}
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        widths = {}
        for statement in match[1].split(";"):
            declared = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$", statement)
            if declared:
                widths[plain(declared[4])] = (int(declared[2]), int(declared[3])) if declared[2] else None
                continue
            alias = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
            if alias:
                self.aliases.setdefault(plain(alias[2]), []).append(plain(alias[1]))
                continue
            instance = INSTANCE.match(statement)
            if not instance or instance[1] in ("module", "wire", "input", "output", "assign"):
                continue
            name = plain(instance[2])
            self.masters[name] = instance[1]
            pins = {}
            for pin, expression in CONNECTION.findall(instance[3]):
                nets = bits(expression)
                pins[pin] = nets
                for position, net in enumerate(nets):
                    self.loads.setdefault(net, []).append((name, pin, len(nets) - 1 - position))
            self.pins[name] = pins
        self.widths = widths
        for name, pins in self.pins.items():
            master = self.masters[name]
            for pin in ("Y", "QN"):
                if pin in pins and (REPEATER.match(master) or SCAN_FLOP.match(master)):
                    self.driver[pins[pin][0]] = (name, pin)

    def port_bits(self, port):
        if port not in self.widths:
            raise Unreadable(f"{self.module} has no port {port}")
        span = self.widths[port]
        if span is None:
            return [port]
        low, high = min(span), max(span)
        return [f"{port}[{bit}]" for bit in range(low, high + 1)]

    def reach(self, net):
        """Scan inputs and block pins that a net reaches through repeaters."""
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            frontier += self.aliases.get(current, [])
            for name, pin, bit in self.loads.get(current, []):
                master = self.masters[name]
                if REPEATER.match(master) and pin == "A":
                    frontier += self.pins[name].get("Y", [])
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append((name, pin, bit))
                elif master == self.partition and pin == "scan_in":
                    found.append((name, pin, bit))
            found += [(None, current, 0)] if re.fullmatch(r"scan_out\[\d+\]|scan_out", current) else []
        return found

    def chains(self):
        """Each scan_in bit with the flops or block chain it enters, in shift order."""
        result = {}
        self.unused = []
        for port in self.port_bits("scan_in"):
            chain = int(re.search(r"\[(\d+)\]", port)[1]) if "[" in port else 0
            order = []
            net = port
            while True:
                ends = self.reach(net)
                if not ends and not order:
                    self.unused.append(port)
                    break
                if len(ends) != 1:
                    names = ", ".join(end[1] if end[0] is None else f"{end[0]}/{end[1]}" for end in ends) or "nothing"
                    raise Unreadable(f"{self.module}: after {order[-1] if order else port} the chain reaches {names}")
                name, pin, bit = ends[0]
                if name is None:
                    if pin != port.replace("scan_in", "scan_out"):
                        raise Unreadable(f"{self.module}: chain from {port} leaves at {pin}")
                    break
                if self.masters[name] == self.partition:
                    order.append((name, bit))
                    net = self.pins[name]["scan_out"][len(self.pins[name]["scan_out"]) - 1 - bit]
                    continue
                if name in order:
                    raise Unreadable(f"{self.module}: chain from {port} loops at {name}")
                order.append(name)
                net = self.pins[name]["QN"][0]
            if order:
                result[chain] = order
        return result


def level_rows(netlists):
    top = netlists[0]
    rows = []
    partition_chains = netlists[1].chains() if len(netlists) > 1 else None
    for chain, order in sorted(top.chains().items()):
        position = 0
        for item in order:
            if isinstance(item, tuple):
                if partition_chains is None:
                    raise Unreadable(f"chain {chain} passes {item[0]}, whose netlist was not given")
                block, bit = item
                for flop in partition_chains[bit]:
                    rows.append({"chain": chain, "position": position, "flop": f"{block}/{flop}", "level": netlists[1].module})
                    position += 1
            else:
                rows.append({"chain": chain, "position": position, "flop": item, "level": top.module})
                position += 1
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist; at the top, then the partition's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-module", default=PARTITION)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        netlists = [Netlist(args.netlist[0], args.top, args.partition_module)]
        if len(args.netlist) > 1:
            netlists.append(Netlist(args.netlist[1], args.partition_module))
        rows = level_rows(netlists)
    except (Unreadable, OSError) as error:
        print(f"FAIL scan_map: {error}")
        return 1
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    lengths = {}
    for row in rows:
        lengths[row["chain"]] = lengths.get(row["chain"], 0) + 1
    print(f"{args.out}: {len(lengths)} chains, {len(rows)} flops, {min(lengths.values())} to {max(lengths.values())} a chain")
    for port in netlists[0].unused:
        print(f"{port} enters no chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
