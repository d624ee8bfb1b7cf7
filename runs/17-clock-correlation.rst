Clock correlation and alignment
===============================

Release 1.3 was not signed off: the top missed setup by 12.8 ps on
``txl1_first`` and broke the slew limit on two pins that its ECO had
rebuffered, and the flat check failed the alignment of every tap at FF.
This record covers the correlation of the flow's extraction with sign-off's
parasitics, the trunk and clock buffers that followed from it, the
alignment in the die at both corners, the port hold margin, the ECO's
design rules and the flat check's free group. Layouts were built with 8
threads; "sign-off" figures come from ``signoff run --only`` on the layout
named, "flat" figures from ``scripts/flat_timing.py`` on sign-off's
parasitics of both levels.

Correlation
-----------

``make d2d_top-correlation`` times one routed top three ways in one session
(the flow's extraction, sign-off's parasitics, and the flow's extraction
with the kit's via resistances set on the cut layers) and compares
resistance and capacitance per net class; ``scripts/trunk_wires.py`` reads
each trunk net's routed length, width and vias from the DEF. On the
release-1.3 layout the flow read every tap 30 to 63 ps earlier at SS than
sign-off, and the west taps up to 69 ps earlier at FF:

.. code-block:: text

   point            sign-off SS  flow   sign-off FF  flow
   clock_trunk_west_1     184.8  -9.5        103.8  -18.9
   clock_trunk_west_2     301.7 -28.8        175.6  -40.7
   clock_tap_1_1          432.9 -63.3        255.0  -68.9
   u_link2/clk            462.8 -67.5        280.5  -72.5
   pair1 registers        702.5 -69.5        393.2  -73.6

   net                     width   length   wire ohm (tabled / drawn)  vias   flow R, C     sign-off R, C
   clock_trunk_west_1_out  0.16 um  199 um      2,425 / 486              200    686, 47.3 fF  2,648, 29.0 fF
   clock_trunk_west_2_out  0.16 um  400 um      4,887 / 995              592  1,587, 101 fF   5,562, 58.0 fF
   clock_tap_0_1_out       default  212 um      2,692 / 2,692            259  2,948, 35.0 fF  2,959, 35.4 fF

The trunk was routed as drawn, at 0.16 um on M6 with single vias. The
flow's extraction scales a wire's resistance with its width; sign-off's
takes the resistance per um from its rules, which tabulate one width a
layer (11.88 ohm/um on M6), so a 0.16 um wire reads the default width's
resistance, and less capacitance than the flow reads. The 3.4 kohm of a 187
um stage was that: 2.4 kohm of wire at the tabled width and 0.2 kohm of
vias. Both extractions count the kit's via resistance (setting it on the cut
layers changed no figure of the flow), and default-width nets agree within
1 to 2% in resistance. A wider trunk therefore buys nothing at sign-off, and
the trunk went back to the default width with twice the spacing.

On the default-width trunk the trunk and tap nets agree within 1% in
resistance; the flow reads the trunk nets 3 to 11% lower in capacitance and
the leaf nets 13% higher, and the taps come 9 to 15 ps earlier in the flow
than at sign-off, the partition pins 14 to 18 ps and the pairs' registers
15 to 18 ps (run 2 below). The gap is the same on both sides of each tap,
so the alignment that the flow sees is within 2 ps of sign-off's; the last
fit of the chains and the ECO's hold repair run on sign-off's parasitics,
so they see no gap. The absolute gap of the flow's own extraction stays
above the 5 ps aimed at and is listed open.

Trunk and clock buffers
-----------------------

Run 1 kept RVT buffers with stages of 100 um: a stage took about 60 ps at
SS, the taps 424 to 435 ps in the flow's extraction, no faster than three
stages of 187 um, since a BUFx24 takes 35 to 45 ps at SS of its own.
The cells carry most of the clock's delay, so run 2 moved every clock
buffer at both levels to LVT: the taps came 80 ps earlier, and the
partition's port registers sit 175 ps after an ideal pin at SS against 221
ps. Run 3 moved the trunk's repeaters to SLVT, a further 38 to 43 ps.

