# Hershey-D2D

Hershey-D2D is the receive and retry subsystem of an eight-link UCIe
die-to-die adapter on a chiplet I/O die, in ASAP7 at 1.125 GHz. Each link
partition (`d2d_link`, placed eight times) registers 64-byte beats from its
PHY, checks the CRC-16 of each 128-byte half-flit, releases passing halves in
order, and runs go-back-N retry for its transmit direction from a 64-flit
retry buffer in four `fakeram_256x128` macros. The top (`d2d_top`) pairs
neighbouring links in a delivery switch with two 512-bit fabric ports per
pair, and holds the AXI4-Lite register block, the event counters and the
March C- MBIST sequencer. The design is 236,000 cells as synthesized and
384,000 as placed (with port, strip, clock, hold and repair buffers), and 32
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

Figures come from release 1.0: `make -j2 signoff` run once from a clean
checkout of commit 25839f3, recorded in "Closure of the top" in `runs/`
(section "Release run"), which the table names as "release run". Later
commits change only records, documents, the pending file, the pin check and
the partition's row in `runs/signoff.csv`. The documents are in `doc/`.

**The design is not signed off.** In the release run the top `d2d_top`
gave SIGNOFF FAIL with 25 checks passed, failing slack, drc, electrical (whose
pending row no longer held anything) and levels (the partition's report of
that run said FAIL), with record open. The project's checks that `make
signoff` runs after the verdicts (scan, reset, memory test, measures, grid and
flat timing) were run by hand on the release build with the same commands,
since the make run was stopped with the session. The link partition `d2d_link` passed 28 checks and
failed only its record check, because its row in `runs/signoff.csv` still
held the figures of 209f2cf; the row is renewed in 2188cf7 and the
partition's `signoff run --release` on the release build gave
SIGNOFF PASS with 29 checks passed (27 minutes at 4 threads).

| target | limit | measured | run |
|---|---|---|---|
| throughput, fabric (8 links) | at least 576 GB/s | 576.00 GB/s | bench `test=workload` |
| throughput, PHY transmit | at least 576 GB/s | 576.00 GB/s | bench `test=workload` |
| first half to fabric | at most 8 cycles | 5 cycles | bench `test=workload` |
| NAK to first replayed beat | at most 10 cycles | 8 cycles | bench `test=errors` |
| MBIST on all 32 macros, RTL | at most 20,000 cycles | 5,130, injected fault flagged | bench `test=mbist`, `test=mbist_fault` |
| MBIST on all 32 macros, routed netlists | at most 20,000 cycles | 5,130 cycles, fault in link 5 macro 2 flagged (run by hand, same command) | release run |
| partition setup at SS, all modes | 0 ps | +11.0 ps | release run |
| partition hold at FF | 0 ps | +9.0 ps | release run |
| partition IR drop | at most 0.8% (share of 2.5%) | 0.63%, estimate with 4 mW a macro | release run |
| top setup at SS | 0 ps | -19.8 ps on txl_valid and txl_first (13 endpoints); min period -0.8 ps at the partition pins | release run |
| top hold, every mode and corner | 0 ps | +10.0 ps (FF) | release run |
| top IR drop | at most 1.7% (share of 2.5%) | 1.14% VDD, 0.87% VSS (partitions at 64.1 mW) | release run |
| top DRC | no marker | 217 markers in M4.W.3 and M4.S.2, inside link 4 and link 5 at one place; M5 bends gone (50,657 on 209f2cf) | release run |
| flat timing, both levels, four modes | 0 ps | func, mbist, capture: setup -3.7 ps at SS, hold +29.1 ps SS and +9.0 ps FF; shift: hold +29.1 ps SS and +9.0 ps FF (run by hand) | release run |
| die outline | at most 226,400 um2 | 1,499.904 x 150.66 um, 225,976 um2 | release run |
| partition outline | at most 23,605 um2 | 176.256 x 133.92 um, 23,604 um2 | release run |
| cells, die | about 245,000 | 236,360 synthesized (8 x 26,989 + 20,448); 384,359 placed (8 x 40,959 + 56,687) | release run |
| partition utilization | 46% at placement | 47.1% at placement, 50.3% final | release run |
| top channels | at most 12 um | 10.368 um between partitions, 8.64 um margins, 11.88 um north, 4.86 um strip | release run |
| SLVT share | at most 28% per level | partition 7.3%, top 10.6% | release run (measure, by hand) |
| scan chains | at most 1,200 flops, within 10% | 64 x 834-835 and 7 x 886-887 flops; shift passes at both levels (run by hand) | release run |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 99.2%; 100% and 100% | release run |

## Closed and open

Closed: the interface specification, the plan, the design review with cases
C1 to C8, both protocol models, the reference model, the RTL (frozen at
d90f9f9, changed after the freeze at the partition's inputs and in the
march, each with its reason), the top-level bench with the macro-enable check
and the reset cases (18 runs), constraints for four modes at both levels, the
partition signed off in every check but its record row, the top on the
partitions' 1.728 um grid with the south strip of phy port buffers, the
grid above M7 (static drop 1.14% against 1.7%), the timing audit at the top
(62 to 64 minutes a mode), flat timing in shift, the hand-off views, pin
order and maps (`make views`), and the partition's record row.

Open, each in `signoff/pending` or below with its figure:

- flat timing: setup -3.7 ps at SS in func, mbist and capture (every mode's
  hold passes, shift included);
- the top's setup on `txl_valid` and `txl_first` (-19.8 ps at SS), inputs
  that still pass about ten gate levels in the partition, and the partition
  view's minimum period (889.7 ps, 0.8 ps over);
- the top's DRC: 217 markers of M4.W.3 and M4.S.2 inside link 4 and link
  5 at one place, 108.04 um from their west edge, in windows that the
  partition's own run did not draw;
- the top's hold cells: 16,092 hold and delay cells at the top, from the
  skew of the tree builder's tree across the die; three designed trunks were
  judged and none kept (plan, Clock tree);
- 57 read-return pins and part of six links' phy pins lie up to 0.3 um off
  their partition pins, where straps take their tracks (`check_pins.py`);
- partition budgets other than the phy's stand 23 ps looser than their
  derivation (budgets document);
- the top's row in `runs/signoff.csv`, which waits for a top that passes;
- `signoff run --release` at the top, not run in the session of the release.

## Release 1.0

Release 1.0 is commit 25839f3 (tag `release-1.0`). Its `make -j2 signoff`
from a clean checkout is recorded in "Closure of the top" (Release run). The
partition passed every check but its record row and, with the row renewed,
`signoff run --release` gave SIGNOFF PASS. The top is not signed off: SIGNOFF FAIL
with 25 checks passed, failing setup on two transmit-layer inputs, the deck's
rules at one place inside two partitions, a stale pending row and its levels
check. `signoff run --release` at the
top was not run.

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
| `make -j2 signoff` | both levels rebuilt from a clean checkout, the sign-off command at each (the partition's beside the top's layout), then the project's own checks; about two hours on 15 cores |
| `make early`, `make checks` | constraint and floorplan checks on the placed design |
| `make views` | hand-off views of both levels from their final layouts, under `build/views/` (integration notes) |

`build/` holds every result and is never committed. Tool-specific
commands live in `tools/`.
