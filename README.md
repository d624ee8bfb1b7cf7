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
374,000 as placed (with port, strip, clock, hold and repair buffers), and 32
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

Figures come from release 1.2: `make -j2 signoff NUM_THREADS=8
SIGNOFF_JOBS_TOP=12 SIGNOFF_FLAGS_LINK=--release SIGNOFF_FLAGS_TOP=--release`
run once from a clean checkout of commit fb2131e, recorded in "Pin alignment
and release 1.2" in `runs/`, which the table names as "release run". Later
commits change only records and documents. The documents are in `doc/`.

**Both levels are signed off from a clean rebuild under the release bars: SIGNOFF PASS at the partition and at the top.** In the release run the partition `d2d_link` gave
`SIGNOFF PASS d2d_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and the top `d2d_top` gave
`SIGNOFF PASS d2d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults`, both under `--release`, with their record checks against the rows in `runs/signoff.csv`. The
project's checks that `make signoff` runs after the verdicts: scan shift passes at both levels (8 chains of 834-835 flops a partition, 71 chains over the die, every bit as the map predicts); reset from X passes at both levels; netlist MBIST takes 5,130 cycles and flags the fault injected into link 5 macro 2, named FAIL_MACRO 22 by the map; the measures and the top's grid check pass (SLVT 6.6% and 12.8%, channels 10.368/8.64/11.88/4.86 um); flat timing passes in all four modes (setup +2.5 ps at SS, hold +0.7 ps at FF and +25.4 ps at SS); `make signoff: exit 0` after 2 h 42 min.

| target | limit | measured | run |
|---|---|---|---|
| throughput, fabric (8 links) | at least 576 GB/s | 576.00 GB/s | bench `test=workload` |
| throughput, PHY transmit | at least 576 GB/s | 576.00 GB/s | bench `test=workload` |
| first half to fabric | at most 8 cycles | 5 cycles | bench `test=workload` |
| NAK to first replayed beat | at most 10 cycles | 8 cycles | bench `test=errors` |
| MBIST on all 32 macros, RTL | at most 20,000 cycles | 5,130, injected fault flagged | bench `test=mbist`, `test=mbist_fault` |
| MBIST on all 32 macros, routed netlists | at most 20,000 cycles | 5,130 cycles; the fault injected into link 5 macro 2 flagged, named FAIL_MACRO 22 by the map | release run |
| partition setup at SS, all modes | 0 ps | +28.3 ps | release run |
| partition hold at FF | 0 ps | +9.5 ps | release run |
| partition IR drop | at most 0.8% (share of 2.5%) | 0.66%, estimate with 4 mW a macro | release run |
| partition power | | 63.6 mW on the workload at TT | release run |
| top setup at SS, all modes | 0 ps | +2.5 ps (the inbound row pipeline from pair 3 to the middle) | release run |
| top hold, every mode and corner | 0 ps | +0.7 ps (FF, a switch register to a `fab*_data` port) | release run |
| top IR drop | at most 1.7% (share of 2.5%) | 1.13% (partitions at 63.6 mW) | release run |
| top DRC | no marker | 0 markers in the rules that stock blocks keep (480 of 2,400 windows drawn) | release run |
| flat timing, both levels, four modes | 0 ps | setup +2.5 ps at SS in func, mbist and capture; hold +0.7 ps FF and +25.4 ps SS in all four modes, shift included | release run |
| macro paths at SS (address, write, read) | 0 ps | setup +560.5 ps into the address pins, +528.2 ps into enable and write data, +592.1 ps out of read data; hold at FF +20.7, +14.6 and +149.5 ps | release run (flat timing) |
| pin order | the floorplan's sides and heights | both levels pass `make check-pins`; every link's PHY ports at one offset | release run (views) |
| die outline | at most 226,400 um2 | 1,499.904 x 150.66 um, 225,976 um2 | release run |
| partition outline | at most 23,605 um2 | 176.256 x 133.92 um, 23,604 um2 | release run |
| cells, die | about 245,000 | 237,400 synthesized (8 x 27,120 + 20,440); 374,447 placed (8 x 40,285 + 52,167) | release run |
| partition utilization | 46% at placement | 50.2% final | release run |
| top channels | at most 12 um | 10.368 um between partitions, 8.64 um margins, 11.88 um north, 4.86 um strip | release run |
| SLVT share | at most 28% per level | partition 6.6%, top 12.8% | release run (measure) |
| scan chains | at most 1,200 flops, within 10% | 8 x 834-835 flops a partition (64 in all) and 7 x 886-887 at the top; shift passes at both levels | release run |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | partition 100%, 99.2%, 100% and 100% of mutants; top 100%, 98.7%, 100% and 100% | release run |

## Closed and open

Closed: the interface specification, the plan, the design review with cases
C1 to C8, both protocol models, the reference model, the RTL (frozen at
d90f9f9, changed after the freeze at the partition's inputs, in the march
and in the retry controller's boundary choice, each with its reason and,
for the last, a proof of equality with the frozen controller), the
top-level bench (18 runs), constraints for four modes at both levels, both
levels signed off under `--release` from a clean rebuild, the top on the
partitions' 1.728 um grid with the south strip of phy port buffers, the grid
above M7, the top's DRC, the timing audit at the top, flat timing in every
mode with the macro paths, the hand-off views, the pin order with every
top pin on its partition pin, the scan and MBIST maps (`make views`, built
from the release layouts), and the record rows of both levels.

Open, each with its figure:

- the top's setup margin is +2.5 ps at SS, on the inbound row pipeline
  from pair 3 to the middle, where 105 ps of the tree's skew falls against
  a 559 um path (run record "Pin alignment and release 1.2");
- the top's clock tree is the tree builder's, about 800 ps deep at SS; the
  partitions' registers sit early of the top's mean by the tree's OCV, which
  hold cells on the partition outputs (11,684 hold and delay cells at the
  top, 10,689 in release 1.1) and setup on its inputs pay for; three
  designed trunks were judged and none kept (plan, Clock tree);
- top hold at FF is +0.7 ps, on a switch register to a `fab*_data` port;
- partition budgets other than the phy's stand 23 ps looser than their
  derivation; a flow on the derived figures improved the top's timing but
  broke the slew limit at 26 pins (budgets document, run record);
- whether the ACK sweep of the bench's `errors` run alone would catch the
  retry controller copy whose choice for a starting flit ignores the flit
  start is not known; the NAK sweep catches it (test plan).

## Releases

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
