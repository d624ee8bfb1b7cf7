Hershey-D2D interface specification
====================================

Hershey-D2D is the receive and retry subsystem of an eight-link UCIe die-to-die
adapter. This document gives what is seen at the ports and registers of
``d2d_top`` and of its link partition ``d2d_link``, fully enough to verify the
design from. Times are in cycles of ``clk`` (888.888 ps) unless stated. The
cycle in which a beat is on a port is that beat's cycle.

Flit format
-----------

A flit is 256 bytes sent as four 512-bit beats, beat 0 first. Byte ``i`` of a
beat is bits ``[8i+7:8i]``, and beat ``b`` carries flit bytes ``64b`` to
``64b+63``. Half 0 is beats 0 and 1, half 1 is beats 2 and 3.

The last two bytes of each half hold its CRC: bits ``[511:496]`` of beats 1 and
3 are ``crc[15:0]``. The header sits in the first bytes of beat 0.

.. list-table:: Flit header (beat 0)
   :header-rows: 1

   * - bits
     - field
     - data flit
     - control flit
   * - 0
     - KIND
     - 1
     - 0
   * - 1
     - NAK
     - 0
     - 1 asks for a replay from ACK + 1
   * - 2
     - STACK
     - stack ID, from the transmit layer
     - 0
   * - 7:3
     - reserved
     - as given by the transmit layer
     - 0
   * - 15:8
     - SEQ
     - sequence number, modulo 256
     - 0
   * - 23:16
     - ACK
     - cumulative ack of the sender's receiver
     - same
   * - 511:24 (beat 0), beats 1 to 3
     - payload
     - from the transmit layer, less the CRC fields
     - 0, less the CRC fields

The transmitter overwrites bits 0, 1 and 15:8 to 23:16 of beat 0 and the CRC
fields of beats 1 and 3 of every flit that the transmit layer hands over. Bit 2
and all other bits pass unchanged.

CRC
---

The CRC is CRC-16 with the polynomial 0x8BB7 (x^16 + x^15 + x^11 + x^9 + x^8 +
x^7 + x^5 + x^4 + x^2 + x + 1), computed over the 126 bytes that precede the
CRC field in the half, byte 0 of the half first and each byte from bit 7 down
to bit 0::

    crc = seed
    for k in 0 .. 125:
        for j in 7 .. 0:
            feedback = crc[15] ^ byte[k][j]
            crc = (crc << 1) & 0xFFFF
            if feedback: crc ^= 0x8BB7

