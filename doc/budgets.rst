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

Hold at the partition's inputs
------------------------------

Every minimum delay is 0 in the sign-off constraints. A port budget counts
from the level's reference register, the register whose clock arrival is
nearest the level's mean at every corner. A port path's hold check takes the
early derate on the launching clock path and the late derate on the
capturing one, each over the part that the two do not share, and a port path
shares no clock path with its reference. Alone, the partition pays
:math:`0.10\,t_{part}` on its own tree, where :math:`t_{part}` is its
port registers' insertion from the pin. In the die the top's reference
register, aligned with the partition's port registers, also reaches them
through the top's share of the tree, so the input pays
:math:`0.10\,(t_{pin} + t_{part})`. The flow therefore repairs each input's
hold as if the input came early by

.. math::

   m = 0.10\,t_{pin} + w_{FF} - d_{min}

with :math:`t_{pin}` the arrival at the partition's clock pin at FF without
derate, :math:`w_{FF}` the alignment window at FF between the top's
registers and the partitions' port registers, and :math:`d_{min}` the
early delay at FF of the top's cell ahead of the pin. The rule of release
1.3 took 5% on one side only.

On the LVT trunk (run record "Clock correlation and alignment") the pins
arrive at 238 to 254 ps at FF with the early derate, 250 to 267 ps without
it, the flat check reads the pairs 0.2 to 5.4 ps apart from their partitions
at FF, and the window is 10 ps, so :math:`m = 26.7 + 10 - 12 = 24.7` ps. It
agrees with sign-off's hold at the top on that layout: with 31 ps the worst
input (``phy2_rx_data[381]`` into link 2) kept 6.3 ps, a need of 24.7 ps.

.. list-table::
   :header-rows: 1

   * - inputs
     - cell ahead of the pin at the top
     - least delay at FF (ps)
     - margin (ps)
     - repaired as early as (ps)
   * - ``phy_rx_*``, ``phy_link_up``
     - strip buffer (BUFx2)
     - 12
     - 24.7
     - 25
   * - ``txl_*``, ``test_mode``, ``scan_en``, ``mbist_mode``, ``scan_in``
     - port buffer (BUFx2)
     - 12
     - 24.7
     - 25
   * - ``rdret_in``
     - port buffer at link 0, the neighbour's register elsewhere
     - 12
     - 24.7
     - 25
   * - ``dlv_grant``, ``rst_n``, ``cfg_*``, ``mbist_cmd_*``
     - top register under the same tap (clock to output)
     - 32
     - below 0
     - 0

The register-fed inputs share their clock with the launching register up to
the tap, so the common-path credit takes most of the derate away (31.8 ps of
hold on ``dlv_data`` with a credit of 28.9 ps, flat at FF). Release 1.3 used
31 ps from an offset of 30 ps measured at the west taps, and the one-sided
rule with the window had given 11 ps. The flow keeps its 8 ps repair margin
on top, because the partition's hold read 4 to 6 ps worse in the die than
alone; it goes once a flat run of both levels at FF passes without it. The
partition's hold repair uses the kit's delay cells too, as the top's does.

At the top the ``fab*`` outputs and the strip's ``phy*_tx_*`` outputs keep
the specification's minimum of 0. The top sees both clock paths of those
ports (its own registers, and the partitions' through their timing views),
so no die-level term adds to them, and the top's flow repairs them to 0 with
its own margins (5 ps at global route, 3 ps after routing, none in the ECO
on sign-off's parasitics). The shorter tree lowers what they need: each such
path pays 5% of its register's clock latency, about 18 ps at FF on the
trunk against 23 ps on release 1.2's tree.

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
     - 960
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

In shift ``clk_axi`` runs at the ``clk`` rate, as ``scan_en`` holds the
register block's gate open. In capture the gate follows ``clk_axi_en`` as in
functional use, so ``clk_axi`` has the edges 1, 2 and 5 of ``clk`` in func,
mbist and capture, high for one ``clk`` phase in each of its periods.

Drivers and loads
-----------------

Every input, the clock included, is driven by a BUFx4 kit cell, and every
output drives 4 fF, which is a partition pin and about 12 um of wire.
