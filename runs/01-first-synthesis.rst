First synthesis of both levels
==============================

The first synthesis of the complete RTL mapped each CRC network, written
in the RTL as a bit-serial loop over the beat, as a serial chain about 230
gates deep. The partition then missed the clock by 7.9 ns at SS and had
about 34,000 cells. The synthesis script now asks for chains and XOR
networks to be rebuilt as balanced trees. This is a mapping option and
relaxes no constraint. The CRC stage then came to 11 to 15 levels.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - macros
     - SLVT
     - planned cells
   * - ``d2d_link``
     - 27,635
     - 6,655
     - 4
     - 2.0%
     - 28,500
   * - ``d2d_top`` (own cells)
     - 20,443
     - 6,204
     - 0
     - 0.8%
     - 16,500

The partition comes within 3% of its plan. The top is 24% above it,
because ASAP7's scan flops have only an inverted output and synthesis
adds an inverter to most of the 6,204 flops (6,475 inverters). The whole
design is 8 x 27,635 + 20,443 = 241,523 cells against the planned 245,000.
Both levels stay below the size limit of twice the plan. ``RETRY_DEPTH``
stays at 64, since a smaller depth would remove few cells and the count
needs no correction.

The partition has 6,655 flops against the plan's 8,100, because the
transmit side streams beats through and keeps no flit buffer. Its eight
chains hold 831 or 832 flops.
