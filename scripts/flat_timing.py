#!/usr/bin/env python3
"""Flat setup and hold across the top and its eight partitions in every mode at both corners, with the
clock alignment of the two levels."""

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
        "FLAT_PROPAGATE": "1" if args.propagated_clocks else "0",
        "FLAT_REQUIRE_TAPS": "1" if args.require_taps else "0",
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


class Reader:
    def __init__(self, results, where, log, problems):
        self.results, self.where, self.log, self.problems = results, where, log, problems

    def text(self, key):
        if key not in self.results:
            self.problems.append(f"{self.where}: no {key} line in {self.log}")
        return self.results.get(key)

    def number(self, key, allow_none=False):
        value = self.text(key)
        if value is None or (allow_none and value == "none"):
            return value
        try:
            return float(value)
        except ValueError:
            self.problems.append(f"{self.where}: unreadable {key} '{value}' in {self.log}")
            return None

    def group(self, key, label):
        count = self.number(f"{key}_count")
        if count is None:
            return None, None
        if count == 0:
            self.problems.append(f"{self.where}: {label} is empty")
            return 0, None
        return int(count), self.number(f"{key}_mean")


def judge_alignment(mode, corner, results, log, args):
    figures = {}
    problems = []
    where = f"{mode} {corner}"
    read = Reader(results, where, log, problems)
    suffix = f"{mode}_{corner}"
    taps = read.text("taps")
    if taps is None:
        return figures, problems
    if taps == "none":
        if args.require_taps:
            problems.append(f"{where}: the clock has no pair taps")
        return figures, problems
    if read.text("clocks") != "propagated":
        problems.append(f"{where}: clock alignment needs propagated clocks (SPEF or --propagated-clocks)")
        return figures, problems
    count = read.number("taps")
    if not count:
        problems.append(f"{where}: no pair taps measured")
        return figures, problems

    # Only func mode is judged, because the other modes time the same clock
    # tree. Their figures are printed all the same.
    window = args.align_slow_ps if corner == "slow" else args.align_fast_ps
    judged = mode == "func"

    def check(label, value):
        if judged and value is not None and abs(value) > window:
            problems.append(f"{where}: {label} alignment {value:+.1f} ps, over the {window:g} ps window")

    port_means = {}
    for pair in range(int(count)):
        name = f"pair{pair}"
        tap = read.text(f"{name}_tap")
        figures[f"flat_{name}_tap_arrival_ps_{suffix}"] = read.number(f"{name}_tap_arrival")
        for side in (0, 1):
            pin = (read.text(f"{name}_pin{side}") or f"pin{side}").removesuffix("/clk")
            figures[f"flat_{name}_{pin}_clk_arrival_ps_{suffix}"] = read.number(f"{name}_pin{side}_arrival")
        top_count, top_mean = read.group(f"{name}_top", f"the top's register group of pair {pair} ({tap})")
        port_count, port_mean = read.group(f"{name}_port", f"the port register group of pair {pair}")
        figures[f"flat_{name}_top_registers_{suffix}"] = top_count
        figures[f"flat_{name}_top_mean_ps_{suffix}"] = top_mean
        figures[f"flat_{name}_top_min_ps_{suffix}"] = read.number(f"{name}_top_min", allow_none=True)
        figures[f"flat_{name}_top_max_ps_{suffix}"] = read.number(f"{name}_top_max", allow_none=True)
        figures[f"flat_{name}_port_registers_{suffix}"] = port_count
        figures[f"flat_{name}_port_mean_ps_{suffix}"] = port_mean
        port_means[pair] = port_mean
        if top_mean is not None and port_mean is not None:
            alignment = top_mean - port_mean
            figures[f"flat_{name}_alignment_ps_{suffix}"] = alignment
            check(f"pair {pair} ({tap})", alignment)

    gate = read.text("axi_gate")
    if gate is None:
        return figures, problems
    if gate == "none":
        if args.require_taps:
            problems.append(f"{where}: no clock is generated at a clock gate")
        return figures, problems
    # the clock buffers between the gate and the net it shares with the free group
    chain = read.number("axi_chain")
    figures[f"flat_axi_chain_stages_{suffix}"] = None if chain is None else int(chain)
    axi_count, axi_mean = read.group("axi", f"the register group behind {gate}")
    free_count, free_mean = read.group("free", f"the free register group beside {gate}")
    figures[f"flat_axi_registers_{suffix}"] = axi_count
    figures[f"flat_axi_mean_ps_{suffix}"] = axi_mean
    figures[f"flat_free_registers_{suffix}"] = free_count
    figures[f"flat_free_mean_ps_{suffix}"] = free_mean
    if axi_mean is not None and free_mean is not None:
        figures[f"flat_axi_minus_free_ps_{suffix}"] = axi_mean - free_mean
    figures[f"flat_hold_clk_to_axi_ps_{suffix}"] = read.number("hold_into_axi", allow_none=True)
    figures[f"flat_hold_axi_to_clk_ps_{suffix}"] = read.number("hold_from_axi", allow_none=True)

    # the middle group against the partitions of the tap it hangs on
    middle_count, middle_mean = read.group("middle", f"the middle register group around {gate}")
    figures[f"flat_middle_registers_{suffix}"] = middle_count
    figures[f"flat_middle_mean_ps_{suffix}"] = middle_mean
    pair = read.text("middle_pair")
    if pair is None:
        return figures, problems
    if pair == "root":
        # A middle group fed ahead of every tap is under no tap, so its
        # offset against all pairs is reported, not judged.
        means = [mean for mean in port_means.values() if mean is not None]
        if middle_mean is not None and len(means) == len(port_means):
            figures[f"flat_middle_alignment_ps_{suffix}"] = middle_mean - sum(means) / len(means)
        return figures, problems
    if not pair.isdigit() or int(pair) not in port_means:
        problems.append(f"{where}: the middle group hangs on pair {pair}, which was not measured")
        return figures, problems
    pair = int(pair)
    figures[f"flat_middle_pair_{suffix}"] = pair
    if middle_mean is not None and port_means[pair] is not None:
        alignment = middle_mean - port_means[pair]
        figures[f"flat_middle_alignment_ps_{suffix}"] = alignment
        check(f"middle group (on pair {pair})", alignment)

    # The pair's own leaves are judged apart from the middle group, which
    # would otherwise outweigh them in the pair's mean.
    leaf_count = read.number(f"pair{pair}_leaf_count")
    if leaf_count:
        leaf_mean = read.number(f"pair{pair}_leaf_mean")
        figures[f"flat_pair{pair}_leaf_registers_{suffix}"] = int(leaf_count)
        figures[f"flat_pair{pair}_leaf_mean_ps_{suffix}"] = leaf_mean
        if leaf_mean is not None and port_means[pair] is not None:
            alignment = leaf_mean - port_means[pair]
            figures[f"flat_pair{pair}_leaf_alignment_ps_{suffix}"] = alignment
            check(f"pair {pair} leaves", alignment)
    return figures, problems


