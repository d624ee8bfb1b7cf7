Integration notes
=================

Hershey-D2D is delivered as the top ``d2d_top`` with eight copies of the
hardened partition ``d2d_link``. Chip integration places ``d2d_top``, 1,499.904
by 150.66 um, along the die's south edge with the PHYs abutting its south
edge, and the fabric, transmit layer, register and test interfaces to the
north. The partitions stand in a row 4.86 um above the south edge, on a
1.728 um step from the top's origin, with 10.368 um side channels, 8.64 um
margins and an 11.88 um north channel. The 4.86 um strip under them holds
one buffer of the top for each PHY port.

Views
-----

``make views`` writes the hand-off views of both levels from their final
layouts (the partition's ``6_final`` and the top's ``7_eco``) into
``build/views/d2d_link/`` and ``build/views/d2d_top/``. The variable
``VIEWS_OUT`` moves the ``build/views`` folder. The views follow the content
of the final layouts rather than the stages' rules, so ``make views`` lays out
only a level whose final layout is missing. After a change to the design,
``make d2d_top-eco`` must be run first, which lays out both levels.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written from
   * - layout
     - ``<level>.gds``
     - the final GDS, copied
   * - abstract
     - ``<level>.lef``
     - the partition's final abstract, copied; the top's final database
   * - timing
     - ``<level>_{ss,tt,ff}.lib``
     - the partition's final views, copied; the top's final database, one
       corner a session
   * - netlist
     - ``<level>.v``
     - the final netlist, copied
   * - parasitics
     - ``<level>_{ss,tt,ff}.spef``
     - the final database, one corner a session
   * - constraints
     - ``<level>_{func,shift,capture,mbist}.sdc``
     - ``constraints/<level>/<mode>.sdc`` as read on the final database
   * - pin order
     - ``<level>_pins.csv``
     - the final DEF
   * - scan map
     - ``<level>_scan.csv``
     - the final netlists
   * - memory-test map
     - ``<level>_mbist.csv``
     - the final DEFs

The timing views of both levels are written one corner per session from the
flow's constraints without ``set_driving_cell``, so each corner's
clock-to-output is its own and no port driver is folded into the arcs. The
top's views read the partition's views as the model of each ``u_link<n>``.

The mode constraints are read with the final netlist's names and written
again, so every ``get_cells`` and ``get_pins`` of the sources is resolved to
the instances it matched. Each file keeps its ``set_driving_cell`` lines.

The parasitics hold coupling capacitances. The kit's extraction rules have a
single model, so the three corners' SPEF files of a level are extracted alike
and differ only in the rounding of a few values. The top's file covers the
top's own wires, and the partition's file is read once for each
``u_link<n>``.

The partition's abstract keeps the 20 um band along the north edge free of
M6, and the top routes its switch buses there. The layout tool's abstract
grows its obstructions until they merge, which covers each row of edge pins
with one strip. ``flow/lib/abstract.py`` opens the 0.5 um strips along the
pin rows (M6 west and east and M5 north in the partition, and also M5 south
at the top) and puts back as obstructions only the metal there that is not a
pin's shape.

Pins
----

The partition's PHY pins lie on its south edge. Each meets a BUFx2 of the
top in the south strip, and the top's PHY port lies at the die edge straight
below it, so every link's PHY ports lie at the partition's pin positions
shifted by the partition's x origin, and one PHY design abuts every link.
The transmit-layer, delivery, configuration, event, MBIST and test pins lie on
the north edge, with clock, reset and test pins in its middle.
``rdret_in[i]`` on the west edge and ``rdret_out[i]`` on the east edge lie at
the same height for every bit, so neighbouring partitions connect straight
across the side channel.

At the top, the two fabric ports of a pair are interleaved bit by bit on the
north edge, in a row centred between the two links' delivery pins, which lies
over the pair's even link. ``rdret_in`` enters on the die's west
edge and ``rdret_out`` leaves on its east edge at the partitions' heights.
All pins are on M5 except the read-return pins, which are on M6.

The pin order table of each level lists every signal pin, one row a pin:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``pin``
     - port name, with its bit
   * - ``bus``, ``bit``
     - port name without the bit, and the bit (empty for a single pin)
   * - ``direction``
     - ``input`` or ``output``
   * - ``side``
     - the edge within 1 um of the pin shape, or ``none``
   * - ``layer``
     - metal layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape in the level's coordinates
   * - ``order``
     - position along its edge from 0, counted from the west end of the north
       and south edges and from the south end of the west and east edges

