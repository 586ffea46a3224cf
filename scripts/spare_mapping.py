#!/usr/bin/env python3
# Mapping of ECO cells onto spare cells
# Usage: spare_mapping.py ECO_DEF SPARE_DEF ECO_CELL_PATTERN LEF... A cell must reach the nearest existing pin of
# each net it reads and every existing load of the net it drives within 40 um (Manhattan, cell centres).

import re
import sys

REACH = 40.0


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path, sizes):
    units = 1000.0
    cells = {}
    nets = {}
    section = None
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
        elif line.startswith(("END COMPONENTS", "END NETS")):
            section = None
        elif section:
            pending += line
            if ";" not in line:
                continue
            text, pending = pending, ""
            if section == "COMPONENTS":
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                  text, re.S)
                if match:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes.get(master, (0.0, 0.0))
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    cells[name] = (master, float(x) / units + width / 2, float(y) / units + height / 2)
            else:
                match = re.match(r"\s*-\s+(\S+)", text)
                if match:
                    head = text.split("+")[0]
                    nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return cells, nets


def main():
    eco_def, spare_def, pattern = sys.argv[1:4]
    sizes = macro_sizes(sys.argv[4:])
    eco_cells, eco_nets = read_def(eco_def, sizes)
    spare_cells, _ = read_def(spare_def, sizes)
    selected = re.compile(pattern)
    new = {name for name in eco_cells if selected.search(name)}
    if not new:
        sys.exit(f"mapping: no cell of {eco_def} matches {pattern}")
    spares = {name: cell for name, cell in spare_cells.items() if name.startswith("spare_")}
    if not spares:
        sys.exit(f"mapping: {spare_def} holds no spare cell")
    print(f"mapping: {len(new)} ECO cells, {len(spares)} spare cells")

    # Find each ECO cell's reach targets: the nearest existing pin of a net it reads, every existing load it drives
    pins_of = {}
    for net, pins in eco_nets.items():
        for inst, pin in pins:
            pins_of.setdefault(inst, []).append((net, pin))
    # A cell that joins only other ECO cells is held near them instead
    targets = {}
    for name in sorted(new):
        groups = []
        partners = []
        for net, pin in pins_of.get(name, []):
            others = [inst for inst, _ in eco_nets[net] if inst != name and inst not in new and inst in eco_cells]
            partners += [inst for inst, _ in eco_nets[net] if inst != name and inst in new]
            if not others:
                continue
            drives = pin in ("Y", "QN", "Q")
            groups.append(("all" if drives else "nearest", net, others))
        if not groups and partners:
            groups.append(("all", "partners", sorted(set(partners))))
        targets[name] = groups

    def distance(spare, groups):
        _, sx, sy = spares[spare]
        worst = 0.0
        for kind, _, others in groups:
            reach = [abs(sx - eco_cells[o][1]) + abs(sy - eco_cells[o][2]) for o in others]
            worst = max(worst, max(reach) if kind == "all" else min(reach))
        return worst

    # Match ECO cells to spare cells in reach, nearest first, moving earlier choices aside where needed
    options = {}
    for name in new:
        master = eco_cells[name][0]
        ranked = sorted((distance(spare, targets[name]), spare)
                        for spare, cell in spares.items() if cell[0] == master)
        options[name] = [entry for entry in ranked if entry[0] <= REACH]
    owner = {}

    def place(name, seen):
        for reach, spare in options[name]:
            if spare in seen:
                continue
            seen.add(spare)
            if spare not in owner or place(owner[spare], seen):
                owner[spare] = name
                return True
        return False

    missed = [name for name in sorted(new, key=lambda n: (len(options[n]), n)) if not place(name, set())]
    chosen = {name: spare for spare, name in owner.items()}
    rows = [(name, eco_cells[name][0], spare, distance(spare, targets[name])) for name, spare in chosen.items()]

    # Print the table
    print(f"{'ECO cell':<48} {'master':<20} {'spare cell':<26} {'reach (um)':>10}")
    for name, master, spare, reach in sorted(rows):
        print(f"{name:<48} {master:<20} {spare:<26} {reach:10.1f}")
    if missed:
        for name in missed:
            master = eco_cells[name][0]
            nearest = min((distance(spare, targets[name]), spare) for spare, cell in spares.items() if cell[0] == master)
            print(f"{name:<48} {master:<20} {nearest[1]:<26} {nearest[0]:10.1f} (nearest, out of reach)")
        print(f"MAPPING FAIL: {len(missed)} ECO cells without a spare cell within {REACH} um: {' '.join(missed)}")
        sys.exit(1)
    worst = max(row[3] for row in rows)
    print(f"MAPPING PASS: {len(rows)} ECO cells mapped onto spare cells, farthest reach {worst:.1f} um")


main()
