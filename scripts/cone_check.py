#!/usr/bin/env python3
"""Register cones of two synthesized netlists."""

import argparse
import hashlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
STATEMENT = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\($", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)
DECLARATIONS = ("input", "output", "inout", "wire", "assign", "module", "endmodule")
STATE_CELLS = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")


def fail(message):
    print(f"CONE CHECK FAIL: {message}")
    sys.exit(1)


def read_directions(lef_files):
    """Return the direction of every pin of every cell in the LEF files."""
    pins = {}
    for path in lef_files:
        cell = pin = None
        try:
            lef = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        with lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    pins.setdefault(cell, {})
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    pins[cell][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                    cell = pin = None
    return pins


def expand(width, name):
    if not width:
        return [name]
    high, low = (int(value) for value in width.strip()[1:-1].split(":"))
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def read_netlist(path, directions):
    """Return the instances, ports, net drivers and net readers of a flat netlist."""
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        fail(f"{path} is not a flat netlist of one module")
    body = text[text.index(");", text.index("module ")) + 2:]
    if re.search(r"^\s*assign\s", body, re.M):
        fail(f"{path} joins nets by assign statements, which the check does not follow")
    inputs, outputs = set(), set()
    for direction, width, name in PORT.findall(text):
        (inputs if direction == "input" else outputs).update(expand(width, name))
    instances, drivers, readers = {}, {}, {}
    for master, name, pins in INSTANCE.findall(body):
        if master in DECLARATIONS:
            continue
        name = name.strip().lstrip("\\")
        if master not in directions:
            fail(f"{path}: cell {master} of {name} is not in the LEF files")
        connections = {}
        for pin, net in PIN.findall(pins):
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{path}: {master} has no pin {pin} ({name})")
            if not net:
                continue
            net = net.strip().lstrip("\\")
            if direction == "OUTPUT":
                if net in drivers:
                    fail(f"{path}: net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                connections[pin] = net
                readers.setdefault(net, []).append(name)
        instances[name] = (master, connections)
    statements = len(STATEMENT.findall(body))
    if statements != len(instances):
        fail(f"{path}: {len(instances)} instances read of {statements} statements")
    return instances, inputs, outputs, drivers, readers


def unit_of(name, units):
    prefix = name.split(".", 1)[0] if "." in name else ""
    return prefix if prefix in units else "top"


def is_state(master):
    return master.startswith(STATE_CELLS)


def digest(item):
    return hashlib.sha1(repr(item).encode()).hexdigest()


class Cones:
    """The logic in front of each net of a netlist, down to registers, macros and ports."""

    def __init__(self, netlist, units, changed):
        self.instances, self.inputs, self.outputs, self.drivers, self.readers = netlist
        self.units = units
        self.changed = changed
        self.signatures = {}
        self.supports = {}

    def judged(self, name):
        return unit_of(name, self.units) not in self.changed

    def support(self, net):
        """Registers, macros and ports behind a net that a changed unit drives."""
        if net in self.supports:
            return self.supports[net]
        found, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None:
                found.add(("port" if current in self.inputs else "open", current))
                continue
            master, connections = self.instances[driver[0]]
            if is_state(master):
                found.add(("state", driver[0], driver[1]))
            else:
                stack.extend(connections.values())
        self.supports[net] = tuple(sorted(found))
        return self.supports[net]

    def leaf(self, net):
        """The signature of a net at which the walk stops, or None."""
        driver = self.drivers.get(net)
        if driver is None:
            return digest(("port" if net in self.inputs else "open", net))
        name, pin = driver
        master = self.instances[name][0]
        if not self.judged(name):
            return digest(("changed", self.support(net)))
        if is_state(master):
            return digest(("state", name, master, pin))
        return None

    def signature(self, net):
        """The signature of the cells in front of a net: names, masters and connections."""
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.signatures:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signatures[current] = leaf
                continue
            name, pin = self.drivers[current]
            master, connections = self.instances[name]
            if expanded:
                parts = [(input_pin, self.signatures[input_net]) for input_pin, input_net in sorted(connections.items())]
                self.signatures[current] = digest(("cell", name, master, pin, parts))
                open_nets.discard(current)
                continue
            if current in open_nets:
                fail(f"combinational loop through {name}")
            open_nets.add(current)
            stack.append((current, True))
            stack.extend((input_net, False) for input_net in connections.values() if input_net not in self.signatures)
        return self.signatures[net]

    def register(self, name):
        """The signature of a register or macro, its cell and the cones in front of its inputs."""
        master, connections = self.instances[name]
        parts = [(pin, self.signature(net)) for pin, net in sorted(connections.items())]
        return digest((name, master, parts))

    def inside(self, unit):
        """Each cell of a unit with its master and the unit's own drivers of its inputs."""
        cells = {}
        for name, (master, connections) in self.instances.items():
            if unit_of(name, self.units) != unit:
                continue
            pins = []
            for pin, net in sorted(connections.items()):
                driver = self.drivers.get(net)
                if driver is None:
                    pins.append((pin, "port", net))
                elif unit_of(driver[0], self.units) == unit:
                    pins.append((pin, driver))
                else:
                    pins.append((pin, "outside"))
            cells[name] = (master, pins)
        return cells

    def borders(self):
        """Nets that logic of a judged unit drives into a changed unit or an output, by driver."""
        found = {}
        for net, (name, pin) in self.drivers.items():
            if not self.judged(name) or is_state(self.instances[name][0]):
                continue
            if net in self.outputs or any(not self.judged(reader) for reader in self.readers.get(net, [])):
                found[(name, pin)] = net
        return found


def main():
    parser = argparse.ArgumentParser(description="Compare the register cones of two synthesized netlists.")
    parser.add_argument("--before", required=True, help="netlist of the earlier RTL")
    parser.add_argument("--after", required=True, help="netlist of the later RTL")
    parser.add_argument("--units", nargs="+", required=True, help="instance names of the units")
    parser.add_argument("--changed", nargs="+", required=True,
                        help="units whose text changed, and top for the top module and its glue")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--list", help="file for the names of the registers whose cones differ")
    args = parser.parse_args()

    units = set(args.units)
    changed = set(args.changed)
    if changed - units - {"top"}:
        fail(f"changed units that are not units: {sorted(changed - units - {'top'})}")

    # Read both netlists
    directions = read_directions(args.lef)
    if not directions:
        fail("no cells in the LEF files")
    print(f"cone check: {len(directions)} cells with pin directions")
    before = read_netlist(args.before, directions)
    after = read_netlist(args.after, directions)
    print(f"cone check: {len(before[0])} instances in {args.before}, {len(after[0])} in {args.after}")
    for unit in sorted(units):
        for netlist, path in ((before, args.before), (after, args.after)):
            if not any(unit_of(name, units) == unit for name in netlist[0]):
                fail(f"no instance of unit {unit} in {path}")

    # Pair the registers and macros of the units that did not change
    old_cones = Cones(before, units, changed)
    new_cones = Cones(after, units, changed)
    old_registers = {name for name, (master, _) in before[0].items() if is_state(master) and old_cones.judged(name)}
    new_registers = {name for name, (master, _) in after[0].items() if is_state(master) and new_cones.judged(name)}
    if not old_registers:
        fail("no register outside the changed units")
    missing = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    print(f"cone check: {len(old_registers)} registers and macros outside {' '.join(sorted(changed))}, "
          f"{len(missing)} of them missing after, {len(added)} added")

    # Compare the cone of each register and macro
    differ = []
    counts = {}
    for name in sorted(old_registers & new_registers):
        unit = unit_of(name, units)
        total, bad = counts.get(unit, (0, 0))
        if old_cones.register(name) != new_cones.register(name):
            differ.append(name)
            bad += 1
        counts[unit] = (total + 1, bad)

    # Compare the logic that leaves the units for the changed ones and the outputs
    old_borders = old_cones.borders()
    new_borders = new_cones.borders()
    # A net that only one of the two netlists reads in a changed unit is still compared by its driver.
    old_nets = {driver: net for net, driver in before[3].items()}
    new_nets = {driver: net for net, driver in after[3].items()}
    border_differ = []
    for driver in sorted(set(old_borders) | set(new_borders)):
        if (driver not in old_nets or driver not in new_nets
                or old_cones.signature(old_nets[driver]) != new_cones.signature(new_nets[driver])):
            border_differ.append(f"{driver[0]}/{driver[1]}")

    # Report by unit, with the cells that differ inside it
    for unit in sorted(counts):
        total, bad = counts[unit]
        old_cells = old_cones.inside(unit)
        new_cells = new_cones.inside(unit)
        moved = sum(1 for name in set(old_cells) | set(new_cells) if old_cells.get(name) != new_cells.get(name))
        print(f"cone check: {unit:<14} {total:6d} registers and macros, {bad:6d} cones differ; "
              f"{len(new_cells):6d} cells, {moved:6d} differ inside the unit")
    print(f"cone check: {len(set(old_borders) | set(new_borders))} nets leave for {' '.join(sorted(changed))} or an output, "
          f"{len(border_differ)} cones differ")
    for name in differ[:20]:
        print(f"cone check: differs {name} ({after[0][name][0]})")
    if len(differ) > 20:
        print(f"cone check: and {len(differ) - 20} more registers")
    for name in border_differ[:5]:
        print(f"cone check: differs at the border {name}")
    for name in missing[:5]:
        print(f"cone check: missing {name}")
    for name in added[:5]:
        print(f"cone check: added {name}")
    if args.list:
        with open(args.list, "w") as listing:
            listing.writelines(f"differs {name}\n" for name in differ)
            listing.writelines(f"border {name}\n" for name in border_differ)
            listing.writelines(f"missing {name}\n" for name in missing)
            listing.writelines(f"added {name}\n" for name in added)
        print(f"cone check: names in {args.list}")

    if differ or border_differ or missing or added:
        hit = sorted({unit_of(name, units) for name in differ + missing + added}
                     | {unit_of(name.rsplit("/", 1)[0], units) for name in border_differ})
        fail(f"{len(differ)} register cones and {len(border_differ)} border cones differ, {len(missing)} registers "
             f"missing and {len(added)} added, in {' '.join(hit)}")
    borders = len(set(old_borders) | set(new_borders))
    print(f"CONE CHECK PASS: {len(old_registers)} registers and macros and {borders} border nets outside "
          f"{' '.join(sorted(changed))} keep their cones gate for gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
