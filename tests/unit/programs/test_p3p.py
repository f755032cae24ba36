# ------------------------------------------------------------------
# test_p3p.py
# P3P block: accuracy, root choice and rejected samples
# ------------------------------------------------------------------
import math
import unittest

import numpy as np

from model import gen_cases, ransac, scenes, score
from model.solver import programs
from model.solver.builder import Block, from_float, to_float
from tests.unit.programs.common import all_finite, block, matrix_of, sink_values, solve
from tests.unit.programs.float_block import FloatBlock

# Quantized bearings (Q2.13) limit a clean quadruple, not the arithmetic.
ROTATION_TOLERANCE = 2e-3       # largest entry error
TRANSLATION_TOLERANCE = 2e-3    # camera centre error relative to the depth of record 0
EXACT_TOLERANCE = 3e-4          # bearings rounded to FP32 only
PASS_SHARE = 0.95


def exact_fields(scene):
    fields = {}
    for slot in range(4):
        camera = scene.camera(slot)
        record = scene.fields(slot)
        record["u"] = camera[0] / camera[2] * 8192
        record["v"] = camera[1] / camera[2] * 8192
        fields[slot] = record
    return fields


NO_FIT = to_float(from_float(programs.NO_FIT))


def pose_errors(scene, rotation, translation):
    """Rotation entry error and relative camera centre error.

    The centre rather than t is compared because t = -R c carries the
    rotation error times the distance of the centre from the map origin.
    """
    depth = np.linalg.norm(scene.camera(0))
    centre = -rotation.T @ translation
    true_centre = -scene.rotation.T @ scene.translation
    return (np.abs(rotation - scene.rotation).max(),
            np.abs(centre - true_centre).max() / depth)


def candidate_values(fields):
    """(error, depths, fourth point) of the four candidates, FP32.

    The depths are those of s0 to s2 in the block's cyclic order.
    """
    candidates = []
    b = programs.p3p(Block("p3p"), candidates).prune()
    trace = {}
    b.evaluate(fields, {}, trace)
    return [(to_float(trace[error]), [to_float(trace[d]) for d in depths],
             [to_float(trace[c]) for c in fourth]) for error, depths, fourth in candidates]


def below_floor(depths, fourth):
    """Whether a depth of s0 to s3 lies below the candidate floor.

    The depth sum is rounded to FP32 in the block's order of additions.
    """
    reach = np.float32(np.float32(depths[0]) + np.float32(depths[1])) + np.float32(depths[2])
    return min(depths + [fourth[2]]) < -programs.CANDIDATE_FLOOR * float(reach)


def image_fit(fields, fourth):
    """Larger image axis error of a camera point against the bearing of s3."""
    x, y, z = fourth
    u, v = (fields[3][n] / scenes.IMAGE_SCALE for n in "uv")
    return max(abs(x / z - u), abs(y / z - v))


class HelperTest(unittest.TestCase):

    def test_reciprocal_and_inverse_square_root(self):
        b = Block("helpers")
        x = b.state("x")
        b.out_fp("recip", programs.recip(b, x))
        b.out_fp("rsqrt", programs.rsqrt(b, x))
        b.out_fp("recip_short", programs.recip(b, x, 1))
        b.out_fp("rsqrt_short", programs.rsqrt(b, x, 1))
        rng = np.random.default_rng(3)
        for _ in range(3000):
            bits = from_float(float(np.ldexp(rng.uniform(1, 2), rng.integers(-60, 60))))
            value = to_float(bits)
            _, out = b.evaluate({}, {"x": bits})
            for name, exact, bound in (("recip", 1 / value, 2.0 ** -23),
                                       ("rsqrt", value ** -0.5, 2.0 ** -23),
                                       ("recip_short", 1 / value, 2.0 ** -16),
                                       ("rsqrt_short", value ** -0.5, 2.0 ** -16)):
                self.assertLess(abs(to_float(out[name]) / exact - 1), bound, name)


