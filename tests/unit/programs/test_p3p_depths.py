# ------------------------------------------------------------------
# test_p3p_depths.py
# P3P on exact samples with widely spread depths
# ------------------------------------------------------------------
import math
import unittest

import numpy as np

from model import gen_cases
from model.solver import programs
from tests.unit.programs.common import solve
from tests.unit.programs.test_p3p import (RECORD_LSB, damped_newton, distance_jacobian, distance_residuals,
                                          hypothesis_pose, pose_from_depths, positive_roots, quad_fields,
                                          quartic_starts, sample_arrays, squared_distances)
from tests.unit.programs.test_p3p_exact import axis_rotations

# A pose that moves by more than this many times a relative change of the
# records is not determined by them.
CONDITION_LIMIT = 1000.0

# the specification's collinear bound, squared sine of the largest angle of s0 to s2
COLLINEAR_SIN2 = 1.0e-4

# The specification gives no bound for coplanar bearings. A sample whose
# three unit bearings span a volume below this counts as coplanar here.
COPLANAR_VOLUME = 1.0e-5

# Another root of s0 to s2 must miss s3 by more than this, in normalized image
# coordinates, before the choice of root is tested. It is 64 LSB of Q2.13.
FIT_MARGIN = 2.0 ** -7

# FP32 rounds each quantity that the root is computed from (squared distances,
# bearing products, residuals) by a few units of 2^-24, and the pose moves by
# up to the condition number times that relative change. Four units of 2^-23
# per unit of condition leave room for Newton steps that stop on rounded
# residuals, and the floor of one record step covers the rounding of the
# hypothesis record (2^-14 on a rotation entry, 1 map unit).
ROUNDING_UNITS = 4.0
FP32_UNIT = 2.0 ** -23

DEPTHS = tuple(2 ** power for power in range(1, 14))
SAMPLES = 2000

# s0 to s3 in this order. The cubic of the degenerate conic has three real
# roots, one of them far out, and every other root of s0 to s2 puts a point
# behind the camera.
THREE_CUBIC_ROOTS = (
    ((4434, 7978, 3685, 8480, -3864), (-1612, 14122, -8331, -9896, -7012),
     (8089, 14122, -7523, -9088, 2689), (6089, 7978, 4344, 11116, 2756)),
    ((0, 0, 1), (1, 0, 0), (0, 1, 0)), (-1565, -5400, -5930))

# name, fields, pose, count of other positive roots of s0 to s2
EXAMPLES = (
    ("far root", quad_fields(gen_cases.P3P_FAR_ROOT[0]), gen_cases.P3P_FAR_ROOT[1:], 1),
    ("cubic start", quad_fields(gen_cases.P3P_CUBIC_START[0]), gen_cases.P3P_CUBIC_START[1:], 1),
    ("close roots", quad_fields(gen_cases.P3P_CLOSE_ROOTS[0], range(4)), gen_cases.P3P_CLOSE_ROOTS[1:], 1),
    ("three cubic roots", quad_fields(THREE_CUBIC_ROOTS[0], range(4)), THREE_CUBIC_ROOTS[1:], 0),
)


# ------------------------------------------------------------------
# Double-precision figures of a sample
# ------------------------------------------------------------------
def true_depths(fields, rotation, translation):
    points, _ = sample_arrays(fields)
    return (points @ np.asarray(rotation, dtype=float).T + translation)[:, 2]