.. list-table:: register mean at SS on sign-off's parasitics (target 560 ps)
   :header-rows: 1

   * - attempt
     - trunk
     - taps at SS
     - pairs' registers at SS
   * - release 1.3
     - 0.16 um, 187 um stages, RVT
     - 406 to 433 ps
     - 672 to 703 ps
   * - run 1
     - default width, 100 um stages, RVT
     - 440 to 444 ps (final stage)
     - 753 to 781 ps (final stage)
   * - run 2
     - as run 1, LVT clock buffers at both levels
     - 358 to 363 ps
     - 594 to 605 ps
   * - run 4
     - as run 2, SLVT trunk repeaters, partition margin 25 ps
     - 310 to 314 ps
     - 536 to 559 ps (middle group 558 ps)

.. image:: img/d2d_top_clock_run4.png
   :width: 100%
   :alt: clock nets of the top, run 4

The top's clock nets on run 4: the trunk along the north channel, each
branch's runs of repeaters, the middle group's chain beside the root with
its buffers 100 um apart, and the leaf trees.

Alignment in the die
--------------------

The partition's port registers sit later behind a pin driven through a
tap's net than behind an ideal pin: on the release-1.3 partition they
moved from 220 ps at a transition of 0 to 253 ps at 100 ps and 263 ps at
140 ps (SS), and the die's pins saw 99 to 138 ps. ``flow/d2d_link/insertion.tcl``
now tables the port registers' mean against the pin's transition at SS and
FF, and the chains aim at each pin's arrival plus the insertion at its own
transition. The ECO fits each chain again on sign-off's parasitics, as it
stands or one buffer shorter with every size of its last two buffers, and
weighs SS and FF together; the last buffer alone could not reach both
corners (pair 1 came +29.4 ps at SS, +6.4 ps at FF with three buffers, and
+6.0 / -12.9 ps with two). The middle group has its own branch from the root
and is fitted against the pairs.

.. list-table:: top registers against their partitions' port registers, flat (window 20 ps SS, 10 ps FF)
   :header-rows: 1

   * - pair
     - release 1.3, SS / FF
     - run 2, SS / FF
     - run 4, SS / FF
   * - 0
     - -14.6 / -16.2 ps
     - +13.5 / +3.5 ps
     - +11.4 / -2.0 ps
   * - 1
     - -13.6 / -17.5 ps
     - +8.4 / -5.4 ps
     - +22.6 / +8.1 ps (fails at SS)
   * - 2
     - -32.4 / -26.1 ps
     - +16.9 / -0.2 ps
     - +12.5 / +0.4 ps
   * - 3
     - -5.7 / -14.3 ps
     - +13.9 / +0.7 ps
     - +12.7 / +1.5 ps

The ECO's fit read pair 1 at +12.5 ps at SS on run 4 and the flat check
+22.6 ps. The table is not the cause: read at each pin's transition on the
final layout (69 to 96 ps at SS) it puts every pair's port registers within
0.5 ps of the flat die (pair 1 at 536.4 ps against 535.9 ps), and taken on
sign-off's parasitics of the partition it reads within 1 ps of the flow's
extraction. The fit is made on sign-off's parasitics of the layout before
the ECO, and the ECO then reroutes the leaf net of every chain that lost a
buffer from a driver 40 um away; pair 1's registers came 10 ps later on the
final layout than the fit had them. The fit is next to be checked again on
the routed result. Run 4 fails the flat check on that one figure.

Port hold
---------

The flat check now reports the worst hold path at FF of each interface,
with its common-path credit, and the reference register of the port
budgets. On the flat die the reference of ``clk`` is a partition register,
since the flat constraints see every register; at the top's own sign-off
it is a top register. Port paths get no common-path credit; the
register-fed delivery paths get about 29 ps.

.. list-table:: worst hold at FF by interface, flat, func (common-path credit in brackets)
   :header-rows: 1

   * - interface
     - release 1.3
     - run 2 (31 ps margin)
     - run 4 (25 ps margin)
   * - ``txl*`` into the partitions
     - +25.4 ps
     - +12.0 ps
     - +20.4 ps
   * - ``phy*_rx`` through the strip
     - +24.1 ps
     - +9.8 ps
     - +13.7 ps
   * - ``rdret*``
     - +36.7 ps
     - +23.5 ps
     - +17.6 ps
   * - ``dlv_data`` into the switch
     - +46.8 ps (31.3)
     - +31.8 ps (28.9)
     - +31.1 ps (26.6)
   * - switch registers to ``fab*``
     - +17.5 ps
     - +34.3 ps
     - +40.9 ps
   * - ``phy*_tx`` through the strip
     - +49.4 ps
     - +52.4 ps
     - +61.9 ps

