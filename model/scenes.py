# ------------------------------------------------------------------
# scenes.py
# Seeded synthetic scenes for the solver and testbenches
# ------------------------------------------------------------------
import math
from dataclasses import dataclass

import numpy as np

S16_MIN = -(1 << 15)
S16_MAX = (1 << 15) - 1
IMAGE_SCALE = 8192          # Q2.13


def rotation_about(axis, degrees):
    axis = np.asarray(axis, dtype=float)
    axis = axis / np.linalg.norm(axis)
    angle = math.radians(degrees)
    x, y, z = axis
    k = np.array([[0.0, -z, y], [z, 0.0, -x], [-y, x, 0.0]])
    return np.eye(3) + math.sin(angle) * k + (1.0 - math.cos(angle)) * (k @ k)


def random_rotation(rng):
    q = rng.normal(size=4)
    w, x, y, z = q / np.linalg.norm(q)
    return np.array([
        [1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)]])


def quaternion_of(rotation):
    """Unit quaternion (w, x, y, z) with w >= 0."""
    r = np.asarray(rotation, dtype=float)
    w = math.sqrt(max(0.0, 1.0 + r[0, 0] + r[1, 1] + r[2, 2])) / 2
    x = math.copysign(math.sqrt(max(0.0, 1.0 + r[0, 0] - r[1, 1] - r[2, 2])) / 2, r[2, 1] - r[1, 2])
    y = math.copysign(math.sqrt(max(0.0, 1.0 - r[0, 0] + r[1, 1] - r[2, 2])) / 2, r[0, 2] - r[2, 0])
    z = math.copysign(math.sqrt(max(0.0, 1.0 - r[0, 0] - r[1, 1] + r[2, 2])) / 2, r[1, 0] - r[0, 1])
    return np.array([w, x, y, z])


@dataclass
class Scene:
    rotation: np.ndarray        # 3x3, p_cam = R p_map + t
    translation: np.ndarray     # map units
    points: np.ndarray          # N x 3 signed 16-bit map coordinates
    image: np.ndarray           # N x 2 raw Q2.13 bearings (u, v)
    ids: np.ndarray
    inlier: np.ndarray          # False for the planted outliers

    def __len__(self):
        return len(self.points)

    def fields(self, index):
        x, y, z = (int(c) for c in self.points[index])
        u, v = (int(c) for c in self.image[index])
        return {"x": x, "y": y, "z": z, "u": u, "v": v}

    def record(self, index):
        """96-bit correspondence record {id, v, u, z, y, x}."""
        parts = list(self.points[index]) + list(self.image[index]) + [self.ids[index]]
        word = 0
        for position, value in enumerate(parts):
            word |= (int(value) & 0xFFFF) << (16 * position)
        return word

    def camera(self, index):
        return self.rotation @ self.points[index].astype(float) + self.translation

    def image_error(self, rotation, translation, indices=None):
        """Largest per-axis error of the normalized image, per record."""
        indices = range(len(self)) if indices is None else indices
        errors = []
        for index in indices:
            p = np.asarray(rotation) @ self.points[index].astype(float) + np.asarray(translation)
            if p[2] <= 0:
                errors.append(math.inf)
                continue
            measured = self.image[index] / IMAGE_SCALE
            errors.append(float(np.max(np.abs(p[:2] / p[2] - measured))))
        return np.array(errors)


def quantize_image(projection):
    raw = np.rint(np.asarray(projection) * IMAGE_SCALE)
    return np.clip(raw, S16_MIN, S16_MAX).astype(np.int64)


def make_scene(seed, count=64, outlier_share=0.0, noise=0.0, rotation=None,
               centre=None, depth=(2000.0, 20000.0), field_of_view=0.6):
    """Points seen by one camera; noise is the bearing sigma, normalized units."""
    rng = np.random.default_rng(seed)
    rotation = random_rotation(rng) if rotation is None else np.asarray(rotation, float)
    if centre is None:
        centre = rng.uniform(-8000.0, 8000.0, size=3)
    translation = -rotation @ np.asarray(centre, dtype=float)

    points = []
    while len(points) < count:
        u, v = rng.uniform(-field_of_view, field_of_view, size=2)
        z = rng.uniform(*depth)
        camera = np.array([u * z, v * z, z])
        mapped = np.rint(rotation.T @ (camera - translation))
        if np.all(mapped >= S16_MIN) and np.all(mapped <= S16_MAX):
            points.append(mapped)
    points = np.array(points, dtype=np.int64)

    image = []
    for p in points:
        c = rotation @ p + translation
        image.append(c[:2] / c[2] + rng.normal(scale=noise, size=2))
    image = quantize_image(image)

    inlier = np.ones(count, dtype=bool)
    outliers = rng.permutation(count)[: int(round(outlier_share * count))]
    for index in outliers:
        image[index] = quantize_image(rng.uniform(-field_of_view, field_of_view, size=2))
        inlier[index] = False

    ids = np.arange(count, dtype=np.int64) & 0xFFFF
    return Scene(rotation, translation, points, image, ids, inlier)


def scene_from_points(rotation, translation, points, noise=0.0, seed=0):
    """Exact scene of given map points (bearings quantized to Q2.13)."""
    rng = np.random.default_rng(seed)
    rotation = np.asarray(rotation, dtype=float)
    translation = np.asarray(translation, dtype=float)
    points = np.asarray(points, dtype=np.int64)
    image = []
    for p in points:
        c = rotation @ p + translation
        if c[2] > 0:
            image.append(c[:2] / c[2] + rng.normal(scale=noise, size=2))
        else:
            image.append(np.zeros(2))
    count = len(points)
    return Scene(rotation, translation, points, quantize_image(image),
                 np.arange(count, dtype=np.int64), np.ones(count, dtype=bool))


def collinear_scene(seed, count=8):
    """Points on one map line, all seen by the camera."""
    rng = np.random.default_rng(seed)
    rotation = rotation_about(rng.normal(size=3), rng.uniform(-10.0, 10.0))
    start = np.array([-3000, -2000, 9000]) + rng.integers(-500, 500, size=3)
    step = np.array([700, 450, 300]) + rng.integers(-50, 50, size=3)
    points = [start + step * k for k in rng.permutation(count)]
    return scene_from_points(rotation, np.zeros(3), points)


def repeated_scene(seed):
    """Four records whose first two map points are equal."""
    base = make_scene(seed, count=4)
    points = base.points.copy()
    points[1] = points[0]
    return scene_from_points(base.rotation, base.translation, points)
