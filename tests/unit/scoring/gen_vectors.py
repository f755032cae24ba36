# ------------------------------------------------------------------
# gen_vectors.py
# Scoring testbench vectors from the reference models
# ------------------------------------------------------------------
"""Writes $readmemh vectors for the three scoring testbenches.

    python3 tests/unit/scoring/gen_vectors.py OUT_DIR [--seed N] [--num-hyp 32|64|128]
"""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import inlier as inlier_model  # noqa: E402
from model import rank  # noqa: E402
from model import score  # noqa: E402

NUM_HYP = 64
HYP_BITS = 6
RECORDS = 1024
Q14 = 1 << 14
Q13 = 1 << 13


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------
def quaternion_rotation(qw, qx, qy, qz):
    norm = math.sqrt(qw * qw + qx * qx + qy * qy + qz * qz)
    qw, qx, qy, qz = qw / norm, qx / norm, qy / norm, qz / norm
    return [
        [1 - 2 * (qy * qy + qz * qz), 2 * (qx * qy - qw * qz), 2 * (qx * qz + qw * qy)],
        [2 * (qx * qy + qw * qz), 1 - 2 * (qx * qx + qz * qz), 2 * (qy * qz - qw * qx)],
        [2 * (qx * qz - qw * qy), 2 * (qy * qz + qw * qx), 1 - 2 * (qx * qx + qy * qy)],
    ]


def axis_rotation(axis, degrees):
    c = math.cos(math.radians(degrees))
    s = math.sin(math.radians(degrees))
    if axis == "z":
        return [[c, -s, 0], [s, c, 0], [0, 0, 1]]
    if axis == "y":
        return [[c, 0, s], [0, 1, 0], [-s, 0, c]]
    return [[1, 0, 0], [0, c, -s], [0, s, c]]


def fixed_rotation(rot):
    return [[score.saturate(round(rot[i][j] * Q14), score.S16_MIN, score.S16_MAX) for j in range(3)] for i in range(3)]


def pose_from_centre(rot, centre):
    """Fixed-point pose with camera centre `centre` (map units)."""
    trans = [-sum(rot[i][j] * centre[j] for j in range(3)) for i in range(3)]
    return {
        "rot": fixed_rotation(rot),
        "trans": [score.saturate(round(t), score.S18_MIN, score.S18_MAX) for t in trans],
        "float_rot": rot,
        "float_trans": trans,
    }


def random_pose(rng, spread=20000):
    rot = quaternion_rotation(*(rng.gauss(0, 1) for _ in range(4)))
    centre = [rng.randint(-spread, spread) for _ in range(3)]
    return pose_from_centre(rot, centre)


def s16(value):
    return score.saturate(int(round(value)), score.S16_MIN, score.S16_MAX)


def record(x, y, z, u, v, ident):
    return {"x": s16(x), "y": s16(y), "z": s16(z), "u": s16(u), "v": s16(v), "id": ident & 0xFFFF}


def observed_record(rng, pose, ident, noise, depth=(500, 20000)):
    """A map point in front of the camera and its bearing with noise (Q2.13 LSB)."""
    rot = pose["float_rot"]
    trans = pose["float_trans"]
    for _ in range(1000):
        camera = [rng.uniform(-1.2, 1.2), rng.uniform(-1.2, 1.2), 1.0]
        depth_value = rng.uniform(*depth)
        camera = [c * depth_value for c in camera]
        point = [sum(rot[j][i] * (camera[j] - trans[j]) for j in range(3)) for i in range(3)]
        if all(score.S16_MIN <= p <= score.S16_MAX for p in point):
            break
    point = [s16(p) for p in point]
    cam = [sum(rot[i][j] * point[j] for j in range(3)) + trans[i] for i in range(3)]
    u = cam[0] / cam[2] * Q13 + rng.gauss(0, noise)
    v = cam[1] / cam[2] * Q13 + rng.gauss(0, noise)
    return record(point[0], point[1], point[2], u, v, ident)


def random_record(rng, ident):
    return record(*(rng.randint(score.S16_MIN, score.S16_MAX) for _ in range(5)), ident)


