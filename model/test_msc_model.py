"""Hand-computed checks of the reference model"""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import msc_model as model
from msc_model import Segment


def track_segments(intercept, slope):
    inner = Segment(tuple(intercept + slope * z for z in range(4)), 0xF, 0, 0, 3)
    outer = Segment(tuple(intercept + slope * z for z in range(12, 16)), 0xF, 0, 0, 3)
    return inner, outer


def idle(count, rst_n=1):
    return [(rst_n, 0, 0, 0)] * count


def crossing_line(tag, inner=None, outer=None):
    inner = inner or [model.EMPTY_SEGMENT] * 4
    outer = outer or [model.EMPTY_SEGMENT] * 4
    return (1, 1, 0, model.encode_crossing(inner, outer, tag))


def config_line(target, address, value):
    return (1, 1, 1, model.encode_config(target, address, value))


class FitArithmetic(unittest.TestCase):
    def test_coefficients_all_layers(self):
        # n = 8, Sz = 60, Szz = 748, D = 2384
        entry = model.coefficient_entry(0xFF, 7)
        self.assertEqual(model.decode_coefficient(entry), (440, 412, 321, 7))

    def test_coefficients_widest(self):
        # hits at z = 3 and 12: a = 2/81, b = 15/81, c = 153/81
        self.assertEqual(model.decode_coefficient(model.coefficient_entry(0x18, 1)), (3236, 3034, 1934, 1))
        # hits at z = 0 and 15: D = 225
        self.assertEqual(model.decode_coefficient(model.coefficient_entry(0x81, 1)), (1165, 1092, 1024, 1))

    def test_coefficients_one_superlayer(self):
        self.assertEqual(model.coefficient_entry(0x0F, 3), 0)
        self.assertEqual(model.coefficient_entry(0xF0, 3), 0)

    def test_rising_track(self):
        # x = 100 + 5 z: Sx = 1100, Szx = 9740
        inner, outer = track_segments(100, 5)
        sum_x = model.segment_sums(inner, 0)[0] + model.segment_sums(outer, 12)[0]
        sum_zx = model.segment_sums(inner, 0)[1] + model.segment_sums(outer, 12)[1]
        self.assertEqual((sum_x, sum_zx), (1100, 9740))
        # 660000 / 2^15 = 20.14 and 1636720 / 2^14 = 99.90
        self.assertEqual(model.fit(440, 412, 321, sum_x, sum_zx), (20, 99))

    def test_falling_track_floors(self):
        # x = 500 - 3 z: -378080 / 2^15 = -11.54 floors to -12
        self.assertEqual(model.fit(440, 412, 321, 3820, 27756), (-12, 499))

    def test_masked_layer_left_out(self):
        segment = Segment((100, 999, 110, 115), 0b1101, 0, 0, 3)
        self.assertEqual(model.segment_sums(segment, 12), (325, 12 * 100 + 14 * 110 + 15 * 115))

    def test_saturation(self):
        self.assertEqual(model.fit(4095, 0, 0, 0, 61380)[0], 511)
        self.assertEqual(model.fit(0, 4095, 0, 8184, 0)[0], -512)
        self.assertEqual(model.fit(0, 0, 4095, 8184, 0)[1], 2047)
        self.assertEqual(model.fit(0, 4095, 0, 0, 61380)[1], -2048)


