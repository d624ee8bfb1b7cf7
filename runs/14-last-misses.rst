Closure of the top's last misses
================================

The release run of 25839f3 failed the top on three classes: setup at SS on
``txl_valid`` and ``txl_first`` (-19.8 ps, 13 endpoints) with the partition
view's minimum period of 889.7 ps against the 888.9 ps clock, 217 DRC
markers (M4.W.3 177, M4.S.2 40) inside link 4 and link 5, and a stale pending
row. This record covers the cause of each, the fixes, and the whole run from
a clean checkout that followed. Layouts were built with 8 threads unless
stated; sign-off runs limited to some checks had folders of their own.

DRC markers inside the partitions
---------------------------------

Every marker lay 108.04 um from a partition's west edge, between 86 and 103
um up. The top's deck draws 480 of its 2,400 windows, which met the place in
link 4 and link 5 only; the partition's own run (51 of 252 windows) never
met it. In the partition's GDS, at (108.044, 102.43):

.. code-block:: text

   M5 strap           107.952 .. 108.264  (0.312 wide)
   grid via M4 shape  108.048 .. 108.264 x 102.384 .. 102.480  (0.096 high)
   router wire on M4  107.856 .. 108.024 x 102.432 .. 102.456  (to a signal pin)

Macro 1 stood at x 108.000, so the M5 strap covered the west end of its M4
supply pins (0.048 to 16.672 um in the macro, 0.096 um high) only in part.
There the grid drew a via of three cuts whose M4 shape took the pin's full
height, 0.096 um, an even multiple of M4's 0.024 um width (M4.W.3), 0.024 um
from the router's wire to the neighbouring signal pin (M4.S.2). Over the
rest of each pin the vias are five cuts with an M4 shape 0.024 um high. The
110 such vias all stood at x 108.156.

Fix (79ef9ca): each macro steps west, on the 0.432 um step of sites and M5
tracks, until both ends of its supply pins lie 0.05 um or more clear of the
straps; the macros now stand at 73.872, 106.272, 125.712 and 158.112 um.
The flow's new check of the grid's vias fails on any via whose shape across
a layer is an even multiple of that layer's width: it names the 110 vias of
the release layout and finds none of 63,830 now. The top's ``drc`` result is
in "Release run" below.

Transmit-layer inputs
---------------------

At the top, ``txl4_valid`` arrived at ``u_link4/txl_valid`` at 1,152.1 ps
and the partition's setup arc asked for it by 1,132.3 ps. Inside the
partition the input passed 12 to 14 levels: accept, flit start, the
boundary choice of the retry controller (NAK, replay or ACK flit), the
replay fetch, the retry buffer address and ``start_allowed`` into
``ready_q``. Registering the input would change the interface (plan, "Port
inputs registered at their pins"). Instead ``link_retry_choice`` computes
the choice for each value of the flit start from registers alone, the
controller holds two copies, and the flit start selects in the last gate
(f0fd530). ``tests/retry_choice`` proves the new controller equal to the
frozen one by induction (162 signals) and finds a copy whose choice ignores
the flit start different (22 signals).

.. list-table:: partition, on the flow's 515 ps budget for these two pins
   :header-rows: 1

   * - figure
     - release layout
     - split choice (79ef9ca)
   * - synthesis estimate, worst path from ``txl_valid``
     - -123.3 ps, 12 levels
     - -60.3 ps
   * - routed setup at SS, worst
     - -21.1 ps (``txl_valid``)
     - +16.9 ps (``txl_valid``, 9 levels)
   * - timing view's minimum period
     - 889.7 ps
     - 860.7 ps
   * - placed cells / cell area
     - 40,959 / 5,823.1 um2
     - 38,872 / 5,685.5 um2

The minimum period comes from the partition's internal paths at the flow's
own extraction, and the flow had closed setup to 0 ps there. Setup is now
repaired 10 ps past its need at the tree and on the global routes, and 5 ps
after routing. The bench's 18 runs pass with the same figures (release 5
cycles, NAK loop 8, MBIST 5,130 cycles); the unit bench of the link pair
passes. Sign-off of the partition, ``--only slack,electrical,equiv``: setup
+39.9 ps, hold +10.2 ps, equivalence proved.

A hole in the partition's abstract
----------------------------------

The first top route on the new partition stopped at 508 markers. The router
put 40 of them at one place, (930.23, 101.12) to (930.71, 102.21), "pins or
wires hemmed in by obstructions or supply wires": 2 um inside link 4's east
edge, where V6 cuts of eight read-return nets stood 0.032 um apart in one
column. The layout tool's abstract of the new partition had a hole in its
M6 obstructions there, 1.7 by 1.3 um, where the partition drew no M6; the
release abstract had one solid M6 obstruction over that area. The top's
router took the hole for a way down from M7. ``abstract.py --solid
M6:113.92`` now obstructs M6 from the south edge to the free north band,
outside the opened pin strips (30e306c, with a test). The next route ended
with no marker.

