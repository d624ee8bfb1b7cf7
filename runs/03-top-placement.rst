Top placement
=============

.. image:: img/d2d_top_place_middle.png
   :width: 600

The first placement of the top missed setup by 140.6 ps (TNS -554 ps):

::

    -140.6  12  27.5%  mbist_mode -> u_link7/mbist_mode
    -139.2  12  27.0%  mbist_mode -> u_link0/mbist_mode
     -85.6  12  28.0%  scan_en -> u_link0/scan_en

Every failing path ran from a mode pin across about 750 um of the row into
a partition. These pins are constant in every signed-off mode, where the
mode SDCs hold them by case analysis, and ``scan_en`` changes only between
shift and capture under the tester's control. The flow SDC leaves them
free so that the shift paths get hold repair, so it now carries a
setup-only false path from ``mbist_mode``, ``scan_en`` and ``test_mode``,
with that reason. Hold from these pins is still timed. The mode SDCs are
unchanged.

Row-pipeline registers had also drifted across the die and missed by up
to 100 ps into the partitions' ``cfg_*`` pins. The flow now places the
middle stage at the die's centre and each pair's stage above the pair's
middle, and those paths meet.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - TNS
     - hold WNS
     - cells
   * - first
     - -140.6 ps
     - -554.3 ps
     - -6.6 ps
     - 30,217
   * - mode pins and row registers fixed
     - +49.2 ps
     - 0
     - -8.5 ps
     - 28,389

The die is 1,499.5 by 145.8 um, with 9.936 um channels between the
partitions and at the west and east edges and an 11.88 um channel on the
north side.
