"""Tests of the committed decode vectors."""

import pathlib
import unittest

from model import etc2, vectors

VECTORS = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "etc2_vectors.hex"


def data_lines(text):
    return [line.split("//")[0].strip() for line in text.splitlines() if not line.startswith("//")]


class Vectors(unittest.TestCase):
    def setUp(self):
        self.text = VECTORS.read_text()

    def test_matches_generator(self):
        self.assertEqual(self.text, vectors.render(), "tests/cases/etc2_vectors.hex is stale; run make vectors")

    def test_layout(self):
        lines = data_lines(self.text)
        self.assertLessEqual(len(lines), 200)
        for line in lines:
            self.assertEqual(len(line), 161)
            word = int(line, 16)
            format = word >> 640
            data = ((word >> 512) & ((1 << 128) - 1)).to_bytes(16, "big")
            texels = [(word >> (480 - 32 * i)) & 0xFFFFFFFF for i in range(16)]
            self.assertEqual(etc2.decode_block(data, format), texels)

    def test_coverage(self):
        seen = set()
        for line in data_lines(self.text):
            data = bytes.fromhex(line[1:33])
            format = int(line[0], 16)
            seen.add((format, etc2.block_mode(data, format)))
            if format == etc2.RGBA8:
                seen.add(("multiplier", etc2.field(int.from_bytes(data[:8], "big"), 55, 52)))
                seen.add(("table", etc2.field(int.from_bytes(data[:8], "big"), 51, 48)))
        for mode in etc2.MODES:
            self.assertIn((etc2.RGB8, mode), seen)
            self.assertIn((etc2.RGBA8, mode), seen)
            if mode != "individual":
                self.assertIn((etc2.RGB8A1, mode), seen)
        self.assertNotIn((etc2.RGB8A1, "individual"), seen)
        self.assertIn((etc2.RESERVED, None), seen)
        for value in range(16):
            self.assertIn(("multiplier", value), seen)
            self.assertIn(("table", value), seen)

    def test_transparent_texels_present(self):
        zeros = sum(line[33:].count("00000000") for line in data_lines(self.text) if line[0] == "1")
        self.assertGreater(zeros, 0)


if __name__ == "__main__":
    unittest.main()
