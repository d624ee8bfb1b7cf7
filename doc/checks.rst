Project checks
==============

The sign-off command judges most of Hershey-D2D. The scripts in ``scripts/``
described here cover the rest: the scan chains as simulated, the state of the
control outputs after reset from an unknown start, the memory test on the
gate-level netlists, the floorplan figures and timing across both levels at
once. Each script prints its figures as ``FIGURE name value``, names every
failure on a line that starts with ``FAIL``, and exits 1 on any failure. A
script that cannot read an input or run its tool fails in the same way.

The three simulation scripts take the simulator command from the environment
variable ``SIMULATOR`` and default to ``tools/simulate.sh``. They run the
netlists with the kit's cell models from ``$FLOW_HOME``, copied at run time
under ``build/scripts/`` with one copy for each threshold voltage. Generated
harnesses and logs stay in ``build/scripts/`` and are not committed.

Limits
------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - script
   * - flops in one scan chain
     - at most 1,200
     - ``scan_shift.py``
   * - longest over shortest chain of the die
     - at most 1.10
     - ``scan_shift.py``
   * - control outputs after reset
     - 0 or 1 in every bit
     - ``reset_xsim.py``
   * - ``FIGURE mbist_cycles``
     - at most 20,000
     - ``netlist_mbist.py``
   * - partition utilization
     - reported against the 46% target
     - ``measure.py``
   * - channel width at the top
     - at most 12 um, and no overlap
     - ``measure.py``
   * - SLVT share of standard cells
     - at most 28% at each level
     - ``measure.py``
   * - flat setup and hold WNS
     - not negative in any mode or corner
     - ``flat_timing.py``
   * - top's registers under a tap against the partitions' port registers
     - within 20 ps at SS and 10 ps at FF, in func
     - ``flat_timing.py``
   * - hold and delay cells
     - at most 3,000 a partition and 8,000 at the top
     - ``hold_chains.py``
   * - placed cells of the die (8 partitions and the top)
     - at most 335,000
     - ``hold_chains.py``
   * - pin edge and layer
     - as the floorplan plans
     - ``check_pins.py``
   * - read-return pin heights
     - equal within 1 nm
     - ``check_pins.py``

Scan shift
----------

``scan_shift.py`` simulates a shift through every chain of a stitched netlist
with ``scan_en`` and ``test_mode`` high, ``mbist_mode`` low and a 10 ns clock.
A random pattern is shifted into every chain at once and read at
``scan_out`` for as many cycles again. Because ASAP7's scan flops have only
``QN``, the bit from the flop at position j of a chain is inverted j + 1
times, and a chain of n flops returns the bit shifted in n - 1 cycles
earlier, inverted when n is odd.

The script measures each chain's length as the delay at which ``scan_out``
follows ``scan_in`` with that inversion, and compares it with the scan map. It
then reads every flop's ``QN`` in 24 consecutive cycles and compares each with
the bit that its position in the map predicts, which finds flops out of
order. Each chain is reported with its scan port bit, length and first and
last flop.

.. list-table::
   :header-rows: 1

   * - option
     - use
   * - ``--netlist``
     - the level's stitched netlist; at the top, repeated with the partition's
   * - ``--map``
     - the level's scan map (``chain``, ``order``, ``flop``, tab-separated)
   * - ``--partition-map``
     - at the top, the partition's map, applied to ``u_link0`` to ``u_link7``
   * - ``--other-map``
     - another level's map, counted in the balance only
   * - ``--model``
     - macro models, such as ``tb/models/fakeram_256x128.sv``

Chain c of link n is on scan port bit 8n + c, and the top's chain c on bit
64 + c. The top's run therefore covers all chains of the die. A partition's
run counts the top's chains in the balance only when ``--other-map`` names
the top's map, and otherwise says that its balance covers the partition
alone.

