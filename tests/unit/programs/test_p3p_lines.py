# ------------------------------------------------------------------
# test_p3p_lines.py
# P3P on samples with small conic line components
# ------------------------------------------------------------------
import itertools
import unittest

import numpy as np

from model import gen_cases
from model.solver import programs
from tests.unit.programs.common import block, matrix_of, solve
from tests.unit.programs.test_p3p import (RECORD_LSB, distance_jacobian, exact_sample_faults, pose_from_depths,
                                          positive_roots, sample_arrays)
from tests.unit.programs.test_p3p_exact import axis_rotations

SAMPLE = gen_cases.P3P_SMALL_COMPONENT
QUATERNION, TRANSLATION = gen_cases.P3P_SMALL_COMPONENT_POSE
SCENE_ROTATION = matrix_of(np.array(QUATERNION) / np.linalg.norm(QUATERNION))
SCENE_CENTRE = (4423, 2031, 508)
SAMPLE_DEPTHS = (11062.5, 12213.6, 14757.8)

# The quaternion is given to four decimals, which moves a rotation entry by up
# to about 3 LSB, and the translation is given to the map unit.
ROTATION_TOLERANCE = 2.0 ** -12
TRANSLATION_TOLERANCE = 1.0

# Another three of the four records make a less well conditioned sample (a
# condition number of 56 to 94), on which the Q2.13 rounding of the bearings
# alone moves the root by up to 49 LSB and 39 map units.
ORDER_ROTATION_TOLERANCE = 2.0 ** -8
ORDER_TRANSLATION_TOLERANCE = 48.0
ORDER_REPROJECTION_LSB = 5.0

# camera depths of the exact records, powers of two
EXACT_DEPTHS = (2048, 4096, 8192)
ZERO_SAMPLES = 500
ZERO_SHARE = 0.98


def order_fields(order):
    return {slot: dict(zip("xyzuv", SAMPLE[index])) for slot, index in enumerate(order)}


def sample_root(fields):
    """Double-precision pose of s0 to s2, from the positive root that fits s3 best.

    Returns (rotation, translation, depths, condition number of the distance
    equations), or None for a sample without a positive root.
    """
    points, bearings = sample_arrays(fields)
    best = None
    for depths in positive_roots(fields):
        rotation, translation = pose_from_depths(points, bearings, depths)
        camera = rotation @ points[3] + translation
        fit = np.abs(camera[:2] / camera[2] - bearings[3, :2]).max()
        if best is None or fit < best[0]:
            best = (fit, rotation, translation, depths)
    if best is None:
        return None
    _, rotation, translation, depths = best
    condition = np.linalg.cond(distance_jacobian(bearings[:3], depths))
    return rotation, translation, depths, condition


def reprojection_lsb(rotation, translation):
    """Largest axis error of each of the four records, in Q2.13 LSB."""
    points = np.array([record[:3] for record in SAMPLE], dtype=float)
    image = np.array([record[3:] for record in SAMPLE], dtype=float)
    camera = points @ np.asarray(rotation).T + translation
    return np.abs(camera[:, :2] / camera[:, 2:] * 8192 - image).max(axis=1)


def small_component_faults(fields, outputs, trace):
    """The hypothesis of the four records in any order.

    It must be the double-precision root of its own s0 to s2 within the
    rounding of the record and what FP32 allows, and near the scene's pose.
    """
    root = sample_root(fields)
    if root is None:
        return ["no positive root in double precision"]
    rotation, translation, _, _ = root
    faults = exact_sample_faults(fields, outputs, trace, rotation, translation)
    if faults:
        return faults
    sent_rotation = np.array([outputs[n] for n in programs.ROTATION], dtype=float).reshape(3, 3) * RECORD_LSB
    sent_translation = np.array([outputs[n] for n in programs.TRANSLATION], dtype=float)
    rotation_error = np.abs(sent_rotation - SCENE_ROTATION).max()
    if rotation_error > ORDER_ROTATION_TOLERANCE:
        faults.append(f"rotation {rotation_error / RECORD_LSB:.1f} LSB from the scene")
    if np.abs(sent_translation - TRANSLATION).max() > ORDER_TRANSLATION_TOLERANCE:
        faults.append(f"translation {sent_translation.tolist()} far from the scene")
    fits = reprojection_lsb(sent_rotation, sent_translation)
    if fits.max() > ORDER_REPROJECTION_LSB:
        faults.append(f"records off their bearings by {np.round(fits, 2).tolist()} LSB")
    return faults