There is no final inversion. The seed is 0xFFFF for half 0 and
``{8'h01, SEQ}`` for half 1, where SEQ is the sequence field of the same flit's
beat 0. Half 0's constant seed leaves its whole header protected. The seeds
differ in their upper byte for every SEQ, so a half in the place of the other
half (a two-beat slip) always fails, and half 1 of one flit never passes in
the place of half 1 of another. The half 1 of a control flit carries a CRC
with SEQ 0, and the receiver does not check it.

Link protocol
-------------

Each link runs go-back-N retry in both directions. Both ends follow these
rules, and the bench's model of the far end follows them too.

Transmitter
~~~~~~~~~~~

The transmitter keeps ``next_seq`` (the SEQ of the next new data flit) and
``acked`` (the SEQ of the last flit that the far end acknowledged). After a
link clear, ``next_seq`` is 0 and ``acked`` is 255. The outstanding flits are
``acked + 1`` to ``next_seq - 1``, and their count is
``(next_seq - acked - 1) mod 256``. A new data flit is started only while fewer
than ``RETRY_DEPTH`` (64) flits are outstanding.

Every beat of a new data flit is written to the retry buffer at word
``{SEQ mod RETRY_DEPTH, beat}`` as it is sent. The buffer stores the flit
without ACK, NAK or CRC. Those are filled at the PHY transmit register for
every flit sent, new or replayed, so a replayed flit carries the current ACK
and a CRC computed afresh.

The retry buffer of a link is four macros that share one enable. In
functional use a macro is enabled only in a cycle in which it is written with a
beat of a new data flit or read for a beat that is replayed, and never while
the link is not active (a link clear may discard the beats then in flight); in
memory-test mode only the march enables it, once for each of its 5,120
operations (2,560 writes and 2,560 reads, every read compared), and not at all
while no march runs.

An ACK value ``a`` is inside the window when
``1 <= (a - acked) mod 256 <= outstanding``. It then retires the flits up to
``a``, and ``acked`` becomes ``a``. Any other ACK value is ignored. ACKs are
taken from every received flit whose half 0 passes its CRC, data or control,
in every receiver state.

A control flit with NAK set and ACK ``a`` first retires as above, provided
``(a - acked) mod 256 <= outstanding``; otherwise the whole NAK is ignored.
It then requests a replay of every flit still outstanding, if any. A replay
starts at the next flit boundary of the transmitter: a data flit in progress
is finished first. The first replay read of the retry buffer is issued only
after the last beat of that flit has been written. Replayed flits go out in
SEQ order, back to back, before any new flit. A NAK control flit sent between
two replayed flits is followed by 3 idle cycles before the next replayed
flit. At each replayed flit's start, a flit already retired by an ACK
received meanwhile is skipped. A NAK that arrives during a replay restarts it
from the NAK's ACK + 1 at the next flit boundary.

A NAK acts 3 cycles after the last beat of its half on ``phy_rx``. Whether it
asks for a replay is decided on the flits outstanding in that cycle, and a
flit taken on ``txl`` in that cycle or later does not count. The replay then
sends every flit outstanding when it starts.

The replay timer counts cycles while flits are outstanding and no replay is
in progress. It clears when an ACK retires a flit and when a replay starts.
It starts a replay of all outstanding flits, as a NAK would, when its count
reaches ``REPLAY_TIMEOUT`` or is above a value just written. Lowering
``REPLAY_TIMEOUT`` below the count therefore starts one at once. A timeout of
0 disables the timer.

Receiver
~~~~~~~~

The receiver keeps ``exp_seq`` (the next data flit it expects, 0 after a
clear), ``exp_half`` (0 or 1) and a WAIT flag. Its cumulative ACK is
``exp_seq - 1``: the last data flit of which both halves were released. For a
received data flit with SEQ ``s``, ``d = (s - exp_seq) mod 256``: ``d = 0``
is the expected flit, ``d >= 128`` a duplicate and ``1 <= d <= 127`` a gap.

Half 0 of each flit:

.. list-table::
   :header-rows: 1

   * - condition
     - action
   * - CRC fails
     - count a CRC error; NAK and enter WAIT unless in WAIT; drop the flit
   * - control flit
     - take ACK; act on NAK; never delivered, in any state
   * - data, expected, ``exp_half = 0``
     - take ACK; release half 0 (leave WAIT); ``exp_half`` becomes 1
   * - data, expected, ``exp_half = 1``
     - take ACK; drop half 0 (it was released before); check half 1
   * - data, duplicate
     - take ACK; drop the flit; request an ACK control flit
   * - data, gap
     - take ACK; NAK and enter WAIT unless in WAIT; drop the flit

Half 1 is checked only for the expected data flit whose half 0 passed. If its
CRC passes, it is released, ``exp_seq`` advances and ``exp_half`` becomes 0.
If it fails, a CRC error is counted, a NAK is sent and WAIT entered unless in
WAIT, and ``exp_half`` stays 1, so the replayed half 0 is dropped and its
half 1 released.

A half that passes but finds no room for both its beats in the delivery FIFO
is dropped, and sends a NAK and enters WAIT unless in WAIT. Its state does not
advance. The delivery FIFO holds two halves (four beats), and room is counted
after the beat read in the same cycle. This is the link's flow control when
both links of a pair send to one stack.

In WAIT the receiver releases nothing but the expected half. WAIT ends when
the expected half passes and is released. One NAK is sent on entering WAIT,
and a lost NAK is covered by the far end's replay timer.

ACK and NAK control flits
~~~~~~~~~~~~~~~~~~~~~~~~~

Every flit sent carries the receiver's ACK after all halves released whose
last beat was on ``phy_rx`` at least 5 cycles before the flit's beat 0 on
``phy_tx``. A NAK request is sent as a control flit with NAK set at the next
flit boundary. NAK requests made up to the cycle in which a NAK control flit
starts share that flit. An ACK is pending once the receiver's ACK differs from
the last one sent, or a duplicate was dropped. It is sent as a control flit at
a flit boundary when no data flit is due there and the ACK has been pending
for at least ``ACK_INTERVAL`` cycles; after a duplicate it goes at once. Any
flit sent clears the pending ACK.

At a flit boundary the transmitter sends, in this order of priority: a NAK
control flit, a replayed flit, a new data flit, an ACK control flit.

Link clear
~~~~~~~~~~

A link is active while ``phy_link_up`` is high, ``LINK_CFG.ENABLE`` is 1,
``mbist_mode`` is 0 and the link is out of reset. The link samples these
conditions in a register. However, a link that ENABLE or ``mbist_mode`` held
inactive while ``phy_link_up`` stayed high stays inactive (``txl_ready`` and
``phy_tx_valid`` low, ``phy_rx`` ignored, LINK_STATUS 0) until ``phy_link_up``
has fallen and risen again, and then starts as after any link clear. The far
end cannot see a local ENABLE and goes on with its own session, and only a
retrain clears both ends. Beats on ``phy_rx`` are taken from the first cycle
in which ``phy_link_up`` is high. ``txl_ready`` and ``phy_tx_valid`` fall in
the cycle after ``phy_link_up`` falls: a beat taken on ``txl`` in the cycle in
which ``phy_link_up`` falls is lost with the link state, and the PHY ignores
``phy_tx`` in that cycle. While it is not active, all its sequence, ACK,
window, replay, timer and WAIT state is clear, ``phy_tx_valid`` and
``txl_ready`` are low, phy_rx beats are ignored, and halves not yet started on
the delivery port are discarded. A half whose first beat was delivered always
gets its second beat. The first valid beat on ``phy_rx`` after the link
becomes active is beat 0 of a flit. Memory-test mode may be entered only with
every link down, since the march overwrites the retry buffer.

Latency and throughput
----------------------

Without contention, and with no flit in transmission:

.. list-table::
   :header-rows: 1

   * - from (cycle c)
     - to
     - cycles
     - limit
   * - last beat of a half (0 or 1) on ``phy<n>_rx``
     - its first beat on its fabric port
     - 5
     - 8
   * - last beat of a NAK half on ``phy<n>_rx``
     - first replayed beat on ``phy<n>_tx``
     - 8
     - 10
   * - last beat of a half 0 on ``phy<n>_rx`` carrying a NAK that asks for a
       replay
     - first cycle in which ``txl<n>_ready`` is low at a flit boundary
     - 4
     -
   * - last beat on ``phy<n>_tx`` of a flit in transmission when a NAK
       arrives
     - first replayed beat on ``phy<n>_tx``
     - at most 4
     -
   * - beat 0 accepted on ``txl<n>``
     - that beat on ``phy<n>_tx``
     - 3
     -
   * - last beat of a half 0 on ``phy<n>_rx`` carrying an ACK
     - first cycle in which ``txl<n>_ready`` can accept beat 0 of a flit
       that the ACK made room for
     - 5
     -

The round trip at the retry buffer runs from the write of a flit's first beat
to the retirement of its entry. At one beat per cycle, 64 flits last 256
cycles, so a flit whose beat 0 is accepted in cycle t must be retired in time
for the flit accepted in cycle t + 256. Its last beat is on ``phy_tx`` in
cycle t + 6, so the ACK must be in a half 0 whose last beat is on ``phy_rx``
no later than cycle t + 251. The far end may therefore take up to 245 cycles
from the last beat of a flit on ``phy_tx`` to the last beat of the first half
0 that acknowledges it on ``phy_rx``. The sustained workload runs at that
limit, and each link then carries 64 bytes a cycle in each direction, 72 GB/s
at 1.125 GHz and 576 GB/s over the eight links.

Top ports
---------

For each link ``n`` (0 to 7); bus widths are bits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``clk_axi_en``
     - in
     - 1
     - high in every second ``clk`` cycle. ``clk_axi`` rises at the ``clk``
       edge that ends each cycle in which ``clk_axi_en`` is high
   * - ``rst_n``
     - in
     - 1
     - synchronous reset of the ``clk`` domain, active low
   * - ``axi_rst_n``
     - in
     - 1
     - synchronous reset of the ``clk_axi`` domain, active low
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - in
     - 1
     - mode pins (see Test)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72
     - bit 8n+c is chain c of link n; bit 64+c is top chain c
   * - ``phy<n>_rx_data``, ``phy<n>_rx_valid``
     - in
     - 512, 1
     - received beat
   * - ``phy<n>_link_up``
     - in
     - 1
     - PHY trained
   * - ``phy<n>_tx_data``, ``phy<n>_tx_valid``
     - out
     - 512, 1
     - transmitted beat
   * - ``txl<n>_data``, ``txl<n>_valid``, ``txl<n>_first``
     - in
     - 512, 1, 1
     - transmit-layer beat; ``first`` marks beat 0 of a flit
   * - ``txl<n>_ready``
     - out
     - 1
     - beat taken when valid and ready
   * - ``fab<n>_data``, ``fab<n>_valid``
     - out
     - 512, 1
     - delivered beat
   * - ``fab<n>_last``, ``fab<n>_half``
     - out
     - 1, 1
     - second beat of a half; half index of the flit
   * - ``fab<n>_link``
     - out
     - 1
     - 0 for link 2p, 1 for link 2p+1
   * - ``rdret_in``, ``rdret_out``
     - in, out
     - 288
     - read-return bus, one register stage in each link, eight in all
   * - ``s_axi_*``
     - 
     - 
     - AXI4-Lite slave on ``clk_axi``, 12-bit address, 32-bit data

The AXI4-Lite slave has ``awaddr``, ``awvalid``, ``awready``, ``wdata``,
``wstrb``, ``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``,
``araddr``, ``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid`` and
``rready``, all prefixed ``s_axi_``.

Transmit layer
~~~~~~~~~~~~~~

A beat moves when ``txl<n>_valid`` and ``txl<n>_ready`` are both high. The
transmit layer offers a flit as four beats in order, the first with
``txl<n>_first`` high. It may pause between beats. After the link becomes
active, beats offered at a flit boundary without ``first`` are taken and
discarded until a beat with ``first`` arrives, so a flit cut by a link drop
or reset is thrown away whole. ``first`` on a beat other than the expected
beat 0 is ignored. ``ready`` is low while the link is not active, while the
window is full, while a NAK or a replay is due or runs, and while a control
flit is being sent. A pending ACK alone never lowers it.

Fabric ports
~~~~~~~~~~~~

Pair p is links 2p and 2p+1. Port ``fab<2p>`` carries their halves for stack
0 and ``fab<2p+1>`` those for stack 1. A half is two beats in consecutive
cycles, the second with ``last`` high. Both halves of a flit go to its stack's
port, in order. The halves of one link keep their order on each port. The
halves of the two links of a pair may interleave on a port at half
boundaries, and ``fab<n>_link`` tells them apart. ``fab<n>_half`` lets a
stack discard a half 0 whose half 1 was lost to a link drop. The fabric ports
have no ready: each port takes one beat per cycle.

Delivery switch
~~~~~~~~~~~~~~~

Each port has an owner, one link of its pair. After reset, stack 0 belongs to
link 2p and stack 1 to link 2p+1. A link may start a half on a stack only in
the cycle after one in which it owned that stack's port. Each link also tells
the switch, one cycle ahead, which stack its next half will need. It asks
only for a half that it releases into its delivery FIFO, not for one that
fails its CRC, is a duplicate or a gap, or finds no room. Ownership
of port s passes from link L to the other link O, at the end of cycle t, when
O requests s in cycle t and either L starts a half on s in cycle t or L does
not request s in cycle t. A link that does not request s in cycle t does not
start a half on s in cycle t + 1. So two links never drive one port in the
same cycle, a port changes hands with no idle cycle, and with both links on
different stacks, parked or exchanging stacks at every flit, each runs at full
rate. With both links on one stack, the port alternates between them at each
half while both request it.

Read-return bus
~~~~~~~~~~~~~~~

``rdret_out`` in cycle t equals ``rdret_in`` in cycle t - 8. Bit i enters
each partition on its west edge and leaves on its east edge at the same
height.

Partition ports
---------------

``d2d_link`` has the ports of one link of the top's table, named without the
link number (``phy_rx_data`` for ``phy<n>_rx_data``), with 8-bit ``scan_in``
and ``scan_out``, and ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and
``mbist_mode``. Its other ports connect it to the delivery switch, the
register block and the memory-test sequencer of the top.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``dlv_data``, ``dlv_valid``, ``dlv_last``, ``dlv_half``,
       ``dlv_stack``
     - out
     - 512, 1, 1, 1, 1
     - the half on the delivery port, with its stack
   * - ``dlv_req``
     - out
     - 2
     - bit s asks, one cycle ahead, for stack s for the next half to start
   * - ``dlv_grant``
     - in
     - 2
     - bit s high while the link owns port s
   * - ``cfg_enable``, ``cfg_ack_interval``, ``cfg_replay_timeout``
     - in
     - 1, 8, 16
     - levels from the register block (ENABLE, ACK_INTERVAL,
       REPLAY_TIMEOUT)
   * - ``evt_crc_error``, ``evt_nak_sent``, ``evt_replay``
     - out
     - 1, 1, 1
     - one-cycle events for CRC_ERRORS, NAKS_SENT and REPLAYS
   * - ``status_active``, ``status_wait``
     - out
     - 1, 1
     - link active, receiver in WAIT (LINK_STATUS bits 0 and 1)
   * - ``mbist_cmd_valid``, ``mbist_cmd_we``, ``mbist_cmd_addr``,
       ``mbist_cmd_inv``, ``mbist_cmd_checker``
     - in
     - 1, 1, 8, 1, 1
     - one march operation on all four macros (write or read, address,
       inverse, checkerboard)
   * - ``mbist_fail``
     - out
     - 4
     - bit k high 4 cycles after a read command whose word from macro k
       mismatched

Registers
---------

The AXI4-Lite slave accepts one write (address and data together) and one
read at a time. Responses are OKAY. Registers are 32-bit words at addresses
that are multiples of 4, and address bits 1 and 0 are not decoded. Unmapped
addresses read 0 and ignore writes, and so do bits not listed in a register.
Byte strobes apply to read-write fields. When a write and a read of one
register are accepted in the same ``clk_axi`` cycle, the read returns the
value from before the write. A read returns the fields as they stand in the
``clk_axi`` cycle after its address was accepted, and ``rvalid`` rises three
``clk_axi`` cycles after that acceptance. Byte strobes do not apply to
the write-only command fields.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0xD2D00001
     - identification
   * - 0x004
     - SCRATCH
     - RW
     - 0
     - free for software
   * - 0x010
     - MBIST_CTRL
     - WO
     - 0
     - bit 0 START: starts the march if ``mbist_mode`` is high and no march
       runs; reads 0
   * - 0x014
     - MBIST_STATUS
     - RO
     - 0
     - bit 0 BUSY, bit 1 DONE, bit 2 FAIL, bits 12:8 FAIL_MACRO
       (link n in 12:10, macro k in 9:8), bits 23:16 FAIL_ADDR
   * - 0x018
     - MBIST_CYCLES
     - RO
     - 0
     - ``clk`` cycles from START to DONE of the last march
   * - 0x100 + 0x20n
     - LINK_CFG
     - RW
     - 0x0801
     - bit 0 ENABLE, bits 15:8 ACK_INTERVAL (cycles)
   * - 0x104 + 0x20n
     - REPLAY_TIMEOUT
     - RW
     - 0x400
     - bits 15:0, cycles; 0 disables the timer
   * - 0x108 + 0x20n
     - CRC_ERRORS
     - RO
     - 0
     - halves that failed their CRC
   * - 0x10C + 0x20n
     - NAKS_SENT
     - RO
     - 0
     - NAK control flits sent
   * - 0x110 + 0x20n
     - REPLAYS
     - RO
     - 0
     - replays started, by NAK or timer
   * - 0x114 + 0x20n
     - LINK_STATUS
     - RO
     - 0
     - bit 0 link active, bit 1 receiver in WAIT. Both read 0 while the link
       is held inactive until a retrain (see Link clear)
   * - 0x118 + 0x20n
     - COUNTER_CLEAR
     - WO
     - 0
     - bit 0 clears CRC_ERRORS, bit 1 NAKS_SENT, bit 2 REPLAYS; reads 0

The counters are 32 bits, count on ``clk`` and wrap. An event shows in its
counter, and a change of the link's state in LINK_STATUS, at most 8 cycles
after it happens at the link. NAKS_SENT and REPLAYS count a NAK control flit
or a replay when the transmitter starts it, before its first beat is on
``phy_tx``, so a link clear can cut one that was counted. Each event is a
one-cycle pulse, and back-to-back events all count. A clear and an event in
the same ``clk`` cycle leave the counter at 0: the event is lost. Register
fields are read as described above.

Test
----

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - ``clk``
   * - func
     - 0
     - 0
     - 0
     - 888.888 ps
   * - mbist
     - 0
     - 0
     - 1
     - 888.888 ps
   * - shift
     - 1
     - 1
     - 0
     - 10 ns
   * - capture
     - 1
     - 0
     - 0
     - 888.888 ps

With ``scan_en`` high the ``clk_axi`` gate is held open, so the AXI side
shifts on every ``clk`` edge. In capture, with ``scan_en`` low, the gate
follows ``clk_axi_en`` as in functional use, and the tester drives
``clk_axi_en`` high in every second cycle, so the AXI side is captured at its
own rate (run record "Top route to GDS": with the gate held open by
``test_mode`` the register block missed setup by 171 ps at the ``clk`` rate).

MBIST
~~~~~

With ``mbist_mode`` high, a START runs March C- on all 32 macros at once, one
operation per cycle, first with a solid background and then with a
checkerboard one. The elements for each background are: write 0 (any order);
ascending read 0 write 1; ascending read 1 write 0; descending read 0 write 1;
descending read 1 write 0; read 0 (any order). Here 0 is the background and 1
its inverse. A solid background has every bit equal. In the checkerboard
background bit i of the word at address a is ``(i + a) mod 2``. Addresses run
0 to 255. The march takes 5,120 operations and DONE follows within 5,200
cycles of START. A START written while ``rst_n`` alone holds the ``clk``
domain is accepted and acts when the sequencer leaves reset, and DONE then
follows within 5,200 cycles of that.

FAIL is set if any read mismatches. FAIL_MACRO and FAIL_ADDR give the first
mismatch in march order, and among macros failing on the same operation the
lowest ``4n + k``. Macro k of link n holds bits ``128k+127`` to ``128k`` of
the retry word. START clears DONE, FAIL and the failure fields, and sets BUSY.
A reset of ``clk`` clears the status. If ``mbist_mode`` falls during a march,
the march stops, BUSY clears and DONE stays 0. A START in the cycle in which
``mbist_mode`` falls may be ignored, and the status of the last march then
stays. MBIST_CYCLES counts from the ``clk`` cycle in which START takes effect
to the cycle in which DONE is set.

The simulation model of ``fakeram_256x128`` takes a stuck bit from plusargs:
``+mbist_fault_link=N +mbist_fault_macro=K +mbist_fault_addr=A
+mbist_fault_bit=B +mbist_fault_value=V`` make bit B of word A of macro K of
link N read as V.

Scan
~~~~

Each link has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, and the
top has as many as keep every chain within 10% of the others. Scan flops are
muxed-D, shift with ``scan_en`` high, and capture on ``clk``. The chain order
and lengths are given in the scan map that the flow writes.

Resets
------

Both resets are synchronous and active low. ``rst_n`` is sampled on ``clk``
and must stay low for at least 16 cycles. ``axi_rst_n`` is sampled on
``clk_axi`` and must stay low for at least 4 ``clk_axi`` cycles (8 ``clk``
cycles). Either may be asserted alone, from any state, at any time.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - ports held
   * - ``rst_n`` alone
     - links (a link reset: the PHY retrains), switch owners, event
       counters, MBIST state and status. The counters and MBIST status read
       0 from cycle f + 5
     - configuration registers, SCRATCH, a START written during the reset
       (see MBIST)
     - ``txl_ready``, ``phy_tx_valid``, ``fab_valid`` low and ``phy_rx``
       ignored from cycle f + 5 through cycle r + 4. A half whose first beat
       was on its fabric port in cycle f + 4 gets its second beat, with
       ``fab_last`` high, in cycle f + 5
   * - ``axi_rst_n`` alone
     - AXI slave, configuration registers and SCRATCH to their reset values.
       A write accepted but not yet answered when ``axi_rst_n`` is sampled
       low may or may not take effect
     - links, counters, MBIST
     - ``s_axi_awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid``
       low from the first ``clk_axi`` cycle after an edge that samples
       ``axi_rst_n`` low, through the first cycle in which it is high
   * - both
     - everything above
     -
     - both sets

For ``rst_n``, cycle f is the first in which it is low and cycle r the
first in which it is high again. It reaches the links and the switch through
a pipeline of four registers, so their logic sees the reset from cycle f + 4
through cycle r + 3, and their registered outputs are at their reset values
from cycle f + 5 through cycle r + 4. A beat taken on ``txl`` before cycle
f + 5 is lost with the link state.

A configuration register returning to its reset value by ``axi_rst_n`` takes
effect in the links as if written. An AXI access in the first ``clk_axi``
cycle after ``axi_rst_n`` rises is accepted. A beat offered on ``txl`` in the
first cycle that ``txl_ready`` is high after a reset is taken.