def pose_condition(fields, depths):
    """Largest change of the pose per relative change of the records, at a root of s0 to s2.

    The pose is the rotation entries and the translation over the largest
    depth of s0 to s3. The records are u and v as they are and the map
    coordinates over the sample's extent, the largest distance between two
    of its points. The depths follow the records by the implicit function
    theorem on the distance equations, and the figure is the infinity norm
    of the Jacobian.
    """
    points, bearings = sample_arrays(fields)
    depths = np.asarray(depths, dtype=float)[:3]
    rotation, translation = pose_from_depths(points, bearings, depths)
    largest = (points @ rotation.T + translation)[:, 2].max()
    extent = max(np.linalg.norm(p - q) for p in points for q in points)

    def moved(field, step):
        moved_points, moved_bearings = points.copy(), bearings.copy()
        slot, name = divmod(field, 5)
        if name < 3:
            moved_points[slot, name] += step * extent
        else:
            moved_bearings[slot, name - 3] += step
        return moved_points, moved_bearings

    def pose_vector(moved_points, moved_bearings, moved_depths):
        moved_rotation, moved_translation = pose_from_depths(moved_points, moved_bearings, moved_depths)
        return np.concatenate([moved_rotation.ravel(), moved_translation / largest])

    try:
        inverse = np.linalg.inv(distance_jacobian(bearings[:3], depths))
    except np.linalg.LinAlgError:
        return math.inf
    step = 1e-6
    columns = []
    for field in range(15):
        plus, minus = moved(field, step), moved(field, -step)
        residual_rate = (distance_residuals(plus[1], squared_distances(plus[0]), depths)
                         - distance_residuals(minus[1], squared_distances(minus[0]), depths)) / (2 * step)
        depth_rate = -inverse @ residual_rate
        columns.append((pose_vector(*plus, depths + step * depth_rate)
                        - pose_vector(*minus, depths - step * depth_rate)) / (2 * step))
    return float(np.abs(np.column_stack(columns)).sum(axis=1).max())


def well_determined(fields, rotation, translation):
    return pose_condition(fields, true_depths(fields, rotation, translation)) < CONDITION_LIMIT


def spec_rejects(fields):
    """Collinear or repeated points, or coplanar bearings."""
    points, bearings = sample_arrays(fields)
    sides = [points[1] - points[0], points[2] - points[1], points[0] - points[2]]
    normal_sq = np.sum(np.cross(sides[0], sides[1]) ** 2)

    # the largest angle lies between the two shorter sides
    shorter = sorted(np.sum(side ** 2) for side in sides)[:2]
    product = shorter[0] * shorter[1]
    if product == 0 or normal_sq < COLLINEAR_SIN2 * product:
        return True
    units = bearings[:3] / np.linalg.norm(bearings[:3], axis=1)[:, None]
    return abs(np.linalg.det(units)) < COPLANAR_VOLUME


def quartic_roots(fields, start):
    """Roots of s0 to s2 with every depth positive, from the quartic's roots and from start.

    These are the roots of positive_roots without its random starts, which
    found no further root on the well-determined samples of this test and
    take ten times as long.
    """
    points, bearings = sample_arrays(fields)
    squared = squared_distances(points)
    roots = []
    for guess in quartic_starts(bearings[:3], squared) + [np.asarray(start[:3], dtype=float)]:
        depths, error = damped_newton(bearings[:3], squared, guess)
        depths = depths if depths[0] > 0 else -depths
        if error < 1e-10 and np.all(depths > 0) and not any(np.allclose(depths, root, rtol=1e-7)
                                                            for root in roots):
            roots.append(depths)
    return roots


def fourth_fit(fields, depths):
    """Larger axis error on s3 of the root, infinite when s3 is not in front."""
    points, bearings = sample_arrays(fields)
    rotation, translation = pose_from_depths(points, bearings, depths)
    camera = rotation @ points[3] + translation
    if camera[2] <= 1.0:
        return np.inf
    return float(np.abs(camera[:2] / camera[2] - bearings[3, :2]).max())


def other_root_fits(fields, rotation, translation, roots):
    depths = true_depths(fields, rotation, translation)
    return [fourth_fit(fields, root) for root in roots if not np.allclose(root, depths[:3], rtol=1e-6)]


def on_root(fields, sent_rotation, sent_translation, depths, roots):
    """Whether the sent pose lies nearer the true root than any other root of s0 to s2."""
    sent_depths = true_depths(fields, sent_rotation, sent_translation)[:3]
    nearest = min(roots, key=lambda root: np.abs(sent_depths / root - 1).max())
    return np.allclose(nearest, depths[:3], rtol=1e-6)


def pose_errors(rotation, translation, sent_rotation, sent_translation):
    return (float(np.abs(sent_rotation - np.asarray(rotation)).max()),
            float(np.abs(sent_translation - np.asarray(translation)).max()))