Port paths at the top
---------------------

On that layout (partition of 79ef9ca, top at 8 threads), sign-off ``--only
slack,electrical``: setup +6.4 ps at SS, hold +0.7 ps at FF, every
electrical item passed. The flow's own timing on sign-off's parasitics read
-2.9 ps at SS on ``rdret_in`` into link 0: the top port's input delay (445
ps after the top's mean arrival at 826.8 ps), a port buffer of 17.5 ps and
the partition's setup arc, against a partition clock pin reached at 452.8
ps with the early derate. The worst path through each partition's pins,
from the flow's timing on sign-off's parasitics at SS:

.. list-table::
   :header-rows: 1

   * - link
     - clock pin (ps)
     - worst output (ps)
     - worst input (ps)
   * - 0
     - 517.6
     - +6.3 ``txl_ready``
     - -2.9 ``rdret_in``
   * - 1
     - 514.6
     - +11.4 ``txl_ready``
     - +21.2 ``txl_valid``
   * - 2
     - 534.2
     - +126.8 ``txl_ready``
     - +21.5 ``txl_valid``
   * - 3
     - 532.3
     - +120.9 ``dlv_valid``
     - +14.1 ``txl_valid``
   * - 4
     - 540.0
     - +132.0 ``dlv_valid``
     - +27.7 ``txl_valid``
   * - 5
     - 542.7
     - +131.9 ``dlv_valid``
     - +34.5 ``txl_valid``
   * - 6
     - 511.2
     - +49.7 ``txl_ready``
     - +19.0 ``txl_valid``
   * - 7
     - 514.2
     - +41.5 ``rdret_out``
     - +20.4 ``txl_valid``

``txl0_ready`` carries a 104.8 ps hold cell (HB4xp67) before its port
buffer: outputs launched from a partition clock pin that the top's deep tree
reaches early at FF need hold padding against the top's mean, and the same
padding costs setup at SS. The tree itself is not changed here (see Open).

Derived budgets in the partition's flow (tried, not kept)
---------------------------------------------------------

The partition's flow was set to repair every interface to the budget
derived in Port budgets, 23 ps tighter than the specification's (54122bb).
Built at 6 threads, the partition met them (+19.7 ps at SS, 39,126 cells),
the top's final stage read +21.0 ps at SS (was -7.3) with hold +4.1 ps at
FF, and its ECO stage on sign-off's parasitics +25.2 ps and +0.7 ps. The
whole run of c9109d6 from a clean checkout (``make -j2 signoff
NUM_THREADS=8 SIGNOFF_JOBS_TOP=12 SIGNOFF_FLAGS_LINK=--release
SIGNOFF_FLAGS_TOP=--record``, started 22:47) then gave:

.. code-block:: text

   SIGNOFF PASS d2d_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   d2d_top, checks finished before the run was stopped:
   PASS  slack        72 of 72 items passed
   FAIL  electrical   13 of 25 items passed
         fail slew/func/SS: 26 pins over; worst rebuffer3331/A 0.355 ns (at most 0.32),
              rebuffer3433/A 0.3427 ns (at most 0.32)
   PASS  lock, size, structure, equiv, design, rtl, bench, crossings, coverage,
         gatesim, placement, power, parasitics, corners, mutants, lvs

The slew misses lie on nets in the north channel over pair 2 (x 929 to 980
um), driven by the flow's own slew buffers, which its extraction had kept
under the limit. A design repair added to the ECO round on sign-off's
parasitics cleared all 26 on a copy of that layout, but inserted 2,862
buffers and resized 2,123 cells on the way (224 long wires), too much to take
into a release untried. The run was stopped, the flow's constraints went
back to those of 79ef9ca, whose top had passed slack and electrical at
sign-off (f2a41a4), and the derived budgets stay open.

.. list-table:: placed cells by class (scripts/cell_classes.py)
   :header-rows: 1

   * - class
     - top, release
     - top, 79ef9ca
     - partition, release
     - partition, 79ef9ca
   * - logic
     - 20,448 (synthesized)
     - 20,440
     - 
     - 26,730
   * - strip buffers
     - 8,216
     - 8,216
     - 0
     - 0
   * - port buffers
     - 4,940
     - 4,939
     - 
     - 2,702
   * - clock tree
     - 467
     - 410
     - 
     - 370
   * - hold and delay cells
     - 16,092
     - 10,689
     - 
     - 6,384
   * - repair buffers
     - 6,532
     - 5,350
     - 
     - 2,686
   * - placed cells
     - 56,687
     - 50,044
     - 40,959
     - 38,872

