"""Decoder tests against the Khronos Data Format Specification, chapter "ETC2 Compressed Texture Image Formats"."""

import unittest

from model import etc2


def block(word, format=etc2.RGB8, alpha=None):
    if format == etc2.RGBA8:
        return alpha.to_bytes(8, "big") + word.to_bytes(8, "big")
    return word.to_bytes(8, "big") + bytes(8)


def texel(red, green, blue, alpha=255):
    return etc2.pack_texel(red, green, blue, alpha)


class Tables(unittest.TestCase):
    def test_modifier_table(self):
        # "Format RGB ETC2", table "ETC2 intensity modifier sets for 'individual' and 'differential' modes"
        typed = [
            (-8, -2, 2, 8),
            (-17, -5, 5, 17),
            (-29, -9, 9, 29),
            (-42, -13, 13, 42),
            (-60, -18, 18, 60),
            (-80, -24, 24, 80),
            (-106, -33, 33, 106),
            (-183, -47, 47, 183),
        ]
        for codeword, (small, large) in enumerate(etc2.MODIFIER_TABLE):
            self.assertEqual((-large, -small, small, large), typed[codeword])

    def test_distance_table(self):
        # "Format RGB ETC2", table "Distance table for ETC2 'T' and 'H' modes"
        self.assertEqual(etc2.DISTANCE_TABLE, (3, 6, 11, 16, 23, 32, 41, 64))

    def test_alpha_modifier_table(self):
        # "Format RGBA ETC2", table "Intensity modifier sets for RGBA ETC2 alpha component"
        typed = """
            -3 -6 -9 -15 2 5 8 14
            -3 -7 -10 -13 2 6 9 12
            -2 -5 -8 -13 1 4 7 12
            -2 -4 -6 -13 1 3 5 12
            -3 -6 -8 -12 2 5 7 11
            -3 -7 -9 -11 2 6 8 10
            -4 -7 -8 -11 3 6 7 10
            -3 -5 -8 -11 2 4 7 10
            -2 -6 -8 -10 1 5 7 9
            -2 -5 -8 -10 1 4 7 9
            -2 -4 -8 -10 1 3 7 9
            -2 -5 -7 -10 1 4 6 9
            -3 -4 -7 -10 2 3 6 9
            -1 -2 -3 -10 0 1 2 9
            -4 -6 -8 -9 3 5 7 8
            -3 -5 -7 -9 2 4 6 8
        """
        rows = [tuple(int(v) for v in line.split()) for line in typed.strip().splitlines()]
        self.assertEqual(tuple(rows), etc2.ALPHA_MODIFIER_TABLE)


class SpecificationFigures(unittest.TestCase):
    """Worked figures given in the text of the specification."""

    def test_extension(self):
        # "Format RGB ETC2": R1 = 14, G1 = 3, B1 = 8 give 238, 51, 136; R = 28, G = 4, B = 3 give 231, 33, 24;
        # 28 - 4 = 24 gives 198 and 4 + 2 = 6 gives 49
        self.assertEqual([etc2.extend4(v) for v in (14, 3, 8)], [238, 51, 136])
        self.assertEqual([etc2.extend5(v) for v in (28, 4, 3, 24, 6)], [231, 33, 24, 198, 49])
        # "Format RGB ETC2 with punchthrough alpha": extend_4to8bits(1101b) is 221
        self.assertEqual(etc2.extend4(0b1101), 221)

    def test_index_position(self):
        # "Format RGB ETC2": the pixel index of pixel d sits in bits 19 (MSB) and 3 (LSB); pixel d is column 0, row 3
        self.assertEqual(etc2.color_index(1 << 19, 0, 3), 2)
        self.assertEqual(etc2.color_index(1 << 3, 0, 3), 1)
        # "Format RGBA ETC2": the alpha index of pixel b (column 0, row 1) sits in bits 44 to 42
        self.assertEqual(etc2.alpha_index(0b011 << 42, 0, 1), 3)

    def test_modifier_example(self):
        # "Format RGB ETC2": table codeword 2, pixel index 01, base color (231, 8, 16) gives (255, 37, 45).
        # Subblock 1 of a flipped differential block with R = 28, G = 1, B = 2 and no deltas is (231, 8, 16).
        word = 28 << 59 | 1 << 51 | 2 << 43 | 2 << 37 | 1 << 33 | 1 << 32 | 1
        self.assertEqual(etc2.color_mode(word), "differential")
        self.assertEqual(etc2.decode_block(block(word), etc2.RGB8)[0], texel(255, 37, 45))
        # "Format RGB ETC2 with punchthrough alpha": the same with the opaque bit 0 gives (255, 37, 45, 255)
        transparent_word = word & ~(1 << 33)
        self.assertEqual(etc2.decode_block(block(transparent_word), etc2.RGB8A1)[0], texel(255, 37, 45))

    def test_distance_example(self):
        # "Format RGB ETC2": da = 10b and db = 1b select distance 32
        self.assertEqual(etc2.DISTANCE_TABLE[0b10 << 1 | 1], 32)

    def test_alpha_example(self):
        # "Format RGBA ETC2": base 103, table 13, pixel index 3 and multiplier 2 give 83.
        # The other pixels have index 0, modifier -1, so 103 - 2 = 101.
        word = 0x672D0C0000000000
        alphas = etc2.decode_alpha_word(word)
        self.assertEqual(alphas[4], 83)
        self.assertEqual(alphas[:4] + alphas[5:], [101] * 15)

    def test_alpha_multiplier_zero(self):
        # "Format RGBA ETC2": a multiplier of 0 gives 0 times the modifier
        word = 0x670D0C0000000000
        self.assertEqual(etc2.decode_alpha_word(word), [103] * 16)


