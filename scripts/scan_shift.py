#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist and compare it with the scan map."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MAX_CHAIN_FLOPS = 1200
BALANCE = 1.10
SHIFT_PERIOD_NS = 10
PARTITION_CHAINS = 8
PARTITION_COUNT = 8
TOP_FIRST_BIT = 64

# chains up to this much longer than the map are still measured, with at least as many bits compared
SEARCH_MARGIN = 32

# a flop out of order escapes one snapshot of random bits with a chance of one half
SNAPSHOTS = 24

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*?)\s*(?=;|\binput\b|\boutput\b|\binout\b|\)\s*;)", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class CheckError(Exception):
    pass


def escaped(name):
    return name if PLAIN_NAME.match(name) else "\\" + name + " "


def module_text(files, top):
    for path in files:
        text = Path(path).read_text()
        match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule\b", text, re.S | re.M)
        if match:
            return match.group(1)
    raise CheckError(f"no module {top} in {', '.join(map(str, files))}")


def read_ports(text):
    ports = {}
    for direction, _, high, low, names in DECLARATION.findall(text):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in re.split(r"\s*,\s*", names.strip()):
            name = name.strip().rstrip(")").strip()
            if PLAIN_NAME.match(name):
                ports[name] = (direction, width)
    if not ports:
        raise CheckError("the top module declares no ports")
    return ports


def read_instances(text):
    return {name.lstrip("\\"): master for master, name in INSTANCE.findall(text)
            if master not in ("module", "input", "output", "inout", "wire", "assign")}


def read_map(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "order", "flop"]:
            raise CheckError(f"{path}: header is {' '.join(header)}, expected chain order flop")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if not line.strip():
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            # the map keeps the layout database's escapes (\[), which the netlist writes without
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), re.sub(r"\\(.)", r"\1", fields[2])))
    if not chains:
        raise CheckError(f"{path}: no chains")
    ordered = {}
    for chain, rows in sorted(chains.items()):
        rows.sort()
        if [order for order, _ in rows] != list(range(len(rows))):
            raise CheckError(f"{path}: chain {chain} has gaps or repeats in its order column")
        ordered[chain] = [flop for _, flop in rows]
    return ordered


def cell_models(folder, replaced=(), netlists=()):
    """Kit models for every threshold voltage, with the UDPs in a file of their own."""
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    source = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    kit_files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v"))
    if not kit_files:
        raise CheckError(f"no cell models in {source}")
    folder.mkdir(parents=True, exist_ok=True)
    primitive = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
    primitives = {}
    written = []
    for path in kit_files:
        text = path.read_text()
        for match in primitive.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for flavour in ("R", "L", "SL"):
            target = folder / path.name.replace("_RVT_", f"_{flavour}VT_")
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", primitive.sub("", text))
            for name in replaced:
                renamed = re.sub(r"^module\s+" + re.escape(name) + r"\b.*?^endmodule\b", "", renamed, flags=re.S | re.M)
            target.write_text(renamed)
            written.append(target)

    # the UDPs must be known before the first cell that uses them
    udp_file = folder / "primitives.v"
    udp_file.write_text("`timescale 1ns/10ps\n" + "\n\n".join(primitives.values()) + "\n")

    # tap, fill and decap cells have no model, and no signal pins in a netlist
    physical = set()
    for path in netlists:
        physical.update(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", Path(path).read_text(), re.M))
    physical_file = folder / "physical.v"
    physical_file.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(physical)))
    return [udp_file, physical_file] + written


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def simulator_command():
    command = os.environ.get("SIMULATOR", str(ROOT / "tools" / "simulate.sh"))
    return shlex.split(command)


