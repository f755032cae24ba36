# ------------------------------------------------------------------
# gen_cases.py
# Testbench problems and expected outputs
# ------------------------------------------------------------------
"""Writes tests/cases/NAME.hex for the top-level testbench.

Each file is read with $readmemh into 128-bit words:

    word 0        [127:112] 0xCA5E, [111:104] NUM_HYP, [79:64] N, [15:0] beats
    word 1        [31:0] THRESH, [63:32] ZMIN, [95:64] SEED
    word 2        [15:0] status with problem number 0, [31:16] inlier count,
                  [47:32] list total, [63:48] listed, [64] list written
    words 4..7    the four pose beats, problem number 0
    words 8..263  inlier list entries, zero beyond the listed count
    words 264..   the beats, {corr_last, corr_data[79:0]}

Every expected value comes from model/ransac.py. Each case is also checked
for the property it was made to show, so that a change of a unit model
that removes the property stops the generator.
"""

import argparse
import math
import random
import sys
from pathlib import Path

import numpy as np

from model import load, rank, ransac, sampler, scenes
from model.solver.builder import to_float
from model.solver.programs import Z_MIN

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

MAGIC = 0xCA5E
LIST_WORD = 8
BEAT_WORD = 264
CASE_WORDS = 1536

NOISE = 2.0e-4


# ------------------------------------------------------------------
# Records of the scenes
# ------------------------------------------------------------------
def scene_records(scene):
    return [scene.record(index) for index in range(len(scene))]


def sent_pose(result):
    """Rotation matrix and translation of the pose beats."""
    values = {name: to_float(result.pose[name]) for name in ransac.POSE_FIELDS}
    w, x, y, z = (values[name] for name in ("qw", "qx", "qy", "qz"))
    rotation = np.array([
        [1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)]])
    return rotation, np.array([values["tx"], values["ty"], values["tz"]])


def pose_error(result, scene):
    """Rotation angle in radians and translation distance against the scene."""
    rotation, translation = sent_pose(result)
    turn = rotation @ scene.rotation.T
    angle = math.acos(max(-1.0, min(1.0, (np.trace(turn) - 1.0) / 2.0)))
    return angle, float(np.linalg.norm(translation - scene.translation))


def record_behind(scene, rng, ident):
    """A record whose map point lies behind the scene's camera."""
    while True:
        camera = np.array([rng.uniform(-3000, 3000), rng.uniform(-3000, 3000), -rng.uniform(2000, 9000)])
        point = [int(value) for value in np.rint(scene.rotation.T @ (camera - scene.translation))]
        if all(abs(value) <= 32767 for value in point):
            u, v = (int(value) for value in rng.integers(-3000, 3000, size=2))
            return load.pack_record(*point, u, v, ident)


def corner_rotation():
    """Camera at the (-, -, -) corner looking at the centre of the range."""
    axis = np.ones(3) / math.sqrt(3.0)
    side = np.cross([0.0, 0.0, 1.0], axis)
    side /= np.linalg.norm(side)
    return np.array([side, np.cross(axis, side), axis])


# ------------------------------------------------------------------
# Case table
# ------------------------------------------------------------------
class Case:
    def __init__(self, name, records, beats=None, thresh=ransac.THRESH_RESET, zmin=ransac.ZMIN_RESET,
                 seed=ransac.SEED_RESET, scene=None, accuracy=None, expect=None):
        self.name = name
        self.records = records
        self.beats = beats
        self.thresh = thresh
        self.zmin = zmin
        self.seed = seed
        self.scene = scene
        self.accuracy = accuracy
        self.expect = expect


def accurate(case, result, angle_limit=0.01, distance_share=0.02):
    angle, distance = pose_error(result, case.scene)
    depths = [case.scene.camera(index)[2] for index in range(len(case.scene))]
    limit = distance_share * (np.linalg.norm(case.scene.translation) + float(np.median(depths)))
    assert result.status & ransac.ST_REFINED, f"{case.name}: status {result.status:#06x}"
    assert angle < angle_limit and distance < limit, f"{case.name}: error {angle:.4f} rad, {distance:.1f}"


