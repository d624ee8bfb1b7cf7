RTL mends and release 1.4
=========================

Four faults of the RTL were mended in one change (83e9865): a link asked
for its fabric port for halves that it then did not release, a link held
off by ENABLE with the PHY up became active in mid-stream when ENABLE
returned, a START written during ``rst_n`` was lost, and ``rst_n`` cut a
half on a fabric port after its first beat. Both levels were laid out again
from synthesis with 8 threads by ``make -j2 signoff`` in a clean checkout,
and judged by the sign-off command at each level and the project's own
checks. Four faults of the flow came up on the way, each mended in a
commit of its own; release 1.4 is commit 2865809.

Benches
-------

The top bench, taken unchanged from the specification's update, fails on
the RTL before the mends in the runs resets, axi, reset_first, reset_cross
and the six reset_random runs, and passes all 18 runs after them. Each
mend has its own test in the unit benches, run on both copies of the RTL:

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - before the mends
     - after
   * - requests for halves not released
     - link_unit ``badstack``
     - 6 failures: link 2's slowest half 0 at 6 cycles (7 with 30% of
       link 3's flits flipped), 3,898 cycles of link 3 asking for stack 0
     - pass, every half 0 at 5 cycles
   * - the same, duplicates and gaps
     - link_unit ``duplicates``, ``gaps``
     - 5 failures each: slowest half 0 at 10 cycles, 399 NAKs, 21 beats
       per 100 cycles
     - pass, no NAK, full rate
   * - ENABLE back with the PHY up
     - link_unit ``reenable``
     - 2 failures: active for 149 of 150 cycles, 37 CRC errors
     - pass, active only after a retrain
   * - START during ``rst_n``
     - top_unit ``mbist start``
     - 4 failures: no DONE in 6,000 cycles
     - pass, DONE 5,134 cycles after ``rst_n`` rose
   * - half cut by ``rst_n``
     - top_unit ``switch pair``
     - second beat missing on both stacks
     - pass

The bench's figures did not move: first half to fabric 5 cycles, NAK to
replay 8 cycles, 576 GB/s each way, MBIST 5,130 cycles. The request path
that the first mend lengthened (beat register, CRC of the second beat and
compare, into ``req_q``) meets +62.8 ps at SS in the partition's sign-off,
and ``dlv_req`` leaves ``req_q`` with +154.7 ps.

Flow faults on the way
----------------------

The first top layout (83e9865) stopped at the ECO's design-rule check with
two AO32 inputs at 324 ps against the 320 ps slew limit. The ECO's three
routed passes had split 12, 6 and 2 nets whose pins were over the limit,
and each reroute pushed other pins of the register block's shared decode
nets just over it. The routed passes now also take pins within 3% of the
limit (a5d4600).

That layout's sign-off failed the routing check on 16 end-of-line
keep-out markers on M5, two at each partition's ``scan_out[7]``:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 5688 s
         fail rules/Lef58EolKeepOut/M5: 16 in build/signoff/d2d_top/routing/violations.txt:
         inst:u_link0 and net9948 at 106.656 138.280 um, ...

The layout tool had filled the 0.56 um between that pin's inner end and an
obstruction further in with a strip of the pin's width that holds no metal.
Seen from the top, the strip's line end touches a pin of a net. The
partition's abstract now leaves the first 0.06 um of such a strip open
where no metal of another net lies (da02760); on this partition it opens
exactly that one strip.

The next top layout stopped at the ECO's check on one AO32 input at 372
ps, on a net that runs 104 um in the north channel from a BUFx5: split
halfway, it failed at the new buffer's input and was split again. A probe
of the stage with five passes settled it (19, 11, 1, 1 and 1 nets split),
and the ECO now runs up to five routed passes (f1dd3dd).

That layout's sign-off failed the slack check on one hold path at FF, the
same in func, mbist and capture; flat timing read one endpoint at -5.7 ps
at FF (its path was not reported):

.. code-block:: text

   FAIL  slack        69 of 72 items passed, 1518 s
         fail hold/func/FF: -0.006133 ns (at least 0), u_events.crc_errors[36]$_DFFE_PP_/QN
         to u_switch.gen_pair[1].u_pair.fab_data[1023]$_DFF_P_/SI; 1 of 23318 endpoints miss

The ECO repaired hold to 0 ps on sign-off's parasitics and then routed the
chains' leaf nets and the slew passes, which moved pair 1's registers
later (by 10 ps in run 4 of "Clock correlation and alignment"). The ECO now
repairs hold to 10 ps in that round (2865809). Setup on that layout was
+12.4 ps at SS; its run was stopped after lvs passed, to lay out 2865809.
The release layout is that of 2865809.

Results
-------

.. code-block:: text

   SIGNOFF PASS d2d_link: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN d2d_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition's run under ``--release`` compared its figures with the row
that a run of its own with ``--record`` had written on the same layout
(``--record`` and ``--release`` together are refused). The checkouts held
no lock beside them, so the lock check had nothing to compare; CI runs it
on every landing.