class WindowTest(unittest.TestCase):
    inner_entry = model.encode_window(20, 40, -4, 4)
    outer_entry = model.encode_window(-40, -20, -4, 4)

    def test_field_round_trip(self):
        self.assertEqual(model.decode_window(self.outer_entry), (-40, -20, -4, 4))

    def test_pass_and_limits(self):
        inner = Segment((0,) * 4, 0xF, 300, 10, 1)
        self.assertTrue(model.window_test(inner, inner._replace(pos=330, slope=12),
                                          self.inner_entry, self.outer_entry))
        self.assertTrue(model.window_test(inner, inner._replace(pos=340, slope=14),
                                          self.inner_entry, self.outer_entry))
        self.assertFalse(model.window_test(inner, inner._replace(pos=341, slope=12),
                                           self.inner_entry, self.outer_entry))
        self.assertFalse(model.window_test(inner, inner._replace(pos=330, slope=15),
                                           self.inner_entry, self.outer_entry))

    def test_outer_test_alone_fails(self):
        inner = Segment((0,) * 4, 0xF, 300, 10, 1)
        narrow = model.encode_window(-25, -20, -4, 4)
        self.assertFalse(model.window_test(inner, inner._replace(pos=330, slope=12), self.inner_entry, narrow))

    def test_difference_does_not_wrap(self):
        # 1023 - 0 must not read as -1 in a 10-bit field
        widest = model.encode_window(-512, 511, -32, 31)
        inner = Segment((0,) * 4, 0xF, 0, 0, 1)
        self.assertFalse(model.window_test(inner, inner._replace(pos=1023), widest, widest))
        self.assertTrue(model.window_test(inner, inner._replace(pos=511), widest, widest))

    def test_slope_difference_nine_bits(self):
        widest = model.encode_window(-512, 511, -32, 31)
        inner = Segment((0,) * 4, 0xF, 0, -128, 1)
        self.assertFalse(model.window_test(inner, inner._replace(slope=127), widest, widest))


class Selector(unittest.TestCase):
    def test_ties_and_conflicts(self):
        quality = [5, 7, 7, 3, 7, 2, 1, 6, 4, 4, 4, 4, 7, 0, 4, 6]
        self.assertEqual(model.select([True] * 16, quality), [1, 4, 15])

    def test_all_equal(self):
        self.assertEqual(model.select([True] * 16, [9] * 16), [0, 5, 10])

    def test_all_share_one_segment(self):
        valid = [8 <= index <= 11 for index in range(16)]
        quality = [0] * 8 + [3, 3, 12, 3] + [0] * 4
        self.assertEqual(model.select(valid, quality), [10, None, None])

    def test_invalid_ignored(self):
        valid = [index in (6, 9) for index in range(16)]
        self.assertEqual(model.select(valid, [15] * 6 + [2, 15, 15, 1] + [15] * 6), [6, 9, None])
        self.assertEqual(model.select([False] * 16, [15] * 16), [None, None, None])


class Momentum(unittest.TestCase):
    def test_bend_address(self):
        self.assertEqual(model.bend_address(-5, 3), 0x08)
        self.assertEqual(model.bend_address(3, -5), 0xF8)

    def test_bend_address_saturates(self):
        self.assertEqual(model.bend_address(-128, 127), 0x7F)
        self.assertEqual(model.bend_address(127, -128), 0x80)
        self.assertEqual(model.bend_address(-100, 27), 0x7F)
        self.assertEqual(model.bend_address(-1, 127), 0x7F)


class Confirmation(unittest.TestCase):
    def test_strip_window(self):
        # x = 99 + 4 * 20 = 179, strip 11
        self.assertTrue(model.confirm(20, 99, 1 << 12, 1))
        self.assertFalse(model.confirm(20, 99, 1 << 13, 1))
        self.assertTrue(model.confirm(20, 99, 1 << 13, 2))
        self.assertFalse(model.confirm(20, 99, 1 << 10, 0))

    def test_outside_plane(self):
        # x = 1040, strip 65
        self.assertTrue(model.confirm(10, 1000, 1 << 63, 2))
        self.assertFalse(model.confirm(10, 1000, 1 << 63, 1))
        # x = -10, strip -1
        self.assertTrue(model.confirm(-10, 30, 1 << 0, 1))
        self.assertFalse(model.confirm(-10, 30, 1 << 0, 0))
        self.assertFalse(model.confirm(-10, 30, 1 << 1, 1))
        self.assertTrue(model.confirm(0, 1023, 1 << 63, 0))

    def test_last_strips_in_reach(self):
        # x = -48 and 1071 are strips -3 and 66, the last within three strips of the map
        self.assertTrue(model.confirm(0, -48, 1 << 0, 3))
        self.assertFalse(model.confirm(0, -49, 2**64 - 1, 3))
        self.assertTrue(model.confirm(0, 1071, 1 << 63, 3))
        self.assertFalse(model.confirm(0, 1072, 2**64 - 1, 3))

    def test_clipped_at_strip_zero(self):
        self.assertTrue(model.confirm(0, 5, 1 << 3, 3))
        self.assertFalse(model.confirm(0, 5, 1 << 4, 3))
        self.assertFalse(model.confirm(0, 5, 1 << 63, 3))


