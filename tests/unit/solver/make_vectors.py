# ------------------------------------------------------------------
# make_vectors.py
# Solver bench vectors and expected cycles from the model
# ------------------------------------------------------------------
import argparse
import random
import sys
from functools import partial
from pathlib import Path

from model.solver import machine, programs
from model.solver.compile import Program
from model import gen_cases, scenes
from tests.unit.programs import test_p3p, test_p3p_depths, test_p3p_lines


def quad_of(indices):
    value = 0
    for slot, index in enumerate(indices):
        value |= index << (10 * slot)
    return value


def draw(rng, count):
    indices = []
    while len(indices) < 4:
        index = rng.randrange(count)
        if index not in indices:
            indices.append(index)
    return quad_of(indices)


def case_samples():
    """(records, checks) of the P3P case samples, each drawn as records 0, 1, 3 and 2."""
    samples = [(records, partial(test_p3p.exact_sample_faults, rotation=rotation, translation=translation))
               for records, rotation, translation in gen_cases.P3P_EXACT]
    samples.append((gen_cases.P3P_CENTRE, test_p3p.centre_sample_faults))
    samples.append((gen_cases.P3P_NO_ROOT, test_p3p.rootless_sample_faults))

    # The block solves hypotheses in pairs, so the small-component sample goes in
    # twice, as s0 to s3 and as s3, s1, s2, s0.
    first, second, third, fourth = gen_cases.P3P_SMALL_COMPONENT
    samples.append(((first, second, fourth, third), test_p3p_lines.small_component_faults))
    samples.append(((fourth, second, first, third), test_p3p_lines.small_component_faults))

    # Exact samples with widely spread depths. The cubic-start sample goes in
    # twice to fill the last pair, the second time as s1, s0, s2, s3.
    def exact(sample):
        return partial(test_p3p_depths.exact_pose_faults, rotation=sample[1], translation=sample[2])

    far, cubic, close = gen_cases.P3P_FAR_ROOT, gen_cases.P3P_CUBIC_START, gen_cases.P3P_CLOSE_ROOTS
    first, second, third, fourth = close[0]
    samples += [(far[0], exact(far)), (cubic[0], exact(cubic)), ((first, second, fourth, third), exact(close))]
    first, second, fourth, third = cubic[0]
    samples.append(((second, first, fourth, third), exact(cubic)))
    records = [record for records, _ in samples for record in records]
    return records, [check for _, check in samples]


def write_hex(path, values, width):
    digits = (width + 3) // 4
    path.write_text("".join(f"{v:0{digits}x}\n" for v in values) or f"{0:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hypotheses", type=int, default=8)
    parser.add_argument("--listed", type=int, default=9)
    parser.add_argument("--refine", type=int, default=0)
    parser.add_argument("--p3p-cases", action="store_true",
                        help="one hypothesis on each P3P case sample instead of the scene")
    args = parser.parse_args()
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    rng = random.Random(args.seed)
    scene = scenes.make_scene(args.seed, count=64, outlier_share=0.2, noise=2e-4)
    records = {}
    for index in range(1024):
        fields = scene.fields(index % len(scene))
        fields["id"] = index
        records[index] = machine.pack_record(fields)
    quads = [draw(rng, len(scene)) for _ in range(args.hypotheses)]
    if args.p3p_cases:
        sample_records, checks = case_samples()
        for index in range(1024):
            fields = dict(zip("xyzuv", sample_records[index % len(sample_records)]))
            fields["id"] = index
            records[index] = machine.pack_record(fields)
        quads = [quad_of((base, base + 1, base + 3, base + 2)) for base in range(0, len(sample_records), 4)]
        args.hypotheses = len(quads)
    inlier_list = [i | (i << 10) for i in range(len(scene)) if scene.inlier[i]][:256]
    listed = min(args.listed, len(inlier_list))

    commands = [("hyp", h) for h in range(args.hypotheses)]
    if args.refine:
        commands.append(("refine", args.refine - 1, listed, 0))

    blocks = programs.build_all()
    program = Program(blocks)
    model = machine.Machine(program)
    env = machine.Environment(records, quads, commands, inlier_list=inlier_list)
    cycles = model.run(env)

    # the model against the block IR
    failures = 0
    for (cycle, address, data), quad in zip(env.writes, quads):
        expected = machine.expected_hypothesis(blocks, records, quad)
        if data != expected:
            print(f"model mismatch on hypothesis {address}: {data:064x} against {expected:064x}")
            failures += 1
    if len(env.writes) != args.hypotheses:
        print(f"model wrote {len(env.writes)} of {args.hypotheses} hypotheses")
        failures += 1
    if args.p3p_cases:
        for number, (quad, check) in enumerate(zip(quads, checks)):
            fields = {slot: {name: machine.signed(records[(quad >> (10 * slot)) & 1023] >> (16 * k), 16)
                             for k, name in enumerate(machine.FIELD_NAMES)} for slot in range(4)}
            trace = {}
            _, outputs = blocks["p3p"].evaluate(fields, {}, trace)
            for fault in check(fields, outputs, trace):
                print(f"P3P case sample {number}: {fault}")
                failures += 1
    if args.refine:
        hyp_word = env.hyps[args.refine - 1]
        expected = machine.expected_refine(blocks, hyp_word, records, inlier_list, listed)
        if env.result is None or env.result[1] != expected:
            print(f"model refine mismatch: {env.result} against {expected}")
            failures += 1

    write_hex(folder / "records.hex", [records[i] for i in range(1024)], 96)
    write_hex(folder / "quads.hex", quads, 40)
    codes = []
    for command in commands:
        if command[0] == "hyp":
            codes.append(command[1] << 12)
        else:
            codes.append((1 << 18) | (command[1] << 12) | (command[2] << 3) | (command[3] << 2))
    write_hex(folder / "commands.hex", codes, 20)
    write_hex(folder / "inliers.hex", inlier_list + [0] * (256 - len(inlier_list)), 32)
    write_hex(folder / "writes.hex", [(c << 264) | (a << 256) | d for c, a, d in env.writes], 296)
    write_hex(folder / "dones.hex", env.dones, 32)
    result = 0
    if env.result is not None:
        cycle, values = env.result
        result = cycle
        for name in ("qw", "qx", "qy", "qz", "tx", "ty", "tz"):
            result = (result << 32) | values[name]
        result = (result << 5) | values["flags"]
    write_hex(folder / "result.hex", [result], 261)
    write_hex(folder / "counts.hex", [len(commands), len(quads), len(env.writes), len(env.dones)], 32)

    pairs = [w[0] for w in env.writes]
    print(f"model: {cycles} cycles, {len(env.writes)} hypotheses, "
          f"{sum(1 for w in env.writes if w[2] >> 255)} valid, result at "
          f"{env.result[0] if env.result else '-'}")
    if len(pairs) >= 4:
        print(f"cycles per hypothesis in steady state: {(pairs[-1] - pairs[1]) / (len(pairs) - 2):.1f}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
