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

## Targets and results

Figures come from the runs of commit f3f20f8 (RTL frozen at 28e71a9),
recorded in the run records in `runs/`, which the table names by title.
The documents are in `doc/`. The link partition `d2d_link` is **signed off**: a whole
run of the sign-off command on commit f3f20f8 gave SIGNOFF PASS with 27 checks passed
("Partition signed off"). The top `d2d_top` is **not signed off**: its detailed route is not
finished, so it has no GDS and no sign-off run, and the design as a whole is
not signed off.

| target | limit | measured | run |
|---|---|---|---|
| throughput, fabric (8 links) | at least 576 GB/s | 576.00 GB/s | bench `test=workload` |
| throughput, PHY transmit | at least 576 GB/s | 576.00 GB/s | bench `test=workload` |
| first half to fabric | at most 8 cycles | 5 cycles | bench `test=workload` |
| NAK to first replayed beat | at most 10 cycles | 8 cycles | bench `test=errors` |
| MBIST on all 32 macros, RTL | at most 20,000 cycles | 5,130, injected fault flagged | bench `test=mbist`, `test=mbist_fault` |
| MBIST on all 32 macros, netlists | at most 20,000 cycles | 5,130, injected fault flagged | "Project checks on the netlists" |
| partition setup at SS, all modes | 0 ps | +14.2 ps at sign-off | "Partition signed off" |
| partition hold at FF | 0 ps | +8.2 ps at sign-off | "Partition signed off" |
| partition IR drop | at most 0.8% (share of 2.5%) | 0.60%, estimate with 4 mW a macro | "Partition signed off" |
| top setup at SS | 0 ps | +19.3 ps at global route, not routed | "Top detailed route" |
| top hold at FF | 0 ps | -0.5 ps at global route, not routed | "Top detailed route" |
| cells, partition | 28,500 planned | 27,631 synthesized | "Partition signed off" |
| cells, top of its own | 16,500 planned | 20,443 synthesized | "First synthesis" |
| partition utilization | 46% | 46.6% placed, 50.3% final | "Partition placement", "Partition signed off" |
| top channels | at most 12 um | 9.94 um between partitions, 11.88 um north | "Top placement" |
| SLVT share | at most 28% per level | partition 5.4% final, top 4.2% placed | "Project checks on the netlists", "First back-end pass" |
| scan chains | at most 1,200 flops, within 10% | 64 x 831-832 and 7 x 886-887, 6.7% apart; shift passes on the partition | "Project checks on the netlists" |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 99.2%; 100% and 95% of the partition's draw | "Partition signed off", "Surviving mutants" |

## Closed and open

Closed: the interface specification, the plan, the design review with the
second reading's cases, both protocol models (`make model`), the reference
model, the
whole RTL (frozen at 28e71a9), the top-level bench (ten runs, passing in the
RTL simulator and in the four-state simulator), constraints for four modes
at both levels, and the link partition from RTL to a signed-off GDS with its
abstract and timing views.

Open:

- the top's detailed route, which stalls at 130 to 150 spacing markers at
  the mouth of pair 1, and with it the top's GDS, its ECO, its whole
  sign-off run, flat timing across both levels and the top's own scan and
  reset checks ("Top detailed route", `signoff/pending`);
- the hold window on the abutted PHY pins, which closes at FF only with a
  change in the partition's PHY paths or budgets ("Top detailed route");
- one mutant of the partition's draw survives: the macros' enable stuck
  high (`link_retry_ctrl.sv:156`), which adds reads in idle cycles and
  changes no port, only power, so no bench check can see it;
- `make signoff` has not been run from a clean checkout.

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
| `make signoff` | both levels rebuilt, the sign-off command at each, then the project's own checks |
| `make early`, `make checks` | constraint and floorplan checks on the placed design |

`build/` holds every result and is never committed. Tool-specific
commands live in `tools/`.
