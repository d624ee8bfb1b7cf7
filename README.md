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
361,000 as placed (with port, strip, clock, hold and repair buffers), and 32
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

## Targets and results

Figures come from release 1.1: `make -j2 signoff NUM_THREADS=8
SIGNOFF_JOBS_TOP=12 SIGNOFF_FLAGS_LINK=--release SIGNOFF_FLAGS_TOP=--record`
run once from a clean checkout of commit f2a41a4, recorded in "Closure of the
top's last misses" in `runs/` (section "Release run"), which the table names
as "release run". Later commits change only records and documents, and add
the top's row to `runs/signoff.csv`. The documents are in `doc/`.

**Both levels are signed off from a clean rebuild: SIGNOFF PASS at the partition and at the top.** In the release run the partition `d2d_link` gave
`SIGNOFF PASS d2d_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` under `--release`, and the top `d2d_top` gave
`SIGNOFF PASS d2d_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record` under `--record`, which writes the top's first row in
`runs/signoff.csv` (its record check is not applicable in that run). The
project's checks that `make signoff` runs after the verdicts: scan shift passes at both levels (8 chains of 834-835 flops a partition, 71 chains over the die, every bit as the map predicts); reset from X passes at both levels; netlist MBIST takes 5,130 cycles and flags the fault injected into link 5 macro 2, named FAIL_MACRO 22 by the map; the measures and the top's grid check pass (SLVT 5.9% and 10.3%, channels 10.368/8.64/11.88/4.86 um); flat timing passes in all four modes (setup +13.5 ps at SS, hold +0.7 ps at FF and +17.0 ps at SS); `make signoff: exit 0` after 2 h 46 min.
`signoff run --release` at the top has not been run on the release build
(see Releases).

| target | limit | measured | run |
|---|---|---|---|
| throughput, fabric (8 links) | at least 576 GB/s | 576.00 GB/s | bench `test=workload` |
| throughput, PHY transmit | at least 576 GB/s | 576.00 GB/s | bench `test=workload` |
| first half to fabric | at most 8 cycles | 5 cycles | bench `test=workload` |
| NAK to first replayed beat | at most 10 cycles | 8 cycles | bench `test=errors` |
| MBIST on all 32 macros, RTL | at most 20,000 cycles | 5,130, injected fault flagged | bench `test=mbist`, `test=mbist_fault` |
| MBIST on all 32 macros, routed netlists | at most 20,000 cycles | 5,130 cycles; the fault injected into link 5 macro 2 flagged, named FAIL_MACRO 22 by the map | release run |
| partition setup at SS, all modes | 0 ps | +39.9 ps | release run |
| partition hold at FF | 0 ps | +10.2 ps | release run |
| partition IR drop | at most 0.8% (share of 2.5%) | 0.60%, estimate with 4 mW a macro | release run |
| partition power | | 63.4 mW on the workload at TT | release run |
| top setup at SS, all modes | 0 ps | +6.4 ps | release run |
| top hold, every mode and corner | 0 ps | +0.7 ps (FF, a switch register to a `fab*_data` port); +27.5 ps at SS | release run |
| top IR drop | at most 1.7% (share of 2.5%) | 1.13% (partitions at 63.4 mW) | release run |
| top DRC | no marker | 0 markers in the rules that stock blocks keep (480 of 2,400 windows drawn) | release run |
| flat timing, both levels, four modes | 0 ps | setup +13.5 ps at SS in func, mbist and capture; hold +0.7 ps FF and +17.0 ps SS in all four modes, shift included | release run |
| die outline | at most 226,400 um2 | 1,499.904 x 150.66 um, 225,976 um2 | release run |
| partition outline | at most 23,605 um2 | 176.256 x 133.92 um, 23,604 um2 | release run |
| cells, die | about 245,000 | 237,408 synthesized (8 x 27,120 + 20,448); 361,020 placed (8 x 38,872 + 50,044) | release run |
| partition utilization | 46% at placement | 49.8% final | release run |
| top channels | at most 12 um | 10.368 um between partitions, 8.64 um margins, 11.88 um north, 4.86 um strip | release run |
| SLVT share | at most 28% per level | partition 5.9%, top 10.3% | release run (measure) |
| scan chains | at most 1,200 flops, within 10% | 8 x 834-835 flops a partition (64 in all) and 7 x 886-887 at the top; shift passes at both levels | release run |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | partition 100%, 99.2%, 100% and 100% of mutants; top 100%, 98.7%, 96.7% and 100% | release run |

## Closed and open

Closed: the interface specification, the plan, the design review with cases
C1 to C8, both protocol models, the reference model, the RTL (frozen at
d90f9f9, changed after the freeze at the partition's inputs, in the march
and in the retry controller's boundary choice, each with its reason and,
for the last, a proof of equality with the frozen controller), the
top-level bench (18 runs), constraints for four modes at both levels, the
partition signed off under `--release`, the top on the partitions' 1.728 um
grid with the south strip of phy port buffers, the grid above M7, the top's
DRC (the partition's grid vias beside its macros), the timing audit at the
top, flat timing in shift, the hand-off views, pin order and maps (`make
views`, built from the release layouts), and the record rows of both
levels.

Open, each with its figure:

- `signoff run --release` at the top, not yet run: the top's record row was
  first written by the release run itself;
- the top's clock tree is the tree builder's, about 800 ps deep at SS; the
  partitions' registers sit early of the top's mean by the tree's OCV, which
  hold cells on the partition outputs (10,689 hold and delay cells at the
  top, 16,092 in release 1.0) and setup on its inputs pay for; three
  designed trunks were judged and none kept (plan, Clock tree);
- top hold at FF is +0.7 ps, on a switch register to a `fab*_data` port;
- partition budgets other than the phy's stand 23 ps looser than their
  derivation; a flow on the derived figures improved the top's timing but
  broke the slew limit at 26 pins (budgets document, run record);
- read-return and some phy pins of the top lie up to 0.3 um off their
  partition pins, where straps take their tracks (`check_pins.py`);
- a mutant of the retry controller (its choice for a starting flit made to
  ignore the flit start) survives the bench: no run takes a NAK or a due ACK
  in the very cycle a new flit starts after an idle cycle (test plan).

## Releases

Release 1.1 is commit f2a41a4 (tag `release-1.1`). Its `make -j2 signoff`
from a clean checkout (started 23:48, 2 h 46 min) gave SIGNOFF PASS at both
levels: the partition under `--release`, the top under `--record`. Release
1.1 is signed off. `signoff run --release` at the top, which needs the
row that this run wrote, has not been run.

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
