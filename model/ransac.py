# ------------------------------------------------------------------
# ransac.py
# Top-level model: one problem's beats to its pose
# ------------------------------------------------------------------
"""Reference model of one problem, composed of the unit models.

The steps follow the problem sequencer: unpack the beats, draw NUM_HYP
quadruples, run the P3P block on each, rank the batch in preemptive rounds,
list the winner's inliers and refine it. Each step calls the unit model
that is bit-exact with its RTL, so the pose beats are the expected output
of the block for every bit.

Run as a script, the module solves one synthetic scene and prints the pose
beats, the status and the cycle estimate.
"""

import argparse
import re
from dataclasses import dataclass, field
from pathlib import Path

from model import inlier, load, rank, sampler, score
from model.solver import programs

# ------------------------------------------------------------------
# Sizes and reset values
# ------------------------------------------------------------------
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "ransac_pkg.sv"

THRESH_RESET = 0x0029
ZMIN_RESET = 0x00010
SEED_RESET = 0x1ACE2023

ST_REFINED = 1 << 0
ST_NO_HYPOTHESIS = 1 << 1
ST_TOO_FEW = 1 << 2
ST_TRUNCATED = 1 << 3
ST_REFINE_STOPPED = 1 << 4
ST_LIST_TRUNCATED = 1 << 5

POSE_FIELDS = ("qw", "qx", "qy", "qz", "tx", "ty", "tz")


def package_value(name):
    """A localparam of the shared RTL package."""
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if not match:
        raise ValueError(f"{name} not found in {PACKAGE.name}")
    return int(match.group(1))


NUM_HYP = package_value("NUM_HYP")


# ------------------------------------------------------------------
# Result of one problem
# ------------------------------------------------------------------
@dataclass
class Result:
    count: int
    truncated: bool
    status: int = 0
    inliers: int = 0
    pose: dict = field(default_factory=lambda: {name: 0 for name in POSE_FIELDS})
    beats: list = field(default_factory=list)
    hypotheses: list = field(default_factory=list)
    quads: list = field(default_factory=list)
    winner: int = -1
    winner_valid: bool = False
    history: list = field(default_factory=list)
    entries: list = field(default_factory=list)
    total: int = 0
    listed: int = 0
    list_written: bool = False
    iterations: int = 0


def pose_beats(pose, inliers, status):
    """The four 64-bit output beats."""
    return [
        pose["qw"] | (pose["qx"] << 32),
        pose["qy"] | (pose["qz"] << 32),
        pose["tx"] | (pose["ty"] << 32),
        pose["tz"] | (min(inliers, 0xFFFF) << 32) | ((status & 0xFFFF) << 48),
    ]


_BLOCKS = {}


def blocks():
    if not _BLOCKS:
        _BLOCKS.update(programs.build_all())
    return _BLOCKS


def hypothesis_fields(word):
    """Raw fixed-point fields of a hypothesis record, as the solver reads them."""
    unpacked = score.unpack_hypothesis(word)
    fields = {}
    for i in range(3):
        for j in range(3):
            fields[f"r{i}{j}"] = unpacked["rot"][i][j]
    for name, value in zip(("tx", "ty", "tz"), unpacked["trans"]):
        fields[name] = value
    return fields