class WorkedBlocks(unittest.TestCase):
    """Blocks encoded and decoded by hand from the formulas of "Format RGB ETC2"."""

    def decode(self, word, format=etc2.RGB8):
        return etc2.decode_block(block(word), format)

    def test_individual(self):
        # R1 R2 G1 G2 B1 B2 = E 2 3 5 8 F, table codewords 2 and 7, diff bit 0, flip bit 0.
        # Base colors (238, 51, 136) and (34, 85, 255); modifiers 9, 29 left and 47, 183 right.
        # Indices 00 except a (0,0) = 01, d (0,3) = 11 and p (3,3) = 10.
        word = 0xE2358F5C80080009
        self.assertEqual(etc2.color_mode(word), "individual")
        texels = self.decode(word)
        left = texel(247, 60, 145)
        right = texel(81, 132, 255)
        expected = [left, left, right, right] * 4
        expected[0] = texel(255, 80, 165)
        expected[12] = texel(209, 22, 107)
        expected[15] = texel(0, 38, 208)
        self.assertEqual(texels, expected)

    def test_differential(self):
        # R dR G dG B dB = 28 -4 4 2 3 0, table codewords 0 and 1, flip bit 1, all indices 00.
        # Base colors (231, 33, 24) on top and (198, 49, 24) below, plus 2 and plus 5.
        word = 0xE422180700000000
        self.assertEqual(etc2.color_mode(word), "differential")
        top = texel(233, 35, 26)
        bottom = texel(203, 54, 29)
        self.assertEqual(self.decode(word), [top] * 8 + [bottom] * 8)

    def test_t_mode(self):
        # R 30 + dR 3 overflows. R1 = 1011b, G1 = 2, B1 = 9, R2 = F, G2 = 0, B2 = 8, da = 10b, db = 1: distance 32.
        # Paint colors (187, 34, 153), (255, 32, 168), (255, 0, 136), (223, 0, 104); column x takes paint color x.
        word = 0xF329F08BFF00F0F0
        self.assertEqual(etc2.color_mode(word), "T")
        row = [texel(187, 34, 153), texel(255, 32, 168), texel(255, 0, 136), texel(223, 0, 104)]
        self.assertEqual(self.decode(word), row * 4)

    def test_h_mode(self):
        # G 0 + dG -1 underflows. R1 = 4, G1 = 1010b, B1 = 0110b, R2 = 4, G2 = 9, B2 = F, da = 0, db = 1.
        # Base colors (68, 170, 102) >= (68, 153, 255), so the distance index is 011b, distance 16.
        # Row y takes paint color y.
        word = 0x250724FBCCCCAAAA
        self.assertEqual(etc2.color_mode(word), "H")
        rows = [texel(84, 186, 118), texel(52, 154, 86), texel(84, 169, 255), texel(52, 137, 239)]
        self.assertEqual(self.decode(word), [t for t in rows for _ in range(4)])

    def test_h_mode_ordering_bit_zero(self):
        # As above with G1 = 1000b: (68, 136, 102) < (68, 153, 255), distance index 010b, distance 11
        word = 0x240724FBCCCCAAAA
        self.assertEqual(etc2.color_mode(word), "H")
        rows = [texel(79, 147, 113), texel(57, 125, 91), texel(79, 164, 255), texel(57, 142, 244)]
        self.assertEqual(self.decode(word), [t for t in rows for _ in range(4)])

    def test_planar(self):
        # B 0 + dB -4 underflows. O = (32, 100, 0), H = (48, 127, 63), V = (16, 0, 63) in RGB 676,
        # extended to (130, 201, 0), (195, 255, 255), (65, 0, 255).
        # R = (65x - 65y + 522) >> 2, G = (54x - 201y + 806) >> 2, B = (255x + 255y + 2) >> 2, clamped.
        word = 0x41480462FFFA003F
        self.assertEqual(etc2.color_mode(word), "planar")
        texels = self.decode(word)
        self.assertEqual(texels[0], texel(130, 201, 0))
        self.assertEqual(texels[3], texel(179, 242, 191))
        self.assertEqual(texels[12], texel(81, 50, 191))
        self.assertEqual(texels[15], texel(130, 91, 255))
        self.assertEqual(texels[2 * 4 + 1], texel(114, 114, 191))

    def test_punchthrough_differential(self):
        # "Format RGB ETC2 with punchthrough alpha": bases (231, 33, 24) on top and (198, 49, 24) below,
        # table codewords 2 and 1, flip bit 1, row y has pixel index y.
        # Opaque bit 0: index 00 adds 0, 01 adds b, 10 is transparent, 11 subtracts b.
        word = 0xE4221845CCCCAAAA
        self.assertEqual(etc2.color_mode(word, punchthrough=True), "differential")
        rows = [texel(231, 33, 24), texel(255, 62, 53), 0, texel(181, 32, 7)]
        self.assertEqual(self.decode(word, etc2.RGB8A1), [t for t in rows for _ in range(4)])
        # Opaque bit 1 decodes as RGB ETC2
        opaque = word | 1 << 33
        rows = [texel(240, 42, 33), texel(255, 62, 53), texel(193, 44, 19), texel(181, 32, 7)]
        self.assertEqual(self.decode(opaque, etc2.RGB8A1), [t for t in rows for _ in range(4)])
        self.assertEqual(self.decode(opaque, etc2.RGB8A1), self.decode(opaque, etc2.RGB8))

    def test_punchthrough_t_mode(self):
        # The T block above with the opaque bit 0: paint color 2 becomes transparent
        word = 0xF329F089FF00F0F0
        self.assertEqual(etc2.color_mode(word, punchthrough=True), "T")
        row = [texel(187, 34, 153), texel(255, 32, 168), 0, texel(223, 0, 104)]
        self.assertEqual(self.decode(word, etc2.RGB8A1), row * 4)

    def test_punchthrough_h_mode(self):
        word = 0x250724F9CCCCAAAA
        self.assertEqual(etc2.color_mode(word, punchthrough=True), "H")
        rows = [texel(84, 186, 118), texel(52, 154, 86), 0, texel(52, 137, 239)]
        self.assertEqual(self.decode(word, etc2.RGB8A1), [t for t in rows for _ in range(4)])

    def test_punchthrough_planar_ignores_opaque_bit(self):
        # "Format RGB ETC2 with punchthrough alpha": planar blocks with the opaque bit 0 decode as if it were 1
        word = 0x41480460FFFA003F
        self.assertEqual(self.decode(word, etc2.RGB8A1), self.decode(word | 1 << 33, etc2.RGB8))

    def test_alpha_clamping(self):
        # Base 250, multiplier 15, table 0, index 7 (+14): 460 clamps to 255.
        # Base 3, index 3 (-15): -222 clamps to 0.
        high = 250 << 56 | 15 << 52 | 0b111 << 45
        low = 3 << 56 | 15 << 52 | 0b011 << 45
        self.assertEqual(etc2.decode_alpha_word(high)[0], 255)
        self.assertEqual(etc2.decode_alpha_word(low)[0], 0)


class BlockLayout(unittest.TestCase):
    def test_rgba8_words(self):
        # RGBA8 takes alpha from memory bytes 0 to 7 and color from bytes 8 to 15
        color = 0xE422180700000000
        alpha = 0x670D0C0000000000
        texels = etc2.decode_block(block(color, etc2.RGBA8, alpha), etc2.RGBA8)
        self.assertEqual(texels[0], texel(233, 35, 26, 103))
        self.assertEqual(texels[15], texel(203, 54, 29, 103))

    def test_rgb8_ignores_second_word(self):
        data = block(0xF329F08BFF00F0F0)
        noisy = data[:8] + bytes(range(1, 9))
        for format in (etc2.RGB8, etc2.RGB8A1):
            self.assertEqual(etc2.decode_block(data, format), etc2.decode_block(noisy, format))

    def test_reserved_format(self):
        self.assertEqual(etc2.decode_block(bytes(range(16)), etc2.RESERVED), [0] * 16)

    def test_block_length(self):
        with self.assertRaises(ValueError):
            etc2.decode_block(bytes(8), etc2.RGB8)


if __name__ == "__main__":
    unittest.main()