class CleanQuadrupleTest(unittest.TestCase):

    def test_recovers_pose(self):
        passed = 0
        valid = 0
        count = 100
        for seed in range(count):
            scene = scenes.make_scene(seed, count=4)
            outputs, rotation, translation, _ = solve(scene)
            valid += outputs["valid"]
            r_error, t_error = pose_errors(scene, rotation, translation)
            passed += outputs["valid"] and r_error <= ROTATION_TOLERANCE and t_error <= TRANSLATION_TOLERANCE
        self.assertGreaterEqual(valid, 0.98 * count)
        self.assertGreaterEqual(passed, PASS_SHARE * count)

    def test_fp32_precision_on_exact_bearings(self):
        passed = 0
        count = 200
        for seed in range(count):
            scene = scenes.make_scene(1000 + seed, count=4)
            outputs, rotation, translation, _ = solve(scene, fields=exact_fields(scene))
            r_error, t_error = pose_errors(scene, rotation, translation)
            passed += outputs["valid"] and r_error <= EXACT_TOLERANCE and t_error <= EXACT_TOLERANCE
        self.assertGreaterEqual(passed, PASS_SHARE * count)

    def test_same_algorithm_in_double_precision(self):
        for seed in range(20):
            scene = scenes.make_scene(2000 + seed, count=4)
            fields = exact_fields(scene)
            reference = FloatBlock(fields)
            programs.p3p(reference)
            rotation = np.array([reference.outputs[n] for n in programs.ROTATION]).reshape(3, 3)
            translation = np.array([reference.outputs[n] for n in programs.TRANSLATION])
            r_error, t_error = pose_errors(scene, rotation, translation)
            self.assertEqual(reference.outputs["valid"], 1)
            self.assertLess(r_error, 1e-7)
            self.assertLess(t_error, 1e-7)

    def test_chosen_root_fits_fourth_point(self):
        several = 0
        for seed in range(40):
            scene = scenes.make_scene(3000 + seed, count=4)
            fields = {slot: scene.fields(slot) for slot in range(4)}
            outputs, rotation, translation, _ = solve(scene, fields=fields)
            live = [(error, image_fit(fields, fourth))
                    for error, _, fourth in candidate_values(fields) if error < NO_FIT]
            several += len(live) > 1
            self.assertEqual(outputs["valid"], 1)

            # on clean scenes the least error on s3 is also the best image fit
            _, chosen_fit = min(live, key=lambda candidate: candidate[0])
            self.assertEqual(chosen_fit, min(image for _, image in live))

            fit = scene.image_error(rotation, translation, [3])[0]
            self.assertLess(abs(outputs["residual"] / 65536 - fit), 5e-4)
            self.assertLess(abs(fit - chosen_fit), 5e-4)
            r_error, _ = pose_errors(scene, rotation, translation)
            if chosen_fit < 1e-3:
                self.assertLess(r_error, 1e-2)
        self.assertGreater(several, 5)


