Runs
====

One row for each run that decided something. Slacks are at SS for setup
and at FF for hold unless stated. The records beside this table give the
paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - router DRC
     - cell area
   * - 01
     - d2d_link
     - synthesis, CRC as chains
     - -7.9 ns
     -
     -
     -
     -
     - 34,000 cells
   * - 01
     - d2d_link
     - synthesis
     - -50.7 ps (estimate)
     - -954 ps
     -
     -
     -
     - 27,635 cells
   * - 02
     - d2d_link
     - placement, 123.12 um high
     - +38.4 ps
     - 0
     - -9.0 ps (ideal clocks)
     -
     -
     - 4,914 um2
   * - 02
     - d2d_link
     - placement, 133.92 um high
     - +35.8 ps
     - 0
     - -43.4 ps (ideal clocks)
     -
     -
     - 4,971 um2
   * - 03
     - d2d_top
     - placement
     - -140.6 ps
     - -554 ps
     - -6.6 ps (ideal clocks)
     -
     -
     - 30,217 cells
   * - 03
     - d2d_top
     - placement, test pins and row registers fixed
     - +49.2 ps
     - 0
     - -8.5 ps (ideal clocks)
     -
     -
     - 4,131 um2
   * - 05
     - d2d_link
     - final, extracted
     - +16.7 ps
     - 0
     - +8.7 ps
     - 0
     - 0
     - 5,742 um2
   * - 05
     - d2d_link
     - sign-off timing subset
     - +27.0 ps
     - 0
     - +8.2 ps
     -
     -
     -
   * - 05
     - d2d_top
     - global route
     - -85.9 ps
     -
     - -22.4 ps
     - 1 track
     -
     -
   * - 06
     - d2d_link
     - whole sign-off, ports buffered, M5 widened
     - +14.2 ps
     - 0
     - +8.2 ps
     - 0
     - 0
     - 5,816 um2
   * - 07
     - d2d_link
     - whole sign-off, SIGNOFF PASS
     - +14.2 ps
     - 0
     - +8.2 ps
     - 0
     - 0
     - 5,816 um2
   * - 08
     - d2d_top
     - global route, band and strip closed
     - +19.3 ps
     - 0
     - -0.5 ps
     - 1 edge
     - 130 to 150 (stopped)
     -
   * - 11
     - d2d_link
     - whole sign-off, phy hold margin (record figures moved)
     - +16.7 ps
     - 0
     - +5.0 ps
     - 0
     - 0
     - 6,055 um2
   * - 11
     - d2d_top
     - detailed route, switch over the even link, hold at route
     - -6.6 ps (sign-off)
     - -6.6 ps
     - met
     - 0
     - 19
     -
   * - 11
     - d2d_top
     - detailed route, grid halo 0.4 um
     - -6.3 ps (flow)
     - -14.1 ps
     - +10.9 ps (flow)
     - 0
     - 0
     -
   * - 12
     - d2d_link
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +15.8 ps
     - 0
     - +10.3 ps
     - 0
     - 0
     - 6,113 um2
   * - 12
     - d2d_top
     - whole sign-off from a clean checkout, SIGNOFF FAIL
     - -20.5 ps
     - -98.9 ps
     - +12.8 ps
     - 0
     - 0
     - 5,082 um2
   * - 13
     - d2d_top
     - strip and grid, sign-off checks on the ECO stage, new partition
     - +7.4 ps
     - 0
     - +6.0 ps
     - 0
     - 25
     - 5,583 um2
   * - 13
     - d2d_link
     - release run of 25839f3, SIGNOFF FAIL on the record row only; --release after the row: SIGNOFF PASS
     - +11.0 ps
     - 0
     - +9.0 ps
     - 0
     - 0
     - 5,823 um2
   * - 13
     - d2d_top
     - release run of 25839f3 (deck: 217 markers inside two partitions)
     - -19.8 ps
     - -99.4 ps
     - +10.0 ps
     - 0
     - 0
     - 6,142 um2
   * - 14
     - d2d_link
     - release run of f2a41a4 under --release, SIGNOFF PASS
     - +39.9 ps
     - 0
     - +10.2 ps
     - 0
     - 0
     - 5,686 um2
   * - 14
     - d2d_top
     - release run of c9109d6 (derived budgets), stopped after electrical failed on 26 slew pins
     - 
     - 
     - 
     - 0
     - 0
     - 
   * - 14
     - d2d_top
     - release run of f2a41a4 under --record, SIGNOFF PASS
     - +6.4 ps
     - 0
     - +0.7 ps
     - 0
     - 0
     - 5,827 um2
   * - 15
     - d2d_link
     - release run of fb2131e under --release, SIGNOFF PASS
     - +28.3 ps
     - 0
     - +9.5 ps
     - 0
     - 0
     - 5,788 um2
   * - 15
     - d2d_top
     - release run of fb2131e under --release, SIGNOFF PASS
     - +2.5 ps
     - 0
     - +0.7 ps
     - 0
     - 0
     - 5,849 um2
   * - 16
     - d2d_top
     - trunk with an 11 ps partition input margin, ECO on sign-off's parasitics
     - -24.4 ps (flow)
     - -484.2 ps
     - +12.3 ps (flow)
     -
     - 0
     - 6,521 um2 (23,007 hold and delay cells)
   * - 16
     - d2d_link
     - release run of d2972d6, plain, SIGNOFF OPEN (goals)
     - +4.1 ps
     - 0
     - +9.0 ps
     - 1 track at global route
     - 0
     - 5,416 um2
   * - 16
     - d2d_top
     - release run of d2972d6 under --record, SIGNOFF FAIL (slack, electrical)
     - -12.8 ps
     - -444.2 ps
     - +5.3 ps
     - 1 track at global route
     - 0
     - 6,027 um2 (13,233 hold and delay cells)
   * - 17
     - d2d_top
     - run 2 (LVT clock buffers) to the ECO, sign-off slack and electrical
     - +12.3 ps
     - 0
     - +6.3 ps
     -
     -
     - 5,895 um2 (10,069 hold and delay cells)
   * - 17
     - d2d_link
     - run 4 (25 ps input margin), sign-off slack and electrical
     - +14.3 ps
     - 0
     - +9.4 ps
     -
     -
     - 5,348 um2 (3,434 hold and delay cells)
   * - 17
     - d2d_top
     - run 4 (SLVT trunk) to the ECO, sign-off slack and electrical; flat fails pair 1 alignment at SS
     - +24.1 ps
     - 0
     - +3.6 ps
     -
     -
     - 5,904 um2 (10,870 hold and delay cells)
   * - 18
     - d2d_top
     - 83e9865 to the ECO: stopped on two pins at 324 ps
     - +1.6 ps (flow, before the ECO)
     - 0
     - +3.2 ps (flow)
     -
     - 0
     -
   * - 18
     - d2d_top
     - a5d4600 to sign-off: routing fails, 16 end-of-line markers at ``scan_out[7]``
     - +13.5 ps
     - 0
     - +7.4 ps
     -
     - 0 (flow's router)
     - 5,793 um2
   * - 18
     - d2d_top
     - f1dd3dd to sign-off: slack fails, one scan path at -6.1 ps hold at FF
     - +12.4 ps
     - 0
     - -6.1 ps
     -
     - 0 (flow's router)
     - 5,696 um2 (8,808 hold and delay cells)
   * - 18
     - d2d_link
     - release 1.4, sign-off under ``--release``: SIGNOFF PASS
     - +40.8 ps
     - 0
     - +8.5 ps
     -
     - 0
     - 5,359 um2 (2,666 hold and delay cells)
   * - 18
     - d2d_top
     - release 1.4 (2865809), whole sign-off under ``--record``: SIGNOFF OPEN, goals open on the cell area (pending)
     - +6.6 ps
     - 0
     - +14.2 ps
     -
     - 0
     - 5,858 um2 (11,759 hold and delay cells)
