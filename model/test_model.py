# ============================================================================
# test_model.py : self-test of the FP20 rules and traversal
# ============================================================================
from fractions import Fraction
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp20
import rtu_model
from rtu_model import Node, KIND_INNER, KIND_LEAF

ONE_THIRD = Fraction(1, 3)
BELOW_OVERFLOW = Fraction(2 ** 128 - 2 ** 100)
ONE_FP32 = 0x3F800000
FP32_POSITIVE_INFINITY = 0x7F800000
FP32_NEGATIVE_INFINITY = 0xFF800000


def fp32(number):
    return fp20.fp32_nearest(Fraction(number))


def fp20_of(number):
    bits = fp20.round_down(Fraction(number))
    assert bits == fp20.round_up(Fraction(number)), "not an FP20 value"
    return bits


class Rounding(unittest.TestCase):

    def test_directions(self):
        self.assertEqual(fp20.round_down(ONE_THIRD), 0x3EAAA)
        self.assertEqual(fp20.round_up(ONE_THIRD), 0x3EAAB)
        self.assertEqual(fp20.round_down(-ONE_THIRD), 0xBEAAB)
        self.assertEqual(fp20.round_up(-ONE_THIRD), 0xBEAAA)

    def test_exact_values_keep(self):
        self.assertEqual(fp20.round_down(Fraction(3, 2)), 0x3FC00)
        self.assertEqual(fp20.round_up(Fraction(3, 2)), 0x3FC00)
        self.assertEqual(fp20.round_up(Fraction(-2047, 1024)), 0xBFFFE)

    def test_carry_into_exponent(self):
        self.assertEqual(fp20.round_up(Fraction(4095, 2048) + Fraction(1, 2 ** 20)), 0x40000)
        self.assertEqual(fp20.round_down(-Fraction(4095, 2048) - Fraction(1, 2 ** 20)), 0xC0000)

    def test_flush_before_rounding(self):
        tiny = Fraction(1, 2 ** 127)
        self.assertEqual(fp20.round_down(-tiny), 0)
        self.assertEqual(fp20.round_up(tiny), 0)
        self.assertEqual(fp20.round_down(Fraction(1, 2 ** 126)), 0x00800)
        self.assertEqual(fp20.round_up(Fraction(-3, 2 ** 127)), 0x80C00)

    def test_flush_of_operands(self):
        self.assertEqual(fp20.decode_fp32(0x007FFFFF), 0)
        self.assertEqual(fp20.decode_fp32(0x80000001), 0)
        self.assertEqual(fp20.decode_fp20(0x807FF), 0)
        self.assertEqual(fp20.fp32_sign(0x80000000), 0)
        self.assertEqual(fp20.mul_rd(fp20_of(5), 0x80400000), 0)

    def test_overflow(self):
        self.assertEqual(fp20.round_down(BELOW_OVERFLOW), 0x7F7FF)
        self.assertEqual(fp20.round_up(BELOW_OVERFLOW), 0x7F800)
        self.assertEqual(fp20.round_down(-BELOW_OVERFLOW), 0xFF800)
        self.assertEqual(fp20.round_up(-BELOW_OVERFLOW), 0xFF7FF)
        self.assertEqual(fp20.round_down(Fraction(2 ** 128)), 0x7F800)
        self.assertEqual(fp20.plane_lo(0, 255, 255), 0x7F800)

    def test_zero_is_positive(self):
        self.assertEqual(fp20.mul_rd(fp20_of(-1), 0), 0)
        self.assertEqual(fp20.frame(fp32(-3), fp32(-3)), (0, 0))


class SpecialValues(unittest.TestCase):

    def test_nan(self):
        self.assertEqual(fp20.frame(0x7FC00001, fp32(1)), (0x7FC00, 0x7FC00))
        self.assertEqual(fp20.plane_hi(0xFFC01, 3, 127), 0x7FC00)
        self.assertEqual(fp20.mul_ru(fp20_of(2), 0xFFFFFFFF), 0x7FC00)

    def test_infinity_minus_infinity(self):
        self.assertEqual(fp20.frame(FP32_POSITIVE_INFINITY, FP32_POSITIVE_INFINITY), (0x7FC00, 0x7FC00))
        self.assertEqual(fp20.frame(FP32_POSITIVE_INFINITY, FP32_NEGATIVE_INFINITY), (0x7F800, 0x7F800))
        self.assertEqual(fp20.frame(fp32(7), FP32_POSITIVE_INFINITY), (0xFF800, 0xFF800))

    def test_zero_times_infinity(self):
        self.assertEqual(fp20.mul_rd(0, FP32_POSITIVE_INFINITY), 0x7FC00)
        self.assertEqual(fp20.mul_rd(fp20.FP20_POSITIVE_INFINITY, 0x00000001), 0x7FC00)

    def test_infinity_times_finite(self):
        self.assertEqual(fp20.mul_ru(fp20_of(-2), FP32_POSITIVE_INFINITY), 0xFF800)
        self.assertEqual(fp20.mul_rd(fp20.FP20_NEGATIVE_INFINITY, fp32(-3)), 0x7F800)
        self.assertEqual(fp20.plane_lo(fp20.FP20_NEGATIVE_INFINITY, 200, 140), 0xFF800)

    def test_nan_is_a_miss(self):
        node = fp20.NodePlanes([fp32(-1)] * 3, [127] * 3, [[0, 0, 0]] * 4, [[2, 2, 2]] * 4)
        ray = fp20.Ray([0, 0, 0], [ONE_FP32] * 3, 0, FP32_POSITIVE_INFINITY)
        self.assertTrue(fp20.slab(node, ray, 0)[0])
        self.assertFalse(fp20.slab(node, ray._replace(t_max=0x7FC00000), 0)[0])
        self.assertFalse(fp20.slab(node, ray._replace(t_min=0xFFC00000), 0)[0])
        self.assertFalse(fp20.slab(node, ray._replace(origin=[0x7F800001, 0, 0]), 0)[0])