class RejectedSampleTest(unittest.TestCase):

    def assert_rejected(self, fields):
        outputs, _, _, trace = solve(None, fields=fields)
        self.assertEqual(outputs["valid"], 0)
        self.assertTrue(all_finite(sink_values("p3p", trace)))
        self.assertTrue(all(outputs[n] == 0 for n in programs.POSE))

    def test_collinear_points(self):
        for seed in range(5):
            scene = scenes.collinear_scene(seed)
            self.assert_rejected({slot: scene.fields(slot) for slot in range(4)})

    def test_repeated_points(self):
        for seed in range(5):
            scene = scenes.repeated_scene(seed)
            self.assert_rejected({slot: scene.fields(slot) for slot in range(4)})

    def test_identical_records(self):
        scene = scenes.make_scene(5, count=4)
        self.assert_rejected({slot: scene.fields(0) for slot in range(4)})

    def test_identical_bearings(self):
        scene = scenes.make_scene(6, count=4)
        fields = {slot: scene.fields(slot) for slot in range(4)}
        for slot in (1, 2):
            fields[slot]["u"], fields[slot]["v"] = fields[0]["u"], fields[0]["v"]
        self.assert_rejected(fields)

    def test_no_real_root(self):
        # bearings of one scene on the map points of another
        empty = 0
        for seed in range(40):
            points = scenes.make_scene(seed, count=4)
            bearings = scenes.make_scene(seed + 777, count=4)
            fields = {slot: points.fields(slot) for slot in range(4)}
            for slot in range(4):
                fields[slot]["u"] = bearings.fields(slot)["u"]
                fields[slot]["v"] = bearings.fields(slot)["v"]
            live = [error for error, _, _ in candidate_values(fields) if error < NO_FIT]
            outputs, _, _, trace = solve(None, fields=fields)
            self.assertTrue(all_finite(sink_values("p3p", trace)))
            if not live:
                empty += 1
                self.assertEqual(outputs["valid"], 0)
        self.assertGreater(empty, 0)

    def test_fourth_point_behind_camera(self):
        rejected = 0
        for seed in range(12):
            scene = scenes.make_scene(4000 + seed, count=4)
            camera = scene.camera(3)
            mirrored = scene.rotation.T @ (-camera - scene.translation)
            fields = {slot: scene.fields(slot) for slot in range(4)}
            fields[3].update(zip("xyz", (int(round(c)) for c in mirrored)))
            for error, depths, fourth in candidate_values(fields):
                if below_floor(depths, fourth):
                    self.assertEqual(error, NO_FIT)

            outputs, rotation, translation, trace = solve(scene, fields=fields)
            self.assertTrue(all_finite(sink_values("p3p", trace)))
            rejected += outputs["valid"] == 0
            if outputs["valid"]:
                self.assertGreater((rotation @ mirrored + translation)[2], programs.Z_MIN)
        self.assertGreater(rejected, 0)

    def test_fourth_point_at_camera_centre(self):
        rejected = 0
        for seed in range(8):
            rng = np.random.default_rng(seed)
            centre = rng.integers(-6000, 6000, size=3)
            scene = scenes.make_scene(5000 + seed, count=4, centre=centre)
            fields = {slot: scene.fields(slot) for slot in range(4)}
            fields[3].update(zip("xyz", (int(c) for c in centre)))
            values = candidate_values(fields)
            for error, depths, fourth in values:
                self.assertFalse(np.isnan([error] + depths + fourth).any())
                if below_floor(depths, fourth):
                    self.assertEqual(error, NO_FIT)

            # The true root leaves s3 near z = 0, well inside the floor, so
            # its candidate stays in the choice. The check of the refined
            # root must then keep s3 out of a valid hypothesis.
            error, _, fourth = min(values, key=lambda candidate: abs(candidate[2][2]))
            self.assertLess(abs(fourth[2]), 0.01 * np.linalg.norm(scene.camera(0)))
            self.assertLess(error, NO_FIT)

            outputs, rotation, translation, trace = solve(scene, fields=fields)
            self.assertTrue(all_finite(sink_values("p3p", trace)))
            rejected += outputs["valid"] == 0
            if outputs["valid"]:
                block_rotation, block_translation = fp32_pose(trace)
                self.assertGreater((block_rotation @ centre + block_translation)[2], programs.Z_MIN)
                self.assertGreater((rotation @ centre + translation)[2], programs.Z_MIN)
        self.assertGreater(rejected, 0)


class RandomRecordTest(unittest.TestCase):

    def test_sinks_stay_finite(self):
        rng = np.random.default_rng(5)
        for _ in range(200):
            fields = {slot: {n: int(rng.integers(-32768, 32768)) for n in "xyzuv"}
                      for slot in range(4)}
            outputs, _, _, trace = solve(None, fields=fields)
            self.assertTrue(all_finite(sink_values("p3p", trace)))
            if outputs["valid"] == 0:
                self.assertTrue(all(outputs[n] == 0 for n in programs.POSE))


