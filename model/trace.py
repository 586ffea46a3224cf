#!/usr/bin/env python3
# One-subcarrier trace

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cgeq_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_beats(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            beats.append((int(line[1:], 16), int(line[0], 16)))
    return beats


def hex16(value):
    return "%04x" % (value & 0xFFFF)


def vector(entries):
    return " ".join("%s:%s" % (hex16(re), hex16(im)) for re, im in entries)


def decimal_vector(entries):
    return " ".join("(%d,%d)" % (re, im) for re, im in entries)


def print_inputs(arguments):
    gram, y, m, v, n0, mask, iterations, z0 = arguments
    print("  N0 %04x  MASK %02x  K %d" % (n0, mask, iterations))
    for k in range(model.USERS):
        print("  G[%d]  %s" % (k, vector(gram[k])))
    print("  y     %s" % vector(y))
    print("  m     %s" % " ".join("%02x:%02x" % (re & 0xFF, im & 0xFF) for re, im in m))
    print("  v     %s" % " ".join("%02x" % value for value in v))
    print("  z0    %s" % vector(z0))


def print_record(record):
    if record["step"] == "setup":
        print("  d     %s" % " ".join(hex16(value) for value in record["d"]))
        print("  A_kk  %s" % vector(record["diagonal"]))
        print("  b     %s" % vector(record["b"]))
        print("  gains %s" % " ".join(hex16(value) for value in record["gains"]))
        return

    print("product %d" % record["product"])
    print("  acc    %s" % " ".join("%09x:%09x" % (re & (2 ** 36 - 1), im & (2 ** 36 - 1))
                                   for re, im in record["acc"]))
    print("  q      %s" % vector(record["q"]))
    if "sigma" in record:
        print("  sigma  %09x (%d)" % (record["sigma"] & (2 ** 36 - 1), record["sigma"]))
    if record.get("held"):
        print("  held: z, r, p_s, e and rho keep their values")
    elif record["product"] > 0:
        print("  1/sigma mant %04x shift %d" % record["sigma_recip"])
        print("  alpha  mant %04x exp %d" % record["alpha"])
        print("  1/rho  mant %04x shift %d" % record["rho_recip"])
        print("  beta   mant %04x exp %d" % record["beta"])
        print("  p      %s" % vector(record["p"]))
    print("  rho    %09x (%d)" % (record["rho"], record["rho"]))
    print("  r      %s" % vector(record["r"]))
    print("  e      %d" % record["e"])
    print("  p_s    %s" % vector(record["p_s"]))
    print("  z      %s" % vector(record["z"]))
    print("         %s" % decimal_vector(record["z"]))


def main():
    parser = argparse.ArgumentParser(description="Print every intermediate value of one subcarrier's solve.")
    parser.add_argument("--case", required=True, help="case folder under tests/cases")
    parser.add_argument("--batch", type=int, default=0, help="batch, counted from 0 in the order of its first pass")
    parser.add_argument("--sc", type=int, default=0, help="subcarrier")
    parser.add_argument("--pass", dest="pass_number", type=int, help="pass (every pass if left out)")
    arguments = parser.parse_args()

    folder = os.path.join(REPOSITORY, "tests", "cases", arguments.case)
    gram = read_beats(os.path.join(folder, "gram.hex"))
    prior = read_beats(os.path.join(folder, "prior.hex"))

    # Collect the solve inputs of the chosen subcarrier
    batches = []
    calls = []

    def hook(slot, tag, pass_number, sc, solve_arguments):
        if pass_number == 0 and sc == 0:
            batches.append((slot, tag))
        index = len(batches) - 1 - batches[::-1].index((slot, tag))
        if index == arguments.batch and sc == arguments.sc:
            if arguments.pass_number is None or arguments.pass_number == pass_number:
                calls.append((slot, tag, pass_number, solve_arguments))

    model.run_block(gram, prior, solve_hook=hook)
    if not calls:
        print("no solve found for batch %d subcarrier %d in case %s" % (arguments.batch, arguments.sc, arguments.case))
        return 1

    # Print each pass in turn
    for slot, tag, pass_number, solve_arguments in calls:
        print("case %s batch %d (slot %d, tag %02x) pass %d subcarrier %d"
              % (arguments.case, arguments.batch, slot, tag, pass_number, arguments.sc))
        print_inputs(solve_arguments)
        trace = []
        z, gains = model.solve(*solve_arguments, trace=trace)
        for record in trace:
            print_record(record)
        print("output z     %s" % vector(z))
        print("output gains %s" % " ".join(hex16(value) for value in gains))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
