# ============================================================================
# test_loop_schedule.py : self-test of the request loop schedule
# ============================================================================
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import loop_schedule
from loop_schedule import Draws, Schedule, loop


def constant(latency):
    return loop_schedule.RandomDraws(random.Random(0), latency, latency)


def gaps(outcome, first, last):
    return [later - earlier for earlier, later in zip(outcome.accepts, outcome.accepts[1:]) if first <= earlier <= last]


class OnePacket(unittest.TestCase):

    def test_loop_is_request_plus_answer(self):
        draws = Draws(constant(3), constant(2), {}, 0)
        for request in (18, 17, 16):
            outcome = Schedule([[0] * 5], draws, loop(request)).run()
            self.assertEqual(gaps(outcome, 0, 10 ** 6), [request + 3] * 4)

    def test_root_after_the_last_beat(self):
        draws = Draws(constant(3), constant(2), {}, 0)
        events = Schedule([[0] * 3], draws, loop()).run().events
        beat = [cycle for cycle, kind, *rest in events if kind == "beat 0"][0]
        root = [cycle for cycle, kind, *rest in events if kind == "root"][0]
        self.assertEqual(root - beat, loop_schedule.RAY_BEATS - 1 + 2)

    def test_end_waits_for_the_last_completion(self):
        draws = Draws(constant(3), constant(4), {}, 0)
        plain = Schedule([[0, 0, 0]], draws, loop()).run().events
        leaves = Schedule([[0, 0, 2]], draws, loop()).run().events
        last_node = [cycle for cycle, kind, *rest in plain if kind == "node"][-1]
        self.assertEqual([cycle for cycle, kind, *rest in plain if kind == "end"], [last_node + 16 + 1])

        # leaves in cycles 19 and 20, answered 4 cycles later, counted down 2 after that
        self.assertEqual([cycle for cycle, kind, *rest in leaves if kind == "end"], [last_node + 20 + 4 + 2])


class SixPackets(unittest.TestCase):

    # Six packets cover 24 cycles, so an 8-cycle answer slips a request in
    # cycle 18 and not one in cycle 16.
    def test_six_circulating(self):
        draws = Draws(constant(8), constant(2), {}, 0)
        lost = {}
        for request in (18, 17, 16):
            outcome = Schedule([[0] * 60] * 6, draws, loop(request, slots=6)).run()
            lost[request] = sum(gap - 4 for gap in gaps(outcome, 400, 1200))
        self.assertEqual(lost[16], 0)
        self.assertGreater(lost[17], 0)
        self.assertGreater(lost[18], lost[17])


class Workload(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.packets = loop_schedule.packet_leaves()

    def test_case_counts(self):
        requests = loop_schedule.read_hex(loop_schedule.WORKLOAD, "exp_req_idx.hex")[1::2]
        leaves = loop_schedule.read_hex(loop_schedule.WORKLOAD, "exp_leaf_idx.hex")[1::2]
        self.assertEqual([len(counts) for counts in self.packets], requests)
        self.assertEqual([sum(counts) for counts in self.packets], leaves)

    def test_slips_only_below_the_loop(self):
        for seed in (1, 2, 3):
            draws = loop_schedule.random_draws(seed)
            for request, circulating in ((18, 6), (16, 5)):
                outcome = Schedule(self.packets, draws, loop(request), seed).run()
                self.assertIsNotNone(outcome.lost)
                self.assertEqual(sum(outcome.slips.values()), outcome.lost)
                self.assertLessEqual(max(outcome.slips, default=0), circulating)


if __name__ == "__main__":
    unittest.main()