class LargeGeometryTest(unittest.TestCase):

    def test_translation_beyond_16_bits(self):
        rotation = scenes.rotation_about((0, 0, 1), 45.0)
        scene = scenes.make_scene(11, count=40, rotation=rotation, centre=(30000, 30000, 0),
                                  depth=(1500.0, 2500.0), field_of_view=0.5)
        self.assertLess(scene.translation[1], -40000)
        passed = 0
        for start in range(0, 40, 4):
            outputs, rot, trans, _ = solve(scene, indices=range(start, start + 4))
            r_error, t_error = pose_errors(scene, rot, trans)
            passed += outputs["valid"] and r_error < ROTATION_TOLERANCE and t_error < TRANSLATION_TOLERANCE
            if outputs["valid"] and r_error < ROTATION_TOLERANCE:
                self.assertLess(abs(outputs["ty"] / scene.translation[1] - 1), 0.01)
        self.assertGreaterEqual(passed, 8)

    def test_depth_beyond_16_bits(self):
        rotation = scenes.rotation_about((0, 1, 0), -45.0)
        far = np.array([30000, 0, 30000])
        self.assertGreater((rotation @ far)[2], 42000)
        near = [[26000, 3000, 29000], [29000, -2500, 25000], [24000, 1000, 30000]]
        scene = scenes.scene_from_points(rotation, np.zeros(3), [far] + near)
        for order in ([0, 1, 2, 3], [1, 2, 3, 0], [2, 0, 3, 1]):
            outputs, rot, trans, _ = solve(scene, indices=order)
            self.assertEqual(outputs["valid"], 1)
            r_error, _ = pose_errors(scene, rot, trans)
            self.assertLess(r_error, 5 * ROTATION_TOLERANCE)
            self.assertLess(np.abs(trans).max(), 2000)

# ------------------------------------------------------------------
# Distance equations in double precision
# ------------------------------------------------------------------
PAIRS = ((0, 1), (0, 2), (1, 2))
RECORD_LSB = 1 / 16384

# A kept root is held to 2^-16 (256 units in the last place) of the
# magnitudes that its FP32 pose carries: the map point, the translation and
# the camera point.
FP32_SLACK = 2.0 ** -16

# An exact sample's pose may move as far as a rounding of 8 units in the
# last place on each squared distance moves the root.
SQUARED_ULPS = 8


def sample_arrays(fields):
    points = np.array([[fields[s][n] for n in "xyz"] for s in range(4)], dtype=float)
    bearings = np.array([[fields[s]["u"] / scenes.IMAGE_SCALE, fields[s]["v"] / scenes.IMAGE_SCALE, 1.0]
                         for s in range(4)])
    return points, bearings


def squared_distances(points):
    return np.array([np.sum((points[i] - points[j]) ** 2) for i, j in PAIRS])


def distance_residuals(bearings, squared, depths):
    return np.array([np.sum((depths[i] * bearings[i] - depths[j] * bearings[j]) ** 2) - a
                     for (i, j), a in zip(PAIRS, squared)])


def distance_jacobian(bearings, depths):
    jacobian = np.zeros((3, 3))
    for row, (i, j) in enumerate(PAIRS):
        difference = depths[i] * bearings[i] - depths[j] * bearings[j]
        jacobian[row, i] = 2 * difference @ bearings[i]
        jacobian[row, j] = -2 * difference @ bearings[j]
    return jacobian