class PortTiming(unittest.TestCase):
    def test_spacing_and_overrun(self):
        # start once the RPC path is out of reset too, so that the flags are defined
        lines = idle(4, 0) + idle(20)
        lines += [crossing_line(1), crossing_line(2), crossing_line(3), crossing_line(4)] + idle(2)
        lines += [crossing_line(5)]
        expected, simulation = model.simulate(lines, [(1, 0, 0, 0)] * 16)
        self.assertEqual(simulation.accepted, [24, 27, 30])
        self.assertEqual(simulation.dropped, [25, 26])
        self.assertEqual([item.tag for item in expected], [1, 4, 5])
        self.assertEqual(expected[2].overrun, 1)

    def test_ignored_before_ready(self):
        lines = idle(4, 0) + [crossing_line(1), crossing_line(2), crossing_line(3), crossing_line(4)]
        _, simulation = model.simulate(lines, [(1, 0, 0, 0)] * 8)
        self.assertEqual(simulation.accepted, [7])
        self.assertEqual(simulation.dropped, [])

    def test_core_reset_cuts_ranks(self):
        lines = idle(4, 0) + idle(3) + [crossing_line(1)] + idle(2) + [crossing_line(2)] + idle(2)
        lines += [crossing_line(3)] + idle(9) + idle(12, 0) + idle(10)
        # crossings at 7, 10 and 13; rst_n low from line 23 asserts the reset at edge 24
        expected, _ = model.simulate(lines, [(1, 0, 0, 0)] * 20)
        self.assertEqual([item.ranks for item in expected], [3, 2, 0])

    def test_config_between_crossings(self):
        inner, outer = track_segments(100, 5)
        inner = inner._replace(pos=105, slope=20)
        outer = outer._replace(pos=165, slope=20)
        lines = idle(4, 0) + idle(3)
        for address in (20,):
            lines += [config_line(model.TARGET_INNER_WINDOW, address, model.encode_window(50, 70, -4, 4))] + idle(2)
            lines += [config_line(model.TARGET_OUTER_WINDOW, address, model.encode_window(-70, -50, -4, 4))] + idle(2)
        lines += [config_line(model.TARGET_COEFFICIENT, 0xFF, model.coefficient_entry(0xFF, 7))] + idle(2)
        lines += [config_line(model.TARGET_MOMENTUM, 0, 0x1234)] + idle(2)
        lines += [config_line(model.TARGET_REGISTER, model.REGISTER_RUN_ENABLE, 1)] + idle(2)
        segments = ([inner] + [model.EMPTY_SEGMENT] * 3, [outer] + [model.EMPTY_SEGMENT] * 3)
        lines += [crossing_line(7, *segments)] + idle(2)
        lines += [config_line(model.TARGET_MOMENTUM, 0, 0x5678)] + idle(2)
        lines += [crossing_line(8, *segments)] + idle(20)
        maps = [(1, 0, 0, 0)] * 60
        expected, _ = model.simulate(lines, maps)
        first, second = expected[0].records[0], expected[1].records[0]
        self.assertEqual((first.found, first.quality, first.slope, first.position), (1, 7, 20, 99))
        self.assertEqual((first.bend, first.momentum), (0x12, 0x34))
        self.assertEqual((second.bend, second.momentum), (0x56, 0x78))
        self.assertEqual(expected[0].map_miss, 1)


    def test_packet_at_reset_edge_lost(self):
        inner, outer = track_segments(100, 5)
        inner = inner._replace(pos=105, slope=20)
        outer = outer._replace(pos=165, slope=20)
        segments = ([inner] + [model.EMPTY_SEGMENT] * 3, [outer] + [model.EMPTY_SEGMENT] * 3)
        closed = model.encode_window(10, -10, 0, 0)
        lines = idle(4, 0) + idle(3)
        lines += [config_line(model.TARGET_INNER_WINDOW, 20, model.encode_window(50, 70, -4, 4))] + idle(2)
        lines += [config_line(model.TARGET_OUTER_WINDOW, 20, model.encode_window(-70, -50, -4, 4))] + idle(2)
        lines += [config_line(model.TARGET_COEFFICIENT, 0xFF, model.coefficient_entry(0xFF, 7))] + idle(2)
        lines += [config_line(model.TARGET_MOMENTUM, 0, 0x1234)] + idle(2)
        lines += [config_line(model.TARGET_REGISTER, model.REGISTER_RUN_ENABLE, 1)] + idle(2)
        lines += [crossing_line(7, *segments)] + idle(20)
        # rst_n low from line 43, so the reset takes effect at edge 44 and the packet there is lost
        lines += idle(1, 0) + [(0, 1, 1, model.encode_config(model.TARGET_INNER_WINDOW, 20, closed))]
        lines += idle(10, 0) + idle(30)
        lines += [config_line(model.TARGET_REGISTER, model.REGISTER_RUN_ENABLE, 1)] + idle(2)
        lines += [crossing_line(8, *segments)] + idle(20)
        expected, simulation = model.simulate(lines, [(1, 0, 0, 0)] * 60)
        self.assertEqual(simulation.lost, [44])
        self.assertEqual(expected[1].records, expected[0].records)
        self.assertEqual(expected[1].records[0].found, 1)


