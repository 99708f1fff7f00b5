import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sid_model as m  # noqa: E402

BLOCK = 0xFC000001


def small_tables():
    tables = m.Tables()
    tables.block = BLOCK
    tables.root[0xA1] = m.make_root(m.make_leaf(1, 1, 0, 0))
    tables.root[0xA2] = m.make_root(m.make_leaf(1, 0, 1, 7))
    tables.root[0xA3] = m.make_root(m.make_leaf(1, 1, 1, 7))
    tables.root[0x2A] = m.make_root(0, node=3)
    tables.node[0x63] = m.make_leaf(1, 0, 1, 9) << (16 * 5)
    tables.function[0] = m.make_function(m.FORWARD, 0x11111, 0x2222)
    tables.function[7] = m.make_function(m.LOCAL, 0x00007, 0x0070)
    tables.function[9] = m.make_function(m.DROP, 0xFFFFF, 0xFFFF)
    return tables


class FlowHash(unittest.TestCase):
    def test_top_slice_picks_the_lane(self):
        header = m.make_header(0xE000 << 112)
        self.assertEqual(m.flow_hash(header), 0xE000)
        self.assertEqual(m.lane_of(header), 7)

    def test_flow_label_folds_in(self):
        # 0x8000 ^ 0x2345 ^ 0x1 = 0xA344, lane 5
        header = m.make_header(0x8000, flow_label=0x12345)
        self.assertEqual(m.flow_hash(header), 0xA344)
        self.assertEqual(m.lane_of(header), 5)
        self.assertEqual(m.lane_of(header, lanes=6), (0xA344 * 6) >> 16)


class Packing(unittest.TestCase):
    def test_seven_usids_take_two_containers(self):
        usids = [0xA001 + k for k in range(7)]
        header, packed = m.pack_policy(m.make_header(0, segments_left=9), m.make_policy(BLOCK, usids))
        self.assertTrue(packed)
        c0 = (BLOCK << 96) | 0xA001_A002_A003_A004_A005_A006
        c1 = (BLOCK << 96) | (0xA007 << 80)
        self.assertEqual(m.get(header, m.DA), c0)
        self.assertEqual(m.get(header, m.SRH[0]), c1)
        self.assertEqual(m.get(header, m.SRH[1]), c0)
        self.assertEqual(m.get(header, m.SRH[2]), 0)
        self.assertEqual(m.get(header, m.SEGMENTS_LEFT), 1)

    def test_fourteen_usids_take_three_containers(self):
        usids = [0xB001 + k for k in range(14)]
        header, _ = m.pack_policy(m.make_header(0), m.make_policy(BLOCK, usids))
        self.assertEqual(m.get(header, m.SRH[0]), (BLOCK << 96) | 0xB00D_B00E_0000_0000_0000_0000)
        self.assertEqual(m.get(header, m.SEGMENTS_LEFT), 2)

    def test_usids_after_a_zero_are_dropped(self):
        header, _ = m.pack_policy(m.make_header(0), m.make_policy(BLOCK, [0xA001, 0, 0xA003]))
        self.assertEqual(m.get(header, m.DA), (BLOCK << 96) | (0xA001 << 80))
        self.assertEqual(m.get(header, m.SEGMENTS_LEFT), 0)

    def test_empty_policy_ends_the_header(self):
        tables = small_tables()
        tables.policy[4] = m.make_policy(BLOCK, [0, 0xA2A2])
        header = m.make_header(0x1234, headend=1, policy=4, segments_left=3)
        resolution = m.resolve(header, tables)
        self.assertEqual(resolution.drop, m.EMPTY_POLICY)
        self.assertEqual(resolution.steps, 0)
        self.assertEqual(m.get(resolution.result, m.DA), 0x1234)
        self.assertEqual(m.get(resolution.result, m.SEGMENTS_LEFT), 3)


