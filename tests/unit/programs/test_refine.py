# ------------------------------------------------------------------
# test_refine.py
# Gauss-Newton refinement and pose output blocks
# ------------------------------------------------------------------
import unittest

import numpy as np

from model import fp32, scenes
from model.solver import programs
from model.solver.builder import from_float, to_float
from model.solver.compile import Program
from tests.unit.programs.common import block, blocks, hypothesis_fields, matrix_of, refine, rms

NOISE = 1e-3                # bearing sigma, normalized image units


def perturbed(scene, seed, degrees=1.0, offset=50.0):
    rng = np.random.default_rng(seed)
    rotation = scenes.rotation_about(rng.normal(size=3), degrees) @ scene.rotation
    return rotation, scene.translation + rng.normal(size=3) * offset


class RefinementTest(unittest.TestCase):

    def assert_clean_output(self, outputs):
        for name in ("qw", "qx", "qy", "qz", "tx", "ty", "tz"):
            self.assertTrue(fp32.is_finite(outputs[name]), name)
        quaternion = np.array([to_float(outputs[n]) for n in ("qw", "qx", "qy", "qz")])
        self.assertAlmostEqual(float(np.linalg.norm(quaternion)), 1.0, delta=1e-6)
        self.assertGreaterEqual(quaternion[0], 0.0)
        self.assertEqual(outputs["refined"] + outputs["refine_stopped"], 1)

    def test_reduces_error_on_noisy_inliers(self):
        for seed in range(4):
            scene = scenes.make_scene(seed, count=120, noise=NOISE)
            rotation, translation = perturbed(scene, seed)
            outputs, iterations, quaternion, position = refine(scene, rotation, translation)
            self.assert_clean_output(outputs)
            self.assertEqual((outputs["refined"], iterations), (1, 3))
            before = rms(scene.image_error(rotation, translation))
            after = rms(scene.image_error(matrix_of(quaternion), position))
            truth = rms(scene.image_error(scene.rotation, scene.translation))
            self.assertLess(after, 0.2 * before)
            self.assertLess(after, 1.01 * truth)
            self.assertLess(np.abs(matrix_of(quaternion) - scene.rotation).max(), 1e-3)

    def test_refines_a_p3p_hypothesis(self):
        scene = scenes.make_scene(9, count=100, noise=NOISE, outlier_share=0.3)
        _, outputs = block("p3p").evaluate({slot: scene.fields(i) for slot, i in
                                            enumerate(np.flatnonzero(scene.inlier)[:4])}, {})
        self.assertEqual(outputs["valid"], 1)
        hypothesis = {name: outputs[name] for name in programs.POSE}
        listed = [scene.fields(i) for i in np.flatnonzero(scene.inlier)]
        refined, iterations = programs.refine(blocks(), hypothesis, listed)
        self.assertEqual((refined["refined"], iterations), (1, 3))
        quaternion = np.array([to_float(refined[n]) for n in ("qw", "qx", "qy", "qz")])
        position = np.array([to_float(refined[n]) for n in ("tx", "ty", "tz")])
        start = rms(scene.image_error(np.array([outputs[n] for n in programs.ROTATION]).reshape(3, 3) / 16384,
                                      [outputs[n] for n in programs.TRANSLATION], np.flatnonzero(scene.inlier)))
        after = rms(scene.image_error(matrix_of(quaternion), position, np.flatnonzero(scene.inlier)))
        truth = rms(scene.image_error(scene.rotation, scene.translation, np.flatnonzero(scene.inlier)))
        self.assertLess(after, start)
        self.assertLess(after, 1.01 * truth)

    def test_inliers_on_one_line_stop(self):
        for seed in range(3):
            scene = scenes.collinear_scene(seed, count=12)
            rotation, translation = perturbed(scene, seed, degrees=0.5, offset=20.0)
            outputs, iterations, quaternion, position = refine(scene, rotation, translation)
            self.assert_clean_output(outputs)
            self.assertEqual(outputs["refine_stopped"], 1)
            self.assertEqual(iterations, 1)
            # the pose sent is the one refinement started from
            start = hypothesis_fields(rotation, translation)
            self.assertTrue(np.allclose(position, [start[n] for n in programs.TRANSLATION]))
            self.assertLess(np.abs(matrix_of(quaternion) - rotation).max(), 2e-4)

    def test_two_inliers_stop(self):
        scene = scenes.make_scene(21, count=2)
        outputs, iterations, _, position = refine(scene, scene.rotation, scene.translation)
        self.assert_clean_output(outputs)
        self.assertEqual((outputs["refine_stopped"], iterations), (1, 0))
        self.assertTrue(np.allclose(position, np.rint(scene.translation)))

    def test_two_distinct_points_stop(self):
        # four listed inliers pass the count guard, but only two points differ
        scene = scenes.make_scene(22, count=4)
        for index in (2, 3):
            scene.points[index] = scene.points[0]
            scene.image[index] = scene.image[0]
        outputs, iterations, _, position = refine(scene, scene.rotation, scene.translation)
        self.assert_clean_output(outputs)
        self.assertEqual((outputs["refine_stopped"], iterations), (1, 1))
        self.assertTrue(np.allclose(position, np.rint(scene.translation)))

    def test_point_at_camera_centre(self):
        # The listed point crosses z = Z_MIN during refinement and then
        # dominates the system: a stop with the last good pose is correct.
        centre = np.array([1200, -800, 300])
        scene = scenes.make_scene(23, count=60, noise=NOISE, centre=centre)
        scene.points[7] = centre
        rotation, translation = perturbed(scene, 23)
        outputs, iterations, quaternion, position = refine(scene, rotation, translation)
        self.assert_clean_output(outputs)
        others = [i for i in range(len(scene)) if i != 7]
        before = rms(scene.image_error(rotation, translation, others))
        after = rms(scene.image_error(matrix_of(quaternion), position, others))
        self.assertLess(after, 0.5 * before)

    def test_point_behind_camera_adds_nothing(self):
        scene = scenes.make_scene(24, count=8)
        state, _ = block("gn_init").evaluate({"hyp": hypothesis_fields(scene.rotation, scene.translation)}, {})
        state, _ = block("gn_clear").evaluate({}, state)
        for index in range(4):
            state, _ = block("gn_accum").evaluate({0: scene.fields(index)}, state)
        behind = scene.fields(5)
        mirrored = scene.rotation.T @ (-scene.camera(5) - scene.translation)
        behind.update(zip("xyz", (int(round(c)) for c in mirrored)))
        centre = scene.fields(6)
        centre.update(zip("xyz", (int(round(c)) for c in -scene.rotation.T @ scene.translation)))
        after, _ = block("gn_accum").evaluate({0: behind}, state)
        after, _ = block("gn_accum").evaluate({0: centre}, after)
        for name in programs.NORMAL + programs.GRADIENT:
            self.assertEqual(after[name], state[name], name)
        moved, _ = block("gn_accum").evaluate({0: scene.fields(4)}, state)
        self.assertNotEqual(moved["h00"], state["h00"])


