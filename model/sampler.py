# ------------------------------------------------------------------
# sampler.py
# Draw sequence of the quadruple sampler
# ------------------------------------------------------------------
"""Quadruple sampler, bit for bit as the RTL draws it.

The state is a 32-bit Galois LFSR that shifts right and, when the bit
shifted out is 1, XORs in MASK (the primitive polynomial
x^32 + x^22 + x^2 + x + 1), so every non-zero state lies on one cycle of
length 2^32 - 1. A start loads the seed, or ZERO_SEED_STATE when the seed
is zero, because the all-zero state never leaves itself.

Each draw first advances the state by STEPS_PER_DRAW steps and then
takes r = state[15:0]. Advancing 16 steps makes successive values of r
come from disjoint stretches of the sequence, where a one-step advance
would give each index as a shifted copy of the previous one. The index
is (r * count) >> 16, which lies in 0 .. count - 1.

A quadruple collects draws in order and drops a draw equal to one
already collected, until four distinct indices are held. The first is
s0. The next quadruple continues from the same state, and a start
begins again from the seed.
"""

import argparse

MASK = 0x80200003
ZERO_SEED_STATE = 0x6D2B79F5
STEPS_PER_DRAW = 16


def step(state):
    """One LFSR step."""
    shifted = state >> 1
    if state & 1:
        shifted ^= MASK
    return shifted


def advance(state):
    """The state after one draw's worth of steps."""
    for _ in range(STEPS_PER_DRAW):
        state = step(state)
    return state


def start_state(seed):
    """State loaded by a start with this seed."""
    seed &= 0xFFFFFFFF
    return seed if seed else ZERO_SEED_STATE


class Sampler:
    """Draws indices below count from a seed."""

    def __init__(self, seed, count):
        if count < 4:
            raise ValueError("count must be at least 4")
        self.state = start_state(seed)
        self.count = count
        self.draws = 0

    def draw(self):
        self.state = advance(self.state)
        self.draws += 1
        return ((self.state & 0xFFFF) * self.count) >> 16

    def quad(self):
        indices = []
        while len(indices) < 4:
            index = self.draw()
            if index not in indices:
                indices.append(index)
        return indices


def pack_quad(indices):
    """The 40-bit quad port value, s0 at [9:0]."""
    value = 0
    for position, index in enumerate(indices):
        value |= index << (10 * position)
    return value


def quads(seed, count, number):
    sampler = Sampler(seed, count)
    return [sampler.quad() for _ in range(number)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x1ACE2023)
    parser.add_argument("--count", type=int, default=1024)
    parser.add_argument("--quads", type=int, default=8)
    parser.add_argument("--hex", action="store_true", help="packed 40-bit words")
    args = parser.parse_args()
    for indices in quads(args.seed, args.count, args.quads):
        if args.hex:
            print(f"{pack_quad(indices):010x}")
        else:
            print(" ".join(str(index) for index in indices))


if __name__ == "__main__":
    main()
