# ------------------------------------------------------------------
# test_p3p.py
# P3P block: accuracy, root choice and rejected samples
# ------------------------------------------------------------------
import unittest

import numpy as np

from model import scenes
from model.solver import programs
from model.solver.builder import Block, from_float, to_float
from tests.unit.programs.common import all_finite, sink_values, solve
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
    """(error, fourth-point depth) of the four candidates, FP32."""
    candidates = []
    b = programs.p3p(Block("p3p"), candidates).prune()
    trace = {}
    b.evaluate(fields, {}, trace)
    return [(to_float(trace[error]), to_float(trace[fourth[2]])) for error, _, fourth in candidates]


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
            errors = [error for error, _ in candidate_values(fields)]
            live = [e for e in errors if e < NO_FIT]
            several += len(live) > 1
            self.assertEqual(outputs["valid"], 1)
            fit = scene.image_error(rotation, translation, [3])[0]
            self.assertLess(abs(outputs["residual"] / 65536 - fit), 5e-4)
            self.assertLess(abs(fit - min(live)), 5e-4)
            r_error, _ = pose_errors(scene, rotation, translation)
            if min(live) < 1e-3:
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
            live = [error for error, _ in candidate_values(fields) if error < NO_FIT]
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
            for error, depth in candidate_values(fields):
                if not depth > programs.Z_MIN:
                    self.assertEqual(error, NO_FIT)
            outputs, rotation, translation, trace = solve(scene, fields=fields)
            self.assertTrue(all_finite(sink_values("p3p", trace)))
            rejected += outputs["valid"] == 0
            if outputs["valid"]:
                self.assertGreater((rotation @ mirrored + translation)[2], 0.0)
        self.assertGreater(rejected, 0)

    def test_fourth_point_at_camera_centre(self):
        for seed in range(8):
            rng = np.random.default_rng(seed)
            centre = rng.integers(-6000, 6000, size=3)
            scene = scenes.make_scene(5000 + seed, count=4, centre=centre)
            fields = {slot: scene.fields(slot) for slot in range(4)}
            fields[3].update(zip("xyz", (int(c) for c in centre)))
            values = candidate_values(fields)
            for error, depth in values:
                self.assertFalse(np.isnan(error) or np.isnan(depth))
                if not depth > programs.Z_MIN:
                    self.assertEqual(error, NO_FIT)
            # the true root leaves the fourth point near z = 0
            nearest = min(abs(depth) for _, depth in values)
            self.assertLess(nearest, 0.01 * np.linalg.norm(scene.camera(0)))
            outputs, _, _, trace = solve(scene, fields=fields)
            self.assertTrue(all_finite(sink_values("p3p", trace)))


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


if __name__ == "__main__":
    unittest.main()
