# ------------------------------------------------------------------
# common.py
# Shared runners for the solver program tests
# ------------------------------------------------------------------
import math
from functools import lru_cache

import numpy as np

from model import fp32
from model.solver import programs
from model.solver.builder import to_float

ROTATION_LSB = 1 / 16384


@lru_cache(maxsize=None)
def block(name):
    return programs.build(name)


@lru_cache(maxsize=None)
def blocks():
    return programs.build_all()


def solve(scene, indices=(0, 1, 2, 3), fields=None):
    """Run p3p on four records; returns (outputs, R, t, trace)."""
    if fields is None:
        fields = {slot: scene.fields(index) for slot, index in enumerate(indices)}
    trace = {}
    _, outputs = block("p3p").evaluate(fields, {}, trace)
    rotation = np.array([outputs[n] for n in programs.ROTATION], float).reshape(3, 3) * ROTATION_LSB
    translation = np.array([outputs[n] for n in programs.TRANSLATION], float)
    return outputs, rotation, translation, trace


def sink_values(name, trace):
    """FP32 values that reach the block outputs."""
    return [trace[srcs[0]] for opname, _, srcs, _ in block(name).ops
            if opname in ("out_fixed", "out_fp")]


def all_finite(values):
    return all(fp32.is_finite(v) for v in values)


def hypothesis_fields(rotation, translation):
    fields = {}
    for name, value in zip(programs.ROTATION, np.asarray(rotation).ravel()):
        fields[name] = int(round(value * 16384))
    for name, value in zip(programs.TRANSLATION, translation):
        fields[name] = int(round(value))
    return fields


def matrix_of(quaternion):
    w, x, y, z = quaternion
    return np.array([
        [1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)]])


def refine(scene, rotation, translation, indices=None):
    """Refinement from a pose; returns (outputs, iterations, R, t)."""
    indices = range(len(scene)) if indices is None else indices
    hypothesis = hypothesis_fields(rotation, translation)
    records = [scene.fields(i) for i in indices]
    outputs, iterations = programs.refine(blocks(), hypothesis, records)
    quaternion = np.array([to_float(outputs[n]) for n in ("qw", "qx", "qy", "qz")])
    position = np.array([to_float(outputs[n]) for n in ("tx", "ty", "tz")])
    return outputs, iterations, quaternion, position


def rms(values):
    return math.sqrt(float(np.mean(np.square(values))))
