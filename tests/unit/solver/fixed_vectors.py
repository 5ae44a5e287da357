#!/usr/bin/env python3
"""Write vectors of fix(v, k) followed by sat(.., low, high) from the model.

Each vector is six lines of eight hex digits: the FP32 value, k, low, high,
the saturated result and the saturation flag, as two's complement.
"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mle_model as model

# the ranges of the solver's operands: (k, low, high)
RANGES = [
    (16, -(1 << 19), (1 << 19) - 1),
    (16, 0, (1 << 18) - 1),
    (4, 0, (1 << 20) - 1),
] + [(4 - kn, 0, (1 << 17) - 1) for kn in range(32)]


def operand(rng, k):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice([0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x00400000, 0x7F7FFFFF, 0xFF7FFFFF])
    if choice < 0.35:
        # a value whose last kept bit or the one below it lies at 2^-k
        biased = 127 - k + rng.randrange(-2, 24)
        biased = min(254, max(1, biased))
        fraction = rng.randrange(1 << 23)
        cut = min(23, max(0, 150 - biased - k))
        if cut:
            fraction = (fraction >> cut << cut) | rng.choice([0, 1 << (cut - 1)])
        return (rng.randrange(2) << 31) | (biased << 23) | (fraction & 0x7FFFFF)
    biased = min(254, max(1, 127 - k + rng.randrange(-30, 30)))
    return (rng.randrange(2) << 31) | (biased << 23) | rng.randrange(1 << 23)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="file to write")
    parser.add_argument("--count", type=int, default=6000)
    args = parser.parse_args()
    rng = random.Random(41)
    lines = []
    for index in range(args.count):
        k, low, high = RANGES[index % len(RANGES)]
        bits = operand(rng, k)
        saturation = model.Saturation()
        value = saturation.clamp(model.fix(bits, k), low, high)
        for word in (bits, k, low, high, value, int(saturation.hit)):
            lines.append(f"{word & 0xFFFFFFFF:08x}")
    with open(args.output, "w") as handle:
        handle.write(f"// fix and sat: {args.count} vectors of 6 lines\n")
        handle.write("\n".join(lines) + "\n")
    print(f"{args.output}: {args.count} vectors")


if __name__ == "__main__":
    main()