class RandomRecordTest(unittest.TestCase):

    def test_accumulators_stay_finite(self):
        rng = np.random.default_rng(6)
        for _ in range(150):
            pose = list(scenes.random_rotation(rng).ravel()) + list(rng.uniform(-1e5, 1e5, 3))
            state = {n: from_float(float(v)) for n, v in zip(programs.pose_names(), pose)}
            state.update({n: 0 for n in programs.NORMAL + programs.GRADIENT})
            record = {n: int(rng.integers(-32768, 32768)) for n in "xyzuv"}
            state, _ = block("gn_accum").evaluate({0: record}, state)
            for name in programs.NORMAL + programs.GRADIENT:
                self.assertTrue(fp32.is_finite(state[name]), name)


class LargeGeometryTest(unittest.TestCase):

    def test_translation_beyond_16_bits(self):
        rotation = scenes.rotation_about((0, 0, 1), 45.0)
        scene = scenes.make_scene(31, count=80, noise=NOISE, rotation=rotation,
                                  centre=(30000, 30000, 0), depth=(1500.0, 2500.0),
                                  field_of_view=0.5)
        start_rotation, start_translation = perturbed(scene, 31, degrees=0.5, offset=30.0)
        outputs, iterations, quaternion, position = refine(scene, start_rotation, start_translation)
        self.assertEqual(outputs["refined"], 1)
        self.assertLess(abs(position[1] - scene.translation[1]), 30.0)
        after = rms(scene.image_error(matrix_of(quaternion), position))
        self.assertLess(after, 1.01 * rms(scene.image_error(scene.rotation, scene.translation)))

    def test_depth_beyond_16_bits(self):
        rotation = scenes.rotation_about((0, 1, 0), -45.0)
        rng = np.random.default_rng(32)
        points = [[30000, 0, 30000]]
        while len(points) < 40:
            p = np.array([30000, 0, 30000]) + rng.integers(-6000, 6000, size=3)
            if np.all(np.abs(p) <= 32767):
                points.append(p)
        scene = scenes.scene_from_points(rotation, np.zeros(3), points, noise=NOISE, seed=32)
        self.assertGreater(scene.camera(0)[2], 42000)
        start_rotation, start_translation = perturbed(scene, 32, degrees=0.3, offset=40.0)
        outputs, iterations, quaternion, position = refine(scene, start_rotation, start_translation)
        self.assertEqual(outputs["refined"], 1)
        after = rms(scene.image_error(matrix_of(quaternion), position))
        before = rms(scene.image_error(start_rotation, start_translation))
        self.assertLess(after, 0.5 * before)
        self.assertLess(after, 1.05 * rms(scene.image_error(scene.rotation, scene.translation)))


