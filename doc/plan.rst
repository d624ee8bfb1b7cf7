Hershey-D2D plan
================

Hershey-D2D is the receive and retry subsystem of an eight-link UCIe
die-to-die adapter on a chiplet I/O die, in ASAP7 at 1.125 GHz. Each of eight
independent x16 links at 32 GT/s (64 GB/s per direction) ends in a link
partition that takes 64-byte beats from its PHY, checks the CRC of each
128-byte half-flit, releases passing halves in order, and runs go-back-N retry
for its transmit direction from a 64-flit retry buffer in four SRAM macros.
The top pairs neighbouring links in a delivery switch with two 512-bit fabric
ports per pair, and holds the AXI4-Lite register block and the MBIST
sequencer. The behaviour at the ports and registers is specified in the
interface specification, which this plan does not repeat.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - macros
   * - partition
     - ``d2d_link``
     - ``u_link0`` to ``u_link7``
     - 28,500
     - 4 x ``fakeram_256x128``
   * - top
     - ``d2d_top``
     - 1
     - 16,500 of its own
     - none

The whole design is about 245,000 cells and 32 macros. The sizing parameter
is ``RETRY_DEPTH`` (32 to 64 flits, 64 as built). It sets the pointer widths
and the used depth of the macros, and moves the cell count very little.

Throughput and retry depth
--------------------------

A link moves one 64-byte beat per cycle in each direction, a flit every four
cycles. At 1.125 GHz that is 72 GB/s per link and 576 GB/s over eight links,
above the PHY's 64 GB/s, so the adapter never limits the link.

Full rate needs the retry buffer to cover the ACK round trip. With 64 flits of
four beats, the buffer holds 256 cycles of traffic, which is also the depth of
one ``fakeram_256x128`` word column. The round trip is counted at the retry
buffer, from the write of a flit's first beat to the retirement of its entry.
The design's own share of that loop is 11 cycles:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - beat 0 taken on ``txl`` to beat 0 on ``phy_tx``
     - 3
   * - beats 1 to 3 on ``phy_tx``
     - 3
   * - last beat of the acking half 0 on ``phy_rx`` to the first beat of a
       new flit taken on ``txl``
     - 5

This leaves 256 - 11 = 245 cycles for the far end, from the last beat of a
flit on ``phy_tx`` to the last beat of the first half 0 that acknowledges it
on ``phy_rx``. The bench's workload runs at that limit.

Pipeline and latency
--------------------

The receive path is a beat register, a CRC stage that folds the registered
CRC of the first beat of a half into the XOR network of the second and
compares the result with the CRC field, a check stage that decides release,
drop or NAK and writes the half whole into a four-beat delivery FIFO, the
delivery output register, and the switch's output register in the top. A half
0 is therefore on its fabric port 5 cycles after its last beat was on
``phy_rx``, against the limit of 8.

The CRC of a 512-bit beat is a 16 by 512 XOR matrix (about eight levels of
two-input XOR at 40 to 55 per output), and the second beat's network adds
the 16-bit state of the first. One stage per beat fits the 888.888 ps period
at SS with margin. A second stage would still meet the latency limit.

The transmit path is the ingress register, which also fills SEQ and KIND, the
egress select register (new, replayed or control beat, with the current ACK
and the NAK bit inserted), and the PHY transmit register, which inserts the
CRC computed from the registered state of the half's first beat. The retry
buffer is written from the ingress register in parallel with the egress
select register. Every flit sent, new or replayed, thus carries a fresh ACK
and CRC, and the retry buffer stores the flit without them.

A NAK reaches the retry controller 3 cycles after its last beat on
``phy_rx``. The controller loads the first replay address into the macro input
registers, the macro reads, the read register captures ``rd_out``, and the
beat passes the egress select and PHY transmit registers: 8 cycles against
the limit of 10. The first replay read of a NAK that arrives during a flit in
progress waits until that flit's last beat has been written, so the single
port never reads and writes in one cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``clk``
     - input port
     - 888.888 ps
     - func, mbist, capture
   * - ``clk``
     - same port, from the tester
     - 10 ns
     - shift
   * - ``clk_axi``
     - ``clk`` through a clock gate enabled by ``clk_axi_en``
     - 1777.776 ps
     - func, mbist

``clk_axi_en`` comes from the die's clock controller, high in every second
``clk`` cycle, so the phase of ``clk_axi`` is fixed at the boundary and no
reset can move it. In test modes the gate's test enable holds it open. The
two clocks are synchronous and every path between them is timed. A pulse from
``clk`` is never sampled on ``clk_axi``: the event counters count on ``clk``
and are read as levels.