def exact_pose_faults(fields, outputs, trace, rotation, translation):
    """A well-determined exact sample must give its pose within one step of the record."""
    if not outputs["valid"]:
        return ["rejected"]
    sent_rotation, sent_translation = hypothesis_pose(outputs)
    rotation_error, translation_error = pose_errors(rotation, translation, sent_rotation, sent_translation)
    faults = []
    if rotation_error > RECORD_LSB:
        faults.append(f"rotation {np.round(sent_rotation / RECORD_LSB).astype(int).tolist()}")
    if translation_error > 1.0:
        faults.append(f"translation {sent_translation.tolist()}")
    return faults


# ------------------------------------------------------------------
# Four exact samples with a hard choice of root
# ------------------------------------------------------------------
class ExampleTest(unittest.TestCase):
    """Samples exact on their pose, whose other positive roots miss s3."""

    def test_samples_are_well_determined(self):
        for name, fields, (rotation, translation), other_roots in EXAMPLES:
            depths = true_depths(fields, rotation, translation)
            self.assertGreater(depths.min(), 1.0, name)
            self.assertFalse(spec_rejects(fields), name)
            self.assertTrue(well_determined(fields, rotation, translation), name)
            fits = other_root_fits(fields, rotation, translation, positive_roots(fields, [depths[:3]]))
            self.assertEqual(len(fits), other_roots, name)
            self.assertGreater(min(fits, default=math.inf), FIT_MARGIN, name)

    def test_block_gives_exact_pose(self):
        failures = {}
        for name, fields, (rotation, translation), _ in EXAMPLES:
            outputs, _, _, trace = solve(None, fields=fields)
            faults = exact_pose_faults(fields, outputs, trace, rotation, translation)
            if faults:
                failures[name] = faults
        self.assertEqual(failures, {})


