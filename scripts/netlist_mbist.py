#!/usr/bin/env python3
"""Run the bench's memory-test runs on the gate-level netlists of both levels."""

import argparse
import json
import os
import re
import shlex
import sys
from pathlib import Path

from mbist_map import MACROS_PER_LINK, Unreadable, read_map
from scan_shift import ROOT, CheckError, cell_models, module_names, simulate

MAX_MBIST_CYCLES = 20000
FAULT_KEYS = ("mbist_fault_link", "mbist_fault_macro", "mbist_fault_addr", "mbist_fault_bit", "mbist_fault_value")
DEFAULT_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/clock_gate_cell.sv"]


def listed_runs(design, script):
    entries = list(design["bench"].get("plusargs", []))
    if not any("+test=mbist" in entry for entry in entries) and script.is_file():
        array = re.search(r"^runs=\((.*?)^\)", script.read_text(), re.S | re.M)
        if array:
            entries += re.findall(r'^\s*"([^"]*)"\s*$', array.group(1), re.M)
    return entries


def bench_runs(entries):
    runs = []
    for entry in entries:
        words = shlex.split(entry)
        if any(re.fullmatch(r"\+test=mbist\w*", word) for word in words):
            runs.append(words)
    plain = [words for words in runs if "+test=mbist" in words]
    faulty = [words for words in runs if any(word.startswith("+test=mbist_fault") for word in words)]
    if not plain or not faulty:
        raise CheckError("neither the design file nor the run script lists a +test=mbist and a +test=mbist_fault run")
    return plain + faulty


def bench_files(design, listing):
    if not listing.is_file():
        return [ROOT / path for path in design["bench"]["files"]]
    files = []
    for line in listing.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//", "rtl/", "tb/models/")):
            files.append(ROOT / line)
    return files


def fault_of(words):
    values = {}
    for word in words:
        match = re.fullmatch(r"\+(mbist_fault_\w+)=(\d+)", word)
        if match:
            values[match.group(1)] = int(match.group(2))
    missing = [key for key in FAULT_KEYS if key not in values]
    return None if missing else values


def name_flagged(name, fault, armed, table):
    number = MACROS_PER_LINK * fault["mbist_fault_link"] + fault["mbist_fault_macro"]
    row = table.get(number)
    if row is None:
        return [f"{name}: the map has no macro {number}"]
    instance = row["instance"].replace("/", ".")
    if not armed.endswith("." + instance):
        return [f"{name}: the map names {row['instance']} for FAIL_MACRO {number}, but the stuck bit is in {armed}"]
    print(f"{name}: FAIL_MACRO {number} is {row['instance']}, rows {row['rows']}, retry word bits {row['word_bits']}, "
          f"at {row['x_min_um']} {row['y_min_um']} to {row['x_max_um']} {row['y_max_um']} um")
    return []


def judge(name, words, output, table=None):
    problems = []
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in output:
        problems.append(f"{name}: the last line is '{lines[-1] if lines else ''}', not BENCH PASS")

    cycles = [int(value) for value in re.findall(r"^FIGURE mbist_cycles (\d+)\s*$", output, re.M)]
    if "+test=mbist" in words and not cycles:
        problems.append(f"{name}: no FIGURE mbist_cycles printed")
    for value in cycles:
        print(f"FIGURE mbist_cycles {value}")
        if value > MAX_MBIST_CYCLES:
            problems.append(f"{name}: the march took {value} cycles, over {MAX_MBIST_CYCLES}")

    fault = fault_of(words)
    if any(word.startswith("+test=mbist_fault") for word in words):
        if fault is None:
            problems.append(f"{name}: the run names no complete stuck bit ({', '.join(FAULT_KEYS)})")
        else:
            armed = re.findall(r"^fakeram_256x128 (\S+): bit (\d+) of word (\d+) reads as (\d+)", output, re.M)
            link = re.compile(r"u_link{}(?!\d)".format(fault["mbist_fault_link"]))
            macro = re.compile(r"u_ram{}(?!\d)".format(fault["mbist_fault_macro"]))
            if len(armed) != 1 or not (link.search(armed[0][0]) and macro.search(armed[0][0])):
                problems.append(f"{name}: the stuck bit was armed in {len(armed)} macros, expected exactly one, "
                                f"u_ram{fault['mbist_fault_macro']} of u_link{fault['mbist_fault_link']}")
            else:
                print(f"{name}: stuck bit in {armed[0][0]}, flagged by the bench")
                if table is not None:
                    problems += name_flagged(name, fault, armed[0][0], table)
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist, then the partition's")
    parser.add_argument("--design", default=str(ROOT / "designs" / "d2d_top.json"))
    parser.add_argument("--bench-list", default=str(ROOT / "tb" / "bench.f"),
                        help="the bench's file list; its RTL and models are left out")
    parser.add_argument("--run-script", default=str(ROOT / "tb" / "run.sh"),
                        help="where the runs are read when the design file lists none")
    parser.add_argument("--model", action="append", default=None, help="models that replace cells or macros")
    parser.add_argument("--work", default=str(ROOT / "build" / "scripts" / "netlist_mbist"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    parser.add_argument("--mbist-map", help="the top's memory-test map, to name the flagged macro")
    args = parser.parse_args()

    # the flops start from a seeded random state, as in the sign-off gate runs, because the bench
    # judges its outputs from cycle 4 on and an X start would fail it before reset has acted
    os.environ.setdefault("SIM_REGISTER_START", "random:1")

    problems = []
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(Path(args.design).read_text())
        runs = bench_runs(listed_runs(design, Path(args.run_script)))
        models = [(ROOT / path).resolve() for path in (args.model or DEFAULT_MODELS)]
        netlists = [Path(path).resolve() for path in args.netlist]
        bench = bench_files(design, Path(args.bench_list))
        for path in models + netlists + bench:
            if not path.is_file():
                raise CheckError(f"missing {path}")
        include = [f"+incdir+{ROOT / folder}" for folder in design["bench"].get("inc", [])]
        period = f"+period_ns={design['clocks'][0]['period_ns']}"
        files = cell_models(work / "cells", module_names(models), netlists) + models + netlists + bench
        table = read_map(args.mbist_map) if args.mbist_map else None
    except (CheckError, Unreadable, OSError, KeyError, ValueError) as error:
        print(f"FAIL netlist_mbist: {error}")
        return 1

    for words in runs:
        name = " ".join(word.lstrip("+") for word in words)
        folder = work / next(word for word in words if word.startswith("+test=")).split("=", 1)[1]
        folder.mkdir(parents=True, exist_ok=True)
        try:
            output = simulate(files, design["bench"]["top"], folder, include + words + [period], args.timeout, ROOT)
        except CheckError as error:
            problems.append(f"{name}: {error}")
            continue
        problems += judge(name, words, output, table)

    for problem in problems:
        print(f"FAIL netlist_mbist: {problem}")
    if problems:
        return 1
    print(f"netlist memory test passed: {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
