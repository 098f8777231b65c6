"""Tests of texel selection and the slot model against the interface specification."""

import unittest

from model import etc2
from model.tdr_model import (
    Descriptor,
    Half,
    SlotModel,
    beat_from_ports,
    footprint_block,
    pack_quad,
    ports_from_beat,
    quad_texels,
    unpack_quad,
)

# Worked blocks of test_etc2: in T_BLOCK column x takes paint color x, in H_BLOCK row y takes paint color y
T_BLOCK = (0xF329F08BFF00F0F0).to_bytes(8, "big") + bytes(8)
H_BLOCK = (0x250724FBCCCCAAAA).to_bytes(8, "big") + bytes(8)
T_COLUMNS = [(187, 34, 153), (255, 32, 168), (255, 0, 136), (223, 0, 104)]
H_ROWS = [(84, 186, 118), (52, 154, 86), (84, 169, 255), (52, 137, 239)]


def texel(color):
    return etc2.pack_texel(*color, 255)


def descriptor(format=etc2.RGB8, mask=0b1111, origin=(0, 0), offsets=None, reserved=0):
    offsets = offsets or ((0, 1, 0, 1),) * 4
    return Descriptor(format, mask, origin[0], origin[1], tuple(offsets), reserved).to_word()


def half(slot, block, fill=0):
    return Half(slot, block, bytes([fill]) * 16)


class DescriptorLayout(unittest.TestCase):
    def test_fields(self):
        # format 1:0, mask 5:2, origin_x 8:6, origin_y 11:9, per pixel p x0, x1, y0, y1 from bit 12 + 12p
        word = 2 | 0b1010 << 2 | 5 << 6 | 3 << 9 | 7 << 60
        word |= (1 | 2 << 3 | 3 << 6 | 4 << 9) << 12
        word |= (7 | 6 << 3 | 5 << 6 | 4 << 9) << 48
        d = Descriptor.from_word(word)
        self.assertEqual((d.format, d.mask, d.origin_x, d.origin_y, d.reserved), (2, 0b1010, 5, 3, 7))
        self.assertEqual(d.offsets[0], (1, 2, 3, 4))
        self.assertEqual(d.offsets[1], (0, 0, 0, 0))
        self.assertEqual(d.offsets[3], (7, 6, 5, 4))
        self.assertEqual(d.to_word(), word)

    def test_positions_wrap(self):
        # texel t in the order (x0,y0), (x1,y0), (x0,y1), (x1,y1), coordinates mod 8
        d = Descriptor.from_word(descriptor(origin=(6, 7), offsets=[(3, 1, 0, 2)] * 4))
        self.assertEqual(d.texel_positions()[:4], [(1, 7), (7, 7), (1, 1), (7, 1)])

    def test_footprint_blocks(self):
        self.assertEqual([footprint_block(x, y) for x, y in ((3, 3), (4, 0), (0, 4), (7, 7))], [0, 1, 2, 3])


class QuadTexels(unittest.TestCase):
    def setUp(self):
        self.blocks = {0: T_BLOCK, 1: H_BLOCK, 2: T_BLOCK, 3: H_BLOCK}
        # Pixel 0 straddles all four blocks; pixel 1 wraps to the window's top left corner.
        self.offsets = [(1, 2, 0, 1), (6, 7, 5, 6), (0, 0, 0, 0), (5, 5, 5, 5)]

    def test_selection(self):
        d = Descriptor.from_word(descriptor(origin=(2, 3), offsets=self.offsets))
        texels = quad_texels(d, self.blocks)
        # window (3,3) block 0 column 3, (4,3) block 1 row 3, (3,4) block 2 column 3, (4,4) block 3 row 0
        self.assertEqual(texels[0:4], [texel(T_COLUMNS[3]), texel(H_ROWS[3]), texel(T_COLUMNS[3]), texel(H_ROWS[0])])
        # window (0,0), (1,0), (0,1), (1,1), all in block 0
        self.assertEqual(texels[4:8], [texel(T_COLUMNS[c]) for c in (0, 1, 0, 1)])
        # pixel 2 at (2,3) and pixel 3 at (7,0): block 1 row 0
        self.assertEqual(texels[8:12], [texel(T_COLUMNS[2])] * 4)
        self.assertEqual(texels[12:16], [texel(H_ROWS[0])] * 4)

    def test_mask_clear_reads_zero(self):
        d = Descriptor.from_word(descriptor(mask=0b0111, origin=(2, 3), offsets=self.offsets))
        texels = quad_texels(d, {b: self.blocks[b] for b in range(3)})
        self.assertEqual(texels[3], 0)
        self.assertEqual(texels[12:16], [texel(H_ROWS[0])] * 4)

    def test_reserved_format(self):
        d = Descriptor.from_word(descriptor(format=etc2.RESERVED))
        self.assertEqual(quad_texels(d, self.blocks), [0] * 16)

    def test_packing(self):
        texels = list(range(0x01020304, 0x01020304 + 16))
        data = pack_quad(texels)
        self.assertEqual(data & 0xFF, 0x04)
        self.assertEqual((data >> 480) & 0xFFFFFFFF, texels[15])
        self.assertEqual(unpack_quad(data), texels)


