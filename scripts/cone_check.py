#!/usr/bin/env python3
"""Cones that a netlist change reaches."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")


def read_directions(lef_files):
    """Return the output pins of every cell, from the LEF files."""
    outputs = {}
    for path in lef_files:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                outputs.setdefault(cell, set())
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin and words[1].startswith("OUTPUT"):
                outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    """Return the instances (master and pin nets) of a flat netlist."""
    text = open(path).read()
    start = text.index(");", text.index("module ")) + 2
    instances = {}
    for master, name, body in INSTANCE.findall(text[start:]):
        if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            if net:
                pins[pin] = net.strip()
        instances[name.strip()] = (master, pins)
    return instances


def drivers(instances, outputs):
    """Return the driving instance and pin of every net."""
    found = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                found[net] = (name, pin)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="netlist of the release")
    parser.add_argument("--after", required=True, help="netlist after the change")
    parser.add_argument("--expect", required=True, help="regular expression of the registers that the change may reach")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    print(f"cone check: {len(outputs)} cells with pin directions")
    before = read_netlist(args.before)
    after = read_netlist(args.after)
    print(f"cone check: {len(before)} instances before, {len(after)} after")
    missing = [name for name in before if name not in after]
    unknown = sorted({master for master, _ in after.values() if master not in outputs})
    if unknown:
        print(f"CONE CHECK FAIL: cells without a LEF: {unknown[:5]}")
        return 1
    before_driver = drivers(before, outputs)
    after_driver = drivers(after, outputs)

    # Find the instances whose master or input drivers differ from the release
    changed = set()
    for name, (master, pins) in after.items():
        if name not in before or before[name][0] != master:
            changed.add(name)
            continue
        old_pins = before[name][1]
        for pin, net in pins.items():
            if pin in outputs[master]:
                continue
            old_net = old_pins.get(pin)
            if old_net is None or after_driver.get(net, net) != before_driver.get(old_net, old_net):
                changed.add(name)
                break
    print(f"cone check: {len(changed)} instances read other drivers than before, {len(missing)} removed")

    # Follow the changed cells forward through logic to the registers that they reach
    loads = {}
    for name, (master, pins) in after.items():
        for pin, net in pins.items():
            if pin not in outputs[master]:
                loads.setdefault(net, []).append(name)

    def is_register(master):
        return master.startswith(("SDF", "DFF", "ICG", "fakeram", "DLL", "DHL"))

    reached = set()
    stack = list(changed)
    seen = set(stack)
    while stack:
        name = stack.pop()
        master, pins = after[name]
        if is_register(master):
            reached.add(name)
            continue
        for pin, net in pins.items():
            if pin in outputs[master]:
                for load in loads.get(net, []):
                    if load not in seen:
                        seen.add(load)
                        stack.append(load)
    registers = sum(1 for master, _ in after.values() if is_register(master))
    pattern = re.compile(args.expect)
    expected = sorted(name for name in reached if pattern.fullmatch(name.lstrip("\\")))
    unexpected = sorted(name for name in reached if name not in expected)
    for name in sorted(reached):
        print(f"cone check: reached {name.lstrip(chr(92))} ({after[name][0]})")
    if missing or unexpected or not expected:
        print(f"CONE CHECK FAIL: {len(unexpected)} registers or macros reached beyond the change "
              f"({[n.lstrip(chr(92)) for n in unexpected[:5]]}), {len(missing)} instances removed, "
              f"{len(expected)} expected ones reached")
        return 1
    print(f"CONE CHECK PASS: the change reaches {len(expected)} registers, all of them its own, and the other "
          f"{registers - len(expected)} registers and macros keep the release's cones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
