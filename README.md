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
332,000 as placed (with port, strip, clock, hold and repair buffers), and 32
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

Figures come from release 1.4, commit 2865809: both levels built from
synthesis by `make -j2 signoff NUM_THREADS=8 SIGNOFF_JOBS_TOP=12
SIGNOFF_FLAGS_LINK=--release SIGNOFF_FLAGS_TOP=--record` in a checkout
that started clean at 83e9865 and was brought to 2865809 by the three
commits that mended the flow on the way, each make call redoing only the
stages whose inputs changed. The top's whole sign-off, cut there before its
verdict, was run again on the same layout in a clean checkout of a7dca16
(the design, flow and constraint files of 2865809) that took that build
folder and redid no layout stage. The runs are recorded in "RTL mends and
release 1.4" in `runs/`, which the table names as "release run". Of what the
layout reads, those commits change only the partition's abstract (one
obstruction strip) and the top's ECO, so the partition's layout is that of
83e9865. Release 1.3 (d2972d6) and release 1.2 (fb2131e, the last signed
off at both levels) stand beside it. The documents are in `doc/`.

**Release 1.4 is not signed off.** The partition gave
`SIGNOFF PASS d2d_link: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`
under `--release`, and the top gave
`SIGNOFF OPEN d2d_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record`
under `--record`: every check passed but goals, whose one open item is
the top's cell area of 5,858.4 um2 over the 5,650 um2 goal, listed in
`signoff/pending`, and only a run with nothing open is signed off. The
runs were made in checkouts with no lock beside them, so the lock check had
nothing to compare there; CI runs it on every landing.

The project's checks were run on the release layouts with `make signoff`'s
commands while the top's sign-off ran: scan shift passes at both levels (8
chains a partition and 71 over the die, 834 to 887 flops each); reset from
X passes at both levels; netlist MBIST takes 5,130 cycles and flags the
fault injected into link 5 macro 2 (FAIL_MACRO 22); the measures and the
top's grid check pass (SLVT 7.7% and 19.9%); the hold-cell check passes at
the partition (2,666 cells) and reports the top's 11,759 as open; flat
timing passes setup and hold in all four modes and fails the clock
alignment of pairs 1 to 3 (pending).