On run 4 the flat reference of ``clk`` is ``u_link4/u_tx_ingress.in_data[481]``
at SS and ``u_link4/u_rx_beat.first_data[185]`` at FF. The top's own
sign-off read hold at FF +6.3 ps on run 2 and +3.6 ps on run 4.

The margin of the partition's inputs is derived in the budgets document
("Hold at the partition's inputs") from both clock paths' derates over the
top's share of the tree, the alignment window and the cell ahead of the
pin: 25 ps on the LVT trunk, against 31 ps in release 1.3, and it agrees
with the top's sign-off hold on run 2, where the worst input kept 6.3 ps
over a need of 24.7 ps. No port register is skewed.

.. list-table:: hold and delay cells by interface (``scripts/hold_chains.py``)
   :header-rows: 1

   * - level, interface
     - release 1.3
     - run 2 (31 ps)
     - run 4 (25 ps)
   * - partition, ``txl_data`` to registers
     - 2,426 (counted from the input logic)
     - 873
     - 93
   * - partition, ``phy_rx_data`` to registers
     - 97
     - 667
     - 268
   * - partition, ``rdret_in`` to registers
     - 604
     - 320
     - 205
   * - partition, other logic to registers
     - 
     - 621
     - 2,087
   * - partition, all
     - 4,085 of 36,434 placed
     - 3,260 of 35,468
     - 3,434 of 35,817
   * - top, switch registers to ``fab*`` ports
     - 7,893
     - 5,403
     - 5,948
   * - top, ``phy_tx_data`` to the strip
     - 0 (and 1,730 from the ECO at the strip ahead of ``phy_rx_data``)
     - 4,145
     - 3,989
   * - top, ``dlv_data`` into the switch
     - 1,190
     - 52
     - 139
   * - top, all
     - 13,233 of 53,741
     - 10,069 of 48,878
     - 10,870 of 49,603

The counts by pair were not made. The partitions' ``phy_tx_data`` outputs
took about 4,000 hold cells at the strip once the pairs' registers came a
few ps late of their partitions (release 1.3 had them 14 to 26 ps early at
FF and none there): the strip's outputs are held against the top's
reference register, so a later top moves their hold the wrong way.

ECO
---

The ECO on sign-off's parasitics called the design repair for slew. On the
top it also buffered 2,964 nets into and over the partitions for sharper
edges, which no limit asks for, and its 3,017 buffers left 2,129 router
markers. The ECO now sizes up drivers of pins within 10% of the slew limit
on estimated wires, then counts the limits on the flow's extraction of the
routed result, puts a buffer halfway between the driver and its failing
loads (a buffer beside the loads only moved the slew to its own input, and
sizing on routed wires rerouted one net from 105 um to 136 um, at 398 ps),
routes again up to three times, and stops the stage on any pin left over a
limit (``check_design_rules``; ``tests/cases/design_rules`` fails it on a
fanout tree under tight limits). An experiment with the SLVT trunk at 6
threads stopped on 31 to 39 pins at 340 to 410 ps in the north channel with
one routed pass and the buffer placed from the driver's cell, which for a
partition is its middle; it was not run again. On runs 3 and 4, with three
passes and the buffer placed from the driver's pin, the stage buffered 2
and 7 nets and met every limit.

Free group beside the register block's gate
-------------------------------------------

The flat check traces the gate's clock back through the clock buffers that
drive only the next stage to the first net with other clock sinks, and
takes the free group there. On the release-1.3 layouts it found 1,216 free
registers (mean 710.4 ps SS, 463.3 ps FF) against 516 gated ones (731.1,
476.0), +20.7 / +12.7 ps apart, with hold from ``clk`` to ``clk_axi`` at
+48.8 / +9.6 ps and back at +62.8 / +18.8 ps. A case whose chain hangs on a
net with no other sink fails.

