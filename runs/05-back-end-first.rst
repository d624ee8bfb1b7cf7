First back-end pass
===================

.. image:: img/d2d_link_final.png
   :width: 500

Partition
---------

The clock tree was built with clock wires estimated on M5, the slow and fast
corners loaded, and the macros' clock pins on the register tree. The
macros lead their input registers by 33 to 45 ps, which covers their 50 ps
input hold. Port registers lie within 16 ps of the mean clock arrival, and
``scan_en`` has a buffer tree.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - hold SS
     - notes
   * - clock tree
     - +9.5 ps
     - -60.7 ps
     - -81.8 ps
     - 6,886 hold buffers; hold repair stopped short
   * - global route
     - -21.7 ps
     - -62.8 ps
     - -79.0 ps
     - overflow 2 tracks, then 0
   * - after repair
     - +8.6 ps
     - +9.4 ps
     - +26.7 ps
     -
   * - final, extracted
     - +16.7 ps
     - +8.7 ps
     - +27.8 ps
     - 0 router markers, 0 wiring faults

The final partition has 5,742 um2 of cells, 9,768 buffers and fillers in
every row, and fills 49.9% of its core. The clock latency at SS is 226 to
310 ps. The abstract shows the north band free of M6, and the three timing
views were written one corner per session without driving cells. The GDS
keeps the macros as black boxes.

The sign-off command's timing subset on this layout:

::

    slack: setup +27.0 ps at SS in func, mbist and capture, +5.38 ns in shift
           hold +8.2 ps at FF, +25.9 ps at SS
    electrical: port_buffers fails on 44 inputs (cfg_ack_interval[*] and
           others reach logic with no buffer)

The clocks check did not finish in that run.

Top
---

The first hold repair of the top ran into its buffer limit, and the
buffers it put on the PHY nets, which abut the partitions' pins, drew
their wires across the partitions and back, so global route overflowed by
5.6%. The PHY nets are now left alone by repair. The top's hold checks
read about 30 ps worse than the partition's own, because the derates act
on the top's 300 ps of clock tree at FF, and the abutted PHY pins leave no
room for delay at the top. The partition's flow SDC therefore repairs
input hold as if every input came 35 ps early.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - overflow
   * - clock tree
     - +16.2 ps
     - +0.7 ps
     -
   * - global route, after repair
     - -85.9 ps
     - -22.4 ps
     - 1 track, 4.2% of the die above 100%

The top's registers see the clock at 706 to 717 ps at SS, while the
partitions' clock pins get theirs from 583 ps, so their registers are
clocked some 150 ps after the top's. The detailed route was stopped with
16,080 markers left, so the top has no GDS yet.
