Top detailed route
==================

The recorded -85.9 ps of the first top route was ordinary path slack, not
clock balance. At SS the partitions' clock pins are reached at 434 to 441
ps and their own trees add 251 to 311 ps, so their registers see the clock
at 690 to 750 ps against 706 to 717 ps for the top's own. The earlier figure
of 583 ps already held the partition's insertion delay and had been counted
twice. The top's tree is 14 levels and about 700 ps deep, so paths that part
at the root lose about 70 ps to the 5% derates:

::

    -27  gen_pair[1] fab_data -> fab3_data port   launch 694, required 626
    -21  u_middle_outbound -> gen_row[0] pair register   launch 715, capture 601
     -4  phy1_link_up -> u_link1   partition pin 362

Global route had hidden a shortage of tracks. It reported one overflowed
edge, but it was sending wires along the open strip over the partitions'
south edge and through their north bands, where the top's M6 straps took
about a fifth of the 314 tracks. Detailed route then stalled at 16,080
markers, 2,491 of them at y below 3 um and 7,359 in the north bands. The
top's straps now stay out of the bands and the strip is closed to routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - overflow
     - markers
   * - clock tree
     - +25.3 ps
     - +2.0 ps
     -
     -
   * - global route, after repair
     - +19.3 ps
     - -0.5 ps
     - 1 edge, 143%, at the mouth of pair 1
     -
   * - detailed route
     -
     -
     -
     - 21,041, then 130 to 150 same-net spacing markers at the mouth of
       pair 1, stopped

Tried and dropped: a clock trunk of the project's own along the north
channel (744 ps of latency, -66 ps after repair), routability-driven
placement (-87 ps), blocking cells from the side channels and blocking
M2 to M4 over the partitions (both failed global route).

The hold window on the abutted PHY pins is closed at FF whatever the top's
clock does: ``u_link*`` to ``phy*_tx_data`` holds at -13 to -16 ps, and a
buffer ahead of each partition clock pin moved the miss to ``phy*_rx`` at
-4.4 ps. The two slacks sum to about -0.5 ps, so the fix belongs in the
partition's PHY paths or their budgets, not in the top.

Second attempt
--------------

The remaining markers were traced. Of 141 in the best run, 49 sit at the
mouth of pair 1, just inside ``u_link3`` on the lowest rows of its north
band (x 574.6 to 576.8 um, y 112.9 to 116.3 um), where the band's M6
obstruction ends. Of the 187 nets on M6 there, 91 run from pair 1's switch
cells in the side channel and 44 from north-channel cells west of x 568 to
``u_link3``'s ``dlv_data[110..240]`` pins at x 584 to 600: link 3's
delivery traffic turns into the band at its floor. About 73 markers lie on
the partitions' ``rdret`` pins, in the 0.5 um M6 strip of the abstract that
covers them, at the same heights in every partition, and about 19 follow
narrow gaps in the abstract's lower-metal obstructions.

.. list-table::
   :header-rows: 1

   * - change, judged at global route
     - tightest edge
     - overflowed edges
     - setup SS / hold FF after repair
     - hold buffers at clock tree
   * - none (rerun)
     - 137% at the mouth
     - 0
     - +25.5 / -2.7 ps
     - 5,770
   * - soft blockage at the top of the pair side channels
     - 138% at the mouth
     - 2
     - -11.2 / +1.0 ps
     - 8,219
   * - hard blockage below the band, every pair
     - 156% at x 1004
     - 21, route failed
     -
     - 3,272
   * - hard blockage below the band, pair 1 only
     - 138% at the mouth
     - 0
     - +28.9 / -2.0 ps
     - 4,633

No placement change took the tightest edge below about 137%; it stays at
the mouth or moves to the same spot at pair 2. The larger factor is hold
repair: from one placement to the next the tree put the top's registers at
a mean of 671 to 781 ps, and repair added 897 to 8,219 buffers, almost all
in the north channel over the pair middles. The last detailed route began
at 105,686 markers and was stopped at about 2,500 after 19 minutes. All
these changes were taken back.

Next: fix the top's clock arrival so hold repair stays near 900 buffers,
move link 3's and link 4's delivery logic east of the channel mouth, and
clear the ``rdret`` pin strips and obstruction gaps in the partition's
abstract.
