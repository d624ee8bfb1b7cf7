from collections import deque
from dataclasses import dataclass

BEAT_BYTES = 64
HALF_BYTES = 128
FLIT_BYTES = 256
CRC_SPAN = 126
POLY = 0x8BB7
SEQ_MOD = 256
RETRY_DEPTH = 64


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ POLY if crc & 0x8000 else crc << 1) & 0xFFFF
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc16(data, seed):
    crc = seed
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
    return crc


def half_seed(half, seq):
    return 0xFFFF if half == 0 else 0x0100 | (seq & 0xFF)


# header

@dataclass(frozen=True)
class Header:
    kind: int
    nak: int
    stack: int
    reserved: int
    seq: int
    ack: int


def pack_header(kind, nak, stack, seq, ack, reserved=0):
    return (kind & 1) | (nak & 1) << 1 | (stack & 1) << 2 | (reserved & 0x1F) << 3 \
        | (seq & 0xFF) << 8 | (ack & 0xFF) << 16


def unpack_header(flit):
    word = int.from_bytes(flit[:3], "little")
    return Header(word & 1, word >> 1 & 1, word >> 2 & 1, word >> 3 & 0x1F,
                  word >> 8 & 0xFF, word >> 16 & 0xFF)


# beats and halves

def flit_to_beats(flit):
    return [int.from_bytes(flit[BEAT_BYTES * b:BEAT_BYTES * (b + 1)], "little") for b in range(4)]


def beats_to_flit(beats):
    return b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)


def half_bytes(flit, half):
    return flit[HALF_BYTES * half:HALF_BYTES * (half + 1)]


def stored_crc(half_data):
    return int.from_bytes(half_data[CRC_SPAN:HALF_BYTES], "little")


def half_passes(half_data, half, seq):
    return crc16(half_data[:CRC_SPAN], half_seed(half, seq)) == stored_crc(half_data)


def seal(flit, kind, nak, seq, ack):
    """Overwrite KIND, NAK, SEQ, ACK and both CRC fields, as the transmitter does."""
    body = bytearray(flit)
    body[0] = (body[0] & ~0x03) | (kind & 1) | (nak & 1) << 1
    body[1] = seq & 0xFF
    body[2] = ack & 0xFF
    for half in (0, 1):
        base = HALF_BYTES * half
        crc = crc16(body[base:base + CRC_SPAN], half_seed(half, seq))
        body[base + CRC_SPAN:base + HALF_BYTES] = crc.to_bytes(2, "little")
    return bytes(body)


def data_flit(payload, seq, ack):
    return seal(payload, 1, 0, seq, ack)


def control_flit(nak, ack):
    return seal(bytes(FLIT_BYTES), 0, nak, 0, ack)


# link protocol

@dataclass(frozen=True)
class Delivered:
    half: int
    seq: int
    stack: int
    data: bytes


class TransmitLayerPort:
    """Beat interface of the transmit layer, assembling whole flits for the transmitter."""

    def __init__(self):
        self.flits = deque()
        self.beats = []
        self.synced = False

    def clear(self):
        self.beats = []
        self.synced = False

    def take(self, data, first):
        if not self.beats and not self.synced:
            if not first:
                return
            self.synced = True
        self.beats.append(data)
        if len(self.beats) == 4:
            self.flits.append(beats_to_flit(self.beats))
            self.beats = []


class Transmitter:

    def __init__(self, retry_depth=RETRY_DEPTH, replay_timeout=256, ack_interval=8):
        self.retry_depth = retry_depth
        self.replay_timeout = replay_timeout
        self.ack_interval = ack_interval
        self.receiver = None
        self.pending = deque()
        self.naks_sent = 0
        self.replays = 0
        self.on_retire = None
        self.clear()

    def clear(self):
        self.next_seq = 0
        self.acked = SEQ_MOD - 1
        self.retry = [None] * self.retry_depth
        self.replaying = False
        self.replay_request = False
        self.replay_seq = 0
        self.timer = 0
        self.ack_age = 0

    @property
    def outstanding(self):
        return (self.next_seq - self.acked - 1) % SEQ_MOD

    def window_open(self):
        return self.outstanding < self.retry_depth

    def offer(self, flit):
        self.pending.append(flit)

    # acks and naks

    def _retire(self, ack):
        while self.acked != ack:
            self.acked = (self.acked + 1) % SEQ_MOD
            slot = self.acked % self.retry_depth
            if self.on_retire:
                self.on_retire(self.acked, self.retry[slot])
            self.retry[slot] = None
        self.timer = 0

    def take_ack(self, ack):
        if 1 <= (ack - self.acked) % SEQ_MOD <= self.outstanding:
            self._retire(ack)

    def take_nak(self, ack):
        step = (ack - self.acked) % SEQ_MOD
        if step > self.outstanding:
            return
        if step:
            self._retire(ack)
        if self.outstanding:
            self.replay_request = True

    # flit boundary

    def stamp(self, slot_flit, seq):
        return data_flit(slot_flit, seq, self.receiver.ack)

    def _sent(self, flit):
        self.receiver.ack_advanced = False
        self.receiver.duplicate = False
        self.ack_age = 0
        return flit

    def _next_replay(self):
        if (self.replay_seq - self.acked - 1) % SEQ_MOD > self.outstanding:
            self.replay_seq = (self.acked + 1) % SEQ_MOD
        if self.replay_seq == self.next_seq:
            self.replaying = False
            return None
        seq = self.replay_seq
        self.replay_seq = (seq + 1) % SEQ_MOD
        return seq

    def tick(self):
        """Return the flit sent in this flit time, or None when the link idles."""
        if self.outstanding and not self.replaying and not self.replay_request:
            self.timer += 1
            if self.replay_timeout and self.timer >= self.replay_timeout:
                self.replay_request = True
        if self.receiver.ack_advanced or self.receiver.duplicate:
            self.ack_age += 1

        if self.receiver.nak_request:
            self.receiver.nak_request = False
            self.naks_sent += 1
            return self._sent(control_flit(1, self.receiver.ack))

        if self.replay_request:
            self.replay_request = False
            self.replaying = True
            self.replay_seq = (self.acked + 1) % SEQ_MOD
            self.timer = 0
            self.replays += 1
        if self.replaying:
            seq = self._next_replay()
            if seq is not None:
                return self._sent(self.stamp(self.retry[seq % self.retry_depth], seq))

        if self.pending and self.window_open():
            seq = self.next_seq
            slot = seq % self.retry_depth
            assert self.retry[slot] is None, "retry slot reused while outstanding"
            self.retry[slot] = self.pending.popleft()
            self.next_seq = (seq + 1) % SEQ_MOD
            return self._sent(self.stamp(self.retry[slot], seq))

        if self.receiver.duplicate or (self.receiver.ack_advanced
                                       and self.ack_age >= self.ack_interval):
            return self._sent(control_flit(0, self.receiver.ack))
        return None


