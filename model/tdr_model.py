"""Slot-level reference model of Bismite-TDR."""

from collections import deque
from dataclasses import dataclass, field

from model import etc2

SLOTS = 128
COUNTERS = (
    "ERR_SLOT",
    "ERR_MASK",
    "ERR_REPEAT",
    "ERR_FORMAT",
    "ERR_RESERVED",
    "TIMEOUTS",
    "QUADS",
    "BLOCKS",
)


@dataclass(frozen=True)
class Descriptor:
    format: int
    mask: int
    origin_x: int
    origin_y: int
    # (x0, x1, y0, y1) for pixels 0 to 3
    offsets: tuple
    reserved: int = 0

    @classmethod
    def from_word(cls, word):
        offsets = []
        for p in range(4):
            group = (word >> (12 + 12 * p)) & 0xFFF
            offsets.append(tuple((group >> (3 * j)) & 7 for j in range(4)))
        return cls(
            format=word & 3,
            mask=(word >> 2) & 15,
            origin_x=(word >> 6) & 7,
            origin_y=(word >> 9) & 7,
            offsets=tuple(offsets),
            reserved=(word >> 60) & 15,
        )

    def to_word(self):
        word = self.format | self.mask << 2 | self.origin_x << 6 | self.origin_y << 9
        for p, (x0, x1, y0, y1) in enumerate(self.offsets):
            word |= (x0 | x1 << 3 | y0 << 6 | y1 << 9) << (12 + 12 * p)
        return word | self.reserved << 60

    def texel_positions(self):
        """Window column and row of texel i = 4p + t, t in the order (x0,y0), (x1,y0), (x0,y1), (x1,y1)."""
        positions = []
        for x0, x1, y0, y1 in self.offsets:
            for dx, dy in ((x0, y0), (x1, y0), (x0, y1), (x1, y1)):
                positions.append(((self.origin_x + dx) % 8, (self.origin_y + dy) % 8))
        return positions


def footprint_block(column, row):
    return 2 * (row // 4) + (column // 4)


def quad_texels(descriptor, blocks):
    """The 16 texels of a quad; blocks maps footprint block index to its 16 memory bytes."""
    if descriptor.format == etc2.RESERVED:
        return [0] * 16
    decoded = {}
    texels = []
    for column, row in descriptor.texel_positions():
        b = footprint_block(column, row)
        if not descriptor.mask >> b & 1:
            texels.append(0)
            continue
        if b not in decoded:
            decoded[b] = etc2.decode_block(blocks[b], descriptor.format)
        texels.append(decoded[b][(row % 4) * 4 + column % 4])
    return texels


def pack_quad(texels):
    """tex_data: texel i in bits 32i+31 to 32i."""
    data = 0
    for i, texel in enumerate(texels):
        data |= texel << (32 * i)
    return data


def unpack_quad(data):
    return [(data >> (32 * i)) & 0xFFFFFFFF for i in range(16)]


@dataclass
class Half:
    slot: int
    block: int
    data: bytes


def beat_from_ports(ret_mask, ret_slot, ret_block, ret_data):
    """Split one beat, as seen on the return port, into its two halves (None when absent)."""
    halves = []
    for h in range(2):
        if not ret_mask >> h & 1:
            halves.append(None)
            continue
        payload = (ret_data >> (128 * h)) & ((1 << 128) - 1)
        halves.append(
            Half(
                slot=(ret_slot >> (7 * h)) & 127,
                block=(ret_block >> (2 * h)) & 3,
                data=payload.to_bytes(16, "little"),
            )
        )
    return halves


def ports_from_beat(halves):
    """The inverse of beat_from_ports: (ret_mask, ret_slot, ret_block, ret_data)."""
    ret_mask = ret_slot = ret_block = ret_data = 0
    for h, half in enumerate(halves):
        if half is None:
            continue
        ret_mask |= 1 << h
        ret_slot |= half.slot << (7 * h)
        ret_block |= half.block << (2 * h)
        ret_data |= int.from_bytes(half.data, "little") << (128 * h)
    return ret_mask, ret_slot, ret_block, ret_data


@dataclass
class Quad:
    slot: int
    texels: list
    timed_out: bool = False

    @property
    def data(self):
        return pack_quad(self.texels)


@dataclass
class SlotState:
    slot: int
    descriptor: Descriptor
    received: int = 0
    blocks: dict = field(default_factory=dict)

    @property
    def complete(self):
        return self.received & self.descriptor.mask == self.descriptor.mask


class SlotModel:
    """Untimed model of the slots, the tag checks and the counters.

    Transfers are given in the order of the edges that complete them. On one
    edge a descriptor goes ahead of a beat, because the block checks a beat
    against the slots as they stand after that edge.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.next_slot = 0
        self.in_use = deque()
        self.counters = dict.fromkeys(COUNTERS, 0)

    @property
    def full(self):
        return len(self.in_use) == SLOTS

    @property
    def head(self):
        return self.in_use[0].slot if self.in_use else None

    def status(self):
        head = self.head if self.in_use else self.next_slot
        return len(self.in_use) | head << 8

    def clear_counter(self, name):
        self.counters[name] = 0

    def accept_descriptor(self, word):
        if self.full:
            raise RuntimeError("descriptor offered while all 128 slots are in use")
        descriptor = Descriptor.from_word(word)
        if descriptor.format == etc2.RESERVED:
            self.counters["ERR_FORMAT"] += 1
        if descriptor.reserved:
            self.counters["ERR_RESERVED"] += 1
        slot = self.next_slot
        self.in_use.append(SlotState(slot, descriptor))
        self.next_slot = (slot + 1) % SLOTS
        return slot

    def _awaiting(self, slot):
        for state in self.in_use:
            if state.slot == slot:
                return state
        return None

    def accept_beat(self, halves):
        """Check and store the halves of one accepted beat; returns the fate of each half."""
        fates = []
        for half in halves:
            if half is None:
                fates.append(None)
                continue
            state = self._awaiting(half.slot)
            if state is None:
                fate = "ERR_SLOT"
            elif not state.descriptor.mask >> half.block & 1:
                fate = "ERR_MASK"
            elif state.received >> half.block & 1:
                # Half 0 is recorded before half 1 is checked, so a half 1 that repeats half 0 lands here.
                fate = "ERR_REPEAT"
            else:
                fate = "BLOCKS"
                state.received |= 1 << half.block
                state.blocks[half.block] = bytes(half.data)
            self.counters[fate] += 1
            fates.append(fate)
        return fates

    def release(self):
        """Release every complete slot at the head, in allocation order."""
        quads = []
        while self.in_use and self.in_use[0].complete:
            state = self.in_use.popleft()
            quads.append(Quad(state.slot, quad_texels(state.descriptor, state.blocks)))
            self.counters["QUADS"] += 1
        return quads

    def time_out_head(self):
        """Release the incomplete head slot with zero texels."""
        state = self.in_use.popleft()
        self.counters["TIMEOUTS"] += 1
        self.counters["QUADS"] += 1
        return Quad(state.slot, [0] * 16, timed_out=True)
