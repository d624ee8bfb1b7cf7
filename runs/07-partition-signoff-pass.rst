Partition signed off
====================

With the switch's start-state assertion moved to its unit bench and the
pending rows removed, a whole run of the sign-off command on ``d2d_link``
(commit ba7edab, 26 minutes on 8 cores) gave the result below. After the
bench gained the checks of the mutant record, the whole run was repeated on
commit f3f20f8 (25 minutes on 12 cores) with the same verdict and the same
figures::

    SIGNOFF PASS d2d_link: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The figures were written to ``runs/signoff.csv`` by that run, and the
report's check lines are in ``excerpts/d2d_link-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode at SS
     - +14.2 ps
   * - hold slack, worst mode at FF
     - +8.2 ps
   * - shift-mode setup slack at SS
     - +5.38 ns
   * - die
     - 176.256 x 133.92 um (23,604 um2)
   * - cell area, synthesized cells
     - 5,816 um2, 27,631 cells
   * - utilisation
     - 50.3%
   * - wire length, router violations
     - 393 mm, 0
   * - power on the workload, IR drop
     - 63.7 mW, 0.60%
   * - gate-level runs
     - 20 of 20 from random and all-ones starts

Not checked here: the partition's figures inside the top (flat timing
across both levels). One mutant of this draw survives, the macros' enable
stuck high, which no port shows (Surviving mutants).