def damped_newton(bearings, squared, start, steps=100):
    """Levenberg-Marquardt on the residuals relative to a_ij; (depths, rms)."""
    depths = np.array(start, dtype=float)
    cost = np.sum((distance_residuals(bearings, squared, depths) / squared) ** 2)
    damping = 1e-3
    for _ in range(steps):
        residual = distance_residuals(bearings, squared, depths) / squared
        jacobian = distance_jacobian(bearings, depths) / squared[:, None]
        normal = jacobian.T @ jacobian
        try:
            step = np.linalg.solve(normal + damping * np.diag(np.diag(normal) + 1e-30),
                                   -jacobian.T @ residual)
        except np.linalg.LinAlgError:
            break
        trial = depths + step
        trial_cost = np.sum((distance_residuals(bearings, squared, trial) / squared) ** 2)
        if trial_cost < cost:
            depths, cost = trial, trial_cost
            damping = max(damping / 3, 1e-12)
        else:
            damping *= 4
            if damping > 1e8:
                break
        if cost < 1e-28:
            break
    return depths, math.sqrt(cost)


def quartic_starts(bearings, squared):
    """Depths from the quartic in y = z1 / z0, real parts of all four roots.

    Each pair is divided by the pair (0, 1) to remove z0. With w = z2 / z0
    and D(y) = |b0|^2 - 2 y b0.b1 + y^2 |b1|^2, the pairs (0, 2) and (1, 2)
    then give w = N(y) / M(y), and (0, 2) gives the quartic. A root where M
    vanishes is left to the other starts.
    """
    poly = np.polynomial.polynomial
    norm = np.sum(bearings ** 2, axis=1)
    c01, c02, c12 = (bearings[i] @ bearings[j] for i, j in PAIRS)
    a01, a02, a12 = squared
    d = np.array([norm[0], -2 * c01, norm[1]])
    n = poly.polyadd((a12 - a02) * d, a01 * np.array([norm[0], 0.0, -norm[1]]))
    m = 2 * a01 * np.array([c02, -c12])
    r = poly.polysub(a02 * d, [a01 * norm[0]])
    quartic = poly.polysub(poly.polysub(a01 * norm[2] * poly.polymul(n, n),
                                        2 * a01 * c02 * poly.polymul(n, m)),
                           poly.polymul(r, poly.polymul(m, m)))
    starts = []
    for y in poly.polyroots(quartic).real:
        scale, slope = poly.polyval(y, d), poly.polyval(y, m)
        if scale > 0 and slope != 0:
            z0 = math.sqrt(a01 / scale)
            starts.append(np.array([z0, y * z0, poly.polyval(y, n) / slope * z0]))
    return starts


def positive_roots(fields, extra=()):
    """Roots (z0, z1, z2) of the distance equations of s0 to s2 with every depth positive.

    Damped Newton runs from the quartic's roots, from four random starts
    and from the extra starts (the block's own result), each with both signs.
    """
    points, bearings = sample_arrays(fields)
    bearings = bearings[:3]
    squared = squared_distances(points)
    rng = np.random.default_rng(0)
    starts = quartic_starts(bearings, squared)
    starts += [math.sqrt(squared.max()) * rng.uniform(0.1, 20.0, size=3) for _ in range(4)]
    starts += [np.asarray(start, dtype=float) for start in extra]
    roots = []
    for start in starts:
        for sign in (1.0, -1.0):
            depths, error = damped_newton(bearings, squared, sign * start)
            depths = depths if depths[0] > 0 else -depths
            known = any(np.allclose(depths, root, rtol=1e-7) for root in roots)
            if error < 1e-10 and np.all(depths > 0) and not known:
                roots.append(depths)
    return roots


def fp32_pose(trace):
    """Rotation and translation of the p3p block in FP32, before the fixed-point fields."""
    values = {attrs["name"]: to_float(trace[srcs[0]])
              for opname, _, srcs, attrs in block("p3p").ops if opname == "out_fixed"}
    rotation = np.array([values[n] for n in programs.ROTATION]).reshape(3, 3)
    return rotation, np.array([values[n] for n in programs.TRANSLATION])


def block_depths(fields, outputs, trace):
    """Depths of s0 to s2 under the block's pose, as a start for damped Newton."""
    if not outputs["valid"]:
        return []
    points, _ = sample_arrays(fields)
    rotation, translation = fp32_pose(trace)
    return [(points[:3] @ rotation.T + translation)[:, 2]]