``scripts/check_pins.py`` holds a table, or a DEF, to these rules. Every pin
must lie on its planned edge and layer, and ``rdret_in[i]`` and
``rdret_out[i]`` must lie at the same height within 1 nm at each level. Given
the top as well, it checks that the top's read-return pins lie at the
partition's heights (the partitions stand on the die's south edge) and that
each link's PHY pins lie at one x offset from the partition's. CI runs it on
the placed partition (``make ci-pins``), and ``make check-pins`` runs it on
both levels' tables.

Both levels' tables of release 1.3, as of release 1.2, pass (``make check-pins``). The top's
straps are drawn where the partitions' pins leave room for them: its M6
straps at heights of the partitions' own, and its M5 straps every 5.184 um,
a pitch that divides the partitions' 186.624 um step, with the partition's
M5 edge pins kept clear of that pattern (plan, Floorplan). Release 1.1 had
57 read-return bits and the PHY pins of six links up to 0.19 um off.

Clocks and resets
-----------------

``clk`` enters at the north centre and is distributed by the top's trunk:
a root buffer at the die's middle and runs of SLVT repeaters, at most 100 um
apart on default-width M6 with twice the spacing, to a tap above each
pair's middle, six stages from the root. Each tap drives its two
partitions' clock pins directly. The partition's port registers sit behind
its pin by an insertion that grows with the pin's transition; the
partition's flow tables it for each corner (``d2d_link_<corner>.insertion_table``,
174 ps at SS and 112 ps at FF behind an ideal pin, about 196 and 124 ps at
the 100 ps of transition that the tap nets give), and the top's registers
under each tap are aimed at each pin's arrival plus the insertion at its own
transition. On the layout of release 1.4, on sign-off's parasitics, the
taps see the clock at 313 to 318 ps at SS and 228 to 232 ps at FF, the partition
pins at 344 to 354 ps and 258 to 269 ps, and the top's registers at a mean of
557 to 581 ps at SS by pair. The hand-off views are those of the last release
run until the next one. The register block's ``clk_axi`` comes from its clock gate
behind the middle tap, as do three gates of the same cell that stay open in
every mode for the registers beside it. ``clk_axi`` has the edges 1, 2 and 5
of ``clk``: it is high for one ``clk`` phase in each of its periods. ``clk_axi_en`` must be driven high in
every second ``clk`` cycle by the die's clock controller, in phase with the
AXI master's clock. ``rst_n`` must be held low for 16 ``clk`` cycles and
``axi_rst_n`` for 4 ``clk_axi`` cycles. The PHY must hold ``phy_link_up`` low
from a ``rst_n`` reset until it has retrained, and must keep it low while
``mbist_mode`` is high.

Software that clears LINK_CFG.ENABLE on a trained link sets it to 1 again
before ``phy_link_up`` rises from a retrain: a link whose PHY is up while
ENABLE is 0 waits for the next retrain, because the far end goes on with its
own session. This holds also after ``axi_rst_n`` alone, which returns ENABLE
to its reset value 1.

Test
----

Scan chains shift with ``test_mode`` and ``scan_en`` high on ``clk`` at up to
100 MHz. Scan port bit 8n+c is chain c of ``u_link<n>`` and bits 64 and up are
the top's chains. ``scan_in[71]`` and ``scan_out[71]`` carry no chain. ASAP7's
scan flops have only an inverted output, so the data inverts at every flop.

The scan map gives each chain's flops in shift order. It is traced through
the final netlist from each ``scan_in`` bit to its ``scan_out`` bit, through
buffers and inverters, and the top's map runs on through the partition's
netlist, so it lists every chain of the die. On the last full run both maps
equal the order in which the flow stitched the chains: 6,655 flops in eight
chains in the partition, and 59,444 flops in 71 chains in the die.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``chain``
     - scan port bit of the level
   * - ``position``
     - place in the chain from 0, next to ``scan_in``
   * - ``flop``
     - instance name; at the top, a partition's flop is ``u_link<n>/<name>``
   * - ``level``
     - ``d2d_link`` or ``d2d_top``, the level that holds the flop