class Receiver:

    def __init__(self):
        self.transmitter = None
        self.delivered = []
        self.crc_errors = 0
        self.room = lambda half: True
        self.orphan = False
        self.clear()

    def clear(self):
        self.exp_seq = 0
        self.exp_half = 0
        self.wait = False
        self.nak_request = False
        self.duplicate = False
        self.ack_advanced = False
        self.check_half1 = False

    @property
    def ack(self):
        return (self.exp_seq - 1) % SEQ_MOD

    def _nak_and_wait(self):
        if not self.wait:
            self.wait = True
            self.nak_request = True

    def _release(self, half, stack, data):
        if not self.room(half):
            self._nak_and_wait()
            return False
        self.delivered.append(Delivered(half, self.exp_seq, stack, data))
        self.wait = False
        return True

    def _half0(self, data):
        self.check_half1 = False
        if not half_passes(data, 0, 0):
            self.crc_errors += 1
            self._nak_and_wait()
            return
        header = unpack_header(data)
        if header.kind == 0:
            if header.nak:
                self.transmitter.take_nak(header.ack)
            else:
                self.transmitter.take_ack(header.ack)
            return
        self.transmitter.take_ack(header.ack)
        self.stack = header.stack
        distance = (header.seq - self.exp_seq) % SEQ_MOD
        if distance >= SEQ_MOD // 2:
            self.duplicate = True
        elif distance:
            self._nak_and_wait()
        elif self.exp_half == 1:
            self.check_half1 = True
        elif self._release(0, header.stack, data):
            self.exp_half = 1
            self.check_half1 = True

    def _half1(self, data):
        if not self.check_half1:
            return
        self.check_half1 = False
        if not half_passes(data, 1, self.exp_seq):
            self.crc_errors += 1
            self._nak_and_wait()
        elif self._release(1, self.stack, data):
            self.exp_seq = (self.exp_seq + 1) % SEQ_MOD
            self.exp_half = 0
            self.ack_advanced = True

    def receive(self, flit):
        self._half0(half_bytes(flit, 0))
        self._half1(half_bytes(flit, 1))


class LinkEnd:
    """Transmitter and receiver of one end of a link, sharing ACK and NAK state."""

    def __init__(self, transmitter_class=Transmitter, receiver_class=Receiver, **options):
        self.port = TransmitLayerPort()
        self.transmitter = transmitter_class(**options)
        self.receiver = receiver_class()
        self.transmitter.receiver = self.receiver
        self.receiver.transmitter = self.transmitter
        self.transmitter.pending = self.port.flits

    def clear(self):
        orphan = self.receiver.exp_half == 1
        self.port.clear()
        self.transmitter.clear()
        self.receiver.clear()
        self.receiver.orphan = orphan

    def tick(self):
        return self.transmitter.tick()

    def receive(self, flit):
        self.receiver.receive(flit)


class DeliverySwitch:
    """Port ownership of one pair of links, clocked once a cycle."""

    def __init__(self):
        self.owner = [0, 1]
        self.grant = [[True, False], [False, True]]

    def may_start(self, link, stack):
        return self.grant[link][stack]

    def clock(self, requests, starts):
        """requests[l] and starts[l] are the stacks link l requested and started a half on, or None."""
        for link in (0, 1):
            for stack in (0, 1):
                self.grant[link][stack] = self.owner[stack] == link
        for stack in (0, 1):
            holder = self.owner[stack]
            other = 1 - holder
            if requests[other] == stack and (starts[holder] == stack or requests[holder] != stack):
                self.owner[stack] = other


def exchange(near, far, channel=None, steps=1):
    """Run both ends for a number of flit times over a channel (flit -> flit or None)."""
    for _ in range(steps):
        sent = (near.tick(), far.tick())
        for flit, end in zip(sent, (far, near)):
            if flit is None:
                continue
            if channel is not None:
                flit = channel(flit)
            if flit is not None:
                end.receive(flit)