It fails on a flop of the map that is missing from the netlist or is not a
scan flop, a chain whose output follows its input at no length (broken,
inverted or unknown), a measured length that differs from the map, a flop out
of order, a chain over 1,200 flops, and chains more than 10% apart.

Reset from X
------------

``reset_xsim.py`` simulates a level in four states from an all-X start. Every
input is held at 0 apart from the clock, ``clk_axi_en`` (high in every second
cycle) and the resets. ``rst_n`` is held low for 16 ``clk`` cycles and
``axi_rst_n`` for 4 ``clk_axi`` cycles (8 ``clk`` cycles), which are the
minimum lengths, and a reset that the level does not have is left out. Every
control output is then read in 16 cycles, starting 5 cycles after ``rst_n``
rises, so that the four-stage reset pipeline has passed.

Every output port counts as control except the data buses
``phy*_tx_data``, ``fab*_data``, ``dlv_data``, ``rdret_out`` and
``s_axi_rdata``. ``scan_out`` is also left out, because the last flop of a
chain may hold data without a reset. The script runs the RTL of a design file
(``--design designs/d2d_top.json``), a netlist (``--netlist`` with
``--top``), or both, and fails on the first X or Z bit of each control
output, naming the port, the bit and the cycle.

Memory test on the netlists
---------------------------

``netlist_mbist.py`` runs the bench's ``+test=mbist`` and
``+test=mbist_fault`` runs on the top's netlist with the partition's netlist.
The runs and their plusargs are taken from the design file
(``designs/d2d_top.json`` by default), or from ``tb/run.sh`` while the design
file lists none. The bench's own files are those of ``tb/bench.f`` outside
``rtl/`` and ``tb/models/``. Cells are untimed, and their flops start from a
seeded random state, as in the sign-off gate-level runs, because the bench
judges its outputs from cycle 4 on. The project's ``fakeram_256x128`` model
and its clock-gate cell model replace the kit's models of the same names.
``+period_ns`` is added from the design file, as in the sign-off bench
runs.

Each run must end with ``BENCH PASS``. The plain run must print
``FIGURE mbist_cycles`` at most 20,000. The fault run must arm the stuck bit
in exactly the macro that its plusargs name, as printed by the macro model.
The bench itself checks that ``MBIST_STATUS`` flags that macro and address.

With ``--mbist-map`` and the top's memory-test map, the script names the
flagged macro by its FAIL_MACRO number, 4n + k for macro k of link n, with
its retry buffer rows, word bits and outline. It fails if the map gives
another instance for that number than the one in which the stuck bit was
armed. Without the option it runs as before.

Floorplan figures
-----------------

``measure.py`` reads a placed or final DEF with the kit's LEF and, at the
top, the partition's LEF (``--lef``). A DEF that contains ``d2d_link``
instances is taken as the top.

.. list-table::
   :header-rows: 1

   * - figure
     - how it is measured
   * - ``d2d_link_utilization_pct``
     - area of cells, taps and macros over the core, which is the bounding
       box of the rows, without fill and decap cells
   * - ``d2d_top_channel_<side>_um``
     - gaps west of the first partition, between neighbours, east of the
       last, and south and north of the row
   * - ``<design>_slvt_pct``
     - cells whose master ends in ``_SL`` over all standard cells, without
       fill, decap and tap cells, from ``--netlist`` when given and otherwise
       from the DEF

The plan's channels are 10 um between partitions and at the west and east
edges, and 12 um on the north side. A gap within 1 nm of the limit passes.

Pin order
---------

``check_pins.py`` reads the partition's pin table (``--partition``) and
optionally the top's (``--top``), each either as the CSV that
``pin_order.py`` writes or as a DEF. The rules are given in the integration
notes, section "Pins". The script fails on a pin with no planned edge, a pin
on another edge or layer than planned, a read-return bit whose input and
output lie at different heights, a top read-return pin away from the
partition's height, and a link whose PHY pins do not share one x offset from
the partition's. It prints the offset of each link as
``FIGURE phy_offset_um_link<n>``.