The top's whole run under ``--record`` in the release checkout was cut
before its verdict, with 22 checks passed and clocks, exceptions,
constrained, sdc, levels and goals still running. It was run again whole
on the same layout: a clean checkout of a7dca16 (whose design, flow and
constraint files are those of 2865809) took the release checkout's build
folder, ``make build/signoff-all/d2d_top.status NUM_THREADS=8
SIGNOFF_JOBS_TOP=12 SIGNOFF_FLAGS_TOP=--record`` redid no layout stage,
and the top's run took 2 h 43 min (21:03 to 23:46). Make wrote the
partition's abstract and insertion tables again, whose rules follow the
dates of their scripts, and they came out byte for byte the same; the
partition's run under ``--release`` of 17:13, on the same GDS and RTL, is
the one that the levels check read. Every check passed but goals, whose
one open item is the cell area in ``signoff/pending``
(``runs/excerpts/d2d_top-release-1.4.txt``):

.. code-block:: text

   PASS  exceptions 3 of 3; clocks 32 of 32; constrained 33 of 33; sdc 38 of 38; levels 1 of 1
   OPEN  goals        7 of 8 items passed
         fail cell_area_um2: 5858.4 (at most 5650) [open: ...]
   goals: power_mw 525.07 (at most 530), die_area_um2 2.2598e+05 (at most 2.264e+05)
   slack setup/func/SS: 0.006641 ns, rst_n to u_clocks.rst_n_early[0]$_DFF_P_/D
   slack hold/func/FF: 0.014203 ns, u_clocks.rst_n_final[4]$_DFF_P_/QN to u_events.clear_seen[18]$_DFF_P_/SI
   ir drop/VDD 1.0887 %, drop/VSS 0.82571 %

No check failed on an item that ``signoff/pending`` does not list, so no
ECO was made on the layout. The run wrote the top's row of
``runs/signoff.csv``; a run of the partition under ``--record`` on its
release layout (SIGNOFF PASS, 27 passed, in a checkout of 14602e4) wrote
the partition's row again, since the row that the first one wrote was not
kept (``runs/excerpts/d2d_link-record-1.4.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run 4 (d81a485)
     - release 1.4
   * - partition setup at SS
     - +28 ps
     - +14.3 ps
     - +40.8 ps (beat register into the first CRC stage)
   * - partition hold at FF
     - 0 ps
     - +9.4 ps
     - +8.5 ps
   * - partition cell area
     - goal 5,400 um2
     - 5,348.4 um2
     - 5,359.4 um2
   * - partition hold and delay cells
     - 3,000
     - 3,434
     - 2,666
   * - top setup at SS
     - +10 ps
     - +24.1 ps
     - +6.6 ps (``rst_n`` into its first synchroniser stage)
   * - top hold at FF
     - 0 ps
     - +3.6 ps
     - +14.2 ps (-6.1 ps on f1dd3dd)
   * - top cell area
     - goal 5,650 um2
     - 5,903.5 um2
     - 5,858.4 um2 (5,696.0 um2 on f1dd3dd)
   * - die power on the workload at TT
     - goal 530 mW
     - not measured
     - 525.1 mW
   * - top hold and delay cells
     - 8,000
     - 10,870
     - 11,759 (6,766 on the fab ports, 2,543 phy_tx to strip; 8,808
       on f1dd3dd)
   * - placed cells, die
     - 335,000
     - 336,139
     - 331,765
   * - flat timing, four modes
     - 0 ps
     - setup +33.7 ps SS, hold +3.6 ps FF
     - setup +35.2 ps SS, hold +8.5 ps FF and +30.4 ps SS in all four modes
   * - alignment per pair, flat, SS
     - 20 ps
     - +11.4, +22.6, +12.5, +12.7 ps
     - +12.0, +34.0, +32.6, +27.5 ps (fails)
   * - alignment per pair, flat, FF
     - 10 ps
     - -2.0, +8.1, +0.4, +1.5 ps
     - -4.6, +21.6, +21.8, +15.6 ps (fails)

The hold repair to 10 ps added 2,951 hold buffers (the ECO's log: 12
endpoints below 0 ps on sign-off's parasitics of 6_final), which took the
top from 8,808 to 11,759 hold and delay cells and from 5,696.0 to 5,858.4
um2, and its setup from +12.4 to +6.6 ps on the ``rst_n`` input, whose
path runs through hold cells; the +10 ps target is missed.

The alignment grew worse on pairs 1 to 3. The chains are fitted to the new
partition's insertion table before the ECO adds its hold cells, splits
nets for the slew limit (37 nets in four passes on 2865809) and reroutes
them; the cause of the spread by pair was not traced in this run, and the
miss stands in ``signoff/pending``. Setup and hold pass in flat timing in
all four modes, so the miss costs margin and no path.

Not checked: the top's sign-off under ``--release``, which its cell area
goal would fail; the hand-off views (``make views``) of the new layouts.