Memory test runs with ``mbist_mode`` high and every link down. Software
writes MBIST_CTRL.START, polls MBIST_STATUS until DONE, and reads FAIL,
FAIL_MACRO and FAIL_ADDR. FAIL_MACRO bits 12:10 give the link and bits 9:8
the macro, and macro k of a link holds bits ``128k+127`` to ``128k`` of the
retry word:

.. list-table::
   :header-rows: 1

   * - FAIL_MACRO
     - instance
     - retry word bits
   * - 4n + 0
     - ``u_link<n>.u_retry_buffer.u_ram0.u_macro``
     - 127:0
   * - 4n + 1
     - ``u_link<n>.u_retry_buffer.u_ram1.u_macro``
     - 255:128
   * - 4n + 2
     - ``u_link<n>.u_retry_buffer.u_ram2.u_macro``
     - 383:256
   * - 4n + 3
     - ``u_link<n>.u_retry_buffer.u_ram3.u_macro``
     - 511:384

The memory-test map gives each macro's place beside its number. The top's
map has one row for each of the 32 macros. The partition's has four rows,
without ``fail_macro`` and ``link``, in the partition's coordinates.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``fail_macro``
     - value of FAIL_MACRO, 4n + k
   * - ``link``, ``macro``
     - n and k
   * - ``instance``
     - ``u_link<n>/u_retry_buffer.u_ram<k>.u_macro`` at the top
   * - ``rows``
     - retry buffer rows held, ``0-255``, where row 4f + b holds beat b of
       flit slot f
   * - ``column``, ``word_bits``
     - k, and the bits of the retry word in that column
   * - ``orient``
     - orientation of the macro
   * - ``x_min_um`` to ``y_max_um``
     - outline of the macro in the level's coordinates

``scripts/netlist_mbist.py --mbist-map`` reads the top's map and names the
macro that its fault run flagged, with its rows, bits and outline.

Budgets, supplies and power
---------------------------

The top's port budgets are those of the specification, and the partition's
are derived from them in the budgets document. The phy pins' budget of 393
ps counts the strip buffer and its wire (27 to 32 ps at SS), 30 ps of clock
alignment and 23 ps of OCV on the top's share of the tree; the other
partition budgets stand 23 ps looser than that sum, and the top's timing
holds them. The partition repairs the hold of its inputs behind a top
buffer as if they came 25 ps early, derived from both clock paths' derates
over the top's share of the tree, and those behind a top register as they
are (budgets document, "Hold at the partition's inputs").

VDD and VSS are pins on the M9 straps, 1.6 um wide every 25 um for each
supply, over the whole die. The grid assumes that every strap is fed along
its length, as by bumps on it at the bump pitch: the static drop analysis
feeds the straps whole. M8 runs 2.0 um straps every 6.25 um, and M7 straps
every 2.72 um over the partitions reach their M6 supply pins. A partition
draws about 61 mW on the bench's workload at TT (63.6 mW in release 1.2).

Estimates
---------

The macros have only a typical timing view, so every timing figure through
them carries a 10% derate and rests on that view. Power and IR-drop figures
take 4 mW for each macro and are estimates.

The views that rest on the typical-only macro model are the SS and FF timing
views of both levels, whose sessions read the macro's typical view at every
corner. The top's timing views also rest on the partition's timing views in
place of its netlist, so they are estimates beside flat timing across both
levels. The top's abstract is written from a
database that holds each partition as its abstract, so its obstructions over
the partitions are as coarse as the partition's own. The top's parasitics
are extracted with the partitions present only as their abstracts, so
couplings from the top's wires to the partitions' metal are missing. The
layouts, netlists, pin tables and both maps are taken from the final layouts
as they are.

Pending items
-------------

The items below are open, each with its figure from release 1.4 (2865809,
run record "RTL mends and release 1.4"). The rows of ``signoff/pending``
hold the same figures.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - top cell area and hold cells
     - 5,858.4 um2 against 5,650; 11,759 hold and delay cells
       against 8,000
     - the ``fab*`` ports and the strip's ``phy*_tx_*`` outputs share no
       clock path with their reference and pay both derates on a clock
       latency of about 330 ps at FF, and the ECO repairs hold to 10 ps
   * - clock alignment of pairs 1 to 3, flat
     - +27.5 to +34.0 ps at SS against 20 ps; +15.6 to +21.8 ps at FF against 10 ps
     - the chains are fitted before the ECO's reroute
   * - partition budgets
     - all but the phy's 23 ps looser than derived
     - not derived again on the trunk