def root_faults(fields, outputs, trace):
    """Ways in which a kept root breaks the rules; empty for a sound one."""
    points, bearings = sample_arrays(fields)
    rotation, translation = fp32_pose(trace)
    camera = points @ rotation.T + translation
    depths = camera[:, 2]
    carried = np.linalg.norm(points, axis=1) + np.linalg.norm(translation) + np.linalg.norm(camera, axis=1)
    faults = [f"s{s} at depth {depths[s]:.4g}" for s in range(4) if not depths[s] > programs.Z_MIN]
    if faults:
        return faults

    for (i, j), a in zip(PAIRS, squared_distances(points)):
        error = np.linalg.norm(depths[i] * bearings[i] - depths[j] * bearings[j]) - math.sqrt(a)
        if abs(error) > FP32_SLACK * (carried[i] + carried[j]):
            faults.append(f"distance s{i} s{j} off by {error:.4g}")
    fits = np.abs(camera[:, :2] / depths[:, None] - bearings[:, :2]).max(axis=1)
    for s in range(3):
        if fits[s] > FP32_SLACK * carried[s] / depths[s]:
            faults.append(f"s{s} {fits[s]:.3g} off its bearing")

    # the residual field holds the fit on s3
    expected = min(fits[3] * 65536, 65535)
    if abs(outputs["residual"] - expected) > 1 + 65536 * FP32_SLACK * carried[3] / depths[3]:
        faults.append(f"residual {outputs['residual']} for a fit of {fits[3]:.4g} on s3")
    return faults


def pose_from_depths(points, bearings, depths):
    """Pose that maps the map frame of s0 to s2 onto their camera points."""
    camera = depths[:, None] * bearings[:3]

    def frame(p):
        return np.column_stack([p[0] - p[1], p[0] - p[2], np.cross(p[0] - p[1], p[0] - p[2])])

    rotation = frame(camera) @ np.linalg.inv(frame(points[:3]))
    return rotation, camera[0] - rotation @ points[0]


def fp32_allowance(fields, rotation, translation):
    """Largest rotation entry and translation changes that FP32 allows an exact sample.

    SQUARED_ULPS of rounding on each squared distance moves the depths by
    |J^-1| times that rounding, and the pose follows the depths.
    """
    points, bearings = sample_arrays(fields)
    depths = (points[:3] @ np.asarray(rotation, dtype=float).T + translation)[:, 2]
    rounding = SQUARED_ULPS * 2.0 ** -24 * squared_distances(points)
    shifts = np.abs(np.linalg.inv(distance_jacobian(bearings[:3], depths))) @ rounding
    base_rotation, base_translation = pose_from_depths(points, bearings, depths)
    rotation_change = np.zeros((3, 3))
    translation_change = np.zeros(3)
    step = 1e-3
    for k, shift in enumerate(shifts):
        moved = depths.copy()
        moved[k] += step
        moved_rotation, moved_translation = pose_from_depths(points, bearings, moved)
        rotation_change += np.abs(moved_rotation - base_rotation) / step * shift
        translation_change += np.abs(moved_translation - base_translation) / step * shift
    return rotation_change.max(), translation_change


def hypothesis_pose(outputs):
    rotation = np.array([outputs[n] for n in programs.ROTATION], dtype=float).reshape(3, 3) * RECORD_LSB
    return rotation, np.array([outputs[n] for n in programs.TRANSLATION], dtype=float)


# ------------------------------------------------------------------
# P3P case samples
# ------------------------------------------------------------------
FIRST_QUAD = (0, 1, 3, 2)


def quad_fields(samples, quad=FIRST_QUAD):
    return {slot: dict(zip("xyzuv", samples[index])) for slot, index in enumerate(quad)}


def zero_pose_faults(outputs):
    return [f"{n} is {outputs[n]} in a rejected hypothesis" for n in programs.POSE if outputs[n] != 0]


