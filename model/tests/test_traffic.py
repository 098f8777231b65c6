"""Tests of the workload, the ideal unit and the ingress queue model."""

import unittest

import numpy as np

from model import traffic

CHOSEN_DEPTH = 8


class Workload(unittest.TestCase):
    def test_plan_schedule(self):
        workload = traffic.sustained_workload(0)
        sizes = np.array([bin(m).count("1") for m in workload.masks]).reshape(-1, 16)
        for group in sizes:
            self.assertEqual(sorted(group.tolist()), [1] * 8 + [2] * 4 + [4] * 4)
        self.assertEqual(sizes.mean(), 2.0)
        self.assertEqual(len(workload.beats), 2048)
        self.assertTrue((workload.beats[:, :, 0] >= 0).all())
        self.assertEqual(workload.cycles.tolist(), list(range(16, 16 + 2048)))
        # the 32 blocks of group g return in the 16 beats from cycle 16g + 16
        numbers = workload.beats[:, :, 0]
        self.assertTrue((numbers // 16 == np.arange(2048)[:, None] // 16).all())
        # every block of every quad returns exactly once
        pairs = {(int(n), int(b)) for n, b in workload.beats.reshape(-1, 2)}
        expected = {(n, b) for n, m in enumerate(workload.masks) for b in range(4) if m >> b & 1}
        self.assertEqual(pairs, expected)

    def test_returns_follow_descriptors(self):
        workload = traffic.sustained_workload(1)
        self.assertTrue((workload.cycles[:, None] > workload.beats[:, :, 0]).all())
        with self.assertRaises(ValueError):
            traffic.sustained_workload(1, delay=0)


class IdealUnit(unittest.TestCase):
    def test_interval_definition(self):
        self.assertEqual(traffic.quad_interval(np.arange(2048) + 40), 1.0)
        gap = np.arange(2048)
        gap[1000:] += 1
        self.assertEqual(traffic.quad_interval(gap), 1025 / 1024)

    def test_exact_for_most_seeds(self):
        for seed in range(20):
            self.assertEqual(traffic.quad_interval(traffic.ideal_release(traffic.sustained_workload(seed))), 1.0)

    def test_late_gap_for_some_seeds(self):
        # In seed 36 no group before quad 512 has quad 16g last in its group's returns, so the release
        # catches up with the returns once more inside the measured half and loses one cycle.
        figure = traffic.quad_interval(traffic.ideal_release(traffic.sustained_workload(36)))
        self.assertEqual(figure, 1025 / 1024)

    def test_anchored_first_group_is_exact(self):
        for seed in (36, 43, 272, 308, 621):
            workload = traffic.sustained_workload(seed, anchor=True)
            self.assertEqual(traffic.quad_interval(traffic.ideal_release(workload)), 1.0)

    def test_ratio_mix_is_out_of_reach(self):
        # the workload before R1 carries 2.25 blocks a quad on average
        for seed in range(5):
            figure = traffic.quad_interval(traffic.ideal_release(traffic.sustained_workload(seed, mix="ratio")))
            self.assertGreater(figure, 1.05)

    def test_slots_in_use(self):
        release = traffic.ideal_release(traffic.sustained_workload(2))
        self.assertLess(traffic.peak_occupancy(release), traffic.SLOTS)


class Ingress(unittest.TestCase):
    def test_sweep_matches_cycle_model(self):
        workloads = [traffic.sustained_workload(seed) for seed in range(4)]
        counts = np.stack([traffic.bank_counts(w) for w in workloads])
        for depth in (3, 4, 5):
            refused, largest, _ = traffic.ingress_sweep(counts, depth)
            for w, r, big in zip(workloads, refused, largest):
                result = traffic.ingress_run(w, depth)
                self.assertEqual((result[0], result[1]), (r, big))

    def test_chosen_depth(self):
        workloads = [traffic.sustained_workload(seed) for seed in range(200)]
        rows = traffic.depth_study(workloads, (5, CHOSEN_DEPTH))
        shallow, chosen = rows
        self.assertGreater(shallow[1], 0)
        self.assertEqual((chosen[1], chosen[4]), (0, 0))
        self.assertLess(chosen[3], CHOSEN_DEPTH)

    def test_queues_keep_the_interval(self):
        workload = traffic.sustained_workload(0)
        refused, _, overflows, written = traffic.ingress_run(workload, CHOSEN_DEPTH)
        self.assertEqual((refused, overflows), (0, 0))
        self.assertEqual(traffic.quad_interval(traffic.in_order_release(written)), 1.0)

    def test_r3_pattern(self):
        for depth in range(3, 9):
            _, largest, overflows = traffic.pattern_r3(depth, beats=512)
            self.assertEqual((largest, overflows), (depth, 0))

    def test_r3_pattern_overflows_without_the_ingress_register(self):
        # the rule before R3 let a 4-entry queue reach 5 blocks
        _, largest, overflows = traffic.pattern_r3(4, rule="queue only", beats=512)
        self.assertEqual(largest, 5)
        self.assertGreater(overflows, 0)


if __name__ == "__main__":
    unittest.main()