# ------------------------------------------------------------------
# One problem
# ------------------------------------------------------------------
def solve(beats, thresh=THRESH_RESET, zmin=ZMIN_RESET, seed=SEED_RESET, number=0, num_hyp=NUM_HYP):
    """Solve one problem given as its 80-bit beats, corr_last on the last."""
    words, count, truncated = load.beats_to_problem(beats)
    result = Result(count=count, truncated=truncated)
    flags = ST_TRUNCATED if truncated else 0

    # too few records
    if count < 4:
        result.status = flags | ST_TOO_FEW | ((number & 0xFF) << 8)
        result.beats = pose_beats(result.pose, 0, result.status)
        return result
    records = [score.unpack_record(word) for word in words]

    # hypothesis batch
    p3p = blocks()["p3p"]
    draw = sampler.Sampler(seed, count)
    for _ in range(num_hyp):
        quad = draw.quad()
        fields = {slot: records[index] for slot, index in enumerate(quad)}
        _, out = p3p.evaluate(fields, {})
        rot = [[out[f"r{i}{j}"] for j in range(3)] for i in range(3)]
        trans = [out["tx"], out["ty"], out["tz"]]
        result.quads.append(quad)
        result.hypotheses.append(score.pack_hypothesis(rot, trans, quad, out["residual"], out["valid"]))

    # preemptive rounds
    unpacked = [score.unpack_hypothesis(word) for word in result.hypotheses]
    ranked = rank.rounds(unpacked, records, thresh & 0xFFFF, zmin & 0x3FFFF)
    result.winner = ranked["winner"]
    result.winner_valid = ranked["winner_valid"]
    result.history = ranked["history"]
    if not result.winner_valid:
        result.status = flags | ST_NO_HYPOTHESIS | ((number & 0xFF) << 8)
        result.beats = pose_beats(result.pose, 0, result.status)
        return result

    # inlier pass
    winner = unpacked[result.winner]
    listing = inlier.inlier_pass(winner, records, thresh & 0xFFFF, zmin & 0x3FFFF)
    result.entries = listing["entries"]
    result.total = listing["total"]
    result.listed = listing["listed"]
    result.list_written = True
    if result.total > inlier.LIST_ENTRIES:
        flags |= ST_LIST_TRUNCATED

    # refinement
    listed_records = [records[entry & 0x3FF] for entry in result.entries]
    outputs, result.iterations = programs.refine(
        blocks(), hypothesis_fields(result.hypotheses[result.winner]), listed_records)
    result.pose = {name: outputs[name] for name in POSE_FIELDS}
    if outputs["refined"]:
        flags |= ST_REFINED
    if outputs["refine_stopped"]:
        flags |= ST_REFINE_STOPPED
    result.inliers = result.total
    result.status = flags | ((number & 0xFF) << 8)
    result.beats = pose_beats(result.pose, result.inliers, result.status)
    return result


def solve_records(records, padding=0, beats=None, **options):
    """Solve a problem given as 96-bit records."""
    return solve(load.records_to_beats(records, beats=beats, padding=padding), **options)


# ------------------------------------------------------------------
# Cycle estimate
# ------------------------------------------------------------------
def cycle_limit(num_hyp):
    """Cycles allowed per 1,024-record problem."""
    return min(154000, 90000 + 1000 * num_hyp)


def cycle_estimate(num_hyp=NUM_HYP, scene_seed=100, count=1024):
    """Cycles of one problem by phase.

    The solver phases come from the cycle-accurate solver model running
    the batch and the refinement of a synthetic scene. Scoring takes one
    cycle per survivor and record, a sort takes k*k passes of one cycle
    for 2^k keys, and the inlier pass one cycle per record. The sequencer's
    hand-over and the pose output are not included.
    """
    from model import scenes
    from model.solver import machine
    from model.solver.compile import Program

    scene = scenes.make_scene(scene_seed, count=count, outlier_share=0.3, noise=2.0e-4)
    records = [scene.record(index) for index in range(count)]
    result = solve_records(records, num_hyp=num_hyp)
    commands = [("hyp", h) for h in range(num_hyp)] + [("refine", result.winner, result.listed, 0)]
    environment = machine.Environment({index: word for index, word in enumerate(records)},
                                      [sampler.pack_quad(quad) for quad in result.quads], commands,
                                      inlier_list=result.entries)
    solver = machine.Machine(Program(blocks()))
    total = solver.run(environment, limit=4000000)
    bits = num_hyp.bit_length() - 1
    phases = {
        "hypotheses": environment.dones[num_hyp - 1],
        "refinement": total - environment.dones[num_hyp - 1],
        "scoring": rank.ROUND_LENGTH * (2 * num_hyp - 2),
        "sorting": bits * bits * bits,
        "inlier pass": count,
    }
    phases["total"] = sum(phases.values())
    return phases


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------
def main():
    from model import scenes

    parser = argparse.ArgumentParser(description="Solve one synthetic scene")
    parser.add_argument("--seed", type=int, default=1, help="scene seed")
    parser.add_argument("--count", type=int, default=64)
    parser.add_argument("--outliers", type=float, default=0.25)
    parser.add_argument("--estimate", action="store_true", help="cycle estimate at NUM_HYP 32, 64 and 128")
    arguments = parser.parse_args()

    if arguments.estimate:
        for num_hyp in (32, 64, 128):
            phases = cycle_estimate(num_hyp)
            detail = "  ".join(f"{name} {value:,}" for name, value in phases.items())
            print(f"NUM_HYP {num_hyp:3d}  {detail}  limit {cycle_limit(num_hyp):,}")
        return

    scene = scenes.make_scene(arguments.seed, count=arguments.count, outlier_share=arguments.outliers,
                              noise=2e-4)
    result = solve_records([scene.record(index) for index in range(len(scene))])
    for index, beat in enumerate(result.beats):
        print(f"beat {index}  {beat:016x}")
    print(f"status {result.status:04x}  winner {result.winner}  total {result.total}  "
          f"listed {result.listed}  iterations {result.iterations}")


if __name__ == "__main__":
    main()