class Slab(unittest.TestCase):

    def test_review_offset_example(self):
        # node origin x -1000.125, step 8, upper x plane q = 125 at world x -0.125
        node = fp20.NodePlanes([fp32(Fraction(-8001, 8)), fp32(-64), fp32(-64)], [130, 127, 127],
                               [[100, 24, 54]] * 4, [[125, 84, 74]] * 4)
        ray = fp20.Ray([fp32(Fraction(-1, 5)), fp32(10), 0],
                       [fp32(1000), fp32(-1), fp32(2000)], fp32(Fraction(1, 1000)), FP32_POSITIVE_INFINITY)
        offset_low, offset_high = fp20.frame(node.origin[0], ray.origin[0])
        self.assertEqual(offset_low, fp20_of(-1000))
        self.assertEqual(offset_high, fp20_of(Fraction(-3999, 4)))
        self.assertEqual(fp20.plane_hi(offset_high, 125, 130), fp20_of(Fraction(1, 4)))
        self.assertEqual(fp20.plane_hi(offset_low, 125, 130), 0)
        hit, distance = fp20.slab(node, ray, 0)
        self.assertTrue(hit)

    def test_inverse_direction_example(self):
        inverse_x = ONE_FP32 + (1 << 12) - 1
        self.assertEqual(fp20.mul_ru(fp20_of(Fraction(3, 2)), inverse_x), fp20_of(Fraction(3, 2) + Fraction(1, 1024)))
        node = fp20.NodePlanes([0, fp32(Fraction(1, 2048)), fp32(-1)], [120, 120, 121],
                               [[0, 192, 0]] * 4, [[192, 255, 255]] * 4)
        ray = fp20.Ray([0, 0, 0], [inverse_x, ONE_FP32, ONE_FP32], 0, FP32_POSITIVE_INFINITY)
        self.assertEqual(fp20.slab(node, ray, 0), (True, fp20_of(Fraction(3, 2) + Fraction(1, 2048))))

    def test_plane_add_rounds_outward(self):
        self.assertEqual(fp20.plane_lo(fp20_of(1000), 1, 107), fp20_of(1000))
        self.assertEqual(fp20.plane_hi(fp20_of(1000), 1, 107), fp20_of(Fraction(4001, 4)))
        self.assertEqual(fp20.plane_lo(fp20_of(-1000), 1, 107), fp20_of(-1000))
        self.assertEqual(fp20.plane_hi(0, 3, 0), 0x00C00)
        self.assertEqual(fp20.plane_hi(0, 1, 0), 0)

    def test_negative_direction_swaps_planes(self):
        low = fp20_of(-2)
        high = fp20_of(3)
        self.assertEqual(fp20.axis_distances(low, high, fp32(-1)), (fp20_of(-3), fp20_of(2)))
        self.assertEqual(fp20.axis_distances(low, high, 0x80000001), (0, 0))

    def test_interval_limits(self):
        near = [fp20_of(1)] * 3
        far = [fp20_of(2)] * 3
        self.assertTrue(fp20.compare_distances(near, far, fp32(2), fp32(5))[0])
        self.assertFalse(fp20.compare_distances(near, far, fp32(3), fp32(5))[0])
        self.assertFalse(fp20.compare_distances(near, far, fp32(1), fp32(Fraction(1, 2)))[0])
        self.assertTrue(fp20.compare_distances(near, far, 0x80000000, fp32(1))[0])
        self.assertFalse(fp20.compare_distances(near, far, 0, 0x80000000)[0])


