# Hershey-D2D

Hershey-D2D is the receive and retry subsystem of an eight-link UCIe
die-to-die adapter on a chiplet I/O die, in ASAP7 at 1.125 GHz. Each link
partition (`d2d_link`, placed eight times) registers 64-byte beats from its
PHY, checks the CRC-16 of each 128-byte half-flit, releases passing halves in
order, and runs go-back-N retry for its transmit direction from a 64-flit
retry buffer in four `fakeram_256x128` macros. The top (`d2d_top`) pairs
neighbouring links in a delivery switch with two 512-bit fabric ports per
pair, and holds the AXI4-Lite register block, the event counters and the
March C- MBIST sequencer. The design is about 242,000 cells and 32 macros.

<img src="runs/img/d2d_link_final.png" width="420" alt="routed d2d_link partition">

The routed link partition: receive datapath in the west column, the read-return
register column at the boundary, the two facing macro pairs in the south-east
and the egress band along the south edge.

<img src="runs/img/d2d_top_final.png" width="100%" alt="routed d2d_top">

The routed top: eight partitions in a row, the top's logic in the 12 um north
channel and the 10 um side channels, each pair's switch over its even link.

## Targets and results

Figures come from `make signoff` run once from a clean checkout of commit
209f2cf (RTL frozen at d90f9f9), recorded in the run records in `runs/`,
which the table names by title ("Top route to GDS", "Whole sign-off from a
clean checkout"). The documents are in `doc/`. The link partition `d2d_link`
is **signed off**: its whole run in that `make signoff` gave SIGNOFF PASS with
28 checks passed. The top `d2d_top` is routed to GDS with no router marker and
has a complete sign-off run, but is **not signed off**: its verdict and the
items it fails are in "Whole sign-off from a clean checkout" and
`signoff/pending`, so the design as a whole is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| throughput, fabric (8 links) | at least 576 GB/s | 576.00 GB/s | bench `test=workload` |
| throughput, PHY transmit | at least 576 GB/s | 576.00 GB/s | bench `test=workload` |
| first half to fabric | at most 8 cycles | 5 cycles | bench `test=workload` |
| NAK to first replayed beat | at most 10 cycles | 8 cycles | bench `test=errors` |
| MBIST on all 32 macros, RTL | at most 20,000 cycles | 5,130, injected fault flagged | bench `test=mbist`, `test=mbist_fault` |
| MBIST on all 32 macros, routed netlists | at most 20,000 cycles | 5,130, injected fault flagged | "Whole sign-off from a clean checkout" |
| partition setup at SS, all modes | 0 ps | +15.8 ps at sign-off | "Whole sign-off from a clean checkout" |
| partition hold at FF | 0 ps | +10.3 ps at sign-off | "Whole sign-off from a clean checkout" |
| partition IR drop | at most 0.8% (share of 2.5%) | 0.63%, estimate with 4 mW a macro | "Whole sign-off from a clean checkout" |
| top setup at SS | 0 ps | -20.5 ps at sign-off, on the eight phy_link_up inputs | "Whole sign-off from a clean checkout" |
| top hold at FF | 0 ps | +12.8 ps at sign-off, every mode | "Whole sign-off from a clean checkout" |
| top IR drop | at most 1.7% (share of 2.5%) | 4.43% VDD, 4.40% VSS: fails | "Whole sign-off from a clean checkout" |
| flat timing, both levels | 0 ps | func, mbist, capture: setup +4.3 ps SS, hold +10.3 ps FF; shift hold -504.8 ps, a fault of the flat script | "Whole sign-off from a clean checkout" |
| cells, partition | 28,500 planned | 27,535 synthesized, 44,164 placed | "Whole sign-off from a clean checkout" |
| cells, top of its own | 16,500 planned | 20,451 synthesized | "Whole sign-off from a clean checkout" |
| partition utilization | 46% | 51.6% final | "Whole sign-off from a clean checkout" |
| top channels | at most 12 um | 9.94 um between partitions, 11.88 um north | "Whole sign-off from a clean checkout" |
| SLVT share | at most 28% per level | partition 5.8%, top 14.8% | "Whole sign-off from a clean checkout" |
| scan chains | at most 1,200 flops, within 10% | 64 x 831-832 and 7 x 886-887, 6.7% apart; shift passes at both levels | "Whole sign-off from a clean checkout" |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 99.2%; 100% and 95% of the partition's draw | "Whole sign-off from a clean checkout", "Surviving mutants" |

## Closed and open

Closed: the interface specification, the plan, the design review with the
second reading's cases, both protocol models (`make model`), the reference
model, the whole RTL (frozen at d90f9f9), the top-level bench (ten runs,
passing in the RTL simulator and in the four-state simulator), constraints
for four modes at both levels, the link partition from RTL to a signed-off
GDS with its abstract and timing views, the top routed to GDS with no router
marker, whole sign-off runs at both levels and `make signoff` from a clean
checkout, flat timing across both levels in every mode, and the project's
scan, reset, MBIST and measure checks on the routed netlists of both levels.

Open:

- the top's sign-off (SIGNOFF FAIL): setup -20.5 ps at SS on the eight
  phy_link_up inputs, static drop 4.4% against 1.7%, 50,907 DRC markers in
  three M4 and M5 rules that the router does not hold, four timing checks
  whose audit did not finish within 60 minutes, and no top row in the
  record ("Whole sign-off from a clean checkout", `signoff/pending`);
- the 8,216 abutted phy pins, which have no top buffer and no wire to
  extract (pending rows; a buffer strip along the south edge is the plan);
- flat timing in shift mode, where the flat script reads the register
  clock gate as passing no edge (-504.8 ps); a trial with the gate's test
  enable released read +32.5 ps, and the script is not yet changed;
- one mutant of the partition's draw survives: the macros' enable stuck
  high (`link_retry_ctrl.sv:156`), which adds reads in idle cycles and
  changes no port, only power, so no bench check can see it.

## Building and testing

The project needs the machine's installed tools: the synthesis, layout,
simulation and equivalence tools named in the tools README, OpenROAD,
Verilator, KLayout, Python 3 with pytest, and the `signoff` command, which
is the project's sign-off. Debian's `rumur` is needed for `make model` only,
and the target installs it.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, the reference model's and the checks' tests, `signoff run --only lock,design,bench` at both levels, the partition flow through placement with its equivalence check, `signoff run --early` at both levels, and the floorplan check |
| `make model` | both Murphi models, about 7 minutes |
| `make bench` | the ten bench runs in Verilator |
| `make final` | both levels to GDS |
| `make -j2 signoff` | both levels rebuilt from a clean checkout, the sign-off command at each (the partition's beside the top's layout), then the project's own checks; about two hours on 15 cores |
| `make early`, `make checks` | constraint and floorplan checks on the placed design |
| `make views` | hand-off views of both levels from their final layouts, under `build/views/` (integration notes) |

`build/` holds every result and is never committed. Tool-specific
commands live in `tools/`.