Mutants on the split choice
---------------------------

The sign-off's mutant draws on the new RTL (CI at 54122bb, and the run of
c9109d6) passed their bars with one survivor each:

.. code-block:: text

   d2d_link: survivor 104 (control): rtl/link/link_retry_ctrl.sv:111: 'distance != outstanding'
     stuck at 1 in 'rx_nak_valid && nak_inside && distance != outstanding', in the logic of
     u_retry_ctrl.g_choice[0].u_choice.nak_replay
   d2d_top: survivor 32 (all): rtl/link/link_retry_ctrl.sv:212: bit 0 of a constant inverted in
     'choice_replay_start[flit_start]', in the logic of u_link1.u_retry_ctrl.replay_start

The first raises a replay request, for the choice with no flit start only,
on a NAK that acknowledges every flit sent; nothing is replayed, but
``txl_ready`` falls for a cycle, which the specification allows only while a
replay is due. The errors run now sends such a NAK on link 5 and fails on a
replayed or data flit and on ``txl5_ready`` falling (53a275e). With the
mutant written into a copy of the controller (``TB_LIST``), the run fails:
"link 5: after a NAK acknowledging every flit sent, 0 replays, 0 data flits
and txl5_ready low for 1 cycles"; on the design all 18 runs pass.

The second makes the choice for a starting flit behave as if no flit
started, which differs only where a NAK or a due ACK is taken in the very
cycle in which beat 0 of a new flit is taken after an idle cycle. A copy of
the controller with that change passes all 18 runs. A sweep of a NAK around
a flit start on link 1 did not reach that cycle (the NAK was taken at a flit
start twice in the errors run, on link 7, each time with a write in the
previous cycle, so no replay could start) and was not kept. The gap is
listed in the test plan.

Release run
-----------

Release 1.1 is f2a41a4. On a fresh clone of it, with ``build/`` a new empty
folder: ``make -j2 signoff NUM_THREADS=8 SIGNOFF_JOBS_TOP=12
SIGNOFF_FLAGS_LINK=--release SIGNOFF_FLAGS_TOP=--record``, started 23:48.
The partition's row in ``runs/signoff.csv`` is the one committed in c9109d6
(within 2% of this layout's figures); the top had no row, so its run wrote
it. The layouts matched those judged before at every stage summary (the
partition of 79ef9ca, +16.9 ps routed at the flow's budgets; the top's ECO
stage -2.9 ps at SS and +0.7 ps at FF on sign-off's parasitics in the
flow's own timing).

.. code-block:: text

   SIGNOFF PASS d2d_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS d2d_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - d2d_link
     - d2d_top
   * - setup at SS (worst mode)
     - +39.9 ps
     - +6.4 ps
   * - hold (worst corner)
     - +10.2 ps (FF)
     - +0.7 ps (FF)
   * - static IR drop
     - 0.60%
     - 1.13%
   * - DRC markers judged
     - 0 (51 of 252 windows)
     - 0 (480 of 2,400 windows)
   * - power on the workload, TT
     - 63.4 mW
     - 541.3 mW with eight partitions
   * - synthesized / placed cells
     - 27,120 / 38,872
     - 20,440 / 50,044
   * - cell area
     - 5,685.5 um2
     - 5,827.3 um2
   * - coverage lines, branches; mutants all, control
     - 100%, 99.2%; 100%, 100%
     - 100%, 98.7%; 96.7%, 100%
   * - timed endpoints
     - 60,976
     - 127,819

The top's four timing audits ran 54 minutes each; three ran side by side
and the shift audit waited for a slot, so the top's run took 2 h 4 min at 12
cores. The project's checks that follow in ``make signoff``: scan shift passes at both levels (8 chains of 834-835 flops a partition, 71 chains over the die, every bit as the map predicts); reset from X passes at both levels; netlist MBIST takes 5,130 cycles and flags the fault injected into link 5 macro 2, named FAIL_MACRO 22 by the map; the measures and the top's grid check pass (SLVT 5.9% and 10.3%, channels 10.368/8.64/11.88/4.86 um); flat timing passes in all four modes (setup +13.5 ps at SS, hold +0.7 ps at FF and +17.0 ps at SS); ``make signoff: exit 0`` after 2 h 46 min.

Open
----

- The partition's flow repairs the phy pins and ``txl_valid``/``txl_first``
  to their derived budgets and the other interfaces to the specification's
  (23 ps looser than derived); with all derived, the top broke the slew
  limit at 26 pins (above).

- The top's clock tree is the tree builder's, 14 to 17 levels and about
  800 ps deep at SS; its OCV on the port paths is what the derived budgets
  and the hold cells pay for.
- Pin positions: the check of the top's pins against the partition's
  (``check_pins.py``) still finds read-return bits and phy pins off their
  partition pins.