class Traversal(unittest.TestCase):

    def test_order_push_and_overflow(self):
        # root children all hit; the nearer child is requested, the rest pushed farthest first
        origin = [0, 0, 0]
        exponent = [127] * 3
        nodes = {}
        for pointer in (1, 2, 3):
            nodes[pointer] = rtu_model.encode_node(Node(origin, exponent, [[0, 0, 0]] * 4, [[255, 255, 255]] * 4,
                                                        [0x40 + pointer, 0, 0, 0], [KIND_LEAF, 0, 0, 0], [3, 0, 0, 0]))
        root = Node(origin, exponent, [[30, 0, 0], [10, 0, 0], [20, 0, 0], [10, 0, 0]], [[255, 255, 255]] * 4,
                    [3, 1, 2, 0x50], [KIND_INNER, KIND_INNER, KIND_INNER, KIND_LEAF], [0, 0, 0, 2])
        nodes[0] = rtu_model.encode_node(root)
        ray = fp20.Ray([fp32(-5), fp32(50), fp32(50)], [ONE_FP32] * 3, 0, FP32_POSITIVE_INFINITY)
        result = rtu_model.traverse_packet(nodes, [ray] * 16, 0)
        self.assertEqual([pointer for pointer, mask in result.requests], [0, 1, 2, 3])
        self.assertEqual([leaf.pointer for leaf in result.leaves], [0x50, 0x41, 0x42, 0x43])
        self.assertFalse(result.overflow)

    def test_stack_capacity(self):
        origin = [0, 0, 0]
        exponent = [127] * 3
        nodes = {}
        for level in range(12):
            nodes[level] = rtu_model.encode_node(Node(origin, exponent, [[0, 0, 0]] * 4, [[255, 255, 255]] * 4,
                                                      [level + 1, 100, 100, 100], [KIND_INNER] * 4, [0] * 4))
        nodes[12] = rtu_model.encode_node(Node(origin, exponent, [[0, 0, 0]] * 4, [[255, 255, 255]] * 4,
                                               [0] * 4, [0] * 4, [0] * 4))
        nodes[100] = nodes[12]
        ray = fp20.Ray([fp32(1)] * 3, [ONE_FP32] * 3, 0, FP32_POSITIVE_INFINITY)
        result = rtu_model.traverse_packet(nodes, [ray] * 16, 0)
        self.assertTrue(result.overflow)
        self.assertEqual(len(result.requests), 13 + 32)



class PortEvents(unittest.TestCase):

    def traversing(self, slot, t_max):
        rules = rtu_model.PortRules()
        rules.start_load(slot)
        rules.load(slot, t_max)
        rules.request(slot)
        self.assertTrue(rules.node(slot))
        rules.leaf(slot)
        rules.last_node(slot, 10)
        return rules

    def test_update_after_last_completion(self):
        rules = self.traversing(1, [100 + ray for ray in range(16)])
        self.assertTrue(rules.update(1, 5, 60, 11))
        self.assertTrue(rules.update(1, 0, rtu_model.COMPLETION, 12))
        self.assertEqual(rules.state[1], rtu_model.DRAINING)
        self.assertFalse(rules.update(1, 3, 0x80000000, 13))
        self.assertEqual(rules.t_max[1][3], 103)
        self.assertEqual(rules.t_max[1][5], 60)
        self.assertEqual(rules.registers(), rtu_model.Registers(rtu_model.STICKY_UPDATE, 1, 0, 0, 1))

    def test_words_for_free_and_loading_slots(self):
        rules = rtu_model.PortRules()
        self.assertFalse(rules.update(4, 0, 7, 0))
        rules.start_load(4)
        self.assertFalse(rules.update(4, 0, rtu_model.COMPLETION, 1))
        rules.load(4, [9] * 16)
        self.assertFalse(rules.update(4, 0, rtu_model.COMPLETION, 2))
        self.assertEqual(rules.state[4], rtu_model.TRAVERSING)
        self.assertEqual(rules.upd_drops, 3)

    def test_node_response_before_transfer(self):
        rules = rtu_model.PortRules()
        rules.start_load(2)
        rules.load(2, [0] * 16)
        self.assertFalse(rules.node(2))
        rules.request(2)
        self.assertTrue(rules.node(2))
        self.assertFalse(rules.node(2))
        self.assertEqual(rules.registers(), rtu_model.Registers(rtu_model.STICKY_NODE, 0, 2, 0, 1))

    def test_drop_counters_saturate(self):
        rules = rtu_model.PortRules()
        for word in range(rtu_model.DROP_LIMIT + 3):
            rules.update(0, 0, word, word)
            rules.node(0)
        self.assertEqual(rules.upd_drops, rtu_model.DROP_LIMIT)
        self.assertEqual(rules.node_drops, rtu_model.DROP_LIMIT)

    def test_drain_order(self):
        self.assertEqual(rtu_model.drain_order([(12, 7), (10, 0), (12, 3), (15, 1), (12, 5)]), [0, 3, 5, 7, 1])
        rules = rtu_model.PortRules()
        for slot, cycle in ((7, 5), (0, 3), (2, 5)):
            rules.start_load(slot)
            rules.load(slot, [0] * 16)
            rules.last_node(slot, cycle)
        rules.drained(0)
        self.assertEqual(rules.drain_order(), [0, 2, 7])
        self.assertEqual(rules.packets, 1)

if __name__ == "__main__":
    unittest.main()
