Closure of the top
==================

The whole sign-off run of 209f2cf failed the top on setup, static drop, DRC,
four timing-audit checks and the record, with 8,216 phy nets left without a
buffer or wire. This record covers the changes made at each cause, judged on
layouts built with 8 threads and on sign-off runs limited to the checks
concerned (``signoff run --only``, each with its own folder), before the
whole run from a clean checkout in "Release run".

Partitions on the top's grid
----------------------------

With 9.94 um channels six of the eight partition origins lay off the 1.728
um step of the site and the M3, M5 and M7 pitches (``check_floorplan.py
--top-def`` on the floorplan of 209f2cf: u_link5 0.864 um off, u_link6
0.432 um off and so on). The floorplan now places each origin on that step,
with side channels of 10.368 um and margins of 8.64 um, and takes the M6
track offset from a partition pin (0.012 um). The check passes on every
partition of the new floorplan and fails on ``top_off_grid.def``.

The M5 bend markers did not come from off-track jogs. On the first layout on
the grid, the deck read 49,594 M5.AUX.3 markers in 196 of its 480 windows,
every one in the north channel and the strip, in pairs 0.046 um apart at
each rail along the 0.12 um M5 straps: the via stack from the rail stood a
nanometre out of the strap on both sides. The partition's own M5 straps are
0.312 um wide and have none, so the top's are too. No M4.W.3 or M4.S.2
marker came up in those windows.

South strip of phy port buffers
-------------------------------

The partitions moved north by 18 rows (4.86 um), and one BUFx2 of the top
was placed for each of the 8,216 phy ports, under its partition pin on one
of three rows. The first route of the strip left 25 router markers, each
where a strip net met a partition pin beside another: the abstract had
merged the south pins into one obstruction. The abstract now opens the south
M5 strip as it opens the north one, and the route reached 0 markers.

.. list-table:: sign-off on the ECO stage of the first strip layout
   :header-rows: 1

   * - check
     - 209f2cf
     - strip
   * - parasitics
     - 8,216 phy nets without wire (open)
     - every net annotated
   * - electrical, port buffers
     - 8,216 phy ports without a top buffer (open)
     - every port buffered
   * - electrical, max slew at SS
     - met
     - 65 pins over 0.32 ns, worst 0.462 ns (open)

The slew misses are long register-bus wires in the north channel whose BUFx4
repeaters the flow's wire estimate read as fast. A round of ``repair_design``
in the ECO stage on sign-off's parasitics moved 7,735 cells and left 6,676
router markers, so it was not kept, and the misses stay open in
``signoff/pending``.

The phy pins no longer need the partition's 65 ps of extra hold margin,
since the top repairs hold in the strip. Without it the partition placed
39,808 cells instead of 43,316, and the top added 337 hold cells.

Port inputs registered at their pins
------------------------------------

``phy_link_up`` and ``phy_rx_valid`` became plain flops at the partition's
pins (the plan gives the list of every input). On the layout of the strip
with the new partition, sign-off's slack check at the top passed in every
mode: setup +7.4 ps at SS, where 209f2cf read -20.5 ps on the eight
``phy_link_up`` inputs, and hold +6.0 ps. The partition's own run passed
slack with +25.2 ps (was +15.8 ps).

Static drop at the top
----------------------

The sign-off analysis feeds each partition's 65 mW into each of its M6
supply pins at the partition's middle. The flow's analysis with the same
resistances and the same model read, at the worst partition:

.. list-table:: drop at the worst partition, VDD, flow's analysis
   :header-rows: 1

   * - grid
     - drop
   * - 209f2cf (M7 10.64 um, M8 1.6 um at 12.5 um, M9 50 um)
     - 28.2 mV (4.0%); sign-off read 31.0 mV (4.43%)
   * - the same, with M6 ideal
     - 1.7 mV
   * - the same, with M7, V7, M8 or V8 ideal
     - 24.2, 27.5, 28.2 and 27.8 mV
   * - M7 every 2.72 um over the partitions
     - 20.6 mV
   * - and M8 2.0 um every 6.25 um
     - 12.0 mV (M8 alone on the grid above)
   * - and M9 every 25 um (as built)
     - 7.8 mV (1.1%)

The M6 pins and the straps that reach them carry the drop, so the fix came
from the pitch of M7 over the partitions and from M8 and M9, whose widths
were already at or near their limits. The sign-off figure of the release
run is in "Release run".

Clock distribution
------------------

Three designed trunks were built and judged after the tree, against the tree
builder's own tree on the same floorplan (plan, Clock tree). Every branch that
the tree builder did not build with the register clock gate in it put
clk_axi's 516 registers apart from clk's: 166 ps late with the gate as a
tap's leaf, 111 ps early at FF when matched at SS by a chain of 15 delay
buffers from the root, and 71 ps apart when driven from its branch. The
layout keeps the tree builder's tree. The top still adds about 9,900 hold
cells at global route; they are not cut.

Timing audit
------------

The audit takes the top's 17,000 ports one at a time. With ``patience = 4``
it ran 62 to 64 minutes a mode at SS on the layout of 209f2cf, and clocks,
sdc, constrained and exceptions all passed there (8,327 s for the four
modes, two at a time).

Flat timing in shift
--------------------

