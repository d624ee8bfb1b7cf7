Pin alignment and release 1.2
=============================

Release 1.1 signed off both levels, but the top's pin table failed the pin
check: 57 read-return bits entered the die off the partitions' heights, and
the PHY pins of links 1 to 4, 6 and 7 did not lie at one offset from the
partition's. This record covers the cause, the fix, the runs on the new
layouts and release 1.2. Layouts were built with 8 threads; sign-off runs
limited to some checks had folders of their own.

Cause
-----

A pin keeps two tracks clear of a strap of its layer, at both levels.

.. code-block:: text

   FAIL check_pins: d2d_top: 57 rdret bits are not at the partitions' heights, first bit 8
        (10.316 um, the partition's 5.648 um and 4.860 um)
   FAIL check_pins: d2d_top: the PHY pins of link 1 are not straight below its partition's
        (offsets 195.264 to 195.456 um)
   ... links 2, 3, 4, 6 and 7 alike; links 0 and 5 passed

- M6: the top drew its straps from 2.0 um every 8.64 um, and the
  partition's lie at 7.94 um plus steps of 2.16 um on the die. At the west
  edge the top's strap at 10.64 um took the track of ``rdret_in[8]`` (10.508
  um), so the port went to the next free track, 0.192 um lower.
- M5: the top's straps ran every 4.32 um, and the partitions stand 186.624 um
  apart, 43.2 pitches. The pattern under each partition moved by 0.864 um
  from link to link and came back every five links, which is why links 0
  and 5 passed.

Fix
---

0595cdb puts the top's M6 straps at heights of the partitions' own M6
straps, found from the partition's supply pins (VDD from 1.46 um, VSS 2.16
um above it, every 8.64 um), and runs the top's M5 straps every 5.184 um, 36
of which make the partition step. ``flow/lib/straps.tcl`` holds that M5
pattern for both levels, and the partition keeps its M5 edge pins clear of
it as of its own straps. The partition's straps and macros are unchanged.

.. code-block:: text

   M5 straps from 0.540 um every 5.184 um; M6 straps from 1.460 um, VSS 1.872 um above VDD
   FIGURE rdret_partition_height_um 4.860
   FIGURE phy_offset_um_link0 8.640 ... link7 1315.008 (each link at one offset)
   pin order matches the floorplan's rules

Runs on the new layouts
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - pins aligned (0595cdb)
   * - partition, flow's routed setup at SS / hold at FF
     - +16.9 / +10.7 ps
     - +17.3 / +9.9 ps
   * - partition placed cells / cell area
     - 38,872 / 5,685.5 um2
     - 40,285 / 5,788.2 um2
   * - top, flow's setup at SS before / after the ECO stage
     - -7.3 / -2.9 ps
     - -30.0 / -9.5 ps
   * - top, sign-off setup at SS / hold at FF (``--only slack,electrical``)
     - +6.4 / +0.7 ps
     - +2.5 / +0.7 ps
   * - top placed cells / cell area
     - 50,044 / 5,827.3 um2
     - 52,167 / 5,849.2 um2

The partition's placement is nearly the same (32,543 cells against 32,531);
the tree stage added 1,186 more buffers, most of them hold cells at FF, so
the cell area rose 1.8%.

The top's worst path after the ECO stage is the inbound row pipeline from
pair 3 to the middle (``gen_row[3].u_pair_inbound.q[1]`` to
``u_middle_inbound.q[55]``): 559 um with ten buffers, launched at 772.7 ps
and captured at 667.8 ps, so 105 ps of the tree's skew falls against it.
Before the ECO stage the worst was the outbound pipeline to the same pair
(-30.0 ps). The registers lie where they did in release 1.1; the tree and
the buffering differ.

On the same layout, sign-off ``--only ir,grid,routing`` passed with a drop
of 0.50% VDD, but that build's sign-off folder of the partition was from an
older run, so the figure is not comparable; the release run below read
1.13%, as in release 1.1. A ``--only drc`` run on that layout was stopped
half way to give the release run the cores.

Macro paths at SS
-----------------

