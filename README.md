# Hershey-D2D

Hershey-D2D is the receive and retry subsystem of an eight-link UCIe
die-to-die adapter on a chiplet I/O die, in ASAP7 at 1.125 GHz. Each link
partition (`d2d_link`, placed eight times) registers 64-byte beats from its
PHY, checks the CRC-16 of each 128-byte half-flit, releases passing halves in
order, and runs go-back-N retry for its transmit direction from a 64-flit
retry buffer in four `fakeram_256x128` macros. The top (`d2d_top`) pairs
neighbouring links in a delivery switch with two 512-bit fabric ports per
pair, and holds the AXI4-Lite register block, the event counters and the
March C- MBIST sequencer. The design is 237,000 cells as synthesized and
345,000 as placed (with port, strip, clock, hold and repair buffers), and 32
macros.

<img src="runs/img/d2d_link_final.png" width="420" alt="routed d2d_link partition">

The routed link partition: receive datapath in the west column, the read-return
register column at the boundary, the two facing macro pairs in the south-east
and the egress band along the south edge.

<img src="runs/img/d2d_top_final.png" width="100%" alt="routed d2d_top">

The routed top: eight partitions in a row on the top's 1.728 um grid, the
top's logic in the 11.88 um north channel and the 10.368 um side channels,
each pair's switch over its even link, and the phy port buffers in the 4.86
um strip along the south edge.

<img src="runs/img/d2d_top_clock.png" width="100%" alt="clock nets of d2d_top">

The top's clock nets alone: the trunk along the north channel from the root
at the die's middle to a tap above each pair's middle, the taps' nets to the
partitions' clock pins, and the leaf trees.

## Targets and results

Figures come from release 1.3: `make -j2 signoff NUM_THREADS=8
SIGNOFF_JOBS_TOP=12 SIGNOFF_FLAGS_TOP=--record` run once from a clean
checkout of commit d2972d6, recorded in "A designed clock trunk" in `runs/`,
which the table names as "release run"; release 1.2 (fb2131e, "Pin
alignment and release 1.2") stands beside it where a figure moved. Later
commits change only records, documents and one picture script that no stage
reads. The documents are in `doc/`.

**Release 1.3 is not signed off.** The partition gave
`SIGNOFF OPEN d2d_link (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults`,
its cell area of 5,415.9 um2 being over the 5,400 um2 goal and listed in
`signoff/pending`. The top gave
`SIGNOFF FAIL d2d_top (not signed off): 25 passed; failed: slack, electrical; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record`:
setup -12.8 ps at SS (`txl1_first` into `u_link1`, 112 endpoints) and 2 pins
at 0.342 ns against the 0.32 ns slew limit; clocks, sdc, constrained and
exceptions pass, and the power goal is met. Release 1.2 remains the last
release signed off at both levels.

The project's checks were run on the release layouts with `make signoff`'s
commands while the top's audit ran: scan shift passes at both levels (8
chains a partition, 71 over the die); reset from X passes at both levels;
netlist MBIST takes 5,130 cycles and flags the fault injected into link 5
macro 2 (FAIL_MACRO 22); the measures and the top's grid check pass (SLVT
7.4% and 21.0%); the hold-cell check reports its three misses as open; flat
timing fails on setup at SS (-22.9 ps), on the alignment of the taps and on
the free group beside the register block's gate, which it cannot find in
this arrangement.

