Integration notes
=================

Hershey-D2D is delivered as the top ``d2d_top`` with eight copies of the
hardened partition ``d2d_link``. Chip integration places ``d2d_top`` along
the die's south edge with the PHYs abutting it, and the fabric, transmit
layer, register and test interfaces to the north. The views named below are
built by ``make final`` and ``make d2d_link-views`` under ``build/``.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - partition
     - top
   * - layout
     - ``build/d2d_link/6_final/d2d_link.gds``
     - ``build/d2d_top/6_final/d2d_top.gds``
   * - abstract
     - ``build/d2d_link/6_final/d2d_link.lef``
     -
   * - timing
     - ``build/d2d_link/6_final/d2d_link_{ss,tt,ff}.lib``
     -
   * - netlist
     - ``build/d2d_link/6_final/d2d_link.v``
     - ``build/d2d_top/6_final/d2d_top.v``
   * - parasitics
     - ``build/signoff/d2d_link/parasitics/``
     - ``build/signoff/d2d_top/parasitics/``
   * - constraints
     - ``constraints/d2d_link/{func,mbist,shift,capture}.sdc``
     - ``constraints/d2d_top/{func,mbist,shift,capture}.sdc``
   * - scan map
     - ``build/d2d_link/scan_map.tsv``
     - ``build/d2d_top/scan_map.tsv``

The partition's timing views were written one corner per session from an SDC
without driving cells, so each corner's clock-to-output is its own. The
abstract keeps the 20 um band along the north edge free of M6, and the top
routes its switch buses there. The layout tool's abstract grows its
obstructions until they merge, which covered each row of edge pins with one
strip; ``flow/lib/abstract.py`` opens the 0.5 um strips along the pin rows
(M6 west and east, M5 north) and puts back as obstructions only the
partition's own metal there that is not a pin's shape.

Pins
----

The partition's PHY pins lie on the south edge and abut the die edge, so the
top's PHY ports sit straight below them. The transmit-layer, delivery,
configuration, event, MBIST and test pins lie on the north edge, with clock,
reset and test pins in its middle. ``rdret_in[i]`` on the west edge and
``rdret_out[i]`` on the east edge lie at the same height for every bit, so
neighbouring partitions connect straight across the 10 um channel.

At the top, the two fabric ports of a pair are interleaved bit by bit on the
north edge, in a row centred between the two links' delivery pins, which lies
over the pair's even link. ``rdret_in`` enters on the die's west
edge and ``rdret_out`` leaves on its east edge at the partitions' heights.

Clocks and resets
-----------------

``clk`` enters at the north centre. ``clk_axi_en`` must be driven high in
every second ``clk`` cycle by the die's clock controller, in phase with the
AXI master's clock. ``rst_n`` must be held low for 16 ``clk`` cycles and
``axi_rst_n`` for 4 ``clk_axi`` cycles. The PHY must hold ``phy_link_up`` low
from a ``rst_n`` reset until it has retrained, and must keep it low while
``mbist_mode`` is high.

Test
----

Scan chains shift with ``test_mode`` and ``scan_en`` high on ``clk`` at up to
100 MHz. Scan port bit 8n+c is chain c of ``u_link<n>`` and bits 64 and up are
the top's chains. ASAP7's scan flops have only an inverted output, so the
data inverts at every flop. The scan map gives each chain's flops in shift
order.

Memory test runs with ``mbist_mode`` high and every link down. Software
writes MBIST_CTRL.START, polls MBIST_STATUS until DONE, and reads FAIL,
FAIL_MACRO and FAIL_ADDR. FAIL_MACRO bits 12:10 give the link and bits 9:8
the macro, and macro k of a link holds bits ``128k+127`` to ``128k`` of the
retry word:

.. list-table::
   :header-rows: 1

   * - FAIL_MACRO
     - instance
     - retry word bits
   * - 4n + 0
     - ``u_link<n>.u_retry_buffer.u_ram0.u_macro``
     - 127:0
   * - 4n + 1
     - ``u_link<n>.u_retry_buffer.u_ram1.u_macro``
     - 255:128
   * - 4n + 2
     - ``u_link<n>.u_retry_buffer.u_ram2.u_macro``
     - 383:256
   * - 4n + 3
     - ``u_link<n>.u_retry_buffer.u_ram3.u_macro``
     - 511:384

Estimates
---------

The macros have only a typical timing view, so every timing figure through
them carries a 10% derate and rests on that view. Power and IR-drop figures
take 4 mW for each macro and are estimates.