class ClosePairRule(unittest.TestCase):
    # pairs 0 and 2 share inner segment 0, pairs 0 and 4 share only outer segment 0
    valid = [index in (0, 2, 4, 5) for index in range(16)]
    quality = [9, 0, 9, 0, 7, 6] + [0] * 10

    def test_base_clears_outer_sharing(self):
        self.assertEqual(model.select(self.valid, self.quality), [0, 5, None])
        self.assertEqual(model.select(self.valid, self.quality, 16), [0, 5, None])

    def test_kept_at_threshold(self):
        self.assertEqual(model.select(self.valid, self.quality, 7), [0, 4, None])
        self.assertEqual(model.select(self.valid, self.quality, 0), [0, 4, None])

    def test_cleared_below_threshold(self):
        self.assertEqual(model.select(self.valid, self.quality, 8), [0, 5, None])

    def test_inner_sharing_always_cleared(self):
        # pair 2 ties with the pick and shares its inner segment, so even threshold 0 clears it
        valid = [index in (0, 2) for index in range(16)]
        self.assertEqual(model.select(valid, [9] * 16, 0), [0, None, None])


class ClosePairRegister(unittest.TestCase):
    def stimulus(self):
        inner, outer = track_segments(100, 5)
        inner = inner._replace(pos=105, slope=20)
        near = inner._replace(pos=110, mask=0x7)
        outer = outer._replace(pos=165, slope=20)
        segments = ([inner, near] + [model.EMPTY_SEGMENT] * 2, [outer] + [model.EMPTY_SEGMENT] * 3)
        lines = idle(4, 0) + idle(3)
        lines += [config_line(model.TARGET_INNER_WINDOW, 20, model.encode_window(50, 70, -4, 4))] + idle(2)
        lines += [config_line(model.TARGET_OUTER_WINDOW, 20, model.encode_window(-70, -50, -4, 4))] + idle(2)
        lines += [config_line(model.TARGET_COEFFICIENT, 0xFF, model.coefficient_entry(0xFF, 7))] + idle(2)
        lines += [config_line(model.TARGET_COEFFICIENT, 0xF7, model.coefficient_entry(0xF7, 3))] + idle(2)
        lines += [config_line(model.TARGET_MOMENTUM, 0, 0x1234)] + idle(2)
        lines += [config_line(model.TARGET_REGISTER, model.REGISTER_RUN_ENABLE, 1)] + idle(2)
        # reset value, then 3 (kept), an ignored address, 4 (cleared)
        lines += [crossing_line(1, *segments)] + idle(2)
        lines += [config_line(model.TARGET_REGISTER, model.REGISTER_CLOSE_THRESHOLD, 0xF3)] + idle(2)
        lines += [crossing_line(2, *segments)] + idle(2)
        lines += [config_line(model.TARGET_REGISTER, 0x82, 15)] + idle(2)
        lines += [config_line(model.TARGET_MOMENTUM, model.REGISTER_CLOSE_THRESHOLD, 0x1234)] + idle(2)
        lines += [crossing_line(3, *segments)] + idle(2)
        lines += [config_line(model.TARGET_REGISTER, model.REGISTER_CLOSE_THRESHOLD, 4)] + idle(2)
        lines += [crossing_line(4, *segments)] + idle(2)
        lines += [config_line(model.TARGET_REGISTER, model.REGISTER_CLOSE_THRESHOLD, 0)] + idle(20)
        # a core reset restores 15
        lines += idle(8, 0) + idle(30)
        lines += [config_line(model.TARGET_REGISTER, model.REGISTER_RUN_ENABLE, 1)] + idle(2)
        lines += [crossing_line(5, *segments)] + idle(20)
        return lines, [(1, 0, 0, 0)] * 60

    def picks(self, revision):
        expected, _ = model.simulate(*self.stimulus(), revision=revision)
        return [tuple(4 * record.inner + record.outer if record.found else None for record in item.records)
                for item in expected]

    def test_threshold_register(self):
        kept = (0, 4, None)
        cleared = (0, None, None)
        self.assertEqual(self.picks("eco"), [cleared, kept, kept, cleared, cleared])

    def test_base_ignores_register(self):
        self.assertEqual(self.picks("base"), [(0, None, None)] * 5)

    def test_qualities(self):
        expected, _ = model.simulate(*self.stimulus(), revision="eco")
        self.assertEqual([record.quality for record in expected[1].records[:2]], [7, 3])

    def test_unknown_revision(self):
        with self.assertRaises(model.ModelError):
            model.simulate([], [], revision="metal")