# ------------------------------------------------------------------
# Directed records
# ------------------------------------------------------------------
IDENTITY = [[Q14, 0, 0], [0, Q14, 0], [0, 0, Q14]]


def fixed_pose(rot, trans):
    return {"rot": rot, "trans": trans}


def threshold_edge(rng, thresh, offset):
    """Identity pose record with |x*2^13 - u*z| = ((thresh*z) >> 3) + offset."""
    for _ in range(10000):
        z = rng.randint(1000, 32767)
        bound = (thresh * z) >> 3
        target = (bound + offset) * rng.choice((-1, 1))
        u0 = rng.randint(-20000, 20000)
        for u in range(u0, u0 + Q13):
            if (target + u * z) % Q13 == 0:
                x = (target + u * z) // Q13
                if score.S16_MIN <= x <= score.S16_MAX:
                    return x, z, u
                break
    raise RuntimeError("no threshold edge record")


def bound_edge(rng, thresh, depth, shift, offset, sign):
    """Point x and u with (x + shift)*2^13 - u*depth = sign*(((thresh*depth) >> 3) + offset)."""
    target = sign * (((thresh * depth) >> 3) + offset)
    found = []
    for u in range(score.S16_MIN, score.S16_MAX + 1):
        if (target + u * depth) % Q13 == 0:
            x = (target + u * depth) // Q13 - shift
            if score.S16_MIN <= x <= score.S16_MAX:
                found.append((x, u))
    return rng.choice(found) if found else None


