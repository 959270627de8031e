#!/usr/bin/env python3
"""Grooming model checks against hand-worked examples."""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import grooming_model as gm  # noqa: E402

LOCK = 5


def ingress_byte(cycle, port):
    return (cycle * 7 + port * 31 + 3) % 251 + 1


def ingress(cycle):
    return [ingress_byte(cycle, port) for port in range(gm.PORTS)]


def example_pages():
    """Egress (1,0) from (0,11); (2,0..11) an STS-3c from port 7 head slot 3; (6,9) VT-groomed with index 4."""
    page, vt_page = gm.StsPage(), gm.VtPage()
    page[(1, 0)] = gm.StsEntry(gm.STS1, 0, 11)
    page[(2, 0)] = gm.StsEntry(gm.STS3C_HEAD, 7, 3)
    page[(6, 9)] = gm.StsEntry(gm.VT_GROOMED, 2, 5, 4)
    vt_page[(4, 21)] = gm.VtEntry(True, 2, 5, 1, 3)
    return page, vt_page


class HandWorked(unittest.TestCase):

    def setUp(self):
        self.page, self.vt_page = example_pages()
        self.table = gm.source_table(self.page, self.vt_page)
        print(f"running {self._testMethodName}")

    def test_register_words(self):
        # STS entry (6,9): type 4, port 2, slot 5, index 4 at 0x600 + 4 * 105
        self.assertEqual(self.page[(6, 9)].word(), 0x00040524)
        self.assertEqual(gm.sts_address(1, 6, 9), 0x7A4)
        # VT entry (4, pos 21): valid, port 2, slot 5, member 1, group 3 in word 21 * 6 + 2, low half
        self.assertEqual(self.vt_page[(4, 21)].half(), 0xA50B)
        words = self.vt_page.words(12, [4])
        self.assertEqual(words[128], 0x0000A50B)
        self.assertEqual(gm.vt_address(1, 128), 0xE00)
        self.assertEqual(gm.identification(12), 0x4753020C)

    def test_sts1_slot_eleven_to_zero(self):
        # Ingress (0,11) row 2 column 10 is q 2291; egress (1,0) same row and column is q 2280
        ingress_cycle = LOCK + 2291
        egress_cycle = LOCK + 432 + 2280
        self.assertEqual(egress_cycle - ingress_cycle, 432 - 11)
        stream = gm.egress_stream(self.table, ingress, LOCK, egress_cycle + 1)
        self.assertEqual(stream[egress_cycle][0][1], ingress_byte(ingress_cycle, 0))

    def test_sts3c_member(self):
        # Egress (2,4) takes ingress (7,7): row 0 column 50 is ingress q 607 and egress q 604
        ingress_cycle = LOCK + 607
        egress_cycle = LOCK + 432 + 604
        stream = gm.egress_stream(self.table, ingress, LOCK, egress_cycle + 1)
        self.assertEqual(stream[egress_cycle][0][2], ingress_byte(ingress_cycle, 7))

    def test_vt_byte_moves_column(self):
        # VT (g 3, m 1) byte 1 is in column 43; egress position 21 byte 1 is column 54. Row 3:
        # ingress q = (3 * 90 + 43) * 12 + 5 = 3761, egress q = (3 * 90 + 54) * 12 + 9 = 3897
        ingress_cycle = LOCK + 3761
        egress_cycle = LOCK + 432 + 3897
        self.assertEqual(egress_cycle - ingress_cycle, 432 + 12 * (54 - 43) + (9 - 5))
        stream = gm.egress_stream(self.table, ingress, LOCK, egress_cycle + 1)
        self.assertEqual(stream[egress_cycle][0][6], ingress_byte(ingress_cycle, 2))

    def test_vt_groomed_fixed_column_and_unset_position(self):
        # Column 32 of (6,9) comes coarse from (2,5); position 0 (column 4) has no VT entry and sends zero
        egress_cycle = LOCK + 432 + 32 * 12 + 9
        stream = gm.egress_stream(self.table, ingress, LOCK, egress_cycle + 1)
        self.assertEqual(stream[egress_cycle][0][6], ingress_byte(LOCK + 32 * 12 + 5, 2))
        self.assertEqual(stream[LOCK + 432 + 4 * 12 + 9][0][6], 0)

    def test_markers_and_idle(self):
        stream = gm.egress_stream(self.table, ingress, LOCK, LOCK + 432 + 40)
        self.assertEqual(stream[LOCK + 431], ([0] * 8, 0, 0, 0))
        self.assertEqual(stream[LOCK + 432][1:], (1, 0, 1))
        self.assertEqual(stream[LOCK + 432 + 36][1:], (0, 1, 0))

    def test_page_check(self):
        capacity = 12
        self.assertEqual(gm.check_page(self.page, capacity), (gm.CHECK_PASS, 0))
        bad = gm.StsPage()
        bad[(3, 1)] = gm.StsEntry(gm.STS3C_HEAD, 0, 6)
        self.assertEqual(gm.check_page(bad, capacity), (gm.CHECK_HEAD_SLOT, 49))
        bad = gm.StsPage()
        bad[(2, 0)] = gm.StsEntry(gm.VT_GROOMED, 1, 1, 3)
        bad[(6, 9)] = gm.StsEntry(gm.VT_GROOMED, 2, 2, 3)
        self.assertEqual(gm.check_page(bad, capacity), (gm.CHECK_INDEX_TWICE, 105))
        ignored = gm.StsPage()
        ignored[(0, 0)] = gm.StsEntry(gm.STS12C, 3)
        ignored[(0, 5)] = gm.StsEntry(7, 1, 14)
        self.assertEqual(gm.check_page(ignored, capacity), (gm.CHECK_PASS, 0))

    def test_core_reset_clears_vt_pages(self):
        # Every word of both pages holds entries 0x8B0A: valid, port 0, slot 11, member 1, group 2.
        stale = {word: 0x8B0A8B0A for word in range(256)}
        state = gm.MapState(8, [stale, stale])
        state.core_reset()
        self.assertEqual([state.read_vt(page, word) for page in (0, 1) for word in (0, 1, 255)], [0] * 6)
        # (5,7) VT-groomed, index 3, fixed columns from (2,9): 4 | 2 << 4 | 9 << 8 | 3 << 16 at 0x600 + 4 * 87
        self.assertTrue(state.write(0x75C, 0x00030924))
        # Index 3 position 0 is the high half of word 0 * 4 + 3 // 2 = 1 (0xC04): valid, port 6, slot 4,
        # member 1, group 2, so 0x8000 | 6 << 12 | 4 << 8 | 1 << 3 | 2 = 0xE40A, source position 2 + 7 = 9
        self.assertTrue(state.write(0xC04, 0xE40A0000))
        self.assertEqual(state.swap(), (gm.CHECK_PASS, 0))
        table = state.source_table()
        self.assertEqual(table[(5, 7, 0)], gm.Source(2, 9, -1, gm.KIND_VT_FIXED))
        self.assertEqual(table[(5, 7, 1)], gm.Source(6, 4, 9, gm.KIND_VT15))
        self.assertEqual([table[(5, 7, 1 + pos)] for pos in range(1, 28)], [None] * 27)

    def test_stale_vt_entries_without_reset(self):
        # Without the reset, position 1 of index 3 (word 4 * 1 + 1 = 5) still sends port 0 slot 11 position 9
        stale = {word: 0x8B0A8B0A for word in range(256)}
        state = gm.MapState(8, [stale, stale])
        self.assertTrue(state.write(0x75C, 0x00030924))
        self.assertEqual(state.swap(), (gm.CHECK_PASS, 0))
        self.assertEqual(state.source_table()[(5, 7, 2)], gm.Source(0, 11, 9, gm.KIND_VT15))


if __name__ == "__main__":
    unittest.main(verbosity=2)