def solved_scene(name, seed, count, outliers=0.25, **options):
    scene = scenes.make_scene(seed, count=count, outlier_share=outliers, noise=NOISE, **options)
    return Case(name, scene_records(scene), scene=scene, accuracy=accurate)


def workload_cases():
    return [solved_scene(f"workload_{index}", 100 + index, 1024, outliers=0.3) for index in range(4)]


def small_cases():
    cases = [solved_scene(f"small_{count}", 200 + count, count) for count in (8, 16, 32, 64)]
    config = solved_scene("config", 232, 32)
    config.thresh, config.zmin, config.seed = 0x0050, 0x00400, 0x00C0FFEE
    return cases + [config]


def format_cases():
    generator = random.Random(5)
    scene = scenes.make_scene(300, count=5, noise=NOISE)
    records = scene_records(scene)
    cases = []
    for beats in range(1, 7):
        count = load.records_in(beats)
        cases.append(Case(f"formats_last_{beats}", records[:count], beats=beats))

    def sized(name, count):
        big = scenes.make_scene(301 + count, count=count, outlier_share=0.3, noise=NOISE)
        case = Case(name, scene_records(big), scene=big, accuracy=accurate)
        return case

    cases.append(sized("formats_1023", 1023))
    cases.append(sized("formats_1025", 1025))
    for case in cases:
        case.padding = generator.getrandbits(80)

    def too_few(case, result):
        assert result.status == ransac.ST_TOO_FEW and result.beats[:3] == [0, 0, 0], case.name

    for case in cases[:4]:
        case.expect = too_few
    return cases


def geometry_cases():
    turned_z = scenes.rotation_about([0, 0, 1], 45.0)
    translation = scenes.make_scene(400, count=48, outlier_share=0.2, noise=NOISE, rotation=turned_z,
                                    centre=(30000.0, 30000.0, 0.0), depth=(1500.0, 2500.0),
                                    field_of_view=0.3)
    turned_y = scenes.rotation_about([0, 1, 0], -45.0)
    depth = scenes.make_scene(401, count=48, outlier_share=0.2, noise=NOISE, rotation=turned_y,
                              centre=(0.0, 0.0, 0.0), depth=(36000.0, 44000.0), field_of_view=0.1)
    corners = scenes.make_scene(402, count=48, outlier_share=0.2, noise=NOISE, rotation=corner_rotation(),
                                centre=(-31000.0, -31000.0, -31000.0), depth=(2000.0, 20000.0))

    def wide_translation(case, result):
        accurate(case, result)
        assert max(abs(value) for value in case.scene.translation) > 32767, case.name

    def deep_points(case, result):
        accurate(case, result)
        depths = [case.scene.camera(index)[2] for index in range(len(case.scene))]
        assert max(depths) > 32767, case.name

    return [
        Case("geometry_translation", scene_records(translation), scene=translation, expect=wide_translation),
        Case("geometry_depth", scene_records(depth), scene=depth, expect=deep_points),
        Case("geometry_corners", scene_records(corners), scene=corners, expect=wide_translation),
    ]


def ranking_cases():
    exact = scenes.make_scene(500, count=32, noise=0.0)

    def ties(case, result):
        final = [rank.key_fields(key, ransac.NUM_HYP.bit_length() - 1) for key in result.history[-1]]
        assert final[0]["hyp"] == result.winner
        assert final[0]["count"] == final[1]["count"] and final[0]["hyp"] < final[1]["hyp"], case.name
        accurate(case, result)

    rng = np.random.default_rng(501)
    mixed = scenes.make_scene(501, count=40, noise=NOISE)
    records = scene_records(mixed) + [record_behind(mixed, rng, 0x8000 + k) for k in range(24)]
    order = rng.permutation(len(records))
    records = [records[index] for index in order]

    def invalid_lose(case, result):
        valid = [bool(word >> 255) for word in result.hypotheses]
        assert result.winner_valid and not all(valid), case.name
        assert any(not flag for flag in valid[:result.winner]), case.name

    cases = [
        Case("ranking_ties", scene_records(exact), scene=exact, expect=ties),
        Case("ranking_invalid", records, expect=invalid_lose),
    ]

    # A lone sound hypothesis wins from the middle of each half of the batch.
    # Its first-round count alone keeps it, so a count that lands on another
    # position changes the winner; position 10 also holds a survivor in the
    # second round.
    lone = scenes.make_scene(510, count=32, outlier_share=0.5, noise=NOISE)
    for winner in (10, 24):
        seed = lone_winner_seed(lone, winner)
        cases.append(Case(f"ranking_winner_{winner}", scene_records(lone), seed=seed, scene=lone,
                          expect=kept_by_own_count))
    return cases