The flat timing run now reports the worst path into the macros' address
pins, into their enable and write data pins, and out of their read data
(708a397). On the release-1.1 layouts, in func, mbist and capture: address
+533.9 ps, write +527.6 ps and read +614.3 ps at SS, hold +23.5, +13.0 and
+149.9 ps at FF. The release-1.2 figures are in the plan (How it is shown
that test access adds no stage).

A run lost
----------

``signoff run --release`` of the top on the release-1.1 build was started
with 10 jobs while the partition and top flows and a flat timing run went
on beside it. The kernel's memory killer stopped it 23 minutes in (exit
137) after 21 checks had passed, with ``drc``, ``routing`` and the four
timing audits not yet run. Its verdict is therefore not known, and the
release-1.2 run below took its place.

A bench check for the surviving mutant
--------------------------------------

The retry controller copy whose choice for a starting flit ignores the flit
start survived every bench run. The ``errors`` run now ends with three
sweeps on link 1 that land a far-end NAK, a due ACK and a NAK request in the
cycle in which beat 0 is taken after an idle cycle, and check the new flit
beat by beat on ``phy1_tx`` (fb2131e, test plan). On the copy:

.. code-block:: text

   BENCH FAIL cycle 2411: link 1: beat 2 of the new flit taken in cycle 2408 differs on phy1_tx

The probes that confirm the cycle is reached read signals inside link 1, so
only ``tb/run.sh`` compiles them; sign-off's bench, gate-level and mutant
runs judge the port checks alone. The top's mutant score in the release run
is 100% (96.7% in release 1.1).

Release run
-----------

``make -j2 signoff NUM_THREADS=8 SIGNOFF_JOBS_TOP=12
SIGNOFF_FLAGS_LINK=--release SIGNOFF_FLAGS_TOP=--release`` on a clean
checkout of fb2131e (tag ``release-1.2``), started 04:40, ended after 2 h 42
min with ``make signoff: exit 0``. Excerpts are in
``runs/excerpts/d2d_link-release-1.2.txt`` and ``d2d_top-release-1.2.txt``.

.. code-block:: text

   SIGNOFF PASS d2d_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS d2d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       19 of 19 items passed   (both levels, against runs/signoff.csv)
   slack  0.002452 ns (at least 0), gen_row[3].u_pair_inbound.q[1]$_DFF_P_/QN to u_middle_inbound.q[55]$_DFF_P_/D
   ir     1.135 % (at most 1.7), 7.94 mV at u_link1 (283.392, 64.1)
   PASS  drc          3 of 3 items passed   (ran 258 rules)
   flat timing passed: 8 sessions without a negative slack
   pin order matches the floorplan's rules   (make check-pins on the release views)

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup at SS / hold at FF
     - +28.3 / +9.5 ps
     - +2.5 / +0.7 ps
   * - IR drop
     - 0.66%
     - 1.13%
   * - power
     - 63.6 mW
     - 543.9 mW (die)
   * - cell area / placed cells
     - 5,788.2 um2 / 40,285
     - 5,849.2 um2 / 52,167
   * - coverage (lines, branches) / mutants
     - 100%, 99.2% / 100%, 100%
     - 100%, 98.7% / 100%, 100%
   * - SLVT share
     - 6.6%
     - 12.8%
   * - hold and delay cells (``scripts/cell_classes.py``)
     - 7,781
     - 11,684 (10,689 in release 1.1)

The project's checks passed: scan shift at both levels (8 chains of 834 to
835 flops a partition, 71 over the die), reset from X at both levels,
netlist MBIST in 5,130 cycles with the injected fault named FAIL_MACRO 22
(link 5, macro 2), the measures and the top's grid, and flat timing in all
four modes (setup +2.5 ps at SS, hold +0.7 ps at FF). ``make views`` built
the hand-off views from the release layouts in 65 s.

Still open
----------

- The top's setup margin of +2.5 ps lies on the inbound row pipeline, where
  the tree's skew between pair 3 and the middle (105 ps) works against a
  559 um path; a designed trunk or useful skew on those registers would
  give it back. Not tried.
- Whether the ACK sweep alone would catch the mutant is not known, because
  the NAK sweep fails it first.
