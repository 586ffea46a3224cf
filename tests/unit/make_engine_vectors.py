#!/usr/bin/env python3
# Datapath vectors from the reference model

import argparse
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import cgeq_model as model
import make_cases

RECORD_WORDS = 1 + 16 * 6


def q12(x):
    return model.sat16(int(round(x * 4096)))


def word(entry):
    return model.pack_entry(entry)


# Build the Gram matrices of both slots, with the sigma corner cases in slot 1
def gram_matrices(rng):
    matrices = {}
    for slot in range(2):
        for rb in range(4):
            matrices[(slot, rb)] = make_cases.quantize_matrix(make_cases.random_gram(rng))

    weak = matrices[(1, 0)]
    weak[0][0] = (160, 0)
    weak[1][1] = (3, 0)

    correlated = matrices[(1, 1)]
    for k in range(2, 4):
        correlated[k][k] = (q12(0.8), 0)
    correlated[2][3] = (q12(0.7), 0)
    correlated[3][2] = (q12(0.7), 0)
    correlated[4][4] = (3277, 0)
    correlated[5][5] = (3277, 0)
    correlated[4][5] = (3276, 0)
    correlated[5][4] = (3276, 0)

    loud = matrices[(1, 2)]
    for k in range(model.USERS):
        for j in range(model.USERS):
            re, im = loud[k][j]
            loud[k][j] = (model.sat16(re * 7), model.sat16(im * 7) if j != k else 0)
    return matrices


# Draw one subcarrier's inputs
def subcarrier(rng, kind):
    users = model.USERS
    y = [(rng.randint(-6000, 6000), rng.randint(-6000, 6000)) for _ in range(users)]
    m = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(users)]
    v = [rng.choice((0, 1, 128, 255, rng.randint(0, 255))) for _ in range(users)]
    n0 = rng.choice((0, q12(0.05), q12(0.2), rng.randint(0, 65535)))
    z0 = [(0, 0)] * users
    if rng.random() < 0.5:
        z0 = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(users)]
    if kind == "silent":
        y = [(0, 0)] * users
        m = [(0, 0)] * users
        z0 = [(0, 0)] * users
    elif kind == "tiny":
        y = [(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(users)]
        m = [(0, 0)] * users
        v = [128] * users
        n0 = 0
        z0 = [(0, 0)] * users
    elif kind == "extreme":
        y = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(users)]
        m = [(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(users)]
        v = [rng.choice((0, 1)) for _ in range(users)]
        n0 = 65535
    return y, m, v, n0, z0


# Count the corner cases that a subcarrier runs through
def count_cases(cases, trace, z):
    rho = None
    for record in trace[1:]:
        if record.get("held"):
            key = "held, rho zero" if rho == 0 else "held, sigma not positive"
            cases[key] = cases.get(key, 0) + 1
        if "e" in record:
            key = "direction rounded down" if record["e"] < 0 else "direction shifted up"
            cases[key] = cases.get(key, 0) + 1
        rho = record.get("rho", rho)
    if any(part in (-32768, 32767) for entry in z for part in entry):
        cases["saturated z"] = cases.get("saturated z", 0) + 1


def make_pairs(rng, matrices, count):
    masks = (0xFF, 0x0F, 0x01, 0x80, 0x00, 0x3C, 0x03, 0x30)
    pairs = []
    for index in range(count):
        slot = rng.randint(0, 1)
        rb = rng.randint(0, 3)
        iterations = rng.randint(1, 4)
        mask = rng.choice(masks + (rng.randint(0, 255),) * 4)
        kinds = ("normal",) * 6 + ("silent", "tiny", "extreme")
        pair = {"slot": slot, "rb": rb, "iterations": iterations, "mask": mask, "id": (index << 1) & 0x3FFFE,
                "halves": [], "cases": {}}
        gram = matrices[(slot, rb)]
        for half in range(2):
            y, m, v, n0, z0 = subcarrier(rng, rng.choice(kinds))
            a, b, d = model.prior_terms(gram, y, m, v, n0, mask)
            trace = []
            z, _ = model.solve(gram, y, m, v, n0, mask, iterations, z0, trace)
            count_cases(pair["cases"], trace, z)
            pair["halves"].append({
                "b": b, "d": d, "z0": z0, "z": z,
                "gram_diagonal": [gram[k][k][0] for k in range(model.USERS)],
                "a_diagonal": [a[k][k][0] for k in range(model.USERS)],
            })
        pairs.append(pair)
    return pairs


def write_vectors(folder, matrices, pairs):
    with open(os.path.join(folder, "gram.hex"), "w") as handle:
        for slot in range(2):
            for rb in range(4):
                matrix = matrices[(slot, rb)]
                for k in range(model.USERS):
                    for w in range(4):
                        handle.write("%016x\n" % model.pack_pair(matrix[k][2 * w], matrix[k][2 * w + 1]))

    with open(os.path.join(folder, "pairs.hex"), "w") as handle:
        for pair in pairs:
            control = (pair["id"] << 14) | (pair["mask"] << 6) | (pair["iterations"] << 3) | (pair["rb"] << 1)
            control |= pair["slot"]
            words = [control]
            for key in ("b", "z0", "z"):
                for half in pair["halves"]:
                    words += [word(entry) for entry in half[key]]
            for key in ("d", "gram_diagonal", "a_diagonal"):
                for half in pair["halves"]:
                    words += [value & 0xFFFF for value in half[key]]
            assert len(words) == RECORD_WORDS
            for value in words:
                handle.write("%08x\n" % value)


def main():
    parser = argparse.ArgumentParser(description="Write datapath vectors from the reference model")
    parser.add_argument("folder")
    parser.add_argument("--pairs", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    matrices = gram_matrices(rng)
    pairs = make_pairs(rng, matrices, arguments.pairs)
    os.makedirs(arguments.folder, exist_ok=True)
    write_vectors(arguments.folder, matrices, pairs)
    cases = {}
    for pair in pairs:
        for key, value in pair["cases"].items():
            cases[key] = cases.get(key, 0) + value
    print("wrote %d pairs (%d subcarriers) to %s" % (len(pairs), 2 * len(pairs), arguments.folder))
    for key in sorted(cases):
        print("  %s: %d" % (key, cases[key]))


if __name__ == "__main__":
    main()
