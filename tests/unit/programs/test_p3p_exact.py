# ------------------------------------------------------------------
# test_p3p_exact.py
# P3P accuracy on noise-free integer records
# ------------------------------------------------------------------
import itertools
import unittest

import numpy as np

from model.solver import programs
from tests.unit.programs.common import block

SAMPLES = 500
VALID_SHARE = 0.98
EXACT_SHARE = 0.98          # of the valid hypotheses, within one LSB


def axis_rotations():
    """The 24 rotations that permute the axes with signs."""
    rotations = []
    for order in itertools.permutations(range(3)):
        for signs in itertools.product((1, -1), repeat=3):
            rotation = np.zeros((3, 3), int)
            for row, column in enumerate(order):
                rotation[row, column] = signs[row]
            if round(np.linalg.det(rotation)) == 1:
                rotations.append(rotation)
    return rotations


def exact_sample(rng, rotation, translation):
    """Four records whose bearings Q2.13 holds exactly.

    Camera depths are powers of two up to 8,192, so u = 8192 x / z is an
    integer, and an axis rotation keeps the map points integer.
    """
    fields = {}
    for slot in range(4):
        depth = int(rng.choice([2048, 4096, 8192]))
        x, y = (int(c) for c in rng.integers(-2 * depth + 1, 2 * depth, 2))
        point = rotation.T @ (np.array([x, y, depth]) - translation)
        fields[slot] = {"x": int(point[0]), "y": int(point[1]), "z": int(point[2]),
                        "u": 8192 * x // depth, "v": 8192 * y // depth}
    return fields


class ExactRecordTest(unittest.TestCase):

    def test_hypothesis_within_one_lsb(self):
        rng = np.random.default_rng(1)
        rotations = axis_rotations()
        self.assertEqual(len(rotations), 24)
        valid = exact = 0
        for _ in range(SAMPLES):
            rotation = rotations[rng.integers(len(rotations))]
            translation = rng.integers(-6000, 6000, 3)
            _, outputs = block("p3p").evaluate(exact_sample(rng, rotation, translation), {})
            if not outputs["valid"]:
                continue
            valid += 1
            fields = np.array([outputs[n] for n in programs.ROTATION]).reshape(3, 3)
            position = np.array([outputs[n] for n in programs.TRANSLATION])
            exact += (np.abs(fields - 16384 * rotation).max() <= 1
                      and np.abs(position - translation).max() <= 1)
        self.assertGreaterEqual(valid, VALID_SHARE * SAMPLES)
        self.assertGreaterEqual(exact, EXACT_SHARE * valid, f"{exact} of {valid}")


if __name__ == "__main__":
    unittest.main()