class QuaternionTest(unittest.TestCase):

    def test_every_shepperd_branch(self):
        rotations = [np.eye(3),
                     scenes.rotation_about((1, 0, 0), 179.0),
                     scenes.rotation_about((0, 1, 0), 178.0),
                     scenes.rotation_about((0, 0, 1), -177.0),
                     scenes.rotation_about((1, 2, 3), 120.0),
                     scenes.rotation_about((0, 0, 1), 45.0)]
        for rotation in rotations:
            state = {name: from_float(float(value))
                     for name, value in zip(programs.pose_names(), list(rotation.ravel()) + [1.0, -2.0, 3.0])}
            state["stop"] = from_float(0.0)
            _, outputs = block("gn_finish").evaluate({}, state)
            quaternion = np.array([to_float(outputs[n]) for n in ("qw", "qx", "qy", "qz")])
            self.assertGreaterEqual(quaternion[0], 0.0)
            self.assertLess(np.abs(matrix_of(quaternion) - rotation).max(), 1e-6)
            self.assertLess(np.abs(quaternion - scenes.quaternion_of(rotation)).max(), 1e-6)
            self.assertEqual([to_float(outputs[n]) for n in ("tx", "ty", "tz")], [1.0, -2.0, 3.0])
            self.assertEqual((outputs["refined"], outputs["refine_stopped"]), (1, 0))

    def test_non_finite_state_never_reaches_the_output(self):
        state = {name: from_float(0.0) for name in programs.pose_names()}
        state["pose_tx"] = fp32.QNAN
        state["pose_r00"] = fp32.POS_INF
        state["stop"] = from_float(0.0)
        _, outputs = block("gn_finish").evaluate({}, state)
        for name in ("qw", "qx", "qy", "qz", "tx", "ty", "tz"):
            self.assertTrue(fp32.is_finite(outputs[name]), name)
        self.assertEqual(outputs["refine_stopped"], 1)


class BudgetTest(unittest.TestCase):

    def test_blocks_fit_the_cycle_budget(self):
        # 122,000 cycles per problem less the 75,311 of the other phases
        # (specification section 5), over 32 hypotheses
        p3p = Program().compiled["p3p"].length
        accum = block("gn_accum").counts()["issued"]
        per_iteration = sum(block(n).counts()["issued"] for n in ("gn_init", "gn_solve", "gn_finish"))
        self.assertLessEqual(p3p, (122000 - 75311) // 32)
        self.assertLessEqual(accum, 80)
        self.assertLessEqual(per_iteration, 1500)
        self.assertLessEqual(block("gn_solve").critical_path(6, 1), 1000)


if __name__ == "__main__":
    unittest.main()