class Loop(unittest.TestCase):
    def test_transit_uses_function_zero_without_a_shift(self):
        da = m.make_carrier(BLOCK + 1, [0xA1A1, 0xA2A2])
        resolution = m.resolve(m.make_header(da), small_tables())
        self.assertEqual((resolution.steps, resolution.drop), (1, m.NONE))
        self.assertEqual(m.get(resolution.result, m.DA), da)
        self.assertEqual(m.get(resolution.result, m.ADJACENCY), 0x11111)
        self.assertEqual(m.get(resolution.result, m.VRF), 0x2222)

    def test_shift_then_final(self):
        header = m.make_header(m.make_carrier(BLOCK, [0xA1A1, 0xA2A2, 0x5555]), handle=0xCAFE)
        resolution = m.resolve(header, small_tables())
        self.assertEqual(resolution.steps, 2)
        self.assertEqual(resolution.behavior, m.LOCAL)
        self.assertEqual(m.get(resolution.result, m.DA), m.make_carrier(BLOCK, [0xA2A2, 0x5555]))
        self.assertEqual(m.get(resolution.result, m.HANDLE), 0xCAFE)
        self.assertEqual(resolution.result >> 689, 0)

    def test_advance_with_sl_two_copies_entry_one(self):
        next_da = m.make_carrier(BLOCK, [0xA2A2])
        header = m.make_header(m.make_carrier(BLOCK, [0xA1A1]), srh=(0, next_da, 0), segments_left=2)
        resolution = m.resolve(header, small_tables())
        self.assertEqual(resolution.steps, 2)
        self.assertEqual(m.get(resolution.result, m.DA), next_da)
        self.assertEqual(m.get(resolution.result, m.SEGMENTS_LEFT), 1)

    def test_shift_and_final_with_an_advance(self):
        next_da = m.make_carrier(BLOCK, [0x7777])
        header = m.make_header(m.make_carrier(BLOCK, [0xA3A3]), srh=(next_da, 0, 0), segments_left=1)
        resolution = m.resolve(header, small_tables())
        self.assertEqual((resolution.steps, resolution.drop, resolution.behavior), (1, m.NONE, m.LOCAL))
        self.assertEqual(m.get(resolution.result, m.DA), next_da)

    def test_empty_carrier_drops(self):
        tables = small_tables()
        for segments_left, drop in ((0, m.END_OF_PATH), (4, m.NO_ENTRY), (200, m.NO_ENTRY)):
            header = m.make_header(m.make_carrier(BLOCK, [0xA1A1]), segments_left=segments_left)
            resolution = m.resolve(header, tables)
            self.assertEqual((resolution.steps, resolution.drop), (1, drop))
            self.assertEqual(m.get(resolution.result, m.DA), BLOCK << 96)
            self.assertEqual(m.get(resolution.result, m.SEGMENTS_LEFT), segments_left)

    def test_node_leaf_and_admin_drop(self):
        # uSID 0x2A1D: root 0x2A names node 3, node word {3, 0x1D >> 3} = 0x63, leaf 5
        resolution = m.resolve(m.make_header(m.make_carrier(BLOCK, [0x2A1D])), small_tables())
        self.assertEqual(resolution.reads[1:], [(m.ROOT, 0x2A), (m.NODE, 0x63), (m.FUNCTION, 9)])
        self.assertEqual((resolution.drop, resolution.behavior), (m.ADMIN, m.DROP))
        self.assertEqual(m.get(resolution.result, m.ADJACENCY), 0)
        self.assertEqual(m.get(resolution.result, m.VRF), 0)

    def test_miss_is_no_sid(self):
        tables = small_tables()
        tables.root[0xA4] = m.make_root(m.make_leaf(1, 0, 0, 3))
        tables.root[0xA5] = m.make_root(m.make_leaf(0, 1, 1, 3))
        for usid in (0xA4A4, 0xA5A5):
            resolution = m.resolve(m.make_header(m.make_carrier(BLOCK, [usid])), tables)
            self.assertEqual((resolution.steps, resolution.drop), (1, m.NO_SID))

    def test_twenty_four_steps(self):
        full = m.make_carrier(BLOCK, [0xA1A1] * 6)
        last = m.make_carrier(BLOCK, [0xA1A1] * 5 + [0xA2A2])
        header = m.make_header(full, srh=(last, full, full), segments_left=3)
        resolution = m.resolve(header, small_tables())
        self.assertEqual((resolution.steps, resolution.drop), (24, m.NONE))
        self.assertEqual(m.get(resolution.result, m.STEPS), 24)

    def test_unwritten_word_is_reported(self):
        with self.assertRaises(m.UnwrittenWord):
            m.resolve(m.make_header(m.make_carrier(BLOCK, [0xB0B0])), small_tables())


if __name__ == "__main__":
    unittest.main()
