import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import d2d_ref as ref  # noqa: E402


def crc_bitwise(data, seed):
    crc = seed
    for byte in data:
        for j in range(7, -1, -1):
            feedback = (crc >> 15 ^ byte >> j) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x8BB7
    return crc


def nibble_table():
    table = []
    for nibble in range(16):
        crc = nibble << 12
        for _ in range(4):
            crc = ((crc << 1) ^ 0x8BB7 if crc & 0x8000 else crc << 1) & 0xFFFF
        table.append(crc)
    return table


NIBBLES = nibble_table()


def crc_nibble(data, seed):
    crc = seed
    for byte in data:
        for nibble in (byte >> 4, byte & 0xF):
            crc = ((crc << 4) & 0xFFFF) ^ NIBBLES[(crc >> 12) ^ nibble]
    return crc


def payload(number, stack=0, rng=None):
    rng = rng or random.Random(number)
    body = bytearray(rng.randbytes(ref.FLIT_BYTES))
    body[0] = (body[0] & 0xF8) | stack << 2
    body[4:8] = number.to_bytes(4, "little")
    body[132:136] = number.to_bytes(4, "little")
    return bytes(body)


def flit_number(half_data):
    return int.from_bytes(half_data[4:8], "little")


# crc

def test_crc_catalogue_value():
    assert crc_bitwise(b"123456789", 0) == 0xD0DB
    assert ref.crc16(b"123456789", 0) == 0xD0DB


@pytest.mark.parametrize("seed", [0xFFFF, 0x0100, 0x01A5, 0x01FF, 0x0000])
def test_crc_matches_bitwise_and_table(seed):
    rng = random.Random(seed)
    for length in (0, 1, 2, 17, ref.CRC_SPAN):
        data = rng.randbytes(length)
        expected = crc_bitwise(data, seed)
        assert crc_nibble(data, seed) == expected
        assert ref.crc16(data, seed) == expected


def test_crc_of_zero_half_known_values():
    zeros = bytes(ref.CRC_SPAN)
    assert ref.crc16(zeros, 0) == 0
    assert ref.crc16(zeros, 0xFFFF) == crc_bitwise(zeros, 0xFFFF) == crc_nibble(zeros, 0xFFFF)
    assert ref.crc16(zeros, 0x0100) == crc_bitwise(zeros, 0x0100)


def test_crc_field_placement():
    flit = ref.data_flit(payload(7), seq=0x5C, ack=0x12)
    beats = ref.flit_to_beats(flit)
    half0, half1 = ref.half_bytes(flit, 0), ref.half_bytes(flit, 1)
    assert beats[1] >> 496 == crc_bitwise(half0[:126], 0xFFFF)
    assert beats[3] >> 496 == crc_bitwise(half1[:126], 0x015C)
    assert ref.beats_to_flit(beats) == flit


# header

def test_header_bits():
    word = ref.pack_header(kind=1, nak=0, stack=1, seq=0xA7, ack=0x3C, reserved=0x15)
    assert word & 1 == 1
    assert word >> 1 & 1 == 0
    assert word >> 2 & 1 == 1
    assert word >> 3 & 0x1F == 0x15
    assert word >> 8 & 0xFF == 0xA7
    assert word >> 16 & 0xFF == 0x3C
    header = ref.unpack_header(word.to_bytes(3, "little"))
    assert header == ref.Header(1, 0, 1, 0x15, 0xA7, 0x3C)


def test_seal_overwrites_only_its_fields():
    original = payload(3, stack=1)
    flit = ref.seal(original, kind=1, nak=0, seq=0x81, ack=0x7E)
    header = ref.unpack_header(flit)
    assert (header.kind, header.nak, header.seq, header.ack) == (1, 0, 0x81, 0x7E)
    assert header.stack == 1
    assert flit[0] >> 3 == original[0] >> 3
    changed = {i for i in range(ref.FLIT_BYTES) if flit[i] != original[i]}
    assert changed <= {0, 1, 2, 126, 127, 254, 255}


