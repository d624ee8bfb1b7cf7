Bench test plan: resets and retry-buffer enables
================================================

The bench (``tb/``, run by ``tb/run.sh`` or ``make bench``) runs each entry of
the list in ``tb/run.sh`` as one simulation. A run is named by its test
(``+test=NAME``) or, where one test runs several times, by its
``+label=NAME``; its log is ``<label>.log`` in the output folder
(``TB_OUT``, default ``build/tb``). ``TB_LIST`` names another file list, such
as one that points at a mutated copy of an RTL file. A run passes when its log
ends with ``BENCH PASS`` and has no ``BENCH FAIL`` line. Sign-off takes at
most 12 runs, so its list in the design files holds every run except the six
``reset_random_*`` runs, which CI runs with the rest through ``tb/run.sh``.

This plan lists which run covers each case of the reset requirements of the
interface specification (section Resets) and of the retry-buffer enable rule
(section Transmitter). The minimum lengths are those of the specification:
``rst_n`` 16 ``clk`` cycles, ``axi_rst_n`` 4 ``clk_axi`` cycles, driven as
8 ``clk`` cycles so that exactly four ``clk_axi`` edges sample it low in
either phase. Phase 0 and phase 1 say whether the ``clk`` edge that first
samples a changed reset is one on which ``clk_axi`` pulses (``clk_axi_en``
high, phase 1) or not (phase 0).

