Top route to GDS
================

The top's detailed route had stalled at 130 to 150 markers ("Top detailed
route"). This record covers the changes that took it to a clean route, an
ECO stage and whole sign-off runs, judged first at global route and then
through detailed routing. Runs were made at 8 threads; the flow repeats
exactly at a fixed thread count.

What the hold cells were for
----------------------------

The number of hold cells had swung between 897 and 8,219 from one placement
to the next. Listing the 2,141 paths under 5 ps of hold at global route
(FF, the committed flow at the start of this record) gave the cause:

.. list-table::
   :header-rows: 1

   * - paths
     - class
   * - 597
     - phy inputs of links 2 and 6
   * - 519
     - transmit-layer inputs of links 2 and 6
   * - 436
     - phy outputs of links 1 and 3
   * - 416
     - fabric outputs of pairs 0 and 1
   * - 130
     - delivery data into the switch
   * - 43
     - the rest

Two effects add up. The tree is about 17 buffers and 400 ps deep at FF and
its first branch parts the die's halves, so a port path whose register lies
in the other half from the mean-arrival reference shares only the root with
it: the clock reconvergence credit was 2.6 ps, and the 5% derates cost such
a path about 40 ps of hold. And the tree builder balances on wires
estimated at M5's resistance: after global routing the reference moved from
336 to 432 ps at FF and the partitions' clock pins moved by up to 20 ps
against it, so that phy hold went from +17 to -7 ps (transmit) and from +20
to -4 ps (receive). Hold cells placed on the estimate were then half wasted.

Partition: phy hold margin and an open abstract
-----------------------------------------------

The phy pins abut the die edge and the top cannot repair them, so the
partition's flow now repairs their hold to 65 ps (80 ps took its setup to
+1.9 ps). At FF under the functional constraints phy_rx_data holds 71 ps
and phy_tx_data 88 ps, with 126 and 108 ps of setup left at SS. The whole
sign-off run of the partition gave 27 checks passed and failed only
``record``, whose figures had moved (cell area 5,816 to 6,055 um2, setup
+16.7 ps, hold +5.0 ps); ``runs/signoff.csv`` holds the new figures.

Of the 236 markers of the last old route, 61 sat on rdret pins: the
abstract's grown obstructions had merged into one strip over each row of
edge pins, and the router marked the pins it reached inside. The abstract is
now opened along its pin rows by ``flow/lib/abstract.py``. Its first version
had two faults, found by the top's first sign-off run below: it wrote all
obstructions with four significant digits, which moved edges above 100 um by
up to 50 nm (LVS found seven shorts where the router had wired into the
gaps), and its DEF reader skipped the statement after each wire. Both are
mended and covered by ``tests/scripts/test_abstract.py``.

Top: switch placement and one hold repair
-----------------------------------------

Judged at global route on the same partition (tightest edge, share of the
die over 100%, cells added at the tree and at the route, top cells after
repair):

.. list-table::
   :header-rows: 1

   * - variant
     - tightest edge
     - die over 100%
     - cells added
     - top cells
   * - A: ports over the pair's middle, hold at tree and route, delay cells
     - 130%, beside pair 1's side channel
     - 3.6%
     - 3,744 + 6,343
     - 36,593
   * - B: port row between the two links' delivery pins, 3x long
     - 119%, over link 4
     - 3.5%
     - 4,124 + 8,084
     - 37,769
   * - A, hold at route only
     - 123%
     - 3.6%
     - 7,232
     - 33,738
   * - B, hold at route only (taken)
     - 120%
     - 3.5%
     - 7,138
     - 32,699

Hold repair with the kit's delay cells took 3,744 cells where buffers took
6,908 on the same placement. Variant B with the hold repaired once, at
global route, routed in 16 minutes to 19 markers, all M6 spacing between
rdret_in wires and the ends of VSS straps in the west channel, 48 nm from
the partitions' edges. With the partitions' grid halo at 0.4 um the next
route closed with no marker in 62 s of detailed routing (setup -6.3 ps at SS, hold +10.9 ps at FF on
the flow's extraction). Both layouts still had the first abstract script.
With the script mended, the top's ports buffered, the denser M8 straps and
the clock gate's new test enable, the route again closed with no marker in
76 s of detailed routing: +2.5 ps setup at SS and +12.8 ps hold at FF
on the flow's extraction, and at sign-off's slack check -1.4 ps setup on two
transmit-layer inputs with hold met in every mode.

First whole sign-off run of the top
-----------------------------------

On that 19-marker layout (commit 374f2a0 with the first abstract script),
the top's whole run was stopped after 70 minutes, in its DRC and the
timing audit, to make room for the corrected layout. Its check lines up to
then are in ``excerpts/d2d_top-first-run.txt``. It found:

- pending rows that no longer failed (gatesim, equivalence, rtl, crossings,
  placement, grid, macros, power, corners, routing all passed);
- constant AXI responses, undecoded byte-offset address bits and an
  unused eighth top scan port pair, now listed under ``[[allow]]``;
- setup in capture mode 171 ps short on 94 register-block paths: the
  register block, built for half the clk rate, was captured at the full rate
  because ``test_mode`` held its clock gate open. The gate's test enable is
  now ``scan_en``, so capture follows ``clk_axi_en`` as in functional use;
- 13,047 ports with no buffer: 8,216 phy ports that abut the partitions at
  the die edge, and the transmit-layer, read-return, register and test
  ports, which the top now buffers;
- static drop of 2.40% (VDD, middle channel) and 2.77% (VSS, along the north
  channel), against the top's 1.7%: the ground's nearest M8 strap lay 25 um
  below the north channel. M8 straps now come every 12.5 um;
- seven LVS shorts, from the abstract script's rounding;
- setup -6.6 ps on one transmit-layer input; hold met in every mode.

Flat timing on that layout (``scripts/flat_timing.py``, func): setup +8.7 ps
and hold +24.6 ps at SS, setup +217.3 ps and hold +3.5 ps at FF. Its first
run had read -524 ps: the constraints were read before the session knew the
tree was built, so port budgets counted from an ideal clock.

The ECO stage
-------------

The ECO reads sign-off's parasitics of the final layout and repairs on
them. Its first version ran the design repair and a zero-margin hold repair
as well: it added 1,088 hold cells on delivery paths that met hold at
sign-off, and setup fell from -4.3 to -38.2 ps. It now mends failing setup
paths with few cells and repairs hold only where it fails; on the next
layout it changed two cells and routed four nets again, with no marker.