| target | limit | release 1.2 | release 1.3 | run |
|---|---|---|---|---|
| throughput, fabric (8 links) | at least 576 GB/s | 576.00 GB/s | 576.00 GB/s | bench `test=workload` |
| throughput, PHY transmit | at least 576 GB/s | 576.00 GB/s | 576.00 GB/s | bench `test=workload` |
| first half to fabric | at most 8 cycles | 5 cycles | 5 cycles | bench `test=workload` |
| NAK to first replayed beat | at most 10 cycles | 8 cycles | 8 cycles | bench `test=errors` |
| MBIST on all 32 macros, RTL | at most 20,000 cycles | 5,130 | 5,130, injected fault flagged | bench `test=mbist`, `test=mbist_fault` |
| MBIST on all 32 macros, routed netlists | at most 20,000 cycles | 5,130, FAIL_MACRO 22 | 5,130 cycles; the fault injected into link 5 macro 2 flagged as FAIL_MACRO 22 | release run |
| partition setup at SS, all modes | 0 ps; target +28 ps | +28.3 ps | +4.1 ps (target missed, pending) | release run |
| partition hold at FF | 0 ps | +9.5 ps | +9.0 ps | release run |
| partition IR drop | at most 0.8% | 0.66% | 0.53% | release run |
| partition power on the workload at TT | goal 62.0 mW | 63.6 mW | 61.3 mW | release run |
| partition cell area | goal 5,400 um2 | 5,788.2 um2 | 5,415.9 um2 (goal missed, pending) | release run |
| partition hold and delay cells | target 3,000 | 7,781 of 40,285 placed | 4,085 of 36,434 placed (target missed, pending) | release run, `hold_chains.py` |
| top setup at SS, all modes | 0 ps; target +10 ps | +2.5 ps | -12.8 ps (`txl1_first` into `u_link1`, 112 endpoints; fails) | release run |
| top hold, every mode and corner | 0 ps | +0.7 ps | +5.3 ps (FF) | release run |
| top IR drop | at most 1.7% | 1.13% | 1.09% VDD, 0.83% VSS | release run |
| die power on the workload at TT | goal 530 mW | 543.9 mW | 527.9 mW (goal met) | release run |
| top cell area | goal 5,650 um2 | 5,849.2 um2 | 6,026.6 um2 (goal missed, pending) | release run |
| top hold and delay cells | target 8,000 | 11,684 of 52,167 placed | 13,233 of 53,741 placed (target missed, pending) | release run, `hold_chains.py` |
| placed cells, die | target 335,000 | 374,447 | 345,213 (target missed, pending) | release run, `hold_chains.py` |
| top's registers, mean arrival at SS | target 560 ps | 764 ps | 639 ps (target missed, pending) | release run (flow's extraction) |
| top's registers against the partitions' port registers, per tap | 20 ps at SS, 10 ps at FF | | every pair early of its partitions, by 6 to 32 ps at SS and 14 to 26 ps at FF (fails) | release run (flat timing) |
| top DRC | no marker | 0 markers | 0 markers in the judged rules (480 of 2,400 windows drawn) | release run |
| flat timing, both levels, four modes | 0 ps | setup +2.5 ps SS, hold +0.7 ps FF | setup -22.9 ps at SS in func, mbist and capture (fails); hold +5.3 ps FF and +25.9 ps SS in all four modes | release run |
| die outline | at most 226,400 um2 | 225,976 um2 | 225,976 um2 | release run |
| partition outline | at most 23,605 um2 | 23,604 um2 | 23,604 um2 | release run |
| cells, die, synthesized | about 245,000 | 237,400 | 237,400 | release run |
| SLVT share | at most 28% per level | 6.6%, 12.8% | partition 7.4%, top 21.0% | release run (measure) |
| scan chains | at most 1,200 flops, within 10% | 8 x 834-835, 7 x 886-887 | 8 chains a partition and 71 over the die, 834 to 887 flops each; shift passes at both levels | release run |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | partition 100%, 99.2%, 100%, 100%; top 100%, 98.7%, 100%, 100% | partition 100%, 99.2%, 100%, 100%; top 100% and 98.7% (the same 3 branches as in 1.2), mutants check passed | release run |

## Since release 1.3

