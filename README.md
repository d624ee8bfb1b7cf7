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

Figures come from the runs of commit 36eece1, recorded in `runs/`. The
design is **not signed off**: the partition's sign-off subset passes timing,
the top is not yet routed, and the open items are listed below and in
`signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| throughput, fabric (8 links) | at least 576 GB/s | 576.00 GB/s | bench `test=workload` |
| throughput, PHY transmit | at least 576 GB/s | 576.00 GB/s | bench `test=workload` |
| first half to fabric | at most 8 cycles | 5 cycles | bench `test=workload` |
| NAK to first replayed beat | at most 10 cycles | 8 cycles | bench `test=errors` |
| MBIST, all 32 macros (RTL) | at most 20,000 cycles | 5,130 cycles, fault flagged at its macro and address | bench `test=mbist`, `test=mbist_fault` |
| partition setup at SS, routed | 0 ps | +27.0 ps (sign-off slack, func, mbist, capture) | runs/05 |
| partition hold at FF, routed | 0 ps | +8.2 ps (sign-off slack) | runs/05 |
| top setup at SS | 0 ps | +16.2 ps after the clock tree, -85.9 ps at global route | runs/05 |
| cells, partition | 28,500 planned | 27,635 synthesized | runs/01 |
| cells, top of its own | 16,500 planned | 20,443 synthesized | runs/01 |
| partition utilization | 46% | 46.6% placed, 50.0% after clock tree and hold repair | runs/02, runs/05 |
| top channels | at most 12 um | 9.94 um between partitions, 11.88 um north | runs/03 |
| SLVT share | at most 28% per level | partition 6.7%, top 4.2% (placed) | runs/05 |
| scan chains | at most 1,200 flops, balanced within 10% | partition 8 x 831-832, top 7 x 886-887 (6.5% apart) | runs/02 |
| static IR drop, partition | at most 0.8% | 1.39% (flow's estimate at placement, not sign-off) | runs/05 |

## Closed and open

Closed: the specification (doc/interface.rst), the plan (doc/plan.rst), the
review table (doc/design_review.rst), both protocol models (`make model`,
doc/models.rst), the reference model, the whole RTL, the top-level bench
(ten runs, passing in the RTL simulator and in the four-state simulator),
constraints for four modes at both levels, both levels placed at 888.888 ps,
and the partition routed to GDS with its abstract and timing views.

Open: the top's detailed route and GDS, the whole sign-off run at both
levels, the partition's IR drop against its 0.8% share, the ECO stages,
the RTL freeze, and the netlist MBIST run. Each is listed with its cause in
`signoff/pending` or in the run records.

## Building and testing

The project needs the machine's installed tools: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, Python 3 with pytest, and the `signoff` command, which
is the project's sign-off. Debian's `rumur` is needed for `make model` only,
and the target installs it.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, the reference model's and the checks' tests, `signoff run --only lock,design,bench` at both levels, the partition flow through placement with its equivalence check, `signoff run --early` at both levels, and the floorplan check |
| `make model` | both Murphi models, about 7 minutes |
| `make bench` | the ten bench runs in Verilator |
| `make final` | both levels to GDS |
| `make early`, `make checks` | constraint and floorplan checks on the placed design |

`build/` holds every result and is never committed. Tool-specific
commands live in `tools/`.
