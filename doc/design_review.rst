Design review
=============

The plan was reviewed by reading it against the requirements, in passes over
ordinary operation, limits, errors and mode changes, and the budgets. A second
reading added cases S1 to S5. Each row gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it. Bench
runs are named by their plusargs (``test=errors`` and so on), and a run record
by its file under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's simulation model of ``fakeram_256x128`` ORs every write into
       the old word and starts unknown, so a replay from a reused slot returns
       the OR of flits N and N+64, and March C- fails at address 0 of every
       good macro.
     - high
     - The project's own model with plain writes and the kit's pins, used in
       RTL and netlist simulation, with a stuck-bit hook. The kit's LEF and
       Liberty stay for implementation.
     - ``test=errors`` (replay from a reused slot), ``test=mbist`` on all 32
       macros, ``test=mbist_fault``
   * - R2
     - A divider inside the design gives ``clk_axi`` no phase at the boundary,
       so an AXI master on the other edge misses setup with timing clean, and
       a reset could move the phase.
     - high
     - ``clk_axi`` is ``clk`` through a clock gate enabled by the input
       ``clk_axi_en``. No reset touches the phase, and the AXI ports are
       constrained against ``clk_axi``.
     - ``test=resets`` (AXI access in the first cycle after each reset),
       timing in func and mbist
   * - R3
     - Event counters on ``clk_axi`` miss every one-cycle ``clk`` pulse that
       falls between two ``clk_axi`` edges.
     - medium
     - The counters count on ``clk``, and the register block reads them as
       synchronous levels.
     - ``test=axi`` (back-to-back CRC errors on one link)
   * - R4
     - A 255-cycle round trip counted at the PHY ports gives 567 GB/s, because
       the design's own stages sit inside the loop.
     - medium
     - The round trip is counted at the retry buffer. The specification
       derives the far end's allowance at the ports (245 cycles).
     - ``test=workload`` at that allowance, ``rx_gbytes_per_s`` and
       ``tx_gbytes_per_s`` at least 576
   * - R5
     - Two facing macro pairs, 94.9 um before halos, do not fit the east half
       of a 176 um partition.
     - medium
     - The RX column is about 70 um wide, and the TX logic and the macros
       take the rest.
     - placed partition, ``scripts/check_floorplan.py``
   * - R6
     - After ``rst_n`` alone, or after memory-test mode, the two ends disagree
       on sequence state, every flit is taken as a duplicate and both replay
       timers fire forever. A two-beat slip passes every CRC.
     - high
     - Link state clears at both ends while ``phy_link_up`` is low. A ``clk``
       reset is a link reset, and memory test runs only with the links down.
       The CRC seeds differ between the halves.
     - ``test=resets``, ``test=mbist`` (traffic after the march),
       ``test=errors`` (two-beat slip), the message model
   * - R7
     - A NAK during a flit in progress makes replay reads collide with that
       flit's last writes on the single port.
     - high
     - The first replay read waits for the last write of the flit in
       progress.
     - ``test=errors`` (a NAK in each beat of a flit), the pipeline model
   * - R8
     - A 44 um north strip breaks the 12 um channel limit, and a pair's 1,024
       crossing bits need about 30 um of channel.
     - high
     - A 12 um north channel, both ports of a pair interleaved bit by bit at
       the pair's middle, and a 20 um band along each partition's north edge
       kept free of its M6.
     - top global route, channel-width measurement, partition route with the
       band free
   * - R9
     - Claimed: clock insertion delay leaves ``rdret_out`` short at SS. Port
       budgets count from the mean clock arrival, so this is not a fault.
     - none
     - No change. Registers on port paths must lie within 5% of the period of
       the mean arrival.
     - sign-off clocks and slack at both levels, flat timing
   * - R10
     - 176 by 126 um reaches 46% only at 0.157 um2 a cell, and the scan flops
       alone take 2,952 um2.
     - medium
     - First outline 176 by 133 um, corrected from the first synthesis.
     - utilization of the placed partition
   * - R11
     - The macros' 50 ps input hold at FF leaves 552 inputs a partition short,
       about 1,100 to 1,650 hold buffers.
     - medium
     - The macros are clocked about 35 ps ahead of their input registers.
     - hold at FF at sign-off, hold-buffer count in the clock-tree record
   * - R12
     - All 72 chains shift together, and top chains of 750 flops are 26%
       shorter than partition chains.
     - medium
     - The 10% balance holds across every chain of the die, and the top uses
       as many chains as keeps within it.
     - scan-chain measurement and shift simulation
   * - S1
     - A replayed flit sent exactly as stored carries a stale ACK. After a
       long replay and a wrap of the sequence space it lies inside the
       window and retires flits that were never received.
     - high
     - The retry buffer stores flits without ACK and CRC. The PHY transmit
       register inserts the current ACK into every flit sent and computes
       both CRCs there, so the NAK loop keeps its length.
     - ``test=errors`` (stale ACK case), the message model, the reference
       model's tests
   * - S2
     - With data in one direction only, one corrupted ACK control flit puts
       the receiver in WAIT, every later ACK is dropped and the link hangs.
     - high
     - ACKs are taken from every flit whose half 0 passes, in every state,
       and a receiver that drops a duplicate sends an ACK at once.
     - ``test=oneway``, the message model
   * - S3
     - A link drop or reset in mid-flit shifts the transmit layer's stream by
       whole beats, and a stack can join two first halves.
     - high
     - ``txl<n>_first`` marks beat 0, and after link-up beats are discarded
       until it is seen. ``fab<n>_half`` carries the half index.
     - ``test=linkdrop``, ``test=resets``
   * - S4
     - Seeding half 0 with its own sequence number cancels that number out of
       the CRC, so a one-bit error in it can pass.
     - high
     - Half 0 is seeded with a constant and half 1 with the sequence number.
     - the reference model's tests, ``test=errors``
   * - S5
     - Two links exchanging stacks at every flit see each grant one cycle
       late, lose two cycles an exchange and overflow the four-beat FIFO.
     - medium
     - Each link requests the stack of its next half a cycle ahead, taken
       from a decoded header still in the receive pipeline, and a port
       changes hands at a half boundary with no idle cycle.
     - ``test=exchange``, the pipeline model