def simulate(files, top, work, plusargs=(), timeout=1800, cwd=None):
    listing = work / f"{top}.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    command = simulator_command() + ["-f", str(listing), "--top", top] + list(plusargs)
    try:
        result = subprocess.run(command, cwd=cwd or work, capture_output=True, text=True, timeout=timeout)
    except OSError as error:
        raise CheckError(f"cannot start the simulator: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran over {timeout} s")
    (work / f"{top}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"simulation exited {result.returncode}, see {work / (top + '.log')}:\n{result.stderr[-2000:]}")
    return result.stdout


class Chain:
    def __init__(self, label, bit, scope, flops):
        self.label = label
        self.bit = bit
        self.scope = scope
        self.flops = flops


def collect_chains(args):
    chains = []
    own = read_map(args.map)
    for number, flops in own.items():
        chains.append(Chain(f"{args.top}/{number}", args.first_bit + number, "", flops))
    if args.partition_map:
        partition = read_map(args.partition_map)
        if sorted(partition) != list(range(PARTITION_CHAINS)):
            raise CheckError(f"{args.partition_map}: chains {sorted(partition)}, expected 0 to {PARTITION_CHAINS - 1}")
        for link in range(PARTITION_COUNT):
            for number, flops in partition.items():
                scope = args.partition_instance.format(n=link)
                chains.append(Chain(f"{scope}/{number}", PARTITION_CHAINS * link + number, scope, flops))
    bits = [chain.bit for chain in chains]
    if len(set(bits)) != len(bits):
        raise CheckError("two chains share one scan port bit")
    return chains


def check_cells(chains, netlist_files, args):
    instances = {args.top: read_instances(module_text(netlist_files, args.top))}
    if args.partition_map:
        instances[args.partition_module] = read_instances(module_text(netlist_files, args.partition_module))
    problems = []
    for chain in chains:
        cells = instances[args.partition_module if chain.scope else args.top]
        for flop in chain.flops:
            master = cells.get(flop)
            if master is None:
                problems.append(f"chain {chain.label}: {flop} is not in the netlist")
            elif not master.startswith("SDF"):
                problems.append(f"chain {chain.label}: {flop} is a {master}, not a scan flop")
    if problems:
        raise CheckError("\n".join(problems[:20]))


def write_bench(chains, ports, args, work, cycles, patterns):
    scan_width = ports["scan_in"][1]
    with open(work / "pattern.mem", "w") as handle:
        for cycle in range(cycles + 1):
            word = ["0"] * scan_width
            for chain, pattern in zip(chains, patterns):
                word[scan_width - 1 - chain.bit] = str(pattern[cycle])
            handle.write("".join(word) + "\n")

    held = {args.clock: "clock", "scan_in": "scan_in"}
    held.update({name: "1'b1" for name in ("scan_en", "test_mode", "rst_n", "axi_rst_n")})
    connections = []
    for name, (direction, _) in ports.items():
        value = held.get(name, "'0") if direction == "input" else ""
        connections.append(f".{name}({value})")

    longest = max(len(chain.flops) for chain in chains)
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        "  logic clock = 1'b0;",
        f"  logic [{scan_width - 1}:0] scan_in;",
        f"  logic [{scan_width - 1}:0] pattern [0:{cycles}];",
        f"  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;",
        f"  {args.top} dut (" + ", ".join(connections) + ");",
        "",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        "    scan_in = pattern[0];",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(posedge clock);",
        "      @(negedge clock);",
        '      $display("out %b", dut.scan_out);',
        "      scan_in = pattern[cycle + 1];",
        f"      if (cycle >= {longest - 1} && cycle < {longest - 1 + SNAPSHOTS}) begin",
    ]
    for index, chain in enumerate(chains):
        scope = "dut." + (escaped(chain.scope) + "." if chain.scope else "")
        bits = ", ".join(f"{scope}{escaped(flop)}.QN" for flop in chain.flops)
        lines.append(f'        $display("flops {index} %0d %b", cycle, {{{bits}}});')
    lines += [
        "      end",
        "    end",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    bench = work / "scan_shift_bench.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench


def measured_length(stream, pattern, longest):
    """Chain length whose delay and inversion make scan_out follow scan_in; None if none does."""
    for length in range(1, longest + 1):
        invert = length % 2
        window = range(length - 1, len(stream))
        if window and all(stream[k] == str(pattern[k - length + 1] ^ invert) for k in window):
            return length
    return None


def judge(chains, patterns, outputs, snapshots, search):
    problems = []
    for index, (chain, pattern) in enumerate(zip(chains, patterns)):
        length = len(chain.flops)
        stream = [word[-1 - chain.bit] for word in outputs]
        found = measured_length(stream, pattern, search)
        if found is None:
            unknown = sum(1 for value in stream[length:] if value not in "01")
            problems.append(f"chain {chain.label}: scan_out[{chain.bit}] follows scan_in[{chain.bit}] at no length"
                            f" up to {search} ({unknown} unknown bits after the map's length {length})")
        elif found != length:
            problems.append(f"chain {chain.label}: {found} flops between the ports, the map lists {length}")

        # the flop at position j holds the bit shifted in j cycles earlier, inverted j + 1 times
        wrong = []
        for j, flop in enumerate(chain.flops):
            for cycle, state in snapshots[index].items():
                if state[j] != str(pattern[cycle - j] ^ ((j + 1) % 2)):
                    wrong.append(flop)
                    break
        if wrong:
            problems.append(f"chain {chain.label}: {len(wrong)} flops out of the map's order, first {wrong[0]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlist; repeat for the partition's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the level's own scan map")
    parser.add_argument("--first-bit", type=int, default=None, help="scan port bit of the map's chain 0")
    parser.add_argument("--partition-map", help="at the top: the partition's scan map, for u_link0 to u_link7")
    parser.add_argument("--partition-module", default="d2d_link")
    parser.add_argument("--partition-instance", default="u_link{n}")
    parser.add_argument("--other-map", action="append", default=[], help="chains of another level, for the balance alone")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--model", action="append", default=[], help="macro or cell model")
    parser.add_argument("--work", default=str(ROOT / "build" / "scripts" / "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.first_bit is None:
        args.first_bit = TOP_FIRST_BIT if args.partition_map else 0

    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        netlists = [Path(path).resolve() for path in args.netlist]
        for path in netlists + [Path(args.map)] + [Path(p) for p in args.model]:
            if not path.is_file():
                raise CheckError(f"missing {path}")

        chains = collect_chains(args)
        ports = read_ports(module_text(netlists, args.top))
        for name in ("scan_in", "scan_out", "scan_en", "test_mode", args.clock):
            if name not in ports:
                raise CheckError(f"{args.top} has no port {name}")
        outside = [chain.label for chain in chains if chain.bit >= ports["scan_in"][1]]
        if outside:
            raise CheckError(f"chains {', '.join(outside)} have no scan port bit")
        check_cells(chains, netlists, args)

        longest = max(len(chain.flops) for chain in chains)
        search = longest + SEARCH_MARGIN
        cycles = search + longest + SEARCH_MARGIN
        generator = random.Random(args.seed)
        patterns = [[generator.getrandbits(1) for _ in range(cycles + 1)] for _ in chains]
        bench = write_bench(chains, ports, args, work, cycles, patterns)
        models = [Path(path).resolve() for path in args.model]
        cells = cell_models(work / "cells", module_names(models), netlists)
        output = simulate(cells + models + netlists + [bench], "scan_shift_bench", work)

        outputs = re.findall(r"^out ([01xzXZ]+)$", output, re.M)
        snapshots = {index: {} for index in range(len(chains))}
        for index, cycle, bits in re.findall(r"^flops (\d+) (\d+) ([01xzXZ]+)$", output, re.M):
            snapshots[int(index)][int(cycle)] = bits
        if "shift done" not in output or len(outputs) != cycles:
            raise CheckError(f"the simulation printed {len(outputs)} of {cycles} cycles")
        for index, chain in enumerate(chains):
            states = snapshots[index].values()
            if len(states) != SNAPSHOTS or any(len(bits) != len(chain.flops) for bits in states):
                raise CheckError(f"chain {chain.label}: flop states not read in full")
        problems = judge(chains, patterns, outputs, snapshots, search)
    except CheckError as error:
        for line in str(error).splitlines():
            print(f"FAIL scan_shift: {line}")
        return 1

    for chain in chains:
        print(f"chain {chain.label} scan bit {chain.bit}: {len(chain.flops)} flops, "
              f"{chain.flops[0]} first, {chain.flops[-1]} last")
    lengths = [len(chain.flops) for chain in chains]
    try:
        for path in args.other_map:
            lengths += [len(flops) for flops in read_map(path).values()]
    except (CheckError, OSError) as error:
        problems.append(str(error))
    if not args.partition_map and not args.other_map:
        print("note: balance over this level's chains alone")
    longest, shortest = max(lengths), min(lengths)
    print(f"FIGURE scan_chains {len(lengths)}")
    print(f"FIGURE scan_longest_chain {longest}")
    print(f"FIGURE scan_shortest_chain {shortest}")
    if longest > MAX_CHAIN_FLOPS:
        problems.append(f"the longest chain holds {longest} flops, over {MAX_CHAIN_FLOPS}")
    if longest > BALANCE * shortest:
        problems.append(f"chains run from {shortest} to {longest} flops, over 10% apart")

    for problem in problems:
        print(f"FAIL scan_shift: {problem}")
    if problems:
        return 1
    print(f"scan shift passed: {len(chains)} chains, every bit of {cycles} cycles as the map predicts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