With ``scan_en`` held at 1 the timer passed no edge through the register
clock gate, so clk_axi read no latency. The flat script now releases such a
gate's test enable, fails where a gate is open only by its test enable, and
fails on any register without a clock. On the layouts of 209f2cf:

.. list-table:: flat timing, 209f2cf layouts
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func, mbist, capture
     - +4.3 ps
     - +32.5 ps
     - +212.4 ps
     - +10.3 ps
   * - shift, before
     - 
     - -504.8 ps
     - 
     - -309.5 ps
   * - shift, after
     - +5,467.5 ps
     - +32.5 ps
     - +5,657.1 ps
     - +10.3 ps

Cells by class
--------------

Placed cells by ``cell_classes.py`` on the final layouts:

.. list-table::
   :header-rows: 1

   * - class
     - partition, 209f2cf
     - partition, closure
     - top, 209f2cf
     - top, closure
   * - logic
     - 27,105
     - 26,676
     - 20,443
     - 20,440
   * - port buffers
     - 2,702
     - 2,703
     - 4,939
     - 4,940
   * - strip buffers
     - 
     - 
     - 
     - 8,216
   * - clock tree
     - 357
     - 348
     - 348
     - 331
   * - hold and delay cells
     - 11,213
     - 8,155
     - 11,837
     - 9,920
   * - repair buffers
     - 2,787
     - 3,077
     - 5,981
     - 5,329
   * - placed
     - 44,164
     - 40,959
     - 43,548
     - 49,176

The closure columns are from the flow runs described above (partition with
the re-derived budgets, top with the partition of the strip's first run).

Release run
-----------

``make -j2 signoff`` ran from a clean checkout of 25839f3 beside the lock,
with 8 threads, from 17:31. The partition's whole run and the top's whole run
gave:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - failing
   * - d2d_link
     - SIGNOFF FAIL, 28 passed
     - record: cell area 5,823.1 against 6,112.6 recorded and wire length
       397,876 against 407,230 um, the row of 209f2cf. The row was renewed
       (``--record --only size,placement,routing,power,slack``), and
       ``signoff run --release`` on the same build then gave SIGNOFF PASS with
       29 checks passed.
   * - d2d_top
     - SIGNOFF FAIL, 25 passed, record open
     - slack: setup -19.8 ps at SS on ``txl_valid`` and ``txl_first`` (13
       endpoints, 99.4 ps in all) and min period -0.8 ps at the partition
       pins; drc: 177 M4.W.3 and 40 M4.S.2 markers, all inside link 4 and
       link 5 at 108.04 um from their west edge; electrical: its pending row
       (max slew) no longer held anything; levels: the partition's report
       said FAIL.

Passed at the top, among 25: lock, size, structure, design, equiv, rtl, bench,
coverage, placement, gatesim, crossings, power, mutants, grid, lvs,
parasitics, corners, macros, ir (1.14% VDD, 0.87% VSS with each partition at
64.1 mW), and routing (no router marker, 5,025 s). The timing audit passed clocks,
sdc, constrained and exceptions, and goals passed; the verdict was SIGNOFF
FAIL with 25 passed, failing drc, slack, electrical and levels, with record
open. The make run was stopped with the session before its own project
checks, which were run by hand on the release build with the same
commands as ``make signoff``: scan shift passes at both levels (64 chains of
834 to 835 flops and 7 of 886 to 887), the four-state reset passes at both
levels, the netlist memory test takes 5,130 cycles and flags the fault in
link 5 macro 2, the measures and the top grid check pass, and flat timing
fails setup at SS by 3.7 ps in func, mbist and capture (hold +29.1 ps at SS
and +9.0 ps at FF in every mode, shift included, with the register clock
gate's test enable released).

.. list-table:: release figures
   :header-rows: 1

   * - figure
     - d2d_link
     - d2d_top
   * - setup at SS
     - +11.0 ps
     - -19.8 ps
   * - hold
     - +9.0 ps
     - +10.0 ps (FF)
   * - static drop
     - 0.63%
     - 1.14% VDD, 0.87% VSS
   * - synthesized cells
     - 26,989
     - 20,448
   * - placed cells
     - 40,959
     - 56,687 (8,216 strip buffers, 16,092 hold and delay cells)
   * - utilization
     - 47.1% at placement, 50.3% final
     - 
   * - outline
     - 176.256 x 133.92 um
     - 1,499.904 x 150.66 um

The top's hold and delay cells rose to 16,092 from 9,920 in the flow run of
the strip with the partition of the earlier budgets; the top's tree after
the tree builder read hold -77.9 ps at SS and -54.6 ps at FF before global
route. The cause is not settled.

Still open
----------

- Max slew at SS on 65 pins of long register-bus wires.
- The top's hold cells (about 9,900 at global route), whose cause is the
  skew of the tree builder's tree across the die; no designed trunk beat it.
- 57 read-return pins and a part of six links' phy pins lie up to 0.3 um
  off their partition pins, where the M5 and M6 straps at the die edges take
  their tracks (``check_pins.py``).
- The partition budgets other than the phy's stand 23 ps looser than their
  derivation (budgets, Partition budgets).
- ``txl_valid``, ``txl_first``, ``dlv_grant`` and three MBIST command pins
  still pass more than one gate before their first register.