def test_control_flit():
    flit = ref.control_flit(nak=1, ack=0x44)
    header = ref.unpack_header(flit)
    assert (header.kind, header.nak, header.stack, header.seq, header.ack) == (0, 1, 0, 0, 0x44)
    assert ref.half_passes(ref.half_bytes(flit, 0), 0, 0)
    assert ref.half_passes(ref.half_bytes(flit, 1), 1, 0)
    assert not any(flit[3:126]) and not any(flit[128:254])


# seeds

def test_two_beat_slip_fails():
    rng = random.Random(1)
    for seq in range(256):
        flit = ref.data_flit(payload(seq, rng=rng), seq=seq, ack=rng.randrange(256))
        half0, half1 = ref.half_bytes(flit, 0), ref.half_bytes(flit, 1)
        assert ref.half_passes(half0, 0, seq) and ref.half_passes(half1, 1, seq)
        assert not ref.half_passes(half1, 0, seq)
        assert not ref.half_passes(half0, 1, seq)


def test_half1_of_another_flit_fails():
    body = payload(11)
    for seq in range(256):
        half1 = ref.half_bytes(ref.data_flit(body, seq=seq, ack=0), 1)
        for other in (seq ^ 1, (seq + 1) % 256, (seq + 64) % 256, (seq + 128) % 256):
            assert not ref.half_passes(half1, 1, other)


