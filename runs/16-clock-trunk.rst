A designed clock trunk
======================

Release 1.2 was signed off with one placed cell in five a hold or delay
cell, and with the tree builder's tree on the whole clock at the top, its
registers 730 to 782 ps after the clock pin at SS. This record covers the
cause, the trunk that replaces that tree, the partition's shallower tree and
input hold repair, and the runs that measured them. Layouts were built with
8 threads unless a row says otherwise; runs judged at a stage read the
flow's own extraction of the routed layout before its last repair.

Cause
-----

Port budgets count from the mean clock arrival, which shares no clock path
with any register, so every port path pays the 5% derates on its register's
whole clock latency. The partition's flow repaired every input as if it came
35 ps early, 8 ps past that, with buffers only, because the kit's delay
cells were barred at the partition. Counted by the ends of each chain
(``scripts/hold_chains.py``) on the release-1.2 layouts:

.. code-block:: text

   d2d_link: port txl_data -> register 2,868; port phy_rx_data -> register 2,621;
             port rdret_in -> register 1,110; other 1,182; 7,781 of 40,285 placed
   d2d_top:  register -> port fab*_data 6,237; partition phy_tx_data -> strip 3,416;
             partition dlv_data -> switch 1,437; other 594; 11,684 of 52,167 placed

Trunk
-----

``flow/d2d_top/clock.tcl`` builds the trunk by query: a root buffer at the
die's middle, a repeater and a branch buffer each way, and a tap above each
pair's middle, every tap three stages of 187 um from the root, with BUFx24
cells. Each tap drives its two partitions' clock pins and a chain of clock
buffers ahead of the pair's leaf tree; the chain's length and last cell are
set to the partitions' pin arrival plus their port-register insertion from
their timing view. The tree builder builds only the leaves.

The wire was chosen on the extracted layout. At SS a stage of 187 um took:

.. list-table::
   :header-rows: 1

   * - trunk wire on M6, twice the spacing
     - wire capacitance a stage
     - stage at SS
     - taps at SS
   * - 0.16 um
     - 50 fF
     - 100 ps
     - 364 to 372 ps
   * - default width, 0.032 um
     - 
     - 115 ps
     - 400 to 407 ps
   * - 0.288 um
     - 70 fF
     - 125 ps
     - 431 to 459 ps

The resistance of a stage, about 3.4 kohm, did not follow the width, so only
the capacitance grew; the trunk keeps 0.16 um. The estimate at the tree
stage reads the trunk 15 to 50 ps slower than extraction and the chains and
leaves slower, so the chains aim at what routing was seen to add.

Three arrangements of the register block's neighbours were tried. Hung on
the root through a chain of 10 clock buffers, their registers came 93 ps
late after routing; on a middle tap out and back along the trunk, 25 to 80
ps late. On a tap of their own beside pair 1's tap, on the same branch net,
they follow the taps' structure. The register block's gate and three gates of
the same cell held open in every mode head the gated and free leaves.

Partition
---------

Leaf clusters of up to 40 registers within 60 um and a BUFx24 root took the
partition's tree from five levels to four: 255 to 267 ps at the tree stage
against 285 to 297, with 200 clock buffers against 405 and 8.2 mm of clock
wire against 9.1. Its port registers sit 226 ps after the clock pin at SS
and 134 ps at FF (251 and 141 ps with the deeper tree). The flow's routed
setup at SS was +16.0 ps against +14.4 ps with the deeper tree, so the
shallower tree stays.

