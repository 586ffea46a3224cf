#!/usr/bin/env python3
"""Parasitics check of the hand-off SPEF."""

import argparse
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class Failure(Exception):
    pass


def read_totals(path):
    """Return each net's total, coupling and resistance sums, in farads and ohms."""
    names = {}
    nets = {}
    capacitance_unit = resistance_unit = None
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]
            if key == "*C_UNIT":
                capacitance_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                resistance_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key in ("*NAME_MAP", "*PORTS"):
                section = key
            elif section == "*NAME_MAP" and key.startswith("*") and key[1:].isdigit():
                names[key] = fields[1]
            elif key == "*D_NET":
                if capacitance_unit is None or resistance_unit is None:
                    raise Failure(f"{path}:{number}: a net before the units")
                net = names.get(fields[1], fields[1])
                if net in nets:
                    raise Failure(f"{path}:{number}: net {net} given twice")
                nets[net] = [float(fields[2]) * capacitance_unit, 0.0, 0.0]
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES") and net is not None:
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "*CAP" and len(fields) == 4:
                nets[net][1] += float(fields[3]) * capacitance_unit
            elif section == "*RES" and len(fields) == 4:
                nets[net][2] += float(fields[3]) * resistance_unit
            elif section in ("*CAP", "*RES"):
                if len(fields) != 3:
                    raise Failure(f"{path}:{number}: line not understood: {line.strip()}")
    if not nets:
        raise Failure(f"{path}: no net")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delivered", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--tolerance", type=float, default=1e-3)
    options = parser.parse_args()

    print(f"spef check: reading {options.delivered} and the fresh extraction {options.reference}", flush=True)
    try:
        delivered = read_totals(options.delivered)
        reference = read_totals(options.reference)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"SPEF CHECK FAIL: {error}")
        return 1

    missing = sorted(set(reference) - set(delivered))
    extra = sorted(set(delivered) - set(reference))
    worst = {0: (0.0, ""), 1: (0.0, ""), 2: (0.0, "")}
    off = 0
    for net in sorted(set(reference) & set(delivered)):
        bad = False
        for index in range(3):
            want = reference[net][index]
            got = delivered[net][index]
            difference = abs(got - want) / max(abs(want), 1e-18)
            if abs(got - want) > 1e-18 and difference > worst[index][0]:
                worst[index] = (difference, net)
            if abs(got - want) > 1e-18 and difference > options.tolerance:
                bad = True
        off += bad

    labels = ("total capacitance", "coupling capacitance", "resistance")
    print(f"spef check: {len(delivered)} nets delivered, {len(reference)} extracted")
    for index, label in enumerate(labels):
        difference, net = worst[index]
        print(f"spef check: largest {label} difference {100 * difference:.3f}%{f' on {net}' if net else ''}")
    if missing or extra or off:
        print(f"SPEF CHECK FAIL: {off} nets beyond {100 * options.tolerance:.1f}%, {len(missing)} nets missing"
              f"{f' ({missing[0]} first)' if missing else ''}, {len(extra)} nets not in the layout")
        return 1
    print(f"SPEF CHECK PASS: every net within {100 * options.tolerance:.1f}% of the sign-off extraction")
    return 0


if __name__ == "__main__":
    sys.exit(main())
