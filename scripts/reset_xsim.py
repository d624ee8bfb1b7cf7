#!/usr/bin/env python3
"""Reset a level from all-X in four states and require every control output to be known."""

import argparse
import fnmatch
import glob
import json
import re
import sys
from pathlib import Path

from scan_shift import ROOT, CheckError, cell_models, module_names, module_text, read_ports, simulate

PERIOD_NS = 0.888888
RESET_CYCLES = {"rst_n": 16, "axi_rst_n": 8}
CHECK_DELAY = 5
CHECK_CYCLES = 16

# wide data buses and the scan outputs, whose last flops need not be reset
UNCHECKED = ["phy*_tx_data", "fab*_data", "dlv_data", "rdret_out", "s_axi_rdata", "scan_out"]


def design_files(path):
    design = json.loads(Path(path).read_text())
    files = []
    for pattern in design["files"]:
        found = sorted(glob.glob(str(ROOT / pattern)))
        if not found:
            raise CheckError(f"{path}: {pattern} matches no file")
        files += [Path(name) for name in found]
    models = [ROOT / macro["model"] for macro in design.get("macros", []) if macro.get("model")]
    return design["top"], files, models


def write_bench(top, ports, work):
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    checked = [name for name, (direction, _) in ports.items()
               if direction != "input" and not any(fnmatch.fnmatch(name, pattern) for pattern in UNCHECKED)]
    if not checked:
        raise CheckError(f"{top} has no control output")
    if "clk" not in inputs:
        raise CheckError(f"{top} has no clk")
    resets = {name: cycles for name, cycles in RESET_CYCLES.items() if name in inputs}
    if "rst_n" not in resets:
        raise CheckError(f"{top} has no rst_n")

    driven = {"clk": "clk", "clk_axi_en": "clk_axi_en"}
    driven.update({name: name for name in resets})
    connections = [f".{name}({driven.get(name, chr(39) + '0')})" if name in inputs else f".{name}()"
                   for name in ports]
    released = max(resets.values())
    first = released + CHECK_DELAY
    lines = [
        "`timescale 1ns/1ps",
        "module reset_bench;",
        "  logic clk = 1'b0;",
        "  logic clk_axi_en = 1'b0;",
    ]
    lines += [f"  logic {name} = 1'b0;" for name in resets]
    lines += [
        f"  always #{PERIOD_NS / 2:.6f} clk = ~clk;",
        "  always @(posedge clk) clk_axi_en <= ~clk_axi_en;",
        f"  {top} dut (" + ", ".join(connections) + ");",
        "",
        "  initial begin",
        f"    for (int cycle = 0; cycle < {first + CHECK_CYCLES}; cycle++) begin",
        "      @(negedge clk);",
    ]
    for name, cycles in resets.items():
        lines.append(f"      if (cycle == {cycles - 1}) {name} = 1'b1;")
    lines.append(f"      if (cycle >= {first}) begin")
    lines += [f'        $display("cycle %0d {name} %b", cycle, dut.{name});' for name in checked]
    lines += [
        "      end",
        "    end",
        '    $display("reset run done");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    bench = work / "reset_bench.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench, checked, resets


def run(label, top, files, work):
    work.mkdir(parents=True, exist_ok=True)
    ports = read_ports(module_text(files, top))
    bench, checked, resets = write_bench(top, ports, work)
    output = simulate(files + [bench], "reset_bench", work)
    if "reset run done" not in output:
        raise CheckError(f"{label}: the run did not finish")

    values = {}
    for cycle, name, bits in re.findall(r"^cycle (\d+) (\w+) ([01xzXZ]+)$", output, re.M):
        values.setdefault(name, []).append((int(cycle), bits))
    unknown = []
    for name in checked:
        samples = values.get(name, [])
        if len(samples) != CHECK_CYCLES:
            raise CheckError(f"{label}: {name} was read in {len(samples)} of {CHECK_CYCLES} cycles")
        for cycle, bits in samples:
            width = len(bits)
            bad = [width - 1 - i for i, bit in enumerate(bits) if bit not in "01"]
            if bad:
                where = name if width == 1 else f"{name}[{bad[0]}]" + (f" and {len(bad) - 1} more bits" if len(bad) > 1 else "")
                unknown.append(f"{label}: {where} is {bits if width == 1 else 'X or Z'} in cycle {cycle}")
                break
    held = ", ".join(f"{name} {cycles} clk cycles" for name, cycles in resets.items())
    print(f"{label}: {len(checked)} control outputs read in cycles {max(resets.values()) + CHECK_DELAY} to "
          f"{max(resets.values()) + CHECK_DELAY + CHECK_CYCLES - 1} after {held} low")
    return unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", help="the netlist's top module")
    parser.add_argument("--netlist", action="append", default=[], help="level netlist; repeat for the partition's")
    parser.add_argument("--design", help="design file of the level, for the RTL run")
    parser.add_argument("--model", action="append", default=[], help="macro or cell model")
    parser.add_argument("--work", default=str(ROOT / "build" / "scripts" / "reset_xsim"))
    args = parser.parse_args()
    if not args.netlist and not args.design:
        parser.error("give --netlist, --design or both")

    work = Path(args.work).resolve()
    problems = []
    try:
        models = [Path(path).resolve() for path in args.model]
        for path in models + [Path(path) for path in args.netlist]:
            if not path.is_file():
                raise CheckError(f"missing {path}")
        replaced = module_names(models)
        if args.design:
            top, files, design_models = design_files(args.design)
            extra = [path for path in design_models if path not in models]
            cells = cell_models(work / "rtl" / "cells", replaced | module_names(extra))
            problems += run("rtl", top, cells + models + extra + files, work / "rtl")
        if args.netlist:
            if not args.top:
                raise CheckError("--netlist needs --top")
            netlists = [Path(path).resolve() for path in args.netlist]
            cells = cell_models(work / "netlist" / "cells", replaced, netlists)
            problems += run("netlist", args.top, cells + models + netlists, work / "netlist")
    except CheckError as error:
        problems.append(str(error))

    for problem in problems:
        print(f"FAIL reset_xsim: {problem}")
    if problems:
        return 1
    print("reset from X passed: every control output is known")
    return 0


if __name__ == "__main__":
    sys.exit(main())
