#!/usr/bin/env python3
# Reciprocal vectors from the reference model

import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import cgeq_model as model


def main():
    path = sys.argv[1]
    rng = random.Random(1)
    values = []

    # Take every normalized fraction once, at a random length
    for fraction in range(1 << 15, 1 << 16):
        length = rng.randint(16, 36)
        values.append((fraction << (length - 16)) | rng.getrandbits(length - 16))

    # Add short values of every length
    for length in range(1, 37):
        for _ in range(100):
            values.append(rng.getrandbits(length - 1) | (1 << (length - 1)))

    with open(path, "w") as handle:
        for value in values:
            mantissa, shift = model.recip(value)
            handle.write("%09x %04x %02x\n" % (value, mantissa, shift))
    print("wrote %d reciprocal vectors to %s" % (len(values), path))


if __name__ == "__main__":
    main()