Both resets are synchronous and active low, because ASAP7 has no scan flop
with an asynchronous reset. ``rst_n`` reaches the links and the switch
through four registers in the top, which is why it must be held for 16
cycles. ``axi_rst_n`` is used as it arrives by the AXI slave and the
register file.

Floorplan
---------

The partition is 176 um wide and 133 um high in its first outline (23,408
um2). As built it is 176.256 by 133.92 um (23,604 um2), a whole number of
rows and tracks, and the die is 1,499.5 by 145.8 um (218,627 um2). Its four macros take 4 x 16.72 x 84 = 5,618 um2, and the planned 5,100
um2 of cells fill the core with them to 46%. The height follows from the
first synthesis while the width stays, because the die's width is a row of
eight partitions.

The receive datapath fills a west column about 70 um wide and flows north
from the PHY receive pins on the south edge to the delivery pins on the north
edge. The transmit datapath fills the rest and flows south from the
transmit-layer pins on the north edge to the PHY transmit pins. The macros
stand upright in the south-east as two facing pairs (MY and R0), with a 14 um
channel between the macros of each pair for their write and read registers.
The two pairs are 2 x (2 x 16.72 + 14) = 94.9 um wide and fit the 106 um east
of the receive column. They stand on a band of about 18 um along the south
edge that holds the egress registers, so the replay read runs a few tens of
um to the PHY pins. Each macro steps west from its nominal place, on the
0.432 um step of sites and M5 tracks, until both ends of its M4 supply pins
lie at least 0.05 um clear of the 0.312 um M5 straps (1.08 um apart): a
strap over a pin's end in part gets a via of the pin's full height, 0.096
um, which breaks M4.W.3 and M4.S.2 beside the signal pins. The macros stand
at 73.872, 106.272, 125.712 and 158.112 um, so the pair gap is 3.88 um and
the channels 14.0 and 12.3 um. The 84 um macros, the 18 um band and a 20 um band along
the north edge leave 11 um of the height for the transmit logic above them.

The read-return bus crosses on M6 over the macro rows, which block only M1 to
M4, at right angles to the datapath buses, with its register column at the
boundary of the two datapaths. The 20 um band along the north edge carries
none of the partition's M6 wires or straps, so the top's switch buses can use
it.

The die holds the eight partitions in a row, all in R0, because a mirrored
copy would put its read-return input on the east. The partition is 176.256
um wide, 102 steps of 1.728 um, the least common multiple of the 0.054 um
site and the M3, M5 and M7 pitches (0.036, 0.048 and 0.064 um). Each
partition's origin lies on that step from the die origin, so every partition
pin is on the top's vertical tracks and sites, and the top's M6 track offset
is taken from a partition pin, since the rows and the horizontal pitches do
not divide the strip alike. Side channels are six steps (10.368 um), and the
west and east margins take what the width limit leaves, five steps (8.64 um).
A strip of 18 rows (4.86 um) along the south edge holds one buffer of the top
for each of the 8,216 phy ports, on three rows under the partition pins, and
the north channel takes the 44 rows left under the height limit:

* width: 2 x 8.64 + 8 x 176.256 + 7 x 10.368 = 1,499.904 um
* height: 4.86 + 133.92 + 11.88 = 150.66 um (225,976 um2 against the
  specification's 226,400)

The top's pins over and under the partitions lie on the partitions' pins,
with one offset for every pin of a link, so that one PHY design abuts every
link and the read-return bus runs straight from link to link. Pins keep two
tracks clear of a strap of their layer, so the straps of both levels decide
which tracks are free:

* M6, west and east: the top draws its M6 straps at heights of the
  partitions' own M6 straps (found by query from the partition's supply
  pins), VDD at 1.46 um and VSS 2.16 um above it every 8.64 um. Every height
  that the partition's read-return pins use is then free at the top too.
* M5, north and south: the top's M5 straps run every 5.184 um, VSS 2.16 um
  east of VDD. The partitions stand 186.624 um apart, 36 of those pitches, so
  every partition sees the top's straps at the same places, and the
  partition keeps its M5 edge pins clear of them as of its own straps
  (``flow/lib/straps.tcl`` holds the pattern for both levels). With the
  earlier pitch of 4.32 um the pattern moved 0.864 um from one partition to
  the next, and the top's pins of six links had to step aside by up to 0.19
  um, as did 57 read-return bits by M6 straps that lay between the
  partition's.

``scripts/check_pins.py`` holds both levels' pin tables to these rules.