class MapBuffer(unittest.TestCase):
    def run_maps(self, map_lines, crossing_edge, tag):
        lines = idle(4, 0) + idle(crossing_edge - 4) + [crossing_line(tag)] + idle(20)
        rpc = [(1, 0, 0, 0)] * 40
        for line, map_tag, hits in map_lines:
            rpc[line] = (1, 1, map_tag, hits)
        expected, _ = model.simulate(lines, rpc)
        return expected[0]

    def test_write_edges(self):
        # R1 of line 10 is at 11.5 * 24.95 + 3 = 289.9 ns, first clk edge after it is 40 (294.5 ns)
        self.assertEqual(model.map_write_edges(10), (42, 43))

    def test_round_robin_eviction(self):
        maps = [(10 + index, 100 + index, 1 << index) for index in range(8)]
        self.assertEqual(self.run_maps(maps[:8], 90, 100).map_miss, 0)
        maps.append((18, 108, 1))
        self.assertEqual(self.run_maps(maps, 90, 100).map_miss, 1)

    def test_same_tag_replaces(self):
        maps = [(10, 100, 1)] + [(11 + index, 200 + index, 1) for index in range(7)] + [(18, 100, 2)]
        self.assertEqual(self.run_maps(maps, 90, 100).map_miss, 0)
        # the pointer did not move for the replacement, so the next map takes tag 100's entry
        maps.append((19, 300, 1))
        self.assertEqual(self.run_maps(maps, 90, 100).map_miss, 1)

    def test_required_lead(self):
        # crossing at edge 50 reads the buffer after E4 = 54
        self.assertEqual(model.map_write_edges(13), (52, 53))
        self.assertEqual(model.map_write_edges(14), (56, 57))
        self.assertEqual(model.latest_sure_map_line(50), 13)
        self.assertEqual(self.run_maps([(13, 5, 1)], 50, 5).map_miss, 0)
        self.assertEqual(self.run_maps([(14, 5, 1)], 50, 5).map_miss, 1)


if __name__ == "__main__":
    unittest.main()