The input hold margin is derived per interface (budgets document, "Hold at
the partition's inputs"): 11 ps on inputs behind a top buffer, 0 on those
from a top register, against 35 ps on every input, and the hold repair
takes the kit's delay cells. The 8 ps repair margin stays.

Input hold margin
-----------------

The rule with the alignment window (5% of 252 ps, plus 10 ps, less the
strip or port buffer's 12 ps) gave 11 ps, and the first full layout on the
trunk used it: the partition held 2,790 hold and delay cells, 5,306.4 um2,
61.04 mW and +26.1 ps of setup at sign-off. On sign-off's parasitics the top
then read hold at FF down to -30.6 ps on 1,528 partition inputs, all in
links 0 to 3, whose taps reached their pins up to 30 ps later against the
top's mean than the east taps did (the flow's own extraction had shown +0.2
ps), and its ECO mended them with 12,346 hold cells at the top:

.. code-block:: text

   before the ECO (sign-off parasitics): fast setup wns 193.3 ps, hold wns -30.6 ps, tns -6557.8 ps
   [INFO RSZ-0046] Found 1528 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12346 hold buffers.
   Startpoint: txl2_data[504]   Endpoint: u_link2 (d2d_link)   slack -30.41 (VIOLATED)

The margin therefore takes the measured offset, 31 ps, on the inputs behind
a top buffer. The partition then holds 4,085 hold and delay cells, 5,415.9
um2 and 61.27 mW, and its setup at sign-off fell to +4.1 ps, as the delay
cells that repair the larger margin lie on the transmit layer's paths.

.. list-table:: hold and delay cells by interface (``scripts/hold_chains.py``)
   :header-rows: 1

   * - level, interface
     - release 1.2
     - trunk, 11 ps margin
     - trunk, 31 ps margin
   * - partition, ``txl_data`` to registers
     - 2,868
     - 919
     - 2,426 (counted from the input logic)
   * - partition, ``phy_rx_data`` to registers
     - 2,621
     - 875
     - 97
   * - partition, ``rdret_in`` to registers
     - 1,110
     - 298
     - 604
   * - partition, all
     - 7,781 of 40,285 placed
     - 2,790 of 34,964
     - 4,085 of 36,434
   * - top, switch registers to ``fab*`` ports
     - 6,237
     - 
     - 6,837
   * - top, partitions' ``phy_tx_data`` to the strip
     - 3,416
     - 
     - 0
   * - top, partitions' ``dlv_data`` to the switch
     - 1,437
     - 
     - 1,190
   * - top, all
     - 11,684 of 52,167 placed
     - 23,007 of 62,717 after the ECO
     - 8,988 of 49,495 before the ECO

Release 1.3
-----------

``make -j2 signoff NUM_THREADS=8 SIGNOFF_JOBS_TOP=12 SIGNOFF_FLAGS_TOP=--record``
ran once from a clean checkout of d2972d6, started 16:37. The partition's
run was plain, against the row renewed from the same layout; the top's
ran under ``--record``, which wrote its 17 figures into the clone's
``runs/signoff.csv``; as that run failed, the repository keeps release
1.2's row for the top. CI (``.ci/run`` with an empty HOME) on a fresh clone of
the same commit gave 14 passed, 0 failed.

.. code-block:: text

   SIGNOFF OPEN d2d_link (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
         fail cell_area_um2: 5415.9 (at most 5400) [open: ...]
   SIGNOFF FAIL d2d_top (not signed off): 25 passed; failed: slack, electrical; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  slack        69 of 72 items passed
         fail setup/func/SS: -0.0128 ns (at least 0), txl1_first to u_link1/txl_first; 112 of 23318 endpoints miss
   FAIL  electrical   17 of 25 items passed
         fail slew/func/SS: 2 pins over; worst _36162_/B1 0.3418 ns (at most 0.32)
   OPEN  goals        7 of 8 items passed: cell_area_um2 6026.6 (at most 5650), power_mw 527.87 (at most 530)
   PASS  clocks 32 of 32, sdc 38 of 38, constrained, exceptions; ir 1.093 % VDD, 0.829 % VSS

Flat timing in func on the release layouts (sign-off's parasitics), ps:

.. list-table::
   :header-rows: 1

   * - pair
     - tap, SS / FF
     - partition pins, SS
     - top's registers, SS / FF
     - partitions' port registers, SS / FF
     - alignment, SS / FF
   * - 0
     - 418.2 / 277.6
     - 453.4, 458.0
     - 688.8 / 439.7
     - 703.4 / 455.9
     - -14.6 / -16.2
   * - 1
     - 432.3 / 289.6
     - 469.1, 467.4
     - 701.5 / 448.4
     - 715.0 / 465.9
     - -13.6 / -17.5
   * - 2
     - 406.2 / 269.5
     - 454.7, 446.5
     - 671.3 / 430.7
     - 703.7 / 456.8
     - -32.4 / -26.1
   * - 3
     - 405.7 / 269.3
     - 444.5, 439.1
     - 682.8 / 431.4
     - 688.5 / 445.7
     - -5.7 / -14.3

Every pair's registers sit early of its partitions' port registers, by 6 to
32 ps at SS and 14 to 26 ps at FF, outside the windows of 20 and 10 ps at
all four taps at FF and at pair 2 at SS. The chains were aimed at the
partitions' insertion read in the timing view's session, where the clock
pin is ideal; in the die the pin is driven through the tap's net, and the
partitions' port registers sit 250 ps (SS) and 144 to 150 ps (FF) after it,
against 221 and 132 ps in the view's session. Flat setup in func at SS is
-22.9 ps and hold at FF +5.3 ps. The register block's group reads 731.1 ps
at SS, 28.5 ps late against all pairs; the check finds no free group beside
the gate, since the gate's own chain stands between it and the net that
feeds the free gates, so it fails that group as unmeasured.

The top's setup miss lies on the transmit layer's first and valid bits into
the partitions, whose inputs now hold the delay cells of the 31 ps hold
margin, and its two slew misses on nets that the ECO on sign-off's
parasitics rebuffered; that ECO found 47 endpoints under hold at FF (-14.1
ps) and added 4,246 hold cells, 1,730 of them at the strip ahead of the
partitions' ``phy_rx_data``. The top holds 13,233 hold and delay cells
(7,893 on the fab ports) and 6,026.6 um2 of cells, and the die 345,213
placed cells.

The project's checks were run on the release layouts with ``make
signoff``'s commands while the top's audit ran: scan shift passes at both
levels (8 chains a partition, 71 over the die, 834 to 887 flops each), reset
from X passes at both levels, netlist MBIST takes 5,130 cycles and names the
injected fault FAIL_MACRO 22, the measures and the top's grid check pass
(SLVT 7.4% and 21.0%, utilization 48.6%), and the hold-cell check reports
its three limits as open. Flat timing, all four modes: setup -22.9 ps at SS
in func, mbist and capture, hold +5.3 ps at FF and +25.9 ps at SS in every
mode; macro paths at SS +481.1 (address), +482.3 (write) and +601.5 ps
(read), at FF hold +16.4, +16.7 and +157.1 ps; hold from ``clk`` into
``clk_axi`` +48.8 ps at SS and +9.6 ps at FF, and back +62.8 and +18.8 ps,
the same in func, capture and shift. It fails on setup, the alignment and
the unmeasured free group. The minimum pulse width at SS is met by 320 ps
at its worst pin (``u_link4/clk`` low); ``clk_axi``'s high phase of 444 ps
meets every register's limit. ``make views`` was rebuilt from the release
layouts (2 min 18 s) and ``make check-pins`` passes.

The die power is 527.9 mW, within the 530 mW goal (543.9 mW in release
1.2), and the top's drop 1.09% on VDD and 0.83% on VSS.