def exact_sample_faults(fields, outputs, trace, rotation, translation):
    """A sample exact on (rotation, translation) must give that pose.

    The hypothesis may differ by the record's rounding and by what FP32
    allows on this sample.
    """
    if not outputs["valid"]:
        return ["rejected"]
    faults = root_faults(fields, outputs, trace)
    rotation_allowance, translation_allowance = fp32_allowance(fields, rotation, translation)
    sent_rotation, sent_translation = hypothesis_pose(outputs)
    if np.abs(sent_rotation - np.array(rotation)).max() > RECORD_LSB / 2 + rotation_allowance:
        faults.append(f"rotation {np.round(sent_rotation / RECORD_LSB).astype(int).tolist()}")
    if np.any(np.abs(sent_translation - np.array(translation)) > 0.5 + translation_allowance):
        faults.append(f"translation {sent_translation.tolist()}")
    return faults


def centre_sample_faults(fields, outputs, trace):
    """Another root than the one with a point at the camera centre, or none."""
    if outputs["valid"]:
        return root_faults(fields, outputs, trace)
    return zero_pose_faults(outputs)


def rootless_sample_faults(fields, outputs, trace):
    """A sample without a root with positive depths must be rejected."""
    faults = [f"root {np.round(depths, 3).tolist()}"
              for depths in positive_roots(fields, block_depths(fields, outputs, trace))]
    if not all_finite(sink_values("p3p", trace)):
        faults.append("an output is not finite")
    if outputs["valid"]:
        return faults + ["kept"]
    return faults + zero_pose_faults(outputs)


class CaseSampleTest(unittest.TestCase):
    """The p3p block on hypothesis 0 of the P3P case problems."""

    def test_exact_samples_give_their_pose(self):
        for number, (samples, rotation, translation) in enumerate(gen_cases.P3P_EXACT):
            fields = quad_fields(samples)
            outputs, _, _, trace = solve(None, fields=fields)
            self.assertEqual(exact_sample_faults(fields, outputs, trace, rotation, translation), [],
                             f"sample {number}")

    def test_root_with_a_point_at_the_camera_centre(self):
        fields = quad_fields(gen_cases.P3P_CENTRE)
        outputs, _, _, trace = solve(None, fields=fields)
        self.assertEqual(centre_sample_faults(fields, outputs, trace), [])

    def test_sample_without_a_root(self):
        fields = quad_fields(gen_cases.P3P_NO_ROOT)
        outputs, _, _, trace = solve(None, fields=fields)
        self.assertEqual(rootless_sample_faults(fields, outputs, trace), [])