# ------------------------------------------------------------------
# Collinearity rule
# ------------------------------------------------------------------
def camera_sample(camera_points, rotation, translation):
    """Records of camera points with power-of-two depths, exact under an axis rotation."""
    fields = {}
    for slot, (x, y, depth) in enumerate(camera_points):
        point = rotation.T @ (np.array([x, y, depth]) - translation)
        fields[slot] = {"x": int(point[0]), "y": int(point[1]), "z": int(point[2]),
                        "u": 8192 * x // depth, "v": 8192 * y // depth}
    return fields


def triangle_angles(fields):
    """Angles of s0, s1 and s2 in degrees."""
    points, _ = sample_arrays(fields)
    angles = []
    for corner in range(3):
        first = points[(corner + 1) % 3] - points[corner]
        second = points[(corner + 2) % 3] - points[corner]
        cosine = np.dot(first, second) / (np.linalg.norm(first) * np.linalg.norm(second))
        angles.append(math.degrees(math.acos(cosine)))
    return angles


def cyclic_orders(fields):
    """The sample with s0 to s2 in each cyclic order, s3 kept last."""
    return [{slot: fields[index] for slot, index in enumerate(order)}
            for order in ((0, 1, 2, 3), (1, 2, 0, 3), (2, 0, 1, 3))]


COLLINEAR_ROTATION = axis_rotations()[7]
COLLINEAR_TRANSLATION = np.array([1234, -2345, 3456])

# s1 and s2 32 map units apart and about 6,400 from s0, so the angle at s0
# is near 0.28 degrees and the largest near 104
THIN_SAMPLE = camera_sample([(-1500, 1000, 8192), (0, 0, 2048), (32, 0, 2048), (3000, -2000, 4096)],
                            COLLINEAR_ROTATION, COLLINEAR_TRANSLATION)

# s1 6 map units off the line from s0 to s2, an angle near 179.8 degrees
FLAT_SAMPLE = camera_sample([(-1000, 500, 2048), (0, 6, 4096), (2000, -1000, 8192), (-1500, -3000, 4096)],
                            COLLINEAR_ROTATION, COLLINEAR_TRANSLATION)


class CollinearityTest(unittest.TestCase):
    """Only a largest angle near 180 degrees makes a sample collinear."""

    def test_small_angle_at_s0_is_solved(self):
        angles = triangle_angles(THIN_SAMPLE)
        self.assertLess(math.sin(math.radians(angles[0])) ** 2, COLLINEAR_SIN2)
        self.assertLess(max(angles), 120.0)
        self.assertFalse(spec_rejects(THIN_SAMPLE))
        self.assertTrue(well_determined(THIN_SAMPLE, COLLINEAR_ROTATION, COLLINEAR_TRANSLATION))

        for order, fields in enumerate(cyclic_orders(THIN_SAMPLE)):
            outputs, _, _, trace = solve(None, fields=fields)
            self.assertEqual(exact_pose_faults(fields, outputs, trace, COLLINEAR_ROTATION,
                                               COLLINEAR_TRANSLATION), [], f"order {order}")

    def test_flat_triangle_is_rejected(self):
        self.assertGreater(max(triangle_angles(FLAT_SAMPLE)), 179.7)
        self.assertTrue(spec_rejects(FLAT_SAMPLE))

        for order, fields in enumerate(cyclic_orders(FLAT_SAMPLE)):
            outputs, _, _, _ = solve(None, fields=fields)
            self.assertEqual(outputs["valid"], 0, f"order {order}")
            self.assertEqual([outputs[n] for n in programs.POSE], [0] * len(programs.POSE),
                             f"order {order}")


# ------------------------------------------------------------------
# Exact samples with depths from 2 to 8,192
# ------------------------------------------------------------------
def depth_sample(rng, rotation, translation):
    """Four records with camera depths drawn from DEPTHS, so u = 8192 x / z is an integer."""
    fields = {}
    for slot in range(4):
        depth = int(rng.choice(DEPTHS))
        x, y = (int(c) for c in rng.integers(-2 * depth + 1, 2 * depth, 2))
        point = rotation.T @ (np.array([x, y, depth]) - translation)
        fields[slot] = {"x": int(point[0]), "y": int(point[1]), "z": int(point[2]),
                        "u": 8192 * x // depth, "v": 8192 * y // depth}
    return fields


class DepthSpreadTest(unittest.TestCase):

    def test_every_determined_sample_on_its_root(self):
        rng = np.random.default_rng(41)
        rotations = axis_rotations()
        skipped = {"rejected": 0, "poorly determined": 0, "close fit": 0}
        counts = {"tested": 0, "invalid": 0, "another root": 0, "off its root": 0, "more than 1 LSB off": 0}
        worst = 0.0
        failures = []
        for number in range(SAMPLES):
            rotation = rotations[rng.integers(len(rotations))]
            translation = rng.integers(-6000, 6000, 3)
            fields = depth_sample(rng, rotation, translation)
            if spec_rejects(fields):
                skipped["rejected"] += 1
                continue
            depths = true_depths(fields, rotation, translation)
            condition = pose_condition(fields, depths)
            if condition >= CONDITION_LIMIT:
                skipped["poorly determined"] += 1
                continue
            roots = quartic_roots(fields, depths)
            if min(other_root_fits(fields, rotation, translation, roots), default=math.inf) <= FIT_MARGIN:
                skipped["close fit"] += 1
                continue
            counts["tested"] += 1

            outputs, sent_rotation, sent_translation, _ = solve(None, fields=fields)
            if not outputs["valid"]:
                counts["invalid"] += 1
                failures.append((number, "invalid", round(condition)))
                continue
            rotation_error, translation_error = pose_errors(rotation, translation, sent_rotation,
                                                            sent_translation)
            if not on_root(fields, sent_rotation, sent_translation, depths, roots):
                counts["another root"] += 1
                failures.append((number, "another root", round(condition)))
                continue
            rotation_bound = max(RECORD_LSB, ROUNDING_UNITS * condition * FP32_UNIT)
            translation_bound = max(1.0, ROUNDING_UNITS * condition * FP32_UNIT * depths.max())
            worst = max(worst, rotation_error / rotation_bound, translation_error / translation_bound)
            if rotation_error > rotation_bound or translation_error > translation_bound:
                counts["off its root"] += 1
                failures.append((number, "off", round(condition), round(rotation_error / RECORD_LSB, 1),
                                 round(translation_error, 1)))
            counts["more than 1 LSB off"] += rotation_error > RECORD_LSB or translation_error > 1.0

        figures = f"{SAMPLES} samples, skipped {skipped}, {counts}, worst {worst:.2f} of the bound on the root"
        print(f"\n{figures}")
        self.assertGreaterEqual(counts["tested"], SAMPLES // 2, figures)
        self.assertEqual(len(failures), 0, f"{figures}; first {failures[:8]}")


if __name__ == "__main__":
    unittest.main()
