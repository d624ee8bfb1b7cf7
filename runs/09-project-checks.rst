Project checks on the netlists
==============================

The project's own scripts were run on the signed-off partition and on the
top's placed netlist.

.. list-table::
   :header-rows: 1

   * - check
     - netlists
     - result
   * - scan shift
     - ``d2d_link`` final
     - passed: 8 chains of 831 or 832 flops, every bit of 1,728 shift cycles
       as the scan map predicts; with the top's 7 chains of 886 or 887, the
       die's 71 chains lie within 6.7% of each other
   * - four-state reset
     - ``d2d_link`` final
     - passed: 13 control outputs known in cycles 21 to 36 after ``rst_n``
       was held low for 16 cycles from all-X
   * - netlist MBIST
     - ``d2d_top`` placed with eight ``d2d_link`` finals
     - passed: ``mbist_cycles`` 5,130 on all 32 macros, and the stuck bit in
       ``u_link5.u_retry_buffer.u_ram2`` flagged at macro {5, 2}, address 77
   * - utilization and SLVT
     - ``d2d_link`` final
     - 50.3% of the core, SLVT 5.4% (2,201 of 40,573 cells)

The first runs of the scan and reset checks failed because the macro's
simulation model was not named; ``make signoff`` now passes it.

Not run: the scan shift and reset checks of the top, and flat timing
across both levels, all of which need the top's final netlist and
parasitics.