| target | limit | release 1.2 | release 1.3 | release 1.4 | run |
|---|---|---|---|---|---|
| throughput, fabric (8 links) | at least 576 GB/s | 576.00 GB/s | 576.00 GB/s | 576.00 GB/s | bench `test=workload` |
| throughput, PHY transmit | at least 576 GB/s | 576.00 GB/s | 576.00 GB/s | 576.00 GB/s | bench `test=workload` |
| first half to fabric | at most 8 cycles | 5 cycles | 5 cycles | 5 cycles | bench `test=workload` |
| NAK to first replayed beat | at most 10 cycles | 8 cycles | 8 cycles | 8 cycles | bench `test=errors` |
| MBIST on all 32 macros, RTL | at most 20,000 cycles | 5,130 | 5,130 | 5,130, injected fault flagged | bench `test=mbist`, `test=mbist_fault` |
| MBIST on all 32 macros, routed netlists | at most 20,000 cycles | 5,130, FAIL_MACRO 22 | 5,130, FAIL_MACRO 22 | 5,130 cycles; the fault injected into link 5 macro 2 flagged as FAIL_MACRO 22 | release run |
| partition setup at SS, all modes | 0 ps; target +28 ps | +28.3 ps | +4.1 ps | +40.8 ps | release run |
| partition hold at FF | 0 ps | +9.5 ps | +9.0 ps | +8.5 ps | release run |
| partition IR drop | at most 0.8% | 0.66% | 0.53% | 0.51% VDD, 0.54% VSS | release run |
| partition power on the workload at TT | goal 62.0 mW | 63.6 mW | 61.3 mW | 61.0 mW | release run |
| partition cell area | goal 5,400 um2 | 5,788.2 um2 | 5,415.9 um2 | 5,359.4 um2 | release run |
| partition hold and delay cells | target 3,000 | 7,781 | 4,085 | 2,666 of 35,075 placed | release run, `hold_chains.py` |
| top setup at SS, all modes | 0 ps; target +10 ps | +2.5 ps | -12.8 ps (fails) | +6.6 ps (`rst_n` into its first synchroniser stage; target missed, pending) | release run |
| top hold, every mode and corner | 0 ps | +0.7 ps | +5.3 ps | +14.2 ps (FF) | release run |
| top IR drop | at most 1.7% | 1.13% | 1.09% | 1.09% VDD, 0.83% VSS | release run |
| die power on the workload at TT | goal 530 mW | 543.9 mW | 527.9 mW | 525.1 mW | release run |
| top cell area | goal 5,650 um2 | 5,849.2 um2 | 6,026.6 um2 | 5,858.4 um2 (goal missed, pending) | release run |
| top hold and delay cells | target 8,000 | 11,684 | 13,233 | 11,759 of 51,165 placed (target missed, pending) | release run, `hold_chains.py` |
| placed cells, die | target 335,000 | 374,447 | 345,213 | 331,765 | release run, `hold_chains.py` |
| top's registers, mean arrival at SS | target 560 ps | 764 ps | 639 ps | 557 to 581 ps by pair, 575 ps the middle group (pairs 1 to 3 missed) | release run (flat timing) |
| top's registers against the partitions' port registers, per pair | 20 ps at SS, 10 ps at FF | | 6 to 32 ps early at SS (fails) | pairs 1 to 3 late of their partitions by 27.5 to 34.0 ps at SS and 15.6 to 21.8 ps at FF (fails); pair 0 +12.0 and -4.6 ps | release run (flat timing) |
| top DRC | no marker | 0 markers | 0 markers | drc passed (the judged rules) | release run |
| flat timing, both levels, four modes | 0 ps | setup +2.5 ps SS, hold +0.7 ps FF | setup -22.9 ps SS (fails) | setup +35.2 ps SS, hold +8.5 ps FF and +30.4 ps SS in all four modes | release run |
| die outline | at most 226,400 um2 | 225,976 um2 | 225,976 um2 | 225,976 um2 | release run |
| partition outline | at most 23,605 um2 | 23,604 um2 | 23,604 um2 | 23,604 um2 | release run |
| cells, die, synthesized | about 245,000 | 237,400 | 237,400 | 237,035 | release run |
| SLVT share | at most 28% per level | 6.6%, 12.8% | 7.4%, 21.0% | partition 7.7%, top 19.9% | release run (measure) |
| scan chains | at most 1,200 flops, within 10% | 8 x 834-835, 7 x 886-887 | the same | 8 chains a partition and 71 over the die, 834 to 887 flops each; shift passes at both levels | release run |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | partition 100%, 99.2%, 100%, 100%; top 100%, 98.7%, 100%, 100% | the same | coverage and mutants checks pass at both levels | release run |

Release 1.4 mends four faults of the RTL, each with a test in the unit
benches that fails on the RTL before it: a link no longer asks for a fabric
port for a half that it does not release (a failed, duplicate or gap half,
or one without room), a link held off by ENABLE or `mbist_mode` with the
PHY up waits for a retrain, a START written while `rst_n` holds the `clk`
domain acts when the sequencer leaves reset, and a half whose first beat is
on a fabric port as `rst_n` takes hold gets its second beat. The top bench
was taken unchanged from the specification's update; its runs resets, axi,
reset_first, reset_cross and reset_random_* fail on release 1.3's RTL and
pass on release 1.4's. No ECO script or metal patch was written for the
mends: both levels were laid out again from synthesis.

## Closed and open