Each pair's two fabric ports are interleaved bit by bit on the north edge,
in a row centred between the two links' delivery pins (which the partition
has on the west of its north edge), so each link's delivery bus runs about
half the distance between those pins. The row lies over the even link, not
at the mouth of the side channel, and is twice as long as its ports need
tracks for, so that the switch's output registers and their hold cells
spread along the north channel (run record "Top route to GDS"). The north channel offers 11.88 / 0.048 = 247
M4 tracks, and the channel and the partitions' free bands (32 um) another 500
M6 tracks, for the about 520 wires of a pair that cross any vertical line.
The register block, the MBIST sequencer and the clock entry sit in the north
channel between links 3 and 4. Configuration, event and MBIST buses run
through one register stage near the middle and one near each pair, so no
wire runs more than about 400 um in a cycle.

Power
-----

The partitions route on M1 to M6, with M1 rails and M5 and M6 straps and
their supply pins on M6 outside the free band. The top routes on M1 to M7 and
puts its mesh on M8 and M9, whose straps are its supply pins, reaching the
partitions' M6 pins through M7. The static drop limit of 2.5% is shared as
0.8% in the partition and 1.7% at the top, because the drops of the two
levels add. Each macro is taken at 4 mW, an estimate, since the macros have
only a typical view.

A partition draws about 65 mW, 93 mA at 0.7 V. The sign-off analysis feeds
that current into each of the partition's 26 M6 pins of a supply at the
partition's middle, so it must run along 0.288 um of M6 (1.32 ohm/um) to the
nearest V6 cuts, and from there up through M7, V7 and M8 to the M9 straps.
On the first grid (M7 every 10.64 um, M8 1.6 um every 12.5 um, M9 every 50
um) the flow's analysis of the same model read 28.2 mV (4.0%), and with one
layer at a time made ideal the drop fell to 1.7 mV with M6 and barely moved
with any other single layer: the M6 pins and the few straps that reach
them carry it. M7 is at its widest legal width (0.544 um) and M8 and M9 are
capped at 2.0 um, so pitch and cut count carry the fix:

* M7 over the partitions every 2.72 um of each supply, which brings a V6
  stack within 1.36 um of any point of a pin: 2.5 mA over 1.3 um of M6 is
  about 4 mV. Alone it took the drop to 20.6 mV.
* M8 at 2.0 um every 6.25 um (0.20 ohm/um), which halves the current of a
  strap and its length between M9 straps.
* M9 every 25 um, which halves again the distance that M8 carries it.

With all three the flow's analysis reads 7.8 mV (1.1%) at the worst
partition. Over the partitions M7 is then about 40% supply, which the top
does not need there; in the channels the first M7 pitch stays.

Clock tree
----------

