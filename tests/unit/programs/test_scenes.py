# ------------------------------------------------------------------
# test_scenes.py
# Synthetic scene generator
# ------------------------------------------------------------------
import unittest

import numpy as np

from model import scenes


class SceneTest(unittest.TestCase):

    def test_seeded_and_deterministic(self):
        first = scenes.make_scene(17, count=50, outlier_share=0.2, noise=1e-3)
        second = scenes.make_scene(17, count=50, outlier_share=0.2, noise=1e-3)
        other = scenes.make_scene(18, count=50, outlier_share=0.2, noise=1e-3)
        self.assertEqual([first.record(i) for i in range(50)], [second.record(i) for i in range(50)])
        self.assertNotEqual([first.record(i) for i in range(50)], [other.record(i) for i in range(50)])

    def test_formats_and_geometry(self):
        scene = scenes.make_scene(3, count=200, outlier_share=0.25)
        self.assertTrue(np.all(np.abs(scene.points) <= 32768))
        self.assertTrue(np.all(np.abs(scene.image) <= 32768))
        self.assertEqual(int(np.sum(~scene.inlier)), 50)
        self.assertTrue(np.allclose(scene.rotation @ scene.rotation.T, np.eye(3)))
        errors = scene.image_error(scene.rotation, scene.translation)
        self.assertLess(errors[scene.inlier].max(), 1.0 / 8192)
        self.assertGreater(np.median(errors[~scene.inlier]), 0.01)
        for index in range(len(scene)):
            self.assertGreater(scene.camera(index)[2], 0.0)

    def test_record_packing(self):
        scene = scenes.make_scene(4, count=3)
        word = scene.record(1)
        fields = [(word >> (16 * k)) & 0xFFFF for k in range(6)]
        signed = [f - 0x10000 if f & 0x8000 else f for f in fields]
        expected = list(scene.points[1]) + list(scene.image[1]) + [scene.ids[1]]
        self.assertEqual(signed[:5], [int(v) for v in expected[:5]])
        self.assertEqual(fields[5], int(expected[5]))

    def test_degenerate_sets(self):
        line = scenes.collinear_scene(2, count=6)
        direction = line.points[1] - line.points[0]
        for point in line.points[2:]:
            self.assertFalse(np.any(np.cross(direction, point - line.points[0])))
        repeated = scenes.repeated_scene(2)
        self.assertTrue(np.array_equal(repeated.points[0], repeated.points[1]))


if __name__ == "__main__":
    unittest.main()