def saturated_edges(rng):
    """Records on the bound with z' saturated, x' at the ends and u at the ends."""
    cases = []

    # z' saturates high with the largest bound; the x translation takes x'
    # down to the saturation end of its range
    for trans in ([0, 0, 131071], [-98304, 0, 131071]):
        pose = fixed_pose(IDENTITY, trans)
        for thr in (0xFFFF, 0x0000, 0x8001):
            records = []
            expect = []
            for offset in (0, 1, -1, 0, 1):
                for sign in (1, -1):
                    if ((thr * score.S18_MAX) >> 3) + offset < 0:
                        continue
                    found = bound_edge(rng, thr, score.S18_MAX, trans[0], offset, sign)
                    if found is None:
                        continue
                    x, u = found
                    records.append(record(x, 0, 32767, u, 0, 40 + len(records)))
                    expect.append(offset <= 0)
            cases.append((pose, records, thr, 16, expect))

    # x' and y' saturated at both ends, u and v at and near both ends
    pose = fixed_pose(IDENTITY, [-131072, 131071, 131071])
    pairs = ((-8192, 8192), (-8224, 8192), (-8225, 8192), (-8160, 8192), (-8161, 8192),
             (-8192, 8224), (-8192, 8225), (score.S16_MIN, score.S16_MAX), (0, 0))
    records = [record(-1, 1, 1, u, v, 60 + k) for k, (u, v) in enumerate(pairs)]
    cases.append((pose, records, 0x0100, 16, [True, True, False, False, True, True, False, False, False]))

    # the slopes 8u +- THRESH at their extremes, on the bound of the y axis
    pose = fixed_pose(IDENTITY, [0, 0, 0])
    records = []
    expect = []
    for u in (score.S16_MAX, score.S16_MIN, score.S16_MIN + 1):
        for offset in (0, 1, -1):
            for sign in (1, -1):
                for z in range(1, 32768):
                    target = sign * (((0xFFFF * z) >> 3) + offset)
                    if (target + u * z) % Q13 == 0 and score.S16_MIN <= (target + u * z) // Q13 <= score.S16_MAX:
                        records.append(record(0, (target + u * z) // Q13, z, 0, u, 70 + len(records)))
                        expect.append(offset <= 0)
                        break
    cases.append((pose, records, 0xFFFF, 1, expect))
    return cases


def directed_cases(rng):
    """(pose, records, thresh, zmin, expected inlier bits or None)."""
    cases = []
    thresh = 0x0029

    # threshold boundary, on both axes
    for thr in (0x0029, 0x0001, 0x1234, 0xFFFF):
        records = []
        expect = []
        for offset in (0, 1, 0, 1, -1):
            x, z, u = threshold_edge(rng, thr, offset)
            if rng.random() < 0.5:
                records.append(record(x, 0, z, u, 0, len(records)))
            else:
                records.append(record(0, x, z, 0, u, len(records)))
            expect.append(offset <= 0)
        cases.append((fixed_pose(IDENTITY, [0, 0, 0]), records, thr, 16, expect))

    # depth boundary, zmin = 0 reads as 1; the translation carries the depth
    # beyond the 16-bit point range
    for zmin in (0, 1, 16, 1000, 32767, 65536, 131071, 131072, (1 << 18) - 1):
        floor = max(zmin, 1)
        for depth in (floor - 1, floor, floor + 1, 0, -1, -32768):
            tz = 0 if depth <= 32767 else 131071 if depth > 131071 else 98304
            z = score.saturate(depth - tz, score.S16_MIN, score.S16_MAX)
            reached = score.saturate(z + tz, score.S18_MIN, score.S18_MAX)
            pose = fixed_pose(IDENTITY, [0, 0, tz])
            cases.append((pose, [record(0, 0, z, 0, 0, 100 + depth % 1000)], thresh, zmin, [reached >= floor]))

    # z' saturates high: inlier only with the saturated depth
    pose = fixed_pose(IDENTITY, [0, 0, 131071])
    x = 20000
    u = round(x * Q13 / 131071)
    cases.append((pose, [record(x, 0, 32767, u, 0, 1)], 0x0100, 16, [True]))
    # x' saturates low
    pose = fixed_pose(IDENTITY, [-131072, 0, 65536 - 1000])
    cases.append((pose, [record(-32768, 0, 1000, -16384, 0, 2)], 0x0040, 16, [True]))
    # y' saturates high with a large rotation sum
    rot = [[Q14, 0, 0], [0, 32767, 32767], [0, 0, Q14]]
    pose = fixed_pose(rot, [0, 131071, 60000])
    cases.append((pose, [record(0, 32767, 30000, 0, round(131071 * Q13 / 90000), 3)], 0x0100, 16, [True]))
    # most negative rotation products
    rot = [[-32768] * 3, [-32768] * 3, [-32768] * 3]
    pose = fixed_pose(rot, [131071, -131072, 131071])
    cases.append((pose, [record(-32768, -32768, -32768, 0, 0, 4), record(32767, 32767, 32767, 0, 0, 5)], 0xFFFF, 16, None))
    # rounding of R*p at exactly one half
    rot = [[1, 0, 0], [0, 1, 0], [0, 0, Q14]]
    pose = fixed_pose(rot, [0, 0, 0])
    cases.append((pose, [record(8192, -8192, 8000, 1, -1, 6), record(24576, -24576, 8000, 2, -2, 7)], 0x0001, 16, None))

    # review geometry: camera centre (30000, 30000, 0), 45 degrees about z
    pose = pose_from_centre(axis_rotation("z", 45), (30000, 30000, 0))
    assert pose["trans"][1] < -32768
    records = [record(30000 + dx, 30000 + dy, dz, 0, 0, 8 + k)
               for k, (dx, dy, dz) in enumerate(((0, 0, 1000), (0, 0, 2700), (5, -5, 20000)))]
    for rec in records:
        cam = score.camera_point(pose["rot"], pose["trans"], (rec["x"], rec["y"], rec["z"]))
        rec["u"] = s16(cam[0] * Q13 / cam[2])
        rec["v"] = s16(cam[1] * Q13 / cam[2])
    cases.append((pose, records, thresh, 16, [True] * len(records)))

    # review geometry: map point (30000, 0, 30000) rotated -45 degrees about y
    pose = pose_from_centre(axis_rotation("y", -45), (0, 0, 0))
    assert score.camera_point(pose["rot"], pose["trans"], (30000, 0, 30000))[2] > 32767
    cases.append((pose, [record(30000, 0, 30000, 0, 0, 11), record(30000, 100, 30000, 0, 19, 12)], thresh, 16, [True, True]))
    cases.extend(saturated_edges(rng))
    return cases


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------
def hex_lines(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_score(out, rng):
    """Poses, two record buffers and a command list with expected results."""
    poses = []
    records = [[], []]
    commands = []

    def add_pose(pose):
        name = repr((pose["rot"], pose["trans"]))
        for h, known in enumerate(poses):
            if repr((known["rot"], known["trans"])) == name:
                return h
        poses.append(pose)
        return len(poses) - 1

    # directed cases: one pose each, records at the start of buffer 1
    groups = []
    for pose, recs, thr, zmin, expect in directed_cases(rng):
        h = add_pose(pose)
        start = len(records[1])
        for k, rec in enumerate(recs):
            got = score.is_inlier(pose["rot"], pose["trans"], rec, thr, zmin)
            if expect is not None:
                assert got == expect[k], (pose, rec, thr, zmin)
            records[1].append(rec)
        groups.append((h, start, len(recs), thr, zmin))

    # random poses: half the records planted on one of them
    first_random = len(poses)
    while len(poses) < NUM_HYP:
        poses.append(random_pose(rng))
    # records in runs of 32 observed by one pose, so that round streams hit
    def chunk_pose(index):
        return first_random + (index // rank.ROUND_LENGTH) % (NUM_HYP - first_random)

    for buf in (0, 1):
        while len(records[buf]) < RECORDS:
            index = len(records[buf])
            if rng.random() < 0.6:
                noise = rng.choice((0.5, 2.0, 8.0))
                records[buf].append(observed_record(rng, poses[chunk_pose(index)], index, noise))
            else:
                records[buf].append(random_record(rng, index))

    # commands: flags bit 0 inlier stream, bit 1 drain first
    def command(kind, h, first, count, buf, thr, zmin, drain):
        flags = (1 if kind == "inlier" else 0) | (2 if drain else 0)
        commands.append((flags, h, first, count, buf, thr, zmin))

    for h, start, length, thr, zmin in groups:
        # a short problem ending with the directed records
        command("inlier", h, 0, start + length, 1, thr, zmin, True)
    for thr, zmin in ((0x0029, 16), (0x0400, 200), (0x0008, 0)):
        for n, buf in ((RECORDS, 0), (37, 1), (5, 0), (1000, 1)):
            drain = True
            for _ in range(12):
                first = rng.randrange(n)
                h = chunk_pose(first) if rng.random() < 0.6 else rng.randrange(NUM_HYP)
                command("round", h, first, n, buf, thr, zmin, drain)
                drain = False
        # the inlier stream follows the last round stream with the same problem
        command("inlier", rng.randrange(first_random, NUM_HYP), 0, n, buf, thr, zmin, False)

    expected = []
    for flags, h, first, count, buf, thr, zmin in commands:
        length = count if flags & 1 else rank.ROUND_LENGTH
        index = first
        pose = poses[h]
        for j in range(length):
            rec = records[buf][index]
            hit = score.is_inlier(pose["rot"], pose["trans"], rec, thr, zmin)
            last = j == length - 1
            expected.append((int(last) << 27) | (int(hit) << 26) | (index << 16) | rec["id"])
            index = (index + 1) % count

    hex_lines(out / "score_hyp.hex", [score.pack_hypothesis(p["rot"], p["trans"]) for p in poses], 64)
    hex_lines(out / "score_corr.hex",
              [score.pack_record(r["x"], r["y"], r["z"], r["u"], r["v"], r["id"]) for r in records[0] + records[1]], 24)
    hex_lines(out / "score_cmd.hex",
              [(f << 88) | (h << 80) | (first << 64) | (count << 48) | (buf << 40) | (thr << 24) | zmin
               for f, h, first, count, buf, thr, zmin in commands], 24)
    hex_lines(out / "score_expect.hex", expected, 8)
    hex_lines(out / "score_size.hex", [len(commands), len(expected)], 8)
    hits = sum((e >> 26) & 1 for e in expected)
    print(f"score: {len(commands)} commands, {len(expected)} results, {hits} inliers")


def rank_problems(rng):
    """(count, valid bits, inlier(h, index) table) for the ranking testbench."""
    problems = []

    def table(fn, count):
        return [[bool(fn(h, i)) for i in range(count)] for h in range(NUM_HYP)]

    # random counts
    for count in (1024, 37):
        rates = [rng.random() for _ in range(NUM_HYP)]
        valid = [rng.random() < 0.8 for _ in range(NUM_HYP)]
        problems.append((count, valid, table(lambda h, i: rng.random() < rates[h], count)))
    # every count tied: the lowest valid index wins
    valid = [h >= 3 for h in range(NUM_HYP)]
    problems.append((1024, valid, table(lambda h, i: i % 3 == 0, 1024)))
    # a few count levels, many ties
    levels = [rng.choice((0.2, 0.5, 0.5, 0.8)) for _ in range(NUM_HYP)]
    pattern = [rng.random() for _ in range(1024)]
    problems.append((1024, [True] * NUM_HYP, table(lambda h, i: pattern[i] < levels[h], 1024)))
    # invalid hypotheses with every record an inlier must lose
    valid = [h % 4 != 1 for h in range(NUM_HYP)]
    problems.append((1024, valid, table(lambda h, i: (not valid[h]) or rng.random() < 0.3, 1024)))
    # no valid hypothesis
    problems.append((500, [False] * NUM_HYP, table(lambda h, i: rng.random() < (h + 1) / NUM_HYP, 500)))
    # small problems, the rounds wrap at N
    for count in (4, 5, 33):
        valid = [rng.random() < 0.9 for _ in range(NUM_HYP)]
        problems.append((count, valid, table(lambda h, i: rng.random() < 0.5, count)))
    return problems


def write_rank(out, rng):
    problems = rank_problems(rng)
    tables = []
    sizes = []
    valids = []
    keys = []
    streams = []
    winners = []
    for number, (count, valid, tab) in enumerate(problems):
        result = rank.preemptive_rounds([int(v) for v in valid], count, lambda h, i: tab[h][i])
        if number == 2:
            assert result["winner"] == 3 and result["winner_valid"]
        if number == 4:
            assert result["winner_valid"] and valid[result["winner"]]
        if number == 5:
            assert not result["winner_valid"]
        sizes.append(count)
        valids.append(sum(int(v) << h for h, v in enumerate(valid)))
        for h in range(NUM_HYP):
            row = tab[h] + [False] * (RECORDS - count)
            tables.append(sum(int(b) << i for i, b in enumerate(row)))
        # expected stream order: keys of the previous round, position order
        order = [rank.make_key(1, valid[h], 0, h, HYP_BITS) for h in range(NUM_HYP)]
        for round_number, after in enumerate(result["history"]):
            first = (rank.ROUND_LENGTH * round_number) % count
            for position in range(NUM_HYP >> round_number):
                streams.append((first << 8) | rank.key_fields(order[position], HYP_BITS)["hyp"])
            order = after
            keys.extend(after)
        winners.append((int(result["winner_valid"]) << 8) | result["winner"])
    hex_lines(out / "rank_table.hex", tables, RECORDS // 4)
    hex_lines(out / "rank_valid.hex", valids, NUM_HYP // 4)
    hex_lines(out / "rank_count.hex", sizes, 4)
    hex_lines(out / "rank_keys.hex", keys, 5)
    hex_lines(out / "rank_stream.hex", streams, 5)
    hex_lines(out / "rank_winner.hex", winners, 4)
    hex_lines(out / "rank_size.hex", [len(problems)], 8)
    print(f"rank: {len(problems)} problems, winners "
          + " ".join(f"{w & 0xFF}{'' if w >> 8 else '(invalid)'}" for w in winners))


def system_problems(rng):
    """(hypotheses, records, thresh, zmin) for the rounds and inlier testbench."""
    problems = []

    def batch(true_pose, count, inlier_rate, noise, invalid_rate=0.1):
        hypotheses = []
        for h in range(NUM_HYP):
            if h == 0:
                pose = dict(true_pose)
            elif rng.random() < 0.3:
                # near the true pose, so counts compete
                rot = true_pose["float_rot"]
                delta = quaternion_rotation(1.0, *(rng.gauss(0, 0.01) for _ in range(3)))
                mixed = [[sum(delta[i][k] * rot[k][j] for k in range(3)) for j in range(3)] for i in range(3)]
                pose = {"rot": fixed_rotation(mixed), "trans": [t + rng.randint(-200, 200) for t in true_pose["trans"]]}
            else:
                pose = random_pose(rng)
            pose["valid"] = (h == 0 and invalid_rate < 1.0) or rng.random() >= invalid_rate
            hypotheses.append(pose)
        records = []
        for index in range(count):
            if rng.random() < inlier_rate:
                records.append(observed_record(rng, true_pose, rng.getrandbits(16), noise))
            else:
                records.append(random_record(rng, rng.getrandbits(16)))
        order = list(range(NUM_HYP))
        rng.shuffle(order)
        return [hypotheses[h] for h in order], records

    pose = random_pose(rng)
    problems.append(batch(pose, 1024, 0.4, 1.5) + (0x0029, 16))
    pose = random_pose(rng)
    problems.append(batch(pose, 1024, 0.8, 1.0) + (0x0029, 16))
    pose = random_pose(rng)
    problems.append(batch(pose, 37, 0.6, 1.0) + (0x0040, 16))
    pose = random_pose(rng)
    problems.append(batch(pose, 5, 0.8, 0.5) + (0x0029, 0))
    pose = random_pose(rng)
    hyps, recs = batch(pose, 300, 0.5, 1.0, invalid_rate=1.0)
    problems.append((hyps, recs, 0x0029, 16))
    pose = random_pose(rng)
    problems.append(batch(pose, 1000, 0.3, 3.0) + (0x0100, 500))
    return problems


def write_system(out, rng):
    problems = system_problems(rng)
    hyp_words = []
    corr_words = []
    settings = []
    results = []
    lists = []
    for index, (hypotheses, records, thr, zmin) in enumerate(problems):
        buf = index % 2
        outcome = rank.rounds(hypotheses, records, thr, zmin)
        winner = outcome["winner"]
        if outcome["winner_valid"]:
            passed = inlier_model.inlier_pass(hypotheses[winner], records, thr, zmin)
        else:
            passed = {"entries": [], "total": 0, "listed": 0}
        hyp_words.extend(score.pack_hypothesis(h["rot"], h["trans"], valid=h["valid"]) for h in hypotheses)
        padded = records + [{"x": 0, "y": 0, "z": 0, "u": 0, "v": 0, "id": 0}] * (RECORDS - len(records))
        corr_words.extend(score.pack_record(r["x"], r["y"], r["z"], r["u"], r["v"], r["id"]) for r in padded)
        settings.append((buf << 60) | (len(records) << 44) | (thr << 24) | zmin)
        results.append((int(outcome["winner_valid"]) << 40) | (winner << 32) | (passed["total"] << 16) | passed["listed"])
        lists.extend(passed["entries"] + [0] * (256 - len(passed["entries"])))
        print(f"system {index}: N {len(records)}, winner {winner}{'' if outcome['winner_valid'] else ' (invalid)'}, "
              f"total {passed['total']}, listed {passed['listed']}")
    hex_lines(out / "system_hyp.hex", hyp_words, 64)
    hex_lines(out / "system_corr.hex", corr_words, 24)
    hex_lines(out / "system_setting.hex", settings, 16)
    hex_lines(out / "system_result.hex", results, 12)
    hex_lines(out / "system_list.hex", lists, 8)
    hex_lines(out / "system_size.hex", [len(problems)], 8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--num-hyp", type=int, default=64, choices=(32, 64, 128))
    args = parser.parse_args()
    global NUM_HYP, HYP_BITS
    NUM_HYP = args.num_hyp
    HYP_BITS = NUM_HYP.bit_length() - 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    write_score(out, rng)
    write_rank(out, rng)
    write_system(out, rng)


if __name__ == "__main__":
    main()
