Protocol models
===============

The link protocol and the delivery pipeline of Hershey-D2D are checked with
two Murphi models, explored exhaustively by Rumur, and with a Python reference
model that the testbench can use as a scoreboard. The Murphi models answer
whether the rules of the interface specification can lose, repeat or
misorder data, or hang, under any interleaving. The Python model gives the
exact flit format and CRC and runs the protocol on full-size sequence numbers.

``make -f murphi/model.mk model`` runs every Murphi configuration listed
below and fails if a configuration that must pass reports an error, or if a
configuration that must fail does not show its counterexample. Outputs go
to ``build/model/``, one ``.log`` and one ``.verdict`` line per run.
``python3 -m pytest -q tests/model`` runs the reference model tests.

Link messages model
-------------------

``murphi/link_messages.m`` models the two ends of one link at the level of
halves. Each end has a transmitter, a receiver and the far end's fabric
port, and each direction has a channel of ``CHANNEL_DEPTH`` halves. A flit is
sent as two messages, half 0 carrying KIND, NAK, SEQ, ACK and a flit
identifier, and half 1 carrying SEQ (its CRC seed) and the identifier.

Normal operation follows the specification. The transmitter writes a new
data flit to retry slot ``SEQ mod RETRY_DEPTH`` and sends at each flit
boundary, by priority, a NAK control flit, a replayed flit, a new data flit
or an ACK control flit. Every flit sent, replays included, carries the
receiver's current ACK. ACKs are taken from every half 0 that passes, in any
receiver state. The receiver classifies data flits as expected, duplicate or
gap, drops duplicates with an ACK request, and enters WAIT with one NAK on a
CRC failure, a gap or a full delivery FIFO.

The environment may, at any step, lose a half, corrupt it (its CRC fails),
refuse a passing half for want of FIFO room, fire the replay timer of an end
that has flits outstanding and no replay running, or take the link down and
up, which clears both ends and empties both channels.

.. list-table:: Sizes
   :header-rows: 1

   * - constant
     - value
     - note
   * - ``SEQ_MOD``
     - 8
     - 256 divided by 32
   * - ``RETRY_DEPTH``
     - 2
     - 64 divided by 32, so the window stays a quarter of the sequence space
   * - duplicate threshold
     - 4
     - 128 divided by 32
   * - ``CHANNEL_DEPTH``
     - 2
     - halves in flight each way
   * - ``FLITS_0``, ``FLITS_1``
     - 9 and 0, or 8 and 1
     - flits each transmit layer offers; 9 wraps the sequence number

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - form
   * - data
     - at each release the half carries the next flit identifier of its link
       epoch, half 1 carries the identifier of the half 0 before it, and no
       half 1 is released without its half 0
   * - retry slot ownership
     - a new flit never takes a slot that still holds an outstanding flit
   * - ack sanity
     - a retired flit has had both halves released at the far end
   * - window
     - the outstanding count never exceeds ``RETRY_DEPTH``
   * - framing
     - a half arriving out of its position, or a half 1 of another flit
       after an expected half 0, is an error
   * - progress
     - from every reachable state a state is reachable in which every sent
       flit is released and acked, with no further loss

Progress is a Rumur liveness property, which holds when every reachable
state can reach a state that satisfies it. To exclude paths that rely on
loss, a ``calm`` rule switches off loss, corruption, refusal and link drops
for good, so every state has a calm copy from which only clean paths lead.
Deadlock detection is off, because the final state of a finished run has no
enabled rule.

A link drop is allowed at any step, including between the two halves of a
flit. The flit identifiers restart with each link epoch, because the flits
outstanding at a drop are lost with the link state. A released half 0 whose
half 1 was lost to the drop is accepted once, as the fabric marks it with the
half index.