.. list-table:: ``clk`` and ``clk_axi`` beside the register block's gate, flat, func (capture and shift read the same)
   :header-rows: 1

   * - figure
     - release 1.3, SS / FF
     - run 2, SS / FF
     - run 4, SS / FF
   * - gated minus free mean
     - +20.7 / +12.7 ps
     - +2.6 / +3.0 ps
     - +4.2 / +2.3 ps
   * - hold ``clk`` to ``clk_axi``
     - +48.8 / +9.6 ps
     - +29.8 / +7.6 ps
     - +52.8 / +18.4 ps
   * - hold ``clk_axi`` to ``clk``
     - +62.8 / +18.8 ps
     - +57.3 / +23.4 ps
     - +63.2 / +20.8 ps

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.3 (d2972d6)
     - run 2 (LVT, 31 ps)
     - run 4 (d81a485)
   * - top setup at SS, sign-off
     - +10 ps
     - -12.8 ps
     - +12.3 ps
     - +24.1 ps
   * - top hold at FF, sign-off
     - 0 ps
     - +5.3 ps
     - +6.3 ps
     - +3.6 ps
   * - top electrical, sign-off
     - every pin
     - 2 pins at 0.342 ns
     - 25 of 25
     - 25 of 25
   * - partition setup at SS, sign-off
     - +28 ps
     - +4.1 ps
     - 
     - +14.3 ps
   * - partition hold at FF, sign-off
     - 0 ps
     - +9.0 ps
     - 
     - +9.4 ps
   * - top register mean at SS, sign-off's parasitics
     - 560 ps, aligned
     - 672 to 703 ps
     - 594 to 605 ps
     - 536 to 559 ps (pair 1 22.6 ps late of its partitions)
   * - partition cell area (flow)
     - 5,400 um2
     - 5,415.9 um2
     - 5,347.4 um2
     - 5,348.4 um2
   * - top cell area (flow)
     - 5,650 um2
     - 6,026.6 um2
     - 5,895.0 um2
     - 5,903.5 um2
   * - partition hold and delay cells
     - 3,000
     - 4,085
     - 3,260
     - 3,434
   * - top hold and delay cells
     - 8,000
     - 13,233
     - 10,069
     - 10,870
   * - placed cells, die
     - 335,000
     - 345,213
     - 332,622
     - 336,139
   * - power at TT, partition and die
     - 62.0 and 530 mW
     - 61.27 and 527.87 mW
     - not measured
     - not measured

Run 5 rebuilt both levels from synthesis with the tool-neutral names of
the layout tool's commands and the insertion table on sign-off's parasitics
of the partition: its partition and top came out the same as run 4's, DEF
and netlist byte for byte, so run 4's figures stand for that commit.
``signoff run --only clocks`` on run 5's top passed 32 of 32 items in 3,870
s.

Run 3 was run 4 without the middle group's wider chain: top sign-off setup
+16.2 ps and hold +9.0 ps, partition as run 4.

Targets missed in three attempts (release 1.3, run 2, run 4) stand in
``signoff/pending``: the partition's setup and hold and delay cells, the
top's hold and delay cells and cell area, and the die's placed cells. What
limits the top's cells is the hold of its output ports (``fab*`` and the
strip's ``phy*_tx_*``), which share no clock path with the reference
register and pay both derates on a clock latency of about 330 ps at FF.

Not done or not met
-------------------

- No whole sign-off run was made on these layouts: beyond parasitics,
  slack, electrical and clocks, the checks (power, IR, DRC, LVS and the
  rest) are unmeasured on them, and power is unmeasured with the LVT clock
  buffers.
- The flat check fails on run 4 at pair 1, +22.6 ps at SS against its 20
  ps window; the insertion table is to be taken on sign-off's parasitics of
  the partition.
- The flow's own extraction reads the taps 9 to 12 ps and the pairs'
  registers 12 to 15 ps earlier than sign-off at SS, over the 5 ps aimed at;
  the chains' last fit and the ECO's hold repair use sign-off's parasitics.
  The cause of the gap (the flow reads default-width trunk nets 3 to 11%
  lower in capacitance and leaf nets 13% higher) was not traced further.
- The 25 ps input margin gave 174 more hold and delay cells at the
  partition than 31 ps; the cells moved from the ports to after the input
  logic, for no cause yet found.
- The ECO's routed slew pass was not run again on the experiment that it
  stopped (31 to 39 pins); runs 3 and 4 passed with it.
- Hold and delay cells were not counted by pair.
