Whole sign-off from a clean checkout
====================================

``make -j2 signoff NUM_THREADS=8`` ran once on a fresh clone of commit
209f2cf beside the specification's lock, with an empty build folder. It
rebuilt both levels from the RTL, ran the sign-off command whole on
``d2d_link`` (beside the top's layout) and then on ``d2d_top``, and then the
project's own checks on the routed netlists. It took 10,338 s (2 h 52 min) on 15 cores, beside a CI run, and exited 2: the top's sign-off and the flat timing check failed, as below.

Partition
---------

The partition's whole run gave ``SIGNOFF PASS d2d_link: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, goals, faults``, its figures
within 2% of the record (check lines in ``excerpts/d2d_link-signoff.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode at SS
     - +15.8 ps
   * - hold slack, worst mode at FF
     - +10.3 ps
   * - cell area, synthesized cells, placed cells
     - 6,113 um2, 27,535, 44,164
   * - utilisation
     - 51.6%
   * - clock latency, skew, port skew, clock slew
     - 265 ps, 21.7 ps, 11.8 ps, 28.8 ps
   * - wire length, router violations, DRC
     - 407 mm, 0, 0
   * - power on the workload, IR drop
     - 65.4 mW, 0.63%
   * - coverage, mutants
     - 100% lines, 99.2% branches; 100% and 95% of the draw

Top
---

The top routed with no router marker and no wiring fault: 171.9 s of
detailed routing, 8,187 hold cells at global route, and the ECO on sign-off's
parasitics changed two cells and routed four nets again. Its whole run gave
the result below (check lines in ``excerpts/d2d_top-signoff.txt``):

::

    SIGNOFF FAIL d2d_top (not signed off): 20 passed; failed: ir, drc,
    slack, clocks, sdc, constrained, exceptions, record; open: parasitics,
    electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - passed
     - lock, size, structure, design, equiv, crossings, coverage, bench, rtl,
       gatesim, placement, grid, macros, power, corners, lvs, routing,
       mutants, levels, goals
   * - slack
     - setup -20.5 ps at SS in func, mbist and capture, on the eight
       ``phy_link_up`` inputs only (98.9 ps in all); hold met in every mode
       and corner (+12.8 ps worst)
   * - ir
     - 4.43% on VDD and 4.40% on VSS against 1.7%, at the partitions, each
       drawing its own run's 65.4 mW (the first run had counted them at 0)
   * - drc
     - 50,907 markers in three rules that stock blocks do not break: M5 bends
       (M5.AUX.3, 50,657), M4 width steps (M4.W.3, 194) and M4 spacing
       (M4.S.2, 56), on 450 of 2,250 windows; the router reported none
   * - sdc, exceptions, clocks, constrained
     - could not run: the timing audit had not finished after 60 minutes
   * - record
     - no row for the top in ``runs/signoff.csv`` yet
   * - parasitics, electrical (pending)
     - the 8,216 abutted phy nets: no wire to extract and no top buffer
   * - power on the workload
     - 552.6 mW for the die

The slack failure is the clock arrival, not logic: the partitions'
registers sit up to 70 ps ahead of the top's mean at SS, which the delivery
paths into the switch need and the partitions' inputs lose. The drop comes
from feeding 523 mW of partitions through M9 straps 50 um apart and 1.6 um
M8 straps; the grid above M7 needs a redesign.

Project checks
--------------

All of these ran on the routed netlists of that build.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, partition and top
     - passed: 8 chains of 831 to 832 flops; 71 chains of 831 to 887 flops at
       the top, every bit of 1,838 cycles as the map predicts
   * - four-state reset, both levels
     - passed: every control output known after reset
   * - netlist MBIST, all 32 macros
     - passed: 5,130 cycles, injected fault flagged
   * - measures
     - partition utilization 51.6%, SLVT 5.8%; top SLVT 14.8%; channels
       9.94 um between partitions and at the die's edges, 11.88 um north
   * - flat timing, func, mbist, capture
     - setup +4.3 ps at SS, +212.4 ps at FF; hold +32.5 ps at SS, +10.3 ps
       at FF
   * - flat timing, shift
     - failed: hold -504.8 ps at SS and -309.5 ps at FF on ``clk_axi`` to
       ``clk`` paths

The shift-mode failure is the flat script's, not the layout's: with
``scan_en`` held at 1, the timer passes no edge through the register
block's clock gate, so ``clk_axi``'s source latency reads 0 instead of about
517 ps. A trial session with the gate's test enable set to 0 after the
constraints (same clock path) read +32.5 ps of shift hold at SS. The script
is not yet changed, so the check stands failed.

What is left
------------

- the top's clock arrival at the partitions against the delivery paths,
  which decides the phy_link_up setup miss;
- the top's grid above M7, for the partitions' power;
- the three M4 and M5 rules that the router does not hold;
- the timing audit's run time at the top, and the top's row in the record;
- the abutted phy pins (a buffer strip along the south edge);
- the flat script's shift mode.
