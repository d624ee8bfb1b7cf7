#!/usr/bin/env python3
"""Flat setup and hold across the top and its eight partitions, in every mode at both corners."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TCL = ROOT / "scripts" / "flat_timing.tcl"
MODES = ["func", "mbist", "shift", "capture"]
CORNERS = {"slow": "SS", "fast": "FF"}
KIT_GROUPS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
              ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")]
RESULTS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns"]
# worst slack into the macros' address pins, into their enable and write data
# pins, and out of their read data
MACRO_RESULTS = [f"macro_{group}_{check}" for group in ("address", "write", "read") for check in ("setup", "hold")]
TROUBLE = re.compile(r"^(?:Error|\[ERROR)|cannot (?:open|read)|can't (?:open|read)|unable to (?:open|read)|not found", re.I | re.M)
# tap, fill and decap cells have no timing view and stand as black boxes
PHYSICAL_ONLY = re.compile(r"module (?:TAPCELL|FILLER|DECAP)\w* not found")


def libraries(corner, macro_lib):
    folder = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "lib" / "NLDM"
    code = CORNERS[corner]
    kit = [folder / f"asap7sc7p5t_{group}_{flavour}VT_{code}_nldm_{suffix}"
           for flavour in ("R", "L", "SL") for group, suffix in KIT_GROUPS]
    return kit + [Path(path) for path in macro_lib]


def run_session(args, mode, corner, work):
    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBERTY": " ".join(str(path) for path in libraries(corner, args.macro_lib)),
        "FLAT_TOP": args.top,
        "FLAT_TOP_NETLIST": str(Path(args.top_netlist).resolve()),
        "FLAT_PARTITION_NETLIST": str(Path(args.partition_netlist).resolve()),
        "FLAT_TOP_SPEF": str(Path(args.top_spef).resolve()) if args.top_spef else "",
        "FLAT_PARTITION_SPEF": str(Path(args.partition_spef).resolve()) if args.partition_spef else "",
        "FLAT_INSTANCES": " ".join(args.instances),
        "FLAT_SDC": str((Path(args.sdc_dir) / f"{mode}.sdc").resolve()),
    })
    command = shlex.split(os.environ.get("TIMER", "sta -no_splash -no_init -exit")) + [str(TCL)]
    log = work / f"{mode}_{corner}.log"
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True,
                                timeout=args.timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except OSError as error:
        output, code = f"FLAT ERROR cannot start the timer: {error}\n", 1
    except subprocess.TimeoutExpired:
        output, code = f"FLAT ERROR over {args.timeout} s\n", 1
    log.write_text(output)
    return mode, corner, code, output, log


def judge(mode, corner, code, output, log, macros):
    problems = []
    figures = {}
    for message in re.findall(r"^FLAT ERROR (.*)$", output, re.M):
        problems.append(f"{mode} {corner}: {message}")
    trouble = [line for line in output.splitlines()
               if TROUBLE.search(line) and not PHYSICAL_ONLY.search(line) and not line.startswith("FLAT ERROR")]
    for line in trouble[:5]:
        problems.append(f"{mode} {corner}: {line.strip()}")
    if code != 0 and not problems:
        problems.append(f"{mode} {corner}: the timer exited {code}, see {log}")
    if problems:
        return figures, problems

    results = dict(re.findall(r"^RESULT (\w+) (\S+)\s*$", output, re.M))
    if results.get("time_unit") != "ps":
        problems.append(f"{mode} {corner}: time unit '{results.get('time_unit')}', expected ps")
    for key in RESULTS:
        try:
            value = float(results[key])
        except (KeyError, ValueError):
            problems.append(f"{mode} {corner}: no readable {key} line in {log}")
            continue
        check, kind = key.split("_")
        figures[f"flat_{check}_{kind}_ps_{mode}_{corner}"] = value
        if kind == "wns" and value < 0:
            problems.append(f"{mode} {corner}: {check} slack {value:.1f} ps")
    if results.get("macros") != str(macros):
        problems.append(f"{mode} {corner}: {results.get('macros')} retry buffer macros found, expected {macros}")
    elif macros:
        for key in MACRO_RESULTS:
            try:
                value = float(results[key])
            except (KeyError, ValueError):
                problems.append(f"{mode} {corner}: no readable {key} line in {log}")
                continue
            figures[f"flat_{key}_ps_{mode}_{corner}"] = value
            if value < 0:
                problems.append(f"{mode} {corner}: {key.replace('_', ' ')} slack {value:.1f} ps")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", help="with --partition-spef; without both, the run has no parasitics")
    parser.add_argument("--partition-spef")
    parser.add_argument("--top", default="d2d_top")
    parser.add_argument("--instances", nargs="+", default=[f"u_link{n}" for n in range(8)])
    parser.add_argument("--sdc-dir", default=str(ROOT / "constraints" / "d2d_top"))
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--macro-lib", action="append",
                        default=[os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib")])
    parser.add_argument("--macros", type=int, default=32, help="retry buffer macros expected in the design")
    parser.add_argument("--work", default=str(ROOT / "build" / "scripts" / "flat_timing"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()
    if bool(args.top_spef) != bool(args.partition_spef):
        parser.error("give both SPEF files or neither")

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not args.top_spef:
        print("note: no parasitics, so these slacks are from wire estimates with ideal clocks")
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda pair: run_session(args, *pair, work), sessions))

    problems = []
    for outcome in outcomes:
        mode, corner, _, output, _ = outcome
        for note in re.findall(r"^FLAT NOTE (?!no parasitics)(.*)$", output, re.M):
            print(f"note: {mode} {corner}: {note}")
        figures, found = judge(*outcome, args.macros)
        for name, value in figures.items():
            print(f"FIGURE {name} {value:.1f}")
        problems += found
    for problem in problems:
        print(f"FAIL flat_timing: {problem}")
    if problems:
        return 1
    print(f"flat timing passed: {len(sessions)} sessions without a negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
