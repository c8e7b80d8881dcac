#!/usr/bin/env python3
"""Self-tests of the reference model."""

import math
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hga_model as model  # noqa: E402


class Tables(unittest.TestCase):
    def test_segment_endpoints(self):
        self.assertEqual(model.SEGMENT_TABLE[0], 512)
        self.assertEqual(model.SEGMENT_TABLE[64], 1024)
        self.assertEqual(model.exp_table(0), 2048)
        self.assertEqual(model.exp_table(255), 4085)

    def test_significand_never_carries(self):
        # m / 16 stays below 255.5, so the carry into the exponent is never taken
        for fraction in range(256):
            sig, sh = model.round_significand(model.exp_table(fraction), 0)
            self.assertTrue(128 <= sig <= 255)
            self.assertEqual(sh, 12)

    def test_reciprocal_endpoints(self):
        self.assertEqual(model.RECIPROCAL_TABLE[0], 16647160)
        self.assertEqual(model.RECIPROCAL_TABLE[63], 8421505)
        for value in model.RECIPROCAL_TABLE:
            self.assertTrue(2 ** 23 < value < 2 ** 24)

    def test_reciprocal_of_one(self):
        recip = model.reciprocal(np.float32(1.0))
        self.assertEqual(float(recip), 16647160 * 2.0 ** -24)


class Rounding(unittest.TestCase):
    def test_bf16_ties_to_even(self):
        self.assertEqual(model.bf16_score(257, 0), (128, 1))
        self.assertEqual(model.bf16_score(259, 0), (130, 1))
        self.assertEqual(model.bf16_score(-257, 0), (-128, 1))
        self.assertEqual(model.bf16_score(255, 8), (255, -8))

    def test_score_floor_and_clamp(self):
        self.assertEqual(model.fixed_point_score((-3, -9)), -2)
        self.assertEqual(model.fixed_point_score((128, 4)), 2047)
        self.assertEqual(model.fixed_point_score((-128, 4)), -2048)
        self.assertEqual(model.fixed_point_score((-129, 4)), -2048)

    def test_significand_tie(self):
        self.assertEqual(model.exp_table(248), 4008)
        self.assertEqual(model.round_significand(4008, 0), (250, 12))
        self.assertEqual(model.round_significand(4024, 0), (252, 12))

    def test_requantize_ties(self):
        self.assertEqual([model.requantize(np.float32(v), 0) for v in (2.5, 3.5, -2.5, -0.5)],
                         [2, 4, -2, 0])
        self.assertEqual(model.requantize(np.float32(5.0), 1), 2)
        self.assertEqual([model.requantize_project(a, 3) for a in (20, 28, -20, -28)],
                         [2, 4, -2, -4])

    def test_fp32_from_int_ties(self):
        self.assertEqual(float(model.fp32_from_int(2 ** 24 + 1)), 2.0 ** 24)
        self.assertEqual(float(model.fp32_from_int(2 ** 24 + 3)), 2.0 ** 24 + 4)
        self.assertEqual(float(model.fp32_from_int(2 ** 31 - 1)), 2.0 ** 31)

    def test_subnormals_flush(self):
        tiny = np.float32(2.0 ** -100)
        self.assertEqual(float(model.fp32_mul(tiny, tiny)), 0.0)
        self.assertEqual(float(model.fp32_bits(0x00000001)), 0.0)
        self.assertEqual(float(model.fp32_scale(np.float32(2.0 ** -120), -11)), 0.0)


class Saturation(unittest.TestCase):
    def test_accumulator(self):
        term = model.aggregate_term(127, 185, 23)
        self.assertEqual(term, 127 * 185 * 2 ** 15)
        accumulator = 0
        for _ in range(3):
            accumulator = model.sat32(accumulator + term)
        self.assertEqual(accumulator, 2 ** 31 - 1)
        accumulator = 0
        for _ in range(3):
            accumulator = model.sat32(accumulator + model.aggregate_term(-128, 185, 23))
        self.assertEqual(accumulator, -2 ** 31)

    def test_requantize_limits(self):
        self.assertEqual(model.requantize(np.float32(1000.0), 0), 127)
        self.assertEqual(model.requantize(np.float32(-1000.0), 2), -128)
        self.assertEqual(model.requantize(np.float32(math.inf), 0), 127)
        self.assertEqual(model.requantize(np.float32(-math.inf), 0), -128)
        self.assertEqual(model.requantize(np.float32(math.nan), 0), 0)


def descriptor(opcode, low=0, count=0, half=0):
    return opcode << 60 | count << 16 | half << 8 | low