Closed: the interface specification, the plan, the design review with cases
C1 to C8, D1 to D4 and E1 to E5, both protocol models, the reference model,
the RTL (frozen at d90f9f9, changed after the freeze at the partition's
inputs, in the march, in the retry controller's boundary choice and in the
four mends of release 1.4, each with its reason), the top-level bench (18
runs, locked), constraints for four modes at both levels (``clk_axi`` with
the edges 1, 2 and 5 of ``clk``), release 1.2 signed off at both levels
under `--release`, the partition of release 1.4 signed off under
`--release`, the designed clock trunk at the top, the partition's
four-level LVT tree, the hold and delay cells counted by interface in `make
signoff`, and the correlation of the flow's extraction with sign-off's.

Open:

- release 1.4 is not signed off at the top: its sign-off is OPEN on the
  cell area goal alone (5,858.4 against 5,650 um2), and it ran under
  `--record`, since a run that records cannot also be a release run;
- targets missed and listed in `signoff/pending` with their figures and
  what limits them: the top's cell area, hold and delay cells and setup
  target (+6.6 against +10 ps), and the clock alignment of pairs 1 to 3 in
  flat timing; the ECO's hold repair to 10 ps, which release 1.4 needed for
  hold, added 2,951 hold buffers at the top;
- the flat check fails the alignment: the top's registers of pairs 1 to 3 sit 27.5 to 34.0 ps after
  their partitions' port registers at SS (20 ps window) and 15.6 to 21.8 ps
  at FF (10 ps window); the chains are fitted on
  the layout before the ECO splits nets for the slew limit and reroutes
  them, and the cause of the spread by pair was not traced;
- the flow's own extraction reads the taps 9 to 12 ps and the pairs'
  registers 12 to 15 ps earlier than sign-off at SS (run 4 of "Clock
  correlation and alignment"), above the 5 ps aimed at; the chains' last
  fit and the ECO's hold repair run on sign-off's parasitics;
- the ECO's routed slew passes needed all five passes on the layout of
  f1dd3dd, one net being split again at its new buffer's input, and four on
  release 1.4's; the passes place a buffer halfway along the net and do not
  size a driver on routed wires;
- the unit test of a link held off with the PHY up covers ENABLE, not
  `mbist_mode`, which shares the same register and rule;
- partition budgets other than the phy's stand 23 ps looser than their
  derivation (not part of this work);
- the 8 ps hold repair margin of the partition stays, as no flat run of
  both levels at FF without it was made;
- the make rules of the partition's abstract and insertion tables follow
  the dates of their scripts, not their content, unlike the layout stages:
  a fresh checkout that keeps a build writes them again (byte for byte the
  same in the top's sign-off of release 1.4);
- the hand-off views are those of the last `make views` and are not
  committed; the integration notes' clock figures are those of release 1.4;
- whether the ACK sweep of the bench's `errors` run alone would catch the
  retry controller copy whose choice for a starting flit ignores the flit
  start is not known; the NAK sweep catches it (test plan).

## Releases

Release 1.4 is commit 2865809. Its `make -j2 signoff` in a clean checkout
gave SIGNOFF PASS at the partition under `--release`; the top's run under
`--record` was cut before its verdict and, run again whole on the same
layout, gave SIGNOFF OPEN on the cell area goal alone (27 checks passed);
it is not signed off. The partition's run in the
first attempt stopped at once (`--record` and `--release` together are
refused) and was run with `--record` alone to write its row; that row was
not kept, and a later run with `--record` on the same layout
wrote it again. Two top
layouts stopped at the ECO's slew check, one sign-off failed routing on the
partition's abstract and one failed hold by 6.1 ps at FF, each mended by a
commit of its own (run record). It adds to 1.3 the four RTL mends, the
interface specification's added rules, and the partition's setup,
hold-cell and area targets and the die's placed-cell target met.

Release 1.3 is commit d2972d6. Its `make -j2 signoff` from a clean checkout
gave SIGNOFF OPEN at the partition and SIGNOFF FAIL (slack, electrical) at
the top; it is not signed off. It adds to 1.2 the designed clock trunk, the
partition's shallower tree and input hold per interface, the clock
alignment and hold-cell checks, and the power and area goals.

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