def show(value):
    if value is None or isinstance(value, str):
        return "none"
    if isinstance(value, int):
        return str(value)
    return f"{value:.1f}"


def judge(mode, corner, code, output, log, args):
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
    macros = args.macros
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

    aligned, found = judge_alignment(mode, corner, results, log, args)
    figures.update(aligned)
    return figures, problems + found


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
    parser.add_argument("--propagated-clocks", action="store_true",
                        help="propagate the clocks without parasitics, to measure the tree of a netlist without SPEF")
    parser.add_argument("--require-taps", action="store_true",
                        help="fail unless every pair of partitions has its own clock tap and the gated clock is found")
    parser.add_argument("--align-slow-ps", type=float, default=20.0,
                        help="largest alignment between the top's registers and the partitions' at the slow corner")
    parser.add_argument("--align-fast-ps", type=float, default=10.0, help="the same at the fast corner")
    args = parser.parse_args()
    if bool(args.top_spef) != bool(args.partition_spef):
        parser.error("give both SPEF files or neither")

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not args.top_spef:
        clocks = "propagated" if args.propagated_clocks else "ideal"
        print(f"note: no parasitics, so these slacks are from wire estimates with {clocks} clocks")
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda pair: run_session(args, *pair, work), sessions))

    problems = []
    for outcome in outcomes:
        mode, corner, _, output, _ = outcome
        for note in re.findall(r"^FLAT NOTE (?!no parasitics)(.*)$", output, re.M):
            print(f"note: {mode} {corner}: {note}")
        figures, found = judge(*outcome, args)
        for name, value in figures.items():
            print(f"FIGURE {name} {show(value)}")
        problems += found
    for problem in problems:
        print(f"FAIL flat_timing: {problem}")
    if problems:
        return 1
    print(f"flat timing passed: {len(sessions)} sessions without a negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