The work after release 1.3 is not released. Its figures come from run 4 of
the run record "Clock correlation and alignment": the layouts of commit
d81a485 built with 8 threads, judged by `signoff run --only
parasitics,slack,electrical` at the top and `--only slack,electrical` at
the partition, and by the flat check on sign-off's parasitics of both
levels. `signoff run --only clocks` on run 5's layout, the same as run
4's, passed 32 of 32 items (3,870 s); the rest of sign-off was not run.
Run 5, on the commits after d81a485 (tool-neutral names in the flow, the
insertion table on sign-off's parasitics), rebuilt both levels from
synthesis and gave the same layouts, DEF and netlist byte for byte.

| figure | target | release 1.3 (d2972d6) | run 4 (d81a485) |
|---|---|---|---|
| top setup at SS | +10 ps | -12.8 ps (fails) | +24.1 ps |
| top hold at FF | 0 ps | +5.3 ps | +3.6 ps |
| top electrical | every pin in limits | 2 pins at 0.342 ns (fails) | 25 of 25 items pass |
| top clocks | every item | 32 of 32 | 32 of 32 (run 5) |
| partition setup at SS | +28 ps | +4.1 ps | +14.3 ps (missed, pending) |
| partition hold at FF | 0 ps | +9.0 ps | +9.4 ps |
| top's registers, mean at SS on sign-off's parasitics | 560 ps | 672 to 703 ps | 536 to 559 ps by pair, 558 ps the middle group |
| alignment per tap, flat | 20 ps SS, 10 ps FF | 6 to 32 ps SS, 14 to 26 ps FF (fails) | pairs +11.4 to +22.6 ps at SS (pair 1 over the window, fails), -2.0 to +8.1 ps at FF |
| flat timing, four modes | 0 ps | setup -22.9 ps SS (fails) | setup +33.7 ps SS, hold +3.6 ps FF and +24.9 ps SS in all four modes |
| partition cell area | goal 5,400 um2 | 5,415.9 um2 | 5,348.4 um2 (flow) |
| top cell area | goal 5,650 um2 | 6,026.6 um2 | 5,903.5 um2 (flow; missed, pending) |
| partition hold and delay cells | 3,000 | 4,085 | 3,434 (missed, pending) |
| top hold and delay cells | 8,000 | 13,233 | 10,870 (missed, pending) |
| placed cells, die | 335,000 | 345,213 | 336,139 (missed, pending; 332,622 in run 2) |

The changes: the flow's extraction was compared with sign-off's (sign-off
reads a wire's resistance at the one width its rules tabulate, so the 0.16
um trunk's wire read five times its drawn resistance), the trunk went back to the
default width with SLVT repeaters at most 100 um apart, every other clock
buffer at both levels to LVT, the chains aim at the partitions' port
registers read at each pin's own transition and are fitted again on
sign-off's parasitics at SS and FF together, the middle group has a branch
of its own, the partition's input hold margin is derived from both clock
paths (25 ps), the ECO keeps the slew limit and stops on any pin over it,
and the flat check finds the free group beside the register block's gate
and reports hold per interface.

## Closed and open

Closed: the interface specification, the plan, the design review with cases
C1 to C8, D1 to D4 and E1 to E5, both protocol models, the reference model,
the RTL (frozen at d90f9f9, changed after the freeze at the partition's
inputs, in the march and in the retry controller's boundary choice, each
with its reason), the top-level bench (18 runs, locked), constraints for
four modes at both levels (``clk_axi`` with the edges 1, 2 and 5 of
``clk``), release 1.2 signed off at both levels under `--release`, the
designed clock trunk at the top, the partition's four-level LVT tree, the
hold and delay cells counted by interface in `make signoff`, the clock
alignment of both levels in flat timing, and the correlation of the flow's
extraction with sign-off's.

Open:

- release 1.3 is not signed off, and the work since (run 4) has had no
  whole sign-off run; the next release run is `make -j2 signoff` from a
  clean checkout with `--release` at both levels;
- targets that three attempts missed, listed in `signoff/pending` with
  their best figures and what limits them: the partition's hold and delay
  cells and setup, the top's hold and delay cells and cell area, and the
  die's placed cells (run record "Clock correlation and alignment");
- on run 4 the flat check fails on pair 1, whose registers sit 22.6 ps
  after its partitions' port registers at SS against the 20 ps window: the
  ECO fits the chains on the layout before its own reroute, and the leaf
  net of a chain that lost a buffer is rerouted from a driver 40 um away,
  which moved pair 1's registers 10 ps later than the fit had them (the
  partitions' side of the fit is within 0.5 ps of the flat die);
- the flow's own extraction reads the taps 9 to 12 ps and the pairs'
  registers 12 to 15 ps earlier than sign-off at SS, above the 5 ps aimed
  at; the chains' last fit and the ECO's hold repair run on sign-off's
  parasitics;
- the 25 ps input margin gave 174 more hold and delay cells at the
  partition than 31 ps, the cells moving from the ports to after the input
  logic, for no cause yet found;
- the ECO's slew pass stopped an experiment (SLVT trunk at 6 threads) on
  31 to 39 pins at 340 to 410 ps on the flow's extraction with one routed
  pass; that layout was not run again with three passes and the buffer
  placed from the driver's pin, which passed on runs 3 and 4;
- partition budgets other than the phy's stand 23 ps looser than their
  derivation (not part of this work);
- the 8 ps hold repair margin of the partition stays, as no flat run of
  both levels at FF without it was made;
- the hand-off views and the integration notes' figures are those of
  release 1.2's and 1.3's layouts until the next release run;
- whether the ACK sweep of the bench's `errors` run alone would catch the
  retry controller copy whose choice for a starting flit ignores the flit
  start is not known; the NAK sweep catches it (test plan).

## Releases

Release 1.3 is commit d2972d6. Its `make -j2 signoff` from a clean checkout
(started 16:37) gave SIGNOFF OPEN at the partition and SIGNOFF FAIL (slack, electrical) at the
top (3 h 20 min to the top's verdict); it is not signed off, and the open items are those above. It adds to
1.2 the designed clock trunk, the partition's shallower tree and input hold
per interface, the clock alignment and hold-cell checks, and the power and
area goals.

Release 1.2 is commit fb2131e (tag `release-1.2`). Its `make -j2 signoff`
from a clean checkout (started 04:40, 2 h 42 min) gave SIGNOFF PASS at both
levels, both under `--release`. Release 1.2 is signed off. It adds to 1.1
the top's pins on the partitions' pins (the top's straps moved), the macro
path figures of flat timing, and the bench's sweeps of a flit start against
a NAK or an ACK.

Release 1.1 was commit f2a41a4 (tag `release-1.1`): SIGNOFF PASS at both
levels, the partition under `--release` and the top under `--record`. A
later `signoff run --release` of its top was stopped by the memory killer
and gave no verdict (run record "Pin alignment and release 1.2").

Release 1.0 was commit 25839f3 (tag `release-1.0`): its run gave SIGNOFF
FAIL at the top (setup on `txl_valid`, DRC inside two partitions, a stale
pending row and its levels check) and, once its row was renewed, SIGNOFF
PASS at the partition; it was not signed off (run record "Closure of the
top", Release run).

## Building and testing

The project needs the machine's installed tools: the synthesis, layout,
simulation and equivalence tools named in the tools README, OpenROAD,
Verilator, KLayout, Python 3 with pytest, and the `signoff` command, which
is the project's sign-off. Debian's `rumur` is needed for `make model` only,
and the target installs it.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, the whole bench, the reference model's and the checks' tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through placement with its equivalence check, `signoff run --early` at both levels, and the floorplan and pin checks |
| `make model` | both Murphi models, about 7 minutes |
| `make bench` | the 18 bench runs in Verilator |
| `make final` | both levels to GDS |
| `make -j2 signoff` | both levels rebuilt from a clean checkout, the sign-off command at each (the partition's beside the top's layout), then the project's own checks; about two and a half hours on 15 cores with `SIGNOFF_JOBS_TOP=12`; `SIGNOFF_FLAGS_LINK` and `SIGNOFF_FLAGS_TOP` pass `--release` or `--record` |
| `make early`, `make checks` | constraint and floorplan checks on the placed design |
| `make views` | hand-off views of both levels from their final layouts, under `build/views/` (integration notes) |

`build/` holds every result and is never committed. Tool-specific
commands live in `tools/`.