Configurations and results
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run used 4 threads. A run that finds an error stops there, so its
state count depends on the thread schedule. Link drops and the progress check together with
data in both directions exceeded five minutes even at small sizes. At three
and one flits the search reached 13.0 million states in 69 s, and the
liveness proof still had 8.3 million of its 12.8 million constraints open
after 280 s. Data in both directions is therefore
checked twice, at eight and one flits without drops or progress, and at two
and one flits with progress but without drops.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - states
     - time
     - verdict
   * - ``link_one_way``
     - 9 flits one way, link drops, progress
     - 3,751,482
     - 88 s
     - no error
   * - ``link_two_way``
     - 8 and 1 flits, no drops, no progress
     - 13,452,086
     - 81 s
     - no error
   * - ``link_two_way_progress``
     - 2 and 1 flits, no drops, progress
     - 4,098,364
     - 123 s
     - no error
   * - ``link_stored_ack``
     - as two-way, replays carry the ACK stored with the flit
     - 8,293,180
     - 41 s
     - ack sanity fails
   * - ``link_no_ack_in_wait``
     - 3 flits one way, ACKs ignored in WAIT
     - 197,900
     - 8 s
     - progress fails
   * - ``link_no_duplicate_ack``
     - 3 flits one way, no ACK request on a duplicate
     - 116,474
     - 2 s
     - progress fails

Delivery pipeline model
-----------------------

``murphi/deliver_pipeline.m`` is clocked: one rule firing is one cycle of a
pair of links and of one link's retry buffer. Per link, a half arrives as two
beats, with its stack (for half 0) and its CRC result chosen freely. A half
that passes is released into the four-beat delivery FIFO if both its beats
fit, and otherwise dropped, which is the NAK rule. The dlv stage sends the
FIFO head as two beats on its stack's port when the link requested that stack
in the previous cycle and held its grant. The grant is the switch's owner of
the previous cycle, and ownership passes exactly by the rule of the Delivery
switch section. The request names the stack of the next half to start after
the current cycle.

The retry buffer side has two flit slots of four beats, a transmit layer
that may pause between beats, ACKs that retire the oldest complete flit and
a NAK that may arrive in any beat of a flit in progress. The replay starts at
the next flit boundary, so its first read comes in a cycle after the last
write of that flit. The transmit layer is not ready at a flit boundary while
a replay runs or is due.

.. list-table:: Checks
   :header-rows: 1

   * - property
     - form
   * - one link per port
     - two links never drive one port in a cycle
   * - half integrity
     - a port that carried a first beat carries the second beat of the same
       half in the next cycle
   * - order and loss
     - each link numbers its released halves per stack, and the port must
       deliver them in that order, so a lost or repeated half is an error
   * - retry buffer
     - never a read and a write in one cycle, never a read of a flit before
       its last beat is written, never a slot reused while outstanding
   * - full rate
     - with both links fed a beat every cycle on different stacks, no half
       is dropped and no half waits two cycles at the head of its FIFO while
       its link's output is idle

For the full rate runs the input of link 0 keeps or changes its stack at
every flit and link 1 always takes the other stack, so the runs cover both
links parked, both exchanging at every flit, and every mixture. The two
sides share no state, so the make target checks the receive side and the
retry buffer in separate runs.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - states
     - time
     - verdict
   * - ``deliver_receive``
     - free inputs on both links
     - 262,496
     - 16 s
     - no error
   * - ``deliver_retry``
     - free transmit layer, ACK and NAK
     - 155
     - 0 s
     - no error
   * - ``deliver_stream``
     - full rate, different stacks
     - 75
     - 0 s
     - no error
   * - ``deliver_stream_no_lookahead``
     - request names the half being started
     - 29
     - 0 s
     - full rate fails
   * - ``deliver_stream_room_before_read``
     - FIFO room judged before the cycle's read
     - 15
     - 0 s
     - half dropped at full rate
   * - ``deliver_early_replay``
     - replay may start in the cycle of the last write
     - 9
     - 0 s
     - replay reads an unwritten flit

Counterexamples
---------------

Stale ACK in a replay
  End 1 sends its data flit X (SEQ 0) with ACK 7 stored beside it, and
  end 0 refuses it for want of FIFO room. End 0 then sends flits 0 to 6, which end 1 releases and
  acks in control flits, and flit 7, which end 1 refuses. End 1's timer
  replays X with the stored ACK 7. End 0 has acked 6 and one flit
  outstanding, finds 7 inside its window and retires flit 7, which end 1
  never released. With the current ACK in every flit sent the same search
  finds no error. The scaled case needs the far end to advance by more than
  ``SEQ_MOD - RETRY_DEPTH`` flits while one of its own flits stays
  outstanding, which at full size is 192 or more flits.

