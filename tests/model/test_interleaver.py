# ----------------------------------------------------------------------------
# test_interleaver.py    Deinterleaver index, symbols and enable checks
# ----------------------------------------------------------------------------

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import rosella_model as rm

# (N, I, D)
SETTINGS = [
    (255, 255, 32), (255, 255, 11), (255, 255, 64), (255, 85, 64),
    (255, 51, 2), (240, 16, 3), (200, 8, 9), (100, 4, 3), (60, 20, 7),
    (36, 36, 5), (254, 127, 64), (255, 1, 1), (17, 17, 1), (10, 5, 2),
]


def branch_interleave(stream, block_length, depth):
    # Branch j is a delay line of (D-1)/I * j cells that steps once per
    # block, as in the classic Forney interleaver. It only applies when
    # D - 1 is a multiple of I, which is the case it is used for here.
    cells = (depth - 1) // block_length
    lines = [[rm.FILLER] * (cells * j) for j in range(block_length)]
    output = []
    for n, byte in enumerate(stream):
        line = lines[n % block_length]
        line.append(byte)
        output.append(line.pop(0))
    return output


class InterleaverTest(unittest.TestCase):

    def test_deinterleaver_inverts_interleave(self):
        rng = random.Random(11)
        for length, block_length, depth in SETTINGS:
            span = rm.interleaver_span(block_length, depth)
            stream = [rng.randrange(256) for _ in range(span + 6 * length)]
            interleaved = rm.interleave(stream, block_length, depth)
            seen = set()
            for m, byte in enumerate(interleaved):
                n, j = rm.deinterleaved_index(m, block_length, depth)
                self.assertEqual((depth * j - m) % block_length, 0)
                self.assertTrue(0 <= j < block_length)
                if n < 0:
                    self.assertEqual(byte, rm.FILLER)
                    continue
                self.assertEqual(byte, stream[n], (length, block_length, depth, m))
                self.assertEqual(n % block_length, j)
                seen.add(n)
            self.assertTrue(set(range(len(stream) - span)) <= seen)

    def test_against_branch_delay_lines(self):
        rng = random.Random(12)
        for block_length, depth in ((4, 9), (16, 33), (5, 1), (12, 25)):
            stream = [rng.randrange(1, 256) for _ in range(3000)]
            self.assertEqual(rm.interleave(stream, block_length, depth),
                             branch_interleave(stream, block_length, depth))

    def test_codeword_span(self):
        for length, block_length, depth in SETTINGS:
            span = rm.interleaver_span(block_length, depth)
            arrivals = [n + (depth - 1) * (n % block_length) for n in range(length)]
            self.assertEqual(max(arrivals), length - 1 + span)


class SymbolTest(unittest.TestCase):

    def test_straddling_byte(self):
        # Symbol 0 starts at bit 5 of byte 10 and is 80 bits long, so byte
        # 20 (bits 160..167) holds the end of symbol 0 and the start of 1.
        first_bit = 8 * 10 + 5
        self.assertEqual(rm.source_symbols(10, first_bit, 80), (-1, 0))
        self.assertEqual(rm.source_symbols(11, first_bit, 80), (0, 0))
        self.assertEqual(rm.source_symbols(20, first_bit, 80), (0, 1))
        self.assertEqual(rm.source_symbols(21, first_bit, 80), (1, 1))

    def test_matches_bit_walk(self):
        rng = random.Random(13)
        for _ in range(300):
            symbol_bits = rng.randint(64, 3000)
            first_bit = rng.randrange(8 * 255)
            m = rng.randrange(first_bit // 8, 20000)
            symbols = [(8 * m + bit - first_bit) // symbol_bits for bit in range(8)]
            self.assertEqual(rm.source_symbols(m, first_bit, symbol_bits),
                             (min(symbols), max(symbols)))


class EnableCheckTest(unittest.TestCase):

    def good(self, **changes):
        settings = rm.LineSettings(codeword_length=255, check_bytes=16,
                                   block_length=255, depth=32,
                                   symbol_bits=8 * 1000, region_base=0,
                                   region_size=1184)
        for name, value in changes.items():
            setattr(settings, name, value)
        return settings

    def test_minimum_region(self):
        self.assertEqual(rm.column_depth(255, 255, 32), 37)
        self.assertEqual(rm.minimum_region_words(255, 255, 32), 1184)
        self.assertLessEqual(8 * 1184, rm.STORAGE_WORDS)
        self.assertEqual(rm.minimum_region_words(255, 1, 1), 256)

    def test_extended_region(self):
        self.assertEqual(rm.column_depth(255, 255, 32, extended=True), 39)
        self.assertEqual(rm.minimum_region_words(255, 255, 32, extended=True), 1248)
        self.assertLessEqual(8 * 1248, rm.STORAGE_WORDS)
        self.assertTrue(rm.extended_reach(self.good(region_size=1248)))
        self.assertFalse(rm.extended_reach(self.good(region_size=1247)))
        self.assertTrue(rm.extended_reach(self.good(block_length=1, depth=1, region_size=256)))
        self.assertFalse(rm.extended_reach(self.good(depth=64, symbol_bits=65, region_size=2272)))

    def test_reasons(self):
        check = rm.enable_check
        self.assertEqual(check(self.good(), []), 0)
        self.assertEqual(check(self.good(codeword_length=0), []), 1)
        self.assertEqual(check(self.good(codeword_length=16), []), 1)
        self.assertEqual(check(self.good(check_bytes=15, codeword_length=17,
                                         block_length=17), []), 2)
        self.assertEqual(check(self.good(check_bytes=18), []), 2)
        self.assertEqual(check(self.good(block_length=0), []), 3)
        self.assertEqual(check(self.good(block_length=2), []), 3)
        self.assertEqual(check(self.good(depth=0), []), 4)
        self.assertEqual(check(self.good(depth=65), []), 4)
        self.assertEqual(check(self.good(block_length=85, depth=5), []), 4)
        self.assertEqual(check(self.good(symbol_bits=63), []), 5)
        self.assertEqual(check(self.good(region_size=1183), []), 6)
        self.assertEqual(check(self.good(region_base=9057), []), 7)
        self.assertEqual(check(self.good(region_base=9056), []), 0)
        self.assertEqual(check(self.good(), [(1183, 100)]), 7)
        self.assertEqual(check(self.good(), [(1184, 100)]), 0)
        self.assertEqual(check(self.good(), [], busy=True), 8)

    def test_span_rule_edge(self):
        # With N = I = 255 and D = 64, 8 * (2N + W) = 132096 bits, which
        # 65-bit symbols cover (2040 * 65 = 132600) and 64-bit ones do not.
        settings = self.good(depth=64, region_size=2208, symbol_bits=65)
        self.assertEqual(rm.enable_check(settings, []), 0)
        settings.symbol_bits = 64
        self.assertEqual(rm.enable_check(settings, []), 5)

    def test_lowest_reason_wins(self):
        settings = self.good(check_bytes=3, depth=0, region_size=1)
        self.assertEqual(rm.enable_check(settings, [(0, 10)], busy=True), 2)


if __name__ == "__main__":
    unittest.main()