class HandWorkedVertex(unittest.TestCase):
    """Relation 0 with zero attention vectors: every weight is 1.0 (sig 128, sh 12).

    Two neighbors give S = 2^20, S_f = 2.0, recip = R[0] * 2^-25, c = recip * 2^-11.
    Lane j: acc = (h1 + h2) * 2^11, p = (h1 + h2) * R[0] * 2^-25.
      (10, -3):    7 * 16647160 / 2^25 = 3.4729   -> 3
      (127, 127):  254 * 16647160 / 2^25 = 126.02 -> 126
      (-128, -128):                      -127.01  -> -127
    """

    def setUp(self):
        self.tile = model.Tile()
        neighbor_one = [10, 127, -128] + [0] * 29
        neighbor_two = [-3, 127, -128] + [0] * 29
        attention = [[0] * 32] * 2
        self.fill = [(1, model.bytes_row(attention[0])), (0, model.bytes_row(attention[1]))]
        self.fill += [(1, model.bytes_row(neighbor_one)), (0, model.bytes_row(neighbor_two))]
        entries = 1 | 2 << 10
        self.fill.append((1, entries))
        self.tasks = [
            descriptor(model.LOAD_WEIGHT, 32, 2),
            descriptor(model.LOAD_FEAT, 1, 2),
            descriptor(model.LOAD_ADJ, 0, 2),
            descriptor(model.VERTEX, 1, 2),
        ]

    def test_vertex(self):
        rows, error = self.tile.run(self.tasks, self.fill)
        self.assertEqual(error, 0)
        self.assertEqual(rows, [[3, 126, -127] + [0] * 29])

    def test_bad_descriptors_take_no_rows(self):
        tasks = [descriptor(0), descriptor(model.LOAD_FEAT, 255, 2)] + self.tasks
        tasks.append(descriptor(model.VERTEX, 1, 1))
        rows, error = self.tile.run(tasks, self.fill)
        self.assertEqual(error, model.BAD_DESC)
        self.assertEqual(rows, [[3, 126, -127] + [0] * 29])

    def test_overfill_drops_rows(self):
        full = [(1, 0)] + [(0, 0)] * 31
        tasks = [descriptor(model.LOAD_ADJ, 0, 768), descriptor(model.LOAD_ADJ, 0, 1),
                 descriptor(model.VERTEX, 0, 0)]
        rows, error = self.tile.run(tasks, full + [(1, 2 ** 256 - 1)])
        self.assertEqual(error, model.RING_OVERFILL)
        self.assertEqual(rows, [[0] * 32])
        self.assertEqual(self.tile.fill_position, 33)
        self.assertEqual(len(self.tile.ring), 768)


class Restart(unittest.TestCase):
    """Restart phase after a core reset, with the vertex of HandWorkedVertex."""

    def setUp(self):
        worked = HandWorkedVertex()
        worked.setUp()
        self.tasks = worked.tasks
        self.fill = worked.fill
        self.expected = [[3, 126, -127] + [0] * 29]

    def test_restart_descriptor_does_nothing(self):
        tasks = [descriptor(model.RESTART, 0xAB, 0x1FF, 1)] + self.tasks[:3]
        tasks += [descriptor(model.RESTART)] + self.tasks[3:]
        rows, error = model.Tile().run(tasks, self.fill)
        self.assertEqual(error, 0)
        self.assertEqual(rows, self.expected)

    def test_phase_drops_stale_descriptors_and_beats(self):
        stale_tasks = [descriptor(model.LOAD_FEAT, 0, 2), descriptor(model.VERTEX, 0, 9), descriptor(0)]
        stale_fill = [(model.FLAG_FIRST, 2 ** 256 - 1), (0, 12345), (model.FLAG_FIRST, 0)]
        marker = [(model.FLAG_RESTART | model.FLAG_FIRST, 2 ** 255)]
        tile = model.Tile(restarting=True)
        rows, error = tile.run(stale_tasks + [descriptor(model.RESTART)] + self.tasks,
                               stale_fill + marker + self.fill)
        self.assertEqual(error, 0)
        self.assertEqual(rows, self.expected)
        self.assertEqual(tile.stats["restart_drop_descriptor"], 3)
        self.assertEqual(tile.stats["restart_drop_beat"], 3)

    def test_phase_needs_a_marker_beat(self):
        with self.assertRaises(model.ModelError):
            model.Tile(restarting=True).run([descriptor(model.RESTART)] + self.tasks, self.fill)

    def test_marker_outside_the_phase_is_not_a_row(self):
        fill = list(self.fill)
        fill.insert(3, (model.FLAG_RESTART, 2 ** 256 - 1))
        fill.insert(2, (model.FLAG_RESTART | model.FLAG_FIRST, 7))
        tile = model.Tile()
        rows, error = tile.run(self.tasks, fill)
        self.assertEqual(error, model.FILL_FIRST)
        self.assertEqual(rows, self.expected)
        self.assertEqual(tile.stats["stray_marker"], 2)

    def test_other_unknown_opcodes_stay_bad(self):
        for opcode in (0, 7, 8, 15):
            _, error = model.Tile().run([descriptor(opcode)], [])
            self.assertEqual(error, model.BAD_DESC)
        _, error = model.Tile().run([descriptor(model.RESTART, 0xFF, 0x3FF, 1)], [])
        self.assertEqual(error, 0)


if __name__ == "__main__":
    unittest.main(verbosity=1)