Resets
------

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what is judged
   * - ``rst_n`` alone in mid-traffic
     - ``resets`` (16 cycles), ``reset_first`` (16 cycles, both phases)
     - ports held from f + 5 through r + 4; configuration and SCRATCH kept;
       counters cleared (each read against the far end's count); every
       half and flit not lost with the link state delivered, in order
   * - ``axi_rst_n`` alone in mid-traffic
     - ``resets`` (4 ``clk_axi`` cycles), ``reset_first`` (both phases)
     - AXI ready and valid low after each edge that samples it low;
       configuration back to reset values, in effect in the links (ENABLE
       of a disabled link, ACK_INTERVAL); counters and traffic untouched
   * - both together in mid-traffic
     - ``resets``, ``reset_first`` (both at their minimum lengths from one
       cycle, both phases), ``reset_random_*`` (again after the start)
     - all of the above
   * - register write and read in the first cycle after ``rst_n`` rises
     - ``reset_first``
     - a write of REPLAY_TIMEOUT (to the ``clk`` domain) and a read of
       CRC_ERRORS (from it) offered in cycle r: both accepted, the read 0,
       the write read back
   * - register write and read in the first ``clk_axi`` cycle after
       ``axi_rst_n`` rises
     - ``reset_first``, ``reset_random_*``, ``resets`` (read only)
     - a write of SCRATCH and a read of LINK_CFG offered at once: both
       accepted with OKAY, LINK_CFG at its reset value, SCRATCH read back
   * - traffic in the first cycle after ``rst_n`` ends
     - ``reset_first``, ``reset_random_*``
     - the transmit layers offer beat 0 from cycle r and the far ends raise
       ``phy_link_up`` and send beat 0 in cycle r + 5, the first cycle in
       which ``phy_rx`` is taken: the beat offered when ``txl_ready`` first
       rises is taken and its flit arrives, the far end's first flit is
       released and needs no NAK; ``txl_ready`` rises and data flits go out
       within 60 cycles
   * - traffic across the first cycle after ``axi_rst_n`` ends
     - ``reset_first``, ``resets``
     - the links run on through it with no flit lost
   * - ``rst_n`` at its minimum length, alone, random start
     - ``reset_random_rst_first_p0``, ``reset_random_rst_first_p1``
     - from a random state (``+verilator+rand+reset+2``, a seed per run)
       with both resets high: ``rst_n`` for 16 cycles, then ``axi_rst_n``
       for 4 ``clk_axi`` cycles; the ``clk`` side is judged from f + 5, the
       AXI side from the first edge that samples ``axi_rst_n`` low; every
       register at its reset value afterwards, then traffic
   * - ``axi_rst_n`` at its minimum length, alone, random start
     - ``reset_random_axi_first_p0``, ``reset_random_axi_first_p1``
     - as above with ``axi_rst_n`` first
   * - both at their minimum lengths together, random start
     - ``reset_random_both_p0``, ``reset_random_both_p1``
     - both from the same cycle; as above
   * - each reset starting in each ``clk`` cycle of a ``clk_axi`` period,
       during a register access that crosses between the clocks
     - ``reset_cross``
     - ``rst_n``, ``axi_rst_n`` and both, each starting 0 to 7 ``clk``
       cycles after a LINK_CFG write (ENABLE 0, ``clk_axi`` to ``clk``) or
       a CRC_ERRORS read (``clk`` to ``clk_axi``) is offered, both phases
       four times over the access; and ``rst_n`` starting in either phase
       with the access offered 2 to 14 cycles later, while it holds: 76
       cases. ``rst_n`` alone must not cut the access; a read returns the
       old count or, cleared, 0. After
       ``rst_n`` alone the written ENABLE 0 holds in the link
       (LINK_STATUS inactive after the PHY retrains); after ``axi_rst_n``
       LINK_CFG is 0x801 and the link is active once the PHY has retrained,
       whether or not the write got through. Counters match the far end's after every case
   * - the march and ``rst_n`` or ``axi_rst_n``
     - ``resets``
     - MBIST_STATUS kept by ``axi_rst_n``, cleared by ``rst_n``

Retry-buffer enables
--------------------

The macro model (``tb/models/fakeram_256x128.sv``) counts for each macro the
cycles in which it is enabled for a write, for a read, and with an unknown
enable or write enable. Every run, at its end, compares the counts outside
memory-test mode with the traffic seen on ``phy<n>_tx``: the writes of each
macro of link n must lie between the beats of new data flits sent and that
number plus 8 for each time the link stopped being active (a reset, a link
drop, ENABLE cleared), and the reads between the replayed beats sent and the
same margin; no enable may be unknown. A macro enabled in an idle cycle
therefore fails the run, as the mutant with the enable stuck at 1 does in
every run that passes traffic.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what is judged
   * - enabled only for a write or a used read, in functional use
     - every run (the check is at the end of each)
     - as above
   * - the march enables each macro only for its operations
     - ``mbist``, ``mbist_fault``
     - from START to DONE and 16 cycles on, each of the 32 macros is
       enabled for exactly 2,560 writes and 2,560 reads

Retry after a NAK
-----------------

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what is judged
   * - a NAK whose ACK covers every flit sent (specification, Retry: a
       replay of every flit still outstanding, if any)
     - ``errors`` (link 5, after the NAK timing sweep)
     - no replayed or data flit follows, and ``txl5_ready`` stays high for
       the 60 cycles after the NAK is sent (no replay is due)

Flit start against a NAK or an ACK
----------------------------------

The ``errors`` run ends with three sweeps on link 1, after the other links
have drained. Each step offers one new flit on ``txl1`` a number of cycles
after the event under test, so that one step lands the event in the cycle in
which beat 0 is taken after an idle cycle. In every step, each beat of the new
flit must appear on ``phy1_tx`` three cycles after it is taken, equal to the
beat taken outside the fields that the sender fills, and no other beat may
appear between its beat 0 and its beat 3.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what is judged
   * - a NAK from the far end taken in the cycle in which beat 0 is taken
       (specification, Retry: a data flit in progress is finished first)
     - ``errors`` (link 1, 17 offsets from 8 cycles before to 8 cycles
       after the new flit is offered, one flit lost on the wire before
       each)
     - the new flit as above; the replay of the lost flit begins on
       ``phy1_tx`` at most 10 cycles after the NAK half, or at most 4
       cycles after the last beat of a new flit still in transmission then
   * - an ACK that falls due in the cycle in which beat 0 is taken
       (specification, ACK and NAK control flits: a new data flit goes
       before an ACK control flit)
     - ``errors`` (link 1, 25 offsets from 0 to 24 cycles after one data
       flit from the far end, the new flit's beats offered one cycle apart)
     - the new flit as above, so no beat of a control flit lies between
       its beats
   * - a NAK requested in the cycle in which beat 0 is taken, for a far-end
       half 0 that fails its CRC
     - ``errors`` (link 1, 17 offsets from 0 to 16 cycles after the
       far-end flit)
     - the new flit as above; the NAK control flit begins on ``phy1_tx``
       at most 7 cycles after the failed half, or in the cycle after the
       last beat of a new flit begun before then

Each sweep must reach its cycle. The bench reads the flit start, the flit
boundary and the event inside link 1, prints a ``trace`` line for each step
that reaches it and reports the count as ``start_clash_nak_cycles``,
``start_clash_ack_cycles`` and ``start_clash_own_nak_cycles``. A count of 0
fails the run. A NAK that the link owes cannot be due in that cycle, because
``txl_ready`` is low while it is due, so the third sweep takes the cycle in
which the receiver requests it. The probes inside the link are compiled only
in ``tb/run.sh`` (``BENCH_PROBES``), which CI runs on the RTL, because the
netlists of the gate-level runs have no such hierarchy. The sign-off's
bench, gate-level and mutant runs judge the port checks alone.

A copy of the retry controller whose choice for a starting flit ignores the
flit start fails the ``errors`` run in the step of the first sweep that
reaches the cycle, where beats 2 and 3 of the new flit differ on
``phy1_tx``. The ACK sweep has not been run alone against
that copy, so whether it would fail it by itself is not known.

Link clear in the unit bench
----------------------------

The link unit bench (``tests/link_unit/``, run by ``make ci``) connects four
partitions in two pairs, link k facing link k ^ 2, with the delivery
switches between them. In every one of its tests a checker on each
``phy_tx`` counts the valid beats from the cycle in which the link is active:
they must form whole flits from beat 0, each half with its CRC, and the first
data flit after a link clear must carry SEQ 0.

.. list-table::
   :header-rows: 1

   * - case
     - test
     - what is judged
   * - ``phy_link_up`` low for one cycle at both ends, at full rate both
       ways, with flits in flight
       (specification, Link clear)
     - ``retrain`` (links 0 and 2, 16 retrains, each 1 cycle later in the
       flit than the one before)
     - ``phy_tx_valid`` and ``txl_ready`` low in the cycle after
       ``phy_link_up`` falls; the beats on ``phy_tx`` after the link is
       active again pass the checker above; each end's new session delivers
       its flits in order, with no CRC error and no NAK
   * - ENABLE cleared while the PHY stays up, then a retrain
     - ``reenable``
     - the link stays inactive until ``phy_link_up`` falls and rises, then
       delivers a fresh session with no CRC error

A copy of ``link_tx_egress`` whose select register is cleared only while
``rst_n`` is low and the link is not active, instead of while either holds,
fails ``retrain`` at the first retrain: a beat selected in the cycle in which
the link is not active goes out after the link is active again, and the
checker reports a first data flit with SEQ 25 and CRC misses on the halves
after it. The same beat leaves on ``phy<n>_tx`` of ``d2d_top``, whose ports
are the partitions' ports. Under ``rst_n``, which the specification holds low
for at least 16 cycles, that copy differs only inside the link and only in
the second cycle of the reset, in the select register and in
``evt_nak_sent``; the top's event counters are held in the same reset then,
and the first flit after the reset loads the CRC and SEQ registers before it
uses them, so no output shows that part.