Protocol models
---------------

The two Murphi models (Protocol models) were run on the specified protocol
and on variants that drop one of its rules. Every specified configuration
passed, and each variant gave the counterexample below, which the bench
repeats.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - variant
     - counterexample
     - covered by
   * - replays carry the stored ACK
     - a flit refused for room is replayed by the timer with its old ACK
       and retires a flit that the far end never released (S1)
     - ``test=errors``, ``tests/model``
   * - no ACK on a dropped duplicate
     - a corrupted ACK control flit leaves only silent duplicates, and the
       link hangs (S2)
     - ``test=oneway``, ``tests/model``
   * - ACKs ignored in WAIT
     - the same stimulus keeps the receiver in WAIT for good (S2)
     - ``test=oneway``
   * - no lookahead request
     - links exchanging stacks idle a port one cycle at every exchange (S5)
     - ``test=exchange``
   * - FIFO room judged before the cycle's read
     - a link whose first flit goes to the other link's port starts a
       cycle late and then drops every half for room
     - ``test=exchange``, which starts each link on the port that the
       other link owns
   * - replay read in the cycle of the last write
     - a NAK in beat 2 makes the replay read slot 0 while beat 3 is
       written (R7)
     - ``test=errors`` (a NAK at 14 offsets around a flit in progress)

The models left two rules to be settled, and the specification now holds
them: ACKs are taken in every receiver state, and a receiver that drops a
duplicate sends an ACK at once. A receiver whose far end sends only
control flits may stay in WAIT after a corrupted one, which is harmless
because ACKs are taken in WAIT.

Changes after the first full pass
---------------------------------

