Partition placement
===================

.. image:: img/d2d_link_place.png
   :width: 600

The first floorplan took its height from the synthesized area at 46%,
176.256 by 123.12 um. After the scan swap, the taps and the repair buffers
the placed partition filled 50.5% of its core, and the floorplan check
failed on utilization. The height was raised to 133.92 um, a whole number
of rows. The placed partition then filled 46.4% (46.6% in the last run)
and passed the floorplan check: pins on their sides, the read-return bits
at equal heights on both edges, two facing macro pairs (MY and R0), the
keep-outs, and eight chains of 831 to 832 flops.

Placed timing at SS with scan flops, 5% derates and 27 ps of uncertainty,
ideal clocks:

.. list-table::
   :header-rows: 1

   * - outline
     - utilization
     - setup WNS
     - TNS
     - hold WNS
   * - 176.256 x 123.12 um
     - 50.5%
     - +38.4 ps
     - 0
     - -9.0 ps
   * - 176.256 x 133.92 um
     - 46.6%
     - +35.8 ps
     - 0
     - -43.4 ps

The worst paths are the CRC network of the first beat of a half (11 to 15
levels, under 5% wire) and the transmit layer's ``txl_valid`` into the
retry address register (11 levels). Hold before the clock tree is not
repaired and is not judged here.