class SmallComponentTest(unittest.TestCase):

    def test_expected_pose_is_the_root(self):
        rotation, translation, depths, condition = sample_root(order_fields(range(4)))
        self.assertLess(np.abs(depths - SAMPLE_DEPTHS).max(), 0.1, f"depths {depths}")
        self.assertLess(condition, 16)
        self.assertLessEqual(np.abs(rotation - SCENE_ROTATION).max(), ROTATION_TOLERANCE)
        self.assertLessEqual(np.abs(translation - TRANSLATION).max(), TRANSLATION_TOLERANCE)

        # the scene's camera centre, and every record on its bearing
        centre = -rotation.T @ translation
        self.assertLess(np.abs(centre - SCENE_CENTRE).max(), 2.0, f"centre {centre}")
        self.assertLess(reprojection_lsb(rotation, translation).max(), 1.0)

    def test_given_order(self):
        fields = order_fields(range(4))
        outputs, rotation, translation, trace = solve(None, fields=fields)
        self.assertEqual(outputs["valid"], 1)
        self.assertLessEqual(np.abs(rotation - SCENE_ROTATION).max(), ROTATION_TOLERANCE,
                             f"rotation {np.round(rotation / RECORD_LSB).astype(int).tolist()}")
        self.assertLessEqual(np.abs(translation - TRANSLATION).max(), TRANSLATION_TOLERANCE,
                             f"translation {translation.tolist()}")
        self.assertLessEqual(reprojection_lsb(rotation, translation).max(), 1.0)
        self.assertEqual(small_component_faults(fields, outputs, trace), [])

    def test_every_order(self):
        failures = {}
        for order in itertools.permutations(range(4)):
            fields = order_fields(order)
            outputs, rotation, translation, trace = solve(None, fields=fields)
            faults = small_component_faults(fields, outputs, trace)

            # s0 to s2 from records 0 to 2 give the scene's pose as closely as the given order
            if not faults and sorted(order[:3]) == [0, 1, 2]:
                rotation_error = np.abs(rotation - SCENE_ROTATION).max()
                if rotation_error > ROTATION_TOLERANCE:
                    faults.append(f"rotation {rotation_error / RECORD_LSB:.1f} LSB from the scene")
                if np.abs(translation - TRANSLATION).max() > TRANSLATION_TOLERANCE:
                    faults.append(f"translation {translation.tolist()}")
            if faults:
                failures[order] = faults
        self.assertEqual(failures, {}, f"{len(failures)} of 24 orders")


def zero_component_sample(rng, rotation, translation):
    """Four exact records with s0 on the optical axis and s1, s2 at one depth.

    The depths of s0, of s1 and s2, and of s3 are the three powers of two in
    some order, so u = 8192 x / z is an integer, and an axis rotation keeps
    the map points integer.
    """
    near, pair, far = (int(depth) for depth in rng.permutation(EXACT_DEPTHS))
    cameras = [(0, 0, near)]
    for depth in (pair, pair, far):
        x, y = (int(c) for c in rng.integers(-depth, depth, 2))
        cameras.append((x, y, depth))
    fields = {}
    for slot, (x, y, z) in enumerate(cameras):
        point = rotation.T @ (np.array([x, y, z]) - translation)
        fields[slot] = {"x": int(point[0]), "y": int(point[1]), "z": int(point[2]),
                        "u": 8192 * x // z, "v": 8192 * y // z}
    return fields


class ZeroComponentTest(unittest.TestCase):

    # The first 1,000 samples of this generator are all valid and within one
    # LSB. The share leaves room for a sample near a double root of P3P, as in
    # the exact-record test of random samples.
    def test_hypothesis_within_one_lsb(self):
        rng = np.random.default_rng(37)
        rotations = axis_rotations()
        valid = exact = 0
        for _ in range(ZERO_SAMPLES):
            rotation = rotations[rng.integers(len(rotations))]
            translation = rng.integers(-6000, 6000, 3)
            _, outputs = block("p3p").evaluate(zero_component_sample(rng, rotation, translation), {})
            if not outputs["valid"]:
                continue
            valid += 1
            fields = np.array([outputs[n] for n in programs.ROTATION]).reshape(3, 3)
            position = np.array([outputs[n] for n in programs.TRANSLATION])
            exact += (np.abs(fields - 16384 * rotation).max() <= 1
                      and np.abs(position - translation).max() <= 1)
        counts = f"{valid} valid and {exact} within one LSB of {ZERO_SAMPLES}"
        self.assertGreaterEqual(valid, ZERO_SHARE * ZERO_SAMPLES, counts)
        self.assertGreaterEqual(exact, ZERO_SHARE * ZERO_SAMPLES, counts)


if __name__ == "__main__":
    unittest.main()