The first whole sign-off run of the top failed on four causes, and the plan
changed at each of them. A further reading of those changes gave cases C1 to
C8.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The partition is 102 steps of 1.728 um wide, but with 9.94 um
       channels the step from one partition to the next is a whole number of
       no pitch, so seven partitions' pins lie 0.010 to 0.028 um off the
       top's M3, M5 and M7 tracks and off the site grid, and every net to
       them needs an off-track jog.
     - high
     - Partition origins on the 1.728 um step from the die origin, with
       10.368 um side channels and 8.64 um margins; the top's M6 track offset
       taken from a partition pin.
     - ``check_floorplan.py --top-def`` in ``make checks`` and ``make
       signoff``, seen to fail on ``tests/cases/floorplan/top_off_grid.def``
       and on the floorplan of 209f2cf (six origins off the step); the top's
       ``drc`` check.
   * - C2
     - The outline figures disagreed with each other (1,500.048 against
       1,499.5 um wide).
     - low
     - The outline is at most 1,500 by 150.92 um (226,400 um2), the
       specification's goal.
     - ``die_area_um2`` goal at sign-off (1,499.904 by 150.66 um).
   * - C3
     - The strip's 8,216 buffers are half of the top's logic estimate and
       the budgets left them out.
     - low
     - Placed cells counted by class at both levels.
     - the closure run record's table of cells by class.
   * - C4
     - ``phy_rx_valid``, like ``phy_link_up``, was an unregistered input
       that reached 512 beat qualifiers through logic.
     - medium
     - Both registered at their pins, qualifying the beat one stage later
       with no added cycle; ``txl_valid`` and ``txl_first`` select the retry
       controller's boundary choice, computed for both values of the flit
       start, in the last gate; the inputs that still pass more than one
       gate are listed with their reasons in the plan.
     - the top's setup at SS on every partition input (sign-off ``slack``);
       the bench's release (5 cycles) and NAK (8 cycles) figures;
       ``tests/retry_choice`` (the controller proved equal to the frozen
       one); the table of partition inputs in the plan (Port inputs
       registered at their pins).
   * - C5
     - The skew aim was stated three ways (5% of the period, 20 ps, the
       command's rule).
     - low
     - 20 ps is the tree's own aim at the partition pins; the limit is the
       command's clocks rule.
     - sign-off ``clocks`` at the top; the closure record's arrival spread.
   * - C6
     - A trunk on M7 along an east-west channel cannot be, since M7 is
       vertical, and a trunk on M6 takes tracks the switch count left out.
     - low
     - A trunk on M6 with M7 drops, counted against the north channel.
       Three designed trunks were judged after the tree and none kept (plan,
       Clock tree); the tree builder's tree stands.
     - the top's global route with no overflow in the north channel, and
       the closure record's table of the trunks.
   * - C7
     - Budgets re-derived only for the PHY would leave the delivery, grant,
       configuration, MBIST and reset paths with a new clock offset and
       about 13 ps of OCV against the partition's +15.8 ps.
     - medium
     - Every interface's budget re-derived from the top's, the top's buffer
       and wire, the clock offset and 5% OCV on the top's share of the tree
       (Port budgets, Partition budgets). The phy budgets follow the
       derivation; the others stay 23 ps looser, since a flow on the derived
       figures gave a top that broke the slew limit (open).
     - the partition's whole sign-off with the new budgets; flat timing at
       both levels in every mode.
   * - C8
     - M7 is at its widest legal width and M8 and M9 are capped at 2.0 um,
       so a 2.6 times cut in the top's drop cannot come from width.
     - low
     - Pitch and cut count carry the fix: M8 every 6.25 um, M9 every 25 um,
       M7 every 2.72 um over the partitions.
     - the top's ``ir`` check at 1.7% (1.14% in the release run); the drop
       by layer before and after in the closure run record.

Recovery after release 1.2
--------------------------

Release 1.2 was signed off with one placed cell in five a hold or delay cell
and the tree builder's tree on the whole clock at the top. The plan now
builds a designed trunk and derives the partition's input hold repair per
interface (plan, Clock tree). A reading of that change gave cases D1 to D4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The delay that aligns the top's registers with the partitions' sits
       after the tap, so no port path and no path between the levels shares
       it. Built from other cells than the partition's tree, it drifts
       between SS and FF, as a chain of delay cells matched at SS ran 111 ps
       early at FF. An offset of 31 ps at FF fails die hold on every
       ``phy_rx_data`` and ``txl_data`` bit by 15 to 18 ps, about 8,500 bits,
       and a 7 ps input margin leaves nothing for it.
     - high
     - The aligning chain at each tap uses the clock buffers of the
       partition's tree. The top's register mean under a tap is aimed
       within 20 ps at SS and 10 ps at FF of the port-register mean of its
       two partitions, and checked on the routed die. The partition's input
       hold margin is 5% of the top's share of the tree at FF plus the
       offset at FF of the partitions' pins against the top's mean, less the
       least delay of the top's cell ahead of the pin. The window of 10 ps
       gave 11 ps; the offset measured on sign-off's parasitics, 30 ps at
       the west taps, gives 31 ps. The 8 ps repair margin stays until a flat
       run at FF passes without it.
     - flat timing's alignment figures at SS and FF in ``make signoff``;
       flat hold at FF in every mode; ``hold_chains.py`` by interface before
       and after (run record ``16-clock-trunk``).
   * - D2
     - An aim of 600 ps or less for the top's registers accepts a top mean
       of 600 ps against partition registers near 514 ps, 76 to 114 ps
       outside the sign-off clocks rule at SS, and at FF about -37 ps on
       each ``phy_tx_data`` bit and -10 to -25 ps on ``dlv_data`` into the
       switch, about 8,000 more hold cells.
     - medium
     - The top's mean is the partition pin's arrival plus the partition's
       mean insertion at its port registers, read from its timing view at
       each corner, within the windows of D1. The depth target is 560 ps or
       less at SS.
     - sign-off ``clocks`` at the top; the alignment figures of D1.
   * - D3
     - The register block's gate taken as a sink of a tap's leaf tree puts
       the ``clk_axi`` registers a gate and a tree late (measured 166 ps
       before), so an event counter to register block read path fails hold
       at FF by about 73 ps, and every shift hop into the block by as much.
     - medium
     - The same clock gate cell heads the gated leaf tree and three free
       leaf trees of similar sink count and span. The free gates are held
       open in every mode (enable is the complement of the test enable), and
       the tree builder builds each leaf tree alone.
     - flat timing's ``clk`` to ``clk_axi`` group figures and hold at FF in
       func, capture and shift; sign-off ``equiv`` and ``crossings`` on the
       gates.
   * - D4
     - The estimates were off: 5.0 hold cells a bit, not 5.5; 1,182 cells on
       other paths, not 830; the 7 ps margin on release 1.2's tree is 12 to
       15 ps by the same rule; a hold buffer toggling every other cycle draws
       0.25 to 0.4 uW at TT, so a 525 mW die target holds only at the
       favourable end.
     - low
     - Figures corrected. The targets are 530 mW for the die and 62.0 mW a
       partition, as goals of the sign-off configurations with the cell
       areas of 5,400 and 5,650 um2.
     - the ``power`` and ``goals`` checks at both levels in the release run.

Release 1.3 finished
--------------------

The first release run of the trunk (release 1.3) was not signed off, and a
reading of its figures against the plan gave cases E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A trunk stage of 187 um kept about 3.4 kohm at every routed width,
       and the narrowest wire was not the slowest, so the stage was not
       extracted as drawn. A floor on the register mean drawn from that
       resistance would rest on a misread wire.
     - high
     - The routed widths are read in the layout and each trunk net's
       resistance and capacitance compared between the flow's extraction and
       sign-off's before the trunk changes. No floor is set from 3.4 kohm.
     - the correlation run on the release-1.3 layout (``make
       d2d_top-correlation``, run record "Clock correlation"): width, R and C
       per trunk net in both extractions, and the arrivals at SS and FF.
   * - E2
     - A register-mean target of 700 ps would already be met by the
       partitions' port registers alone (688 to 715 ps at SS on sign-off's
       parasitics), so an aligned top could not go under 705 ps on pair 1,
       and the floor as first summed came to about 575 ps.
     - high
     - The target stays at 560 ps at SS, read on sign-off's parasitics,
       until E1's cause is known and acted on.
     - the top register mean per pair at SS on sign-off's parasitics, in
       the correlation run and the flat check.
   * - E3
     - The partition's side of a tap holds 35 to 48 ps of tap net, which
       speeds up less from SS to FF than the chain's cells. Aiming the
       chains at SS alone, even with the pin driven as in the die, leaves FF
       6 to 11 ps early, and pair 3 outside the 10 ps window. Loading the
       east branch to match the middle tap would slow the east taps instead.
     - high
     - Each chain is aimed at SS and FF together, against the partitions'
       port registers read at the pins' own transition at each corner. The
       middle group takes a branch of its own from the root.
     - alignment per tap at SS and FF on sign-off's parasitics (aim 10 and
       5 ps; the flat check fails outside 20 and 10 ps).
   * - E4
     - A designed late skew of the partition's input registers makes their
       hold worse by as much as the skew (links 0 to 3 read -30.6 ps when
       their pins came 30 ps late), and an early one costs their SS setup by
       about 1.7 times its FF gain, on ``txl`` paths that already fail.
     - high
     - No skew of port registers. The input margin is derived per interface
       from both clock paths' derates over the part they do not share.
     - hold at FF per interface on a flat run, with the reference pin named
       and the CRPR credit read from a reported path.
   * - E5
     - A late skew of the ``fab*`` output registers, about 69% of the top's
       registers, moves the top's mean and reference pin by about 0.7 of the
       skew, and every input budget with it. It breaks the alignment per
       pair, takes hold from the ``dlv_data`` paths that the same registers
       capture, and is 1.7 times larger at SS than at FF.
     - medium
     - Dropped. The cause is the length of the unshared clock path, which a
       faster trunk, a shallower partition tree and the alignment of E3
       shorten.
     - hold and delay cells by interface and pair before and after; the
       clocks check at every corner.