class ReturnPort(unittest.TestCase):
    def test_byte_order(self):
        # An RGB8 block with color word 0x0123456789ABCDEF has 0x01 on ret_data[7:0] and 0xEF on ret_data[63:56]
        data = (0x0123456789ABCDEF).to_bytes(8, "big") + bytes(8)
        ret_mask, ret_slot, ret_block, ret_data = ports_from_beat([None, Half(5, 2, data)])
        self.assertEqual((ret_mask, ret_slot, ret_block), (0b10, 5 << 7, 2 << 2))
        self.assertEqual((ret_data >> 128) & 0xFF, 0x01)
        self.assertEqual((ret_data >> (128 + 56)) & 0xFF, 0xEF)
        halves = beat_from_ports(ret_mask, ret_slot, ret_block, ret_data)
        self.assertIsNone(halves[0])
        self.assertEqual(halves[1], Half(5, 2, data))


class Slots(unittest.TestCase):
    def setUp(self):
        self.model = SlotModel()

    def test_in_order_release(self):
        for mask in (0b0001, 0b0011, 0b0000):
            self.model.accept_descriptor(descriptor(mask=mask))
        self.model.accept_beat([half(1, 0), half(1, 1)])
        # slot 1 is complete but waits for slot 0
        self.assertEqual(self.model.release(), [])
        self.model.accept_beat([half(0, 0), None])
        quads = self.model.release()
        # slot 2 has mask 0 and is complete at once
        self.assertEqual([q.slot for q in quads], [0, 1, 2])
        self.assertEqual(self.model.counters["QUADS"], 3)
        self.assertEqual(self.model.counters["BLOCKS"], 3)
        self.assertEqual(self.model.status(), 3 << 8)

    def test_error_rules(self):
        self.model.accept_descriptor(descriptor(mask=0b0101))
        self.assertEqual(self.model.accept_beat([half(1, 0), half(0, 1)]), ["ERR_SLOT", "ERR_MASK"])
        self.assertEqual(self.model.accept_beat([half(0, 0, 0x11), half(0, 0, 0x22)]), ["BLOCKS", "ERR_REPEAT"])
        self.assertEqual(self.model.accept_beat([half(0, 0, 0x33), None]), ["ERR_REPEAT", None])
        self.assertEqual(self.model.in_use[0].blocks[0], bytes([0x11]) * 16)
        counts = {name: self.model.counters[name] for name in ("ERR_SLOT", "ERR_MASK", "ERR_REPEAT", "BLOCKS")}
        self.assertEqual(counts, {"ERR_SLOT": 1, "ERR_MASK": 1, "ERR_REPEAT": 2, "BLOCKS": 1})

    def test_first_failing_rule_decides(self):
        # a block outside the mask of a free slot counts as ERR_SLOT only
        self.assertEqual(self.model.accept_beat([half(9, 3), None]), ["ERR_SLOT", None])
        self.assertEqual(self.model.counters["ERR_MASK"], 0)

    def test_same_beat_repeat_outside_mask(self):
        self.model.accept_descriptor(descriptor(mask=0b0001))
        self.assertEqual(self.model.accept_beat([half(0, 2), half(0, 2)]), ["ERR_MASK", "ERR_MASK"])

    def test_descriptor_errors(self):
        self.model.accept_descriptor(descriptor(format=etc2.RESERVED, mask=0, reserved=0b1000))
        self.assertEqual(self.model.counters["ERR_FORMAT"], 1)
        self.assertEqual(self.model.counters["ERR_RESERVED"], 1)
        self.assertEqual(self.model.release()[0].texels, [0] * 16)

    def test_reserved_bits_ignored(self):
        self.model.accept_descriptor(descriptor(mask=0b0001, reserved=0b1111))
        self.model.accept_beat([Half(0, 0, T_BLOCK), None])
        self.assertEqual(self.model.release()[0].texels[0], texel(T_COLUMNS[0]))

    def test_timeout(self):
        self.model.accept_descriptor(descriptor(mask=0b0011))
        self.model.accept_beat([Half(0, 0, T_BLOCK), None])
        quad = self.model.time_out_head()
        self.assertTrue(quad.timed_out)
        self.assertEqual(quad.texels, [0] * 16)
        self.assertEqual(self.model.accept_beat([half(0, 1), None]), ["ERR_SLOT", None])
        self.assertEqual(self.model.counters["TIMEOUTS"], 1)

    def test_slot_numbers_wrap(self):
        slots = [self.model.accept_descriptor(descriptor(mask=0)) for _ in range(128)]
        self.assertEqual(slots, list(range(128)))
        self.assertTrue(self.model.full)
        with self.assertRaises(RuntimeError):
            self.model.accept_descriptor(descriptor(mask=0))
        self.assertEqual(len(self.model.release()), 128)
        self.assertEqual(self.model.accept_descriptor(descriptor(mask=0)), 0)

    def test_reused_slot_number(self):
        # a late block after the slot was allocated again counts for the new owner
        self.model.accept_descriptor(descriptor(mask=0b0001))
        self.model.time_out_head()
        for _ in range(127):
            self.model.accept_descriptor(descriptor(mask=0))
        self.model.release()
        self.model.accept_descriptor(descriptor(mask=0b0001))
        self.assertEqual(self.model.accept_beat([half(0, 0), None]), ["BLOCKS", None])


if __name__ == "__main__":
    unittest.main()