def test_every_bit_of_half0_is_protected():
    flit = ref.data_flit(payload(5), seq=0x21, ack=0x90)
    half0 = bytearray(ref.half_bytes(flit, 0))
    for bit in range(ref.HALF_BYTES * 8):
        half0[bit // 8] ^= 1 << bit % 8
        assert not ref.half_passes(bytes(half0), 0, 0), bit
        half0[bit // 8] ^= 1 << bit % 8


@pytest.mark.parametrize("bit", range(8))
def test_seq_corrupted_into_expected_fails_half0(bit):
    end = ref.LinkEnd()
    expected = 0
    sent = ref.data_flit(payload(1), seq=expected ^ 1 << bit, ack=255)
    corrupted = bytearray(sent)
    corrupted[1] ^= 1 << bit
    assert ref.unpack_header(corrupted).seq == expected
    end.receive(bytes(corrupted))
    assert end.receiver.delivered == []
    assert end.receiver.crc_errors == 1
    assert end.receiver.wait and end.receiver.nak_request
    assert end.receiver.exp_seq == 0 and end.receiver.exp_half == 0


def test_control_half1_is_not_checked():
    end = ref.LinkEnd()
    flit = bytearray(ref.control_flit(0, 255))
    flit[200] ^= 0xFF
    end.receive(bytes(flit))
    assert end.receiver.crc_errors == 0 and not end.receiver.wait


# link harness

class Link:
    """Two ends back to back, checking delivery order and every retirement."""

    def __init__(self, rng=None, loss=0.0, corruption=0.0,
                 classes=(ref.Transmitter, ref.Transmitter),
                 receivers=(ref.Receiver, ref.Receiver), **options):
        self.rng = rng or random.Random(0)
        self.loss = loss
        self.corruption = corruption
        self.ends = tuple(ref.LinkEnd(cls, receiver, **options)
                          for cls, receiver in zip(classes, receivers))
        self.offered = ([], [])
        self.bad_retires = []
        for side in (0, 1):
            self.ends[side].transmitter.on_retire = self._retire_checker(side)

    def _retire_checker(self, side):
        far = self.ends[1 - side].receiver

        def check(seq, flit):
            number = flit_number(flit)
            released = [d for d in far.delivered if flit_number(d.data) == number]
            if [d.half for d in released] != [0, 1]:
                self.bad_retires.append((side, seq, number))
        return check

    def offer(self, side, count):
        for _ in range(count):
            number = len(self.offered[side]) + 1000 * side
            flit = payload(number, stack=self.rng.randrange(2))
            self.offered[side].append(number)
            self.ends[side].transmitter.offer(flit)

    def channel(self, flit):
        if self.rng.random() < self.loss:
            return None
        if self.rng.random() < self.corruption:
            flit = bytearray(flit)
            flit[self.rng.randrange(ref.FLIT_BYTES)] ^= 1 << self.rng.randrange(8)
            flit = bytes(flit)
        return flit

    def run(self, steps, channel=None):
        ref.exchange(self.ends[0], self.ends[1], channel or self.channel, steps)

    def settle(self, limit=20000):
        for _ in range(limit):
            if self.quiet():
                return
            ref.exchange(self.ends[0], self.ends[1], None, 1)
        raise AssertionError("link did not settle")

    def quiet(self):
        return all(not end.transmitter.pending and end.transmitter.outstanding == 0
                   and not end.receiver.nak_request for end in self.ends)

    def delivered(self, side):
        return self.ends[1 - side].receiver.delivered

    def check_in_order(self, side, numbers=None):
        numbers = self.offered[side] if numbers is None else numbers
        halves = [(d.half, flit_number(d.data) if d.half == 0 else
                   int.from_bytes(d.data[4:8], "little")) for d in self.delivered(side)]
        assert halves == [(h, n) for n in numbers for h in (0, 1)]
        for d in self.delivered(side):
            assert ref.half_passes(d.data, d.half, d.seq)


@pytest.mark.parametrize("seed", range(6))
def test_lossy_run_delivers_everything_in_order(seed):
    link = Link(random.Random(seed), loss=0.08, corruption=0.08,
                retry_depth=8, replay_timeout=12, ack_interval=2)
    for _ in range(40):
        link.offer(0, link.rng.randrange(4))
        link.offer(1, link.rng.randrange(3))
        link.run(5)
    link.settle()
    link.check_in_order(0)
    link.check_in_order(1)
    assert link.bad_retires == []
    assert link.ends[1].receiver.crc_errors > 0


def test_sequence_wrap_with_full_window():
    link = Link(random.Random(9), loss=0.02, corruption=0.02, replay_timeout=40, ack_interval=4)
    link.offer(0, 700)
    link.offer(1, 300)
    link.run(1500)
    link.settle()
    link.check_in_order(0)
    link.check_in_order(1)
    assert link.bad_retires == []


def test_window_never_exceeds_retry_depth():
    link = Link(retry_depth=4, replay_timeout=0)
    link.offer(0, 20)

    def hold(flit):
        return None
    link.run(10, channel=hold)
    assert link.ends[0].transmitter.outstanding == 4
    assert link.ends[0].transmitter.next_seq == 4


# review cases

class StoredAckTransmitter(ref.Transmitter):
    """Stores the ACK with the flit and replays it unchanged."""

    def __init__(self, **options):
        self.stored = {}
        super().__init__(**options)

    def stamp(self, slot_flit, seq):
        if seq not in self.stored or self.stored[seq][0] is not slot_flit:
            self.stored[seq] = (slot_flit, self.receiver.ack)
        return ref.data_flit(slot_flit, seq, self.stored[seq][1])


def stale_ack_run(transmitter_class):
    link = Link(replay_timeout=3, ack_interval=1, classes=(ref.Transmitter, transmitter_class))
    link.offer(0, 400)
    link.offer(1, 1)
    phase = {"hold_data_from_b": True, "hold_a": False}

    def channel(flit):
        header = ref.unpack_header(flit)
        if header.kind and header.seq == 0 and flit_number(flit) == 1000:
            return None if phase["hold_data_from_b"] else flit
        return flit
    for _ in range(2000):
        if link.ends[0].transmitter.next_seq == 250:
            break
        link.run(1, channel)

    def blind(flit):
        header = ref.unpack_header(flit)
        from_b = header.kind and flit_number(flit) == 1000
        return flit if from_b else None
    phase["hold_data_from_b"] = False
    link.run(40, blind)
    return link


def test_case1_replay_carries_current_ack():
    link = stale_ack_run(ref.Transmitter)
    assert link.bad_retires == []
    link.settle()
    link.check_in_order(0)
    link.check_in_order(1)


def test_case1_stored_ack_retires_unreceived_flits():
    link = stale_ack_run(StoredAckTransmitter)
    assert link.bad_retires, "a stored ACK should have retired flits the far end never saw"
    assert all(side == 0 for side, _, _ in link.bad_retires)


def test_case2_one_way_data_survives_lost_ack():
    link = Link(replay_timeout=6, ack_interval=1)
    link.offer(0, 30)
    dropped = []

    def drop_first_ack(flit):
        header = ref.unpack_header(flit)
        if header.kind == 0 and not header.nak and not dropped:
            dropped.append(header.ack)
            flit = bytearray(flit)
            flit[2] ^= 0x04
            return bytes(flit)
        return flit
    link.run(200, drop_first_ack)
    assert dropped
    assert link.ends[0].receiver.wait
    link.settle()
    link.check_in_order(0)
    assert link.bad_retires == []
    assert link.ends[0].transmitter.outstanding == 0


def test_case2_acks_taken_in_wait_and_duplicate_forces_ack():
    link = Link(replay_timeout=4, ack_interval=100)
    a, b = link.ends
    link.offer(0, 3)
    link.run(3, lambda flit: flit)
    a.receiver.wait = True
    a.receive(ref.control_flit(0, 2))
    assert a.transmitter.outstanding == 0

    link.offer(0, 1)
    flit = a.tick()
    b.receive(flit)
    assert b.tick() is None
    b.receive(flit)
    assert b.receiver.duplicate
    control = b.tick()
    assert ref.unpack_header(control).kind == 0 and ref.unpack_header(control).ack == 3


def test_case3_cut_flit_is_discarded_until_first():
    end = ref.LinkEnd()
    beats = ref.flit_to_beats(payload(1))
    end.port.take(beats[0], True)
    end.port.take(beats[1], False)
    end.clear()
    spare = ref.flit_to_beats(payload(2))
    end.port.take(spare[2], False)
    end.port.take(spare[3], False)
    assert not end.transmitter.pending
    whole = ref.flit_to_beats(payload(3))
    end.port.take(whole[0], True)
    end.port.take(whole[1], False)
    end.port.take(whole[2], True)
    end.port.take(whole[3], False)
    assert list(end.transmitter.pending) == [payload(3)]


def test_case3_orphan_half0_is_marked_by_half_index():
    link = Link(replay_timeout=4)
    link.offer(0, 1)

    def spoil_half1(flit):
        flit = bytearray(flit)
        flit[200] ^= 1
        return bytes(flit)
    link.run(1, spoil_half1)
    receiver = link.ends[1].receiver
    assert [d.half for d in receiver.delivered] == [0]
    for end in link.ends:
        end.clear()
    assert receiver.orphan
    link.offer(0, 2)
    link.settle()
    halves = [d.half for d in receiver.delivered]
    assert halves == [0, 0, 1, 0, 1]


def test_fifo_full_naks_and_recovers():
    link = Link(replay_timeout=10)
    receiver = link.ends[1].receiver
    rooms = iter([True, False, True, False, False, True] + [True] * 1000)
    receiver.room = lambda half: next(rooms)
    link.offer(0, 6)
    link.settle()
    link.check_in_order(0)
    assert link.ends[1].transmitter.naks_sent >= 1
    assert link.ends[0].transmitter.replays >= 1


# counterexamples of the protocol models, scaled to SEQ 256 and RETRY_DEPTH 64

@pytest.mark.parametrize("transmitter_class, harmful", [
    (ref.Transmitter, False), (StoredAckTransmitter, True)])
def test_model_trace_stale_ack_in_replay(transmitter_class, harmful):
    link = Link(replay_timeout=600, ack_interval=1, classes=(ref.Transmitter, transmitter_class))
    a, b = link.ends
    link.offer(1, 1)
    link.offer(0, 255)

    def hold_b_data(flit):
        return None if ref.unpack_header(flit).kind and flit_number(flit) == 1000 else flit
    for _ in range(2000):
        if a.transmitter.acked == 254:
            break
        link.run(1, hold_b_data)
    assert a.transmitter.acked == 254 and b.transmitter.outstanding == 1

    link.offer(0, 1)
    b.receiver.room = lambda half: False
    link.run(1, hold_b_data)
    assert a.transmitter.outstanding == 1

    def only_b_data(flit):
        return flit if ref.unpack_header(flit).kind and flit_number(flit) == 1000 else None
    for _ in range(700):
        if b.transmitter.replays:
            break
        link.run(1, only_b_data)
    link.run(2, only_b_data)
    assert b.transmitter.replays
    assert (link.bad_retires == [(0, 255, 255)]) == harmful
    assert bool(link.bad_retires) == harmful


class SilentDuplicateReceiver(ref.Receiver):
    """Drops a duplicate without asking for an ACK."""

    @property
    def duplicate(self):
        return False

    @duplicate.setter
    def duplicate(self, value):
        pass


class DeafInWaitTransmitter(ref.Transmitter):
    """Ignores ACKs while its own receiver is in WAIT."""

    def take_ack(self, ack):
        if not self.receiver.wait:
            super().take_ack(ack)


def corrupt_first_ack_control():
    spoiled = []

    def channel(flit):
        header = ref.unpack_header(flit)
        if header.kind == 0 and not header.nak and header.ack == 1 and not spoiled:
            spoiled.append(flit)
            flit = bytearray(flit)
            flit[40] ^= 0x10
            return bytes(flit)
        return flit
    return channel


@pytest.mark.parametrize("classes, receivers, hangs", [
    ((ref.Transmitter, ref.Transmitter), (ref.Receiver, ref.Receiver), False),
    ((ref.Transmitter, ref.Transmitter), (ref.Receiver, SilentDuplicateReceiver), True),
    ((DeafInWaitTransmitter, ref.Transmitter), (ref.Receiver, ref.Receiver), True)])
def test_model_trace_lost_ack_one_way(classes, receivers, hangs):
    link = Link(replay_timeout=3, ack_interval=4, classes=classes, receivers=receivers)
    link.offer(0, 2)
    link.run(60, corrupt_first_ack_control())
    assert link.ends[0].receiver.wait
    if hangs:
        with pytest.raises(AssertionError, match="did not settle"):
            link.settle(limit=2000)
        assert link.ends[0].transmitter.outstanding == 2
    else:
        link.settle()
        link.check_in_order(0)


def run_pair(stacks, lookahead, cycles=40):
    """Cycle loop of two links whose halves all wait in their fifos from cycle 0."""
    switch = ref.DeliverySwitch()
    queues = [list(s) for s in stacks]
    second = [None, None]
    requested = [None, None]
    beats = [[], []]
    for cycle in range(cycles):
        ports = {}
        starts = [None, None]
        for link in (0, 1):
            if second[link] is not None:
                ports.setdefault(second[link], []).append(link)
                beats[link].append(cycle)
                second[link] = None
            elif queues[link] and requested[link] == queues[link][0] \
                    and switch.may_start(link, queues[link][0]):
                stack = queues[link].pop(0)
                ports.setdefault(stack, []).append(link)
                beats[link].append(cycle)
                starts[link] = second[link] = stack
        assert all(len(users) == 1 for users in ports.values()), cycle
        requests = [None, None]
        for link in (0, 1):
            if lookahead:
                requests[link] = queues[link][0] if queues[link] else None
            elif starts[link] is not None:
                requests[link] = starts[link]
            elif queues[link]:
                requests[link] = queues[link][0]
        switch.clock(requests, starts)
        requested = requests
    return beats


def idle_cycles(beats):
    return sum(b - a - 1 for a, b in zip(beats, beats[1:]))


@pytest.mark.parametrize("pattern", [
    ([0] * 8, [1] * 8),
    ([1] * 8, [0] * 8),
    ([0, 0, 1, 1, 0, 0, 1, 1], [1, 1, 0, 0, 1, 1, 0, 0]),
    ([1, 1, 0, 0, 1, 1, 0, 0], [0, 0, 1, 1, 0, 0, 1, 1])])
def test_switch_full_rate_with_lookahead(pattern):
    beats = run_pair(pattern, lookahead=True)
    for link in (0, 1):
        assert len(beats[link]) == 16
        assert idle_cycles(beats[link]) == 0


def test_model_trace_exchange_without_lookahead_idles():
    beats = run_pair(([1, 1, 0, 0, 1, 1, 0, 0], [0, 0, 1, 1, 0, 0, 1, 1]), lookahead=False)
    assert idle_cycles(beats[0]) > 0 and idle_cycles(beats[1]) > 0


def test_switch_alternates_on_one_stack():
    beats = run_pair(([0] * 4, [0] * 4), lookahead=True)
    assert len(beats[0]) == len(beats[1]) == 8
    merged = sorted(beats[0] + beats[1])
    assert idle_cycles(merged) <= 2