Flat timing
-----------

``flat_timing.py`` runs ``flat_timing.tcl`` once for each mode and corner,
in at most three sessions at a time, because a session with several corners
loaded mixes their clock latencies. Each session reads the kit's SS or FF
Liberty for the three threshold voltages and the ``fakeram_256x128``
Liberty, the partition's and the top's final netlists, the top's SPEF and the
partition's SPEF once for each of ``u_link0`` to ``u_link7`` (with
``-path``), and ``constraints/d2d_top/<mode>.sdc``. Clocks are propagated
when parasitics are read.

The timer command is taken from ``TIMER`` and defaults to OpenSTA's ``sta``.
Without SPEF files the run says "no parasitics" and times the netlists with
wire estimates and ideal clocks, which serves only to test the plumbing on
placed netlists.

The figures are ``flat_setup_wns_ps_<mode>_<corner>``,
``flat_setup_tns_ps_<mode>_<corner>`` and the same for hold. The script
fails on a negative WNS, on any file the session cannot read, on an error or
a "not found" message in the log, and on a result line that is missing or
cannot be read.

A clock gate whose test enable is held at 1 passes no edge in the timer, nor
one whose function enable is held at 1. The test enable is released to 0,
and a function enable held at 1, or held at 0 behind a test enable that
opens the gate, is set to don't care, so that every gate is timed as open as
it is in that mode.

The session also measures the clock alignment of the two levels. A pair's
tap is the cell that drives both partitions' clock pins. The top's
registers in its clock fanout are compared with the partitions' port
registers, those on paths from or to their data pins, and the difference of
the two mean late arrivals is the pair's alignment. Func is judged, within
20 ps at SS and 10 ps at FF; the other modes' figures are printed. The
middle group, the registers around the register block's clock gate, is
judged against the partitions of its tap when it hangs on a pair's tap;
hung on a branch of its own, its offset against all pairs is reported and
not judged. With ``--require-taps``, as ``make signoff`` runs it, a die
without pair taps or without the gated clock fails.

The session also gives the mean arrival of the gated (``clk_axi``) and
free registers beside that gate, their difference, and the worst hold
between ``clk`` and ``clk_axi``. Where the gate hangs on a chain of clock
buffers of its own, the free group is taken at the first net ahead of the
chain that feeds other clock sinks, and a die where that net feeds nothing
else fails. The difference of the two means is reported, not judged; hold
between the two clocks is judged with the rest.

Each session names the reference register of the port budgets and reports
the worst hold path of each interface (through the partitions' ``txl``,
``phy_rx``, ``rdret_in`` and ``dlv_data`` pins, and into the ``fab`` and
``phy_tx`` ports) with the credit of its shared clock path. These figures
are reported, not judged.

Hold and delay cells
--------------------

``hold_chains.py`` reads a level's final DEF and netlist with the kit's and
the macros' LEF for pin directions. A hold or delay cell is one that
``cell_classes.py`` counts as such. Connected hold cells form one chain, and
the chain is named by its two ends, seen through port buffers and single-load
repeaters: a port by its bus, a partition pin by its bus, a scan input, a
register, a macro or other logic. The table gives chains and cells by
interface, with the level's placed cells. With the partition's DEF as well,
the script counts the die as the top's placed cells and the partition's times
the number of copies in the top's DEF. It fails on a limit that is exceeded,
on a hold cell that lies in only one of the two files, on a pin of unknown
direction and on a file that it cannot read or parse. A limit that the
sign-off pending file lists as ``project:<level>:<limit>`` (``hold_cells``,
``placed_cells``, ``die_placed_cells``) is reported as open with that row's
reason.

Tests
-----

``tests/scripts/`` runs each script on the small cases in ``tests/cases/``,
once on an input that passes and once on an input that breaks each limit, so
every check is seen to fail. The whole set takes about half a minute.