The clock enters at the north centre of the die. The partition's own tree
puts its port registers 226 ps after its clock pin at SS and 134 ps at FF
(from its timing view's session at each corner), so the top must reach each
partition pin that much ahead of its own registers. The top's registers
under each tap are held within 20 ps at SS and 10 ps at FF of the port
registers of the tap's two partitions, measured on the routed die by the
flat timing check; the sign-off clocks rule keeps the registers of every
port path within 30 ps or 5% of the period of the mean arrival. The delivery
paths close by placement and budget, not by skew.

The clock is distributed by a designed trunk along the north channel,
built by ``flow/d2d_top/clock.tcl``, which finds the clock pin, the
partitions' clock pins and the registers by query. A root buffer at the die's
middle drives a run of repeaters each way to a branch point at each quarter,
and each branch point a run to the taps above its two pairs' middles. The
repeaters stand at most 100 um apart, six stages from the root to every tap,
on M6 at the default width and twice the spacing, with SLVT BUFx24 cells.
Sign-off's extraction takes a wire's resistance per um at the one width its
rules tabulate, so a wider trunk buys only capacitance there. Each tap drives
its two partitions' clock pins directly and, through a chain of LVT clock
buffers, the leaf tree of the pair's registers, which the tree builder
builds alone with LVT buffers.

The chains are aimed at the partitions' port registers as they sit in the
die: the pin's arrival plus the partition's insertion at the pin's own
transition, read from a table that the partition's flow writes for each
corner (``d2d_link_<corner>.insertion_table``). The pins see 80 to 140 ps of
transition through the tap's net, which puts the port registers up to 35
ps later than behind an ideal pin. The ECO stage fits each chain again on
sign-off's parasitics, as it stands or one buffer shorter with every size
of its last two buffers, weighing the error against 10 ps at SS and 5 ps at
FF together, since the partitions' side of a tap holds tap-net wire that
speeds up less from SS to FF than the chain's cells.

The register block, the MBIST sequencer, the event counters and the middle
row stages form the middle group, on a branch of its own from the root, so
that it loads neither side's trunk. Its chain of clock buffers stands in for
the trunk, with its buffers 100 um apart for the same share of wire, and is
aimed at the pairs' registers as fitted. That chain feeds the register
block's clock gate, through a short chain of its own aimed at the free
registers' mean, and three gates of the same cell held open in every mode
(the enable is the complement of the test enable), one for each third of
the free registers, so that the gated and free leaves are built from the
same cells with similar sink counts.

The partition's own tree has leaf clusters of up to 40 registers within 60
um, a BUFx24 root and LVT clock buffers; its port registers sit 174 ps after
an ideal pin at SS, against 221 ps with RVT buffers. The top's register mean
target of 560 ps at SS is read on sign-off's parasitics (run record "Clock
correlation and alignment").

Test
----

Scan is muxed-D on ASAP7's scan flops, which have only an inverted output, so
chains invert between flops. Each partition has eight chains and the top as
many as keep all 72 chains of the die within 10% of each other, each at most
1,200 flops, because all chains shift together. Every macro input is driven
straight from a scan flop and every macro output goes straight into one, so
the logic around each macro is in scan with no test multiplexer on the
functional path.

The MBIST multiplexer sits in front of the macro input registers, and the
compare reads the read register, so memory test adds no stage to the NAK loop
or to any functional SRAM path. One March C- over 256 addresses is 10 x 256 =
2,560 operations, and two backgrounds make 5,120. All 32 macros run in
parallel, so a march takes about 5,200 cycles with the pipelines, against the
limit of 20,000.

How it is shown that test access adds no stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three runs show it, each on the design with the MBIST multiplexers and scan
in place (figures of release 1.2, commit fb2131e, ``make signoff`` from a
clean checkout):

- Latency on the RTL: the sign-off bench runs the RTL with the MBIST
  multiplexers present and measures a release latency of 5 cycles (limit 8)
  and a NAK loop of 8 cycles (limit 10) at both levels, with every run of the
  bench giving the same figures (sign-off's bench check, 15 items at the
  partition and at the top).
- Latency on the final netlists: sign-off's gate-level simulation runs the
  bench on the routed netlists of both levels and passes (24 items at each
  level), so the netlists keep the RTL's cycle behaviour, MBIST and scan
  included.
- Timing of the macro paths at SS: the flat timing run of ``make signoff``
  (``scripts/flat_timing.py``: the top and its eight partitions with the
  sign-off parasitics of both levels) reports the worst path into the
  macros' address pins, into their enable and write data pins, and out of
  their read data, over all 32 macros, and fails on a negative one. The
  paths are the same in func, mbist and capture, since the MBIST
  multiplexer lies ahead of the macro input registers and the compare
  behind the read register. Shift mode has the 10 ns shift clock.

  ===============================  ===========  ==========
  path                             setup at SS  hold at FF
  ===============================  ===========  ==========
  register to macro address        +560.5 ps    +20.7 ps
  register to macro enable, data   +528.2 ps    +14.6 ps
  macro read data to register      +592.1 ps    +149.5 ps
  ===============================  ===========  ==========

  Each path is one register and the macro with wire and buffers between
  them, so the replay read in the NAK loop has more than 0.5 ns to spare at
  SS of its 0.889 ns cycle. The release-1.1 layouts read within 27 ps of
  these figures.

RTL freeze
----------

The RTL was first frozen at commit 28e71a9, on which the partition was
signed off. The top's first whole sign-off run then called for one change:
in capture mode the register block, built for half the clk rate, missed
setup by 171 ps because ``test_mode`` held its clock gate open, so the gate's
test enable became ``scan_en`` (run record "Top route to GDS"). The partition's
RTL is unchanged by it. The RTL is frozen again at commit d90f9f9, and a
later change to it goes through an ECO on the frozen databases.

Port inputs registered at their pins
------------------------------------

This is an RTL change after the freeze at d90f9f9, in the partition
``d2d_link`` only (design review case C4). Its reason is the sign-off slack
report of the top: setup -20.5 ps at SS on the eight ``phy_link_up`` inputs
(run record "Whole sign-off from a clean checkout"). ``phy_link_up`` reached
the link state, the beat position and valid registers, the delivery start and
request, ``txl_ready`` and ``phy_tx_valid`` through logic, and
``phy_rx_valid`` had the same shape.

``phy_link_up`` and ``phy_rx_valid`` are now plain flops beside their pins,
reset by ``rst_n``, and ``cfg_enable`` with ``mbist_mode`` is registered beside
them. The link is active when both registers are high and it waits for no
retrain (interface specification, Link clear), in the same cycle as the former
link register. The beat register captures ``phy_rx_data`` every
cycle with no enable, and the registered pair qualifies the beat at the beat
register's output, one stage after the pins, so the beat of the first cycle
of link-up is still taken and no cycle is added: the bench measures a release
latency of 5 cycles (limit 8) and a NAK loop of 8 (limit 10), as before, and
the unit bench 3 cycles from ``txl`` to ``phy_tx`` and 5 from an ACK to
``txl_ready``. The ports that must fall in the cycle after ``phy_link_up``
falls (``txl_ready``, ``phy_tx_valid``), and the delivery port's valid and
request, are their registers ANDed with the registered link state, one gate
after registers. The partition's ports are unchanged. Against the frozen
RTL, on 200,000 random cycles with link drops, resets and CRC errors, the
ports differ only after a link drop of one cycle, where the frozen RTL raised
``dlv_req`` for one cycle for a half that the link clear had discarded.

.. list-table:: Partition inputs and the logic before their first register
   :header-rows: 1

   * - input
     - before its first register
     - verdict
   * - ``phy_link_up``
     - link state into beat, delivery, ingress and egress logic
     - fixed: a plain flop at the pin
   * - ``phy_rx_valid``
     - with the link state into the beat valid and position registers
     - fixed: a plain flop at the pin
   * - ``cfg_enable``, ``mbist_mode``
     - one AND into the link register; ``mbist_mode`` also selects the
       macro input registers' source
     - fine: one gate, quasi-static
   * - ``cfg_replay_timeout``, ``cfg_ack_interval``
     - 16- and 8-bit comparators into the replay, control-flit and ready
       logic
     - fixed: registered at the pins (24 flops), though quasi-static
   * - ``txl_valid``, ``txl_first``
     - accept, flit start, the window sum into ``txl_ready``, and the flit
       boundary choice (NAK, replay, ACK) into the retry controller and the
       macro input registers: about ten levels, 12 to 14 after placement
     - fixed: the choice is computed for both values of the flit start and
       selected last (see below)
   * - ``dlv_grant``
     - start of a half, next-half choice into the delivery valid, request
       and half registers: four to five levels
     - not fixed: the grant is the switch's same-cycle handshake; a register
       would move the ownership rule of the interface specification
   * - ``mbist_cmd_inv``, ``mbist_cmd_checker``, ``mbist_cmd_addr[0]``
     - AND, XOR and the test multiplexer into the macro write data and
       the expected-value pipe
     - not fixed: memory test only; a register moves the march pipeline
       that the top's sequencer counts for FAIL_ADDR
   * - ``mbist_cmd_valid``, ``mbist_cmd_we``, ``mbist_cmd_addr``
     - the test multiplexer into the macro input registers
     - fine: one gate
   * - ``phy_rx_data``, ``rdret_in``
     - none
     - fine: pure data into a register
   * - ``txl_data``
     - a multiplexer with a registered select (SEQ and KIND fill)
     - fine: data, one gate
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - not read by the RTL; the flow stitches the chains
     - fine: scan and test pins
   * - ``clk``, ``rst_n``
     - clock; synchronous reset with the link state
     - fine: clock and reset

``txl_valid`` and ``txl_first`` cannot be registered at their pins without a
change of the interface specification: at a flit boundary the choice between
a new data flit and an ACK control flit, and the window count behind
``txl_ready`` in the next cycle, depend on whether beat 0 is taken in the
same cycle. A registered valid would make ``txl_ready`` fall for a pending ACK
(which the specification forbids) or shrink the window by one flit (the
workload runs at the window's limit).

Instead the retry controller computes its boundary choice for both values of
the flit start from registers alone, and the flit start, two gates after
``txl_valid``, selects between them in the last gate. This is a second RTL
change after the freeze, with the top's sign-off slack report of the
release run as its reason: setup -19.8 ps at SS on ``txl_valid`` and
``txl_first`` of every link. ``link_retry_choice`` holds the choice (NAK,
replay, ACK), the retry buffer port, the next state and ``start_allowed``
for one value of the flit start; the controller holds two copies. The
function is unchanged, which tests/retry_choice proves by induction against
the frozen controller (and fails on a copy whose choice ignores the flit
start); the bench's figures are unchanged (release 5 cycles, NAK loop 8).
The partition's synthesis estimate on these paths went from -123.3 to -60.3
ps and its routed slack from -21.1 to +16.9 ps at SS, both on the flow's
515 ps budget for these pins (run record "Closure of the top's last
misses").