No ACK request on a duplicate
  End 0 sends flits 0 and 1, end 1 releases both, and end 0's timer fires
  and replays flit 0. End 1's ACK control flit (ACK 1) is corrupted, which
  also puts end 0's receiver in WAIT. Every later replay is a duplicate at
  end 1, and with no ACK request nothing acks flits 0 and 1 again, so the
  link replays for ever.

ACKs ignored in WAIT
  With data in one direction, a corrupted control flit leaves the other
  receiver in WAIT for good, because no data flit will arrive to end it. If
  ACKs were ignored in WAIT, no later ACK would retire anything and the
  replay timer would run for ever.

Exchange without the lookahead request
  Both links start on the stack that the other owns and swap once. When link
  0's next flit needs the other stack, the link requests that stack only
  once the half has reached the FIFO head, a cycle later than with the
  lookahead. Ownership passes at the end of that cycle, so the half starts a
  cycle late and the port idles for a cycle at the exchange.

FIFO room judged before the read
  At full rate a link whose first flit goes to the stack owned by the other
  link starts one cycle later than a link that owns its stack. From then on
  the FIFO holds two halves and one beat when the next half is released, and
  a room rule that does not count the beat read in that cycle drops it.

Replay in the cycle of the last write
  The transmit layer writes beats 0 to 2 of a flit, a NAK arrives with beat
  2, and a replay that starts with the write of beat 3 reads slot 0 beat 0
  in the same cycle, before the flit is complete.

Decisions
---------

The following points are not settled by the specification, and the models
take the choice given here.

* A lost half keeps the receiver's framing. A PHY that lost beats would slip
  the framing by two beats, and the protocol has no way to realign short of
  a link clear, so the models treat a lost half as one that the receiver
  does not see.
* An ACK is pending from the time the receiver's ACK advances or a duplicate
  is dropped until any flit is sent. A comparison with the last ACK sent
  would alias after a full sequence wrap without a flit sent.
* The replay timer may fire at any time while it runs, which includes every
  real timeout and some early ones. ``ACK_INTERVAL`` is not modelled, so a
  pending ACK control flit may go at any flit boundary without a data flit.
* A NAK whose ACK is inside the window retires and then replays. A NAK with
  ``(a - acked) mod 256 = 0`` only replays.
* A receiver in WAIT whose far end sends only control flits stays in WAIT,
  and sends no NAK for later CRC errors until a data flit arrives.
  ``LINK_STATUS`` bit 1 then stays set.
* Room in the delivery FIFO is counted after the beat read in the same
  cycle. The full rate claim of the specification needs this.
* The lookahead request names the half after the one that starts in the
  cycle, taken from the delivery FIFO. A half released in a cycle is not
  seen by the request of that cycle.
* An ACK may retire the flit that a replay is reading. The read goes on to
  the end of that flit, because no write can take its slot during a replay.

Left out
~~~~~~~~

The models do not cover latencies, the counters and registers, memory test,
resets other than the link clear of the message model, or link drops in the
delivery pipeline. The message model has no timing, so it says nothing about
the 245-cycle round trip.

Python reference model
----------------------

``model/d2d_ref.py`` holds the flit format, the CRC (table driven, 0x8BB7,
seed 0xFFFF for half 0 and ``{8'h01, SEQ}`` for half 1), header packing,
the transmit layer's beat port, the transmitter, the receiver and the
delivery switch rule. ``LinkEnd`` joins the transmitter and receiver of one
end, and ``exchange`` runs two ends over a channel function that may drop
or alter a flit. One call of ``tick`` is one flit time, so the replay
timeout and ``ACK_INTERVAL`` are counted in flits. The receiver's ``room``
callback stands for the delivery FIFO.

After the link becomes active the transmit layer port discards beats until
one with ``first``. Once it has found a first beat, it counts beats, so a
``first`` on another beat is ignored.

The tests compute the CRC independently by the bitwise loop of the
specification and by a nibble table, and check the catalogue value 0xD0DB of
this polynomial with seed 0 over the ASCII string ``123456789``. They cover
header packing, the seeds (a two-beat slip fails, every bit of half 0 is
protected, and a SEQ corrupted into the expected value fails half 0), lossy
runs in both directions, sequence wrap, the five review cases and every
Murphi counterexample above that the reference model can express. The FIFO
room and early replay counterexamples concern pipeline timing, which the
reference model does not have.
