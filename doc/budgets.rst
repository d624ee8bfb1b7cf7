Port budgets
============

Both levels are constrained in picoseconds and femtofarads. Every budget is
the time that lies outside the level, counted from the mean clock arrival at
the level's own registers, and every minimum delay is 0. The top's budgets
on ``phy*``, ``txl*``, ``fab*``, ``rdret*`` and ``s_axi_*`` are those of the
specification. The partition's budgets follow from them and from the top's
wiring in the floorplan of the plan (Floorplan).

Top-level delays
----------------

The top's share of a partition port path is estimated at the slow corner
(SS, RVT) with these figures. The strip buffer and the clock figures are
measured on the routed top of the closure run at SS with the flow's
extraction; the others are the plan's estimates.

.. list-table::
   :header-rows: 1

   * - element
     - delay (ps)
   * - strip buffer (BUFx2) and its wire to a phy pin
     - 27 to 32 (measured)
   * - port buffer (BUFx4) into 4 fF
     - 40
   * - register clock to output (DFFHQNx1) into 4 fF
     - 96
   * - register setup
     - 30
   * - 12 um channel crossing on M4 or M5
     - 5
   * - up to 181 um along the north channel to a pair's middle, one repeater
     - 110
   * - switch select tree to 1,024 multiplexers, and the multiplexer
     - 230
   * - clock alignment between the two levels
     - 30
   * - 5% OCV on the top's own share of the tree (465 to 483 ps to a
       partition pin)
     - 23

The alignment allowance covers the difference between the partition's mean
clock arrival and the top's. The partition's registers lie 254 to 300 ps
after its clock pin (mean 286 ps), and the top reaches the partition pins
at 465 to 483 ps against a mean of 746 ps at its own registers, so the
partition's registers sit 5 to 24 ps after the top's mean. Sign-off holds
registers on port paths within 30 ps of the mean at each level, which is the
allowance kept. The tree parts the die's halves near its root, so a port
path shares little of its clock path with the mean-arrival reference, and
the 5% derates on the top's share cost a further 23 ps.

Partition budgets
-----------------

A partition budget is the top's budget, or the top's own register path,
plus the top's buffer and wire, the clock alignment of 30 ps and 23 ps of
OCV. Only the phy budgets follow that sum in the constraints (and the flow
repairs ``txl_valid`` and ``txl_first`` to 515 ps). The others were set
before the OCV term was counted and stand 23 ps looser than the sum; the
top's own timing and the flat timing, which see the real clock arrivals and
derates, hold those interfaces. A partition flow that repaired every
interface to the derived figures was tried: the top's timing improved
(final stage +21.0 ps at SS against -7.3), but its routed top broke the slew
limit at 26 pins at sign-off, so the release keeps the earlier constraints
and the derived ones stay open (run record "Closure of the top's last
misses").

.. list-table::
   :header-rows: 1

   * - ports
     - reaches, at the top
     - top's budget
     - top's own delay
     - derived
     - constrained (input, output)
   * - ``phy_*``
     - strip buffer under the pin, then the die edge
     - 311
     - 29 + 30 + 23
     - 393
     - 393, 393
   * - ``txl_*``
     - top port across the north channel
     - 400
     - 40 + 5 + 30 + 23
     - 498
     - 475, 475
   * - ``rdret_*``
     - neighbour's register, or a top port, across a 10 um channel
     - 445
     - 40 + 5 + 30 + 23
     - 543
     - 520, 520
   * - ``dlv_grant``
     - switch owner register
     -
     - 96 + 110 + 30 + 23
     - 259
     - 240
   * - ``dlv_*`` outputs
     - switch output register through the select tree
     -
     - 110 + 230 + 30 + 30 + 23
     - 423
     - 400
   * - ``rst_n``, ``cfg_*``, ``mbist_cmd_*``
     - pair register of the row pipeline or reset pipeline
     -
     - 96 + 110 + 30 + 23
     - 259
     - 240
   * - ``evt_*``, ``status_*``, ``mbist_fail``
     - pair register of the row pipeline
     -
     - 110 + 30 + 30 + 23
     - 193
     - 170
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - top port, distributed along the row
     - 200
     - 40 + 200 + 30 + 23
     - 493
     - 470
   * - ``scan_in``, ``scan_out`` at speed
     - top port, distributed along the row
     - 200
     - 40 + 200 + 30 + 23
     - 493
     - 470, 470
   * - ``scan_in``, ``scan_out`` in shift
     - top port, distributed along the row
     - 4000
     - 40 + 200 + 30 + 23
     - 4293
     - 4270, 4270

The phy pins are driven by the strip's BUFx2, and their minimum delays are 0
like every other pin's. The partition's flow repairs every input's hold 35
ps early; the phy pins took 65 ps while the top could not repair the abutted
nets, and take 35 ps since the strip holds buffers where the top repairs
hold. That took 3,508 cells out of each partition (43,316 to 39,808 placed)
and added 337 hold cells in the strip.

The ``dlv_valid`` and ``dlv_stack`` outputs set the switch's select, which
fans out to 1,024 multiplexers. The other delivery outputs share the budget
of that path. The register-fed budgets of 236 ps are rounded up to 240 ps.

The read-return budgets are consistent between neighbours. A partition must
drive ``rdret_out`` by 888.888 - 27 - 520 = 342 ps after its clock, the bit
reaches the next partition 5 ps later, and that partition allows it until 520
ps. The 173 ps between the two are left for skew between the partitions.

Other top ports
---------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (ps)
     - reason
   * - ``clk_axi_en``, ``rst_n``
     - ``clk``
     - 400
     - driven by registers of the die's clock controller, like the
       transmit-layer ports on the same edge
   * - ``axi_rst_n``
     - ``clk_axi``
     - 960 (480 in capture)
     - comes with the AXI master's signals
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - ``clk``
     - 200
     - static within a pattern or a march, so the budget only needs to let
       the flow time them and repair hold
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 4000 in shift, 200 otherwise
     - tester pins at 40% of the 10 ns shift cycle

In capture ``clk_axi`` runs at the ``clk`` rate, and the ``s_axi_*`` ports
keep the 54% of the cycle that 960 ps is of 1777.776 ps, which gives 480 ps.

Drivers and loads
-----------------

Every input, the clock included, is driven by a BUFx4 kit cell, and every
output drives 4 fF, which is a partition pin and about 12 um of wire.