def sound_hypotheses(scene, seed):
    """Hypotheses whose three P3P samples are all scene inliers."""
    quads = sampler.quads(seed, len(scene), ransac.NUM_HYP)
    return [hyp for hyp, quad in enumerate(quads) if all(scene.inlier[index] for index in quad[:3])]


def own_count_needed(result):
    """The winner would be cut in round one with the last hypothesis's count."""
    bits = ransac.NUM_HYP.bit_length() - 1
    alive = 1 << (bits + 9)
    first = result.history[0]
    counts = {rank.key_fields(key, bits)["hyp"]: rank.key_fields(key, bits) for key in first}
    moved = rank.make_key(1, counts[result.winner]["valid"], counts[ransac.NUM_HYP - 1]["count"],
                          result.winner, bits)
    return moved < (first[ransac.NUM_HYP // 2] | alive)


def lone_winner_seed(scene, winner):
    """First SEED whose only sound hypothesis is the given one, and wins."""
    records = scene_records(scene)
    for seed in range(1, 4000):
        if sound_hypotheses(scene, seed) != [winner]:
            continue
        trial = ransac.solve_records(records, seed=seed)
        if trial.winner == winner and trial.status == ransac.ST_REFINED and own_count_needed(trial):
            return seed
    raise SystemExit(f"no SEED gives a lone winner at hypothesis {winner}")


def kept_by_own_count(case, result):
    assert case.name == f"ranking_winner_{result.winner}", case.name
    assert sound_hypotheses(case.scene, case.seed) == [result.winner], case.name
    assert own_count_needed(result), case.name
    accurate(case, result)


def degenerate_cases():
    collinear = scenes.collinear_scene(600, count=16)
    base = scenes.make_scene(601, count=2, noise=0.0)
    doubled = [base.record(index % 2) for index in range(8)]

    def no_hypothesis(case, result):
        assert result.status == ransac.ST_NO_HYPOTHESIS and result.beats[:3] == [0, 0, 0], case.name

    cases = [
        Case("degenerate_collinear", scene_records(collinear), expect=no_hypothesis),
        Case("degenerate_duplicate", doubled, expect=no_hypothesis),
    ]

    # a winner with two inliers: a tight threshold leaves only its own samples
    def two_inliers(case, result):
        assert result.total == 2 and result.status & ransac.ST_REFINE_STOPPED, case.name

    for seed in range(700, 800):
        scene = scenes.make_scene(seed, count=16, outlier_share=0.5, noise=1.0e-3)
        trial = ransac.solve_records(scene_records(scene), thresh=0x0002)
        if trial.total == 2:
            cases.append(Case("degenerate_two", scene_records(scene), thresh=0x0002, expect=two_inliers))
            break
    else:
        raise SystemExit("no scene gives a winner with two inliers")

    # a map point at the camera centre
    centre = (1200.0, -2100.0, 700.0)
    scene = scenes.make_scene(602, count=24, outlier_share=0.2, noise=NOISE, centre=centre)
    records = scene_records(scene)
    records[5] = load.pack_record(1200, -2100, 700, 0, 0, 0x0505)
    cases.append(Case("degenerate_centre", records, scene=scene, accuracy=accurate))
    return cases


# ------------------------------------------------------------------
# P3P samples
# ------------------------------------------------------------------
# Records (x, y, z, u, v) in stream order. With SEED 0x1ACE2023 and N = 4,
# hypothesis 0 draws records 0, 1, 3 and 2 as s0 to s3. ZMIN 0x3FFFF lies
# above every camera-frame depth, so no record is an inlier, hypothesis 0
# wins whenever it is valid, and its pose is sent as the solver wrote it.
P3P_ZMIN = 0x3FFFF

# samples exact on their pose (rotation, translation)
P3P_EXACT = (
    (((603, 2120, -5589, 192, 6176), (-5913, -4792, -5499, 2880, -7744),
      (-6642, -3512, -5131, 2552, -5820), (-5789, -3768, -5251, 2368, -2752)),
     ((0, 0, 1), (1, 0, 0), (0, 1, 0)), (5769, 5187, 5560)),
    (((4642, 1790, 6790, 5296, -1996), (1698, 4663, 5306, -1600, 3456),
      (4642, 2528, 7280, 3820, -2976), (2594, 4272, 5920, 664, -512)),
     ((0, -1, 0), (0, 0, -1), (1, 0, 0)), (4438, 5792, -546)),
)

# three collinear points at depth 4,096 on R = I, and the camera centre
P3P_CENTRE = ((3430, 262, 4033, 2656, 2340), (3615, -579, 4033, 3026, 658),
              (3800, -1420, 4033, 3396, -1024), (2102, -908, -63, 0, 0))

# no sample of these four has a root with positive depths
P3P_NO_ROOT = ((-4258, -148, 1164, -6571, 182), (-4521, 7030, 6990, -2317, -8457),
               (-6867, -3590, -1260, 5604, -839), (-7010, -7237, -5113, 239, 3084))


# A noise-free scene with its camera centre at (4423, 2031, 508), bearings
# rounded to Q2.13. A line of the degenerate conic of s0 to s2 has a small
# first component here, yet the root is well conditioned.
P3P_SMALL_COMPONENT = ((3836, 14397, 1697, 1294, -4005), (-1705, 11738, -4705, -423, 2055),
                       (-3739, 12208, -10522, 240, 4771), (-518, 11153, 3005, -2888, -3242))
P3P_SMALL_COMPONENT_POSE = ((0.5584, 0.7851, -0.0437, -0.2643), (-4013, 2799, -87))

# stream positions of s0 to s3 among 32 records, drawn by hypothesis 0 alone
P3P_SMALL_COMPONENT_INDICES = (3, 14, 29, 17)
P3P_SMALL_COMPONENT_COUNT = 32

# Samples exact on their pose whose depths spread widely, each with a second
# real root of s0 to s2 that misses s3. In stream order, as P3P_EXACT.
P3P_FAR_ROOT = (
    ((3128, -7050, 8810, 12943, 6939), (-4040, -559, -6025, -15136, 3584),
     (-4808, -326, -4442, -9888, 6880), (-4040, -387, -5331, -9584, 2208)),
    ((0, 0, 1), (0, -1, 0), (1, 0, 0)), (4133, -111, 5064))
P3P_CUBIC_START = (
    ((1850, -2145, -1843, 4992, -7424), (14480, -10273, -12963, -11081, -12688),
     (2001, -6177, -7598, -11432, -418), (-3478, -6177, 3478, 10720, 10540)),
    ((0, 0, 1), (-1, 0, 0), (0, -1, 0)), (1882, 1792, -2081))

# s0 to s3, placed at P3P_SMALL_COMPONENT_INDICES among 32 records
P3P_CLOSE_ROOTS = (
    ((12042, 16960, 3081, -16316, 10255), (3591, 329, -3063, 1260, 7216),
     (5103, 1508, -3063, -3456, 13264), (5579, 3771, -3063, -12508, 15168)),
    ((0, -1, 0), (1, 0, 0), (0, 0, 1)), (644, -1787, 5111))


def p3p_records(samples):
    return [load.pack_record(*fields, index) for index, fields in enumerate(samples)]


def small_component_records(sample=P3P_SMALL_COMPONENT):
    records = []
    filler = 0
    for index in range(P3P_SMALL_COMPONENT_COUNT):
        if index in P3P_SMALL_COMPONENT_INDICES:
            fields = sample[P3P_SMALL_COMPONENT_INDICES.index(index)]
        else:
            fields = (-20000 + 1301 * filler, 15000 - 977 * filler, -25000 + 1733 * filler,
                      4000 - 311 * filler, -3000 + 211 * filler)
            filler += 1
        records.append(load.pack_record(*fields, index))
    return records


def exact_pose(rotation, translation):
    """The pose within one step of the record, rotation Q2.14 and translation integer."""
    def check(case, result):
        assert result.winner == 0 and result.total == 0, f"{case.name}: winner {result.winner}"
        assert result.status == ransac.ST_REFINE_STOPPED, f"{case.name}: status {result.status:#06x}"
        sent_rotation, sent_translation = sent_pose(result)
        rotation_error = np.abs(sent_rotation - np.array(rotation)).max()
        assert rotation_error <= 2.0 ** -14, \
            f"{case.name}: rotation {rotation_error * 2 ** 14:.1f} LSB from the exact pose"
        assert np.abs(sent_translation - np.array(translation)).max() < 1.0, \
            f"{case.name}: t {sent_translation.tolist()} against {list(translation)}"
    return check


def p3p_cases():
    # the only hypothesis that draws three records of the sample, and the exact pose
    def close_roots_kept(case, result):
        indices = P3P_SMALL_COMPONENT_INDICES
        assert result.quads[0] == list(indices), f"{case.name}: hypothesis 0 draws {result.quads[0]}"
        assert all(len(set(quad) & set(indices)) < 3 for quad in result.quads[1:]), case.name
        assert result.hypotheses[0] >> 255, f"{case.name}: hypothesis 0 is invalid"
        exact_pose(*P3P_CLOSE_ROOTS[1:])(case, result)

    # Every sample point in front, and s0 to s2 on their bearings within
    # the rounding of the hypothesis record.
    def centre_kept_out(case, result):
        if result.status == ransac.ST_NO_HYPOTHESIS:
            assert result.beats[:3] == [0, 0, 0], case.name
            return
        assert result.status == ransac.ST_REFINE_STOPPED, f"{case.name}: status {result.status:#06x}"
        sent_rotation, sent_translation = sent_pose(result)
        for slot, index in enumerate(result.quads[result.winner]):
            point = np.array(P3P_CENTRE[index][:3], dtype=float)
            bearing = np.array(P3P_CENTRE[index][3:]) / scenes.IMAGE_SCALE
            camera = sent_rotation @ point + sent_translation
            assert camera[2] > Z_MIN, f"{case.name}: record {index} at depth {camera[2]:.3f}"
            if slot < 3:
                fit = np.abs(camera[:2] / camera[2] - bearing).max()
                assert fit <= (2.0 ** -14 * np.linalg.norm(point) + 1.0) / camera[2], case.name

    def no_root(case, result):
        assert result.status == ransac.ST_NO_HYPOTHESIS and result.beats[:3] == [0, 0, 0], case.name
        assert not any(word >> 255 for word in result.hypotheses), case.name

    # The quaternion is given to four decimals, so it is held to 1e-4, and
    # the sent pose must put every sample on its bearing within one Q2.13 LSB.
    def small_component_kept(case, result):
        indices = P3P_SMALL_COMPONENT_INDICES
        assert result.quads[0] == list(indices), f"{case.name}: hypothesis 0 draws {result.quads[0]}"
        assert all(len(set(quad) & set(indices)) < 3 for quad in result.quads[1:]), case.name
        assert result.winner == 0 and result.total == 0, f"{case.name}: winner {result.winner}"
        assert result.status == ransac.ST_REFINE_STOPPED, f"{case.name}: status {result.status:#06x}"

        quaternion, translation = P3P_SMALL_COMPONENT_POSE
        sent = np.array([to_float(result.pose[name]) for name in ("qw", "qx", "qy", "qz")])
        assert np.abs(sent - np.array(quaternion)).max() <= 1e-4, f"{case.name}: q {sent}"
        sent_rotation, sent_translation = sent_pose(result)
        assert np.abs(sent_translation - np.array(translation)).max() <= 1.0, \
            f"{case.name}: t {sent_translation}"
        for fields in P3P_SMALL_COMPONENT:
            camera = sent_rotation @ np.array(fields[:3], dtype=float) + sent_translation
            fit = np.abs(camera[:2] / camera[2] * scenes.IMAGE_SCALE - np.array(fields[3:])).max()
            assert fit <= 1.0, f"{case.name}: {fields} off its bearing by {fit:.2f} LSB"

    samples, rotation, translation = P3P_EXACT[0]
    return [
        Case("p3p_imprecise", p3p_records(samples), zmin=P3P_ZMIN, expect=exact_pose(rotation, translation)),
        Case("p3p_centre", p3p_records(P3P_CENTRE), zmin=P3P_ZMIN, expect=centre_kept_out),
        Case("p3p_no_root", p3p_records(P3P_NO_ROOT), zmin=P3P_ZMIN, expect=no_root),
        Case("p3p_small_component", small_component_records(), zmin=P3P_ZMIN, expect=small_component_kept),
        Case("p3p_far_root", p3p_records(P3P_FAR_ROOT[0]), zmin=P3P_ZMIN, expect=exact_pose(*P3P_FAR_ROOT[1:])),
        Case("p3p_cubic_start", p3p_records(P3P_CUBIC_START[0]), zmin=P3P_ZMIN,
             expect=exact_pose(*P3P_CUBIC_START[1:])),
        Case("p3p_close_roots", small_component_records(P3P_CLOSE_ROOTS[0]), zmin=P3P_ZMIN,
             expect=close_roots_kept),
    ]


GROUPS = {
    "workload": workload_cases,
    "small": small_cases,
    "formats": format_cases,
    "geometry": geometry_cases,
    "ranking": ranking_cases,
    "degenerate": degenerate_cases,
    "p3p": p3p_cases,
}


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------
def finite_pose(result):
    for name in ransac.POSE_FIELDS:
        if (result.pose[name] >> 23) & 0xFF == 0xFF:
            return False
    return True


def case_words(case, result, beats):
    words = [0] * (BEAT_WORD + len(beats))
    words[0] = (MAGIC << 112) | (ransac.NUM_HYP << 104) | (result.count << 64) | len(beats)
    words[1] = case.thresh | (case.zmin << 32) | (case.seed << 64)
    words[2] = (result.status | (min(result.inliers, 0xFFFF) << 16) | (result.total << 32)
                | (result.listed << 48) | (int(result.list_written) << 64))
    for index, beat in enumerate(result.beats):
        words[4 + index] = beat
    for index, entry in enumerate(result.entries):
        words[LIST_WORD + index] = entry
    for index, beat in enumerate(beats):
        words[BEAT_WORD + index] = beat | (int(index == len(beats) - 1) << 80)
    assert len(words) <= CASE_WORDS
    return words


def write_case(case):
    beats = load.records_to_beats(case.records, beats=case.beats, padding=getattr(case, "padding", 0))
    result = ransac.solve(beats, thresh=case.thresh, zmin=case.zmin, seed=case.seed)
    assert finite_pose(result), f"{case.name}: pose not finite"
    assert result.status & 0xFF00 == 0
    if case.accuracy:
        case.accuracy(case, result)
    if case.expect:
        case.expect(case, result)
    lines = [
        "// ------------------------------------------------------------------",
        f"// {case.name}.hex",
        "// Test problem and expected pose, from model/gen_cases.py",
        "// ------------------------------------------------------------------",
    ]
    lines += [f"{value:032x}" for value in case_words(case, result, beats)]
    (CASES / f"{case.name}.hex").write_text("\n".join(lines) + "\n")
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("groups", nargs="*", help=f"some of {', '.join(GROUPS)}; default all")
    arguments = parser.parse_args()
    unknown = set(arguments.groups) - set(GROUPS)
    if unknown:
        parser.error(f"unknown groups {sorted(unknown)}")
    CASES.mkdir(parents=True, exist_ok=True)
    for group in arguments.groups or GROUPS:
        for case in GROUPS[group]():
            result = write_case(case)
            print(f"{case.name:24s} N {result.count:5d}  status {result.status:04x}  winner {result.winner:3d}  "
                  f"inliers {result.total:4d}  listed {result.listed:3d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