class CaseProblemTest(unittest.TestCase):
    """The P3P case problems through the reference model, ZMIN 0x3FFFF."""

    def solve_problem(self, samples):
        result = ransac.solve_records(gen_cases.p3p_records(samples), zmin=gen_cases.P3P_ZMIN)
        self.assertEqual(result.quads[0], list(FIRST_QUAD))
        return result

    def sent_pose(self, result):
        quaternion = np.array([to_float(result.pose[n]) for n in ("qw", "qx", "qy", "qz")])
        translation = np.array([to_float(result.pose[n]) for n in ("tx", "ty", "tz")])
        return matrix_of(quaternion), translation, quaternion

    def test_exact_samples_give_their_pose(self):
        for number, (samples, rotation, translation) in enumerate(gen_cases.P3P_EXACT):
            result = self.solve_problem(samples)
            self.assertEqual((result.winner, result.inliers, result.status),
                             (0, 0, ransac.ST_REFINE_STOPPED), f"sample {number}")

            # one record step covers the rounding and the orthonormal rows of the refinement's start
            rotation_allowance, translation_allowance = fp32_allowance(quad_fields(samples), rotation,
                                                                       translation)
            sent_rotation, sent_translation, quaternion = self.sent_pose(result)
            self.assertLessEqual(np.abs(sent_rotation - np.array(rotation)).max(),
                                 RECORD_LSB + rotation_allowance, f"sample {number}: q {quaternion}")
            self.assertTrue(np.all(np.abs(sent_translation - np.array(translation))
                                   <= 0.5 + translation_allowance),
                            f"sample {number}: t {sent_translation}")

    def test_root_with_a_point_at_the_camera_centre(self):
        result = self.solve_problem(gen_cases.P3P_CENTRE)
        if result.status == ransac.ST_NO_HYPOTHESIS:
            self.assertEqual(result.beats[:3], [0, 0, 0])
            return
        self.assertEqual((result.inliers, result.status), (0, ransac.ST_REFINE_STOPPED))

        # every sample point in front, s0 to s2 on their bearings within the record's rounding
        sent_rotation, sent_translation, _ = self.sent_pose(result)
        fields = quad_fields(gen_cases.P3P_CENTRE, result.quads[result.winner])
        points, bearings = sample_arrays(fields)
        camera = points @ sent_rotation.T + sent_translation
        self.assertTrue(np.all(camera[:, 2] > programs.Z_MIN), f"depths {camera[:, 2]}")
        for s in range(3):
            fit = np.abs(camera[s, :2] / camera[s, 2] - bearings[s, :2]).max()
            self.assertLessEqual(fit, (RECORD_LSB * np.linalg.norm(points[s]) + 1.0) / camera[s, 2])

    def test_samples_without_a_root(self):
        result = self.solve_problem(gen_cases.P3P_NO_ROOT)
        for quad, word in zip(result.quads, result.hypotheses):
            fields = quad_fields(gen_cases.P3P_NO_ROOT, quad)
            hypothesis = score.unpack_hypothesis(word)
            points, _ = sample_arrays(fields)
            start = points[:3] @ (np.array(hypothesis["rot"]) * RECORD_LSB).T + hypothesis["trans"]
            self.assertEqual(positive_roots(fields, [start[:, 2]]), [], f"sample {quad}")
            self.assertFalse(hypothesis["valid"], f"sample {quad}")
        self.assertEqual((result.inliers, result.status), (0, ransac.ST_NO_HYPOTHESIS))
        self.assertEqual(result.beats, ransac.pose_beats(result.pose, 0, ransac.ST_NO_HYPOTHESIS))
        self.assertEqual(result.beats[:3], [0, 0, 0])


class DistanceEquationTest(unittest.TestCase):
    """Every kept root solves the distance equations, and no other sample is kept."""

    def test_kept_roots_on_exact_bearings(self):
        count = 300
        kept = 0
        failures = {}
        for seed in range(6000, 6000 + count):
            fields = exact_fields(scenes.make_scene(seed, count=4))
            outputs, _, _, trace = solve(None, fields=fields)
            if outputs["valid"]:
                kept += 1
                faults = root_faults(fields, outputs, trace)
                if faults:
                    failures[seed] = faults
        self.assertEqual(sorted(failures), [], f"{len(failures)} of {kept} kept roots, first "
                                               f"{list(failures.items())[:3]}")
        self.assertGreaterEqual(kept, 0.98 * count)

    def test_samples_without_a_root_are_rejected(self):
        rootless = 0
        kept = []
        for seed in range(7000, 7250):
            points = scenes.make_scene(seed, count=4)
            bearings = scenes.make_scene(seed + 1000, count=4)
            fields = {slot: points.fields(slot) for slot in range(4)}
            for slot in range(4):
                fields[slot]["u"] = bearings.fields(slot)["u"]
                fields[slot]["v"] = bearings.fields(slot)["v"]
            outputs, _, _, trace = solve(None, fields=fields)
            if positive_roots(fields, block_depths(fields, outputs, trace)):
                continue
            rootless += 1
            if outputs["valid"] or any(outputs[n] for n in programs.POSE):
                kept.append(seed)
        self.assertGreaterEqual(rootless, 20)
        self.assertEqual(kept, [], f"{len(kept)} of {rootless} samples without a root were kept")


if __name__ == "__main__":
    unittest.main()
