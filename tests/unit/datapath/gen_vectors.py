# ------------------------------------------------------------------
# gen_vectors.py
# Unit vectors for the load unit and sampler
# ------------------------------------------------------------------
"""Writes $readmemh vector files for the datapath unit testbenches.

Run from the repository root: python3 tests/unit/datapath/gen_vectors.py OUTDIR
"""

import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..")))

from model import load, sampler  # noqa: E402

# corr_last on beats 1 to 6, then N = 1, 5, 1023, 1024, 1025 and a longer overrun
LOAD_BEATS = [1, 2, 3, 4, 5, 6]
LOAD_RECORDS = [1, 5, 0, 1023, 1024, 1025, 7, 12, 1100, 2, 3]

SAMPLER_CASES = [
    (0x1ACE2023, 1024, 100),
    (0x00000000, 1024, 100),
    (0x00000001, 4, 300),
    (0xFFFFFFFF, 5, 300),
    (0x12345678, 4, 200),
    (0x9E3779B9, 5, 200),
    (0x0BADF00D, 37, 200),
    (0xDEADBEEF, 1000, 100),
]


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def load_vectors(outdir, generator):
    beats_out = []
    records_out = []
    problems_out = []
    plans = [(beats, None) for beats in LOAD_BEATS] + [(None, count) for count in LOAD_RECORDS]
    for beats, count in plans:
        if beats is None:
            beats = load.beats_needed(count)
        records = load.random_records(load.records_in(beats), generator)
        stream = load.records_to_beats(records, beats, padding=generator.getrandbits(96))
        kept, number, truncated = load.beats_to_problem(stream)
        for index, beat in enumerate(stream):
            last = int(index == len(stream) - 1)
            beats_out.append((last << load.BEAT_BITS) | beat)
        records_out.extend(kept)
        problems_out.append((int(truncated) << 11) | number)
    write_lines(os.path.join(outdir, "load_beats.hex"), beats_out, 21)
    write_lines(os.path.join(outdir, "load_records.hex"), records_out, 24)
    write_lines(os.path.join(outdir, "load_problems.hex"), problems_out, 3)
    write_lines(os.path.join(outdir, "load_sizes.hex"),
                [len(beats_out), len(records_out), len(problems_out)], 8)


def sampler_vectors(outdir):
    cases = []
    quads = []
    for seed, count, number in SAMPLER_CASES:
        cases.append((seed << 32) | (count << 16) | number)
        quads.extend(sampler.pack_quad(indices) for indices in sampler.quads(seed, count, number))
    write_lines(os.path.join(outdir, "sampler_cases.hex"), cases, 16)
    write_lines(os.path.join(outdir, "sampler_quads.hex"), quads, 10)
    write_lines(os.path.join(outdir, "sampler_sizes.hex"), [len(cases), len(quads)], 8)


def main():
    outdir = sys.argv[1]
    os.makedirs(outdir, exist_ok=True)
    load_vectors(outdir, random.Random(2023))
    sampler_vectors(outdir)


if __name__ == "__main__":
    main()
